Release 1.2 (commit d0a05c5)
============================

Release 1.2 is commit d0a05c5: the RTL and layout flow of run cand_4, with runs/signoff.csv holding cand_4's
figures and an empty pending list. It was built once, as run release_1_2, by a plain ``make signoff`` in a clean
checkout placed beside the project checkout (``git clone`` of the project, ``git checkout d0a05c5``, ``build``
linked to an empty folder), so that sign-off found the locked files and judged the lock item. No argument was
given, so the thread count was the Makefile's default of 8, and no step was run by hand. The run started at
15:53:31 on 2026-12-27, finished its ECO stage at 17:54 and ended at 18:53. The shell script that started it would
have run the release bars and the views only after it; while the flow went on, that script was stopped and a second
one started them as soon as the ECO stage was done, beside the plain run's sign-off. The ``make signoff`` process
itself was not touched, and its log holds its whole output.

.. image:: release_1_2.png
   :width: 600

Every database of the run has the checksum of cand_4's (the flow prints one a stage), from synthesis
(1_2_yosys 14ae4e02) through placement (3_5_place_dp 77c153f4), the clock stage (4_1_cts de827a53), detailed route
(5_2_route 82844d61) and fill (6_1_fill d7141b6c), with one exception: the global route database (5_1_grt c4227b22
against 494cf727). Its log gives the same overflow (0), wirelength (4,755,261 um) and via count (433,972) as
cand_4's, and differs only in the order in which it lists the nets of its wire-length report and two GRT-0241
warnings, so the difference is one of order in the database; detailed routing then gave the same database. The
ECO stage's report has the same rows as cand_4's (the timing lines of its sessions stand in the order they ended),
and the repaired DEF is the same file byte for byte. Every sign-off figure equals cand_4's but the simulation time.
The run therefore repeats cand_4.

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  placement    3 of 3 items passed, 65 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  bench        18 of 18 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   19 of 19 items passed, 143 s
   PASS  crossings    14 of 14 items passed, 145 s
   PASS  slack        42 of 42 items passed, 146 s
   PASS  corners      12 of 12 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  constrained  19 of 19 items passed, 369 s
   PASS  clocks       16 of 16 items passed, 369 s
   PASS  exceptions   3 of 3 items passed, 369 s
   PASS  sdc          23 of 23 items passed, 370 s
   PASS  routing      6 of 6 items passed, 766 s
   PASS  gatesim      24 of 24 items passed, 849 s
   PASS  macros       19 of 19 items passed, 854 s
   PASS  power        6 of 6 items passed, 861 s
   PASS  mutants      2 of 2 items passed, 939 s
   PASS  rtl          6 of 6 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  lvs          13 of 13 items passed, 1255 s
   PASS  drc          3 of 3 items passed, 2940 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rhodesite_vce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock item compared the five locked files with the copies beside the project and passed. The record item
compared the run's 18 main figures with runs/signoff.csv, cand_4's record, and each was equal. No item was turned
off and nothing stood open.

