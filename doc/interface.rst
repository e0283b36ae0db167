Didcot-CRU interface specification
==================================

A job enters Didcot-CRU on the load stream, trades round sums and challenges with the chip's
reduction tree, and leaves on the result stream. All three streams run on ``core_clk``. An AHB-Lite
slave on ``fab_clk`` enables jobs, sets the job tag and reports status. The streams follow the
AXI-stream rules, so a beat is transferred at a rising edge of ``core_clk`` where valid and ready
are both 1, and the source holds valid and data unchanged until then. Elements on every port are in
the bus format of the Didcot-CRU design specification (section Element formats). The block ignores
bits 32k+31 of the elements it receives, except the tag bits of a challenge, and its result elements
have them at 0.


Ports of ``cru_top``
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ld_valid``
     - in
     - 1
     - core
     - load beat offered
   * - ``ld_ready``
     - out
     - 1
     - core
     - load beat taken
   * - ``ld_first``
     - in
     - 1
     - core
     - header beat
   * - ``ld_last``
     - in
     - 1
     - core
     - last beat of the load
   * - ``ld_data``
     - in
     - 256
     - core
     - beat data
   * - ``res_valid``
     - out
     - 1
     - core
     - result beat offered
   * - ``res_ready``
     - in
     - 1
     - core
     - result beat taken
   * - ``res_first``
     - out
     - 1
     - core
     - status beat
   * - ``res_last``
     - out
     - 1
     - core
     - last beat of the result
   * - ``res_data``
     - out
     - 256
     - core
     - beat data
   * - ``rs_valid``
     - out
     - 1
     - core
     - round-sum beat offered
   * - ``rs_ready``
     - in
     - 1
     - core
     - round-sum beat taken
   * - ``rs_first``
     - out
     - 1
     - core
     - first round-sum beat of a job
   * - ``rs_data``
     - out
     - 128
     - core
     - s_k(0) or s_k(2) with the job tag
   * - ``ch_valid``
     - in
     - 1
     - core
     - challenge offered
   * - ``ch_ready``
     - out
     - 1
     - core
     - challenge taken
   * - ``ch_data``
     - in
     - 128
     - core
     - challenge with its tag
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - fabric
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type, bit 1 marks NONSEQ or SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - transfer size, only 3'b010 is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data
   * - ``ahb_irq``
     - out
     - 1
     - fabric
     - IRQ.DONE and CTRL.IRQ_EN
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 for a scan test
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 while shifting
   * - ``scan_in``
     - in
     - 20
     - shift
     - chain inputs, bits 4q+3 to 4q for ``u_partq``, 16 to 18 top core, 19 top fabric
   * - ``scan_out``
     - out
     - 20
     - shift
     - chain outputs, numbered as ``scan_in``
   * - ``mbist_en``
     - in
     - 1
     - static
     - memory BIST mode
   * - ``mbist_done``
     - out
     - 1
     - core
     - BIST finished
   * - ``mbist_fail``
     - out
     - 1
     - core
     - some macro failed


Load stream
-----------

A load is one header beat, six descriptor beats a claim and 256 table beats a claim. With beats
numbered from 1:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - beats
     - content
     - layout
   * - 1
     - header, ``ld_first`` = 1
     - ``ld_data[3:0]`` = claim count c, other bits ignored
   * - 2 to 1 + 6c
     - descriptors of claims 0 to c - 1
     - beat d of claim i (d = 0 to 5) holds element 2d in [127:0] and 2d + 1 in [255:128]
   * - 2 + 6c to 1 + 262c
     - tables P_0 to P_{c-1}
     - beat n of table i (n = 0 to 255) holds entry 2n in [127:0] and 2n + 1 in [255:128]

``ld_last`` is 1 on beat 1 + 262c and on no other. The twelve descriptor elements of claim i are
z_i0 to z_i8 (elements 0 to 8), v_i (9), w_i (10) and a pad (11), which is ignored.

Table entry x has bits x8 to x0 with x0 the least significant, so beat n holds x = 2n and
2n + 1. Coordinate z_ij pairs with x_j, and round k binds x_{k-1} to the challenge r_k, so the
results are P_i at x_j = r_{j+1}. Beat n goes to partition q = n >> 6 as word n & 63.

