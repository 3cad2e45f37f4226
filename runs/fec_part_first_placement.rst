Partition placement: port paths and the scan enable
===================================================

The first placement of the partition RTL missed setup at the slow corner by
19.6 ps after repair, with clocks still ideal. The worst paths were of two
kinds.

.. code-block:: text

   560.0  560.0 ^ input external delay
    55.6  615.6 ^ egr_ready (in)
   ...
                 -19.6   slack (VIOLATED)

   u_keyeq/d_q[4][2]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  813.41  820.22   -6.81 (VIOLATED)
        1   10.26   66.74   57.74  157.26 ^ output518/Y (BUFx2_ASAP7_75t_L)
                   66.77    0.81  158.08 ^ xo_row[0] (out)
                                   -6.08   slack (VIOLATED)

The crossbar outputs keep 150 ps inside the partition, and the BUFx2 port
buffer took 58 ps of it into the 10 fF load. Output ports now get BUFx4f
buffers, and inputs keep BUFx2.

The flow leaves ``scan_en`` free so that shift paths get hold repair, but it
timed ``scan_en`` with the full 560 ps input budget at 889 ps. Its tree to
6,248 scan enables and 22 clock-gate test enables takes about 260 ps, which
left a few picoseconds short at hundreds of flops and kept repair busy on a
net that switches only in shift at 8.0 ns. In the flow, ``scan_en`` and
``test_mode`` now come without an input delay. The sign-off modes are
unchanged (``scan_en`` is held by case analysis in func and capture, and
keeps the 560 ps budget at 8.0 ns in shift).

``egr_ready`` and ``xo_ready`` still reach registers through logic in the
partition instead of straight into a boundary register, so their paths use
part of the top's budget. These paths met after the change, but only by
11 ps.

======================  ============  ============
Figure (slow corner)    Before        After
======================  ============  ============
setup WNS (ps)          -19.6         0 (worst +10.9)
setup TNS (ps)          -1,562        0
hold WNS, fast (ps)     -1.8          -0.5
scan flops              6,248         6,258
SLVT share              31.2%         31.3%
utilization             56.4%         56.3%
======================  ============  ============

The RTL moved between the two runs (ten more scan flops), so the figures
are not a pure comparison of the flow change. Clocks are ideal in both, so
hold at the fast corner is only indicative until the clock tree is built.
