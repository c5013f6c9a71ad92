Rhodesite-VCE specification
===========================

Rhodesite-VCE is the closed-loop shaker control engine of a vibration test controller. It closes random, sine and
shock loops for two shakers and two control accelerometers on IHP SG13G2 at 115 MHz. The block is one flat level,
``rhodesite_vce``, with about 33,000 standard cells and ten SRAM macros. It runs one control loop pass for every hop
of 256 samples. A pass reads the newest 512-sample frame of both accelerometers, transforms it, updates the averaged
spectra and the drive spectrum line by line, synthesizes the next drive frame and overlap-adds it into the output
ring. Between passes the engine waits with its large clock branches gated off.

The ports, packets and registers are given in :doc:`interface`. The pipeline and arithmetic of each unit are
described in the unit descriptions listed in the Units table, and the bit-exact reference model follows them.

Data flow
---------

The converter interface writes each 24-bit ADC sample pair into two input rings and presents one DAC word pair from
the output ring for every sample. When the sequencer sees a frame end through the synchronized sample count, it runs
the pass steps in order:

#. The window load reads the frame's 512 samples of both channels oldest first, multiplies them by the profile's
   analysis window and writes them into the working store as one complex frame (channel 0 real, channel 1 imaginary).
#. The FFT engine transforms the frame in place with block floating point.
#. The line pass separates the two channels from Z[k] and Z[512-k] for each line k, updates the auto and cross
   spectra, turns the measured spectrum back into the drive's phase reference, forms the error against the reference
   profile and updates the drive spectrum through the line's inverse 2x2 frequency response.
#. The synthesis load applies the new frame's phase to the drive spectrum and writes the Hermitian pair of every line
   into the working store.
#. The FFT engine runs the inverse transform.
#. The overlap-add head applies the synthesis window and adds the first 256 samples onto the previous frame's tail in
   the output ring. The pass ends here.

The tail of the frame (its last 256 samples) is written by a separate task once the DAC has played the previous hop,
and before the next window load overwrites the working store.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Job
     - Page
   * - conv_if
     - conv_clk
     - ADC capture, input ring writes, DAC ring reads, DAC outputs, Gray sample count
     - :doc:`units/conv_if`
   * - host_if
     - host_clk, core_clk, gated in part
     - AXI4-Stream ports, two asynchronous FIFOs, packet parser, registers, response builder
     - :doc:`units/host_if`
   * - frame_io
     - core_clk, gated
     - Window load, overlap-add head and tail, DAC ring clear
     - :doc:`units/frame_io`
   * - work_store
     - core_clk, gated
     - 512x64 working store and its request multiplexer
     - :doc:`units/work_store`
   * - fft_engine
     - core_clk, gated
     - Radix-2 transform with block floating point
     - :doc:`units/fft_engine`
   * - mac_array
     - core_clk, gated
     - Line pass, synthesis load, the six spectral stores and the host table port
     - :doc:`units/mac_array`
   * - sine_table
     - core_clk, gated
     - Quarter-wave cosine table for twiddles, windows and line phases
     - :doc:`units/sine_table`
   * - sequencer
     - core_clk, gated in part
     - Pass state machine, tail task, abort monitor, status, clock gate enables
     - :doc:`units/sequencer`
   * - clock_reset
     - all
     - Clock muxes, root clock gates, reset synchronizers
     - :doc:`units/clock_reset`

Profiles
--------

A profile is a reference phase mode, an averaging rule and an analysis window. The synthesis window is the Hann
window for every profile, because Hann windows at a hop of half their length add up to one.

.. list-table::
   :header-rows: 1

   * - Profile
     - CONTROL.profile
     - Line phase
     - Averaging
     - Analysis window
   * - random
     - 0
     - fresh random phase for each line and frame
     - exponential, shift from AVERAGING
     - Hann (a = 0.5)
   * - sine
     - 1
     - loaded phase
     - shift 1
     - Hamming (a = 0.54)
   * - shock
     - 2
     - loaded phase
     - none (replace)
     - rectangular

The window is w[n] = a - (1 - a) cos(2 pi n / 512), so one cosine table serves all three profiles and the twiddles.

The first line pass of every run replaces the averages in every profile, as an averaging shift of 0 would, and the
later passes average as the table gives. A run starts when CONTROL.run rises and again when ABORT_CLEAR ends an abort
while CONTROL.run is 1. A pass that leaves the averages alone, such as one that runs while aborted, is not counted as
the first. The auto and cross stores power up with random contents that the host cannot write, and an exponential
average would keep a trace of them in every later pass.

Sample, frame and slot numbering
--------------------------------

Sample n is the n-th sample pair written since the converter domain left reset. It is written to slot n mod 512 of
both input rings. Frame f holds samples 256f - 256 to 256f + 255 and ends with sample 256f + 255. The window load
reads the frame oldest first, so element j (0 to 511) comes from slot (256f - 256 + j) mod 512.

Drive frame f, made by the pass of frame f, has samples i = 0 to 511. Sample i belongs in slot (256f + 256 + i) mod 512
of the output ring. With a drive offset of d samples, the DAC plays slot s while ADC sample s + d is written, so drive
sample i is played at sample time 256f + 256 + i + d. The head (i = 0 to 255) must therefore be in the ring within d
samples of the frame end, and the tail (i = 256 to 511) can be written only once the DAC has played slot
(256f + 255 + d) mod 512, that is once the sample count reaches 256f + 256 + d.

The drive offset must exceed the pass latency in samples (13 at the 28,000-cycle limit and 51.2 kHz) and leave the
tail time to finish before the next frame end. The legal range is 14 to 248. The register is written only while
CONTROL.run is 0, and a value outside the range, or a write while CONTROL.run is 1, aborted or not, is refused and
flagged.

Line phase
----------

The forward transform is X[k] = sum x[n] exp(-j 2 pi k n / 512) and the inverse x[n] = sum X[k] exp(+j 2 pi k n / 512),
before the block-floating-point scaling. Phases are held in 10 bits, 1,024 to a turn.

A line k advances by (-1)^k over one hop of 256 samples, and by exp(-j 2 pi k d / 512) over the drive offset. Both are
removed so that the measured spectrum and the drive spectrum share one phase reference at every line and offset:

- The synthesis load of pass f multiplies D[k] by exp(j 2 pi psi / 1024) with
  psi = (p(k, f) + 512 k (f mod 2)) mod 1024.
- The line pass of pass m multiplies the measured X0[k] and X1[k] by exp(j 2 pi phi / 1024) with
  phi = (2 k d + 512 k (m mod 2) - p(k, m - 2)) mod 1024, and forms E = R - Y from the result Y.

p(k, f) is the 10-bit random phase of line k in drive frame f, and zero for sine and shock. The measured frame of pass m
holds more of drive frame m - 2 than of any other frame at a small offset (498 of its 512 samples at d = 14), so the
line pass removes the phases of that frame. With plant gain 1, the sine profile and an identity inverse response, the
loop then settles at D = R / c at every line and offset, where c is the fixed scale of windows, transforms and
alignment given in :doc:`units/mac_array`. For the random profile, the part of the measured frame that carries frame
m - 2 shrinks as d grows, so the host scales the random reference by the window-overlap gain at its offset.

