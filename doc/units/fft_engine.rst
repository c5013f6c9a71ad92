fft_engine
==========

fft_engine transforms the 512 complex words of the working store in place, forward or inverse, with radix-2
decimation in time and block floating point. The store is single-port, so every butterfly takes one slot of four
cycles. It reads B, then A, and writes B' and A' in the slot after next, 7 and 9 cycles after its first read. A
stage is 256 butterflies and two idle slots, and the nine stages take 9,288 cycles from fft_start to fft_done.

The unit that fills the store for a transform writes element j at work address bitrev9(j). After fft_done, address k holds
bin k of a forward transform or sample k of an inverse transform, in natural order, and fft_exponent holds the number
of stages that were scaled by 1/2. The engine runs on fft_clk, a root gate of core_clk. The sequencer must keep
fft_clk and work_clk running from the cycle of fft_start through the cycle of fft_done, and must give the engine the
work port (work_owner 1) and sine_table port A (table_owner 1) for that time.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 63

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - fft_clk
   * - rst_n
     - in
     - 1
     - core_rst_i_n
   * - fft_start
     - in
     - 1
     - one-cycle start pulse, ignored while a transform runs
   * - fft_inverse
     - in
     - 1
     - 0 forward, 1 inverse, taken in the cycle of fft_start
   * - fft_done
     - out
     - 1
     - one-cycle pulse in the cycle after the last write
   * - fft_exponent
     - out
     - 4
     - count of scaled stages (1 to 9), final at fft_done and held until the next fft_start
   * - fft_work_en, fft_work_we, fft_work_addr
     - out
     - 1, 1, 9
     - work store request
   * - fft_work_wdata
     - out
     - 64
     - write data, {re, im} each sign-extended from 24 to 32 bits
   * - work_rdata
     - in
     - 64
     - work store read data, three cycles after the read request
   * - fft_phase
     - out
     - 10
     - sine_table port A phase
   * - table_a_value
     - in
     - 18
     - sine_table port A value, two cycles after the phase

fft_work_en, fft_work_we, fft_work_addr, fft_phase, fft_done and fft_exponent are registers. fft_work_wdata is the
scaled and saturated word, formed from registers by a multiplexer and the saturation logic. A core reset stops a
transform at once, clears fft_exponent and leaves the store as it was.

Numerics
--------

Every datum is a 24-bit signed value. The engine reads bits [55:32] of a store word as re and bits [23:0] as im, and
ignores bits [63:56] and [31:24]. It writes each part sign-extended to 32 bits.

The twiddle of index k (k = 0 to 255) is W = wr + j wi, read from sine_table as signed 18-bit values with 1.0 =
65536. For the forward transform W = exp(-j 2 pi k / 512), for the inverse W = exp(+j 2 pi k / 512), so with the
table's cosine cos(p) at 10-bit phase p:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Value
     - Forward
     - Inverse
   * - wr
     - cos(2k)
     - cos(2k)
   * - wi
     - cos(2k + 256)
     - cos(2k + 768)
   * - wn
     - cos(2k + 768)
     - cos(2k + 256)

All phases are taken mod 1024. wn is read from the table as well, and equals -wi exactly because the table is odd
about a half turn. A butterfly of stage s (s = 0 to 8, span h = 2^s) with index i (i = 0 to 255) has position
q = i mod h, top address a = (i div h) 2h + q, bottom address b = a + h and twiddle index k = q 2^(8 - s). With A
the word at a, B the word at b and the stage's scale bit e (0 or 1), the exact products are

- Pr = Br wr + Bi wn
- Pi = Br wi + Bi wr

and the results are rounded once, to nearest with ties toward plus infinity, then saturated to [-2^23, 2^23 - 1]:

- A'r = sat(floor((Ar 2^16 + Pr + 2^(15 + e)) / 2^(16 + e)))
- A'i = sat(floor((Ai 2^16 + Pi + 2^(15 + e)) / 2^(16 + e)))
- B'r = sat(floor((Ar 2^16 - Pr + 2^(15 + e)) / 2^(16 + e)))
- B'i = sat(floor((Ai 2^16 - Pi + 2^(15 + e)) / 2^(16 + e)))

A' is written to a and B' to b. The whole transform therefore gives X[k] 2^-E with E = fft_exponent, where X is the
unscaled transform of the specification (X[k] = sum of x[n] exp(-j 2 pi k n / 512) forward, with exp(+j ...) inverse).

Block floating point
~~~~~~~~~~~~~~~~~~~~

A written value v is large when v >= 2^21 or v < -2^21, that is when its bits [23:21] are not all equal. The rule is:

- Stage 0 is always scaled (e = 1), because the engine cannot see the input's peak before its first write.
- Stage s (s = 1 to 8) is scaled when any part (re or im) of any word that stage s - 1 wrote is large.
- fft_exponent is the number of scaled stages, from 1 to 9.

