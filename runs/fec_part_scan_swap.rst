Scan flop swap by odb
=====================

Synthesis maps every flop of the partition to ``DFFHQNx1`` once
``DFFHQx4`` is barred, and the floorplan stage turns each into the
``SDFHx1`` of the same flavour. The first swap used ``dbInst::swapMaster``
and stopped on the first flop:

.. code-block:: text

   [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L base_q\[6\]$_SDFF_PN0_

odb swaps only between masters with the same number of pins, and the scan
flop has two more (SE and SI). The swap now records the nets on CLK, D and
QN, destroys the flop and creates the scan flop under the same name, then
joins SE to ``scan_en``. SI stays open until the chains are stitched after
the first global placement.

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
flops swapped (placeholder)    0            3,047
flops swapped (RTL)            n/a          5,991
plain flops left               3,047        0
=============================  ===========  ===========

``SDFHx1`` has only an inverting output, so every stage of a chain inverts,
and a chain of odd length drives its ``scan_out`` as the inverse of its
``scan_in``. In the first run with the RTL, chain 0 held 1,497 flops and was
inverting, and chains 1 to 3 held 1,498 flops each and were not. The stitcher
prints the polarity of each chain and writes the order of every chain to
``reports/scan_chains.tsv`` beside the databases, since both change with the
flop count. A shift simulation through the chains has not been run yet.
