.. ---------------------------------------------------------------------------
.. r10_switching.rst : source switching on the routed netlists of R10
.. ---------------------------------------------------------------------------

==============================================
R10: source switching on the routed netlists
==============================================

The switching simulation ran as part of ``make -k signoff`` in a clean
checkout of commit 28d7633, with build/ empty, on the routed netlists of
both levels after the ECO stage (``make switch-sim``, seed 1). Each corner's
run back-annotates the SDF of both levels at that corner, switches the
clock source 20 times from wide to N-only and 20 times back with the front
ends paused, and compares the frame stream with the reference model. A
zero-delay run checks the same stimulus without cell delays. The routed
netlists, DEF and GDS of that checkout are the same files as those of run
R10.

Every run passed. No phase under 4.3 ns and no unknown value was seen at any
pin, and each run received its 20 frames equal to the model's::

    switches: 20 to nonly, 20 to wide
    frames: 20 expected, 20 checked, 0 wrong, 40 posts
    run: 1814 checks, 24146 clk_core cycles, 251.7 us
    BENCH PASS

The shortest high and low phases at each partition clock pin and at the
forwarded clocks are listed below (ns). They were the same in steady wide
mode and within the microsecond after each switch, in both directions.

.. table:: Shortest phases, wide mode and switches, R10 (ns)

   ============  ===========  ==========  ===========  ==========
   Pin           Slow high    Slow low    Fast high    Fast low
   ============  ===========  ==========  ===========  ==========
   u_det0        4.332        4.348       4.336        4.344
   u_det1        4.332        4.348       4.335        4.345
   u_det2        4.337        4.343       4.339        4.341
   u_det3        4.337        4.343       4.339        4.341
   clk_core_out  4.342        4.338       4.342        4.338
   clk_ctl_out   8.645        8.715       8.672        8.688
   ============  ===========  ==========  ===========  ==========

In steady N-only mode the shortest phase at a partition pin was 6.497 ns
(slow) and 6.505 ns (fast). Against run R9 (4.310 ns slow and 4.327 ns fast
at the partition pins, 4.241 ns high at clk_core_out, slow), the partition
pins gain 22 ps at the slow corner and clk_core_out 101 ps.

Both bad inputs failed as they must: the clk_hs arm's enable forced to 1
(``BENCH FAIL u_det0: low phase of 1.9590 ns``) and a changed word in the
model's frames (``BENCH FAIL switch: frame record for slot number 27 word 3``).

Not run: seeds other than 1, and the typical corner.
