Partition: first clock tree, routing and sign-off run
======================================================

The partition went from placement through the clock tree, global and
detailed routing, fill and GDS, and ``signoff run signoff/fec_part.toml``
read the result. All figures in this record are from that run (run 1 below)
unless a later run is named. Run 1 was built from the RTL of commit
6b51e89 with the stage scripts of commit 22cf9a6 as they stood before its
two changes (a 6 ps hold margin at global routing and 0.288 um port pins),
and signed off at commit 6323d20.

Ready inputs
------------

After the first clock tree, ``xo_ready`` and ``egr_ready`` missed their
560 ps input budget by 26 to 46 ps on 112 endpoints. Each ready passed
through the message selection in ``fec_corr`` or the beat sequencer in
``fec_egress`` (up to ten levels) before reaching about 60 registers.

.. code-block:: text

   560.0  869.6 ^ input external delay
    32.7  903.9 ^ hold6054/Y (BUFx2_ASAP7_75t_R)
   ...
    38.4 1157.5 v u_corr/_4460_/Y (OA211x2_ASAP7_75t_SL)
                 -45.7   slack (VIOLATED)

Both outputs now have a skid register, and the ready input drives only the
output register and the skid. With the ready held high the ports move in
the same cycles as before, and the bench passes unchanged.

Clock tree
----------

The SRAM clock pins leave the clock net before the tree is built and come
back on new buffers beside each pin, fed from the net that feeds the nearest
register leaf. The tree builder would otherwise clock them on a macro tree
of their own. The tree has five buffer levels on M4 to M6.

The first hold repair ran with ``-allow_setup_violations`` and a 12 ps margin.
It put two or three hold buffers on each ready input ahead of the fan-out,
which cost 60 ps of setup there. Without that option and with a 6 ps margin,
the hold buffers went to the short branches:

=================================  ==============  ==============
After the clock tree (SS / FF)     margin 12, any  margin 6, safe
=================================  ==============  ==============
setup WNS                          -43.1 ps        +1.7 ps
hold WNS                           0               +5.9 ps
=================================  ==============  ==============

Routing
-------

Global routing had no overflow (M2 49%, M3 42%, M4 19%, M5 10%, M6 1%) and
setup +4.6 ps, hold +6.0 ps on its parasitics. Detailed routing took 44 min
on 6 threads and ended with no violation. The flow's own extraction after
fill read setup +26.3 ps and hold -30.3 ps at FF (337 endpoints, on scan
paths between gated branches of the egress).

A hold repair on the routed database, with only the changed nets routed
again, was tried. It needed 12 buffers, but the incremental detailed route
started from a database without the signal wires (the router saw 60,000 M2
shapes instead of several hundred thousand) and reported 1,566,441
violations after its first pass. It was stopped and is not in the flow. The
second run (below) gives hold a 25 ps margin at global route instead.

Sign-off, run 1
---------------

``SIGNOFF FAIL``, 19 checks passed. Timing passed in every mode and corner:

==============================  ==========
Figure                          run 1
==============================  ==========
setup slack, func SS            +10.2 ps
hold slack, func FF             +1.4 ps
clock latency (SS)              268 ps
clock skew                      50.6 ps
port skew                       15.3 ps
power, virus load (TT)          43.9 mW
IR drop, VDD / VSS              0.445% / 0.442%
placed cells                    46,235
utilization                     58.1%
wire length                     268,485 um
==============================  ==========

The failures and what followed:

- ``routing``, ``lvs`` and ``drc``: 16 port pins on M5 reached 18 nm into
  the core, where the M5 straps end, and shorted to VSS. The pins are now
  0.192 um long, which leaves 55 nm to the strap ends (run 2).
- ``gatesim``: the top's assertions and the bench judged outputs before the
  random start state had been reset. Fixed in the RTL and bench (8a6601a);
  the partition netlists then passed the workload run from all four starts.
- ``electrical``: 46 to 60 input pins in ``u_col_syn`` over the 320 ps slew
  limit (worst 339 ps at SS, 354 ps at FF). Open.
