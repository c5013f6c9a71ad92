frame_io
========

frame_io moves every sample between the rings and the working store. It runs four tasks, one at a time, each started
by a one-cycle pulse from the sequencer and ended by a one-cycle done pulse:

- The window load reads a frame oldest first from both input rings, multiplies it by the analysis window of the
  profile and writes it into the working store in bit-reversed order for the forward transform.
- The overlap-add head reads the first 256 samples of the inverse transform, scales them by the inverse block
  exponent and the Hann synthesis window, and adds them onto the output ring (or writes them alone).
- The overlap-add tail does the same for samples 256 to 511 and writes them without adding.
- The ring clear writes zero to all 512 slots of the output ring.

All four share one datapath: two 24 x 17 multipliers (one for each channel), a rounding shifter and a saturating
adder. The window coefficient is formed from the cosine that sine_table port A returns, so frame_io holds no window
table. frame_io runs on fio_clk, a root gate of core_clk. The sequencer must keep fio_clk running from the cycle of a
start pulse through the cycle of its done pulse, and must give frame_io the work port (work_owner 0) and sine_table
port A (table_owner 0) for the window load, the head and the tail.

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
     - fio_clk
   * - rst_n
     - in
     - 1
     - core_rst_i_n
   * - profile
     - in
     - 2
     - analysis window, 0 Hann (random), 1 Hamming (sine), 2 rectangular (shock), with 3 taken as 2
   * - frame_base
     - in
     - 9
     - input ring slot of the frame's oldest sample, (256f - 256) mod 512
   * - head_base
     - in
     - 9
     - output ring slot of drive sample 0, (256f + 256) mod 512
   * - window_start, window_done
     - in, out
     - 1
     - window load
   * - ola_head_start, ola_head_done
     - in, out
     - 1
     - overlap-add head
   * - ola_overwrite
     - in
     - 1
     - with ola_head_start: write the head alone instead of adding
   * - head_first_write
     - out
     - 1
     - high in the cycle at whose end the first head word is stored
   * - head_write, head_write_slot
     - out
     - 1, 9
     - high in each cycle at whose end a head word is stored, with its slot
   * - ola_tail_start, ola_tail_done
     - in, out
     - 1
     - overlap-add tail
   * - ring_clear_start, ring_clear_done
     - in, out
     - 1
     - ring clear
   * - fft_exponent
     - in
     - 4
     - block exponent of the inverse transform, held by fft_engine
   * - fio_work_en, fio_work_we, fio_work_addr, fio_work_wdata
     - out
     - 1, 1, 9, 64
     - request to the working store
   * - work_rdata
     - in
     - 64
     - working store read data, 3 cycles after the request
   * - fio_phase
     - out
     - 10
     - sine_table port A phase
   * - table_a_value
     - in
     - 18
     - cos(2 pi fio_phase / 1024), signed, 1.0 = 65536, 2 cycles after the phase
   * - ring_adc0_b_en, ring_adc0_b_we, ring_adc0_b_addr, ring_adc0_b_wdata
     - out
     - 1, 1, 9, 32
     - read request to port B of ring_adc0 (we and wdata held at 0)
   * - ring_adc0_b_rdata
     - in
     - 32
     - read data of port B of ring_adc0
   * - ring_adc1_b_en, ring_adc1_b_we, ring_adc1_b_addr, ring_adc1_b_wdata, ring_adc1_b_rdata
     - out, in
     - as ring_adc0
     - port B of ring_adc1
   * - ring_dac_b_en, ring_dac_b_we, ring_dac_b_addr, ring_dac_b_wdata
     - out
     - 1, 1, 9, 32
     - read and write requests to port B of ring_dac
   * - ring_dac_b_rdata
     - in
     - 32
     - read data of port B of ring_dac

Every output is a register. frame_base, head_base, profile, ola_overwrite and fft_exponent are taken in the cycle of
the start pulse and can change afterwards.

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Layout
   * - Input ring
     - the 24-bit sample in bits [23:0], sign-extended. frame_io reads bits [23:0].
   * - Working store
     - {re[31:0], im[31:0]}, each a 24-bit value sign-extended to 32 bits. The window load writes channel 0 as re
       and channel 1 as im. The overlap-add reads bits [55:32] as channel 0 and bits [23:0] as channel 1, and
       ignores bits [63:56] and [31:24].
   * - Output ring
     - {dac1[31:16], dac0[15:0]}, two signed 16-bit words. Channel 0 goes to dac0.

Window coefficient
------------------

