==========================
Tororo-CORR verification
==========================

The top level ``tororo_corr`` is verified by one self-checking testbench,
``tororo_tb``, against a transaction-level reference model, the class
``tororo_model`` of package ``tororo_model_pkg``. Both follow *Tororo-CORR
interface* and drive or observe the ports only. The design stands once, as
``dut``, with its parameters as written, and the partition ``corr_part`` is
tested in its four places by the same bench.

1. Reference model
==================

The model is called at every rising edge with the reset level, the input
beat and the output handshake of that edge. It holds what the interface
defines: the registers, the four phase table slots of each partition, the
offsets, the predictor, the 512 words of each partition, the six status
counters and the waiting requests. It is untimed except where the interface
gives cycles (the 520-cycle blanking after reset, the end of blanking at a
dump's last transfer, the 4-cycle minimum before a packet and the start
limits of section 6).

A dump request copies every word and clears it, because the request header
ends any sample frame and every block after it is blanked up to the last
transfer. The phasor table is computed from ``PHASOR_BITS``, which is an
option of the model (7, as the interface states).

2. Checks
=========

The checks in the following table are made in every cycle of every run.

.. table:: Checks of the testbench

   =====================  ====================================================
   Check                  Rule
   =====================  ====================================================
   Dump beats             Each transferred beat against the model, data and
                          ``out_last``; 6,144 beats, and 6,144 cycles when
                          ``out_ready`` stays high
   Status packets         Type, tag and zero bits exact; each counter, and
                          ``ENABLE``, ``SLOT`` and ``READY``, within its values
                          between the request and the first beat
   Packet order           Packet kind against the waiting requests and the
                          order rules of section 6 of the interface
   Packet start           No earlier than 4 cycles after the request; a status
                          packet within 32 cycles and a dump within 48 cycles
                          with the output idle
   Handshake              ``out_valid``, ``out_last`` and ``out_data`` held
                          until the transfer
   Reset                  ``out_valid`` low from the fifth edge of a reset, and
                          after it until a packet is due
   Watchdog               Every run has a cycle limit, and every wait for the
                          output has its own
   =====================  ====================================================

A status packet may take its counters in any cycle between its request and
its first beat, so each field is checked against that window. Where a run
needs exact counts it sends the request with the input quiet, and the window
closes to one value. Idle cycles carry random data with a random
``in_frame``, and beats during reset are random, so that both are seen to be
ignored. Header bits that the interface marks as unused are random.

3. Runs
=======

Each run is named by its plusargs, and the sign-off command adds the clock
period. The runs, their cycles and what each covers are listed below. The
last column names the finding of the plan review, or the case of the
requirements, that the run answers.

.. table:: Runs of the testbench

   ======================  =======  ============================================  ==============
   Run                     Cycles   Stimulus                                      Covers
   ======================  =======  ============================================  ==============
   ``+test=workload``      8,900    Two back-to-back frames of two blocks with    Throughput,
                                    random data, a running predictor, random      power activity,
                                    offsets and shift; status before and after;   R7
                                    a dump at full ``out_ready``. Prints
                                    ``samples_per_cycle`` and ``dump_cycles``.
   ``+test=gate_edges``    12,500   Offsets that put the bin edge at every        R1, segment
                                    position t1 to t7 and in every order in       rule
                                    adjacent pairs, including t3, t5, t6 then
                                    t1, and t7 then t2; faster predictors with
                                    two and more bin changes in a run; a steady
                                    phase one step from a bin edge for every
                                    offset, so that every offset bit counts
   ``+test=frames``        22,600   Frames cut in the first run (the case of a    R5
                                    last sample at pair 0 directly before a new
                                    header), in gaps, by configuration packets;
                                    every shift 0 to 15 and every slot, with
                                    large samples for the requantizer limits;
                                    frames of 3 beats with a bin change, and
                                    frames cut in low and high pairs that fill
                                    both write queue entries
   ``+test=stalls``        29,400   A dump with ``out_ready`` dropped at every    R3, R7
                                    beat offset 0 to 11 with lengths 1 to 20,
                                    then random stalls of 1 to 7; sample frames
                                    through both dumps, with the last transfer
                                    in the cycle of a block start and one cycle
                                    before it; a third dump of what followed
   ``+test=order``         16,000   Every row of the order table of section 6,    Order rules
                                    stray beats and unknown headers, bad
                                    writes, a held dump that carries only
                                    cleared words, gaps inside runs
   ``+test=reset``         15,300   Resets during traffic, a dump and a status    R2, reset
   (seeds 1 and 2)                  packet; accesses in the first cycle after     cases
                                    reset; a 4-cycle reset with samples and
                                    queued writes in flight; blocks at 519 and
                                    520 cycles after reset
   ``+test=saturate``      200,500  Frames of one run of pair 0 that drive all    Sum limits
                                    eight sums of every partition past their
                                    24-bit limit, of both signs, then back
   ``+test=random``        10,000   Random traffic, configuration, requests,      Everything
   (seeds 1 to 4)                   bursts of short frames and stalls, with
                                    traffic through the final dump
   ======================  =======  ============================================  ==============

