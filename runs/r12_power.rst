========================================================
R12: releases rebuilt from this checkout, power baseline
========================================================

1. Releases rebuilt
===================

After ECO 1 was folded into rtl/ and tests/, both releases were rebuilt
from a fresh clone of commit d98bd0f with build/ empty (``make gds eco1
THREADS=8``, 716 s). make wrote release 1.0's sources under
build/release-1.0/src from release/1.0.patch and checked them against
release/1.0.sha256 (the trees of commit b64e6c7, whose RTL is that of the
1.0 release commit c7551a5), then applied eco/rtl.patch and eco/bench.patch
and checked the result against release/1.1.sha256, which equals the copy of
run R11c file for file. The DEF and GDS of every level equal those of R10c
(release 1.0) and R11c (release 1.1), as the checksums below show.

.. table:: SHA-256 of the rebuilt layouts, equal to R10c and R11c

   =======  ===========================  ================================================================
   Release  File                         SHA-256 (rebuild, R10c or R11c alike)
   =======  ===========================  ================================================================
   1.0      det_group/eco.def            2a778b5dd86a9ce54c85fe3aa50389142f7a51c457b030a7d60b3e21693f6bbc
   1.0      det_group/final.gds          f01c7a90462088a139a3c2e75bb93728b3d1e2cace16cde753563bda80ac4925
   1.0      tralee_rx/eco.def            4dcd2b0ae911a8167990f2321cd6493a2564fe08cb5f9f7b9715b5f62bdd77d4
   1.0      tralee_rx/final.gds          f08cd01c4b0cb348939628e49abc7ceddc8a3d461870070c1a41488237a0864a
   1.1      eco1/det_group/eco.def       24ed04bfe45b20092f00df4889e9b8af33c8d844aa346a8975f9b296195ad146
   1.1      eco1/det_group/final.gds     a1dcd2f04fd4e1fa7f8ebefd3d3bb11204eb6ccca76e4b08ecfb5234b87fb08c
   1.1      eco1/tralee_rx/eco.def       4dcd2b0ae911a8167990f2321cd6493a2564fe08cb5f9f7b9715b5f62bdd77d4
   1.1      eco1/tralee_rx/final.gds     3d0608dab00f02db3f3358f2a703678a4e3da5a0bb20ff367d44d2d9cab173ce
   =======  ===========================  ================================================================

CI's command (.ci/run, ``make ci``) on a fresh clone of commit 2069dcd with
an empty home passed in 2,248 s and rebuilt the same DEFs of both releases
(it streams no GDS of ECO 1). Its function checks of this checkout's benches
gave 28 of 30 and 17 of 20 mutants at the top (survivors 5, 23, 91, 104 and
108) and passed at the partition.

Release 1.1's sources and layouts are those of R11c, so its sign-off was
not repeated. Release 1.0's benches are those of commit b64e6c7, which hold
cases added after R10c, so ``make signoff-1.0`` ran again on the rebuilt
databases (5,319 s): SIGNOFF PASS det_group (30 checks) and SIGNOFF PASS
tralee_rx (31 checks). The release-source checks fail as they must on a
bad input: a line added to tests/cases/det_detect.hex stops make with
"cases of release 1.0 differ in tests/cases", and a change to
rtl/det_group/det_pick.sv with "the sources of release 1.0 differ from
release/1.0.sha256".

A full implementation of this checkout's RTL, which has the 1.1 function
(``make BUILD=build/main SOURCE=. gds THREADS=4``, 616 s), reached GDS with
the flow's own ECO checks clean: partition setup +0.394 ns and hold +0.310
ns (slow), +0.090 ns (fast); top setup +0.298 ns, hold +0.325 and +0.106
ns. The sign-off command was not run on it.

2. Workloads and power checks
=============================

Each workload of the specification (section 6.2) ran in a power check of
its own with ``--only power`` on the R11c build of release 1.1, whose
reports list eco1/det_group/eco.def with the hash above. The partition's
runs were made at commit d8d9dcb and the top's at 7cea12b; the top's
load_wide ran on a bench file equal to that commit's. Each check passed its
own items (activity of 100% of the pins, the workload's clock at the mode's
period). The power check takes a partition's power from the partition's
report only when that run passed in full, so the top's operating and
backup figures are its own cells, and scripts/power_breakdown.py adds the
four partitions from the partition's run of the same mode.

