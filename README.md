# skye-fec

skye-fec is the staircase FEC decoder tile of a low-power data-center optical DSP. Rows of 256 bits arrive at one per cycle of a 1.125 GHz clock and form 256-row blocks, and each block is decoded in a window of up to eight blocks with a triple-error-correcting BCH(512) component code over GF(2^10), so one 65,536-bit block enters and leaves every 256 cycles (288 Gb/s coded). The tile is built in ASAP7 as a top `fec_top` and eight hardened copies of the partition `fec_part`, each holding two 256x128 data SRAMs and one 128x64 syndrome register file (24 macros in all).

![Top level after placement (make top-place): eight partitions in two rows about the spine](runs/pictures/fec_top_place.png)

The design is **not signed off**. The RTL, testbench and reference model are complete at full size, and both levels are placed. Clock trees, routing, GDS and the full sign-off run come next.

## Targets and results

Every figure below comes from `make test` on a clean checkout of commit `ab2901b` (29.4 minutes on 15 cores, over the 20-minute aim, of which the mutants take 14), except the CHIEN_P = 32 trial, which the specification's section Measured figures describes. The run records are in `runs/`.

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
| insertion delay, skew, IR drop, DRC, LVS | see the specification | not run yet | |
| mutants caught (all, control) | 85%, 70% | 26 of 30 (87%), 14 of 20 (70%) | `make mutants` |

## Closed and open

Closed:
- specification, ports and registers, design review table and integration notes (`doc/`);
- bit-accurate reference model with its self-check, and the generated test cases (`model/`, `tests/cases/`);
- full-size RTL of both levels with `CHIEN_P` = 64, and the twelve-run top-level testbench, which passes on RTL;
- SDC by mode, synthesis, floorplan, power grid, scan swap and stitching, and placement at both levels, with the floorplan checks and the early sign-off run of each level.

Open:
- four mutants of all modules and six of control logic survive the bench (they are listed in the mutant run's report) and want better tests;
- the sustained runs read 256.06 to 256.24 cycles per block on seeds other than 1 (see `signoff/pending`);
- clock trees, routing, antenna repair, fill, GDS, abstracts from the routed partition, and the full `signoff run` at both levels;
- flat timing, clock insertion, IR drop at the bump sites, scan shift and four-state simulations, and the gate-level BIST run;
- the partition is about 75% over the plan's instance estimate at every accepted `CHIEN_P` (see the specification, section Measured figures);
- the IR split between the levels is still unproven (design review, DR-17).

## Use

The test command, run by CI on every landing:

    make test

It runs the model's self-check and case check, `signoff run signoff/fec_top.toml --only lock,design,bench,mutants`, the partition flow through placement with its floorplan check and early sign-off, the top through placement on the partition's abstract with its floorplan check and early sign-off, and the two floorplan checks on bad copies, which must fail.

Other targets: `make bench`, `make cases`, `make part-place`, `make part-abstract`, `make top-place`.

Tools: the project's sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, KLayout (pictures only) and Python 3.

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
