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
The partition's whole `signoff run` (run P12) is OPEN: it passes every
check but its mutant draw (25 of 30 caught, bar 85%). The top's whole
`signoff run` on the committed flow (run T10b) is OPEN with 29 checks
passed, DRC, LVS, IR, timing, electrical and antennas among them; its only
open check is `levels`, which follows the partition's open mutant draw.
The project's clock-tree and scan checks pass across both levels; flat
timing misses by 11 to 12 ps and on partition port budgets, and the
strict antenna reading of the top's GDS finds 13 gates over the kit's
limit. Every open item is in `signoff/pending` with its figure and cause.

## Targets and results

The table compares the specification's targets with the latest measured
results. Each figure names the run that made it; the runs are described in
`runs/README.rst`.

| Item | Target | Result | Run |
|---|---|---|---|
| Clock, partition | 8.33 ns (120 MHz) at the slow corner, 5% OCV, 0.25 ns uncertainty | setup +0.020 ns, hold +0.042 ns (fast corner), both modes | P12, `signoff run` |
| Clock, top level | as above | setup +0.119 ns, hold +0.036 ns (fast corner), both modes | T10b, `signoff run` |
| Flat timing, both levels | no negative slack, partition ports within budget | slow setup -0.011 ns, fast hold -0.012 ns; 12 (slow) and 124 (fast) of 2,848 port checks over budget, by up to 0.058 ns (missed) | T10b and P12, `make check-flat CHECK_STAGE=6_final` |
| Throughput | at least 7.98 channel samples a cycle | 7.992 (`bench_samples_per_cycle`) | bench `+test=workload` |
| Dump length | 6,144 cycles at full ready | 6,144 (`bench_dump_cycles`) | bench `+test=workload` |
| Pin to accumulator write | at most 15 cycles | 11 cycles, 15 with a queued write (assertion in `part_accum`, every run) | bench, all runs |
| Cells, all levels | about 81,000 | 84,826 logic cells (`all_levels_cells`) | T6 |
| Partition cells | about 17,000 (ceiling 34,000) | 19,514 logic cells, 22,185 in all, 3,226 flops, PHASOR_BITS 7 | P12 |
| Top-level own cells | about 13,000 (ceiling 26,000) | 6,770 logic cells, 7,519 in all, 3,194 flops | T6 |
| Partition utilization | 53% | 54.4% routed (missed by 1.4 points) | P12, `make check-part-final` |
| Die | about 1.6:1 | 3,750.72 x 2,400.30 um (1.56:1) | T6 |
| Channels between partitions | at most 40 um | 38.4 um | T6 |
| Clock insertion, both levels | 4.4 to 5.1 ns, skew at most 0.7 ns | 4.450 to 5.060 ns, skew 0.610 ns; macros clocked 0.126 to 0.168 ns before their read registers | T10b and P12, `make check-clock CLOCK_STAGE=6_final` |
| Partition clock | (part of the above) | latency 2.33 ns mean from its pin, skew 0.589 ns | P12 |
| Static IR drop | 1.5% in the partition, 1.5% at the top | partition 0.08%, top 0.70% | P12, T10b |
| Power | (no target) | partition 23.7 mW, whole chip 116.2 mW in the workload run | P12, T10b |
| Scan chains | at most 500 flops | partition 8 of 403 to 404; top 34, longest 474; shift simulation passes on the final databases | P12 and T10b, `make check-scan CHECK_STAGE=6_final` |
| DRC, LVS | no marker | pass at both levels, the top on the assembled GDS with all four partitions | P12, T10b |
| Antennas | kit's limits | sign-off's check passes at both levels, the partitions' inputs included; the strict reading of the top's GDS finds 13 gates over a ratio of 200, up to 291.8 (missed) | P12, T10b, `make check-antenna` |
| Verification | coverage 90%, mutants 85% and 70% | lines 99.6%, branches 99.5%; top draw 28 of 30 and 17 of 20; partition draw 25 of 30 (missed) | `make ci`, P12, T10b |

Figures of runs P12, T6 and T10b come from databases built on 2026-12-24
and from the `signoff run` of each (*Partition: last repair on the routed
database* and *Top level: placement, clock tree and routing*). Run P12 is
the committed partition flow, and run T10b the committed top flow on it,
with the partition's views rewritten with antenna values. The bench,
coverage and mutant figures come from the same sign-off runs and from CI.
The cell counts are those of runs T6 and P12; run T10b, whose repair
stages added cells, was not counted again.

## RTL freeze and outlines

The RTL is frozen. It has not changed since commit 0d66a6e, and a change
from here on is made as an ECO on the routed databases. The outlines are
the partition's 1,836.00 x 1,077.30 um (core 1,826.40 x 1,069.74 um, pins
on the bottom edge from 1,527.3 to 1,826.5 um) and the top's die of
3,750.72 x 2,400.30 um with the four instances `u_part0` (R0, north-west),
`u_part1` (MY, north-east), `u_part2` (MX, south-west) and `u_part3`
(R180, south-east) around a 196.56 um band and a 38.40 um channel.

## What is closed and what is open

Closed: the full-size RTL of both levels with its specification, reference
model and testbench; scan at both levels with the top's chains through the
partitions' chains; the partition from synthesis to sign-off with its
abstract and timing views; the top's floorplan, clock trunk and tree,
routing, repair on the routed database and assembled GDS; the clock
insertion window and skew through both levels; DRC, LVS and IR at both
levels; CI; `make signoff`.

Closed in the latest runs: the top's hold at the fast corner, both
capacitance misses, and the partitions' inputs in the antenna check (run
T10b, whole `signoff run`).

Open, each with its figure in `signoff/pending`:

- The partition's mutant draw (25 of 30): no legal input tells the
  survivors from the design at the ports (*Tororo-CORR verification*,
  section 6). Because the partition is open, the top's `levels` check is
  open too.
- Flat timing (run T10b): setup -0.011 ns at the slow corner and hold
  -0.012 ns at the fast one, and 12 and 124 partition port checks over
  budget at those corners,
  mostly `cfg_data` of `u_part2` and scan inputs of `u_part1`. The top's
  stages close timing against the partitions' views, which the budget
  does not bound.
- The strict antenna reading of the top's GDS (run T10b): 13 gates over a
  cumulative ratio of 200, up to 291.8, ten of them inside a partition
  near its pin edge. Sign-off's antenna check and the flow's pass them;
  their nets were not traced.
- Partition utilization 54.4% against 53%.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Structure, pipeline, memories, floorplan, clocking, budgets |
| `doc/interface.rst` | Ports, frames, registers, order of requests, reset |
| `doc/design_review.rst` | Review findings, fixes and the runs that cover them |
| `doc/verification.rst` | Reference model, testbench checks and runs |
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
| `make ci` | The test command: sign-off `lock,design,bench,coverage,mutants` of the top, the four-state reset check, the partition flow through placement, `signoff run --early` on both levels, and the partition's floorplan and scan check |
| `make place-part`, `make place-top` | Synthesis to detailed placement of one level |
| `make cts-part`, `make route-part`, `make final-part` | Clock tree, routing and GDS of the partition |
| `make route-top`, `make final-top` | Clock tree, routing, the repair, resizing and hold stages on the routed database, and the assembled GDS of the top |
| `make checks` | Four-state reset simulation, scan shift, flat timing, clock tree (`CHECK_STAGE`, `CLOCK_STAGE` pick the stage), and the strict antenna reading of the top's GDS (`make check-antenna`, `ANTENNA_GDS` picks the file) |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks on the final databases; fails if any step fails |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`.
