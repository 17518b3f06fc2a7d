# ---------------------------------------------------------------
# boundary_compare.py  boundary of one level's views against another's
# ---------------------------------------------------------------
#
# Reads two folders of hand-off views of the same design (before and
# after a change) and compares what a user of the block sees at its
# boundary:
#   - the abstract (LEF), byte for byte;
#   - each corner's timing view: every bus type (width, first and last
#     bit) and every pin and bus (direction exactly, capacitance within
#     --cap-tolerance fF, since a rerouted net near a port changes its
#     extracted coupling by a few aF; the changes within it are listed);
#   - the netlist's port declarations of the design's module.
# With --no-capacitance the timing views' pins are compared by direction
# alone, and with --lef-pins each pin of the abstract is also compared
# shape by shape, the supply pins (where the bumps land) apart from the
# signal pins, so that a changed abstract shows what moved.
# A file that is missing, or a view in which no pin is found, fails.
# Each item prints PASS or FAIL; the script exits 1 on any FAIL.

import argparse
import hashlib
import os
import re
import sys

failed = 0


def check(name, ok, detail):
    global failed
    if not ok:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def liberty_boundary(path):
    """Bus types, and direction and capacitance of each pin and bus."""
    with open(path) as handle:
        text = handle.read()
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        types[match.group(1)] = tuple(fields.get(key, "").strip()
                                      for key in ("bit_width", "bit_from", "bit_to"))
    pins = {}
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = text[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)", body)
        pins[(match.group(1), match.group(2))] = (
            direction.group(1) if direction else None,
            capacitance.group(1) if capacitance else None)
    return types, pins


def lef_pins(path):
    """Direction, use and shapes (layer and rectangle) of each pin of an abstract."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = match.group(2)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if found:
                shapes.append((layer, " ".join(found.group(1).split())))
        pins[match.group(1)] = (direction.group(1) if direction else None,
                                use.group(1) if use else "SIGNAL", tuple(sorted(shapes)))
    return pins


def compare_lef_pins(name, before, after):
    """Pins of one kind, each with its direction and every shape."""
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    moved = sorted(pin for pin in set(before) & set(after) if before[pin] != after[pin])
    ok = not removed and not added and not moved and len(before) > 0
    detail = f"{len(before)} before, {len(after)} after"
    if removed:
        detail += f"; removed {removed[:3]}"
    if added:
        detail += f"; added {added[:3]}"
    if moved:
        first = moved[0]
        gone = sorted(set(before[first][2]) - set(after[first][2]))
        new = sorted(set(after[first][2]) - set(before[first][2]))
        if gone or new:
            change = (" ".join(gone[0]) if gone else "nothing") + " -> " + (" ".join(new[0]) if new else "nothing")
        else:
            change = f"{before[first][:2]} -> {after[first][:2]}"
        detail += f"; {len(moved)} moved, first {first}: {change}"
    if not before:
        detail += "; nothing found"
    check(name, ok, detail)
    if moved:
        groups = {}
        for pin in moved:
            groups.setdefault(re.sub(r"\[\d+\]$", "", pin), []).append(pin)
        print("      moved: " + ", ".join(f"{bus} {len(pins)}" for bus, pins in sorted(groups.items())))


def netlist_ports(path, design):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + re.escape(design) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module {design} in {path}")
    body = module.group(1)
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([\w\\\[\]$.]+)\s*;", body, re.M)
    return sorted((kind, (width or "").replace(" ", ""), name) for kind, width, name in ports)


def same_pin(before, after, tolerance):
    if before[0] != after[0] or (before[1] is None) != (after[1] is None):
        return False
    return before[1] is None or abs(float(after[1]) - float(before[1])) <= tolerance


def compare_pins(name, before, after, tolerance):
    compare_sets(name, before, after, lambda a, b: same_pin(a, b, tolerance))
    moved = sorted((key[1], float(after[key][1]) - float(before[key][1]))
                   for key in set(before) & set(after)
                   if before[key] != after[key] and same_pin(before[key], after[key], tolerance))
    if moved:
        worst = max(abs(delta) for _, delta in moved)
        print(f"      {len(moved)} pin(s) within {tolerance} fF, largest {worst:.4f} fF: "
              + ", ".join(f"{pin} {delta:+.4f}" for pin, delta in moved))


def compare_sets(name, before, after, same=lambda a, b: a == b):
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(key for key in set(before) & set(after) if not same(before[key], after[key]))
    ok = not removed and not added and not changed and len(before) > 0
    detail = f"{len(before)} before, {len(after)} after"
    if removed:
        detail += f"; removed {removed[:3]}"
    if added:
        detail += f"; added {added[:3]}"
    if changed:
        detail += "; changed " + ", ".join(f"{key}: {before[key]} -> {after[key]}" for key in changed[:3])
    if not before:
        detail += "; nothing found"
    check(name, ok, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the earlier views")
    parser.add_argument("--after", required=True, help="folder of the later views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--cap-tolerance", type=float, default=0.01,
                        help="largest change of a pin's capacitance, fF (default 0.01)")
    parser.add_argument("--no-capacitance", action="store_true",
                        help="compare the timing views' pins by direction alone")
    parser.add_argument("--lef-pins", action="store_true",
                        help="also compare every pin of the abstract shape by shape")
    args = parser.parse_args()

    def pair(suffix):
        before = os.path.join(args.before, args.design + suffix)
        after = os.path.join(args.after, args.design + suffix)
        missing = [path for path in (before, after) if not os.path.isfile(path)]
        if missing:
            check(suffix.lstrip("._"), False, "missing " + ", ".join(missing))
            return None
        return before, after

    paths = pair(".lef")
    if paths:
        check("abstract", digest(paths[0]) == digest(paths[1]),
              "LEF byte for byte (sha256)")
        if args.lef_pins:
            before, after = lef_pins(paths[0]), lef_pins(paths[1])
            for kind, uses in (("supply pins", ("POWER", "GROUND")), ("signal pins", None)):
                def chosen(pins):
                    return {pin: value for pin, value in pins.items()
                            if (value[1] in uses if uses else value[1] not in ("POWER", "GROUND"))}
                compare_lef_pins(kind, chosen(before), chosen(after))

    for corner in args.corner:
        paths = pair(f"_{corner}.lib")
        if not paths:
            continue
        before_types, before_pins = liberty_boundary(paths[0])
        after_types, after_pins = liberty_boundary(paths[1])
        compare_sets(f"bus types {corner}", before_types, after_types)
        if args.no_capacitance:
            compare_sets(f"pins {corner}", {key: value[0] for key, value in before_pins.items()},
                         {key: value[0] for key, value in after_pins.items()})
        else:
            compare_pins(f"pins {corner}", before_pins, after_pins, args.cap_tolerance)

    paths = pair(".v")
    if paths:
        try:
            before = {port: True for port in netlist_ports(paths[0], args.design)}
            after = {port: True for port in netlist_ports(paths[1], args.design)}
            compare_sets("netlist ports", before, after)
        except ValueError as error:
            check("netlist ports", False, str(error))

    print(f"{'FAIL' if failed else 'PASS'}: boundary of {args.design}, {failed} item(s) differ or are missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
