============================
Detector: detection datapath
============================

1. Function
===========

The detection datapath of a ``det_group`` partition receives the slot samples of
its 16 slots, turns each into an instantaneous frequency, searches every slot for
the preamble and sync word of its mode and reports each find as a hit. After a
hit it tracks the slot's chip timing and frequency offset and delivers 4-bit soft
symbols of that slot to the page pool until the pool ends the candidate.

It is built from four units. ``u_front`` holds the phase discriminator, the chip
matched filter, the chip clock, the tracking loops, the level of each slot and
the soft-symbol output. ``u_hist`` holds the last 24 chips of every slot, two
values a chip. ``u_corr`` tests 96 hypotheses of chip timing and frequency offset against the
slot's pattern with ``LANES`` lanes. ``u_pick`` applies the threshold and the
replacement rule, keeps the best hypothesis and drives the hit record.

Slots 0 to 9 are R2 slots and slots 10 to 15 are N slots. The kind follows the
slot number alone, because it is fixed by the channelizer. The coded bit of the
slot configuration is used by the pool and the scheduler only.

2. Slot samples and rates
=========================

A slot sample is a complex baseband sample of one sub-band, at 40 kS/s in R2
slots and at 20 kS/s in N slots. Its fields are listed below.

.. table:: Slot sample

   ============  =====  ===========================================================
   Field         Bits   Meaning
   ============  =====  ===========================================================
   smp_slot      4      slot, 0 to 9 R2, 10 to 15 N
   smp_i         12     in-phase part, two's complement
   smp_q         12     quadrature part, two's complement
   smp_index     16     sample count of the channel, modulo 65536
   ============  =====  ===========================================================

Detection runs at 20 kS/s in every slot. An R2 slot's samples are taken in
pairs, an even index followed by the next odd one, and only the odd sample of
a pair is a detection sample (section 4.2). Every sample of an N slot is a
detection sample. A partition receives one slot sample every 222 cycles on
average in wide mode (ten slots at 40 kS/s and six at 20 kS/s against
115.2 MHz) and one every 640 cycles in nonly (six N slots, 76.8 MHz). Two slot
samples are at least 16 cycles apart, and the datapath relies on this spacing.
Every state update that a sample causes in its own slot, the restart after a
hit included, completes within 13 cycles.

The phase convention is ``atan2(Q, I)``. A rising phase is a positive frequency.
Chip 1 is the upper frequency of the FSK pair.

3. Modes and patterns
=====================

Both kinds run at 4,800 chips per second on air, so a chip lasts 25/6
detection samples. R2 slots carry Wireless M-Bus mode R2 (FSK, deviation 6 kHz, Manchester
coded data at 2.4 kbit/s). N slots carry the N-mode GFSK signal (BT 0.5,
deviation 2.4 kHz) whose chips are the code symbols of the rate 1/2 frames.

The pattern is the last 24 chips of preamble and sync word. The values below give
the chips as a 24-bit number with the first chip on air in bit 23 and the last
chip of the sync word in bit 0.

.. table:: Patterns

   =====  ===================================  ==========  =====================
   Kind   Chips, first to last                 Pattern     Sync word
   =====  ===================================  ==========  =====================
   R2     010101 000111011010010110            0x547696    mode R2 sync, 18 chips
   N      01010101 1111011010001101            0x55F68D    0xF68D, frame format A
   =====  ===================================  ==========  =====================

The preamble before the pattern is a run of ``01`` pairs (R2 at least 6 chips, N
0x5555). After the sync word an R2 data bit b is sent as the chips b then not b.
N chips after the sync word are code symbols in transmit order.

4. Discriminator and matched filter
===================================

4.1 Phase
---------

The phase of each sample comes from an 8-step vectoring CORDIC on the 12-bit I
and Q values. A sample with a negative I is first negated, which adds 2048 to the
angle. Each step ``s`` (0 to 7) then rotates by ``atan(2^-s)`` towards the
positive real axis, as in the rule below, where ``>>`` is an arithmetic shift and
the right-hand sides use the values before the step.

* y >= 0: x = x + (y >> s), y = y - (x >> s), angle = angle + T[s]
* y < 0: x = x - (y >> s), y = y + (x >> s), angle = angle - T[s]

The angle table below is in units of 2 pi / 4096.

