=============================
Tororo-CORR specification
=============================

Tororo-CORR is the phase-binned full-Stokes beam correlator of a
pulsar-timing back-end. It takes 512 fine channels of one dual-polarization
beam from the channelizer, rotates each sample by a per-channel phase,
requantizes it to 4+4 bits, forms XX, YY and complex XY, and accumulates the
products into eight pulse-phase bins per channel. Dumps and status packets
leave on a 64-bit valid/ready stream to the readout block.

The block is built in IHP SG13G2 at 120 MHz as a top level ``tororo_corr``
holding four instances of one hardened partition ``corr_part``. What is seen
at the ports is defined in *Tororo-CORR interface*. This document gives the
structure, the pipeline, the memories, the floorplan, the clocking and the
budgets from which the implementation is built.

1. Main figures
===============

The figures below are the specification's targets. The measured results
stand in the README, each with the run that made it.

.. table:: Targets

   ==================================  ===============================================
   Item                                Target
   ==================================  ===============================================
   Core clock ``core_clk``             8.33 ns (120 MHz), slow corner
   Sign-off corners                    slow 1.08 V 125 C, fast 1.32 V -40 C
   On-chip variation                   5% early and late, cells and nets
   Uncertainty                         0.25 ns setup, 0.05 ns hold
   Throughput                          8 channel samples a cycle, no stall
   Pin to accumulator write            15 cycles at most
   Dump                                6,144 cycles at full ``out_ready``
   Clock insertion delay               4.4 to 5.1 ns, both levels together
   Clock skew                          0.7 ns at most
   Partition utilization               53%
   Channels between partitions         40 um at most
   Static IR drop                      1.5% in the partition, 1.5% at the top
   Scan chains                         500 flops at most
   Partition cells                     about 17,000 (ceiling 34,000)
   Top-level own cells                 about 7,000 (13,000 at first; ceiling 26,000)
   ==================================  ===============================================

2. Structure
============

2.1 Levels
----------

.. table:: Levels and instances

   ================  =====================================  ==================
   Level             Module                                 Instances
   ================  =====================================  ==================
   Top               ``tororo_corr``                        1
   Partition         ``corr_part``                          ``u_part0`` (NW),
                                                            ``u_part1`` (NE),
                                                            ``u_part2`` (SW),
                                                            ``u_part3`` (SE)
   ================  =====================================  ==================

The partition has no parameter and is told nothing about its position.
Partition ``k`` receives ``in_data[64k+63:64k]`` and owns channels
``8g+2k`` and ``8g+2k+1`` of every group ``g``, in two lanes. All four
partitions therefore work on the same pair index and time sample in the same
cycle.

2.2 Top-level units
-------------------

.. table:: Units of the top level

   =================  ========================================================
   Module             Function
   =================  ========================================================
   ``corr_ingest``    Registers the stream at the west pins, tracks the frame
                      and beat position, decides the blanking of each block,
                      counts blanked and stray beats, and drives the
                      partitions' sample buses from a station at the band
                      centre.
   ``corr_decode``    Parses headers and configuration packets, writes the
                      registers, phase tables and offsets, refuses writes to
                      the active slot, and starts dumps and status packets.
   ``corr_predict``   Evaluates the pulse-phase polynomial by forward
                      differences once per time sample and broadcasts the
                      16-bit phase with each beat.
   ``corr_merge``     Reads the four 192-bit dump buses, serializes them onto
                      the 64-bit output through two 768-bit stages and a skid
                      buffer, and inserts status packets between dumps.
   =================  ========================================================

2.3 Partition units
-------------------

.. table:: Units of the partition

   =================  ========================================================
   Module             Function
   =================  ========================================================
   ``part_phase``     Phase table: one 256x32 two-port macro holding four
                      slots of 64 words, read every cycle at ``{slot, pair}``
                      and written by configuration through the other port.
   ``part_rotate``    Phasor lookup of ``PHASOR_BITS`` precision, four
                      complex multiplies a cycle, requantization to 4+4 bits.
   ``part_detect``    XX, YY, XY real and XY imaginary for each lane.
   ``part_gate``      64 per-pair 16-bit dispersion offsets in flops, and the
                      bin of each beat.
   ``part_accum``     Read-modify-write of 24-bit saturating sums in three
                      512x64 macros, the one-cycle accumulate-and-forward
                      loop, the write queue, dump read and clear, and the
                      clear sweep after reset.
   =================  ========================================================

SRAMs are used only through the wrappers ``sram_2p_256x32`` and
``sram_1p_512x64``, and clock gates only through ``clock_gate``.

