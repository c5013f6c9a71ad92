sine_table
==========

sine_table gives the cosine of a 10-bit phase (1,024 steps a turn) as a signed 18-bit value with 1.0 = 65536. It
serves the FFT twiddles and the analysis and synthesis windows through port A, and the line phases of mac_array
through port B. A sine is read as the cosine at phase - 256. The two ports are independent copies (module
sine_port) of one quarter-wave ROM and its folding logic, and each gives one value every cycle.

The table runs on sine_clk, a root gate of core_clk_i that is open while fft_en, fio_en or lane_en is high. Each
port loads its registers only while its enable is high, so the clock gate that synthesis infers for those registers
closes while the other port runs. Port A is enabled by fft_en or fio_en, and port
B by lane_en, so each port runs when, and only when, the clocks of its users run, and gives the same values to
them. Port A is
shared by fft_engine and frame_io through a multiplexer outside the table, selected by table_owner from the sequencer
(0 frame_io, 1 fft_engine).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - sine_clk
   * - rst_n
     - in
     - 1
     - core_rst_i_n
   * - a_enable, b_enable
     - in
     - 1
     - load enable of the registers of each port (fft_en or fio_en, and lane_en)
   * - a_phase
     - in
     - 10
     - port A phase, taken at the end of the cycle it is presented
   * - a_value
     - out
     - 18
     - port A cosine, a register, two cycles after the phase
   * - b_phase
     - in
     - 10
     - port B phase
   * - b_value
     - out
     - 18
     - port B cosine, two cycles after the phase

A phase presented in cycle t gives its value in cycle t + 2, and the value holds until the value of the next phase
replaces it. After a core reset both values are 0 until the first phase has passed through.

Values
------

The ROM holds the 257 magnitudes Q[i] = round(65536 cos(2 pi i / 1024)) for i = 0 to 256, so Q[0] = 65536 and
Q[256] = 0. None of them lies within 10^-6 of a rounding tie. For a phase p with quadrant u = p[9:8] and offset
o = p[7:0] the value is:

.. list-table::
   :header-rows: 1

   * - u
     - Value
   * - 0
     - Q[o]
   * - 1
     - -Q[256 - o]
   * - 2
     - -Q[o]
   * - 3
     - Q[256 - o]

This equals round(65536 cos(2 pi p / 1024)) at every phase, lies within [-65536, 65536], and is odd about a half
turn (the value at p + 512 is minus the value at p). fft_engine relies on the last property for wn = -wi.

Pipeline
--------

The offset is folded (o or 256 - o) in the cycle that the phase is presented, and the first register holds the
folded index and the sign, which is negative for u = 1 and 2. In the next cycle the ROM is read, the sign is applied, and the result is
registered as the value. The fold sits ahead of the index register because the fold, the ROM read and the negation
in one cycle gave port B's index register a launch slack of -0.40 ns at ideal clocks on the routed run rc_1_7
(sign-off's slow parasitics), while port B's phase reached that register with about 4.4 ns to spare.

rtl/sine_rom.v is generated. The command ``python3 model/sine_table.py --rom rtl/sine_rom.v`` writes it from the
same QUARTER list that the model uses. It is a list of 257 constants with no procedural code, so coverage holds it to toggles.

Size and timing
---------------

flow/unit_timing.sh on sine_table alone gives 1,482 cells for the two ports and a worst setup slack of +3.07 ns. In
the placed flow the index registers launch with at least +1.71 ns of slack at ideal clocks (port B, the ROM read and
the negation), against -0.40 ns on the routed run rc_1_7 before the fold moved (run record Launch slack of the early
core_clk registers). The plan allowed about 1,500 cells for one port, so the second port fits within it.

Reference model
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Name
     - Result
   * - model/sine_table.py cos_value(phase)
     - the value of a 10-bit phase, as either port gives it
   * - sin_value(phase)
     - cos_value(phase - 256)
   * - QUARTER
     - the 257 ROM magnitudes
   * - rom_verilog()
     - the text of rtl/sine_rom.v

Running model/sine_table.py checks all 1,024 phases against the rounded cosine and the half-turn symmetry.

Verification
------------

The FFT unit bench (tests/unit/fft/run.sh) drives port B with a phase that steps by 389 every cycle and checks every
value of both ports against cos_value, about 134,000 values in all, besides the twiddles that every transform uses.
Every phase that the design itself presents (twiddles, windows and line phases) is even, so in the top-level
testbench bit 0 of the ROM index does not toggle and the odd entries are not read. The unit bench reads them through
port B.
