=====================
ECO 1 (release 1.1)
=====================

ECO 1 changes how the partition ranks two R2 hits of equal correlation
metric M, and is applied to the routed databases of release 1.0.

In release 1.0 the low bits of hit_metric held 127 - abs(hit_offset). Near
the midpoint between two R2 sub-bands the offset estimate of both hits is
drawn toward 0 and often has the same magnitude, and the scheduler's merge
then kept the first hit to arrive. With seed 2 of the carrier sweep the merge
kept sub-band 1 of channel 4, 8 kHz from a meter at -15.5 kHz, which did not
track it, and released sub-band 0, 7 kHz from it, which gives the frame. In
release 1.1 an R2 hit is ranked by the mass of its bin profile, the sum over
the 24 offset bins of each bin's best metric (detector specification,
sections 6.2 and 7). N hits keep the offset rank.

The files are listed below.

.. table:: Files of ECO 1

   ================  ==========================================================
   File              Content
   ================  ==========================================================
   rtl.patch         u_pick (rtl/det_group/det_pick.sv): the profile mass of
                     each issue, its sum over the issues and the R2 rank
   bench.patch       the benches of release 1.1: vectors of the 1.1 models and
                     the partition bench's run of the lost meter
   eco_edit.tcl      the edit on a routed database: old logic out, new logic
                     in, placement beside the loads, scan, clock leaves,
                     repair of new cells only, incremental routes
   det_group.tcl     the partition's edit on its routed 1.0 database
   eco.mk            sources, synthesis, plan, edit, ECO stages, views and GDS
                     of both levels under build/eco1
   ================  ==========================================================

Release 1.2 is a new layout of the checkout's RTL, which carries the 1.1
function, so the build leaves these rules out. They and release/release.mk
run at commit 6a0bc7d, where the Makefile includes them. There ``make eco1``
builds the 1.0 databases if they are missing, applies the
patches to the copies of release 1.0's rtl/ and tests/ (build/release-1.0/src,
made from release/1.0.patch) under build/eco1/src, checks them against
release/1.1.sha256, synthesizes the
patched partition, writes the edit plan (scripts/eco_plan.py), runs the edit
and the ECO stage of both levels, and writes the views and the GDS of both.
``make signoff`` signs off release 1.1 with signoff/det_group_eco1.toml and
signoff/tralee_rx_eco1.toml, and runs the own checks on the ECO databases.
``make signoff-1.0`` signs off release 1.0 with its own configurations.

The top's logic and pins do not change. Its ECO is the ECO stage of the
routed 1.0 top on the partition's new views, and its GDS takes the
partition's new GDS.
