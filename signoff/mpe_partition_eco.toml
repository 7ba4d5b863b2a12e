include = "signoff/mpe_partition.limits.toml"
design = "designs/mpe_partition.json"

# The frozen synthesis stays the reference: the ECO changes no function.
[files]
synth = "build/mpe_partition/synth/mpe_partition.v"
def = "build/mpe_partition_eco/final.def"
gds = "build/mpe_partition_eco/final.gds"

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

# Pins, their order and the outline are those of the frozen partition.
[frozen]
start = "build/mpe_partition/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the kit update replaces banned cells and repairs timing inside the frozen outline, so the top keeps its view of the partition's edge"

[[mode]]
name = "func"
sdc = ["constraints/mpe_partition.sdc"]
vars = { MPE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mpe_partition.sdc"]
vars = { MPE_MODE = "shift" }

# Port budgets of the partition: the top register and the spine wire take 60%
# of the period before an input and 70% after an output.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
