=====================================
Check: four-state reset simulation
=====================================

The whole block is simulated in Icarus Verilog from its RTL, with the kit's
SRAM models (``FUNCTIONAL``) and the kit's model of ``sg13g2_slgcp_1``.
Every register starts unknown. Every input except ``clk`` and ``rst_n`` is
held low, so every clock-gate write enable is low, and ``rst_n`` is held low
for the minimum of 4 cycles from *Tororo-CORR interface*, section 7. From
the last reset edge to cycle 600 the testbench checks, half a cycle after
each edge, that none of 18 control outputs is unknown: ``out_valid`` and
``out_last`` at the top, and ``dmp_valid``, ``sts_ready``, ``sts_idle`` and
``sts_drop`` at each partition's pins. ``out_valid`` must stay low, and every
``sts_ready`` must be high 522 cycles after reset begins.

A status request then follows. Its four beats must be fully known and must
read type 4, ``READY`` set, no slot active, the request's tag, and every
counter zero. This second step is needed because the reset terms of the
clock gates guard flags and counters that reach the ports only through a
status packet (see section 2).

The check is run by ``make check-fourstate`` (``tests/fourstate/run.sh``).
It fails when Icarus or a source file is missing, when the design does not
compile, or when the last line is not ``FOURSTATE PASS``.

1. Result
=========

The RTL as committed passes. ``sts_ready`` rises in cycle 520.

.. code-block:: text

   FOURSTATE PASS 18 control outputs known from cycle 4 on, status packet known
   fourstate: PASS

2. Reset terms of the clock gates
=================================

Each of the 27 clock-gate enables that carries a reset term was run once
with that term removed. With inputs held low, none of them left a control
output unknown. The registers behind those gates hold data, configuration
or counts, and every flag that drives a control output is clocked without
a gate. The status request then exposed one of them, as the table shows.

.. table:: Reset term removed from one clock gate

   =====================================  ==================  ===================================
   Gate enable                            Idle control check  Status packet check
   =====================================  ==================  ===================================
   ``corr_counter`` (every event count)   pass                fail, beats 1 to 3 unknown
   ``corr_decode`` tag and configuration  pass                pass (loaded before use)
   ``corr_merge``, ``corr_outport``       pass                pass (loaded before use)
   ``corr_predict`` terms and replay      pass                pass (not read by idle traffic)
   ``part_*`` pipeline and offset gates   pass                pass (not read by idle traffic)
   =====================================  ==================  ===================================

The gates of ``part_gate`` (dispersion offsets) and ``part_phase`` (active
slot) matter only once samples flow, so this check does not cover them.
They are covered by the testbench runs from random start states.

3. Seen to fail
===============

Two copies of single RTL files under ``build/checks/`` each make the check
fail. The first removes the reset term from the counter's clock gate:

.. code-block:: text

   mkdir -p build/checks/bad_counter_gate
   sed 's/assign enable = (step != '"'"'0) || !rst_n;/assign enable = (step != '"'"'0);/' \
       rtl/corr_counter.sv > build/checks/bad_counter_gate/corr_counter.sv
   tests/fourstate/run.sh build/checks/bad_counter_gate

   FOURSTATE status beat 1 is 00000000xxxxxxxx
   FOURSTATE status beat 2 is xxxxxxxxxxxxxxxx
   FOURSTATE status beat 3 is xxxxxxxxxxxxxxxx
   FOURSTATE FAIL 3 unknown control values or status beats, 3 wrong

``DROPPED`` reads zero in that run only because its gate saw an unknown
enable while the reset was still low. The second copy drops the reset of
``out_valid`` in ``rtl/corr_outport.sv`` and fails the idle check:

.. code-block:: text

   FOURSTATE out_valid is x in cycle 4
   FOURSTATE FAIL 597 unknown control values or status beats, 0 wrong

4. Not checked
==============

Reset in mid-traffic, and resets longer than the minimum, are left to the
testbench. Icarus ignores the RTL's assertions (``-gno-assertions``).
