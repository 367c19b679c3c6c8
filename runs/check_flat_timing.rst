=========================
Check: flat timing
=========================

OpenSTA times the top with all four partition instances linked as the
partition's own netlist, never its Liberty view, so every path through a
partition pin is timed cell by cell. Each session loads one corner: the
kit's slow or fast cell and SRAM Liberty, the top's ``func`` SDC with its
5% derates, the top's parasitics, and the partition's parasitics read once
for each instance (``read_spef -path u_partN``). The clocks are propagated
once both levels have a tree.

The netlists are written from the databases by ``write_views.tcl``, and
before routing the parasitics are estimated from placement there. Where
the flow has written a level's own extraction (``build/LEVEL/STAGE_CORNER.spef``),
that file is read instead, as on the final databases. The timing netlist
keeps the antenna diodes, since the extracted nets reach their pins.

Each partition port is then compared with the partition's budget, read
from its own SDC (inputs at 5.83 ns, ``scan_en`` at 4.15 ns, outputs needing
5.0 ns, all minimum delays 0), against the mean clock arrival at that
instance's registers. An input is judged where it enters the partition's
first cell, and an output by what the top spends after the pin.

The check is run by ``make check-flat`` (``CHECK_STAGE``, 3_place by
default). It fails on a missing file, a net with loads and no parasitics, a
negative WNS, a port worse than its budget, or a port left untimed.

1. Results
==========

The table gives the figures of every stage measured. The 3_place
databases have no clock tree, so their clocks are ideal and their budget
reference is the clock edge.

.. table:: Flat timing (3_place and 4_cts estimated from placement, 6_final extracted)

   ========  =====  ======  =========  ==========  ========  ==========  ===============
   Stage     Top    Corner  Setup WNS  Setup TNS   Hold WNS  Hold TNS    Ports over
             run            (ns)       (ns)        (ns)      (ns)        budget
   ========  =====  ======  =========  ==========  ========  ==========  ===============
   3_place   -      slow    -0.348     -38.79      -0.631    -239.20     0 of 2,848
   3_place   -      fast    +1.916     0.00        -0.418    -136.72     0 of 2,848
   4_cts     -      slow    -1.404     -88.94      -1.397    -390.66     604 of 2,848
   4_cts     -      fast    +1.211     0.00        -0.591    -187.39     604 of 2,848
   6_final   T6     slow    -0.293     -3.28       +0.048    0.00        5 of 2,848
   6_final   T6     fast    +1.924     0.00        -0.092    -0.33       79 of 2,848
   6_final   T10b   slow    -0.011     -0.015      +0.151    0.00        12 of 2,848
   6_final   T10b   fast    +1.895     0.00        -0.012    -0.025      124 of 2,848
   6_final   T14    slow    +0.050     0.00        +0.198    0.00        0 of 2,848
   6_final   T14    fast    +1.994     0.00        +0.016    0.00        0 of 2,848
   ========  =====  ======  =========  ==========  ========  ==========  ===============

