===========================================
R2: the channelizer multiply misses 8.68 ns
===========================================

On the derived outline the partition met 8.68 ns by 0.15 ns after
placement, but the top missed by 1.21 ns, all in the shared arithmetic
pipeline of the channelizer:

.. code-block:: text

   Startpoint: u_chan_b.u_mac.data[18]$_DFF_P_
   Endpoint: u_chan_b.u_mac.prod_q_low[24]$_DFF_P_
     6    0.11    1.44    1.19    1.59 ^ _050511_/Y (sg13g2_xnor2_1)
     ...  (a ripple chain of about 30 a21oi cells)
                                  9.26   data arrival time
                                  8.05   data required time
                                 -1.21   slack (VIOLATED)

The 16 x 16 product was formed in one cycle. The multiply now takes three
stages (byte products, cross sum, final add), and each channelizer operation
takes two cycles more, which its schedule holds: the longest chan_a block
takes 816 of its 960 cycles. The channelizer unit bench still matches the
model bit for bit.

.. table:: Before and after

   ===================  ========  ========
   Figure               R2        R3
   ===================  ========  ========
   Top WNS, wide (ns)   -1.206    -0.171
   Top TNS, wide (ns)   -11.605   -0.301
   Top flops            8,522     9,051
   ===================  ========  ========

The remaining wide-mode miss at the top (-0.17 ns) is within the 5% of the
period that placement is allowed before the clock tree, and the next stage
repairs timing with the tree built.
