============
Verification
============

1. Testbenches
==============

Two self-checking testbenches cover the design, one for each sign-off level.
Both are written from the specification and its reference models, not from
the RTL. ``tests/det_group_tb.sv`` holds one ``det_group`` partition and
``tests/tralee_rx_tb.sv`` holds the whole receiver. Their helper modules are
the files ``tests/tb_*.sv``, one module each.

Every run is selected by a plusarg ``+test=NAME`` and ends with the line
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that stalls or
overruns its simulated time. The benches drive every input 1 ns after a
falling clock edge and read every output 1 ns later, so a zero-delay netlist
gives the same result as the RTL. No output is judged before the reset has
acted, and every bench variable has an initial value.

The inputs that the models give are written into ``tests/cases/`` by three
scripts, which are run from the repository root after a change of a model.
Each script writes into another folder when one is given as its argument.

.. code-block:: sh

   python3 model/gen_det_vectors.py
   python3 model/gen_top_vectors.py
   python3 model/gen_load_vectors.py

The benches are built with the design's file list, the kit's SRAM models
with ``FUNCTIONAL`` defined, and a model of each kit cell in the clock root.
Verilator builds them with ``--binary --timing``. Each run is then started
from the repository root, for example:

.. code-block:: sh

   obj_dir/tralee_rx_tb +test=workload +period_ns=8.680

The same runs pass in the four-state simulator with the kit's cell models.

2. Partition testbench
======================

The partition bench plays a command script for each run,
``tests/cases/det_<run>.hex``. A script holds the slot samples, the releases
that the scheduler would send and the register and page-port accesses, and
with them the hits, ready events, page words and register values that the
detector and pool models give for the same sequence. Slot samples are sent 16
clk_core cycles apart, the shortest spacing that the partition accepts
(Tralee-RX architecture, section 3), so a sync and a page of symbols take
thousands of cycles rather than millions. Only the windows of the workload
runs (section 2.1) send them at the rate of a mode.

R2 slot samples come at 40 kS/s and N slot samples at 20 kS/s (detector
specification, section 2). The scripts interleave the slots in steps of
25 us, an R2 sample in every step and an N sample in every second one, and
number the samples of each slot from 0 after every reset, so that an R2
slot receives pairs of an even and the next odd index. In the models only
the detection samples, the odd R2 samples and every N sample, run the
detector and age the pool's candidates and rounds, while the capture
register takes every sample. A pool that counted every R2 sample would end
a candidate early, which the timing check of the ready events finds.

The bench generates ctl_phase and launches each register request after a
clk_ctl rising edge, held for one clk_ctl cycle. It checks that every request
gets exactly one ack and that a response never changes at a clk_ctl rising
edge. Page-port responses must keep the order of the requests. Hits are
compared in order and ready events in order for each slot. A ready event must
come within 100 cycles of the script line that expects it, which follows the
sample, release or register write that causes it in the model, so a pool end
at the wrong sample fails even when the run goes on. The largest delay
from a smp_valid to the hit that it completes is printed as
``FIGURE hit_latency_cycles N`` and fails the run above 12. Every run ends by
reading all pool counters and POOL_STATUS against the model.

A reset clears every register of the configuration unit (Page pool and
partition registers, section 9). In a reset, and from its end until the next
access, cfg_ack, cfg_rdata and cfg_err must therefore all be 0.

A script can time a register write or a release from the next slot sample to
the cycle. This places a replay post against a hit decision, an accept
against a symbol in the writer and a capture arming against a sample of the
armed slot.

The runs are listed below.

.. table:: Partition runs

   ===========  ==============================================================  ==============
   Run          Content                                                         Findings
   ===========  ==============================================================  ==============
   detect       R2 bursts at +1.2 kHz and at +7.5 and -7.5 kHz from the         DR-12, DR-14
                sub-band centre and an N burst: hit records, latency, the
                first page read by logical and by physical address, accept
                and release. The generator checks that each first page
                holds the 256 payload bits without error
   false_syncs  six candidates in the N slots released after their first        DR-03
                page, then a true frame of 40 words (three pages) in the
                same partition, read back whole
   all_slots    80 pages claimed by the host, then syncs on all 16 slots at     DR-04
                once: every slot gets a page
   replace      a weak hit replaced by a stronger one before its page is        DR-07
                full, an equal metric that does not replace
   release      every end of a candidate: rel op 0 before and after its         DR-03
                first page, release of an idle slot, time-out of an N and
                of an R2 candidate, stream stop of an R2 candidate while
                another R2 slot goes on, start with no free page, page
                shortage at an extension, accept and fill to rel_words,
                replay over a live candidate
   pages        the scripts of page_port and replay_list one after the other,   DR-04, DR-06,
                without a reset between them, each with its own seed and        DR-07
                every check. page_port: physical writes to claimed pages,
                errors for unclaimed pages, pages of 96 and above and idle
                slots, unclaim twice, replay of a claimed and of an
                unclaimed page, window reads of a word while the detector
                writes it, logical reads at both ctl_phase values.
                replay_list: all 96 pages claimed and written through the
                window, listed and posted as six replays of 16 pages, each
                page read by logical address, accepts of full replays on
                slots 0, 3 and 6, physical writes to all 96 unclaimed pages
                refused, every page posted after a refused append (each
                failed post frees its page), an append to a full list, and
                the reserve rule with two replays and a live candidate that
                takes its second page with 14 free and fails its third with
                13
   cfg          reset values, read-write fields, errors, claim once,            DR-06
                captures of an even and of an odd R2 sample, a capture
                armed again by a write that takes effect
                with a sample of the armed slot (data and index must still
                come from one sample), slot levels, HITS read to clear while
                hits arrive, a disabled slot
   reset        a one-cycle reset with a page read, a register write and a      DR-09
                slot sample in flight, then a page read and a register read
                in the first cycle after it, and a fresh detection. A sample
                of phase 128 on every slot before a three-cycle reset, which
                leaves a stored difference of -128 in each R2 slot, then on
                each slot a sync word with no preamble from its first
                sample, from an odd index in the odd R2 slots. The generator
                checks that each hit holds only if the previous phase and
                the stored difference restart at 0. A one-cycle reset in
                each of six cycles of a register
                read, with the response outputs at 0 in and after it
   metrics      bursts at offsets near the bin edges, each on a slot with no    DR-12
                history: R2 hits whose best hypotheses end on timing phase
                3 of bin 18 or start on timing phase 3 of bin 12, R2 hits
                decided by hypothesis 27 (timing phase 3, bin 6) or 73
                (timing phase 1) alone, an N hit of bin 0 alone, and N bursts
                2.7 to 2.9 kHz low with chip 11 sent as 1. On every slot a
                hit of metric 23 and a burst of equal metric that does not
                replace it, with the wrong chip at each position 0 to 23.
                Replay posts launched 6 to 10 cycles after the sample that
                completes a hit on another slot, so that the replay hit
                comes two or one cycles before the detected hit, in the
                cycle after it from a post in its decision cycle or the
                next, or two cycles after it. Accepts of a replay on slot 0
                sent 5 to 9 cycles after a sample whose symbol the writer
                takes
   rank         the channelizer model's slot samples of sub-bands 0 and 1 of    E-0
                R2 channel 4 for the meter that release 1.0 lost (sweep seed
                2, 80 dB-Hz, -15.5 kHz) on slots 4 and 5: both hits M = 24,
                and slot 4's hit_metric above slot 5's (ranks 59 and 48). A
                burst whose rank is held at 127, and a hit at threshold 12
                whose profile mass lies under 288 (rank 0), then
                replacements
   load_wide    power workload of wide mode (section 2.1): noise in all 16
                slots and seven meters, five of them with the end of their
                sync word in a window of 546 slot samples 222 cycles apart
                at 8.68 ns, and the symbols of the window read back
   load_nonly   power workload of nonly mode at 13.02 ns (section 2.1): noise
                in the six N slots and four meters, three of them with the
                end of their sync word in a window of 126 slot samples 640
                cycles apart, the R2 slots silent
   ===========  ==============================================================  ==============

2.1 Power workloads
-------------------

The runs load_wide and load_nonly give the activity from which the sign-off
power check measures the partition in each functional mode. Each plays the
partition as the SoC runs it in that mode. At the real rate a chip takes
about 24,000 clk_core cycles in wide mode, so a sync word alone would take
some 400,000 cycles. A run therefore sends its slot samples at the 16-cycle
spacing until one to four chips before the end of the sync words, and then
the measured window at the mode's own spacing. Both parts keep the slot
order of the other scripts (detector specification, section 15), and every
slot carries on with its own stream across the change, so the window starts
from the history that the real rate would have built. The two runs are
listed below.

