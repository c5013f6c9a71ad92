Release 1.1 (commit 3351603)
============================

Release 1.1 is commit 3351603: the flow of commit f476635, which run rc_1_7 built, with runs/signoff.csv holding
rc_1_7's figures. It was built once, as run release_1_1, by a plain ``make signoff`` in a clean checkout placed
beside the project checkout, so that sign-off found the locked files and judged the lock item. No argument was
given, so the thread count was the Makefile's default of 8, and no step was run by hand. The run started at
23:43:42, reached the GDS at 01:16 (92 minutes) and ended at 05:15. The ECO stage took 6,897 s in three rounds, and sign-off started
at 03:16.

.. image:: release_1_1.png
   :width: 600

Every database of the run up to the global route has the same checksum as rc_1_7's (the flow prints one a stage),
and the routed DEF after the ECO stage is the same file byte for byte. The ECO report has the same rows as rc_1_7's.
The run therefore repeats rc_1_7 exactly, although rc_1_7 ran on 6 threads.

Sign-off
--------

::

   SIGNOFF PASS rhodesite_vce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off ended at 04:58 (DRC took 6,104 s, its longest check, with the kit's extra rules run). The lock item
compared the five locked files with the copies beside the project and passed. The record item compared the run's 18
main figures with runs/signoff.csv, rc_1_7's record, and each was equal. No item was turned off and nothing stood
open.

.. list-table:: Sign-off figures of run release_1_1
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow (func)
     - +0.122 ns, u_mac_array.line_start_held to u_mac_array.drive_addr[4]
   * - Setup, typical and fast, output ports included
     - +2.104 and +2.934 ns
   * - Hold, slow, typical and fast
     - +0.133, +0.092 and +0.059 ns in both modes
   * - Clock slew
     - 98.8 ps at the typical corner (at most 150)
   * - Port register spread at slow
     - core_clk 0.324 ns, conv_clk 0.437 ns, host_clk 0.314 ns, scan_clk 0.888 ns
   * - Slew, capacitance, fanout
     - 0 pins over at every corner in both modes
   * - Power at the workload's activity, typical
     - 10.80 mW, clock network 3.65 mW
   * - Static IR drop
     - 0.033% (0.39 mV) on VSS, 0.032% on VDD
   * - Cells
     - 40,245 logic cells, 6,261 registers; 57,520 placed, 902,671 um2 (55.9% with the macros)
   * - Die
     - 2,268.0 x 1,629.18 um, 3.695 mm2
   * - Routing, DRC, LVS
     - 0 router violations, 0 DRC markers from 862 rules, 0 opens and shorts (SRAMs as the kit's black boxes)
   * - Bench, coverage, mutants, gate-level
     - 18 of 18 runs; 99.76% lines, 99.15% branches; 90% of mutants, 100% of control mutants; 24 of 24 gate-level runs
   * - Loop latency
     - 20,676 cycles (at most 20,680 over the runs)

ECO stage
---------

From ``eco_report.txt`` ("after" is round 3):

.. code-block:: text

   check  mode  corner       WNS       WNS        TNS        TNS  fails  fails
                         before     after     before      after before  after
   setup  func  slow      0.113     0.122      0.000      0.000      0      0
   setup  func  typ       3.549     3.549      0.000      0.000      0      0
   setup  func  fast      3.896     3.897      0.000      0.000      0      0
   hold   func  slow      0.018     0.133      0.000      0.000      0      0
   hold   func  typ       0.004     0.092      0.000      0.000      0      0
   hold   func  fast     -0.014     0.059     -0.035      0.000      7      0
   hold   shift slow     -1.837     0.133   -413.522      0.000    594      0
   hold   shift typ      -1.224     0.092   -312.850      0.000    599      0
   hold   shift fast     -0.865     0.059   -248.419      0.000    625      0

As on rc_1_7, round 2 left one conv_clk tree buffer at a fanout of 12 by the stage's own count, and round 3 split
it. The loads were four registers and eight antenna diodes, which sign-off does not count as fanout
(runs/eco_fanout_trace.rst).

Release bars
------------

``signoff run signoff/rhodesite_vce.toml --release --out build/signoff_release`` ran on the same build from 03:51,
beside the end of the plain run, and took 42 minutes::

   SIGNOFF PASS rhodesite_vce: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` nothing may stand open, and an extra bench does not count for coverage and mutants. No item was
open and commit 3351603 has no extra bench, so both came out as in the plain run: the same 30 checks passed with the
same item counts and figures. The one difference is in DRC, which at a release of over 10,000 cells leaves the kit's
extra rules out (the run's note says so). The plain run had run those rules and passed them, so no item of the
release bars was left unjudged on this layout.

Project checks
--------------

``make signoff`` ran the project checks after sign-off, from 04:58 to 05:15, and ended with "8 passed, 5 failed"
and exit status 2, after its ``SIGNOFF PASS`` line. The same ``make checks`` had also been run from 04:39 in a second
checkout of commit 3351603 whose build folder links to this run's flow and sign-off folders, and both gave the same
verdict and figure lines, those of rc_1_7:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
   * - Clock tree, func, slow
     - core_clk 1.546 to 2.924 ns, skew 1.378 ns; conv_clk 1.608 to 2.320 ns, skew 0.712 ns (FAIL); host_clk
       0.423 ns
   * - Clock tree, shift, slow
     - scan_clk 1.421 to 2.799 ns, skew 1.378 ns and insertion over 2.7 ns (FAIL)
   * - Clock tree, typical (func, shift)
     - core_clk and scan_clk skew 0.845 ns (FAIL)
   * - Clock tree, fast (func, shift)
     - core_clk and scan_clk skew 0.560 ns (PASS)
   * - Hold buffers
     - 1,951 buffers, 3.53% of cell area: crossings 0.30%, macro pins 1.96%, scan 0.61%, other 0.66% (PASS,
       runs/release_1_1_hold_buffers.txt)
   * - Utilization
     - PASS
   * - Idle power
     - 23.9%, 3.605 against 15.097 mW (FAIL, runs/release_1_1_idle_power.txt)
   * - Scan flush, four-state reset, current density, TopMetal2
     - PASS

While the engine waits, the ungated core_clk branch takes 2.176 of the 3.605 mW (0.973 mW in its 212 registers,
1.203 mW in its tree), host_clk's ungated branch 0.269 mW, conv_clk's 0.058 mW and the mac root branch 0.058 mW.
The largest enable-gate branches are in u_host_if (line_data, output_stage_word, the output FIFO words) and
u_mac_array. runs/idle_analysis.rst names the 212 ungated registers by module on the same netlist (rc_1_7's):
frame_detect 65, sequencer 63, the core side of the two FIFOs 54, register_file 10, abort_monitor 10, clock_reset
6, table_master 3 and host_if 1.

Hand-off views
--------------

``make views`` ran in the release checkout on the release database. Its first run, at 04:17, read every view back
(views_readback PASS) but failed its pin order check, because the integration notes still held release 1.0's
figures; the pins and chains tables already agreed with the database. The tables were then written again from the
database and sign-off's report by ``flow/scripts/pin_order.py --update``, under the run name that ``make views``
gives them (``base_eco``, the folder of the repaired layout), with figures of power 10.80 mW, IR drop 0.033%, mean
clock arrivals of 2.47, 2.04, 1.68 and 2.31 ns at slow for core_clk, conv_clk, host_clk and scan_clk), and the
last ``make views``, at 05:03, passed both the pin order check and the read-back:

.. code-block:: text

   pin_order: 182 signal pins, 59 supply straps, 8 chains
   pin_order: the pins table of doc/integration.rst agrees with the database
   pin_order: the chains table of doc/integration.rst agrees with the database
   pin_order: the figures table of doc/integration.rst agrees with the database
   pin_order: PASS
   views_readback: timing slow: host input hold slack, netlist and SPEF 1.6355 ns, model 1.6355 ns
   views_readback: timing slow: host output hold slack, netlist and SPEF 2.8001 ns, model 2.8082 ns
   views_readback: timing fast: host output hold slack, netlist and SPEF 1.2241 ns, model 1.2252 ns
   views_readback: PASS

The regenerated notes are doc/integration.rst of the release's successor commit; only that file changed in the
release checkout, and no build input. The views are the GDS, the LEF abstract, Liberty models at the slow, typical
and fast corners (one OpenROAD session each), netlists with and without supply pins, SPEF, the constraints of both
modes and the pin order. As on release 1.0, the timing models cover the functional mode only, and the slow and fast
SPEF scale one typical extraction.

Not run or not checked
----------------------

- The release run and ``signoff run --release`` ran beside other work on the machine (a trial of the next RTL and
  flow at 6 threads), so their times are longer than an idle machine's.

Weaknesses
----------

These weaknesses were found on the way to this release or in the work that followed it, and no check covers
them.

- The ECO stage's hold steps still free clock cells for the legalizer, so a hold round can reroute a clock net and
  give it antenna diodes. These now add capacitance only.
- Until commit 1330305 the placement repair left data slews up to the Liberty limit (2.498 ns against 2.507 on
  rc_1_3), and 665 output pins over 1.0 ns after the clock stage. The paths through them moved most between the
  clock stage's estimate and the routed layout (table_grant to a store read enable: +1.16 ns estimated, -0.97 ns
  routed), and the ECO stage's setup repair moved the last of them between rounds (-0.146, -0.590 and -0.160 ns on
  rc_1_3). With the fix, rc_1_5 and rc_1_6 read -0.309 ns on one endpoint routed before the ECO stage (against
  -0.967 and -1.497 ns on rc_1_3 and rc_1_4), and rc_1_6's ECO stage closed it in its first round.
- The full-range skew of each domain is held by a few setup-limited registers (six core_clk registers below 2.5 ns
  in trial ct11, against a first percentile of 2.76 ns); closing it needs their launch paths shortened in the RTL.
- Run rc_1_1 is no single ``make signoff``: its ECO stage stopped at the second round (EST-0104, fixed in aab3f0e) and
  was resumed by hand in its clone with later commits, as runs/clock_eco_runs.rst lists. Sign-off ran in the clone,
  outside the project folder, so the lock item was not applicable, and ``--record`` leaves the record item not
  applicable too.
- The walk's launch-slack limit keeps setup-critical registers early, so the skew range of the project check rises
  with it. It trades a project check for a sign-off item.
