Rhodesite-VCE integration
=========================

Rhodesite-VCE reaches you as one hard block, ``rhodesite_vce``, on IHP SG13G2. It is a flat level with about
40,000 logic cells and ten SRAM macros, four asynchronous clocks and two modes, functional (``func``) and scan shift
(``shift``). You place it as a macro, feed its supply straps from your TopMetal2 grid, bring each clock from its
source, and time it through the Liberty models or flat from its netlist. The function behind the ports is given in
the specification and in the interface description.

Figures that depend on the layout stand in tables marked as generated. Each names the run that it was written from,
and ``flow/scripts/pin_order.py`` writes it from the routed database and sign-off report of that run. The tables of
this version come from run ``release_1_4`` (runs/release_1_4.rst), and ``make views`` of a later run of the same
commit checks them against that run's database under this name.

Views
-----

``make views`` writes every view from the repaired routed database into ``build/views``. Nothing there is kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Contents
   * - Layout
     - rhodesite_vce.gds
     - Top cell ``rhodesite_vce`` with the kit's SRAM layouts merged.
   * - Abstract
     - rhodesite_vce.lef
     - Signal pins on their layers, VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1, and the gate and
       diffusion area behind each signal pin.
   * - Timing models, functional
     - rhodesite_vce_slow.lib, rhodesite_vce_typ.lib, rhodesite_vce_fast.lib
     - Functional mode, one corner a file.
   * - Timing models, shift
     - rhodesite_vce_shift_slow.lib, rhodesite_vce_shift_typ.lib, rhodesite_vce_shift_fast.lib
     - Scan shift mode, one corner a file.
   * - Netlists
     - rhodesite_vce.v, rhodesite_vce_power.v
     - Without and with the VDD and VSS ports. Fill cells are left out of both.
   * - Parasitics
     - rhodesite_vce_slow.spef, rhodesite_vce_typ.spef, rhodesite_vce_fast.spef
     - One extraction, with every capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner, as the
       block's sign-off extraction does.
   * - Constraints
     - rhodesite_vce_func.sdc, rhodesite_vce_shift.sdc
     - Both modes as the block's sign-off reads them. Every port budget counts from the clock at the block's pin.
   * - Model constraints
     - rhodesite_vce_func_model.sdc, rhodesite_vce_shift_model.sdc
     - The constraints of each mode that its timing models were written from.
   * - Pin order
     - rhodesite_vce_pins.csv
     - Every signal pin and supply strap, as in the pin table below.
   * - Scan chains
     - rhodesite_vce_scan_chains.txt
     - Every chain element from scan_in to scan_out, in shift order.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Capacitance scale
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - 1.00
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88

Each timing model is written in a separate OpenROAD session with one mode and one corner loaded, because with
several corners loaded the fast model takes the clock-to-output delays of the slow corner and would hide a hold miss
at your level. The model constraints leave out the input drivers, the derates and the clock uncertainties. A driving
cell would be counted into every arc, and your derates and uncertainties apply to the model as to any cell.

The shift models are written from the shift constraints, with scan_mode and scan_en at 1, and hold what the block's
own shift timing holds. Their only clock is scan_clk, whose pin carries the insertion delay of the tree as a clock
tree path. Every input except the clock pins, scan_mode and scan_en has setup and hold arcs against scan_clk, and
every output has a clock-to-output arc from it. Each scan_in bit is timed to the first element of its chain and each
scan_out bit from the last one. The other data inputs end at the D pins of scan flops, which the kit's flop model
times even while scan_en is high. On release 1.4's layout (run release_1_4) the shift models hold setup and hold arcs at 96 inputs and
clock-to-output arcs at 80 outputs, and one combinational arc, from core_rst_n to s_axis_tready, since scan_mode
passes the reset port straight to the gate that holds s_axis_tready low while the core is in reset. Both sets of models describe the same cell, ``rhodesite_vce``, so for a shift
analysis you load the shift libraries in place of the functional ones.

Before ``make views`` ends, ``flow/scripts/views_readback.py`` reads the views back and fails on any mismatch. OpenROAD
reads the abstract and each timing model in a wrapper top, and the netlist with the SPEF of each corner, in one
session for each mode and corner. In functional mode it times one host input and one host output both ways. In shift
mode both sessions read the shift model constraints, and every input and output that a path reaches is timed for
setup and hold, the scan ports included. The model and the netlist must time the same ports, every slack of the
model must be within 20 ps of that of the netlist, and the clock-to-output delays of each mode's models must fall from
slow to fast (at every output in shift mode). KLayout reads the GDS, whose top cell must be ``rhodesite_vce``, match
the DEF die area and hold the SRAM layouts. The pins of the abstract, the models and both netlists must agree, and
both constraint files must read on the netlist without any file from outside the views.

``make views`` on release 1.4's repaired layout (run release_1_4, folder base_eco) gave the following read-back.
The difference is the model's slack less that of the netlist, the largest over the paths compared.

.. list-table:: Read-back of run release_1_4
   :header-rows: 1

   * - Mode
     - Corner
     - Paths compared
     - Largest difference
   * - func
     - slow
     - 4
     - +9.7 ps, host output hold
   * - func
     - typ
     - 4
     - +5.5 ps, host output hold
   * - func
     - fast
     - 4
     - +2.8 ps, host output hold
   * - shift
     - slow
     - 352
     - +29.9 ps, s_axis_tready hold, over the 20 ps rule: the read-back fails
   * - shift
     - typ
     - 352
     - +15.6 ps, s_axis_tready hold
   * - shift
     - fast
     - 352
     - +9.7 ps, s_axis_tready hold

