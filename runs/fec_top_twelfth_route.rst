Top: twelfth to fourteenth runs
===============================

These are the first top runs of the current RTL: the partition's
eight-entry row-part queue (DR-20), the AXI clock stop counted on a domain
at its reset values (DR-21) and the crossbar's landing probe that ends on an
own ingress row of its destination. Both read partition run 11's abstract
and views (``runs/fec_part_row_queue.rst``). The twelfth stopped in its
global route; the thirteenth routed clean and failed in its
threshold-voltage stage; the fourteenth runs the thirteenth again from its
hold stage.

Twelfth run
-----------

``make signoff-top SIGNOFF_TOP_THREADS=13`` in a clean checkout of commit
06c6cf5. Synthesis, floorplan, power grid, scan, placement and clock tree
took 56, 8, 183, 66, 238 and 185 s. The global-route stage then ran 3 h 30
min in its setup repair without reporting a single iteration, and was
stopped with the session. It had started the repair from -211.7 ps on 762
endpoints of the functional mode. Stack samples of the same step, rerun on
its clock-tree database, show where the time went: every move rerouted its
nets in the incremental global router, which ran overflow iterations over
the whole grid each time (``GlobalRouter::updateDirtyRoutes``, FastRoute's
``getOverflow2Dmaze`` and ``mazeRouteMSMD``) and legalised the whole
placement once per batch. The initial global route of this top needs 18
overflow iterations to reach zero overflow, so the incremental updates are
never cheap.

Netlist of the landing probe's mend
-----------------------------------

The probe's mend (commit 9ea1eaf) changes no logic that synthesis keeps, but
the synthesized top is not the same file: its cell mix moves (for example
AND2x2_R 927 against 961, AO21x1_R 853 against 911, about 22,630 cells
either way) because the probe's pruned logic shifts Yosys's internal
numbering and with it ABC's mapping. Synthesis repeats exactly on unchanged
RTL: the RTL of commit a824f9a synthesized again in this session gave
run 12's netlist byte for byte, apart from source paths. The two netlists
were compared with ``flow/check/netlist_equiv.sh`` (commit e119902), which
cuts both at every register, clock gate and partition pin, matched by
name, and runs ABC's ``cec`` on the cones::

  Networks are equivalent.  Time =     1.77 sec
  netlist_equiv: PASS

With one AND2 of the new netlist changed to an OR2 the same check fails on
six register inputs of ``u_xbar``. The top was therefore laid out again
from synthesis, as part of this round.

Thirteenth run, first placement
-------------------------------

A clean checkout of commit 9ea1eaf, whose build folder took a copy of
partition run 11. Synthesis (43 s) to the clock tree (165 s) read -28.0 ps
in the functional mode on the placement estimate. A probe of the global
route on that clock tree, before any repair, read -179.4 ps and 338
violating endpoints:

==========================================  =========  ========
endpoints                                   count      worst
==========================================  =========  ========
``u_clk_rst.reset_edges``, ``clock_stop``   3          -179.4
``u_xbar`` destination registers            143        -56.1
``u_ingress.credit``                        55
``u_axil.core_value``                       30         -55.6
``u_part3``, ``u_part7`` ``ing_data``       33         -56.8
others (scheduler, counters, egress)        74
==========================================  =========  ========

The worst path ran from the clock stop register, held beside the clk port
at (8, 1) um, to the AXI edge count ``reset_edges``, which placement had put
in the spine at (121, 133) um::

  u_clk_rst.clock_stop$_DFF_P_/CLK      632.3 ps (launch clock)
  u_clk_rst.reset_edges[1]/D           1520.6 ps (data arrival)
  u_clk_rst.reset_edges[1]/CLK          457.2 ps + 889 (capture clock)
  slack                                 -179.4 ps

The data path alone took 888 ps, a period, so no clock balance could close
it, and two probes of the setup repair on the routed parasitics (plain, and
inside an incremental global route) both stopped improving at -88.3 ps
on this endpoint after 130 iterations in about five minutes, at about
two seconds an iteration.

Fixes
-----

- The global-route stage no longer repairs setup (commit e53f7bd). Before
  the skew stage balances the trees, most violations are skew, and each
  move costs an incremental reroute. Setup is repaired by the setup stage,
  after the skew stage, as before.
