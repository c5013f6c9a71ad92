Release 1.3.1 (commit bf5f314)
==============================

Release 1.3.1 is commit bf5f314: release 1.3's RTL, scripts and layout flow unchanged, and metal revision 0x01 as a
metal-only ECO on its final database (abort_req trips at the first judgement, IDENT 0x52560101). The commit carries
run eco_cand_1's record for the ECO's configuration and an empty pending list. It was built once, as run
release_1_3_1, in a clean checkout placed beside the project checkout (``git clone`` of the project, ``build`` linked
to an empty folder), with the Makefile's default of 8 threads.

How it was run: to start early, the checkout was first made at commit 3d35864, which differs from bf5f314 only in
files that no stage up to release 1.3's final database reads (the bench and its patch, the fault patches, the
patch stage's script, documents and the record). ``make metal-eco`` began there at 14:35:41 UTC on 2026-12-28. When
release 1.3's stages were done (17:23:29, ECO stamp written), a shell script stopped that build, which had begun the
patch stage of 3d35864, moved the clean checkout to bf5f314 and ran one plain ``make signoff`` (17:23:39). make found
release 1.3's stages up to date by the content of their inputs, ran the patch stage again since its script had
changed, made the patched copy, and ran sign-off and the project checks. Beside it, once sign-off had begun, the
same script ran the release bars and ``make views`` on the same build. Nothing else was done by hand, and the
``make signoff`` process was not touched.

.. image:: release_1_3_1.png
   :width: 600

Release 1.3 rebuilt
-------------------

The patch stage checked the rebuilt release 1.3 against its recorded checksums before the patch, and every one
matched: 1_synth, 2_4_floorplan_pdn, 3_5_place_dp, 4_1_cts, 5_1_grt, 5_2_route and 6_1_fill of the base flow, and
release 1.3's final database and repaired DEF (eco/release_1_3.sha1). So release 1.3 still rebuilds from the same
sources. The 13 kit files that the GDS is streamed from matched eco/kit.sha256.

Patch stage
-----------

- The derived patch equalled ``eco/metal_rev_01.patch_list`` (29 changes); the 5 nets that it reconnects were timed
  in release 1.3 in all six sessions (exit 0).
- Global route of the 14 patched nets without overflow, 0 endpoints missing at global route; detailed route in 850 s
  with no violation and no antenna break; stage 1,053 s, report step 169 s.
- The final DEF, patch list, touched-net list and mask table are byte for byte those of run eco_cand_1 (DEF sha1
  12ecda91a2b1...); the GDS files differ only in their header.
- Worst slack of register and macro pins, release 1.3 and after the patch (stage report)::

     mode  corner     setup     setup      hold      hold
     func  slow      0.078     0.078     0.133     0.133
     func  typ       3.526     3.526     0.085     0.085
     func  fast      3.729     3.729     0.014     0.014
     shift slow     17.003    17.004     0.133     0.133
     shift typ      17.710    17.711     0.084     0.084
     shift fast     18.109    18.110     0.014     0.014

  Pins over a slew, capacitance, fanout or clock slew limit after the patch, both modes, every corner: 0.

Masks that differ from release 1.3 (``checks/gds_masks.py`` in the stage): Metal1 (295 polygons, 2.294 um2), Via1
(448, 12.236), Metal2 (409, 261.569), Via2 (301, 10.866), Metal3 (177, 252.033), Via3 (76, 2.744), Metal4 (42,
105.937), Via4 (11, 0.397), Metal5 (5, 23.618). Every base layer, TopVia1, TopMetal1 and every pin, label and boundary
layer is the same.

Sign-off
--------

``make signoff``, configuration signoff/rhodesite_vce_eco.toml::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  placement    3 of 3 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  electrical   19 of 19 items passed, 162 s
   PASS  antenna      1 of 1 items passed, 165 s
   PASS  slack        42 of 42 items passed, 168 s
   PASS  corners      12 of 12 items passed, 175 s
   PASS  bench        18 of 18 items passed, 179 s
   PASS  crossings    14 of 14 items passed, 197 s
   PASS  grid         7 of 7 items passed, 257 s
   PASS  clocks       16 of 16 items passed, 330 s
   PASS  constrained  19 of 19 items passed, 330 s
   PASS  exceptions   3 of 3 items passed, 331 s
   PASS  sdc          23 of 23 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 394 s
   PASS  frozen       9 of 9 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 1164 s
   PASS  macros       19 of 19 items passed, 1365 s
   PASS  power        6 of 6 items passed, 1403 s
   PASS  routing      6 of 6 items passed, 1693 s
   PASS  gatesim      24 of 24 items passed, 1780 s
   PASS  mutants      2 of 2 items passed, 1798 s
   PASS  rtl          6 of 6 items passed, 1831 s
   PASS  ir           2 of 2 items passed, 1955 s
   PASS  lvs          13 of 13 items passed, 1991 s
   PASS  drc          3 of 3 items passed, 3947 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 179 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rhodesite_vce_eco: 32 passed; not applicable: rebuilt, levels

