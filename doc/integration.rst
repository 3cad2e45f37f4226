Integration notes
=================

The DSP carries four staircase decoder tiles for its 800G line. Each tile is the hardened block ``fec_top``, a 599.872 x 299.936 um rectangle in ASAP7 that contains eight copies of the hardened partition ``fec_part`` (``u_part0`` to ``u_part7``, 139.968 x 118.260 um each) in two rows on either side of a 40 um spine. Ingress enters at the west end of the spine and egress leaves at its east end. The clock, reset, AXI4-Lite and test ports are on the south edge, with ``clk`` at the southwest corner. The tile takes its supply only from the bump array over it. The behaviour at the ports and the registers is given in Ports and registers, and the floorplan, clocking and budgets in the specification.

The tile is not signed off. The partition of the current RTL passes sign-off (partition run 11). The top has not been laid out on it: top runs 10 and 11 were built on the RTL before the eight-entry row-part queue and the AXI clock stop of Ports and registers, section Resets, and top run 10, which passed sign-off, misses flat hold by 1.2 ps inside four partitions (section Sign-off status). Every figure below names the run that produced it.

Ports and budgets
-----------------

Input and output delays count from the clock arrival at a reference register of the tile, not from the ``clk`` port. The SDC takes as reference the register nearest the mean insertion of the clock's own registers in the tile (``at_mean_arrival``), separately for ``clk`` and ``axil_clk``. The minimum input and output delay of every port is 0 ps. The budgets assume that every input is driven by a BUFx4_ASAP7_75t_R and that every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 9 11 16 12 22

   * - Ports
     - Dir
     - Clock
     - Maximum delay, func and capture (ps)
     - Maximum delay, shift (ps)
     - Neighbour
   * - ``in_valid``, ``in_sob``, ``in_data[255:0]``
     - in
     - ``clk``
     - 356
     - 356
     - inner decoder
   * - ``in_ready``
     - out
     - ``clk``
     - 356
     - 356
     - inner decoder
   * - ``out_valid``, ``out_sob``, ``out_data[255:0]``
     - out
     - ``clk``
     - 444
     - 444
     - framer
   * - ``out_ready``
     - in
     - ``clk``
     - 444
     - 444
     - framer
   * - ``s_axil_*``
     - in, out
     - ``axil_clk``
     - 978
     - 978
     - AXI master
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - 444
     - 4,000
     - tester
   * - ``rst_n``, ``axil_rst_n``
     - in
     - ``clk``
     - see below (func), 444 (capture)
     - 4,000
     - reset controller, tester
   * - ``test_mode``, ``scan_en``
     - in
     - ``clk``
     - 0
     - 0
     - tester

The clock ``clk`` has a period of 889 ps in the functional and capture modes and 8,000 ps in the shift mode, and ``axil_clk`` has twice the period of ``clk``. Of each cycle the tile keeps 506 ps for ingress, 418 ps for egress and 773 ps for AXI4-Lite after uncertainty, as derived in the specification, section Timing budgets. In the functional mode both resets enter two-flop synchronisers. They may be asserted and released at any time and are constrained only to reach the synchronisers within 889 ps of the port, without a hold check. In the capture and shift modes the resets bypass the synchronisers and are timed like data. ``test_mode`` and ``scan_en`` are static within a mode, where case analysis holds them. They are timed with the whole period across their fan-out, so the tester must settle them at least one period before the first clock edge that uses them.

