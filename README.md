# Didcot-CRU

Didcot-CRU is the multi-point evaluation-claim reducer of a SNARK prover. It takes up to eight
opening claims of multilinear polynomials over a 512-entry hypercube and reduces them, by nine
rounds of sumcheck in the degree-4 extension of the Mersenne-31 field, to evaluations at one common
point. It is built in ASAP7 for 1.0 GHz at the slow corner as four copies of one hardened partition
(`cru_part`, sixteen 64x256 SRAMs each) around a spine of top logic (`cru_top`, four 128x64 SRAMs).

## Status

The design is **not signed off**: neither level has a SIGNOFF PASS. The RTL and the bench are
done, and the RTL is frozen (design specification, RTL freeze); its last change is the memory BIST
boundary of commit af7d59e.

Which layout each level's figures come from:

- **Partition.** The figures are part-signoff-6's (commit 23620be), on part-route-9, the layout
  that the committed flow builds; a clean checkout has rebuilt that layout unchanged since
  part-route-5, and part-signoff-4 and part-signoff-5 on it read the same figures. The run ends
  SIGNOFF OPEN with 25 checks passed and slack, electrical and clocks open.
- **Top.** The figures are top-signoff-10's (commit ef3c0ca), the whole sign-off run of
  top-final-2, the layout that `make final-top` builds with its ECO stage (built at commit 23620be;
  its stages, constraints and RTL are unchanged since), and the own scripts'
  are top-own-6's on the same layout. The run ends SIGNOFF OPEN with 26 checks passed and slack,
  electrical, clocks and levels open.

runs/runs.csv gives each run's commit, and runs/part_backend.rst and runs/top_backend.rst its
record.

![Placed partition (part-place-5): sixteen table SRAMs in four columns, the band along the spine edge at the bottom](runs/cru_part_place.png)

![Placed top (top-place-14): four partition abstracts around the 80 um spine, the logic at its centre and the memory pairs towards its ends, the north channel left empty and a column of AHB, reset and clock cells in the south channel, under the M7 to M9 grid](runs/cru_top_place.png)

![Routed top (top-final-2): wires on M2 to M7, the M7 port runs over the partitions to the spine and the M6 wiring along it, the memory pairs in the spine; M8 and M9 and cell outlines left out](runs/cru_top_final.png)

## Targets and measured results

Partition figures: part-signoff-6. Top figures: top-signoff-10 and top-own-6 on top-final-2.
Rows that name another run say so.