.. table:: Power checks of run R12 (typical corner)

   ===========================  ==========  =====  =========  ===========  =======
   Configuration and variant    Run         Mode   Figure     Whole block  Seconds
   ===========================  ==========  =====  =========  ===========  =======
   det_group_power, wide        load_wide   wide   15.03 mW   n/a          378
   det_group_power, nonly       load_nonly  nonly  10.02 mW   n/a          313
   tralee_rx_power, load_wide   load_wide   wide   66.62 mW   126.76 mW    495
   tralee_rx_power, load_nonly  load_nonly  nonly  43.24 mW   83.32 mW     472
   tralee_rx_power, workload    workload    wide   130.15 mW  130.15 mW    433
   ===========================  ==========  =====  =========  ===========  =======

The benches read the cases below, whose checksums the reports do not
list.

.. table:: SHA-256 of the workload cases of run R12

   ======================================  ================================================================
   Case                                    SHA-256
   ======================================  ================================================================
   tests/cases/eco1_det_load_wide.hex      e76042dacbb7ea1beb399b0326ba17d3be40a1f568b51af553addf69fafbdaa0
   tests/cases/det_load_nonly.hex          72201c96d5671dd52f5f6f5aa48b9058bbed6bf005fe22370092328ab1b2ca03
   tests/cases/top_load_wide.hex           60fc027edc14a33b3fcf619006a25cb5bdc16009420985b51f4407201817587f
   tests/cases/top_load_nonly.hex          45f2eb7a97c699b60e2ebb1404bf02f813805058942b903639523fd022ba9ba9
   ======================================  ================================================================

The peak's check counted each partition with the 15.87 mW of the 1.1
sign-off (run detect), so its figure is the whole block's; over its window
(2,649 to 340,078 ns) it is 0.2 mW above R11c's 129.95 mW, which covered
the whole run. From the check's output::

    PASS  power        4 of 4 items passed, 456 s
        note: no period was compared at clk_hs: these clocks stand still in the workload or start inside the block
        note: activity is counted from 302226 to 402219 ns of the run's 440975
    figures: power_mw=43.241

3. Breakdown
============

``make power-baseline`` runs the breakdown of each check. Its rows add to
each check's figure and to its clock, sequential, combinational and macro
groups, or it fails; on tests/cases/power_instances_truncated.tsv it stops
with "power_instances_truncated.tsv:4: 3 fields where the header has 6"
(``make power-breakdown-bad``). The partition's operating table and the
top's are below (mW).

::

    row         clk tree  clk gates  clk pins  reg data  logic   SRAM  leakage   total      %
    ----------  --------  ---------  --------  --------  -----  -----  -------  ------  -----
    u_front        0.000      0.620     0.328     0.018  0.011  0.000    0.002   0.978    6.5
    u_hist         0.000      1.146     0.007     0.005  0.007  0.000    0.003   1.168    7.8
    u_corr         0.000      0.250     0.017     0.007  0.008  0.000    0.001   0.283    1.9
    u_pick         0.000      0.077     0.105     0.001  0.002  0.000    0.000   0.184    1.2
    u_pool         0.000      0.693     3.357     0.001  0.001  0.000    0.004   4.057   27.0
    u_cfg          0.000      0.274     0.229     0.001  0.025  0.000    0.001   0.529    3.5
    clock tree     7.834      0.000     0.000     0.000  0.000  0.000    0.001   7.836   52.1
    other          0.000      0.000     0.000     0.000  0.000  0.000    0.000   0.000    0.0
    total          7.834      3.059     4.042     0.033  0.052  0.000    0.013  15.034  100.0

