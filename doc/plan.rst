==========================================
Tralee-RX baseband receiver: specification
==========================================

1. Design
=========

Tralee-RX is the Wireless M-Bus baseband receiver of the meter data-collector SoC,
built in IHP SG13G2. It receives two complex sample streams, 1.92 MS/s from the
868 MHz front end and 1.28 MS/s from the 169 MHz front end, splits them into 64
slots, searches every slot for preamble and sync word, decodes the frames that it
finds and delivers them with their slot, RSSI, frequency offset and timestamp on a
32-bit AXI4-Stream. Configuration and status are on AXI4-Lite.

The block is built in two levels. The top, ``tralee_rx``, holds the clocking, the
input stages, the channelizer, the scheduler, the two Viterbi decoders, the CRC
unit, the frame output and the registers. The partition, ``det_group``, is
hardened once and placed four times (``u_det0`` to ``u_det3``). Partition k
receives sub-band k of every channel and so holds 16 slots: slots 0 to 9 carry
the ten R2 channels (uncoded frames) and slots 10 to 15 the six N-mode channels
(coded long-range frames).

The behaviour of each unit is specified in its own document: clocking and
resets, channelizer, detector, page pool and partition registers, scheduler,
decoders, and frame output and top registers. The ports and registers seen
from outside are collected in the interface specification, and the
integration notes give what the SoC must provide.

2. Clocks and modes
===================

The clocks of the three modes are listed below. The constraint periods are
8.680 ns and 13.020 ns, slightly shorter than the exact 8.6806 ns and 13.0208 ns
of 60 cycles per input sample.

.. table:: Clocks by mode (periods in ns)

   =========  ===========================  ===============  ================  ========
   Clock      Source                       wide             nonly             shift
   =========  ===========================  ===============  ================  ========
   clk_hs     pin, 868 MHz front end       8.680            stopped           blocked
   clk_ls     pin, 169 MHz front end       13.020           13.020            blocked
   clk_core   glitch-free mux, test mux    8.680 (clk_hs)   13.020 (clk_ls)   40.0
   clk_ctl    clk_core / 2, bypass mux     17.360           26.040            40.0
   clk_scan   test pin                     unused           unused            40.0
   =========  ===========================  ===============  ================  ========

Setup uncertainty is 0.26 ns in wide, 0.39 ns in nonly and 1.2 ns in shift, and
hold uncertainty is 0.05 ns in every mode. Timing is signed off at the slow corner
(1.08 V, 125 C) for setup with 5% on-chip variation, and at the slow and fast
corners for hold. The clock structure, the switching sequence, the resets and
their minimum lengths are specified in section 2 of the clocking specification.

3. Units and data flow
======================

The units are listed below. Their sizes from the first synthesis are in
section 9.

.. table:: Units

   =========  =================  ==============================================  ==============
   Level      Instance           Function                                        Memory
   =========  =================  ==============================================  ==============
   top        u_clk              clock muxes, divider, activity detector, reset
                                 synchronizers
   top        u_in868            868 stream input on clk_core
   top        u_in169            169 stream input on clk_ls, FIFO to clk_core
   top        u_chan_a           ten R2 channels, two stages, 40 slots           2P 512x32
   top        u_chan_b           six N channels, 24 slots                        2P 512x32
   top        u_chan_out         merge of slot samples onto the four partitions
   top        u_sched            hit merge, ready queue, dispatch, release,
                                 page-port arbiter
   top        u_vit0, u_vit1     Viterbi, K=7, rate 1/2, 16 butterflies a cycle  2P 256x32 each
   top        u_crc              block CRC of decoded and uncoded frames
   top        u_frame            frame assembly, output FIFO, AXI4-Stream        2P 512x32
   top        u_regs             AXI4-Lite slave, configuration, page window
   det_group  u_front            matched filter, discriminator, tracking
   det_group  u_hist             soft-symbol history per slot
   det_group  u_corr             correlator array (LANES lanes)
   det_group  u_pick             threshold, best hypothesis, hit record
   det_group  u_pool             page pool, page lists, release                  3 x 1P 512x64
   det_group  u_cfg              per-slot configuration, levels, counters
   =========  =================  ==============================================  ==============

