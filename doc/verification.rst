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

The inputs that the models give are written into ``tests/cases/`` by two
scripts, which are run from the repository root after a change of a model:

.. code-block:: sh

   python3 model/gen_det_vectors.py
   python3 model/gen_top_vectors.py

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
thousands of cycles rather than millions.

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
   detect       an R2 and an N burst: hit records, latency, the first page      DR-12, DR-14
                read by logical and by physical address, accept and release
   false_syncs  six candidates in the N slots released after their first        DR-03
                page, then a true frame of 40 words (three pages) in the
                same partition, read back whole
   all_slots    80 pages claimed by the host, then syncs on all 16 slots at     DR-04
                once: every slot gets a page
   replace      a weak hit replaced by a stronger one before its page is        DR-07
                full, an equal metric that does not replace
   release      every end of a candidate: rel op 0 before and after its         DR-03
                first page, release of an idle slot, time-out, stream stop,
                start with no free page, page shortage at an extension,
                accept and fill to rel_words, replay over a live candidate
   page_port    physical writes to claimed pages, errors for unclaimed          DR-06, DR-07
                pages, pages of 96 and above and idle slots, unclaim twice,
                replay of a claimed and of an unclaimed page, window reads
                of a word while the detector writes it, logical reads at
                both ctl_phase values
   cfg          reset values, read-write fields, errors, claim once,            DR-06
                capture, a capture armed again by a write that takes effect
                with a sample of the armed slot (data and index must still
                come from one sample), slot levels, HITS read to clear while
                hits arrive, a disabled slot
   reset        a one-cycle reset with a page read, a register write and a      DR-09
                slot sample in flight, then a page read and a register read
                in the first cycle after it, and a fresh detection. A sample
                of phase 128 on every slot before a three-cycle reset, then
                on each slot a sync word with no preamble from its first
                sample, whose hit holds only if the previous phase restarts
                at 0. A one-cycle reset in each of six cycles of a register
                read, with the response outputs at 0 in and after it
   replay_list  all 96 pages claimed and written through the window, listed     DR-04, DR-07
                and posted as six replays of 16 pages, each page read by
                logical address, accepts of full replays on slots 0, 3 and
                6, physical writes to all 96 unclaimed pages refused, every
                page posted after a refused append (each failed post frees
                its page), an append to a full list, and the reserve rule
                with two replays and a live candidate that takes its second
                page with 14 free and fails its third with 13
   metrics      bursts at offsets near the bin edges, each on a slot with no    DR-12
                history: hits decided by single lanes of timing phase 3, by
                the middle value of chip 5 and by bin 0 alone, and N bursts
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
   ===========  ==============================================================  ==============

3. Top-level testbench
======================

The top bench drives clk_hs at the period given by ``+period_ns`` (8.680 ns),
clk_ls at 13.020 ns and clk_scan at 40 ns. Both streams send one sample every
60 cycles of their clock. The AXI4-Lite master runs on clk_ctl_out and the
frame stream receiver on clk_core_out. Checks that run in every run are listed
below.

* clk_core follows clk_hs or clk_ls edge for edge, no clk_core phase is under
  4.3 ns outside a core reset, and clk_ctl_out is clk_core_out divided by two.
* s868_tready is never high at a clk_hs edge that is not a clk_core edge.
* No stream or AXI4-Lite ready and no m_frame_tvalid is high in a reset of its
  domain. s169_tready may stay high for three clk_ls cycles of a core reset,
  the time that its synchronizer takes (clocking specification, section 5.2).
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
The models give the same hits and releases on every slot whether the search
masks change before the sixth, the seventh or the eighth slot sample of a
channel, so the bench changes them at the 600th 868 sample and fails the run
if that is done at the 688th or later, which can complete an eighth slot
sample.

The runs are listed below.

.. table:: Top-level runs

   ============  ==============================================================  ==============
   Run           Content                                                         Findings
   ============  ==============================================================  ==============
   axil          reset values, byte lanes, read-only and unlisted addresses,     DR-06
                 DECERR, a write and a read held together, the partition
                 spaces, window writes to claimed and unclaimed pages, partial
                 strobes and bank 3
   replay        eight candidates of all kinds one at a time, then with one      DR-06, DR-14
                 decoder disabled and then the other; one replay write posts
                 one candidate
   backpressure  six true frames posted with m_frame_tready low: the records     DR-15
                 wait in the FIFO, then leave whole under a random ready
   workload      both streams running: 24 false header trials, 8 more with       DR-04, DR-07
                 window reads of the same pages, two maximal frames on one
                 decoder
   chan          960 samples of 868 tones and 640 of 169 tones with noise, ten   DR-03, DR-05,
                 slot samples a channel, so the second half of both N-channel    DR-08
                 filter stages is filled, the 169 samples offered in every
                 clk_ls cycle: captures on all four partitions and all 64
                 slot levels against the model. Live hits on the first two
                 to three chips after reset at thresholds of 12 and 13, with
                 a carrier in R2 channel 3, sub-band 3, that steps its
                 frequency once a slot sample: partition 0 searches its R2
                 slots before the switch and partition 1 after it, so that
                 the first hit of partition 1 on a slot meets a record of
                 partition 0 four samples older and one of the two is
                 released; partition 3 searches every slot. The hit,
                 replacement and release counters and the owned pages of
                 every partition and the eight top counters (40 hits, 10
                 merges) against the models
   maxframe      a coded frame of 16 pages and an uncoded one of 8 pages,        DR-13
                 a cancelled replay list
   reset_core    rst_core_n alone for 5.0 ns at eight points of a 169 transfer,  DR-09
                 streams running, a decode and a register read in flight, a
                 read put up before the reset ends
   reset_ls      rst_ls_n alone in the same way, with frames decoded through it  DR-09
   reset_both    both resets together                                            DR-09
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
   ============  ==============================================================  ==============

