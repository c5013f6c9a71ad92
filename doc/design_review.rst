Design review
=============

The plan was reviewed against the requirements before design work, independently of its writing, by working
concrete cases through it. A second review of the plan added cases S1 to S6. Each row gives the failing case, its
severity, the fix carried by the specification, and the test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Line k advances by (-1)^k over a hop, so with a fixed phase the head of frame f and the tail of frame f - 1
       carry line 3 with opposite signs, and D[3] winds up.
     - high
     - Line phase is referred to absolute sample time. Odd lines are negated in the synthesis load and in the
       measured spectrum on odd frames.
     - Testbench run sine (lines 36 and 37) against the model.
   * - R2
     - The synthesis load left slot 256 unwritten, so the measured Nyquist bin was played at 25.6 kHz, and line 0's
       second write overwrote Im D1[0].
     - medium
     - Line 0 writes {Re D0[0], Re D1[0]} to slot 0 and zero to slot 256.
     - Testbench run nyquist: a Nyquist tone at the ADC and an all-zero drive must play silence.
   * - R3
     - A table packet that spans a frame end is split across a pass, so the pass runs with half of a new inverse
       response, and a readback can mix two averages.
     - medium
     - A hold bit, with which the pass measures and averages but leaves D unchanged and reads no ref or response.
       The pass count is carried in the header and last word of every readback.
     - Testbench run tables: loads across a frame end with and without hold, and a split readback.
   * - R4
     - With A read first, a butterfly writes back 10 and 11 cycles after its first read, past the 9-cycle limit.
     - low
     - B is read first, so B' and A' are written 7 and 9 cycles after the first read.
     - RTL assertion on every butterfly in every testbench run. A pipeline-depth mutant must be caught.
   * - R5
     - Frame-end detection takes about 12 to 38 core cycles, not 5.
     - low
     - Schedule row of 35 cycles, with latency counted from the adc_drdy of the last sample of the frame.
     - Workload run figure loop_latency_cycles and the sign-off goal of at most 28,000.
   * - R6
     - A reset of one domain clears a Gray pointer in one step, so the far synchronizer can catch a mixed value and
       the core consumes stale FIFO words or sees a false frame end.
     - high
     - Each crossing is cleared as a unit. The running side applies the far reset as a synchronous clear (see S4).
     - Testbench reset runs: each reset alone in mid-traffic and in each cycle of a transfer, from a random start.
   * - R7
     - A loose accelerometer reads zero, so E = R and D doubles every few frames until it saturates, while the upper
       power limit never trips.
     - high
     - Abort also on channel power below a floor and on drive power above a limit, each for N frames. While
       aborted, D and the averages freeze and the ring is cleared.
     - Testbench abort run, in which a dead input aborts within N frames with the DAC muted, and abort_req in each
       pass step.
   * - R8
     - The tail waits for the DAC, so a large offset locked the host out, an offset of 256 or more overran every
       frame, and a stopped adc_drdy left the pass unfinished.
     - high
     - The pass ends after the head. The tail is a separate task that is dropped on a converter reset. The offset
       range of 14 to 248 is checked.
     - Testbench run at the smallest and largest legal offset, an illegal offset, and adc_drdy stopped mid-pass.
   * - R9
     - In shift mode scan_clk is one domain over three trees, so skew was about 1.4 ns and insertion 3.0 to 3.4 ns.
     - high
     - Clock muxes together at the core sink centroid, scan_clk on a trunk from the middle of the north edge, delay
       cells on the scan branches into the conv and host muxes.
     - Skew and insertion script in both modes at every corner. Still open. On the first full run the skew of the
       core tree itself (3.5 ns at the slow corner) set the scan_clk skew, and the delay cells could not help.
   * - R10
     - A 0 shifted through the core reset synchronizer resets about 4,000 flops mid-shift.
     - medium
     - Reset synchronizers pass the raw pin through when scan_mode is 1.
     - Scan flush simulation through all eight chains of the routed design, which passes.
   * - R11
     - A row of three wide macros left about 200 vertical tracks for about 270 nets between the lower bands.
     - high
     - Five rows, each under 1,610 um and leaving at least 530 um open, with crossing nets counted per opening.
     - Global route with no overflow and the floorplan script's count per opening.
   * - R12
     - Three rings in Row S need 2,136.5 um, wider than the core.
     - medium
     - Row S holds the two ADC rings, and ring_dac moves to Row M.
     - Floorplan check script: macros inside the core, utilization and aspect ratio.
   * - R13
     - At 4,500 cells a lane cannot form 32 products in 4 cycles with IHP cells, which have no full adder.
     - medium
     - Estimates redone from product counts, with MAC_LANES set by the first synthesis.
     - Cell count per unit, recorded in the run record "First synthesis and the lane count".
   * - R14
     - Interface budgets bound in shift mode could not be met, and a stitched scan_out becomes an unconstrained
       endpoint in functional mode.
     - medium
     - Interface budgets are functional only. Every port is held to [0.0, 16.0] in shift, and scan_out is gated
       by scan_mode.
     - ``signoff run --early`` in both modes with no unconstrained endpoint.
   * - R15
     - The schedule's cycles were summed wrongly, and 76.294 ns is slower than 13.1072 MHz.
     - low
     - Totals corrected, and the conv_clk period set to 76.293 ns.
     - Sign-off SDC check on the period and the latency figure of the workload.
   * - S1
     - The drive offset rotates line k by exp(-j 2 pi k d / 512). At d = 14 and k = 18 the measured Y is about -D,
       so E = R + D and D grows to saturation.
     - high
     - The line pass also turns Y back by exp(+j 2 pi k d / 512), added to the sine table phase index.
     - Testbench run sine at d = 240, where the offset turns line 37 by 17.34 turns (125 degrees past whole turns), against the model.
   * - S2
     - After a reset or a skipped frame the new head is added to stale or random ring contents, up to twice the
       intended level.
     - high
     - The ring is cleared before the DAC is unmuted after any core or converter reset and at abort. A head whose
       preceding tail was not written overwrites its slots.
     - Testbench runs reset_alone, offset and abort check silence until the first new head.
   * - S3
     - The plan did not say which drive frame's phases a random pass removes. With the phases of the previous
       frame the coherent part of Y is 0.13 of its level and the drive settles 17 dB high.
     - high
     - Pass m removes the phases of drive frame m - 2. The host scales the random reference by the window-overlap
       gain at its offset.
     - Testbench workload run against the model.
   * - S4
     - A reset of one domain clears flops that running logic in another domain is reading, asynchronously.
     - high
     - A running domain synchronizes the far reset and applies it as a synchronous clear. The minimum reset length
       is 1.0 us.
     - Testbench reset runs at the minimum length, alone and together.
   * - S5
     - Input hold is signed off against the mean clock arrival inside the block, not against the clock at the pins.
     - medium
     - Port budgets count from their clock at the block pin, with the tree propagated, in both modes. Delay cells
       are added at the inputs where hold needs them and counted as hold buffers of class other.
     - Sign-off slack items for input and output setup and hold at every corner, both modes.
   * - S6
     - After a core reset in mid-packet, the parser takes payload words as a new header, and a cut readback never
       gets its tlast.
     - high
     - Packet framing is kept in host_clk and is cleared only by host reset. Input is discarded through tlast,
       and a cut output packet ends with 0xC0DEDEAD and tlast.
     - Testbench reset run with a core reset in mid-packet in both directions.

