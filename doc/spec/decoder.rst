==============================
Viterbi decoders and CRC unit
==============================

1. Design
=========

The decoder pool holds two Viterbi decoders (``u_vit0`` and ``u_vit1``, module
``vit``) and one CRC unit (``u_crc``, module ``crc_unit``). The scheduler gives
each of them jobs on a job port, and each reads the soft symbols of its job's
candidate through its own page-port master, which the scheduler routes to the
candidate's partition and slot.

A decoder decodes the rate 1/2, K=7 convolutional code of N-mode frames. It
keeps the 64 path metrics in registers and runs 16 butterflies a cycle, so one
trellis step takes two cycles and one bit is decoded every two cycles. The 32
decisions of each cycle go to its own two-port 256x32 traceback SRAM. A header
trial decodes the first page of a candidate and checks the first block CRC and
the L field. A full decode decodes the whole frame and writes the decoded bytes
back into the candidate's pages. The traceback of one job runs while the next
job's forward pass fills the trellis, so a burst of header trials costs 256
cycles each.

The CRC unit checks block CRCs: the first block of an uncoded candidate, the
whole of an uncoded frame (with its bytes written back), and the whole of a
frame that a decoder has written back.

All three units run on clk_core and are reset by rst_core_n alone. The
requirements place the add-compare-select recursion, with metric normalization
and across the trellis shuffle, in one cycle (Tralee-RX requirements, Known
risks). Section 5 shows how.

2. Code and frame format
========================

2.1 Code
--------

The encoder has six memory bits and starts in state 0. At step k the input
bit b(k) and the state form the 7-bit register r = {b(k), b(k-1), ..., b(k-6)}.
The two code bits, sent in this order, are the parities of r AND 0o171 and of
r AND 0o133, so the most significant generator bit taps the input bit. The
state after step k is {b(k), ..., b(k-5)}, with the newest bit as bit 5.

Symbols arrive as 4-bit two's complement values from -8 to +7, where a positive
value means code bit 1. Code symbol 2k is the 0o171 output of step k and
symbol 2k+1 the 0o133 output. A 64-bit page word holds 16 symbols (eight steps),
symbol j in bits [4j+3:4j].

2.2 Frame format A
------------------

Frames follow Wireless M-Bus frame format A (EN 13757-4). The first block has
ten data bytes (L, C, M, M, A0 to A5) and two CRC bytes. Every further block has
16 data bytes and two CRC bytes, and the last block holds whatever data is left.
The L field counts every byte after itself, CRC bytes excluded. Bytes are sent
most significant bit first.

The frame length F in bytes follows from the L field:

.. math::

   F = L + 3 + 2 \left\lceil \frac{L - 9}{16} \right\rceil
     = L + 3 + 2 \left\lfloor \frac{L + 6}{16} \right\rfloor
     \qquad (L \ge 9)

An L field below 9 fails. A coded frame is followed on the air by one tail byte
of zeros, whose first six bits return the encoder to state 0. Its length in
the pages is therefore F + 1 bytes, 16 (F + 1) symbols and F + 1 page words. The
largest coded frame is F = 255 (L = 224), 256 bytes with the tail byte, which
fills 16 pages. The largest uncoded frame is F = 256 (L = 225).

2.3 Block CRC
-------------

Each block carries the CRC-16 of its data bytes with polynomial 0x3D65, initial
value 0, no reflection and inverted output, high byte first. The check value
of the ASCII string "123456789" is 0xC2B7. The units never form the CRC to
compare it. They run the CRC register, without inversion, over the block's
data and CRC bytes together and compare the result with the residue 0xA366,
which every correct block leaves.

3. Ports
========

3.1 vit
-------

The ports of ``vit`` are listed below. All are on clk_core.