4. Figures
==========

The workload run prints the decoder figures. ``header_cycles`` is the clk_core
cycles per header trial and decoder, taken from the first-check counters
while 24 false coded candidates keep both decoders busy, from the first change
of the count that the polling sees to the last. ``frame_cycles`` is the spacing
of the two m_frame records of two maximal coded frames posted together to
u_vit0 with u_vit1 disabled: their header trials go first, so the second full
decode follows the first and the spacing is one full decode.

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

5. Runs made
============

Every run of both benches passes in Verilator and in the four-state
simulator with the kit's cell models. The same runs were repeated from random
start states of the design: in Verilator (``+verilator+rand+reset+2``, seeds 1
to 6 for axil, 1 to 3 for replay, modes, reset_ls and maxframe) all pass, and
in the four-state simulator every partition run passes from a random start.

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

The ten partition runs take 5.8 s together in Verilator on one core, and
the sign-off bench check reports 9.2 s for them. They also pass from random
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
wide mode (clocking specification, section 3). The fourth adds the live detection and the 169 stream
offered in every cycle to chan, and the fifth adds the stops of 4 to 12
cycles into a switch to modes. The last row passes both bars. In it the chan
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

.. table:: New checks seen failing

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

6. Not covered
==============

The benches leave out the following. The project checks document covers
the scan shift, four-state, source-switching and long simulations, which run
outside the sign-off benches on the routed netlists or the RTL.

* A meter received from the pins. A sync needs about 300 slot samples, about
  1.7 million clk_core cycles, so the detector is reached from the pins only by
  the long simulations (Tralee-RX architecture, section 9), which pass in four
  runs and found R2 meters between two sub-bands without a frame (project
  checks, section 7). The chan run
  reaches live hits only at thresholds of 12 and 13, on windows that hold the
  first two to three chips after reset and zeros before them, so no chip
  decision older than about six chips differs from its reset value.
* The merge of live hits of one sample index in adjacent sub-bands, whose
  order at the scheduler is not fixed by the specification. The chan run
  merges only hits four samples apart, and replay hits are never merged.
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
* Surviving drawn mutants of the top check, listed below with the reason
  that no run reaches them.

  .. table:: Surviving drawn mutants of tralee_rx

     =======  =================================  =============================================
     Number   Change                             Reason
     =======  =================================  =============================================
     5        a noted kind 1 flag of a waiting   A kind 1 of a slot must arrive while a hit of
              hit of partition 0 inverted when   the same slot waits for the event processor,
              the hit is taken                   a few cycles. It follows an accept, so only a
                                                 replay post timed to the cycle against the
                                                 end of a header trial reaches it.
     8        a waiting logical request not      A hit or kind 2 of the request's slot must
              fenced when its slot's candidate   reach the pins in the one or two cycles that
              ends at the pins                   the request waits in the arbiter's register,
                                                 which the AXI4-Lite port cannot place.
     23       bit 0 of a partial sum in lane 2   The sum covers pattern chips 18 to 20, which
              of the correlator of u_det2        hold reset zeros in every window of the chan
                                                 run, so the lane's metric drops by one and
                                                 other lanes keep the best metric. A
                                                 difference needs chips 18 and 19 decided
                                                 apart, about 75 slot samples of one slot,
                                                 430,000 clk_core cycles.
     91       the page port's write flag of      The flag is loaded with every request before
              u_det0 never reset                 it is used, so no input sequence reaches a
                                                 difference.
     103      the partition time-out counter of  Every partition answers at the second clk_ctl
              u_regs not cleared between         edge, so the counter stays even between
              accesses                           accesses and reaches the time-out only in a
                                                 cycle that carries cfg_ack.
     107      the done flag of u_det3's pool     It drops symbols of a live candidate that was
              never set                          accepted and filled, which needs a first page
                                                 of live symbols, about 1,070 N slot samples
                                                 or 6 million clk_core cycles.
     =======  =================================  =============================================

* The one surviving drawn mutant of the partition check, which holds the busy
  term of the search condition (``cand_busy`` and ``cand_locked`` of the
  slot) high. The pool raises cand_locked only while cand_busy is high (Page
  pool and partition registers, sections 4 and 6.3), so no input sequence
  reaches a difference.
