Didcot-CRU design specification
===============================

Didcot-CRU reduces up to eight opening claims on multilinear polynomials to evaluations at one
common point. Claim i brings a point z_i of nine coordinates, a value v_i, a batching weight w_i
and a table P_i of 512 entries over the hypercube {0,1}^9. The block runs nine rounds of sumcheck
over ::

   g(x) = sum_i w_i eq(z_i, x) P_i(x),     eq(z, x) = prod_j (z_j x_j + (1 - z_j)(1 - x_j))

It sends each round polynomial to the prover chip's reduction tree, which keeps the transcript and
answers with a challenge. After round 9 the block returns P_i(r) for every claim at the common
point r = (r_1, ..., r_9). The chip carries 16 of these blocks.

The block is built in ASAP7 for 1.0 GHz at the slow corner (0.63 V, 100 C). It is four copies of
one hardened partition (``cru_part``), each holding a quarter of the hypercube, placed around a
spine of top logic (``cru_top``). Everything seen at the pins and registers is given in the
Didcot-CRU interface specification, and the rules for the chip around the block in the Didcot-CRU
integration notes.


Arithmetic
----------

All values are elements of QM31, the degree-4 extension of F_p with p = 2^31 - 1. We build it in
two steps, CM31 = F_p[i]/(i^2 + 1) and QM31 = CM31[u]/(u^2 - (2 + i)). An element is four base
values (a0, a1, b0, b1) standing for (a0 + a1 i) + (b0 + b1 i) u. Base values are canonical
(0 to p - 1). The block does not check its inputs for this, and a job with a non-canonical input
has an undefined result. Every value the block outputs is canonical.

Element formats
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - format
     - bits
     - base value k (a0, a1, b0, b1 for k = 0 to 3)
     - other bits
   * - bus and memory
     - 128
     - [32k+30:32k]
     - bit 32k+31 is zero, except on the round-sum and challenge ports, where it carries the job tag
   * - packed (``cru_pkg::qm_t``)
     - 124
     - [31k+30:31k]
     - none

Every port and every SRAM word uses the bus format, and the datapath uses the packed one.
``qm_from_bus`` and ``qm_to_bus`` in ``cru_pkg`` convert between them. For example the element
(1 + 2i) + (3 + 4i) u is ``128'h00000004_00000003_00000002_00000001`` on a bus.

Products
~~~~~~~~

An extension product splits each operand into two CM31 halves, x = x0 + x1 u and y = y0 + y1 u,
and uses Karatsuba at both levels::

   T0 = x0 y0     T1 = x1 y1     T2 = (x0 + x1)(y0 + y1)
   x y = (T0 + (2 + i) T1) + (T2 - T0 - T1) u

   (a + b i)(c + d i):   t0 = a c   t1 = b d   t2 = (a + b)(c + d)
                         result = (t0 - t1) + (t2 - t0 - t1) i

   (x + y i)(2 + i) = (2x - y) + (x + 2y) i

So an extension product is nine base products and some additions. The multiplication by 2 + i
needs no multiplier. A base product is 31 x 31 bits reduced mod p. Because 2^31 = 1 mod p, the
partial product of bit j is the multiplicand rotated left by j, so the 31 rows are summed with
carries that wrap from bit 30 into bit 0, and an end-around carry finishes it.
Halving, which the running claim needs, adds p to an odd value before the shift.


Job flow
--------

A job is loaded, runs on its own apart from the challenges, and ends with a result. Only one job
is in the block at a time.

Load
~~~~

The load stream brings a header beat with the claim count c, then six descriptor beats a claim
and 256 table beats a claim, two elements a beat. A descriptor is z_i0 to z_i8, v_i, w_i and a
pad element, so that every table beat is exactly one lo/hi word whatever c is. Descriptors go to
the top's descriptor memory, one element a cycle. Table beats go to the partition that owns them.
Table entry x has bits x8 to x0, and partition q holds the entries with x >> 7 = q (so x7 = q[0],
x8 = q[1]). Its word a holds the pair (2a, 2a + 1) of its quarter, with x0 selecting lo or hi. A
count of 0 or above 8, or a load whose length disagrees with the header, ends the job with an
error. The job starts once the last beat is in and CTRL.ENABLE is set.

Expand
~~~~~~

Each partition builds E_i(x) = w_i eq(z_i, x) over its quarter for every claim, in the E macro of
claim i. With f(z, b) = z for b = 1 and 1 - z for b = 0 ::

   E_i(x) = w_i f(z_i7, q[0]) f(z_i8, q[1]) prod_{j<7} f(z_ij, x_j)

The start value w_i f(z_i7, q[0]) f(z_i8, q[1]) takes two products. The expansion then binds x6
first and x0 last. At each level an entry e gives the new pair 2e + 1 = e z and 2e = e - e z, one
product a pair, so the seven levels take 1 + 2 + ... + 64 = 127 products. The new pair is word e of
the next level, so every level writes whole words, and the last one leaves the lo/hi pairs over
x0. All levels live in the same macro. Each level is written from its highest word down, because
new word e overwrites old word e, whose entries feed the new words 2e and 2e + 1 and have been
read by then. The claims are interleaved level by level, which keeps the
multiplier busy while a short level waits for its previous level.

Rounds 1 to 7 in the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round k binds x_{k-1} to the challenge r_k. The round polynomial ::

   s_k(X) = sum over the remaining hypercube of sum_i E_i(X, rest) P_i(X, rest)

has degree 2, and the block sends s_k(0) and s_k(2). The tree recovers s_k(1) as C - s_k(0) from
the running claim C. For a pair (lo, hi) over the variable being bound ::

   E(0) P(0) = lo_E lo_P
   E(2) P(2) = (2 hi_E - lo_E)(2 hi_P - lo_P)
   fold:      lo + r (hi - lo)

