Top placement at 1.0 GHz
========================

The first placement of ``cru_top`` (commit fd279f3, the partitions as abstracts of the placed
partition) ended at -308.7 ps of setup slack and -329 ns of TNS at the slow corner. A later
placement with an intermediate floorplan (its scripts were superseded by those of top-place-3) ended
at -243.8 ps, TNS -146 ns. Its worst paths::

    u_combiner/u_rs_data/q[2]  -> rs_data[2]            -243.8 ps  (420 ps in one BUFx16f wire)
    u_tail_unit/u_ext_mul/out_tag[0] -> u_tail_unit/u_acc_s0/q[50]   -190.2 ps
    u_core_reset/stage[1]      -> ch_ready              -189.1 ps

The round-sum port registers sit at the spine centre and the pins on the north edge, about
290 um away over a partition, where no repeater can be placed. With 550 ps of output delay and
30 ps of uncertainty only 420 ps are left, and the placer's wire estimate (not M7's resistance)
gives one 420 ps wire. The tail unit adds the multiplier's output into its accumulators in the
same cycle as it decodes the output tag, which is too deep for 1 ns.

Third placement (top-place-3)
-----------------------------

The floorplan was redrawn on the 262.44 um partition: die 536.856 x 564.840 um, column channel
11.976 um, spine 39.96 um, the east column placed so that the mirrored copies' M5 pins land on
the top's tracks, the four top SRAMs in two facing pairs at the spine centre, and scan_en,
test_mode and mbist_en moved into the south channel beside the clocks (from the south edge the
fabric-side scan enable paths failed by 571 ps). Routability-driven placement at a density of
0.5 then repair at the slow corner gave:

.. list-table::
   :header-rows: 1

   * - measure
     - top-place-1
     - top-place-3
   * - worst setup slack
     - -308.7 ps
     - -157.9 ps
   * - total negative slack
     - -329 ns
     - -47.8 ns
   * - worst setup slack with wire delay removed
     - not measured
     - +19 ps
   * - global-route overflow
     - not routed
     - 192,905 (M2 102,044, M4 48,964, M3 22,910, M6 14,418)
   * - placed cells, with taps
     - not recorded
     - about 69,100 (3.3% SLVT)

The spine overflows horizontally at its middle, and the router pushes nets over the partitions,
which have no horizontal capacity left for the top. A trial with an 80 um spine, on an earlier
267.84 um partition, cleared the spine and the channel (worst slack -166 ps, TNS -8.1 ns,
11.5k of overflow left on the north and south pin nets), which says that a 40 um spine cannot
hold 53,782 cells of top logic. With wire delay removed the top still has only +19 ps, so the
combiner's and the tail unit's adder paths must be pipelined whatever the spine.

Noted in the constraints: the flow SDC's core-to-fabric set_max_delay also bounds scan_en,
test_mode and mbist_en to the fabric flops' scan enables, in place of their ten-cycle
multicycle. It passes (+44 ps) only because those pins now sit in the south channel.

Planned fixes, not made yet: register the tail's multiplier output before the accumulators, time
the north and south pin nets with M7's resistance (set_wire_rc for those nets) and leave repeater
sites in the 12 um channel or move the port registers towards their edge, and register
``ch_ready`` instead of gating it with the reset stage. Widen the spine towards 80 um (which grows the block) or cut
the top's logic, and pipeline the combiner's beat fan-out and the add after the gathered-table
read. Until then the top misses the placement target (worst slack at least -50 ps).

Fourth placement (top-place-4)
------------------------------

The top's own logic was cut to 43,973 cells (40,790 without buffers and ties) by giving the tail
unit's multiplier one base multiplier, its adder paths and ``ch_ready`` were registered, and the
challenge now lands in a plain input register beside the pins before anything is decided on it
(one more cycle of challenge latency, three of the five allowed). The spine was widened to 60 um
(block 536.856 x 584.820 um), the M8 and M9 straps go every 10 um, and after global placement the
flow moves each north port's buffer, inverter and register to the spine's north edge under its
pin. The partitions are still the placed partition's abstracts. On 4 cores, synthesis and
placement of the top take about 15 minutes and its global route 8.

.. list-table::
   :header-rows: 1

   * - measure
     - top-place-3 (40 um)
     - spine 60 um, registers where placed
     - top-place-4 (60 um, north ports moved)
   * - worst setup slack, placement estimate
     - -157.9 ps
     - -129.2 ps
     - -56.0 ps
   * - worst setup slack, global-route estimate
     - not measured
     - -216.0 ps
     - -428.3 ps
   * - global-route overflow
     - 192,905
     - 16,529
     - 23,825

At the placement estimate only the challenge inputs miss, by up to 56 ps, on a 265 um run over a
partition that the estimate times at the average wire's resistance (32 ohm/um against M7's 12.5)::

    ch_data[127] -> u_chal_if/raw_data[126]          -56.0 ps
    ch_valid     -> u_chal_if/raw_offered            -52.5 ps

