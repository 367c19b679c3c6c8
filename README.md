# Tororo-CORR

Tororo-CORR is the phase-binned full-Stokes beam correlator of a
pulsar-timing back-end, in IHP SG13G2 at 120 MHz. It takes 512 fine
channels of one dual-polarization beam, rotates each sample by a
per-channel phase, requantizes it to 4+4 bits, forms XX, YY and complex XY,
and accumulates them into eight pulse-phase bins per channel. The top level
`tororo_corr` holds four instances of the hardened partition `corr_part`
and 16 SRAM macros.

![Routed top level tororo_corr](runs/pictures/top_route.png)

**Status: `SIGNOFF PASS` with ECO 1; the frozen configurations are
OPEN, and one own check is missed.** Release 1.2 is commit 4cee915. Its
`make signoff`, from a clean checkout on an empty build folder (runs P25,
E7, T25 and TE7; excerpt in `runs/make_signoff_4cee915.txt`), printed

```
SIGNOFF OPEN corr_part (not signed off): 27 passed; open: bench, coverage; not applicable: lock, frozen, rebuilt, levels, faults
SIGNOFF PASS corr_part_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
SIGNOFF OPEN tororo_corr (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
SIGNOFF PASS tororo_corr_eco: 31 passed; not applicable: lock, rebuilt, faults
make signoff: failed: check-eco
```

The frozen partition and top stay OPEN on a miss in the frozen RTL: in the
partition bench's run `+test=short_frames`, one sum reaches its
accumulator word 16 cycles after the top's input pin, against 15. ECO 1
(*Tororo-CORR ECO 1: accumulator read ahead*) reads each segment's word
one cycle earlier, as a script on the frozen partition's final database;
the ECO configurations `corr_part_eco` and `tororo_corr_eco` are the
design that `make views-eco` hands off. Every own check passed but one:
the ECO raises the partition's routed utilization to 54.1%, against the
specification's 53% within half a point (in `signoff/pending`), and that
check's failure ends the run.

## Targets and results

The table compares the specification's targets with the latest measured
results. Each figure names the run that made it, and the runs are
described in *Tororo-CORR runs*.