The shift models are optimistic for hold at s_axis_tready. OpenSTA's write_timing_model gives the combinational arc
from core_rst_n one delay table, taken from the late analysis, in which the slews at the reset's bypass multiplexer
and at the NAND gate that joins the reset with the input FIFO's write_ready are those of their slowest inputs. The
netlist's early analysis takes the faster slews there, and its core_rst_n to s_axis_tready fall is 2.691 ns at the
slow corner against the model's 2.721 ns.
The hold slack at the port is +2.69 ns either way. Time s_axis_tready hold in shift mode on the netlist and SPEF,
or take 30 ps off the model's arc, until the models carry early and late tables.

Outline and orientation
-----------------------

The outline is the die area of the routed block, with its origin at the lower left corner. The core sits about 10 um
inside the outline on every side, so no cell of the block lies in that margin. Place the block in R0. The converter
pins must then face the analog front end on the south, and the TopMetal1 supply straps run north to south across
your TopMetal2 straps. MY keeps both and moves the west pins to the east edge, but the views were checked in R0
only. A rotation would lay the supply straps parallel to yours.

.. generated figures begin: flow/scripts/pin_order.py, run antenna_1_4c, do not edit

.. table:: Figures of run antenna_1_4c, generated by flow/scripts/pin_order.py

   ==========================================================================  ===============================================================================================
   Figure                                                                      Value
   ==========================================================================  ===============================================================================================
   Outline (die)                                                               2275.20 x 1632.96 um, 3.715 mm2
   Core                                                                        (10.08, 11.34) to (2265.12, 1621.62) um
   Signal pins, west                                                           79
   Signal pins, north                                                          19
   Signal pins, east                                                           0
   Signal pins, south                                                          84
   Supply straps (TopMetal1)                                                   30 VDD, 30 VSS
   Shift cycles to flush                                                       796
   IR feed points in the sign-off configuration, VDD                           290 on TopMetal1, 10 rows from y = 86.34 to 1436.34 um every 150.0 um, x = 66.78 to 2183.58 um
   IR feed points in the sign-off configuration, VSS                           290 on TopMetal1, 10 rows from y = 161.34 to 1511.34 um every 150.0 um, x = 28.98 to 2145.78 um
   Power at the workload's activity, typical corner                            8.18 mW
   Static IR drop, worst rail                                                  0.032% (0.39 mV)
   Mean clock arrival at the registers, core_clk (func), slow, typical, fast   2.21, 1.41, 0.95 ns
   Mean clock arrival at the registers, conv_clk (func), slow, typical, fast   1.86, 1.18, 0.80 ns
   Mean clock arrival at the registers, host_clk (func), slow, typical, fast   1.61, 1.03, 0.69 ns
   Mean clock arrival at the registers, scan_clk (shift), slow, typical, fast  2.10, 1.33, 0.89 ns
   ==========================================================================  ===============================================================================================

.. generated figures end

Pins
----

Every signal pin sits on the edge of the outline. The converter pins, conv_clk and conv_rst_n are on the south edge, in
the openings between the SRAM rings, with the ADC pins west of the DAC pins. The host streams, core_clk, host_clk,
core_rst_n, host_rst_n, abort_req and the status outputs are on the west edge, each clock level with the registers
that it clocks. The scan pins are on the north edge, with scan_clk near the middle. The east edge has no pins. North
and south pins are on Metal2, and west pins on Metal3.

The table lists every pin in order along each edge, west and east from south to north, north and south from west to
east, and then every supply strap from west to east. Coordinates are the centre of the pin shape. The budget columns
give input [min, max] and output [min, max] in ns, as defined under Port budgets.

.. generated pins begin: flow/scripts/pin_order.py, run antenna_1_4c, do not edit

