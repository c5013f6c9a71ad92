Bench of metal revision 0x01
============================

The bench of metal revision 0x01 is release 1.3's main bench with ``eco/bench.patch`` applied to a copy by
``make eco-sources``. Release 1.3's own bench changed by additions only (finding R48). This record lists every hunk
of the patch, the runs that carry the new sequences, and what each was run against. The logs named here are kept in
the build folder of the development build and are not committed; the sign-off figures are from the runs named.

Main bench: a converter reset alone (R48)
-----------------------------------------

The run ``test=reset_alone`` gains one sequence, ``conv_reset_keeps_seeds``. A random profile drives four even lines
(40, 104, 168 and 232). With CONTROL.run held, a converter reset alone comes in the forward FFT of a later pass.
The phase of each line in the first head after the reset, measured from the run's first head, must be that of the
run's next seed within 16 of 1024. A reload from RANDOM_SEED would give phase 0, and the sequence fails its own setup
unless at least one line's expected phase is more than 48 from 0.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds of the run
     - Result
   * - release 1.3 (``rtl/``)
     - 1, 2, 3, 5, 6, 9
     - BENCH PASS on each. The reset came after 3 or 4 synthesis loads of the run.
   * - copy whose loop start includes the end of a converter reset (``tests/faults/conv_reset_restarts_loop.patch``)
     - 5
     - BENCH FAIL, 4 checks: each line at phase 0 from the run's first head where 616, 590, 467 and so on were
       expected

The same bad copy is the first ``[[fault]]`` of the ECO's sign-off configuration, so every sign-off of metal revision
0x01 plants it again.

Hunks of the ECO's bench patch
------------------------------

Changed expectations, each one altered by the change of function:

.. list-table::
   :header-rows: 1

   * - Place
     - Release 1.3's expectation
     - Metal revision 0x01's expectation
   * - ``IDENT_VALUE``, read by the reset runs and the readback checks
     - 0x52560100
     - 0x52560101
   * - ``test_abort``, abort_req high for one pass with ABORT_FRAMES at 2
     - no abort
     - an abort with FAULT.abort_req at the judgement of that pass, within one frame end; then ABORT_CLEAR, and the
       lower power limit with a live input still must not abort

Added sequences, appended to existing runs because the bench has its twelve runs already. Each can also be run alone
with the test name in brackets.

.. list-table::
   :header-rows: 1

   * - Sequence (test name)
     - Run
     - What it drives and expects
   * - ``abort_one_cycle`` (abort_cycle)
     - test=abort
     - one core_clk cycle of abort_req while the pass clock is stopped and in pass steps 2 and 5, with ABORT_FRAMES
       at 1, 3, 15 and 15: an abort at the judgement of that pass, FAULT 0x10
   * - ``abort_power_limits`` (abort_power)
     - test=abort
     - channel power high for two judgements, then under, then three at ABORT_FRAMES 3; power low at 4; drive power
       high at 2: each aborts at its ABORT_FRAMES-th judgement and not before, FAULT 0x20, 0x40, 0x80
   * - ``abort_with_power`` (abort_both)
     - test=abort
     - abort_req in the pass of power high's third judgement: FAULT 0x30; abort_req at power high's first
       judgement: FAULT 0x10, and power high then needs three judgements again after ABORT_CLEAR
   * - ``abort_around_clear`` (abort_clear)
     - test=abort
     - a pulse and a 1000-cycle request while aborted are not kept; a request held through the ABORT_CLEAR cycle
       and one in the first cycle with STATUS.aborted low abort at the next judgement
   * - ``abort_across_resets`` (abort_resets)
     - test=reset_alone
     - abort_req in a host reset alone and in a converter reset alone (forward FFT) aborts at the next judgement;
       in and just after a core reset it is not kept, and one after the restart aborts

Results
-------

Metal revision 0x01's bench on the patched copy, all twelve runs: BENCH PASS on each (sign-off bench item of the ECO
configuration on the development build, 18 of 18, "the runs took 46 s in all"). The same bench on release 1.3's RTL:

.. list-table::
   :header-rows: 1

   * - Run or sequence
     - Release 1.3's RTL
     - First failing check
   * - abort_cycle
     - BENCH FAIL, 10 checks
     - one cycle of abort_req in step 2, ABORT_FRAMES at 3: no abort at the judgement of frame 7
   * - abort_power
     - BENCH PASS
     - none: release 1.3's power limits count the same way, which is what the sequence holds
   * - abort_both
     - BENCH FAIL, 8 checks
     - abort_req at the third judgement of power high: FAULT 00000020 lacks bit 4
   * - abort_clear
     - BENCH FAIL, 8 checks
     - abort_req at ABORT_FRAMES 3: no abort at the judgement of frame 7
   * - abort_resets
     - BENCH FAIL, 10 checks
     - abort_req in a host reset: no abort at the judgement of frame 2
   * - test=abort
     - BENCH FAIL (watchdog)
     - abort_req for one pass with ABORT_FRAMES at 2: no abort
   * - test=reset_alone, seed 5
     - BENCH FAIL, 12 checks
     - IDENT read first after a host reset in a readback: 52560100, expected 52560101

The power-limit sequence cannot fail on release 1.3's RTL, since the change leaves the power limits as they were.
It was seen failing on a copy of the patched RTL whose power limits trip at the first judgement, as abort_req now
does (``tests/faults/eco_power_limits_first_judgement.patch``): in the faults item's abort run, release 1.3's own
checks fail first ("power high tripped after 1 frame ends, ABORT_FRAMES is 2"), then the sequence's ("power high
aborted after two of three judgements", and each of power low and drive high aborted before its count), 13 checks. That copy and one with release 1.3's abort monitor (``tests/faults/eco_abort_req_counted.patch``)
are the second and third ``[[fault]]`` of the ECO's configuration; the faults item caught all three (3 of 3) on the
development build.

Coverage and mutants of the ECO's bench on the patched copy (sign-off items of the ECO configuration on the
development build): lines 99.9% and branches 99.7% by the main bench alone; 26 of 30 drawn mutants caught (86.7%, 1.7
points over the 85% bar) and 20 of 20 control mutants. The four survivors are the four of release 1.3's draw
(frame_io ``issuing`` never reset, sine_port ``index`` never reset, the phase generator's increment bit 0, work
store data bit 30), each shown in release 1.3 to change no output (three by the proofs in tests/cases/mutant_proofs,
the store bit by reading), so no test can catch them. The release run repeats these items.

Weaknesses
----------

- The runs take 46 s together against the 40 s that the sign-off manual asks for (release 1.3's: about 42 s on the
  same machine), since the abort run grew from 15 ms to 35 ms of simulated time and reset_alone from 3 ms to 10 ms.
  Gate-level simulation and the mutant draw take longer by that much.
- The abort sequences time the judgement of a pass from the bench's fast sample rate (about 115 samples after the
  frame end, 180 allowed); a slower sample rate would need that window again.
- The separate test names (abort_cycle and the others) are not runs of design.json, so sign-off runs them only
  inside test=abort and test=reset_alone.