.. table:: CORDIC angle table

   ====  ===  ===  ===  ===  ===  ===  ===  ===
   s     0    1    2    3    4    5    6    7
   ====  ===  ===  ===  ===  ===  ===  ===  ===
   T[s]  512  302  160  81   41   20   10   5
   ====  ===  ===  ===  ===  ===  ===  ===  ===

The angle starts at 8, which rounds the result, and the phase is bits 11 to 4 of
the final angle (units of 2 pi / 256). x and y are 14-bit signed values and never
overflow. The final x is the magnitude times the CORDIC gain of 1.647.

4.2 Discriminator
-----------------

The difference of a sample is its phase minus the previous phase of its slot,
wrapped to 8-bit signed. The previous phase of every slot is 0 after reset. In
an N slot the discriminator output d is the difference of the sample, in units
of 78.125 Hz at 20 kS/s, with a range of +/-10 kHz.

Every sample of a slot, in either kind, writes its phase as the slot's
previous phase. In an R2 slot a sample with an even index stores its
difference. The sample with the next odd index gives
``d = stored + difference``, a 9-bit signed value, which is the phase change
over two samples at 40 kS/s. One unit of d is again 78.125 Hz, and the range is
+/-20 kHz, which holds an R2 signal at up to 7.5 kHz from the sub-band centre
with its 6 kHz deviation. The stored difference is 0 after reset, so an odd
first sample after reset gives its own difference as d.

An even sample of an R2 slot has no other effect. It runs no matched filter,
chip clock, history, correlation, level, tracking or soft symbol, and the pool
does not count it (section 11). The capture register of the configuration
unit takes every sample.

4.3 Matched filter
------------------

The chip matched filter sums the last four discriminator values of the slot,
``m = d[n] + d[n-1] + d[n-2] + d[n-3]`` over detection samples, exactly (11-bit
signed, -1024 to 1016 in R2 slots and -512 to 508 in N slots). One
unit of m is 19.53 Hz. A chip at the nominal deviation gives m = 307 in R2 slots
and m = 123 in N slots, which are the nominal chip levels of the tracking loop.

5. Chip clock and history
=========================

Each slot has a chip clock, a phase P from 0 to 24 in 1/25 of a chip. Every
detection sample adds 6. A sum of 25 or more is a strobe, and 25 is taken off. A
detection sample that takes P from below 13 to 13 or more without a strobe is the
slot's middle sample.
P is 0 after reset and runs freely while the slot searches.

At a strobe and at a middle sample the value

``h = clamp((m + 2^(k-1)) >> k, -8, +7)``, with k = 6 in R2 slots and 4 in N slots,

enters the slot's history. One unit of h is 1.25 kHz in R2 slots and 312.5 Hz in
N slots. The history holds the 48 most recent values of the slot, two a chip
(4-bit signed, all 0 after reset). At a strobe the correlation window is the new
value followed by the 48 stored ones, 49 values w[0] (newest) to w[48], in which
the even entries are strobe values and the odd entries middle values.

Two values a chip are needed because the alternating preamble, sampled once a
chip near its transitions, gives values near 0 at every chip.

6. Hypotheses and metric
========================

6.1 Hypotheses
--------------

Each strobe sample of a searching slot tests 96 hypotheses, four timing phases
(tau 0 to 3) by 24 offset bins (j 0 to 23). Hypothesis number ``4 j + tau`` is
tested in issue cycle ``floor(j / (LANES / 4))`` by lane
``4 (j mod (LANES / 4)) + tau``.

Timing phase tau places the last pattern chip tau quarters of a chip before the
strobe. Chip k (k = 0 for the last pattern chip, 0 to 23) of each phase is built
from the window as listed below. x is twice the mean value (6-bit signed).

.. table:: Chip values of the timing phases

   =====  ===========================
   tau    x[k]
   =====  ===========================
   0      2 w[2k]
   1      w[2k] + w[2k+1]
   2      2 w[2k+1]
   3      w[2k+1] + w[2k+2]
   =====  ===========================

Bin j sets the chip decision b[k] to 1 when ``2 x[k] > 2 j - 23``, which equals
``x[k] + 11 >= j``.
The correlator builds one thermometer code of ``x[k] + 11`` for each chip and
timing phase, and each lane selects the bit of its bin. The bin centres are
listed below.

