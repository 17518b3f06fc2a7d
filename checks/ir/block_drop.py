#!/usr/bin/env python3
# ---------------------------------------------------------------
# block_drop.py  static drop of the block at every tile cell
# ---------------------------------------------------------------

import argparse
import bisect
import csv
import os
import re
import sys
import time
from collections import defaultdict

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")
import numpy  # noqa: E402
from scipy.sparse import coo_matrix  # noqa: E402
from scipy.sparse.linalg import splu  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drop_breakdown  # noqa: E402


GRID = drop_breakdown.GRID


class CheckFailed(Exception):
    pass


def read_rows(path):
    try:
        with open(path) as handle:
            return list(csv.reader(handle))
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error}")


def bare(name):
    return name.replace("\\", "")


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# ===============================================================
# Sign-off run of one level and net
# ===============================================================

class Run:
    def __init__(self, folder, net, shapes, via_scale):
        self.folder = folder
        self.net = net
        stem = f"{folder}/ir/{net}"
        for suffix in (".tcl", ".current.csv", ".voltage.csv"):
            if not os.path.isfile(stem + suffix):
                raise CheckFailed(f"missing {stem}{suffix}")
        resistance, self.volts, self.source_boxes = drop_breakdown.read_script(f"{stem}.tcl")
        self.watts = read_watts(f"{stem}.tcl")
        wires, vias, self.pins = read_shapes(shapes, net)
        if not wires:
            raise CheckFailed(f"{shapes} holds no {net} shape")
        self.index = {}
        self.head, self.tail, self.ohms, self.run_amps, self.split, self.moved = rebuild(
            f"{stem}.current.csv", resistance, wires, vias, via_scale, self.index)
        self.nodes = list(self.index)

        # Nodes on each rail, for cells between two nodes
        self.rails = defaultdict(list)
        for node, number in self.index.items():
            self.rails[node[0], node[2]].append((node[1], number))
        for rail in self.rails.values():
            rail.sort()

        self.grid = defaultdict(list)
        for node, number in self.index.items():
            self.grid[node[0], node[1] // GRID, node[2] // GRID].append(number)
        self.sources = sorted({number for layer, x1, y1, x2, y2 in self.source_boxes
                               for number in self.nodes_in(layer, (x1, y1, x2, y2))})
        if not self.sources:
            raise CheckFailed(f"{stem}: no node lies in a source")
        self.read_cells(f"{stem}.voltage.csv")

    def read_cells(self, path):
        rows = read_rows(path)
        if not rows or rows[0][:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckFailed(f"{path} has no header")
        self.cells = []
        for row in rows[1:]:
            if len(row) != 6:
                raise CheckFailed(f"{path}: cannot parse {row}")
            node = (row[2], drop_breakdown.nm(row[3]), drop_breakdown.nm(row[4]))
            voltage = float(row[5])
            drop = self.volts - voltage if self.net == "VDD" else voltage
            self.cells.append((bare(row[0]), node, drop, self.attach(node)))

    def attach(self, node):
        """Nodes and weights of a cell pin, between two nodes of its rail."""
        if node in self.index:
            return [(self.index[node], 1.0)]
        rail = self.rails.get((node[0], node[2]))
        if not rail:
            return None
        position = bisect.bisect_left(rail, (node[1], -1))
        if position == 0:
            return [(rail[0][1], 1.0)]
        if position == len(rail):
            return [(rail[-1][1], 1.0)]
        (x0, left), (x1, right) = rail[position - 1], rail[position]
        share = (node[1] - x0) / (x1 - x0)
        return [(left, 1.0 - share), (right, share)]

    def cell_amps(self, skip=()):
        """Current drawn at each node by the cells of the run, less those named in skip."""
        amps = numpy.zeros(len(self.nodes))
        seen = set()
        for name, node, _, attach in self.cells:
            if name in skip or name in seen or name not in self.watts:
                continue
            if attach is None:
                raise CheckFailed(f"{self.folder} {self.net}: the pin of {name} at {node} lies on no rail")
            seen.add(name)
            for number, weight in attach:
                amps[number] += weight * self.watts[name] / self.volts
        return amps, seen

    def nodes_in(self, layer, box):
        found = []
        for gx in range(box[0] // GRID, box[2] // GRID + 1):
            for gy in range(box[1] // GRID, box[3] // GRID + 1):
                found += [number for number in self.grid.get((layer, gx, gy), [])
                          if inside(box, *self.nodes[number][1:])]
        return found


def rebuild(path, resistance, wires, vias, via_scale, index):
    """Resistance of every resistor in the run's current file, from the layout's shapes."""
    rows = read_rows(path)
    if not rows or rows[0][:1] != ["Node0 Layer"]:
        raise CheckFailed(f"{path} has no header")
    wire_index = {layer: drop_breakdown.index_boxes(boxes) for layer, boxes in wires.items()}
    via_index = {layer: drop_breakdown.index_boxes(range(len(items)), key=lambda item, items=items: items[item][0])
                 for layer, items in vias.items()}
    grid = drop_breakdown.GRID

    def number(node):
        if node not in index:
            index[node] = len(index)
        return index[node]

    head, tail, ohms, amps = [], [], [], []
    members = defaultdict(list)
    moved = defaultdict(int)
    for row in rows[1:]:
        if len(row) != 7:
            raise CheckFailed(f"{path}: cannot parse {row}")
        try:
            node0 = (row[0], drop_breakdown.nm(row[1]), drop_breakdown.nm(row[2]))
            node1 = (row[3], drop_breakdown.nm(row[4]), drop_breakdown.nm(row[5]))
            current = abs(float(row[6]))
        except ValueError:
            raise CheckFailed(f"{path}: cannot parse {row}")
        if node0[0] not in resistance or node1[0] not in resistance:
            raise CheckFailed(f"{path}: no resistance for the layers of {row}")
        head.append(number(node0))
        tail.append(number(node1))
        amps.append(current)
        if node0[0] == node1[0]:
            layer = node0[0]

            # A wide strap holds nodes off its centre line, and the solver
            # joins each to its nearest neighbour in any direction. It takes
            # the longer side of that step as the length and the shape's
            # extent across it as the width, and so does this.
            along_x = abs(node0[1] - node1[1]) > abs(node0[2] - node1[2])
            width = 0
            for box in wire_index.get(layer, {}).get((node0[1] // grid, node0[2] // grid), []):
                if inside(box, *node0[1:]) and inside(box, *node1[1:]):
                    width = max(width, box[3] - box[1] if along_x else box[2] - box[0])
            if width == 0:
                raise CheckFailed(f"{path}: no {layer} shape holds the resistor {node0} to {node1}")
            length = max(abs(node0[1] - node1[1]), abs(node0[2] - node1[2]))
            ohms.append(resistance[layer] * length / width)
            continue
        low, high = sorted((node0, node1), key=lambda node: drop_breakdown.metal_index(node[0]))
        cut_layer = f"V{drop_breakdown.metal_index(low[0])}"
        found = None
        for point in (low, high):
            for item in via_index.get(cut_layer, {}).get((point[1] // grid, point[2] // grid), []):
                if inside(vias[cut_layer][item][0], *point[1:]):
                    found = item
                    break
            if found is not None:
                break

        # The solver can merge both ends of a via into nodes outside its
        # array, so such a resistor takes the nearest array.
        if found is None:
            nearby = {item for point in (low, high)
                      for gx in (point[1] // grid - 1, point[1] // grid, point[1] // grid + 1)
                      for gy in (point[2] // grid - 1, point[2] // grid, point[2] // grid + 1)
                      for item in via_index.get(cut_layer, {}).get((gx, gy), [])}
            if not nearby:
                raise CheckFailed(f"{path}: no {cut_layer} array lies near the resistor {low} to {high}")
            found = min(nearby, key=lambda item: box_distance(vias[cut_layer][item][0], low)
                        + box_distance(vias[cut_layer][item][0], high))
            moved[cut_layer] += 1
        members[cut_layer, found].append((len(ohms), low, high))
        ohms.append(0.0)

    # The solver splits an array larger than its node pitch into one
    # resistor a cut and then merges each cut's nodes into the nearest
    # nodes it keeps. Each cut, spread evenly over the array, is therefore
    # given to the resistor whose two nodes lie nearest to it.
    split = defaultdict(int)
    for (cut_layer, item), group in members.items():
        box, cuts, weighted = vias[cut_layer][item]
        scale = via_scale.get(cut_layer, 1.0)
        if len(group) == 1:
            ohms[group[0][0]] = scale * resistance[cut_layer] / weighted
            continue
        split[cut_layer] += 1
        points = cut_points(box, cuts)
        ends = numpy.array([(low[1], low[2], high[1], high[2]) for _, low, high in group], dtype=float)
        distance = (numpy.abs(points[:, None, 0] - ends[None, :, 0]) + numpy.abs(points[:, None, 1] - ends[None, :, 1])
                    + numpy.abs(points[:, None, 0] - ends[None, :, 2]) + numpy.abs(points[:, None, 1] - ends[None, :, 3]))
        choice = distance.argmin(axis=1)
        counts = numpy.bincount(choice, minlength=len(group))
        for (position, _, _), count in zip(group, counts):
            ohms[position] = scale * resistance[cut_layer] / (max(count, 1) * weighted / cuts)
    return (numpy.array(head), numpy.array(tail), numpy.array(ohms, dtype=float),
            numpy.array(amps, dtype=float), dict(split), dict(moved))


def box_distance(box, node):
    return max(box[0] - node[1], 0, node[1] - box[2]) + max(box[1] - node[2], 0, node[2] - box[3])


def cut_points(box, cuts):
    """Cut centres of an array, on a grid of the array's aspect."""
    width, height = box[2] - box[0], box[3] - box[1]
    columns = max(1, min(cuts, round((cuts * width / max(height, 1)) ** 0.5)))
    rows = max(1, -(-cuts // columns))
    column, row = numpy.meshgrid(numpy.arange(columns), numpy.arange(rows))
    points = numpy.column_stack((box[0] + (column.ravel() + 0.5) * width / columns,
                                 box[1] + (row.ravel() + 0.5) * height / rows))
    return points[:cuts]


def read_shapes(path, net):
    wires = defaultdict(list)
    vias = defaultdict(list)
    pins = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error}")
    if not lines or lines[0].split() != ["dbu", "1000"]:
        raise CheckFailed(f"{path} is not in nanometres")
    for line in lines[1:]:
        fields = line.split()
        if fields[:1] != [net]:
            continue
        if fields[1] == "via" and len(fields) == 9:
            vias[fields[2]].append((tuple(int(value) for value in fields[4:8]), int(fields[3]), int(fields[8])))
        elif fields[1] == "wire" and len(fields) == 8:
            wires[fields[2]].append(tuple(int(value) for value in fields[4:8]))
        elif fields[1] == "pin" and len(fields) == 9:
            box = tuple(int(value) for value in fields[4:8])
            wires[fields[2]].append(box)
            pins.append((fields[2], box, fields[8]))
        else:
            raise CheckFailed(f"{path}: cannot parse '{line}'")
    return wires, vias, pins


def read_watts(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error}")
    found = re.search(r'set ::so::watts \[list (.*?)\]\n', text)
    if not found:
        raise CheckFailed(f"{path} lists no cell power")
    values = re.findall(r'"([^"]*)"', found.group(1))
    if len(values) % 2:
        raise CheckFailed(f"{path}: cell power list is odd")
    return {bare(values[i]): float(values[i + 1]) for i in range(0, len(values), 2)}


# ===============================================================
# Nodal analysis
# ===============================================================

def solve(run, amps, fixed, fixed_drop):
    """Drop at every node from the cell currents, with the fixed nodes held.

    The conductance matrix of the free nodes is factored once for each set
    of fixed nodes and kept with the network.
    """
    started = time.time()
    count = len(run.nodes)
    fixed = numpy.asarray(fixed)
    factors = run.__dict__.setdefault("factors", {})
    key = fixed.tobytes()
    if key not in factors:
        conductance = 1.0 / run.ohms
        rows = numpy.concatenate([run.head, run.tail, run.head, run.tail])
        columns = numpy.concatenate([run.head, run.tail, run.tail, run.head])
        values = numpy.concatenate([conductance, conductance, -conductance, -conductance])
        matrix = coo_matrix((values, (rows, columns)), shape=(count, count)).tocsr()
        free = numpy.ones(count, dtype=bool)
        free[fixed] = False
        if numpy.any(matrix.diagonal()[free] <= 0):
            raise CheckFailed(f"{run.folder} {run.net}: a node has no resistor")
        inner = matrix[free][:, free].tocsc()
        border = matrix[free][:, ~free].tocsr()
        try:
            factor = splu(inner, permc_spec="MMD_AT_PLUS_A")
        except RuntimeError as error:
            raise CheckFailed(f"{run.folder} {run.net}: the network cannot be solved ({error})")
        factors[key] = (free, inner, border, factor)
    free, inner, border, factor = factors[key]

    drop = numpy.zeros(count)
    drop[fixed] = fixed_drop
    rhs = amps[free] - border @ drop[~free]
    solution = factor.solve(rhs)

    # A floating part of the network leaves the factor singular or the
    # solution wrong, which the residual shows.
    residual = numpy.linalg.norm(inner @ solution - rhs) / (numpy.linalg.norm(rhs) or 1.0)
    if not residual <= SOLVE_RESIDUAL:
        raise CheckFailed(f"{run.folder} {run.net}: the solution misses its equations by {residual:.1e} "
                          f"(at most {SOLVE_RESIDUAL:.0e})")
    drop[free] = solution
    solve.log.append((int(free.sum()), time.time() - started))
    return drop


SOLVE_RESIDUAL = 1e-9
solve.log = []


def cell_drop(attach, drop):
    return sum(weight * drop[number] for number, weight in attach)


# ===============================================================
# Validation against the run's own drop
# ===============================================================

def validate(run, level, drop, skip, tolerance, extra=()):
    pairs = [(measured, cell_drop(attach, drop), name) for name, _, measured, attach in run.cells
             if name not in skip and attach is not None]
    pairs += list(extra)
    if not pairs:
        raise CheckFailed(f"{level} {run.net}: no cell pin to compare")
    run_worst = max(pairs)
    rebuilt_worst = max(pairs, key=lambda item: item[1])
    largest = max(pairs, key=lambda item: abs(item[1] - item[0]))
    error = abs(largest[1] - largest[0]) / run_worst[0]
    ranked = sorted(pairs, reverse=True)[:200]
    relative = sorted(abs(rebuilt - measured) / measured for measured, rebuilt, _ in ranked if measured > 0)
    verdict = "PASS" if error <= tolerance else "FAIL"

    # A tile's own node must also hold to the tolerance of its own drop,
    # which is small beside the top's worst.
    if extra:
        worst_extra = max(extra, key=lambda item: abs(item[1] - item[0]) / item[0])
        extra_error = abs(worst_extra[1] - worst_extra[0]) / worst_extra[0]
        if extra_error > tolerance:
            verdict = "FAIL"
    print(f"{verdict}  validate {level} {run.net}  {len(pairs)} pins, largest error "
          f"{abs(largest[1] - largest[0]) * 1e3:.3f} mV at {largest[2]}, {100 * error:.1f}% of the run's worst "
          f"(at most {100 * tolerance:.0f}%)")
    print(f"      run's worst {run_worst[0] * 1e3:.3f} mV at {run_worst[2]}, rebuilt there {run_worst[1] * 1e3:.3f} mV; "
          f"rebuilt worst {rebuilt_worst[1] * 1e3:.3f} mV; median error at the 200 worst pins "
          f"{100 * relative[len(relative) // 2]:.1f}%")
    if extra:
        print(f"      at the {len(extra)} tiles' own nodes: largest error {abs(worst_extra[1] - worst_extra[0]) * 1e3:.3f} mV "
              f"at {worst_extra[2]}, {100 * extra_error:.1f}% of its {worst_extra[0] * 1e3:.3f} mV in the run "
              f"(at most {100 * tolerance:.0f}%)")
    if run.split or run.moved:
        print(f"      via arrays split: {', '.join(f'{layer} {count}' for layer, count in sorted(run.split.items()))}; "
              f"resistors given the nearest array: {sum(run.moved.values())}")
    return verdict == "PASS"


# ===============================================================
# Pin sites
# ===============================================================

def read_blocks(path):
    blocks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if fields[:1] != ["block"]:
            continue
        if len(fields) != 8 or fields[3] not in ("R0", "MX"):
            raise CheckFailed(f"{path}: cannot parse '{line}'")
        blocks[bare(fields[1])] = (fields[2], fields[3], *(int(value) for value in fields[4:8]))
    return blocks


def site_currents(tile):
    """Current that leaves each pin site in the tile's run, from the run's own resistor currents."""
    is_source = numpy.zeros(len(tile.nodes), dtype=bool)
    is_source[tile.sources] = True
    leaving = is_source[tile.head] != is_source[tile.tail]
    held = numpy.where(is_source[tile.head], tile.head, tile.tail)[leaving]
    return numpy.bincount(tile.site_of[held], tile.run_amps[leaving], len(tile.source_boxes))


def site_flow(tile, drop):
    """Current that leaves each pin site in a solution of the rebuilt tile."""
    is_source = numpy.zeros(len(tile.nodes), dtype=bool)
    is_source[tile.sources] = True
    leaving = is_source[tile.head] != is_source[tile.tail]
    held = numpy.where(is_source[tile.head], tile.head, tile.tail)[leaving]
    other = numpy.where(is_source[tile.head], tile.tail, tile.head)[leaving]
    amps = (drop[other] - drop[held]) / tile.ohms[leaving]
    return numpy.bincount(tile.site_of[held], amps, len(tile.source_boxes))


def top_site_nodes(tile, top, blocks):
    """For each tile instance, the top's node at each of the tile's pin sites."""
    pins = defaultdict(set)
    for layer, box, instance in top.pins:
        pins[bare(instance)].add((layer, box))
    result = {}
    for instance, (master, orient, x, y, width, height) in blocks.items():
        if len(pins[instance]) != len(tile.source_boxes):
            raise CheckFailed(f"{instance}: {len(pins[instance])} {top.net} pins at the top, "
                              f"{len(tile.source_boxes)} sites in the tile")
        nodes = []
        for layer, x1, y1, x2, y2 in tile.source_boxes:
            if orient == "MX":
                y1, y2 = height - y2, height - y1
            box = (x + x1, y + y1, x + x2, y + y2)
            if (layer, box) not in pins[instance]:
                raise CheckFailed(f"{instance}: no {top.net} pin at the top on the tile's site {layer} {box}")
            held = top.nodes_in(layer, box)
            if not held:
                raise CheckFailed(f"{instance}: no node of the top's network on the site {layer} {box}")
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            nodes.append(min(held, key=lambda number: abs(top.nodes[number][1] - centre[0])
                             + abs(top.nodes[number][2] - centre[1])))
        result[instance] = numpy.array(nodes)
    return result


def joined_blocks(top, site_nodes):
    """A copy of the top's network with one node a tile, joined to each of its pin sites.

    The run's solver joins the pins of a hard block to one node through
    1 mohm each and draws the block's whole current there. The copy does
    the same to repeat the run, so the tile's sites sit at one voltage.
    """
    joined = Run.__new__(Run)
    joined.__dict__.update(top.__dict__)
    names = sorted(site_nodes)
    stars = {name: len(top.nodes) + position for position, name in enumerate(names)}
    joined.head = numpy.concatenate([top.head] + [numpy.full(len(site_nodes[name]), stars[name]) for name in names])
    joined.tail = numpy.concatenate([top.tail] + [site_nodes[name] for name in names])
    joined.ohms = numpy.concatenate([top.ohms] + [numpy.full(len(site_nodes[name]), STAR_OHMS) for name in names])
    joined.nodes = top.nodes + [("block", name) for name in names]
    joined.factors = {}
    return joined, stars


STAR_OHMS = 1e-3


class Network:
    def __init__(self, name, net, count, head, tail, ohms):
        self.folder, self.net = name, net
        self.nodes = range(count)
        self.head, self.tail, self.ohms = head, tail, ohms


def joined_tiles(top, tile, site_nodes, names):
    """The top's network with a copy of the tile's under each instance, each tile pin node joined to its site."""
    heads, tails, ohms = [top.head], [top.tail], [top.ohms]
    pins = numpy.array(tile.sources)
    for position, name in enumerate(names):
        offset = len(top.nodes) + position * len(tile.nodes)
        heads += [tile.head + offset, pins + offset]
        tails += [tile.tail + offset, site_nodes[name][tile.site_of[pins]]]
        ohms += [tile.ohms, numpy.full(len(pins), STAR_OHMS)]
    return Network("top with its tiles", top.net, len(top.nodes) + len(names) * len(tile.nodes),
                   numpy.concatenate(heads), numpy.concatenate(tails), numpy.concatenate(ohms))


# ===============================================================
# Block drop
# ===============================================================

def check_net(net, arguments, via_scale):
    results = []

    # Tile network and its validation
    tile = Run(arguments.tile_run, net, arguments.tile_shapes, via_scale)
    tile_amps, powered = tile.cell_amps()
    missing = set(tile.watts) - powered
    if missing:
        raise CheckFailed(f"tile {net}: {len(missing)} cells with power have no pin in the voltage file, "
                          f"such as {sorted(missing)[0]}")
    tile_own = solve(tile, tile_amps, tile.sources, 0.0)
    results.append(validate(tile, "tile", tile_own, (), arguments.tolerance))

    # Current at each pin site
    tile.site_of = numpy.full(len(tile.nodes), -1)
    for site, (layer, x1, y1, x2, y2) in enumerate(tile.source_boxes):
        tile.site_of[tile.nodes_in(layer, (x1, y1, x2, y2))] = site
    site_amps = site_currents(tile)
    if abs(site_amps.sum() - tile_amps.sum()) > 0.01 * tile_amps.sum():
        raise CheckFailed(f"tile {net}: {site_amps.sum() * 1e3:.3f} mA leaves the pin sites against "
                          f"{tile_amps.sum() * 1e3:.3f} mA drawn by the cells")
    band = numpy.array([box[2] == round(arguments.band_y * 1000) for box in tile.source_boxes])
    if not band.any():
        raise CheckFailed(f"tile {net}: no pin site at y = {arguments.band_y} um")
    print(f"tile {net}: {len(site_amps)} pin sites draw {site_amps.sum() * 1e3:.3f} mA, "
          f"{site_amps.min() * 1e6:.1f} to {site_amps.max() * 1e6:.1f} uA a site against "
          f"{site_amps.mean() * 1e6:.1f} uA even; the {band.sum()} band sites {site_amps[band].sum() * 1e3:.3f} mA, "
          f"{site_amps[band].min() * 1e6:.1f} to {site_amps[band].max() * 1e6:.1f} uA a site")

    # Top network and its validation, with the tiles drawn as the run drew them
    top = Run(arguments.top_run, net, arguments.top_shapes, via_scale)
    if abs(tile.volts - top.volts) > 1e-9:
        raise CheckFailed(f"{net}: the tile's run is at {tile.volts} V, the top's at {top.volts} V")
    blocks = {name: item for name, item in read_blocks(arguments.top_shapes).items() if item[0] == "bcjr_tile"}
    if not blocks:
        raise CheckFailed(f"{arguments.top_shapes} places no bcjr_tile")
    for name in blocks:
        if name not in top.watts:
            raise CheckFailed(f"top {net}: no power for {name}")
    site_nodes = top_site_nodes(tile, top, blocks)
    top_amps, _ = top.cell_amps(skip=set(blocks))
    joined, stars = joined_blocks(top, site_nodes)
    amps = numpy.zeros(len(joined.nodes))
    amps[:len(top.nodes)] = top_amps
    for name, star in stars.items():
        amps[star] = top.watts[name] / top.volts
    run_drop = solve(joined, amps, top.sources, 0.0)
    at_stars = [(measured, run_drop[stars[name]], name) for name, _, measured, _ in top.cells if name in blocks]
    if len(at_stars) != len(blocks):
        raise CheckFailed(f"top {net}: the voltage file lacks a tile")
    results.append(validate(top, "top", run_drop, set(blocks), arguments.tolerance, at_stars))

    # Top with each site's current from the tile's run
    amps = top_amps.copy()
    for name, nodes in site_nodes.items():
        numpy.add.at(amps, nodes, site_amps * top.watts[name] / top.volts / site_amps.sum())
    top_drop = solve(top, amps, top.sources, 0.0)
    print(f"top {net}: drop at the tile pin sites in mV, with each site's current from the tile's run, "
          f"and the run's own at the tile")
    print(f"  {'tile':<11} {'all sites':>16} {'band sites':>16} {'run':>7}")
    for name in sorted(blocks, key=natural):
        sites = top_drop[site_nodes[name]]
        print(f"  {name:<11} {sites.min() * 1e3:7.3f} {sites.max() * 1e3:8.3f} {sites[band].min() * 1e3:7.3f} "
              f"{sites[band].max() * 1e3:8.3f} {run_drop[stars[name]] * 1e3:7.3f}")
    band_worst = max((top_drop[site_nodes[name]][band].max(), name) for name in blocks)
    print(f"FIGURE top_band_drop_mv_{net} {band_worst[0] * 1e3:.3f}")

    # Block drop at every tile cell
    limit = arguments.limit_pct / 100 * top.volts
    print(f"block {net}: worst tile cell of each tile in mV, with the top's and the tile's parts")
    print(f"  {'tile':<11} {'cell':<34} {'x um':>7} {'y um':>7} {'block':>7} {'%':>6} {'top':>7} {'tile':>7} "
          f"{'shift uA':>8}")
    held = tile.site_of[tile.sources]
    own_flow = site_flow(tile, tile_own)
    worst_block = (0.0, "")
    cell_rows = []
    for name in sorted(blocks, key=natural):
        sites = top_drop[site_nodes[name]]
        drop = solve(tile, tile_amps, tile.sources, sites[held])

        # The sites' currents follow the top's drops a little, which the
        # top's solution does not see. The largest shift is printed.
        shift = numpy.abs(site_flow(tile, drop) - own_flow).max()
        ranked = []
        for cell, node, _, attach in tile.cells:
            if attach is not None:
                block = cell_drop(attach, drop)
                own = cell_drop(attach, tile_own)
                ranked.append((block, cell, node, own))
                cell_rows.append((name, cell, node[1] / 1000, node[2] / 1000, block * 1e3, (block - own) * 1e3,
                                  own * 1e3))
        block, cell, node, own = max(ranked)
        print(f"  {name:<11} {cell[:34]:<34} {node[1] / 1000:7.3f} {node[2] / 1000:7.3f} {block * 1e3:7.3f} "
              f"{100 * block / top.volts:6.3f} {(block - own) * 1e3:7.3f} {own * 1e3:7.3f} {shift * 1e6:8.1f}")
        worst_block = max(worst_block, (block, name))
    verdict = worst_block[0] <= limit
    print(f"{'PASS' if verdict else 'FAIL'}  block {net}  worst tile cell {worst_block[0] * 1e3:.3f} mV "
          f"({100 * worst_block[0] / top.volts:.3f}%) in {worst_block[1]}, at most {arguments.limit_pct}%")
    print(f"FIGURE block_drop_pct_{net} {100 * worst_block[0] / top.volts:.4f}")
    results.append(verdict)

    # Top's own cells with the same currents
    own_cells = [(cell_drop(attach, top_drop), name, node) for name, node, _, attach in top.cells
                 if name not in blocks and attach is not None]
    worst = max(own_cells)
    verdict = worst[0] <= limit
    print(f"{'PASS' if verdict else 'FAIL'}  top cells {net}  worst {worst[1]} ({worst[2][1] / 1000:.3f}, "
          f"{worst[2][2] / 1000:.3f}) {worst[0] * 1e3:.3f} mV ({100 * worst[0] / top.volts:.3f}%), "
          f"at most {arguments.limit_pct}%")
    print(f"FIGURE top_cell_drop_pct_{net} {100 * worst[0] / top.volts:.4f}")
    results.append(verdict)

    # Coupled levels
    # The tile's straps join its sites, so sites held at different drops
    # trade current through the tile, which the steps above leave out. The
    # top and all twelve tiles are therefore also solved as one network.
    names = sorted(blocks, key=natural)
    joined = joined_tiles(top, tile, site_nodes, names)
    amps = numpy.concatenate([top_amps] + [tile_amps * top.watts[name] / top.volts / tile_amps.sum()
                                            for name in names])
    coupled = solve(joined, amps, top.sources, 0.0)
    print(f"coupled {net}: top and tiles as one network, drop in mV")
    print(f"  {'tile':<11} {'band sites':>10} {'all sites':>10} {'cell':<34} {'block':>7} {'%':>6}")
    worst_coupled = (0.0, "")
    for position, name in enumerate(names):
        offset = len(top.nodes) + position * len(tile.nodes)
        sites = coupled[site_nodes[name]]
        drop = coupled[offset:offset + len(tile.nodes)]
        block, cell = max((cell_drop(attach, drop), cell) for cell, _, _, attach in tile.cells if attach is not None)
        print(f"  {name:<11} {sites[band].max() * 1e3:10.3f} {sites.max() * 1e3:10.3f} {cell[:34]:<34} "
              f"{block * 1e3:7.3f} {100 * block / top.volts:6.3f}")
        worst_coupled = max(worst_coupled, (block, name))
    verdict = worst_coupled[0] <= limit
    print(f"{'PASS' if verdict else 'FAIL'}  coupled block {net}  worst tile cell {worst_coupled[0] * 1e3:.3f} mV "
          f"({100 * worst_coupled[0] / top.volts:.3f}%) in {worst_coupled[1]}, at most {arguments.limit_pct}%")
    print(f"FIGURE coupled_block_drop_pct_{net} {100 * worst_coupled[0] / top.volts:.4f}")
    results.append(verdict)
    worst = max((cell_drop(attach, coupled), name) for name, _, _, attach in top.cells
                if name not in blocks and attach is not None)
    print(f"      top cells: worst {worst[1]} {worst[0] * 1e3:.3f} mV ({100 * worst[0] / top.volts:.3f}%)")

    # Every site and cell
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        with open(f"{arguments.out}/sites_{net}.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["tile", "site", "layer", "tile x um", "tile y um", "band", "site uA",
                             "top drop mV", "run's top drop mV", "coupled top drop mV"])
            for name in sorted(blocks, key=natural):
                for site, (layer, x1, y1, x2, y2) in enumerate(tile.source_boxes):
                    writer.writerow([name, site, layer, (x1 + x2) / 2000, (y1 + y2) / 2000, int(band[site]),
                                     f"{site_amps[site] * 1e6:.3f}", f"{top_drop[site_nodes[name][site]] * 1e3:.4f}",
                                     f"{run_drop[site_nodes[name][site]] * 1e3:.4f}",
                                     f"{coupled[site_nodes[name][site]] * 1e3:.4f}"])
        with open(f"{arguments.out}/cells_{net}.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["tile", "cell", "tile x um", "tile y um", "block mV", "top mV", "tile mV"])
            for row in cell_rows:
                writer.writerow([*row[:4], *(f"{value:.4f}" for value in row[4:])])
    return results


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-run", required=True, help="sign-off run folder of the tile")
    parser.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--tile-shapes", required=True, help="grid_shapes.tcl output of the tile's layout")
    parser.add_argument("--top-shapes", required=True, help="grid_shapes.tcl output of the top's layout")
    parser.add_argument("--net", action="append", choices=["VDD", "VSS"], help="default: both")
    parser.add_argument("--via-scale", action="append", default=[],
                        help="CUT=FACTOR on the resistance of that via level, at both levels")
    parser.add_argument("--tolerance", type=float, default=0.1,
                        help="largest error of the rebuilt drop at a cell pin, over the run's worst drop")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="block drop limit in percent of the supply")
    parser.add_argument("--band-y", type=float, default=3.3, help="tile-frame y in um of the street-edge sites")
    parser.add_argument("--out", help="folder for the drop at every site and tile cell")
    arguments = parser.parse_args()

    via_scale = {}
    for item in arguments.via_scale:
        layer, _, value = item.partition("=")
        via_scale[layer] = float(value)
    started = time.time()
    results = []
    for net in arguments.net or ["VDD", "VSS"]:
        results += check_net(net, arguments, via_scale)
    passed = sum(results)
    print(f"solver: {len(solve.log)} solves in {sum(item[1] for item in solve.log):.1f} s with their factoring, "
          f"the largest of {max(item[0] for item in solve.log)} nodes; {time.time() - started:.0f} s in all")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    try:
        status = main()
    except CheckFailed as error:
        print(f"FAIL  block drop  {error}")
        status = 1
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL  block drop  cannot parse an input: {error!r}")
        status = 1
    except SystemExit as stop:
        if stop.code in (0, None):
            raise
        print(f"FAIL  block drop  cannot read an input (exit {stop.code}, message above)")
        status = 1
    sys.exit(status)