3. Pipeline and latency
=======================

A sample beat is presented at the west pins in cycle 0. Its path to the
accumulator write is fixed, so every sample's contribution reaches its
accumulator word by the end of cycle 11, or of cycle 15 when its write waits
in the write queue (section 4.2).

.. table:: Sample pipeline

   =====  ===================================================  ==========
   Cycle  Stage                                                Level
   =====  ===================================================  ==========
   1      Input register at the west pins                      Top
   2      Distribution station at the band centre              Top
   3      Partition input register at the pin neck;            Partition
          phase table read at ``{slot, pair}``; gate
          difference
   4      Phase table data into a register at the macro pins   Partition
   5      Phasor lookup                                        Partition
   6      Complex multiplies                                   Partition
   7      Sums and requantization                              Partition
   8      Detection                                            Partition
   9      Accumulate (the one-cycle loop)                      Partition
   10     Write data register                                  Partition
   11     Macro write                                          Partition
   12-15  Write queue, when a read takes the write's cycle     Partition
   =====  ===================================================  ==========

The predicted phase and the configuration writes travel with the beats
through the same stations, so every configuration write takes effect in
stream order. The phase table read, the gate and the accumulator read all
run ahead of the sample's own arithmetic, so none of them is on the
sample's path. The throughput is eight channel samples in every cycle with a
valid sample beat, since no stage stalls.

4. Accumulation
===============

4.1 Words and runs
------------------

A partition holds 512 words of 192 bits, one for each pair and bin. Each
word is split over three single-port macros accessed together, macro ``m``
holding bits ``64m+63:64m``. Runs of eight beats hit the same word back to
back, so a segment of a run is accumulated in a register and the macro is
read once at the segment's start.

4.2 Read, write and forwarding
------------------------------

The macros cannot read and write in one cycle. The word of a segment is read
two cycles ahead of its first accumulate cycle, because the macro's read data
(6.42 ns at the slow corner) must go straight into a register at its pins.
The running sum is written back in every cycle in which the port is not
needed for a read. ECO 1 reads the word three cycles ahead, and holds the
read data one cycle more (*Tororo-CORR ECO 1: accumulator read ahead*).

The last write of a word is never dropped. When a read takes its cycle, the
write waits in a two-entry write queue and is written in the next free cycle.
A running sum that is replaced in the accumulate register before it was
written enters the queue in the same way, whatever the reason for the
replacement (the end of a run, a bin change, a truncated frame or a gap).
A queued write waits at most 4 cycles, which an assertion in ``part_accum``
checks in every simulation.

Every segment start takes the newest pending sum of its address: from the
accumulate stage itself, the write data register, or the write queue, in
that order, and from the macro only when none matches. This covers a run
that follows a truncated frame at once. For example, the last sample of a
truncated frame (pair 0, bin b) is accumulated in cycle 9 while the word for
the next frame's first sample (pair 0, bin b, accumulated in cycle 11) is
read, and the second sample starts from the first one's sum.

4.3 Segments
------------

A gate change inside a run costs one more read. A run may have two
segments; a run that would need a third has its remaining samples dropped
and counted. This happens only for a pulse period under 56 samples (30 us),
which no real pulsar has.

4.4 Dump and clear sweep
------------------------

A dump starts only when every partition reports that its pipeline and write
queue are empty. Each word is then read and cleared, so a dump costs two
macro cycles per word, well inside the 12 output cycles per address. After
reset each partition clears its words in a sweep of 512 cycles. Sample beats
are blanked, and dump requests held, until every sweep is done and a slot
has been activated. Blanking ends only at a block boundary, so the
partitions always see whole runs.

5. Dump merge
=============

A dump is 512 addresses of four partitions and three 64-bit beats, that is
6,144 output beats. ``corr_merge`` has two 768-bit stages. The capture stage
takes the four partition words of one address, and the serializer sends
them as twelve beats. The next address is requested only when the capture
stage will be free at its arrival, which keeps 12 cycles per address at full
ready and holds any stall of ``out_ready``. A single stage fails both ways:
a stall at beat 6 of six cycles would overwrite half an address, and
requesting later stretches the dump to 9,216 cycles. The output beat is
driven by a register at the east pins with a skid buffer, so that
``out_ready`` reaches only a few flops.

6. Memories
===========

The macros are the kit's. The BIST ports are tied off and ``A_DLY`` and
``B_DLY`` are tied to 1.

