Skew analysis of rc_1_7
=======================

Run rc_1_7 (commit f476635) passed sign-off, but its clock tree check failed on skew at the slow and typical
corners and on scan_clk insertion. This record lists every sink that lies outside a 0.6 ns window, gives the reason
that the clock stage left it there, and measures how far routing moved each sink from the clock stage's estimate.
The margins and the insertion budget that follow from it are derived in the specification, section Clocks and
modes.

The figures come from rc_1_7's kept build. ``flow/scripts/clock_sinks.tcl`` times one database at one corner and
mode and writes a table of every register and macro clock pin: its insertion delay as the clock tree check measures
it (the mean of the early and late arrival, less the port's), its clock path up to the root mux and the worst
setup slack at its outputs. ``flow/scripts/clock_window.py`` reads one or two such tables. Three databases were
read:

.. list-table::
   :header-rows: 1

   * - Table
     - Database
     - Parasitics
   * - routed
     - the ECO stage's ``6_final.odb``, which sign-off judged
     - sign-off's extraction at each corner
   * - routed before the ECO stage
     - the ECO stage's copy of ``6_1_fill.odb``
     - the ECO stage's extraction at the slow corner, made as sign-off's
   * - clock stage
     - ``4_cts.odb``
     - estimated from placement, clock wires as the clock stage estimated them

Window
------

The window of a domain is the 0.6 ns interval that holds the most sinks. The sinks are sorted by insertion, a
window is started at each of them, and the first one that holds the largest count is kept. Macro clock pins count,
as they do in the check.

.. list-table:: rc_1_7 routed, slow corner
   :header-rows: 1

   * - Domain
     - Sinks
     - Insertion
     - Window
     - Outside
   * - core_clk (func)
     - 5,397
     - 1.546 to 2.924 ns
     - 2.128 to 2.728 ns
     - 103 (8 early, 95 late)
   * - conv_clk (func)
     - 228
     - 1.608 to 2.320 ns
     - 1.740 to 2.340 ns
     - 1 early
   * - host_clk (func)
     - 651
     - 1.363 to 1.787 ns
     - every sink
     - 0
   * - scan_clk (shift, all three trees)
     - 6,276
     - 1.421 to 2.799 ns
     - 1.979 to 2.579 ns
     - 151 (40 early, 111 late)

The clock stage's walk balanced each tree up to its 99th percentile and held two kinds of register back from it.
A register was not delayed by more than its launch slack less 0.6 ns, and a register that drives an output only to
0.45 ns below the percentile. Macro clock pins were brought to 0.3 ns below the median register. The early sinks
of core_clk are the registers that the launch slack held, one macro pin and one register whose estimate lay just
inside the window.

.. list-table:: Early sinks, slow corner (launch slack is the worst setup slack at the register's outputs)
   :header-rows: 1

   * - Sink
     - Routed
     - Clock stage
     - Launch slack, clock stage and routed
     - Reason
   * - u_fft_engine.real_from_store (below u_fft_gate)
     - 1.546 ns
     - 1.776 ns
     - 0.636, 0.801 ns
     - launch slack: the walk left it undelayed
   * - u_sine_table.u_port_b.index[0] (ungated, enable gate)
     - 1.679 ns
     - 1.860 ns
     - 0.763, 0.320 ns
     - launch slack
   * - u_mac_array.u_scheduler.idle (below u_lane_gate)
     - 1.706 ns
     - 1.806 ns
     - 0.723, 0.230 ns
     - launch slack
   * - u_fft_engine.u_butterfly.work_rdata[23] (below u_work_gate)
     - 1.900 ns
     - 2.242 ns
     - 0.776, 0.859 ns
     - launch slack, and routing took it 0.35 ns earlier against the bulk's 0.16 ns
   * - u_mac_array.line_start_held (below u_lane_gate)
     - 1.924 ns
     - 2.051 ns
     - 0.633, 0.122 ns
     - launch slack, one delay cell after the repair
   * - u_ring_adc0.macro/B_CLK (core port, below u_fio_gate)
     - 2.013 ns
     - 2.289 ns
     - (macro)
     - macro pin rule (0.3 ns below the median), and routing took it 0.28 ns earlier
   * - u_fft_engine.imaginary_from_store, u_fft_engine.u_butterfly.level0[640]
     - 2.039, 2.112 ns
     - 2.261, 2.410 ns
     - 0.666, 0.746 ns; 0.600, 0.553 ns
     - launch slack, one delay cell each after the repair
   * - dac_load (conv_clk output register)
     - 1.608 ns
     - 2.003 ns
     - (output)
     - port budget hold-back, 0.45 ns below the conv percentile

The 95 late core_clk sinks are the 64 registers error0_re, error0_im, error1_re and error1_im of the lane behind
the inferred enable gate ``_86866_``, and 31 of auto_wdata and drive_wdata behind ``_86870_``, all below
u_lane_gate. At the clock stage they stood 2.41 to 2.77 ns, inside the estimate's window, with one walk delay cell
each, because the walk padded them to the percentile. Routed they were still 2.39 to 2.70 ns. The ECO stage then made
them 0.14 to 0.27 ns later. Its first round split the tree buffer below each of the two gates (an sg13g2_buf_16 with
16 and 13 loads, over the fanout limit of 8) with a copy at the centre of half the loads. Each gate's
sg13g2_slgcp_1 output then drove two buffers and a second long wire:

.. code-block:: text

   routed before the ECO stage                 routed after it
   _86866_  sg13g2_slgcp_1  2.462 ns  16.9 fF   2.598 ns  44.1 fF  slew 0.287 ns
   _86870_  sg13g2_slgcp_1  2.012 ns  17.0 fF   2.216 ns  59.9 fF  slew 0.383 ns

In shift mode the core tree's sinks stand 0.125 ns earlier than in functional mode, since scan_clk reaches the core
mux sooner than core_clk does. The conv and host trees are aligned to the core tree's mean by the delay cells on the
scan_clk branches, not to its window. The early scan_clk sinks are the eight core_clk ones above, dac_load, the 32
dac_data registers and two ring_adc0 pins of conv_clk, and m_axis_tvalid and s_axis_tready of host_clk, output
registers that the walk held below their trees. The late ones are the 95 lane registers and 12 seed registers of the
sequencer.

Routing spread
--------------

The spread is how far each sink's insertion moved between the clock stage's estimate and the routed layout,
measured on the 4_cts.odb table against the table routed before the ECO stage, sink by sink. A common shift does
not matter to skew, but the spread around it does, and the walk must leave room for it inside the window.

.. list-table:: rc_1_7, routed less the clock stage's estimate, slow corner, sink by sink
   :header-rows: 1

   * - Domain
     - Clock wires of the estimate
     - Median
     - 1st to 99th percentile
     - Full range
   * - core_clk
     - platform (2.49 ohm, 0.145 fF a micron)
     - -0.161 ns
     - 0.289 ns
     - 0.348 ns
   * - conv_clk
     - platform
     - -0.467 ns
     - 0.116 ns
     - 0.121 ns
   * - host_clk
     - platform
     - -0.430 ns
     - 0.058 ns
     - 0.060 ns
   * - core_clk
     - Metal4
     - -0.031 ns
     - 0.141 ns
     - 0.179 ns
   * - conv_clk
     - Metal4
     - -0.092 ns
     - 0.095 ns
     - 0.095 ns
   * - host_clk
     - Metal4
     - -0.007 ns
     - 0.028 ns
     - 0.031 ns

The platform's clock wire overestimates the routed clock nets, which run mostly on Metal3 to Metal5, and the error
grows with the wire on each sink's path. In the platform estimate the work store's registers moved 0.37 ns and
the lane's drive_wdata registers 0.02 ns. Timed again with the clock wires on Metal4 (``set_wire_rc -clock -layer
Metal4``), the same clock stage database comes within 0.03 ns of the route on core_clk and its spread halves.
Metal3 (0.289 ns) and Metal5 (0.213 ns) were also tried and left more spread. Every sink kept its clock path
between the two tables.

The ECO stage moved sinks again: 116 core_clk sinks got a new clock path (the fanout splits above, two slew
buffers and the port register delays), and the full core_clk range of the move from the estimate grew from 0.348 to
0.696 ns. The 5,281 sinks whose path it left alone moved by 0.003 to 0.015 ns.

Runs rc_1_5 and rc_1_6 share one clock stage, on rc_1_5's placement. Their databases are not kept, so only domain
ranges compare, from the clock stage's log (late arrivals of the registers, divided here by the 1.05 derate) and
rc_1_6's routed check after its ECO stage. rc_1_5 has no routed clock check.

.. list-table:: rc_1_6, slow corner, ranges of a domain
   :header-rows: 1

   * - Domain
     - Clock stage, registers
     - Routed, every sink
     - Range, clock stage and routed
   * - core_clk
     - 1.820 to 3.070 ns
     - 1.970 to 3.427 ns
     - 1.250 and 1.457 ns
   * - conv_clk
     - 2.256 to 2.914 ns
     - 2.043 to 2.744 ns
     - 0.658 and 0.701 ns

On rc_1_6 the core_clk range grew by 0.21 ns from the estimate to the route, and its latest sinks (the drive_wdata
registers behind one enable gate, 354 fF on one buffer at global route) moved 0.36 ns later. These figures mix the
routing spread with the 44 registers that rc_1_6's clock stage delayed after its repair and with the ECO stage, so
they bound the spread from above and do not replace the sink-by-sink figure.

Other corners
-------------

At the typical and fast corners the same sinks spread less. The sinks inside rc_1_7's slow windows spread by 0.65
times their slow figure at the typical corner and 0.47 times at the fast corner on core_clk (0.58 and 0.36 on
conv_clk, 0.61 and 0.39 on host_clk). The full skew was 1.378, 0.845 and 0.560 ns at the slow, typical and fast
corner. A tree that meets the window at the slow corner therefore meets it at the other two.

Trial t3 on rc_1_7's placement
------------------------------

The changed clock stage ran on a copy of rc_1_7's ``3_place.odb`` with four threads (``do-cts`` of the
flow, 509 s), with the netlist of rc_1_7, so the setup-limited launch paths are still in the RTL. The stage's log
gives:

