==========================
ldpc_dec specification
==========================

The block ``ldpc_dec`` decodes one quasi-cyclic non-binary LDPC code over GF(64) with layered
extended min-sum (EMS) decoding. A codeword has 768 symbols of 6 bits, and 640 of them carry
information, so a frame holds 3,840 information bits at rate 5/6. The block is one of four decoder
instances in the baseband SoC of a satellite terminal. It runs at 900 MHz on ASAP7 cut to seven
metal layers, holds 14 SRAM macros and about 66,000 placed standard cells, and is laid out flat as
a single level.

The decoder follows "Design of Ultra-High Throughput Rate NB-LDPC Decoder" (H. Harb, 2018),
sections "EMS Algorithm and Architectures", "CN and Presorting" and "Parallel Pipelined LLR
Generator Architecture". The rules in this document are the project's own and are binding where
they differ from that work. The Python model in ``model/ldpc`` and the RTL agree with them bit for
bit. The ports, streams and registers are specified in ``interface.rst``, and the notes for the
chip team are in ``integration.rst``.

Throughput
==========

The block has one check-node unit (CNU), which takes one check every 8 cycles. A layer of 64 checks
therefore issues in 504 cycles, and an iteration measures 1,054 cycles in the testbench (see
`Pipeline and cycle budget`_). Frames offered back to back follow every 1,054 x iterations + 2
cycles, because the scheduler spends a cycle in its idle state after a frame's last iteration. A
frame's 3,840 information bits then give the following rates at 900 MHz.

================  =====================  =====================
iterations        cycles per frame       information rate
================  =====================  =====================
1                 1,056                  3.27 Gbit/s
5                 5,272                  0.66 Gbit/s
10 (default)      10,542                 0.33 Gbit/s
================  =====================  =====================

The workload run of the testbench decodes 16 frames in 50 iterations, with early stop after 2 to 4
iterations each, and measures 1,043 Mbit/s over the run.

While a frame decodes, a frame loads in at most 220 cycles (256 with two units) and a packet of
decisions takes at most 85 cycles. Both run in the other frame slot, and together they take less
than one iteration.
Loading and output therefore never hold the decoder back, and one iteration per frame is the
highest frame rate.

The RTL also builds with two units (``N_CNU = 2``), at about 46,000 more cells. Frames then follow
every 550 x iterations + 2 cycles (552 cycles, 6.26 Gbit/s at one iteration). The requirements' iteration bound is stated for that case and is not met with one unit (see
`Pipeline and cycle budget`_).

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

The table is kept in ``code/h_table.txt`` (layer, column, shift, exponent), which the model reads
and from which ``model/gen_code_pkg.py`` writes ``rtl/ldpc_code_pkg.sv``. It is written by
``code/choose_table.py``, a seeded search (seed 2026, 400 draws). The search keeps the draws that
pass the three rules below and takes the one with the fewest closed six-edge walks of product one,
each of which is a codeword of weight 6. The chosen table has 1,374 of them. ``choose_table.py
--check`` confirms that the file is the search result, and ``model/ldpc/code.py`` checks the rules
again whenever it loads the table.

An earlier table was linear in the column index, with s(0,j) = 11j + 3, s(1,j) = 6j + 3 and
exponents 7j + 1 and 13j + 20. Its shift differences and coefficient ratios were then both linear in
j, so every 4-cycle of the check graph also had a ratio product of one and closed a weight-4
codeword. It was replaced for that reason.

Coefficients are given as 6-bit values.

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
     - 59
     - alpha^15 = 101000
     - 001101
     - 42
     - alpha^60 = 111001
     - 001000
   * - 1
     - 43
     - alpha^7 = 000110
     - 011111
     - 13
     - alpha^50 = 110100
     - 001010
   * - 2
     - 10
     - alpha^50 = 110100
     - 001010
     - 4
     - alpha^35 = 001011
     - 011100
   * - 3
     - 30
     - alpha^14 = 010100
     - 011010
     - 6
     - alpha^60 = 111001
     - 001000
   * - 4
     - 7
     - alpha^20 = 111100
     - 110111
     - 21
     - alpha^52 = 010101
     - 100011
   * - 5
     - 20
     - alpha^60 = 111001
     - 001000
     - 37
     - alpha^15 = 101000
     - 001101
   * - 6
     - 11
     - alpha^30 = 110011
     - 010010
     - 23
     - alpha^57 = 111110
     - 000011
   * - 7
     - 48
     - alpha^46 = 110010
     - 100110
     - 36
     - alpha^45 = 011001
     - 001111
   * - 8
     - 51
     - alpha^30 = 110011
     - 010010
     - 38
     - alpha^50 = 110100
     - 001010
   * - 9
     - 10
     - alpha^9 = 011000
     - 010111
     - 20
     - alpha^21 = 111011
     - 111010
   * - 10
     - 52
     - alpha^6 = 000011
     - 111110
     - 15
     - alpha^28 = 011100
     - 001011
   * - 11
     - 43
     - alpha^0 = 000001
     - 000001
     - 35
     - alpha^47 = 100111
     - 010011

