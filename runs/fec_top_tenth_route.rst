Top: tenth run
==============

The tenth top run keeps top run 9's route and takes two new stages after
it: the timing ECO with the core balance on the routed extraction, and a
threshold-voltage stage that changes no wire. It ran in the clean
checkout of run 9 (``git pull`` of commits 6f7982e to bff0ff0), where
make's content stamps kept partition run 8 and every top stage up to the
detailed route, and ``make top-gds TOP_THREADS=11`` redid the ECO, and
then the new stage, the final stage and the GDS. After each layout ``make
signoff-top`` ran beside ``make signoff-own-netlist``, and then ``make
signoff-own-layout signoff-summary``.

Changes
-------

Core balance on the extraction (commit 6f7982e). Top run 9's skew stage
had balanced the top's registers against the partitions' on an estimate
that put the partition pins about 45 ps early, and the flat ``clk`` skew
read 129.3 ps. The ECO's design step now takes the span of late arrivals
over both levels (the top's registers, and each partition pin plus its
view's shortest and longest clock path, 179.5 and 237.2 ps) and puts
BUFx16f stages between the top's register tree root ``clk_top_root`` and
its trunk net ``clk_top_root_out``, one at a time, while each narrows the
span; the trunk net keeps its guides and takes the trunk's wire model for
its new driver. A BUFx4 stage on that net added 84 ps in a trial on run 9,
so the stages are the root's own cell.

Early registers (commit f151ca9). A leaf clock net whose registers all lie
more than 90 ps before the domain's latest register, on either level,
takes its BUFx4 stage in front of its driver. A first trial with the
single-register stages of run 9 and an 85 ps limit put 40 stages on the
crossbar's sent counters at 482 ps and was stopped before its route.

Hold in shift (commit f151ca9). In the ECO's session the timer passed no
edge through a clock gate whose test enable is held at 1, so the registers
behind such gates had no hold check in shift; flat timing, which stops
that constant, read three AXI address registers behind ``u_axil.u_aw_gate``
at up to -7.0 ps in run 9. The ECO now stops it at the 194 such pins too,
and repairs shift last.

Threshold-voltage stage (commit bff0ff0). ``flow/fec_top/vt.tcl`` runs
between the ECO and the final stage on an extraction of the ECO's database
with the ECO's rules: SLVT flavours for the data cells of setup paths under
5 ps at SS in func and capture, then, for a path whose data cells are all
SLVT, for its launching register and the skew stages (``clk_delay_*``) on
its launch clock path that are not on its capture one, and for the clock
gate or buffer above a port register clocked more than 40.45 ps after the
domain's mean (the clocks check allows 44.45 ps). A hold check at FF in
every mode, with shift's held-open gates, ends the stage and fails it on a
negative slack. The flavours share footprint and pins, so no wire moves.

ECO
---

The ECO took 5,653 s at eleven threads, its route from the guides ended
with 0 violations, and the final stage 76 s.

::

  core balance: late arrivals 438.8 to 556.8 ps, 0 stages
  core balance: late arrivals 456.1 to 556.8 ps, 1 stages
  core balance: late arrivals 472.6 to 567.1 ps, 2 stages
  core balance: late arrivals 481.9 to 584.8 ps with eco_clock_balance_2, taken out again
  clock delay stage 0 in front of clone_1_clk_top_column_0: u_sched.tap_col[8]$_DFF_P_/CLK at 498.5 ps, latest 567.1 ps

Its setup repair read -29.0 ps on 596 endpoints after the balance and
sized 240 cells (141 of them to another threshold voltage) and swapped
pins on 36 to +24.4 ps on its estimate, short of its 35 ps margin
(RSZ-0062). Hold repair added 24 buffers in func, none in capture and 35
in shift, where the newly clocked registers read down to -51.1 ps with the
50 ps of extra uncertainty on the AXI-to-core steps. The cell count fell
from 34,506 to 34,346 (cell area 6,025.8 um2).

Sign-off after the ECO
----------------------

``signoff run signoff/fec_top.toml -j 10`` on the ECO's final database:
``SIGNOFF FAIL fec_top (not signed off): 29 passed; failed: clocks; open:
slack``. ``electrical``, ``drc``, ``lvs``, ``routing``, ``ir``, ``power``
(380.75 mW), ``mutants`` and ``record`` pass.

::

  fail setup/func/SS: -0.00475 ns (at least 0), u_part0/xo_dest[0] to u_xbar.g_dest[0].head[7]$_DFF_P_/D; 2 of 9097 endpoints miss
  fail output_setup/func/SS: -0.01523 ns (at least 0), u_egress.read_pointer$_SDFFE_PN0P_/QN to out_data[244]; 11 of 296 endpoints miss
  fail port_skew/func/SS/clk: 0.046336 ns (at most 0.04445), u_egress.g_entry[1].row[214]$_DFF_P_/CLK at 0.5207, mean 0.4744; 11 of 788 port registers over

Hold is met at +9.1 ps (FF). The output port paths start at
``u_egress.read_pointer``, whose clock passes the four BUFx4 skew stages
of the column-3 register subtree (512.9 ps against 510.1 ps at the
reference register), and run through a buffer tree placed across 67 um
back and forth (``_24730_`` at x = 491 um drives loads at 549 um); the
ECO's estimate of these nets read +24.4 ps, sign-off -15.2 ps. The egress
entry leaf ``u_egress.g_entry[1]`` is the latest of the port registers.

Flat through the hierarchy on sign-off's extraction of both levels
(``flow/check/flat_timing.sh``):

========  ======  ==========  ==========  =========  ===========  ========
mode      corner  setup (ps)  hold (ps)   clk ins.   clk skew     axil ins.
========  ======  ==========  ==========  =========  ===========  ========
func      SS      -5.14       +19.19      571.83     92.42        457.50
func      FF      +144.05     -1.17       430.00     87.00        255.23
shift     SS      +2802.95    +19.19      571.83     92.42        373.78
shift     FF      +3233.54    -1.17       430.00     87.00        214.21
capture   SS      -5.14       +19.19      571.83     92.42        457.50
capture   FF      +150.53     -1.17       430.00     87.00        255.23
========  ======  ==========  ==========  =========  ===========  ========

The ``clk`` skew now meets its limit (run 9: 129.3 ps at SS, 112.3 ps at
FF): the top's registers arrive at 479.4 to 568.4 ps, the partitions' at
501.0 to 571.8 ps behind pins at 309.1 to 326.1 ps. The input port
``out_ready``, the ``egr_ready`` registers and ``scan_out[1]`` pass (run 9:
-25.4 ps and -23.3 ps), and so do the AXI registers in shift. What remains
is the crossbar head paths of sign-off (-5.1 ps) and, at FF, eight
endpoints inside partitions 1, 2, 5 and 6 (the scan inputs of
``u_syn_mem.last_hit`` and ``u_bist.bist_fail[0]`` and the register file's
``waddr_in[2]``), at -0.1 to -1.2 ps, with the same figures as in run 9.
Their launch and capture clocks part at the partition pin, where the slew
is 155 ps at FF (each quarter-point buffer drives four partition pins over
a 148 um M6 line), while the partition alone meets them at its own clock
slew. ``flow/check/slvt.py`` reads 28.95% SLVT flat. The IR and power
steps of ``make signoff-own-layout`` passed on this database: flat IR at
1.25 times the virus load 14.92 mV (2.13%) on VDD and 15.73 mV (2.25%) on
VSS against 3% per rail, the saturating runs at 379.6 mW at the top and
42.07 mW in the partition, so the virus load stays the sign-off case; the
netlist checks (scan shift, at-speed
capture, four-state, throughput on seeds 1 to 8, and their negative runs)
passed.

Threshold-voltage stage
-----------------------

The stage took 163 s at four threads. Its own extraction of the ECO's
database gave the same figures as sign-off's (the port registers' mean
474.4 ps, the latest 520.7 ps, the worst setup path -15.2 ps), and it
changed 50 cells to their SLVT flavour: the clock gates of both egress
entries (the latest port register from 520.7 to 504.3 ps against a mean
of 473.1 ps), the data cells of the crossbar head paths and of 19 output
port paths (17 AOI21x1, 19 output BUFx4, three AO222x2 and four others),
and, for ``out_data[244]``, whose data cells were all SLVT,
``u_egress.read_pointer`` and the four BUFx4 skew stages of the column-3
subtree in front of it. It read +10.2 ps at SS in func and +10.4 ps in
capture, and its hold check at FF +9.1 ps in func and shift and +9.7 ps
in capture.

