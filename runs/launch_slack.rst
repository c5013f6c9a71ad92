Launch slack of the early core_clk registers
============================================

On run rc_1_7 the core_clk skew is 1.378 ns at the slow corner against the specification's 0.6 ns. The clock stage
delays no register by more than its launch slack less 0.6 ns, so a register with a long launch path stays at the
early end of the domain. The earliest sink was u_fft_engine.real_from_store at 1.546 ns, and the latest were the
drive_wdata registers behind an inferred enable gate that also clocked an average of the auto or cross store
(2.924 ns). The RTL changes recorded here shorten those launch paths so that the clock stage can bring every
register into the window. The clock stage, routing and the skew check were not run on the new RTL.

Method
------

Each figure is the worst setup slack at the output pins of a register (its launch slack), read in OpenROAD with
the slow Liberty views of the cells and macros, flow/constraints/func.sdc and ideal clocks (setup uncertainty
0.261 ns and the 5% derates of the SDC included). The routed figures use rc_1_7's 6_final.odb of the ECO stage and
sign-off's slow_1p08V_125C.spef. The placed figures use 3_place.odb of the flow (``make place NUM_CORES=2``) with
parasitics estimated from placement.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - fft_engine
     - B is read in slot phase 1 and A in phase 3, and the store's read register holds each word for two cycles.
       An operand register takes B once a slot, so the real-part select (real_from_store) and its sibling are
       gone. Each twiddle is recoded into Booth digits before its register. The rows carry inverted sign bits
       with one correction constant. B' is written 7 cycles and A' 9 cycles after the butterfly's first read,
       and a stage has two idle slots, so a transform takes 9,288 cycles (9,255 before).
   * - sine_table
     - The phase is folded ahead of the index register, which holds the folded index and the sign.
   * - line_scheduler
     - The lines of the next count are formed from the count register for each candidate count, the next
       state is a set of flat terms, and the requests of a begin are formed apart and picked at the registers.
   * - mac_lane
     - The drive words have their own copy of the write slots. The v operands are registered as Booth digits,
       with the negated signs of the subtracting products in registers of their own. first_u has a copy for
       u_first_imag, and the averaging selects are one-hot AND-OR selects with a copy for the low bits.
   * - flow/scripts/io.tcl
     - adc_drdy and conv_rst_n stand at the two ends of the ADC opening. The placement of commit 5b28dff stopped
       at pin placement (PPL-0093) because the placer put one of them inside adc_data0's region.

Results
-------

The table gives the worst launch slack in each group at ideal clocks. Placed is the placement of commit c5a9bad.
Cells gives the cells on the worst path of the group's worst register, buffers in brackets, on rc_1_7 routed
and on the new placement.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Registers
     - rc_1_7 routed
     - rc_1_7 placed
     - Placed
     - Cells before
     - Cells after
   * - fft real_from_store, imaginary_from_store
     - +0.150, +0.536
     - +0.019, +0.623
     - removed
     - 28 (7), 29 (5)
     -
   * - fft sum_from_store
     - +2.562
     - +2.743
     - +2.078
     - 34 (2)
     - 31 (6)
   * - fft twiddle registers, then digit registers
     - +0.498
     - +0.846
     - +2.335
     - 29 (6)
     - 20 (2)
   * - fft held B and A, then operand register
     - +1.287
     - +1.338
     - +2.470
     -
     - 24 (3)
   * - fft scale, round_scale
     - +1.458
     - +1.511
     - +3.106
     - 30 (3)
     - 30 (0)
   * - work store read register (work_rdata)
     - +0.632
     - +0.748
     - +1.703
     - 28 (3)
     - 30 (0)
   * - sine_table port A index
     - +1.518
     - +1.765
     - +3.133
     - 27 (7)
     - 16 (1)
   * - sine_table port B index
     - -0.400
     - +0.687
     - +1.711
     - 31 (7)
     - 22 (3)
   * - scheduler idle flag
     - -0.355
     - +0.262
     - +3.038
     - 28 (12)
     - 10 (4)
   * - line_start_held
     - -0.189
     - +0.397
     - +3.176
     - 29 (12)
     - 11 (4)
   * - lane v operands, then digit registers
     - +0.354
     - +0.518
     - +1.489
     - 29 (6)
     - 22 (2)
   * - lane u operands (first_u and its copy, second_u, imag_u)
     - +1.969
     - +1.969
     - +1.561
     -
     -
   * - lane subtract and rounding selects
     - +0.520
     - +0.790
     - +4.331
     - 24 (3)
     - 7 (0)
   * - lane value and stored selects
     - +0.575
     - +0.884
     - +2.652
     - 35 (7)
     - 33 (1)
   * - drive_wdata (capture)
     - +3.106
     - +3.873
     - +4.572
     -
     -

