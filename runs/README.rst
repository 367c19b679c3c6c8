=================
Tororo-CORR runs
=================

Each row is one implementation run that decided something. Slacks are at
the slow corner for setup and at the worst corner for hold, with 5% OCV and
0.25 ns of setup uncertainty. Before the clock tree the clock is ideal and
hold is not repaired, so hold figures of placement runs are not judged.
The records explain each run; a dash means the stage did not give the
figure.

.. table:: Runs

   ====  ============  ================================  ============  ========  ========  =========  ========  =====  ===========  ============================================
   Run   Level         Change                            Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)   Record
   ====  ============  ================================  ============  ========  ========  =========  ========  =====  ===========  ============================================
   P1    corr_part     First full RTL, PHASOR_BITS 8     placement     -0.28     -0.92     -0.61      -         -      -            corr_part_outline, corr_part_placement
   P2    corr_part     PHASOR_BITS 7, multiply and sum   placement     -0.95     -1.93     -0.48      -         -      -            corr_part_placement
                       in one stage
   P3    corr_part     Rounding moved to the requantize  placement     -0.90     -146.7    -0.51      -         -      -            corr_part_placement
                       stage; scan_en free in func
   P4    corr_part     scan_en held at 0 in func         placement     -0.35     -9.70     -0.63      -         -      989,881      corr_part_placement
   P5    corr_part     Clock tree, repair at both        clock tree    +0.011    0         +0.080     -         -      -            corr_part_placement
                       corners (first outline)
   P6    corr_part     Widened outline                   placement     -0.43     -1.93     -0.63      -         -      -            corr_part_outline
   P6R   corr_part     Widened outline, routed           extracted     -0.345    -4.52     -0.043     0         -      1,062,105    corr_part_signoff_1
   P7    corr_part     Routed again after repair         sign-off      -0.087    -0.39     -0.030     0         6      1,065,597    corr_part_signoff_1
   P8    corr_part     Hold margin 0.15                  global route  -0.02     -0.04     +0.147     364       -      -            corr_part_route
   P9    corr_part     Density 0.50, repair on           extracted     -0.011    -0.011    +0.010     0         0      1,061,462    corr_part_route
                       extracted parasitics
   P10   corr_part     Slew and capacitance margins in   sign-off      -0.028    -0.028    +0.026     0         0      1,061,571    corr_part_route, corr_part_signoff_2
                       that repair
   P11   corr_part     Last repair on the routed         extracted     -0.259    -1.248    +0.049     0         -      -            corr_part_eco
                       database, new nets unestimated
   P12   corr_part     Last repair, placement estimate   sign-off      +0.020    0         +0.042     0         0      1,062,141    corr_part_eco
                       under the extraction
   P13a  corr_part     Outline for 53%, pin diodes,      clock tree    -         -         -          -         -      -            corr_part_closure
                       scan_en timed in shift            (stopped)
   P13b  corr_part     Clock pin without a diode         sign-off      -         -         -          0         0      -            corr_part_closure
                                                         (views
                                                         refused)
   P13c  corr_part     Pin strip kept out on Metal2 to   global route  -         -         -          307       -      -            corr_part_closure
                       Metal5                            (stopped)
   P13   corr_part     Pin strip kept out on Metal3 and  sign-off      +0.062    0         +0.044     0         0      1,063,567    corr_part_closure
                       Metal5
   P14   corr_part     Clock wire on Metal3 at the       sign-off      +0.040    0         +0.056     0         0      1,062,014    corr_part_clock_balance
                       tree stage, late branches
   P15   corr_part     Pin diodes fixed on the sites     sign-off      +0.034    0         +0.026     0         0      1,062,304    corr_part_pin_diodes
                       nearest their pins
   P16a  corr_part     Metal2 inputs reach over their    detailed      -         -         -          0         0      -            corr_part_pin_diodes
                       diodes (trial)                    route
   P16b  corr_part     P16a with a pad over each         last repair   -0.084    -0.250    +0.023     0         0      -            corr_part_pin_diodes
                       diode's pin (trial)               (before)
   P16   corr_part     P16b in make signoff, commit      sign-off      +0.005    0         +0.054     0         0      1,063,779    corr_part_pin_diodes, after_release_1_0
                       97e93e6 (electrical missed)
   P17a  corr_part     scan_en tree repaired in the      sign-off      +0.022    0         +0.054     0         -      -            corr_part_pin_diodes, after_release_1_0
                       last repair (trial on P16)        (electrical,
                                                         slack only)
   P17   corr_part     P16 with the fix of P17a, make    sign-off      +0.022    0         +0.054     0         0      1,063,825    corr_part_pin_diodes, after_release_1_0
                       signoff of commit 8557b01
   T1    tororo_corr   First placement, placed abstract  placement     -0.001    0         -0.12      -         -      -            top_first_placement
   T2    tororo_corr   scan_en held, repair at place     placement     +0.21     0         -0.07      -         -      -            top_scan_enable
   T3    tororo_corr   Trunk and tree, global route      global route  -6.99     -151.0    -3.55      yes       -      -            (this table)
   T4    tororo_corr   Widened partition's routed        extracted     -0.513    -0.532    -0.114     0         0      -            top_route
                       views, routed
   T5    tororo_corr   Repair on the extraction, full    extracted     -0.325    -4.179    -0.036     0         0      -            top_route
                       reroute
   T6    tororo_corr   Second repair at the new global   sign-off      -0.293    -3.281    -0.026     0         0      -            top_route
                       route
   T7    tororo_corr   That repair with 0.35 ns in hand  detailed      -         -         -          0         86     -            top_route
                                                         route
                                                         (stopped)
   T8    tororo_corr   Resizing only on T6, reroute of   sign-off      +0.161    0         -0.024     0         0      -            top_route
                       the changed and edge nets         (part)
   T9.1  tororo_corr   Hold stage on T8, edge nets       sign-off      -         -         -          0         0      -            top_route
                       globally rerouted                 (part)
   T9.2  tororo_corr   Edge nets kept on their guides    detailed      -         -         -          0         90     -            top_route
                                                         route
                                                         (stopped)
   T9    tororo_corr   Only changed nets routed again    sign-off      +0.169    0         +0.037     0         0      -            top_route
                                                         (part)
   T9b   tororo_corr   Capacitance margin 35%            detailed      -         -         -          0         41     -            top_route
                                                         route
                                                         (stopped)
   T10   tororo_corr   Antenna values in the partition   sign-off      -0.155    -0.294    +0.036     0         0      -            top_route
                       abstract, top rebuilt             (part)
   T10b  tororo_corr   Hold stage without sg13g2_buf_1   sign-off      +0.119    0         +0.036     0         0      -            top_route, check_antenna_strict
   T11   tororo_corr   Rebuilt on P13 with the new       sign-off      +0.119    0         +0.048     0         0      -            top_route
                       constraints                       (part)
   T12   tororo_corr   Rebuilt on P14, budget views,     sign-off      +0.197    0         +0.040     0         0      -            top_route
                       sg13g2_buf_2 port buffers
   T13   tororo_corr   Views with clk transition, top    sign-off      +0.236    0         +0.041     0         0      -            top_route
                       balanced to partition mean
   T14a  tororo_corr   Die margins blocked, output       global route  -         -         -          yes       -      -            top_route
                       budget copy at every stage        (stopped)
   T14   tororo_corr   Margins blocked, shift repair,    sign-off      +0.154    0         +0.038     0         0      -            top_route
                       window offset, output budgets
   T15a  tororo_corr   Guard diodes fixed beside their   global route  -         -         -          yes       -      -            top_guard_diodes
                       gates, cells pushed (trial)
   T15b  tororo_corr   T15a, free spots first (trial)    global route  -         -         -          yes       -      -            top_guard_diodes
   T15c  tororo_corr   Free aligned spots only (trial)   global route  -0.14     -1.38     -0.07      0         -      -            top_guard_diodes
   T15d  tororo_corr   T15c with both access tracks      global route  -0.18     -2.05     -0.06      0         -      -            top_guard_diodes
                       (trial)
   T15   tororo_corr   T15d on P16, commit 97e93e6;      global route  -0.03     -0.06     -0.02      0         -      -            top_guard_diodes, after_release_1_0
                       stopped in the repair reroute
                       (GRT-0116)
   T15e  tororo_corr   Free aligned spots within five    global route  +0.02     0         -0.01      0         -      -            top_guard_diodes
                       rows (trial on T15, detailed
                       route too)
   T16   tororo_corr   T15 with the repair reroute       repair        -         -         -          yes       35     -            top_guard_diodes, after_release_1_0
                       underated, make signoff of        detailed
                       commit 8557b01, on P17            route
                                                         (stopped)
   T16a  tororo_corr   T16's route; the repair routes    repair        -         -         -          0         792    -            top_repair
                       only the changed nets (trial)     detailed
                                                         route
                                                         (stopped)
   T16c  tororo_corr   Calibrated signal wires in every  global route  -         -         -          yes       -      -            top_repair
                       stage, commit ee567dc (trial)     (stopped)
   T16b  tororo_corr   Calibrated wires in the repair    repair        +0.182    0         -0.086     0         394    -            top_repair, after_release_1_0
                       after the tree, commit cf90654    detailed
                       (trial)                           route
                                                         (stopped)
   T16e  tororo_corr   T16b, every net routed again on   repair        +0.182    0         -0.086     0         441    -            top_repair
                       kept guides (trial)               detailed
                                                         route
                                                         (stopped)
   T16f  tororo_corr   T16e with hold margin 0.04        repair        +0.182    0         -0.086     0         308    -            top_repair
                       (trial)                           detailed
                                                         route
                                                         (stopped)
   T16d  tororo_corr   T16b with hold margin 0.04,       final         +0.168    0         +0.017     0         0      -            top_repair, after_release_1_0
                       commit 099fd87 (trial)            (extracted)
   P18   corr_part     P17's flow, make signoff of       sign-off      +0.022    0         +0.054     0         0      1,063,825    top_repair, after_release_1_0
                       commit 099fd87
   T17   tororo_corr   T16b and T16d, make signoff of    sign-off      +0.167    0         +0.039     0         0      -            top_repair, after_release_1_0
                       commit 099fd87, on P18
   T17a  tororo_corr   Fanout stage on T17's hold        fanout stage  +0.170    0         +0.040     0         0      -            top_repair, after_release_1_0
                       database (trial)
   T18   tororo_corr   T17 with the fanout stage, make   sign-off      +0.169    0         +0.039     0         0      -            top_repair, after_release_1_0
                       signoff of commit 95a5005 on a
                       copy of T17's folder
   P19   corr_part     P18's flow, make signoff of       sign-off      +0.022    0         +0.054     0         0      1,063,825    top_repair, after_release_1_0
                       commit d59b1a5
   T19   tororo_corr   T18's flow, make signoff of       sign-off      +0.169    0         +0.039     0         0      -            top_repair, after_release_1_0
                       commit d59b1a5 from a clean
                       checkout, on P19
   P20a  corr_part     Diodes at every signal pin,       extracted     -0.029    -0.029    +0.052     0         0      1,062,907    corr_part_pin_diodes
                       Metal2 pins over them, on P19's
                       synthesis
   P20b  corr_part     Metal4 pins over their diodes in  extracted     +0.014    0         +0.057     0         0      1,065,545    corr_part_pin_diodes
                       the second row
   T20a  tororo_corr   No guard diodes, on P20a          global route  -0.15     -3.24     -0.04      0         -      -            corr_part_pin_diodes, top_guard_diodes
   T20b  tororo_corr   On P20b, whole pins in the        global route  -         -         -          27 cells  -      -            corr_part_pin_diodes
                       abstract
   T20c  tororo_corr   Abstract pins cut to 1 um         global route  -         -         -          -         -      -            corr_part_pin_diodes
                                                         (stopped)
   T20m  tororo_corr   Merge mirrored west of x = 2,100  placement     -1.21     -33.23    -          -         -      -            top_guard_diodes
                       um, on T20a                       (route
                                                         stopped)
   T20d  tororo_corr   Abstract pins cut to 2 um, on     detailed      -         -         -          0         0      -            corr_part_pin_diodes, top_guard_diodes
                       P20b                              route
   T20e  tororo_corr   Band column kept free of cells,   placement     +0.23     0         -          -         -      -            top_guard_diodes
                       on P20b (global route stopped)
   T20f  tororo_corr   Antenna repair with diodes only,  detailed      -         -         -          0         0      -            top_guard_diodes
                       on T20d's tree                    route
   P20   corr_part     P20b's flow, make signoff of      sign-off      +0.014    0         +0.057     0         0      1,065,545    corr_part_pin_diodes
                       commit cd501c0 from a clean
                       checkout
   T20   tororo_corr   T20d's flow, the same make        detailed      -         -         -          0         -      -            top_guard_diodes
                       signoff, on P20                   route
                                                         (stopped)
   P21   corr_part     P20's flow, make signoff of       sign-off      +0.014    0         +0.057     0         0      1,065,545    corr_part_pin_diodes,
                       commit 3eb28ce from a clean                                                                                  make_signoff_3eb28ce.txt
                       checkout
   T21   tororo_corr   T20f's flow, the same make        sign-off      +0.068    0         +0.042     0         0      -            top_guard_diodes, make_signoff_3eb28ce.txt
                       signoff, on P21
   T22a  tororo_corr   Sizing for capacitance, on T21's  sign-off      +0.052    0         +0.042     0         -      -            top_shift_capacitance
                       stage 5_3_eco                     (electrical,
                                                         timing)
   P22   corr_part     P21's flow, make signoff of       sign-off      +0.014    0         +0.057     0         0      1,065,545    make_signoff_cd7a9b5.txt
                       commit cd7a9b5 from a clean
                       checkout
   T22   tororo_corr   T22a's flow, the same make        sign-off      +0.052    0         +0.042     0         0      -            top_shift_capacitance, make_signoff_cd7a9b5.txt
                       signoff, on P22
   P23   corr_part     read_mode undoes the case         sign-off      +0.014    0         +0.057     0         0      1,065,545    make_signoff_d64f522.txt
                       analysis, make signoff of
                       commit d64f522
   T23   tororo_corr   The same flow and make signoff,   sign-off      +0.051    0         +0.043     0         0      -            top_shift_capacitance, make_signoff_d64f522.txt
                       on P23 (flat timing -0.001 ns)
   T24a  tororo_corr   Hold delays kept behind input     final (flat)  +0.055    0         -0.006     0         0      -            top_port_reference
                       buffers that branch, from T23's
                       stage 4_cts
   T24b  tororo_corr   Output hold repaired against the  final (flat)  +0.055    0         +0.027     0         0      -            top_port_reference
                       flat reference, on T24a's stage
                       5_4_size
   P24   corr_part     P23's flow, make signoff of       sign-off      +0.014    0         +0.057     0         0      1,065,545    make_signoff_fec5905.txt
                       commit fec5905 from a clean
                       checkout
   T24   tororo_corr   T24b's flow, the same make        sign-off      +0.157    0         +0.048     0         0      -            top_port_reference, make_signoff_fec5905.txt
                       signoff, on P24
   E1    corr_part     ECO 1 on the routed partition,    route         -         -         -          -         -      -            partition_read_ahead_eco
                       first form (stale database)
   E2    corr_part     Global route started after the    route         -         -         -          -         62     -            partition_read_ahead_eco
                       change (stale database)
   E3    corr_part     Comparison ahead of the address   route         -         -         -          -         0      -            partition_read_ahead_eco
                       buffers, no cell removed
                       (stale database)
   E4    corr_part     Global route first again, scan    final         +0.041    0         +0.050     0         0      1,082,932    partition_read_ahead_eco
                       shared out (stale database)
   E5    corr_part     E4's flow on P24's database       sign-off      +0.052    0         +0.055     0         0      1,086,363    partition_read_ahead_eco
                       (parasitics and gate-level
                       read failed on net names)
   E6    corr_part     E4's flow on P24's database,      sign-off      +0.052    0         +0.055     0         0      1,086,363    partition_read_ahead_eco
                       nets named apart from cells
   TE6   tororo_corr   T24's top with E6's partition     sign-off      +0.157    0         +0.048     0         0      -            partition_read_ahead_eco
                       (flat +0.074 ns, +0.029 ns)
   P25   corr_part     P24's flow, make signoff of       sign-off      +0.014    0         +0.057     0         0      1,065,545    make_signoff_4cee915.txt
                       commit 4cee915 from a clean
                       checkout
   E7    corr_part     E6's flow on P25, the same make   sign-off      +0.052    0         +0.055     0         0      1,086,363    make_signoff_4cee915.txt
                       signoff
   T25   tororo_corr   T24's flow, the same make         sign-off      +0.157    0         +0.048     0         0      -            make_signoff_4cee915.txt
                       signoff, on P25
   TE7   tororo_corr   T25's top with E7's partition,    sign-off      +0.157    0         +0.048     0         0      -            make_signoff_4cee915.txt
                       the same make signoff (flat
                       +0.074 ns, +0.029 ns)
   ====  ============  ================================  ============  ========  ========  =========  ========  =====  ===========  ============================================

