==============================
Check: scan shift simulation
==============================

The stitched chains are flushed in shift mode on netlists written from the
placed databases (``write_views.tcl``, OpenROAD's write_verilog without
fill, decap and antenna cells). ``scan_en`` is 1 and the clock period is
40 ns. Each chain gets its own 64-bit pattern, which starts 1, 0, 0, 1, 1
and goes on from a generator seeded by the chain's index, so two chains
that are crossed also fail. Each ``scan_out`` must give its pattern exactly
the chain's length in cycles later, with the lengths taken from the
stitching reports (``build/corr_part/scan_chains.rpt`` and
``build/tororo_corr/scan_chains.rpt``).

Before simulating, the script parses every line of both reports and counts
the scan flops in each netlist. The chains must hold every scan flop, and
each top chain below 32 must thread partition chain ``chain mod 8`` with
that chain's length. The partition runs alone with its 8 chains, and the
top runs with its 34 chains and the partition's netlist in all four
instances. The SRAMs use the kit's models.

The check is run by ``make check-scan`` (``CHECK_STAGE`` selects the
database, 3_place by default).

1. Cell models
==============

The kit's flops and latches switch Q with no delay. Once the tree exists, a
flop behind more buffers or a clock gate is clocked a few delta cycles
after its neighbour and takes the neighbour's new value. The script
therefore simulates a copy of the kit's cell models under ``build/checks/``
in which every Q and Q_N has 0.1 ns of delay. The table shows the effect
on the partition.

.. table:: Partition flush with and without the delay on Q

   ==========  ========================  ========================
   Database    Kit's models              Copy with 0.1 ns on Q
   ==========  ========================  ========================
   3_place     pass                      pass
   4_cts       144 of 512 bits wrong     pass
   ==========  ========================  ========================

2. Results
==========

Both levels pass at every stage run, the final databases (partition run P12, top runs T6 and T10b) among them. The top run takes about 40 s.

.. code-block:: text

   scan_shift: 3226 flops on 8 chains
   SCAN PASS 8 chains, longest 404, 64 bits each
   scan_shift: 3194 top flops and 4 x 3226 partition flops on 34 chains
   SCAN PASS 34 chains, longest 474, 64 bits each

.. table:: Chains flushed

   ===========  ========  ======  =======  =======  =======
   Level        Stage     Chains  Flops    Longest  Result
   ===========  ========  ======  =======  =======  =======
   corr_part    3_place   8       3,226    404      pass
   tororo_corr  3_place   34      16,098   474      pass
   corr_part    4_cts     8       3,226    404      pass
   tororo_corr  4_cts     34      16,098   474      pass
   corr_part    6_final   8       3,226    404      pass
   tororo_corr  6_final   34      16,098   474      pass
   ===========  ========  ======  =======  =======  =======

3. Seen to fail
===============

Copies of the placed netlists under ``build/checks/scan_bad/`` were run
through the same script, named by ``PART_NETLIST`` or ``TOP_NETLIST``. The
first crosses the partition's chains 3 and 5 at their input buffers:

.. code-block:: text

   sed 's/\.A(scan_in\[3\])/.A(SWAPPED)/; s/\.A(scan_in\[5\])/.A(scan_in[3])/; s/\.A(SWAPPED)/.A(scan_in[5])/' \
       build/checks/views/corr_part_3_place.v > build/checks/scan_bad/corr_part_crossed.v
   PART_NETLIST=build/checks/scan_bad/corr_part_crossed.v tests/scan_shift/run.sh corr_part

   SCAN mismatch chain 5 length 403 bit 7: got 1, expected 0
   SCAN mismatch chain 3 length 404 bit 7: got 0, expected 1
   SCAN FAIL 56 of 512 bits wrong

The second ties the scan input of the last flop of chain 3
(``u_rotate.delay2_data[30]``) to 0, which cuts the chain:

.. code-block:: text

   SCAN mismatch chain 3 length 404 bit 0: got 0, expected 1
   SCAN FAIL 36 of 512 bits wrong

Crossing top chains 10 and 20 the same way gave ``SCAN FAIL 54 of 2176 bits
wrong``.

4. Not checked
==============

Capture mode is not simulated, and the shift is run without timing, so hold
on the chains is left to sign-off's shift mode.