Findings from the first full runs
---------------------------------

The first two layouts were read as they landed (run records, pending list, constraints and layout picture), and the
plan was fixed where it was wrong. Each row gives the failing case from those runs.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R16
     - Rows N0 and N1 stood back to back across the middle of the core. No vertical signal layer crosses an SRAM,
       so every lane bus and gated clock trunk between the bands went through a 38 um opening or round the rows'
       ends (up to 2.5 mm). The result was setup of -7.03 ns at the slow corner, core_clk insertion of 6.73 ns and
       skew of 3.61 ns, with 422 slew and 228 capacitance violations. The open-width rule of R11 did not cover two
       stacked rows.
     - high
     - Every macro stands against the core edge with its pins facing one connected logic region, with no row in
       the interior. Facing pairs share a channel, sized from their pin nets, that opens into the main region.
     - Placement and global route of the new floorplan before detailed routing, for overflow, slow-corner setup on
       global-route parasitics, routed over Manhattan length of the store buses and core_clk insertion.
   * - R17
     - The outline was sized from the synthesized cells before scan replacement added 90,866 um2, so placement
       started at 54.54%, not 52%.
     - medium
     - The outline counts the netlist that enters placement, each flop at its scan twin's area, with the clock
       gates. The die area is a goal in the limits (3.60 to 3.725 mm2).
     - Utilization check on the floorplan database with scan flops, and the sign-off goal die_area_um2.
   * - R18
     - Port budgets counted from the mean clock arrival add the block's insertion delay to the outside launch. A
       host input with a 1.0 ns minimum against a 1.4 ns host tree, or abort_req at 0 ns against a 3 ns core tree,
       passed hold at sign-off and failed at the pins.
     - high
     - Every port entry counts from its clock at the pin, with delay cells at the inputs where hold needs them.
     - Sign-off slack items for input and output setup and hold, every corner, both modes.
   * - R19
     - The ECO stage read -3.15 ns after its slow session where sign-off read -7.03 ns on the same layout, and it
       repaired the functional mode only, so shift hold (-0.85 ns) was never repaired.
     - high
     - The ECO stage times both modes at every corner on parasitics extracted as sign-off extracts them, one corner
       a session, and is judged by sign-off's figures.
     - Before-and-after table of the ECO stage against sign-off's slack items, within 2% of the period.
   * - R20
     - The root clock gates existed, but the flow moved every gate to the centre of its registers, so the trunk
       above them kept toggling while the engine waited. With 305 ungated core registers and a lane clocked by
       every host table access, idle power was 53.8% of the loop pass against 15%.
     - high
     - The root gates stand beside the core clock mux and drive their branches. Only registers that must run while
       the engine waits stay ungated, and the lane has a separate gate that host table accesses leave closed.
     - Idle power check with the activity of the workload, and a testbench assertion that the root gates close
       while the engine waits and open before a pass.

