=================
Integration notes
=================

1. Block
========

Tralee-RX is delivered as one hard block, ``tralee_rx``, that contains four
copies of the hardened partition ``det_group``. The SoC sees the top's pins,
its TopMetal2 supply pins and the hand-off views of section 9. Every pin and
register is specified in the interface specification, and the clock unit and
resets in the clocking specification. Release 1.2 is signed off at both
levels (SIGNOFF PASS): the partition in run R13 and the top in run R14
(runs/r13_release.rst); the items that stay open are listed in section 10.

The clock, phase and lead figures are those of run R14, which built the
top of commit 5faff85 through the detailed route and its ECO stage on the
partition of R13; every hand-off file is taken from the ECO stage. Figures
of earlier runs are named as such. Flat timing figures come from the
project's flat timing check of the routed die, which reads the netlists
and the extraction of both levels with nominal delays.

2. Clock pins
=============

The block takes three clocks from the SoC, listed below. Both source clocks
are constrained with a 50% duty cycle, so every half-cycle path of the clock
unit was timed at 50%.

.. table:: Clock pins

   ==========  ==========  ===========  =============================================================
   Pin         Frequency   Duty cycle   Requirement
   ==========  ==========  ===========  =============================================================
   clk_hs      115.2 MHz   50.0%        Runs in wide mode, may stop in N-only mode (section 4). The
                                        4.340 ns phases at the pin leave 40 ps of distortion up to
                                        the partition clock pins, which need 4.3 ns at least
                                        (clocking specification, section 8), so the block allows
                                        no duty-cycle error at the pin.
   clk_ls      76.8 MHz    50%          Must run in both functional modes, because the glitch-free
                                        mux is controlled from the clk_ls side.
   clk_scan    25 MHz      50%          Runs only while scan_mode is high. Held low otherwise.
   ==========  ==========  ===========  =============================================================

The front ends balance their stream registers to 5.1 ns after their clock
pin, which is the block's clk_core insertion target. The block holds the port
registers of both west streams, the clk_ls stage of the 169 stream included,
between 4.6 ns and 5.1 ns of insertion at the slow corner (clocking
specification, section 9), so both ends of each stream handshake see nearly
the same clock. The flat timing figures of run R14 are listed below.

.. table:: Clock insertion, flat timing of run R14 (ns)

   =====  ======  ================  ================  ===============  =============
   Mode   Corner  s868 registers    s169 registers    clk_core, every  clk_core skew
                  (clk_core)        (clk_ls stage)    sink, largest
   =====  ======  ================  ================  ===============  =============
   wide   slow    4.729 to 4.761    4.876 to 4.896    4.876            0.416
   wide   fast    2.094 to 2.106    2.151 to 2.161    2.142            0.135
   nonly  slow    4.756 to 4.789    4.876 to 4.896    4.903            0.416
   nonly  fast    2.101 to 2.113    2.151 to 2.161    2.150            0.135
   =====  ======  ================  ================  ===============  =============

The front ends must tune their streams so that the 868 stream's zero
frequency is the centre of R2 channel 5 and the 169 stream's zero frequency
lies midway between N channels 2 and 3 (channelizer specification, section
2).

3. Forwarded clocks
===================

clk_core_out is driven from the root of the clk_core tree through a branch
of its own, with repeaters to the north edge and a chain of inverter pairs
that brings it level with the north port registers. clk_ctl_out is driven
from a leaf of the clk_ctl tree. The host bridge times the frame stream
against clk_core_out and AXI4-Lite against clk_ctl_out.

The lead of a forwarded clock is the mean clock arrival at the north port
registers of its clock less the arrival at its pin. Where the lead is
positive, the host sees the block's outputs launched that much later than
its clock edge, and may present the block's inputs that much later but must
hold them that much longer. Where it is negative, the outputs are launched
that much earlier and the inputs must be presented that much earlier.

The budgets of section 6 count from the mean register arrival, and the
host counts them from the forwarded pin. Read at the pin, an output is
later by the lead and an input is due earlier by it, so the budgets hold at
the pin only while the lead lies within the slack that the block keeps at
its north ports of that clock. The window is therefore

