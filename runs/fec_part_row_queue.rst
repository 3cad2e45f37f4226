Partition run 11: eight-entry row-part queue
============================================

Partition run 11 is the first layout of the partition RTL of commit
f6cc26b: the row-part queue of the syndrome memory holds eight entries, and
from five waiting, column words and row parts take the register file's read
port ahead of issue reads (design review, DR-20). It is ``make
signoff-part`` in a clean checkout of commit 06c6cf5 (no partition RTL or
flow change after f6cc26b), with the build folder empty at the start and
the flow at eight threads: the partition flow to GDS, ``signoff run
signoff/fec_part.toml -j 8``, and the timing views from sign-off's
extraction, one corner a session. No stage script changed since partition
run 10 (``runs/fec_part_clock_entry.rst``).

Stages
------

==============  ========  ===================================================
stage           time (s)  result
==============  ========  ===================================================
synthesis       141       46,426 cells
floorplan       14
power grid      46
scan            33        4 chains
placement       438
clock tree      172
global route    333       setup +5.7 ps at SS, hold +11.8 ps at FF (estimate)
detailed route  3,069     0 violations
final           59        GDS by KLayout
views           49        SS, TT and FF, one session each
==============  ========  ===================================================

The final stage's own report, with both corners in one session, reads hold
-26.2 ps at FF; sign-off's sessions of one corner each read +6.4 ps (the
same gap as in earlier runs), and only sign-off's figure is used.

Sign-off
--------

The first ``signoff run`` gave ``SIGNOFF FAIL fec_part (not signed off):
28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
levels, faults``. Every check but ``record`` passed; ``record`` failed on
three figures that the larger queue and its control moved beyond 2% of
run 8's record::

  fail cell_area_um2: 6565.9, recorded as 6421.6 (within 128)
  fail timed_endpoints: 40959, recorded as 40011 (within 800)
  fail wire_length_um: 2.7178e+05, recorded as 2.6639e+05 (within 5.33e+03)

A second whole run in the same checkout, ``signoff run
signoff/fec_part.toml -j 8 --record``, wrote the new figures to
``runs/signoff.csv`` and gave ``SIGNOFF PASS fec_part: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, with every
figure equal to the first run's. The timing views were written from the
first run's extraction.

A third whole run on the renewed record, ``signoff run
signoff/fec_part.toml -j 2 --out build/signoff/fec_part_confirm`` in the
same checkout beside the top's global routing, gave ``SIGNOFF PASS
fec_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with ``record`` passing on all 20 figures.

==============================  ==============  ==============
Figure                          run 10          run 11
==============================  ==============  ==============
setup slack, worst mode (SS)    +10.1 ps        +11.4 ps
hold slack (FF)                 +2.6 ps         +6.4 ps
worst slew (limit 320 ps)       272.2 ps (SS)   285.4 ps (SS),
                                                300.3 ps (FF)
clock latency (SS)              232.2 ps        230.4 ps
clock skew                      47.4 ps         30.1 ps
port-register skew (SS)         15.0 ps         12.9 ps
clock pin slew (TT)                             30.8 ps
power, virus load (TT)          44.26 mW        44.75 mW, of which
                                                23.62 mW in the
                                                SRAMs
IR drop, worst rail             0.292%          0.336% (VSS,
                                                2.35 mV)
placed cells / cell area        46,323 /        47,438 /
                                6,437.5 um2     6,565.9 um2
timed endpoints                 40,011 (run 8)  40,959
wire length                     266,387 um      271,777 um
                                (run 8)
gate-level bench (gatesim)      passes          24 of 24 items
coverage (lines, branches)      100%, 99.5%     100%, 99.49%
mutants (all, control)          87%, 75%        86.7%, 80.0%
==============================  ==============  ==============

The worst IR point moved to a leaf clock buffer of the ingress row
registers at the north edge (VSS, 2.35 mV at 100.4, 116.4 um), still
inside the 0.4% share. The partition's mutant survivors on sign-off's
bench are eight: 2 (``u_issue.upper_q``), 4 (``live[6]`` stuck at 1), 11
(``u_egress.next_slot[2]``), 23 (``u_corr.skid_tag``), 94
(``u_chien.done`` into ``u_corr.own_tag``), 100 (``u_corr.message_ptr``),
102 (``u_issue`` slot pick) and 104 (``u_chien.held_fail``); none is
argued equivalent here, and they want better tests.

On the final netlist alone, ``tests/scan/run.sh build/fec_part/final.v``
shifted all four chains as traced in the netlist (1,628 flops in chain 3),
and ``tests/xsim/run.sh build/fec_part/final.v`` read the 12 control
outputs known from cycle 6 to 607 with 16 counters read; with
``--negative`` each fails on its bad copy (a cut and a swap in the chains;
``xi_ready`` register without reset).

Excerpts of its reports (verdict, worst setup and hold paths, worst IR
pins, congestion) are in ``runs/fec_part_run11_excerpts.txt``.

No top has yet been built on these views.
