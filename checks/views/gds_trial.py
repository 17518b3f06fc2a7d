# ---------------------------------------------------------------
# gds_trial.py  layout view against the abstract and the run
# ---------------------------------------------------------------

import argparse
import hashlib
import re
import sys

import klayout.db as db

passed = 0
failed = 0


def check(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name:<18} {detail}")


def lef_size(lef_file, design):
    with open(lef_file) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+" + re.escape(design) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"no SIZE of {design} in {lef_file}")
    return float(match.group(1)), float(match.group(2))


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Contents of every cell, independent of the order of cells and shapes in
# the file and of its dates: shapes by layer, instances and properties.
def summary(layout):
    cells = {}
    for cell in layout.each_cell():
        layers = {}
        for index in layout.layer_indexes():
            shapes = sorted(
                f"{shape}|{sorted(shape.properties().items()) if shape.has_prop_id() else ''}"
                for shape in cell.shapes(index).each()
            )
            if shapes:
                info = layout.get_info(index)
                layers[(info.layer, info.datatype)] = shapes
        instances = sorted(
            f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} {instance.is_regular_array()} "
            f"{instance.na} {instance.nb} {instance.da} {instance.db}"
            for instance in cell.each_inst()
        )
        cells[cell.name] = (layers, instances)
    return cells


def digest(cells):
    hasher = hashlib.sha256()
    for name in sorted(cells):
        layers, instances = cells[name]
        hasher.update(name.encode())
        for key in sorted(layers):
            hasher.update(repr(key).encode())
            for shape in layers[key]:
                hasher.update(shape.encode())
        for instance in instances:
            hasher.update(instance.encode())
    return hasher.hexdigest()


def shape_count(cells):
    return sum(len(shapes) for layers, _ in cells.values() for shapes in layers.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()

    # Inputs
    try:
        width, height = lef_size(args.lef, args.design)
        view = db.Layout()
        view.read(args.gds)
        reference = db.Layout()
        reference.read(args.reference)
    except Exception as error:
        check("inputs", False, f"cannot check: {error}")
        return
    check("inputs", True, f"{args.gds} against {args.reference}")

    # Top cell
    tops = [cell.name for cell in view.top_cells()]
    check("top cell", tops == [args.design], f"top cells {', '.join(tops)}, design {args.design}")
    if tops != [args.design]:
        return

    # Outline
    box = view.cell(args.design).dbbox()
    expected = db.DBox(0, 0, width, height)
    tolerance = view.dbu / 2
    same = all(abs(a - b) <= tolerance for a, b in zip(
        (box.left, box.bottom, box.right, box.top), (0.0, 0.0, width, height)))
    check("outline", same, f"bounding box {box}, abstract {expected}")

    # Same run
    view_hash = file_hash(args.gds)
    reference_hash = file_hash(args.reference)
    view_cells = summary(view)
    reference_cells = summary(reference)
    view_digest = digest(view_cells)
    reference_digest = digest(reference_cells)
    for name, cells, whole, contents in (("view", view_cells, view_hash, view_digest),
                                         ("reference", reference_cells, reference_hash, reference_digest)):
        print(f"FIGURE gds {name} cells {len(cells)} shapes {shape_count(cells)} "
              f"file {whole[:16]} contents {contents[:16]}")
    if view_hash == reference_hash:
        check("same run", True, "identical files")
        return
    if view_digest == reference_digest:
        check("same run", True, f"files differ, contents equal: {len(view_cells)} cells, "
              f"{shape_count(view_cells)} shapes")
        return

    differences = []
    for name in sorted(set(view_cells) | set(reference_cells)):
        if name not in reference_cells:
            differences.append(f"{name} only in the view")
        elif name not in view_cells:
            differences.append(f"{name} only in the reference")
        else:
            view_layers, view_instances = view_cells[name]
            reference_layers, reference_instances = reference_cells[name]
            for key in sorted(set(view_layers) | set(reference_layers)):
                view_shapes = view_layers.get(key, [])
                reference_shapes = reference_layers.get(key, [])
                if view_shapes != reference_shapes:
                    differences.append(f"{name} layer {key[0]}/{key[1]}: "
                                       f"{len(view_shapes)} shapes against {len(reference_shapes)}")
            if view_instances != reference_instances:
                differences.append(f"{name} instances: {len(view_instances)} against {len(reference_instances)}")
    shown = "; ".join(differences[:5]) + (f"; and {len(differences) - 5} more" if len(differences) > 5 else "")
    check("same run", False, f"{len(differences)} differences: {shown}")


main()
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