.. table:: vit ports

   ===================  ===  =====  ================================================
   Port                 Dir  Width  Function
   ===================  ===  =====  ================================================
   clk_core             in   1      clock
   rst_core_n           in   1      asynchronous reset, active low
   scan_mode            in   1      holds the SRAM off in shift
   job_valid            in   1      job offered
   job_ready            out  1      job taken in a cycle with job_valid
   job_kind             in   2      0 header trial, 1 full decode
   job_words            in   9      symbol words present in the candidate's pages
   job_bytes            in   9      full decode: coded frame length F + 1
   done_valid           out  1      one-cycle result pulse
   done_pass            out  1      result
   done_bytes           out  9      header trial: F + 1; full decode: job_bytes
   mst_req_valid        out  1      page-port request
   mst_req_ready        in   1      request taken
   mst_req_write        out  1      1 for a write-back
   mst_req_addr         out  8      word of the candidate
   mst_req_wdata        out  64     write data
   mst_rsp_valid        in   1      response, in request order
   mst_rsp_data         in   64     read data
   mst_rsp_err          in   1      word not allocated
   ===================  ===  =====  ================================================

3.2 crc_unit
------------

``crc_unit`` has exactly the ports of ``vit``. Its job kinds are given in
section 8.

4. Decoder jobs
===============

The two job kinds of a decoder are listed below.

.. table:: Decoder jobs

   ========  ============  ==========================  ===============================  =========================
   job_kind  Job           Reads                       Writes                           done_pass
   ========  ============  ==========================  ===============================  =========================
   0         header trial  words 0 to 15               nothing                          CRC, L >= 9, F + 1 <= 256
   1         full decode   words 0 to job_bytes - 1    words 0 to ceil(job_bytes/8)-1   no error
   ========  ============  ==========================  ===============================  =========================

A header trial reads the first page (128 steps), decodes steps 0 to 121 and
runs steps 122 to 127 as search steps (section 6.4). It traces back from
state 0 at step 128. Bits 0 to 95 are the first block. The trial passes when
the first block leaves the CRC residue, L is at least 9 and F + 1 is at most
256, and it returns done_bytes = F + 1 whether it passes or not.

A full decode runs 8 job_bytes trellis steps. The last of them end in state 0
because of the tail byte. Byte n of the decoded frame is written to word n/8,
bits [8(n%8)+7 : 8(n%8)], with the first decoded bit as the byte's bit 7. Bytes
in the last word beyond job_bytes are written as zero. The tail byte is decoded
and written like the others.

A job fails (done_pass 0) when a response has mst_rsp_err, when job_words is
smaller than the words that the job reads, when a full decode has job_bytes of
0 or above 256, or when job_kind is 2 or 3. Such a job still runs to its end,
with the data returned (job_kind 2 and 3 as a full decode, job_bytes of 0 as
256 bytes).

5. Add-compare-select
=====================

5.1 Branch metric
-----------------

Each symbol s is taken as the offset value u = s + 8 (0 to 15), its sign bit
inverted. The cost of code bit 0 is u and the cost of code bit 1 is 15 - u.
The branch metric of a label {c0, c1} is the sum of the two costs:

.. math::

   BM(c_0 c_1) = cost(c_0, u_0) + cost(c_1, u_1), \qquad 0 \le BM \le 30

The four branch metrics (5 bits) and the four differences
D(L) = BM(not L) - BM(L) = 30 - 2 BM(L) are registered once per step, before
its first cycle. D(L) is even, so its half 15 - BM(L) is kept (5 bits,
signed).

5.2 Path metric width
---------------------

Path metrics are 9-bit unsigned numbers that wrap modulo 512 and are never
renormalized. Two candidates are compared by the sign of their 9-bit difference,
which gives the right answer while the true difference lies within -255 to
+255.

Every state at step k can be reached from any state at step k-6 in six steps,
each of which adds at most 30. The spread of the true metrics at a step is
therefore at most 6 x 30 = 180, and two candidates into one state differ by at
most 180 + 30 = 210. In the first six steps of a job the metrics start at 0
for state 0 and 64 for the others, so the largest metric after k steps is at
most 64 + 30k and the smallest at least 0, a spread of at most 214 in step 5
and a candidate difference of at most 244. Both stay below 256, so 9 bits
suffice and 8 do not. The model checks this with true metrics beside the
wrapped ones on random and saturated inputs. The largest candidate difference
seen was 139.

5.3 Butterflies
---------------