.. table:: Offset bins

   =====  ==========  =================  ====================
   Kind   Bin width   Bin centres        Unit of hit_offset
   =====  ==========  =================  ====================
   R2     625 Hz      -7.19 to 7.19 kHz  78.125 Hz
   N      156.25 Hz   -1.80 to 1.80 kHz  78.125 Hz
   =====  ==========  =================  ====================

6.2 Metric
----------

The metric of a hypothesis is the number of chips k for which b[k] equals bit k of
the slot's pattern, 0 to 24. The best metric M of a strobe sample is the largest of
its 96 metrics. The first hypothesis is the lowest number with metric M and sets
the timing phase of the hit. The last hypothesis is the highest number with metric
M. The offset estimate is the centre of the bins between them:

``hit_offset = (j_first + j_last - 23) s``, with s = 4 in R2 slots and 1 in N slots,

in units of 78.125 Hz (R2 -92 to +92, N -23 to +23).

The profile of a strobe sample holds, for each offset bin, the largest metric
of its four timing phases. Its mass P is the sum of the 24 profile values, 0 to
576. A bin whose threshold lies outside both tones agrees in the 12 chips of
the pattern that hold the other value, so such bins give 288 in all. On noise
P is about 320 (240 to 410 in the model). P ranks R2 hits in the merge
(section 7).

7. Threshold, hits and replacement
==================================

A slot searches at a strobe sample when it is enabled (``slot_enable``) and is
not both busy and locked (``cand_busy`` and ``cand_locked`` of the pool). A
searching sample gives a hit when M is at least ``threshold`` and either the slot
is not busy, or it is busy but not locked and M is larger than the metric of its
current candidate. The latter is a replacement: the pool restarts the candidate
(``start_valid`` again) and the slot's tracking restarts. Equal metrics never
replace. A threshold above 24 turns detection off. The reset threshold of the
configuration unit is 22, which lets two chip errors through.

The hit record is listed below.

.. table:: Hit record

   ============  =====  ==========================================================
   Field         Bits   Value
   ============  =====  ==========================================================
   hit_slot      4      slot of the sample
   hit_index     16     smp_index of the strobe sample that completed the pattern
   hit_metric    16     M in [12:8], the rank in [6:0], others 0
   hit_offset    8      offset estimate, signed, 78.125 Hz units (section 6.2)
   hit_rssi      8      slot level after this sample (section 9)
   hit_replay    1      0 for a detected hit
   ============  =====  ==========================================================

The rank makes two hits of equal M compare by the distance of the carrier
from their sub-band centres. A meter between two sub-bands often gives M = 24
in both, and the scheduler's merge, which keeps the larger metric, then keeps
the sub-band nearer the carrier, which holds the whole signal, rather than the
first to arrive. Threshold and replacement use M alone. The rank is listed
below.

.. table:: Rank in hit_metric [6:0]

   =====  ============================================  ====================
   Kind   Rank                                          Range
   =====  ============================================  ====================
   R2     ``min(127, max(0, P - 288) >> 1)``             0 to 127
   N      ``127 - abs(hit_offset)``                      104 to 127
   =====  ============================================  ====================

In N slots the offset estimate ranks the hits, because the N bins cover the
whole sub-band. In R2 slots it can't. Beyond about 1.2 kHz from the centre
one tone lies past the last bin and the estimate is drawn toward 0 (section
14), and the history's 1.25 kHz steps make neighbouring bins agree in pairs.
A meter within 0.5 kHz of the midpoint between two R2 sub-bands therefore
gives both hits M = 24 and often the same offset magnitude, which the first
release broke by arrival. With the 8 kHz sub-band taken, an R2 slot does not
always track the meter (channelizer specification, section 11.2).

The profile keeps what the estimate loses. A bin whose threshold lies between
the two tone levels agrees in every chip. Past the inner tone, the tone that
lies within the bins, agreement falls toward chance over one or two pairs of
bins, and how far it has fallen in the first pair shows where the tone lies
within the history's 1.25 kHz step. The nearer sub-band holds its inner tone
further from the edge of the bins, so with equal M its profile falls later and
its mass is larger. For the case above (seed 2, 80 dB-Hz, 7 and 8 kHz from the two
centres) both hits have 8 bins of 24 and offsets +64 and -64, and the profiles
next to them are 23, 23 and 12, 12, so P is 406 and 384 and the ranks are 59
and 48.

