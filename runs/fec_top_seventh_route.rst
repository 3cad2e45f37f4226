Top: seventh run
================

The seventh top run is built on partition run 8 and the sixth run's
placement and clock tree stage, and takes three causes from the sixth
run's sign-off and flat timing (``runs/fec_top_sixth_route.rst``):

- the flat ``clk`` skew of 172.7 ps, set by a single register,
  ``u_sched.tap_col[8]``, at 391 ps against 467.4 to 563.9 ps for every
  other core register;
- three wire repeaters whose two-pin nets between the south channel and the
  spine crossed P0 (451 ps of slew at SS);
- output setup -13.6 ps at ``out_data`` and flat setup -23.6 ps into the
  partitions' ingress rows, after a setup stage that had ended at 0 ps.

The stages ran with ``make top-gds -o build/fec_part/final.gds
TOP_THREADS=11`` from the global routing stage on, with the stage scripts
of commit 0e5b803.

Changes
-------

Early clock nets. ``u_sched.tap_col[8]`` is the last register of scan
chain 1 and sits at the south edge by ``scan_out[1]``. The tree builder
hung it on a copy of the column-0 driver of its own
(``clone_1_clk_top_column_0``, made inside ``clock_tree_synthesis``),
behind two repair buffers down from the spine, so it skipped the column's
register subtree. The balance on the global routes now ends with a pass
over the top's register clock nets: a net whose registers all lie more than
80 ps before the 99th percentile of the top's registers takes a BUFx4
stage in front of its driver, one per round. The percentile stands in for
the latest register, since the clock stop line's last stage reads about
30 ps later on the global routes than routed. The pass put three stages in
front of the copy (420.2, 457.6 and 484.0 ps before each) and one in front
of each of the four leaves of ``u_xbar.g_dest[2].g_queue[0]`` and
``u_xbar.g_dest[3].g_sent[6]`` (480.6 to 483.5 ps), against a 99th
percentile of 564.0 ps.

Crossing repeater pairs. The move of repeater pairs off the partitions
into the nearest channel, which the global routing stage made once before
routing, is now a procedure (``flow/fec_top/crossing.tcl``) run again after
``repair_design``, after ``repair_timing`` and after each of the setup
stage's passes. It moved 50 pairs before global routing, none after the
design repair, 7 after the global routing stage's setup repair, and 9 and 7
in the setup stage's two passes.

Setup margin. The setup stage repairs with a margin of 20 ps in place of
5 ps. It ended its second pass at +20.0 ps on the global routes.

Stages
------

==============================  ===========  ===========  ========  ==========
Stage (flow's estimate)         setup (ps)   TNS (ps)     cells     cell area
==============================  ===========  ===========  ========  ==========
global route                    -40.9        -639.4       28,164    5,570.2
skew (balance on the routes)    -56.1        -6,103.2     28,173    5,571.1
setup repair, two passes        0            0            28,195    5,574.0
hold repair (FF)                hold 0       0            33,927    5,991.8
==============================  ===========  ===========  ========  ==========

The core balance left one delay stage at the root of the top's tree
(partition registers 481.9 ps, top registers 484.4 ps at SS) and the AXI
balance six of eleven AXI stages (477.5 ps). Hold repair at FF with the
15 ps margin took 1,463 buffers in shift and 4,267 in the functional mode
(sixth run: 1,722 and 4,272). Global routing took 1,254 s, the skew stage
259 s, setup 196 s, hold 2,098 s and detailed routing at eleven threads
4,089 s, which ended without a violation.

The trunk's long nets as routed, from the final DEF (um):

=====================  ===========================  ===========================
net                    sixth run                    seventh run
=====================  ===========================  ===========================
clk_trunk_0_out        M7 143.9                     M7 143.9
clk_trunk_1_out        M6 148.3                     M6 148.3
clk_trunk_2_out        M6 144.3, M7 6.0             M6 146.3, M7 7.7
part_clk_root_w_out    M6 143.3                     M6 143.7
part_clk_root_e_out    M6 146.3                     M6 146.5
clk_top_root_out       M6 295.9                     M6 295.9
part_clk_left_out      M6 148.0, M5 80.6            M4 148.0, M5 80.1
part_clk_right_out     M6 127.1, M5 78.3, M4 21.0   M6 140.5, M5 80.4, M4 7.4
=====================  ===========================  ===========================

The west net into the partition pins, which keeps the default rule, ran on
M4 this time. Its pins arrive at 314.7 to 318.6 ps flat at SS against
304.4 to 308.7 ps for the east side's.

Sign-off of the routed run
--------------------------

``signoff run signoff/fec_top.toml -j 6 --record`` on the run's final
database, in the project's checkout: ``SIGNOFF OPEN fec_top (not signed
off): 28 passed; open: slack, electrical``. ``drc``, ``lvs``, ``routing``,
``clocks``, ``ir``, ``grid``, ``macros`` and ``mutants`` pass; the figures
are in ``runs/signoff.csv``.

