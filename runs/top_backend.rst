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