A table must pass three rules.

* The 12 differences d(j) = s(0,j) - s(1,j) mod 64 are distinct (here 17, 30, 6, 24, 50, 47, 52,
  12, 13, 54, 37 and 8 for j = 0 to 11). Two checks of one layer never share a symbol. A check of
  layer 0 and one of layer 1 share the symbol of column j only if their indices differ by d(j), so
  they share at most one symbol and the graph has no 4-cycle.
* The parity part (columns 10 and 11) is invertible over GF(64). Each block is h x^s in the ring
  GF(64)[x]/(x^64 - 1), and circulants commute, so the 128 x 128 matrix is invertible when its
  2 x 2 block determinant is a unit of that ring. Over GF(2), x^64 - 1 = (x + 1)^64, so an element
  is a unit exactly when it is non-zero at x = 1, where the shifts vanish. The test is therefore
  h(0,10) h(1,11) != h(0,11) h(1,10). Here the products are alpha^53 (``101010``) and alpha^28
  (``011100``).
* There is no codeword of weight 4. Every symbol lies on one check of each layer, so a weight-4
  codeword is a closed walk over four columns a, b, c, d (neighbours distinct) that alternates
  between the layers. The walk closes when d(a) - d(b) + d(c) - d(d) = 0 mod 64, and its symbols
  can be non-zero when the coefficient ratios multiply to one,
  h(0,a)/h(1,a) * h(1,b)/h(0,b) * h(0,c)/h(1,c) * h(1,d)/h(0,d) = 1. No closed walk of the table
  may meet both conditions.

Units and data flow
===================

One module is written per file. ``N_CNU`` sets the number of check-node units. It is 1, chosen
after the first synthesis (see `Cells and threshold voltages`_), and the RTL also builds with 2.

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
   * - ``sym_port``, ``msg_port``
     - 1 each
     - port selection and addresses of the symbol banks and the check banks
   * - ``sched``
     - 1
     - frame slots, iterations, layers, check issue, drain, early stop, cycle counters
   * - ``cnu_feed``
     - N_CNU
     - input registers of a unit, loaded from the bank-side read registers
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
bank per column. ``sched`` then issues checks. For each check the CNU reads one posterior word from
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

The gf values of a stored message are distinct, so at most one x_k can match a candidate. Where two
slots hold one value all the same, the lower slot is taken, here and in the write-back. The unit
makes no such message from well-formed posterior words, but the CNU unit test feeds crafted ones
to hold both lanes to this rule.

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
(cost, row, k) order. Message costs are then non-decreasing over the 8 slots, and the gf values of
the slots whose tag is not 15 are distinct, S0 included. Empty slots all hold gf 0 and are not
counted. The other six edges contribute only their v_{j,0} to S0.

The requirements name an insertion sorter that emits the 8 best syndromes, one per cycle, with
duplicates removed. The design has none, because duplicate removal ahead of selection and the cost
order of the selection already give that output. ``make syndrome-order`` checks the rule above on
every check that the unit processes in the testbench runs (53,517 checks in the 12 runs).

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
read          CNU                                    0
read          ``dec_out``                            1 to 7
write         write-back of the CNU                  6
write         ``load_ctrl``                          in every cycle without a write-back
============  =====================================  ====================================

The write-back phase follows from the 22-cycle round trip. While a frame decodes, the soft-input
port gives up one cycle for each write-back (one in every 8 cycles with one unit, two with two
units) and takes a beat in every other cycle, so a frame loads in at most 220 cycles (256 with two
units). While no frame decodes it takes a beat every cycle. ``dec_out`` reads the decided slot in
its seven read phases, and a packet takes at most 85 cycles with tready high.
Check bank 0 holds the even checks and bank 1 the odd ones, so the unit alternates between the two
banks. It reads and writes the two halves of a check's message once per check, the lower half one
cycle ahead of the upper one.

