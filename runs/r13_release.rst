.. ---------------------------------------------------------------------------
.. r13_release.rst : release 1.2, a new layout of both levels
.. ---------------------------------------------------------------------------

=================================================
R13: release 1.2, a new layout of both levels
=================================================

1. First layout of the mended RTL (R13a)
========================================

The RTL of commit 3a5e7b9 (the scheduler's record length, the core reset's
clear of the 169 write side and the removed mode synchronizer) was laid
out from synthesis through the ECO stage in a working build (eight
threads, 7 min). The partition's DEF and GDS equal those of the layout of
commit 6a0bc7d's RTL, whose partition is the same. The top routed with
+0.093 ns of setup slack on the flow's nominal extraction, and the ECO
stage wrote it through. The sign-off command's slack check failed on it::

    FAIL  slack        77 of 78 items passed, 437 s
            fail setup/wide/slow_1p08V_125C: -0.19494 ns (at least 0),
            u_vit0.u_forward.bm_valid$_DFFE_PP0P_/Q to u_vit0.u_forward.next[31][7]$_DFFE_PP_/D;
            9 of 18453 endpoints miss, by 0.9612 ns in all

The failing paths run through the forward unit's path-metric logic, whose
long nets on weak drivers (an inv_1 into 114 fF, 1.06 ns) the flow's
extraction reads lighter than the sign-off command's maximum RC. Timed
endpoint by endpoint, the command read the top's slowest paths 0.19 to
0.33 ns later than the flow. The global routes had already ended at -0.15
ns after the tree's repair to a margin of 0.05 ns.

.. table:: Flow and sign-off slack of the failing endpoints, R13a (ns)

   ==========================================  ======  ========  =====
   Endpoint                                    Flow    Sign-off  Gap
   ==========================================  ======  ========  =====
   u_vit0.u_forward.next[31][7]                +0.132  -0.195    0.327
   u_vit0.u_forward.next[31][5]                +0.145  -0.182    0.327
   u_vit0.u_forward.next[23][7]                +0.144  -0.180    0.325
   u_vit0.u_forward.next[23][5]                +0.149  -0.175    0.324
   u_sched.u_arbiter.out_addr[13]              +0.104  -0.088    0.192
   ==========================================  ======  ========  =====

An ECO with a setup margin of 0.4 ns on the routed R13a top found 102
endpoints below it and resized cells on 143 nets. The incremental detailed
route of those nets stopped at 246 violations over the SRAMs (TopMetal1
more nets than tracks), three more calls left 245 and 260, and only a route
of all 65,748 nets on the global routes closed with none. The sizing raised
the flow's slack to +0.157 ns only and left 9 slew violations, so the fix
was taken earlier in the flow.

2. Margins (R13b)
=================

The top's repair behind the tree now aims at 0.6 ns and the repair on the
global routes at 0.2 ns; the ECO stage holds the top to 0.4 ns and routes
the die again where the touched nets do not close (commit 55a82a7). The
partition keeps its settings, and its stages gave the same database.

.. table:: Top timing by stage, slow corner, flow's own estimates (ns)

   ===================================  ===============  ===============
   Figure                               R13a             R13b
   ===================================  ===============  ===============
   WNS after the tree's repair          0.00             0.00
   WNS on the global routes, before     -1.46            -0.81
   repair
   WNS on the global routes, after      -0.15            0.00
   repair
   Routed setup slack (extracted)       +0.093           +0.429
   Routed hold slack, slow / fast       +0.306 / +0.097  +0.319 / +0.103
   ECO stage                            wrote through    wrote through
   ===================================  ===============  ===============

On R13b the sign-off command passed every check it could judge without the
partition's run (size, structure, placement, crossings, antenna, equiv,
grid, parasitics, electrical, slack, corners, macros, routing, exceptions,
clocks, constrained, sdc), with setup and hold met in every mode and
corner.

3. Release run (R13)
====================

Run R13 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with
build/ empty, eight threads, on 15 cores. The clone was made at commit
55a82a7 and ``make gds`` built both levels there; it was then updated to
commit d5ae0a4, whose changes since are the forwarded-pin exemption of the
floorplan's constraint check (99a321c), the benches, models, cases and
documents. The layout stages' content stamps did not change, and the top's
DEF and GDS equal R13b's. The sign-off command ended as follows, the
partition after 2,372 s and the top after 2,935 s more::

    SIGNOFF PASS det_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tralee_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition caught 29 of 30 and 20 of 20 drawn mutants (1 more proved
equivalent by the command), with 98.76% of lines and 98.48% of branches
covered; its setup slack is +0.237 ns (wide, slow) and its hold slack
+0.097 ns (fast). The top caught 30 of 30 and 17 of 20 (survivors 91, 104
and 108, the same drawn mutants as before), with 97.35% and 96.57%
covered.

