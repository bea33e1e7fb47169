=========
Scheduler
=========

1. Design
=========

The scheduler (``u_sched``) turns the hits and ready events of the four
partitions into decoder jobs and page releases. It keeps one record for each
of the 64 slots (partition k, slot s is entry ``e = 16k + s``), merges hits of
one channel in adjacent sub-bands, hands waiting records to ``u_vit0``,
``u_vit1``, ``u_crc`` and ``u_frame``, and releases every candidate's pages
when it ends. It also carries the page-port requests of those four units and
of the register window to the partitions, and keeps the event counters of the
register map. Everything runs on clk_core except the register side, which
follows the ctl_phase rule (section 9).

Only the record state, the replay flag and a pending release are held in
flip-flops. The other fields of a record (index, metric, offset, RSSI, time
and frame length) are words of a record region at the top of the output FIFO
memory, which ``u_frame`` shares with the scheduler (section 2.2). Every change
of a record is made by one processor that takes one operation at a time in the
order of section 4.4, so the outcome of any sequence of events is given by the
order in which the processor takes them.

2. Records
==========

2.1 Fields
----------

The fields of a record and where they are kept are listed below.

.. table:: Record fields

   ==========  =====  ===============  ============================================
   Field       Bits   Kept in          Content
   ==========  =====  ===============  ============================================
   state       4      flip-flops       life-cycle state (section 2.3)
   replay      1      flip-flops       hit_replay
   pending     1      flip-flops       a rel op 0 waits to be sent
   index       16     region word B    hit_index, the channel's sample index
   metric      16     region word B    hit_metric
   offset      8      region word A    hit_offset
   rssi        8      region word A    hit_rssi
   time        16     region word A    bits [31:16] of the cycle timer
   length      9      region word C    frame length in bytes, 1 to 256
   ==========  =====  ===============  ============================================

The replay flag and the words A and B are written when the hit arrives at the
pins, before the processor takes it. A hit therefore overwrites these fields
even if it is later dropped or loses a merge. This is harmless because every
hit ends the slot's earlier candidate at the partition. The length is written
when the first block passes and again when the decoded check of a coded frame
passes. The first gives the coded length with the tail byte (F + 1), the
second the frame length F that goes out. Whether a record is coded is bit s of
CODED_SLOTS when it is read, so CODED_SLOTS must not change while candidates
are live. The cycle timer is a 32-bit count of clk_core cycles from reset,
readable in TIMER. One unit of the time field is 65,536 cycles (0.569 ms in
wide mode, 0.853 ms in nonly).

2.2 Record region
-----------------

The region takes words 352 to 511 of the output FIFO memory (output
specification, section 1.1). The scheduler addresses it with an 8-bit word
number through port A of the memory, ahead of the frame copy. The words are
listed below.

.. table:: Record region words

   ============  ==============  ==================================================
   Word number   Memory word     Content
   ============  ==============  ==================================================
   e             352 + e         A: [31:16] time, [15:8] offset, [7:0] RSSI
   64 + e        416 + e         B: [31:16] metric, [15:0] index
   128 + n       480 + n         C: [24:16] length of entry 2n + 1, [8:0] length of
                                 entry 2n
   ============  ==============  ==================================================

A region read returns its data in rec_rdata three cycles after the cycle in
which the scheduler decides it (one output register, the memory, one input
register). Each partition has a staging register that holds the words A and B
of its last hit. The staging registers write one word a cycle whenever the
processor does not use the port, lowest partition first. A partition sends a
hit at most once in 16 cycles, and the processor uses the port for at most
three cycles at a time, so four hits of one cycle are written within 11
cycles. The processor takes a hit only when every staging register is empty.

2.3 Candidate life cycle
------------------------

A record moves through the states below. Each row gives the event that leaves
a state, the next state and the release sent to the partition. "Job end" is
the result of the unit that runs the record's job. A rel op 1 carries the word
count of section 5.