The pins lie as follows, unchanged from top run 2 to top run 10, since the floorplan places them from fixed numbers. The coordinates are those of the tile in R0, with the origin at its southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 36

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``in_valid``, ``in_sob``, ``in_ready``, ``in_data``
     - west
     - M4 and M6
     - y 137.532 to 162.300, 0.096 apart, layers alternating
   * - ``out_valid``, ``out_sob``, ``out_ready``, ``out_data``
     - east
     - M4 and M6
     - y 137.532 to 162.300, as at the west edge
   * - ``clk``
     - south
     - M7
     - x 3.984
   * - ``rst_n``, ``axil_rst_n``, ``axil_clk_o``, ``s_axil_*``
     - south
     - M5
     - x 9.036 to 100.236, 0.8 apart
   * - ``test_mode``, ``scan_en``
     - south
     - M5
     - x 101.004 and 101.820
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - x 131.628 to 588.972, in four groups of eight pins 1.92 apart under the east end of each partition column
   * - ``VDD``, ``VSS``
     - over the tile
     - M9
     - 36 bump pads each (section Power and bumps)

Clock arrival window
--------------------

Because the budgets count from the tile's reference register, each neighbour must clock its registers at about the same time as that register, as set by Design review, DR-16. A neighbour whose registers are clocked d later than the reference register loses d of setup slack on the paths that it launches into the tile and gains d of hold slack. On the paths that the tile launches to it, the reverse holds. The window for a neighbour therefore runs from the reference arrival minus the smaller of its input hold slack and output setup slack, to the reference arrival plus the smaller of its input setup slack and output hold slack, with the slacks of the tile's port paths in the functional mode at that corner. The times are given after the clock edge at the ``clk`` port. A neighbour that uses less than its budget can widen the window on that side by the amount left unused.

``make handoff`` measures the window of the layout at hand in the same way as sign-off (one corner per session, the functional mode, the extracted parasitics), and writes it to ``fec_top_clock_window.txt``. The figures below are from top run 10 on partition run 8 (``make handoff-top HANDOFF_TOP_RUN='top run 10'`` on commit 390fc67), which passes sign-off (section Sign-off status). A top built on another partition run moves them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 18 17 17

   * - Neighbour
     - Clock
     - Corner
     - Reference register (ps)
     - Earliest (ps)
     - Latest (ps)
   * - inner decoder
     - ``clk``
     - SS
     - 472.8
     - 441.5
     - 600.8
   * - framer
     - ``clk``
     - SS
     - 472.8
     - 462.7
     - 514.3
   * - AXI master
     - ``axil_clk_o``
     - SS
     - 419.7
     - 338.9
     - 483.9
   * - inner decoder
     - ``clk``
     - FF
     - 344.5
     - 334.1
     - 526.0
   * - framer
     - ``clk``
     - FF
     - 344.5
     - 319.0
     - 416.9
   * - AXI master
     - ``axil_clk_o``
     - FF
     - 229.3
     - 200.2
     - 259.7

The narrowest sides are the framer's at SS (10.1 ps before the reference, from the egress ports' smaller of input hold and output setup slack) and the inner decoder's at FF (10.4 ps before it, from the ingress ports). The reference registers are ``u_xbar.g_dest[1].g_queue[2].held[12]`` (SS) and ``u_ingress.ing_data[43]`` (FF) for ``clk``, and ``u_axil.w_bits[2]`` (SS) and ``u_axil.s_axil_rdata[12]`` (FF) for ``axil_clk``. Each is the register nearest the mean insertion of the tile's own registers of its clock. The partitions' registers are not counted, and they are clocked later (up to 571.8 ps flat at SS in top run 10).

Forwarded AXI clock
-------------------

The AXI4-Lite slave runs on ``axil_clk``, which is ``clk`` divided by two in a register at the southwest corner and passed through the test clock mux. It is synchronous to ``clk``. The tile forwards it on ``axil_clk_o``, and the AXI master must run on that clock. At the port its rising edge follows the ``clk`` edge by 165.2 ps at SS and 83.6 ps at FF (top run 10). To fall within the AXI window above, the master's registers must therefore be clocked 173.7 to 318.7 ps after the ``axil_clk_o`` pin at SS and 116.6 to 176.1 ps after it at FF.

``axil_clk_o`` is held low for most of a core reset, as given in Ports and registers, section Resets. In the shift mode it carries ``clk`` at 125 MHz, so the AXI master must be in test or held in reset while the tile is scanned.

Resets
------

