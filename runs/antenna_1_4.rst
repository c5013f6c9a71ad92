Run antenna_1_4 (commit 9f77f22)
================================

A new layout of release 1.4's RTL (IDENT 0x52560200) with antenna diodes at the ten memory macros, built and
judged to see whether the diodes clear the strict antenna check. Sign-off passed; two project checks miss (core_clk
and scan_clk skew, 1 and 15 ps over 0.6 ns) and the strict antenna check leaves one scan flop input at a ratio of
200.6 against 200.

How it was run. The checkout of commit 9f77f22 in /work/main, ``build`` linked to an empty folder under
/var/cache (2026-12-30). ``make cts NUM_CORES=8`` built synthesis to the clock tree (their checksums equal release
1.4's; stamp at 22:03:52 UTC), then ``make eco NUM_CORES=12`` from 22:10 built global route to the ECO stage's
GDS (stamp at 23:25:31; the ECO stage took 2,721 s). The record run, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
SIGNOFF_OUT=build/signoff_record``, ran from 02:11 to 02:58 on 2026-12-31 and wrote runs/signoff.csv. Its strict
antenna check and that check's selftest failed because KLayout reads a relative report path from the layout's
folder; checks/antenna_strict.py now makes its paths absolute, and both were run again by hand on the same GDS
(below). A plain ``make signoff`` of this run's commit was not run.

.. image:: antenna_1_4.png
   :width: 600

Flow
----

Checksums that the flow printed (first 20 hex digits of the database's sha1), with the stage times:

.. code-block:: text

   1_synth             98f3601f4797522ebd6e       2 s   (8 threads; as release 1.4)
   2_4_floorplan_pdn   ae3c89889dd181cd23a5       1 s   (as release 1.4)
   3_5_place_dp        cd60ed083c8684d85b32      56 s   slow setup +0.752 ns (as release 1.4)
   4_1_cts             4e22ab4a26130be674c0     197 s   slow setup +0.491 ns, hold +0.056 ns (as release 1.4)
   5_1_grt             069d200f4bc4c4546a67     144 s   12 threads; 2,265 macro diodes; overflow 0; slow setup +0.015 ns
   5_2_route           fc57434aac1a3485bd29    1287 s   0 violations
   6_1_fill            2e2b48d2a0ade3b5f881       1 s

Ahead of global routing, flow/scripts/macro_diodes.tcl found 2,784 signal inputs on the macros (2,114 of them
tied) and 512 gates driven by macro outputs, and added 2,265 sg13g2_antennanp; the legalizer moved them by up to
49.5 um. The ECO sessions added 8 more. The final layout holds 2,527 sg13g2_antennanp, 2,273 of them the macro
diodes. Measured on the final layout, 811 of the 3,296 pins have no diode within the procedure's reach (317 macro
inputs beyond 50 um, 494 driven gates beyond 10 um) though each net has as many diodes as such pins: the rows in
front of the pins are full of pin registers, ties and hold buffers.

ECO stage report (``eco_report.txt``, "after" is round 2):

.. code-block:: text

   check  mode  corner       WNS       WNS        TNS        TNS  fails  fails
                         before     after     before      after before  after
   setup  func  slow      0.516     0.318      0.000      0.000      0      0
   setup  func  typ       3.681     3.651      0.000      0.000      0      0
   setup  func  fast      3.876     3.876      0.000      0.000      0      0
   setup  shift slow     17.161    15.933      0.000      0.000      0      0
   setup  shift typ      17.840    17.847      0.000      0.000      0      0
   setup  shift fast     18.222    18.228      0.000      0.000      0      0
   hold   func  slow      0.007     0.099      0.000      0.000      0      0
   hold   func  typ      -0.009     0.061     -0.009      0.000      1      0
   hold   func  fast     -0.024     0.014     -0.042      0.000      3      0
   hold   shift slow     -1.770     0.099   -511.287      0.000    618      0
   hold   shift typ      -1.178     0.061   -359.730      0.000    633      0
   hold   shift fast     -0.832     0.014   -268.601      0.000    636      0

Sign-off
--------

``signoff run signoff/rhodesite_vce.toml --record`` (inside ``make signoff``)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  crossings    14 of 14 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  bench        18 of 18 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 107 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  electrical   19 of 19 items passed, 108 s
   PASS  corners      12 of 12 items passed, 109 s
   PASS  slack        42 of 42 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  exceptions   3 of 3 items passed, 190 s
   PASS  constrained  19 of 19 items passed, 190 s
   PASS  clocks       16 of 16 items passed, 190 s
   PASS  sdc          23 of 23 items passed, 191 s
   PASS  power        6 of 6 items passed, 424 s
   PASS  macros       19 of 19 items passed, 512 s
   PASS  gatesim      24 of 24 items passed, 542 s
   PASS  routing      6 of 6 items passed, 592 s
   PASS  mutants      2 of 2 items passed, 621 s
   PASS  rtl          6 of 6 items passed, 624 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  lvs          13 of 13 items passed, 734 s
   PASS  drc          3 of 3 items passed, 2038 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 200 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rhodesite_vce: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures (runs/signoff.csv): setup +0.318 ns (func slow), hold +0.014 ns, power 8.19 mW, wire length 3,812,280 um,
cell area 937,631 um2, 30,678 timed endpoints, 22 exceptions covering 284 endpoints; worst static IR drop 0.39 mV
(0.032%). Sign-off's own antenna item passed, as it did on release 1.4's layout; it does not see the macros' metal
and gates.

Project checks
--------------

``make checks`` inside the record run: 13 passed, 4 failed.

- Skew FAIL at the slow corner: core_clk 1.986 to 2.587 ns (skew 0.601 ns against 0.6, func) and scan_clk 1.884
  to 2.499 ns (0.615 ns, shift); the latest sink of both is ``u_mac_array.u_cross.kit.macro/A_CLK``. Release 1.4's
  layout had 0.368 and 0.418 ns. The macro clock pins got diodes like the other macro inputs, and each diode's wire
  hangs on the macro's clock net. Typical and fast pass (at most 0.371 and 0.234 ns). Insertion passes (core_clk
  late 2.720 ns, limit 3.0).
