==========================
Tororo-CORR verification
==========================

The top level ``tororo_corr`` is verified by the self-checking testbench
``tororo_tb``, and its partition ``corr_part`` by a testbench of its own,
``corr_part_tb``, which drives the partition's ports directly (section 7).
Both follow *Tororo-CORR interface* and check against the reference model of
package ``tororo_model_pkg``. Each drives and observes the ports only, and
the design stands once, as ``dut``, with its parameters as written.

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

The partition testbench uses the model's arithmetic alone (the phasor table,
``rotate``, ``requantize``, ``detect`` and ``saturate_add``) and keeps the
partition's own state beside it.

2. Checks
=========

The top-level bench makes the checks in the following table in every cycle
of every run.

.. table:: Checks of the top-level testbench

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

.. table:: Runs of the top-level testbench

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

The bench was judged by the sign-off command in
``signoff run signoff/tororo_corr.toml --only bench,coverage,mutants``. Its
results are given in the following table. The partition's own results are
given in section 7.4.

.. table:: Sign-off results of the top-level bench

   =======================  ============================================================
   Check                    Result
   =======================  ============================================================
   Bench                    15 of 15 items passed
   Coverage                 99.6% of lines (501 of 503), 99.5% of branches (191 of 192)
   Mutants, all modules     28 of 30 caught (93.3%, bar 85%)
   Mutants, control logic   17 of 20 caught (85%, bar 70%)
   =======================  ============================================================

The throughput figure counts the channel samples accumulated over the
cycles from the first header to the last sample beat of the window. The run
fails unless every beat of the window was accumulated, neither ``BLANKED``
nor ``DROPPED`` grew, and the following dump matches the model.

4. Readings of the interface
============================

Where the interface leaves a choice that a check depends on, the top-level
bench takes the reading below.

.. table:: Readings used by the checks

   ============================================  ===================================================
   Point                                         Reading
   ============================================  ===================================================
   Segment rule in a blanked block               Nothing is dropped or counted in ``DROPPED``
   Frame of no sample beats                      Treated as a short frame, with a cycle left free
                                                 behind it
   ============================================  ===================================================

5. What is not covered
======================

This section is about the top-level bench. The partition bench's own limits
are given in section 7.8.

Two points that sections 6 and 7 of *Tororo-CORR interface* fix are checked
more loosely than the interface states them. The order of a dump and a
status request is checked only where the status request came before the
dump request, or while the dump could not start for at least 8 more cycles;
otherwise the bench accepts either order, where the interface fixes it by
the cycle in which the dump starts. ``READY`` is checked as 0 when the
status packet's first beat comes less than 512 cycles after reset and as 1
when the request comes 530 or more cycles after it, not at the cycle R+500
that the interface gives.

The 32-bit counters never reach their limit of 2^32 - 1, so their upper bits
are never set and their saturation is not simulated. The 24-bit sums reach
their limits only in the words of pair 0, in the one long run. The scan inputs are held at 0.
The 15-cycle bound from pin to accumulator write is checked by an assertion
in ``part_accum``, which the bench cannot see. Other values of
``PHASOR_BITS`` are not simulated.

6. Surviving mutants
====================

The partition's mutant draw is judged with the partition bench of section 7
alone, since the sign-off counts no other bench at a release. With
``signoff run signoff/corr_part.toml -j 4 --only mutants`` it catches 27 of the 30
mutants drawn over all modules (90%, bar 85%) and 19 of the 20 drawn in
control logic (95%, bar 70%). The four survivors below remain. None of them
changes a port of ``corr_part`` for any input that section 8 of *Tororo-CORR
interface* allows, for the reasons given with each.

.. table:: Survivors of the partition's draw

   =====================  =====================================================
   Place                  Change
   =====================  =====================================================
   ``part_rotate.sv``     Enable of ``u_delay1_gate`` stuck at 1
   ``part_rotate.sv``     ``rotated_valid`` stuck at 1 in the enable of
                          ``u_quant_gate``
   ``part_rotate.sv``     Reset term of the enable of ``u_delay1_gate`` lost
                          (control)
   ``sram_2p_256x32.sv``  ``B_CLK`` of the phase table inverted
   =====================  =====================================================

