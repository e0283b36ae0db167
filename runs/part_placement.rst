Partition placement at 1.0 GHz
==============================

Synthesis
---------

The first synthesis of ``cru_part`` with LVT, RVT and SLVT cells came out at 36.8% SLVT,
over the 28% target. Synthesis now maps to LVT and RVT only, and placement repair may swap
critical cells to SLVT. The placed partition has no SLVT cell (48.2% LVT, 51.8% RVT).

The flow's synthesis gives 57,039 cells (16 macros, 5,294 flops, 35 clock gates) and
7,271 um2 of standard cells, against the estimate of 26,000 cells and 3,400 um2. The
outline was grown from 243 um to 262.44 um square to start at 48% (47.5% after synthesis,
48.1% after the scan swap, 49% placed).

First placement (commit a70aac1)
--------------------------------

Worst slack was -83 ps. The worst path ran from the product queue's read pointer through
22 cells into the fold and evaluate adders::

    u_queue/read_pointer -> u_queue/head mux -> u_fold adder -> u_fold/w_lo

The queue's head entry is now registered (``head_data``), and the package's serial
add-then-subtract was replaced by ``qm_adder``, a modulo-p add or subtract in one adder
delay.

Later placements
----------------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - TNS
     - hold WNS (FF, ideal clocks)
     - utilization
   * - part-place-1 (a70aac1)
     - -83 ps
     - not recorded
     - not recorded
     - 49%
   * - part-place-2 (fd279f3)
     - +16.2 ps
     - 0
     - +15.2 ps
     - 48%
   * - part-place-3 (706497d)
     - +49.4 ps
     - 0
     - +15.2 ps
     - 49%

Remaining worst paths at part-place-2 were ``u_queue/head_data[127]`` into ``u_fold/w_lo``
(17 levels, with a 100-load AND2 costing 160 ps) and a table read register into the
multiplier's operand register through ``u_eval/u_e_diff`` (17 levels).

The flow's own SDC leaves ``scan_en``, ``test_mode`` and ``mbist_en`` free. Timed as 1 ns
paths, the 5,600-load ``scan_en`` net failed by 2.4 ns at the clock gates' SE pins, and still
by 313 ps after repair. It now has a ten-cycle setup multicycle in the flow SDC alone, since
these pins change only in shift mode, whose clocks are 10 ns. The sign-off SDCs hold them
by case analysis.

Not run yet: clock tree, hold repair, routing. Hold at the macros' write-data pins is only
+12 ps with ideal clocks, so hold buffers are expected there after the tree is built.
