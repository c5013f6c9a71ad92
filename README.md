# Rhodesite-VCE

Rhodesite-VCE is the closed-loop shaker control engine of a vibration test controller, on IHP SG13G2 at 115 MHz.
It closes random, sine and shock loops for two shakers and two control accelerometers. Every hop of 256 samples it
windows and transforms the newest 512-sample frame of both channels, updates the averaged auto and cross spectra and
the drive spectrum through each line's inverse 2x2 frequency response, synthesizes the next drive frame and
overlap-adds it into the DAC ring. The block is one flat level, `rhodesite_vce`, with about 40,000 logic cells and ten
SRAM macros, four asynchronous clocks and two modes (`func`, `shift`).

**Run rc_1_6 gives SIGNOFF PASS from one `make signoff`.** It is one `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` in a fresh clone of commit 222ce04, with no step run by hand: synthesis to GDS in 79 minutes,
the ECO stage in two rounds, and `signoff run` with 28 checks passed (lock, frozen, rebuilt, levels, faults and
record not applicable in the clone) ([runs/clean_runs.rst](runs/clean_runs.rst)). Setup is +0.190 ns at the slow
corner and hold +0.037 ns at the fast corner in both modes; DRC and LVS are clean. Two targets that the sign-off
command does not measure still miss, as project checks: skew and insertion delay (core_clk skew 1.457 ns and
insertion 3.427 ns at the slow corner, limits 0.6 and 3.0 ns) and idle power (25.9% against 15%). `make signoff`
therefore exits with a failure after its `SIGNOFF PASS` line. Both misses stand in `signoff/pending` with their cause.

![rc_1_6 layout](runs/rc_1_6.png)

Release 1.0 is commit 28299cb, built once from a fresh clone with `make signoff`
([runs/release_1_0.rst](runs/release_1_0.rst)); it gave SIGNOFF FAIL with 23 checks passed. Run rc_1_1 passed
sign-off only with its ECO stage resumed by hand ([runs/clock_eco_runs.rst](runs/clock_eco_runs.rst)). Runs rc_1_3
and rc_1_4, single commands like rc_1_6, failed on one setup endpoint (-0.160 ns) and on one register output at
300.8 fF against 300 fF; commits 1330305 (data slews held to 1.0 ns in the placement repair) and 19f5eda (the ECO
stage counts and buffers such pins) fixed those causes, and rc_1_6 carries both.

Run rc_1_7, one `make signoff NUM_CORES=6 SIGNOFF_ARGS=--record` in a fresh clone of commit f476635, also gives
**SIGNOFF PASS** (28 passed). That commit changes the clock stage: a trunk buffer every 500 um, a tree buffer
distance of 400 um, and the ungated core_clk loads on three buffers, so that the delay which balances them sits at one
root (trials t1 and t2, specification, clock structure). Against rc_1_6 it brings core_clk insertion from 3.427 to
2.924 ns and conv_clk's from 2.744 to 2.320 ns at the slow corner, fast-corner skew within 0.6 ns, idle power from
25.9% to 23.9% and sign-off power from 11.44 to 10.80 mW, with setup +0.122 ns and hold +0.059 ns. Its project
checks give 8 passed and 5 failed: skew at the slow and typical corners (core_clk 1.378 ns at slow), scan_clk
insertion (2.799 ns against 2.7) and idle power.

![rc_1_7 layout](runs/rc_1_7.png)

## Targets and results

The rc_1_6 and rc_1_7 columns give runs rc_1_6 and rc_1_7: one `make signoff` of commit 222ce04 and of commit
f476635, each in a fresh clone ([runs/clean_runs.rst](runs/clean_runs.rst)). The release column gives the release run (commit 28299cb, fresh clone,
`make signoff`). Rows are judged by `signoff run` unless they name a project check, which ran on the same layout with
sign-off's parasitics.

