=================
Integration notes
=================

1. Block
========

Tralee-RX is delivered as one hard block, ``tralee_rx``, that contains four
copies of the hardened partition ``det_group``. The SoC sees only the top's
pins, its TopMetal2 supply grid and its views (GDS, LEF, Liberty per corner,
netlist, SPEF and the three-mode SDC), which ``make handoff`` collects for
both levels. The SDC picks its mode from the environment variable
SIGNOFF_MODE (wide, nonly or shift) and takes its port budgets from the
sign-off command's helper (``sdc.tcl``), which counts each budget from the
mean clock arrival at the port registers. Every pin is listed in the
interface specification, and the clocks and resets in the clocking
specification.

2. Clocks
=========

The clock requirements on the SoC side are listed below.

.. table:: Clock requirements

   ==========  ==============  ===========================================================
   Pin         Frequency       Requirement
   ==========  ==============  ===========================================================
   clk_hs      115.2 MHz       50.0% duty cycle. The block adds at most 40 ps of duty
                               distortion up to the partition pins, and every clock phase
                               there must stay at 4.3 ns or more.
   clk_ls      76.8 MHz        Must run in both functional modes. The glitch-free mux
                               is controlled from the clk_ls side, so a switch in either
                               direction needs clk_ls.
   clk_scan    25 MHz          Used only while scan_mode is high.
   ==========  ==============  ===========================================================

The front ends must tune their streams so that the 868 stream's zero
frequency is the centre of R2 channel 5 and the 169 stream's zero frequency
lies midway between N channels 2 and 3 (channelizer specification, section 2).

The front ends balance their port registers to 5.1 ns after the clock pin,
which is the block's clk_core insertion target. The block's west stream port
registers sit between 4.6 ns and 5.1 ns of insertion at the slow corner, so
the stream handshakes keep their setup and hold margins at both ends. In
run R8 they lie at 4.73 to 4.81 ns (s868) and 4.82 to 4.83 ns (s169).

clk_core_out and clk_ctl_out are forwarded from clock-tree leaves that are
balanced to the mean arrival at the north port registers. The host bridge
times the frame stream and AXI4-Lite against these pins. Each forwarded edge
reaches its pin slightly after that mean arrival, by the amounts below
(flat timing of run R8, nominal delays).

.. table:: Forwarded clocks against the north port registers

   ============  ==========  ==========
   Pin           Slow        Fast
   ============  ==========  ==========
   clk_core_out  0.26 ns     0.11 ns
   clk_ctl_out   0.24 ns     0.10 ns
   ============  ==========  ==========

The forwarded clocks' duty cycle is not held to the partition pins' 4.3 ns.
The switching simulation with slow-corner delays measured a high phase of
about 4.24 ns at clk_core_out (check document, section on source
switching), so the host bridge must not rely on more than a 48.8% duty cycle
of clk_core_out in wide mode.

3. Mode changes
===============

mode_nonly may change at any time while clk_ls runs. The block switches
clk_core between clk_hs and clk_ls without a short phase, and stands still for
at most 82.5 ns during a switch with both clocks running. The 868 front end
may be powered down once mode_nonly is high, even before the switch has
finished, because an activity detector closes the clk_hs arm when clk_hs
stops. clk_hs must then stay stopped for at least eight clk_ls cycles. In
wide mode clk_hs may pause for any length, and clk_core stands still until
it returns. On a return to wide mode the 868 front end must be powered up and
clk_hs running before mode_nonly falls. s868_tready is low whenever clk_core
does not run from clk_hs.

4. Resets
=========

rst_core_n and rst_ls_n are asynchronous, active low, and may be released in
any order. Each must be held for at least 39.06 ns (three clk_ls cycles). No
stream port accepts a beat while the logic behind it is in reset, and the
stream ready outputs stay low until the channelizer has cleared its delay
line, 256 clk_core cycles after the internal core reset is released.

5. Physical
===========

The pins are placed as follows: clocks, resets, mode_nonly and both input
streams on the west edge, the frame stream, AXI4-Lite and the forwarded clocks
on the north edge, and the scan pins on the south edge. Top-level signals use
Metal1 to TopMetal1. The SoC grid joins the block on TopMetal2, and the static
IR drop inside the block is held to 1.5% per rail, half of the 3% budget, so
the SoC's own drop up to the block's feed points must stay within the other
1.5%.

6. Test
=======

Every flop is on a scan chain of at most 500 flops. In shift, scan_mode is
high, clk_scan clocks every flop through the same muxes as clk_core, resets
are held inactive and the SRAMs are disabled. scan_in and scan_out carry one
chain each. The chains of the top come first and each partition's follow in
the order u_det0 to u_det3.
