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

**Not signed off.** Both levels are synthesized at full size and placed on the
derived floorplan, and both benches pass. Clock trees, routing, GDS and a
whole sign-off run are the next stage of the flow and have not been run.
Open items stand in [signoff/pending](signoff/pending) and in the table
below.

The targets against the measured results are listed below. Run R3 is the
placement at commit `108ab77` (runs/runs.rst); its timing is at the slow
corner with ideal clocks, scan flops, clock gates, 5% derate and the
specification's uncertainty, before hold repair.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, wide (8.68 ns) | slack >= 0 after routing | top -0.171 ns, partition +0.516 ns (placed) | R3 |
| Setup, nonly (13.02 ns) | slack >= 0 after routing | top +2.622 ns, partition +3.207 ns (placed) | R3 |
| Setup, shift (40 ns) | slack >= 0 after routing | top +14.99 ns, partition +15.89 ns (placed) | R3 |
| Hold, slow and fast | slack >= 0 | not repaired yet: -0.542 ns top, -0.339 ns partition (placed, slow) | R3 |
| clk_core skew, insertion | 0.7 ns, 5.1 ns | not measured: no clock tree yet | |
| Minimum clock phase at partition pins | 4.3 ns | not measured: no clock tree yet | |
| Channels between partitions | 40 um | 30 um | R3 |
| Die utilization | 56% | 55.8% | R3 |
| Scan chains | 500 flops | 20 chains a level, at most 428 (partition) and 453 (top) flops | R3 |
| Static IR drop | 1.5% + 1.5% | not measured: no routed grid yet | |
| Source switching, netlist | no phase < 4.3 ns | not run | |
| Slot sample to hit | 12 cycles | 12 cycles | sign-off bench, det_group |
| Header trial, full decode | 260, 4,200 cycles | 256, 4,193 cycles | sign-off bench, tralee_rx workload |
| Partition cells (bound 1.5 x 34,000) | 51,000 | 34,954 | R3 synthesis |
| Top cells (bound 1.5 x 32,000) | 48,000 | 56,235 (about 52,500 without buffers): **missed** | R3 synthesis |
| Coverage, lines and branches | 90% | partition 95.9% and 95.8%, top 92.8% and 91.3% | sign-off, function |
| Mutants caught | 26 of 30, 14 of 20 | **missed**: see signoff/pending | sign-off, mutants |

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
`make place pictures` builds the layouts and their pictures under `build/`.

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