| Item | Target | Result | Run |
|---|---|---|---|
| Clock, partition | 8.33 ns (120 MHz) at the slow corner, 5% OCV, 0.25 ns uncertainty | setup +0.014 ns, hold +0.057 ns, both modes, `scan_en` timed in shift (P19: +0.022 ns, +0.054 ns; Release 1.0, P15: +0.034 ns, +0.026 ns); ECO 1: setup +0.052 ns, hold +0.055 ns | P22 (P20 and P21 the same), E6 |
| Clock, top level | as above | setup +0.157 ns, hold +0.048 ns, both modes (Release 1.1, T22: +0.052 ns, +0.042 ns; Release 1.0, T14: +0.154 ns, +0.038 ns); with ECO 1 the same | T24, TE6 |
| Flat timing, both levels | no negative slack, partition ports within budget | setup +0.055 ns, hold +0.027 ns; 0 of 2,848 (func) and 2,856 (shift) port checks worse than the budget at either corner (Release 1.1, T22: +0.002 ns, +0.004 ns); with ECO 1: +0.074 ns, +0.029 ns, 0 port checks worse than the budget | T24 and P24, TE6 |
| Throughput | at least 7.98 channel samples a cycle | 7.992 (`bench_samples_per_cycle`) | bench `+test=workload` |
| Dump length | 6,144 cycles at full ready | 6,144 (`bench_dump_cycles`) | bench `+test=workload` |
| Pin to accumulator write | at most 15 cycles | frozen RTL: 11 cycles, 15 with a queued write, 16 in one sequence of the partition bench (missed); ECO 1: 15 at most in every run of the partition bench | top bench, all runs; `make check-write-age` (E6) |
| Cells, all levels | about 81,000 | 84,826 logic cells (`all_levels_cells`) | T6 |
| Partition cells | about 17,000 (ceiling 34,000) | 19,514 logic cells, 22,185 in all, 3,226 flops, PHASOR_BITS 7 | P12; 22,185 in all again in P15 |
| Top-level own cells | about 7,000, corrected from 13,000 (ceiling 26,000) | 6,770 logic cells, 7,519 in all, 3,194 flops | T6; 7,519 in all again in T14 |
| Partition utilization | 53% routed, within half a point | 53.0% routed (P19: 52.9%); ECO 1: 54.1% (missed) | P22, E6 |
| Die | about 1.6:1, at most 9,260,000 um2; partition at most 2,040,000 um2 | top 3,828.48 x 2,415.42 um (1.59:1, 9,247,400 um2); partition 1,874.88 x 1,084.86 um (2,033,980 um2) | T14, P15 |
| Channels between partitions | at most 40 um | 38.4 um | T14 |
| Clock insertion, both levels | 4.4 to 5.1 ns, skew at most 0.7 ns | 4.459 to 5.075 ns, skew 0.616 ns (T22: 4.458 to 5.069 ns, 0.610 ns); with ECO 1: 4.464 to 5.076 ns, skew 0.611 ns | T24 and P24, TE6 |
| Partition clock | (part of the above) | 2.134 to 2.793 ns from its pin (spread 0.660 ns) | P15 |
| Static IR drop | 1.5% in the partition, 1.5% at the top | partition 0.13% at the partition bench's power (0.07% at the top bench's, P19), top 0.77% (T22: 0.79%) | P22, T24 |
| Power | (no target) | partition 63.7 mW in the partition bench's full-rate workload run (23.6 mW from the top bench's activity, P19); whole block 276.2 mW with those partitions (T17: 116.2 mW); with ECO 1: partition 64.4 mW, whole block 278.8 mW | P22, T24 (T22 the same), E6, TE6 |
| Scan chains | at most 500 flops | partition 8 of 403 to 404; top 34, longest 474; with ECO 1: partition 427 to 428, top longest 499; every chain of both final tops held to 500 by `tests/scan_shift/chain_limit.sh` in `make signoff` (`check-scan`, `check-top-eco`), and the placed top's chains, traced, by `make check-top` in CI | P25 and T25, E7 and TE7 (`make signoff` of 4cee915) |
| Slew, capacitance, fanout | Liberty limits in both modes at both corners | pass at both levels; the top's scan enable net that drove 312 fF against 300 in shift (T21) is upsized in the sizing stage | P22, T22 |
| DRC, LVS | no marker | pass at both levels, the top on the assembled GDS with all four partitions | P22, T22 |
| Antennas | kit's limits | sign-off's check passes at both levels, the top without guard diodes | P22, T22 |
| Partition pin diodes | a diode beside each input, joined on the pin's layer or below | every one of 153 within 12 um of its pin; 110 joined on the pin's layer or below, 43 above (missed) | P15 |
| Partition pin diodes, after Release 1.0 | a diode beside every signal pin, input or output, joined on the pin's layer or below | 357 of 357 joined on the pin's layer, within 4.3 um (pass; inputs only in P16 to P19: 153 of 153) | P22 |
| Top guard diodes | (retired with the output diodes) | 472 of 818 joined on Metal2 at the last reading (missed) | T17 |
| Verification | coverage 90%, mutants 85% and 70% | top bench: lines 99.6%, branches 99.5%, draw 28 of 30 and 17 of 20; partition bench: draw 27 of 30 and 19 of 20, coverage not measured while `+test=short_frames` fails on the frozen RTL; on ECO 1's RTL every run passes, lines and branches 100%, draw 27 of 30 and 19 of 20 | `make ci`, P22, T22, `make eco-function` |

