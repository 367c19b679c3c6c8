========================================
Top level: first floorplan and placement
========================================

This run placed ``tororo_corr`` with the four partitions as the abstract of
the placed ``corr_part`` (its LEF and its slow, typical and fast views,
written from the placed database with ideal clocks). It set the outline,
the pins, the grid and the scan chains of the top, and it is the first run
that the floorplan check and the early sign-off judged.

1. Outline
==========

The partition's outline is 1,667.04 by 1,183.14 um. The top's own cells
take 271,407 um2 with every flop as a scan flop (3,194 flops). With an
allowance of 20% for clock, hold and repair buffers and a band
utilization of 55%, the band across the 3,372.48 um between the edge
margins needs 175.6 um, rounded up to 47 rows (177.66 um). The die follows.

.. table:: Outline

   ==================================  =========================
   Item                                Value
   ==================================  =========================
   Edge margin                         20.16 um
   Channel between partitions          38.40 um (limit 40 um)
   Band, rows                          1,209.60 to 1,387.26 um
   Band, between partition edges       183.84 um
   Die                                 3,412.80 x 2,593.08 um
   ==================================  =========================

The die is 1.32:1, not about 1.55:1, because the partition came out
1,183 um tall where 1,020 um was planned.

2. Pins, grid and chains
========================

The 294 west pins are spread over the band at 0.59 um on average, and the
101 east pins at 1.74 um, alternating between Metal3 and Metal5. ``clk``
is on Metal4 at the middle of the south channel. TopMetal2 straps cross
the whole die at 75.6 um and join each partition's TopMetal1 supply pins
through 330 vias per net.

The partition's chains hold 403 and 404 flops, so each threaded top chain
may take 96 or 97 top flops. The chains came out at most 474 flops long,
with 70 or 71 top flops around each partition chain and 473 or 474 in
chains 32 and 33. With 438 flops per partition chain, near the estimate
of *Tororo-CORR specification*, section 10, 34 chains could not have held
the 3,193 top flops of the first netlist, and the stitching stopped.

.. code-block:: text

   Error: global_place.tcl, 21 scan: 3193 top flops need chains of 506, over 500

3. Results
==========

The table compares this run with the earlier one on the provisional
abstract, drawn from the interface's port list and the planned outline,
with partition chains of 430 flops assumed.

.. table:: Placement results, slow corner, ideal clocks

   ============================  ====================  ====================
   Figure                        Provisional           Placed partition
   ============================  ====================  ====================
   Die (um)                      3,479.04 x 2,264.22   3,412.80 x 2,593.08
   Longest chain                 499                   474
   WNS (ns)                      +0.13                 -0.00
   TNS (ns)                      0.00                  -0.00
   Hold WNS (ns)                 -0.01                 -0.12
   Own cells placed              11,565                11,592
   Band and channel utilization  42.1%                 41.5%
   ============================  ====================  ====================

.. code-block:: text

   built       build/tororo_corr/3_1_gplace.odb in 14 s
   built       build/tororo_corr/3_place.odb in 9 s
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
   worst slack max -0.00
   check_floorplan_top: 40 passed, 0 failed
   PASS  sdc          20 of 20 items passed, 7 s
   PASS  constrained  19 of 19 items passed, 7 s
   PASS  exceptions   3 of 3 items passed, 6 s
   SIGNOFF PARTIAL tororo_corr (not signed off): 4 passed; not applicable: placement

The worst setup path runs from ``out_ready`` (4.9 ns budget) to the enables
of the 64 output registers, at -0.001 ns. The worst hold paths are the
output registers to ``out_data``, which must hold 0.75 ns past the edge
and reach 0.63 ns, to be repaired with the clock tree.

The floorplan check failed as it should on a copy of the database with
``u_part1`` turned to R0, ``rst_n`` moved to the east edge and one scan
input cut (9 failed, exit status 1), and on a missing database.

Not checked here: the clock tree, hold repair, routing, the grid's static
drop against the top's share of 1.5%, and flat timing through the
partitions. The partition's abstract has ideal clocks, so every figure
above that crosses a partition pin is an estimate.
