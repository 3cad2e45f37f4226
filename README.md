# skye-fec

skye-fec is the staircase FEC decoder tile of a low-power data-center optical DSP. Rows of 256 bits arrive at one per cycle of a 1.125 GHz clock and form 256-row blocks, and each block is decoded in a window of up to eight blocks with a triple-error-correcting BCH(512) component code over GF(2^10), so one 65,536-bit block enters and leaves every 256 cycles (288 Gb/s coded). The tile is built in ASAP7 as a top `fec_top` and eight hardened copies of the partition `fec_part`, each holding two 256x128 data SRAMs and one 128x64 syndrome register file (24 macros in all).

![Second routed top: the spine and channels between the eight partitions, M2 to M7](runs/pictures/fec_top_route2.png)

The design is **not signed off**. Both levels have been taken to GDS and through a complete `signoff run`, and the project's own checks have run on the result (`runs/fec_part_first_route.rst`, `runs/fec_top_first_route.rst`). The partition is signed off (`SIGNOFF PASS`, run 6); the first routed top fails on slack, electrical, clocks, IR, DRC and the levels check, with the causes and fixes in its record. The second top run (`runs/fec_top_second_route.rst`, stage scripts of commit 428a673) carries those fixes: it is routed to GDS, and its `signoff run` (recorded in `runs/signoff.csv`) passes 23 checks; macros fails (the top was built on the partition's run-2 LEF) and electrical, slack, ir, clocks and drc stay open with their figures in `signoff/pending`. The RTL is ready to freeze at commit 8a6601a (unchanged since; later commits change the bench, the flow, the configurations and the records).

## Targets and results

Figures of the first rows come from `make test` on a clean checkout of commit `ab2901b`. The sign-off figures come from the runs named in each row, whose records are in `runs/`; each names the commit of its stage scripts. `bash .ci/run` with an empty HOME on a clean checkout of commit f6b8650 passed (`make test`) in 24 minutes, over the 20-minute aim, while a top routing run shared the machine.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput under the power-virus load | at most 256 cycles per block | 256 cycles per block, decoder busy 99.9%, 255 decodes per block interval | `signoff run signoff/fec_top.toml --only lock,design,bench` |
| saturating run (nearly every decode accepted) | 256 cycles per block, port occupancy at most 75% | passes | same run, `+test=saturate` |
| partition sign-off | SIGNOFF PASS | run 6 (stage scripts of commit d0721dd): **SIGNOFF PASS**, 27 checks pass | runs/fec_part_first_route.rst |
| partition setup at SS / hold at FF | 0 ps | +9.6 ps / +7.5 ps | partition run 6 |
| partition clock latency and skew (SS) | share of 250 ps; 100 ps | 265 ps; 63.6 ps | partition run 6 |
| partition IR drop, virus load | 0.4% share | 0.291% | partition run 6 |
| partition power, virus load (TT) | | 43.8 mW | partition run 6 |
| partition DRC, LVS, routing, electrical | clean | clean (worst slew 276 ps against 320 ps); the kit has no antenna rules | partition run 6 |
| instances per partition (plan's estimate 24,000; limit 48,000) | | 46,700 placed cells and 1,942 taps | partition run 6 |
| top sign-off | SIGNOFF PASS | run 1 (layout of commit 258955e): FAIL, 24 checks pass; slack, electrical, clocks, ir, drc, levels, record fail. Run 2 (commit 428a673): FAIL, 23 checks pass; macros fails; electrical, slack, ir, clocks, drc open | runs/fec_top_first_route.rst, runs/fec_top_second_route.rst |
| core clock, flat timing at SS, every mode | 889 ps, 0 ps slack | top run 2: setup -139 ps func, -470 ps capture (reset into clock gate enables); hold -32 ps at FF func, -84 ps shift (top run 1: -1,986 ps setup) | top run 2 with partition run 6, `flow/check/flat_timing.sh` |
| core clock insertion, flat (SS) | at most 600 ps | 777 ps: 456 to 497 ps to the partitions' clock roots, 161 to 279 ps inside (top run 1: 885 ps) | same |
| clock skew, flat | 100 ps | `clk` 578 ps, `axil_clk` 324 ps | same |
| flat static IR at 1.25 times the virus load | 3% per rail | 104.7% VDD, 118.4% VSS on the spine's first and last rows, whose outer rails have no via; elsewhere the top alone reads 11.8 / 14.2 mV at the 99th percentile (1.7% / 2.0%) and the partition 2.54 mV | top run 2, `flow/check/ir_table.py` |
| power, virus load | | top 376.7 mW in run 2 (run 1: 382.0 mW, saturating run 380.9 mW); partition 43.8 mW (saturating run 41.8 mW, its IR also passes) | top run 1; partition run 6 |
| SLVT share of instances | at most 35% | 28.0% flat (partition 29.3%, top 13.3%) | top run 2, `flow/check/slvt.py` |
| scan shift through every chain, final netlists | every chain | 4 partition chains and 16 top chains pass | top run 2 with partition run 6, `tests/scan/run.sh` |
| four-state simulation after reset | no unknown control output | passes at both levels | `tests/xsim/run.sh` |
| memory BIST on the final netlist | passes | passes (`gatesim`, bist run from four starts) | partition run 6, top run 1 |
| partition utilization at the start | 54% | 54% from synthesis | `make part-floorplan` |
| top channels | at most 12 um | 8.0 um between partitions and at the west and east edges, 11.3 um at the south and north edges | `make top-check` |
| mutants caught (all, control) | 85%, 70% | top 28 of 30, 18 of 20; partition 87%, 80% | top run 1; partition run 6 |
| coverage (lines, branches) | 90%, 90% | top 99.9%, 99.3%; partition 100%, 99.5% | same |

## Closed and open

Closed:
- specification, ports and registers, design review table and integration notes (`doc/`);
- bit-accurate reference model with its self-check, and the generated test cases (`model/`, `tests/cases/`);
- full-size RTL of both levels with `CHIEN_P` = 64, and the twelve-run top-level testbench, which passes on RTL and on both levels' netlists;
- SDC by mode, synthesis, floorplan, power grid, scan swap and stitching, placement, clock trees, routing, fill and GDS at both levels, with a complete `signoff run` of each and the project's own checks (`make signoff`).

Open (each in `signoff/pending` with its figure):
- top: the spine's edge rows without rail vias, the clock trunk (insertion 777 ps flat against 600 ps), flat clock skew, the AXI clock's port skew and slew, reset paths in the capture and shift modes, hold into the crossbar's scan inputs, and a top built on the partition's final abstract (the second run used run 2's);
- the sustained runs read 256.06 to 256.24 cycles per block on seeds other than 1;
- two mutants of all modules and two of control logic survive the top's bench;
- the partition has 46,700 placed cells against the plan's estimate of 24,000 (see the specification, section Measured figures);
- the IR split between the levels (design review, DR-17) and the neighbour clock window (DR-16).

## Use

The test command, run by CI on every landing:

    make test

It runs the model's self-check and case check, `signoff run signoff/fec_top.toml --only lock,design,bench,mutants`, the partition flow through placement with its floorplan check and early sign-off, the top through placement on the partition's abstract with its floorplan check and early sign-off, and the two floorplan checks on bad copies, which must fail.

Other targets: `make bench`, `make cases`, `make part-gds`, `make top-gds`, and `make signoff`, which builds both levels from a clean checkout to GDS, runs `signoff run` on each and then the project's own checks (flat timing, clock insertion and skew through the hierarchy, SLVT share, flat IR table and maps, power of the second sustained run, scan shift and four-state simulations, and a negative run of each).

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