Frozen judged release 1.3's rebuilt final database against the patched one for ports, placement, base layers,
clock tree, pins, pin order, outline and the layers TopVia1 and TopMetal1 (9 of 9). The configuration names those two
layers where the plan named Metal1 to Metal5 and the vias between them, because sign-off holds the listed layers
unchanged; with the signal layers listed, frozen failed on each changed layer in a development run.

Figures: frozen 0 cells added, 0 removed, 0 resized, 0 moved, 144 nets rerouted; setup +0.078 ns (func slow), +2.015
typical, +2.854 fast, shift +15.684 slow; hold +0.014 ns (fast, both modes); power 8.30 mW; IR 0.442 mV; wire length
3,845,702 um and 390,569 vias; the patched RTL's netlist 41,431 logic cells and 6,365 flip-flops. Coverage 99.9% of
lines and 99.7% of branches by the main bench alone (100% and 99.87% with the shift clocking bench); mutants 26 of 30
(86.7%, 1.7 points over the 85% bar) and 20 of 20 control. The survivors are release 1.3's four, each shown then to
change no output (runs/eco_bench.rst). Sign-off notes that the bench runs took 50 s in all, over the 40 s that its
manual asks for, and that density was not checked by DRC.

The release bars on the same build (``signoff run signoff/rhodesite_vce_eco.toml --release --out
build/signoff_release``, 17:48:40 to 18:26:12): SIGNOFF PASS rhodesite_vce_eco, 32 passed, not applicable: rebuilt,
levels; its DRC took 2,055 s.

Views
-----

``make views SIGNOFF_OUT=build/signoff_release`` (exit 0 at 18:30:00): the abstract, netlists, parasitics and
constraints, and the timing models of both modes at slow, typical and fast, each in a session of its own;
pin_order PASS (the integration tables, named eco_cand_1, agree with this database), views_readback PASS,
``rhodesite_vce.lef equals release 1.3's`` and ``rhodesite_vce_pins.csv equals release 1.3's``.

Project checks
--------------

``make checks`` at the end of ``make signoff``: 15 passed, 0 failed, on the layout of metal revision 0x01 with the
sign-off run's parasitics and IR report.

- Scan flush and four-state reset: pass; 8 chains of 795 and 796 registers.
- Skew and insertion (func and shift, every corner): at slow, core_clk 2.170 to 2.576 ns (skew 0.406), conv_clk
  1.746 to 2.088 ns (0.342), host_clk 1.462 to 1.754 ns (0.292), scan_clk 1.998 to 2.452 ns (0.455); typical skew
  at most 0.317 ns and fast at most 0.235 ns (scan_clk).
- Hold buffers::

     hold_buffers: crossings      153     2498.4    0.27%
     hold_buffers: macro pins    1044    17048.1    1.83%
     hold_buffers: scan           138     2253.5    0.24%
     hold_buffers: other          286     4670.3    0.50%
     hold_buffers: total         1621    26470.3    2.85% (limit under 8%)

- Utilization at the floorplan 51.98%; 56.34% of the core with the final cells and macros.
- Spare reach: 3 spare gates used (spare_86_and2_0, spare_86_or2_0, spare_97_or2_0), 0 spare ties; every register
  within 93.8 um of a cluster; 4 registers over 110 um from a cluster with a free and2 (worst 120.5 um), 37 from one
  with a free or2 (worst 137.0 um), 0 for every other kind; 16 metal revision ties in 8 pairs.
- Decap 1,439.02 pF (bar 1,439.0 pF), none in the macro pin bands.
- Idle power: ``idle standard-cell power 1.603 mW is 13.2% of loop-pass 12.190 mW (limit 15%)``.
- Current density and TopMetal2 spacing: pass.

Changes from eco_cand_1
-----------------------

The release commit's patch stage times release 1.3 only on the nets that exist there and stops on a failed
session or a missing router report (eco_cand_1 passed over six failed reference sessions), the integration tables
come from eco_cand_1, and ``make views`` checks release 1.3's pin table without the figures table. None of these
changes a database.

Weaknesses
----------

- The checkout started at commit 3d35864 and moved to the release commit once release 1.3's stages were done, to
  save time; the stages that it kept read no file that differs between the two commits.
- The bench runs take 50 s together in this run against the 40 s that the sign-off manual asks for.
- The router moved wires of 131 nets beside the 14 patched ones, 103 of them clock-tree nets by name.
- No metal-only change can add a spare cluster, so the reach by gate kind after the patch is reported (4 registers
  over 110 um from a free and2, 37 from a free or2), not judged.
- Carried from release 1.3 (runs/release_1_3.rst): fast-corner hold +0.014 ns, the mutant draw near the bar, the
  pass gate's zero_needed term caught only by an assertion, the R40 proofs joined by argued steps, the simulated
  decap estimate and temporary decap rows, the tie supplies connected only at the ECO stage's end, and the slow
  shift model 14.6 ps off at scan_out[6] hold.
