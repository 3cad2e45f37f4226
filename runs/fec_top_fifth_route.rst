Top: fifth run
==============

The fifth top run is built on partition run 8 (``runs/fec_part_frozen_outline.rst``)
and takes four causes from the fourth run's sign-off and flat figures:

- the trunk's long nets, which the router put on M4 and M5 (clock insertion
  and skew, and the AXI-to-core hold misses);
- the crossbar's far reach (setup -29.9 ps at SS into the head registers);
- scan chain 1, which ended on an AXI register (output hold -69.6 ps at
  ``scan_out[1]``);
- the slew of the scan enable's leaves (24 pins over 320 ps at SS).

The stages ran with ``make top-gds -o build/fec_part/final.gds
TOP_THREADS=12`` from the clock tree stage on, with the stage scripts of
the commits named below.

Trunk
-----

In the fourth run's routing the west channel net of the trunk ran 148.2 um
on M5, and the spine nets 148.8 um (west end to the quarter point), 146.4 um
(to the root) and 295.9 um each (the partitions' root net and the top's
root net) on M4, at single width, since the route stage resets the trunk
rule's width on M4 and M5. Only the two nets into the partition pins ran on
M6 (148 um each). Read from the final DEF of the fourth run.

Two global routes with the clock layer range at M6 to M7 did not end
(fourth run). A probe on the fourth run's clock tree database showed why:
with every clock net but the trunk's retyped as a signal, the router still
found 1,194 clock nets, since it takes the clock network from the timer,
and the range then applies to all of them.

``flow/fec_top/trunk.tcl`` (commit 34172a4) therefore writes route guides of
its own for the five long nets, a line three gcells wide on M6 along the
spine or on M7 up the west channel, with a via stack at each pin, in place
of the global router's, just before detailed routing. The stages before
detailed routing time the five nets by a pi model (from the first three
moments of the driving-point admittance) and Elmore delays of that route at
double-width RC, set with ``set_pi_model`` and ``set_elmore``, which the
timer prefers to a parasitic network. The model was compared with
sign-off's extraction of the fourth run: with M4's RC it put the west-end
spine net's load 10.8 ps later than the extraction (129.2 against 118.4 ps
at the pin), so it errs late.

The same probe explains why the fourth run's hold repair missed the paths
from the AXI domain into the core in shift (``u_axil.clear_pulse`` to
``u_axil.cfg_clear``: sign-off -30.7 ps at FF). On the hold stage's
database the global-route estimate read +34.2 ps on that path, and on the
routed database, with the rule's width reset on M4 and M5, -50.8 ps: the
stages before routing timed the trunk at double width on M4, and routing
built it at single width, so the core clock arrived some 86 ps later than
hold repair had assumed.

The global routing stage of a first trial crashed in its incremental route
after setup repair (Signal 11 in ``endIncremental``) with the models in
place. The models are now dropped, by a plain estimate, before every change
of the netlist or the placement, and set again for the timing that follows;
the same stage then ran through on the same input.

Crossbar head registers
-----------------------

The head registers of each crossbar destination take one BUFx4 stage (about
24 ps at SS) behind their clock gate, as useful skew: their outputs into the
partitions' ``xi_`` inputs kept +372 ps at SS in the fourth run. Two stages
were tried first; at the clock tree stage they put the heads at 568 to
595 ps, 32 ps past the partitions' latest registers, which with the
partition's own 81 ps spread would break the domain's 100 ps skew limit.

Scan chains
-----------

A chain's snake now ends on a core register: the last core register of the
chain moves behind any AXI registers at its end. The scan stage stops if a
chain still ends on an AXI register, and a copy of the stage without the
reordering stopped there (chain 0). In the fifth run chain 1 ends on
``u_sched.tap_col[8]``.

Stages
------

