CCP decision unit: interface
============================

This is what the unit shows at its ports and registers. The function behind them is in the specification (doc/spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - async
     - reset of the clk domain, active low
   * - rclk
     - in
     - 1
     -
     - register port clock, up to 200 MHz, asynchronous to clk at any ratio
   * - rrst_n
     - in
     - 1
     - async
     - reset of the rclk domain, active low
   * - lu_valid, lu_ready
     - in, out
     - 1, 1
     - clk
     - luma residual stream handshake
   * - lu_data
     - in
     - 26
     - clk
     - two luma samples: [12:0] even column, [25:13] odd column
   * - lu_tag
     - in
     - 16
     - clk
     - block tag, taken from the block's first luma beat
   * - ch_valid, ch_ready
     - in, out
     - 1, 1
     - clk
     - chroma residual stream handshake
   * - ch_data
     - in
     - 52
     - clk
     - [12:0] Cb even, [25:13] Cb odd, [38:26] Cr even, [51:39] Cr odd
   * - ch_desc
     - in
     - 32
     - clk
     - block descriptor, taken from the block's first chroma beat
   * - dec_valid, dec_ready
     - out, in
     - 1, 1
     - clk
     - decision stream handshake
   * - dec_data
     - out
     - 64
     - clk
     - decision word
   * - rp_req, rp_ack
     - in, out
     - 1, 1
     - rclk
     - register port four-phase handshake
   * - rp_we, rp_addr, rp_wdata
     - in
     - 1, 8, 32
     - rclk
     - direction (1: write), word address, write data
   * - rp_rdata
     - out
     - 32
     - rclk
     - read data, valid while rp_ack is 1 after a read
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - scan shift enable; test mode (reset synchronizers bypassed)
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - clk or rclk
     - scan chains; scan_out is 0 in the RTL, whose flip-flops are stitched in the layout

All samples are two's-complement. Every ready and valid output is a register output, and no path runs combinationally from an input port to an output port.

Streams
-------

The three streams use valid/ready: a beat transfers on a rising clk edge where valid and ready are both 1. A sender must hold a beat's data stable while valid is 1 and ready is 0, and must not drop valid before the beat transfers. The unit may raise and lower ready at any time.

The luma and chroma streams carry the same blocks in the same order, each N*N/2 beats long, and the k-th beat of one belongs with the k-th beat of the other. The block size comes from the descriptor, so a block's length in beats is known from its first chroma beat. The two streams are independent: either may run ahead of the other by up to the depth of its input FIFO (four beats). A sender can hold its stream between any two beats, in the middle of a block too, without blocking blocks that are already complete: every complete block is decided without further input.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - size
     - s: the block is N x N with N = 4 << s
   * - 8:2
     - qp_cb
     - Cb QP' (QP plus the bit-depth offset), 0 to 75; larger values are taken as 75
   * - 15:9
     - qp_cr
     - Cr QP', as qp_cb
   * - 26:16
     - lambda_mantissa
     - m, 0 to 2047
   * - 31:27
     - lambda_exponent
     - e, 0 to 31

Lambda is ``m * 2^(e - 10)`` squared residual steps per bit. A floating field covers the whole 12-bit QP range: the HEVC encoder's usual lambda runs from about 0.04 at QP' 0 to about 1.2 million at QP' 75 at this scale, and m keeps 11 significant bits wherever lambda is 1 or more (about QP' 15 and up); below that e is 0 and m alone carries the value. The descriptor of every other beat of the block is ignored, and so is the tag of every other luma beat.

Decision word
~~~~~~~~~~~~~

One word leaves per block, in block order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag of the block
   * - 18:16
     - Cb log2_res_scale_abs_plus1 (0 to 4)
   * - 19
     - Cb res_scale_sign_flag
   * - 22:20
     - Cr log2_res_scale_abs_plus1
   * - 23
     - Cr res_scale_sign_flag
   * - 43:24
     - Cb cost J of the chosen weight, 20-bit floating value
   * - 63:44
     - Cr cost J, 20-bit floating value

The weight codes, cost and floating format are defined in the specification (Function). From the E1 revision on, each cost J also counts lambda times the bins of the chosen weight's own syntax elements (specification, Scoring a candidate), so some decisions differ from those of the earlier steppings for the same block. dec_valid stays 1 and dec_data stable until the word transfers. Up to two words wait in the output FIFO, and the unit stops scoring new blocks while they wait, without losing or reordering anything.

Register port
-------------

The register port is a four-phase level handshake on rclk. The master drives rp_we, rp_addr and rp_wdata and raises rp_req, and holds all four until it sees rp_ack at 1. It then lowers rp_req. The unit lowers rp_ack after it sees rp_req at 0. The master must not raise rp_req again before it has seen rp_ack at 0. For a read, rp_rdata is valid from the cycle in which rp_ack rises until rp_ack falls.