Runs P25, E7, T25 and TE7 are the frozen partition, ECO 1's partition,
the frozen top and the top with ECO 1 of the Release 1.2 `make signoff` of
commit 4cee915 from a clean checkout on an empty build folder (excerpt in
`runs/make_signoff_4cee915.txt`); they repeat the figures of runs P24, E6,
T24 and TE6, which the table cites. Runs P24 and T24 are the partition and
top of the `make signoff` of commit fec5905, after the release, from a clean checkout on an empty
build folder (excerpt in `runs/make_signoff_fec5905.txt`); P24 is P22
byte for byte. Runs P22 and T22 are the partition and top of the Release
1.1 `make signoff` of commit cd7a9b5 from a clean checkout on an empty
build folder, with the project's own checks in the same run (excerpt in
`runs/make_signoff_cd7a9b5.txt`). Runs P21 and T21 are those of the
earlier release run of commit 3eb28ce, whose partition P22 repeats
exactly, and run P20, of commit cd501c0, gave the same partition figures. Runs P19
and T19 are the partition and top of the `make signoff` of commit
d59b1a5, and runs P18 and T17 those of commit 099fd87, both from a clean
checkout. Runs P15 and T14 are the partition and top of the Release 1.0
`make signoff`. The logic cell counts are those of runs T6 and P12, whose
synthesis P15 and T14 repeat (the same totals in all). The top's scan
chain lengths are those of run T10b, whose chain order and top flops are
unchanged.

## Release 1.0

Release 1.0 is commit edbfc66, whose design and flow files are those of
commit 20fef49 (the two later commits changed documents only). **It is
not signed off**: the partition is OPEN on its mutant draw, the top's
`levels` check is open on it, and the project's pin-diode check fails.
Its `make signoff` was run once from a clean checkout of edbfc66 on an
empty build folder, without interruption (2 h 7 min, with another run
beside it), and printed, among its stage lines (excerpt in
`runs/make_signoff_edbfc66.txt`):

```
SIGNOFF OPEN corr_part (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
SIGNOFF OPEN tororo_corr (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
fourstate: PASS
check_floorplan: 8 passed, 0 failed
pin_diodes: FAIL 43 problems on 153 input pins
scan_shift: PASS corr_part 6_final
scan_shift: PASS tororo_corr 6_final
flat_timing: PASS 6_final func slow
flat_timing: PASS 6_final func fast
flat_timing: PASS 6_final shift slow
flat_timing: PASS 6_final shift fast
clock_tree: 16118 sinks, insertion min 4.436 max 5.092 mean 4.833 ns, skew 0.655 ns
clock_tree: PASS 6_final slow
make signoff: failed: check-pin-diodes
```

Its partition and top repeated runs P15 and T14 exactly: every sign-off
figure and every own check's output is the same as in the earlier,
resumed `make signoff` of commit 20fef49 on which the figures of this
README were first read. The figures: partition setup +0.034 ns, hold
+0.026 ns, 23.6 mW, IR drop 0.07%; top setup +0.154 ns, hold +0.038 ns,
116.1 mW, IR drop 0.73%, DRC, LVS and antennas passing at both levels.
`make views`, run next on that build folder, wrote every view of both
levels listed below from those databases (2 min).

### After Release 1.0

The commits after the release change the layout at both levels. The
`make signoff` runs of them that finished from a clean checkout on an
empty build folder are those of commit 099fd87 (runs P18 and T17) and of
commit d59b1a5 (runs P19 and T19). Runs P16 to T19, with the causes and
fixes between them, are described in order in *After Release 1.0: runs
P16 to T19*.

## Release 1.1

Release 1.1 is commit cd7a9b5. It carries the partition's own testbench,
the diodes at the partition's output pins with a true abstract, the top
without guard diodes, the antenna repair with diodes only, and the sizing
stage that holds every driver of the routed top to its capacitance limit
in both modes. **It is not signed off**: the partition is OPEN on its
bench run `+test=short_frames` and on coverage, and the top is OPEN on
`levels` because of it. Its `make signoff` was run once from a clean
checkout of cd7a9b5 on an empty build folder (16:01 to 18:27 UTC on
2026-12-26, 2 h 25 min, beside a second release run and a CI run), and
printed, among its stage lines (excerpt in
`runs/make_signoff_cd7a9b5.txt`):

