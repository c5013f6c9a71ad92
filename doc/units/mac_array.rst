mac_array
=========

mac_array holds the six spectral stores and the lane that works on them. In a line pass it
reads the forward transform of the measured frame from the working store, separates the two
channels, updates the averaged auto and cross spectra, and corrects the drive spectrum through
the inverse 2x2 response of each line. In a synthesis load it turns the drive spectrum into the
working-store input of the inverse transform. Between passes the host reads and writes the
tables through the table port.

One lane is built (MAC_LANES = 1). It has four dot-product units, each of which forms the sum of
two 16 x 16 products in every cycle, so the lane forms the 32 products of a line in 4 cycles. Any
other value of MAC_LANES stops elaboration with a missing module named
``mac_array_supports_one_lane_only``.

The reference model is ``model/line_pass.py``. It is bit exact for every value in the stores,
the working store and the power sums, and the unit testbench compares the RTL against it.

Ports
-----

Every port is in the ``mac_clk`` domain, the root-gated copy of core_clk. The clock must run from
the cycle of a start pulse until its done pulse, and as the section Host table port states for
table requests. The lane, the line scheduler, the phase generator and the registers that hold the
pass inputs run on lane_clk, the root gate of clock_reset (u_lane_gate) that lane_en opens, and
lane_en is never high without mac_en. The six stores, the table request registers and the
acknowledge stay on mac_clk, so a host table access between passes clocks them alone.

The six stores keep their rows through a core reset that comes in any pass step or host table
access. Each store is an sram_1p wrapper, whose macro request pins change only at a clock edge
(see :doc:`work_store`, section Store wrapper), and mac_en resets to 1, so mac_clk runs while
the core reset is held. A store write already at the macro pins when the reset falls is made
whole at the next edge, and no later one is made during the reset. A line pass, drive clear or
host write that the reset cuts therefore leaves every line either as it was or as that access
writes it.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - mac_clk and the core reset (asynchronous, active low)
   * - lane_clk
     - in
     - 1
     - the lane's root gate, open from the setup of a line pass, synthesis load or drive clear through its drain
   * - line_start, synth_start, drive_clear_start
     - in
     - 1
     - one-cycle start of a line pass, a synthesis load or a drive clear, taken only when idle
   * - line_done, synth_done, drive_clear_done
     - out
     - 1
     - one-cycle done pulses
   * - profile
     - in
     - 2
     - 0 random, 1 sine, 2 shock (3 acts as shock)
   * - hold, aborted
     - in
     - 1
     - levels, taken at line_start
   * - first_pass
     - in
     - 1
     - level, taken at line_start, high for the first line pass of a run
   * - averaging_shift, loop_gain
     - in
     - 4
     - AVERAGING and LOOP_GAIN register values
   * - drive_offset
     - in
     - 8
     - DRIVE_OFFSET register value d
   * - frame_parity
     - in
     - 1
     - pass count modulo 2
   * - seed_now, seed_old
     - in
     - 32
     - random-phase seeds of drive frames f and f-2
   * - fft_exponent
     - in
     - 4
     - block exponent of the forward transform
   * - mac_work_en, mac_work_we, mac_work_addr, mac_work_wdata
     - out
     - 1, 1, 9, 64
     - working-store request, registered
   * - work_rdata
     - in
     - 64
     - working-store read data, three cycles after the request
   * - mac_phase
     - out
     - 10
     - phase to sine_table port B
   * - table_b_value
     - in
     - 18
     - cos(2 pi mac_phase/1024), two cycles after the phase, 1.0 = 65536
   * - table_grant
     - in
     - 6
     - host table access allowed, one equal copy for each store (bit i for table select i). Each store's enable,
       address, data and write select use its own copy, and the request edge and acknowledge use the drive store's.
   * - table_req, table_we, table_sel, table_line, table_wdata
     - in
     - 1, 1, 3, 8, 64
     - host table request
   * - table_ack, table_rdata
     - out
     - 1, 64
     - acknowledge and read data
   * - power0, power1, power_drive
     - out
     - 32
     - channel and drive power sums