- ``ir``: 0.445% against the partition's 0.4% share, at the syndrome SRAM.
  Open.
- ``mutants``: the partition's own bench ran only the workload, which caught
  47% and 65%. It now runs all twelve runs.
- ``rtl``: 321 of 6,300 registers, most of them in ``fec_corr``, were not
  matched to the RTL by the check's proof, and 24 SRAM address inputs
  differ. The netlists pass every bench run at gate level, so the cause is
  not yet known. Open.

Sign-off, run 2
---------------

Run 2 is run 1 with 0.192 um port pins and a 25 ps hold margin at global
routing, built from the stage scripts of commit 22cf9a6 and signed off at
commit 8a6601a (``SIGNOFF FAIL``, 24 checks passed). Detailed routing took
46 min and ended with no violation.

==============================  ==============  ==============
Figure                          run 1           run 2
==============================  ==============  ==============
setup slack, worst mode (SS)    +10.2 ps        -13.5 ps
hold slack (FF)                 +1.4 ps         +18.4 ps
clock latency (SS)              268 ps          260 ps
clock skew                      50.6 ps         42.2 ps
port skew                       15.3 ps         19.5 ps
power, virus load (TT)          43.9 mW         44.5 mW
IR drop, VDD                    0.445%          0.445%
placed cells                    46,235          52,928
utilization                     58.1%           61.0%
DRC markers judged              22              0
routing shorts                  16              0
slew over the limit (SS)        46 pins         0
mutants (all, control)          47%, 65%        87%, 80%
coverage (lines, branches)      96.3%, 91.3%    100%, 99.5%
==============================  ==============  ==============

Routing, LVS, DRC, electrical, rtl, mutants and coverage now pass. What is
left:

- ``slack``: 19 endpoints miss setup in the functional and capture modes at
  SS by up to 13.5 ps, all from ``ing_row`` inputs to ``u_ingress/row_own``.
  The wider hold margin put hold buffers on those inputs, which run 1 did
  not have.
- ``ir``: 0.445% against 0.4%, unchanged, at the pins of the syndrome
  register file, whose 3.0 mW is the specification's estimate. The M5
  straps that reach its M4 supply bars need a finer pitch over it.
- ``gatesim``: the latency run failed on both netlists from three of four
  starts: the bench counted an ``out_valid`` of the random start state as a
  stall before the reset acted. The bench now counts stalls only after the
  power-up reset (c29bdd4), and the run passes on the synthesized netlist
  from seed 1; the other starts and the final netlist wait for the next
  full run.
- ``record``: ``runs/signoff.csv`` had no row for the partition yet.

The flow's own report after fill still reads fast-corner hold at -32.8 ps
with both corners in one session, where sign-off, with one corner a
session, reads +18.4 ps. The -30.3 ps of run 1, which the hold repair on
the routed database was meant to clear, was the same effect, so that repair
was not needed.

Own checks on the run 2 netlist: ``tests/scan/run.sh`` passes (four chains
of 1,587 and 3 x 1,588 flops, each as traced in the netlist, flushed from
zeros, ones, a random and an unknown start). The chain list that it
compares with was written again from the clock tree database, because a
later rebuild of the early stages in the same folder had replaced the scan
stage's list. ``tests/xsim/run.sh`` passes (12 control outputs known for 600
cycles after reset, 16 counters read).

Sign-off, run 3
---------------

Run 3 signed off the same layout as run 2 at commit c29bdd4, with
``--record``, which wrote ``runs/signoff.csv``. ``gatesim`` now passes
(24 of 24 items), and ``SIGNOFF FAIL`` stands on ``slack`` and ``ir``
alone, with the figures of run 2 (25 checks pass).

The routed database of run 2 stayed in the build folder after a rebuild
of the early stages had replaced the scan stage's chain list there a second
time. For the top's scan shift run on this layout, the partition's chain
list was written from its routed database (``flow/common/scan_list.tcl``,
which walks each chain forward from ``scan_in`` through buffers to the one
scan input that it reaches), so that check shows the chains end to end and
their polarity in the netlist, not agreement with the scan stage's order.

