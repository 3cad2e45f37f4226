Top: stray clock sinks at the clock tree stage
===============================================

Top run 14 failed sign-off's ``clocks`` check on one register:
``u_sched.tap_nz[35]/CLK`` read 90.5 ps of slew at TT against 60 ps. The
tree builder had wired it straight to the level-two branch net
``clknet_2_1_0_clk_top_column_0_out_regs``, 83 um from that net's driver,
with no leaf buffer. The clock tree stage was run again on a placed top of
the current RTL and its partition abstract (``make top-cts TOP_THREADS=4``),
first with the stage as it was and then with the change below.

Cause
-----

The tree builder clusters the 775 registers below ``clk_top_column_0_out``
in groups of up to 20 within 40 um, and builds an H-tree over the clusters.
A register that fits no cluster becomes a cluster of its own, and a
cluster of one gets no leaf buffer, so the register is connected to the
branch net of the H-tree's last level. The log shows two of them on column
0, as 42 clusters against 40 leaf buffers::

    [INFO CTS-0019]  Total number of sinks after clustering: 42.
    [INFO CTS-0098] Clock net "clk_top_column_0_out_regs"
    [INFO CTS-0099]  Sinks 775
    [INFO CTS-0100]  Leaf buffers 40
    [INFO CTS-0102]  Path depth 3 - 4

One is ``u_sched.tap_nz[35]`` again, 82.5 um from
``clkbuf_2_1_0_clk_top_column_0_out_regs``, which also drives seven leaf
buffers. The other is ``u_sched.tap_col[8]``, a register in the south
channel. Its wire from the level-two buffer was long enough for
the tree builder's own long-wire repair (``RSZ-0048 Inserted 2 buffers in
1 nets``), which left the last 84.1 um from ``wire4696`` to the register.
The same listing found two more kinds of far sink. The cloned AXI read gate
``u_axil.u_r_gate.gate_spine`` is the only load of ``clk_axil_spine_out``,
which the tree builder skips (``CTS-0041 Net "clk_axil_spine_out" has 1
sinks``), 79.8 um east of the branch buffer in the west channel. A few
leaves of 8 to 18 sinks reach registers 47 to 62 um away.

Change
------

Right after the tree and the clock stop leaf, every register or clock gate
on a net that also drives clock buffers, and every one more than 45 um
from its driver, takes a ``BUFx4_ASAP7_75t_SL`` at its pin, fed from the
same net and shared by that net's sinks within 15 um
(``flow/fec_top/cts.tcl``). The stage ends with ``check_clock_sinks``
(``flow/fec_top/sinks.tcl``), which fails it when any such pin reads more
than 50 ps of slew at SS on the placement estimate or lies more than 50 um
from its driver.

The change put 8 leaves in front of 11 sinks. Slew and arrival are the
stage's estimate at SS right after the tree, before the delay stages at
the tree roots.

=======================================  ===============================  ========  =============  ============  =================
sink                                     net before                       distance  slew before    slew after    arrival
                                                                          (um)      (ps)           (ps)          (ps)
=======================================  ===============================  ========  =============  ============  =================
``u_sched.tap_nz[35]``                   level-two branch, column 0       82.5      94.6           21.4          520.2 to 569.2
``u_axil.u_r_gate.gate_spine``           ``clk_axil_spine_out``           79.8      78.3           18.7          385.1 to 414.7
``u_sched.tap_col[8]``                   repair buffer ``wire4696``       84.1      55.9           17.2          589.5 to 623.8
``u_xbar.settled[38]``                   leaf 47, column 1                62.4      48.1           16.7          454.7 to 483.8
``u_sched.tap_col[40]``, ``[46]``        leaf 47, column 1                58.6      47.9           16.7          454.7 to 483.8
``u_egress.g_entry[1].last``             leaf 12, ``g_entry[1]``          58.5      43.8           14.5          530.8 to 560.2
``u_egress.g_entry[0].last``             leaf 12, ``g_entry[0]``          57.9      42.8           17.9          530.6 to 560.0
``u_egress.g_entry[1].row[2]``           leaf 12, ``g_entry[1]``          47.0      42.3           14.4          530.2 to 559.3
``u_egress.g_entry[0].row[2]``           leaf 12, ``g_entry[0]``          47.1      41.5           17.9          530.0 to 560.0
``u_xbar.settled[63]``                   level-four net, column 2         60.3      33.7           13.7          444.0 to 471.3
=======================================  ===============================  ========  =============  ============  =================

