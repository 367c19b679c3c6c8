# Tororo-CORR

Tororo-CORR is the phase-binned full-Stokes beam correlator of a
pulsar-timing back-end, in IHP SG13G2 at 120 MHz. It takes 512 fine
channels of one dual-polarization beam, rotates each sample by a
per-channel phase, requantizes it to 4+4 bits, forms XX, YY and complex XY,
and accumulates them into eight pulse-phase bins per channel. The top level
`tororo_corr` holds four instances of the hardened partition `corr_part`
and 16 SRAM macros.

![Routed top level tororo_corr](runs/pictures/top_route.png)

**Status: not signed off.** Both levels are routed at full size, with GDS.
The partition (run P14, its clock tree balanced) has a whole `signoff run`
that is OPEN only on its mutant draw (25 of 30 caught, bar 85%), which no
port test can raise (*Tororo-CORR verification*, section 6); the top's
`levels` check is open on it. The top of run T12 had a whole sign-off run
in which every other check passed once its bookkeeping was brought level
(commit 6b3769e). The latest top, run T13, closes against the partitions'
budget views: flat timing has no negative slack in either mode or corner
and meets every budget at the fast corner, but two partition output
budgets miss by up to 23 ps at the slow corner, and the clock tree meets
its skew (0.648 ns) but sits 43 ps under its window. A `make signoff` from a clean checkout
reproduced run T13 and is reported in the Release 1.0 section. Every open item is in `signoff/pending` with its figure and
cause.

## Targets and results

The table compares the specification's targets with the latest measured
results. Each figure names the run that made it; the runs are described in
`runs/README.rst`.

| Item | Target | Result | Run |
|---|---|---|---|
| Clock, partition | 8.33 ns (120 MHz) at the slow corner, 5% OCV, 0.25 ns uncertainty | setup +0.040 ns, hold +0.056 ns, both modes, `scan_en` timed in shift | P14, `signoff run` |
| Clock, top level | as above | setup +0.197 ns, hold +0.040 ns (fast corner), both modes | T12, `make signoff-top` |
| Clock, top level, latest | as above | flow's final report: setup +0.236 ns, hold +0.041 ns | T13 (no sign-off run yet) |
| Flat timing, both levels | no negative slack, partition ports within budget | setup +0.062 ns, hold +0.032 ns; every budget met at the fast corner; 2 of 2,848 minimum budgets missed at the slow corner by 19 and 23 ps (missed) | T13 and P14, `make check-flat CHECK_STAGE=6_final` |
| Throughput | at least 7.98 channel samples a cycle | 7.992 (`bench_samples_per_cycle`) | bench `+test=workload` |
| Dump length | 6,144 cycles at full ready | 6,144 (`bench_dump_cycles`) | bench `+test=workload` |
| Pin to accumulator write | at most 15 cycles | 11 cycles, 15 with a queued write (assertion in `part_accum`, every run) | bench, all runs |
| Cells, all levels | about 81,000 | 84,826 logic cells (`all_levels_cells`) | T6 |
| Partition cells | about 17,000 (ceiling 34,000) | 19,514 logic cells, 22,185 in all, 3,226 flops, PHASOR_BITS 7 | P12 |
| Top-level own cells | about 7,000, corrected from 13,000 (ceiling 26,000) | 6,770 logic cells, 7,519 in all, 3,194 flops | T6 |
| Partition utilization | 53% routed, within half a point | 52.9% routed | P14, `make check-part-final` |
| Die | about 1.6:1, at most 9,260,000 um2; partition at most 2,040,000 um2 | top 3,828.48 x 2,415.42 um (1.59:1, 9,247,400 um2); partition 1,874.88 x 1,084.86 um (2,033,980 um2) | T12, P14 |
| Channels between partitions | at most 40 um | 38.4 um | T12 |
| Clock insertion, both levels | 4.4 to 5.1 ns, skew at most 0.7 ns | 4.357 to 5.005 ns (missed by 43 ps), skew 0.648 ns; run T12 had 4.392 to 5.053 ns and 0.662 ns | T13 and P14, `make check-clock CLOCK_STAGE=6_final` |
| Partition clock | (part of the above) | 2.149 to 2.809 ns from its pin (spread 0.660 ns, was 0.770 in P13) | P14 |
| Static IR drop | 1.5% in the partition, 1.5% at the top | partition 0.07%, top 0.70% | P13, T12 |
| Power | (no target) | partition 23.5 mW, whole chip 115.5 mW in the workload run | P14, T12 |
| Scan chains | at most 500 flops | partition 8 of 403 to 404; top 34, longest 474 | P14 and T10b |
| DRC, LVS | no marker | pass at both levels, the top on the assembled GDS with all four partitions | P14, T12 |
| Antennas | kit's limits | sign-off's check passes at both levels; a diode beside each of the partition's 153 data and control inputs | P14, T12 |
| Verification | coverage 90%, mutants 85% and 70% | lines 99.6%, branches 99.5%; top draw 28 of 30 and 17 of 20; partition draw 25 of 30 (missed) and 18 of 20 | `make ci`, P14, T12 |

