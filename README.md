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

**Release 1.1** is ECO 1 on the routed databases of release 1.0: the
partition ranks two R2 hits of equal correlation metric by the mass of
their bin profile, so that the scheduler's merge keeps the sub-band nearer
the carrier (detector specification, section 7; [eco/README.rst](eco/README.rst);
runs/r11_eco1.rst). Release 1.0 lost an R2 meter on a legal carrier (sweep
seed 2, channel 4 at -15.5 kHz) that way. The RTL and scripts of 1.0 are
unchanged; the change is a patch in eco/ and a scripted edit of the routed
partition that added 436 cells, removed 32 and moved none. The top's layout
is that of 1.0, on the partition's new views and GDS.

Release 1.0 (commit c7551a5) is signed off at both levels: SIGNOFF PASS for
`det_group` and `tralee_rx` in run R10c, a clean-checkout `make -k signoff`
(runs/runs.rst, section 3); `make signoff-1.0` rebuilds and signs it off
with its own configurations.

This checkout's rtl/ and tests/ carry the function of release 1.1 (the
profile rank in u_pick, the 1.1 vectors and the rank run), with the power
workloads added to both benches. Each release's sources are made under
build/ from committed files and checked against a manifest:
release/1.0.patch and release/1.0.sha256 for 1.0 (the trees of commit
b64e6c7, whose RTL is that of c7551a5), and those plus eco/ for 1.1, equal
to R11c's copy (release/1.1.sha256). Run R12 rebuilt both releases from
this checkout: every DEF and GDS equals R10c's and R11c's bit for bit,
and `make signoff-1.0` gave SIGNOFF PASS at both levels again
(runs/r12_power.rst).

| Release | Commit | Make target | Sign-off |
|---|---|---|---|
| 1.0 | c7551a5 | `make signoff-1.0` | R10c; again on the R12 rebuild |
| 1.1 | 2a48919 | `make signoff` (`make eco1` builds it) | R11c |

