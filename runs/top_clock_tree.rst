============================================
Top level: scan enable, trunk and clock tree
============================================

These runs fixed the functional timing of ``scan_en`` at the top, built the
top's own clock trunk and tree, and repaired timing after it in both modes.
The partitions stood in as the abstract of the first placed outline
(1,667.04 x 1,190.70 um), written with ideal clocks, so every figure that
crosses a partition pin is an estimate.

1. Scan enable in functional mode
=================================

``scan_en`` is static in functional operation. The functional SDC now holds
it at 0 by case analysis, with that reason beside the command, and no longer
gives it an input budget. Shift mode holds it at 1 and times the chains at
40 ns, as before. The partition's own SDC does the same.

Case analysis had a side effect. buffer_ports and repair_design leave a net
that case analysis holds constant alone, so the enable's 3,226 scan inputs
and 29 clock gates were left on one unbuffered net:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   out_data[17]$_DFFE_PP_/SCE              2.51  126.76 -124.25 (VIOLATED)

The placement stage now releases the case analysis for the electrical
repair and reads the SDC again before the setup repair. The early sign-off
run passed on the new SDC (``PASS constrained 19 of 19``, ``PASS sdc 20 of
20``, ``PASS exceptions 3 of 3``).

.. table:: Placement, slow corner, ideal clocks

   ====================================  ==========  ==========  =========
   Run                                   WNS (ns)    TNS (ns)    Hold (ns)
   ====================================  ==========  ==========  =========
   scan_en free, budget 2.0 ns           -0.04       -0.52       +0.06
   scan_en held at 0, unbuffered         +0.17       0.00        +0.04
   scan_en held at 0, tree rebuilt       +0.17       0.00        +0.04
   Band of 196.56 um, routability mode   +0.36       0.00        +0.09
   ====================================  ==========  ==========  =========

2. Trunk and tree
=================

The trunk runs up the south channel from ``clk`` in six ``sg13g2_buf_16``
stages, about 217 um apart, to the band centre. There it feeds one
``sg13g2_buf_8`` beside each partition's clock pin and a root buffer for
each side of the band. Each side is halved three times, so that every
column of the band is the same wire length from the centre, and each leaf
column has one tap for its free flops and one for its clock gates. The tree
builder then builds the trees below the taps and behind the 29 clock gates,
with clusters of at most 8 sinks.

Balancing is done on the built tree in four rounds. Each round delays every
group of registers (the free flops of a leaf, or the flops behind one clock
gate) to the latest group, then the earlier of the top and the partitions,
then the whole tree at the trunk's foot towards the middle of the window
(4.75 ns). The delays are ``sg13g2_buf_2`` stages of about 0.105 ns and,
for the trunk, ``sg13g2_dlygate4sd3_1`` of about 0.67 ns. After balancing,
every cell that drives a clock net is fixed in place. The first attempt
without the split taps balanced only the leaf means, and the gated and free
flops of one leaf then differed by up to 1.3 ns:

.. table:: Clock insertion, slow corner without derates (ns)

   ==============================  ==========  ==========  ==========
   Run                             Min         Max         Skew
   ==============================  ==========  ==========  ==========
   Leaf taps, means balanced       4.007       5.501       1.494
   Split taps, groups balanced     4.631       4.918       0.287
   Tree fixed after balancing      4.603       4.769       0.167
   ==============================  ==========  ==========  ==========

The partition's view has ideal clocks, so the top was balanced to the
partition's clock pin. With the routed partition's view, its own latency
(2.38 to 2.97 ns at the slow corner by its own report) is read from the
view's clock tree arcs and the top's registers are balanced to the
partition's registers instead.

3. Repair after the tree
========================

The repair session loads the slow and fast corners together, reads the
functional SDC again with the tree built, repairs setup and then hold, reads
the shift SDC and repairs hold again, then legalises. The functional pass
put in 1,472 hold buffers, most of them between the capture and serializer
stages of the dump merge, whose clock gates' trees differ by up to 0.3 ns.
The shift pass added 29 more on the chains.

.. code-block:: text

   Functional mode
   worst slack max 0.09
   tns max 0.00
   worst slack min 0.10
   Shift mode
   worst slack max 31.76
   worst slack min 0.10

4. Not checked
==============

The figures rest on the partition's placed abstract with ideal clocks and on
parasitics estimated from placement. Flat timing through the partitions and
the window through both levels were not judged on these runs.
