======================
ldpc_dec interface
======================

The decoder takes soft input on a 96-bit AXI4-Stream port and returns decisions with a status beat on
a 64-bit AXI4-Stream port, both on core_clk. Software sets it up and reads its counters through an
AXI4-Lite port on axi_clk, which also carries the interrupt. Every input is sampled, and every output
changes, at the rising edge of its own clock. A transfer takes place at an edge at which valid and
ready are both high.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - decoder clock, 900 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 450 MHz, rising edges on every other rising edge of core_clk
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the decoder, active low
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - synchronous reset of the register block, active low
   * - ``s_axis_llr_tdata``
     - in
     - 96
     - core_clk
     - four symbols of soft input
   * - ``s_axis_llr_tvalid``
     - in
     - 1
     - core_clk
     - soft-input beat valid
   * - ``s_axis_llr_tlast``
     - in
     - 1
     - core_clk
     - last beat of a frame
   * - ``s_axis_llr_tready``
     - out
     - 1
     - core_clk
     - the decoder takes a beat
   * - ``m_axis_dec_tdata``
     - out
     - 64
     - core_clk
     - decision or status beat
   * - ``m_axis_dec_tvalid``
     - out
     - 1
     - core_clk
     - decision beat valid
   * - ``m_axis_dec_tlast``
     - out
     - 1
     - core_clk
     - status beat, last of a packet
   * - ``m_axis_dec_tready``
     - in
     - 1
     - core_clk
     - the consumer takes a beat
   * - ``s_axil_awaddr``
     - in
     - 12
     - axi_clk
     - write byte address
   * - ``s_axil_awvalid``
     - in
     - 1
     - axi_clk
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - axi_clk
     - write address taken, high together with wready
   * - ``s_axil_wdata``
     - in
     - 32
     - axi_clk
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - axi_clk
     - byte enables of the write data
   * - ``s_axil_wvalid``
     - in
     - 1
     - axi_clk
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - axi_clk
     - write data taken, high together with awready
   * - ``s_axil_bresp``
     - out
     - 2
     - axi_clk
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axil_bvalid``
     - out
     - 1
     - axi_clk
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - axi_clk
     - the master takes the write response
   * - ``s_axil_araddr``
     - in
     - 12
     - axi_clk
     - read byte address
   * - ``s_axil_arvalid``
     - in
     - 1
     - axi_clk
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - axi_clk
     - read address taken
   * - ``s_axil_rdata``
     - out
     - 32
     - axi_clk
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - axi_clk
     - read response, OKAY (00) or SLVERR (10)
   * - ``s_axil_rvalid``
     - out
     - 1
     - axi_clk
     - read response valid
   * - ``s_axil_rready``
     - in
     - 1
     - axi_clk
     - the master takes the read response
   * - ``irq``
     - out
     - 1
     - axi_clk
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - core_clk (bits 0 to 6), axi_clk (bit 7)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core_clk (bits 0 to 6), axi_clk (bit 7)
     - scan chain outputs, tied to 0 in the RTL and driven once the layout flow stitches the chains

Both clocks must come from one source, with every rising edge of axi_clk on a rising edge of
core_clk. There is no synchronizer inside the block. The SoC releases each reset on its own clock.

Soft input
==========

A frame is exactly 192 beats, with tlast on beat 191. Beat b (0 to 191) carries the codeword symbols
n = 4b to 4b + 3, that is row b / 3 (integer division) and columns 4 (b mod 3) + k for k = 0 to 3.
Beat 5, for example, carries row 1, columns 8 to 11. Symbol n is in row n / 12 and column n mod 12.

===================  ==========================================================================
bits of tdata        content
===================  ==========================================================================
[24k+23:24k]         symbol k of the beat (k = 0 to 3)
[24k+4i+3:24k+4i]    LLR of bit i of symbol k (i = 0 to 5), 4-bit two's complement
===================  ==========================================================================

The LLR is ln P(bit = 0) / P(bit = 1), so a positive value favours 0, and -8 counts as a
magnitude of 8. Bit i of a symbol is the coefficient of alpha^i.

* tready is registered and a skid buffer sits at the port, so tready may be high before tvalid.
* While a frame decodes, the port gives up one cycle for each write-back to the symbol banks (one in
  every 8 cycles with one unit, two with two units) and takes a beat in every other cycle, so a
  frame loads in at most 220 cycles (256 with two units). While no frame decodes it takes a beat
  every cycle.
* tready stays low while no frame slot is free. There are two slots, one decoding and one being
  output or loaded. No beat offered while tready is low is lost, since the master holds it.
* The slot of a frame being output is free once its last row has been read from the banks, while up
  to 8 beats of its packet, the status beat included, may still wait to be taken.
