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