``make top-gds`` then ran the final stage (93 s) and the GDS, and ``signoff
run signoff/fec_top.toml -j 10`` on the result: ``SIGNOFF FAIL fec_top (not
signed off): 29 passed; failed: slack, record``. Every timing item of
``slack`` passed; the check failed only because the pending row
``fec_top:slack`` now covered nothing, and the row is removed. ``record``
failed on the setup figure alone, which moved from -10.3 to +10.1 ps;
``signoff run signoff/fec_top.toml --only slack --record`` renewed it.
``clocks``, ``drc`` (3,495 s), ``lvs``, ``routing``, ``electrical``,
``ir``, ``power``, ``gatesim``, ``mutants`` and the rest pass.

==============================  ==================  ==================  ==================
Figure                          run 9               run 10, ECO         run 10, SLVT stage
==============================  ==================  ==================  ==================
setup, worst mode (SS)          -10.3 ps, 1 end     -15.2 ps, 13 ends   +10.1 ps
hold (FF)                       +8.2 ps             +9.1 ps             +9.1 ps
hold (TT, SS)                   +18.1 ps, +30.6 ps  +18.8 ps, +31.5 ps  +18.3 ps, +31.4 ps
port-register skew, clk (SS)    43.4 ps             46.3 ps (44.45)     42.9 ps
clock-pin slew (TT)             44.7 ps             43.9 ps             43.9 ps
IR drop at the bumps, worst     1.80%               1.80%, 12.59 mV     1.80%, 12.59 mV
power, virus load (TT)          380.8 mW            380.75 mW           380.76 mW
cells / cell area               34,506 / 6,041.5    34,346 / 6,025.8    34,346 / 6,025.8
==============================  ==================  ==================  ==================

