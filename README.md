# Rhodesite-VCE

Rhodesite-VCE is the closed-loop shaker control engine of a vibration test controller, on IHP SG13G2 at 115 MHz.
It closes random, sine and shock loops for two shakers and two control accelerometers. Every hop of 256 samples it
windows and transforms the newest 512-sample frame of both channels, updates the averaged auto and cross spectra and
the drive spectrum through each line's inverse 2x2 frequency response, synthesizes the next drive frame and
overlap-adds it into the DAC ring. The block is one flat level, `rhodesite_vce`, with about 40,000 logic cells and ten
SRAM macros, four asynchronous clocks and two modes (`func`, `shift`).

Release 1.3.1 (commit bf5f314) is release 1.3 (commit 3786dc4) changed in the metal and via layers only, and it is
signed off: run release_1_3_1, one plain `make signoff` of that commit in a clean checkout, gives SIGNOFF PASS on
the ECO's configuration with frozen, lock and record passed, `--release` passes, the project checks pass and the
views of both modes read back ([runs/release_1_3_1.rst](runs/release_1_3_1.rst)).

![run release_1_3_1 layout](runs/release_1_3_1.png)

## Targets and results

Release 1.3's figures are from run release_1_3, one plain `make signoff` of commit 3786dc4 in a clean checkout, and
release 1.3.1's from run release_1_3_1, one plain `make signoff` of commit bf5f314 in a clean checkout. Rows are judged by `signoff run` unless they name a project check.

