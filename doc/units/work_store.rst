work_store
==========

work_store holds the working store, one RM_IHPSG13_1P_512x64_c2_bm_bist macro behind the sram_1p wrapper at
512 words of 64 bits (instance u_work, macro u_work.kit.macro), and passes the request of one of its three users
to it. The sequencer selects the user with work_owner. All three users see the same read data on work_rdata.

.. list-table::
   :header-rows: 1

   * - work_owner
     - User
   * - 0
     - frame_io (fio_work_*)
   * - 1
     - fft_engine (fft_work_*)
   * - 2
     - mac_array (mac_work_*)
   * - 3
     - none, the store is idle

The store runs on work_clk, a root gate of core_clk, and is reset by core_rst_i_n. work_en resets to 1, so work_clk
runs while the core reset is held.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 34 6 7 53

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - work_clk
   * - rst_n
     - in
     - 1
     - core_rst_i_n
   * - work_owner
     - in
     - 2
     - the user whose requests reach the store
   * - fio_work_en, fio_work_we, fio_work_addr, fio_work_wdata
     - in
     - 1, 1, 9, 64
     - request of frame_io
   * - fft_work_en, fft_work_we, fft_work_addr, fft_work_wdata
     - in
     - 1, 1, 9, 64
     - request of fft_engine
   * - mac_work_en, mac_work_we, mac_work_addr, mac_work_wdata
     - in
     - 1, 1, 9, 64
     - request of mac_array
   * - work_rdata
     - out
     - 64
     - read data, a register at the macro pins

Timing
------

The multiplexer is combinational, so the store keeps the timing of the wrapper. A request presented in cycle t
(en = 1 with we, addr and wdata) is registered at the end of t and acts on the macro at the end of t + 1. The data
of a read appears on work_rdata in cycle t + 3 and holds until the data of the next read replaces it. A read
presented in the cycle after a write to the same address, or later, returns the new word. Only whole words are
written. A request with en = 0 costs nothing.

Requests of a user that does not own the store are ignored. work_owner may change in any cycle. A request is taken
from the user that owns the store in the cycle it is presented, and its read data appears three cycles later
whichever user owns the store then. The sequencer changes the owner only between steps, so no two users share the
store within a step and no order between them needs to be defined.

Word format
-----------

A word is {re[31:0], im[31:0]}. Every user writes 24-bit values sign-extended to 32 bits and reads bits [55:32]
and [23:0].

Size and timing
---------------

flow/unit_timing.sh on work_store alone gives 858 cells, of which 347 are tie cells (the constant macro pins of the
wrapper and the reset pins of its data and request registers), and a worst setup slack of +1.33 ns, on the read
access of the macro into the read data register. In the run of fft_engine with work_store and sine_table the same path is the worst of the
group, and the write data path from fft_engine through the multiplexer into the wrapper has +2.04 ns.

Store wrapper
-------------

The working store and the six stores of mac_array use the same wrapper, sram_1p. Its parameters DEPTH and WIDTH
select the kit macro, and a size that is not listed below has no macro.

.. list-table::
   :header-rows: 1

   * - DEPTH
     - WIDTH
     - Macro
     - Stores
   * - 512
     - 64
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - u_work_store.u_work
   * - 256
     - 64
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - u_mac_array.u_drive, u_ref, u_frf0, u_frf1
   * - 256
     - 48
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - u_mac_array.u_auto, u_cross

The macro is chosen in a generate block named kit, so it sits at the path of the store plus kit.macro (for example
u_mac_array.u_auto.kit.macro). The floorplan script finds each macro by the path of the store and the master name.

The request registers that drive A_MEN, A_WEN and A_REN are cleared by rst_n at the next clock edge, not at once, so
these pins change only at A_CLK edges. The kit does not define what the macro does to the addressed row when one of
them changes inside its setup and hold window around A_CLK. The clock of every store must therefore run while the
core reset is held, which the sequencer ensures by resetting every root gate enable to 1. A request registered before
the core reset falls is carried out whole at the next edge, and none follows it until the reset ends, so a core reset
in any pass step or host table access leaves every row either as it was or as that access writes it. The read capture
register keeps its asynchronous reset.

tests/equiv/run.sh proves the wrapper equal, at each size, to the separate wrapper that the size had before, which
is kept in tests/equiv. The macro is cut out as a black box on both sides, so the proof covers the request and read
registers and every tied macro pin, but not the macro itself. tests/equiv/run.sh --selftest breaks the read enable
in one copy and gives the request registers an asynchronous reset in another, and shows every size of both failing.
