==========================================
Clocking, resets and the input stages
==========================================

1. Design
=========

The clock root ``u_clk`` (``clk_ctrl``) sits in the top next to the west
clock pins. It selects clk_core from clk_hs or clk_ls with a glitch-free mux
driven by the asynchronous pin ``mode_nonly``, passes clk_scan instead while
``scan_mode`` is high, divides clk_core by two for clk_ctl, produces
``ctl_phase``, and synchronizes the two resets. A detector on clk_ls watches
clk_hs and releases the mux when the 868 MHz front end stops, so that N-only
mode can always start.

The two stream input stages sit beside it. ``u_in868`` (``in868``) captures
the 868 MHz stream on clk_core, which is clk_hs in wide mode. ``u_in169``
(``in169``) captures the 169 MHz stream on clk_ls and carries it to clk_core
through an asynchronous FIFO of four entries.

The clocks of each mode are listed below. The periods are the constraint
periods, slightly shorter than the exact 8.6806 ns and 13.0208 ns.

.. table:: Clocks by mode (periods in ns)

   ==============  =============================  ========  ========  ========
   Clock           Source                         wide      nonly     shift
   ==============  =============================  ========  ========  ========
   clk_hs          pin, 868 MHz front end         8.680     stopped   blocked
   clk_ls          pin, 169 MHz front end         13.020    13.020    blocked
   clk_core        glitch-free mux, test mux      8.680     13.020    40.0
   clk_ctl         clk_core / 2, bypass mux       17.360    26.040    40.0
   clk_ls_int      clk_ls, test mux               13.020    13.020    40.0
   clk_scan        test pin                       unused    unused    40.0
   clk_core_out    clk_core, forwarded            8.680     13.020    40.0
   clk_ctl_out     clk_ctl, forwarded             17.360    26.040    40.0
   ==============  =============================  ========  ========  ========

2. Clock root
=============

2.1 Structure
-------------

Each source has an arm with its own enable register. The enable of the clk_hs
arm changes on the falling edge of clk_hs and the enable of the clk_ls arm on
the falling edge of clk_ls, so each enable changes only while its clock is
low and the gated clock never glitches.

The clk_ls arm alone decides. It synchronizes mode_nonly and, while the mode
is wide, raises a grant for the clk_hs arm. The clk_hs arm takes the grant
through a two-flop synchronizer and a hold of five stages, so its enable
follows the grant eight or nine clk_hs cycles late. The clk_ls arm opens only
while the mode is nonly, the grant has been low for eight clk_ls cycles and
the synchronized clk_hs enable is low. The grant needs the mode wide and the
clk_ls enable needs it nonly, so the two never rise at one edge, and the wait
of eight cycles covers the latest that a grant which has just fallen can
still open the clk_hs arm. The two enables therefore never overlap, however
fast mode_nonly changes.

The gating and the test mux are four NAND stages, each a kit cell behind a
wrapper (``clk_nand2``, ``clk_nand2b``). The stages are listed below in the
order in which a clk_hs edge passes them.

.. table:: Clock path from clk_hs to clk_core

   ===============  =================  ===============================  ============
   Instance         Cell               Function                         Pin used
   ===============  =================  ===============================  ============
   u_hs_gate        sg13g2_nand2_2     clk_hs arm, gated by hs_enable   A
   u_ls_gate        sg13g2_nand2_2     clk_ls arm, gated by ls_enable   (A)
   u_source_join    sg13g2_nand2_2     OR of the two arms               A
   u_test_func      sg13g2_nand2b_2    functional arm of the test mux   B
   u_test_scan      sg13g2_nand2_2     clk_scan arm of the test mux     (A)
   u_test_join      sg13g2_nand2_2     test mux output, clk_core root   A
   ===============  =================  ===============================  ============

The registers of each arm are clocked on the falling edge of their source
through an inverter (``clk_inv``, sg13g2_inv_2) and a test mux (``clk_mux2``,
sg13g2_mux2_2) that selects clk_scan in shift. clk_ls_int is clk_ls through
its own test mux, and clk_ctl leaves the divider through a bypass mux of the
same cell. clk_core_out and clk_ctl_out are driven by sg13g2_buf_4 wrappers
(``clk_buf``) so that the clock tree has a fixed point to balance them from.

Note that clk_ls must run in both functional modes, because the clk_ls arm
grants the clk_hs arm as well.

2.2 hs_selected
---------------

hs_selected is high while clk_core runs from clk_hs. It is the first stage of
the clk_hs arm's hold (``ready``) taken to clk_core through a two-flop
synchronizer, so it falls five clk_hs cycles before the arm closes. With T the
clk_hs period and e the falling edge at which ready falls, the derivation is
as follows.

* The synchronizer shows ready low after the second clk_core edge that follows
  e, or the third when it resolves late, so by e + 3T.
