# Clock branch case

This case checks how `checks/power/branches.py` shares a clock tree cell's power among the branches below it. The
netlist (`netlist.v`) has one root gate with a leaf buffer below it and two registers on that buffer, an ungated
register on a buffer of its own, and one register on each of the other two functional clocks. `run.py` gives each
buffer 1 mW and each register none, and expects the gate's branch (root fft) to hold its two registers and 2 mW of
tree (the buffer ahead of the gate and the one below it), and the ungated core_clk branch one register and 1 mW.

Run `python3 run.py`; the last line is `branch_split: PASS` or `FAIL`. `python3 run.py --module FILE` runs the case
against another copy of branches.py. The copy before the fix (commit f2ae6c1) fails it, because it gave a tree cell
below a root gate whose registers hang straight on it to the ungated branch:

    FAIL core_clk root fft: 2 registers, tree 1.000 mW (expected 2, 2.000 mW)
    FAIL core_clk ungated: 1 registers, tree 2.000 mW (expected 1, 1.000 mW)
    branch_split: FAIL, 2 rows