R2 slot samples run at 40 kS/s and N slot samples at 20 kS/s, because an R2
sub-band must hold an R2 signal of 8.4 kHz either side of a carrier up to
7.5 kHz from its centre (channelizer specification, section 2.3). The
partition's front end takes R2 samples in pairs, so detection runs at 20 kS/s
in every slot. In wide mode all 16 slots of a partition are live, which gives
520,000 slot samples per second, one every 222 clk_core cycles. In nonly mode
only the six N slots are live, one slot sample every 640 clk_core cycles. A
partition accepts a slot sample at most once every 16 cycles.

The correlator tests 96 hypotheses per slot sample in ceil(96 / LANES) issue
cycles plus one adder-tree stage. From slot sample to hit a partition takes at
most 12 cycles, which the scheduler needs because it merges hits of one meter in
adjacent sub-bands by sample index.

A decoder retires one bit every two cycles. A header trial decodes the 128
trellis steps of the first page and so takes 256 cycles plus its start, within
the 260 cycles of the requirements. A 256-byte frame is 2,048 steps, 4,096 cycles
plus its start and tail, within 4,200.

4. Memories
===========

All 17 SRAMs sit behind one wrapper for each macro type. A_DLY and B_DLY are
tied to 1, the BIST inputs are tied off, and the enables are held off while
scan_mode is high.

.. table:: Memories

   ================================  =====  =============  ================  ==============================
   Macro                             Count  Size (um)      Slow access (ns)  Instances
   ================================  =====  =============  ================  ==============================
   RM_IHPSG13_2P_512x32_c2_bm_bist   3      685.5 x 219.8  6.56              u_chan_a, u_chan_b, u_frame
   RM_IHPSG13_2P_256x32_c2_bm_bist   2      702.8 x 137.0  5.25              u_vit0, u_vit1
   RM_IHPSG13_1P_512x64_c2_bm_bist   12     784.5 x 191.3  6.42              three in each u_det
   ================================  =====  =============  ================  ==============================

At 8.68 ns a 512-word SRAM leaves about 1.2 ns after its access, the uncertainty
and the derate, so its read data is captured by a register with no logic before
it.

5. Floorplan
============

The outline is derived from the areas measured at RTL freeze (section 10).
Utilization counts the cells, buffers and macros of both levels over the
die's core, each partition four times, and is 56% for the whole die at the
floorplan, with the channels left empty.

.. table:: Floorplan

   ==================  ====================  ==============================================
   Region              Width x height (um)   Contents
   ==================  ====================  ==============================================
   Die                 3,970 x 3,055         rectangle, 1.30:1
   Top strip (west)    990 x 3,055           top logic and its five SRAMs
   Partition (x4)      2,935 x 732           three SRAMs and about 35,000 cells
   Channels            30                    between partitions, north to south; 25 um
                                             between the strip and the partitions
   ==================  ====================  ==============================================

The four partitions are stacked east of the strip, u_det0 at the south, so
that each faces the top with its west pin edge. A partition's pins lie in
the lower 530 um of that edge, below its SRAM row. Inside a partition the
three SRAMs stand in a row along the north edge in orientation R0 (the
kit's N), 3 x 784.5 + 2 x 40 = 2,434 um, with their bottom-edge pins facing
the logic, which flows from the west pins towards the east.

Each strip SRAM blocks Metal1 to Metal4 over 70% of the strip's width, so
the five of them stand in two stacks at the strip's ends, flush with its
west side, and the strip between the stacks is open over its whole width
for the traffic between the units and the four partitions. In each stack
two SRAMs face each other across a channel that holds both pin-side
register rows, one of them mirrored (MX). The south stack holds the
channelizer's delay lines (u_chan_b, MX, at the bottom and u_chan_a above
it, 94 um apart), the north stack the traceback SRAM of u_vit1, the output
FIFO (MX) and the traceback SRAM of u_vit0, with channels of 60 and 65 um.
The stacks leave the partitions' pin bands a corridor of about 290 um. The
west pins (clocks, resets, mode and both streams) lie between 540 and
1,160 um on the west edge, above the south stack and beside the clock root;
the north pins (frame stream, control bus and forwarded clocks) and the
south pins (scan) lie east of the stacks.

6. Power
========

6.1 Supply grid
---------------

A partition has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4 supply
pins, and TopMetal1 straps, which are its supply pins. The top has the same grid
in the strip and the SoC grid on TopMetal2 over the whole die, which joins each
partition on its TopMetal1 pins. The static IR-drop limit of 3% per rail is
shared as 1.5% in the partition, fed at its pins, and 1.5% at the top, because
the two drops add. The drop is judged at the peak workload of section 6.2.