The inputs that shape a pass are copied at its start. A line pass takes profile, hold, aborted,
first_pass, averaging_shift, loop_gain, drive_offset, frame_parity, seed_old and fft_exponent at line_start.
A synthesis load takes profile, frame_parity and seed_now at synth_start. The inputs may change
during the pass.

The three start pulses and all of these inputs are registered at the unit's edge, and the pass
begins in the cycle after its start pulse with the values of the start cycle. The register keeps
the sequencer's wire to mac_array out of the begin strobe, which reaches every capture register
of the pass.

Value formats
-------------

Here rnd(v, s) is v/2^s rounded half up, which is floor((floor(v/2^(s-1)) + 1)/2), and sat16 and
sat24 clip to the signed range of that width.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Value
     - Bits
     - Meaning
   * - Z
     - 24 signed
     - working-store bin, the low 24 bits of each 32-bit field {re, im}
   * - X0, X1
     - 16 signed
     - separated channel line, the true transform value divided by 2^16
   * - P
     - 16 signed
     - phasor (cos, sin) in Q2.14, 1.0 = 16384
   * - Y
     - 18 signed
     - X turned by P, not saturated
   * - R
     - 16 signed
     - reference line, on the scale of X
   * - E
     - 16 signed
     - sat16(R - Y)
   * - H^-1
     - 16 signed
     - inverse response element in Q2.13, 1.0 = 8192
   * - D
     - 16 signed
     - drive line, the amplitude of the played tone in DAC LSB
   * - G00, G11
     - 24 unsigned
     - averaged ``|X0|^2`` and ``|X1|^2`` divided by 2^8
   * - Re G01, Im G01
     - 24 signed
     - averaged X0 conj(X1) divided by 2^8
   * - power0, power1
     - 32 unsigned
     - sum over the 256 lines of the line values ``|X0|^2`` and ``|X1|^2`` on the G scale
   * - power_drive
     - 32 unsigned
     - sum over the 256 lines of rnd(``|D0|^2`` + ``|D1|^2``, 8), saturated at 2^32 - 1

Line pass arithmetic
--------------------

For line k (0 to 255) the pass reads A = Z[k] and B = Z[(512 - k) mod 512], so line 0 reads Z[0]
twice and its X0 and X1 are the real and imaginary parts of Z[0]. The Nyquist bin Z[256] is not
read. With e the forward exponent:

.. code-block:: text

   X0 = ( align(A.re + B.re), align(A.im - B.im) )
   X1 = ( align(A.im + B.im), align(B.re - A.re) )
   align(s) = sat16(rnd(s, 17 - e))

   P  = ( floor((cos(phi) + 2) / 4), floor((cos(phi - 256) + 2) / 4) )   from table_b_value
   Y  = ( rnd(X.re P.re - X.im P.im, 14), rnd(X.re P.im + X.im P.re, 14) )   for X0 and X1
   E0 = sat16(R0 - Y0),  E1 = sat16(R1 - Y1)                                 each part

   line spectra  p00 = rnd(|X0|^2, 8),  p11 = rnd(|X1|^2, 8)
                 q   = sat24(rnd(X0 conj(X1), 8))                            each part
   average       G  <- G + rnd(p - G, a)   for a > 0,   G <- p   for a = 0

   drive         D0 <- sat16(D0 + rnd(H00 E0 + H01 E1, 13 + g))             each part
                 D1 <- sat16(D1 + rnd(H10 E0 + H11 E1, 13 + g))

The averaging shift a is AVERAGING for random, 1 for sine and 0 for shock. With first_pass set
it is 0 in every profile, because the auto and cross stores power up with random contents that the
host cannot write. With a = 0 the pass replaces the averages and does not read the auto and cross
stores. Rounding half up leaves a dead band. An average stops within 2^(a-1) of a steady line
value, and the drive stops once rnd(H^-1 E, 13 + g) is zero.

