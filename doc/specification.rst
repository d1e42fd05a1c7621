==========================
ldpc_dec specification
==========================

The block ``ldpc_dec`` decodes one quasi-cyclic non-binary LDPC code over GF(64) with layered
extended min-sum (EMS) decoding. A codeword has 768 symbols of 6 bits, and 640 of them carry
information, so a frame holds 3,840 information bits at rate 5/6. The block is one of four decoder
instances in the baseband SoC of a satellite terminal. It runs at 900 MHz on ASAP7 cut to seven
metal layers, holds 14 SRAM macros and about 50,000 placed instances, and is laid out flat as a
single level.

The decoder follows "Design of Ultra-High Throughput Rate NB-LDPC Decoder" (H. Harb, 2018),
sections "EMS Algorithm and Architectures", "CN and Presorting" and "Parallel Pipelined LLR
Generator Architecture". The rules in this document are the project's own and are binding where
they differ from that work. The Python model in ``model/ldpc`` and the RTL agree with them bit for
bit. The ports, streams and registers are specified in ``interface.rst``.

Throughput
==========

Each check-node unit (CNU) takes one check every 8 cycles. We plan two units, so a layer of 64
checks issues in 252 cycles and an iteration takes at most 560 cycles (see `Pipeline and cycle
budget`_). A frame needs as many iterations as it runs, and its 3,840 information bits then give
the following rates at 900 MHz.

================  =====================  =====================
iterations        cycles per frame       information rate
================  =====================  =====================
1                 560                    6.17 Gbit/s
5                 2,800                  1.23 Gbit/s
10 (default)      5,600                  0.62 Gbit/s
================  =====================  =====================

The figures use the 560-cycle bound, and an iteration of 550 cycles raises them by 2%. Loading a
frame takes about 256 cycles and sending the previous frame's decisions about 90. Both run in the
other frame slot while a frame decodes, and together they take less than one iteration. Loading and
output therefore never hold the decoder back, and one iteration per frame is the highest frame
rate.

Code
====

The field is GF(64) with the primitive polynomial x^6 + x + 1 (``0x43``). A symbol is 6 bits, and
bit i is the coefficient of alpha^i, so alpha is ``6'b000010``. Addition is XOR and a product is
the polynomial product reduced modulo ``0x43``.

The parity-check matrix H is a 2 x 12 array of 64 x 64 circulant permutation blocks. Block (l, j)
has a shift s(l,j) and a non-zero coefficient h(l,j). Layer l holds checks 64l to 64l + 63, and
check 64l + c reads row r = (c + s(l,j)) mod 64 of every column j. The symbol in row r and column j
is codeword index n = 12r + j, which is row-major and also the stream order. Columns 0 to 9 are
information and columns 10 and 11 parity. The model encodes systematically by solving the 128 x 128
parity system.

The table is built by the rules s(0,j) = (11j + 3) mod 64, s(1,j) = (6j + 3) mod 64, and
h(0,j) = alpha^((7j + 1) mod 63), h(1,j) = alpha^((13j + 20) mod 63). Its single source is
``code/h_table.txt`` (layer, column, shift, exponent), which the model reads and from which
``model/gen_code_pkg.py`` writes ``rtl/ldpc_code_pkg.sv``. Coefficients are given as 6-bit values.

.. list-table::
   :header-rows: 1

   * - j
     - s(0,j)
     - h(0,j)
     - h(0,j)^-1
     - s(1,j)
     - h(1,j)
     - h(1,j)^-1
   * - 0
     - 3
     - alpha^1 = 000010
     - 100001
     - 3
     - alpha^20 = 111100
     - 110111
   * - 1
     - 14
     - alpha^8 = 001100
     - 101110
     - 9
     - alpha^33 = 010010
     - 110011
   * - 2
     - 25
     - alpha^15 = 101000
     - 001101
     - 15
     - alpha^46 = 110010
     - 100110
   * - 3
     - 36
     - alpha^22 = 110101
     - 011101
     - 21
     - alpha^59 = 111101
     - 010000
   * - 4
     - 47
     - alpha^29 = 111000
     - 100100
     - 27
     - alpha^9 = 011000
     - 010111
   * - 5
     - 58
     - alpha^36 = 010110
     - 001110
     - 33
     - alpha^22 = 110101
     - 011101
   * - 6
     - 5
     - alpha^43 = 110111
     - 111100
     - 39
     - alpha^35 = 001011
     - 011100
   * - 7
     - 16
     - alpha^50 = 110100
     - 001010
     - 45
     - alpha^48 = 001101
     - 101000
   * - 8
     - 27
     - alpha^57 = 111110
     - 000011
     - 51
     - alpha^61 = 110001
     - 000100
   * - 9
     - 38
     - alpha^1 = 000010
     - 100001
     - 57
     - alpha^11 = 100011
     - 010101
   * - 10
     - 49
     - alpha^8 = 001100
     - 101110
     - 63
     - alpha^24 = 010001
     - 110110
   * - 11
     - 60
     - alpha^15 = 101000
     - 001101
     - 5
     - alpha^37 = 101100
     - 000111

