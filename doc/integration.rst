=================================
Tororo-CORR integration notes
=================================

``tororo_corr`` is delivered to chip integration as a hard block: the
assembled layout with its four ``corr_part`` instances, an abstract, timing
models at three corners, the gate-level netlist, extracted parasitics and
the constraints of both modes. These notes give what the chip must provide
and what it may rely on. Every figure names the run that made it: run
T22 for the top level and run P22 for the partition, the ``make signoff``
of Release 1.1 (commit cd7a9b5), as recorded in the project's table of
runs, unless a section names another. The outline and pins of runs T12 to
T22 are the same. The block is not signed off (section 10).

1. Outline and orientation
==========================

The block is a rectangle with its origin at the lower left corner. It must
be placed in orientation R0, so that the stream pins face the channelizer
to the west, the output pins face the readout block to the east and the
clock pin sits on the south edge. No other orientation keeps those edges.

The outline of runs T12 to T22 is given in the table below.

.. table:: Outline of ``tororo_corr`` (runs T12 to T22)

   ==================================  ====================================
   Item                                Value
   ==================================  ====================================
   Die                                 3,828.48 x 2,415.42 um (1.59:1)
   Band of the top's own cells         y 1,111.32 to 1,307.88 um
   Vertical channel                    x 1,895.04 to 1,933.44 um (38.40 um)
   Partition outline                   1,874.88 x 1,084.86 um (runs P13 to P22)
   ``u_part0``                         R0, north-west
   ``u_part1``                         MY, north-east
   ``u_part2``                         MX, south-west
   ``u_part3``                         R180, south-east
   ==================================  ====================================

Chip signals must not be routed over the block. Its abstract obstructs
the used area of every layer from Metal1 to TopMetal1, and the whole die
on TopMetal2 apart from the supply straps, which the chip's TopMetal2
straps join at the west and east edges (section 4).

2. Pins
=======

Every signal pin is a 0.20 um wide shape that reaches 1 um into the die
from its edge. Edge pins alternate between Metal3 and Metal5 on the west
and east edges, and the clock pin is on Metal4. The signal pins of the
west and east edges all lie within the height of the band, between
y 1,113.42 and 1,305.78 um.

The pins are grouped by edge as follows (runs T12 to T22). Positions are the pin
centres, measured along the edge from the die's lower left corner.

.. table:: Pin groups of ``tororo_corr`` (runs T12 to T22)

   ===============================  =====  ===============  ===========================
   Ports                            Side   Layers           Position (um)
   ===============================  =====  ===============  ===========================
   ``in_data``                      west   Metal3, Metal5   1,125.18 to 1,294.02
   ``in_frame``, ``in_valid``       west   Metal5, Metal3   1,294.44 and 1,295.28
   ``rst_n``                        west   Metal5           1,113.42
   ``scan_en``                      west   Metal3           1,113.84
   ``scan_in``                      west   Metal3, Metal5   1,114.68 to 1,305.78
   ``out_data``                     east   Metal3, Metal5   1,146.18 to 1,271.34
   ``out_last``, ``out_valid``      east   Metal5, Metal3   1,273.02 and 1,275.12
   ``out_ready``                    east   Metal3           1,144.08
   ``scan_out``                     east   Metal3, Metal5   1,113.42 to 1,305.78
   ``clk``                          south  Metal4           1,914.24 (die centre)
   ===============================  =====  ===============  ===========================

The full pin assignment is listed below. It is generated from the final
database of the top (run T22) by ``make pin-tables``, so it matches the
delivered abstract.

.. include:: integration_pins.rst

The partition's own pins are listed in a table generated the same way
from the partition's final database. They are reached only by the top
level's own routes and are not chip-level pins.

3. Clock
========

``core_clk`` enters at ``clk``, at the middle of the south edge, where the
chip's tree taps in. It is the only clock of the block, and nothing inside
is asynchronous. The functional period is 8.33 ns (120 MHz), and scan shift
runs at 40 ns (25 MHz).