The rank compares hits of one strobe. The nearer sub-band often reaches M =
24 one strobe earlier (index 567 against 575 at 40 kS/s), which is inside
the R2 merge window, and since equal metrics never replace, its P is that
of the earlier, less well aligned strobe. In that case the farther sub-band
can have the larger rank. In the carrier sweeps of 60 seeds at 57 dB-Hz this
kept the farther sub-band in 364 of 432 such merges, and it gave the frame
in each of them, since the farther sub-band lies within 8 kHz of its centre.

A replay post of the configuration unit (``replay_valid`` with
``replay_slot``) leaves as a hit with hit_replay 1, the slot of the post, and
index, metric, offset and RSSI from the replay record registers (interface
specification, section 6.2). It leaves one cycle after the post, or two
cycles after it when a detected hit is decided in the same cycle. It does not
restart tracking and gives no ``start_valid``. Every hit gives one
``hit_count_event`` pulse.

8. Tracking and soft symbols
============================

8.1 Restart at a hit
--------------------

A hit sets the slot collecting, adds ``A[tau] = 0, 6, 13, 19`` to its chip phase
P, sets its frequency estimate F to ``128 hit_offset``, its last chip sign to the
last pattern chip (R2 0, N 1), its chip parity to 0 and clears its middle flag.
F is a 17-bit signed value in units of 1/32 of m.

8.2 Loops
---------

Every detection sample computes the corrected value ``c = m - ((F + 16) >> 5)``,
a 13-bit signed value. While the slot is collecting and busy, the loops run as
follows.

* At the middle sample the sign of c (1 when c >= 0) and a middle flag are kept.
* At a strobe, when the middle flag is set and the sign of c differs from the last
  chip sign, P moves by +1 if the middle sign equals the new sign (strobes late)
  and by -1 otherwise, and is held at 0 or more. The middle flag is cleared and the
  sign is kept as the last chip sign.
* At a strobe, ``e = clamp(c - (c >= 0 ? A : -A), -256, 255)`` with A = 307 (R2)
  or 123 (N), and ``F = F + e``. F needs no clamp, because e turns negative once
  ``(F + 16) >> 5`` passes 1016 + A, so F stays within +/-43,000.

A collecting slot whose detection sample sees ``cand_busy`` low stops collecting
and runs no loop at that sample.

8.3 Soft symbols
----------------

Soft symbols are 4-bit signed, and a positive value means bit 1. Their rates and
scaling are listed below.

.. table:: Soft symbols

   =====  ============  =========================================  ===============
   Kind   Rate          Value                                      Nominal value
   =====  ============  =========================================  ===============
   R2     2,400 per s   clamp((c1 - c2 + 64) >> 7, -8, 7) at the   +/-5
                        second chip of each pair (c1, c2)
   N      4,800 per s   clamp((c + 16) >> 5, -8, 7) at each chip   +/-4
   =====  ============  =========================================  ===============

The first symbol belongs to the first strobe after the hit. The symbol leaves on
``sym_valid``, ``sym_slot`` and ``sym_value`` 6 cycles after the sample's
``smp_valid``, at most one per detection sample.

9. Level
========

The level of a sample is ``16 e + f``, where e is the position of the leading one
of the CORDIC magnitude and f the four bits below it (0 for a magnitude of 0). One
unit is about 0.38 dB. Each slot keeps an 11-bit average ``L``, updated by
``L = L + ((8 level - L) >> 3)`` at each of its detection samples (arithmetic shift). The
slot level reported on ``slot_level`` and ``hit_rssi`` is ``L >> 3``. A full-scale
sample gives about 200.

10. Pipeline and latency
========================

The stages of one detection sample are listed below, counted in clock edges after the
cycle in which ``smp_valid`` is high. C is the number of issue cycles,
``ceil(24 / (LANES / 4))``, which equals ``ceil(96 / LANES)``.

