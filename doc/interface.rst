Rhodesite-VCE interface
=======================

Rhodesite-VCE is seen from outside through four groups of ports. The converter ports carry one ADC sample pair in
and one DAC word pair out for every sample, on conv_clk. Two 32-bit AXI4-Stream ports on host_clk carry packets that
write and read the registers and the spectral tables. Four status outputs and the abort input run on core_clk. The
scan ports are used in shift mode only. The pass steps and the numerics behind them are given in the specification
and in the unit descriptions.

Ports
-----

Every port is a scalar or a packed vector. Input budgets are the delay of the external source after the clock edge
(earliest change, latest arrival). Output budgets are the external receiver's requirement, given as set_output_delay
[min, max]. An output must therefore stay stable until -min ns after the edge and be valid max ns before the next
edge. The budgets count from the clock edge at the clock pin of the block, where the outside parts launch and
capture, with the clock tree of the block propagated to its registers. Inputs whose minimum is shorter than the
insertion delay of the tree pass delay cells at the port.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Budget in functional mode (ns)
   * - core_clk
     - in
     - 1
     -
     - 115 MHz, 8.695 ns
   * - core_rst_n
     - in
     - 1
     -
     - asynchronous, active low
   * - host_clk
     - in
     - 1
     -
     - 50 MHz, 20.0 ns
   * - host_rst_n
     - in
     - 1
     -
     - asynchronous, active low
   * - conv_clk
     - in
     - 1
     -
     - 13.1072 MHz, 76.293 ns
   * - conv_rst_n
     - in
     - 1
     -
     - asynchronous, active low
   * - adc_drdy
     - in
     - 1
     - conv_clk
     - in [2.0, 35.0]
   * - adc_data0, adc_data1
     - in
     - 24 each
     - conv_clk
     - in [2.0, 35.0]
   * - dac_load
     - out
     - 1
     - conv_clk
     - out [-1.0, 38.0]
   * - dac_data0, dac_data1
     - out
     - 16 each
     - conv_clk
     - out [-1.0, 38.0]
   * - s_axis_tdata
     - in
     - 32
     - host_clk
     - in [1.0, 9.0]
   * - s_axis_tvalid, s_axis_tlast
     - in
     - 1 each
     - host_clk
     - in [1.0, 9.0]
   * - s_axis_tready
     - out
     - 1
     - host_clk
     - out [-1.0, 9.0]
   * - m_axis_tdata
     - out
     - 32
     - host_clk
     - out [-1.0, 9.0]
   * - m_axis_tvalid, m_axis_tlast
     - out
     - 1 each
     - host_clk
     - out [-1.0, 9.0]
   * - m_axis_tready
     - in
     - 1
     - host_clk
     - in [1.0, 9.0]
   * - abort_req
     - in
     - 1
     - core_clk
     - in [0.0, 4.0], synchronized inside
   * - status_running, status_drive_ready, status_aborted, status_fault
     - out
     - 1 each
     - core_clk
     - out [0.0, 4.0]
   * - scan_clk
     - in
     - 1
     -
     - 25 MHz, 40.0 ns, shift mode only
   * - scan_mode, scan_en
     - in
     - 1 each
     - scan_clk
     - 0 in functional mode
   * - scan_in
     - in
     - 8
     - scan_clk
     - shift mode only
   * - scan_out
     - out
     - 8
     - scan_clk
     - 0 in functional mode

In shift mode (scan_mode = 1, scan_en = 1) every port is held to [0.0, 16.0] against scan_clk, and scan_clk clocks
every register. The status outputs and the host stream outputs come straight from a register, except s_axis_tready,
which is the AND of the input FIFO's ready register and a reset synchronizer of core_rst_n in host_clk.

Converter interface
-------------------

