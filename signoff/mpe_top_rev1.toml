include = ["signoff/mpe_top.limits.toml", "signoff/mpe_top.power.toml"]
design = "designs/mpe_top_rev1.json"
patience = 3

# The ECO partition's sign-off report gives its power to the top's drop.
[vars]
partition_report = "build/mpe_partition_eco/signoff"

# Metal revision 1: the patched RTL, resynthesized, is the reference for
# equivalence, and the bench runs at revision 1.
[files]
synth = "build/mpe_top_rev1/synth/mpe_top.v"
def = "build/mpe_top_rev1/final.def"
gds = "build/mpe_top_rev1/final.gds"

# Corners of the kit update: the kit's Liberty with the scaled extraction rules
[[corner]]
name = "SS"
role = "slow"
rc = "max"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
rcx = "build/kit_update/rcx_patterns.rules"

# Every cell keeps its master and place, fill included, and the ports, pins
# and outline are those of the kit update ECO top. There is no exception: the
# change only rewires spare cells in the metal layers.
[frozen]
start = "build/mpe_top_eco/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "metal revision 1 rewires spare cells of the top in the metal layers and keeps every base layer of the integrated ECO top"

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
lef = "build/mpe_partition_eco/views/mpe_partition.lef"
gds = "build/mpe_partition_eco/final.gds"
lib = { slow = "build/mpe_partition_eco/views/mpe_partition_ss.lib", typical = "build/mpe_partition_eco/views/mpe_partition_tt.lib", fast = "build/mpe_partition_eco/views/mpe_partition_ff.lib" }
report = "$partition_report/report.json"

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

# Reset ports in shift, where scan_en is timed free and the ports also reach
# the first stages' data inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
modes = ["shift"]
reason = "asynchronous core reset port into its synchronizer, on the scan flop's data input while scan_en is low"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stages"]
modes = ["shift"]
reason = "asynchronous APB reset port into its synchronizer, on the scan flop's data input while scan_en is low"

# Core reset state seen in the APB domain
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_done"]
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

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
    "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
    "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
    "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
    "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
    "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "cmd_data[18]",
    "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]",
    "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]",
    "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]",
    "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]",
    "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]",
    "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]",
    "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]",
    "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]",
    "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "reserved bits: CTRL holds write data bits 2:0 and the commands use cmd_data bits 17:0; the interface description has every other bit written as zero and ignored"
