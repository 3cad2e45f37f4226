Top: ninth run
==============

The ninth top run is the first top built on the partition's routed
timing views written at the top's clock slew, with the skew stage's
balance starting from no delay stage on either core side, and with the
timing ECO as a stage of ``make top-gds``. It ran in a clean checkout
(commits 983507a to d4639d6, which differ in the flow only by the ECO's
slew margin, set before the ECO stage started) on the build folder of top
run 8, so that make's content stamps kept partition run 8's layout and
rebuilt its views and the whole top. The partition's abstract was written
from sign-off's extraction of partition run 8 (``signoff run
signoff/fec_part.toml --only parasitics``), then ``make top-gds
TOP_THREADS=11`` built the top, while ``make signoff-part`` signed the
partition again: ``SIGNOFF PASS fec_part: 29 passed`` (setup +14.2 ps,
hold +3.8 ps, 44.24 mW, as in run 8). After the layout ``make
signoff-top`` ran beside ``make signoff-own-netlist``, and then ``make
signoff-own-layout signoff-summary``.

Changes
-------

Partition views. ``flow/fec_part/abstract.tcl`` sets the mean slew of top
run 8's partition pins on ``clk`` when it writes the routed views (SS
128.3 ps, TT 123.4 ps, FF 123.3 ps), since write_timing_model indexes the
clock-to-output arcs by output load only and had held them at 0 ps of
clock slew (record of top run 8). The SS arc of ``xo_row[3]`` at 2.88 fF
moved from 317.2 to 333.2 ps.

Skew stage. Every delay stage that the clock tree stage had put in front
of the partitions' roots or the top's register tree comes out, and the
balance on the global routes adds BUFx4 stages on the earlier side only
while each brings the two sides closer, undoing one that overshoots
(commit 1875e8f).

Scan hold. The hold stage repairs the shift mode with 70 ps of hold
uncertainty from ``axil_clk`` to ``clk`` on top of the constraints' 8 ps,
and the ECO with 50 ps: a chain's step from an AXI register into a core
register shares only the ``clk`` port between its two clock paths, and in
run 8 it lost 74.6 ps between the hold stage and sign-off (specification,
Test).

Timing ECO. ``make top-gds`` now runs ``flow/fec_top/eco.tcl`` between
the route and final stages, with setup repaired to a 35 ps margin (run 8's
first round lost 28.6 ps in its route) and slew to 20% at SS and FF.

Stages
------

Stage times at eleven threads: global routing 2,423 s, skew 330 s, setup
243 s, hold 5,121 s, detailed routing 5,335 s (0 violations), timing ECO
5,009 s (its route from the guides 0 violations), final 69 s.

