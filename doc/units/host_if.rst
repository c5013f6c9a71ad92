host_if
=======

host_if joins the two AXI4-Stream ports on host_clk to the core. Each direction has an asynchronous FIFO of 16
words of 33 bits (32 data bits and tlast). On the core side a packet parser reads the input FIFO, writes and reads
the registers, requests table lines from mac_array and queues the responses into the output FIFO. The packet formats
and the register map are given in the interface description.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - stream_framer
     - host_clk
     - s_axis into the input FIFO, output FIFO into the m_axis register, the open-packet records of both streams, the
       discard after a core reset and the cut-packet marker
   * - async_fifo (u_input_fifo)
     - host_clk writes, core_clk reads, host_core_clk for the read word register
     - 16 x 33 storage, Gray pointers, pointer synchronizers, read word register (READ_REGISTER = 1)
   * - async_fifo (u_output_fifo)
     - core_clk writes, host_core_clk for the storage, host_clk reads
     - as above, without the read word register, and with a registered count of the words held
   * - host_if
     - host_core_clk
     - the stage register of the response word ahead of the output FIFO
   * - packet_parser
     - parser_clk
     - header check, packet state machine, line counter, the two words of a table line
   * - response_builder
     - none (logic only)
     - the response word for each response step
   * - table_master
     - host_core_clk
     - table_req and its fields, acknowledge capture, read data register
   * - register_file
     - host_core_clk, core_clk for FAULT
     - staged register write, refusal rules, control registers, FAULT, read multiplexer

core_clk here is core_clk_i, the ungated root below the clock mux. parser_clk and host_core_clk are root gates of
core_clk_i that the sequencer enables. The core side of the FIFO pointers and FAULT are on core_clk_i, because they
change while the engine waits without any host traffic. Of the FIFO pointers only the synchronizers are clocked in
every cycle. The others load through enable gates that synthesis infers (see FIFO pointers).

Ports
-----

Besides the host streams, host_if has these ports. Every signal on the core side is timed by core_clk_i.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - host_clk, host_rst_n
     - in
     - 1
     - host_clk_i and host_rst_i_n from clock_reset
   * - core_clk, core_rst_n
     - in
     - 1
     - core_clk_i and core_rst_i_n from clock_reset
   * - core_rst_host
     - in
     - 1
     - core_rst_n pin synchronized into host_clk, high while the core is in reset
   * - core_live_host
     - in
     - 1
     - core_rst_n pin through a reset synchronizer in host_clk, low from the fall of the pin until its release in
       host_clk, ANDed into s_axis_tready
   * - host_rst_core
     - in
     - 1
     - host_rst_n pin synchronized into core_clk, high while the host side is in reset
   * - parser_clk
     - in
     - 1
     - root gate of core_clk_i for the parser
   * - parser_en
     - in
     - 1
     - the enable of that gate, as the sequencer registers it
   * - parser_pending
     - out
     - 1
     - the parser has work (see Parser clock)
   * - host_core_clk
     - in
     - 1
     - root gate of core_clk_i for the host side registers
   * - host_en
     - in
     - 1
     - the enable of that gate, as the sequencer registers it (read only by an assertion)
   * - host_busy
     - out
     - 1
     - the host side registers may change in the next cycle (see Host side clock)
   * - register_update
     - out
     - 1
     - a register write is applied or ABORT_CLEAR pulses, for the sequencer's pass clock
   * - table_grant
     - in
     - 1
     - table lines may be requested (no pass runs)
   * - table_req, table_we, table_sel[2:0], table_line[7:0], table_wdata[63:0]
     - out
     - 
     - table request (see Table port)
   * - table_ack, table_rdata[63:0]
     - in
     - 
     - acknowledge and read data
   * - ctrl_run, ctrl_profile[1:0], ctrl_hold, ctrl_restart_zero
     - out
     - 
     - CONTROL fields
   * - drive_offset[7:0], offset_toggle
     - out
     - 
     - DRIVE_OFFSET, and a bit that flips on each accepted DRIVE_OFFSET write, for the converter side
   * - averaging_shift[3:0], loop_gain[3:0], random_seed[31:0]
     - out
     - 
     - AVERAGING, LOOP_GAIN, RANDOM_SEED
   * - power_high[31:0], power_low[31:0], drive_high[31:0], abort_frames[3:0]
     - out
     - 
     - abort limits
   * - abort_clear
     - out
     - 1
     - one-cycle pulse for each ABORT_CLEAR write
   * - fault_any
     - out
     - 1
     - OR of the FAULT bits, for status_fault
   * - status_running, status_drive_ready, status_aborted, status_fault, pass_step[3:0], pass_count[15:0]
     - in
     - 
     - STATUS fields
   * - pass_cycles[31:0], power0[31:0], power1[31:0], power_drive[31:0], fwd_exponent[3:0], inv_exponent[3:0]
     - in
     - 
     - read-only registers
   * - fault_overrun, fault_late, fault_abort_req, fault_power_high, fault_power_low, fault_drive_high
     - in
     - 1
     - one-cycle fault events from the sequencer