.. table:: Pins of run antenna_1_4c, generated by flow/scripts/pin_order.py

   ==================  ======  =====  =========  =======  =======  ==========  ================  ===========  ================
   Pin                 Dir     Side   Layer      x (um)   y (um)   Func clock  Func (ns)         Shift clock  Shift (ns)
   ==================  ======  =====  =========  =======  =======  ==========  ================  ===========  ================
   abort_req           input   west   Metal3     0.36     801.78   core_clk    in [0.0, 4.0]     scan_clk     in [0.0, 16.0]
   status_drive_ready  output  west   Metal3     0.36     807.66   core_clk    out [0.0, 4.0]    scan_clk     out [0.0, 16.0]
   s_axis_tdata[0]     input   west   Metal3     0.36     838.74   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[1]     input   west   Metal3     0.36     839.58   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[2]     input   west   Metal3     0.36     840.42   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[3]     input   west   Metal3     0.36     841.26   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[4]     input   west   Metal3     0.36     842.10   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[5]     input   west   Metal3     0.36     842.94   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[6]     input   west   Metal3     0.36     843.78   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[7]     input   west   Metal3     0.36     844.62   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[8]     input   west   Metal3     0.36     845.46   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[9]     input   west   Metal3     0.36     846.30   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[10]    input   west   Metal3     0.36     847.14   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[11]    input   west   Metal3     0.36     847.98   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[12]    input   west   Metal3     0.36     848.82   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[13]    input   west   Metal3     0.36     849.66   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[14]    input   west   Metal3     0.36     850.50   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[15]    input   west   Metal3     0.36     851.34   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[16]    input   west   Metal3     0.36     852.18   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[17]    input   west   Metal3     0.36     853.02   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[18]    input   west   Metal3     0.36     853.86   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[19]    input   west   Metal3     0.36     854.70   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[20]    input   west   Metal3     0.36     855.54   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[21]    input   west   Metal3     0.36     856.38   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[22]    input   west   Metal3     0.36     857.22   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[23]    input   west   Metal3     0.36     858.06   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[24]    input   west   Metal3     0.36     858.90   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[25]    input   west   Metal3     0.36     859.74   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[26]    input   west   Metal3     0.36     860.58   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[27]    input   west   Metal3     0.36     861.42   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[28]    input   west   Metal3     0.36     862.26   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[29]    input   west   Metal3     0.36     863.10   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[30]    input   west   Metal3     0.36     863.94   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tdata[31]    input   west   Metal3     0.36     864.78   host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   status_fault        output  west   Metal3     0.36     865.62   core_clk    out [0.0, 4.0]    scan_clk     out [0.0, 16.0]
   status_running      output  west   Metal3     0.36     880.74   core_clk    out [0.0, 4.0]    scan_clk     out [0.0, 16.0]
   status_aborted      output  west   Metal3     0.36     907.62   core_clk    out [0.0, 4.0]    scan_clk     out [0.0, 16.0]
   core_clk            input   west   Metal3     0.36     946.26   core_clk    clock, 8.695 ns   core_clk     clock, 8.695 ns
   host_clk            input   west   Metal3     0.36     954.66   host_clk    clock, 20.0 ns    host_clk     clock, 20.0 ns
   core_rst_n          input   west   Metal3     0.36     967.26   -           max delay 8.695   scan_clk     in [0.0, 16.0]
   host_rst_n          input   west   Metal3     0.36     984.90   -           max delay 8.695   scan_clk     in [0.0, 16.0]
   m_axis_tready       input   west   Metal3     0.36     1011.78  host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   m_axis_tvalid       output  west   Metal3     0.36     1012.62  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tlast        output  west   Metal3     0.36     1013.46  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   s_axis_tvalid       input   west   Metal3     0.36     1034.46  host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   s_axis_tready       output  west   Metal3     0.36     1038.66  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   s_axis_tlast        input   west   Metal3     0.36     1044.54  host_clk    in [1.0, 9.0]     scan_clk     in [0.0, 16.0]
   m_axis_tdata[0]     output  west   Metal3     0.36     1065.54  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[1]     output  west   Metal3     0.36     1066.38  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[2]     output  west   Metal3     0.36     1067.22  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[3]     output  west   Metal3     0.36     1068.06  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[4]     output  west   Metal3     0.36     1068.90  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[5]     output  west   Metal3     0.36     1069.74  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[6]     output  west   Metal3     0.36     1070.58  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[7]     output  west   Metal3     0.36     1071.42  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[8]     output  west   Metal3     0.36     1072.26  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[9]     output  west   Metal3     0.36     1073.10  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[10]    output  west   Metal3     0.36     1073.94  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[11]    output  west   Metal3     0.36     1074.78  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[12]    output  west   Metal3     0.36     1075.62  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[13]    output  west   Metal3     0.36     1076.46  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[14]    output  west   Metal3     0.36     1077.30  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[15]    output  west   Metal3     0.36     1078.14  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[16]    output  west   Metal3     0.36     1078.98  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[17]    output  west   Metal3     0.36     1079.82  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[18]    output  west   Metal3     0.36     1080.66  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[19]    output  west   Metal3     0.36     1081.50  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[20]    output  west   Metal3     0.36     1082.34  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[21]    output  west   Metal3     0.36     1083.18  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[22]    output  west   Metal3     0.36     1084.02  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[23]    output  west   Metal3     0.36     1084.86  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[24]    output  west   Metal3     0.36     1085.70  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[25]    output  west   Metal3     0.36     1086.54  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[26]    output  west   Metal3     0.36     1087.38  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[27]    output  west   Metal3     0.36     1088.22  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[28]    output  west   Metal3     0.36     1089.06  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[29]    output  west   Metal3     0.36     1089.90  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[30]    output  west   Metal3     0.36     1090.74  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   m_axis_tdata[31]    output  west   Metal3     0.36     1091.58  host_clk    out [-1.0, 9.0]   scan_clk     out [0.0, 16.0]
   scan_in[0]          input   north  Metal2     850.08   1632.60  -           max delay 40.0    scan_clk     in [0.0, 16.0]
   scan_in[1]          input   north  Metal2     851.04   1632.60  -           max delay 40.0    scan_clk     in [0.0, 16.0]
   scan_in[2]          input   north  Metal2     852.00   1632.60  -           max delay 40.0    scan_clk     in [0.0, 16.0]
   scan_in[3]          input   north  Metal2     852.96   1632.60  -           max delay 40.0    scan_clk     in [0.0, 16.0]
   scan_in[4]          input   north  Metal2     853.92   1632.60  -           max delay 40.0    scan_clk     in [0.0, 16.0]
   scan_in[5]          input   north  Metal2     854.88   1632.60  -           max delay 40.0    scan_clk     in [0.0, 16.0]
   scan_in[6]          input   north  Metal2     855.84   1632.60  -           max delay 40.0    scan_clk     in [0.0, 16.0]
   scan_in[7]          input   north  Metal2     856.80   1632.60  -           max delay 40.0    scan_clk     in [0.0, 16.0]
   scan_mode           input   north  Metal2     1132.32  1632.60  -           held at 0         -            held at 1
   scan_en             input   north  Metal2     1133.28  1632.60  -           held at 0         -            held at 1
   scan_clk            input   north  Metal2     1136.16  1632.60  scan_clk    clock, 40.0 ns    scan_clk     clock, 40.0 ns
   scan_out[0]         output  north  Metal2     1146.72  1632.60  -           -                 scan_clk     out [0.0, 16.0]
   scan_out[1]         output  north  Metal2     1147.68  1632.60  -           -                 scan_clk     out [0.0, 16.0]
   scan_out[2]         output  north  Metal2     1148.64  1632.60  -           -                 scan_clk     out [0.0, 16.0]
   scan_out[3]         output  north  Metal2     1149.60  1632.60  -           -                 scan_clk     out [0.0, 16.0]
   scan_out[4]         output  north  Metal2     1150.56  1632.60  -           -                 scan_clk     out [0.0, 16.0]
   scan_out[5]         output  north  Metal2     1151.52  1632.60  -           -                 scan_clk     out [0.0, 16.0]
   scan_out[6]         output  north  Metal2     1152.48  1632.60  -           -                 scan_clk     out [0.0, 16.0]
   scan_out[7]         output  north  Metal2     1153.44  1632.60  -           -                 scan_clk     out [0.0, 16.0]
   adc_drdy            input   south  Metal2     702.24   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[0]        input   south  Metal2     704.16   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[1]        input   south  Metal2     705.12   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[2]        input   south  Metal2     706.08   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[3]        input   south  Metal2     707.04   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[4]        input   south  Metal2     708.00   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[5]        input   south  Metal2     708.96   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[6]        input   south  Metal2     709.92   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[7]        input   south  Metal2     710.88   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[8]        input   south  Metal2     711.84   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[9]        input   south  Metal2     712.80   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[10]       input   south  Metal2     713.76   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[11]       input   south  Metal2     714.72   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[12]       input   south  Metal2     715.68   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[13]       input   south  Metal2     716.64   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[14]       input   south  Metal2     717.60   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[15]       input   south  Metal2     718.56   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[16]       input   south  Metal2     719.52   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[17]       input   south  Metal2     720.48   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[18]       input   south  Metal2     721.44   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[19]       input   south  Metal2     722.40   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[20]       input   south  Metal2     723.36   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[21]       input   south  Metal2     724.32   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[22]       input   south  Metal2     725.28   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data0[23]       input   south  Metal2     726.24   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   conv_clk            input   south  Metal2     743.52   0.36     conv_clk    clock, 76.293 ns  conv_clk     clock, 76.293 ns
   adc_data1[0]        input   south  Metal2     749.28   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[1]        input   south  Metal2     750.24   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[2]        input   south  Metal2     751.20   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[3]        input   south  Metal2     752.16   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[4]        input   south  Metal2     753.12   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[5]        input   south  Metal2     754.08   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[6]        input   south  Metal2     755.04   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[7]        input   south  Metal2     756.00   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[8]        input   south  Metal2     756.96   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[9]        input   south  Metal2     757.92   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[10]       input   south  Metal2     758.88   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[11]       input   south  Metal2     759.84   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[12]       input   south  Metal2     760.80   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[13]       input   south  Metal2     761.76   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[14]       input   south  Metal2     762.72   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[15]       input   south  Metal2     763.68   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[16]       input   south  Metal2     764.64   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[17]       input   south  Metal2     765.60   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[18]       input   south  Metal2     766.56   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[19]       input   south  Metal2     767.52   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[20]       input   south  Metal2     768.48   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[21]       input   south  Metal2     769.44   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[22]       input   south  Metal2     770.40   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   adc_data1[23]       input   south  Metal2     771.36   0.36     conv_clk    in [2.0, 35.0]    scan_clk     in [0.0, 16.0]
   conv_rst_n          input   south  Metal2     790.56   0.36     -           max delay 8.695   scan_clk     in [0.0, 16.0]
   dac_data1[0]        output  south  Metal2     1530.72  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[1]        output  south  Metal2     1531.68  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[2]        output  south  Metal2     1532.64  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[3]        output  south  Metal2     1533.60  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[4]        output  south  Metal2     1534.56  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[5]        output  south  Metal2     1535.52  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[6]        output  south  Metal2     1536.48  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[7]        output  south  Metal2     1537.44  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[8]        output  south  Metal2     1538.40  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[9]        output  south  Metal2     1539.36  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[10]       output  south  Metal2     1540.32  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[11]       output  south  Metal2     1541.28  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[12]       output  south  Metal2     1542.24  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[13]       output  south  Metal2     1543.20  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[14]       output  south  Metal2     1544.16  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data1[15]       output  south  Metal2     1545.12  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[0]        output  south  Metal2     1546.08  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[1]        output  south  Metal2     1547.04  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[2]        output  south  Metal2     1548.00  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[3]        output  south  Metal2     1548.96  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[4]        output  south  Metal2     1549.92  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[5]        output  south  Metal2     1550.88  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[6]        output  south  Metal2     1551.84  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[7]        output  south  Metal2     1552.80  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[8]        output  south  Metal2     1553.76  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[9]        output  south  Metal2     1554.72  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[10]       output  south  Metal2     1555.68  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[11]       output  south  Metal2     1556.64  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[12]       output  south  Metal2     1557.60  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[13]       output  south  Metal2     1558.56  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[14]       output  south  Metal2     1559.52  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_data0[15]       output  south  Metal2     1560.48  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   dac_load            output  south  Metal2     1574.88  0.36     conv_clk    out [-1.0, 38.0]  scan_clk     out [0.0, 16.0]
   VSS                 inout   face   TopMetal1  28.98    816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  66.78    816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  104.58   816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  142.38   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  180.18   816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  217.98   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  255.78   816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  293.58   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  331.38   816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  369.18   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  406.98   816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  444.78   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  482.58   816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  520.38   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  558.18   816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  595.98   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  633.78   816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  671.58   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  709.38   816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  747.18   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  784.98   816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  822.78   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  860.58   816.68   -           ground            -            ground
   VDD                 inout   face   TopMetal1  898.38   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  936.18   816.68   -           ground            -            ground
   VDD                 inout   face   TopMetal1  973.98   816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1011.78  816.68   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1049.58  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1087.38  816.68   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1125.18  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1162.98  816.68   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1200.78  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1238.58  816.68   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1276.38  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1314.18  816.68   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1351.98  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1389.78  816.68   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1427.58  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1465.38  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1503.18  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1540.98  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1578.78  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1616.58  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1654.38  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1692.18  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1729.98  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1767.78  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1805.58  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1843.38  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1881.18  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1918.98  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  1956.78  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  1994.58  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  2032.38  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  2070.18  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  2107.98  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  2145.78  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  2183.58  816.48   -           power             -            power
   VSS                 inout   face   TopMetal1  2221.38  816.48   -           ground            -            ground
   VDD                 inout   face   TopMetal1  2259.18  816.48   -           power             -            power
   ==================  ======  =====  =========  =======  =======  ==========  ================  ===========  ================