Review of the new floorplan
---------------------------

The new floorplan was reviewed independently before its full run, against the pin counts, the channel tracks and
the data flow of the lane, on a placement and clock tree trial of the frozen netlist. Figures are at the slow
corner on placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R21
     - The tree builder moved the clock muxes and root gates towards their fanout, the conv mux by 706 um and the
       host mux by 968 um, so scan_clk no longer left one point and the trunk above the moved gates kept running
       while the engine waited.
     - high
     - The muxes, root gates and trunk buffers are fixed once legalized, before the tree is built.
     - Positions after the tree in the log of the clock tree stage.
   * - R22
     - core_clk insertion missed 3.0 ns with the structure held (4.55 to 5.23 ns), because two gate levels in
       series (mac, then lane) set the deepest branch and the tree builder padded every other branch to it. The
       scan_clk delay cells alone came to 2.7 and 3.0 ns.
     - high
     - The lane gate takes the ungated core clock beside the other root gates, so every branch is one root gate
       deep. The remaining miss and the next step are in the run records.
     - Skew and insertion check in both modes at every corner.
   * - R23
     - Pin registers were moved after the resize step had buffered the longest pin nets, and synthesis had merged
       equal wrapper registers across macros (u_ring_adc0.a_men_q also drives ring_adc1 and ring_dac, 1,217 um
       away). Traced through buffers, 376 macro pins met their register more than 100 um away.
     - high
     - Pin registers move right after global placement, before the resize step. A register that serves more
       than one macro is left where the placer puts it. Keeping a separate copy in each wrapper is not done yet.
     - Placement report, register distance traced through buffers.
   * - R24
     - The placement report stopped at the first buffer on a pin net, so it showed 91 far pins where there were
       376, and it never measured the north channel.
     - medium
     - The report traces through buffers, inverters and delay cells and measures every facing channel.
     - Placement report.
   * - R25
     - East-aligned macros were rounded to the site grid and ended 0.16 um past the core edge, and rounding cut
       C1 and C2 by 1.6 um each. The floorplan check failed.
     - medium
     - East-aligned x rounds down, channel tops round up, and Band A holds back the rounding.
     - CI floorplan check.
   * - R26
     - The chains are stitched before the pin registers move, so scan wire grew from 172 to 231 mm.
     - low
     - Not fixed. The chains stay stitched on the first placement.
     - Scan flush check.
   * - R27
     - host_clk entered level with its sinks, 185 um from the mux row, so its trunk ran east and back west.
     - low
     - host_clk enters beside core_clk, level with the muxes.
     - Insertion check on host_clk.
   * - R28
     - The wires from the clock pins to the muxes were unbuffered, because the tree builder leaves a net with one
       sink alone. Mux input slews were 0.49 to 0.63 ns.
     - low
     - The clock stage buffers each trunk every 250 um.
     - Clock stage log and the clock slew at sign-off.
   * - R29
     - Bus pins were in scrambled bit order along their edges.
     - low
     - Each bus is placed as an ordered group.
     - Pin order table in the integration notes.