Round 1 is an evaluate pass over all 64 words. Each later pass folds every table with the last
challenge and evaluates the next round on the folded pairs in the same pass. Word b of a folded
table is written from old words 2b and 2b + 1, which have both been read by then, so the tables
halve in place. The two new entries of word b are a pair over the next variable, which the same pass
evaluates. Each partition sends its s(0) and s(2) to the combiner, which adds the four and sends the
totals on the round-sum port. The last partition pass folds with r_7 and leaves one entry a table in
word 0.

Gather
~~~~~~

The 4 x 16 single entries go to the top's gathered-table memory, one partition at a time, because
that memory writes one element a cycle and the partitions run in lockstep. A partition sends its 2c
entries in 2c consecutive cycles a fixed time after its command, so the sequencer issues the
gather commands 2c cycles apart and the entries of the four partitions arrive back to back.

Rounds 8 and 9 at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The tail unit runs the last two rounds on the gathered entries with its own ``ext_mul``, first on
the pairs over x7 (quarters 0 and 1, 2 and 3), then, after folding with r_8, on the pair over x8.
It folds with r_9 last, which leaves E_i(r) and P_i(r). The gathered entry of table t (0 for E_i,
1 for P_i) from quarter q is at address 16q + 2i + t. Folded entries go to fresh addresses of the
same memory rather than over their inputs, 64 + 4i + 2 x8 + t after round 8 and 96 + 2i + t after
round 9. The result beats read P_i(r) from 96 + 2i + 1.

The tail's ``ext_mul`` has a single base multiplier (MULTS = 1), so it takes one product every 9
cycles with a latency of 14, and the tail runs in 9-cycle slots. A slot reads its entries one a
cycle and forms the operands as they arrive: two reads for an s(0) product, a fold or a check
product, and four for an s(2) product (E lo, E hi, P lo, P hi, giving 2 hi - lo for each table).
Each read goes into a register behind the memory, doubled on the way in if it is a hi entry of an
evaluation, and one subtractor between registers forms hi - lo or 2 hi - lo. The next slot starts
reading once the product has been issued. A product comes back into a register first, and the
adder behind it adds it to its accumulator or, for a fold, to the lo entry that waited in a
two-entry queue. A folded entry is written in the next cycle, ahead of any read.

The fold with r_8 runs straight into the round 9 evaluation, and the fold with r_9 into the check
products, without draining the multiplier. A slot of these second passes reads entries that the
fold before it writes, two for each of its slots in address order, and it starts its reads only
once they are written. Such a slot therefore issues no earlier than 21 cycles after the fold
product that writes its last entry (23 for an s(2) slot with four reads). With eight claims no
slot ever waits. With one claim the last slot of round 9 waits 5 cycles, and with one or two
claims the last check slot waits 3.

The two products of each claim update (section Running claim and its check) take the multiplier
ahead of the tail. After r_8 and after r_9 the first is requested 9 cycles after the challenge
is accepted and the second 16 cycles after the first is issued, which puts them in the second and
the fourth slot after the challenge.

Running claim and its check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The combiner keeps the claim that the next round must meet. It starts from C = sum_i w_i v_i.
After r_k arrives, with s0 = s_k(0), s1 = C - s0 and s2 = s_k(2) ::

   c = (s0 - 2 s1 + s2) / 2      b = s1 - s0 - c      C = s0 + r_k (b + c r_k)

After round 9 it compares C with sum_i E_i(r) P_i(r), and a mismatch sets ERR_CHECK. This is the
only use of the values v_i. The combiner's products (C_0 and two a round) share the tail unit's
multiplier, which is otherwise idle until round 8.

Results
~~~~~~~

The result is a status beat (job count, claim count, error bits and the final claim) followed by
P_i(r) for the claims of the job, two a beat. A job that ends with a count or length error sends
the status beat alone.


Units
-----

Partition units
~~~~~~~~~~~~~~~

``part_ctrl`` takes the top's commands and runs one pass at a time. It generates the read and
write addresses of the sixteen table macros, issues products to the multiplier with the claims
interleaved, and pulses ``cmd_done`` when the pass's last write and sums are out.

``eq_expand`` buffers the descriptor elements in the order the expansion uses them and forms the
operands of the start values and of each level (e and z).

``round_eval`` forms the 2 hi - lo operands of an evaluation and accumulates s(0) and s(2) over
every claim and pair of the pass.

``fold_unit`` finishes lo + r (hi - lo), pairs two folded entries into a word and writes it back.
The same result stage finishes expansion pairs and hands evaluation products to the accumulators.

``ext_mul`` holds MULTS ``base_mul`` instances and accepts one extension product every
ceil(9 / MULTS) cycles, with a fixed latency of at most 12 cycles at MULTS = 3 (8 in the
partition, 14 at MULTS = 1 in the tail unit). ``base_mul`` is fully pipelined, with no stage
longer than about 600 ps of logic at the slow corner.

``table_bank`` holds the sixteen ``sram_64x256`` wrappers, E_i at index i and P_i at index 8 + i
(``u_table_bank.g_shard[N].u_sram.u_macro``), the shared write bus and the two 8:1 claim
selects. Each channel selects with a chain of 2:1 stages, one a macro row, and the band finishes
the selection. Read data passes the select and is registered within its read cycle.

``part_bist`` compares read words against the BIST background and keeps a sticky fail bit for
each macro.

``clock_gate`` wraps ``ICGx1_ASAP7_75t_R``. One sits at the partition's clock entry, others gate
register banks and every macro clock.

Top units
~~~~~~~~~

