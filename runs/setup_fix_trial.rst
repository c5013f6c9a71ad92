Setup of the frame detection and status paths
=============================================

Run cand_1, the flow of commit 29e7034 up to global route, met setup at the clock stage by only 0.007 ns and missed
it by 0.513 ns on global-route parasitics. The clock stage named four registers that it had delayed 1.182 ns into
the window with little launch slack left:

.. code-block:: text

   cts: register status_running$_DFF_PN0_ of core delayed 1.182 ns into the window, launch slack 0.429 ns, under what routing takes
   cts: register u_sequencer.u_frame_detect.binary\[11\]$_DFF_PN0_ of core delayed 1.182 ns into the window, launch slack 0.007 ns, under what routing takes
   cts: register status_aborted$_DFF_PN0_ of core delayed 1.182 ns into the window, launch slack 0.436 ns, under what routing takes
   cts: register status_fault$_DFF_PN0_ of core delayed 1.182 ns into the window, launch slack 0.439 ns, under what routing takes

cand_1 was one ``make signoff NUM_CORES=6`` in a clean checkout of commit 29e7034, started at 02:36. At the clock
stage every sink stood inside the window at the slow corner (core_clk 2.151 to 2.563 ns, conv_clk 1.882 to
2.157 ns, host_clk 1.457 to 1.702 ns, each within its insertion budget), with 524 delay cells on core_clk and hold
+0.002 ns at slow and +0.023 ns at fast. Global route had no overflow. Detailed routing reached 0 violations after
its first routing, and the run was stopped at 04:35, in the reroute after antenna repair (22 antenna violations,
32 diodes), to free the machine for the release run's sign-off. It has no routed timing and no ECO stage.

Trial s1 ran the same flow on commit 3dee9fd, with 4 threads, through the clock stage and global route.

Cause
-----

The worst path ran from the last synchronizer stage of the sample count (binary[11]) through twelve XOR gates of
the Gray to binary decode and the comparison with the first count stage into the enable pin of that stage's clock
gate. The gate is clocked 0.8 ns ahead of the registers behind it. The XOR gates sat outside the always-on region,
and the first six drove 40 to 51 fF each, at slews of 0.57 to 0.71 ns:

.. code-block:: text

     4    0.066    0.426    0.621    3.149 ^ u_sequencer.u_frame_detect.binary[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     3    0.050    0.679    0.737    3.885 ^ _60512_/Y (sg13g2_xnor2_1)
     3    0.048    0.704    0.844    4.730 ^ _60515_/Y (sg13g2_xnor2_1)
     ...
     1    0.006    0.125    0.158   10.021 v _60557_/Y (sg13g2_nand3_1)
                   0.125    0.000   10.021 v _88601_/GATE (sg13g2_slgcp_1)
                                     0.007   slack (MET)

The status registers are always-on registers, so the region kept them beside the clock muxes in the middle of the
die, and each output buffer drove 177 fF of wire to its pin on the west edge.

Fix
---

frame_detect now compares its first count stage (gray_held) with the synchronizer in Gray code and registers the
comparison (held_changed), so no enable gate waits for the decode. The decode lies between gray_held and
sample_count. Synthesis maps it as a chain whatever form the RTL gives it (a prefix XOR of four levels came out as
a chain of ten), so gray_held carries the parity of its upper six bits in one more register, and no path crosses
more than six XOR gates. The outputs of frame_detect are the same in every cycle. This was shown with a Yosys
equivalence check (equiv_make, equiv_simple, equiv_induct) of the old and new module, which is not kept in the repository, and
the bench gives the same figures as before (18 of 18, loop latency 20,742 cycles). Coverage is 99.77% of lines and
99.19% of branches. The mutants check draws the same 30 mutants with the same verdicts as on the commit before the
change, and still fails with 25 caught against the 26 required. Both mutant proofs of tests/cases/mutant_proofs
still pass with the new module.

Placement leaves the always-on registers that drive an output port out of the region and, after global
placement, moves each of them with its port buffer to the core edge level with its pin. Leaving them out of the
region alone was not enough, because global placement still put them 960 to 1,250 um from their pins, beside their
other loads.

Results
-------

Slow corner, clock wires estimated on Metal4, as the clock stage reports them:

.. list-table::
   :header-rows: 1

   * - Figure
     - cand_1
     - trial s1
   * - Setup, slow corner
     - +0.007 ns (frame_detect to the enable gate)
     - +0.111 ns (table_b_value[7])
   * - Worst path from a frame_detect register
     - +0.007 ns
     - +4.948 ns (upper_parity to sample_count[0])
   * - Status outputs
     - +0.429 to +0.610 ns
     - +0.75 to +0.88 ns
   * - Registers with under 0.5 ns of launch slack
     - 4 (status and frame_detect)
     - 3 (sine_table port B index, 0.111 to 0.425 ns)
   * - Hold, slow and fast corner
     - +0.002 and +0.023 ns
     - +0.042 and +0.024 ns
   * - Setup, fast corner
     - +2.629 ns
     - +2.892 ns
   * - core_clk sinks after the repair
     - 2.151 to 2.563 ns, 0 outside the window
     - 2.107 to 2.528 ns, 16 outside the window by 1 ps
   * - conv_clk and host_clk sinks
     - 1.882 to 2.157 ns, 1.457 to 1.702 ns
     - 1.732 to 2.037 ns, 1.450 to 1.699 ns
   * - Global route
     - 0 overflow, 4,963,168 um, setup -0.513 ns
     - failed (GRT-0116), 590 overflow, 5,221,879 um

The status registers now launch at 2.46 ns and drive their port buffers over a few microns, but status_running
also drives its two other loads in the sequencer over 234 fF, which costs about 0.3 ns of clock to output:

.. code-block:: text

     3    0.234    0.711    0.797    3.258 ^ status_running$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     1    0.023    0.163    0.391    3.649 ^ output6925/X (sg13g2_buf_1)
                                     0.784   slack (MET)

The three sine_table registers are delayed 0.44 ns into the window. The worst endpoints (table_b_value[7] at
+0.11 ns, mac_work_en at +0.19 ns) were already among the worst in cand_1 (+0.54 ns for table_b_value[7]). They
lost slack with the new placement and were not changed here.

Global route
------------

Global route failed after 30 extra iterations, with the overflow on every layer from Metal2 to Metal5 in one area
of the north-east (x 1,476 to 2,254 um, y 1,296 to 1,606 um), among the read data nets of the frf1 store and
repair buffers. No cell moved by this change stands there. The netlist differs from cand_1's by one register and a
few gates, and global placement put the design differently, with 5% more wire. The flow writes no timing report
for a failed global route.

To compare timing anyway, both clock stage databases were routed again, one OpenROAD session each with 4 threads
and the slow corner only: the project's routing layers and adjustments, ``global_route -allow_congestion
-congestion_iterations 10`` without the pin access step, then ``estimate_parasitics -global_routing``. On cand_1
this gave -0.56 ns on the same enable pin for which the flow had reported -0.513 ns.

.. list-table::
   :header-rows: 1

   * - Global-route parasitics, slow corner
     - cand_1
     - trial s1
   * - Setup (TNS)
     - -0.56 ns (-0.56 ns), frame_detect to the enable gate
     - -0.01 ns (-0.01 ns), u_mac_array.u_lane.rotated0_im[1] to mac_work_wdata[7]
   * - Worst path from a frame_detect register
     - -0.56 ns
     - +4.80 ns
   * - Status outputs
     - +0.86 to +1.02 ns
     - +0.84 to +0.92 ns

The frame_detect paths keep 4.8 ns on global-route parasitics. The status outputs gain 0.3 ns at the clock stage
but nothing at global route, where cand_1's long output wires came out at +0.86 ns or better. The new worst path is
a path of 33 cells in the MAC lane to the work store's write data register, at +0.45 ns at the clock stage.

Not run
-------

Detailed routing, the ECO stage and sign-off were not run, and the fast corner was not timed on global-route
parasitics. Trial s1 is one placement of the changed design, and its congestion in the north-east was not traced
to a cause.