- The AXI edge count joins the clock stop register beside the clk port,
  locked, and both hang on the clock stop leaf of the clock tree (commit
  a8b27b2). The count reads the clock stop and feeds it, so its place
  belongs with it.

Thirteenth run, second placement
--------------------------------

The same checkout moved to commit a8b27b2, from placement on (make's
content stamps kept synthesis to scan). Placement took 160 s and the clock
tree 249 s. The clock stop, its count and the divider now sit at the port,
and the clock tree reads -60.0 ps in the functional mode on the placement
estimate, on the paths from the AXI read word register through
``axil_at_reset`` into the count and the clock stop (AXI clock 766.4 ps at
the launch register, clock stop leaf 531.7 ps), before the skew stage's AXI
balance.

The stages after it, at twelve threads (``make top-gds TOP_THREADS=12``;
the skew stage first stopped on GRT-0116 in an incremental route after its
fifth round of subtree delay stages, and ran again from commit 9b18760):

==============  ========  ===========================================================
stage           time (s)  result
==============  ========  ===========================================================
global route    4,127     no overflow (22 extra iterations); 1,056 buffers in 967 nets
                          for slew and length; setup -242.2 ps in func, unrepaired
skew            247       core balance one stage (clk_delay_skew_0, top registers
                          448.7 to 483.4 ps against the partitions' 495.0 ps); every
                          AXI delay stage taken out (AXI registers 724.2 to 556.5 ps);
                          setup -104.9 ps
setup           168       1,051 endpoints repaired in two passes, worst slack
                          +20.1 ps against its 20 ps margin (u_part3 to the crossbar
                          head ``u_xbar.g_dest[6].head[15]``), 28,615 cells
hold            3,164     3,591 hold buffers (1,749 in shift, 1,833 in func, 9 in
                          capture), worst hold slack +15.0 ps at FF, the stage's
                          margin; 35,009 cells, 6,124.5 um2
detailed route  3,896     0 violations (2,932 after the first iteration)
==============  ========  ===========================================================

The setup repair that had not finished an iteration in three and a half
hours before the clock balance took 150 s after it, from more endpoints.
The worst path at the global route had been the AXI read word through
``axil_at_reset`` into the count and the clock stop (-242.2 ps, AXI clock
784.9 ps at the launch register against 548.1 ps at the clock stop leaf),
which the AXI balance brought to the core registers.

Thirteenth run, ECO and threshold-voltage stages
------------------------------------------------

The ECO (4,533 s) repaired slew at SS and FF (nine and two nets split),
added eight clock delay stages, and started its setup repair at SS from
-670.0 ps on ``u_clk_rst.reset_edges[0]``; the repair only sizes and swaps, and
ended at -647.3 ps with 46 endpoints failing. Its hold repair at FF began
at -239.1 ps on ``u_axil.s_axil_rdata[25]/SI`` and added 263 and 89
buffers in two of its three modes; the detailed route after it left no
violation. The
threshold-voltage stage then read -760.0 ps in func and -485.5 ps in
capture at SS on the partitions' routed views and sign-off's extraction of
partition run 11, and stopped on slew: 383.3 ps at ``wire4702/A`` against
320 ps.

Cause. The divider is clocked from the clk port, about 6 ps at FF, and the
AXI clock stop count ``reset_edges`` from the clock stop leaf of the core
tree, 779 ps at FF in the setup stage's database. The count's enable reads
the divider, so its hold wanted 708 ps of delay at FF. The divider's output
net and the inverter after it are also the data input of the AXI clock mux,
and the hold stage's repair put its 25 buffers on the divider's output,
ahead of both the count's gate and the inverter. Every AXI register's clock
took them too: the AXI clock arrived 885.6 to 1,070.9 ps at FF in the hold
stage's database against 324.0 to 436.8 ps in the setup stage's, so that
the AXI-to-core and core-to-AXI paths, not the count, failed setup and
needed hold buffers from then on.

Mend (commit 4296c79). From the hold stage on, the nets from the divider to
the mux input are dont-touch (``flow/fec_top/axil_source.tcl``), so that
repair can delay the count only behind its own first gate, and the hold,
ECO and threshold-voltage stages stop if more than one cell stands between
the divider and the mux. The check passes on run 13's setup-stage database
(one inverter) and fails on its hold-stage database::

  axil_source: 26 cells between u_clk_rst.divider and the AXI clock mux:
  hold12802 hold11854 hold12803 ... hold11861 _19245_

The top runs again from its hold stage as the fourteenth run.

Fourteenth run
--------------

The same build folder, moved to commit 4296c79; make's content stamps kept
every stage up to the setup stage, and the hold stage ran again at twelve
threads (``make top-gds TOP_THREADS=12``).

==============  ========  ===========================================================
stage           time (s)  result
==============  ========  ===========================================================
hold            3,422     two nets kept from repair (``_00166_``,
                          ``u_clk_rst.divider``); 3,582 hold buffers (1,749 in
                          shift, 1,832 in func, 1 in capture); func ended at
                          -307.9 ps on ``u_clk_rst.reset_edges[1]``, the others at
                          the stage's 15 ps margin; 34,995 cells, 6,123.5 um2;
                          one inverter between the divider and the AXI clock mux
detailed route  3,854     0 violations
==============  ========  ===========================================================

The divider's output nets were clean, but the count still missed hold, and
the repair had put its buffers where they cost setup at SS. The divider's
next state, ``!hold && !divider``, is also the count's enable, and one AND3
gives both: the clock stop register (on the stop leaf) reaches the divider
(at the port) through it in a period less the skew, while the divider reaches the count through it with
the skew to make up at FF. The repair, at FF alone, put 7 buffers on that
gate's output, ahead of the divider's D, and 8 behind the count's last
gate, on the paths from the core registers as well, and stopped where FF
setup ran out. On placement estimates, which read the stop leaf later than
the global routes do, the clock stop to divider path read -445.3 ps at SS
on the hold stage's database against -264.1 ps on the setup stage's.

Mend (commits 1b1c216 and ee1a47f), in the ECO stage so that the routed
database can take it: the hold stage's buffers come out of the input
cones of the divider and the count where all their loads lie in those
cones, the count gets a copy of the AND3 for its own loads, and each data
load of the divider's output nets other than the divider's own gate (the
copy's divider input and the OR5 of the second count bit) takes a chain of
BUFx2 stages, added at FF until its hold slack reaches 25 ps
(``flow/fec_top/stop_count.tcl``). These branches carry the divider's paths
alone, whose setup has the period plus the skew.

Tried first on top run 13's routed database and extraction, in a session
of the ECO's design step and one of its hold step beside run 14's route:
51 hold buffers came out (the 25 on the divider's output among them), the
ECO's setup repair at SS ended at +35.1 ps (run 13's own ECO: -647.3 ps),
and the two branches took 33 and 32 stages (hold +33.7 and +30.0 ps at the
copy's input and the OR5's).

Fourteenth run, ECO to sign-off
-------------------------------

The ECO stage (4,088 s) ran with the mend. Its design step took 39 hold
buffers out of the cones, copied the AND3 ``_27764_`` as
``eco_stop_count_gate`` for its two loads towards the count, and split
the copy's divider input and the OR5 ``_33841_``'s; it added no core
balance stage and three clock delay stages, and its setup repair at SS
ended at +35.2 ps (154 cells resized, 45 pin swaps). Its hold step gave the
two branches 33 stages each (+32.9 and +28.6 ps at FF), then 85 hold
buffers in func and 62 in shift, and the route left 0 violations: 35,227
cells, 6,151.2 um2. The stage's log was cut short afterwards by a make that
started the stage again and was stopped at once: the stage's content stamp
had been taken before ``flow/top.mk`` listed ``stop_count.tcl`` among its
inputs, although the stage ran with it; the figures here were read from the
log during the run.

The threshold-voltage stage then read -38.4 ps at SS on three endpoints,
the clock stop count and register, from the AXI read word, through four RVT
hold buffers of the ECO (one driving a long wire for 161 ps), every other
cell there SLVT already. Commit 129e4d0 lets the stage swap hold buffers on
paths that still fail, last; the stage (139 s) then swapped 17 data cells
and those 4 buffers, and read setup +7.5 ps at SS, hold +9.2, +10.8 and
+9.2 ps at FF in func, capture and shift, and slew 39.0 ps under the limit
at SS. The final stage and the GDS followed.

``signoff run signoff/fec_top.toml -j 8`` on that layout (checkout of
commit 129e4d0, partition run 11's views and sign-off): ``SIGNOFF FAIL
fec_top (not signed off): 27 passed; failed: slack, clocks, levels,
record``. Setup passed at +7.5 ps; drc (2,894 s), lvs, routing, electrical,
ir, power, grid, bench, gatesim, equiv, mutants and coverage passed. The
misses:

- slack, hold in shift at every corner from the reset ports into the
  reset synchronizers' first stage, -54.7 ps at FF (4 endpoints, ``D`` and
  ``SI`` of both ``meta`` registers), and hold at SS in func and capture at
  ``u_axil.s_axil_rdata[25]/SI`` from the crossbar, -10.4 ps. The flow's
  sessions of the ECO and the threshold-voltage stage read func, capture and
  shift in that order, and ``read_sdc`` adds to the constraints already
  read, so their shift kept func's false hold paths from the resets and
  capture's constant resets: the reset ports' shift paths were never timed
  there. A session that reads shift alone sees -49.7 ps. The hold repair
  runs at FF alone, and the scan input misses at SS only;
- clocks, the slew at ``u_sched.tap_nz[35]/CLK``, 90.5 ps at TT against
  60 ps: the tree builder hung that register on a level-two net, 83 um from
  its driver;
- levels: ``make`` had written the partition's GDS again from its database
  (the GDS rule goes by file dates, and the checkout was new), so that no
  partition run had judged that file. The top's power then counted the
  partition from its Liberty alone (27.5 mW), and IR drop with it;
- record: cell area (6,151.2 against 5,991.8 um2), excepted endpoints,
  hold slack and power against top run 11's record.

The project's own checks on the final netlists of both levels (``make
signoff-own-netlist``): scan shift passes and fails on its bad copy;
at-speed capture passes, but its negative run no longer fails: the late
divider case is not caught by its unload against the reference (it was in
top run 11); the four-state simulation fails as listed (``xsim_reset``)
and fails on its bad copy; the throughput runs pass, and their negative
run fails as it should.

The layout picture ``runs/pictures/fec_top_run14_units.png`` is top run
14's final DEF drawn by ``flow/common/picture.py`` (mode ``units``, with the
partition's DEF): 35,227 top cells, the ingress at the spine's west end, the
egress at its east end, the crossbar between, and the clock and reset cells
with the AXI block in the south channel by the clk port.

Patch stage on top run 14
-------------------------

``make top-patch TOP_THREADS=6`` in a clean checkout of commit 667f694
whose build folder was a copy of top run 14's (the stage's later fixes, in
commit 6e0745e, copied in before the last two tries).