``ld_if`` holds the load port registers, decodes the header, checks the framing, writes the
descriptor memory and routes table words to the partitions. A descriptor beat carries two
elements, so its beat register holds it for a second cycle while the first is written, and
``ld_ready`` is low for that cycle after each descriptor beat but the sixth of a claim, whose
second element is the pad and is not written. ``ld_ready`` is also gated by the ``mbist_en`` pin
itself, because the synchronized mode follows the pin two edges late and refills from 0 after a
core reset.

``res_if`` sends the status beat and the result beats from the gathered-table memory.

``job_seq`` steps the job through its phases, broadcasts the partition commands, feeds the
descriptor elements, gathers one partition at a time and drives each partition's ``rst_n`` and
``clk_en``. It also holds the job status and the job count. CTRL.TAG reaches it through
``cdc_sync`` like ENABLE, and ENABLE is delayed one more core cycle, so a TAG written together
with ENABLE has settled by the time the job starts and samples it. A job's end flips a toggle that ``ahb_regs`` turns
into IRQ.DONE. Only a reset of both domains clears the toggle, because a core reset alone must
neither lose an end that is still crossing nor make a false one.

``combiner`` adds the four partitions' round sums, tags and sends them, and keeps the running
claim and its check. Its one adder is pipelined. A step loads two operand registers from
one-hot selects that are registered with the step, and the next cycle adds and writes the result,
either to a destination register or straight back into the first operand for a step that needs
it at once. A round total takes three steps, so s_k(0) is on ``rs_*`` five cycles after the last
of the four s(0) beats is in, and s_k(2) six cycles after s_k(0) is accepted. The port register
``u_rs_data`` is the last flop before ``rs_data``.

``chal_if`` registers every challenge at the port, decides whether it is awaited and carries the
job tag, and fans it out to the four partitions. Other challenges are dropped and reported.
``ch_ready`` comes straight from a register.

``tail_unit`` runs rounds 8 and 9 with its own ``ext_mul`` at MULTS = 1, shared with the
combiner.

``ahb_regs`` is the AHB-Lite slave on the fabric clock. The flip-flops that track a transfer
through a fabric reset, so that it ends with ERROR, are not reset and look at the raw ``fab_rst_n``
pin rather than the synchronized reset, so a transfer taken after the pin rises completes
normally.

``cdc_sync`` is the two-flip-flop synchronizer used for every crossing. ``mbist_ctrl`` runs
March C- on all 68 macros. ``reset_sync`` releases each domain's reset. ``sram_128x64`` wraps the top's macros like the
partition's wrapper.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 54

   * - memory
     - macro
     - count
     - contents
   * - table shards
     - fakeram7_64x256
     - 16 a partition, 64 in all
     - E_i and P_i of claims 0 to 7, 64 lo/hi words each
   * - descriptors
     - fakeram7_128x64
     - 2 (``u_desc_lo``, ``u_desc_hi``)
     - bits [63:0] and [127:64] of each element, at address 16 x claim + element (0 to 10)
   * - gathered tables
     - fakeram7_128x64
     - 2 (``u_gather_lo``, ``u_gather_hi``)
     - the 64 gathered entries (0 to 63) and the tail unit's folded entries (64 to 111)

Every macro sits behind a wrapper that holds its clock gate, the BIST input multiplexer and the
macro instance ``u_macro``. The gate opens for an access, for BIST and during reset. The kit ships
no behavioural model of either macro, so the testbench has its own. Their Liberty views are
typical only, so the read time (218 ps clock to output, timed with a 10% derate) and the macro
power are estimates.


Schedule and cycle budget
-------------------------

The cycle limit is 17,000 core cycles for a job of eight claims, counted as the interface
specification defines job cycles (section Cycle figure), so challenge waits and back-pressure are
not counted. At MULTS = 3 a partition's multiplier takes one extension product every 3 cycles, and
most of the budget is set by the number of products a partition issues. The four partitions run
the same passes in lockstep. The tail unit's multiplier takes one product every 9 cycles, which
costs 648 cycles over its 108 products against 3 cycles a product.

.. list-table:: Products a partition at c = 8
   :header-rows: 1
   :widths: 18 16 36 14 16

   * - pass
     - command
     - products
     - cycles at 3 a product
     - measured
   * - expand
     - OP_EXPAND
     - 8 x (2 + 127) = 1,032
     - 3,096
     - 3,117
   * - round 1
     - OP_EVAL
     - 8 x 64 pairs x 2 = 1,024
     - 3,072
     - 3,087
   * - round 2
     - OP_FOLD_EVAL
     - 16 x 64 + 8 x 32 x 2 = 1,536
     - 4,608
     - 4,623
   * - round 3
     - OP_FOLD_EVAL
     - 16 x 32 + 8 x 16 x 2 = 768
     - 2,304
     - 2,319
   * - round 4
     - OP_FOLD_EVAL
     - 16 x 16 + 8 x 8 x 2 = 384
     - 1,152
     - 1,167
   * - round 5
     - OP_FOLD_EVAL
     - 16 x 8 + 8 x 4 x 2 = 192
     - 576
     - 591
   * - round 6
     - OP_FOLD_EVAL
     - 16 x 4 + 8 x 2 x 2 = 96
     - 288
     - 303
   * - round 7
     - OP_FOLD_EVAL
     - 16 x 2 + 8 x 1 x 2 = 48
     - 144
     - 159
   * - fold with r_7
     - OP_FOLD
     - 16 x 1 = 16
     - 48
     - 62
   * - gather, four partitions
     - OP_GATHER
     - none
     - 64, one entry a cycle
     - 71
   * - total
     -
     - 5,096
     - 15,352
     - 15,499

A fold pass makes one product for every new entry of the sixteen tables, and an evaluation two for
every pair of each claim. The measured column is taken from the ``+test=workload`` run. Each pass
takes its issue cycles and 14 to 21 more to drain. The gather takes 16 cycles a partition, with the
commands 16 cycles apart, and 7 more for the last entries to reach the memory.