==============================  ===========  ===========  ========  ==========
Stage (flow's estimate)         setup (ps)   TNS (ps)     cells     cell area
==============================  ===========  ===========  ========  ==========
clock tree (placement)          0            0            27,128    5,297.6
global route                    -59.4        -866.4       28,152    5,566.5
skew (balance on the routes)    -79.0        -9,281.5     28,153    5,566.6
setup repair, two passes        0 (+5.0)     0            28,157    5,567.2
hold repair (FF)                hold 0       0            34,069    5,998.2
==============================  ===========  ===========  ========  ==========

Global routing ended without overflow. On the global routes the balance
took three of the four delay stages at the root of the top's tree out
again: with the trunk timed on M6 and M7, the partitions' registers came to
447.5 ps and the top's to 440.5 ps at SS, and the AXI registers to 451.0 ps
after five of ten AXI delay stages came out. The skew stage's worst path
(-79.0 ps) was the far reach into the clock gate enable of a crossbar
destination, which the late head clock does not cover.

A first setup stage added slew repair after setup repair: setup repair
reached +5.0 ps, then slew repair put 554 buffers on 544 nets, the
far-reach nets among them, and the stage ended at -76.9 ps. It was stopped
and run again without it (commit a5781aa), with two passes of repair and
incremental routing; both passes ended at +4.5 and +5.0 ps on the rerouted
nets. Hold repair at FF with the 15 ps margin took 1,380 buffers in shift
and 3,007 in the functional mode (fourth run: 1,484 and 3,855).

Detailed routing at twelve threads took 4,096 s and ended without a
violation (3,409 after the first iteration).

The trunk's long nets as routed, from the final DEF (um):

===================  =================  ===========================
net                  fourth run         fifth run
===================  =================  ===========================
clk_trunk_0_out      M5 148.2           M3 137.2, M5 11.6
clk_trunk_1_out      M4 148.8           M6 148.4
clk_trunk_2_out      M4 146.4           M6 145.2
part_clk_root_out    M4 295.9           M6 428.9, M4 10.6
clk_top_root_out     M4 295.9           M6 296.3
part_clk_left_out    M6 148.0, M5 80.1  M6 134.0, M5 81.0, M4 14.0
===================  =================  ===========================

Four of the five nets run on M6 as guided. The west channel net left its
M7 guide and runs on M3, at 36 ohm/um against the model's 6.3, and the
partitions' root net takes 429 um of M6 for 297 um of distance. Both
differ from the model that timed them before routing, so the stages'
clock figures for the core trunk are early by the difference.

Clock through the hierarchy
---------------------------

``flow/check/flat_timing.sh`` on the fifth run with partition run 8, on
sign-off's extraction of both levels, reads a ``clk`` insertion of 762.4 ps
at SS (fourth run: 626.4 ps) and a skew of 356.3 ps (123.1 ps). The
partition pins now arrive at 421 to 435 ps on the west half and at 512 to
517 ps on the east half, against 366 ps for all eight in the fourth run,
while each partition's own tree stays within 192 to 246 ps, and the top's
registers lie within 406 to 572 ps.

The trunk stages on sign-off's extraction at SS (ps, delay of each buffer
with the wire into it):

======================  ==========  ==========
stage                   fourth run  fifth run
======================  ==========  ==========
clk_trunk_0             26.6        26.3
clk_trunk_1             55.0        67.5
clk_trunk_2             61.8        50.6
part_clk_root           90.4        62.3
part_clk_left           90.4        167.9
part_clk_right          90.4        253.2
======================  ==========  ==========

Two nets went wrong in detailed routing. The west channel net left its M7
guide and runs 137 um on M3 (36 ohm/um), which costs 12 ps. The
partitions' root net, whose guide was one M6 band from the west to the east
quarter point with the driver in the middle, was routed as a chain: from
the driver at x = 303 um, 146 um west along y = 150.9 um in short M6
pieces with M4 and M5 jogs to the west quarter point, and from there one
M6 wire along y = 152.0 um over the whole 295 um to the east quarter point.
The east partitions thus hang behind 441 um of wire and the west ones
behind 146 um of jogged wire, so part_clk_right's stage takes 253 ps and
part_clk_left's 168 ps, where the model had about 50 ps for either. The
single band gives the router no topology: a guide per branch, split at the
driver and at each load, would tie the route to the star that the model
times. The same split, and the west channel stage moved off the die's south
edge, are the next steps; this run is the fourth well-founded attempt at
the insertion limit, and the best figure stays the third run's 607 ps.

Sign-off
--------

``signoff run signoff/fec_top.toml -j 13`` on the fifth run:
``SIGNOFF FAIL fec_top (not signed off): 27 passed; failed: drc, record;
open: slack, electrical``. The run was not recorded; ``record`` fails since
its setup and hold figures are far from the fourth run's recorded ones.

