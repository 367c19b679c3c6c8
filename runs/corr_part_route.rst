=================================================
Partition: clock tree, routing and timing repair
=================================================

These runs took the widened ``corr_part`` (1,836.00 x 1,077.30 um) from
placement through the clock tree, routing, fill and GDS. Timing is with
5% OCV and 0.25 ns of setup uncertainty. After routing it uses parasitics
extracted with the kit's rules, with capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one as sign-off does. OpenROAD ran at
four threads, detailed routing at eight.

1. Clock tree
=============

The tree is built at the slow corner alone, with leaf clusters of at most
8 sinks, a buffer every 100 um on the trunk and ``sg13g2_buf_4`` to
``sg13g2_buf_16`` (the builder chose ``sg13g2_buf_16`` throughout). With
both corners loaded the builder stopped on its dummy load cell.

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_8.

The builder balances the five macro clock pins to the registers' mean
latency with chains of delay buffers, which clocked every macro 0.15 to
0.22 ns after the earliest flop that captures its read data. The stage
now moves each such pin up its own chain until it arrives 0.10 ns ahead of
those flops, and removes the buffers left without a load.

.. code-block:: text

   u_accum.g_macro[0].u_sram.u_macro/A_CLK           4 levels up, 2.750 to 2.350 ns, target 2.443 ns
   u_phase.u_table.u_macro/A_CLK                     3 levels up, 2.865 to 2.573 ns, target 2.613 ns

The table gives the insertion delay from the ``clk`` pin of the final
database, late rising edge at the slow corner, extracted.

.. table:: Partition insertion delay, final database

   ==================  ======  ========  ========  ========  ========
   Sinks               Count   Min (ns)  Max (ns)  Mean      Spread
   ==================  ======  ========  ========  ========  ========
   Flops               3,226   2.114     2.732     2.443     0.617
   Macro clock pins    5       2.135     2.625     2.280     0.490
   All sinks           3,231   2.114     2.732     2.442     0.617
   ==================  ======  ========  ========  ========  ========

The following table compares each macro's read clock with the earliest flop
that captures its data. The phase table's write clock ``B_CLK`` (2.625 ns)
launches no read data.

.. table:: Macro clock pins against their capturing flops, final database

   ==========================================  =========  =========  ========
   Clock pin                                   Macro      Flop min   Margin
   ==========================================  =========  =========  ========
   ``u_accum.g_macro[0]`` ``A_CLK``            2.138      2.314      0.176
   ``u_accum.g_macro[1]`` ``A_CLK``            2.135      2.305      0.170
   ``u_accum.g_macro[2]`` ``A_CLK``            2.192      2.325      0.133
   ``u_phase.u_table`` ``A_CLK``               2.312      2.475      0.162
   ==========================================  =========  =========  ========

2. Neck overflow
================

The first global route of the widened partition overflowed in the neck,
which the outline record describes, and was fixed by spreading the pins
over 300 um. Two later runs overflowed there again, each time after hold
cells had been added next to the pins. The flops' clock arrivals spread
over 0.6 ns, so a pin register clocked later than the mean arrival needs
delay cells on its input (minimum budget 0 ns), and with a placement density of
0.62 the bottom 100 um of the neck was 59% full before repair and 75%
after it.

.. code-block:: text

   Metal4          304054         43588           14.34%             0 /  5 / 175
   Total          1025021        242456           23.65%            10 /  8 / 364
   [ERROR GRT-0116] Global routing finished with congestion.

The placement density is now 0.50 (cells take about 28% of the free
core), so the neck is placed looser. Global route then had no overflow in
3 s, and the reroute after the last repair had none either. A region
adjustment over the neck made things worse (1,196 overflows with an
adjustment of 0 on every layer there), so none is used.

Repair at global route was also dropped. Its incremental reroute spent
fourteen minutes on overflow, hold at the fast corner read 0.14 ns better
there than once extracted, and the setup repair stopped at -0.09 ns. The
last repair now runs on the extracted parasitics of the routed database,
removes every signal wire and routes the placement again. An incremental
global route on the loaded database crashed the resizer or ran for over
ten minutes, so the reroute is a full one.

3. Results
==========

The table gives one row for each run. WNS and TNS are setup at the slow
corner, hold is the worst of both corners and modes, DRC is the router's
count, and area is report_design_area without fill.

.. table:: Partition runs, widened outline

   ===  ===================================  ==============  ========  ========  =========  ========  =====  ==========  =========
   Run  Change                               Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Time (s)
   ===  ===================================  ==============  ========  ========  =========  ========  =====  ==========  =========
   R1   Pins in 150 um                       global route    -0.35     -9.70     -          1,788     -      -           -
   R2   Pins over 300 um                     final           -0.345    -4.52     -0.076     0         0      1,062,105   856
   R3   Repair at global route               final           -0.087    -0.39     -0.032     0         0      1,065,597   1,723
   R4   Hold margin 0.15 after the tree,     global route    -0.02     -0.04     +0.147     364       -      -           238
        bottom macros apart
   R5   Density 0.50, repair on extracted    final           -0.011    -0.011    +0.010     0         0      1,061,462   1,210
        parasitics
   R6   Slew and capacitance margins in      final           -0.028    -0.028    +0.026     0         0      1,061,571   1,416
        that repair
   ===  ===================================  ==============  ========  ========  =========  ========  =====  ==========  =========

The time is that of routing, repair and finishing. R1 was stopped during
its global route after 25 minutes, and its slack is the placed one. R4
stopped at global route with GRT-0116, and its slack is the one after the
tree. R6 is the database that
was signed off. Its stages took 31 s (synthesis), 2, 1 and 1 s (floorplan,
scan, grid), 41 s (global placement), 26 s (placement), 46 s (tree), 45 s
(repair), 491 s (route), 7 s (extraction), 870 s (repair and reroute),
44 s (fill and extraction) and 4 s (GDS). Its last repair added 187 hold
cells and 5 buffers, and the database holds 895 ``sg13g2_dlygate4sd3_1``
where the outline allowed for 750.

.. code-block:: text

   Slack with extracted parasitics (ns)
   shift    slow   setup    9.981  tns      0.000  failing     0   hold    0.152
   shift    fast   setup   11.063  tns      0.000  failing     0   hold    0.026
   func     slow   setup   -0.028  tns     -0.028  failing     1   hold    0.153
   func     fast   setup    1.553  tns      0.000  failing     0   hold    0.026

4. Not checked
==============

The last setup miss (-0.028 ns, ``u_rotate.cosine[16]`` to
``u_rotate.rotated[95]``) and one slew pin at an accumulator macro input
(``A_DIN[2]``, 0.69 ns against 0.60) were left for the next repair. The
routed utilization is 54%, one point over the plan, because of the hold
cells and the clock tree's 1,316 ``sg13g2_buf_16`` (58,779 um2). The
partition's flop spread of 0.62 ns takes most of the 0.7 ns skew that the
two levels share, and reducing it is left open.