* at most the output setup slack and the input hold slack, and
* at least minus the output hold slack and minus the input setup slack,

each the worst over the clock's north ports (m_frame for clk_core_out,
AXI4-Lite for clk_ctl_out) in the same mode and corner. The flat timing
check computes the window and the lead together and fails on a lead outside
it, in both functional modes at the slow and the fast corner (project
checks, section 2). The leads and windows of run R14 are listed below.

.. table:: Forwarded clocks against the north port registers, flat timing of run R14 (ns)

   ============  =========  =====  ======  =============  ===========  ======  ================
   Pin           Registers  Mode   Corner  Mean register  Pin arrival  Lead    Window
                                           arrival
   ============  =========  =====  ======  =============  ===========  ======  ================
   clk_core_out  39         wide   slow    4.757          4.677        +0.080  -0.814 to +0.489
   clk_core_out  39         wide   fast                                -0.042  -0.278 to +0.174
   clk_core_out  39         nonly  slow    4.784          4.704        +0.080  -0.831 to +0.487
   clk_core_out  39         nonly  fast                                -0.042  -0.278 to +0.173
   clk_ctl_out   111        wide   slow    4.317          4.539        -0.223  -0.681 to +0.532
   clk_ctl_out   111        wide   fast                                -0.093  -0.249 to +0.178
   clk_ctl_out   111        nonly  slow    4.344          4.567        -0.223  -0.681 to +0.529
   clk_ctl_out   111        nonly  fast                                -0.093  -0.249 to +0.178
   ============  =========  =====  ======  =============  ===========  ======  ================

The project's phase check holds clk_core_out to the 4.3 ns of the partition
clock pins. It times both phases with clk_hs at exactly 50.0%, 5% derate
and the routed extraction, and its figures of run R14 are listed below. The
host bridge can therefore rely on no phase of clk_core_out shorter than
4.3340 ns in wide mode, 49.9% of the 8.680 ns period. clk_ctl_out has
twice the period and is not part of the check.

.. table:: Derated phases of clk_core_out, phase check of run R14 (ns)

   ======  ==========  =========  ============  ===========
   Corner  Wide, high  Wide, low  N-only, high  N-only, low
   ======  ==========  =========  ============  ===========
   slow    4.3403      4.3360     6.5066        6.5096
   fast    4.3446      4.3340     6.5131        6.5056
   ======  ==========  =========  ============  ===========

In the phase check of run R14, the path from the clk_hs pin to
clk_core_out lengthens the high phase by 3.7 ps at the slow corner and 6.0
ps at the fast one, so clk_core_out keeps the duty cycle of clk_hs to within
a few picoseconds.

The switching simulation of run R14 switched the source of clk_core 20
times each way, with clk_hs at exactly 50.0% and each corner's delays of
the routed netlists, and measured the least phases below. The phases during
the switches were no shorter than those in wide mode, and all 20 frames
matched the reference model, at both corners (the method is in
runs/r10_switching.rst).

.. table:: Least phases of the forwarded clocks, switching simulation, run R14 (ns)

   ============  ======  ===========  ==========  =============  ============
   Pin           Corner  Wide, high   Wide, low   N-only, high   N-only, low
   ============  ======  ===========  ==========  =============  ============
   clk_core_out  slow    4.348        4.332       6.512          6.506
   clk_ctl_out   slow    8.678        8.682       13.016         13.020
   clk_core_out  fast    4.342        4.338       6.510          6.508
   clk_ctl_out   fast    8.683        8.677       13.021         13.015
   ============  ======  ===========  ==========  =============  ============

4. Mode changes
===============

mode_nonly selects the source of clk_core and may change at any time while
clk_ls runs. The block switches without a short phase. If mode_nonly changes
again before a switch has finished, the block follows the latest value. In
wide mode clk_hs may pause for any length, and clk_core stands still until it
returns. The steps of each switch are listed below with what the SoC and its
software do. Times count from the change of mode_nonly (t0) and come from the
clocking specification, section 2.3.