.. table:: Workload runs

   ==========  ========  ==========  ===========  ================  ===========  =====================  ====
   Run         clk_core  Live slots  Spacing      Samples, fast     Window       Window (ns)            Hits
                                     (cycles)     and window        (cycles)
   ==========  ========  ==========  ===========  ================  ===========  =====================  ====
   load_wide   8.68 ns   0 to 15     16, 222      4,160 and 546     121,212      579,573 to 1,631,693   5
   load_nonly  13.02 ns  10 to 15    16, 640      960 and 126       80,640       208,178 to 1,258,111   3
   ==========  ========  ==========  ===========  ================  ===========  =====================  ====

The window opens with its first slot sample and closes one spacing after its
last, so it holds whole sample periods and the hit of its last sample. The
bench prints it as ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``
(simulation time in ns), which the power configuration names as the measured
interval, and prints the window's slot samples, hits and checks. A run fails
when a window sample comes at any other spacing, when the window holds more
or fewer slot samples or hits than the script plans, when it holds no hit,
or when no window was measured. Every hit is compared with the model as in
the other runs. After the window the bench reads back, by logical address,
the symbols that each candidate has written, and then the counters and
POOL_STATUS.

load_nonly sets clk_core to 13.02 ns itself, whatever ``+period_ns`` gives,
because its power is measured at the period of nonly. In nonly the R2 slots
receive no samples and software leaves the partition registers as they are
(integration notes, section 4), so SLOT_ENABLE keeps its reset value of
0xFFFF and the R2 slots stay enabled but idle.

Every live slot carries Gaussian noise with a standard deviation of 60 in I
and in Q. The meters come from the model's burst generator with a 16-chip
preamble, R2 meters at an amplitude of 800 (19.5 dB above the noise in a
slot sample) and N meters at 500 (15.4 dB). They are listed below. A meter
whose sync word ends before the window collects symbols through it. The
noise of load_wide also gives a hit of M = 22 on slot 7 (index 259) before
the window, which the model gives too, and that candidate collects symbols
through the window as well.

.. table:: Meters of the workload runs

   ==========  ====  ====  ==========  ============  ======  ============================  ==========================
   Run         Slot  Kind  Carrier     End of sync   Timing  Hit: index, M, hit_offset,    Hit time
                           offset      (chips into   phase   RSSI
                                       window)
   ==========  ====  ====  ==========  ============  ======  ============================  ==========================
   load_wide   6     R2    -3.5 kHz    -3.0          0.50    299, 24, -40, 163             before the window
   load_wide   12    N     +0.2 kHz    -2.5          0.15    149, 24, +2, 151              before the window
   load_wide   1     R2    +2.5 kHz    1.0           0.30    325, 24, +40, 163             window sample 63, 701,076 ns
   load_wide   11    N     -0.7 kHz    1.7           0.65    166, 24, -8, 152              sample 177, 920,749 ns
   load_wide   4     R2    -1.0 kHz    2.4           0.10    341, 24, -12, 163             sample 274, 1,107,664 ns
   load_wide   14    N     +1.3 kHz    3.1           0.45    174, 24, +14, 152             sample 388, 1,327,338 ns
   load_wide   8     R2    +5.5 kHz    3.8           0.80    349, 24, +72, 163             sample 382, 1,315,776 ns
   load_nonly  10    N     -0.3 kHz    -2.5          0.70    149, 24, -4, 153              before the window
   load_nonly  11    N     -0.9 kHz    1.2           0.20    166, 24, -12, 151             sample 37, 516,648 ns
   load_nonly  13    N     +0.4 kHz    2.3           0.55    170, 24, +4, 153              sample 63, 733,301 ns
   load_nonly  15    N     +1.5 kHz    3.4           0.85    174, 24, +14, 152             sample 89, 949,953 ns
   ==========  ====  ====  ==========  ============  ======  ============================  ==========================

3. Top-level testbench
======================

The top bench drives clk_hs at the period given by ``+period_ns`` (8.680 ns),
clk_ls at 13.020 ns and clk_scan at 40 ns. Both streams send one sample every
60 cycles of their clock. The run load_nonly holds mode_nonly high and clk_hs
at 0 from time zero, so clk_core runs from clk_ls and the 868 stream stays
idle. The AXI4-Lite master runs on clk_ctl_out and the
frame stream receiver on clk_core_out. Checks that run in every run are listed
below.

* clk_core follows clk_hs or clk_ls edge for edge, no clk_core phase is under
  4.3 ns outside a core reset, and clk_ctl_out is clk_core_out divided by two.
* s868_tready is never high at a clk_hs edge that is not a clk_core edge.
* No stream or AXI4-Lite ready and no m_frame_tvalid is high in a reset of its
  domain, and s169_tready is low at every clk_ls edge while either reset is
  low (clocking specification, section 5.2). The beats offered at those
  edges are counted, and none may be taken.
* AXI4-Lite and m_frame hold their valid outputs and data until taken, and
  give no response without a request.
* Every m_frame record equals the model's, word for word, except the
  timestamp half of word 1. Records are matched by slot number, because the
  decoders and the check unit finish in an order that their queues decide.
  The timestamp must lie between bits [31:16] of TIMER read before the
  REPLAY_POST write and of TIMER read after it plus 16 cycles, since word A is
  written at most 11 cycles after the hit.

The decoders are reached by replay. Each candidate is loaded through the page
window into claimed pages and posted with REPLAY_POST, after REPLAY_APPEND
for each further page. ``tests/cases/top_cands.hex`` holds one-page
candidates of four kinds (false and true, coded and uncoded) with the record
that the decoder and scheduler models give, and
``tests/cases/top_maxframe.hex`` holds two coded frames of 255 bytes and tail
(16 pages) and an uncoded frame of 256 bytes (8 pages).
``tests/cases/top_frames.hex`` has the same layout and holds an uncoded frame
of 71 bytes (3 pages) and four coded frames of 58 to 106 bytes (4 to 7 pages)
with heavy noise (sigma 0.75 against a symbol level of 1, so soft symbols of
both signs and every magnitude). The generator keeps adding coded frames until
each of the 48 ways of taking one butterfly's off-branch metric from a wrong
label changes the model's outcome of one of them, so the outcome depends on
every branch metric of the forward unit. Their records of 18 to 30 words also
set bit 4 of the count of words after word 0 that the frame output keeps.
``tests/cases/top_chan.hex`` holds the stream samples of the channelizer run
with every slot sample and slot level that the channelizer and detector
models give for them. It also holds the thresholds and search masks of a
live detection on the first chips after reset, with the hits, merges,
releases and counters that the detector and scheduler models give for them.
An R2 slot strobes at its detection samples of index 9 and 17, and the
models give the same hits and releases on every slot whether the search masks
change before the R2 slot sample of index 10 or of any later index up to 17.
The bench therefore changes them at the 600th 868 sample and fails the run if
that is done at the 832nd or later, which can complete an R2 slot sample of
index 17.

``tests/cases/top_live.hex`` holds the settings of the live check at the end
of the maxframe run, which starts the 868 stream from reset with zeros: the
threshold and the searching slot of each partition, the hits that the
detector model gives for them before the R2 strobe of index 17, and the 868
sample by which the search must be switched off (section 6.6).

The runs are listed below.

