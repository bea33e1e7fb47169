====================================================
R4 to R6: the routed partition under sign-off
====================================================

The partition was taken through its clock tree, global route and detailed
route, and the sign-off command judged the routed DEF (corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, routing, antenna).

The first route stitched the scan chains by the net at each flop's clock
pin. With 1,693 clock gates the chains changed branch at almost every gate,
which took 1,688 lockup latches and 5,427 tree buffers and left 214 tracks
of global-route overflow around the pool. Grouping flops by the root of
their clock removed every lockup latch and brought the overflow to 27
tracks, with no edge short of real tracks.

In R4 slack passed in every mode and corner, but the electrical check failed:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
         fail port_buffers: 75 ports meet logic with no buffer or pad between

Placement now buffers every port (R5). One driver then reached 325 fF
against 300 fF, because the sign-off command takes the slow corner at 1.12
times the nominal capacitance that the flow extracts. Design repair runs on
the routed wires with 15% margins (R6):

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed
   figures: setup_slack_ns=0.37209 hold_slack_ns=0.083972 clock_skew_ns=0.205
            clock_latency_ns=1.759 router_violations=0

.. table:: Before and after

   ======================  =======  =======  =======
   Figure                  R4       R5       R6
   ======================  =======  =======  =======
   Setup slack, wide (ns)  +0.646   n.r.     +0.372
   Hold slack, fast (ns)   +0.081   n.r.     +0.084
   Ports without buffer    75       0        0
   Pins over capacitance   0        1        0
   Router markers          0        0        0
   ======================  =======  =======  =======

Not run on this layout: GDS, DRC and LVS decks, the power grid, power and IR
drop, and the gate-level simulations. The top has no tree yet, so the flat
skew and insertion across the die are not measured.