The same draw judged with the top-level bench alone left 25 of 30 over all
modules and 18 of 20 in control logic. The partition bench catches the three
former survivors listed below, as well as every mutant that the top-level
bench caught. The run named is the first to fail in the command's order.

.. table:: Former survivors caught by the partition bench

   ===============================================  ======================  =================================================
   Change                                           Run                     What catches it
   ===============================================  ======================  =================================================
   Reset branch of ``slot`` in ``part_phase``       ``+test=no_control``    The slot takes ``cfg_data[1:0]`` (2) from the
   never taken                                                              last reset cycle, and the samples that follow
                                                                            are rotated by slot 2 instead of slot 0
   ``!hit_acc`` stuck at 1 in ``take_read`` of      ``+test=dump``          Runs of one pair back to back, the second
   ``part_accum``                                                           starting in the bin of the first run's last
                                                                            beat, OR the word's older sum from the
                                                                            macro into the accumulator's newer one
   Pipeline terms of ``idle`` stuck at 0 in         ``+test=short_frames``  ``sts_idle`` rises in cycle c+2 of a beat
   ``part_accum`` (control)                                                 presented in cycle c
   ===============================================  ======================  =================================================

The reason formerly given for the segment start was incomplete. The read of
a segment start happens before the accumulator adds the beat just ahead of
it, so when that beat was the only one of the word in flight, the read data
is one sum older than ``acc_word``. The top level never sends that
sequence, because a run of the same pair comes only after a new header,
which gives the write register time to take the sum. The partition's rules
allow it. ``+test=segments`` sends it on purpose, and the random traffic of
the other runs sends it too.

An offset bit of pair 10 (``pair_offset[1]`` inverted) survived an earlier
revision of the partition bench, because a change of 2 in an offset moves
the bin only near a bin edge. ``+test=segments`` now sets every offset one
step from a bin edge and catches it.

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

6.4 Phase table written on the falling edge
-------------------------------------------

In a simulation without delays the write then lands half a cycle before the
rising edge at which it should land, with the same address and data. Only a
read at that rising edge could show the difference. ``smp_valid`` and
``cfg_valid`` are never high in the same cycle, and both pass through one
input register, so a table write and a table read never fall in the same
cycle at the partition either.

6.5 Equivalence proofs
----------------------

The sign-off replaces a mutant that a proof shows to change no output. For
each survivor the proof log in the mutants report of the run above ends in a
counterexample, not at its time-out. The last lines for the delay stage gate
(6.1) read::

    Output 0 of miter "proof_proof_miter" was asserted in frame 1. Time =     0.04 sec
    Networks are not equivalent.

The requantizer gate (6.2) gives the same lines, the reset term (6.3) gives
frame 0 in 0.06 s, and the table write edge (6.4) ends with ``SATISFIABLE``
in 0.00 s. A longer time-out would not change these verdicts, so
``patience`` in the partition's sign-off configuration stays at 2.

6.6 Lockstep search
-------------------

The search below was made with the top-level bench, while it was the
partition's only bench, for the seven survivors that it left. Each survivor
was simulated outside the sign-off to look for an input that the reasons
above miss. A copy of the RTL with the mutant written in by hand, its modules
renamed, ran beside the design under the same bench from a zero start
(Verilator ``--x-initial 0``). All outputs of the two (``out_valid``,
``out_last``, ``out_data`` and ``scan_out``) were compared in every cycle,
valid or not, and so was one register at the mutant's place, to show whether
the stimulus reached it. Each mutant had 69 runs: ``+test=workload``,
``gate_edges``, ``frames`` and ``stalls`` with seeds 1 to 4, ``+test=order``
with seeds 1 to 6, ``+test=reset`` with seeds 1 to 16, ``+test=saturate``
once and ``+test=random`` with seeds 1 to 30, which is 1,138,076 cycles. The
results are given in the following table.

