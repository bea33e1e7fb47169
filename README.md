# Tralee-RX

Tralee-RX is the 64-slot Wireless M-Bus baseband receiver of a meter
data-collector SoC in IHP SG13G2. It channelizes the 868 MHz front end's
1.92 MS/s stream and the 169 MHz front end's 1.28 MS/s stream into 64 slots,
searches each slot for preamble and sync word in four detector partitions
(`det_group`, placed four times), decodes the frames in two Viterbi decoders
and delivers them on a 32-bit AXI4-Stream, with control on AXI4-Lite. The top
level is `tralee_rx`. The specification is [doc/plan.rst](doc/plan.rst).

![Routed top level](runs/tralee_rx_route.png)

## Status

**Not signed off.** The RTL is frozen at commit `9728a47` (plan, section
10), and the die and partition outlines are derived from its areas at the
floorplan: die 3,970 x 3,055 um, partitions 2,935 x 732 um, starting
utilization 55.9%. Both levels are routed with no router marker and have
GDS (run R9, runs/r9_closure.rst). The sign-off command signs the partition
off (SIGNOFF PASS, 30 checks). The top is not signed off: the sign-off command ended SIGNOFF FAIL, with 25 checks passed. Size, rtl and electrical stay open. Crossings and clocks failed only because nothing failed under their pending rows any more (the rows are removed since). Record failed because runs/signoff.csv still holds the R8 figures (a pending row now).
Open items stand in [signoff/pending](signoff/pending) and in the table
below.

`make -k -j2 signoff` was run from a clean checkout of the R8 commit
(`d94df09`) in 90 minutes: it rebuilt both levels to GDS and gave the same
sign-off verdicts and figures as R8. Its flat timing, layout, scan shift and
four-state checks did not run, because make did not know the DEF, netlist
and SPEF as outputs of each stage; the Makefile now declares them (R9), and
those checks were run on R9 one by one.

The targets against the measured results of run R9 are listed below (the
run table is [runs/runs.rst](runs/runs.rst), the own checks are described in
[doc/checks.rst](doc/checks.rst)). Timing figures of the sign-off command
use extracted parasitics, 5% derate, the slow corner at maximum RC and the
fast corner at minimum RC; flat-timing figures are nominal, slow corner.

| Target | Limit | Measured (R9) | Measured by |
|---|---|---|---|
| Setup, all modes, slow corner | slack >= 0 | partition +0.273 ns, top +0.141 ns (wide), +2.405 ns (nonly), +12.02 ns (shift) | sign-off, slack |
| Hold, all modes, both corners | slack >= 0 | partition +0.083 ns, top +0.093 ns (shift, fast corner), +0.098 ns (wide and nonly) | sign-off, slack |
| Minimum clock phase at partition pins | 4.3 ns | 4.310 ns (slow) and 4.327 ns (fast) in the switching simulation; 4.292 ns at u_det2 in the derated pulse-width check: **open** | switching simulation, layout tool |
| clk_core skew across partitions and top | 0.7 ns | 0.277 ns (slow), 0.138 ns (fast) | flat timing |
| clk_core insertion, pin to flop or SRAM | 5.1 ns | 5.025 ns (slow) | flat timing |
| West port registers (clocking spec., section 9) | 4.6 to 5.1 ns | s868 4.80 to 4.83 ns, s169 4.79 ns | flat timing |
| Channels between partitions | 40 um | 30 um | layout check |
| Starting utilization of the die | 56% | 55.9% | layout check |
| Scan chains | 500 flops | 20 + 4 x 20 chains, at most 465 flops; every chain flushed | scan shift simulation |
| No control output unknown after reset | none | none, in wide and in nonly with clk_hs held at 0 and at 1 (R8 netlists, unchanged in R9) | four-state simulation |
| Meters from the pins | frames equal the model | 4 of 4 runs (RTL, R8) | long simulation |
| Static IR drop per rail | 1.5% + 1.5% | partition 0.027% (VDD), 0.019% (VSS); top 0.079% (VDD), 0.075% (VSS) | sign-off, ir |
| Slot sample to hit | 12 cycles | 12 cycles | sign-off bench, det_group |
| Header trial, full decode | 260, 4,200 cycles | 244, 4,193 cycles | sign-off bench, tralee_rx |
| Partition cells (bound 1.5 x 34,000) | 51,000 | 34,951 | sign-off, size |
| Top cells (bound 1.5 x 32,000) | 48,000 | 51,047: **missed** | sign-off, size |
| Coverage, lines and branches | 90% | partition 98.7% and 98.4%, top 96.4% and 95.6% | sign-off, coverage |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off, mutants |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off, mutants |

Known faults and weaknesses, besides the pending rows:

- An R2 meter 0 to about 3 kHz from its channel centre (4.5 to 7.5 kHz from
  the nearest sub-band centre) gives hits but no frame, in the models and in
  the RTL (long simulations). The frozen RTL needs an ECO for it.
- The forwarded clock clk_core_out has a high phase of about 4.24 ns at the
  slow corner in the switching simulation; the integration notes state it.
- The kit's extra DRC rules are not run (as at a release); density is not
  checked.
- The equivalence proof of the routed top (`make equiv-top`) ends with no
  answer, so the sign-off command's register check of the top, which pairs
  the elements of two ascending arrays in reverse, has no proof standing in
  for it.
- `make signoff` has not been run from a clean checkout of R9.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which is the
project's sign-off: only SIGNOFF PASS signs the design off. Synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures
and times the placed stages, KLayout streams the GDS, Verilator and the
four-state simulator run the benches, and Python 3 with NumPy runs the
reference models. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow
platform from `$FLOW_HOME`.

## Use

The test command, which CI runs, is

    make ci

It places both levels, checks the floorplan, proves the placed partition
equal to its RTL, runs the early sign-off checks and the sign-off command's
function checks (lock, design, bench, coverage, mutants) of both levels,
routes both levels and streams their GDS, and runs the flat timing, layout,
scan shift and four-state checks with their bad inputs.

`make -k signoff` builds both levels through GDS, runs the sign-off command
on each (partition first), and then every own check with its bad inputs:
flat timing, layout, scan shift, four-state, source switching and the long
meter simulations. `make handoff` collects each level's GDS, LEF, Liberty
view per corner, routed netlist, SPEF and SDC under `build/handoff/`.
`make route-picture` draws both routed levels.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/, det_group/, top/ |
| model/ | bit-exact reference models and the vector generators |
| tests/ | the two sign-off benches, unit benches (unit/), scan, four-state, switching and long benches, vectors (cases/) |
| constraints/ | one SDC per level, the mode from SIGNOFF_MODE |
| flow/ | floorplan, power grid, placement, clock tree and routing scripts per level, shared steps in lib/ |
| scripts/ | GDS streaming, flat timing, layout and floorplan checks, scan chain tracing |
| mk/ | make rules of the own checks |
| tools/ | the tool includes, synthesis and equivalence scripts, tool notes |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review, checks |
| runs/ | run table, run records, sign-off figures and layout pictures |
