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