6.2 Workloads
-------------

Power is measured by the sign-off command's power check on the routed
netlist with extracted parasitics, at the typical corner, on the activity of
one run of the level's sign-off bench (signoff/det_group_power.toml and
signoff/tralee_rx_power.toml, one -D variant for each run, ``make
power-workloads``). Each run checks its own results against the reference
models and fails when its window holds less traffic than planned, so a run
that quietly does nothing gives no figure. The window is the span between
the FIGUREs window_start_ns and window_end_ns that the run prints. The
whole block's figure in a mode is the top's own cells in the top's run plus
four partitions, each at the partition's run of the same mode.

.. table:: Power workloads

   =========  ==========  =====  ==================  ============  ================================  ================
   Workload   Run         Mode   Clocks              Live slots    Traffic                           Window
   =========  ==========  =====  ==================  ============  ================================  ================
   peak       workload    wide   clk_hs 8.68 ns,     all 64        24 false header trials, 8 more    2,649 to
                                 clk_ls 13.02 ns,                  with window reads of their        340,078 ns
                                 clk_core from                     pages, 2 frames of 16 pages on
                                 clk_hs                            one decoder, both streams
                                                                   running
   operating  load_wide   wide   as peak             all 64        noise on both streams at 1.92     301,080 to
                                                                   and 1.28 MS/s; by replay 17       401,073 ns
                                                                   false R2 and 10 false N           (11,520 cycles)
                                                                   candidates, 2 R2 and 2 N frames
   battery    load_nonly  nonly  clk_ls 13.02 ns,    24 N          noise on the 169 stream; 868      302,226 to
   backup                        clk_core from                     stream idle; by replay 10 false   402,219 ns
                                 clk_ls, clk_hs                    N candidates and 2 N frames       (7,680 cycles)
                                 stopped
   partition  load_wide   wide   clk_core 8.68 ns    16 of 16      one slot sample every 222         1.052 ms
   wide                                                            cycles, noise, 5 meters end       (121,212 cycles)
                                                                   their sync words in the window
   partition  load_nonly  nonly  clk_core 13.02 ns   6 N slots     one slot sample every 640         1.050 ms
   N-only                                                          cycles, noise, 3 meters end       (80,640 cycles)
                                                                   their sync words in the window
   partition  detect      wide   clk_core 8.68 ns    16 of 16      slot samples every 16 cycles,     whole run,
   peak                                                            13.9 times the wide rate          2.207 ms
   =========  ==========  =====  ==================  ============  ================================  ================

The operating workloads are what the collector presents in each mode. In
wide mode every one of the 64 slots searches noise at the long-range
threshold of 22, which the detector models turn into 0.73 false hits a slot
and second (12 in 257 ms of simulated streams), and 3,000 R2 and 3,000 N
meters each send a frame every 15 minutes. In battery backup the 868 front
end is powered down, so clk_hs stands still from power-up and only the 24
N slots receive samples; the R2 slots stay enabled and idle, as the
integration notes (section 4) leave them. A meter received from the pins
takes millions of cycles (section 9), so the candidates reach the decoders
by replay, and 0.6 s of traffic is compressed into each 100 us window, a
factor of 6,000. The decoders are then busy for 32.6% and 17.7% of the
window in wide mode and 44.6% and 30.2% in battery backup, with at most one
record waiting, so the pool is loaded but not saturated. At the real rate
they would be idle almost always, so a decoder's figure in these workloads
is an upper bound. The peak workload is the bench's sustained burst, the
highest figure measured, and the partition's peak is its detect run; the
static IR drop is judged there. Its traffic keeps u_vit0 busy for about
12,800 and u_vit1 for about 3,900 of the window's 38,874 cycles, so a burst
with both decoders saturated would draw more; no such run is in the bench.

6.3 Baseline of release 1.1
---------------------------

The baseline was measured on the routed databases of release 1.1 (the R11c
build, whose DEF and GDS the rebuild of run R12 reproduces bit for bit)
with this checkout's benches, each workload in a power check of its own
(``--only power``, run R12). scripts/power_breakdown.py splits each figure
by unit and by kind from the check's instance table, activity and clock
network; its rows add to the check's figure (runs/r12_power.rst).

