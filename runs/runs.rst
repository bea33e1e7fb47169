====
Runs
====

1. Table
========

Every run that decided something is listed below, with the stage it
reached. Timing is at the slow corner with ideal clocks, scan flops, clock
gates, the specification's uncertainty and 5% derate, after placement and
design repair and before hold repair, except for the routed partition (R4,
R6), which the sign-off command timed with extracted parasitics; its hold
figure is the fast corner's. Overflow is the global route's after repair
(the layer capacities are reduced, no edge is short of real tracks), DRC
the router's markers after detailed routing. R1 ran on the plan's outline,
R2 to R7 on the one derived from the first synthesis, R8 on the one derived
at RTL freeze (plan, section 10), and R9 and R10 on the same. From R7 on, setup and hold come from the
layout tool's timing of the extracted routes (R7) or from the sign-off
command (R8 to R10), in every mode and corner. n.r.: not reported.

.. table:: Runs

   ====  ==============  ==========  =======  =====================  =============  =========  =========  ====  ==============================
   Run   Commit          Level       Stage    WNS wide / nonly (ns)  TNS wide (ns)  Hold (ns)  Overflow   DRC   Area, utilization
   ====  ==============  ==========  =======  =====================  =============  =========  =========  ====  ==============================
   R1    (RTL of 00:43)  det_group   placed   +0.27 / +3.05          0              -0.22      n/a        n/a   49,244 cells synthesized; rows
                                                                                                                93.3% full
   R1                    tralee_rx   placed   -0.32 / +3.45          -4.04          -0.49      n/a        n/a   55,051 cells synthesized; die
                                                                                                                84.7%
   R2    f5c7d67         det_group   placed   +0.15 / +3.25          0              -0.05      n/a        n/a   34,446 cells synthesized;
                                                                                                                59.2%
   R2    f5c7d67         tralee_rx   placed   -1.21 / +1.81          -11.6          -0.60      n/a        n/a   die 55.1%
   R3    108ab77         det_group   placed   +0.52 / +3.21          0              -0.34      n/a        n/a   34,954 cells synthesized;
                                                                                                                2.339 mm2 core
   R3    108ab77         tralee_rx   placed   -0.17 / +2.62          -0.30          -0.54      n/a        n/a   56,235 cells synthesized; die
                                                                                                                55.8%
   R4    9eb8033         det_group   routed   +0.65 / n.r.           0              +0.081     27 tracks  0     45,396 cells; 59.9%; sign-off
                                                                                                                electrical failed (75 ports
                                                                                                                without buffer)
   R5    164e039         tralee_rx   placed   -0.42 / +3.09          -0.50          -0.56      n/a        n/a   54,738 cells synthesized; die
                                                                                                                54.0%
   R6    164e039         det_group   routed   +0.372 / +2.412        0              +0.084     25 tracks  0     44,176 cells; 61.4%; sign-off
                                                                                                                timing, electrical, routing,
                                                                                                                antenna pass
   R7    266e65c         det_group   routed   +0.513 / +2.553        0              +0.104     25 tracks  0     44,176 cells; 61.4%; flow
                                                                                                                timing; sign-off: all but
                                                                                                                structure pass, DRC stopped
   R7    266e65c         tralee_rx   routed   +0.498 / +2.702        0              +0.103     13 edges   0     flow timing; flat timing
                                                                                                                passes; start utilization
                                                                                                                52.4%
   R8    f2c81cd         det_group   routed   +0.273 / +2.313        0              +0.083     3 tracks   0     45,327 cells; 65.5%; sign-off
                                                                                                                PASS
   R8    f2c81cd         tralee_rx   routed   +0.031 / +2.585        0              +0.100     2 edges    0     64,712 cells; start 55.9%,
                                                                                                                routed 60.2%; sign-off
                                                                                                                OPEN (5 checks)
   R9    85e0cab         det_group   routed   +0.273 / +2.313        0              +0.083     3 tracks   0     unchanged from R8 (same DEF);
                                                                                                                sign-off PASS
   R9    85e0cab         tralee_rx   routed   +0.141 / +2.405        0              +0.093     3 edges    0     65,043 cells; sign-off
                                                                                                                FAIL (stale rows, record)
   R10   31fc99e         det_group   routed   +0.239 / +2.279        0              +0.086     3 edges    0     46,034 cells; 66.2%; sign-off
                                                                                                                all but record pass; ECO
                                                                                                                stage wrote the route through
   R10   31fc99e         tralee_rx   routed   +0.074 / +1.780        0              +0.084     2 edges    0     66,751 cells; start 56.4%,
                                                                                                                routed 60.7%; electrical,
                                                                                                                slack, goals pass; ECO stage
                                                                                                                wrote the route through
   R10c  28d7633         both        routed   as R10                 0              as R10     as R10     0     clean checkout, build/ empty,
                                                                                                                make -k signoff
                                                                                                                SIGNOFF_FLAGS=--record:
                                                                                                                SIGNOFF PASS at both levels
   R11   c06b3f4         det_group   ECO 1    +0.651 / +2.715        0              +0.062     n/a        0     ECO 1 on the routed R10
                                                                                                                partition: 436 cells added, 32
                                                                                                                removed, 0 moved; sign-off
                                                                                                                logic, timing, layout, decks
                                                                                                                pass
   R11   c06b3f4         tralee_rx   ECO 1    +0.090 / +1.780        0              +0.084     n/a        0     1.0 top on the ECO views,
                                                                                                                written through; sign-off
                                                                                                                timing passes
   R11c  2a48919         both        ECO 1    +0.651 / +0.093 (wide  0              +0.062 /   n/a        0     clean checkout, build/ empty,
                                              partition / top)                      +0.084                      make signoff: SIGNOFF PASS
                                                                                                                for det_group_eco1 and
                                                                                                                tralee_rx_eco1
   R12   d98bd0f         both        rebuilt  as R10c and R11c       0              as R10c    n/a        0     DEF and GDS of 1.0 and 1.1
                                                                                    and R11c                    equal R10c's and R11c's;
                                                                                                                1.0 SIGNOFF PASS again;
                                                                                                                power of every workload
   R13a  3a5e7b9         tralee_rx   routed   -0.195 / +1.826        -0.961         +0.114     n.r.       0     1.2 RTL; sign-off slack fails
                                                                                                                (9 endpoints, u_vit0 forward
                                                                                                                unit); partition as R13
   R13b  55a82a7         tralee_rx   routed   +0.296 / +2.204        0              +0.115     n.r.       0     top setup margins 0.6 / 0.2 /
                                                                                                                0.4 ns; sign-off physical and
                                                                                                                timing checks pass
   R13   d5ae0a4         both        routed   +0.237 / +2.277        0              +0.097 /   n.r.       0     clean checkout, build/ empty,
                                              (partition), +0.296 /                 +0.115                      make signoff: SIGNOFF PASS at
                                              +2.204 (top)                                                      both levels; flat timing
                                                                                                                fails on the s868 port
                                                                                                                registers (4.570 ns)
   R14   5faff85         tralee_rx   routed   +0.301 / +2.082        0              +0.110     n.r.       0     longer root chain; top SIGNOFF
                                                                                                                PASS, every own check of the
                                                                                                                top passes; release 1.2 with
                                                                                                                R13's partition
   R15   6a0bc7d         both        rebuilt  as R11c                0              as R11c    n/a        0     DEF and GDS of 1.1 equal
                                                                                                                R11c's; pins of 1.2 on the
                                                                                                                same edges, placed again
   ====  ==============  ==========  =======  =====================  =============  =========  =========  ====  ==============================

