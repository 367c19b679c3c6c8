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