.. table:: Pipeline

   =========  ===================  ============================================
   Edge       Unit                 Work
   =========  ===================  ============================================
   1          u_front              input register
   2, 3, 4    u_front              CORDIC, fold and steps 0-1, 2-4, 5-7
   5          u_front, u_hist      discriminator, matched filter, chip clock,
                                   level, history write, window register
   6          u_front              tracking loops, soft symbol out
   6 to 5+C   u_corr               issue cycles, chip decisions registered
   7 to 6+C   u_corr               adder tree, metrics registered
   8 to 7+C   u_pick               best metric, first and last hypothesis
   8+C        u_pick               threshold, replacement, hit registered
   9+C        u_front              restart of the slot
   =========  ===================  ============================================

An even sample of an R2 slot passes the same stages up to edge 5, where it
writes the previous phase and the stored difference of its slot and nothing
else. The pair sum of section 4.2 is formed in stage 5 ahead of the matched
filter, so the latency is the same in both kinds.

The latency from ``smp_valid`` to ``hit_valid`` is 8 + C cycles, as given below.
LANES must be a multiple of 4 from 24 to 48.

.. table:: Hit latency

   ======  =============  =========
   LANES   Issue cycles   Latency
   ======  =============  =========
   24      4              12
   28      4              12
   32      3              11
   36      3              11
   40      3              11
   44      3              11
   48      2              10
   ======  =============  =========

11. Connections
===============

The detector's signals to and from the pool and the configuration unit are
listed below. All are on clk_core.

.. table:: Connections to the pool and the configuration unit

   ===============  =====  =====  ===================================================
   Signal           Dir    Width  Meaning
   ===============  =====  =====  ===================================================
   start_valid      out    1      a detected hit starts or replaces the slot's
                                  candidate, in the cycle of hit_valid
   start_slot       out    4      its slot
   det_valid        out    1      the slot sample of this cycle is a detection
                                  sample (section 4.2)
   sym_valid        out    1      one soft symbol, at most one per detection
                                  sample
   sym_slot         out    4      slot of the symbol
   sym_value        out    4      the symbol (section 8.3)
   cand_busy        in     16     slot has a candidate
   cand_locked      in     16     slot's candidate takes no replacement
   slot_enable      in     16     slot searches
   threshold        in     16     smallest metric of a hit
   slot_level       out    128    level of slot s in bits [8s+7:8s]
   hit_count_event  out    1      one pulse per hit
   replay_valid     in     1      replay post
   replay_slot      in     4      slot of the post
   replay_index     in     16     record of replay hits
   replay_metric    in     16
   replay_offset    in     8
   replay_rssi      in     8
   ===============  =====  =====  ===================================================

det_valid is ``smp_valid and (smp_slot >= 10 or smp_index[0])``. It is decoded
from the partition's sample inputs without a register, so the pool sees it with
``smp_slot`` in the cycle in which ``smp_valid`` is high.

cand_busy and cand_locked are read at the sample's stages 5 and 6 and in its
decision cycle. A start must raise cand_busy within 8 cycles, before the slot's
next sample reaches stage 5.

12. Registers
=============

Every register of the detector has an asynchronous reset. The register bits of
each unit follow from the widths above and are listed below for LANES lanes.

.. table:: Register bits

   =======  ==============================================  ===================
   Unit     Contents                                        Bits
   =======  ==============================================  ===================
   u_front  16 slots of 86 bits (previous phase 8, three    1,698
            discriminator values 27, chip phase 5, level
            11, frequency 17, first chip 13, five flags),
            stored difference 8 in each of the 10 R2
            slots, input register 45, CORDIC 104, slot
            and index alongside 63, tracking stage 21,
            symbol 9
   u_hist   16 slots of 192 bits, window 196, context 30    3,298
   u_corr   29 a lane, issue sequence and tags              29 LANES + LANES/2
                                                            + 11
   u_pick   best hypothesis 18, candidate metrics 80,       220
            hit 54, queued replay 53, start 15
   =======  ==============================================  ===================

At 32 lanes the detector holds 6,171 register bits.

13. Reset
=========

``rst_core_n`` clears every slot's state, the history, the pipeline valid bits,
the candidate metrics and the hit outputs asynchronously, so the detector needs
no clock edge while it is asserted. A slot sample in the first cycle after the
release is accepted.

14. Limits
==========

An R2 meter is found in the sub-band whose centre lies within 7.5 kHz of its
carrier, where the whole signal lies in the flat passband (channelizer
specification, section 2.3). The offset bins reach +/-7.2 kHz for that reason.
The neighbouring sub-band may find the same meter with one tone weakened, and
the scheduler's merge keeps the hit with the larger metric.

