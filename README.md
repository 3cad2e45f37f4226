# skye-fec

skye-fec is the staircase FEC decoder tile of a low-power data-center optical DSP. Rows of 256 bits arrive at one per cycle of a 1.125 GHz clock and form 256-row blocks, and each block is decoded in a window of up to eight blocks with a triple-error-correcting BCH(512) component code over GF(2^10), so one 65,536-bit block enters and leaves every 256 cycles (288 Gb/s coded). The tile is built in ASAP7 as a top `fec_top` and eight hardened copies of the partition `fec_part`, each holding two 256x128 data SRAMs and one 128x64 syndrome register file (24 macros in all).

![Third routed top: its units in the spine and channels, with the eight partition outlines](runs/pictures/fec_top_run3_units.png)

The tile is **not signed off**. The partition is signed off on the frozen outline (partition run 7, `SIGNOFF PASS`, `runs/fec_part_frozen_outline.rst`). The last top that went through a complete `signoff run` is top run 2 (`SIGNOFF FAIL`, 23 checks pass, `runs/fec_top_second_route.rst`); its databases were lost with a machine replacement, and its figures stand as recorded. The third top run (`runs/fec_top_third_route.rst`, stage scripts of commit 5c6240d with the route stage of abfd367) carries the rebuilt clock trunk, the AXI clock from the port, the AXI balance on the global routes and the grid fixes. It routed without a violation, and its `signoff run` does not pass: setup -14.9 ps, hold -52 ps, slew, clock-pin slew and port skew, while grid and ir pass on the final stage rebuilt with the trunk buffers' supply pins connected (top drop 13.73 mV, 1.96%; flat 2.45% at 1.25 times the virus load). The RTL was frozen at 8a6601a and changed once since, for the throughput fix of commit e32028a (design review, DR-19).

## Targets and results

Each row names the run and commit that gave its figure; records are in `runs/`. `bash .ci/run` with an empty HOME on a clean checkout of commit 4b5f55a passed `make test` in 17.2 minutes on an otherwise idle machine.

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
| top sign-off | SIGNOFF PASS | run 3: FAIL, 22 checks pass; macros and drc clean (only their old pending rows failed), routing, lvs, power, sdc, constrained, exceptions pass; slack, electrical, clocks, grid, ir, crossings, record fail (run 2: 23 checks pass) | `runs/fec_top_second_route.rst`, `runs/fec_top_third_route.rst` |
| top outline | 179,924 um2 | 599.872 x 299.936 um, channels 8.0 um and 10.708 um at the south and north edges | top run 3, `make top-check` |
| core clock, flat timing at SS, every mode | 889 ps, 0 ps slack | run 3: setup -106 ps func and capture (sign-off on the partition views: -14.9 ps); hold -90.7 ps func FF, -132.8 ps shift FF (run 2: -139 ps, -470 ps capture) | top run 3 with partition run 7, `flow/check/flat_timing.sh` |
| core clock insertion, flat (SS) | at most 600 ps | 607.3 ps (run 2: 777 ps); `axil_clk` 456.6 ps against 715 ps | same |
| clock skew, flat | 100 ps | `clk` 202 ps, `axil_clk` 58.9 ps (run 2: 578 ps, 324 ps) | same |
| top IR drop at the bumps, virus load | 2.0% share | 13.73 mV, 1.96% (run 2: 15.7 / 16.3 mV away from the edge rows, whose rails had no via), an overestimate (see Open) | top run 3, final stage rebuilt, `signoff run --only grid,power,ir` |
| flat static IR at 1.25 times the virus load | 3% per rail | VDD 14.90 mV (2.13%), VSS 17.16 mV (2.45%) | top run 3 with partition run 7, `flow/check/ir_table.py` |
| top power, virus load (TT) | | 380.5 mW, of which 353.8 mW in the partitions | same |
| hold buffers at the top | | run 3: 3,424 (run 2: 4,543) | top run 3 hold stage |
| SLVT share of instances | at most 35% | 28.0% flat (partition 29.3%, top 13.3%) | top run 2, `flow/check/slvt.py` |
| scan shift through every chain, final netlists | every chain | 4 partition chains and 16 top chains pass | top run 2 with partition run 6, `tests/scan/run.sh` |
| at-speed capture with the divider ending shift at 0 and 1 (DR-11) | same AXI clock edges | 12 of 12 runs pass; the negative run fails | top run 2 with partition run 6, `tests/scan/atspeed.sh` |
| four-state simulation after reset | no unknown control output | passes at both levels | top run 2, `tests/xsim/run.sh` |
| memory BIST on the final netlist | passes | passes | partition run 7 (`gatesim`) |
| mutants caught (all, control) | 85%, 70% | top 28 of 30, 19 of 20 (the three survivors are argued equivalent in `runs/fec_top_third_route.rst`); partition 87%, 75% | `signoff run signoff/fec_top.toml --only lock,design,bench,coverage,mutants,rtl` at commit 2a7f693 (rtl not run: no top layout); partition run 7 |
| coverage (lines, branches) | 90%, 90% | top 99.9%, 99.4%; partition 100%, 99.5% | same run; partition run 7 |

