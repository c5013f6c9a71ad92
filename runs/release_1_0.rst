Release 1.0 (commit 28299cb)
============================

Release 1.0 is commit 28299cb, built once from a fresh clone with ``make signoff`` and nothing else. The run took
2 h 34 min on 8 threads (synthesis to GDS 62 min, ECO stage 32 min, sign-off and the project checks 60 min). It is
the fifth full run and the first with the clock trees balanced by a walk from each mux (the specification's clock
structure section). The block is **not signed off**: sign-off gives SIGNOFF FAIL, and five of the thirteen project
checks fail.

.. image:: release_1_0.png
   :width: 600

Sign-off
--------

::

   SIGNOFF FAIL rhodesite_vce (not signed off): 23 passed; failed: placement, antenna, record;
   open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - placement, antenna
     - fail
     - Both now pass their items. They fail only because their pending rows have nothing left under them.
   * - record
     - fail
     - Setup slack, power (13.24 mW against 10.43) and excepted endpoints (280 against 278) differ from the third
       run's recorded figures. The release run was not run with ``--record``.
   * - slack
     - open
     - Setup -0.365 ns at slow (10 endpoints, worst table_req to the GATE pin of an inferred clock gate). Hold
       -0.010 ns at fast (1). Shift hold -0.257, -0.281 and -0.273 ns at slow, typical and fast (2, 3 and 5
       endpoints, scan_in to the first scan input of a chain).
   * - clocks
     - open
     - Clock slew 268 ps against 150 ps at the typical corner on 6 pins (auto_wdata registers behind one enable
       gate whose tree buffer drives 16 loads). The port register spread passes everywhere (0.492 ns on core_clk
       against 0.5 and 0.599 ns on host_clk against 0.6, both at slow).
   * - electrical
     - open
     - 46 slew, 7 capacitance and 1 fanout pins at slow. The worst is an o21ai_1 driving 320 fF of detoured wire
       to the drive store's address register (4.46 ns against 2.51). The fanout pin is the same tree buffer.
   * - lock
     - not applicable
     - The clone stood outside the project folder, so the locked limits were not found to compare. The limits
       files in the clone are those of the lock copy at commit b87a43d.