.. generated pins end

Clocks
------

The four clocks are asynchronous to one another, and the block needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Frequency
     - Source
     - Mode
   * - core_clk
     - west
     - 115 MHz (8.695 ns)
     - the chip's clock pad
     - func
   * - conv_clk
     - south
     - 13.1072 MHz (76.293 ns), 256 times the 51.2 kHz sample rate
     - the converter front end, from the clock that times the ADC and DAC
     - func
   * - host_clk
     - west
     - 50 MHz (20.0 ns)
     - the host interface, from the clock that times its AXI4-Stream ports
     - func
   * - scan_clk
     - north
     - 25 MHz (40.0 ns) at most
     - the tester
     - shift

Every port budget counts from the clock edge at the clock pin of the block. Your clock to the outside part
(converter, host or tester) and your clock to this pin must therefore arrive together, or their skew comes out of
the budget. The clock tree of the block is inside the timing models, and the generated figures give its mean
arrival at the registers. A clock mux at the root of each domain passes scan_clk to every register and SRAM clock pin while
scan_mode is 1. scan_clk can be held low in functional mode.

Resets
------

Each domain has a separate active-low reset pin. The pin clears its domain asynchronously, and a two-register
synchronizer in the clock of the domain releases it. The other domains learn of the reset through their
synchronizers, so you need not time the reset pins against any clock.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
     - A reset of this pin alone
   * - core_rst_n
     - core_clk
     - 1.0 us
     - stops the engine, mutes the DAC, returns the registers to their reset values and flushes both host FIFOs
   * - conv_rst_n
     - conv_clk
     - 1.0 us
     - mutes the DAC, drops the pending tail and makes the engine wait for a full new frame
   * - host_rst_n
     - host_clk
     - 1.0 us
     - flushes both host FIFOs and drops a partial packet, while the registers and tables keep their values