.. table:: Lockstep search with the top-level bench, 69 runs of each survivor

   ==========================  ================  ================  ===============  ===========
   Survivor                    Register          Cycles with the   Cycles with an   Bench runs
                               compared          register apart    output apart     passed
   ==========================  ================  ================  ===============  ===========
   Delay stage gate            ``delay1_data``   716,344           0                69
   Requantizer gate            ``quant``         110,355           0                69
   Delay gate reset term       ``delay1_data``   110,448           0                69
   Slot reset                  ``slot``          22,026            0                69
   Table write edge            ``phase``         0                 0                69
   Segment start               ``acc_word``      0                 0                69
   Idle flag                   ``idle``          51,306            0                69
   ==========================  ================  ================  ===============  ===========

No output of the top level differed. The slot reset, the segment start and
the idle flag do change the partition's ports, under inputs that only the
partition bench sends, and it catches all three.

6.7 Clock gate edges
--------------------

The three clock gate survivors change only the cycles in which a gate is
open, which *Tororo-CORR specification* states for every partition gate
(section 8.4). A bench check that counts the gated clock edges against those
conditions needs the RTL names inside ``dut``, and it is not part of either
bench for the following reasons:

- The sign-off's design check fails a bench that reaches inside the design,
  by hierarchical name or by ``bind``. A candidate top-level bench with one
  reference gave ``fail bench/inside: 1 places where the bench reaches inside
  the design: tb/tororo_tb.sv:44 dut.u_part0``, and CI runs that check.
- The gate-level runs and every mutant run replace ``corr_part`` with a flat
  netlist in which those names do not exist. The command passes the same
  defines (``FUNCTIONAL`` and ``UNIT_DELAY``) to the RTL, netlist and mutant
  builds, and a plusarg is read only at run time, so the bench cannot leave
  such a check out of the netlist and mutant builds, which would then fail
  to compile.
- A check that applies to the RTL runs alone would run on no mutant, so it
  would catch none of the survivors.

The gate conditions of the specification are therefore checked in no run
of either bench.

7. Partition testbench
======================

``corr_part_tb`` drives every input of ``corr_part`` and judges every output
in every cycle against section 8 of *Tororo-CORR interface*, with the
arithmetic of sections 4.1 to 4.4 taken from the reference model. Fields
that no valid bit covers carry random values in every cycle, and every input,
the valid bits included, is random while ``rst_n`` is low. ``scan_en`` and
``scan_in`` are held at 0.

7.1 Reference state
-------------------

The bench keeps the partition's state as the interface defines it: the
active slot, ``SHIFT``, the 64 offsets, the 256 phase table words with a
flag for each word written since the simulation began, the 512 words of
eight sums, and the run and segment of the last beat. A run starts at a beat
with ``t`` of 0 or of another pair than the beat before. Reset clears
everything but the table.

A sample beat's bin, segment and products are computed in the cycle in which
it is presented, from the state that the writes before it left. Its products
are added to the sums one cycle later, ahead of any dump read of that cycle.
The rules keep a dump read out of the cycle after a beat, so this order is
never seen at the ports. A dump read copies its word, due 5 cycles later,
and clears it. A beat that uses a table word not yet written stops the run as a bench
error, so the table's contents from before the simulation are never used.

7.2 Checks
----------

The checks in the following table are made in every cycle of every run,
from the second cycle after ``rst_n`` is first sampled low. In a reset,
cycle r is the one in which ``rst_n`` is first sampled low, cycle 0 is the
first cycle with ``rst_n`` high after it, and cycle c is the one in which a
sample beat is presented.

.. table:: Checks of the partition testbench

   ======================  ====================================================
   Check                   Rule
   ======================  ====================================================
   ``sts_ready``           Low from cycle r+2 up to cycle 513, and high from
                           cycle 514 until the next reset
   ``sts_idle``            Low from cycle r+2 up to cycle 1.
                           Then low in cycles c+2 to c+10 of every beat that is
                           written and c+2 to c+4 of every dropped beat, low at
                           most up to c+14, and high in every other cycle.
                           A high flag in cycle n ends every beat presented
                           in or before cycle n-2
   ``sts_drop``            High exactly in cycle c+4 of every beat that the
                           segment rule drops, low in every other cycle, and
                           low from cycle r+2
   ``dmp_valid``           High exactly 5 cycles after every ``dmp_rd``, low in
                           every other cycle, and low from cycle r+2
   ``dmp_data``            With ``dmp_valid``, the word of the reference state
                           at the read
   Port rules              The bench's own inputs against section 8.2 (listed
                           below)
   Watchdog                A cycle limit for each run, and a limit on every
                           wait for a flag
   ======================  ====================================================

