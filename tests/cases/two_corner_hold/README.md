# Two-corner hold case

This case checks that OpenSTA reads the same fast-corner hold on a scan hop whether one corner or two are
loaded. The netlist (`hop.v`) holds one launch flop on a core tree and two capture flops on a host tree behind a
clock gate, one fed straight and one through a lockup latch. Both trees start at a clock mux, as in the block.
`shift.sdc` selects scan_clk by case analysis, and `func.sdc` passes the functional clocks with scan_en left free.
Net loads on the gated branch make the host tree lag the core tree, by about twice as much at the slow corner.

Run `./run.sh`. Each mode is timed in `sta` and in `openroad`, in a session with slow and fast loaded (read at the
fast corner) and in a session with fast alone. The last line is PASS when every pin agrees to 0.5 ps. Each line
also gives the worst hold over both corners, which is what a two-corner session reports when no corner is named,
and what the hold repair works against. `./run.sh --selftest` compares that worst figure instead, and passes only
if the comparison then fails.