The generator refuses a table that breaks either of two rules.

* The 12 differences s(0,j) - s(1,j) mod 64 are distinct (here 0, 5, 10, ..., 55). Two checks of
  one layer never share a symbol. A check of layer 0 and one of layer 1 share the symbol of column
  j only if their indices differ by that column's difference, so they share at most one symbol and
  the graph has no 4-cycle.
* The parity part (columns 10 and 11) is invertible over GF(64). Each block is h x^s in the ring
  GF(64)[x]/(x^64 - 1), and circulants commute, so the 128 x 128 matrix is invertible when its
  2 x 2 block determinant is a unit of that ring. Over GF(2), x^64 - 1 = (x + 1)^64, so an element
  is a unit exactly when it is non-zero at x = 1, where the shifts vanish. The test is therefore
  h(0,10) h(1,11) != h(0,11) h(1,10). Here the products are alpha^45 (``011001``) and alpha^39
  (``110110``).

Units and data flow
===================

One module is written per file. ``N_CNU`` is the sizing parameter (1 to 3, planned 2) and is set
after the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - count
     - function
   * - ``llr_gen``
     - 1, 4 lanes
     - 6 LLRs of 4 bits per symbol to four intrinsic candidates with costs
   * - ``load_ctrl``
     - 1
     - soft-input stream slave, frame check, writes initial posteriors into the free frame slot
   * - ``ram_1r1w_128x64``
     - 14
     - wrapper of ``fakeregfile_128x64`` with bank-side input and output registers
   * - ``sched``
     - 1
     - frame slots, iterations, layers, check issue, drain, early stop
   * - ``cnu``
     - N_CNU
     - one check every 8 cycles: ``vn_lane`` x 12, ``presort``, ``bubble_cn``, ``wb_lane`` x 12
   * - ``dec_out``
     - 1
     - reads the decided slot, packs 64-bit beats and the status beat, decision stream master
   * - ``axil_regs``
     - 1
     - AXI4-Lite slave, registers, interrupt (axi_clk)
   * - ``clk_gate``
     - many
     - wrapper of the kit's ICG cell

A frame enters as 192 beats of four symbols. ``llr_gen`` turns each symbol's six LLRs into four
candidates, and ``load_ctrl`` writes them as initial posterior words into the 12 symbol banks, one
bank per column. ``sched`` then issues checks. For each check a CNU reads one posterior word from
every symbol bank and the check's previous message from its check bank. The 12 ``vn_lane`` units
remove that message and rotate the result into the check domain, ``presort`` orders the edges,
``bubble_cn`` forms the new message, and the 12 ``wb_lane`` units merge it into new posteriors that
go back to the same addresses. The message itself goes to the check bank. When the frame stops,
``dec_out`` reads candidate 0 of every information symbol and sends the decisions.

Decoding algorithm
==================

The rules below define the decoder exactly. Every cost is an unsigned integer unless called signed,
``min`` saturates, and h^-1(l,j) is the inverse of h(l,j).

Intrinsic candidates
--------------------