The own checks beside it passed where they ended: the model tests (16
carrier sweeps, the lost meter, both bad inputs), the clock unit's bench
and its bad input, the register check (0 registers removed whole at either
level), all 20 long meter simulations and their bad input, the routed
top's equivalence proof (EQUIVALENT), the clock phases (4.3343 ns, wide,
fast corner), the layout check (channels of 30 um), scan shift of every
chain and the four-state runs. The flat timing check failed at the slow
corner in both functional modes, on the west port registers of the 868
stream alone::

    west_s868_min_ns                      4.570  u_clk.u_ready_sync.q$_DFF_PN0_/CLK
    west_s868_max_ns                      4.602  u_in868.main_data[21]$_DFFE_PP_/CLK
    FAIL s868 port registers at 4.570 to 4.602 ns, outside 4.6 to 5.1 ns

Its slack, leads and skew passed: setup +0.429 ns and hold +0.192 ns
(wide, slow), leads of +0.069 ns (clk_core_out) and -0.222 ns (clk_ctl_out)
inside windows of -0.749 to +0.471 ns and -0.681 to +0.539 ns, clk_core skew
0.405 ns and largest insertion 4.837 ns. The run was stopped during the
switching simulation. The tree stage had given the s868 chain 24 inverter
pairs toward 4.9 ns, and the extracted routes came 0.33 ns earlier than
its estimate, so the chain now aims at 5.0 ns (commit 5faff85).

4. Top with the longer root chain (R14)
=======================================

Commit 5faff85 aims the root chains 0.1 ns later at the tree stage. In
the folder of R13, updated to that commit, ``make gds`` rebuilt the top from
its tree stage (6 min): the chains took 26 pairs each (24 and 25 in R13),
the routed top read +0.243 ns of setup on the flow's extraction, and the
ECO stage resized cells on 27 nets for the 7 endpoints under its 0.4 ns
margin, whose route closed at once. The partition's stages did not run
again. The top's configuration then ran alone, ``signoff run
signoff/tralee_rx.toml -j 8 --record``, and beside it ``make -k -j3`` of
every own check that reads the top's layout, with their bad inputs. The
partition's sign-off and the own checks of the RTL alone (model tests,
clock unit, register check, long simulations, four-state runs on the
synthesized netlists) are R13's, on the same partition GDS and RTL::

    SIGNOFF PASS tralee_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table:: Top figures of R14 against R13

   ===============================  ===============  ===============
   Figure                           R13              R14
   ===============================  ===============  ===============
   Setup, wide, slow (ns)           +0.296           +0.301
   Hold, fast (ns)                  +0.115           +0.110
   Flat timing, s868 registers,     4.570 to 4.602   4.729 to 4.761
   wide, slow (ns)                  (miss)
   Flat timing, s169 registers,     4.807 to 4.828   4.876 to 4.896
   wide, slow (ns)
   clk_core insertion, largest      4.710            4.876
   (ns, wide, slow)
   clk_core skew, slow / fast (ns)  0.405 / 0.131    0.416 / 0.135
   Shortest derated phase (ns)      4.3343           4.3336
   Whole block power, peak (mW)     130.34           130.37
   Top IR drop                      0.059%           0.059%
   ===============================  ===============  ===============

Every own check that reads the top passed with its bad inputs (``make -k``
ended with status 0): flat timing in both modes at both corners, with
setup slack of +0.400 ns (wide, slow) and hold of +0.081 ns (fast), leads
of +0.080 and -0.042 ns (clk_core_out) and -0.223 and -0.093 ns
(clk_ctl_out) inside their windows (integration notes, section 3), skew
0.416 ns and largest insertion 4.903 ns; clock phases of 4.3348 ns (slow)
and 4.3336 ns (fast); the layout check (channels of 30 um, starting
utilization 56.5%); scan shift through all 100 chains with no fault; the
routed top EQUIVALENT to its RTL; source switching with 20 switches each
way at both corners, 4.332 ns (slow) and 4.334 ns (fast) at the partition
pins and 20 of 20 frames equal to the model. The four-state runs read the
synthesized netlists, which did not change, so make did not run them
again.