.. table:: Record states and transitions

   ====  ===========  ==============================================  ============  ==========
   Code  State        Event                                           Next          Release
   ====  ===========  ==============================================  ============  ==========
   0     EMPTY        hit kept (section 3)                            HIT
   1     HIT          rdy kind 0                                      WAIT_FIRST
   1     HIT          merge lost to a neighbour                       EMPTY         op 0
   2     WAIT_FIRST   dispatched: coded to u_vit0/1 kind 0,           RUN_FIRST
                      uncoded to u_crc kind 0
   3     RUN_FIRST    job end, pass, 1 <= bytes <= 256                FILL          op 1
   3     RUN_FIRST    job end, fail or bytes out of range             EMPTY         op 0
   4     FILL         rdy kind 1                                      WAIT_FULL
   5     WAIT_FULL    dispatched: coded to u_vit0/1 kind 1,           RUN_FULL
                      uncoded to u_crc kind 1
   6     RUN_FULL     job end, pass, coded                            WAIT_CHECK
   6     RUN_FULL     job end, pass, uncoded                          WAIT_COPY
   6     RUN_FULL     job end, fail                                   EMPTY         op 0
   7     WAIT_CHECK   dispatched to u_crc kind 2                      RUN_CHECK
   8     RUN_CHECK    job end, pass                                   WAIT_COPY
   8     RUN_CHECK    job end, fail                                   EMPTY         op 0
   9     WAIT_COPY    dispatched to u_frame                           RUN_COPY
   10    RUN_COPY     frm_done (frame in the FIFO) or frm_fail        EMPTY         op 0
   any   not EMPTY    rdy kind 2                                      EMPTY
   any   any          hit kept                                        HIT
   ====  ===========  ==============================================  ============  ==========

A hit replaces whatever the record holds, in any state, because the partition
starts a new candidate for every hit it sends (a live hit only while the slot
has no locked candidate, a replay at any time) and has then already dropped
the old one. A rdy kind 2 (the partition ended the candidate and released its
pages) empties the record. A rdy kind 2 counts the old candidate in DROPS in
every state but EMPTY, and a replacing hit counts it only if it had passed
HIT.

Events that a state does not expect are counted in ERRORS and leave the record
unchanged: a rdy kind 0 outside HIT and a rdy kind 1 outside FILL. A rdy kind
0, 1 or 2 for an EMPTY record is ignored without a count, because it crosses a
release already sent.

2.4 Jobs on ended candidates
----------------------------

A hit or a rdy kind 2 for a slot ends the candidate of any job on that slot as
soon as it is seen at the pins, not when the processor takes it. The job is
marked orphaned in the cycle after. Its result then only frees its place, and
its page accesses are fenced: a write leaves for the partition as a read, and
every response to the job carries mst_rsp_err. An orphaned full decode
therefore cannot write into the slot's next candidate, and an orphaned copy
fails with frm_fail. A job that starts while an end of its slot is seen starts
orphaned. Only a request that the partition accepted before the end reached
the pins can still complete, and the partition starts the next candidate no
earlier than that end (pool specification, section 6.3).

2.5 Releases
------------

Every way a candidate ends is listed below with the release that frees its
pages. A candidate that the partition ends or replaces itself needs none.

.. table:: Release causes

   ===========================================  ========  ==============
   Cause                                        rel_op    Counter
   ===========================================  ========  ==============
   merge lost                                   0         MERGES
   hit while CONTROL.HIT_ENABLE is 0            0         DROPS
   hit within the accept guard (section 7)      0         DROPS
   hit while a rel op 0 of its slot is pending  none      DROPS
   hit replacing a record past HIT              none      DROPS
   rdy kind 2 for a record that is not EMPTY    none      DROPS
   first block fails or length out of range     0         FIRST_FAIL
   first block passes                           1         FIRST_PASS
   full decode or full check fails              0         FULL_FAIL
   frame copied into the output FIFO            0         FRAMES
   frame copy stopped by pg_rsp_err             0         DROPS
   ===========================================  ========  ==============

