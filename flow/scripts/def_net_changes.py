#!/usr/bin/env python3
"""Rhodesite-VCE routed net comparison"""

import argparse
import re
import sys


def read_nets(path, section):
    """Read each statement of one DEF section, keyed by net name, with its text in one spacing."""
    nets = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"^-\s+(\S+)", text)
                if not match:
                    raise ValueError(f"{path}: cannot read the {section} statement '{text[:80]}'")
                nets[match.group(1)] = " ".join(text.split())
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="List the nets whose connections or wires differ between two DEF files.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True, help="file that receives the changed net names")
    arguments = parser.parse_args()

    # Compare the signal nets
    try:
        before = read_nets(arguments.before, "NETS")
        after = read_nets(arguments.after, "NETS")
        special_before = read_nets(arguments.before, "SPECIALNETS")
        special_after = read_nets(arguments.after, "SPECIALNETS")
    except (OSError, ValueError) as error:
        print(f"nets: FAIL {error}")
        return 1
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    print(f"nets: {len(before)} nets before, {len(after)} after")
    print(f"nets: {len(added)} added, {len(removed)} removed, {len(changed)} with other pins or wires")
    for name in added:
        print(f"nets: added {name}")
    for name in removed:
        print(f"nets: removed {name}")
    with open(arguments.out, "w") as handle:
        for name in sorted(added + changed):
            handle.write(name + "\n")

    # Check the supply nets
    special = sorted(name for name in set(special_before) | set(special_after)
                     if special_before.get(name) != special_after.get(name))
    if special:
        print(f"nets: FAIL supply nets differ: {' '.join(special)}")
        return 1
    print(f"nets: {len(special_before)} supply nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
