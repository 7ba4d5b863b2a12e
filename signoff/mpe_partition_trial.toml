include = "signoff/mpe_partition.limits.toml"
design = "designs/mpe_partition.json"

# Metal-only trial of the spare cells on the ECO partition. Only the frozen
# check is run on it.
[files]
synth = "build/mpe_partition/synth/mpe_partition.v"
def = "build/mpe_partition_trial/final.def"
gds = "build/mpe_partition_trial/final.gds"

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

# Every cell keeps its master and place, fill included, and the partition's
# edge is that of the ECO partition. There is no exception: rewiring a spare
# changes no cell, so an exception would match nothing.
[frozen]
start = "build/mpe_partition_eco/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a fix after tape-out rewires spare cells in the metal layers and keeps every base layer"

[[mode]]
name = "func"
sdc = ["constraints/mpe_partition.sdc"]
vars = { MPE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mpe_partition.sdc"]
vars = { MPE_MODE = "shift" }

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