.. table:: Top-level runs

   ============  ==============================================================  ==============
   Run           Content                                                         Findings
   ============  ==============================================================  ==============
   axil          reset values, byte lanes, read-only and unlisted addresses,     DR-06
                 DECERR, a write and a read held together, the partition
                 spaces, window writes to claimed and unclaimed pages, partial
                 strobes and bank 3
   replay        a coded frame with L = 9 on partition 2, slot 11, which must    DR-06, DR-14
                 leave as the six words of the interface example with length
                 12 and no tail byte; eight candidates of all kinds one at a
                 time, then with one decoder disabled and then the other; one
                 replay write posts one candidate
   backpressure  six true frames posted with m_frame_tready low: the records     DR-15
                 wait in the FIFO, then leave whole under a random ready
   workload      both streams running: 24 false header trials, 8 more with       DR-04, DR-07
                 window reads of the same pages, two maximal frames on one
                 decoder. The power window runs from the first sample taken
                 on both streams to the last word of the second maximal
                 frame's record (section 3.1)
   chan          960 samples of 868 tones and 640 of 169 tones with noise,       DR-03, DR-05,
                 twenty slot samples an R2 channel and ten an N channel, so      DR-08
                 the second half of both N-channel filter stages is filled,
                 the 169 samples offered in every clk_ls cycle: captures on
                 all four partitions, R2 captures of even and of odd indices
                 among them, and all 64 slot levels against the model. Live
                 hits on the first two to three chips after reset at
                 thresholds of 12 and 13, with a carrier in R2 channel 3,
                 sub-band 3, that steps its frequency once a detection
                 sample: partition 0 searches its R2 slots before the switch
                 and partition 1 after it, so that the first hit of
                 partition 1 on a slot meets a record of partition 0 eight
                 R2 indices older (twice MERGE_WINDOW) and one of the two is
                 released; partition 3 searches every slot and meets
                 partition 0 across channel edges, partition 3 of slot s
                 beside partition 0 of slot s + 1. The hit, replacement and
                 release counters and the owned pages of every partition
                 and the eight top counters (38 hits, 14 merges, 4 of them
                 within one slot and 10 across a channel edge) against the
                 models. After the 880th 868 sample, battery backup: nonly
                 with clk_hs stopped for 2 us and the next 868 beat held
                 offered, then wide again with a beat offered in every
                 clk_hs cycle; the first three beats are taken within five
                 clk_hs cycles and every later capture and level is
                 compared with the model (section 6.7)
   maxframe      a coded frame of 16 pages and an uncoded one of 8 pages,        DR-13
                 a cancelled replay list. Then the live check (section 6.6):
                 zeros on the 868 stream from reset, offered in every
                 cycle. Slot 4 of partitions 0 to 2 searches at threshold
                 12 and its three hits merge; slot 3 of partition 3
                 searches at threshold 13 and must not hit. Two true
                 uncoded replays on partition 0, slot 8, the second posted
                 while the first one's kind 1 waits behind those merges:
                 no error is counted and the second frame leaves. Hit,
                 replacement and time-out counters of every partition and
                 the top counters against the models
   resets        the runs reset_core, reset_ls and reset_both of earlier         DR-09
                 revisions, one after the other with all their checks:
                 rst_core_n alone for 39.06 ns and 104.16 ns, falling 12.0
                 to 0.63 ns before a clk_ls edge at eight phases of a 169
                 transfer with a beat held offered, streams running, a decode
                 and a register read in flight, a read put up before the
                 reset ends; rst_ls_n alone in the same way, with frames
                 decoded through it; both resets together. Each part must
                 have sent every record whole before the next one starts
   modes         clk_hs paused in wide mode for 1 to 40 half periods, held low   DR-01
                 and held high, each from the three phases that a clk_hs edge
                 takes against the clk_ls falling edges (240 pauses, 188 of
                 them of four to 15 quiet clk_ls cycles): clk_core holds the
                 level of clk_hs through the pause, takes every clk_hs edge
                 and has no phase under 4.3 ns (clocking specification,
                 section 3). clk_hs stopping 1 to 12 cycles after mode_nonly
                 rises, held high and held low, each switch timed against
                 section 2.3 of the clocking specification; while the clk_hs
                 arm is still open, clk_core takes no clk_ls edge before the
                 third clk_ls falling edge after the fourth quiet sample of
                 clk_hs (two for the synchronizer, one for the arm).
                 Switches back to wide, switches with both clocks running at
                 six phases. A core reset in nonly with clk_hs held at 0 and
                 at 1
   pool          every read-write partition register of all four partitions      DR-03, DR-07
                 written with its own value and read back, twice, and after
                 CLAIM, CAPTURE_CTRL, REPLAY_APPEND and UNCLAIM writes. In
                 each partition: unclaims and appends of free pages, all 96
                 pages claimed in page order and a 97th refused, one word of
                 each page written and read back through the window, every
                 page unclaimed and claimed again, every page freed by a
                 failed post and claimed again. Failed posts after a refused
                 append and of a free page, with POOL_STATUS, the window's
                 refusal and REPLAY_FAILS. A two-page replay in each
                 partition whose listed page holds the frame (pages 5 and 37,
                 90 and 64, 40 and 41, 72 and 73)
   slots         true frames posted together on slots 0, 1, 4, 5, 8, 9, 12       DR-13, DR-14
                 and 13 of partition 0 and on slots 0 and 12 or 13 of the
                 others;
                 the frames of ``top_frames.hex``, the coded ones on u_vit1
                 alone
   load_wide     wide mode in operation (section 3.1): noise on both streams     DR-04, DR-17
                 at their rates, every slot searched at threshold 22, and the
                 31 candidates of 0.6 s of traffic posted at their planned
                 cycles in a 100 us window: 17 false R2, 10 false N, two R2
                 and two N frames. Records, slot levels, counters, the pool
                 drained inside the window, decoder busy shares
   load_nonly    N-only from power-up (section 3.1): clk_hs still, the 868       DR-01, DR-04,
                 stream idle, noise on the 169 stream, and the 12 N              DR-17
                 candidates of 0.6 s of traffic in a 100 us window: 10 false
                 and two frames. The same checks, with the R2 slot levels at
                 0 and no clk_hs edge
   ============  ==============================================================  ==============

3.1 Operating workloads
-----------------------

The runs load_wide and load_nonly give the activity of the two functional
modes in operation, for the power check, and workload gives the peak. Their
inputs come from ``model/gen_load_vectors.py``, which writes
``tests/cases/top_load_wide.hex`` and ``top_load_nonly.hex``. The modes of
the two runs are listed below.

.. table:: Operating workload runs

   ==============  ===================================  ===================================
   Item            load_wide                            load_nonly
   ==============  ===================================  ===================================
   Mode            wide, mode_nonly low                 N-only from power-up, mode_nonly
                                                        high from time zero
   Clocks          clk_hs 8.68 ns, clk_ls 13.02 ns,     clk_hs held at 0, clk_ls 13.02 ns,
                   clk_core from clk_hs                 clk_core from clk_ls
   Streams         868: one sample every 60 clk_hs      868: idle (s868_tvalid low);
                   cycles; 169: one every 60 clk_ls     169: one every 60 clk_ls cycles
                   cycles; Gaussian noise, 150 LSB      with the same noise
                   rms in I and Q, from reset to the
                   window end
   Slots           all 64 enabled at threshold 22,      the reset configuration, as the
                   the reset configuration              integration notes leave it in
                                                        N-only (section 4): all enabled at
                                                        threshold 22, the R2 slots
                                                        receiving no samples
   Candidates      17 false R2, 10 false N, R2 frames   10 false N, N frames of 46 and 47
                   of 39 and 56 bytes (2 pages each),   coded bytes (3 pages each)
                   N frames of 36 and 31 coded bytes
                   (3 and 2 pages)
   Window          169 samples 384 to 512: 100 us,      the same: 100 us, 7,680 clk_core
                   11,520 clk_core cycles, 192 868      cycles
                   samples
   ==============  ===================================  ===================================

The window opens at the 384th sample of the 169 stream, 300 us after the
streams start. The sub-band filter of chan_b (84 taps at 160 kS/s) reaches
its middle taps with the sub-band job of that sample: on the run's noise the
models give N slot samples of 0.5 to 33 LSB rms from the jobs before it and
62 to 92 LSB from it on, and the R2 slots are at their full level from the
192nd 169 sample. A sub-band job starts at every 64th sample, so the window
holds the two whole jobs of samples 384 and 448, and 12 blocks of chan_a,
four periods of its pattern of due channels. Before the window opens the bench reads every
slot level and requires each live slot to have one, and each R2 slot of
load_nonly to have none.

The traffic is that of a collector compressed 6,000 times, so the window
holds 0.6 s of it. False candidates come from false hits on noise. The long
simulations of the models found 12 in 257 ms of wide-mode streams
(runs/long_sim.rst), 0.73 a slot and second or 1.5e-4 a strobe at 4,800
strobes a second, which is about eight independent hypotheses at the
detector specification's 2e-5 (section 14). Every false hit becomes a
candidate whose first page fails its header trial or first check, because
that page fills in 53 ms (N) or 107 ms (R2), the time-out is 1 s and only a
larger metric replaces it. True frames assume a collector that hears 3,000
R2 and 3,000 N meters, each sending every 15 minutes. The rates are listed
below.

.. table:: Candidate rates

   ===================  =============  =============  ==================  ==================
   Kind                 wide, real     nonly, real    load_wide window    load_nonly window
   ===================  =============  =============  ==================  ==================
   false R2 (40 slots)  29.1 /s        none           17                  none
   false N (24 slots)   17.5 /s        17.5 /s        10                  10
   R2 frames            3.3 /s         none           2                   none
   N frames             3.3 /s         3.3 /s         2                   2
   false share          87%            84%            87%                 83%
   ===================  =============  =============  ==================  ==================

A real collector thus sees a candidate every 19 ms in wide mode and every 48
ms in N-only. Its decoders work about 10,600 cycles a second on them (a
header trial is about 400 cycles alone, a full decode of these frames about
700), 0.009% of clk_core in wide mode and 0.014% in N-only, and the pool
never queues. In the window the same work comes 6,000 times as often, 55% of one
decoder's cycles in wide mode and 83% in N-only, close to the sums of the
measured busy shares below (50% and 75%). The window's decoder power is
therefore 6,000 times that of operation, and its energy per candidate can
be scaled to the real rate. A smaller compression would leave too few
candidates in a window that the bench's time allows.