```
SIGNOFF OPEN corr_part (not signed off): 27 passed; open: bench, coverage; not applicable: lock, frozen, rebuilt, levels, faults
SIGNOFF OPEN tororo_corr (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
fourstate: PASS
check_floorplan: 8 passed, 0 failed
pin_diodes: PASS 357 signal pins
scan_shift: PASS corr_part 6_final
scan_shift: PASS tororo_corr 6_final
flat_timing: PASS 6_final func slow
flat_timing: PASS 6_final func fast
flat_timing: PASS 6_final shift slow
flat_timing: PASS 6_final shift fast
clock_tree: 16118 sinks, insertion min 4.458 max 5.069 mean 4.795 ns, skew 0.610 ns
clock_tree: PASS 6_final slow
make signoff: every step passed
```

The partition repeated run P21 exactly (the same final DEF and netlist).
The top's figures are setup +0.052 ns, hold +0.042 ns, 276.2 mW, IR drop
0.79%, with DRC, LVS, antennas and the electrical checks passing; its
record check passed against the figures recorded on run T21. `make
views`, run next on that build folder, wrote every view of both levels
listed below and read the SDC back (2 min). The integration notes, the
pin and budget tables and the pictures are those of runs T22 and P22.

Before it, the release run of commit 3eb28ce (runs P21 and T21) gave the
same partition, and a top that failed on one pin's capacitance in shift
mode and on its recorded power; the first, of commit cd501c0 (runs P20
and T20), was stopped in the top's detailed route (*Top: guard diodes at
the gates that the partitions drive*, sections 7 to 11).

## Release 1.2

Release 1.2 is commit 4cee915. It carries ECO 1 on the frozen partition
and the top assembled with it, built by `make signoff` beside the frozen
levels, and the scan chain limit held on both final tops and on the placed
top in CI. Its `make signoff` was run once from a clean checkout of
4cee915 on an empty build folder (11:15 to 14:45 UTC on 2026-12-27, 3 h
30 min) and printed, among its stage and check lines (excerpt in
`runs/make_signoff_4cee915.txt`):

```
SIGNOFF OPEN corr_part (not signed off): 27 passed; open: bench, coverage; not applicable: lock, frozen, rebuilt, levels, faults
SIGNOFF PASS corr_part_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
SIGNOFF OPEN tororo_corr (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
SIGNOFF PASS tororo_corr_eco: 31 passed; not applicable: lock, rebuilt, faults
chain_limit: PASS tororo_corr build/tororo_corr/scan_chains.rpt: 34 chains, longest 474 (chain 0), at most 500
chain_limit: PASS tororo_corr build/tororo_corr_eco/scan_chains.rpt: 34 chains, longest 499 (chain 0), at most 500
FAIL utilization_routed: 54.1% routed, target 53% within half a point
clock_tree: 16890 sinks, insertion min 4.464 max 5.076 mean 4.793 ns, skew 0.611 ns
make signoff: failed: check-eco
```

Every other own check passed on both the frozen and the ECO databases:
four-state reset, floorplan of the frozen partition (8 of 8), pin diodes
(357 of 357), the write deadline by cycle 15 in every run on the ECO's
RTL, scan shift at both levels, flat timing in both modes at both corners
(frozen +0.055 / +0.027 ns, with ECO 1 +0.074 / +0.029 ns) and the clock
window. The partition repeated run P24's figures (setup +0.014 ns, hold
+0.057 ns, 63.7 mW), the top run T24's (+0.157 / +0.048 ns, 276.2 mW),
and the ECO configurations those of runs E6 and TE6 (partition +0.052 /
+0.055 ns, 64.4 mW; top 278.8 mW). `lock` is not applicable in a checkout
outside the working tree. `make views` and then `make views-eco`, run
next on that build folder, wrote every view of both levels, frozen and
with ECO 1, and read the SDCs back (worst slack of the resolved SDCs with
ECO 1: partition +0.052 / +0.181 ns, top +0.157 / +0.253 ns). The
pictures, the integration notes and the pin and budget tables are those of
runs P24, E6, T24 and TE6, whose figures this run repeats.

