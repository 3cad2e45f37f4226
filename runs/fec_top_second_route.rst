Top: second run
===============

The second top run takes the fixes that the first run's sign-off report
called for (``fec_top_first_route.rst``, last section) and is built, like
the first, on the partition's second routed run (its timing views and LEF,
copied aside so that the partition's later runs do not rebuild it). Its
stage scripts are those of commit 428a673. Figures are the stages' own,
with the functional mode at SS for setup.

Changes
-------

- ``flow/fec_top/rows.tcl``: before each legalisation, a cell outside the
  rows goes to the nearest row point, and a buffer or inverter more than
  20 um outside the box of the pins that it connects goes to the row point
  nearest to that box. The resizer finds a site for its own buffers along
  the same row first, so the first trial of this script, which moved only
  cells outside the rows, still left a ``scan_out`` repeater in the west
  channel (-2.48 ns at global routing).
- No rows in the mouths of the channels between the columns.
- 12 x 6 bump sites, M8 and M9 straps 2 um wide at 14.3 um, bump pads of
  2 um bars, 10 um across.
- ``repair_clock_nets`` after the tree builder.

Placement to global routing
---------------------------

=======================  ==============  ==============
stage                    first run       second run
=======================  ==============  ==============
placement, WNS           +2.1 ps         -39.3 ps
clock tree, WNS          -8.0 ps         -68.3 ps
clock balance at SS      749 / 738 /     655 / 656 /
(partition / top / AXI   747 ps,         652 ps,
registers)               3 delay stages  1 delay stage
global routing, WNS      -2.57 ns        -105.5 ps
global routing, TNS      not kept        -1,168 ps
endpoints over           102 (fresh      3
                         session)
overflow                 none            none
=======================  ==============  ==============

At global routing, the three misses are the scan inputs of the north row's
partitions P5, P6 and P7 in the functional mode (a 444 ps port budget),
where the last repeater drives the spine's width with 247 ps of slew:

.. code-block:: text

   1157.5 v input external delay
   1173.7 v scan_in[14] (in)
   1199.8 v wire4646/Y (BUFx16f_ASAP7_75t_SL)
   1300.8 v wire5752/Y (BUFx16f_ASAP7_75t_SL)
   1382.7 v u_part7/scan_in[0] (fec_part)        slew 246.6 ps
   1277.2   data required time
   -105.5   slack (VIOLATED)

The snapping moved 33 cells into rows in the global routing stage, 18 of
them buffers that the resizer had put more than 20 um from their nets.
Global routing used M2 22.6%, M3 10.5%, M4 26.1%, M5 8.8%, M6 20.8% and
M7 0.2%, with no overflow.

Hold and detailed routing
-------------------------

Hold was repaired at global routing with the fast corner alone, as in the
first run: 2,117 buffers in the shift mode (470 endpoints) and 2,426 in the
functional mode (1,940 endpoints), against 1,695 and 2,318 in the first run.
The stage then read no hold miss, with 32,380 cells (5,803 um2). Detailed
routing runs on eight threads, where the first run used four; it read
15,340 violations after its first pass, 3,101 after the third and 2,765
after the fourth.

Detailed routing ended with no violation after 86 minutes on eight
threads. Fill and the final database took 67 s, the GDS 29 s.

Sign-off, run 2
---------------

The second top layout moved into ``build/fec_top`` and ``signoff run
signoff/fec_top.toml -j 8 --record`` read it with the partition's run 6
(LEF, GDS and timing views), in 53 minutes: ``SIGNOFF FAIL``, 23 checks
pass; ``macros`` fails, ``ir``, ``drc``, ``slack``, ``clocks`` and
``electrical`` fail under their rows in ``signoff/pending``, and ``levels``
and ``record`` failed only because their rows there had nothing left to
hold (the partition's run passes, and this run wrote the top's rows to
``runs/signoff.csv``); those two rows are removed.

.. image:: pictures/fec_top_route2.png
   :alt: second routed top, M2 to M7

=============  =========================  ==============================
check          first top run              second top run
=============  =========================  ==============================
slack          setup -1.62 ns at SS,      setup -127 ps at SS func, 86
               116 endpoints (func)       endpoints (``u_clk_rst`` stop
                                          line into the divider's copy,
                                          and the north partitions' scan
                                          inputs); capture -387 ps from
                                          ``rst_n`` to the counters'
                                          clock gate enables; hold -32 ps
                                          at FF func (crossbar queue to
                                          entry scan inputs), -108 ps in
                                          shift (``rst_n`` into the core
                                          reset synchroniser)
electrical     304 pins over at SS,       303 pins over at SS; worst
               worst 2.26 ns              615 ps, at the AXI clock pins
clocks         slew 532 ps, port skew     slew 609 ps at TT on 19 AXI
               103 ps / 146 ps            clock pins (the leaf to
                                          ``u_axil.read_ctrl`` again:
                                          the clock net repair did not
                                          split it); port skew 127 ps
                                          (``clk``) and 168 ps
                                          (``axil_clk``)
ir             110% / 33%                 84% VDD / 95% VSS on the first
                                          and last rows of the spine,
                                          whose outer rails lie 0.06 um
                                          from the ends of the M5 straps
                                          and get no via; the rest of the
                                          top reads a median of 8.9 mV
                                          (VDD) and 8.1 mV (VSS), 99th
                                          percentiles 11.8 and 14.2 mV,
                                          worst 15.7 and 16.3 mV
macros         pass                       FAIL: the top was built on the
                                          partition's run-2 LEF, and run
                                          6's LEF adds the register file
                                          straps' M5 ends at its south
                                          edge to the VDD and VSS pins
levels         FAIL (partition run 3)     passes only when read after the
                                          partition's run 6 (see README)
=============  =========================  ==============================

``drc``: the M9.W.5 markers of the first run are gone; 7 markers of
V7.AUX.1 (a V7 outside M8) stand at the west die edge, x 3.0 to 3.1 um,
y 174.0 um, where M7-M8 vias sit at the clipped end of an M8 strap.

Passed: lock, rebuilt, size, design, structure, crossings, equiv,
placement, bench, coverage, grid, parasitics, power (376.7 mW), corners,
gatesim, exceptions, constrained, sdc, lvs, routing, rtl, mutants (28 of 30,
18 of 20), goals.

Own checks on the second top (with the partition's run 6):

================================  ==========================================
check                             result
================================  ==========================================
flat timing                       FAIL: setup -139 ps (func SS), -470 ps
                                  (capture SS); hold -32 ps (func FF),
                                  -84 ps (shift SS)
clock insertion, flat (SS)        ``clk`` 777 ps (first run 885 ps): 456
                                  to 497 ps to the partitions' clock
                                  roots, 161 to 279 ps inside; ``axil_clk``
                                  1,053 ps
clock skew, flat                  ``clk`` 578 ps, ``axil_clk`` 324 ps
SLVT share                        PASS: 28.0% flat (partition 29.3%, top
                                  13.3%)
flat IR                           FAIL: 733 mV VDD and 829 mV VSS in the
                                  spine's edge rows; table in
                                  ``runs/ir/second_route_ir_table.txt``
scan shift                        PASS: 16 top chains, with the
                                  partition's scan-stage chain list
four-state                        PASS
================================  ==========================================

Next, from these reports: pull the partition grid's halo in, or keep the
spine's first and last rows free, so that their outer rails get vias; build
the next top on the partition's run-6 abstract; the faster clock trunk;
a buffer at the AXI read control register's leaf; and the reset paths in
the capture and shift modes.
