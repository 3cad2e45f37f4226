Top: eleventh run
=================

The eleventh top run is the first built on a partition with the clock
entry buffer (partition run 10, ``runs/fec_part_clock_entry.rst``). It is
``make signoff`` in a clean checkout of commit 1731f8f, with the build
folder empty at the start: the partition flow, its sign-off and its views
from sign-off's extraction, then the top flow at eleven threads to GDS,
the top's sign-off and the project's own checks. The session that started
it ended during the top's setup stage; ``make signoff-top signoff-own
signoff-summary`` in the same checkout then went on from make's content
stamps, which kept the partition and every top stage up to the skew
stage.

Its purpose was flat hold: top run 10 missed it by 1.2 ps at FF on eight
paths inside partitions, whose launch and capture clocks parted at the
partition pin.

Stages
------

No stage script changed since top run 10; the stages differ only in the
partition views they read (entry buffer, ``clk`` pin 3.06 fF, clock tree
paths 195.8 to 253.4 ps at SS, clock slew 77.9, 71.8 and 69.2 ps at SS, TT
and FF).

==============  ========  ===========================================================
stage           time (s)  result
==============  ========  ===========================================================
clock tree      196       setup 0 ps (estimate)
global route    3,700     no overflow; setup -51.6 ps on the estimate (run 10: -89.8)
skew            409       one core balance stage (clk_delay_skew_0); AXI balance 6 stages
setup           288       setup 0 ps (estimate), 28,192 cells
hold            6,051     4,565 hold buffers (1,665 in func, 2,898 in shift, 2 in capture)
detailed route  5,559     0 violations
ECO             5,684     no core balance stage, 1 clock delay stage; 4 buffers in 9
                          nets for slew; 65 hold buffers in func, 28 in shift; route
                          from the guides
SLVT stage      225       4 cells to SLVT, worst setup +12.1 ps func, +17.7 ps
                          capture (its estimate); input margin 36.8 ps
final           87        34,330 cells, 6,022.4 um2
==============  ========  ===========================================================

The SLVT stage read the routed partition at 6,351 registers, mean late
clock arrival 252.2 ps from the pin, and put the flat reference 31.8 ps
after the top's (534.7 against 502.9 ps).

Flat timing
-----------

``flow/check/flat_timing.sh`` on sign-off's extraction of both levels,
run by hand into a folder of its own (``FLAT_OUT=build/flat_early``) as
soon as the top's sign-off run had written its parasitics:

========  ======  ==========  ==========  =========  ===========  ========
mode      corner  setup (ps)  hold (ps)   clk ins.   clk skew     axil ins.
========  ======  ==========  ==========  =========  ===========  ========
func      SS      -7.47       +21.27      555.00     83.98        483.82
func      FF      +165.77     +2.61       409.05     71.80        270.28
shift     SS      +2835.17    +21.27      555.00     83.98        400.11
shift     FF      +3267.85    +2.61       409.05     71.80        229.26
capture   SS      -7.47       +21.27      555.00     83.98        483.82
capture   FF      +159.56     +2.61       409.05     71.80        270.28
========  ======  ==========  ==========  =========  ===========  ========

Flat hold now passes in every mode. The worst hold endpoints are the
register file's ``wdata_in[53]`` in every partition at +2.6 ps, the same
figure as the partition alone (+2.6 ps at FF in partition run 10), so the
entry buffer has given the top's line to the pin back as a common path.
The eight endpoints of run 10 (-1.17 ps) no longer appear among the misses.
A probe on the detailed route before the ECO, with the ECO's own
extraction, had read the partition-internal paths at +2.6 ps too.

Setup misses at SS in func and capture on two endpoints, both the
ingress broadcast into the east partitions::

  u_part7/u_ingress/row_data[59]$_DFF_P_/D   -7.5 ps
  u_part3/u_ingress/row_data[59]$_DFF_P_/D   -6.4 ps

The path starts at ``u_ingress.ing_data[59]`` (clock 495.8 ps), crosses the
spine to the east end through eleven BUFx16f repeaters and reaches the pin
``u_part7/ing_data[59]`` at 1,218.1 ps in both analyses. The top's timing
on the views passes it at +39.1 ps (a probe with sign-off's extraction and
the slow view); flat timing reads -7.5 ps. The whole difference lies inside
the partition:

==========================================  ============  ============
at SS, from the partition pin               slow view     flat
==========================================  ============  ============
setup arc (data may arrive after the clock)  126.8 ps      81.0 ps
capture clock, pin to register                              203.1 ps
data, pin to register (two hold buffers)                    105.2 ps
register setup                                              16.9 ps
==========================================  ============  ============