.. code-block:: text

   cts: core tree, sinks 1.261 to 2.485 ns at the slow corner, mux 0.660 ns, budget 2.660 ns, window 2.065 to 2.485 ns
   cts: core tree, 233 pins padded with 379 cells (0 behind the latest), sinks now 2.066 to 2.466 ns
   cts: conv tree, 18 pins padded with 28 cells (4 behind the latest), sinks now 1.822 to 2.216 ns
   cts: host tree, 21 pins padded with 23 cells (0 behind the latest), sinks now 1.416 to 1.701 ns
   cts: core tree after the repair, sinks 2.113 to 2.510 ns (budget 2.679 ns), 0 outside the window
   cts: 0 setup-limited registers
   cts: slow corner worst setup slack 0.030 ns

Every sink came within the window, and no register needed a launch slack below zero after the repair. The
registers that rc_1_7 held early now launch with little to spare at this estimate: u_mac_array.u_scheduler.idle
with +0.030 ns, u_mac_array.line_start_held with +0.105 ns and u_fft_engine.real_from_store with +0.294 ns. Routing
took about 0.5 ns of setup from the clock stage's figure on rc_1_7, so these paths will miss once routed unless
the RTL changes for them land. The stage now names such registers (launch slack under 0.5 ns) after its repair,
which this trial's database was built without.