Findings on the signed-off runs
-------------------------------

These cases were worked on rc_1_7 and on a plain ``make signoff`` of its flow from a clean checkout. The change that
answers R31 to R34 is on the head and has not yet been built by one full run.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R30
     - The hand-off views and pin order were built on release 1.0's database, which gave SIGNOFF FAIL, and the
       signed-off runs stood outside the project folder, so sign-off never judged the lock.
     - high
     - A release is one ``make signoff`` of its commit in a clean checkout beside the project, then
       ``signoff run --release``, ``make views`` and the generated pin order on that database.
     - Run release_1_1 (runs/release_1_1.rst).
   * - R31
     - Skew 1.378 ns at slow on rc_1_7: the walk used the launch slack of setup-limited registers as useful skew
       (the butterfly's store selects, the sine table index, the scheduler's idle flag, table_grant, the status
       outputs), and the latest sinks sat below two enable gates whose tree buffers the ECO stage split.
     - high
     - Those launch paths are pipelined or copied in the RTL, table_grant is one register per store, the drive
       words have one enable gate per store, and the walk brings every sink into a 0.42 ns window with no useful
       skew.
     - Skew and insertion check at every corner and mode; runs/launch_slack.rst and runs/skew_analysis.rst.
   * - R32
     - Idle power 23.9% on rc_1_7: 212 ungated core_clk registers spread over the die, their tree, and the trunk of
       the inferred enable gates kept running while the engine waited.
     - high
     - Only the wait state, synchronizers, FIFO pointers and status stay ungated (125 registers), gathered beside
       the clock roots; every other register hangs below one of nine root gates, each with an assertion.
     - Idle power check; root gate assertions in the RTL; runs/idle_analysis.rst.
   * - R33
     - The ECO stage's second round on rc_1_7 read a conv_clk tree buffer at a fanout of 12, and a miss in the last
       round would have passed the stage.
     - medium
     - The loads were antenna diodes, which sign-off does not count as fanout, so the stage counts them aside and
       moves each with its gate when it splits. The stage fails when its last round leaves a miss.
     - ``make eco-selftest``; runs/eco_fanout_trace.rst.
   * - R34
     - scan_clk insertion 2.799 ns at slow against 2.7 ns, because scan_clk reaches the shared tree only 0.13 ns
       sooner than core_clk, whose limit is 0.3 ns higher.
     - medium
     - The specification's clock section gives an insertion budget per segment, and the clock stage caps the window
       by it.
     - Insertion check in shift mode at every corner.
   * - R35
     - A plain ``make signoff`` of rc_1_7's flow failed the record item, because runs/signoff.csv held rc_1_1's
       figures, and the README's command carried ``--record``, which skips that comparison.
     - high
     - runs/signoff.csv holds the figures of the run that the release repeats, and the README's command is a plain
       ``make signoff``.
     - Run release_1_1, record item.
   * - R36
     - With the change of R32, a converter that pauses exactly at a frame end left the sequencer's sample count
       since the frame end at the previous frame's value, so the head was flagged late and the tail written early.
     - high
     - The count loads again in the cycle after a frame accept.
     - Shift clocking bench, run with ``+samples_after_end=0``.

Findings on release 1.2 and the ECO provisions
----------------------------------------------