A hit that arrives while a rel op 0 of its own slot is still pending is
discarded without a record, because the pending release will end it at the
partition. A rel op 0 is kept as a pending flag of its record. Each partition's
rel port sends one release per cycle from a register. An accept (rel op 1) is
loaded into that register in the cycle of its decision, ahead of any pending
release (section 7), and otherwise the lowest pending slot is loaded. rel_valid
therefore follows an accept by one cycle and a rel op 0 by one cycle or more.

3. Merge
========

The sub-bands of one kind lie side by side across all its channels. Sub-band k
of slot s has the position 4 (s - s0) + k within its kind, where s0 is 0 for
R2 slots (0 to 9) and 10 for N slots (10 to 15), so positions run from 0 to 39
(R2) and 0 to 23 (N) in order of frequency. A meter near the edge of a channel
can be found both in sub-band 3 of its slot and in sub-band 0 of the next
slot, since each sub-band passes more than half the spacing either side.

A hit at position p is compared with the records at positions p - 1 and p + 1
of the same kind, where they exist. For partitions 1 and 2 these are the same
slot in partitions k - 1 and k + 1. Partition 0's lower neighbour is partition
3 of slot s - 1, and partition 3's upper neighbour is partition 0 of slot
s + 1. A neighbour is a merge candidate when all of the following hold:

* CONTROL.MERGE_ENABLE is 1, and neither the hit nor the neighbour is a replay;
* the neighbour's state is HIT and no release is pending for it;
* the difference of the two sample indices, taken modulo 2^16 as a signed
  number, lies within plus or minus MERGE_WINDOW.

Of the hit and its merge candidates, the one with the largest metric is kept.
On equal metrics a record already held beats the new hit, and of two
neighbours the one at position p - 1 wins. Every other one loses: its record
becomes EMPTY and rel op 0 goes to its partition. A losing new hit also leaves
entry e EMPTY, because the partition's candidate in that slot is the hit
itself.

The first two conditions come from flip-flops. Only when a neighbour passes
them does the processor read the words B of the hit and of both neighbours
from the region, so a hit without a merge candidate takes two cycles and one
with a candidate takes nine.

A release crosses the partition's own events on the way. A hit that the
partition sends in the few cycles before a rel op 0 of its slot reaches it is
released with the old candidate. If the scheduler has already sent that
release when it takes the hit, it writes the hit's record as HIT although no
candidate stands behind it. Such a record stays in QUEUE's count of records in
use until the slot's next hit overwrites it. It can win a merge only against a
hit within MERGE_WINDOW of its own index, so at worst one later hit of that
meter is lost.

MERGE_WINDOW is 4 samples after reset (0 to 255), counted at 20 kS/s. The
indices of R2 slots (0 to 9) count at 40 kS/s, so for them the difference is
compared with twice MERGE_WINDOW. One sample of 20 kS/s is 0.24 chips at
4.8 kchip/s. Because hits of one meter in two sub-bands come
from the same sync word within a fraction of a chip, four samples cover the
timing phases of the correlator with margin, while two meters on one channel
would have to sync within 200 us of each other to merge.

Hits are taken one at a time, so a meter seen in three or four sub-bands
merges pairwise until one record is left. In the example below the first two
hits arrive in the same cycle, and partition 1's is taken first.

.. table:: Merge example (slot 12, window 4)

   =====  =========  =====  ======  ==============================================
   Order  Partition  Index  Metric  Result
   =====  =========  =====  ======  ==============================================
   1      1          1000   0x1670  kept, no neighbour
   2      2          1002   0x1770  kept, partition 1 released (op 0)
   3      3          1009   0x1870  kept, partition 2 is 7 samples away
   4      0          998    0x1570  kept, partition 1's record is EMPTY
   =====  =========  =====  ======  ==============================================

4. Events, queue and dispatch
=============================

4.1 Partition events
--------------------