.. list-table:: Clock stage of rc_1_7 against trial t3, slow corner unless stated, placement parasitics
   :header-rows: 1

   * - Figure
     - rc_1_7
     - t3
   * - Insertion and skew on the Metal4 estimate (``clock_sinks.tcl``), core_clk
     - 2.709 and 1.155 ns
     - 2.505 and 0.397 ns
   * - Same, conv_clk and host_clk
     - 2.270 and 0.623 ns, 1.795 and 0.702 ns
     - 2.228 and 0.396 ns, 1.755 and 0.311 ns
   * - Same, scan_clk in shift mode over all three trees
     - not measured
     - 2.374 and 0.489 ns
   * - Skew on the Metal4 estimate at the typical and fast corners, core_clk (scan_clk)
     - not measured
     - 0.273 and 0.206 ns (0.293 and 0.253 ns)
   * - Clock tree check on the platform's clock wire: core_clk insertion and skew
     - 2.832 and 1.056 ns
     - 2.787 and 0.591 ns
   * - Same, conv_clk insertion and skew, host_clk skew
     - 2.641 and 0.637 ns, 0.699 ns
     - 2.830 and 0.542 ns, 0.503 ns
   * - Same, scan_clk insertion and skew in shift mode
     - 2.647 and 1.056 ns
     - 2.800 and 0.789 ns
   * - Walk delay cells, core, conv, host
     - 514, 31, 25
     - 379, 28, 23
   * - Setup endpoints before the stage's repair, hold buffers inserted
     - 139, 1,364 (and a second repair)
     - 2, 1,048
   * - Worst setup and hold after the stage, slow corner
     - +0.618 and +0.053 ns
     - +0.030 and +0.013 ns
   * - Worst setup and hold after the stage, fast corner
     - +2.770 and +0.050 ns
     - +2.682 and +0.001 ns