The whole block's power in each workload is listed below, the top's own
cells and one partition each in its own run of that mode.

.. table:: Power of release 1.1 by workload (mW, typical corner, run R12)

   ==============  =====  =========  =========  ===========  =====================
   Workload        Mode   Top's own  Partition  Whole block  Runs
   ==============  =====  =========  =========  ===========  =====================
   operating       wide   66.62      15.03      126.76       load_wide, load_wide
   battery backup  nonly  43.24      10.02      83.32        load_nonly, load_nonly
   peak            wide   66.65      15.87      130.15       workload, detect
   ==============  =====  =========  =========  ===========  =====================

The kinds of the whole block's power are listed below. Clocking (the tree,
the clock gates and the registers' clock pins) is 88 to 92% of every
figure. A register's clock-pin part is its internal power in a second session of the
same netlist and activity in which only its clock pin toggles.

.. table:: Power of release 1.1 by kind, whole block (mW)

   ============================  =========  ==============  ======
   Kind                          Operating  Battery backup  Peak
   ============================  =========  ==============  ======
   Clock buffers and wires       49.44      32.99           49.88
   Clock gates                   12.31      8.20            12.61
   Register clock pins           51.83      35.39           52.65
   Register data and logic       9.01       4.81            10.72
   SRAM                          4.10       1.86            4.22
   Leakage                       0.07       0.07            0.07
   ============================  =========  ==============  ======

The five largest items of each workload are listed below, the partitions'
items counted four times.

.. table:: Largest items of the breakdown (mW)

   ====  ================================  =================================  ================================
   Rank  Operating                         Battery backup                     Peak
   ====  ================================  =================================  ================================
   1     partitions' clock tree, 31.34     partitions' clock tree, 20.88      partitions' clock tree, 31.78
   2     top's clock tree, 18.06           top's clock tree, 12.08            top's clock tree, 18.06
   3     partitions' u_pool clock pins,    partitions' u_pool clock pins,     partitions' u_pool clock pins,
         13.43                             9.00                               13.35
   4     u_sched clock pins, 8.27          u_sched clock pins, 5.54           u_sched clock pins, 8.29
   5     u_chan_b clock pins, 5.62         u_chan_a clock pins, 4.05          u_chan_b clock pins, 5.72
   ====  ================================  =================================  ================================

Most registers are clocked while their data stands still. In the partition
7,940 of 8,735 registers sit behind 1,729 clock gates at the leaves of the
tree, which open on 0.3% of the cycles or less (but for 16 gates of u_cfg
at 50%), but every gate's clock pin and the whole tree above it toggle in every
cycle, and the 688 ungated registers of u_pool (page_state and read_data,
192 each, among them) are clocked in every cycle with no data change. At the
top only 208 of 8,665 registers are gated. In battery backup the following
are clocked in every cycle while idle:

* u_chan_a and u_in868, 1,281 registers with no data change (4.22 mW of
  clock pins and 1.05 mW of their own tree); the delay-line SRAM of u_chan_a
  is not enabled and draws nothing.
* The decoders between candidates: u_vit0 and u_vit1 (1,252 registers each)
  are clocked in every cycle and busy for 44.6% and 30.2% of the window.
* u_sched, u_frame, u_crc and u_chan_out, whose registers change in 0.07 to
  0.38% of the cycles (8.77 mW of clock pins).
* The partition's datapath between slot samples. A sample comes every 640
  cycles and occupies the datapath for about 16, while u_front, u_hist,
  u_corr and u_pick draw 3.45 mW of own tree, gate and clock pins.
* The state of the 40 R2 slots. It receives no sample and its registers sit
  behind gates that never open, so only the gates' clock pins and the tree
  above them draw power, within the figure of the datapath above.

runs/r12_power.rst holds each level's tables by unit and kind, the clock
tree by the units of its sinks, and the clocked and changing share of every
unit and clock-gated group.

6.4 Recovery budget
-------------------

The next release recovers power on the same workloads, measured the same
way. Its targets against release 1.1 are listed below.

