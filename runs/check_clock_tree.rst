==================================
Check: clock insertion and skew
==================================

The check loads the same flat session as the flat timing check, at the
slow corner with propagated clocks, and measures the rising clock edge at
every register and macro clock pin of both levels (16,118 sinks). A sink's
insertion delay is taken midway between its early and late arrival, so the
5% derates do not count as skew. Every sink must lie between 4.4 and
5.1 ns, the spread over all sinks must be at most 0.7 ns, and each
accumulator macro's clock pin must arrive no later than the registers that
capture its read data. Those registers are found by following every
``A_DOUT`` pin to the first register input, through buffers and delay cells.

The check is run by ``make check-clock`` (``CLOCK_STAGE``, 4_cts by
default). It fails with a plain message when a level has no tree yet, and
``CLOCK_WINDOW="LOW HIGH"`` can narrow the window but not widen it.

1. Results
==========

The 4_cts databases of both levels were measured. The partitions' sinks
arrive about 1.5 ns after the top's, so both the window and the skew are
missed.

.. code-block:: text

   clock_tree: 16118 sinks, insertion min 4.653 max 6.683 mean 6.143 ns, skew 2.030 ns
   clock_tree:   top        3194 sinks, 4.653 to 4.942 ns
   clock_tree:   u_part0    3231 sinks, 6.213 to 6.653 ns
   clock_tree:   u_part3    3231 sinks, 6.243 to 6.683 ns
   clock_tree:   u_part0/u_accum.g_macro[0].u_sram.u_macro     clock 6.220 ns, read registers from 6.373 ns (64)
   clock_tree: FAIL 4_cts slow: insertion delay 4.653 to 6.683 ns is outside 4.40 to 5.10 ns, skew 2.030 ns is over 0.70 ns

The table gives the figures against the specification's limits.

.. table:: Clock tree at 4_cts, slow corner

   ==============================  ===============  ==============
   Figure                          Limit            4_cts
   ==============================  ===============  ==============
   Insertion delay, top sinks      4.4 to 5.1 ns    4.653 to 4.942
   Insertion delay, partitions     4.4 to 5.1 ns    6.200 to 6.683
   Skew over all sinks             0.7 ns           2.030
   Accumulator macro before reads  0 ns or more     0.148 to 0.156
   ==============================  ===============  ==============

Each partition's own tree spans 0.44 ns and clocks its 12 accumulator
macros 0.15 ns ahead of their read registers. The excess lies in the
partition's insertion: the top taps each partition at about 4.5 ns, and
the partition adds 2.3 ns, 1.4 ns of it in a string of delay buffers at its
root (see the run record of the flat timing check). The top's 4_cts
database is older than the partition's, so the two trees were not built
against each other's latency.


1.1 Routed levels
-----------------

On the final databases (partition run P12, top run T6, both extracted by
the flow) the check passes:

.. code-block:: text

   clock_tree: 16118 sinks, insertion min 4.444 max 5.066 mean 4.741 ns, skew 0.622 ns
   clock_tree:   top        3194 sinks, 4.511 to 4.795 ns
   clock_tree:   u_part2    3231 sinks, 4.477 to 5.066 ns
   clock_tree: PASS 6_final slow

Every accumulator macro is clocked 0.126 to 0.168 ns ahead of the
registers that capture its read data. On the final top of run T10b (same
partition) it passes again:

.. code-block:: text

   clock_tree: 16118 sinks, insertion min 4.450 max 5.060 mean 4.739 ns, skew 0.610 ns
   clock_tree:   top        3194 sinks, 4.489 to 4.754 ns
   clock_tree:   u_part2    3231 sinks, 4.471 to 5.060 ns
   clock_tree: PASS 6_final slow

with the macros again 0.126 to 0.168 ns ahead. The partition's own tree spans
0.589 ns of the 0.7 ns limit, and the top's registers sit inside the
partitions' range.

On the final databases of the Release 1.0 ``make signoff`` (top run T14,
partition run P15) it passes:

.. code-block:: text

   clock_tree: 16118 sinks, insertion min 4.436 max 5.092 mean 4.833 ns, skew 0.655 ns
   clock_tree:   top        3194 sinks, 4.696 to 4.947 ns
   clock_tree:   u_part2    3231 sinks, 4.463 to 5.092 ns
   clock_tree: PASS 6_final slow

Runs T12 and T13 failed it by 8 and 43 ps at the early end, and their
causes and the fixes are in the top's record (*Top level: placement, clock
tree and routing*, sections 13 to 16).

.. table:: Clock tree at 6_final, slow corner

   ==============================  ===============  ==============
   Figure                          Limit            6_final
   ==============================  ===============  ==============
   Insertion delay, top sinks      4.4 to 5.1 ns    4.511 to 4.795
   Insertion delay, partitions     4.4 to 5.1 ns    4.444 to 5.066
   Skew over all sinks             0.7 ns           0.622
   Insertion, all sinks (T10b)     4.4 to 5.1 ns    4.450 to 5.060
   Skew over all sinks (T10b)      0.7 ns           0.610
   Insertion, all sinks (T14)      4.4 to 5.1 ns    4.436 to 5.092
   Skew over all sinks (T14)       0.7 ns           0.655
   ==============================  ===============  ==============

2. Seen to fail
===============

On the placed databases, before the trees exist, the check stops:

.. code-block:: text

   make check-clock CLOCK_STAGE=3_place
   clock_tree: FAIL the 3_place databases have no clock tree: the clock port nets drive
       805, 329, 329, 329, 329 cells (top, u_part0 to u_part3). Run on 4_cts or a later stage.

A window wider than the specification's is refused:

.. code-block:: text

   make check-clock CLOCK_STAGE=3_place CLOCK_WINDOW="4.0 5.0"
   clock_tree: FAIL CLOCK_WINDOW 4.0 to 5.0 ns is not inside 4.4 to 5.1 ns

The measurement itself was first run on the placed databases with the
clocks forced to propagate, through a scratch copy of the script. It
reported 30.3 to 57.3 ns with 27.1 ns of skew, and failed as expected.

3. Not checked
==============

Only the slow corner is measured by default (``CLOCK_CORNER=fast`` runs the
other), and the fast corner was not run on the final databases.
