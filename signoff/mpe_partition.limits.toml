# Bobolink-MPE partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size is 24,000 cells; the bar is set at twice that
cells = 48000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# partition share of the 2% static drop; the top has the rest
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power assumed for the drop analysis
[power]
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeram7_64x256 = 3.0

# outline at RTL freeze: die 103.22 x 103.22 um
[[goal]]
figure = "die_area_um2"
max = 10655
