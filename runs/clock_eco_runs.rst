Clock stage and ECO rounds
==========================

Two full runs after release 1.0 test the fixes that its record pointed to. The release's worst setup path began
at a register that the clock stage had delayed by 1.85 ns, enable gates drove long clock wires with their weak
outputs, one leaf buffer stood 350 um from its registers, and the ECO stage judged its changed nets on estimated
wires, which left 0.3 ns of shift hold and 0.2 ns of setup after routing. The idle power check, once it could run
on the release netlist, read 31.1% against the 15% limit.

.. image:: rc_1_1.png
   :width: 600

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Judged on
   * - d3ca3a8, 12aec1b
     - The first tree buffer below each enable gate moves next to the gate, a leaf buffer more than 80 um from
       its registers moves to them, and the tree walk delays no register by more than its launch slack less
       0.6 ns (output registers excepted). The ECO stage repairs in rounds.
     - trial ct4 at global route (specification, clock structure)
   * - 001ac40
     - Leaf buffers sized to their load (sg13g2_buf_8, sg13g2_buf_4), and the walk delays a wide subtree once
       before its parts
     - trial ct5, idle power check with placement parasitics
   * - aab3f0e, a8c5320, cb9fd92, 0b6b3d7
     - The ECO session removes fillers before its first estimate (the second round stopped with EST-0104
       without it), resumes at a given round, and repeats rounds while misses remain, up to three
     - run rc_1_1
   * - 000503b
     - The ECO stage's setup step delays early port flip-flops towards the domain's mean clock arrival and buffers
       register clock pins over 170 ps at the slow corner
     - run rc_1_1, round 3

Run rc_1_1
----------

The run was built in a fresh clone of commit 12aec1b with ``make signoff SIGNOFF_ARGS=--record`` at 8 threads.
Synthesis to GDS took 60 minutes. Its ECO stage stopped at the start of the second round with EST-0104, because
the first round's layout carries fillers tied to the supplies. After the fix, the clone was updated to a8c5320 and
the stage resumed at its second round with the Makefile's ECO settings and ``ECO_RESUME=round2``
(``flow/scripts/eco_run.sh``), followed by the Makefile's steps after the stage (copies of the constraints and
netlist, ``do-6_report do-gds`` of variant base_eco), ``signoff run --record`` and ``make checks``. The stages up to
the ECO stage are those of commit 12aec1b, since no later commit changes their inputs.

.. list-table:: Clock stage and global route, slow corner
   :header-rows: 1

   * - Figure
     - Release
     - rc_1_1
   * - Setup after the clock stage's repair
     - +0.019 ns
     - +0.095 ns
   * - Setup WNS at global route
     - -0.388 ns
     - -0.162 ns
   * - core_clk insertion at global route, mean and latest
     - 3.663 and 5.206 ns
     - 3.162 and 3.858 ns
   * - Walk delay cells (core, conv, host)
     - 754, 38, 21
     - 967, 33, 24

ECO stage, from ``eco_report.txt`` (register and macro pins, ns; "after" is round 2):

.. code-block:: text

   check  mode  corner       WNS       WNS        TNS        TNS  fails  fails
                         before     after     before      after before  after
   setup  func  slow     -0.467     0.093     -1.642      0.000      7      0
   hold   func  fast     -0.051    -0.007     -0.132     -0.007      8      1
   hold   shift slow     -2.254     0.055   -535.089      0.000    615      0
   hold   shift typ      -1.482     0.016   -366.471      0.000    617      0
   hold   shift fast     -1.053    -0.007   -265.161     -0.007    629      1

   round1 func  slow     -0.008 (setup, 1 endpoint)
   round1 shift fast     -0.163 (hold, 10 endpoints)

Round 1 left setup at -0.008 ns and shift hold at -0.163 ns, the repairs' estimate error on the new nets. Round 2,
on round 1's extraction, closed setup and left one hold endpoint at -0.007 ns in each mode at the fast corner.
Sign-off read the same figures: setup +0.0927 ns at slow against the stage's +0.093 ns.

Sign-off of round 2: SIGNOFF OPEN, 25 checks passed, open slack, clocks and electrical (record not applicable, since
``--record`` wrote the figures).

.. code-block:: text

   slack hold/func/fast_1p32V_m40C  -0.006717 ns, u_ring_dac.a_addr_q[2]$_DFFE_PP_/Q to u_ring_dac.macro/A_ADDR[2]
   clocks port_skew/func/slow_1p08V_125C/core_clk  0.53298 ns (at most 0.5), status_drive_ready at 2.399, mean 2.932
   clocks slew/func/typ_1p20V_25C  158.2 ps (at most 150), u_mac_array.drive_wdata[27]$_DFFE_PP_/CLK; 1 of 6263 pins
   electrical capacitance/func/slow_1p08V_125C  u_fft_engine.u_butterfly.work_rdata[54]$_DFFE_PP_/Q 306.1 fF (300)

