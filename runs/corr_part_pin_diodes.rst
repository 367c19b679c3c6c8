=====================================================================
Partition: pin diodes fixed beside their pins
=====================================================================

Run P15 rebuilt ``corr_part`` from synthesis, as the first half of the
``make signoff`` of commit 90a6665 on an empty build folder. Its only
change to the partition's flow is where the pin diodes stand. The outline,
pins, constraints and clock tree settings are those of run P14.

1. Cause
========

Every data and control input of the partition has an antenna diode
(``sg13g2_antennanp``) on its net, so that a top route of any length that
lands on the pin is protected. The placement stage put each diode at its
pin and left it PLACED. The project's pin-diode check
(``tests/pin_diodes.py``, ``make check-pin-diodes``) was written against
run P14's final database, and fails there:

.. code-block:: text

   pin_diodes: 153 input pins, diode distance from the pin median 80.8 um, largest 139.1 um
   pin_diodes:   pin Metal2, joined on Metal2: 2
   pin_diodes:   pin Metal2, joined on Metal3: 19
   pin_diodes:   pin Metal2, joined on Metal4: 35
   pin_diodes:   pin Metal2, joined on Metal5: 20
   pin_diodes:   pin Metal4, joined on Metal4: 43
   pin_diodes:   pin Metal4, joined on Metal5: 34
   pin_diodes: FAIL 261 problems on 153 input pins

The 357 signal pins share about 300 um of the bottom edge between the
phase table and the core's corner, and the first row there is nearly full
of input buffers and hold cells. The legaliser moved the diodes a median
40 um away already at placement, and the clock tree and repair stages
further, to 81 um. The router then joined 108 of the 153 diodes to their
pins through a layer above the pin's own, so a top wire on the pin's layer
was not protected while that layer was etched. One example, ``cfg_data[10]``
(pin on Metal2): the wire leaves the pin on Metal2, climbs to Metal5 and
comes down 56 um away at a hold buffer, where the diode stood.

2. Change
=========

``flow/scripts/place.tcl`` now puts each diode on the free site nearest
its pin, in the rows along the pin edge and clear of fixed cells, and
fixes it there (FIRM) before legalisation, so that the other cells make
room and no later stage moves it. Tried on run P14's global placement
before the run: median distance 8.8 um, slack at placement -0.146 ns
against -0.150 ns.

3. Result
=========

The flow's final report of run P15 read setup +0.034 ns (slow, functional)
and hold +0.026 ns (fast), against +0.040 and +0.056 ns in run P14, and a
clock spread of 0.660 ns (2.134 to 2.793 ns from the pin), as in P14. The
route stage took 748 s (579 s in P14) and ended without violations. The
pin-diode check on its final database:

.. code-block:: text

   pin_diodes: 153 input pins, diode distance from the pin median 8.5 um, largest 11.9 um
   pin_diodes:   pin Metal2, joined on Metal2: 35
   pin_diodes:   pin Metal2, joined on Metal3: 39
   pin_diodes:   pin Metal2, joined on Metal4: 2
   pin_diodes:   pin Metal4, joined on Metal4: 75
   pin_diodes:   pin Metal4, joined on Metal5: 2
   pin_diodes: FAIL 43 problems on 153 input pins

Every diode is now within 12 um of its pin, and 110 of 153 are joined
through the pin's own layer or below (45 in P14). The check still fails:
39 Metal2 pins are joined through Metal3 and four pins two layers up. The
pins stand about 0.84 um apart and the Metal2 tracks beside them carry
their neighbours' wires into the core, so the router jogs on Metal3 to
reach the diode. Joining every diode on Metal1 or Metal2 would need the
diode's access fixed before routing (a pre-routed stub, or pins spread
further apart); it was not tried, and the miss is listed in
``signoff/pending``.

4. Second attempt: pins that reach over their diode (trials P16a, P16b)
=======================================================================

The routed wires of run P15 showed the cause of the 39 Metal2 misses.
``cfg_data[26]``, for example, leaves its pin (x = 1,659.36 um) on Metal2,
jogs twice on Metal2 in the die margin to the track at 1,657.44 um, climbs
to Metal3 at the height of the diode's row and comes down on the diode's
pin at 1,658.88 um. The diode stood in the second row, 0.48 um off the
pin's track, and the track straight above the pin was taken. In run P15,
the diodes of the Metal4 pins took many of the first row's sites under
the Metal2 pins, which left those diodes up to 3.3 um off their pins'
tracks.

Trial P16a (from the floorplan stage, on the synthesis of P15) placed
the diodes of the 76 Metal2 inputs first, each in the first row with its
pin's Metal2 access track (0.48 um from the cell's left edge, as the
router used in P15) under the pin, and made those pins reach 6.56 um into
the die, over the diode's pin. The Metal4 inputs' diodes took the nearest
sites left. After the global and detailed route:

.. code-block:: text

   pin_diodes: 153 input pins, diode distance from the pin median 6.1 um, largest 9.5 um
   pin_diodes:   pin Metal2, joined on Metal2: 70
   pin_diodes:   pin Metal2, joined on Metal3: 6
   pin_diodes:   pin Metal4, joined on Metal4: 77
   pin_diodes: FAIL 6 problems on 153 input pins

Each of the six had its diode reached by a via on the diode's second
access track (0.96 um from its left edge), one track east of the pin,
and a Metal3 jog from the pin's upper end: ``cfg_data[28]`` came down at
(1,657.92, 6.30) um beside a pin on the track at 1,657.44 um.

Trial P16b added a pad of the pin's own metal over the diode's pin,
across both access tracks (0.68 x 2.11 um for each Metal2 input), so
that a via on either track lands on the pin. After the global and
detailed route and after the last repair of the routed database:

.. code-block:: text

   pin_diodes: 153 input pins, diode distance from the pin median 6.1 um, largest 9.5 um
   pin_diodes:   pin Metal2, joined on Metal2: 76
   pin_diodes:   pin Metal4, joined on Metal4: 77
   pin_diodes: PASS 153 input pins

The slack before the last repair was -0.084 ns (functional, slow; P15
-0.110 ns) and the hold slack +0.023 ns (fast; P15 +0.037 ns); the route
ended without violations and without antenna violations. The floorplan
check now allows a pin's shapes to reach into the first row, so long as
one of them lies on the die's bottom edge; it was seen to fail on a
database with one pin lifted 10 um off the edge (section 6 of the
floorplan check's record). The change is commit 804cd1a. The Metal4
inputs' diodes are joined on Metal4, the pin's own layer, which is the
lowest layer on which any wire can reach such a pin.

5. Run P16 and the scan enable's tree (trial P17a)
==================================================

Run P16 rebuilt the partition from synthesis with commit 97e93e6, as the
first half of a ``make signoff`` from a clean checkout on an empty build
folder. Up to its last repair stage it repeated trial P16b exactly. The
pin-diode check passed on its final database (153 of 153, as in P16b).
The flow's final report read setup +0.005 ns (functional, slow) and hold
+0.054 ns (fast), and sign-off agreed (+0.005163 and +0.05397 ns).
Sign-off's electrical check failed in shift mode:

.. code-block:: text

   capacitance/shift/slow_1p08V_125C  1 pins over; worst fanout12902/X 340 fF (at most 300)
   capacitance/shift/typ_1p20V_25C    1 pins over; worst fanout12902/X 311.5 fF (at most 300)

``fanout12902`` is a buffer of the ``scan_en`` tree, driving the scan
enables (SCE) of nine flops and the dump clock gate of the accumulator
control. Both modes hold ``scan_en`` by case analysis, so the repairs of
the routed database pass over its tree, which was last repaired with the
case lifted at placement, on estimated wires. Run P15 had met the limit
on its routing; P16's routing of the neck differed after the diode and pin
changes, and the tree's longest net came out over it.

From commit 31ed550 the last repair (``flow/scripts/eco_incremental.tcl``)
repairs the tree again with the case lifted, after the hold repair of
shift mode. Trial P17a ran that stage on P16's routed database: with the
case lifted, the repair found five slew, two fanout and two capacitance
misses, inserted three buffers and resized one cell, and sign-off's
electrical and slack checks then passed (19 of 19 and 30 of 30; setup
+0.022 ns, hold +0.054 ns).

6. Run P17
==========

Run P17 rebuilt the partition from synthesis with commit 8557b01 (flow
files as commit 99644e5, which holds the fix of section 5), as the first
half of a ``make signoff`` from a clean checkout on an empty build folder
(started 13:37 UTC on 2026-12-25). Up to its last repair stage it is run
P16; the last repair is trial P17a's. The partition's sign-off read
``SIGNOFF OPEN corr_part (not signed off): 28 passed; open: mutants``,
with the electrical check passing (19 of 19) and these figures:

.. code-block:: text

   figures: ... die_area_um2=2.034e+06 core_area_um2=2.0095e+06 cell_area_um2=5.1725e+05 wire_length_um=1.755e+06
            power_mw=23.592 period_ns=8.33 setup_slack_ns=0.021562 hold_slack_ns=0.054 timed_endpoints=17344

Setup +0.022 ns and hold +0.054 ns are trial P17a's, and the utilization
is 52.94% (standard cells 517,251 um2 and macros 546,574 um2 over the
core). A run of the same flow files on another clean build folder
(commit 99644e5, stopped once the partition was done) gave the same
sign-off figures.