The arrival cycles are drawn uniformly over the first 75 us of the window
and sorted, as in a Poisson process of the given count, so the last jobs end
inside the window. Each candidate goes to a slot of its kind that no other
candidate of the run takes, so a replay never meets a candidate of its slot
(page pool specification, section 4). Every page is claimed and written
through the window during the start-up, because the replay stands in for
symbols that the detector's writer would have stored long before. The host
then holds the run's pages (36 in load_wide), more than the page pool
specification advises during live traffic (section 5), which costs nothing here because no live
candidate starts: the models give no strobe metric above 14 over the whole
run, since the history still holds reset values, and the bench requires
each partition's HITS to equal its replays. In the window the bench posts
each candidate at its cycle, with RECORD0, RECORD1, one REPLAY_APPEND for
each page but the last and REPLAY_POST, and reads STATUS and QUEUE every 40
clk_core cycles. Each poll counts for the cycles up to the next, which gives
the busy share of each unit and the time-weighted queue depth.

A run fails when a record is missing or differs from the model's, when a
slot level, a counter or a pool differs from the model at the end, when a
candidate is posted more than 200 cycles after its arrival, when the window
holds other than 192 868 samples (load_wide), when the pool has a job, a
waiting record or a record not yet sent at the window end, or when either
decoder is busy in none or in more than 90% of the window. load_nonly also
fails when clk_hs has an edge or clk_core does not run from clk_ls. The
results of the sign-off bench run of section 6.4 are listed below.

.. table:: Workload windows and pool load

   ======================  =================  =================  =================
   Figure                  workload           load_wide          load_nonly
   ======================  =================  =================  =================
   window_start_ns         2,649              301,080            302,226
   window_end_ns           340,078            401,073            402,219
   clk_core cycles         38,874             11,520             7,680
   candidates posted       32 and 2 maximal   31 (36 pages)      12 (16 pages)
   latest post             none planned       39 cycles          4 cycles
   u_vit0 busy                                32.6%              44.6%
   u_vit1 busy                                17.7%              30.2%
   u_crc busy                                 12.9%              3.0%
   u_frame busy                               2.0%               1.2%
   waiting first, most                        1                  1
   waiting first, mean                        0.01               0.07
   records in use, most                       3                  4
   records in use, mean                       0.74               1.00
   ======================  =================  =================  =================

The workload window runs from the first sample taken on both streams, once
the delay lines are cleared, to the last word of the frame burst. It holds
the loading and the header trials of the 24 false coded candidates and of
8 more with window reads of their pages, the loading of two maximal coded
frames (32 pages) and their two full decodes on u_vit0. Its pool figures
are the header_cycles and frame_cycles of section 5.

4. Unit testbenches
===================

Four unit testbenches check the units that the R2 sub-band change touches,
against the reference models or against the specification directly. Each has
a file list beside it (``tests/unit/NAME.f``) and runs from the repository
root, in Verilator and in the four-state simulator. Warnings of the kit's SRAM
models must not stop the build (``-Wno-fatal``). The channelizer and
detection benches read inputs that a script of their own writes into a
scratch folder:

.. code-block:: sh

   python3 tests/unit/chan_vectors.py VEC
   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module chan_tb -f tests/unit/chan_tb.f
   obj_dir/Vchan_tb +vectors=VEC +no_stall
   python3 tests/unit/det_detect_gen.py DET
   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module det_detect_tb \
       -f tests/unit/det_detect_tb.f
   obj_dir/Vdet_detect_tb +case=DET/bursts

The detection bench has the cases bursts, noise and drift. The checks of each
bench that concern the change are listed below, with the clock unit's bench
last.

.. table:: Unit testbenches

   =============  ==============================================================
   Bench          Checks
   =============  ==============================================================
   chan_tb        every slot sample of chan_a and chan_b bit for bit against
                  the channelizer model, with R2 tones up to 16 kHz from the
                  centres of sub-bands 0 and 3 and a loud stretch that
                  saturates; the index m div 3 of chan_a; at least 16 cycles
                  between two samples of a partition; no input held off at
                  one sample every 60 cycles; the longest chan_a block within
                  960 cycles; a reset in mid-traffic; the read-after-write
                  distance of every SRAM read (section 4.1)
   det_detect_tb  hits, soft symbols and slot levels of u_front, u_hist,
                  u_corr and u_pick against the detector model. Case bursts:
                  R2 bursts up to 7.4 kHz from the sub-band centre, two R2
                  slots whose first sample has an odd index, indices through
                  65535 to 0. Case noise: R2 tones at +19.8 and -19.9 kHz,
                  which take m to 1,020. Case drift: a tone that drifts to
                  +19.8 kHz behind an R2 hit, which takes F to 42,073, past 16
                  bits
   pool_tb        the time-out counted in detection samples (det_valid), with
                  slot samples between them that are not detection samples;
                  192 such samples of other slots complete no stream-stop
                  round, and those of a stopped slot do not keep its
                  candidate
   sched_tb       R2 merges at an index difference of 8, twice MERGE_WINDOW,
                  and none at 9; N merges at 4 and none at 5; merges across a
                  channel edge (partition 3 of slot s and partition 0 of slot
                  s + 1) in both directions; none between slots 9 and 10, in
                  either order, or between 15 and 0; the lower neighbour
                  winning a tie of two held records. Hits of equal M with the
                  detector's hit_metric: the hit nearer its sub-band centre
                  wins, whether it is the new hit or the held record, across
                  a channel edge and between two held neighbours, and a
                  larger M wins over a nearer offset. A kind 1 in the cycle of
                  a hit of its slot is cleared with the hit, and one a cycle
                  later counts in ERRORS. A full decode write held in the port
                  register when a hit of its slot arrives leaves as a read
   clk_ctrl_tb    the clock unit's bench (clocking specification, section 12),
                  which also holds the divider clear to its crossing reason: no
                  clk_core rising edge while the clear is asserted, and every
                  release at least 4.30 ns (clk_hs arm) or 6.47 ns (clk_ls arm)
                  before the next clk_core edge. ``make unit-clk`` runs its ten
                  tests (seed 1: 108 releases checked, 59 from the clk_hs arm
                  and 49 from the clk_ls arm), and ``make unit-clk-bad`` forces
                  the clear low across a clk_core edge, which both checks report
   =============  ==============================================================

4.1 Read-after-write distance in the channelizer
------------------------------------------------

chan_a starts the bins and the pairs of a block without waiting for the
pipeline (channelizer specification, section 6.1), so its schedule relies on
the order of the reads. ``tests/unit/chan_history_check.sv`` watches both SRAMs
of chan_tb. A result is pending from the issue of its last operation until
port B writes it. A read of a pending word, or one in the cycle of its write,
fails the run. A read less than the stated distance after the write also
fails: 22 cycles for the polyphase sums v and 36 for the ring words of chan_a,
the figures of the specification, and one cycle for every other word. The
plusarg ``+write_late=N`` moves every result write N cycles later in the check
alone, as a pipeline N cycles deeper would. The runs below used the vectors of
``chan_vectors.py`` with seed 1.

.. table:: Read-after-write check

   ==============  ============================================================
   Run             Result
   ==============  ============================================================
   write_late 0    passes in both simulators. Fewest cycles from a write to a
                   read of the word: chan_a input 3, v 22, ring 36, scratch 8;
                   chan_b input 3, line 4, scratch 4
   write_late 1    fails: chan_a word 143 read 21 cycles after its write, and
                   with the error limit raised word 144 (ring) 35 cycles after
                   it, 283 failed reads in all
   write_late 30   fails: chan_a word 139 read while its result is in the
                   pipeline, 6,376 such reads
   ==============  ============================================================

5. Figures
==========

The workload run prints the decoder figures. ``header_cycles`` is the clk_core
cycles per header trial and decoder, taken from the first-check counters
while 24 false coded candidates keep both decoders busy, from the first change
of the count that the polling sees to the last. ``frame_cycles`` is the spacing
of the two m_frame records of two maximal coded frames posted together to
u_vit0 with u_vit1 disabled: their header trials go first, so the second full
decode follows the first and the spacing is one full decode. The values
below are those of the sign-off runs of section 6.1.

.. table:: Figures

   ==================  =====  ======  ==========================
   Figure              Value  Limit   Run
   ==================  =====  ======  ==========================
   hit_latency_cycles  12     12      det_group_tb, every run
   header_cycles       244    260     tralee_rx_tb, workload
   frame_cycles        4,193  4,200   tralee_rx_tb, workload
   ==================  =====  ======  ==========================

The polling of the counters puts an uncertainty of about one poll (20 to 30
cycles over 11 trials) on header_cycles.

6. Runs made
============

6.1 Runs of this revision
-------------------------

The sign-off checks of both levels were run as below, from the repository root,
each into a folder of its own under the build folder, and both gave PASS on
each check.

.. code-block:: sh

   signoff run signoff/det_group.toml --only bench,coverage,mutants \
       --out build/bench/so_det -j 4
   signoff run signoff/tralee_rx.toml --only bench,coverage,mutants \
       --out build/bench/so_top -j 4

