# Didcot-CRU

Didcot-CRU is the multi-point evaluation-claim reducer of a SNARK prover. It takes up to eight
opening claims of multilinear polynomials over a 512-entry hypercube and reduces them, by nine
rounds of sumcheck in the degree-4 extension of the Mersenne-31 field, to evaluations at one common
point. It is built in ASAP7 for 1.0 GHz at the slow corner as four copies of one hardened partition
(`cru_part`, sixteen 64x256 SRAMs each) around a spine of top logic (`cru_top`, four 128x64 SRAMs).

The design is **not signed off**. The RTL and the bench are done, the partition is routed to a
GDS that has had whole sign-off runs (part-signoff-1, and part-signoff-2 recorded in
runs/signoff.csv), and the top is globally routed, its detailed route not yet clean. The
partition still misses setup, hold, slew and one clock slew limit, mostly because its clock
groups, balanced on the placement estimate, spread once routed; the top has no routed database,
GDS or sign-off run yet (see Open items). The RTL is frozen (doc/plan.rst, RTL freeze).

![Placed partition: sixteen table SRAMs in four columns, the band along the spine edge at the bottom](runs/cru_part_place.png)

## Targets and measured results

Figures are from the runs named (runs/runs.csv, which gives each run's commit); the partition's
sign-off figures are from part-signoff-2 on commit 16b6c36.
Figures marked placed come from the project's own scripts on placed databases, before the top had
a clock tree, and are development figures, not sign-off.

| target | limit | measured | run | state |
|---|---|---|---|---|
| job cycles, eight claims | 17,000 | 16,653 (2.0% margin) | bench `+test=workload`, signoff bench at both levels | met |
| partition placed at 1.0 GHz, SS | WNS >= -50 ps | +49.4 ps, TNS 0 | part-place-3 | met |
| top placed at 1.0 GHz, SS | WNS >= -50 ps | best -56.0 ps at the placement estimate (top-place-4); with the router's layer range fixed, -141.3 ps at the placement estimate and -310.7 ps at global route, 4,366 overflow | top-place-4, top-place-5 | open: the 265 um north port runs over the partitions (runs/top_placement.rst) |
| setup and hold in every mode, routed | no negative slack | partition: setup -91.7 ps (SS), hold -47.5 ps (FF); top at global route: setup -346.5 ps, hold -109.2 ps | part-signoff-2, top-route-5 | open |
| slew, routed | 320 ps (data), 60 ps at TT (clock) | partition: 1,200 data pins over, worst 1.29 ns; 3 clock pins at 68.4 ps | part-signoff-2 | open |
| partition layout checks | signoff | equivalence, RTL, crossings, placement, macros, grid, routing, DRC, LVS (metal traced), IR, power pass | part-signoff-2 | met at the partition |
| partition gate simulation | all runs, four starts | 22 of 22 on the synthesized and final netlists | part-signoff-2 | met |
| SLVT share | at most 28% of instances | placed: 0.0% partition, 3.7% top | part-place-3, top-place-3 | to be measured on the final databases |
| clock skew across instances | 100 ps | partition alone: 100 ps (sign-off's figure), clock groups 621 to 685 ps at SS once routed; top tree 911 to 992 ps against the partitions' 935 ps | part-signoff-2, part-skew-probe, top-cts-1 | open |
| static IR, rail / clock-tree cell | 3% / 2% at 1.25 x virus power | partition's own drop passes sign-off; placed, default activity: worst clock-tree cell 1.80% | part-signoff-1, top-place-4 | open until the top is routed |
| idle standard-cell power | 15% of full load | placed, no tree: 2.31% | part-place-3, top-place-3 | open until the final netlists |
| memory BIST on every macro | passes in final-netlist simulation | passes on the partition's final netlist (`+test=mbist`); top not routed | 69378ef | open at the top |
| partition cells | estimate 26,000, ceiling 52,000 | 57,039 at MULTS = 3 | ORFS synthesis | over the estimate |
| top cells (own) | estimate 15,000, ceiling 30,000 | 44,234, of which 41,052 without buffers and ties (tail unit's multiplier at MULTS = 1) | ORFS synthesis of top-place-4 | over the ceiling, under the size check's 45,000 |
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
`signoff run --early` on the placed partition and the synthesized top. It takes about 30 minutes on
15 cores.

Other targets: `make place-part`, `make cts-part`, `make route-part`, `make final-part`,
`make part-views`, `make place-top`, `make cts-top`, `make route-top`, `make final-top`,
`make picture-part`, `make picture-top`, `make check-placed-part`, `make check-floorplan-part`, and
`make signoff`, which rebuilds both levels, runs the `signoff` command on the partition and then
the top, and then the project's own checks. Build results go to `build/`, which is meant to be a
link to a cache folder. Stages rerun when the content of their inputs changes. Each back-end stage
saves its database, and the ECO stage is split so that its detailed route runs in a session of
its own. The ECO stages run only with `make PART_ECO=1` or `TOP_ECO=1`; by default the final stage
takes the routed database. `make clock-eco-part` runs the partition's clock ECO experiment.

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

- The partition (part-route-1b) has had two whole sign-off runs (part-signoff-1, part-signoff-2
  with --record). It passes everything but slack (setup -91.7 ps at SS, hold -47.5 ps at FF),
  electrical (1,200 data pins over the slew limit) and clocks (three clock pins 8 ps over 60 ps at
  TT). The clock groups that cts.tcl balances to 12 ps on the placement estimate spread from 621 to
  685 ps at SS once routed (part-skew-probe, scripts/clock_groups.tcl), which gives both the hold
  misses and the SRAM read-data setup misses; balancing them again on the global route's
  parasitics is the next change to the partition's route stage, not yet run. The ECO stage
  (flow/cru_part/eco.tcl and eco_route.tcl) brings the timer's view to +10.0 ps setup and +15.0 ps
  hold, but its detailed route did not keep the untouched nets' wires, and the whole-block
  reroute from the guides still had 8,750 violations after five passes when the machine's session
  ended. The ECO therefore runs only with `make PART_ECO=1`, and the final stage otherwise takes
  the routed database (runs/part_backend.rst, part-eco-1).
- Within the routed partition, sign-off's clock skew figure is 100 ps (part-signoff-2), at the
  100 ps limit that the project's flat skew script applies across instances; the group spread
  above is its cause, and no repair of data paths changes it.
- The top misses its placement target. The global router blocked M7 over the partitions because
  M7 was its top layer; with the range ended at M8 at no capacity (top-place-5) no vertical
  overflow is left over the partitions, but the challenge inputs still miss by up to 310.7 ps at
  global route, because some port nets are detoured and the 265 um run over a partition sits
  inside the ports' 450 ps. A row strip at the north pins (top-place-6) could not hold the
  round-sum port register, which also feeds the combiner (runs/top_placement.rst).
- The top's clock tree is built on top-place-5 (top-cts-1). Its global route (top-route-5) ends
  with 9,021 units of overflow, nearly all at the spine centre and in the south channel, and on
  its parasitics setup misses by 346.5 ps on the challenge inputs after sizing and hold by
  109.2 ps, mostly on scan inputs; hold is not repaired after global routing, since that repair
  had not ended a pass in 40 minutes. The detailed route (top-droute-1, droute.tcl) was stopped after
  thirteen passes at 1,368 violations, with each pass taking about 50 minutes, so the top has no
  routed database, GDS or sign-off run yet (runs/top_backend.rst). The same parasitics show a
  tie net of 532 loads in the tail unit's adder, joined again after floorplan.tcl split it.
- The project's own scripts (scan shift, four-state simulation, flat timing, clock skew, SLVT
  share, IR at clock-tree cells, idle power) are written, each with a bad-input test, and run by
  `make signoff`. The scan shift and four-state simulations pass on the routed partition's final
  netlist; the others need the routed top.
- RTL freeze is declared at commit a7ee975 (doc/plan.rst, RTL freeze); coverage stays in CI.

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
