Top: the routed repair stage
============================

The top's repair stage (``flow/tororo_corr/eco.tcl``) centres the clock
insertion and repairs slews, capacitances, setup and hold on the routed
and extracted database. Up to commit 8557b01 it then routed the whole top
again. This record follows it from run T16 (the top guard-diode record,
section 6) to the stage that routes again only the nets it changes.

1. Reading of run T16's repair stage
------------------------------------

Run T16's repair stage added 220 cells on the extracted database
(``repair_design`` with 30% slew and 20% capacitance margins: 82 slew, 4
fanout and 55 capacitance violations, 74 cells resized, 32 buffers in 67
nets; 186 and 1 hold buffers at 0.05 ns of margin) and 72 more at its new
global route. Rerouting every net then overflowed the band's east column
(21 global-route cells one track over) and the detailed router took
3 h 50 min without finishing (the top guard-diode record, section 6).

2. Trial T16a: only the changed nets routed again
-------------------------------------------------

Commit eddaed7 keeps the route stage's detailed routing and routes again
only the nets whose pins, cells or places the repair changes, as the
later hold stage already did (``global_route -start_incremental`` before
the repair, ``-end_incremental`` after the legalisation, wires destroyed
only on the changed nets). The route stage renames the trunk's nets and
its extraction runs in a session of its own (``make`` target
``5_2_route_slow.spef``), so that the repair reads the routing with the
router's patches intact. Trial T16a ran the new stage in a scratch folder
on run T16's routed database (nets renamed by the same loop) and T16's
extraction.

The repair added the same 220 cells, placed 298 anew and routed 670 nets
again. The global route ended without an overflow report. The detailed
router's passes went:

.. code-block:: text

   pass         0      1      2     3     4     5     6     7
   violations   6,287  2,525  2,321 995   904   816   809   792

Passes 0 to 2 took 1.9, 1.3 and 0.9 minutes; passes 3 to 7 took 7.0,
5.2, 4.7, 5.9 and 3.0 minutes, with CPU time 1.1 to 1.6 times the
elapsed time, that is on about one of its eight threads. The trial was
stopped in pass 8, 37 minutes into the stage. A list of the 670 nets written
after the legalisation (a copy of the stage in a second scratch folder
that stops there) sorts them so:

.. code-block:: text

   resized or moved cells only      251 nets   117 mm of half-perimeter
   around a new hold buffer         377 nets    31 mm (145 of them dump bits at a partition pin)
   around a new repair buffer        42 nets    18 mm