Butterfly j (j = 0 to 31) takes old states 2j and 2j+1 into new states j (input
0) and j+32 (input 1). Both generators tap the input bit and the oldest bit,
so if L(j) is the label of old state 2j with input 0, the four branches carry
L(j) and its complement:

.. table:: Branches of butterfly j

   ===================  ================  ================
   New state            from 2j           from 2j+1
   ===================  ================  ================
   j                    BM(L(j))          BM(not L(j))
   j + 32               BM(not L(j))      BM(L(j))
   ===================  ================  ================

For each new state the unit forms s0 (the candidate from 2j) and s1 (from
2j+1) and the difference s1 - s0 as (PM(2j+1) - PM(2j)) + D, a three-input sum
that does not wait for s0 and s1. The decision is 1 when the 9-bit difference
is negative, which means s1 is strictly smaller. On a tie the even predecessor
wins. The survivor metric is s1 or s0 by the decision.

Sixteen butterflies run in each cycle. Butterfly b always reads the two
metric registers current(2b) and current(2b+1), so no multiplexer stands in
front of the adders. In the first cycle of a step, current holds the metrics
of states 0 to 31 and next those of states 32 to 63. The register loads of the
two cycles are listed below.

.. table:: Metric register loads (b = 0 to 15)

   ================  =========================  ==========================
   Register          After cycle 0              After cycle 1
   ================  =========================  ==========================
   current(b)        next(b)                    next(b) (new state b)
   current(16+b)     next(16+b)                 new state 16+b
   next(b)           new state b                next(16+b) (new 32+b)
   next(16+b)        new state b+32             new state b+48
   ================  =========================  ==========================

Old states j and j+16 differ only in the bit that 0o171 taps, so butterfly
b+16 has the label of butterfly b with c0 inverted. The branch metric and
difference registers swap labels 0 and 2, and 1 and 3, after cycle 0, so each
butterfly also reads fixed branch registers.

The first step of a job loads the start metrics (0 for state 0, 64 for the
others) instead of the results of the previous job's last step, so that a job
follows the previous one without a gap.

The recursion path is the three-input difference, the survivor multiplexer
and the register's load multiplexer, whose selects come from registers.

5.4 Decision memory
-------------------

Each cycle writes one 32-bit word of decisions, so one trellis step takes two
words. The address is {slot, cycle}, where slot (7 bits) is the step's place in
a ring of 128 steps. In cycle 0 bit b holds the decision of new state b and bit
16+b that of new state b+32. In cycle 1 they hold states b+16 and b+48. The
decision of state s is therefore in the word of cycle s[4], at bit
{s[5], s[3:0]}.

A job's first step takes the slot of the previous job's last step, and the job
walks the ring in the opposite direction. The traceback of the previous job
reads that same sequence of slots, one per cycle, ahead of the new job's writes
at one slot per two cycles, so the two never meet. The memory is read on port B
and written on port A, and its read data goes into a register before any use.

6. Traceback
============

6.1 Operation
-------------

A traceback starts in state 0 at a step t and reads one word per step, going
back. For state s at step k+1 it reads the word of step k that holds s, takes
decision d and moves to state {s[4:0], d}. The decoded bit of step k is s[5].

The word to read for step k depends on s[4] of the state at step k+1, which is
decision bit d(k+5). It is known three reads ahead, so reads issue one per
cycle with a two-cycle read latency (SRAM and read register). For the first
five reads of a traceback the bit comes from the start state and is 0.

6.2 Depth and window
--------------------

Tracebacks in a full decode have a depth D (steps traced before bits are kept)
and a window W (bits kept), both in steps. Three limits apply:

* a traceback of D + W reads must end before the next one starts W steps (2W
  cycles) later, so D <= W;
* the forward pass goes on writing while a traceback reads, and must not
  overwrite a step not yet read. The traceback from step t reads step t-1-i
  in its cycle i, and the forward pass writes step t-1-i+128, which takes the
  same slot, about 2(127-i) cycles after the start, so every read with
  i < 84 comes first and D + W <= 84;
* a window should fill whole page words, so W divides 64.

D = W = 32 meets all three with 20 steps to spare, and depth 32 is close to
the usual five constraint lengths. The regular tracebacks start in state 0
rather than in the state with the best metric, because a search over 64
metrics would cost about 1,000 cells and the depth lets the survivors merge.

