=======================================
Channelizer: slot samples of 64 slots
=======================================

1. Function
===========

The channelizer turns the two complex input streams into 64 slots of 20 kS/s.
``u_chan_a`` takes the 868 stream at 1.92 MS/s and extracts the ten R2 channels,
each split into four sub-bands. ``u_chan_b`` takes the 169 stream at 1.28 MS/s
and extracts the six N-mode channels, each split into four sub-bands.
``u_chan_out`` merges the slot samples of both onto the four partition buses.
Sub-band k of every channel goes to partition k, R2 channel c is slot c and N
channel n is slot 10 + n.

``u_chan_a`` has two stages, as Tralee-RX architecture, section 3 requires: a
32-band polyphase filter bank at the 60 kHz R2 spacing, two times oversampled to
120 kS/s, of which ten bands are used, then a split of each channel into four
sub-bands decimated by 6. ``u_chan_b`` keeps one delay line of raw input and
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
and its slot sample is shifted to zero frequency. The four sub-bands of an R2
channel cover +/-30 kHz with their passbands, so a meter anywhere in the channel
lies within 7.5 kHz of a sub-band centre. The N sub-bands are a quarter of the
channel spacing apart, so the 24 N sub-bands are spaced evenly at 3.125 kHz from
-35.9375 to +35.9375 kHz.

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
bits with a power-of-two scale. Their figures, measured on the quantized taps,
are listed below. Attenuation and ripple are relative to the DC gain.

.. table:: Prototype filters

   =====  ====  =========  =========  =========  ==============  ========  =======
   Name   Taps  Rate       Pass to    Stop from  Ripple, dB      Stop, dB  Scale
   =====  ====  =========  =========  =========  ==============  ========  =======
   A1     96    1920 kS/s  30 kHz     90 kHz     0 to +0.12      63.0      2^19
   A2     36    120 kS/s   7.5 kHz    12.5 kHz   -0.29 to +0.67  39.0      2^17
   B1     48    1280 kS/s  41 kHz     114 kHz    0 to +0.22      57.8      2^18
   B2     84    160 kS/s   5 kHz      10 kHz     -0.23 to 0      57.6      2^18
   =====  ====  =========  =========  =========  ==============  ========  =======

A1 passes the whole R2 channel. Content from 90 kHz on would fold into +/-30 kHz
at 120 kS/s and is held 63 dB down. A2 is as long as the delay lines allow
(section 4), and its stopband starts where an alias would reach the passband edge
of the 20 kS/s output. B1 passes the outer N sub-bands up to the edge of their own
passband (35.94 + 5 kHz) and holds down what would fold into the B2 transition
band at 160 kS/s. B2 gives each N sub-band a flat +/-5 kHz, which holds a 2.4
kbit/s signal of +/-3.6 kHz at up to 1.56 kHz from the sub-band centre.

3.2 Channel responses
---------------------

The responses of the slots, measured with the bit-exact model on tones of 150 LSB
(section 11), are listed below. Levels are relative to the nominal passband gain
of section 5.5.

.. table:: Slot responses

   ==========================================  ===============  ================
   Case                                        R2 slots         N slots
   ==========================================  ===============  ================
   tone at a sub-band centre                   0 to +0.14 dB    0 to +0.22 dB
   tone at an edge between sub-bands           -0.30 dB         -0.15 to +0.06 dB
   tone 12.5 (R2) or 10 (N) kHz or more away   below -38 dB     below -50 dB
   tone at the centre of the adjacent channel  -48 dB           -10.8 dB, outer
                                                                sub-band
   ==========================================  ===============  ================

Note that an N sub-band passes +/-5 kHz while the neighbouring channel's centre
is 7.8 kHz from the outer sub-band's centre, so a strong neighbour appears about
11 dB down in that sub-band. The scheduler's merge of adjacent sub-bands keeps the
stronger hit.

4. Memory words and reads
=========================

4.1 chan_a
----------

The stage-1 delay line holds the 96 taps of A1 plus the 16 samples that may
arrive while a block is computed, 112 words. The 32 polyphase sums of a block
take 32 words. Each channel keeps the last 36 stage-1 outputs for A2, 360 words,
and the sub-band pair results take 4 words of scratch. The memory map is listed
below.

