Top run 15's sign-off misses, and the flow's mends
==================================================

``make signoff`` on a clean checkout of commit 102a7bd builds the partition
and then the top with the flow of commit c547f7b, at eight and eleven
threads, the settings of top run 15 (``runs/fec_top_fifteenth_route.rst``),
and takes the top to GDS. Its sign-off of the top failed on four checks.
The figures below are those that the run's report gave; the layout itself
is not on this machine, and the three further ``clocks`` items that the
report counted were not read here.

===========================================  =====================================================
item                                         figure
===========================================  =====================================================
``slack:setup/func/SS``                      -135.3 ps, ``u_axil.read_word[3]`` to
                                             ``u_clk_rst.clock_stop``; 3 of 9,093 endpoints,
                                             363 ps in all
``clocks:port_skew/func/SS/clk``             69.9 ps against 44.45 ps at
                                             ``u_egress.g_entry[0].row[2]`` (543.7 ps against a
                                             mean of 473.8 ps); 2 of 788 port registers
``clocks:port_skew/func/TT/clk``, ``FF``     59.2 ps and 54.0 ps, ``g_entry[1].row[2]``
``ir:drop/VSS``                              2.0027% against 2.0%, 14 mV at ``clk_trunk_1``
                                             (4.806, 150.12 um)
``record``                                   cell area 6,119 against 5,991.8 um2, excepted
                                             endpoints 12,876 against 12,884, setup slack
                                             -135.3 against +10.1 ps (top run 11's record)
===========================================  =====================================================

Setup into the clock stop register
----------------------------------

Top run 15's ECO design step ended its setup repair at SS at +7.1 ps with
``u_clk_rst.clock_stop`` its worst endpoint. The fast step that follows
repairs hold in a session with the fast corner alone, since with the slow
corner loaded beside it the AXI clock takes the slow latencies up to its
divider. Its ``repair_timing -hold`` keeps the setup slack of the loads
that it delays, but only at FF, where this path has hundreds of ps to
spare; it added 663 hold buffers in func, and the path into the clock stop
register lost 142 ps at SS by sign-off. Top run 14 had shown the same
kind (three RVT hold buffers of the ECO on the path from the AXI read word
into the clock stop count), which the threshold-voltage stage then closed
by swaps; on top run 15 the stage's swaps did not reach 135 ps, and the
stage checked no setup.

Mend (``flow/fec_top/eco.tcl``, commit 60ffaec). The design step at SS
writes, per mode, the setup slack of every register endpoint under 200 ps.
The fast step sets, on each such register's clock pin, as much setup
uncertainty at FF as brings its FF slack down to 0.45 of its SS slack less
10 ps, so that the hold repair spends no more FF delay on the path than its
SS setup can give. 0.45 is the ratio of a BUFx2 stage's delay at FF to SS
in top run 15's ECO (10.7 against 23.7 ps on the clock stop count's
branches). A pin's uncertainty takes the place of its clock's, so the pin
also gets the constraints' 27 ps of setup and 8 ps of hold uncertainty, and
the step stops if any guarded endpoint's hold slack moves when the pin
values are set. An inter-clock uncertainty still comes first: the shift
mode's 58 ps of hold from the AXI clock to clk is kept.

Tried on the partition's floorplan database (estimates; one session at SS
writing, one at FF applying): 133 register endpoints under 200 ps at SS; at
FF the worst setup went from +76.6 ps to +7.9 ps, which is 0.45 x (27.5 -
10) ps for the endpoint at +27.5 ps at SS. On the same database a pin's
``-setup`` value alone moved the endpoint's hold slack from 49.2 to
57.2 ps, since the pin's uncertainty replaced the clock's 8 ps of hold,
which is why the pin takes both values.

Both halves then ran on top run 16's clock tree stage database, on
placement estimates, in a session at SS writing the guard in func, capture
and shift and one at FF applying it in each mode, as the ECO's steps do:
1,752 register endpoints under 200 ps at SS in func, 323 in capture, none
in shift; at FF the guard set up to 443.3 ps of setup uncertainty in func
and 147.0 ps in capture, and the worst hold slack of every mode was the
same before and after (-443.5, -126.5 and -143.0 ps, a top before its
hold repair), so every endpoint name resolved and no hold figure moved. The
guard has not run on a routed top, and no hold repair has run under it.

If an endpoint needs hold delay at FF that its SS setup cannot give, the
repair now leaves that hold miss, and the threshold-voltage stage's hold
check stops the flow.

Port-register skew at two egress registers
------------------------------------------

