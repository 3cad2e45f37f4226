Top: eighth run
===============

The eighth top run is the first build of both levels by ``make signoff``
in a clean checkout with an empty build folder (commit 0ed6cbf), the
partition at eight threads and the top at eleven. The partition came out
identical to partition run 8 in every sign-off figure (setup +14.2 ps at
SS, hold +3.8 ps at FF, 46,284 placed cells, 44.24 mW), and its
``signoff run`` gave ``SIGNOFF PASS fec_part: 29 passed``. The top takes
two changes from the seventh run's sign-off (``runs/fec_top_seventh_route.rst``).

Changes
-------

Partition clock nets. ``part_clk_left_out`` and ``part_clk_right_out``,
the two nets from the quarter-point buffers into the four partition clock
pins of each side, keep the default rule but now take route guides of
their own, as the trunk's long nets do: a line on M6 at the driver's row,
stubs on M7 and a via stack at each pin, over the three by three gcells
round a partition pin, since the gcell of the pin's centre can lie under
the partition's obstructions. From the clock tree stage on they are timed
with the trunk's M6 and M7 wire model. The seventh run had left them to the
global router, which put the west one on M4.

Slew at FF. The hold stage repairs slew and capacitance at the fast
corner, with a 10 ps margin, before it repairs hold (seventh run: four
scan enable pins at 321.3 ps at FF). It found 2 pins and added 2 buffers.

The stages ran with ``make signoff`` (``SIGNOFF_PART_THREADS=8``,
``SIGNOFF_TOP_THREADS=11``). Global routing took 2,852 s, the skew stage
349 s, setup 269 s, hold 3,075 s and detailed routing 4,424 s, which ended
without a violation.

