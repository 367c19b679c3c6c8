=====================================================
Run record: request timing figures of the interface
=====================================================

What was run
============

``runs/interface_timing/run.sh`` (2026-12-27, on the RTL of commit
4cee915): a scratch bench, ``runs/interface_timing/tb_req.sv``, around
``tororo_corr`` with the kit's SRAM models, built with Verilator 5.046 and
run in a few cases. It is not part of ``make ci`` or of sign-off and checks
nothing by itself; it prints the cycles that section 6 and 7 of
*Tororo-CORR interface* now give. Cycle numbers are rising edges counted
from 1; an input is presented at the edge that samples it and an output
beat is transferred at the edge that takes it, as in the interface and in
the reference model. ``out_ready`` is high throughout; the cases with
``out_ready`` held low were not run here. R = 9 is the first edge with
``rst_n`` high, and the slot is enabled at R+600; requests from R+700.

Results
=======

.. table:: Figures read from the run

   ===============================================  ======================================================
   Case                                             Result
   ===============================================  ======================================================
   Status request at 709, output idle               ``status_start`` sampled high at 726, first beat 730
                                                    (21 cycles after the request)
   Dump request at 709, output idle                 ``dump_start`` sampled high at 727, first beat 739
                                                    (30 cycles after the request)
   Second status request 15 / 16 cycles after the   15: refused (``STATUS_REFUSED`` 1); 16: accepted, sent
   first                                            after the first
   Status request 16 / 17 cycles after a dump       16: the status packet goes first; 17: it follows the
   request                                          dump's last beat
   Dump request in the cycle of a dump's last       6882 (the last transfer): refused (``DUMP_REFUSED`` 1);
   transfer / one cycle later                       6883: accepted, a second dump follows
   Status request at R+499 / R+500                  ``READY`` 0 / 1
   Sample beat at R+519 / R+520 (slot enabled at    Blanked (``BLANKED`` 1) / accumulated (``BLANKED`` 0),
   R+100)                                           the 520-cycle rule of section 4.5 on the same count
   ===============================================  ======================================================

Seen from the ports, a status packet therefore starts 16 cycles after its
request (a second status request presented then is no longer refused) and
a dump 17 cycles after it (a status request presented then no longer goes
first); ``status_start`` and ``dump_start`` inside ``corr_merge`` are
sampled one cycle later, behind the input decoder's register. The
``READY`` boundary was also read with a reset of 23 cycles and random
initial state (``+verilator+rand+reset+2``, seed 1): R+499 reports 0 and
R+500 reports 1.

A packet behind another
=======================

``runs/interface_timing/run_order.sh`` (2026-12-27, on the RTL of commit
2f2e7c0, which is that of 4cee915): a second scratch bench,
``runs/interface_timing/tb_order.sv``, around ``tororo_corr`` with the same
models and Verilator, and ``runs/interface_timing/order_check.py``, which
reads the bench's event lines and computes each packet's start from port
cycles by the rule of section 6: the latest of the cycle in which the
packet would start with the output idle (16 cycles after its status
request, 17 after its dump request), the cycle after the fifth-last beat
counted back from the last beat of the packet ahead is presented, and,
behind a status packet, 5 cycles after that packet started. An output beat
counts as presented at the first edge at which it is on ``out_data`` with
``out_valid`` high. The checker also holds the later of the last two bounds
to no later than 3 cycles before the last beat ahead is presented (exactly
then where ``out_ready`` was high from reset to that beat), and a packet
started with the output idle to its first beat 5 (status) or 13 (dump)
cycles after the start, with the bound behind such a status packet at its
first beat. It fails on any difference, on an unparsed line, on a run that
did not reach its end and on a run without packets; it was seen to fail on
a log with one start moved by a cycle, on a log without its end line, on a
log with a foreign line and on an empty one. The start cycle is read inside
``corr_merge`` (``status_start``, ``dump_start``) and taken one cycle
earlier, as the first run record found at the ports; in the cases below it
is also seen at the ports, as the cycle from which a further request waits
behind the packet.

.. table:: Cases at the ports (R = 9; every case passed the checker)

   ====================================================  ===========================================================
   Case                                                  Result
   ====================================================  ===========================================================
   Status request S1 at 709, dump request at 710,        S1 starts 725, beats presented 730 to 733. S2 at 720:
   S2 at 720 or 721, ``out_ready`` high                  S2 starts 745 and the dump 750, 5 cycles after S2. S2 at
                                                         721 (S1's first beat): the dump starts 730 and S2 6883,
                                                         3 cycles before the dump's last beat (6886) is presented
   The same, ``out_ready`` low from 730 for 3, 21 or     S2 at 720 goes first; the dump starts 750, 755 and 1034,
   300 cycles                                            the later of 750 (5 cycles after S2 starts) and the
                                                         cycle after S1's last beat is presented (736, 754 and
                                                         1033). S2 at 721: the dump starts 730 in each
   Dump request at 709 (last transfer X = 6882), status  S2 at 6878 (X-4) refused, at 6879 (X-3) accepted; the
   request at 1009 waiting, S2 at 6878 or 6879           waiting packet starts 6879, the cycle after the
                                                         fifth-last beat (6878) is presented
   The same, ``out_ready`` low for 10 cycles from the    X moves to 6892; S2 at 6878 refused, at 6879 (X-13)
   presentation of any one of the dump's last five       accepted
   beats
   Status packet A started at 725 with the output idle,  B starts 742, its beats presented h+4 to h+7. C starts
   ``out_ready`` low from 730 to h-1 (h = 760, 800), B   at h+4, the cycle after A's last beat (h+3, the
   at 726, C at 745, D at h+3 or h+4                     fifth-last beat counted back from B's last) is presented:
                                                         D at h+3 refused, at h+4 accepted
   ====================================================  ===========================================================

.. table:: Random requests (400,000 cycles from R+700 each; every run passed the checker)

   ================================  ========  ==========================  ===============  ===========
   Runs                              Packets   Start set by the packet     Bound at 3       Differences
                                               ahead (status+5 / fifth-    cycles before
                                               last beat)                  the last beat
   ================================  ========  ==========================  ===============  ===========
   Seeds 1 to 8, random              3,917     587 (86 / 501)              2,485            0
   ``out_ready``
   Seeds 11 to 14, ``out_ready``     3,836     240 (66 / 174)              3,832 of 3,832   0
   high
   ================================  ========  ==========================  ===============  ===========

The packets started with the output idle were 2,712 and 3,576 in the two
groups; behind 2,657 and 3,486 of them, status packets, a further packet
followed. Not covered by these runs: sample traffic (so ``sts_idle`` never holds a
dump), dump requests held for ``READY`` or a slot, and a reset during a
packet. In the random runs the start is read only inside ``corr_merge``.