At global route the round-sum outputs miss badly. Their last buffer drives 84 fF to the pin with a
1.9 ns edge, because the router takes most of these nets over the partition on M3 and M5, where
the partition's abstract leaves no capacity, instead of on M7: 7,983 of the overflow is vertical
over the north-west partition between x = 175 and 200 um, in gcells of zero capacity. M7 itself is
2.6% used. The rest of the overflow is at the spine's middle (4,263) and at the north edge (7,900).

The top therefore still misses the placement target (worst slack at least -50 ps). What limits it
is the layer the router gives the north pin nets. Keeping them on M7 over the partitions (a layer
range for those nets, or routing them first) is the next fix; the spine's own overflow is a
quarter of what it was at 40 um.

Fifth placement (top-place-5): the router's layer range
--------------------------------------------------------

Probes on copies of the top-place-4 database, with only the 393 north and south port nets kept,
found why the router gave those nets no vertical capacity over the partitions. The global router
blocks its top routing layer over a block whose obstructions reach the layer just below it, so
with M2 to M7 as the signal range and the partitions' abstracts obstructing M1 to M6, every M7
track over the partitions had zero capacity. Taking the M7 straps and their vias out changed
nothing (19,823 overflow against 19,801); ending the range at M8, with M8 given no capacity,
left 5,641 and none of it vertical. Over a partition the router still keeps only half of M7 (its
rule for a transition layer), so M7 takes no further derating. The fix sets
``set_routing_layers -signal M2-M8`` with M8 at an adjustment of 1.0 and M7 at 0, in the placement,
route and ECO stages, and detailed routing is held to M2 to M7. The router's other derating
meant that a port net ripped up elsewhere often went round through the channel (one round-sum net
took about 600 um instead of 265), and repair put the challenge inputs' wire buffers in the
channel, so the port chains are stacked under their pins again after repair.

Run on the routed partition's views (one corner a session), at 4 threads:

.. list-table::
   :header-rows: 1

   * - measure
     - top-place-4
     - top-place-5
   * - worst setup slack, placement estimate
     - -56.0 ps
     - -141.3 ps (TNS -17.1 ns)
   * - worst setup slack, global-route estimate
     - -428.3 ps
     - -310.7 ps (TNS -6.1 ns)
   * - global-route overflow
     - 23,825
     - 4,366 (M6 2,630, M4 1,197, M2 499)

The overflow left is the spine's own and the south (AHB and scan) nets along the bottom edge. The
worst paths at global route are challenge inputs::

    ch_data[32] -> u_chal_if/raw_data[32]    -310.7 ps   (59.7 fF on the pin, 430 ps; six buffers after it)
    ch_data[39] -> u_chal_if/raw_data[39]    -209.6 ps
    rs_data[50] (output)                     -175.8 ps
    ch_valid path to u_chal_if/awaited       -128.8 ps

The input's 59.7 fF is about 400 um of wire, so the router still detours some port nets; a
straight 265 um run on M7 is 39 fF, which the port's BUFx2 driver would take in about 250 ps.

Sixth placement (top-place-6): a row strip at the north pins
-------------------------------------------------------------

A 5.4 um strip of rows was added above the north partitions (block 536.856 x 590.220 um) and the
north port chains were moved into it, under their pins, so that the 265 um run would fall in a
register-to-register path. The challenge inputs then met the port budget, but the round-sum
outputs got worse: their port register (``u_combiner/u_rs_data``) also feeds the combiner's s2
operand select and the register that keeps s0 and s2, so it cannot leave the spine, and only its
output buffers moved, which put the whole run and a sideways detour in the output path
(``rs_data[20]`` -358.1 ps at global route, TNS -67.8 ns, overflow 5,820). The plan places the port
registers in the spine, so the strip was dropped; top-place-5's floorplan stays.

The top still misses the placement target (worst slack at least -50 ps). Its best figure is
top-place-4's -56.0 ps at the placement estimate, and -310.7 ps at global route (top-place-5).
What limits it is the 265 um run of each north port net over a partition inside the port's
450 ps: the router does not keep every such net straight on M7, and nothing can be placed on the
way. Routing those nets first, or as straight M7 wires drawn before global routing, is what
remains to try.

Seventh placement (top-place-7): a lower density
------------------------------------------------

The top's global route after the tree leaves its overflow at the spine centre and in the south
channel (runs/top_backend.rst). To see whether the placer's packing there is the cause,
top-place-5's flow was run with the global placement density at 0.35 in place of 0.50 (a copy of
place.tcl with that one change, 4 threads, same views):

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-5 (0.50)
     - top-place-7 (0.35)
   * - setup, placement estimate
     - -141.3 ps, TNS -17.1 ns
     - -209.2 ps, TNS -16.8 ns
   * - hold, placement estimate
     - -123.8 ps
     - -132.9 ps
   * - overflow at global route
     - 4,366
     - 4,515
   * - setup at global route
     - -310.7 ps
     - -247.8 ps, TNS -10.6 ns

Spreading the cells did not lower the overflow, so the spine's congestion comes from the wires
that meet at its centre (the partitions' buses to the combiner and the tail unit), not from the
cells' packing, and the density stays at 0.50. The change was not committed to place.tcl.