Their results are listed below.

.. table:: Sign-off function checks

   ========================  ================================  ================================
   Item                      det_group (so_det)                tralee_rx (so_top)
   ========================  ================================  ================================
   bench                     10 of 10 runs pass, 28.5 s        12 of 12 runs pass, 31.4 s
   lines                     98.73 % (1,085 of 1,099)          96.45 % (3,532 of 3,662)
   branches                  98.42 % (435 of 442)              95.64 % (1,514 of 1,583)
   mutants, all              29 of 30 (bar 26)                 26 of 30 (bar 26)
   mutants, control          20 of 20 (bar 14)                 17 of 20 (bar 14)
   proved equivalent         1 in each draw                    none
   survivors                 25                                5, 8, 23, 24, 91, 104, 108
   ========================  ================================  ================================

The simulation times were taken while layout jobs shared the machine. The
longest top-level runs were pool (9.2 s), chan (8.5 s) and workload (6.4 s).
The chan run compared 65 captures, 19 of them of even and 27 of odd R2
indices.

Every run of both benches also passes in the four-state simulator with the
kit's SRAM and cell models and without timing (``-nospecify``), from the
repository root. The four unit benches pass in both simulators, chan_tb with
seed 1, det_detect_tb in all three cases.

The vector files were regenerated from the current models into a scratch
folder (``python3 model/gen_det_vectors.py FOLDER`` and
``python3 model/gen_top_vectors.py FOLDER``), and every one equals the file in
``tests/cases/``. The generators compare M as ``metric >> 8``, because
hit_metric holds M in bits [12:8] (detector specification, section 7).

The new checks were each seen to fail on a bad input, as listed below. The
mutated copies were built outside the repository from the named module and
the rest of the RTL.

.. table:: New checks seen failing

   ==================================  ==================================================
   Check                               Bad input and result
   ==================================  ==================================================
   chan_tb read-after-write distance   ``+write_late=1`` and ``+write_late=30``
                                       (section 4.1)
   pool_tb detection samples           det_valid tied to smp_valid: cand_busy[4] low
                                       before the time-out, a stream stop of slot 5
                                       at the wrong round
   sched_tb equal M, nearer offset     sched with both metric compares on bits [15:8]:
                                       the nearer new hit, the nearer hit across a
                                       channel edge and the nearer upper neighbour
                                       lose, MERGES 5 of 6
   sched_tb readies noted by a hit     drawn mutant 5 of tralee_rx in sched_events:
                                       ERRORS 1 after the same-cycle kind 1, 0 after
                                       the later one
   sched_tb write fenced at the port   drawn mutant 8 of tralee_rx in
                                       sched_page_arbiter: word 0 of the new
                                       candidate overwritten
   ==================================  ==================================================

The drawn mutants 23, 24 and 108 of tralee_rx were also applied to a copy of
their partition module, and the partition bench catches each of them, as
listed below. The top-level count does not include these runs, because an
extra bench of the sign-off check must hold the same top.

.. table:: Top-level survivors in the partition bench

   =======  ====================================  ==========================================
   Number   Change in the copy                    Runs of det_group_tb that fail
   =======  ====================================  ==========================================
   23       history bit 49 of slot 12 stuck at    detect, all_slots, false_syncs, cfg,
            1 in det_hist                         metrics (hit records of slot 12)
   24       bit 0 of the sum of chips 18 and 19   false_syncs, replace, release, metrics
            inverted in lane 2 of det_corr        (hit records)
   108      slot_done stuck at 0 in det_pool      release (a kind 1 of slot 12 that the
                                                  model does not give)
   =======  ====================================  ==========================================

The tralee_rx chan run's check that captures of both R2 index parities were
compared was not seen to fail. A copy of chan_a_seq whose index is always
even fails the run earlier, at the first capture compare.

6.2 Earlier runs
----------------

The runs below were made on earlier revisions of the design and the benches,
and were not repeated for this one. Their drawn mutants differ from those of
section 6.1.

Every run of both benches was repeated from random start states of the
design: in Verilator (``+verilator+rand+reset+2``, seeds 1 to 6 for axil, 1
to 3 for replay, modes, reset_ls and maxframe) all passed, and in the
four-state simulator every partition run passed from a random start.

In the four-state simulator some top-level runs fail from one random start
(seed 5: axil, replay, backpressure, workload, maxframe, reset_ls), because
the top registers keep their random values. In that start state the divider
clear is already low at time zero, so the simulator sees no edge and the
divider keeps its random 1. The first clk_core edge then lowers clk_ctl, and
the first clk_ctl rising edge comes with the release of core_rst_n, so the
clk_ctl registers never see their reset. Silicon clears the divider on the
level, so the failure belongs to the simulation, but the clk_ctl domain gets
one reset edge at most at start-up. The runs that end with a second reset
(reset_core, reset_both, modes) pass.

The ten partition runs took 5.8 s together in Verilator on one core, and
the sign-off bench check reported 9.2 s for them. They also passed from random
start states in Verilator (seeds 1 to 3) and in the four-state simulator
(seeds 1 to 3).

The sign-off mutant check of ``det_group``
(``signoff run signoff/det_group.toml --only bench,mutants``) gave the
results below, before and after the runs replay_list and metrics and the
checks of section 2 were added.

.. table:: Mutant check of det_group

   ==========================  ==========  ==========  ======
   Bench                       All         Control     Bars
   ==========================  ==========  ==========  ======
   eight runs                  18 of 30    14 of 20    26, 14
   ten runs                    29 of 30    20 of 20    26, 14
   ==========================  ==========  ==========  ======

The new checks were each seen to fail on a design with one of these mutants
in it: the ready timing check, the response outputs in and after a reset,
the logical reads of replayed pages, the refused physical writes, the hit
records of the edge bursts, the sync words after a reset and the replay hits
beside a detected hit, the accepts behind the writer and the capture pair.

The twelve top-level runs take 14.4 s together in Verilator on one core
(pool 3.5 s, chan 3.2 s, workload 2.3 s, modes 0.4 s), measured while a
sign-off run shared the machine, and all twelve pass in the four-state
simulator with the kit's SRAM and cell models. pool, slots, modes and chan
also pass from random start states in Verilator
(``+verilator+rand+reset+2``, seeds 2 and 3).

The sign-off mutant check of ``tralee_rx``
(``signoff run signoff/tralee_rx.toml --only bench,mutants``) gave the results
below. The first two rows come from earlier benches. The third has the new
clk_hs pauses in modes, on the design with the activity detector disarmed in
wide mode (clocking specification, section 3). The fourth adds the live
detection and the 169 stream offered in every cycle to chan, and the fifth
adds the stops of 4 to 12 cycles into a switch to modes. The last row passed
both bars. In it the chan
run catches the drawn mutants 2, 4, 6, 9 and 22 and the modes run catches 7.

.. table:: Mutant check of tralee_rx

   ==========================  ==========  ==========  ======
   Bench                       All         Control     Bars
   ==========================  ==========  ==========  ======
   ten runs                    19 of 30    8 of 20     26, 14
   twelve runs                 22 of 30    16 of 20    26, 14
   detector armed in nonly     22 of 30    17 of 20    26, 14
   live detection in chan      26 of 30    17 of 20    26, 14
   stops into a switch         27 of 30    17 of 20    26, 14
   ==========================  ==========  ==========  ======

The scheduler and the slot-sample merge were trimmed between the first two
checks, and the activity detector changed before the third, so some drawn
mutants differ between rows. In the third row the quiet counter of the
detector survives, because the long clk_hs pauses of the old modes run no
longer reach an armed detector, and the stuck clear of the chan_b input flag
is caught by the slots run.

Each new check was seen to fail on a design with one of the drawn mutants in
it: the claim order (a page that never reads free, and an unclaim that misses
one page), the window read-back in the second pool SRAM, POOL_STATUS after
unclaims of free pages, SLOT_CODED read back after other writes, the listed
replay of two pages, the frames on slot 0 and on slots with bit 1 clear, the
noisy coded frames on u_vit1, the record length of the 71-byte frame, the N
slot captures and the switch time to nonly. The sweep of failed posts over
every page was added after that run and was seen to fail on the mutant that
keeps one posted page claimed.

The checks added for the disarmed detector and the live detection were each
seen to fail on a bad input, as listed below.

