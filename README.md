# Rhodesite-VCE

Rhodesite-VCE is the closed-loop shaker control engine of a vibration test controller, on IHP SG13G2 at 115 MHz.
It closes random, sine and shock loops for two shakers and two control accelerometers. Every hop of 256 samples it
windows and transforms the newest 512-sample frame of both channels, updates the averaged auto and cross spectra and
the drive spectrum through each line's inverse 2x2 frequency response, synthesizes the next drive frame and
overlap-adds it into the DAC ring. The block is one flat level, `rhodesite_vce`, with about 40,000 logic cells and ten
SRAM macros, four asynchronous clocks and two modes (`func`, `shift`).

![Routed design](runs/full_run.png)

The design is **not signed off**. It has been taken from RTL to GDS with both modes and all three corners judged
by the sign-off command (SIGNOFF OPEN, 25 checks passed), and the layout passes DRC, LVS, routing, gate-level simulation, equivalence, crossings,
power and IR drop. Timing, clock quality, electrical limits and idle power are still open, and every open item
stands in `signoff/pending` with its figure. The run records are in `runs/`, the latest in
[runs/full_run.rst](runs/full_run.rst).

The RTL is frozen at commit c80f3c8. From here an RTL change needs a reason from a report, a review finding or a
failing test, and the idle power miss below is the first such reason.

## Targets and results

Figures are from the second full run after the ECO stage ([runs/full_run.rst](runs/full_run.rst)), judged by
`signoff run` unless the row names an own check.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Loop latency | 28,000 core cycles | 20,670 cycles at most (bench_max_loop_latency_cycles) | met |
| Butterfly read to write-back | 9 cycles | 6 and 7 cycles, assertion on every butterfly | met |
| Testbench, gate-level simulation | every run passes | 12 of 12 runs on the RTL; gatesim passes on the synthesized and the final netlist | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.0% lines, 98.2% branches; mutants pass | met |
| Setup, slow corner | 0 ns | -7.03 ns, 209 endpoints (typical -0.93 ns, fast met) | open |
| Hold, functional mode | 0 ns | met at slow and typical; -0.044 ns at fast (5 endpoints) | open |
| Hold, shift mode | 0 ns | -0.85 ns slow, -0.67 ns typical, -0.55 ns fast | open |
| Slew, capacitance, fanout | Liberty limits | 422 slew and 228 capacitance violations at slow; one clock buffer at fanout 16 | open |
| Clock slew, port skew | 150 ps; 1.2 ns | 472 ps (7 pins); scan_clk port skew 1.49 ns | open |
| Skew, insertion delay (own check) | 0.6 ns; 3.0 ns core_clk, 2.7 ns others | core_clk 3.61 ns and 6.73 ns at slow; conv_clk 0.28 and 1.60 ns; host_clk 0.16 and 1.42 ns | open |
| Hold buffers (own check) | under 8% of cell area | 5.16% (macro pins 2.06%, scan 1.44%, other 1.67%, crossings 0.00%) | met |
| Utilization at the floorplan (own check) | 52% | 54.54% with scan flops, 51.90% before scan replacement | open |
| Idle power (own check) | 15% of loop-pass power | 53.8%: 11.33 mW idle against 21.05 mW in the loop pass, typical corner | open |
| Static IR drop | 3% per rail | 0.09% on VSS, 0.05% on VDD (sign-off, typical corner, workload power) | met |
| Current density (own check) | LEF DC limits | worst Metal1 rail at 16.4% of 1 mA/um, vias at 1.5% of their limit | met |
| DRC, LVS, routing | clean | DRC, LVS and the router's checker clean (SRAMs as the kit's black boxes, density not checked) | met |
| Antenna | ratio 200 | 7 nets over, worst 263 | open |
| Scan flush, four-state reset (own checks) | every chain in order; no unknown control output | pass, 8 chains of 782 and 783 flops | met |
| TopMetal2 (own check) | TM2.bR | no TopMetal2 shape | met |
| Cells | about 33,000 planned, 66,000 ceiling | 40,501 logic cells, 6,260 flip-flops | above plan |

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
line `N passed, N failed`. `.ci/run` from a fresh clone with an empty HOME took 16 minutes here and ended with
"4 passed, 0 failed".

The level is built and judged with

    make signoff