The port rules below are those of section 8.2 of the interface. They are
checked on the inputs as they reach the partition, and a break of one stops
the run as a bench error.

- No sample beat and configuration write in one cycle.
- Sample beats only while ``sts_ready`` is high.
- A run starts at ``t`` of 0, and ``t`` rises by one at every later beat of
  the run.
- After a run of fewer than 8 beats, one cycle without a sample beat, or two
  when the run had fewer than 3 beats and began after such a cycle. This
  holds for every pair, pair 0 included.
- Dump reads only while ``sts_ready`` and ``sts_idle`` are high and never in
  the cycle after a sample beat, at most one every two cycles, and never the
  same word twice within 3 cycles.
- No sample beat in the cycle of a dump read or the 5 cycles after it, and a
  new run at the first beat after it.

Events due up to cycle r+1 (``sts_drop`` and ``dmp_valid`` of beats and
reads presented before the reset) are still expected, and from cycle r+2
every output is low. Judging starts with the first reset of a run, and the
outputs of a random or all-ones start state are never compared.
Words are compared by a dump of all 512 addresses, every second cycle, at
the end of each run and wherever a run gives one.

7.3 Runs
--------

Each run is named by its plusargs, and the sign-off command adds the clock
period. The runs, their cycles and what each covers are listed below.

