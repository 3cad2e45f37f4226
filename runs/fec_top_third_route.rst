Top: third run
==============

The third top run rebuilds the clock trunk, the AXI clock and the grid as
the second run's sign-off called for (``fec_top_second_route.rst``), on the
frozen outline and on the abstract of partition run 7, the very LEF and
timing views that sign-off reads. Its stage scripts are those of commit
5c6240d with the SDC of commit f300fe4 and the route stage of commit
abfd367, built with ``make top-gds`` at ten threads up to the hold stage
and twelve for detailed routing. Before it, an exploratory top (not kept) was built to
the clock tree and global routing on the clock tree stage's abstract of
partition run 7, to judge the trunk and the AXI clock before the routed
partition was ready. Figures are the stages' own at SS in the functional
mode unless named otherwise.

AXI clock and the clock stop line
---------------------------------

The second run moved the divider, its copy and the test clock mux beside
the ``clk`` port at the clock tree stage. The exploratory top showed what
that left: the nets between them had been buffered at placement for their
old places in the spine, and the AXI clock took 690 ps from the divider to
the mux through eleven repeaters, so the AXI registers came out at 736 ps
before any balancing.

.. code-block:: text

    11.3   11.3 ^ clk (in)
    84.6   95.9 v u_clk_rst.divider$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    36.2  132.1 v wire4818/Y (BUFx6f_ASAP7_75t_L)
   107.8  307.0 v wire4815/Y (BUFx6f_ASAP7_75t_L)
   ...
   127.5  783.5 ^ u_clk_rst.u_axil_mux.mux/Y (AO22x2_ASAP7_75t_R)

The divider and the mux are now placed beside the port before global
placement and held there, and the AXI tree without delay stages reaches
309 ps. With them there, the clock stop line's last stage, a core register
in the spine clocked at 626 ps, missed setup into the divider and its copy,
which the port branch clocks at 9 ps (-147 ps). The copy (``axil_low``)
feeds only core registers and went back to the core tree, and the stop
line's last stage is now held beside the divider, so that the one path from
a late register into the early divider is short.

Global routing: capacity over the partitions
--------------------------------------------

The first global route of this run overflowed on 1,040 gcells, every one
of them over partition P0 on the vertical layers, on five nets of the AXI
read word that placement had left as repeater pairs straight across P0
from the south channel into the spine. Global routing gives no vertical
capacity over a partition, so these nets can only pass through a channel,
and 47 iterations did not find that detour.

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:net869
       comment: capacity:0 usage:1 overflow:1
       bbox = (77.5200, 21.0900) - (78.0900, 21.6600) on Layer -

The global routing stage now moves each repeater pair that joins the south
or north channel to the spine across a partition into the nearest channel
between partitions (50 pairs). The remaining 38 overflows lay in the
gcells of the four partition clock pins, where the trunk's last nets ran
at double width and spacing among the partition's pins. Those two nets now
keep the default rule, and global routing ended without overflow after
seven iterations (M2 23.1%, M3 11.1%, M4 26.1%, M5 8.4%, M6 20.8%, M7
0.3%).

AXI balance on the global routes
--------------------------------

At global routing the AXI registers came out at 596 ps and the top's core
registers at 448 ps, and the AXI read word missed setup into the core by
95 ps. The clock tree stage had balanced the two on placement estimates,
which take the platform's M5 wire RC for every clock net and so make the
SLVT trunk slower than it routes. The AXI delay stages are LVT, so at FF
the two domains lie only 13 ps apart. A new stage between global routing
and hold repair removes AXI delay stages at SS on the global routes until
the AXI registers meet the core ones: six of eleven came out, and the AXI
registers sit at 450.2 ps against 448.2 ps.

==========================  ==============  ==============
stage                       second run      third run
==========================  ==============  ==============
clock balance at SS         655 / 656 /     512.8 / 506.2 /
(partition / top / AXI      652 ps          547.5 to 550.7 ps
registers, clock tree)
global routing, WNS         -105.5 ps       -94.9 ps
global routing, TNS         -1,168 ps       -2,368 ps
AXI balance, WNS            none            -40.0 ps
AXI balance, TNS            none            -633 ps
overflow                    none            none
==========================  ==============  ==============

After the AXI balance, the worst paths are the ingress broadcast from the
west end of the spine to the far partition P3 (-40 ps, seven repeaters
over about 300 um).

Hold repair
-----------

Hold is repaired on the global routes at FF in shift, func and capture.
The flow's own mode now keeps the resets' hold check, which the test modes
have through the synchroniser bypass (second run: -108 ps in shift at
sign-off). The three modes took 1,919, 1,504 and 1 buffers, 3,424 in all
against 4,543 in the second run, and each ended at +6.0 ps.

Detailed routing
----------------

Detailed routing at ten threads went from 11,676 violations after the
first pass to 254, 77, 48 and 43 in the following iterations. Of the last
43, 30 are RectOnly markers on M5 and 8 spacing markers on M4:

.. code-block:: text

   Viol/Layer          M3     M4     M5
   Metal Spacing        1      8      1
   Rect Only            0      3     30

M5 allows rectangles only, and the trunk's non-default rule of double
width on M4 to M7 meets the single-width vias and jogs there. The count
stayed at 42 to 43 over three more iterations, so routing was stopped
after 90 minutes, and the route stage now sets the rule's M4 and M5 width
and spacing back to the layers' defaults before detailed routing (commit
abfd367). The tree builder's own rules on 408 clock nets (double spacing
at default width) stay. Routing restarted from the hold stage at twelve
threads.

ECO on the routed layout
------------------------

A scripted hold and setup ECO on the routed database was tried on
partition run 7's routed database before it was put in the top's flow. It
does not work with this OpenROAD: ``repair_timing`` after
``extract_parasitics`` stops with RSZ-0074 (no global route of the session
reaches the net's pins); without a global route it crashes in the router's
net callbacks and in buffer removal; with a fresh global route and buffer
removal left out it resized 18 cells, but the incremental detailed route
that followed saw the existing wiring as absent (613,000 violations at 30%
of the first pass, 17 GB). The stage was taken out (commit ccb9616), and
hold rests on the hold stage's repair on the global routes.

Mutants of the top's bench
--------------------------

With the held-issue phase of the slides run (commit 54a3f8c), the top's
control sample catches 19 of 20 mutants (was 18) and the full sample 28 of
30. The three survivors are argued to be equivalent; the sign-off's own
proofs of them were undecided, and all twelve runs printed the same output
as the real RTL under each of them.

- ``fec_chien.sv:169``, ``held_degree[1]`` inverted: the flop's hold
  feedback takes the inverted output, so the bit toggles every cycle after
  loading, and ``accepted`` reads it exactly two cycles after the load,
  when it has been inverted twice. The next load is at least 8 cycles
  later, and nothing else reads it.
- ``fec_axil.sv:246``, reset value of ``part_select`` 2 instead of 0: the
  value exists only while the core reset is asserted and for one cycle
  after it. The AXI domain takes the core reset within two ``clk`` cycles
  and stays in reset four more, so no read response can carry it.
- ``fec_corr.sv:250``, ``done_tag == flip_ptr`` inverted: it drives only
  ``flip_searched``. Search results return in issue order, at least 8
  cycles apart, so the pointer can only pass an entry without local flips
  one cycle later, which no consumer sees.

Sign-off
--------

Detailed routing ended without a violation after 85 minutes at twelve
threads (route stage of commit abfd367), and ``signoff run
signoff/fec_top.toml -j 13`` read the result with the configuration of
commit 707a280 (the crossing entry for ``scan_in`` came after the run
started).

==============================  ==================  ==================
Figure                          run 2               run 3
==============================  ==================  ==================
setup, func SS                  -127 ps, 86 ends    -14.9 ps, 16 ends
setup, capture SS               -387 ps             -14.9 ps, 16 ends
hold, func FF                   -32 ps              -28.1 ps, 57 ends
hold, shift FF                  -108 ps (SS)        -52.3 ps, 92 ends
output hold, shift FF           not kept            -76.0 ps, 2 ends
slew over 320 ps, SS            303 pins            215 pins, worst
                                                    552 ps (wire4886/A)
clock-pin slew, TT              609 ps, 19 pins     273 ps, 2 pins
                                                    (stop line stage)
port skew, clk, SS              127 ps              91.9 ps (limit
                                                    44.5 ps)
top hold buffers                4,543               3,424
macros                          FAIL (old LEF)      pass
routing, lvs                    pass                pass
==============================  ==================  ==================

The worst setup paths run from ``u_part3/xo_valid`` to the crossbar's
head clock gate enables of destination 2, the longest crossbar reach. The
worst hold paths are crossbar queue outputs into the next entry's scan
input, and in shift the AXI BIST request. The clock-pin slew of 273 ps is
at the clock stop line's last stage, which is held beside the divider in
the south channel and hangs on a leaf of the column-0 tree from the spine.

The verdict was ``SIGNOFF FAIL fec_top (not signed off): 22 passed;
failed: crossings, macros, grid, drc, record; open: ir, slack, clocks,
electrical``. ``macros`` and ``drc`` failed only because their pending
rows had nothing left to hold: the top now reads the abstract that
sign-off reads, and the deck found no marker in the 360 windows it ran
(the V7.AUX.1 markers of the second run are gone with the via cleanup).
Both rows are removed. ``record`` failed because the figures moved from
the second run (setup, hold, the exceptions and the bench's egress
latency); the figures were not recorded, since the run does not pass.
``levels``, ``lvs``, ``routing``, ``power``, ``sdc``, ``constrained`` and
``exceptions`` pass.

``grid`` and ``ir`` failed on the six trunk buffers, whose supply pins
were on no net: ``global_connect`` passes over cells marked dont-touch
(ODB-0383). A scratch session on the final database tied them once the
mark was cleared, and the final stage now does so (commit 686d835). The final stage and
the GDS were then rebuilt from the same routed database, and
``signoff run signoff/fec_top.toml --only grid,power,ir`` read the
result: ``grid`` is clean (only its pending row failed), the power at the
virus load is 380.5 mW (353.8 mW of it in the partitions at their own
run's 44.23 mW), and the top's drop at the real bump sites is 13.73 mV
(1.96%) against its 2.0% share (second run: 15.7 and 16.3 mV away from the
edge rows, and no via on those rows). ``flow/check/ir_table.py`` then
gives the flat drop at 1.25 times the virus load as 14.90 mV (2.13%) on
VDD and 17.16 mV (2.45%) on VSS, against 3%
(``runs/ir/flat_top_run3_part_run7_table.txt``). These rest on the SRAM
powers that sign-off adds to the models' own (7.21 and 9.20 mW per
SRAM), so they are estimates on the high side. The split of design
review DR-17 holds: 1.96% in the top grid and 0.288% in a partition.
``crossings`` failed on ``scan_in`` into the partitions' scan inputs in
func and capture, which the SDC's setup exception makes asynchronous; the
configuration now lists them as static with the reason.

Flat timing
-----------

``flow/check/flat_timing.sh`` read both final netlists with sign-off's
extraction of each level (partition run 7, top run 3):

.. code-block:: text

   mode     corner  setup ws   setup tns   hold ws    hold tns   clk ins clk skew  axil ins axil skew
   func     ss       -105.99   -23310.28     -0.24       -0.24    607.27   202.15    456.59    58.93
   func     ff        103.32        0.00    -90.65    -3932.97    461.21   152.21    256.42    35.73
   shift    ss       2682.69        0.00    -59.05     -161.09    607.27   202.15    373.33    58.92
   shift    ff       3164.79        0.00   -132.76    -4870.99    461.21   152.21    215.65    35.73
   capture  ss       -105.99   -23344.64    -23.32     -102.05    607.27   202.15    456.59    58.93
   capture  ff         96.40        0.00    -98.53    -4205.21    461.21   152.21    256.42    35.73

The flat ``clk`` insertion fell from 777 to 607 ps against 600 ps, and
its skew from 578 to 202 ps. The AXI clock meets both of its limits (457
ps against 715 ps, skew 59 ps). The worst setup path is the one that
sign-off reads at -14.9 ps on the partition's views, from
``u_part3/u_corr/xo_valid`` to the crossbar head gate of destination 2;
flat it misses by 106 ps. The difference is the via resistance that the
flow's extraction, and so the partition's views, leave out.

Where the flat skew comes from
------------------------------

The arrivals at the top's register clock pins, read on the final database
with sign-off's extraction at SS, split by the subtree that the tree
builder made below each column buffer:

==============================  =========  ==========  =============
subtree                         registers  mean (ps)   range (ps)
==============================  =========  ==========  =============
column 0, ungated registers     772        511.2       478.9 to 556.7
column 1, ungated registers     993        494.7       477.3 to 515.0
column 2, ungated registers     132        441.0       438.0 to 456.5
column 3, ungated registers     111        409.6       405.1 to 412.1
behind clock gates              4,292      512.7       470.4 to 559.1
==============================  =========  ==========  =============

The clock tree stage balanced these subtrees on placement estimates, and
the ungated registers of columns 2 and 3, among them ``u_egress.out_stall``
and the egress and crossbar port registers, routed 70 to 100 ps early.
That sets the flat skew's low end (405 ps) and the ``clk`` port skew
(92 ps). In the partition alone, with sign-off's extraction, the
registers lie at 211 to 261 ps, but the register file's two clocks hang on
a delay buffer of a balancing chain (160 ps) and one data SRAM on a leaf
of the root net (186 ps). The partition alone therefore spans 101 ps, and
the flat skew cannot come under 100 ps until its macro clocks are
balanced.

IR maps
-------

``flow/check/ir_maps.py build/signoff/fec_top_ir run3 build/signoff/fec_part run7``
drew the maps of each rail for the top at the bumps
(``runs/ir/top_run3_VDD.png``, ``top_run3_VSS.png``), for the partition
(``part_run7_*.png``) and flat at 1.25 times the virus load
(``flat_top_run3_part_run7_*.png``), and wrote the five worst 20 um
regions per rail with their causes
(``runs/ir/top_run3_part_run7_regions.txt``). The top's worst VSS region
(13.73 mV) is the west end of the spine, 68 um from the nearest bump,
where the ingress registers draw 1.30 mW and the second trunk stage 0.39
mW. The worst VDD regions (10.5 to 11.2 mV) hold repair buffers of the
ingress and egress buses in the spine next to P1, P2, P5 and P7. All rest on the SRAM
powers of the sign-off configuration and are estimates.

What was not run
----------------

The saturating run's power, the scan shift, at-speed and four-state
simulations, the SLVT count and the hand-off views of the top were not
run on this layout. The full sign-off run read the final database before
the rebuild, whose only change is the trunk buffers' supply connection.

