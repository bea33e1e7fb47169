==============
Project checks
==============

1. Overview
===========

Tralee-RX is signed off by the sign-off command, once for the partition
det_group and once for the top tralee_rx. The project's own checks measure
what that command does not: the clk_core tree and the channels across the
partition boundary, the clock phases at the partition pins, the starting
utilization of the die, scan shift, a four-state start from power-up,
source switching on the routed netlists, meters received from the stream
pins, the carrier sweep of the models, the divider clear of the clock unit
and the equivalence of the routed top with its RTL. The sections below
give the figures of run R8 (derived outline of 3,970 x 3,055 um) unless
another run is named; the figures of run R10 are in the table below and in
runs/r10_closure.rst.

Each check is a make target that writes a report or log under build/ and
ends with a non-zero status on a breach, and also on a missing input, a
crash, a time-out or a report line that it cannot read. Each check except
the long simulation has a bad-input target, which passes only when its
check fails with the expected fault. The long simulation runs its bad input
as part of its own target. ``make ci`` runs the checks that take minutes
(check-registers, flat-timing, check-layout, scan-sim, xprop-sim) and their
bad inputs.
``make signoff`` runs the sign-off command on both levels, one after the
other, and every own check and bad input beside it, and ``make -k signoff``
runs every one of them whatever fails before.

The checks read each level's ECO stage under build/ and the checkout's
RTL. The model test runs the carrier sweep with seeds 1 to 8 at the sweep's
levels and at 70 dB-Hz, and the R2 meter that release 1.0 lost (seed 2,
channel 4 at -15.5 kHz, 80 dB-Hz). Its bad inputs are the earlier
channelizer split and the 1.0 rank, which must lose that meter. The
register check (make check-registers) reads the register table that
synthesis writes for each level and fails where every bit of an RTL
register was removed because nothing reads it; its bad input is
tests/cases/registers_unused.tsv. ``make signoff`` starts the sign-off
command on both levels first and runs the own checks three at a time beside
it. The figures of release 1.2 are in runs/r13_release.rst.

The checks, their limits and the results of R10 are listed below.

.. table:: Checks and results of run R10

   =====================  =============  ===================  ==================================  =========================
   Quantity               Target         Limit                Source                              R10 result
   =====================  =============  ===================  ==================================  =========================
   Carrier sweep          model-test     every offset of      Tralee-RX requirements, Targets;    R2 1,210 of 1,210, N 156
                                         every channel gives  channelizer specification,          of 156, pass
                                         its frame            section 11.2
   Divider clear          unit-clk       no clk_core edge     clocking specification,             108 releases checked,
                                         while asserted,      sections 10 and 12                  shortest lead 4.340 ns,
                                         release 4.30 ns                                          pass
                                         (6.47 ns) ahead
   Routed top equal to    equiv-top      a proof with every   Tralee-RX requirements,             2,473 of 2,473 compare
   its RTL                               point decided        Verification and sign-off           points, EQUIVALENT, pass
   clk_core skew          flat-timing    0.7 ns at most       Tralee-RX requirements, Targets     0.364 ns, pass
   Insertion, every sink  flat-timing    5.1 ns at most       Tralee-RX requirements, Targets     4.828 ns, pass
   West stream port       flat-timing    4.6 to 5.1 ns,       clocking specification, section 9   4.670 to 4.763 ns, pass
   registers                             slow corner
   Derated clock phase    min-phase      4.3 ns at least,     Tralee-RX requirements, Targets;    4.3256 ns (slow),
   at partition pins and                 root chain within    architecture, section 2             4.3354 ns (fast); +5.3 ps,
   clk_core_out                          40 ps of duty                                            pass
   Channels between       check-layout   40 um at most        Tralee-RX requirements, Targets     30.0 um, pass
   partitions
   Starting utilization   check-layout   56% (55.5 to 56.5%)  Tralee-RX requirements, Floorplan   56.4%, pass
   =====================  =============  ===================  ==================================  =========================

The scan shift, four-state, source switching and long simulation results
of R10 come from the clean-checkout run and are listed in runs/runs.rst.
The equivalence proof is described in tools/README.rst, section 5. The
phase check reads the routed top with its extraction, one session for each
mode and corner, with the SDC's 5% derate, and takes the timer's
pulse-width checks at the four partition clock pins and at clk_core_out,
so that it stands in for the 4.3 ns limit that the sign-off command's
pulse-width items do not apply. In wide mode it also reports each
section's change of the high phase along the clock path. Its bad inputs
hold a rising edge back 0.15 ns at u_det2 and 50 ps inside the root chain,
and remove the parasitics. The clock unit's bench and its bad input are
described in the clocking specification, section 12, and the carrier sweep
in the channelizer specification, section 11.2.