The tail unit then runs three bursts, each from its start to its last sum, at 9 cycles a slot:

.. list-table:: Tail unit at c = 8
   :header-rows: 1
   :widths: 46 22 16 16

   * - burst
     - products
     - cycles at 9 a product
     - measured
   * - round 8 evaluation
     - 32
     - 288
     - 301
   * - fold with r_8, round 9 evaluation, update after r_8
     - 32 + 16 + 2 = 50
     - 450
     - 463
   * - fold with r_9, check products, update after r_9
     - 16 + 8 + 2 = 26
     - 234
     - 247
   * - total
     - 108
     - 972
     - 1,011

Each burst ends with a drain of 13 cycles from its last issue (14 in the multiplier, one into the
accumulator, and the pass end). A fold runs into the pass after it without a drain (section Rounds
8 and 9 at the top). The whole job adds up as follows.

.. list-table:: Whole job at c = 8
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - estimate
     - measured
   * - partition passes and the gather (above)
     - 15,352
     - 15,499
   * - tail unit (above)
     - 972
     - 1,011
   * - the rest: the start, the round sums to the port and the challenges back in each of the
       nine rounds, the check, the status beat and four result beats (the drains of the passes
       are in the measured figures above)
     - about 140
     - 143
   * - total
     - about 16,460
     - 16,653

The running claim's updates for rounds 1 to 7 and C_0 overlap the partition passes and cost
nothing. An update has its claim about 40 cycles after the challenge, well inside the partition
pass that follows it at any claim count. The measured job leaves a margin of 347 cycles (2.0%). It
holds only because every pass keeps its multiplier issuing with a single drain at its end. One
lost slot a word in round 1 alone (512 words) would cost 1,536 cycles, and one lost tail slot
costs 9.

.. list-table:: Job cycles and tail round latencies, measured by the bench
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - claims
     - job cycles
     - r_7 to s_8(0)
     - r_8 to s_9(0)
     - r_9 to the status beat
   * - 1
     - 2,443
     - 91
     - 96
     - 69
   * - 2
     - 4,448
     - 141
     - 145
     - 96
   * - 4
     - 8,500
     - 241
     - 253
     - 147
   * - 8
     - 16,653
     - 441
     - 469
     - 255

Number of multipliers
~~~~~~~~~~~~~~~~~~~~~

The multiplier count MULTS may be 1 to 4, and each level takes the smallest value that meets the
cycle limit. The partitions use 3. With 2 the interval is ceil(9/2) = 5 cycles, so their 5,096
products alone would take 25,480 cycles, far over 17,000. With 4 the interval is ceil(9/4) = 3,
the same as with 3, so the fourth multiplier gives no faster rate and costs 30,872 cells in
``ext_mul``. At 3 the nine base products of a product fill three cycles exactly.

The tail unit uses 1. It makes only 108 products a job at eight claims (32 + 32 + 16 + 16 for
rounds 8 and 9, 8 for the check, 4 for the updates after r_8 and r_9), which take 972 cycles at
an interval of 9, 540 at 5 and 324 at 3. At MULTS = 3 the job measured 16,019 cycles, but the
tail's ``ext_mul`` was 26,216 cells, half of the top. At MULTS = 1 it is 15,972 cells and the job
measures 16,653 cycles, 2.0% under the limit. That margin needs the two schedule changes above,
the gather commands sent back to back (18 cycles) and the folds running into the passes that
read them (about 20 cycles). MULTS = 2 would leave about 4.7% of margin, but its ``ext_mul``
(20,605 cells when synthesized alone) would put the top at about 45,400 logic cells, over its
bound of 45,000.

.. list-table:: Cell counts at synthesis (slow corner)
   :header-rows: 1
   :widths: 30 16 20 34

   * - level
     - estimate
     - measured
     - of which ``ext_mul``
   * - partition, MULTS = 3
     - 26,000
     - 57,039
     - about 25,500
   * - top, its own cells, tail at MULTS = 3
     - 15,000
     - 53,774
     - 26,216
   * - top, its own cells, tail at MULTS = 1
     - 15,000
     - 43,973
     - 15,972

Each ``ext_mul`` holds its 31 x 31 multipliers, which sum rotated partial products in carry-save
trees, the operand registers and two levels of Karatsuba pre-adders, and the recombination of
nine products into each output lane, all pipelined for 1.0 GHz at the slow corner. In the
partition that is about half the cells, far more than the estimate allowed for it. The counts are
what the function needs. Nothing was padded and nothing was cut to meet the estimates, and the
partition stays below 1.5 times the specification's 52,000, the bound of the sign-off size check.
The top has 40,790 logic cells (buffers and ties aside) against its bound of 45,000. The count
measured at each synthesis is recorded in the run records (runs/).


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - clock
     - port
     - period
     - domain
   * - core
     - ``core_clk``
     - 1.0 ns (func, bist), 10 ns (shift)
     - everything but the AHB slave
   * - fabric
     - ``fab_clk``
     - 2.5 ns (func, bist), 10 ns (shift)
     - ``ahb_regs`` and its side of the synchronizers

The clocks are asynchronous. Only control and status cross, each bit through ``cdc_sync``, and the
job count as a Gray code. Crossings are bounded by a 1.0 ns maximum delay. Setup uncertainty is
30 ps and hold uncertainty 8 ps in every mode.

Each domain has its own reset pin, asserted asynchronously and released through ``reset_sync``.
All logic behind it uses synchronous reset, because ASAP7 has no scan flip-flop with an
asynchronous reset. A clock gate would stop that reset from reaching its registers, so every gate
is forced open while its domain is in reset. The minimum reset lengths and what each reset does
are given in the interface specification (section Resets).