The clock tree check reads the platform's clock wire, which on rc_1_7 read conv_clk 0.47 ns and core_clk 0.16 ns
later than the route. Its conv_clk and scan_clk insertions over 2.7 ns are that estimate's. On the Metal4 estimate,
which came within 0.09 ns of rc_1_7's route, every domain is within its budget. In shift mode the conv tree stood
0.09 ns early on the core tree in t3, because the conv and core muxes drive different loads. The stage now takes
each mux's delay from its functional input when it aligns the scan_clk branches, which this trial's database was
also built without. Hold after the stage met zero but not the flow's 0.05 ns margin, at the fast corner.

Idle power of trial t3 (``checks/idle_power.py --estimate`` on its clock stage database, placement parasitics,
the locked bench's workload) is 3.553 mW against 14.731 mW in the loop pass, 24.1%, against 23.8% for trial t2, the
clock stage of rc_1_7. The walk's smaller window costs no power here: it uses fewer delay cells, and the idle clock
power fell from 2.235 to 2.190 mW.

Trial t4: always-on registers beside the muxes
----------------------------------------------

Trial t4 places rc_1_7's netlist again from its ``3_2_place_iop.odb`` with the placement step that gathers the
always-on registers, and then runs the clock stage, four threads. The placement step found them by tracing the
core mux:

.. code-block:: text

   place: 212 always-on core_clk registers in a region of 164 um at 1216.0 859.3 um, clock roots at 1176.0 941.4 um
   [WARNING DPL-0008] Region placement check failed (212).
   [ERROR DPL-0033] detailed placement checks failed.

Global placement put 205 of the 212 inside the region, but the legalizer's check failed every member, on the
region as created and again with its edges on the site and row grid. The flow therefore releases the region after
global placement (``pin_registers.tcl``), and t4 went on from its resize step's database with the region taken
off, which differs from the flow only in that the resize step still saw the region. Setup after placement was
+0.004 ns (rc_1_7 +0.019 ns). The clock stage put the roots at the stored point, and it also carries the mux
delays in the scan_clk alignment and the report of registers with under 0.5 ns of launch slack.

.. list-table:: Trials t3 and t4, clock stage, slow corner, Metal4 estimate
   :header-rows: 1

   * - Figure
     - t3 (rc_1_7's placement)
     - t4 (always-on region)
   * - core_clk insertion and skew
     - 2.505 and 0.397 ns
     - 2.428 and 0.387 ns
   * - conv_clk, host_clk insertion and skew
     - 2.228 and 0.396 ns, 1.755 and 0.311 ns
     - 2.112 and 0.373 ns, 1.627 and 0.227 ns
   * - scan_clk in shift mode, insertion and skew
     - 2.374 and 0.489 ns
     - 2.295 and 0.397 ns
   * - Setup and hold after the stage, slow and fast corner
     - +0.030, +0.013 ns; +2.682, +0.001 ns
     - +0.007, +0.003 ns; +2.583, +0.017 ns
   * - Registers with launch slack under 0.5 ns after the walk delayed them
     - not reported by that version
     - 23, none negative
   * - Idle power against loop-pass power (estimate)
     - 24.1% (3.553 and 14.731 mW)
     - 22.3% (3.287 and 14.731 mW)

With the mux delays counted, the three trees stand within 0.01 ns of each other in shift mode, and scan_clk's skew
over all three is the core tree's. Gathering the always-on registers took the idle clock power from 2.190 to
1.921 mW. The 23 registers include the ones rc_1_7 held early (u_fft_engine.real_from_store at +0.007 ns,
u_mac_array.u_scheduler.idle at +0.096 ns, the work_rdata register at +0.134 ns) and lane registers such as
value_slot and first_v, so a routed run of this netlist is expected to miss setup on them.

Not done
--------

- The spread was measured on one run. The Metal4 estimate was fitted to rc_1_7's own route, so the walk's margin
  rests on that run alone until a run built with it is routed.
- The typical and fast corners were not measured routed before the ECO stage, only after it.
- Trials t3 and t4 were not routed, so their windows are judged on the estimate only. Global routing was not run.
- The setup margin of the registers named above rests on rc_1_7's loss of 0.5 ns from the clock stage to the
  route, not on a route of the trials.
