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

**Release 1.2 is signed off by the sign-off command at both levels: SIGNOFF
PASS for `det_group` (29 checks, run R13) and `tralee_rx` (30 checks,
run R14)** (runs/r13_release.rst). Release 1.2 is a new layout of both
levels from this checkout's RTL (commit 5faff85; later commits change
records and documents only; specification, section 13). Against release 1.1
a coded frame's record carries its length F without the tail byte,
s169_tready is low for the whole of a core reset, the unused mode
synchronizer on clk_core is gone, and the flat timing check fails on
negative slack and on a forwarded clock lead outside the north ports' slack.
Both levels keep the outline and pin edges of release 1.1, but their pins
are placed again along those edges (integration notes, section 9).

Run R13 is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone (commit
d5ae0a4): both levels passed the sign-off command, and the own checks that
ended passed with their bad inputs, except flat timing, which found the 868
port registers 30 ps under their 4.6 ns window; the run was then stopped
during the switching simulation. Run R14 laid the top out again with a
longer root chain (commit 5faff85) and, in the same folder, signed it off
again and ran every own check that reads the top's layout with its bad
inputs, which all passed (the switching simulation among them). The
partition and the checks of the RTL alone are R13's, on the same partition
GDS and RTL.

Earlier releases were built from other sources and scripts, which stay in
the tree outside the build: release 1.0 and release 1.1 (ECO 1, eco/ and
release/) are rebuilt and signed off by `make signoff-1.0` and `make
signoff` at commit 6a0bc7d.

| Release | Commit | Sign-off |
|---|---|---|
| 1.0 | c7551a5 | R10c; again on the R12 rebuild (`make signoff-1.0` at 6a0bc7d) |
| 1.1 | 2a48919 | R11c (`make signoff` at 6a0bc7d) |
| 1.2 | 5faff85 | R13 (partition) and R14 (top), `make signoff` |

What stays open is listed in [signoff/pending](signoff/pending): the
sign-off command's pulse-width items cannot judge the 4.3 ns phase at the
partition pins (the own phase check stands in), and 4 of 5,880 R2 meters at
57 dB-Hz in 60 sweep seeds are still lost in tracking near a sub-band
midpoint.

The targets against the measured results of runs R13 and R14 are listed below (the
own checks are described in [doc/checks.rst](doc/checks.rst)). Timing
figures of the sign-off command use extracted parasitics, 5% derate, the
slow corner at maximum RC and the fast corner at minimum RC; flat-timing
figures are nominal.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Setup, all modes, slow corner | slack >= 0 | partition (R13) +0.237 ns (wide), +2.277 ns (nonly), +14.96 ns (shift); top (R14) +0.301 ns (wide), +2.082 ns (nonly), +12.43 ns (shift) | sign-off, slack |
| Hold, all modes, slow corner | slack >= 0 | partition +0.323 ns, top +0.339 ns | sign-off, slack |
| Hold, all modes, fast corner | slack >= 0 | partition +0.097 ns, top +0.110 ns | sign-off, slack |
| Flat setup and hold across the hierarchy, wide and nonly, slow and fast | slack >= 0 | R14: setup +0.400 ns (wide, slow), hold +0.081 ns (fast) | flat timing |
| Forwarded clock leads | within the north ports' slack (integration notes, section 3) | R14: clk_core_out +0.080 ns (slow) and -0.042 ns (fast) in windows of -0.814 to +0.489 and -0.278 to +0.174 ns; clk_ctl_out -0.223 and -0.093 ns in -0.681 to +0.532 and -0.249 to +0.178 ns (wide) | flat timing |
| Carrier sweep of every R2 and N channel, 0.5 kHz steps, seeds 1 to 8, sweep levels and 70 dB-Hz | every offset gives its frame | R13: 16 of 16 sweeps pass; the 1.0 rank loses the meter of seed 2 | model test |
| Minimum clock phase at partition pins and clk_core_out | 4.3 ns | R14: 4.3348 ns (slow), 4.3336 ns (fast), 5% derate | own phase check |
| Duty-cycle change of the clk_core root chain, wide mode (Tralee-RX architecture, section 2) | 40 ps, slow and fast corner | R14: +8.9 ps (slow), +1.7 ps (fast) of high phase over its 52 inverters; the whole path from the clk_hs pin to the partition pins, reported and not judged: -0.9 to +4.9 ps (slow), +3.7 to +6.4 ps (fast) | own phase check |
| Phases in source switching, 20 switches each way | 4.3 ns, frames equal the model | R14: 4.332 ns (slow), 4.334 ns (fast), 20 of 20 frames at both corners | switching simulation |
| clk_core skew across partitions and top | 0.7 ns | R14: 0.416 ns (slow), 0.135 ns (fast) | flat timing |
| clk_core insertion, pin to flop or SRAM | 5.1 ns | R14: 4.903 ns (slow, nonly), 4.898 ns (slow, wide, every clock) | flat timing |
| West port registers (clocking spec., section 9) | 4.6 to 5.1 ns | R14: s868 4.729 to 4.789 ns, s169 4.876 to 4.896 ns (R13: s868 4.570 ns, a miss, section 3 of runs/r13_release.rst) | flat timing |
| Channels between partitions | 40 um | R14: 30 um | layout check |
| Starting utilization of the die | 56% | R14: 56.5% | layout check |
| Die area and aspect, top | 12,128,400 um2, 1.25 to 1.35 | 12,128,350 um2, 1.2995 | sign-off, goals |
| Die area, partition | 2,148,500 um2 | 2,148,420 um2 | sign-off, goals |
| Static IR drop per rail | 1.5% + 1.5% | partition 0.028% (R13), top 0.059% (R14, top's own current) | sign-off, ir |
| Power, whole block, peak workload (wide, bursts) | reported | R14: 130.37 mW (four partitions of 15.94 mW in run detect) | sign-off, power |
| Power, whole block, operating workload (wide) | next release: 75% of 1.1 | not measured on 1.2; release 1.1: 126.76 mW (run R12) | sign-off, power (two checks) |
| Power, whole block, battery backup (N-only) | next release: 50% of 1.1 | not measured on 1.2; release 1.1: 83.32 mW (run R12) | sign-off, power (two checks) |
| Scan chains | 500 flops | R14: 100 chains of 384 to 467 flops at the top (partition chains of 432 to 437 flops, R13), every chain flushed | scan shift simulation |
| Slot sample to hit | 12 cycles | 12 cycles | sign-off bench, det_group |
| Header trial, full decode | 260, 4,200 cycles | 244, 4,193 cycles | sign-off bench, tralee_rx |
| Partition cells (bound 1.5 x 34,000) | 51,000 | 35,504 synthesized | sign-off, size |
| Top cells | 52,000 planned | 54,691 synthesized | sign-off, size |
| Coverage, lines and branches | 90% | partition 98.76% and 98.48% (R13), top 97.35% and 96.57% (R14) | sign-off, coverage |
| Mutants caught | 26 of 30, 14 of 20 | partition (R13) 29 of 30 (1 more proved equivalent by the command), 20 of 20; top (R14) 30 of 30, 17 of 20 (survivors 91, 104, 108; 91 and 104 proved equivalent) | sign-off, mutants; make mutant-proofs |
| Every RTL register read | no register removed whole as unused | 0 at both levels (106 unused bits of 15 top registers and 1 of a partition register, listed) | register check |

Known faults and weaknesses, besides the pending rows:

- The top's drawn mutant 108 (slot_done of u_det3's pool stuck at 0) is
  killed only by the partition bench: it shows only after a live candidate
  has locked its first page, at least 1,067 N slot samples or 3.0 million
  clk_core cycles from the pins, eight times all top runs together
  (doc/verification.rst, sections 6.6 and 7). The proof of mutant 104
  rests on the partitions' acknowledge timing.