The line phase is

.. code-block:: text

   phi_k = (2 k d + 512 k (m mod 2) - p_k(m-2)) mod 1024

where m is the pass count, whose parity is frame_parity, and p_k is zero for sine and shock. For
random, p_k(f) is the low 10 bits of a 32-bit Galois LFSR after its (k+1)th step from the frame's
seed, one step a line, with the step s <- (s >> 1) xor (0x80200003 if s is odd), so a random
phase takes any of the 1,024 table phases. The line pass runs the LFSR from seed_old and the
synthesis load from seed_now. A seed of 0 gives p = 0.

The sums power0 and power1 add p00 and p11 of every line, line 0 included. They are cleared in
the cycle after line_start and hold their final value from line_done until the next line_start.

Hold and abort
--------------

With hold set, the pass measures and averages as usual but leaves D unchanged, and it reads none
of ref, frf0, frf1 and drive. With aborted set, the pass also leaves the averages unchanged and
reads neither auto nor cross. It still reads the working store and forms the channel powers, so
that the host can watch the inputs while the engine is aborted.

Synthesis load
--------------

For each line the load reads D0 and D1, turns them by the phasor of psi_k, and writes two
elements of the inverse transform's input. Element j goes to working-store address bitrev9(j).

.. code-block:: text

   psi_k = (p_k(f) + 512 k (f mod 2)) mod 1024
   S0 = D0 Psi,  S1 = D1 Psi        each part rnd(.., 14), 18 bits, not saturated

   k = 1..255   element k       = v(S0.re - S1.im, S0.im + S1.re)
                element 512 - k = v(S0.re + S1.im, S1.re - S0.im)
   k = 0        element 0       = v(S0.re, S1.re)
                element 256     = (0, 0)
   v(x)         = sat24(2^7 x)   for each part

Each part is sign-extended into its 32-bit field. The inverse transform of the real field is
channel 0 and of the imaginary field channel 1, so line k of channel 0 holds
2^8 ``|D0|`` cos(2 pi k n/512 + arg S0). The factor 2^7 puts a full-scale drive line near the
top of the 24-bit range, and saturation acts only where both channels of a line are near full
scale.

The load also forms power_drive, which is cleared in the cycle after synth_start and holds from
synth_done until the next synth_start. Because the multipliers are all in use in a line pass,
the drive power is formed here and describes the drive frame that the load writes.

Drive clear
-----------

drive_clear_start writes zero to the 256 drive lines, one a cycle. The sequencer uses it when
restart_zero is set. The averages are not cleared.

Loop scale
----------

With a plant of unit gain, the sine profile and an identity inverse response, the loop settles at
D = R/c with c = a, the constant term of the analysis window. The scale follows from the chain
below for lines 1 to 255.

1. The synthesis load writes 2^7 D at element k and its conjugate at 512 - k. The inverse
   transform, which has no 1/512 factor, gives a tone of amplitude 2^8 ``|D|``.
2. The overlap-add plays the inverse transform at 2^-8 of its true scale, and the Hann synthesis
   windows of two frames a hop apart add to 1. The DAC therefore plays a steady tone of ``|D|``
   LSB.
3. A plant of unit gain maps a full-scale DAC word to a full-scale ADC word, so the ADC sees
   256 ``|D|`` LSB.
4. The window load multiplies by w[n] = a - (1 - a) cos(2 pi n/512), and the forward transform of
   the tone at bin k is half the amplitude times the sum of the window, 512a. This is
   2^16 a ``|D|``.
5. Alignment divides by 2^16, so ``|X|`` = a ``|D|``. The turn by phi_k has unit size and removes
   the offset, hop and random phases, so Y = c D.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Profile
     - Window a
     - c
   * - sine
     - 0.54 (Hamming)
     - 0.54
   * - random
     - 0.5 (Hann)
     - 0.5
   * - shock
     - 1.0 (rectangular)
     - 1.0

