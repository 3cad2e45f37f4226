# skye-fec

skye-fec is the staircase FEC decoder tile of a low-power data-center optical DSP. Rows of 256 bits arrive at one per cycle of a 1.125 GHz clock and form 256-row blocks, and each block is decoded in a window of up to eight blocks with a triple-error-correcting BCH(512) component code over GF(2^10), so one 65,536-bit block enters and leaves every 256 cycles (288 Gb/s coded). The tile is built in ASAP7 as a top `fec_top` and eight hardened copies of the partition `fec_part`, each holding two 256x128 data SRAMs and one 128x64 syndrome register file (24 macros in all).

![Fourth routed top: its units in the spine and channels, with the eight partition outlines](runs/pictures/fec_top_run4_units.png)

The tile is **not signed off**. The partition is signed off on the frozen outline (partition run 7, `SIGNOFF PASS`, `runs/fec_part_frozen_outline.rst`). The latest top, top run 4 (`runs/fec_top_fourth_route.rst`, stage scripts of commit 952ee8d, on partition run 7), routes without a violation and passes 28 of the sign-off command's checks, clocks, crossings, drc, lvs, grid and ir among them; its recorded `signoff run` is `SIGNOFF OPEN` on slack (setup -29.9 ps at the crossbar's far reach, output hold -69.6 ps at `scan_out[1]`) and electrical (24 pins over the slew limit at SS). Flat through the hierarchy, setup misses by 48 ps, hold by 102 ps at `scan_out[1]`, the `clk` insertion is 626 ps against 600 ps and its skew 123 ps against 100 ps. The RTL was frozen at 8a6601a and changed once since, for the throughput fix of commit e32028a (design review, DR-19).

## Targets and results

