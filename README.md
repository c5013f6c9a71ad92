# Rhodesite-VCE

Rhodesite-VCE is the closed-loop shaker control engine of a vibration test controller, on IHP SG13G2 at 115 MHz.
It closes random, sine and shock loops for two shakers and two control accelerometers. Every hop of 256 samples it
windows and transforms the newest 512-sample frame of both channels, updates the averaged auto and cross spectra and
the drive spectrum through each line's inverse 2x2 frequency response, synthesizes the next drive frame and
overlap-adds it into the DAC ring. The block is one flat level, `rhodesite_vce`, with about 40,000 logic cells and ten
SRAM macros, four asynchronous clocks and two modes (`func`, `shift`).

![Routed design](runs/closure_run.png)

The design is **not signed off**. The third full run (r4, commit 914d7b6) puts every macro against the core edge
with its pins facing one logic region, keeps the root clock gates at the core mux, gates the MAC lane apart from
the stores, and counts every port budget from its clock pin. After its ECO stage (commit 10079b5), `signoff run`
gives SIGNOFF FAIL with 24 checks passed: lock, design, size, structure, bench, crossings, equiv, grid, coverage,
parasitics, corners, constrained, exceptions, sdc, gatesim, macros, power, routing, mutants, rtl, ir, lvs, drc and
goals. Placement fails on a padding check that names the three ring macros after the ECO stage, and slack, clocks,
electrical limits and two antenna nets are open; every open item stands in `signoff/pending` with its figure. Most
of the clock and electrical misses come from one fault, found on this run and fixed in the flow since: the tree
builder left the ungated core loads without a tree. The run record is
[runs/closure_run.rst](runs/closure_run.rst).

The RTL was frozen at commit c80f3c8 and changed once since, for the idle power miss: the lane's own root gate,
enable loads for registers that ran while the engine waited, and one parametrized single-port store wrapper, proven
equal to the three it replaced.

## Targets and results

Figures are from the third full run after its ECO stage (sign-off in `build/signoff_r4eco`; flow and RTL at commit
914d7b6, ECO stage at 10079b5), judged by `signoff run` unless the row names an own check, which ran on the same
repaired layout with sign-off's parasitics.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Loop latency | 28,000 core cycles | 20,676 cycles (bench_loop_latency_cycles) | met |
| Butterfly read to write-back | 9 cycles | 6 and 7 cycles, assertion on every butterfly | met |
| Testbench, gate-level simulation | every run passes | 12 of 12 runs on the RTL; gatesim passes on the synthesized and the final netlist | met |
| Coverage, mutants | 90% lines and branches; 85% of mutants | 99.76% lines, 99.15% branches; 27 of 30 and 20 of 20 mutants caught | met |
| Setup, slow corner | 0 ns | -0.54 ns, 7 endpoints (-1.16 ns, 40 endpoints before the ECO stage; typical and fast met) | open |
| Hold, functional mode | 0 ns | met at slow and typical; -0.069 ns at fast (6 endpoints) | open |
| Hold and removal, shift mode | 0 ns | hold met at slow, -0.052 ns typical, -0.216 ns fast (scan inputs); removal met (-2.81 and -1.94 ns before the ECO stage) | open |
| Port budgets at the pins | against = "pin" | timed in both modes at every corner; output hold met, scan_in hold in the shift row | open |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 35 slew, 12 capacitance and 3 fanout violations at slow | open |
| Clock slew, port register spread | 150 ps; 0.5 ns core_clk, 1.2 ns scan_clk | 1.71 ns (215 pins); 1.35 ns and 1.87 ns | open |
| Skew, insertion delay (own check) | 0.6 ns; 3.0 ns core_clk, 2.7 ns others | core_clk 3.44 and 4.85 ns at slow; conv_clk 1.03 and 2.82 ns; scan_clk 3.44 and 4.64 ns | open |
| Hold buffers (own check) | under 8% of cell area | 5.77% (crossings 0.42%, macro pins 1.65%, scan 1.74%, other 1.96%) | met |
| Utilization at the floorplan (own check) | 52%, 0.5 points under allowed | 51.93% with scan flops and clock gates | met |
| Die area | 3.60 to 3.725 mm2 | 2,268.0 x 1,629.2 um, 3.695 mm2 | met |
| Idle power (own check) | 15% of loop-pass power | 19.0%: 2.873 mW idle against 15.082 mW in the loop pass (was 54.6%) | open |
| Static IR drop | 3% per rail | 0.05% on VDD, 0.06% on VSS (sign-off, typical corner) | met |
| Current density (own check) | LEF DC limits | worst Metal1 rail at 19.5% of 1 mA/um, vias under 2% | met |
| TopMetal2 (own check) | TM2.bR | no TopMetal2 shape | met |
| Placement | legal | the legalizer's padding check names the three ring macros after the ECO stage | open |
| DRC, LVS, routing | clean | DRC, LVS and the router's checker clean (SRAMs as the kit's black boxes) | met |
| Antenna | ratio 200 | two nets, 239.6 and 212.7 | open |
| Scan flush, four-state reset (own checks) | every chain in order; no unknown control output | pass, 8 chains | met |
| Cells | about 33,000 planned, 66,000 ceiling | 40,247 logic cells, 6,261 flip-flops, 133 clock gates | above plan |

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
line `N passed, N failed`. `.ci/run` from a fresh clone of commit 951e615 with an empty HOME took 11 minutes
here and ended with "4 passed, 0 failed".