.. table:: Runs of the partition testbench

   ========================  =======  ============================================  ===================
   Run                       Cycles   Stimulus                                      Covers
   ========================  =======  ============================================  ===================
   ``+test=workload``        9,762    Slot 0 and the offsets loaded during the      Throughput,
                                      clear sweep, then 16 blocks of 512 beats      power activity
                                      with a beat in every cycle, every pair in
                                      turn for eight beats, at a pulse period of
                                      80 to 400 samples; every word dumped.
                                      Prints ``beats_per_cycle`` (1.000)
   ``+test=no_control``      8,159    Four resets that hold ``cfg_data[1:0]`` at    State after reset
                                      2, 1, 3 and random; the four slots loaded
                                      with different phases after the first;
                                      samples once ``sts_ready`` is high with no
                                      ``CONTROL`` write (with a ``SHIFT`` write
                                      in the second round and offsets in the
                                      third), and a dump after each round
   ``+test=config``          8,127    A write between every two beats of a run      Writes against
                                      (the run's offset, ``SHIFT``, ``CONTROL``,    beats
                                      the run's word in the active slot, other
                                      slots' words); bursts of 1 to 8 writes
                                      right before a run; a slot loaded, made
                                      active and read in the next cycle, written
                                      again while active with its beats in the
                                      pipeline, then left and written; random
                                      traffic with table writes to every slot
   ``+test=dump``            11,459   Reads in every second cycle, the same word    Dump reads
                                      again after exactly 3 cycles; reads in the
                                      first cycle that ``sts_idle`` allows after
                                      a steady run, after a run whose tail is
                                      dropped, after a run cut short, and with a
                                      write in every cycle up to the read; up to
                                      four more reads every second cycle, then
                                      the pair again at t0 exactly 6 cycles
                                      after the last read; random traffic with
                                      reads in every gap allowed
   ``+test=segments``        16,688   A bin change at every position t1 to t7,      Segment rule,
                                      two changes at every pair of positions and    ``sts_drop``,
                                      back to the first bin; runs of one pair       forwarding,
                                      back to back; runs cut short at the           write queue,
                                      closest spacing; 300 truncated frames with    offsets, truncated
                                      pair 0 at the closest spacing after them      frames
                                      (1 to 3 beats of pair 0, or cut in pairs 1
                                      to 6, with pair 0 coming back in its last
                                      bin or another); four segment starts in
                                      five cycles; every offset one step from a
                                      bin edge; gaps inside runs; dense random
                                      bin changes
   ``+test=short_frames``    6,116    120 full runs, each followed at the closest   Short frames,
                             (RTL)    spacing by 4 to 8 frames of 1 or 2 beats of   write queue
                                      pair 0 with a bin change at every beat,
                                      right after the run or after one free
                                      cycle; dense random short runs; then 8
                                      full runs each followed at once by frames
                                      of 2 beats (section 7.7)
   ``+test=quantize``        38,570   Every shift 0 to 15 with every slot, each     Rotation,
                                      slot holding every phase once, with large,    requantization
                                      small, extreme (-128 and 127) and random
                                      samples
   ``+test=saturate``        175,010  Pairs 0 and 1 at phase 0 and shift 0,         Sum limits
                                      86,400 beats each, drive every sum to its
                                      upper limit and the XY sums to both
                                      limits, then 320 beats back down
   ``+test=reset``           15,298,  18 resets of 4 to 7 cycles: in traffic,       Reset in traffic,
   (seeds 1 and 2)           15,128   with beats and dump reads in flight, and      first cycle after
                                      in the clear sweep; a write in the first      reset
                                      cycle after each; traffic with the table
                                      as it was left
   ``+test=random``          16,572,  Random beats, runs cut short at the closest   Everything
   (seeds 1 and 2)           16,570   spacing, bin changes, writes to every slot,
                                      and dump reads
   ========================  =======  ============================================  ===================

In the truncated frames of ``+test=segments``, 162 runs of pair 0 start
two free cycles after a run of 1 or 2 beats that began after a free cycle,
and 138 start one free cycle after a longer run or one that began without a
free cycle. 133 of them start in the word of the run before. ``+test=short_frames`` adds 537 frames after
two free cycles and 60 after one before its last part.

A dump read cannot follow a written beat as closely as the rule of section
8.2 allows, because a beat presented in cycle c holds ``sts_idle`` low from
c+2 to at least c+10, or to c+4 when it is dropped. In ``+test=dump`` the
closest reads come after 10 free cycles behind a written beat and after 4
behind a dropped tail, in the first cycle that ``sts_idle`` allows.

The twelve runs are 337,459 cycles on the RTL, where ``+test=short_frames``
stops at its failure. They take 2.2 s of simulation together, and the bench
check takes 35 s with the build.

7.4 Results
-----------

The partition bench was judged by the sign-off command with the RTL of
commit 0d66a6e, each group in its own run of ``signoff run
signoff/corr_part.toml -j 4 --only GROUPS`` with its own output folder. The
results are given in the following table.

.. table:: Sign-off results of the partition testbench

   =======================  ==================  ================================================
   Check                    ``--only``          Result
   =======================  ==================  ================================================
   Design                   ``design,bench``    14 of 14 items passed
   Bench                    ``design,bench``    14 of 15 items passed, 35 s with the build.
                                                ``+test=short_frames`` fails on
                                                ``head_write_in_time`` (section 7.7)
   Coverage                 ``coverage``        Error, not measured: the run
                                                ``+test=short_frames`` does not pass
   Mutants, all modules     ``mutants``         27 of 30 caught (90%, bar 85%)
   Mutants, control logic   ``mutants``         19 of 20 caught (95%, bar 70%)
   Gate-level bench         ``gatesim``         24 of 24 items passed: every run on the
                                                synthesized and the final netlist, from three
                                                random starts and from all ones (96
                                                simulations, 55 s of simulation)
   =======================  ==================  ================================================

The survivors are those of section 6. On the netlists and the mutant RTL,
which carry no assertions, ``+test=short_frames`` runs to its end in 7,410
cycles and passes.

7.5 Readings of the interface
-----------------------------

Where section 8 of the interface leaves a choice or gives no rule, the
bench takes the reading below. The stimulus keeps to the rules in the right
column.

.. table:: Readings used by the partition testbench

   ============================================  ===================================================
   Point                                         Reading
   ============================================  ===================================================
   Unused bits                                   Random: ``ENABLE`` and the upper bits of a
                                                 ``CONTROL`` or ``SHIFT`` value, ``cfg_addr[7:6]``
                                                 and ``cfg_data[31:16]`` of an offset write
   ``scan_out``                                  Not checked, since the interface gives it no
                                                 value in functional operation and the final
                                                 netlist drives it from the scan chains
   ============================================  ===================================================

7.6 Sequences outside the rules
-------------------------------

The two sequences below were allowed by an earlier wording of section 8.2
of the interface, and the design does not give the outcome that the
interface states for either. The first relied on an exception that let a
run of pair 0 follow any truncated run after one free cycle. The second
relied on the rule that sample beats were kept away only from a whole
dump, which let a beat fall in the cycle before a single read. Section 8.2
was revised and now excludes both. The bench's own input checks refuse
them, and no run sends them. In both, cycle c is that of the first beat
shown, and the cycles are counted as in section 7.2.

.. table:: Sequences that the revised interface excludes

   ============================================  ===================================================
   Sequence                                      Result under the earlier wording
   ============================================  ===================================================
   A full run of pair 0 in bin 0 ending in       ``queue_never_overflows`` in ``part_accum`` failed
   cycle c-2, then truncated frames of two       at the rising edge that ends cycle c+15. Without
   beats of pair 0 in cycles c and c+1, c+3      assertions the final dump gave word 4 (pair 0,
   and c+4, c+6 and c+7, c+9 and c+10, each      bin 4, the beat of cycle c+4) as zero
   beat in a new bin (1 to 7, then 0)
   Beat t0 of pair 5 in bin 3 in cycle c, beat   The read returned the word as due, but the
   t1 in bin 3 in cycle c+13, a dump read of     final dump of word 43 held the products of
   word 43 in cycle c+14 (``sts_ready`` and      beat t0 again, because t1 added onto the sum
   ``sts_idle`` high), and pair 5 again from t0  in the accumulator and wrote it back over the
   in cycle c+20                                 cleared word
   ============================================  ===================================================

Under the revised rules the frames of the first sequence need two free
cycles after each, because each begins after a free cycle, and the read of
the second cannot come before the beat of cycle c+13 has finished.

7.7 Misses
----------

``+test=short_frames`` fails on the RTL in its last part. The sequence
keeps to section 8.2, and the top level's frame rule allows it too, when a
frame runs from pair 63 of one block into pair 0 of the next and is cut
there. Cycle c is that of the first beat of pair 0.

.. table:: Sequence that the design fails

   ============================================  ===================================================
   Sequence                                      Result
   ============================================  ===================================================
   A full run of pair 63 in one bin in cycles    ``head_write_in_time`` in ``part_accum`` fails at
   c-8 to c-1, then runs of two beats of pair    the rising edge that ends cycle c+18. The beat of
   0, each beat in a new bin, in cycles c and    cycle c+4 is written to its macro in cycle c+14,
   c+1, c+3 and c+4, c+7 and c+8, c+11 and       one cycle after the latest write of section 8.3
   c+12 (one free cycle after the first run of   (c+13). Without assertions every word, every
   two beats, which began without one, and two   ``sts_idle`` cycle and every other output is as
   after the others)                             the bench expects
   ============================================  ===================================================

The same happens when the full run is of pair 0 or of any other pair. Three
such frames pass, and so do the mixes of one and two beats that the run
sends first (2, 1, 2, 2 or 1, 2, 2, 2, for example) and frames whose first
one begins after a free cycle. The gate-level and mutant runs carry no
assertions, so the run passes there.

The project's check ``tests/write_age/run.sh`` runs the bench without its
assertions and reads the latest write of each run. It gives cycle 16 in
``+test=short_frames`` on the frozen RTL. ECO 1 (*Tororo-CORR ECO 1:
accumulator read ahead*) reads each segment's word one cycle earlier, and
on its RTL all twelve runs pass with their assertions, the latest write
being in cycle 15. The three attempts that led to it are in the run record
*Partition: read-ahead ECO*.

7.8 What is not covered
-----------------------

The scan inputs are held at 0 and ``scan_out`` is not checked. The
15-cycle bound from pin to accumulator write and the write queue's limits
are checked by the assertions in ``part_accum``, which every run carries.
The sums reach their limits only in the words of pairs 0 and 1, in the one
long run. Other values of ``PHASOR_BITS`` are not simulated. The coverage
figure was not measured on this bench with the frozen RTL, because the
sign-off command computes it only when every run passes. On ECO 1's RTL it
is 100% of lines and branches.
