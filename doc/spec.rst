Staircase FEC decoder specification
===================================

The tile ``fec_top`` decodes a staircase code at 288 Gb/s coded, which is one quarter of an 800G line. Rows of 256 bits arrive from the inner soft-decision decoder at one per cycle of the 1.125 GHz core clock and form blocks of 256 rows, so one 65,536-bit block enters and one corrected block leaves every 256 cycles. The tile is built in ASAP7 from the top logic and eight hardened copies of the partition ``fec_part``. Each partition keeps 32 rows of each block in a window of up to eight blocks, together with their syndromes, and runs one syndrome-domain decoder. The top holds ingress, egress, the correction crossbar, the window scheduler, AXI4-Lite control and the clock and reset logic.

What is seen at the ports and registers is specified in Ports and registers, and the findings of the design review with their fixes are listed in Design review.

Component code
--------------

The component code is the binary BCH code over GF(2^10) with t = 3, shortened from 1023 to 512 bits. The field is built on the primitive polynomial x^10 + x^3 + 1 (0x409). A field element is a 10-bit vector whose bit i is the coefficient of alpha^i. The generator polynomial g(x) = lcm(m1, m3, m5) has degree 30 and is 0x50A91113, with bit i the coefficient of x^i.

A codeword has bit positions j = 0 to 511. Position j carries x^(511 - j), so its exponent is e(j) = 511 - j, and positions 482 to 511 hold the parity. A set bit at position j adds alpha^(k e(j)) to the syndrome S_k for k = 1, 3 and 5. A syndrome is stored as 30 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 29:20
     - S5
   * - 19:10
     - S3
   * - 9:0
     - S1

The contribution of position j is contrib(j) = {alpha^(5e), alpha^(3e), alpha^e} with e = e(j), packed in the same way. As a check, contrib(511) is 0x00100401 and contrib(510) is 0x02002002.

The key equation is solved by the Peterson method for t = 3, with D = S1^3 + S3.

- If D is nonzero, sigma1 = S1, sigma2 = (S1^2 S3 + S5) / D and sigma3 = D + S1 sigma2. The degree is 3 when sigma3 is nonzero and 2 otherwise.
- If D is zero and S1 is nonzero, the degree is 1 with sigma1 = S1, provided that S5 = S1^5. Otherwise the decode fails.
- If D and S1 are both zero, the decode fails.

The locator is sigma(x) = 1 + sigma1 x + sigma2 x^2 + sigma3 x^3. Position j is in error when sigma(alpha^(-e(j))) = 0, and only positions 0 to 511 are searched. A decode is accepted when the number of roots found equals the degree of the locator. Otherwise it is a decoder failure and nothing is changed.

Blocks and ownership
--------------------

A block B_i has 256 rows of 256 bits, and bit B_i[r][c] is carried on data bit c of row r. Codeword (i, r) consists of column r of B_(i-1) at positions 0 to 255 (position j is B_(i-1)[j][r]), followed by row r of B_i at positions 256 to 511 (position 256 + c is B_i[r][c]). Columns 226 to 255 of each row are therefore its parity. The encoder takes B_(-1) as all zero and does not send it.

Bit B_i[r][c] lies in codewords (i, r) and (i+1, c). Codewords of one index share no bit, and two codewords of neighbouring indices share one bit.

Row r of each block belongs to partition p = r mod 8 at local row l = r >> 3, and so does codeword (i, r). The data of B_i and the syndromes of index i are kept in slot s = i mod 8 of that partition's memories.

Window
------

The window holds up to eight consecutive blocks, from the oldest B_O to the newest B_N. Blocks enter after B_N and leave from B_O, in order. Index k is decodable while all of the following hold:

- B_(k-1) and B_k are in the window.
- B_k has fully arrived and all its row parts are written.
- The column parts of index k+1 are written, which happens at the start of B_(k+1).

Index 0 is never decodable because B_(-1) is never in the window, so errors in B_0 are corrected through index 1 alone. With the window full, indices O+1 to O+6 can be decodable, and at most three of them are granted at a time.

The oldest block leaves on a clean slide or on a forced slide.

- A clean slide drains B_O when index O+1 is complete and all its syndromes are zero, indices O and O+1 are withdrawn and quiet in all partitions, and all messages sent into slots O and O+1 have landed.
- A forced slide starts when B_(O+7) starts to arrive. Index O+1 is withdrawn at once, and B_O starts to drain when O and O+1 are quiet in all partitions and all messages sent into slot O have landed. The read-out then runs ahead of the ingress of B_(O+8) in lock step, so the slide does not stall ingress.

A slide counts as clean when the conditions of a clean slide hold as its drain starts, also after B_(O+7) has started to arrive, and as forced otherwise.

The syndrome slot of index k is live from the start of B_k until B_(k-1) starts to drain. Updates addressed to a slot that is not live are dropped.