* tvalid may fall between beats of a frame.

A frame whose tlast comes before beat 191 (short), or which has no tlast on beat 191 (long), is
dropped. A long frame is taken up to and including its tlast. The drop counts once in
``FRAMES_DROPPED`` and sets ``IRQ_STATUS.dropped``. tready is low for at least the cycle after the
edge that took the dropped frame's tlast, so two drops are at least two core cycles apart and each
is counted. The beat after that tlast is beat 0 of a new frame. This lets the block realign to the
demodulator after a reset of either side.

Decisions
=========

Every decoded frame gives one packet of 61 beats: 60 decision beats, then a status beat with tlast.
Packets come in the order in which the frames arrived.

With the decoder idle, a frame's first decision beat is offered 15 cycles after its tlast is taken
plus its iterations (1,069 cycles for one iteration with one unit, 565 with two, one more when the
next frame starts right behind it). A frame starts its first check 7 cycles after its tlast is taken,
or 2 cycles after the previous frame's last iteration ends if that is later. A tlast taken in the
last 5 cycles of that iteration can delay the first check by 1 more cycle (2 with two units). A
frame's first decision beat comes 8 cycles after its own last iteration ends, or 9 when the next
frame starts its first check 2 cycles after that end, once the previous packet is out. A packet
takes at most 85 cycles with tready high.

The decisions are the 640 information symbols, n' = 10r + j for rows r = 0 to 63 and columns j = 0
to 9. Symbol n' takes bits [6n'+5:6n'] of a 3,840-bit vector, and decision beat b is bits
[64b+63:64b] of that vector. Beat 0, for example, holds symbols 0 to 9 (row 0) in bits [59:0] and
the low four bits of symbol 10 (row 1, column 0) in bits [63:60].

============  ==============  ==============================================================
bits          field           meaning
============  ==============  ==============================================================
[4:0]         iterations      iterations run, 1 to 31
[8]           converged       every check was satisfied in the last iteration
[9]           aborted         1 only in the beat sent after a core reset
[31:16]       frame number    decoded frames since the last core reset, from 0, wraps at 16 bits
other         (none)          0
============  ==============  ==============================================================

* tvalid is registered with a skid buffer at the port. Once tvalid is high, tdata and tlast hold until
  the beat is taken, as AXI4-Stream requires.
* tvalid may fall between beats of a packet.
* While tready is low the beats wait. The decoder goes on until the next frame is decided and then
  waits for its slot, and the soft input waits for a free slot in turn. Nothing is dropped.
* After every core reset, the power-on reset included, the first beat sent is a status beat with
  aborted = 1, tlast = 1 and every other bit 0. It closes a packet that the reset left open, and the
  consumer discards it.

Registers
=========

The register block has a 12-bit byte address and 32-bit data. Addresses are decoded on bits [11:2],
and bits [1:0] are ignored.

Two revisions of the register block exist. Release 1.0 is the first. Release 1.1 (ECO 1) adds the
``failed`` interrupt and the ``FRAMES_FAILED`` counter, and changes the ID so that software can tell
the two apart. The table gives revision 1.1, and its last column names the revision in which a
register or field first appears.

.. list-table::
   :header-rows: 1
   :widths: 8 19 7 12 44 10

   * - offset
     - name
     - access
     - reset
     - fields
     - revision
   * - 0x000
     - ID
     - RO
     - 0x4C440101
     - identifier (0x4C440100 in release 1.0)
     - 1.0, value 1.1
   * - 0x004
     - CTRL
     - RW
     - 0x0000010A
     - [4:0] max_iter (0 is taken as 1), [8] early_stop_en
     - 1.0
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [0] done, [1] dropped, [2] failed
     - 1.0, [2] 1.1
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0x00000000
     - [0] done (a frame has finished its last iteration), [1] dropped (a frame was dropped), [2]
       failed (a frame finished without converging)
     - 1.0, [2] 1.1
   * - 0x010
     - FRAMES_DECODED
     - RO
     - 0x00000000
     - [31:0] frames decoded, wraps
     - 1.0
   * - 0x014
     - FRAMES_DROPPED
     - RO
     - 0x00000000
     - [31:0] frames dropped as short or long, wraps
     - 1.0
   * - 0x018
     - LAST_FRAME
     - RO
     - 0x00000000
     - [4:0] iterations, [8] converged, of the last decoded frame
     - 1.0
   * - 0x01C
     - PERF_ITERATION
     - RO
     - 0x00000000
     - [11:0] core cycles of an iteration, from its first check issue to the cycle in which the next
       iteration issues its first check, or would issue it after a frame's last iteration
     - 1.0
   * - 0x020
     - PERF_ROUND_TRIP
     - RO
     - 0x00000000
     - [7:0] core cycles from symbol bank 0's read-address edge to its write edge, for the first
       check of a frame
     - 1.0
   * - 0x024
     - PERF_CHECK_INTERVAL
     - RO
     - 0x00000000
     - [7:0] core cycles between two consecutive check issues to unit 0 within a layer
     - 1.0
   * - 0x028
     - FRAMES_FAILED
     - RO
     - 0x00000000
     - [31:0] decoded frames whose status beat has converged = 0, wraps
     - 1.1