which builds from the sources to the GDS (`make gds`), repairs the routed design (`make eco`), runs
`signoff run signoff/rhodesite_vce.toml --out build/signoff` and then the own checks (`make checks`). The stages are
`make synth`, `floorplan`, `place`, `cts`, `route`, `gds` and `eco`, and each runs again only when the content of
its inputs changes. `make views` writes the hand-off views of the repaired design to `build/views`: GDS, LEF
abstract, Liberty timing models at the slow, typical and fast corners (one OpenROAD session a corner), netlist,
SPEF and the constraints of each mode. `make early` and `make check-floorplan` judge the placed database. Unit
benches are in `tests/unit/*/run.sh`. The testbench's cases in `tests/cases` are generated by
`python3 tests/gen_cases.py` from the reference model in `model/`.

The own checks cover what the sign-off command does not measure. Each prints a PASS or FAIL line, exits non-zero on
a miss or an error, and has a `--selftest` (or `selftest`) mode that builds a bad input and shows the check failing.

| Check | Script | What it judges |
|---|---|---|
| scan flush | `checks/scan_flush.py` | every chain traced and shifted in order on the routed netlist (Icarus) |
| four-state reset | `checks/reset_x.py` | no control output unknown after reset (Icarus, four-state) |
| skew, insertion | `checks/clock_tree.tcl` | per domain, mode and corner, one corner per session, on sign-off's parasitics |
| hold buffers | `checks/hold_buffers.tcl` | count and area by class against 8% of cell area |
| utilization | `checks/utilization.tcl` | cells and macros over the core on the floorplan database |
| idle power | `checks/idle_power.py` | standard-cell power in the bench's idle and pass windows, from a netlist simulation |
| current density | `checks/current_density.py` | sign-off's IR currents against the technology LEF's DC limits |
| TopMetal2 | `checks/topmetal2.py` | TopMetal2 shapes and the TM2.a, TM2.b and TM2.bR rules |

No constraint sets a clock-path transition limit, so there is no own clock-pin slew check (sign-off's `clocks`
check judges clock slew).

## Status

Closed: RTL of every unit (frozen), the reference model, the testbench, constraints for both modes, and the whole
flow from synthesis to GDS with scan chains, the clock tree, routing, an ECO stage and the hand-off views. On the
last layout the sign-off command passes lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained
and exceptions.

Open, each listed in `signoff/pending` with its figure:
- Setup at the slow corner (-7.03 ns), slew and capacitance, antenna and clock slew. Most misses are on nets, data
  and gated clocks alike, between the bands on either side of the back-to-back macro rows N0 and N1. No vertical
  layer crosses those rows, so such nets pass a 38 um opening or go round the rows' ends, up to 2.5 mm. The
  floorplan is the next change.
- Clock skew and insertion delay: core_clk 3.61 ns of skew and 6.73 ns of insertion at the slow corner, for the
  same reason. conv_clk and host_clk meet both limits.
- Hold in shift mode between the host and core trees (-0.85 ns); the ECO stage repairs the functional mode only.
- Idle power at 53.8% of loop-pass power against 15%, which needs an RTL and clocking change.
- Utilization at the floorplan: 54.54% with the scan flops against 52%.
- Second review case 5: port hold against the clock at the block pins is not checked; budgets follow the mean clock
  arrival as the specification defines them.
- The logic is 22% over the planned 33,000 cells, mostly in the MAC lane.

Weaknesses found on the way, not covered by a check:
- With two corners loaded in one OpenROAD session, hold slack differs from a single-corner session by up to 1.1 ns
  on scan hops, so the flow's own two-corner hold repair is not trusted. The ECO stage and every own timing check
  load one corner per session.
- A clock net's wire parasitics are left out when parasitics are estimated before the clocks are propagated; the
  tree then reads about 1 ns faster than it is.
- The kit's TopMetal2 deck (TM2.bR) did not flag two 6 um lines 3 um apart in a test layout. The block draws no
  TopMetal2, and the own check finds such pairs.
- Verilator 5.046 stops with an internal error when it traces an antenna diode of the routed netlist, so the idle
  power simulation leaves the diodes out and gives their pins their net's activity.
- Mutants pass at exactly 26 of 30; one catch (sequencer drive clear) depends on a timing coincidence.