## Closed and open

Closed:
- specification, ports and registers, design review table and integration notes (`doc/`);
- bit-accurate reference model with its self-check, and the generated test cases (`model/`, `tests/cases/`);
- full-size RTL of both levels with `CHIEN_P` = 64, and the twelve-run top-level testbench, which passes on RTL and on both levels' netlists;
- the throughput fix: 256.00 cycles per block on eight seeds, with its own review row (DR-19) and a check in `make signoff`;
- the frozen outlines of both levels, derived in the specification;
- the partition's sign-off on the frozen outline, with its clock insertion inside its 250 ps share;
- hand-off views of the partition (`make handoff-part`), with their checks and a negative run.

Open (each in `signoff/pending` with its figure):
- the top's sign-off (run 3): setup -14.9 ps at the crossbar's farthest reach, hold -28 ps (func FF) and -52 ps (shift FF), 215 pins over the slew limit, 273 ps of clock-pin slew at the clock stop line's last stage, `clk` port skew 92 ps against 44.5 ps, and grid and ir on the trunk buffers' supply pins;
- flat through the hierarchy: setup -106 ps, hold -133 ps, `clk` insertion 607 ps against 600 ps and skew 202 ps against 100 ps; the flat IR, scan, at-speed and four-state runs were not repeated on run 3;
- the partition's timing views for the top come from the flow's extraction, which leaves out via resistance; views from sign-off's extraction read clock-to-output 36 to 68 ps longer at SS, so the top's timing at the partition pins is optimistic until the abstract is written from sign-off's extraction (the flat timing check already reads it);
- the locked SRAM powers are added to the SRAM models' own power, so the IR solves take 7.21 mW per 256x128 and 9.20 mW per 128x64 against the requirements' 4.0 and 3.0 mW, and every IR figure is an overestimate;
- the neighbour clock window (DR-16), which needs the top's hand-off views; the IR maps and region tables of run 3;
- a hold and setup ECO on the routed top was tried and abandoned (the incremental detailed route lost the existing wiring);
- the partition has 46,225 placed cells against the plan's estimate of 24,000 (specification, section Measured figures).

## Use

The test command, run by CI on every landing:

    make test

It runs the model's self-check and case check, `signoff run signoff/fec_top.toml --only lock,design,bench,mutants`, the partition flow through placement with its floorplan check and early sign-off, the top through placement on the partition's abstract with its floorplan check and early sign-off, and the two floorplan checks on bad copies, which must fail.

Other targets: `make bench`, `make cases`, `make part-gds`, `make top-gds`, and `make signoff`, which builds both levels from a clean checkout to GDS, runs `signoff run` on each and then the project's own checks (flat timing, clock insertion and skew through the hierarchy, SLVT share, flat IR table and maps, power of the second sustained run, scan shift and four-state simulations, and a negative run of each).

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