The random phases come from a 32-bit Galois LFSR with the feedback mask 0x80200003. It steps once for each line, and
p(k, f) is the low 10 bits of the state after the step for line k. The seed of frame f + 1 is the state after frame
f's 256 steps, and the first seed is RANDOM_SEED. Frames before the first pass of a run use phase zero.

Pass schedule
-------------

The figures below are the units' cycle counts from start to done at one MAC lane. The sequencer adds a few cycles
between steps, and the testbench measures the whole loop latency.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Store traffic
   * - Frame end seen through the synchronized sample count
     - 35
     -
   * - Window load
     - 522
     - both input rings read, work written
   * - Forward FFT, 9 stages
     - 9,288
     - work read, read, write, write for each butterfly
   * - Line pass, 256 lines
     - 1,052
     - work two reads, auto and cross read and write, drive read and write, ref, frf0 and frf1 read
   * - Synthesis load
     - 525
     - drive read, work two writes for each line
   * - Inverse FFT, 9 stages
     - 9,288
     - as forward
   * - First corrected drive sample in the ring
     - 11
     -
   * - Total to the first corrected sample
     - 20,742 measured by the testbench (at most 20,746 over the runs)
     - against the 28,000-cycle correction deadline (26% margin)
   * - Rest of the overlap-add head
     - 511
     - work read, output ring read and write
   * - Tail, a separate task after the DAC has played the previous hop
     - 267
     - work read, output ring write

A butterfly reads B, then A two cycles later, and writes B' and A' in the slot after next, 7 and 9 cycles after its
first read. Each stage waits for the previous stage's last write and block exponent, so a stage boundary costs two
idle slots (8 cycles). The 9-cycle read to write-back limit of the requirements is checked by an assertion on every
write.

Registers and status packets are served during a pass. A table write or readback that reaches the parser during a
pass waits in the FIFO until the pass ends, and one that spans a frame end is split across it. You should therefore
set CONTROL.hold around a multi-packet load. While hold is set, a pass still measures and averages, but it leaves D
unchanged and reads neither ref nor the inverse response. Every readback packet carries the pass count in its header
and in its last word, so you can see a readback that a pass split.

Identification
--------------

The IDENT register (address 0x18, read only) holds the block code 0x5256 in bits 31:16, the base revision in bits
15:8 and the metal revision in bits 7:0.

.. list-table::
   :header-rows: 1

   * - Release
     - Base revision
     - Metal revision
     - IDENT
     - Change
   * - 1.3
     - 0x01
     - 0x00
     - 0x52560100
     - base layout, every metal revision bit on its tielo
   * - 1.3.1
     - 0x01
     - 0x01
     - 0x52560101
     - bit 0's net moved from its wrapper's tielo to the tiehi beside it, and abort_req trips at its first
       judgement (see Faults and abort)
   * - 1.4
     - 0x02
     - 0x00
     - 0x52560200
     - new base layers, every metal revision bit on its tielo, abort_req as in release 1.3.1

The block code and the base revision are constants of the register file, and the base revision is raised only with new
base layers. Each metal revision bit comes from a ``metal_rev_bit`` wrapper, which holds one sg13g2_tiehi and one
sg13g2_tielo and connects the bit to one of them. Both ties of every wrapper are kept in synthesis, set dont_touch
before the floorplan step (whose dead-logic removal and tie fanout repair would otherwise delete the unused tie and
replace the used one), and placed side by side and locked after global placement. A metal-only revision therefore
changes a bit by moving the bit's net from one tie to its neighbour. A write to IDENT is refused and sets FAULT.param,
as for every read-only address.

Faults and abort
----------------

A frame that ends while a pass or the previous tail is still in progress is an overrun and is skipped. A head sample
written after its slot was played is a late drive. Both set status_fault through the FAULT register.

Abort mutes the drive from the next sample and sets status_aborted until the host writes ABORT_CLEAR. The causes are
judged once per pass, at the end of its line pass. They are abort_req, a channel power above POWER_HIGH, a channel
power below POWER_LOW (a loose or failed accelerometer) and a total drive power above DRIVE_HIGH. The drive power
cause holds only on a drive power summed by a synthesis load of the running loop, so it never holds at a run's first
judgement (after CONTROL.run rises or ABORT_CLEAR ends an abort). At that judgement the output ring holds no drive
of the run, because the stop or the abort cleared it.

.. list-table::
   :header-rows: 1

   * - Release (IDENT)
     - abort_req
     - Power limits
   * - 1.3 (0x52560100)
     - held for ABORT_FRAMES passes
     - held for ABORT_FRAMES passes
   * - 1.3.1 (0x52560101) and 1.4 (0x52560200)
     - trips at the first judgement after it has been seen high
     - held for ABORT_FRAMES passes

ABORT_FRAMES holds a power limit for several passes so that one noisy power estimate does not stop a test. abort_req
comes from the amplifier or chassis interlock, which qualifies it at its source. Holding it for ABORT_FRAMES passes
of 5 ms each (15 ms at the reset value 3, 75 ms at 15) delays an interlock stop for nothing, so the block trips on it
at the first judgement. The exact rules are given in :doc:`interface`, section Abort.

While aborted, passes freeze D and the averages, and the output ring is cleared. A restart begins from zero drive
(CONTROL.restart_zero) or from a drive table that the host loads.

Resets
------

Each domain has a separate active-low reset pin, asserted asynchronously and released through a two-flop
synchronizer in the clock of that domain. A domain that keeps running does not take the reset of another domain as
an asynchronous reset. It synchronizes the far reset pin into its clock and applies it as a synchronous clear of its
side of every crossing, so no running register can sample a half-cleared pointer. Every reset pin must be held low for at least
1.0 us, which covers two synchronizer stages and the flush of every crossing in the slowest clock (13 conv_clk
cycles, 50 host_clk cycles, 115 core_clk cycles).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n alone
     - The engine stops and the DAC is muted. s_axis_tready falls with the pin, m_axis_tvalid a few host_clk edges
       later, and both stay low while the parser and both FIFOs are cleared. The tables keep their contents. The
       converter side keeps writing samples. After the reset the host side discards the rest of an input packet
       through its tlast, and closes a cut output packet with the marker word 0xC0DEDEAD and tlast.
   * - conv_rst_n alone
     - The DAC is muted, the pending tail is dropped, and the core forgets the sample count. The engine waits for a
       full new frame.
   * - host_rst_n alone
     - Both FIFOs are flushed and a partial packet is dropped. Registers and tables keep their values.
   * - all together
     - Every domain starts from its reset state.

