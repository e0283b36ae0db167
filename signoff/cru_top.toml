include = "signoff/cru_top.limits.toml"
design = "designs/cru_top.json"
patience = 4

[files]
synth = "build/cru_top/1_synth.v"
odb = "build/cru_top/6_final.odb"
gds = "build/cru_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cru_top.bist.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "cru_part"
lef = "build/cru_part/views/cru_part.lef"
gds = "build/cru_part/6_final.gds"
lib = { slow = "build/cru_part/views/cru_part_slow.lib", typical = "build/cru_part/views/cru_part_typical.lib", fast = "build/cru_part/views/cru_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
