#!/usr/bin/env python3
"""Strict antenna check of the layout's GDS.

The kit's antenna deck counts every driver or diode on a net as protection for all metal layers,
even one that only a higher metal joins to the gate. This check runs a copy of the kit's deck in
which a driver or diode protects a gate only on the layers at and above the one that joins it, and
which reads the metal and the gates inside the memory macros, since the GDS holds them. The copy is
written at run time from the kit's deck with four edits, each of which must apply exactly once.

Every marker of the copy is a miss: a ratio of cumulative metal (or via, contact, poly) area over
the gate area at or above the kit's limit. The check prints each marker with its rule, its place,
the macro or cell under it and the ratio where the report gives one, and fails on any marker, on a
missing or unreadable report, on a KLayout error or on a time-out.

--selftest runs the same copy of the deck on a small generated GDS with three gates, each under
a 100 um2 Metal3 plate (a ratio of 500): one without a diode, one with a diode joined on Metal1
and one with a diode joined only through Metal4. The check must flag the first and the third on
Metal3 and pass the second. (The ratios add up over the layers, so the third breaks the higher
layers' rules too.)

--markers FILE writes each marker as a tab-separated row (rule, box in um, ratio) for the antenna
stage of the flow, which puts a diode beside each gate that a marker names; the file is written
only once the deck has run and its report has been read.

Usage: antenna_strict.py GDS [--top rhodesite_vce] [--def DEF] [--out DIR] [--threads N] [--markers FILE]
       antenna_strict.py --selftest [--out DIR]
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Edits that make the kit's deck strict: the net-wide diode flag is always 0, and each layer's
# ratio step reads the diodes joined up to that layer and counts 0 where one is.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


def strict_deck(out):
    """Write the strict copy of the kit's antenna deck into out and return its path."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    decks = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    kit = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(kit):
        fail(f"no kit deck {kit}")
    text = open(kit).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"the kit deck holds '{old}' {count} times, against once")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{decks}'", text)
    if count != 1:
        fail(f"the kit deck sets script_dir {count} times, against once")
    path = os.path.join(out, "antenna_strict.drc")
    with open(path, "w") as handle:
        handle.write("# Written by checks/antenna_strict.py from the kit's antenna.drc\n" + text)
    return path


def run_deck(deck, gds, top, report, threads, timeout, log):
    """Run the deck on the GDS and return the report's markers."""
    # KLayout reads a relative report path from the layout's folder, so every path is made absolute.
    deck, gds, report, log = (os.path.abspath(path) for path in (deck, gds, report, log))
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    print("antenna: " + " ".join(command))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not end within {timeout} s")
    except FileNotFoundError:
        fail("no klayout on the path")
    if result.returncode != 0:
        fail(f"KLayout ended with exit {result.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report {report}")
    return read_report(report)


def read_report(report):
    """Return the markers of a KLayout report: (rule, box, values) with box in um."""
    try:
        tree = ElementTree.parse(report)
    except ElementTree.ParseError as error:
        fail(f"cannot read {report}: {error}")
    root = tree.getroot()
    if root.find("categories") is None or root.find("items") is None:
        fail(f"{report} has no categories or items")
    markers = []
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if not rule:
            fail(f"{report} has an item without a category")
        box = None
        values = []
        for value in item.iter("value"):
            text = (value.text or "").strip()
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
            shape = re.match(r"(polygon|box|edge|edge-pair):", text)
            if shape and len(numbers) >= 4:
                xs = numbers[0::2]
                ys = numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
            else:
                values.append(text)
        if box is None:
            fail(f"{report} has a {rule} item without a shape")
        markers.append((rule, box, values))
    return markers


def instance_boxes(def_path):
    """Return the macro and cell outlines of a DEF: (name, master, box in um)."""
    if not def_path:
        return []
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} has no units")
    dbu = float(units.group(1))
    sizes = {}
    lef_root = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    for folder, _, files in os.walk(lef_root):
        for name in files:
            if name.endswith(".lef") and ("sram" in folder or "stdcell" in folder):
                for macro, width, height in re.findall(
                        r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(os.path.join(folder, name)).read(), re.S):
                    sizes[macro] = (float(width), float(height))
    boxes = []
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not components:
        fail(f"{def_path} has no components")
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1)):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((name, master, (x0, y0, x0 + width, y0 + height)))
    return boxes


def under(box, boxes):
    """Name the smallest outline that holds the marker's centre."""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    best = None
    for name, master, (x0, y0, x1, y1) in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            area = (x1 - x0) * (y1 - y0)
            if best is None or area < best[0]:
                best = (area, f"{name} ({master})")
    return best[1] if best else "no cell"


# The cumulative ratio that each rule judges, as the deck names it
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
          "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
          "TopVia2": "sum_v1_tv2"}


def ratio_of(rule, values):
    """Return the ratio that a metal or via rule's marker carries, or None for the other rules."""
    layer = re.match(r"Ant\.[bdef]_(\S+)$", rule)
    if not layer:
        return None
    name = RATIOS.get(layer.group(1))
    for value in values:
        found = re.match(r"\[#(\w+)\] float: (\S+)$", value)
        if found and found.group(1) == name:
            return float(found.group(2))
    fail(f"a {rule} marker carries no {name}")