The rule keeps every value in range. A scaled stage does not raise the largest magnitude ``|re + j im|`` of the frame
by more than the twiddle error (the largest table magnitude is 1 + 8.1e-6) and half an LSB of rounding. An unscaled
stage starts from parts within 2^21, so magnitudes within 2^21.5, and ends below 2^22.5. Saturation is therefore
reached only from an input word whose magnitude exceeds 2^23 - 512, which needs both parts near full scale at once.
A frame with one channel at full scale and the other at zero does not saturate.

On the model, a random frame at full scale comes out about 100 dB above its error against the exact transform
scaled by 2^-E (rms error about 11 LSB, exponent 7), a random frame at 2^-7 of full scale 95 dB (exponent 1) and one
at 2^-11 of full scale 73 dB.

Schedule
--------

The cycle of fft_start is cycle 0. Butterfly i of stage s is issued in the slot that begins in cycle
T = 1 + 4 (258 s + i), and its accesses are:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Work store port
     - sine_table port A
   * - T + 1
     - read B (address b)
     - phase of wn
   * - T + 2
     -
     - phase of wr
   * - T + 3
     - read A (address a)
     - phase of wi
   * - T + 8
     - write B' (address b)
     -
   * - T + 10
     - write A' (address a)
     -

The slot that begins at T + 4 reads the next butterfly in its odd cycles, and its even cycles T + 4 and T + 6 carry
the writes of the butterfly issued two slots before, so the store port is busy in every cycle of a stage. After the
256th butterfly of a stage two slots issue nothing. The last write of stage s is in the second of them, two cycles
before the first read of stage s + 1, so each stage reads only results that the stage before has written. A stage
takes 258 slots (1,032 cycles), of which the boundary costs 8. The last write of the transform is in cycle 9,287
and fft_done is in cycle 9,288.

Pipeline
--------

The table below follows one butterfly, with its read of B in cycle t (t = T + 1). The store's read register holds
each word for two cycles, because the next read comes two cycles later.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - t
     - read B presented, phase of wn
   * - t + 1
     - phase of wr
   * - t + 2
     - read A presented, phase of wi, wn arrives from the table
   * - t + 3
     - B arrives on work_rdata and is taken into the operand register. wn is recoded into the first twiddle
       register.
   * - t + 4
     - Real product pass: the Booth rows of Br wr and Bi wn are reduced to a carry-save pair (product register).
       wn moves to the second twiddle register.
   * - t + 5
     - A arrives on work_rdata. Imaginary product pass: Br wi + Bi wr from the same operand register. Real sum
       pass: Ar 2^16 plus and minus the real carry-save pair, each through a 3:2 row and a 42-bit prefix adder
       (result registers).
   * - t + 6
     - Imaginary sum pass, with Ai still on work_rdata
   * - t + 7
     - B' scaled, saturated and presented as the write of address b
   * - t + 9
     - A' scaled, saturated and presented as the write of address a
   * - t + 10
     - fft_done, after the last butterfly of the transform

The read to write-back time is 7 cycles for B' and 9 cycles for A', counted from the butterfly's first read, within
the 9 cycles of the requirements. Each word is written 7 cycles after its own read. An immediate assertion in
fft_engine checks every write. Reads are taken in pairs from the start of a transform, and the written address must
have been read at most 9 cycles before, counted from the first read of its pair. The assertion watches the port
itself, so a pipeline that is one slot deeper fails it (the unit bench runs such a copy). The check is armed at the
first clock edge with rst_n low, because a simulation may start every register at random with the reset pin already
low, and the first edge then still sees that state. Synthesis must read the RTL with its assertions left out
(read_slang --ignore-assertions), and the registers that only the assertion uses are then removed.

The block exponent follows the writes. Every word that the engine writes updates a sticky flag with its large test.
In the last cycle of the first slot of a stage (cycle T + 3 of its first butterfly) the engine takes the flag as the new
scale bit, adds it to fft_exponent and clears the flag. The last write of the stage before is five cycles earlier,
and the first butterfly of the stage uses the bit in its real sum three cycles later.

Datapath
--------

The butterfly is one complex multiplier used twice per slot. The two real products of a pass come from two radix-4
Booth multipliers (24-bit data by 18-bit twiddle, 9 rows each), whose 18 rows and one correction row are reduced to a
carry-save pair in six levels of 3:2 adders, then registered. Both passes take B from the operand register, which
is loaded once a slot, so no select sits in front of the Booth rows. Each twiddle is recoded into its Booth digits
(one, two and negative for each of the 9 rows) as it arrives from the table, and the digits are registered. The
product cycle therefore starts from registers that drive only the rows. The second stage forms A 2^16 + P and
A 2^16 - P from the same pair (the minus side inverts both words), each with one 3:2 row and a Kogge-Stone adder,
and takes bits [41:16] into the result registers, the real parts in one cycle and the imaginary parts in the next.
A comes straight from work_rdata in both cycles. Scaling by 2^-e and saturation are applied to the word on its way
to the store.

