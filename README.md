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

**Signed off at both levels: SIGNOFF PASS for `det_group` and for
`tralee_rx`** in run R10c, `make -k signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit `28d7633` with build/ empty (2 h 1 min,
runs/runs.rst, section 3). The RTL of commit 2f3fe0e moves the R2
sub-bands to 40 kS/s, pairs R2 samples in the partition's front end and
merges hits by sub-band position, so that a meter anywhere in an R2
channel lies within one sub-band's flat passband (detector specification,
section 14). The outline is that of the RTL freeze: die 3,970 x 3,055 um,
partitions 2,935 x 732 um. Both levels are routed with no router marker
and pass through the ECO stage unchanged (runs/r10_closure.rst).

Every own check of that run passed with its bad input, except the long
meter simulations, whose committed cases were still those of the old
models; they were run again on the cases of commit dfe8758 in the same
folder, where all 19 runs passed (runs/runs.rst, section 3; runs/long_sim.rst). What stays open is listed in
[signoff/pending](signoff/pending) and below: the sign-off command's
pulse-width items cannot judge the 4.3 ns phase at the partition pins, so
the own phase check stands in, and the top's rtl check pairs the registers
of ascending arrays wrongly, so five modules stand under [[retimed]] with
the own equivalence proof of the routed top (`make equiv-top`) in its
place. The release bars (`signoff run --release`) pass at both levels on
the same build (SIGNOFF PASS, runs/runs.rst, section 3).

The targets against the measured results of run R10c (commit `28d7633`) are
listed below (the own checks are described in [doc/checks.rst](doc/checks.rst)). Timing
figures of the sign-off command use extracted parasitics, 5% derate, the
slow corner at maximum RC and the fast corner at minimum RC; flat-timing
figures are nominal.

| Target | Limit | Measured (R10c, 28d7633) | Measured by |
|---|---|---|---|
| Setup, all modes, slow corner | slack >= 0 | partition +0.239 ns, top +0.074 ns (wide), +1.780 ns (nonly), +12.17 ns (shift) | sign-off, slack |
| Hold, all modes, fast corner | slack >= 0 | partition +0.086 ns, top +0.084 ns | sign-off, slack |
| Minimum clock phase at partition pins and clk_core_out | 4.3 ns | 4.3256 ns (slow), 4.3354 ns (fast), 5% derate | own phase check |
| Phases in source switching, 20 switches each way | 4.3 ns, frames equal the model | 4.332 ns (slow), 4.335 ns (fast), 20 of 20 frames | switching simulation |
| Root chain duty-cycle distortion | 40 ps | +5.3 ps (slow), +0.5 ps (fast) | own phase check |
| clk_core skew across partitions and top | 0.7 ns | 0.364 ns (slow), 0.133 ns (fast) | flat timing |
| clk_core insertion, pin to flop or SRAM | 5.1 ns | 4.828 ns (slow) | flat timing |
| West port registers (clocking spec., section 9) | 4.6 to 5.1 ns | s868 4.670 to 4.735 ns, s169 4.739 to 4.763 ns | flat timing |
| Channels between partitions | 40 um | 30 um | layout check |
| Starting utilization of the die | 56% | 56.4% | layout check |
| Die area and aspect, top | 12,128,400 um2, 1.25 to 1.35 | 12,128,350 um2, 1.2995 | sign-off, goals |
| Die area, partition | 2,148,500 um2 | 2,148,420 um2 | sign-off, goals |
| Static IR drop per rail | 1.5% + 1.5% | partition 0.025%, top 0.089% (top's own current) | sign-off, ir |
| Power, whole block | reported | 129.40 mW (top with four partitions of 15.74 mW) | sign-off, power |
| Scan chains | 500 flops | 20 + 4 x 20 chains, every chain flushed | scan shift simulation |
| No control output unknown after reset | none | none, in wide and in nonly with clk_hs held at 0 and at 1 | four-state simulation |
| Slot sample to hit | 12 cycles | 12 cycles | sign-off bench, det_group |
| Header trial, full decode | 260, 4,200 cycles | 244, 4,193 cycles | sign-off bench, tralee_rx |
| Partition cells (bound 1.5 x 34,000) | 51,000 | 35,270 | sign-off, size |
| Top cells | 52,000 planned | 54,689 synthesized | sign-off, size |
| Coverage, lines and branches | 90% | partition 98.7% and 98.4%, top 96.4% and 95.6% | sign-off, coverage |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off, mutants |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | sign-off, mutants |
| Carrier sweep of every R2 and N channel, 0.5 kHz steps | every offset gives its frame | R2 1,210 of 1,210, N 156 of 156 (seed 1) | model test |

Known faults and weaknesses, besides the pending rows:

- The top's surviving mutants 5, 8, 23, 24 and 108 are killed only by unit
  or partition benches, and 91 and 104 are argued equivalent, not proved
  (doc/verification.rst, section 7).
- The carrier sweep with seed 2 misses one frame (R2 channel 4 at
  -15.5 kHz, where the merge picks sub-band 1).
- The kit's extra DRC rules are not run; density is not checked.
- The top's equivalence proof leaves out shift mode, the scan outputs and
  glitches.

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

`make -k signoff` builds both levels through GDS and the ECO stage, runs
the sign-off command on each level in turn (partition first), and beside it
every own check with its bad inputs: model tests and the carrier sweep, the
clock unit's bench, the top's equivalence proof, flat timing, clock phases,
layout, scan shift, four-state, source switching and the long meter
simulations. `make eco` lists each level's routed and ECO figures, and
`make eco-demo` runs the ECO stage on planted hold misses. `make handoff` collects each level's GDS, LEF, Liberty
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
