include = ["signoff/cru_top.limits.toml", "signoff/cru_top.bumps.toml"]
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

# Shift mode keeps the functional budgets on the 10 ns clocks
[[timing.port]]
name = ["ld_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rs_*", "ch_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Test ports, the specification's (Didcot-CRU design specification, Test)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan ports carry nothing in func and bist, and get the partitions' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 0.5]

# Crossings between the core and fabric clocks (interface specification, Registers and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ctrl_enable", "u_ahb_regs.ctrl_tag", "u_job_seq.end_toggle", "u_job_seq.jobs_gray", "u_job_seq.last_errors", "u_job_seq.stale_flag", "u_mbist_ctrl.mbist_done", "u_mbist_ctrl.mbist_fail", "u_fab_reset.stage[1]"]
reason = "two-stage synchronizers (cdc_sync): CTRL.TAG is quasi-static, settled one core cycle before ENABLE; JOBS crosses as a Gray count and the job end as a toggle; each STATUS flag and the fabric side's reset state have their own stage"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.top_fail", "u_part*.mbist_fail"]
to = ["u_ahb_regs.bist_fail"]
reason = "BIST_FAIL loads once, at the rise of the synchronized MBIST_DONE; the sticky fail bits are final from the last compare, before the 15-cycle drain that ends in mbist_done, and change next at a core reset or at the next run's clear, which the fabric side does not load until the next rise. A core reset in the two to three fabric cycles between mbist_done rising and that load aborts the run, and the registers may then take a mix of cleared and set bits"

[[crossing]]
scheme = "other"
from = ["u_job_seq.state"]
to = ["u_ahb_regs.u_status_sync.meta"]
reason = "STATUS.BUSY and LOADED are decoded from the sequencer's state register ahead of their synchronizers, so a decode glitch at a state change can reach STATUS for one fabric cycle; a register after the decode would remove it (a listed weakness, not mended after the RTL freeze)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
reason = "asserted asynchronously, released through reset_sync's two stages"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.stage"]
reason = "asserted asynchronously, released through reset_sync's two stages"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_ahb_regs.tainted"]
reason = "the transfer tracking samples the fab_rst_n pin itself, to judge whether a transfer met the reset (interface specification, Resets); the flop can go metastable when the pin moves at the edge, and its value is first used at the end of the synchronizers' refill, four fabric cycles later"

# Scan inputs in func and bist
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "bist"]
reason = "scan_en is 0 in both modes, so no scan flop takes its scan input and the constraints time only hold from scan_in; make scan-inert-sim-top shows that scan_in changes no output, macro access or unloaded register in either mode"

# AHB inputs that the slave never reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer starts on HTRANS[1] alone, since the slave treats SEQ and NONSEQ alike, and CTRL and IRQ hold only bits 0, 1 and 7:4 of the write data, the rest of each word being ignored on write and read as 0 (interface specification, Registers)"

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

# Memory BIST must report a stuck bit in one table SRAM of each partition
[[fault]]
patch = "tests/faults/stuck_sram_bit.patch"
fails = "bench:run/test=mbist"