For a plant of G ADC LSB per DAC LSB, c = G a/256, so a loopback that passes the DAC word
unchanged (G = 1) gives c = 0.00211 for sine. Line 0 carries only real parts and no mirror
element, so c is half as large there. For random, c also carries the window-overlap gain that the
host applies to the reference.

Closed-loop runs of the line-pass model, with floating-point stand-ins for the window, the
transforms and the overlap-add, confirm these figures. They also show three effects that you
should expect in a closed-loop testbench.

- The Hann and Hamming windows leak a line into its two neighbours, and the leak turns by half a
  turn from one pass to the next. In a closed loop, the neighbours of a driven sine line take up
  a small drive that changes sign every pass. Y then equals R at every line, but the driven line
  can settle a few percent away from R/c (with d = 14 and g = 2, the model settles at D = 5711
  where R/c = 5556). The rectangular window has no such leak, and the shock profile settles at
  R/c.
- A plant with a delay of one sample, such as a digital loopback that feeds the DAC word of
  sample n back as ADC sample n + 1, turns line k by 2 pi k/512. Load H^-1 = exp(j 2 pi k/512) I
  for such a plant, or the lines above 128 diverge.
- The measured frame lags the drive by two to three passes. Keep c 2^-g times the loop's gain
  below about 0.4. Shock with g = 1 (0.5) oscillates at d = 231, where g = 2 settles.

Lane pipeline
-------------

A line pass gives each line a 4-cycle slot. Line k starts 2 + 4k cycles after line_start, and
the table gives each step's offset from that start.

The four dot-product units take operands in every cycle. Each forms a0 b0 + a1 b1, or
a0 b0 - a1 b1, with a constant added, as a radix-4 Booth product of two register stages. The
first stage takes b0 and b1 as eight Booth digits each, forms the sixteen partial products with
inverted sign bits, and reduces them with a constant row to two rows in six levels of carry-save
adders. The constant stands for the sign extension and the two top digits' ones, and it carries
the rounding half of the result (2^13 for a rotation, 2^7 for a line spectrum or the drive power),
so no result needs a separate adder for rounding. The second stage adds the two rows.

The operands are selected from the lane's registers and the stores' read registers through one
AND-OR select per operand word and registered, so that the select and the partial products fall in
different cycles. Each 16-bit half of a multiplier word (first_v, second_v and imag_v) is recoded into its
digits between the select and the register, once for the two dot products that read it, and the registers hold
the digits (first_v_one, first_v_two and first_v_negative, for example). A dot product that subtracts reads the
second multiplier's digit signs already inverted, from first_real_negative, first_imag_negative or the upper half
of second_v_negative, so no select passes through an XOR into the rows. u_first_imag reads its own copy of
first_u (first_u_imag), so that no multiplicand register drives the rows of two dot products. A result is
therefore ready three cycles after its operands are selected. The
rotation operands are selected at offset 8, the spectrum operands at 10, row 0 at 15 and row 1
at 17, so the four groups use the four cycles of a slot. Both errors are subtracted together at
offset 12, saturated and captured at 13, and held for the four cycles in which the two rows need
them.

The row sums are registered before the drive update, which takes one value a cycle. It takes each
real part from the row register and each imaginary part a cycle later from one holding register,
then shifts, adds and saturates in three more stages.

The lane spans two logic bands of the floorplan. Separation, spectra and averaging are placed in
Band B, facing the auto and cross stores, and the error and the drive update in Band C, facing the
ref, drive, frf0 and frf1 stores. Every value that passes between the bands leaves a register
and enters one. The operand registers take the back-end store words and the errors, and the
rotation and row registers take the products. Each of these nets therefore has a whole cycle for
its wire.

