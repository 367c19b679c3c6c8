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
The partition was rebuilt as run P13 on an outline sized for 53% (routed
at 52.9%), with a diode beside every input pin and the scan enable timed
in shift mode; its whole `signoff run` is OPEN only on its mutant draw
(25 of 30 caught, bar 85%), which no port test can raise (*Tororo-CORR
verification*, section 6). The top was rebuilt on it with the committed
constraints as run T11 (setup +0.119 ns, hold +0.048 ns in sign-off's
timing checks); only part of sign-off was run on it, and its capacitance
check fails on four input buffers. Flat timing across both levels has no
negative slack, with three hold port checks 2 to 9 ps short of the budget,
and the clock tree check misses its window by 0.092 ns. Every open item is
in `signoff/pending` with its figure and cause.

## Targets and results

The table compares the specification's targets with the latest measured
results. Each figure names the run that made it; the runs are described in
`runs/README.rst`.

| Item | Target | Result | Run |
|---|---|---|---|
| Clock, partition | 8.33 ns (120 MHz) at the slow corner, 5% OCV, 0.25 ns uncertainty | setup +0.062 ns, hold +0.044 ns (fast corner), both modes, `scan_en` timed in shift | P13, `signoff run` |
| Clock, top level | as above | setup +0.119 ns, hold +0.048 ns (fast corner), both modes (sign-off's timing checks only) | T11, `signoff run --only` |
| Flat timing, both levels | no negative slack, partition ports within budget | both modes: setup +0.062 ns, hold +0.021 ns; 3 of 2,848 hold port checks over budget by 2 to 9 ps at the fast corner (missed) | T11 and P13, `make check-flat CHECK_STAGE=6_final` |
| Throughput | at least 7.98 channel samples a cycle | 7.992 (`bench_samples_per_cycle`) | bench `+test=workload` |
| Dump length | 6,144 cycles at full ready | 6,144 (`bench_dump_cycles`) | bench `+test=workload` |
| Pin to accumulator write | at most 15 cycles | 11 cycles, 15 with a queued write (assertion in `part_accum`, every run) | bench, all runs |
| Cells, all levels | about 81,000 | 84,826 logic cells (`all_levels_cells`) | T6 |
| Partition cells | about 17,000 (ceiling 34,000) | 19,514 logic cells, 22,185 in all, 3,226 flops, PHASOR_BITS 7 | P12 |
| Top-level own cells | about 7,000, corrected from 13,000 (ceiling 26,000) | 6,770 logic cells, 7,519 in all, 3,194 flops | T6 |
| Partition utilization | 53% routed, within half a point | 52.9% routed | P13, `make check-part-final` |
| Die | about 1.6:1, at most 9,260,000 um2; partition at most 2,040,000 um2 | top 3,828.48 x 2,415.42 um (1.59:1, 9,247,400 um2); partition 1,874.88 x 1,084.86 um (2,033,980 um2) | T11, P13 |
| Channels between partitions | at most 40 um | 38.4 um | T6 |
| Clock insertion, both levels | 4.4 to 5.1 ns, skew at most 0.7 ns | 4.434 to 5.192 ns, skew 0.759 ns (missed); run T10b on P12 had 4.450 to 5.060 ns and 0.610 ns | T11 and P13, `make check-clock CLOCK_STAGE=6_final` |
| Partition clock | (part of the above) | latency 2.33 ns mean from its pin, skew 0.589 ns | P12 |
| Static IR drop | 1.5% in the partition, 1.5% at the top | partition 0.07%, top 0.70% | P13, T10b |
| Power | (no target) | partition 23.6 mW, whole chip 116.2 mW in the workload run | P13, T10b |
| Scan chains | at most 500 flops | partition 8 of 403 to 404; top 34, longest 474; shift simulation passes on the final databases | P12 and T10b, `make check-scan CHECK_STAGE=6_final` |
| DRC, LVS | no marker | pass at both levels, the top on the assembled GDS with all four partitions | P13, T10b |
| Antennas | kit's limits | sign-off's check passes at both levels, the partitions' inputs included; a diode beside each of the partition's 153 data and control inputs | P13, T11 |
| Verification | coverage 90%, mutants 85% and 70% | lines 99.6%, branches 99.5%; top draw 28 of 30 and 17 of 20; partition draw 25 of 30 (missed) and 18 of 20 | `make ci`, P13, T10b |

Figures of runs P12, T6 and T10b come from databases built on 2026-12-24
at commit fa47561 and from the `signoff run` of each (*Partition: last
repair on the routed database* and *Top level: placement, clock tree and
routing*). Run P13 is the committed partition flow (*Partition: outline at
53%, pin diodes and the scan enable in shift*). Run T11 is the top rebuilt
on it with the committed constraints (*Top level: placement, clock tree and
routing*, section 12); it had only part of sign-off. The bench, coverage and mutant figures come from the sign-off runs
and from CI. The cell counts are those of runs T6 and P12.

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
routing, repair on the routed database and assembled GDS; the clock
insertion window and skew through both levels; DRC, LVS and IR at both
levels; CI with the top's floorplan check; `make signoff`; hand-off views
(`make views`) and integration notes.

Closed in the latest runs: the partition's utilization (52.9% routed, run
P13); a guard diode beside every partition input pin, in its abstract's
antenna values; `scan_en` timed in shift mode at both levels; the top's
output load of 95 fF; the corrected size of the top's own logic.

Open, each with its figure in `signoff/pending` where it is a miss:

- The partition's mutant draw (25 of 30): no legal input tells the
  survivors from the design at the ports, a lockstep search over 1,138,076
  cycles found no output difference, and a gated-clock check is refused by
  sign-off because the bench must not reach inside the design
  (*Tororo-CORR verification*, section 6). Because the partition is open,
  the top's `levels` check is open too.
- The top on run P13 (run T11) has not had a whole `signoff run`; in a
  run of the timing, electrical, placement, routing and antenna checks its
  capacitance check failed on four input buffers (316 fF at most, limit
  300 fF). DRC, LVS, IR and the bench checks were not run on it.
- The clock tree of run T11 misses its window (4.434 to 5.192 ns, skew
  0.759 ns); the cause was not read.
- Flat timing (run T11): no negative slack, but three hold port checks
  miss the budget by 2 to 9 ps at the fast corner. The top's stages close
  timing against the partitions' views, not against the budget; closing
  the top against the budget at every partition pin was not attempted.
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
from runs P12 and T10b during development; they have not yet been built
from runs P13 and T11.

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

