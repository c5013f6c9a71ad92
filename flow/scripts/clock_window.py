#!/usr/bin/env python3
"""Skew window and routing spread from clock sink tables."""

import argparse
import csv
import statistics
import sys
from collections import defaultdict

SKEW_LIMIT = 0.6


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for key in ("early", "late", "insertion"):
            row[key] = float(row[key])
        row["macro"] = row["macro"] == "1"
        row["output_register"] = row["output_register"] == "1"
        row["input_register"] = row["input_register"] == "1"
        row["launch_slack"] = float(row["launch_slack"]) if row["launch_slack"] else None
        row["delay_cells"] = int(row["delay_cells"])
    return rows


def best_window(times, width):
    # Slide a window of the given width over the sorted arrivals and keep the one that holds the
    # most, the earliest of equals.
    times = sorted(times)
    best = (0, times[0])
    end = 0
    for start, low in enumerate(times):
        while end < len(times) and times[end] <= low + width + 1e-9:
            end += 1
        if end - start > best[0]:
            best = (end - start, low)
    return best[1], best[1] + width, best[0]


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def unit_of(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if name.startswith("u_") else "top"


def describe(row):
    path = row["path"].split(",")
    parts = []
    if row["root_gate"].endswith("latch_gate"):
        parts.append("below " + row["root_gate"].split(".")[-2])
    else:
        parts.append("ungated")
    if row["gate"] and not row["gate"].endswith("latch_gate"):
        parts.append("enable gate " + row["gate"])
    walk = sum(1 for cell in path if cell.startswith(("tree_delay", "macro_clock_delay")))
    eco = sum(1 for cell in path if cell.startswith(("eco_port_delay", "eco_clock_slew")) or cell.endswith("_split"))
    if walk:
        parts.append(f"{walk} walk cells")
    if eco:
        parts.append(f"{eco} ECO cells")
    return ", ".join(parts)


def report_window(rows, estimate, clocks):
    by_pin = {(row["pin"], row["clock"]): row for row in estimate} if estimate else {}
    for clock in clocks:
        members = [row for row in rows if row["clock"] == clock]
        if not members:
            continue
        low, high, held = best_window([row["insertion"] for row in members], SKEW_LIMIT)
        print(f"window: {clock} {len(members)} sinks, {min(r['insertion'] for r in members):.3f} to "
              f"{max(r['insertion'] for r in members):.3f} ns, best window {low:.3f} to {high:.3f} ns "
              f"holds {held}, outside {len(members) - held}")
        shift = None
        if by_pin:
            moves = [row["insertion"] - by_pin[(row["pin"], clock)]["insertion"]
                     for row in members if (row["pin"], clock) in by_pin]
            shift = statistics.median(moves)
        outside = [row for row in members if row["insertion"] < low - 1e-9 or row["insertion"] > high + 1e-9]
        for row in sorted(outside, key=lambda r: r["insertion"]):
            side = "early" if row["insertion"] < low else "late"
            kind = "macro" if row["macro"] else ("output" if row["output_register"] else
                                                   ("input" if row["input_register"] else "register"))
            slack = "" if row["launch_slack"] is None else f"{row['launch_slack']:.3f}"
            before = by_pin.get((row["pin"], clock))
            estimate_text = ""
            if before:
                estimate_text = (f"est {before['insertion']:.3f} (window {low - shift:.3f} to {high - shift:.3f}), "
                                 f"est slack {'' if before['launch_slack'] is None else format(before['launch_slack'], '.3f')}")
            print(f"outside: {clock}\t{side}\t{row['insertion']:.3f}\t{kind}\t{row['pin']}\tslack {slack}\t"
                  f"{describe(row)}\t{estimate_text}")


def report_spread(rows, estimate, clocks):
    by_pin = {(row["pin"], row["clock"]): row for row in estimate}
    for clock in clocks:
        moves = []
        for row in rows:
            if row["clock"] != clock or (row["pin"], clock) not in by_pin:
                continue
            before = by_pin[(row["pin"], clock)]
            moves.append((row["insertion"] - before["insertion"], row, before))
        if not moves:
            continue
        values = sorted(move[0] for move in moves)
        changed = [move for move in moves if move[1]["path"] != move[2]["path"]]
        kept = sorted(move[0] for move in moves if move[1]["path"] == move[2]["path"])
        print(f"spread: {clock} {len(values)} sinks, routed less estimate: median {statistics.median(values):.3f}, "
              f"min {values[0]:.3f}, 1% {percentile(values, 0.01):.3f}, 99% {percentile(values, 0.99):.3f}, "
              f"max {values[-1]:.3f} ns; 1% to 99% {percentile(values, 0.99) - percentile(values, 0.01):.3f}, "
              f"full {values[-1] - values[0]:.3f}; {len(changed)} sinks with a changed clock path")
        if kept:
            print(f"spread: {clock} unchanged paths {len(kept)}: min {kept[0]:.3f}, max {kept[-1]:.3f}, "
                  f"1% to 99% {percentile(kept, 0.99) - percentile(kept, 0.01):.3f}, full {kept[-1] - kept[0]:.3f}")
        for label, subset in (("macros", [m for m in moves if m[1]["macro"]]),
                              ("registers", [m for m in moves if not m[1]["macro"]])):
            if subset:
                part = sorted(m[0] for m in subset)
                print(f"spread: {clock} {label} {len(part)}: {part[0]:.3f} to {part[-1]:.3f}")
        for move, row, before in sorted(moves, key=lambda m: m[0])[:3] + sorted(moves, key=lambda m: m[0])[-3:]:
            print(f"spread: {clock} {move:+.3f} {row['pin']} est {before['insertion']:.3f} routed {row['insertion']:.3f} "
                  f"{describe(row)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock sink table of the layout to judge")
    parser.add_argument("--estimate", help="table of the same design at the clock stage")
    parser.add_argument("--spread", action="store_true", help="report how far each sink moved")
    args = parser.parse_args()
    rows = read_table(args.table)
    estimate = read_table(args.estimate) if args.estimate else None
    clocks = sorted({row["clock"] for row in rows})
    if args.spread:
        if not estimate:
            sys.exit("clock_window: --spread needs --estimate")
        report_spread(rows, estimate, clocks)
    else:
        report_window(rows, estimate, clocks)


if __name__ == "__main__":
    main()