.. table:: Switch from wide to N-only

   ====  ==========================================  ==================================================
   Step  Block                                       SoC and software
   ====  ==========================================  ==================================================
   1                                                 The SoC raises mode_nonly. Software that
                                                     converts timestamps reads TIMER at the change,
                                                     because they count clk_core cycles (step 4).
   2     s868_tready falls before the clk_hs arm     The 868 front end may be powered down from now
         closes. clk_core then stands still for at   on, even before the switch has finished. Once
         most 82.5 ns, and runs from clk_ls within   clk_hs has stopped it must stay stopped for at
         188.8 ns of t0 (156.2 ns when clk_hs        least eight clk_ls cycles.
         stops first).
   3     Transfers in progress on m_frame and        Nothing. The host bridge sees no edge of the
         AXI4-Lite wait while clk_core stands still  forwarded clocks meanwhile, and then edges at
         and continue at the new periods.            13.02 ns and 26.04 ns.
   4     The R2 slots receive no samples. Their      Nothing. The ends are counted in REL_STOPPED.
         candidates that still collect symbols end   Timestamps of later records count 0.853 ms a unit
         within 128 partition samples. Frames whose  instead of 0.569 ms.
         symbols are all in are still decoded,
         checked and sent.
   ====  ==========================================  ==================================================

.. table:: Switch from N-only to wide

   ====  ==========================================  ==================================================
   Step  Block                                       SoC and software
   ====  ==========================================  ==================================================
   1                                                 The SoC powers up the 868 front end and waits
                                                     until clk_hs runs at its 50.0% duty cycle.
   2                                                 The SoC lowers mode_nonly. Software that
                                                     converts timestamps reads TIMER at the change.
   3     clk_core stands still for 65.1 to 82.5 ns   Nothing.
         and runs from clk_hs within 134.5 ns of
         t0. s868_tready rises at the second
         clk_core edge from clk_hs.
   ====  ==========================================  ==================================================

5. Resets
=========

rst_core_n and rst_ls_n are asynchronous and active low, and may be released
in any order. Each must be held for at least 39.06 ns, three clk_ls cycles,
which for rst_ls_n lets the read side of the 169 FIFO see it (clocking
specification, section 5.3). Pulses of 1 ns to 5 ns passed the tests but are not guaranteed.
While scan_mode is high both resets are held inactive inside the block. What
each reset clears and how the ports behave are listed below.

.. table:: Resets

   ===========  ======================================  =============================================
   Reset        Clears                                  Ports and release
   ===========  ======================================  =============================================
   rst_core_n   Every clk_core and clk_ctl register of  Both mux arms close, so clk_core and the
                the top and of the four partitions:     forwarded clocks stand still. s868_tready and
                records, page pools (all 96 pages of    s169_tready fall at once, m_frame_tvalid and
                each partition free), decoder jobs,     the AXI4-Lite ready outputs are low. The
                the output FIFO with any frames in it,  internal reset ends 160.6 to 190.9 ns after
                the registers, counters and TIMER, and  the pin rises in wide mode, 188.8 to 201.8 ns
                the read side of the 169 FIFO. SRAM     in N-only. The AXI4-Lite ready outputs rise
                contents are kept, and the delay lines  at the first clk_ctl edge after that. Both
                are written with zeros after the        stream ready outputs stay low for 256 more
                release.                                clk_core cycles while the delay lines are
                                                        cleared.
   rst_ls_n     The write side of the 169 FIFO at       s169_tready falls at once. clk_core, the 868
                once, and its read side within three    stream, m_frame and AXI4-Lite keep running.
                clk_core cycles. Up to four samples in  The internal reset ends 13.0 to 26.0 ns after
                the FIFO and the one in its output      the pin rises.
                register are lost.
   ===========  ======================================  =============================================

The partitions take the same synchronized core reset as the top, so their
candidates and the top's records are always cleared together.

6. Port budgets
===============

The budgets of the synchronous ports are fractions of their clock's period
and count from the mean clock arrival at the block's port registers. Each
minimum delay is 0 ns, so an input may change at the clock edge at the
earliest, and the block's outputs change at the clock edge at the earliest.
The budgets of each mode are listed below.

