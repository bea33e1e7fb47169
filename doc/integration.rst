=================
Integration notes
=================

1. Block
========

Tralee-RX is delivered as one hard block, ``tralee_rx``, that contains four
copies of the hardened partition ``det_group``. The SoC sees the top's pins,
its TopMetal2 supply pins and the hand-off views of section 9. Every pin and
register is specified in the interface specification, and the clock unit and
resets in the clocking specification. The block is not signed off (section
10).

The figures are those of run R9, which routed both levels from the RTL
frozen at commit 9728a47, unless another run is named. Flat timing figures
come from the project's flat timing check of the routed die, which reads the
netlists and the extraction of both levels with nominal delays.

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
the same clock. The flat timing figures of run R9 are listed below.

.. table:: Clock insertion, flat timing of run R9 (ns)

   =====  ======  ================  ================  ===============  =============
   Mode   Corner  s868 registers    s169 registers    clk_core, every  clk_core skew
                  (clk_core)        (clk_ls stage)    sink, largest
   =====  ======  ================  ================  ===============  =============
   wide   slow    4.798 to 4.830    4.786 to 4.791    5.025            0.277
   wide   fast    2.112 to 2.125    2.101 to 2.105    2.236            0.138
   nonly  slow    4.791 to 4.822    4.786 to 4.791    5.018            0.276
   nonly  fast    2.109 to 2.121    2.101 to 2.105    2.232            0.138
   =====  ======  ================  ================  ===============  =============

The front ends must tune their streams so that the 868 stream's zero
frequency is the centre of R2 channel 5 and the 169 stream's zero frequency
lies midway between N channels 2 and 3 (channelizer specification, section
2).

3. Forwarded clocks
===================

clk_core_out and clk_ctl_out are forwarded from leaves of the clk_core and
clk_ctl trees that are balanced to the mean arrival at the north port
registers. The host bridge times the frame stream against clk_core_out and
AXI4-Lite against clk_ctl_out. Each forwarded edge reaches its pin after the
mean arrival at the registers of its clock, by the amounts below (flat timing
of run R9). The host therefore sees the block's outputs launched that much
earlier than its clock edge, and must present the block's inputs that much
earlier.

.. table:: Forwarded clocks against the north port registers, run R9

   ============  =========  =====  ======================  ============  ==============
   Pin           Registers  Mode   Mean register arrival,  Pin arrival,  Pin after the
                                   slow (ns)               slow (ns)     mean, slow /
                                                                         fast (ns)
   ============  =========  =====  ======================  ============  ==============
   clk_core_out  39         wide   4.865                   5.119         0.254 / 0.102
   clk_core_out  39         nonly  4.857                   5.112         0.254 / 0.102
   clk_ctl_out   111        wide   4.954                   5.237         0.283 / 0.121
   clk_ctl_out   111        nonly  4.946                   5.229         0.283 / 0.121
   ============  =========  =====  ======================  ============  ==============

The forwarded clocks are not held to the partition pins' 4.3 ns phase. The
switching simulation of run R9, with clk_hs at exactly 50.0% and slow-corner
delays, measured the least phases below, so the host bridge must not rely on
a duty cycle of clk_core_out above 48.8% (4.241 ns of 8.680 ns) in wide
mode.

.. table:: Least phases of the forwarded clocks, switching simulation of run R9 (ns)

   ============  ======  ===========  ==========  =============  ============
   Pin           Corner  Wide, high   Wide, low   N-only, high   N-only, low
   ============  ======  ===========  ==========  =============  ============
   clk_core_out  slow    4.241        4.439       6.411          6.607
   clk_core_out  fast    4.304        4.376       6.477          6.541
   clk_ctl_out   slow    8.585        8.775       12.923         13.113
   clk_ctl_out   fast    8.646        8.714       12.984         13.052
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
so that the other side of the 169 FIFO has seen it (clocking specification,
section 5.3). Pulses of 1 ns to 5 ns passed the tests but are not guaranteed.
While scan_mode is high both resets are held inactive inside the block. What
each reset clears and how the ports behave are listed below.

.. table:: Resets

   ===========  ======================================  =============================================
   Reset        Clears                                  Ports and release
   ===========  ======================================  =============================================
   rst_core_n   Every clk_core and clk_ctl register of  Both mux arms close, so clk_core and the
                the top and of the four partitions:     forwarded clocks stand still. s868_tready
                records, page pools (all 96 pages of    falls at once, s169_tready within three clk_ls
                each partition free), decoder jobs,     cycles, m_frame_tvalid and the AXI4-Lite ready
                the output FIFO with any frames in it,  outputs are low. The internal reset ends 160.6
                the registers, counters and TIMER, and  to 190.9 ns after the pin rises in wide mode,
                the read side of the 169 FIFO. SRAM     188.8 to 201.8 ns in N-only. The AXI4-Lite
                contents are kept, and the delay lines  ready outputs rise at the first clk_ctl edge
                are written with zeros after the        after that. Both stream ready outputs stay low
                release.                                for 256 more clk_core cycles while the delay
                                                        lines are cleared.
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
ends on the scan_out bit of the same number, without inversion. The chains of
run R9, traced from the routed netlists and flushed by the scan shift
simulation, are listed below.