Each partition has two hit places and a flag for every slot and ready kind
(48 flags). A ready event sets its flag. A hit takes a free place and notes
which flags of its slot were set when it came, including a ready of the same
cycle, which the pool issues ahead of the hit (pool specification, section
6.3). Those readies belong to the candidate that the hit replaces. When the
processor takes the hit it clears them, and a noted kind 2 counts the old
candidate in DROPS as if it had been taken first. A partition's waiting hit
goes before its readies, and the readies of a slot with a waiting hit wait
behind it. Other readies are taken lowest slot first, and within a slot kind
0, then 1, then 2, which is the order in which one candidate can raise them.

A partition sends a hit at most once in 16 cycles, so two places hold its hits
while the processor is busy for up to 32 cycles. A ready that finds its flag
already set, and a hit that finds both places full, is lost and counted in
ERRORS. The processor sustains one hit with a merge candidate per 9 cycles
and one without per 2 cycles, against at most four hits per 16 cycles from
the partitions. Only hits that all find a neighbour in HIT in every sub-band,
beyond two per 16 cycles for more than 16 cycles, can fill the places.

4.2 Queue classes
-----------------

The waiting records are split into the classes below. A scan reads one slot of
all four partitions every cycle, so it passes all 64 records in 16 cycles. For
each class it holds one record. It replaces the held record by a member that
lies nearer after the entry that the class served last, in entry order, and it
drops the held record when it finds that the record has left the class. When
its unit is busy for a whole pass, each class thus serves its records round
robin. A record that becomes waiting while its unit is idle is taken within 16
cycles plus the four cycles of a start.

.. table:: Queue classes

   =============  ==========================  ========  ====================
   Class          Records                     Unit      Job kind
   =============  ==========================  ========  ====================
   header         WAIT_FIRST, coded           vit       0
   full decode    WAIT_FULL, coded            vit       1
   first check    WAIT_FIRST, uncoded         crc       0
   decoded check  WAIT_CHECK                  crc       2
   full check     WAIT_FULL, uncoded          crc       1
   copy           WAIT_COPY                   frame     frame job
   =============  ==========================  ========  ====================

The crc unit takes a first check before a decoded check and a decoded check
before a full check.

4.3 Decoder jobs
----------------

A decoder takes its next job while the previous header trial is still tracing
back, so its result can come after the next job was taken. Results come in job
order, and at most two jobs are in a decoder (decoder specification, section
7.1). The scheduler therefore keeps two job places and two results for each
decoder, and assigns each result to the oldest job of its decoder. u_crc and
u_frame get a new job only after the processor has taken the result of the
last one, so each has one job place and one result.
A decoder's page port serves the newest job that the decoder has taken.

A header trial goes to an enabled decoder with no job, u_vit0 first, and
otherwise to an enabled decoder whose only job is a header trial that it has
taken. A full decode goes to a decoder in the same way, and a decoder never
holds a job behind a full decode. Header trials go first, so a full decode
starts only when the header class holds no record. It may start while the
other decoder runs a full decode only if no coded record is in WAIT_FIRST.
When no header trial waits both decoders can therefore run full decodes, and
while one waits a second full decode never starts. The test of WAIT_FIRST
reads the record states of the previous cycle. The start repeats it in its
last cycle, where it is exact because no record changes during a start.

A header trial that becomes waiting while both decoders run full decodes
waits for the first of them to end, at most 4,200 cycles (under 1 ms) for a
256-byte frame. A running job is never stopped. A disabled decoder finishes
its jobs and takes no new one.

4.4 Processor
-------------

Each time the processor is free it takes one operation, in this order of
priority:

1. a result, of u_vit0, u_vit1, u_crc, then u_frame, except that a first-block
   result waits while its partition's guard is in use
   (section 7), and a result never directly follows another;
2. the head event of one partition, the partitions served round robin, where
   a hit waits until the staging registers are empty;
3. a start, for the vit, crc, then frame unit, only when no event waits or
   arrives at the pins and the last operation was not a start.

The operations take the cycles below. The last cycle writes the record.

.. table:: Processor operations

   ======================================  ======  ==========================================
   Operation                               Cycles  Region accesses
   ======================================  ======  ==========================================
   ready event                             1       none
   hit without a merge candidate           2       none
   hit with a merge candidate              9       read B of the hit and both neighbours
   result                                  4       read C, and write C on a first-block pass
                                                   and on a decoded-check pass
   start                                   4       read C for the length
   ======================================  ======  ==========================================

