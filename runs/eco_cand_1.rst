Run eco_cand_1: metal revision 0x01 on release 1.3
==================================================

Run eco_cand_1 is the candidate of release 1.3.1. A clean checkout of commit 3d35864 started from a kept copy of
release 1.3's build (run release_1_3), whose checksums the stage checked, and ran ``make metal-eco``: the patched
copy's synthesis, then the patch stage on release 1.3's final database. Sign-off of the ECO's configuration then
judged the layout in parts, all on this one build: the layout, timing and deck items (commit 3d35864), then lock,
design, bench, gatesim, logic, timing, layout and goals with ``--record`` after the bench commit d28b7b6, which
changed no input of a stage. Bench, faults, coverage and mutants of the same sources ran on the development build
(runs/eco_bench.rst). The project checks ran on the layout with the first part's parasitics and IR report. This
record is therefore not one plain ``make signoff``; the release run is.

.. image:: eco_cand_1.png
   :width: 600

Patch stage
-----------

From the stage's log (``8_metal_patch.log``) and report (``metal_eco_report.txt``):

- The rebuilt release 1.3 matched its recorded checksums (eco/release_1_3.sha1) and the kit files theirs
  (eco/kit.sha256).
- The derivation found the D pins of ``fault_abort_req``, ``u_sequencer.abort_start`` and
  ``u_sequencer.abort_state`` in request_now's fan-out, chose spare_86_and2_0 (59.0 um from the centre of its
  connections), spare_86_or2_0 (45.3 um) and spare_97_or2_0 (91.7 um), and the derived patch equalled
  ``eco/metal_rev_01.patch_list`` (29 changes).
- Global route of the 14 patched nets: no overflow (no GRT-0232), 0 endpoints missing at any corner. Detailed route
  of 13 nets in 747 s: no violation, no antenna break.
- Spoiled patch lines (``make metal-selftest`` on this build): the apply step stopped with "line 8 names no
  instance spare_86_and2_9", "line 8 names no signal pin C on spare_86_and2_0" and "line 8 names no net
  no_such_net".

Finding: in this run the six timing sessions of release 1.3 (the reference) exited 1, because their net list held
the four nets that the patch creates, and the stage ignored their exit. Their slack rows had been written first and
equal release 1.3's sign-off, but a failed session must stop the stage. The stage now times only the five nets that
the patch reconnects in release 1.3 and stops when a session fails. A missing router violation report now stops it
too, where it counted as zero. The development build's rerun of the changed stage passed with both (release 1.3
timing exit 0 in all six sessions).

Before and after
----------------

Release 1.3's figures are run release_1_3's sign-off report; release 1.3.1's are this run's. Slack is sign-off's
unless marked "ECO report" (the patch stage's timing of the same extraction, which reads typical and fast setup on
all paths alike).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run release_1_3)
     - Metal revision 0x01 (run eco_cand_1)
   * - Frozen: cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0 (frozen 9 of 9 passed: ports, placement, base layers, clock tree, pins, pin order, outline,
       TopVia1, TopMetal1)
   * - Nets rerouted
     - not applicable
     - 144 (sign-off's count; the stage lists 145 touched: 14 that the patch changed and 131 moved by the router,
       103 of those clock-tree nets by name)
   * - Spare gates used
     - 0 of 2,384 spare cells
     - 3: spare_86_and2_0, spare_86_or2_0, spare_97_or2_0; the tie pair of IDENT bit 0
   * - Setup, func slow / typ / fast
     - +0.078 / +2.014 / +2.853 ns
     - +0.078 / +2.015 / +2.854 ns
   * - Setup, shift slow / typ / fast
     - +15.683 / +17.710 / +18.109 ns
     - +15.684 / +17.711 / +18.110 ns
   * - Hold, func slow / typ / fast
     - +0.133 / +0.085 / +0.014 ns
     - +0.133 / +0.085 / +0.014 ns
   * - Hold, shift slow / typ / fast
     - +0.133 / +0.084 / +0.014 ns
     - +0.133 / +0.084 / +0.014 ns
   * - Worst slack through a changed net
     - not applicable
     - setup +0.078 ns and hold +0.014 ns, both through clknet_0_core_clk_i, the core_clk root net that the router
       touched; the 14 patched nets at least +0.214 ns hold (request_now, func fast)
   * - Skew at slow: core_clk, conv_clk, host_clk, scan_clk
     - 0.405, 0.342, 0.293, 0.454 ns
     - 0.406, 0.342, 0.292, 0.455 ns
   * - Insertion at slow: core_clk, conv_clk, host_clk, scan_clk
     - 2.576, 2.088, 1.755, 2.452 ns
     - 2.576, 2.088, 1.754, 2.452 ns
   * - Hold buffers
     - 1,621, 2.85% of cell area
     - 1,621, 2.85%
   * - Idle power
     - 13.2% (1.603 against 12.190 mW)
     - 13.2% (1.603 against 12.190 mW)
   * - Power (sign-off, workload)
     - 8.3012 mW
     - 8.3013 mW
   * - Static IR drop
     - 0.037% (0.44 mV)
     - 0.037% (0.442 mV)
   * - Wire length, vias
     - 3,845,219 um, 390,550
     - 3,845,702 um, 390,569
   * - DRC time (sign-off drc item)
     - 3,177 s
     - 2,763 s
   * - Masks that differ from release 1.3
     - not applicable
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5; every base layer, TopVia1, TopMetal1, pin,
       label and boundary layer the same

