# Surviving mutants

Two mutants of the bench's draw pass every bench run, and these proofs show that neither changes an output.

| Proof | Mutant | Property | Engine |
|---|---|---|---|
| `m2_gated` | sequencer, `step[3]` stuck at 1 in `step == STEP_ZERO` (drive clear) | `drive_clear_start & lane_en` equals the mutant's in every reachable state, so the lane, whose clock `lane_en` gates, never sees the extra pulse | smtbmc z3 |
| `mutant18` | `phase_generator`, bit 0 of `increment` | the mutant's `mac_phase` equals the design's with `line_scheduler` driving both | abc pdr |

`sequencer_probe.v` and `phase_generator_mutant.v` are copies of the design's modules with the mutation and a probe
output added. Run `./run.sh`; it prints PASS when both proofs pass.

The mutant 18 proof was seen to fail on a bad input: a truly odd increment in place of the mutant gives a
counterexample. The drive-clear proof has not been shown failing on a bad input; a bounded check of the ungated
pulse found no difference within its 40 cycles, which do not reach a window start.
