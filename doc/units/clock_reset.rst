clock_reset
===========

clock_reset holds every clock and reset structure of the block: a clock mux at the root of each domain, a reset
synchronizer for each domain and one that holds the host input stream during a core reset, the nine root clock gates
of core_clk, and the synchronizers through which a running domain learns of another domain's reset. It contains no
other logic, so the clock tree scripts can find each root by its instance name.

Clock roots
-----------

Each functional clock passes one ``clock_mux`` (sg13g2_mux2_2). In shift mode (scan_mode = 1) the mux selects
scan_clk, so scan_clk reaches every register and macro clock pin of all three domains.

.. list-table::
   :header-rows: 1

   * - Instance
     - Functional input
     - Output
     - Loads
   * - u_core_mux
     - core_clk
     - core_clk_i
     - the nine root gates, and the registers that run while the engine waits
   * - u_conv_mux
     - conv_clk
     - conv_clk_i
     - conv_if, port A of the three rings
   * - u_host_mux
     - host_clk
     - host_clk_i
     - host_if host side

The nine root gates are ``clock_gate`` instances (sg13g2_slgcp_1) on core_clk_i. Their enables are registered
outputs of the sequencer, and their test enable is scan_en, so every gated register shifts in shift mode. The enables
reset to 1, so every gated branch is clocked while core reset is held.

.. list-table::
   :header-rows: 1

   * - Instance
     - Enable
     - Output
     - Loads
   * - u_fft_gate
     - fft_en
     - fft_clk
     - fft_engine
   * - u_work_gate
     - work_en
     - work_clk
     - work_store and its macro
   * - u_mac_gate
     - mac_en
     - mac_clk
     - mac_array, its six macros and their host table port
   * - u_lane_gate
     - lane_en
     - lane_clk
     - the MAC lane inside mac_array (scheduler, phase generator, lane, pass inputs)
   * - u_fio_gate
     - fio_en
     - fio_clk
     - frame_io, port B of the three rings
   * - u_parser_gate
     - parser_en
     - parser_clk
     - host_if packet parser
   * - u_host_gate
     - host_en
     - host_core_clk
     - host_if core side: register file but FAULT, table master, response stage, output FIFO words, input FIFO word
       register
   * - u_pass_gate
     - pass_en
     - pass_clk
     - sequencer pass logic and the judgement of abort_monitor
   * - u_sine_gate
     - sine_en
     - sine_clk
     - sine_table

lane_en is never high without mac_en, so the lane sees only edges that mac_array also sees. The sequencer describes
which step or event raises which enable. The registers that watch other domains or the pins while the engine waits
stay on core_clk_i: the synchronizers of this unit, frame_detect, the abort request synchronizer and the aborted
level, the core side of both FIFO pointers, FAULT, the status outputs and the wait state of the sequencer with the
nine enables. Only the synchronizers, the abort record and level, drive_valid, the status outputs, tail_due,
fault_late, skip_since_load and the pass, MAC, parser and host enables are clocked in every cycle. The others (the FIFO pointers and counts, FAULT, the
frame detection flags, the count stages, the samples since a frame end, the edge registers, and the step, requests
and engine enables of the sequencer) load through enable gates that synthesis infers, which stay closed between
changes.

Domain resets
-------------

Each domain has a separate active-low reset pin. A ``reset_sync`` in the clock of the domain asserts the domain
reset asynchronously and releases it after two rising edges. When scan_mode is 1, the synchronizer passes the raw pin
through, so shifted data cannot reset a domain.

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - Clock
     - Output
     - Resets
   * - u_core_reset
     - core_rst_n
     - core_clk_i
     - core_rst_i_n
     - every core register, port B of the three rings, every gated unit
   * - u_conv_reset
     - conv_rst_n
     - conv_clk_i
     - conv_rst_i_n
     - conv_if, port A of the three rings
   * - u_host_reset
     - host_rst_n
     - host_clk_i
     - host_rst_i_n
     - host_if host side
   * - u_core_host_reset
     - core_rst_n
     - host_clk_i
     - core_live_host
     - none, holds s_axis_tready low in host_if