The core clock enters at the south centre and rises to a root at the spine centre. A balanced
trunk drives four equal branches to the partitions' clock pins, at the middle of each spine edge,
and the top's own sinks. The top's sinks are delayed to match the partitions' internal insertion
delay, taken from their abstracts. Skew is measured flat across the four copies and the top, and
must be 100 ps or less.

Inside a partition the entry gate sits on the clock pin with a BUFx16f beside it, which drives the
tree's first wire. Each table SRAM's gate sits at its macro's clock pin and is sized to ICGx4,
since the macro's clock pin takes 25 fF. The stock tree builder balances the registers behind each
gate among themselves but leaves the gate groups up to 80 ps apart, so the flow measures each
group's mean arrival and delays every early group at its root until all are within 12 ps of the
latest, the table macros included. That puts the partition's insertion delay at about 570 ps at
the slow corner. The scan chains are then restitched group by group, so that a shift crosses
between gate groups only at group boundaries. That cut the tree stage's hold buffers from 7,600
to 4,600.

There are three modes with the same names in every constraint file and configuration: ``func``,
``shift`` (scan shift at 100 MHz on both clocks) and ``bist`` (memory BIST with the core clock at
speed). The integration notes give the pin settings of each.


Clock gating and the idle state
-------------------------------

Each partition's clock passes an entry gate next to its clock pin. Its enable ``clk_en`` is 1
while a job is active (from the header beat to the end of the result), while ``mbist_en`` is 1,
and during a core reset and for four cycles after it, so that the partitions see their reset end.
Register banks inside have their own gates, and every SRAM clock is gated by its wrapper. The top
gates its job logic and the tail unit in the same way. Every gate's test enable is ``scan_en``.

The block is idle when no job is loaded, with both clocks running and the AHB registers polled.
All four entry gates and all 68 macro gates are then closed. What still toggles is the clock trunk
up to the entry gates, the port registers that must take a header or a challenge, and the fabric
side. The requirement is an idle standard-cell power of at most 15% of full load, measured on the
``+test=idle`` and ``+test=workload`` activities.


Floorplan
---------

Partition
~~~~~~~~~

The partition is drawn as the north-west copy (R0) with its spine edge at the bottom. A band of
61.56 um along the bottom edge holds the interface registers, control, the multiplier and the
datapath. Above it stand four columns A to D of four macros each. Columns A and C are mirrored
(MY) so that their pins face east, and B and D stay at R0 facing west, which gives two channels
with pins on both sides. Column A holds E_0 to E_3 (row 0 nearest the band), B holds P_0 to P_3,
C holds E_4 to E_7 and D holds P_4 to P_7. The claim selects run along the channels and open into
the band, which is where we expect the IR hot spot.

The outline follows from 48% utilization at the start, counted as cells plus macros over the
core. It was first sized on an estimate of 3,400 um2 of cells, but the first synthesis measured
7,270 um2 (57,039 cells), and the outline was redrawn on that figure:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - macros, 16 x 33.25 x 46.8 um
     - 24,898 um2
   * - cells, first synthesis with MULTS = 3 at the slow corner
     - 7,270 um2
   * - core at 48%, (24,898 + 7,270) / 0.48
     - 67,017 um2, a square of 258.9 um
   * - core rounded up to whole rows, 260.28 x 260.28 um
     - 67,746 um2
   * - die, with the core 1.08 um inside it
     - 262.44 x 262.44 um

Utilization is 47.5% after
synthesis, 48.1% after the scan swap and 49% after placement.

Vertically the macro rows start at y = 62.64 um and repeat every 49.68 um (46.8 um of macro and a
2.88 um gap), so the top row ends at 258.48 um, under the core edge. Below the first row the band
takes 61.56 um of the core. Horizontally the columns take 4 x 33.25 = 133 um inside margins of
2.16 um, and A and D sit on the outer edges while B and C stand back to back, 4.32 um apart, since
their pins face away from each other. That leaves two channels (AB and CD) of 59.32 um each. The
columns start at x = 3.24 um (A, MY), 95.796 um (B, R0), 133.38 um (C, MY) and 225.936 um (D, R0).

A channel mouth carries vertical wires on M3 (36 nm pitch) and M5 (48 nm), so 59.32 um holds
1,647 + 1,235 = 2,882 tracks. If each channel chose its claim with a 4:1 select at the mouth, the
eight read buses would cross it (8 x 256), with the write bus (256) and eight macros' address,
enable and clock (8 x 9), 2,376 wires or 82% of the tracks. With one 2:1 stage a macro row along
the channel only the two selected buses cross, about 2 x 256 + 256 + 72 plus the select controls,
about 850 wires or 30%.

All 572 signal pins and the clock pin lie on the spine edge, on M5, which is the vertical layer
that crosses that edge at right angles (M4 and M6 run horizontally in ASAP7). The clock pin is in
the middle, with the commands, challenge and round sums around it, the write words spread towards
both ends and BIST and scan at the east end, which faces the block's middle channel. The
partition routes on M1 to M6. Its supply straps are M5 and M6, denser over the band, and the M6
straps are its supply pins.

Block
~~~~~

The four partitions stand 2 x 2, at R0 (north-west, ``u_part0``), MY (north-east, ``u_part1``), MX
(south-west, ``u_part2``) and R180 (south-east, ``u_part3``), so that every spine edge faces the
spine. A horizontal spine of 80 um runs the full width between the rows, and a 12 um channel
separates the columns. The block is therefore about 537 um wide (2 x 262.44 + 12) and about
605 um tall (2 x 262.44 + 80), with the exact figures set by the track and row grids.