Fields not listed read 0 and ignore writes. A write to an RO register is ignored and answered with
OKAY. The offsets 0x02C to 0xFFC are unmapped in release 1.1, and 0x028 to 0xFFC in release 1.0. A
write there is ignored and a read returns 0, both with SLVERR.

The failed event is the done event of a frame whose status beat has converged = 0. It comes at the
same edge as that frame's done event, so such a frame sets both ``IRQ_STATUS.done`` and
``IRQ_STATUS.failed`` and counts in both ``FRAMES_DECODED`` and ``FRAMES_FAILED``. A converging
frame sets neither the failed bit nor the counter. The converged level that qualifies the event is
not cleared by a core reset, so a done event whose pulse finishes after a core reset reports its own
frame. The failed bit follows the rules of the other two bits.

CTRL is sampled by the core at the edge at which a frame's decoding starts, and that frame keeps the
values it sampled. The counters change with the done, dropped and failed events.

* done: a frame has finished its last iteration. It reaches the register block 1 or 2 core cycles
  after that iteration ends, 6 to 8 cycles before the frame's first decision beat is offered, and
  does not wait for the packet.
* dropped: ``IRQ_STATUS.dropped`` and ``FRAMES_DROPPED`` change at the first axi edge after the edge
  that takes the dropped frame's tlast.

``LAST_FRAME`` and the PERF registers are loaded with the done event, so they describe the last
decoded frame, and the PERF figures are its last measurements. The testbench reports them as figures, and the sign-off
goals compare them with the limits in ``specification.rst``.

AXI4-Lite
---------

* The write address and write data beats are taken on their own handshakes, in either order and
  any number of cycles apart. awready is high while no write address waits for its data and no
  write response is pending, and low otherwise. wready is high while no write data waits for its
  address and no write response is pending, and low otherwise. Both are registers.
* The first beat of a write is held until the other is taken. The write takes effect at the edge
  that takes its second beat, or both beats if they come together.
* bvalid rises in the cycle after the write takes effect and holds, with bresp, until bready.
* wstrb is honoured per byte. A byte with its strobe low keeps its value, and in IRQ_STATUS it clears
  nothing.
* A read is taken at the edge at which arvalid and arready are both high. arready is high while no
  read response is pending and low while one is pending. rvalid rises in the cycle after the read is taken and holds, with
  rdata and rresp, until rready.
* A read returns the register as it stood before the edge at which the read is taken.

Interrupt
---------

irq is a register on axi_clk that holds the OR of the bits of IRQ_STATUS & IRQ_ENABLE. It is loaded
from the values that these registers take at the same edge, so it rises together with a status bit
whose enable is 1, or with the enable of a status bit that is already 1. It stays high until
software clears the status bit or the enable bit, or until an axi reset.

Events from the core cross as pulses of exactly two core cycles, so each is seen by exactly one axi
edge and counted once. An event that is raised before a core reset takes effect still finishes its
pulse and is counted, as failed too if its frame did not converge. Counted at the edge E0 that first
samples core_rst_n low, this means:

* a dropped frame whose tlast is accepted at E0 or earlier is counted as dropped,
* a frame counts as decoded (and as failed, if it did not converge) only if the core raised its done
  event before E0, and a frame that would have been done at E0 is lost with the other frames in
  flight.

An event that reaches the axi side while it is in reset is not counted and sets no status bit.

Resets
======

Each reset port is sampled by a register in its own domain, and the logic uses that copy. Let E0 be
the first edge at which the port is sampled low and R0 the first edge at which it is sampled high
again. Either reset may be as short as one cycle of its clock.

* The first cycle of reset is the cycle after E0. From then on every ready, valid and irq output of
  that domain is low, because each is its register ANDed with a registered copy of the reset beside
  the port. No transfer is taken at E1 (the edge after E0) or at any later edge up to and including
  R0.
* A transfer taken at E0 itself belongs to the work in flight and is lost with it. For the soft input
  such a beat is dropped with its frame. An AXI4-Lite transfer taken at E0 gets no response, a write beat
  that waits for its partner is discarded, and the master is expected to be in reset too.
