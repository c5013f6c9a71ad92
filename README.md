# Rhodesite-VCE

Rhodesite-VCE is the closed-loop shaker control engine of a vibration test controller, on IHP SG13G2 at 115 MHz.
It closes random, sine and shock loops for two shakers and two control accelerometers. Every hop of 256 samples it
windows and transforms the newest 512-sample frame of both channels, updates the averaged auto and cross spectra and
the drive spectrum through each line's inverse 2x2 frequency response, synthesizes the next drive frame and
overlap-adds it into the DAC ring. The block is one flat level, `rhodesite_vce`, with about 40,000 logic cells and ten
SRAM macros, four asynchronous clocks and two modes (`func`, `shift`).

**Release 1.0 is commit 28299cb.** It was built once from a fresh clone with `make signoff`
([runs/release_1_0.rst](runs/release_1_0.rst)).

![Release 1.0 layout](runs/release_1_0.png)

Run rc_1_1 gives **SIGNOFF PASS** (28 checks passed; lock, record and four others not applicable) on its layout
after the fourth round of its ECO stage ([runs/clock_eco_runs.rst](runs/clock_eco_runs.rst)). It is no single
`make signoff` of one commit: it was built in a fresh clone of commit 12aec1b and its ECO stage was resumed by hand
at rounds 2, 3 and 4 with later commits (last 056c506). Two project checks still fail on it: skew and insertion
(core_clk skew 1.296 ns and insertion 3.189 ns at the slow corner, limits 0.6 and 3.0 ns) and idle power (27.8%
against 15%). Both stand in `signoff/pending` with their cause. Release 1.0 itself is not signed off: its run gave
SIGNOFF FAIL with 23 checks passed, with setup, hold in shift mode, clock slew and electrical items open, and its
idle power, measured after the run, is 31.1%.

![rc_1_1 layout](runs/rc_1_1.png)

