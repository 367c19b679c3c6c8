=====================================================================
Partition: clock tree balanced for the skew through both levels
=====================================================================

Run P14 rebuilt ``corr_part`` from its floorplan stage with two changes to
the clock tree stage. The outline, pins, diodes and constraints are those
of run P13. The figures come from the flow of commit 5be6a51.

1. Cause
========

The clock tree check of the top (run T11, on partition P13) read 0.759 ns
of skew against 0.7 ns, and the latest sink 0.092 ns past the window.
Almost all of it came from inside the partition. Its final clock report
read:

.. code-block:: text

   sinks                     count       min       max      mean    spread
   flops                      3226     2.199     2.954     2.609     0.755
   macro clock pins              5     2.184     2.747     2.419     0.562
   all sinks                  3231     2.184     2.954     2.608     0.770

Each register's clock path was traced back to the ``clk`` pin on the final
database, extracted, at the slow corner (a diagnostic session, not a flow
stage). The arrivals fell into two groups, about 1,730 flops from 2.20 to
2.55 ns and about 1,500 from 2.65 to 2.95 ns. The latest were the
``u_gate`` offset registers, behind an ``sg13g2_slgcp_1`` clock gate that
sits below eleven ``sg13g2_buf_16`` delay buffers of fanout one; the
earliest were the ``u_accum`` head and tail words, behind a gate high in
the tree:

.. code-block:: text

   2.199 u_accum.head_word[42]   ... slgcp_1@1.304 buf_16@1.079 buf_16@0.894 buf_16@0.760 buf_16@0.635 clk
   2.954 u_gate.g_offset[11].pair_offset[12]  buf_16@2.949 buf_16@2.814 slgcp_1@2.611 buf_16@2.321 ...

Two causes were read from this:

- The tree builder estimates clock wire at the platform's 2.49 ohm/um,
  while the routed tree lay mostly on Metal3 (100 of 205 mm of clock wire
  in run P13, 1.54 ohm/um) and the rest on Metal2, Metal4 and Metal5. Long
  branches, such as the one to the head words, were estimated slow and
  came out faster once extracted: the tree stage had read 0.573 ns of
  spread among the flops (2.380 to 2.953 ns), and the final database read
  0.755 ns, the earliest flops having moved by 0.18 ns and the latest not
  at all.
- The builder balances a branch behind a clock gate coarsely, and the
  ``u_gate`` branches came out late already at the tree stage.

2. Changes
==========

- Clock wires are estimated with Metal3's resistance and capacitance
  (``clock_wire_layer`` in the partition's settings).
- After the macro clock pins have been moved ahead of their capturing
  flops, the tree stage takes delay buffers out of the late branches while
  the latest sink arrives more than 0.45 ns after the earliest
  (``clock_spread_target``). From the latest sink it walks up to the first
  buffer whose driver drives that buffer alone, and takes it out if no
  sink below it would then arrive before the earliest sink. A removal that
  leaves the latest sink no earlier is undone, and the walk stops there.

The tree stage printed:

.. code-block:: text

   late branches: clkbuf_3_5_1_u_accum.acc_clk out (0.177 ns), 5 loads, u_accum.acc_addr[4]$_DFF_P_/CLK from 2.838 to 2.781 ns, earliest 2.335 ns
   late branches: clkbuf_3_5_1_u_accum.tail_clk kept, u_accum.tail_addr[0]$_DFF_P_/CLK would arrive at 2.831 ns, not before 2.812 ns
   late branches: 1 buffers out, sinks from 2.335 to 2.812 ns, spread 0.477 ns (target 0.45)

Most of the gain came from the wire estimate: the tree as built read 0.481
ns of spread among the flops before any buffer was taken out. The walk
stopped at the tail address registers, which have no removable buffer
that helps, so the target of 0.45 ns was not reached.

3. Results
==========

The table compares the insertion delay from the ``clk`` pin at the slow
corner, late rising edge, in runs P13 and P14.

.. table:: Partition insertion delay, runs P13 and P14

   ===========================  ==============  ==============
   Stage, sinks                 P13 (ns)        P14 (ns)
   ===========================  ==============  ==============
   Tree stage, all sinks        2.358 to 2.953  2.335 to 2.884
   Tree stage, spread           0.595           0.550
   Final, flops                 2.199 to 2.954  2.173 to 2.809
   Final, macro clock pins      2.184 to 2.747  2.149 to 2.623
   Final, spread of all sinks   0.770           0.660
   ===========================  ==============  ==============

Extraction still reads the earliest sinks about 0.19 ns earlier than the
tree stage estimated, so the final spread is 0.11 ns wider than at the
tree stage. Every macro clock pin stays ahead of the flops that capture
its read data (margins 0.083 to 0.221 ns).

The routed partition is 53% utilized (own check ``utilization_routed``
52.9%), with 1,296 clock buffers (1,316 in run P13). The flow's final
report reads setup +0.040 ns (slow, functional) and hold +0.024 ns (fast,
shift). The whole ``signoff run --record`` on run P14 printed:

.. code-block:: text

   figures: ... die_area_um2=2.034e+06 ... power_mw=23.515 period_ns=8.33 setup_slack_ns=0.039705 hold_slack_ns=0.056456 ...
   SIGNOFF OPEN corr_part (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw is the only open item, as in run P13. The views of run
P14 also carry the budget copies that the top closes against (see the top
level's route record, section 13).