* The arm closes on the falling edge e + 5T, so the last clk_hs rising edge
  that passes the gate is at e + 4.5T, and it reaches the clk_core registers
  later still, by the clock tree insertion.
* At least 1.5T therefore separates the fall of hs_selected from the last
  clk_core edge taken from clk_hs.

ready rises five cycles before the arm opens, while clk_core stands still, so
hs_selected rises at the second clk_core edge from clk_hs. A grant pulse
shorter than the hold opens the arm briefly, but then ready falls before
clk_core has run long enough to raise hs_selected.

The activity detector clears the synchronizer of hs_selected asynchronously
when clk_hs stops. That clear arrives while clk_core stands still (the clk_hs
arm was the running one) or while hs_selected is already low, so it never
cuts a clk_core cycle, and the first clk_ls edge after the switch sees
hs_selected low. u_in868 ANDs hs_selected into s868_tready.

2.3 Switching sequence
----------------------

The events of a switch with both clocks running are listed below. Edges are
counted from the change of mode_nonly (t0) or from the event named, and the
second figure of each range allows for a synchronizer that resolves late.

.. table:: Switching sequence with both clocks running

   ============================  ==============================================  ==================
   Event                         When                                            Time (ns)
   ============================  ==============================================  ==================
   Wide to nonly
   grant falls                   clk_ls falling edge 3 or 4 after t0             26.0 to 52.1
   hs_selected falls             clk_core edge 2 or 3 after ready falls          before hs_enable
   hs_enable falls               clk_hs falling edge 8 or 9 after the grant      60.8 to 78.1 later
   ls_enable rises               clk_ls falling edge 8 to 10 after the grant     104.2 to 130.2 later
   clk_core low phase            hs_enable fall to the first clk_ls rise         32.6 to 75.9
   clk_core from clk_ls          first clk_ls rising edge after ls_enable        188.8 after t0
                                                                                 at most
   Nonly to wide
   ls_enable falls, grant rises  clk_ls falling edge 3 or 4 after t0             26.0 to 52.1
   hs_enable rises               clk_hs falling edge 8 or 9 after the grant      60.8 to 78.1 later
   clk_core low phase            ls_enable fall to the first clk_hs rise         65.1 to 82.5
   hs_selected rises             clk_core edge 2 from clk_hs                     8.7 after edge 1
   clk_core from clk_hs          first clk_hs rising edge after hs_enable        134.5 after t0
                                                                                 at most
   ============================  ==============================================  ==================

No clk_core phase in a switch is shorter than a normal phase of the new
source. clk_core stands still for at most 82.5 ns in a switch with both
clocks running. When clk_hs stops during a switch the clk_ls arm opens at the
later of eight clk_ls falling edges after the last clk_hs falling edge
(section 3) and eight after the grant falls, so within 12 clk_ls cycles
(156.2 ns) of t0 or 104.2 ns of the last clk_hs edge.

If mode_nonly changes again before a switch has finished, the clk_ls arm
follows the latest mode. A grant that rises and falls again within a few
cycles may open the clk_hs arm for a few cycles, with hs_selected low, and
the clk_ls arm then waits its eight cycles as usual.

3. clk_hs activity detector
===========================

A register on the falling edge of clk_hs toggles on every edge
(``u_hs_arm.toggle``). Its output crosses to the falling edge of clk_ls
through a two-flop synchronizer, and the detector counts clk_ls cycles in
which the synchronized value has not changed. The duty cycle of clk_hs plays
no part, because only falling edges are counted.

clk_hs is declared stopped (``hs_stopped``) only while N-only is requested
(mode_nonly synchronized to clk_ls is 1), after four quiet cycles once a
change has been seen since the last reset, and after eight quiet cycles
otherwise. The longer limit covers start-up, when the toggle register leaves
its reset after the clk_ls side and its first change reaches the detector up
to five clk_ls cycles late. A change clears the count and the flag.

A running clk_hs at 115.2 MHz is never declared stopped. Two clk_ls cycles
last exactly three clk_hs cycles, so every clk_ls cycle holds one or two
falling edges of clk_hs. A quiet cycle needs two edges, and two quiet cycles
in a row need four edges in 26.04 ns, which only happens when both ends of the
window coincide with an edge and both samples resolve against each other.
Three quiet cycles in a row would need six edges in 39.06 ns, which holds at
most five. The longest quiet run is therefore two cycles, against a limit of
four, at any phase and any drift. The same argument gives no false detection
for any clk_hs period between 7.5 ns and 52 ns.

When hs_stopped rises it clears the clk_hs arm's enable and hold at once and
the synchronizer of hs_selected. The clk_ls arm then no longer waits for the
synchronized clk_hs enable. If clk_hs stopped high with its arm open, clk_core
stays high until the clear and then falls, a long phase and not a glitch.
hs_stopped rises at most seven clk_ls falling edges after the last clk_hs
falling edge (three for the synchronizer, four quiet cycles), and the clk_ls
arm opens at the next edge once its grant has been low for eight cycles.
When clk_hs comes back, hs_stopped falls within three clk_ls cycles and the
clk_hs arm leaves its clear through its reset synchronizer.