The 23 passes include bench, coverage, mutants, gatesim, equiv, crossings, routing, ir, drc, lvs and goals. DRC
ran 52 minutes with no violation. Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2268.0 x 1629.18 um, 3.695 mm2
   * - Standard cells
     - 57,051 placed, 927,772 um2; 40,245 logic cells, 6,261 registers
   * - Utilization after routing
     - 56.6% with the macros
   * - Power at the typical corner
     - 13.24 mW, of which the clock network is 6.15 mW
   * - IR drop
     - 0.034% (0.41 mV)
   * - Clock latency at slow (sign-off's mean)
     - 3.39 ns on core_clk, 2.70 ns on conv_clk, 2.23 ns on host_clk

Clock trees
-----------

The tree walk ran after the tree builder, before the timing repair::

   cts: core tree, 99th percentile 3.700 ns (range 1.928 to 3.757 before), 357 pins padded with 754 delay cells, registers now 3.106 to 3.791 ns
   cts: conv tree, 99th percentile 3.266 ns (range 2.075 to 3.267 before), 15 pins padded with 38 delay cells, registers now 2.636 to 3.292 ns
   cts: host tree, 99th percentile 2.577 ns (range 1.900 to 2.580 before), 15 pins padded with 21 delay cells, registers now 1.879 to 2.619 ns
   cts: slow corner worst setup slack 0.019 ns
   route: core_clk insertion at the slow corner: min 2.928, mean 3.663, max 5.206 ns over 5400 sinks

On the extracted layout the skew is about a third of the third run's, but it still misses 0.6 ns at the slow and
typical corners, and insertion misses 3.0 ns. The placement estimate used by the walk reads the late branches up to
1.4 ns early against global route, so the walk cannot see them.

.. list-table:: Skew and insertion at the slow corner, project check on sign-off's parasitics
   :header-rows: 1

   * - Clock
     - Third run after ECO
     - Release
   * - core_clk
     - skew 3.44 ns, insertion 4.85 ns
     - skew 1.285 ns, insertion 2.794 to 4.078 ns
   * - conv_clk
     - skew 1.03 ns, insertion 2.82 ns
     - skew 0.623 ns, insertion 2.281 to 2.903 ns
   * - host_clk
     - within limits
     - skew 0.711 ns, insertion 1.628 to 2.339 ns
   * - scan_clk over three trees (shift)
     - skew 3.44 ns, insertion 4.64 ns
     - skew 1.285 ns, insertion 2.558 to 3.842 ns

At the typical corner only core_clk (0.812 ns) and scan_clk (0.812 ns) miss, and at the fast corner every domain
passes.

ECO stage
---------

::

   check  mode  corner       WNS       WNS        TNS        TNS  fails  fails
                         before     after     before      after before  after
   setup  func  slow     -1.428    -0.365    -13.095     -0.700     31     10
   hold   func  slow     -0.407     0.062     -6.238      0.000     22      0
   hold   func  fast     -0.161    -0.010     -2.964     -0.010     46      1
   hold   shift slow     -2.825    -0.257   -906.492     -0.433    653      2
   hold   shift typ      -1.814    -0.281   -600.254     -0.595    659      3
   hold   shift fast     -1.257    -0.273   -425.410     -0.717    686      5

The stage's own sessions read setup -0.019 ns and every hold above +0.03 ns before the changed nets were routed.
Routing the changed nets cost 0.35 ns of setup, and the scan_in nets came back 0.3 ns short of hold.

The worst setup path after the stage, read on sign-off's parasitics, shows two causes at once::

   clkbuf_3_0__f_core_free_clk11482/X (sg13g2_buf_16)      1.822
   tree_delay_64312141/X (sg13g2_dlygate4sd3_1)   0.613    2.435
   tree_delay_64412142/X (sg13g2_dlygate4sd3_1)   0.601    3.036
   tree_delay_64512143/X (sg13g2_dlygate4sd1_1)   0.230    3.265
   tree_delay_74912247/X (sg13g2_dlygate4sd1_1)   0.286    3.551
   table_req$_DFFE_PN0P_/CLK                                3.701
   _84544_/Y (sg13g2_nand3_1)    cap 0.184 pF, slew 2.511   2.580    8.697
   _84548_/Y (sg13g2_nand2_1)    cap 0.152 pF, slew 1.454   2.006   10.704
   _86849_/GATE (sg13g2_slgcp_1)                                   10.760
   slack (VIOLATED)                                                  -0.365

The tree walk delayed the launching register by 1.85 ns, because it sits on the ungated branch, while the clock gate
that captures it gained 0.31 ns. The walk takes no account of setup slack, so it can take useful skew away from a
critical path. The data path itself has weak gates on detoured wires of 150 to 180 fF, the class that repair_design
leaves alone. The next runs should keep the launching registers of critical paths out of the walk and buffer such
drivers before the ECO stage.

Project checks
--------------

``make checks`` ran after sign-off, on its parasitics: 8 passed, 5 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush
     - pass, 8 chains of 782 and 783 flops, 2 lockup latches
   * - four-state reset
     - pass
   * - skew and insertion, func and shift at slow, typical and fast
     - fail at slow (both modes) and typical (both modes), pass at fast
   * - hold buffers
     - pass, 3.34% of cell area
   * - utilization
     - pass, 51.93% at the floorplan
   * - idle power
     - fail: could not run in the release run (Verilator 5.046 internal error); 31.1% when measured after the
       release with the check of commit dec7338
   * - current density
     - pass, worst Metal1 rail at 9.2%
   * - TopMetal2
     - pass, no TopMetal2 shape

Hold buffers by class::

   hold_buffers: 1899 hold buffers (1899 sg13g2_dlygate4sd3_1)
   hold_buffers: 833 delay cells not named hold<N> left out
   hold_buffers: class        count   area um2  % cells
   hold_buffers: crossings      228     3723.1    0.40%
   hold_buffers: macro pins    1085    17717.6    1.91%
   hold_buffers: scan           253     4131.4    0.45%
   hold_buffers: other          333     5437.8    0.59%
   hold_buffers: total         1899    31009.9    3.34% (limit under 8%)

The 833 delay cells left out are the clock stage's tree and macro delay cells.

Hand-off views
--------------

``make views`` ran once in the release clone, on the repaired database. It wrote every view, and the read-back
passed::

   views_readback: lef: macro rhodesite_vce, size 2268 x 1629.18 um, 182 signal pins (Metal2 103, Metal3 79), VSS 30 rectangles on TopMetal1, VDD 29 rectangles on TopMetal1
   views_readback: gds: top cell rhodesite_vce, 2268.000 x 1629.180 um from (0.000, 0.000), 413 cells, SRAM layouts merged 4 of 4, TopMetal2 shapes 0
   views_readback: liberty slow: 182 pin bits, abstract 182 signal pins, netlist 182 bits
   views_readback: timing slow: host output hold slack, netlist and SPEF 2.9559 ns, model 2.9551 ns
   views_readback: timing fast: host output hold slack, netlist and SPEF 1.2061 ns, model 1.2052 ns
   views_readback: model clock to host output at the slow, typical and fast corners: 3.0131, 1.8716, 1.2252 ns
   views_readback: PASS

The pin order check failed in that run, as it must, because the integration notes of commit 28299cb held the
tables of the third run (158 lines differ). The tables were then written again from this run's database and
sign-off report with ``pin_order.py --update``, and the check passes on them.

Release bars
------------

``signoff run --release`` ran on the same clone, in its own folder::

   SIGNOFF FAIL rhodesite_vce (not signed off): 23 passed; failed: placement, antenna, slack, clocks, electrical,
   record; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars every open item fails, as it must.

Later ECO stage on the release layout (rel_eco)
-----------------------------------------------

After the release, the ECO stage of commit bdd5b18 ran on the release run's routed layout (variant rel_eco), by the
eco rule's commands, and sign-off judged it (``build/signoff_releco``, pending list without the placement and
antenna rows). This is not the release.

