==================================================================
Top level: the scan enable's capacitance in shift mode
==================================================================

Run T21, the top of the release run of commit 3eb28ce, failed sign-off's
electrical check on one pin in shift mode at the slow corner. This record
gives the cause, which lies in how the flow reads one mode after another,
the stage that repairs the pin, and the trial and runs that read it.

1. The miss (run T21)
=====================

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout5845/X 312 fF (at most 300)
           note: antenna diodes count as capacitance, and not as fanout

``fanout5845`` is an ``sg13g2_buf_1`` of ``scan_en``'s buffer tree. Its net
``net5810`` runs 1,100 um east along the row at y = 1,120 to 1,220 um, to
five ``sg13g2_buf_1`` loads. The detailed route's antenna rounds put 32
diodes on it, eight beside each of four loads; the global route's round
had put none (the databases of each stage of run T21, read by script).
The flow's own extraction of the routed stage 5_5_hold, read in shift mode
alone, gives the same figure:

.. code-block:: text

   max capacitance
   Pin                                    Limit     Cap   Slack
   fanout5845/X                            0.30    0.31   -0.01 (VIOLATED)
   Net net5810
    Pin capacitance: 0.05-0.05
    Wire capacitance: 0.26
    Total capacitance: 0.31-0.31

2. Why no stage repaired it
===========================

The routed repair stages (``flow/tororo_corr/eco.tcl`` and
``eco_hold.tcl``) run ``repair_design`` in shift mode, shift first, but
each had read the functional constraints earlier in the same session. ``read_sdc``
adds to what an earlier reading left, and the functional mode's
``set_case_analysis 0 [get_ports scan_en]`` stays until it is undone. A
session on run T21's stage 5_3_eco that read func and then shift showed:

.. code-block:: text

   report_checks -from [get_ports scan_en] -corner slow
   No paths found.
   report_check_types -max_capacitance -violators
   (no violator)

The same session with the case analysis undone before the shift reading,
and a session that read shift first, both report the path from
``scan_en`` and the pin above. So every repair and report in shift that
followed a functional reading took ``scan_en``'s tree for a constant net,
and neither timed nor checked it. The chains' scan inputs were timed all
the same: the hold check at ``beat_pair[0]$_SDFFE_PP0P_/SCD`` read 0.22 ns
of slack at the fast corner in both sessions. The partition's repair
stage had met the same cause in run P16 (a buffer of its ``scan_en`` tree
at 340 fF), and ``flow/scripts/eco_incremental.tcl`` lifts the case there
before its ``repair_design``.

3. Sizing for capacitance on the routed top (trial T22a)
========================================================

The sizing stage (``flow/tororo_corr/eco_size.tcl``) now undoes the case
analysis before each reading, and, before its setup sizing, gives every
driver over its capacitance limit with extracted parasitics, in shift and
then in func, the next drive of its cell family, until none is over.
Trial T22a ran that stage and those after it on run T21's database of
stage 5_3_eco, in a build folder copied from run T21:

.. code-block:: text

   Drivers over their capacitance limit, extracted (pF)
     shift: fanout5845/X 0.31 against 0.30, sg13g2_buf_1 to sg13g2_buf_2
   Drivers upsized: 1
   Cells resized: 12
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's final report then read setup +0.052 ns in func at the slow
corner (run T21: +0.067 ns) and hold +0.028 ns in shift at the fast
corner. Sign-off's electrical and timing checks alone
(``signoff run --only electrical,timing``) passed every item but the
pending row, which nothing failed under any more:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 25 s
           fail pending/capacitance/shift/slow_1p08V_125C: nothing fails under the pending row tororo_corr:electrical:capacitance/shift/slow_1p08V_125C: remove the row
   PASS  slack        30 of 30 items passed, 25 s
   figures: period_ns=8.33 setup_slack_ns=0.051944 hold_slack_ns=0.041544 timed_endpoints=17477

The pending row is removed.

4. The top's recorded figures
=============================

The top's power now adds each partition's power from the partition's own
bench at its full input rate (63.71 mW, run P21), 276.19 mW in all
against the 116.22 mW recorded before (run T17). The top's rows of
``runs/signoff.csv`` were written by ``signoff run signoff/tororo_corr.toml
--record`` on run T21's final database, in a build folder copied from
run T21. That run's verdict was ``SIGNOFF FAIL`` on the record check only
because the pending row for the power figure had nothing left to fail
under, and on ``electrical`` and ``levels`` as open items; the pending
row is removed.

5. Each mode read on its own (flow)
===================================