**Release 1.1 is signed off by the sign-off command at both levels: SIGNOFF
PASS for `det_group_eco1` (30 checks) and `tralee_rx_eco1` (30 checks)** in
run R11c, `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit
2a48919 with build/ empty (runs/runs.rst, section 3). The partition's frozen
comparison with the 1.0 database, its goals for the ECO and the equivalence
with the resynthesized patched RTL pass there. The whole run ended with status 0 after 181 min: every own check on the ECO
databases passed with its bad input (model tests with 16 carrier sweeps and
the lost meter, the clock unit's bench, equivalence of the routed top,
flat timing, clock phases, layout, scan shift, four-state, source switching
and all 20 long meter simulations, the new run at channel 4, -15.5 kHz among
them). `signoff run --release` gave SIGNOFF PASS
for `det_group_eco1` (31 checks, working build) and for `tralee_rx_eco1`
(31 checks, in the folder of R11c). What stays open is listed in [signoff/pending](signoff/pending):
the sign-off command's pulse-width items cannot judge the 4.3 ns phase at
the partition pins (own phase check stands in), and 4 of 5,880 R2 meters at
57 dB-Hz in 60 sweep seeds are still lost in tracking near a sub-band
midpoint (11 with the 1.0 rank).

The targets against the measured results are listed below, from R11c and
the working build's run R11 where ECO 1 changes them and from R10c otherwise
(the own checks are described in [doc/checks.rst](doc/checks.rst)). Timing
figures of the sign-off command use extracted parasitics, 5% derate, the
slow corner at maximum RC and the fast corner at minimum RC; flat-timing
figures are nominal.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Setup, all modes, slow corner | slack >= 0 | R11c: partition +0.651 ns (wide), top +0.093 ns (wide), +1.780 ns (nonly), +12.17 ns (shift) | sign-off, slack |
| Hold, all modes, slow corner | slack >= 0 | R11c: partition +0.307 ns, top +0.284 ns | sign-off, slack |
| Hold, all modes, fast corner | slack >= 0 | R11c: partition +0.062 ns, top +0.084 ns | sign-off, slack |
| ECO 1 of the partition: cells added, removed, moved; nets rerouted | 600, 64, 0; 1,000 | R11c: 436, 32, 0; 783 | sign-off, frozen and goals |
| ECO 1 of the top | layout unchanged | R11: DEF equal to 1.0's | make eco1 |
| Carrier sweep of every R2 and N channel, 0.5 kHz steps, seeds 1 to 8, sweep levels and 70 dB-Hz | every offset gives its frame | R11c: 16 of 16 sweeps pass (1.0 rank: 3 meters lost) | model test |
| Minimum clock phase at partition pins and clk_core_out | 4.3 ns | R11c: 4.3256 ns (slow), 4.3354 ns (fast), 5% derate | own phase check |
| Phases in source switching, 20 switches each way | 4.3 ns, frames equal the model | R11c: 4.332 ns (slow), 4.335 ns (fast), 20 of 20 frames | switching simulation |
| Root chain duty-cycle distortion | 40 ps | R10c: +5.3 ps (slow), +0.5 ps (fast) | own phase check |
| clk_core skew across partitions and top | 0.7 ns | R11c: 0.609 ns (slow), 0.248 ns (fast); R10c 0.364 ns; min u_det3/u_pick.mass_sum[2] 4.223 ns, max u_det1/u_pool.last_page[89] 4.832 ns (runs/r11_eco1.rst, section 5) | flat timing |
| clk_core insertion, pin to flop or SRAM | 5.1 ns | R11c: 4.832 ns (slow, wide) | flat timing |
| West port registers (clocking spec., section 9) | 4.6 to 5.1 ns | R10c: s868 4.670 to 4.735 ns, s169 4.739 to 4.763 ns | flat timing |
| Channels between partitions | 40 um | 30 um | layout check |
| Starting utilization of the die | 56% | 56.4% | layout check |
| Die area and aspect, top | 12,128,400 um2, 1.25 to 1.35 | 12,128,350 um2, 1.2995 | sign-off, goals |
| Die area, partition | 2,148,500 um2 | 2,148,420 um2 | sign-off, goals |
| Static IR drop per rail | 1.5% + 1.5% | R11c: partition 0.025%, top 0.089% (top's own current) | sign-off, ir |
| Power, whole block, peak workload (wide, bursts) | reported | R12: 130.15 mW (top 66.65 mW, four partitions of 15.87 mW in run detect); R11c 129.95 mW over the whole run | sign-off, power |
| Power, whole block, operating workload (wide) | next release: 75% of 1.1 | R12: 126.76 mW (top 66.62 mW, four partitions of 15.03 mW) | sign-off, power (two checks) |
| Power, whole block, battery backup (N-only) | next release: 50% of 1.1 | R12: 83.32 mW (top 43.24 mW, four partitions of 10.02 mW) | sign-off, power (two checks) |
| Scan chains | 500 flops | R11: longest partition chain 456 flops | ECO edit |
| Slot sample to hit | 12 cycles | R11c: 12 cycles | sign-off bench, det_group |
| Header trial, full decode | 260, 4,200 cycles | 244, 4,193 cycles | sign-off bench, tralee_rx |
| Partition cells (bound 1.5 x 34,000) | 51,000 | R11: 35,504 synthesized | sign-off, size |
| Top cells | 52,000 planned | 54,689 synthesized | sign-off, size |
| Coverage, lines and branches | 90% | R11c: partition 98.8% and 98.5%, top 96.8% and 95.9% | sign-off, coverage |
| Mutants caught | 26 of 30, 14 of 20 | R11c: partition 29 of 30, 20 of 20; top 28 of 30, 17 of 20, and 91 and 104 proved equivalent. Main's top bench with the live check: 30 of 30, 17 of 20 (runs/r12_power.rst, section 5) | sign-off, mutants; make mutant-proofs |

Known faults and weaknesses, besides the pending rows:

- The top's drawn mutant 108 (slot_done of u_det3's pool stuck at 0) is
  killed only by the partition bench: it shows only after a live candidate
  has locked its first page, at least 1,067 N slot samples or 3.0 million
  clk_core cycles from the pins, eight times all top runs together
  (doc/verification.rst, sections 6.6 and 7). Mutants 5 and 23 are caught
  by the top bench since the live check of its maxframe run; in release
  1.1's bench they survive. The proof of mutant 104 rests on the
  partitions' acknowledge timing.
- When the nearer R2 sub-band hits one strobe earlier than the farther one,
  its profile rank is taken at the earlier strobe and can lose the merge;
  no frame was lost by it in 60 seeds (design review, E-2).
- The flat clk_core skew grew from 0.364 ns (R10c) to 0.609 ns (R11c, slow
  corner), under the 0.7 ns limit. ECO 1 hung its new flops on leaf
  buffers that drive only clock gates, so they arrive two levels early
  (u_det3/u_pick.mass_sum[2] at 4.223 ns against the latest sink,
  u_det1/u_pool.last_page[89], at 4.832 ns); runs/r11_eco1.rst, section 5,
  gives the trace and the corrected leaf rule for later ECOs.
- The operating and battery-backup power figures add the top's check and
  the partition's check of the same mode, because the power check counts a
  partition only after a full sign-off of its run; their windows compress
  0.6 s of candidate traffic into 100 us, so the decoders' share is an upper
  bound (specification, section 6.2). Clocking is 88 to 92% of each figure; the
  specification's section 6.4 budgets the next release's gating.
- The top bench's twelve runs took 42.5 s together in the bench check
  inside CI's command on the bench to be locked (runs/r12_power.rst,
  section 5), over the 40 s aim, and 34.3 s before the chan run's battery
  backup on a less loaded machine; the live check depends on the cycle of its
  replays against the scheduler's scan, which it sets from the timer
  (doc/verification.rst, section 6.6).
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

`make signoff` builds both levels through GDS and the ECO stage, applies
ECO 1 (release 1.1), runs the sign-off command on each ECO configuration in
turn (partition first), and beside it every own check with its bad inputs on
the ECO databases: model tests and the carrier sweep, the
clock unit's bench, the top's equivalence proof, flat timing, clock phases,
layout, scan shift, four-state, source switching and the long meter
simulations. `make eco1` applies ECO 1 alone, `make signoff-1.0` signs off release 1.0
with its own configurations, and `make mutant-proofs` proves the top's
drawn mutants 91 and 104 equivalent. `make eco` lists each level's routed
and ECO figures, and
`make eco-demo` runs the ECO stage on planted hold misses. `make handoff` collects each level's GDS, LEF, Liberty
view per corner, routed netlist, SPEF and SDC under `build/handoff/`.
`make route-picture` draws both routed levels. `make power-workloads` runs
the sign-off power check of every workload on release 1.1 (after `make
signoff`), `make power-baseline` breaks each down by unit, kind and clock
gate, and `make release-sources` writes and checks both releases' sources.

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
| signoff/, designs/ | sign-off configurations (1.0 and ECO 1), locked limits, pending items |
| eco/ | ECO 1: RTL and bench patches, edit scripts, make rules |
| doc/ | specification, interface, integration notes, design review, checks |
| runs/ | run table, run records, sign-off figures and layout pictures |
