======================================
Partition: Metal5 straps over the band
======================================

The partition's grid has Metal1 rails, TopMetal1 straps as its supply pins,
and Metal5 straps over the four macros that cross their upright Metal4
supply pins. The first grid also laid Metal5 straps across the whole width
at 75.6 um, over the rows of the logic band, joined to TopMetal1 only.

1. Failure
==========

With those straps pdngen could not join the Metal1 rails near each Metal5
strap to TopMetal1, and it stopped.

.. code-block:: text

   [INFO PDN-0001] Inserting grid: core
   [WARNING PDN-0178] Remaining channel (4.8000, 222.8000) - (1662.2400, 238.3600) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (4.8000, 260.6000) - (1662.2400, 276.1600) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

31 channels were left, each about 15.6 um tall and repeating every
37.8 um, the spacing of the Metal5 straps. The rails climb to TopMetal1
through stacked vias, and the likely cause is that the stacks near a Metal5
strap of the other net could not be placed.

2. Fix
======

The band has no Metal5 straps. Its rails climb straight to the TopMetal1
straps, 3 um wide at 75.6 um, and the Metal5 straps stay over the macros in
a grid of their own (2 um at 20.16 um), which joins VDD!, VDDARRAY! and
VSS! to TopMetal1. Metal5 in the band is then left to signals.

.. table:: Grid runs

   ================================  ==============  =========================
   Grid                              pdngen          check_power_grid
   ================================  ==============  =========================
   Metal5 over band and macros       PDN-0179        not reached
   Metal5 over the macros only       1 to 2 s        VDD and VSS in one piece
   ================================  ==============  =========================

3. Not checked
==============

Static IR drop has not been analysed. The band's current reaches
TopMetal1 only through the via stacks under each strap, so the drop within
the partition's 1.5% must be shown once the routed database exists.
