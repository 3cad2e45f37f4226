Integration notes
=================

The DSP carries four staircase decoder tiles for its 800G line. Each tile is the hardened block ``fec_top``, which contains eight copies of the hardened partition ``fec_part`` (``u_part0`` to ``u_part7``). The tile is a 526 x 262 um rectangle with ingress on the west edge, egress on the east edge, and the clock, reset, AXI4-Lite and test ports on the south edge near its southwest corner. It uses M1 to M7 for signals and M8 and M9 for power. Its ports and registers are given in Ports and registers, and its floorplan and budgets in the specification.

Hand-off views
--------------

The Makefile builds the following views of both levels from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of ``fec_top`` with the partitions, and of ``fec_part``
   * - LEF
     - abstracts with pins, blockages and the M9 supply straps
   * - Liberty
     - timing models at SS (0.63 V, 100 C) and FF, one corner per file
   * - netlist
     - final Verilog netlists
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - constraints by mode (func, shift, capture)
   * - IR table and maps
     - the five worst 20 um regions per rail at first route and at sign-off, and the IR maps under the virus load

Clock arrival
-------------

The tile's port budgets (ingress 356 ps, egress 444 ps, AXI4-Lite 978 ps, in and out) count from the mean clock arrival at the tile's port registers, not from the ``clk`` port. The registers of each neighbour must therefore receive their clock at the same time as the tile's port registers of that interface. Measured from the edge at the ``clk`` port, the neighbour's clock must arrive within the window below, at each corner.

.. list-table::
   :header-rows: 1
   :widths: 22 14 28 18 18

   * - Neighbour
     - Clock
     - Tile registers
     - SS min and max (ps)
     - FF min and max (ps)
   * - inner decoder
     - ``clk``
     - ingress port registers
     - from the first clock tree
     - from the first clock tree
   * - framer
     - ``clk``
     - egress port registers
     - from the first clock tree
     - from the first clock tree
   * - AXI master
     - ``axil_clk_o``
     - AXI4-Lite port registers
     - from the first clock tree
     - from the first clock tree

The window is the spread of the tile's insertion over the port registers of the interface. Any offset beyond it comes out of the port budget of the neighbour. The ``clk`` port is fed from the neighbouring clock source at the southwest corner.

AXI clock
---------

The AXI4-Lite slave runs on ``axil_clk``, which is ``clk`` divided by two inside the tile and synchronous to it. It leaves on ``axil_clk_o``, and the AXI master must run on that clock. ``axil_clk_o`` is held low for most of a core reset, as given in Ports and registers, section Resets. In the shift mode it carries ``clk`` at 125 MHz, so the AXI master must be in test or held in reset while the tile is scanned.

Reset sequence
--------------

Both resets are synchronous inside the tile, so ``clk`` must run while either is asserted. A typical bring-up is:

1. Start ``clk``, and assert ``rst_n`` and ``axil_rst_n`` together with the AXI master's reset.
2. Hold them low for at least the minimum length given in Ports and registers, section Resets, then release them in either order.
3. Optionally run BIST through CTRL.bist_start and wait for STATUS.bist_done, before any traffic.
4. Start the stream once ``in_ready`` is 1, beginning with a row that has ``in_sob`` at 1.

Because a reset of the AXI domain drops outstanding transfers without a response, the AXI master must be reset whenever ``axil_rst_n`` or ``rst_n`` is asserted. A finite stream needs seven further blocks after its last one, as given in Ports and registers, section Latency and flush.

Power and bumps
---------------

The tile expects a bump array at 50 um pitch over its whole area, with VDD and VSS alternating, so each rail has one bump per 5,000 um2 and the tile holds about 55 sites. Its M9 straps are widened under each bump site, and sign-off feeds the grid at the real sites as pad-sized points. A change of the package's bump sites needs the top IR analysis to be run again.

Estimates
---------

IR drop figures are estimates, because the analysis takes 4.0 mW per ``fakeram_256x128`` and 3.0 mW per ``fakeregfile_128x64`` under the virus load in place of measured SRAM power. Timing through the SRAMs is an estimate too, because their Liberty views are typical only and are derated by 10%. The split of the IR limit between the top (2.0%) and the partitions (0.4%) stays open until the top grid is sized from the first synthesis (Design review, DR-17).