Release 1.2 was read as it landed (README, run records, pending list, constraints of both modes, floorplan script,
flow settings, integration notes and layout picture), and no flow was run for that reading. R37 to R40 come from it.
The specification's ECO provisions were then written and reviewed once against the requirements and the plan alone,
and R41 to R45 are the faults that review showed.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R37
     - The layout held no spare cell and no metal-programmable bit, so any logic fix after tape-out, even one
       inverted select, needed every mask again, and the host could not tell a fixed part from the first.
     - high
     - The IDENT register with eight metal revision tie pairs, and spare-cell clusters within 110 um of every
       register.
     - Spare reach check and its self-test (run release_1_3: every register within 93.8 um); testbench IDENT phases of
       runs reset_packet, reset_alone and reset_min.
   * - R38
     - The specification dropped decap because the decap cells were said to break M1.b, with no run that showed it,
       so the rails had no decoupling beyond the cells' own.
     - medium
     - Decap is inserted in the rows' free space before detailed routing, sized from the loop pass's switched
       capacitance in the specification.
     - Decap check on the final database (run release_1_3: 1,439.02 pF in 42,636 cells); DRC with the kit's
       extra rules on the GDS of runs cand_6 and release_1_3.
   * - R39
     - The timing models covered the functional mode only, so scan shift across the block could be timed only from
       the netlist and SPEF.
     - low
     - Shift-mode models at the slow, typical and fast corners beside the functional ones.
     - ``make views`` read-back of both modes' models against the netlist with parasitics (run release_1_3:
       largest gap 14.6 ps; release 1.2's layout 17.7 ps), and a spoiled shift model seen failing.
   * - R40
     - The bench left known gaps: the mutant of frame_io's issuing flag without reset survived with nothing to show
       that it changes no output, and removing the pass gate's seed_stepping or zero_needed term, or the host
       gate's write_pending term, passed every run. The mutant draw sat exactly at the bar.
     - medium
     - Each gap gets a testbench run that fails without the term, or a proof that it changes no output.
     - Testbench run abort fails with write_pending or zero_needed removed; proofs issuing_clear, issuing_frame,
       seed_term, seed_fft, seed_clear (tests/cases/mutant_proofs), after which seed_stepping left the RTL; mutants
       item, 26 of 30 by the main testbench.
   * - R41
     - sg13g2_decap_4 and sg13g2_decap_8 are CLASS CORE SPACER in the kit's LEF, like the fill cells, and every ECO
       round calls remove_fillers while its finish places only fill, so the signed-off database and the GDS would
       hold no decap.
     - high
     - The decap survives the ECO stage, and its count is read from the final database.
     - Decap check on the final database (runs cand_5 and release_1_3: 42,584 and 42,636 cells kept through two ECO rounds).
   * - R42
     - The spare scan flop has an SCD pin. The floorplan check wanted every instance with SCD on one of eight chains,
       so CI would fail, and spares made before stitching would be chained, with lockup latches for the tie
       that drives them.
     - high
     - Spares are created after scan stitching under the prefix ``spare_``, and the scan and floorplan checks leave
       the prefix out of their chain counts.
     - Floorplan and scan check with the spares in (6,367 of 6,367 scan flops on a chain); scan flush check on
       the routed netlists of runs cand_5 and release_1_3.
   * - R43
     - The store-pin registers sit in the first row past each macro's halo, and the SRAM pins run the whole macro
       edge. With no cluster in the channels, about 530 registers of the spectral stores had none within 110 um.
     - medium
     - The cluster grid covers the channel rows beyond the halos, and the reach is measured to every register.
     - Spare reach check, with a self-test on a layout with one cluster removed (36 registers then over 110 um).
   * - R44
     - The floorplan step's dead-logic removal deletes the unloaded tie of each pair, its tie fanout repair
       replaces the loaded one by a new tie at its load, and the tie placement step stopped on the unloaded
       partner's missing net, so a metal revision bit could not change without a new cell.
     - high
     - The wrapper is kept in synthesis, both ties are dont_touch from the floorplan step's first hook, and the tie
       placement leaves dont_touch ties alone and places each pair side by side.
     - Tie pair part of the spare reach check on the final database (run release_1_3: 16 ties in 8 pairs); grid
       item of sign-off with the ties on their supply nets (run release_1_3). The ties were on no supply net in
       cand_5, because global_connect skips dont_touch cells, and the ECO stage's finish connects them since
       commit c31a51d.
   * - R45
     - The decap total was given two ways, 72 pF and all the free space. A decap equal to the switched capacitance
       droops by the whole supply while it delivers one cycle's charge.
     - medium
     - One total from a droop of 5% for one cycle's switched charge by the decap alone, about 20 times the switched
       capacitance, kept away from the rows beside the macro pin rows.
     - Decap total in the specification; decap check on the final database of run release_1_3.

