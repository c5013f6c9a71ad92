ECO stage fanout on rc_1_7
==========================

Round 2 of rc_1_7's ECO stage left the conv_clk tree buffer ``clkbuf_3_5__f_conv_clk_i`` at a fanout of 12 against
8 in all six timing sessions, after round 1 had left none, and round 3 split it. Every step's database of that stage
was loaded read-only in OpenROAD, one session each, and the loads on the buffer's output net
(``clknet_3_5__leaf_conv_clk_i``) were listed.

.. list-table:: Loads on clknet_3_5__leaf_conv_clk_i
   :header-rows: 1

   * - Database
     - Input pins
     - Antenna diodes among them
   * - ``base/6_1_fill.odb`` (stage input), ``eco_round1.odb``, ``eco_round2_setup_func_slow.odb``
     - 4
     - 0
   * - ``eco_round2_hold_*.odb`` (six steps), ``eco_route_round2.odb``
     - 4
     - 0
   * - ``eco_round2.odb`` (antenna repair and fill of round 2)
     - 12
     - 8
   * - ``eco_round3.odb``
     - 6, and 6 on the copy ``clkbuf_3_5__f_conv_clk_i_split``
     - 4, and 4 on the copy

Cause
-----

The four loads are ``_86839_/CLK`` (an enable gate), ``tree_delay_51812754/A``, ``tree_delay_52012756/A`` and
``macro_clock_delay_1112817/A``. In round 2's hold repair at the fast corner in functional mode (45 hold buffers,
134 cells moved by the legalizer) the legalizer moved ``macro_clock_delay_1112817``, a clock stage cell that the
ECO session frees for it, from (1963.20, 268.38) to (1963.20, 275.94) um. The leaf net then counted as changed, lost
its wires and was routed again in the round's routing step (261 nets). The new route broke the antenna rule at two
gates, and the antenna repair of ``eco_route.tcl`` put four diodes beside each of them
(``ANTENNA_161`` to ``ANTENNA_168``, at ``macro_clock_delay_1112817`` and ``tree_delay_52012756``):

.. code-block:: text

   [INFO GRT-0012] Found 4 antenna violations.
   [INFO GRT-0015] Inserted 13 diodes.
   [INFO ANT-0002] Found 0 net violations.

The other five diodes went to ``scan_in[2]``, ``net14814`` and ``table_wdata[44]``. The round's timing sessions
counted the fanout with ``report_check_types``, which takes a diode pin as a load:

.. code-block:: text

   Pin                                   Limit Fanout  Slack
   ---------------------------------------------------------
   clkbuf_3_5__f_conv_clk_i/X                8     12     -4 (VIOLATED)

Sign-off counts antenna diodes as capacitance and not as fanout (``signoff help timing``, electrical), so in its
terms the buffer drove 4 loads, and round 3 ran for a miss of the stage's own count. Its setup step then split the
buffer by position and moved ``ANTENNA_162``, ``_164``, ``_166`` and ``_168`` onto the copy's net, away from
``tree_delay_52012756``, the gate they were placed for. The same count had made round 1 split ``clkbuf_0__42801_``
(7 loads and 6 diodes). Of the seven fanout violators before the stage, four were diodes: ``clkbuf_0__42801_`` (13
with 6), ``drive_offset[1]`` and ``drive_offset[2]`` (10 with 4 each) and ``fanout10053`` (9 with 1).

Fix
---

Commit 1fe0e92 counts fanout with antenna diodes aside in the timing sessions and in the setup step's choice of
buffers to split. The split moves each diode with its nearest load. It also takes a buffer over the limit by one,
whose slack of -1 ``report_check_types`` leaves blank and the old pattern skipped. The timing sessions now count
register clock pins over 150 ps at the typical corner, which the stage did not count before, and write every miss to
a list. Commit 227809b makes the stage fail when its last round still leaves a miss, printing each one, and adds
``make eco-selftest``. The hold steps still free the clock stage cells for the legalizer, so a hold round can route
a clock net again and give it diodes. These now add capacitance only.

Runs
----

Every run used rc_1_7's databases and parasitics, or copies of them in the worktree's build folder, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Scripts of f476635 (rc_1_7)
     - Fixed scripts
   * - Round 2 timing sessions on ``eco_round2.odb``
     - 1 fanout violator in each of the six sessions
     - 0 in each, slack lines identical
   * - Round 3 setup step from ``eco_round2.odb``
     - 1 clock buffer split
     - 0 split, 0 nets changed
   * - Round 1 setup step from ``base/6_1_fill.odb``
     - 4 clock buffers split, 46 nets changed
     - 3 split (``clkbuf_0__42801_`` kept), 43 nets changed, same slack at its end
   * - Stage resumed at round 2 on a copy (``ECO_RESUME=round2``)
     - three rounds, 6,324 s for the whole stage at 6 threads
     - stops after round 2 with no misses (4,345 s for round 2), PASS
   * - Setup step on ``eco_round2.odb`` with six loads added to the leaf net (10 loads, 8 diodes)
     -
     - split into 5 and 5 loads, all 8 diodes beside their gates on the copy
   * - ``make eco-selftest`` on rc_1_7's final layout
     -
     - no misses on a plain copy, 6 fanout misses on the spoiled copy (``clkbuf_0__42836_`` at 10), PASS in 467 s

The resumed round 2 repeated rc_1_7's exactly: the same hold buffers (45 and 29), the same 13 diodes and the same
slack. Sign-off's electrical, slack and clocks checks (``signoff run --only electrical,slack,clocks``) passed on its
layout: fanout at most 4 (``clkbuf_3_5__f_conv_clk_i/X``, with the note that antenna diodes count as capacitance),
setup +0.123 ns, hold +0.047 ns, clock slew 98.8 ps.

Not run: a whole ECO stage from the routed layout, the other sign-off checks on the two-round layout (among them
antenna, routing, DRC and LVS), and any run of the stage that ends with a real miss in its last round other than
the selftest.