Every output to the core comes straight from a register, except fault_any, parser_pending, host_busy and
register_update, which are combinational from registers of the same clock root.

Input and output words
----------------------

The parser reads the input FIFO through a register. The register loads the word at the read pointer once the
write pointer, one register before the one that sets read_valid, shows that word written, so the parser does not
see the storage multiplexer and the storage word is stable when it is sampled. After each read the register still
holds the old word for one cycle, so read_valid is low in that cycle and the parser takes at most one word every
other core_clk cycle. That bounds the read path at 57.5 million words per second, more than the 50 million that
s_axis can deliver, but it is not the sustained rate. The parser spends further cycles on register writes, table
lines and responses, so s_axis_tready can fall in a continuous stream. The FIFO still holds 16 words, and a word
reaches the parser in the same cycle as through an unregistered read.

Each response word passes a stage register on host_core_clk before it is written into the output FIFO. The count of the
words held in the FIFO is registered, and includes the write of the cycle in which it is formed. The parser compares the
room with that count plus the staged word, so the room check is exact on writes and only lags on reads, which the
synchronized read pointer already shows late.

FIFO pointers
-------------

Both sides of each FIFO load their pointers only when they can move, so that their clocks stop between transfers.
The synchronizer stages run in every cycle.

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
   * - write pointer (binary, Gray, one-hot select)
     - write_step: write_enable or write_clear
   * - words held (write_count, output FIFO only)
     - count_step: write_step, the synchronized read pointer differs from the write pointer, or the count is not zero
   * - read pointer (binary, Gray), settle
     - read_step: read_clear, a word shown to the reader (read pointer differs from write_gray_seen), or settle
   * - write pointer copies (write_gray_hold, write_gray_seen)
     - read_follow: read_clear, or the synchronized write pointer differs from write_gray_hold or that from
       write_gray_seen

The synchronized read pointer never passes the write pointer, so without a write the count moves only while the two
differ or while it is not yet zero. The read side uses the words shown instead of read_enable, because the output
FIFO's read_enable follows m_axis_tready in the same cycle, and the enable of a clock gate should come from
registers. Assertions in async_fifo check in every cycle that the count and the read pointer would not move while
their enable is low.

Parser clock
------------

parser_pending is high while the input FIFO holds a word or the parser is inside a packet (any state but the header
state). The sequencer must set parser_en in every cycle that follows a cycle with parser_pending high, and may set it
more often. The sequencer registers parser_en from parser_pending, which meets this.

The clock gate passes the rising edge at the end of a cycle when, and only when, parser_en is high in that cycle. Every
strobe that the parser sends into logic outside it (FIFO pop and push, register write, packet fault, table request)
is therefore ANDed with parser_en, so that logic acts only in cycles that also clock the parser. An idle parser
with an empty FIFO has nothing to do, so one extra or missing edge while parser_pending is low changes nothing. Once
parser_pending rises, the parser keeps its clock through the whole packet, so it sees the grant and the acknowledge
record without further handshakes.

Host side clock
---------------

host_core_clk clocks every core side register of host_if but the FIFO pointers and FAULT. Each of them changes only
in the cycle after the parser ran (a staged response word, the FIFO word it fills, a staged register write and the
abort clear pulse after it), while a table request is open (its acknowledge and read data), or after an input word
was written or is on its way through the pointer synchronizer (the read word register, which must hold the word
before read_valid rises). The parser acts only in a cycle with parser_pending high, so host_busy is the OR of
parser_pending, the staged register write, table_req and that input condition. The sequencer registers host_en from
it, so the clock runs in every cycle that follows one with host_busy high. A host reset that clears the writer can raise the input condition for a few cycles without
a word. An assertion in host_if checks that host_en is high in every cycle with a response, a register write, a
table request or a valid input word.

Table port
----------

The master issues at most one request at a time, and only in a cycle in which table_grant is 1.

#. In the issue cycle the parser pops the last word of the line (for a write) and the table_master registers
   table_req = 1, table_we and table_sel. table_line and table_wdata come from parser registers, which do not change
   while the request is open.
