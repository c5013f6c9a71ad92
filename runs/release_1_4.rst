Release 1.4 (commit 3fa0a48)
============================

Release 1.4 is a new layout of the RTL of commit e379757: release 1.3.1's RTL with metal revision 0x01's change in
the base RTL and five design faults mended, IDENT 0x52560200. The release commit carries the record of this run and
an empty pending list.

How it was run. A clean checkout of commit e379757 (``git clone`` of the project, ``build`` linked to an empty folder
under /var/cache) ran ``make eco NUM_CORES=8`` from 17:49:06 UTC on 2026-12-29; the ECO stage's stamp was written at
21:08:46. The checkout then moved to commit 8883f86, which adds bench tests, documents and sign-off faults and
changes no input of a stage (every stage key stayed the same). A record run of sign-off
(``signoff run signoff/rhodesite_vce.toml --record``) passed there at 22:42 (30 passed), but the session ended
before its runs/signoff.csv rows were committed, and the checkout was lost. On 2026-12-30 a new clean checkout of
8883f86 was linked to the same build folder, ``make`` of each stage key reported no change, and the record run was
made again from 02:20 to 03:34; its rows are in runs/signoff.csv. The checkout then moved to the release
commit 3fa0a48, which changes no stage input either, and ran one plain ``make signoff`` from 03:38:02 to 05:13:59
(exit 0). make found every stage up to date by the content of its inputs, so the release run's sign-off and project
checks judged the databases built by the ``make eco`` above. Beside it, the release bars and ``make views`` ran on
the same build. No stage was run by hand, and the ``make signoff`` process was not touched.

.. image:: release_1_4.png
   :width: 600

Flow
----

