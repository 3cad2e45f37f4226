Partition grid: boundary rails cut off
======================================

The first power grid of the partition was built on a core equal to the die,
with the SRAMs flush with the south edge. ``check_power_grid`` failed on VSS:

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (70.5000 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (18.900um, -0.009um) - (50.706um, 0.009um), layer: M2.
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_2_1410/VSS at location (43.902um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The south rail is centred on the die edge, so half of it lies outside the
die, and pdngen drops every M2 to M5 via on it. Between the SRAMs the rail
then reaches no strap.

The core now starts one row (0.27 um) above the south edge and ends one row
below the north edge, so every rail and its vias lie inside the die. The
SRAMs stay flush with the die edges. ``place_macro`` refuses a macro outside
the core (MPL-0034), so the floorplan places them through odb.

==================================  ==============  ==============
Check                               Before          After
==================================  ==============  ==============
VDD shapes connected                yes             yes
VSS shapes connected                no (4 rails)    yes
Core rows                           358             356
==================================  ==============  ==============

This run used a placeholder netlist with the partition's ports and SRAMs,
since the RTL did not elaborate yet. The fix does not depend on the logic.
Via spacing against the DRC deck was not checked, because nothing in this
flow is routed.
