=======================================
R11: ECO 1, the profile rank of R2 hits
=======================================

1. Cause
========

With seed 2 the carrier sweep of release 1.0 lost the R2 meter of channel 4
at -15.5 kHz, at 57 dB-Hz and at 70 and 80 dB-Hz as well. Sub-bands 0 and 1
both found it with M = 24 and offset estimates of +64 and -64, so the two
hit metrics were equal (0x183F), and the scheduler's merge kept the first to
arrive, sub-band 1. That sub-band lies 8 kHz from the carrier and its frame
fails. The dumps of the sweep show why no rank in the 1.0 hit record could
do better: the offset estimate is quantized by the history's 1.25 kHz steps
and drawn toward 0 near the sub-band edge, and the RSSI of the two
sub-bands is equal within one unit (126 against 127 at 57 dB-Hz, 162 and
162 at 70 dB-Hz). The profile of the strobe's metrics over the 24 offset
bins does tell the two apart, because the bins next to the full-agreement
region still hold part of the inner tone (the detector specification,
section 7, gives the case). Of the tied pairs with different carrier
distances in the sweep dumps of seeds 1 and 2, the profile mass ranked the
nearer sub-band first in 24 of 24 at 57 dB-Hz and in 20 of 22 at 70 dB-Hz
(the other 2 equal), against 4 and 1 for the RSSI.

The sweep now merges hits as the scheduler model does, in the channelizer's
order, instead of taking the best of a channel's four hits. Its figures
before and after the change are listed below (make model-test's sweeps,
eight seeds, R2 at 57 and N at 46 dB-Hz, and both at 70 dB-Hz).

.. table:: Carrier sweeps, 1,366 meter offsets a sweep

   ===========  =====================================  ============================
   Level        1.0 rank (``--rank offset``)           1.1 rank (profile)
   ===========  =====================================  ============================
   57/46 dB-Hz  1 miss: seed 2, R2 channel 4,          none
                -15.5 kHz
   70 dB-Hz     2 misses: seed 2, channel 4, and       none
                seed 5, channel 7, both at -15.5 kHz
   ===========  =====================================  ============================

Each miss is a tie of M = 24 with offsets +64 and -64 in sub-bands 0 and 1,
where the merge kept sub-band 1. The seed 2 case at 80 dB-Hz is a model test
of its own, and the 1.0 rank fails it (make model-test-bad). The independent
review of the rule (design review, section 5) ran 60 seeds at 57 dB-Hz and
found 4 meters of 5,880 still lost with the profile rank, against 11 with
the 1.0 rank: there the nearer sub-band, 7 kHz off, is kept and does not
track. That loss stays listed in signoff/pending.

2. Fix and ECO
==============

The RTL patch (eco/rtl.patch) changes u_pick alone: each issue's mass is the
sum of the best metric of each bin over its four timing phases, it is
registered, and the last issue's mass is added to the sum of the others in
the decide cycle, so the hit leaves in the same cycle as before. A first
version that added the mass in the issue cycle and took the maximum of the
four phases as a chain missed setup by 0.44 to 0.51 ns after the edit; the
registered mass and a tree of maxima left +0.72 ns.