The top routes on M1 to M7. Every horizontal top wire runs in the spine, on M2, M4 and M6, since
the partitions take M1 to M6 and M7 is vertical. The plan's count for the busiest cut, between the
west partitions' pins and the spine centre, was about 1,000 wires: the table bus to the east
partitions (about 280, descriptor elements sharing it), the result data back to the west end
(about 260), the round sums of the two west partitions (250), the challenge to them (125) and
commands, BIST, resets and fail bits (about 60). Measured on the placed top (runs/top_backend.rst,
spine congestion), that cut carries about 1,850 nets, because the tail unit and the combiner,
which spread over it, add 450 to 550 of their own. A 60 um spine gives 1,248 M4 and 936 M6
tracks, 1,638 after the global router's 25% derating, and its global route after the clock tree
kept overflowing there. An 80 um spine gives 1,664 M4 and 1,248 M6 tracks, 2,184 after
derating, and routed globally without overflow after the clock tree (top-route-7). The spine is
therefore 80 um. At 40 um, an early global route overflowed at the middle by 190,000 units,
mostly on M2 where the cells' pins are.

A 12 um channel holds 333 M3, 250 M5 and 187 M7 tracks. The 261 round-sum and challenge pins
would not fit it beside repeaters and power, so the north pins (round sum, challenge) and the
south pins (AHB, test) are on M7 over the partitions, which stop at M6, and run straight down to
port registers in the spine. The channels carry only the clocks and resets, which enter at the
south centre and rise in the south channel, and power. The load and result pins, 520 of them,
enter the west end of the spine on M4 and M6, where the 80 um edge offers 832 M4 and 624 M6 sites
at two tracks apart.

Measured on the placed top (runs/top_backend.rst, spine congestion), the busiest cut, at 200 to
250 um from the west edge, carries about 1,860 nets rather than 1,000, since the tail unit and the
combiner spread over it add their own. Each top macro blocks M1 to M4 over its 21.6 um, so a
macro in that cut leaves only M6 across it. The combiner, the tail unit, the sequencer and
``chal_if`` therefore sit near the spine centre, and the two macro pairs sit where the spine's
traffic is lightest: the descriptor pair centred 95 um from the west edge, between ``ld_if``,
which writes it, and the combiner, and the gathered-table pair centred at 430 um, east of the
tail unit (cuts of about 710 and 180 nets). The gathered-table pair is written by the combiner's
gather and by the tail unit, and read by the tail unit and, during the result stream, by
``res_if`` at the west end, whose read data is not registered on the way. That path and the
request that opens it now cross about 380 um of the spine each way, within a cycle with margin
at SS by estimate, and sign-off timing covers both. ``ld_if`` and ``res_if`` sit at
the west end, and the AHB slave and BIST controller near the top of the south channel. The port
buffers and registers of the north and south pins stand at the spine's edges below and above
their pins.

The outlines are fixed at RTL freeze. The partition's rests on the measured cell area above, and
each synthesis run records the measured count.


Port budgets
------------

Port delays are referred to the mean clock arrival at the registers that the ports meet, so the
figures below are what the logic outside takes.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - clock
     - min / max (ps)
     - inside the block
   * - ``ld_*``, ``res_*``
     - core
     - 0 / 450
     - 520 ps after uncertainty
   * - ``rs_*``, ``ch_*``
     - core
     - 0 / 550
     - 420 ps, for the unbuffered M7 run over a partition
   * - ``ahb_*``
     - fabric
     - 0 / 1,100
     - 1,370 ps
   * - ``mbist_done``, ``mbist_fail``
     - core
     - 0 / 500
     -
   * - ``scan_in``, ``scan_out`` (shift)
     - the chain's own clock
     - 0 / 3,000
     -
   * - ``core_rst_n``, ``fab_rst_n``
     - asynchronous
     - 1,000 maximum delay to the first ``reset_sync`` stage
     -
   * - ``mbist_en``, ``test_mode``, ``scan_en``
     - static
     - held by case analysis in each mode
     -

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output, clocks included, carries
5 fF. In shift mode the functional ports keep the same picosecond values against the 10 ns
clocks.

The constraints used by the flow, for implementation and not for sign-off, leave ``scan_en``,
``test_mode`` and ``mbist_en`` free with 500 ps of input delay on the core clock, so that shift
paths get hold repair. Their paths get a setup multicycle of 10 cycles, with hold kept on the
launch edge. This is safe for the following reason. In ``func`` and ``bist`` the three pins are
static, and the sign-off constraints hold them by case analysis. They change only in ``shift``,
whose clocks have a 10 ns period, and ten cycles of the flow's 1 ns clock is exactly one shift
period. Without the multicycle the ``scan_en`` net, with about 5,600 loads, failed setup by
2.4 ns in placement. At the partition ``mbist_en`` is a registered input from the top with the
ordinary port budget, so there the multicycle covers ``scan_en`` and ``test_mode`` only. At the
top ``mbist_en`` also reaches ``ld_ready`` and the load's acceptance without a synchronizer. The
flow gives those paths the same multicycle, and sign-off does not time them, although the
interface specification (section Memory BIST) requires a change of ``mbist_en`` while a load beat
may be offered to meet the core clock's input timing.

Partition ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - ports
     - min / max (ps)
     - referred to
   * - registered inputs (``rst_n``, ``part_quarter``, ``cmd_*``, ``wr_*``, ``chal_*``,
       ``mbist_*``)
     - 50 / 600
     - mean clock arrival
   * - outputs (``cmd_done``, ``wr_ready``, ``sum_*``, ``mbist_fail``)
     - 50 / 600
     - mean clock arrival
   * - ``clk_en``
     - 50 / 400
     - ``core_clk`` at the partition's clock pin
   * - ``scan_in``, ``scan_out`` (shift)
     - 0 / 3,000
     - mean clock arrival

