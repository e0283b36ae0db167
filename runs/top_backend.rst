Top clock tree and routing
==========================

The top (``cru_top``, top-place-5 with the routed partition's views) was taken through its clock
tree and routing with the flow's own stages (flow/cru_top/cts.tcl, route.tcl, droute.tcl,
final.tcl). The partitions are abstracts of part-route-1b.

Clock tree (top-cts-1)
----------------------

cts.tcl builds a trunk by script (a buffer on the pin, repeaters up the south channel, the root at
the spine centre, an arm each way and a buffer on each partition pin), stock trees below the taps
and behind every clock gate, and delay stages until the top's register groups meet the
partitions' registers (pin arrival plus the views' insertion delay, 598.6 ps slow, 373.0 ps
fast). With 112 delay stages of about 25.5 ps: top registers 910.8 to 992.4 ps at SS against the
partitions' 935.3 ps, and 492.8 to 547.5 ps at FF against 581.1 ps. The tree stage then read
-277.8 ps of setup, on ``rs_ready`` into the enable of a combiner clock gate: the gate's clock pin
arrives about 227 ps before the registers behind it, and the port's 450 ps inside the block
already holds 265 ps of wire from the north pin over the partition::

    rs_ready (in)                          265.2 ps  (north pin, over u_part0/u_part1)
    wire15227 BUFx16f                       89.3 ps
    u_combiner/_5096_ AND3x4                36.6 ps
    u_combiner/u_s0/u_clock_gate/u_icg/ENA  clock at 715.7 ps, setup 44.4 ps   slack -277.8 ps

Global route
------------

The route stage's global route ends in 10 to 12 minutes with 9,021 units of overflow (M6 4,392,
M4 2,960, M2 1,581), almost all of it at the spine centre and in the south channel (x 200 to
300 um), where the combiner, the tail unit, the challenge interface and the clock trunk meet.
Timing on its parasitics: setup -376.3 ps (TNS -62.7 ns), hold -109.2 ps (TNS -62.3 ns, 2,641
endpoints, mostly scan inputs).

.. list-table::
   :header-rows: 1

   * - run
     - what stopped it
     - change
   * - top-route-1
     - the router gave up the tree's double-spacing rule one net at a time, each after ten more
       congestion passes
     - the rule comes off every net first (74 nets)
   * - top-route-2
     - setup repair's first pass over 589 endpoints had not ended after 33 minutes; it repeated
       one rebuffering attempt in the tail unit's adder (RSZ-2021)
     - setup repair at global route sizes and swaps threshold flavours only
   * - top-route-3
     - hold repair had not ended one pass after 40 minutes (2,641 endpoints); each buffer
       reroutes its neighbourhood
     - no hold repair after global routing; the tree stage's 10 ps margin stands
   * - top-route-4
     - ``global_route -end_incremental`` stopped on the overflow that is left (GRT-0116)
     - ``-allow_congestion`` there too, as on the first global route
   * - top-route-5
     - ``detailed_route -bottom_routing_layer`` is deprecated and stops the router (DRT-0509)
     - the detailed route is a stage of its own (droute.tcl), started from the saved global
       route, with the range set by ``set_routing_layers -signal M2-M7``

After sizing only (691 cells resized, 557 of them to a faster flavour, 128 buffers removed):
setup -346.5 ps (TNS -20.9 ns), worst on ``u_chal_if/raw_data[39]`` (a challenge input); hold
unchanged at -109.2 ps.

The same parasitics show a tie net of 532 loads in the tail unit's final adder (net12, driven by
one TIELOx1, 11.1 ns of slew on its loads). floorplan.tcl gives every tie load its own tie cell,
so the loads were joined again later, most likely when placement removed the synthesised
buffers of that constant. Running repair_tie_fanout again after the buffers are removed is the fix
for the next placement; it has not been run.

Detailed route (top-droute-1)
-----------------------------