A block leaves only after its successor has fully arrived, so a finite stream does not leave the tile by itself. On a stream without errors, the first row of B_i leaves 120 cycles after the last row of B_(i+1) has entered (latency run), so at line rate a row leaves 631 cycles after it entered. Its last block B_L leaves on a clean slide once B_(L+1) has arrived and index L+1 is clean, and at the latest on the forced slide when B_(L+7) starts to arrive. A finite stream must therefore be followed by seven further blocks, encoded in continuation of it.

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Unit
     - Holds
     - Does
   * - ``fec_part_ingress``
     - boundary registers of the broadcast row, row index and slot
     - selects own rows (``ing_row[2:0]`` equal to ``part_id``)
   * - ``fec_col_syn``
     - 32 accumulators of 30 bits, the alpha^r, alpha^3r and alpha^5r generators, a 32 x 30-bit holding bank
     - accumulates the column parts of codewords (n+1, c) of arriving B_n for the 32 columns c = p + 8m, and at row 255 moves them to the holding bank, which writes its 16 words at row 0 of the next block
   * - ``fec_row_syn``
     - pipelined 256-to-30 XOR tree
     - forms the row part of each own row from contrib(256 + c) and passes it to the syndrome memory
   * - ``fec_xi_in``
     - ``xi_`` boundary register, position lookup register, four-entry update queue
     - sends the data flip of each message to its data SRAM at once and the syndrome update, with contrib(pos), to the syndrome memory, and drives ``xi_ready``
   * - ``fec_syn_mem``
     - ``u_syn`` wrapper, eight-entry row-part queue, one read, XOR and write pipeline with bypass, 256 nonzero flags
     - serves own updates, issue reads, column words, row parts and crossbar updates, in that priority, except that column words and row parts go ahead of issue reads while five or more row parts wait, and drops updates to slots that are not live
   * - ``fec_data_mem``
     - ``u_data_lo`` and ``u_data_hi`` wrappers, one ``fec_flip`` per SRAM with a four-entry queue of incoming flips
     - ingress writes, flip writes, egress reads and flip reads, in that priority
   * - ``fec_egress``
     - read-out serializer with room for one pending drain
     - on ``sch_drain``, reads local rows 0 to 31 of the slot and sends eight 32-bit beats per row
   * - ``fec_issue``
     - 256 in-decode bits
     - picks the next own row with a nonzero syndrome in a granted slot that is not in decode, and reads its syndrome. It keeps one pointer over slot and local row, so it finishes a pass over one granted slot before it starts the next.
   * - ``fec_keyeq``
     - Peterson pipeline with a pipelined GF(2^10) inverse
     - locator and its degree, or decoder failure
   * - ``fec_chien``
     - ``CHIEN_P`` evaluators
     - searches ``CHIEN_P`` positions per cycle, 512 / ``CHIEN_P`` cycles per decode, and counts roots against the degree
   * - ``fec_corr``
     - 8-entry decode buffer (slot, row, three roots)
     - one message per accepted root, a local flip per root in the own row, the own syndrome update, release of the in-decode bit, ``sts_quiet``
   * - ``fec_part_status``
     - landed counts and completion flags per slot
     - the ``sts_`` outputs
   * - ``fec_part_bist``
     - March C- sequencer
     - tests the three SRAMs of the partition
   * - ``fec_part_cnt``
     - 14 counters
     - the partition counters of Ports and registers

The column parts of a block reach the syndrome memory one block late through the holding bank (960 flops). A single bank would have to take row 0 of the next block one cycle after row 255 while its 16 words still need 16 cycles to write. The column words go ahead of the row parts, so a row part always finds the column word of its row written.

Each flip reads the data word and writes it back with one bit inverted, and each ``fec_flip`` takes incoming and local flips in turn.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Unit
     - Place
     - Content
   * - ``fec_top_ingress``
     - west end of the spine
     - input registers at the west pins, ``in_valid`` and ``in_ready``, framing by the 256-row counter, slot assignment, read-out credits per lane, two broadcast register stages along the spine
   * - ``fec_egress_join``
     - east end of the spine
     - eight 32-bit lanes, reassembly of 256-bit rows, ``out_valid`` and ``out_ready``, backpressure to the partitions
   * - ``fec_xbar``
     - along the spine
     - 8 x 8 message switch, two entries per source that hold each message until a destination grants it, one round-robin arbiter, three-entry queue and ``xi_`` register per destination at its tap, sent counts per destination and slot, the idle-tile latency assertion
   * - ``fec_sched``
     - spine centre
     - window state, grants, the hazard checks, slide decisions, drain start, live slots
   * - ``fec_axil``
     - south edge, west end
     - AXI4-Lite slave and registers on ``axil_clk``
   * - ``fec_top_cnt``
     - spine
     - top counters
   * - ``fec_clk_rst``
     - southwest corner
     - ``clk`` entry, divide-by-2 register, clock mux wrapper, reset synchronisers, reset pipeline to the partitions
   * - ``fec_bist_ctrl``
     - spine
     - starts the tests of all 24 SRAMs and collects their results

Scheduler
~~~~~~~~~

The scheduler grants block indices to decode by their slots (``sch_grant``). At most one index is added or withdrawn per cycle. A withdrawal takes precedence over an addition, and no index is added in a cycle that starts a drain. Index k is added when it is decodable and has a nonzero syndrome in some partition, k-1 and k+1 are not granted and are quiet in all partitions (``sts_quiet``), and all messages sent into slot k have landed at their destinations. The oldest eligible index is preferred. A decode issued just before a withdrawal shows in ``sts_quiet`` only some cycles later, so the scheduler ignores ``sts_quiet`` of a withdrawn slot for 12 cycles.

An index is withdrawn at once, without waiting, in any of these cases:

- All its syndromes are zero.
- B_(k-1) or B_k must drain.
- It is stalled and a neighbour waits.

A granted index counts as stalled when no message into either neighbouring slot has entered the crossbar for 256 cycles. Its remaining codewords then fail to decode or, behind other granted slots in a partition, have not been issued yet. A neighbour waits when it is decodable, has a nonzero syndrome and is neither granted nor resting. A stalled index withdrawn for a waiting neighbour rests, and is not added again, until a message for its own slot enters the crossbar or no neighbour waits. Without this rule an index that holds only failing codewords would block both neighbours until a forced slide. With decode_en at 1, and unless a forced slide comes first, decoding goes on until no codeword of a decodable index can be accepted.

A drain waits until the scheduler has counted 96 cycles after the last row of the newest block, and the egress join lets the first row of a block into its output queue no earlier than 16 cycles after its copy of ``sch_drain``. With the register stages on the way, ``sch_drain`` rises at the earliest 101 cycles after that last row was transferred at the ingress, and the block's first row is transferred at the egress at the earliest 19 cycles after ``sch_drain``. At line rate every read-out then starts at the same point of the block interval, whether the partitions start it from idle or let it follow the previous block. The egress sends at most one row per cycle and cannot make up a late start. Without the two rules the first drain into an idle egress would set the read-out phase, and any later drain that became ready later after its newest block would find the egress idle and delay every following block. The hold covers the latest drains into an idle egress seen without it in the workload and saturate runs on seeds 1 to 12, whose ``sch_drain`` rose 42 cycles after the last row's transfer on a forced slide and 79 cycles after it on a clean slide. A read-out from idle takes 14 to 15 cycles from ``sch_drain`` to its first row on a stream without errors, which leaves the join's count 4 cycles of margin. Correction writes can delay the partitions' first reads, and the directed run once took 20 cycles. Such a late first row only sets a later phase, which the following drains still meet.

The scheduler sends the next ``sch_drain`` once local row 0 of the previous read-out has left every lane of the join for its output queue. At most one drain is then pending at a partition, and no drain restarts the join's count while the first row of the previous one still waits.

