.. ---------------------------------------------------------------------------
.. r10_closure.rst : closure of both levels on the R2 sub-band RTL
.. ---------------------------------------------------------------------------

==========================================================
R10: closure of both levels on the R2 sub-band RTL
==========================================================

Run R10 rebuilds both levels from the RTL of commit 2f3fe0e, which moves the
R2 sub-bands to 40 kS/s, pairs R2 samples in the partition's front end and
merges hits by sub-band position (detector specification, sections 7 and
14; channelizer specification, section 2.3). The flow adds an ECO stage
behind the detailed route (plan, section 11), test control trees in the
top's placement, and equal leaves at the partition clock pins. Every layout
session ran with eight threads, and each stage was built once from the
synthesized netlists (commit 31fc99e for the flow). The ECO stage found no
violation at either level and wrote the routes through.

1. Electrical
=============

Sign-off read 2.578 ns of slew at u_det3/scan_mode in every mode of R9
(limit 2.498 ns). scan_mode and scan_en are constant in every mode, so the
repairs behind the clock tree never buffer them. Each now gets a tree of
its own in the placement stage, ahead of the clock tree. The nets keep no
buffer of synthesis, a buffer beside each partition pin serves that pin
alone, levels of buffers take at most eight loads each, and repeaters no
more than 600 um apart join the root to the south port. Each buffer is
sized by the span of its net.

.. table:: Test control trees, R10

   =========  ======  ==========  =======
   Control    Levels  Repeaters   Buffers
   =========  ======  ==========  =======
   scan_mode  2       2           18
   scan_en    4       3           1,248
   =========  ======  ==========  =======

The top's electrical check passed 28 of 28 items in R10. Its pending row
is removed.

2. Clock
========

In R9 u_det2's pin had an sg13g2_buf_4 leaf 28 um away and the other pins
an sg13g2_buf_8 about 85 um away. sg13g2_buf_4 delays a rising edge 20 to
30 ps more than a falling one at the slow corner, so u_det2's high phase
read 4.292 ns. Every partition pin now gets the same sg13g2_buf_8 leaf,
25 um west of the pin, driving that pin alone. The clock unit's kit cells
keep the sizes of the RTL (the tree and repairs had made five smaller in
R9), and each mux arm's enable gets a buffer beside its gate, because a
0.2 ns enable edge widened the spread of early and late clock edges by some
25 ps. clk_core_out no longer hangs on a leaf of the register tree: a small
buffer on the root net feeds sg13g2_buf_16 repeaters to the north port and
an sg13g2_buf_8 drives the port. The root chains are sized from the tree
stage's latencies, 25 pairs for clk_core and 26 for the 169 stage.

The own check ``make min-phase`` reads the derated phases (5% derate, one
session for each mode and corner, routed extraction) and the duty-cycle
distortion of each section of the clock path in wide mode.

.. table:: Shortest derated phases, wide mode (ns)

   ==============  ============  ============  =============  =============
   Pin             R9 slow       R9 fast       R10 slow       R10 fast
   ==============  ============  ============  =============  =============
   u_det0          4.323 (high)  4.331 (low)   4.3256 (high)  4.3378 (high)
   u_det1          4.323 (high)  4.331 (low)   4.3256 (high)  4.3378 (high)
   u_det2          4.292 (high)  4.328 (high)  4.3303 (high)  4.3390 (low)
   u_det3          4.323 (high)  4.331 (low)   4.3304 (high)  4.3390 (low)
   clk_core_out    4.217 (high)  4.305 (high)  4.3381 (high)  4.3354 (low)
   ==============  ============  ============  =============  =============

In nonly every phase is 6.49 ns or more. The change of the high phase
along the clock path in R10 is listed below, as the falling edge's delay
less the rising edge's, from late arrivals. The root chain is held to the
40 ps duty budget (architecture, section 2).

.. table:: High-phase change along the clock path, R10 (ps)

   ==================================  =======  =======
   Section                             Slow     Fast
   ==================================  =======  =======
   clk_hs pin to root (muxes)          -7.5     -0.8
   Root chain, 25 pairs                +5.3     +0.5
   Root to u_det0 and u_det1           -9.1     -0.9
   Root to u_det2 and u_det3           -4.4     +1.3
   clk_hs pin to clk_core_out          +1.1     +4.5
   ==================================  =======  =======