def print_markers(markers, boxes):
    for rule, box, values in markers:
        where = f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"
        ratio = ratio_of(rule, values)
        figure = f", ratio {ratio:.1f}" if ratio is not None else ""
        print(f"antenna: marker {rule} at {where}, under {under(box, boxes)}{figure}")


def selftest_gds(path):
    """Write three gates under large Metal3 plates: bare, diode on Metal1, diode through Metal4."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("selftest")
    layers = {name: layout.layer(number, 0) for name, number in
              [("activ", 1), ("gatpoly", 5), ("cont", 6), ("metal1", 8), ("via1", 19), ("metal2", 10),
               ("via2", 29), ("metal3", 30), ("via3", 49), ("metal4", 50)]}

    def box(name, x0, y0, x1, y1, dx):
        top.shapes(layers[name]).insert(kdb.DBox(x0 + dx, y0, x1 + dx, y1))

    def stack(x, y, dx, up_to):
        """Cont to metal up_to at (x, y), 0.16 um cuts."""
        order = [("cont", "metal1"), ("via1", "metal2"), ("via2", "metal3"), ("via3", "metal4")]
        for cut, metal in order[:up_to]:
            box(cut, x, y, x + 0.19, y + 0.19, dx)
            box(metal, x - 0.1, y - 0.1, x + 0.29, y + 0.29, dx)

    for index, kind in enumerate(["bare", "metal1", "metal4"]):
        dx = 100.0 * index
        # A transistor: 0.2 um2 of gate, its poly led out to a contact
        box("activ", 0, 0, 2, 1, dx)
        box("gatpoly", 0.9, -0.3, 1.1, 2.0, dx)
        box("gatpoly", 0.7, 1.6, 1.3, 2.2, dx)
        stack(0.9, 1.8, dx, 3)
        # A 100 um2 Metal3 plate on the gate
        box("metal3", 0.8, 1.7, 10.8, 11.7, dx)
        if kind == "metal1":
            # A 1 um2 diffusion diode joined on Metal1
            box("activ", 5, -3, 6, -2, dx)
            stack(5.4, -2.6, dx, 1)
            box("metal1", 0.8, -2.7, 5.7, -2.3, dx)
            box("metal1", 0.8, -2.7, 1.2, 2.1, dx)
        elif kind == "metal4":
            # The same diode, joined only through Metal4
            box("activ", 20, -3, 21, -2, dx)
            stack(20.4, -2.6, dx, 3)
            stack(20.4, -2.6, dx, 4)
            stack(10.4, 11.2, dx, 4)
            box("metal4", 10.3, -2.7, 10.7, 11.5, dx)
            box("metal4", 10.3, -2.7, 20.7, -2.3, dx)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="rhodesite_vce")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--out", default="build/antenna")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--markers")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    deck = strict_deck(args.out)

    if args.selftest:
        gds = os.path.join(args.out, "selftest.gds")
        selftest_gds(gds)
        markers = run_deck(deck, gds, "selftest", os.path.join(args.out, "selftest.lyrdb"), 1, 600,
                           os.path.join(args.out, "selftest.log"))
        print_markers(markers, [])
        flagged = {}
        for rule, box, _ in markers:
            flagged.setdefault(int(((box[0] + box[2]) / 2) // 100), set()).add(rule)
        checks = [
            ("the bare gate breaks Ant.b on Metal3", "Ant.b_Metal3" in flagged.get(0, set())),
            ("the gate with a diode on Metal1 passes", 1 not in flagged),
            ("the gate with a diode through Metal4 breaks Ant.b on Metal3", "Ant.b_Metal3" in flagged.get(2, set())),
        ]
        for text, good in checks:
            print(f"antenna: selftest {'PASS' if good else 'FAIL'} {text}")
        if not all(good for _, good in checks):
            fail("selftest")
        print("antenna: selftest PASS")
        return

    if not args.gds or not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    markers = run_deck(deck, args.gds, args.top, os.path.join(args.out, "antenna_strict.lyrdb"), args.threads,
                       args.timeout, os.path.join(args.out, "antenna_strict.log"))
    print_markers(markers, instance_boxes(args.def_path))
    if args.markers:
        with open(args.markers, "w") as handle:
            handle.write("# rule\tx0\ty0\tx1\ty1\tratio, written by checks/antenna_strict.py\n")
            for rule, box, values in markers:
                ratio = ratio_of(rule, values)
                handle.write("\t".join([rule] + [f"{value:.3f}" for value in box] +
                                        ["-" if ratio is None else f"{ratio:.1f}"]) + "\n")
    rules = {}
    gates = {}
    for rule, box, values in markers:
        rules[rule] = rules.get(rule, 0) + 1
        ratio = ratio_of(rule, values)
        gates[box] = max(gates.get(box, 0.0), ratio if ratio is not None else float("inf"))
    for rule, count in sorted(rules.items()):
        print(f"antenna: {count} markers of {rule}")
    if markers:
        worst = max(gates.values())
        fail(f"{len(markers)} markers on {len(gates)} gates, worst ratio {worst:.1f}, of the strict antenna deck on {args.gds}")
    print(f"antenna: PASS no marker of the strict antenna deck on {args.gds}")


if __name__ == "__main__":
    main()
