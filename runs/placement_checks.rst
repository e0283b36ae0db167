Placement and floorplan checks
==============================

``scripts/check_placed.tcl`` and ``scripts/check_floorplan.tcl`` run in CI on the placed
partition (``make check-placed-part check-floorplan-part``). Both were first run on the
databases of part-place-2 and the first top placement.

check_placed failed on both real databases with supply pins on no net, for example::

    FAIL supply: 10588 SDFHx1_ASAP7_75t_L supply pins on no supply net, first chal_data_q\[100\]$_DFF_P_/VDD
    FAIL supply: 6782 BUFx2_ASAP7_75t_L supply pins ...

The scan swap and placement repair create cells after ``pdn.tcl`` ran ``global_connect``,
and ``check_power_grid`` sees only instances already on a net, so it passed. Both stages now
run ``global_connect`` before writing their database, and the check passes on part-place-3.

Each check was also run once on damaged copies of the database, made by scripts outside the
repository, and failed as it should:

.. list-table::
   :header-rows: 1

   * - damage
     - failing line
   * - SDC line naming a port that does not exist, one output delay removed
     - ``FAIL sdc: [WARNING STA-0366] port 'cmd_finished' not found.``, ``FAIL timing setup``
   * - macro moved over its neighbour, off the row grid, out of the core, left SUGGESTED
     - ``FAIL macros: ...g_shard\[2\]... overlaps ...g_shard\[1\]...`` and three more
   * - buffer with no supply
     - ``FAIL supply: 2 BUFx2_ASAP7_75t_R supply pins on no supply net``
   * - vias under one VDD M6 strap removed
     - ``FAIL supply: check_power_grid -net VDD: PSM-0069``
   * - shard 9 turned to MY
     - ``FAIL macros: u_table_bank/g_shard\[9\].u_sram/u_macro is MY, not R0``
   * - cmd_done moved to the top edge, chal_valid to M7
     - ``FAIL pins: cmd_done is on the top edge, not the bottom``
   * - maximum routing layer set to M7
     - ``FAIL layers: the flow routes to M7, the specification to M6``
   * - one scan link cut, 29 flops skipped, a chain ending on a synchronizer
     - ``FAIL scan: chain 2 ends on synchronizer first stage u_enable_sync/meta$_SDFF_PN0_``
   * - one SE pin moved to test_mode
     - ``FAIL scan: chain 3, SE of ... is not driven by scan_en``
   * - a buffer in a macro halo, the core shrunk
     - ``FAIL keep-outs: ...``, ``FAIL utilization: 57.8% is outside 45% to 55%``

Not held: the manufacturing grid (1 DBU in this kit, so that test cannot fail), the top's
utilization (no target), and whether the top's clock pins are at the centre of the south
edge. check_floorplan is 473 lines, most of it the scan trace through buffers and gates.