Over all 6,563 register and clock gate clock pins the worst slew went from
94.6 to 41.4 ps and the farthest sink from 84.1 to 43.2 um (both
``u_egress.g_entry[1].row[4]``, which stays on its leaf).

``u_sched.tap_nz[35]`` was earlier than every register below a column-0
leaf (526.5 to 631.8 ps, median 550.6 ps), and now lies inside that range,
as ``u_sched.tap_col[8]`` does before and after. The sinks moved off a leaf
come about 30 ps after the rest of their leaf. The spread of the top's core registers is
unchanged (1st and 99th percentile 373.8 and 627.5 ps), and so is their
mean, 431.8 and 431.7 ps at the first step of the balance, which then added
the same delay stages. The AXI spine branch comes 19.2 ps later (1,310.4
against 1,291.2 ps), and the balance of the AXI branches, in steps of about
25 ps to within 8 ps, then took five delay stages in place of two and ended
at 1,339.1 and 1,337.3 ps against 1,290.9 and 1,288.3 ps.

The check on the tree without the change::

    clock sink over its limit: u_sched.tap_nz\[35\]$_DFF_P_/CLK on clknet_2_1_0_clk_top_column_0_out_regs from clkbuf_2_1_0_clk_top_column_0_out_regs, 82.5 um, fanout 8, 94.6 ps
    clock sink over its limit: u_axil.u_r_gate.gate_spine/CLK on clk_axil_spine_out from clk_axil_spine, 79.8 um, fanout 1, 78.3 ps
    clock sink over its limit: u_sched.tap_col\[8\]$_DFF_P_/CLK on net4679 from wire4696, 84.1 um, fanout 1, 55.9 ps
    ...
    clock sinks: 6563 pins, worst slew 94.6 ps at u_sched.tap_nz\[35\]$_DFF_P_/CLK, farthest 84.1 um at u_sched.tap_col\[8\]$_DFF_P_/CLK
    Error: clock sinks: 9 over 50.0 ps of slew at SS or 50.0 um from the driver

and with it::

    clock sinks: 6563 pins, worst slew 41.4 ps at u_egress.g_entry\[1\].row\[4\]$_DFF_P_/CLK, farthest 43.2 um at u_egress.g_entry\[1\].row\[4\]$_DFF_P_/CLK

Stage
-----

The partition views of this abstract give a clock tree path of 0 to
1,433 ps, so the balance stopped at its limit of 40 delay stages with the
partitions' registers at 2,451.4 ps, and the setup figures below stand for
that alone. On that timing the stage's setup repair reported no iteration
after 17 minutes without the change and 6 minutes with it, and both were
stopped. A copy of the stage without that one command, the check included,
then ran to its end on two threads each, side by side:

=====================  ==============  ==============
figure                 without         with
=====================  ==============  ==============
before repair (s)      278             289
whole copy (s)         305             321
WNS before repair      -2,454.6 ps     -2,457.5 ps
TNS before repair      -8,280,469 ps   -8,300,299 ps
WNS at the end         -926.6 ps       -926.6 ps
TNS at the end         -429,479 ps     -430,337 ps
cells at the end       27,258          27,269
cell area (um2)        5,311.2         5,312.4
=====================  ==============  ==============

At the end of the copy the check failed without the change on 8 sinks
(``u_sched.tap_nz[35]`` at 93.8 ps and 82.4 um) and passed with it (worst
40.8 ps, farthest 43.2 um). ``u_sched.tap_col[8]`` passes there without
the change too, since ``snap_to_rows`` moves ``wire4696`` off P0 into the
south channel, 28 um from it, and leaves the two repair buffers' net
across P0.

Not checked
-----------

The stage's setup repair was not run to its end, and nothing after the
stage was run, so the routed slew at the new leaves is not known.
Sign-off has not seen the change.

The leaf buffers' inputs keep the long wires. At the end of the copy the
input of ``clkbuf_leaf_40_clk_top_column_0_out_regs`` reads 334.8 ps at SS
against the library's 320 ps, 15 more leaf inputs of column 0 read 163 to
265 ps, the repair buffer ``wire4696`` 231.0 ps and the new leaf of
``u_sched.tap_nz[35]`` 125.9 ps. The column-0 leaves' branch net
``clknet_2_2_0_clk_top_column_0_out_regs`` carries 17 leaf buffers over
156 um of the west channel, from the spine to the south channel. The AXI spine branch buffer sits in the west channel,
80 um from its only load, and could be placed by the gate instead. Later
stages that add clock buffers (the balance on the global routes, the ECO's
delay stages) are not held to the check.