The first two 6_final rows are extracted (partition run P12, top run T6). Their
worst setup path is the top's own ``blanked_count`` counter, as in the
top's sign-off run, and the worst hold path ends at ``scan_out[29]``
(-0.092 ns flat, -0.026 ns through the partition's view). Of the 79 port
checks over budget at the fast corner, the worst are the scan inputs of
``u_part1`` (-0.053 ns), which the view-based timing of the top does not
see. The check fails, and the misses are listed as pending.

The last two rows are the final top of run T10b (resizing and hold
stages, antenna values in the partition's abstract) on the same
partition. Setup fell from -0.293 to -0.011 ns and hold from -0.092 to
-0.012 ns; sign-off, through the partitions' views, reads +0.119 and
+0.036 ns on that database. More port checks miss the budget at the fast
corner (124, by up to 0.058 ns: 24 on ``u_part2``, mostly ``cfg_data``,
and 9 ``scan_in`` pins of ``u_part1`` among them), since the hold stage
closes hold against the views, which are not bounded by the budget. The
check prints no worst path, so the endpoints of the two WNS figures were
not read. It still fails, and stays listed as pending.

The T14 rows are functional mode on the final databases of the Release
1.0 ``make signoff`` (top run T14, partition run P15), where the top closes
against the partitions' budget views and, on its routed database, against
the outputs' minimum budgets (*Top level: placement, clock tree and
routing*, sections 13 to 16 for runs T12 to T14). Every port check meets
its budget, maximum and minimum, in both modes at both corners; in shift
mode the worst setup is +14.349 ns and hold +0.015 ns, with 0 of 2,856
port checks over. The worst paths printed:

.. code-block:: text

   flat_timing: setup  func  slow   worst    0.050 ns  from u_part0/u_rotate.g_multiply[0].s[1]$_DFF_P_/Q  to u_part0/u_rotate.rotated[15]$_DFF_P_/D
   flat_timing: hold   func  fast   worst    0.016 ns  from out_data[63]$_DFFE_PP_/Q  to out_data[63]
   flat_timing: budget func  slow   2848 port checks, 0 worse than budget, 0 untimed
   flat_timing: budget func  fast   2848 port checks, 0 worse than budget, 0 untimed

The worst group margins of each instance are tabled in the partition
budget document (*Tororo-CORR partition port budget*). The check passes.

At 3_place the worst setup path is the partition's accumulate loop
(``u_accum.take_acc`` to ``u_accum.acc_word[96]``), and the worst hold path
ends at the phase table's inputs, which are not repaired before the tree.

2. Partition clock latency at 4_cts
===================================

At 4_cts the partitions' registers are clocked about 1.8 ns after the
top's. The top taps each partition at about 4.5 ns, and the partition's own
tree adds 2.3 ns, of which 1.4 ns are thirteen ``delaybuf_*_core_clk``
buffers:

.. code-block:: text

   mean clock arrival at the partitions' registers (ns): u_part0 6.467 u_part1 6.490 u_part2 6.453 u_part3 6.497
     4.462 ^ clock_tap_u_part3/X (sg13g2_buf_8)
     4.629 ^ u_part3/delaybuf_75_core_clk/X (sg13g2_buf_16)
     5.969 ^ u_part3/clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
     6.758 ^ u_part3/sample_data[61]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    -1.397   slack (VIOLATED)

Every one of the 604 ports over budget is an input's minimum delay: the
top's registers launch 1.6 ns ahead of the partition's mean, against a
budget of 0. The setup misses are all on top ports. In the flat session
the top SDC's ``at_mean_arrival`` takes its reference near the flat mean of
6.5 ns, which the partitions' registers dominate, while the top's own
registers sit at 4.65 to 4.94 ns. Register to register, setup passes by
0.011 ns at the slow corner.

The top's 4_cts database (15:44) is older than the partition's (15:58), so
the top's tree may have been built for an earlier partition latency.

3. Seen to fail
===============

A copy of the partition's SDC with an input budget of 2.0 ns, named by
``PART_SDC``, lists the ports that the tighter budget no longer covers:

.. code-block:: text

   sed 's/^set input_arrival   5.83/set input_arrival   2.00/' flow/sdc/corr_part_func.sdc \
       > build/checks/flat_bad/corr_part_func.sdc
   env STAGE=3_place CORNER=slow PART_SDC=build/checks/flat_bad/corr_part_func.sdc \
       sta -no_init -exit tests/flat_timing.tcl

   flat_timing: budget slow   2848 port checks, 46 worse than budget, 0 untimed
   flat_timing:   u_part1/rst_n                  max flat   2.631 budget   2.000 margin  -0.631

A stage without views fails at once:

.. code-block:: text

   flat_timing: FAIL build/checks/views/corr_part_4_cts.v is missing or empty

The top's hand-built clock trunk names each buffer and its output net
alike, and OpenSTA then read the SPEF's internal nodes (``clock_trunk_0:0``)
as pins and dropped them. The check stopped with ``FAIL 1185 driven nets
have no parasitics``. ``write_views.tcl`` now renames such nets in its own
session before it writes the netlist and the SPEF.

4. Both modes, worst paths and ports by group
=============================================

The check now takes ``MODE`` (func or shift) and runs one session a mode
and corner, four in all under ``make check-flat``. It prints the worst setup
and hold path and, for each instance, the worst port of each pin group
against its budget. An input arrival that no clock launched counts as none,
so a port that is neither held nor given an input delay is reported
untimed and fails the check; a copy of the top's shift SDC without the
enable's input delay gave ``untimed u_part0/scan_en max (not held, and no
clocked arrival)`` for all eight cases.

On the final databases of runs T10b and P12, with the SDC of that time, both
modes read the same as before (func slow setup -0.011 ns, fast hold
-0.012 ns, 12 and 124 port checks over budget). The worst groups were
``u_part2`` ``cfg_data`` at -0.039 ns (slow) and -0.058 ns (fast) and
``u_part2`` ``smp_data`` at -0.053 ns (fast). With the committed SDC
(95 fF output load, ``scan_en`` free in shift) on the same databases:

.. code-block:: text

   func  slow   setup -0.034 (out_data[59] register to port)   12 port checks over
   func  fast   hold  +0.042                                   124 port checks over
   shift slow   setup 10.542 (scan_en to u_part1/u_accum.u_write_gate.u_cell/SCE)   16 over
   shift fast   hold  +0.042                                   124 port checks over

``scan_en`` reached the four partitions 0.632 to 1.097 ns after their 20 ns
budget at the slow corner, because those databases were built while it was
held. These readings were made before the top was rebuilt on them.

5. Not checked
==============

The fast corner is held to the same budget figures as the slow one.