The 1.0 us covers two synchronizer stages and the flush of every crossing in the slowest clock (13 conv_clk, 50
host_clk or 115 core_clk cycles). All three clocks must run while any reset pin is low. At power-up, hold all three
pins low together for at least 1.0 us with every clock running. The interface description, under Resets, gives what
each port does around a reset, cycle by cycle.

Port budgets
------------

An input budget [min, max] is the delay of your source after the clock edge at the clock pin of the block. The min
value is the earliest time at which the input changes, and the max value the latest at which it is valid. An output
budget [min, max] is the requirement of your receiver as set_output_delay gives it. The output holds until -min ns
after the edge and is valid max ns before the next edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode (ns)
     - Shift mode (ns)
   * - adc_drdy, adc_data0, adc_data1
     - conv_clk
     - in [2.0, 35.0]
     - in [0.0, 16.0] on scan_clk
   * - dac_load, dac_data0, dac_data1
     - conv_clk
     - out [-1.0, 38.0]
     - out [0.0, 16.0] on scan_clk
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast, m_axis_tready
     - host_clk
     - in [1.0, 9.0]
     - in [0.0, 16.0] on scan_clk
   * - s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast
     - host_clk
     - out [-1.0, 9.0]
     - out [0.0, 16.0] on scan_clk
   * - abort_req
     - core_clk
     - in [0.0, 4.0]
     - in [0.0, 16.0] on scan_clk
   * - status_running, status_drive_ready, status_aborted, status_fault
     - core_clk
     - out [0.0, 4.0]
     - out [0.0, 16.0] on scan_clk
   * - scan_in, core_rst_n, conv_rst_n, host_rst_n
     - none
     - not timed against a clock
     - in [0.0, 16.0] on scan_clk
   * - scan_out
     - none
     - constant 0
     - out [0.0, 16.0] on scan_clk
   * - scan_mode, scan_en
     - none
     - held at 0
     - held at 1

Sign-off of the block assumes that an sg13g2_buf_4 drives every input and that every output sees 20 fF. The timing
models take your driver and load. abort_req is synchronized inside the block, and its budget still holds at the
pin.

Shift mode
----------

Full scan uses eight chains of nearly equal length. The scan flops are ordered by clock domain (conv_clk, core_clk,
then host_clk), then by 64 horizontal strips from south to north, snaking across each strip, and the order is cut
into eight chains. Where a chain passes from one clock tree to another, it goes through a lockup latch
(sg13g2_dllrq_1). No chain ends on the first stage of a synchronizer. Each scan_out is the last element of its chain,
gated by scan_mode and buffered, and it stays at 0 in functional mode. The chain list in the views names every
element in shift order.