In wide mode the detector stays disarmed, because there is no other source to
switch to. A clk_hs that pauses, at either level and for any length, only
stretches the clk_core phase that it stands in, and clk_core takes every
clk_hs edge once it returns. An armed detector could not do this: a pause of
about ten half periods that ends while the detector's synchronizer still
carries the fourth quiet cycle would clear the arm of a running clk_hs and
cut a clk_core high phase to about 2.2 ns. The same window remains during a
switch to N-only, between the fall of the grant and the close of the clk_hs
arm (eight clk_hs falling edges). The integration notes therefore require
that clk_hs, once it stops in a switch to N-only, stays stopped for at least
eight clk_ls cycles.

4. clk_ctl and ctl_phase
========================

The divider is a clk_core register that toggles on every clk_core edge and
drives clk_ctl through the bypass mux. ctl_phase is a second clk_core register
that is high in the clk_core cycle that ends on a clk_ctl rising edge. After
a reset the divider is 0 and ctl_phase is 1, so the first clk_core edge is a
clk_ctl rising edge. core_rst_n is released at a clk_ctl falling edge after
the divider has run for more than two clk_ctl cycles (section 5.4).

The divider and ctl_phase are cleared by the core reset only once both mux
arms are closed, so that a reset never cuts a clk_ctl phase while clk_core
runs. Their clear is released when an arm opens, which happens on a falling
edge of the source, half a source period before the first clk_core edge.

A clk_core register that captures a clk_ctl signal loads only in a cycle with
ctl_phase high. A clk_core register that clk_ctl logic reads must hold its
value across every clk_ctl rising edge. Note that a register that loads in a
cycle with ctl_phase high changes exactly at a clk_ctl rising edge. Silicon
then takes the old value, once the hold path is repaired, but a zero-delay
simulation takes the new one, because clk_ctl follows the divider register one
delta later. To keep simulation and silicon in step, such a register loads in
a cycle with ctl_phase low, so that it changes on a clk_ctl falling edge.

In shift the bypass mux passes clk_core, so every register on clk_ctl is
clocked by clk_scan.

5. Resets
=========

5.1 Synchronizers
-----------------

Each reset pin asserts asynchronously in its own domain and is released by a
two-flop synchronizer there. Every synchronized reset is forced inactive while
scan_mode is high. The reset synchronizers are listed below.

.. table:: Reset synchronizers

   ===================  ===============  ==================  ===========================================
   Instance             Pin              Clock               Clears
   ===================  ===============  ==================  ===========================================
   u_core_rst           rst_core_n       clk_core            core_rst_n (through two hold stages and
                                                             a release stage), every clk_core and
                                                             clk_ctl register of the design
   u_ls_rst             rst_ls_n         clk_ls_int          ls_rst_n, the write side of u_in169
   u_ls_core_rst        rst_core_n       clk_ls_int          ls_core_rst_n, the write side's
                                                             synchronizers of rd_ready and rd_open
   u_hs_arm.u_pin_rst   rst_core_n       clk_hs falling      the clk_hs toggle
   u_hs_arm.u_arm_rst   rst_core_n, or   clk_hs falling      the clk_hs arm's grant synchronizer and
                        hs_stopped                           hold
   u_ls_arm.u_arm_rst   rst_core_n       clk_ls falling      the clk_ls arm and the detector
   ===================  ===============  ==================  ===========================================

rst_core_n also closes both mux arms at once (the clk_hs enable is cleared
directly, the clk_ls enable through its reset synchronizer's asynchronous
clear), so clk_core stands still while the reset is asserted. If the reset
arrives while clk_hs is high, the last clk_core high phase is shortened.
Every register that it clocks is being cleared at the same moment.

5.2 One reset alone
-------------------

What each reset does when it is asserted alone is described below.

.. table:: Effect of each reset alone

   ===========  ================================================================================
   Reset        Effect
   ===========  ================================================================================
   rst_core_n   Both mux arms close and clk_core stops. Every clk_core and clk_ctl register is
                cleared. s868_tready falls at once. The read side of the 169 FIFO is cleared and
                x_valid falls. The write side's synchronizers of rd_ready and rd_open are
                cleared at once, so s169_tready falls with the reset and the write side clears
                its pointer at the next clk_ls edge. The FIFO contents (up to four samples) are
                lost. clk_ls, the other 169 write side registers and the front ends are not
                reset.
   rst_ls_n     The write side of the 169 FIFO is cleared and s169_tready falls at once. The
                read side learns of it through a synchronizer within three clk_core cycles and,
                in that same cycle, drops x_valid and clears its pointer. The FIFO contents and
                a sample held in the read side's output register are lost. clk_core, the mux,
                the 868 path and every other unit keep running.
   ===========  ================================================================================