.. table:: Memories of a partition

   ================================  ============  ======  ===============  =============
   Macro                             Use           Count   Size (um)        Read, slow
   ================================  ============  ======  ===============  =============
   RM_IHPSG13_2P_256x32_c2_bm_bist   Phase table   1       702.83 x 136.97  5.25 ns
   RM_IHPSG13_1P_512x64_c2_bm_bist   Accumulator   3       784.48 x 191.34  6.42 ns
   ================================  ============  ======  ===============  =============

All pins of both macros lie on one long edge, with data bits spread along
its whole length. The two-port macro has no collision logic, so
configuration never writes the active slot.

The accumulator read path at the slow corner leaves about 1.0 ns: 8.33 ns
less 6.42 ns clock to output, 0.32 ns of 5% derate, 0.32 ns setup and
0.25 ns uncertainty. The read register therefore sits at the macro pins.

7. Floorplan
============

7.1 Partition
-------------

Utilization is the area of standard cells and macros over the core area, as
OpenROAD's ``report_design_area`` gives it. The partition core is sized for
53% of its routed content. The macro area is 546,570 um2 (three
accumulator macros of 150,102 um2 and the phase table of 96,266 um2). The
cell area is taken from the synthesis with every flop as a scan flop, plus
22% of it for the clock tree and repair buffers and three delay cells on
each of 300 macro inputs for hold. Both allowances are those that the routed
partition of run P12 took (0.15 and 250 inputs were planned first, and that
partition was routed at 54.4%). The routed partition must come to 53% within
half a point. A diode (``sg13g2_antennanp``) stands beside every input pin
but ``clk`` inside the partition, so that a top route of any length to the
pin is protected, and its diffusion area is given at the pin in the
abstract. The diode must be joined to its pin through the pin's own layer
or below. The pins alternate between Metal2 and Metal4 and are 1 um long,
except the inputs on Metal2: these reach 6.56 um into the die, over their
diode in the first row, with a pad of Metal2 over the diode's pin, so
that the diode joins the pin by one via. The top's gates that a partition
output drives each have a diode beside them, joined through the lowest
layer that reaches the gate's pin.

Two accumulator macros lie along the top edge with their pins facing down.
The third accumulator macro and the phase table lie along the bottom edge,
mirrored so that their pins face up. Logic fills the band between the two
rows. All partition pins are on the bottom edge in the neck at the east
end of the bottom row, next to the phase table; they span about 300 um
(1,566.1 to 1,865.4 um from the partition's west edge, floorplan check of
trial P16b). The bottom row and
the neck set the least width (784.48 + 702.83 um of macros and 160 um of
neck). At the core area above, the width is chosen so that the top die,
two partitions across and two high with the channel and the band, comes to
1.6:1.

7.2 Top level
-------------

The block is a rectangle of about 1.6:1, wider than tall. The top's own
logic is a horizontal band across the middle of the die, 150 to 200 um
tall, from the stream pins on the west edge to the output pins on the east
edge. The two north partitions sit above the band and the two south
partitions below it, separated by plain vertical channels of at most 40 um.

.. table:: Partition orientations

   ============  ===========  ===============================
   Instance      Orientation  Position
   ============  ===========  ===============================
   ``u_part0``   R0           North-west
   ``u_part1``   MY           North-east
   ``u_part2``   MX           South-west
   ``u_part3``   R180         South-east
   ============  ===========  ===============================

With these orientations all four necks face the band near the die's vertical
centre line, and one pin assignment serves all four contexts. The clock pin
is at the middle of the south edge, in the south channel. The reset pin is
on the west edge below the stream.

Partition signals use Metal1 to Metal5, and the partition grid uses Metal5
and TopMetal1. The macros block Metal1 to Metal4, so no partition route
crosses a macro except on Metal5. Top signals use Metal1 to TopMetal1 and
stay in the band and the channels. TopMetal2 carries only the top's power
straps, on the chip's strap pitch.

7.3 Built floorplan
-------------------

The built die of runs T12 to T14 is 3,828.48 x 2,415.42 um (1.59:1), with
the partition outline of 1,874.88 x 1,084.86 um from section 7.1. The
instances stand as the table below gives, in die coordinates (um).

.. table:: Partition instances on the built die

   ============  ===========  ======================  ======================
   Instance      Orientation  Lower left              Upper right
   ============  ===========  ======================  ======================
   ``u_part0``   R0           20.16, 1,310.28         1,895.04, 2,395.14
   ``u_part1``   MY           1,933.44, 1,310.28      3,808.32, 2,395.14
   ``u_part2``   MX           20.16, 22.68            1,895.04, 1,107.54
   ``u_part3``   R180         1,933.44, 22.68         3,808.32, 1,107.54
   ============  ===========  ======================  ======================