| Target | Limit | Release 1.0 | rc_1_6 (commit 222ce04) | rc_1_7 (commit f476635) | Status |
|---|---|---|---|---|---|
| One `make signoff` that passes | SIGNOFF PASS | SIGNOFF FAIL, 23 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | met on rc_1_6 and rc_1_7 |
| Loop latency | 28,000 core cycles | 20,676 cycles | 20,676 cycles (at most 20,680) | same RTL | met |
| Butterfly read to write-back | 9 cycles | 6 and 7 cycles, assertion on every butterfly | same RTL, bench 18 of 18 | same RTL, bench 18 of 18 | met |
| Testbench, gate-level simulation | every run passes | bench 18 of 18, gatesim 24 of 24 | bench 18 of 18, gatesim 24 of 24 | bench 18 of 18, gatesim 24 of 24 | met |
| Coverage, mutants | 90% lines and branches; 85% of mutants | 99.76%, 99.15%; 90% of mutants, 100% of control mutants | 99.76%, 99.15%; 90%, 100% of control mutants | pass, same RTL | met |
| Setup | 0 ns | -0.365 ns at slow (10 endpoints) | +0.190 ns at slow; +2.053 ns typical, +2.871 ns fast | +0.122 ns at slow; +2.104 ns typical, +2.934 ns fast | met |
| Hold, both modes | 0 ns | -0.010 ns functional fast; shift -0.257, -0.281, -0.273 ns | +0.145, +0.092, +0.037 ns at slow, typical, fast in both modes | +0.133, +0.092, +0.059 ns in both modes | met |
| Port budgets at the pins | against = "pin" | timed in both modes at every corner | timed in both modes at every corner | timed in both modes at every corner | met |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 46 slew, 7 capacitance, 1 fanout pins at slow | 0 pins (worst capacitance 277.4 fF against 300) | 0 pins | met |
| Clock slew, port register spread | 150 ps; 0.5 ns core_clk, 0.6 ns host_clk, 1.2 ns scan_clk | 268 ps on 6 pins; 0.492, 0.599, 0.513 ns | 100.6 ps; 0.328, 0.362 and 0.818 ns | 98.8 ps; 0.324, 0.314 and 0.888 ns | met |
| Skew, insertion delay (project check) | 0.6 ns; 3.0 ns core_clk, 2.7 ns others | slow: core_clk 1.285 and 4.078 ns, scan_clk 1.285 and 3.842 ns | slow: core_clk 1.457 and 3.427 ns, conv_clk 0.701 and 2.744 ns, scan_clk 1.457 and 3.168 ns, host_clk met; typical core_clk 0.994 ns; fast core_clk 0.718 ns | slow: core_clk 1.378 and 2.924 ns, conv_clk 0.712 and 2.320 ns, scan_clk 1.378 and 2.799 ns, host_clk met; typical core_clk 0.845 ns; fast met (0.560 ns) | open |
| Hold buffers (project check) | under 8% of cell area | 3.34% | 3.29% (1,830 buffers) | 3.53% (1,951 buffers) | met |
| Utilization at the floorplan (project check) | 52%, 0.5 points under allowed | 51.93% | 51.93% | 51.93% | met |
| Die area | 3.60 to 3.725 mm2 | 2,268.0 x 1,629.2 um, 3.695 mm2 | same | same | met |
| Idle power (project check) | 15% of loop-pass power | 31.1% (measured after the run, [excerpt](runs/idle_power_release.txt)) | 25.9% (4.115 against 15.873 mW) | 23.9% (3.605 against 15.097 mW) | open |
| Static IR drop, current density, TopMetal2 | 3% per rail; LEF DC limits; TM2.bR | 0.034%; 9.2% of the Metal1 limit; no TopMetal2 shape | 0.030%; pass; no TopMetal2 shape | 0.033%; pass; no TopMetal2 shape | met |
| Placement, antenna, DRC, LVS, routing | clean | clean (SRAMs as the kit's black boxes) | clean (SRAMs as the kit's black boxes) | clean | met |
| Scan flush, four-state reset (project checks) | every chain in order; no unknown control output | pass, 8 chains | pass, 8 chains | pass, 8 chains | met |
| Cells | about 33,000 planned, 66,000 ceiling | 40,245 logic cells, 6,261 flip-flops | same netlist | same netlist | above plan |