==============================  ==================  ==================  ==================
Figure                          run 4               run 6               run 7
==============================  ==================  ==================  ==================
setup, worst mode (SS)          -29.9 ps            -13.6 ps            -28.5 ps
output setup (SS)               not kept            -13.6 ps            +11.0 ps
hold (FF)                       -69.6 ps            -38.5 ps            -40.3 ps
slew over 320 ps                24 pins at SS       9 pins at SS        4 pins at FF, 321.3 ps
clock-pin slew (TT)             not kept            49.4 ps             47.8 ps
port-register skew, clk (SS)    not kept            41.5 ps             36.1 ps
IR drop at the bumps, VDD/VSS   1.57% / 1.84%       1.60% / 1.80%       1.60% / 1.89%
power, virus load (TT)          380.4 mW            380.7 mW            380.8 mW
cell area                       5,953.1 um2         6,009.4 um2         5,991.8 um2
hold buffers                    5,339               5,998               5,732
==============================  ==================  ==================  ==================

The crossing repeaters are gone: no pin misses the slew limit at SS, and
the four pins over it are scan enable leaves of ``u_sched`` at FF (321.3
against 320 ps; 307.0 ps at SS). The output ports now keep +11.0 ps. Setup
misses on 98 endpoints, all on the crossbar's far reach from the west
partitions, worst ``u_part4/xo_row[3]`` to ``u_xbar.g_dest[7].head[12]``
(-28.5 ps). The west partitions' clock pins are about 12 ps later than in
the sixth run (the M4 route above), which delays their ``xo_`` launch by as
much. Hold misses on 17 endpoints in the functional mode (-5.9 ps) and 20
in shift (-40.3 ps) at FF, worst into the scan input of
``u_sched.tap_col[8]`` from ``u_axil.w_bits[2]``: the three new stages
delay its clock, and hold repair on the global routes, which put six
buffers on that path, read it with margin.

Clock through the hierarchy
---------------------------

``flow/check/flat_timing.sh`` on this database with partition run 8, on
sign-off's extraction of both levels (``FLAT_OUT=build/flat_r7``):

========  ======  ==========  ==========  =========  ===========  ========
mode      corner  setup (ps)  hold (ps)   clk ins.   clk skew     axil ins.
========  ======  ==========  ==========  =========  ===========  ========
func      SS      -47.18      +19.69      563.37     85.68        482.79
func      FF      +159.92     -5.88       422.24     84.98        269.88
shift     SS      +2795.51    +14.08      563.37     85.68        399.07
shift     FF      +3230.95    -40.34      422.24     84.98        228.86
capture   SS      -47.18      +14.08      563.37     85.68        482.79
capture   FF      +152.40     -6.59       422.24     84.98        269.88
========  ======  ==========  ==========  =========  ===========  ========

The ``clk`` skew is 85.7 ps at SS, inside the 100 ps limit for the first
time (sixth run: 172.7 ps), and the insertion stays at 563.4 ps. The
eight partition pins arrive within 304.4 to 318.6 ps, and each partition's
own tree takes 242.4 to 244.8 ps. The ``scan_out[1]`` output hold misses of
the sixth run (-11.9 and -19.3 ps at FF) are gone. Flat hold at FF misses
into the scan input of ``u_sched.tap_col[8]`` (func, shift) as at sign-off,
and in capture from ``s_axil_araddr[7]`` into ``u_axil.read_word[5]``
(-6.6 ps). Flat setup is 18.6 ps
worse than sign-off's on the partition views on the same far-reach paths
(-47.2 ps), so the partition's timing view reads its ``xo_`` outputs early
by about that much.

The project's other checks on this database, with partition run 8:
``flow/check/slvt.py`` 29.02% SLVT flat (top 12.26%); ``tests/scan/run.sh``
shifts all 16 top chains (3,572 to 3,574 flops) and the 4 partition chains
as traced in the netlists; ``tests/xsim/run.sh`` finds no unknown control
output after reset at either level; ``tests/scan/atspeed.sh`` captures the
same state in its 3 patterns at 2 and 4 capture pulses whether the divider
ends shift at 0 or 1 (DR-11). ``flow/check/ir_table.py`` at 1.25 times the
virus load: VDD 14.92 mV (2.13%), VSS 16.56 mV (2.37%), against 3%.
``flow/check/ir_maps.py`` against the sixth run (``runs/ir/top_run7_*``,
``runs/ir/flat_top_run7_part_run8_*``): the top's worst region is the VSS
rail at the second trunk buffer at the west end of the spine, 13.25 mV
(sixth run: 12.61 mV), fed from a supply point 68.1 um away; the other
regions moved by less than 0.2 mV. Every IR figure rests on the sign-off
configuration's SRAM powers, so it is an estimate (``sram_power`` in
``signoff/pending``).

``make handoff-top HANDOFF_TOP_RUN='top run 7'`` wrote every view of both
levels from this database, and the clock window of design review DR-16 in
the integration notes is now this run's.