With two units, CNU0 reads at phase 0 and writes back at phase 6, CNU1 reads at phase 4 and writes
back at phase 2, and the loader and ``dec_out`` keep six phases each. Each unit then has a check
bank of its own, CNU0 the even checks and CNU1 the odd ones.

No read and write meet on one address in operation. Within a layer every symbol is read once, and
the next layer's first read follows this layer's last write. The loader and ``dec_out`` work in the
slot that is not decoding, and a message is written long before its check is read again.

Pipeline and cycle budget
=========================

A layer issues its 64 checks to the unit, one every 8 cycles. The round trip of a check runs from
the edge at which a symbol bank takes the read address to the edge at which it takes that symbol's
write. The issue register and the bank-side address register come before it and are the same for
every read. The round trip must not exceed 24 cycles, because the next layer reads the posteriors
that this layer writes.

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

An iteration is 2 x (issue span + round trip + drain).

* The issue span is 63 x 8 = 504 cycles, from a layer's first issue to its last.
* The round trip is 22 cycles.
* The drain is 1 cycle, because a read at the write's own edge would return the old word.

This gives 2 x (504 + 22 + 1) = 1,054 cycles. The testbench reads it from ``PERF_ITERATION``
(``bench_iteration_cycles``) and checks it against the slope of the frame latencies over the
iteration counts of the workload run. It reads the round trip from ``PERF_ROUND_TRIP`` (22) and
the check interval from ``PERF_CHECK_INTERVAL`` (8), and fails on any other value of the three
registers after the workload and after every case run.

The iteration goal for one unit is 1,072 cycles. It is the budget that the first synthesis set
when it chose one unit, 2 x (64 checks x 8 cycles + 24-cycle round trip), with the whole round-trip
budget in place of the measured 22 cycles and the drain counted in the 64th check interval. The
measured 1,054 cycles leave 18 cycles of margin.

The requirements' bound of 560 cycles is stated for two units, and stays the figure for that case.
With two units, CNU0 takes the even c and CNU1 the odd c, 4 cycles apart. The issue span is then
31 x 8 + 4 = 252 cycles, and the iteration 2 x (252 + 22 + 1) = 550 cycles.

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
clock and no lockup latches are needed. The RTL ties ``scan_out`` to 0. The layout flow swaps in the
scan flops after the floorplan and stitches the chains after global placement (see `Scan`_). The
clock gates (``clk_gate`` around ``ICGx1_ASAP7_75t_R``) take scan_en as their test enable. The VN
and presort stage registers and the CNU input registers are clock gated.

From release 1.2, synthesis also gates every set of eight or more registers that share a load
enable, with ``ICGx1_ASAP7_75t_L`` in place of the hold multiplexers: 300 gates for 2,282 flops,
most of them the write-back lanes' extrinsic words, the output row buffer, the bubble check's rows
and the LLR generator's candidates. Sets of fewer than eight bits keep their multiplexers, because
there a gate saves less area than it takes and adds a sink to the tree. The gates leave synthesis
with the test enable tied low, and the flow joins every one to scan_en after the floorplan, so that
shift reaches every flop. The floorplan check follows scan_en through buffers and inverter pairs
to the test enable of all 310 gates. Equivalence takes the gates as enables of their registers.

Placement and routing read the functional constraints with scan_en left free
(``constraints/layout.sdc``). Held at 0, the scan_en buffer tree would carry no slew, and repair would
never size it for its 12,249 scan enable pins. Every path from scan_en gets four periods there, because
scan_en is static and sign-off times it in neither mode. Held to one period, its paths to scan_out[7]
and to the memory enables became the worst ends of some layouts, and repair then left the functional
paths with less slack (see the run record Scan enable paths in the layout).

The same file makes every input 15 ps earlier for hold. Sign-off times the inputs behind a
``BUFx4_ASAP7_75t_R`` driver, which is worth up to 13.4 ps of hold at an input of this block, and the
top may drive an input with no driver cell at 0 ps of minimum delay. The block is then hold-clean at
every input in both conditions (see the run record Hold at the inputs without a driver).

Floorplan
=========

The outline is fixed in the flow settings at the die and core of releases 1.0 and 1.1, so that a
respin keeps the abstract that the top is built around. The floorplan check holds the die and the
core to exactly these figures, and the starting utilization (standard cells of the synthesized
netlist and the memories over the core) to 50% +/- 2.5%. That band assumed a die sized from the
synthesized area at 50%. With the outline fixed, it bounds how far synthesis may move the cell area
(between about 7,880 and 9,120 um2 of standard cells) before the outline no longer fits the
specification's starting utilization. Release 1.2 starts at 48.2% (1.1: 49.1%), lower because clock
gating removed 2,282 hold multiplexers.