Sign-off power is 11.44 mW on rc_1_6 and 10.80 mW on rc_1_7, the standard-cell area 907,093 and 902,671 um2 (56.0% and
55.9% of the core with the macros).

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
line `N passed, N failed`. `.ci/run` from a fresh clone of commit f476635, with only PATH in the environment
and an empty HOME, took 25 minutes here and ended with "4 passed, 0 failed" (12 minutes on commit 88076fb, before
the placement repair's slew margin, which makes its repair take about 9 minutes more).

The level is built and judged with

    make signoff

which builds from the sources to the GDS (`make gds`), repairs the routed design (`make eco`), runs
`signoff run signoff/rhodesite_vce.toml --out build/signoff` and then the own checks (`make checks`). The stages are
`make synth`, `floorplan`, `place`, `cts`, `route`, `gds` and `eco`, and each runs again only when the content of
its inputs changes. The ECO stage extracts parasitics as sign-off does, times both modes at the slow, typical and
fast corners one session each, repairs slew, capacitance, fanout and setup at the slow corner and hold in both
modes (each hold session loads the slow corner beside its own as the setup guard), routes the changed nets,
extracts and times again, and repeats that round while misses remain, up to three rounds (`ECO_ROUNDS`). As in
sign-off, a miss includes a register clock pin over 150 ps at the typical corner, and fanout is counted with antenna
diodes aside. The stage fails when the last round still leaves a miss and prints each one (`make eco-selftest` shows
this on a spoiled copy of the repaired layout). The setup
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

Open (the project checks' rows stand in `signoff/pending` with their figure and cause; figures from runs rc_1_6 and
rc_1_7, single `make signoff` runs of commits 222ce04 and f476635, both SIGNOFF PASS):
- Skew and insertion: on rc_1_7 at the slow corner core_clk skew 1.378 ns (insertion 2.924 ns, within 3.0),
  conv_clk skew 0.712 ns, scan_clk skew 1.378 ns and insertion 2.799 ns (limit 2.7); typical core_clk and scan_clk
  skew 0.845 ns; fast met (rc_1_6: core_clk 1.457 and 3.427 ns). The earliest sinks are a few setup-limited
  registers that the clock stage delays by no more than their launch slack less 0.6 ns (the fft_engine registers
  that read the work store, the scheduler's idle flag, the sine table's index) and output registers held 0.45 ns
  below the percentile for their port budgets; the latest is a `drive_wdata` group behind one enable gate whose
  subtree spans two stores. Closing skew needs those launch paths shortened in the RTL. scan_clk reaches the shared
  tree only 0.13 ns sooner than core_clk while its limit is 0.3 ns lower.
- Idle power: 23.9% of loop-pass power on rc_1_7 (3.605 against 15.097 mW; 25.9% on rc_1_6). While the engine waits,
  the ungated core_clk branch takes most of it: 0.97 mW in its 212 registers and the rest in its tree, whose buffers
  are spread over the die. rc_1_7's clock stage put that branch's balancing delay at its root; the rest needs fewer
  registers that run while the engine waits, in the RTL.
- The logic is 22% over the planned 33,000 cells, mostly in the MAC lane.

Attempts per missed target, each with its reason and figure:

| Target | Attempts | Best figure |
|---|---|---|
| Setup, slow | ECO stage of the third, fourth and fifth runs; launch-slack limit in the walk and ECO rounds (rc_1_1); slews held to 1.0 ns in the placement repair (trial pl1, commit 1330305, runs rc_1_5 and rc_1_6) | met: +0.190 ns (rc_1_6) and +0.122 ns (rc_1_7), each in one `make signoff` |
| Hold, both modes | ECO stage with both modes (third run), slow corner as guard (rel_eco), rounds on extracted wires (rc_1_1) | see the targets table |
| Skew, insertion | root gates and root balancing (third run), tree under the ungated loads (fourth run), tree walk (release), gate and leaf buffers moved (rc_1_1), clock mux outputs buffered and the core root net's middle level taken out (trials ct8 and ct9, run rc_1_4), hold buffers taken off early registers (trial ct11), trunk buffer every 500 um and tree buffer distance 400 um (trial t1, commit f476635, run rc_1_7) | skew 1.29 ns routed (rc_1_1); insertion 2.924 ns core_clk, 2.799 ns scan_clk, skew 1.378 ns routed (rc_1_7) |
| Clock slew | clock buffer split over fanout (rel_eco), leaf buffers moved (rc_1_1), clock pins buffered in the ECO stage (rc_1_1, round 3) | met: 100.6 ps (rc_1_6), 98.8 ps (rc_1_7) |
| Idle power | RTL change with root gates at the mux and the lane gate (third run), gate buffers moved (rc_1_1), leaf buffers sized and subtrees delayed once (rc_1_2), ungated tree buffers sized and delay chains shared per net (trials ct7 to ct9, run rc_1_4), ungated core_clk loads split so that their delay sits at one root (trial t2, commit f476635, run rc_1_7) | 23.9% routed (rc_1_7) |

Weaknesses found on the way, not covered by a check:
- On rc_1_7 the ECO stage's second round left one conv_clk tree buffer at a fanout of 12 (limit 8) after the first
  round had left none; the third round split it. Which step of the second round gave it the loads was not traced,
  and with `ECO_ROUNDS` at 3 such a pin found in the last round would reach sign-off.
- The clock stage keeps a launch margin of 0.6 ns because the worst path lost 0.59 ns between the clock stage and the
  routed layout on rc_1_5 and rc_1_6; a smaller margin, which would move the early registers towards the bulk, was
  not tried.
- Until commit 1330305 the placement repair left data slews up to the Liberty limit (2.498 ns against 2.507 on
  rc_1_3), and 665 output pins over 1.0 ns after the clock stage. The paths through them moved most between the
  clock stage's estimate and the routed layout (table_grant to a store read enable: +1.16 ns estimated, -0.97 ns
  routed), and the ECO stage's setup repair moved the last of them between rounds (-0.146, -0.590 and -0.160 ns on
  rc_1_3). With the fix, rc_1_5 and rc_1_6 read -0.309 ns on one endpoint routed before the ECO stage (against
  -0.967 and -1.497 ns on rc_1_3 and rc_1_4), and rc_1_6's ECO stage closed it in its first round.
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
