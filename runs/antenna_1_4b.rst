Run antenna_1_4b (flow of commit 9f77f22 with two changes)
=========================================================

The layout of run antenna_1_4 built again with two changes to the flow, which the commit that carries this record
makes: macro clock pins get no diode (flow/scripts/macro_diodes.tcl), and the ECO stage's antenna repair works to
a margin of 10% (``repair_antennas -ratio_margin 10`` in flow/scripts/eco_route.tcl). Release 1.4's RTL, IDENT
0x52560200.

How it was run. A clone of commit 9f77f22 in /work/fix with the two changes uncommitted, ``build`` linked to a
folder under /var/cache into which run antenna_1_4's build folder was copied without its ECO results, so that make
found synthesis to the clock tree up to date by their keys (checksums as below) and ran global route onwards:
``make eco NUM_CORES=8`` from 02:59 to 04:34:59 UTC on 2026-12-31 (the ECO stage took 3,179 s in two rounds).
On its GDS and database: checks/antenna_strict.py (8 threads), ``signoff run --only parasitics`` and the clock tree
check in both modes at every corner on those parasitics. A sign-off record run was started after them; see the
end of this record.

.. image:: antenna_1_4b.png
   :width: 600

Flow
----

.. code-block:: text

   3_5_place_dp        cd60ed083c8684d85b32      (copied, as runs release_1_4 and antenna_1_4)
   4_1_cts             4e22ab4a26130be674c0      (copied, as runs release_1_4 and antenna_1_4)
   5_1_grt             defca04b089adedb41e4     165 s   2,244 macro diodes (26 clock pins aside); overflow 0; slow setup +0.016 ns
   5_2_route           e63795a583ef2c058d38    2100 s   0 violations
   6_1_fill            5b5a77db4c3c115fcd5a       1 s

The ECO sessions added 6 macro diodes; each round's antenna repair, at the 10% margin, found 22 and then 3 nets and
inserted 35 and 3 diodes, and OpenROAD's check_antennas left 1 net after each. The final layout holds 2,490
sg13g2_antennanp, 2,250 of them macro diodes; 796 of the 3,270 protected pins have their net's diode farther than
the diode step's reach.

ECO stage report (``eco_report.txt``, "after" is round 2):

.. code-block:: text

   check  mode  corner       WNS       WNS        TNS        TNS  fails  fails
                         before     after     before      after before  after
   setup  func  slow      0.720     0.422      0.000      0.000      0      0
   setup  func  typ       3.682     3.680      0.000      0.000      0      0
   setup  func  fast      3.861     3.860      0.000      0.000      0      0
   setup  shift slow     17.160    16.225      0.000      0.000      0      0
   setup  shift typ      17.839    17.841      0.000      0.000      0      0
   setup  shift fast     18.223    18.224      0.000      0.000      0      0
   hold   func  slow      0.057     0.113      0.000      0.000      0      0
   hold   func  typ       0.035     0.064      0.000      0.000      0      0
   hold   func  fast      0.009     0.016      0.000      0.000      0      0
   hold   shift slow     -1.743     0.113   -504.945      0.000    617      0
   hold   shift typ      -1.156     0.064   -355.630      0.000    630      0
   hold   shift fast     -0.821     0.016   -266.277      0.000    633      0

Clock tree check
----------------

``checks/run_timing_checks.sh clock_tree`` on sign-off's extracted parasitics of this layout, all six PASS:

.. code-block:: text

   slow func    core_clk 1.988 to 2.380 ns (skew 0.392, late 2.504)  conv_clk skew 0.351  host_clk skew 0.248
   slow shift   scan_clk 1.889 to 2.281 ns (skew 0.392, late 2.399)
   typ  func    core_clk skew 0.266  conv_clk 0.219  host_clk 0.176;  typ shift  scan_clk 0.266
   fast func    core_clk skew 0.199  conv_clk 0.147  host_clk 0.129;  fast shift scan_clk 0.199

Run antenna_1_4 had 0.601 ns (core_clk) and 0.615 ns (scan_clk) at slow, with the cross-spectrum store's clock pin
as the latest sink; without diodes on the macro clock nets the latest core_clk sink arrives at 2.380 ns.

Strict antenna check
--------------------

``checks/antenna_strict.py`` on this layout's GDS (04:35 to 05:02): FAIL, 28 markers on 6 gate shapes of 3 gates
(runs/antenna_1_4b_strict_antenna.txt): the input of hold buffer ``hold14272`` at 527.4 from Metal2 up, the input
of hold buffer ``hold14257`` at 202.6 from Metal4 up, and the input of ``table_wdata[22]$_DFFE_PN0P_`` at 201.8
(200.6 in run antenna_1_4). No marker at a macro pin. OpenROAD's own check_antennas left one net after each ECO
round's repair as well, which the stage does not fail on. So the 10% margin did not clear the flop input, and this
layout is worse than run antenna_1_4's on the strict check.

Not run on this layout
----------------------

A sign-off record run (``signoff run --record -j 6``) was started at 04:37 beside the strict check and had not
ended when this record was written (05:18, DRC still running). By then its antenna item had failed (0 of 1
passed), where run antenna_1_4's passed: the net that OpenROAD's check_antennas left after the ECO stage. Its
runs/signoff.csv rows were not kept. The other project checks, views and a
plain ``make signoff`` were not run on this layout.

Weaknesses
----------

- The strict antenna check fails on three gates, worst 527.4 against 200, none at a macro pin.
- The ECO stage passes with a net that OpenROAD's check_antennas still flags.
- This layout has no sign-off result; runs/signoff.csv holds run antenna_1_4's figures.
