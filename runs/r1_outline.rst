===================================
R1: the plan's outline is too small
===================================

The first full pass placed both levels on the outline of the plan (die
3,350 x 2,575 um, partitions 2,510 x 613 um), with the RTL as it stood before
the scheduler was reduced and without clock gating.

The floorplan check failed on utilization alone:

.. code-block:: text

   det_group: 20 chains, 8554 scan flops
   tralee_rx: channels 30.0, 30.0, 30.0 um
   tralee_rx: utilization of the die 84.7%, both levels
   tralee_rx: FAIL utilization of the die is 84.7%, over 56.0%

The partition synthesized to 49,244 cells and filled 93.3% of its rows.
Its registers carry load enables, and the kit has no flop with an enable,
so every enabled flop cost a multiplexer. The scheduler, before it moved its
records into the output FIFO SRAM, had been 43,700 cells on its own.

Two changes followed. Synthesis now turns enables into scan clock gates
(sg13g2_slgcp_1), which brought the partition to 34,446 cells, and the
outline was derived again from the synthesized areas (specification,
section 5).

.. table:: Before and after

   ===================  =========  =========
   Figure               R1         R2
   ===================  =========  =========
   Partition cells      49,244     34,446
   Partition rows full  93.3%      59.2%
   Die utilization      84.7%      55.1%
   ===================  =========  =========

The earlier RTL also showed the scheduler driving the partitions' page-port
inputs without a register (3.0 ns over) and chains of 738 flops with 12
chains a level; both were fixed before R2.
