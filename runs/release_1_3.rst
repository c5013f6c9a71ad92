Release 1.3 (commit 3786dc4)
============================

Release 1.3 is commit 3786dc4: the RTL and layout flow of run cand_6, with runs/signoff.csv holding cand_6's
figures and an empty pending list. It was built once, as run release_1_3, by a plain ``make signoff`` in a clean
checkout placed beside the project checkout (``git clone`` of the project, ``git checkout 3786dc4``, ``build``
linked to an empty folder), so that sign-off found the locked files and judged the lock item. No argument was
given, so the thread count was the Makefile's default of 8, and no step was run by hand. One shell script started
the run at 03:30:18 UTC on 2026-12-28 in the background, waited for the ECO stage's stamp (06:13:49), then ran
the release bars and ``make views`` on the same build beside the plain run's sign-off, and waited for the plain run
to end (07:16:40). The ``make signoff`` process itself was not touched, and its log holds its whole output.

.. image:: release_1_3.png
   :width: 600

Every database of the run has the checksum of cand_6's (the flow prints one a stage), from synthesis (1_synth
af1fb438) through the floorplan (2_4_floorplan_pdn c64d9fce), placement (3_5_place_dp 24f78a53), the clock stage
(4_1_cts 91a7f73c), global route (5_1_grt 11dbb2bc), detailed route (5_2_route a69386df) and fill (6_1_fill
2fb182a9). The ECO stage's report has the same rows as cand_6's (the timing lines of its sessions stand in the order that
they ended), and the repaired DEF is the same file byte for byte (sha1 6f6fadc0c176...). Every sign-off figure of
the record equals cand_6's. The run therefore repeats cand_6 (runs/cand_6.rst), whose record the release commit carries.

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  bench        18 of 18 items passed, 130 s
   PASS  crossings    14 of 14 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   19 of 19 items passed, 160 s
   PASS  slack        42 of 42 items passed, 164 s
   PASS  corners      12 of 12 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  grid         7 of 7 items passed, 235 s
   PASS  constrained  19 of 19 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 366 s
   PASS  sdc          23 of 23 items passed, 367 s
   PASS  power        6 of 6 items passed, 946 s
   PASS  macros       19 of 19 items passed, 1034 s
   PASS  gatesim      24 of 24 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  routing      6 of 6 items passed, 1176 s
   PASS  rtl          6 of 6 items passed, 1212 s
   PASS  ir           2 of 2 items passed, 1354 s
   PASS  lvs          13 of 13 items passed, 1430 s
   PASS  drc          3 of 3 items passed, 3177 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rhodesite_vce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock item compared the locked files with the copies beside the project and passed. The record item compared
the run's main figures with runs/signoff.csv, cand_6's record, and each was equal. No item was turned off, and the
pending list was empty.

.. list-table:: Sign-off figures of run release_1_3
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow (func)
     - +0.078 ns; typical +3.526 ns and fast +3.729 ns in the ECO report
   * - Hold, worst of every corner and mode
     - +0.014 ns at the fast corner; +0.133 ns slow and +0.084 ns typical in the ECO report, both modes
   * - Slew, capacitance, fanout, clock slew
     - 0 pins over at every corner in both modes (electrical and clocks items passed)
   * - Power at the workload's activity, typical
     - 8.30 mW
   * - Static IR drop, worst rail
     - 0.037% (0.44 mV); every supply pin on its net (grid item), the 16 metal revision ties included
   * - Cells
     - 41,340 logic cells, 6,369 registers, 2,384 spare cells; 929,539 um2 of standard cells in sign-off's count, decap aside
   * - Die
     - 2,275.20 x 1,632.96 um, 3.715 mm2
   * - Routing, DRC, LVS
     - 0 router violations; DRC with the kit's extra rules passed (3,177 s); LVS passed (SRAMs as the kit's black
       boxes)
   * - Bench, coverage, mutants, gate-level
     - 18 of 18 runs; 99.9% of lines and 99.7% of branches by the main bench alone; 86.7% of mutants (26 of 30,
       1.7 points over the 85% bar), 100% of control mutants; 24 of 24 gate-level runs
   * - Loop latency
     - 20,742 cycles