.. table:: Power targets of the next release

   ==============  ===================  ===============  ===================
   Workload        Release 1.1 (R12)    Target           Estimate after the
                                                         changes below
   ==============  ===================  ===============  ===================
   battery backup  83.32 mW             41.66 mW at      35.5 mW (42.6%)
                                        most (50%)
   operating       126.76 mW            95.07 mW at      62.7 mW (49.4%)
                                        most (75%)
   peak            130.15 mW            130.15 mW at     about 86 mW
                                        most
   ==============  ===================  ===============  ===================

Everything else of release 1.1 stands: the function as the benches of this
release check it, slack of zero or better in every mode and corner, the
12-cycle hit latency, 260 and 4,200 cycles a header trial and a frame, the
top's pins and outline, the IR-drop limits, scan chains of at most 500
flops with every flop behind a gate still scanned and every gate's test
enable on scan_mode, the 4.3 ns clock phase, the skew and insertion
limits, and source switching.

The changes and their savings are listed below. Each saving is taken from
the breakdown of run R12: the clock pins, clock gates and own clock tree
that a change stops, times the share of cycles in which it stays closed,
less the clock pins of the gates that it adds (1.8 uW each at 8.68 ns, the
partition's mean). Trunk cells shared with other units are not counted as
saved, and no trial at placement was run, so every figure is an estimate.

.. table:: Changes of the next release and their estimated savings (mW)

   ====  ==========================================  =========  ==============  =========
   ID    Change                                      Operating  Battery backup  Peak
   ====  ==========================================  =========  ==============  =========
   P-1   Partition: one coarse gate for the          4 x 4.78   4 x 3.36        small
         datapath branch (u_front, u_hist, u_corr,
         u_pick), open 17 cycles a slot sample
   P-2   Partition: u_pool's registers on a gated    4 x 5.49   4 x 3.67        4 x 5.5
         branch, open only on a pool request
   T-1   Top: one coarse gate for each decoder,      10.59      6.01            about 10
         open from dispatch to the last record
         word; traceback SRAM enabled on access
   T-2   Top: u_chan_a and u_in868 stopped in        0          5.27            0
         battery backup
   T-3   Top: write enables on the state of          12.43      8.44            about 12
         u_sched, u_frame, u_crc, u_chan_out and
         u_regs, so that synthesis gates them
         Sum                                         64.1       47.8            about 44
   ====  ==========================================  =========  ==============  =========

P-1 saves the datapath's own tree (2.63 mW in operating, 1.75 mW in battery
backup), the clock pins of its 1,218 leaf gates (2.09 and 1.39 mW) and of
its registers (0.46 and 0.31 mW) for all but 17 of every 222 or 640
cycles. P-2 saves 90% of u_pool's clock pins (3.36 and 2.25 mW), leaf gates
(0.69 and 0.46 mW) and own tree (2.05 and 1.37 mW); the 90% is an estimate
of the share of cycles with no sample write, page access, claim or release,
since the partition's own runs do not read pages. T-1 takes the decoders'
busy shares of section 6.2, so its operating and backup savings hold at the
compressed rate and grow at the real one; at the peak it takes the busy
shares of about 33% and 10% that the burst gives. T-3 adds about 620 gates,
one for every three to four registers, each open on 1% of the cycles,
above the units' mean data-change rates of 0.07 to 0.99%; the free-running
timers (u_sched.timer, scan_slot and sta_timer, u_regs.bus_state and the
gap counter of u_chan_out, 0.33 mW of clock pins) stay ungated. One gate per
register group, open on the larger of 1% and the group's highest data rate,
gives 12.86 and 8.73 mW instead. No separate change is needed
for the R2 slot state in battery backup: it is already behind gates that
never open, and P-1 stops their clock pins and the tree above them.
Together the changes reach both targets, battery backup with 6.2 mW to
spare and operating with 32.4 mW, and lower the peak, which gains only the
few cells of the added gates and their enable logic.

Each new gate is an sg13g2_slgcp_1 behind the clock-gate wrapper, with its
test enable on scan_mode, so that shift clocks every flop and the chains
stay as they are. Its enable is registered on the ungated clk_core and
reaches the gate within the cycle, which the clock-gating check times at
every corner. The gates sit below the partition pins and below the top's
clock root, so the clock phase at the partition pins and the source
switching are not changed by them; the switching simulation and the flat
timing check see them as tree cells.