For one claim the load is 263 beats:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - beat
     - content
   * - 1
     - header with ``ld_data[3:0]`` = 1
   * - 2
     - z_00, z_01
   * - 3
     - z_02, z_03
   * - 4
     - z_04, z_05
   * - 5
     - z_06, z_07
   * - 6
     - z_08, v_0
   * - 7
     - w_0, pad
   * - 8 to 71
     - entries 0 to 127 of P_0, to partition 0
   * - 72 to 135
     - entries 128 to 255, to partition 1
   * - 136 to 199
     - entries 256 to 383, to partition 2
   * - 200 to 263
     - entries 384 to 511, to partition 3, ``ld_last`` on beat 263

Eight claims take 1 + 48 + 2,048 = 2,097 beats.

The source must follow ``ld_ready`` on every beat. It is 0 during a core reset, while
``mbist_en`` is 1 (section Memory BIST), while a job runs (from the acceptance of the last load
beat until the last result beat is accepted) and while a loaded job waits for CTRL.ENABLE.
It is also 0 for one cycle after each descriptor beat but the sixth of a claim, because the
descriptor memory writes one element a cycle and the beat's second element is held for that
cycle. The sixth beat's second element is the pad, which is not written. After a job's last
result beat (or its error status beat) is accepted, ``ld_ready`` rises at the second ``core_clk``
edge after the acceptance. When no job is loaded, beats without ``ld_first`` are accepted and
discarded.

The job starts in the cycle after its last beat is accepted if CTRL.ENABLE, as seen through its
synchronizer, is 1, and otherwise when it becomes 1.


Round sums and challenges
-------------------------

Every round k (1 to 9) of a job sends two beats on ``rs_*``, s_k(0) and then s_k(2), each an
element in bus format. Bit 32t + 31 of ``rs_data`` carries bit t of the job tag (CTRL.TAG,
sampled at the job start), for t = 0 to 3. ``rs_first`` is 1 on s_1(0) of every job and 0 on
every other beat. For example, with TAG = 4'b0101 bits 31 and 95 are 1 and bits 63 and 127 are 0
in every round-sum beat of that job. A job with a count or length error sends no round sums.

After s_k(2) has been accepted the block awaits r_k. ``ch_ready`` is 1 in every cycle outside a
core reset, so a challenge is always accepted. An accepted challenge is used as r_k if it is
accepted while r_k is awaited (from the cycle after s_k(2) was accepted) and its bits 32t + 31
equal the job tag. Any other accepted challenge is dropped and sets STALE_CHAL. Lane values are
taken from bits [32k+30:32k] and must be canonical.

A challenge accepted at edge t is in the block's input register at edge t and is checked in the
next cycle, though whether r_k was awaited is judged at its acceptance. A challenge that is used
is in the operand registers of all four partitions at edge t + 3, and the next pass uses it. Round
k + 1 sends its sums only after r_k has been taken. After r_9 no challenge is awaited. A challenge
accepted at edge t and dropped counts toward STALE_CHAL of the job whose header beat is accepted
at edge t + 1 or earlier, and it is in that job's status beat if ``res_valid`` rises at edge t + 3
or later.


Result stream
-------------

Every job ends with a status beat, marked by ``res_first``:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - value
   * - [15:0]
     - job number
     - jobs ended since the core reset, this one included, modulo 2^16
   * - [19:16]
     - count
     - the header's ``ld_data[3:0]``
   * - [20]
     - ERR_COUNT
     - the count was 0 or above 8
   * - [21]
     - ERR_LENGTH
     - the load broke its framing
   * - [22]
     - ERR_CHECK
     - the final claim did not match
   * - [23]
     - STALE_CHAL
     - some challenge was dropped since this job's header
   * - [127:24]
     - zero
     -
   * - [255:128]
     - final claim C
     - bus format, zero after ERR_COUNT or ERR_LENGTH

