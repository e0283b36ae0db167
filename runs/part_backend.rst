Partition clock tree and routing
================================

The placed partition (part-place-3 flow, 64,245 cells) was taken through its clock tree and
routing with the flow's own stages (flow/cru_part/cts.tcl, route.tcl, eco.tcl, final.tcl).

Clock tree
----------

The first tree (part-cts-1) was the stock builder on the placed database, with the entry gate
where the placer had left it. Its register arrivals ran from 426 to 674 ps, and the tree builder
had moved the entry gate 130 um from the clock pin towards its sinks. The table gates (ICGx1 from
the RTL's wrapper) drove the macros' 25 fF clock pins with a 390 ps edge::

    u_table_bank/g_shard[2].u_sram/u_clock_gate/u_icg/GCLK   25.5 fF   387.0 ps slew   208.4 ps

The second tree fixes the entry gate on the pin, moves each table gate beside its macro's clock
pin and sizes it to ICGx4, and clocks the tree's wires at M5's resistance (19 ohm/um against the
platform's 51). Its arrivals then fell in tight groups, one for each clock gate, but the groups
were far apart:

.. list-table:: Mean register arrival at SS by clock group, before and after balancing
   :header-rows: 1

   * - group
     - registers
     - before
     - after
   * - free registers (below the entry gate only)
     - 2,776
     - 446 ps
     - 518 ps
   * - challenge, evaluation and fold gates
     - 124 to 128 each
     - 473 to 512 ps
     - 513 to 533 ps
   * - expansion element gates
     - 124 each
     - 518 to 523 ps
     - 515 to 522 ps
   * - product queue and table data gates
     - 130 to 248 each
     - 482 to 512 ps
     - 526 to 533 ps

The builder balances the registers behind one gate among themselves but not the gates against the
free tree, so cts.tcl measures each group's mean arrival and puts BUFx4 delay cells at the root of
every group that is more than 12 ps early (20 cells in three passes). The registers then spread
over 492 to 550 ps (58 ps) against 426 to 529 ps (103 ps) before.

Global routing of that tree showed two more faults. The entry gate drove the tree's first wire,
43 fF to a root buffer near the middle of the partition, with a 280 ps edge, and the table macros'
clocks arrived up to 190 ps after the registers that write them, which gave 2,472 hold misses at
the macros' write data (-111 ps). Hold repair on global-route parasitics rerouted the neighbourhood
of every buffer it placed and had not finished after half an hour, so it was stopped. The third
tree puts a BUFx16f beside the entry gate, includes the table macros in the balancing (so that the
registers are delayed to the macros, not the other way round), and repairs hold with a 20 ps
margin at the tree, which the routing stage does not repeat.

Global routing
--------------

On the third tree (7,586 hold buffers at a 20 ps margin, 3,481 of them straight on scan inputs and
3,040 more in chains in front of those) the router had not removed its overflow after 40 of 100
extra passes, 45 minutes in, and that run was stopped. With 30 passes and the rest left to the
detailed router it ended after 58 minutes with 10 units of overflow (M5 7, M4 2, M2 1) and
1,315,837 um of wire. At its parasitics the partition missed setup by 362.7 ps and hold by 54.3 ps,
again at the table SRAMs' write data, whose shared bus runs 200 um up the channels::

    u_fold/w_hi[42] -> ... -> u_table_bank/g_shard[3].u_sram/u_macro/wd_in[170]   -332.6 ps (second tree)

The placement estimate, which uses the average wire of the platform's correlation, showed none of
this, so the bus is buffered too lightly before routing. Most of the hold buffers were scan
shifts between neighbours behind different clock gates. Restitching the chains by clock group
after the tree (fourth tree, same placement) cut the tree stage's hold buffers from 7,586 to
4,617, with setup +0.1 ps and hold +19.9 ps at the placement estimate. Its global route (on a
machine shared with another route) took 94 minutes and ended at 13 units of overflow, with
-433.3 ps of setup and -91.3 ps of hold at its parasitics, the setup again at the table write data
(u_table_bank/e_data). That run was stopped in its repair to give the detailed route of
part-route-1 the cores.

Detailed routing
----------------

The detailed route of part-route-1 (the third tree, 7,586 hold buffers, resumed from the saved
global route after its repairs) ran on 8 threads, half of the time beside a CI run:

.. list-table::
   :header-rows: 1

   * - pass
     - markers at its end
   * - first
     - 40,941
   * - repair 1
     - 7,550
   * - repair 2
     - 6,392
   * - repair 3 and after
     - 0

It ended clean after 1 hour 44 minutes at a peak of 34.4 GB. The stage then stopped at filler
placement (DPL-0050, no filler for the RVT cells' implant, because only the LVT fillers were named)
before it wrote a database, so the routed partition was lost. The route stage now names the
fillers of every threshold flavour (checked on the global-route database: 1,005,512 fillers placed,
check_placement clean) and writes 5_2_droute.odb straight after detailed routing. The detailed
route was rerun from the saved global route on 14 threads (part-route-1b): clean again, with the
same markers after each pass, in 52 minutes at a peak of 36.5 GB, and the fill and databases were
written. The final stage (flow/cru_part/final.tcl, with the ECO stage not run, so its database is
the routed one) and the flow's GDS merge then gave 6_final.odb, 6_final.spef and a 199 MB GDS.

With its extracted parasitics and the flow's SDC (both corners in one session) the routed
partition misses setup by 91.7 ps (TNS -9.8 ns) and hold by 47.4 ps (TNS -23.9 ns). These are for
the ECO stage, which repairs them on extracted parasitics and reroutes only what changes; it has
not been run. No sign-off check has been run on this layout.

.. image:: cru_part_route.png
   :alt: Routed partition: table SRAMs with their pins on the channels, the band along the spine edge at the bottom

The picture is drawn from the final DEF: cells and fill in grey, supply straps and signal wiring
in colour.

The next runs start from the fourth tree (hold buffers cut to 4,617 by the chain restitch) and
should buffer the table write bus for its routed length before the tree, where the placement
estimate had left it 332 ps short.

First whole sign-off run (part-signoff-1)
-----------------------------------------

``signoff run`` on the routed partition of part-route-1b (6 cores, 52 minutes) passed the
equivalence and RTL proofs, crossings, placement, macros, grid, routing, DRC (on 146 of 729
windows), LVS (metal traced to the cells' pins, since ASAP7 has no LVS deck), IR drop, power,
corners and parasitics. Left open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -91.7 ps (SS, 426 endpoints), hold -47.5 ps (FF, 1,186 endpoints)
     - the macro branch of the tree arrives 127 ps after the capturing registers once routed
       (665 against 538 ps at SS), and an AO22x1 behind the SRAM read data drives a long wire
   * - electrical
     - 1,200 pins over the 320 ps slew limit at SS, worst 1.29 ns
     - long table-bank nets whose slew was repaired only on the placement estimate
   * - clocks
     - 3 clock pins at 68.4 ps against 60 ps at TT
     - one leaf buffer 76 um from its four fold registers
   * - gatesim
     - all 22 items (eleven runs on two netlists) failed, each from the same one of its four starts
     - the bench judged ports at the first edge of a reset that was low from time zero, before the
       synchronizer had cleared; fixed in the bench (69378ef), after which all 22 passed
   * - structure
     - cmd_claims[3] and test_mode unread
     - neither is needed inside the partition; listed with the reason

ECO on the routed partition (part-eco-1)
----------------------------------------

The ECO stage repairs on the extracted parasitics and reroutes only what it changes. Getting the
tools to do that took five tries, each stopped early:

.. list-table::
   :header-rows: 1

   * - try
     - what happened
     - change
   * - extraction in the session, then repair
     - the session timed the extractor's parasitics at +36.6 ps setup and -159.1 ps hold,
       against -91.7 and -47.5 ps from the same parasitics as SPEF, which sign-off matches
     - the SPEF is written and read back for each corner
   * - incremental global route, then repair
     - RSZ-0074: the resizer builds a changed net's tree from the global routes, and those
       loaded from the database's guides reach 1 of 24 pins on some nets
     - none that works: skipping buffering still sizes, and stops the same way
   * - repair with no global route in the session
     - repair_timing crashes (signal 11) in the global router's change callback
       (GlobalRouter::addDirtyNet) at its first move; repair_design refuses placement
       estimates mixed with SPEF (EST-0104)
     - a fresh global route (five congestion passes) ahead of the repairs
   * - fresh global route, repair, incremental route, detailed route
     - the detailed router rerouted every net, whose guides no longer matched its wires: 1.65
       million violations at 30% and 43 GB
     - the guides as routed are saved first and put back on every net the repair leaves alone
   * - as above
     - the detailed route grew past 42 GB at 20% beside the top's global route (47 GB machine)
     - the detailed route runs in a session of its own (eco_route.tcl), with no timer or global
       router state loaded
   * - detailed route alone, from the first half's database
     - 18.3 GB at 10%, 34.7 GB at 20%, and 1,652,461 violations at 30%, the same count as with the
       guides not restored: the kept wires do not survive the router
     - every signal wire is taken off first, and the block is routed again from the guides

An edit to the script while one try ran stopped it after 48 minutes (the interpreter reads a
script as it runs), so the runs now start from a copy of the flow folder.

With the fresh global route and the repairs on the SPEF (8 threads, about 45 minutes to the end
of the incremental global route), the first half gives:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - far clock leaves
     - 2 buffered (the fold registers' leaf, 76 um from its buffer)
   * - repair_design
     - 457 slew violations, 202 buffers, 22 cells resized
   * - repair_timing -setup (10 ps margin)
     - -91.7 to +10.0 ps on the timer's view, 501 cells resized (344 of them to a faster
       threshold flavour), 9 cloned, 69 pin swaps
   * - repair_timing -hold (15 ps margin)
     - -47.5 to +15.0 ps, 2,288 hold buffers
   * - nets to reroute
     - 4,894, with the guides of the other 69,025 put back

New nets are timed without wires until the extraction at the end, so the figures above are
optimistic for them.

The second half (eco_route.tcl, 10 threads, with a sign-off run stopped beside it when memory ran
short) then routed the whole block again from those guides. Its passes, against the original route
of part-route-1:

.. list-table::
   :header-rows: 1

   * - pass
     - violations, ECO route
     - original route
   * - first
     - 54,074 (21 minutes, 33.2 GB peak)
     - 40,941
   * - second
     - 17,786
     - 7,550
   * - third
     - 16,474
     - 6,392
   * - fourth
     - 9,276
     - 262
   * - fifth
     - 8,750
     - 0 after later passes

It converged far more slowly than the original, whose guides came from 30 congestion passes: the
fourth pass, which took the original from 6,392 to 262, left 9,276 here. The run was lost with the
machine's session after the fifth pass (about two hours in), and no routed result of the ECO
exists, so the partition's figures are still those of part-route-1b. The flow therefore runs the
ECO only when asked (``make PART_ECO=1``); by default the final stage takes the routed database as
it is, which is how part-route-1b's final database was made.

Clock groups once routed (part-skew-probe)
------------------------------------------

The misses that the ECO was to repair come mostly from the tree. cts.tcl balances each clock
gate's group against the latest one on the placement estimate, to within 12 ps. On the routed
partition (6_final.odb with its SPEF, both corners loaded, each register's clock pin) the group
means no longer agree:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - SS late arrival, mean (range), ps
     - FF early arrival, mean, ps
   * - free registers
     - 2,776
     - 621.0 (595.8 to 690.5)
     - 330.0
   * - table bank, P data gate
     - 248
     - 620.5
     - 339.7
   * - queue entries and head (five gates)
     - 130 each
     - 642.3 to 656.3
     - 351.7 to 360.2
   * - table macros
     - 16
     - 651.7 (619.6 to 683.7)
     - 368.8
   * - expansion elements, evaluation, challenge, fold (eleven gates)
     - 124 to 128 each
     - 665.2 to 684.1
     - 365.9 to 381.0
   * - table bank, E data gate
     - 248
     - 685.3
     - 385.0

The free registers, reached through short delay cells near the root, come out earliest, and the
gated groups, whose trees hang from the tree's long first wires, 20 to 65 ps later. Every hold
miss of part-signoff-1 read so far launches from an early group into a late one (the worst, -47.5
ps at FF, from a free register at 321 ps to a fold register at 448 ps behind a 76 um leaf), and the
SRAM read paths into early registers lose setup the same way. Balancing on the placement estimate
is therefore not enough at this size: the groups need balancing again on the global route's
parasitics, before the detailed route, where a delay cell costs no rerouting. That is the next
change to route.tcl; it needs a new route of the partition and new views for the top, and has not
been run. The table comes from scripts/clock_groups.tcl on build/cru_part/6_final.odb and its SPEF
(about 10 minutes), which is a probe and not part of the flow.

Clock ECO on the routed partition (part-clock-eco-1)
----------------------------------------------------

flow/cru_part/clock_eco.tcl (``make clock-eco-part``) tries that balance on the routed database
instead: it extracts, finds each clock pin's group root (a clock gate's clock pin, or the first
cell below the root drive for the free registers), and puts BUFx4 delay cells at the root of every
group more than 12 ps earlier than the latest group's mean, as cts.tcl does, with all other cells
locked. On part-route-1b (4 threads, 3.5 minutes):

.. list-table::
   :header-rows: 1

   * - figure, timer's view on the SPEF
     - routed
     - after the clock ECO
   * - delay cells
     - none
     - 46 in one pass (about 23.7 ps each); spread of group means 65.7 to 33.6 ps
   * - setup WNS / TNS (SS)
     - -91.7 ps / -9.8 ns
     - -117.4 ps / -13.3 ns
   * - hold WNS / TNS (FF)
     - -47.5 ps / -21.2 ns
     - -34.7 ps / -3.2 ns

Hold improves sixfold in total, but setup gets worse: the latest groups (the table bank's E data,
the fold registers) lost the useful skew that their late clocks had given the paths into them,
whose launching registers and macros are now as late (worst: into u_table_bank/e_data[103], then
u_fold/w_lo[30]). Balancing every group to the latest one is therefore not the whole answer; the
tree needs the balance before routing and a setup repair after it, on the same parasitics. No
detailed route of this database was run, so it is a measurement only.

Third whole sign-off run (part-signoff-3)
-----------------------------------------

The partition's report predated the assertion-only RTL change of cc9fbad, so the top's levels
check could not take it. The same layout (part-route-1b) went through a whole run again on commit
cf8ede5 with --record: 1 h 47 min at -j 4 (beside the top's ECO), 13.5 GB peak. SIGNOFF OPEN: 25
checks pass, among them gate simulation (22 of 22), equivalence, crossings, DRC, LVS and IR; slack
(setup -91.7 ps at SS, hold -47.5 ps at FF), electrical (1,200 pins) and clocks (3 clock pins at
68.4 ps at TT) are open on their pending rows. Its figures in runs/signoff.csv are those of
part-signoff-2.

ECO in three sessions on the partition (part-eco-2)
---------------------------------------------------

The partition's ECO now has the top's structure (flow/cru_part/eco_extract.tcl, eco.tcl,
eco_route.tcl): extraction to SPEF in a session of its own, the repairs on that SPEF, and a
detailed route that keeps the untouched wires. On part-route-1b (a copy of the flow before commit
6fd5979, whose Tcl is the same): extraction 74 s; the repairs buffered 2 far clock leaves, put 202
buffers on 457 slew violations, resized 501 cells and cloned 9 for 489 setup endpoints, and added
2,288 hold buffers for 1,829 hold endpoints; 5,619 nets were left to reroute and the routed guides
of 68,300 others put back. That session took 2 h 32 min at 3 threads (6.2 GB), most of it in the
fresh global route that the resizer needs. Its detailed route ran under a 13 GB memory cap, set so
that it could not take memory from the top's sign-off run beside it, and was killed 6 minutes in.
A second try at 8 threads, once that run had ended, kept the wires as meant (0 violations at 10%
and 20% of the first pass) but grew to 28.4 GB by 20%, and the machine's memory ran out at 31.4 GB
beside the landing checks and a gate-level power run, which killed it. A third try at 6 threads
died with the session after its second pass: the first pass ended with 47,881 violations after 27
minutes and the second with 9,974, against 54,074 and 17,786 for the whole reroute of part-eco-1
and 40,941 and 7,550 for the original route. Unlike the top's, the partition's kept wires do not
come through the first pass clean: the violations rise from 0 at 20% of it.

A fourth try (part-eco-2d, same database and thread count, alone on the machine but for top
experiments) repeated both passes to the violation (47,881 and 9,974) and stopped 67 minutes in,
at 60% of the third pass (8,745 violations, 36.2 GB peak), with DRT-1231 on
``u_mul/g_mult\[2\].u_base_mul/mid\[210\]$_DFF_P_/SI``, a pin that the ECO did not touch. The
retry that clears that pin's net then stopped at once: eco_route.tcl took the backslashes out of
the name before looking it up, and the database's name keeps them (the top's retries had never
been needed). Both eco_route.tcl files now look the name up as the router prints it and without
the escapes. The route was not started a fifth time: at its pace (about 20 minutes a pass from the
third on, 8,745 violations left) it would not have ended, with the partition's sign-off run after
it, within this session. Where the kept wires fail was still not read. One cause that fits is
that detailed placement put the 2,288 hold buffers and 202 slew buffers on sites that kept M1 and
M2 wires cross, which the top's sparser spine would rarely do; taking off the wires over each new
cell before the route would show it. No routed result of the partition's ECO exists yet.

The repairs ran again with that change (part-eco-3, 3 threads, commit 2d7f9ad): the same repairs,
and the wires of 3,437 more nets over the 2,899 new or resized cells taken off. The closing
incremental global route, which in part-eco-2 ended within the session's 2 h 32 min, had not
ended 2.5 hours after those wires went (beside the top's ECO route and sign-off run), so no
database of it exists at landing and the kept-wire route has not been tried on it.

The same repairs were started once more (part-eco-4, 3 threads, beside the top's detailed and
ECO routes), since part-eco-3 had died with its session. After 3 h 55 min they were still in the
resizer's repairs, past the fresh global route, and the run was stopped so that the top's sign-off
run could have its cores. No database of it exists, and the kept-wire route has still not been
tried with the wires over the new cells taken off.

Long wires at placement and the clock groups at global route (part-place-4 to part-route-3)
------------------------------------------------------------------------------------------

The 1,200 slew misses of part-signoff-3 sat on 457 nets, most of 80 to 240 um with 4 to 9 loads
behind a BUFx2, BUFx3 or INVx4, which the placement estimate had passed; routed on M2 and M3 such a
net carries about twice the estimate's capacitance (u_table_bank/net13396: 83.5 fF over 236 um).
place.tcl now buffers every wire over 80 um (``repair_design -max_wire_length 80``). On a fresh
synthesis of the current RTL (part-place-4, 8 threads): 3,071 long wires and 3,525 buffers after
global placement, 896 and 905 more after setup repair, +14.2 ps setup and +10.8 ps hold at the
estimate, 33,651 um2 (50%). The tree (part-cts-5): 58 delay cells bring the 35 groups' means from
73.4 to 23.8 ps apart, 4,299 hold buffers, +3.3 ps and +19.7 ps.

route.tcl now balances the clock groups again on the global route's parasitics
(flow/cru_part/clock_balance.tcl, the procedures of the clock ECO of part-clock-eco-1, now shared
with clock_eco.tcl), then repairs setup and hold there with a 10 ps hold margin. Its first run
(part-route-3) did not reach that point: the tree builder had put a non-default rule on 51 clock
nets, and the global router, left with overflow after its 30 congestion passes, took the rule off
one net and ran all its passes again; it was in its fourth such round after 2 h 50 min and was
stopped. route.tcl now takes the rules off every net before routing. The route stage with these
changes has not been run, so the balance, the repairs at global route and their effect on the
routed partition are not measured, and the partition's figures stay those of part-route-1b.

With the rules taken off (part-route-3b) the global router ended in one round of 30 passes, but
with 253 units of overflow (M5 144, M4 54), against 10 in part-route-1 before the long-wire
buffers, and it read -589.2 ps of setup and -228.4 ps of hold on its parasitics, with the clock
groups 146.8 ps apart. The balance's first pass added 151 delay cells; its second measured almost
no gain from them (their nets had no routes yet) and added 129,219, and the run was stopped.
clock_balance.tcl now keeps the measured stage delay to 15 to 40 ps and a group to 8 cells a
pass; that has not been run. The overflow says that the long-wire buffering at placement costs
the partition's routing more than it was expected to, which the next route must weigh.

Routability and the global route's clock (part-place-5 to part-route-5)
-----------------------------------------------------------------------

part-route-3b's overflow sat in one place: 199 of its 253 units lay in a 40 um square in the
middle of the band (x 120 to 160 um, y 40 to 80 um), under the gap between the two inner table
columns, where the e_data and p_data wires of both sides meet the challenge and sum pins. The
placement had been timing-driven only; the global placer's log shows no routability pass. Two
changes went into place.tcl together:

- ``global_placement -timing_driven -routability_driven``: the placer inflated cells in crowded
  bins by 4,867 um2 (+60%).
- Slew and capacitance are repaired on an estimate of routed wires (0.347 fF/um, twice the
  platform's, the figure measured on u_table_bank/net13396, and M2's resistance) instead of
  buffering every wire over 80 um; timing repair keeps the platform's estimate. The repair found
  1,964 slew misses and put 3,612 buffers on 1,955 nets (the 80 um rule: 3,583 on 2,831 long
  wires and 1,215 more after setup repair, part-place-5b).

part-place-5 read +11.6 ps setup and +15.2 ps hold at the estimate, 33,935 um2. Its tree
(part-cts-6) left 18 pins over the slew limit: the restitching by clock group makes SI hops across
groups and brings the chain tails to their scan_out buffers from wherever a group ends, after the
last slew repair. cts.tcl now repairs slew once more after the restitching on the same estimate
(part-cts-7: 48 slew and 6 capacitance misses, 141 buffers, 0 slew pins at the end; +0.1 ps setup,
+20.0 ps hold, 4,695 hold buffers). On the 80 um placement the restitching stopped (part-cts-6b,
FLW-0013, chain 3 traced to 673 flops): a flop's QN net fed both its successor's SI and, through
another buffer, u_bist's logic, and the walk took the wrong buffer. It now searches every buffer
below the net for the one SI pin.

The global route (part-route-4, on part-cts-7) ended with no overflow in its 30 passes and in
17 minutes; with the 80 um rule on the same routability-driven placement it left 31 units
(part-route-4c), so both changes count. On its parasitics the setup slack was -376.9 ps and hold
-108.4 ps, and the clock groups, 30.5 ps apart at the tree around 585 ps, read 680 to 888 ps.
The routed and extracted part-route-1b had had them 64 ps apart (621 to 685 ps, part-skew-probe),
so the global route's parasitics overstate the tree by 100 to 300 ps and its spread threefold.
The balance on them does not converge: on part-route-4 it added 404 delay cells, and on
part-route-3b's global route (part-balance-probe-1) 369 cells moved every group 180 to 250 ps
later (778.5 to 990.2 ps). Its next step, repair_timing, then stopped with EST-0104, since
parasitics had been estimated inside the incremental global route. route.tcl of 37da349 goes back
to part-route-1's order (repair_timing -setup inside the incremental route, no estimate there)
and leaves out the balance and the hold repair at global route; clock_eco.tcl keeps the balance
for extracted parasitics.

part-route-5 (route.tcl of 37da349 on part-cts-7, 8 threads): the same global route (0 overflow),
then setup repair on 2,587 endpoints (1,584 cells resized, 1,247 of them to a faster threshold
voltage, 176 buffers, 19 clones) to -43.7 ps (TNS -0.80 ns) on the global route's parasitics;
hold stays at -108.4 ps there, on wr_data inputs into wr_data_q (the port paths; not read further
at this stage); 168 pins over the slew limit on the global route's parasitics.

The detailed route ended with 0 violations after six passes (28,610, 4,837, 3,807, 127, 5, 0) in
54 minutes at 35.2 GB; the whole stage took 83 minutes and 36.1 GB. Final, GDS and the three
views (one corner a session) took under seven minutes, and build/cru_part now holds this layout.

part-signoff-4 (whole run on part-route-5, --record, -j 8, 55 min 27 s, 10.9 GB) ends SIGNOFF OPEN
with 25 checks passed and slack, electrical and clocks open:

- slew: 210 data pins over 320 ps at SS (1,200 in part-signoff-3), worst 0.572 ns at
  u_table_bank/wire16371/A; 14 clock pins over 60 ps at TT, worst 424 ps at u_fold/w_lo[95]/CLK;
- setup -94.2 ps at SS (u_fold/w_lo[59] into g_shard[3]'s write data; 1,619 endpoints, -22.9 ns);
- hold -93.8 ps at FF, -79.1 ps at SS (wr_data_q[95] into u_fold/w_lo[95]; 871 endpoints at FF);
- port register skew 75.7 ps at SS on u_eval/s2[3] (3 of 567), clock skew figure 261 ps.

The worst hold path reads the cause directly: w_lo[95]'s clock leaves clkbuf_4_12_0 of u_fold's
lo tree with 9 loads and 54.5 fF and reaches the register 140 ps later with a 420 ps edge. The
register sits at x 55 um, its branch buffer and its seven other loads at x 167 to 177 um: the tree
builder hung it on a branch by position although placement had put it 119 um from the rest of its
group. It was there from placement on (3_place.odb), so nothing after the tree moved it. A count on
the final database (part-clock-sink-probe-1) finds 45 registers 40 to 119 um from their clock
driver: the four reset flops of u_fold's lo group (w_lo[31], [63], [95], [127]) 79 to 119 um, and
groups of u_queue value registers (bits 124 to 129 of each entry) and others 45 to 55 um; 4,980 of
5,294 are within 10 um. A trial of cts.tcl that moves every register more than 40 um from its
clock driver next to it after the tree (part-cts-8, not committed) moved 29 registers (+4.9 ps
setup, +19.9 ps hold at the tree). At global route (part-route-6g) it read worse on both counts:
-82.4 ps setup after repair (part-route-5: -43.7 ps) and -150.1 ps hold, on u_ctrl/prep_action
into the moved u_queue value registers (part-route-5: -108.4 ps). The worst hold misses sit on the moved
registers themselves, and the move was not taken into the flow; a second trial
(part-cts-9, not committed) gave each far register a BUFx4 of its own, fed from the net above its
clock driver and placed at the register. At global route (part-route-7g) hold improved to
-91.1 ps, but setup after repair fell to -311.8 ps: one of those registers, u_table_bank/e_pick[2],
now got its clock at 850.8 ps over the long branch and launched late into the e_data registers.
Neither trial is in the flow; a far register needs a branch balanced against its group, which has
not been written.

The clock groups on the routed partition, and the ECO's repairs on it (part-clock-probe-1 to 3, part-eco-5)
-----------------------------------------------------------------------------------------------------------

Three timing probes read part-route-5 with its extracted SPEF at the slow and fast corners and the
flow's SDC (scripts outside the repository; their outputs went with the build folder, and the
figures here are those that the sessions printed):

- part-clock-probe-1: the clock groups' mean arrivals at SS. The free registers read 851.9 ps
  (813 to 901), the gated groups 747 to 872 ps, u_fold's lo group 866.4 ps (w_lo[95] alone
  1,018.0 ps), and the SRAM gates 632 to 772 ps: 240 ps from first to last, against 24 ps on the
  placement estimate that cts.tcl balanced them on. The worst setup path of part-signoff-4 reads it
  directly: u_fold/w_lo[59], clocked at 851.7 ps through three balance cells and an ICGx1 with a
  235 ps edge, writes an SRAM of g_shard[3] clocked at 603 ps, through two hold buffers that the
  tree stage put on the data path. Taking out the three balance cells above u_fold's lo gate
  brought that group to 783 ps, setup from -94.2 to -75.6 ps (TNS -22.9 to -21.8 ns) and hold from
  -93.8 to -87.7 ps.
- part-clock-probe-2: every group brought towards the median of the group means (770.3 ps) instead
  of the latest group (part-clock-eco-1): 24 balance cells out of the late groups and 56 BUFx4 at
  the roots of the early ones. Setup misses fell from 1,618 endpoints (1,204 of them SRAM write
  data) to 478 and TNS from -22.9 to -9.1 ns, with -91.4 ps left on SRAM read paths into p_data;
  hold misses from 883 endpoints to 705 (TNS -35.5 ns). The hold misses before it sat on the
  port registers wr_data_q (262) and chal_data_q (125), the multiplier's operand registers (236),
  the queue entries (183) and six fold registers.
- part-clock-probe-3: the port registers' hold misses at FF are real ones: the port registers sit
  on the free tree, which is wire-heavy and arrives at 577 ps at FF, against the budgets'
  reference register. The flow's session, with both corners loaded, takes u_fold/w_hi[16]
  (437.5 ps at FF) as reference for every budget; sign-off, one corner at a time, takes
  u_queue/head_data[67] at SS, u_fold/w_lo[11] at TT and u_queue/g_entry[0].value[67] at FF
  (about 460 ps), so the flow reads the port holds about 23 ps more pessimistic than sign-off
  does (chal_data_q[10]: -39.6 ps with sign-off's reference). Separate references for -min and
  -max (set_input_delay -add_delay) do not work: OpenSTA keeps one input delay a pin and clock
  edge, and the last one read serves both. The flow SDC is unchanged; the 23 ps stays a known
  weakness of the flow's timing, which puts some hold buffers on port paths that sign-off would
  pass.

part-eco-5 ran the ECO's repairs on part-route-5 with one change to eco.tcl, the closing
incremental global route with -allow_congestion as at the top (part-eco-3 had hung there without
it): extraction 46 s, repairs 26 minutes at 8 threads and 6.2 GB. On the SPEF the session read
-94.2 ps of setup and -93.8 ps of hold, as part-signoff-4 did. It buffered three far clock leaves,
mended 98 slew misses, repaired setup on 2,148 endpoints to +10.0 ps (719 cells resized, 575 of
them only to another threshold voltage; 16 clones) and hold on 1,062 endpoints (-87.2 ps, TNS
-37.2 ns) to -23.7 ps (TNS -0.18 ns) with about 5,300 hold buffers (area +1.2%), leaving 10,441
nets to reroute and the wires of 4,544 more over new cells. Its route was not run: the partition's
detailed route needs about 35 GB alone, and the top's sign-off run (top-signoff-7) held the
machine. Its second variant (part-eco-6) was stopped by the end of the session before it wrote
anything, and the build folder, with part-route-5, part-eco-5's database and the new top, did not
come back to the next session; the partition was rebuilt from a clean checkout (part-*-6 below).

Rebuild from a clean checkout (part-synth-6 to part-route-6)
-------------------------------------------------------------

With the build folder gone, `make route-part` rebuilt the partition from a clean clone of commit
c712757 at 8 threads (the committed setting): synthesis 207 s, floorplan, grid and scan swap under
a minute, placement 20 min (+11.6 ps setup, +15.2 ps hold, 33,935 um2, as part-place-5), the tree
12.8 min (+0.1 ps, +20.0 ps, as part-cts-7; beside a landing-check run), and the route stage
2 h 32 min at 35.9 GB peak: the same global route and repair (-43.7 ps, TNS -0.80 ns, hold
-108.4 ps) and the same detailed route (28,610, 4,837, 3,807, 127, 5, 0 violations) as
part-route-5, so the runs repeat exactly at this thread count. The route stage took 69 minutes
longer than part-route-5's 83, its first two passes 30 and 38 minutes; a landing-check run shared
the machine for its first hour. The make's wall time from the clean clone to the routed database
was 3 h 9 min.

The build folder was lost once more before the change at the memory BIST boundary of the top,
which leaves the partition's sources untouched. `make final-part part-views` rebuilt the partition
from a clean clone of commit 7dbcc1e at 8 threads (part-route-7): the same global route, repair
and detailed route as part-route-5 and part-route-6, with final, GDS and the three views (130 to
156 s a corner) after it, in 3 h 26 min of make wall time. Its route stage took 2 h 41 min and
36.6 GB beside bench runs.

The build folder was lost a third time. The same command from a clean clone of commit 8d04eeb
(part-route-8) gave the same global route, repair and detailed route again (28610, 4837, 3807,
127, 5 and 0 violations), in 3 h 16 min of make wall time: the route stage 2 h 29 min and
36.3 GB, its detailed route 1 h 40 min, a landing-check run beside it for its first 50 minutes.

The ECO with the clock groups balanced to their median (part-eco-7)
--------------------------------------------------------------------

flow/cru_part/eco_clock.tcl, sourced by eco.tcl ahead of the data repairs, changes the routed tree
where a cell costs only the wires beside it: registers more than 60 um from their leaf buffer get a
BUFx8 per 30 um bin (three groups here, among them u_fold/w_lo[95]), and each clock group later
than the median of the group means loses cts.tcl's balance cells above its root (one per 25 ps
over), each earlier one gains BUFx4 cells at its root (one per 22 ps under, at most eight). The SDC
is then read again, so that the budgets take their reference register on the changed tree.
eco.tcl now compares cells by footprint, so that a swap to another threshold voltage keeps its
wires, and eco_route.tcl, with ECO_ROUTE_ALL = 1 (the partition's setting), takes every wire off
and routes from the guides: the routed guides of the untouched nets and new ones for the changed
nets, since the kept-wire route never converged here (part-eco-2d) while the first route from
guides did (part-route-6, six passes).

On part-route-6 (`make PART_ECO=1 final-part`, 8 threads), extraction 90 s, repairs 26 min and
6.2 GB, the session's view on the SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the clock ECO
     - after the repairs
     - part-eco-5 (no clock ECO), after the repairs
   * - clock group means at SS
     - 632.3 to 872.1 ps (35 groups)
     - 756.2 to 795.9 ps (26 balance cells out, 56 BUFx4 in)
     -
     -
   * - setup WNS / TNS (SS)
     - -94.2 ps / -22.9 ns
     - -100.7 ps / -7.0 ns (451 endpoints)
     - +10.1 ps (350 cells resized, 312 of them to another threshold voltage)
     - +10.0 ps (719 resized)
   * - hold WNS / TNS (FF)
     - -93.8 ps / -37.4 ns
     - -37.2 ps / -9.3 ns (846 endpoints)
     - +15.0 ps (2,483 hold buffers)
     - -23.7 ps (about 5,300 buffers)
   * - nets to reroute
     -
     -
     - 4,902, and the wires of 2,682 more over 2,583 new or resized cells
     - 10,441 and 4,544

The closing incremental global route warned of congestion (GRT-0115) on the changed nets' guides.

The route from guides ended with 0 violations after 15 passes (33,734 after the first, 7 from the
twelfth to the fourteenth) in 2 h 38 min at 8 threads and 35.6 GB; final (112 s) and GDS (54 s)
followed. Extracted in the route's session, the routed ECO reads far worse than its repairs did:
setup -626.8 ps (TNS -172.8 ns) on the chal_data inputs, hold -419.8 ps (TNS -752.5 ns) into
u_fold/w_lo[31], [95] and [63]. A path probe on that database and SPEF finds the loss on the clock
nets: 452 ps of wire from clock_root_drive to clkbuf_0_clk (39.8 fF, where the tree's trunk should
take a few tens of ps), 166.8 ps into clkbuf_1_1_0_clk_regs, and 211 ps on the far-leaf buffer
clk_far_1's 0.9 fF net to w_lo[31]. The clock nets whose loads the clock ECO changed (the root
drive's net lost the free group's balance cells) got new guides from an incremental global route
that ended with congestion (GRT-0115), and with every wire taken off the router followed those
guides: the root drive's net (clk, two loads) is 563 um of wire after the ECO route against
225 um in part-route-6 (M4 247 um against 36 um), read off both databases by a wire-decoder probe
(part-eco-7-probe). The 211 ps at clk_far_1 is that buffer's delay with its input wire, the long
leaf net that reaches it; its own output net is 0.5 um. The clock ECO and the repairs are
therefore not measured on a routed partition yet: the
next try keeps the clock nets' wires, or routes the changed clock nets on M4 to M6 alone before
the data nets, and reads the clock nets' resistance after the route. PART_ECO stays 0, and the
database (build/cru_part/5_3_eco.odb, 6_final.*) is not the committed flow's.

Clock groups balanced on their routed arrivals before the route (part-cal-1)
----------------------------------------------------------------------------

The partition ECO's clock balance read well in its own session and was undone by its route
(part-eco-7). part-cal-1 makes the same balance before any route. make clock-means-part measures
each clock group's mean arrival at SS on part-route-9's final database and SPEF and writes
flow/cru_part/clock_means.tsv; it reads the groups at 632.3 to 872.1 ps and the flow's slack at
-94.2 ps setup and -93.8 ps hold, the figures of part-clock-probe-1 and part-signoff-6.
cts_cal.tcl then reads the committed flow's 4_cts.odb (the same tree), takes each group's routed
mean less its placement estimate as the group's offset (+16.1 ps for the SRAM gates nearest
their branch to +247.3 ps for u_queue's entries), and brings the groups towards the median of
the routed means by the same procs as the ECO: 26 of cts.tcl's balance cells came out above late
groups and 69 BUFx4 went in at the roots of early ones, in three passes, which on the estimate
plus the offsets takes the groups to 774.2 to 799.4 ps. No timing repair follows, since on the
estimate alone the new balance reads as skew.

The route stage (route.tcl, unchanged) global-routed it in 19 minutes with no overflow and read
setup -446.2 ps and hold -237.8 ps on the global route's parasitics, against -376.9 and
-108.4 ps for the committed tree at the same point (part-route-5). Those parasitics overstate the
tree by 100 to 300 ps and its spread threefold (part-route-4), so this reading does not decide the
idea either way. The stage's setup repair inside the incremental global route then stopped on
its first iteration with GRT-0229 (vertical edge usage 65535 against 2600 at one edge, an
unsigned underflow in the incremental router's usage count), and was not run again within the
session; the detailed route, the extraction and the routed group means, which would judge the
idea, were not reached. The committed flow's route of its own tree does not meet this error.