The remaining clock slew is one far sink on a leaf net that otherwise drives four nearby registers (200 ps at the
slow corner). The port register spread is the four status registers, which the clock stage placed 0.45 ns below the
99th percentile on placement parasitics and which came out 0.46 to 0.53 ns before the domain's mean. The
capacitance pin is not over its limit in the ECO stage's own session on the same extraction; the cause was not
traced.

Project checks on round 2 (8 passed, 5 failed):

.. list-table::
   :header-rows: 1

   * - Check
     - Release
     - rc_1_1, round 2
   * - core_clk skew and insertion, slow
     - 1.285 and 4.078 ns
     - 1.293 and 3.188 ns
   * - conv_clk, host_clk skew at slow
     - 0.623, 0.711 ns
     - 0.537, 0.714 ns
   * - scan_clk skew and insertion, slow
     - 1.285 and 3.842 ns
     - 1.327 and 2.971 ns
   * - Typical core_clk skew
     - 0.812 ns
     - 0.833 ns
   * - Idle power
     - 31.1%
     - 27.7% (5.121 against 18.459 mW)
   * - Hold buffers
     - 3.34%
     - 2.95%
   * - Scan flush, reset, utilization, current density, TopMetal2
     - pass
     - pass

Insertion fell by 0.9 ns, mostly from the gates' buffers. The skew range is held by about 20 registers that the
walk's launch-slack limit kept early (the earliest, two fft_engine registers that read the work store, at 1.9 ns).

Round 3 of rc_1_1
~~~~~~~~~~~~~~~~~