6.3 Full decode schedule
------------------------

A full decode of n = 8 job_bytes steps runs regular tracebacks at
t = 64, 96, 128 and so on while t <= n - 32. Each reads 64 steps and keeps the
bits of steps t-64 to t-33. The final traceback starts in state 0 at step n,
which the tail byte makes exact, and keeps every bit from the end of the last
regular window to n - 1, between 64 and 95 steps. With no regular traceback
(n < 96) it keeps all n bits.

Decoded bits are shifted into a 64-bit register. A regular window that ends a
lower half word is held in a 32-bit register, and one that ends an upper half
writes the whole word. The final traceback writes each word that it completes
at a multiple of 64 steps, and at its end writes the word of its lowest half
together with the held lower half if that half was an upper one. The words of a
frame are written in the order of the model's write_order function.

6.4 Header trial
----------------

Steps 122 to 127 of a header trial are search steps, in which all branch
metrics and differences are 0 and the symbols of those steps are not used.
Each new state then takes the smaller metric of its two predecessors, with
ties to the even one, so after six search steps every state holds the best
metric of step 122. The traceback from state 0 at step 128 passes through the
predecessors 0 and 1, then 0 to 3, and so on, and reaches the state with the
best metric at step 122, as a search over the 64 metrics would, without any
added comparator.

This gives bit 95, the last CRC bit of the first block, a depth of 26 steps
from the best state instead of 32 steps from an arbitrary one, which passes
more weak first blocks.

The header traceback reads 128 steps from step 127 down to step 0. The first
block CRC runs over bits 95 down to 0 as they come, as the sum of the bits'
weights x^(111-k) mod g, with the weight register stepped by one multiplication
by x per bit. Bits 7 to 0 form the L field.

7. Timing
=========

7.1 Pipeline
------------

The job port, the page-port master and the forward pass work ahead of the
traceback:

* a job is taken when the previous job has issued all its page-port requests
  and had all their responses, no job waits for the forward pass, and fewer
  than two jobs are in the decoder;
* one read and one write can be outstanding, and a write-back goes before a
  read;
* one symbol word is buffered while the forward pass consumes the current
  one, and the next read is issued when the buffer empties;
* results come back in job order, and the result of a header trial comes
  during the next job.

Every request of a job is therefore issued, and every response has arrived,
before the next job is taken. A header trial ends its page-port use after its
16th read. A full decode ends it with the response to its last write-back,
which is also its result.

7.2 Cycle counts
----------------

The port latency R is the number of cycles from the rising edge that takes a
request (mst_req_valid and mst_req_ready) to the edge that takes its response.
The counts below run from the edge that takes the job to the edge that raises
done_valid, with a decoder that was idle and a port that takes every request at
once.

.. table:: Cycle counts

   ==============================  ==========================  ====================
   Case                            Cycles                      Limit
   ==============================  ==========================  ====================
   header trial, alone             R + 391                     none
   header trials, back to back     256 each, for R <= 13       260
   full decode of B bytes          16 B + 2 R + T + 7          4,200 for B = 256
   ==============================  ==========================  ====================

T is the length of the final traceback (64 to 95 steps, 64 for B = 256). The
256-byte full decode takes 16 x 256 + 2R + 71 cycles, 4,173 at R = 3 and 4,193
at R = 13, the largest latency at which both limits hold. Beyond it the forward
pass waits for symbol words. A job taken while the previous job is still in
its forward pass waits for it, up to 256 cycles behind a header trial.

The figures were measured by the unit testbench (tests/unit/vit_tb.sv, run
``+test=burst``) at R = 2, 3, 6, 9, 11, 13 and 14.

7.3 Implementation figures
--------------------------

A trial synthesis of ``vit`` alone at the slow corner (1.08 V, 125 C) with
8.680 ns and 0.26 ns of uncertainty gave the figures below. They are estimates
before layout, with wires estimated from the area and no buffering of the
register enables. The synthesis tool's own layout estimate, which buffers them,
leaves 0.24 ns on the balanced build, on the path from the step control to the
metric registers.