#. table_req and every field stay constant until the cycle in which table_ack rises. table_req falls after that
   cycle, and stays low for at least three cycles before the next request.
#. For a read, table_rdata must be valid in the cycle in which table_ack rises. It is captured then.

Only a rising table_ack completes a request. An acknowledge register on mac_clk holds its value while mac_clk is
stopped, and the master must not take such a held level as the acknowledge of its next request.

mac_array takes the held request of a line once and acknowledges it once, and a request that finds table_grant at 0
stays asserted and is taken when the grant returns, so no line is lost and no line is accessed during a pass. The
protocol of the port, with the rules that mac_array and the sequencer keep, is stated in :doc:`mac_array`, section
Host table port.

.. list-table:: Word packing on the table port
   :header-rows: 1

   * - Tables
     - table_wdata, table_rdata
   * - 0 to 3
     - {word 1, word 0} = {v3, v2, v1, v0}, 16 bits each
   * - 4 (auto)
     - [23:0] G00, [55:32] G11, other bits free (the response clears them)
   * - 5 (cross)
     - [23:0] Re G01, [55:32] Im G01, other bits free (the response clears them)

A request issued in the last cycle before the grant falls waits until the grant returns. The line is then accessed
after the pass, which the readback pass counts show.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Kind
     - Why it is safe
   * - u_input_fifo.u_write_pointer_sync
     - host_clk, core_clk
     - 5-bit Gray pointer, bus_sync, then two more registers
     - one bit changes per write, the two extra registers let the clear win after a host reset
   * - u_input_fifo.u_read_pointer_sync
     - core_clk, host_clk
     - 5-bit Gray pointer, bus_sync
     - one bit changes per read
   * - u_output_fifo.u_write_pointer_sync
     - core_clk, host_clk
     - 5-bit Gray pointer, bus_sync, then two more registers
     - as for the input FIFO, after a core reset
   * - u_output_fifo.u_read_pointer_sync
     - host_clk, core_clk
     - 5-bit Gray pointer, bus_sync
     - one bit changes per read
   * - u_input_fifo storage to the read word register
     - host_clk, core_clk
     - 33-bit data through the one-hot read multiplexer
     - the register loads a word only once the synchronized pointer shows it, at least three reader cycles after
       its write
   * - u_output_fifo storage to the m_axis register
     - core_clk, host_clk
     - 33-bit data through the one-hot read multiplexer
     - a word is read at least four reader cycles after its write, through the pointer
   * - core_rst_host, host_rst_core
     - reset pins, near clock
     - bit_sync in clock_reset
     - applied as synchronous clears only
   * - core_live_host
     - core_rst_n pin, host_clk
     - reset_sync in clock_reset
     - gates s_axis_tready only, asserted with the pin and released at a host_clk edge

Each pointer and storage path must arrive within one period of the faster clock (8.695 ns), and has no hold
requirement across the crossing (set_max_delay -ignore_clock_latency with set_false_path -hold).

Resets
------

Each side of a FIFO resets asynchronously with its domain. The reset of the far domain reaches it only as a
synchronous clear from core_rst_host or host_rst_core, which empties its pointers, its extra registers, the response
stage and, on the host side, the m_axis register. The clear leaves the input FIFO's read word register as it is,
because read_valid stays low until a new word is shown. The storage has no reset, because a reset of the writer
must not change a word that the reader is taking in the same cycle. IHP has no register without a reset pin, so each storage bit ties its reset
pin high.

A reset asserts the far pointer in one step, so the reader can see a torn Gray value, or a clean 0 that looks like
19 words. The synchronized copy of the reader therefore passes two more registers that the clear also empties. The clear
is applied at the latest at the fourth reader edge after the far pin falls, if its synchronizer resolves late. A
pointer value taken at the first edge after the pin falls reaches the read logic at the fifth edge, and the clear has
priority there. The second extra register covers a reset synchronizer that resolves one cycle later than the
pointer's, or a pin wire that is longer than the reset tree. The writer needs no extra registers, because a torn
read pointer only lets it overwrite words that the same reset flushes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Host side (host_clk)
     - Core side (core_clk)
   * - host alone
     - asynchronous reset of the framer, the input FIFO writer and the output FIFO reader
     - host_rst_core clears the input FIFO reader, the output FIFO writer and the parser within 4 core_clk edges.
       Registers, an open table request and its acknowledge record stay.
   * - core alone
     - core_live_host lowers s_axis_tready at once, so the open-packet record of the input counts every word that the
       host saw taken. core_rst_host clears the input FIFO writer, the output FIFO reader and the m_axis register
       within 4 host_clk edges. The open-packet records stay, so the framer discards the rest of a cut input packet
       and queues the marker for a cut output packet
     - asynchronous reset of everything, registers included

