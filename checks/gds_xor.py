#!/usr/bin/env python3
import argparse
import os
import sys
import time
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"gds_xor: {message}")
    sys.exit(2)


def layer_key(text):
    try:
        layer, datatype = text.split("/")
        return int(layer), int(datatype)
    except ValueError:
        fail(f"'{text}' is no LAYER/DATATYPE pair")


def load(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    # KLayout reads DEF, LEF and OASIS as well, so the stream header of GDS is checked first.
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            fail(f"{path} is no GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, give one with --top")
        top = tops[0]
    return layout, top


# An instance by its cell's name and the text of its placement and array, which begins with the cell's
# index in its own file.
def instance_keys(layout, cell):
    names = {each.cell_index(): each.name for each in layout.each_cell()}
    return [(names[inst.cell_index], inst.cell_inst.to_s().partition(" ")[2]) for inst in cell.each_inst()]


def changed_cells(first, second, first_top, second_top, layers):
    """Names of the cells below the tops whose own shapes or instances differ, or that only one file has,
    and of every cell that calls one of them."""
    second_names = {cell.name for cell in second.each_cell()}
    changed = set()
    for cell in first.each_cell():
        if cell.cell_index() == first_top.cell_index():
            continue
        other = second.cell(cell.name)
        if other is None or other.cell_index() == second_top.cell_index():
            changed.add(cell.name)
            continue
        if Counter(instance_keys(first, cell)) != Counter(instance_keys(second, other)):
            changed.add(cell.name)
            continue
        for first_layer, second_layer in layers:
            if not (db.Region(cell.shapes(first_layer)) ^ db.Region(other.shapes(second_layer))).is_empty():
                changed.add(cell.name)
                break
    changed |= second_names - {cell.name for cell in first.each_cell()} - {second_top.name}
    for layout, top in ((first, first_top), (second, second_top)):
        for cell in layout.each_cell():
            if cell.cell_index() == top.cell_index():
                continue
            called = {layout.cell(index).name for index in cell.called_cells()}
            if called & changed:
                changed.add(cell.name)
    return changed


def leftover_cell(layout, top, keys, others, changed):
    """A scratch cell with the top's instances that the other file lacks or whose cells changed."""
    spare = Counter(others)
    cell = layout.create_cell("gds_xor_leftover")
    instances = list(top.each_inst())
    for inst, key in zip(instances, keys):
        if key[0] not in changed and spare[key] > 0:
            spare[key] -= 1
            continue
        cell.insert(inst.cell_inst)
    return cell


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER/DATATYPE", help="layers that may differ")
    parser.add_argument("--require", nargs="*", default=[], metavar="LAYER/DATATYPE", help="layers that must differ")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()
    allowed = {layer_key(text) for text in args.allow}
    required = {layer_key(text) for text in args.require}

    start = time.time()
    first, first_top = load(args.first, args.top)
    second, second_top = load(args.second, args.top or first_top.name)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ: {first.dbu} and {second.dbu} um")
    keys = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})
    layers = [(first.layer(db.LayerInfo(*key)), second.layer(db.LayerInfo(*key))) for key in keys]

    # SHARED INSTANCES
    # An instance that both tops hold, of a cell that is the same in both files, lays the same shapes in
    # both, so the difference of the tops lies within that of their own shapes and the other instances.
    # The XOR is then taken of the full layouts, but only over the boxes of that difference.
    changed = changed_cells(first, second, first_top, second_top, layers)
    first_keys = instance_keys(first, first_top)
    second_keys = instance_keys(second, second_top)
    first_rest = leftover_cell(first, first_top, first_keys, second_keys, changed)
    second_rest = leftover_cell(second, second_top, second_keys, first_keys, changed)

    results = []
    for key, (first_layer, second_layer) in zip(keys, layers):
        first_part = db.Region(first_top.shapes(first_layer)) + db.Region(first_rest.begin_shapes_rec(first_layer))
        second_part = db.Region(second_top.shapes(second_layer)) + db.Region(second_rest.begin_shapes_rec(second_layer))
        candidate = first_part ^ second_part
        if candidate.is_empty():
            results.append((key, None))
            continue
        window = candidate.extents().merged()
        first_window = db.Region(db.RecursiveShapeIterator(first, first_top, first_layer, window, False)) & window
        second_window = db.Region(db.RecursiveShapeIterator(second, second_top, second_layer, window, False)) & window
        results.append((key, (first_window ^ second_window).merged()))

    lines = [f"first: {args.first}", f"second: {args.second}", f"top cell: {first_top.name}",
             f"layers compared: {len(keys)}, cells changed below the top: {len(changed)}, "
             f"top instances outside both: {first_rest.child_instances()} and {second_rest.child_instances()}",
             "", f"{'layer':<10} {'area um2':>12} {'shapes':>8}  verdict"]
    unexpected = []
    differing = set()
    for key, region in results:
        if region is None or region.is_empty():
            continue
        differing.add(key)
        verdict = "allowed" if key in allowed else "NOT ALLOWED"
        if key not in allowed:
            unexpected.append(key)
        area = region.area() * first.dbu * first.dbu
        lines.append(f"{f'{key[0]}/{key[1]}':<10} {area:>12.4f} {region.count():>8}  {verdict}")
    if not differing:
        lines.append("(no layer differs)")
    missing = sorted(required - differing)
    lines += ["", f"time: {time.time() - start:.1f} s"]
    if unexpected:
        lines.append("FAIL: layers outside the allowed list differ: " + ", ".join(f"{a}/{b}" for a, b in unexpected))
    if missing:
        lines.append("FAIL: layers that must differ do not: " + ", ".join(f"{a}/{b}" for a, b in missing))
    if not unexpected and not missing:
        lines.append("PASS: only allowed layers differ")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if unexpected or missing else 0


if __name__ == "__main__":
    sys.exit(main())