The offset estimate is the centre of the bins whose level lies between the two
tones. Beyond about 1.2 kHz from the sub-band centre the upper or lower tone
lies past the last bin, so hit_offset is drawn toward 0, to about 4.4 kHz for
a meter 7.5 kHz off, which is why R2 hits are ranked by the profile (section
7). The tracking loop then moves F by at most 255 units a
chip. R2 soft symbols are differences of the two chips of a bit and do not
depend on F, and the chip-timing loop needs only the sign of c, which holds
while the error stays below the 6 kHz deviation.

The metric counts hard chip decisions. The false hit rate of one strobe at
threshold 22 on noise is about 2e-5 for each independent hypothesis.

A disabled slot keeps delivering the symbols of a candidate that it already has.

15. Reference model
===================

The Python model of the detector computes the hits and the symbols of a sequence
of slot samples from the busy and locked flags that each sample sees. It pairs
the samples of an R2 slot by the parity of smp_index as in section 4.2, so an
even sample gives neither hit nor symbol, and it tells which samples are
detection samples, the ones that the pool counts. It contains a burst
generator, which gives preamble, sync word and payload of either kind at a
given frequency offset, timing phase and signal to noise ratio per slot
sample, at 40 kS/s in R2 slots and 20 kS/s in N slots. A helper interleaves
the slots of one partition in steps of 25 us, with every R2 slot at each step
and every N slot at every second step.

The carrier sweep of the channelizer specification, section 11.2, runs the
model on the slot samples of the channelizer model, for every R2 and N channel
and carrier offset.

16. Power workloads
===================

The partition's power is measured on two runs of its sign-off bench, one for
each functional mode, by the sign-off command's power check on the routed
netlist with its parasitics (signoff/det_group_power.toml, -D mode=wide or
nonly). Each run checks its hits against the reference model and fails if
the window holds fewer slot samples or hits than planned, so a run that
does nothing cannot give a figure. The window is the part of the run at the
mode's real sample rate, between the FIGUREs window_start_ns and
window_end_ns that the run prints.

.. table:: Power workloads of the partition

   ==========  =====  ==========  ==========  ===============  =================
   Run         Mode   clk_core    Live slots  Slot samples     Window
   ==========  =====  ==========  ==========  ===============  =================
   load_wide   wide   8.68 ns     16 (R2 0    one every 222    546 samples,
                                  to 9, N 10  cycles, 520,000  121,212 cycles,
                                  to 15)      a second         1.052 ms
   load_nonly  nonly  13.02 ns    6 (N 10     one every 640    126 samples,
                                  to 15)      cycles, 120,000  80,640 cycles,
                                              a second         1.050 ms
   ==========  =====  ==========  ==========  ===============  =================

Every live slot carries Gaussian noise of 60 LSB rms in I and Q. In
load_wide, five meters (three R2 at 19.5 dB and two N at 15.4 dB over the
noise, offsets from -1.0 to +5.5 kHz) end their sync words inside the window
and give five hits of M = 24, and two candidates found just before the window
write symbols through it. In load_nonly, three N meters end their sync words
inside the window and one candidate writes symbols through it. Because a
whole sync word at the real rate takes about 400,000 cycles, each run first
brings the slots' histories to within 1 to 4 chips of the sync word's end at
the bench's 16-cycle spacing, outside the window.

In N-only the R2 slots stay enabled and receive no samples, as the
integration notes (section 4) leave them, so their state registers sit
behind clock gates that never open. The partition's figure of releases 1.0
and 1.1 (15.87 mW) came from run detect, whose slot samples arrive every 16
cycles, 13.9 times the wide rate; it stands as the partition's peak.

On the routed database of release 1.1 the partition draws 15.03 mW in
load_wide and 10.02 mW in load_nonly at the typical corner (run R12), of
which 99% is clocking: the tree (7.83 and 5.22 mW), the clock pins of the
1,729 leaf gates (3.06 and 2.04 mW), which toggle in every cycle although
the gates open on 0.04% to 10% of the cycles, and the registers' clock pins
(4.04 and 2.71 mW), most of them the 688 ungated registers of u_pool. The
specification of the block (section 6.4) budgets the gating that the next
release adds.
