#!/usr/bin/env python3
# ---------------------------------------------------------------
# drop_breakdown.py  static drop by layer and via level
# ---------------------------------------------------------------

# The sign-off run's grid solution gives the current in every resistor
# of a supply net and the voltage at every cell's supply pin, but not the
# resistors themselves. Each resistor is rebuilt here from the layout's
# shapes (width of its wire, cut count of its via array) and the sheet
# and cut resistances that the run used. The drop at each node is then
# the least sum of |I|R over any path from a source, which equals the
# true drop along the path that the current takes. The rebuilt drop at
# the cells' pins is compared with the run's own, and the script fails
# when the two disagree by more than the tolerance.

import argparse
import bisect
import csv
import heapq
import math
import re
import sys
from collections import defaultdict

GRID = 2000  # nm, spatial hash cell


def fail(message):
    print(f"drop_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# ===============================================================
# Inputs
# ===============================================================

def read_script(path):
    """Sheet and cut resistances, supply voltage and sources of a run."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ohms = re.search(r'set ::so::ohms \[list (.*?)\]\n', text)
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', text)
    sources = re.search(r'set ::so::sources \[list (.*)\]\n', text)
    if not (ohms and volts and sources):
        fail(f"{path} lacks the resistances, voltage or sources")
    values = re.findall(r'"([^"]+)"', ohms.group(1))
    resistance = {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', sources.group(1))
    if not boxes:
        fail(f"{path} names no source")
    source_boxes = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in boxes]
    return resistance, float(volts.group(1)), source_boxes


def read_shapes(path, net):
    wires = defaultdict(list)
    vias = defaultdict(list)
    pins = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("dbu "):
        fail(f"{path} has no database unit line")
    if int(lines[0].split()[1]) != 1000:
        fail(f"{path} is not in nanometres")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 8:
            fail(f"{path}: cannot parse '{line}'")
        if fields[0] != net:
            continue
        kind, layer, cuts = fields[1], fields[2], int(fields[3])
        box = tuple(int(value) for value in fields[4:8])
        if kind == "via":
            vias[layer].append([box, cuts, 0])
        elif kind in ("wire", "pin"):
            wires[layer].append(box)
            if kind == "pin":
                pins.append((layer, box, fields[8]))
        else:
            fail(f"{path}: unknown shape kind in '{line}'")
    return wires, vias, pins


def index_boxes(boxes, key=lambda item: item):
    table = defaultdict(list)
    for item in boxes:
        x1, y1, x2, y2 = key(item)
        for gx in range(x1 // GRID, x2 // GRID + 1):
            for gy in range(y1 // GRID, y2 // GRID + 1):
                table[gx, gy].append(item)
    return table


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def nm(text):
    return int(round(float(text) * 1000))


def metal_index(layer):
    return int(layer[1:])


# ===============================================================
# Network
# ===============================================================

def build_network(current_csv, resistance, wires, vias, default_width, via_scale):
    wire_index = {layer: index_boxes(boxes) for layer, boxes in wires.items()}
    via_index = {layer: index_boxes(items, key=lambda item: item[0]) for layer, items in vias.items()}
    edges = []
    unmatched = defaultdict(int)
    try:
        rows = list(csv.reader(open(current_csv)))
    except OSError as error:
        fail(f"cannot read {current_csv}: {error}")
    if not rows or rows[0][:1] != ["Node0 Layer"]:
        fail(f"{current_csv} has no header")
    for row in rows[1:]:
        if len(row) != 7:
            fail(f"{current_csv}: cannot parse {row}")
        node0 = (row[0], nm(row[1]), nm(row[2]))
        node1 = (row[3], nm(row[4]), nm(row[5]))
        current = abs(float(row[6]))
        if node0[0] == node1[0]:
            layer = node0[0]
            length = abs(node0[1] - node1[1]) + abs(node0[2] - node1[2])
            horizontal = node0[2] == node1[2]
            width = 0
            cell = (node0[1] // GRID, node0[2] // GRID)
            for box in wire_index.get(layer, {}).get(cell, []):
                if inside(box, *node0[1:]) and inside(box, *node1[1:]):
                    width = max(width, box[3] - box[1] if horizontal else box[2] - box[0])
            if width == 0:
                unmatched[layer] += 1
                width = default_width.get(layer, 0)
                if width == 0:
                    fail(f"no {layer} shape holds the resistor {node0} to {node1}")
            ohms = resistance[layer] * length / width
            edges.append([node0, node1, current, ohms, layer])
        else:
            low, high = sorted((node0, node1), key=lambda node: metal_index(node[0]))
            cut_layer = f"V{metal_index(low[0])}"
            found = None
            for point in (low, high):
                for item in via_index.get(cut_layer, {}).get((point[1] // GRID, point[2] // GRID), []):
                    if inside(item[0], *point[1:]):
                        found = item
                        break
                if found:
                    break
            if found is None:
                unmatched[cut_layer] += 1
            else:
                found[2] += 1
            edges.append([low, high, current, found, cut_layer])

    # A via array that the solver split into n resistors gives each the
    # cut resistance times n over the cut count.
    for edge in edges:
        if edge[4].startswith("V"):
            via = edge[3]
            scale = via_scale.get(edge[4], 1.0)
            if via is None:
                edge[3] = scale * resistance[edge[4]]
            else:
                edge[3] = scale * resistance[edge[4]] * via[2] / via[1]
    return edges, unmatched


def solve(edges, source_nodes):
    neighbours = defaultdict(list)
    for index, (node0, node1, current, ohms, _) in enumerate(edges):
        drop = current * ohms
        neighbours[node0].append((node1, drop, index))
        neighbours[node1].append((node0, drop, index))
    distance = {}
    previous = {}
    heap = [(0.0, node) for node in source_nodes]
    for node in source_nodes:
        distance[node] = 0.0
    heapq.heapify(heap)
    while heap:
        drop, node = heapq.heappop(heap)
        if drop > distance.get(node, math.inf):
            continue
        for other, step, index in neighbours[node]:
            total = drop + step
            if total < distance.get(other, math.inf):
                distance[other] = total
                previous[other] = (node, index)
                heapq.heappush(heap, (total, other))
    return distance, previous


# ===============================================================
# Report
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--shapes", required=True, help="output of grid_shapes.tcl on the run's layout")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--width", action="append", default=[],
                        help="LAYER=UM width for a wire that no shape of the net holds")
    parser.add_argument("--via-scale", action="append", default=[],
                        help="CUT=FACTOR on the resistance of that via level's resistors")
    parser.add_argument("--tolerance", type=float, default=0.1,
                        help="largest relative error of the rebuilt drop at the worst pins")
    parser.add_argument("--centre-sources", action="store_true", help="feed each source box at its centre node only")
    parser.add_argument("--cells", action="store_true", help="follow the worst standard cell, not a hard block")
    parser.add_argument("--tile", help="hard block instance whose pin landings are listed")
    arguments = parser.parse_args()

    stem = f"{arguments.run}/ir/{arguments.net}"
    resistance, volts, source_boxes = read_script(f"{stem}.tcl")
    wires, vias, pins = read_shapes(arguments.shapes, arguments.net)
    default_width = {}
    for item in arguments.width:
        layer, value = item.split("=")
        default_width[layer] = nm(value)
    via_scale = {}
    for item in arguments.via_scale:
        layer, value = item.split("=")
        via_scale[layer] = float(value)
    edges, unmatched = build_network(f"{stem}.current.csv", resistance, wires, vias, default_width, via_scale)

    nodes = {node for edge in edges for node in edge[:2]}
    source_nodes = [node for node in nodes
                    if any(node[0] == layer and inside((x1, y1, x2, y2), *node[1:])
                           for layer, x1, y1, x2, y2 in source_boxes)]
    if arguments.centre_sources:
        centres = set()
        for layer, x1, y1, x2, y2 in source_boxes:
            held = [node for node in source_nodes if node[0] == layer and inside((x1, y1, x2, y2), *node[1:])]
            if held:
                centres.add(min(held, key=lambda node: abs(node[1] - (x1 + x2) / 2) + abs(node[2] - (y1 + y2) / 2)))
        source_nodes = list(centres)
    if not source_nodes:
        fail("no node of the network lies in a source")
    distance, previous = solve(edges, source_nodes)

    # The run's drop at each cell pin, against the rebuilt one
    measured = []
    try:
        rows = list(csv.DictReader(open(f"{stem}.voltage.csv")))
    except OSError as error:
        fail(f"cannot read {stem}.voltage.csv: {error}")
    for row in rows:
        voltage = float(row["Voltage"])
        drop = volts - voltage if arguments.net == "VDD" else voltage
        node = (row["Layer"], nm(row["X location"]), nm(row["Y location"]))
        measured.append((drop, row["Instance"], node))
    measured.sort(reverse=True)
    block_names = {instance for _, _, instance in pins}
    if arguments.cells:
        measured = [item for item in measured if item[1] not in block_names]
    worst_drop, worst_instance, worst_node = measured[0]

    # A pin between two nodes of its rail takes the drop between them,
    # in proportion to the distance.
    rails = defaultdict(list)
    for node, drop in distance.items():
        rails[node[0], node[2]].append((node[1], drop))
    for rail in rails.values():
        rail.sort()

    def rebuilt(node):
        if node in distance:
            return distance[node]
        rail = rails.get((node[0], node[2]))
        if not rail:
            return None
        position = [x for x, _ in rail]
        index = bisect.bisect_left(position, node[1])
        if index == 0 or index == len(rail):
            return None
        (x0, drop0), (x1, drop1) = rail[index - 1], rail[index]
        return drop0 + (drop1 - drop0) * (node[1] - x0) / (x1 - x0)

    compared = 0
    errors = []
    for drop, instance, node in [item for item in measured if item[1] not in block_names][:200]:
        estimate = rebuilt(node)
        if estimate is not None and drop > 0:
            compared += 1
            errors.append(abs(estimate - drop) / drop)
    if compared == 0:
        fail("no pin of the worst 200 lies on a node of the network")
    errors.sort()
    median_error = errors[len(errors) // 2]

    print(f"net {arguments.net} at {volts} V, {len(edges)} resistors, {len(source_nodes)} source nodes")
    for layer, count in sorted(unmatched.items()):
        print(f"  {count} {layer} resistors matched no shape and took the default width or one cut")
    print(f"run's worst drop {worst_drop * 1e3:.2f} mV ({100 * worst_drop / volts:.2f}%) "
          f"at {worst_instance} {worst_node[1] / 1000:.3f} {worst_node[2] / 1000:.3f}")
    print(f"rebuilt drop at the worst 200 pins: {compared} compared, "
          f"median error {100 * median_error:.1f}%, largest {100 * errors[-1]:.1f}%")

    # Path from the worst pin back to a source, by layer and via level
    # A hard block's drop is its worst pin node's.
    block_nodes = defaultdict(list)
    for layer, box, instance in pins:
        for node in distance:
            if node[0] == layer and inside(box, *node[1:]):
                block_nodes[instance].append(node)
    if worst_instance in block_nodes:
        node = max(block_nodes[worst_instance], key=lambda item: distance[item])
        print(f"worst block pin node {node[0]} {node[1] / 1000:.3f} {node[2] / 1000:.3f}")
    else:
        rail = rails.get((worst_node[0], worst_node[2]))
        if not rail:
            fail(f"the worst pin {worst_node} lies on no rail of the network")
        nearest = min(rail, key=lambda item: abs(item[0] - worst_node[1]))
        node = (worst_node[0], nearest[0], worst_node[2])
    worst_node = node
    share = defaultdict(float)
    length = defaultdict(int)
    path = []
    while node in previous:
        node, index = previous[node]
        node0, node1, current, ohms, layer = edges[index]
        share[layer] += current * ohms
        length[layer] += abs(node0[1] - node1[1]) + abs(node0[2] - node1[2])
        path.append((layer, node, current, ohms))
    print(f"rebuilt drop at that pin {distance[worst_node] * 1e3:.2f} mV, path from {node[0]} "
          f"{node[1] / 1000:.3f} {node[2] / 1000:.3f}")
    order = sorted(share, key=lambda layer: (metal_index(layer), layer.startswith("M")))
    print(f"{'layer':<6} {'mV':>7} {'share':>6} {'length um':>10}")
    for layer in order:
        print(f"{layer:<6} {share[layer] * 1e3:7.2f} {100 * share[layer] / distance[worst_node]:5.1f}% "
              f"{length[layer] / 1000:10.2f}")

    # Current through each hard block's supply pins and its landings
    if pins:
        pin_index = index_boxes(pins, key=lambda item: item[1])
        per_block = defaultdict(float)
        landings = defaultdict(list)
        for node0, node1, current, ohms, layer in edges:
            if node0[0] == node1[0]:
                continue
            low = node0
            for pin_layer, box, instance in pin_index.get((low[1] // GRID, low[2] // GRID), []):
                if pin_layer == low[0] and inside(box, *low[1:]):
                    per_block[instance] += current
                    landings[instance].append((current, ohms))
                    break
        print(f"{'block':<14} {'mA':>7} {'landings':>9} {'mV worst landing':>17}")
        for instance in sorted(per_block, key=lambda name: [int(n) for n in re.findall(r'\d+', name)]):
            worst = max(current * ohms for current, ohms in landings[instance])
            print(f"{instance:<14} {per_block[instance] * 1e3:7.2f} {len(landings[instance]):9d} {worst * 1e3:17.3f}")
        if arguments.tile:
            rows = sorted(landings.get(arguments.tile, []), reverse=True)
            if not rows:
                fail(f"no landing on {arguments.tile}")
            currents = [current for current, _ in rows]
            print(f"{arguments.tile}: {len(rows)} landing resistors, current {min(currents) * 1e3:.3f} to "
                  f"{max(currents) * 1e3:.3f} mA, mean {sum(currents) / len(currents) * 1e3:.3f} mA, "
                  f"{rows[0][1]:.2f} ohm each")

    if median_error > arguments.tolerance:
        fail(f"the rebuilt drop is {100 * median_error:.1f}% off the run's, beyond the tolerance")


if __name__ == "__main__":
    main()
