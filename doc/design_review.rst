Didcot-CRU design review
========================

The plan was reviewed against the requirements before design work, by readers who had no part in
it and worked concrete cases through it. Each row is a case that failed, with the change made to
the plan and the testbench run or sign-off check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 10 26 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With eight claims the last result beat is all element bits, so the claim-check error has
       nowhere to go.
     - moderate
     - Every result starts with a status beat marked by ``res_first``.
     - ``+test=errors``, ``+test=claims``
   * - 2
     - A descriptor of 11 elements is 5.5 beats, so after an odd claim count every table beat
       straddles two SRAM words, and the macros have no write mask.
     - moderate
     - Descriptors are padded to 12 elements (six beats).
     - ``+test=claims``
   * - 3
     - A descriptor beat brings two elements in a cycle to a memory that writes one.
     - minor
     - A one-element holding register in ``ld_if``, with ``ld_ready`` low for a cycle.
     - ``+test=claims``, ``+test=stalls``
   * - 4
     - Four partitions in lockstep gather four entries a cycle into a memory that writes one.
     - minor
     - ``job_seq`` gathers one partition at a time.
     - ``+test=workload``, ``+test=claims``
   * - 5
     - An expansion level built in place overwrites entries that are still to be read unless it
       is written from its highest word down.
     - note
     - The order is stated in the design specification.
     - ``+test=claims`` (round sums against the model)
   * - 6
     - A core reset in mid-fold clears ``clk_en`` first, the partition clock stops before the
       registered ``rst_n`` arrives, and ``part_ctrl`` carries its fold state into the next job.
     - serious
     - Every clock gate is forced open in reset, and the minimum reset length covers the reset
       pipeline and the gate.
     - ``+test=core_reset``, ``+test=both_resets``
   * - 7
     - A core reset between s_3(0) and s_3(2) makes the tree take the next job's s_1(0) as s_3(2)
       and a stale challenge as r_1, and the block then hangs waiting for a challenge. A reset in
       mid-load or mid-result does the same.
     - serious
     - ``ld_first``, ``rs_first`` and ``res_first`` mark the starts. After a core reset load beats
       are discarded until ``ld_first``, and an unexpected challenge is dropped with STALE_CHAL.
     - ``+test=core_reset``
   * - 8
     - In ``bist`` mode ``clk_en`` stays low with no job, so no partition macro is clocked and
       BIST fails on all 64.
     - serious
     - ``clk_en`` includes ``mbist_en``, and the SRAM wrappers' gates open for BIST.
     - ``+test=mbist`` on the RTL, and in gate simulation of the routed partition's final netlist
       within the top's RTL (sign-off gatesim, 69378ef, part-signoff-2 and part-signoff-3). In the
       top's own gate simulation every run passes, ``+test=mbist`` too (top-signoff-3 and
       top-signoff-4, after the partition's assertions were made to wait for the first reset in
       cc9fbad; in top-signoff-2 every run stopped at 2 ns on such an assertion)
   * - 9
     - With ``scan_en`` at 1 in the flow's constraints the clock gates pass no edge in OpenSTA, so
       shift hold is never repaired, although sign-off times it.
     - moderate
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and the sign-off modes set
       them by case analysis.
     - sign-off hold in ``shift`` at both corners, scan shift simulation
   * - 10
     - Stitching by location can end the fabric chain on the first stage of a ``cdc_sync``, which
       fails the crossing check.
     - moderate
     - The stitch never ends a chain there.
     - CI scan check, sign-off crossings
   * - 11
     - The fabric-side synchronizer stages reset to 0, so a read just after a fabric reset shows
       idle during a running job.
     - moderate
     - ``ahb_hreadyout`` stays low until the synchronizers have refilled.
     - ``+test=fab_reset``
   * - 12
     - A claim count of 0 gives no result beat, so the job never visibly ends, and 9 to 15 are
       undefined.
     - moderate
     - Both end the job with ERR_COUNT and a status beat alone.
     - ``+test=errors``
   * - 13
     - A split of 1.8% for the top and 0.6% for a partition lets an entry gate in the hot band see
       2.4% at virus power, against 1.6% for clock-tree cells.
     - serious
     - The levels share 1.6%, the top 1.1% and a partition 0.5%, locked as their IR limits, and
       bumps are fed under their pads.
     - closed on the routed levels (top-signoff-3). The clock-cell sum is the own check ``make ir-clock-cells``.
       On the placed databases at a default activity it read 3.31% at 1.25 x power, nearly all
       in the top grid, whose M8 and M9 straps then went from one pair every 50 um to one every
       10 um. Rerun on the placed top-place-4 it read 1.80% (top 10.9 mV, partition 1.7 mV). The
       top's own drop of about 11 mV at 1.25 x power is near its 1.1% share at 1.0 x, and sign-off
       IR passes on the routed partition alone (part-signoff-1, part-signoff-2). On the routed
       levels at 1.25 x virus power the clock-cell sum reads 2.206% (``make ir-clock-cells`` on
       top-signoff-2's power tables: 2.2 mV in a partition leaf buffer and 13.2 mV of the top grid
       on VSS), over the 2% limit, and sign-off IR at the top read 1.71% and 1.81% against 1.1%
       (top-signoff-2). With the top's M8 and M9 straps of each net every 50/9 um and feed points
       on the three straps under each pad, the clock-cell sum reads 0.989% (``make
       ir-clock-cells`` on top-signoff-3's power; the same on top-signoff-4's), and sign-off IR
       at the top reads 0.98% (VDD) and 1.09% (VSS) against 1.1% (top-signoff-3 and
       top-signoff-4), a thin margin on VSS
   * - 14
     - ``clk_en`` registered inside the partition could never reopen the gate behind it, and
       ahead of the partition's tree it would be clocked 150 to 300 ps early and fail the port
       register skew.
     - moderate
     - ``clk_en`` goes from a top register straight to the gate and is timed as a gating check
       against the clock pin.
     - sign-off gating slack and clocks at the partition, flat timing, ``+test=idle``
   * - 15
     - The 261 round-sum and challenge pins need more than the 250 M5 tracks of a 12 um channel,
       which must also carry repeaters and power.
     - moderate
     - North and south pins are on M7 over the partitions and run straight to the spine.
     - CI floorplan check (pin sides and layers), sign-off routing at the top. The unbuffered
       runs over the partitions leave up to 1.39 ns of slew at their spine-edge buffers and the
       challenge inputs 288.6 ps short of setup at SS (top-signoff-4), both open in
       signoff/pending
   * - 16
     - With the 4:1 selects at the channel mouth, 2,376 wires cross 55 um, 89% of the M3 and M5
       tracks.
     - moderate
     - The select is built along the channel, one 2:1 stage a macro row, so about 850 cross.
     - global-route overflow in CI and the run table, sign-off routing at the partition