.. table:: Checks seen failing in earlier revisions

   ==================================  ==================================================
   Check                               Bad input and result
   ==================================  ==================================================
   clk_hs pauses in wide mode          the clock unit before the detector was disarmed:
                                       19 clk_core high phases of 2.170 ns, clk_core
                                       low with clk_hs held high, lost edges
   wait for the detector in a switch   drawn mutant 7 (quiet counter): clk_core from
                                       clk_ls one edge after the fourth quiet sample
   live hits, replacements, pages      drawn mutants 2 (middle flag of u_front), 6 (one
                                       bin decision of the correlator) and 22 (a stuck
                                       history bit): HITS of partition 3 reads 20, 20
                                       and 17, model 16
   merge releases                      drawn mutant 4 (lower neighbour not released):
                                       REL_SCHED of partition 0 reads 0, model 3
   169 samples in every cycle          drawn mutant 9 (chan_b input flag cleared a cycle
                                       early): a capture of partition 2 slot 11 differs
   switch-over time                    top_chan.hex with the switch planned at the
                                       700th 868 sample: the run fails
   switch-over invariance (generator)  the switch before the fifth slot sample: the
                                       assertion fails, because partition 0 never
                                       searches
   ==================================  ==================================================

6.3 Release 1.1
---------------

Release 1.1 (ECO 1) changes the rank in hit_metric of R2 hits, so the
benches of 1.1 come from eco/bench.patch applied to a copy of tests/. The
partition bench reads ``tests/cases/eco1_det_<run>.hex`` where one exists
and ``det_<run>.hex`` otherwise. The runs detect, all_slots, replace,
release, cfg, reset and metrics have eco1 scripts; false_syncs, page_port
and replay_list do not change. Of the runs added later, rank and load_wide
have eco1 scripts alone, and pages and load_nonly, which hold no R2 hit,
have ``det_<run>.hex`` scripts, which both ranks give alike. The top
bench's chan run reads eco1_top_chan.hex (42 live hits and 17 merges under
the 1.1 models). Every
vector file comes from the generators with ``--rank profile``; ``--rank
offset`` gives each committed 1.0 file byte for byte.

The partition bench's new run ``rank`` feeds the channelizer model's samples
of sub-bands 0 and 1 of R2 channel 4 for the meter that release 1.0 lost
(sweep seed 2, 80 dB-Hz, -15.5 kHz) into slots 4 and 5, and checks every hit
against the model and that slot 4's hit_metric lies above slot 5's (ranks 59
and 48). It also holds a burst whose rank is held at 127 and a hit at
threshold 12 whose profile mass lies under 288 (rank 0), followed by
replacements. It takes 5,629 samples, about 90,000 cycles. On the 1.0 RTL it
fails with ``slot 4 hit_metric 0x183f is not above slot 5 hit_metric
0x183f``. The ECO configuration's partition bench passed 14 of 14 items in
33 s on the working build (signoff run signoff/det_group_eco1.toml --only
bench). Every top run passed on the patched RTL in Verilator.

Top bench cases added after R10c let the sign-off mutant check of tralee_rx
catch drawn mutants 8 and 24 (``signoff run signoff/tralee_rx.toml --only
bench,coverage,mutants -j 4``: bench 17 of 17 items, lines 96.81%, branches
95.96%, mutants 28 of 30 and 17 of 20). The replay run now posts a second
candidate on the slot of a candidate under full decode, timed by the TIMER
register so that its hit reaches the pins while one of the first
candidate's write-backs waits in the page-port register; mutant 8 then
overwrites the second candidate's first word and its header trial fails.
The chan run lets partition 2 search slot 4 at threshold 12, where mutant 24
moves a hit's timing phase and gives one more hit. Mutants 5, 23 and 108
still survive, for the reasons in section 7.

Mutants 91 and 104 are proved equivalent by ``make mutant-proofs``, which
applies each change (tests/cases/mutant_91.patch, mutant_104.patch) to a
copy of the RTL, synthesizes it, proves the netlist equal to the mutated
RTL and then to the unchanged RTL. Mutant 91 is equivalent on det_pool
alone (997 compare points, 229 s), with the proof's control rule off, so
glitches on clocks and resets are not judged. Mutant 104 is equivalent
only under the partitions' acknowledge timing, so its proof runs on
tests/cases/regs_env.sv, u_regs with each partition acknowledging one
clk_ctl cycle after its request (interface specification, section 6.1).
``make mutant-proofs-bad`` delays the acknowledge one more cycle and gets
NOT-EQUIVALENT on s_axil_bresp[0] with u_regs.waited among the suspects, as
it must.

6.4 Partition power workloads
-----------------------------

The partition bench changed after the runs of sections 6.1 and 6.3. The runs
page_port and replay_list became the one run pages, and the workload runs
load_wide and load_nonly were added (section 2.1), so the bench has twelve
runs, the most that the sign-off bench check allows. The sign-off function
checks were run on it from the repository root into a folder of their own,
and each passed:

.. code-block:: sh

   signoff run signoff/det_group_power.toml --only bench,coverage,mutants \
       --out FOLDER -j 4

The results are listed below.

.. table:: Sign-off function checks of the twelve runs

   ========================  ================================
   Item                      det_group_power_wide
   ========================  ================================
   bench                     12 of 12 runs pass (15 items),
                             35.9 s of runs
   clock                     runs applied 8.68 and 13.02 ns
   lines                     98.76 % (1,115 of 1,129)
   branches                  98.48 % (454 of 461)
   mutants, all              29 of 30 (bar 26)
   mutants, control          20 of 20 (bar 14)
   proved equivalent         1 in each draw
   survivors                 25
   ========================  ================================

The time and length of each run in that bench check are listed below. The
check ran four runs at a time while other jobs shared the machine, and the
seconds are the simulator's own.

.. table:: Partition runs, time and length

   ===========  ===========  =======
   Run          Cycles       Seconds
   ===========  ===========  =======
   detect       254,246      4.97
   all_slots    136,918      2.24
   false_syncs  170,144      4.83
   replace      88,274       1.68
   release      116,334      3.07
   pages        55,918       1.46
   cfg          75,718       1.94
   reset        74,838       1.36
   metrics      215,520      4.77
   rank         90,282       1.69
   load_wide    188,198      5.59
   load_nonly   96,826       2.45
   total        1,563,216    35.9
   ===========  ===========  =======

The script of pages equals the script of page_port followed by that of
replay_list, line for line, except the sample numbers that the hit records
carry for the latency check. Every vector file was regenerated into a
scratch folder, with ``--rank offset`` for the ``det_`` files and with
``--rank profile --prefix eco1_`` for the ``eco1_`` files, and each equals
the file in ``tests/cases/``. The twelve runs also pass in the four-state
simulator with the kit's SRAM model, and pages, load_wide and load_nonly
pass from random start states in Verilator (``+verilator+rand+reset+2``,
seeds 1 to 3).

The new checks of the workload runs were each seen to fail on a bad input,
a copy of the load_wide script changed as listed below and played from a
scratch folder.

.. table:: Workload checks seen failing

   ==================================  ==================================================
   Bad input                           Result
   ==================================  ==================================================
   one more window sample planned      ``546 slot samples in the window, 547 planned``
   one more window hit planned         ``5 hits in the window, model 6``
   metric of the first window hit      ``hit slot 1 index 325 metric 6207``, model
   changed in its last bit             metric 6206
   window sample 100 at the 16-cycle   ``window sample 100 comes 16 cycles after``
   spacing                             ``the previous one, not 222``
   window marks removed                ``workload run without a measured window``
   meters removed, noise alone         ``no hit in the window``
   ==================================  ==================================================

6.5 Top-level operating workloads
---------------------------------

The runs load_wide and load_nonly were added and the three reset runs were
joined into resets, which keeps the bench at twelve runs. The bench check
was run with the power configuration, whose design is
``designs/tralee_rx.json``:

.. code-block:: sh

   signoff run signoff/tralee_rx_power.toml --only bench -j 4 --out FOLDER

It passed 17 of 17 items, every run with BENCH PASS, and the twelve runs
took 45.5 s of processor time in all, over the 40 s that the sign-off
command aims at, which it notes. An earlier run of the same runs, with one
check fewer in the load runs, took 34.8 s on a less loaded machine, and
the twelve runs of the previous revision took 35.6 s in the first sign-off
run of this work. Run side by side on four cores under the same load, the
previous twelve took 34.2 s and the present twelve 41.5 s. The times of
each run are listed below.

.. table:: Run times, processor seconds

   ============  ==============  ==============  =============================
   Run           This revision   Earlier run     Previous revision
   ============  ==============  ==============  =============================
   workload      5.36            4.15            6.07
   axil          0.25            0.25            0.20
   replay        2.75            1.36            2.14
   backpressure  0.57            0.44            0.67
   chan          8.70            5.16            10.55
   maxframe      1.76            1.47            1.98
   resets        2.88            1.81            2.96 (reset_core 1.03,
                                                 reset_ls 0.90, reset_both
                                                 1.04)
   modes         0.92            0.85            0.74
   pool          8.25            9.02            8.41
   slots         3.52            2.01            1.92
   load_wide     5.29            3.96            none
   load_nonly    5.22            4.29            none
   all           45.46           34.76           35.64
   ============  ==============  ==============  =============================

