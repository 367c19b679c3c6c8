==============================================
Partition: last repair on the routed database
==============================================

The repair in ``eco.tcl`` works on the extracted parasitics of the first
routed database and then reroutes the whole partition. The new wires took
back part of what it gained, and run P10 ended with one setup endpoint at
-0.028 ns and one accumulator macro input (``A_DIN[2]``) over its slew
limit. A new stage, ``5_3_eco``, repairs once more on the extraction of
that rerouted database and routes again only the nets whose pins were
added, resized or moved. Every other cell is locked during legalisation,
and every other wire stays as it was extracted.

The partition was rebuilt from synthesis for these runs, from the flow of
commit c242e92 with the new stage. Up to ``5_route`` it repeated run P10
exactly (-0.028 ns on ``u_rotate.cosine[16]`` to ``u_rotate.rotated[95]``).

1. First attempt
================

The stage read the extracted parasitics alone. The resizer then had no
estimate for the nets that it made and timed them with no wire:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 12 buffers in 17 nets.

One of those buffers, an ``sg13g2_buf_1`` for a fanout repair, came to
drive 0.252 pF once routed, with a slew of 1.59 ns, and the extracted
timing of the final database fell to -0.259 ns (8 endpoints), on
``u_accum.head_valid`` to ``u_accum.head_word[55]``.

2. Fix
======

Each mode now reads the placement estimate first and the extraction over
it. The extraction still times every unchanged net (the worst slack read
-0.03 ns before the repair, as extracted), and the nets that the repair
makes are estimated from placement. The second attempt added 35 cells,
placed 36 and routed 77 nets again.

.. code-block:: text

   eco: 35 cells added, 36 placed anew, 77 nets routed again

3. Results
==========

The table compares the final database of run P10 with the one after the
new stage (run P12). Both are from ``signoff run`` except the first
attempt (P11), which is the flow's own extracted report.

.. table:: Routed partition before and after the last repair

   ===========================  ===========  ============  ============
   Figure                       P10          P11           P12
   ===========================  ===========  ============  ============
   Setup slack, slow (ns)       -0.028       -0.259        +0.020
   Failing setup endpoints      1            8             0
   Hold slack, fast (ns)        +0.026       +0.049        +0.042
   Slew and capacitance pins    1            -             0
   Router violations            0            -             0
   Utilization                  54.3%        -             54.4%
   Power (workload)             23.7 mW      -             23.7 mW
   Static IR drop               0.08%        -             0.08%
   ===========================  ===========  ============  ============

The whole ``signoff run`` of P12 (with ``--record``, which wrote
``runs/signoff.csv``) passed every check but the partition's mutant draw
(25 of 30, open). DRC took 942 s and passed, as did LVS, equivalence,
gate-level simulation, routing, antennas and IR. Its pending rows for
setup, slew and the record then held nothing, and were removed.

The clock tree of the final database is the same as before the stage:
flops 2.114 to 2.732 ns from the ``clk`` pin (spread 0.618 ns), and the
four read clocks 0.133 to 0.176 ns ahead of their capturing flops.