so the view's setup arc for this input is 45.8 ps more generous than the
partition's own paths under the same derates. The view's hold arc for the
same pins (+158 to +164 ps) and flat hold at the boundary (+8.4 ps at FF,
against +9.5 ps at the top on the views) do not show such a gap. Part of
the setup gap is the clock slew: the views take 77.9 ps at the pin at SS,
while this run's routed trunk gives 61.4 to 76.4 ps (mean 69.1 ps; 64.6
and 64.8 ps at partitions 7 and 3), and a faster pin clocks the
partition's registers earlier. The probe at TT and FF gave means of 64.5
and 63.9 ps (views: 71.8 and 69.2 ps). The rest of the gap was not
traced in this session. Top run 10 read the partitions' ingress rows at
+8.2 ps flat; whether its views (partition run 8) had the same gap was not
measured.

``clk`` insertion 555.0 ps and skew 84.0 ps at SS (71.8 ps at FF), and
``axil_clk`` 483.8 ps, meet their limits.

Sign-off
--------

``signoff run signoff/fec_top.toml -j 8`` (the ``top_run`` step of ``make
signoff``): ``SIGNOFF FAIL fec_top (not signed off): 30 passed; failed:
electrical; not applicable: frozen, antenna, faults``. ``electrical`` has
10 of its 19 items passing::

  fail slew/func/SS: 28 pins over; worst u_egress.g_lane[2].g_beat[1].held[15]$_DFF_P_/SE 0.3616 ns (at most 0.32)
  fail slew/func/TT: 33 pins over; worst ... 0.3656 ns (at most 0.32)
  fail slew/func/FF: 68 pins over; worst ... 0.385 ns (at most 0.32)

(the same pins in shift and capture). Everything else passes, ``drc``
(3,910 s) and ``record`` (21 of 21) among them:

==============================  ==================  ==================
Figure                          run 10              run 11
==============================  ==================  ==================
setup, worst mode (SS)          +10.1 ps            +12.1 ps (u_part4/xo_dest[1]
                                                    to a crossbar head)
output setup (SS)                                   +20.6 ps
hold (FF)                       +9.1 ps             +9.5 ps
port-register skew, clk (SS)    42.9 ps             40.3 ps (44.45)
clock-pin slew (TT)             43.9 ps             55.7 ps (60)
IR drop at the bumps            1.80%, 12.59 mV     1.62% VDD, 1.80% VSS
                                                    (12.6 mV at clk_trunk_1)
power, virus load (TT)          380.76 mW           380.92 mW
cells / cell area               34,346 / 6,025.8    34,330 / 6,022.4
wire length                     635,367 um          635,411 um
==============================  ==================  ==================


Every pin over is a scan enable input of the egress lane registers
``u_egress.g_lane[*].g_beat[*].held[*]``. The worst sit on ``net4583``, which
``wire4600`` (BUFx24) drives to 84 loads in a box of 22 x 7 um, at the end
of the scan enable's repeater chain of about 40 buffers. Its slew at the
far pin, at SS on each extraction:

=======================================  ==========
extraction                               slew (ps)
=======================================  ==========
detailed route, the ECO's input          275.4
after the ECO's route (SLVT stage's)     354.7
sign-off                                 354.7
=======================================  ==========

The ECO's slew repair targets 256 ps (a 20% margin) and did not split the
net: its design step reads the SDC in ``func`` mode, where ``scan_en`` is a
constant under case analysis, and a constant net has no slew to repair. A
probe of the same step with ``scan_en`` left free found 14 slew violations
in place of 9 and read this pin at 275.4 ps, but left the net as it was
(``repair_design`` inserted 5 buffers in 14 nets, none on ``net4583``). The
route from the guides after the ECO then lengthened the net's wire by
about 30% in delay. The extraction of the SLVT stage equals sign-off's on
these pins, but that stage checks only setup and hold.

Own checks
----------

``make signoff-own`` after the sign-off run, on this layout and partition
run 10:

==============================  ===================================================
check                           result
==============================  ===================================================
flat timing                     FAIL, setup -7.47 ps at SS (func, capture); hold,
                                insertion and skew pass (above)