==============================  ===========  ===========  ========  ==========
Stage (flow's estimate)         setup (ps)   TNS (ps)     cells     cell area
==============================  ===========  ===========  ========  ==========
global route                    -67.9        -1,750.8     28,178    5,572.6
skew (balance on the routes)    -46.3        -8,917.3     28,187    5,573.5
setup repair, two passes        0            0            28,195    5,573.4
hold repair at FF               met          not kept     34,254    6,015.6
==============================  ===========  ===========  ========  ==========

The setup stage ended its second pass at +20.2 ps on the global routes.
Hold repair took 6,057 buffers (seventh run: 5,732); in the functional
mode it stopped at -12.2 ps into the scan input of ``u_sched.tap_col[8]``
(RSZ-0064).

The two nets as routed, from the final DEF (um):

=====================  ===========================  ===========================
net                    seventh run                  eighth run
=====================  ===========================  ===========================
part_clk_left_out      M4 148.0, M5 80.1            M6 147.7, M5 44.3, M7 39.2
part_clk_right_out     M6 140.5, M5 80.4, M4 7.4    M6 144.7, M7 78.5, M4 3.9
=====================  ===========================  ===========================

Sign-off of the routed run
--------------------------

``make signoff`` ran ``signoff run signoff/fec_top.toml -j 8`` on the
run's final database: ``SIGNOFF FAIL fec_top (not signed off): 28 passed;
failed: record; open: slack, electrical``. ``drc``, ``lvs``, ``routing``,
``clocks``, ``ir``, ``grid``, ``macros``, ``gatesim`` and ``mutants`` pass.
``record`` failed on the two slack figures, which moved by more than 2% of
the period from the seventh run's; ``signoff run --only slack --record``
on the same database then renewed them in ``runs/signoff.csv``.

==============================  ==================  ==================
Figure                          run 7               run 8
==============================  ==================  ==================
setup, worst mode (SS)          -28.5 ps            -51.9 ps
output setup (SS)               +11.0 ps            +17.2 ps
hold (FF)                       -40.3 ps            -59.6 ps
slew over 320 ps                4 pins at FF        33 at SS, 55 at FF
clock-pin slew (TT)             47.8 ps             46.4 ps
port-register skew, clk (SS)    36.1 ps             39.4 ps
IR drop at the bumps, VDD/VSS   1.60% / 1.89%       1.57% / 1.84%
power, virus load (TT)          380.8 mW            380.7 mW
cell area                       5,991.8 um2         6,015.6 um2
hold buffers                    5,732               6,057
==============================  ==================  ==================

Setup misses on 283 endpoints, worst ``u_part0/egr_valid`` to the clock
gate enable of ``u_egress.g_lane[0].g_beat[3]`` (-51.9 ps), with the
crossbar's far reach behind it. Hold misses into the scan input of
``u_sched.tap_col[8]`` from ``u_axil.w_bits[2]`` at -25.1 ps (func and
capture FF), -24.4 ps (shift TT) and -59.6 ps (shift FF), on 66 to 68
endpoints at FF in all. The slew misses are scan enable pins of the
egress lanes' held registers (``u_egress.g_lane[0].g_beat[2].held[29]/SE``
at 342.9 ps at SS, 362.5 ps at FF). The partition pins arrive at 346.2
to 361.6 ps at SS (seventh run, flat: 304.4 to 318.6 ps), while the top's
port registers stayed where they were (mean 475.4 ps at SS against the
seventh run's reference register at 473.1 ps), so the paths out of the
partitions lost about 40 ps (next section).

Clock balance
-------------

The partition pins arrive later than in any run since the fourth. An
``openroad`` session on the final database with sign-off's SS extraction
and the partitions' SS view (func mode) reads the ``clk`` path as follows:

====================================  ==============  ==============
pin                                   slew (ps)       arrival (ps)
====================================  ==============  ==============
``clk_trunk_2/Y``                     19.5            141.1
``part_clk_delay_1/Y``                30.9            222.4
``part_clk_root_w/Y``                 17.0            252.1
``part_clk_left/Y``                   51.3            315.5
``u_part0/clk`` to ``u_part7/clk``    114.1 to 145.6  346.2 to 361.6
====================================  ==============  ==============

The clock tree stage's balance, on placement estimates, went back and forth
between the two core sides: the top's registers first took a stage
(``clk_delay_0``, 420.9 to 457.7 ps), the partitions then one
(``part_clk_delay_1``, 445.4 to 490.0 ps), and the top's registers a second.
The skew stage, which moved only the top's side, took one of the top's
stages out again (partition registers 491.9 ps, top registers 489.4 ps), so
both sides kept a BUFx4 stage of 43 to 53 ps that balances nothing. The
seventh run, which estimated the west net on its M4 global route, ended
the same balance with one stage on the top's side alone.

The skew stage now takes every delay stage of the clock tree stage out on
both sides and adds stages on the earlier side only while each brings the
two closer (commit 1875e8f). Run on this run's global routing database
(``grt.odb``) at two threads, it left no stage on either side: partition
registers 446.0 ps, top registers 449.6 ps, the AXI registers at 453.1 ps
after five AXI stages, and setup -46.3 ps (TNS -8,144.6 ps) on the output
ports as in this run's own skew stage. The routed run with it is still to
come.

The slew at the partition pins, 114 to 146 ps at SS and 108 to 142 ps at
FF, comes from the nets' wire resistance: each BUFx24 drives 75 fF over a
148 um M6 line at the default width with its four stubs.

Partition timing view
---------------------

The partition's view reads its outputs early against flat timing (seventh
run: 18.6 ps on the crossbar's far reach). A probe on the routed partition
with sign-off's SS extraction traced the cause. The view's
clock-to-output arcs are indexed by output load only, and
``flow/fec_part/abstract.tcl`` writes them with no transition on ``clk``, so
they hold the partition's own insertion at a 0 ps clock slew. Flat, the
partition's first clock buffer sees the top's slew: the arrival at
``xo_row[3]`` (4 fF, derated) is 335.2 ps at 0 ps of clock slew, 344.2 ps at
45 ps, 348.3 ps at 80 ps and 353.6 ps at 150 ps, while the view gives
335.0 ps at every slew. The derates are not the cause: the view is the same
written with or without them, and the top's 5% on the whole arc agrees
with flat timing within 0.4 ps. At this run's 114 to 146 ps at the pins
the view is early by about 15 to 18 ps, which accounts for most of the
seventh run's gap. A view written with the top's clock slew on ``clk``
agrees with the partition alone within 0.2 ps (45 ps case).
``flow/fec_part/abstract.tcl`` now sets the mean slew of this run's eight
partition pins on ``clk`` for the routed views (SS 128.3 ps, TT 123.4 ps,
FF 123.3 ps, from ``PART_CLOCK_SLEWS`` in ``flow/part.mk``). Written so
from partition run 8 with sign-off's SS extraction, the SS view's rising
arc to ``xo_row[3]`` at 2.88 fF reads 333.2 ps against 317.2 ps before.
No top has been built on such views yet.

Clock through the hierarchy
---------------------------

``flow/check/flat_timing.sh`` in ``make signoff``, on sign-off's
extraction of both levels:

========  ======  ==========  ==========  =========  ===========  ========
mode      corner  setup (ps)  hold (ps)   clk ins.   clk skew     axil ins.
========  ======  ==========  ==========  =========  ===========  ========
func      SS      -68.01      +19.47      611.80     137.99       482.84
func      FF      +138.72     -25.09      448.72     119.05       269.91
shift     SS      +2798.76    +13.78      611.80     137.99       399.12
shift     FF      +3254.60    -59.55      448.72     119.05       228.89
capture   SS      -68.01      +13.78      611.80     137.99       482.84
capture   FF      +130.53     -25.09      448.72     119.05       269.91
========  ======  ==========  ==========  =========  ===========  ========

Both ``clk`` limits, which the seventh run met (563.4 ps and 85.7 ps), are
missed: the insertion by 11.8 ps and the skew by 38.0 ps, from the
partitions' stage and their pins' slew, which the partitions' own trees
carry on to their registers. ``flow/check/slvt.py`` reads 28.97% SLVT flat.
``flow/check/ir_table.py`` at 1.25 times the virus load reads VDD
14.92 mV (2.13%) and VSS 16.11 mV (2.30%) against 3% (seventh run: 2.37%
on VSS).

The two runs of the second sustained workload then ran without their
``--out``: the comma in ``--only power,ir`` split the argument of make's
``$(call)``, so each ran ``--only power`` into the level's own sign-off
folder and emptied it. The sign-off reports of both levels for this run
are therefore gone, apart from the logs of the ``make signoff`` steps, and
the IR maps and the power by unit that ``make signoff`` derives from them
after that step are void for this run. ``flow/signoff.mk`` now passes the
comma through a variable. ``ir_maps`` and both ``unit_power`` steps failed
on the missing reports (``IR FAIL: missing
build/signoff/fec_part/ir/VDD.log``), and ``make signoff`` ended with
those three, ``flat_timing`` and ``top_run`` at exit 1. On this run's
final netlists ``tests/scan/run.sh`` shifts all 16 top chains and the 4
partition chains as traced, ``tests/scan/atspeed.sh`` captures the same
state in its 3 patterns at 2 and 4 pulses whichever way the divider ends
shift (DR-11), ``tests/xsim/run.sh`` finds no unknown control output after
reset at either level, and ``tests/throughput/run.sh`` reads 256.00 cycles
per block in its 16 runs on seeds 1 to 8; each negative run fails on its
bad input as it must.

Timing ECO on the routed database
---------------------------------

``flow/fec_top/eco.tcl`` (commit 773fd1a, the stage that ``make top-eco``
runs) ran on this run's ``route.odb`` at six threads, with its own
extraction, beside the sign-off run. The design step at SS read setup
-51.9 ps, as sign-off had, repaired 4 slew pins with 3 buffers and setup
with 194 resizes and 34 pin swaps to +24.0 ps against its 25 ps margin,
and put in no clock delay stage. The hold step at FF added 182 buffers in
shift and 90 in the functional mode. It then removed the wires of 35,229
nets, gave the trunk and the partitions' clock nets their own guides, and
routed the whole top again from its guides, which ended with 0 violations
in about two hours. This is the first ECO route that ended
clean (top run 6: 1,060 violations). ``final.tcl`` made its final
database, and ``signoff run signoff/fec_top.toml --only
parasitics,corners,slack,electrical,clocks --out
build/signoff/fec_top_eco8`` read it:

==============================  ==================  ==================
Figure                          run 8, routed       run 8 after the ECO
==============================  ==================  ==================
setup, worst mode (SS)          -51.9 ps, 283 ends  -4.6 ps, 3 ends
hold (FF, shift)                -59.6 ps            -31.0 ps, 2 ends
hold (FF, func and capture)     -25.1 ps            met
slew over 320 ps                33 at SS, 55 at FF  none
clocks check                    pass                pass
cells                           34,254              34,529
==============================  ==================  ==================

The three setup ends are ``u_part4/xo_dest[0]`` to
``u_xbar.g_dest[0].head[14]`` and its neighbours (-4.6 ps); the two hold
ends are the scan input of ``u_sched.tap_col[8]`` from
``u_axil.w_bits[2]`` and one more in shift at FF (-31.0 ps). The
electrical check passed every item and failed only because the pending
row under it had nothing to cover; the row stays, since it covers the
routed database that ``make signoff`` signs. GDS, DRC, LVS, IR and flat
timing were not run on the ECO's database in this session.

Second ECO round
----------------

``flow/fec_top/eco.tcl`` of commit 983507a ran once more, at four threads,
on the first round's result (its ``eco.odb``, copied to a name without the
first round's list of changed nets, so that every net was timed on the new
extraction). That commit repairs shift hold on the scan chains' steps
from an AXI register into a core register with 50 ps of hold uncertainty
between ``axil_clk`` and ``clk`` on top of the constraints' 8 ps, since the
first round's +10 ps on ``u_axil.w_bits[2]`` to ``u_sched.tap_col[8]/SI``
had become -31.0 ps after its route, and it repairs setup to a 35 ps
margin, since the first round's +24.0 ps had become -4.6 ps. The design
step resized 142 cells and swapped pins on 65 (+34.7 ps on its
extraction), put in no clock delay stage, and the hold step added 8
buffers in shift and 14 in the functional mode. The full route from the
guides took 3 h 25 min at four threads and ended with 0 violations;
34,560 cells, 6,042.5 um2. ``final.tcl`` and ``signoff run
signoff/fec_top.toml --only parasitics,corners,slack,electrical,clocks
--out build/signoff/fec_top_eco8b`` then read:

==============================  ==================  ==================
Figure                          first ECO round     second ECO round
==============================  ==================  ==================
setup, worst mode (SS)          -4.6 ps, 3 ends     +3.4 ps
hold, worst (FF)                -31.0 ps, 2 ends    +10.2 ps
hold, shift (TT)                met                 +18.3 ps
slew over 320 ps                none                12 pins at FF
clocks check                    pass                pass
cells                           34,529              34,560
==============================  ==================  ==================

The slack check passed every item and failed only on the pending row
that now covers nothing. The 12 slew misses are on the scan enable
network at FF, ``wire4642/A`` at 322.3 ps and ``u_sched.tap_row[49]/SE``
at 321.7 ps, repaired to the ECO's 10% margin and moved past the limit by
its route; the ECO now repairs slew to a 20% margin at both corners
(commit d4639d6). This database was built on the partition's views of
partition run 8 written at 0 ps of clock slew, and GDS, DRC, LVS, IR and
flat timing were not run on it: it is a test of the ECO stage, not a
sign-off candidate.