Both resets are active low and are synchronised in assertion and release inside the tile, and no flop has an asynchronous clear. ``clk`` must run while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Resets
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the whole tile, the AXI domain included, and stops ``axil_clk_o``
   * - ``axil_rst_n``
     - 8 ``clk`` cycles (4 ``axil_clk`` cycles)
     - the AXI domain only, which sets CTRL.decode_en back to 1

The ready and valid outputs are 0 within six ``clk`` cycles of a reset port being sampled low. A reset of the AXI domain drops outstanding transfers without a response, so the AXI master must be reset whenever ``axil_rst_n`` or ``rst_n`` is asserted. A typical bring-up is:

1. Start ``clk``, and assert ``rst_n`` and ``axil_rst_n`` together with the AXI master's reset.
2. Hold them low for at least 8 ``clk`` cycles, then release them in either order.
3. Optionally run the memory BIST (section Test), before any traffic.
4. Start the stream once ``in_ready`` is 1, beginning with a row that has ``in_sob`` at 1.

A finite stream needs seven further blocks after its last one, as given in Ports and registers, section Latency and flush.

Power and bumps
---------------

The tile expects a bump array at 50 um pitch over its whole area. Top runs 2 to 10 have 12 columns and 6 rows of bump sites, centred on the tile, from (24.936, 24.968) to (574.936, 274.968) um. The columns alternate VDD and VSS from the west, with VDD in the first, so each rail has 36 bumps, one per 5,000 um2, and each rail's bumps are 100 um apart along a row. Under each site the M9 strap of its net widens into a 10 um pad of 2 um bars, which is a pin of ``VDD`` or ``VSS`` in the LEF. The tile has no other supply connection. Its rails stop 0.54 um inside the outline.

The currents below follow from the sign-off power of top run 10 under the power-virus load (380.8 mW at TT, 0.70 V, in the functional mode), of which the eight partitions take 353.9 mW (44.24 mW each, partition run 8). The saturating run draws less (top run 10: 379.6 mW with the partitions counted at their virus power; partition run 8 alone: 42.07 mW). The power of both runs by unit is in ``runs/power``. The static IR limit is set at 1.25 times this load. The average per bump assumes that the bumps share the current evenly. The current of the busiest bump was not extracted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top run 10
     - Virus load
     - 1.25 times the virus load
   * - power
     - 380.8 mW
     - 476.0 mW
   * - current per rail (VDD and VSS)
     - 544 mA
     - 680 mA
   * - average current per bump
     - 15.1 mA
     - 18.9 mA

Sign-off feeds the grid at the bump pads as ideal sources, so the tile's IR limit covers the drop from the pads to the cells. That limit is 3% of the supply per rail at 1.25 times the virus load (21 mV at 0.70 V), shared as 2.0% for the top grid and 0.4% for a partition at the virus load itself (the specification, section Power grid). The drop ahead of the pads, in the package and the bumps, is outside the tile's share and must fit in what the DSP's own supply budget leaves above those 3%. Partition run 8 holds 0.292% (2.04 mV) and top run 10 1.80% (12.59 mV on VSS, in the 20 um region at the west end of the spine that holds the second trunk buffer). Flat at 1.25 times the load the same pair reads 14.92 mV (2.13%) on VDD and 15.73 mV (2.25%) on VSS. The maps of each rail and the five worst regions per rail are in ``runs/ir`` (``top_run10_*.png``, ``part_run8_*.png``, ``flat_top_run10_part_run8_*.png``, ``flat_top_run10_part_run8_table.txt`` and ``top_run10_part_run8_regions.txt``). These IR figures are estimates on the high side, since the SRAM power in the solves is 7.21 mW per 256x128 and 9.20 mW per 128x64 (section Hand-off views). A change of the package's bump sites needs the top IR analysis to be run again.

Test
----