.. table:: chan_a memory map

   =========  =======  =========================================================
   Words      Count    Content
   =========  =======  =========================================================
   0-111      112      input samples, circular, sample s at s mod 112
   112-143    32       polyphase sums v(p)
   144-503    360      channel c at 144 + 36c, output t at t mod 36
   504-507    4        pair results y+ and y- of the 7.5 and 22.5 kHz pairs
   508-511    4        unused, cleared
   =========  =======  =========================================================

A block is the work of 16 input samples. Its operations, each one SRAM read, are
listed below. Two channels are due in four blocks out of six and one in the
other two (section 6.1).

.. table:: chan_a operations per block

   ==========================================  ============  ==========
   Step                                        Operations    Writes
   ==========================================  ============  ==========
   polyphase sums, 32 x 3 taps                 96            32
   bin 0, 32 terms                             32            1
   bins +-1 to +-4, 32 x 2 terms each          256           8
   bin -5, 32 x 2 terms (bin +5 unused)        64            1
   sub-band pairs, 2 x 36 x 2 per channel      144           4
   rotation to zero frequency, per channel     8             none
   total with two channels due                 752           50
   ==========================================  ============  ==========

The worst block reads 752 words for 16 samples, 47 reads per input sample, and
the average is 43.8, within 58. The words come to 508 of 512.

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
   y      chan_a     16      8 x sub-band before rotation                17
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
``sin(a) = cos(a - quarter)``. chan_a stores its 125 distinct stage-2 coefficients
c, computed by the same rule. The tables are made by the committed design script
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
* for each channel c with c mod 6 = m mod 6, and r = 1 and 3:
  ``y+ = R17( sum_n (c_C + j c_S) u_c(m - n) )`` and
  ``y- = R17( sum_n (c_C - j c_S) u_c(m - n) )``
  for n = 0 to 35, with ``c_C = coef(A2[n], C(2rn))`` and ``c_S = coef(A2[n], S(2rn))``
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
amplitude 2047, nor for one of amplitude 2896 clipped to 12 bits in I and Q, at
any frequency: the largest values are 16,372 (v), 19,993 (u), 19,660 (y of
chan_a), 19,272 (w) and 20,617 (y of chan_b).

6. Schedule
===========

6.1 chan_a
----------

A block starts when 16 new samples are in the SRAM and the previous block has
finished. Its steps run in this order, with a wait for the pipeline to empty
between them: polyphase sums (p = 0 to 31, r = 0 to 2), bins (k = 0, then k = 1
to 5, p = 0 to 31, cosine then sine term), and for each due channel in ascending
order both pairs (tap 35 first, cosine then sine term), a wait, and the four
rotation operations of each pair. Channel c is due in block m when
c mod 6 = m mod 6, so channels 0 and 6 are due in block 0, 1 and 7 in block 1,
and so on, with channels 4 and 5 alone in blocks 4 and 5.

The longest block takes 816 cycles (unit testbench), against 960 cycles between
blocks at one sample every 60 cycles, so the input is never held off at the
stated rate.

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
sequencers wait for the pipeline to empty between dependent steps, so its depth
sets only the latency and the wait.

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
channel c in block m is m div 6, and for chan_b it is the sub-band job number f.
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
due channel, and two due channels are at least 160 cycles apart. chan_b sends a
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
   chan_a      647      817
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

The reference model computes the steps of section 5.5 with integer arithmetic and
gives the slot samples of each unit in production order, and the partition
streams. The design script designs the prototypes, checks the accumulator bound,
and writes the tables used by the model and the RTL. The model test checks, with
tones of 150 LSB, the passband at the centre of all 64 sub-bands (within 1 dB of
the nominal gain), the stopband of every sub-band for 24 tone frequencies (below
-38 dB in R2 and -50 dB in N slots), a tone at each sub-band edge in both
neighbouring sub-bands (-1.5 to +1 dB), the headroom of section 5.5 and the
indices. All checks pass.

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
tables are constant logic. chan_a holds 48 stage-1 taps, 125
rotated stage-2 coefficients and 9 cosine values, which cost less than a
multiplier. chan_b holds only the prototype halves and a quarter wave of the
cosine, 195 values, and one multiplier forms each rotated coefficient, because a
table of its rotated taps would hold 2,016 values.