Element j of the frame (j = 0 to 511) takes the cosine c = table_a_value at phase 2j, that is
c = cos(2 pi j / 512) in units of 65536. The coefficient w is an unsigned 17-bit number with 1.0 = 65536:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Window
     - w
     - Range
   * - Hann (profile 0)
     - floor((65536 - c) / 2)
     - 0 to 65536
   * - Hamming (profile 1)
     - 35389 - floor((30147 c + 32768) / 65536)
     - 5242 to 65536
   * - rectangular (profile 2, 3)
     - 65536
     -

35389 and 30147 are 0.54 and 0.46 in units of 65536, rounded to nearest. The Hamming slope is formed as the signed
sum c (2^15 - 2^11 - 2^9 - 2^6 + 2^2 - 1), so it needs no multiplier. The rectangular window is 1.0, and the shock
profile passes every sample unchanged.

The synthesis window of drive sample i (i = 0 to 511) is the Hann coefficient hs[i] at phase 2i. The head uses
i = 0 to 255 and the tail i = 256 to 511. Because the cosines at phases 2i and 2i + 512 are negatives of each other,
hs[i] + hs[i + 256] is 65536 when c is even and 65535 when c is odd, so a head and the previous tail add up to
within 2^-16 of one.

Arithmetic
----------

One product rule serves every task. The multiplier forms P = x w exactly (x the 24-bit sample, w the coefficient),
and the result is P scaled by 2^-(24 - e) and rounded to nearest with ties toward plus infinity, that is
y = floor((P + 2^(23 - e)) / 2^(24 - e)).

The window load uses e = 8, so its result is floor((x w + 2^15) / 2^16). It always fits 24 bits (the magnitude of
x w is at most 2^39), so no saturation is needed, and it is written sign-extended to 32 bits.

The overlap-add uses the inverse block exponent e = fft_exponent (a value above 9 is taken as 9) and w = hs[i]:

- The drive value is y saturated to [-32768, 32767] for each channel. It equals the inverse transform output v,
  scaled back by 2^e, windowed, and aligned so that the upper 16 of the 24 bits at e = 0 become the DAC word,
  that is v 2^e hs[i] / 2^24. This fixed 2^-8 is the alignment that the line pass counts in its scale c.
- The head adds the drive value to the old ring word, each channel separately, and saturates the sum to 16 bits.
  With ola_overwrite it writes the drive value alone.
- The tail writes the drive value alone.

Pipeline
--------

Each task issues one sample per cycle, except the head, which issues one every other cycle, because its read and
write of the output ring share port B. The issue cycle T of a sample is s + 2 + j for the window load
(j = 0 to 511), s + 2 + 2i for the head (i = 0 to 255) and s + 2 + (i - 256) for the tail (i = 256 to 511), where s
is the cycle of the start pulse. Every stage is one register. The phase of each sample is presented one cycle ahead
of its reads, so that the cosine, which comes from sine_table in another band of the floorplan, can be registered as
it arrives.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Window load
     - Overlap-add
   * - T - 1
     - phase 2j
     - phase 2i
   * - T
     - read of slot frame_base + j on both input rings
     - read of work address i
   * - T + 1
     - cosine on table_a_value, registered
     - same
   * - T + 2
     - Hamming slope partial sums and Hann half registered
     - same
   * - T + 3
     - input ring data registered as the two operands, coefficient formed and recoded in radix 4
     - work data registered as the two operands. Head only: read of slot head_base + i on ring_dac.
   * - T + 4
     - nine partial products reduced to two rows in carry-save form
     - same
   * - T + 5
     - the two rows and the rounding constant added into P
     - same
   * - T + 6
     - bits 39 to 16 of P registered as the work write data
     - P shifted and saturated, drive value registered
   * - T + 7
     - write of work address bitrev9(j) presented
     - old ring word on ring_dac_b_rdata (head), added and saturated, write data registered
   * - T + 8
     - the macro stores the word at the end of the cycle
     - write of slot head_base + i presented on ring_dac
   * - T + 9
     -
     - the macro stores the word at the end of the cycle. Head only: head_write is high.

In the head, the ring reads fall on odd cycles after s + 2 and the ring writes on even ones, so port B does not get
two requests in one cycle. The ring clear presents a write of slot k (k = 0 to 511) in cycle s + 2 + k.

Cycle counts
------------

A done pulse is high in the cycle after the macro has stored the last word of the task, and the sequencer can close
fio_clk right after it. The counts are from the cycle of the start pulse (cycle s) to the cycle of the done pulse.

.. list-table::
   :header-rows: 1

   * - Task
     - Start to done
     - Notes
   * - Window load
     - 522 cycles
     - last work write stored at the end of s + 521
   * - Overlap-add head
     - 522 cycles
     - first head word stored at the end of s + 11, where head_first_write is high
   * - Overlap-add tail
     - 267 cycles
     -
   * - Ring clear
     - 515 cycles
     - slots 0 to 511 in order