The four surviving mutants are frame_io's issuing flag without reset, the sine table's port A index without reset,
the phase generator's increment bit 0 and work store data bit 30. The project's proofs and one reading show that
each changes no output (tests/cases/mutant_proofs).

ECO stage
---------

From ``eco_report.txt`` ("after" is round 2):

.. code-block:: text

   check  mode  corner       WNS       WNS        TNS        TNS  fails  fails
                         before     after     before      after before  after
   setup  func  slow     -0.108     0.078     -0.230      0.000      3      0
   setup  func  typ       3.347     3.526      0.000      0.000      0      0
   setup  func  fast      3.729     3.729      0.000      0.000      0      0
   setup  shift slow     17.029    17.003      0.000      0.000      0      0
   setup  shift typ      17.733    17.710      0.000      0.000      0      0
   setup  shift fast     18.130    18.109      0.000      0.000      0      0
   hold   func  slow     -0.127     0.133     -0.144      0.000      2      0
   hold   func  typ      -0.121     0.085     -0.185      0.000      3      0
   hold   func  fast     -0.113     0.014     -0.564      0.000     19      0
   hold   shift slow     -1.994     0.133   -655.238      0.000    628      0
   hold   shift typ      -1.285     0.084   -451.520      0.000    636      0
   hold   shift fast     -0.897     0.014   -332.651      0.000    652      0

Release bars
------------

