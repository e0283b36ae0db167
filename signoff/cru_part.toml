include = "signoff/cru_part.limits.toml"
design = "designs/cru_part.json"
patience = 3

[files]
synth = "build/cru_part/1_synth.v"
odb = "build/cru_part/6_final.odb"
gds = "build/cru_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cru_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_part.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cru_part.bist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
