include = "signoff/mpe_partition.limits.toml"
design = "designs/mpe_partition.json"

[files]
synth = "build/mpe_partition/synth/mpe_partition.v"
def = "build/mpe_partition/final.def"
gds = "build/mpe_partition/final.gds"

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