.. table:: Checks and results of run R8

   =====================  ============  ===================  ==================================  =========================
   Quantity               Target        Limit                Source                              R8 result
   =====================  ============  ===================  ==================================  =========================
   clk_core skew          flat-timing   0.7 ns at most       Tralee-RX requirements, Targets     0.347 ns, pass
   Insertion, every sink  flat-timing   5.1 ns at most       Tralee-RX requirements, Targets     4.878 ns, pass
   West stream port       flat-timing   4.6 to 5.1 ns,       clocking specification, section 9;  4.734 to 4.827 ns, pass
   registers                            slow corner          design review, R-6
   Channels between       check-layout  40 um at most        Tralee-RX requirements, Targets     30.0 um, pass
   partitions
   Starting utilization   check-layout  56% (55.5 to 56.5%)  Tralee-RX requirements, Floorplan   55.9%, pass
   Scan chains            scan-sim      500 flops at most,   Tralee-RX requirements, Modes       120 chains, at most 434
                                        every chain flushed                                      flops, pass
   Four-state start       xprop-sim     no control output    Tralee-RX requirements,             no unknown value, pass
                                        unknown after reset  Verification and sign-off
   Clock phase at         switch-sim    4.3 ns at least,     Tralee-RX requirements, Targets     4.305 ns (slow), 4.325 ns
   partition pins in                    frames equal the                                         (fast), frames equal,
   source switching                     model                                                    pass
   Meters from the pins   long-sim      frames equal the     Tralee-RX architecture, section 9   4 of 4 runs pass (RTL,
                                        model                                                    commit 9728a47)
   =====================  ============  ===================  ==================================  =========================

The reports go to build/checks (flat timing and layout), build/sim (scan
and four-state), build/switch and build/long.

2. Flat timing
==============

2.1 Function
------------

The flat timing check times the top and the four copies of det_group as one
die and measures the clk_core tree across the partition boundary, which
neither level sees alone. Each session times one mode (wide or nonly) at one
corner (slow or fast). It reads the kit's LEF and the Liberty files of the
corner and the routed netlists of both levels, and links the top with
det_group as a module, so that the partition's own tree and registers are
timed and not its Liberty view. The top's SPEF is read for the top and the
partition's SPEF once for each of u_det0 to u_det3. The constraints are those
of the top for the mode, with every clock propagated. A timed and loaded net
without parasitics fails the check, because it shows a SPEF written for
another netlist.

The latency of a sink is the arrival of its clock's rising source edge at
the sink's clock pin, midway between the early and the late arrival. The
derates are 5% either way, so this midpoint is the nominal latency.
Insertion is the latency less the arrival at the block's clock pin, which is
clk_hs in wide mode, clk_ls in N-only mode, and clk_ls for the 169 input
stage in both. Every register clock pin and every SRAM clock pin is a sink.
A register clock pin that no clock reaches fails the check, since its
insertion is unknown.

The clk_ctl divider (u_clk.divider) is clocked by clk_core but makes
clk_ctl, so it belongs to the clock network and must lead the registers of
its own branch. It is named in the report apart from the other sinks and
left out of the clk_core skew. Its clock pin still counts for insertion.

The values computed and their limits are listed below.

.. table:: Values of the flat timing check

   ==========================  =============================================  ==============  ==================================
   Value                       Computed from                                  Limit           Source
   ==========================  =============================================  ==============  ==================================
   clk_core skew               latest less earliest latency over every        0.7 ns at most  Tralee-RX requirements, Targets
                               clk_core register and SRAM clock pin of the
                               top and the four partitions, the divider left
                               out
   Insertion                   every sink of every clock, from the clock      5.1 ns at most  Tralee-RX requirements, Targets
                               pin that the clock comes from
   West stream port registers  insertion of the registers that the s868 and   4.6 to 5.1 ns,  clocking specification, section 9;
                               s169 ports reach, clk_ls stage included        slow corner     design review, R-6
   Forwarded clock lead        mean latency of the north port registers of    within the      integration notes, section 3;
                               the clock less the arrival at clk_core_out or  north ports'    design review, DR-11
                               clk_ctl_out                                    slacks
   Setup and hold              worst slack and number of violating endpoints  0 ns at least   Tralee-RX requirements, Targets
   ==========================  =============================================  ==============  ==================================

Port registers are found from each port through buffers and logic, net by
net in the direction of the signal, up to the first register. A west or
north port whose path reaches a partition pin before a register fails the
check, because all those registers lie in the top. The west window is
applied at the slow corner in both functional modes to both streams, and
reported at the fast corner. The lead window, taken from the slacks of the
north ports of the same clock in the same session, and the slack are
applied in both functional modes at both corners. The check also fails on an SRAM count other than 17, an empty
set of sinks in the top or in any partition, an empty set of port
registers, and a slack or report line that it cannot parse.

2.2 Bad inputs
--------------

Each bad input is a constraint file read after the project's own, run in
wide mode at the slow corner on the routed files. The cases and their
outcome are listed below, on R8 for the first three.