The lane registers its slot strobes and operand selects one cycle ahead, from the next state of
the scheduler. Each group of registers that a strobe enables or selects has a separate copy, so that no copy
serves more than 64 register bits, and the copies carry the keep attribute because synthesis
would otherwise merge registers that have the same input. The four drive words that form drive_wdata take their
enables from a copy of the write slots of their own (drive_write_slot), and the averages from write_slot. Each clock
gate that synthesis infers for an enable therefore clocks the registers of one store. The averaging selects its
line value with one-hot slots through an AND-OR, the upper 13 bits from value_slot and the lower 12 from its copy
value_slot_low.

The scheduler registers every store request from its next count. That count is zero at the start of a pass, the
count plus one after the last slot of a line, or the count itself. The scheduler forms the lines, the mirrored
elements and the line-zero test of all three values from the count register and then picks one set with the start
and step decode. The decode of the idle state and the start inputs therefore reaches the request registers
through two multiplexers and not through the subtractors. The next mode and the next slot, which the lane's
strobes follow, are flat terms of the state registers and the start inputs. The slot is zero outside a line pass
or a synthesis load, so a start needs no slot term of its own.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Offset
     - Step
   * - 0
     - working-store read of Z[k]
   * - 1
     - working-store read of Z[512 - k]
   * - 2, 3
     - phi_k and phi_k - 256 on mac_phase
   * - 3
     - Z[k] captured
   * - 4
     - the two sums of X0, with Z[512 - k] from the working store, and the cosine captured
   * - 5
     - the two sums of X1, the X0 sums shifted by 16 - e, the sine captured
   * - 6
     - X0 rounded and saturated, the X1 sums shifted
   * - 7
     - X1 rounded and saturated
   * - 8
     - rotation operands X0 P, X1 P selected, ref read
   * - 9
     - rotation operands registered, auto read
   * - 10
     - spectrum operands X0 conj(X1), ``|X0|^2``, ``|X1|^2`` selected
   * - 11
     - Y0 and Y1 captured, cross read
   * - 12
     - R0 - Y0 and R1 - Y1 formed, frf0 and frf1 read
   * - 13
     - E0 and E1 saturated and captured, the line spectra taken, G00 into the averaging
   * - 14
     - G11 into the averaging, power0 added
   * - 15
     - row 0 operands selected, Re G01 into the averaging, power1 added, new G00 captured
   * - 16
     - Im G01 into the averaging, auto write, drive read
   * - 17
     - row 1 operands selected, new Re G01 captured
   * - 18
     - row 0 sums formed and registered, cross write
   * - 20
     - row 1 sums formed and registered
   * - 22 to 25
     - new D0 re, D0 im, D1 re, D1 im captured
   * - 26
     - drive write

A synthesis load gives each line two cycles, starting 2 + 2k cycles after synth_start.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Offset
     - Step
   * - 0
     - drive read and psi_k on mac_phase
   * - 1
     - psi_k - 256 on mac_phase
   * - 2, 3
     - cosine and sine captured
   * - 3
     - power operands ``|D0|^2``, ``|D1|^2`` selected
   * - 4
     - rotation operands D0 Psi, D1 Psi selected
   * - 6
     - line drive power summed and rounded
   * - 7
     - S0, S1 captured and the line drive power added
   * - 8
     - element k formed
   * - 9
     - element k written and element 512 - k formed
   * - 10
     - element 512 - k written

Schedule
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Operation
     - Done after
     - Store traffic
   * - line pass
     - 1,052 cycles
     - 512 working-store reads, and per line up to one read and one write of each spectral store
   * - synthesis load
     - 525 cycles
     - 256 drive reads, 512 working-store writes
   * - drive clear
     - 258 cycles
     - 256 drive writes

The cycle counts run from the start pulse to the done pulse. In a line pass each single-port store
sees at most one read and one write in a slot, always in different cycles of the slot.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Store
     - Read
     - Write
     - Left out
   * - work
     - 0, 1
     -
     -
   * - ref
     - 8
     -
     - with hold or aborted
   * - frf0, frf1
     - 12
     -
     - with hold or aborted
   * - auto
     - 9
     - 16
     - the read when a = 0, both while aborted
   * - cross
     - 11
     - 18
     - the read when a = 0, both while aborted
   * - drive
     - 16
     - 26
     - with hold or aborted

