==================================================
Top level: placement, clock tree and routing
==================================================

These runs built ``tororo_corr`` around the routed partition of run P12,
from synthesis to GDS. The partitions are read as their abstract (LEF) and
timing views, written from the extracted final database one corner a
session. OpenROAD ran at four threads, detailed routing in the repair
stage at eight. Slacks are at the slow corner for setup and the fast one
for hold, with 5% OCV and 0.25 ns of setup uncertainty.

1. Floorplan and placement (run T4)
===================================

The floorplan script derives the die from the partition's LEF. With the
widened partition (1,836.00 x 1,077.30 um) the die is 3,750.72 x
2,400.30 um (1.56:1), the band 196.56 um high and the channel 38.40 um
wide. The top's own cells need 159.8 um of band height.

.. code-block:: text

   die_um                  3750.72    2400.30
   band_y_um               1103.76    1300.32
   channel_x_um            1856.16    1894.56
   own_cell_area_um2        271699

Placement met setup with ideal clocks (+0.17 ns), and the tree stage met
setup and hold after its repair (+0.11 ns and +0.10 ns, placement
parasitics). Global routing converged without overflow and met setup
within 10 ps on its own parasitics. The 1,434 diodes beside the
partitions' pins and the gates they drive went in before it.

2. Clock tree
=============

The trunk, band branches and balancing rounds of the tree stage are those
of the earlier top-level clock record. Against the routed partition's
slow view (its registers 1.633 to 2.222 ns after its ``clk`` pin) the
stage balanced the top's registers to the partitions' and centred the
whole range in the window:

.. code-block:: text

   cts: round 1, 427 stages added, top 3.487, partitions 2.929 ns
   cts: round 6, 6 stages added, top 3.709, partitions 3.628 ns
   cts: 4 common stages of sg13g2_buf_2, insertion centred at 4.716 ns
   partition registers               4.415    5.018
   skew                              0.603   limit 0.70

3. Routing and the first extraction
===================================

Detailed routing ended with no violation and no antenna error after two
diode rounds (2,177 s). The first extracted timing showed the top's
registers 0.8 ns early. The cause was the SPEF, not the tree: the trunk's
nets carry the names of the buffers that drive them, and the reader took
``clock_west_1_0:46`` for a pin of the instance ``clock_west_1_0`` and
dropped those nets' parasitics.

.. code-block:: text

   Warning 1652: build/tororo_corr/6_final_slow.spef line 72249, pin clock_west_1_0:46 not found.

The final stage now renames every net that shares an instance's name (594
nets) before any view is written. The flat checks' netlist also lacked the
partition diodes, whose pins the extracted nets reach, and 201 nets lost
their parasitics there; the check now reads a netlist that keeps them.
With both fixes the flat clock check read the tree 21 ps short of the
window:

.. code-block:: text

   clock_tree: 16118 sinks, insertion min 4.379 max 4.994 mean 4.671 ns, skew 0.616 ns
   clock_tree:   top        3194 sinks, 4.405 to 4.684 ns

The extracted timing also missed setup by 0.513 ns, on the merge's
serializer clock-gate enable behind an ``sg13g2_nand3_1`` driving 0.198 pF
(slew 2.66 ns), missed hold by 0.114 ns on scan outputs, and listed 125
slew and capacitance misses, most on nets to the partition diodes. No
repair had run after routing.

4. Repair on the routed database
================================

A new stage, ``5_3_eco``, extracts the routed database, then

- resizes the common stages between ``clk`` and the trunk, without new
  wires, to bring the middle of the insertion range to 4.705 ns by the
  views (45 ps below the window's middle, the offset that flat timing
  read against the views in run T4): one ``sg13g2_buf_2`` became
  ``sg13g2_buf_1`` and one ``sg13g2_buf_8``;
- repairs slew, capacitance, setup and hold on the extracted parasitics
  in both modes;
- routes the top again in full.

An incremental route of only the changed nets failed twice, and the
stage routes everything instead. With the partitions blocked, the
incremental global route stopped on a dump bit, and without the blockages
the detailed router read back wires that end on off-grid partition pins
as diagonal:

.. code-block:: text

   [ERROR GRT-0183] Net dmp_data\[629\]: heap underflow during 3D maze routing.
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1563.36, 1099.98) end=(1564.32, 1105.02), layer Metal2 on net smp_data\[188\]

The first full reroute (run T5) left 18 setup misses down to -0.325 ns,
all on the 24-bit ``blanked_count`` from ``u_ingest.blank_event``. A fanout
buffer that the repair had estimated from placement drove 0.203 pF once the
net went round the band's centre. The stage now repairs a second time on
the new global route's parasitics before detailed routing (run T6). That
repair read the same path at +0.051 ns, and its extraction still at
-0.293 ns: the buffer (``fanout7492``, an ``sg13g2_buf_1``) drives loads
640 um apart, and the global route's parasitics read the path 0.34 ns
better than the extraction.

