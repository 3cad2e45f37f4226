# skye-fec

skye-fec is the staircase FEC decoder tile of a low-power data-center optical DSP. Rows of 256 bits arrive at one per cycle of a 1.125 GHz clock and form 256-row blocks, and each block is decoded in a window of up to eight blocks with a triple-error-correcting BCH(512) component code over GF(2^10), so one 65,536-bit block enters and leaves every 256 cycles (288 Gb/s coded). The tile is built in ASAP7 as a top `fec_top` and eight hardened copies of the partition `fec_part`, each holding two 256x128 data SRAMs and one 128x64 syndrome register file (24 macros in all).

![Top run 14: its units in the spine and channels, with the eight partition outlines](runs/pictures/fec_top_run14_units.png)

## Status

The tile is **not signed off**, and release 1.0 is not made.

Partition run 11 (`runs/fec_part_row_queue.rst`, `make signoff-part` in a clean checkout of commit 06c6cf5) is the partition of the current RTL: `SIGNOFF PASS fec_part: 29 passed`, `record` among them. The partition's RTL and stage scripts are unchanged since that commit; only the rule that writes its GDS changed (below). Partition run 12 (`runs/fec_top_fifteenth_route.rst`) is the same flow laid out again with an empty build folder at commit 98bd257: `SIGNOFF PASS fec_part: 29 passed`, every figure of its report equal to run 11's. Partition run 13 (`runs/fec_top_guard_and_leaves.rst`) is the same again on this machine at commit 102a7bd: `SIGNOFF PASS fec_part: 29 passed`, every figure equal; top run 16 is laid out on its views.

No top of the current RTL is signed off. The newest finished top layout is top run 15: `make signoff` on a clean checkout of commit 102a7bd builds it with the flow of commit c547f7b at eleven threads, on partition run 12's flow. Its sign-off fails on four checks, which `signoff/pending` lists with their figures (rows `fec_top:slack`, `fec_top:clocks`, `fec_top:ir`, `fec_top:record`, each to be removed once a layout passes it, since sign-off refuses a row under which nothing fails):

- `slack`: setup -135.3 ps at SS in func from `u_axil.read_word[3]` to `u_clk_rst.clock_stop`, 3 of 9,093 endpoints. The ECO's design step had left that endpoint at +7.1 ps; its fast step repairs hold in a session with the fast corner alone, which sees no SS setup, and put its buffers on that path;
- `clocks`: `u_egress.g_entry[0].row[2]` and `g_entry[1].row[2]` clocked 69.9 ps (SS), 59.2 ps (TT) and 54.0 ps (FF) from the port registers' mean against 44.45 ps. The clock tree stage had moved them, 47 um from their leaf buffer, behind a stray leaf fed from that leaf, one stage deeper than their neighbours. The report named three more `clocks` items, which were not read here;
- `ir`: 2.0027% (14.0 mV) on VSS against 2.0%, at `clk_trunk_1` at the spine's west end, 69 um from the nearest VSS bump column, where every top run since the fifth had its VSS worst (top run 11: 1.80%). What added the 1.4 mV since top run 11 is not traced, and nothing is mended for it;
- `record`: against top run 11's record, of the RTL before commit f6cc26b (cell area 6,119 against 5,991.8 um2, excepted endpoints, setup slack).

Top run 14's misses (hold from the reset ports in shift, hold at SS at `u_axil.s_axil_rdata[25]/SI`, clock pin slew at `u_sched.tap_nz[35]`, `levels`) were not among them.

The flow now mends the causes of the `slack` and `clocks` misses (commit 60ffaec), and checks both before sign-off:

- stray clock leaves: a far sink on a leaf net takes a leaf buffer fed from the net in front of its leaf's driver, at its leaf's depth (`flow/fec_top/cts.tcl`, commit 60ffaec). In two copies of the clock tree stage without its setup repair on this RTL's placed top, the two egress registers read +87.1 and +85.7 ps from the port registers' mean at SS on the stage's estimate without the change and +64.2 and +62.6 ps with it, next to their leaf's +60.7 ps (`runs/fec_top_guard_and_leaves.rst`). The estimate spreads the 788 port registers over about 160 ps where the routed top run 15 had only these two over the limit, so whether a routed top now meets it is not known;
- SS setup guards the ECO's hold repair at FF: the design step at SS writes every register endpoint's setup slack under 200 ps, and the fast step sets setup uncertainty at FF on those registers' clock pins so that the repair spends no more FF delay than 0.45 of the SS slack less 10 ps (`flow/fec_top/eco.tcl`, commit 60ffaec). It has run on the partition's floorplan database (an endpoint at +27.5 ps at SS ends at +7.9 ps of FF setup slack) and on top run 16's clock tree stage database (1,752 func and 323 capture endpoints guarded, no hold slack moved), not on a routed top, and no hold repair has run under it;
- the threshold-voltage stage's checks at FF, SS and TT also fail on negative setup in func or capture and on a core port register over 44.45 ps from the domain's mean clock arrival, and write every check before failing on all that missed (`flow/fec_top/vt.tcl`); `tests/vt/negative.sh` saw both fail on a bad copy of a top database, a clock tree stage on placement estimates, whose own input fails them too (the record gives the run).

Top run 16 (`make top-gds TOP_THREADS=11` at commit 60ffaec on partition run 13's views) showed a fifth fault, in the hold stage: its repair in func at FF stopped on the buffer limit (`RSZ-0060`, 6,301 buffers), since 4,140 endpoints lay under its 15 ps margin, 52.1 ns in all, most of them scan steps in the egress and crossbar and the ingress input registers; the stray-leaf change does not cause it (the clock tree stage's database with and without it needs the same on placement estimates). The hold repairs now may use the HB delay cells (`flow/fec_top/hold.tcl`); the stage, run again on the same database, ended with 4,213 `HB4xp67` cells in func and only the ECO's two clock stop count endpoints under its margin, at 32,572 cells and 6,013.7 um2 (top run 15: 34,590 and 6,039.3 um2). Detailed route on it had started when this was written (`runs/fec_top_guard_and_leaves.rst`).