SLVT share                      28.98% flat, PASS
flat timing on a bad copy       fails, as it must
flat IR, 1.25 times the virus   VDD 14.92 mV (2.13%), VSS 15.75 mV (2.25%), PASS
IR on a bad copy                fails, as it must
saturating run                  379.77 mW at the top, 42.09 mW in the partition
                                (virus: 380.92 and 44.26 mW), so the virus load
                                stays the sign-off case
scan shift, 4 + 16 chains       PASS, and fails on a bad copy
at-speed capture (DR-11)        PASS, 3 patterns at 2 and 4 pulses, and fails on
                                a bad copy
four-state after reset          PASS, and fails on a bad copy
throughput, sustained runs      PASS, and fails on its negative run
==============================  ===================================================

``make signoff-summary`` then fails on the two steps ``top_run`` and
``flat_timing``; every other step, the partition's three among them,
exits 0. The flat IR table is ``runs/ir/flat_top_run11_part_run10_table.txt`` and the
power by unit ``runs/power/top_run11_units.txt``, both written by ``make
signoff``.

Slew check in the SLVT stage
----------------------------

The SLVT stage now checks slew on its own extraction with ``scan_en`` and
``test_mode`` free, at SS in its swap session and at FF in its check
session, and fails on a pin over its limit (commit b54ce8b,
``flow/fec_top/vt.tcl``); a stage that fails now removes its database, so
that make does not take it up on the next run (``flow/top.mk``). Run by
hand on this run's ECO database it fails as sign-off did, with the same
pins::

  vt: slew at ss, worst slack -41.6 ps against a limit of 320.0 ps    28 pins
  vt: slew at ff, worst slack -65.0 ps against a limit of 320.0 ps    68 pins

and on top run 10's ECO database, which passed sign-off's ``electrical``,
it passes at SS (+29.6 ps, the same 52 swaps as in that run). The check
does not repair: the fix belongs in the ECO, which routes.

Split of slow nets in the ECO
-----------------------------

The ECO's design repair at SS and its repair at FF now run
``repair_design`` a second time with ``scan_en`` free, and then split each
net of 16 or more loads whose worst load reads over 256 ps on the
extraction: its loads, in the order of their x position, go in groups of
at most 20 behind new BUFx12f buffers at the groups' centres, which the
ECO's legalisation places and its incremental global route gives guides.
The design step alone, run by hand on this run's detailed route with the
ECO's extraction, split four scan enable nets and went on as before (the
same 597 setup endpoints and 273 resized cells, 688 nets to route in
place of 666)::

  eco: split net4579 (73 loads, 310.8 ps at its worst load) into 4 groups
  eco: split net4583 (84 loads, 282.5 ps at its worst load) into 5 groups
  eco: split net4605 (77 loads, 264.1 ps at its worst load) into 4 groups
  eco: split net4608 (89 loads, 267.1 ps at its worst load) into 5 groups

The whole ECO then ran in a checkout of commit 6089050 whose build
folder took a copy of this run's partition and top stages up to the
detailed route, so that make's stamps started at the ECO (``make top-gds
TOP_THREADS=11``). The ECO split the four nets above at SS and three more
at FF (``net4581``, ``net4607``, ``net4623`` at 261.5 to 262.5 ps) and
routed with 0 violations (5,120 s). The SLVT stage after it, on an
extraction that equals sign-off's, changed 5 cells, read setup +10.7 ps
in func and +11.0 ps in capture on its estimate, hold +8.6 ps at FF in
every mode, and its new slew check passed::

  vt: slew at ss, worst slack 24.9 ps against a limit of 320.0 ps
  vt: slew at ff, worst slack 10.4 ps against a limit of 320.0 ps

The final stage (61 s) and the GDS followed, and ``signoff run
signoff/fec_top.toml --only electrical -j 8`` on that layout passed all 19
of its items (slew, capacitance and fanout in every mode and corner); it
failed only because the pending row ``fec_top:electrical`` then covered
nothing, and the row is removed. The whole sign-off run and the own checks
on this layout had not run when the session ended. The flat setup miss into partitions 3 and 7 is not
addressed by it.

Next
----

- Scan enable slew: sign off the layout of the ECO with the split of slow
  nets (its build folder holds the final database), and run the own
  checks on it.
- Paths into the partitions: the views' setup arcs at the ingress inputs
  are 45.8 ps more generous than the routed partition flat. Find the cause
  in the view writer (the capture clock and derates it uses), or have the
  top's SLVT stage, which already reads the routed partition, time the
  paths into the partitions against the partition's own registers. The
  views' clock slew (77.9 ps at SS) is 8.8 ps above the mean of this run's
  pins, with 15 ps of spread.