.. table:: Bad inputs of the flat timing check

   ===========================  =========================================  ===========================================
   Case                         Change                                     Outcome
   ===========================  =========================================  ===========================================
   flat_timing_bad_skew.sdc     1.2 ns assigned to the first clock buffer  fails as expected: skew 1.321 ns, insertion
                                inside u_det3                              5.837 ns at a u_det3 pool register
   flat_timing_bad_west.sdc     1.6 ns assigned to the buffer behind the   fails as expected: insertion 6.313 ns, s169
                                clk_ls pin                                 port registers at 6.289 to 6.298 ns
   flat_timing_bad_noclock.sdc  clk_hs held at 0 in wide mode              fails as expected: no arrival of clk_hs at
                                                                           its own pin
   flat_timing_bad_slack.sdc    3 ns of setup and 1 ns of hold             fails as expected on negative setup and
                                uncertainty on clk_core                    hold slack
   flat_timing_bad_lead.sdc     1.2 ns assigned to the buffer that drives  fails as expected: clk_core_out lags the
                                clk_core_out                               north port registers by about 1 ns
   ===========================  =========================================  ===========================================

The skew case shows that a late partition is measured and judged, the west
case that the window of the west port registers is, and the noclock case
that a session in which no clock reaches the sinks fails rather than
passing empty. The slack case shows that negative slack fails the check,
and the lead case that a forwarded clock outside its window does. The
router places an antenna diode on the net of the clk_ls pin, so the west
case selects the buffer on that net by its cell.

2.3 Results of R8
-----------------

The four sessions read build/tralee_rx/route.v and route.spef and
build/det_group/route.v and route.spef of R8. Every timed driver had
parasitics in every session. The figures are listed below (ns). Insertion is
the worst sink over every clock. A negative lead means that the forwarded
clock reaches its pin after the mean arrival at the registers of its north
ports.

.. table:: Flat timing of run R8 (ns)

   =====  ======  =====  =========  ==============  ==============  ============  ===========  =====  =====  ======
   Mode   Corner  Skew   Insertion  s868 registers  s169 registers  clk_core_out  clk_ctl_out  Setup  Hold   Result
                                                                    lead          lead         slack  slack
   =====  ======  =====  =========  ==============  ==============  ============  ===========  =====  =====  ======
   wide   slow    0.347  4.863      4.734 to 4.796  4.818 to 4.827  -0.262        -0.241       0.068  0.167  pass
   wide   fast    0.115  2.135      2.025 to 2.052  2.130 to 2.134  -0.106        -0.101       1.677  0.065  pass
   nonly  slow    0.347  4.878      4.749 to 4.810  4.818 to 4.827  -0.262        -0.241       2.786  0.167  pass
   nonly  fast    0.115  2.135      2.031 to 2.057  2.130 to 2.134  -0.106        -0.101       4.452  0.065  pass
   =====  ======  =====  =========  ==============  ==============  ============  ===========  =====  =====  ======

Each session found 42,908 register and SRAM clock pins, all clocked, on 17
SRAMs. Of these, 8,212 are clk_core sinks of the top (the divider excluded),
8,557 are clk_core sinks of each partition, 313 are on clk_ctl, 141 on
clk_ls and 13 on clk_hs. The west ports reach 52 registers on clk_core and
109 on clk_ls, the north ports 39 on clk_core and 111 on clk_ctl. No
endpoint violated setup or hold.

At the slow corner the worst insertion of each clock and the number of sinks
over the limit are listed below.

.. table:: Worst insertion by clock, slow corner, run R8 (ns)

   =====  ========  =======  ======  ======  ==========
   Mode   clk_core  clk_ctl  clk_ls  clk_hs  Sinks over
                                             5.1 ns
   =====  ========  =======  ======  ======  ==========
   wide   4.863     4.595    4.842   2.985   0
   nonly  4.878     4.610    4.842   2.985   0
   =====  ========  =======  ======  ======  ==========

The earliest clk_core sink lies in u_det2 (4.516 ns in wide mode at the slow
corner) and the latest in the scheduler of the top (4.863 ns).

Every session passes, so the flat timing check passes on R8.

2.4 Not covered
---------------

* Both corners read the same SPEF of each level, which the flow extracts
  with one set of RC rules. The fast corner is therefore timed on nominal
  wires, while sign-off extracts again with minimum RC there.
* With det_group linked as a module, the set_min_pulse_width of the top's
  constraints names hierarchical pins and does not act. Pulse width is not
  judged here. Sign-off judges it with the partition as a cell.
* The midpoint latency assumes equal early and late derates.
* The insertion includes the delay that the driving cell of the constraints
  adds at the clock pin.

3. Layout
=========

3.1 Function
------------

The layout check reads the routed DEF of both levels, the partition's LEF
and the floorplan DEF of both levels. Each partition's box is its placement
in the top's DEF with the size of the partition's LEF, which must equal the
die of the partition's DEF. Two partitions are adjacent where their edges
face each other across a gap that no third partition enters, and the
channel is the distance between the facing edges. An overlap, a partition
that faces no other, or a number of partitions other than four fails the
check.

Utilization counts the area of every cell, buffer and SRAM of both levels
over the die's core (Tralee-RX architecture, section 6). The top's own
instances are counted once and the partition's four times, and fill and
decap cells count as free area. The core is the die less the margin between
the die edge and the top's first row on every side. The starting
utilization of 56% is a target for the floorplan, set by die cost, and not a
ceiling for the finished layout. The check therefore reads it from the
floorplan DEF of each level (synthesized, scan-inserted netlists), and a
start from 55.5% to 56.5% meets it, since the target is given to a whole
percent. The routed figure, with clock trees, repair buffers and antenna
diodes, is reported without a limit.