Every boundary path is register to register. Of the 1,000 ps cycle the top takes 600 ps for its
clock-to-output and the wire through the spine, and the partition 400 ps (370 ps after
uncertainty) between its pin and its register. ``clk_en`` is the exception. It goes from a top
register on the free-running clock straight to the entry gate's enable, because a register behind
the gate could never reopen it and one ahead of the partition's tree would be clocked hundreds of
picoseconds early. The gate sits at the root of the partition's tree, so its budget is taken
against the clock pin. The top register that drives it is clocked about as late as the
partition's own registers, so the path has about 500 ps of slack when timed flat.


Power grid and IR drop
----------------------

Static IR drop is linear in current, so the limits at 1.25 times virus power (3% on a rail, 2% at
a clock-tree cell) become 2.4% and 1.6% at 1.0 times. Clock-tree cells lie across every
partition, including the entry and bank gates in the hot band, so the clock-cell limit binds, and
the two levels' drops add. The levels therefore share 1.6% at 1.0 times virus power:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - share
     - at 0.70 V
     - path
   * - top grid
     - 1.1%
     - 7.7 mV
     - bumps through M9, M8 and M7 to the partitions' M6 pins
   * - partition
     - 0.5%
     - 3.5 mV
     - M6 pins through M5 to the rails
   * - sum at a clock-tree cell
     - 1.6%
     - 11.2 mV
     - 2% at 1.25 times
   * - rail limit
     - 2.4%
     - 16.8 mV
     - 3% at 1.25 times, met with margin

The top carries the current of all four partitions from the bumps, so it takes the larger share.
The clock-cell figure is checked on the sum of both levels. Power comes from the ``+test=virus``
run. Each SRAM counts 2.0 mW (64x256) or 0.8 mW (128x64) on top of its Liberty power, whose own
clock energy (2.7 mW at 1 GHz for a 64x256) is paid only on accesses because the wrappers gate
the macro clocks. Both SRAM figures rest on the typical-only views and are estimates. In the
top's run each partition draws its own measured virus power, SRAM allowance included, at its M6
supply pins. The integration notes give the bump grid and that load in full.


Challenge latency
-----------------

The tree's round-trip budget allows at most 5 core cycles from a challenge's acceptance at
``ch_*`` to its arrival in the operand register of all four multipliers. We use four register
stages: the input register on the ``ch_*`` pins, the port register in ``chal_if`` at the spine
centre, the partition's input register and the challenge operand register. The challenge pins are
on the north edge and run down over a partition to the spine (section Block), so the input register
takes the challenge with no logic in front of it. The check whether it is awaited and carries the
job tag is made in the next cycle.

A challenge accepted at edge t is in the input register at edge t. If it goes on, it is in the
port register with ``chal_valid`` at edge t + 1, in the partitions' input registers at t + 2 and in
their operand registers at t + 3, and the next pass uses it. That leaves 2 cycles of the budget. A
stale challenge is reported at edge t + 1. The one cycle between the port register and the
partition input carries the 124-bit fan-out to four partitions under the partition's input budget.
Each of the nine challenges costs one cycle more than a check at the pins would, 9 cycles a job.
Assertions in ``chal_if`` and ``cru_part`` hold the count, and the testbench checks it where the
ports show it.


Test
----

The block has full scan, inserted by our own OpenDB scripts because ``scan_replace`` fails on
ASAP7. Flip-flops are swapped for scan flip-flops after floorplanning and stitched by location
after global placement. Each partition has four chains and the top four more (three on the core
clock and one on the fabric clock), so S = 20. ``scan_in[4q+3:4q]`` and ``scan_out[4q+3:4q]``
belong to ``u_partq``, and bits 16 to 19 to the top (16 to 18 core, 19 fabric). No chain ends on
the first stage of a synchronizer. The RTL ties ``scan_out`` to zero, and the stitch connects it.

Shift runs both clocks at 10 ns from the tester, with ``scan_en`` and ``test_mode`` at 1. The
chains have 3,000 ps input and output budgets against their own clocks, so the shift timing is
loose by design and its hold is what the flow must repair.

Memory BIST runs March C- once when ``mbist_en`` rises, on all 68 macros in parallel, with
all-zero and all-one words ::

   {up w0}; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); {r0}

``mbist_ctrl`` walks addresses 0 to 127 for the 128x64 macros and broadcasts each operation to
the partitions, which act on addresses 0 to 63 only and compare in ``part_bist``. That is ten
operations an address. Each macro has a sticky fail bit readable over AHB, and ``mbist_fail`` is
their OR. A fall of the synchronized mode returns ``mbist_ctrl`` to idle from any state. Compares
are made only for reads issued while BIST owns the macros, at the top as in the partitions.


Verification
------------

