==========================================
Function checks under the sign-off command
==========================================

The sign-off command's function checks were run on both levels. Both
benches pass, and coverage passes at both levels. The first runs missed the
mutant bars at both levels; after better tests the partition passes both
bars and the top passes the control bar, and the top's all-module bar
stands as pending. The first table is the first run, the second the run at
commit c0d0e9d.

.. code-block:: text

   det_group  PASS  bench     11 of 11 items    bench_hit_latency_cycles=12
   tralee_rx  PASS  bench     15 of 15 items    bench_header_cycles=256 bench_frame_cycles=4193
   det_group  PASS  coverage  lines 95.9%, branches 95.8%
   tralee_rx  PASS  coverage  lines 92.8%, branches 91.3%
   det_group  FAIL  mutants   all 18 of 30 (60%), control 14 of 20 (70%)
   tralee_rx  FAIL  mutants   all 19 of 30 (63%), control 8 of 20 (40%)

The first mutant run of det_group stopped before any mutant: the det_group
bench failed on the netlist that the check simulates, because a variable
part-select write in the pool became a negative-offset part-select there,
which Verilator evaluates at offset 0. The pool now inserts symbols with
fixed-position selects, the same function, and the bench passes on that
netlist.

After the tests were extended (det_group runs replay_list and metrics,
tralee_rx runs pool and slots, and checks in the existing runs):

.. code-block:: text

   det_group  PASS  mutants   all 29 of 30, control 20 of 20
   tralee_rx  PASS  bench     17 of 17 items    bench_header_cycles=244 bench_frame_cycles=4193
   tralee_rx  PASS  coverage  lines 93.5%, branches 92.4%
   tralee_rx  OPEN  mutants   all 22 of 30 (73%, bar 85%), control 17 of 20 (85%)

The top mutant run takes 27 to 43 minutes on four cores. The survivors of
the last run act only on live detection in the partitions (det_front,
det_corr, det_hist), which needs about 1.7 million cycles a sync from the
pins, on merges of live hits from two partitions, and on registers that no
port can show (a flag reloaded before every use, a time-out that partitions
answering in fixed time never reach). mutants.csv of each run lists them.
