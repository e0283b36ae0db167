Didcot-CRU integration notes
============================

Didcot-CRU is delivered as a hard block of 536.856 x 604.800 um. It routes signals on M1 to M7 and
uses M8 and M9 for its power grid, so the chip routes nothing over it. Inside it four copies of the
partition ``cru_part`` stand around a horizontal spine of top logic, and every pin sits where its
data flow meets the spine. The pins, budgets and protocols are given in the Didcot-CRU design
specification and the Didcot-CRU interface specification. These notes add what the chip around
the block must provide.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 12 40

   * - pins
     - count
     - edge
     - layer
     - place
   * - ``ld_*``, ``res_*``
     - 520
     - west
     - M4, M6
     - the 80 um end of the spine, facing the NoC router
   * - ``rs_*``, ``ch_*``
     - 261
     - north
     - M7
     - 14 to 92 um either side of the edge's middle, over the north partitions (``rs_*`` west,
       ``ch_*`` east)
   * - ``ahb_*``
     - 83
     - south
     - M7
     - 14 to 92 um west of the edge's middle, over the south-west partition
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - 45
     - south
     - M7
     - ``scan_*`` and ``mbist_*`` 14 to 92 um east of the edge's middle, over the south-east
       partition; ``test_mode``, ``scan_en`` and ``mbist_en`` in the channel's mouth
   * - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``
     - 4
     - south
     - M7
     - at the mouth of the south channel, in the middle of the edge
   * - VDD, VSS
     -
     - top face
     - M9
     - straps across the block

The north and south pins lie over partitions, which stop at M6, and their wires run straight on
M7 to port registers in the spine. The pins keep 8 um clear of the 12 um channels, and the
flow closes M2 to M6 to the global router over the north channel and along the die's north and
south edges, where the partitions' obstructions leave a 1.06 um band: a net from a pin next to
a channel otherwise ran down the channel on M3 or M5 beside its neighbours, at about three times
M7's resistance and with most of its capacitance coupled to them (runs/top_backend.rst, port nets
off M7). The load and result pins are the only ones that enter between partitions.


Partitions
----------

Each partition is drawn as the north-west copy, with its spine edge at the bottom, and placed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - instance
     - quadrant
     - orientation
     - spine edge
   * - ``u_part0``
     - north-west
     - R0
     - bottom
   * - ``u_part1``
     - north-east
     - MY
     - bottom
   * - ``u_part2``
     - south-west
     - MX
     - top
   * - ``u_part3``
     - south-east
     - R180
     - top

Every partition pin is on M5 on the spine edge, with its clock pin at the middle of that edge.
Its supply pins are its horizontal M6 straps. The top's vertical M7 straps cross them in every
orientation, so each copy connects to the top grid wherever it sits. ``part_quarter`` is tied at
the top to the quadrant number, because a hardened block takes no parameter.


Clocks
------

``core_clk`` and ``fab_clk`` enter at the south centre and rise in the south channel to a root at
the spine centre. From there a balanced trunk drives the four partitions' clock pins and the
top's own registers, which are delayed to match the partitions' internal insertion delay. Skew
across the block must be at most 100 ps; the own flat check reads 720.8 ps between the top's
clk_en register and a partition's entry gate, and registers from 1,025.1 to 1,319.2 ps at SS
(top-own-6, open in signoff/pending). After routing, the ECO stage brings the port registers to
within 30 ps of their median arrival at the slow corner (delay cells ahead of early leaves, late
registers moved to a leaf near the median), so that they stay within 50 ps of the mean from which
the port budgets count; sign-off reads 49.8 ps at SS in func and 50.3 ps in bist, just over the
limit (top-signoff-10, open in signoff/pending).

Every port budget counts from the mean clock arrival at the block's port registers, not from the
clock pin. The chip's clock tree must therefore deliver ``core_clk`` so that these registers see
the clock at the chip's reference point. The insertion delay from the ``core_clk`` pin to the port
registers is reported for each corner from the final database and handed off with the views. The
chip balances its own tree to that delay, in the same way as for a sink of its own. The same rule
holds for ``fab_clk`` and the AHB port registers. In scan shift both clocks come from the tester
at 10 ns, where the 3,000 ps chain budgets leave ample room.

The two resets are asynchronous inputs. The chip may assert them at any time, and must release
them with their clocks running and hold them for the minimum lengths of the interface
specification (section Resets).


Modes
-----

The mode pins are static within a mode.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 25 25

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - ``core_clk``
     - ``fab_clk``
   * - ``func``
     - 0
     - 0
     - 0
     - 1.0 ns
     - 2.5 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 10 ns from the tester
     - 10 ns from the tester
   * - ``bist``
     - 0
     - 0
     - 1
     - 1.0 ns
     - 2.5 ns

A scan test holds ``test_mode`` at 1 throughout and drops ``scan_en`` for the capture cycles,
which run at the shift clock. The scan leaves every register in an arbitrary state, so both
resets must be applied before the block returns to ``func``.

To run memory BIST, raise ``mbist_en`` while no job is loaded (or with the core in reset) and
with both clocks running. When ``mbist_done`` rises, ``mbist_fail`` gives the result, and once
STATUS shows MBIST_DONE the BIST_FAIL registers name the failing macros. Lowering ``mbist_en``
before ``mbist_done`` rises abandons the run, and lowering it after returns the block to
``func``, ready for a load. The table contents are lost, which does not matter because a job loads
its own. The timing of ``mbist_en`` and the least time it must hold each level are given in the
interface specification (section Memory BIST).


Power
-----

The IR sign-off assumes VDD and VSS bumps, each on a 50 um grid over the block, with the VSS grid
offset by 25 um in x and y. That gives 132 VDD and 110 VSS bumps. The pad is assumed to be
16 x 16 um and to reach every M9 strap of its net under it. The top's M8 and M9 straps (1.76 um)
alternate between VDD and VSS every 2.78 um, so that each net has a strap every 50/9 um. A VSS
bump, 25 um or four and a half pitches from a VDD bump, therefore sits on a VSS strap, and every
pad covers three straps of its net. The sign-off IR run takes five feed points on each of those three straps under each
pad (signoff/cru_top.bumps.toml, written from the block's outline by scripts/bump_sources.py).
A chip with smaller pads, or a bump grid shifted against the block, must rerun the block's IR
with its own bump map.

The IR limit is shared between the levels, because their drops add. The top grid takes 1.1% and
each partition 0.5% at virus power (design specification, section Power grid and IR drop). In the
top's IR run each partition is a current load equal to its own measured power on the
``+test=virus`` run, with its SRAM allowance of 2.0 mW per 64x256 macro included. The load is
applied at the partition's M6 supply pins, as the partition's own IR run feeds them. The top's
IR result is accepted only when the four partitions' loads and the top's own cells and macros add
up to the total power of the block taken flat on the same run. The SRAM
allowances rest on typical-only views, so these powers are estimates.


Hand-off views
--------------

The Makefile builds every view from the final databases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - block and partition layouts
   * - LEF
     - block and partition abstracts, with the pins and layers above
   * - Liberty
     - block and partition timing models at the slow and fast corners
   * - netlist
     - final Verilog netlists of block and partition
   * - SPEF
     - parasitics of both levels at each corner
   * - SDC
     - constraints of both levels, one set for each mode
   * - clock report
     - insertion delay from each clock pin to its port registers, for each corner
   * - IR maps
     - static drop of each net at 1.25 times virus power, at both levels
   * - power
     - idle and full-load power with the activities they were taken on

Arcs through the SRAMs rest on their typical-only Liberty views, timed with a 10% derate, so those
figures in the block's Liberty are estimates.