## RTL freeze and outlines

The RTL is frozen. It has not changed since commit 0d66a6e, and a change
from here on is made as an ECO on the routed databases. The outlines are
the partition's 1,874.88 x 1,084.86 um (core 1,865.28 x 1,077.30 um, pins
on the bottom edge from 1,566.1 to 1,865.4 um) and the top's die of
3,828.48 x 2,415.42 um with the four instances `u_part0` (R0, north-west),
`u_part1` (MY, north-east), `u_part2` (MX, south-west) and `u_part3`
(R180, south-east) around a 196.56 um band and a 38.40 um channel. Both are
inside the specification's die areas.

## What is closed and what is open

Closed:

- the full-size RTL of both levels with its specification, reference
  model and testbenches, the top's and the partition's;
- scan at both levels, with the top's chains through the partitions'
  chains;
- the partition from synthesis to sign-off, with its abstract and timing
  views;
- the top's floorplan, clock trunk and tree, routing, repair on the
  routed database and assembled GDS;
- DRC, LVS and IR at both levels;
- CI with both levels' bench, coverage and mutants and the top's
  floorplan check, each run on an empty build folder of its own; `make
  signoff`; the hand-off views (`make views`) and the integration notes;
- the top's input capacitance (sg13g2_buf_2 port buffers, run T12);
- the skew and the insertion window through both levels (run T14);
- flat timing with every partition port budget met, maximum and minimum,
  in both modes at both corners and in all four placed contexts (run
  T14);
- the top's antenna, slew and fanout capacitance misses of run T13, each
  fixed at its cause (run T14);
- the partition's mutant draw, 27 of 30 with its own testbench (run P22;
  25 of 30 through the top's);
- a diode beside every partition signal pin, input or output, joined on
  the pin's own layer, and an abstract whose diffusion counts only what
  is joined there (run P22: 357 of 357); the top's guard diodes retired
  with them, the sign-off's antenna check passing without them (run T22);
- the top's repair stage, which routes again only the nets it changes
  (run T17), and the tree buffer over its fanout limit, split by the
  fanout stage (runs T18 and T19);
- the top's scan enable net over its capacitance limit in shift mode
  (312 fF against 300, run T21): the sizing stage upsizes every driver
  over its limit with extracted parasitics in both modes (run T22), and
  `read_mode` undoes the functional mode's case analysis before each
  reading, which had hidden `scan_en`'s tree from every shift repair that
  followed a functional reading in its session (commit d64f522, after the
  release; its `make signoff`, runs P23 and T23, gives the same sign-off
  verdicts, with the flat check below);
- the top's recorded figures, recorded again on run T21 with the
  partitions' own-bench power (276.19 mW), which runs T22 and T24 matched;
- the 15-cycle write deadline in every partition bench run, by ECO 1:
  the segment read one cycle earlier, with a hold register and a patch
  for a write in the cycle after the read (RTL patch in `eco/`, layout by
  `flow/scripts/eco_read_ahead.tcl` on the frozen partition's database,
  runs E6 and TE6);
- the top's port paths in flat timing (commits bcf2e3c and fec5905, after
  the release, run T24): the hold repairs put their delay behind an input
  buffer that branches, so `out_ready`'s 0.62 ns hold cell for one
  register no longer sits on its 64 setup paths (flat setup from
  `out_ready` +0.221 ns, against -0.001 ns in run T23), and the last hold
  repair aims each output's hold at the reference that flat timing takes,
  55 ps later at the fast corner than the top's own (worst output hold
  +0.027 ns, against -0.006 ns in trial T24a).

Open, each with its figure in `signoff/pending` where it is a miss:

- The frozen RTL's miss in the partition bench's run
  `+test=short_frames` (16 cycles against 15; *Tororo-CORR verification*,
  section 7.7), which leaves the frozen partition OPEN on its bench and
  coverage and the frozen top OPEN on `levels`. ECO 1 closes it at the RTL
  and in the layout (Release 1.2, runs E7 and TE7: `SIGNOFF PASS` for both
  ECO configurations).
- ECO 1's partition is at 54.1% routed utilization, against 53% within
  half a point. Its outline stays as frozen, and the ECO adds 502 cells,
  of which 193 are scan flops and 75 are the copy of the read register's
  clock tree. ECO 1 is the smallest of three attempts that meet the
  15-cycle bound at the RTL (*Partition: read-ahead ECO*), and meeting
  both needs a larger outline, which is no ECO.
- The band's east column at x = 2,110 um is at capacity (912 nets at
  global route in trial T20d). Without the guard diodes, the antenna
  repair's jumpers there made the detailed router's single-thread passes
  take up to an hour (trial T20d: from 70 markers to none in 2 h 10 min).
  With diodes only, trial T20f left 38 markers after the multi-threaded
  passes and cleared them in 14 minutes. Keeping the
  merge west of the column (trial T20m) and keeping the column free of
  cells (trial T20e) both broke the placement or the global route.
- The clock window is met with 59 ps at the early end and 25 ps at the
  late end by the flat clock check (run T24: 4.459 to 5.075 ns; run T22:
  58 ps and 31 ps). The
  centring relies on the view-to-flat offset measured on run T13
  (-0.044 ns), which holds while the partition's tree and the views' clock
  transition stay as they are.
- In Release 1.1 (run T22), flat timing leaves +0.002 ns of setup from
  `out_ready` to `out_data[56]` and +0.004 ns of hold at `out_last`, and
  the `make signoff` of commit d64f522 (runs P23 and T23) failed its flat
  check by 1 ps on the first. Both are fixed after the release (run T24,
  above), not in the release.
- The last hold repair's offset of 0.06 ns between the top's and the flat
  reference is measured on two databases (52 ps at the slow corner in run
  T23, 55 ps at the fast one in trial T24a) and needs measuring again
  after a change to the clock tree. Its cause, the mean arrival of the
  top's own registers lying under the mean of both levels, is not
  changed, and input hold and output setup, which the offset loosens, are
  not adjusted. The list of port nets kept from the hold repair counts
  antenna diodes as loads, so `in_data[169]` is on it in the routed
  stages (same effect, its input buffer being its only load).
- The top's antenna repair does not relieve a net whose diodes the router
  joins above the violating layer (run T13's net `_4046_`; *Top level:
  placement, clock tree and routing*, section 15). The flow has no remedy
  beyond its three repair rounds.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Structure, pipeline, memories, floorplan, clocking, budgets |
| `doc/interface.rst` | Ports, frames, registers, order of requests, reset |
| `doc/design_review.rst` | Review findings, fixes and the runs that cover them |
| `doc/verification.rst` | Reference model, testbench checks and runs |
| `doc/integration.rst` | Integration notes: outline, pins, clock, power, budgets, resets, scan, antennas, known misses |
| `doc/eco.rst` | ECO 1: the accumulator read one cycle earlier, its cells, implementation and status |
| `doc/integration_pins.rst`, `doc/partition_pins.rst` | Pin tables, generated by `make pin-tables` |
| `doc/partition_budget.rst` | The partition's port budget by group and mode with each instance's worst margin, generated by `make budget-table` from the flat timing logs |
| `runs/README.rst` | Table of runs and their records |
| `runs/after_release_1_0.rst` | Runs P16 to T19 after Release 1.0, in order |

## Tools

The project needs the installed EDA tools of the build machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD-flow-scripts platform files in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Building and testing

