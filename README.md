# skye-fec

skye-fec is the staircase FEC decoder tile of a low-power data-center optical DSP. Rows of 256 bits arrive at one per cycle of a 1.125 GHz clock and form 256-row blocks, and each block is decoded in a window of up to eight blocks with a triple-error-correcting BCH(512) component code over GF(2^10), so one 65,536-bit block enters and leaves every 256 cycles (288 Gb/s coded). The tile is built in ASAP7 as a top `fec_top` and eight hardened copies of the partition `fec_part`, each holding two 256x128 data SRAMs and one 128x64 syndrome register file (24 macros in all).

![Eleventh routed top: its units in the spine and channels, with the eight partition outlines](runs/pictures/fec_top_run11_units.png)

The tile is **not signed off**, and release 1.0 is not made. Top run 11 (`runs/fec_top_eleventh_route.rst`) is `make signoff` in a clean checkout of commit 1731f8f: the partition signs off in it (partition run 10 with its clock entry buffer, `SIGNOFF PASS` with 29 checks, and again with `signoff run --release`), and the entry buffer closes flat hold, which top run 10 had missed by 1.2 ps on eight paths inside partitions: flat timing now reads hold +2.6 ps at FF in every mode, the partition's own figure. Two misses remain. The top's sign-off fails `electrical` on 28 scan enable pins of the egress lane registers at SS (worst 361.6 ps against 320 ps; 68 pins at FF, 385.0 ps), on nets that the ECO's slew repair did not split, since it runs with `scan_en` held constant by the functional mode; every other check passes, setup +12.1 ps at SS and hold +9.5 ps at FF among them. The ECO now repairs with `scan_en` free and splits such nets (commit 6089050), and on run 11's layout routed again with it `signoff run --only electrical` passes; the whole sign-off of that layout is still to run. Flat setup misses by 7.5 ps at SS on two ingress broadcast endpoints in the east partitions 3 and 7, which the top passes on the partition views at +39.1 ps: the slow view's setup arc at those inputs is 45.8 ps more generous than the routed partition flat, partly from the pins' clock slew (64.6 ps against the views' 77.9 ps). The best signed-off top is still run 10 (`runs/fec_top_tenth_route.rst`, `SIGNOFF PASS fec_top: 31 passed` on commit 2d767f8, built on partition run 8), whose flat hold misses by 1.2 ps. The RTL was frozen at 8a6601a and changed once since, for the throughput fix of commit e32028a (design review, DR-19).

## Targets and results

Each row names the run and commit that gave its figure; records are in `runs/`. `bash .ci/run` with an empty HOME on a clean checkout of commit 773e0ff passed in 24.2 minutes at the lowest CPU priority beside a top ECO at eleven threads and top run 11's sign-off run (the commits after it change only records, documents and `signoff/pending`); on commit f4e7c3a, where `make test` runs the flow's independent steps side by side and the top's placement reads the partition's slow view, passed in 23.6 minutes at the lowest CPU priority beside top run 11's hold repair at eleven threads (the function checks done at 13.5 minutes, the partition placement at 12.6, the top's early sign-off at 23.6); on commit 614a5a1 it passed in 28.5 minutes at the lowest CPU priority beside a top global routing at eleven threads; on commit 4178a23 it passed in 35.0 minutes beside partition run 10's detailed routing and sign-off and top run 10's own checks (commit bff0ff0: 38.1 minutes beside top run 10's sign-off run and netlist checks). `bash .ci/run` with an empty HOME on a clean checkout of commit 68d1e2b passed `make test` in 14.8 minutes alone on the machine; on commit ac7c151 it passed in 25.0 minutes beside top run 9's own checks, and on commit 983507a in 26.6 minutes beside top run 9's global routing and an ECO route; on commit 9941f78 it passed in 20.3 minutes at reduced CPU priority beside a top sign-off run, and on commit 1875e8f in 28.4 minutes at the lowest CPU priority beside a top sign-off run and a six-thread detailed route (commit 773fd1a: 26.1 minutes beside an eight-thread partition route).

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput under the power-virus load | at most 256 cycles per block | 256.00 cycles per block on seeds 1 to 8 in the workload and saturating runs, decoder busy 99.9%, 255 decodes per block interval | `tests/throughput/run.sh` and the sign-off bench, commit e32028a |
| egress latency, stream without errors | stated | 120 cycles from the successor's last row (was 45 before the throughput fix) | latency run, commit e32028a |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks pass, in run 10 with the clock entry buffer, and again with `signoff run --release` in top run 11's checkout (run 9: FAIL on `electrical` alone, 27 pins at up to 348.4 ps; run 8: PASS, 29 checks; run 7: 28) | partition run 10 (`runs/fec_part_clock_entry.rst`), commit 1731f8f; run 8 (`runs/fec_part_frozen_outline.rst`), commit d99d4f2, on which top run 10 is built |
| partition setup at SS / hold at FF | 0 ps | +10.1 ps / +2.6 ps (run 8: +14.2 ps / +3.8 ps) | partition runs 10 and 8 |
| partition clock insertion and skew (SS) | share of 250 ps; 100 ps | 232.2 ps; 47.4 ps (run 8: 229.4 ps; 47.5 ps, every register and macro clock pin within 180.3 to 261.7 ps of the `clk` pin; run 6: 265 ps; 63.6 ps) | partition runs 10 and 8 |
| partition IR drop, virus load | 0.4% share | 0.292% (2.04 mV) in runs 8 and 10, an overestimate (see Open) | partition runs 8 and 10 |
| partition power, virus load (TT) | | 44.26 mW (run 8: 44.24 mW, of which 23.6 mW in the three SRAMs; saturating run 42.07 mW) | partition runs 10 and 8 |
| partition DRC, LVS, routing, electrical | clean | clean (worst slew 272.2 ps against 320 ps at SS, run 8: 301 ps); the kit has no antenna rules | partition runs 10 and 8 |
| partition outline | 16,553 um2 | 139.968 x 118.260 um, 54.3% utilization at the start | partition runs 7 and 8 |
| instances per partition (plan's estimate 24,000; limit 48,000) | | 46,323 placed cells and 1,942 taps (run 8: 46,284) | partition runs 10 and 8 |
| top sign-off | SIGNOFF PASS | run 11 (`make signoff`, clean checkout of 1731f8f, on partition run 10): FAIL, 30 checks pass, failed `electrical` alone (28 scan enable pins over at SS, worst 361.6 ps; 68 at FF, 385.0 ps), setup +12.1 ps at SS, hold +9.5 ps at FF, port-register skew 40.3 ps, clock-pin slew 55.7 ps at TT, IR 1.80%, 380.92 mW, `drc`, `lvs` and `record` passing; run 10 with its SLVT stage: **SIGNOFF PASS**, 31 checks pass (commit 2d767f8); its first run: FAIL, 29 checks pass, failed only slack (its pending row covered nothing; removed) and record (setup moved to +10.1 ps; renewed with `--record`), every timing item met (setup +10.1 ps at SS, hold +9.1 ps at FF), clocks, drc, lvs, electrical and ir passing; then a whole run on the renewed record (commit 2d767f8): **SIGNOFF PASS**, 31 checks pass. Run 10 after its ECO alone: FAIL, 29 pass, failed clocks (port-register skew 46.3 ps against 44.45 ps), open slack (-15.2 ps at output ports). Run 9: FAIL, 28 checks pass, failed electrical (no item failed; the pending row covered nothing) and record (slack figures moved, renewed with `--record`), open slack (setup -10.3 ps at SS on 1 endpoint, hold +8.2 ps at FF). Run 4: OPEN, 28 checks pass (clocks, crossings, drc, lvs, routing, grid, ir, macros, power, sdc, constrained, exceptions among them), open: slack and electrical; figures recorded with `--record` (run 3: FAIL, 22 checks pass). Run 5: FAIL, 27 checks pass, failed drc (4 M6.W.3 markers on the trunk rule's double width) and record. Run 6: FAIL on the removed drc row alone (no marker), 26 checks pass, open slack (setup -13.6 ps at SS, hold -38.5 ps at FF) and electrical (9 pins, 451 ps). Run 7: OPEN, 28 checks pass, open slack (setup -28.5 ps at SS, hold -40.3 ps at FF) and electrical (4 pins at FF, 321.3 ps). Run 8 (`make signoff` in a clean checkout): FAIL, 28 checks pass, failed record (slack figures moved, renewed with `--record`), open slack (setup -51.9 ps at SS, hold -59.6 ps at FF) and electrical (33 pins at SS, 342.9 ps) | `runs/fec_top_eleventh_route.rst`, commit 1731f8f; `runs/fec_top_fourth_route.rst`, commit 952ee8d; `runs/fec_top_fifth_route.rst`, commit a5781aa; `runs/fec_top_sixth_route.rst`, commit 58a0df9; `runs/fec_top_seventh_route.rst`, commit 0e5b803; `runs/fec_top_eighth_route.rst`, commit 0ed6cbf; `runs/fec_top_ninth_route.rst`, commits 983507a to d4639d6; `runs/fec_top_tenth_route.rst`, commits 6f7982e to bff0ff0 |
| top outline | 179,924 um2 | 599.872 x 299.936 um, channels 8.0 um and 10.708 um at the south and north edges | top run 4, `make top-check` |
| core clock, flat timing at SS and FF, every mode | 889 ps, 0 ps slack | run 11 on partition run 10: hold **+2.6 ps** at FF in every mode (the partition's own figure), setup -7.5 ps at SS in func and capture on `u_part7` and `u_part3` `u_ingress/row_data[59]`, the ingress broadcast at the spine's east end; run 10 with the input margin in its SLVT stage (commit 390fc67): setup +4.3 ps func, +1.6 ps capture at SS, hold -1.2 ps at FF in every mode on eight endpoints inside partitions 1, 2, 5 and 6; with its first SLVT stage: setup -3.5 ps func, -6.2 ps capture (`out_ready` to `u_egress.egr_ready[1]`); after the ECO alone: setup -5.1 ps (crossbar heads), hold -1.2 ps; run 9: setup -20.5 ps func, -25.4 ps capture at SS (`out_ready` to `u_egress.block_sent`, the egress `egr_ready` registers, the crossbar clock gate at -11.3 ps), hold -14.8 ps func, -23.3 ps shift and capture at FF at the port `scan_out[1]`, AXI registers to -7.0 ps (shift), partition scan inputs to -1.2 ps; run 4: setup -48.1 ps func and capture (sign-off on the partition views: -29.9 ps); hold -60.5 ps func FF, -101.7 ps shift FF, both at `scan_out[1]`, other endpoints within -31 ps (run 3: -106 ps, -132.8 ps); run 5: setup -246.2 ps, hold -164.6 ps FF, from the east-west split of the trunk; run 6: setup -23.7 ps (func and capture SS), hold -38.5 ps (shift FF); run 7: setup -47.2 ps (func and capture SS, the crossbar's far reach), hold -5.9 ps func FF, -40.3 ps shift FF (both into `u_sched.tap_col[8]`), -6.6 ps capture FF; run 8: setup -68.0 ps (func and capture SS), hold -25.1 ps (func and capture FF), -59.6 ps (shift FF) | top run 4 with partition run 7, top runs 5 to 9 with partition run 8, `flow/check/flat_timing.sh` |
| core clock insertion, flat (SS) | at most 600 ps | run 11: **555.0 ps**, `axil_clk` 483.8 ps; run 10: **571.8 ps** (top registers 479.4 to 568.4 ps after the ECO's two balance stages), `axil_clk` 457.5 ps; run 9: 571.4 ps (partition pins 308.9 to 325.7 ps, own trees up to 245.7 ps), `axil_clk` 457.5 ps; run 8: 611.8 ps (partition pins 346.2 to 361.6 ps behind a balance stage, see Open); run 7: **563.4 ps** (partition pins 304.4 to 318.6 ps, own trees up to 244.8 ps); run 6: 563.9 ps (partition pins 301.5 to 308.9 ps, own trees up to 243.8 ps); run 4: 626.4 ps at the clock stop line's last stage, 613.8 ps at the partitions' registers (run 3: 607.3 ps, the best); run 5: 762.4 ps at the east partitions; `axil_clk` 506.6 ps (run 5: 453.4 ps) against 715 ps | same |
| clock skew, flat | 100 ps | `clk` run 11: **84.0 ps** at SS, **71.8 ps** at FF, `axil_clk` 56.5 ps; `clk` run 10: **92.4 ps** at SS, **87.0 ps** at FF (the ECO's balance on the routed extraction); run 9: 129.3 ps at SS, 112.3 ps at FF (top registers from 442.1 ps, partition registers to 571.4 ps; the partition pins routed about 45 ps later than the skew stage estimated); run 8: 138.0 ps at SS, 119.1 ps at FF; run 7: **85.7 ps** at SS, 85.0 ps at FF; run 6: 172.7 ps at SS, 123.7 ps at FF, from one register (467.4 to 563.9 ps without it); run 4: 123.1 ps at SS, 88.3 ps at FF (run 3: 202 ps; run 5: 356.3 ps); `axil_clk` 58.9 ps (run 5: 56.5 ps) | same |
| top IR drop at the bumps, virus load | 2.0% share | run 11: 1.62% VDD, 1.80% VSS (12.6 mV at the second trunk buffer); 12.87 mV, 1.84% in runs 4 and 5 (run 3: 13.73 mV); run 6: 1.60% VDD, 1.80% VSS; run 7: 1.60% VDD, 1.89% VSS (13.25 mV at the second trunk buffer); run 8: 1.57% VDD, 1.84% VSS (12.9 mV at the second trunk buffer); run 9: 1.58% VDD, 1.80% VSS (12.6 mV at the second trunk buffer); run 10: 1.80% worst (12.59 mV); an overestimate (see Open) | top runs 4 to 9, `signoff run` |
| flat static IR at 1.25 times the virus load | 3% per rail | run 11 with partition run 10: VDD 14.92 mV (2.13%), VSS 15.75 mV (2.25%); run 9: VDD 14.92 mV (2.13%), VSS 15.76 mV (2.25%); VDD 14.90 mV (2.13%), VSS 16.08 mV (2.30%), the same in run 5 with partition run 8; run 6: 14.92 mV (2.13%), 15.76 mV (2.25%); run 7: 14.92 mV (2.13%), 16.56 mV (2.37%) | top runs 4, 7 and 9 with partitions run 7 and 8, `flow/check/ir_table.py` and `flow/check/ir_maps.py`, maps in `runs/ir` |
| top power, virus load (TT) | | run 11: 380.92 mW, saturating run 379.77 mW (partition 44.26 and 42.09 mW); run 10: 380.76 mW, saturating run 379.6 mW; run 9: 380.8 mW; run 7: 380.8 mW; 380.4 mW (run 5: 380.8 mW), of which 353.8 mW in the partitions; saturating run 379.0 mW with the partitions at their virus power (partition alone: 44.20 and 42.10 mW); by unit in `runs/power` | top run 4 and partition run 7, `signoff run`, `flow/check/unit_power.py` |
| hold buffers at the top | | run 11: 4,565 at the hold stage and 93 in its ECO (65 in func, 28 in shift), 34,330 cells in all; run 10: 59 more in its ECO (24 in func, 35 in shift), 34,346 cells in all; run 9: 6,051 at the hold stage (3,561 insertions) and 250 in the ECO; run 8: 6,057; run 7: 5,732 at a 15 ps margin; run 6: 5,998; run 5: 4,387; run 4: 5,339 (run 3: 3,424 at 6 ps) | top runs 4 to 9, hold stage |
| SLVT share of instances | at most 35% | run 11: 28.98% flat; run 10 with its SLVT stage: 28.97% flat (after the ECO alone 28.95%); run 9: 29.00% flat (top 12.22%); run 8: 28.97% flat; run 7: 29.02% flat (top 12.26%); run 6: 28.96% flat (top 11.60%); run 5: 28.95% (partition 30.56%, top 11.50%); run 4: 29.11% | top run 5 with partition run 8, `flow/check/slvt.py` |
| scan shift through every chain, final netlists | every chain | 4 partition chains and 16 top chains pass | top run 11 with partition run 10, top runs 5 to 9 with partition run 8 (and run 4 with run 7), `tests/scan/run.sh` |
| at-speed capture with the divider ending shift at 0 and 1 (DR-11) | same AXI clock edges | 3 patterns at 2 and 4 capture pulses pass either way | top run 11 with partition run 10, top runs 5 to 9 with partition run 8 (and run 4 with run 7), `tests/scan/atspeed.sh` |
| four-state simulation after reset | no unknown control output | passes at both levels | top run 11 with partition run 10, top runs 5 to 9 with partition run 8 (and run 4 with run 7), `tests/xsim/run.sh` |
| memory BIST on the final netlist | passes | passes | partition runs 7 and 8 and top run 7 (`gatesim`) |
| hand-off views of both levels | every view | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode and the clock window, each with its MANIFEST; every view check passes and `make handoff-negative` fails each on its bad copy | `make handoff-top HANDOFF_TOP_RUN='top run 10'` on top run 10 and partition run 8, commit 390fc67, where the MANIFEST names sign-off's pass of that database (top run 7, stage scripts of commit 0e5b803; run 4 with partition run 7, commit f80f7c3) |
| mutants caught (all, control) | 85%, 70% | top 28 of 30, 19 of 20 (the three survivors are argued equivalent in `runs/fec_top_third_route.rst`); partition 87%, 75% | top runs 4 and 7 `signoff run`; partition run 7 |
| coverage (lines, branches) | 90%, 90% | top 99.9%, 99.4%; partition 100%, 99.5% | top runs 4 and 7 `signoff run`; partition run 7 |

## Closed and open

Closed:
- the top's sign-off: `SIGNOFF PASS` with 31 checks in top run 10 (commit 2d767f8), after the ECO's core balance on the routed extraction and the threshold-voltage stage;
- the `clk` skew limit flat through the hierarchy, 92.4 ps at SS and 87.0 ps at FF in top run 10;
- specification, ports and registers, design review table and integration notes (`doc/`);
- bit-accurate reference model with its self-check, and the generated test cases (`model/`, `tests/cases/`);
- full-size RTL of both levels with `CHIEN_P` = 64, and the twelve-run top-level testbench, which passes on RTL and on both levels' netlists;
- the throughput fix: 256.00 cycles per block on eight seeds, with its own review row (DR-19) and a check in `make signoff`;
- the frozen outlines of both levels, derived in the specification;
- the partition's sign-off on the frozen outline, with its clock insertion inside its 250 ps share, and (run 8) its SRAM and register file clocks on its registers' arrival;
- hand-off views of the partition (`make handoff-part`), with their checks and a negative run;
- the partition's timing views for the top written from sign-off's extraction of the routed partition;
- at the top: clock-pin slew and port-register skew (`clocks` passes), crossings, drc, grid and IR (1.89% at the bumps, flat 2.37% at 1.25 times the virus load in run 7), scan shift, at-speed capture and four-state simulation on the netlists of runs 4 to 7;
- every top scan chain ends on a core register (run 5), so `scan_out[1]` is no longer fed from an AXI register;
- the `clk` insertion limit, met in top runs 6, 7 and 9 (571.4 ps flat at SS in run 9) and missed in run 8 (611.8 ps): 563.9 ps flat at SS in top run 6 (partition pins at 301.5 to 308.9 ps), with a root per side for the partitions' branch and the trunk's nets on their planned M6 and M7 routes; the trunk at the default width with double spacing leaves no DRC marker;
- the top's slew, capacitance and hold at sign-off: no pin over any limit and hold +8.2 ps at FF in every mode in top run 9, including the scan chains' AXI-to-core steps (run 8: -59.6 ps);
- the `clk` skew limit, met in top run 7 and missed in runs 8 and 9 (138.0 and 129.3 ps) and met again in run 10 (92.4 ps): 85.7 ps flat at SS in top run 7 (85.0 ps at FF), after the register that the tree builder had hung on a branch of its own took delay stages before routing; the slew limit at SS (no pin over in run 7) and the output ports' setup (+11.0 ps).

Open (each in `signoff/pending` with its figure):
- the top's `electrical` check in top run 11: 28 scan enable pins of the egress lane registers over the slew limit at SS (68 at FF), on nets such as `net4583` (one BUFx24 to 84 loads) that the ECO's slew repair left whole, since it runs with `scan_en` held constant by the functional mode, and that its route from the guides then made slower (275.4 to 354.7 ps);
- the fix for that `electrical` miss, landed in the ECO (commit 6089050: `repair_design` again with `scan_en` free, then slow nets of 16 or more loads split behind new buffers): run through its route on top run 11's layout, it split seven scan enable nets and the threshold-voltage stage's new slew check, on an extraction that equals sign-off's, read +24.9 ps of slack at SS and +10.4 ps at FF, and `signoff run --only electrical` on that layout passes every item; the whole sign-off run and the own checks on it have not run yet;
- flat timing through the hierarchy, top run 11: hold passes (+2.6 ps at FF), setup misses by 7.5 ps at SS on two ingress broadcast endpoints in partitions 3 and 7, where the slow view's setup arc is 45.8 ps more generous than the routed partition flat (126.8 against 81.0 ps), partly from the pins' lower clock slew (64.6 against 77.9 ps);
- the partition views' clock slew is a fixed figure per corner (77.9 ps at SS with the entry buffer's pin, measured on top run 10's trunk); top run 11, which uses the views, reads a mean of 69.1 ps at SS over its eight pins (61.4 to 76.4 ps);
- the locked SRAM powers are added to the SRAM models' own power, so the IR solves take 7.21 mW per 256x128 and 9.20 mW per 128x64 against the requirements' 4.0 and 3.0 mW, and every IR figure is an overestimate;
- the partition has 46,284 placed cells against the plan's estimate of 24,000 (specification, section Measured figures);
- release 1.0: not made. Top run 11 was the release candidate, `make signoff` in a clean checkout of commit 1731f8f over two working sessions (the top flow's stages took 6 h 20 min at eleven threads: global routing 62 min, hold repair 101, detailed routing 93, the ECO 95); its top sign-off fails `electrical` and flat setup misses by 7.5 ps, so `signoff run --release` was run on the partition alone (`SIGNOFF PASS`). A run of the top on a fix takes the top flow and its sign-off again, about seven and a half hours, longer than what was left of this session.

## Use

The test command, run by CI on every landing:

    make test

It runs the model's self-check and case check, `signoff run signoff/fec_top.toml --only lock,design,bench,mutants`, the partition flow through placement with its floorplan check and early sign-off, the top through placement on the partition's abstract with its floorplan check and early sign-off, and the two floorplan checks on bad copies, which must fail.

Other targets: `make bench`, `make cases`, `make part-gds`, `make top-gds`, `make top-eco` (the timing ECO on the routed top: slew, clock delay stages for early registers and setup at SS, hold at FF, on the extraction of the routed layout, then detailed routing again; part of `top-gds` since commit 983507a, as its route came out clean on top run 8), `make top-vt` (the threshold-voltage stage after the ECO: SLVT flavours for the cells of setup paths under 5 ps, the launching register and its own skew stages where those are SLVT already, and the clock gates of port registers near the port skew limit, then a hold check at FF and a slew check at SS and FF with `scan_en` free, on an extraction that equals sign-off's; part of `top-gds` since commit bff0ff0), and `make signoff`, which builds both levels from a clean checkout to GDS, runs `signoff run` on each and then the project's own checks (flat timing, clock insertion and skew through the hierarchy, SLVT share, flat IR table and maps, power of the second sustained run, scan shift and four-state simulations, and a negative run of each).

`make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode) with a MANIFEST into `build/handoff`, from the layouts in `build/fec_part` and `build/fec_top` (Integration notes, section Hand-off views).

Tools: the project's sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with NumPy.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` package and wrappers, `part/` partition, `top/` top level, `macros/` behavioural models of the two SRAM macros |
| `tb/` | top-level testbench |
| `model/` | Python reference model and case generator |
| `tests/` | generated cases, unit tests, the BIST fault test, floorplan check inputs |
| `flow/` | ORFS configurations, own Tcl stages and SDC for both levels |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, ports and registers, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
