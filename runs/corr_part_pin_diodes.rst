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