After ERR_COUNT or ERR_LENGTH the status beat is sent alone, with ``res_last`` = 1. Otherwise
ceil(c/2) result beats follow. Beat k (k = 0 onwards) holds P_{2k}(r) in [127:0] and P_{2k+1}(r)
in [255:128], or zero there when 2k + 1 >= c, and ``res_last`` is 1 on the final one. Eight
claims give five beats in all, three claims give three (P_0 and P_1, then P_2 and zero). A job
with ERR_CHECK still sends its results. ``res_valid`` and ``res_data`` hold until ``res_ready``.


Registers
---------

The AHB-Lite slave takes word accesses only. A transfer starts when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are 1 together. Reads and writes complete in their data
phase with ``ahb_hreadyout`` = 1 and OKAY, except after a fabric reset (section Resets) and for the
errors below. An address with ``ahb_haddr[1:0]`` other than 0, or a size other than 3'b010, gets
the two-cycle ERROR response (``ahb_hreadyout`` 0 then 1, with ``ahb_hresp`` 1 in both cycles),
the write is dropped and the read data is zero. Offsets and bits not listed read 0, and writes to
them are ignored with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - offset
     - name
     - access
     - contents
   * - 0x00
     - ID
     - RO
     - 32'h4352_5531
   * - 0x04
     - CTRL
     - RW
     - [0] ENABLE, [1] IRQ_EN, [7:4] TAG
   * - 0x08
     - STATUS
     - RO
     - job state and flags, below
   * - 0x0C
     - IRQ
     - RW1C
     - [0] DONE
   * - 0x10
     - BIST_FAIL0
     - RO
     - [15:0] ``u_part0`` macros 0 to 15, [31:16] ``u_part1``
   * - 0x14
     - BIST_FAIL1
     - RO
     - [15:0] ``u_part2``, [31:16] ``u_part3``
   * - 0x18
     - BIST_FAIL2
     - RO
     - [0] ``u_desc_lo``, [1] ``u_desc_hi``, [2] ``u_gather_lo``, [3] ``u_gather_hi``

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [0]
     - BUSY
     - a job is active, from its header beat until its last result beat is accepted
   * - [1]
     - LOADED
     - a job is loaded and waits for ENABLE
   * - [2]
     - ERR_COUNT
     - of the last ended job
   * - [3]
     - ERR_LENGTH
     - of the last ended job
   * - [4]
     - ERR_CHECK
     - of the last ended job
   * - [5]
     - STALE_CHAL
     - a challenge was dropped since the last header beat
   * - [6]
     - MBIST_DONE
     - as ``mbist_done``
   * - [7]
     - MBIST_FAIL
     - as ``mbist_fail``
   * - [31:16]
     - JOBS
     - the job number of the last status beat

Partition macro N is E_N for N = 0 to 7 and P_{N-8} for N = 8 to 15. IRQ.DONE is set when a
job's status beat is accepted, and ``ahb_irq`` is DONE and IRQ_EN. The core signals each accepted
status beat by flipping a toggle, which crosses to the fabric side, and only a reset of both
domains clears it. CTRL.ENABLE and CTRL.TAG reach the core through synchronizers, and the core
sees ENABLE one cycle later than TAG, so a TAG written with or before ENABLE has settled when the
job starts and samples it. Software should give consecutive jobs different tags,
so that a late challenge of an aborted job is never taken by the next one. JOBS and the three
error flags take a job's values when its status beat is first offered. Each STATUS bit crosses
through its own synchronizer and JOBS as a Gray count, so a change in the core is visible within
four fabric cycles. The BIST_FAIL registers load once, when the synchronized MBIST_DONE rises, and
keep that value until it next rises or a fabric reset clears them. A core reset leaves them as
they are. They hold the finished run's bits only if no core reset comes within three fabric cycles
after ``mbist_done`` rises.


Cycle figure
------------

Job cycles are the core cycles from the job start (the cycle after the last load beat was
accepted, with ENABLE already set) to the cycle in which the last result beat is accepted, less
the cycles in which the block awaits a challenge and ``ch_valid`` is 0, and less the cycles in
which ``rs_valid`` or ``res_valid`` is 1 and its ready is 0. For eight claims the figure must be
at most 17,000. The ``+test=workload`` run prints it as ``FIGURE job_cycles N``.