Runs P11 and P12 rebuilt the partition from synthesis with the flow of
commit c242e92 and the new last-repair stage; up to that stage they
repeated run P10 exactly. Runs T4 to T8 placed and routed the top on the
partition views of run P12, and runs T9 to T10b on the same partition
database with the views rewritten (run T10 added antenna values to its
LEF). Runs T6 and T10b had whole sign-off runs; runs T8, T9, T9.1 and T10
only the timing, electrical and routing checks. Run T10b is the committed
top flow. The area column of the top is left empty,
since its die holds the partitions.

Runs P13a to P13 rebuilt the partition from synthesis on the outline for
53% (1,874.88 x 1,084.86 um), and run T11 the top on it with the committed
constraints. Run T11 had the timing, electrical, placement, routing and
antenna checks of sign-off only.

Run P14 rebuilt the partition from its floorplan stage with the tree
changes of commit 5be6a51, and run T12 the top on it from synthesis; both
had whole sign-off runs (``signoff run --record`` for P14, ``make
signoff-top`` for T12).

Runs P16 and T15 are the ``make signoff`` of commit 97e93e6 from a clean
checkout on an empty build folder: the partition's sign-off failed its
electrical check in shift mode (trial P17a tried the fix), and the top
stopped in its repair stage's global reroute, one track over capacity
across the band (the top's guard-diode record, section 4). The same
stage, rerun on T15's database with Metal3 and Metal5 underated in the
reroute (commit 99644e5), routed globally without overflow. Trials
P16a, P16b, T15a to T15e ran single stages in scratch folders on the
databases named in their records.

Runs P17 and T16 are the ``make signoff`` of commit 8557b01 (flow files
as commit 99644e5) from a clean checkout on an empty build folder. The
partition's sign-off was OPEN on its mutant draw alone; the top's repair
stage left 21 global-route cells one track over in the band's east
column and 5 routing violations after its 30 passes, 12 after its first
antenna round's, and was at 35 in its second antenna round when the
session that ran it ended; the run did not finish.

Trials T16a to T16f ran the top's stages in scratch folders: T16a on
T16's routed database, T16c from synthesis on P17's partition, T16b from
T16's tree database through the detailed route, and T16d to T16f on
T16b's routed database. The repair stage's figures are those extracted
before its repair; T16d's are those of its final database, after the
resizing, hold and final stages. ``make signoff`` runs of commits ee567dc
and cf90654 were started and stopped (the top repair record, section 4).

Runs P18 and T17 are the ``make signoff`` of commit 099fd87 from a clean
checkout on an empty build folder (2 h 0 min): the partition repeated
run P17, the top failed sign-off's electrical check on one clock
buffer's fanout. Trial T17a ran the new fanout stage on T17's hold
database in a scratch folder. Run T18 is the ``make signoff`` of commit
95a5005 on a copy of T17's build folder, which rebuilt only the top's
stages from the fanout stage on and ran both sign-offs and the own checks
again; it is not a run from a clean checkout. Sign-off slacks of T17 and
T18 are those of the sign-off figures (setup 0.1673 and 0.16859 ns, hold
0.039349 and 0.03864 ns).

Runs P22 and T22 are the ``make signoff`` of commit cd7a9b5 from a clean
checkout on an empty build folder (16:01 to 18:27 UTC), the release run
of Release 1.1: partition OPEN on its bench run ``short_frames`` and
coverage, top OPEN on ``levels`` alone, every own check passing (excerpt
in ``make_signoff_cd7a9b5.txt``). The partition repeated run P21 byte for
byte; the top differs from run T21 from its sizing stage on, which now
holds every driver to its capacitance limit in shift mode too (trial T22a;
*Top level: the scan enable's capacitance in shift mode*).

Runs E1 to E6 are ECO 1 on the frozen partition's final database
(*Partition: read-ahead ECO*). E1 to E4 ran on a partition database of
2026-12-24 left in the working build folder, older than the output-pin
diodes, which the abstract stage refused after run E4. Run E5 was run E4's
flow on run P24's database with nets named like their cells, and was
stopped in sign-off. Run E6 is the same flow with those names changed, on a
copy of run P24's build folder, and run TE6 is run T24's top database
assembled with E6's partition. Neither is a clean-checkout run.

Runs P25, E7, T25 and TE7 are the ``make signoff`` of commit 4cee915
from a clean checkout on an empty build folder, the first with ECO 1 in
it (11:15 to 14:45 UTC on 2026-12-27, excerpt in
``make_signoff_4cee915.txt``). They give the figures of runs P24, E6, T24
and TE6: ``SIGNOFF OPEN`` for the frozen configurations on the frozen
RTL's miss, ``SIGNOFF PASS`` for both ECO configurations, and every own
check passing but the ECO partition's routed utilization (54.1%), so that
the run ends ``make signoff: failed: check-eco``. All four
configurations passed their record checks against the recorded figures
(16 of 16 items at the partition, 17 of 17 at the top).

Runs P24 and T24 are the ``make signoff`` of commit fec5905, after the
release, from a clean checkout on an empty build folder (20:25 UTC on
2026-12-26 to 00:08 UTC on 2026-12-27). The checkout started at commit
bcf2e3c and was moved forward twice while the top's routed stages ran,
each time before the stages that read the changed files (*Top level:
port paths against the flat reference*, section 7). The partition is
again P22's byte for byte, the top's final DEF and netlist are those of
trial T24b, the sign-off verdicts are those of Release 1.1, and every own
check passed, with flat timing at +0.055 ns of setup and +0.027 ns of
hold. Trials T24a and T24b ran the top's stages from 4_cts on a copy of
run T23's build folder, whose partition and earlier top stages have the
same content. Their figures are those of the flat check on their final
databases.

Runs P23 and T23 are the ``make signoff`` of commit d64f522, after the
release, from a clean checkout on an empty build folder (16:01 to 19:35
UTC, beside runs P22 and T22): the same verdicts, the partition byte for
byte as P22, but the project's flat timing check failing by 1 ps on the
top's path from ``out_ready`` to ``out_data[56]`` (excerpt in
``make_signoff_d64f522.txt``; *Top level: the scan enable's capacitance
in shift mode*, section 7).

Runs P20 and T20 are the ``make signoff`` of commit cd501c0 from a clean
checkout on an empty build folder, the first release run of Release 1.1.
Its partition signed off as trial P20b (every figure the same), and failed
only the record check, on the top bench's figures still in
``signoff.csv``. Its top repeated trial T20d pass for pass through the
slow detailed route and was stopped in its first antenna round, once
trial T20f had shown the cause (the antenna repair's jumpers). Runs P21
and T21 are the ``make signoff`` of commit 3eb28ce after that fix, from a
clean checkout on an empty build folder (12:35 to 15:05 UTC): partition
OPEN on its bench run ``short_frames`` and coverage, top FAIL on one
net's capacitance in shift mode and on its recorded power, every own
check passing (excerpt in ``make_signoff_3eb28ce.txt``). Trials P20a to T20f and T20m prepared them (*Partition:
pin diodes fixed beside their pins*, sections 7 and 8; *Top: guard diodes
at the gates that the partitions drive*, sections 7 to 10).

Runs P19 and T19 are the ``make signoff`` of commit d59b1a5 (flow files
as commit 95a5005) from a clean checkout on an empty build folder
(2 h 41 min, beside other runs): the partition OPEN on its mutant draw,
the top OPEN on ``levels`` alone, every figure and own check as in P18
and T18, the guard-diode check failing (pending).

The runs from P16 to T19 are followed in order in *After Release 1.0:
runs P16 to T19*, which also compares runs P19 and T19 with Release 1.0.

The make signoff of commit edbfc66
from a clean checkout on an empty build folder repeated runs P15 and T14
exactly (every sign-off figure and own check the same).

Runs P15 and T14 are the ``make signoff`` of the Release 1.0: P15 rebuilt
the partition from synthesis on an empty build folder at commit 90a6665,
T14a was the top of that invocation, stopped in its global route, and T14
rebuilt the top from its floorplan stage on the same folder at commit
10459f7. Both had whole sign-off runs within ``make signoff``. Run T13
(commits 2541928 and a44bb66, on P14) had the whole sign-off of the
earlier ``make signoff``.

Runs P1 to P4 and T1 to T2 were made on the first partition outline
(1,667.04 x 1,183.14 um), which gave a die of 1.32:1; P6 to P10 on the
widened one (1,836.0 x 1,077.3 um). Run T3 used the partition abstract of
the first outline, whose clock latency did not include the partition's
tree, and its global routing overflowed at the band centre, where the four
partition necks meet. It was stopped and is not carried further.

The pictures of the placed and routed layouts are in ``pictures/``: the
routed ones (``top_route.png``, ``corr_part_route.png``) are those of runs
T22 and P22, drawn by ``flow/scripts/picture.py`` from the final databases.