.. table:: Enables of the new gates

   ====  =========================================  ==========  =========================================
   ID    Enable (registered)                        Wake-up     Absorbed by
   ====  =========================================  ==========  =========================================
   P-1   set by the port register's smp_valid,      none        the port register stage, which stays on
         held by a 5-bit count of 16 cycles, and                the ungated branch; the first datapath
         by any configuration, replay or release                stage reads the registered sample on the
         request to the datapath's units                        gate's first edge, so the 12 cycles hold
   P-2   any request registered at the pool's       one cycle   the pool's request registers, which stay
         ports (sample write, page port, claim,                 ungated; the pool already answers a page
         release, window) and its time-out tick                 request one cycle after it is taken
   T-1   the decoder's job, set by the              one cycle   the scheduler's dispatch cycle; a header
         scheduler's dispatch and cleared after                 trial takes 244 of its 260 cycles, a
         the last record word                                   frame 4,193 of 4,200
   T-2   hs_selected, registered on clk_core, so    one cycle   u_in868's open, beat and skid registers
         the branch runs exactly while clk_core is              stay ungated, so the first beats after a
         clk_hs                                                 switch to wide are taken and wait there
                                                                until the branch runs; the chan run of
                                                                the top bench switches to wide with
                                                                s868_tvalid held high, takes a beat in
                                                                every cycle and checks every sample
                                                                against the model
   T-3   each register's own write condition        none        inferred per register by synthesis
   ====  =========================================  ==========  =========================================

The battery-backup target needs 41.66 mW of the 47.8 mW. P-1 and P-2 give
28.1 mW of it, so the top's changes must give at least 13.5 of their
estimated 19.7 mW. The operating target needs 31.69 mW, which P-1 and P-2
alone give (41.1 mW).

7. Scan
=======

Every flop is a scan flop, and clock gates are sg13g2_slgcp_1 with the test
enable on scan_mode. Chains hold at most 500 flops. Each partition has its own
chains, which go straight to top ports, and the top has chains of its own.
Resets are held inactive and SRAMs disabled in shift.

Chains are stitched by location after the first global placement, with flops
grouped by the root of their clock. At the top the small groups (the clk_ctl
tree, the 169 stage and the two mux arms) come first and the clk_core group
last, and every chain ends on a clk_core flop, because the scan outputs are
timed on clk_core and a register of another clock there would cross to it
in the functional modes. A chain that would end in another group takes
flops from the next chain until it reaches clk_core, so chain 0 is longer
than the rest. A lockup latch joins two groups, and no group ends on the
first stage of a synchronizer, which would then have a second load.

8. Targets
==========

The targets and where each is measured are listed below.

.. table:: Targets

   ============================================  ======================  ==========================
   Target                                        Limit                   Measured by
   ============================================  ======================  ==========================
   Setup, slow corner, 5% OCV, all modes         slack >= 0              sign-off
   Hold, slow and fast corners, all modes        slack >= 0              sign-off
   clk_core skew across partitions and top       0.7 ns                  flat timing script
   clk_core insertion, pin to flop or SRAM       5.1 ns                  flat timing script
   Minimum clock phase at partition pins         4.3 ns                  sign-off pulse width
   Channels between partitions                   40 um                   floorplan check
   Static IR drop per rail                       1.5% + 1.5%             sign-off, each level
   Source switching, 20 each way                 no phase < 4.3 ns       switching simulation
   Slot sample to hit                            12 cycles               det_group bench
   Header trial, full decode                     260, 4,200 cycles       tralee_rx bench
   Die utilization                               56%                     floorplan check
   Scan chain length                             500 flops               floorplan check
   ============================================  ======================  ==========================

9. First synthesis
==================

Synthesis at the slow corner turns register enables into scan clock gates
(sg13g2_slgcp_1) and keeps every register of the RTL. LANES is set to 24, the
smallest accepted count, because the partition comes out at about twice its
17,000-cell estimate at any lane count (the correlator is 7,300 cells at 24
lanes and 10,700 at 48). The slot-sample-to-hit latency is then exactly 12
cycles. The level totals of run R3 and the sizes of the units, each
synthesized alone by the same script, are listed below. Unit figures are
estimates and do not add up exactly to the level totals.