- First try, with func, capture and shift read in one fast session: the
  slow session added the clock buffer ``patch_clock_013065`` at
  ``u_sched.tap_nz[35]/CLK`` (91.8 ps of slew at SS) and one stage at
  ``u_axil.s_axil_rdata[25]/SI`` (-10.4 ps at SS); the fast session found
  five egress scan inputs at 9.2 to 9.7 ps and none of the reset port
  paths, as in the ECO. A session that read shift alone on the same
  database read -49.7 ps at ``u_clk_rst.u_axil_sync.meta/SI``, which showed
  how ``read_sdc`` accumulates; the try was stopped.
- Second and third tries, shift alone in the fast session: -49.7, -49.5,
  -49.4 and -49.2 ps at ``D`` and ``SI`` of both synchronizers' first stage,
  7 stages at each, worst hold in shift at FF then +9.2 ps (second try
  with a 10 ps scan input margin at FF, third with none). 28 or 33 delay
  stages and one clock buffer in all.
- The route of the touched nets, with every other wire kept, stopped both
  times with DRT-1231 at ``u_egress.g_lane[3].g_beat[5].held[1]/SE``, 16
  minutes in, a cell that no patch touched. The third try's retry, with the
  wires of 199 nets round that cell removed, ran detailed routing
  iterations 0 (3,248 violations) and 1 (2,073) and stopped with DRT-1231
  at ``u_egress.g_lane[2].g_beat[6].held[17]/D`` in iteration 2, 65
  minutes in; its last retry was stopped with the session.

So the patch's edits hold at the flow's own timing, but its route on the
routed top neither stays local nor converges: the router takes up the
whole top's pin access again, and the kept wires leave some egress pins
without an access point. The next try routes the patch as the ECO does,
with every wire removed and the top routed from its guides (about an hour
at twelve threads), and then runs sign-off on the partition GDS that
partition run 11 judged. Top run 14 is not signed off.