The block was closed for an insertion delay between 4.4 and 5.1 ns from
``clk`` to every flop and macro clock pin of both levels, with at most
0.7 ns of skew over all of them, at the slow corner without derates. The
chip must bring the clock to ``clk`` so that the block's tree lines up
with those of the channelizer and the readout block, both of which have an
insertion delay of 5.1 ns. The port budgets of section 5 assume that the
neighbours' trees are no more than 0.7 ns later than this block's mean
arrival.

The measured insertion delays of run T22 (with the partition of run P22)
are given in the table below, from the project's clock check on the flat
netlists with extracted parasitics.

.. table:: Clock insertion from ``clk``, slow corner (run T22)

   ==============================  ===============  ==============
   Figure                          Limit            Run T22
   ==============================  ===============  ==============
   Insertion, all 16,118 sinks     4.4 to 5.1 ns    4.458 to 5.069
   Insertion, top registers        4.4 to 5.1 ns    4.651 to 4.856
   Insertion, partition sinks      4.4 to 5.1 ns    4.458 to 5.069
   Skew over all sinks             0.7 ns           0.610
   ==============================  ===============  ==============

The range sits 58 ps inside the window at its early end and 31 ps at its
late end. The mean
arrival at the top's own registers at each corner is stated in the header
of each delivered SDC file.

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, with no power gating.
Its supply pins are horizontal TopMetal2 straps that cross the whole die,
32 for each net, 2.2 um wide, on the chip's strap pitch of 75.6 um. The
first ``VSS`` strap is centred 13.6 um above the south edge and each
``VDD`` strap 10.2 um above its ``VSS`` strap. The chip's TopMetal2 straps
must lie on the same tracks and abut the block's straps at the west and
east edges. TopMetal2 carries nothing else in the block.

The static IR-drop limit of 3% per rail (36 mV at 1.2 V) covers the block
from its TopMetal2 straps down. It is shared between the levels because
their drops add, and the chip's own drop up to the straps is outside it.
The measured drops are given in the table below.

.. table:: Static IR drop

   ============  ==========  ======================  =====
   Level         Share       Measured                Run
   ============  ==========  ======================  =====
   Top level     1.5%        0.68% and 0.79%         T22
   Partition     1.5%        0.09% and 0.13%         P22
   ============  ==========  ======================  =====

The partition's own sign-off reads 63.7 mW for one partition, with the
activity of the partition bench's workload run at its full input rate
(run P22). The top's sign-off adds the four partitions at that figure to
its own cells in the top bench's workload run, 276.2 mW in all (run T22).
With the top bench's activity inside the partitions as well, the block
drew 116.1 mW (run T14).

5. Port timing
==============

Both modes use the same port budgets, drivers and loads. Every input is
driven by an ``sg13g2_buf_4``, and every output drives 95 fF, which is
500 um of signal wire to the chip's first repeater (an ``sg13g2_buf_8``).
The corners are slow (1.08 V, 125 C) for setup and fast (1.32 V, -40 C)
for hold, with 5% on-chip variation on cells and nets, 0.25 ns of setup
uncertainty and 0.05 ns of hold uncertainty.

Port delays count from the block's mean clock arrival at its own
registers. For an input, the neighbour may launch up to 0.7 ns after that
arrival, so each input budget is the specification's plus 0.7 ns. For an
output, the data must be held 0.7 ns longer, which gives the minimum
output delay of -0.7 ns. The budgets are given in the table below.

.. table:: Port budgets of ``tororo_corr`` (ns from the mean clock arrival)

   ====================================  =========  ==========  ==========  ==========
   Ports                                 Kind       Maximum     Minimum     Modes
   ====================================  =========  ==========  ==========  ==========
   ``in_valid``, ``in_frame``,           input      4.0         0.0         both
   ``in_data``
   ``out_ready``                         input      4.9         0.0         both
   ``rst_n``                             input      4.0         0.0         both
   ``scan_in``                           input      4.0         0.0         both
   ``out_valid``, ``out_last``,          output     4.2         -0.7        both
   ``out_data``
   ``scan_out``                          output     4.2         -0.7        both
   ``scan_en``                           input      12.0        0.0         shift
   ====================================  =========  ==========  ==========  ==========