The reference model, ``model/cru_model.py``, computes a job from its load stream and its
challenges: the round sums, the running claim, the check, the status beat and the result beats.
``model/make_cases.py`` writes the vectors that the testbench uses to ``tests/cases/``. The
testbench (``tb/cru_tb.sv``) drives the block as the NoC and the reduction tree would and checks
every beat against the vectors. The model also predicts each job's cycle count and the latency
of each round (from the job start or the previous challenge to the first round-sum beat, and from
r_9 to the status beat), and every run checks them within 2 cycles. One lost multiplier slot costs
3 cycles (9 in the tail unit), so any lost slot fails a run. Its twelve runs also run on the synthesized and final netlists,
from random start states, which is where the resets are tested from an arbitrary state.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - ``+test=workload``
     - back-to-back eight-claim jobs with the tree answering at once, every beat against the
       model, and ``FIGURE job_cycles N`` for one job (at most 17,000)
   * - ``+test=virus``
     - every partition folding random tables with full pipes, which gives the power for IR
   * - ``+test=idle``
     - no job while the AHB registers are polled, the idle status, and the activity for idle power
   * - ``+test=mbist``
     - a full March C- run, ``mbist_done``, a clean pass, the BIST_FAIL registers and that no load
       beat is taken while ``mbist_en`` is 1, from the cycle it rises and across a core reset
       released with it at 1 (also alone as ``+test=mbist_load``); runs cut short by a fall of
       ``mbist_en``, which give no ``mbist_done`` and no fail, and a rise after a cut, which
       runs the whole March C- (also alone as ``+test=mbist_abort``)
   * - ``+test=mbist_hold +stuck_sram_bit``
     - one bit of one table SRAM in each partition stuck at 1 (``u_part0`` shard 12, ``u_part1``
       shard 0, ``u_part2`` shard 5, ``u_part3`` shard 9): BIST_FAIL0 reads 0x00011000 and
       BIST_FAIL1 0x02000020 after the run, and both keep it through a core reset, with
       ``mbist_en`` lowered in the reset or before it
   * - ``+test=claims``
     - jobs with every claim count from 1 to 8, against the model
   * - ``+test=stalls``
     - random gaps on the load, back-pressure on round sums and results and late challenges,
       with every held beat stable
   * - ``+test=core_reset``
     - core reset alone at its minimum length in every phase of a job, stale challenges with
       the old tag, an access in the first cycle after release and a full job after it
   * - ``+test=fab_reset``
     - fabric reset alone at its minimum length during a job and in each phase of an AHB
       transfer, the refill, the ERROR ending of a transfer met by the reset and the first read
       after it
   * - ``+test=both_resets``
     - both resets at their minimum lengths, overlapped at every offset and in each cycle of a
       crossing
   * - ``+test=ahb``
     - every register and field, RW1C, byte, halfword and misaligned errors, unmapped offsets,
       the interrupt and CTRL writes during a job
   * - ``+test=errors``
     - count and length errors, a wrong value giving ERR_CHECK, and STALE_CHAL

Scripts of our own cover what the sign-off command does not: a scan shift simulation through
every chain, a four-state start-up simulation in which no control output is unknown after reset,
flat timing across both levels, the idle power ratio and the clock-cell IR sum. A further
gate-level run backs the one false path inside a clock. In ``func`` and ``bist`` the top does not
time setup from ``scan_in``, because ``scan_en`` is 0 there and no scan flop takes its scan
input. The run drives a job through the final netlists twice, with ``scan_in`` held at 0 and
with it random, and requires the same outputs, macro accesses and unloaded chains. It also
traces in both netlists that ``scan_in`` reaches only scan inputs and that every scan enable is
a buffered ``scan_en``. With ``scan_en`` forced to 1 it fails.


RTL freeze
----------

The RTL was frozen at commit a7ee975. The freeze was declared once the first
routed runs of both levels had been read: the misses they show (the partition's setup and hold at
the SRAM read data, the slew of the table-bank nets, the top's challenge inputs) come from the
clock tree, the repairs and the wires from the north pins, which no RTL change shortens, so none
of them calls for one. Coverage of lines and branches stays at 90% or more at both levels and is
checked by CI (``signoff run --only coverage``).

The partition outline is fixed with it: the 262.44 x 262.44 um die of the floorplan above, with its
sixteen macros in four columns and the spine-edge band. The top's outline follows from it and the
spine, which was widened from 60 to 80 um after the freeze, when the top's global route after the
clock tree showed the spine's horizontal tracks short (section Block).

After the freeze, an RTL change needs a reason from a report, a review finding or a failing test,
and its commit message names it. Three have been made.

- The top's gate-level runs from random start states stopped at 2 ns on a partition assertion,
  sampled before the partition's reset register had seen a reset (top-signoff-2). In commit
  cc9fbad the assertions of ``cru_part`` and ``fold_unit`` wait for that first reset, through a
  flag that drives no logic.
- The top's worst setup path ran from ``rs_ready`` into the enable of the combiner's ``u_s0``
  clock gate (-523.5 ps at SS, top-signoff-4): the gate is clocked about 230 ps ahead of the
  registers behind it, and the port's budget has no room for that. ``u_s0`` now loads s(0) in the
  cycle that the port register ``rs_data`` loads it, from the same value, instead of in the cycle
  that the beat is taken. The two differ only while beat 0 waits at the port, and no step reads s0
  then: an update reads it only while the step machine runs it, and a round sum loads the port
  register only from the idle step, after the update has ended. ``rs_ready`` now reaches only
  registers. The bench's runs pass unchanged, with the same job cycles (16,653).
- Three faults at the memory BIST boundary of the top, each found by a failing bench run, mended
  in commit af7d59e, the last change to ``rtl/``. A load
  beat could be taken in the two cycles after ``mbist_en`` rose, and after a core reset released
  with ``mbist_en`` at 1, because ``ld_ready`` followed the synchronized mode. BIST then
  overwrote the descriptor memory. A run cut short by a fall of ``mbist_en`` went on to its end,
  compared functional read data and reported failures. A core reset after a finished run cleared
  the BIST_FAIL registers through the fabric side's load. ``ld_ready`` is now also gated by the
  ``mbist_en`` pin, ``mbist_ctrl`` ends the run whenever the synchronized mode falls and compares
  only reads issued under BIST, and the BIST_FAIL registers load once, as the synchronized
  MBIST_DONE rises. The change is confined to the top (``ld_if``, ``mbist_ctrl``, ``ahb_regs``,
  ``cru_top``), so the partition's layout stands and the top is laid out again from synthesis
  (top-final-1, without the ECO stage, whose whole sign-off run top-signoff-9 ends SIGNOFF OPEN;
  and top-final-2, with it, whose run top-signoff-10 ends SIGNOFF OPEN; runs/top_backend.rst).
