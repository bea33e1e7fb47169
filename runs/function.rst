==========================================
Function checks under the sign-off command
==========================================

The sign-off command's function checks were run on both levels. Both
benches pass, and coverage passes at both levels. The mutant bars are
missed at both levels and stand as pending.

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

The top mutant run takes about 43 minutes on four cores. The survivors lie
in the partition's pool and detector, which the top bench reaches only by
replay, in the scheduler's event logic and in the clk_hs activity detector;
mutants.csv of each run lists them.
