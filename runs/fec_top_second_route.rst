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
