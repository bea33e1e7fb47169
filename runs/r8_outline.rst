.. ---------------------------------------------------------------------------
.. r8_outline.rst : derived outline and first sign-off of both levels
.. ---------------------------------------------------------------------------

==========================================================
R8: derived outline, sign-off of both levels
==========================================================

Run R8 builds both levels of the frozen RTL (commit 9728a47) on the outline
derived at RTL freeze (plan, section 10), with the flow of commit f2c81cd:
die 3,970 x 3,055 um, partitions 2,935 x 732 um. Both levels route with no
router marker, and the sign-off command ran once on each, the partition
first. The partition is signed off; the top is not.

1. Layout
=========

The table below gives the layout tool's own figures of the routed levels,
timed on its extraction, one session for each mode and corner.

.. table:: Routed levels, layout tool's timing

   ==========  =========  =============  =============  =============  ==========  ===========  ======
   Level       Cells      Setup wide     Setup nonly    Setup shift    Hold fast   Overflow     DRC
   ==========  =========  =============  =============  =============  ==========  ===========  ======
   det_group   45,327     +0.490 ns      +2.530 ns      +15.21 ns      +0.090 ns   3 tracks     0
   tralee_rx   64,712     +0.068 ns      +2.627 ns      +14.28 ns      +0.101 ns   2 edges      0
   ==========  =========  =============  =============  =============  ==========  ===========  ======

Overflow counts the global route's excess over its eased capacity; no edge
is short of real tracks.

2. Sign-off
===========

The partition passed every check of the sign-off command::

    SIGNOFF PASS det_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.2731 hold_slack_ns=0.082568 power_mw=16.71 synth_cells=34951

Its worst setup is the pool's read data to pg_rsp_data[54] (output budget,
wide, slow corner), its worst hold smp_q[10] into the capture register (fast
corner). Static IR drop is 0.027% on VDD and 0.019% on VSS, fed at the
partition's TopMetal1 pins. The kit's DRC ran without its extra rules, as
at a release (see the configuration).

The top's run, with the partition's views and GDS, ended as follows::

    SIGNOFF OPEN tralee_rx (not signed off): 25 passed; open: size, rtl, crossings, clocks, electrical
    figures: setup_slack_ns=0.030681 hold_slack_ns=0.10017 power_mw=64.93 synth_cells=54712

Setup, hold, recovery, removal and gating pass in every mode and corner;
the worst setup is u_sched's page-port arbiter (+0.031 ns, wide, slow),
the worst hold a scan path in u_vit1 (+0.100 ns, shift, fast). The failing
checks and their counts are listed below, each with its row in
signoff/pending.

.. table:: Open sign-off items of the top

   ===========  ==================================================================  =========
   Check        Failing items                                                       Count
   ===========  ==================================================================  =========
   crossings    unlisted crossings in nonly (clk_ctl registers placed in clk_ls's   4 items
                domain), the arm toggle and the 169 reset synchronizer's first
                stage feeding lockup latches, core_ready taken as a first stage
   electrical   slew at u_det3/scan_mode and its diode, 2.545 ns against 2.498 ns   3 (modes)
   clocks       slew at the clk_ctl divider's clock pin, 218.8 ps against 150 ps    3 (modes)
                at the typical corner
   rtl          702 channelizer registers not proved equal to the RTL               1 item
   size         51,047 logic cells against 48,000                                   1 (open)
   ===========  ==================================================================  =========

3. Own checks
=============

Every own check passes on R8 (check document, section 1): clk_core skew
0.347 ns and insertion 4.88 ns at the slow corner, west port registers 4.73
to 4.83 ns, channels 30 um, starting utilization 55.9%, all 100 top chains
and 20 partition chains flushed, no unknown value after reset in three
four-state runs, and 20 switches each way with the least phase at the
partition pins 4.305 ns (slow) and 4.325 ns (fast) and all 20 frames equal
to the model. Each bad input failed as expected. The long simulations ran
on the RTL of the freeze and pass in all four runs.

4. Not done
===========

The kit's extra DRC rules and the density rules were not run. ``make
signoff`` was not run from a clean checkout in one piece: its parts (route,
GDS, both sign-off runs, every own check) ran one by one on this commit.
CI (``.ci/run``, which calls ``make ci``) passed from a fresh clone of
commit 04572ab with an empty HOME in 35 minutes, and its routed die gave the
same flat-timing figures (skew 0.347 ns, insertion 4.863 ns at the slow
corner) and the same starting utilization (55.9%) as R8.
A scan_mode tree that would close the electrical item moved the clock tree
and cost 40 ps of high phase at the partition pins, so it was taken back
for this run (commit f2c81cd).