.. list-table:: Sign-off figures of run release_1_2
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow (func)
     - +0.106 ns, u_sine_table.u_port_b.index[3] to table_b_value[4]
   * - Setup, typical and fast; output ports at slow, typical and fast
     - +3.438 and +3.689 ns; +0.467, +1.993 and +2.846 ns
   * - Hold, slow, typical and fast
     - +0.080, +0.072 and +0.027 ns in both modes
   * - Clock slew
     - 96.8 ps at the typical corner (at most 150)
   * - Port register spread at slow
     - core_clk 0.099 ns, conv_clk 0.212 ns, host_clk 0.212 ns, scan_clk 0.216 ns
   * - Slew, capacitance, fanout
     - 0 pins over at every corner in both modes
   * - Power at the workload's activity, typical
     - 8.14 mW, clock network 2.07 mW
   * - Static IR drop
     - 0.024% (0.29 mV)
   * - Cells
     - 41,307 logic cells, 6,369 registers; 57,707 placed, 896,216 um2 (55.4% with the macros)
   * - Die
     - 2,274.72 x 1,632.96 um, 3.715 mm2
   * - Routing, DRC, LVS
     - 0 router violations, 0 DRC markers from 862 rules, 0 opens and shorts (SRAMs as the kit's black boxes)
   * - Bench, coverage, mutants, gate-level
     - 18 of 18 runs; 99.83% lines, 99.34% branches (99.8% and 99.2% by the locked bench alone); 86.7% of mutants
       (26 of 30), 100% of control mutants; 24 of 24 gate-level runs
   * - Loop latency
     - 20,742 cycles (at most 20,746 over the runs)

The four surviving mutants are frame_io's issuing flag without reset, the sine table's port A index without reset,
the phase generator's increment bit 0 and work store data bit 30; the last three are shown by the project's proofs
or by reading to change no output (tests/cases/mutant_proofs).

ECO stage
---------

From ``eco_report.txt`` ("after" is round 2):

.. code-block:: text

   check  mode  corner       WNS       WNS        TNS        TNS  fails  fails
                         before     after     before      after before  after
   setup  func  slow      0.114     0.106      0.000      0.000      0      0
   setup  func  typ       3.363     3.438      0.000      0.000      0      0
   setup  func  fast      3.647     3.689      0.000      0.000      0      0
   setup  shift slow     17.353    17.374      0.000      0.000      0      0
   setup  shift typ      17.944    17.961      0.000      0.000      0      0
   setup  shift fast     18.261    18.275      0.000      0.000      0      0
   hold   func  slow      0.026     0.080      0.000      0.000      0      0
   hold   func  typ       0.006     0.072      0.000      0.000      0      0
   hold   func  fast     -0.023     0.027     -0.076      0.000      7      0
   hold   shift slow     -1.831     0.079   -593.066      0.000    632      0
   hold   shift typ      -1.172     0.072   -430.147      0.000    633      0
   hold   shift fast     -0.813     0.027   -331.328      0.000    640      0

Release bars
------------

``signoff run signoff/rhodesite_vce.toml --release --out build/signoff_release`` ran on the same build from
17:54, beside the plain run's sign-off, and took 21 minutes::

   SIGNOFF PASS rhodesite_vce: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` nothing may stand open, and an extra bench does not count for coverage and mutants. The
pending list is empty, and by the locked testbench alone coverage is 99.8% of lines and 99.2% of branches and the
mutant draw 86.7% (the notes of the plain run say so too), so the same 30 checks passed. Its figures equal the plain
run's but for coverage, which it counts on the locked testbench alone (99.78% of lines and 99.21% of branches
against 99.83% and 99.34% with the extra bench), and the simulation time. The
one difference is in DRC, which at a release of over 10,000 cells leaves the kit's extra rules out (the run's note
says so). The plain run ran those rules and passed them (2,940 s), so no item of the release bars was left unjudged
on this layout.

Project checks
--------------

``make signoff`` ran the project checks after sign-off and ended with "13 passed, 0 failed":

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.1
   * - Clock tree, func, slow
     - core_clk 2.038 to 2.402 ns, skew 0.365 ns; conv_clk 1.726 to 2.133 ns, skew 0.407 ns; host_clk 1.508 to 1.767 ns, skew 0.259 ns (PASS)
     - core_clk skew 1.378 ns, conv_clk 0.712 ns (FAIL)
   * - Clock tree, func, typical
     - core_clk skew 0.239 ns, conv_clk 0.264 ns, host_clk 0.188 ns (PASS)
     - core_clk skew 0.845 ns (FAIL)
   * - Clock tree, func, fast
     - core_clk skew 0.175 ns, conv_clk 0.192 ns, host_clk 0.142 ns (PASS)
     - 0.560 ns (PASS)
   * - Clock tree, shift, slow, typical, fast
     - scan_clk 1.899 to 2.306 ns, skew 0.407 ns; 1.193 to 1.485 ns, 0.292 ns; 0.787 to 1.024 ns, 0.237 ns (PASS)
     - scan_clk 2.799 ns, skew 1.378 ns (FAIL)
   * - Hold buffers
     - 1,634 buffers, 2.98% of cell area: crossings 0.29%, macro pins 1.97%, scan 0.22%, other 0.50% (PASS)
     - 3.53% (PASS)
   * - Utilization
     - 51.98% at the floorplan, 55.44% routed (PASS)
     - 51.93% (PASS)
   * - Idle power
     - 13.1%, 1.560 against 11.916 mW (PASS)
     - 23.9% (FAIL)
   * - Scan flush, four-state reset, current density, TopMetal2
     - PASS (8 chains of 795 and 796 registers)
     - PASS

The excerpts of the hold buffer and idle power checks are in runs/release_1_2_hold_buffers.txt and
runs/release_1_2_idle_power.txt.

Hand-off views
--------------

``make views SIGNOFF_OUT=build/signoff_release`` ran in the release checkout on the release database from 18:15
to 18:17, beside the plain run's sign-off. The argument names the sign-off report that the pin order check reads
its figures from: the plain run was rewriting ``build/signoff`` at that time, and the release bars' report holds
the same figures. The generated tables of doc/integration.rst in the release commit were written from cand_4's
database and record report, and the check found them equal to the release database on its first run:

.. code-block:: text

   pin_order: 182 signal pins, 60 supply straps, 8 chains
   pin_order: the pins table of doc/integration.rst agrees with the database
   pin_order: the chains table of doc/integration.rst agrees with the database
   pin_order: the figures table of doc/integration.rst agrees with the database
   pin_order: PASS
   views_readback: timing slow: host input hold slack, netlist and SPEF 1.4364 ns, model 1.4364 ns
   views_readback: timing slow: host output hold slack, netlist and SPEF 2.7308 ns, model 2.7391 ns
   views_readback: timing fast: host output hold slack, netlist and SPEF 1.2142 ns, model 1.2155 ns
   views_readback: PASS

The views are the GDS, the LEF abstract, Liberty models at the slow, typical and fast corners (one OpenROAD session
each), netlists with and without supply pins, SPEF, the constraints of both modes and the pin order. The release
checkout's files were left unchanged by the run (``git status`` empty). The prose of doc/integration.rst in the
release commit still named release 1.1's open items; the commit after it brings that prose up to release 1.2, and
its generated tables are unchanged (pin_order.py on the release database and report: PASS).

Not run or not checked
----------------------

- The release run ran beside other work on the machine in its first hour (the end of cand_4's sign-off and
  project checks, and CI of the release commit until 16:15), and its release bars beside its own sign-off, so its
  stage times are not those of an idle machine.
- DRC reports that density was not checked (its note); the kit's density rules were not run by the project either.
- As on release 1.1, the timing models cover the functional mode only, and the slow and fast SPEF scale one typical
  extraction.

Changes from the previous release
---------------------------------

Release 1.2 carries a post-release change to the RTL and the clock stage at the causes of both targets that
release 1.1 left open. Its first full run, cand_4, routed, passed its ECO stage, recorded its figures in
``runs/signoff.csv`` and gave SIGNOFF PASS with every project check passed; the release run repeats it
(runs/cand_4.rst).

- Launch paths (runs/launch_slack.rst): the butterfly takes its operand from the work store into a register and
  registers the twiddle's Booth digits, so the store selects are gone (write-back now 7 and 9 cycles after the
  first read, at the 9-cycle limit); the sine table folds the phase ahead of its index register; the line scheduler
  forms its next state from registers; the MAC lane's operands and selects have copies. Every register that the
  walk held early on rc_1_7 now launches with about 1.5 ns of slack or more at ideal clocks after placement (the scheduler's idle
  flag from -0.355 to +3.038 ns). The drive words have four enable gates of their own, one per store.
- Always-on set, first attempt (runs/idle_analysis.rst): root gates for the sequencer's pass logic, the host side and the sine
  table join the five engine gates, and the lane gate moves into clock_reset. 125 core_clk registers stay clocked in
  every cycle, against 212. table_grant is one register per store and one for the parser, and status_drive_ready
  drives its pin alone.
- Always-on set, second attempt (runs/cand_3.rst): the registers that change only on an event (the core side of
  the host FIFO pointers, the frame detector's change flags and settle count, the sequencer's step, requests and
  engine enables) load under enables that synthesis turns into clock gates, with assertions that no register of a
  group would move while its enable is low. 66 core_clk registers stay clocked in every cycle, all of them
  synchronizer stages, reset synchronizers, root-gate enables or status registers.
- Clock stage (runs/skew_analysis.rst, runs/idle_clock_trials.rst): clock wires are estimated on Metal4, which
  brings the estimate within 0.03 ns of the route; the walk brings every sink, macro pins included, into a 0.42 ns
  window (0.6 ns less the 0.18 ns routing spread measured on rc_1_7) within the insertion budget per segment that
  the specification's clock section now gives, and delays no register outside it for setup. The always-on
  branches are built in groups of at most eight with buffers sized to their load, the window's delays go below the
  gates rather than ahead of their clock pins, the core mux's enable gates stand beside it, and the tree builder's
  dummy loads are removed.
- Placement (runs/cand_2.rst): every tie cell goes to its only load or its macro pin after global placement. Global
  placement had left the ties of frf1's BIST pins up to 560 um away, so their nets crowded the channel mouth and the
  first global route of cand_2 overflowed (105). The legalized wirelength falls by 8%.
- ECO stage (runs/eco_fanout_trace.rst): the fanout count leaves antenna diodes aside, as sign-off does, and the
  stage fails when its last round leaves any miss, shown by ``make eco-selftest``.
- The idle power check renames trace identifier codes that begin with '#', which OpenROAD's read_vcd took for a
  time stamp (it stopped on every netlist of the clock-stage trials).
- A second bench, ``tests/bench/shift_clock_tb.sv``, runs every domain from scan_clk in shift mode and pauses the
  converter exactly at a frame end. It found a fault of the change (the sequencer kept the previous frame's count
  after such a pause, flagged the head late and wrote the tail early), which is fixed.

On release 1.2's RTL the locked testbench catches 26 of 30 drawn mutants (the release bar), every catch by a locked
run, and 20 of 20 control mutants. The survivors are frame_io's issuing flag without reset, the sine table index
without reset, the phase generator's increment bit 0 and work store data bit 30; the second, third and fourth are
shown by the project's own proofs or by reading to change no output (tests/cases/mutant_proofs).

.. list-table:: Release 1.1 against the two RTL attempts
   :header-rows: 1

   * - Figure
     - release_1_1
     - cand_2 (first RTL attempt)
     - cand_3 and cand_4 (second RTL attempt, merged clock stage)
   * - Always-on core_clk registers
     - 212
     - 125
     - 66
   * - Idle power
     - 23.9% routed
     - 18.5% estimated at the clock stage, 18.7% routed
     - 13.0% estimated at the clock stage (cand_3), 13.1% routed (cand_4)
   * - core_clk sinks at the clock stage, slow
     - (walk with launch-slack limit)
     - 2.055 to 2.485 ns
     - 2.070 to 2.424 ns
   * - Global route
     - 0 overflow
     - 0 overflow after the tie fix, setup +0.117 ns
     - 0 overflow, setup -0.188 ns
   * - Skew and insertion, routed, slow
     - core_clk skew 1.378 ns, scan_clk insertion 2.799 ns
     - core_clk skew 0.476 ns (typical 0.325, fast 0.232), insertion 2.497 ns; scan_clk 2.384 ns; every clock tree check of ``make signoff`` passes (12 passed, 1 failed: idle power)
     - cand_4: core_clk skew 0.365 ns (typical 0.239, fast 0.175), insertion 2.402 ns; conv_clk 0.407 ns; scan_clk 1.899 to 2.306 ns; every clock tree check passes, run by hand
   * - Routed
     - SIGNOFF PASS
     - every sign-off item passed but the record (release 1.1's figures), 29 passed; setup +0.228 ns, hold +0.012 ns, power 9.30 mW
     - cand_4: detailed route 0 violations, ECO stage PASS in two rounds; SIGNOFF PASS, 30 passed (record passed against its own record); project checks 13 passed, 0 failed; setup +0.106 ns, hold +0.027 ns, power 8.14 mW; hold buffers 2.98%

Run cand_1 (commit 29e7034) was stopped in detailed routing; its global route set the frame_detect decode that
trial s1 then registered (runs/setup_fix_trial.rst). Run cand_4, one plain ``make signoff`` of commit 1e84caa in a
clean checkout beside the project, started on 2026-12-27 at 10:09 UTC. A session stop cut its ECO stage's last
step, so the next ``make signoff`` there ran the ECO stage again (same report), recorded the figures with
``signoff run --only ... --record`` and started the plain sign-off again (runs/cand_4.rst).

Attempts per missed target, each with its reason and figure. Clock-stage and RTL attempts are counted apart.

.. list-table::
   :header-rows: 1

   * - Target
     - Clock-stage and flow attempts
     - RTL attempts
     - Best figure
   * - Setup, slow
     - ECO stage of the third, fourth and fifth runs; launch-slack limit in the walk and ECO rounds (rc_1_1); slews held to 1.0 ns in the placement repair (trial pl1, commit 1330305, runs rc_1_5 and rc_1_6)
     -
     - met: +0.106 ns (release_1_2); +0.122 ns (release_1_1)
   * - Hold, both modes
     - ECO stage with both modes (third run), slow corner as guard (rel_eco), rounds on extracted wires (rc_1_1)
     -
     - met: +0.027 ns fast (release_1_2); +0.059 ns (release_1_1)
   * - Skew, insertion
     - root gates and root balancing (third run), tree under the ungated loads (fourth run), tree walk (release 1.0), gate and leaf buffers moved (rc_1_1), clock mux outputs buffered and the core root net's middle level taken out (trials ct8 and ct9, run rc_1_4), hold buffers taken off early registers (trial ct11), trunk buffer every 500 um and tree buffer distance 400 um (trial t1, run rc_1_7), 0.42 ns window with no useful skew on a Metal4 estimate (trials t3, t4, run cand_1)
     - first attempt: setup-limited launch paths pipelined or copied, drive_wdata gate per store, table_grant per store (run cand_2, signed off but for the record item); second attempt's always-on set (runs cand_4 and release_1_2)
     - met: skew 0.365 ns at slow, insertion 2.402 ns core_clk and 2.306 ns scan_clk (cand_4 and release_1_2); 0.476 ns (cand_2); release_1_1: skew 1.378 ns, scan_clk insertion 2.799 ns
   * - Clock slew
     - clock buffer split over fanout (rel_eco), leaf buffers moved (rc_1_1), clock pins buffered in the ECO stage (rc_1_1, round 3)
     -
     - met: 96.8 ps (release_1_2); 98.8 ps (release_1_1)
   * - Idle power
     - root gates at the mux (third run), gate buffers moved (rc_1_1), leaf buffers sized and subtrees delayed once (rc_1_2), ungated tree buffers sized and delay chains shared per net (trials ct7 to ct9, run rc_1_4), ungated core_clk loads split so that their delay sits at one root (trial t2, run rc_1_7), always-on region beside the clock roots (trial t4), always-on branches rebuilt at fanout 8 with sized buffers and the delays below the gates (trials t0 to t8)
     - lane gate and enable loads (third run); first attempt: always-on set cut from 212 to 125 registers behind nine root gates (run cand_2); second attempt: event-driven registers behind enable gates, 125 to 66 (trial cand_3, runs cand_4 and release_1_2)
     - met: 13.1% routed (cand_4 and release_1_2); 18.7% routed with the first attempt (cand_2); 23.9% routed (release_1_1)

Weaknesses
----------

These weaknesses were found on the way to this release, and no check covers them.

- The second always-on attempt's inferred gates are checked by assertions inside their modules, not by the
  root-gate assertion block of ``rhodesite_vce``, and the sequencer's requests are written as set and clear terms so
  that synthesis puts them under one gate; a rewrite as held branches would take them out of it without failing a
  test. Its enable paths are timed on the routed layout of cand_4 (setup +0.106 ns after the ECO stage).
- Gate-level simulation of the second attempt's synthesized netlist ran 33 of its 48 runs before the full run
  (all passed); cand_4's plain sign-off runs all of them.
- In this OpenROAD build ``estimate_parasitics -placement`` leaves nets that the same session has just created
  without wire until the database is read again. The clock stage now counts wire load from the pins' half
  perimeter; other steps that read net capacitance in the same session were not checked.
- The butterfly's write-back now sits exactly at the 9-cycle limit.
- The 0.18 ns routing margin of the clock stage and its Metal4 wire estimate were fitted to one run, rc_1_7. On
  the two routed runs since, the core tree's spread grew by 0.046 ns (cand_2) and 0.011 ns (cand_4) from the clock
  stage to the routed layout, so the margin held, but it is still a fit to three runs of one floorplan.
- Until commit ee7885c ``checks/power/branches.py`` counted the tree buffers that feed registers directly below a
  root gate as ungated, so the pass window's ungated tree figure was too high (2.70 of rc_1_7's 3.77 mW belong to
  gated branches; on cand_4 2.42 mW read for 0.11). The idle ratio was unaffected. The branch tables of earlier run
  records keep the old split; tests/cases/branch_split shows the fix, and fails with the old copy.