A start checks the record's state again before it starts the job. If the
record has left its class, the class drops it and the scan finds the next.

4.5 Job fields
--------------

The job fields are given below. job_kind and job_bytes are driven from
registers and held with job_valid until job_ready, and job_words is decoded
from them.

.. table:: Job fields

   ==================  ==========  ==============================  ====================
   Job                 job_kind    job_words                       job_bytes
   ==================  ==========  ==============================  ====================
   header trial        0           16                              0
   full decode         1           length                          length
   first check         0           16                              0
   full check          1           ceil(length / 2)                length
   decoded check       2           length                          length
   ==================  ==========  ==============================  ====================

The frame job carries frm_bytes, frm_part, frm_slot, frm_replay and
frm_coded. u_frame reads the other header fields from the region words A and
B of the entry.

5. Word counts
==============

On a first-block pass the frame length in bytes (done_bytes) sets the words
that the partition must collect. A coded frame has two symbols per bit and 16
symbols per word, so it needs ``length`` words. An uncoded frame has one
symbol per bit and needs ``ceil(length / 2)`` words. The largest frame (256
bytes) needs 256 words, 16 pages. A pass with done_bytes of 0 or above 256 is
taken as a fail and released (op 0), so rel_words is always 1 to 256.

6. Page ports
=============

6.1 Path
--------

