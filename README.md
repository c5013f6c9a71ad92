# Rhodesite-VCE

Rhodesite-VCE is the closed-loop shaker control engine of a vibration test controller, on IHP SG13G2 at 115 MHz.
It closes random, sine and shock loops for two shakers and two control accelerometers. Every hop of 256 samples it
windows and transforms the newest 512-sample frame of both channels, updates the averaged auto and cross spectra and
the drive spectrum through each line's inverse 2x2 frequency response, synthesizes the next drive frame and
overlap-adds it into the DAC ring. The block is one flat level, `rhodesite_vce`, with about 40,000 logic cells and ten
SRAM macros, four asynchronous clocks and two modes (`func`, `shift`).

Release 1.4 (IDENT 0x52560200) is the RTL of release 1.3.1 with metal revision 0x01's change taken into the base
RTL and five design faults mended. Its layout is built with an antenna diode at every signal input of the ten
memory macros that no tie cell holds from as near (their clock pins aside), and at every gate that a macro output
drives. After the ECO stage, the antenna stage runs a strict copy of the kit's antenna deck on the GDS, puts a diode
beside each gate that it or OpenROAD's check_antennas flags and beside the other gates on those nets, reroutes them
and checks again. That layout, run antenna_1_4c ([runs/antenna_1_4c.rst](runs/antenna_1_4c.rst)), passes sign-off
(SIGNOFF PASS, 30 passed, in the record run that wrote runs/signoff.csv) and all 17 project checks, the strict
antenna check among them. The layout of release 1.4's earlier sign-off run, release_1_4 (commit 3fa0a48,
[runs/release_1_4.rst](runs/release_1_4.rst)), breaks the kit's antenna limit at two macro address inputs, which the
sign-off command does not measure.

![run antenna_1_4c layout](runs/antenna_1_4c.png)

## Targets and results

Release 1.3.1's figures are from run release_1_3_1, one plain `make signoff` of commit bf5f314 in a clean checkout,
and release 1.4's from run antenna_1_4c, the record run of the layout after the antenna stage (how it was run:
[runs/antenna_1_4c.rst](runs/antenna_1_4c.rst)). Rows are judged by `signoff run` unless they name a project check.