Flat through the hierarchy after the stage, on sign-off's extraction of
both levels:

========  ======  ==========  ==========  =========  ===========  ========
mode      corner  setup (ps)  hold (ps)   clk ins.   clk skew     axil ins.
========  ======  ==========  ==========  =========  ===========  ========
func      SS      -3.47       +19.19      571.83     92.42        457.50
func      FF      +151.44     -1.17       430.00     86.99        255.23
shift     SS      +2803.20    +19.19      571.83     92.42        373.78
shift     FF      +3233.57    -1.17       430.00     86.99        214.21
capture   SS      -6.18       +19.19      571.83     92.42        457.50
capture   FF      +156.06     -1.17       430.00     86.99        255.23
========  ======  ==========  ==========  =========  ===========  ========

The crossbar head paths now pass flat too. One setup endpoint misses, the
egress register ``u_egress.egr_ready[1]`` from the input port
``out_ready`` (-3.5 ps func, -6.2 ps capture), whose path keeps two RVT
cells (``_28252_``, an OA211x2 at 62.9 ps, and ``_28253_``). At the top it
passes: flat timing counts the port budgets from the mean clock arrival
over both levels, whose reference register sits at 544.3 ps (late) in a
partition, while sign-off on the views counts them from the top's own
registers (mean 474.4 ps), so every input port path is about 35 ps
tighter flat and every output port path about as much looser. The stage times
the top alone and does not see that difference. ``flow/check/slvt.py`` reads 28.97% SLVT flat. The eight hold paths
inside partitions 1, 2, 5 and 6 are as after the ECO (-1.17 ps).