3.2 Bad inputs
--------------

The bad inputs are small DEF and LEF files in which one block in each
level's LEF carries the area of that level's cells. They are listed below
with their outcome on R8.

.. table:: Bad inputs of the layout check, run R8

   ===============================  ==========================================  ==========================================
   Input                            Change                                      Outcome on R8
   ===============================  ==========================================  ==========================================
   u_det3 moved 60 um north         90 um channel above u_det2, start at 56.0%  fails on the channel alone (90.00 um)
   partition with its SRAMs only    starting utilization 30.2%                  fails on the starting utilization alone
   missing top DEF                  no file                                     fails, cannot check the layout
   ===============================  ==========================================  ==========================================

These inputs show the rules and the arithmetic, not the DEF reader's
handling of a full routed file, which the R8 run covers.

3.3 Results of R8
-----------------

The layout figures of R8 are listed below.

.. table:: Layout of run R8

   ===========================  ===================
   Value                        Result
   ===========================  ===================
   Die                          3,970 x 3,055 um
   Partition                    2,935 x 732 um
   Channels u_det0 to u_det3    30.0, 30.0, 30.0 um
   Core                         12,074,932 um2
   Start, top cells and SRAMs   1,622,453 um2
   Start, partition (each)      1,282,560 um2
   Starting utilization         55.9%
   Routed, top cells and SRAMs  1,727,056 um2
   Routed, partition (each)     1,385,197 um2
   Routed utilization           60.2%
   ===========================  ===================

The channels meet the 40 um limit and the starting utilization meets the
56% target, so the check passes.

4. Scan shift
=============

4.1 Function
------------

Every flop of Tralee-RX is a scan flop, and chains hold at most 500 flops.
The partition has its own chains, and the top has chains of its own in bits
0 to 19 of its scan ports. The chains of partition k use the 20 bits from
20 + 20k upwards.

The chains are traced from the netlist, not taken from a list. The trace
follows each chain from its scan_in bit through the scan data and Q pins of
flops, buffers, inverters, lockup latches and the scan pins of each
partition instance, to the scan_out bit that it reaches. It fails when a
chain forks, ends nowhere, reaches another bit's scan_out, passes a flop
without scan, holds more than 500 flops or none, or when a scan flop lies on
no chain. At the top it also fails when a partition chain is not on its
bits. It checks that the scan enable of every flop comes from scan_en, and
the test enable of every clock gate (sg13g2_slgcp_1) from scan_mode,
through buffers only. The trace writes the length, output bit and polarity
of each chain for the testbench, with the net on every flop and latch reset
pin and the enable pins of every SRAM.

The testbench holds the netlist with the kit's cell models and the SRAMs'
functional models, without delays. Every flop starts unknown, scan_mode and
scan_en are high from the start, and the shift clock runs at 40 ns (clk_core
at the partition, clk_scan at the top, with clk_hs and clk_ls stopped). At
the top both reset pins are held asserted throughout, because scan_mode must
hold every reset inactive, and every functional input is unknown. Each
chain receives a repeated 0011 pattern with an 8-bit marker, which starts
two bits later on each further chain, so that two chains of equal length
that trade their tails are told apart. The pattern is longer than twice the
longest chain. A chain passes when the length measured from the marker
equals the traced length and no bit differs. At every change every reset
net must be 1 and every SRAM enable pin 0.

4.2 Bad inputs
--------------

``make scan-sim-bad`` writes two broken copies of the routed partition
netlist and runs each against the chains of the real netlist. Both failed as
expected on R8, as listed below.

.. table:: Bad inputs of the scan shift, run R8

   =====================================  ===========================================================
   Copy                                   Outcome on R8
   =====================================  ===========================================================
   Chains 3 and 11 trade scan inputs at   trace fails (scan_in[3] ends at scan_out[11]); shift fails
   flop 200                               with chain 3 measured at 444 and chain 11 at 412 flops,
                                          428 in the netlist
   A_MEN of pool SRAM 1 tied high         shift fails on that SRAM enable in the first cycle
   =====================================  ===========================================================

The reset watch was seen failing on a real netlist before the RTL freeze.
The reset synchronizers of the clock mux arms were then not held inactive
in shift and cleared the arm registers on chain 19. The frozen RTL holds
them inactive, and the top passes on R8.

4.3 Results of R8
-----------------

The shift runs of R8 on the routed netlists of both levels, the top holding
the routed partition in its four instances, are listed below. Each chain
length is followed by the number of chains of that length.

.. table:: Scan shift of run R8

   =========  ======  ======  =========  =======  =====  =======  ======  ======
   Level      Chains  Flops   Lengths    Lockup   Reset  SRAM     Shift   Result
                                         latches  nets   enables  cycles
   =========  ======  ======  =========  =======  =====  =======  ======  ======
   det_group  20      8,554   428 (19),  0        1,382  21       1,341   pass
                              422 (1)
   tralee_rx  100     42,882  434 (19),  4        7,053  154      1,515   pass
                              428 (76),
                              422 (4),
                              420 (1)
   =========  ======  ======  =========  =======  =====  =======  ======  ======