| Target | Limit | Release 1.3.1 (run release_1_3_1) | Release 1.4 (run antenna_1_4c) |
|---|---|---|---|
| One `make signoff` that passes | SIGNOFF PASS, lock and record judged | SIGNOFF PASS, 32 passed; `--release` passed | SIGNOFF PASS, 31 passed, record 20 of 20, in one plain `make signoff` of commit 2719107 (and 30 passed in the record run before it); project checks 17 of 17 |
| Loop latency | 28,000 core cycles | 20,742 cycles | 20,742 cycles |
| Butterfly read to write-back | 9 cycles | 7 and 9 cycles, assertion on every butterfly | 7 and 9 cycles, assertion on every butterfly |
| Testbench, gate-level simulation | every run passes | bench 18 of 18 items, gatesim 24 of 24, faults 3 of 3 | bench 18 of 18 items, gatesim 24 of 24, faults 8 of 8 |
| Coverage, mutants | 90% lines and branches; 85% of mutants | 99.9% lines and 99.7% branches; 86.7% of mutants (26 of 30), 100% of control mutants, all by the main bench | 99.9% lines and 99.7% branches; 86.7% of mutants (26 of 30, 1.7 points over the bar), 100% of control mutants (20 of 20), all by the main bench |
| Setup | 0 ns | +0.078 ns at slow; +3.526 ns typical, +3.729 ns fast (ECO report) | +0.422 ns at slow; +3.680 ns typical, +3.860 ns fast (ECO report) |
| Hold, both modes | 0 ns | +0.014 ns at fast; +0.133 ns slow, +0.085 ns typical (ECO report) | +0.016 ns at fast, the worst of every corner and mode; +0.113 ns slow, +0.064 ns typical (ECO report) |
| Slew, capacitance, fanout, clock slew | Liberty limits, fanout 8, 150 ps | 0 pins over (electrical and clocks items passed) | 0 pins over (electrical and clocks items passed) |
| Skew (project check) | 0.6 ns per domain, every corner, both modes | slow: core_clk 0.406, conv_clk 0.342, host_clk 0.292, scan_clk 0.455 ns; typical at most 0.317 ns; fast at most 0.235 ns | slow: core_clk 0.392, conv_clk 0.352, host_clk 0.246, scan_clk 0.392 ns; typical at most 0.266 ns; fast at most 0.199 ns |
| Insertion delay (project check) | 3.0 ns core_clk; 2.7 ns the others | slow: core_clk 2.576, conv_clk 2.088, host_clk 1.754, scan_clk 2.452 ns | slow: core_clk 2.504, conv_clk 2.150, host_clk 1.740, scan_clk 2.399 ns |
| Hold buffers by class (project check) | under 8% of cell area, by class: crossings, macro pins, scan, other | 2.85%, 1,621 buffers, with port-hold buffers at the input FIFO counted as crossings (0.27%) | 2.65%, 1,517 buffers: crossings 0 (0.00%), macro pins 1,011 (1.76%), scan 93 (0.16%), other 413 (0.72%); of these, 25 scan and 331 other buffers are on paths from input ports |
| Utilization at the floorplan (project check) | 52%, 0.5 points under allowed | 51.98% | 51.98% (56.53% at the end) |
| Idle power (project check) | 15% of loop-pass power | 13.2% (1.603 against 12.190 mW) | 13.6% (1.618 against 11.941 mW, decap leakage included) |
| Spare reach (project check) | every register within 110 um of a cluster; 8 tie pairs side by side | 93.8 um at most; 16 ties in 8 pairs; 3 spare gates used | 92.0 um at most over 6,522 registers; 16 ties in 8 pairs; no spare gate used |
| Decap (project check) | 1,439 pF, none beside the pin rows | 1,439.02 pF | 1,439.02 pF in 38,403 sg13g2_decap_8 and 4,230 sg13g2_decap_4 (518,448 um2), none in the pin bands |
| Static IR drop, grid, current density | 3% per rail; every supply pin on its net; LEF DC limits | 0.037% (0.44 mV); grid and current density passed | 0.032% (0.39 mV) on the worst rail; grid and current density passed |
| DRC, LVS, routing, antenna, placement | clean | DRC with the kit's extra rules passed (density not checked); LVS, routing, antenna and placement passed | DRC with the kit's extra rules passed (density not checked); LVS, routing, antenna and placement passed |
| Strict antenna (project check) | no marker of the kit's antenna deck made strict, on the GDS with the macros | not run | no marker (the ECO layout had 28 markers on three gates, worst 527.4; one round of 17 diodes in the antenna stage cleared them) |
| Scan flush, four-state reset (project checks) | every chain in order; no unknown control output | pass, 8 chains of 795 and 796 registers | pass, 8 chains of 795 and 796 registers (6,367 scan flops) |
| Cells | about 33,000 planned, 66,000 ceiling | release 1.3's: 41,340 logic cells, 6,369 flip-flops | 41,271 logic cells, 6,369 flip-flops, 2,384 spare cells, 2,507 antenna diodes; 936,290 um2 of cells |
| Power at the workload's activity | reported | 8.30 mW typical | 8.18 mW typical |

## What changed from release 1.3.1

IDENT reads 0x52560200: a new layout raises the base revision to 0x02 and starts again at metal revision 0x00. The
interface description gives what each revision does (sections Registers and Abort).

- abort_req stops the loop at the first judgement after it has been seen high, as metal revision 0x01 did, now in
  the base RTL.
- A head after a skipped frame overwrites its slots. The tail of the frame before the skipped one can complete after
  the skip, and a head then added onto a head of 512 samples before. The sequencer now marks a frame skipped since
  the last window load and the next head overwrites.
- The drive power limit holds only on a drive power summed by a synthesis load of the running loop, so a run's
  first judgement is never made on the run before's sum, and a restart from zero drive no longer aborts again at
  once.
- status_drive_ready no longer rises from a head that runs on after a stop or converter reset.
- The request registers at the A_MEN, A_WEN and A_REN pins of the single-port stores clear at the next clock edge
  in a core reset, not at once, so a core reset never changes them inside the macro's setup and hold window and
  the tables keep their contents.
- s_axis_tready is low from the fall of core_rst_n, through a reset synchronizer in the host domain that the core
  reset clears at once, so no word is taken while the core is in reset.
- The hold-buffer check classes a buffer as a crossing only where it serves a path from one clock to another.
  Buffers on paths from input ports are never crossings: those at data pins count as other (320 on the layout of run release_1_4,
  138 of them at the input FIFO's words, which release 1.3's report counted as crossings) and those at scan pins
  as scan (26), and the report gives their number apart.