.. table:: Port budgets, input and output delay (ns)

   ==========================  ===============  ========  =======  =======  =======
   Ports                       Clock            Fraction  wide     nonly    shift
   ==========================  ===============  ========  =======  =======  =======
   s868_*                      clk_core         50%       4.340    6.510    20.000
   s169_*                      clk_ls           50%       6.510    6.510    20.000
   m_frame_*                   clk_core         54%       4.687    7.031    21.600
   s_axil_*                    clk_ctl          40%       6.944    10.416   16.000
   scan_in, scan_out           clk_core         25%       2.170    3.255    10.000
   ==========================  ===============  ========  =======  =======  =======

In shift every clock of the block is clk_scan at 40 ns, and the table gives
the functional ports the fractions of their functional budgets. mode_nonly,
rst_core_n and rst_ls_n are asynchronous: each enters through a synchronizer
and is timed to it within one clk_core period, with no hold check. scan_mode
is static. Inside the block every port of a partition has half of the
clk_core period on each side, and its reset a quarter.

7. Test
=======

Every flop is a scan flop and each chain holds at most 500 flops. In shift,
scan_mode is high, clk_scan clocks every flop through the same muxes as
clk_core, clk_hs and clk_ls are held low, both resets are held inactive and
the SRAMs are disabled. scan_mode may change only while the clocks stand
still, because it reaches clock and reset paths. scan_en high shifts the
chains on the rising edge of clk_scan. Each scan_in bit feeds one chain that
ends on the scan_out bit of the same number, without inversion. scan_mode
and scan_en each drive a buffer tree of their own inside the block, whose
repeaters join the south pin, so the SoC sees one buffer input at each of
them.

The chains of release 1.2 (the top of run R14, the partition of run R13),
traced from the ECO-stage netlists and flushed by the scan shift
simulation, are listed below. Every chain of both levels shifted its
pattern through, and every reset net stayed inactive and every SRAM enable
off throughout the shift.

.. table:: Scan chains, runs R13 and R14

   =========  ===========  ======  ======  ==================================  ==============
   Level      Scan bits    Chains  Flops   Lengths (flops)                     Lockup latches
   =========  ===========  ======  ======  ==================================  ==============
   tralee_rx  0 to 19      20      8,663   467 (chain 0), 434 (18 chains),     4
                                           384 (chain 19)
   u_det k    20 + 20k to  20      8,735   437 (19 chains), 432 (one chain)    0
              39 + 20k
   =========  ===========  ======  ======  ==================================  ==============

Only shift was simulated. Capture and the coverage of a test pattern set are
not covered.

8. Power
========

The top has Metal1 rails, Metal5 straps over its SRAMs and TopMetal1 straps
4 um wide at a 50 um pitch in the strip, and TopMetal2 straps 6 um wide at a
50 um pitch over the whole die. The TopMetal2 straps are the block's VDD and
VSS pins, and the SoC grid joins them there. Each partition has the same
grid up to TopMetal1, whose straps are its supply pins and are joined by the
top's TopMetal2 straps. Signals use Metal1 to TopMetal1 at the top and
Metal1 to Metal5 in a partition, so TopMetal2 carries supply only.

The static IR-drop limit of 3% per rail is shared as 1.5% in each partition
and 1.5% at the top, because the two drops add. The figures of release 1.2
are listed below. The sign-off command computed them with ideal supplies on every
supply pin shape, so the SoC grid must join every TopMetal2 pin shape of both
rails, and the SoC's own drop up to those pins is not part of them.

.. table:: Static IR drop, sign-off of runs R13 (partition) and R14 (top)

   =========  ===================================  =======  =======  =======
   Level      Supplies                             VDD      VSS      Limit
   =========  ===================================  =======  =======  =======
   det_group  175 VDD and 178 VSS shapes on        0.024%   0.028%   1.5%
              TopMetal1
   tralee_rx  183 shapes of each rail on           0.053%   0.059%   1.5%
              TopMetal2
   =========  ===================================  =======  =======  =======