The partition holds 1,693 clock gates and the top 44. The top's lockup
latches sit one on chain 0 and three on chain 19. The runs took 1 s and 7 s.

4.4 Not covered
---------------

* The simulation has no delays. Setup and hold in shift, the lockup
  latches' timing and clock skew are left to sign-off timing.
* Only shift is simulated. Capture, and test coverage by ATPG, are not.

5. Four-state simulation
========================

5.1 Function
------------

The four-state run starts from power-up with every register, latch and SRAM
word unknown, goes through the reset and runs long enough to pass slot
samples through detection (design review, DR-08). It runs on the top
synthesis netlist with the routed partition netlist in each of the four
instances, the kit's cell models and the SRAMs' functional models, without
delays. In a netlist an unknown value spreads through gates as it would
through the logic, without the optimism of RTL if and case statements.

clk_hs runs at 8.680 ns and clk_ls at 13.020 ns. The reset pins and
mode_nonly are unknown for 20 ns, then both resets are asserted for 200 ns
and released together. Both streams then offer one sample every 60 cycles
of their clocks, and the ID register and partition 0's slot enables are
read once clk_core runs. The run lasts until every partition has taken at
least two slot samples and 12,000 clk_core cycles have passed, twice the
5,760 cycles in which the channelizer filters read delay-line words from
before the reset. The N-only runs hold clk_hs at 0 or at 1 from power-up
(design review, DR-01).

From the end of the minimum reset length (39.06 ns) the following must
never be unknown:

* s868_tready, s169_tready, m_frame_tvalid, m_frame_tlast, s_axil_awready,
  s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, clk_core_out
  and clk_ctl_out;
* m_frame_tdata while m_frame_tvalid is high, and the write response and
  read data while bvalid or rvalid is high;
* at each partition, smp_valid, hit_valid, rdy_valid, pg_req_ready,
  pg_rsp_valid and cfg_ack, the slot sample while smp_valid is high and the
  hit record while hit_valid is high;
* every net on a reset pin of both netlists and every SRAM enable pin. The
  kit's SRAM model takes an unknown enable as off, so an unknown enable
  would not show in the memory's contents.

5.2 Bad input
-------------

``make xprop-sim-bad`` runs the wide case with the reset pins never
asserted. On R8 it failed as it must: m_frame_tvalid and the other control
outputs were unknown, with 70,595 unknown values in the reset window,
831,118 after it and 1,992 at the partition ports in 2,000 ns.

5.3 Results of R8
-----------------

The runs of R8 are listed below. Each watched 5,539 reset nets and 154 SRAM
enable pins.

.. table:: Four-state runs of run R8

   =====  =========  ============  ==============  =============  =======  ======
   Mode   clk_hs     clk_core      Stream samples  Slot samples   Unknown  Result
                     cycles after  (868, 169)      per partition  values
                     reset
   =====  =========  ============  ==============  =============  =======  ======
   wide   running    12,111        199, 133        26             0        pass
   nonly  held at 0  12,112        0, 199          12 to 13       0        pass
   nonly  held at 1  12,112        0, 199          12 to 13       0        pass
   =====  =========  ============  ==============  =============  =======  ======

5.4 Not covered
---------------

* The top is its synthesis netlist. The routed top netlist was not run on
  R8.
* The streams carry no meter, so no hit is produced. The slot samples pass
  the matched filter, tracking, correlator and pick, but the candidate,
  page and decoder paths are not reached with unknown state behind them.
* The SRAMs' functional model writes nothing on an unknown enable and
  returns its old data, so unknown contents are found only where an unknown
  word is read.
* The run has no delays.

6. Source switching
===================

6.1 Function
------------

The switching simulation moves clk_core between clk_hs and clk_ls 20 times
in each direction on the routed netlists of both levels, with both front
ends paused, and measures every high and low phase at the clock pins
(Tralee-RX requirements, Targets). The top runs as its routed netlist and
each of the four partitions as the routed netlist of det_group, with the
kit's cell models and the SRAMs' functional models. Frames reach the
decoders through the replay path of the control bus's page window, which
needs no stream sample, and every record on m_frame is compared with the
record of the reference model.

clk_hs has a period of 8.680 ns and a duty cycle of exactly 50.0%. clk_ls
runs 200 ppm fast (13.0174 ns), so that the two sources pass through every
relative phase. mode_nonly changes at a random time 200 ns to 1 us after the
previous switch has settled, and each switch is then given 1 us. Forty
replay candidates in five batches (all four kinds, coded and uncoded, true
and false, two in each partition a batch) give 20 frames, and four bursts
of 11, 11, 11 and 7 switches start as soon as a batch is posted, so that its
last candidates are decoded while clk_core switches. The frame sink holds
m_frame_tready low one cycle in four. Only seed 1 is run.

