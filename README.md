# Tororo-CORR

Tororo-CORR is the phase-binned full-Stokes beam correlator of a
pulsar-timing back-end, in IHP SG13G2 at 120 MHz. It takes 512 fine
channels of one dual-polarization beam, rotates each sample by a
per-channel phase, requantizes it to 4+4 bits, forms XX, YY and complex XY,
and accumulates them into eight pulse-phase bins per channel. The top level
`tororo_corr` holds four instances of the hardened partition `corr_part`
and 16 SRAM macros.

![Routed partition corr_part](runs/pictures/corr_part_route.png)

**Status: not signed off.** Both levels are placed at full size on their
designed floorplans. The partition has been routed and run through the
whole sign-off, which it fails on one setup endpoint and one slew pin; the top level has not been
routed. The open items are listed in `signoff/pending`.

## Targets and results

The table compares the specification's targets with the latest measured
results. Each figure names the run that made it; the runs are described in
`runs/README.rst`.

| Item | Target | Result | Run |
|---|---|---|---|
| Clock | 8.33 ns (120 MHz) at the slow corner, 5% OCV, 0.25 ns uncertainty | Partition routed: setup -0.028 ns (1 of 6,814 endpoints), hold +0.026 ns | P10, `signoff run` on the routed partition |
| Placed timing, both levels | WNS no worse than -0.42 ns | Partition -0.23 ns on the widened outline (pins over 300 um, density 0.50); top +0.21 ns (on the first partition outline) | P10, T2 |
| Throughput | at least 7.98 channel samples a cycle | 7.992 (`bench_samples_per_cycle`) | bench `+test=workload` |
| Dump length | 6,144 cycles at full ready | 6,144 (`bench_dump_cycles`) | bench `+test=workload` |
| Pin to accumulator write | at most 15 cycles | 11 cycles, 15 with a queued write (assertion in `part_accum`, every run) | bench, all runs |
| Partition cells | about 17,000 (ceiling 34,000) | 19,514 logic cells, 22,185 in all, 3,226 flops, PHASOR_BITS 7 | P7 |
| Top-level own cells | about 13,000 (ceiling 26,000) | 6,628 logic cells, 7,398 in all, 3,194 flops | T2 |
| Partition utilization | 53% | 54.3% routed | P10 |
| Die aspect | about 1.6:1 | 1.58:1 planned with the widened partition; the placed top is still 1.32:1 on the first outline | P6, T2 |
| Channels between partitions | at most 40 um | 38.4 um | T2 |
| Clock insertion, both levels | 4.4 to 5.1 ns, skew at most 0.7 ns | 4.65 to 6.68 ns, skew 2.03 ns (missed) | `make check-clock` at 4_cts |
| Partition clock | (part of the above) | latency 2.33 ns mean, skew 0.59 ns; macros clocked 0.13 to 0.18 ns before their read registers | P10 |
| Static IR drop | 1.5% in the partition, 1.5% at the top | partition 0.08%; top not analysed | P10 |
| Scan chains | at most 500 flops | partition 8 of 403 to 404; top 34, longest 474; shift simulation passes | `make check-scan` |
| DRC, LVS | no marker | partition: DRC and LVS pass; top not assembled | P10 |
| Verification | coverage 90%, mutants 85% and 70% | lines 99.6%, branches 99.5%; top draw 28 of 30 and 17 of 20; partition draw 25 of 30 | `make ci` |

Figures of the bench, coverage and mutants come from commit 1a7361b and
its CI run. Figures of the routed partition come from run P10, whose database was
built at 21:51 on 2026-12-23 from the flow of commit 81a911d
(runs/corr_part_route.rst, runs/corr_part_signoff_2.rst).

## What is closed and what is open

Closed: the full-size RTL of both levels with its specification, reference
model and testbench; the flow through placement of both levels on their
designed floorplans within 5% of the period; CI with the bench, coverage
and mutants; the partition's clock tree, routing, GDS and a whole sign-off
run; the project's own checks for four-state reset, scan shift, flat timing
and the clock tree.

Open, each with its figure in `signoff/pending`: the partition's last setup
endpoint (-0.028 ns) and one macro input over its slew limit; the top level's clock trunk, which must tap the partitions
early enough for the insertion window, and its routing, which overflowed
at the band centre; the assembled GDS; flat timing against the partition
budget; and the 1.6:1 die, which the top level has not yet been placed on.
RTL freeze is not declared.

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
| `make checks` | Four-state reset simulation, scan shift, flat timing, clock tree |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`.
