=========================================
Partition: first synthesis and outline
=========================================

This run synthesised the full ``corr_part`` RTL for the first time and set
the partition's outline from it. Synthesis maps with the slow corner's
Liberty and an ABC script that maps for delay at 8,330 ps. Every flop is
counted as its scan twin, since all of them are swapped before the power
grid.

1. Synthesis
============

The table gives the synthesised netlist of two RTL versions of the same
day. ABC's buffers are removed at the floorplan and are not counted.

.. table:: Synthesised partition

   =====================================  ============  ============
   Figure                                 First run     Latest run
   =====================================  ============  ============
   Cells                                  22,767        21,689
   Cells without buffers and ties         20,269        19,100
   Flops                                  3,278         3,226
   Clock gates (``sg13g2_slgcp_1``)       82            82
   Cell area                              371,172 um2   358,744 um2
   Synthesis time                         28 s          22 s
   =====================================  ============  ============

The count is 12% over the specification's estimate of 17,000 cells and well
inside its ceiling. Every flop has a reset pin, so the floorplan stage
gives each one its own tie cell (3,455 ``sg13g2_tiehi`` in the latest run),
which adds 29,000 um2.

2. Outline
==========

Utilization is cells and macros over the core, as report_design_area gives
it. The cell area is that of the floorplan's netlist with scan flops, plus
15% for the clock tree and repair buffers and three
``sg13g2_dlygate4sd3_1`` on each of 250 macro inputs for hold. The width is
the bottom macro row (784.48 plus 702.83 um), one 10 um halo and a 160 um
neck, so the height follows from the area.

.. code-block:: text

   Outline of corr_part
     flops (all become scan flops)                    3226
     cells after synthesis                          364362 um2
     cells with scan flops                          411188 um2
     clock, repair allowance                         61678 um2
     hold cells at macro inputs                      12247 um2
     macros                                         546574 um2
     core at 53%                                   1946581 um2
     core                                          1657.44 x 1175.58 um
     die                                           1667.04 x 1183.14 um

The first run gave a core of 1,657.44 by 1,198.26 um. Both are taller than
the planned 1,020 um, because the cells take about 410,000 um2 with scan
where the plan counted about 370,000 um2 before buffers, and the tie cells
come on top. The outline follows the synthesis until the RTL is frozen.

3. Outline for the die's aspect ratio
=====================================

With the partition at 1,667 by 1,183 um the top die came out 3,413 by
2,593 um, 1.32:1, where the requirements ask for a rectangle of about
1.6:1. The partition is now widened at the same core area, so the die,
two partitions across with the 38.4 um channel and 20.16 um edge margins,
and two high with the band of about 184 um, comes to 1.58:1. The width w
solves 2w^2 + kw - 2RA = 0 for the ratio R and the core area A, with k
from the top's margins, channel and band. The floorplan stage prints the
derivation.

.. code-block:: text

   core at 53%                                   1948384 um2
   top overhead across                             97.92 um
   top overhead up                                239.44 um
   core width for a 1.58:1 die                   1826.05 um
   bottom macro row and neck                     1667.31 um
   core                                          1826.40 x 1069.74 um
   die                                           1836.00 x 1077.30 um
   top die, estimate                             3750.72 x 2378.92 um, 1.577:1

The accumulators stay flush with the core's corners and the phase table
stands one 10 um halo east of the bottom accumulator, so the extra width
goes into the gap of the top row and into the neck. The two bottom macros
first abutted (0.32 um apart), and the kit's deck found NW.b1 and NBL.d
markers between their wells (x = 789.3 to 789.6 um), so they are now one
halo apart.

The table compares the two outlines. The figures of the widened outline
are those of the netlist after the RTL change that moved the rotation's
rounding, 365,193 um2 of cells before scan.

.. table:: Partition outline

   ===================================  ======================  ======================
   Figure                               Height-grown outline    Widened outline
   ===================================  ======================  ======================
   Partition die (um)                   1,667.04 x 1,190.70     1,836.00 x 1,077.30
   Core area (um2)                      1,960,984               1,953,773
   Top die, estimate (um)               3,412.80 x 2,593.08     3,750.72 x 2,378.92
   Top die ratio                        1.32:1                  1.58:1
   Gap between top accumulators (um)    87.8                    257.1
   Gap between bottom macros (um)       0.3                     10.4
   Neck east of the phase table (um)    169.8                   328.7
   Pin span (um)                        150                     300
   ===================================  ======================  ======================

4. Pin span
===========

The first global route of the widened partition, with the pins still in
150 um, overflowed in the neck alone (1,788 gcell overflows, 1,044 of them
on Metal4, all within x 1,500 to 1,900 um and y 0 to 200 um). The 358
signals leave the bottom edge upright on Metal2 and Metal4, and with
Metal2 derated to 35% for pin access a 150 um span offers only about 360
upright tracks. The pins now spread over 300 um, and the same global route
had no overflow and took 11 s instead of 4.5 min.

.. code-block:: text

   Pins in 150 um:  Total   1029540   250072   24.29%   16 / 15 / 1788
   Pins in 300 um:  Total   1029846   230418   22.37%    0 /  0 /    0

The placed worst setup slack at the slow corner is -0.23 ns (TNS
-2.72 ns), on the accumulate loop, with the functional SDC holding
``scan_en`` at 0 and a placement density of 0.50 (the routing record
gives the reason).

5. Not checked
==============

The hold allowance is the plan's estimate of 250 inputs, not a count from
a hold repair, and the 15% allowance is taken from earlier IHP blocks. The
routed utilization will show whether either is short.