``make eco1`` ran the edit on the routed 1.0 partition (run R11, build of
commit c06b3f4; the ECO's files are the same at e411080). scripts/eco_plan.py
found 7 changed registers (u_pick.hit_metric[6:0]) and 20 new ones, took 242
cells of new logic and reused 62 nets of the routed design. The figures of
the edit and of the sign-off command's frozen check are listed below.

.. table:: ECO 1 of the partition

   =============================  =============  ===========
   Figure                         Target         R11
   =============================  =============  ===========
   Cells added (logic, flops,     600 at most    436
   buffers and sizes of repair)
   Cells removed                  64 at most     32
   Cells of the start moved       0              0
   Nets rerouted                  1,000 at most  783
   Longest scan chain             500 flops      456
   Router markers                 0              0
   =============================  =============  ===========

The 20 new flops joined the chain behind u_pick.decide and the nearest
clk_core leaves with room under the fanout limit of 8. The ECO stage timed
the edit at both corners and found nothing to repair (slow setup +0.723 ns,
fast hold +0.079 ns), so it wrote the edit through. The top's ECO stage,
timed on the partition's new views, found no violation either and wrote the
1.0 top through; its DEF equals 1.0's.

3. Sign-off figures
===================

The sign-off command was run on the working build before the release run,
on the partition's ECO configuration without the function group
(``--only logic,timing,layout,decks``) and on the top's with ``--only
frozen,timing``. Every check that ran passed but power and ir, whose
workload still used the 1.0 vectors before the bench patch; the bench
patch's partition bench then passed 14 of 14 items. The slack of every mode
and corner is listed below beside R10c.

.. table:: Worst slack by mode and corner (ns)

   ================  ==============  ==============  ==============  ==============
   Mode, corner      det_group R10c  det_group R11   tralee_rx R10c  tralee_rx R11
   ================  ==============  ==============  ==============  ==============
   wide setup slow   +0.239          +0.651          +0.074          +0.090
   wide hold slow    +0.329          +0.307          +0.284          +0.284
   wide setup fast   +2.748          +2.867          +2.549          +2.549
   wide hold fast    +0.086          +0.062          +0.084          +0.084
   nonly setup slow  +2.279          +2.715          +1.780          +1.780
   nonly hold fast   +0.086          +0.062          +0.084          +0.084
   shift setup slow  +14.959         +15.395         +12.174         +12.174
   shift hold fast   +0.086          +0.062          +0.084          +0.084
   ================  ==============  ==============  ==============  ==============

The partition's worst fast hold falls by 24 ps, to +0.062 ns, and its port
paths gain setup where the incremental routes took other tracks. The top's
worst setup path is still the core reset release into the partitions, and it
gains 16 ps on the new views, so the reset distribution needed no change.
The pulse-width items at the partition pins still take the cell's limit in
signoff 1.6d (3.7017 ns of slack at u_det1/clk_core, wide, slow), so the own
phase check keeps standing in.

4. Benches and long run
=======================

The partition bench's run rank feeds the channelizer model's samples of the
lost meter's two sub-bands into slots 4 and 5. It passes on the patched RTL
and fails on 1.0::

    BENCH FAIL rank: hit slot 4 index 575 metric 6207 offset 64 rssi 187 replay 0,
        model slot 4 index 575 metric 6203 offset 64 rssi 187 replay 0
    slot 4 hit_metric 0x183f is not above slot 5 hit_metric 0x183f

The long run r2_wide_ch4_m15p5 (channel 4, -15.5 kHz, wide mode, 80 dB-Hz,
L = 9) gives its frame on the patched RTL (1,356 s) and loses it on the 1.0
RTL, where both hits carry 0x183F and the frame record is missing.

5. Flat clk_core skew after ECO 1
=================================

ECO 1 raised the flat clk_core skew at the slow corner from 0.364 ns (R10c)
to 0.609 ns (R11c) in wide and nonly, and at the fast corner to 0.248 ns.
Every figure stays under the 0.7 ns limit, but the slow-corner margin fell
from 0.336 to 0.091 ns. The top's netlist and parasitics are the same in
both releases, so the whole change comes from the partition. The endpoints
that set the spread at the slow corner in wide mode are listed below, with
their depth in clock cells from the partition pin. The per-sink latencies
were taken again with the flat check's loading, in wide mode at the slow
corner only; the other corners and modes are R11c's own reports.

.. table:: Endpoints of the flat clk_core insertion, slow corner, wide

   =======  =========================================  =====  =========
   Release  Endpoint                                   Depth  Insertion
   =======  =========================================  =====  =========
   1.0 min  u_det3/u_pool.g_sram[1].u_sram.u_macro     9      4.464 ns
            A_CLK
   1.0 max  u_sched.stage_rssi[25] and [29] CLK (top)  top    4.828 ns
   1.1 min  u_det3/u_pick.mass_sum[2] CLK               7      4.223 ns
   1.1 max  u_det1/u_pool.last_page[88] and [89] CLK   10     4.832 ns
   =======  =========================================  =====  =========

The minimum moved because of the ECO's choice of leaf. The edit took any
clk_core leaf buffer with fewer than 8 loads, and 272 of the partition's
282 such buffers drive only clock gates and buffers, while the 10 that
drive flops lie at least 475 um from u_pick. All 9 buffers that the edit
picked (leaves 144, 149, 166, 167, 168, 170, 171, 180 and 183) were of the
first kind, so the 20 new flops of each partition sit two levels above
every other sink, skip a gate and its buffer, and arrive at 4.223 to 4.414
ns, against 4.569 ns for their mate u_pick.decide. clkbuf_leaf_149_clk_core/X
is at 4.2185 ns and mass_sum[2] at 4.2227 ns. Without the new flops the
1.1 skew would be 0.352 ns, so this accounts for 0.257 ns of the growth.
The new flops also doubled the load of the chosen buffers (leaf 144 from
18.8 to 38.2 fF, leaf 171 from 14.4 to 29.2 fF, 64 to 166 um of wire),
which delayed the sinks already below them by 25 to 62 ps
(u_hist.history[8] among them).

The maximum moved by coupling. No clock trunk wire was rerouted, but new ECO
wires run beside them: clknet_1_0_0_clk_core gained 7.9 fF net (21.5 fF of
coupling to new nets), its buffer's output slew rose from 103 to 109 ps, the
partition's whole tree moved 13 to 15 ps later, and u_pool.last_page[89]
moved 30 ps, past the top's latest sink. That adds only 4 ps to the skew.

Release 1.1 stays as released. For later ECOs the procedure (specification,
section 12) now takes a leaf only if every load is a register or SRAM clock
pin at the mate's depth, its slow-corner latency is within 30 ps of the
mate's (the 1.0 sinks' standard deviation is 29 ps), the new flop lies
within 50 um and the added load moves the leaf by at most 10 ps (about
1.6 ps/fF on buf_4, 1.0 on buf_8, 0.7 on buf_16). Where no leaf qualifies,
as here, a copy of the mate's leaf buffer joins the mate leaf's driver net
with at most 8 new flops. An unrouted estimate on the ECO database with
three such copies put the new flops 23 to 34 ps before the mate and the
partition's skew at 0.274 ns, against 0.507 ns on the same basis with the
ECO's leaves. The flat check should then fail on a new flop outside the
range of the start's sinks. The fast-corner hold of the partition fell from
+0.086 to +0.062 ns in R11c, and whether the early new flops cause it was
not traced.

6. Partition timing views, one corner a session
===============================================

The partition's timing views are written one corner a session (make writes
each with CORNERS set to that corner alone, flow/det_group/abstract.tcl),
since with several corners loaded the fast view would carry the slow
corner's clock-to-output and hide hold misses at the top. The views of
ECO 1 that R11c's top was timed on were read again: the 364 rising-edge
output arcs give cell_rise values of 1.019 to 2.630 ns in the fast view,
1.519 to 3.961 ns in the typical view and 2.375 to 6.139 ns in the slow
view, so each view carries its own corner's delays.