::

    row         clk tree  clk gates  clk pins  reg data  logic   SRAM  leakage  partition    total      %
    ----------  --------  ---------  --------  --------  -----  -----  -------  ---------  -------  -----
    u_clk          0.044      0.000     0.181     0.056  0.048  0.000    0.000      0.000    0.330    0.3
    u_in868        0.000      0.000     0.223     0.009  0.003  0.000    0.000      0.000    0.235    0.2
    u_in169        0.000      0.000     0.484     0.008  0.010  0.000    0.000      0.000    0.503    0.4
    u_chan_a       0.000      0.000     4.812     1.986  1.883  2.909    0.002      0.000   11.592    9.1
    u_chan_b       0.000      0.000     5.624     0.910  1.238  0.768    0.002      0.000    8.542    6.7
    u_chan_out     0.000      0.000     1.642     0.010  0.022  0.000    0.000      0.000    1.675    1.3
    u_sched        0.000      0.076     8.265     0.063  0.323  0.000    0.003      0.000    8.730    6.9
    u_vit0         0.000      0.000     5.210     0.549  0.701  0.303    0.002      0.000    6.764    5.3
    u_vit1         0.000      0.000     5.444     0.311  0.374  0.114    0.002      0.000    6.246    4.9
    u_crc          0.000      0.000     0.951     0.024  0.024  0.000    0.000      0.000    0.999    0.8
    u_frame        0.000      0.000     2.069     0.006  0.038  0.006    0.001      0.000    2.121    1.7
    u_regs         0.000      0.000     0.753     0.015  0.051  0.000    0.000      0.000    0.820    0.6
    clock tree    18.064      0.000     0.000     0.000  0.000  0.000    0.001      0.000   18.065   14.3
    other          0.000      0.000     0.000     0.000  0.000  0.000    0.000      0.000    0.000    0.0
    u_det0         0.000      0.000     0.000     0.000  0.000  0.000    0.000     15.034   15.034   11.9
    u_det1         0.000      0.000     0.000     0.000  0.000  0.000    0.000     15.034   15.034   11.9
    u_det2         0.000      0.000     0.000     0.000  0.000  0.000    0.000     15.034   15.034   11.9
    u_det3         0.000      0.000     0.000     0.000  0.000  0.000    0.000     15.034   15.034   11.9
    total         18.108      0.076    35.659     3.947  4.716  4.100    0.015     60.136  126.757  100.0

The clock tree by the units of its sinks, for the partition in wide mode,
shows how much of the tree a gate per unit could stop (own cells serve one
unit; the trunk serves several)::

    unit     sinks  subtrees  own cells  own mW  trunk mW  clk tree mW      %
    -------  -----  --------  ---------  ------  --------  -----------  -----
    u_front   2057        35        695   0.764     0.585        1.349   17.2
    u_hist    3967        23       1560   1.522     0.493        2.015   25.7
    u_corr     863        16        219   0.329     0.243        0.573    7.3
    u_pick     285         1         93   0.011     0.179        0.190    2.4
    u_pool    2730        56        910   2.051     1.192        3.243   41.4
    u_cfg      565         6        225   0.181     0.284        0.465    5.9
    total    10467       137       3702   4.858     2.976        7.834  100.0

The clocked and changing shares of the top's units in battery backup (per
clk_core cycle) show what stays clocked while idle::

    unit        regs  gated  gates  clocked %  data mean %  data max %  per edge %  pins mW  gates mW  subtree mW
    ----------  ----  -----  -----  ---------  -----------  ----------  ----------  -------  --------  ----------
    u_clk         46      0      0      71.74         4.36      100.00        6.07    0.106     0.000       0.000
    u_in868       51      0      0     100.00         0.00        0.00        0.00    0.168     0.000       0.000
    u_in169      163      0      0      99.69         0.43        3.33        0.43    0.423     0.000       0.000
    u_chan_a    1230      0      0     100.00         0.00        0.00        0.00    4.051     0.000       0.000
    u_chan_b    1337      0      0      99.93        10.93       52.55       10.94    3.648     0.000       0.000
    u_chan_out   384      0      0     100.00         0.08        2.50        0.08    1.187     0.000       0.000
    u_sched     1962    208     44      89.40         0.29      100.00        0.33    5.539     0.051       0.000
    u_vit0      1252      0      0     100.00         7.41       36.04        7.41    3.360     0.000       0.000
    u_vit1      1252      0      0     100.00         4.57       23.33        4.57    3.503     0.000       0.000
    u_crc        215      0      0     100.00         0.38        1.20        0.38    0.660     0.000       0.000
    u_frame      461      0      0     100.00         0.07        0.94        0.07    1.386     0.000       0.000
    u_regs       312      0      0      50.00         0.28       10.05        0.55    0.503     0.000       0.000