The top's own cells are placed in the band from y 1,111.32 to 1,307.88 um
(196.56 um), between the north and south partitions. The vertical channel
runs from x 1,895.04 to 1,933.44 um (38.40 um) and carries the clock trunk
from the south pin at x 1,914.24 um up to the band. Each partition's pins
lie on its neck edge over 299.3 um next to the channel: x 1,586.3 to
1,885.6 um for ``u_part0`` and ``u_part2``, and x 1,942.9 to 2,242.2 um for
``u_part1`` and ``u_part3``, so that the four necks meet across the band at
the die's vertical centre line. The top's supply straps are horizontal on
TopMetal2, 32 for each net, 2.2 um wide, on the chip's pitch of 75.6 um;
the integration notes give their positions (*Tororo-CORR integration
notes*, section 4).

.. figure:: ../runs/pictures/top_route.png
   :width: 60%

   The routed top level of run T18 with its four partitions (picture of the
   final database by ``flow/scripts/picture.py``).

8. Clock, reset and scan
========================

8.1 Clock
---------

One clock tree serves both levels. The top trunk runs from the south pin up
the south channel to the band centre, where it taps the four partition clock
pins and branches west and east along the band. The insertion delay from
``clk`` to every flop and macro clock pin, through both levels, lies between
4.4 and 5.1 ns, and the skew is at most 0.7 ns. Macro clock pins are clocked
no later than the flops that capture their read data. The partition's own
latency is measured first and the top's flops are balanced to it.

Every output drives 95 fF, which is 500 um of signal wire (0.173 fF/um)
to the chip's first repeater, an ``sg13g2_buf_8`` with 8 fF of input. The
readout block is across the chip, so its path is repeated from there. Every
input is driven by an ``sg13g2_buf_4``.

The channelizer and readout trees both have an insertion delay of 5.1 ns.
The port budgets of the block count from its own mean clock arrival, so they
assume matched trees. The lower bound of 4.4 ns limits the mismatch to
0.7 ns, and the budgets carry that margin on the side that it hurts.

.. table:: Top-level port budgets

   ================================  ==============  ===========  ===========
   Ports                             Specification   Setup (SDC)  Hold (SDC)
   ================================  ==============  ===========  ===========
   ``in_valid``, ``in_frame``,       input 3.3 ns    4.0 ns       0.0 ns
   ``in_data``
   ``out_ready``                     input 4.2 ns    4.9 ns       0.0 ns
   ``out_valid``, ``out_last``,      output 4.2 ns   4.2 ns       -0.7 ns
   ``out_data``
   ================================  ==============  ===========  ===========

For an input, the neighbour launches up to 0.7 ns after this block's mean
arrival, so the setup budget grows by 0.7 ns. For an output, this block
launches up to 0.7 ns before the neighbour captures, so the data must stay
0.7 ns longer.

8.2 Reset
---------

``rst_n`` is registered at its pin and pipelined with the stream to the
partitions, so that each level leaves reset in the cycle in which the first
beat after reset reaches it. Every clock gate's enable includes the reset
term, because the reset is synchronous and a gated register would otherwise
never see it. The minimum reset length is 4 cycles.

8.3 Scan
--------

Scan is full, with mux-D scan flops and scan clock gates
(``sg13g2_slgcp_1``). Each partition has 8 chains on its own ``scan_in`` and
``scan_out`` ports. Each of 32 top chains threads exactly one partition
chain plus at most (500 minus that chain's length) top flops. The remaining
top flops form chains of their own, for 34 top chains in all. Chains run
from the west ``scan_in`` pins to the east ``scan_out`` pins. In ``shift``
mode the clock period is 40 ns and ``scan_en`` is timed from its pin. It
must reach the top's pin within 12 ns of the block's mean clock arrival
(minimum 0 ns), and it reaches each partition's pin within 20 ns, so every
scan mux and clock gate sees it change within half a shift cycle. In
functional operation ``scan_en`` is held at 0 and is not timed.

8.4 Partition clock gates
-------------------------

Every partition register that does not load in every cycle is clocked
through a ``clock_gate``, which passes the clock edge at the end of each
cycle in which its enable is high. Each enable holds the reset term
``!rst_n``, where ``rst_n`` is the partition's registered reset (``reset_n``
of ``corr_part``), so every gate is open in every cycle of a partition reset.
The enables and the cycles in which they are high outside reset are listed
below. A sample beat is one that the top passes to the partitions, and its
cycles are counted as in section 3.

