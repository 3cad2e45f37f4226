Top: sixth run
==============

The sixth top run is built on partition run 8 (``runs/fec_part_frozen_outline.rst``)
and takes three causes from the fifth run's routing and sign-off
(``runs/fec_top_fifth_route.rst``):

- the partitions' root net, one net from the middle of the spine to both
  quarter points, which detailed routing built as a chain through the west
  quarter point (east partition pins 80 to 95 ps after the west ones);
- the trunk rule's double width on M6, which left four M6.W.3 markers on
  short stubs and jogs;
- the west channel net, which left its M7 guide for 137 um of M3.

It also tried the timing ECO on the routed layout as a stage of
``make top-gds`` (slew, clock delay stages and setup at SS, hold at FF on
the extraction of the routed layout, then detailed routing again); it did
not route clean and is a target of its own again (Timing ECO, below). The stages ran with
``make top-gds -o build/fec_part/final.gds TOP_THREADS=12`` from the clock
tree stage on, with the stage scripts of commit 58a0df9; the make had
started before the ECO joined ``top-gds``, so the run's first final
database comes straight from detailed routing, and the ECO ran after it
(``TOP_THREADS=10``) on the same routed database.

Changes
-------

Partitions' root. The fourth stage is now a pair of BUFx24 roots at the
middle of the spine, one per side, each driving one net of two pins to its
quarter-point buffer on the same row (``part_clk_root_w_out``,
``part_clk_root_e_out``). A net of two pins leaves the router no topology
to choose. A first clock tree stage with the west quarter buffer 5 um
further west stopped in the tree builder's clock net repair (RSZ-3006: the
net from the spine's quarter point to the roots, which the trunk marks do
not touch, then spanned 155 um); no trunk net now spans more than 150 um
from its driver.