2. Records
==========

* r1_outline.rst: the plan's outline does not hold the synthesized design.
* r2_multiplier.rst: the channelizer multiply misses 8.68 ns after placement.
* r3_early.rst: the early sign-off checks of both placed levels.
* function.rst: benches, coverage and mutants under the sign-off command.
* r6_partition_route.rst: the routed partition under the sign-off command.
* r7_first_route.rst: both levels routed on the first outline, and what the
  flat timing, the scan simulation and the sign-off command found there.
* long_sim.rst: the long simulations of meters received from the pins.
* r8_outline.rst: the derived outline, both levels under the sign-off
  command and the own checks.
* r9_closure.rst: the top's crossings, the clk_ctl branch and the root
  chain.
* r10_switching.rst: source switching on the routed netlists of R10c.
* r11_eco1.rst: ECO 1, the profile rank of R2 hits, on the routed R10
  databases (det_group_eco1_cells.png shows its cells).
* r12_power.rst: both releases rebuilt from the checkout that carries 1.1,
  and the power of every workload on release 1.1 with its breakdown.
* r13_release.rst: release 1.2, a new layout of both levels, the top's
  setup margins, the release run and its pins against release 1.1.
* r10_closure.rst: both levels on the R2 sub-band RTL, with the test
  control trees, the partition clock leaves, the forwarded clock's branch,
  the finished equivalence proof of the top and the ECO stage.

The layout pictures det_group_place.png and tralee_rx_place.png are from R3,
det_group_route.png and tralee_rx_route.png show the routed levels of R13
(make route-picture).
The floorplan check was seen to fail on tests/cases/floorplan_bad (eight
faults, exit 1), and the equivalence check on a netlist with one AND changed
to OR (exit 1).

3. Clean-checkout run
=====================