The other side leaves its clear only through a handshake. Each side has a
ready flag, which its own reset clears, and an acknowledge flag that is high
while it holds its pointer at zero because the other side is not ready. A side
sets its ready flag only after it has seen the other side's acknowledge, so a
side that was reset cannot start before the other side has cleared, even
while the other side's clock stands still for a mode switch or a paused
front end. An acknowledge falls one cycle after its side starts again. In
that cycle neither side can move data yet, because the read side is not open
(after a core reset the channelizer clears its delay line, after a 169 reset
the write side is not ready), so a reset that takes the old acknowledge finds
both pointers at zero.

5.3 Minimum length
------------------

The clears are asynchronous, so a reset pulse must first reach every
register with enough width. The kit's registers (sg13g2_dfrbpq_1 and
sg13g2_dfrbp_1, slow Liberty) need a RESET_B low pulse of 0.17 ns at 19 ps
slew, 2.08 ns at 1.26 ns slew and 4.14 ns at 2.51 ns slew.

The reset must then last until the other side has reacted, so that the side
that was reset cannot be ready again before the other side's synchronizer has
shown it, whatever the acknowledge flags hold from an earlier reset. For
rst_ls_n that takes two clk_core edges for the read side's synchronizer and
one for its hold register, three cycles of clk_ls (the slowest clock, and
clk_core in nonly). rst_core_n clears the write side's synchronizers itself,
and u_ls_core_rst keeps them clear for two clk_ls edges after the release,
long before the read side can be ready again, so its own need is only the
pulse width above. It is given the same three clk_ls cycles, at which both
resets are tested. The minimum lengths are listed below.

.. table:: Minimum reset lengths

   ===========  ==========  =============  ==============================================
   Reset        Minimum     clk_ls cycles  Internal reset after the pin is released
   ===========  ==========  =============  ==============================================
   rst_core_n   39.06 ns    3              188.8 to 201.8 ns in nonly, 160.6 to 190.9 ns
                                           in wide, until core_rst_n is released
   rst_ls_n     39.06 ns    3              13.0 to 26.0 ns, until ls_rst_n is released
   ===========  ==========  =============  ==============================================

The internal core reset is further stretched by the restart of the mux, which
must close and reopen its arm before clk_core runs. Both resets were tested at
the minimum and at 104.16 ns, at eight phases of the other clock, and also at
1 ns to 5 ns, which passed as well but are not guaranteed.

5.4 Release order and start-up
------------------------------

The resets may be released in any order. The 169 stream starts once both
sides are ready and the channelizer has cleared its delay line, and the 868
stream once hs_selected is high and the channelizer has cleared its own.

After rst_core_n is released the mux opens the selected arm, and the divider
and ctl_phase leave their clear half a source period before the first
clk_core edge. The reset synchronizer shows the release at the second
clk_core edge and two hold stages pass it on at the fourth. The release
stage then loads only in a cycle with ctl_phase low, so core_rst_n rises at
the sixth clk_core edge, which is a clk_ctl falling edge. Every clk_ctl
register is therefore clocked three times in reset (clk_ctl rising edges 1,
3 and 5), and core_rst_n changes half a clk_ctl cycle away from any clk_ctl
rising edge, as section 4 requires of every clk_core register that clk_ctl
logic reads.

A simulation from a random start state can begin with the divider clear
already low, so that it sees no clear edge and the divider keeps a random 1.
clk_ctl then rises at clk_core edges 2 and 4, and core_rst_n rises at edge 5,
so the clk_ctl registers are still clocked twice in reset. Silicon clears the
divider on the level and follows the first sequence.

The start-up times are listed below, measured at core_rst_n without clock
tree delay. The simulated figures come from the powerup tests of the clock
unit testbench (section 12).

.. table:: Start-up from the release of rst_core_n

   ======  ======================================================  ===============  ==========
   Mode    Sequence                                                Time (ns)        Simulated
   ======  ======================================================  ===============  ==========
   wide    clk_ls arm reset 2, mode 2, grant 1 falling edges of    160.6 to 190.9   174.0
           clk_ls, then grant synchronizer 2, hold 5, enable 1
           falling edges of clk_hs, then 6 clk_core edges
   nonly   clk_ls arm reset 2, wait 7, enable 1 falling edges of   188.8 to 201.8   199.0
           clk_ls, then 6 clk_core edges
   ======  ======================================================  ===============  ==========

In nonly the start is the same with clk_hs held at 0, held at 1 or running,
because the reset has already closed the clk_hs arm and the clk_ls arm does
not wait for the activity detector.

6. Input stages
===============

6.1 868 stream
--------------