Trunk rule. M6 and M7 allow the widths 0.032 and 0.160 um only (the
technology's width tables), and the deck's M6.W.3 and M7.W.3 mark every
short piece at an even multiple of the minimum width. The rule is now the
default width with double spacing (``trunk_spaced``), and the model that
times the long nets before detailed routing takes the platform's per-layer
RC of M6 and M7 (11.9 and 12.5 ohm/um) in place of the halved resistance.
The specification's clocking section derives the stage length again: at
these layers 150 um is the optimum (435 ps/mm).

West channel. The first trunk stage moves from 1 um to 6 um up the west
channel, out of the corner where the ``clk`` pin, the divider and the AXI
clock mux sit. The fifth run's cause was not found: a probe of the trunk
alone had routed the same net on M7.

Stages
------

==============================  ===========  ===========  ========  ==========
Stage (flow's estimate)         setup (ps)   TNS (ps)     cells     cell area
==============================  ===========  ===========  ========  ==========
clock tree (placement)          0            0            27,125    5,298.5
global route                    -40.9        -639.4       28,164    5,570.2
skew (balance on the routes)    -52.0        -6,503.4     28,166    5,570.4
setup repair, two passes        0            0            28,179    5,572.1
hold repair (FF)                hold 0       0            34,177    6,009.4
==============================  ===========  ===========  ========  ==========

Global routing ended without overflow (1,246 s). On the global routes the
balance took two of the three delay stages at the root of the top's tree
out again: with the trunk timed at the default width on M6 and M7, the
partitions' registers came to 482.1 ps and the top's to 487.6 ps at SS
(fifth run, at double width: 447.5 and 440.5 ps), and the AXI registers to
477.5 ps after five of eleven AXI delay stages came out. Hold repair at FF
with the 15 ps margin took 1,722 buffers in shift and 4,272 in the
functional mode (fifth run: 1,380 and 3,007).

Detailed routing at twelve threads took 3,915 s and ended without a
violation.

The trunk's long nets as routed, from the final DEF (um):

=====================  =================  ===========================
net                    fifth run          sixth run
=====================  =================  ===========================
clk_trunk_0_out        M3 137.2, M5 11.6  M7 143.9
clk_trunk_1_out        M6 148.4           M6 148.3
clk_trunk_2_out        M6 145.2           M6 144.3, M7 6.0
part_clk_root_out      M6 428.9, M4 10.6  (replaced)
part_clk_root_w_out                       M6 143.3
part_clk_root_e_out                       M6 146.3
clk_top_root_out       M6 296.3           M6 295.9
part_clk_left_out      M6 134.0, M5 81.0  M6 148.0, M5 80.6
part_clk_right_out     M6 136.3, M5 80.8  M6 127.1, M5 78.3, M4 21.0
=====================  =================  ===========================

Every long net now runs on its guided layer, the west channel net on M7
and the two root nets as straight M6 wires of their planned length.

Sign-off of the routed run
--------------------------

``signoff run signoff/fec_top.toml -j 5 --record`` on the run's first final
database (straight from detailed routing), in a checkout of commit 58a0df9
with the run's files copied beside it: ``SIGNOFF FAIL fec_top (not signed
off): 26 passed; failed: drc; open: slack, electrical``. ``drc`` failed on
the pending row alone: the deck found no marker in the judged rules on its
360 windows ("nothing fails under the pending row fec_top:drc: remove the
row"), so the trunk's default width removed the fifth run's M6.W.3 markers
and the row is gone. The run was outside the project's folder, so ``lock``
had nothing to compare; its recorded figures were not kept.

==============================  ==================  ==================  ==================
Figure                          run 4               run 5               run 6
==============================  ==================  ==================  ==================
setup, worst mode (SS)          -29.9 ps            -228.2 ps           -13.6 ps
hold (FF)                       -69.6 ps            -155.7 ps           -38.5 ps
slew over 320 ps (SS)           24 pins, 391 ps     6 pins, 556 ps      9 pins, 451 ps
drc                             pass                4 M6.W.3 markers    no marker
IR drop at the bumps, VDD/VSS   1.57% / 1.84%       1.57% / 1.84%       1.60% / 1.80%
power, virus load (TT)          380.4 mW            380.8 mW            380.7 mW
cell area                       not kept            5,998.2 um2         6,009.4 um2
hold buffers                    5,339               4,387               5,998
==============================  ==================  ==================  ==================

The slack misses are few and small: setup -5.2 ps at SS in the functional
mode from the core reset synchroniser into the clock stop line's last stage
(``u_clk_rst.u_core_sync.stable`` to ``u_clk_rst.stop_line[5]``), output
setup -13.6 ps on 6 of 296 output ports (``u_egress.read_pointer`` to
``out_data[246]``), setup -2.5 ps in capture on the far reach
(``u_part4/xo_row[3]`` to ``u_xbar.g_dest[7].head[12]``), and hold -4.0 ps
at FF in the functional mode and -38.5 ps in shift, both from
``u_axil.w_bits[2]`` into the scan input of ``u_sched.tap_col[8]``. The
nine slew pins are the inputs of three wire repeaters (wire873, wire4878
and wire1247 at 450 ps) and their loads: each sits at the end of a
two-pin net between the south channel and the spine that the global
routing stage's repair placed 123 um apart straight across P0, which the
router then took round the partition on M2 and M3 (252 um for net857).
The clock check passes (clock-pin slew 49.4 ps at TT, port-register skew
41.5 ps at SS against 44.5 ps).

Clock through the hierarchy
---------------------------

``flow/check/flat_timing.sh`` on this database with partition run 8, on
sign-off's extraction of both levels (``FLAT_OUT=build/flat_r6``):

========  ======  ==========  ==========  =========  ===========  ========
mode      corner  setup (ps)  hold (ps)   clk ins.   clk skew     axil ins.
========  ======  ==========  ==========  =========  ===========  ========
func      SS      -23.65      +20.53      563.93     172.74       482.76
func      FF      +171.06     -11.94      411.87     123.69       269.87
shift     SS      +2769.23    +13.96      563.93     172.74       399.04
shift     FF      +3206.24    -38.49      411.87     123.69       228.85
capture   SS      -23.65      +13.96      563.93     172.74       482.76
capture   FF      +164.26     -19.29      411.87     123.69       269.87
========  ======  ==========  ==========  =========  ===========  ========

The ``clk`` insertion is 563.9 ps at SS, under the 600 ps limit for the
first time (best before: 607.3 ps, third run). The eight partition pins
arrive within 301.5 to 308.9 ps (fifth run: 421 to 517 ps; fourth run:
366 ps), and each partition's own tree takes 191.6 to 243.8 ps. The skew,
172.7 ps, comes from one register: ``u_sched.tap_col[8]``, the last
register of scan chain 1, which the scan stage put at the south edge by its
``scan_out`` port, on a branch of its own clocked at 391 ps, while every
other core register lies within 467.4 to 563.9 ps (the latest are the
egress entry registers at 540 to 564 ps). ``axil_clk`` passes (482.8 ps,
skew 56.5 ps).

The project's other checks on this database, with partition run 8:
``flow/check/slvt.py`` 28.96% SLVT flat (top 11.60%); ``tests/scan/run.sh``
shifts all 16 top chains and the 4 partition chains as traced in the
netlist; ``tests/xsim/run.sh`` finds no unknown control output after reset
at either level. ``tests/scan/atspeed.sh`` captures the same state in its 3 patterns
at 2 and 4 capture pulses whether the divider ends shift at 0 or 1 (DR-11). ``flow/check/ir_maps.py`` on the sign-off runs (maps and
five-worst-region tables in ``runs/ir/top_run6_*`` and
``runs/ir/flat_top_run6_part_run8_*``, against top run 4 with partition
run 7): the top's own grid drops 11.19 mV (1.60%) on VDD and 12.61 mV
(1.80%) on VSS at the virus load, worst at a column leaf buffer of the
top's tree and at ``clk_trunk_1`` at the west end of the spine; flat at
1.25 times the virus load 14.92 mV (2.13%) and 15.76 mV (2.25%) against
3%. Every figure rests on the sign-off configuration's SRAM powers, so it
is an estimate (see ``sram_power`` in ``signoff/pending``).

Timing ECO
----------

The ECO stage (``flow/fec_top/eco.tcl``, commit 9e0d25d) runs on the
routed database in sessions of one corner each: an extraction with the
platform's rules and via resistances (it equals sign-off's on the nets
compared), then at SS slew repair, BUFx4 stages in front of every core
register clocked more than 95 ps before the latest one, and setup repair,
then at FF hold repair in shift, func and capture, and detailed routing
of the whole top again (the router has no incremental mode).

On this run it found 5 slew violations (3 buffers; the three detoured
repeater nets stay, since repair times a new net on its Steiner tree
straight over P0), put four stages in front of ``u_sched.tap_col[8]``
(391 to 493 ps on the ECO's own timing) and one in front of each of the
13 crossbar queue registers of ``u_xbar.g_dest[2].g_queue[0]`` (467 to
about 493 ps), took setup from -13.6 to -0.15 ps by resizing 23 cells,
and added 34 hold buffers (7 in shift, 27 in the functional mode); 154 nets were left to route. Setup repair with
buffer removal and gate cloning stopped in its first move with GRT-0703
(no routing segment at a pin position), so those two moves are skipped.
A buffer at the middle of each detoured route was tried and left out: the
buffer insertion crashed without explicit names, and the setup repair
after it stopped with the same GRT-0703.

The first full ECO (ten threads) stopped in the third iteration of
detailed routing with DRT-1231: ``u_egress.g_entry[0].row[132]/SI`` had no
access point among the wires routed round it, beside a new hold buffer.
The stage now removes the wires of every net on such a cell and on the
cells within 2 um of it and routes again, at most three times (commit
388ebc9).

The second full ECO (twelve threads) hit the same DRT-1231 at the same pin
after 30 minutes, removed the wires of 148 nets round it and routed again;
that attempt ran all 64 iterations (38.8 minutes) and ended with 1,060
violations, stuck from the fifth iteration on: metal spacing on M1 and M2
(304 and 741) between the VDD and VSS rails and clock nets that the ECO had
not touched (``clknet_0_clk_top_column_3_out_regs``, gated ``sent_clk`` and
``beat_clk`` nets of the crossbar and egress) in the spine's east half,
where the first full route had left none. The cause is not found; the
stage's database was not written. ``make top-gds`` therefore builds the
final database from detailed routing again, as for this run's sign-off,
and the ECO stays a target of its own (``make top-eco``).
