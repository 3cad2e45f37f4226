# skye-fec

skye-fec is the staircase FEC decoder tile of a low-power data-center optical DSP. Rows of 256 bits arrive at one per cycle of a 1.125 GHz clock and form 256-row blocks, and each block is decoded in a window of up to eight blocks with a triple-error-correcting BCH(512) component code over GF(2^10), so one 65,536-bit block enters and leaves every 256 cycles (288 Gb/s coded). The tile is built in ASAP7 as a top `fec_top` and eight hardened copies of the partition `fec_part`, each holding two 256x128 data SRAMs and one 128x64 syndrome register file (24 macros in all).

![Top level after placement (make top-place): eight partitions in two rows about the spine](runs/pictures/fec_top_place.png)

The design is **not signed off**. The partition is routed to GDS and has had two full `signoff run` passes (the second: 24 checks pass; setup -13.5 ps on 19 ingress endpoints, IR 0.445% against its 0.4% share, and one bench run at gate level fail, see `signoff/pending`). The top has its clock trees, global routing and hold repair; its detailed routing, GDS and sign-off run had not finished when these results were written. The RTL is ready to freeze at commit c29bdd4.

## Targets and results

Figures of the first rows come from `make test` on a clean checkout of commit `ab2901b`, except the CHIEN_P = 32 trial, which the specification's section Measured figures describes. The sign-off figures come from the runs named in each row, whose records are in `runs/`. `make test` on a clean checkout of commit 7136ff9 passed in 24.4 minutes (over the 20-minute aim) while other runs shared the machine.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 889 ps | partition placed: WNS 0 ps (worst +11.1 ps); top placed: WNS +2.1 ps; ideal clocks, no routing | `make part-place`, `make top-place`; runs/fec_part_first_placement.rst, runs/fec_top_place.rst |
| hold at FF, 8 ps uncertainty | 0 ps | partition -0.5 ps with ideal clocks; not yet repaired | runs/fec_part_first_placement.rst |
| throughput under the power-virus load | at most 256 cycles per block | 256 cycles per block, decoder busy 99.9%, 255 decodes per block interval | `signoff run signoff/fec_top.toml --only lock,design,bench` |
| saturating run (nearly every decode accepted) | 256 cycles per block, port occupancy at most 75% | passes | same run, `+test=saturate` |
| instances per partition (plan's estimate 24,000; limit 48,000) | | 43,356 placed cells and 1,942 taps | `make part-place` |
| top's own instances (estimate 16,000; limit 32,000) | | 25,967 placed cells | `make top-place` |
| SLVT share | at most 35% | partition 31.3% after placement (36.8% at synthesis) | `make part-place` |
| partition utilization at the start | 54% | 54% from synthesis; 56.4% after placement | `make part-floorplan` |
| top channels | at most 12 um | 8.0 um between partitions and at the west and east edges, 11.3 um at the south and north edges | `make top-check` |
| partition sign-off, run 2 (commit 8a6601a) | SIGNOFF PASS | FAIL: 24 checks pass; slack -13.5 ps, IR 0.445% (limit 0.4%), gatesim (latency run, bench fixed after), record | runs/fec_part_first_route.rst |
| partition clock latency and skew (SS) | share of 250 ps; 100 ps | 260 ps; 42 ps | same run |
| partition DRC, LVS, routing, antenna | clean | clean; the kit has no antenna rules | same run |
| core clock insertion, flat (SS) | at most 600 ps | about 750 ps mean register arrival at the top's clock tree stage; not yet measured flat | runs/fec_top_first_route.rst |
| top sign-off, flat timing, flat IR, top scan and four-state runs | see the specification | not run: top detailed routing unfinished | |
| mutants caught (all, control) | 85%, 70% | top 28 of 30, 18 of 20; partition 87%, 80% | `make mutants`; partition run 2 |
| coverage (lines, branches) | 90%, 90% | top 99.9%, 99.3%; partition 100%, 99.5% | same |

## Closed and open

Closed:
- specification, ports and registers, design review table and integration notes (`doc/`);
- bit-accurate reference model with its self-check, and the generated test cases (`model/`, `tests/cases/`);
- full-size RTL of both levels with `CHIEN_P` = 64, and the twelve-run top-level testbench, which passes on RTL;
- SDC by mode, synthesis, floorplan, power grid, scan swap and stitching, and placement at both levels, with the floorplan checks and the early sign-off run of each level.

Open:
- two mutants of all modules and two of control logic survive the top's bench; the ones left change no port in any reachable case, as the mutant run's notes give;
- the sustained runs read 256.06 to 256.24 cycles per block on seeds other than 1 (see `signoff/pending`);
- the top's detailed routing, GDS and `signoff run`, then flat timing, the flat clock check, the flat IR table and the top's scan shift and four-state runs (`make signoff` runs them all);
- partition setup (-13.5 ps), partition IR (0.445%) and core clock insertion (about 750 ps), see `signoff/pending`;
- the partition is about 75% over the plan's instance estimate at every accepted `CHIEN_P` (see the specification, section Measured figures);
- the IR split between the levels is still unproven (design review, DR-17).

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