The converter front end drives adc_drdy high for one conv_clk cycle for each sample pair, with adc_data0 and
adc_data1 (24-bit two's complement) valid in that cycle. The block samples adc_drdy at each rising edge of conv_clk.
Two adc_drdy pulses must be at least 8 conv_clk cycles apart. Sample n is the n-th pulse taken since conv_rst_n was
last released, counting from 0, and it is written to slot n mod 512 of both input rings.

The converter domain leaves reset through a two-register synchronizer. Counting the first rising edge of conv_clk
after conv_rst_n rises as edge 1, the domain is released at edge 2, and adc_drdy is taken from edge 3 on. A pulse
sampled at edge 1 or edge 2, or while conv_rst_n is low, is ignored and gets no dac_load. Sample 0 is the first pulse
sampled at edge 3 or later. If conv_rst_n rises so close to a conv_clk edge that the synchronizer misses it at that
edge, every edge of this count comes one edge later.

For every adc_drdy the block presents one DAC word pair. dac_load is high for one conv_clk cycle, exactly L conv_clk
cycles after the adc_drdy cycle, where L is the fixed latency given in the converter interface description (at most
6). dac_data0 and dac_data1 (16-bit two's complement) change in the dac_load cycle and hold until the next dac_load,
except while the drive is muted.
For sample n the pair comes from slot (n - d) mod 512 of the output ring, where d is the DRIVE_OFFSET register, with
dac_data0 from bits 15:0 and dac_data1 from bits 31:16 of the ring word.

While the drive is muted, dac_load still pulses and both data words are 0. When the mute takes effect, the words may
change to 0 at any conv_clk edge, not only in a dac_load cycle, and after the mute ends they stay 0 until the next
dac_load presents a ring word. The drive is muted while CONTROL.run is 0, while the engine is aborted, while core
or conv is in reset, and after each reset and each abort until the engine has cleared the output ring. The cycle counts of these steps are in the sequencer description.

Host streams
------------

Both streams follow AXI4-Stream with tdata, tvalid, tready and tlast. A transfer takes place on a rising edge of
host_clk at which tvalid and tready are both high. Each stream carries packets, and tlast marks the last word of a
packet. The block uses no tkeep, tstrb, tid or tuser.

The input stream feeds a 16-word FIFO. s_axis_tready is low while the FIFO is full, and does not depend on
s_axis_tvalid. The parser takes fewer words than s_axis can deliver, so s_axis_tready can fall in a continuous stream.
The output stream is fed from a second 16-word FIFO. m_axis_tvalid is high only while a word is presented, and once
high it holds the word until it is taken, except when a reset withdraws it (see Resets). The output may pause inside
a packet, for example while a readback waits for a pass to end.

Packets are handled strictly one after the other in the order of arrival, and responses leave in the same order. A
packet is parsed word by word as it arrives, so its effects can begin before its last word has been sent. If the
output FIFO has no room for the next response words, parsing waits, and the packets behind it wait too.

Packets
-------

Word 0 of every input packet is a header.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 31:28
     - opcode
     - 1 REG_WRITE, 2 REG_READ, 3 TABLE_WRITE, 4 TABLE_READ
   * - 27:24
     - table
     - table number for opcodes 3 and 4, ignored otherwise
   * - 23:16
     - address
     - register address for opcodes 1 and 2, ignored otherwise
   * - 15:8
     - first
     - first line (0 to 255) for opcodes 3 and 4, ignored otherwise
   * - 7:0
     - count - 1
     - number of lines minus one for opcodes 3 and 4, ignored otherwise

.. list-table:: Packets and responses
   :header-rows: 1

   * - Opcode
     - Input packet (words, tlast on the last)
     - Response (words, tlast on the last)
   * - 1 REG_WRITE
     - header, value (2 words)
     - none
   * - 2 REG_READ
     - header (1 word)
     - {header[31:16], pass count[15:0]}, register value (2 words)
   * - 3 TABLE_WRITE
     - header, then word 0 and word 1 of each line from first to first + count - 1 (1 + 2 count words)
     - none
   * - 4 TABLE_READ
     - header (1 word)
     - {4'h4, table, pass count[7:0], first, count - 1}, then word 0 and word 1 of each line in order, then
       {16'h0000, pass count[15:0]} (2 count + 2 words)

The pass count is the one in STATUS bits 31:16. It counts the passes that have ended since core reset and wraps at
65,536. The REG_READ echo carries the pass count of the cycle in which the response is formed, and the register value
is read one core_clk cycle later. In a TABLE_READ response, the header carries the pass count of the cycle in which
the first line is requested, and the last word carries the pass count of the cycle after the last line's data is
queued. Table lines are only accessed between passes, so the two differ when a pass ended inside the readback, and
you should then read the lines again.

.. list-table:: Tables
   :header-rows: 1

   * - Number
     - Table
     - Access
     - Word 0 [15:0], [31:16]
     - Word 1 [15:0], [31:16]
   * - 0
     - drive
     - read, write
     - D0 real, D0 imaginary
     - D1 real, D1 imaginary
   * - 1
     - ref
     - read, write
     - R0 real, R0 imaginary
     - R1 real, R1 imaginary
   * - 2
     - frf0
     - read, write
     - H00 real, H00 imaginary
     - H01 real, H01 imaginary
   * - 3
     - frf1
     - read, write
     - H10 real, H10 imaginary
     - H11 real, H11 imaginary
   * - 4
     - auto
     - read only
     - [23:0] G00, unsigned, [31:24] zero
     - [23:0] G11, unsigned, [31:24] zero
   * - 5
     - cross
     - read only
     - [23:0] Re G01, signed, [31:24] zero
     - [23:0] Im G01, signed, [31:24] zero

Every 16-bit value is two's complement. Their scaling is given in the line pass description. A TABLE_READ returns
what the last write or line pass left in the line, and a line written by TABLE_WRITE reads back unchanged until a
pass updates it.

The auto and cross tables power up with random contents. The first line pass after every start of the loop
(CONTROL.run rising, or ABORT_CLEAR ending an abort while CONTROL.run is 1) writes every line of both with the new
line spectra, as an averaging shift of 0 would, whatever the profile and AVERAGING. Later passes average with the
profile's shift. Until that pass has run, a readback of either table returns undefined values.

Malformed packets
~~~~~~~~~~~~~~~~~

A packet is malformed when its opcode is unknown, its table or line range is not allowed, or a word's tlast does not
match its position (tlast must be on the last word of the length that the header gives, and on no other word). The
parser finds the fault at the first word that shows it, sets FAULT.packet once for the packet, and drops the rest of
the packet: it discards words up to and including the next word with tlast, then takes the following word as a new
header. If the faulty word carries tlast itself, nothing more is dropped.

.. list-table::
   :header-rows: 1

   * - Case
     - Found at
     - Effect besides FAULT.packet and the drop
   * - opcode 0 or 5 to 15
     - header
     - none
   * - REG_WRITE header with tlast
     - header
     - nothing written
   * - REG_WRITE value word without tlast
     - value word
     - nothing written
   * - REG_READ header without tlast
     - header
     - no response
   * - TABLE_WRITE to table 4 to 15, or TABLE_READ of table 6 to 15
     - header
     - no line accessed, no response
   * - first + count greater than 256
     - header
     - no line accessed, no response
   * - TABLE_WRITE header with tlast
     - header
     - nothing written
   * - TABLE_WRITE data word with tlast before the last data word
     - that word
     - the lines before that word's line are written, that line and the rest are not
   * - TABLE_WRITE last data word without tlast
     - that word
     - every line but the last is written
   * - TABLE_READ header without tlast
     - header
     - no response

A malformed packet never produces a response. A REG_WRITE that is well formed but refused by the register rules
sets FAULT.param, not FAULT.packet (see Registers).

Cut packets
~~~~~~~~~~~

A core reset can cut a packet in either direction (see Resets). An input packet that was cut is discarded through its
tlast, and sets no fault. An output packet that was cut, after at least one of its words was taken, is closed by one
marker word 0xC0DEDEAD with tlast. The marker is the first word on m_axis after the reset, and it is the only case in
which a response packet ends early.

Registers
---------

Registers are 32 bits wide and addressed by 8 bits. They belong to the core domain, so core reset sets them to their
reset values and host reset leaves them alone. Bits that a field does not cover are ignored on write and read as 0.
Addresses that the table does not list read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - read, write
     - 0x00000000
     - [0] run, [2:1] profile (0 random, 1 sine, 2 shock), [3] hold, [4] restart_zero
   * - 0x01
     - DRIVE_OFFSET
     - read, write
     - 32
     - [7:0] drive offset d in samples, 14 to 248
   * - 0x02
     - AVERAGING
     - read, write
     - 3
     - [3:0] averaging shift a for the random profile
   * - 0x03
     - LOOP_GAIN
     - read, write
     - 2
     - [3:0] loop gain shift g
   * - 0x04
     - RANDOM_SEED
     - read, write
     - 0x00000001
     - [31:0] first LFSR seed of a run, never 0
   * - 0x05
     - POWER_HIGH
     - read, write
     - 0xFFFFFFFF
     - [31:0] upper limit of either channel's power
   * - 0x06
     - POWER_LOW
     - read, write
     - 0x00000000
     - [31:0] lower limit of either channel's power
   * - 0x07
     - DRIVE_HIGH
     - read, write
     - 0xFFFFFFFF
     - [31:0] upper limit of the total drive power
   * - 0x08
     - ABORT_FRAMES
     - read, write
     - 3
     - [3:0] passes that a power limit must hold before an abort, 1 to 15, and abort_req too in release 1.3
       (see Abort)
   * - 0x10
     - STATUS
     - read only
     - 
     - [0] running, [1] drive_ready, [2] aborted, [3] fault, [7:4] pass step, [31:16] pass count
   * - 0x11
     - FAULT
     - read, write 1 to clear
     - 0x00000000
     - [0] overrun, [1] late, [2] param, [3] packet, [4] abort_req, [5] power_high, [6] power_low, [7] drive_high
   * - 0x12
     - ABORT_CLEAR
     - write only, reads 0
     -
     - any value written clears the aborted state, no effect while the engine is not aborted
   * - 0x13
     - PASS_CYCLES
     - read only
     -
     - core_clk cycles of the last pass, from the frame end seen to the head done
   * - 0x14
     - CHANNEL_POWER0
     - read only
     -
     - channel 0 power sum of the last line pass. A read during the line pass (STATUS step 3) returns the partial
       sum of that pass.
   * - 0x15
     - CHANNEL_POWER1
     - read only
     -
     - channel 1 power sum of the last line pass. A read during the line pass (STATUS step 3) returns the partial
       sum of that pass.
   * - 0x16
     - DRIVE_POWER
     - read only
     -
     - total drive power sum of the last synthesis load (a read during the synthesis load, step 4, returns the
       partial sum)
   * - 0x17
     - EXPONENTS
     - read only
     -
     - [3:0] forward block exponent, [11:8] inverse block exponent of the last pass
   * - 0x18
     - IDENT
     - read only
     - 0x52560200 in release 1.4
     - [31:16] block code 0x5256, [15:8] base revision, [7:0] metal revision (see the table of releases below)

A write takes effect at the second core_clk edge after its value word leaves the input FIFO. A write is refused
when any rule below holds. A refused write changes no register and sets FAULT.param.

- CONTROL written with profile 3.
- DRIVE_OFFSET written while CONTROL.run is 1, or with bits 7:0 below 14 or above 248.
- RANDOM_SEED written with 0.
- ABORT_FRAMES written with bits 3:0 equal to 0.
- Any write to a read-only address (0x10, 0x13 to 0x18) or to an address that the table does not list.

IDENT tells you which part you hold. The block code and the base revision are fixed in the RTL, and the base
revision changes only with a new set of base layers. Each bit of the metal revision is wired to one cell of a pair of
tie cells (one high, one low) that stand side by side in the layout, so a metal-only revision sets a bit by moving
one connection. No reset changes IDENT. A new base layout starts again at metal revision 0x00, so read the whole
IDENT to tell which of the behaviours below your part has.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - IDENT
     - Base revision
     - Metal revision
     - Change of function
   * - 1.3
     - 0x52560100
     - 0x01
     - 0x00
     - none (base layout)
   * - 1.3.1
     - 0x52560101
     - 0x01
     - 0x01
     - abort_req aborts at the first judgement after it is seen high, whatever ABORT_FRAMES is (see Abort)
   * - 1.4
     - 0x52560200
     - 0x02
     - 0x00
     - new base layers, with abort_req as in release 1.3.1

FAULT bits are sticky. Each is set by its event: a skipped frame (overrun), a late head sample (late), a refused
register write (param), a malformed packet (packet), and an abort by one of the four causes of Abort (bits 7:4),
which sets the bit of every cause that trips at that judgement. Writing 1 to a bit clears it, and writing 0 leaves
it alone. If a bit is set and cleared in the same cycle, it stays set. status_fault is the OR of bits 7:0.

ABORT_CLEAR ends the aborted state. When CONTROL.restart_zero is 1, the engine then clears the drive table before the
loop restarts, otherwise it restarts from the drive table as it stands (which you may load while aborted).

The loop starts when CONTROL.run rises, and again when ABORT_CLEAR ends an abort while CONTROL.run is 1. No pass
starts while CONTROL.run is 0, and the power registers keep their values once the step that the stop finds running
has ended. After every start, the first pass is for the first frame whose 512 samples are all written after the
start. When CONTROL.run falls, the drive is muted, a tail not yet written is dropped and the output ring is cleared,
so nothing of the stopped run is played after the next start. STATUS bits 3:0 read the four status outputs, and
bits 7:4 read the step code of the sequencer (0 while no pass or task runs), which the sequencer description lists.

The sequencer reads CONTROL, the limits and ABORT_FRAMES as levels. A change written during a pass reaches the next
pass at the latest, and whether the running pass sees it is free. The first seed of a run is RANDOM_SEED as it stands
when CONTROL.run rises.

Abort
-----

The abort causes are judged once per pass, when its line pass ends, while CONTROL.run is 1 and the engine is not
aborted. A pass that started while the engine was aborted, or that a start overtook, is not judged. A pass comes
every 256 samples, which is 5 ms at 51.2 kHz.

.. list-table::
   :header-rows: 1

   * - Cause
     - Holds at a judgement when
     - FAULT bit
     - Judgements to abort
   * - abort_req
     - abort_req was high in any core_clk cycle since the previous judgement, or since the loop started
     - 4, abort_req
     - 1
   * - channel power high
     - CHANNEL_POWER0 or CHANNEL_POWER1 of this pass is above POWER_HIGH
     - 5, power_high
     - ABORT_FRAMES in a row
   * - channel power low
     - CHANNEL_POWER0 or CHANNEL_POWER1 of this pass is below POWER_LOW
     - 6, power_low
     - ABORT_FRAMES in a row
   * - drive power high
     - DRIVE_POWER is above DRIVE_HIGH, and the synthesis load that summed it began after the run's start
     - 7, drive_high
     - ABORT_FRAMES in a row

abort_req aborts the loop at the first judgement after it has been seen high, whatever ABORT_FRAMES is, and
FAULT.abort_req is set at that judgement. ABORT_FRAMES holds a power limit for several passes so that one noisy power
estimate does not stop a test. abort_req, however, comes from the amplifier or chassis interlock, which qualifies it
at its source, and holding it for ABORT_FRAMES passes of 5 ms each (15 ms at the reset value 3, 75 ms at 15) would
delay an interlock stop for nothing. Release 1.3 (IDENT 0x52560100) counts abort_req like a power limit, ABORT_FRAMES
judgements in a row.

A cause that counts in a row trips once it has held at least ABORT_FRAMES judgements in a row, so lowering
ABORT_FRAMES below a running count trips it at the next judgement at which it holds. It restarts its count at a
judgement where it does not hold, and every count restarts when the loop stops or aborts. A converter reset leaves
the counts and the request record as they are. abort_req is synchronized inside the block, so a pulse of one core_clk
cycle that meets its input budget is seen. A request made while CONTROL.run is 0 or while the engine is aborted is not
kept. The comparisons are unsigned.

The drive power cause never holds at a run's first judgement, because the output ring then holds no drive of that run.
A start does not clear DRIVE_POWER. It keeps the sum of the last synthesis load begun before the start until the
run's first synthesis load, and the judgement ignores that sum.

Status outputs
--------------

.. list-table::
   :header-rows: 1

   * - Output
     - High while
   * - status_running
     - CONTROL.run is 1, the engine is not aborted and no converter reset is in progress
   * - status_drive_ready
     - from the cycle after the first corrected drive sample of a pass is written to the output ring, until the next
       window load starts or a break (CONTROL.run falling, a converter reset or an abort). A head that runs on after
       a break does not set it, so it is low from the break on.
   * - status_aborted
     - from any abort cause until ABORT_CLEAR is written
   * - status_fault
     - any FAULT bit is set, one core_clk cycle after the bit

The loop latency is counted from the first core_clk edge after the conv_clk edge that samples the adc_drdy of a frame's
last sample, to the rise of status_drive_ready. It is at most 28,000 core_clk cycles.

Resets
------

Each reset pin is active low. It asserts its domain asynchronously and is released through a two-register
synchronizer in that domain's clock. A domain that keeps running learns of another domain's reset through a
synchronizer of that reset pin and applies it as a synchronous clear. Every reset pin must be held low for at least
1.0 us, which is 13 conv_clk, 50 host_clk or 115 core_clk cycles, and all three clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - host_rst_n alone
     - s_axis_tready and m_axis_tvalid go low at once. Both FIFOs are flushed, a partial input packet is dropped and
       a response in progress is lost. A table line whose request was already issued is still written. Registers,
       FAULT and tables keep their values, and the engine runs on.
   * - core_rst_n alone
     - The engine stops, the drive is muted and s_axis_tready falls at once. Registers return to their reset values,
       the parser is reset and both FIFOs are flushed, so packets in them are lost. The tables keep their contents.
       A table write that was issued to its store before the reset fell is completed whole, and no later one is
       made during the reset, so a pass, drive clear or TABLE_WRITE that the reset cuts leaves every line either as
       it was or as that access writes it. The converter side keeps writing samples. On the host side, a packet that
       was cut is handled as in Cut packets.
   * - conv_rst_n alone
     - The drive is muted, the pending tail is dropped and the core forgets the sample count. The engine waits for a
       full new frame (512 samples written after the reset) before the next pass. adc_drdy is taken again from the
       third conv_clk edge after the pin rises, as given in Converter interface.
   * - two or three together
     - Each domain starts from its reset state. A host reset clears the host side's record of a cut packet, so no
       discard or marker follows a core reset that overlaps a host reset.

The host stream ports react to resets at the following host_clk rising edges. Edge 1 is the first rising edge after
the pin changes.

.. list-table::
   :header-rows: 1

   * - Event
     - s_axis_tready and m_axis_tvalid
   * - host_rst_n falls
     - low at once (asynchronous)
   * - core_rst_n falls
     - s_axis_tready low at once (asynchronous). A fall inside the setup and hold window of a host_clk edge at
       which s_axis_tvalid is high leaves it free whether that word is taken, and the host and the block may then
       disagree on it. Where the word matters, let core_rst_n fall while s_axis_tvalid is low or away from the rising
       edge of host_clk. m_axis_tvalid low from edge 4 at the latest, and possibly from edge 3. Words taken on m_axis
       before then are valid words of their packet.
   * - host_rst_n rises last
     - s_axis_tready may rise from edge 5 and is high from edge 6 at the latest
   * - core_rst_n rises, host_rst_n high for at least 4 edges before
     - s_axis_tready may rise from edge 3 and is high from edge 4 at the latest. The host side's copy of the core
       reset and the input FIFO's clear each release at edge 2, or at edge 3 if their synchronizer misses the rise,
       and the FIFO is ready one edge after its clear. A cut output packet's marker is presented from the edge at
       which s_axis_tready rises.
   * - core_rst_n rises less than 4 edges after host_rst_n
     - s_axis_tready may rise from edge 3 and is high from edge 6 at the latest, both counted from the core_rst_n
       rise

If the host was inside an input packet when core_rst_n fell (a word without tlast taken, its tlast not yet taken),
you can go on sending that packet once s_axis_tready returns. The block counts every word that the host saw taken,
because s_axis_tready is low from the fall. It takes and discards the words through the next tlast, and takes the
word after it as a header. A word presented on m_axis and not yet taken when the reset arrives is withdrawn.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - spectral tables
     - a TABLE_WRITE or TABLE_READ and a pass
     - Table lines are accessed only while no pass runs (from window load start to head done). A line request that
       is due during a pass waits, with the rest of its packet in the input FIFO, and the packets behind it wait
       too. While a line request waits, s_axis takes 17 words from the header of a TABLE_READ on (the header and
       16 behind it), or 18 from the header of a TABLE_WRITE whose first line waits (the header, word 0 and 16
       behind them). A packet that spans a frame end is split, and its later lines are accessed after the pass. To
       keep a pass from using a half-loaded table, set CONTROL.hold around a multi-packet load.
   * - spectral tables
     - two table packets on one line
     - In packet order. A TABLE_READ after a TABLE_WRITE returns the written values.
   * - registers
     - a REG_WRITE or REG_READ and a pass
     - Served at once, whatever the pass step, unless a table packet ahead of it waits for the pass.
   * - registers
     - two register packets
     - In packet order. A REG_READ after a REG_WRITE returns the new value, or the old one if the write was refused.
   * - FAULT bit
     - a write of 1 and a fault event in the same cycle
     - The bit stays set.
   * - input FIFO
     - host words and a full FIFO
     - s_axis_tready is low until the parser takes a word. No word is lost.
   * - output FIFO
     - responses and a host that does not take them
     - m_axis_tvalid stays high with the word. Parsing stops once the FIFO cannot hold the next response words.
   * - output FIFO
     - an empty FIFO
     - m_axis_tvalid is low, also inside a response.
   * - the drive
     - an abort by any cause, in any pass step or between passes
     - The causes are judged once per pass, when the line pass ends, as given in Abort. From the judgement that trips
       the abort, the drive is muted from the next sample and status_aborted rises. The running pass ends after its line
       pass, so no head is written. The engine then clears the output ring. Until ABORT_CLEAR, each pass ends after its
       line pass and leaves D and the averages unchanged. A pass that started while the engine was aborted does the same
       even if ABORT_CLEAR comes while it runs, and is not judged.
   * - input ring slot
     - the ADC write of sample n + 512 and the window load's read of sample n in the same slot
     - The window load reads every slot of its frame before the converter writes the next sample into it, at any
       adc_drdy spacing allowed, so it always reads sample n. The timing is in the frame_io description.
   * - output ring slot
     - the DAC read of slot s at sample time s + d and the head write of the same slot
     - A head sample must be in the ring before its slot is played. A head is late, and sets FAULT.late, when more
       than d samples have been written since the frame end at the cycle of its first write. A late sample plays the
       old or the new word, and an undefined word where its store meets the DAC read of its slot. Such a store is not
       flagged, nor is any write that lands within about 7 core cycles after the DAC read of its slot. No head is late
       while d exceeds the loop latency in samples at your sample rate (d of 14 or more at 51.2 kHz).
   * - output ring slot
     - the DAC read and the tail write of the same slot
     - The tail of drive frame f is written only once the sample count has reached 256f + 256 + d, so after the DAC
       has played every slot that it overwrites, and before the next window load.
   * - working store
     - window load, FFT, line pass, synthesis load, head and tail
     - One user at a time, in step order. The tail runs between passes. A frame that ends while a pass or the
       previous tail is still running is skipped as an overrun. The head after a skipped frame overwrites its slots,
       because a head adds onto the ring only if the tail of the frame just before it was written.