Host table port
---------------

The table port joins the table master of host_if, mac_array and the sequencer, and each of them keeps
one rule.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Rule
   * - host_if
     - raises table_req with table_we, table_sel, table_line and table_wdata, holds all of them
       until it sees table_ack rise, then lowers table_req for at least one cycle before the next
       request
   * - mac_array
     - takes one request at each rising edge of (table_req AND table_grant), as seen at mac_clk
       edges, and raises table_ack for exactly one cycle, three cycles after the cycle that took
       the request. For a read, table_rdata is valid in that cycle.
   * - sequencer
     - never lowers table_grant while table_req is high, and sets mac_en in every cycle that
       follows a cycle with table_req high

A request that is held for many cycles is therefore taken and acknowledged once. A request raised
while table_grant is 0 waits and is taken when the grant rises, and a pulse of table_req that
falls before the grant rises is not taken. Because mac_en is a register, mac_clk runs from the
second cycle of a request to the first cycle after table_req falls. From table_req rising to
table_ack rising is 4 cycles when mac_clk was stopped and 3 when it was running. The extra edge
after table_req falls lowers table_ack and clears the register that holds the previous value of
(table_req AND table_grant), so the next request is seen as a new edge.

The sequencer decides the grant from table_req of the cycle before. A request issued in the last
cycle of the grant therefore finds table_grant low, waits through the pass with table_req high,
and is taken when the grant returns.

A master may also pulse table_req for one cycle with one cycle low between requests. Each pulse
is then a separate request, the acknowledges come in order, and a read that follows a write to
the same line returns the written word. The unit testbench reads the tables back this way. Writes
to auto and cross are acknowledged and not performed, and a read of select 6 or 7 returns zero.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - table_sel
     - Table
     - Word, bits 63 to 0
   * - 0
     - drive
     - {D1 im, D1 re, D0 im, D0 re}, 16 bits each
   * - 1
     - ref
     - {R1 im, R1 re, R0 im, R0 re}
   * - 2
     - frf0
     - {H01 im, H01 re, H00 im, H00 re}
   * - 3
     - frf1
     - {H11 im, H11 re, H10 im, H10 re}
   * - 4
     - auto
     - {8'b0, G11, 8'b0, G00}, read only
   * - 5
     - cross
     - {8'b0, Im G01, 8'b0, Re G01}, two's complement, read only

The low half of a word is the first of the two packet words of a line, so a host packet that
carries {v1, v0} then {v3, v2} maps to {v3, v2, v1, v0}.

Reference model
---------------

``model/line_pass.py`` gives these functions. A store set is a dict of six lists of 256 tuples:
drive, ref, frf0 and frf1 hold (v0, v1, v2, v3) as signed 16-bit values, auto holds (G00, G11) and
cross holds (Re G01, Im G01). params holds profile, hold, aborted, averaging_shift, loop_gain,
drive_offset, frame_parity, seed_now, seed_old and, optionally, cos_table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Result
   * - line_pass(work_words, fft_exponent, stores, params, first_pass=False)
     - new stores and {power0, power1}, from work_words in natural order, with a = 0 when first_pass
       is true
   * - synthesis_load(stores, params)
     - {natural, addressed, power_drive}, where natural lists element j at index j and addressed lists
       the 64-bit word of working-store address a at index a
   * - drive_clear(stores)
     - stores with a zero drive table
   * - table_rdata(stores, select, line)
     - the table_rdata word of a host read
   * - random_phases(seed), next_seed(seed)
     - the 256 phases p_k (0 to 1,023) of a frame, and the next frame's seed
   * - loop_scale(window_a, plant_gain)
     - c for a window and a plant gain in ADC LSB per DAC LSB

The default cos_table is round(65536 cos(2 pi n/1024)). Pass the sine_table contents instead if
they differ.