u_in868 takes {Q, I} on clk_core. A beat register feeds x_valid, x_i and x_q
to the channelizer, which takes a sample when x_ready is high. s868_tready is
``open & hs_selected``, where ``open`` is x_ready registered. A beat that
arrives in the cycle after x_ready falls goes into a skid register, so no
beat is lost. The skid register fills only when x_ready is low, so ``open``
is low for as long as it is full. s868_tready is therefore low in reset, while
the channelizer clears its delay line, and whenever clk_core does not run from
clk_hs. The 868 front end sees s868_tready only on clk_hs edges, because it
falls on an edge taken from clk_hs (section 2.2).

6.2 169 stream
--------------

u_in169 writes each beat straight into one of four 24-bit entries on
clk_ls_int and keeps binary and Gray pointers of three bits on each side. Each
Gray pointer crosses through three two-flop synchronizers. The read side loads
an output register that feeds x_valid, x_i and x_q, and the write side's
entries are read only at an index that the synchronized write pointer has
passed.

s169_tready is high only while the write side is ready, sees the read side
ready and open, and is not full. The read side is open (``rd_open``) while it
runs and x_ready is high, so s169_tready also falls while the channelizer
clears its delay line, within four clk_ls cycles of x_ready. The beats
accepted in those cycles wait in the FIFO. s169_tready falls at once in a core
reset, whose clk_ls synchronizer clears the write side's copies of rd_ready
and rd_open. After a 169 reset x_valid falls in the same cycle in which the
read side's synchronizer shows the write side not ready.

7. Scan
=======

While scan_mode is high every clock of u_clk is clk_scan. clk_core and
clk_ls_int come through their test muxes, clk_ctl through the bypass mux, and
the registers of both mux arms and the detector through their own test muxes,
so all of them shift on the rising edge of clk_scan. Every synchronized reset
and every clear of u_clk is forced inactive. scan_mode changes only while the
clocks stand still, because its change reaches clock and reset paths.

The registers that run on the falling edge of clk_hs are listed below. No
other logic runs on clk_hs.

.. table:: Registers on clk_hs

   ======================  ======  =============================================
   Register                Bits    Function
   ======================  ======  =============================================
   u_hs_arm.u_pin_rst      2       reset release for the toggle
   u_hs_arm.u_arm_rst      2       reset release for the arm
   u_hs_arm.u_grant_sync   2       grant synchronizer
   u_hs_arm.grant_hold     5       hold before the arm opens or closes
   u_hs_arm.enable         1       arm enable
   u_hs_arm.toggle         1       activity toggle for the detector
   ======================  ======  =============================================

8. Duty-cycle distortion
========================

The clk_hs half period is 4.340 ns and the minimum phase at a partition clock
pin is 4.3 ns, which leaves 40 ps of duty-cycle distortion from the clk_hs
pin to every partition pin. A rising and a falling edge were taken through
the cells of the clock path with the Liberty delay and slew tables (NLDM,
bilinear interpolation), each stage loaded with the next stage's pin and
4 fF of wire, and the root with 15 fF, one tree buffer. The script is
``tests/unit/clk_duty.py``. The high-phase change (fall delay minus rise
delay) is listed below.

.. table:: High-phase change through the mux and test mux (ps)

   =====================================  ======  ===========  ===========  ===========
   Cells                                  Corner  slew 50 ps   slew 150 ps  slew 300 ps
   =====================================  ======  ===========  ===========  ===========
   and2_1, or2_1, mux2_1                  slow    +58.1        +60.5        +60.8
   and2_1, or2_1, mux2_1                  fast    +23.5        +21.8        +18.4
   nand2_2, nand2_2, mux2_2               slow    +36.5        +36.2        +33.7
   nand2_2, nand2_2, mux2_2               fast    +17.1        +12.7        +4.8
   nand2_2, nand2_2, nand2b_2, nand2_2    slow    -1.6         -1.5         -3.7
   nand2_2, nand2_2, nand2b_2, nand2_2    fast    -0.5         -4.9         -13.0
   =====================================  ======  ===========  ===========  ===========

Four inverting stages were chosen. Each edge meets two rising and two falling
outputs, so the pull-up and pull-down differences cancel stage by stage. The
result depends on the root load, and at 150 ps slew it is listed below.

.. table:: High-phase change of the chosen cells against the root load (ps)

   ==========  ======  ======  ======
   Root load   slow    typ     fast
   ==========  ======  ======  ======
   5 fF        -14.0   -9.2    -10.1
   15 fF       -1.5    -2.5    -4.9
   20 fF       +4.7    +0.8    -2.3
   30 fF       +17.1   +7.5    +2.9
   ==========  ======  ======  ======

The mux output must therefore drive a single tree buffer within 5 fF to
20 fF (sg13g2_buf_8 has 8 fF). Over that load and input slews of 50 ps to
300 ps the mux section stays within 18.2 ps at the slow and fast corners
(the worst case is 5 fF and 300 ps at the fast corner), which leaves 21.8 ps
for the tree. The clk_ls arm and the scan arm use the same cells but have no
such limit.