Releases 1.0 and 1.1 took the die from the synthesized area: the cell area of the netlist plus the
memories, divided by the 50% starting utilization, and the die whose core came closest to that area
among the sizes within 2% of 1.4:1. The width steps by 1.728 um and the height by 8.64 um (see
`Main sizes`_), and the core is inset 2.16 um on every side. The long edges face north and south.

The first placement gave the following floorplan.

==============================  ====================================================
item                            first placement
==============================  ====================================================
die                             190.080 x 138.240 um (110 x 1.728 by 16 x 8.64), 1.375:1
core                            185.76 x 133.92 um = 24,877 um2
cells at the floorplan          8,292 um2 of standard cells and 3,932 um2 of memories
utilization                     49.1% at the start, 54.9% after placement
memories                        14 x 8.36 x 33.6 um
narrowest memory channel        24.29 um
band between the memory rows    66.72 um high
==============================  ====================================================

Memories
--------

The memories stand upright (33.6 um high, pins on their long side on M4) in two rows, flush with the
north and south core edges, and are fixed in place. The north row holds, from west to east, symbol
banks 0 and 1, check bank 0, banks 2 and 3 and banks 4 and 5. The south row holds banks 6 and 7,
banks 8 and 9, check bank 1 and banks 10 and 11. A pair stands back to back (R0 beside MY), so its
pin edges face the channels on either side. The check banks stand alone, in R0 in the north row and
MY in the south row.

The channels of a row are equal, except that the south row keeps at least 30 um in front of check
bank 1, at the core centre, for the control pins. The script stops if a channel would be narrower
than 15 um. Every memory has a halo of 1.08 um, which is blocked for placement and cuts the rows
beneath it.

Check-node unit
---------------

The unit has no placement region. The plan held it to a region at the centre of the band, between
the two check banks, and the first global route then failed: the region pushed the rest of the
logic to the band ends and 9,442 nets crossed its edge against 6,046 tracks. Placed freely, the unit
spreads over the band next to the banks that it reads, and the routing demand falls from 85% to
about 36% of the M2 to M6 tracks (``runs/2026-12-21-routability-and-first-route.rst``). Placement
runs at a target density of 0.46.

Each memory's pin column stands 1.568 um into the 2.16 um period of the M5 straps. At other phases
the router left spacing faults against the supply on the pin columns of half the memories. A
back-to-back pair therefore has a 0.584 um gap between its two memories.

The clocks enter at the south centre. At clock tree synthesis the memories' clock pins are to join
the register tree and be tapped about 40 ps ahead of their bank-side input registers. The 50 ps
macro hold at the fast corner is then met with few buffers, and the read path, which has the most
slack, pays for it.

Each tap is a BUFx12 of its own, fed from the leaf net that clocks most of the bank's registers or
from one of the four tree nets above it, and placed beside that net's driver, halfway or beside the memory. Release
1.1 chose the taps at the tree on the placement estimate, which times a long tap wire at M5's
resistance, and its routed leads spread from 10.8 to 71.3 ps at FF. From release 1.2 the route stage
chooses every tap again on incremental global routes, where the delay that a tap wire adds to the
registers below its tree net is seen as routed, and counts a late pin three times, because an early
one can be trimmed. A tap still under 32 ps then gets a BUFx16f or BUFx24, and a memory over 47 ps
gets the weaker tap buffer (BUFx10 down to BUFx4) that brings it closest to 42 ps. A buffer in front
of the pins would add about 30 ps even at BUFx12, because a memory's two clock pins take 50 fF. Every
lead at FF must lie within 30 to 50 ps on the router's extraction (``make memory-leads``).

From the global routes to the extraction of the detailed routes the two check banks lose 13 to
18 ps of lead, and a shift path between flops on different branches of the tree can lose 9 ps of
hold. ``ldpc_dec`` therefore extracts its detailed routes and repairs them as an ECO before the fill
(``flow/route_eco.tcl``). A memory outside 30 to 50 ps gets the tap buffer that brings the fourteen
leads closest to the window and to 42 ps, in up to three rounds of placing, routing and extracting,
since taps share tree nets. A memory that no buffer brings into the window has its tap hung again on
each tree net that it may use, at five places from the net's driver to the memory, each placed,
routed and extracted, and scored on the leads that the buffers could then give. Routing a tree net
again moves the leads of the memories hung on it, so the buffers are chosen again afterwards. In
release 2.2 this took ``u_sym_bank_4`` from 24.5 to 34.8 ps and, once the others had moved,
41.6 ps, and the fourteen leads lie within 34.9 to 49.8 ps (``runs/2026-12-24-release-2.2.rst``).
Hold is then repaired to 3 ps on the extracted routes, with no extra margin between the two clocks.