After a core or converter reset, and when an abort starts, the engine clears the output ring before it unmutes the
DAC. A head adds onto the ring only if the tail of the frame just before it was written, and otherwise overwrites
its slots. This covers the first head after a reset or start, after a dropped tail and after a skipped frame, so
the DAC does not play stale or random ring contents.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - core_clk
     - west
     - 8.695 ns (115 MHz)
     - 0.261 ns
     - 0.05 ns
     - func
   * - conv_clk
     - south
     - 76.293 ns (13.1072 MHz)
     - 2.289 ns
     - 0.05 ns
     - func
   * - host_clk
     - west
     - 20.0 ns
     - 0.600 ns
     - 0.05 ns
     - func
   * - scan_clk
     - north
     - 40.0 ns
     - 1.200 ns
     - 0.05 ns
     - shift

The setup uncertainty is 3% of each period. The clocks are asynchronous to one another. In shift mode (scan_mode = 1,
scan_en = 1) a clock mux at the root of each domain selects scan_clk, so scan_clk reaches every register and macro
clock pin. Every clock gate is an sg13g2_slgcp_1 whose test enable is scan_en. Capture is not a signed-off mode.

Insertion delay is measured from the clock port to each sink, and skew across all sinks of a domain, macro clock pins
included. The limits are 0.6 ns of skew in every domain at every corner and in both modes, and 3.0 ns of insertion
on core_clk and 2.7 ns on the others. In shift mode scan_clk is one domain over all three trees. The three clock
muxes are therefore placed together, scan_clk enters at the middle of the north edge, and the scan_clk branches into
the conv and host muxes carry delay cells that put those trees' windows on the core tree's window in shift mode
only. The tree builder leaves a net with one sink alone, so the clock stage buffers each trunk from its pin to its
mux with an sg13g2_buf_16 every 500 um (trial t1). The muxes, the root gates and the trunk buffers are fixed once
legalized, because the tree builder otherwise moves clock cells towards their fanout.

Each clock's insertion is shared out between the segments below. The budget is set at the slow corner, which binds:
on rc_1_7 the typical corner's insertion was 0.63 times the slow corner's and the fast corner's 0.43 times. The
figures of rc_1_7 are routed, on sign-off's slow parasitics.

.. list-table:: Insertion budget per segment, slow corner
   :header-rows: 1

   * - Segment
     - rc_1_7
     - Budget
   * - core_clk pin to the core mux input
     - 0.402 ns
     - 0.45 ns
   * - conv_clk pin to the conv mux input
     - 0.445 ns
     - 0.45 ns
   * - host_clk pin to the host mux input
     - 0.442 ns
     - 0.45 ns
   * - scan_clk pin to the core mux input
     - 0.274 ns
     - 0.30 ns
   * - Clock mux, input to output
     - 0.203 to 0.212 ns
     - 0.22 ns
   * - Core mux output to the core_clk sinks
     - 0.941 to 2.319 ns
     - 1.50 to 2.10 ns
   * - Conv mux output to the conv_clk sinks
     - 0.959 to 1.671 ns
     - at most 1.90 ns
   * - Host mux output to the host_clk sinks
     - 0.711 to 1.135 ns
     - at most 1.90 ns
   * - scan_clk pin to the conv and host mux inputs
     - 0.498 and 0.852 ns
     - set by the window alignment

core_clk then takes at most 0.45 + 0.22 + 2.10 = 2.77 ns against its 3.0 ns, and scan_clk over the core tree
0.30 + 0.22 + 2.10 = 2.62 ns against 2.7 ns. conv_clk and host_clk take at most 0.45 + 0.22 + 1.90 = 2.57 ns. In
shift mode the conv and host trees stand on the core tree's window, so scan_clk's insertion over them is the core
tree's figure within the alignment's 0.06 ns. The core tree is the binding segment, because scan_clk's limit is
0.3 ns lower than core_clk's while scan_clk reaches the core mux only 0.13 ns sooner. The 0.08 ns left below
2.7 ns is for the ECO stage's clock edits.

The clock stage keeps the sinks of each domain within 0.42 ns on its own estimate at the slow corner. This is the
0.6 ns limit less the routing spread, 0.18 ns on rc_1_7's core_clk: sink by sink, the route moved the clock stage's
estimate by -0.08 to +0.10 ns about a common shift of -0.03 ns, with clock wires estimated on Metal4 (conv_clk 0.10
ns, host_clk 0.03 ns). The platform's clock wire (2.49 ohm and 0.145 fF a micron) gave a spread of 0.35 ns, so the
stage times its clock wires on Metal4. The window ends at the domain's latest sink, or where the tree's budget less
0.10 ns ends if that is earlier, because the largest move of a sink from the estimate to the route was +0.10 ns.
The figures are in the run record "Skew analysis of rc_1_7", sections Window and Routing spread.

The core mux drives only the root gates and three buffers. A root gate is a clock gate instantiated in the RTL,
which the stage finds as an sg13g2_slgcp_1 that keeps its instance path (synthesis numbers the inferred ones) and
whose clock comes from the core mux through buffers only. The root gates stand in columns of eight beside the core
mux. The three buffers take every other core_clk load: one the enable gates, one the registers that drive an output
or launch with under 1.0 ns of slack at ideal clocks, and one the other registers (trial t2). The enable gates on the
first buffer stand in the root gates' columns, so the long wire from each to its registers lies below the gate and
toggles only while the gate is open. The tree builder builds each branch below them without latency balancing
(``-no_insertion_delay``), because that balancing padded every branch up to the deepest with chains of buffers.

The always-on core_clk registers, whose clock pin reaches the core mux through buffers only, are placed together
beside the clock muxes. Before global placement the placement step finds them by tracing the core mux output and
takes the clock roots at the centroid of the core_clk registers of the first placement, off any macro and its
halo. It puts the registers in a fence region (group ``always_on``), square and sized for them at half density, on
the first side of the roots that is clear of macros (east, west, north, south), and stores the root point in the
block, where the clock stage finds it. The region is released after global placement, and the legalizer keeps the
registers where global placement put them. Kept as a fence, it failed the legalizer's region check for every
member (DPL-0008), and it would keep the clock stage's buffers and the hold buffers out. A database placed without
the region gets its roots at the centroid of its placed core_clk registers.

The clock stage balances each tree afterwards at the slow corner. Registers behind an inferred enable gate arrive
about 0.55 ns after the ungated registers of their branch, because the gate and its subtree add levels. The stage
walks each tree down from its mux. A tree cell whose sinks fit the window and start below it gets the delay cells
that centre them on it. A wider subtree gets what its latest sink allows, less 0.06 ns for the spread of the delay
cells about their nominal delay, and passes the rest to the cells that it drives. A register below the window on a
leaf net is brought to the window's centre, and a macro clock pin to its first quarter, because an SRAM's read path
is the longer one. The delay cells are sg13g2_dlygate4sd1_1 to sd3_1, and an sg13g2_buf_2 for the last 0.1 ns. The
delay that a gate's subtree needs goes onto each load of the gate's output, not ahead of its clock input, because
there it toggles only while the gate is open. The walk aims at the window less 0.04 ns, which the timing repair and
its legalization may use, and a sink that ends up below that gets cells, shared with its neighbours on one net. Output registers and registers with little launch slack are delayed like the others, since a path
that needs an earlier launch clock is pipelined or replicated in the RTL. After its timing repair the stage names every sink that
is still outside the window and every register that the walk delayed whose launch slack is then negative, with the
slack. Balancing at the roots by branch medians, as the third and fourth runs did, padded every branch by up to
1.1 ns to the latest median and left the gated registers 0.55 ns behind.

