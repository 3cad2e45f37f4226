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

Not finished in this run
------------------------

Detailed routing of the top was still running (fourth pass, 2,312
violations after the third) when this record was written, so the top has no
GDS yet, and neither ``signoff run signoff/fec_top.toml``, flat timing,
the flat clock check, the flat IR table nor the top's scan shift and
four-state simulations have run on the final top.