Correction messages
-------------------

Each accepted root becomes one message, which always passes through the crossbar, also when the destination is the sending partition.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - dest
     - 3
     - destination partition
   * - slot
     - 3
     - destination syndrome and data slot
   * - row
     - 5
     - destination local row
   * - pos
     - 9
     - position in the destination codeword

For a root at position j of codeword (n, r):

- If j >= 256, with c = j - 256, the source flips its bit B_n[r][c] and sends (dest c mod 8, slot (n+1) mod 8, row c >> 3, pos r). The message updates a syndrome only.
- If j < 256, the source sends (dest j mod 8, slot (n-1) mod 8, row j >> 3, pos 256 + r). The receiver flips its bit B_(n-1)[j][r] and updates syndrome (n-1, j).

The receiver XORs contrib(pos) into the syndrome at (slot, row) if the slot is live and drops the update otherwise. If pos >= 256 it also flips data bit (slot, row, pos - 256), whether the slot is live or not. A message has landed when its syndrome write and its data write are both done, and a dropped update counts as done. The own syndrome of a decode gets one XOR update, with the value read at issue, so that it becomes zero unless other updates have arrived.

On an idle tile the first message of a decode is written into the syndrome memory five cycles after the search ends. The next messages follow one cycle apart on the one ``xo_`` port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - root search of the decode ends
   * - 1
     - source boundary register (``xo_``)
   * - 2
     - crossbar register at the destination tap
   * - 3
     - destination boundary register (``xi_``), data flip queued
   * - 4
     - position lookup register, syndrome read
   * - 5
     - XOR and masked write of the first message
   * - 6, 7
     - syndrome writes of the second and third messages

Hazard rules
------------

The rules below are invariants of the RTL and are held by assertions in the testbench.

1. Granted indices are at least two apart, so no two codewords that share a bit are in decode at the same time.
2. A codeword is not issued again while its previous decode is in flight, nor while a correction to its syndrome is in flight. Each row has an in-decode bit, set at issue and cleared when the decode's own syndrome update and local flips are written. The top counts messages sent per destination and slot, and each partition counts messages landed per slot (``sts_landed``). Index k is added only when its neighbours are withdrawn and quiet in all partitions and all messages into k have landed. The quiet condition is needed because a decode of a neighbour issued just before its withdrawal can still be in the key equation or root search. It has then sent nothing, so the sent and landed counts agree although a message into k is still to come. The counts wrap at 256, so fewer than 256 messages for one slot may be outstanding at one destination.
3. On an otherwise idle tile each correction of a decode lands within 7 cycles of the end of its root search. Under contention messages wait in queues, and rule 2 still holds because landing is counted, not timed. There is one known exception on an idle tile. When all three roots of a decode flip bits in one data SRAM of one partition, the data flip of the third message lands at cycle 9, because each flip takes two SRAM accesses (Design review, DR-18). Rule 2 is not affected.
4. No data bit of a slot is changed after the slot starts to drain. A drain of B_O starts only when indices O and O+1, whose codewords contain the block, are withdrawn and quiet and all messages into its slot have landed, and a message lands only after its data write. The scheduler withdraws O+1 at the start of B_(O+7) so that a forced slide never stalls ingress.
5. The first write of an index into its syndrome slot is an overwrite of the 16 column-part words from the holding bank, with a full mask and no read, and it sets the 32 nonzero flags of the slot. An index is granted only after the column parts of its successor are written. Each later update is an XOR through the one pipeline of the partition, so row parts and crossbar updates commute. This also clears whatever a reset or power-up left in the register file.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Per partition
     - Content
   * - ``u_data_lo``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1
     - columns 127:0, bit c at SRAM bit c
   * - ``u_data_hi``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1
     - columns 255:128, bit c at SRAM bit c - 128
   * - ``u_syn``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1
     - 256 syndromes, two per word

Row r of B_i is at data address {slot, l} (8 bits) in both data SRAMs. The data SRAMs write full words without a mask. Syndrome (i, r) is at register-file address {slot, l[4:1]} (7 bits), in bits 29:0 for even l and 59:30 for odd l. Bits 63:60 are unused and written as zero. The behavioural model of ``fakeregfile_128x64`` is the project's own, because the shipped one has other ports. A read and a write of one address in one cycle return the old word.

The port budgets follow from the decode rate. At ``CHIEN_P`` = 64 a decode takes 512 / 64 = 8 cycles, so a partition issues D = 32 decodes per 256-cycle block interval and the tile 256. The saturating case has three accepted roots per decode, which gives 96 messages per partition and interval (768 across the tile) and, spread evenly, 96 received. Each message flips one data bit somewhere, 48 in each data SRAM at two accesses each.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Port
     - Users per 256 cycles
     - Accesses
   * - each data SRAM
     - 32 ingress writes, 32 egress reads, 48 flips at two accesses
     - 160 (62%)
   * - register file read
     - 32 issue reads, 32 own updates, 96 crossbar updates, 32 row parts (16 if rows 2k and 2k+1 are merged)
     - 192 (176)
   * - register file write
     - 32 own updates, 96 crossbar updates, 32 row parts (16 merged), 16 column-part words
     - 176 (160)

In general the read port needs 5D + 32 accesses, the write port 4D + 48 and each data SRAM 64 + 3D, with D = ``CHIEN_P`` / 2. The read port is at its 75% occupancy limit at ``CHIEN_P`` = 64 without the merge. At ``CHIEN_P`` = 128 the read port would need 352 of 256 cycles, so any value above 64 needs these budgets derived again from a run. Row parts and column words cannot be held back, so the issue reads give way to them. Once five row parts wait, own updates (at most one in 512 / ``CHIEN_P`` cycles) and the 16 column words of a block take at most 25 of the 32 read slots before the eight-entry queue could overflow. Under the power-virus load only 2.1% of syndromes are accepted (the 22,370,048 patterns of weight 1 to 3 out of 2^30), so the root search runs every cycle while the crossbar and the flip paths carry about 0.06 messages per cycle. The saturating run loads those paths instead.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port at the southwest corner
     - 0.889 ns (func, capture), 8.0 ns (shift)
     - all partitions and the top
   * - ``axil_clk``
     - divide-by-2 register of ``clk``
     - 1.778 ns
     - AXI4-Lite slave and registers, synchronous to ``clk``
   * - ``axil_clk_o``
     - ``axil_clk`` at its output port
     - 1.778 ns
     - the AXI master outside the tile

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - AXI domain clock
   * - func
     - 0
     - 0
     - 1.125 GHz
     - divider
   * - shift
     - 1
     - 1
     - 125 MHz
     - ``clk`` through the test clock mux
   * - capture
     - 1
     - 0
     - 1.125 GHz
     - divider