droute.tcl from top-route-5's saved global route, 10 threads, peak 16.6 GB so far. Violations
after each pass (the partition's clean route of part-route-1b for comparison):

.. list-table::
   :header-rows: 1

   * - pass
     - top, violations (minutes)
     - partition
   * - first
     - 35,879 (25.8)
     - 40,941
   * - second
     - 9,487 (26.2)
     - 7,550
   * - third
     - 7,272 (11.1)
     - 6,392
   * - fourth
     - 2,696 (7.8)
     - 262
   * - fifth to eighth
     - 2,369, 2,255, 2,163, 2,153 (5 to 7 each)
     - 0
   * - ninth to twelfth
     - 2,106, 2,051, 1,907, 1,572
     - none run
   * - thirteenth
     - 1,368 (about 50)
     - none run

The route converges slowly after the fourth pass, as the global route's 9,021 units of overflow at
the spine centre and in the south channel let expect: the violations left sit where the router
had no room. The passes grew to about 50 minutes each, and the run was stopped after the
thirteenth at 1,368 violations, since a further pass would not have ended within the machine's
session. The detailed router writes no database before it ends, so the top has no routed
database, GDS or sign-off run yet. The next route needs less overflow first. What would cut the overflow: a lower placement density in the
spine centre (the combiner, tail unit and challenge interface are packed there), or a wider
spine, which the floorplan fixes at 60 um.

Spine congestion: cause and fix (top-place-8 to top-place-12)
-------------------------------------------------------------

The congestion report of top-route-5 puts 8,917 of its 8,972 listed units of overflow on
horizontal edges, and binned by 25 um they lie at x 200 to 300 um across the whole spine
height, with a second patch at the south die edge (x 200 to 325, y 0 to 50). Placement there is
not dense (under 50% of the cells' area in any 25 um bin of the spine), so the overflow is
traffic, not packing, as top-place-7 also showed.

scripts/spine_cuts.tcl and spine_cuts.py count, for vertical cut lines along the spine, the nets
that have pins on both sides of the line and a pin in the spine within 60 um of it (a lower bound
on the wires that cross). On top-cts-1's database:

.. list-table::
   :header-rows: 1

   * - cut (um from the west edge)
     - 100
     - 150
     - 200
     - 225
     - 250
     - 300
     - 350
     - 400
   * - nets crossing
     - 711
     - 1,442
     - 1,864
     - 1,865
     - 1,778
     - 1,337
     - 877
     - 175

The cut at 200 to 250 um is nearly twice the plan's estimate (about 1,000 wires, section Block
of the specification), because the tail unit and the combiner, placed across x 137 to 381 um,
add 250 to 350 of their own nets to every cut. The spine's 60 um give 1,248 M4 and 936 M6
tracks, 1,638 after the global router's 0.25 derating. The descriptor macros stood at x 210 to
253 um, in the busiest cut, and each macro blocks M1 to M4, so across their 21.6 um only M6 ran
horizontally: the gcells with overflow and a capacity of 6 (1,574 of them) are those over the
macros. The south patch is a different cause: the port buffers of the south pins over the
partitions (AHB, scan, BIST) were placed in the south channel, at y 1 to 12 um, so the nets from
the pins ran sideways at the die edge over the partition, where the top has no horizontal layer
(for example ``ahb_haddr[5]``: pin at x 233.7 um, buffer at x 264.9 um).

Five placements from the same netlist, floorplan.tcl and place.tcl with the tie-fanout repair
after buffer removal, each to the placement stage's global route (4 threads, 12 to 15 minutes):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (M2 / M4 / M6)
     - setup at placement, at global route (ps)
   * - top-place-5 (before)
     - memories at the spine centre, spine 60 um
     - 4,366 (499 / 1,197 / 2,630)
     - -141.3, -310.7
   * - top-place-8
     - descriptor pair centred at x 95 um, gathered-table pair at x 430 um, where the cuts carry
       711 and 175 nets
     - 1,272 (45 / 8 / 1,219), all at the south die edge
     - -169.4, -170.7
   * - top-place-9
     - spine 80 um, memories at the centre
     - 1,240 (62 / 2 / 1,176), all at the south die edge
     - -139.9, -148.1
   * - top-place-10
     - both
     - 1,260 (21 / 10 / 1,229), all at the south die edge
     - -210.8, -157.3
   * - top-place-11
     - top-place-8 and the south port chains moved to the spine's south edge
     - 48 (3 / 11 / 33)
     - -169.4, -186.7
   * - top-place-12
     - top-place-10 and the same move
     - 0
     - -210.8, -168.4

Moving the memories out of the busiest cut and widening the spine each clear the spine centre at
the placement stage, and the port move clears the die edge. The clock tree then adds its nets
(145 to 172 delay stages), and the two candidates were taken through the tree and the route
stage's global route (4 threads each):

.. list-table::
   :header-rows: 1

   * - run
     - spine
     - setup and hold after the tree (ps)
     - global route overflow (M2 / M4 / M6)
     - setup and hold at global route, after sizing (ps)
   * - top-cts-1, top-route-5 (before)
     - 60 um, memories at the centre
     - -277.8, +9.7
     - 9,021 (1,581 / 2,960 / 4,392)
     - -346.5, -109.2
   * - top-cts-2, top-route-6
     - 60 um (top-place-11)
     - -251.2, +9.9
     - 281 (31 / 117 / 126), ten extra congestion passes
     - not read; the stage was left running beside the detailed route below
   * - top-cts-3, top-route-7
     - 80 um (top-place-12)
     - -275.1, -65.1 (6,714 hold buffers, RSZ-0064)
     - 0, in 4.5 minutes for the whole stage
     - -288.8, -95.8 (TNS -1.4 ns)

The measured cut of about 1,850 nets at x 200 to 225 um stays with either spine (1,854 on
top-cts-3's database, with no macro in it). A 60 um spine gives it 1,638 tracks after derating
and an 80 um spine 2,184, which is why only the wider spine routes globally without overflow
once the tree is in. The spine is therefore 80 um (TOP_SPINE in flow/cru_top/top.mk), and the
memory pairs stand at x 95 and 430 um (TOP_DESC_X, TOP_GATHER_X). The block grows from 536.856 x
584.820 um to 536.856 x 604.800 um.

The worst setup path is unchanged in kind: ``rs_ready`` from the north pin (263.9 ps of wire
over the partition at the placement estimate, top-cts-3) through an AND3 into the enable of the
combiner's ``u_s0`` clock gate, whose clock pin is at 760.6 ps against the ports' reference of
971.2 ps. The
worst hold misses after the tree are input ports into top registers that the tree delays to meet
the partitions' insertion (``ld_valid`` into ``u_ld_if/wr_valid[2]``, clock at 741.2 ps at FF
against the ports' 523.6 ps). Neither is repaired here.

Detailed route (top-droute-2)
-----------------------------

droute.tcl on top-route-7's global route, 11 threads (TOP_DROUTE_THREADS), 68.7 minutes and
18.9 GB peak. It ended clean, where top-droute-1 on the congested global route had 1,368
violations left after thirteen passes:

.. list-table::
   :header-rows: 1

   * - pass
     - top-droute-2, violations (minutes)
     - top-droute-1
   * - first
     - 17,240 (26.9)
     - 35,879
   * - second
     - 2,491 (25.8)
     - 9,487
   * - third
     - 1,656 (7.7)
     - 7,272
   * - fourth
     - 35 (3.7)
     - 2,696
   * - fifth to seventh
     - 2, 2, 0
     - 2,369, 2,255, 2,163

Final stage and GDS
-------------------

final.tcl wrote the database, DEF, netlist and the top's SPEF in 80 s, and the flow's KLayout
merge the GDS with the partitions' layout in 75 s. The first sign-off run on them (top-signoff-1,
stopped after 44 minutes) passed lock, size, design, bench, coverage, mutants, grid, placement
and LVS (metal traced), but every reader of the final netlist stopped at once::

    ERROR: Cannot add cell `\clk_delay_0' because a signal with the same name was already created

cts.tcl names each delay stage's output net after the stage, and Verilog does not allow a wire and
an instance of one name in a module. final.tcl now gives such nets a suffix (188 nets, the delay
stages and the trunk's cells), which changes no geometry; the final stage and the GDS were rerun
from the same routed database, and the run was restarted whole on them (top-signoff-2).

The same run showed the top's gate simulations of the synthesized netlist stopping at 2 ns in
every test on the partition's RTL assertion that the multiplier is ready for every prepared slot.
The partition's reset register samples the top's ``part_rst_n``, which is reset synchronously,
so in the first two cycles from a random or all-ones start both can read 1 beside random slot
and ready bits. The RTL bench starts from zero and passes. The assertion needs a guard for the
cycles before the first reset, an RTL change after the freeze that has not been made.

Sign-off (top-signoff-2)
------------------------

The whole run, every mode at the slow, typical and fast corners, took 2 h 7 min at -j 14, 20.6 GB peak (DRC over
659 windows and the routing check most of it), and ended SIGNOFF FAIL. Its items, with the partition's part-signoff-2 beside them:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, design, equiv, bench, coverage, rtl, mutants, power, placement, parasitics,
       corners, grid, LVS (metal traced to the cells' pins and the partitions' pins), macros, routing, sdc,
       constrained, exceptions, faults, goals
   * - open (listed in signoff/pending)
     - slack, electrical, gatesim, clocks (port register skew 193.6 ps against 50 ps, three clock
       pins at 62.9 ps against 60 ps at TT), levels (the partition is open)
   * - fail
     - structure (27 unread AHB inputs with no [[allow]] entry), crossings (no [[crossing]] entry
       at the top), IR (VDD 1.71% and VSS 1.81% against 1.1%), DRC (clean on the 659 windows judged,
       but a pending row was left for it, which the check rejects as stale)

Worst setup at SS in func is -579.6 ps, from ``scan_in[1]`` to the partition's own scan input,
where the top's func budget for the scan ports and the partition's input budget add up; then
the challenge inputs (-425.8 ps on ``ch_data[12]``) and the AHB read data (-417.9 ps on
``ahb_hrdata[22]``). Hold misses at FF at 575 endpoints by up to 123.6 ps, on ``ld_last`` and the
sequencer's ``feed_valid`` into ``u_ld_if/wr_valid``, whose clock the tree delays to the
partitions' insertion. Slew is over at 797 pins, worst 3.05 ns on a constant 1 that synthesis left
as an INVx3 on a TIELO cell, driving 277 pins in the tail unit's final adder.

The crossing and structure entries were then written into signoff/cru_top.toml, and
``signoff run --only crossings,structure`` on the same layout passes both (top-logic-1); the
``other`` entries are taken on their reasons and not verified.

Own checks on the run's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 20 top chains with the partitions' chains
     - pass (4,260 bits on the fabric chain, 259 s)
   * - four-state start
     - pass, 12 control outputs of cru_top known after reset
   * - SLVT share
     - pass, 1.0% of the flat netlists
   * - flat timing, both levels, SS and FF, three modes
     - fail: func SS setup -637.6 ps (scan_in[1] into the partition), FF hold -120.8 ps at 5,061
       endpoints
   * - flat clock skew
     - fail: registers 771.1 to 1,142.9 ps at SS; 843.4 ps between the top's clk_en register and
       the entry gate of ``u_part1``
   * - IR at clock-tree cells, 1.25 x virus power
     - fail: 2.206% on VSS at a partition leaf buffer (2.2 mV own, 13.2 mV of top grid)
   * - idle power
     - pass, 3.95% (3.480 mW idle against 88.209 mW with the workload's activity)

One session trap: ``make`` of a top stamp in the cache pulled the partition's stages, whose
stamps were stale, and rebuilt the partition's clock tree (byte-identical to part-cts-4) and its
scan chain list, which then no longer matched the recorded partition's netlist; the list written
with that netlist was put back before the scan shift check.

Gate-level start state (top-gatesim-1)
--------------------------------------

Every gate-level run of top-signoff-2 stopped at 2 ns on the partition's multiplier slot
assertion. The partition's reset register samples the top's ``part_rst_n``, itself a
synchronously reset register, so for two cycles from a random start both can read 1 while
``prep_valid`` and ``mul_ready`` hold any value. The assertions of ``cru_part`` and
``fold_unit`` now wait for a flag that is set once the reset register has been low (commit
cc9fbad, the one RTL change after the freeze). The flag drives no logic. ``signoff run --only
gatesim`` on the same layout then passed all 22 runs of both netlists, against none before.

Top grid for IR (top-ir-probe)
------------------------------

top-signoff-2 read 1.71% (VDD) and 1.81% (VSS) against the top's 1.1% share. The current maps
showed the bump current running along the one M9 strap under each pad, and the worst nodes at
the partitions' M6 supply pins near their centres. M8 and M9 were rebuilt on copies of the routed
top, and the IR script that sign-off had written for top-signoff-2 was run again on them outside
sign-off, with the feed points moved to match. These are probes, not sign-off results.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - feed points under a 16 um pad
     - VDD
     - VSS
   * - one pair every 10 um, 1.6 um
     - one strap
     - 1.71%
     - 1.81%
   * - a strap of each net every 50/9 um, 1.6 um
     - three straps
     - 1.01%
     - 1.12%
   * - as above, 1.76 um
     - three straps
     - 0.98%
     - 1.09%

The pitch of 50/9 um puts a VSS strap under every VSS bump, 25 um from the VDD bumps, and the
width leaves the 1 um that the deck asks between wide straps. The remaining drop is mostly in
the partitions' own M6 pins between the top's M7 straps, which the routed top cannot change. The
grid now lives in flow/cru_top/grid.tcl, and the final stage builds it again, so the routed
top-droute-2 database takes it without a new route (signals end at M7).

ECO on the routed top (top-eco-1, top-eco-2)
--------------------------------------------

The ECO stage repairs on extracted parasitics and routes what it changed. On top-droute-2 it
folded the inverter on the tie cell (2 gates, then 1,658 tie cells split to one a load), added 161
slew buffers, sized 507 cells for setup and inserted 3,856 hold buffers. In the session, hold TNS
went from -10.6 ns to -0.26 ns, with two endpoints left on ``u_ld_if/wr_valid``, whose clock the
tree delays to the partitions' insertion. Setup stayed at -221.6 ps on ``u_part1/clk_en``.

The first try of the route kept the routed wires of the 51,845 untouched nets. The router's first
pass had 479,313 violations at 10%, and was stopped. A likely cause: the ECO extracts parasitics
in the same session, and extraction re-encodes the wires it measures, which can break a clean
route (a known OpenROAD issue), and the database was written after it. The second try destroyed
every signal wire and routed the whole top from the guides:

::

  [INFO DRT-0199]   Number of violations = 17486.
  [INFO DRT-0199]   Number of violations = 2195.
  [INFO DRT-0199]   Number of violations = 1683.
  [INFO DRT-0199]   Number of violations = 74.
  ...
  [INFO DRT-0199]   Number of violations = 25.

It ended after 64 passes (1 h 44 min at 11 threads, 19.9 GB) with 25 shorts on M6 inside
``u_part1``. All are ``ch_data`` nets. Slew repair had buffered these port nets in the north
channel, but their pins lie over the partition, and from there no layer that signals may use
runs sideways to the channel. On extracted parasitics the session read setup -238.9 ps, hold
-102.2 ps (TNS -0.18 ns) and 17 slew pins over, four of them clock leaf inputs.

The layout was not taken, and the final stage still takes the routed database (``TOP_ECO = 0``).
eco.tcl now keeps every port net whose pin lies over a partition out of the repairs (386 nets),
which has not been run yet. Extraction should also move to a session of its own before the
repairs, so that the untouched wires can stay.

Scan inputs in func and bist (top-inert-1)
------------------------------------------

The worst setup path of top-signoff-2 ran from ``scan_in[1]`` to the partition's scan input,
timed against the func clock with the partitions' 600 ps budget. With ``scan_en`` at 0 no scan
flop takes its scan input, so the func and bist constraints now drop setup from ``scan_in`` and
keep hold. ``make scan-inert-sim-top`` backs this. It runs a job through the final netlists
twice, with ``scan_in`` held at 0 and random, and requires the same outputs, macro accesses and
unloaded chains, and it traces that ``scan_in`` reaches only scan inputs and that every scan
enable is a buffered ``scan_en``. On the top-signoff-2 netlists it passed in both modes (265 s).
With ``scan_en`` forced to 1 it fails at the first cycle. It is a simulation of one job from an
all-zero start, so a difference that appears and vanishes between unloads is left to the trace.

Second whole sign-off run (top-signoff-3)
-----------------------------------------

The run took the top-droute-2 layout with the new grid, built by the final stage of commit
6ce8e1b, and the constraints without setup from ``scan_in``. Its netlist is byte for byte that of
top-signoff-2. It took 2 h 30 min at -j 12 (21.4 GB peak), beside the CI run of the same commit, and passed 24
checks.

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-2
     - top-signoff-3
   * - gate simulation
     - 0 of 22
     - 22 of 22
   * - IR, VDD and VSS (limit 1.1%)
     - 1.71%, 1.81%
     - 0.98%, 1.09%
   * - DRC (659 windows), LVS, routing, grid
     - pass (DRC on a stale pending row)
     - all pass
   * - setup, worst at SS in func
     - -579.6 ps (scan_in[1])
     - -425.7 ps (ch_data[12])
   * - hold, worst at FF
     - -123.6 ps, 575 endpoints
     - -125.6 ps, 567 endpoints
   * - slew pins over at SS
     - 797
     - 835
   * - port register skew at SS
     - 193.6 ps
     - 195.8 ps
   * - crossings
     - fail (no entries)
     - fail on the 16 partition scan inputs, then pass with --only (top-logic-2)

The 38 more slew pins come from the coupling of M7 wires to the denser M8 straps. The crossings
check takes ``scan_in`` as asynchronous once setup from it is no longer timed, so the partitions'
scan inputs needed an entry of their own. The result is SIGNOFF FAIL, with crossings (now listed) and IR (only on its stale pending row,
now removed) as the failed checks, and slack, electrical, clocks and levels open.

Own checks on the run's outputs: flat timing reads func SS setup -431.7 ps (``ch_data[12]``) and
FF hold -121.5 ps at 5,050 endpoints; flat clock skew is unchanged (registers 774.6 to 1,147.8 ps
at SS, 844.9 ps from the top's ``clk_en`` register to ``u_part1``'s entry gate); IR at clock-tree
cells passes at 0.989% against 2% (worst ``u_part0/clkbuf_5_14_0_clk_regs`` on VSS, 2.2 mV in the
partition and 4.6 mV of top grid at 1.25 x virus power, against 13.2 mV before).

ECO with extraction apart and the port registers' clocks (top-eco-3)
--------------------------------------------------------------------

The ECO now runs in three sessions. eco_extract.tcl extracts the routed database and writes only
the SPEF; eco.tcl reads that SPEF, so no database is ever written after an extraction in its own
session; eco_route.tcl keeps the wires of every net that the repairs left alone. A net counts as
changed when a pin, a place or a master (a resized cell's pins have other shapes) changed.

eco.tcl also balances the clock of the registers on port paths first (flow/cru_top/eco_clock.tcl).
On the top-droute-2 layout these sat on the stock tree below ``clk_tap_regs``: the challenge
registers on two early branches (118 to 158 ps before the ports' mean at SS in top-signoff-3), five
combiner registers 133 ps early, and four load and result registers behind one far-leaf buffer
174 to 197 ps late. The stage delays each early leaf net as a whole by a chain of BUFx4 cells and
moves its registers to the chain's end, and moves each late register to the nearest leaf of the
same gating whose registers arrive within 10 ps of the median. In the ECO session (flow SDC,
flow extraction, arrivals at SS):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - port registers over 50 ps from their mean
     - 156 of 840 before (771.1 to 1,142.9 ps), 0 after (937.7 to 991.6 ps)
   * - clock edits
     - 27 leaf nets delayed by 130 stages (25.8 ps a stage, measured); 4 registers moved
   * - tie inverters folded
     - 2, then 1,658 tie cells split to one a load
   * - repair_design
     - 14 slew violations; 11 buffers, 1 cell resized (the 386 port nets over the partitions
       are kept out)
   * - setup repair (sizing only)
     - 238 endpoints; 392 cells resized (221 to a faster flavour), 29 pin swaps
   * - hold repair (15 ps margin)
     - 2,169 endpoints; 4,037 hold buffers
   * - nets to reroute
     - 9,934, with the routed guides of the other 51,473 put back

The detailed route that keeps the untouched wires (10 threads) ended clean:

::

  [INFO DRT-0199]   Number of violations = 6794.
  [INFO DRT-0199]   Number of violations = 794.
  [INFO DRT-0199]   Number of violations = 732.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

in 57 minutes and 18.9 GB, against 64 passes, 1 h 44 min and 25 shorts for the whole reroute of
top-eco-2, and 479,313 violations at 10% of the first pass with kept wires on a database written
after an in-session extraction (top-eco-1). No DRT-1231 stop occurred, so the rule's retry did not
run. On its own extraction the session then read setup -489.0 ps (the combiner's clock-gate
enable, from ``rs_ready``), hold -10.9 ps (TNS -54.4 ps, on challenge registers), and slew up to
1.39 ns on the inputs of the wire buffers at the spine edge, which the 386 port nets over the
partitions drive and which the ECO keeps out of repair.

Third whole sign-off run (top-signoff-4)
----------------------------------------

The final stage of commit 6fd5979 took the top-eco-3 database (grid rebuilt, GDS merged with the
partition's), and sign-off ran whole in every mode with --record: 1 h 59 min at -j 10, 23.4 GB
peak, beside the partition's ECO trial. SIGNOFF OPEN, the first for the top: 26 checks pass and
everything that fails is on the pending list.

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-3
     - top-signoff-4
   * - hold, worst at FF / SS
     - -125.6 ps, 567 endpoints
     - +8.5 ps / +20.7 ps, none failing
   * - setup, worst at SS in func
     - -425.7 ps (ch_data[12])
     - -523.5 ps (rs_ready into the combiner's clock-gate enable); ch_data[12] -288.6 ps
   * - setup endpoints failing at SS, TNS
     - 291 (inputs), -13.7 ns
     - 289, -15.7 ns
   * - slew pins over at SS, worst
     - 835, 3.05 ns (tie inverter)
     - 147, 1.39 ns (spine-edge buffer of a north port net)
   * - port register skew at SS
     - 195.8 ps, 142 of 840 over
     - 39.6 ps, 0 over (34.6 ps at TT, 37.9 ps at FF)
   * - clock pins over 60 ps at TT
     - 3, 62.9 ps
     - 3, 61.2 ps (u_ahb_regs/u_end_sync)
   * - crossings, gate simulation, IR, DRC, LVS, routing
     - crossings failed (then listed); rest pass
     - all pass; IR 0.98% and 1.09%

The worst setup path reads, at SS (excerpt of build/signoff/cru_top/timing/func/SS/setup.rpt)::

     0.5500    1.4974 v input external delay
     0.4257    1.9230 v rs_ready (in)                       60 fF, 313 ps slew
     0.1584    2.0814 v wire16676/Y (BUFx16f_ASAP7_75t_SL)
     ...       2.1692 v u_combiner/u_s0/u_clock_gate/u_icg/ENA
               1.7173 ^ u_combiner/u_s0/u_clock_gate/u_icg/CLK  (reference register at 0.9474)
              -0.5235   slack (VIOLATED)

The enable's gate is clocked 230 ps before the reference register, so that the registers behind
it come out on time, and the port's own driver and wire over the partition take 426 ps of the
450 ps that the input budget leaves. top-signoff-3 named the same path among its misses without
recording its slack, so how much the ECO changed it is not known. The challenge inputs gained
137 ps, mostly from the ECO's delay of their registers' clocks. Both inputs run on M7 from north
pins over a partition, as the plan draws them. What would fix the enable is a buffer near the pin,
which the floorplan does not allow, or a later gate clock with a shorter tree below it. Neither is
done.

Own checks on the run's outputs (top-own-3): scan shift through all 20 chains, the four-state
start, the scan-input check in func and bist, the SLVT share (1.1%), the IR at clock-tree cells
(0.989%) and the idle ratio (4.28%: 3.792 mW idle against 88.565 mW at the workload) pass. Flat clock skew still fails (registers 794.7 to 1,133.7 ps at SS; 837.9 ps from
u_job_seq/clk_en to u_part1's entry gate). Flat timing fails on the same setup path (-528.6 ps)
and on hold only inside the partitions (-47.5 ps at FF, 4,744 endpoints, four times the
partition's own 1,186); every path of the top meets hold across the hierarchy.

Port nets off M7 (top-grt-probe-1, top-grt-probe-2, top-place-13)
-------------------------------------------------------------------

The sentence above that both inputs run on M7 was wrong. The wires of top-signoff-4's layout
(read from build/cru_top/6_final.odb) and its SS parasitics show that the port nets whose pins
lie near a channel left M7: ``rs_ready`` (pin at x = 260.0 um, 2.4 um from the north channel)
runs 266 um down on M3 at x = 261.8 um, in the free margin at the partition's edge, beside
``rs_data[118]`` and ``rs_data[121]`` at minimum spacing. Its SPEF entry reads 8,222 ohm on that
segment and 57.6 fF, 50.9 fF of it coupling to those two neighbours; the BUFx2 port driver then
takes 426 ps. ``ch_data[12]`` (60.4 fF) and ``ch_data[11]`` (40.1 fF) differ by their
neighbours in the channel, which is why their slacks differ by 212 ps. The global route had put
them there: in top-route-7's guides 34 north and 8 south port nets run more than 30 um on M2 to
M6 outside the spine, most in the north channel and along the 1.06 um bands at the die's north
and south edges that the partitions' obstructions leave free.

.. list-table:: Global route on top-cts-3's tree (top-grt-probe-1) and on a new placement (top-grt-probe-2), 4 threads
   :header-rows: 1

   * - run
     - change
     - WNS, TNS at the global-route estimate
     - port nets off M7 (over 30 um on M2 to M6), north / south
   * - probe-1, c0
     - none (top-route-7's settings)
     - -288.8 ps, -16.6 ns; ``rs_ready (in)`` 259.0 ps
     - 34 / 8
   * - probe-1, c1
     - M2 to M6 closed to the global router over the north channel above its mouth and over the
       bands (region adjustments)
     - -200.0 ps, -13.1 ns; ``rs_ready (in)`` 197.2 ps; ``ch_data[12]`` -180.1 to -29.8 ps
     - 0 / 8
   * - probe-1, c2, c3
     - also the partitions' edge margins in the south channel; deeper bands
     - unchanged
     - 0 / 8 (the south nets enter the channel next to their pins)
   * - probe-2, a
     - new placement (top-place-13: pins 8 um clear of the channels, new combiner RTL); routing
       obstructions on M2 to M6 over the bands
     - -160.2 ps, -3.1 ns; 4,603 routing cells in overflow, all port nets over the partitions
     - not read
   * - probe-2, b
     - obstructions taken out
     - -55.1 ps, -0.23 ns, no overflow
     - 0 / 3 (and the clocks in the south channel)
   * - probe-2, e
     - region adjustments over the north channel and over bands four routing cells deep
     - -55.1 ps, -0.20 ns, no overflow
     - 0 / 0 (only ``core_clk`` and ``fab_clk``, which rise in the south channel)

The flow now takes probe-2 e: flow/cru_top/port_routes.tcl sets the region adjustments before
every global route (place.tcl, route.tcl, eco.tcl), and place.tcl spreads the north and south
pins from 14 to 92 um either side of the die's middle (the channels' edges lie 6 um from it).
The estimate reads M7 at a third of M3's resistance and with no coupling, so the extracted gain
is still to be measured on a routed top.

The committed flow on the top (top-cts-4 to top-eco-4)
--------------------------------------------------------

top-place-13's database went on through the committed stages (the scripts of commit 5336776, run
one by one as flow/cru_top/backend.mk runs them, with its thread counts, into a cache folder; the
partition views of part-route-1b). The tree stage reads -312.6 ps on the placement estimate: the
combiner's port registers are clocked about 260 ps ahead of the ports' reference until the ECO
balances them. After the route stage's global route (no overflow) and sizing, setup reads
-188.8 ps on ``rs_ready`` into ``u_combiner/beat``, where ``rs_ready (in)`` now takes 166.9 ps at
45 fF (263.9 ps on the placement estimate); hold reads -230.3 ps on ``ld_last`` into late load
registers. The detailed route ended clean in six passes (44 min at 11 threads, 22.0 GB).

The ECO's extraction and repairs read setup -176.6 ps and hold -155.9 ps before repair (-489.0
and -10.9 ps on top-eco-3's input), balanced the 840 port registers from 746.7-1,159.4 ps to
938.3-996.2 ps at SS (34 moved, 137 delay stages), buffered one far clock-leaf group, and left
setup at -220.2 ps on ``u_combiner/tail_pending`` after sizing (10 ps margin), with 3,219 hold
buffers. Its kept-wire route stopped 40 minutes in, in its third pass (856 violations), with
DRT-1231 on ``u_tail_unit/u_ext_mul/tag_stage\[0\]\[5\]$_DFFE_PP_/D``, a pin that the ECO did not
touch; the retry with that net's wires cleared (the escape fix of eco_route.tcl) ended clean in
five passes (6,238, 858, 726, 20, 0; 54 min at 10 threads, 26.9 GB). On its extraction, with the
flow's SDC, setup reads -206.7 ps (``u_combiner/tail_pending``), then ``u_res_if`` (-153.5 ps) and
``u_ld_if`` (-135.3 ps), TNS -8.1 ns; hold +4.9 ps. The final stage wrote the GDS, and the whole
sign-off run on it is top-signoff-5.

The ECO's repairs left ``u_combiner/tail_pending`` at -232.6 ps on the SPEF because of 14
``rebuffer`` BUFx6f cells in series on its path from ``rs_ready`` (about 230 ps): the tree
stage's setup repair had strung two such chains (18 and 3 cells), the habit of repair_timing that
the flow notes warn of. eco.tcl now removes chains of three or more rebuffer cells before its
repairs (each cell's loads join its input net) and reports timing after them. On the same inputs
(top-eco-5, repairs only, 6 min) setup after repair reads -24.4 ps (``u_chal_if/awaited``, TNS
-0.33 ns) against -220.2 ps. Its hold repair behaved differently: 41 buffers instead of 3,219, and
it stopped at -41.2 ps (TNS -0.23 ns) on scan inputs in the tail unit with RSZ-0064. Why it
stopped was not read; top-eco-5 was not routed, and the layout that goes to sign-off in this
session is top-eco-4's.

The rtl check after scan stitching (top-rtl-probe-1)
------------------------------------------------------

top-signoff-5's rtl check fails: "125 of 6142 registers' next states differ from the RTL"
(``u_combiner.u_operands.q[0]`` to ``q[123]``, the b operand), with ``u_ld_if.ready_q`` unmatched
and ``u_ld_if._1456_`` and ``_1457_`` without a partner. Running the same check (``signoff run
--only rtl`` on a copy of signoff/cru_top.toml whose files point at other databases) on the
databases of the same flow, with the current RTL:

.. list-table::
   :header-rows: 1

   * - database
     - rtl check
   * - after scan swap (2_3_scan.odb)
     - pass, 6 of 6, no unmatched register
   * - place.tcl ahead of global placement
     - pass
   * - after global placement, and after the port-chain moves
     - pass
   * - right after scan stitching (new chain order)
     - fail, 124 registers differ, ready_q unmatched
   * - right after scan stitching in the old chain order
     - fail, the same
   * - after the rest of placement, the tree, the route stage and the ECO
     - fail, the same

Between the last database that passes and the first that fails, scripts/stitch_diff.py finds
6,161 changed connections, every one an SDFH SI pin, a scan_out port or a removed TIELO cell
that held a scan_out port low; the check compares with scan_en at 0, where every SE pin of the
design is at 0 (all 6,153 trace through buffers to the scan_en port, none inverted), so no
func-mode function can have changed. The previous RTL passed the same check after the same
stitching (top-signoff-4). The check therefore reports a difference that the netlist does not
have; its cause inside the command was not looked for (the command is the sign-off and is not
audited here). The item is on signoff/pending as a tool issue, with stitch_diff.py (make
stitch-diff-top, in the own checks) standing in: it passes on that pair and fails on a copy
with one flop's D pin moved to another net. The equivalence check (synthesis to final netlist)
and gate simulation (22 of 22) pass on the same layout.

Fourth whole sign-off run of the top (top-signoff-5)
------------------------------------------------------

The final stage took top-eco-4's database, and the whole run (``signoff run
signoff/cru_top.toml -j 12 --record``, 1 h 52 min, 21.8 GB) ends SIGNOFF FAIL, on the rtl item
above; 25 checks pass, among them gate simulation (22 of 22), equivalence, crossings, IR, DRC, LVS
and routing.

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-4 (top-eco-3)
     - top-signoff-5 (top-eco-4)
   * - setup at SS, worst
     - -523.5 ps (rs_ready into u_s0's clock-gate enable)
     - -205.6 ps (rs_ready into u_combiner/tail_pending, behind 14 chained rebuffer cells);
       output setup -243.0 ps (u_part2's scan output to scan_out[8])
   * - setup endpoints failing at SS, TNS
     - 289, -15.7 ns
     - 188, -8.1 ns
   * - hold, worst
     - +8.5 ps
     - +4.9 ps
   * - slew pins over at SS, worst
     - 147, 1.39 ns (a north port net's spine-edge buffer)
     - 109, 0.80 ns (clk_leaf_7/A, see below)
   * - clock pins over 60 ps at TT
     - 3, 61.2 ps
     - 11, 75.5 ps
   * - port register skew, worst corner
     - 39.6 ps at SS, all corners pass
     - 37.9 ps or less at SS; 66.5 ps at TT and 75.2 ps at FF on u_core_reset/stage[1]
       (2 of 839)

The input paths over the partitions no longer lead: ``rs_ready`` now runs on M7. What leads is
the rebuffer chain, which the ECO now removes (top-eco-5), and the partition scan outputs, which
run from u_part2's spine edge over u_part3 to the south pins. The new worst slew is a clock net:
``clkbuf_3_7_0_clk_tap_regs``, a buffer of the stock tree below the register tap, was legalized
into the south channel at (271, 55) um and drives the leaf buffer ``clk_leaf_7`` in the spine at
(155, 306) um through 367 um of wire (``clk_leaf_8`` the same); the eleven clock pins over the
limit at TT sit behind it. ``scan_in[19]`` met its first flop without a buffer, which
place.tcl now adds. None of these three fixes has been rebuilt into a layout yet.

Stacked port buffers, tree buffers in the channel, and the hold repair's pass limit (top-place-14 to top-route-9, top-eco-6a, top-eco-6b)
-----------------------------------------------------------------------------------------------------------------------------------------

*Stacked port buffers.* top-place-13's worst path at global route (-55.1 ps) ran from
``ch_data[127]`` through seven buffers to ``u_chal_if/raw_data[127]``. All seven stood within
3 um of each other at the spine's north edge (358, 338 um), under the pin at (358, 605 um): three
wire buffers and three others that repair added at the placement estimate, which reads the 266 um
run on M7 at about three times its resistance, and the port buffer. Since no row lies over a
partition, every buffer that repair puts on that run lands at the same spot, where it adds delay
and drives nothing further. The same held for the output chains (``scan_out[8]`` in top-signoff-5
had three stacked buffers ahead of its port buffer, and the AHB read data). After repair,
``collapse_port_buffers`` (flow/cru_top/port_routes.tcl) walks each port's chain of buffers, each
the only load (inputs) or only driver (outputs) of the net before, keeps the one nearest the pin
and removes those within 5 um of it; their loads join their input nets. place.tcl runs it after
repair and cts.tcl after its setup repair, before hold repair.

top-place-14 removed 1,170 buffers from 354 chains: at global route the worst slack is -26.8 ps
(TNS -0.34 ns, no overflow), from -55.1 ps, and every port path meets (``ahb_hrdata`` +454 ps,
from -30.3 ps). What leads now is internal: ``u_combiner/u_operands/q[248]`` into ``u_rs_data``
and ``u_s0``. At the placement estimate the worst slack is -109.0 ps (from -241.1 ps), on the
port runs that this estimate reads pessimistic. ``make stitch-diff-top`` passes on the databases
around this run's stitching (6,173 pins).

*Tree buffers in the channel.* The stock tree builder draws its H-tree over the box of a tree's
sinks. The registers by the pins in the south channel (resets, the AHB control registers that the
placer left by the AHB pins) stretch that box down to the die's edge, and a buffer whose branch
point falls on a partition goes into the channel beside it: 40 tree buffers of top-cts-4 stood
outside the spine, among them ``clkbuf_3_7_0_clk_tap_regs``, which drove a leaf 367 um away.
cts.tcl now moves, from the leaves up, each tree buffer outside the spine whose loads' centre lies
in the spine to that centre. In top-cts-5 this made 30 moves; the top's registers span 908.0 to
1,109.8 ps at SS at the placement estimate, against 769.4 to 1,143.5 ps, and the worst clock slew
is 79.3 ps against 92.7 ps. 10 tree buffers stay outside the spine, those that feed the
channel's own registers.

*Route stage.* top-route-9 (global route and repair on top-cts-5) reads -76.6 ps setup (TNS
-0.48 ns) and -21.6 ps hold, against -188.8 ps (TNS -8.38 ns) and -230.3 ps in top-route-8.

*The hold repair's pass limit.* top-eco-5 (the ECO with the rebuffer chains removed) ended its hold
repair at -41.2 ps with "41 buffers", where top-eco-4 had inserted 3,219 and met its margin. Two
runs on the same inputs tell why. Without the chain removal (top-eco-6a) the hold repair again
inserts 3,219 buffers in one call. With it and the repair's verbose table (top-eco-6b), the repair
works for 2,260 iterations, TNS goes from -12.34 ns to -0.23 ns, and it stops at its own pass limit
with 28 endpoints left (RSZ-0064); the 41 is the count of its last pass. A second call then fixes
those 28 endpoints with 23 buffers and ends at +15.0 ps. Why it takes longer with the chains out
was not read. eco.tcl now calls the hold repair again while its worst slack stays below its 15 ps
margin, up to three more times.

The committed flow on the top again (top-place-14 to top-eco-7)
-----------------------------------------------------------------

With these changes the committed flow (commit 2751434) took the top from top-place-14 through
the tree (top-cts-5), the route stage (top-route-9), the detailed route (top-droute-4: 0
violations in seven passes, 60.7 minutes beside other runs, 21.8 GB) and the ECO (top-eco-7).
On the extracted parasitics before repair, setup is -118.6 ps (TNS -2.02 ns) and hold -66.6 ps,
against -176.6 ps and -155.9 ps for top-eco-4. No rebuffer chain was left for the ECO to remove,
and the hold repair met its 15 ps margin in one call (3,168 buffers).

What now leads is new: the core reset synchronizer's output register ``u_core_reset/stage[1]``
into ``res_valid`` (-118.6 ps) and ``ld_ready`` (-108.3 ps). The synchronizer sits in the south
channel by its pin, and its clock came from a leaf buffer in the spine over some 215 um of wire,
178 ps after the mean (1,129.6 ps against 952.0 ps at SS); the port registers' balance in the ECO
found no clock net near the median there. A clock tap of its own for the three core-clock
registers in the channel, fed from the trunk's rise beside them, was tried at the tree stage
(top-cts-6): the top's registers then span 932.0 to 1,035.0 ps (908.0 to 1,109.8 ps), the worst
clock slew is 63.3 ps (79.3 ps), and at the route stage (top-route-10) res_valid and ld_ready no
longer lead. But the register that the port budgets count from moved from 952.0 to 1,009.7 ps,
so the input paths lost about 58 ps (rs_ready into ``u_chal_if/awaited``, -122.5 ps, leads), and
the core reset's bounded path from its port, which the SDC counts from that same arrival, fails
by 30.8 ps (by 14.6 ps on top-route-9's database read the same way). The tap is left out of the
committed flow until it has been routed with the ECO, whose port-register balance moves those
arrivals.

The kept-wire ECO route stopped twice in its third pass on a pin that had lost its access point
(DRT-1231, on the SE pins of ``u_tail_unit/read_reg[55]`` and of a register in the tail unit's
queue), and each retry cleared that pin's net, as eco_route's retry does; each try takes about
45 minutes to reach that pass. The third try routed every changed net among the kept ones with 0
violations in five passes (63 minutes, 22.1 GB). Three tries cost 2 h 40 min. The top's ECO does
not yet take off the kept wires over its new cells, as the partition's does (eco_wires.tcl); the
registers of the two pins that lost their access have 14 and 5 hold buffers within 1 um
of them in the ECO's database, which fits that cause, but the wires there were not read.

Fifth whole sign-off run of the top (top-signoff-6)
-----------------------------------------------------

The whole run on the rebuilt layout (``signoff run signoff/cru_top.toml -j 14 --record``, commit
3675005, 2 h 3 min, 21.7 GB) ends SIGNOFF OPEN: 25 checks pass, among them gate simulation (22 of
22), equivalence, crossings, IR, DRC, LVS, routing and the memory fault; rtl, slack, clocks,
electrical and levels are open, each on the pending list. The rtl check, tried again, reports the
same registers after stitching (125 of 6,142), and stitch-diff-top passes on this layout's
stitching.

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-5 (top-eco-4)
     - top-signoff-6 (top-eco-7)
   * - setup at SS, worst
     - -205.6 ps (rs_ready into u_combiner/tail_pending, behind 14 chained rebuffer cells)
     - -95.7 ps (ch_data[99] into u_chal_if/raw_data[99]: its port net carries 74.6 fF, 328 ps)
   * - output setup at SS
     - -243.0 ps (u_part2's scan output to scan_out[8])
     - -185.7 ps (the same)
   * - setup endpoints failing at SS, TNS
     - 188, -8.1 ns
     - 49, -0.56 ns
   * - hold, worst
     - +4.9 ps
     - -13.4 ps at SS, -6.3 ps at FF (ch_data[6] into u_chal_if/raw_data[6], 4 to 5 endpoints)
   * - slew pins over at SS
     - 109, worst 0.80 ns (clk_leaf_7/A)
     - 141, worst 0.90 ns; 135 of them on the port nets over the partitions
   * - clock pins over 60 ps at TT
     - 11, 75.5 ps
     - 30, 73.2 ps (u_chal_if/raw_data[10])
   * - port register skew, core clock
     - 37.9 ps at SS; 66.5 ps at TT, 75.2 ps at FF (u_core_reset/stage[1])
     - 171 ps at SS, 154 ps at TT, 143 ps at FF (u_core_reset/stage[1] alone)
   * - port register skew, fabric clock
     - met
     - 169 ps at SS against 125 ps (12 of 114, AHB registers in the south channel)

The stacked buffers and the tree's detour through the channel are gone, and setup is better by
110 ps with a quarter of the failing endpoints. Two things got worse, and both come from this
session's changes. With the buffers off the input chains, four to five challenge inputs miss hold
by up to 13.4 ps: the ECO keeps the port nets over the partitions out of repair, and its hold
repair, which read those paths met at its estimate, does not see the difference. And with the tree
buffers moved out of the south channel, the registers that stay there (the core reset
synchronizer, the AHB registers by their pins) now take their clock from leaves in the spine over
long wires: the reset synchronizer 171 ps after the mean of the port registers, and on the fabric
clock 169 ps of spread. The channel tap of top-cts-6 is the change aimed at the first; the fabric
clock's channel registers want the same, or a placement that keeps them out of the channel, and
neither has been routed.

Own checks on this run's outputs (top-own-4, ``make own-checks``, run beside the sign-off run from
its parasitics stage): stitch-diff-top, scan shift through the 4 partition and 20 top chains,
scan-inert in func and bist, the four-state start, the SLVT share (0.9% flat) and the IR at
clock-tree cells (0.989%) pass. Flat timing fails: func at SS -199.7 ps on u_part2's scan output
to scan_out[8] (from -528.6 ps), hold -24.0 ps at SS on ch_data[6], and hold -47.5 ps at FF inside
the partitions as before. Flat clock skew fails: registers 870.8 to 1,130.3 ps at SS (795 to
1,134 ps before), and 654 ps between the top's clk_en register and a partition's entry gate (838
ps before).