core_live_host is low from the fall of core_rst_n and rises at the second host_clk edge after the pin rises, or the
third if the first stage misses the rise. host_if ANDs it into s_axis_tready, so s_axis takes no word while the core
is in reset. It cannot wait for core_rst_host below, which rises up to three host_clk edges after the fall, because
the core reset flushes any word taken in those edges. host_rst_n does not reset it.

A domain does not take the reset of another domain as an asynchronous reset, because a running register could then
sample a half-cleared pointer. Instead, each far reset pin is passed through a ``bit_sync`` in the near clock and reset
by the reset of the near domain. The near side applies the result as a synchronous clear of its half of every crossing and of
any state that must forget the far side. The outputs are active high: 1 means that the far domain is in reset. While
the near domain is itself in reset, the output reads 1, so the near side starts by assuming that the far side is
also in reset, and learns otherwise two edges after its release.

.. list-table::
   :header-rows: 1

   * - Output
     - Far pin
     - Near clock and reset
     - Used by
   * - conv_rst_core
     - conv_rst_n
     - core_clk_i, core_rst_i_n
     - sequencer (mute, tail drop, sample count view)
   * - host_rst_core
     - host_rst_n
     - core_clk_i, core_rst_i_n
     - host_if core side (FIFO read and write clears, parser)
   * - core_rst_host
     - core_rst_n
     - host_clk_i, host_rst_i_n
     - host_if host side (FIFO clears, cut packet handling)
   * - core_rst_conv
     - core_rst_n
     - conv_clk_i, conv_rst_i_n
     - conv_if (mute)

Minimum reset length
--------------------

Every reset pin must be held low for at least 1.0 us (115 core_clk, 50 host_clk and 13 conv_clk cycles), with all
three clocks running. The longest chain that a reset must clear starts at core_rst_n and ends in the conv domain:

#. The core_rst_conv synchronizer needs up to three conv_clk edges (one to catch the pin, two stages), 229 ns.
#. conv_if mutes in the next edge, 76 ns.
#. The mute request of the sequencer, already high from the core reset, reaches conv_if in parallel through a
   separate two-stage synchronizer.

That is about 310 ns. On the core side, conv_rst_core takes up to three core_clk edges (26 ns), after which the
sequencer has dropped its view of the sample count and the pending tail, and the synchronized sample count settles at
zero within three more edges. The host FIFO flushes are given in the host_if description. The 1.0 us minimum
therefore covers the synchronizers and clears of this unit about three times over in the slowest clock.

Crossings into and out of the core
----------------------------------

Every signal between clock domains crosses at one of the places below. Each multi-bit value crosses as a Gray code or
as a value qualified by a synchronized toggle, so no bus is sampled while it changes.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Method
     - Place
   * - sample_gray[11:0]
     - conv_if, sequencer
     - Gray code, ``bus_sync`` (two stages), decoded in core_clk
     - sequencer (frame_detect)
   * - dac_mute
     - sequencer, conv_if
     - level, ``bit_sync``
     - conv_if
   * - drive_offset[7:0]
     - host_if registers, conv_if
     - static value qualified by offset_toggle, whose change crosses through a ``bit_sync``
     - conv_if
   * - abort_req
     - pin, sequencer
     - level, ``bit_sync``
     - sequencer (abort_monitor)
   * - host words in, responses out
     - host_if host side, core side
     - two asynchronous FIFOs of 16 words of 33 bits, Gray pointers
     - host_if
   * - the three far resets
     - each reset pin, the other domains
     - ``bit_sync`` as above
     - clock_reset
   * - core_live_host
     - core_rst_n pin, host_if host side
     - ``reset_sync``, asserted with the pin and released by host_clk
     - clock_reset, gating s_axis_tready in host_if
   * - ring_adc0, ring_adc1, ring_dac
     - conv_if, frame_io
     - two-port macros, port A on conv_clk_i, port B on fio_clk
     - the ordering rules of the sequencer description keep both ports off one slot at one time

The ring macros are the only place where data crosses without a synchronizer. The sample count keeps their accesses
in order. The core reads a slot only once the count says that the sample is stored, and writes a DAC slot only before
it is played (head) or after it was played (tail).
