Partition runs 9 and 10: clock entry buffer
===========================================

Flat timing of top run 10 missed hold at FF by up to 1.2 ps on eight paths
inside partitions 1, 2, 5 and 6 that the partition alone meets (+3.8 ps in
partition run 8). Their launch and capture clocks part at the partition
pin: the port net of ``clk`` fed two buffers of the partition's tree
(``clkbuf_0_clk`` and the first delay buffer of the register branch), and
the top's quarter-point buffer drives it over 148 um of M6. Flat timing
gives reconvergence credit only up to the last common pin, the top
buffer's output, so the whole line to the pin counts early on the launch
path and late on the capture path::

  181.1 ^ part_clk_left/Y (BUFx24_ASAP7_75t_SL)           launch, early
  227.8 ^ u_part1/clkbuf_0_clk/A (BUFx16f_ASAP7_75t_SL)   46.7 ps of wire
  206.9 ^ part_clk_left/Y (BUFx24_ASAP7_75t_SL)           capture, late
  258.8 ^ u_part1/delaybuf_12_clk/A (BUFx16f_ASAP7_75t_SL) 51.8 ps of wire
  -25.8   clock reconvergence pessimism
   -1.2   slack (VIOLATED)

Both runs were built with ``make part-gds PART_THREADS=8`` in a clean
checkout, signed off with ``signoff run signoff/fec_part.toml -j 8`` as
the first steps of ``make signoff``, and their views written with
``make part-abstract`` from sign-off's extraction.

Entry buffer (run 9, commit 1e94b7f)
------------------------------------

After the tree is built and the SRAM clocks are hung on it, one BUFx16f in
SLVT under the ``clk`` pin takes every load of the port net, so the common
point of all the partition's clock paths moves below the pin. A probe of
the clock tree stage on run 8's placement read 191.4 ps of minimum latency
against 193.8 ps without it, since the port's driver then sees one input
instead of the wire to two. The view's ``clk`` pin falls from 10.74 to
3.06 fF (the wire inside the partition from 6.07 to 0.75 fF).

The lighter pin changes the slew that the top gives the partition pins,
which the routed views take on ``clk``. With the new pin capacitance in a
copy of the views, top run 10's routed trunk on sign-off's extraction gives
a mean of 77.9 ps at SS (63.0 to 88.1 ps over the eight pins), 71.8 ps at TT
and 69.2 ps at FF, against 133.5 ps at SS with the old pin (111.3 to
153.6 ps). ``PART_CLOCK_SLEWS`` takes the new means (commit 4d4a2a5).

Run 9 signed off on everything but ``electrical``: ``SIGNOFF FAIL fec_part
(not signed off): 28 passed; failed: electrical``. 27 pins were over the
320 ps slew limit at every corner, on the 69 loads of ``xi_flip_column[5]``
behind ``place2049`` (BUFx10) and on the flip queues' inputs::

  fail slew/func/SS: 27 pins over; worst u_xi_in/_6876_/A 0.3484 ns (at most 0.32)

The global-route stage had brought that pin to 255.9 ps on its estimate,
exactly the 20% margin's target, and sign-off's extraction read 36% more.
Run 4 had seen 18% on a 99-load net, from which the margin came.

Slew margin (run 10, commit 1731f8f)
------------------------------------

The global-route stage repairs slew with a 35% margin. It found 52
violations on its estimate and inserted 73 buffers in 48 nets (run 9: 8
violations, 8 buffers). Only the global-route stage and the later ones
ran again (grt 374 s, detailed route 3,079 s, 0 violations). Sign-off:
``SIGNOFF PASS fec_part: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the worst slew at 272.2 ps
(``u_xi_in/_4619_/A1``) and ``record`` passing on the figures of run 8.

==============================  ==============  ==============  ==============
Figure                          run 8           run 9           run 10
==============================  ==============  ==============  ==============
setup slack, worst mode (SS)    +14.2 ps        +12.8 ps        +10.1 ps
hold slack (FF)                 +3.8 ps         +2.5 ps         +2.6 ps
worst slew (SS, limit 320 ps)   301 ps          348.4 ps        272.2 ps
clock latency (SS)              229.4 ps        233.3 ps        232.2 ps
clock skew                      47.5 ps         46.2 ps         47.4 ps
port skew                                       14.8 ps         15.0 ps
power, virus load (TT)          44.24 mW        44.25 mW        44.26 mW
IR drop, worst rail             0.292%          0.292%          0.292%
placed cells / cell area        46,284 /        46,259 /        46,323 /
                                6,426 um2       6,424.4 um2     6,437.5 um2
view clk pin                    10.74 fF        3.09 fF         3.06 fF
view clock tree path (SS)       179.5 to        not used        195.8 to
                                237.2 ps                        253.4 ps
==============================  ==============  ==============  ==============

The views of run 10 carry the entry buffer in their clock tree paths (about
16 ps more than run 8's at their slew), while the top's line to the pin
loses most of its load. Whether the eight hold paths then pass flat is
known only once a top is built on these views; none has been yet, and
partition hold alone (+2.6 ps) is 1.2 ps below run 8's.