The worst setup slack after placement is +1.179 ns (+0.019 ns on rc_1_7), set by the ring macros' outputs at ideal
clocks. Below +1.5 ns on the new placement are the ring macros (+1.179 to +1.185 ns), the work store macro
(+1.329 ns), one digit register of imag_v (+1.489 ns) and rotated0_re[0] (+1.489 ns). The macros' figures are their
read access into the wrappers' read registers and do not depend on this RTL.

In the synthesized netlist each inferred gate of the drive words now clocks drive_wdata alone (16 registers each),
and the gates of write_slot[3] and write_slot[1] clock auto_wdata and cross_wdata alone (24 each). On rc_1_7 those two
gates clocked 24 average registers and 16 drive registers each.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc_1_7
     - New RTL
   * - Logic cells (without buffers and ties)
     - 40,247
     - 41,063
   * - Flip-flops
     - 6,261
     - 6,367
   * - Clock gates
     - 133
     - 138
   * - Loop latency in the bench (workload run, most over the runs)
     - 20,676, 20,680
     - 20,742, 20,746
   * - Butterfly write-back after its first read
     - 6 and 7 cycles
     - 7 and 9 cycles

The placement between commits moved the worst registers by up to 1.8 ns (the idle flag read +1.695, +1.998 and
+0.223 ns on the placements of commits c34eafb, 5b28dff and 74cbe99, whose scheduler was the same). Figures within
about 0.5 ns of +1.5 ns are therefore not settled by one placement.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check on commit c5a9bad
     - Result
   * - ``signoff run ... --only design,bench``
     - design 14 of 14, bench 18 of 18; bench_loop_latency_cycles 20,742, at most 20,746
   * - ``signoff run ... --only coverage,mutants``
     - coverage passes (lines 99.76%, branches 99.14%); mutants FAIL, 25 of 30 caught (83.3% against 85%),
       control mutants 20 of 20
   * - tests/unit/fft, mac, io, host and top run.sh
     - 56, 98, 19, 6,798 and 11 passed, none failed
   * - tests/equiv/run.sh, tests/cases/mutant_proofs/run.sh
     - PASS, PASS

Three of the five surviving mutants survived on rc_1_7 too (frame_io issuing never reset, the phase generator's
increment bit 0, work store data bit 30). The two new ones are draws that no port of the testbench can observe. The
reset of the sine table's index register is one: the first value after a reset that it forms is never read, because
a phase's value is used two cycles after the phase. The other is scan_mode stuck at 0 at the core clock mux, and the
testbench holds scan_mode at 0. It was drawn in place of a scheduler mutant that the tool proved equivalent (the
~line_start term of clear_begin, which only matters when the sequencer raises two starts at once). Leaving the
index register without a reset gave the same count, with its hold path drawn instead, so that change was not kept.
The draw follows the text of every RTL file, and it will change again when other RTL changes land.

Not run
-------

The clock stage, routing, the ECO stage, sign-off timing and the skew and insertion check were not run on this RTL,
so the effect on skew is not measured. Gate-level simulation, equivalence of the netlist and the idle power check
were not run either.