The check fails on its bad inputs: a rising edge held back 0.15 ns at
u_det2 (``FAIL high phase of 4.1733 ns at u_det2/clk_core``), one held back
50 ps inside the root chain (``FAIL root chain changes the high phase by
+57.7 ps, over 40 ps``), and missing parasitics. The sign-off command's
pulse-width items take the cell's limit at the partition pins, so the own
check stands in for the 4.3 ns limit (pending row
min_phase_partition_pins).

3. Logic
========

The sign-off command's rtl check of the top read 302 registers as
different, all in the two chan_mac instances, and 695 as unmatched, in
u_sched, u_chan_a, u_chan_b and u_chan_out. Its RTL reader flattens the
ascending arrays of chan_mac and the scheduler with the last element at
bit 0. The own proof of R9 ended with no answer, for two reasons: the
scheduler reads a few arrays past their ends, where the RTL gives x, and
with the clock roots left in the search found no relation between the
registers. The proof now cuts the clk_core and clk_ctl roots into compared
outputs with free clocks behind them, counts the RTL's unknowns as
don't-care and leaves mode_nonly free. On the routed top of R10 it ends
EQUIVALENT in 121 s, with all 2,473 compare points (81 outputs and 2,392
pins of the nine boxes) compared, and its bad input (one
AND gate of u_chan_a.u_mac turned into OR) ends with the difference at that
gate. The five modules stand under [[retimed]] in the top's configuration
(tools/README.rst, section 5).

4. Crossings
============

The top's crossings check found the two mux arm enables reaching the
asynchronous clear of the clk_ctl divider::

    fail unlisted/wide: 2 crossings with no [[crossing]] entry: u_clk.u_ls_arm.enable (clk_ls)
         to u_clk.divider (clk_hs)

The clear (clocking specification, section 10) asserts only with both arms
closed and is released half a source period before the first clk_core
edge. It stands under a crossing entry of scheme "other", which the check
takes on its reason, and the clock unit's bench asserts both conditions
(``make unit-clk``: 108 releases checked, shortest lead 4.340 ns from the
clk_hs arm and 6.510 ns from the clk_ls arm; ``make unit-clk-bad`` fails on
a forced clear).

5. Timing and goals
===================

The sign-off command's figures of R10 are listed below. Setup is the slow
corner's, hold the fast corner's, each in every mode.

.. table:: Sign-off figures, R10

   ====================================  ================  ================
   Figure                                det_group         tralee_rx
   ====================================  ================  ================
   Cells synthesized                     35,270            54,689
   Setup wide / nonly / shift (ns)       +0.239 / +2.279   +0.074 / +1.780
                                         / +14.96          / +12.17
   Hold, fast (ns)                       +0.086            +0.084
   Die area (um2)                        2,148,420         12,128,350
   Die aspect ratio                      n/a               1.2995
   Router markers                        0                 0
   Power (mW)                            15.74             66.46
   Static IR drop                        0.025%            0.089%
   ====================================  ================  ================

Both die goals pass (tralee_rx at most 12,128,400 um2 and an aspect ratio
of 1.25 to 1.35, det_group at most 2,148,500 um2). The flat timing of the
routed die passes in both functional modes.

.. table:: Flat timing, R10

   ====================================  ================  ================
   Figure                                Slow              Fast
   ====================================  ================  ================
   clk_core skew                         0.364 ns          0.133 ns
   Insertion, largest                    4.828 ns          2.131 ns
   West s868 registers                   4.670 to 4.735    n/a
   West s169 registers                   4.739 to 4.763    n/a
   clk_core_out lead                     +0.106 ns         -0.024 ns
   ====================================  ================  ================

The layout check read channels of 30 um and a starting utilization of
56.4% (target 56%, 55.5 to 56.5).

6. Not done
===========

* The first whole sign-off run of R10 was made from the working tree with
  the figures of R8 and R9 still in runs/signoff.csv and the partition's
  run not yet passed when the top read it, and the top's DRC ran out of
  memory beside a second build. Its other checks passed. The recorded
  figures and verdicts come from the clean-checkout run (runs/runs.rst).
* The kit's extra DRC rules and density are not checked at either level.
