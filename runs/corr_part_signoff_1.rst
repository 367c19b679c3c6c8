==============================================
Partition: first routed database and sign-off
==============================================

The widened partition (1,836.0 x 1,077.3 um, chosen so that the top die
comes to about 1.58:1) was taken through the clock tree, routing, fill and
GDS, and the whole ``signoff run`` was made on that database on
2026-12-23, from a copy of ``6_final.odb``, ``6_final.gds`` and
``1_synth.v`` (the flow scripts as they stood at 18:12; the commit that
holds this record also holds later edits to the routing and ECO stages).

1. Verdict
==========

.. code-block:: text

   FAIL  electrical   9 of 19 items passed
   FAIL  slack        27 of 30 items passed
         fail setup/func/slow_1p08V_125C: -0.086716 ns, u_accum.take_last$_DFF_P_/Q
              to u_accum.acc_word[149]$_DFF_P_/D; 9 of 6814 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.030323 ns, smp_data[42] to
              sample_data[42]$_DFF_P_/D; 68 of 6814 endpoints miss
   FAIL  drc          3 of 6 items passed
         fail rule/M2.b: 1, rule/NBL.d: 4, rule/NW.b1: 1
   FAIL  mutants      25 of 30 caught (at least 85%), control 90%
   ERROR record       runs/signoff.csv has no row for corr_part
   SIGNOFF FAIL corr_part: 24 passed; failed: mutants, drc, slack, electrical, record

Every other check passed, among them equiv, rtl, structure, crossings,
gatesim (24 runs), placement, macros, grid, routing (0 router
violations), antenna, parasitics, corners, clocks, sdc, constrained,
exceptions, power, ir and lvs.

2. Figures
==========

The table lists the main figures of the run.

.. table:: Routed partition

   ===========================  =================
   Figure                       Value
   ===========================  =================
   Setup slack, slow            -0.087 ns
   Hold slack, fast             -0.030 ns
   Clock latency (mean)         2.42 ns
   Clock skew                   0.68 ns
   Utilization                  54.5%
   Cell area                    519,024 um2
   Wire length                  1,718,896 um
   Power (workload)             23.4 mW
   Static IR drop               0.10% (1.23 mV)
   Synthesized cells            22,185 (19,514 logic)
   ===========================  =================

3. Diagnosis
============

The setup misses are in the accumulate loop, whose start-source select is
registered a cycle early; the nine endpoints are within 0.09 ns and are
left to a resizing ECO on the routed database. The hold misses are the
``smp_data`` inputs, which go straight into their registers at the pins
with a minimum input delay of 0 ns, while the partition's clock arrives
about 1.1 ns late at the fast corner; they need delay cells at the ports.
The NBL.d and NW.b1 markers all lie on x = 789.44 um, where standard cells
stand next to the east side of the west top accumulator macro: the halo at
the macro's sides must grow. The mutant survivors are listed in
``signoff/pending``; none changes what the ports show.