The twelve runs take about 4 s together on the RTL.

The bench was judged by the sign-off command in three runs:
``signoff run signoff/corr_part.toml --only bench,mutants``,
``signoff run signoff/tororo_corr.toml --only bench,coverage,mutants`` and
``signoff run signoff/corr_part.toml --only gatesim``. Their results are
given in the following table. The partition's draw stays at 25 of 30 over
all modules, one short of its bar, for the reasons of section 6.

.. table:: Sign-off results of the bench

   =======================  ==========  ============================================================
   Check                    Level       Result
   =======================  ==========  ============================================================
   Bench                    Partition   15 of 15 items passed
   Mutants, all modules     Partition   25 of 30 caught (83.3%, bar 85%), open
   Mutants, control logic   Partition   18 of 20 caught (90%, bar 70%)
   Gate-level bench         Partition   24 of 24 items passed, synthesized and final netlist
   Bench                    Top         15 of 15 items passed
   Coverage                 Top         99.6% of lines (501 of 503), 99.5% of branches (191 of 192)
   Mutants, all modules     Top         28 of 30 caught (93.3%, bar 85%)
   Mutants, control logic   Top         17 of 20 caught (85%, bar 70%)
   =======================  ==========  ============================================================

The throughput figure counts the channel samples accumulated over the
cycles from the first header to the last sample beat of the window. The run
fails unless every beat of the window was accumulated, neither ``BLANKED``
nor ``DROPPED`` grew, and the following dump matches the model.

4. Readings of the interface
============================

Where the interface leaves a choice that a check depends on, the bench
takes the reading below.

.. table:: Readings used by the checks

   ============================================  ===================================================
   Point                                         Reading
   ============================================  ===================================================
   Dump request in the cycle of the last         Refused, as a block starting in that cycle is
   transfer                                      blanked
   Dump and status request both waiting          The status packet must go first when its request
                                                 came before the dump request, or while the dump
                                                 could not start for at least 8 more cycles;
                                                 otherwise either order is accepted
   ``READY`` in a status packet                  0 when the first beat comes less than 512 cycles
                                                 after reset, 1 when the request comes 530 or
                                                 more cycles after it
   Segment rule in a blanked block               Nothing is dropped or counted in ``DROPPED``
   Frame of no sample beats                      Treated as a short frame, with a cycle left free
                                                 behind it
   ============================================  ===================================================

5. What is not covered
======================

The 32-bit counters never reach their limit of 2^32 - 1, so their upper bits
are never set and their saturation is not simulated. The 24-bit sums reach
their limits only in the words of pair 0, in the one long run. The scan inputs are held at 0.
The 15-cycle bound from pin to accumulator write is checked by an assertion
in ``part_accum``, which the bench cannot see. Other values of
``PHASOR_BITS`` are not simulated.

6. Surviving mutants
====================

The mutant draw of the partition leaves the seven survivors below, five of
the 30 mutants drawn over all modules and two of the 20 drawn in control
logic. None of them changes a port of ``tororo_corr`` for any input that
*Tororo-CORR interface* allows, for the reason given with each, and a
lockstep search (section 6.8) found no port difference either. The bench
drives and observes the ports only (section 6.9), so they stay, and the draw
over all modules stays at 25 of 30 caught, one short of its bar of 26.

.. table:: Survivors of the partition's draw

   =====================  =====================================================
   Place                  Change
   =====================  =====================================================
   ``part_rotate.sv``     Enable of ``u_delay1_gate`` stuck at 1
   ``part_rotate.sv``     ``rotated_valid`` stuck at 1 in the enable of
                          ``u_quant_gate``
   ``part_rotate.sv``     Reset term of the enable of ``u_delay1_gate`` lost
                          (control)
   ``part_phase.sv``      Reset branch of ``slot`` never taken
   ``sram_2p_256x32.sv``  ``B_CLK`` of the phase table inverted
   ``part_accum.sv``      ``!hit_acc`` stuck at 1 in ``take_read``
   ``part_accum.sv``      Pipeline terms of ``idle`` stuck at 0 (control)
   =====================  =====================================================

6.1 Delay stage gate always open
--------------------------------

The first delay stage of ``part_rotate`` then loads in every cycle instead of
only behind a sample beat. The second delay stage copies it only in the cycle
after a sample beat, when both versions hold that beat's data and shift, so
the change costs power and nothing else.

6.2 Requantizer gate always open
--------------------------------

``quant`` then loads in every cycle. ``part_detect`` takes it only when
``quant_valid`` is set, which is exactly the cycle after ``rotated_valid``,
so the products are the same.

6.3 Delay stage gate without its reset term
-------------------------------------------

``delay1_data`` and ``delay1_shift`` have no reset, and every value that a
later stage reads from them was loaded by the sample beat that it belongs
to. The gate therefore never needs to open during reset. The term is there
only because the specification puts the reset into every clock gate enable
(section 8.2).