8.1 Clock trees at the top
--------------------------

The root of clk_core drives a chain of inverter pairs before its tree, and
the 169 stage's test mux a chain of its own, so that every register and the
partitions' internal registers reach the insertion of section 9. Inverters
go in pairs because a pair's rise and fall delays cancel, where a chain of
buffers would add each buffer's difference. The chain's last net drives only
the tree's first buffer, a buffer for the clk_ctl branch beside it and a
small buffer for the clk_core_out branch. A
long wire on that net, as once to the divider across the strip, slowed the
rising edge at the partition pins by about 40 ps against the falling one at
the slow corner. Each chain is as long as the tree stage's latencies ask for
(layout scripts, clock tree stage), so that the port registers of its
stream reach about 4.9 ns there. The chains of the routed die of run R10 are
listed below.

.. table:: Root chains at the top

   ==============  =======================================  ==========================
   Root            Chain                                    Purpose
   ==============  =======================================  ==========================
   clk_core        25 x (inv_4, inv_4)                      insertion
   169 stage       26 x (inv_4, inv_4)                      insertion
   clk_core_out    16 x (inv_4, inv_4)                      level with the north
                                                            port registers
   clk_scan, arms  9 delay cells (dlygate4sd3_1)            shift hold against clk_core
   clk_scan, 169   7 delay cells (dlygate4sd3_1)            shift hold against clk_core
   ==============  =======================================  ==========================

The divider of clk_ctl and the shift input of its bypass mux take clk_core
at the root of its tree, after the chain, through the branch buffer
(sg13g2_buf_8), and the divider is placed beside the bypass mux, near the
clk_ctl registers. The clk_ctl registers then lie
with the clk_core ones, because the divider's clock-to-output and the
clk_ctl tree make up the tree depth of clk_core. The divider is therefore
about 2 ns ahead of the registers that it times, and a buffer carries its
data loads (ctl_phase and the next scan flop) so that their hold can be
repaired. clk_ctl_out comes from a leaf of the clk_ctl tree. clk_core_out
takes clk_core at the root of its tree through a branch of its own, with
sg13g2_buf_16 repeaters to the north port and an sg13g2_buf_8 at the port,
because the register tree's leaves delayed its rising edge more than its
falling one. Each partition clock pin has the same sg13g2_buf_8 leaf,
25 um from the pin, for the same reason.

9. Port registers of the west streams
=====================================

The front ends balance their clocks to the 5.1 ns clk_core insertion target.
The port registers of both west streams, including the clk_ls stage of
u_in169, must therefore have an insertion from their clock pin between
4.6 ns and 5.1 ns at the slow corner. The upper bound is the insertion target,
beyond which the input hold margin falls. The lower bound keeps the loss of
input setup budget (4.34 ns of 8.68 ns for s868, 6.51 ns of 13.02 ns for
s169) under 0.5 ns, within the 0.7 ns skew target. The registers concerned
are listed below.

.. table:: West stream port registers

   ======  ====================================================================  ==========
   Stream  Registers                                                             Clock
   ======  ====================================================================  ==========
   868     u_in868 main_data, main_valid, skid_data, skid_valid and open, and    clk_core
           the last stage of u_clk.u_ready_sync (hs_selected)
   169     u_in169.u_write words, wr_bin, wr_gray, wr_ready, wr_hold, and the     clk_ls_int
           last stage of u_ready_sync, u_open_sync and g_gray_sync
   ======  ====================================================================  ==========

10. Crossings
=============

Every crossing between clock domains is listed below. The falling-edge
domains of the two arms are clocks of their own (clk_hs and clk_ls through
the inverter and test mux), and clk_core is a domain of its own behind the
mux.

.. table:: Synchronizers

   ==============================================  ========================  ==================  ================
   Destination (first stage)                       From                      Source domain       Destination
   ==============================================  ========================  ==================  ================
   u_clk.u_ls_arm.u_mode_sync                      mode_nonly                pin                 clk_ls falling
   u_clk.u_hs_arm.u_grant_sync                     u_ls_arm.grant            clk_ls falling      clk_hs falling
   u_clk.u_ls_arm.u_peer_sync                      u_hs_arm.enable           clk_hs falling      clk_ls falling
   u_clk.u_ls_arm.u_activity.u_toggle_sync         u_hs_arm.toggle           clk_hs falling      clk_ls falling
   u_clk.u_ready_sync                              u_hs_arm.grant_hold[0]    clk_hs falling      clk_core
   u_in169.u_write.g_gray_sync[0..2].u_sync        u_read.rd_gray            clk_core            clk_ls_int
   u_in169.u_write.u_ready_sync                    u_read.rd_ready           clk_core            clk_ls_int
   u_in169.u_write.u_saw_sync                      u_read.rd_saw             clk_core            clk_ls_int
   u_in169.u_write.u_open_sync                     u_read.rd_open            clk_core            clk_ls_int
   u_in169.u_read.g_gray_sync[0..2].u_sync         u_write.wr_gray           clk_ls_int          clk_core
   u_in169.u_read.u_ready_sync                     u_write.wr_ready          clk_ls_int          clk_core
   u_in169.u_read.u_saw_sync                       u_write.wr_saw            clk_ls_int          clk_core
   ==============================================  ========================  ==================  ================