Three runs are made, one without delays and one at each corner with delays
from SDF. Each netlist is written in the same layout session as its
extraction and its SDF. The partition's SDF is annotated into each of the
four copies. The top's SDF times the partitions by their Liberty views, so
those entries are removed, and the wires from the top into the partition
pins are left out as well, except the clock wire to each clk_core pin,
because the simulator failed to read them (section 8). The SRAM access times
are applied at their output pins. Timing checks are off in the timed runs,
because the first stage of every synchronizer samples an asynchronous edge
and the models would turn it unknown. A zero-delay run shows every phase as
an exact half period and cannot show duty-cycle distortion, so the timed
runs decide.

The checks of every run are listed below.

.. table:: Checks of the switching simulation

   ===============  ==============================================================================
   Check            Rule
   ===============  ==============================================================================
   Phases           every high and low phase at u_det0 to u_det3 clk_core 4.3 ns at least. The
                    phases of clk_core_out and clk_ctl_out are reported, not judged. No pin may
                    be unknown
   Source changes   20 changes to clk_ls and 20 to clk_hs at every pin, read from the rise-to-rise
                    interval
   Switch time      clk_core_out running from the new source 1 us after each mode change
   Frames           every m_frame record equal to the model's, with its timestamp between the
                    timer reads around its post, none missing and none unexpected
   Counters         HITS to ERRORS equal to the model's totals, POOL_STATUS of every partition at
                    96 free pages at the end
   Protocol         no control-bus or frame-stream protocol violation
   ===============  ==============================================================================

The pass criterion is the partition clock pins, as the requirements state.
The forwarded clocks leave the block for the SoC, and their phases are
listed in section 8. A timed run also fails if an SDF file cannot be read or
any of its entries finds no instance.

6.2 Bad inputs
--------------

Both bad inputs run without delays on the routed netlists of R8. They are
listed below.

.. table:: Bad inputs of the switching simulation, run R8

   =============================  ===================================================  ==========================================
   Input                          Outcome on R8                                        What it shows
   =============================  ===================================================  ==========================================
   clk_hs arm enable forced to 1  72 phases under 4.3 ns at each u_det pin and at      the phase check sees a glitch that the mux
   for 2 us after the fifth       clk_core_out (least 0.890 ns), run failed. 20 of 20  passes through the tree to every partition
   switch to nonly                frames were still correct                            pin, and the verdict follows it
   word 3 of one record changed   record of slot number 27, word 3 0x94a99009          the frame comparison reads the whole
   in a copy of the vectors       against 0x94a99000 of the model, run failed          record against the model
   =============================  ===================================================  ==========================================

6.3 Results of R8
-----------------

The runs of ``make switch-sim`` on the routed netlists of R8, seed 1, gave
the least phases below (ns). The partition figures are the least of the four
pins. The columns give the steady phases in wide and in N-only mode and the
phases within the microsecond after each change.

.. table:: Least phases of run R8 (ns)

   ====  ============  =====  =====  ======  ======  ========  ========
   Run   Pin           Wide   Wide   N-only  N-only  Switches  Switches
                       high   low    high    low     high      low
   ====  ============  =====  =====  ======  ======  ========  ========
   zero  u_det0 to 3   4.340  4.340  6.509   6.509   4.340     4.340
         clk_core_out  4.340  4.340  6.509   6.509   4.340     4.340
         clk_ctl_out   8.680  8.680  13.018  13.018  8.680     8.680
   slow  u_det0 to 3   4.305  4.347  6.472   6.518   4.305     4.347
         clk_core_out  4.250  4.430  6.417   6.601   4.250     4.430
         clk_ctl_out   8.612  8.748  12.950  13.086  8.612     8.748
   fast  u_det0 to 3   4.325  4.342  6.492   6.513   4.325     4.342
         clk_core_out  4.309  4.371  6.476   6.542   4.309     4.371
         clk_ctl_out   8.659  8.701  12.997  13.039  8.659     8.701
   ====  ============  =====  =====  ======  ======  ========  ========

The frames and the verdict of each run are listed below.

.. table:: Frames and verdicts of run R8

   ====  =================  ===========  ======
   Run   Frames             Switches to  Result
                            nonly, wide
   ====  =================  ===========  ======
   zero  20 of 20, 0 wrong  20, 20       pass
   slow  20 of 20, 0 wrong  20, 20       pass
   fast  20 of 20, 0 wrong  20, 20       pass
   ====  =================  ===========  ======

Every pin saw 20 changes to clk_ls and 20 to clk_hs in every run, no pin was
unknown, every SDF entry was applied, and the counters and pools were as
expected. The least phase at the partition pins is 4.305 ns at the slow
corner and 4.325 ns at the fast corner, against the 4.3 ns limit, so the
switching target is met on R8.

The lowest slow-corner phase is at u_det0 and u_det1 clk_core. The cells of
the path of u_det0 from the clk_hs pin, read from the slow run's SDF, take
36.0 ps from the high phase, within the 40 ps duty-cycle distortion budget
of the Tralee-RX architecture, section 2. The largest single loss is 28.2 ps
at the tree stage clkbuf_leaf_0__001045_ (sg13g2_buf_4), which rises 28 ps
slower than it falls.