.. table:: Partition clock gates

   =====================================  =================================================  ================================================
   Gate                                   Enable                                             High outside reset
   =====================================  =================================================  ================================================
   ``u_phase.u_slot_gate``                ``slot_write || !rst_n``                           Cycle 3 of a ``CONTROL`` write
   ``u_phase.u_phase_gate``               ``read_done || !rst_n``                            Cycle 4 of a sample beat
   ``u_gate.g_offset[p].u_offset_gate``   ``(offset_write && config_pair == p) || !rst_n``   Cycle 3 of an offset write for pair p
                                                                                             (p = 0 to 63)
   ``u_gate.u_offset_stage_gate``         ``sample_valid || !rst_n``                         Cycle 3 of a sample beat
   ``u_gate.u_bin_stage_gate``            ``offset_valid || !rst_n``                         Cycle 4 of a sample beat
   ``u_rotate.u_shift_gate``              ``shift_write || !rst_n``                          Cycle 3 of a ``SHIFT`` write
   ``u_rotate.u_delay1_gate``             ``sample_valid || !rst_n``                         Cycle 3 of a sample beat
   ``u_rotate.u_delay2_gate``             ``delay1_valid || !rst_n``                         Cycle 4 of a sample beat
   ``u_rotate.u_phasor_gate``             ``delay2_valid || !rst_n``                         Cycle 5 of a sample beat
   ``u_rotate.u_rotated_gate``            ``phasor_valid || !rst_n``                         Cycle 6 of a sample beat
   ``u_rotate.u_quant_gate``              ``rotated_valid || !rst_n``                        Cycle 7 of a sample beat
   ``u_detect.u_products_gate``           ``quant_valid || !rst_n``                          Cycle 8 of a sample beat
   ``u_accum.u_acc_gate``                 ``add_valid || !rst_n``                            Cycle 9 of a sample beat that is not dropped
   ``u_accum.u_write_gate``               ``write_load || !rst_n``                           Cycle 10 of a sample beat that is not dropped,
                                                                                             each cycle of the clear sweep, and the macro
                                                                                             read cycle of a dump read
   ``u_accum.u_head_gate``                ``head_load || !rst_n``                            A write entering the first queue entry, or the
                                                                                             second entry moving up
   ``u_accum.u_tail_gate``                ``tail_load || !rst_n``                            A write entering the second queue entry
   ``u_accum.u_last_gate``                ``port_write || !rst_n``                           A macro write
   ``u_accum.u_read_gate``                ``read_done || !rst_n``                            The cycle after a macro read, for a segment
                                                                                             start or a dump read
   ``u_accum.u_dump_gate``                ``dump_hold || !rst_n``                            The second cycle after the macro read of a dump
                                                                                             read
   =====================================  =================================================  ================================================

9. Power
========

The partition grid has Metal1 rails that climb straight to TopMetal1
straps, the partition's power pins, and Metal5 straps over the macros only
(joining the macros' Metal4 supply pins to TopMetal1); Metal5 in the logic
band carries signals. The top grid has rails and straps in the band and
channels, and TopMetal2 straps over everything, joined to the partitions'
TopMetal1. The static drop limit of 3% per rail is shared as 1.5% inside
the partition and 1.5% at the top, since the drops of the two levels add.

10. Budgets
===========

The estimates below were checked at the first synthesis. The measured
figures and the runs that gave them are in the README.

.. table:: Budget estimates

   ======================================  ===================================
   Item                                    Estimate
   ======================================  ===================================
   Partition cells                         17,000
   Top-level own cells                     7,000 (13,000 at first)
   Flops per partition                     about 3,500, of which 1,024 offsets
   Partition pins                          358
   Accumulator read path, slow corner      about 1.0 ns left
   Phase table read path, slow corner      about 2.2 ns left
   Macro input hold, slow corner           DIN and BM 1.05 ns, ADDR 0.85 ns;
                                           about 250 inputs a partition need
                                           delay cells
   Scan chains                             8 per partition of about 440
                                           flops; 34 at the top
   ======================================  ===================================

The first estimate of the top's own logic was 13,000 cells, made before its
RTL. With every unit built, the top synthesises to 6,774 cells without
buffers and ties (7,523 in all) around 3,194 flops, about two cells a flop,
because its units are mostly pipeline, queue and merge registers with
little logic between them. The planned size is corrected to 7,000 cells.
