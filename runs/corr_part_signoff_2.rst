==================================================
Partition: sign-off of the repaired, rerouted run
==================================================

The whole ``signoff run`` was made on 2026-12-23 from 21:56 to 22:32 on
the database of run R6 of the routing record (``6_final.odb``,
``6_final.gds`` and ``1_synth.v``), at commit 629e481 with the flow changes
that the same record describes on top of it. Against the first sign-off,
hold and DRC now pass, and one setup endpoint and one slew pin remain.

1. Verdict
==========

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 97 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_accum.g_macro[2].u_sram.u_macro/A_DIN[2]
              0.6875 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_accum.g_macro[2].u_sram.u_macro/A_DIN[2]
              0.6875 ns (at most 0.5952)
   FAIL  slack        29 of 32 items passed, 100 s
         fail setup/func/slow_1p08V_125C: -0.02759 ns (at least 0), u_rotate.cosine[16]$_DFF_P_/Q
              to u_rotate.rotated[95]$_DFF_P_/D; 1 of 6814 endpoints miss
   OPEN  mutants      1 of 2 items passed, 276 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  drc          3 of 6 items passed, 1231 s
         fail pending/rule/NBL.d: nothing fails under the pending row corr_part:drc:rule/NBL.d: remove the row
         fail pending/rule/NW.b1: nothing fails under the pending row corr_part:drc:rule/NW.b1: remove the row
         fail pending/rule/M2.b: nothing fails under the pending row corr_part:drc:rule/M2.b: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL corr_part (not signed off): 24 passed; failed: drc, slack; open: mutants, electrical, record

The slack check also failed on the two hold rows of the first sign-off,
under which nothing failed any more. Those rows and the three DRC rows are
removed from ``signoff/pending``, and the setup and slew rows now give the
figures above. With that list, ``--only slack,electrical`` reads OPEN for
both. Every other check passed, among them placement, routing (0 router
violations), antenna, grid, ir, lvs, equiv, rtl, gatesim, clocks and sdc.

2. Figures
==========

The table compares the main figures with the first sign-off.

.. table:: Routed partition at sign-off

   ===========================  =================  =================
   Figure                       First sign-off     This run
   ===========================  =================  =================
   Setup slack, slow            -0.087 ns          -0.028 ns
   Setup endpoints failing      9                  1
   Hold slack, fast             -0.030 ns          +0.026 ns
   DRC markers                  6                  0
   Slew and capacitance pins    5                  1
   Clock latency (mean, slow)   2.42 ns            2.33 ns
   Clock skew                   0.68 ns            0.59 ns
   Utilization                  54.5%              54.3%
   Cell area                    519,024 um2        514,997 um2
   Wire length                  1,718,896 um       1,731,309 um
   Power (workload)             23.4 mW            23.7 mW
   Static IR drop               0.10%              0.08% (0.92 mV)
   ===========================  =================  =================

3. Open items
=============

The setup miss is one rotation path, which the last repair on extracted
parasitics had brought to +0.05 ns before the reroute took it back. The
slew miss is the ``A_DIN[2]`` pin of the bottom accumulator, driven by an
``sg13g2_mux2_1`` that also feeds ``last_word[130]``. Both want one more
repair round on this database, with the macro input's tighter limit in
mind. The mutant survivors and the missing row of ``runs/signoff.csv`` are
unchanged from the first sign-off. The floorplan script on the routed
database reads 54.3% placed against the planned 53.8% and stands in
``signoff/pending`` as ``check_part_final``.