The divider is held at 0 while ``scan_en`` is 1 and for most of a core reset, and it is on no scan chain. The test clock mux therefore switches between two low inputs at the change from shift to capture and gives no extra edge. Configuration and status cross between ``axil_clk`` and ``clk`` as synchronous paths.

Both resets are synchronised in assertion and release by two-flop synchronisers in the ``clk`` domain (wrapper ``fec_sync``). No flop has an asynchronous clear, because no ASAP7 scan flop has one, and all logic uses synchronous reset or none. The core reset reaches the partitions through two pipeline registers. A core reset also resets the AXI domain and stops the AXI clock. In test mode the reset ports bypass the synchronisers. The behaviour at the ports, the timing and the minimum lengths are given in Ports and registers, section Resets.

Both levels have full scan and clock gating. Clock gates are open while ``scan_en`` is 1. Each partition has four chains, 32 in all, and each of the 16 top chains passes through two partition chains and a share of the top's flops. A top chain follows its flops' placement towards its ``scan_out`` port and ends on a core register: in shift the AXI registers take ``clk`` through the test input of the AXI clock mux, about 180 ps ahead of the core registers' mean from which the scan ports are timed, and a chain that ended on one missed output hold at ``scan_out[1]`` by 69.6 ps at FF (fourth top run). A chain that holds AXI registers therefore steps once from an AXI register into a core register, a hold path whose two clock paths share only the ``clk`` port, so that no reconvergence pessimism comes back on it and routing moves its two ends apart: in the eighth top run the hold stage left ``u_axil.w_bits[2]`` to the scan input of ``u_sched.tap_col[8]`` at +15.0 ps and sign-off read -59.6 ps at FF in shift, and the timing ECO's +10 ps became -31.0 ps after its route. The hold stage repairs these steps in shift with 70 ps of hold uncertainty between ``axil_clk`` and ``clk`` on top of the constraints' 8 ps, and the ECO with 50 ps; shift runs at 125 MHz, so the added delay costs no setup there, and the functional mode times the same paths at 1.125 GHz, which the setup repair that follows sees. The sign-off constraints are not changed by it. The ECO repairs hold in shift with the test enable's constant stopped at the clock gates that it holds open, as the flat timing check does, because without that the timer in the ECO's session passes no edge through such a gate and leaves the registers behind it without a hold check (ninth top run: three AXI address registers behind ``u_axil.u_aw_gate`` at up to -7.0 ps flat). Memory BIST runs March C- on all 24 SRAMs. It is written as RTL and run in simulation on the final netlist.

Each mode is timed on its own. In func and capture ``scan_en`` is held at 0, so every scan flop and every partition takes its functional input and the chains carry no data at speed. The scan paths (from ``scan_in``, into the scan inputs of the flops and partitions, and to ``scan_out``) are therefore timed for setup in shift alone, at 125 MHz, and for hold in every mode. The flat timing check confirms in func and capture that the scan enable of every scan flop is the constant 0 that the mode gives. A flow session that times several modes takes back the exceptions and case analysis of the mode before it ahead of reading the next, because the timer adds each SDC reading to the constraints already read, and runs func and flow before capture and shift, whose reset port delays cannot be taken back once they count from a register. Hold is repaired at SS and at FF, each corner in a session of its own, because an AXI scan input fed from a core register can miss at SS alone.

During at-speed capture the tester holds both resets released. It pulses them only in shift and in slow capture cycles, so capture mode holds ``rst_n`` and ``axil_rst_n`` at 1, and their paths through the synchroniser bypass are timed in shift. In func the resets are asynchronous inputs to the two-flop synchronisers and are bounded to one core period without a hold check.

Floorplan
---------

The die is a 2:1 rectangle. Partitions P0 to P3 (``u_part0`` to ``u_part3``) form the south row from west to east in R0, and P4 to P7 form the north row, mirrored about the x axis, so that the ports of all partitions face the spine between the rows. Ingress is on the west edge of the spine and egress on its east edge. The clock, reset and AXI4-Lite ports are at the west end of the south edge, and the test ports on the south edge.

The spine is the top's logic region named in the requirements, not a channel. The channels are the gaps between partitions and between a partition and the die edge, and each is at most 12 um wide. The top routes over a partition only on M7, which is vertical, and M8 and M9 carry power.

Inside a partition, in the partition's frame with the ports on the north edge, ``u_data_lo`` is placed flush with the west and south edges and mirrored so that its pins face east. ``u_data_hi`` is flush with the east and south edges in R0 with its pins facing west, and ``u_syn`` sits at the south edge in the middle. The ingress registers, the row syndrome tree and the crossbar ports lie along the north edge. The root search array sits in the middle, between the pin edges of the two data SRAMs.

Sizes
~~~~~

The plan takes a partition as about 24,000 instances and 3,090 um2 of SRAM (two 1,404 um2 data SRAMs and one 281 um2 register file). At an assumed average of 0.14 um2 per instance the cells take 3,360 um2, and at 54% utilization the partition needs (3,360 + 3,090) / 0.54 = 11,900 um2, about 12,000 um2. Its height is that of a data SRAM (84.0 um) plus a 17 um strip along the north edge for the boundary registers and the row syndrome tree, 101 um, and its width is 12,000 / 101 = 119 um. The 519 pins on the 119 um north edge need 4.4 pins per um, against 48.6 tracks per um on the vertical layers M3 and M5.

The first synthesis gave about 42,000 placed instances per partition (section Measured figures), so the outline and die in this section are the planned ones. The outlines that the layout uses were set from the synthesis of the frozen RTL and are fixed numbers in the floorplan scripts from then on, so that a later change of cell area cannot move them. They are derived at the end of this section.

The channels carry no partition signals, because all partition ports face the spine. The busiest is the west channel. It carries the clock trunk on M7 and, on M3 and M5, the wires between the AXI4-Lite and reset logic at the southwest corner and the spine, at most about 150 (the AXI4-Lite ports alone have 112). At 60% usable tracks a 10 um channel gives 10 x 48.6 x 0.6 = 292 tracks, so the channels are 10 um wide, below the 12 um limit.