.. generated chains begin: flow/scripts/pin_order.py, run antenna_1_4c, do not edit

.. table:: Scan chains of run antenna_1_4c, generated by flow/scripts/pin_order.py

   =====  ==========  ===========  =====  ==============  ============================  ========
   Chain  Input       Output       Flops  Lockup latches  Clock domains in shift order  Inverted
   =====  ==========  ===========  =====  ==============  ============================  ========
   0      scan_in[0]  scan_out[0]  795    1               conv_clk, core_clk            no
   1      scan_in[1]  scan_out[1]  796    0               core_clk                      no
   2      scan_in[2]  scan_out[2]  796    0               core_clk                      no
   3      scan_in[3]  scan_out[3]  796    0               core_clk                      no
   4      scan_in[4]  scan_out[4]  796    0               core_clk                      no
   5      scan_in[5]  scan_out[5]  796    0               core_clk                      no
   6      scan_in[6]  scan_out[6]  796    0               core_clk                      no
   7      scan_in[7]  scan_out[7]  796    1               core_clk, host_clk            no
   =====  ==========  ===========  =====  ==============  ============================  ========

.. generated chains end

To enter shift mode:

#. Hold core_rst_n, conv_rst_n and host_rst_n high for the whole shift. While scan_mode is 1, each reset
   synchronizer passes its raw pin through, so a low pin clears its domain in the middle of the shift.
#. With scan_clk low, set scan_mode and scan_en to 1. The clock muxes switch without a glitch filter, and an edge
   clipped at the switch is harmless, because the shift overwrites every register.
#. Clock scan_clk at 25 MHz at most, for as many cycles as the longest chain has flops (the generated figures give
   the number). scan_out[i] shows the last element of chain i, and scan_in[i] feeds its first.

To leave shift mode, stop scan_clk low, set scan_en to 0 and then scan_mode to 0. Every register then holds scan
data, and the SRAMs, which scan_clk also clocks, hold undefined contents. Assert all three resets for at least
1.0 us with every functional clock running before you use the block. Capture is not a signed-off mode.

Supply and IR drop
------------------

VDD and VSS are the TopMetal1 straps of the block, 4.0 um wide and running north to south over the core. The straps
of one net are 75.6 um apart, and VDD and VSS alternate 37.8 um apart. The pin table lists each strap by its centre.
Inside, the grid has Metal1 rails, Metal5 straps over the logic and the SRAMs, and the Metal4 pins of the SRAMs.

The IR figure of the block assumes that your TopMetal2 straps cross the block from west to east every 150 um, with VSS
75 um above VDD, and that each joins every TopMetal1 strap of its net where it crosses it. The sign-off
configuration lists these feed points, and the generated figures sum them up. Your grid must give at least these
connections. Static drop is limited to 3% per rail from the pads to any cell. The block takes 1% of it, measured
from the feed points, and your grid from the pads to the feed points may drop the other 2%.

The block carries its own decoupling: 1,439 pF of sg13g2_decap_8 and sg13g2_decap_4 cells in the free space of the
rows, locked in place, about 20 times the charge that the loop pass switches in one core_clk cycle, so the decap alone
holds the rail within 5% over that cycle. The capacitance per cell (35.5 fF for sg13g2_decap_8) is an estimate from a
simulation of the kit's device netlist, derived in the specification under Power and routing. Release 1.4 (run
release_1_4) holds 38,424 sg13g2_decap_8 and 4,189 sg13g2_decap_4 cells, 1,439.04 pF in 518,418 um2, none in the six
rows beside each SRAM's pin row. Their leakage is in the block's power figures.

Keep-outs
---------

TopMetal2 belongs to the chip, and the block draws no shape on it. Where your TopMetal2 straps over the block are
wider than 5 um and run side by side for more than 50 um, keep them 5 um apart (rule TM2.bR of the kit). The abstract
obstructs Metal1 to TopMetal1 over the whole outline, so route none of your wires over the block below TopMetal2.
Your only connection down onto the block is TopVia2 onto the supply straps. The obstruction has a notch of one
spacing around each signal pin on its layer, so you reach each pin from outside the outline on that layer.
Place no cell of yours inside the outline.

The abstract gives each signal pin the gate and diffusion area of the cells on its net inside the block, but not the
metal area inside. Put an sg13g2_antennanp diode beside each input of the block that a long wire of yours drives,
and beside each of your gates that a block output drives, to avoid antenna violations that the abstract would hide.

Spare cells
-----------

The block holds 149 clusters of spare cells, so that a small logic fix can be made in metal alone. Each cluster
contains the cells below, and four sg13g2_tielo cells of its own tie every input low. The specification, under
Floorplan, derives the grid and the tie count.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Names in cluster 12
   * - sg13g2_nand2_1
     - 2
     - spare_12_nand2_0, spare_12_nand2_1
   * - sg13g2_nor2_1
     - 2
     - spare_12_nor2_0, spare_12_nor2_1
   * - sg13g2_inv_1
     - 2
     - spare_12_inv_0, spare_12_inv_1
   * - sg13g2_and2_1
     - 1
     - spare_12_and2_0
   * - sg13g2_or2_1
     - 1
     - spare_12_or2_0
   * - sg13g2_xor2_1
     - 1
     - spare_12_xor2_0
   * - sg13g2_mux2_1
     - 1
     - spare_12_mux2_0
   * - sg13g2_buf_4
     - 1
     - spare_12_buf4_0
   * - sg13g2_sdfrbpq_1
     - 1
     - spare_12_flop_0
   * - sg13g2_tielo
     - 4
     - spare_12_tielo_0 to spare_12_tielo_3, driving the nets spare_12_low_0 to spare_12_low_3

