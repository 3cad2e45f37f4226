Top placement
=============

The place stage buffers the ports, gives each constant load its own tie
cell, places globally, repairs slew, capacitance and long wires
(``-max_wire_length 100``), repairs setup in the functional mode and
legalizes. Timing is at SS with ideal clocks and the partition's slow view.
The runs below decided its present form.

On the stand-in outline, with the test controls given half a period of input
delay, scan_en was timed at speed into every scan enable::

   [INFO RSZ-0094] Found 7723 endpoints with setup violations.
   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_xbar.g_dest[3].g_sent[3].u_gate.gate
           -108.47   slack (VIOLATED)

The test controls now have no input delay, since case analysis holds them in
every sign-off mode.

With a view of the placed partition read in, timing-driven global placement
stopped in the rebuffer::

   /usr/include/c++/14/bits/stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
   6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   12# gpl::TimingBase::executeTimingDriven(bool)

It failed the same way on one thread. Global placement is now driven by wire
length and timing is repaired after it.

The scan inputs then reached the far partitions over unbuffered 370 um nets
(1,371 ps of slew at ``u_part7/scan_in[2]``), because the partition's view
has no slew limit on its pins. The long-wire repair closed that. One tie cell
also drove ``part_id`` of six partitions (2,225 ps of slew), and the free
scan_en still held setup repair on paths that no sign-off mode times. Tie
cells are now repaired per load, and setup is repaired after the SDC is read
again in the functional mode. The last misses were the chain ends, routed from
the spine at the east columns to ports under ``u_part1``. The scan ports of
each chain now sit under its partition column.

With the partition's own views (``build/fec_part/views``), 8 um channels and
the rows cut back from the channels, the worst path is the synchronized core
reset fanning out to the crossbar's sent counters::

   u_clk_rst.u_core_sync.stable$_DFF_P_/CLK ... 14 buffers across the spine
   u_xbar.g_dest[0].g_sent[0].count[7]$_DFF_P_/D   837.86  883.33  -45.47 (VIOLATED)

=======================================  ================  =========  ============
run                                      partition view    WNS (ps)   TNS (ps)
=======================================  ================  =========  ============
stand-in, test controls at 444 ps        none              -108.5     -347,345.2
stand-in, test controls at 0 ps          none              -6.2       -158.3
placed-partition view, first pass        placed, ideal     -117.0     -5,717.4
with long-wire repair                    placed, ideal     -70.8      -1,140.3
ties per load, repair in func            placed, ideal     -42.3      -224.5
stand-in, chain ports per column         none              +0.3       0.0
10 um channels, soft blockages           ``views/*_ss``    -30.3      -568.6
8 um channels, rows cut back             ``views/*_ss``    -45.5      -1,003.9
=======================================  ================  =========  ============

The last run placed 25,968 top cells (21,269 from synthesis, 6,391 of them
scan flops) at 22% of the top rows, with 77% utilization of the core
counting the partitions. Stage times on 4 threads: synthesis 48 s, floorplan
7 s, power grid 64 s, scan 22 s, placement 110 to 120 s. A long-wire limit of
150 um gave -64.3 ps and was not kept.

The placed-partition view in the third to fifth rows is an early view written
from the partition's placement with its clock-tree arcs removed. With those
arcs (1,433 ps of clock tree path) the top read -1,476.1 ps. The partition's
own ``fec_part_ss.lib`` carries the same 1,433 ps. It did not show in the
paths of the last two runs, and whether it applies once the clocks are
propagated is open. Hold, clock trees, routing and the other corners were not run.
One slew miss remains after legalization (``u_xbar.settled[0]/D``, 330 ps
against 320).

Crossbar reset register
-----------------------

The worst path of the last run above was the synchronized core reset, which
left ``u_clk_rst`` at the southwest corner and crossed the spine through 14
buffers to the crossbar's sent counters at the east end. A register stage
inside ``fec_xbar`` now takes the reset first, so the placer can put it in the
middle of its loads and the long wire gets a whole cycle. The partitions still
leave reset one cycle after the crossbar, so no message can be taken while the
crossbar is in reset.

==============================  ===========  ============
run                             WNS (ps)     TNS (ps)
==============================  ===========  ============
8 um channels, rows cut back    -45.5        -1,003.9
crossbar reset register         -7.3         -7.3
==============================  ===========  ============

The remaining miss is a chain end, timed in the functional mode against the
444 ps that the SDC gives scan_out there::

   u_sched.tap_nz[48]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   143.88  143.88
   output609/Y (BUFx4_ASAP7_75t_L)                        77.49  221.37
   wire3232/Y, wire3231/Y (BUFx12f, BUFx16f)             101.06  322.43
   scan_out[12] (out)                                    102.90  425.33
                                                                  -7.33 slack (VIOLATED)

The stitcher ended chain 12 on a scheduler flop in the north half of the
spine, far from its port on the south edge. The snake through each chain's
top flops now runs its bands towards the chain's scan_out port, so the chain
ends on the band nearest it. The worst path is then an egress output
(``u_egress.read_pointer`` to ``out_data[145]``, +2.1 ps).

==============================  ===========  ============
run                             WNS (ps)     TNS (ps)
==============================  ===========  ============
crossbar reset register         -7.3         -7.3
chains end towards their port   +2.1         0
==============================  ===========  ============

Hold, clock trees and routing were not run.