- When the nearer R2 sub-band hits one strobe earlier than the farther one,
  its profile rank is taken at the earlier strobe and can lose the merge;
  no frame was lost by it in 60 seeds (design review, E-2).
- The sign-off command times the routed top's slowest paths up to 0.33 ns
  later than the flow's nominal extraction. The top's flow therefore
  repairs setup to margins (specification, section 11); the first layout
  of the 1.2 RTL without them missed by 0.195 ns at sign-off (run R13a).
- The operating and battery-backup workloads were not measured on release
  1.2; their figures above are release 1.1's, whose clocking is the same.
- The synthesized top keeps 106 unused bits of 15 registers that carry
  other used bits (channelizer controls and holds, scheduler counts and
  kinds, traceback lengths); synthesis removes them, so no cell holds them
  (make check-registers lists them).
- The operating and battery-backup power figures add the top's check and
  the partition's check of the same mode, because the power check counts a
  partition only after a full sign-off of its run; their windows compress
  0.6 s of candidate traffic into 100 us, so the decoders' share is an upper
  bound (specification, section 6.2). Clocking is 88 to 92% of each figure; the
  specification's section 6.4 budgets the next release's gating.
- The top bench's twelve runs took 39.0 s (R13) and 39.9 s (R14) together
  in the bench check, and 41 s in a check of the same bench beside other
  runs, against the 40 s aim; the live check depends on the cycle of its replays against
  the scheduler's scan, which it sets from the timer (doc/verification.rst,
  section 6.6).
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
routes both levels and streams their GDS, and runs the register, flat
timing, layout, scan shift and four-state checks with their bad inputs.

`make signoff` builds both levels through GDS and the ECO stage, runs the
sign-off command on each level in turn (partition first), and beside it
every own check with its bad inputs on the ECO databases: model tests and
the carrier sweep, the clock unit's bench, the register check, the top's
equivalence proof, flat timing, clock phases, layout, scan shift,
four-state, source switching and the long meter simulations. `make
mutant-proofs` proves the top's drawn mutants 91 and 104 equivalent. `make eco` lists each level's routed
and ECO figures, and
`make eco-demo` runs the ECO stage on planted hold misses. `make handoff` collects each level's GDS, LEF, Liberty
view per corner, routed netlist, SPEF and SDC under `build/handoff/`.
`make route-picture` draws both routed levels. `make power-workloads` runs
the sign-off power check of every workload on the routed databases (after
`make signoff`), and `make power-baseline` breaks each down by unit, kind and
clock gate.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/, det_group/, top/ |
| model/ | bit-exact reference models and the vector generators |
| tests/ | the two sign-off benches, unit benches (unit/), scan, four-state, switching and long benches, vectors (cases/) |
| constraints/ | one SDC per level, the mode from SIGNOFF_MODE |
| flow/ | floorplan, power grid, placement, clock tree and routing scripts per level, shared steps in lib/ |
| scripts/ | GDS streaming, flat timing, register, layout and floorplan checks, scan chain tracing |
| mk/ | make rules of the own checks |
| tools/ | the tool includes, synthesis and equivalence scripts, tool notes |
| signoff/, designs/ | sign-off configurations (each level, its power workloads, and ECO 1 of release 1.1), locked limits, pending items |
| eco/, release/ | ECO 1 and the sources of releases 1.0 and 1.1, outside the build (run at commit 6a0bc7d) |
| doc/ | specification, interface, integration notes, design review, checks |
| runs/ | run table, run records, sign-off figures and layout pictures |