CI's command (.ci/run, ``make ci``) on a fresh clone of commit 5faff85
with an empty home passed in 2,566 s. It rebuilt the partition's DEF of R13
and the top's DEF of R14 bit for bit (the top's ECO stage again resized
cells on 27 nets), passed both levels' function checks (top bench 17 of 17
items, 30 of 30 and 17 of 20 mutants) and the register, flat timing,
layout, scan shift and four-state checks, each with its bad inputs.

5. Checks of the mends
======================

Each mend has a check that fails before it and passes after it.

.. table:: Checks of the mends

   =====================  ======================================  ============================================
   Mend                   Before (RTL or script of 6a0bc7d)       After
   =====================  ======================================  ============================================
   Coded record length    replay run: 'frame record for slot      replay run passes; the sign-off bench check
                          number 43 has 7 words, model 6'          passes 17 of 17 items
   s169_tready in a core  resets run: 's169_tready high at a      resets run passes, 0 of 44 offered beats
   reset                  clk_ls edge 12.02 ns into rst_core_n'   taken; clock unit bench passes all 10 tests
   Unused synchronizer    check-registers on the 6a0bc7d          check-registers passes on R13's synthesis
                          synthesis: 'FAIL u_clk.u_nonly_sync.q:
                          every bit removed'
   Forwarded clock lead   the old script passes a lead of -1.033  the new script fails it: 'clk_core_out lead
                          ns (tests/cases/flat_timing_bad_lead)   -1.033 ns outside -0.870 to +0.518 ns'
   Flat slack             the old script passes -2.583 ns setup   the new script fails it: 'FAIL setup slack
                          and -0.746 ns hold                      -2.583 ns, 14159 violating endpoints'
                          (tests/cases/flat_timing_bad_slack)
   =====================  ======================================  ============================================

The flat timing rows were run on the layout of commit 6a0bc7d's RTL, in
wide mode at the slow corner.

6. Pins against release 1.1 and the pulse-width items (R15)
============================================================

Run R15 rebuilt release 1.1 at commit 6a0bc7d in an empty build folder
(``make THREADS=8 eco1-gds``, 8 minutes). The ECO-stage DEF and the GDS of
both levels equal R11c's bit for bit (SHA-256 as in runs/r12_power.rst,
section 1). The DIEAREA and PINS sections of these DEF files were then read
beside those of R13's partition and R14's top, pin by pin by name. This
comparison is a one-off reading of the two files and not a project check.

.. table:: Pins of release 1.2 against release 1.1

   =========  ======  ===========  ======================  ===========  ====================
   Level      Die     Signal pins  Name, direction, layer  Same place   Largest move (edge)
                                   and edge
   =========  ======  ===========  ======================  ===========  ====================
   det_group  equal   392          equal                   24           171.4 um (west)
   tralee_rx  equal   411          equal                   193          441.8 um (west),
                                                                        99.8 um (north),
                                                                        3.8 um (south)
   =========  ======  ===========  ======================  ===========  ====================

The supply pins of both levels are equal. The pin placer placed the signal
pins again along the same edges, so release 1.2 does not take the place of
release 1.1 in an SoC without new routes to the top's pins (integration
notes, section 9).

The timing group of the sign-off command (signoff 1.6d) ran again on R14's
databases with ``--only timing`` to retry the pending pulse-width item. Its
8 checks passed with the figures of R14, and the item at the partition pins
still takes the cell's limit::

    pass pulse_width/wide/slow_1p08V_125C: 3.7803 ns (at least 0), u_det1/clk_core
    pass pulse_width/wide/fast_1p32V_m40C: 4.1171 ns (at least 0), u_det1/clk_core
    SIGNOFF PARTIAL tralee_rx (not signed off): 8 passed; not run: lock, ...

The own phase check of R14 reads 4.3348 ns as the shortest phase at the
partition pins (slow), 34.8 ps above the SDC's 4.3 ns, which the item does not judge, so the row
min_phase_partition_pins stays pending.

The partition's Liberty views of R13 were read for the same reason: each
is written in a layout session with only its corner loaded, and the
cell_rise and cell_fall tables of the 364 clk_core clock-to-output arcs
span 1.826 to 6.556 ns in the slow view and 0.807 to 2.797 ns in the fast
one, so the fast view does not carry slow delays.