The spine width follows from its wires. At the busiest cut it carries:

.. list-table::
   :header-rows: 1

   * - Group
     - Wires
   * - ingress broadcast (data, row, slot, valid)
     - 268
   * - egress lanes (eight times 32 data and valid)
     - up to 264
   * - crossbar
     - about 160
   * - control, scan and status
     - about 150
   * - total
     - about 850

M4 and M6 give 20.8 + 15.6 = 36.4 horizontal tracks per um, and about 60% is usable for long routes, so the spine needs 850 / (36.4 x 0.6) = 39 um and is 40 um wide. A spine of 12 um would hold 437 tracks on M4 and M6, fewer than the 532 ingress and egress wires alone. The top's own logic, about 21,500 cells at the first synthesis, takes about 3,000 um2 at the same average, about 14% of the spine, which leaves room for repeaters and routing.

The die is 4 x 119 + 5 x 10 = 526 um wide and 2 x 101 + 40 + 2 x 10 = 262 um tall with the planned partition.

The frozen outlines follow from the synthesized partition of the frozen RTL at 54% utilization with the planned aspect ratio of 119 to 101. The width is rounded to the common grid of the 0.054 um site and the 0.144 um M5 pitch (0.432 um) and the height to whole row pairs (0.54 um), which gives 139.968 x 118.260 um (16,553 um2, 324 grid steps by 219 rows). The floorplan script reports the utilization that the outline starts at, and the floorplan check holds it to 54% +- 1% (54.3% with the synthesis of the frozen RTL). The die then has channels of 8 um between partitions and at the west and east edges (8 x 48.6 x 0.6 = 233 tracks each, above the 150 wires of the busiest channel), so it is 4 x 139.968 + 5 x 8 = 599.872 um wide. It is exactly 2:1, 299.936 um tall (179,924 um2), which leaves the south and north channels (299.936 - 2 x 118.260 - 40) / 2 = 10.708 um, within the 12 um limit.

The partitions block M1 to M6, and global routing finds no vertical capacity over them, so a signal between the south or north channel and the spine runs up a channel between partitions. A pair of repeaters that placement or repair puts on either side of a partition is therefore moved into the nearest such channel, after placement and again after every repair before detailed routing. In the sixth top run three pairs that the global routing stage's repair had placed 123 um apart across P0 were routed about 250 um round it on M2 and M3 and reached 451 ps of slew at SS.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - partition ``fec_part``
     - 139.968
     - 118.260
     - 16,553
   * - tile ``fec_top``
     - 599.872
     - 299.936
     - 179,924

Clock tree
~~~~~~~~~~

The core clock reaches the partitions through a trunk of five BUFx24 stages in SLVT. The first stage sits at the ``clk`` port at the southwest corner, the second at the west end of the spine, 150 um up the west channel, and the third at the spine's quarter point, 150 um east. The fourth stage is a pair of roots at the middle of the spine, one per side, each driving a net of two pins to the buffer at its quarter point on the same row, which drives the clock pins of the two partition columns on its side directly. One root net to both quarter points (fifth top run) was built by detailed routing as a chain through the west quarter point, and the east partitions' pins arrived about 80 ps after the west ones; a net of two pins leaves the router no such choice. Each partition pin is thus about 690 um of wire and five stages from the port, and all eight see the same path. No trunk net spans more than 150 um from its driver, the longest net that the tree builder accepts unbuffered. The partitions' clock pins face each other across the spine, so one net serves the south and the north partition of two columns.

The stage length and buffer follow from the layers' RC at SS. M6 and M7 allow wire widths of 0.032 um and 0.160 um only (their width tables), and sign-off's rule deck marks every short piece of an even multiple of the minimum width: the fifth top run's trunk at double width left four M6.W.3 markers on its stubs and jogs. The trunk therefore keeps the default width with double spacing on M6 and M7, which gives about 12 ohm/um and, conservatively, the platform's 0.18 and 0.15 fF/um. A BUFx24 in SLVT has about 27 ps of intrinsic delay and 0.22 ps/fF of drive, and its input takes 2.35 fF. A stage of length L then takes 27 + 0.22 (0.2 L + 2.35) + 0.012 L (0.1 L + 2.35) ps, which is 65 ps for 150 um (435 ps/mm). The delay per mm is lowest at sqrt(27.5 / 0.0012) = 151 um, and rises to 450 ps/mm at 200 um and 467 ps/mm at 100 um, so the stages are 150 um long. The five stages (four of about 150 um and the last of 94 um to the pins) then take about 300 ps, and with the port driver the path to a partition pin is expected at about 330 ps, 30 ps over the top's 300 ps share, which the partition's own insertion (229 ps against its 250 ps share, partition run 8) leaves room for within the 600 ps limit. The 0.160 um width would take the wire's resistance to a fifth but is untried with the router's vias. The trunk nets along the west channel and the spine's middle carry the non-default rule of double spacing on M6 and M7; M4 and M5 keep the default rule, since M5 allows rectangles only. The two nets into the partition pins keep the default rule, since double spacing among the pins at the partition edge overflowed global routing. The trunk buffers and nets are marked so that no repair resizes or splits them. The six long nets, up the west channel, along the spine to the roots, the two root nets of the partitions' branch and the root net of the top's tree, are routed on M6 along the spine and on M7 up the channel by route guides of their own, which replace the global router's before detailed routing. The global router put them on M4 and M5 (fourth top run), and its clock layer range applies to the whole clock network, with which global routing did not end. Every stage before detailed routing times these long nets by a pi model and Elmore delays of that route at the RC of M6 and M7, in place of the placement or global-route estimate. The model was compared with sign-off's extraction of the fourth run: with M4's RC it read the west-end spine net 8 ps slower than its extraction on M4.