The cause in section 2 touches every stage of both levels that reads shift
after func in one session: the post-tree repairs of the partition
(``flow/scripts/repair.tcl``) and of the top (``cts_repair.tcl``), and the
routed repairs of both. ``read_mode`` (``flow/scripts/load.tcl``) now
undoes, before each reading, every case analysis that any of the design's
SDC files sets (today only ``scan_en`` in func, at both levels); a
``set_case_analysis`` line that it does not parse stops the session. On
run T21's top database and run P21's partition database, a session that
reads func and then shift now reports the path from ``scan_en`` (top: to
``u_part0/scan_en``, slack 13.46 ns; partition: to
``u_accum.u_acc_gate.u_cell/SCE``, 16.14 ns) and, at the top, the pin of
section 1; reading func again gives ``No paths found`` from it. With an
extra SDC file holding ``set_case_analysis 1 [get_pins u_decode/x]``, the
session stopped with ``read_mode: unparsed case analysis``. The sizing
stage's own undoing (section 3) is taken out again, since ``read_mode``
does it.

6. Release run of commit cd7a9b5 (runs P22 and T22)
===================================================

The ``make signoff`` of commit cd7a9b5, which carries sections 3 and 4,
ran from a clean checkout on an empty build folder from 16:01 to 18:27
UTC. The partition's final DEF and netlist are those of run P21, byte for
byte, and the top's stages up to 5_2_route repeated run T21's reports
pass for pass. The sizing stage upsized ``fanout5845`` as in trial T22a,
and sign-off read:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN tororo_corr (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults

The worst capacitance in shift mode at the slow corner is now 557 fF
against 600, at ``place4965/X``, as in func; ``fanout5845`` is an
``sg13g2_buf_2`` and no longer the worst against its limit. Setup is +0.052 ns and hold
+0.042 ns; every own check passed (``make_signoff_cd7a9b5.txt``).

7. Run of commit d64f522 (runs P23 and T23)
===========================================

The ``make signoff`` of commit d64f522, which carries section 5, ran from
a clean checkout on an empty build folder beside the release run, from
16:01 to 19:35 UTC. The partition's final DEF and netlist are again those
of run P21: its stages that read shift after func found nothing more to
repair. The top changed from its tree repair on. The routed repair stage
now repaired ``scan_en``'s tree in shift (12 fanout and 21 capacitance
violations found, 22 buffers, against 6, 20 and 10 in run T22), and the
sizing stage then found no driver over its limit:

.. code-block:: text

   Drivers over their capacitance limit, extracted (pF)
   Drivers upsized: 0

Its detailed route took 91 minutes (run T22: 55), most of it in the
single-thread passes of the band's east column. Sign-off read:

.. code-block:: text

   SIGNOFF OPEN corr_part (not signed off): 27 passed; open: bench, coverage; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN tororo_corr (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
   figures: ... power_mw=276.21 period_ns=8.33 setup_slack_ns=0.050553 hold_slack_ns=0.042581 ...

with the worst capacitance in shift mode at the slow corner 266 fF
against 300 (``smp_data[6]$_DFF_P_/Q``), and the record check passing
against run T21's figures. The project's flat timing check failed by
1 ps, on the path that was already the thinnest (run T22: +0.002 ns):

.. code-block:: text

   flat_timing: setup  func  slow   worst   -0.001 ns  from out_ready  to out_data[56]$_DFFE_PP_/D
   flat_timing: FAIL 6_final func slow: setup WNS -0.001 ns
   make signoff: failed: check-flat

The path runs from the ``out_ready`` pin through its port buffer, a
``nor2b``, a buffer, a ``nor2`` and three more buffers to the hold
multiplexer of ``out_data[56]``;
sign-off, which reads the top on the partition's timing views, gives it
+0.051 ns. Every other own check passed (excerpt in
``make_signoff_d64f522.txt``). Run T23 is therefore not a release; Release
1.1 stays at commit cd7a9b5 (runs P22 and T22), and the thin port path is
listed as open. No fix was tried for it in this session.

The two readings of that path differ only in the register clock pin from
which the input delay of ``out_ready`` counts. Sign-off's constraints
(``timing/func/slow_1p08V_125C/effective.sdc`` of its run) take
``cfg_data[64]$_DFF_P_/CLK``, whose clock arrives at 4.985 ns, and the
flat check, which sees every register of both levels, takes
``u_part3/u_accum.write_word[103]$_SDFF_PP0_/CLK`` at 5.037 ns; every
cell and net delay of the data path is the same in both reports to the
picosecond. The data path also carries a hold delay cell,
``hold7629`` (``sg13g2_dlygate4sd3_1``, 0.621 ns), directly behind the
pin, which a repair added for the pin's minimum budget of 0 ns; that cell
is most of what the path spends beyond its logic.