.. code-block:: text

   Slack at the new global route, after its repair (ns)
   func     slow   setup    0.051  tns      0.000  failing     0   hold    0.127
   func     fast   setup    1.835  tns      0.000  failing     0   hold    0.050

Run T7 gave that repair 0.35 ns of setup and 0.10 ns of hold in hand. Its
first detailed route ended clean, but the reroute after its antenna
diodes stayed in its third guide-tile pass with 86 violations for 50
minutes, and the run was stopped. The committed stage keeps the margins
of run T6 (0.05 ns for setup and hold in both repairs).

.. table:: Top level after routing, extracted

   =============================  ===========  ===========  ===========
   Figure                         T4           T5           T6
   =============================  ===========  ===========  ===========
   Setup slack, slow (ns)         -0.513       -0.325       -0.293
   Failing setup endpoints        2            18           16
   Hold slack, fast (ns)          -0.114       -0.036       -0.049
   Slew and capacitance misses    125          -            2
   Insertion by the views (ns)    4.332-4.951  4.395-5.017  4.398-5.022
   =============================  ===========  ===========  ===========

The T4 and T5 figures are the flow's own extracted reports. The T6 setup
and hold figures are the flow's too; the sign-off run on the same
database read hold at -0.002 ns inside the top and -0.026 ns at
``scan_out[29]``, and two nets over 300 fF, so its capacitance figure is
the sign-off's.

5. Resizing on the routed database (run T8)
===========================================

A last stage, ``5_4_size``, reads the extraction of run T6 from a session
of its own and lets the resizer only size cells up, so that no new cell
needs a global route. It resized one cell and closed the counter's paths
by its own estimate:

.. code-block:: text

   19* |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.151 |        0.0 |        0.0 |     18 | blanked_count\[0\]$_SDFF_PN0_/D
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT

The resized cell's nets, and every net that reaches a partition pin or a
die port (1,671 in all), are routed again on their stored guides. The
first attempt extracted the database in the same session, which drops
the router's patches, and its detailed route began with 181,734
violations (35,516 of them Metal2 minimum area) and was stopped. With the
extraction read from a file the route ended with none after nine
passes.

