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

# Partition port budgets, the specification's (Didcot-CRU design specification, Partition ports)
[[timing.port]]
name = ["clk_en"]
input_ns = [0.05, 0.4]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
input_ns = [0.05, 0.6]
output_ns = [0.05, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Inputs that the partition's logic never reads
[[allow]]
what = "unread_input"
names = ["cmd_claims[3]", "test_mode"]
reason = "the claim counter keeps cmd_claims - 1 in three bits, enough for the one to eight claims of a legal job (a count of 0 or above 8 ends the job with an error before any partition command), and test_mode reaches the partition only for the shared test port list, since its clock gates take scan_en and its reset is synchronous"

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

# Memory BIST must report a stuck bit in one table SRAM of each partition
[[fault]]
patch = "tests/faults/stuck_sram_bit.patch"
fails = "bench:run/test=mbist"
