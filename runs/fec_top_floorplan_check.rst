Top floorplan check
===================

``flow/common/check_top_floorplan.tcl`` (``make top-check``) reads the placed
top and holds it to the floorplan: eight ``fec_part`` instances fixed inside
the die, R0 in the south row and MX in the north row, every channel between
0 and 12 um, the spine at 40 um within 0.5 um and at least 38.9 um, a die
aspect of 2.00 within 0.02, partition ports on their spine edge, top pins on
their edges, a top signal layer of M7 in the database with no signal pin or
wire above it, top logic only in the spine and the southwest corner (buffers
aside), and sixteen scan chains that each run from ``scan_in[c]`` through
chains 2(c mod 2) and 2(c mod 2)+1 of ``u_part(c/2)`` and top flops to
``scan_out[c]``. It ends with a count of passed and failed items and exits 1
on any failure, including a check that can't run.

On the placed top with the partition's abstract (139.536 x 118.26 um)::

   PASS channel u_part0 to u_part1: 8.016 um
   PASS east channel, row 0: 7.984 um
   PASS south channel under u_part0: 11.276 um
   PASS spine over u_part0: 40.000 um
   PASS die aspect: 2.000 (598.144 x 299.072 um)
   PASS top logic in the spine and southwest corner: 0 of 25968 cells elsewhere
   PASS scan chains through their partitions: 16 of 16
   NOTE utilization of the top rows: 22.0% (25968 cells)
   76 passed, 0 failed

A copy of that database with ``u_part1`` moved 5 um east gives a 13 um
channel, and the check fails on it with exit status 1::

   FAIL channel u_part0 to u_part1: 13.016 um, limit 0 to 12.0 um
   75 passed, 1 failed

Without its input it fails as well::

   FAIL the check could not run: ORD-0007
   0 passed, 1 failed

Two earlier runs decided the floorplan. With 10 um channels everywhere the
partition's abstract gave a die of 608.144 x 296.52 um, and the check failed
on the aspect (2.051). The channels between partitions and at the west and
east edges are now 8 um, and the south and north channels (11.276 um) follow
from the 2:1 die. In the same run one gate (the ``test_enable`` OR) sat in the
south channel under ``u_part3``, because the global placer ignored the soft
blockages. The rows are now cut back from every channel but the southwest
corner, with hard blockages left in their place.

==========================  ===============  ==============  ===========
input                       channel P0-P1    aspect          verdict
==========================  ===============  ==============  ===========
10 um channels              10.008 um        2.051           2 failed
8 um channels, cut rows     8.016 um         2.000           76 passed
u_part1 moved 5 um east     13.016 um        2.000           1 failed
missing database            none             none            1 failed
==========================  ===============  ==============  ===========

OpenROAD takes no arguments after its script, so the database comes in
through ``TOP_CHECK_ODB``.
