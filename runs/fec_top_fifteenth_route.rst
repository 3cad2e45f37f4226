Top run 15 on the mended flow, and partition run 12
===================================================

Top run 15 is the first top laid out on the flow of commits aeb0d1b to
98bd257: each mode read on its own constraints in every top session, hold
repaired at SS as well as FF in the ECO, leaf buffers for register clock
pins over 55 ps at SS in the ECO and for stray clock sinks in the clock
tree stage, checks of slew, clock pin slew and hold at FF, SS and TT in the
threshold-voltage stage, and GDS rules by content stamps. It runs on
partition run 12, which is partition run 11's flow laid out again on a new
machine whose build folder started empty.

Partition run 12
----------------

``make part-gds PART_THREADS=8`` in a checkout of commit 98bd257 (the
partition's RTL, stage scripts and constraints are those of commit 06c6cf5;
only the GDS rule of ``flow/part.mk`` changed since), with an empty build
folder:

==============  ========  ===================================================
stage           time (s)  result
==============  ========  ===================================================
synthesis       128       46,426 cells
floorplan       19
power grid      43
scan            27        4 chains
placement       434
clock tree      177
global route    443
detailed route  2,653     0 violations
final           58        then GDS by KLayout
==============  ========  ===================================================

``signoff run signoff/fec_part.toml -j 8 --only timing --out
build/signoff/fec_part_views`` (6.6 min) gave the extraction for the timing
views, which ``make part-abstract PART_ABSTRACT_SOURCE=final
PART_ABSTRACT_SPEF=build/signoff/fec_part_views/parasitics PART_THREADS=8``
wrote one corner a session; its three SPEF files equal those of the whole
run below but for their date line. The whole run, ``signoff run
signoff/fec_part.toml -j 4`` beside the top's first stages (34 min), gave::

  SIGNOFF PASS fec_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals partition run 11's: setup +11.4 ps at SS,
hold +6.4 ps at FF, 47,438 placed cells, 6,565.9 um2 of cell area,
40,959 timed endpoints, 271,777 um of wire, 44.75 mW under the virus load
at TT and 0.336% of IR drop (VSS). The GDS that it judged,
``build/fec_part/final.gds``, has the SHA-256 ``5cf72ca6...a624b428a``, and
the top's GDS takes that file.

``make handoff-part HANDOFF_PART_RUN='partition run 12' HANDOFF_THREADS=3``
at commit 3cbdce4 wrote the partition's hand-off views (GDS, LEF, netlist,
SPEF and Liberty at SS, TT and FF, one corner a session, SDC per mode) with
their MANIFEST, which names the sign-off run's PASS and a clean checkout;
``make handoff-negative`` then saw every hand-off check fail on its bad
input ("hand-off checks fail on every bad input").

Top run 15
----------

``make top-gds TOP_THREADS=11`` in the same checkout at commit c547f7b
(which changed documents and a comment only), with the top's build folder
empty:

==============  ========  ===================================================
stage           time (s)  result
==============  ========  ===================================================
synthesis       58
floorplan       9
power grid      194
scan            59
placement       200
clock tree      213       8 stray leaf buffers in front of 11 sinks
                          (``u_sched.tap_nz[35]``, ``u_sched.tap_col[8]``,
                          ``u_axil.u_r_gate.gate_spine`` among them); clock
                          sink check: 6,563 pins, worst 40.8 ps at SS
                          (estimate), farthest 43.2 um; setup -31.6 ps on
                          ``u_egress.out_stall``
global route    2,857     no overflow (22 extra iterations); 1,048 buffers
                          in 959 nets for slew and length; setup -145.7 ps
                          in func, from the AXI read word
                          (``u_axil.read_word[1]``), unrepaired
skew            234       core balance one stage (``clk_delay_skew_0``, top
                          registers 482.5 ps against the partitions'
                          495.0 ps); AXI balance down to four delay stages
                          (AXI registers 475.3 ps); setup -97.2 ps
setup           138       worst slack +20.0 ps, the repair's margin
                          (``u_part3/ing_data[183]``); 28,298 cells,
                          5,580.4 um2
hold            3,498     two nets kept from repair (``_00166_``,
                          ``u_clk_rst.divider``); modes in the order func,
                          capture, shift, each read alone: 2,883, 1 and 42
                          hold buffers; func ended at -344.0 ps on
                          ``u_clk_rst.reset_edges[1]`` (the clock stop
                          count, which the ECO delays on its own branches),
                          capture and shift at the 15 ps margin; one
                          inverter between the divider and the AXI clock
                          mux; 34,590 cells, 6,039.3 um2
detailed route  4,571     0 violations (16,919, 3,553 and 3,010 after the
                          first three iterations, then 176, 5 and 0)
==============  ========  ===================================================

ECO stage, design and fast steps
--------------------------------

The ECO stage started at the end of the route. Its design step at SS on
the extraction of the routed top split eight scan enable nets of 66 to 82
loads (257 to 275 ps at the worst load) and repaired 13 further slew and
capacitance nets; it took 40 hold buffers out of the cones of the AXI
clock divider and the clock stop count, copied the count's AND3 as
``eco_stop_count_gate`` and gave its two divider branches 32 and 31
delay stages at SS; it added no core balance stage and 40 clock delay
stages (the AXI register block's early registers and the eight event
counters, 530 to 555 ps against the latest 611.9 ps). No register clock
pin read over 55 ps at SS, so no clock leaf buffer was added. The setup
repair at SS (sizing and Vt swaps only) went from -43.4 ps on
``u_axil.cfg_decode_en`` to +7.1 ps, with 262 cells resized and 32 pin
swaps, three endpoints left under its 35 ps margin, the worst
``u_clk_rst.clock_stop``. The new hold repair at SS added 2 buffers in
func (worst +13.0 ps at ``u_sched.holdoff[4]/SI``) and 4 in shift (worst
+5.0 ps at ``u_clk_rst.u_core_sync.meta/SI``, a reset synchronizer's
first stage).

The fast step at FF split two more scan enable nets, brought the divider
branches to 38 stages each (+33.4 and +33.1 ps of hold at FF), and added
663 hold buffers in func (359 endpoints, worst +10.1 ps at
``u_ingress.pin_data[15]``) and 54 in shift (70 endpoints, worst +10.1 ps
at ``u_axil.aw_word[5]``), many more than top run 14's ECO (85 and 62):
the hold stage before it now reads func, capture and shift each on its
own constraints and placed 2,926 buffers in all against run 14's 3,582.
It then removed the wires of 35,014 nets and routed the whole top again
from its guides. That route, the threshold-voltage stage with its checks
at FF, SS and TT, the final stage and the GDS had not finished when this
record was written, and no sign-off run has been made on top run 15.