Run rc_1_3 is one `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone of commit b471366, with no step
run by hand ([runs/clean_runs.rst](runs/clean_runs.rst)). It gives **SIGNOFF FAIL** with 27 checks passed and only
slack failed: one setup endpoint at -0.160 ns at the slow corner (`table_grant` to a mac_array store's read enable),
which the ECO stage's three rounds moved but did not close. Hold, clock slew, electrical, DRC and LVS pass; the
project checks give 8 passed and 5 failed (skew and insertion, idle power 27.5%). The path ran through gates at up
to 2.3 ns of slew, which the placement repair had left under the Liberty limit of 2.5 ns; commit 1330305 holds
slews to 1.0 ns there (trial pl1: setup on global-route parasitics from -0.041 to +0.087 ns).

Run rc_1_4, one `make signoff NUM_CORES=6 SIGNOFF_ARGS=--record` of commit 3d3bd1f (the clock stage of trials
ct7 to ct9), closed setup (+0.066 ns) and hold in both modes in its ECO stage, and gives **SIGNOFF FAIL** with 27 checks
passed and only electrical failed: one register output at 300.8 fF against 300 fF, which every ECO session's
timer had passed within its comparison tolerance. Commit 19f5eda makes the ECO stage find and buffer such pins.
Its project checks (`make checks` in the clone, run while sign-off's DRC ran) give 6 passed and 7 failed: conv_clk
now meets insertion (2.613 ns) and skew, idle power is 26.2%, and core_clk skew is 1.422 ns at slow and 0.665 ns
at fast.

## Targets and results

The release column gives the release run (commit 28299cb, fresh clone, `make signoff`). The rc_1_1 column gives
the best layout since: run rc_1_1, built in a fresh clone of commit 12aec1b with its ECO stage resumed by hand at
rounds 2, 3 and 4 with later commits (last 056c506), as [runs/clock_eco_runs.rst](runs/clock_eco_runs.rst) lists.
The rc_1_3 column gives one `make signoff` of commit b471366 in a fresh clone
([runs/clean_runs.rst](runs/clean_runs.rst)).
Rows are judged by `signoff run` unless they name a project check, which ran on the same layout with sign-off's
parasitics.

| Target | Limit | Release 1.0 | rc_1_1 | rc_1_3 | Status |
|---|---|---|---|---|---|
| Loop latency | 28,000 core cycles | 20,676 cycles | 20,676 cycles | same | met |
| Butterfly read to write-back | 9 cycles | 6 and 7 cycles, assertion on every butterfly | same | same | met |
| Testbench, gate-level simulation | every run passes | bench 18 of 18, gatesim 24 of 24 | same | same | met |
| Coverage, mutants | 90% lines and branches; 85% of mutants | 99.76%, 99.15%; 90% of mutants, 100% of control mutants | same | same | met |
| Setup | 0 ns | -0.365 ns at slow (10 endpoints) | +0.066 ns at slow; typical and fast met | -0.160 ns at slow (1 endpoint); typical and fast met | met on rc_1_1 |
| One `make signoff` that passes | rc_1_3 (commit b471366), rc_1_4 (commit 3d3bd1f) | rc_1_4: one capacitance pin at 300.8 fF against 300 fF |
| Hold, both modes | 0 ns | -0.010 ns functional fast; shift -0.257, -0.281, -0.273 ns | functional +0.045 ns at fast; shift +0.127, +0.056, +0.045 ns | functional +0.054 ns at fast; shift +0.157, +0.082, +0.046 ns | met on rc_1_1 |
| Port budgets at the pins | against = "pin" | timed in both modes at every corner | timed in both modes at every corner | timed in both modes at every corner | met on rc_1_1 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 46 slew, 7 capacitance, 1 fanout pins at slow | 0 pins (worst capacitance 298.7 fF against 300) | 0 pins (worst slew 2.498 ns against 2.507, capacitance 299.5 fF against 300) | met on rc_1_1 |
| Clock slew, port register spread | 150 ps; 0.5 ns core_clk, 0.6 ns host_clk, 1.2 ns scan_clk | 268 ps on 6 pins; 0.492, 0.599, 0.513 ns | 112.6 ps; 0.317, 0.357 and 1.056 ns | 104.2 ps; 0.256, 0.333 and 0.982 ns | met on rc_1_1 |
| Skew, insertion delay (project check) | 0.6 ns; 3.0 ns core_clk, 2.7 ns others | slow: core_clk 1.285 and 4.078 ns, scan_clk 1.285 and 3.842 ns | slow: core_clk 1.296 and 3.189 ns, conv_clk insertion 2.835 ns, scan_clk 1.422 and 3.070 ns; typical core_clk 0.835 ns; fast met | slow: core_clk 1.277 and 3.162 ns, conv_clk 0.802 and 2.906 ns, scan_clk 1.410 and 3.088 ns; typical core_clk 0.817 ns; fast met | open |
| Hold buffers (project check) | under 8% of cell area | 3.34% | 3.29% | 3.33% | met |
| Utilization at the floorplan (project check) | 52%, 0.5 points under allowed | 51.93% | 51.93% | 51.93% | met |
| Die area | 3.60 to 3.725 mm2 | 2,268.0 x 1,629.2 um, 3.695 mm2 | same | same | met |
| Idle power (project check) | 15% of loop-pass power | 31.1% (measured after the run, [excerpt](runs/idle_power_release.txt)) | 27.8% (5.141 against 18.486 mW) | 27.5% (4.515 against 16.398 mW) | open |
| Static IR drop, current density, TopMetal2 | 3% per rail; LEF DC limits; TM2.bR | 0.034%; 9.2% of the Metal1 limit; no TopMetal2 shape | 0.033%; pass; no TopMetal2 shape | 0.031%; pass; no TopMetal2 shape | met |
| Placement, antenna, DRC, LVS, routing | clean | clean (SRAMs as the kit's black boxes) | clean | clean | met |
| Scan flush, four-state reset (project checks) | every chain in order; no unknown control output | pass, 8 chains | pass, 8 chains | pass, 8 chains | met |
| Cells | about 33,000 planned, 66,000 ceiling | 40,245 logic cells, 6,261 flip-flops | same netlist | same netlist | above plan |

Run rc_1_2 (commit 001ac40 with the ECO rounds of cb9fd92) sizes the leaf clock buffers: sign-off power 11.86 mW
against 13.25 mW, idle power 27.5%, setup +0.022 ns and hold +0.031 ns, and one clock pin at 261 ps that its ECO
stage did not yet buffer (SIGNOFF FAIL, 25 passed).

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and the derivation of the main sizes.
- `doc/interface.rst`: ports, converter protocol, packets, registers, resets and ordering rules.
- `doc/units/*.rst`: the pipeline and exact arithmetic of each unit.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/index.rst`: the table of runs and their records.

## Tools

The build needs the tools installed on the chip machine: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog 13,
Python 3 with NumPy, KLayout, and the `signoff` command, which is the project's sign-off.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/rhodesite_vce.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed placement, `signoff run --early` on the placed database, and the floorplan and scan check, and ends with a
line `N passed, N failed`. `.ci/run` from a fresh clone of commit ccd801d, with only PATH in the environment
and an empty HOME, took 25 minutes here and ended with "4 passed, 0 failed" (12 minutes on commit 88076fb, before
the placement repair's slew margin, which makes its repair take about 9 minutes more). Later commits change
comments in `flow/config.mk` and the ECO stage, which CI does not run.

The level is built and judged with

    make signoff

which builds from the sources to the GDS (`make gds`), repairs the routed design (`make eco`), runs
`signoff run signoff/rhodesite_vce.toml --out build/signoff` and then the own checks (`make checks`). The stages are
`make synth`, `floorplan`, `place`, `cts`, `route`, `gds` and `eco`, and each runs again only when the content of
its inputs changes. The ECO stage extracts parasitics as sign-off does, times both modes at the slow, typical and
fast corners one session each, repairs slew, capacitance, fanout and setup at the slow corner and hold in both
modes (each hold session loads the slow corner beside its own as the setup guard), routes the changed nets,
extracts and times again, and repeats that round while misses remain, up to three rounds (`ECO_ROUNDS`). The setup
step also delays early port registers towards their domain's mean clock arrival and buffers register clock pins over
170 ps at the slow corner. `ECO_RESUME=roundN` starts a stopped stage at round N. The stage writes `eco_report.txt`
with the slack before and after. Release 1.0 was built with the ECO stage of its own commit,
which scaled the data derates in place of that guard. `make views` writes the
hand-off views of the repaired design to `build/views`: GDS, LEF abstract, Liberty timing models at the slow,
typical and fast corners (one OpenROAD session a corner), netlists with and without supply pins, SPEF, the
constraints of each mode and the pin order, then reads every view back and checks the pin order table in
`doc/integration.rst` against the database. `make early` and `make check-floorplan` judge the placed database; the
floorplan check also runs a self-test on a spoiled copy. Unit benches are in `tests/unit/*/run.sh`, the store
wrapper's equivalence proof in `tests/equiv/run.sh`. The testbench's cases in `tests/cases` are generated by
`python3 tests/gen_cases.py` from the reference model in `model/`.

The own checks cover what the sign-off command does not measure. Each prints a PASS or FAIL line, exits non-zero on
a miss or an error, and has a `--selftest` (or `selftest`) mode that builds a bad input and shows the check failing.

| Check | Script | What it judges |
|---|---|---|
| scan flush | `checks/scan_flush.py` | every chain traced and shifted in order on the routed netlist (Icarus) |
| four-state reset | `checks/reset_x.py` | no control output unknown after reset (Icarus, four-state) |
| skew, insertion | `checks/clock_tree.tcl` | per domain, mode and corner, one corner per session, on sign-off's parasitics |
| hold buffers | `checks/hold_buffers.tcl` | count and area by class against 8% of cell area |
| utilization | `checks/utilization.tcl` | cells entering placement and macros over the core, 51.5% to 52% |
| idle power | `checks/idle_power.py` | standard-cell power in the bench's idle and pass windows, branch by branch, from a netlist simulation |
| current density | `checks/current_density.py` | sign-off's IR currents against the technology LEF's DC limits |
| TopMetal2 | `checks/topmetal2.py` | TopMetal2 shapes and the TM2.a, TM2.b and TM2.bR rules |

No constraint sets a clock-path transition limit, so there is no own clock-pin slew check (sign-off's `clocks`
check judges clock slew).

## Status

Closed: RTL of every unit, the reference model, the testbench, constraints for both modes with port budgets at the
pins, and the whole flow from synthesis to GDS with scan chains, the clock trees, routing, an ECO stage that times
both modes at every corner, and the hand-off views with a generated pin order.

Open (the project checks' rows stand in `signoff/pending` with their figure and cause; figures from run rc_1_3,
the one `make signoff` of commit b471366):
- One `make signoff` that passes: rc_1_3 gave SIGNOFF FAIL on one setup endpoint (-0.160 ns), whose path ran
  through data slews of up to 2.3 ns, and rc_1_4 on one register output at 300.8 fF against 300 fF, which the ECO
  stage's timer passed. Commit 1330305 holds slews to 1.0 ns in the placement repair, and commit 19f5eda makes the
  ECO stage count and buffer such pins; no run of them has reached sign-off yet.
- Skew and insertion: at the slow corner core_clk skew 1.277 ns and insertion 3.162 ns (limits 0.6 and 3.0), conv_clk
  skew 0.802 ns and insertion 2.906 ns (limit 2.7), scan_clk skew 1.410 ns and insertion 3.088 ns; at typical
  core_clk skew 0.817 ns and scan_clk 0.842 ns; fast met. A few setup-limited registers stay early because the clock
  stage delays no register by more than its launch slack less 0.6 ns (the earliest, two fft_engine registers that
  read the work store, at 1.9 ns); the first to 99th percentile of the core_clk registers lies within 0.43 ns on
  trial ct9. Trials ct7 to ct11 (specification, clock structure) cut insertion by 0.10 to 0.15 ns per domain at
  placement.
- Idle power: 27.5% of loop-pass power on rc_1_3 (4.515 mW, 31.1% on the release). While the engine waits, the
  ungated core_clk branch takes 2.41 mW of it: 0.97 mW in its 212 registers and 1.43 mW in its tree, whose buffers
  are spread over the die and whose delay cells balance it against the gated branches. Trial ct9 reads 26.1% at
  placement; the rest needs fewer registers that run while the engine waits, in the RTL.
- The logic is 22% over the planned 33,000 cells, mostly in the MAC lane.

Attempts per missed target, each with its reason and figure:

| Target | Attempts | Best figure |
|---|---|---|
| Setup, slow | ECO stage of the third, fourth and fifth runs; launch-slack limit in the walk and ECO rounds (rc_1_1); slews held to 1.0 ns in the placement repair (trial pl1, commit 1330305, run rc_1_5) | +0.066 ns (rc_1_1); -0.160 ns in one `make signoff` (rc_1_3) |
| Hold, both modes | ECO stage with both modes (third run), slow corner as guard (rel_eco), rounds on extracted wires (rc_1_1) | see the targets table |
| Skew, insertion | root gates and root balancing (third run), tree under the ungated loads (fourth run), tree walk (release), gate and leaf buffers moved (rc_1_1), clock mux outputs buffered and the core root net's middle level taken out (trials ct8 and ct9, run rc_1_4), hold buffers taken off early registers (trial ct11) | 1.29 and 3.19 ns (rc_1_1); 1.20 and 3.06 ns at placement (ct11) |
| Clock slew | clock buffer split over fanout (rel_eco), leaf buffers moved (rc_1_1), clock pins buffered in the ECO stage (rc_1_1, round 3) | 112 ps (rc_1_1, round 3) |
| Idle power | RTL change with root gates at the mux and the lane gate (third run), gate buffers moved (rc_1_1), leaf buffers sized and subtrees delayed once (rc_1_2), ungated tree buffers sized and delay chains shared per net (trials ct7 to ct9, run rc_1_4) | 27.5% routed (rc_1_2, rc_1_3); 26.1% at placement (ct9) |

Weaknesses found on the way, not covered by a check:
- Until commit 1330305 the placement repair left data slews up to the Liberty limit (2.498 ns against 2.507 on
  rc_1_3), and 665 output pins over 1.0 ns after the clock stage. The paths through them moved most between the
  clock stage's estimate and the routed layout (table_grant to a store read enable: +1.16 ns estimated, -0.97 ns
  routed), and the ECO stage's setup repair moved the last of them between rounds (-0.146, -0.590 and -0.160 ns on
  rc_1_3). The fix has been judged at global route only (trial pl1).
- The full-range skew of each domain is held by a few setup-limited registers (six core_clk registers below 2.5 ns
  in trial ct11, against a first percentile of 2.76 ns); closing it needs their launch paths shortened in the RTL.
- The tree walk of the clock stage judges the trees on placement parasitics. On the release run the latest core
  register arrived at 3.79 ns by that estimate and at 5.21 ns on global-route parasitics.
- The ECO stage judges its repairs on estimated wires for the changed nets. On the release run setup read -0.019 ns
  there and -0.365 ns after routing, and shift hold +0.03 ns against -0.27 ns. Its rounds now repair the residue on
  extracted wires, but on rc_1_1 one macro address path that the hold repair read as met at +0.031 ns came back at
  -0.007 ns after two rounds; the cause was not traced.
- Run rc_1_1 is no single `make signoff`: its ECO stage stopped at the second round (EST-0104, fixed in aab3f0e) and
  was resumed by hand in its clone with later commits, as runs/clock_eco_runs.rst lists. Sign-off ran in the clone,
  outside the project folder, so the lock item was not applicable, and `--record` leaves the record item not
  applicable too.
- The walk's launch-slack limit keeps setup-critical registers early, so the skew range of the project check rises
  with it. It trades a project check for a sign-off item.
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
  by proofs, which `tests/cases/mutant_proofs/run.sh --selftest` shows failing on spoiled copies, and mutant 29 by
  reading (bit 30 of work_rdata is read by no unit).
- The release clone stood outside the project folder, so sign-off could not compare the locked limits there
  (lock: not applicable). The limits in the release commit are the lock copy.
