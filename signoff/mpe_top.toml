include = ["signoff/mpe_top.limits.toml", "signoff/mpe_top.power.toml"]
design = "designs/mpe_top.json"
patience = 3

[files]
synth = "build/mpe_top/synth/mpe_top.v"
def = "build/mpe_top/final.def"
gds = "build/mpe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpe_top.sdc"]
vars = { MPE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mpe_top.sdc"]
vars = { MPE_MODE = "shift" }

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "mpe_partition"
lef = "build/mpe_partition/views/mpe_partition.lef"
gds = "build/mpe_partition/final.gds"
lib = { slow = "build/mpe_partition/views/mpe_partition_ss.lib", typical = "build/mpe_partition/views/mpe_partition_tt.lib", fast = "build/mpe_partition/views/mpe_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Reset ports, synchronized for assertion and release
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
modes = ["func"]
reason = "asynchronous core reset port into its plain-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stages"]
modes = ["func"]
reason = "asynchronous APB reset port into its plain-flop synchronizer"

# Core reset state seen in the APB domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stages[1]"]
reason = "the core domain's reset state, a level brought into apb_clk by two flops"

# Four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase handshake levels, each brought into the other domain by two flops"

# Request fields and answers held under the handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_write"]
reason = "held from before the request rises until the acknowledge is seen, and sampled by the core side only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_read_data", "u_apb.core_error"]
reason = "held from before the acknowledge rises until the request falls, and sampled by the APB side only after its synchronized acknowledge"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "shift-mode data only; in functional mode scan_en holds every scan multiplexer on its functional input"
