Top: first clock tree, routing and sign-off run
================================================

The top went from placement through its clock trees, global routing, hold
repair, detailed routing, fill and GDS on the partition's abstract, and
``signoff run signoff/fec_top.toml`` read the result. The top was placed
and its clocks built on the timing views of the partition's first routed
run; from detailed routing on it read the views of the second, whose pins
are the same. Figures are from this run unless named otherwise.

Clock trees
-----------

The stock tree builder put the top's registers about 1 ns after the clock
pin at SS, far over the 600 ps limit:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 190 sinks.
   [INFO CTS-0036]  inserted 174 delay buffers
   [INFO CTS-0101]  Average sink wire length 854.43 um
   clock balance: partition registers 697.3 ps, top registers 794.8 ps ...

It takes the 190 clock gates for macros and delays the whole register tree
by about 300 ps (16 BUFx16f) to meet their subtrees, and it merges the
eight partitions into one blockage that covers the spine, so that every
buffer that falls inside it is pushed out to the die edge, over 100 um from
its sinks. Leaf buffers of the scheduler ended up in the south channel
130 um below their flops, and shift-mode hold at FF read -445 ps.

The tree is now built in three parts (specification, Clock tree): a trunk
of seven BUFx16f stages from the southwest pin to the middle of the spine,
two binary trees of the same shape to the four columns (one for the
partitions' clock pins, one for the top's own sinks, each on its nearest
column), and a short branch for the AXI clock divider and mux. The tree
builder builds only below the four column nets and the AXI clock net,
without obstruction handling. Delay stages then balance the partitions'
registers, the top's registers and the AXI registers at SS:

==============================  =============  ==================
mean register arrival at SS     stock tree     trunk and trees
==============================  =============  ==================
partition registers             697 ps         749 ps
top ``clk`` registers           1,008 ps       738 ps
AXI registers                   1,405 ps       747 ps
==============================  =============  ==================

The trunk itself is slow: its 100 um stages along the spine take 75 to
78 ps each at SS, so it reaches the middle of the spine at about 380 ps and
the partitions' clock pins at about 560 ps, against the plan's 300 ps. That
is the largest part of the miss on the 600 ps insertion limit.

Scan ports and reset
--------------------

The scan ports sit in the south channel under each column. With no rows
near them east of P0, their buffers were placed in the southwest corner,
570 um away, and ``scan_in`` read -2.8 ns in the functional mode at global
routing. The south channel now keeps rows under each column's scan ports.
The synchronous core reset reached the egress join at the east end 97 ps
late. The join now takes a local copy of it, as the crossbar does.

Hold
----

Hold is repaired at global routing in a session with the fast corner
alone, in the shift mode and then the functional one. With both corners in
one session, the AXI clock took the slow latency up to its divider and
showed misses of up to -218 ps that no sign-off session has. The repair
added 1,695 buffers in the shift mode and 2,318 in the functional one.

Global routing
--------------

Global routing had no overflow (M2 22%, M3 11%, M4 26%, M5 9%, M6 21%, M7
0.3%). The stage's own report read setup at -2.57 ns on ``scan_in`` to
``u_part3`` and ``u_part7``: a wire-length repeater on that net was
legalized into the west channel, 575 um from its port. A fresh session on
the same database, which routes again before it estimates, read -192 ps at
worst over 102 endpoints:

=================================  =========
endpoints over, functional SS      count
=================================  =========
``u_axil.core_value`` (AXI read)   32
``u_part3``, ``u_part7`` ingress   15
``u_egress.local_row``             8
``u_xbar`` destination counters    20
scan ports and partition scan      15
others                             12
=================================  =========

The worst, the AXI read word into the core clock domain, crosses the die
from the southwest corner. It is the next item of closure work, with the
ingress broadcast to the far partitions.

GDS and sign-off
----------------

