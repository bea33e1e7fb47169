.. ---------------------------------------------------------------------------
.. r7_first_route.rst : both levels routed on the first derived outline
.. ---------------------------------------------------------------------------

==============================================
R7: both levels routed on the first outline
==============================================

Run R7 took both levels through clock trees, global and detailed routing and
GDS on the outline of 4,120 x 3,140 um (plan, section 5 before RTL freeze),
at commits ac4d3ad to 266e65c. Each finding below changed the flow or the
RTL before the next run.

1. Top global route
===================

The first global route of the top left 23,292 tracks of overflow on 13,886
gcell edges and a setup miss of 3.5 ns. The congestion map showed the
overflow along the strip at the heights of the five SRAMs, which then stood
in a column at the strip's east side. Each SRAM blocks Metal1 to Metal4
over 685 to 703 um of the strip's 990, so every unit-to-partition wire had
to pass a 290 um corridor, and u_chan_b stood in front of u_det0's pins.
Lighter global-route easing and a placement density of 0.50 with
routability-driven placement left 1,371 tracks. The SRAMs then moved into
two stacks at the strip's ends, facing pairs mirrored across a shared
channel, and the overflow fell to 13 gcell edges over the eased capacity,
none over the real one.

.. table:: Top global route

   ===============================  =================  ===============
   Floorplan                        Overflow (tracks)  WNS wide (ns)
   ===============================  =================  ===============
   SRAM column, easing 0.65/0.5     23,292             -3.50
   Same, easing 0.15/0.15/0.05      1,371              -4.02
   Density 0.50, routability        1,226              -4.25
   SRAM stacks at the ends          13 (eased only)    0.00
   ===============================  =================  ===============

2. Core reset
=============

With the congestion gone the worst path was the release of the core reset,
u_clk.core_ready to RESET_B pins across the strip: 25 repair buffers in a
row, 7 ns and a slew of 1.2 ns. The reset net (2,809 pins) is now kept whole
through the timing-driven placement and gets a balanced tree of its own.

3. Insertion, clk_ctl and duty
==============================

The trees alone reached the registers at about 3.2 ns (slow corner), and
the west port registers must see 4.6 to 5.1 ns (clocking specification,
section 9). Chains of inverter pairs after the clk_core and 169 stage roots
make up the difference. The flat timing of the routed die then showed the
clk_ctl registers at 6.5 to 6.7 ns, behind a divider clocked from a
clk_core leaf: the divider now takes clk_core at the root of its tree. The
pulse-width check at the partition pins read 4.298 ns against 4.3, because
the tree's buffers delay the rising edge by 40 ps more than the falling one;
three pairs of an sg13g2_inv_1 and an sg13g2_inv_4 in the root chain offset
it.

.. table:: Clock figures of the routed top, slow corner

   ======================================  ===============  ===============  ===========
   Figure                                  First route      End of R7        Limit
   ======================================  ===============  ===============  ===========
   Insertion, worst register (ns)          6.71 (clk_ctl)   4.94             5.1
   West port registers (ns)                4.43 to 4.48     4.80 to 4.87     4.6 to 5.1
   clk_core skew (ns)                      0.204            0.240            0.7
   High phase at partition pins (ns)       4.298            4.33             4.3
   ======================================  ===============  ===============  ===========

4. Shift and scan
=================

Shift-mode hold failed by 4.4 ns at the top between the mux arms, the 169
stage and clk_core, whose clk_scan paths differ by the root chains. Delay
cells on clk_scan into the arms' and the 169 stage's test muxes level them,
and the repairs behind the tree now time wide, nonly and shift at once. The
scan shift simulation of the routed top then lost chain 19: the mux arms'
reset synchronizers followed the shifted data. The RTL holds them inactive
in shift since commit 9728a47.

5. Sign-off of the partition
============================

The sign-off command's whole run on the routed partition passed every check
it finished (timing in all modes and corners, electrical, routing, antenna,
LVS, equivalence, power, IR, bench on the netlist, coverage and mutants)
but structure, which named rel_words[8] as an unread input. That bit is now
listed with its reason. The DRC with the kit's extra rules, which run on one
core, had not finished after 95 minutes and the run was stopped.

6. Outline
==========

The layout check read a starting utilization of 52.4% against the
specification's 56%. The outline was derived again from the frozen RTL's
areas (plan, section 10), which is run R8.