Both levels have full scan. The SRAMs are on no chain and are covered by the memory BIST.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - AXI domain clock
   * - func
     - 0
     - 0
     - 1.125 GHz
     - divider
   * - shift
     - 1
     - 1
     - 125 MHz
     - ``clk`` through the test clock mux
   * - capture
     - 1
     - 0
     - 1.125 GHz
     - divider

The tile has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Each passes through two of the 32 partition chains and a share of the top's flops. In top runs 7 to 10 with partition run 8 the chains hold 3,572 to 3,574 flops, and the even chains from 2 to 14 invert, so their data leaves complemented. A full load therefore takes 3,574 shift cycles (28.6 us at 125 MHz). The chain order of each layout is written by the flow to ``scan_chains.tsv`` of each level.

A pattern is applied as follows:

1. Set ``test_mode`` to 1 and keep it there for the whole test. The reset ports then bypass their synchronisers and are driven by the tester like data.
2. Shift with ``scan_en`` at 1 and ``clk`` at 125 MHz. All clock gates are open, the AXI flops shift on ``clk``, and the divider of the AXI clock is held at 0.
3. Set ``scan_en`` to 0 and give the launch and capture pulses at the 889 ps period. The AXI flops then run on the divided clock. Because the divider ends the shift at 0, the change from shift to capture gives the AXI flops no extra edge (Design review, DR-11).
4. Set ``scan_en`` back to 1 and unload while the next pattern is loaded.

The memory BIST runs March C- on all 24 SRAMs at once in the functional mode. It is started through the AXI4-Lite slave with the window empty (STATUS.blocks at 0), by a write of CTRL with bist_start at 1. ``in_ready`` is 0 while STATUS.bist_busy is 1. The run ends with STATUS.bist_done at 1, and BIST_FAIL then holds one bit per SRAM (Ports and registers, section Registers). A BIST run takes 2,564 ``clk`` cycles in each partition, and ``in_ready`` is 0 for at most 2,580 ``clk`` cycles after the write of bist_start takes effect. It overwrites the SRAMs, and traffic can resume afterwards without a reset.

Routing layers and placement
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Level
     - Signal layers
     - Power layers
     - Free over the block
   * - ``fec_top``
     - M1 to M7, over the partitions M7 only
     - M1, M2, M5 to M9
     - none
   * - ``fec_part``
     - M1 to M6
     - M1, M2, M5, M6
     - M7 and above

The tile's LEF blocks M1 to M9 over its outline, so the DSP routes nothing across it. The blockage written from top runs 7 and 10 ends 1.355 um short of the north edge, and that strip must be treated as blocked too.

The four tiles are placed by the following rules:

- Each tile is placed in R0, as signed off, or in MX. MX keeps the bump sites and their nets and moves the clock, AXI4-Lite and test pins to the north edge. Orientations that mirror about the y axis (MY, R180) exchange the VDD and VSS columns, and the 90 degree rotations turn the M8 and M9 straps and the pin layers across their routing direction, so none of these is allowed.
- The tile's first bump site, 24.936 um from its west edge and 24.968 um from its south edge, must lie on a VDD bump of the package's 50 um grid. Tiles side by side keep the grid and the alternation of the columns at a pitch of 600 um plus a multiple of 100 um, and tiles one above the other at a pitch of 300 um plus a multiple of 50 um.
- The west, east and south edges (north edge in MX) carry pins and need a routing channel outside the tile for the DSP's wires to reach them. An R0 tile and an MX tile above it face each other with their pinless edges.
- The ``clk`` pin faces the neighbouring clock source, at the southwest corner in R0 and the northwest corner in MX.
- No DRC has been run on tiles placed side by side, so an abutment must be checked on the DSP's layout.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the layouts in ``build/fec_part`` and ``build/fec_top`` into ``build/handoff/fec_part`` and ``build/handoff/fec_top``, and ``make handoff-part`` builds those of the partition alone. Other layout folders can be given with ``HANDOFF_PART`` and ``HANDOFF_TOP``. The layout run is named by ``HANDOFF_PART_RUN`` and ``HANDOFF_TOP_RUN``, and the tile's views are not built until its run is named. The target stops with an error if any input is missing and never starts a layout run. Each folder holds a MANIFEST that names the layout run with the SHA-256 of its database, the sign-off report that read that database, the commit (marked dirty when the working tree has uncommitted files) and the source of every view.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - View
     - Files
     - Content
   * - GDS
     - ``fec_top.gds``, ``fec_part.gds``
     - the final layout. The tile's GDS contains the partitions.
   * - LEF
     - ``fec_top.lef``, ``fec_part.lef``
     - abstracts with the signal pins, the supply pins on their own layers (M9 pads of the tile, M1, M2, M5 and M6 of the partition) and every used layer blocked
   * - Liberty
     - ``*_ss.lib``, ``*_tt.lib``, ``*_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF
   * - netlist
     - ``fec_top.v``, ``fec_part.v``
     - final Verilog netlists without fill and tap cells
   * - SPEF
     - ``*_ss.spef``, ``*_tt.spef``, ``*_ff.spef``
     - the sign-off extraction
   * - SDC
     - ``*_func.sdc``, ``*_shift.sdc``, ``*_capture.sdc``
     - the constraints of each mode, case analysis applied
   * - clock window
     - ``fec_top_clock_window.txt``
     - the window of section Clock arrival window for this layout