The specification (section 6.4) takes its budget from these tables. No
trial at placement was run, so every saving there is an estimate.

4. Not run and weaknesses
=========================

* The whole-block figures of the operating and backup workloads are sums of
  two power checks, not one, because the check counts a partition only
  after a full sign-off of its run.
* The top's operating windows compress 0.6 s of candidate traffic into
  100 us, so the decoders are busy 32.6% and 17.7% (wide) and 44.6% and
  30.2% (N-only) instead of about 0.01%; their figures are upper bounds.
  The detector history in the top's windows still holds mostly reset
  values, so the top's own view of the partitions is quieter than in
  operation; the partitions' figures come from their own runs, whose
  histories are filled.
* The partition's windows hold only the end of each sync word, and their
  slot samples are evenly spaced rather than in the channelizer's groups.
* The top bench's twelve runs took 45.5 s together in the bench check of
  the workloads, over the 40 s aim (a note of the command, not a failure);
  with the live check they took 34.3 s in the check of section 5.
* Glitch power is not counted, as the check states.

5. Top bench with the live check
================================

The maxframe run of the top bench ends with a live check from reset on a
868 stream of zeros (doc/verification.rst, section 6.6), written so that the
top bench catches drawn mutants 5 and 23 from the pins. The function checks
ran on the bench of commit a7e4dad with the power configuration, whose
design is ``designs/tralee_rx.json``, into a folder of their own (signoff
1.6d, -j 8). Excerpt of the command's output:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 956 s
           note: survivor 91 (control): rtl/det_group/det_pool.sv:1138: u_det0.u_pool.port_write is never reset
           note: survivor 104 (control): rtl/top/regs.sv:263: the case match for 'BUS_IDLE: begin' stuck at 0, in the logic of u_regs.waited
           note: survivor 108 (control): rtl/det_group/det_pool.sv:362: u_det3.u_pool.slot_done stuck at 0
   figures: bench_header_cycles=244 bench_frame_cycles=4193 bench_window_start_ns=3.0108e+05 bench_window_end_ns=4.0107e+05

Its report gives 34.3 s of RTL simulation for the twelve runs, lines
97.29% and branches 96.50%, 30 of 30 mutants of the first draw (5 and 23
caught by test=maxframe) and 17 of 20 of the control draw. Mutants 91 and
104 are proved equivalent by ``make mutant-proofs``. Mutant 108 is not
equivalent and is out of the top bench's reach (doc/verification.rst,
sections 6.6 and 7). The power workloads are runs other than maxframe, so
the power figures of section 2 stand. The partition bench did not change.

CI's command (.ci/run, ``make ci``) on a fresh clone of commit 1c6da4a
with an empty home passed in 2,488 s. Its top function checks gave the
same survivors (91, 104 and 108 of the control draw, none of the first),
and its bench check noted that the twelve runs took 42 s, over the 40 s
aim, on a machine shared with its other jobs.

The chan run then gained the battery backup of the verification plan,
section 6.7 (commits e0e76bc and d2ef87f), which design review W-2 had left
to the next release's bench. CI's command on a fresh clone of commit
6ef332a with an empty home passed in 2,286 s. Excerpt of its top function
checks:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 137 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 958 s
           note: survivor 91 (control): rtl/det_group/det_pool.sv:1138: u_det0.u_pool.port_write is never reset
           note: survivor 104 (control): rtl/top/regs.sv:263: the case match for 'BUS_IDLE: begin' stuck at 0, in the logic of u_regs.waited
           note: survivor 108 (control): rtl/det_group/det_pool.sv:362: u_det3.u_pool.slot_done stuck at 0

Its report gives 42.5 s of RTL simulation, lines 97.29% and branches
96.50%, 30 of 30 and 17 of 20 mutants (5 and 23 caught by test=maxframe).
The partition's function checks passed unchanged (29 of 30 with survivor
25, which the verification plan, section 7, shows to be equivalent by the
pool's rules, and 20 of 20). This is the bench to be locked for the next
release.