The clone was updated to 0b6b3d7 (the ECO steps of 000503b for port registers and clock slew) and the stage
resumed at round 3 (``ECO_RESUME=round3``), followed by the steps after the stage and
``signoff run --only parasitics,slack,clocks,electrical,placement,antenna,routing`` into its own folder. The setup
step delayed the four status registers and two host_clk port registers, buffered the one clock pin (200 ps at the
slow corner) and fixed the capacitance pin with one buffer (repair_design saw it once the port steps had changed
the round's nets). Setup stayed at +0.093 ns.

.. list-table:: Sign-off items after round 3 (partial run, its own folder)
   :header-rows: 1

   * - Item
     - Round 2
     - Round 3
   * - core_clk port register spread, slow
     - 0.533 ns (limit 0.5)
     - 0.315 ns
   * - host_clk port register spread, slow
     - 0.598 ns (limit 0.6)
     - 0.358 ns
   * - Clock slew, typical
     - 158.2 ps on 1 pin (limit 150)
     - 112.5 ps, 0 pins
   * - Capacitance, slow
     - 306.1 fF on 1 pin (limit 300)
     - 298.7 fF, 0 pins
   * - Hold, fast, both modes
     - -0.0067 ns, 1 endpoint
     - -0.0069 ns, 1 endpoint (the same macro address path)

Sign-off then failed clocks and electrical only because their pending rows had nothing left under them. The hold
repair of round 3 found two endpoints under its 0.03 ns margin and put its one buffer on the other one (a ring_adc1
data input of the same macro row). Its own figures after the repair read the address path as met at +0.031 ns or
better, and after routing it came back at -0.007 ns. The cause of that 0.04 ns was not traced. Later rounds
therefore repair hold to at least 0.06 ns (commit c4b60e3).

Round 4 of rc_1_1
~~~~~~~~~~~~~~~~~

The clone was updated to c4b60e3 and the stage resumed at round 4 (``ECO_RESUME=round4 ECO_ROUNDS=4``), with hold
repaired to 0.06 ns. The fast hold session found 188 endpoints under that margin and inserted 35 buffers. The
stage's table after round 4, on round 4's own extraction:

.. code-block:: text

   check  mode  corner       WNS       WNS        TNS        TNS  fails  fails
                         before     after     before      after before  after
   setup  func  slow     -0.467     0.066     -1.642      0.000      7      0
   setup  func  typ       3.335     3.318      0.000      0.000      0      0
   setup  func  fast      3.838     3.740      0.000      0.000      0      0
   hold   func  slow     -0.021     0.143     -0.035      0.000      2      0
   hold   func  typ      -0.014     0.085     -0.024      0.000      2      0
   hold   func  fast     -0.051     0.045     -0.132      0.000      8      0
   hold   shift slow     -2.254     0.127   -535.089      0.000    615      0
   hold   shift typ      -1.482     0.056   -366.471      0.000    617      0
   hold   shift fast     -1.053     0.045   -265.161      0.000    629      0

The slack, clocks and electrical rows were then taken out of the pending list (commit 056c506), and the clone,
updated to that commit, ran the full sign-off with ``--record`` and ``make checks`` on round 4's layout.

Sign-off of round 4: **SIGNOFF PASS**, 28 checks passed (lock, frozen, rebuilt, levels, faults and record not
applicable). Setup +0.0661 ns at slow, hold +0.0449 ns at fast in both modes, clock slew 112.6 ps, port register
spread 0.317 ns (core_clk), 0.357 ns (host_clk) and 1.056 ns (scan_clk in shift mode), worst capacitance 298.7 fF,
DRC and LVS clean. The run's figures are in runs/signoff.csv (written by ``--record``).

Project checks on round 4 (8 passed, 5 failed):

.. list-table::
   :header-rows: 1

   * - Check
     - rc_1_1, round 4
     - rc_1_2
   * - Skew and insertion, slow
     - fail: core_clk 1.296 and 3.189 ns, conv_clk insertion 2.835 ns, scan_clk 1.422 and 3.070 ns
     - fail: core_clk 1.272 and 3.176 ns, conv_clk 0.602 and 2.865 ns, host_clk skew 0.730 ns, scan_clk 1.377 and
       3.056 ns
   * - Skew, typical
     - fail: core_clk 0.835 ns, scan_clk 0.857 ns
     - fail: core_clk 0.854 ns, scan_clk 0.854 ns
   * - Skew, fast
     - pass (core_clk 0.577 ns)
     - fail: core_clk and scan_clk 0.611 ns
   * - Idle power
     - fail: 27.8% (5.141 against 18.486 mW)
     - fail: 27.5% (4.496 against 16.333 mW)
   * - Hold buffers
     - pass, 3.29%
     - pass, 3.07%
   * - Scan flush, reset, utilization, current density, TopMetal2
     - pass
     - pass

The port register delays of round 3 also brought host_clk's skew from 0.714 to 0.503 ns at the slow corner. Sizing
the leaf buffers in rc_1_2 cut the idle figure by 0.65 mW and the loop pass by 2.15 mW, so the ratio barely moved
(27.5% against 27.8%). With placement parasitics on the release's placement it had read 27.4% against the
release's 31.0%, and rc_1_1 without the sizing already read 27.8% when routed; which of rc_1_1's changes took the
rest was not measured.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Neither run is a single ``make signoff`` of one commit: rc_1_1 was resumed three times by hand with later ECO
  scripts, and rc_1_2 took its ECO scripts from a later commit. The commands are the Makefile's ECO recipe with
  ``ECO_RESUME`` set, followed by the recipe's steps after the stage.
- Sign-off ran in the clones, outside the project folder, so lock was not applicable; ``--record`` makes record not
  applicable, and runs/signoff.csv holds the figures that rc_1_1's last sign-off wrote.
- Trial ct6 (the walk's second pass after repair) is in the flow but in no run.
- The views (``make views``) were not built on either run.

Run rc_1_2
----------

The run was built in a fresh clone of commit 001ac40 (leaf buffers sized, wide subtrees delayed once) with
``make signoff SIGNOFF_ARGS=--record`` at 6 threads, beside rc_1_1. Before its ECO stage began, the clone was updated
to cb9fd92, so that the stage ran with the filler fix and up to three rounds; its stages up to the ECO stage are
those of 001ac40. It therefore has neither the ECO stage's port register and clock pin steps nor the later-round hold
margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc_1_1 (round 2)
     - rc_1_2
   * - Setup WNS at global route
     - -0.162 ns
     - -0.147 ns
   * - ECO rounds, setup and hold after them (stage's table)
     - 2, +0.093 and -0.007 ns
     - 2, +0.022 and +0.031 ns
   * - Sign-off setup and hold
     - +0.093 and -0.007 ns
     - +0.022 and +0.031 ns
   * - Sign-off power at the workload's activity (clock)
     - 13.25 mW (6.15 mW)
     - 11.86 mW (4.77 mW)
   * - Standard-cell area
     - 927,670 um2
     - 896,920 um2

Sign-off of rc_1_2: SIGNOFF FAIL, 25 checks passed. Slack and electrical failed only because their pending rows
(then still in its clone) had nothing left under them; clocks is open on one pin, the same far sink as rc_1_1's
(drive_wdata[27]), at 260.8 ps now that its leaf buffer is an sg13g2_buf_8. The ECO step of 000503b buffers such a
pin, and rc_1_2 did not carry it.