| Target | Limit | Release 1.3 (run release_1_3) | Release 1.3.1 (run release_1_3_1) |
|---|---|---|---|
| One `make signoff` that passes | SIGNOFF PASS, lock and record judged | SIGNOFF PASS, 30 passed; `--release` passed | SIGNOFF PASS, 32 passed; `--release` passed |
| Metal-only change | no cell added, removed, moved or resized, and base layers, TopVia1, TopMetal1, placement, clock tree and pins as release 1.3's | not applicable | frozen 9 of 9: 0 cells added, removed, resized or moved, 144 nets rerouted; goals 7 of 7 |
| Loop latency | 28,000 core cycles | 20,742 cycles | 20,742 cycles |
| Butterfly read to write-back | 9 cycles | 7 and 9 cycles, assertion on every butterfly | 7 and 9 cycles, assertion on every butterfly |
| Testbench, gate-level simulation | every run passes | bench 18 of 18 items, gatesim 24 of 24 | bench 18 of 18 items, gatesim 24 of 24, faults 3 of 3 |
| Coverage, mutants | 90% lines and branches; 85% of mutants | 99.9% lines and 99.7% branches by the main bench alone; 86.7% of mutants (26 of 30, 1.7 points over the bar), 100% of control mutants, all by the main bench | 99.9% lines and 99.7% branches; 86.7% of mutants (26 of 30, 1.7 points over the bar), 100% of control mutants, all by the main bench ([bench record](runs/eco_bench.rst)) |
| Setup | 0 ns | +0.078 ns at slow; +3.526 ns typical, +3.729 ns fast (ECO report) | +0.078 ns at slow; +3.526 ns typical, +3.729 ns fast (ECO report), unchanged |
| Hold, both modes | 0 ns | +0.014 ns at fast, the worst of every corner and mode; +0.133 ns slow, +0.084 ns typical (ECO report) | +0.014 ns at fast; +0.133 ns slow, +0.085 ns typical (ECO report), unchanged |
| Slew, capacitance, fanout, clock slew | Liberty limits, fanout 8, 150 ps | 0 pins over (electrical and clocks items passed) | 0 pins over (electrical and clocks items passed) |
| Skew (project check) | 0.6 ns per domain, every corner, both modes | slow: core_clk 0.405, conv_clk 0.342, host_clk 0.293, scan_clk 0.454 ns; typical at most 0.317 ns; fast at most 0.235 ns | slow: core_clk 0.406, conv_clk 0.342, host_clk 0.292, scan_clk 0.455 ns; typical at most 0.317 ns; fast at most 0.235 ns |
| Insertion delay (project check) | 3.0 ns core_clk; 2.7 ns the others | slow: core_clk 2.576, conv_clk 2.088, host_clk 1.755, scan_clk 2.452 ns | slow: core_clk 2.576, conv_clk 2.088, host_clk 1.754, scan_clk 2.452 ns |
| Hold buffers (project check) | under 8% of cell area | 2.85% (1,621 buffers: crossings 0.27%, macro pins 1.83%, scan 0.24%, other 0.50%) | 2.85%, the same 1,621 buffers |
| Utilization at the floorplan (project check) | 52%, 0.5 points under allowed | 51.98% | 51.98% (release 1.3's floorplan) |
| Idle power (project check) | 15% of loop-pass power | 13.2% (1.603 against 12.190 mW, decap leakage included) | 13.2% (1.603 against 12.190 mW) |
| Spare reach (project check) | every register within 110 um of a cluster; 8 tie pairs side by side | 93.8 um at most over 6,522 registers; 16 ties in 8 pairs | 93.8 um at most; 16 ties in 8 pairs; 3 spare gates used, and 4 registers over 110 um from a free and2 and 37 from a free or2 (reported) |
| Decap (project check) | 1,439 pF, none beside the pin rows | 1,439.02 pF in 38,400 sg13g2_decap_8 and 4,236 sg13g2_decap_4 (518,454 um2) | 1,439.02 pF, unchanged |
| Masks (project check) | differences on Metal1 to Metal5 and Via1 to Via4 only | not applicable | Metal1 to Metal5 and Via1 to Via4 differ, every other layer the same |
| Static IR drop, grid, current density | 3% per rail; every supply pin on its net; LEF DC limits | 0.037% (0.44 mV) on the worst rail; grid and current density passed | 0.037% (0.44 mV); grid and current density passed |
| DRC, LVS, routing, antenna, placement | clean | DRC with the kit's extra rules passed (density not checked); LVS, routing, antenna and placement passed | DRC with the kit's extra rules passed (density not checked); LVS, routing, antenna and placement passed |
| Scan flush, four-state reset (project checks) | every chain in order; no unknown control output | pass, 8 chains of 795 and 796 registers | pass, 8 chains of 795 and 796 registers |
| Cells | about 33,000 planned, 66,000 ceiling | 41,340 logic cells, 6,369 flip-flops, 2,384 spare cells; 929,539 um2 of cells | release 1.3's 60,374 placed cells; the patched RTL synthesizes to 41,431 logic cells and 6,365 flip-flops |

## What changed from release 1.3

abort_req now stops the loop at the first judgement after it has been seen high and sets FAULT.abort_req there,
while ABORT_FRAMES applies to the three power limits only. The amplifier or chassis interlock that drives abort_req
qualifies it at its source, so holding it for ABORT_FRAMES passes of 5 ms each only delayed the stop. IDENT reads
0x52560101 (metal revision 0x01). The patch in `eco/metal_rev_01.patch_list` uses these cells:

| Cell | Use |
|---|---|
| `spare_86_and2_0` | judge AND request_now, the new trip term |
| `spare_86_or2_0` | abort start, release 1.3's next state OR the new term |
| `spare_97_or2_0` | aborted level, release 1.3's next state OR the new term |
| IDENT bit 0 tie pair | the bit moves from its tielo to the tiehi beside it |

No cell is added, removed, moved or resized. The ECO's sign-off configuration (`eco/signoff.toml`, generated into
`signoff/rhodesite_vce_eco.toml`) freezes ports, placement, base layers, clock tree, pins, pin order and outline
against release 1.3's rebuilt database, and its `[frozen] layers` list names TopVia1 and TopMetal1, not Metal1 to
Metal5 and the vias between them: sign-off holds the layers listed there unchanged, so listing the signal layers
that a metal fix must change failed frozen on each of them (development run), while the stage's own mask
comparison fails on any difference outside Metal1 to Metal5 and Via1 to Via4. The abort_req pass counter, which the patched RTL drops, stays in the
base layers with its outputs unloaded. The interface description gives the rule of each revision (section Abort).

## Use

`make ci` is the test that CI runs (`.ci/run`). It runs sign-off's lock, design, bench, coverage and mutants items,
checks that the ECO's configuration is current, runs lock, design and bench on the patched sources, and runs the
flow through detailed placement, `make early` and `make check-floorplan`. It ends with `N passed, N failed`.

`make signoff` builds release 1.3 from the sources, applies metal revision 0x01, runs
`signoff run signoff/rhodesite_vce_eco.toml` and then `make checks`. A stage runs again only when the content of
its inputs changes.

| Target | Stage |
|---|---|
| `synth`, `floorplan`, `place`, `cts`, `route`, `gds` | release 1.3's flow to the GDS |
| `eco` | release 1.3's repair of slew, capacitance, fanout and setup at slow and of hold in both modes, timed on extracted parasitics at every corner, up to `ECO_ROUNDS` rounds, failing on any miss left (`ECO_RESUME=roundN` restarts at a round) |
| `eco-sources` | `eco/rtl.patch` applied to a copy of the RTL and bench in `build/eco` |
| `metal-synth` | synthesis of the patched copy |
| `metal-eco` | checksums of release 1.3 and the kit, patch derived and compared with the list, applied, routed, timed, masks compared |
| `metal-patch-list` | writes the derived patch list into `eco/` |
| `eco-selftest`, `metal-selftest` | the repair round and the patch step failing on spoiled inputs |
| `views` | hand-off views of both modes in `build/views`, read back, with release 1.3's LEF and pin table |

