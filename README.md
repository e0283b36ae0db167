# Didcot-CRU

Didcot-CRU is the multi-point evaluation-claim reducer of a SNARK prover. It takes up to eight
opening claims of multilinear polynomials over a 512-entry hypercube and reduces them, by nine
rounds of sumcheck in the degree-4 extension of the Mersenne-31 field, to evaluations at one common
point. It is built in ASAP7 for 1.0 GHz at the slow corner as four copies of one hardened partition
(`cru_part`, sixteen 64x256 SRAMs each) around a spine of top logic (`cru_top`, four 128x64 SRAMs).

The design is **not signed off**. The RTL and the bench are done. The partition's figures come
from its sign-off runs on the layout of the committed flow (part-signoff-4 at commit 37da349,
part-signoff-5 at 8d04eeb), which a clean checkout rebuilds unchanged (part-route-5 to
part-route-9). The top's come from top-signoff-9, its first sign-off run on the memory BIST
boundary of commit af7d59e, on a layout built at 8d04eeb and run from a checkout of 65f16f1 with
the SRAM model's instance-path match (commit 73c0d48).

Commit af7d59e changed the top's RTL at the memory BIST boundary (design specification, RTL
freeze): `ld_ready` is closed by the `mbist_en` pin itself, a fall of `mbist_en` ends a BIST run
in any state, and the BIST_FAIL registers load once, as the synchronized MBIST_DONE rises. The
bench's `+test=mbist` (with its parts `mbist_load` and `mbist_abort`) and `+test=mbist_hold
+stuck_sram_bit` fail on the RTL before it and pass on it. The partition's sources are untouched,
so its layout and sign-off figures stand.

The top was laid out again on that RTL by the flow of commit 8d04eeb with `TOP_ECO=0`, without
its ECO stage (top-final-1), and its whole sign-off run (top-signoff-9, 3 h 38 min at -j 10) ends
SIGNOFF OPEN: 26 checks pass, among them gate simulation (24 of 24), rtl (6 of 6), equivalence,
crossings, LVS, DRC, routing, IR, power and faults; slack, electrical, clocks and levels are open,
each on the pending list. Setup is -168.9 ps at SS (u_part1's clk_en gating check, 141 endpoints),
-137.5 ps in shift on the BIST fail bits under their 1.0 ns crossing bound, hold -35.7 ps at FF
(315 endpoints); 744 pins are over the slew limit, 613 of them on two constant nets each driven
by an inverter on a tie cell; 6 clock pins reach 77.0 ps against 60 ps; port register skew meets
its limits. `make final-top` runs the ECO stage by default, which moves the enable register, adds
hold buffers and replaces those inverters by tie cells: on top-final-1 its repairs read -132.4 ps
of setup and +15.0 ps of hold in their own session (top-eco-10), and its route has not finished,
so no layout with the ECO has been signed off. The databases and reports of these runs were lost
with the build folder before their records landed; their figures stand in runs/runs.csv and
runs/top_backend.rst.

The top has since been rebuilt by the committed flow with its ECO stage around the rebuilt
partition (top-place-20 to top-eco-11, runs/top_backend.rst). Its routed database is the same as
top-final-1's, and the ECO's repairs gave top-eco-10's figures again (-132.4 ps of setup and
+15.0 ps of hold in the session's view). Its kept-wire route stopped twice on a pin without an access
point (about 45 minutes a try) and routed clean on the third, and final and GDS followed
(top-final-2). The route stage's own report on its extracted result reads setup -137.8 ps (input
ch_data[0], the BIST fail bits at -135.5 ps, the clk_en gating checks at -113.4 ps), hold -8.7 ps
and 122 slew pins; these are the flow's figures, and no whole sign-off run of top-final-2 exists
yet.

The partition's build from a clean checkout took 1 h 53 min this time (part-route-9, the same
layout as part-route-5 to part-route-8). A whole `make signoff` from a clean checkout has not been
run: its stages add up to about 7 to 11 hours on this machine (partition build 1 h 50 min to 3 h
26 min with its views, partition sign-off run 55 minutes at -j 8 to 3 h 31 min at -j 4, top
layout with the ECO about 2 to 4 hours, top sign-off run 3 h 38 min at -j 10), more than one
working session. The RTL is frozen (design specification, RTL freeze), with three changes since: one to
assertions only, one to the combiner's s0 register, which moves rs_ready off a clock-gate enable,
and the memory BIST boundary of af7d59e.

![Placed partition (part-place-5): sixteen table SRAMs in four columns, the band along the spine edge at the bottom](runs/cru_part_place.png)

![Placed top (top-place-14): four partition abstracts around the 80 um spine, the logic at its centre and the memory pairs towards its ends, the north channel left empty and a column of AHB, reset and clock cells in the south channel, under the M7 to M9 grid](runs/cru_top_place.png)

## Targets and measured results

Figures are from the runs named (runs/runs.csv, which gives each run's commit). The partition's
sign-off figures are from part-signoff-4 on commit 37da349 (layout part-route-5, the committed
flow's), which part-signoff-5 repeated on the same layout rebuilt (part-route-8). The top's
sign-off figures are from top-signoff-9 on the layout top-final-1 (flow of commit 8d04eeb with
`TOP_ECO=0`, around part-route-8's views), and the own scripts' from top-own-5 on that run's
outputs, except where a row names an earlier run. Rows that name top-signoff-4, top-signoff-6 or
top-own-4 hold figures of earlier top layouts, on an RTL before the memory BIST change, that no run
on top-final-1 has measured again.

| target | limit | measured | run | state |
|---|---|---|---|---|
| job cycles, eight claims | 17,000 | 16,653 (2.0% margin) | bench `+test=workload`, signoff bench at both levels | met |
| partition placed at 1.0 GHz, SS | WNS >= -50 ps | +11.6 ps, TNS 0 (hold +15.2 ps) | part-place-5 | met |
| top placed at 1.0 GHz, SS | WNS >= -50 ps | -26.8 ps at global route (TNS -0.34 ns, no overflow; internal path u_combiner/u_operands into u_rs_data), every port path met; -109.0 ps at the placement estimate, which averages wire resistance over all layers and so reads the M7 port runs pessimistic | top-place-14 | met at global route |
| top routed | no overflow, no router violations | routing check passes on top-final-1; on the ECO flow: global route after the tree 0 overflow, detailed route 0 violations in eight passes, ECO route 0 violations | top-signoff-9; top-route-13, top-droute-5, top-eco-9 | met |
| setup and hold in every mode, routed | no negative slack | partition: setup -94.2 ps (SS, 1,619 endpoints), hold -93.8 ps (FF, 871 endpoints); top: setup -168.9 ps (SS, func, u_job_seq/clk_en into u_part1's clk_en gating check, 141 endpoints, TNS -7.50 ns), -137.5 ps in shift (BIST fail bits into u_ahb_regs/bist_fail under the 1.0 ns crossing bound), -32.4 ps at TT on ch_data[0], output setup -107.7 ps (u_part3's scan output to scan_out[12]); hold -35.7 ps at FF on ld_data[0] (315 endpoints); bist mode meets | part-signoff-4, part-signoff-5, top-signoff-9 | open |
| flat timing, both levels' netlists and SPEFs | no negative slack | func SS setup -204.3 ps; SS hold -79.1 ps inside the partitions, -36.5 ps across the boundary; FF hold -93.8 ps (the partitions' own); bist mode stopped on 128 clock pins held by case analysis (the script now lists them) | own `make flat-timing` on top-signoff-9's outputs (top-own-5) | open |
| slew, routed | 320 ps (data), 60 ps at TT (clock) | partition: 210 data pins over at SS, worst 0.572 ns; 14 clock pins over at TT, worst 424 ps (u_fold/w_lo[95], 119 um from its clock driver); top: 744 pins over at SS, 613 of them on two constant nets of u_tail_unit each driven by an inverter on a tie cell (worst 2.09 ns), which the ECO stage replaces by tie cells; 6 clock pins up to 77.0 ps at TT | part-signoff-4, top-signoff-9 | open |
| layout checks | signoff | partition: all pass; top: routing, LVS, DRC, IR and power pass among the 26 checks passed | part-signoff-4, top-signoff-9 | met at both levels |
| RTL to final netlist | signoff rtl | top: passes (6 of 6) on top-final-1; on every earlier top layout it reported 125 registers differing once the scan chains were stitched (top-rtl-probe-1) | top-signoff-9 | met |
| gate simulation | all runs, four starts | partition 22 of 22; top 24 of 24 | part-signoff-4, top-signoff-9 | met |
| scan inputs inert in func and bist (backs the setup false path from scan_in) | same outputs, macro accesses and unloaded chains with scan_in held and random | pass in both modes (18,706 and 62,990 macro accesses) | own `make scan-inert-sim-top` on top-signoff-9's netlists (top-own-5) | met |
| scan shift through every chain | every bit | the partition's 4 chains pass on top-signoff-9's outputs; the top's 20 chains passed on top-signoff-6's netlists (top-own-4) and did not build on top-signoff-9's (a generated header read cut short; not run again) | own `make scan-shift-sim` (top-own-5, top-own-4) | open on top-final-1 |
| no unknown control output after reset | four-state | 12 control outputs of cru_top and 4 of cru_part known | own `make four-state-sim` (top-own-5) | met |
| SLVT share | at most 28% of instances | pass on top-signoff-9's netlists (its figure was not kept); 0.9% of the flat final netlists in top-own-4 | own `make slvt-share` (top-own-5, top-own-4) | met |
| port register skew (sign-off clocks) | 50 ps (core), 125 ps (fabric) | partition: 75.7 ps at SS, 69.3 ps at TT, 65.6 ps at FF (u_eval/s2[3] early; 3 to 22 of 567); top: within both limits | part-signoff-4, top-signoff-9 | open at the partition |
| clock skew across instances | 100 ps | flat registers 1,036.8 to 1,319.3 ps at SS; 790.4 ps from the top's clk_en register to u_part0's entry gate | own `make clock-skew` on top-signoff-9's outputs (top-own-5) | open |
| static IR, top's own drop | 1.1% | IR passes on top-final-1 (figure not kept); VDD 0.98%, VSS 1.09% (7.6 mV) on an earlier layout, with bumps at 50 um, feed points on the three straps of its net under each 16 um pad | top-signoff-9, top-signoff-4 | met |
| static IR at clock-tree cells | 2% at 1.25 x virus power | 0.989% (5,194 clock cells, each rail alone) on an earlier layout; not run on top-final-1 | own `make ir-clock-cells` on top-signoff-6's power (top-own-4) | met on the earlier layout |
| idle standard-cell power | 15% of full load | 3.52% (3.222 mW idle against 91.451 mW with the workload's activity, TT, macros out) | own `make idle-power` on top-signoff-9's final databases (top-own-5) | met |
| memory BIST on every macro | passes in final-netlist simulation | passes on both levels' final netlists (`+test=mbist`), and `+test=mbist_hold +stuck_sram_bit` finds the stuck bit on the top's | part-signoff-4, top-signoff-9 | met |
| partition cells | estimate 26,000, ceiling 52,000 | 57,102 at MULTS = 3 | ORFS synthesis (part-signoff-4) | over the estimate |
| top cells (own) | estimate 15,000, ceiling 30,000 | 44,140 in the synthesized netlist (tail unit's multiplier at MULTS = 1) | ORFS synthesis, top-signoff-9 | over the ceiling, under the size check's 45,000 |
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
minutes on 15 cores: 12 of 12 steps passed in 36 min 5 s on a clean clone of commit 23dc276,
beside a partition sign-off run and the top's route, and 11 of 11 in 42 min 10 s on 7b54548,
beside the partition's route.

Other targets: `make place-part`, `make cts-part`, `make route-part`, `make final-part`,
`make part-views`, `make place-top`, `make cts-top`, `make route-top`, `make final-top`,
`make picture-part`, `make picture-top`, `make check-placed-part`, `make check-floorplan-part`, and
`make signoff`, which rebuilds both levels, runs the `signoff` command on the partition and then
the top, and then the project's own checks. Build results go to `build/`, which is meant to be a
link to a cache folder. Stages rerun when the content of their inputs changes. Each back-end stage
saves its database. The ECO stages run in three sessions each: extraction to SPEF alone, the
repairs on that SPEF, and a detailed route that keeps every untouched wire (run again with the
nets of any pin that it reports without access cleared). The top's ECO runs by default
(`TOP_ECO=0` skips it); the partition's only with `make PART_ECO=1`, since it has no routed
result yet. The top's final stage builds its power grid again from
flow/cru_top/grid.tcl, which changes only M8, M9 and their vias on a database routed under an
earlier grid. `make clock-eco-part` runs the partition's clock ECO experiment.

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

Everything that a whole sign-off run fails now is listed in signoff/pending with its reason and
figure. In short:

- The partition routed by the committed flow (part-route-5) has had one whole sign-off run
  (part-signoff-4, --record, 55 min at -j 8, 10.9 GB), which ends SIGNOFF OPEN on slack, electrical
  and clocks. The flow of commit 37da349 removed the global route's overflow (253 units in
  part-route-3b, 0 in part-route-4 and part-route-5) by routability-driven placement and by
  repairing slew on an estimate of routed wires rather than buffering every wire over 80 um (which
  alone still left 31 units, part-route-4c), and cut the slew misses from 1,200 to 210. What stays
  open and why:
  - Hold (-93.8 ps at FF) and setup (-94.2 ps at SS): the clock groups, balanced on the placement
    estimate at the tree, spread once routed (632.3 to 872.1 ps at SS, part-clock-probe-1), and the
    committed default flow repairs no timing on routed parasitics. Balancing the groups at global
    route was tried and taken out (part-route-4, part-balance-probe-1). The partition's ECO stage
    (`make PART_ECO=1`, commit 57f03d6) now brings the groups towards their median on the
    extracted parasitics (flow/cru_part/eco_clock.tcl) before it repairs: on part-route-6 the
    group means came to 756.2 to 795.9 ps, and its session read setup +10.1 ps (350 cells resized)
    and hold +15.0 ps (2,483 hold buffers) after the repairs, against +10.0 ps and -23.7 ps with
    about 5,300 buffers without the clock change (part-eco-5, part-eco-7, runs/part_backend.rst).
    Its route from the guides ended with 0 violations after 15 passes (2 h 38 min, 35.6 GB), but
    the routed and extracted result reads setup -626.8 ps and hold -419.8 ps: the clock nets that
    the clock ECO changed were rerouted from congested guides (452 ps of wire from the root drive to
    clkbuf_0_clk alone, part-eco-7, runs/part_backend.rst). The ECO is not taken: PART_ECO stays 0
    and the partition's figures stay part-signoff-4's.
  - 45 registers hang 40 to 119 um from the buffer that clocks them (part-clock-sink-probe-1): the
    tree builder puts a gated group's registers on its branches by position, and the four reset
    flops of u_fold's lo group (w_lo[31], [63], [95], [127]) lie about 100 um from the rest. w_lo[95]
    gets its clock 140 ps late with a 424 ps edge: the worst hold path, the worst clock slew, and
    sign-off's clock skew figure of 261 ps (100 ps in part-signoff-3). Moving such registers next to
    their clock driver after the tree was tried and read worse at global route (part-cts-8,
    part-route-6g: setup -82.4 ps, hold -150.1 ps against -43.7 and -108.4 ps); a buffer of their
    own fed from the net above their driver made one of them launch late (part-cts-9,
    part-route-7g: setup -311.8 ps at global route); a branch balanced against the group has not
    been written.
  - Slew: 210 data pins at SS, worst 0.572 ns, on table-bank nets that placement repaired on the
    routed-wire estimate; the repair on extracted parasitics is the ECO stage's.
  - Port register skew 75.7 ps at SS against 50 ps, on three early eval registers (u_eval/s2).
- The partition's route stage reads its hold at global route (-108.4 ps on part-route-5, on the
  wr_data port paths) but does not repair it, since those parasitics overstate the tree; the
  tree's own hold repair (20 ps margin, 4,695 buffers) is all that the committed flow gives.
- The top on the memory BIST boundary (top-final-1, top-signoff-9, runs/top_backend.rst) was
  built without the ECO stage, so what it leaves open is partly what that stage repairs:
  - Setup: u_part1's clk_en gating check (-168.9 ps at SS, 141 endpoints), whose enable register
    sits on a late clock leaf; the ECO moves it to an earlier clock net (-65.5 ps in its session,
    top-eco-10). Hold: -35.7 ps at FF on the load data inputs (315 endpoints), which the ECO's
    hold repair brings to +15.0 ps in its session. Neither has been measured routed.
  - The BIST fail bits from the partitions into u_ahb_regs/bist_fail miss their 1.0 ns crossing
    bound by 137.5 ps in shift: the partition view's arc from core_clk to mbist_fail holds the
    partition's own clock insertion delay (about 1,056 ps), which `-ignore_clock_latency` does not
    take off, so the bound is missed through the abstract whatever the top's wires. No flat
    reading of that bound has been made, and the ECO cannot remove it. A core-clock register
    stage for the fail bits at the top, ahead of the crossing, would take the partition's insertion
    delay out of the bounded path; that is an RTL change after the freeze and has not been made.
  - Output setup -107.7 ps from u_part3's scan output to scan_out[12], and -32.4 ps at TT on
    ch_data[0].
  - Slew: 613 of the 744 pins over the limit sit on two constant nets of u_tail_unit, each driven
    by one inverter on a tie cell (289 pins on u_subtractor/_2782_), which the ECO replaces by tie
    cells (1,658 in top-eco-10); the other 131 were not broken down. 6 clock pins reach 77.0 ps at
    TT. Port register skew, open on every earlier top layout, meets its limits.
  - The rtl check, which failed on every earlier top layout once the chains were stitched, passes
    on this one (6 of 6).
  - The ECO route on top-final-1 needs about 22 GB and was killed beside the sign-off run's DRC;
    the ECO stage and a sign-off run of its result are the next steps. Until then `make
    final-top` (with the ECO) builds a layout that no sign-off run has measured.
- Own checks on top-signoff-9's outputs (top-own-5): stitch-diff-top, the partition's scan shift,
  the scan-input check, the four-state start, the SLVT share and idle power pass; flat timing
  (func SS setup -204.3 ps, FF hold -93.8 ps inside the partitions) and flat clock skew (registers
  1,036.8 to 1,319.3 ps at SS, 790.4 ps from clk_en to u_part0's entry gate) fail. The flat
  timing's bist session stopped on clock pins that the mode's case analysis holds constant; the
  script now lists those and goes on, which has only been tried on a small netlist. The top's scan
  shift simulation did not build on that run, and the IR check at clock-tree cells was not run on
  this layout.
- The top's spine was widened to 80 um and its memory pairs moved to x 95 and 430 um, since the
  busiest cut of the spine carries about 1,850 nets against 1,638 tracks of a 60 um spine after
  derating; global routing after the tree then had no overflow (9,021 before) and the detailed
  route ended clean (runs/top_backend.rst).
- The top's ECO stage (flow/cru_top/eco_extract.tcl, eco_clock.tcl, eco.tcl, eco_route.tcl)
  extracts in a session of its own, since extraction re-encodes the wires that it reads, and keeps
  every untouched wire; it runs by default (`TOP_ECO ?= 1`). Its route can stop on a pin that lost
  its access point (DRT-1231) and is then run again with those nets cleared. The partition's ECO
  stage has the same structure (`PART_ECO=1`) and is off (above).
- The top's crossings check passes (top-signoff-9), with the 16 partition scan inputs listed for
  func and bist. The crossing list names a weakness: STATUS.BUSY and LOADED are decoded from the
  sequencer's state ahead of their synchronizers, so a decode glitch can reach STATUS for one
  fabric cycle.
- Weaknesses of the memory BIST boundary as it now stands. The `mbist_en` pin reaches `ld_ready`
  and the load's acceptance without a synchronizer, and every sign-off mode holds it by case
  analysis, so its path to them is not timed by any check; the interface specification requires
  a change of `mbist_en` while a beat may be offered to meet the core clock's input timing. The
  job start in `job_seq` still uses the synchronized mode, which is safe only because no load can
  complete within its two edges of lag and `mbist_en` may not change while a job is loaded;
  nothing checks that rule. A core reset in the two to three fabric cycles after `mbist_done`
  rises can still let the BIST_FAIL registers take a mix of cleared and set bits (stated in the
  interface specification and in the crossing's reason); no test covers that window.
- RTL freeze was declared at commit a7ee975 (design specification, RTL freeze); coverage stays in CI. Three
  changes since, the last the memory BIST boundary of af7d59e (above), and before it: cc9fbad holds the partition's assertions until its first reset, for the top's
  gate simulations from random start states (it drives no logic), and the combiner's s0 register
  now loads with the port register rs_data instead of at the beat's handshake, so that rs_ready
  reaches no clock-gate enable (top-signoff-4's worst path). The bench passes unchanged with the
  same job cycles (16,653).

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