The requesters are, in fixed priority, u_vit0, u_vit1, u_crc, u_frame and the
register window. A unit's request goes to the partition of its current job,
with pg_req_phys 0, pg_req_slot the job's slot and pg_req_addr
``{3'b000, mst_req_addr}``. The window's request goes to win_part with
pg_req_phys 1.

Each partition has one request register that drives its pg_req_* outputs. One
64-bit write-data register drives pg_req_wdata of all four partitions, so only
one write waits at a time. A decoder's request is taken (mst_req_ready) into
its partition's register when the register is empty or its request is being
accepted in the same cycle. Any other request is taken only into an empty
register of a partition whose pg_req_ready is high, so it is accepted at the
next edge and never waits in the register in front of a decoder. The owners of
the accepted requests of each partition wait in a queue of two, and each
response is routed straight to its owner in the cycle of pg_rsp_valid. Two are
enough because the pool holds pg_req_ready low until it has issued a request
to its SRAM (pool specification, section 6.4), so the next request is accepted
at the earliest one cycle before the previous response.

A request that waits in a request register is fenced as section 2.4 requires.
Its fence is taken from its unit's job when it is loaded, and it is set while
it waits by a hit or a kind 2 of its slot at its partition's pins, in the same
cycle. The job of a waiting request cannot end in any other way.

6.2 Latency
-----------

The latency R counts from the edge that takes a request to the edge that
takes its response, as in the decoder specification, section 7.2. The
partition accepts a request at most every 3 cycles, answers it 5 cycles after
the acceptance, and adds w cycles (0 to 3) while the writer holds the SRAM
(pool specification, section 6.4). A decoder's request can be taken while the
request ahead of it is accepted, so it is accepted at most 3 + w1 cycles later
and answered 5 + w2 cycles after that. The writer holds an SRAM for 3 cycles
in any 8, so the waits of two requests 3 cycles apart add to at most 3. The
bounds are listed below.

.. table:: Page-port latency

   =======================  ==============================  =====================  =========
   Requester                Worst case                      Derived (cycles)       Measured
   =======================  ==============================  =====================  =========
   u_vit0, u_vit1           3 + w1 + 5 + w2, w1 + w2 <= 3   11                     11
   u_crc, u_frame, window   1 + 5 + w                       9                      9
   =======================  ==============================  =====================  =========

Both decoders therefore stay within the decoder's limit of R = 13. The
measured figures come from the unit testbench run with a behavioural partition
that follows the pool's timing and a writer that holds the SRAM 3 cycles in
every 8 (FIGURE page port latency). A request can also wait before it is
taken. The longest wait is that of u_vit1 when u_vit0 and another unit ask
for the same partition in the same cycle, up to 7 cycles. It delays a decoder
only when three units work on one partition, and the decoder buffers one word
of 16 cycles.

A unit must not issue while it has no job. Such a request is fenced like
that of an orphaned job (section 2.4).

7. Accepts and partition ends
=============================

A rel op 1 (accept) can cross an end of its candidate at the partition. If it
reaches the pool after the pool released the old candidate, the pool applies
it to whatever candidate then stands in the slot (pool specification, section
4), which would then never raise its kind 0. The scheduler guards against this
in three steps.

* An accept is not made for a job whose candidate ended at the pins before
  its result was taken (section 2.4), and it is not sent when a hit or a
  kind 2 of its slot is seen at the pins in the cycle of its decision.
* An accept leaves in the cycle after its decision and starts its
  partition's guard. A first-block result of a partition waits while the
  guard runs.
* For 24 cycles after an accept leaves, a hit of its slot is released (rel op
  0) and counted in DROPS, because the accept may have reached that hit's
  candidate.

The 24 cycles cover the pool's wait for a free writer before it applies an
accept. A hit of that slot can only come after the old candidate ended, which
is rare in so short a time, so the guard costs a candidate only in that case.

8. Counters and status
======================

Eight event counters of 16 bits saturate at 65,535 and clear when read
(section 3 of the output specification gives their addresses). A counter read
takes the count and restarts the counter in one clk_core cycle. An event in
that cycle is counted in the restarted counter, which then reads 1, so no
event is lost or counted twice.

.. table:: Counters

   ======  ==========  =============================================
   Number  Name        Counts
   ======  ==========  =============================================
   0       HITS        hits taken by the processor, replays included
   1       MERGES      hits released by a merge
   2       FIRST_PASS  header trials and first checks passed
   3       FIRST_FAIL  header trials and first checks failed
   4       FULL_FAIL   full decodes and full checks failed
   5       FRAMES      frames copied into the output FIFO
   6       DROPS       releases of section 2.5 counted as drops,
                       and rdy kind 2 events that ended a record
   7       ERRORS      unexpected events and lost events
   ======  ==========  =============================================

The queue occupancy (records in use, waiting first, waiting full or check,
waiting copy) is summed by the scan of section 4.2 and published at the end of
each pass. A read of QUEUE can therefore miss a change made up to 32 clk_core
cycles before the clk_ctl edge that raises its rvalid (interface
specification, section 4.1).

9. Register side
================

The configuration fields (CONTROL, MERGE_WINDOW, CODED_SLOTS) come from
clk_ctl registers and are loaded into clk_core registers only when ctl_phase
is 1. Status, timer, occupancy and counter values are loaded into clk_core
registers only when ctl_phase is 1, so each is stable for a whole clk_ctl
cycle. A window request (win_req) and a counter read (cnt_read) are one clk_ctl
cycle long and are taken only when ctl_phase is 1, so each is taken exactly
once. One window access is outstanding at a time.

Two window paths are exceptions to the ctl_phase rule. u_regs holds
win_write, win_part, win_addr and win_wdata from win_req until win_ack, so the
page-port path reads them in place at any phase. win_rdata and win_err are
loaded when the response arrives and held until the next request. win_ack
rises at the next ctl_phase and is held for one clk_ctl cycle, so both are
stable for a whole clk_ctl cycle before u_regs samples them.

10. Ports
=========

All ports below are on clk_core unless marked. Per-partition signals are
packed arrays with partition k in element k.

.. table:: Ports of u_sched

   =================================  =====  ======================================
   Port                               Dir    Width
   =================================  =====  ======================================
   clk_core, rst_core_n, ctl_phase    in     1
   hit_valid, hit_replay              in     [4]
   hit_slot                           in     [4][4]
   hit_index, hit_metric              in     [4][16]
   hit_offset, hit_rssi               in     [4][8]
   rdy_valid                          in     [4]
   rdy_slot, rdy_kind                 in     [4][4], [4][2]
   rel_valid                          out    [4]
   rel_slot, rel_op, rel_words        out    [4][4], [4][2], [4][9]
   pg_req_valid, pg_req_write,        out    [4]
   pg_req_phys
   pg_req_ready                       in     [4]
   pg_req_slot, pg_req_addr,          out    [4][4], [4][11], [4][64]
   pg_req_wdata
   pg_rsp_valid, pg_rsp_err           in     [4]
   pg_rsp_data                        in     [4][64]
   U_job_valid, U_job_kind,           out    1, 2, 9, 9 (U = vit0, vit1, crc)
   U_job_words, U_job_bytes
   U_job_ready, U_done_valid,         in     1, 1, 1, 9
   U_done_pass, U_done_bytes
   M_mst_req_valid, M_mst_req_write,  in     1, 1, 8, 64 (M = vit0, vit1, crc,
   M_mst_req_addr, M_mst_req_wdata           frm)
   M_mst_req_ready, M_mst_rsp_valid,  out    1, 1, 64, 1
   M_mst_rsp_data, M_mst_rsp_err
   frm_valid, frm_bytes, frm_part,    out    1, 9, 2, 4, 1, 1
   frm_slot, frm_replay, frm_coded
   frm_ready, frm_done, frm_fail      in     1
   rec_valid, rec_write, rec_addr,    out    1, 1, 8, 32
   rec_wdata
   rec_rdata                          in     32
   win_req, win_write, win_part,      in     1, 1, 2, 11, 64 (clk_ctl)
   win_addr, win_wdata
   win_ack, win_err, win_rdata        out    1, 1, 64 (section 9)
   ctl_hit_enable, ctl_merge_enable,  in     1, 1, 2, 8, 16 (clk_ctl)
   ctl_vit_enable, ctl_window,
   ctl_coded
   cnt_read, cnt_sel                  in     1, 3 (clk_ctl)
   cnt_value                          out    16 (ctl_phase)
   sta_busy, sta_in_use,              out    4, 7, 7, 7, 7, 32 (ctl_phase)
   sta_wait_first, sta_wait_full,
   sta_wait_copy, sta_timer
   =================================  =====  ======================================

11. Reset
=========

rst_core_n clears every record to EMPTY, the event flags and hit places, the
staging registers, the pending releases and guards, the job places, the page
path, the counters and the timer, and loads the configuration reset values of
the register map. The record region is not cleared, because no word of it is
read before a hit or a first-block pass of its entry has written it. While
the reset is asserted no output is valid and no input is taken. An event that
a partition sends in the first cycle after the reset ends is taken. A reset of
the core domain alone leaves the partitions' candidates without records, so
the partitions must be reset with it, which the shared rst_core_n does.

12. Implementation figures
==========================

The figures below come from a synthesis of ``sched`` alone with the flow's
synthesis script (registers kept, clock gates sg13g2_slgcp_1 inferred), at the
slow corner (1.08 V, 125 C), with the 8.680 ns clock, 0.26 ns of uncertainty
and port delays of half the period. They are estimates before layout.

.. table:: Trial synthesis of sched

   ===============================  =======  =========  ===========
   Build                            Cells    Registers  Clock gates
   ===============================  =======  =========  ===========
   flat                             12,567   1,962      305
   flat, without clock gates        14,768   1,962      0
   hierarchy kept                   12,873   1,962      299
   ===============================  =======  =========  ===========

The build with the hierarchy kept puts 593 cells in each partition's event
block, 2,863 in the page-port path and 7,638 in the rest. The rest holds the
64 record states (256 registers), the pending releases and replay flags, the
staging registers (208 registers), the eight counters and the queue classes.
In a synthesis of the whole top, which infers few clock gates, about 13,050
cells feed the registers of u_sched. The plan's 1,200 cells for u_sched are
not met. Selecting the 64-bit responses of four partitions for five requesters
takes about 850 cells, which a trial build without that selection showed.
