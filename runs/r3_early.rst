=========================
R3: early sign-off checks
=========================

The early checks of the sign-off command were run on the placed DEF of each
level (R3). The first attempt failed every check, because the flow had read
the technology LEF of libs.ref, whose via rules the sign-off command's LEF
does not know:

.. code-block:: text

   ERROR placement    0 of 1 items passed
        error run: openroad exited with 1: [WARNING ODB-0167] error: cannot
        file VIA GENERATE rule in technology (viaTop1Array).

The flow now reads cells, technology and Liberty from the flow platform's
copy of the kit, as the sign-off command does. The next attempt failed the
sdc check on ports that no budget named (the partition's ports, the scan
ports, and the functional ports in shift) and the exceptions check on four
exceptions at the forwarded clocks, which matched no path because each
forwarded clock is a generated clock on its own pin. The budgets were added
to the sign-off configurations and the four exceptions removed.

.. code-block:: text

   det_group:  PASS lock, exceptions, constrained, sdc (29 of 29); placement N/A
   tralee_rx:  PASS lock, exceptions, constrained, sdc (31 of 31); placement N/A

Not judged by an early run: slack, legal placement, clock latencies and what
a port delay counts from. The forwarded clocks' edges against the port
registers are left to the flat timing of the routed die.