Pins
----

The pin script places every signal port and stops if a port is missing from its lists.

==============================================  ==========  ==========  ==========
pins                                            edge        layer       count
==============================================  ==========  ==========  ==========
soft input (``s_axis_llr_*``)                   west        M4          99
decisions (``m_axis_dec_*``)                    east        M4          67
AXI4-Lite and irq                               south       M5          107
clocks, resets, scan                            south       M5          21
==============================================  ==========  ==========  ==========

The stream pins are 0.48 um apart, centred on the middle of the core height. The 128 south pins are
0.192 um apart in the centre gap of the south memory row (x = 86.988 to 111.372 um in the first
placement), in the order scan_in, scan_en, the write channels, core_rst_n, core_clk, axi_clk,
axi_rst_n, the read channels, irq and scan_out.

Scan
----

After the floorplan, every ``DFFHQNx*`` flop is replaced by the ``SDFHx*`` flop of the same drive
and threshold voltage, with SE on scan_en. Both cells have only the inverted output QN, so the
functional polarity holds and a chain inverts from flop to flop. After global placement the flops
are sorted by the clock port they trace back to. The core_clk flops are split by x into seven
vertical strips, one chain each, and the axi_clk flops form chain 7. A chain runs north up the west
half of its strip and back south down the east half, in bands of four rows, so it starts and ends
near the scan pins. The tie cell of each scan_out goes, and the last flop drives the port through an
AND with scan_en, which holds the port low in functional mode as the RTL does, and a buffer.

From release 1.2 the chains keep their strips but are stitched again twice, after the clock tree and
on the global routes, in order of clock arrival at the fast corner. A chain runs through its strip
in passes, each pass weaving the whole strip north or south in turn: the first pass takes the latest
flops and each further pass the next 4 ps of arrival. A shift then enters a flop clocked at most
4 ps later than the one before it, and a step from one pass to the next goes to an earlier clock.
Shift paths need hold delay only where that order leaves too little of the launching flop's
clock-to-output, about 15 ps after uncertainty and on-chip variation. In release 1.1, whose chains
ran by location alone, 2,558 of the 4,245 hold cells stood on scan inputs. The restitch loads each
chain flop's output with a new scan input and the last flop of each chain with the scan-out gate,
so the route stage repairs design rules and setup once more after it. On the first layout of
release 2.1 it had taken setup on the global routes from +17.2 to -41.1 ps.

The length of each chain in the delivered netlist, and the shift time of a load, are given in the
integration notes (Scan).

Metal stack and M7 reserve
==========================

The terminal has dropped M8 and M9. A script copies the kit's platform into the build folder and
removes M8, M9, V7 and V8 from the technology LEF, the tracks, the RC settings, extraction and the
grid. The kit's DRC and LVS decks stay as they are. Signals route on M2 to M6, and the clock from M4
up.

The top routes over the block on every third M7 track, at x = 0.016 + 0.192 m um from the block
origin (m = 0, 1, 2, ...). No block M7 or V6 shape may come within 48 nm of those centres, and the
LEF abstract will leave them open. M7 wires are one track wide (32 nm), because the next width in
the kit's table needs 72 nm of spacing, which the free tracks do not leave. Block M7 is therefore
only the power grid, on both free tracks of every three: VSS at x = 0.080 + 0.192 m and VDD at
x = 0.144 + 0.192 m. Inside the core that is VSS at x = 2.192 + 0.192 k and VDD at
x = 2.256 + 0.192 k (k = 0 to 967), 968 straps per net. The supply enters only at the north and
south ends of these straps, and the sign-off power analysis places its sources there, not along the
whole straps. The floorplan check measures every M7 and V6 shape and M7 pin of the placed design
against the reserve, and a search of the GDS finds no shape on M8, M9, V7, V8 or the reserve. The
LEF abstract blocks M7 everywhere but on the reserve and states the reserve as a macro property.

Power grid and IR drop
======================