A whole ``signoff run signoff/fec_top.toml -j 8`` on the same database and
the renewed record (commit 2d767f8, in a folder of its own) then gave the
top's first pass: ``SIGNOFF PASS fec_top: 31 passed; not applicable:
frozen, antenna, faults`` (``slack`` 45 of 45 items, ``clocks`` 24 of 24,
``drc`` 3 of 3 in 4,163 s, ``record`` 21 of 21).

Input margin in the threshold-voltage stage
-------------------------------------------

The stage now keeps an extra setup margin on the input port paths (commit
390fc67). Flat timing takes the reference register nearest the mean over
every register of the domain, and the partitions hold 50,808 of the 57,133
``clk`` registers, so its reference, ``u_part2/u_col_syn/bank[719]``, had a
late arrival of 544.3 ps against 507.2 ps at sign-off's reference among the
top's registers. A first session of the stage reads the routed partition
with sign-off's extraction and the views' clock slew on ``clk`` (6,351
registers, mean late arrival 234.4 ps from the pin at SS); the stage adds
each partition pin's late arrival to it, weighs in the top's registers, and
keeps the difference to the top's reference on top of the 5 ps margin for
paths from ``in_*`` and ``out_ready``. On this database:

::

  partition: 6351 registers, mean clock arrival 218.2 ps, late 234.4 ps
  vt: late clock arrival 507.2 ps at the reference register, 543.1 ps over both levels, input margin 40.9 ps
  vt: func round 0, 50 cells, worst setup 10.2 ps
  vt: 52 cells to SLVT

The estimate, 543.1 ps, came within 1.2 ps of flat timing's reference; a
probe of the flat session read the mean over both levels at 506.7 ps. Two
more cells than before went to SLVT, ``_28252_`` (OA211x2) and ``_28253_``
(NOR2x1) on ``out_ready`` to ``u_egress.egr_ready[1]``. The hold check at FF
read +9.1 ps in func and shift and +9.7 ps in capture. ``make top-gds`` in
the clean checkout redid only this stage (264 s at eleven threads), the
final stage and the GDS, and ``make signoff-top`` on commit 390fc67 gave ``SIGNOFF PASS
fec_top: 31 passed`` with the same figures as the whole run above (setup
+10.1 ps, hold +9.1 ps, port skew 42.9 ps, 380.76 mW, IR 1.80%).

Flat on sign-off's extraction of both levels:

========  ======  ==========  ==========  =========  ===========
mode      corner  setup (ps)  hold (ps)   clk ins.   clk skew
========  ======  ==========  ==========  =========  ===========
func      SS      +4.33       +19.19      571.83     92.42
func      FF      +151.44     -1.17       430.00     86.99
shift     SS      +2803.20    +19.19      571.83     92.42
shift     FF      +3233.57    -1.17       430.00     86.99
capture   SS      +1.63       +19.19      571.83     92.42
capture   FF      +156.06     -1.17       430.00     86.99
========  ======  ==========  ==========  =========  ===========

Setup now passes flat in every mode. The worst endpoints are
``u_egress.egr_ready[6]`` (+4.3 ps func, +1.6 ps capture), whose path read
41.4 ps at sign-off and so stayed just outside the margin, and the
partitions' ingress rows (+8.2 ps). What remains flat is the hold of the
eight partition-internal paths at FF (-1.17 ps), which the top cannot
reach; ``flow/check/slvt.py`` reads 28.97% SLVT.

Next
----

- The eight partition-internal hold paths flat (-1.2 ps at FF): their
  launch and capture clocks part at the partition pin, and flat timing
  gives no reconvergence credit for the top's line to it. The partition
  takes an entry buffer under its clock pin, which moves the common point
  below the pin (partition runs 9 and 10), and its views take the slew of
  the lighter pin; the top must be built again on them.
- The egress output buffer tree's placement: buffers tens of um from
  their loads, which the ECO, sizing only, cannot move.
- The estimate of the two partition clock nets at the clock tree and skew
  stages is still about 45 ps early; the ECO's balance corrects it.