In functional mode ``scan_en`` must be held at 0, and it is not timed. In
shift mode it is timed from its pin, so that every scan multiplexer and
clock gate sees it change within half a shift cycle.

Runs T12 to T22 were closed against these budgets. The top's flow reads
copies of the partition's views whose input hold constraints are raised to
the partition's minimum budget. From run T14 on it also reads, for minimum
delays only, a copy in which every output changes at the partition
registers' mean clock latency plus the hold uncertainty, so that the top
holds its captures for the outputs' minimum budget as well (a view alone
gives each output its latest clock-to-output delay, about 1.2 ns later at
the slow corner). The top thereby meets the partition's budget at every
partition pin (*Tororo-CORR partition port budget*).

The delivered SDC files stand alone. The flow's constraints find the mean
arrival at run time through a procedure of the sign-off installation, and
the hand-off files replace it with the register clock pin whose arrival
is nearest that mean at all three corners, named in each file with the
measured means. A pin is used rather than a number because its arrival
follows each corner's own extracted tree. With the delivered netlist and
parasitics, the integrator's timing therefore starts every port path from
the same point as the block's own sign-off did.

6. Reset
========

``rst_n`` is the block's only reset. It is active low and synchronous,
sampled on the rising edge of ``clk``, and its minimum length is 4 cycles.
It is registered at its west pin and pipelined with the stream to the
partitions, so that every level leaves reset in the cycle in which the
first beat after reset reaches it. A beat presented while ``rst_n`` is low
is ignored, and the first beat that can be accepted is the one presented
in the first cycle with ``rst_n`` high.

``out_valid`` is low from the fourth cycle after ``rst_n`` is first
sampled low until a status packet or dump is ready after reset. After
reset each partition clears its accumulators in a sweep of 512 cycles, and
input blocks are blanked until 520 cycles after reset. The phase table
keeps its contents through reset, but no slot is active. The interface
document gives the full behaviour (*Tororo-CORR interface*, section 7).

7. Scan
=======

Scan is full, with mux-D scan flops and scan clock gates. The block has 34
chains, from the ``scan_in`` pins on the west edge to the ``scan_out`` pins
on the east edge, with one ``scan_en`` for all of them. Chain ``8k + j``
(``k`` from 0 to 3, ``j`` from 0 to 7) threads chain ``j`` of ``u_partk``
together with top flops, and chains 32 and 33 hold top flops only. The
chains' pins run from north to south in the order 0 to 15, 32, 33, 16 to
31, on both edges. The chains of run T10b are given in the table below;
the top and partition flops and the chain order are unchanged since.

.. table:: Scan chains (run T10b, partition run P12)

   ===========  ====================  ===============  ================
   Chains       Partition chain       Partition flops  Length
   ===========  ====================  ===============  ================
   0 to 31      chain ``j`` of one    403 or 404       473 or 474
                partition
   32, 33       none                  0                473 or 474
   ===========  ====================  ===============  ================

The chains hold 3,194 top flops and 3,226 flops in each partition, 16,098
in all, balanced to 16 chains of 474 flops and 18 of 473. No chain is
longer than the specification's 500 flops. The shift simulation
through every chain passes on the final databases of runs T22 and P22.
A chain is shifted at 40 ns with ``scan_en`` high, and its ``scan_out``
gives the bit shifted in exactly the chain's length in cycles later.

8. Antenna values
=================

The delivered abstract gives each signal pin the gate area of the cells
and partition pins that its net reaches, and the diffusion area of its
drivers and diodes, on the pin's layer. The block's own wires are checked
by its sign-off and are not included. The chip's antenna check must read
these values against the chip's wire to each pin. No input but ``clk``
has a diode behind its pin, so a long chip route to an input needs the
chip's own diode or a jumper. Inside the block, every signal pin of each
partition, input or output, has a diode beside it joined through the
pin's own layer (357 of 357, within 4.3 um, run P22; ``make
check-pin-diodes``), and the partition's abstract counts only the
diffusion joined at or below each pin's layer. The top places no guard
diodes at the partitions' pins; its routes to them are judged by the
sign-off's antenna check on that abstract, which passes (run T22). The
values of run T22's abstract, written by ``make views``, are given in the
table below.