=========  ======================================================  ==========================
layer      straps                                                  vias to
=========  ======================================================  ==========================
M1, M2     rails along the cell rows, 0.018 um                     each other, M5
M5         0.216 um every 2.16 um per net, north to south          M2, M6, memory M4 rails
M6         0.288 um, pitch 5.4 um                                  M5, M7
M7         0.032 um on both free tracks of every three             M6, supply pins at both ends
=========  ======================================================  ==========================

The grid covers the whole core and runs over the memories, whose supply rails on M4 are joined to
the M5 straps that cross them. The V6 cuts between M6 and M7 are spread to 80 nm, because the
default via array breaks the kit's V6 spacing rule. A script after the grid checks that every
supply pin is an M7 pin at the north or south die edge and that every M7 strap has one at both ends,
and it writes the feed points for the power analysis.

The requirements allow 3% of 0.7 V per rail, shared between the top's grid and the block, because
their drops add. The block's share is 1.5%, 10.5 mV per rail, and the top keeps the other 10.5 mV. For straps of sheet resistance r,
fed from both ends, under a uniform load, the worst drop is at the middle and comes to about

   drop = I x r x (H / W) / (8 f)

for a block of height H and width W, with f the share of the width that one net covers. M7 has
r = 0.40 ohm per square (12.5 ohm/um at 32 nm in the platform's RC table), H / W = 138.24 / 190.08
= 0.727 and f = 1/6 per net (one 32 nm strap per 192 nm). This gives 0.218 ohm x I, so M7 alone
allows about 96 mA per rail.

We estimate 55 to 65 mW at the typical corner, which is 80 to 93 mA. Of this, 28 mW are the
memories at 2 mW each. The bubble selection, the message output and the write-back lanes run every
cycle and are counted at full duty. Only the VN and presort stages, active one cycle in eight, are
counted as gated. The estimate was made for two units and is kept as the grid's load until the
first power run. M7 alone would drop 17 to 20 mV under a uniform load, and more in practice
because the logic sits in the central band, where the drop is deepest. A sheet model of the
floorplan (``design_review.rst``, row 2) gives about 23 mV (3.3%).

The M5 straps (f = 0.1) run in parallel with M7, and M6 joins the two. M5 has 0.46 ohm per square,
so the M5 part alone is 0.42 ohm x I, and together with M7 it comes to 0.143 ohm x I, 13 mV at
93 mA. With the central load the same sheet model gives about 15 to 18 mV. The M5 straps, with
their spacing, take about a third of the M5 tracks.

The memories count with the specification's 2 mW each. Sign-off adds this figure to the Liberty's
own power, and the kit's view charges 1.345 pJ per clock edge on each of its two clocks (about
5 mW a memory at 900 MHz). The flow and sign-off therefore read a copy of that Liberty without its
power and leakage groups, written at build time by ``scripts/memory_lib.py``. The first power run
must show about 28 mW of macro power.

Sign-off measures 44.3 mW on the workload at the typical corner, of which 28.0 mW are the memories.
The static drop is 6.38 mV (0.91%) on VDD and 6.87 mV (0.98%) on VSS, with the feed points at the
north and south strap ends (release 2.2, ``runs/2026-12-24-release-2.2.rst``). This is well below the
estimate above, because the memories sit in the north and south rows next to the feed points, and
the logic in the central band draws only about 17 mW. These figures rest on the specification's
2 mW a memory, so they are estimates.

Main sizes
==========

* Macros: 14 x 8.36 x 33.6 um = 3,932 um2 (the LEF size of ``fakeregfile_128x64``).
* Standard cells: 8,292 um2 of cell outlines in the synthesized netlist with one unit.
* Core target at 50%: (8,292 + 3,932) / 0.5 = 24,450 um2. The chosen core of 24,877 um2 is 1.7%
  larger.
* The die width is a multiple of 1.728 um, the least common multiple of the 0.192 um reserve period
  and the 0.054 um site, so the reserve and the sites line up at both edges. The height is a
  multiple of 8.64 um, the least common multiple of the 0.27 um row and the 0.064 um M6 pitch.
  190.080 x 138.240 um is 110 and 16 of these steps, 1.8% below 1.4:1.

Cells and threshold voltages
============================

The specification plans about 50,000 placed instances, and the sign-off ceiling is 100,000
synthesized cells. The plan estimated 20,000 cells per CNU and 9,000 for the rest. The first
synthesis (slow corner, the full design, with only ``N_CNU`` changed) gave the following.