- Strict antenna and its selftest FAIL in the record run: KLayout wrote no report (relative report path, see
  above). Run again with absolute paths on the same GDS: the selftest passes, and the strict check on
  ``base_eco/6_final.gds`` gives 8 markers on the two gate shapes of one input of ``table_wdata[22]$_DFFE_PN0P_`` (sg13g2_sdfrbpq_2, at its
  SCD or D input) at a cumulative ratio of 200.6 on Metal4 and above against 200, and no marker at any macro pin
  (runs/antenna_1_4_strict_antenna.txt).
  Run on the same flow's GDS before the ECO stage (``base/6_final.gds``), it gave 18 markers on 4 gates: that flop
  and an sg13g2_inv_1 (``_54156_``, 209.8 on Metal3). Each full run took 15 to 19 minutes.
- Hold buffers PASS: 1,589, 2.77% (crossings 0, macro pins 1,092 1.90%, scan 94 0.16%, other 403 0.70%; from input
  ports scan 26, other 327).
- Utilization 51.98% at the floorplan (56.57% at the end), spare reach 92.0 um (no spare used), decap 1,439.02 pF,
  idle power 13.7% (1.633 against 11.952 mW), scan flush and four-state reset, current density and TopMetal2:
  PASS.

Weaknesses
----------

- This layout misses the skew limit and the strict antenna check, as above.
- The diodes stand up to about 70 um from their macro pins, behind the pin registers, since the rows in front of
  the pins are full; the strict check, not the distance, is the measure.
- Tied macro inputs get no diode while their tie cell stands within the reach of a diode; the tie's output
  diffusion protects the pin instead. The strict check found no marker at any macro pin with this rule.
- The stages from global route on ran at 12 threads, not the Makefile's default of 8, so a rebuild at the default
  need not repeat this layout's checksums or the figures in runs/signoff.csv.
- The strict check takes 15 to 19 minutes and runs beside the sign-off command in ``make signoff``.
- ``duplicates --change --base 8034556`` finds one pair: the loop over the macros and their pins in
  flow/scripts/macro_diodes.tcl has the shape of the one in flow/scripts/pin_registers.tcl (7 lines).