u_clk.u_ready_sync is also cleared asynchronously by u_ls_arm.u_activity.stopped
(section 2.2), and the synchronizers of the clk_hs arm by its clear. The reset
synchronizers of section 5.1 take the reset pins. The remaining crossings are
listed below with their reasons.

.. table:: Other crossings

   ================================  ==========================================  ================================================
   Path                              Kind                                        Reason
   ================================  ==========================================  ================================================
   u_in169.u_write.words to          qualified                                   held data, read only at an index that the
   u_read.out_data                                                               synchronized write pointer has passed
   rst_core_n and                    asynchronous clear of clk_hs registers      asserts at once, and its release is safe because
   u_ls_arm.u_activity.stopped to    (enable, grant_hold, u_grant_sync)          the arm's reset synchronizer keeps the hold
   u_hs_arm                                                                      cleared for two more edges
   u_ls_arm.u_activity.stopped to    asynchronous clear of a clk_core            asserts only while clk_core stands still or the
   u_ready_sync                      synchronizer                                synchronizer is already low, and released alike
   u_hs_arm.enable, u_ls_arm.enable  asynchronous clear of the divider and       asserts only with core_rst_n low and both arms
   to divider, ctl_phase             ctl_phase                                   closed, and released half a source period before
                                                                                 the first clk_core edge
   ================================  ==========================================  ================================================

In nonly clk_core and clk_ls_int both come from the clk_ls pin, and the 169
stage's root chain (section 8.1) brings its registers level with the clk_core
ones. The two clocks are therefore timed together in nonly, setup and hold,
and the FIFO paths between them are ordinary synchronous paths there. The
maximum-delay bound of wide mode stays between clk_hs and the other clocks.

11. Ports
=========

The ports of u_clk are listed below.

.. table:: clk_ctrl ports

   ==============  ===  =====  ======================================================
   Port            Dir  Width  Description
   ==============  ===  =====  ======================================================
   clk_hs          in   1      868 MHz front end clock pin
   clk_ls          in   1      169 MHz front end clock pin
   clk_scan        in   1      scan clock pin
   scan_mode       in   1      shift mode, static
   mode_nonly      in   1      mode pin, asynchronous, 1 for N-only
   rst_core_n      in   1      core reset pin, asynchronous, active low
   rst_ls_n        in   1      169 stage reset pin, asynchronous, active low
   clk_core        out  1      core clock (root of the clk_core tree)
   clk_ctl         out  1      clk_core / 2, clk_core in shift
   ctl_phase       out  1      high in the clk_core cycle ending on a clk_ctl rise
   core_rst_n      out  1      synchronized core reset, inactive in shift
   clk_ls_int      out  1      clk_ls, clk_scan in shift
   ls_rst_n        out  1      synchronized 169 stage reset, inactive in shift
   ls_core_rst_n   out  1      core reset synchronized to clk_ls_int, inactive in shift
   hs_selected     out  1      clk_core runs from clk_hs (clk_core domain)
   clk_core_out    out  1      forwarded clk_core
   clk_ctl_out     out  1      forwarded clk_ctl
   ==============  ===  =====  ======================================================

The ports of u_in868 are listed below. Every port is on clk_core.

.. table:: in868 ports

   ==============  ===  =====  ======================================================
   Port            Dir  Width  Description
   ==============  ===  =====  ======================================================
   clk_core        in   1      core clock
   rst_core_n      in   1      synchronized core reset (core_rst_n)
   hs_selected     in   1      from u_clk
   s868_tdata      in   24     {Q[11:0], I[11:0]}, two's complement
   s868_tvalid     in   1      AXI4-Stream valid
   s868_tready     out  1      AXI4-Stream ready
   x_valid         out  1      sample to u_chan_a
   x_i             out  12     I
   x_q             out  12     Q
   x_ready         in   1      u_chan_a takes the sample, low while it clears
   ==============  ===  =====  ======================================================

The ports of u_in169 are listed below.

.. table:: in169 ports

   ==============  ===  =====  ===========  ========================================
   Port            Dir  Width  Clock        Description
   ==============  ===  =====  ===========  ========================================
   clk_ls          in   1                   clk_ls_int from u_clk
   rst_ls_n        in   1      clk_ls       synchronized 169 stage reset (ls_rst_n)
   rst_core_ls_n   in   1      clk_ls       core reset on clk_ls (ls_core_rst_n)
   clk_core        in   1                   core clock
   rst_core_n      in   1      clk_core     synchronized core reset (core_rst_n)
   s169_tdata      in   24     clk_ls       {Q[11:0], I[11:0]}, two's complement
   s169_tvalid     in   1      clk_ls       AXI4-Stream valid
   s169_tready     out  1      clk_ls       AXI4-Stream ready
   x_valid         out  1      clk_core     sample to u_chan_b
   x_i             out  12     clk_core     I
   x_q             out  12     clk_core     Q
   x_ready         in   1      clk_core     u_chan_b takes the sample
   ==============  ===  =====  ===========  ========================================

