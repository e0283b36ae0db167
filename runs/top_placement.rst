Top placement at 1.0 GHz
========================

The first placement of ``cru_top`` (commit fd279f3, the partitions as abstracts of the placed
partition) ended at -308.7 ps of setup slack and -329 ns of TNS at the slow corner. A later
placement with a reworked top floorplan ended at -243.8 ps, TNS -146 ns. Its worst paths::

    u_combiner/u_rs_data/q[2]  -> rs_data[2]            -243.8 ps  (420 ps in one BUFx16f wire)
    u_tail_unit/u_ext_mul/out_tag[0] -> u_tail_unit/u_acc_s0/q[50]   -190.2 ps
    u_core_reset/stage[1]      -> ch_ready              -189.1 ps

The round-sum port registers sit at the spine centre and the pins on the north edge, about
290 um away over a partition, where no repeater can be placed. With 550 ps of output delay and
30 ps of uncertainty only 420 ps are left, and the placer's wire estimate (not M7's resistance)
gives one 420 ps wire. The tail unit adds the multiplier's output into its accumulators in the
same cycle as it decodes the output tag, which is too deep for 1 ns.

Planned fixes, not made yet: register the tail's multiplier output before the accumulators, time
the north and south pin nets with M7's resistance (set_wire_rc for those nets) and leave repeater
sites in the 12 um channel or move the port registers towards their edge, and register
``ch_ready`` instead of gating it with the reset stage. Until then the top misses the placement
target (worst slack at least -50 ps).