Before the walk, the first tree buffer below each enable gate is moved next to the gate, a tree buffer over the
fanout limit of 8 gets copies beside it for each further group of eight loads, and a leaf buffer more than 80 um
from the centre of its registers is moved there. The tree builder puts the first and last at branch points of its
own. On the routed release the gates' weak outputs drove wires of up to 1 mm, whose routed capacitance was twice the
estimate (0.86 ns for one gate at the slow corner), and one leaf buffer 350 um from its registers gave them 263 ps of
clock slew. On rc_1_7 the tree builder left three sg13g2_buf_16 with 16 loads below inferred enable gates, and the
ECO stage split them with a copy among the loads, which made 95 core_clk registers up to 0.27 ns later.

The branches that run while the engine waits are built again by the clock stage, with the tree builder's buffers
taken out: the branches of the three core_clk buffers, and the host_clk branch below its mux. Their sinks are split
in halves across their longer side until each group holds at most eight, each group gets a buffer at its centre,
and the buffers are grouped the same way up to the branch's root. Each core_clk buffer there is the smallest that
drives its load with at most about 22 fF for each unit of drive (sg13g2_buf_1 up to 22 fF, sg13g2_buf_2 up to 45
fF), the load being the pins and the net's half perimeter on Metal4. The host_clk branch has two parts below one
buffer beside its mux: its enable gates, whose subtrees hold the domain's latest sinks, with sg13g2_buf_4 up to 40 fF
and sg13g2_buf_8 up to 80 fF, and its registers with the core_clk sizes and a root of their own, where the walk puts
their delay. The tree builder's dummy loads are removed. The other ungated buffers, the two that drive the root gates
included, and the buffers between a gate and its leaves become sg13g2_buf_8 up to 100 fF and sg13g2_buf_4 under 25
fF. A sink that then comes out later than its domain's latest did gives the buffers above it their old size back,
the nearest first.

.. list-table:: Clock trials on the fourth run's placement, slow corner, placement parasitics
   :header-rows: 1

   * - Trial
     - core_clk registers
     - Delay cells
     - Setup after repair
   * - ct1, roots balanced by branch medians (fourth run)
     - 2.86 to 4.57 ns
     - 13
     - +0.066 ns
   * - ct2, ct1 and the tree walk to the 99th percentile
     - 4.13 to 4.54 ns
     - 667
     - -0.711 ns, status outputs
   * - ct3, the tree walk alone, output registers 0.6 ns below
     - 3.02 to 3.79 ns
     - 754
     - +0.040 ns

ct2 met skew but raised insertion so far that the status outputs missed their budget. The release run uses ct3 with
the output registers at 0.45 ns below the percentile. Trial ct4 repeats the clock stage on the release's placement
with the buffers moved to the gates and leaves and the walk limited by launch slack, and is judged at global route
against the release's own global route.

.. list-table:: Trial ct4 on the release's placement, slow corner, global-route parasitics
   :header-rows: 1

   * - Figure
     - Release
     - ct4
   * - core_clk registers, 1st to 99th percentile
     - 3.21 to 3.85 ns
     - 2.91 to 3.31 ns
   * - core_clk registers, earliest and latest
     - 3.07 and 5.21 ns
     - 1.98 and 3.87 ns
   * - Setup WNS and TNS
     - -0.388 and -8.06 ns
     - -0.157 and -0.37 ns
   * - Global-route overflow
     - 0
     - 0

The earliest registers of ct4 (about 25) are those that the launch-slack limit kept early, so ct4 trades the full
skew range for setup. The limit also kept the five core_clk output registers 1.1 ns below the mean, which sign-off's
port register spread (0.5 ns) does not allow, so output registers are exempt from it in the flow.

The tree builder uses sg13g2_buf_16 throughout, and the idle power check on the release showed where that goes while
the engine waits: 2.36 mW of the 5.60 mW idle figure in sg13g2_buf_16 cells and 1.69 mW in the walk's delay cells,
most of both in the ungated core_clk branch, which the walk padded leaf by leaf. Trial ct5 sizes each leaf buffer to
its estimated load (sg13g2_buf_8 under 60 fF, sg13g2_buf_4 under 25 fF) and lets the walk delay a wide subtree by
what all of its sinks lack before it pads the parts. The idle check ran on the clock stage's database of each, with
placement parasitics, which read the release within 0.1 point of its routed figure.

.. list-table:: Trial ct5 against the release, clock stage, idle power check with placement parasitics
   :header-rows: 1

   * - Figure
     - Release
     - ct5
   * - Idle and loop-pass power
     - 5.590 and 18.008 mW
     - 4.465 and 16.305 mW
   * - Idle power against loop-pass power
     - 31.0%
     - 27.4%
   * - Walk delay cells (core, conv, host)
     - 754, 38, 21
     - 785, 38, 24
   * - Setup WNS at global route
     - -0.388 ns
     - -0.147 ns
   * - core_clk registers at global route, 1st to 99th percentile
     - 3.21 to 3.85 ns
     - 2.80 to 3.31 ns

Trial ct6 adds two steps to ct5. The walk also delays a wide subtree that holds output registers, by what all of
its sinks lack with the output registers' lower goal, and after the repair every register still 0.45 ns early gets a
delay cell as far as its repaired launch slack allows, followed by a second hold repair. The first changed nothing on
the release's placement, because the launch slack of a few registers limits every ungated subtree. The second
delayed 48 registers and halved the core_clk registers more than 0.6 ns below the 99th percentile (21 to 10, first
percentile 2.79 to 2.90 ns at placement), with setup after repair unchanged at +0.095 ns. The two fft_engine
registers that read the work store (2.06 ns) stay the earliest, since their launch slack after repair is short.
Neither run of this session carries ct6.

Trials ct7 to ct10 start again from the release's placement with ct6's clock stage, and each adds to the one before.
On rc_1_1 the ungated core_clk branch took 2.93 mW of the 5.14 mW idle figure: 0.97 mW in its 212 registers, 1.46 mW in
58 sg13g2_buf_16 (two thirds of it their internal power) and 1.05 mW in 219 delay cells, with up to eight chains side
by side on one leaf buffer. ct7 sizes every ungated tree buffer that leads to no root gate by the leaf rule, and lets
the pins on one net within 150 um share one delay chain up to their smallest gap, behind an sg13g2_buf_4 or
sg13g2_buf_8 that drives them; the pins still short by 0.3 ns or more share the next chain. The conv_clk and host_clk
muxes drove their tree roots 700 and 900 um away, in 0.40 and 0.44 ns with a slew of 0.38 and 0.46 ns, so ct8 moves
the root buffer of each mux beside it, as the enable gates' first buffers are moved. The core mux drove one tree
buffer and that two more, all beside it, so ct9 takes the middle level out (0.11 ns on every core_clk sink). ct10 adds
a buffer distance of 400 um to the tree builder.