12. Verification
================

Two unit testbenches cover the clocking and the input stages. The first,
``tests/unit/clk_ctrl_tb.sv``, holds u_clk, u_in868 and u_in169 with a
channelizer stand-in that clears for 256 cycles after reset and stalls one
cycle in eight. The stream sources send counting samples, and every sample
must arrive once and in order. Samples may be lost only if they were accepted
before a reset closed the port, and the first sample accepted after that must
arrive. The bench checks every clk_core phase (4.3 ns at least) and clk_ctl
phase (8.6 ns at least), that the two arms are never open together, ctl_phase
against each clk_ctl rising edge, that s868_tready is never high on a clk_core
edge that does not come from clk_hs, that the 868 source and u_in868 count the
same transfers, that s169_tready is low in either reset, that both tready
outputs are low while the channelizer clears, and that the forwarded clocks
follow their clocks. It also holds the divider clear of section 10 to its
reason: no clk_core rising edge comes while the clear is asserted, and every
release comes at least 4.30 ns (clk_hs arm) or 6.47 ns (clk_ls arm) before the
next clk_core edge, half the source period less the 40 ps duty budget of
section 8. ``make unit-clk`` runs every test, and ``make unit-clk-bad`` forces
the clear low across a clk_core edge, which both checks must report. Its tests
are listed below.

.. table:: Tests of the clock unit bench

   =============  ==============================================================================
   Test           Content
   =============  ==============================================================================
   powerup_hs0    power-up in nonly with clk_hs held at 0, no control output unknown
   powerup_hs1    power-up in nonly with clk_hs held at 1, no control output unknown
   powerup_wide   power-up in wide
   stop           clk_hs stops 1, 2 and 3 cycles after mode_nonly rises, held high and held low,
                  then again with a core reset while clk_hs stands still and while clk_core
                  waits for it to restart
   pause          clk_hs pauses in wide mode for 1 to 40 half periods, high and low: no stop
                  declared, clk_core takes every clk_hs edge
   switch         20 switches each way with both streams running, then 4 each way with a
                  core reset while both arms are closed
   toggle         300 changes of mode_nonly 3 ns to 150 ns apart, then one switch each way
   drift          clk_hs at 49.8% duty with 1000 ppm and 10 ppm of drift, 12,000 clk_ls cycles
   resets         each reset alone and both, at 39.06 ns and 104.16 ns, at eight phases of the
                  other clock in each mode, a 169 reset while clk_core stands still in a
                  switch, a core reset while clk_ls pauses, and 1 ns to 5 ns pulses
   scan           every clock is clk_scan and the resets are inactive
   =============  ==============================================================================

The second, ``tests/unit/clk_fifo_tb.sv``, drives u_in169 alone with free
clocks that can pause, and reset synchronizers of its own. It applies each
reset at eight phases of the other clock, each reset while the other side's
clock pauses, eight stalls that fill the FIFO, and a second reset of one side
swept over 40 ns after the other side has become ready again. It runs at the
minimum reset length, at 104.16 ns, at 1 ns and 5 ns, with clk_core at
8.68 ns and at 13.02 ns, and with the source sending in every cycle.

Both benches run in the four-state simulator with the kit's cell models, in
the same simulator from random start states of the units, in Verilator with
stand-ins for the five kit cells (``tests/unit/clk_cells.sv``), and in both
simulators with a synchronizer model (``tests/unit/clk_sync_jitter.sv``) that
takes an input changed less than 0.3 ns before the edge one edge late at
random. In that model the synchronizer of hs_selected has a window of 5 ns,
so that it resolves late for any phase between clk_hs and clk_core. Every run
passed with seeds 1 to 3. The drift test saw at most two quiet clk_ls cycles.

Hand-made faults were each caught by at least one run: the clk_hs arm without
its hold, ready taken two stages before the enable, a wait of two cycles in
the clk_ls arm, no clear of hs_selected or of the clk_hs arm by the detector,
no detector term in the clk_ls enable, a detector limit of two, ctl_phase
inverted, s868_tready without hs_selected or without x_ready, either FIFO
side starting without the other's acknowledge, no pointer clear on either
side, no read side hold, x_valid without the write side's state, s169_tready
without the read side's state, without rd_open or without the full test, and
rd_open without x_ready. The zero-delay
runs cannot show duty-cycle distortion, which section 8 and the sign-off
pulse-width check cover.
