=====================================
Partition: first placement and scan
=====================================

This run took ``corr_part`` from its synthesised netlist through the
floorplan, the scan swap, the power grid, timing-driven global placement,
chain stitching, repair_design and detailed placement. Timing is at the
slow corner with ideal clocks, 5% derates, 0.25 ns of setup uncertainty and
parasitics estimated from placement.

1. Scan chain entry
===================

The chains were first cut into eight upright stripes of equal count, each
entering at the bottom of its stripe. The west stripes then start about
1.5 mm from their ``scan_in`` pins in the neck, and in functional mode
``scan_en`` is free, so the route to the first scan input counts against
the port's budget of 5.83 ns.

.. code-block:: text

   Startpoint                           Endpoint                                                 Slack
   scan_in[0] (input)                   u_accum.read_word[130]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   -0.30

Each chain now enters at the free flop nearest its ``scan_in`` pin, and
then climbs its stripe. The same global placement then gave every
``scan_in`` path at least 1.67 ns of slack.

2. Timing
=========

The worst paths run inside the rotation unit, from the phasor and shift
registers through a multiplier, the sum of two products and the shift of
the requantizer into ``g_requantize[].shifted`` and ``unshifted``. The
worst has 27 stages, and cell delay is about 7.6 ns of its 8.7 ns. One
long net before the endpoint takes 0.84 ns with its buffer.

.. code-block:: text

   Startpoint: u_rotate.phasor_shift[0]$_DFF_P_
   Endpoint: u_rotate.g_requantize[7].shifted[15]$_DFF_P_
        1    0.041    0.561    0.561    8.409 ^ _26893_/Y (sg13g2_xnor2_1)
        1    0.006    0.054    0.281    8.701 ^ place10599/X (sg13g2_buf_8)
                                 8.701   data arrival time
                       -0.334    7.746   library setup time
                                -0.954   slack (VIOLATED)

The table gives the worst setup slack of each path group in the same run.

.. table:: Setup slack by path group, slow corner

   ==========================================  ==========
   Path group                                  Slack (ns)
   ==========================================  ==========
   Rotation, into the requantizer              -0.95
   Accumulate loop, into ``acc_word``          +0.15
   Accumulator macro read                      +0.85
   Phase table read                            +2.07
   Input ports                                 +0.85
   Output ports                                +0.44
   ==========================================  ==========

Six endpoints fail, all in the requantizer, for a TNS of -1.93 ns. The
target of -0.42 ns is missed by the rotation's logic depth, not by wire:
the multiply, sum and requantization sit in one cycle. Earlier RTL versions
of the same day placed at -0.30, -0.28 and -0.45 ns, the first two limited
by the accumulate loop.

3. Placement figures
====================

.. table:: Placed partition

   ========================================  ====================
   Figure                                    Value
   ========================================  ====================
   Die                                       1,667.04 x 1,183.14 um
   Utilization (report_design_area)          51%
   Cells, macros aside                       26,549
   Repair buffers, ports included            3,352
   Scan chains                               8 of 403 to 404 flops
   Worst hold slack (ideal clock)            -0.49 ns
   ========================================  ====================

The stages took 24 s (synthesis), 2 s (floorplan), 1 s (scan swap), 1 s
(grid), 32 s (global placement and stitching) and 16 s (repair and
detailed placement) at four threads.

4. Not checked
==============

Hold is not repaired before the clock tree. The worst hold paths end at the
macros' data inputs, as the plan expects. No timing repair runs at this
stage, so the figures show the netlist as synthesised.