Detailed routing ended with no violation after 108 minutes on four threads.
Fill, extraction and the GDS (KLayout, with the partition's GDS merged)
followed. ``signoff run signoff/fec_top.toml -j 8`` then read the final
database and GDS (sign-off run 1 of ``fec_top``; layout from the stage
scripts of commit 258955e, configuration as committed with this record):
``SIGNOFF FAIL``, 24 checks pass, 7 fail. It took 59 minutes, most of it in
``drc`` (360 of 1,800 windows).

Before that run, two entries of the configuration were missing: the
``rebuilt`` check found the committed bump list older than the one that the
power grid stage writes (the die had grown since), and ``structure`` listed
the AXI4-Lite fields that the register map leaves unused (response codes,
protection, the byte offset, write data above bit 2 and strobes above byte
0). The bump list is now the generated one, and the unused fields are under
``[[allow]]`` with the register map's reason.

Passed: lock, rebuilt, size, structure, design, crossings, equiv, bench,
placement, coverage (99.9% lines, 99.3% branches), grid, parasitics,
gatesim (12 runs on the synthesized and final netlists, 24 of 24), macros,
power (382.0 mW, of which 356.3 mW in the eight partitions at their own
run's 44.54 mW), corners, exceptions, constrained, sdc, lvs, routing, rtl,
mutants (28 of 30, 18 of 20), goals.

Failed:

=============  ==========================================================
check          first routed top
=============  ==========================================================
slack          setup -1.62 ns at SS, 116 endpoints in func, 815 in
               capture: scan ports to the partitions' scan inputs and the
               last egress flops to ``scan_out``; hold -7 ps at FF func
               (``u_egress.egr_ready`` to ``u_part6``), -192 ps in shift
               (``rst_n`` to the core reset synchroniser's scan input)
electrical     slew over 320 ps on 304 pins at SS; worst 2.26 ns at
               ``wire5691``, a scan port repeater placed 570 um from its
               net in the west channel
clocks         clock slew 532 ps at TT on 20 AXI register pins (one leaf
               from the south channel to ``u_axil.read_ctrl`` in the
               spine); port skew 103 ps (``clk``, limit 44 ps) and 146 ps
               (``axil_clk``, limit 89 ps)
ir             110% on VDD and 33% on VSS: two rows of cells in the
               mouths of the channels between the columns, whose rails lie
               between the M5 straps and have no via; elsewhere a median of
               14.5 mV (VDD) and 17.6 mV (VSS), 32 mV at the 90th
               percentile of VSS, against 14 mV (2%)
drc            27 markers of M9.W.5 (no M9 wider than 4 um): the solid
               16 um bump pads
levels         the partition's own run fails (slack and IR)
record         no row for ``fec_top`` in ``runs/signoff.csv`` (the run was
               not made with ``--record``)
=============  ==========================================================

The worst setup path, in the functional mode at SS:

.. code-block:: text

   1.1870 v scan_in[6] (in)
   1.2111 v wire4608/Y (BUFx12f_ASAP7_75t_SL)        108.7 fF
   2.2661 v wire5691/Y (BUFx24_ASAP7_75t_SL)         115.8 fF, at x = 4 um
   2.9217 v wire4732/Y (BUFx12f_ASAP7_75t_SL)
   2.9717 v u_part3/scan_in[0] (fec_part)
   1.3510   data required time
   -1.6207  slack (VIOLATED)

The repeater ``wire5691`` was added by the global routing stage's repair on
the tree of a net from the scan port under P3 to P3's scan input on its
north edge. The tree crosses the gap east of P3, which has no rows, and
the legaliser took the first free site along that row, in the west channel.
Nine other repeaters of long nets were moved the same way.

The project's own checks on this layout
---------------------------------------

================================  ==========================================
check (``make signoff`` step)     result
================================  ==========================================
flat timing (``flat_timing``)     FAIL: setup -1,986 ps (func SS) and
                                  -1,998 ps (capture SS), the same scan
                                  port nets; hold -42 ps in func FF
                                  (``u_egress.egr_ready[6]`` into
                                  ``u_part6``'s egress registers, 4.5 ns
                                  in all) and -105 ps in shift FF
clock insertion, flat             ``clk`` 885 ps at SS (limit 600):
                                  587 to 602 ps from the pin to a
                                  partition's clock root, then 196 to 280
                                  ps inside; ``axil_clk`` 1,034 ps (limit
                                  715); ``axil_clk_o`` 821 ps at its port
clock skew, flat                  ``clk`` 643 ps, ``axil_clk`` 297 ps
                                  (limit 100 ps); the divider's own flop at
                                  215 ps and the AXI reset synchroniser at
                                  885 ps set the ``clk`` figure
SLVT share (``slvt``)             PASS: 24.6% flat (partition 25.5%, top
                                  12.7%), limit 35%
flat IR (``ir_flat``)             FAIL: 963 mV VDD and 292 mV VSS at 1.25
                                  times the virus load, in the rows named
                                  above; table in
                                  ``runs/ir/first_route_ir_table.txt``,
                                  maps beside it
scan shift (``scan_shift``)       PASS on both final netlists: 16 top
                                  chains of 3,574 to 3,576 flops through
                                  the partitions' chains and the top's own
                                  flops, flushed from zeros, ones, random
                                  and unknown starts. The partition's chain
                                  list came from its routed database (see
                                  the partition's record)
four-state (``four_state``)       PASS: no control output of either level
                                  is unknown after reset (600 cycles, 11
                                  outputs at the top, 10 AXI reads)
negative runs                     each of the flat timing, IR and scan
                                  checks failed on its bad input
memory BIST at gate level         passes in ``gatesim`` (the bist run, four
                                  starts, on the final netlists)
================================  ==========================================

What follows for the second top run
-----------------------------------

All from the reports above, in the stage scripts of the second top run:

- repair buffers that fall outside the rows are moved to the nearest row
  before each legalisation (``flow/fec_top/rows.tcl``);
- no rows in the mouths of the channels between the columns;
- bumps: 12 x 6 sites instead of 11 x 5, so that each rail has one bump
  per 5,000 um2 as the plan says; M8 and M9 straps 2 um wide at 14.3 um
  instead of 1.6 um at 20 um; pads built of 2 um bars. A trial with the
  partitions' power alone read 10.6 and 10.9 mV worst on VDD and VSS
  against 21.5 and 29.6 mV for the first grid;
- a clock net repair after the tree builder, for leaves that cross a
  partition.

Still open after these: the clock trunk and insertion (about 590 ps to the
partition pins against the plan's 300), the shift-mode hold of the reset
synchroniser, the hold from the top's egress ready into the partitions, and
the AXI clock's port skew.