A start pulse is taken only when no task runs, and one that arrives while a task runs is ignored. If more than one
start is high in one cycle, the window load is taken before the head, the head before the tail and the tail before
the clear. The sequencer issues neither a start while a task runs nor two starts at once.

Head store reports
------------------

head_write is high in each cycle at whose end the output macro stores a head word, and head_write_slot holds that
slot. The slots follow head_base, head_base + 1 and so on, one report every other cycle. head_first_write is high with
the first report, 11 cycles after ola_head_start. The sequencer compares each report with the sample count for its
late-drive check and sets status_drive_ready from head_first_write (see :doc:`sequencer`, section Status). The tail
and the clear give no reports.

Collisions
----------

The input rings are written by conv_if on port A while the window load reads port B. The macro has no conflict
handling, so the rule below keeps every read of a frame ahead of the converter:

- The converter writes the first sample after the frame into slot frame_base, the slot that the window load reads
  first. That write acts at least 10 conv_clk cycles (763 ns, 87 core cycles) after the conv_clk edge that takes the
  frame's last adc_drdy, at the fastest converter rate of one sample in 8 conv_clk cycles. The read of slot
  frame_base acts at the end of cycle s + 3.
- window_start must therefore come at most 80 core cycles after that edge. Later slots are safe, because the window
  load reads one slot a cycle and the converter writes one sample in at least 70 core cycles.
- Under that rule every element comes from the frame. A later start lets the newest samples replace the oldest ones
  at the front of the frame, and a read and write of one slot at the same moment give an undefined word.

The output ring is read by conv_if on port A. The head stores a word at the end of its head_write cycle, and the DAC
plays it if that edge comes before the conv_clk edge at which conv_if reads the slot (see :doc:`conv_if`, section
Collisions). The tail starts only after the DAC has played the slots that it writes, and the ring clear runs while the
DAC is muted.

Size and timing
---------------

Each multiplier recodes the coefficient in radix 4 (nine digits, the top one never negative), forms nine partial
products with inverted sign bits and a constant in place of the sign extension, and reduces them with five levels of
carry-save adders in the first stage. The second stage adds the two rows with the carry of the lower half selecting
the upper half, because a plain 40-bit add left too little slack. The rounding constant 2^(23 - e) enters the
carry-save tree as part of that constant row.

The shift of the overlap-add is held for the task as a one-hot register of ten bits (bit k for a right shift of
15 + k, k = 9 - e). The drive value picks bits 30 + k to 15 + k of P, and saturates when any of bits 39 to 31 + k
differs from the sign, so neither a barrel shifter nor a wide compare lies between P and the drive register. The
same register gives the rounding constant, bit 14 + k. The window load always shifts by 16, so its work word is
bits 39 to 16 of P.

flow/unit_timing.sh at 8.695 ns gives the figures below (slow corner, 1.08 V, 125 C, ideal clock, 0.261 ns
uncertainty, 5% derate). Its cell count includes one tie cell for each constant pin, mostly the reset pins of the
datapath registers, where the flow maps one tie cell of each kind for the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (unit_timing.sh)
     - 6,104
   * - Tie cells among them
     - 575
   * - Flip-flops
     - 585
   * - Worst setup slack
     - +2.57 ns (the add of the two product rows)

Without the tie cells the unit has about 5,530 cells against about 5,000 in the plan. Each multiplier takes about
1,900 cells, because IHP SG13G2 has no full-adder cell.

Reference model
---------------

model/frame_io.py is bit-exact with the RTL. It takes the cosine values as sine_table gives them through an optional
cos_table argument (1,024 values by phase), and uses round(65536 cos(2 pi p / 1024)) when none is given.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Result
   * - window_load(adc0_slots, adc1_slots, frame_base, profile)
     - the 512 work words by work address, element j at bitrev9(j)
   * - window_load_natural(...)
     - the same words in element order
   * - window_coefficient(j, profile), synthesis_coefficient(i)
     - the coefficients above
   * - ola_head(work_words, inverse_exponent, ring_dac_words, base, overwrite)
     - the 512 output ring words after the head
   * - ola_tail(work_words, inverse_exponent, ring_dac_words, base)
     - the 512 output ring words after the tail
   * - ring_clear()
     - 512 zero words
   * - windowed_sample, drive_sample, work_word, ring_word and their inverses
     - the conversions of single values

Verification
------------

tests/unit/io/run.sh generates cases from the reference model, builds a testbench of conv_if, frame_io, the three
ring wrappers and the working store wrapper with the kit's functional SRAM models, and runs it on Icarus. It checks
every conv_if output cycle by cycle against a model of the rules in :doc:`conv_if`, each window load and overlap-add
word against model/frame_io.py, the cycle counts above, the head store reports, and a window load that runs while the
converter writes the next samples at its fastest rate.