.. list-table:: Trials ct6 to ct10 on the release's placement, clock stage, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - ct6
     - ct7
     - ct8
     - ct9
     - ct10
   * - 99th percentile core, conv, host (ns)
     - 3.139, 3.137, 2.500
     - 3.139, 3.149, 2.485
     - 3.135, 2.998, 2.369
     - 3.035, 2.998, 2.369
     - 2.943, 2.917, 2.550
   * - Walk delay cells core, conv, host (shared buffers included)
     - 785, 35, 24
     - 634, 22, 21
     - 632, 25, 22
     - 633, 25, 22
     - 683, 27, 27
   * - Clock tree check: core insertion and skew (ns)
     - 3.160, 1.201
     - 3.160, 1.228
     - 3.155, 1.228
     - 3.059, 1.225
     - 3.048, 1.154
   * - Clock tree check: conv insertion and skew, host skew (ns)
     - 3.044, 0.720, 0.726
     - 3.045, 0.625, 0.641
     - 2.896, 0.633, 0.665
     - 2.896, 0.633, 0.665
     - 2.820, 0.712, 0.718
   * - Setup after repair
     - +0.095 ns
     - +0.157 ns
     - +0.162 ns
     - +0.164 ns
     - +0.057 ns
   * - Idle power against loop-pass power (estimate)
     - 27.3% (4.469 and 16.365 mW)
     - 26.2% (4.162 and 15.871 mW)
     - 26.2% (4.165 and 15.872 mW)
     - 26.1% (4.122 and 15.817 mW)
     - not run

Commit 3d3bd1f carries ct9; ct10's buffer distance is not taken, since it cost 0.1 ns of setup and widened the conv
and host skew for 0.01 ns of core insertion. The idle figure fell by 1.1 points, not more: the shared chains' buffers
took back most of what the chains saved (0.89 mW of delay cells and buffers against 0.90 mW), and the gain came from
the sizing. What stays in the ungated core branch of ct7 is its registers (0.97 mW), 62 tree buffers spread over the die
(1.10 mW), and the chains that balance it against the gated branches (0.53 mW) with their shared buffers (0.24 mW). The eight core_clk registers below
2.5 ns in ct9 (the first percentile is 2.76 ns) are setup-limited: the two fft_engine registers that read the work
store launch into a 25-level path to the butterfly's partial sums through a hold buffer on their own output and
sg13g2_buf_1 fanout trees, and the walk's launch-slack limit keeps them early.

Trial ct11 (commit e771d01) takes the hold buffers off the output of each register still 0.45 ns early after the
repair, before its launch slack is judged, and lets the second hold repair put back what is needed. It took three
buffers off three registers and moved two of the eight (the fft_engine register that reads the work store for the
imaginary part, and one butterfly input register) into the bulk; the clock tree check's core skew went from 1.225 to
1.203 ns at placement, with setup after repair unchanged at +0.164 ns. The other six keep their launch paths: the
real-part register drives 157 fF from its own output (0.67 ns), the sine table's index and the scheduler's idle flag
have 0.39 and 0.62 ns of launch slack, and status_drive_ready is an output register. Commit f5e7bef takes the step
out again, since no full run carries it. Skew over the full range of each domain needs those launch paths shortened
in the RTL (replicated select registers, a pipeline stage after the table index), which this trial does not do.

Trials t1 and t2 start from run rc_1_5's placement (commit 1330305, whose clock stage is ct11's) and each adds to
the one before. On rc_1_4 the core_clk pin reached its mux 1,188 um away at 0.64 ns through four trunk buffers, each
stage 0.14 ns and nearly all of it the buffer's own delay, and the lane branch's tree had seven buffer levels with a
repeater every 200 um. t1 puts a trunk buffer every 500 um and gives the tree builder a buffer distance of 400 um
(ct10 had found that distance costing 0.1 ns of setup on the release's placement; on this placement, with the slew
margin of the placement repair, setup improved). On rc_1_4, 166 delay cells on the ungated core_clk tree took
0.77 mW of the 4.14 mW idle figure: the walk could delay that tree's root only by what all of its loads lacked, and
the enable gates (whose subtrees come later), the output registers and table_grant held that low, so most of the
delay went into chains at each leaf. t2 splits the ungated loads over three buffers at the mux, as above.

.. list-table:: Trials t1 and t2 on run rc_1_5's placement, clock stage, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - rc_1_5
     - t1
     - t2
   * - 99th percentile core, conv, host (ns)
     - 3.103, 3.001, 2.360
     - 2.812, 2.710, 2.408
     - 2.827, 2.710, 2.408
   * - Walk delay cells core, conv, host
     - 609, 32, 21
     - 625, 31, 25
     - 514, 31, 25
   * - Clock tree check: core insertion and skew (ns)
     - 3.091, 1.035
     - 2.829, 1.057
     - 2.832, 1.056
   * - Clock tree check: conv insertion and skew, host skew (ns)
     - 2.922, 0.650, 0.666
     - 2.641, 0.637, 0.699
     - 2.641, 0.637, 0.699
   * - Clock tree check, shift mode: scan_clk insertion and skew (ns)
     - 2.842, 1.035
     - not run
     - 2.647, 1.056
   * - Setup after the clock stage; on global-route parasitics
     - +0.281 ns; +0.060 ns
     - +0.599 ns; +0.081 ns
     - +0.618 ns; +0.079 ns, no overflow
   * - Idle power against loop-pass power (estimate)
     - 25.8% (4.107 and 15.894 mW)
     - 25.6% (3.968 and 15.521 mW)
     - 23.8% (3.598 and 15.130 mW)

t2 put 208 registers behind the free buffer, 46 enable gates behind the gate buffer and 4 output registers behind
the early one (table_grant had more than 1.0 ns of launch slack at ideal clocks and stayed with the free registers).
Insertion now meets its limits at this estimate in every domain and in shift mode; skew does not, since the same
setup-limited registers stay early (core_clk: the two fft_engine registers that read the work store, the scheduler's
idle flag, the sine table's index, line_start_held and four status output registers, all under 2.25 ns against a
first percentile of 2.55 ns in t1), and conv_clk's and host_clk's earliest sinks are output registers held 0.45 ns
below the percentile for their port budgets. Routed and extracted on run rc_1_7 (commit f476635), core_clk insertion
is 2.924 ns and conv_clk's 2.320 ns at the slow corner, within their limits, but scan_clk's is 2.799 ns against 2.7:
scan_clk reaches the shared tree only 0.13 ns sooner than core_clk does.