An access takes about 2 rclk cycles plus two synchronizer delays each way, about 30 ns at 200 MHz, and at most 8 rclk cycles from rp_req to rp_ack outside resets. The unit starts an access only when its previous one has been acknowledged back across the clocks, so a request can wait a few cycles more. rclk may stop while no access is in progress and no reset is asserted.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x43435031
     - identification ("CCP1")
   * - 0x01
     - CONFIG
     - RO
     - LANES
     - [2:0] LANES, [15:8] number of block slots (16)
   * - 0x02
     - CONTROL
     - RW
     - 0
     - [0] NEIGHBOURS_OFF: score only zero and the fitted weight; [1] CCP_OFF (C-stepping): score weight zero alone; other bits read 0
   * - 0x03
     - STATUS
     - RO
     - 0
     - [4:0] blocks in flight (0 to 16), [8] decision waiting (dec_valid)
   * - 0x04
     - BLOCKS_IN
     - RO
     - 0
     - blocks whose last words ingest has written into the residual buffers, modulo 2^32
   * - 0x05
     - DECISIONS_OUT
     - RO
     - 0
     - decision words transferred, modulo 2^32
   * - 0x06
     - SCRATCH
     - RW
     - 0
     - 32 bits with no effect

Other addresses read 0 and ignore writes. Writes to read-only registers are ignored. CONTROL is sampled when the sequencer builds a block's candidate list, at the block's first round, so a write applies to the blocks that start scoring after it. A read of a counter returns its value in the clk cycle in which the access is carried out, which is the same cycle in which a concurrent increment would happen; the read sees the value before that increment.

CCP_OFF is a C-stepping change, for pictures whose picture parameter set has cross_component_prediction_enabled_flag equal to 0. While it is 1, the candidate list of a block holds weight zero alone for Cb and for Cr, so its decision word carries weight code 0 (log2_res_scale_abs_plus1 = 0, res_scale_sign_flag = 0) and the cost J of weight zero for both components. It wins over NEIGHBOURS_OFF when both are 1. Both bits are sampled together: a block's list follows them until the block's first round is issued, and is then fixed for that block. A write that is carried out while a block's list is being built therefore applies to that block if its first round is issued in a later clk cycle, and otherwise to the next block. The master cannot see that cycle, so the block at the head of the sequencer when a write lands may take either setting, but never half of each, and every block after it takes the new one. In the A- and B-steppings CONTROL[1] ignores writes and reads 0, which is how software tells the steppings apart.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer on its own clock, and every port output changes on its own clock's edges. The synchronizer's second stage closes the port masks on the first or second edge after the reset falls, and the logic behind them takes the reset from two further stages, two edges later, so that no port accepts or offers a transfer while that logic is in reset. The path from the reset pin to the masks is bounded to one clk period. rst_n must stay low for at least 20 ns and four rclk cycles, and rrst_n for at least 20 ns, with both clocks running. Resets may overlap in any way. Below, edge 1 is the first edge of the clock after the reset changes.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - ports at 0 from edge 1 or 2 after it falls, and the logic in reset from edge 3 or 4; after it rises they may rise on edge 5, so that a transfer completes on edge 6 at the earliest
   * - rst_n
     - input FIFOs, every block in flight, the output FIFO, the registers and counters, the clk side of the register handshake, and the rclk side of the handshake (through rst_n synchronized into rclk)
     - lu_ready, ch_ready, dec_valid (clk edges) and rp_ack (rclk edges)
   * - rrst_n
     - the rclk side of the register handshake only
     - rp_ack (rclk edges)

Edge 1 or 2 after a reset falls clears lu_ready, ch_ready and dec_valid on clk, and rp_ack on rclk, and edge 3 or 4, always after the ports close, is the first at which the input FIFOs, the output FIFO and the other logic of that domain take the reset. A handshake that completes before the ports close is the last one before the reset; its beat is then cleared with everything else. On release, edge 5 after the reset rises is the logic's first edge out of reset and the first at which a port may rise.

Register access across a reset. Every access is carried out once or not at all, never twice in the same register state and never with a garbled address or data.

.. list-table::
   :header-rows: 1

   * - phase when the reset asserts
     - rst_n alone
     - rrst_n alone
   * - request raised, not yet carried out
     - the rclk side returns to idle, the master still holds rp_req, and the access is carried out after the reset on the reset registers
     - the request is dropped; the access is carried out once if the clk side saw it, otherwise not at all
   * - carried out, acknowledge not yet back
     - the register file is reset, so the write's effect is lost with the reset; the master still holds rp_req, and the access is carried out again after the reset, once on the reset registers
     - the access stays done once; rp_ack stays 0, and the master starts again from idle (Integration rules)
   * - rp_ack at 1, master has not lowered rp_req
     - rp_ack falls; the rclk side is idle after the reset and carries out the acknowledged access again, with the address and data it was started with, if rp_req is still 1 on the seventh rclk edge after rst_n rises, and not if it fell before rst_n rose; in between, either
     - rp_ack falls; the rclk side waits for the old acknowledge to clear before it starts another access
   * - rp_req lowered, rp_ack not yet lowered
     - rp_ack falls; nothing is repeated
     - rp_ack falls; nothing is repeated

If the master lowers rp_req while such a repeated access is still in flight (because it had already seen rp_ack for it), the unit completes the access but does not raise rp_ack for it, so an acknowledge never answers a request that is no longer held.

A read is never acknowledged with data from before a reset of the clk domain that ended after the read was carried out: the acknowledge path from the clk side is cleared by that reset.

Integration rules
-----------------

* After rst_n alone, both stream senders abandon their interrupted blocks and restart each stream at the first beat of the same block, with the descriptor and tag. The unit's input FIFOs may have held different numbers of luma and chroma beats, so a sender that continues from its next beat would misalign the streams for good.
* After rrst_n alone, the register master starts again from idle with rp_req at 0.
* A block's decision word depends on the block alone, so blocks may be resent after a reset.
* The unit has no error output. A descriptor with a size code other than 0 to 3 cannot occur (the field has two bits).