| target | limit | measured | run | state |
|---|---|---|---|---|
| job cycles, eight claims | 17,000 | 16,653 (2.0% margin) | bench `+test=workload`, signoff bench at both levels | met |
| partition placed at 1.0 GHz, SS | WNS >= -50 ps | +11.6 ps, TNS 0 (hold +15.2 ps) | part-place-5 | met |
| top placed at 1.0 GHz, SS | WNS >= -50 ps | -26.8 ps at global route (TNS -0.34 ns, no overflow; internal path u_combiner/u_operands into u_rs_data), every port path met; -109.0 ps at the placement estimate, which averages wire resistance over all layers and so reads the M7 port runs pessimistic | top-place-14 | met at global route |
| top routed | no overflow, no router violations | routing check passes; global route after the tree 0 overflow, detailed route and ECO route 0 violations | top-signoff-10; top-route-15, top-droute-7, top-eco-11 | met |
| setup and hold in every mode, routed | no negative slack | partition: setup -94.2 ps (SS, 1,619 endpoints), hold -93.8 ps (FF, 871 endpoints); top: setup -136.8 ps (SS, func, ch_data[0] into u_chal_if/raw_data[0], 134 endpoints, TNS -8.34 ns), -135.5 ps in shift (BIST fail bits into u_ahb_regs/bist_fail under the 1.0 ns crossing bound, through the partition view), clk_en gating checks -113.4 ps, output setup -105.8 ps (u_part3's scan output to scan_out[12]), -35.1 ps at TT on ch_data[0]; hold -8.7 ps at FF (2 endpoints) | part-signoff-6, top-signoff-10 | open |
| flat timing, both levels' netlists and SPEFs | no negative slack | func SS setup -166.6 ps (u_ld_if into u_part1/wr_data_q[93]; 6,591 endpoints, most of them the partitions' own); SS hold -79.1 ps inside the partitions, -5.9 ps across the boundary; FF hold -93.8 ps inside, -13.4 ps across; the BIST fail bits meet their bound flat by 702.8 ps | own `make flat-timing` (top-own-6) | open |
| slew, routed | 320 ps (data), 60 ps at TT (clock) | partition: 210 data pins over at SS, worst 0.572 ns; 14 clock pins over at TT, worst 424 ps (u_fold/w_lo[95], 119 um from its clock driver); top: 122 pins over at SS, worst 915.6 ps, 88 of them on the ch_data port nets; 14 clock pins up to 79.5 ps at TT | part-signoff-6, top-signoff-10 | open |
| layout checks | signoff | partition: all pass; top: routing, LVS, DRC, IR and power pass | part-signoff-6, top-signoff-10 | met at both levels |
| RTL to final netlist | signoff rtl | partition passes; top passes (6 of 6) | part-signoff-6, top-signoff-10 | met |
| gate simulation | all runs, four starts | partition 22 of 22; top 24 of 24 | part-signoff-6, top-signoff-10 | met |
| scan inputs inert in func and bist (backs the setup false path from scan_in) | same outputs, macro accesses and unloaded chains with scan_in held and random | pass in both modes (18,706 and 62,990 macro accesses) | own `make scan-inert-sim-top` (top-own-6) | met |
| scan shift through every chain | every bit | the partition's 4 chains and the top's 20 pass | own `make scan-shift-sim` (top-own-6) | met |
| no unknown control output after reset | four-state | 12 control outputs of cru_top and 4 of cru_part known | own `make four-state-sim` (top-own-6) | met |
| SLVT share | at most 28% of instances | 1.7% in the partition, 0.7% of the top's own cells, 1.5% flat | own `make slvt-share` (top-own-6) | met |
| port register skew (sign-off clocks) | 50 ps (core), 125 ps (fabric) | partition: 75.7 ps at SS, 69.3 ps at TT, 65.6 ps at FF (u_eval/s2[3] early; 3 to 22 of 567); top: 50.3 ps at SS in bist (9 of 661, u_ld_if/u_data_low/q[84] late), 49.8 ps in func and shift, fabric 11.3 ps | part-signoff-6, top-signoff-10 | open at both levels |
| clock skew across instances | 100 ps | register arrivals at SS 1,025.1 to 1,319.2 ps; setup skew -720.8 ps between the top's clk_en register and u_part0's entry gate | own `make clock-skew` (top-own-6) | open |
| static IR, top's own drop | 1.1% | VDD 0.988% (6.91 mV), VSS 1.099% (7.69 mV), with bumps at 50 um, feed points on the three straps of its net under each 16 um pad | top-signoff-10 | met |
| static IR at clock-tree cells | 2% at 1.25 x virus power | 1.037% (5,393 clock cells, each rail alone) | own `make ir-clock-cells` (top-own-6) | met |
| idle standard-cell power | 15% of full load | 3.52% (3.223 mW idle against 91.490 mW with the workload's activity, TT, macros out) | own `make idle-power` (top-own-6) | met |
| memory BIST on every macro | passes in final-netlist simulation | passes on both levels' final netlists (`+test=mbist`), and `+test=mbist_hold +stuck_sram_bit` finds the stuck bit on the top's | part-signoff-6, top-signoff-10 | met |
| partition cells | estimate 26,000, ceiling 52,000 | 57,102 at MULTS = 3 in the synthesized netlist; sign-off's size check counts 52,709 without buffers and ties (at most 78,000) | ORFS synthesis, signoff size (part-signoff-6) | over the estimate and the ceiling, under the size check's 78,000 |
| top cells (own) | estimate 15,000, ceiling 30,000 | 44,140 in the synthesized netlist (tail unit's multiplier at MULTS = 1); sign-off's size check counts 41,005 without buffers and ties (at most 45,000) | ORFS synthesis, signoff size (top-signoff-10) | over the ceiling, under the size check's 45,000 |
| coverage, lines and branches | 90% | pass at both levels | signoff coverage (top-function-2, part-function-2) | met |
| mutants | 26 of 30, 14 of 20 | top 27 of 30 and 17 of 20; partition 27 of 30 and 17 of 20 | signoff mutants (top-function-2, part-function-2) | met, survivors listed below |

Both levels are off their cell estimates. The partition's extension multiplier (three 31 x 31
multipliers with their operand, pre-adder and recombination registers) is about 25,000 cells on its
own, and MULTS = 3 is the smallest value that meets the cycle limit. The tail unit makes only 108
products a job, so its own multiplier has one base multiplier (about 16,000 cells), which costs 648
cycles of the job. Nothing was cut from the function, and nothing was added to reach a size.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, each passing only
with a PASS line for all five checks (scripts/function_passed.sh, which its own test runs on
damaged logs first), the ext_mul unit test, the SRAM model's stuck-bit test in Icarus and
Verilator, the partition's flow through placement with its placement and floorplan checks, and
`signoff run --early` on the placed partition and the synthesized top. It takes about 35 to 45
minutes on 15 cores (12 of 12 steps passed in 28 min 20 s on a clean clone of commit cebcf10).

Other targets: `make place-part`, `make cts-part`, `make route-part`, `make final-part`,
`make part-views`, `make place-top`, `make cts-top`, `make route-top`, `make final-top`,
`make picture-part`, `make picture-top`, `make check-placed-part`, `make check-floorplan-part`, and
`make signoff`, which rebuilds both levels, runs the `signoff` command on the partition and then
the top, and then the project's own checks (`make own-checks`). Its stages add up to about 7 to 11
hours on this machine, more than one working session, and it has not been run whole from a clean
checkout. Build results go to `build/`, which is meant to be a link to a cache folder. Stages rerun
when the content of their inputs changes. Each back-end stage saves its database. The ECO stages
run in three sessions each: extraction to SPEF alone, the repairs on that SPEF, and a detailed
route that keeps every untouched wire (run again with the nets of any pin that it reports without
access cleared). The top's ECO runs by default (`TOP_ECO=0` skips it); the partition's only with
`make PART_ECO=1`, since its routed result reads worse than the layout without it (Open items).
The top's final stage builds its power grid again from flow/cru_top/grid.tcl, which changes only
M8, M9 and their vias on a database routed under an earlier grid. `make clock-eco-part` runs the
partition's clock ECO experiment, `make route-cal-part` and `make means-cal-part` its balance on
routed arrivals before the route (in build/cru_part_cal), and `make picture-final-top` draws the
routed top.

Tools that must be installed: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, KLayout's
Python module and Python 3. The reference model uses the standard library alone.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | the self-checking bench `cru_tb` and behavioural models of both SRAM macros |
| model/ | the Python reference model and the generator of tests/cases/ |
| tests/ | generated cases and the ext_mul unit test |
| constraints/ | SDC by level and mode, and the flows' own SDCs |
| flow/ | ORFS synthesis settings and the own Tcl stages of both levels |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the landing script and the placement and floorplan checks |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |

## Open items

Each check that a whole sign-off run fails is on signoff/pending with its figure, the layout and
run that the figure is of, and its reason. The causes, and what has been tried:

- Partition, setup and hold: the clock groups, balanced on the placement estimate at the tree,
  spread once routed (632.3 to 872.1 ps at SS, part-clock-probe-1), and the committed flow repairs
  no timing on routed parasitics; its route stage reads hold at global route (-108.4 ps on
  part-route-5) but does not repair it, since those parasitics overstate the tree, so the tree's
  own hold repair (20 ps margin) is all that the flow gives. Tried and not taken:
  - balancing the groups at global route (part-route-4, part-balance-probe-1);
  - the partition's ECO stage (`make PART_ECO=1`, flow/cru_part/eco_clock.tcl), which brings the
    groups to their median on the extracted parasitics and then repairs: +10.1 ps setup and
    +15.0 ps hold in its own session, but -626.8 ps and -419.8 ps once routed, since the clock nets
    that it changed were rerouted from congested guides (part-eco-7, runs/part_backend.rst).
  - the same balance made before the route, on each group's routed arrival taken from the
    committed layout (`make route-cal-part`, flow/cru_part/cts_cal.tcl): its global route read
    setup -446.2 ps and hold -237.8 ps (-376.9 and -108.4 ps for the committed tree, on parasitics
    that overstate the tree), and its setup repair stopped with GRT-0229, an underflow in the
    incremental global router; no routed result exists (part-cal-1).
- Partition, clock slew and hold at a few registers: 45 registers hang 40 to 119 um from the buffer
  that clocks them (part-clock-sink-probe-1), since the tree builder puts a gated group's
  registers on its branches by position. u_fold/w_lo[95], 119 um away, gets its clock 140 ps late
  with a 424 ps edge. Moving such registers next to their driver (part-cts-8, part-route-6g) and a
  buffer of their own (part-cts-9, part-route-7g) both read worse at global route; a branch
  balanced against the group has not been written.
- Partition, data slew: table-bank nets that placement repaired on an estimate of routed wires; the
  repair on extracted parasitics belongs to the ECO stage, which is off. Port register skew: three
  early u_eval/s2 registers.
- Top, north ports: the round-sum and challenge pins sit on M7 over a partition (design
  specification, floorplan), so each port's run to the spine has no buffer on the way. At the
  BUFx2 of the input constraints, ch_data[0]'s 77.7 fF gives a 644 ps edge at the pin and the worst
  slew at its buffer; it is the worst setup path, and the ch_data nets hold 88 of the slew pins.
- Top, BIST fail bits: the partition view's arc from core_clk to mbist_fail holds the partition's own clock insertion delay
  (about 1,056 ps), and `-ignore_clock_latency` takes off only the top's, so no top wire meets the
  bound through the abstract. Read flat, the path holds only the fail register's clock-to-output and
  the wires, and meets (flat timing in the table). A core-clock register stage for the fail
  bits at the top, ahead of the crossing, would take the partition's insertion out of the bounded
  path; that is an RTL change after the freeze and has not been made.
- Top, clk_en gating checks into the partitions: each partition's entry clock gate sits at its
  clock pin, about 0.75 ns ahead of the top's registers, which the top's delay chain matches to
  the partitions' internal insertion, so the enable's path from its top register has about 0.2 ns.
  The ECO stage moves that register to an earlier clock net (-65.5 ps in its session, top-eco-11);
  routed, it reads -113.4 ps at u_part1 and -106.8 ps at u_part3.
- Top, scan outputs: the partition's arc to scan_out holds its
  insertion delay too (1.095 ns at SS), against the 600 ps output budget that the func and bist
  constraints give the idle scan ports.
- Top, port paths in general: budgets count from the mean clock arrival, about 1.05 ns at SS, and
  the 5% derate on that insertion, late at launch and early at capture, takes about 100 ps of each
  port path.
- Flat timing and clock skew across instances: read flat, the registers' clock arrivals at SS
  spread over about 290 ps, against the 100 ps allowed, and the top's clk_en register is clocked
  about 0.7 ns after the partitions' entry gates that it feeds (the gating item above). The top's
  tree is balanced against the insertion delays of the partitions' views; no change aimed at the
  flat spread has been tried. Most of the flat setup and hold misses are the partitions' own.
- Flow: the ECO's kept-wire route can stop on a pin without an access point (DRT-1231), about 45
  minutes into a try, on a net that the ECO did not touch; the flow clears that net and runs the
  route again. A check of pin access ahead of the route is not written.
- The top's crossings check passes, with the 16 partition scan inputs listed for
  func and bist. The crossing list names a weakness: STATUS.BUSY and LOADED are decoded from the
  sequencer's state ahead of their synchronizers, so a decode glitch can reach STATUS for one
  fabric cycle.
- Weaknesses of the memory BIST boundary. The `mbist_en` pin reaches `ld_ready` and the load's
  acceptance without a synchronizer, and every sign-off mode holds it by case analysis, so its
  path to them is not timed by any check; the interface specification requires a change of
  `mbist_en` while a beat may be offered to meet the core clock's input timing. The job start in
  `job_seq` still uses the synchronized mode, which is safe only because no load can complete
  within its two edges of lag and `mbist_en` may not change while a job is loaded; nothing checks
  that rule. A core reset in the two to three fabric cycles after `mbist_done` rises can still let
  the BIST_FAIL registers take a mix of cleared and set bits (stated in the interface specification
  and in the crossing's reason); no test covers that window.

Known weaknesses of the bench. The bench checks every job's cycle count and each round's
latency against the model within 2 cycles, which catches mutants that only cost cycles, and
workload_1 plants operands that drive long carry chains through the multipliers' final adders.
The mutation runs pass their bars (top 27 of 30 and 17 of 20, partition 27 of 30 and 17 of 20 in
top-function-2 and part-function-2), and these survivors remain with no
test at the ports: at the top, the reset of chal_if's chal_valid (a stray strobe appears only at the
first reset edge, when everything it reaches is in reset), one bit of the product queue's destination compare (its false
matches fall only in cycles where no issue is decided), the reset term of the tail multiplier's
clock-gate enable (at the first reset edge of a job the multiplier's valid bits clear anyway, and
outside a job its pipeline is empty), three reset terms of the partitions' clock-gate enables (the
registers behind them are reloaded before use); in the partition, a pad bit of the SRAM word, two read enables, a step
constant and the fold and evaluate interleave of part_ctrl, and the reset value of mbist_en_q.
The bench does not check scan_out, and the challenge latency to the multiplier operands is held
by RTL assertions only. The four-state start-up simulation found that the AHB slave's transfer
tracking, which is not reset by design, stays unknown after reset if HREADY is held low from
power-up, so HREADYOUT and HRESP are unknown until the bus shows HREADY high once; the check
drives HREADY high, as an idle AHB-Lite bus does.

Issues of the design review and their tests are in doc/design_review.rst.
