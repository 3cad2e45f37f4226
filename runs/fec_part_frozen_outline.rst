Partition run 7: frozen outline and SLVT clock tree
===================================================

Run 7 rebuilt the partition from synthesis to GDS on the frozen RTL with
the outline held at 139.968 x 118.260 um (specification, section Sizes),
and ``signoff run signoff/fec_part.toml --record`` read the result. The
stage scripts are those of commit f7b1df7, built with ``make part-gds``
and ``make part-abstract PART_ABSTRACT_SOURCE=final`` at eight threads.
The stages took 53 minutes, 37 of them in detailed routing.

Outline
-------

The floorplan script takes the outline as fixed numbers and reports the
utilization it starts at, 54.34% on the frozen RTL's synthesis (45,644
cells). Run 6 had sized the outline from the same synthesis at 54%, so the
die grows from 139.536 to 139.968 um in width, one grid step of 0.432 um.

Clock tree
----------

The partition's share of the ``clk`` insertion is 250 ps, and run 6 read
265 ps with LVT buffers. The tree builder now takes SLVT buffers (root
BUFx16f, leaves BUFx4 to BUFx12f), whose stages at SS are shorter. At the
clock tree stage the placement estimate barely moved (264.7 ps to the
register nearest the mean, against 264.7 ps before), since that estimate
carries the platform's M5 wire RC. On the extracted layout sign-off reads
230.5 ps.

Hand-off to the top
-------------------

The top is built on this run's abstract: the LEF and one timing view per
corner, each written in a session of its own from the routed and extracted
database with the SDC's driver left out. The slow view gives 80.7 ps
(``min_clock_tree_path``) and 185.2 ps (``max_clock_tree_path``) from the
``clk`` pin.

Results
-------

``SIGNOFF PASS fec_part: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. A first run without ``--record`` failed
on ``record`` alone, whose item named the bench's egress latency (120
cycles, recorded as 45 before the throughput fix); the second run renewed
the figures in ``runs/signoff.csv``.

==============================  ==============  ==============
Figure                          run 6           run 7
==============================  ==============  ==============
outline (um)                    139.536 x       139.968 x
                                118.260         118.260
setup slack, worst mode (SS)    +9.6 ps         +14.3 ps
hold slack (FF)                 +7.5 ps         +6.8 ps
worst slew (SS, limit 320 ps)   276 ps          288 ps
clock latency (SS)              265 ps          230.5 ps
clock skew                      63.6 ps         47.4 ps
port skew                       22.9 ps         17.6 ps
power, virus load (TT)          43.8 mW         44.2 mW
IR drop, VDD / VSS              0.291%          0.288% (2.02 mV)
placed cells                    46,700          46,225
utilization                     58.3%           58.1%
wire length                     267,771 um      266,387 um
DRC markers judged              0               0
mutants (all, control)          87%, 80%        87%, 75%
coverage (lines, branches)      100%, 99.5%     100%, 99.5%
==============================  ==============  ==============

The control mutants fall from 80% to 75% against a limit of 70%, with the
RTL unchanged. The partition's sample is drawn through the top-level bench,
which changed for the throughput fix and the held-issue phase of the slides
run, and the survivors were not examined in this run.

The IR figure includes each SRAM at its Liberty power plus the
configuration's 4.0 or 3.0 mW, since sign-off adds the configured power to
the model's (``macro_power_mw`` 23.6 mW for the three SRAMs, against the
11.0 mW that the requirements give). The drop is therefore an
overestimate.

Partition run 8: macro clocks on the registers' arrival
=======================================================

Flat through the hierarchy, top run 4 read a ``clk`` skew of 123 ps at SS,
bounded below by the partition's register file and SRAM clocks at 503 ps,
about 100 ps ahead of its registers: the tree builder hangs each macro clock
pin on a leaf of its own, and a leaf under a shallower branch clocked one
SRAM 60 ps ahead. The clock tree stage of commit d99d4f2 gives each macro
clock buffer BUFx4 delay stages (SLVT) until its pin meets the registers'
mean within 12 ps on the placement estimate. At the clock tree stage of
run 8 the low data SRAM took four stages, from 185.8 to 249.6 ps against
the registers' 246.0 ps; the high data SRAM and the register file's two
clocks were already at 257 to 261 ps.

Run 8 rebuilt the partition from the clock tree stage with ``make
part-gds`` at eight threads (global route 248 s, detailed route 2,103 s,
no violation), ``signoff run signoff/fec_part.toml`` read it, and ``make
part-abstract PART_ABSTRACT_SOURCE=final
PART_ABSTRACT_SPEF=build/signoff/fec_part/parasitics`` wrote the views for
the top from sign-off's extraction. The slow view's clock tree paths are now
164.9 ps (``min_clock_tree_path``) and 221.3 ps (``max_clock_tree_path``).
On sign-off's extraction at SS, every clock pin of the partition, registers
and macros, lies within 180.3 to 261.7 ps of the ``clk`` pin.

``SIGNOFF PASS fec_part: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with ``record`` passing against run 7's recorded
figures, which were not renewed.

==============================  ==============  ==============
Figure                          run 7           run 8
==============================  ==============  ==============
setup slack, worst mode (SS)    +14.3 ps        +14.2 ps
hold slack (FF)                 +6.8 ps         +3.8 ps
clock latency (SS)              230.5 ps        229.4 ps
clock skew                      47.4 ps         47.5 ps
port skew                       17.6 ps         15.2 ps
clock-pin slew (TT)             32.9 ps         31.6 ps
power, virus load (TT)          44.23 mW        44.24 mW
IR drop                         0.288%          0.292% (2.04 mV)
cell area                       6,421.6 um2     6,425.7 um2
placed cells                    46,225          46,284
wire length                     266,387 um      266,680 um
mutants (all, control)          87%, 75%        87%, 75%
==============================  ==============  ==============

The sign-off command's clock latency and skew cover the registers, so they
barely move; the change shows at the macros and in the flat figures of the
top built on this run (top run 5).