Mask comparison (``checks/gds_masks.py`` in the stage, excerpt)::

   8/0      Metal1.drawing   drawn  both  differs   295    2.294  allowed
   10/0     Metal2.drawing   drawn  both  differs   409  261.569  allowed
   19/0     Via1.drawing     drawn  both  differs   448   12.236  allowed
   29/0     Via2.drawing     drawn  both  differs   301   10.866  allowed
   30/0     Metal3.drawing   drawn  both  differs   177  252.033  allowed
   49/0     Via3.drawing     drawn  both  differs    76    2.744  allowed
   50/0     Metal4.drawing   drawn  both  differs    42  105.937  allowed
   66/0     Via4.drawing     drawn  both  differs    11    0.397  allowed
   67/0     Metal5.drawing   drawn  both  differs     5   23.618  allowed
   125/0    TopVia1.drawing  drawn  both  same        0    0.000
   126/0    TopMetal1.drawing drawn both  same        0    0.000

Sign-off
--------

Layout, timing and decks (commit 3d35864)::

   PASS  frozen       9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2763 s
   SIGNOFF PARTIAL rhodesite_vce_eco (not signed off): 23 passed; not run: lock, design, bench, coverage,
     mutants, gatesim, rebuilt, levels, goals, faults, record

Record (commit d28b7b6, ``--record``)::

   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed, 1310 s
   PASS  goals        7 of 7 items passed
   SIGNOFF PARTIAL rhodesite_vce_eco (not signed off): 26 passed; not applicable: record; not run: coverage,
     mutants, drc, lvs, rebuilt, levels, faults

The record's 18 figures for rhodesite_vce_eco in runs/signoff.csv are this run's.

Project checks (``make checks`` on this layout): 15 passed, 0 failed. Spare reach: 3 spare gates used, 0 spare ties;
every register within 93.8 um of a cluster; by gate kind, 4 registers over 110 um from a cluster with a free and2
(worst 120.5 um) and 37 from one with a free or2 (worst 137.0 um), 0 for every other kind.

Views
-----

``make views`` of this layout, with the first part's sign-off report (commit d28b7b6): both modes' views written
and read back (views_readback PASS), and the LEF and the pin table equal release 1.3's. It failed twice on the
integration tables. The figures table, written from run release_1_3, disagreed in one line: the mean host_clk
arrival at the slow corner is 1.70 ns here and 1.71 ns in release 1.3, since the router moved clock wires. And the
step that writes release 1.3's pin table also checked the figures table, which needs a sign-off report that it is
not given. The integration tables are now written from this run, and that step checks the pins, chains, spares and
ties tables only; both commands passed on this layout with the new tables.

Weaknesses
----------

- The run was judged in parts and from a kept release 1.3 build, not by one plain ``make signoff``.
- The release 1.3 timing sessions of its patch stage failed and were passed over (see above); the stage that the
  release runs is the corrected one.
- The router moved wires of 131 neighbouring nets, 103 of them clock-tree nets by name; their slack is reported and met, but a
  fix with fewer moved nets would leave less to check.