Power at the typical corner depends on the mode and the workload
(specification, section 6.2). Release 1.1's figures are listed below, the
whole block being the top's own cells plus four partitions, each at the
partition's run of the same mode (run R12). The top's IR drop above counts
the current of the top's own cells and SRAMs, because the partition's
Liberty view carries no power, and each partition's own drop is given in
its row. Each figure comes from the activity of a sign-off bench run
without cell delays, so glitch power is left out.

.. table:: Power of release 1.1, typical corner, run R12

   ==============  =====  ==================================  =========  =========  ===========
   Workload        Mode   Traffic                             Top        Partition  Whole block
   ==============  =====  ==================================  =========  =========  ===========
   operating       wide   noise in all 64 slots, replayed     66.62 mW   15.03 mW   126.76 mW
                          candidates, decoders not saturated
   battery backup  nonly  clk_hs stopped, 24 N slots live     43.24 mW   10.02 mW   83.32 mW
   peak            wide   header and frame bursts, decoders   66.65 mW   15.87 mW   130.15 mW
                          saturated
   ==============  =====  ==================================  =========  =========  ===========

9. Hand-off views
=================

Release 1.2 hands off the ECO-stage databases of the new layout of both
levels, build/det_group/eco.odb (run R13) and build/tralee_rx/eco.odb (run
R14). Their outlines and their pin names, directions, layers and edges are
those of release 1.1, but the pins are placed again along each edge, so an
SoC that placed release 1.1 must take the pin positions from the new LEF.
The comparison of the pin sections of both levels' ECO-stage DEF with a
rebuild of release 1.1 (run R15) is given below.

.. table:: Top pins of release 1.2 against release 1.1 (run R15)

   =====  ====  =====  ============  ==================================================
   Edge   Pins  Moved  Largest move  Ports
   =====  ====  =====  ============  ==================================================
   West   58    58     441.8 um      s868_*, s169_*, clk_hs, clk_ls, clk_scan,
                                     mode_nonly, rst_core_n, rst_ls_n
   North  151   150    99.8 um       s_axil_*, m_frame_*, clk_core_out, clk_ctl_out
   South  202   10     3.8 um        10 of the 100 scan_out pins; scan_in, scan_en and
                                     scan_mode in place
   =====  ====  =====  ============  ==================================================

The partition keeps its 392 signal pins on its west edge, and 368 of them
moved by up to 171.4 um (median 34.0 um). Its supply pins and the top's
are unchanged.

``make handoff`` writes the views of both levels from the databases of
their ECO stage (eco.odb) into ``build/handoff/LEVEL/``, each folder with a
MANIFEST that lists every file with its level, kind, corner, mode, size and
SHA-256, the database and the commit. It empties the folders first and
fails, leaving no folder, when a file is missing, empty or older than that
database. The files of each level are listed below.

.. table:: Hand-off files of each level (LEVEL is det_group or tralee_rx)

   ==================  ========  =================  ===========  ===========================================
   File                Kind      Corner             Mode         Source
   ==================  ========  =================  ===========  ===========================================
   LEVEL.gds           GDS       every              every        ECO-stage DEF streamed with the cell and
                                                                 SRAM layouts, the top with the partition's
                                                                 GDS
   LEVEL.lef           LEF       every              every        abstract of the ECO-stage level
   LEVEL.v             netlist   every              every        ECO-stage netlist with scan flops, clock
                                                                 tree, antenna diodes and fill
   LEVEL_CORNER.lib    Liberty   slow, typ or fast  every        timing view of one corner
   LEVEL_CORNER.spef   SPEF      slow, typ or fast  every        extraction of the routed wires
   LEVEL_MODE.sdc      SDC       every              wide, nonly  constraints of one mode
                                                    or shift
   MANIFEST            list      every              every        the collector
   ==================  ========  =================  ===========  ===========================================