Trial t3 runs the clock stage described above on rc_1_7's placement and netlist. On the Metal4 estimate every
domain lies within its window and budget at the slow corner (core_clk 2.108 to 2.505 ns, conv_clk 1.832 to
2.228 ns, host_clk 1.444 to 1.755 ns, scan_clk 1.885 to 2.374 ns in shift mode), with setup +0.030 ns after the
stage's repair. The registers that rc_1_7 held early still meet setup at this estimate, three of them by less than
routing took on rc_1_7, so the RTL changes for their launch paths remain needed. The run record "Skew analysis of
rc_1_7", section Trial t3, has the figures. Trial t4 places the same netlist again with the always-on registers
gathered, and its clock stage meets the window in shift mode too (scan_clk 1.898 to 2.295 ns), with an idle
estimate of 22.3% against 24.1% for t3.

The walk's count for ct5 includes the output registers that ct4 left out. The latest core_clk registers of ct5
(4.09 ns at global route) are 16 drive_wdata registers behind one inferred enable gate whose subtree spans two
stores, where global routing gives a buffer 354 fF.

The root clock gates (section Scan and clock gating) stand beside the core clock mux and drive their branches, so
the whole branch below a gate stops while the engine waits. Every other clock gate is placed at the centre of the
registers and gates that it clocks before the tree is built, because an sg13g2_slgcp_1 left elsewhere drives its
whole trunk with its weak output.

table_grant is registered once for each of the six stores of mac_array and once for the parser, and
status_drive_ready drives its pin alone, with a second register for STATUS. Each copy can then be placed beside its
load, so neither needs an early clock for its launch path.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Word
     - Users
   * - ring_adc0, ring_adc1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - sample, sign-extended
     - port A conv_if write, port B frame_io read
   * - ring_dac
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - {dac1, dac0}
     - port A conv_if read, port B frame_io read-modify-write
   * - work
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - {re[31:0], im[31:0]}
     - frame_io, fft_engine, mac_array, one at a time by step
   * - auto, cross
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - {G00, G11}, {Re G01, Im G01}
     - line pass read-modify-write, host read
   * - drive, ref, frf0, frf1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - four 16-bit values
     - line pass, host read and write

Each macro sits behind a wrapper that registers every input and DOUT at the macro's pins, ties A_DLY and B_DLY high,
holds the BIST inputs at 0 and ties the bit masks high, because no user writes part of a word. A request presented in
cycle t acts at the end of cycle t + 1, and its read data is held on the wrapper's output from cycle t + 3. The read
access is 6.4 to 6.6 ns at the slow corner, which leaves about 1.1 ns of the period for the wire and the capturing
register. Macro inputs need up to 1.05 ns of hold at the slow corner and 0.41 ns at the fast corner, so the input
registers sit at the pins and the macro clock pins are balanced against them.

Floorplan
---------

The outline is sized from the netlist that enters placement, with every flop counted at the area of its scan twin
and the clock gates included. That is 758,775 um2 of cells and 1,116,475 um2 of macros, so a starting utilization of
52% and an aspect ratio of 1.4 give a core of 2,247.8 by 1,606.5 um (51.93%) and, with a 10 um margin, a die of
2,268.0 by 1,629.2 um. IHP SRAM pins are all on the macro's bottom edge in R0, so only R0 and MX are used.

Every macro stands against the core edge with its pins facing the logic, so the logic is one connected region and no
net has to cross a macro. Facing macros share a channel that opens at its west end into the main region.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
     - Pins face
   * - South edge
     - ring_adc0 (west corner), ring_adc1, ring_dac (east corner), with 95.9 um openings between them for the
       converter pins
     - north (MX)
   * - Band A, 249.5 um above the rings
     - conv_if at the ring A ports, frame_io at the ring B ports, the work store's registers
     -
   * - East column, from south
     - work, then auto back to back with it, channel C1, cross, drive back to back with cross, channel C2, ref,
       the north channel, frf1 in the north-east corner
     - work, cross, ref and frf1 south (R0), auto and drive north (MX)
   * - Centre, west of the column
     - fft_engine above Band A beside work's pins, sine_table, the lane front end at the mouth of C1, the lane back end
       at the mouth of C2, sequencer
     -
   * - North edge
     - frf0 in the north-west corner, then 679 um of open edge with the scan pins, then frf1
     - south (R0)
   * - West edge
     - host_if beside the host pins, clock and status pins
     -

auto and cross are 188 um narrower than the column, so they stand flush with the east edge and the pocket west of
them opens into C1. work and auto, and cross and drive, stand back to back two rows apart, with no logic east of
them.

Each channel is sized from the nets of the pin rows that face into it. Tie nets stay beside their pins and are not
counted. The nets leave along the channel on the horizontal layers Metal3 and Metal5, which have 2.38 tracks per um
each at a 0.42 um pitch. Global routing keeps half of Metal3 and 15% of Metal5, which leaves 3.2 tracks per um, and a
channel is sized to fill 60% of them.

.. list-table::
   :header-rows: 1

   * - Channel
     - Pin rows
     - Nets
     - Height
   * - C1
     - auto (north face), cross (south face)
     - 216
     - 113.4 um
   * - C2
     - drive (north face), ref (south face)
     - 280
     - 147.4 um
   * - North
     - frf1 (south face), across from ref's back
     - 140
     - 75.6 um, 80.3 um once rounded to rows

The column and the rings take 1,357 um of the core's height with the channels, and Band A takes the rest. A macro pin
meets its launch or capture register within about 100 um, because SRAM DOUT leaves about 1.1 ns of the period at the
slow corner and the pins drive at most 64 fF. The lane follows the channels. Separation, spectra and averaging sit at
the mouth of C1, facing auto and cross, and read the work store across Band A. The error and the drive update sit at
the mouth of C2, facing drive and ref. The frf0 and frf1 words reach the back end through their read registers at
the north edge, up to about 1,000 um away, and every value that passes between the stages leaves a register and
enters one, so each such wire has a whole cycle.

The converter pins enter on the south edge in the two openings between the rings, the ADC pins in the west one and
the DAC pins in the east one. conv_clk and conv_rst_n enter in the opening nearer the clock muxes. Host streams,
core_clk, host_clk, the other resets and status are on the west edge between ring_adc0 and frf0, with core_clk and
host_clk level with the sink centroids of their domains, so each trunk runs straight east. The scan pins are on the open part of the north edge, scan_clk at its middle. Rows under 60 um are dropped, so
the openings between the rings carry only pin wires.

The floorplan script finds every macro by query and derives the channels, Band A and the openings from the netlist.
The placement report measures each channel's pin nets against its tracks and the distance from each macro pin to its
registers, and the global route report gives the store buses' routed length over their Manhattan length and the
core_clk insertion delay on global-route parasitics.

Spare cells
~~~~~~~~~~~

The layout holds clusters of spare cells, so that a small logic fix can be made in metal alone. A cluster contains
the gates that such a fix needs and one scan flop with reset, and every input of the cluster is tied low.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
     - Row length (um)
   * - sg13g2_nand2_1
     - 2
     - 4
     - 3.84
   * - sg13g2_nor2_1
     - 2
     - 4
     - 3.84
   * - sg13g2_inv_1
     - 2
     - 2
     - 2.88
   * - sg13g2_and2_1
     - 1
     - 2
     - 2.40
   * - sg13g2_or2_1
     - 1
     - 2
     - 2.40
   * - sg13g2_xor2_1
     - 1
     - 2
     - 3.84
   * - sg13g2_mux2_1
     - 1
     - 3
     - 4.80
   * - sg13g2_buf_4
     - 1
     - 1
     - 3.84
   * - sg13g2_sdfrbpq_1
     - 1
     - 5
     - 16.80
   * - sg13g2_tielo
     - 4
     -
     - 7.68
   * - Cluster
     - 16
     - 25
     - 52.32, 197.8 um2