Every spare name begins with ``spare_``. The spares are in both netlists and in the GDS of the views. They have no
port, so the abstract and the timing models do not change with them, and their leakage counts in the block's power.
The flop has its clock, data, scan and reset inputs tied low, so it is held in reset and is on no scan chain and in
no clock tree. Every register of the block, the registers at the SRAM pins included, has the centroid of a cluster
within 110 um of its centre. ``checks/spare_reach.tcl`` measures this on the final layout as part of ``make checks``.

A metal-only fix of the block uses the clusters nearest the logic that it changes. The inputs of the spares that it
uses are moved from their tie nets to the nets of the fix, and their outputs are connected, in metal and vias only,
so the base layers, the pins, the outline and the supply straps stay as they are. The layout holds the gates and the
ties as dont_touch, and OpenROAD refuses to connect a pin of a dont_touch cell (ODB-0369), so the fix clears the
flag on the cells that it uses. A fix that uses the flop connects its clock to a leaf of its domain's clock tree and
its reset to the domain's reset, and the flop then stays off the scan chains. A new metal revision of the block
comes with new views, and the IDENT register reads its metal revision (interface description, Registers).

The eight metal revision bits of IDENT each come from a wrapper that holds one sg13g2_tiehi and one sg13g2_tielo
side by side, so a fix changes a bit by moving one connection between the two. ``checks/spare_reach.tcl`` fails
when a wrapper lacks a tie or its two ties do not stand side by side in one row.

The tables below give the centroid of every cluster and the centre of every tie pair.

.. generated spares begin: flow/scripts/pin_order.py, run antenna_1_4c, do not edit

.. table:: Spare clusters of run antenna_1_4c, generated by flow/scripts/pin_order.py

   =========  =======  =======
   Cluster    x (um)   y (um)
   =========  =======  =======
   spare_0    76.25    318.23
   spare_1    78.67    438.95
   spare_2    81.34    564.16
   spare_3    81.38    683.71
   spare_4    80.06    808.68
   spare_5    77.89    933.19
   spare_6    80.36    1053.44
   spare_7    80.44    1175.58
   spare_8    80.44    1300.79
   spare_9    79.58    1421.75
   spare_10   213.85   318.46
   spare_11   212.29   439.43
   spare_12   214.19   562.51
   spare_13   212.75   683.24
   spare_14   215.81   802.30
   spare_15   214.94   929.88
   spare_16   213.62   1054.86
   spare_17   214.69   1175.82
   spare_18   215.50   1301.03
   spare_19   214.88   1421.75
   spare_20   344.75   318.23
   spare_21   346.63   438.01
   spare_22   343.00   562.27
   spare_23   343.04   685.12
   spare_24   344.12   807.03
   spare_25   350.54   931.53
   spare_26   351.13   1058.64
   spare_27   343.88   1175.82
   spare_28   340.90   1301.50
   spare_29   345.01   1421.75
   spare_30   474.86   317.28
   spare_31   477.74   438.01
   spare_32   478.96   563.69
   spare_33   479.54   685.60
   spare_34   476.83   810.34
   spare_35   477.70   932.95
   spare_36   476.89   1056.04
   spare_37   477.25   1176.53
   spare_38   473.26   1302.21
   spare_39   477.40   1420.57
   spare_40   609.98   318.46
   spare_41   611.45   438.72
   spare_42   610.03   564.64
   spare_43   609.04   683.71
   spare_44   606.32   809.63
   spare_45   608.45   930.83
   spare_46   607.75   1054.86
   spare_47   610.03   1177.23
   spare_48   606.32   1302.21
   spare_49   610.27   1421.99
   spare_50   741.20   317.05
   spare_51   742.10   439.90
   spare_52   739.88   564.16
   spare_53   741.74   684.42
   spare_54   741.08   809.39
   spare_55   740.38   932.24
   spare_56   744.28   1054.86
   spare_57   743.57   1172.74
   spare_58   741.50   1303.39
   spare_59   745.30   1421.28
   spare_60   874.39   317.52
   spare_61   874.93   441.31
   spare_62   876.67   564.87
   spare_63   875.41   693.39
   spare_64   877.03   816.01
   spare_65   872.65   942.40
   spare_66   878.65   1063.60
   spare_67   874.97   1189.28
   spare_68   875.29   1311.66
   spare_69   875.33   1439.47
   spare_70   874.70   1561.14
   spare_71   1005.88  317.52
   spare_72   1013.84  442.73
   spare_73   1005.98  565.11
   spare_74   1007.45  690.09
   spare_75   1003.49  818.61
   spare_76   1008.23  943.11
   spare_77   1009.85  1063.60
   spare_78   1007.48  1186.45
   spare_79   1004.99  1310.95
   spare_80   1002.79  1438.76
   spare_81   1005.79  1563.97
   spare_82   1142.38  317.76
   spare_83   1139.51  441.55
   spare_84   1137.70  567.47
   spare_85   1141.45  690.32
   spare_86   1140.46  814.59
   spare_87   1149.05  948.31
   spare_88   1139.14  1062.89
   spare_89   1140.83  1189.05
   spare_90   1139.14  1311.19
   spare_91   1142.78  1438.29
   spare_92   1140.62  1562.32
   spare_93   1275.62  317.52
   spare_94   1277.51  441.79
   spare_95   1272.62  564.87
   spare_96   1271.14  690.32
   spare_97   1272.62  816.01
   spare_98   1277.71  940.27
   spare_99   1273.28  1063.83
   spare_100  1274.78  1188.10
   spare_101  1274.20  1312.37
   spare_102  1271.23  1437.11
   spare_103  1273.01  1561.14
   spare_104  1408.01  319.65
   spare_105  1407.49  441.08
   spare_106  1407.80  567.24
   spare_107  1408.69  691.74
   spare_108  1407.56  816.01
   spare_109  1406.38  942.40
   spare_110  1408.39  1062.89
   spare_111  1406.71  1188.81
   spare_112  1407.32  1314.02
   spare_113  1408.99  1436.40
   spare_114  1405.63  1560.90
   spare_115  1539.88  307.12
   spare_116  1540.52  403.99
   spare_117  1537.88  747.73
   spare_118  1537.31  854.75
   spare_119  1540.15  963.19
   spare_120  1541.27  1228.74
   spare_121  1540.88  1461.68
   spare_122  1668.49  305.71
   spare_123  1674.70  404.70
   spare_124  1671.49  856.17
   spare_125  1672.69  1229.44
   spare_126  1675.37  1461.68
   spare_127  1801.31  306.18
   spare_128  1806.49  404.70
   spare_129  1803.62  855.46
   spare_130  1802.51  1228.26
   spare_131  1804.61  1459.32
   spare_132  1938.26  306.65
   spare_133  1937.68  404.46
   spare_134  1937.41  854.75
   spare_135  1936.82  1228.97
   spare_136  1940.03  1460.50
   spare_137  2071.30  307.36
   spare_138  2069.93  403.99
   spare_139  2068.55  854.28
   spare_140  2072.80  1228.74
   spare_141  2071.76  1462.86
   spare_142  2205.22  306.65
   spare_143  2204.78  403.99
   spare_144  2201.57  854.04
   spare_145  2204.51  1228.03
   spare_146  2203.39  1460.03
   spare_147  1636.37  697.17
   spare_148  1635.11  945.00
   =========  =======  =======

