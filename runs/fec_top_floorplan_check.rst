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

On the placed top (stand-in partition outline, 119.016 x 101.034 um)::

   PASS channel u_part0 to u_part1: 10.008 um
   PASS east channel, row 0: 9.976 um
   PASS spine over u_part0: 40.000 um
   PASS die aspect: 2.007 (526.064 x 262.068 um)
   PASS scan chains through their partitions: 16 of 16
   NOTE utilization of the top rows: 13.4% (22835 cells)
   76 passed, 0 failed

A copy of that database with ``u_part1`` moved 3 um east gives a 13 um
channel, and the check fails on it with exit status 1::

   FAIL channel u_part0 to u_part1: 13.008 um, limit 0 to 12.0 um
   75 passed, 1 failed

Without its input it fails as well::

   FAIL the check could not run: ORD-0007
   0 passed, 1 failed

==========================  ===============  ===========
input                       channel P0-P1    verdict
==========================  ===============  ===========
placed top                  10.008 um        76 passed
u_part1 moved 3 um east     13.008 um        1 failed
missing database            none             1 failed
==========================  ===============  ===========

The check has not yet been run on the partition's real abstract. OpenROAD
takes no arguments after its script, so the database comes in through
``TOP_CHECK_ODB``.