The final stage and the GDS of run T8 were run by hand from the
committed scripts, in a copy of the build folder, while the whole
sign-off of run T6 still held the build folder's files. ``signoff run
--only slack,electrical,antenna,routing,parasitics,corners,equiv,
placement,structure,clocks`` on it then read:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 10 s
   PASS  equiv        6 of 6 items passed, 35 s
   OPEN  electrical   17 of 19 items passed, 46 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst input5178/X 320.8 fF (at most 300)
   FAIL  slack        26 of 31 items passed, 46 s
         fail pending/setup/*: nothing fails under the pending row tororo_corr:slack:setup/*: remove the row
         fail output_hold/func/fast_1p32V_m40C: -0.023506 ns (at least 0), u_merge.capture[760]$_DFF_P_/Q to scan_out[29]
         fail hold/func/fast_1p32V_m40C: -0.008981 ns (at least 0), u_merge.serial_word[123]$_DFF_P_/Q to stray_count[27]$_SDFF_PN0_/SCD
   PASS  routing      6 of 6 items passed, 62 s
   figures: setup_slack_ns=0.1606 hold_slack_ns=-0.023509

Setup now passes (+0.161 ns). The two hold misses and the two nets over
300 fF remain, and the setup row was then removed from the pending list.
DRC, LVS, IR, power, gate-level simulation and the rest were not run on
run T8; they passed on run T6 (section 6), whose layout differs only in
the resized cell and the 1,671 rerouted nets.

6. Sign-off of run T6
=====================

Two whole runs were made on the database of run T6. The first used a
copy of the configuration that named the T6 files directly (03:19 to
03:42). It passed DRC (862 KLayout rules, no marker, 1,295 s), LVS, IR
(0.80%), power (116.1 mW for the chip in the workload run), gate-level
simulation, the top's mutant draw and the rest. It failed equivalence
and the RTL comparison on the 32 partition ``scan_in`` pins, which the
top's chains drive only in the layout:

.. code-block:: text

   fail macros: 32 of 624 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], ...

The configuration now holds those pins at 0 next to ``scan_en``, and
``--only equiv`` then passed. The second run, with the project's own
configuration and ``--record`` (from 03:48), read setup, hold and
capacitance as listed in the pending file and passed the other checks
it finished. Its LVS ended in an error on the partition:

.. code-block:: text

   ERROR lvs          10 of 11 items passed, 4174 s
         error inside/corr_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's own second sign-off run was emptying and rewriting its
folder while the top's LVS looked for it. ``--only lvs`` was run again
once the partition's run had ended (section 7).

7. State after run T8
=====================

``--only lvs`` with the project's configuration, run again after the
partition's run had ended, passed:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 236 s
         note: black boxes, not checked inside: corr_part (passed in .../build/signoff/corr_part/report.json)

The second whole run's DRC had run for over 75 minutes at four cores
when these records were written, against 22 minutes at six cores in the
first run, and its verdict and record row are not part of them. The DRC
figure of run T6 is therefore the first run's.

The database of run T8 is the one the committed flow builds. Its setup
passes; its two hold misses, the two nets over 300 fF and the partition's
open mutant draw keep the top from sign-off. Neither a whole run on it
nor ``runs/signoff.csv`` rows for the top exist yet.

8. Hold and capacitance repair on the resized top (run T9)
==========================================================

A new stage, ``5_5_hold``, loads the resized database of run T8 with its
extraction (read from a session of its own), repairs capacitance with a
margin of 20% and hold with 0.04 ns in both modes, places only the new
cells with every other cell locked, and routes again only the nets that
changed. It took three attempts.

The first (run T9.1) destroyed the changed nets' wires, and those of every net at a
partition pin or a die port as the resizing stage did, before ending the
incremental global route. The global router then routed all 1,741 of
them again around the others' usage, and two stream nets into
``u_part1`` went from 15 and 17 guides to 56 and 51. Sign-off read:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst antenna_guard_677/A 7.717 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place4913/X 1542 fF (at most 600), place4891/X 1536 fF (at most 600)

The second (run T9.2) destroyed the wires only after the global route had ended,
and still routed the 1,741 nets again. The detailed router stayed in its
sixth (guide-tile) pass at 90 violations for over 20 minutes and was
stopped. A diagnostic run to the fifth pass left 75 violations (66 shorts
and 9 spacing), all in the partitions' pin strips: x 1,550 to 1,600 um,
y 1,260 to 1,310 um below ``u_part0`` and x 2,050 to 2,065 um,
y 1,230 to 1,250 um below ``u_part1``, between the rerouted stream nets.
A second diagnostic routed only the 46 changed nets of a hold-only repair
and kept every other wire: the router read the kept wires without the
DRT-1010 error that had led the resizing stage to reroute them, and
ended its fifth pass with one violation.

The stage now routes only the changed nets (79 in run T9, on the resized
database of run T8: 18 buffers for
capacitance and fanout on 35 nets, 23 hold buffers; no violation after
seven passes, 1,110 s for the stage). Sign-off's timing, electrical and
routing checks on its final database:

.. code-block:: text

   FAIL  slack        30 of 32 items passed
         fail pending/hold/*: nothing fails under the pending row tororo_corr:slack:hold/*: remove the row
         fail pending/output_hold/*: nothing fails under the pending row tororo_corr:slack:output_hold/*: remove the row
   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input5164/X 302 fF (at most 300)
   figures: setup_slack_ns=0.16871 hold_slack_ns=0.037228

Both hold misses were closed. One stream input buffer, ``input5164``
(``sg13g2_buf_1`` driving a 1,300 um net to one flop), read 302 fF: the
stage's session had timed it at 0.22 pF. A margin of 35% (run T9b)
buffered 43 nets near the partitions' pins, and its detailed route stayed
at 41 violations in the fifth pass; it was stopped and the committed
margin is 20%.

9. Antenna values in the partition's abstract (run T10)
=======================================================

The sign-off run on run T8 noted that the partition's inputs were not
checked for antennas:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
         note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of corr_part

The project's strict antenna check (*Check: strict antenna reading of the
assembled GDS*) read 13 gates over the kit's limit in the GDS of run T6,
up to a cumulative ratio of 378 on Metal4. Eight are gates inside a
partition within 60 um of its pin edge, whose nets the top's router had
reached on long Metal4 wires while the top's antenna repair saw no gate
at the pin; these read 205 to 378. The other five, three deep inside the
partitions and two top cells in the band, read 200.2 to 208.3. The abstract script now gives each of the
partition's 357 signal pins the gate area of the cells that its net
reaches inside and the diffusion area of its drivers and diodes, read
from the kit's and the memories' LEFs. The partition's own short wire
from pin to first cell is not given.

With those values the top's global-route repair saw more nets (36
violations at its first round, against 28 in run T6) and added 51
jumpers and 7 diodes. Run T10 rebuilt the top from the floorplan on the
new LEF. Its first resizing stage rerouted every net at a partition pin
or die port as before, and its detailed route stayed at 79 violations in
the guide-tile pass for over 30 minutes; it was stopped, and the resizing
stage now routes only the resized cell's nets, as the hold stage does
(186 s). Its report counts no net routed again, since the loop found no
wire left on the resized cell's nets; the detailed router routed them
(966 violations after its first pass, none after its third). Its hold stage's capacitance repair added an ``sg13g2_buf_1``
for fanout that drove 294 fF once routed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.15537 ns (at least 0), u_merge.serial_index[1]$_SDFFE_PP0P_/Q to u_merge.send_data[53]$_DFF_P_/D; 2 of 7025 endpoints miss

The hold stage now leaves ``sg13g2_buf_1`` out of its repairs (run T10b).

.. table:: Top level, last stages of run T10 (flow's own extracted reports)

   ======================================  ===========  ===========
   Figure                                  T6           T10
   ======================================  ===========  ===========
   Setup after first route, slow (ns)      -0.513       -0.058
   Setup before resizing, slow (ns)        -0.293       -0.264
   Setup before the hold stage, slow (ns)  +0.161       +0.114
   Hold before the hold stage, fast (ns)   -0.047       -0.011
   Cells added by the hold stage           -            29
   Nets routed again by the hold stage     -            53
   ======================================  ===========  ===========

The T6 column's last two rows are run T8's (the hold stage ran on it as
run T9).

10. Where the top stands
========================

Sign-off's timing, electrical and routing checks on run T10b:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  slack        30 of 32 items passed
         fail pending/hold/*: nothing fails under the pending row tororo_corr:slack:hold/*: remove the row
         fail pending/output_hold/*: nothing fails under the pending row tororo_corr:slack:output_hold/*: remove the row
   FAIL  electrical   19 of 20 items passed
         fail pending/capacitance/*: nothing fails under the pending row tororo_corr:electrical:capacitance/*: remove the row
   figures: setup_slack_ns=0.11929 hold_slack_ns=0.03622

The antenna check now covers the partitions' inputs. The three pending
rows were removed, and the whole sign-off run followed (section 11).

11. Sign-off of run T10b
========================

A whole run with ``--record``, at six cores, on the database that the
committed flow builds (1,134 s of it in DRC):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1134 s
         note: black boxes, not checked inside: corr_part (passed in .../build/signoff/corr_part/report.json)
         note: density was not checked
   PASS  lvs          10 of 10 items passed, 302 s
   PASS  ir           2 of 2 items passed, 311 s
   PASS  slack        30 of 30 items passed, 59 s
   PASS  electrical   19 of 19 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 34 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail corr_part: build/signoff/corr_part/report.json says OPEN [open: corr_part is OPEN on its mutant draw (25 of 30), which leaves the top open]
   figures: ... power_mw=116.22 period_ns=8.33 setup_slack_ns=0.11929 hold_slack_ns=0.03622 timed_endpoints=14250 ...
   SIGNOFF OPEN tororo_corr (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Every check of the top passes but ``levels``, which is open because the
partition's own run is open on its mutant draw. IR drop reads 0.70% and
0.62% on the two rails, against 1.5%. The figures are in
``runs/signoff.csv``. The project's own checks on the same database:
clock tree and scan shift pass; flat timing and the strict antenna
reading fail (their records), and both are listed as pending.

``make signoff`` on the committed files then rebuilt nothing (every stage
up to date), ran ``signoff run`` on both levels and the project's checks,
and failed, as the pending list expects:

.. code-block:: text

   SIGNOFF OPEN corr_part (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF OPEN tororo_corr (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults
   make signoff: failed: check-part-final check-flat check-antenna

The four-state, scan shift and clock tree checks passed in the same run.

12. Top rebuilt on run P13 with the new constraints (run T11)
=============================================================

Run T11 rebuilt the top from synthesis on the partition of run P13 (outline
for 53%, pin diodes, views with ``scan_en`` arcs) and on the committed
constraints: 95 fF at every output and ``scan_en`` timed in shift mode from
a 12 ns input budget. The flow is otherwise that of run T10b. The die came
out 3,828.48 x 2,415.42 um (9,247,400 um2, 1.59:1), inside the
specification's 9,260,000 um2. The stages' own reports on the extracted
database:

.. code-block:: text

   Slack with extracted parasitics (ns)
   shift    slow   setup   13.398  ...   hold    0.162
   shift    fast   setup   22.709  ...   hold    0.034
   func     slow   setup    0.119  ...   hold    0.171
   func     fast   setup    1.979  ...   hold    0.049

The hold stage added 26 cells and routed 49 nets again. A sign-off run of
the timing, electrical, placement, routing and antenna checks only
(``--only``, so no sign-off) passed slack, corners, parasitics, placement,
routing and antennas, with setup +0.119 ns and hold +0.048 ns, and failed on
capacitance:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 42 s
         fail capacitance/func/slow_1p08V_125C: 4 pins over; worst input5419/X 316 fF (at most 300), input5407/X 314.5 fF (at most 300)

The project's checks on the final databases of runs T11 and P13:

.. code-block:: text

   flat_timing: budget func  slow   2848 port checks, 0 worse than budget, 0 untimed
   flat_timing: PASS 6_final func slow
   flat_timing: hold   func  fast   WNS    0.021 ns  TNS      0.000 ns
   flat_timing:   u_part0/smp_data[58]           min flat  -0.009 budget   0.000 margin  -0.009
   flat_timing:   u_part2/scan_in[0]             min flat  -0.009 budget   0.000 margin  -0.009
   flat_timing:   u_part3/smp_data[58]           min flat  -0.002 budget   0.000 margin  -0.002
   flat_timing: PASS 6_final shift slow
   flat_timing: FAIL 6_final shift fast: 3 partition port checks worse than the budget
   clock_tree: 16118 sinks, insertion min 4.434 max 5.192 mean 4.828 ns, skew 0.759 ns
   clock_tree: FAIL 6_final slow: insertion delay 4.434 to 5.192 ns is outside 4.40 to 5.10 ns, skew 0.759 ns is over 0.70 ns

Flat timing now has no negative slack in either mode at either corner
(worst setup +0.062 ns, worst hold +0.021 ns), and ``scan_en`` meets its
20 ns at every partition. Three hold port checks miss the budget by 2 to
9 ps, where run T10b missed 124 by up to 58 ps; the top still closes
against the partitions' views. The clock tree regressed: its latest sink
is 0.092 ns past the window and the skew 0.059 ns over its limit. The
partition's tree of run P13 was not measured against run P12's, and the
cause was not read before this record was written. Of the four input buffers over 300 fF,
the two worst were read in the final database: each is the port's
``sg13g2_buf_1`` (``input5419`` on ``in_data[252]``, ``input5407`` on
``in_data[241]``) driving one register, ``part_words[124]`` and
``part_words[113]``, across 1,153 and 1,143 um of the band. The hold
stage's capacitance repair, which reads the resized database's extraction,
left them; why was not read. DRC, LVS, IR and the bench checks were not run
on run T11.

13. Top rebuilt on run P14 against the budget views (run T12)
=============================================================

Run T12 rebuilt the top from synthesis on partition P14 (*Partition: clock
tree balanced for the skew through both levels*) with the flow of commit
5be6a51. Two changes were for the misses of run T11:

- Port buffers are ``sg13g2_buf_2`` (``buffer_ports -buffer_cell``), whose
  limit is 600 fF. The repairs time a new net from placement, which lay
  about 30% under the extraction on the 1,150 um stream nets of run T11.
- The top's flow reads the partition's budget views: copies of each
  corner's view, written in the same session, with every input's hold
  constraint raised to the minimum budget. The minimum budget of every
  input is 0 ns from the partition's reference register, whose early clock
  arrival the copy takes (0.851 ns at the fast corner, 1.878 ns at the slow
  one). Sign-off and the hand-off read the plain views.

The tree stage's hold repair added 1,063 and then 19 hold buffers against
the budget views. The flow's final report read:

.. code-block:: text

   shift    fast   setup   22.878  ...   hold    0.034
   func     slow   setup    0.197  ...   hold    0.266
   func     fast   setup    2.003  ...   hold    0.040

The whole ``make signoff-top`` on run T12 printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1705 s
   PASS  lvs          10 of 10 items passed, 410 s
   PASS  ir           2 of 2 items passed, 461 s
   FAIL  electrical   19 of 20 items passed, 65 s
         fail pending/capacitance: nothing fails under the pending row tororo_corr:electrical:capacitance: remove the row
   FAIL  record       13 of 17 items passed, 0 s
         fail die_area_um2: 9.2474e+06, recorded as 9.0028e+06 (within 1.8e+05)
   OPEN  levels       0 of 1 items passed, 0 s
   figures: ... power_mw=115.52 period_ns=8.33 setup_slack_ns=0.19653 hold_slack_ns=0.040458 timed_endpoints=17477 exceptions=1 ...
   SIGNOFF FAIL tororo_corr (not signed off): 28 passed; failed: electrical, record; open: levels; not applicable: frozen, rebuilt, faults

The capacitance check passes, so its pending row was removed, and the
recorded figures still came from the outline before run P13; they were
rewritten by ``signoff run --record`` with the design, placement, slack,
exceptions and constrained checks on run T12 (commit 6b3769e). The only
open item of substance is ``levels``, the partition's mutant draw. IR drop
is 0.70% on VDD and 0.66% on VSS; the workload run draws 115.5 mW.

The project's checks on the final databases of runs T12 and P14 read:

.. code-block:: text

   clock_tree: 16118 sinks, insertion min 4.392 max 5.053 mean 4.760 ns, skew 0.662 ns
   clock_tree:   top        3194 sinks, 4.501 to 4.767 ns
   clock_tree: FAIL 6_final slow: insertion delay 4.392 to 5.053 ns is outside 4.40 to 5.10 ns
   flat_timing: hold   func  fast   worst   -0.038 ns  from out_data[5]$_DFFE_PP_/Q  to scan_out[23]
   flat_timing:   u_part3/scan_in[1]             min flat  -0.016 budget   0.000 margin  -0.016
   flat_timing:   u_part0/scan_in[1]             min flat  -0.015 budget   0.000 margin  -0.015
   flat_timing: FAIL 6_final func fast: hold WNS -0.038 ns, 5 partition port checks worse than the budget

The skew now meets its limit (0.662 ns against 0.7), and the earliest sink
is 8 ps under the window. Flat timing got worse at the fast corner: five
``scan_in`` budgets miss by up to 16 ps, and a top-level output path
misses hold by 38 ps. Three causes were read from the tree:

- The partition's views were written with an ideal edge at ``clk``. In
  place, the clock taps give 0.176 to 0.180 ns of transition at the slow
  corner, and the partition's registers arrived about 0.03 ns later after
  the pin than the views said. The budget copies' floor is that much early
  too, which is what the ``scan_in`` misses show.
- The top's tree stage balanced its registers to the midpoint of the
  views' latency range (1.96 ns), while the mean over the partition's
  flops lies 0.15 ns later. The flat mean clock arrival, from which the
  top's port budgets count, includes the partitions' registers, so the
  top's own registers, at 4.501 to 4.767 ns against the partitions' mean of
  about 4.79 ns, launch ``scan_out`` early.
- The tree stage read the top's registers at 4.725 to 4.882 ns and the
  partition pins at 2.786 ns; the extracted database read 4.501 to 4.767
  and 2.729 ns. The top's clock wires lay mostly on Metal3 and Metal2 (70
  and 37 of 113 mm), which the platform's 2.49 ohm/um overstates, as it
  did in the partition.

A what-if in the timing session (``replace_cell``, not applied) showed that
sizing one trunk buffer down (``clock_trunk_3`` to ``sg13g2_buf_8``) would
move every sink 0.020 ns later and bring the range inside the window. It
was not used, since the three causes above are in the flow and the next
run (T13) takes them at their source.

14. Views timed with the clock taps' transition, top balanced to the mean (run T13)
===================================================================================

Run T13 rebuilt the top from synthesis on partition P14 with the flow of
commit 2541928 and the ECO stage's fix of commit a44bb66 (the ECO stage had
stopped on a report channel that ``clock_measure.tcl`` now also uses). The
partition's views were written with 0.18, 0.11 and 0.07 ns of transition
at ``clk`` (slow, typical, fast), and each view session wrote the flops'
mean latency beside its view (2.107 ns at the slow corner). The top's tree
stage balanced its registers to that mean, and estimated its clock wires
with Metal3's resistance and capacitance.

The tree stage printed ``partition latency 1.720 to 2.349 ns, registers'
mean 2.107 ns`` and read the top's registers at 4.800 to 4.948 ns, the
partitions' at 4.432 to 5.069 ns. The flow's final report read setup +0.236
ns (slow, functional) and hold +0.041 ns (fast). The project's checks on the
final databases of runs T13 and P14 read:

.. code-block:: text

   clock_tree: 16118 sinks, insertion min 4.357 max 5.005 mean 4.756 ns, skew 0.648 ns
   clock_tree:   top        3194 sinks, 4.653 to 4.971 ns
   clock_tree: FAIL 6_final slow: insertion delay 4.357 to 5.005 ns is outside 4.40 to 5.10 ns
   flat_timing: setup  func  slow   worst    0.062 ns  from u_part1/u_rotate.g_multiply[0].s[0]$_DFF_P_/Q  to u_part1/u_rotate.rotated[15]$_DFF_P_/D
   flat_timing: hold   func  fast   worst    0.032 ns  from u_merge.capture[701]$_DFF_P_/Q  to scan_out[26]
   flat_timing: PASS 6_final func fast
   flat_timing:   u_part0/dmp_data[7]            min flat  -0.023 budget   0.000 margin  -0.023
   flat_timing: FAIL 6_final func slow: 2 partition port checks worse than the budget

Flat timing has no negative slack in either mode or corner, and every
budget is met at the fast corner, the ``scan_in`` misses of run T12
included. Two minimum budgets of partition outputs miss at the slow corner
(``u_part0`` ``dmp_data[6]`` and ``[7]``, 19 and 23 ps), which the
partition's own closure owns. The top's registers now sit inside the
partitions' range (4.653 to 4.971 ns), and the skew is 0.648 ns.

The window got worse: the earliest sink is 43 ps under 4.4 ns. In place,
the partition's sinks lie 1.676 to 2.305 ns after its pin, as in run T12,
while the views written with 0.18 ns at ``clk`` say 1.720 to 2.349 ns: the
transition overstates the in-place latency by 0.044 ns, where the ideal
edge understated it by 0.03 ns. The top centred the range it read from the
views (4.402 to 5.046 ns in its final report), so the real range sits 0.044
ns low. A transition between the two, or centring on the flat range, is the
next step; it was not run.

The sign-off run of ``make signoff`` on the same databases (section 15)
failed its antenna check on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 12 s
         fail nets: 1 nets break an antenna rule: _4046_ on Metal3 at u_merge.serial_word[141]$_DFF_P_/D (ratio 232.82, at most 200.00)

The flow's own antenna check reads the same net from the ECO stage on.
Each of the hold stage's three repair rounds inserted one diode on it and
routed again, and the net still broke the rule after each; why the diodes
do not relieve it (their place or the layer that joins them) was not read.

15. The misses of run T13's sign-off, read
==========================================

The ``make signoff`` of run T13 failed the top's antenna, electrical and
record checks, and the project's clock and flat checks (README, Release
1.0 of commit a44bb66). Each was read on run T13's databases in diagnostic
sessions (OpenROAD's database and timer, not flow stages):

- **Slew of 5.65 ns on two nets.** The four pins over the slew limit are
  the ends of two nets, ``dmp_data[686]`` and ``dmp_data[602]``, from
  ``u_part3`` to ``u_merge.capture`` flops, each with its guard diode. Each
  was routed 5.5 mm where its pins are 0.65 mm apart (0.82 pF): down the
  channel on Metal4 to the die's south margin, along it on Metal3 and up
  the east margin on Metal2, back into the band. No other net of the
  15,489 had more than 0.42 mm of wire over its pins' half perimeter, and
  none used the margins in run T12. The detour first appears in the ECO
  stage's database (``5_3_eco``), whose incremental route set the two
  nets' guides through the full band. The die margins carry no top cell
  or pin, but were open to the routers.
- **331 fF on ``fanout6239``.** The buffer is one of the fanout buffers of
  ``scan_en``. Functional mode holds ``scan_en`` at 0 by case analysis, so
  its tree is a constant net there, and every repair after placement runs
  in functional mode only; shift mode, which times the tree, was never
  repaired electrically.
- **Clock window 43 ps low.** The ECO stage centres the insertion range
  that the partition's views give on the window's middle less
  ``clock_flat_offset``, the amount by which flat timing reads later than
  the views. That offset was measured as +0.045 ns on views written with
  an ideal clock edge (run T4). The views of run T13 were written with
  0.18 ns of transition at ``clk`` and read 0.044 ns later than flat
  timing, so the offset's sign had turned and the stage aimed 0.089 ns too
  low.
- **Two output budgets at the slow corner.** The views give each output
  its latest clock-to-output delay, which the top's hold repair reads as
  the earliest: for ``u_part0`` ``dmp_data[7]`` 3.29 ns from the clk pin,
  where the specification's minimum budget lets it change at the mean
  register latency (2.11 ns). With the budget in place of the view the
  top's hold check reads -0.012 ns on that path at the slow corner; the
  flat check reads -0.023 ns.
- **Antenna, net ``_4046_``.** A ``sg13g2_mux2_1`` drives the D pin of
  ``u_merge.serial_word[141]`` 550 um away; the flop's last piece of wire
  is 259 um of Metal3 (partial ratio 230, limit 200). The hold stage's
  three repair rounds placed seven diodes 20 to 30 um from the flop, and
  the router joined each through Metal4, so none is joined while Metal3
  is etched. Routing the net again on its guides with the diodes in place
  (the hold stage's database, 266 s of detailed routing) gave the same
  route and ratio 232.39.
- **Wire length record.** Run T13's 1.7135e6 um against run T12's recorded
  1.6778e6 um; the two detoured nets account for 9.7 mm of the 35.7 mm.

16. Margins blocked, shift repaired, window offset and output budgets (run T14)
================================================================================

Run T14 is the top of ``make signoff`` at commit 10459f7, on partition
P15 (*Partition: pin diodes fixed beside their pins*). The changes, one
for each cause of section 15:

- ``flow/tororo_corr/obstructions.tcl``: one set of router obstructions
  for every stage that routes, over the partitions as before and now over
  the die margins beside them on Metal2 to TopMetal1; the channels stay
  open for the clock and the channels' cells. The resizing and hold stages
  route under them too.
- The ECO and hold stages repair electrically in shift mode as well as in
  functional mode.
- ``clock_flat_offset`` is -0.044 ns, run T13's measured offset.
- The partition's view sessions write a third copy of each view, read by
  the top's flow for minimum delays only, in which every output changes
  at the mean register latency plus the hold uncertainty, corrected for
  the early derate that the top's hold check puts on the clk pin's arrival
  and on the arc (2.389 ns slow, 1.103 ns fast for P15, against 3.29 ns
  and more in the view). A first version without the pin's share was
  read by every stage: the tree stage's hold repair, on placement
  estimates with its 0.10 ns margin, then inserted 1,970 hold buffers
  where it inserts 1,158 without the copy, and the band's global route ran
  its overflow iterations for over 35 minutes (run T14a, stopped; the
  corrected copy gave 1,953). The tree stage now leaves the 816 partition
  output nets out of its hold repair (1,162 buffers, global route in 112
  s), and the ECO and hold stages on the extracted database repair them.

The top was built from its floorplan stage in the same build folder as
run P15, after ``make signoff`` at commit 90a6665 had been stopped in run
T14a's global route; the partition's stages kept their input digests, its
views were written again. The stages read:

.. code-block:: text

   4_cts       1,162 hold buffers (1,037 in run T13 on P14)
   5_1_grt     96 s, no overflow
   5_2_route   1,654 s, no violations, 0 antenna violations
   5_3_eco     eco: insertion centred at 4.795 ns against 4.794 by the views
               eco: 172 cells added, 242 placed anew; 52 added at global route
   5_5_hold    27 cells added, 49 nets routed again, 0 antenna violations
   6_final     setup +0.154 ns (slow, functional), hold +0.037 ns (fast)

No net of the final database has a wire in the die margins, and none has
more than 0.36 mm of wire over its pins' half perimeter (run T13: two
nets of 4.86 mm). The ``make signoff`` printed:

.. code-block:: text

   SIGNOFF OPEN corr_part (not signed off): 28 passed; open: mutants
   FAIL  antenna      1 of 2 items passed, 14 s
           fail pending/nets: nothing fails under the pending row tororo_corr:antenna:nets: remove the row
   PASS  electrical   19 of 19 items passed, 84 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tororo_corr (not signed off): 28 passed; failed: antenna; open: levels
   pin_diodes: FAIL 43 problems on 153 input pins
   flat_timing: PASS 6_final func slow
   flat_timing: PASS 6_final func fast
   flat_timing: PASS 6_final shift slow
   flat_timing: PASS 6_final shift fast
   clock_tree: 16118 sinks, insertion min 4.436 max 5.092 mean 4.833 ns, skew 0.655 ns
   clock_tree: PASS 6_final slow

Every class that section 15 read is closed in this run: the antenna check
finds no net over the rule (its only failure is the pending row that
asked for a net that no longer fails; the row was removed), the
electrical check passes (worst slew 2.058 ns against 2.507, worst
capacitance 257.4 fF), the wire length is within the record (1.6789e6
um), flat timing meets every budget in both modes at both corners (2,848
and 2,856 port checks; setup +0.050 ns, hold +0.015 ns), and the clock
insertion through both levels is 4.436 to 5.092 ns with 0.655 ns of skew.
Sign-off's own figures for the top: setup +0.154 ns, hold +0.038 ns, IR
drop 0.73%, 116.1 mW in the workload run, DRC and LVS passing. The window
is met by 36 ps at the early end and 8 ps at the late end; the range is
0.656 ns wide against a window of 0.7 ns, so the centring leaves 22 ps a
side at best.

With the stale antenna row removed (commit 20fef49), ``make signoff`` was
run once more on the same build folder, every flow stage up to date, and
printed ``SIGNOFF OPEN tororo_corr (not signed off): 29 passed; open:
levels`` and ``SIGNOFF OPEN corr_part (not signed off): 28 passed; open:
mutants``, with the same figures and the same results of the project's
checks (the pin-diode check failing, every other passing).