* The first cycle after reset is the cycle after R0. The outputs then follow their own registers,
  and the first transfer can be taken at the edge after R0. The AXI4-Lite readies are high in that
  cycle, so a read or write offered then is taken at that edge. On the streams a transfer offered
  in that cycle is held by its master until ready rises, and is then taken normally.

core_rst_n alone
----------------

* Every frame in flight is dropped, whether loading, decoding or being output. These drops are not
  counted and raise no event.
* s_axis_llr_tready and m_axis_dec_tvalid are low during the reset. A decision beat that was waiting
  is withdrawn without a transfer.
* The registers keep their values, and irq stays as it was.
* After the reset, the decision port first sends the aborted status beat. The frame number restarts
  at 0.
* The first soft-input beat taken after the reset is beat 0 of a new frame. If the demodulator was in
  the middle of a frame, that frame ends on its tlast at the wrong length and is dropped and counted.

axi_rst_n alone
---------------

* Every register returns to its reset value, the counters, LAST_FRAME and the PERF registers
  included. The AXI4-Lite ready and valid outputs and irq are low during the reset.
* The streams go on. The frame being decoded finishes with the configuration that it sampled at its
  start. Later frames sample CTRL as it then stands, which is its reset value unless software has
  written it since.
* A read offered in the first cycle after the reset is taken at the next edge and returns the
  reset value.

Both resets at once do what each would do alone.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 54 10

   * - case
     - outcome
     - revision
   * - AXI4-Lite write address and data beats in different cycles, in either order
     - The first beat is held and its ready stays low. The write takes effect at the edge that takes
       the second beat, and bvalid rises in the next cycle.
     - 2.1
   * - AXI4-Lite read of a register taken at the edge at which a write to it takes effect
     - The read returns the value before the write. The write takes effect.
     - 1.0
   * - Read of a counter or status register at the edge at which the core updates it
     - The read returns the value before the update.
     - 1.0
   * - CTRL written while a frame decodes
     - The frame keeps the configuration it sampled. A write that takes effect at or after the edge
       at which a frame's decoding starts applies from the next frame.
     - 1.0
   * - IRQ_STATUS write of 1 to a bit taking effect at the edge at which the hardware sets that bit
     - The set wins and the bit stays 1. Other bits clear as written.
     - 1.0, failed bit 1.1
   * - Done and dropped events at the same edge
     - Each sets its own bit and counts in its own counter.
     - 1.0
   * - Failed and dropped events at the same edge
     - Each sets its own bit and counts in its own counter, and the failing frame also sets the done
       bit and counts as decoded.
     - 1.1
   * - A failing frame and a converging frame decided back to back, in either order
     - Each sets the done bit and counts in FRAMES_DECODED. Only the failing one sets the failed bit
       and counts in FRAMES_FAILED.
     - 1.1
   * - Write to an RO register or counter
     - Ignored, OKAY. A count taken at that edge is kept.
     - 1.0
   * - A frame offered while both slots are busy
     - tready stays low until a slot frees. No beat is lost.
     - 1.0
   * - Decision beats while m_axis_dec_tready is low
     - The beat is held with tvalid high. The decoder finishes the frame it holds and then waits,
       and the soft input waits for a free slot.
     - 1.0
   * - tlast early or late
     - The frame is dropped and counted once. tready is low in the cycle after its tlast, and the
       next beat taken starts a new frame.
     - 1.0
   * - Two malformed frames back to back (one-beat frames, for example)
     - Each is counted, since drops are at least two core cycles apart.
     - 1.0
   * - core_rst_n alone, in any state
     - Frames in flight are dropped, the registers keep their values and the decision port sends an
       aborted status beat first.
     - 1.0
   * - core_rst_n while a decision packet is open
     - The aborted status beat with tlast closes it, so no two packets join.
     - 1.0
   * - axi_rst_n alone, in any state
     - Registers return to their defaults. The current frame finishes with its sampled
       configuration.
     - 1.0
   * - An event raised just before a core reset takes effect
     - Its pulse finishes and it is counted.
     - 1.0
   * - The done event of a failing frame raised just before a core reset takes effect
     - Its pulse finishes after the reset. The frame counts as decoded and as failed, and sets both
       bits.
     - 1.1
   * - FRAMES_FAILED and IRQ_STATUS.failed across axi_rst_n in mid-traffic
     - Both return to 0. A read in the first cycle after the reset returns 0, and failing frames
       decided after the reset count from 0.
     - 1.1
   * - Read and write of one memory address in one cycle
     - Cannot happen in operation, because of the port schedule. The simulation model returns the old
       word.
     - 1.0