.. table:: Cells after synthesis

   ==========================  ==========  ========  ==========
   Level or unit               Cells       Flops     Planned
   ==========================  ==========  ========  ==========
   det_group (R3)              34,954      8,554     17,000
   u_front                     6,551                 2,500
   u_hist                      6,606                 3,500
   u_corr (32 lanes)           7,828                 9,900
   u_pick                      1,487                 500
   u_pool                      11,763      2,323     1,800
   u_cfg                       1,855                 1,000
   tralee_rx own (R3)          56,235      9,051     52,000
   u_sched                     14,467      2,175     1,200
   u_vit0, u_vit1 (each)       7,638       1,237     3,300
   u_chan_a                    7,429       1,194     4,000
   u_chan_b                    8,328       1,201     3,000
   u_chan_out                  1,936                 in
                                                     u_chan_a/b
   u_frame                     2,158                 900
   u_regs                      1,490       312       1,200
   u_crc                       1,112       215       400
   u_clk, u_in868, u_in169     807                   1,100
   ==========================  ==========  ========  ==========

The top's planned size is 52,000 cells of its own, corrected from the first
syntheses. The first estimate of 16,000 left out the record and page-list
state that the pool and the scheduler hold in flops, and the full-width
arithmetic of the channelizer and the decoders, which the unit rows above
show. The specification's limits take 52,000 as the top's planned size and
allow 1.5 times it. Nothing was added or removed to meet it.

10. RTL freeze and outline
==========================

The RTL of both levels is frozen at commit 9728a47. The first full pass of
the flow (runs R7 and R8) called for two changes to the clock unit, both
in that commit and the one before it: the clk_hs activity detector is armed
only while N-only is requested, and the mux arms' reset synchronizers are
held inactive in shift. Later changes to the design go through the ECO
process of the requirements.

The outline is derived from the areas of the frozen RTL at the floorplan,
that is synthesized cells with scan flops and the SRAMs, before the clock
tree and repair. The areas below come from the layout check of run R8.

.. table:: Areas at the floorplan

   =========================  ==============  ===========================================
   Region                     Area (um2)      Note
   =========================  ==============  ===========================================
   Top strip                  1,622,453       five SRAMs included
   Partition, each            1,282,560       three SRAMs included
   Both levels                6,752,693       partition counted four times
   Core at 56%                12,058,380      3,962 x 3,047 um at 1.30:1
   =========================  ==============  ===========================================

A core margin of 3.78 um on each side gives the die of 3,970 x 3,055 um. The
strip keeps 990 um, which the widest strip SRAM (703 um) and the corridor
to the partitions' pins need, and the channels keep 30 um. The partitions
then take the rest: 2,935 x 732 um, 59.7% full at the floorplan, with the
strip at 53.6%. The die's starting utilization is 55.9%. The outline, the
strip width and the channels are the figures that join the limits.

11. Layout flow
===============

Each level goes through the same stages, and each stage saves its database,
DEF, netlist and summary under build/LEVEL/: floorplan, power grid,
placement, clock tree, global route, detailed route and ECO. make redoes a
stage when the content of one of its inputs changes. The thread count is one
of those inputs, because the placer and router give the same result only at
a fixed count.

The sign-off command times the routed top's slowest paths up to 0.33 ns
later than the flow's nominal extraction does (run R13a), so the top's
setup repairs keep margins: 0.6 ns behind the tree, 0.2 ns on the global
routes and 0.4 ns in the ECO stage. The partition keeps 0.05 ns behind the
tree and none after it.

The ECO stage closes the last violations on the routed database. It times
the routed database at the slow and the fast corner, one session each, with
every mode as a scene and the routed extraction, and counts a setup failure
below the level's margin. With no violation it writes the routed files
through as the ECO stage's. Otherwise it repairs in place: incremental
global route, the repairs of the failing kinds with the unchanged cells
locked, detailed placement of the new and resized cells, the wires of the
touched nets removed, and an incremental detailed route, after which it
extracts again. Where that route does not close, every signal wire is
removed and the die is routed again on the global routes. ``make eco`` times the ECO stage at both
corners in the same way and lists its figures beside the routed ones. Sign-off, the own
checks and the hand-off read the ECO stage's files. ``make eco-demo`` runs
the stage on a copy of the routed partition with planted hold misses
(tests/cases/eco_hold_miss.tcl) and fails unless the copy has misses before
and none after.

12. ECO 1, release 1.1
======================