::

   SIGNOFF FAIL rhodesite_vce (not signed off): 26 passed; failed: record; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Release (ECO of 28299cb)
     - rel_eco (ECO of bdd5b18)
   * - Setup, slow
     - -0.365 ns (10)
     - -0.575 ns (20)
   * - Hold, func fast / shift slow, typical, fast
     - -0.010 / -0.257, -0.281, -0.273 ns
     - -0.010 / -0.214, -0.293, -0.281 ns
   * - Slew / capacitance / fanout pins at slow
     - 46 / 7 / 1
     - 4 / 1 / 0
   * - Clock slew at typical
     - 268 ps (6 pins)
     - 263 ps (6 pins)
   * - Port register spread, core_clk at slow
     - 0.492 ns
     - 0.503 ns (limit 0.5)

Buffering the weak drivers cleared most electrical misses. On this layout the hold steps of both stages left setup
at -0.019 ns in the stage's own table, so it does not show the gain of the slow-corner guard that the fourth run's
prototype showed (+0.034 against -0.476 ns). Setup still came out worse
after routing, on the same clock-gate enable path (table_req to _86849_/GATE), and the cause was not traced. The
split of the clock buffer at fanout 16 removed the fanout miss but not the clock slew on the auto_wdata registers,
which comes from another net.

Not checked or failed
---------------------

- The idle power check could not run in the release run: Verilator 5.046 stopped in its localize pass
  (V3Localize, "AstVarRef not under function"). Its tree dump showed the trace activity flag of the bench's clock
  generators placed outside every function once the design had enough such flags. The check of commit dec7338
  marks the bench clocks public, which avoids it, and measured the release database afterwards (excerpt in
  runs/idle_power_release.txt): 5.602 mW while the engine idles against 17.998 mW in the loop pass, 31.1% against
  the limit of 15%. The ungated core_clk branch takes 3.195 mW of the idle figure (2.22 mW of it tree cells), and
  the enable gates on the core_clk trunk 1.329 mW. By cell, sg13g2_buf_16 tree cells take 2.36 mW and the clock
  stage's delay cells 1.69 mW.
- Lock was not applicable in the clone, which stood outside the project folder.
- The release run was not run with ``--record``, so runs/signoff.csv still holds the third run's figures.

Weaknesses
----------

These weaknesses were found on the way to this release or in the work that followed it, and no check covers
them. The release run, the release netlist and the release layout in them are those of run release_1_0. Release
1.0 was built with the ECO stage of its own commit, which scaled the data derates where later ECO stages load the
slow corner beside each hold session as the setup guard.

- The tree walk of the clock stage judges the trees on placement parasitics. On the release run the latest core
  register arrived at 3.79 ns by that estimate and at 5.21 ns on global-route parasitics.
- The ECO stage judges its repairs on estimated wires for the changed nets. On the release run setup read -0.019 ns
  there and -0.365 ns after routing, and shift hold +0.03 ns against -0.27 ns. Its rounds now repair the residue on
  extracted wires, but on rc_1_1 one macro address path that the hold repair read as met at +0.031 ns came back at
  -0.007 ns after two rounds; the cause was not traced.
- The later ECO stage (commit bdd5b18) made setup worse on the release layout (-0.575 against -0.365 ns). The cause
  was not traced; a split clock buffer that moves an enable gate's clock earlier is one candidate.
- With two corners loaded, an OpenROAD session reports the fast corner's hold exactly as a fast-only session does
  (tests/cases/two_corner_hold); the figure that differed by up to 1.1 ns on scan hops was the worst hold over both
  corners, a true slow-corner miss between gated branches that sign-off also judges. Two-corner figures must be
  read per corner.
- A clock net's wire parasitics are left out when parasitics are estimated before the clocks are propagated; the
  tree then reads about 1 ns faster than it is.
- Synthesis merges equal wrapper registers across the three rings, so 56 ring registers serve more than one macro
  and stand up to 1.2 mm from some of their pins.
- The kit's TopMetal2 deck (TM2.bR) did not flag two 6 um lines 3 um apart in a test layout. The block draws no
  TopMetal2, and the project check finds such pairs.
- Verilator 5.046 stops with an internal error when it traces an antenna diode of the routed netlist, so the idle
  power simulation leaves the diodes out and gives their pins their net's activity. On the release netlist it
  stopped in its localize pass (V3Localize), because it placed the trace activity flag of the bench's clock
  generators outside every function. The check now marks the bench clocks public, which avoids it. No small case
  reproduces the fault, and the diode fault may be the same one (not tested).
- Three mutants survive, each shown to change no output: the sequencer's drive clear and phase_generator mutant 18
  by proofs, which ``tests/cases/mutant_proofs/run.sh --selftest`` shows failing on spoiled copies, and mutant 29 by
  reading (bit 30 of work_rdata is read by no unit).
- The release clone stood outside the project folder, so sign-off could not compare the locked limits there
  (lock: not applicable). The limits in the release commit are the lock copy.