The Liberty and sign-off hold every net to a fanout of 8, so the 25 inputs need four tie cells, which hold 7, 6, 6
and 6 of them. Each cluster has ties of its own, so no tie net leaves its cluster. Every spare is named
spare_<cluster>_<cell>_<index> (for example spare_12_nand2_0), and its tie nets spare_<cluster>_low_<index>. The
gates and the ties are dont_touch. The flop is not, because a dont_touch flop stops the tree builder (ODB-0370). Its
clock, data, scan and reset inputs are tied low, so it is held in reset and joins no scan chain and no clock tree.
The scan and floorplan checks leave the prefix out of their chain counts.

Every register, the clock gates, the lockup latches and the registers at the SRAM pins included, must have the
centroid of a cluster within 110 um of its centre, in a straight line. The clusters are placed for 95 um, which
leaves 15 um for legalization. On a square grid a point is at most the pitch over the square root of 2 from the
nearest grid point, so the pitch is at most 134.4 um, and the core's 2,254.6 um are cut into 17 columns 132.6 um
apart. In each column the free rows, those outside every macro and its 20 um halo, form stacks of abutting rows. A
stack of height h gets h / 134.4 um clusters, rounded up, spread evenly over its height, so each channel gets a
cluster in every column between its two pin rows. A cluster takes two abutting rows, 26 um of each. Where a point of
a row is still over 95 um from every cluster, as at the end of a stack that stops between two columns, another
cluster is added there.

``flow/scripts/spare_cells.tcl`` adds the clusters at the end of global placement, after scan stitching, and
detailed placement legalizes them with the design. On run spares_trial (release 1.2's global placement with the
clusters added and legalized) the grid gives 147 clusters and the row ends 2 more, 149 clusters with 2,384 cells and
29,468 um2, 3.3% of release 1.2's standard-cell area. Legalization moved a centroid by 1.6 um at the median and by
7.0 um at most, and the farthest register is 91.0 um from its nearest cluster. The spares are not in the starting
utilization, which is measured on the floorplan database, before they exist.
``checks/spare_reach.tcl`` measures every register to its nearest cluster on the final database.

Power and routing
-----------------

Signals use Metal1 to Metal5. The grid has Metal1 followpins, Metal5 horizontal straps over the macros and between
the rows, and TopMetal1 vertical straps over the whole core, sized to the DC current limits of the technology LEF.
The block's supply pins are its TopMetal1 straps. TopMetal2 belongs to the chip and carries no block shape. The chip's
TopMetal2 straps are taken to cross the block every 150 um, and those crossings are the feed points of the IR drop
analysis. Static drop is at most 3% per rail. Decap cells are added before detailed routing, as described below.

The decap cells alone must hold the supply within 5% while they deliver the charge that the loop pass switches in one
core_clk cycle. The switched capacitance is C_sw = P / (V² f). Release 1.2's loop-pass standard-cell power is 11.916 mW
(run release_1_2, idle power check), so at 1.2 V and 115 MHz C_sw is 72.0 pF and one cycle moves C_sw V = 86.4 pC. The
droop C_sw V / C_decap must stay under 0.05 V, so the decap needs at least 20 C_sw, which is 1,439 pF.

The kit's Liberty gives the decap cells a leakage but no capacitance. Each cell is an NMOS with its gate on VDD and a
PMOS with its gate on VSS, both 1 um long, as the kit's device netlist of the standard cells gives them. The script
flow/scripts/decap_capacitance.sh takes the two subcircuits from that netlist and simulates them in ngspice with the
kit's models at 1.2 V. The small-signal capacitance at 1.2 V and the charge taken over a step from 1.14 V to 1.2 V
agree within 0.3% at every corner. The oxide capacitance of the gate area, from the models' electrical oxide thickness (2.24 nm NMOS,
1.97 nm PMOS), bounds the figure from above. The flow and the decap check use the typical-corner figures. They are
estimates, which leave out the well junction and the cell's wiring, and no silicon data backs them.

.. list-table:: Decap cell capacitance (flow/scripts/decap_capacitance.sh)
   :header-rows: 1

   * - Cell
     - Gate area, NMOS and PMOS
     - Oxide bound
     - Typical corner
     - Slow and fast corners
     - Leakage, Liberty and simulation
   * - sg13g2_decap_8
     - 0.84 and 2.00 um2
     - 48.0 fF
     - 35.5 fF
     - 34.4 and 36.6 fF
     - 791 and 813 pW
   * - sg13g2_decap_4
     - 0.42 and 1.00 um2
     - 24.0 fF
     - 17.9 fF
     - 17.4 and 18.5 fF
     - 396 and 401 pW

The route stage places the decap from its PRE_DETAIL_ROUTE hook (flow/scripts/decap.tcl) on the global-route database,
so the detailed router sees the cells' Metal1 and routes around it. Inserted there, the decap cells are expected to
leave the kit's DRC clean, its extra rules included, and the DRC of the release run is to show it. The Metal1 space
rule M1.b, which release 1.2 gave as the reason to leave the decap out, also passed over the whole chip with the decap
cells placed as fill after routing (trial decap_trial, Metal1 rules only). The hook first analyzes both rails from the
feed points of the sign-off configuration. It then blocks the first six rows past each macro's halo on its pin side,
over the macro's width, because the pin registers and the ECO stage's hold buffers go there. In the final layout of
run release_1_2 the first five of those rows are 86% full on average and the sixth 45%. insert_decap then fills the
gaps nearest the worst VDD drop up to the total, and a placement padding of five sites keeps ten sites of every filled
gap free, room for one hold buffer. The cells are LOCKED, because every ECO round calls remove_fillers, which deletes
each CORE SPACER instance that is not LOCKED. The ECO legalizer takes the locked cells as obstacles, and its fill step
fills around them, so the signed-off database and the GDS hold the decap. The decap check (checks/decap.tcl, make
checks) counts the cells of the final database at these estimates and fails under 1,439 pF, on a decap cell that is
unplaced or off a supply, or on any decap cell in the blocked rows.

.. list-table:: Decap on release 1.2's global-route database (trial decap_trial)
   :header-rows: 1

   * - Figure
     - Value
   * - sg13g2_decap_8, sg13g2_decap_4
     - 38,460 and 4,117 cells
   * - Capacitance
     - 1,439.0 pF
   * - Area
     - 518,352 um2, 38% of the free row area
   * - Leakage at the typical corner
     - 32.1 uW