For each symbol the six LLRs (4-bit two's complement, LLR = ln P(bit=0)/P(bit=1)) give four
candidates.

1. Hard bit i is 1 if LLR_i < 0. The magnitude is mag_i = abs(LLR_i), from 0 to 8 (-8 gives 8).
2. The bits are ordered by (mag_i, i) ascending. The first three are p1, p2 and p3 with
   magnitudes m1 <= m2 <= m3.
3. Candidate 0 is the hard value at cost 0. Candidate 1 is hard ^ (1 << p1) at cost m1, and
   candidate 2 is hard ^ (1 << p2) at cost m2.
4. Candidate 3 is hard ^ (1 << p3) at cost m3 if m3 < m1 + m2. Otherwise it is
   hard ^ (1 << p1) ^ (1 << p2) at cost m1 + m2.

The initial posterior word holds these values as g0 to g3 and their costs as c1 to c3, with
b0 = b1 = 0 and f = 0.

Schedule
--------

* An iteration is layer 0 (checks 0 to 63) followed by layer 1 (checks 64 to 127).
* In the first iteration of a frame the stored messages are ignored. No subtraction is made and
  R = 0 for every candidate. The check banks are never cleared.
* Frames decode in arrival order, in two frame slots used in turn.
* The configuration (max_iter, early_stop_en) is sampled when a frame's decoding starts.

VN update
---------

Lane j of the check (l, c) reads the posterior word P of the symbol in row r = (c + s(l,j)) mod 64,
column j.

1. After the first iteration, the old extrinsic of edge j is rebuilt from the old message of the
   check. For each slot k whose tag is neither j nor 15, x_k = h^-1(l,j) * (gf_k ^ P.b_l) with
   cost R_k = cost_k. D_old is the default cost of the old message (see `Word formats`_). It is
   taken from slot 7 even when that slot's tag is j.
2. Candidate i (i = 0 to 3) has cost_0 = 0 and cost_i = P.c_i. R_i is 0 in the first iteration or
   when P.f[i] = 1. Otherwise R_i is the R_k of the x_k equal to g_i, and D_old if there is none.
   M_i = cost_i - R_i, signed.
3. The four pairs (M_i, g_i) are sorted by M ascending, and equal M keeps the lower i first. Each is
   normalized as M'_i = min(255, M_i - M_min), so M'_0 = 0.
4. The VN message of edge j is the sorted symbol-domain values u_0 to u_3, the 8-bit costs M'_0 to
   M'_3 and the check-domain values v_{j,i} = h(l,j) * u_i.
5. The lane also keeps hard_j = h(l,j) * P.g0 for the syndrome test, and P.g0 and P.b_(1-l) for
   the write-back.

The gf values of a stored message are distinct, so at most one x_k can match a candidate.

Presort and check node
----------------------

1. key_j = min(63, M'_1 of edge j). The edges are sorted by (key_j, j) ascending, which gives the
   permutation pi, with grid row r holding edge pi(r). S0 is the XOR of v_{j,0} over all 12 edges.
2. The grid has rows r = 0 to 5, the first six presorted edges. Entry k = 1 to 3 of row r, with
   e = pi(r), has delta = v_{e,k} ^ v_{e,0}, cost = min(63, M'_{e,k}) and tag = e.
3. Duplicates are removed ahead of selection. An entry is removed when another grid entry has the
   same delta and a smaller (cost, row) pair, compared lexicographically. The entries of one row
   have distinct deltas. Each row is then compacted, keeping its entries in k order.
4. Selection runs for 7 steps. Among the rows with an entry left, the head with the least
   (cost, row) is taken, the syndrome (gf = S0 ^ delta, cost, tag) is emitted and that row is
   popped. When no row has an entry left, the empty syndrome (gf 0, cost 63, tag 15) is emitted.
5. The message is slot 0 = (S0, cost 0, tag 12) and slots 1 to 7 = the seven emitted syndromes in
   order.

The costs of a row do not decrease with k, so the selection emits the kept entries in
(cost, row, k) order. Message costs are then non-decreasing and all gf values in a message are
distinct. The other six edges contribute only their v_{j,0} to S0.

Write-back
----------

Lane j takes the new message, its own VN message (u_i, M'_i, v_{j,0}) and the layer l.

1. For each slot k whose tag is neither j nor 15, y_k = h^-1(l,j) * (gf_k ^ v_{j,0}) and
   R_k = cost_k. D_new is the default cost of the new message.
2. Entries are listed in this order, with index 0 upwards.

   * VN entries, i = 0 to 3: value u_i, cost M'_i + R, where R is the R_k of the y_k equal to u_i,
     or D_new if there is none. Flag 0.
   * Extrinsic entries: the slots k, in ascending order, whose y_k equals no u_i, at most the first
     four of them. Value y_k, cost M'_3 + R_k, flag 1.

3. The four entries with the least (cost, index) form the new posterior. g0 to g3 are their values
   in that order, c_i = min(255, cost_i - cost_0), f[i] is the flag of entry i, b_l = v_{j,0} and
   b_(1-l) is kept from P.
4. The lane's hard value changed when the new g0 differs from P.g0.

Entry costs reach 255 + 63 = 318 and need 9 bits before the saturation of step 3.

The skip flag marks a candidate that entered the posterior with the default VN cost M'_3 and no
VN cost of its own. Its next VN update subtracts nothing from it. Without the flag the other
layer's default would be subtracted from a cost that never held it, and the candidate could turn
negative and wrongly best.

Early stop and frame end
------------------------

* check_ok of a check is true when XOR over j of hard_j is 0 and no lane's hard value changed.
* With early_stop_en set, a frame stops after an iteration in which all 128 checks were ok.
  Otherwise, or if that never happens, it stops after max_iter iterations. A max_iter of 0 is taken
  as 1, and the default is 10 (early stop enabled).
* converged is true when all 128 checks were ok in the last iteration run, with early stop enabled
  or not. iterations is the number of iterations run, from 1 to 31.
* The decisions are g0 of every information symbol. When converged is set they satisfy all 128
  checks.

Word formats
============

Posterior symbol word
---------------------

A symbol bank word holds one symbol. Bank j holds column j.

==========  ==========  ============================================================
bits        field       meaning
==========  ==========  ============================================================
[5:0]       g0          candidate 0, symbol domain, also the hard decision
[11:6]      g1          candidate 1
[17:12]     g2          candidate 2
[23:18]     g3          candidate 3
[31:24]     c1          cost of candidate 1 minus cost of candidate 0, saturates at 255
[39:32]     c2          same for candidate 2
[47:40]     c3          same for candidate 3 (c1 <= c2 <= c3)
[53:48]     b0          best value last sent to the layer-0 check, check domain
[59:54]     b1          best value last sent to the layer-1 check, check domain
[63:60]     f[3:0]      skip flag of candidate i, set when it entered without a VN cost
==========  ==========  ============================================================

The word is 4 x 6 + 3 x 8 + 2 x 6 + 4 = 64 bits.

Syndrome and message
--------------------

==========  ==========  ============================================================
bits        field       meaning
==========  ==========  ============================================================
[5:0]       gf          GF value, check domain
[11:6]      cost        0 to 63
[15:12]     tag         0 to 11 deviating column, 12 S0, 15 empty slot (gf 0, cost 63)
==========  ==========  ============================================================

A message has 8 syndromes, slot k at bits [16k+15:16k] of 128 bits. The default cost D of a message
is the cost of slot 7 if its tag is not 15, and 63 otherwise.

Check bank e holds the checks of parity e (bank 0 the even checks, bank 1 the odd ones). Check
64l + c is stored at the two addresses {(64l + c) >> 1, half}. Half 0 holds slots 0 to 3 and half 1
slots 4 to 7, each slot at bits [16k+15:16k] of the 64-bit word, with k counted within the half.

Memories and port schedule
==========================

All 14 memories are the kit's ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits), with both clocks
on core_clk.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - instance
     - content
     - address (7 bits)
   * - ``u_sym_bank_0`` .. ``u_sym_bank_11``
     - posterior word of each symbol of column j, two frame slots
     - {slot, row}, slot in bit 6
   * - ``u_msg_bank_0``, ``u_msg_bank_1``
     - halves of the messages of the even and odd checks
     - {(64l + c) >> 1, half}, half in bit 0

* Each instance is a ``ram_1r1w_128x64`` wrapper with the macro ``u_mem`` inside. The wrapper
  registers ren, raddr, wen, waddr and wdata on the bank side and registers rdata. The write mask is
  ``{64{wen}}``, so whole words are written and no tie cells are needed.
* ren and wen are forced low while scan_en is high, so scan shift neither writes nor reads.
* The macro's read data comes 218 ps after the clock edge, and setup and hold are 50 ps. The kit
  gives a typical view only (0.7 V, 25 C), so we time it at the slow corner with a 10% derate, and
  every figure that rests on it is an estimate.
* The project's simulation model ``rtl/models/fakeregfile_128x64.sv`` returns the old word when a
  read and a write meet on one address in one cycle, holds rdata while ren is low, and never stops
  the simulation. The wrapper asserts that such a meeting does not occur, but only after the first
  reset and with scan_en low, so gate-level runs from random or all-ones states and scan shift do not
  trip it.

The ports of every symbol bank follow an 8-cycle phase ph (0 to 7), counted at the macro edges.

============  =====================================  ====================================
port          user                                   phases
============  =====================================  ====================================
read          CNU0                                   0
read          CNU1                                   4
read          ``dec_out``                            1, 2, 3, 5, 6, 7
write         write-back of CNU0                     6
write         write-back of CNU1                     2
write         ``load_ctrl``                          0, 1, 3, 4, 5, 7
============  =====================================  ====================================

The write-back phases follow from the 22-cycle round trip. The loader therefore writes at most 6
beats in every 8 cycles, and a frame loads in about 256 cycles. ``dec_out`` reads the decided slot
in its six read phases, and a frame's decisions go out in about 90 cycles. Each CNU reads and writes
the two halves of a check's message once per check. With two units each has a check bank of its
own.

No read and write meet on one address in operation. Within a layer every symbol is read once, and
the next layer's first read follows this layer's last write. The loader and ``dec_out`` work in the
slot that is not decoding, and a message is written long before its check is read again.

Pipeline and cycle budget
=========================

A layer issues 32 checks to each unit, CNU0 the even c and CNU1 the odd c, 4 cycles apart. The round
trip of a check runs from the edge at which a symbol bank takes the read address to the edge at which
it takes that symbol's write. The issue register and the bank-side address register come before it
and are the same for every read. The round trip must not exceed 24 cycles, because the next layer
reads the posteriors that this layer writes.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - step
     - cycles
   * - memory read into the bank-side output register
     - 1
   * - transport to the CNU input register
     - 1
   * - VN update: rebuild, subtract, best four, normalize, rotate
     - 3
   * - presort: sort network and switch, S0
     - 3
   * - duplicate removal over the grid
     - 1
   * - bubble selection: S0, then 7 syndromes one per cycle
     - 8
   * - output register of the message
     - 1
   * - write-back: last merge, inverse rotation, best four
     - 2
   * - transport and bank-side input register, memory write
     - 2
   * - round trip
     - 22 (margin 2)

The six CNU steps add up to 18 cycles, ``CNU_LATENCY`` in ``rtl/ldpc_pkg.sv``, from the CNU input
register to the write-back register. The write-back lanes merge each syndrome as it is emitted, so
only the last merge lies after the selection. Bubble selection is the one loop that closes in a
single cycle. It compares the six row heads, takes the least and pops its row. Because duplicates
are already gone, the selection emits syndromes in cost order and no sorter follows it.

An iteration is 2 x (layer issue span + round trip + drain).

* The issue span is 31 x 8 + 4 = 252 cycles, from CNU0's first issue to CNU1's last.
* The round trip is 22 cycles.
* The drain is at least 1 cycle, because a read at the write's own edge would return the old word.
  If the next layer's first read waits for CNU0's issue phase, the drain is 6 cycles.

The iteration is therefore between 550 and 560 cycles and must not exceed 560. The exact figure is
measured by the testbench (``bench_iteration_cycles``) and reported in ``PERF_ITERATION``. With one
unit, a layer issues 64 checks in 504 cycles and an iteration takes about 1,060 cycles. That case
gets its own goal if synthesis leads to one unit.

Clocks, resets and modes
========================

==========  ==========  ==========  ====================================================
clock       port        period      use
==========  ==========  ==========  ====================================================
core_clk    core_clk    1.111 ns    everything but the register block
axi_clk     axi_clk     2.222 ns    ``axil_regs`` and irq
==========  ==========  ==========  ====================================================

axi_clk is synchronous at half rate, with its rising edges on every other rising edge of core_clk,
and enters on its own port. No crossing is asynchronous and there are no synchronizers.

* Configuration crosses from the axi side as levels, which the core samples at a frame's start.
* The events done and dropped cross from the core as pulses of exactly two core cycles, so exactly
  one axi edge sees each one. Every crossing idles at 0, so a reset of one side alone raises no
  event. No toggle crosses.
* core_rst_n and axi_rst_n are synchronous and active low. Each is registered in its own domain and
  the logic uses the registered copy. Every ready, valid and irq output is its register ANDed with a
  registered copy of the reset placed beside the port, so no port accepts a transfer while the logic
  behind it is in reset.
* A reset of one domain alone leaves the other working. A core reset drops the frames in flight and
  keeps the registers. An axi reset returns the registers to their defaults while the core finishes
  its frame. ``interface.rst`` gives the outcome at every port.

Two modes are timed.

==========  =====================================  ==========
mode        clocks                                 scan_en
==========  =====================================  ==========
func        core_clk 1.111 ns, axi_clk 2.222 ns    0
shift       both clock ports at 100 MHz            1
==========  =====================================  ==========

There are 8 scan chains. Chains 0 to 6 run on core_clk and chain 7 on axi_clk, so no chain crosses a
clock and no lockup latches are needed. Scan flops are swapped in after synthesis and the chains are
stitched by placement, so ``scan_out`` is tied to 0 in the RTL. The clock gates (``clk_gate``
around ``ICGx1_ASAP7_75t_R``) take scan_en as their test enable. The VN and presort stage registers
are clock gated.

Floorplan
=========

The block is a rectangle of 1.4:1 with its long edges north and south, at 50% starting utilization.

* The macros stand upright (33.6 um high, pins on their long side on M4) in two rows flush with the
  north and south core edges. Symbol banks 0 to 5 and the even check bank form the north row, banks 6
  to 11 and the odd check bank the south row.
* The macros are placed back to back in pairs (R0 beside MY), so every pin edge faces a channel of at
  least 15 um. A row of three pairs and one single macro with three channels is about 104 um wide.
  The south row leaves a gap at the centre for the control pins.
* The band between the rows is about 58 um high. It holds ``llr_gen`` and ``load_ctrl`` at the
  west edge, CNU0 west of the centre beside the even check bank, CNU1 east of the centre beside the
  odd one, ``dec_out`` at the east edge, and ``sched`` with ``axil_regs`` at the south centre. Each
  CNU gets a placement region.
* The clocks enter at the south centre. The macros' clock pins join the register tree and are tapped
  about 40 ps ahead of their bank-side input registers. The 50 ps macro hold at the fast corner is
  then met with few buffers, and the read path, which has the most slack, pays for it.

==============================================  ==========  ==================
pins                                            edge        count
==============================================  ==========  ==================
soft input (``s_axis_llr_*``)                   west        99
decisions (``m_axis_dec_*``)                    east        67
AXI4-Lite and irq                               south       107
clocks, resets, scan                            south       21
==============================================  ==========  ==================

All pins are on M4 and M5.

Metal stack and M7 reserve
==========================

The terminal has dropped M8 and M9. A script copies the kit's platform into the build folder and
removes M8, M9, V7 and V8 from the technology LEF, the tracks, the RC settings, extraction and the
grid. The kit's DRC and LVS decks stay as they are. Signals route on M2 to M6.

The top routes over the block on every third M7 track, at x = 0.016 + 0.192 m um from the block
origin (m = 0, 1, 2, ...). No block M7 or V6 shape may come within 48 nm of those centres, and the
LEF abstract leaves them open. M7 wires are one track wide (32 nm), because the next width in the
kit's table needs 72 nm of spacing, which the free tracks do not leave. Block M7 is therefore only
the power grid, VDD and VSS alternating on the free tracks, at x = 0.080 + 0.192 m and
x = 0.144 + 0.192 m. The supply enters only at the north and south ends of these straps, and the
sign-off power analysis places its sources there (power.sources), not along the whole straps. A
hand-over script checks the GDS for shapes on M8, M9, V7, V8 and the reserve.

Power grid and IR drop
======================

The limit is 3% of 0.7 V, 21 mV per rail, for the block alone. For straps of sheet resistance r,
fed from both ends, under a uniform load, the worst drop is at the middle and comes to about

   drop = I x r x (H / W) / (8 f)

for a block of height H and width W, with f the share of the width that one net covers. M7 has
r = 0.40 ohm per square (12.5 ohm/um at 32 nm in the platform's RC table), H / W = 1 / 1.4 and
f = 1/6 per net (one 32 nm strap per 192 nm). This gives 0.215 ohm x I, so M7 alone allows about
98 mA per rail.

We estimate 55 to 65 mW at the typical corner, which is 80 to 93 mA. Of this, 28 mW are the
memories at 2 mW each. The bubble selection, the message output and the write-back lanes run every
cycle and are counted at full duty. Only the VN and presort stages, active one cycle in eight, are
counted as gated. M7 alone would drop 17 to 20 mV under a uniform load, and more in practice
because the logic sits in the central band, where the drop is deepest. A sheet model of the
floorplan (``design_review.rst``, row 2) gives about 23 mV (3.3%).

The grid therefore adds M5 straps of 0.216 um every 2.16 um for each net (f = 0.1), running north to
south over the whole core and the macros in parallel with M7, and M6 straps join M5 and M7. M5 has
0.46 ohm per square, so the M5 part alone is 0.41 ohm x I, and together with M7 it comes to
0.141 ohm x I, 13 mV at 93 mA. With the central load the same sheet model gives about 15 to
18 mV. The
M5 straps, with their spacing, take about a third of the M5 tracks.

The memories count with the specification's 2 mW each. Sign-off adds this figure to the Liberty's
own power, and the kit's view charges 1.345 pJ per clock edge on each of its two clocks (about
5 mW a memory at 900 MHz). The flow and sign-off therefore read a copy of that Liberty, built at
build time, with its power and leakage groups removed. The first power run must show about 28 mW of
macro power.

Main sizes
==========

These are estimates and the first synthesis fixes them.

* Macros: 14 x 8.36 x 33.6 um = 3,932 um2 (the LEF size of ``fakeregfile_128x64``).
* Standard cells: about 7,000 um2.
* Core at 50%: 21,900 um2, so about 175 x 125 um at 1.4:1.
* The die width is a multiple of 1.728 um, the least common multiple of the 0.192 um reserve period
  and the 0.054 um site, so the reserve and the sites line up at both edges. The height is a
  multiple of 8.64 um, the least common multiple of the 0.27 um row and the 0.064 um M6 pitch.
  The floorplan script takes the cell area of the synthesized netlist and picks a die on these steps
  within 2% of 1.4:1. At the estimate the nearest sizes at exactly 1.4:1 are 169.344 x 120.96 um
  (53% utilization) and 181.44 x 129.6 um (47%).

Cells and threshold voltages
============================

* We plan about 50,000 placed instances. Synthesis is estimated at about 20,000 cells per CNU and
  9,000 for the rest, 49,000 with two units. ``N_CNU`` is chosen after the first synthesis.
* Flops and the clock tree use LVT, other cells RVT where slack allows. SLVT is at most 32% of
  instances, counted by the project's own script.

Timing targets
==============

==========  ==========  ========================================================
clock       frequency   conditions
==========  ==========  ========================================================
core_clk    900 MHz     setup at SS 0.63 V 100 C, hold also at FF 0.77 V 0 C
axi_clk     450 MHz     synchronous to core_clk at half rate
==========  ==========  ========================================================

Both corners use 5% OCV. Clock uncertainty is 35 ps for setup and 8 ps for hold. Shift mode runs
both clocks at 100 MHz.

==============================  ====================================
ports                           external delay, each way
==============================  ====================================
soft input (``s_axis_llr_*``)   450 ps
decisions (``m_axis_dec_*``)    500 ps
AXI4-Lite and irq               1,000 ps
core_rst_n, axi_rst_n           50% of the period (input)
scan_in, scan_out               30% of the period
==============================  ====================================

The demodulator sits next to the block, which sets the soft-input budget. Every input is driven
by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.

Decoding performance
====================

No error-rate target is claimed. The sizes were chosen for area and the round trip (four
candidates, 8-bit posterior costs, 6-bit message costs, a grid of six rows and syndromes that carry
one deviation). Their cost in coding gain against full EMS has not been measured. The model can run
frames through a Gaussian channel, but we have no error-rate figure to report.

Status
======

The RTL is not frozen. The code table, the common RTL packages and parts of the model are in place,
while the units, the testbench and the flow are being written. No synthesis, layout or power run has
been made, so every size, power and IR figure above is an estimate, and the cycle figures are planned
values until the testbench measures them.