Run P14 is the partition of commit 5be6a51 (*Partition: clock tree
balanced for the skew through both levels*), with a whole `signoff run
--record`. Run T12 is the top of commit 5be6a51 with `make signoff-top`,
and run T13 the top of commits 2541928 and a44bb66 with the flow's
reports and the project's checks only (*Top level: placement, clock tree
and routing*, sections 13 and 14). The cell counts are those of runs T6
and P12; the scan shift simulation was last run on runs T10b and P12.

## Release 1.0

Release 1.0 is commit a44bb66, released from its routed databases of runs
P14 and T13 with the misses below. **It is not signed off.** Its `make
signoff` was started from a clean checkout of commit 6b3769e on an empty
build folder, stopped in the top's ECO stage on a script error, and was
run again on the same build folder after the checkout moved to commit
a44bb66, which fixes only that script; every stage before it kept its
input digests. That run printed:

```
SIGNOFF OPEN corr_part (not signed off): 28 passed; open: mutants
SIGNOFF FAIL tororo_corr (not signed off): 26 passed; failed: antenna, electrical, record; open: levels
  fail nets: 1 nets break an antenna rule: _4046_ on Metal3 at u_merge.serial_word[141]$_DFF_P_/D (ratio 232.82, at most 200.00)
  fail slew/func/slow_1p08V_125C: 4 pins over; worst u_merge.capture[686]$_DFF_P_/D 5.651 ns (at most 2.507), antenna_guard_1142/A 5.651 ns
  fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout6239/X 331.3 fF (at most 300)
  fail wire_length_um: 1.7135e+06, recorded as 1.6778e+06 (within 3.36e+04)
fourstate: PASS
check_floorplan: 8 passed, 0 failed
scan_shift: PASS corr_part 6_final
scan_shift: PASS tororo_corr 6_final
flat_timing: FAIL 6_final func slow: 2 partition port checks worse than the budget
flat_timing: PASS 6_final func fast
clock_tree: FAIL 6_final slow: insertion delay 4.357 to 5.005 ns is outside 4.40 to 5.10 ns
make signoff: failed: signoff-top check-flat check-clock
```

