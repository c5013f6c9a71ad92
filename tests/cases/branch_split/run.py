#!/usr/bin/env python3
"""Clock branch case: the share of each clock tree cell goes to the branch that its sinks hang on.

The netlist (netlist.v) has a root gate with one leaf buffer below it and two registers on that buffer, one
ungated register on a buffer of its own, and one register on each of the other two clocks. Every tree cell is
given 1 mW and every register 0. The leaf buffer below the gate and the buffer ahead of it belong to the gate's
branch (root fft, 2 mW of tree), and the ungated branch holds only its own buffer (1 mW). With --module PATH
the case runs against another copy of branches.py, for example an earlier one.
"""
import argparse
import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT = os.path.join(HERE, "..", "..", "..", "checks", "power", "branches.py")

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--module", default=DEFAULT, help="branches.py to test")
args = parser.parse_args()

spec = importlib.util.spec_from_file_location("branches", args.module)
branches = importlib.util.module_from_spec(spec)
spec.loader.exec_module(branches)

instances = branches.read_netlist(os.path.join(HERE, "netlist.v"))
tree, sinks = branches.trace_tree(instances)
power = {name: 1e-3 for name, (master, pins) in instances.items() if master.startswith("sg13g2_buf")}
activity = {name: 1.0 for name in sinks}
rows = branches.breakdown(instances, tree, sinks, power, activity)
found = {(row["domain"], row["label"]): row for row in rows}

expected = {
    ("core_clk", "root fft"): (2, 2.0),
    ("core_clk", "ungated"): (1, 1.0),
    ("conv_clk", "ungated"): (1, 1.0),
    ("host_clk", "ungated"): (1, 1.0),
}
failed = 0
for key, (registers, tree_mw) in expected.items():
    row = found.get(key)
    if row is None:
        print(f"FAIL {key[0]} {key[1]}: no such branch")
        failed += 1
        continue
    got = row["tree_w"] * 1e3
    status = "PASS" if row["registers"] == registers and abs(got - tree_mw) < 1e-9 else "FAIL"
    failed += status == "FAIL"
    print(f"{status} {key[0]} {key[1]}: {row['registers']} registers, tree {got:.3f} mW "
          f"(expected {registers}, {tree_mw:.3f} mW)")
extra = set(found) - set(expected)
for key in sorted(extra):
    print(f"FAIL {key[0]} {key[1]}: unexpected branch")
    failed += 1
print("branch_split: PASS" if not failed else f"branch_split: FAIL, {failed} rows")
sys.exit(1 if failed else 0)