The idle power check reads the database with the typical Liberty, so the decap's leakage is counted in both windows.
OpenSTA books a cell without signal pins in its clock group, so the check shows it in the clock row. On the routed
trial layout, before the ECO stage, the check passes at 13.3% (1.587 mW idle against 11.932 mW), the clock row is
0.031 mW above release 1.2's in the idle window, and the branches hold 97.2% of that window's sequential and clock
power, against 99.3% on release 1.2 (bar 95%). Note that OpenROAD's static
analysis reports a worse drop with the decap in, although a decap cell draws under 1 nA. In trial decap_trial, at the
tool's default activity, the worst VDD drop went from 0.72% to 3.56%, and the analysis put a 42 mV step between two
abutting decap cells on one rail, against at most 4.7 mV between neighbouring cells without decap. The rise is the
model's. The sign-off IR item on the routed trial layout does not show it (0.276 mV on VDD and 0.292 mV on VSS at the
workload's power, against 0.277 and 0.293 mV on release 1.2).

The placement repair holds every data slew to 1.0 ns, 40% of the Liberty limit of 2.5 ns (commit 1330305). Gates
that the repair had left at 1 to 2.3 ns of slew drove long nets whose routed delay was 2.1 to 2.8 ns over the clock
stage's estimate, which left the last setup miss of run rc_1_3 (runs, single-command runs).

Scan and clock gating
---------------------

Full scan uses eight balanced chains, stitched by location after global placement. A chain that changes domain gets
a lockup latch (sg13g2_dllrq_1), and no chain ends on a synchronizer's first stage. The reset synchronizers are
scanned, and they pass the raw reset pin through when scan_mode is 1, so shifted data cannot reset a domain. Clock
gates for register enables are inferred in synthesis with sg13g2_slgcp_1. Each scan_out is gated by scan_mode, so it
is constant in functional mode.

The engine idles most of each frame and the idle power limit is 15% of the loop-pass power, so every core_clk
register that need not run while the engine waits hangs below one of nine root clock gates, together with the enable
gates that synthesis infers for its unit. The root gates are instantiated in clock_reset on core_clk_i, and each
enable is a register of the sequencer that resets to 1. An enable must be high in every cycle whose closing edge a
register behind the gate needs, and an assertion in the unit that owns those registers checks this in simulation.

.. list-table:: Root clock gates
   :header-rows: 1

   * - Gate
     - Enable
     - Branch
     - Open
   * - u_fft_gate
     - fft_en
     - fft_engine
     - forward and inverse FFT
   * - u_work_gate
     - work_en
     - work_store
     - window load to head, tail
   * - u_fio_gate
     - fio_en
     - frame_io, ring port B
     - window load, head, tail, ring clear
   * - u_mac_gate
     - mac_en
     - mac_array stores and host table port
     - line pass, synthesis load, drive clear, and the cycle after each cycle with table_req
   * - u_lane_gate
     - lane_en
     - MAC lane
     - line pass, synthesis load, drive clear
   * - u_sine_gate
     - sine_en
     - sine_table
     - while fft_en, fio_en or lane_en is high
   * - u_parser_gate
     - parser_en
     - packet parser
     - the cycle after each cycle with parser_pending
   * - u_host_gate
     - host_en
     - host_if core side but the FIFO pointers and FAULT
     - the cycle after each cycle with parser activity, a register write, a table request or an input word
   * - u_pass_gate
     - pass_en
     - sequencer pass logic, abort judgement
     - any step or task, the cycle of a frame end, a start or a drive clear request, and the seed steps

The registers that act while the engine waits stay on the ungated branch: the reset and far reset synchronizers, the
frame end detection, the abort request synchronizer with the request record, the drive power mark (drive_valid) and
the aborted level, the core side of both FIFO pointers, FAULT, the status outputs, and the sequencer's wait state with
the nine enables. Those clocked in every cycle are the ones that sample an input in every cycle (the synchronizers,
the request record and aborted level, the status outputs, tail_due, fault_late, and the pass, MAC, parser and host
enables) and two one-bit marks, drive_valid and skip_since_load. Every other one changes only after an event that
registers of its own domain show a cycle ahead (a FIFO write or read, a synchronized pointer or sample count that has
moved, a fault pulse, a frame end, a start or break, a pending request), so it loads through an enable gate of its
own, which stays closed while the engine waits. The FIFO enables compare registers only, so the words shown to the
reader stand in for a read enable that follows a port in the same cycle. The synthesized netlist has 68 registers
that are clocked in every cycle and 146 behind 13 such gates:

.. list-table:: Registers on the ungated core_clk branch
   :header-rows: 1

   * - Unit
     - Clocked in every cycle
     - Behind their own enable gates
   * - clock_reset
     - 6: core reset synchronizer, conv and host reset pin synchronizers
     -
   * - frame_detect
     - 24: sample count synchronizer
     - 42: the two count stages with the upper parity (25), fill (10), and behind one gate held_changed,
       count_changed, settle (3), view_valid and frame_end
   * - abort_monitor
     - 5: abort_req synchronizer (2), request record, drive_valid, aborted
     -
   * - sequencer
     - 13: the pass, MAC, parser and host enables, tail_due, fault_late, skip_since_load, the status outputs with
       drive_ready and dac_mute (6)
     - 30: samples since the frame end (12), start and break detection with frame_taken (4), and behind one gate the
       step (4), the frame, clear, drive clear and tail requests (5) and the five engine enables
   * - host_if FIFOs, core side
     - 20: pointer synchronizers
     - 66: read pointer with settle (10), write pointer copies (10), write pointer with its one-hot select (25), words
       held (5), read select (16)
   * - register_file
     -
     - 8: FAULT

The host side of both FIFOs loads its pointers and pointer copies the same way, so 28 host_clk registers are off the
ungated host_clk branch as well.

Size
----

IHP SG13G2 has no full-adder cell, so a 16 x 16 multiplier takes about 1,100 to 1,600 cells, and a registered 16 x 16
product misses the 8.695 ns period at the slow corner by about 0.9 ns. Every product therefore takes two register
stages. A line needs 32 real products, which one lane forms in 4 cycles with two complex multipliers. The plan totals
about 35,600 cells with one lane and 44,100 with two. One lane comes nearer the planned 33,000 cells, so MAC_LANES is
1. A third lane would not help, because each single-port spectral store needs one read and one write per line.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Loop latency
     - 28,000 core cycles from a frame's last ADC sample to the first corrected drive sample
     - testbench figure loop_latency_cycles, sign-off goal bench_max_loop_latency_cycles
   * - Butterfly read to write-back
     - 9 cycles
     - RTL assertion in every testbench run
   * - Skew, insertion delay
     - 0.6 ns per domain, 3.0 ns core_clk, 2.7 ns the others
     - project script, every corner and mode
   * - Hold
     - met at slow, typical and fast in both modes
     - sign-off
   * - Hold buffers
     - under 8% of standard-cell area, by class
     - project script
   * - Idle power
     - standard-cell idle power at most 15% of loop pass power
     - project script, workload activity
   * - IR drop
     - 3% per rail
     - sign-off
   * - Utilization
     - 52% at the floorplan
     - project floorplan check