The top's figures in that run: setup +0.236 ns, hold +0.041 ns, 115.8 mW,
DRC, LVS and IR passing. Against run T12 (commit 5be6a51), whose top
passed every check but `levels`, run T13 gained flat timing and skew and
lost the antenna rule on one net, the slew on one net with a guard diode
(5.65 ns against 2.51) and the capacitance of one fanout buffer in shift
mode; their causes were not read. The recorded wire length still holds
run T12's figure. The hand-off views of the release are made by `make
views` from these databases; they were built from runs P14 and T12 only.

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

Closed: the full-size RTL of both levels with its specification, reference
model and testbench; scan at both levels with the top's chains through the
partitions' chains; the partition from synthesis to sign-off with its
abstract and timing views; the top's floorplan, clock trunk and tree,
routing, repair on the routed database and assembled GDS; the skew
through both levels; DRC, LVS and IR at both
levels; CI with the top's floorplan check; `make signoff`; hand-off views
(`make views`) and integration notes.

Closed in the latest runs: the top's input capacitance (sg13g2_buf_2 port
buffers, run T12); the skew through both levels (0.648 ns, run T13, was
0.759); flat timing without negative slack and every hold budget at the
fast corner met, since the top closes against the partitions' budget
views (run T13).

Open, each with its figure in `signoff/pending` where it is a miss:

- The partition's mutant draw (25 of 30): no legal input tells the
  survivors from the design at the ports, a lockstep search over 1,138,076
  cycles found no output difference, and a gated-clock check is refused by
  sign-off because the bench must not reach inside the design
  (*Tororo-CORR verification*, section 6). Because the partition is open,
  the top's `levels` check is open too.
- The clock window (run T13): 4.357 to 5.005 ns against 4.4 to 5.1 ns. The
  partition's views, written with 0.18 ns of transition at `clk`, overstate
  its in-place latency by 0.044 ns, and the top centred that range.
- Flat timing (run T13): two minimum budgets of `u_part0` `dmp_data`
  outputs miss by 19 and 23 ps at the slow corner.
- Run T13's sign-off (Release 1.0 run): one net over the antenna ratio,
  four pins over the slew limit on one net with a guard diode, one fanout
  buffer at 331 fF in shift mode, and the recorded wire length of run T12.
- The layer on which each partition pin's diode is joined was not checked.
- The top's guard diodes are joined wherever the router joins them; they
  were not moved to the lowest layer.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Structure, pipeline, memories, floorplan, clocking, budgets |
| `doc/interface.rst` | Ports, frames, registers, order of requests, reset |
| `doc/design_review.rst` | Review findings, fixes and the runs that cover them |
| `doc/verification.rst` | Reference model, testbench checks and runs |
| `doc/integration.rst` | Integration notes: outline, pins, clock, power, budgets, resets, scan, antennas, known misses |
| `doc/integration_pins.rst`, `doc/partition_pins.rst` | Pin tables, generated by `make pin-tables` |
| `doc/partition_budget.rst` | The partition's port budget by group and mode with each instance's worst margin, generated by `make budget-table` from the flat timing logs |
| `runs/README.rst` | Table of runs and their records |

## Tools

The project needs the installed EDA tools of the build machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD-flow-scripts platform files in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Building and testing

`build/` is a link to a folder outside the checkout, made by `.ci/run` when
it is missing. Every stage reruns only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off `lock,design,bench,coverage,mutants` of the top, the four-state reset check, the partition flow through placement, `signoff run --early` on both levels, the top's floorplan check, and the partition's floorplan and scan check |
| `make place-part`, `make place-top` | Synthesis to detailed placement of one level |
| `make cts-part`, `make route-part`, `make final-part` | Clock tree, routing and GDS of the partition |
| `make route-top`, `make final-top` | Clock tree, routing, the repair, resizing and hold stages on the routed database, and the assembled GDS of the top |
| `make checks` | Four-state reset simulation, scan shift, flat timing in both modes at both corners, clock tree (`CHECK_STAGE`, `CLOCK_STAGE` pick the stage) |
| `make check-part`, `make check-part-final`, `make check-top-floorplan` | Floorplan, utilization and scan targets of the placed and routed partition, and of the top's floorplan |
| `make views`, `make pin-tables` | Hand-off views of both levels from the final databases, and the pin tables |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks on the final databases; fails if any step fails |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`.

## Hand-off views

`make views` writes the hand-off views of both levels into
`build/views/corr_part` and `build/views/tororo_corr` from the final
databases. It starts no flow stage, so `make final-part`, `make part-views`
and `make final-top` come first, and it fails if an input is missing, if
the partition's views are older than its final database, or if an input is
rewritten while it runs. The views are never committed. They were built
from runs P14 and T12 (`make views`, all files written and the SDC read
back); they have not been built from run T13.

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

