=============
Design review
=============

1. Result
=========

The plan was worked through with concrete cases before design work started,
against the requirements alone: ordinary operation, limits and mode changes,
and the budgets. Each finding below has its failing case, its severity, the
fix that went into the plan and the test or run that covers it. Where a
cover is not yet in place, the entry says so.

.. table:: Findings of the first review

   ======  ==============================================  ========  ============================================  ========================================
   ID      Failing case                                    Severity  Fix                                           Covered by
   ======  ==============================================  ========  ============================================  ========================================
   DR-01   Power-up in nonly, or loss of the 868 front     serious   Reset clears both mux enables                 tralee_rx bench, runs modes and
           end within three clk_hs cycles of a switch:               asynchronously. An activity detector on       load_nonly; clk_ctrl unit bench
           the clk_hs arm's enable is cleared only on                clk_ls closes the clk_hs arm after four       (power-up with clk_hs at 0 and 1, stops
           clk_hs edges, so it stays 1 or X, the clk_ls              clk_ls cycles without clk_hs activity.        1 to 3 cycles after the switch)
           arm never enables and clk_core never runs.
   DR-02   Steady wide mode at the slow corner: the AND-   serious   40 ps duty-distortion budget from the clk_hs  Liberty calculation in the clocking
           OR mux and the test mux add 50 to 93 ps of                pin to every partition pin. Mux cells chosen  specification, section 8; switching
           fall-minus-rise skew, so the clk_hs low phase             to cancel (change A-4). Minimum pulse width   simulation with each corner's SDF, 4.310
           reaches the partitions at 4.25 to 4.29 ns,                4.3 ns on the partition clock pins. 50.0%     ns at the slow corner (run R9); the
           under the 4.3 ns minimum.                                 duty stated in the integration notes.         pulse-width check with 5% derate reads
                                                                                                                   4.292 ns and stands open
                                                                                                                   (signoff/pending)
   DR-03   A false uncoded candidate failing its CRC, a    serious   Every way a candidate ends releases all of    det_group bench, runs false_syncs and
           corrupt length, a dropped candidate or a                  its pages. The writer never passes its last   release
           stream stop at a mode switch kept its page.               page. Uncoded candidates get a first-block
           After six such events a partition stops                   check. Release input rel_* on the partition.
           receiving.
   DR-04   Pages of 256 words held for 40 ms admit about   serious   Pages of 16 words, 96 per partition, a page   det_group bench, run all_slots;
           150 candidates a second per partition, and 26%            list per candidate, one candidate per slot,   tralee_rx bench, run workload
           of candidates are dropped while the decoders              more pages only after the first block
           are almost idle.                                          passes. Ready queue of 64 entries.
   DR-05   A one-stage R2 channelizer needs about 700      serious   Two stages: a 32-band polyphase bank at 60    model/test_channelizer.py (passband,
           taps and 290 products per input sample against            kHz spacing, two times oversampled, then a    stopband, sub-band edges); tralee_rx
           512 words and 58 reads, and a meter 20 kHz off            four-way split decimating by 6.               bench, run chan
           centre fell outside every slot.
   DR-06   A one-cycle clk_ctl strobe is seen by two       serious   ctl_phase marks the clk_core cycle that ends  det_group bench, runs pages and cfg;
           clk_core edges and posts two replays. A one-              on a clk_ctl edge. Receivers of clk_ctl       tralee_rx bench, runs axil and replay
           cycle clk_core response on the wrong phase is             signals load with it, and responses load
           gone before the clk_ctl edge, so an AXI4-Lite             between clk_ctl edges, the partition
           read hangs.                                               included.
   DR-07   A host loads page 5 while a sync takes page 5:  serious   Claim register grants only free pages.        det_group bench, run pages;
           two candidates share a page and a double                  Writes to unclaimed pages return SLVERR.      tralee_rx bench, run workload; pool unit
           release frees it twice. A replay hit can be               Replay hands its claim over and is never      bench (double release)
           merged with a live one.                                   merged. Fixed priority on each pool SRAM.
   DR-08   The delay-line SRAMs start unknown, every FIR   serious   After reset each channelizer writes zeros     tralee_rx bench, run chan; the four-
           output of the first 5,760 cycles reads                    through its delay line with tready low.       state netlist runs (xprop-sim, run R8),
           unwritten words, and the unknown reaches                                                                which see no control output, partition
           m_frame_tvalid.                                                                                         port, reset net or SRAM enable unknown
   DR-09   rst_ls_n alone clears the FIFO read pointer at  serious   Each reset asserts asynchronously only in     tralee_rx bench, run resets (each reset
           any point of a clk_core cycle, and rst_core_n             its own domain and reaches the other side     alone, then both); det_group bench,
           alone can drop s169_tready mid-cycle, so a                through a two-flop synchronizer as a          run reset
           beat is accepted and lost.                                synchronous clear.
   DR-10   At 22 um2 a cell the outline was too small: at  serious   Outline derived again from the first          runs R1, R2 and R8; the outline was
           27.5 um2 and 32 lanes the partition is 67%                synthesis: die 4,120 x 3,140 um, partitions   derived again at RTL freeze (plan,
           full.                                                     3,090 x 757 um, LANES 24.                     section 10); layout check
   DR-11   Forwarded clocks taken from the root lead the   serious   clk_core_out and clk_ctl_out come from        flat timing of the routed die (run R8),
           port registers by 2 to 3 ns, so the host sees             leaves balanced to the north port registers,  which reports each forwarded clock's
           its budget from the wrong edge and needs ns of            each a generated clock on its port.           arrival at its pin against the north
           hold.                                                                                                   port registers' mean arrival
   DR-12   The correlation needs an adder-tree stage       minor     Five correlation cycles at 24 lanes.          det_group bench, every run
           beyond its issue cycles.                                                                                (hit_latency_cycles 12)
   DR-13   A 256-byte frame plus six tail bits overruns    minor     The tail lies in the frame's last byte        tralee_rx bench, run maxframe
           16 pages.                                                 (change A-2).
   DR-14   Nothing told a coded candidate from an uncoded  minor     Per-slot coded bit, R2 uncoded and N coded    det_group bench, run detect; tralee_rx
           one.                                                      at reset.                                     bench, run replay
   DR-15   Two decoders could interleave frames in the     minor     Decoded bytes go back into the pages.         tralee_rx bench, run backpressure
           FIFO, and a frame failing a later CRC would               u_frame copies a frame only after every CRC
           already be in it.                                         passes, one frame at a time.
   DR-16   In nonly the clk_ls stage and clk_core share a  minor     The 169 stage gets a root chain that brings   flow timing and sign-off hold in nonly on
           master with no insertion target, so FIFO paths            its registers level with clk_core, so the     the routed top (run R9)
           need ns of hold repair. An asynchronous                   two clocks are timed together in nonly. The
           divider clear can cut a phase.                            divider is cleared only once clk_core has
                                                                     stopped.
   DR-17   A meter from the pins costs millions of         serious   Slot levels and a capture register check the  tralee_rx bench, runs chan and replay;
           cycles, beyond the sign-off bench's 40                    channelizer. Replay reaches the decoders.     det_group bench, run detect; the long
           seconds.                                                  The partition bench runs detection at the     simulations of meters from the pins in
                                                                     16-cycle spacing.                             wide and nonly, one seen by two
                                                                                                                   partitions (long-sim)
   ======  ==============================================  ========  ============================================  ========================================

