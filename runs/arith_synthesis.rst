Extension multiplier at synthesis
=================================

The extension multiplier sets the clock of the whole datapath, so we timed it alone before
the partition existed. ``ext_mul`` was synthesized by ORFS at the slow corner (CORNER = WC,
empty ADDER_MAP_FILE, ``-noabc``) and timed in OpenSTA with a 1000 ps clock, 30 ps of
uncertainty and no wire load.

``base_mul`` never forms the 62-bit product. Because 2^31 = 1 mod p, each partial product
a b[j] 2^j is a rotated by j, so 31 rotated rows go into a carry-save tree whose top carry
wraps into bit 0, followed by one end-around-carry add. Three stages hold it at 1 GHz.

Worst register-to-register slack by stage, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - MULTS = 2
     - MULTS = 3
     - MULTS = 4
   * - operand register to first pre-adder
     - 317
     - 341
     - 361
   * - select, partial products, four carry-save levels
     - 302
     - 332
     - 361
   * - recombination tree
     - 404
     - 404
     - 409
   * - final add
     - 331
     - 336
     - 355

The Vt mix decided the setting that the flow kept:

.. list-table::
   :header-rows: 1

   * - setting (MULTS = 3)
     - worst slack
     - area
   * - RVT only
     - 167 ps
     - about 3,550 um2
   * - RVT and LVT
     - 332 ps
     - 3,546 um2
   * - ABC_AREA = 1, RVT and LVT
     - 379 ps
     - 4,926 um2

Cell counts of ``ext_mul`` alone were 20,605, 25,459 and 30,872 at MULTS = 2, 3 and 4, with
LATENCY of 10, 8 and 8 cycles. MULTS = 3 is kept: 2 misses the cycle limit and 4 gives the
same rate (ceil(9/4) = 3) for 5,400 more cells. Hold, placement, scan and the clock tree were
not part of this run. The unit test (tests/unit/run_ext_mul.sh) passed at all three values
and failed on two broken copies (one term's sign flipped, in_ready one cycle early).