Errors
------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - case
     - flag
     - outcome
   * - header count 0 or above 8
     - ERR_COUNT
     - the job ends at the header with a status beat alone, sent whatever ENABLE is, and beats up
       to the next ``ld_first`` are discarded. ``ld_last`` on that header adds no ERR_LENGTH
   * - ``ld_last`` on a beat other than the expected last, the header included
     - ERR_LENGTH
     - the job ends at that beat with a status beat alone, sent whatever ENABLE is. That beat and
       all later beats up to the next ``ld_first`` are discarded
   * - the expected last beat without ``ld_last``
     - ERR_LENGTH
     - as above
   * - ``ld_first`` inside a load
     - ERR_LENGTH
     - as above, and that beat is discarded too, so the next header is the next ``ld_first``
       after it
   * - final claim differs from sum_i E_i(r) P_i(r)
     - ERR_CHECK
     - results are sent as usual
   * - a challenge dropped
     - STALE_CHAL
     - reported in STATUS and in the status beat, and the job goes on waiting
   * - misaligned or non-word AHB access
     - ERROR response
     - write dropped, read data zero

While an error job's status beat waits under back-pressure, ``ld_ready`` stays 0. The discarding
starts once it has been accepted.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a load beat while a job is loaded or runs, while ``mbist_en`` is 1, or in a core reset
     - ``ld_ready`` is 0 and the beat stays with the source
   * - a write to CTRL during a job
     - CTRL changes at once. ENABLE is looked at only when a loaded job is to start, so clearing
       it does not stop the running job, and a change takes effect at the next job start. TAG is
       sampled at the job start
   * - a TAG write while ENABLE is 1 and a load may complete
     - the tag of a job that starts within three core cycles of the write is undefined. Software
       must not do this
   * - a STATUS read as a job ends
     - each bit is correct within four fabric cycles, and one read in that window can mix old and
       new bits. JOBS always reads a value the count has had
   * - an IRQ write of 1 in the cycle that DONE is set
     - DONE stays 1
   * - a challenge that is not awaited, has another tag, or comes in the same cycle as the
       acceptance of s_k(2)
     - accepted and dropped, STALE_CHAL set
   * - two challenges for one round
     - the first accepted with the job tag is used, later ones are dropped with STALE_CHAL
   * - a round-sum or result beat under back-pressure
     - valid and data hold until ready. The job waits at that point
   * - ``mbist_en`` rising during a job
     - not allowed, because BIST overwrites the tables. ``mbist_en`` changes only while no job is
       loaded or while the core is in reset. While it is 1 no job starts
   * - a stream transfer in the cycle a core reset is asserted
     - none on ``ld_*`` and ``res_*``, whose ``ld_ready`` and ``res_valid`` fall as soon as
       ``core_rst_n`` is asserted. ``ch_ready`` and ``rs_valid`` come straight from registers and
       fall at the first ``core_clk`` edge after the assertion, so a challenge or round-sum beat
       can still pass at that edge. It belongs to the aborted job, and the challenge is dropped
       without setting STALE_CHAL. So is a challenge accepted at the last edge before the
       assertion, which is still in the input register when the reset takes effect
   * - an AHB transfer met by a fabric reset
     - ended with ERROR after the refill (section Resets)


Resets
------

Both resets are asserted asynchronously and released through a two-stage synchronizer. Each must
be held for its minimum length with its clock running. The two may be asserted and released in
any order and overlap at any offset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - reset
     - minimum
     - made of
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - ``reset_sync`` (2), the top register that drives the partitions' ``rst_n`` (1), the
       partition's input register (1), the ``ext_mul`` valid pipeline at MULTS = 3 (at most 12)
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - ``reset_sync`` (2), the edge at which ``ahb_regs`` and the fabric-side synchronizer stages
       clear (1), and one edge for a clock gate in the domain to open under its forced enable (1)