Checksums that the flow printed (first 20 hex digits of the database's sha1), with the stage times at 8 threads:

.. code-block:: text

   1_synth             98f3601f4797522ebd6e      54 s   41,271 logic cells, 6,369 flip-flops, 153 clock gates
   2_4_floorplan_pdn   ae3c89889dd181cd23a5      11 s   utilization 51.98% (project check)
   3_5_place_dp        cd60ed083c8684d85b32     798 s   slow setup +0.752 ns, fast +3.725 ns
   4_1_cts             4e22ab4a26130be674c0     373 s   slow setup +0.491 ns, hold +0.056 ns; fast hold +0.032 ns
   5_1_grt             063a1d6002f7d1ed0d95     362 s   overflow 0 (H 0, V 0), 4,773,556 um; slow setup +0.064 ns
   5_2_route           207a942c96af6bc1f583    3700 s   0 violations after 3 repair passes (65, 41, 0)
   6_1_fill            ff85529342fabe39a7c4      11 s

The ECO stage took 6,040 s in two rounds. Its report (``eco_report.txt``, "after" is round 2):

.. code-block:: text

   check  mode  corner       WNS       WNS        TNS        TNS  fails  fails
                         before     after     before      after before  after
   setup  func  slow      0.680     0.347      0.000      0.000      0      0
   setup  func  typ       3.672     3.655      0.000      0.000      0      0
   setup  func  fast      3.863     3.864      0.000      0.000      0      0
   setup  shift slow     17.130    16.087      0.000      0.000      0      0
   setup  shift typ      17.806    17.811      0.000      0.000      0      0
   setup  shift fast     18.192    18.199      0.000      0.000      0      0
   hold   func  slow      0.018     0.091      0.000      0.000      0      0
   hold   func  typ       0.016     0.054      0.000      0.000      0      0
   hold   func  fast     -0.001     0.022     -0.001      0.000      1      0
   hold   shift slow     -1.754     0.091   -504.892      0.000    617      0
   hold   shift typ      -1.172     0.054   -355.772      0.000    630      0
   hold   shift fast     -0.832     0.022   -266.440      0.000    634      0

Round 1 left two hold misses in shift mode at typical (-0.140 ns), six at fast (-0.137 ns) and one at slow
(-0.075 ns); round 2 repaired them, and the stage ended with 0 endpoints missing and 0 pins over a slew,
capacitance, fanout or clock slew limit.

Sign-off
--------

``make signoff`` of commit 3fa0a48, configuration signoff/rhodesite_vce.toml::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 128 s
   PASS  crossings    14 of 14 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  bench        18 of 18 items passed, 220 s
   PASS  grid         7 of 7 items passed, 232 s
   PASS  electrical   19 of 19 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  slack        42 of 42 items passed, 264 s
   PASS  corners      12 of 12 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  constrained  19 of 19 items passed, 510 s
   PASS  clocks       16 of 16 items passed, 511 s
   PASS  exceptions   3 of 3 items passed, 511 s
   PASS  sdc          23 of 23 items passed, 520 s
   PASS  gatesim      24 of 24 items passed, 1424 s
   PASS  power        6 of 6 items passed, 1474 s
   PASS  macros       19 of 19 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1700 s
   PASS  routing      6 of 6 items passed, 1753 s
   PASS  rtl          6 of 6 items passed, 1816 s
   PASS  ir           2 of 2 items passed, 1944 s
   PASS  lvs          13 of 13 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 4688 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 306 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rhodesite_vce: 31 passed; not applicable: frozen, rebuilt, levels

The lock item compared the locked files with their copies and passed. The record item compared the run's figures
with runs/signoff.csv, the record run's below, and each was equal. No item was turned off, and the pending list was
empty. Sign-off noted that the bench runs took 56 s in all, over the 40 s that its manual asks for, and that DRC,
which ran the kit's extra rules (4,688 s), checked no density.

The release bars on the same build (``signoff run signoff/rhodesite_vce.toml --release --out
build/signoff_release``, 03:38:44 to 04:21:00): SIGNOFF PASS rhodesite_vce, 31 passed, not applicable: frozen,
rebuilt, levels. With ``--release`` nothing may stand open and an extra bench does not count for coverage and
mutants; coverage by the main bench alone is 99.9% of lines and 99.7% of branches and the mutant draw 86.7%. Its
DRC left the kit's extra rules out, as sign-off does at a release of over 10,000 cells (its note says so); the
plain run ran them and passed.

Record run, ``signoff run signoff/rhodesite_vce.toml --record --out build/signoff_record2`` (2026-12-30, 02:20 to
03:34)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  crossings    14 of 14 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  bench        18 of 18 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  grid         7 of 7 items passed, 169 s
   PASS  electrical   19 of 19 items passed, 169 s
   PASS  slack        42 of 42 items passed, 173 s
   PASS  corners      12 of 12 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  constrained  19 of 19 items passed, 302 s
   PASS  clocks       16 of 16 items passed, 302 s
   PASS  exceptions   3 of 3 items passed, 302 s
   PASS  sdc          23 of 23 items passed, 303 s
   PASS  macros       19 of 19 items passed, 797 s
   PASS  power        6 of 6 items passed, 802 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 992 s
   PASS  rtl          6 of 6 items passed, 1101 s
   PASS  routing      6 of 6 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  lvs          13 of 13 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 4197 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 288 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rhodesite_vce: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures (runs/signoff.csv): setup +0.347 ns (func slow), hold +0.022 ns, power 8.18 mW, wire length 3,778,980 um,
cell area 924,000 um2, 30,684 timed endpoints, 22 exceptions covering 296 endpoints. Sign-off noted that the bench
runs took more than the 40 s that its manual asks for, that DRC checked no density, and that the mutants item set
aside two mutants by rule (RAM idle pins, unused reads or order of words, or scan mode) and redrew them. The four
surviving mutants are release 1.3's: frame_io's issuing flag and the sine table's port A index without reset, the
phase generator's increment bit 0 and work store data bit 30. The first record run on 2026-12-29 had given the same
figures and items.

Project checks
--------------

``make checks`` at the end of the release run's ``make signoff``: 15 passed, 0 failed, with the run's parasitics and
IR report (excerpts in runs/release_1_4_hold_buffers.txt and runs/release_1_4_idle_power.txt). Earlier, on the
first record run (2026-12-29), the checks had given 14 passed, 1 failed: the idle power check stopped in its
Verilator build, because the bench now instantiates a store wrapper beside the design and seeds it in a process
that starts with a delay. It was mended in commit 6052fb0.

- Idle power: ``idle standard-cell power 1.620 mW is 13.6% of loop-pass 11.938 mW (limit 15%)``.

- Scan flush and four-state reset: pass; 8 chains of 795 and 796 registers, 6,367 scan flops, 2 lockup latches.
- Skew and insertion, slow: core_clk 2.013 to 2.381 ns (skew 0.368, late 2.505), conv_clk 1.672 to 2.090 ns
  (0.418, late 2.199), host_clk 1.420 to 1.670 ns (0.250, late 1.759), scan_clk 1.871 to 2.288 ns (0.418, late
  2.408); typical skew at most 0.263 ns and fast at most 0.182 ns.
- Utilization at the floorplan 51.98%; 56.19% of the core with the final cells and macros.
- Spare reach: no spare gate or tie used; every one of 6,522 registers within 92.0 um of a cluster, and within
  92.0 um of a cluster with a free gate of each kind; 16 metal revision ties in 8 pairs.
- Decap 1,439.04 pF (38,424 sg13g2_decap_8, 4,189 sg13g2_decap_4, 518,418 um2), none in the 10 macro pin bands.
- Current density and TopMetal2 spacing (0 TopMetal2 shapes): pass.

Hold buffers by class, from the release run::

   hold_buffers: crossings        0        0.0    0.00%
   hold_buffers: macro pins    1038    16950.1    1.83%
   hold_buffers: scan            90     1469.7    0.16%
   hold_buffers: other          400     6531.8    0.71%
   hold_buffers: total         1528    24951.6    2.70% (limit under 8%)
   hold_buffers: on paths from input ports crossings 0, macro pins 0, scan 26, other 320
   hold_buffers: other mostly at u_host_if.u_input_fifo.memory/D 138, ring_adc0_a_wdata/D 82, ring_adc1_a_wdata/D 80, port m_axis_tdata 33

A buffer is a crossing only where a path through it runs from a register of one clock to a register of another.
The check traces the timing graph of the functional constraints from each hold buffer back to its launch points and
forward to its capture points. Buffers that serve paths from input ports count in their own class (macro pins,
scan or other) and their number is given apart. The 138 buffers at ``u_host_if.u_input_fifo.memory/D`` (141 on
release 1.3's layout, counted there as crossings) count as other, since they fix the input hold of s_axis_tdata
and s_axis_tlast in host_clk. No hold buffer on this layout serves a clock-to-clock path. The check's self-test on this database
(``checks/run_timing_checks.sh selftest``, PASS) fails the check with a buffer ahead of every flop, and classes six
buffers that it places: ahead of an input FIFO word (a port path, other), of the parser's input word and of the
mute synchronizer's first stage (crossings), of the register after that synchronizer (other), of a converter
offset register (crossing), and of a converter register that it feeds from a core register, a crossing that no
listed entry names, which the check reports and fails on.

Views
-----

``make views NUM_CORES=4 SIGNOFF_OUT=build/signoff_release`` of commit 3fa0a48 on the same build (04:41 to 04:45;
the same result at commit 307f6fe with the first record run's report): the abstract, netlists,
parasitics and constraints, and the timing models of both modes at slow, typical and fast, each in a session of its
own; pin_order PASS (the integration tables, named release_1_4, agree with this database); views_readback FAIL::

   views_readback: timing slow shift: 352 port paths compared, largest difference +0.0299 ns at s_axis_tready hold
   views_readback: timing typ shift: 352 port paths compared, largest difference +0.0156 ns at s_axis_tready hold
   views_readback: timing fast shift: 352 port paths compared, largest difference +0.0097 ns at s_axis_tready hold
   views_readback: fault: the slow shift model's s_axis_tready hold slack is +0.0299 ns off the netlist's
   views_readback: FAIL

Diagnosis: in shift mode scan_mode passes core_rst_n straight through the reset bypass multiplexer of
``u_clock_reset.u_core_host_reset`` to the NAND gate that holds s_axis_tready low while the core is in reset, so
the shift model gains a combinational arc from core_rst_n to s_axis_tready (release 1.3 had none: s_axis_tready came
from a register). OpenSTA's write_timing_model gives that arc one table per edge, and its fall delay at the port's
load (2.721 ns) is that of the late analysis, where the slews at the multiplexer and the NAND output (0.068 and
0.201 ns) are those of their slowest inputs. The netlist's early analysis of the same cells takes the faster slews
(0.051 and 0.155 ns) and gives 2.691 ns. The model is therefore 29.9 ps optimistic for hold at that port in shift mode
at the slow corner, against the read-back's 20 ps rule; the hold slack there is +2.69 ns. The integration notes say
how to time the port. No change to the views' writing was made in this run.

Tests of the mends
------------------

Each mend has a test in the main bench that fails on a copy of the RTL with the mend undone and passes on the RTL.
The sign-off configuration lists the five copies as faults, with three faults of earlier releases, and the
release run's faults item passed 8 of 8: the bench caught every one.

.. list-table::
   :header-rows: 1

   * - Fault (tests/faults)
     - What the copy does
     - Bench run that catches it
   * - skipped_frame_adds
     - a head after a skipped frame adds onto the head before
     - shock: frame 2 skipped in frame 1's pass, frame 3's head must equal frame 1's
   * - stale_drive_power
     - a run's first judgement is made on the run before's drive power
     - abort: first judgement after a stop and start, after ABORT_CLEAR at ABORT_FRAMES 2, after a restart from zero
       drive, and after a stop and start inside a synthesis load
   * - drive_ready_after_break
     - a head that runs on after a break sets status_drive_ready
     - tables and reset_alone, and a monitor in every run (status_drive_ready high while status_running is low)
   * - store_request_reset
     - the request registers of a single-port store clear at once in a core reset
     - every run: a store wrapper beside the design whose request pins may change only at an A_CLK edge
   * - tready_in_core_reset
     - s_axis_tready follows the input FIFO's write_ready alone
     - every run: s_axis_tready low at each host_clk edge while core_rst_n is low; reset_packet: eight core resets
       0.4 to 17.9 ns after a host_clk edge into streaming table writes
   * - conv_reset_restarts_loop, abort_req_counted, power_limits_first_judgement
     - faults of releases 1.3 and 1.3.1 (loop start at a converter reset's end, abort_req counted like a power limit,
       power limits judged at a run's first judgement)
     - reset_alone and abort

Unit syntheses
--------------

``flow/unit_timing.sh`` at 8.695 ns with CLOCKS=clk, --ignore-assertions and every file of rtl/ at commit 8883f86,
each in a folder of its own under the build cache, gave the mac_array description's size table: unit_mac_1_4
(mac_array, 21,895 cells with 3,778 ties, 2,821 flip-flops, +1.908 ns), unit_macks_1_4 (the same with the
Kogge-Stone carry map, 22,370 cells, +1.908 ns), unit_lane_1_4 (mac_lane, 16,760 cells with 1,767 ties, 1,802
flip-flops, +1.631 ns) and unit_dot_1_4 (dot_product, 2,266 cells with 103 ties, 96 flip-flops, +1.699 ns). The
table had kept figures of an earlier RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (run release_1_3_1)
     - Release 1.4 (run release_1_4)
   * - Setup, slow func
     - +0.078 ns
     - +0.347 ns
   * - Hold, worst corner and mode
     - +0.014 ns (fast)
     - +0.022 ns (fast)
   * - Logic cells, flip-flops
     - 41,340 and 6,369 (release 1.3's layout)
     - 41,271 and 6,369
   * - Cell area (sign-off)
     - 929,539 um2
     - 924,000 um2
   * - Power, typical, workload
     - 8.30 mW
     - 8.18 mW
   * - IR drop, worst rail
     - 0.44 mV (0.037%)
     - 0.39 mV (0.032%)
   * - Skew, slow, worst domain
     - 0.455 ns (scan_clk)
     - 0.418 ns (conv_clk and scan_clk)
   * - core_clk insertion, slow
     - 2.576 ns
     - 2.505 ns
   * - Hold buffers
     - 1,621, 2.85%; crossings 153 (port hold at the input FIFO counted there)
     - 1,528, 2.70%; crossings 0
   * - Idle power
     - 13.2%
     - 13.6%
   * - Spare reach
     - 93.8 um
     - 92.0 um
   * - Faults caught
     - 3 of 3 (ECO configuration)
     - 8 of 8
   * - Views read-back
     - PASS (largest 14.6 ps, scan_out[6] hold, slow shift)
     - FAIL (29.9 ps, s_axis_tready hold, slow shift)

Weaknesses
----------

- The release run judged databases built by ``make eco`` of commit e379757 in the same build folder, not a rebuild
  from the release commit; the stages read no file that differs between the two commits (their keys are equal).
- ``make views`` fails its read-back at s_axis_tready hold in the slow shift model (29.9 ps against 20 ps).
- The bench runs take 46 to 62 s together against the 40 s that the sign-off manual asks for; 56 s in the release
  run, with the release bars beside it.
- The store request test watches a wrapper that the bench places beside the design, not the six stores inside it.
- The mutant draw sits at the bar (26 of 30); the four survivors are release 1.3's.
- The ``duplicates`` scan of the changes since release 1.3.1 finds repeated lines: sequence set-ups in the main
  bench (lines 2301 to 2310 and 3437 to 3445, and 13 more runs), the backward and forward traces of
  ``checks/hold_buffers.tcl``, and the proof's golden store wrappers, which mirror sram_1p's request registers as
  the proof means them to.
- Carried from release 1.3 (runs/release_1_3.rst): the pass gate's zero_needed term caught only by an assertion, the
  R40 proofs joined by argued steps, the simulated decap estimate and temporary decap rows, and the tie supplies
  connected only at the ECO stage's end.