6.4 Slot register without reset
-------------------------------

The partition's ``slot`` then takes whatever ``cfg_data`` holds during reset
instead of 0. After reset no slot is active, so every block is blanked
(section 4.5 of the interface) and the partition reads no phase until a
``CONTROL`` write with ``ENABLE`` set. The top level forwards every
``CONTROL`` write to the partitions in stream order, ahead of the first beat
that it enables, so the slot is always rewritten before it is used. This
holds for a ``CONTROL`` write in the first cycle after reset too, which
``+test=reset`` sends.

6.5 Phase table written on the falling edge
-------------------------------------------

In a simulation without delays the write then lands half a cycle before the
rising edge at which it should land, with the same address and data. Only a
read of the same word at that rising edge could show the difference. An
input beat is either a configuration packet or a sample, and both reach the
partition through the same stations, so a table write and a table read never
fall in the same cycle. A write to the active slot is refused as well.

6.6 Segment start that also takes the read data
-----------------------------------------------

When the accumulate stage is the only pending source of a segment's word,
the start value then becomes the OR of ``acc_word`` and ``read_word``. Such
starts occur in ``+test=frames`` and ``+test=random``. Every sum of the
accumulate stage enters the write register in the next cycle and stays there
or in the write queue until it is written, and the start looks at all of
these and at a write in its own fetch cycle. When none of them matches, the
sum was written before the segment's read, and no other write of that word
can fall in between. The read therefore returns exactly ``acc_word``, and
the OR changes nothing. A clear, by the sweep or by a dump
read, empties the accumulate stage.

6.7 Idle flag from the write side only
--------------------------------------

``sts_idle`` then rises while samples are still in the stages ahead of the
accumulate stage. The flag is used only by the dump merge, which starts a
dump no earlier than 15 cycles after the request reaches it. Every block
after a dump request is blanked, and a sample reaches its accumulator write
at most 15 cycles after the pin (section 3 of the specification), so those
stages are always empty when the flag is read. The write side terms, which
the mutant keeps, cover the rest.

6.8 Lockstep search
-------------------

Each survivor was also simulated outside the sign-off, to look for an input
that the reasons above miss. A copy of the RTL with the mutant written in by
hand, its modules renamed, ran beside the design under the same bench from a
zero start (Verilator ``--x-initial 0``). All outputs of the two
(``out_valid``, ``out_last``, ``out_data`` and ``scan_out``) were compared in
every cycle, valid or not, and so was one register at the mutant's place, to
show whether the stimulus reached it. Each mutant had 69 runs:
``+test=workload``, ``gate_edges``, ``frames`` and ``stalls`` with seeds 1 to
4, ``+test=order`` with seeds 1 to 6, ``+test=reset`` with seeds 1 to 16,
``+test=saturate`` once and ``+test=random`` with seeds 1 to 30, which is
1,138,076 cycles. The results are given in the following table.

.. table:: Lockstep search, 69 runs of each survivor

   ==========================  ================  ================  ===============  ===========
   Survivor                    Register          Cycles with the   Cycles with an   Bench runs
                               compared          register apart    output apart     passed
   ==========================  ================  ================  ===============  ===========
   6.1 Delay stage gate        ``delay1_data``   716,344           0                69
   6.2 Requantizer gate        ``quant``         110,355           0                69
   6.3 Delay gate reset term   ``delay1_data``   110,448           0                69
   6.4 Slot reset              ``slot``          22,026            0                69
   6.5 Table write edge        ``phase``         0                 0                69
   6.6 Segment start           ``acc_word``      0                 0                69
   6.7 Idle flag               ``idle``          51,306            0                69
   ==========================  ================  ================  ===============  ===========

Five of the mutants change their register in every run and never reach an
output. The falling-edge table write never changed a phase that was read,
and the OR at a segment start never changed a sum, so the other two never
change their register at all.

6.9 Clock gate edges
--------------------

The three clock gate survivors change only the cycles in which a gate is
open, which *Tororo-CORR specification* states for every partition gate
(section 8.4). A bench check that counts the gated clock edges against those
conditions needs the RTL names inside ``dut``, and it is not part of the
bench for the following reasons:

- The sign-off's design check fails a bench that reaches inside the design,
  by hierarchical name or by ``bind``. A candidate bench with one reference
  gave ``fail bench/inside: 1 places where the bench reaches inside the
  design: tb/tororo_tb.sv:44 dut.u_part0``, and CI runs that check.
- The gate-level runs and every mutant run replace ``corr_part`` with a flat
  netlist in which those names do not exist. The command passes the same
  defines (``FUNCTIONAL`` and ``UNIT_DELAY``) to the RTL, netlist and mutant
  builds, and a plusarg is read only at run time, so the bench cannot leave
  such a check out of the netlist and mutant builds, which would then fail
  to compile.
- A check that applies to the RTL runs alone would run on no mutant, so it
  would catch none of the survivors.

The gate conditions of the specification are therefore checked in no run
of the bench.