Verification
------------

Run ``tests/unit/mac/run.sh``. It generates vectors from the model into build/unit/mac/, and
simulates mac_array with the kit SRAM models, a working store built from the sram_1p
wrapper, and a sine table port with two cycles of latency. The bench loads the tables through the
host port and runs eight line passes, three synthesis loads and a drive clear. It reads every
table back after each line pass and the drive clear, with a one-cycle request every other cycle,
and the working store after each synthesis load. It also checks the cycle counts, the number of
accesses to each store, the power sums, and that inputs changed after a start are ignored. The
passes cover the three profiles, hold, aborted, averaging shifts 0 to 4 and 15, loop gains 0 to 4
and 15, exponents 0, 9 and 15, and a set of lines driven to full scale in X, E, D and the cross
spectrum. The table port checks cover a request pulse without grant, the ignored auto write, the
unused select, a write and a read each held for twelve cycles (one acknowledge and one store
access each), and a read raised five cycles before the grant. SEED selects another random set.
The run ends with a line "N passed, N failed".

Size and timing
---------------

The figures come from ``flow/unit_timing.sh`` at 8.695 ns with CLOCKS=clk on release 1.4's RTL (runs unit_mac_1_4,
unit_macks_1_4, unit_lane_1_4 and unit_dot_1_4, with --ignore-assertions and every file of rtl/). The cell counts
leave out the tie cells that the script places on each tied pin (3,778 in mac_array, 1,767 in the lane, 103 in
dot_product), which the flow's synthesis replaces with a single cell.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Cells
     - Flip-flops
     - Worst slack
   * - mac_array
     - 18,117
     - 2,821
     - +1.91 ns
   * - mac_array, Kogge-Stone carries
     - 18,592
     - 2,821
     - +1.91 ns
   * - mac_lane alone
     - 14,993
     - 1,802
     - +1.63 ns
   * - dot_product alone
     - 2,163
     - 96
     - +1.70 ns

The four dot-product units take 8,652 cells, against about 14,600 for the eight products of the
earlier split-operand multipliers. The 10,000 cells of the plan for the block cannot hold eight
Booth products of this size, and a second lane would add one mac_lane. The Kogge-Stone run uses
SYNTH_OPTS="-extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v", the carry map that the
synthesis of the flow uses. An earlier run, at commit fa76220, with the other synthesis settings of the flow
as well (clock gates for the register enables and the ABC area script at 6.5 ns), mapped mac_array to 19,461 cells
without buffers and ties, 31 of them clock gates; it was not repeated on release 1.4's RTL.

The operand, error and row registers and the registered starts add about 460 flip-flops to the
block, against the pipeline that selected the operands in the cycle of the Booth recoding. That
pipeline had a worst slack of -7.39 ns in this script, because its slot registers drove up to 336
loads each, and +1.28 ns once buffered.

The script inserts no buffers. Its worst paths run from the selects of the averaging and of the
channel separation (25 to 50 loads each) through 25-bit adders, at +1.24 ns and +1.71 ns, and
every other path has more than +1.8 ns.

Buffering every net of more than 16 loads with OpenROAD's repair_design on the unplaced netlist
gives a worst slack of +1.78 ns, in the power0 adder, and the worst path through a dot-product
unit has +1.91 ns. The largest loads are:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Net
     - Loads
   * - rst_n
     - 336
   * - u_drive.en
     - 147
   * - u_lane.capture_cross
     - 96
   * - table_grant
     - 79
   * - u_lane.write_slot[1], u_lane.write_slot[3]
     - 79
   * - u_lane.align_shift[2], u_lane.align_shift[3]
     - 73

u_drive.en enables the request registers of the drive store wrapper, which the flow turns into a
clock gate, and table_grant selected the address of every store. It has since become one register
for each store, so each copy selects one store. A copy of a lane strobe enables
at most 64 register bits, and it counts more loads here because the script maps each enabled bit
to a multiplexer.
