=====================================================
Top level: port paths against the flat reference
=====================================================

Run T23 failed the project's flat timing check by 1 ps on the path from
``out_ready`` to ``out_data[56]``, and run T22 had passed it by 2 ps. This
record gives the two causes found on the top's port paths, the flow
changes, the trials that read them and the ``make signoff`` that carries
them (runs P24 and T24).

1. The miss (run T23)
=====================

.. code-block:: text

   flat_timing: setup  func  slow   worst   -0.001 ns  from out_ready  to out_data[56]$_DFFE_PP_/D
   flat_timing: FAIL 6_final func slow: setup WNS -0.001 ns

The flat report of the path (run T23, slow corner) starts with a hold
delay cell between the pin and its input buffer:

.. code-block:: text

                               5.037    5.037   clock network delay (propagated)
                               4.900    9.937 ^ input external delay
        1    0.004    0.034    0.005    9.942 ^ out_ready (in)
        1    0.009    0.090    0.621   10.563 ^ hold7629/X (sg13g2_dlygate4sd3_1)
        2    0.125    0.116    0.193   10.756 ^ input5471/X (sg13g2_buf_8)
        ...
                                       -0.001   slack (VIOLATED)

Sign-off read +0.051 ns on the same path. The 52 ps between the two are
the register from which the input delay counts (*Top level: the scan
enable's capacitance in shift mode*, section 7).

2. Where the delay cell came from
=================================

``hold7629`` is not in run T23's database of stage 4_cts. The routed
repair stage (``flow/tororo_corr/eco.tcl``, 55 hold buffers) placed it for
the merge's ``dump_end`` register, whose path from ``out_ready`` is the
input buffer and one ``and4``. OpenROAD's hold repair walks the worst
hold path from its start and buffers at the first driver whose net it may
touch. The first driver is the port itself, whose only load is the input
buffer, so the delay went in front of every path from ``out_ready``,
including the setup paths to the 64 bits of ``out_data``. Flat hold at
``dump_end`` was +0.30 ns with it at the fast corner, so the branch that
needed the delay needed much less than all of it.

Of the top's input ports, three have an input buffer that feeds more than
one load on the database of stage 4_1_cts: ``out_ready``, ``rst_n`` and
``scan_en``. Every other input buffer drives one register.

3. Fix: hold delays behind the input buffer (commit bcf2e3c)
============================================================

``flow/tororo_corr/hold_points.tcl`` lists the nets of input ports whose
input buffer feeds several branches, and the three stages that repair
hold (``cts_repair.tcl``, ``eco.tcl``, ``eco_hold.tcl``) mark them
``dont_touch`` while they do. The repair then buffers behind the input
buffer, on the loads whose hold is short.

Trial T24a ran the top from stage 4_cts on a copy of run T23's build
folder (the partition and the top's stages up to 4_1_cts are the same
content). At the tree repair the hold buffer count stayed 1,128 and
``out_ready``'s worst setup path read +0.100 ns on placement estimates,
as in run T23, whose delay cell came later. The global route ended with
no overflow. The routed repair stage then printed:

.. code-block:: text

   hold_points: hold buffers kept off the nets of {in_data[169]} out_ready rst_n scan_en
   [INFO RSZ-0032] Inserted 47 hold buffers.

``in_data[169]`` is on the list only because the routed database carries
antenna diodes on its port net, and the list counts them as loads. Its
input buffer is its only signal load, so a delay behind it has the same
effect as one in front. This is a weakness of the list, not corrected in
this run.

On trial T24a's final database the delay for ``dump_end`` sits behind the
input buffer (``hold7620``, 0.391 ns at the fast corner), and the worst
setup path from ``out_ready`` reads +0.221 ns flat at the slow corner
(to ``out_data[33]``), against -0.001 ns in run T23.

4. Fanout stage stop (commit 54faa15)
=====================================

Trial T24a's hold stage routed ``header_word[59]``'s net again, and its
antenna round put 8 diodes on it. STA counts them as fanout (16 against
8), while sign-off counts diodes as capacitance. The fanout stage read
the violator and stopped:

.. code-block:: text

   Error: eco_fanout.tcl, 74 fanout: no instance header_word[59]$_DFF_P_ in the database

The database keeps the brackets of that name escaped. The stage now looks
the instance up with them escaped, and leaves a driver that is over its
limit only by its diodes as it is (listed in ``5_6_fanout.rpt``). On
trial T24a it found 0 drivers to split and routed no net again.

5. Output hold and the flat reference (commit fec5905)
======================================================

Trial T24a's flat check then failed at the fast corner:

.. code-block:: text

   flat_timing: hold   func  fast   WNS   -0.006 ns  TNS     -0.008 ns
   flat_timing: hold   func  fast   worst   -0.006 ns  from out_data[9]$_DFFE_PP_/Q  to scan_out[17]

The output hold budget is 0.7 ns after the register nearest the mean
clock arrival. The top's own sessions take that mean over the top's
registers, with the partitions as views, and flat timing over every
register of both levels. On trial T24a's final database the two
references were:

.. table:: Output hold reference, trial T24a, fast corner

   ==============  ==========================================  =========  =====================
   Session         Reference register                          Latency    ``scan_out[17]`` hold
   ==============  ==========================================  =========  =====================
   Top level       ``dump_request$_SDFF_PN0_/CLK``             1.923 ns   +0.049 ns
   Flat            ``u_part2/u_rotate.rotated[57]$_DFF_P_``    1.978 ns   -0.006 ns
   ==============  ==========================================  =========  =====================

So the flat reading of every output's hold is 55 ps tighter than the
flow's at the fast corner, and the routed hold repair, with its 0.04 ns
margin, leaves outputs between about -0.015 and +0.01 ns flat (runs T22,
T23 and trial T24a: +0.004, +0.007 and -0.006 ns, each on an output). The
input setup budget of section 1 is the same offset at the slow corner
(52 ps).

The last hold stage (``flow/tororo_corr/eco_hold.tcl``) now repairs hold
with every output's minimum delay moved by 0.06 ns, in both modes. The
value is read from each mode's SDC, which must give one value. Otherwise
the stage stops, as seen on a copy of the func SDC with the scan outputs'
minimum delay changed to -0.5 ns (``expected one minimum output delay in
the func SDC, found 2``). The stage's reports read the SDC as it is.

Trial T24b ran the hold stage and those after it again on trial T24a's
folder:

.. code-block:: text

   eco_hold: outputs' minimum delay -0.7 ns taken as -0.76 ns for the hold repair in func
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco_hold: outputs' minimum delay -0.7 ns taken as -0.76 ns for the hold repair in shift
   flat_timing: setup  func  slow   WNS    0.055 ns
   flat_timing: hold   func  fast   WNS    0.027 ns
   flat_timing: hold   func  fast   worst    0.027 ns  from out_data[54]$_DFFE_PP_/Q  to scan_out[10]
   flat_timing: PASS 6_final func slow
   flat_timing: PASS 6_final func fast
   flat_timing: PASS 6_final shift slow
   flat_timing: PASS 6_final shift fast

The worst setup path is now inside a partition (``u_part0/u_accum``,
+0.055 ns), and 0 of the 2,848 and 2,856 port checks are worse than the
partition budget.

6. Before and after
===================

The table compares the readings of the port paths.

.. table:: Port paths, flat timing

   ===================================  ==========  ==========  ==========  ==========
   Reading                              T22         T23         T24a        T24b
   ===================================  ==========  ==========  ==========  ==========
   Setup from ``out_ready``, slow       +0.002 ns   -0.001 ns   +0.221 ns   +0.221 ns
   Worst output hold, fast              +0.004 ns   +0.007 ns   -0.006 ns   +0.027 ns
   Flat check                           pass        fail        fail        pass
   ===================================  ==========  ==========  ==========  ==========

Run T24 reads as trial T24b.

7. Runs P24 and T24
===================

The ``make signoff`` that carries sections 3 to 5 started from a clean
checkout of commit bcf2e3c on an empty build folder at 20:25 UTC. The
checkout was moved forward to commit 54faa15 at 23:02, during the top's
stage 5_3_eco, and to commit fec5905 at 23:13, during stage 5_4_size.
Those two commits change only ``eco_fanout.tcl`` and ``eco_hold.tcl``,
which stages 5_5_hold and 5_6_fanout read after the moves, so every stage
ran with the files of commit fec5905. The run ended at 00:08 UTC:

.. code-block:: text

   SIGNOFF OPEN corr_part (not signed off): 27 passed; open: bench, coverage; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN tororo_corr (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
   flat_timing: setup  func  slow   worst    0.055 ns  from u_part0/u_accum.take_write$_DFF_P_/Q  to u_part0/u_accum.acc_word[103]$_DFF_P_/D
   flat_timing: hold   func  fast   worst    0.027 ns  from out_data[54]$_DFFE_PP_/Q  to scan_out[10]
   clock_tree: 16118 sinks, insertion min 4.459 max 5.075 mean 4.798 ns, skew 0.616 ns
   make signoff: every step passed

The partition's final DEF and netlist are those of runs P22 and P23 byte
for byte, and the top's those of trial T24b. Sign-off read the top at
setup +0.157 ns (run T23: +0.051 ns) and hold +0.048 ns (+0.043 ns),
276.2 mW and 0.77% of IR drop, with its electrical, antenna, DRC, LVS and
record checks passing. Every own check passed (excerpt in
``make_signoff_fec5905.txt``). ``make views`` then ran on the same build
folder, wrote every view of both levels and read each mode's SDC back
against the top's netlist (worst setup +0.157 ns, hold +0.253 ns at the
slow corner).

8. Not checked
==============

- The offset of 0.06 ns is measured on two databases (52 ps at the slow
  corner in run T23, 55 ps at the fast one in trial T24a). The reference
  that flat timing takes moves with the clock tree, and a change there
  needs it measured again.
- Input hold and output setup are looser in the flat reading by the same
  offset, and are not adjusted.
- The cause of the offset, the top's registers' mean arrival lying under
  the mean of both levels, is not changed.
- The port-net list counts antenna diodes as loads (section 3).