Each Liberty view is written in a layout session of its own with only its
corner loaded, so that the fast view carries the fast clock-to-output. It
holds the functional and the scan arcs, because it is written with scan_en
free, and leaves out the port drivers, which would be counted into every arc.
The same session extracts the routed wires and writes that corner's SPEF.
The top's SPEF holds the top's own nets with the partitions as blocks, so a
flat timing of the die reads the partition's SPEF once for each of u_det0 to
u_det3.
The extraction rules of the flow platform hold one process corner, so the
three SPEF files of a level carry the same nominal parasitics (in run R10
the partition's are identical and the top's differ in about 150 values, by
at most 2.4%). The sign-off command extracts its own, at maximum RC for the
slow corner and minimum RC for the fast one, so timing with the hand-off SPEF
is not the signed-off timing.

Each SDC is the level's constraint file read for one mode as the sign-off
command reads it, with scan_en held by case analysis and the port driving
cells kept, and written back by the layout tool on the level's ECO-stage
database with its slow and fast extraction. It needs neither SIGNOFF_MODE
nor the sign-off command's helper. Its port delays name the port register
nearest the mean clock arrival at both corners (-reference_pin). The
sign-off command chooses such a register at each corner alone, from its own
extraction, so its budgets can differ from these by the difference between
the two registers' clock arrivals, both of which lie near the mean.

No figure rests on a typical-only SRAM model, because all 17 SRAMs have slow,
typical and fast views. The figures below rest on abstracts and are
estimates:

* The top's sign-off timing, slew and load figures time each partition
  through its Liberty view. The flat timing of section 2 and 3 times the
  partitions from their own netlists and extraction, with nominal delays.
* The top's IR-drop figure leaves out the partitions' current, whose
  Liberty view carries no power (section 8).
* Timing of the SoC with LEVEL_CORNER.lib of the top is an estimate against
  timing with the netlists and SPEF of both levels.

10. Known limitations
=====================

The items that stay open, or that rest on an own check or an estimate, are
listed below.

.. table:: Known limitations

   ================================  ============================================================
   Item                              Figure and cause
   ================================  ============================================================
   Least clock phase at the          The sign-off command's pulse-width items at the u_det
   partition pins                    clk_core pins take the cell's limit, not 4.3 ns, so they
                                     cannot judge it. The project's phase check stands in. With
                                     5% derate and clk_hs at 50.0% it reads 4.3336 ns at u_det2
                                     (low, fast corner) and 4.3340 ns at clk_core_out (low, fast
                                     corner) in run R14. The switching simulation of R14 measures
                                     4.332 ns at u_det2 and u_det3 (low) with the slow corner's
                                     delays and 4.334 ns with the fast corner's.
   Sign-off verdicts                 Release 1.2: SIGNOFF PASS at det_group (29 checks, run R13)
                                     and at tralee_rx (30 checks, run R14). In R13 the
                                     top also passed 30 checks, but its flat timing check found
                                     the 868 port registers 30 ps early, and the top was laid
                                     out again with a longer root chain (runs/r13_release.rst).
   IR drop of the top                The partition's Liberty view carries no power, so the top's
                                     IR drop leaves out the four partitions' current (section 8).
   Equivalence of the routed top     The sign-off command's rtl check pairs the registers of
                                     ascending arrays in reverse, so the channelizer, scheduler
                                     and output registers stand under [[retimed]]. The
                                     project's own proof of the routed top ends equivalent in
                                     runs R13 and R14. It leaves out shift
                                     mode, the scan outputs and glitches.
   R2 meters between sub-bands       Every R2 carrier lies within 7.5 kHz of a sub-band centre,
                                     where the whole signal is in the flat passband (detector
                                     specification, section 14). With the profile rank of
                                     release 1.1 the carrier sweeps of seeds 1 to 8 at the
                                     sweep's levels and at 70 dB-Hz give every R2 and N offset
                                     its frame; release 1.0 lost 3 meters there
                                     (runs/r11_eco1.rst). Near sensitivity, 4 R2 meters of 5,880
                                     at 57 dB-Hz in 60 seeds are still lost near a sub-band
                                     midpoint, where the nearer sub-band is kept and does not
                                     track (11 with the 1.0 rank).
   DRC                               The kit's extra rules and density are not checked.
   Hand-off SPEF                     Nominal parasitics for every corner (section 9).
   Scan                              Capture and pattern coverage are not simulated.
   ================================  ============================================================