The longest clear takes 4 host_clk edges (80 ns), and each side leaves reset 2 edges after its pin rises. The
1.0 us minimum reset therefore covers every clear with a wide margin. The framer's open-packet records are cleared
only by host reset, as the discard and the marker must outlive a core reset.

Cycle counts
------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - s_axis word to the parser
     - 4 to 5 core_clk edges through the pointer synchronizer, plus 2 if the parser clock was stopped
   * - parser, one input word to the next
     - at least 2 core_clk cycles
   * - REG_WRITE value word to the register
     - 2 core_clk edges (a staging register, then the refusal check and the write)
   * - REG_READ on an idle engine, last input word to the first response word on m_axis
     - 7 to 8 host_clk cycles, depending on the phase of core_clk
   * - table line, request to the next request
     - mac_array's acknowledge latency (table_req rising to table_ack rising) plus 4 core_clk cycles for a write
       or a read
   * - response word to m_axis
     - 1 core_clk edge into the stage register, then 4 to 5 host_clk edges through the pointer synchronizer, then
       the m_axis register

A table read needs room for 2 words a line in the output FIFO (3 for the first line, which also queues the header,
and one more for the last, which queues the pass count word) before its request is issued. The parser therefore
does not wait for room between a request and its response words.

Size and timing
---------------

flow/unit_timing.sh with CLOCKS="host_clk core_clk parser_clk" at 8.695 ns (all three clocks at the core period, so
the host side is over-constrained by 2.3 times) gives the figures below. parser_clk is timed as a separate clock,
because without it the parser registers would be unclocked in this check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 6,313, of which 1,056 are sg13g2_tiehi on the reset pins of the FIFO storage and 1,301 are sg13g2_mux2_1,
       mostly register enables that clock gate inference replaces in the flow
   * - Flip-flops
     - 1,719 (1,056 of them FIFO storage)
   * - Worst setup slack
     - +2.33 ns (core_clk group, the staged register address through its decode to the enable of a 32-bit
       register, a net of fanout 64 that the flow buffers)

The 5,500 cells of the plan compare with the 5,257 cells that remain without the tie cells. With global-route
parasitics in the placed design, the longest host_if paths ran from the storage multiplexer of the input FIFO into
the parser and FAULT, and from the parser state into the output FIFO storage. The read word register and the response
stage end both paths at a register.

Unit bench
----------

tests/unit/host/run.sh compiles the bench with Icarus and runs it six times: seeds 1 and 2 as wired, seeds 3 and 4
with the far reset pins reaching the synchronizers 12 ns late (a synchronizer that resolves a cycle late, plus wire
skew), seed 5 with a table port that works as that of mac_array, and seed 6 with both. Icarus cannot read the kit's
cell models, so the bench uses small behavioural models of the four kit cells in the clock wrappers and the IDENT
ties (mux, clock gate, tiehi and tielo), and run.sh
compiles copies of those wrappers whose instance name cell, a word that Icarus reserves, is renamed. The bench
instantiates clock_reset and host_if. A model of the sequencer drives parser_en, host_en, mac_en and the grant as the
sequencer does, and a responder on mac_clk answers table requests either one at a time, after a random delay and
sometimes with a held acknowledge, or pipelined as mac_array does. host_clk and core_clk are asynchronous, and the
core clock's phase follows the seed.

It checks reset values, writes and reads of every register, each refusal rule, FAULT set and clear in the same cycle,
the abort clear pulse and offset_toggle, the parser and host side clocks stopping when idle, full table loads, random table traffic
with and without random passes, a readback split by a pass, both FIFOs full, every malformed packet case, host and
core resets in the middle of input and output packets, and resets of the minimum length at 40 phases of traffic (host,
core) and 24 phases (both). A monitor checks s_axis_tready and m_axis_tvalid against the edge bounds of the interface
description at every host_clk edge, s_axis_tready also just after each fall of core_rst_n and at every edge while
it is low, and another checks that requests rise only under the grant and hold their fields.
Each of the six runs ends with 1,135 passed and 0 failed, 6,810 checks in all, in about 31 s. Faults put into the
RTL by hand were each caught: no discard after a core reset, no marker, strobes not qualified by parser_en, one
extra pointer register instead of two (in the runs with late reset pins), a level acknowledge instead of a rising one
(including the pipelined port), a clear that wins over a fault set, the DRIVE_OFFSET limit, the response mask of the
24-bit tables, the room check of the first line, and an s_axis_tready that stays high during a core reset.