======= ======== ========== ==========================
N_CNU   cells    registers  cell area, synthesis (um2)
======= ======== ========== ==========================
1       57,305   12,248     12,152
2       103,478  21,023     18,789
3       149,046  29,800     25,434
======= ======== ========== ==========================

Each unit costs about 46,000 cells. We set ``N_CNU = 1``, the count nearest the planned 50,000
placed instances. The first placement holds 64,974 cells, 3,961 tap cells and the 14 memories.

The planned size is corrected to about 66,000 placed cells with one unit. The plan's 50,000 rested
on 20,000 cells per CNU, and the synthesized unit costs about 46,000. About 8,800 of these are
registers and as many again are the inverters that the library's flip-flop needs, since it has an
inverted output only. The write-back lanes hold their VN message for 17 cycles in two gated copies,
and the presort and grid stages keep 12 full candidate sets. Scan, the clock tree and repair add
about 9,000 cells to the 57,300 of synthesis. The design is neither padded nor cut to reach a size,
and the sign-off ceiling of 100,000 synthesized cells holds.

Flops and the clock tree use LVT, other cells RVT where slack allows. SLVT is at most 32% of
instances, counted by the project's own script. After the first placement, SLVT is 7.1% of the
standard-cell instances.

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

The delays count from the mean clock arrival at the block's registers. The demodulator sits next to
the block, which sets the soft-input budget. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output is loaded with 10 fF.

The first placement was timed at the slow corner with 5% derates, 35 ps setup uncertainty, the scan
flops and clock gates in place, ideal clocks and wires estimated from placement. These are placement
estimates, not sign-off figures.

==========  ==========  ==========
clock       WNS         TNS
==========  ==========  ==========
core_clk    +36.7 ps    0
axi_clk     +377.6 ps   0
==========  ==========  ==========

Decoding performance
====================

No error-rate target is claimed. The sizes were chosen for area and the round trip (four
candidates, 8-bit posterior costs, 6-bit message costs, a grid of six rows and syndromes that carry
one deviation). Their cost in coding gain against full EMS has not been measured. The model can run
frames through a Gaussian channel, but we have no error-rate figure to report.

Two-unit derivative
===================

``ldpc_dec_dual`` is the same decoder with two check-node units. Its top ``rtl/ldpc_dec_dual.sv``
has the ports of ``ldpc_dec`` and instantiates it with ``N_CNU = 2`` as ``u_dec``, and every other
RTL file is that of release 1.2. The schedule, port phases and check-bank ownership with two units
are those of `Memories and port schedule`_ and `Pipeline and cycle budget`_: CNU0 takes the even
checks and check bank 0, CNU1 the odd checks and check bank 1, issued 4 cycles apart. An iteration
then measures 2 x (252 + 22 + 1) = 550 cycles in the testbench, within the requirements' 560, and
the workload decodes at 1,988 Mbit/s (1,043 Mbit/s with one unit).

Both designs are built by the same scripts. Each has a settings file in ``flow/designs`` that
gives its top and cell name, build folder, outline, memory rows, placement density, clock-gate
and tap settings and the bounds of the project's checks, and ``make DESIGN=ldpc_dec_dual`` selects
the derivative. Its views carry the cell name ``ldpc_dec_dual``.

Sizes and outline
-----------------

==========================  ==============  ==============
figure                      ldpc_dec        ldpc_dec_dual
==========================  ==============  ==============
synthesized cells           55,155          99,528
registers                   12,283          21,057
synthesized area (um2)      11,999.99       18,523.32
memories (um2)              3,932.5         3,932.5
die (um)                    190.080 x       233.280 x
                            138.240         164.160
core (um)                   185.760 x       228.960 x
                            133.920         159.840
starting utilization        48.2%           50.5%
==========================  ==============  ==============

The derivative's outline is derived as that of release 1.0 was: standard cells and memories of the
synthesized netlist over 50% of the core, the width a multiple of 1.728 um, the height a multiple
of 8.64 um, the core inset 2.16 um and the die within 2% of 1.4:1. At 164.160 um the widest die
within 2% is 233.280 um (1.421:1). The next height, 172.800 um, starts at 46.5%, and the one below,
155.520 um, at 57.7%. The die is 38,295 um2, under the limit of 40,000 um2, and the floorplan check
holds it exactly. The candidates are listed in ``runs/2026-12-23-dual-synthesis-and-outline.rst``.

Floorplan of the derivative
---------------------------