.. table:: Antenna values at the pins (run T22, um2)

   ===============================  ==================  ==================
   Ports                            Gate area           Diffusion area
   ===============================  ==================  ==================
   ``clk``                          0.1092              2.0154
   ``in_data``                      0.1092 to 0.2132    none
   ``in_frame``                     0.1092              none
   ``in_valid``                     0.2132              none
   ``out_ready``                    0.1092              none
   ``rst_n``                        0.1092              none
   ``scan_en``                      0.2132              none
   ``scan_in``                      0.1092              none
   ``out_data``, ``out_last``,      none                0.7068
   ``out_valid``
   ``scan_out``                     none                0.7068
   ===============================  ==================  ==================

9. Delivered views
==================

``make views`` writes the views into ``build/views/tororo_corr`` and
``build/views/corr_part`` from the final databases of both levels. The
top's timing models are written one corner per OpenROAD session, without
the input driver and with ``scan_en`` free, so that they carry its arcs.
The files of each level are listed below.

.. table:: Views of each level (``LEVEL`` is ``tororo_corr`` or ``corr_part``)

   =======================================  =====================================================
   File                                     Contents
   =======================================  =====================================================
   ``LEVEL.gds``                            Layout, the top's assembled with all four partitions
   ``LEVEL.lef``                            Abstract with antenna values
   ``LEVEL_slow.lib``, typ, fast            Timing model of each corner
   ``LEVEL.v``                              Gate-level netlist without fill cells
   ``LEVEL_slow.spef``, typ, fast           Extracted parasitics of each corner
   ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``  Stand-alone constraints of each mode
   =======================================  =====================================================

The fast timing models rest on the kit's SRAM views at -55 C, against
-40 C for the standard cells, since the kit characterises its memories
there. The slow and fast parasitics are the typical extraction with its
capacitance scaled by 1.12 and 0.88.

10. Known misses and weaknesses
===============================

The block is not signed off. The following items stand open, each with
its figure:

- The partition's own testbench fails one run, ``+test=short_frames``
  (run P22): after a full run, four runs of two beats of pair 0, each beat
  in a new bin, at the closest spacing that the partition's port rules and
  the top's frame rule allow, leave one write 5 cycles in the partition's
  write queue, so that beat's sum reaches its accumulator word 16 cycles
  after the top's input pin against the specification's 15. Every port
  value stays correct (*Tororo-CORR verification*, section 7.7). The RTL
  is frozen, so it was not changed. The partition's coverage is not
  measured while that run fails, and the top's sign-off is open on the
  partition (run T22), though every other check of the top passes there.
  ECO 1 (*Tororo-CORR ECO 1: accumulator read ahead*), made after the
  release, meets the bound in every run. Its partition keeps the pins,
  pin order and outline, and its views sit in ``build/corr_part_eco``
  under the partition's name. Its figures (runs E6 and TE6) are not those
  of the release views described here, and its routed utilization is
  54.1% against 53%.
- The clock insertion through both levels meets its window by 58 ps at
  the early end and 31 ps at the late end (run T22). The top centres it
  with an offset between the partition's views and flat timing measured
  on run T13; a change to the partition's tree or to the views' clock
  transition needs it measured again.
- Flat timing across both levels leaves 2 ps of setup slack at the slow
  corner, from ``out_ready`` to ``out_data[56]`` (run T22, the flow's
  extraction; sign-off's own extraction reads +0.052 ns on the same
  path). A
  chip that drives ``out_ready`` later than its budget of 4.9 ns misses
  that path. The worst output hold in flat timing is +0.004 ns, at
  ``out_last`` at the fast corner. The flow after the release holds the
  same paths by +0.221 ns of setup and +0.027 ns of worst output hold
  (run T24, commit fec5905), but its databases are not those delivered.