The top's own registers and clock gates take a second tree of the same shape from the trunk: a root at the middle of the spine, a buffer at each quarter point and a column buffer at each of the four partition columns. Each register or gate hangs on the column nearest to it, and the tree builder builds the rest below the column nets. Delay stages go between the trunk and whichever side is early, the top's tree or the partitions' branch, until the top's registers and the partitions' registers (pin arrival plus the insertion that the partition's timing view gives) meet within 12 ps at SS. The crossbar's head registers are the exception: they are clocked one BUFx4 stage, about 24 ps at SS, behind their clock gates. Their data come from the partitions' ``xo_`` outputs up to 430 um along the spine, and in the fourth top run sign-off read -29.9 ps at SS into them, after setup repair on the global routes had stopped at the same figure, while their own paths into the partitions' ``xi_`` inputs kept 372 ps. The late clock takes its time from there. It is one stage and not two because the domain's skew limit leaves little room above the partitions' latest registers: the partition's own registers spread over 81 ps (180 to 262 ps from its pin, partition run 8), and with two stages the clock tree stage's estimate put the head registers 32 ps past the partitions' latest ones.

The tree builder clusters the registers below each column net in groups of up to 20 within 40 um, but a register that fits no group forms a cluster of its own, gets no leaf buffer, and is wired straight to a branch net of the H-tree, however far from that net's driver. In top run 14 ``u_sched.tap_nz[35]`` hung 83 um from its level-two branch buffer and read 90.5 ps of clock slew at TT, against sign-off's 60 ps. Right after the tree is built, every register or clock gate on a net that also drives clock buffers, and every one more than 45 um from its driver, therefore takes a BUFx4 leaf at its pin, fed from the same net and shared by the sinks of that net within 15 um. Sinks up to 45 um from a leaf read at most 42 ps at SS on the stage's estimate. For a register on a branch net the new leaf takes the place of the leaf buffer that its neighbours have, so its insertion moves from before theirs into their range. A sink moved off a leaf net comes one stage, about 30 ps at SS, later than the rest of that leaf. The clock tree stage ends with a check that fails it when any register or clock gate clock pin reads more than 50 ps of slew at SS on the placement estimate, or lies more than 50 um from its driver. The 50 ps keep a sixth of sign-off's limit for the routed wire, and the 50 um leave room for legalisation. The estimate is not optimistic on long clock wires. For the register above it gives 94.6 ps at SS at 82.5 um, where top run 14's extraction read 91.8 ps at SS at 83 um.

The clock tree stage balances on placement estimates with the M5 wire RC, and the routed tree differs from them. On the global routes the balance is therefore set again at SS. The tree builder gives each column's ungated registers a subtree of their own, and a subtree more than 12 ps ahead of the mean of all the top's registers takes BUFx4 delay stages at its root (third top run, routed: columns 2 and 3 at 441 and 410 ps against 495 to 513 ps for the rest). The delay stages that the clock tree stage put on either core side are then taken out, and BUFx4 stages are added again on the earlier side, one at a time, while each brings the top's registers and the partitions' registers closer, and only then is the AXI tree balanced to the core. A stage of 40 to 50 ps is coarse against the 12 ps aim, and the clock tree stage's own balance had gone back and forth between the sides in the eighth top run, leaving a stage on each that delayed both by about 45 ps (runs, eighth top run). On that run's global routes the two sides meet at 446.0 and 449.6 ps with no stage at all. Setup is then repaired once more at SS on the balanced clocks, ahead of hold repair. The partition's timing views for the top are written from sign-off's extraction of the routed partition, since the flow's own extraction leaves out via resistance and made the partition's clock tree 36 ps short at SS. Their clock-to-output arcs take the partition's insertion at one clock slew, so ``clk`` is given the mean slew of the partition pins, measured on a routed top. The eighth top run gave 128.3 ps at SS, 123.4 ps at TT and 123.3 ps at FF, that high because each quarter-point buffer drives four partition pins over a 148 um M6 line at the default width, each pin then carrying 10.74 fF. With the partition's entry buffer the pin carries 3.06 fF, and the tenth top run's routed trunk gives 77.9 ps at SS, 71.8 ps at TT and 69.2 ps at FF, which the views of partition run 10 take. In the ninth top run, the first on those views, the balance on the global routes ended with no stage on either side (partitions' registers 461.2 ps, the top's 448.3 ps at SS), but the global-route estimate put the partition pin of ``u_part3`` at 267.1 ps with 36.6 ps of slew, and routed it reads 312.0 ps with 130.5 ps; the eight pins arrive at 308.9 to 325.7 ps. The estimate of those two nets is about 45 ps early, so the partitions' registers came out later than the top's (500.8 to 571.4 ps against 442.1 to 531.9 ps flat), the ``clk`` insertion met its limit at 571.4 ps and the skew missed it at 129.3 ps (runs, ninth top run). The timing ECO therefore sets the core balance once more on the extraction of the routed layout, where those pins are known. It takes the span of late arrivals over both levels, from the top's registers and from each partition pin plus the shortest and longest clock path of the partition's view, and puts BUFx16f stages between the top's register tree root and its trunk net, one at a time, while each narrows that span. A register still more than 90 ps before the latest takes a BUFx4 stage in front of its clock net's driver, or in front of its own clock pin where the net also holds later registers. In the tenth top run two stages took the span at SS from 438.8 to 556.8 ps to 472.6 to 567.1 ps, a third widened it and came out again, and ``u_sched.tap_col[8]`` took one stage (472.6 to 498.5 ps). Flat on sign-off's extraction the top's registers then arrive at 479.4 to 568.4 ps and the partitions' at 501.0 to 571.8 ps, and the ``clk`` skew is 92.4 ps at SS and 87.0 ps at FF with 571.8 ps of insertion (runs, tenth top run). The estimate of the two partition clock nets before routing is unchanged, so the balance at the skew stage remains an estimate that the ECO corrects.

The AXI clock starts at the divider, which is clocked from its own branch at the ``clk`` port together with the test input of the AXI clock mux. Both cells are placed beside the port and held there through placement, so the divider, the mux and the AXI tree below it begin at the corner rather than behind a whole core tree. The divider and the mux's ``clk`` input are therefore nodes of the tree, not sinks, and are early by design. The data paths into them stay timed. The last stage of the clock stop line, a core register that feeds the divider, is held beside it so that this path from a late register into an early one stays short. It takes a leaf buffer of its own beside it, fed like the nearest column-0 leaf through a repeater halfway up the west channel, since a column leaf's wire down the channel gave it 273 ps of clock slew at TT (third top run). The divider's complement copy (``axil_low``) feeds only core registers and sits on the core tree. The AXI registers lie in the south channel under P0 and, for the read data, in the spine. Each region takes a branch of its own from the mux, the spine's up the west channel, so that no AXI clock net crosses a partition, and AXI clock gates with registers in both regions are cloned per region. Delay stages between the mux and the branches bring the AXI registers to the core registers' arrival, with which they share synchronous paths, and the earlier branch takes stages until the two meet within 8 ps.