.. table:: Scan chains, run R9

   =========  ===========  ======  ======  ==================================  ==============
   Level      Scan bits    Chains  Flops   Lengths (flops)                     Lockup latches
   =========  ===========  ======  ======  ==================================  ==============
   tralee_rx  0 to 19      20      8,666   465 (chain 0), 434 (18 chains),     4
                                           389 (chain 19)
   u_det k    20 + 20k to  20      8,554   428 (19 chains), 422 (one chain)    0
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
and 1.5% at the top, because the two drops add. The figures of run R9 are
listed below. The sign-off command computed them with ideal supplies on every
supply pin shape, so the SoC grid must join every TopMetal2 pin shape of both
rails, and the SoC's own drop up to those pins is not part of them.

.. table:: Static IR drop, sign-off of run R9

   =========  ===================================  =======  =======  =======
   Level      Supplies                             VDD      VSS      Limit
   =========  ===================================  =======  =======  =======
   det_group  175 VDD and 178 VSS shapes on        0.027%   0.019%   1.5%
              TopMetal1
   tralee_rx  183 shapes of each rail on           0.079%   0.075%   1.5%
              TopMetal2
   =========  ===================================  =======  =======  =======

The power behind these figures is 132.7 mW for the whole block at 1.2 V, of
which each partition takes 16.7 mW (sign-off of run R9). It comes from the
activity of the sign-off benches without cell delays, so glitch power is left
out.

9. Hand-off views
=================

``make handoff`` writes the views of both levels from their routed
databases into ``build/handoff/LEVEL/``, each folder with a MANIFEST that
lists every file with its level, kind, corner, mode, size and SHA-256, the
routed database and the commit. It empties the folders first and fails,
leaving no folder, when a file is missing, empty or older than its routed
database. The files of each level are listed below.

.. table:: Hand-off files of each level (LEVEL is det_group or tralee_rx)

   ==================  ========  =================  ===========  ===========================================
   File                Kind      Corner             Mode         Source
   ==================  ========  =================  ===========  ===========================================
   LEVEL.gds           GDS       every              every        routed DEF streamed with the cell and SRAM
                                                                 layouts, the top with the partition's GDS
   LEVEL.lef           LEF       every              every        abstract of the routed level
   LEVEL.v             netlist   every              every        routed netlist with scan flops, clock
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
three SPEF files of a level carry the same nominal parasitics (in run R9 the
partition's are identical and the top's differ only in the sixth digit of a
few values). The sign-off command extracts its own, at maximum RC for the
slow corner and minimum RC for the fast one, so timing with the hand-off SPEF
is not the signed-off timing.

Each SDC is the level's constraint file read for one mode as the sign-off
command reads it, with scan_en held by case analysis and the port driving
cells kept, and written back by the layout tool on the routed level with its
slow and fast extraction. It needs neither SIGNOFF_MODE nor the sign-off
command's helper. Its port delays name the port register nearest the mean
clock arrival at both corners (-reference_pin). The sign-off command chooses
such a register at each corner alone, from its own extraction, so its budgets
can differ from these by the difference between the two registers' clock
arrivals, both of which lie near the mean.

No figure rests on a typical-only SRAM model, because all 17 SRAMs have slow,
typical and fast views. The figures below rest on abstracts and are
estimates:

* The top's sign-off timing, slew and load figures time each partition
  through its Liberty view. The flat timing of section 2 and 3 times the
  partitions from their own netlists and extraction, with nominal delays.
* The top's power and IR-drop figures count each partition with the power of
  its own run.
* Timing of the SoC with LEVEL_CORNER.lib of the top is an estimate against
  timing with the netlists and SPEF of both levels.

10. Known limitations
=====================

The block is not signed off. The open items and their figures are listed
below.

.. table:: Known limitations

   ================================  ============================================================
   Item                              Figure and cause
   ================================  ============================================================
   Least clock phase at the          The derated pulse-width check reads 4.292 ns at u_det2 at
   partition pins                    the slow corner against 4.3 ns, and the switching
                                     simulation 4.310 ns (slow) and 4.327 ns (fast), all with
                                     clk_hs at 50.0% (run R9). u_det2's rising edge comes 35 ps
                                     after the other partitions' and has not been traced to its
                                     leaf. The sign-off command's own pulse-width item takes the
                                     cell's limit and cannot judge this.
   clk_core_out duty cycle           High phase 4.241 ns of 8.680 ns at the slow corner (run R9,
                                     section 3), not held to 4.3 ns.
   scan_mode slew                    2.578 ns at u_det3/scan_mode against 2.498 ns, slow corner,
                                     every mode (sign-off, run R9). The net has no buffer tree.
   R2 meters near a channel centre   A meter 0 to about 3 kHz from its R2 channel centre gives
                                     hits but no frame, in the models and in the RTL, so about
                                     two fifths of each R2 channel is lost (long simulations of
                                     meters from the pins, RTL of commit 9728a47).
   Equivalence of the routed top     The sign-off command's register check misreads two
                                     ascending arrays of the channelizer (702 of 8,710
                                     registers), and the project's own proof of the routed top
                                     ended with 37,395 of 47,868 points undecided (run R8 top).
   DRC                               The kit's extra rules and density are not checked.
   Hand-off SPEF                     Nominal parasitics for every corner (section 9).
   Scan                              Capture and pattern coverage are not simulated.
   ================================  ============================================================
