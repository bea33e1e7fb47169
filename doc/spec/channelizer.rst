=======================================
Channelizer: slot samples of 64 slots
=======================================

1. Function
===========

The channelizer turns the two complex input streams into 64 slots, 40 R2 slots
of 40 kS/s and 24 N slots of 20 kS/s.
``u_chan_a`` takes the 868 stream at 1.92 MS/s and extracts the ten R2 channels,
each split into four sub-bands. ``u_chan_b`` takes the 169 stream at 1.28 MS/s
and extracts the six N-mode channels, each split into four sub-bands.
``u_chan_out`` merges the slot samples of both onto the four partition buses.
Sub-band k of every channel goes to partition k, R2 channel c is slot c and N
channel n is slot 10 + n.

``u_chan_a`` has two stages, as Tralee-RX architecture, section 3 requires: a
32-band polyphase filter bank at the 60 kHz R2 spacing, two times oversampled to
120 kS/s, of which ten bands are used, then a split of each channel into four
sub-bands decimated by 3. ``u_chan_b`` keeps one delay line of raw input and
decimates it by 8 with one real lowpass filter to a 160 kS/s line that holds all
six channels, then applies 24 rotated copies of one sub-band filter to that line
and decimates by 8.

Both channelizers are built the same way. A sequencer issues one operation per
clk_core cycle. An operation reads one word of the unit's two-port 512x32 SRAM,
multiplies it by a real coefficient and adds the product, or its product with j,
to two complex accumulators. The coefficient is a prototype tap times a cosine.
chan_b forms it with a multiplier from its tables, and chan_a, which has fewer
distinct coefficients, reads it from a table. Port A of the SRAM reads, port B
writes the input samples and the intermediate results.

2. Frequency plan
=================

2.1 R2 channels
---------------

The front end places the centre of R2 channel 5 at zero frequency of the 868
stream. Channel c is then at (c - 5) x 60 kHz, which is bin c - 5 of the
32-band bank. Its slots and centres are listed below.