Findings on release 1.3 and the plan of its metal-only ECO
----------------------------------------------------------

Release 1.3 was read as it landed (README, run records, pending list, record, hold-buffer excerpt, spare and tie
scripts, the IDENT register's RTL and documents, layout picture), and no flow was run for that reading. R46 to R48
come from it. The plan of the metal-only ECO (release 1.3.1) was then reviewed once against the requirements and the
plan alone, and R49 to R52 are that review's findings as checked against the plan and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R46
     - The README was 32.7 KB: three releases' history, attempt tables and about forty weakness bullets, most of
       them about runs that no longer describe the layout, so a reader could not find the current release's open
       items.
     - low
     - The README keeps the opening, picture, targets table, commands, tools, own checks and the current release's
       closed and open items. The history and the earlier weaknesses move to the run records.
     - README of release 1.3.1.
   * - R47
     - The README and run records named tags that do not travel with the branch, so a checkout of the tag name
       finds nothing.
     - low
     - Releases are named by commit in the README and the runs index.
     - README and runs index of release 1.3.1.
   * - R48
     - The sequencer unit description listed the end of a converter reset among the loop starts, while the
       interface and the RTL do not (the seeds are not reloaded, only the fill count restarts), and no bench run
       pinned the behaviour.
     - medium
     - The unit description follows the interface, and a bench run holds CONTROL.run through a converter reset
       alone in mid-run.
     - Main bench run test=reset_alone (its sequence with CONTROL.run held through a converter reset alone),
       passing on release 1.3's RTL and failing on a copy whose loop start includes the converter reset's end;
       that copy is the fault conv_reset_restarts_loop of the ECO's sign-off configuration.
   * - R49
     - The reviewer read the change as needing a new register, since a short abort_req pulse between judgements
       would be lost while the pass branch is gated off. Release 1.3 already holds the pulse in abort_monitor's
       seen-high register on the ungated core_clk branch, and FAULT bit 4 is abort_req.
     - low
     - The change is combinational on the registers that release 1.3 holds: the D pins of fault_abort_req,
       u_sequencer.abort_start and u_sequencer.abort_state take judge AND request_now through three spare gates.
       No register, spare flop or clock-tree sink is added.
     - Bench runs of a one-cycle abort_req pulse between judgements at ABORT_FRAMES 1, 3 and 15; frozen
       clock_tree and goals cells_added 0 (run eco_cand_1).
   * - R50
     - Counting only unused clusters, the reach check fails as soon as one cluster is used, and no metal-only
       change can add a cluster.
     - medium
     - The check judges the grid as placed and reports the spare gates used and, for each gate kind, the
       registers farther than 110 um from a cluster with that kind free.
     - Spare reach check on run eco_cand_1: 3 gates used, 4 registers beyond 110 um of a free and2 and 37 of a
       free or2, every other kind 0; self-test with a gate marked used.
   * - R51
     - The start checks compare databases, not masks. A kit GDS changed under an unchanged LEF and Liberty would
       give a matching database and different base layers.
     - medium
     - The stage checks the kit files that the GDS is streamed from against recorded checksums, and compares the
       two GDS files layer by layer, failing on a base layer, TopVia1 or TopMetal1.
     - Mask list of run eco_cand_1 (Metal1 to Metal5 and Via1 to Via4 differ, nothing else); self-test of the
       comparison with a shape added on Activ and on TopMetal1.
   * - R52
     - The reviewer took typical-corner hold to be unmeasured. Sign-off times every mode at the slow, typical and
       fast corners.
     - none
     - No change.
     - Sign-off's slack item of run eco_cand_1 (42 items).