The forwarded clock clk_core_out is reported, not judged. Its high phase is
4.250 ns at the slow corner and 4.309 ns at the fast corner (section 8). The
stages of its path, read from the slow run's SDF, show where the high phase
is lost. The change of the high phase along the path is listed below (ps,
wires left out).

.. table:: High-phase change along the clk_core_out path, slow corner, run R8 (ps)

   =======================================  ============  =====  =====  ======
   Stage                                    Cell          Rise   Fall   Change
   =======================================  ============  =====  =====  ======
   clk_hs pin to core_delay_38              44 stages                   +12.6
   clock tree to clkbuf_11_163__f__001045_  11 stages                   -44.8
   clkbuf_leaf_1105__001045_                sg13g2_buf_4  169.0  141.2  -27.8
   u_clk.u_core_out_buf.u_cell              sg13g2_buf_4  141.1  114.3  -26.8
   output13227                              sg13g2_buf_1  126.2  121.4  -4.8
   =======================================  ============  =====  =====  ======

The root, the muxes and the delay chain together change the high phase by
+12.6 ps. The 11 tree stages behind them take 44.8 ps. The two sg13g2_buf_4
stages at the end of the path (clkbuf_leaf_1105__001045_ and
u_clk.u_core_out_buf) rise 28 ps and 27 ps slower than they fall at their
loads and take 54.6 ps, and the output buffer 4.8 ps.

6.4 Not covered
---------------

* The SDF values are one corner's, without on-chip variation, and the
  clocks are ideal, without jitter or duty error at the pins.
* The partition's SDF is written on its own, so the slew at its clk_core
  pin comes from the driving cell of its constraints (sg13g2_buf_4), not
  from the top's tree buffer. The wire delay to the pin comes from the top's
  SDF.
* Phases are measured at the partition pins, not at the registers inside
  the partitions.
* Timing checks are off in the timed runs, and only seed 1 is run.
* The streams are paused, so the input stages are not exercised across the
  switches here. The clock unit's own testbench switches with both streams
  running (clocking specification, section 12), on RTL.

7. Long simulation
==================

7.1 Function
------------

The long simulation receives a meter from the stream pins. The meter's
frame is modulated as Wireless M-Bus mode R2 or mode N, enters at s868 in
wide mode or at s169 in either mode, and passes the channelizer, detection
in the partitions, the scheduler with its merge, the decoders and the CRC
unit before it leaves on m_frame. No register is written, so the receiver
runs with its reset configuration (every slot enabled, threshold 22,
MERGE_WINDOW 4, slots 10 to 15 coded). A meter needs millions of cycles
(Tralee-RX architecture, section 9), so the runs are RTL in Verilator, in two
states, with the kit's SRAM models. They do not depend on the layout. The
figures of this section come from the frozen RTL (commit 9728a47). The
runs on the R2 sub-band RTL, fifteen more meters at 0, 3 and 7.5 kHz from a
sub-band centre among them, are recorded in runs/long_sim.rst.

The stimulus is made at build time from the project's models, which also
give the expected hits, records, counters and pool occupancy. The case file
that they give must equal the committed one, so the samples and the expected
results always come from the same models. A run passes when the testbench
prints its pass line, and make fails on any other end, a crash or a
time-out included. The checks of every run are listed below.

.. table:: Checks of the long simulation

   ===========================  ==============================================================
   Check                        Rule
   ===========================  ==============================================================
   Hits                         every hit of the four partitions, read at the partition ports
                                inside the design, is a model hit for that partition and slot,
                                in order, with equal index, metric, offset and RSSI, and every
                                model hit is seen
   Frame records                every record on m_frame equals the model's word for word
                                except the timestamp, and no other word leaves
   Timestamp                    the upper half of the testbench's clk_core count at the hit,
                                within one
   Counters                     HITS to ERRORS equal the model's after the stream has ended
                                and 60,000 cycles have passed
   Occupancy                    POOL_STATUS of each partition and QUEUE equal the model's,
                                FIFO_LEVEL is 0
   Files and time               a short or missing file fails, and the watchdog ends a run at
                                1.1 times the stream's duration plus 2 ms
   ===========================  ==============================================================

7.2 Runs and results
--------------------

The four runs are listed below. Offsets are from the channel centre.

.. table:: Long simulation runs

   ========  =====  =============================  ===========  ==========================================
   Run       Mode   Meter                          Frame        Content
   ========  =====  =============================  ===========  ==========================================
   r2_wide   wide   R2, channel 3, -7.1 kHz,       30 bytes,    one sub-band, uncoded first check, full
                    868 stream                     one page     check and copy, four false hits
   n_wide    wide   N, channel 3, +1.7 kHz,        15 bytes,    hits in partitions 2 and 3, the larger
                    169 stream                     one page     kept, six false hits left open
   n_nonly   nonly  N, channel 1, -1.4 kHz,        30 bytes,    two partitions, the accept and a second
                    169 stream                     two pages    page, one false hit failing its header
                                                                trial
   merge     wide   N, channel 4, 0 kHz,           15 bytes,    equal metrics in partitions 1 and 2, the
                    169 stream                     one page     held record wins twice (MERGES 2)
   ========  =====  =============================  ===========  ==========================================