.. table:: R2 channels (frequencies relative to the 868 stream's zero)

   =======  ====  ===========  =====  =======  ====  ===========  =====
   Channel  Slot  Centre, kHz  Bin    Channel  Slot  Centre, kHz  Bin
   =======  ====  ===========  =====  =======  ====  ===========  =====
   0        0     -300         -5     5        5     0            0
   1        1     -240         -4     6        6     +60          +1
   2        2     -180         -3     7        7     +120         +2
   3        3     -120         -2     8        8     +180         +3
   4        4     -60          -1     9        9     +240         +4
   =======  ====  ===========  =====  =======  ====  ===========  =====

2.2 N channels
--------------

The front end places the midpoint between N channels 2 and 3 at zero frequency
of the 169 stream. Channel n is then at (n - 2.5) x 12.5 kHz, as listed below.

.. table:: N channels (frequencies relative to the 169 stream's zero)

   =======  ====  ===========
   Channel  Slot  Centre, kHz
   =======  ====  ===========
   0        10    -31.25
   1        11    -18.75
   2        12    -6.25
   3        13    +6.25
   4        14    +18.75
   5        15    +31.25
   =======  ====  ===========

2.3 Sub-bands
-------------

Sub-band k of a channel is centred at the channel centre plus the offset below,
and its slot sample is shifted to zero frequency. A meter anywhere in an R2
channel lies within 7.5 kHz of an R2 sub-band centre, and a meter anywhere in an
N channel within 1.5625 kHz of an N sub-band centre. The N sub-bands are a
quarter of the channel spacing apart, so the 24 N sub-bands are spaced evenly at
3.125 kHz from -35.9375 to +35.9375 kHz.

Every sub-band must hold, in its flat passband, the whole signal of a meter
whose carrier lies within half a sub-band spacing of its centre. The R2 signal
is taken as the deviation plus half the chip rate on either side of the carrier
(6 + 2.4 kHz), and the N signal, GFSK with BT 0.5, as the 3.6 kHz either side
that holds 99% of its power. The rule and the resulting passbands are listed
below, in kHz.

.. table:: Sub-band rule

   ====  ========  ======  ========  ========  ===========  ========
   Kind  Half      Signal  Passband  Output    Stopband     Filter
         spacing           needed    rate      from
   ====  ========  ======  ========  ========  ===========  ========
   R2    7.5       8.4     15.9      40 kS/s   24           A2
   N     1.5625    3.6     5.16      20 kS/s   10           B2
   ====  ========  ======  ========  ========  ===========  ========

An R2 sub-band at 20 kS/s cannot hold +/-15.9 kHz, so R2 slots run at 40 kS/s
and the partition's front end pairs their samples (detector specification,
section 4.2). The stopband starts where an alias of the output rate would reach
the passband edge.

.. table:: Sub-band offsets from the channel centre

   ========  =========  ==========  ======================
   Sub-band  R2, kHz    N, kHz      Partition
   ========  =========  ==========  ======================
   0         -22.5      -4.6875     u_det0
   1         -7.5       -1.5625     u_det1
   2         +7.5       +1.5625     u_det2
   3         +22.5      +4.6875     u_det3
   ========  =========  ==========  ======================

3. Filters
==========

3.1 Prototypes
--------------

The four prototypes are linear-phase lowpass filters designed by weighted least
squares towards equal ripple, normalized to a DC gain of 1 and quantized to 16
bits with the largest power-of-two scale that keeps every tap within 16 bits.
Their figures, measured on the quantized taps by the design script
(``python3 model/chan_coefficients.py``), are listed below. Attenuation and
ripple are relative to the DC gain.

.. table:: Prototype filters

   =====  ====  =========  =========  =========  ==============  ========  =======
   Name   Taps  Rate       Pass to    Stop from  Ripple, dB      Stop, dB  Scale
   =====  ====  =========  =========  =========  ==============  ========  =======
   A1     96    1920 kS/s  39 kHz     81.5 kHz   0 to +0.50      50.5      2^19
   A2     24    120 kS/s   16 kHz     24 kHz     -0.84 to 0      40.7      2^16
   B1     48    1280 kS/s  41 kHz     114 kHz    0 to +0.22      57.8      2^18
   B2     84    160 kS/s   5 kHz      10 kHz     -0.23 to 0      57.6      2^18
   =====  ====  =========  =========  =========  ==============  ========  =======

A1 passes the outer R2 sub-bands up to the edge of their own passband
(22.5 + 16 kHz), which a meter at the edge of its channel needs. Content from
81.5 kHz on would fold into +/-38.5 kHz at 120 kS/s and is held down by the
stopband figure. A2 is as long as the reads of section 4 allow, and its
stopband starts where an alias would reach the passband edge of the 40 kS/s
output. B1 passes the outer N sub-bands up to the edge of their own
passband (35.94 + 5 kHz) and holds down what would fold into the B2 transition
band at 160 kS/s. B2 gives each N sub-band a flat +/-5 kHz, which holds a 2.4
kbit/s signal of +/-3.6 kHz at up to 1.56 kHz from the sub-band centre.

3.2 Channel responses
---------------------

The responses of the slots, measured with the bit-exact model on tones of 150 LSB
by the model test (``python3 model/test_channelizer.py``, section 11), are
listed below. Levels are relative to the nominal passband gain of section 5.5.
A1 lifts the outer R2 sub-bands by up to 0.4 dB.

.. table:: Slot responses

   ==========================================================  ===============  ===============
   Case                                                        R2 slots, dB     N slots, dB
   ==========================================================  ===============  ===============
   tone at a sub-band centre                                   -0.04 to +0.39   0 to +0.22
   tone at an edge between sub-bands                           -0.76 to -0.24   -0.15 to +0.07
   tone within 15.9 (R2) or 5.16 (N) kHz of a sub-band centre  -0.81 to +0.39   -0.36 to +0.22
   tone 24 (R2) or 10 (N) kHz or more from a sub-band centre   below -40.0      below -54.0
   tone at the adjacent channel's centre, outer sub-band       -48.8 to -49.5   -10.6 to -10.8
   ==========================================================  ===============  ===============

The third row is the sub-band rule of section 2.3. B2's passband is specified
to 5 kHz, and at 5.16 kHz the N sub-bands are at most 0.36 dB down.

4. Memory words and reads
=========================

4.1 chan_a
----------

The stage-1 delay line holds the 96 taps of A1 plus the 16 samples that may
arrive while a block is computed, 112 words. The 32 polyphase sums of a block
take 32 words. Each channel keeps the last 24 stage-1 outputs for A2, 240 words,
and the sub-band pair results take 4 words of scratch. The memory map is listed
below.

.. table:: chan_a memory map

   =========  =======  =========================================================
   Words      Count    Content
   =========  =======  =========================================================
   0-111      112      input samples, circular, sample s at s mod 112
   112-143    32       polyphase sums v(p)
   144-383    240      channel c at 144 + 24c, output t at t mod 24
   384-387    4        pair results y+ and y- of the 7.5 and 22.5 kHz pairs
   388-511    124      unused, cleared
   =========  =======  =========================================================

A block is the work of 16 input samples. Its operations, each one SRAM read, are
listed below. Four channels are due in one block out of three and three in the
other two (section 6.1).

.. table:: chan_a operations per block

   ==========================================  ============  ==========
   Step                                        Operations    Writes
   ==========================================  ============  ==========
   polyphase sums, 32 x 3 taps                 96            32
   bin 0, 32 terms                             32            1
   bins +-1 to +-4, 32 x 2 terms each          256           8
   bin -5, 32 x 2 terms (bin +5 unused)        64            1
   sub-band pairs, 2 x 24 x 2 per channel      96            4
   rotation to zero frequency, per channel     8             none
   total with four channels due                864           58
   ==========================================  ============  ==========

The worst block reads 864 words for 16 samples, 54 reads per input sample, and
the average is 49.7, within 58. The words come to 388 of 512.

4.2 chan_b
----------

The raw line holds B1's 48 taps plus the samples that arrive while a sub-band
job holds the engine, which the input handshake limits to 80, so it takes 128
words. The 160 kS/s line holds B2's 84 taps plus the stage-1 outputs that can be
written while a sub-band job waits, which is at most 8 (section 6.2), so it takes
128 words. The memory map is listed below.

.. table:: chan_b memory map

   =========  =======  =========================================================
   Words      Count    Content
   =========  =======  =========================================================
   0-127      128      input samples, circular, sample s at s mod 128
   128-255    128      160 kS/s line, output j at 128 + j mod 128
   256-257    2        pair results y+ and y- of the current pair
   258-511    254      unused, cleared
   =========  =======  =========================================================

Every 64 input samples the unit runs eight decimator jobs of 48 operations and
one sub-band job of 12 pairs, each pair 84 x 2 operations and 4 rotation
operations. That is 384 + 2,064 = 2,448 reads per 64 samples, 38.3 reads per
input sample, within 58.

5. Arithmetic
=============

5.1 Formats
-----------

Every SRAM word is a complex value ``{Q[15:0], I[15:0]}`` in two's complement.
An input sample is stored sign-extended from 12 bits. The values held between the
steps and their scale against the input sample x are listed below.

.. table:: Intermediate values

   =====  =========  ======  ==========================================  ==========
   Name   Unit       Bits    Value                                       Shift
   =====  =========  ======  ==========================================  ==========
   v(p)   chan_a     16      128 x polyphase sum of A1 taps p + 32r       12
   u(c)   chan_a     16      8 x band c at 120 kS/s                      18
   y      chan_a     16      8 x sub-band before rotation                16
   z      chan_a     12      4 x sub-band at zero frequency              15
   w      chan_b     16      8 x B1 output at 160 kS/s                   15
   y      chan_b     16      8 x sub-band before rotation                18
   z      chan_b     12      4 x sub-band at zero frequency              15
   =====  =========  ======  ==========================================  ==========

5.2 Coefficients
----------------

A coefficient is ``c = (h t + 2^13) >> 14`` with h a 16-bit prototype tap and t a
Q14 cosine (16384 is 1.0), so that c has the scale of h. The unity tap h = 16384
gives c = t exactly and t = 16384 gives c = h exactly. chan_a has a 32-point cosine
table and chan_b a 512-point one, each built from its stored quarter wave, so that
``sin(a) = cos(a - quarter)``. chan_a stores its 84 distinct stage-2 coefficients
c (one for each tap and cosine index that its pairs use), computed by the same
rule. The tables are made by the committed design script
of the reference model (section 11).

5.3 Accumulation
----------------

An operation forms ``P = c d`` for the complex word d (two 16 x 16 products) and
adds to each of the two 36-bit complex accumulators one of 0, +P, -P, +jP or -jP,
where ``jP = -P_Q + j P_I``. The first operation of a sum replaces the
accumulators. The design script checks that the largest possible sum of every
step stays below 2^35 (it reaches 2^34.3), so the accumulators never wrap and
the order of the terms does not matter.

5.4 Rounding and saturation
---------------------------

A result is rounded half up and saturated: ``r = (acc + 2^(s-1)) >> s`` with an
arithmetic shift s from the table of section 5.1, then clamped to -32768..32767
for 16-bit results and to -2048..2047 for the 12-bit slot samples. No other step
rounds.

5.5 Steps
---------

chan_a computes block m from input samples up to s = 16m + 15, with samples
before the first taken as 0:

* ``v(p) = R12( sum_r A1[p + 32r] x[s - p - 32r] )`` for p = 0 to 31, r = 0 to 2
* ``u(5) = R18( sum_p 16384 v(p) )``
* for k = 1 to 5 and the sign ``g = -1`` when k and m are both odd, else +1:
  ``u(5 + k) = R18( g sum_p (C(kp) + j S(kp)) v(p) )`` for k up to 4 and
  ``u(5 - k) = R18( g sum_p (C(kp) - j S(kp)) v(p) )``
* for each channel c with c mod 3 = m mod 3, and r = 1 and 3:
  ``y+ = R16( sum_n (c_C + j c_S) u_c(m - n) )`` and
  ``y- = R16( sum_n (c_C - j c_S) u_c(m - n) )``
  for n = 0 to 23, with ``c_C = coef(A2[n], C(2rn))`` and ``c_S = coef(A2[n], S(2rn))``
* with ``a = 2rm mod 32``:
  ``z+ = R15'( C(a) y+ - j S(a) y+ )`` and ``z- = R15'( C(a) y- + j S(a) y- )``

Here C(i) and S(i) are the 32-point cosine and sine at index i mod 32, R with a
shift rounds and saturates to 16 bits, and R15' saturates to 12 bits. For r = 1,
z+ is sub-band 2 and z- is sub-band 1. For r = 3, z+ is sub-band 3 and z- is
sub-band 0. The sign g takes each band to zero frequency at 120 kS/s.

chan_b computes decimator job j from input samples up to 8j + 7 and, after every
eighth job, sub-band job f with t = 8f + 7:

* ``w(j) = R15( sum_n B1[n] x[8j + 7 - n] )`` for n = 0 to 47
* for pair q = 0 to 11, with b = 5 (2q + 1):
  ``y+ = R18( sum_n (c_C + j c_S) w(t - n) )`` and
  ``y- = R18( sum_n (c_C - j c_S) w(t - n) )`` for n = 0 to 83, with
  ``c_C = coef(B2[n], C(bn))`` and ``c_S = coef(B2[n], S(bn))`` on the 512-point table
* with ``a = bt mod 512``: z+ and z- as for chan_a

z+ of pair q is sub-band position 12 + q and z- is position 11 - q, where position
p means channel p div 4 and sub-band p mod 4. The rotation b n / 512 of a turn per
sample is 1.5625 (2q + 1) kHz at 160 kS/s.

The nominal gain from an input tone at a sub-band centre to its slot sample is
4 (+12.04 dB), so a tone of amplitude A gives a slot sample of amplitude 4A, which
saturates for A above 511. No 16-bit intermediate value saturates for a tone of
amplitude 2047, nor for one of amplitude 2896 clipped to 12 bits in I and Q.
The model test of section 11 checks this at 25 frequencies across each stream,
and the largest values it finds are 17,285 (v), 20,361 (u), 20,445 (y of
chan_a), 19,272 (w) and 20,617 (y of chan_b).

6. Schedule
===========

6.1 chan_a
----------

A block starts when 16 new samples are in the SRAM and the previous block has
finished. Its steps run in this order: polyphase sums (p = 0 to 31, r = 0 to 2),
bins (k = 0, then k = 1 to 5, p = 0 to 31, cosine then sine term), and for each
due channel in ascending order both pairs (tap 23 first, cosine then sine term),
a wait for the pipeline to empty, and the four rotation operations of each pair.
A last wait for the pipeline ends the block. Channel c is due in block m when
c mod 3 = m mod 3, so channels 0, 3, 6 and 9 are due in block 0, channels 1, 4
and 7 in block 1 and channels 2, 5 and 8 in block 2.

The bins follow the sums, and the pairs follow the bins, without a wait. The
bins read v(p) in the order in which the sums write it, and each pair reads the
channel's newest output, the only word of the ring that the bins have just
written, as its last term. A result is written 11 cycles after the last
operation of its sum (section 6.3), and in the unit testbench run these words
are read at least 22 (v) and 36 (ring) cycles after their writes. The rotation
reads the pair results of the same channel, so the wait before it stays. The
wait at the end holds the slot index until the last slot sample of the block
has left.

The longest block takes 929 cycles (unit testbench, four channels due), against
960 cycles between blocks at one sample every 60 cycles, so the input is never
held off at the stated rate.

6.2 chan_b
----------

A decimator job runs when 8 unused samples are in the SRAM. A sub-band job runs
when 8 outputs of the decimator have been written since the previous one. When
both are ready the decimator job goes first. A decimator job waits while 16 or
more outputs are unused, so the 160 kS/s line is never overwritten. A sub-band
job runs the 12 pairs, each its 168 filter operations (tap 0 first), a wait and 4
rotation operations, and takes 2,233 cycles (unit testbench). At one sample every
60 cycles, 64 samples take 3,840 cycles and the unit is busy for about 2,700 of
them, and the raw backlog reaches 38 samples of the allowed 80.

6.3 Pipeline
------------

The arithmetic pipeline of an operation is listed below. The first result of a
sum is rounded in the cycle after its last accumulation and the second, kept in a
copy, one cycle later, so the two results leave one after the other. Every sum
has at least three operations, so the copy is free again in time.

Every 16 x 16 product takes three stages. With a = 256 a1 + a0 and b = 256 b1 +
b0, where a1 and b1 are the signed upper bytes and a0 and b0 the unsigned lower
bytes, the product is ab = 65536 a1 b1 + 256 (a1 b0 + a0 b1) + a0 b0. The four
byte products are registered first. The next stage adds the two cross products
and joins a1 b1 and a0 b0 side by side, which needs no adder because a0 b0 is
below 65536. The third stage adds the two words, a carry chain of 24 bits. chan_b
adds the coefficient's rounding constant 2^13 to its cross sum as 2^5. The
sequencers wait for the pipeline to empty before a step that reads a result of
the step just before it, except where the order of the terms puts the read
after the write (section 6.1). The depth of the pipeline sets the latency and
the waits.

The I/Q swap of jP is made on the cross sums and outer words of stage 6 and is
shared by both accumulators. This holds because no operation adds jP to one
accumulator and P to the other: where both accumulators add, both modes are
either from +P and -P or from +jP and -jP. The accumulators then only invert
and add.

.. table:: Operation pipeline

   =====  ============================================================
   Stage  Work
   =====  ============================================================
   0      operation registers, SRAM port A address
   1      tap and cosine tables registered
   2      SRAM read data registered, coefficient byte products (chan_b)
   3      coefficient cross sum (chan_b), data delayed
   4      coefficient completed and rounded (chan_b) or delayed (chan_a),
          data delayed
   5      data byte products
   6      cross sums, outer byte products joined, I/Q swap for jP
   7      products completed, accumulator modes decoded
   8      accumulators
   9      first result rounded, second result copied
   10     first result saturated, second rounded
   11     first result written to port B or sent as a slot sample
   =====  ============================================================

7. Input, start-up and reset
============================

A sample is taken in a cycle where ``x_valid`` and ``x_ready`` are both 1. It is
written to the SRAM through port B in the first cycle that port B carries no
result, at most two cycles later, and ``x_ready`` is 0 until then. chan_a also
holds ``x_ready`` at 0 while 16 samples wait for a block, and chan_b while 80
samples wait for decimator jobs. Neither happens at the stated rates.

After ``rst_core_n`` is released, each unit writes zeros to all 512 words, 256
through each port, and ``x_ready`` is 0 meanwhile. ``x_ready`` is 1 after the
256th rising clk_core edge that follows the release, and a sample offered in the
cycle after that edge is taken. No word reaches a slot sample before it has been
written, so the four-state simulation shows no unknown output.

``rst_core_n`` clears every counter and valid bit asynchronously and needs no
clock while asserted. After a reset the sample counts and the slot indices start
again from 0 and every delay line is cleared again. The SRAM contents and the
datapath registers have no reset.

8. Slot samples and the partition buses
=======================================

8.1 Slot samples
----------------

Each channelizer emits a slot sample as a one-cycle ``out_valid`` with slot,
partition (the sub-band), I, Q and index. The index is the channel's output count
modulo 65536 and is the same for its four sub-bands. For chan_a the index of
channel c in block m is m div 3, so it counts at 40 kS/s, and for chan_b it is
the sub-band job number f.
chan_a emits, for each due channel, sub-bands 2, 1, 3 and 0 in that order within
6 cycles. chan_b emits, for pair q, sub-band position 12 + q and then 11 - q.

8.2 Merge
---------

``u_chan_out`` keeps one holding register for each source and partition. A held
sample is sent on its partition's bus when at least 16 cycles have passed since
the partition's previous sample, a chan_a sample before a chan_b sample. The
bus data is the holding register of the source that was sent last, chosen by a
register, so smp_slot, smp_i, smp_q and smp_index pass one multiplexer after
their registers and can change while smp_valid is 0. smp_valid is a register.
All these registers have reset.

The depth follows from the rates. chan_a sends a partition at most one sample per
due channel, and two due channels are at least 117 cycles apart (unit
testbench). chan_b sends a
partition at most one sample per pair, and pairs are at least 172 cycles apart,
since the two sub-bands of a pair go to different partitions (12 + q and 11 - q
differ in parity). A held sample waits at most for one send of the other source
and one spacing, 32 cycles, so one register per source is never full when its
next sample arrives, and it is not loaded again while its sample is on the
bus. The unit testbench checks this at the stated rates and with input at
every cycle, and sees a longest wait of 17 cycles.

The order of samples from one channelizer on one partition is their production
order. The order between a chan_a and a chan_b sample on one partition follows
their arrival and is not fixed.

9. Latency
==========

The latency from the cycle where the newest input sample of a computation is
taken to the slot sample at the channelizer output is listed below, from the
unit testbench at one sample every 60 cycles. The merge adds 2 to 34 cycles
(section 8.2) before the sample is on its partition bus.

.. table:: Latency (clk_core cycles)

   ==========  =======  =======
   Unit        Least    Most
   ==========  =======  =======
   chan_a      574      930
   chan_b      259      2,295
   ==========  =======  =======

10. Ports
=========

The ports of ``chan_a`` and ``chan_b`` are listed below. All are on clk_core.

.. table:: chan_a and chan_b ports

   ============  =====  =====  ======================================================
   Port          Dir    Bits   Meaning
   ============  =====  =====  ======================================================
   clk_core      in     1      clock
   rst_core_n    in     1      synchronized reset, active low
   scan_mode     in     1      holds the SRAM enables off
   x_valid       in     1      input sample offered
   x_i, x_q      in     12     input sample, two's complement
   x_ready       out    1      input sample taken when x_valid is 1
   out_valid     out    1      slot sample, one cycle
   out_slot      out    4      slot, 0 to 9 (chan_a) or 10 to 15 (chan_b)
   out_part      out    2      sub-band, which is the partition
   out_i, out_q  out    12     slot sample, two's complement
   out_index     out    16     channel output count
   ============  =====  =====  ======================================================

The ports of ``chan_out`` are listed below. Partition k takes bits ``[4k+3:4k]``
of smp_slot, ``[12k+11:12k]`` of smp_i and smp_q and ``[16k+15:16k]`` of smp_index.

.. table:: chan_out ports

   ============================================  =====  =====  ===========================
   Port                                          Dir    Bits   Meaning
   ============================================  =====  =====  ===========================
   clk_core, rst_core_n                          in     1      clock and reset
   a_valid, a_slot, a_part, a_i, a_q, a_index    in            chan_a slot samples
   b_valid, b_slot, b_part, b_i, b_q, b_index    in            chan_b slot samples
   smp_valid                                     out    4      one bit per partition
   smp_slot                                      out    16     slot per partition
   smp_i, smp_q                                  out    48     sample per partition
   smp_index                                     out    64     index per partition
   ============================================  =====  =====  ===========================

11. Reference model and tests
=============================

11.1 Model test
---------------

The reference model computes the steps of section 5.5 with integer arithmetic and
gives the slot samples of each unit in production order, and the partition
streams. The design script (``python3 model/chan_coefficients.py``) designs the
prototypes, checks the accumulator bound, and writes the tables used by the
model and the RTL.

The model test (``python3 model/test_channelizer.py``) runs the model on tones
of 150 LSB. Its checks are listed below, with levels relative to the nominal
gain. All checks pass, and the figures it prints are those of sections 3.2 and
5.5.

.. table:: Model test checks

   ==================  ==================================================  ====================
   Check               Tones                                               Limit
   ==================  ==================================================  ====================
   passband            centre of each of the 64 sub-bands                  -1 to +1 dB
   stopband            12 frequencies a stream, in every sub-band whose    below -38 dB (R2),
                       centre is 24 (R2) or 10 (N) kHz or more away        -50 dB (N)
   sub-band edges      midway between two sub-band centres, in both        -1.5 to +1 dB
   sub-band rule       13 (R2) or 9 (N) points over +/-15.9 (R2) or        -1 to +0.5 dB
                       +/-5.16 (N) kHz of every sub-band centre
   adjacent channel    adjacent channel's centre, outer sub-band           below -40 dB (R2),
                                                                           -10 dB (N)
   headroom            amplitude 2047 and 2896, 25 frequencies a stream    no 16-bit value
                                                                           saturates
   order and indices   chan_a production order (section 6.1), indices      exact
                       of both units
   ==================  ==================================================  ====================

11.2 Carrier sweep
------------------

The carrier sweep (``python3 model/test_sweep.py``) places a meter in every
channel at every carrier offset from the channel centre in steps of 0.5 kHz,
from -30 to +30 kHz in R2 channels and from -6.25 to +6.25 kHz in N channels,
1,210 R2 and 156 N cases, and requires each to give its frame. A meter sends
preamble, sync word and a format A frame of random bytes, the first block alone
(L = 9) uncoded in R2 and 30 bytes (L = 25) coded in N, modulated at the stream
rate with a random carrier phase and chip timing. Every second channel of a
kind carries a meter in one run. Noise of 40 LSB rms in I and in Q is added at
the stream rate, and the sum is rounded to 12 bits. The level is given as the
carrier to noise density C/N0.

Each run passes through the channelizer and detector models. For speed the
sweep computes the channelizer over all blocks at once and the correlator with
array operations, and at its start checks both against the reference model bit
for bit (both units on noise with tones up to saturation, the correlator on 300
random windows). A simple candidate rule stands in for the pool. In each
sub-band slot a hit from half a chip before the meter's last sync chip on
starts or replaces the candidate as the detector decides, and the candidate
is locked after 256 symbols. The hits of candidates whose hit lies no later
than three chips after the last sync chip then go through the scheduler
model's merge (scheduler specification, section 3) in the order in which
the channelizer sends their samples. A meter gives its frame when a kept
candidate of its channel, or of the sub-band beside it across a channel
edge, gives it. In R2 the first block's CRC passes and its 12 bytes are the
ones sent. In N the header trial of the decoder model passes and the full
decode gives the frame sent, with every block CRC passing.

The levels of the sweep and its results are listed below. The lowest level is
the lowest whole dB-Hz at which every offset still gives its frame with seed
1, found by repeating the sweep with ``--cn0-r2`` or ``--cn0-n``, so both
kinds run 2 dB above it. Eb/N0 is given at 2.4 kbit/s. One sweep takes 80 to
150 s with four processes. make model-test runs it with seeds 1 to 8 at
these levels and at 70 dB-Hz for both kinds.

.. table:: Carrier sweep results (seed 1)

   ====  ==========  =====  =========  ===============  =============  ===============
   Kind  C/N0,       Eb/N0  Amplitude  Offsets with     Lowest level,  One step lower
         dB-Hz       dB     LSB        their frame      dB-Hz
   ====  ==========  =====  =========  ===============  =============  ===============
   R2    57          23.2   40.9       1,210 of 1,210   55             1 miss at 54
   N     46          12.2   14.1       156 of 156       44             11 misses at 43
   ====  ==========  =====  =========  ===============  =============  ===============

A meter close to the middle between two sub-band centres is found in both
with M = 24, and an R2 slot does not always track a meter more than 7.5 kHz
from its centre. With the rank of release 1.0 (``--rank offset``), the 16
sweeps of make model-test lose 3 meters, all R2 at -15.5 kHz: seed 2,
channel 4, at 57 and at 70 dB-Hz, and seed 5, channel 7, at 70 dB-Hz. In each
the two hits had equal offsets, +64 and -64, and the merge kept sub-band 1,
8 kHz from the carrier. With the profile rank (detector specification,
section 7) the 16 sweeps lose none (runs/r11_eco1.rst). In 60 seeds at 57
dB-Hz 4 meters of 5,880 are still lost near a sub-band midpoint, where the
nearer sub-band is kept but does not track (design review, finding E-1).

The sweep fails on a bad input. On the channelizer, coefficient and detector
models of commit baec46f, with R2 sub-bands of 20 kS/s (``--models`` with a
folder of those three files), 537 of the 1,210 R2 cases give their frame. Every
offset 4 kHz or more from the nearest sub-band centre misses, every channel
centre among them, and some at 3 to 3.5 kHz do. The file
``tests/cases/sweep_r1_chan_a.json`` holds the A1 and A2 prototypes of that
design. With ``--chan-a-case tests/cases/sweep_r1_chan_a.json`` the sweep runs
them in the present structure and reports 402 misses, every offset more than
5 kHz from the nearest sub-band centre and some at 5 kHz, and ends with
SWEEP FAIL and exit status 1.

11.3 Benches
------------

A bench finds the level of a slot from the table of section 2, the offsets of
section 2.3 and the gain of 5.5. For example, a tone of amplitude 150 at -127.5
kHz in the 868 stream gives slot 3 of partition 1 an amplitude of about 600, and
a tone of amplitude 150 at +20.3125 kHz in the 169 stream gives slot 14 of
partition 2 about 600.

The unit testbench compares every slot sample of both units with the model, bit
for bit, in Verilator and in the four-state simulator, with one sample every 60
cycles on the 868 stream and 60 or 90 on the 169 stream, with input offered at
every cycle, and across a reset in mid-traffic. It also checks the 16-cycle
spacing on each bus, the start-up time, that no held sample is overwritten, that
no input is held off at the stated rates, and that no output is unknown after
reset. All of these pass. With the clearing taken out of chan_a, the four-state
run reports unknown slot samples, as it must.

12. Size
========

The synthesis estimate at the slow corner, without scan, is listed below.
The arithmetic pipeline, with its 16 x 16 multipliers (two in chan_a and three in
chan_b) and four 36-bit accumulators, takes about 5,700 cells in chan_a and 6,900
in chan_b, and so the units are about twice the planned size.

.. table:: Synthesis estimate

   ===================  ========  ==========
   Unit                 Cells     Registers
   ===================  ========  ==========
   chan_a               7,429     1,194
   chan_b               8,328     1,201
   chan_out             1,688     384
   chan_a arithmetic    5,683     992
   chan_b arithmetic    6,867     1,054
   chan_a tables        636       16
   chan_b tables        614       32
   ===================  ========  ==========

The chan_out row comes from a synthesis of chan_out alone under the same
conditions (8.68 ns, 2.0 ns port delays, no clock gates). The coefficient
tables are constant logic. chan_a holds 48 stage-1 taps, 84
rotated stage-2 coefficients and 9 cosine values, which cost less than a
multiplier. chan_b holds only the prototype halves and a quarter wave of the
cosine, 195 values, and one multiplier forms each rotated coefficient, because a
table of its rotated taps would hold 2,016 values.

13. Limits
==========

An outer sub-band reaches beyond the edge of its channel, by 8.4 kHz in R2
(22.5 + 15.9 - 30) and by 3.6 kHz in N (4.69 + 5.16 - 6.25), so it also holds
the near part of the adjacent channel. The rejection of a tone at the adjacent
channel's centre in the outer sub-band, from the model test of section 11.1,
is listed below. So are the offsets of the adjacent channel's meters that the
carrier sweep of section 11.2 also finds, frame included, in the outer
sub-band.

.. table:: Adjacent channel in the outer sub-bands

   ====  ===============================  ==================  ==================================
   Kind  Adjacent centre from the outer   Tone at adjacent    Adjacent meters whose frame the
         sub-band's centre, kHz           centre, dB          outer sub-band also gives
   ====  ===============================  ==================  ==================================
   R2    37.5                             -48.8 to -49.5      within 3.5 kHz of the shared edge
   N     7.81                             -10.6 to -10.8      within 1 kHz of the shared edge
   ====  ===============================  ==================  ==================================

An N meter at the centre of the adjacent channel is therefore only about 11 dB
down in the outer sub-band, where it adds to the noise of a meter near the
edge of the channel. A meter near the shared edge is found in both channels,
and the scheduler's merge of adjacent sub-band positions, which runs across
channel edges, keeps the hit with the larger metric (scheduler specification,
section 3).