2. Second review
================

A second pass over the plan worked six more cases. All six held for the plan
and were settled before the units were written.

.. table:: Findings of the second review

   ======  ==============================================  ========  ============================================  ========================================
   ID      Failing case                                    Severity  Fix                                           Covered by
   ======  ==============================================  ========  ============================================  ========================================
   R-1     The activity detector sampled clk_hs itself on  serious   A divide-by-two toggle on the falling edge    clk_ctrl unit bench (49.8% duty with
           clk_ls. With the high phase 20 ps short and 10            of clk_hs is synchronized into clk_ls and     drift)
           ppm of drift, every sample reads low for about            watched for changes. A running clk_hs gives
           150 clk_ls cycles, so a running clk_hs is                 at most two quiet clk_ls cycles against a
           declared stopped and clk_core is cut in mid-              limit of four.
           traffic.
   R-2     One false hit held its slot for the 40 ms of    serious   A later hit with a larger metric replaces a   det_group bench, run replace
           its first block, so a meter whose sync came 5             candidate that is not yet locked, reusing
           ms later was lost while the decoders were                 its page and restarting tracking.
           idle.
   R-3     A record beside the first block in a page left  serious   No record is kept in the pool. All 16 words   tralee_rx bench, run maxframe (16-page
           4,032 symbols for a maximal frame, 64 short of            of a page hold symbols, and the scheduler     frame)
           4,096.                                                    keeps the records (change A-3).
   R-4     s868_tready stayed high while clk_core ran      serious   s868_tready is low and s868_tvalid ignored    tralee_rx bench, every run (s868_tready
           from clk_ls on the way back to wide mode, so              unless clk_core runs from clk_hs, and falls   check) and run modes
           the front end lost or mixed samples at the                1.5 clk_hs periods before the mux leaves it.
           13.02 ns sampling rate.
   R-5     A header trial ending at the 192nd symbol       serious   The trial starts when the first page (256     vit unit bench; tralee_rx bench, run
           protects the block's last CRC bits by 2 to 4              symbols) is in, decodes 128 steps and traces  workload (256 cycles a trial)
           symbols instead of 14, so weak frames that a              back from step 128. Traceback overlaps the
           full decode would correct fail.                           next trial.
   R-6     The insertion target had no lower bound and     serious   The west stream port registers, the clk_ls    flat timing of the routed die (run R8):
           left out the clk_ls stage, so a 1.5 ns clk_ls             stage included, are held between 4.6 and 5.1  the s868 and s169 port registers lie
           tree shifts s169_tready against the front end             ns of insertion at the slow corner (clocking  between 4.6 and 5.1 ns at the slow
           and loses or doubles a beat.                              specification, section 9).                    corner
   ======  ==============================================  ========  ============================================  ========================================

3. Changes to the architecture
==============================

The units departed from the plan in the points below. Each change was worked
through with the same kinds of case as the plan.

.. table:: Architecture changes

   ======  ==============================================  ========  ============================================  ========================================
   ID      Case that forced the change                     Severity  Change                                        Covered by
   ======  ==============================================  ========  ============================================  ========================================
   A-1     A single raw delay line for the N channels      serious   u_chan_b decimates the raw line by 8 into a   model/test_channelizer.py; chan unit
           needs about 650 taps and 120 reads per input              160 kS/s line and runs the 24 rotated sub-    bench; tralee_rx bench, run chan
           sample, over the 512 words and 58 reads of the            band filters on it: 258 words, 38.3 reads
           plan.                                                     per sample.
   A-2     The last byte of a frame holds CRC bits, so     minor     A coded frame carries one tail byte of zeros  vit unit bench; tralee_rx bench, run
           the six tail bits cannot share it without                 after its format-A bytes, so the largest      maxframe
           losing frame bytes.                                       coded frame is 255 bytes and fills 16 pages.
   A-3     64 records of 79 bits in flops made u_sched     serious   Only each candidate's state stays in flops.   sched unit bench; tralee_rx bench, run
           about 43,700 cells against 1,200 planned.                 The record fields sit in a reserved region    backpressure
                                                                     of the output FIFO SRAM, which then holds
                                                                     five maximal frames instead of seven.
   A-4     The AND-OR glitch-free mux of the plan gives    serious   Mux and test mux are four NAND stages, 18 ps  clk_ctrl unit bench (function);
           about 60 ps of duty distortion at the slow                of distortion by the Liberty tables, leaving  switching simulation of the routed die
           corner, over the 40 ps budget.                            21.8 ps for the tree.                         (run R8); the derated pulse-width check
                                                                                                                   stands open
   A-5     A replayed frame of more than one page never    serious   The host appends up to 16 claimed pages to a  pool unit bench; tralee_rx bench, run
           reached its full decode, so no test could                 replay list before the post.                  maxframe
           decode a maximal frame by replay.
   A-6     A 16x16 product in one cycle missed 8.68 ns by  serious   The multiply takes three stages; each         chan unit bench; run R3
           1.21 ns after placement (run R2).                         channelizer operation takes two cycles more,
                                                                     within its schedule.
   ======  ==============================================  ========  ============================================  ========================================

4. R2 sub-band change
=====================

The long simulations from the pins found the fault S-0 below after RTL freeze.
Its fix changes the channelizer's second stage, the partition's front end and
the scheduler's merge, so the changed specification was worked through again
against the requirements alone, with concrete cases for the loads, the reads
and words of u_chan_a, the hit latency, the history and page fill, the merge
window, the sub-band rule at every carrier offset, and the ranges of the
discriminator and the tracking loop. The load, the words and reads, the
latency, the time-out and the index arithmetic held. The findings are listed
below.

.. table:: Findings on the R2 sub-band change

   ======  ==============================================  ========  ============================================  ========================================
   ID      Failing case                                    Severity  Fix                                           Covered by
   ======  ==============================================  ========  ============================================  ========================================
   S-0     An R2 sub-band at 20 kS/s holds an R2 signal    serious   R2 sub-bands at 40 kS/s (decimation by 3,     model carrier sweep; long simulations at
           only within about 1.5 kHz of its centre. A                24-tap A2, 96-tap A1 to 39 kHz). The          0, +/-3 and +/-7.5 kHz from a sub-band
           meter at its channel centre is 7.5 kHz from               partition's front end takes R2 samples in     centre (runs/long_sim.rst)
           the nearest centre, its upper tone falls                  pairs, so detection stays at 20 kS/s.
           outside, and it gives hits but no frame.
   S-1     A 24-tap A2 has centre taps of 0.297 of its     serious   The quantizer takes the largest scale that    model/test_channelizer.py (tap range,
           DC gain, so at a scale of 2^17 they exceed 16             fits (2^16) and the shifts follow it.         passband and stopband on quantized taps)
           bits and the stopband rises to -22.6 dB.
   S-2     A meter near a channel edge lies in sub-band 3  serious   The scheduler merges by sub-band position     sched unit bench; tralee_rx bench;
           of slot s and, 10 kHz off centre with both                within a kind, so partition 3 of slot s and   model carrier sweep (one frame per
           tones passed, in sub-band 0 of slot s + 1. The            partition 0 of slot s + 1 are neighbours.     meter)
           merge joined only one slot's sub-bands, so the
           frame was sent twice. N channels had the same
           gap.
   S-3     Read literally, an even R2 sample did not       minor     Every sample writes the previous phase.       det_detect unit bench; det_group bench
           write the previous phase, so the odd sample's
           difference spanned two samples and aliased.
   S-4     The N rule needs 5.16 kHz of flat passband and  minor     B2's response at 5.16 kHz is stated from the  model/test_channelizer.py; model
           B2 is specified to 5 kHz.                                 model and the sweep covers every N offset.    carrier sweep
   S-5     hit_offset is the centre of the bins between    minor     No change. R2 soft symbols are chip           model carrier sweep; long simulations at
           the tones, so beyond about 1.2 kHz from the               differences, and the timing loop needs the    +/-7.5 kHz
           sub-band centre it is biased toward 0 (4.4 kHz            bias below the 6 kHz deviation. The
           for 7.5 kHz). The same held before the change.            detector's limits state it.
   S-6     Figures of the channelizer and detector         minor     Taken again from the model, the unit benches  model tests; chan and det_detect unit
           specifications (responses, headroom, latency,             and synthesis.                                benches
           register bits, the pool's sample input) were
           stale.
   S-7     The top's planned size of 52,000 cells was      none      Not a fault of the change. The                signoff size check
           read as a relaxed bound.                                  specification's limits set it, with the
                                                                     reason in section 9 of the plan.
   ======  ==============================================  ========  ============================================  ========================================

5. ECO 1, merge rank of R2 hits
===============================

The change of the merge rank (detector specification, sections 6.2 and 7)
was worked through against the requirements and the changed sections alone,
with the models, at the failing case and its neighbours, at channel edges,
at the partition 0 and 3 wrap, in N slots, with replay records, at the R2
merge window and with three and four sub-bands merging in every order. The
fault that started the change and each finding are listed below.

.. table:: Findings of the ECO 1 review

   ======  ==============================================  ========  ============================================  ========================================
   ID      Failing case                                    Severity  Fix                                           Covered by
   ======  ==============================================  ========  ============================================  ========================================
   E-0     Release 1.0: seed 2, R2 channel 4 at -15.5      serious   Profile rank of R2 hits (detector             make model-test (the case at 80 dB-Hz,
           kHz, even at 80 dB-Hz. Sub-bands 0 and 1 both             specification, section 7).                    eight seeds at 57 and 70 dB-Hz);
           give M = 24 and offsets +64 and -64, the merge                                                          model-test-bad (the 1.0 rank loses it);
           keeps sub-band 1 (8 kHz off), which does not                                                            det_group bench run rank; long run
           track, and releases sub-band 0, which gives                                                             r2_wide_ch4_m15p5
           the frame.
   E-1     Seeds 9, 33, 35 and 57 at 57 dB-Hz, within      serious   None in ECO 1. The rank keeps the nearer      Listed in signoff/pending and the
           0.5 kHz of a sub-band midpoint or a channel               sub-band as intended; the loss is in          README. Four of 5,880 meters in 60 seeds
           edge: the nearer sub-band, 7 kHz off, is kept             tracking at sensitivity. A merge decided      lost, against 11 with the 1.0 rank
           and does not track, while the released one                at the first block's check, or tracking
           would give the frame.                                     from a better frequency estimate, would
                                                                     remove it.
   E-2     Seed 1, 57 dB-Hz, channel 7 at -29.5 kHz: the   minor     Stated as a limit in section 7. No frame      Carrier sweeps (no frame lost in 432
           nearer sub-band hits one strobe earlier, so               was lost by it.                               such merges)
           its P is taken at a worse-aligned strobe (368
           against 370), and the farther one is kept.
   E-3     The sweep ordered hits of equal index by        minor     The sweep orders hits as the channelizer      make model-test
           channel number, but channel c is due in block             sends them.
           3k + (c mod 3), so at the edges 2|3, 5|6 and
           8|9 the farther hit was taken first. No
           verdict changed.
   E-4     "P is about 288 on noise": the model gives      minor     Reworded in section 6.2.                      None needed
           320 on average (240 to 410).
   E-5     The scheduler specification's merge example     minor     Example metrics in the documented layout.     None needed
           used metrics (500, 900) outside the
           hit_metric layout.
   ======  ==============================================  ========  ============================================  ========================================

The RTL patch was checked against the rank formula at LANES of 24 to 48 on
4,000 cases each, with idle gaps between issues and back-to-back samples,
and a copy without the issue-0 clear failed that check. No fault was found in
the partition wrap, the neighbour rule between R2 and N slots, replays, the
merge window or pairwise merging of three and four sub-bands.

6. Power workloads, baseline and budget
=======================================

The power sections of the specification (section 6 and the detector
specification, section 16) were worked through against the requirements
and those sections alone. The review recomputed every rate and window of
the workloads from the benches and generators, every baseline figure from
the sign-off power reports and the breakdown's tables, and every saving of
the budget with the rule that the text states. It found the figures' input
hashes equal to the released 1.1 databases and the arithmetic of the
budget correct. Its findings are listed below.

.. table:: Findings of the power review

   ======  ==============================================  ========  ============================================  ========================================
   ID      Failing case                                    Severity  Fix                                           Covered by
   ======  ==============================================  ========  ============================================  ========================================
   W-1     The peak workload was called saturated, but     serious   Text corrected: the peak is the highest       runs/r12_power.rst; a run with both
           its 32 trials and two maximal frames keep                 figure measured, its decoder shares are       decoders saturated is not in the bench
           u_vit0 busy for about 12,800 and u_vit1 for               stated, and T-1 counts about 10 mW there
           about 3,900 of the 38,874 cycles; T-1 then                (peak estimate 86 mW). A saturated burst
           saves about 10 mW at the peak, not little.                stays open.
   W-2     T-2 claimed the channelizer's start-up absorbs  serious   u_in868's open, beat and skid registers       Top bench, chan run (battery backup
           the wake-up, but after a switch to wide                   stay ungated; the bench to be locked          after the 880th 868 sample); seen
           s868_tready rises on the second clk_hs edge               switches to wide with s868_tvalid held        failing on a copy that loses that
           and there is no start-up; with the gate                   high and checks the first beats against       beat (verification plan, section
           enable one register later a beat at the third             the model.                                    6.7)
           edge would be lost.
   W-3     Decoder busy shares (33.6/18.0%, 45.5/30.9%)    minor     The R12 power runs' own shares (32.6/17.7%,   runs/r12_power.rst, section 2
           came from an earlier run, not from R12.                   44.6/30.2%); T-1, the sums and margins
                                                                     recomputed (64.1 and 47.8 mW).
   W-4     "Leaf gates open on 0.04 to 10% of cycles"      minor     Reworded: 0.3% or less, but for 16 gates      runs/r12_power.rst, section 3
           quoted unit means; the gates open on 0.3% or              of u_cfg at 50%.
           less, 16 u_cfg gates on 50%.
   W-5     Kinds table: leakage 0.067 mW, operating        minor     Corrected (0.07, 12.31, 88 to 92%).           Specification, section 6.3
           clock gates 12.31 mW, and clocking 88.5 to
           91.9%, not 90%.
   W-6     The partition's clock tree by sink unit was     minor     Regenerated by make power-baseline and        runs/r12_power.rst, section 3
           not recorded.                                             recorded.
   W-7     T-3 could not be recomputed: no gate count,     minor     Gate count stated (about 620); timers left    Specification, section 6.4
           and free-running timers (u_sched.timer,                   ungated; the per-group recomputation
           scan_slot, sta_timer, u_regs.bus_state)                   (12.86 and 8.73 mW) given beside it.
           change in up to 100% of cycles.
   W-8     The reports do not pin the cases that the       minor     Their SHA-256 recorded.                       runs/r12_power.rst, section 2
           benches read.
   ======  ==============================================  ========  ============================================  ========================================