Each Liberty view is written in a session of its own with one corner loaded, from the level's netlist and SPEF, with the SDC in which the input drivers are left out, because the timing model would add a driver's delay to every arc. No case analysis is applied, so the arcs of every mode are present. The tile's view takes each partition from the partition's view of the same corner. The SPEF files are the sign-off extraction when the sign-off report read the same database, signed off or not. Otherwise the flow's own extraction is handed off, and the target prints a note. The MANIFEST names the sign-off run only when its figures are those recorded in ``runs/signoff.csv``, and otherwise says that the level is unsigned. The kit has one set of extraction rules, so the three SPEF files of a level are one extraction, and the corners differ in their libraries only. The mode SDCs are written back by the timer with all three corners loaded, with every port budget tied to its reference register, in ps and fF.

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in the shift and capture modes the gated registers would drop out of the mean clock arrival that places the reference register. The hand-off therefore reads the kit's register libraries from a copy in which the condition on the gate's clock arc is removed, as sign-off does, and stops if the kit's libraries no longer carry it. A reader who times the shift and capture SDCs with the libraries as shipped will find the gated registers unclocked.

Each view is checked as it is written, and the target stops on the first failure:

- SPEF: every driver with a load has its parasitics.
- Liberty: every clock-to-output and clock tree arc is shorter at TT than at SS and shorter again at FF, so a view written with another corner's delays fails. Entries under 1 ps hold no cell delay and are listed instead: the tile's ``clk`` reaches the divider at its port after 0.4 ps of wire, and the falling edge of the divided clock counts back half a period.
- SDC: each mode holds ``test_mode`` and ``scan_en`` at the values of section Test.
- LEF: every pin of the Liberty view is present with a shape, VDD and VSS have shapes on the level's top layer (M6 of the partition, M9 of the tile), and every routing layer up to it is blocked and none above.

``make handoff-negative`` shows each check failing on a bad copy of the partition's views: a layout folder without its files, a LEF without supply pins, a fast view with the slow delays, a shift SDC without case analysis, and a SPEF with the parasitics of one net. It needs the views of ``make handoff-part`` and writes only to ``build/handoff/negative``.

The tile's Liberty view has no arcs for the AXI4-Lite ports, because the timing model covers only clocks that are defined at ports, and ``axil_clk`` is generated inside the tile. The AXI4-Lite interface must therefore be timed from the SDC budgets and the clock window. Its clock tree arcs are not usable either, since at SS they give 0.3 ps (the divider at the port) as the shortest and 289.3 ps as the longest insertion of ``clk`` (top run 10), while flat timing reads up to 571.8 ps at the registers. The clock-to-output and check arcs of the ``clk`` ports include the insertion of their registers.