The results of ``make -j4 long-sim`` on commit 9728a47 (Verilator 5.046, one
thread a run, four runs side by side) are listed below. The sync is the
clk_core cycle of the hit whose record left, and the frame the cycle of the
record's last word on m_frame, both counted from the end of the reset.

.. table:: Results of the long simulation, RTL of commit 9728a47

   ========  ======  ====  =====  ===========  ===========  ===========  =========  ======
   Run       Result  Hits  False  Sync, cycle  Frame,       Cycles in    Simulated  Wall
                                               cycle        all          time       time
   ========  ======  ====  =====  ===========  ===========  ===========  =========  ======
   r2_wide   pass    5     4      1,870,887    14,163,043   14,489,076   125.8 ms   812 s
   n_wide    pass    8     6      1,273,694    7,403,193    7,577,076    65.8 ms    427 s
   n_nonly   pass    3     1      850,174      8,776,699    8,911,478    116.0 ms   462 s
   merge     pass    5     2      1,274,249    7,403,754    7,577,076    65.8 ms    418 s
   ========  ======  ====  =====  ===========  ===========  ===========  =========  ======

Every model hit was seen with equal fields and no other hit came. Each run
sent exactly one record, equal to the model's in every word. The counters,
POOL_STATUS and QUEUE at the end equalled the model's, and FULL_FAIL, DROPS
and ERRORS read 0 in every run.

7.3 Bad input
-------------

``make long-bad`` (part of long-sim) runs the N-only stream against a copy
of its case in which byte 6 of the frame is changed. The testbench must fail
on that word and nothing else. It did, as the lines below show.

.. code-block:: text

   BENCH FAIL build/long/n_nonly_bad: frame record 0 word 4 is 0xf1cf11da, model 0xf13011da at 116026061000 ns
   BENCH FAIL build/long/n_nonly_bad: 1 errors in 24 checks

7.4 Not covered
---------------

* Frames longer than two pages, and R2 frames of more than one page. The
  top-level testbench decodes maximal frames by replay.
* Two meters at once, and a meter seen
  in three or four sub-bands.
* Back-pressure on m_frame and busy decoders. The reference holds only while
  a candidate's work ends within the spacing of its slot's samples, which
  the testbench does not check.
* A mode switch or a reset while a meter is received, registers other than
  those read, and any configuration other than the reset one.
* Netlists, four-state simulation and a random start state.
* The order of hits between slots and partitions, since the model's cycles
  are estimates (within 100 to 300 cycles of the RTL's).

8. Known weaknesses
===================

The weaknesses and gaps below stand on R8 and the frozen RTL.

* Partition pin phase margin. The least phase at the partition pins in the
  slow switching run of R8 is 4.305 ns, 5 ps above the 4.3 ns target, with
  ideal clocks at the pins and without on-chip variation.
* Forwarded clock phase. clk_core_out, which is reported and not judged, has
  a least high phase of 4.250 ns at the slow corner and 4.309 ns at the fast
  corner in the switching simulation of R8. The slow-corner figure is under
  the 4.3 ns that the partition pins must meet. The two sg13g2_buf_4 stages
  at the end of its path rise slower than they fall (section 6.3). The SoC
  receives this clock, so the duty it sees at its own registers is to be
  judged at integration.
* SDF wires into the partitions. The simulator stopped on a failed memory
  allocation, after growing past 20 GB, while it read the top's SDF wires
  into the partition pins. Those wires are left out of every timed switching
  run except the one to each clk_core pin. On R8 they are 836 wires of at
  most 0.133 ns (u_det3 smp_index[9], slow corner), so the partitions' data
  inputs arrive up to that much early in the timed runs. The cause inside
  the simulator was not found.
* R2 meters near the channel centre. The models alone were run for an R2
  meter on channel 7 with the r2_wide settings, seeds 21 and 22, at offsets
  of 0 to -7.5 kHz. No frame came out at 0 to -3 kHz, which is 4.5 to 7.5
  kHz from the nearest sub-band centre, and frames came out from -4 kHz on.
  One point (-2 kHz, seed 22) was run on the RTL as well: its seven hits
  and its counters equalled the model's, four first checks failed and no
  frame left. If the other edges between sub-bands behave like this one,
  about two fifths of every R2 channel receives no R2 meter, at a signal to
  noise ratio far above what the threshold needs. This is a design fault
  against the detector specification, section 14, which expects such a
  meter to be found. N meters were found at every offset tried (0.8 to
  6.25 kHz).
* Fast corner on nominal wires. The flat timing check reads one SPEF for
  both corners (section 2.4).
* Four-state run on the synthesis netlist of the top (section 5.4).
* Messages of the switching run. The pin monitor prints lines that begin
  with BENCH FAIL for short phases of the forwarded clocks, which are not
  judged, so the log of a passing timed run can hold such lines. The verdict
  is the final pass line.
