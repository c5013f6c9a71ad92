sequencer
=========

The sequencer runs the control loop. It watches the converter's sample count, starts one pass for every hop of 256
samples, steps the units through the pass one at a time, and between passes runs the overlap-add tail, the output ring
clear and the drive clear. It also judges the abort limits, keeps the random phase seeds, raises the root clock gate
enables and drives the status outputs. Its wait state is on core_clk_i behind an enable gate of its own, and its
pass logic on pass_clk, a root gate of core_clk_i that it opens itself (see Clocks). It is reset by core_rst_i_n.

It contains two submodules. ``frame_detect`` turns the Gray-coded sample count into frame ends, and
``abort_monitor`` judges the abort causes once per pass.

Sample count and frame ends
---------------------------

conv_if publishes the number of samples it has stored, n, as a 12-bit Gray code (sample_gray). frame_detect passes
it through a ``bus_sync``, holds it in one more register (gray_held) and loads its binary value into sample_count, so
the count that the sequencer uses is four core_clk edges behind sample_gray. The extra stage is there because a
converter reset clears the Gray register in one step, and the bus synchronizer can then catch a torn value.
conv_rst_core takes at most three edges, so the view of the count is dropped before a torn value can reach
sample_count.

gray_held is compared with the synchronizer in Gray code, and held_changed registers that comparison, so sample_count
loads in the cycle after gray_held changes and count_changed follows one cycle later. The Gray to binary decode lies
between gray_held and sample_count (binary bit i is the XOR of gray_held bits 11 down to i). With gray_held, the
parity of the upper six synchronized bits is registered (upper_parity), and bits 5 to 0 are decoded from it, so no
path crosses more than six XOR gates. Neither enable gate of the two stages waits for the decode, because an enable
gate is clocked about 0.8 ns ahead of the registers behind it (run record "Setup of the frame detection and status
paths").

The view is valid eight core_clk cycles after core reset or after conv_rst_core falls. From then on, every change of
sample_count is one new sample, because samples are at least 8 conv_clk cycles apart and the count changes by one bit
at a time. A fill counter counts samples since the view or the loop started, up to 512.

A frame end is a change of sample_count to a multiple of 256 while the fill counter shows that at least 512 samples
were written since the start. With c the count at the frame end, the frame numbering of the specification gives:

.. list-table::
   :header-rows: 1

   * - Value
     - Rule
     - Use
   * - frame number f
     - c = 256f + 256, so frame f ends with sample 256f + 255
     -
   * - frame_base
     - (256f - 256) mod 512 = c mod 512, which is 0 or 256
     - first slot of the window load, and of the head of drive frame f, (256f + 256) mod 512
   * - frame_parity
     - f mod 2 = 1 - c[8]
     - line phase of the line pass and the synthesis load
   * - pass number
     - passes started since the loop started, 0 for the first
     - random phase seeds

The frame parity follows the absolute sample count, not the pass number, so that a skipped frame does not turn the
phase reference of the later frames. Both change only when a frame end is accepted, and they hold through the tail.

A start is CONTROL.run rising, or ABORT_CLEAR ending an abort while CONTROL.run is 1 (loop_start, a rise of loop_on,
which is CONTROL.run while the engine is not aborted). It restarts the fill counter, so the first frame end after a
start is the one at which 512 samples have been written since the start. A start also drops a frame end that was
accepted before it and still waits for its window load.

A converter reset is a break, not a start. The fill counter stays at 0 while the view is invalid, and conv_if's count
restarts at 0, so the first pass after the reset is for frame 1 (c = 512), the first full frame after it. The seeds
are not reloaded and first_pass is not set, so that pass takes the next seed of the run's sequence and averages with
the profile's shift, as it would have without the reset. A core reset also invalidates the view, and leaves
CONTROL.run at 0, so the loop waits for a start.

Pass steps
----------

A pass runs the steps below in order. Every step has four phases, which are setup (one cycle, in which the clock
enables of the step rise), start (the start pulse), run (until the done pulse of the unit) and drain (four cycles,
with the enables still high). The drain lets the last store of the unit reach its macro and its done register return
to 0 before its clock stops. From a done pulse to the start pulse of the next step is therefore six cycles.

.. list-table::
   :header-rows: 1

   * - Code
     - Step
     - Start, done
     - Unit
     - Cycles, start to done
   * - 1
     - window load
     - window_start, window_done
     - frame_io
     - 522
   * - 2
     - forward FFT
     - fft_start with fft_inverse = 0, fft_done
     - fft_engine
     - 9,288
   * - 3
     - line pass
     - line_start, line_done
     - mac_array
     - 1,052
   * - 4
     - synthesis load
     - synth_start, synth_done
     - mac_array
     - 525
   * - 5
     - inverse FFT
     - fft_start with fft_inverse = 1, fft_done
     - fft_engine
     - 9,288
   * - 6
     - overlap-add head
     - ola_head_start with ola_overwrite, ola_head_done
     - frame_io
     - 522

The pass ends at ola_head_done. An accepted frame end leads to window_start three cycles later, so the sequencer adds
about 45 cycles to a pass in all, on top of the frame end detection (about 35 cycles) and the cycles of the units.

A pass that sees a break (CONTROL.run falling, a converter reset, or the start of an abort) ends when its current step
has drained, because no unit can be stopped in the middle of a step. While the engine is aborted, a pass ends after
its line pass, so it measures the powers but writes neither the synthesis input of the working store nor the output
ring.

A pass is frozen when it starts while the engine is aborted, or when a start comes while it runs. The flag is taken
at the start of the window load and held to the end of the pass. A frozen pass belongs to the run before the start, so it
ends after its line pass, mac_array leaves D and the averages unchanged, and the abort monitor does not judge it, even
when ABORT_CLEAR arrives while it runs. The restarted loop then waits for a full new frame as after any start.

Between passes the sequencer runs one task at a time, in this order of priority:

.. list-table::
   :header-rows: 1

   * - Code
     - Task
     - Start, done
     - Unit
     - Runs when
   * - 8
     - ring clear
     - ring_clear_start, ring_clear_done
     - frame_io (512 writes of zero)
     - after core reset, and after every break
   * - 9
     - drive clear
     - drive_clear_start, drive_clear_done
     - mac_array (256 writes of zero)
     - after ABORT_CLEAR while aborted and CONTROL.restart_zero = 1
   * - 7
     - overlap-add tail
     - ola_tail_start, ola_tail_done
     - frame_io
     - once the tail is due (see Tail)
   * - 1
     - window load of the next pass
     - as above
     - frame_io
     - a frame end has been accepted

A frame end that is accepted while a ring clear or drive clear runs waits for it, and is not an overrun. pass_step
reads 0 while no step or task runs.

The window load and the drive clear lower table_grant, so the sequencer leaves the idle state for either of them only
at the end of a cycle with table_req low. A frame end or a drive clear that comes during a host table access
therefore waits for its acknowledge, a few cycles. The tail and the ring clear keep the grant and start at once.

Tail
----

The head of drive frame f fills slots (256f + 256 + i) mod 512 for i = 0 to 255. The tail (i = 256 to 511) goes into
the slots that the DAC is still playing for the previous hop, so it waits until the DAC has played slot
(256f + 255 + d) mod 512, where d is DRIVE_OFFSET. In sample counts the tail is due when n - c >= d, with n the
sample_count and c the frame end count of the pass. A tail becomes pending at ola_head_done and runs as soon as it is
due and nothing of higher priority waits. A break drops a pending tail. A head that finishes after a break, while
the ring clear is still needed, leaves no tail pending, so no tail or head of the broken run is written after the ring
clear.

A head adds onto the ring only if the tail of the frame just before it was written. At each window load the sequencer
sets ola_overwrite = 0 only if a tail completed since the previous window load (tail_follows) with no break after it,
and no frame end was skipped since that load (skip_since_load). A skip does not clear tail_follows for good, because
the tail of the frame before the skipped one can still complete after the skip, while the tail of the skipped frame
itself is never written. ola_overwrite is therefore 1 for the first pass after any start or reset, after a dropped
tail and after a skipped frame. A skip in the cycle of a window load counts for the load after it.

Overrun and late drive
----------------------

A frame end that arrives while a pass runs (window load to head done), while a frame end waits, or while a tail is
pending or running, is skipped. fault_overrun pulses for one cycle (FAULT.overrun), and the next head overwrites (see
Tail). The pass or tail in progress completes.

The first sample of the head (i = 0, slot (256f + 256) mod 512) is played at sample time 256f + 256 + d. The sequencer
checks it when frame_io pulses head_first_write, the cycle in which the word is stored in the macro. The write is late
when n - c > d, that is when the core has already seen sample 256f + 256 + d stored. fault_late then pulses for one
cycle (FAULT.late). conv_if reads the DAC slot at the same conv_clk edge at which it publishes the count that
includes that sample, so a write flagged late certainly missed its slot. A write that lands less than about seven
core_clk cycles after the DAC read (the synchronizer, the two count stages and the comparison) is not flagged. A late
sample plays the old or the new word, and an undefined word where its store meets the DAC read of its slot. Such a
store is not flagged. No head is late while d exceeds the loop latency in samples at your sample rate (d of 14 or
more at 51.2 kHz). The later head samples are written every other cycle while their play times are a sample period
apart, so only the first one is checked.

Mute and ring clear
-------------------

dac_mute is a registered level to conv_if, which synchronizes it and plays zeros while it is high. It is high while
any of these holds: a ring clear is needed or running, CONTROL.run is 0, the engine is aborted, or conv_rst_core is 1.
It resets to 1.

A ring clear is needed after core reset and after every break. A break therefore mutes the DAC, drops the pending tail
and the waiting frame end, ends the running pass after its current step, and clears the ring before the DAC is
unmuted again. The DAC plays silence from the cleared ring until the first new head, which overwrites its slots. This
rule keeps stale or random ring words from reaching the shakers, after resets, after a stop and after an abort.

Abort monitor
-------------

abort_monitor judges four causes once per pass, at the done pulse of the line pass, while CONTROL.run is 1, the
engine is not aborted and the pass is not frozen.

.. list-table::
   :header-rows: 1

   * - Cause
     - Holds for a pass when
     - FAULT bit
     - Trips
   * - abort_req
     - the synchronized abort_req was high at any time since the previous judgement
     - 4, abort_req
     - at the first judgement at which it holds (request_trip = request_now)
   * - channel power high
     - power0 > POWER_HIGH or power1 > POWER_HIGH
     - 5, power_high
     - when high_passes reaches at least ABORT_FRAMES
   * - channel power low
     - power0 < POWER_LOW or power1 < POWER_LOW
     - 6, power_low
     - when low_passes reaches at least ABORT_FRAMES
   * - drive power high
     - drive_valid = 1 and power_drive > DRIVE_HIGH
     - 7, drive_high
     - when drive_passes reaches at least ABORT_FRAMES

All comparisons are unsigned. power0 and power1 are the channel powers of the line pass of this pass. power_drive is
summed by mac_array during the synthesis load, and a start does not clear it. drive_valid, on core_clk_i, is cleared
by a start and set when the sequencer enters the synthesis load step of a pass (synth_load), so the drive cause holds
only on a drive power summed by a synthesis load of the running loop, and never at a run's first judgement. A
synthesis load that began before the start does not set it. Each counter is a 4-bit count of consecutive passes for
which its power cause held, which a pass without the cause clears and which stops at 15. A cause trips once its count
is at least ABORT_FRAMES, so lowering ABORT_FRAMES below a running count trips it at the next judgement at which it
holds. When a cause trips, the monitor sets aborted and pulses the FAULT bit of every cause that tripped. The decision
is two cycles after line_done, inside the drain of the line pass, so the pass ends there. ABORT_FRAMES cannot be 0
here, because the register refuses that value and keeps its old one.

abort_req trips at the first judgement after it has been seen high, whatever ABORT_FRAMES is, and ABORT_FRAMES applies
to the three power causes only. The amplifier or chassis interlock that drives abort_req qualifies it at its source,
so holding it for ABORT_FRAMES passes of 5 ms each would only delay the stop (see the interface description, section
Abort). The request record (request_seen) holds a pulse between judgements on core_clk_i while pass_clk is stopped.

Note that the loop starts from the drive table as it stands, often zero, so the channel powers are small at first.
POWER_LOW should be raised only once the drive has built up, or the low limit aborts the loop after ABORT_FRAMES passes.

While aborted or stopped, the counters and the request record are held at zero. A converter reset leaves them as
they are. While aborted, passes end after the line pass, mac_array freezes D and the averages (the aborted level),
and the output ring is cleared and muted. ABORT_CLEAR ends the abort. If an abort and ABORT_CLEAR meet in one cycle,
the engine stays aborted.

Restart and seeds
-----------------

The loop starts when CONTROL.run rises or when ABORT_CLEAR ends an abort while CONTROL.run is 1. At every start the
sequencer loads the seeds and restarts the fill counter, so the first pass waits for a full new frame. When
CONTROL.restart_zero is 1 at ABORT_CLEAR, the drive clear runs before the next pass, so the loop restarts from zero
drive. Otherwise it restarts from the drive table, which the host may load while aborted.

The first_pass level rises at every start and falls with the first line_start at which aborted is low, so it marks
the first line pass of the run that updates the averages. A frozen pass leaves it set. mac_array replaces the averages
in that pass, because the auto and cross stores power up random and the host cannot write them.

The sequencer keeps the seeds of the last three drive frames. At a start, seed_now is RANDOM_SEED and the two older
seeds are 0, which gives phase zero. At the end of each synthesis load, the seeds move one frame back and the
sequencer steps seed_now through the 256 steps of the 32-bit Galois LFSR (feedback mask 0x80200003), one step a
cycle, so it holds the seed of the next drive frame long before the next pass.

.. list-table::
   :header-rows: 1

   * - Output
     - During pass m
     - Read by
   * - seed_now
     - seed of drive frame m
     - mac_array at synth_start
   * - seed_old
     - seed of drive frame m - 2
     - mac_array at line_start

Clock enables and owners
------------------------

The root gate enables are registers that rise with the setup phase of the step and fall after its drain. Between
passes only parser_en and host_en for host packets, mac_en for host table accesses, and pass_en for the short events
of the Clocks section are high. lane_en is mac_en without the table accesses. It enables the lane's gate in
clock_reset, so a host table access clocks the six stores and their arbiter but not the lane. Every enable resets to
1, so all nine gates are open while core reset is held and each gated register also takes its reset value at a
clock edge. A simulation that starts from a random state with the reset pin already low sees no falling reset edge,
and the gated units would otherwise leave reset with random state. The enables fall in the first cycle after the
reset ends.

.. list-table::
   :header-rows: 1

   * - Step or task
     - fio_en
     - work_en
     - fft_en
     - mac_en
     - work_owner
     - table_owner
     - table_grant
   * - idle
     - 0
     - 0
     - 0
     - table access
     - 0
     - 0
     - 1
   * - window load, head
     - 1
     - 1
     - 0
     - 0
     - 0 (frame_io)
     - 0 (frame_io)
     - 0
   * - forward and inverse FFT
     - 0
     - 1
     - 1
     - 0
     - 1 (fft_engine)
     - 1 (fft_engine)
     - 0
   * - line pass, synthesis load
     - 0
     - 1
     - 0
     - 1
     - 2 (mac_array)
     - 0
     - 0
   * - tail
     - 1
     - 1
     - 0
     - table access
     - 0
     - 0
     - 1
   * - ring clear
     - 1
     - 0
     - 0
     - table access
     - 0
     - 0
     - 1
   * - drive clear
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0

parser_en follows the parser_pending level of host_if one cycle later, and host_en follows host_busy in the same
way. mac_en is also set in every cycle that follows a cycle with table_req high, and table_grant is not lowered while
table_req is high. The table port protocol that these two rules serve is stated in :doc:`mac_array`, section Host
table port. sine_en is the OR of fft_en, fio_en and lane_en, the enables of the two sine table ports. fft_inverse and
the owners are registered with the enables and hold through the step.

table_grant is registered seven times from the same next-step decode: once for host_if and once for each of the six
stores of mac_array (store_grant, bit i for table select i). Each copy can be placed beside its load, so no one
register drives the address and data selects of every store. The keep attribute stops synthesis from merging the copies.

Clocks
------

The registers that watch the converter, the pins and the host while the engine waits are on core_clk_i. Only these
are clocked in every cycle: tail_due, fault_late, skip_since_load, the status outputs, the pass, MAC, parser and host
enables, the sample count synchronizer of frame_detect, and the request synchronizer, request record, drive_valid and
aborted level of abort_monitor. The others on core_clk_i load through enable gates that synthesis infers from their
enables:

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
   * - step, frame_pending, clear_needed, zero_needed, tail_pending, tail_follows, and the FFT, work store, frame_io,
       lane and sine enables
     - wait_step: a step runs, a request is pending (clear, drive clear, frame, or tail with tail_due), or a break,
       start, frame end or ABORT_CLEAR comes
   * - run_last, conv_rst_last, loop_last, frame_taken
     - edge_step: CONTROL.run, conv_rst_core or the loop differs from its copy, or frame_end or frame_taken is high
   * - elapsed
     - a new sample (count_changed) or frame_taken

While wait_step is low, step_next is idle and the five engine enables are 0, so none of these registers would move.
An assertion in the sequencer checks this in every cycle. The requests are written as set and clear terms, with no
branch that holds them, because synthesis would otherwise give each one a narrower enable of its own and leave it
ungated. Everything else is on pass_clk: the phases and drain count, the owners, grants and
start pulses, the frame count, parity and base, fault_overrun, pass_frozen, first_pass, ola_overwrite, head_late,
the seeds, the cycle and pass counts, the exponents and the judgement of abort_monitor.

A register on pass_clk changes only while a step or task runs, at a frame end, at a start, when a drive clear is
requested, or during the seed steps. pass_en is high in the cycle of each such event, because it is registered from
the event's cause a cycle ahead:

.. list-table::
   :header-rows: 1

   * - Event
     - Term of pass_en, one cycle earlier
   * - a step or task runs, or ends
     - step_next is not idle
   * - frame end accepted or skipped, fault_overrun pulse, first count of pass_cycles
     - CONTROL.run and frame_next (the frame end register's input) or frame_end
   * - cycle count between the frame end and the pass, window load start
     - timing_pass
   * - start (seed load, first_pass), CONTROL.run falling (abort counters cleared)
     - register_update (a register write applied, or the ABORT_CLEAR pulse)
   * - drive clear start
     - zero_needed, or register_update for the ABORT_CLEAR that sets it
   * - seed steps (256 cycles from the synthesis load's done)
     - step_next of the inverse transform, or timing_pass and then step_next of the ring clear after a break

A tail or ring clear that starts from the wait state changes no register on pass_clk at its first edge, because the
grants stay 1 and the owners 0 for both. An assertion in the sequencer checks in every cycle
that pass_en is high whenever one of these events comes.

frame_detect loads each count stage only after its input changes. held_changed, count_changed, settle, view_valid
and frame_end load only while the synchronized count differs from the held one, a change flag or frame_end is high,
the converter is in reset or the view is not yet valid (detect_step, checked by an assertion in frame_detect). The
samples since the frame end (elapsed) load only with a new sample and in the cycle after a frame accept
(frame_taken). The enable gates that synthesis infers therefore stop their clocks between samples. The load after a frame accept is needed because the converter may pause exactly
at the frame end, and elapsed would otherwise keep the previous frame's count.

Status
------

Every status output is a register on core_clk_i. The counters and exponents are on pass_clk.

.. list-table::
   :header-rows: 1

   * - Output
     - Rule
   * - status_running
     - CONTROL.run = 1, not aborted, conv_rst_core = 0
   * - status_drive_ready
     - set in the cycle after head_first_write while no ring clear is needed, cleared in the cycle after window_start
       and in the cycle after every break. A head that runs on after a break does not set it, because the break has
       set clear_needed, so it is low from the break on. The pin register drives the pin alone, and an equal register
       (drive_ready) feeds STATUS, because the pin has a 4.0 ns output budget.
   * - status_aborted
     - aborted, one cycle after the monitor
   * - status_fault
     - fault_any from the FAULT register, one cycle later
   * - pass_count[15:0]
     - passes ended since core reset, counting every pass that started (wraps)
   * - pass_cycles[31:0]
     - cycles from the accepted frame end to ola_head_done of the last pass that wrote a head, counted in 16 bits
       that stop at 65,535, more than twice the correction deadline
   * - pass_step[3:0]
     - code of the running step or task, 0 when idle
   * - fwd_exponent, inv_exponent
     - fft_exponent at the done pulse of the forward and the inverse FFT

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - From or to
   * - core_clk_i, pass_clk, core_rst_i_n
     - in
     - 1
     - clock_reset
   * - sample_gray
     - in
     - 12
     - conv_if (conv_clk domain, synchronized here)
   * - conv_rst_core
     - in
     - 1
     - clock_reset, active high
   * - ctrl_run, ctrl_restart_zero, drive_offset, random_seed, power_high, power_low, drive_high, abort_frames
     - in
     - 1, 1, 8, 32, 32, 32, 32, 4
     - host_if registers
   * - abort_clear, fault_any, parser_pending, host_busy, register_update, table_req
     - in
     - 1
     - host_if
   * - abort_req
     - in
     - 1
     - pin, synchronized here
   * - window_done, ola_head_done, head_first_write, ola_tail_done, ring_clear_done
     - in
     - 1
     - frame_io
   * - fft_done, fft_exponent
     - in
     - 1, 4
     - fft_engine
   * - line_done, synth_done, drive_clear_done, power0, power1, power_drive
     - in
     - 1, 1, 1, 32, 32, 32
     - mac_array
   * - fft_en, work_en, mac_en, fio_en, parser_en, host_en, pass_en, sine_en
     - out
     - 1
     - clock_reset
   * - lane_en
     - out
     - 1
     - clock_reset lane gate, sine table port B
   * - work_owner, table_owner, table_grant, store_grant
     - out
     - 2, 1, 1, 6
     - work_store, sine table port A, host_if, mac_array (one bit per store)
   * - window_start, ola_head_start, ola_overwrite, ola_tail_start, ring_clear_start, frame_base
     - out
     - 1, 1, 1, 1, 1, 9
     - frame_io
   * - fft_start, fft_inverse
     - out
     - 1
     - fft_engine
   * - line_start, synth_start, drive_clear_start, frame_parity, seed_now, seed_old, aborted, first_pass
     - out
     - 1, 1, 1, 1, 32, 32, 1, 1
     - mac_array (aborted is high while the engine is aborted and through a frozen pass)
   * - dac_mute
     - out
     - 1
     - conv_if
   * - fault_overrun, fault_late, fault_abort_req, fault_power_high, fault_power_low, fault_drive_high
     - out
     - 1
     - host_if FAULT register, one-cycle pulses
   * - status_running, status_drive_ready, status_aborted, status_fault
     - out
     - 1
     - pins, and host_if STATUS except status_drive_ready
   * - drive_ready
     - out
     - 1
     - host_if STATUS
   * - pass_count, pass_cycles, pass_step, fwd_exponent, inv_exponent
     - out
     - 16, 32, 4, 4, 4
     - host_if registers
