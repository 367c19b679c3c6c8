==========================================
Top level placement: scan enable timing
==========================================

The first placements of ``tororo_corr`` failed setup on one net, the scan
enable. In functional mode ``scan_en`` is left free, so its paths to 3,222
scan inputs, 29 clock gates and the four partitions' ``scan_en`` pins are
timed at 8.33 ns.

1. Input budget
===============

With an input delay of 4.15 ns, the value that the partition gives its own
``scan_en`` pin, placement ended far off. The partitions stood in as an
abstract drawn from the port list of *Tororo-CORR interface*, section 8,
and the planned outline of 1,700 by 1,020 um.

.. code-block:: text

   worst slack max -1.70
   tns max -734.89
   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_merge.serial_word[385]$_DFF_P_
        1    0.173    1.087    0.805    5.331 ^ fanout4294/X (sg13g2_buf_1)

The enable must still cross the band from the west pin and reach the
partitions' pins by their own budget of 4.15 ns, so an arrival of 4.15 ns
at the top's pin leaves nothing for that route. The top's budget for
``scan_en`` is now 2.0 ns, which places the test controller's register near
the pin. The functional SDC and the top's sign-off configuration carry the
new figure.

2. Partition pins
=================

With the abstract of the placed partition, the enable missed again, now at
the partitions' pins. Their timing view asks for the enable 3.0 ns before
the clock edge, and repair_design had built the net as one fanout tree of
``sg13g2_buf_1`` cells, with the partition pins among its leaves.

.. code-block:: text

   worst slack max -1.12
   tns max -4.14
   Endpoint: u_part1 (rising edge-triggered flip-flop clocked by core_clk)
        8    0.083    0.527    0.608    5.295 ^ fanout4181/X (sg13g2_buf_1)
                            -3.009    5.071   library setup time

The top's placement stage now runs ``repair_timing -setup`` after
repair_design. It repaired the 26 failing endpoints with five larger cells
and two fewer buffers, in two seconds.

3. Results
==========

The table gives the slow-corner figures after placement, with ideal clocks
and parasitics estimated from placement.

.. table:: Scan enable fixes

   ==========================================  ==========  ==========  =========
   Run                                         WNS (ns)    TNS (ns)    Hold (ns)
   ==========================================  ==========  ==========  =========
   Budget 4.15 ns, provisional abstract        -1.70       -734.89     0.06
   Budget 2.0 ns, provisional abstract         +0.13       0.00        -0.01
   Budget 2.0 ns, placed partition's abstract  -1.12       -4.14       0.06
   Setup repair at placement                   +0.11       0.00        0.06
   ==========================================  ==========  ==========  =========

The paths left nearest to failing start at ``out_ready``, whose 4.9 ns
budget leaves 2.8 ns to enable the 64 output registers. Hold is not
repaired before the clock tree, and the partition's abstract comes from its
placed database with ideal clocks, so these figures are estimates.
