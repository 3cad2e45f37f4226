Ports and registers
===================

The tile ``fec_top`` takes 256-bit rows of staircase blocks on a valid and ready stream at its west edge and returns the corrected blocks on a second stream at its east edge. Both streams run on ``clk``. Control and status are reached through an AXI4-Lite slave on ``axil_clk``, which is ``clk`` divided by two and leaves the tile on ``axil_clk_o`` for the AXI master. The eight partitions ``fec_part`` connect only to the top. The code, the window and the hazard rules behind these interfaces are given in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz (125 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - synchronised
     - core reset, active low, resets the whole tile
   * - ``axil_rst_n``
     - in
     - 1
     - synchronised
     - AXI-domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a row is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the tile takes the offered row
   * - ``in_sob``
     - in
     - 1
     - ``clk``
     - the offered row starts a block
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - row, bit c is column c
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a corrected row is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the offered row
   * - ``out_sob``
     - out
     - 1
     - ``clk``
     - the offered row is row 0 of a block
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - row, bit c is column c
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``axil_clk``
     - byte address, bits 1:0 ignored
   * - ``s_axil_awprot``
     - in
     - 3
     - ``axil_clk``
     - ignored
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - always OKAY (00)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``axil_clk``
     - byte address, bits 1:0 ignored
   * - ``s_axil_arprot``
     - in
     - 3
     - ``axil_clk``
     - ignored
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - always OKAY (00)
   * - ``axil_clk_o``
     - out
     - 1
     -
     - ``axil_clk`` forwarded to the AXI master
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the shift and capture modes, 0 in use
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs

The AXI4-Lite ports are sampled and driven at rising edges of ``axil_clk``. In the shift mode ``axil_clk_o`` carries ``clk``.

Ingress
-------

A row is transferred at a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both 1, and ``in_sob`` and ``in_data`` are taken with it. Nothing is taken in other cycles.

Blocks are framed by a 256-row counter. After reset the tile takes rows and discards them, counting them in ROWS_DROPPED, until the first row transferred with ``in_sob`` at 1. That row is row 0 of block B_0, and from then on the counter alone decides the row number, with the rows of each block following row 0 of that block. A row transferred with ``in_sob`` at 1 on any row other than the counter's row 0 sets the framing-error bit in STATUS and increments FRAMING_ERRORS, and is taken as the counter's row. A row 0 without ``in_sob`` is not flagged.

.. list-table::
   :header-rows: 1

   * - ``in_sob`` on
     - Taken as
     - Framing errors
   * - row 10 of a block (early)
     - row 10
     - +1
   * - the second row of the next block (late, row 257)
     - row 1 of the next block
     - +1
   * - rows 0 and 1 of one block (repeated)
     - rows 0 and 1
     - +1

In none of these cases does ``in_ready`` change or any slot get overwritten.

``in_ready`` is 0 in the following cases and 1 otherwise:

- From the assertion of ``rst_n`` until the fourth ``clk`` edge after the one at which ``rst_n`` is sampled high, at which ``in_ready`` rises. The first row can then be transferred at the fifth edge.
- While BIST is busy.
- While the partition that owns the next row has no read-out credit (lock step). Each of the eight lanes, one per partition, starts with 256 rows of credit (eight blocks), and each framed row takes one from the lane of its row (row mod 8). A credit returns when the egress receives the last beat of a row from that lane.

With ``out_ready`` held at 1, a stream of one row per cycle is taken without a stall once ``in_ready`` has risen after reset, and one block enters every 256 cycles.

Egress
------

A row is transferred at a rising edge of ``clk`` at which ``out_valid`` and ``out_ready`` are both 1. Once ``out_valid`` is 1 it stays 1, with ``out_data`` and ``out_sob`` unchanged, until the transfer. ``out_sob`` is 1 on row 0 of each block. Blocks leave in order, B_0 first, with rows 0 to 255 in order. ``out_valid`` can be 0 between rows and between blocks.

When ``out_ready`` is 0 the read-out stops and no credit returns, so ``in_ready`` falls once a lane has used up its credit. No row is lost or overwritten. The cycle in which ``in_ready`` falls after ``out_ready`` does depends on the window content and is not specified. IN_STALLS and OUT_STALLS count the stalled cycles.

Latency and flush
-----------------

A block leaves only after its successor has fully entered. On a stream without errors, the first row of B_0 leaves a fixed number of cycles after the last row of B_1 has been transferred, and the latency run prints that number. With errors and ``out_ready`` at 1, block B_i starts to leave at the latest while B_(i+7) is entering. A finite stream must be followed by seven further blocks, encoded in continuation of it, so that its last block leaves. These blocks leave the tile too and are discarded by the receiver.

AXI4-Lite
---------

The slave takes one write and one read at a time. The write address and the write data can arrive in either order or together. A write takes effect at the rising edge of the later of its two handshakes. A second write address or write data is not accepted before the response handshake of the first write, and a second read address not before the read data handshake of the first read. ``s_axil_bvalid`` is 1 at the first rising edge of ``axil_clk`` after the one at which the write takes effect, and ``s_axil_rvalid`` is 1, with the read data, at the fifth rising edge after the read address handshake.

A read of a register in the AXI domain returns its value in the cycle of the read address handshake. A read that meets a write to the same address in that cycle returns the value before the write. Counters and status bits are kept in the core domain and follow their events within 4 ``clk`` cycles. A read returns their value in one ``clk`` cycle between the read address handshake and the read data. A clear in that interval can therefore be seen or not. A write to CTRL or STATUS_CLR acts in the core domain within 4 ``clk`` cycles of taking effect.

A byte whose strobe is 0 is not written, and all writable bits are in byte 0. Reads of unmapped addresses return 0. Writes to read-only or unmapped addresses are ignored. All responses are OKAY.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 20 16 10 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5FEC0001
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - control
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - status
   * - 0x00C
     - STATUS_CLR
     - W1C
     - 0x00000000
     - clears status bits, reads 0
   * - 0x010
     - BIST_FAIL
     - RO
     - 0x00000000
     - BIST results per SRAM
   * - 0x014
     - PARAM
     - RO
     - ``CHIEN_P``
     - build parameters
   * - 0x040 to 0x064
     - top counters
     - RO
     - 0
     - see below
   * - 0x100 + 0x40 p + 4 n
     - PART_CNT
     - RO
     - 0
     - counter n of partition p (p = 0 to 7, n = 0 to 15)

Bits that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 10 42

   * - Register
     - Bits
     - Field
     - Access
     - Meaning
   * - CTRL
     - 0
     - decode_en
     - RW
     - partitions may issue decodes (reset 1)
   * - CTRL
     - 1
     - bist_start
     - W1, reads 0
     - 1 starts March C- on all 24 SRAMs, ignored while BIST is busy
   * - CTRL
     - 2
     - cnt_clear
     - W1, reads 0
     - 1 clears all counters of the top and the partitions
   * - STATUS
     - 0
     - framing_error
     - RO, sticky
     - an ``in_sob`` arrived off row 0
   * - STATUS
     - 1
     - bist_busy
     - RO
     - BIST is running
   * - STATUS
     - 2
     - bist_done
     - RO, sticky
     - BIST has finished, until the next bist_start or core reset
   * - STATUS
     - 3
     - bist_fail
     - RO
     - OR of BIST_FAIL
   * - STATUS
     - 7:4
     - blocks
     - RO
     - blocks in the window, counted from the arrival of row 0 until the drain starts, 0 to 8
   * - STATUS
     - 8
     - framed
     - RO
     - the first ``in_sob`` since reset has been seen
   * - STATUS_CLR
     - 0
     - framing_error
     - W1C
     - 1 clears STATUS.framing_error
   * - BIST_FAIL
     - 23:0
     - fail
     - RO, sticky
     - bit 3p is data SRAM lo, 3p+1 data SRAM hi, 3p+2 register file of partition p
   * - PARAM
     - 7:0
     - chien_p
     - RO
     - ``CHIEN_P``

A framing error in the same ``clk`` cycle as its clear leaves the bit set. With decode_en at 0, decodes already issued complete and no further correction is made. A block then leaves on a forced slide unless the index of its successor is already clean. The scheduler grants and withdraws indices while decode_en is 0 as it does while it is 1.

A BIST run overwrites all three SRAMs of all partitions, so it must be started with the window empty (STATUS.blocks at 0). The BIST_FAIL bits and bist_done clear at the next bist_start. Traffic can resume afterwards without a reset, because each slot is written before it is read.

Counters
~~~~~~~~

Each counter is 32 bits wide, stops at 0xFFFFFFFF and is cleared by the core reset and by CTRL.cnt_clear. A clear wins over a count in the same cycle. The AXI reset alone does not clear the counters.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Address
     - Name
     - Counts
   * - 0x040
     - BLOCKS_IN
     - blocks whose last row has been transferred in
   * - 0x044
     - BLOCKS_OUT
     - blocks whose last row has been transferred out
   * - 0x048
     - FRAMING_ERRORS
     - ``in_sob`` off row 0
   * - 0x04C
     - FORCED_SLIDES
     - forced slides started
   * - 0x050
     - CLEAN_SLIDES
     - clean slides started
   * - 0x054
     - GRANT_CHANGES
     - indices added or withdrawn
   * - 0x058
     - IN_STALLS
     - cycles with ``in_valid`` at 1 and ``in_ready`` at 0, counted from the second ``clk`` edge after ``rst_n`` is sampled high
   * - 0x05C
     - OUT_STALLS
     - cycles with ``out_valid`` at 1 and ``out_ready`` at 0
   * - 0x060
     - CYCLES
     - ``clk`` cycles since the core reset was released inside the tile (counted from the second ``clk`` edge after ``rst_n`` is sampled high) or since the last clear
   * - 0x064
     - ROWS_DROPPED
     - rows transferred before the first ``in_sob``

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - n
     - Partition counter
   * - 0
     - decodes issued
   * - 1
     - decodes accepted
   * - 2
     - decoder failures
   * - 3
     - root-search busy cycles
   * - 4
     - messages sent (accepted by the top)
   * - 5
     - messages landed
   * - 6
     - cycles with a read on the register-file read port
   * - 7
     - cycles with a write on the register-file write port
   * - 8
     - cycles with any access to data SRAM lo
   * - 9
     - cycles with any access to data SRAM hi
   * - 10
     - peak depth of the crossbar input queue (0 to 4), not counting the two registers in front of it
   * - 11
     - peak depth of the row-part queue (0 to 8)
   * - 12
     - local data flips
   * - 13
     - messages whose syndrome update was dropped (slot not live)
   * - 14, 15
     - reserved, read 0

Counters 6 to 9 do not count BIST accesses. A flip whose write gives way to an ingress write reads its word again, so a flip can take more than two accesses.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Asserted
     - Effect
   * - ``rst_n`` alone
     - The whole tile is reset, the AXI domain included. The window is emptied, framing is lost, and counters, status and registers return to their reset values. An AXI transfer in progress is abandoned without a response. The AXI clock keeps running until the AXI domain has taken the reset at two of its edges at which every AXI register already held its reset value. Then ``axil_clk`` and ``axil_clk_o`` are held low, from at most ten ``clk`` cycles after ``rst_n`` is sampled low until the third ``clk`` edge after the core reset is released inside the tile, at which ``axil_clk`` rises. The AXI-domain reset is stretched four ``clk`` cycles past that release, so the AXI flops take it again when the clock runs.
   * - ``axil_rst_n`` alone
     - Only the AXI domain is reset. Its registers return to their reset values, which also sets decode_en back to 1, and outstanding transfers are dropped without a response. ``axil_clk`` keeps running. Traffic, the window, framing, counters and status carry on.
   * - both
     - As ``rst_n`` alone. The AXI domain leaves reset after the later of the two releases.

While a domain is in reset, none of its ports accepts a transfer. ``in_ready``, ``out_valid``, ``out_sob``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0. A transfer offered from the first cycle after a reset ends is accepted once the ready rises, and it completes normally.

Both resets are synchronised in assertion and release by two-flop synchronisers in the ``clk`` domain, and no flop has an asynchronous clear. A reset therefore takes effect in the ``clk`` domain two ``clk`` cycles after the port is sampled low, and at the partitions two cycles later. The AXI domain takes it at a rising edge of ``axil_clk``, so its ready and valid outputs are 0 within six ``clk`` cycles of the port being sampled low. ``clk`` must run while either reset is asserted. In the shift and capture modes the reset ports bypass the synchronisers.

Each reset must be held low for at least 8 ``clk`` cycles, which is 4 ``axil_clk`` cycles. A core reset of 8 cycles reaches the AXI domain at three of its edges before the release, and the first brings every AXI register to its reset value. The clock stop counts only edges at which the AXI registers already held their reset values, so no start state, after power-up or a scan load, can stop the AXI clock before the AXI domain is reset. Only a start state with every AXI register already at its reset value stops it after fewer such edges (at once with the count at two, after one with the count at one). The release also holds the divider for one ``clk`` cycle, which gives it a known phase. An AXI reset of 8 cycles reaches the AXI domain at four of its edges. Every other flop needs one cycle of reset.

Partition ports
---------------

Each partition port lies on the spine-facing edge and is registered at the boundary, except ``xo_ready`` and ``egr_ready``. These two drive only the enables and selects of the ``xo_`` and ``egr_`` output registers and of a skid register behind each. The message and beat logic sees only the skid register, so it may hand over one more message or beat after a ready falls. With the ready held high, the outputs move in the same cycles as without the skid.

The partition has one parameter, ``CHIEN_P`` (32, 64 or 128). Its default is the localparam ``CHIEN_P`` of the package ``fec_pkg``, which is 64. The top instantiates the partitions without a parameter override, as a hardened block must be, so ``CHIEN_P`` is changed in the package.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, synchronised by the top
   * - ``part_id``
     - in
     - 3
     - partition number, static
   * - ``test_mode``
     - in
     - 1
     - static, acts only on the clock gates' test enables
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, opens the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains, stitched in layout
   * - ``ing_valid``
     - in
     - 1
     - a broadcast row is present
   * - ``ing_row``
     - in
     - 8
     - row r within the block
   * - ``ing_slot``
     - in
     - 3
     - slot of the block
   * - ``ing_data``
     - in
     - 256
     - the row, bit c is column c
   * - ``egr_valid``, ``egr_ready``
     - out, in
     - 1, 1
     - read-out beat handshake
   * - ``egr_data``
     - out
     - 32
     - beat b (0 to 7) of a row carries columns 32b+31 to 32b
   * - ``xo_valid``, ``xo_ready``
     - out, in
     - 1, 1
     - outgoing message handshake
   * - ``xo_dest``, ``xo_slot``, ``xo_row``, ``xo_pos``
     - out
     - 3, 3, 5, 9
     - outgoing message
   * - ``xi_valid``, ``xi_ready``
     - in, out
     - 1, 1
     - incoming message handshake
   * - ``xi_slot``, ``xi_row``, ``xi_pos``
     - in
     - 3, 5, 9
     - incoming message
   * - ``sch_grant``
     - in
     - 8
     - per slot, its index may be issued
   * - ``sch_live``
     - in
     - 8
     - per slot, its syndromes hold a live index
   * - ``sch_drain``, ``sch_drain_slot``
     - in
     - 1, 3
     - one-cycle pulse that starts the read-out of a slot. During a read-out it becomes the one pending drain, which starts straight after that read-out.
   * - ``sts_nz``
     - out
     - 8
     - per slot, some stored syndrome is nonzero
   * - ``sts_quiet``
     - out
     - 8
     - per slot, no decode of the slot is between issue and done
   * - ``sts_row_done``
     - out
     - 8
     - per slot, the 32 row parts of its block are written
   * - ``sts_col_done``
     - out
     - 8
     - per slot, the 16 column-part words of its index are written
   * - ``sts_landed``
     - out
     - 64
     - bits 8s+7 to 8s, wrapping count of messages landed into slot s
   * - ``sts_idle``
     - out
     - 1
     - nothing is in flight in the partition
   * - ``cfg_decode_en``
     - in
     - 1
     - issue allowed (level)
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle pulse that clears all counters
   * - ``cfg_cnt_sel``, ``cnt_data``
     - in, out
     - 4, 32
     - counter select, and the counter selected by ``cfg_cnt_sel`` as sampled two ``clk`` edges earlier
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts March C- on the three SRAMs
   * - ``bist_busy``, ``bist_done``
     - out
     - 1, 1
     - BIST running, and finished (sticky until the next start or reset)
   * - ``bist_fail``
     - out
     - 3
     - sticky, bit 0 data lo, 1 data hi, 2 register file

All partition ports are on ``clk``. The ``ing_`` broadcast has no ready, so a partition takes every row presented to it.

A transfer on ``egr_``, ``xo_`` or ``xi_`` happens in a cycle where valid and ready are both 1. Once ``egr_valid`` or ``xo_valid`` is 1, it stays 1 with its payload unchanged until the transfer. Each ready is a register output. A receiver that drives ready at 1 in cycle t must take an item in cycle t and sizes its buffers for that.

``sts_quiet[s]`` is 1 when no decode whose codeword is in slot s lies between its issue and the point at which all its messages have been accepted by the top and its local flips and own syndrome update are written. If ``sch_grant[s]`` falls at the partition port in cycle w, an issue of slot s can still happen in cycle w+1, and ``sts_quiet[s]`` covers it from cycle w+3.

A message is counted in ``sts_landed`` when its syndrome write and its data write are done, or when its syndrome update is dropped and any data write is done. ``sts_idle`` is 0 at the second ``clk`` edge after a message is taken on ``xi_``.

``sts_nz`` follows a syndrome write by three cycles. ``sts_row_done[s]`` and ``sts_col_done[s]`` read 0 from the second ``clk`` edge after a row with ``ing_row`` 0 for slot s is presented, and set again three cycles after the last row part or column word of the slot is written. The equal delay keeps the top from seeing a finished slot with a stale nonzero flag and granting an index on clean traffic.