Skew is measured over each domain's registers without the tree's nodes (the divider), and the port budgets count from the registers' mean arrival. In the fourth top run the balance on the global routes left the top's registers at 490.8 ps against 481.5 ps at the partitions' registers, and the AXI registers at 498.7 ps, at SS (runs, fourth top run). Flat at SS on the routed layout, with sign-off's extraction of both levels, the ``clk`` insertion is 626 ps at the clock stop line's last stage and 614 ps at the partitions' latest registers (371.5 ps of trunk to the partition pin and 242 ps of the partition's own tree), and the skew is 123 ps, bounded below by the partition's register file and SRAM clocks at 503 ps. ``axil_clk`` reaches its registers in 507 ps with 59 ps of skew. The trunk takes about 70 ps more than the estimate above, since the router did not keep it on M6 and M7. In the fourth run's routing the west channel net runs 148 um on M5, the three spine nets from the west end to the root and out to the quarter points 149, 146 and 296 um on M4, at the default width there, and only the two nets into the partition pins on M6. The slew at the root and the quarter-point buffers reaches 120 to 150 ps (third top run). In the fifth top run the guides and the model above held three of the five long nets on M6, and on the global routes the balance brought the partitions' and the top's registers to 447.5 and 440.5 ps at SS. Detailed routing left the other two: the west channel net ran 137 um on M3, and the partitions' root net, guided as one M6 band with its driver in the middle, was built as a chain through the west quarter point, so that the east partitions' pins arrived at 512 to 517 ps and the west ones at 421 to 435 ps. The flat ``clk`` insertion was 762 ps and the skew 356 ps (runs, fifth top run). The top's root net, whose driver and loads sit on one row, was built as a star, and a probe of the trunk alone in detailed routing kept the partitions' root net's chain even with a guide per branch, so the partitions' root got a driver per side. In the sixth top run every long trunk net followed its guide (the west channel net 143.9 um on M7, the two root nets 143.3 and 146.3 um on M6), and on the global routes the balance brought the partitions' and the top's registers to 482.1 and 487.6 ps at SS. Flat at SS on sign-off's extraction the eight partition pins arrive within 301.5 to 308.9 ps, each partition's own tree takes up to 243.8 ps, and the ``clk`` insertion is 563.9 ps, inside the 600 ps limit; the skew, 172.7 ps, comes from a single register, the last of scan chain 1 at the south edge on a branch of its own at 391 ps, with every other core register within 467.4 to 563.9 ps (runs, sixth top run). The tree builder had hung that register on a copy of the column-0 driver of its own. The balance on the global routes therefore ends with a pass over the top's register clock nets: a net whose registers all lie more than 80 ps before the 99th percentile of the top's registers takes a BUFx4 stage in front of its driver, one per round. The percentile stands in for the latest register, since the clock stop line's last stage reads about 30 ps later on the global routes than routed. In the seventh top run that register took three stages on the global routes (420, 458 and 484 ps before each), and the leaves of one crossbar queue and one sent count, at 481 to 484 ps, took one stage each.

The partition's own tree is built by the tree builder in SLVT, with a BUFx16f root and BUFx4 to BUFx12f below it. The SRAM and register file clock pins are taken off the clock net for the build and then hung on a buffer beside each pin, fed like the nearest leaf buffer of the register tree, which takes BUFx4 stages until the pin meets the registers' mean. Last, one BUFx16f entry buffer under the ``clk`` pin takes every load of the port net. Without it the tree's branches part at the pin, and flat timing, which gives reconvergence credit only up to the last common pin, derates the top's 148 um line to the pin apart on the launch and the capture path. In the tenth top run eight hold paths inside partitions 1, 2, 5 and 6, which meet +3.8 ps at the partition's sign-off, read -1.2 ps flat at FF for that reason. With the entry buffer the line up to its input is common to both paths. It adds no insertion at the partition's sign-off, where the port's driver then sees one input instead of the wire to two (minimum latency 191.4 ps against 193.8 ps at clock tree synthesis).

.. list-table::
   :header-rows: 1

   * - Share of ``clk`` insertion at SS with derates
     - ps
   * - top, from the ``clk`` port to the partition pins, port driver included
     - 300
   * - partition, from its ``clk`` pin to its registers
     - 250
   * - kept for derates
     - 50
   * - flat limit
     - 600

The ``axil_clk`` insertion is at most 715 ps.

Power grid
~~~~~~~~~~

A partition uses M1 to M6, with M2 rails and M5 and M6 straps, and its M6 straps are its supply pins. The top places M7 straps over the partitions with vias onto their M6 pins, and M8 and M9 straps fed from a bump array at 50 um pitch with VDD and VSS alternating. Each rail therefore has one bump per 5,000 um2, and each rail's bumps are 100 um apart along a row. Sign-off takes the real bump sites as pad-sized feed points on the M9 straps, which are widened under each bump. Straps are denser over the root search arrays.

Static IR drop is linear in current, so 3% at 1.25 times virus power is 2.4% at virus power, which is what sign-off measures. It is shared as 2.0% in the top grid and 0.4% in each partition. The top takes the larger share because of its sparse bumps. The only ASAP7 figure at hand is 1.3% at 1.6 W/mm2 with each rail's bumps 50 um apart, and it doubles to about 2.6% at the tile's bump density. That figure contradicts the 2.0% share unless the tile's virus power density stays below 1.6 x 2.0 / 2.6 = 1.23 W/mm2 (170 mW over the die), or the top grid is made stronger than the reference grid. This is open. A power map from the first synthesis and a solved grid from the bumps to the partitions' M6 pins must set the width and pitch of the M7 to M9 straps before the partitions are hardened, and the first full pass checks the result. IR analysis uses 4.0 mW per ``fakeram_256x128`` and 3.0 mW per ``fakeregfile_128x64``, and its results are estimates.

Timing budgets
--------------

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, early and late, on cells and nets, and hold also at FF. The SRAM instances have only typical Liberty views and get a 10% derate, so figures that rest on them are estimates. Uncertainty is 27 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (ps)
     - Left inside after uncertainty (ps)
   * - ingress (``in_``), adjacent inner decoder
     - ``clk``, 889 ps
     - 356
     - 506
   * - egress (``out_``), distant framer
     - ``clk``, 889 ps
     - 444
     - 418
   * - AXI4-Lite (``s_axil_``)
     - ``axil_clk``, 1,778 ps
     - 978
     - 773

The minimum input and output delays are 0 ps. Port budgets count from the mean clock arrival at the port registers (``at_mean_arrival`` in the SDC), not from the ``clk`` port. Counted from the port, the egress budget would leave 418 ps for insertion, clock-to-output delay and route, so an egress register with 450 ps of insertion, which the balanced tree gives at the east end, could not meet it. Counting from the mean arrival requires the neighbours' registers to be clocked with the tile's insertion. Integration notes give this as a requirement on DSP integration.

The mean is taken over every register of the domain. Sign-off on the partition views sees only the top's registers, while flat timing also sees the partitions' registers, which are nine in ten of all and are clocked later. The input budgets then count from a later register flat: in the tenth top run the reference register's late arrival was 544.3 ps flat against 507.2 ps on the views, and ``out_ready`` missed setup by 3.5 ps flat where sign-off passed it. The threshold-voltage stage after the timing ECO therefore keeps that difference as extra setup margin on the input port paths. It estimates the flat figure as the mean late arrival over both levels, from the top's registers, the partition pins and the routed partition's own mean late arrival from its pin (234.4 ps over 6,351 registers at SS), which gave 543.1 ps, and adds the usual 5 ps.

The partition views are generous on the setup of their data inputs. In the eleventh top run, the first on partition run 10's views, the path from ``u_ingress.ing_data[59]`` to ``u_part7/ing_data[59]`` passed at +39.1 ps on the slow view and missed by 7.5 ps flat at SS: the view's setup arc there is 126.8 ps, while the routed partition gives 81.0 ps under the same derates (capture clock 203.1 ps from the pin, data 105.2 ps through two hold buffers, register setup 16.9 ps). Part of the 45.8 ps is the view's clock slew, 77.9 ps against the 64.6 ps that this pin carries; the rest is not yet traced (runs, eleventh top run). Until it is, the top's figures on paths into the partitions are estimates that only flat timing confirms.

Sign-off holds ``scan_en`` constant in each of its modes, so the timer gives the scan enable tree no slew there, while sign-off judges its pins all the same. The timing ECO therefore repairs slew a second time with ``scan_en`` free, and splits each net of 16 or more loads whose worst load is over 256 ps on the routed extraction into groups of at most 20 behind new buffers, since ``repair_design`` left such a net whole in the eleventh top run (84 loads, 275.4 ps, 354.7 ps after the ECO's route). The threshold-voltage stage checks slew with ``scan_en`` free at SS and FF on its extraction, which equals sign-off's, and fails on a pin over.

The partition's port budgets follow from the top's timing and are kept in the partition's configuration. Each partition port except ``xo_ready`` and ``egr_ready`` is registered at the boundary, so the partition needs little of the cycle, and the top takes the larger share of each path through a partition pin. The partition's input and output delays are 560 ps, counted from the partition's mean arrival, which leaves the partition 889 - 560 - 27 = 302 ps for each boundary path. The two ready inputs drive only the output registers and the skid register behind each (Ports and registers), and that logic must fit in the same 302 ps. On the output side the crossbar outputs (``xo_``) are the exception. Their path runs from the source's boundary register to the arbiter at the destination tap, up to about 430 um along the spine from P0 to P3, so their output delay is 710 ps and the partition keeps 152 ps for a clock-to-output delay and an output buffer. After top placement these delays are checked against the top's arrival and required times at each partition pin. A top path that does not fit gets another register stage in the top rather than time from the partition.

Measured figures
----------------

First synthesis
~~~~~~~~~~~~~~~

The counts below are from the first ORFS run of each level at ``CHIEN_P`` = 64, through synthesis and, for the partition, through placement. They stand as of that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - ``CHIEN_P``
     - 64 (32 to 128 accepted)
     - 64
   * - partition cells after Yosys
     - 24,000
     - about 35,600
   * - partition instances after placement, buffers and scan flops included (limit ``cells`` 48,000)
     - 24,000
     - about 42,000, of which 6,250 flops and 22 clock gates
   * - top cells, own logic only (limit ``cells`` 32,000)
     - 16,000
     - about 21,500 (17,800 in plain Yosys)
   * - partition size
     - 119 x 101 um
     - 139.536 x 118.260 um at 54%, frozen later at 139.968 x 118.260 um (section Sizes)
   * - die
     - 526 x 262 um
     - 598.144 x 299.072 um, frozen later at 599.872 x 299.936 um
   * - M7 to M9 strap width and pitch
     - from the reference grid
     - open

.. list-table::
   :header-rows: 1

   * - Largest partition units
     - Cells
   * - ``fec_col_syn``
     - about 7,000
   * - ``fec_issue``
     - 4,100
   * - ``fec_chien``
     - 3,500
   * - ``fec_row_syn``
     - 3,000
   * - ``fec_corr``
     - 2,900
   * - ``fec_keyeq``
     - 2,500

``CHIEN_P`` = 32 comes nearest the estimate, at about 1,500 cells fewer per partition, but it fails the testbench. Its virus-load run gave 256.23 cycles per block against the limit of 256, and its saturating run failed the message count check. ``CHIEN_P`` therefore stays at 64, and the partition stays about 75% over the plan's estimate. No logic was added or removed to approach the estimate.

Testbench on RTL
~~~~~~~~~~~~~~~~

All twelve bench runs pass on RTL with ``signoff run signoff/fec_top.toml --only lock,design,bench``, in 26.7 s of RTL simulation against an aim of 40 s (commit 846ea13). Every run but the workload powers up from random flop values (``+verilator+rand+reset+2``) on a seed of its own. The sustained runs are repeated on seeds 1 to 8 by the throughput check of ``make signoff``, and every one reads 256.00 cycles per block. The workload run gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure of the virus-load run
     - Measured
   * - cycles per block (``block_cycles``)
     - 256
   * - root-search busy share, lowest partition
     - 99.9%
   * - decodes per block interval over the tile
     - 255