``signoff run signoff/rhodesite_vce.toml --release --out build/signoff_release`` ran on the same build from the
ECO stage's end at 06:13:49 to 06:38:19, beside the plain run's sign-off::

   SIGNOFF PASS rhodesite_vce: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` nothing may stand open, and an extra bench does not count for coverage and mutants. The pending
list is empty, coverage by the main bench alone is 99.9% of lines and 99.7% of branches, and the mutant draw is
86.7% by the main bench, so the same 30 checks passed. Its figures equal the plain run's. DRC in the release bars
leaves the kit's extra rules out at a release of over 10,000 cells (the run's note says so); the plain run ran them
and passed, so no item of the release bars was left unjudged on this layout.

Project checks
--------------

``make signoff`` ran the project checks after sign-off and ended with "15 passed, 0 failed":

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.2
   * - Clock tree, func, slow
     - core_clk 2.171 to 2.576 ns, skew 0.405 ns; conv_clk 1.746 to 2.088 ns, skew 0.342 ns; host_clk 1.462 to 1.755 ns, skew 0.293 ns (PASS)
     - core_clk 2.038 to 2.402 ns, skew 0.365 ns; conv_clk skew 0.407 ns; host_clk skew 0.259 ns (PASS)
   * - Clock tree, func, typical and fast
     - skew at most 0.279 and 0.204 ns (PASS)
     - at most 0.264 and 0.192 ns (PASS)
   * - Clock tree, shift, slow, typical, fast
     - scan_clk 1.998 to 2.452 ns, skew 0.454 ns; 1.254 to 1.571 ns, 0.317 ns; 0.837 to 1.072 ns, 0.235 ns (PASS)
     - scan_clk 1.899 to 2.306 ns, skew 0.407 ns; 0.292 ns; 0.237 ns (PASS)
   * - Hold buffers
     - 1,621 buffers, 2.85% of cell area: crossings 0.27%, macro pins 1.83%, scan 0.24%, other 0.50% (PASS)
     - 1,634 buffers, 2.98% (PASS)
   * - Utilization
     - 51.98% at the floorplan, 56.34% routed (PASS)
     - 51.98%, 55.44% routed (PASS)
   * - Spare reach
     - 6,522 registers, the farthest 93.8 um from a cluster (limit 110); 16 metal revision ties in 8 pairs (PASS)
     - no spares
   * - Decap
     - 38,400 sg13g2_decap_8 and 4,236 sg13g2_decap_4, 1,439.02 pF in 518,454 um2; none in the 10 pin-row bands (PASS)
     - none
   * - Idle power
     - 13.2%, 1.603 against 12.190 mW, decap leakage included (PASS)
     - 13.1%, 1.560 against 11.916 mW (PASS)
   * - Scan flush, four-state reset, current density, TopMetal2
     - PASS (8 chains of 795 and 796 registers, 2 lockup latches)
     - PASS

The excerpts of the hold buffer and idle power checks are in runs/release_1_3_hold_buffers.txt and
runs/release_1_3_idle_power.txt.

Hand-off views
--------------

The release script then ran ``make views SIGNOFF_OUT=build/signoff_release`` in the release checkout, from 06:38
to 06:41. It built every view, and the read-back passed, but the target exited with an error: the pin order check
found each generated table of doc/integration.rst different from the database in the run name alone. The release
commit's tables name cand_6, the run that wrote them, and the check of that commit wanted the name of the database's
folder (``base_eco``); the table contents were equal. The check now compares each table line by line under the run
name that the table gives (commit 036f22b, which changes no stage input). ``make views SIGNOFF_OUT=build/signoff_release``
of commit 036f22b, in a second checkout beside the project whose ``build`` is linked to the release build, found
every stage key unchanged, rebuilt nothing, wrote the views again and passed:

.. code-block:: text

   pin_order: the pins table of doc/integration.rst agrees with the database
   pin_order: the chains table of doc/integration.rst agrees with the database
   pin_order: the figures table of doc/integration.rst agrees with the database
   pin_order: the spares table of doc/integration.rst agrees with the database
   pin_order: the ties table of doc/integration.rst agrees with the database
   pin_order: PASS
   views_readback: timing slow: host output hold slack, netlist and SPEF 2.7458 ns, model 2.7530 ns
   views_readback: timing typ: host output hold slack, netlist and SPEF 1.7366 ns, model 1.7401 ns
   views_readback: timing fast: host output hold slack, netlist and SPEF 1.1681 ns, model 1.1697 ns
   views_readback: timing slow shift: 352 port paths compared, largest difference +0.0146 ns at scan_out[6] hold
   views_readback: timing typ shift: 352 port paths compared, largest difference +0.0070 ns at scan_out[6] hold
   views_readback: timing fast shift: 352 port paths compared, largest difference +0.0051 ns at status_drive_ready setup
   views_readback: PASS

The views are the GDS, the LEF abstract, Liberty models of functional and shift mode at the slow, typical and fast
corners (one OpenROAD session a mode and corner), netlists with and without supply pins, SPEF, the constraints of
both modes and the pin order. The shift models hold setup and hold arcs at 96 inputs and clock-to-output arcs at 80
outputs. The read-back of the release commit's own ``make views`` gave the same figures. After the run, the tables
of doc/integration.rst were written again from the release database and the release bars' report
(``pin_order.py --run release_1_3 --update``), which changed only their run name.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_2
     - release_1_3
   * - Logic cells, flip-flops
     - 41,307, 6,369
     - 41,340, 6,369
   * - Spare cells, clusters
     - none
     - 2,384 in 149 clusters, 29,468 um2
   * - Decap
     - none
     - 38,400 sg13g2_decap_8 and 4,236 sg13g2_decap_4, 1,439.02 pF, 518,454 um2
   * - Metal revision ties
     - none
     - 16 in 8 side-by-side pairs, IDENT reads 0x52560100
   * - Hold buffers
     - 1,634, 2.98% (crossings 0.29, macro pins 1.97, scan 0.22, other 0.50)
     - 1,621, 2.85% (crossings 0.27, macro pins 1.83, scan 0.24, other 0.50)
   * - Idle power
     - 13.1% (1.560 against 11.916 mW)
     - 13.2% (1.603 against 12.190 mW)
   * - Skew at slow, largest domain
     - 0.407 ns (conv_clk)
     - 0.454 ns (scan_clk, shift)
   * - Insertion at slow, core_clk and scan_clk
     - 2.402 and 2.306 ns
     - 2.576 and 2.452 ns
   * - Setup and hold, sign-off
     - +0.106 ns; +0.027 ns
     - +0.078 ns; +0.014 ns
   * - Static IR drop, worst rail
     - 0.024%
     - 0.037%
   * - Detailed route time
     - 28 minutes (cand_4)
     - 30 minutes (1,803 s)
   * - DRC time (sign-off's drc item, extra rules included)
     - 2,940 s from the start of sign-off
     - 3,177 s from the start of sign-off

Not run or not checked
----------------------

- The release run ran beside other work on the machine in its first hour (the end of cand_6's sign-off and project
  checks, ``make views`` on cand_6's layout, and CI of the release commit), and its release bars and views beside its
  own sign-off, so its stage times are not those of an idle machine.
- DRC reports that density was not checked (its note); the kit's density rules were not run by the project either.
- The slow and fast SPEF scale one typical extraction.

Changes from the previous release
---------------------------------

The block can now take a late fix in metal alone and tells the host which part it is. An IDENT register at 0x18
reads 0x52560100 (block code 0x5256, base revision 0x01, metal revision 0x00), its metal revision coming from eight
tie pairs that stand side by side in the layout; 149 clusters of spare cells stand within 110 um of every register
(93.8 um at most); 1,439 pF of decap sits in the rows' free space outside the rows beside the macro pin rows;
``make views`` writes shift-mode timing models beside the functional ones; the bench gained IDENT phases and closed
its known gaps, and one redundant term left the pass gate's enable. Release 1.2 (commit d0a05c5) stays signed off
and builds from its own commit.

- IDENT register (address 0x18, doc/interface.rst, Registers): block code 0x5256, base revision 0x01 and the metal
  revision from eight ``metal_rev_bit`` wrappers (rtl/metal_rev_bit.v), each an sg13g2_tiehi and an sg13g2_tielo. The
  wrapper's ties carry a keep attribute through synthesis, ``flow/scripts/metal_rev_ties.tcl`` sets them dont_touch
  ahead of the floorplan step, and ``flow/scripts/pin_registers.tcl`` leaves dont_touch ties alone and places each
  pair side by side, locked, at its load. On release_1_3 the floorplan step kept all 16 ties and the pairs abut.
- Spare cells (``flow/scripts/spare_cells.tcl``, specification, Floorplan): 149 clusters of 16 cells (two NAND2, two
  NOR2, two inverters, AND2, OR2, XOR2, MUX2, a 4x buffer, a scan flop with reset and four tielo, because the 25
  inputs need four ties at the fanout limit of 8), 2,384 cells and 29,468 um2, added after scan stitching under the
  prefix ``spare_`` and legalized with the design. The floorplan, scan flush and pin order scripts leave the prefix
  out of their chain counts. ``checks/spare_reach.tcl`` measures every register to its nearest cluster and checks
  the tie pairs.
- Decap (``flow/scripts/decap.tcl``, specification, Power and routing): 1,439 pF, 20 times the loop pass's switched
  capacitance, at 35.5 fF per sg13g2_decap_8 simulated from the kit's device netlist (an estimate), inserted before
  detailed routing outside the six rows beside each macro's pin row and locked, so that the ECO stage's
  remove_fillers keeps it. ``checks/decap.tcl`` counts it on the final database.
- Views: ``make views`` writes Liberty models of shift mode at the three corners beside the functional ones, and
  reads each back against the netlist with that corner's parasitics (doc/integration.rst).
- Bench (finding R40 of doc/design_review.rst): IDENT read first after each reset alone and together, refused
  writes to IDENT, a lone ABORT_CLEAR inside an abort's ring clear with restart_zero (fails with the host gate's
  write_pending or the pass gate's zero_needed term removed), and four packet cases. The proofs in
  tests/cases/mutant_proofs show that the issuing mutant of frame_io changes no output and that seed_stepping is
  never the only high term of the pass gate's enable, so that term is out of the RTL (commit d427ea5). On the head's
  RTL the main bench catches 26 of 30 drawn mutants (86.7%, 1.7 points over the 85% bar, so no spare) and 20 of 20
  control mutants, with 100% of lines and 99.87% of branches. The four survivors are each shown to change no output
  (three by proofs, work store data bit 30 by reading).
- ECO stage: a path with no clock at its register end gave the clock NULL, and ``all_registers -clock NULL`` then
  returned the spare flops, whose tied clock pins have no arrival, so cand_5's first ECO round stopped; such paths
  are now left out (commit 9e14346).
- ECO stage: the finish step connects the supply pins of dont_touch cells (commit c31a51d), since global_connect
  skips them and cand_5 left the 16 metal revision ties on no supply net (grid and ir failed there).

Runs: cand_5 built the change first and failed grid, ir and record (runs/cand_5.rst); cand_6 built the release RTL
and flow, passed every measured item and wrote the record (runs/cand_6.rst); release_1_3 repeats cand_6 from an
empty build. The hold-buffer and idle-power excerpts of the release run are in runs/release_1_3_hold_buffers.txt and
runs/release_1_3_idle_power.txt.

At this release ``make ci`` ran sign-off's lock, design, bench, coverage and mutants items, the flow through
detailed placement, ``signoff run --early`` on the placed database and the floorplan and scan check. ``.ci/run``
from a fresh clone of the release commit 3786dc4, with only PATH in the environment and an empty HOME, ended with
"4 passed, 0 failed" in 24 minutes, beside the release run on the same machine. The commits after it, up to commit
10fc919, change documents, run records and the table comparison of ``flow/scripts/pin_order.py``, which CI does not
run.

Weaknesses
----------

These weaknesses were found on the way to this release, and no check covers them. The head in them is commit
3786dc4.

- The mutant draw on the head's RTL sits exactly at the bar (26 of 30). The draw follows the text of every RTL
  file, so any later RTL change may move it under the bar again, and the four survivors are shown to change no
  output, so no test can raise it.
- The pass gate's zero_needed term is caught only by the sequencer's assertion: without it the grants fall one
  cycle late when the ring clear hands over to the drive clear, which only a table access in exactly that cycle
  would show at the ports. The mutants check strips assertions, so this term would survive if it were drawn.
- The R40 proofs are module proofs joined by steps argued in tests/cases/mutant_proofs/README.md, not one miter of
  the whole block. seed_term takes the settings other than CONTROL and ABORT_CLEAR as free inputs, and the three
  seed proofs lean on each other's assumptions.
- doc/units/sequencer.rst counts the end of a converter reset as a start that reloads the seeds, while the RTL's
  loop start does not include it and doc/interface.rst lists only CONTROL.run rising and ABORT_CLEAR as starts.
  The difference was not tested.
- The decap capacitance per cell is a simulation of the kit's device netlist without the well junction and wiring,
  and no silicon data backs it. The six-row keep-out beside the pin rows comes from release 1.2's occupancy there
  (the first five rows 86% full, the sixth 45%). insert_decap puts the decap where its own drop analysis reads
  worst, so some 200 um areas keep only 12 to 17% free rows for later hold buffers.
- insert_decap counts rows from the core's lower edge, and the rings remove every row below 253 um, so it placed
  cells 64 rows below the gaps that it chose. decap.tcl adds temporary one-site rows there for the insertion.
- The supply step for dont_touch cells sits in the ECO stage's finish, so the placed and routed databases before
  it leave the 32 supply pins of the metal revision ties unconnected, and neither CI nor the early sign-off sees
  that. Moving it into the power grid step would change every stage key.
- The release commit's own ``make views`` failed its pin order check on the tables' run name alone (the tables name
  cand_6, the run they were written from, and the check then wanted the database folder's name); every view was
  built and read back. The check now compares the tables under the name that they give (commit 036f22b), and
  ``make views`` of that commit on the release build passed (section Hand-off views above).
- Fast-corner hold ends at +0.014 ns in sign-off, under release 1.2's +0.027 ns; the ECO stage's 0.03 ns margin is
  counted on estimated wires for the changed nets.
- checks/decap.tcl finds the rows beside the pin rows with its own copy of the search in flow/scripts/decap.tcl, so
  that the check does not lean on the flow script; a change to one must be made in the other.
- The slow shift model read 14.6 ps from the netlist on scan_out[6] hold on release 1.3's layout (17.7 ps on
  release 1.2's), under the read-back's 20 ps rule.

Since that commit, doc/units/sequencer.rst treats a converter reset alone as a break and not a start, as the
interface and the RTL do (commit e52fa3f).
