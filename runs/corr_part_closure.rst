=====================================================================
Partition: outline at 53%, pin diodes and the scan enable in shift
=====================================================================

Run P13 rebuilt ``corr_part`` from synthesis with three changes: an outline
sized from what the routed partition of run P12 took, a diode beside every
input pin, and the scan enable timed in shift mode. They go into one
rebuild, together with the top's output load, so that the top is rebuilt
once on the result.

1. Outline
==========

Run P12 was routed at 54.4% against the target of 53%. Its outline had been
planned with 15% of the scan netlist's area for the clock tree and repair
buffers and three delay cells on each of 250 macro inputs. The routed
database took more of both, as its area report shows.

.. code-block:: text

   Design area 1062141 um^2 54% utilization.
     Clock buffer                           1316   58779.30
     Timing Repair Buffer                   4331   42856.13

The tree's ``sg13g2_buf_16`` stages and the 145 hold cells above the plan
were read as the cause. Recovering them would change the partition's
latency, which the top's tree is balanced to, so the outline was grown
instead. The allowance is now 22% and 300 hold inputs, the figures of run
P12, and the width follows from a top die of 1.60:1. The floorplan stage
prints the derivation.

.. code-block:: text

   core width for a 1.60:1 die                   1864.88 um
   core                                          1865.28 x 1077.30 um
   die                                           1874.88 x 1084.86 um
   top die, estimate                             3828.48 x 2394.04 um, 1.599:1

The partition die is 2,033,985 um2, inside the specification's 2,040,000
um2. The own floorplan check now holds the routed partition at 53% within
half a point. On run P12's database it failed as it should:

.. code-block:: text

   FAIL utilization_routed: 54.4% routed, target 53% within half a point

2. Pin diodes
=============

A diode (``sg13g2_antennanp``) is placed beside every input pin after the
placement's repair, connected to the pin's net and legalised with the other
cells. The abstract adds its diffusion area to the pin's
``ANTENNADIFFAREA``, and the view stage now stops when an input other than
the clock has none.

The first run (P13a) also put one on the clock pin, and the tree builder
stopped on it while balancing latency:

.. code-block:: text

   [WARNING ODB-0047] instance pin_diode_44 has no output pin
   Signal 11 received
    2# odb::dbITerm::getNet() const in /usr/local/bin/openroad.bin
    3# cts::LatencyBalancer::buildGraph(odb::dbNet*) in /usr/local/bin/openroad.bin

The clock pin therefore has no diode. The top drives it from a tap buffer
beside it, and the top's own guard diode stands there as before. 153 inputs
are guarded.

The second run (P13b) routed cleanly, but its abstract was refused:

.. code-block:: text

   Error: abstract.tcl, 106 7 pins are off the die edge or covered by obstruction next to it, e.g. cfg_data[31]

With the diodes in the first rows of the neck, the router ran some pin nets
on Metal5 along the die edge below the pins' outer ends
(``Metal5 ( 1655520 420 ) ( 1700060 * )`` on ``cfg_data[31]``) and dropped
Metal4 stubs beside the pins, which the abstract shows as obstruction where
the top must reach them. A keep-out along the edge, 1.5 um deep on Metal2 to
Metal5 except at the pins, was tried next (P13c). Global routing then
overflowed in the neck's bottom row of tiles, because the vertical layers
lost every track between the pins there:

.. code-block:: text

   Metal2          130796         50254           38.42%             0 /  5 / 100
   Metal3          229236        102128           44.55%             1 /  1 / 11
   Metal4          315352         37959           12.04%             0 /  7 / 182
   Metal5          390216         47904           12.28%             2 /  1 / 14
   [ERROR GRT-0116] Global routing finished with congestion.

The committed flow blocks only the horizontal layers, Metal3 and Metal5,
1.0 um deep along the edge (run P13). Global routing then had no overflow.

The layer on which the router joins each diode to its pin was not checked.
A diode joined only above the pin's layer protects the gates from the top's
wire only once that layer is made.

3. Scan enable in shift mode
============================

Both modes held ``scan_en`` by case analysis, so its net to every scan mux
and clock gate was timed in no mode. Shift mode now leaves it free, with
its 20 ns budget from the pin, and the partition's timing views are written
with it free, so that they carry its arcs. Functional mode still holds it
at 0.

4. Results
==========

The table compares the committed partition of run P12 with run P13. Flow
figures come from the last repair's report on the extracted database, and
the others from the whole ``signoff run --record`` of each.

.. table:: Partition before and after

   =============================  ===================  ===================
   Figure                         P12                  P13
   =============================  ===================  ===================
   Die (um)                       1,836.00 x 1,077.30  1,874.88 x 1,084.86
   Die area (um2)                 1,977,920            2,033,980
   Utilization, routed            54.4%                52.9%
   Cells and macros (um2)         1,062,141            1,063,567
   sg13g2_dlygate cells           914                  949
   Clock buffers                  1,316                1,301
   Antenna cells                  173                  337
   Global route overflow          0                    0
   Setup, slow corner (sign-off)  +0.020 ns            +0.062 ns
   Hold, worst corner (sign-off)  +0.042 ns            +0.044 ns
   Timed endpoints (sign-off)     14,036               17,344
   IR drop (sign-off)             0.08%                0.07%
   Power, workload (sign-off)     23.71 mW             23.60 mW
   DRC, LVS, antennas (sign-off)  pass                 pass
   Mutants, all modules           25 of 30             25 of 30
   =============================  ===================  ===================

The sign-off run ended as follows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1127 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN corr_part (not signed off): 28 passed; open: mutants

The partition's own floorplan check passes on the routed database, with
the allowance judged on the placed one (53.0% planned). More endpoints are
timed because shift mode now times both states of every scan mux and
clock gate. The only open check is the mutant draw, which is unchanged.