A second reading of the fixed plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - A late challenge from a job aborted by a core reset is taken as r_1 by the next job.
     - serious
     - Round sums and challenges carry the job tag in bits 32t + 31, and only a challenge with
       the running job's tag is used.
     - ``+test=core_reset``
   * - 18
     - An AHB write met by a fabric reset is lost but answered OKAY.
     - moderate
     - The transfer is tracked through the reset and ends with ERROR after the refill.
     - ``+test=fab_reset``
   * - 19
     - The top's IR run has no stated load for the partitions.
     - moderate
     - Each partition's measured virus power is applied at its M6 pins (integration notes,
       section Power, and design specification, section Power grid and IR drop).
     - sign-off IR of cru_top (top-signoff-2); the own clock-cell sum applies the partitions' loads
   * - 20
     - The port delays have no stated clock reference.
     - moderate
     - Budgets count from the mean clock arrival at the port registers, and the chip's clock tree
       requirement is in the integration notes (section Clocks).
     - sign-off clocks and constraint checks

A reading of the floorplan change that moved the top macro pairs out of the spine centre (design
specification, section Block) found one more case.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - The change's reason said the tail unit alone uses the gathered-table macros, but
       ``res_if`` reads them for every result beat with unregistered read data, so with the pair
       at 430 um that path and its read request each cross about 380 um of the spine.
     - minor
     - The specification states the path. By estimate it closes within the cycle at SS
       (about 490 ps for the read, 450 ps for the request).
     - sign-off timing of cru_top (slack), not run yet on this floorplan