Each load run simulates about 430 us, 300 us of it the channelizer's
start-up before the window, in which the candidates are loaded. The
figures of section 3.1 come from the run of this revision, and the
four-state simulator gave the same figures. All twelve runs also pass in the
four-state simulator with the kit's SRAM and cell models (``-nospecify``),
from the repository root. The vector files written again by
``python3 model/gen_load_vectors.py`` into a scratch folder equal the
committed ones. Coverage, the mutant check and the gate simulations were
not run on this bench.

The new checks were each seen to fail on a bad input in a copy of the
bench, as listed below.

.. table:: Checks of the load runs seen failing

   ==================================  ==================================================
   Check                               Bad input and result
   ==================================  ==================================================
   slot levels at the window start     load_wide with the 868 stream idle: slot 0 of
                                       partition 0 has level 0 at the window start
   slot levels at the end              a first version of the run that waited 1,200
                                       instead of 2,600 clk_core cycles for the last
                                       sub-band job of chan_b: level register 2 of
                                       partition 0 reads 0x332a4747, model 0x39334747
   pool drained in the window          load_wide with both decoders disabled: STATUS 0,
                                       QUEUE 0x00000c0c, 2 of 4 records
   both decoders used                  load_wide with u_vit1 disabled: busy 43.8% and
                                       0.0%
   posts on time                       load_nonly with one post 300 cycles late
   counters against the plan           load_wide without its last post: HITS total 30,
                                       expected 31
   clk_hs still in load_nonly          load_nonly with 12 clk_hs edges at 350 us
   ==================================  ==================================================

The check that the window holds 192 868 samples and the check that every
planned candidate is posted were not seen to fail themselves, because the
level and counter checks before them fail first on the same bad inputs.

6.6 Live check of the top bench
-------------------------------

The sign-off mutant checks of tralee_rx in sections 6.1 and 6.3 left drawn
mutants 5 and 23 of the first draw and 108 of the control draw to the unit
and partition benches. The maxframe run now ends with a live check, which
reaches 5 and 23 from the pins. Its thresholds, slots and expected hits come
from the detector model (``python3 model/gen_top_vectors.py`` writes
top_live.hex and leaves the other case files unchanged); the replays, their
records and the counters follow the scheduler and pool specifications.

Where the two changes sit. The mutant check reads the RTL with Yosys, which
flattens the unpacked history array of u_hist with its last element at bit
0, so bit 2353 (12 x 192 + 49) is bit 49 of slot 3, the register that loads
when chip_slot is 3. Mutant 5 inverts the kind 1 flag that a hit of
partition 0 noted (hit_before[0][1]) in the term of slot 8 of the clear of
the readies that the hit takes along.

Mutant 23 holds bit 1 of history value 12 of slot 3 in u_det3 at 1. Every
value passes that position on its way to the older ones, so each history
value six chips old or older reads with bit 1 set. On a 868 stream of zeros
this moves the R2 metric at the first strobe (index 9): bins 12 to 15 agree
in 13 chips instead of 12. Slot 3 of partition 3 searches at threshold 13
and must not hit; with the change it does. The first sample after reset
steps the phase by the CORDIC angle of a zero sample, which leaves a value
of 1 in the history, and the second strobe (index 17) gives M = 13 without
the change, so the search must be off before the 832nd 868 sample, which the
run checks.

Mutant 5 inverts the kind 1 flag noted by a hit of partition 0 on slot 8.
Replay A on slot 8 passes its first check. Its accept leaves 3 cycles after
the first of the three slot 4 hits reaches the pins, and its kind 1 comes 3
cycles later, one cycle after partition 0's own hit, behind which it waits
while the scheduler merges the others. Replay B on slot 8 reaches the pins
10 cycles after the kind 1 and is taken 25 cycles after the accept, when the
accept guard of 24 cycles has ended. B takes the waiting kind 1 along
(scheduler specification, section 4.1) and must clear it, so B's record goes
on with its own kind 0 and no error. With the change the kind 1 stays and
meets B's record. The stream starts at one phase of the timer modulo 48
clk_core cycles (the scheduler's 16-cycle scan and the clocks' common
period), and the posts follow at fixed delays. The case works with the
accept leaving 1 to 5 cycles after the first hit of the burst, and the start
puts it at 3. At 7, B falls within the guard and its frame is lost; at -1,
the kind 1 is taken before partition 0's hit arrives and the case passes
with or without the change. B's post can move by four clk_ctl cycles either
way.

Mutant 108 holds slot_done of u_det3's pool at 0, so symbols that reach a
done candidate are written instead of dropped. A replayed candidate drops
every symbol anyway, so only a live candidate that was accepted and reached
rel_words shows the change, and a live candidate takes an accept only once
it is locked by its 256th symbol (pool specification, section 3). An N slot
gives one symbol a chip, an R2 slot one every two chips, and a chip lasts
25/6 detection samples (detector specification, section 3), so the first
page takes at least 1,067 N slot samples or 2,134 R2 slot samples after the
hit, and the symbols must carry a sync and a first block that passes the
header trial. The channelizer takes the 169 stream at one sample every 44
clk_core cycles at most, about one N slot sample every 2,800 cycles, so
1,067 of them take 3.0 million clk_core cycles, about 65 times the maxframe
run with the live check (46,092 cycles) and eight times all twelve runs
together (375,000 cycles), or about four minutes of simulation at the speed
of the chan run (63,566 cycles in 5.05 s), against the 40 s that the
sign-off bench check aims at for all runs. The change is not equivalent, because the extra symbols are
written past rel_words, into further pages, and a word completed there
issues kind 1 again; det_group_tb catches it (section 6.1). It stays a
survivor of the top check, listed in section 7.

Each change was built by hand into a copy of the RTL outside the
repository, on its own instance only, and all twelve runs were run on the
copy and on the unchanged RTL with the same build (Verilator 5.046, -O1,
four runs at a time). The unchanged RTL passed all twelve runs in 29.4 s of
processor time, the maxframe run in 3.51 s; the maxframe run on each copy
gave:

.. table:: Hand-made copies of the surviving changes in the top bench

   =======  ================================  ====================  =========================================
   Number   Change in the copy                Bench before          maxframe with the live check
   =======  ================================  ====================  =========================================
   5        kind 1 flag of a partition 0 hit  12 of 12 runs pass    fails: ERRORS of the live check reads 1,
            inverted in the clear of slot 8                         expected 0
   23       history bit 49 of slot 3 in       12 of 12 runs pass    fails: HITS of partition 3 in the live
            u_det3 stuck at 1                                       check reads 1, expected 0
   108      slot_done read as 0 in u_det3's   12 of 12 runs pass    passes
            pool
   =======  ================================  ====================  =========================================

The maxframe run on the unchanged RTL and on copies 5 and 23 gave the same
result with four other simulator seeds (2, 3, 7 and 11, with random initial
values). The live check adds 31,132 clk_core cycles and 428 checks to the
maxframe run (14,960 to 46,092 cycles, 1,497 to 1,925 checks).

The sign-off function checks were then run on this bench with the power
configuration, whose design is ``designs/tralee_rx.json``, from the
repository root into a folder of their own:

.. code-block:: sh

   signoff run signoff/tralee_rx_power.toml --only bench,coverage,mutants \
       -j 8 --out FOLDER

Each passed, as listed below (signoff 1.6d, 957 s in all).

.. table:: Sign-off function checks of the top bench with the live check

   ========================  ==========================================
   Item                      tralee_rx_power_load_wide
   ========================  ==========================================
   bench                     12 of 12 runs pass (17 items), 34.3 s of
                             runs (maxframe 4.15 s)
   lines                     97.29 % (3,592 of 3,692)
   branches                  96.50 % (1,546 of 1,602)
   mutants, all              30 of 30 (5 and 23 caught by maxframe)
   mutants, control          17 of 20 (survivors 91, 104 and 108)
   ========================  ==========================================

Mutants 91 and 104 are proved equivalent by ``make mutant-proofs``
(section 6.3); 108 is the one survivor that the top bench does not reach.
The twelve runs took 34.3 s of processor time together, under the 40 s
that the sign-off bench check aims at, and 42 s in the same check inside
CI's command on a fresh clone of commit 1c6da4a, where the check notes that
it is over 40 s. Without the live check the same runs took 45.5 s and 34.8 s
in the two checks of section 6.5, so the time moves with the machine's load
by more than the live check adds (about 2.4 s in this check: maxframe
4.15 s against 1.76 s there).

6.7 Battery backup in the chan run
----------------------------------

