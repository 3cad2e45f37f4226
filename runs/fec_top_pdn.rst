Top power grid and bump sites
=============================

The grid has M1 and M2 rails with M5 and M6 straps in the spine and channels,
M7 pairs at 10.8 um over the whole die with a second set a quarter pitch off
over the middle third of each partition column, and M8 and M9 pairs 10 um
apart. The bump array is 11 by 5 at 50 um on the 598.144 x 299.072 um die,
centred, with columns alternating VDD and VSS (30 VDD and 25 VSS bumps, one
per 5,963 and 7,156 um2 of die). Each bump has a 16 um M9 pad that is the net's pin
and gives five feed points to ``flow/fec_top/bumps.toml``. The stage ends
with ``check_power_grid`` on both nets. Three runs on the stand-in
partition outline (a 526 x 262 um die) failed that check.

In the first, every VDD pad was reported open::

   [WARNING PSM-0038] Unconnected shape on net VDD at (30.032um, 23.034um) - (46.032um, 39.034um), layer: M9.
   [ERROR PSM-0069] Check connectivity failed on VDD.

pdngen starts each pair with the ground strap and takes the offset as the
strap centre, so the VDD pads sat on VSS straps. The stripes now start with
power and their offsets are centres.

In the second, the bottom rails at the die edge lost their vias::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (443.1000 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (526.014um, 0.009um), layer: M1.

The core is now 0.54 um inside the die on every side.

In the third, the check had nothing to feed the nets from::

   [ERROR PSM-0025] VDD does not contain any terminals

The bump pads are now block pins of VDD and VSS.

============================  ===============  ===============
run                           VDD              VSS
============================  ===============  ===============
pairs starting with ground    25 pads open     connected
core at the die edge          connected        bottom rail open
no supply pins                no terminals     not checked
bump pads as pins             connected        connected
============================  ===============  ===============

The stage takes 64 to 96 s. The drop itself was not analyzed here. Sign-off
takes the feed points from ``bumps.toml``. M8 and M9 get the extraction
rules' resistance (8.4e-3 and 8.9e-3) in this stage. The cut pitches for V6
(0.078 um) and V8 (0.114 um) keep the cuts 46 and 74 nm apart. No DRC run
has checked the grid yet.