.. generated spares end

.. generated ties begin: flow/scripts/pin_order.py, run antenna_1_4c, do not edit

.. table:: Metal revision tie pairs of run antenna_1_4c, generated by flow/scripts/pin_order.py

   ========================================  ===  =======  ======
   Wrapper                                   Bit  x (um)   y (um)
   ========================================  ===  =======  ======
   u_host_if.u_registers.metal_rev[0].u_bit  0    1073.76  882.63
   u_host_if.u_registers.metal_rev[1].u_bit  1    1065.12  897.75
   u_host_if.u_registers.metal_rev[2].u_bit  2    1068.00  886.41
   u_host_if.u_registers.metal_rev[3].u_bit  3    1074.24  897.75
   u_host_if.u_registers.metal_rev[4].u_bit  4    1066.08  931.77
   u_host_if.u_registers.metal_rev[5].u_bit  5    1023.36  935.55
   u_host_if.u_registers.metal_rev[6].u_bit  6    983.04   927.99
   u_host_if.u_registers.metal_rev[7].u_bit  7    970.08   905.31
   ========================================  ===  =======  ======

.. generated ties end

SRAM models
-----------

The block uses four SRAM macros of the kit, each behind a wrapper that registers its inputs and outputs at its pins.
Their LEF, GDS and Liberty views are those of the kit.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ring_adc0, ring_adc1, ring_dac
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - work
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - auto, cross
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - drive, ref, frf0, frf1

The following figures rest on these models and are estimates. The internal setup and hold figures around the
macros come from the Liberty of the kit, whose fast view is at -55 C while that of the cells is at -40 C. The share
of the macros in the power, and so in the IR drop and the idle power, comes from the Liberty power tables, and the
drop inside the macros is not analysed. LVS compares the macros as black boxes. No port path of the timing models passes through a
macro.

Open items
----------

- Release 1.4 is signed off with every target of the specification met: the clock arrivals of each domain spread by
  at most 0.418 ns inside the block at the slow corner (conv_clk, and scan_clk in shift mode; 0.368 ns for
  core_clk), the deepest core_clk sink is 2.505 ns from its pin and the deepest scan_clk sink 2.408 ns, and idle
  power is 13.6% of loop-pass power. The mean arrivals in the generated figures are what your timing sees. The
  README's targets table gives every figure.
- Sign-off of the block still holds its static drop to the whole 3%. Its 1% share is not yet a separate limit.
- At the slow corner the shift model gives s_axis_tready 29.9 ps more hold slack than the netlist, over the
  read-back's 20 ps limit, so ``make views`` fails (section Views).
- The abstract carries no antenna metal area from inside the block.
- The slow and fast SPEF scale one typical extraction, because the kit gives OpenROAD one set of extraction rules.

Keeping this page current
-------------------------

The generated tables are written by ``flow/scripts/pin_order.py``, which ``make views`` runs. It fails, and so does
``make views``, while a table here disagrees with the routed database. The check compares each table line by line
under the run name that the table gives, so a table written from a candidate run checks against the database of
the release run that repeats it. After a new run, write the tables again from
the database and sign-off report of that run:

.. code-block:: text

   python3 flow/scripts/pin_order.py --odb build/flow/results/ihp-sg13g2/rhodesite_vce/base_eco/6_final.odb \
     --signoff build/signoff/report.json --update

``--tables`` names the tables to write or check (figures, pins, chains, spares, ties), and without it every table
is written or checked.