The long ones are the band's configuration, sample and dump-address nets
(``cfg_target``, ``cfg_addr``, ``smp_pair``, ``prd_phase``, ``smp_data``
and the placement's buffers on them, up to 2.1 mm). Their drivers were
resized because the extraction reads their wires much heavier than the
placement estimate on which the repairs before routing sized them. On
T16's routed database, functional mode at the slow corner, without
margins: 37 drivers over their 0.3 or 0.6 pF limit (worst
``cfg_target[1]`` at 0.419 pF), 6 slew and 5 fanout violations. For the
1,789 signal nets longer than 200 um, extracted over estimated wire
capacitance:

.. code-block:: text

   ratio                 median 1.37   10th percentile 0.92   90th percentile 1.62
   cfg_target[1] Q       estimate 0.2247 pF   extracted 0.3450 pF
   smp_pair[0] Q         estimate 0.2291 pF   extracted 0.3423 pF
   place4967 X           estimate 0.2084 pF   extracted 0.3510 pF

(wire capacitance only; ``report_net`` at the slow corner, placement
estimate with the platform's 0.173 fF/um, then the route stage's SPEF.)

3. Trial T16c: calibrated wires in every stage
----------------------------------------------

Commit ee567dc estimated the top's signal wires at 1.37 times the
platform's capacitance in every stage and gave the repair after the tree
the routed repair's margins. Trial T16c ran the top from synthesis in a
scratch folder on run P17's partition. Its placement repair and tree came
out different throughout: at the tree stage 12,714 of its 14,531 cells
stood elsewhere than in T16, with 842 tree buffers (764), 1,031 hold
buffers (1,266) and 102 ``sg13g2_buf_8`` repair buffers (15); slack on
placement estimates -0.06 ns setup and -0.07 ns hold. Its global route
reported disabling a clock net's non-default rule to reduce congestion
(GRT-0273) 8 minutes in, that is it was in its overflow iterations, and
was stopped after 16 minutes. (The message of commit cf90654 says "over
20 minutes"; 16 is the figure.) A ``make signoff`` of commit ee567dc had
started and was stopped in its partition stages.

4. Trial T16b: calibrated wires in the repair after the tree only
-----------------------------------------------------------------

Commit cf90654 keeps the platform's wires everywhere but in the slew and
capacitance repair after the tree, which estimates on the calibrated
wires (``signal_wire_rc`` in the top's settings) with the routed repair's
margins; timing repair after it is on the platform's wires as before.
Trial T16b ran that stage and the global route in a scratch folder on run
T16's tree database:

.. code-block:: text

   repair after the tree: 63 slew, 82 capacitance violations; 52 cells resized, 94 buffers in 86 nets
   hold buffers: 1,285
   slack after the tree (placement estimate): setup +0.14 ns, hold -0.09 ns (T16: the same)
   global route: no overflow; 32 antenna violations, 35 jumpers on 30 nets, 3 diodes
   slack at global route: setup -0.01 ns, TNS -0.01 ns, hold -0.03 ns (T16: -0.03, -0.06, -0.02)
   capacitance at global route: prd_phase[10] 0.31 pF against 0.30 (T16: none)

The trial went on in its scratch folder. Its detailed route ended
without violations after 5 passes and two antenna rounds (7,871, 2,670,
2,417, 212, 45, 0; 1,626 to 0; 29 to 0), and its repair stage, the
commit's incremental one, found before repair (extracted, ns):

.. code-block:: text

   func  slow  setup  0.182   hold -0.001 (2 failing)
   func  fast  setup  1.982   hold -0.086 (8 failing, TNS -0.279)
   shift fast  setup 23.804   hold -0.063 (8 failing, TNS -0.199)

It resized 8 cells, inserted 12 buffers in 35 nets and 116 hold buffers,
and routed 278 nets again. The detailed router went 3,844, 1,747, 1,569,
455 and 394 violations in its first 5 passes (7.6 minutes each from the
fourth on), about one thread busy, and the trial was stopped there. A
``make signoff`` of commit cf90654 started at 20:13 UTC repeated the trial
exactly (the same violation counts in every pass of its detailed route
and of its repair stage) and was stopped in the repair stage's eighth
pass (284 violations); one of commit ee567dc, started at 19:55 UTC, was
stopped in its partition stages.

5. Trials T16d to T16f: the repair's hold margin
------------------------------------------------

A second copy of the repair stage on T16b's database, stopped after two
detailed-route passes, wrote the router's markers: 1,569. Counted by
50 um squares of their lower-left corners, nine of the fifteen fullest
squares lie between x = 2,000 and 2,150 um and y = 1,100 and 1,300 um,
the band's east column beside the east partitions' dump pins, and hold
527 markers between them; the markers' sources name a dump bit 419 times,
more than any other bus. (The marker file was removed with the folder's
later trial; the counts are those printed when it was read.) Timing of T16b's routed database with the repair's clock
centring applied, functional mode: 123 endpoints read a hold slack of
0.05 ns or less (two digits), 82 of them the merge's capture registers,
which all but 5 read 0.03 to 0.05 ns (76 of them 0.04 or 0.05 ns). The
repair's 0.05 ns margin thus buffered capture registers that already
held, beside the pins in the full column. The last hold stage
(``flow/tororo_corr/eco_hold.tcl``) repairs with 0.04 ns, and run T14
read +0.038 ns of hold at sign-off after it.

.. code-block:: text

   trial  hold margin  router on                          hold buffers  nets routed again  violations by pass
   T16b   0.05 ns      changed nets, others' wires kept   116           278                3,844 1,747 1,569 455 394 (stopped)
   T16e   0.05 ns      all nets, route stage's guides     116           278 (globally)     8,693 3,208 2,880 882 640 538 441 (stopped)
   T16f   0.04 ns      all nets, route stage's guides     42            130 (globally)     8,056 2,534 2,336 308 (stopped)
   T16d   0.04 ns      changed nets, others' wires kept   42            130                2,291 1,105 1,068 75 0; antenna round 90 3 1 0

Trial T16d's repair stage ended in 11 minutes with no routing or
antenna violations (54 cells added, 63 placed anew). Its later stages, run
in the same scratch folder by the committed scripts, ended in 11 minutes
in all: the resizing stage resized no cell (its router checked the
unchanged database from 531 violations to none in 5 passes), the hold
stage added 5 cells and routed 10 nets again (513 violations to none, an
antenna round of 3 to none), and the final database reads, extracted:

.. code-block:: text

   shift  slow  setup 16.937  hold 0.054
   shift  fast  setup 23.799  hold 0.017
   func   slow  setup  0.168  hold 0.054
   func   fast  setup  1.976  hold 0.041
   clock: both levels 4.505 to 5.091 ns (window 4.40 to 5.10), skew 0.587 ns
   guard_diodes: 472 of 818 joined on Metal2, 301 on Metal3, 31 on Metal4, 14 on Metal5 (FAIL 417 problems)

(the stage reports and ``tests/guard_diodes.py`` on the final database;
sign-off was not run on the trial.) Routing every net
again on the kept guides gained nothing at either margin, and T16f was
stopped once T16d had ended. Commit 099fd87 sets the repair's hold margin
to 0.04 ns and keeps the incremental route.

6. Runs P18 and T17: the ``make signoff`` of commit 099fd87
------------------------------------------------------------

Runs P18 and T17 are the ``make signoff`` of commit 099fd87 from a clean
checkout on an empty build folder, started at 21:44 UTC. The partition,
run P18, repeated run P17 exactly (``SIGNOFF OPEN corr_part (not signed
off): 28 passed; open: mutants``; setup +0.021562 ns, hold +0.054 ns,
23.592 mW). The top, run T17, repeated trials T16b and T16d stage by stage
(the same router counts in every pass, the same cells added). Its stages
took, in seconds:

.. code-block:: text

   synthesis to tree  99    global route 176    detailed route 1,933    repair 604
   resizing 202       hold 379                  final 17                GDS 6

Extracted slack of its final database (``6_final_timing.rpt``): setup
+0.168 ns (func, slow), hold +0.017 ns (shift, fast), +0.041 ns (func,
fast); clock insertion through both levels 4.505 to 5.091 ns, skew
0.587 ns (window 4.40 to 5.10 ns, limit 0.70 ns).

Sign-off of the top, within the ``make signoff``, read ``SIGNOFF FAIL
tororo_corr (not signed off): 28 passed; failed: electrical; open:
levels`` (DRC passing in 1,566 s; setup +0.1673 ns, hold +0.0393 ns,
116.23 mW in its figures). The electrical check failed on one pin, in
both modes at all three corners:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 199 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clock_east_4_3_flops/X 16 (at most 8)

The tree builder gave the root buffer of the tree below the tap
``clock_east_4_3_flops`` (63 sinks, an H-tree of two levels) sixteen
``sg13g2_buf_8`` to drive. The tree stage's report lists it
(``4_cts_timing.rpt``, max fanout), and run T16's tree database has the
same net with the same sixteen loads; no run since Release 1.0 had reached
sign-off to show it. The repairs after the tree leave clock nets alone.

7. Trial T17a and run T18: the fanout stage
-------------------------------------------

Commit 95a5005 adds a routed stage after the hold stage,
``flow/tororo_corr/eco_fanout.tcl`` (``5_6_fanout.odb``, on the hold
stage's extraction): each driver that ``report_check_types -max_fanout``
lists gets a copy of itself, fed from the same input, which takes the
loads on one side along the longer side of their spread; the copy alone
is placed, and the nets that it changes are routed again. Trial T17a ran
it in a scratch folder on T17's hold database:

.. code-block:: text

   clkbuf_0_clock_east_4_3_flops (sg13g2_buf_8) drives 16, limit 8: split in 2
     clkbuf_0_clock_east_4_3_flops_split1 drives 8, clkbuf_0_clock_east_4_3_flops keeps 8
   cells added 1, nets routed again 3, router 397, 337, 337, 0 violations, no antenna violation
   slack before and after (hold stage's extraction, new nets estimated): setup +0.168 and +0.170 ns (func, slow),
   hold +0.041 and +0.040 ns (fast)

Run T18 is a ``make signoff`` of commit 95a5005 on a copy of T17's build
folder, started at 23:26 UTC: by the stages' digests it rebuilt only the
hold stage's extraction, the new stage and those after it (the new stage
in 374 s), and ran both sign-offs and the own checks again. It is not a
run from a clean checkout on an empty build folder. Its final database
reads setup +0.169 ns (func, slow) and hold +0.016 ns (shift, fast),
+0.039 ns (func, fast), extracted; clock insertion 4.505 to 5.091 ns, skew
0.587 ns.

Its sign-off and own checks, lines of the excerpt in
``runs/make_signoff_95a5005_copy.txt`` (the figures line of the top cut to
three of its fields):

.. code-block:: text

   SIGNOFF OPEN corr_part (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  electrical   19 of 19 items passed, 145 s
   PASS  drc          3 of 3 items passed, 1463 s
   figures: ... power_mw=116.24 period_ns=8.33 setup_slack_ns=0.16859 hold_slack_ns=0.03864 ...
   SIGNOFF OPEN tororo_corr (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
   fourstate: PASS
   check_floorplan: 8 passed, 0 failed
   pin_diodes: PASS 153 input pins
   guard_diodes: FAIL 417 problems on 818 inputs
   scan_shift: PASS corr_part 6_final
   scan_shift: PASS tororo_corr 6_final
   flat_timing: budget func  slow   2848 port checks, 0 worse than budget, 0 untimed
   flat_timing: PASS 6_final func slow
   flat_timing: budget func  fast   2848 port checks, 0 worse than budget, 0 untimed
   flat_timing: PASS 6_final func fast
   flat_timing: budget shift slow   2856 port checks, 0 worse than budget, 0 untimed
   flat_timing: PASS 6_final shift slow
   flat_timing: budget shift fast   2856 port checks, 0 worse than budget, 0 untimed
   flat_timing: PASS 6_final shift fast
   clock_tree: 16118 sinks, insertion min 4.468 max 5.055 mean 4.825 ns, skew 0.586 ns
   clock_tree: PASS 6_final slow

Flat timing's worst paths are setup 0.022 ns (func, slow) and hold
0.034 ns (func and shift, fast); 472 of the 818 guard diodes are joined
on Metal2 (pending).

The top is OPEN on ``levels`` alone, which follows the partition's
mutant draw; the guard-diode check is the one own check that fails, as
in T17.

8. Runs P19 and T19: the ``make signoff`` of commit d59b1a5
------------------------------------------------------------

Runs P19 and T19 are the ``make signoff`` of commit d59b1a5 (flow files
as commit 95a5005) from a clean checkout on an empty build folder,
23:39:57 to 02:21:23 UTC (beside run T18's sign-off for its first half
hour; excerpt in ``runs/make_signoff_d59b1a5.txt``). They repeated runs
P18 and T18: ``SIGNOFF OPEN corr_part (not signed off): 28 passed; open:
mutants`` and ``SIGNOFF OPEN tororo_corr (not signed off): 29 passed;
open: levels``, the same figures (top setup 0.16859 ns, hold 0.03864 ns,
116.24 mW), and the same own checks: four-state, floorplan, pin diodes,
scan shift, flat timing and clock insertion passing, the guard diodes
failing (472 of 818 on Metal2; pending). ``make signoff`` ended with
``make signoff: failed: check-guard-diodes``.