Run R10c is ``make -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 28d7633 with build/ empty, eight threads (the default), on 15 cores.
It rebuilt both levels through the ECO stage in 16 minutes, with the same
DEF, netlists and GDS as R10, and took 7,245 s (2 h 1 min) in all. The
sign-off command ended as follows::

    SIGNOFF PASS det_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tralee_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are in signoff.csv (written by --record). The own checks of the
same run, each with its bad input, passed: model tests and the carrier
sweep, the clock unit's bench, the equivalence proof of the routed top
(EQUIVALENT, 2,473 compare points), flat timing, clock phases, layout, scan
shift, four-state and source switching. The long simulations failed in that
run because the committed cases were still those of the old models; with
the cases of commit dfe8758 they were run again in the same folder (make -k
-j4 long-sim, 6,325 s): all 19 runs passed and the bad input failed as it
must, so make long-sim ended with status 0.

After that run the release bars were run on the same folder at commit
3aa6708, whose design and configuration equal those of 28d7633 and whose
runs/signoff.csv holds the R10c figures (``signoff run signoff/LEVEL.toml
--release -j 6``, both levels side by side)::

    SIGNOFF PASS det_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tralee_rx: 31 passed; not applicable: frozen, rebuilt, faults

Run R11c is ``make signoff SIGNOFF_FLAGS=--record`` of release 1.1 in a
fresh clone of commit 2a48919 with build/ empty, eight threads, started at
10:48. It rebuilt release 1.0 of both levels, applied ECO 1 with the same
figures as R11 (436 cells added, 32 removed, 0 moved, the top written
through) and then ran the sign-off command on the ECO configurations, with
the own checks three at a time beside it. The sign-off command started 11
minutes after the run, and the configurations ended as follows, the
partition after 1,967 s and the top after 3,038 s more::

    SIGNOFF PASS det_group_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tralee_rx_eco1: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's frozen check found no change of ports, pins, pin order,
outline, placement or clock tree beyond the listed removals and new flops,
its goals read 436 cells added, 32 removed, 0 moved and 783 nets rerouted,
and it caught 29 of 30 and 20 of 20 drawn mutants (1 more proved equivalent
by the tool), with 98.76% of lines and 98.48% of branches covered. The top
caught 28 of 30 and 17 of 20 mutants on the patched RTL, with 96.78% and
95.94% covered, and its levels check read the partition's PASS on the same
GDS. The figures of both are in signoff.csv (written by --record).

.. table:: R11c figures against R10c

   ===============================  ===============  ===============
   Figure                           R10c (1.0)       R11c (1.1)
   ===============================  ===============  ===============
   Partition setup / hold (ns)      +0.239 / +0.086  +0.651 / +0.062
   Top setup / hold (ns)            +0.074 / +0.084  +0.093 / +0.084
   Partition synthesized cells      35,270           35,504
   Partition power, run detect      15.74            15.87
   (mW)
   Whole block power, peak          129.40           129.95
   workload, wide (mW)
   Top IR drop                      0.089%           0.089%
   ===============================  ===============  ===============

The own checks of R11c that had ended when this was written passed with
their bad inputs: the model tests (16 carrier sweeps, the lost meter at 80
dB-Hz, the 1.0 rank and the old channelizer split failing) and all 20 long
meter simulations (r2_wide_ch4_m15p5: 28 checks, 5 of 5 hits, its frame
record). The other own checks ran on the working build's ECO databases,
which equal the clean run's (same edit figures and sign-off figures), as
``make -k -j2`` of each check and its bad input at commit f7a24e0 (run R11,
2,094 s, exit 0): the routed top EQUIVALENT to the patched RTL, flat timing
(skew 0.609 ns slow and 0.248 ns fast, insertion 4.848 ns), clock phases
(4.3256 ns slow, 4.3354 ns fast), layout, scan shift of every chain,
four-state (no unknown control output), source switching (4.332 ns slow and
4.335 ns fast at the partition pins, 20 of 20 frames) and the clock unit's
bench. ``signoff run signoff/det_group_eco1.toml --release -j 3`` on the
working build at commit 39dc6f3, with the R11c figures in runs/signoff.csv,
gave::

    SIGNOFF PASS det_group_eco1: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/tralee_rx_eco1.toml --release -j 6`` in the
clean-checkout folder of R11c, beside its own checks, gave::

    SIGNOFF PASS tralee_rx_eco1: 31 passed; not applicable: frozen, rebuilt, faults

The run ended at 13:50 with status 0 after 10,882 s (181 min): ``sign-off
levels exit 0, own checks exit 0``. Its own checks repeated the figures of
R11 on the clean build (routed top EQUIVALENT, skew 0.609 and 0.248 ns,
insertion 4.832 ns, phases 4.3256 and 4.3354 ns, switching 4.332 and 4.336
ns at u_det0 in wide mode with 20 of 20 frames), each with its bad input.

