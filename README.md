# Tralee-RX

Tralee-RX is the 64-slot Wireless M-Bus baseband receiver of a meter
data-collector SoC in IHP SG13G2. It channelizes the 868 MHz front end's
1.92 MS/s stream and the 169 MHz front end's 1.28 MS/s stream into 64 slots,
searches each slot for preamble and sync word in four detector partitions
(`det_group`, placed four times), decodes the frames in two Viterbi decoders
and delivers them on a 32-bit AXI4-Stream, with control on AXI4-Lite. The top
level is `tralee_rx`. The specification is [doc/plan.rst](doc/plan.rst).

![Placed top level](runs/tralee_rx_place.png)

## Status

**Not signed off.** Both levels are synthesized at full size and placed on
the derived floorplan, and both benches pass. The partition has its clock
tree and is routed, and the sign-off command's timing, electrical, routing
and antenna checks pass on it (run R6). The top has no clock tree or
routing yet, and no level has GDS or a whole sign-off run. Open items stand
in [signoff/pending](signoff/pending) and in the table below.

The targets against the measured results are listed below. Run R6 is the
routed partition judged by the sign-off command (extracted parasitics, 5%
derate, slow corner at maximum RC, fast at minimum RC); run R5 is the placed
top at the same commit (`164e039`), with ideal clocks and before hold repair.
The run table is in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, wide (8.68 ns), slow corner | slack >= 0 | partition +0.372 ns routed; top -0.423 ns placed | R6, R5 |
| Setup, nonly (13.02 ns), slow corner | slack >= 0 | partition +2.412 ns routed; top +3.093 ns placed | R6, R5 |
| Setup, shift (40 ns), slow corner | slack >= 0 | partition +15.09 ns routed; top +14.69 ns placed | R6, R5 |
| Hold, slow and fast, all modes | slack >= 0 | partition +0.084 ns (fast); top not repaired yet | R6 |
| clk_core skew, partition | 0.7 ns with the top | 0.205 ns inside the partition; flat value not measured | R6 |
| clk_core insertion, pin to flop or SRAM | 5.1 ns | 1.76 ns inside the partition (slow); top tree not built | R6 |
| Minimum clock phase at partition pins | 4.3 ns | not measured: top tree not built | |
| Channels between partitions | 40 um | 30 um | R5 |
| Die utilization | 56% | 54.0% (placed) | R5 |
| Scan chains | 500 flops | 20 chains a level, at most 428 (partition) and 434 (top) flops | R5 |
| Static IR drop | 1.5% + 1.5% | not measured | |
| Source switching, netlist | no phase < 4.3 ns | not run | |
| Slot sample to hit | 12 cycles | 12 cycles | sign-off bench, det_group |
| Header trial, full decode | 260, 4,200 cycles | 244, 4,193 cycles | sign-off bench, tralee_rx workload |
| Partition cells (bound 1.5 x 34,000) | 51,000 | 34,954 | R5 synthesis |
| Top cells (bound 1.5 x 32,000) | 48,000 | 54,738 (51,132 without buffers): **missed** | R5 synthesis |
| Coverage, lines and branches | 90% | partition 95.9% and 95.8%, top 93.5% and 92.4% | sign-off, function |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off, mutants |
| Mutants caught, top | 26 of 30, 14 of 20 | 22 of 30: **missed**; 17 of 20 | sign-off, mutants |

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which is the
project's sign-off: only SIGNOFF PASS signs the design off. Synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures
and times the placed stages, Verilator and the four-state simulator run the
benches, and Python 3 with NumPy runs the reference models. The IHP SG13G2
kit is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

## Use

The test command, which CI runs, is

    make ci

It places both levels, checks the floorplan, proves the placed partition
equal to its RTL, runs the early sign-off checks of both levels and the
sign-off command's function checks (lock, design, bench, coverage, mutants).
`make place pictures` builds both placed levels and their pictures under
`build/`, and `make route` takes the partition through its clock tree and
routing.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/, det_group/, top/ |
| model/ | bit-exact reference models and the bench-vector generators |
| tests/ | the two sign-off benches, unit benches (unit/), vectors (cases/) |
| constraints/ | one SDC per level, the mode from SIGNOFF_MODE |
| flow/ | floorplan, power grid, placement and scan scripts per level |
| tools/ | the tool include, synthesis and equivalence scripts, tool notes |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |
