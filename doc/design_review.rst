Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Findings DR-1 to DR-13 come from that review, and DR-14 to DR-17 from a second reading of the plan. DR-18 was found during design, by reasoning and in a unit test of the partition, and DR-20 and DR-21 in the design after its layout. The specification carries each fix. Bench runs are named by their test names (clean, correct, directed, workload, saturate, stalls, axil, resets, bist, recover, latency). "Passes on RTL" refers to the bench results in the specification, section Measured figures. A row marked "not run yet" is covered only by the first full pass through sign-off, which has not been made.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-1
     - high
     - The last nonzero row of a partition is issued again every 8 cycles while its first decode, about 20 cycles from issue to landing, is still in flight. Each copy applies the same flips, so the row toggles and never settles.
     - An in-decode bit per row, set at issue and cleared when the decode's own syndrome update and flips are written (hazard rule 2).
     - directed, with one 2-error and one 3-error codeword in clean traffic, and the assertion that no row is reissued before its decode has landed. Passes on RTL.
   * - DR-2
     - high
     - A reused syndrome slot, after a forced slide, a core reset or power-up, keeps the old index's syndromes, and XOR updates add the new ones onto them. Clean traffic then never goes clean and about five miscorrections per block follow.
     - The first write of an index is an overwrite of its 16 column-part words that also sets the nonzero flags. An index is granted only after its successor's column parts are written, and updates to a slot that is not live are dropped and count as landed (rule 5).
     - recover, with the virus load and a core reset in mid-traffic each followed by clean traffic, and the assertion that each live syndrome equals the model's. Passes on RTL.
   * - DR-3
     - high
     - The one read port of the syndrome register file needs 224 to 288 of 256 cycles per block at three roots per decode, so decodes fall to about 219 per interval and queues grow.
     - One own-syndrome XOR per decode, column parts written without a read, optional merge of the row parts of rows 2k and 2k+1. The read port then needs 192 (176) of 256 cycles, and ``CHIEN_P`` above 64 needs the budget derived again.
     - saturate, with port occupancy and peak queue depth per partition held to 75% and no overflow. Passes on RTL.
   * - DR-4
     - high
     - 24 accepted column corrections of one block all flip bits in one data SRAM. The syndromes land in about 31 cycles but the 48 SRAM accesses take about 64, so the block is read out with up to 24 bits uncorrected.
     - A message lands only when its syndrome write and its data write are both done, and a slide waits for all flips into its slot (rule 4).
     - directed, with that burst checked at the egress, and the assertion that no flip writes a slot after its drain has started. Passes on RTL.
   * - DR-5
     - high
     - The top's 1.7% IR share assumed each rail's bumps 50 um apart. With VDD and VSS alternating at 50 um, each rail has one bump per 5,000 um2, and the only ASAP7 figure doubles to about 2.6%.
     - Split re-set to 2.0% top and 0.4% partition at virus power (2.4% flat, 3% at 1.25 times). Real bump sites as pad-sized feed points, M9 widened under each bump. See also DR-17.
     - top run 3 with partition run 7: top 1.96% at the bump sites, partition 0.288%, flat 2.13% (VDD) and 2.45% (VSS) at 1.25 times the virus load. Passes, as an estimate on the high side (the SRAM powers are added to the models' own).
   * - DR-6
     - medium
     - One bank of column accumulators finishes at row 255 and must take row 0 of the next block a cycle later, while its 16 words take 16 cycles to write. Rows 0 to 15 are lost, or ingress stalls to 272 cycles per block.
     - A 32 x 30-bit holding bank, loaded at row 255 and written during the next block.
     - directed (back-to-back blocks with errors in rows 0 to 15 and 240 to 255, syndromes compared with the model at first grant) and workload (256 cycles per block). Passes on RTL.
   * - DR-7
     - medium
     - Under the virus load only 2.1% of syndromes are accepted, so about 0.06 messages per cycle cross the tile. The only sustained run leaves the crossbar, the flip paths and the arbiters idle, and so does its activity.
     - The virus run stays the workload for power and IR. A second sustained run, with error patterns that nearly every decode accepts with up to three roots, loads those paths at 256 cycles per block. Both runs report their power.
     - saturate (messages, accepted decodes and port occupancy per block) and workload. Passes on RTL.
   * - DR-8
     - medium
     - Each grant change waited for a tile-wide drain, about 19 idle cycles of each root search, at least once per block interval. The tile reaches 218 to 238 decodes per interval instead of 256.
     - Sent and landed counts per destination and slot. Grants change one index at a time, withdrawal never waits, and the other granted indices keep issuing.
     - workload (decoders at least 98% busy after warm-up), saturate (decodes per interval) and directed (a grant change while corrections are in flight). Passes on RTL.
   * - DR-9
     - medium
     - The top's 330 ps share of ``clk`` insertion held only on M6 and M7 with LVT buffers. On M4 and M5 the 600 um trunk to P3 and P7 takes about 377 ps, about 606 ps flat with derates, and 200 ps in a partition is below the only measured ASAP7 tree (260 to 300 ps at 52,000 cells).
     - Trunk on M7 north and M6 east with LVT or SLVT BUFx12f about 150 um apart and the clock wire RC set for those layers. Split 300 ps top with the port driver, 250 ps partition, 50 ps for derates.
     - insertion to each partition pin after top clock tree synthesis, partition insertion after its own, flat insertion at most 600 ps. Not run yet.
   * - DR-10
     - medium
     - With framing by ``in_sob`` alone, an early ``in_sob`` at row 10 with the window full starts a block that needs the next slot while 246 rows of the draining slot are unread. A late one writes row 256 over local row 0, and two on consecutive rows make a one-row block.
     - A 256-row counter, started by the first ``in_sob`` after reset, frames the blocks. An ``in_sob`` on any other row only sets the framing-error bit and counts.
     - directed, with the window full and ``in_sob`` at row 10, at row 257 and on two consecutive rows, checking that ``in_ready`` stays high, no slot is overwritten and the error counter increments. Passes on RTL.
   * - DR-11
     - medium
     - The AXI clock mux switches on ``scan_en``. If the divider holds 1 at the end of shift, the change to capture gives a rising edge at all AXI flops while their scan enables change, which corrupts the loaded state in about half the patterns.
     - The divider is held at 0 while ``scan_en`` is 1 and is on no chain, so the mux switches between two low inputs.
     - at-speed capture simulation (``tests/scan/atspeed.sh``). Three random patterns are loaded at 125 MHz and captured with two and with four pulses at 0.889 ns, each once as loaded and once with the divider state set high in the last shift cycle. Every pattern releases the AXI domain's reset (``u_clk_rst.axil_domain_rst_n`` at 1, ``stretch`` at 0) and loads the AXI read wait count (``u_axil.read_wait``) at 4, which falls by one at each AXI edge. A random pattern can otherwise hold the AXI domain in reset through capture, so that one AXI edge more leaves the same unload (pattern 1 on the placed top of the current RTL). The last shift edge clears the divider in every run, the AXI clock rises 0 times at the change to capture and once per two pulses in capture, the 71 AXI flops hold their loaded state until the first pulse, and the unloads of both runs are identical. The negative run sets the divider high after the last shift edge, at two and at four pulses, and must be caught by the edge count, by AXI flops that change before the first pulse, by the read wait count (one edge more) and by the unload against the reference. The cells are modelled from their Liberty functions without delays, so path timing in capture is left to the capture-mode timing runs. Passes on the placed netlists of the current RTL, with and without the ECO's clock stop count edits; not yet run on final netlists of the current RTL.
   * - DR-12
     - low
     - With one ``xo_`` port and a seven-stage path, the second and third corrections of a three-root decode land 8 and 9 cycles after the search ends on an idle tile.
     - A five-stage path (source register, one top stage, destination register, read, write), so the third message lands at cycle 7, except in the case of DR-18.
     - the partition unit test of a three-root decode through a one-register crossbar (third message written by cycle 7), and latency with the top's idle-tile assertion that the first message of a quiet spell lands within 6 cycles of its acceptance at the top. The latency run passes on RTL.
   * - DR-13
     - low
     - If the spine counts as a channel, its 40 um exceed the 12 um limit. At 12 um it would hold 437 tracks on M4 and M6 against 532 ingress and egress wires alone, and only vertical M7 can cross the partitions.
     - The spine is the top's logic region named in the requirements. Channels are the gaps between partitions and between a partition and the die edge. The specification states this reading with the arithmetic.
     - the floorplan check in CI, which holds each channel to 12 um and the spine to its derived width, and fails on a 13 um channel
   * - DR-14
     - high
     - A decode of a neighbour index issued just before its withdrawal can still be in the key equation or the root search, with nothing sent. Sent and landed counts then agree, index k is granted, and the late message updates a codeword of k that is already in decode, which then corrects from a stale syndrome.
     - Each partition reports ``sts_quiet`` per slot. An index is added only with both neighbours quiet in all partitions, and a slide waits for the two indices around the block to be quiet (rules 2 and 4).
     - directed (a grant change while a neighbour decode is in the key equation) and saturate, with the assertion that an index is added only with its neighbours quiet and its messages landed. Passes on RTL.
   * - DR-15
     - medium
     - Resets asserted asynchronously drive logic with synchronous reset or none. An edge near a clock edge reaches parts of the tile a cycle apart, and a short pulse can be missed, which leaves the tile partly reset.
     - Both resets are synchronised in assertion and release, no flop has an asynchronous clear, and each reset has a minimum length of 8 ``clk`` cycles, derived in Ports and registers, section Resets.
     - resets, with each reset alone and both together at the minimum length, from a random start state, in mid-traffic, in each cycle of a transfer between the clocks, and with an access in the first cycle after each reset. Passes on RTL.
   * - DR-16
     - medium
     - Port delays had no defined clock reference. Counted from the ``clk`` port, the egress output delay leaves 418 ps for insertion, clock-to-output delay and route, so it fails with 450 ps or more of insertion to the egress registers.
     - Port budgets count from the mean clock arrival at the port registers (``at_mean_arrival``). The neighbours' clocks must then arrive with the tile's insertion, and the integration notes give the required arrival window relative to the ``clk`` port per corner.
     - the constraint checks in CI, and the window measured by ``make handoff-top`` on top run 7 (Integration notes, section Clock arrival window). Every window now contains its reference register's arrival (the narrowest side 3.0 ps, the ingress ports at FF; top run 4 had -8.9 ps there). Open until the top is signed off.
   * - DR-17
     - high
     - The top's 2.0% IR share is contradicted by the plan's supporting figure, which gives about 2.6% at the tile's bump density and 1.6 W/mm2.
     - Closed by the solved grid. M7 pairs at 10.8 um (doubled over the partitions' middle thirds) and M8 and M9 pairs 2 um wide at 7.1 and 14.3 um hold the top's drop at its 2.0% share at the real bump sites.
     - top run 3: 13.73 mV (1.96%) at virus power (second run: 15.7 and 16.3 mV with M8 at 14.3 um); top run 7: 13.25 mV (1.89%) on VSS, flat 2.37% at 1.25 times the load. Passes.
   * - DR-18
     - low
     - When all three roots of a decode flip bits in one data SRAM of one partition, each flip takes a read and a write of the SRAM. On an idle tile the data flip of the third message then lands at cycle 9 after the search ends, beyond the 7 cycles of hazard rule 3.
     - None needed. Landing is counted, not timed, so rule 2 still holds. The specification states the case as the known exception to rule 3.
     - the partition unit test of three flips into one data SRAM, and latency with the top's idle-tile assertion of DR-12. The latency run passes on RTL.
   * - DR-19
     - medium
     - The first drain into an idle egress sets the read-out phase, and the egress sends at most one row per cycle. A later drain that becomes ready later after its newest block finds the egress idle, and every following block leaves later by the difference (3 to 27 cycles in the workload run on seed 2). Workload and saturate read 256.00 cycles per block on seed 1 but up to 256.24 on seeds 2 to 8 and 256.59 on seed 12, against 256.
     - A drain waits until 96 cycles after the last row of the newest block, and the egress join holds the first row of a block until 16 cycles after its copy of the drain, so that read-outs start at one point of the block interval (Scheduler). The latency of a block on a stream without errors rises from 45 to 120 cycles after its successor's last row (latency run).
     - workload and saturate on seeds 1 to 8 in the throughput step of make signoff, which fails above 256.00 cycles per block or without a figure, and fails at 255.00 in its negative step. All 16 runs read 256.00 on RTL, against 10 of 16 over 256.00 before the fix. The clean run checks that every block leaves at the same delay after its successor.
   * - DR-20
     - high
     - At ``CHIEN_P`` = 128 a partition with a backlog issues a decode every 4 cycles, and each takes an issue read and an own update on the register file's read port ahead of column words and row parts. Where decodes run across a block boundary, the 16 column words take more than 30 cycles, five row parts wait in a four-entry queue, and the fifth overwrites the oldest. The stored syndromes then no longer match the data.
     - The row-part queue holds eight, and from five waiting, column words and row parts go ahead of issue reads. Before the queue could overflow, own updates and column words take at most 25 of its 32 read slots (Port budgets). The overflow assertion allows a push into a full queue that pops in the same cycle.
     - the partition unit tests boundary (decodes from a backlog across block boundaries, stored syndromes against the data's) and toggle (decode_en toggled with two slots granted) at ``CHIEN_P`` = 32, 64 and 128. Both fail at 128 before the fix and pass after it (``make unit``, in CI). After it the queue holds at most five row parts in these runs. The syndrome memory's own tests ``priority`` (issue reads requested in every cycle beside own updates, column words and row parts) and ``fullpop`` (row parts pushed into a full queue that pops) check that every row part is written once and the register file holds the expected syndromes; ``priority`` fails without the priority from five waiting, ``fullpop`` with the assertion's former form, and both on the RTL before the fix. The workload run keeps 255 decodes per block interval at 64.
   * - DR-21
     - medium
     - The AXI clock's stop line was cleared only while the core reset was released. A line that powered up, or was left by a scan load, holding ones stopped the divider as soon as the core reset was seen, before the AXI domain had taken an edge of it, and ``s_axil_bvalid`` and ``s_axil_rvalid`` could read 1 through the reset and at the master's first edge after it.
     - The stop counts AXI edges in reset at which every AXI register already held its reset value, and restarts while one does not. The release holds the divider for one cycle, which gives it a known phase, and a core reset clears the AXI-domain reset register at once (Ports and registers, section Resets).
     - every bench run but the workload powers up from random flop values on its own seed. The resets run (core reset alone for 16 cycles) and the axil run (both resets for 8 cycles) use seeds whose start states stopped the clock early before the fix, and the bench checks the AXI ready and valid outputs at every clk edge of a reset, at the master's first AXI edge after it, and two AXI edges before the clock is held. Passes on RTL.
