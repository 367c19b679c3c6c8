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

3. Not checked
==============

The hold allowance is the plan's estimate of 250 inputs, not a count from
a hold repair, and the 15% allowance is taken from earlier IHP blocks. The
routed utilization will show whether either is short.