Release 1.1 changes the merge rank of R2 hits (detector specification,
section 7) as an ECO on the routed databases of release 1.0. The change
lives in eco/: the RTL patch and the bench patch, the edit script of each
level and a short README. Release 1.2 (section 13) no longer uses them, so
their rules (eco/eco.mk and release/release.mk) are left out of the build.
They run at commit 6a0bc7d, where make writes release 1.0's sources under
build/release-1.0/src from release/1.0.patch, checks them against
release/1.0.sha256, builds the 1.0 databases from them and applies the ECO
patches to a copy under build/eco1/src, which must equal
release/1.1.sha256. There ``make signoff-1.0`` signs 1.0 off with its own
configurations and ``make signoff`` signs off 1.1. Run R12 rebuilt both
that way with every DEF and GDS equal to R10c's and R11c's.

The change sits in u_pick of the partition, whose pins stay as they are.
The patched partition is synthesized whole with the project's script, so
that its registers and nets carry the names of the 1.0 netlist, and
scripts/eco_plan.py compares it with the 1.0 synthesis register by register
on random and biased patterns. It takes only the logic of the registers that
changed or are new, reuses every net of the routed database that the
patterns show to carry the same value, and removes the old logic that only
the changed registers read. Only registers of u_pick may change. The
partition's synthesis had to be taken whole because a module synthesized
alone names its port nets differently from the flat netlist.

The edit (eco/det_group.tcl) runs on the routed 1.0 partition. New cells
start at the mean of the pins that they connect to and are legalized with
every start cell locked. New flops become scan flops and join the chain of
their clock mate right behind it, and each takes the nearest leaf of the
mate's clock tree that has room under the fanout limit of 8. Repair then
sizes new cells and adds buffers, with every start cell held as it is, the
wires of the touched nets are removed, and the global and detailed routes
are redone incrementally. The ECO stage of section 11 then times the result
at both corners and repairs what remains.

The leaf rule of ECO 1 took buffers that drive only clock gates, so its new
flops arrive about 0.35 ns before their mate and the flat clk_core skew
rose from 0.364 to 0.609 ns at the slow corner (runs/r11_eco1.rst, section
5). Release 1.1 keeps that placement. A later ECO takes a leaf only if all
its loads are register or SRAM clock pins at the mate's depth, its
slow-corner latency is within 30 ps of the mate's, the new flop lies within
50 um of it and the added load delays it by at most 10 ps (about 6 fF on a
buf_4 leaf, 10 fF on a buf_8). Where no leaf qualifies, a copy of the mate's
leaf buffer is added on the mate leaf's driver net for at most 8 new flops,
and the flat check must find every new flop within the start's range of
sink latencies. The top's logic and pins do not
change, so its ECO is its ECO stage on the partition's new views, and its GDS
takes the partition's new GDS.

Each changed level has a sign-off configuration of its own
(signoff/det_group_eco1.toml and signoff/tralee_rx_eco1.toml) with the same
locked limits, equivalence against the resynthesized patched RTL, and a
[frozen] table whose start is the level's routed 1.0 database. The ECO's own
targets are listed below, and stand as goals in those configurations.

.. table:: ECO 1 targets

   ==================================  ==============  ====================
   Target                              det_group       tralee_rx
   ==================================  ==============  ====================
   Cells added                         600 at most     none (DEF unchanged)
   Cells removed                       64 at most      none
   Cells of the start moved            0               none
   Nets rerouted                       1,000 at most   none
   Setup and hold slack, every mode    >= 0            >= 0
   and corner
   New flops in a chain of             500 at most     none
   ==================================  ==============  ====================

The top's configuration has no [frozen] table, because the sign-off command
refuses a start that is the final layout itself. make eco1 fails instead if
the top's ECO stage changes the top's DEF.

13. Release 1.2
===============

Release 1.2 is a new layout of both levels from this checkout's RTL, built
by make through the ECO stage of section 11 and signed off with
signoff/det_group.toml and signoff/tralee_rx.toml. Against 1.1 it writes a
coded frame's record length at the decoded check (scheduler specification,
sections 2.1 and 4.4), clears the 169 write side's view of the read side
with the core reset (clocking specification, sections 5.1 to 5.3), has no
mode synchronizer on clk_core, and its flat timing check fails on negative
slack and on a forwarded clock lead outside the north ports' slack
(integration notes, section 3). The partition's RTL is that of 1.1. A new
layout was taken rather than an ECO on 1.1 because the scheduler and the
clock unit change logic across the top, and a run through the ECO stage
takes minutes here.