The clock tree stage's stray-sink rule (``runs/fec_top_stray_clock_sinks.rst``)
gives every sink more than 45 um from its driver a BUFx4 of its own. It fed
that buffer from the sink's own net, so a far sink of a leaf net sat one
stage below its neighbours; ``u_egress.g_entry[0].row[2]`` and
``g_entry[1].row[2]`` are 47 um from leaf 12 of their entry clock and were
such sinks. They are output port registers, and sign-off read them 69.9 ps
from the port registers' mean at SS.

Mend (``flow/fec_top/cts.tcl``, commit 60ffaec): on a leaf net whose driver
is a buffer that keeps other sinks, the stray buffer is fed from the net in
front of that driver, beside it, at the leaf's depth. A sink on a branch
net keeps its buffer on that net, which is already a leaf's depth.

The stage was run as two copies without its setup repair, one with the
change and one without, on top run 16's placed database (below), two
threads each, and the port
registers' clock arrival read on the stage's estimate at SS:

==========================================  ==============  ==============
figure (SS, estimate)                       without         with
==========================================  ==============  ==============
port registers' mean clock arrival          488.1 ps        488.3 ps
``g_entry[0].row[2]`` from the mean          +87.1 ps        +64.2 ps
``g_entry[1].row[2]`` from the mean          +85.7 ps        +62.6 ps
``g_entry[0].row[4]`` from the mean          +56.7 ps        +60.7 ps
worst register clock pin slew               40.8 ps         33.4 ps
==========================================  ==============  ==============

The change moved the two registers onto their leaf's timing, 3.5 ps after
``row[4]`` against 30.4 ps; the leaf's other sinks came 4 ps later, since
the net in front of it now drives one more buffer. Top run 16's own stage
(with its setup repair) read ``g_entry[0].row[2]``
and ``g_entry[1].row[2]`` at +65.4 and +66.7 ps from a mean of 505.6 ps,
and its clock sink check passed at 33.4 ps of worst slew and 43.2 um. On the
estimate the egress entry registers as a group still lie 55 to 67 ps after
the port registers' mean and the egress control registers 80 to 94 ps
before it, 788 port registers spread over about 160 ps, while the routed
top run 15 read only the two registers above over 44.45 ps; the estimate
does not predict the routed figure here, and whether the routed layout now
meets the limit is not known.

Checks in the threshold-voltage stage
-------------------------------------

The stage's check step, one session at each of FF, SS and TT after the
swaps, now also reads setup in func and capture and each core port
register's clock arrival against the domain's mean (the registers on paths
from ``in_*`` and ``out_ready`` and to ``in_ready`` and ``out_*``), and
fails on negative setup or on a register more than 44.45 ps from the mean.
Every check is written to the stage's report first, and the step then fails
on all that missed; before, a slew miss stopped the step before the rest
ran.