- Ahead of global routing, and again after each ECO repair, `flow/scripts/macro_diodes.tcl` puts an
  sg13g2_antennanp in front of each signal input of the memory macros (a tied input whose tie cell stands within
  a diode's reach, and the clock pins, excepted) and beside each gate that a macro output drives.
  `checks/antenna_strict.py` runs the kit's antenna deck, made strict, on the GDS. The antenna stage
  (`flow/scripts/antenna_eco.sh` and `antenna_eco.tcl`) runs that check on the ECO stage's GDS, puts a diode
  beside each gate under a marker, each pin that check_antennas flags and the other gates on those nets, reroutes
  those nets and checks again, up to three rounds of diodes.

The main bench gained a test for each mend, and the sign-off configuration lists eight faults, each an RTL copy
with one mend undone or a fault of an earlier release, all caught by the bench.

The metal-only ECO of release 1.3.1 is no longer built. Its patches and configuration in `eco/`, the patch stage's
scripts `flow/scripts/metal_eco.sh`, `metal_eco_apply.tcl`, `metal_eco_derive.tcl`, `metal_eco_timing.tcl`,
`def_net_changes.py` and `eco_config.py`, the mask comparison `checks/gds_masks.py` and the faults
`tests/faults/eco_*.patch` stay in the tree, outside the build and CI. They run at commit bf5f314, where
`make signoff` rebuilds release 1.3 and applies metal revision 0x01.

## Use

`make ci` is the test that CI runs (`.ci/run`). It runs sign-off's lock, design, bench, coverage and mutants items
and the flow through detailed placement, `make early` and `make check-floorplan`. It ends with `N passed, N failed`.

`make signoff` builds the level from the sources to the GDS of the antenna stage, runs `signoff run signoff/rhodesite_vce.toml`
with the strict antenna check beside it, and then `make checks`. A stage runs again only when the content of its inputs changes. `SIGNOFF_ARGS=--record`
writes the run's figures to `runs/signoff.csv` in place of comparing them.

| Target | Stage |
|---|---|
| `synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow to the GDS |
| `eco` | repair of slew, capacitance, fanout and setup at slow and of hold in both modes, timed on extracted parasitics at every corner, up to `ECO_ROUNDS` rounds, failing on any miss left (`ECO_RESUME=roundN` restarts at a round) |
| `antenna` | the strict antenna check on the ECO stage's GDS, and diodes beside the flagged gates and the other gates on their nets with those nets rerouted, round by round until the check and check_antennas flag nothing, failing after three rounds of diodes |
| `eco-selftest` | the repair round failing on a spoiled input |
| `views` | hand-off views of both modes in `build/views`, with the pin order checked against the integration notes and every view read back |
| `checks` | the project checks below |

Unit benches are in `tests/unit/*/run.sh` and the store wrapper's proof in `tests/equiv/run.sh`.
`python3 tests/gen_cases.py` writes the cases in `tests/cases` from the reference model in `model/`. The shift
clocking bench (`tests/bench/shift_clock_tb.sv`) is an extra bench, so it counts for coverage and mutants but not at
a release.

The documents are in `doc/`: the specification with the floorplan, clocking and main sizes, the interface, one
description per unit, the integration notes and the design review. `runs/index.rst` lists the runs.

## Tools

The build needs Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog 13, Python 3 with NumPy, KLayout, SymbiYosys with Z3 for the
proofs, ngspice for the decap capacitance deck, and the `signoff` command, which is the project's sign-off.

## Own checks

They cover what sign-off does not measure. Each prints PASS or FAIL, exits non-zero on a miss, and has a self-test
on a bad input.

| Check | Script | What it judges |
|---|---|---|
| scan flush | `checks/scan_flush.py` | every chain shifts in order (Icarus) |
| four-state reset | `checks/reset_x.py` | no control output unknown after reset (Icarus) |
| skew, insertion | `checks/clock_tree.tcl` | per domain, mode and corner |
| hold buffers | `checks/hold_buffers.tcl` | area against 8%, by class: a crossing where the buffer serves a path from one clock to another, else macro pins, scan or other; paths from input ports count as other and are given apart |
| utilization | `checks/utilization.tcl` | 51.5% to 52% at the floorplan |
| idle power | `checks/idle_power.py` | idle against pass window |
| current density | `checks/current_density.py` | against the LEF's DC limits |
| TopMetal2 | `checks/topmetal2.py` | TM2.a, TM2.b and TM2.bR |
| spare reach | `checks/spare_reach.tcl` | every register within 110 um of a cluster and tie pairs side by side, and it lists the spare gates used and, per gate kind, the registers over 110 um from a cluster with a free gate of that kind (reported, not judged) |
| decap | `checks/decap.tcl` | 1,439 pF, none beside the pin rows |
| strict antenna | `checks/antenna_strict.py` | no marker of a copy of the kit's antenna deck, written at run time, in which a driver or diode protects a gate only from the metal layer that joins it; run on the GDS, with the metal and gates inside the macros (15 to 19 minutes) |

No constraint sets a clock-path transition limit, so sign-off's clocks item alone judges clock slew.

## Status

Closed: the RTL, model, testbench, constraints of both modes and the flow to the GDS with scan, clock trees, the
ECO provisions, antenna diodes at the macros and at the gates that the strict antenna check flags, and the hand-off
views. `signoff/pending` is empty. The layout of run antenna_1_4c passes sign-off in its record run and in one plain
`make signoff` of commit 2719107 on the same build (SIGNOFF PASS, 31 passed, record 20 of 20), and all 17 project
checks in both. The logic is about 25% over the planned 33,000 cells, mostly in the MAC lane, within the 66,000
ceiling.

Open:
- The strict antenna check does not apply the 220 allowance: any marker fails it. The antenna stage maps a marker
  to the cell's signal inputs within 1 um of it, since a gate can lie nearer another pin's shape than its own; it
  errs towards extra diodes (run antenna_1_4c: a scan enable branch of eight flops got diodes for one flagged flop).
- The macro diodes stand up to about 70 um from their pins, behind the pin registers and ties that fill the rows in
  front of the pins; 796 of the 3,270 protected pins on run antenna_1_4b's ECO layout had their net's diode
  farther than the diode step's reach. The strict check, not the distance, is the measure, and it passes.
- `make views` fails its read-back at one figure: the slow shift model's s_axis_tready hold is 29.0 ps optimistic
  against the netlist on the layout of run antenna_1_4c (29.9 ps on run release_1_4's), over the 20 ps rule. s_axis_tready now has a combinational arc from core_rst_n in shift mode,
  and OpenSTA writes one delay table for it, from the late analysis. The hold slack there is +2.69 ns; the
  integration notes say how to time that port (section Views).
- The bench runs take 46 to 62 s together against the 40 s that the sign-off manual asks for (56 s in run
  release_1_4's sign-off, with the release bars beside it).
- The mend of the store request pins is tested on a store wrapper that the bench places beside the design, with the
  design's core reset and a request at every edge, not on the six stores inside the design, whose pins the bench
  does not watch.
- A fall of core_rst_n inside the setup and hold window of a host_clk edge at which s_axis_tvalid is high leaves it
  free whether that word is taken (interface, Resets).
- The mutant draw sits at the bar (26 of 30), and any RTL change may move it.

Carried from earlier releases (Weaknesses of each run record):
- The pass gate's zero_needed term is caught only by an assertion, which the mutants check strips ([1.3](runs/release_1_3.rst)).
- The proofs of finding R40 are module proofs joined by argued steps (1.3).
- The decap per cell is a simulated estimate, and some areas keep 12 to 17% free rows (1.3).
- The decap step adds temporary rows, because insert_decap counts rows from the core's edge (1.3).
- The tie supply pins are connected only at the ECO stage's end, which CI does not reach (1.3).
- `checks/decap.tcl` keeps its own copy of the flow's row search (1.3).
- The always-on enable gates are checked only by assertions inside their modules ([1.2](runs/release_1_2.rst)).
- `estimate_parasitics -placement` leaves new nets without wire in the same session (1.2).
- The butterfly's write-back sits at the 9-cycle limit (1.2).
- The clock stage's 0.18 ns routing margin is fitted to a few runs of one floorplan (1.2).
- The ECO stage's hold steps can reroute a clock net ([1.1](runs/release_1_1.rst)).
- 56 ring registers serve more than one macro, up to 1.2 mm from a pin ([1.0](runs/release_1_0.rst)).
- The kit's TM2.bR deck misses a case that the project check finds (1.0).
- Verilator 5.046 faults are worked around in the idle power check (1.0).