The recovery budget's change T-2 stops u_chan_a in battery backup behind a
gate whose enable is hs_selected, registered on clk_core, and keeps u_in868's
open, beat and skid registers ungated (specification, section 6.4; design
review, W-2). After a switch to wide, s868_tready rises with hs_selected at
the second clk_core edge from clk_hs, so a beat can be taken at the third
edge, before such a gate has opened. The bench that is locked for the next
release therefore checks this now: after the 880th 868 sample of the chan
run, past the R2 strobe of index 17 that the live detection reads, the mode
goes to nonly, clk_hs stops for 2 us with the next 868 beat held offered,
clk_hs starts again and the mode goes back to wide. From then on the 868
source offers a beat in every clk_hs cycle. The run checks that s868_tready
is low in battery backup, that no beat is taken before clk_core runs from
clk_hs, that the held beat is taken at the third clk_core edge from clk_hs
and the next two at the fourth and fifth, and that every later capture and
the final level of every slot equal the channelizer model, which takes the
960 samples as one sequence. The model's hits, merges and counters of the
live detection are unchanged by the excursion.

Each check was seen to fail on a copy of the RTL outside the repository, in
which only u_in868 was changed, as listed below (Verilator 5.046, -O1, the
chan run alone).

.. table:: Checks of the battery backup seen failing

   =======================================  ===================================================
   Copy of u_in868                          chan run
   =======================================  ===================================================
   the beat and skid registers gated by     fails: register 0x1040 (LEVEL0 of partition 1)
   hs_selected registered once more, so     reads 0x483f4381, model 0x49454481
   the beat at the third edge is taken
   and lost
   s868_tready one clk_core cycle later     fails: 868 beat 0 after the switch to wide taken at
   than hs_selected                         clk_core edge 4 from clk_hs, expected 3
   s868_tready without hs_selected          fails first on the bench's clock monitor:
                                            s868_tready high at a clk_hs edge without clk_core
   =======================================  ===================================================

The unchanged RTL passed all twelve runs in the same build. The two checks
of s868_tready before the switch (low in battery backup, no beat before
clk_core runs from clk_hs) were not seen failing on their own: the copy that
drives s868_tready without hs_selected is stopped first by the clock
monitor. The excursion adds about 2.6 us of simulated time to the chan run.
CI's command on a fresh clone of commit 6ef332a ran the sign-off function
checks on this bench: bench 17 of 17 items with the twelve runs in 42.5 s
(noted as over 40 s), lines 97.29%, branches 96.50%, mutants 30 of 30 and
17 of 20 with the same survivors as in section 6.6 (runs/r12_power.rst,
section 5).

7. Not covered
==============

The benches leave out the following. The project checks document covers
the scan shift, four-state, source-switching and long simulations, which run
outside the sign-off benches on the routed netlists or the RTL.

* Steady operation in the windows of load_wide and load_nonly. The detector
  history takes 24 chips (5 ms) to fill and holds reset values for most of
  the window, so the correlator's decisions toggle less than in operation,
  no live hit comes and the pool's symbol writer stays idle. The sub-band
  filter of chan_b holds start-up outputs in its taps beyond the middle
  until the 704th 169 sample. The decoders work 6,000 times as often as in
  operation (section 3.1), and the bench's STATUS and QUEUE polls every 40
  clk_core cycles are traffic that a host would not make.
* A meter received from the pins. A sync needs about 300 slot samples, about
  1.7 million clk_core cycles, so the detector is reached from the pins only by
  the long simulations (Tralee-RX architecture, section 9), which pass in
  nineteen runs on the R2 sub-band RTL, R2 and N meters at 0, 3 and 7.5 kHz
  from a sub-band centre among them (runs/long_sim.rst). The chan run
  reaches live hits only at thresholds of 12 and 13, on windows that hold the
  first two to three chips after reset and zeros before them, so no chip
  decision older than about six chips differs from its reset value.
* A whole sync word at the rate of a mode, about 400,000 cycles in wide mode.
  The workload windows hold only the last one to four chips of each sync word
  and the first symbols after it.
* The arrival pattern of the channelizer in the workload runs. Their windows
  space the slot samples evenly, 222 or 640 cycles apart, while chan_a sends
  the sub-bands of its due channels together once a block and chan_b once a
  pair (channelizer specification, sections 6 and 8). The partition sees the
  same number of samples a second, but not in the same groups.
* Arrival orders of live hits of one index in adjacent sub-bands other than
  the one in which the channelizer sends them, since the specification does
  not fix that order at the scheduler. The chan run merges live hits 0 to 8 R2
  indices apart, among them hits of one index, and sched_tb covers the other
  orders. Replay hits are never merged.
* A corrupt length field in a live frame and a switch to nonly while R2
  candidates hold pages, at the top. The partition run ``release`` covers the
  stream stop and page shortage ends that they cause.
* Scan shift, duty-cycle distortion and any timing: the benches are
  zero-delay. The scan shift and switching simulations cover the first two on
  the routed netlists.
* A random start state of the design, which the sign-off gate simulations
  apply to every run.
* A clk_hs that stops during a switch to nonly and comes back within eight
  clk_ls cycles. The activity detector is armed then, and a return in the
  window between the fall of the grant and the close of the clk_hs arm can
  cut a clk_core phase (clocking specification, section 3). The integration
  notes require clk_hs to stay stopped for at least eight clk_ls cycles once
  it stops in a switch to nonly, and the modes run keeps to that rule (clk_hs
  starts again at least 400 ns after it stops).
* The partition register time-out of the AXI4-Lite slave (32 clk_ctl cycles
  without cfg_ack). Every partition answers in fixed time, so the time-out and
  its counter cannot be reached from the pins.
* Surviving drawn mutants of the top check of section 6.1, listed below
  with the reason that no top-level run reached them and the bench that
  catches the same change. Since section 6.3 the top bench catches 8 and 24
  as well, and mutants 91 and 104 are proved equivalent. Since section 6.6
  it catches 5 and 23; 108 stays out of its reach.

  .. table:: Surviving drawn mutants of tralee_rx

     =======  =================================  =============================================
     Number   Change                             Reason
     =======  =================================  =============================================
     5        the noted kind 1 flag of a hit of  Caught by the live check of the maxframe run
              partition 0 on slot 8 inverted     (section 6.6): a replay taken after the
              when the hit is taken              accept guard while the kind 1 still waits
                                                 behind merges of live hits. sched_tb catches
                                                 it as well.
     8        a waiting logical request not      A hit or kind 2 of the request's slot must
              fenced when its slot's candidate   reach the pins in the one or two cycles in
              ends at the pins                   which a write of a full decode waits in the
                                                 arbiter's register, which the AXI4-Lite port
                                                 cannot place. sched_tb catches it.
     23       history bit 49 of slot 3 in        Caught by the live check of the maxframe run
              u_det3 stuck at 1 (bit 2353 of     (section 6.6): every value six chips old or
              the flattened history)             older reads with bit 1 set, which gives the
                                                 R2 slot M = 13 instead of 12 at its first
                                                 strobe on a stream of zeros.
     24       bit 0 of the sum of chips 18 and   Partition 2 does not search in the chan run.
              19 in lane 2 of u_det2's           A probe of the models with partition 2
              correlator inverted                searching at thresholds 11 to 13 found that
                                                 the change moves only the offset of one hit
                                                 (slot 6, index 17, abs(hit_offset) 48 to
                                                 52), which loses its merge either way.
                                                 det_group_tb catches it.
     91       the page port's write flag of      Equivalent. The flag is read only while a
              u_det0 never reset                 request is held, and every request is held
                                                 only after the accept that loads the flag.
     104      the BUS_IDLE clear of the          Equivalent within the design. A partition
              partition time-out counter of      acknowledges every request at exactly the
              u_regs lost                        second clk_ctl edge (access_valid is loaded
                                                 while ctl_phase is high, cfg_ack in the next
                                                 phase), so each access adds exactly 2 to the
                                                 counter. It stays even, never reads 31 in a
                                                 cycle without cfg_ack, and a cycle with
                                                 cfg_ack takes the partition's response. The
                                                 sign-off proof cuts the partitions out, so it
                                                 cannot see this.
     108      slot_done of u_det3's pool stuck   Symbols of a live candidate that was accepted
              at 0                               and filled are then kept. A live first page
                                                 needs 256 symbols, at least 1,067 N slot
                                                 samples or 3.0 million clk_core cycles at the
                                                 channelizer's highest rate, before its header
                                                 trial (section 6.6), eight times the cycles of
                                                 all twelve runs. Not equivalent.
                                                 det_group_tb catches it.
     =======  =================================  =============================================

* The one surviving drawn mutant of the partition check, number 25, which
  holds the busy term of the search condition (``cand_busy`` and
  ``cand_locked`` of the slot) high. It is equivalent. In the pool a slot's
  locked flag is set only by an accept, which needs the slot busy, by a
  symbol write, which needs it busy, and by a replay that is taken, which sets
  busy as well. Every change of busy to 0 also clears locked, and the release
  and ready waits enter both outputs alike. cand_locked therefore implies
  cand_busy (Page pool and partition registers, sections 4 and 6.3), and the
  term equals cand_locked alone.
