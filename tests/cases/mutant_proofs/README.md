# Surviving mutants

Two mutants of the bench's draw pass every bench run, and these proofs show that neither changes an output.

| Proof | Mutant | Property | Engine |
|---|---|---|---|
| `m2_gated` | sequencer, `step[3]` stuck at 1 in `step == STEP_ZERO` (drive clear) | `drive_clear_start & lane_en` equals the mutant's in every reachable state, so the lane, whose clock `lane_en` gates, never sees the extra pulse | smtbmc z3 |
| `mutant18` | `phase_generator`, bit 0 of `increment` | the mutant's `mac_phase` equals the design's with `line_scheduler` driving both | abc pdr |

`sequencer_probe.v` and `phase_generator_mutant.v` are copies of the design's modules with the mutation and a probe
output added. Run `./run.sh`; it prints PASS when both proofs pass.

Each property was seen to fail on a bad input: comparing `drive_clear_start` alone, without the gate, gives a
counterexample at a window start, and a truly odd increment in place of mutant 18 gives one too.