Sign-off, run 4
---------------

Run 4 is a new layout from the power grid on, in a fresh folder, from the
stage scripts of commit 50f6f67:

- the syndrome register file has its own M5 straps at 1.08 um (a fifth of
  the core pitch), joined to its M4 bars and to the M6 straps;
- hold is repaired at global routing with a 12 ps margin instead of 25,
  and setup is repaired once more after it.

Detailed routing took 43 minutes and ended with no violation. The stage
reports read setup +5.5 ps and hold +12.0 ps at global routing, and after
extraction, with both corners in one session, setup +28.5 ps and hold
-32.7 ps (the same misreading of fast-corner hold as in runs 1 and 2).

``SIGNOFF FAIL``, 24 checks pass; ``electrical`` fails, and ``slack`` and
``ir`` fail only because their rows in ``signoff/pending`` now have
nothing to hold.

==============================  ==============  ==============
Figure                          run 2           run 4
==============================  ==============  ==============
setup slack, worst mode (SS)    -13.5 ps        +9.6 ps
hold slack (FF)                 +18.4 ps        +6.4 ps
clock latency (SS)              260 ps          265 ps
clock skew                      42.2 ps         64.5 ps
power, virus load (TT)          44.5 mW         43.8 mW
IR drop, VDD / VSS              0.445%          0.290% / 0.291%
placed cells                    52,928          46,694
utilization                     61.0%           58.3%
wire length                     not kept        267,708 um
DRC markers judged              0               0
slew over the limit (SS)        0               76 pins
mutants (all, control)          87%, 80%        87%, 80%
coverage (lines, branches)      100%, 99.5%     100%, 99.5%
==============================  ==============  ==============

The worst drop moved from the register file's pins to the north edge
(2.03 mV at the output buffers), and the register file itself no longer
leads. The slew misses are the loads of one net in ``u_col_syn``, a 99-load
net driven by a BUFx10 from placement repair (``u_col_syn/place2246``):
379 ps at SS against 320 ps, a net that the stage's estimate kept under the
limit. Run 1 had the same kind of miss there (46 pins), run 2 none.

Own checks on the run 4 netlist: ``tests/scan/run.sh build/fec_part/final.v``
passes with the scan stage's own chain list (four chains of 1,587 and
3 x 1,588 flops, as traced, flushed from every start).

Sign-off, runs 5 and 6
----------------------

Run 5 repeats run 4 from global routing on, with the slew repair there at
a 20% margin (stage scripts of the commit that records this section). The
repair found 7 nets over the tightened limit and added 7 buffers; detailed
routing took 40 minutes and ended with no violation. ``SIGNOFF FAIL`` on
one item only: the ``fec_part:electrical`` row in ``signoff/pending`` had
nothing left to hold (26 checks pass). Run 6 signed off the same layout
with that row removed and with ``--record``.

==============================  ==============  ==============
Figure                          run 4           run 5
==============================  ==============  ==============
setup slack, worst mode (SS)    +9.6 ps         +9.6 ps
hold slack (FF)                 +6.4 ps         +7.5 ps
worst slew (SS, limit 320 ps)   379 ps          276 ps
clock latency (SS)              265 ps          265 ps
clock skew                      64.5 ps         63.6 ps
port skew                       not kept        22.9 ps
power, virus load (TT)          43.8 mW         43.8 mW
IR drop, VDD / VSS              0.290% / 0.291% 0.291%
placed cells                    46,694          46,700
utilization                     58.3%           58.3%
wire length                     267,708 um      267,771 um
DRC markers judged              0               0
mutants (all, control)          87%, 80%        87%, 80%
coverage (lines, branches)      100%, 99.5%     100%, 99.5%
==============================  ==============  ==============

Run 6: ``SIGNOFF PASS``, 27 checks pass (frozen, antenna, rebuilt, levels,
goals, faults and record have nothing to judge at this level). The
figures are those of run 5 above.
