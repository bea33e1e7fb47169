.. ---------------------------------------------------------------------------
.. r9_closure.rst : top crossings, clock slew and root chain
.. ---------------------------------------------------------------------------

==========================================================
R9: top crossings, clk_ctl branch and root chain
==========================================================

Run R9 rebuilds the top of run R8 with three changes taken from its
sign-off report, on the same frozen RTL and outline. The partition is
unchanged: its flow reruns bit for bit (same DEF and views), its GDS is now
written without time stamps, and the sign-off command passes it again.

1. Causes and fixes
===================

The sign-off command had four crossing items open on the R8 top::

    fail unlisted/nonly: 2220 crossings with no [[crossing]] entry: u_clk.core_ready (clk_core)
         to u_regs.win_write (clk_ls), u_clk.divider (clk_core) to clk_ctl_out (clk_ls) ...
    fail synchroniser/u_clk.u_hs_arm.enable: in mode nonly, u_clk.u_hs_arm.toggle reaches
         scan_out[19], which is no flip-flop
    fail reset/rst_ls_n: ... stage 1 of 2 (u_clk.u_ls_rst.stage1) must feed one flip-flop of
         its own clock and nothing else, and feeds scan_lockup_2, u_clk.u_ls_rst.q
    fail reset/rst_core_n: ... stage 1 of 2 (u_clk.core_ready) must feed one flip-flop ...

The nonly SDC bounded the paths between clk_ls and clk_core and took them
out of hold, so the check took the two as unrelated, put the clk_core
registers in a domain of their own and the clk_ctl registers, generated
from clk_core, in clk_ls's. Both clocks come from the clk_ls pin in nonly,
and the 169 stage's root chain balances its registers to clk_core (flat
timing, section 4), so they are now timed together there. The flow's
timing of the routed R8 top with that SDC read hold +0.071 ns (fast) and
+0.084 ns (slow) in nonly before repair.

Chain 19 ended on the hs arm's toggle, and the 169 reset synchronizer's
first stage was the last flop of its clock group, in front of a lockup
latch. The stitching now puts the clk_core group last, ends every chain on
a clk_core flop (chain 0 takes 465 flops, chain 19 389) and never ends a
group on a synchronizer's first stage. core_ready is the fifth stage of the
core reset release and loads only while ctl_phase is low; the reset entry
now names the five stages and that enable.

The clocks check read 218.8 ps at the divider's clock pin (limit 150 ps):
the divider took clk_core from the root net, 700 um away. A first try
moved the divider and the bypass mux beside the root, which put the clk_ctl
registers at 5.21 ns, over the 5.1 ns insertion target. The divider now
sits beside the bypass mux, near the clk_ctl registers, and an
sg13g2_buf_8 beside the root drives both. The root net is then short, and
the tree no longer delays the rising edge at the partition pins: with the
three weak-strong inverter pairs of R8 and two more, the tree stage gave a
high phase of 4.40 ns and a low one of 4.28 ns (nominal, slow corner). The
root chain is therefore 27 plain pairs, chosen by the tree stage's
latencies (26 pairs put the 868 port registers at 4.71 ns, 27 at 4.82 ns).

The scan_mode slew at u_det3 was not mended: releasing the net's case
analysis ahead of the placement's design repair gave it no buffer tree.

2. Results
==========

The flow's timing of the routed top (layout tool, extracted) and the own
checks are listed below against R8.

.. table:: Routed top, R8 and R9

   ====================================  ================  ================
   Figure                                R8                R9
   ====================================  ================  ================
   Cells (routed top)                    64,712            65,043
   Setup wide, slow (flow)               +0.068 ns         +0.245 ns
   Hold, fast (flow, wide)               +0.101 ns         +0.114 ns
   Router markers, antenna faults        0, 0              0, 0
   clk_core skew, slow / fast            0.347 / 0.115 ns  0.277 / 0.138 ns
   Insertion, largest (slow)             4.863 ns          5.025 ns
   West s868 registers (slow)            4.73 to 4.80 ns   4.80 to 4.83 ns
   West s169 registers (slow)            4.82 to 4.83 ns   4.79 ns
   Scan chains (top), longest            434 flops         465 flops
   Pulse width at u_det pins, derated    4.29 ns (slow)    4.292 ns (slow,
                                                           u_det2), 4.328
                                                           ns (fast)
   ====================================  ================  ================

Nominal phases at the partition pins (mean of early and late arrival) are
4.335 ns high at u_det0, u_det1 and u_det3, and 4.305 ns at u_det2, whose
rising edge comes 35 ps later than at the others while its falling edge
does not. The derated pulse-width check therefore still reads 4.292 ns at
u_det2, and that row stays open.

The sign-off command ran once on each level. The partition passed::

    SIGNOFF PASS det_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's run ended::

    fail pending/*: nothing fails under the pending row tralee_rx:crossings: remove the row
    fail pending/*: nothing fails under the pending row tralee_rx:clocks: remove the row
    fail excepted_endpoints: 272, recorded as 364 (within 0.02)
    SIGNOFF FAIL tralee_rx (not signed off): 25 passed; failed: crossings, clocks, record;
      open: size, rtl, electrical

Every crossing item and every clock slew now passes (largest clock slew
119.4 ps), so the two rows were removed. The record check compares with
the R8 figures in signoff.csv, and the dropped nonly bound changed the
excepted endpoints, so a pending row stands until the next whole run is
recorded. The sign-off figures of the top are listed below.

.. table:: Sign-off figures of the top, R8 and R9

   ===============================  ===============  ===============
   Figure                           R8               R9
   ===============================  ===============  ===============
   Setup, wide, slow                +0.031 ns        +0.141 ns
   Setup, nonly, slow               +2.585 ns        +2.405 ns
   Hold, worst (fast)               +0.100 ns        +0.093 ns
   Clock slew, largest              218.8 ps         119.4 ps
   IR drop, VDD / VSS               0.050 / 0.057%   0.079 / 0.075%
   Pulse width at u_det pins, slow  3.69 ns slack    3.719 ns slack
   Excepted endpoints               364              272
   ===============================  ===============  ===============

The pulse-width item still takes the cell's limit at the partition pins, so
the pending row of the minimum phase keeps its 'tool:' reason. The
switching simulation on the R9 netlists passed, with 20 frames checked and
a least phase of 4.310 ns (u_det2, slow corner) and 4.327 ns (fast).

3. Not done
===========

* The scan_mode net has no buffer tree (electrical stays open).
* u_det2's late rising edge was not traced to its leaf.
* make signoff from a clean checkout was run on the R8 commit, not on R9
  (README).