The core reset's worst case is a partition that is idle, with its entry gate closed, when
``core_rst_n`` falls. The synchronizer asserts at once, and at the first edge the top's registers
take the reset, including the one that forces ``clk_en`` to 1. The entry gate's latch is
transparent while the clock is low, so the gate passes the second edge, at which the partition's
input register takes ``rst_n``. The latch therefore adds no cycle of its own. The partition
clears from the third edge, and the reset is then held over the whole ``ext_mul`` valid pipeline
and the product queue behind it, so that no product issued before the reset can be written after
it. On release the partitions see the end of the reset four edges after ``core_rst_n`` rises,
which is why ``clk_en`` stays on for four cycles after the release.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset aborts any job, loaded or running, and clears the job count, the error flags and
STALE_CHAL. ``ld_ready`` and ``res_valid`` are 0 from its assertion, ``ch_ready`` and ``rs_valid``
from the first ``core_clk`` edge after it.
After the release ``ld_ready`` (when idle and with ``mbist_en`` at 0) and ``ch_ready`` are 1 again
within three core edges, and a beat offered from the first cycle after the release is taken then. Load beats are discarded
until one with ``ld_first``. A result cut short is not resumed, and the next result starts with
``res_first``, as the next job's round sums start with ``rs_first``. Any challenge is accepted and
dropped with STALE_CHAL unless it is awaited with the right tag, so a late challenge of the
aborted job cannot be taken by the next job if the tag has changed. A BIST run stops, and runs
again from the start if ``mbist_en`` is still 1 at the release.

The fabric side is untouched. CTRL and IRQ keep their values, and a core reset does not set
IRQ.DONE. STATUS shows the reset state within four fabric cycles.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset clears CTRL, IRQ and the BIST_FAIL registers, so ENABLE becomes 0. If
``mbist_done`` is 1, the BIST_FAIL registers load again during the refill, because the
synchronized MBIST_DONE rises again. A running job continues with the tag it sampled at its start, and a loaded job waits. ``ahb_hreadyout`` is 0
from the assertion until the refill of the synchronizers ends, at the sixth rising edge of
``fab_clk`` after ``fab_rst_n`` rises (two edges in ``reset_sync`` and four of refill), so the
first read after it returns live status. A transfer whose address phase was accepted on the bus
while ``fab_rst_n`` was low, or whose data phase was pending when it fell, ends after the refill
with the two-cycle ERROR response, its write dropped and its read data zero. The flip-flops that
track such a transfer follow the bus and are not cleared by the reset, and they judge whether the
transfer met the reset on the ``fab_rst_n`` pin itself, not on the synchronized reset. A transfer accepted during
the refill completes normally once ``ahb_hreadyout`` rises.

A fabric reset does not set IRQ.DONE. A job whose status beat is accepted before the third rising
edge of ``fab_clk`` after ``fab_rst_n`` rises is counted in JOBS but does not set DONE. One
accepted from the fourth edge on sets DONE, and one in between may do either.

Both resets
~~~~~~~~~~~

Both outcomes apply, and the block ends idle with CTRL clear.


Memory BIST
-----------

With ``mbist_en`` at 1 and the core out of reset, March C- runs once on all 68 macros (design
specification, section Test), 1,280 operations one a cycle and a short drain. ``mbist_done`` then
rises and stays 1 until ``mbist_en`` falls. ``mbist_done`` falls, and ``ld_ready`` rises when no
job is loaded, at the third ``core_clk`` edge after ``mbist_en`` falls. ``mbist_fail`` is the OR of
the 68 sticky fail bits and is final when ``mbist_done`` is 1. Each macro's bit is readable in
BIST_FAIL0 to BIST_FAIL2.

A fall of ``mbist_en`` ends a run in any state. A run cut short in this way raises no
``mbist_done`` and loads nothing into the BIST_FAIL registers. Any mismatch that it found stays in
``mbist_fail`` until the next run clears the fail bits at its start, or until a core reset. The
next rise of ``mbist_en`` starts March C- again from the start, with all 1,280 operations and the
drain. ``mbist_en`` must stay at each level for at least four ``core_clk`` cycles.

While ``mbist_en`` is 1 no job runs, and the macros' contents are lost. ``ld_ready`` is 0 in every
cycle in which ``mbist_en`` is 1, from the cycle in which it rises, and also after a core reset
released with ``mbist_en`` at 1. The pin reaches ``ld_ready`` and the acceptance of a load beat
without a synchronizer, so a change of ``mbist_en`` while a load beat may be offered must meet the
core clock's input timing, as ``ld_*`` do. At all other times it is a static pin.