==============================  ==================  ==================
Figure                          run 4               run 5
==============================  ==================  ==================
setup, worst mode (SS)          -29.9 ps            -228.2 ps
hold (FF)                       -69.6 ps            -155.7 ps
slew over 320 ps (SS)           24 pins, 391 ps     6 pins, 556 ps
drc                             pass                4 M6.W.3 markers
IR drop at the bumps, VDD/VSS   1.57% / 1.84%       1.57% / 1.84%
power, virus load (TT)          380.4 mW            380.8 mW
cell area                       not kept            5,998.2 um2
hold buffers                    5,339               4,387
==============================  ==================  ==================

The worst setup path runs from ``u_part3/xo_dest[0]`` and the worst hold
path into ``u_part2/xo_ready``, both on the east partitions whose clock
came 95 ps late. The six slew pins are the inputs of part_clk_right (556 ps)
and part_clk_left (342 ps), behind the root net's chain; two wire repeaters
of the ``scan_out[14]`` and ``scan_out[6]`` nets in the east channel (383
and 373 ps), which the fourth run had too; and two more wire repeaters.
The 21 scan enable pins of the fourth run are gone at the 30% repair margin.

The four ``M6.W.3`` markers ("M6 vertical width may not be an even integer
multiple of its minimum width") sit at (298.41, 146.32) and (298.10, 146.32)
um, on the stub of the west-end spine net down to the first delay stage of
the top's tree, and at (232.43, 149.84) um, on a vertical jog of the
partitions' root net: the trunk rule's double width on M6 is illegal in
M6's non-preferred direction. The route stage already resets the rule to
the default width on M4 and M5 for the same kind of reason (third run); on
M6 the stubs and jogs need a width that is no even multiple, or no rule.

The own checks on the fifth run with partition run 8: scan shift through
all 16 top and 4 partition chains, at-speed capture with the divider ending
shift at 0 and at 1, and four-state simulation after reset pass; SLVT
28.95% flat; flat IR at 1.25 times the virus load VDD 14.90 mV (2.13%),
VSS 16.08 mV (2.30%), as in the fourth run; the maps and the five-worst-region table per rail are ``runs/ir/top_run5_*.png``, ``runs/ir/part_run8_*.png``, ``runs/ir/flat_top_run5_part_run8_*.png`` and ``runs/ir/top_run5_part_run8_regions.txt`` (``flow/check/ir_maps.py``). The top's worst regions are where the fourth run had them, since the grid and the placement of the spine's logic did not change: VDD 11.01 mV at (240, 160) um beside ingress repeaters, VSS 12.86 mV at (0, 140) um at the west end of the spine, where clk_trunk_1 sits. The partition's saturating run
reads 42.07 mW against 44.24 mW under the virus load
(``runs/power/part_run8_units.txt``). The hand-off views and the DR-16
window stay those of the fourth run (``make handoff-top`` was not run on
the fifth).

Probe: the trunk alone in detailed routing
------------------------------------------

After the run, the hold stage's database was stripped of every signal net
but the five long trunk nets and routed by detailed routing alone, once
with the line guide split into one guide per branch (between neighbouring
junctions) and the rule's width reset on M6 as well as M4 and M5. The west
channel net then kept its M7 guide (148.3 um on M7), so its move to M3 in
the run comes from the other nets beside it; and no trunk net has a piece
in its layer's non-preferred direction, which is what ``M6.W.3`` judged.
The partitions' root net, however, was again built as a chain: one M6
wire from the driver 149 um west to the west quarter point, and from there
one M6 wire over the whole 296 um to the east quarter point (445 um of M6
in all). Split guides do not change the router's choice of where the east
branch joins the net. The top's root net, whose driver and two loads sit on
one row (``spine_y - 2``), was built as a star in the run and in both
probes (driver to each quarter point, 148 um each), while the partitions'
root buffer sits one row below its loads (``spine_y + 1`` against
``spine_y + 2``). The next run places the partitions' root and quarter
buffers on one row, as the top's, or gives the root a driver per side (two
two-pin nets, which routed straight in every case here); the scripts of
this run have neither. The same probe with the original single guide and
the rule's width kept on M6, as in the run, ended without a violation (26
after its first iteration).