==============================  ===========  ===========  ========  ==========
Stage (flow's estimate)         setup (ps)   TNS (ps)     cells     cell area
==============================  ===========  ===========  ========  ==========
global route                    -89.8        -2,100.5     28,179    5,572.3
skew (balance on the routes)    -82.8        -16,060.0    28,189    5,573.3
setup repair, two passes        0            0            28,202    5,574.9
hold repair at FF               met          not kept     34,253    6,016.0
ECO, routed extraction (SS)     -57.0        -11,349.1    34,253    6,016.0
ECO, sizing and hold            +7.8         0            34,506    6,041.5
==============================  ===========  ===========  ========  ==========

On the global routes the partitions' registers came to 461.2 ps and the
top's to 448.3 ps at SS with no stage on either side; one stage on the
top's side (483.0 ps) overshot and came out again. The AXI tree kept five
of its delay stages (453.1 ps). The early-register pass gave the column-0
clone of ``u_sched.tap_col[8]`` three stages (381.1, 419.2 and 445.5 ps
before each against a 99th percentile of 527.7 ps) and each of the two
leaves of ``u_xbar.g_dest[2].g_queue[0]`` one. The worst path on the
global routes runs from ``u_part3/xo_dest[2]`` to a crossbar queue's clock
gate enable, with the partition pin at 267.1 ps and 36.6 ps of slew on the
estimate.

Hold repair took 1,297 buffers in shift and 2,263 in the functional mode;
the cell count grew by 6,051 (run 8: 6,057). The ECO's design step read
setup -57.0 ps on 728 endpoints on its extraction of the routed database
and sized 610 cells and swapped pins on 142 to +7.8 ps, short of its 35 ps
margin (RSZ-0062), with 3 slew buffers and no clock delay stage; its hold
step added 152 buffers in shift and 98 in the functional mode.

Sign-off of the routed run
--------------------------

``make signoff-top`` ran ``signoff run signoff/fec_top.toml -j 10`` on the
final database: ``SIGNOFF FAIL fec_top (not signed off): 28 passed;
failed: electrical, record; open: slack``. ``drc``, ``lvs``, ``routing``,
``clocks``, ``ir``, ``grid``, ``macros``, ``power``, ``gatesim``,
``crossings``, ``sdc`` and ``mutants`` pass. ``electrical`` passed every
item and failed only because the pending row under it now covers nothing;
the row is removed. ``record`` failed on the two slack figures, which
moved by more than 2% of the period from run 8's; ``signoff run
signoff/fec_top.toml --only slack --record`` on the same database renewed
them in ``runs/signoff.csv``.

==============================  ==================  ==================
Figure                          run 8               run 9
==============================  ==================  ==================
setup, worst mode (SS)          -51.9 ps, 283 ends  -10.3 ps, 1 end
hold (FF)                       -59.6 ps            +8.2 ps
hold (TT, SS)                   -24.4 ps (shift)    +18.1 ps, +30.6 ps
slew over 320 ps                33 at SS, 55 at FF  none (318.4 ps SS)
clock-pin slew (TT)             46.4 ps             44.7 ps
port-register skew, clk (SS)    39.4 ps             43.4 ps (limit 44.45)
mean clk arrival, port regs SS  475.4 ps            442.4 ps
IR drop at the bumps, VDD/VSS   1.57% / 1.84%       1.58% / 1.80%
power, virus load (TT)          380.7 mW            380.8 mW
cells / cell area               34,254 / 6,015.6    34,506 / 6,041.5
==============================  ==================  ==================

The one setup miss is ``u_part3/xo_valid`` to the clock gate enable of
``u_xbar.g_dest[2].g_queue[0]`` (-10.3 ps in the functional and capture
modes). The partition pin ``u_part3/clk`` is reached at 312.0 ps with
130.5 ps of slew, the view's clock-to-output arc gives 362.0 ps, and the
path has every data cell in SLVT already; the clock gate, an
``ICGx2_ASAP7_75t_R``, takes 48.9 ps of setup. An ``openroad`` probe on the
ECO's database with sign-off's SS extraction, in the functional mode,
read the same -10.339 ps; with that one clock gate moved to
``ICGx2_ASAP7_75t_SL`` (same footprint and pins, so no wire changes) it
read +7.0 ps at SS, and with sign-off's FF extraction hold stayed at
+8.204 ps. A threshold-voltage pass over the data cells of the paths
within 15 ps changed 15 cells and left the worst path as it was. Neither
change is in this run's database; a scripted threshold-voltage stage after
the ECO, with the clock gates at endpoints included, is the next step.

The scan chains' AXI-to-core steps hold: the scan input of
``u_sched.tap_col[8]`` from ``u_axil.w_bits[2]`` is no longer among the
worst hold paths at any corner (run 8: -59.6 ps at FF in shift).

Clock through the hierarchy
---------------------------

``flow/check/flat_timing.sh`` in ``make signoff-own-layout``, on
sign-off's extraction of both levels:

========  ======  ==========  ==========  =========  ===========  ========
mode      corner  setup (ps)  hold (ps)   clk ins.   clk skew     axil ins.
========  ======  ==========  ==========  =========  ===========  ========
func      SS      -20.49      +19.19      571.44     129.32       457.52
func      FF      +142.56     -14.84      429.70     112.32       255.24
shift     SS      +2818.59    +13.96      571.44     129.32       373.80
shift     FF      +3257.88    -23.31      429.70     112.32       214.22
capture   SS      -25.40      +13.96      571.44     129.32       457.52
capture   FF      +134.92     -23.31      429.70     112.32       255.24
========  ======  ==========  ==========  =========  ===========  ========

The ``clk`` insertion, 571.4 ps, is inside its 600 ps limit again (run 8:
611.8 ps), and the ``axil_clk`` limits pass (457.5 ps, skew 56.5 ps). The
``clk`` skew misses: 129.3 ps at SS and 112.3 ps at FF against 100 ps. The
check's split of the insertion puts the top's registers at 442.1 to
531.9 ps and the partitions' at 500.8 to 571.4 ps, behind partition pins
at 308.9 to 325.7 ps and own trees of 191.9 to 245.7 ps. On the global
routes the skew stage had balanced the two sides at 461.2 and 448.3 ps,
with the partition pin of ``u_part3`` estimated at 267.1 ps and 36.6 ps of
slew; routed, that pin reads 312.0 ps and 130.5 ps. The estimate of the
two nets into the partition pins is about 45 ps early, and the balance
carries that into the skew. The worst flat setup paths run from the input
port ``out_ready`` to ``u_egress.block_sent`` (-20.5 ps func, -25.4 ps
capture), and across the partition boundary from
``u_part3/u_corr/xo_valid`` to the same crossbar clock gate as at sign-off
(-11.3 ps, 1.0 ps worse than sign-off on the view), with the egress
``egr_ready`` registers from the partitions' ``egr_ready`` inputs behind
them (10 endpoints in capture at SS). At FF the worst hold path ends at
the output port ``scan_out[1]`` from ``u_sched.tap_col[8]`` (-14.8 ps func,
-23.3 ps shift and capture); in shift three AXI registers' data inputs
miss by up to 7.0 ps (``u_axil.aw_word[1]``), and inside the partitions
the scan inputs of ``u_syn_mem.last_hit`` and ``u_bist.bist_fail[0]`` and
the register file's ``waddr_in[2]`` in ``u_part1``, ``u_part2``, ``u_part5``
and ``u_part6`` miss by 0.1 to 1.2 ps, which the partition alone meets
(its hold margin of +3.8 ps at FF is spent flat). Sign-off on the views
passes the port paths and the AXI registers; why flat timing reads them
worse was not traced in this run. ``flow/check/slvt.py``
reads 29.00% SLVT flat (top 12.22%).

The netlist checks ran beside the sign-off run and passed on this run's
final netlists: ``tests/scan/run.sh`` shifts every chain of both levels as
traced, ``tests/scan/atspeed.sh`` captures the same state in its 3
patterns at 2 and 4 pulses whichever way the divider ends shift (DR-11),
``tests/xsim/run.sh`` finds no unknown control output after reset, and
``tests/throughput/run.sh`` reads 256.00 cycles per block in its 16 runs on
seeds 1 to 8; each negative run fails on its bad input as it must.

``flow/check/ir_table.py`` at 1.25 times the virus load reads VDD
14.92 mV (2.13%; the top's grid up to 13.82 mV, a partition's own up to
2.53 mV) and VSS 15.76 mV (2.25%; 15.76 and 2.56 mV) against 3% per rail,
the worst VSS region at the west edge (0, 140 um) and the worst VDD
regions at the south and north partition rows (180, 40 and 180, 240 um);
its negative run fails on the bad copy, and the negative runs of the flat
timing and SLVT checks fail on theirs. Its table and maps are in
``runs/ir/flat_top_run9_part_run8_table.txt`` and
``runs/ir/flat_top_run9_part_run8_VDD.png`` and ``_VSS.png``. The
saturating run reads 379.6 mW at the top and 42.07 mW at the partition
(virus load: 380.8 and 44.24 mW), and its ``power`` and ``ir`` checks pass
at both levels, so the virus load stays the sign-off case; the power by
unit of both runs is in ``runs/power/top_run9_units.txt`` (544.3 mA per
rail, 15.1 mA per bump at an even share). ``make signoff-summary`` ended
with ``flat_timing`` and ``top_run`` at exit 1 and every other step at 0.

Next
----

- Setup: a scripted threshold-voltage stage after the ECO, with the clock
  gates at failing endpoints included (one clock gate closes the one
  sign-off miss in the probe above), then the top's sign-off again.
- Skew: the estimate of the two partition clock nets is about 45 ps early
  against their routes (36.6 against 130.5 ps of slew at ``u_part3/clk``),
  so the skew stage balances the partitions early; their model at the
  clock tree and skew stages, or a correction taken from a routed run,
  should bring the flat ``clk`` skew under 100 ps.
- Flat port paths (``out_ready``, ``scan_out[1]``) and the AXI registers'
  hold: trace why flat timing reads them worse than sign-off on the views.