``tests/vt/negative.sh`` makes a bad copy of a top database (four BUFx4
stages in front of the clock pin of the output port register nearest the
mean, eight BUFx2 stages in front of the worst setup endpoint's data pin)
and runs the check step at SS on the input and on the copy; it passes when
the step fails on the copy and the copy reads worse setup and more port
registers over the limit than the input. No routed top of this flow exists
here, so it ran on a clock tree stage's database on placement estimates
(``TOP_SPEF=placement``): a copy of the stage without its setup repair, on
a top placed in a separate build folder on the partition abstract that CI
uses, from partition run 13's placed database::

  bad copy: u_egress.g_entry[0].row[23]$_DFF_P_/CLK 40.8 ps from the mean
  bad copy: data delay in front of u_clk_rst.divider$_SDFF_PP0_/D
  input:    setup func ss -1010.6 ps
            port skew ss: 788 port registers, mean 1457.4 ps, worst -93.6 ps, 148 over 44.45 ps
  bad copy: setup func ss -1218.1 ps
            port skew ss: 788 port registers, mean 1457.4 ps, worst +138.8 ps at
            u_egress.g_entry[0].row[23]$_DFF_P_/CLK, 149 over 44.45 ps
  Error: vt.tcl, 267 after the swaps at SS: slew over its limit; hold fails;
         setup fails, -1218.1 ps; 149 port registers over 44.45 ps from the mean clock arrival
  PASS setup: func at SS -1218.1 ps on the bad copy, -1010.6 ps on the input
  PASS port skew: 149 port registers over 44.45 ps on the bad copy, 148 on the input

The input itself fails slew, hold, setup and port skew there (a stage
without setup repair, on an abstract whose views give the partitions a
1.4 ns clock path, so the balance stops at 40 delay stages), so the run
shows that each check reads worse on the bad copy and fails the step, not
that a good input passes. A first version of the bad copy took the first
path group's worst path rather than the worst of all and delayed an
endpoint that did not set the worst slack; the setup half then failed, and
the copy now sorts by slack.

IR drop at the spine's west end
-------------------------------

The worst VSS point sits at ``clk_trunk_1``, at the die's west edge in the
spine, where every top run since the fifth had its VSS worst (top run 11:
12.59 mV, 1.80%; its region held 1.43 mW, 1.18 mW of it in the ingress).
The bump columns alternate VDD and VSS from the west edge, so that edge is
20 um from a VDD column and 69 um from the nearest VSS bumps, and the M8
and M9 straps there are at the widest that the layers allow. What added
1.4 mV since top run 11 (another RTL, another ECO) is not traced: it needs
top run 15's layout and its instance power. Nothing is mended for it, and
the row ``fec_top:ir`` in ``signoff/pending`` lists the miss.

Partition run 13
----------------

``make part-gds PART_THREADS=8`` at commit 102a7bd with an empty build
folder, on this machine (Xeon at 2.0 GHz, 15 cores):

==============  ========  ==========================
stage           time (s)  partition run 12 (s)
==============  ========  ==========================
synthesis       255       128
floorplan       30        19
power grid      72        43
scan            48        27
placement       587       434
clock tree      359       177
global route    948       443
detailed route  5,410     2,653
final           70        58
==============  ========  ==========================

Its views came from ``signoff run signoff/fec_part.toml -j 8 --only timing
--out build/signoff/fec_part_views`` and ``make part-abstract
PART_ABSTRACT_SOURCE=final PART_ABSTRACT_SPEF=build/signoff/fec_part_views/parasitics
PART_THREADS=8``. The whole sign-off run, ``signoff run
signoff/fec_part.toml -j 4`` beside top run 16 (about 73 min), gave::

  SIGNOFF PASS fec_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure equal to partition runs 11 and 12: setup +11.4 ps at SS,
hold +6.4 ps at FF, 6,565.9 um2 of cell area, 40,959 timed endpoints,
271,777 um of wire, 44.75 mW at TT and 0.336% of IR drop (VSS). The GDS
that it judged has the SHA-256 ``0b450261...ed776a1b13``; KLayout dates
each file it writes, so it differs from partition run 12's.

Top run 16
----------

``make top-gds TOP_THREADS=11`` at commit 60ffaec on partition run 13's
views ran slower too: synthesis 95 s, power grid 276 s, scan
68 s, placement 305 s, clock tree 344 s (8 stray leaves, five of them fed
in front of their leaf; clock sink check 33.4 ps worst, 43.2 um farthest).
Then global route 3,745 s (extra iterations to remove overflow; 1,057
buffers in 971 nets), skew 470 s and setup 322 s (no negative slack after the
repair, 28,344 cells, 5,582.2 um2).

The hold stage then failed: its repair in func at FF inserted 6,301
buffers and stopped on the buffer limit (``[ERROR RSZ-0060] Max buffer
count reached``), with the two clock stop count endpoints
(``u_clk_rst.reset_edges[0]`` and ``[1]``, -363.4 and -359.5 ps, which the
ECO delays on its own branches) and endpoints between 0 and 15 ps still
under its margin. A copy of the stage's session on the setup stage's
database, stopped before the repair, read 4,140 endpoints under the 15 ps
margin at FF in func, 52.1 ns in all to the margin; all but 11 of them are
steps between the top's own registers: scan steps (SI) in the egress and
crossbar, and the ingress input registers (``u_ingress.pin_data[*]``, about
-70 ps each, clocked 71.5 ps after the reference register of the input
budgets). On placement estimates the clock tree stage's database with the
stray-leaf change and a copy without it need the same (4,157 and 4,118
endpoints, 66.6 and 65.7 ns), so that change is not the cause; top run 15's
hold stage had stopped at 2,883 buffers on ``RSZ-0064`` (unable to repair
within the margin) and left the rest to the ECO.

Mend (``flow/fec_top/hold.tcl``): the hold repairs may use the HB delay
cells, which the dont-use pattern ``*xp*`` bars elsewhere, and only there,
so that no slew repair takes a delay cell as a buffer. The stage, run again
on the same setup stage database (``make top-gds TOP_THREADS=11``; 1,975 s),
inserted 4,213 cells in func, all ``HB4xp67_ASAP7_75t_R``, and ended on
``RSZ-0064`` at -359.5 ps on ``u_clk_rst.reset_edges[1]`` alone (the
ECO's); 2 in capture and 13 in shift, both at the 15 ps margin. It ends at
32,572 cells and 6,013.7 um2, against top run 15's 34,590 and 6,039.3 um2.
Detailed route started on it at this commit's time; with the route, the
ECO's route and the threshold-voltage, final and GDS stages ahead at this
machine's speed, no top layout of the mended flow has finished, and none
has been signed off.
