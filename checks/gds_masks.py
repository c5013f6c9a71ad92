#!/usr/bin/env python3
# Mask comparison of two GDS files

import argparse
import collections
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree

try:
    import klayout.db as db
except ImportError as error:
    db = None
    missing_module = str(error)

NAME = "gds_masks"

# Layers that a metal-only change may alter, every purpose of each
CHANGEABLE = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")

# Purposes that make up a layer's mask
# The rest (pin, label, text, net, boundary, nofill, res and others) are annotations for LVS,
# extraction and the router. They are compared all the same, and on a layer outside CHANGEABLE any
# difference in them fails the check.
DRAWN = ("drawing", "filler", "slit", "mask", "OPC", "iOPC")


class CheckError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


# Read the kit's layer names
def kit_layers():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        tree = xml.etree.ElementTree.parse(path)
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer map {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise CheckError(f"no layer names in {path}")
    return path, names


def split_name(name):
    layer, _, purpose = name.partition(".")
    return layer, purpose


def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, not one")
    return layout


def layer_indexes(layout):
    return {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


# List the layers below each cell
def subtree_layers(layout):
    indexes = layer_indexes(layout)
    found = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        layers = {key for key, index in indexes.items() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            layers |= found[child]
        found[cell_index] = layers
    return found


def own_region(cell, index):
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def own_texts(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter((shape.text.string, str(shape.text.trans))
                               for shape in cell.shapes(index).each(db.Shapes.STexts))


# Key each instance by its child's name, placement and array
def instance_keys(layout, cell):
    names = {}
    keyed = collections.defaultdict(list)
    for instance in cell.each_inst():
        child = instance.cell_index
        if child not in names:
            names[child] = layout.cell(child).name
        if instance.is_regular_array():
            array = (str(instance.a), str(instance.b), instance.na, instance.nb)
        else:
            array = None
        keyed[(names[child], str(instance.cplx_trans), array)].append(instance)
    return keyed


# Split two instance lists into matched and unmatched
def match_instances(keyed_a, keyed_b):
    only_a = []
    only_b = []
    matched = collections.Counter()
    for key in keyed_a.keys() | keyed_b.keys():
        list_a = keyed_a.get(key, [])
        list_b = keyed_b.get(key, [])
        common = min(len(list_a), len(list_b))
        if common:
            matched[key[0]] += common
        only_a.extend(list_a[common:])
        only_b.extend(list_b[common:])
    return matched, only_a, only_b


# Compare the cell definitions below the top
# Returns, for each cell found in both files, the layers on which its flattened contents may
# differ. A cell in one file only is reached through an unmatched instance of its parent.
def compare_cells(layout_a, layout_b, keys, subtree_a, subtree_b):
    indexes_a = layer_indexes(layout_a)
    indexes_b = layer_indexes(layout_b)
    top_a = layout_a.top_cell().cell_index()
    dirty = {}
    for cell_index in layout_a.each_cell_bottom_up():
        if cell_index == top_a:
            continue
        cell_a = layout_a.cell(cell_index)
        cell_b = layout_b.cell(cell_a.name)
        if cell_b is None or cell_b.cell_index() == layout_b.top_cell().cell_index():
            continue
        layers = set()
        for key in keys:
            index_a = indexes_a.get(key)
            index_b = indexes_b.get(key)
            if not (own_region(cell_a, index_a) ^ own_region(cell_b, index_b)).is_empty():
                layers.add(key)
            elif own_texts(cell_a, index_a) != own_texts(cell_b, index_b):
                layers.add(key)
        matched, only_a, only_b = match_instances(instance_keys(layout_a, cell_a), instance_keys(layout_b, cell_b))
        for instance in only_a:
            layers |= subtree_a[instance.cell_index]
        for instance in only_b:
            layers |= subtree_b[instance.cell_index]
        for child in matched:
            layers |= dirty.get(child, set())
        dirty[cell_a.name] = layers
    return dirty


# Gather the windows where the flattened layouts can differ
# Outside these windows both files hold the same cells, placed alike, and the same top shapes, so
# their flattened shapes agree there. Each window is widened by 1 dbu to hold texts and edges.
def difference_windows(layout_a, layout_b, keys, dirty, subtree_a, subtree_b):
    top_a = layout_a.top_cell()
    top_b = layout_b.top_cell()
    indexes_a = layer_indexes(layout_a)
    indexes_b = layer_indexes(layout_b)
    windows = collections.defaultdict(list)

    # Compare the top cell's own shapes and texts
    for key in keys:
        index_a = indexes_a.get(key)
        index_b = indexes_b.get(key)
        difference = own_region(top_a, index_a) ^ own_region(top_b, index_b)
        for polygon in difference.each():
            windows[key].append(polygon.bbox().enlarged(1, 1))
        texts_a = own_texts(top_a, index_a)
        texts_b = own_texts(top_b, index_b)
        for string, trans in (texts_a - texts_b) + (texts_b - texts_a):
            origin = db.Trans.from_s(trans).disp
            windows[key].append(db.Box(origin.x - 1, origin.y - 1, origin.x + 1, origin.y + 1))

    # Compare the top cell's instances
    keyed_a = instance_keys(layout_a, top_a)
    keyed_b = instance_keys(layout_b, top_b)
    matched, only_a, only_b = match_instances(keyed_a, keyed_b)
    for instances, subtree in ((only_a, subtree_a), (only_b, subtree_b)):
        for instance in instances:
            box = instance.bbox().enlarged(1, 1)
            for key in subtree[instance.cell_index]:
                windows[key].append(box)

    # Take every placement of a cell that differs, in either file
    changed = {name: layers for name, layers in dirty.items() if layers}
    if changed:
        for keyed in (keyed_a, keyed_b):
            for (name, _, _), instances in keyed.items():
                for instance in instances if name in changed else []:
                    box = instance.bbox().enlarged(1, 1)
                    for key in changed[name]:
                        windows[key].append(box)
    instance_count = (sum(len(value) for value in keyed_a.values()), sum(len(value) for value in keyed_b.values()))
    return windows, instance_count, (len(only_a), len(only_b))


# Flatten one layer inside the windows
def window_contents(layout, index, window):
    if index is None:
        return db.Region(), collections.Counter()
    top = layout.top_cell()
    shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
    shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    region = db.Region(shapes) & window
    labels = db.RecursiveShapeIterator(layout, top, index, window, False)
    labels.shape_flags = db.Shapes.STexts
    texts = collections.Counter((text.string, str(text.trans)) for text in db.Texts(labels).interacting(window).each())
    return region, texts


def compare(base_path, eco_path, out_dir):
    started = time.time()
    map_path, names = kit_layers()
    say(f"layer names from {map_path} ({len(names)} layer/purpose pairs)")

    # Read both files
    layouts = []
    for role, path in (("base", base_path), ("eco", eco_path)):
        begin = time.time()
        layout = read_gds(path)
        say(f"{role} {path}: top cell {layout.top_cell().name}, {layout.cells()} cells, "
            f"read in {time.time() - begin:.1f} s")
        layouts.append(layout)
    layout_a, layout_b = layouts
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CheckError(f"database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
    if layout_a.top_cell().name != layout_b.top_cell().name:
        say(f"note: top cells are named {layout_a.top_cell().name} and {layout_b.top_cell().name}")
    dbu = layout_a.dbu

    # Name every layer
    keys = sorted(set(layer_indexes(layout_a)) | set(layer_indexes(layout_b)))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    say(f"{len(keys)} layer/datatype pairs in either file")

    # Compare the hierarchy
    begin = time.time()
    subtree_a = subtree_layers(layout_a)
    subtree_b = subtree_layers(layout_b)
    dirty = compare_cells(layout_a, layout_b, keys, subtree_a, subtree_b)
    names_a = {layout_a.cell(index).name for index in range(layout_a.cells())}
    names_b = {layout_b.cell(index).name for index in range(layout_b.cells())}
    changed_cells = sorted(name for name, layers in dirty.items() if layers)
    say(f"{len(dirty)} cell definitions in both files compared, {len(changed_cells)} differ"
        + (f" ({', '.join(changed_cells[:5])}{', ...' if len(changed_cells) > 5 else ''})" if changed_cells else "")
        + f", {len(names_a - names_b)} in the base only, {len(names_b - names_a)} in the ECO only")
    windows, instance_count, unmatched = difference_windows(layout_a, layout_b, keys, dirty, subtree_a, subtree_b)
    say(f"top cell: {instance_count[0]} and {instance_count[1]} instances, {unmatched[0]} and {unmatched[1]} "
        f"unmatched; hierarchy compared in {time.time() - begin:.1f} s")

    # Compare each layer inside its windows
    begin = time.time()
    indexes_a = layer_indexes(layout_a)
    indexes_b = layer_indexes(layout_b)
    rows = []
    xor_layout = db.Layout()
    xor_layout.dbu = dbu
    xor_top = xor_layout.create_cell(f"{layout_a.top_cell().name}_xor")
    for key in keys:
        name = names.get(key, "unnamed")
        layer, purpose = split_name(name)
        row = {
            "key": key, "name": name, "layer": layer,
            "class": "drawn" if purpose in DRAWN else "annotation",
            "files": "both" if key in indexes_a and key in indexes_b else ("base" if key in indexes_a else "eco"),
            "status": "same", "polygons": 0, "area": 0.0, "texts": 0, "extent": "",
            "changeable": layer in CHANGEABLE,
        }
        if windows.get(key):
            window = db.Region(windows[key])
            window.merge()
            region_a, texts_a = window_contents(layout_a, indexes_a.get(key), window)
            region_b, texts_b = window_contents(layout_b, indexes_b.get(key), window)
            difference = (region_a ^ region_b).merged()
            text_difference = (texts_a - texts_b) + (texts_b - texts_a)
            row["polygons"] = difference.count()
            row["area"] = difference.area() * dbu * dbu
            row["texts"] = sum(text_difference.values())
            if row["polygons"] or row["texts"]:
                row["status"] = "differs"
                target = xor_layout.layer(*key)
                xor_top.shapes(target).insert(difference)
                for string, trans in text_difference.elements():
                    xor_top.shapes(target).insert(db.Text(string, db.Trans.from_s(trans)))
                if row["polygons"]:
                    box = difference.bbox()
                else:
                    origin = db.Trans.from_s(next(iter(text_difference))[1]).disp
                    box = db.Box(origin, origin)
                row["extent"] = f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"
            else:
                row["status"] = "same, drawn differently"
        rows.append(row)
        if row["status"] == "differs":
            say(f"{name} ({key[0]}/{key[1]}) differs: {row['polygons']} polygons, {row['area']:.3f} um2, "
                f"{row['texts']} texts, within {row['extent']} um")
    say(f"layers compared in {time.time() - begin:.1f} s")

    # Write the table
    os.makedirs(out_dir, exist_ok=True)
    table = os.path.join(out_dir, "masks.txt")
    with open(table, "w") as handle:
        handle.write(f"Base {os.path.abspath(base_path)}\nECO  {os.path.abspath(eco_path)}\n")
        handle.write("A mask is a layer's " + ", ".join(DRAWN) + " purposes together. Other purposes are annotations.\n")
        handle.write("Allowed to differ: " + ", ".join(CHANGEABLE) + ", every purpose.\n\n")
        handle.write(f"{'GDS':<8} {'Name':<24} {'Class':<10} {'In':<5} {'Status':<24} {'Polygons':>9} "
                     f"{'Area um2':>12} {'Texts':>6} {'Verdict':<9} Extent of the difference (um)\n")
        for row in rows:
            verdict = "" if row["status"] != "differs" else ("allowed" if row["changeable"] else "forbidden")
            gds = f"{row['key'][0]}/{row['key'][1]}"
            handle.write(f"{gds:<8} {row['name']:<24} "
                         f"{row['class']:<10} {row['files']:<5} {row['status']:<24} {row['polygons']:>9} "
                         f"{row['area']:>12.3f} {row['texts']:>6} {verdict:<9} {row['extent']}\n")
    say(f"table in {table}")
    differing = [row for row in rows if row["status"] == "differs"]
    if differing:
        xor_path = os.path.join(out_dir, "masks_xor.gds")
        xor_layout.write(xor_path)
        say(f"differences in {xor_path}")

    # Name the masks that differ
    masks = sorted({row["layer"] for row in differing if row["class"] == "drawn"})
    annotations = sorted({row["name"] for row in differing if row["class"] == "annotation"})
    say(f"masks that differ: {', '.join(masks) or 'none'}")
    say(f"annotations that differ: {', '.join(annotations) or 'none'}")
    say(f"compared in {time.time() - started:.1f} s")

    failures = []
    forbidden = [f"{row['name']} ({row['key'][0]}/{row['key'][1]})" for row in differing if not row["changeable"]]
    if forbidden:
        failures.append(f"{', '.join(forbidden)} differ{'s' if len(forbidden) == 1 else ''}, outside Metal1 to Metal5 "
                        f"and Via1 to Via4")
    if unnamed:
        failures.append(f"{', '.join(unnamed)} not named in the kit's layer map")
    return failures, rows


# Add a box where a layer is empty
# Keep it a few sizes inside the cell, because a neighbour's shapes can reach over the cell's edge.
def free_box(layout, cell, key, size):
    index = layout.layer(*key)
    outline = cell.bbox().enlarged(-4 * size, -4 * size)
    step = max(size, outline.width() // 40, outline.height() // 40)
    for y in range(outline.bottom, outline.top - size, step):
        for x in range(outline.left, outline.right - size, step):
            box = db.Box(x, y, x + size, y + size)
            if cell.begin_shapes_rec_touching(index, box.enlarged(1, 1)).at_end():
                cell.shapes(index).insert(box)
                return box
    raise CheckError(f"no free spot on {key[0]}/{key[1]} in {cell.name}")


def find_key(names, wanted):
    if isinstance(wanted, tuple):
        return wanted
    for key, name in names.items():
        if name == wanted:
            return key
    raise CheckError(f"{wanted} is not in the kit's layer map")


def unnamed_key(names):
    for layer in range(255, 0, -1):
        if (layer, 0) not in names:
            return (layer, 0)
    raise CheckError("every layer number up to 255 is named in the kit's layer map")


# Write a changed copy of a GDS file
def spoiled_copy(names, source, target, change):
    layout = read_gds(source)
    notes = change(names, layout) if change else []
    layout.write(target)
    return notes


def add_at_top(*wanted):
    def change(names, layout):
        notes = []
        top = layout.top_cell()
        for name in wanted:
            key = find_key(names, name)
            box = free_box(layout, top, key, int(round(2.0 / layout.dbu)))
            notes.append(f"{names.get(key, f'{key[0]}/{key[1]}')} box at ({box.left * layout.dbu:.3f}, "
                         f"{box.bottom * layout.dbu:.3f}) um in the top cell")
        return notes
    return change


def move_vias(removed, moved):
    def change(names, layout):
        top = layout.top_cell()
        notes = []
        for name, shift in ((removed, None), (moved, 1.0)):
            cell = layout.cell(name)
            if cell is None:
                raise CheckError(f"no {name} cell in the file")
            instance = next(instance for instance in top.each_inst() if instance.cell_index == cell.cell_index())
            where = instance.bbox().center()
            if shift is None:
                instance.delete()
                notes.append(f"{name} at ({where.x * layout.dbu:.3f}, {where.y * layout.dbu:.3f}) um removed")
            else:
                instance.transform(db.Trans(0, int(round(shift / layout.dbu))))
                notes.append(f"{name} at ({where.x * layout.dbu:.3f}, {where.y * layout.dbu:.3f}) um moved up {shift} um")
        return notes
    return change


def both(*changes):
    def change(names, layout):
        return [note for step in changes for note in step(names, layout)]
    return change


def add_in_standard_cell(name):
    def change(names, layout):
        top = layout.top_cell()
        uses = collections.Counter(instance.cell.name for instance in top.each_inst())
        cells = sorted((count, cell) for cell, count in uses.items() if cell.startswith("sg13g2_") and count > 1)
        if not cells:
            raise CheckError("no standard cell placed twice in the top cell")
        count, chosen = cells[0]
        box = free_box(layout, layout.cell(chosen), find_key(names, name), int(round(0.1 / layout.dbu)))
        return [f"{name} box at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um inside "
                f"{chosen}, placed {count} times"]
    return change


# Check the comparison on copies of the ECO file
# Each case gives the layers that must differ and whether the comparison must pass.
def selftest(eco_path, out_dir):
    _, names = kit_layers()
    unnamed = unnamed_key(names)
    cases = (
        ("identical", "a copy written again, so only the header differs", None, [], True),
        ("spoiled", "one shape added on Activ and one on TopMetal1", add_at_top("Activ.drawing", "TopMetal1.drawing"),
         ["Activ.drawing", "TopMetal1.drawing"], False),
        ("metal", "one shape added on Metal2 and one on Via1, one Via1 removed and one Via2 moved",
         both(add_at_top("Metal2.drawing", "Via1.drawing"), move_vias("VIA_Via1_YY", "VIA_Via2_YX")),
         ["Metal2.drawing", "Via1.drawing", "Via2.drawing"], True),
        ("cell", "one Activ shape added inside a standard cell", add_in_standard_cell("Activ.drawing"),
         ["Activ.drawing"], False),
        ("unnamed", f"one shape added on {unnamed[0]}/{unnamed[1]}, which the kit does not name", add_at_top(unnamed),
         ["unnamed"], False),
    )
    failed = []
    with tempfile.TemporaryDirectory(prefix="gds_masks_") as folder:
        for case, text, change, expected, passes in cases:
            say(f"selftest {case}: {text}")
            copy = os.path.join(folder, f"{case}.gds")
            for note in spoiled_copy(names, eco_path, copy, change):
                say(f"selftest {case}: {note}")
            failures, rows = compare(eco_path, copy, os.path.join(out_dir, "selftest", case))
            say(f"selftest {case}: the comparison gives " + (f"FAIL {'; '.join(failures)}" if failures else "PASS"))
            differing = sorted(row["name"] for row in rows if row["status"] == "differs")
            # Allow other metal and via rows where vias were touched, since their pads can show
            extra = [name for name in differing if name not in expected]
            if passes and expected:
                extra = [name for name in extra if split_name(name)[0] not in CHANGEABLE]
            good = (not failures) == passes and set(expected) <= set(differing) and not extra
            if good and not passes:
                good = all(name in "; ".join(failures) for name in expected)
            say(f"selftest {case} {'PASS' if good else 'FAIL'}: {'passes' if not failures else 'fails'} with "
                f"{', '.join(differing) or 'no layer'} differing, expected {'pass' if passes else 'fail'} with "
                f"{', '.join(expected) or 'no layer'}")
            if not good:
                failed.append(case)

        # Cut a copy short
        say("selftest truncated: the first half of the file alone")
        copy = os.path.join(folder, "truncated.gds")
        with open(eco_path, "rb") as source, open(copy, "wb") as target:
            target.write(source.read(os.path.getsize(eco_path) // 2))
        try:
            compare(eco_path, copy, os.path.join(out_dir, "selftest", "truncated"))
            say("selftest truncated FAIL: the comparison read a truncated file")
            failed.append("truncated")
        except CheckError as error:
            say(f"selftest truncated PASS: the comparison stops with {error}")
    if failed:
        return [f"self-test cases {', '.join(failed)} did not come out as expected"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and fail where a layer other "
                                                 "than Metal1 to Metal5 and Via1 to Via4 differs.")
    parser.add_argument("gds", nargs="+", help="BASE.gds ECO.gds, or for --selftest the ECO file alone")
    parser.add_argument("--out", required=True, help="folder for masks.txt and masks_xor.gds")
    parser.add_argument("--selftest", action="store_true",
                        help="compare the ECO file with changed copies of itself, which must pass or fail as planned")
    args = parser.parse_args()

    if args.selftest and len(args.gds) > 2:
        parser.error("--selftest takes one or two GDS files, the ECO last")
    if not args.selftest and len(args.gds) != 2:
        parser.error("give BASE.gds and ECO.gds")
    if db is None:
        print(f"{NAME}: FAIL the klayout module cannot be imported ({missing_module})", flush=True)
        return 1

    started = time.time()
    try:
        if args.selftest:
            failures = selftest(args.gds[-1], args.out)
        else:
            failures, _ = compare(args.gds[0], args.gds[1], args.out)
    except Exception as error:
        print(f"{NAME}: FAIL {error}", flush=True)
        return 1

    say(f"run time {time.time() - started:.1f} s")
    if failures:
        print(f"{NAME}: FAIL {'; '.join(failures)}", flush=True)
        return 1
    print(f"{NAME}: PASS{' self-test' if args.selftest else ''}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
