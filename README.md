# Didcot-CRU

Didcot-CRU is the multi-point evaluation-claim reducer of a SNARK prover. It takes up to eight
opening claims of multilinear polynomials over a 512-entry hypercube and reduces them, by nine
rounds of sumcheck in the degree-4 extension of the Mersenne-31 field, to evaluations at one common
point. It is built in ASAP7 for 1.0 GHz at the slow corner as four copies of one hardened partition
(`cru_part`, sixteen 64x256 SRAMs each) around a spine of top logic (`cru_top`, four 128x64 SRAMs).

The design is **not signed off**. The RTL and the bench are done. The figures below come from
commit 37da349 for the partition and from the layouts named for the top.

Commit af7d59e changed the top's RTL at the memory BIST boundary (design specification, RTL
freeze): `ld_ready` is closed by the `mbist_en` pin itself, a fall of `mbist_en` ends a BIST run
in any state, and the BIST_FAIL registers load once, as the synchronized MBIST_DONE rises. The
bench's `+test=mbist` (with its parts `mbist_load` and `mbist_abort`) and `+test=mbist_hold
+stuck_sram_bit` fail on the RTL before it and pass on it. The partition's sources are untouched,
so its layout and sign-off figures stand. Its build was lost again and rebuilt from a clean
checkout in 3 h 26 min (part-route-7, the same layout as part-route-5 and part-route-6). The top
is being laid out again on the new RTL. Until that layout has a sign-off run, the top's figures in
the table below are those of top-signoff-6, whose RTL is older than af7d59e, and the pending list
still gives them.

The partition is routed to a GDS by the committed flow of commit 37da349 (part-place-5 to
part-route-5: routability-driven placement, slew repair on an estimate of routed wires, setup
repair at global route with no overflow, detailed route with 0 violations), and its whole
sign-off run on that layout (part-signoff-4, in runs/signoff.csv) ends SIGNOFF OPEN: 25 checks
pass, among them gate simulation (22 of 22), equivalence, rtl, crossings, DRC, LVS, IR and
routing; slack, electrical and clocks are open, each on the pending list. Setup is -94.2 ps at SS
(1,619 endpoints), hold -93.8 ps at FF (871 endpoints), 210 data pins are over the slew limit
(1,200 on the earlier layout), and 14 clock pins are over the clock slew limit, the worst on a
register that hangs 119 um from the buffer that clocks it. build/cru_part holds this layout and
its views.

The top's figures are still those of its last whole run, top-signoff-6, on the top built by the
flow of commit 2751434 around the earlier partition layout (part-route-1b): SIGNOFF OPEN, 25 checks
pass, among them gate simulation (22 of 22), equivalence, crossings, IR, LVS, DRC, routing, grid
and power; rtl, slack, electrical, clocks and levels are open, each on the pending list. Setup is
-95.7 ps at SS (49 endpoints), output setup -185.7 ps, hold -13.4 ps on four to five challenge
inputs; 135 of the 141 slew misses sit on the port nets over the partitions, and the clock misses
on the registers in the south channel (port register skew 171 ps on the core reset synchronizer,
169 ps on the AHB registers). The rtl check reports differences that the netlist does not have
once the scan chains are stitched (a tool issue, with an own check standing in; tried again with
signoff 1.6d, top-rtl-retry-2). The top flow of commit af06789 (south channel cleared, output port
buffers sized up, reset ports bounded from the port, the enable register moved early, kept wires
over the ECO's new cells taken off) was judged at global route and in one ECO run
(top-place-15 to top-eco-8, runs/top_backend.rst); on the new partition views the top has
been rebuilt by it up to the detailed route (top-place-18 to top-droute-5: no overflow, 0 router
violations, -145.3 ps at global route after repair, led by the BIST fail bits from a partition
under their 1,000 ps bound), and its ECO and sign-off run have not ended (runs/top_backend.rst).

A whole `make signoff` from a clean checkout has not been run: its stages add up to about 9 to 11
hours on this machine (partition build 3 h 9 min to 3 h 26 min with its views, partition sign-off
run 55 minutes at -j 8, top detailed route about 55 to 70 minutes, top ECO 1 to 3 hours, top
sign-off run about 2 hours), more than one working session. The RTL is frozen (doc/plan.rst, RTL
freeze), with three changes since: one to assertions only, one to the combiner's s0 register,
which moves rs_ready off a clock-gate enable, and the memory BIST boundary of af7d59e.

![Placed partition (part-place-5): sixteen table SRAMs in four columns, the band along the spine edge at the bottom](runs/cru_part_place.png)

![Placed top (top-place-14): four partition abstracts around the 80 um spine, the logic at its centre and the memory pairs towards its ends, the north channel left empty and a column of AHB, reset and clock cells in the south channel, under the M7 to M9 grid](runs/cru_top_place.png)

## Targets and measured results

Figures are from the runs named (runs/runs.csv, which gives each run's commit). The partition's
sign-off figures are from part-signoff-4 on commit 37da349 (layout part-route-5, the committed
flow's; part-signoff-3 on the earlier layout part-route-1b is in runs/runs.csv). The top's sign-off
figures are from top-signoff-6 on commit 3675005, on the layout of top-place-14 to top-eco-7 (flow
of commit 2751434, RTL of 5336776, around part-route-1b's views), and the own scripts' figures from
top-own-4 on that run's outputs, except idle power, whose figure is from top-own-3
(top-signoff-4's outputs). The flat figures (flat timing, clock skew across instances) therefore
contain the earlier partition layout.

| target | limit | measured | run | state |
|---|---|---|---|---|
| job cycles, eight claims | 17,000 | 16,653 (2.0% margin) | bench `+test=workload`, signoff bench at both levels | met |
| partition placed at 1.0 GHz, SS | WNS >= -50 ps | +11.6 ps, TNS 0 (hold +15.2 ps) | part-place-5 | met |
| top placed at 1.0 GHz, SS | WNS >= -50 ps | -26.8 ps at global route (TNS -0.34 ns, no overflow; internal path u_combiner/u_operands into u_rs_data), every port path met; -109.0 ps at the placement estimate, which averages wire resistance over all layers and so reads the M7 port runs pessimistic | top-place-14 | met at global route |
| top routed | no overflow, no router violations | global route after the tree 0 overflow, detailed route 0 violations in seven passes, ECO route 0 violations (third try) | top-route-9, top-droute-4, top-eco-7 | met |
| setup and hold in every mode, routed | no negative slack | partition: setup -94.2 ps (SS, 1,619 endpoints), hold -93.8 ps (FF, 871 endpoints); top: setup -95.7 ps (SS, ch_data[99] into u_chal_if/raw_data[99]), output setup -185.7 ps (u_part2's scan output to scan_out[8]), 49 endpoints, TNS -0.56 ns (-205.6 ps, 188 endpoints in top-signoff-5); hold -13.4 ps at SS and -6.3 ps at FF on ch_data[6], 4 to 5 endpoints (+4.9 ps before) | part-signoff-4, top-signoff-6 | open |
| flat timing, both levels' netlists and SPEFs | no negative slack | func SS setup -199.7 ps (u_part2's scan output to scan_out[8]; -528.6 ps in top-own-3), SS hold -24.0 ps on ch_data[6], FF hold -47.5 ps (4,745 endpoints inside the partitions, their own miss) | own `make flat-timing` on top-signoff-6's outputs (top-own-4) | open |
| slew, routed | 320 ps (data), 60 ps at TT (clock) | partition: 210 data pins over at SS (1,200 on the earlier layout), worst 0.572 ns; 14 clock pins over at TT, worst 424 ps (u_fold/w_lo[95], 119 um from its clock driver); top: 141 pins over at SS (109 in top-signoff-5), 135 of them on the port nets over the partitions, worst 0.90 ns; 30 clock pins up to 73.2 ps at TT | part-signoff-4, top-signoff-6 | open |
| layout checks | signoff | partition: all pass; top: placement, macros, grid, routing, LVS (metal traced), power, corners, parasitics and DRC pass | part-signoff-4, top-signoff-6 | met at both levels |
| RTL to final netlist | signoff rtl | top: reports 125 of 6,142 registers (u_combiner.u_operands) differing from scan stitching on, again on the rebuilt layout; passes on every database before it; stitching changes only SI pins and scan_out ports (own `make stitch-diff-top`, 6,173 pins, top-own-4) | top-signoff-6, top-rtl-probe-1 | open: tool issue |
| gate simulation | all runs, four starts | partition 22 of 22; top 22 of 22 | part-signoff-4, top-signoff-6 | met |
| scan inputs inert in func and bist (backs the setup false path from scan_in) | same outputs, macro accesses and unloaded chains with scan_in held and random | pass in both modes (93,121 and 140,648 macro accesses) | own `make scan-inert-sim-top` on top-signoff-6's netlists (top-own-4) | met |
| scan shift through every chain | every bit | 20 chains of the top's final netlist with the partitions', and the partition's 4 | own `make scan-shift-sim` (top-own-4) | met |
| no unknown control output after reset | four-state | 12 control outputs of cru_top and 4 of cru_part known | own `make four-state-sim` (top-own-4) | met |
| SLVT share | at most 28% of instances | 0.9% of the flat final netlists (0.6% of the top's own cells) | own `make slvt-share` (top-own-4) | met |
| port register skew (sign-off clocks) | 50 ps (core), 125 ps (fabric) | partition: 75.7 ps at SS, 69.3 ps at TT, 65.6 ps at FF (u_eval/s2[3] early; 3 to 22 of 567); top: core clock 171 ps at SS, 154 ps at TT, 143 ps at FF on u_core_reset/stage[1] alone (1 of 839), the reset synchronizer in the south channel; fabric clock 169 ps at SS (12 of 114, AHB registers in the south channel) | part-signoff-4, top-signoff-6 | open |
| clock skew across instances | 100 ps | flat registers 870.8 to 1,130.3 ps at SS (795 to 1,134 ps in top-own-3); 654 ps from the top's clk_en register to a partition's entry gate | own `make clock-skew` on top-signoff-6's outputs (top-own-4) | open |
| static IR, top's own drop | 1.1% | VDD 0.98%, VSS 1.09% (7.6 mV) with bumps at 50 um, feed points on the three straps of its net under each 16 um pad | top-signoff-4 | met |
| static IR at clock-tree cells | 2% at 1.25 x virus power | 0.989% (5,194 clock cells, each rail alone) | own `make ir-clock-cells` on top-signoff-6's power (top-own-4) | met |
| idle standard-cell power | 15% of full load | 4.28% (3.792 mW idle against 88.565 mW with the workload's activity, TT, macros out) | own `make idle-power` on the final databases of top-signoff-4 (top-own-3) | met |
| memory BIST on every macro | passes in final-netlist simulation | passes on both levels' final netlists (`+test=mbist`) | part-signoff-4, top-signoff-4 | met |
| partition cells | estimate 26,000, ceiling 52,000 | 57,102 at MULTS = 3 | ORFS synthesis (part-signoff-4) | over the estimate |
| top cells (own) | estimate 15,000, ceiling 30,000 | 44,226 in the synthesized netlist of top-signoff-2 (44,234 with 41,052 without buffers and ties at top-place-4; tail unit's multiplier at MULTS = 1) | ORFS synthesis, top-signoff-2 | over the ceiling, under the size check's 45,000 |
| coverage, lines and branches | 90% | pass at both levels | signoff coverage | met |
| mutants | 26 of 30, 14 of 20 | pass at both levels | signoff mutants | met, survivors listed below |

Both levels are off their cell estimates. The partition's extension multiplier (three 31 x 31
multipliers with their operand, pre-adder and recombination registers) is about 25,000 cells on its
own, and MULTS = 3 is the smallest value that meets the cycle limit. The tail unit makes only 108
products a job, so its own multiplier has one base multiplier (about 16,000 cells), which costs 648
cycles of the job. Nothing was cut from the function, and nothing was added to reach a size.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the ext_mul unit test,
the partition's flow through placement with its placement and floorplan checks, and
`signoff run --early` on the placed partition and the synthesized top. It takes 20 to 30 minutes on
15 cores (21 min 38 s and 10 of 10 steps passed on a clean clone of commit 1bb018d, beside a
partition route; 30 min 19 s on 6fd5979, beside a sign-off run).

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
- Top changes of commit af06789 that no routed and signed-off top has measured yet: the cleared
  south channel (-22.8 ps at global route, top-place-17), the output port buffers sized up, the
  reset ports' bound, the enable register's move (top-enable-probe-1, on global-route parasitics
  only) and the ECO's second SDC read. Whether they remove the challenge inputs' hold misses and
  the south-channel port register skew of top-signoff-6 is not known. On top-route-12 the
  partition-enable (clk_en) gating check missed by 81.6 ps at global route because the tree put its
  register on a late leaf; the ECO now moves it, which only a routed run will confirm.
- The top's spine was widened to 80 um and its memory pairs moved to x 95 and 430 um, since the
  busiest cut of the spine carries about 1,850 nets against 1,638 tracks of a 60 um spine after
  derating; global routing after the tree then had no overflow (9,021 before) and the detailed
  route ended clean in seven passes and 69 minutes (runs/top_backend.rst).
- Top timing: top-signoff-4's worst input paths came from port nets that left M7 and ran down a
  channel on M3/M5 (rs_ready: 8.2 kohm, 58 fF, 426 ps); the flow keeps them on M7
  (flow/cru_top/port_routes.tcl). top-signoff-5 then led with 14 chained rebuffer cells on
  rs_ready (-205.6 ps), which the ECO now removes, and with partition scan outputs behind three
  stacked buffers (-243.0 ps). Repair at the placement estimate stacks buffers on the port runs
  over the partitions, where no row is; place.tcl and cts.tcl now remove those within 5 um of the
  port buffer (1,170 in 354 chains at top-place-14: -26.8 ps at global route, from -55.1 ps). On
  the rebuilt layout (top-eco-7), the leading paths before repair run from the core reset
  synchronizer's output register to res_valid and ld_ready (-118.6 and -108.3 ps): it sits in the
  south channel by its pin, and its clock comes 178 ps after the mean over a long leaf wire. A tap
  of its own for the channel's three core-clock registers (top-cts-6, top-route-10) removes that,
  but moves the port budgets' reference register 58 ps later, which costs the input paths as much
  and fails the core reset's bounded port path by 30.8 ps; it is not in the committed flow. The
  round-sum handshake registers (u_combiner/tail_pending, beat, sending; u_chal_if/awaited) follow
  at -50 to -75 ps on the route stage's parasitics.
- Top slew and clocks: top-signoff-5 (layout top-eco-4) had 109 slew pins at SS, worst 0.80 ns at
  clk_leaf_7/A, whose tree buffer was legalized into the south channel 367 um away, and 11 clock
  pins up to 75.5 ps at TT behind it. cts.tcl now moves tree buffers that stand outside the spine
  to their loads (40 outside it in top-cts-4, 10 in top-cts-5), and place.tcl buffers every scan
  input. On the rebuilt layout (top-signoff-6) 135 of 141 slew pins are on the port nets over the
  partitions, which the ECO keeps out of repair (worst 0.90 ns), 30 clock pins reach 73.2 ps at TT,
  and the registers left in the south channel take their clock from leaves in the spine over long
  wires: port register skew 171 ps at SS on the core reset synchronizer and 169 ps on the fabric
  clock's AHB registers. The hold misses on four to five challenge inputs (-13.4 ps) follow from
  removing the stacked buffers, since the ECO keeps those port nets out of repair.
- The top's rtl check fails from scan stitching on, on 124 u_combiner.u_operands registers, and
  passes on every database before it, while stitching changes only SI pins, scan_out ports and
  their tie cells (top-rtl-probe-1). It is listed as a tool issue; `make stitch-diff-top`
  (scripts/stitch_diff.py) stands in, and equivalence and gate simulation pass.
- The top's ECO stage (flow/cru_top/eco_extract.tcl, eco_clock.tcl, eco.tcl, eco_route.tcl) now
  extracts in a session of its own, since extraction re-encodes the wires that it reads, and keeps
  every untouched wire: on top-droute-2 it routed 9,934 changed nets among 51,473 kept ones with 0
  violations in 57 minutes (top-eco-3), where the whole reroute had left 25 shorts after 64 passes
  (top-eco-2). It runs by default (`TOP_ECO ?= 1`). On top-droute-4 (top-eco-7) its route stopped
  twice in the third pass on a pin that had lost its access point (DRT-1231, SE pins of tail-unit
  registers with hold buffers close by) and routed clean on the third try, 2 h 40 min in all; the
  top's ECO does not yet take off the kept wires over its new cells, as the partition's does. The
  partition's ECO stage has the same structure (`PART_ECO=1`); a trial on part-route-1b was not
  finished (runs/part_backend.rst).
- The top's crossings check passes in a whole run (top-signoff-4), with the 16 partition scan
  inputs listed for func and bist since top-logic-2. The crossing list names a weakness:
  STATUS.BUSY and LOADED are decoded from the sequencer's state ahead of their synchronizers, so a
  decode glitch can reach STATUS for one fabric cycle.
- Own checks on the routed levels (top-own-4, `make own-checks` on top-signoff-6's netlists,
  parasitics and power): stitch-diff-top, scan shift through all 20 top chains and the partition's
  4, the four-state start, the scan-input check, the SLVT share and the IR at clock-tree cells pass;
  flat clock skew (registers 870.8 to 1,130.3 ps at SS, and 654 ps between the top's clk_en
  register and a partition's entry gate) and flat timing fail, as listed in signoff/pending. The
  idle-power figure is top-own-3's (4.28%).
- Weaknesses of the memory BIST boundary as it now stands. The `mbist_en` pin reaches `ld_ready`
  and the load's acceptance without a synchronizer, and every sign-off mode holds it by case
  analysis, so its path to them is not timed by any check; the interface specification requires
  a change of `mbist_en` while a beat may be offered to meet the core clock's input timing. The
  job start in `job_seq` still uses the synchronized mode, which is safe only because no load can
  complete within its two edges of lag and `mbist_en` may not change while a job is loaded;
  nothing checks that rule. A core reset in the two to three fabric cycles after `mbist_done`
  rises can still let the BIST_FAIL registers take a mix of cleared and set bits (stated in the
  interface specification and in the crossing's reason); no test covers that window.
- RTL freeze is declared at commit a7ee975 (doc/plan.rst, RTL freeze); coverage stays in CI. Three
  changes since, the last the memory BIST boundary of af7d59e (above), and before it: cc9fbad holds the partition's assertions until its first reset, for the top's
  gate simulations from random start states (it drives no logic), and the combiner's s0 register
  now loads with the port register rs_data instead of at the beat's handshake, so that rs_ready
  reaches no clock-gate enable (top-signoff-4's worst path). The bench passes unchanged with the
  same job cycles (16,653).

Known weaknesses of the bench. The bench now checks every job's cycle count and each round's
latency against the model within 2 cycles, which catches mutants that only cost cycles, and
workload_1 plants operands that drive long carry chains through the multipliers' final adders.
The mutation runs pass their bars (top 27 of 30 and 16 of 20), and these survivors remain with no
test at the ports: at the top, the reset of chal_if's chal_valid (a stray strobe appears only at the
first reset edge, when everything it reaches is in reset), one bit of the product queue's destination compare (its false
matches fall only in cycles where no issue is decided), the reset term of the tail multiplier's
clock-gate enable (at the first reset edge of a job the multiplier's valid bits clear anyway, and
outside a job its pipeline is empty), three reset terms of the partitions' clock-gate enables (the
registers behind them are reloaded before use), and partition 0's BIST strobe stuck at 0 (only a
faulty memory shows it); in the partition, a pad bit of the SRAM word, two read enables, a step
constant and the fold and evaluate interleave of part_ctrl, and the reset value of mbist_en_q.
The bench does not check scan_out, and the challenge latency to the multiplier operands is held
by RTL assertions only. The four-state start-up simulation found that the AHB slave's transfer
tracking, which is not reset by design, stays unknown after reset if HREADY is held low from
power-up, so HREADYOUT and HRESP are unknown until the bus shows HREADY high once; the check
drives HREADY high, as an idle AHB-Lite bus does.

Issues of the design review and their tests are in doc/design_review.rst.
