=============================
Partition: read-ahead ECO
=============================

The partition's own testbench fails ``+test=short_frames`` on the frozen
RTL, because one sum reaches its accumulator word 16 cycles after the top's
input pin against 15 (*Tororo-CORR verification*, section 7.7). This
record gives the cause, three attempts at it on the RTL, the one taken as
ECO 1 (*Tororo-CORR ECO 1: accumulator read ahead*), and the layout runs of
that ECO on the frozen partition's final database.

1. The miss
===========

Sign-off of the frozen partition (run P24):

.. code-block:: text

   fail run/test=short_frames: %Error: part_accum.sv:531: Assertion failed in
        corr_part_tb.dut.u_accum.head_write_in_time: 'assert' failed.

The project's check ``tests/write_age/run.sh`` builds the same bench with
the assertions taken out, so that every run goes to its end, and reads the
latest write of each run from the write queue's age counters. On the
frozen RTL:

.. code-block:: text

   write_age: +test=segments         latest write in cycle 14 after the pin,   0 cycles late  PASS
   write_age: +test=short_frames     latest write in cycle 16 after the pin,  19 cycles late  FAIL
   write_age: FAIL a run writes later than cycle 15 or gives no reading

The other ten runs write by cycle 14. Every dump word of
``+test=short_frames`` is correct, so the miss is one of time only.

2. Cause
========

A trace of ``part_accum`` around the first failure gives the port's use
below. Cycle c is the cycle in which the first beat of pair 0 reaches the
accumulator, after a full run of pair 57 in one bin (cycles c-8 to c-1).
The runs of pair 0 have two beats each, every beat in a new bin, with one
free cycle after the first run and two after the others, as the port
rules allow.

.. table:: Port use, frozen RTL

   =====  =============  =========================================
   Cycle  Beat           Port
   =====  =============  =========================================
   c      pair 0, bin 4  write of pair 57's running sum
   c+1    pair 0, bin 5  write of pair 57's running sum
   c+2    (none)         read of word 4
   c+3    pair 0, bin 6  read of word 5
   c+4    pair 0, bin 7  write of pair 57's running sum
   c+5    (none)         read of word 6
   c+6    (none)         read of word 7
   c+7    pair 0, bin 0  write of pair 57's last sum
   c+8    pair 0, bin 1  write of word 4
   c+9    (none)         read of word 0
   c+10   (none)         read of word 1
   c+11   pair 0, bin 2  write of word 5, 4 cycles late
   c+12   pair 0, bin 3  write of word 6
   c+13   (none)         read of word 2
   c+14   (none)         read of word 3; word 7 is 5 cycles late
   =====  =============  =========================================

Each short run asks for two reads and two writes in four cycles, so the
port has no spare cycle once they follow each other at the closest
spacing. The last sum of the full run and the first short run, which came
without a free cycle, leave one write more than the port can take before
its deadline, and the reads, fixed two cycles after the beat, keep their
cycles. The queue then carries that write's delay through every later
short run.

3. Attempts
===========

Each attempt is a patch to ``rtl/part_accum.sv``, judged by the partition
bench with its assertions (all twelve runs) and by ``tests/write_age``.
The first and third are kept as records in ``runs/short_frames_attempts``;
the second is ``eco/part_accum_read_ahead.patch``.

.. table:: Attempts on the frozen RTL

   =======================  ========================================  ==============  ==============  ===========  ====================
   Attempt                  Change                                    short_frames    segments        Late cycles  Bench
   =======================  ========================================  ==============  ==============  ===========  ====================
   (frozen)                 none                                      16              14              19           11 of 12
   A1 write-through         a fresh sum is written from the           16              13              1            11 of 12
                            accumulate register when no older sum
                            of another word waits
   A2 read ahead            the segment's word is read one cycle      15              15              0            12 of 12
                            earlier and waits in a hold register
   A3 both                  A1 and A2                                 15              13              0            12 of 12
   =======================  ========================================  ==============  ==============  ===========  ====================

The columns give the latest write, in cycles after the top's input pin,
of the two runs that come closest, and the number of cycles in which a
sum of ``+test=short_frames`` waited past its deadline.

A1 saves the write data register's cycle for a sum that can go out at
once. It clears the sequence of section 2, but a full run with two
segments (a second bin at t6) followed by the same short runs still
writes in cycle 16. A1 also makes ``sts_idle`` rise one cycle earlier,
which the interface does not allow, so it needs a register that holds the
flag for the cycle that the write data register would have taken.

A2 moves every segment read one cycle earlier, which puts one more free
cycle ahead of each displaced write. It changes no port's timing. A3
writes ``+test=segments`` two cycles earlier than A2, but it adds a third
source at the 192 write data pins of the macros, and its write path needs
the ``sts_idle`` register of A1.

A2 is taken as ECO 1: it meets the bound in every run with the fewest
cells, and none of them at the macros' data pins. Its margin is nil in
two runs, which write in cycle 15.