`flow/scripts/eco_config.py` writes `signoff/rhodesite_vce_eco.toml` from `signoff/rhodesite_vce.toml` and
`eco/signoff.toml`, so you run it after changing either. Unit benches are in `tests/unit/*/run.sh` and the store
wrapper's proof in `tests/equiv/run.sh`. `python3 tests/gen_cases.py` writes the cases in `tests/cases` from the
reference model in `model/`. The shift clocking bench (`tests/bench/shift_clock_tb.sv`) is an extra bench, so it
counts for coverage and mutants but not at a release.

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
| hold buffers | `checks/hold_buffers.tcl` | area by class against 8% |
| utilization | `checks/utilization.tcl` | 51.5% to 52% at the floorplan |
| idle power | `checks/idle_power.py` | idle against pass window |
| current density | `checks/current_density.py` | against the LEF's DC limits |
| TopMetal2 | `checks/topmetal2.py` | TM2.a, TM2.b and TM2.bR |
| spare reach | `checks/spare_reach.tcl` | every register within 110 um of a cluster and tie pairs side by side, and it lists the spare gates used and, per gate kind, the registers over 110 um from a cluster with a free gate of that kind (reported, not judged) |
| decap | `checks/decap.tcl` | 1,439 pF, none beside the pin rows |
| masks | `checks/gds_masks.py` | layer by layer against release 1.3 in `metal-eco`, failing on any difference outside Metal1 to Metal5 and Via1 to Via4 |

No constraint sets a clock-path transition limit, so sign-off's clocks item alone judges clock slew.

## Status

Closed: the RTL, model, testbench, constraints of both modes and the flow to the GDS with scan, clock trees, the
ECO provisions and the hand-off views, signed off at release 1.3. Release 1.3.1, metal revision 0x01, is signed
off: the patched RTL, documents and model, the ECO's bench and faults, sources, synthesis, patch stage, mask
comparison and sign-off configuration, with release 1.3 rebuilt to its recorded checksums on the way. The sequencer
unit now agrees with the interface on the loop starts (R48). `signoff/pending` is empty. The logic is about 25% over the
planned 33,000 cells, mostly in the MAC lane, within the 66,000 ceiling.

Open:
- The bench runs take 46 to 50 s together against the 40 s that the sign-off manual asks for, since the abort sequences
  of metal revision 0x01 lengthen two runs ([bench record](runs/eco_bench.rst)).
- No metal-only change can add a spare cluster, so the reach by gate kind after the patch is reported, not judged.

Carried from earlier releases (Weaknesses of each run record):
- Fast-corner hold is +0.014 ns, and the patch's routing must keep it ([1.3](runs/release_1_3.rst)).
- The mutant draw sits at the bar (26 of 30), and any RTL change may move it (1.3).
- The pass gate's zero_needed term is caught only by an assertion, which the mutants check strips (1.3).
- The proofs of finding R40 are module proofs joined by argued steps (1.3).
- The decap per cell is a simulated estimate, and some areas keep 12 to 17% free rows (1.3).
- The decap step adds temporary rows, because insert_decap counts rows from the core's edge (1.3).
- The tie supply pins are connected only at the ECO stage's end, which CI does not reach (1.3).
- `checks/decap.tcl` keeps its own copy of the flow's row search (1.3).
- The slow shift model is 14.6 ps off at scan_out[6] hold, under the 20 ps rule (1.3).
- The always-on enable gates are checked only by assertions inside their modules ([1.2](runs/release_1_2.rst)).
- `estimate_parasitics -placement` leaves new nets without wire in the same session (1.2).
- The butterfly's write-back sits at the 9-cycle limit (1.2).
- The clock stage's 0.18 ns routing margin is fitted to a few runs of one floorplan (1.2).
- The ECO stage's hold steps can reroute a clock net ([1.1](runs/release_1_1.rst)).
- 56 ring registers serve more than one macro, up to 1.2 mm from a pin ([1.0](runs/release_1_0.rst)).
- The kit's TM2.bR deck misses a case that the project check finds (1.0).
- Verilator 5.046 faults are worked around in the idle power check (1.0).
