Runs
====

The RTL was frozen at commit c80f3c8, the RTL of the first two full runs. It changed once since, with the idle power
miss of those runs as the reason (54.6% against 15%): the lane's own root gate, enable loads for registers that ran
while the engine waited, and one parametrized single-port store wrapper with an equivalence proof (commit 895b08a,
the lane gate on the ungated clock in 914d7b6). It changed again after rc_1_7, with the core_clk skew of that run as
the reason (1.378 ns against 0.6 ns): the launch paths that held registers early were shortened in fft_engine,
sine_table, line_scheduler and mac_lane, and the drive words got enable gates of their own (:doc:`launch_slack`). With the idle power of release 1.1 as the
reason (23.9% against 15%) the always-on core_clk set was then cut to 125 registers behind nine root gates (first
attempt, run cand_2) and to 66, the event-driven registers loading under enables (second attempt, runs cand_4 and
release_1_2, :doc:`idle_analysis`). For release 1.4 it changed with five design faults of release 1.3.1 as the reason
(a head after a skipped frame, the drive power of the run before, status_drive_ready after a break, the store
request pins in a core reset, s_axis_tready in a core reset), and took in metal revision 0x01's change (commit
e379757, :doc:`release_1_4`).

Each row is a run that decided something. Slack is at the slow corner in functional mode unless a cell says
otherwise. Area is the standard-cell area without the ten macros (1.116 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - unit synthesis
     -
     -
     -
     -
     -
     - 56,635 cells
     - :doc:`first_synthesis`
   * - placement, first RTL
     - detailed placement
     - -0.75
     -
     - not judged
     -
     -
     - 46,014 logic cells
     - :doc:`placement_trial`
   * - placement, lane rebuilt
     - detailed placement
     - -0.263
     - -0.77
     - not judged
     - 0 (trial global route, WNS -3.1)
     -
     - 39,154 logic cells, 51.9% utilization
     - :doc:`placement_trial`
   * - placement, lane re-pipelined
     - detailed placement
     - +0.093
     - 0
     - not judged
     -
     -
     - 40,227 logic cells
     - :doc:`placement_trial`
   * - clock tree and global route trial
     - global route, repair running
     - +0.016 after the tree; -2.139 on global-route parasitics
     - 0 after the tree; -36.5 on global-route parasitics
     - +0.05 at slow and fast after the tree
     - 0
     -
     - 40,227 logic cells
     - :doc:`clock_tree_trial`
   * - detailed route trial, RTL before re-pipelining
     - detailed route, not finished
     - -0.420 after the tree
     - -0.988 after the tree
     - +0.074 slow, +0.050 fast, 1,652 buffers
     - 0
     - 2,758 router violations after iteration 2
     - 883,611 um2 cells, 59%
     - :doc:`clock_tree_trial`
   * - first full run, stock tree (commit 947c452)
     - GDS and full sign-off
     - -8.352 on extracted wires
     - -317.4 (346 endpoints)
     - -0.829 slow, -0.325 fast; shift -0.915; 2,660 buffers, 4.55%
     - 0
     - 0 (DRC and LVS pass)
     - 955,312 um2 cells, 60.2%
     - :doc:`first_full_run`
   * - second full run with the ECO stage (commit 2f15422)
     - GDS, ECO and full sign-off
     - -7.030 on extracted wires
     - -244.9 (209 endpoints)
     - met slow and typical, -0.044 fast; shift -0.849; 2,979 buffers, 5.16%
     - 0
     - 0 (DRC and LVS pass)
     - 943,916 um2 cells, 59.9%
     - :doc:`full_run`
   * - floorplan and clock tree trials (fp1, fpc1 to fpc11)
     - placement and clock tree
     - +0.120 after placement (second run's netlist)
     -
     - not judged
     - 0 (review's global route)
     -
     - 760,241 um2 cells with scan flops, 51.96%
     - :doc:`floorplan_trial`
   * - third full run, new floorplan (commit 914d7b6), before its ECO stage
     - GDS and full sign-off
     - +0.071 after placement, -0.892 at global route, -1.160 on extracted wires
     - -9.55 (40 endpoints)
     - -0.396 slow, -0.177 fast; shift -2.81; 2,464 buffers, 4.37%
     - 0
     - 0 after detailed routing; LVS pass
     - 921,614 um2 cells, 56.4%
     - :doc:`closure_run`
   * - third full run after its ECO stage (commit 10079b5)
     - ECO and full sign-off, SIGNOFF FAIL (24 passed; placement failed)
     - -0.539 on extracted wires
     - -2.91 (7 endpoints)
     - met slow, -0.069 fast; shift met slow, -0.216 fast; 3,310 buffers, 5.77%
     - 0
     - 0 (DRC and LVS pass)
     - about 0.94 mm2 cells, 56.9%
     - :doc:`closure_run`
   * - fourth full run, tree under the ungated loads (commit 3204d43), ECO of commit 28299cb
     - GDS, ECO and full sign-off, SIGNOFF FAIL (24 passed; placement and antenna pass but keep pending rows)
     - +0.001 after placement, -0.391 at global route, -0.475 on extracted wires
     - -2.59 (12 endpoints)
     - -0.023 typical, -0.063 fast; shift -0.034 slow, -0.207 typical, -0.246 fast
     - 0
     - 0 (DRC and LVS pass)
     - 922,470 um2 cells, 56.5%
     - :doc:`closure_run`
   * - fifth full run, release 1.0 (commit 28299cb, fresh clone, ``make signoff``)
     - GDS, ECO, full sign-off and project checks, SIGNOFF FAIL (23 passed); checks 8 passed, 5 failed
     - +0.001 after placement, -0.388 at global route, -0.365 on extracted wires
     - -0.70 (10 endpoints)
     - -0.010 fast; shift -0.257 slow, -0.281 typical, -0.273 fast; 1,899 buffers, 3.34%
     - 0
     - 0 (DRC and LVS pass)
     - 927,772 um2 cells, 56.6%
     - :doc:`release_1_0`
   * - release layout with the ECO stage of commit bdd5b18 (rel_eco), not the release
     - ECO and full sign-off, SIGNOFF FAIL (26 passed; record failed)
     - -0.575 on extracted wires
     - -2.95 (20 endpoints)
     - -0.010 fast; shift -0.214 slow, -0.293 typical, -0.281 fast
     - 0
     - 0 (DRC and LVS pass)
     - 928,597 um2 cells, 56.6%
     - :doc:`release_1_0`
   * - trials ct4 to ct6, clock stage on the release's placement
     - clock stage, global route for ct4 and ct5
     - -0.157 (ct4) and -0.147 (ct5) at global route
     - -0.37 (ct4) at global route
     - not judged
     - 0
     -
     - idle power 27.4% for ct5 with placement parasitics
     - specification, clock structure
   * - trials ct7 to ct11, clock stage on the release's placement
     - clock stage and the clock tree check with placement parasitics
     - +0.157 (ct7), +0.164 (ct9 and ct11), +0.057 (ct10) after the clock stage's repair
     - not judged
     - not judged
     - not judged
     -
     - idle power 26.2% for ct7 and ct8, 26.1% for ct9, with placement parasitics
     - specification, clock structure
   * - rc_1_1, sixth full run (fresh clone of 12aec1b), ECO resumed at round 2 with a8c5320
     - GDS, ECO (two rounds), full sign-off and project checks, SIGNOFF OPEN (25 passed); checks 8 passed, 5 failed
     - +0.095 after the clock stage, -0.162 at global route, +0.093 on extracted wires
     - 0
     - -0.007 fast in each mode (1 endpoint each); 1,675 buffers, 2.95%
     - 0
     - 0 (DRC and LVS pass)
     - 927,670 um2 cells, 56.6%
     - :doc:`clock_eco_runs`
   * - rc_1_1, ECO resumed at rounds 3 and 4 (commits 0b6b3d7, c4b60e3), sign-off in the clone at 056c506
     - GDS, ECO (four rounds), full sign-off with ``--record`` and project checks; SIGNOFF PASS (28 passed); checks 8 passed, 5 failed
     - +0.066 on extracted wires (ECO stage)
     - 0
     - met in both modes at every corner (+0.045 fast, ECO stage); 1,877 buffers, 3.29%
     - 0
     - 0 (DRC and LVS pass)
     - 931,125 um2 cells, 56.7%
     - :doc:`clock_eco_runs`
   * - rc_1_2, seventh full run (fresh clone of 001ac40, ECO of cb9fd92)
     - GDS, ECO (two rounds), full sign-off and project checks, SIGNOFF FAIL (25 passed; one clock pin at 261 ps); checks 6 passed, 7 failed
     - +0.095 after the clock stage, -0.147 at global route, +0.022 on extracted wires
     - 0
     - +0.031 fast; 1,687 buffers, 3.07%
     - 0
     - 0 (DRC and LVS pass)
     - 896,920 um2 cells, 55.8%
     - :doc:`clock_eco_runs`
   * - rc_1_3, eighth full run: one ``make signoff`` in a fresh clone of b471366
     - GDS, ECO (three rounds), full sign-off with ``--record`` and project checks, SIGNOFF FAIL (27 passed; slack); checks 8 passed, 5 failed
     - +0.095 after the clock stage, -0.146 at global route, -0.160 on extracted wires (1 endpoint)
     - -0.160
     - met in both modes at every corner (+0.046 shift fast); 1,833 buffers, 3.33%
     - 0
     - 0 (DRC and LVS pass)
     - 899,902 um2 cells, 55.8%
     - :doc:`clean_runs`
   * - trial pl1, placement repair with slews held to 1.0 ns, on rc_1_3's floorplan
     - placement, clock stage, global route
     - +0.281 after the clock stage, +0.087 at global route
     - 0 at global route
     - not judged
     - 0
     -
     - 5,381 placement repair buffers against 4,635
     - :doc:`clean_runs`
   * - rc_1_4, ninth full run: one ``make signoff`` in a fresh clone of 3d3bd1f (clock stage of trial ct9)
     - GDS, ECO (three rounds), full sign-off with ``--record`` and project checks, SIGNOFF FAIL (27 passed; electrical, one pin at 300.8 fF); checks 6 passed, 7 failed
     - +0.164 after the clock stage, -0.041 at global route, +0.066 on extracted wires
     - 0
     - met in both modes at every corner (+0.037 fast, ECO stage); 1,846 buffers, 3.36%
     - 0
     - 0 (DRC and LVS pass)
     - 896,256 um2 cells, 55.7%
     - :doc:`clean_runs`
   * - rc_1_5, tenth full run: ``make signoff`` in a fresh clone of 1330305 (slews held to 1.0 ns), routed only
     - GDS and the ECO stage's timing before its repair; stopped in the ECO stage's first round with the session
     - +0.281 after the clock stage, +0.060 at global route, -0.309 routed before the ECO stage (1 endpoint)
     - -0.309 before the ECO stage
     - not judged
     - 0
     - not run
     - not measured
     - :doc:`clean_runs`
   * - rc_1_6, eleventh full run: one ``make signoff`` in a fresh clone of 222ce04 (rc_1_5's flow with the ECO stage's electrical count)
     - GDS, ECO (two rounds), full sign-off with ``--record`` and project checks, **SIGNOFF PASS** (28 passed); checks 6 passed, 7 failed (skew and insertion, idle power 25.9%)
     - +0.281 after the clock stage, +0.060 at global route, -0.309 routed, +0.190 after the ECO stage
     - 0
     - met in both modes at every corner (+0.037 fast); 1,830 buffers, 3.29%
     - 0
     - 0 (DRC and LVS pass)
     - 907,093 um2 cells, 56.0%
     - :doc:`clean_runs`
   * - trials t1 and t2, trunk buffer every 500 um, tree buffer distance 400 um, ungated core_clk loads on three buffers, on rc_1_5's placement
     - clock stage and global route; idle power estimated at the clock stage
     - +0.599 and +0.618 after the clock stage, +0.081 and +0.079 at global route
     - 0 at global route
     - not judged
     - 0
     -
     - core_clk insertion 3.091 to 2.832 ns, idle estimate 25.8% to 23.8%
     - specification, clock structure
   * - rc_1_7, twelfth full run: one ``make signoff`` in a fresh clone of f476635 (clock stage of trials t1 and t2)
     - GDS, ECO (three rounds), full sign-off with ``--record`` and project checks, **SIGNOFF PASS** (28 passed); checks 8 passed, 5 failed (skew, scan_clk insertion, idle power 23.9%)
     - +0.618 after the clock stage, +0.079 at global route, +0.113 routed, +0.122 after the ECO stage
     - 0
     - met in both modes at every corner (+0.059 fast); 1,951 buffers, 3.53%
     - 0
     - 0 (DRC and LVS pass)
     - 902,671 um2 cells, 55.9%
     - :doc:`clean_runs`
   * - release_1_1, release 1.1: one plain ``make signoff`` of 3351603 in a clean checkout beside the project (8 threads), then ``signoff run --release``
     - GDS, ECO (three rounds), full sign-off with the lock and record items, **SIGNOFF PASS** (30 passed); ``--release`` SIGNOFF PASS (30 passed); views read back; checks 8 passed, 5 failed
     - +0.122 after the ECO stage (repeats rc_1_7 exactly)
     - 0
     - met in both modes at every corner (+0.059 fast); 1,951 buffers, 3.53%
     - 0
     - 0 (DRC and LVS pass)
     - 902,671 um2 cells, 55.9%
     - :doc:`release_1_1`
   * - rc_1_7's ECO stage resumed at round 2 on a copy, with the fanout count of commit 1fe0e92 (commit 227809b)
     - ECO round 2 (stops with no misses), sign-off's electrical, slack and clocks checks (3 passed)
     - +0.123 after the ECO stage
     - 0
     - met in both modes at every corner (+0.047 fast)
     -
     - not run
     - not measured
     - :doc:`eco_fanout_trace`
   * - skew analysis of rc_1_7 and trial t3, the clock stage with a 0.42 ns window on rc_1_7's placement
     - clock stage; no global route
     - +0.030 after the clock stage
     - 0 after the clock stage
     - +0.013 slow, +0.001 fast after the clock stage
     - not run
     -
     - core_clk 2.108 to 2.505 ns, skew 0.397 ns on the Metal4 estimate
     - :doc:`skew_analysis`
   * - trial t4, always-on region in global placement and the clock stage, rc_1_7's netlist
     - detailed placement (region released after the legalizer's check failed), clock stage
     - +0.004 after placement, +0.007 after the clock stage
     - 0 after the clock stage
     - +0.003 slow, +0.017 fast after the clock stage
     - not run
     -
     - core_clk skew 0.387 ns, scan_clk 0.397 ns on the Metal4 estimate; idle estimate 22.3%
     - :doc:`skew_analysis`
   * - rc_1_7 idle window analysis, and the RTL of the always-on set (commit 19ded2f), synthesized netlists
     - synthesis, and the workload run on the synthesized netlists of rc_1_7 and of the change
     - not timed
     -
     - not judged
     -
     -
     - 40,679 logic cells (rc_1_7: 40,247); core_clk registers clocked in every idle cycle 212 to 123
     - :doc:`idle_analysis`
   * - placement of the launch-path RTL (commit c5a9bad), ideal clocks
     - detailed placement
     - +1.179
     - 0
     - not judged
     -
     -
     - 41,063 logic cells, 51.95% utilization
     - :doc:`launch_slack`
   * - trial s1, frame_detect compared in Gray code, status registers at their pins (commit 3dee9fd)
     - clock stage; global route failed (GRT-0116)
     - +0.111 after the clock stage
     - 0 after the clock stage
     - +0.042 slow, +0.024 fast after the clock stage
     - 590 at global route
     -
     - core_clk 2.107 to 2.528 ns on the Metal4 estimate; 41,533 logic cells, 6,368 flip-flops at synthesis (cand_1: 41,375 and 6,366)
     - :doc:`setup_fix_trial`
   * - cand_1: ``make signoff NUM_CORES=6`` of the merged post-release change (commit 29e7034), stopped in detailed routing for time
     - clock stage, global route, detailed route (0 violations after its first routing), stopped in the antenna repair's reroute
     - +0.007 after the clock stage, -0.513 at global route (frame_detect Gray decode into an enable gate)
     -
     - +0.002 slow, +0.023 fast after the clock stage
     - 0
     - not reached
     - every sink in the window at the clock stage: core_clk 2.151 to 2.563 ns, conv_clk 1.882 to 2.157 ns, host_clk 1.457 to 1.702 ns
     - :doc:`setup_fix_trial`
   * - trials t0 to t8: the clock stage alone on cand_2's placement (commit 88b5bd0), always-on branches rebuilt
     - clock stage
     - +0.354 after the clock stage (cand_2: +0.325)
     - 0 after the clock stage
     - +0.060 slow, +0.027 fast after the clock stage
     - not run
     -
     - every sink in the window at the clock stage; idle 1.889 mW, 15.1% of 12.488 mW on placement parasitics (cand_2: 2.512 mW, 18.5%)
     - :doc:`idle_clock_trials`
   * - cand_2: ``make signoff NUM_CORES=8`` of the head after the first RTL attempt (commit 88b5bd0, then 0f9d196 from placement)
     - global route failed (105 overflows, tie cells far from their pins), then from placement: clock stage, global route, detailed route, ECO stage (PASS after two rounds)
     - +0.380 after the clock stage, +0.117 at global route, +0.228 after the ECO stage
     - 0 after the ECO stage
     - +0.127 slow, +0.014 fast after the ECO stage, both modes
     - 105, then 0
     - 0 after detailed route
     - idle 2.512 mW, 18.5% at the first clock stage on placement parasitics; core_clk 2.055 to 2.485 ns at the clock stage (57 sinks up to 10 ps early)
     - :doc:`cand_2`
   * - cand_3: the head's second RTL attempt (commit 3ce9e1c), then the merged clock stage (commit 1e84caa), to global route
     - clock stage, global route
     - +0.033 after the clock stage, -0.188 at global route
     - 0 after the clock stage
     - +0.051 slow, +0.029 fast after the clock stage
     - 0
     - not reached
     - 66 always-on core_clk registers; idle 1.571 mW, 13.0% of 12.096 mW on placement parasitics; core_clk 2.070 to 2.424 ns at the clock stage
     - :doc:`cand_3`
   * - cand_4: one plain ``make signoff`` of commit 1e84caa, the run that release 1.2 repeats
     - placement and clock stage identical to cand_3's (database checksums equal), global route, detailed route (0 violations in 50 minutes), ECO stage PASS after two rounds (run again after a stop cut its last step, same report); figures recorded; clock tree checks PASS at every corner in both modes (core_clk skew 0.365 ns, scan_clk insertion 2.306 ns at slow), idle power 13.1%, hold buffers 2.98%
     - +0.033 after the clock stage, -0.188 at global route, +0.114 on the routed layout before the ECO stage, +0.106 after it
     - 0 after the clock stage
     - +0.051 slow, +0.029 fast after the clock stage; -0.023 fast (7 endpoints) and -1.831 slow in shift mode before the ECO stage; +0.080 slow, +0.027 fast, both modes, after it
     - 0
     - 0 after detailed route
     - 896,215 um2 (57,707 cells), power 8.14 mW
     - :doc:`cand_4`
   * - release_1_2: one plain ``make signoff`` of commit d0a05c5 in a clean checkout beside the project (release 1.2)
     - every database as cand_4's (the global route database differs only in order), repaired DEF byte for byte the same; SIGNOFF PASS, 30 passed, lock and record passed; ``--release`` SIGNOFF PASS; project checks 13 passed, 0 failed (skew at most 0.407 ns, core_clk insertion 2.402 ns, scan_clk 2.306 ns, idle power 13.1%); views read back
     - +0.106
     - 0
     - +0.080 slow, +0.072 typical, +0.027 fast, both modes
     - 0
     - 0
     - 896,216 um2 (57,707 cells), power 8.14 mW
     - :doc:`release_1_2`
   * - decap_trial: the decap hook on copies of release_1_2's global-route database (release 1.3 work)
     - decap inserted (1,439.02 pF, 42,577 cells), ECO fill steps (decap kept), detailed route
     -
     -
     -
     -
     - 0 after detailed route; Metal1 rules clean over the chip
     - 518,352 um2 of decap
     - :doc:`decap_trial`
   * - trial of commit 75f6822 at 6 threads in the project checkout: IDENT, tie pairs and spares (release 1.3 work)
     - global route
     - -0.126 (global route)
     -
     -
     - 0
     -
     - 149 spare clusters, 2,384 cells
     - :doc:`cand_5` (same figures)
   * - cand_5: ``make signoff`` in a clean checkout, stages to the fill from commit 6524953, ECO stage and sign-off at 9e14346 (release 1.3 work)
     - sign-off; grid failed and IR could not run (metal revision ties on no supply net), record failed (release 1.2's figures); project checks 14 passed, 1 failed (current density, no currents); skew at most 0.403 ns, idle power 13.4%, spare reach 91.4 um, decap 1,439 pF
     - +0.115
     - 0
     - +0.179 slow, +0.108 typical, +0.060 fast, both modes
     - 0
     - 0 router violations
     - 41,150 logic cells; 42,584 decap cells
     - :doc:`cand_5`
   * - cand_6: ``make signoff`` in a clean checkout, stages to the fill from commit d427ea5 (seed_stepping out of the pass gate), ECO stage and sign-off at bec7c1a (supply step for dont_touch cells)
     - sign-off: 27 passed, and grid, ir and record failed only on their stale pending rows (every measured item passed; DRC with the kit's extra rules clean); project checks 15 passed, 0 failed; skew at most 0.454 ns, idle power 13.2%, spare reach 93.8 um, decap 1,439.02 pF; its record is the release commit's
     - +0.078
     - 0
     - +0.014 (sign-off)
     - 0
     - 0 router violations
     - 41,340 logic cells; 929,539 um2; 42,636 decap cells
     - :doc:`cand_6`, runs/signoff.csv
   * - release_1_3: one plain ``make signoff`` of commit 3786dc4 in a clean checkout beside the project (release 1.3)
     - every database as cand_6's, repaired DEF byte for byte the same; SIGNOFF PASS, 30 passed, lock and record passed; ``--release`` SIGNOFF PASS; project checks 15 passed, 0 failed (skew at most 0.454 ns, core_clk insertion 2.576 ns, scan_clk 2.452 ns, idle power 13.2%, spare reach 93.8 um, decap 1,439.02 pF); views of both modes read back (pin order check passed at commit 036f22b)
     - +0.078
     - 0
     - +0.133 slow, +0.084 typical, +0.014 fast, both modes
     - 0
     - 0 router violations; DRC with the kit's extra rules clean
     - 929,539 um2 (41,340 logic cells), 42,636 decap cells, power 8.30 mW
     - :doc:`release_1_3`
   * - eco_cand_1: ``make metal-eco`` of commit 3d35864 in a clean checkout on a kept copy of release 1.3's build (metal revision 0x01); sign-off of the ECO's configuration in parts, the record at d28b7b6
     - every item run passed (frozen 9 of 9: 0 cells added, removed, resized or moved, 144 nets rerouted; goals 7 of 7; DRC, LVS, IR, gatesim passed); bench, faults, coverage and mutants on the development build; project checks 15 passed, 0 failed; 3 spare gates used; masks differ on Metal1 to Metal5 and Via1 to Via4 only
     - +0.078
     - 0
     - +0.133 slow, +0.085 typical, +0.014 fast, both modes
     - 0
     - 0 router violations; DRC with the kit's extra rules clean
     - release 1.3's cells; power 8.30 mW
     - :doc:`eco_cand_1`, :doc:`eco_bench`, runs/signoff.csv
   * - release_1_3_1: one plain ``make signoff`` of commit bf5f314 in a clean checkout beside the project (release 1.3.1, metal revision 0x01), the checkout started at 3d35864 for release 1.3's stages
     - release 1.3 rebuilt to its recorded checksums; final DEF, patch list and masks byte for byte eco_cand_1's; SIGNOFF PASS, 32 passed, frozen (0 cells added, removed, resized, moved; 144 nets rerouted), lock, record and faults passed; ``--release`` SIGNOFF PASS; project checks 15 passed, 0 failed; views of both modes read back, LEF and pin table equal release 1.3's
     - +0.078
     - 0
     - +0.133 slow, +0.085 typical, +0.014 fast, both modes
     - 0
     - 0 router violations; DRC with the kit's extra rules clean
     - release 1.3's cells; power 8.30 mW
     - :doc:`release_1_3_1`
   * - release_1_4: ``make eco`` of commit e379757 in a clean checkout (new layout, five mends), record run at 8883f86, one plain ``make signoff`` of commit 3fa0a48 on the same build (release 1.4)
     - SIGNOFF PASS, 31 passed, lock, record (20 of 20) and faults (8 of 8) passed; ``--release`` SIGNOFF PASS; project checks 15 passed, 0 failed (skew at most 0.418 ns, core_clk insertion 2.505 ns, hold buffers 2.70% with crossings 0, idle power 13.6%, spare reach 92.0 um, decap 1,439.04 pF); ``make views`` read-back FAIL (slow shift model 29.9 ps off at s_axis_tready hold)
     - +0.347
     - 0
     - +0.091 slow, +0.054 typical, +0.022 fast, both modes
     - 0
     - 0 router violations; DRC with the kit's extra rules clean
     - 924,000 um2 (41,271 logic cells), 42,613 decap cells, power 8.18 mW
     - :doc:`release_1_4`
   * - antenna_1_4: ``make cts`` and ``make eco NUM_CORES=12`` of commit 9f77f22 (release 1.4's RTL, antenna diodes at the memory macros), record run ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 30 passed, faults 8 of 8, record written; project checks 13 passed, 4 failed: core_clk skew 0.601 ns and scan_clk skew 0.615 ns at slow (limit 0.6), strict antenna and its selftest stopped on a relative report path; strict antenna run again: one scan flop input at 200.6 against 200, no marker at a macro pin
     - +0.318
     - 0
     - +0.099 slow, +0.061 typical, +0.014 fast, both modes
     - 0
     - 0 router violations; DRC with the kit's extra rules clean
     - 937,631 um2 (41,271 logic cells, 2,527 antenna diodes), 42,635 decap cells, power 8.19 mW
     - :doc:`antenna_1_4`
   * - antenna_1_4b: ``make eco NUM_CORES=8`` of the flow of 9f77f22 with macro clock pins left without diodes and the ECO antenna repair at a 10% margin, on antenna_1_4's stages to the clock tree
     - clock tree check PASS in both modes at every corner (skew at most 0.392 ns); strict antenna FAIL (3 gates, worst 527.4, none at a macro pin); no sign-off result
     - +0.422
     - 0
     - +0.113 slow, +0.064 typical, +0.016 fast, both modes
     - 0
     - 0 router violations; DRC not run
     - 2,490 antenna diodes
     - :doc:`antenna_1_4b`
   * - antenna_1_4c: ``make eco`` and ``make antenna NUM_CORES=8`` of commit cce41f5 (the antenna stage after the ECO stage) on antenna_1_4b's build, record run ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 30 passed, faults 8 of 8, record written; project checks 17 passed, 0 failed (strict antenna clean after one round of 17 diodes; skew at most 0.392 ns, core_clk insertion 2.504 ns, hold buffers 2.65% with crossings 0, idle power 13.6%, spare reach 92.0 um, decap 1,439.02 pF)
     - +0.422
     - 0
     - +0.113 slow, +0.064 typical, +0.016 fast, both modes
     - 0
     - 0 router violations; DRC with the kit's extra rules clean
     - 936,290 um2 (2,507 antenna diodes), power 8.18 mW
     - :doc:`antenna_1_4c`