The sum stage takes the scale bit from its own copy (round_scale), because the 52 multiplexer bits of the
saturation load the other one. sum_from_store and writing_top, which select A's real part and A' for the store,
are separate registers for the same reason. Synthesis keeps these copies (keep attribute).

Each row carries its sign bit inverted and no sign extension. A row r of 25 bits equals its inverted-sign form less
2^24, so the correction row adds 42'h15556000000, which is minus the sum of 2^(24 + 2i) over the nine rows of both
products modulo 2^42, and no column above a row's sign repeats it. The correction row also adds the +1 of the
last rows' negations at 2^16.

The rounding constant needs no separate adder. The correction row carries -1, so both sums need 2^(15 + e) + 1.
The low 16 bits of the A operand hold e 2^15 + 2^15 - 1, and the free bit 0 of the carry word and the adder's carry
in supply the other 2.

Size and timing
---------------

flow/unit_timing.sh was run on fft_engine alone and on tests/unit/fft/fft_unit_timing.v, which joins fft_engine,
work_store and sine_table as in the core, with the table_owner multiplexer in front of port A. Both runs read the RTL
with --ignore-assertions (slow corner, 1.08 V, 125 C, ideal clock, 8.695 ns, 0.261 ns uncertainty, 5% derate). The
cell counts include one tie cell for each constant pin, mostly the reset pins of datapath registers. The script
inserts no buffers.

.. code-block:: sh

   flow/unit_timing.sh fft_engine --ignore-assertions rtl/fft_*.v rtl/booth_recoder.v
   flow/unit_timing.sh fft_unit_timing --ignore-assertions tests/unit/fft/fft_unit_timing.v rtl/fft_*.v \
       rtl/booth_recoder.v rtl/work_store.v rtl/sram_1p.v rtl/sine_table.v rtl/sine_port.v rtl/sine_rom.v

.. list-table::
   :header-rows: 1

   * - Figure
     - fft_engine alone
     - With work_store and sine_table
   * - Cells
     - 5,710
     - 7,873
   * - Tie cells among them
     - 648
     - 992
   * - Flip-flops
     - 388
     - 585
   * - Worst setup slack
     - +1.84 ns, from sum_from_store (24 loads, unbuffered) through the sum adder
     - +1.33 ns, the macro's read access into the wrapper's read data register
   * - Worst setup slack between registers
     - +1.84 ns
     - +2.17 ns

In the placed flow, with placement parasitics and the flow's buffering, every register of the engine launches with
at least +2.07 ns of slack at ideal clocks (sum_from_store), and the product cycle starts from registers with at least
+2.33 ns. The run record Launch slack of the early core_clk registers gives the figures before and after the
pipeline change.

The plan allowed about 9,000 cells for fft_engine. Running the real and imaginary passes through the same two
multipliers halves the four that a one-pass butterfly needs, and costs no throughput, because the single store port
gives every butterfly four cycles anyway.

Reference model
---------------

model/fft.py is bit-exact with the RTL, and model/sine_table.py gives the table values.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Result
   * - transform(words, inverse)
     - (words, exponent) after done, from 512 (re, im) pairs in natural order
   * - transform_store(store, inverse, trace)
     - the same from a store image (element j at bitrev9(j)), with the scale bit and flag of each stage in trace
   * - butterfly(a, b, twiddle, scale)
     - (A', B') of one butterfly
   * - twiddle(k, inverse), phases(k, inverse)
     - (wr, wi, wn) and the phases of wn, wr and wi in reading order
   * - schedule(inverse)
     - every store access and table phase of one transform, by cycle from fft_start
   * - reference(words, inverse)
     - the exact transform scaled by 2^-exponent, for error figures

Verification
------------

tests/unit/fft/run.sh generates the cases with tests/unit/fft/make_cases.py into build/unit/fft, builds
tests/unit/fft/fft_tb.sv with Verilator and runs it, in about 30 seconds. The bench drives fft_engine with work_store
and sine_table. It loads each frame through the frame_io port at bit-reversed addresses, runs the transform, and
compares every output word and the exponent with model/fft.py. It also checks in every cycle of every transform that
the store requests and table phases are those of schedule(), that fft_done comes in cycle 9,288, that fft_exponent
holds after done, and that both table ports give cos_value at every phase. The cases are random frames at full and
low level, a tone on a line, two real channels, a drive-like spectrum, an impulse, a DC frame on the corner, frames
that saturate upward and downward, noise in the unread bits [63:56] and [31:24], and an all-zero frame. Then it
checks that the read to write-back assertion stayed quiet, and that it fires on a copy of the engine whose
write-back comes one slot later. The script ends with 'N passed, N failed'.