These views are estimates:

- The Liberty views of both levels, because the SRAMs have typical views only, derated by 10% at every corner, and the tile's view rests on the partition's.
- The IR figures of the tile, because the top is solved on the partition's abstract, with each partition's current at its supply pins, and the SRAM power is taken as 4.0 mW per ``fakeram_256x128`` and 3.0 mW per ``fakeregfile_128x64``. The IR tables and maps of each run are kept in ``runs/ir``.

Sign-off status
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Result
   * - partition run 8, ``signoff run``
     - SIGNOFF PASS, 29 checks. Setup +14.2 ps at SS, hold +3.8 ps at FF, clock insertion 229.4 ps, IR 0.292%, DRC and LVS clean, 44.24 mW.
   * - top run 10, ``signoff run`` (on partition run 8)
     - SIGNOFF PASS, 31 checks. Setup +10.1 ps at SS, hold +9.1 ps at FF, port-register skew 42.9 ps against 44.45 ps, clock-pin slew 43.9 ps at TT, IR 1.80% at the bumps, DRC and LVS clean, 380.76 mW.
   * - top run 10, own checks
     - Flat timing fails on hold alone: -1.2 ps at FF in every mode on eight endpoints inside partitions 1, 2, 5 and 6, whose launch and capture clocks part at the partition pin. Setup passes in every mode (+4.3 ps func, +1.6 ps capture at SS), the flat ``clk`` insertion is 571.8 ps against 600 ps and its skew 92.4 ps at SS against 100 ps (87.0 ps at FF). Flat IR at 1.25 times the virus load, the SLVT share (28.97%), the scan shift through all 16 chains, the at-speed capture of DR-11, the four-state simulation and the throughput runs pass.
   * - partition run 10, ``signoff run``
     - SIGNOFF PASS, 29 checks, with a clock entry buffer under the ``clk`` pin for the flat hold above. Setup +10.1 ps at SS, hold +2.6 ps at FF, clock insertion 232.2 ps, IR 0.292%, 44.26 mW. ``signoff run --release`` on the same layout: SIGNOFF PASS.
   * - top run 11, ``signoff run`` (on partition run 10)
     - SIGNOFF FAIL on ``electrical``: 28 scan enable pins of the egress lane registers over the 320 ps slew limit at SS (worst 361.6 ps; 68 pins at FF, 385.0 ps). Setup +12.1 ps at SS, hold +9.5 ps at FF; ``clocks``, ``ir``, ``lvs``, ``routing`` and ``power`` pass. Not handed off.
   * - top run 11, flat timing
     - Hold passes in every mode (+2.6 ps at FF); setup misses by 7.5 ps at SS on two ingress broadcast endpoints in partitions 3 and 7, which the views pass at +39.1 ps. ``clk`` insertion 555.0 ps, skew 84.0 ps at SS.
   * - partition run 11, ``signoff run`` (eight-entry row-part queue)
     - SIGNOFF PASS, 29 checks, on its renewed record. Setup +11.4 ps at SS, hold +6.4 ps at FF, clock insertion 230.4 ps, skew 30.1 ps, IR 0.336%, DRC and LVS clean, 44.75 mW. No top has been built on it.

Memory BIST was run in simulation on the partition's final netlist by sign-off's ``gatesim`` check (partition run 8), and the same check passed at the top in runs 7 and 10. The top's sign-off of run 10 read the partition's timing views written from sign-off's extraction of partition run 8, the same extraction that the hand-off views and the flat timing check use.

No run has yet compared the Liberty views with the flat timing, checked the LEF abstracts against the GDS, read the written mode SDCs in a sign-off run, checked tiles placed side by side for DRC, or made ``signoff run --release`` at the top. Top run 11 showed that the views' setup arcs at the partitions' data inputs can be more generous than the routed partition (45.8 ps on one ingress input), which is why the tile's timing is judged flat as well as on the views.