Each row names the run and commit that gave its figure; records are in `runs/`. `bash .ci/run` with an empty HOME on a clean checkout of commit a1cd65e passed `make test` in 18.5 minutes, beside other runs.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput under the power-virus load | at most 256 cycles per block | 256.00 cycles per block on seeds 1 to 8 in the workload and saturating runs, decoder busy 99.9%, 255 decodes per block interval | `tests/throughput/run.sh` and the sign-off bench, commit e32028a |
| egress latency, stream without errors | stated | 120 cycles from the successor's last row (was 45 before the throughput fix) | latency run, commit e32028a |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass | partition run 7, commit f7b1df7 |
| partition setup at SS / hold at FF | 0 ps | +14.3 ps / +6.8 ps | partition run 7 |
| partition clock insertion and skew (SS) | share of 250 ps; 100 ps | 230.5 ps; 47.4 ps (run 6: 265 ps; 63.6 ps) | partition run 7 |
| partition IR drop, virus load | 0.4% share | 0.288% (2.02 mV), an overestimate (see Open) | partition run 7 |
| partition power, virus load (TT) | | 44.2 mW, of which 23.6 mW in the three SRAMs | partition run 7 |
| partition DRC, LVS, routing, electrical | clean | clean (worst slew 288 ps against 320 ps); the kit has no antenna rules | partition run 7 |
| partition outline | 16,553 um2 | 139.968 x 118.260 um, 54.3% utilization at the start | partition run 7 |
| instances per partition (plan's estimate 24,000; limit 48,000) | | 46,225 placed cells and 1,942 taps | partition run 7 |
| top sign-off | SIGNOFF PASS | run 4: OPEN, 28 checks pass (clocks, crossings, drc, lvs, routing, grid, ir, macros, power, sdc, constrained, exceptions among them), open: slack and electrical; figures recorded with `--record` (run 3: FAIL, 22 checks pass) | `runs/fec_top_fourth_route.rst`, commit 952ee8d |
| top outline | 179,924 um2 | 599.872 x 299.936 um, channels 8.0 um and 10.708 um at the south and north edges | top run 4, `make top-check` |
| core clock, flat timing at SS and FF, every mode | 889 ps, 0 ps slack | run 4: setup -48.1 ps func and capture (sign-off on the partition views: -29.9 ps); hold -60.5 ps func FF, -101.7 ps shift FF, both at `scan_out[1]`, other endpoints within -31 ps (run 3: -106 ps, -132.8 ps) | top run 4 with partition run 7, `flow/check/flat_timing.sh` |
| core clock insertion, flat (SS) | at most 600 ps | 626.4 ps at the clock stop line's last stage, 613.8 ps at the partitions' registers (run 3: 607.3 ps); `axil_clk` 506.6 ps against 715 ps | same |
| clock skew, flat | 100 ps | `clk` 123.1 ps at SS, 88.3 ps at FF; `axil_clk` 58.9 ps (run 3: 202 ps) | same |
| top IR drop at the bumps, virus load | 2.0% share | 12.87 mV, 1.84% (run 3: 13.73 mV), an overestimate (see Open) | top run 4, `signoff run` |
| flat static IR at 1.25 times the virus load | 3% per rail | VDD 14.90 mV (2.13%), VSS 16.08 mV (2.30%) | top run 4 with partition run 7, `flow/check/ir_maps.py`, maps in `runs/ir` |
| top power, virus load (TT) | | 380.4 mW, of which 353.8 mW in the partitions; saturating run 379.0 mW with the partitions at their virus power (partition alone: 44.20 and 42.10 mW); by unit in `runs/power` | top run 4 and partition run 7, `signoff run`, `flow/check/unit_power.py` |
| hold buffers at the top | | run 4: 5,339 at a 15 ps margin (run 3: 3,424 at 6 ps) | top run 4 hold stage |
| SLVT share of instances | at most 35% | 29.11% flat (partition 30.59%, top 12.73%) | top run 4 with partition run 7, `flow/check/slvt.py` |
| scan shift through every chain, final netlists | every chain | 4 partition chains and 16 top chains pass | top run 4 with partition run 7, `tests/scan/run.sh` |
| at-speed capture with the divider ending shift at 0 and 1 (DR-11) | same AXI clock edges | 3 patterns at 2 and 4 capture pulses pass either way | top run 4 with partition run 7, `tests/scan/atspeed.sh` |
| four-state simulation after reset | no unknown control output | passes at both levels | top run 4 with partition run 7, `tests/xsim/run.sh` |
| memory BIST on the final netlist | passes | passes | partition run 7 (`gatesim`) |
| hand-off views of both levels | every view | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode and the clock window, each with its MANIFEST; every view check passes and `make handoff-negative` fails each on its bad copy | `make handoff-top HANDOFF_TOP_RUN='top run 4'` on top run 4 and partition run 7, commit f80f7c3 |
| mutants caught (all, control) | 85%, 70% | top 28 of 30, 19 of 20 (the three survivors are argued equivalent in `runs/fec_top_third_route.rst`); partition 87%, 75% | top run 4 `signoff run`; partition run 7 |
| coverage (lines, branches) | 90%, 90% | top 99.9%, 99.4%; partition 100%, 99.5% | top run 4 `signoff run`; partition run 7 |

## Closed and open

Closed:
- specification, ports and registers, design review table and integration notes (`doc/`);
- bit-accurate reference model with its self-check, and the generated test cases (`model/`, `tests/cases/`);
- full-size RTL of both levels with `CHIEN_P` = 64, and the twelve-run top-level testbench, which passes on RTL and on both levels' netlists;
- the throughput fix: 256.00 cycles per block on eight seeds, with its own review row (DR-19) and a check in `make signoff`;
- the frozen outlines of both levels, derived in the specification;
- the partition's sign-off on the frozen outline, with its clock insertion inside its 250 ps share;
- hand-off views of the partition (`make handoff-part`), with their checks and a negative run;
- the partition's timing views for the top written from sign-off's extraction of the routed partition;
- at the top: clock-pin slew and port-register skew (`clocks` passes), crossings, drc, grid and IR (1.84% at the bumps, flat 2.30% at 1.25 times the virus load), scan shift, at-speed capture and four-state simulation on run 4's netlists.

Open (each in `signoff/pending` with its figure):
- the top's sign-off (run 4): setup -29.9 ps on 35 endpoints at the crossbar's far reach, where 348 ps of partition clock-to-output and about 660 ps of crossbar logic and wire share one cycle (the specification's remedy is another register stage in the top, an RTL change); hold -13 ps (func FF) and -31 ps (shift FF); output hold -69.6 ps at `scan_out[1]`, whose chain ends on an AXI register clocked about 180 ps ahead of the core mean; 24 pins over the slew limit at SS (42 at FF);
- the `clk` insertion limit, missed by three runs with different trunks (run 2: 777 ps, run 3: 607 ps, run 4: 626 ps); the best is 607 ps (run 3), limited by the trunk, which the router put on M4 and M5 instead of M6 and M7 (371 ps to the partition pins against the plan's 300 ps), and by the partition's own tree (242 ps with four balancing buffers);
- flat through the hierarchy: setup -48 ps, hold -102 ps at `scan_out[1]`, `clk` insertion 626 ps against 600 ps (the partitions' registers alone 614 ps: 372 ps of trunk and 242 ps of the partition's own tree) and skew 123 ps against 100 ps (the partition's register file and SRAM clocks 100 ps ahead of its registers);
- the partition clock tree change that balances its macro clocks (commit d99d4f2) is built only to routing in a scratch folder (all clock pins within 211 to 261 ps), so `make` now rebuilds the partition from its clock tree, and partition run 7 is not what the committed scripts produce;
- the timing ECO on the routed top (`make top-eco`) repairs hold and slew on sign-off's extraction, but its incremental detailed route did not end within 100 minutes at three threads in its one trial;
- the locked SRAM powers are added to the SRAM models' own power, so the IR solves take 7.21 mW per 256x128 and 9.20 mW per 128x64 against the requirements' 4.0 and 3.0 mW, and every IR figure is an overestimate;
- the partition has 46,225 placed cells against the plan's estimate of 24,000 (specification, section Measured figures);
- release 1.0: not made, since the tile is not signed off and no `make signoff` from a clean checkout was run on a release commit.

## Use

The test command, run by CI on every landing:

    make test

It runs the model's self-check and case check, `signoff run signoff/fec_top.toml --only lock,design,bench,mutants`, the partition flow through placement with its floorplan check and early sign-off, the top through placement on the partition's abstract with its floorplan check and early sign-off, and the two floorplan checks on bad copies, which must fail.

Other targets: `make bench`, `make cases`, `make part-gds`, `make top-gds`, `make top-eco` (the timing ECO on the routed top, outside `top-gds`), and `make signoff`, which builds both levels from a clean checkout to GDS, runs `signoff run` on each and then the project's own checks (flat timing, clock insertion and skew through the hierarchy, SLVT share, flat IR table and maps, power of the second sustained run, scan shift and four-state simulations, and a negative run of each).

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