`build/` is a link to a folder outside the checkout. `.ci/run` makes an
empty one for each run and links it, and refuses a checkout that already
has `build/`. Every stage reruns only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off `lock,design,bench,coverage,mutants` of the top and `design,bench,coverage,mutants` of the partition (beside the rest), the four-state reset check, the partition flow through placement, `signoff run --early` on both levels, the top's floorplan and scan check on the placed top (`make check-top`, every chain traced and held to 500 flops), the test of the chain limit check (`tests/scan_shift/chain_limit_test.sh`), and the partition's floorplan and scan check |
| `make place-part`, `make place-top` | Synthesis to detailed placement of one level |
| `make cts-part`, `make route-part`, `make final-part` | Clock tree, routing and GDS of the partition |
| `make route-top`, `make final-top` | Clock tree, routing, the repair, resizing, hold and fanout stages on the routed database, and the assembled GDS of the top |
| `make checks` | Four-state reset simulation, scan chain limit (every chain of both levels' chain reports at most 500 flops, `tests/scan_shift/chain_limit.sh`) and scan shift, flat timing in both modes at both corners, clock tree (`CHECK_STAGE`, `CLOCK_STAGE` pick the stage), and the partition's pin diodes, inputs and outputs, on its routed database (`make check-pin-diodes`) |
| `make check-part`, `make check-part-final`, `make check-top`, `make check-top-floorplan` | Floorplan, utilization and scan targets of the placed and routed partition, of the placed top and of the top's floorplan |
| `make views`, `make pin-tables` | Hand-off views of both levels from the final databases, and the pin tables |
| `make signoff` | Both levels from a clean checkout to GDS, ECO 1 on the partition beside the top's flow, then `signoff run` on each level and on each ECO configuration and the project's own checks on the final databases; fails if any step fails |
| `make eco-function`, `make check-write-age` | Sign-off's function group and the write-deadline check on ECO 1's RTL (the frozen RTL with `eco/*.patch` applied in `build/eco/rtl`) |
| `make eco-final`, `make eco-views`, `make signoff-eco` | ECO 1 on the frozen partition's final database, its final database, GDS and views, and its sign-off |
| `make signoff-top-eco`, `make check-eco`, `make check-top-eco` | The top assembled with ECO 1's partition and its sign-off, and the own checks of both levels with it (the top's chain limit on the combined chain report among them) |
| `make views-eco` | The hand-off views of ECO 1's partition and of the top assembled with it, into `build/views_eco` |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`.

## Hand-off views

`make views` writes the hand-off views of both levels into
`build/views/corr_part` and `build/views/tororo_corr` from the final
databases. It starts no flow stage, so `make final-part`, `make part-views`
and `make final-top` come first, and it fails if an input is missing, if
the partition's views are older than its final database, or if an input is
rewritten while it runs. The views are never committed. The released ones
were built from runs P22 and T22 (`make views` on the build folder of the
Release 1.1 `make signoff` from a clean checkout of commit cd7a9b5, all
files written and the SDC read back); those of Release 1.0 from runs P15
and T14.

| File | Made by |
|---|---|
| `corr_part.gds`, `tororo_corr.gds` | copies of each level's `6_final.gds`; the top's is assembled with all four partitions (`flow/scripts/stream.py`, `flow/tororo_corr/gds.py`) |
| `corr_part.lef` | copy of the partition's abstract (`make part-views`, `flow/scripts/abstract.tcl`) |
| `tororo_corr.lef` | `flow/views/write_views.tcl`: `write_abstract_lef` with antenna values |
| `LEVEL_slow.lib`, `_typ.lib`, `_fast.lib` | the partition's from `make part-views`, the top's from `flow/views/write_views.tcl`, one OpenROAD session a corner |
| `LEVEL.v` | copies of each level's `6_final.v` |
| `LEVEL_slow.spef`, `_typ`, `_fast` | copies of each level's `6_final_*.spef` |
| `LEVEL_func.sdc`, `_shift.sdc` | `flow/views/resolve_sdc.tcl`, read back by `flow/views/check_sdc.tcl` |

The SDC files stand alone. Each gives the mean clock arrival at slow, typ
and fast, and counts every port delay from the register clock pin nearest
that mean, whose arrival follows each corner's own extracted tree.