.. table:: Trial synthesis of vit and crc_unit

   ==========  ========  ======  =======================  =============================
   Unit        Goal      Cells   Registers                Add-compare-select slack (ns)
   ==========  ========  ======  =======================  =============================
   vit         balanced  7,638   1,237                    +0.63
   vit         speed     8,035   1,237                    +2.24
   crc_unit    balanced  1,112   215                      not applicable
   ==========  ========  ======  =======================  =============================

Both units are well above their planned 3,300 and 400 cells (Tralee-RX
architecture, section 3). The 16 butterflies take about 4,600 cells of vit and
the 64 metric registers 576 flip-flops. The balanced build forms the survivor
sum after the decision to save adders, which lengthens the recursion. The
layout flow must keep it within the clock.

8. CRC unit
===========

The CRC unit takes one job at a time (job_ready is high while it is idle). It
reads one word, processes one byte a cycle, and writes back a word when it has
assembled eight bytes. Its jobs are listed below.

.. table:: CRC unit jobs

   ========  =========================  ===========================  =============================
   job_kind  Job                        Bytes checked                done_bytes
   ========  =========================  ===========================  =============================
   0         uncoded first-block check  12, from symbols             F from the L field
   1         uncoded full check         job_bytes, from symbols      job_bytes
   2         decoded frame check        job_bytes - 1, from bytes    job_bytes - 1
   ========  =========================  ===========================  =============================

Symbol jobs take the bit of each symbol from its sign: 1 for 0 to +7, 0 for -8
to -1, eight symbols to a byte, first symbol as bit 7. The blocks are the
first 12 bytes and then 18 bytes each, the last block ending at the last byte.
Kind 0 passes when the block leaves the residue, L is at least 9 and F is at
most 256. Kinds 1 and 2 pass when every block leaves the residue. Kind 1
writes the bytes back in the layout of section 4, from word 0, with bytes
beyond job_bytes in the last word written as zero. Kind 2 takes job_bytes as
the decoder's coded length, so the tail byte is not checked and done_bytes is
the frame length that goes out. A job fails when a response has mst_rsp_err,
when job_words is smaller than the words that it reads, when the bytes to check
are 0 or above 256, or when job_kind is 3.

A job takes R + 1 cycles per read word plus one cycle per byte, and R + 1
cycles per written word. At R = 3 the unit testbench measured 37 cycles for a
first-block check, 897 for a 256-byte uncoded full check and 384 for a
256-byte decoded frame check.

9. Reset
========

rst_core_n clears every control register of the three units asynchronously,
and the units need nothing else, so one cycle of the synchronized reset is
enough. While it is asserted, and in the first cycle after it ends, job_ready
is low, so no job is taken. The rising edge after that cycle raises job_ready.
A job in progress at the reset is lost without a result. Its candidate may
then hold some written-back words, and the scheduler must release it.

The metric registers, the symbol buffer and the traceback SRAM are not
cleared. A job starts from loaded start metrics, and every traceback reads
only steps that its own job has written, so no earlier content reaches a
result.

10. Verification
================

The reference model (model/decoder.py) gives the encoder, the frame builder,
the CRC, the L-field rule, the Viterbi datapath with its exact metrics, ties
and tracebacks, the decoded words, their write order, and the CRC unit's jobs.
Its self-test (model/test_decoder.py) exits with a failure count.

The unit testbench (tests/unit/vit_tb.sv) drives both units with a behavioural
page port and compares every result, written word and write order with
vectors that tests/unit/vit_vectors.py makes from the model. The runs and what
they cover are listed below.

.. table:: Unit testbench runs

   ==========================  ============================================================
   Run                         Content
   ==========================  ============================================================
   +test=burst                 40 decoder jobs (header bursts, full decodes of every final
                               traceback case, noise, port errors) and 15 CRC jobs, port
                               latency R = 3, cycle figures and limits
   +test=burst +latency=N      the same at R = N + 1
   +test=stalls +seed=N        random latency of 2 to 9 cycles and 70% request acceptance
   +test=reset                 one cycle of reset in a full decode and a CRC job, jobs
                               offered across it
   ==========================  ============================================================

All runs pass in Verilator and in the four-state simulator.
