Top: fourth run
===============

The fourth top run takes the causes that the third run's sign-off and
flat timing showed (``fec_top_third_route.rst``): partition views that
leave out via resistance, register subtrees that routed up to 100 ps
early, a clock stop line stage at the end of a long clock wire, and slews
that sign-off reads 10 to 15% above the flow. It was built with ``make
top-gds TOP_THREADS=12`` on partition run 7, from the synthesis of the
third run, with the stage scripts of commit 952ee8d. Figures are the
stages' own at SS in the functional mode unless named otherwise.

Partition views from sign-off's extraction
------------------------------------------

``make part-abstract PART_ABSTRACT_SOURCE=final
PART_ABSTRACT_SPEF=build/signoff/fec_part/parasitics`` now writes the
partition's timing views from the extraction of the sign-off run that read
the same database (``flow/handoff/manifest.py extraction`` refuses any
other, and was seen to refuse the top's report). The views' clock tree
paths moved as follows, and the clock-to-output arcs grew by 36 to 68 ps
at SS:

=======  ====================  ====================
corner   flow extraction (ps)  sign-off's (ps)
=======  ====================  ====================
SS       80.7 / 185.2          119.0 / 221.0
TT       62.0 / 140.6          94.7 / 176.8
FF       52.0 / 117.2          81.9 / 154.5
=======  ====================  ====================

The view session also stops when a loaded driver has no parasitics in the
SPEF; with one net taken out of the sign-off SPEF it stopped with "1
loaded drivers without parasitics". The LEF is unchanged. ``make
signoff`` now runs the partition's sign-off before its abstract.

Clock
-----

The clock stop line's last stage leaves the tree for the build and is
hung afterwards on a leaf of its own beside it, fed like the nearest
column-0 leaf (141.6 um away) through a repeater halfway up the west
channel. The clock tree stage balanced the two core sides at 571.5 and
582.9 ps (three stages at the top's root) on the M5 estimate, and the AXI
registers at 567.2 ps after thirteen delay stages.

The balance is then set again on the global routes. The register
subtrees came out as the third run's did, columns 2 and 3 early, and took
delay stages at their roots in three rounds:

==============================  ================  ===============
subtree                         before (ps)       after (ps)
==============================  ================  ===============
column 0, ungated registers     512.2             540.6
column 1, ungated registers     503.4             532.1
column 2, ungated registers     496.6             549.7
column 3, ungated registers     458.7             535.2
all the top's registers         533.0             543.0
==============================  ================  ===============

On the routes the top's registers were 62 ps later than the partitions'
registers (543.0 against 481.5 ps), and two of the three stages at the
root came out (490.8 ps). Six of the thirteen AXI delay stages came out,
which brought the AXI registers to 498.7 ps. A first version of this step
counted the subtree stages among the root's and took all of them out
again; the run was stopped in hold repair and the step restarted from
the global routes (commit 006168e).

Setup after the balance
-----------------------

The balance moved whole subtrees, and setup fell to -57.9 ps (TNS -8,329
ps), on the crossbar's far reach from P3 and P7 into destination 2. In the
balance's session ``repair_timing`` stopped with EST-0104 once cells had
been removed, also after a fresh global route, so setup is now repaired in
a stage of its own (``flow/fec_top/setup.tcl``). It resized 224 cells and
added 20 buffers; the repair ended at +5.5 ps on its own estimate, and
after legalisation and the incremental global route the stage reads -29.9
ps (TNS -1,525 ps), from ``u_part4/xo_dest[2]`` to the head registers of
destination 1:

.. code-block:: text

   348.4  677.9 v u_part4/xo_dest[2] (fec_part)
    75.7  753.6 v wire3652/Y (BUFx16f_ASAP7_75t_SL)
   115.6  913.7 v _19442_/Y (OR3x1_ASAP7_75t_SL)
   ...
    39.2 1342.3 v _21920_/Y (OA21x2_ASAP7_75t_SL)
                1313.1 data required time, -29.9 slack

The partition's clock-to-output of 348 ps (its insertion included) and
about 660 ps of crossbar logic and wire leave no room within one cycle.
The specification's rule for such a path is another register stage in
the top, which is an RTL change.

Hold and electrical
-------------------

Hold repair at FF with a margin of 15 ps (was 6) took 1,484 buffers in
shift, 3,855 in func and none in capture, 5,339 in all (third run: 3,424),
since the partition views now carry their real clock-to-output and clock
tree. ``repair_design`` at the global routing stage runs with 20% margin
on slew and capacitance.

Detailed routing
----------------

Detailed routing at twelve threads went from 16,165 violations after the
first pass to 3,694, 2,956, 187 and 42 in the next iterations, and ended
without a violation after 59 minutes (route stage 61 minutes). The first
passes held more spacing and end-of-line markers on M2 to M4 than the
third run's (11,676, then 254), from the 1,900 more hold buffers in the
spine; none stayed. The final stage and the GDS followed.

The GDS stage depends on the partition's GDS through make, and the
partition's clock tree script had changed (commit d99d4f2), so make began
to rebuild the partition from its clock tree. It was stopped in the
partition's global routing. Of partition run 7 only the clock tree
stage's database was overwritten; its routed and final databases, GDS,
netlist and views are those that sign-off and the top read, and the top's
GDS was made with the partition's GDS taken as up to date.

Sign-off
--------

``signoff run signoff/fec_top.toml -j 13`` read the final database with
the configuration of commit 952ee8d:

==============================  ==================  ==================
Figure                          run 3               run 4
==============================  ==================  ==================
setup, func and capture SS      -14.9 ps, 16 ends   -29.9 ps, 35 ends
hold, func FF                   -28.1 ps, 57 ends   -13.0 ps, 57 ends
hold, shift FF                  -52.3 ps, 92 ends   -30.7 ps, 94 ends
output hold, shift FF           -76.0 ps            -69.6 ps
                                                    (scan_out[1])
slew over 320 ps                215 pins (SS),      24 pins (SS), 42
                                worst 552 ps        (FF), worst 391 ps
clock-pin slew, TT              273 ps              46.6 ps, pass
port skew, clk, SS              91.9 ps             58.9 ps, pass
top hold buffers                3,424               5,339
IR drop at the bumps            13.73 mV (1.96%)    12.87 mV (1.84%)
power, virus load (TT)          380.5 mW            380.4 mW
drc, lvs, routing, grid         pass                pass
==============================  ==================  ==================

The verdict is ``SIGNOFF FAIL fec_top (not signed off): 26 passed;
failed: crossings, clocks, record; open: slack, electrical``.
``crossings`` and ``clocks`` failed only on their pending rows, since
both now pass, and the rows are removed. With them gone, ``signoff run
signoff/fec_top.toml -j 12 --record`` read the same database again and
gave ``SIGNOFF OPEN fec_top (not signed off): 28 passed; open: slack,
electrical``, and its figures are recorded in ``runs/signoff.csv``. ``record`` failed because the
figures moved from the recorded second run. The setup miss is now read on
the partition views with sign-off's extraction, and is the crossbar's far
reach (from ``u_part3/xo_pos[8]`` into ``u_xbar.g_dest[7].head[8]``). The
output hold at ``scan_out[1]`` comes from the end of scan chain 1 on an
AXI register (``u_axil.w_bits[2]``), which in shift and func is clocked
about 180 ps ahead of the core registers that the port budget counts
from; the flow's hold stage read it as met.

Flat timing and clocks
----------------------

``flow/check/flat_timing.sh`` read both final netlists with sign-off's
extraction of each level (partition run 7, top run 4):

.. code-block:: text

   mode     corner  setup ws   setup tns   hold ws    hold tns   clk ins clk skew  axil ins axil skew
   func     ss        -48.06    -1991.32     16.98        0.00    626.41   123.11    506.60    58.94
   func     ff        157.32        0.00    -60.54     -270.30    472.77    88.25    285.48    35.74
   shift    ss       2817.02        0.00     -2.46       -2.46    626.41   123.11    424.09    58.94
   shift    ff       3257.95        0.00   -101.70    -1009.98    472.77    88.25    245.00    35.74
   capture  ss        -48.06    -1991.32     -2.46       -2.46    626.41   123.11    506.60    58.94
   capture  ff        150.86        0.00    -67.73     -359.19    472.77    88.25    285.48    35.74

Flat setup improved from -106 to -48 ps and flat hold from -133 to -102
ps; apart from the two ``scan_out`` ports, no hold endpoint misses by
more than 31 ps. The ``clk`` skew fell from 202 to 123 ps at SS and
passes at FF (88 ps). The latest ``clk`` sink is now the clock stop
line's last stage at 626 ps, one register on its own leaf, which the
repeater and the leaf made 12 ps later than the partitions' latest
registers (613.8 ps); the insertion misses 600 ps either way, since the
trunk takes 364 to 372 ps to the partition pins and the partition's own
tree 242 ps with its four balancing buffers. The final DEF shows why the
trunk is slower than the specification's estimate: the west channel net
runs 148 um on M5, the spine nets ``clk_trunk_1_out``,
``clk_trunk_2_out`` and ``part_clk_root_out`` 149, 146 and 296 um on M4
(at default width, since the route stage resets the rule there), and only
the two nets into the partition pins on M6. Two global routes of this run's clock tree database
tried to hold it there by the clock layer range: with the range at M6 and
M7 and every other clock net routed as a signal, the route had not ended
after 11 minutes and was stopped; with the range at M6 and M7 for all
clock nets it had not ended after 25 minutes (the same route with M4 to M7
takes 166 s and brings the partition pins to 335 to 344 ps on its
estimate). The trunk needs its own routing (pre-routed on M6 and M7 by
script) in the next run. The earliest sinks are the
partitions' register file and SRAM clocks at 503 ps. The partition clock
tree change of commit d99d4f2, built to routing in a scratch folder with
the flow's extraction, puts every register and macro clock pin of the
partition within 211 to 261 ps (run 7: 160 to 261 ps); it is not yet
signed off.

Project checks on the final netlists of top run 4 and partition run 7:
``tests/scan/run.sh`` shifts all 16 chains (SCAN PASS),
``tests/scan/atspeed.sh`` passes with the divider set either way before
the last shift edge, ``tests/xsim/run.sh`` finds no unknown control
output after reset, and ``flow/check/slvt.py`` counts 29.11% SLVT flat
(partition 30.59%, top 12.73%).

IR
--

The top's drop at the bumps is 12.87 mV (1.84%), flat at 1.25 times the
virus load 14.90 mV (2.13%) on VDD and 16.08 mV (2.30%) on VSS
(``flow/check/ir_maps.py build/signoff/fec_top run4 build/signoff/fec_part
run7``, ``runs/ir/top_run4_*.png``, ``flat_top_run4_part_run7_*.png``,
``top_run4_part_run7_regions.txt``). The worst VSS region is still the
west end of the spine (0, 140 um); it fell from 13.73 to 12.87 mV as the
region's power fell from 1.70 to 1.49 mW (ingress 1.30 to 1.21 mW, clock
buffers 0.39 to 0.27 mW, one stage fewer there). None of the run's fixes was for IR, so
no timing was traded for it.

Power of the two sustained runs
-------------------------------

``signoff run ... -D power_run=+test=saturate --only power,ir`` read the
saturating run at both levels, and ``flow/check/unit_power.py`` split
both runs by unit (``runs/power/top_run4_units.txt``,
``runs/power/part_run7_units.txt``). The partition draws 44.20 mW under
the virus load and 42.10 mW in the saturating run, of which the three
SRAMs take 23.6 mW in both (the sign-off configuration's added SRAM power,
an overestimate) and the root search falls from 2.53 to 1.16 mW. The top's
own cells draw 26.2 and 25.2 mW, most in the ingress (12.2 and 11.1 mW),
the egress and the clock tree; the sign-off counts each partition with its
own run's virus power in both columns, so the tile's figure for the
saturating run (379.0 mW) is high by up to 8 x 2.1 mW. The virus load is
the larger, so its maps stand. At 380.0 mW and 0.70 V each rail carries
543 mA (679 mA at 1.25 times), 15.1 mA per bump with the current shared
evenly over 36 bumps per rail; the saturating run's top drop is 12.55 mV
(1.79%).

ECO on the routed layout
------------------------

A timing ECO stage (``make top-eco``, ``flow/fec_top/eco.tcl``) was
written and tried on the third run's routed database: slew repair at SS
and hold repair at FF on sign-off's extraction work (hold +10 ps in shift
with 406 buffers in a trial; 1,850 buffers for all modes), but its
incremental detailed route had not ended after 100 minutes at three
threads and was stopped, so it is not part of ``top-gds``. It was not run
on this run's database.

What was not run
----------------

Memory BIST on the top's final netlist (the
``gatesim`` check of sign-off passes), and the ECO on this database.