The memories stand in two rows as in 1.x, upright, in back-to-back pairs with 1.08 um halos. Each
unit reads all twelve symbol banks and only its own check bank, so the check banks move to the
middle of their rows. Check bank 0 is centred in the north row (x = 113.888 um, core centre at
116.64 um). Check bank 1 starts 15 um east of the core centre in the south row, so that the
control pins stand at the centre between banks 8 and 9 and check bank 1
(x = 106.188 to 130.572 um). The groups on either side of a check bank are spread evenly, and the
narrowest channel in front of a pin edge is 23.74 um. The band between the rows is 92.64 um high
and the rows 228.96 um long. Pins are placed as in `Pins`_.

The units have no placement regions. Their lanes sit beside the banks that they read and write, so
the two units interleave across the band, lane by lane, rather than split into a north and a south
half (``make unit-picture``). The first global route had no overflow and the first detailed route no
violation, so no region was needed.

The placement density is 0.56. After the tree the movable cells fill 16,881 um2 of the 32,475 um2
that the memories, halos and taps leave free (52%), and the target needs a few points over that fill
for the cells that repair adds. The density of 1.x, 0.46, is below this fill and would stop the
placer.

Clocking and scan of the derivative
-----------------------------------

The tree, memory taps, scan order, hold repair and the repair after the restitch are those of
``ldpc_dec``, with two differences. Each clock gate gets the smallest LVT ICG (ICGx1 to ICGx8DC)
whose output slew stays within 40 ps at SS, and the repairs leave it alone. The derivative has no
ECO on its detailed routes, because its leads and hold held without one. Without the repair after
the restitch, the derivative lost 39 ps of setup on the global routes and kept one net at 320.2 ps
of slew in sign-off (``runs/2026-12-23-dual-layouts.rst``). Its chain lengths are in the
integration notes.

Power grid of the derivative
----------------------------

The derivative keeps the grid of `Power grid and IR drop`_, drawn over its own core: the same rails,
M5 straps of 0.216 um every 2.16 um per net, M6 straps of 0.288 um at a 5.4 um pitch, and M7 on both
free tracks of every three, fed at both ends of every M7 strap. That gives 1,193 M7 straps a rail,
VSS at x = 2.192 + 0.192 k um and VDD at x = 2.256 + 0.192 k um (k = 0 to 1,192), and 2,386 feed
points a rail. Its share of the drop is that of ``ldpc_dec``, 10.5 mV per rail (1.5% of 0.7 V).

The straps were sized with the model of `Power grid and IR drop`_. For the derivative's die,
H / W = 164.160 / 233.280 = 0.704, so M7 alone gives 0.211 ohm x I, M5 alone 0.405 ohm x I and the
two together 0.139 ohm x I. Sign-off measures 54.9 mW on the workload at TT, about 78 mA a rail,
which the model turns into 10.8 mV under a load spread evenly over the die. About half of that
current is the 14 memories' 28 mW, which sit in the north and south rows beside the feed points;
the logic's 26.5 mW alone gives about 5.3 mV. The plan expected about 11.5 mV and
planned more straps in the band between the memory rows. Sign-off measures 7.26 mV on VDD and
7.45 mV on VSS (``runs/2026-12-24-release-2.1.rst``), 3 mV or more under the share, so the band was
not strengthened: straps there would take M5 tracks where the two units' lanes route most densely.
Should a later change need them, M5 straps at half the pitch in the band (f = 0.2) would take the
band's part of the model from 0.139 to 0.103 ohm x I.

Status
======

The model, the RTL and the testbench are in place, and the model's tests, every testbench run and
the CNU unit test pass (see ``design_review.rst``). Both ``ldpc_dec`` and ``ldpc_dec_dual`` have been
taken to GDS, and the whole sign-off has run on each in both modes at all corners (release 2.2). The
results and the open items are in the README and ``runs/``.

RTL freeze
----------

The RTL was frozen at commit b0f4209. Since then a change to the RTL has needed a reason from a
report, a review or a failing test: ECO 1's failed-frame interrupt (release 1.1), the top of the
two-unit derivative (release 2.0) and the register block's write channels (release 2.1). The outline that the 50% starting
utilization gave is:

==========  ======================  ==============
outline     width x height (um)     area (um2)
==========  ======================  ==============
die         190.080 x 138.240       26,276.7
core        185.760 x 133.920       24,877.0
==========  ======================  ==============

The core margin is 2.16 um on every side, and the starting utilization is 49.1% (standard cells of
the synthesized netlist and the memories over the core).