Ports of ``cru_part``
---------------------

These ports matter for integration and for the partition's own sign-off. Every input but
``clk_en`` is registered inside the partition, and every output leaves a register.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - free-running core clock, gated at the entry inside
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from a top register, active low
   * - ``clk_en``
     - in
     - 1
     - entry clock gate enable, straight from a top register
   * - ``part_quarter``
     - in
     - 2
     - q, tied at the top
   * - ``cmd_valid``
     - in
     - 1
     - one-cycle command strobe
   * - ``cmd_op``
     - in
     - 3
     - OP_EXPAND 1, OP_EVAL 2, OP_FOLD_EVAL 3, OP_FOLD 4, OP_GATHER 5
   * - ``cmd_claims``
     - in
     - 4
     - c (1 to 8)
   * - ``cmd_round``
     - in
     - 3
     - k for OP_FOLD_EVAL (2 to 7), 7 for OP_FOLD
   * - ``cmd_done``
     - out
     - 1
     - one-cycle pulse when the pass has ended, all writes done and sums sent
   * - ``wr_valid``
     - in
     - 1
     - a table word or a descriptor element
   * - ``wr_desc``
     - in
     - 1
     - 1 for a descriptor element in ``wr_data[127:0]`` (bus format), 0 for a table word
   * - ``wr_claim``
     - in
     - 3
     - table P_i of a table word
   * - ``wr_addr``
     - in
     - 6
     - word address of a table word
   * - ``wr_data``
     - in
     - 256
     - lo in [127:0], hi in [255:128]
   * - ``wr_ready``
     - out
     - 1
     - room for descriptor elements
   * - ``chal_valid``
     - in
     - 1
     - a challenge for the next pass
   * - ``chal_data``
     - in
     - 124
     - packed element
   * - ``sum_valid``
     - out
     - 1
     - one element a beat
   * - ``sum_data``
     - out
     - 124
     - packed element
   * - ``mbist_en``
     - in
     - 1
     - BIST owns the macros
   * - ``mbist_valid``
     - in
     - 1
     - one BIST operation this cycle
   * - ``mbist_we``
     - in
     - 1
     - write, else read and compare
   * - ``mbist_addr``
     - in
     - 6
     - word address
   * - ``mbist_data``
     - in
     - 1
     - background (0 all zeros, 1 all ones), also the expected read value
   * - ``mbist_clear``
     - in
     - 1
     - clears the sticky fail bits
   * - ``mbist_fail``
     - out
     - 16
     - sticky fail bit of each macro (0 to 7 E_0 to E_7, 8 to 15 P_0 to P_7)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the partition's chains

The top broadcasts ``cmd_*``, ``chal_*`` and ``mbist_*`` to all four partitions from top
registers, so they run every command in lockstep. Table words are sent per partition, only while
the partitions are idle, and are always taken. Descriptor elements are broadcast, and the top
sends the next one only when all four ``wr_ready`` are 1. A command is sent only after every
partition has pulsed ``cmd_done`` for the previous one.

.. list-table:: Commands
   :header-rows: 1
   :widths: 18 14 68

   * - command
     - sum beats
     - action
   * - OP_EXPAND
     - none
     - builds E_i for i < c over the quarter from 10c descriptor elements, taken in the order
       w_i, z_i7 for each i, then z_i8 for each i, then z_ij for each i with j from 6 down to 0
   * - OP_EVAL
     - 2
     - round 1 on words 0 to 63, sending s(0) then s(2) summed over all claims and pairs
   * - OP_FOLD_EVAL
     - 2
     - folds every E_i and P_i (i < c) with the last challenge r_{k-1}, writing word b from old
       words 2b and 2b + 1, and evaluates round k on the folded pairs
   * - OP_FOLD
     - none
     - folds with r_7, leaving one entry a table (word 0, lo)
   * - OP_GATHER
     - 2c
     - sends E_0, P_0, E_1, P_1 and so on, one a cycle

A challenge taken at the partition's input register at edge e is in its operand register at edge
e + 1. With the top's input and port registers in front, that is the three edges of the
interface's challenge latency.