The level is built and judged with

    make signoff

which builds from the sources to the GDS (`make gds`), repairs the routed design (`make eco`), runs
`signoff run signoff/rhodesite_vce.toml --out build/signoff` and then the own checks (`make checks`). The stages are
`make synth`, `floorplan`, `place`, `cts`, `route`, `gds` and `eco`, and each runs again only when the content of
its inputs changes. The ECO stage extracts parasitics as sign-off does, times both modes at the slow, typical and
fast corners one session each, repairs slew, capacitance, fanout and setup at the slow corner and hold in both
modes, routes the changed nets and writes `eco_report.txt` with the slack before and after. `make views` writes the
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
pins, and the whole flow from synthesis to GDS with scan chains, the clock tree, routing, an ECO stage that times
both modes at every corner, and the hand-off views with a generated pin order.

Open, each listed in `signoff/pending` with its figure:
- The ungated core loads got no clock tree on the third run, because the tree builder skips any net that one of its
  own buffers drives. That sets the fanout and clock slew misses and the port register spread of core_clk and
  scan_clk. The buffer is now outside the tree builder's list; the fourth run (r5) carries the fix and reached GDS
  with -0.39 ns of setup on global-route parasitics, but has had no ECO stage or sign-off yet.
- Skew and insertion delay: core_clk 3.44 and 4.85 ns at the slow corner. Besides the untreed loads, an enable
  gate inside a root branch adds a gate and a subtree to its registers, about 1 ns more than the branch's other
  registers.
- Setup at the slow corner (-0.54 ns, 7 endpoints) and a few hold endpoints at the fast corner in both modes
  (-0.069 ns functional, -0.216 ns shift) after the ECO stage, which took setup from -1.16 ns and the shift-mode hold
  from -2.81 ns (up to 806 endpoints at one corner).
- Two antenna nets and, after the ECO stage, the legalizer's padding check on the three ring macros.
- Idle power at 19.0% of loop-pass power against 15%: the ungated core branch and the trunk-level enable gates.
- The logic is 22% over the planned 33,000 cells, mostly in the MAC lane.

Weaknesses found on the way, not covered by a check:
- With two corners loaded, an OpenROAD session reports the fast corner's hold exactly as a fast-only session does
  (tests/cases/two_corner_hold); the figure that differed by up to 1.1 ns on scan hops was the worst hold over both
  corners, a true slow-corner miss between gated branches that sign-off also judges. Two-corner figures must be
  read per corner.
- A clock net's wire parasitics are left out when parasitics are estimated before the clocks are propagated; the
  tree then reads about 1 ns faster than it is.
- The legalizer's padding check names the three ring macros after an ECO step's detailed placement, so the ECO
  stage leaves placement to sign-off's own check.
- Synthesis merges equal wrapper registers across the three rings, so 56 ring registers serve more than one macro
  and stand up to 1.2 mm from some of their pins.
- The kit's TopMetal2 deck (TM2.bR) did not flag two 6 um lines 3 um apart in a test layout. The block draws no
  TopMetal2, and the own check finds such pairs.
- Verilator 5.046 stops with an internal error when it traces an antenna diode of the routed netlist, so the idle
  power simulation leaves the diodes out and gives their pins their net's activity.
- Three mutants survive, each shown to change no output: the sequencer's drive clear and phase_generator mutant 18
  by proofs (tests/cases/mutant_proofs), mutant 29 by reading (bit 30 of work_rdata is read by no unit). The
  drive-clear proof has not been shown failing on a bad input.