The bench reaches A2's forwarding path. With the patch flag cut
(``runs/short_frames_attempts/read_ahead_without_patch.patch``), seven of
the twelve runs fail on wrong dump words, for example:

.. code-block:: text

   BENCH FAIL cycle 7135: word 19 (pair 2, bin 3): got ffffaefffff20000c30000a20000080000020000b600004c,
                          expected ffffaefffffb0000ca0000af0000190000170000d100006a

4. The ECO's RTL at sign-off
============================

``make eco-function`` runs sign-off's function group on the patched copy
of the RTL (``signoff/corr_part_eco.toml``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 158 s

Lines and branches are 100% covered, and the mutant draw catches 27 of 30
(90%) and 19 of 20 in control logic (95%). ``make check-write-age`` reads
cycle 15 at most on the ECO's RTL, in ``+test=short_frames`` and
``+test=segments``.

5. Layout runs
==============

``flow/scripts/eco_read_ahead.tcl`` makes the netlist change by hand on
the frozen partition's final database. It adds 502 cells: 192 hold
register bits and their multiplexers, 75 copied clock buffers, the patch
flag's register and its 14 gates, the clock gate with its two enable gates
and 25 tie cells. It legalises them with every other cell locked, moves
192 start-value pins and shares the 193 new registers out over the eight
scan chains. The partition's own last repair stage and its finish stage
then run on the result, as on the frozen partition.

.. table:: Layout runs of ECO 1

   ===  ================================================  ======================================================
   Run  Change                                            Result
   ===  ================================================  ======================================================
   E1   first form; incremental global route started      detailed route done in 2:37; the antenna repair
        before the netlist change; three delay cells      crashed (signal 11 in RepairAntennas::setDiodeLoc),
        that the change left without loads removed        so no database was written
   E2   incremental global route started after the        62 shorts on Metal5 with the supply straps after 64
        change                                            iterations (23 minutes), on the macro address nets
                                                          that the comparison had tapped; the same crash
   E3   comparison tapped ahead of the address buffers;   detailed route clean and the antenna repair whole,
        no cell removed                                   but the 502 new nets unrouted, because the
                                                          incremental global route had started after they
                                                          were made
   E4   incremental global route started before the       routed clean, 43 then 2 then 1 diodes; the last
        change again; new registers shared out over the   repair stage +0.056 ns; but on a partition database
        chains                                            of 2026-12-24 left in the working build folder,
                                                          older than the output-pin diodes: the abstract stage
                                                          stopped on 204 outputs without a diode
   E5   E4's flow on run P24's partition database         extracted: setup +0.052 ns, hold +0.055 ns; sign-off
                                                          failed parasitics on two nets and could not read the
                                                          final netlist for gate-level runs: the patch flag's
                                                          group nets had their cells' names
   E6   nets named apart from their cells, and the        see section 6
        stage stops on any net named like a cell
   ===  ================================================  ======================================================

In run E2 the patch flag's comparison was joined to the address nets at
the macro pins, which lie under the macros' Metal5 straps. Their wires
were destroyed with every net whose pins changed, and the router could not
bring them back to the pins without crossing the straps. The comparison
now takes each address bit and the write enable where the logic drives
them, ahead of the buffers that run to the macro pins, so that no macro
pin's net loses its wires. The write enable there is the inverse of the
macro's, and a ``nor2b`` takes it.

Both crashes came in the first antenna repair after detailed routing,
which reads a cell's outline. Run E3, with no cell removed, did not crash.
The change no longer removes cells: where a scan or start-value connection
runs through a buffer or hold delay that serves it alone, the buffer's
input is moved with it. The incremental global route routes only the nets
made or changed after it starts, so it starts ahead of the change (E3
shows the other order).

The first scan insertion put each hold register bit right after its read
register bit. Chains 0 and 1 hold 64 and 54 of those bits, and would have
grown to 467 and 457 flops; with the top's 71 flops in front, the top's
chain 0 would have held 538 against 500. The new registers are now shared
out, each to its neighbour's chain while that chain has room, to chains
of 427 and 428 flops (top chains of 497 to 499).

Run E4's last repair read -0.025 ns of setup on the extracted database
(``take_last`` to ``acc_word[107]``) and repaired it to +0.056 ns by
swapping pins on two cells. Its tie nets shared their cells' names, which
makes the SPEF's internal nodes read as pins of those cells. Run E5 named
them apart, but kept the patch flag's group nets under their cells' names
(``u_accum.eco_patch_term_0``), which sign-off's parasitics check and its
netlist reader refused:

.. code-block:: text

   ERROR: Cannot add cell `\u_accum.eco_patch_term_0' because a signal with the same
   name was already created at .../layout/final.v:29344.7-29344.32!
   fail slow_1p08V_125C: 2 of 30240 loaded nets have no or partial parasitics
   (unrouted or open?): u_accum.eco_patch_term_4, u_accum.eco_patch_term_8

Run E6 names them ``eco_patch_group_N``, and the stage now stops on any
net of its cells that has a cell's name (seen stopping on E5's naming).

6. Run E6 and the top with it (run TE6)
=======================================

Run E6 is ``make eco-final`` and ``make eco-views`` on a copy of run
P24's build folder, from the committed flow. The extracted timing of its
final database (``build/corr_part_eco/6_final_timing.rpt``), against the
frozen partition's of run P24:

.. table:: Partition, frozen and ECO 1

   ========================  ===============  ===============
   Figure                    P24 (frozen)     E6 (ECO 1)
   ========================  ===============  ===============
   Setup, func, slow         +0.014 ns        +0.052 ns
   Hold, func, fast          +0.057 ns        +0.055 ns
   Scan flops                3,226            3,419
   Longest partition chain   404              428
   Clock insertion, flops    2.294 to 2.811   2.295 to 2.812
   Design area               1,065,545 um2    1,086,363 um2
   Routed utilization        53.0%            54.1%
   ========================  ===============  ===============

The last repair stage added 5 cells and routed 20 nets again. Its
sign-off (``make signoff-eco``) printed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 57 s
   PASS  frozen       3 of 3 items passed, 94 s
   PASS  slack        30 of 30 items passed, 116 s
   PASS  drc          3 of 3 items passed, 1082 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS corr_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The run was made with ``--record``, as the ECO had no recorded figures,
so its record check wrote them and compared none (the whole output is in
``runs/eco1_signoff.txt``). Its power is 64.4 mW in the partition bench's
workload run (run P22: 63.7 mW). A first run without ``--record`` gave
the same 30 passing checks and failed only on the missing record. Run
again without ``--record`` once the figures were recorded (``make
signoff-eco``), it printed:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS corr_part_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks on it (``make check-eco``):

.. code-block:: text

   write_age: PASS every run writes by cycle 15
   fourstate: PASS
   FAIL utilization_routed: 54.1% routed, target 53% within half a point
   PASS scan_chains: 8 chains of 427 to 428 flops hold all 3419 scan flops
   check_floorplan: 7 passed, 1 failed
   pin_diodes: PASS 357 signal pins
   scan_shift: PASS corr_part 6_final

Run TE6 is run T24's top database with its four partition instances
moved onto E6's abstract (``flow/tororo_corr/eco_assemble.tcl``; the pins
are the same, the obstructions follow E6's routing), assembled with E6's
GDS. Its own cells and wires are T24's. A first sign-off of it named the
frozen top's database as both start and final layout, which the frozen
check refuses (``frozen.start is the final layout itself``). The top's own checks
with it (``make check-top-eco``), flat timing through all four instances
at both corners in both modes, the scan shift through the top's 34 chains
and the clock tree:

.. code-block:: text

   SCAN PASS 34 chains, longest 499, 64 bits each
   flat_timing: setup  func  slow   worst    0.074 ns  from u_part0/u_rotate.rotated_shift[0]$_DFF_P_/Q  to u_part0/quant[4]$_SDFF_PP1_/D
   flat_timing: hold   func  fast   worst    0.029 ns  from out_data[54]$_DFFE_PP_/Q  to scan_out[10]
   flat_timing: PASS 6_final func slow
   flat_timing: PASS 6_final func fast
   flat_timing: PASS 6_final shift slow
   flat_timing: PASS 6_final shift fast
   clock_tree: 16890 sinks, insertion min 4.464 max 5.076 mean 4.793 ns, skew 0.611 ns
   clock_tree: PASS 6_final slow

Its sign-off (``make signoff-top-eco``) printed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 76 s
   PASS  macros       7 of 7 items passed, 76 s
   PASS  slack        30 of 30 items passed, 60 s
   PASS  lvs          10 of 10 items passed, 428 s
   PASS  drc          3 of 3 items passed, 1346 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tororo_corr_eco: 31 passed; not applicable: rebuilt, faults, record

Its figures are those of run T24 but for power, 278.8 mW against 276.2 mW
with the frozen partitions: setup +0.157 ns, hold +0.048 ns, 7,519 top
cells. The ``levels`` check read E6's sign-off report, which says PASS.
Run again without ``--record`` once the figures were recorded, after the
partition's plain run above, it printed:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tororo_corr_eco: 32 passed; not applicable: rebuilt, faults

7. What was not run
===================

Runs E6 and TE6 are not a ``make signoff`` from a clean checkout: the
flow that made them is committed, but they ran on a copy of run P24's
build folder. ``make views-eco`` wrote every hand-off view of both levels
from copies of their folders, and the resolved SDCs read the sign-off's
slacks back (partition +0.052 ns and +0.181 ns, top +0.157 ns and
+0.253 ns). The integration notes and pin tables describe Release 1.1.
