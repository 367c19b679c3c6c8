=========================================
Tororo-CORR ECO 1: accumulator read ahead
=========================================

The frozen partition writes one sum 16 cycles after the top's input pin,
against the 15 of the specification, in one sequence that the port rules
allow (*Tororo-CORR verification*, section 7.7). ECO 1 reads each
segment's accumulator word one cycle earlier, so that a write that a read
displaces finds a free port cycle in time. The partition's ports, its
status outputs and the dump timing are unchanged. The frozen RTL and the
flow that builds the frozen partition stay as they are.

1. Cause
========

The three accumulator macros share one port, and the frozen design reads a
segment's word two cycles ahead of its first accumulate cycle, at a fixed
place in the pipeline. A full run of pair 63 with two segments, followed at
once by short runs of pair 0 with a new bin at every beat (one free cycle
after the first, two after the others), asks for nine reads and eight
writes within 17 cycles. The reads keep their cycles, and the last of the
writes that were due in that window waits 5 cycles in the write queue
against 4. The run record *Partition: read-ahead ECO* gives the cycle
trace.

2. Change
=========

2.1 Pipeline
------------

The segment read moves from cycle 7 to cycle 6 of the sample pipeline, so
the read port is busy one cycle earlier and the writes that wait behind it
are served one cycle earlier. The read data waits one cycle in a new hold
register. The table below gives the cycles of a segment start, counted
as in the specification's sample pipeline.

.. table:: Segment start

   =====  =======================================  ========================================
   Cycle  Frozen design                            ECO 1
   =====  =======================================  ========================================
   5      Beat and bin at the accumulator          Beat and bin at the accumulator
   6      Issue register                           Issue register; port register (read)
   7      Port register (read)                     Read data from the macros
   8      Read data from the macros                Read data register
   9      Read data register; accumulate           Hold register; accumulate
   =====  =======================================  ========================================

2.2 Forwarding
--------------

A word written in the cycle after its read is missing from the read data.
In the frozen design that cycle is cycle 8, whose write the last-written
register keeps for the accumulate stage. With the read in cycle 6, writes
in cycles 7 and 8 both come after it. A write of the read word in cycle 7
sets the patch flag (``read_patch``), and the hold register then takes the
last-written register's word in place of the read data. A write in cycle 8
is taken from the last-written register as before, and unwritten sums of
the word are taken from the accumulate stage, the write data register or
the write queue as before (specification, section 4.2).

2.3 Registers and cells
-----------------------

The table below lists what the ECO adds to ``part_accum``.

.. table:: Added logic

   ==========================  ======  =============================================
   Item                        Bits    Function
   ==========================  ======  =============================================
   ``hold_word``               192     Start value of a segment, loaded in cycle 8
   ``read_patch``              1       The word read in cycle 6 was written in cycle 7
   ``u_hold_gate``             1       Clock gate of ``hold_word``, open in cycle 8
                                       of a segment start
   ==========================  ======  =============================================

The port register and the port address register take their inputs from
the beat stage instead of the issue stage. Dump reads keep their cycle. A
dump read comes only while ``sts_idle`` is high, and no sample beat follows
it for 5 cycles, so a dump read and a segment read never meet at the port.

3. Implementation
=================

The RTL change is ``eco/part_accum_read_ahead.patch``, which ``make
eco-rtl`` applies to a copy of the frozen RTL in ``build/eco/rtl``.
``designs/corr_part_eco.json`` names that copy, and
``signoff/corr_part_eco.toml`` signs it off with the partition's limits,
modes and budgets and a ``[frozen]`` table that keeps the pins, their order
and the outline of the frozen partition.

The layout change is ``flow/scripts/eco_read_ahead.tcl`` (``make
eco-route``), run on the frozen partition's final database. It finds every
object by its register name and checks each pin that it moves against the
net that the pin held before. It then:

1. moves the inputs of the port register's gate and of the nine port
   address multiplexers one stage ahead;
2. adds the patch flag with its address comparison (nine ``xnor2``, two
   ``and4``, two ``and3`` and a ``nor2b`` for the write enable), taken
   ahead of the buffers that run to the macro pins;
3. adds the hold register's clock gate beside the read register's, with a
   copy of the read register's clock tree, buffer for buffer, so that both
   registers see the same insertion delay;
4. adds the 192 hold register bits, each with its multiplexer, on the copy
   of its read register bit's leaf, moves the start-value input from the
   read register to the hold register, and puts the new bit in the scan
   chain right after its read register bit;
5. legalises only the new cells, repairs slew, fanout and timing in both
   modes, and routes again only the nets whose pins changed.

``make eco-final`` adds fill and writes the final database, netlist, GDS
and extracted parasitics, and ``make signoff-eco`` runs sign-off on them.
At the top level, ``flow/tororo_corr/eco_assemble.tcl`` moves the four
partition instances of the frozen top's database onto the ECO's abstract,
whose pins are the frozen ones, and ``make signoff-top-eco`` signs off
that database with the ECO's partition views and GDS.

4. Verification
===============

The partition testbench, unchanged, passes all twelve runs on the ECO's RTL
(``make eco-function``), ``+test=short_frames`` included. The project's
check ``make check-write-age`` runs the same bench with the assertions
taken out and reports the latest write of each run. It reads cycle 16 on
the frozen RTL and cycle 15 on the ECO's RTL, in ``+test=short_frames``
and in ``+test=segments``. With the patch flag taken out, seven of the
twelve runs fail on wrong dump words, so the bench reaches the new
forwarding path.

5. Status
=========

The ECO's partition (run E6) and the top assembled with it (run TE6) were
built from the committed flow on a copy of run P24's build folder, and
signed off there. The run record *Partition: read-ahead ECO* gives the
verdicts and the figures. Every own check passes but the partition's
routed utilization, which the ECO raises from 53.0% to 54.1% against the
specification's 53% within half a point. The outline is frozen, so the
ECO cannot win it back.

``make signoff`` builds the ECO beside the top's flow and signs off both
ECO configurations. Its run from a clean checkout of commit 4cee915 on an
empty build folder (runs E7 and TE7, Release 1.2) repeated runs E6 and
TE6: ``SIGNOFF PASS`` for ``corr_part_eco`` and ``tororo_corr_eco``, and
the same utilization miss. ``make views-eco`` writes the ECO's hand-off views, named as the
frozen levels' ones, into ``build/views_eco``.