None of these has gone through a whole top layout. This machine runs the flow at about half the speed of the ones before it (partition run 13, the same partition flow laid out here from an empty build folder, took 1.4 to 2.1 times partition run 12's stage times, detailed route 5,410 s against 2,653 s), so a top layout, about five hours before, did not fit in the time that the change had.

The patch stage (`flow/fec_top/patch.tcl`) is no longer part of `make top-gds` or CI; it stays in the tree as it ran, as `make top-patch` at commit 6e0745e, on top run 14's routed database, where its route of the touched nets did not complete. Top run 11 (`runs/fec_top_eleventh_route.rst`, commit 1731f8f, on partition run 10) is the newest top that has flat timing, flat IR, the SLVT share and scan and at-speed runs; it is of the RTL before commits f6cc26b, 6d76ab6 and 9ea1eaf, and failed `electrical` alone. Where a figure in the table below comes from it, the row says so.

## Targets and results

Each row names the run and commit that gave its figure; records are in `runs/`. `bash .ci/run` with an empty HOME and an empty environment (`env -i` with PATH alone) on a clean clone of commit 907b95e passed in 35.9 minutes on this machine, which runs the flow at about half the speed of the earlier ones, at the lowest CPU priority beside top run 16 and the partition's sign-off (commit c547f7b, on an earlier machine: 21.6 minutes); the commits after 907b95e change records and documents, and the top's hold stage script (commit 422eeda), which `make test` does not run (it takes the top to placement).

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput under the power-virus load | at most 256 cycles per block | 256.00 cycles per block on seeds 1 to 8 in the workload and saturating runs; decoder busy 99.91%, 255.1 decodes per block interval | `tests/throughput/run.sh`, commit 6196825; sign-off bench, commit e53f7bd |
| egress latency, stream without errors | stated | 120 cycles from the successor's last row | sign-off bench, commit e53f7bd |
| bench on RTL | every run passes | 15 of 15 items pass, every run but the workload from random power-up flop values; the latency run ends with the landing case, a flip whose write gives way to an own ingress row, which stops on the crossbar's check on the RTL of commit a824f9a | `make mutants`, commit e53f7bd |
| partition unit tests at `CHIEN_P` = 32, 64, 128 | every test passes | 8 tests at each width pass, among them `boundary` and `toggle`, which fail at 128 on the RTL of commit b89e36c; the syndrome memory's `priority` and `fullpop` pass, and fail on that RTL | `make unit`, commit 6d4b8b3 |
| mutants caught (all, control) | 85%, 70% | 28 of 30 (93.3%), 18 of 20 (90%), two more proved equivalent | `make mutants`, commit e53f7bd |
| coverage (lines, branches) | 90%, 90% | 100%, 99.52% | `make mutants`, commit e53f7bd |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks pass, `record` among them; partition run 12 the same, with every figure equal | partition run 11 (`runs/fec_part_row_queue.rst`), commit 06c6cf5; partition run 12 (`runs/fec_top_fifteenth_route.rst`), commit 98bd257 |
| partition setup at SS / hold at FF | 0 ps | +11.4 ps / +6.4 ps | partition run 11 |
| partition clock insertion and skew (SS) | share of 250 ps; 100 ps | 230.4 ps; 30.1 ps; port-register skew 12.9 ps | partition run 11 |
| partition IR drop, virus load | 0.4% share | 0.336% (VSS, 2.35 mV), an overestimate (see Open) | partition run 11 |
| partition power, virus load (TT) | | 44.75 mW, of which 23.62 mW in the three SRAMs | partition run 11 |
| partition DRC, LVS, routing, electrical | clean | clean; worst slew 300.3 ps at FF, 285.4 ps at SS, against 320 ps; the kit has no antenna rules | partition run 11 |
| partition outline | 16,553 um2 | 139.968 x 118.260 um, 58.9% utilization | partition run 11 |
| instances per partition | at most 72,000 without buffers and ties (48,000 planned; the plan's first estimate 24,000) | 42,283 without buffers and ties; 47,438 placed cells and 1,942 taps; 46,426 cells after synthesis | partition run 11, `signoff run` (`size`) |
| partition gate-level bench, coverage, mutants | every run; 90%, 90%; 85%, 70% | gatesim 24 of 24 items; lines 100%, branches 99.49%; mutants 86.7% (26 of 30), 80% (16 of 20) | partition run 11, `signoff run` |
| partition scan shift and four-state simulation, final netlist | every chain; no unknown control output from six cycles after the reset is sampled low | 4 chains shift as traced; 12 control outputs known from cycle 6 to 607; each check fails on its bad copy | partition run 11, `tests/scan/run.sh` and `tests/xsim/run.sh` with the partition netlist alone |
| top sign-off | SIGNOFF PASS | top run 15: FAIL on `slack` (setup -135.3 ps at SS in func into `u_clk_rst.clock_stop`), `clocks` (port-register skew 69.9 ps at SS against 44.45 ps at two egress registers), `ir` (VSS 2.0027% against 2.0%) and `record`; the mends of the first two have not gone through a layout. Top run 14: FAIL on `slack`, `clocks`, `levels` and `record` (hold -54.7 ps at FF in shift from the reset ports, slew 90.5 ps at `u_sched.tap_nz[35]/CLK` at TT), setup +7.5 ps. Top run 11 (RTL before f6cc26b): FAIL, `electrical` alone | top run 15 (`make signoff`, commit 102a7bd); top run 14, commit 129e4d0; top run 11, commit 1731f8f |
| top outline | 179,924 um2 | 599.872 x 299.936 um, channels 8.0 um and 10.708 um at the south and north edges | top run 4, `make top-check` |
| core clock, flat timing at SS and FF, every mode | 889 ps, 0 ps slack | not run on the current RTL. Top run 11: hold +2.6 ps at FF in every mode; setup -7.5 ps at SS in func and capture on `u_part7` and `u_part3` `u_ingress/row_data[59]` | top run 11, `flow/check/flat_timing.sh` |
| core clock insertion and skew, flat (SS) | at most 600 ps; 100 ps | top run 11: 555.0 ps; 84.0 ps (71.8 ps at FF), `axil_clk` 483.8 ps and 56.5 ps | top run 11 |
| top IR drop at the bumps, virus load | 2.0% share | top run 11: 1.62% VDD, 1.80% VSS, an overestimate (see Open) | top run 11, `signoff run` |
| flat static IR at 1.25 times the virus load | 3% per rail | top run 11: VDD 14.92 mV (2.13%), VSS 15.75 mV (2.25%) | top run 11 with partition run 10, `flow/check/ir_table.py` |
| top power, virus load (TT) | | top run 11: 380.92 mW, saturating run 379.77 mW | top run 11, `signoff run` |
| SLVT share of instances | at most 35% | top run 11: 28.98% flat | top run 11, `flow/check/slvt.py` |
| scan shift and at-speed capture, final netlists | every chain | top run 11: 16 top chains and 4 partition chains shift; 3 patterns at 2 and 4 capture pulses pass with the divider ending shift at 0 and at 1 | top run 11 with partition run 10, `tests/scan/run.sh`, `tests/scan/atspeed.sh` |
| four-state simulation from power-up | no unknown control output from six `clk` cycles after the reset is sampled low | FAIL on the synthesized netlists of commit 6d76ab6: `s_axil_awready`, `wready`, `bvalid`, `arready` and `rvalid` unknown in cycles 6 to 11, `axil_clk_o` at cycle 10; every other control output of both levels known from cycle 6 (see Open) | `tests/xsim/run.sh` |
| hand-off views | every view | partition: written and checked for partition run 12 (commit 3cbdce4), and every hand-off check fails on its bad input (`make handoff-negative`); top: not written for the current RTL (last written for top run 10 on partition run 8, commit 390fc67) | `make handoff-part`, `make handoff-negative` |

## Closed and open

Closed:
- specification, ports and registers, design review table (DR-1 to DR-21) and integration notes (`doc/`);
- bit-accurate reference model with its self-check, and the generated test cases (`model/`, `tests/cases/`);
- full-size RTL of both levels with `CHIEN_P` = 64, the twelve-run top-level testbench (every run but the workload from random power-up flop values, AXI outputs judged at every `clk` edge of a reset) and the partition unit tests at three widths;
- the throughput fix (DR-19): 256.00 cycles per block on eight seeds, checked in `make signoff`;
- the row-part queue at `CHIEN_P` = 128 (DR-20) and the AXI clock stop from any start state (DR-21), each with a test that fails before the fix;
- the crossbar's idle-tile landing check ends when the destination takes an own ingress row, with the bench's landing case, which fails before the change; the synthesized top is equivalent to that of the RTL before it (`flow/check/netlist_equiv.sh`, which fails on a netlist with one gate changed);
- the `unread_input` waiver names only the unread write bits (`s_axil_wdata[31:3]`, `s_axil_wstrb[3:1]`), and `signoff run --only design` passes;
- the frozen outlines of both levels, derived in the specification;
- the partition of the current RTL: `SIGNOFF PASS` in partition run 11 (commit 06c6cf5), with its timing views at SS, TT and FF written from sign-off's extraction, one corner a session;

Open (each in `signoff/pending` with its figure):
- the top of the current RTL: not signed off (`top_layout`); top run 15 is the newest finished top layout and fails `slack`, `clocks`, `ir` and `record` (`fec_top:*` rows); the `slack` and `clocks` causes are mended in the flow, not yet through a layout; the `ir` miss (VSS 2.0027% at the spine's west end) is not mended and its growth since top run 11 not traced; the flat checks, the SLVT share, scan and at-speed runs and the top's hand-off views have not run on top run 15, since its layout is not on this machine; top run 11's figures are of the RTL before commits f6cc26b and 6d76ab6;
- the SS setup guard of the ECO's hold repair has run on a partition database and a top clock tree stage database only, with no hold repair under it; the threshold-voltage stage's checks have run on no routed top, and their negative run used a top database from the clock tree stage on placement estimates; if the guard leaves an endpoint's hold at FF unrepaired where its SS setup has no room, that stage's hold check stops the flow there;
- the at-speed capture check with its care bits, and its negative run at 2 and 4 pulses, have run on placed top netlists only, not on the final netlists of a top of the current RTL;
- the four-state simulation from power-up (`xsim_reset`): the AXI clock divider starts unknown and is set only by the one-cycle hold after the release, and with every input constant through the reset nothing can set it earlier without letting some start state stop the AXI clock before the AXI domain is reset, so the AXI handshake outputs read unknown in cycles 6 to 11; the two-valued bench from random power-up states reads them 0 from six cycles after the sampling; the check stays failed;
- flat setup through the hierarchy: top run 11 missed by 7.5 ps at SS on two ingress broadcast endpoints in partitions 3 and 7, where the slow view's setup arc is 45.8 ps more generous than the routed partition flat, partly from the pins' clock slew (`part_view_slew`: the views take a fixed clock slew per corner, 77.9 ps at SS, against 61.4 to 76.4 ps at top run 11's pins);
- the ECO's slew split of scan enable nets (commit 6089050) passed `signoff run --only electrical` on top run 11's layout rerouted, not a whole sign-off run (`routed_eco`);
- the neighbour clocks' arrival window (DR-16, `clock_arrival`) was measured on top run 10 and is to be measured again on the next signed-off top;
- the locked SRAM powers are added to the SRAM models' own power, so the IR solves take 7.21 mW per 256x128 and 9.20 mW per 128x64 against the requirements' 4.0 and 3.0 mW, and every IR figure is an overestimate (`sram_power`);
- a third flip into one data SRAM lands at cycle 9, not 7 (DR-18, `rule3_flip`); landing is counted, so no hazard follows;
- the partition has 47,438 placed cells in run 11 against the plan's estimate of 24,000 (specification, section Measured figures);
- the partition's mutant survivors on sign-off's bench, eight in run 11 (`runs/fec_part_row_queue.rst`), none argued equivalent; they want better tests;
- weaknesses: the bench's check of two AXI edges before the clock stops could fail on a start state whose AXI registers all power up at their reset values and whose edge count powers up at 2 or 1, which stops the clock at once or after one such edge (Ports and registers, section Resets; 25 AXI register bits at given values and the count at two of its four values, about one start state in 7 x 10^7); mutant survivors 8 (`held_degree`), 21 (`part_select` reset constant), 94 (`!parts_first` stuck at 1: no bench run at `CHIEN_P` = 64 queues five row parts; `make unit`'s `priority` test catches it) and 106 (`flip_searched`); every bench run seeds its stimulus with 1, since no run passes `+seed=`, so `+verilator+seed` changes only the random power-up values; the crossbar's landing check starts only while its destination is idle, which excludes a partition taking rows, so at the full row rate it checks nothing;
- release 1.0: not made.

## Use

The test command, run by CI on every landing:

    make test

It runs the model's self-check and case check, `signoff run signoff/fec_top.toml --only lock,design,bench,mutants,coverage`, the partition unit tests (`make unit`), the partition flow through placement with its floorplan check and early sign-off, the top through placement on the partition's abstract with its floorplan check and early sign-off, the two floorplan checks on bad copies, which must fail, and the mode check (`make mode-check`: each mode read in a shared top session against a fresh session's, which must fail with `read_sdc` alone).

Other targets: `make bench`, `make cases`, `make unit`, `make part-gds`, `make top-gds` (the top flow to GDS: synthesis, floorplan, power grid, scan, placement, clock trees with the clock sink check, global route, AXI clock balance, setup and hold repair, detailed route, the timing ECO on the routed top, the threshold-voltage stage with its checks at FF, SS and TT, final and GDS), and `make signoff`, which builds both levels from a clean checkout to GDS, runs `signoff run` on each and then the project's own checks (flat timing, clock insertion and skew through the hierarchy, SLVT share, flat IR table and maps, power of the second sustained run, scan shift and four-state simulations, throughput on eight seeds, and a negative run of each). `make signoff-part` runs the partition's part alone: its flow, its sign-off and its timing views from sign-off's extraction.

`flow/check/netlist_equiv.sh GOLD.v GATE.v PORTS.sv` checks two synthesized tops for equivalence, cut at every register, clock gate and partition pin (ABC's `cec` on Yosys's reading of the typical-corner cell functions), for RTL changes that synthesis should not keep.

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
