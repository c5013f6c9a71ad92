Run antenna_1_4c (commit cce41f5)
=================================

Release 1.4's RTL (IDENT 0x52560200) built to the GDS by the flow of commit cce41f5, which adds the antenna
stage (``make antenna``, flow/scripts/antenna_eco.sh and antenna_eco.tcl) after the ECO stage. The stage puts a
diode beside each gate that the strict antenna check or OpenROAD's check_antennas flags, and beside the other gates
on those nets, reroutes those nets and checks again. On this layout one round of 17 diodes cleared the strict
check. The record run gave SIGNOFF PASS (30 passed) and the project checks passed 17 of 17.

How it was run. In /work/main, with the content of commit cce41f5 (committed a minute after the antenna stage
started, without a change to the files that the stages read), ``build`` linked to run antenna_1_4b's build folder under /var/cache, so that make found synthesis
to the final GDS up to date by their keys. The ECO stage's key had changed (a comment in eco_route.tcl), so
``make eco NUM_CORES=8`` ran it again from 06:08 to 07:07 UTC on 2026-12-31 (3,311 s, two rounds); it wrote a
layout equal bit for bit to run antenna_1_4b's (6_1_fill.odb sha1 d3b4944d14e1055e6019). ``make antenna
NUM_CORES=8`` ran from 07:10 to 07:58 (2,835 s). The record run, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
SIGNOFF_OUT=build/signoff_record``, ran from 08:44 to 09:32 and wrote runs/signoff.csv; its strict antenna check
ran beside the sign-off command (4 threads).

.. image:: antenna_1_4c.png
   :width: 600

Flow
----

Synthesis to the clock tree, global and detailed route and the ECO stage are run antenna_1_4b's (same keys,
same ECO layout). The ECO stage report is therefore antenna_1_4b's: setup +0.422 ns at slow, hold +0.016 ns fast,
+0.064 typical, +0.113 slow, both modes, no miss.

Antenna stage (runs/antenna_1_4c_antenna_stage.txt):

.. code-block:: text

   round 1  strict check   1019 s   FAIL 28 markers on 6 gate shapes: hold14272/A 527.4, hold14257/A 202.6,
                                     table_wdata[22]$_DFFE_PN0P_ 201.8
            diode session   549 s   check_antennas: hold14272/A on adc_data1[2]; 5 pins flagged, 17 pins to
                                     protect on 5 nets, 17 sg13g2_antennanp added; after routing 0 violations of
                                     the router and 0 of check_antennas
            report, GDS     197 s
   round 2  strict check   1064 s   PASS, no marker
            diode session     6 s   0 pins flagged, no change

The flagged pins were taken as every signal input of the flagged cell within 1 um of a marker, so the flop got
diodes at D, SCD and SCE; the other gates on those five nets (a scan enable branch of eight flops among them) got
one each. Legalization put each new diode 0 to 5.7 um from its gate. The final layout holds 2,507
sg13g2_antennanp: 2,490 as in run antenna_1_4b and the 17 new ones. 6_1_fill.odb sha1 0ac520a0af652fc16e82,
6_final.gds sha1 1af7c230278992db7a5a.

A first try of the stage's session by hand, on the same ECO layout with diodes only at the flagged pins, cleared
those markers but left the rerouted net8887 over the limit at its other flop (u_mac_array.u_frf0.din_q[14]/D,
227.7 on Metal2 up); the stage now protects every gate on a flagged net.

Sign-off
--------

``signoff run signoff/rhodesite_vce.toml --record`` (inside ``make signoff``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  bench        18 of 18 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  crossings    14 of 14 items passed, 90 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        42 of 42 items passed, 105 s
   PASS  corners      12 of 12 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  constrained  19 of 19 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 178 s
   PASS  sdc          23 of 23 items passed, 179 s
   PASS  exceptions   3 of 3 items passed, 179 s
   PASS  macros       19 of 19 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 485 s
   PASS  power        6 of 6 items passed, 496 s
   PASS  routing      6 of 6 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 622 s
   PASS  rtl          6 of 6 items passed, 624 s
   PASS  ir           2 of 2 items passed, 703 s
   PASS  lvs          13 of 13 items passed, 727 s
   PASS  drc          3 of 3 items passed, 2043 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 207 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rhodesite_vce: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures (runs/signoff.csv): setup +0.422 ns (func slow), hold +0.016 ns, power 8.18 mW, wire length 3,811,750 um,
cell area 936,290 um2, 30,681 timed endpoints, 22 exceptions covering 290 endpoints; worst static IR drop
0.388 mV (0.032%). Sign-off's own antenna item passed; on run antenna_1_4b's layout a partial run had failed it at
adc_data1[2].

Project checks
--------------

``make checks`` inside the record run: 17 passed, 0 failed.

- Strict antenna PASS: no marker of the strict deck on ``base_eco/6_final.gds``; its selftest PASS.
- Clock tree PASS in both modes at every corner. Slow: core_clk 1.988 to 2.380 ns (skew 0.392, late 2.504),
  conv_clk skew 0.352 (late 2.150), host_clk 0.246 (late 1.740), scan_clk 1.889 to 2.281 ns (skew 0.392, late
  2.399); typical at most 0.266; fast at most 0.199.
- Hold buffers PASS: 1,517, 2.65% (crossings 0, macro pins 1,011 1.76%, scan 93 0.16%, other 413 0.72%; from input
  ports scan 25, other 331).
- Utilization 51.98% at the floorplan (56.53% at the end); spare reach 92.0 um, no spare used; decap 1,439.02 pF,
  none in the pin bands; idle power 13.6% (1.618 against 11.941 mW); scan flush (8 chains of 795 and 796),
  four-state reset, current density and TopMetal2: PASS.

Views
-----

``make views NUM_CORES=4 SIGNOFF_OUT=build/signoff_record`` (09:36 to 09:39): pin_order FAIL, since the figures
and spares tables of the integration notes named run release_1_4 and differed from this layout (mean clock arrivals
by up to 0.01 ns, one spare cluster centroid by 0.27 um). ``flow/scripts/pin_order.py --run antenna_1_4c --update``
wrote this run's tables into the integration notes, and ``make views`` again (09:45 to 09:47) gave pin_order PASS.
views_readback FAIL both times, at the known figure: the slow shift model's s_axis_tready hold slack is +0.0290 ns
off the netlist's (20 ps rule; +0.0150 typical, +0.0088 fast).

Plain sign-off
--------------

``make signoff NUM_CORES=8`` of commit 2719107 on the same build (09:31 to 10:22; no stage ran again):
SIGNOFF PASS, 31 passed (record 20 of 20 against runs/signoff.csv, faults 8 of 8, drc 2,136 s), and ``make
checks`` 17 passed, 0 failed, the strict antenna check among them.

Weaknesses
----------

- The stage maps a marker to pins by distance: every signal input within 1 um of the gate counts. A gate can lie
  nearer another pin's shape than its own (a scan flop's D gates stand 0.07 um from its SCD pin), so the stage
  errs towards extra diodes (here D, SCD and SCE of one flop, and eight flops on that scan enable branch), and a
  pin farther than 1 um from its own gate would be missed until the next round's check names it again.
- Each round costs a full strict check (17 to 18 minutes at 8 threads) and a detailed route of the whole layout
  (about 7 minutes).
- The diode session prints the distance from every diode on a net to every gate on it, not only to its own gate.
- The strict check does not apply the 220 allowance; any marker fails it.
