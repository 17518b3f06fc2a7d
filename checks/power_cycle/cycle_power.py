#!/usr/bin/env python3
# ---------------------------------------------------------------
# cycle_power.py  per-cycle power estimate from the workload VCD
# ---------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import pickle
import re
import sys

import numpy
from scipy.optimize import nnls

TILES = 12


class CheckFailed(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error}")


# ===============================================================
# Inputs
# ===============================================================

def cell_ports(model_files):
    """Input and output pins of every cell that the models define."""
    ports = {}
    for path in model_files:
        module = None
        for line in read_lines(path):
            start = re.match(r"\s*module\s+(\w+)", line)
            if start:
                module = start.group(1)
                ports[module] = {"input": [], "output": []}
            elif re.match(r"\s*endmodule", line):
                module = None
            elif module:
                declared = re.match(r"\s*(input|output)\s+(?:reg\s+|wire\s+)?([\w\s,]+);", line)
                if declared:
                    ports[module][declared.group(1)] += [name.strip() for name in declared.group(2).split(",")
                                                         if name.strip()]
    if not ports:
        raise CheckFailed("the cell models define no module")
    return ports


def read_instances(path):
    """Power of each leaf instance of a sign-off run, in W."""
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise CheckFailed(f"{path} has no header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckFailed(f"{path} line {number}: cannot parse")
        try:
            internal, switching, leakage = (float(value) for value in fields[2:5])
        except ValueError:
            raise CheckFailed(f"{path} line {number}: a power is not a number")
        table[fields[0]] = (fields[1], internal, switching, leakage)
    if not table:
        raise CheckFailed(f"{path} holds no instance")
    return table


def read_figures(run):
    path = f"{run}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckFailed(f"cannot read {path}: {error}")
    figures = {name: item["value"] for name, item in report.get("checks", {}).get("power", {}).get("figures", {}).items()}
    for name in ("power_mw", "leakage_power_mw", "workload_ns"):
        if name not in figures:
            raise CheckFailed(f"{path} has no {name}")
    return figures


def vcd_cells(path):
    """Ports of each cell scope under the bench's dut: group, instance, {port: code}."""
    cells = {}
    stack = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2].lstrip("\\"))
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and len(stack) >= 3 and stack[:2] == ["bcjr_tb", "dut"] and words[2] == "1":
                inner = stack[2:]
                tile = re.fullmatch(r"u_tile\[(\d+)\]", inner[0])
                if tile and len(inner) == 2:
                    key = (int(tile.group(1)) + 1, inner[1])
                elif not tile and len(inner) == 1:
                    key = (0, inner[0])
                else:
                    continue
                cells.setdefault(key, {})[words[4].lstrip("\\")] = words[3]
            elif words[0] == "$enddefinitions":
                return cells
    raise CheckFailed(f"{path} has no $enddefinitions")


# ===============================================================
# Steps
# ===============================================================

def step_map(arguments):
    declared = cell_ports(read_lines(arguments.cells))
    tile = read_instances(f"{arguments.tile_run}/power/instances.tsv")
    top = read_instances(f"{arguments.top_run}/power/instances.tsv")
    cells = vcd_cells(arguments.vcd)
    pins = {}
    for (group, name), ports in cells.items():
        table = top if group == 0 else tile
        if name not in table:
            continue
        cell = table[name][0]
        if cell not in declared:
            raise CheckFailed(f"no model gives the pins of {cell} ({name})")
        out_codes = [ports[pin] for pin in declared[cell]["output"] if pin in ports]
        if not out_codes and declared[cell]["output"]:
            continue
        clock = ports.get("CLK")
        data_codes = [ports[pin] for pin in declared[cell]["input"] if clock and pin != "CLK" and pin in ports]
        pins[group, name] = (out_codes, clock, data_codes)
    for group, table in ((0, top), (1, tile)):
        powered = [name for name, item in table.items() if item[1] + item[2] > 0 and item[0] != "bcjr_tile"]
        found = sum((group, name) in pins for name in powered)
        print(f"{'top' if group == 0 else 'tile'}: {found} of {len(powered)} instances with dynamic power "
              f"found in the VCD")
        if found < 0.99 * len(powered):
            raise CheckFailed(f"{'top' if group == 0 else 'u_tile[0]'}: under 99% of the powered instances "
                              f"have ports in {arguments.vcd}")
    for tile_number in range(1, TILES + 1):
        if not any(group == tile_number for group, _ in pins):
            raise CheckFailed(f"{arguments.vcd} holds no cell of u_tile[{tile_number - 1}]")
    codes = sorted({code for outs, clock, data in pins.values() for code in outs + data + ([clock] if clock else [])})
    with open(f"{arguments.out}/toggle_map.txt", "w") as handle:
        handle.writelines(f"{code} 0 0\n" for code in codes)
    with open(f"{arguments.out}/pins.pickle", "wb") as handle:
        pickle.dump(pins, handle)
    print(f"map: {len(pins)} cells, {len(codes)} nets")


def instance_energies(pins, toggles, tables, workload_s):
    """Energy per clock, data and output toggle of each instance, and the power left without a toggle."""
    # A cell's switching power becomes an energy per toggle of its outputs,
    # and so does the internal power of a cell without a clock. A clocked
    # cell spends internal energy on its clock, data and output toggles in
    # shares that one average run cannot tell apart for one instance. Those
    # shares are fitted over all instances of a cell type, and each
    # instance's fit is then scaled to its own internal power. Power left
    # without a toggle is spread evenly.
    def count(codes):
        return sum(toggles.get(code, 0) for code in codes)

    energies = {}
    spread = {0: 0.0, 1: 0.0}
    for reference, table in tables.items():
        by_type = {}
        for (group, name), (out_codes, clock, data_codes) in pins.items():
            if group != reference:
                continue
            _, internal, switching, _ = table[name]
            out_toggles = count(out_codes)
            switch_joules = switching * workload_s[reference] / out_toggles if out_toggles else 0.0
            if switching > 0 and not out_toggles:
                spread[reference] += switching
            if not clock:
                internal_joules = internal * workload_s[reference] / out_toggles if out_toggles else 0.0
                if internal > 0 and not out_toggles:
                    spread[reference] += internal
                energies[reference, name] = (0.0, 0.0, switch_joules + internal_joules)
                continue
            energies[reference, name] = (0.0, 0.0, switch_joules)
            row = [count([clock]), count(data_codes), out_toggles]
            by_type.setdefault(table[name][0], []).append((name, row, internal * workload_s[reference]))
        for cell, members in by_type.items():
            matrix = numpy.array([row for _, row, _ in members], dtype=float)
            target = numpy.array([joules for _, _, joules in members])
            norms = matrix.max(axis=0)
            norms[norms == 0] = 1.0
            shares, _ = nnls(matrix / norms, target)
            shares /= norms
            for name, row, joules in members:
                predicted = float(numpy.dot(shares, row))
                if joules <= 0:
                    continue
                if predicted <= 0:
                    spread[reference] += joules / workload_s[reference]
                    continue
                scale = joules / predicted
                energies[reference, name] = (shares[0] * scale, shares[1] * scale,
                                             energies[reference, name][2] + shares[2] * scale)
    return energies, spread


def step_weights(arguments):
    with open(f"{arguments.out}/pins.pickle", "rb") as handle:
        pins = pickle.load(handle)
    toggles = {}
    for number, line in enumerate(read_lines(f"{arguments.out}/toggles.txt"), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise CheckFailed(f"toggles.txt line {number}: cannot parse")
        toggles[fields[0]] = int(fields[1])
    tile = read_instances(f"{arguments.tile_run}/power/instances.tsv")
    top = read_instances(f"{arguments.top_run}/power/instances.tsv")
    workload_s = {0: read_figures(arguments.top_run)["workload_ns"] * 1e-9,
                  1: read_figures(arguments.tile_run)["workload_ns"] * 1e-9}

    energies, spread = instance_energies(pins, toggles, {0: top, 1: tile}, workload_s)

    loads = []
    for (group, name), (out_codes, clock, data_codes) in sorted(pins.items()):
        energy = energies.get((min(group, 1), name))
        if energy is None:
            continue
        for codes, joules in (([clock] if clock else [], energy[0]), (data_codes, energy[1]), (out_codes, energy[2])):
            if joules > 0:
                loads += [(code, group, joules) for code in codes]
    with open(f"{arguments.out}/cycle_map.txt", "w") as handle:
        handle.writelines(f"{code} {group} {joules:.6e}\n" for code, group, joules in loads)
    leakage = {0: sum(item[3] for item in top.values()), 1: sum(item[3] for item in tile.values())}
    with open(f"{arguments.out}/constant.json", "w") as handle:
        json.dump({"leakage_w": leakage, "spread_w": spread}, handle)
    for reference, label in ((0, "top"), (1, "tile")):
        print(f"{label}: {spread[reference] * 1e3:.4f} mW of dynamic power has no toggle and is spread evenly, "
              f"leakage {leakage[reference] * 1e3:.4f} mW")


def step_report(arguments):
    period_s = arguments.period_ps * 1e-12
    with open(f"{arguments.out}/constant.json") as handle:
        constant = json.load(handle)
    base = {int(key): constant["leakage_w"][key] + constant["spread_w"][key] for key in constant["leakage_w"]}
    rows = []
    for number, line in enumerate(read_lines(f"{arguments.out}/cycles.txt"), 1):
        fields = line.split()
        if len(fields) != TILES + 2:
            raise CheckFailed(f"cycles.txt line {number}: cannot parse")
        cycle = int(fields[0])
        watts = [float(value) / period_s + base[0 if group == 0 else 1] for group, value in enumerate(fields[1:])]
        rows.append((cycle, watts))
    if not rows:
        raise CheckFailed("cycles.txt holds no cycle")

    # Cycle j holds rising edge j, all it launches and the falling edge after
    # it. Sign-off counts a toggle at t when from < t <= to, so its window
    # runs from the falling edge before to the one after. It takes 0.5 ps
    # more, where no event can fall, because it refuses a window that is
    # shorter than the period in floating point.
    high_ps = arguments.period_ps // 2
    workload_ns = read_figures(arguments.tile_run)["workload_ns"]
    rows = [row for row in rows if 1 <= row[0] and row[0] * arguments.period_ps + high_ps < workload_ns * 1000]

    def window(cycle):
        start = ((cycle - 1) * arguments.period_ps + high_ps) / 1000
        return round(start, 3), round(start + arguments.period_ps / 1000 + 0.0005, 4)

    levels = {"tile": lambda watts: watts[1], "top": lambda watts: watts[0],
              "block": lambda watts: sum(watts)}
    with open(f"{arguments.out}/cycle_power.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cycle", "from_ns", "to_ns", "top_mw"] + [f"tile{k}_mw" for k in range(TILES)] + ["block_mw"])
        for cycle, watts in rows:
            writer.writerow([cycle, *window(cycle)]
                            + [f"{value * 1e3:.4f}" for value in watts] + [f"{sum(watts) * 1e3:.4f}"])
    summary = {"period_ps": arguments.period_ps, "offset_ps": arguments.offset_ps, "cycles": len(rows)}
    print(f"{len(rows)} whole cycles of {arguments.period_ps} ps")
    for level, value in levels.items():
        ranked = sorted(rows, key=lambda row: value(row[1]), reverse=True)
        average = sum(value(row[1]) for row in rows) / len(rows)
        candidates = []
        for cycle, watts in ranked[:arguments.candidates]:
            start, end = window(cycle)
            candidates.append({"cycle": cycle, "from_ns": start, "to_ns": end, "estimate_mw": value(watts) * 1e3})
        summary[level] = {"average_mw": average * 1e3, "candidates": candidates}
        best = candidates[0]
        print(f"{level:<5} average {average * 1e3:8.3f} mW, busiest cycle {best['cycle']} "
              f"({best['from_ns']} to {best['to_ns']} ns) {best['estimate_mw']:8.3f} mW, "
              f"ratio {best['estimate_mw'] / average / 1e3:.3f}")
        print("      candidates " + ", ".join(f"{item['cycle']} ({item['estimate_mw']:.3f})" for item in candidates))
    per_tile = [max(row[1][group] for row in rows) for group in range(1, TILES + 1)]
    summary["tile_busiest_mw"] = [value * 1e3 for value in per_tile]
    print("busiest cycle of each tile, mW: " + " ".join(f"{value * 1e3:.3f}" for value in per_tile))
    with open(f"{arguments.out}/candidates.json", "w") as handle:
        json.dump(summary, handle, indent=1)


def step_window(arguments):
    if arguments.from_ns is None or arguments.to_ns is None or not arguments.base or not arguments.config:
        raise CheckFailed("window needs --base, --from-ns, --to-ns and --config")
    if not os.path.isfile(arguments.base):
        raise CheckFailed(f"cannot read {arguments.base}")
    name = os.path.basename(arguments.config)
    lines = ["# ---------------------------------------------------------------",
             f"# {name}  {'busiest' if name.endswith('_busiest.toml') else 'one'} core_clk cycle of the workload",
             "# ---------------------------------------------------------------",
             "",
             "# Generated by the busiest-cycle search (checks/cycle.mk); do not edit.",
             f"# {arguments.note}" if arguments.note else None,
             f'include = "{arguments.base}"',
             "",
             "[power]",
             f"from_ns = {arguments.from_ns:.3f}",
             f"to_ns   = {arguments.to_ns:.4f}"]
    if arguments.macro_mw is not None:
        lines.append(f"macro_mw.bcjr_tile = {math.ceil(arguments.macro_mw * 1e4) / 1e4:.4f}")
    with open(arguments.config, "w") as handle:
        handle.write("\n".join(line for line in lines if line is not None) + "\n")


def step_confirm(arguments):
    """A one-cycle configuration for every candidate, and the list of runs."""
    with open(f"{arguments.out}/candidates.json") as handle:
        summary = json.load(handle)
    os.makedirs(f"{arguments.out}/confirm", exist_ok=True)
    runs = []
    for level, base in (("tile", arguments.tile_config), ("top", arguments.top_config)):
        for item in summary[level]["candidates"]:
            name = f"{os.path.splitext(os.path.basename(base))[0]}_cycle{item['cycle']}"
            config = f"{arguments.out}/confirm/{name}.toml"
            arguments.base, arguments.config = base, config
            arguments.from_ns, arguments.to_ns = item["from_ns"], item["to_ns"]
            arguments.macro_mw, arguments.note = None, f"Candidate cycle {item['cycle']} of the {level}"
            step_window(arguments)
            runs.append(f"{config} {arguments.out}/confirm/{level}_{item['cycle']}\n")
    with open(f"{arguments.out}/confirm/runs.txt", "w") as handle:
        handle.writelines(runs)


def step_configs(arguments):
    """The one-cycle configurations of both levels, from the chosen cycles."""
    with open(f"{arguments.out}/busiest.json") as handle:
        busiest = json.load(handle)
    tile, top = busiest["tile"], busiest["top"]

    # Sign-off counts u_tile[0] alone. Every tile is drawn at the highest of
    # the twelve tiles' busiest cycles in the estimate, corrected by the
    # ratio of sign-off to the estimate on u_tile[0]'s busiest cycle.
    tile_mw = max(tile["signoff_mw"], max(busiest["tile_busiest_mw"]) * tile["signoff_mw"] / tile["estimate_mw"])
    print(f"each tile at the top: {tile_mw:.4f} mW")
    for level, base, item, macro_mw, note in (
            ("tile", arguments.tile_config, tile, None, "Busiest cycle of u_tile[0] on the workload"),
            ("top", arguments.top_config, top, tile_mw,
             "Busiest cycle of the top's own cells, with every tile at the highest tile's busiest cycle")):
        arguments.base = base
        arguments.config = base.replace(".toml", "_busiest.toml")
        arguments.from_ns, arguments.to_ns = item["from_ns"], item["to_ns"]
        arguments.macro_mw, arguments.note = macro_mw, note
        step_window(arguments)
        print(f"{arguments.config}: cycle {item['cycle']}, {item['from_ns']} to {item['to_ns']} ns")

    # The tile's cycle of highest power near its worst drop, when searched
    if os.path.isfile(f"{arguments.out}/local/local.json"):
        with open(f"{arguments.out}/local/local.json") as handle:
            local = json.load(handle)
        arguments.base = arguments.tile_config
        arguments.config = arguments.tile_config.replace(".toml", "_local.toml")
        arguments.from_ns, arguments.to_ns = local["from_ns"], local["to_ns"]
        arguments.macro_mw, arguments.note = None, "Cycle of highest power near u_tile[0]'s worst drop on the workload"
        step_window(arguments)
        print(f"{arguments.config}: cycle {local['cycle']}, {local['from_ns']} to {local['to_ns']} ns")


def worst_points(run):
    """Place of the worst drop of a sign-off run, on its worse rail, in um."""
    path = f"{run}/report.json"
    with open(path) as handle:
        items = json.load(handle)["checks"]["ir"]["items"]
    points = []
    for item in items:
        found = re.match(r"([\d.]+) % .* at (\S+) \(([\d.]+), ([\d.]+)\)", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and found:
            points.append((float(found.group(1)), found.group(2), float(found.group(3)), float(found.group(4))))
    if not points:
        raise CheckFailed(f"{path} gives no place of its worst drop")
    return [max(points)[1:]]


def step_local(arguments):
    """A map of u_tile[0]'s cells near the worst drop of its average run (group 1) and the rest (group 2)."""
    with open(f"{arguments.out}/pins.pickle", "rb") as handle:
        pins = pickle.load(handle)
    toggles = {}
    for line in read_lines(f"{arguments.out}/toggles.txt"):
        code, count = line.split()
        toggles[code] = int(count)
    tile = read_instances(f"{arguments.tile_run}/power/instances.tsv")
    top = read_instances(f"{arguments.top_run}/power/instances.tsv")
    workload_s = {0: read_figures(arguments.top_run)["workload_ns"] * 1e-9,
                  1: read_figures(arguments.tile_run)["workload_ns"] * 1e-9}
    energies, _ = instance_energies(pins, toggles, {0: top, 1: tile}, workload_s)
    points = worst_points(arguments.tile_run)

    places = {}
    inside = False
    for line in read_lines(f"{arguments.tile_run}/layout/final.def"):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            placed = re.match(r"\s*- (\S+) \S+ .*PLACED \( (-?\d+) (-?\d+) \)", line)
            if placed:
                places[placed.group(1).replace("\\", "")] = (int(placed.group(2)) / 1000, int(placed.group(3)) / 1000)
    if not places:
        raise CheckFailed(f"{arguments.tile_run}/layout/final.def places no cell")

    os.makedirs(f"{arguments.out}/local", exist_ok=True)
    near = 0
    with open(f"{arguments.out}/local/local_map.txt", "w") as handle:
        for (group, name), (out_codes, clock, data_codes) in sorted(pins.items()):
            if group != 1 or (1, name) not in energies or name not in places:
                continue
            x, y = places[name]
            local = any((x - px) ** 2 + (y - py) ** 2 <= arguments.radius_um ** 2 for _, px, py in points)
            near += local
            energy = energies[1, name]
            for codes, joules in (([clock] if clock else [], energy[0]), (data_codes, energy[1]), (out_codes, energy[2])):
                if joules > 0:
                    handle.writelines(f"{code} {1 if local else 2} {joules:.6e}\n" for code in codes)
    print(f"{near} cells of u_tile[0] lie within {arguments.radius_um} um of "
          + " and ".join(f"{name} ({x}, {y})" for name, x, y in points))


def step_local_pick(arguments):
    period_s = arguments.period_ps * 1e-12
    high_ps = arguments.period_ps // 2
    workload_ns = read_figures(arguments.tile_run)["workload_ns"]
    rows = []
    for number, line in enumerate(read_lines(f"{arguments.out}/local/cycles.txt"), 1):
        fields = line.split()
        if len(fields) != 4:
            raise CheckFailed(f"local/cycles.txt line {number}: cannot parse")
        cycle = int(fields[0])
        if 1 <= cycle and cycle * arguments.period_ps + high_ps < workload_ns * 1000:
            rows.append((float(fields[2]) / period_s, cycle))
    if not rows:
        raise CheckFailed("local/cycles.txt holds no whole cycle")
    average = sum(watts for watts, _ in rows) / len(rows)
    watts, cycle = max(rows)
    start = round(((cycle - 1) * arguments.period_ps + high_ps) / 1000, 3)
    end = round(start + arguments.period_ps / 1000 + 0.0005, 4)
    print(f"cells near the worst drop: {average * 1e3:.4f} mW over the workload, at most {watts * 1e3:.4f} mW "
          f"in cycle {cycle} ({start} to {end} ns)")
    with open(f"{arguments.out}/local/local.json", "w") as handle:
        json.dump({"cycle": cycle, "from_ns": start, "to_ns": end, "near_mw": watts * 1e3,
                   "near_average_mw": average * 1e3}, handle, indent=1)


def step_pick(arguments):
    with open(f"{arguments.out}/candidates.json") as handle:
        summary = json.load(handle)
    chosen = {}
    for level in ("tile", "top"):
        print(f"{level}: sign-off power of each candidate cycle, mW")
        print(f"  {'cycle':>6} {'from ns':>10} {'to ns':>10} {'estimate':>9} {'sign-off':>9}")
        confirmed = []
        for item in summary[level]["candidates"]:
            figures = read_figures(f"{arguments.out}/confirm/{level}_{item['cycle']}")
            own = figures["power_mw"] - figures.get("macro_power_mw", 0.0)
            confirmed.append(dict(item, signoff_mw=own, leakage_mw=figures["leakage_power_mw"]))
            print(f"  {item['cycle']:6d} {item['from_ns']:10.3f} {item['to_ns']:10.3f} {item['estimate_mw']:9.3f} "
                  f"{own:9.3f}")
        best = max(confirmed, key=lambda item: item["signoff_mw"])
        average = read_figures(arguments.tile_run if level == "tile" else arguments.top_run)
        average_own = average["power_mw"] - average.get("macro_power_mw", 0.0)
        best["average_mw"] = average_own
        best["ratio"] = best["signoff_mw"] / average_own
        chosen[level] = best
        print(f"  busiest: cycle {best['cycle']}, {best['signoff_mw']:.3f} mW against {average_own:.3f} mW "
              f"on the whole workload, ratio {best['ratio']:.3f}")
    chosen["block"] = summary["block"]
    chosen["tile_busiest_mw"] = summary["tile_busiest_mw"]
    with open(f"{arguments.out}/busiest.json", "w") as handle:
        json.dump(chosen, handle, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["map", "weights", "report", "window", "confirm", "pick", "configs", "local",
                                         "local-pick"])
    parser.add_argument("--out", required=True, help="working folder of the search")
    parser.add_argument("--vcd", help="workload VCD of both levels' netlists")
    parser.add_argument("--cells", help="list of the cell model files")
    parser.add_argument("--tile-run", help="sign-off run of the tile, at the workload's average")
    parser.add_argument("--top-run", help="sign-off run of the top, at the workload's average")
    parser.add_argument("--period-ps", type=int, help="core_clk period")
    parser.add_argument("--offset-ps", type=int, default=1, help="toggle bins open this long before each rising edge")
    parser.add_argument("--candidates", type=int, default=4, help="cycles kept for each level")
    parser.add_argument("--base", help="window: the level's sign-off configuration")
    parser.add_argument("--from-ns", type=float, help="window: its start")
    parser.add_argument("--to-ns", type=float, help="window: its end")
    parser.add_argument("--macro-mw", type=float, help="window: power of each tile at the top")
    parser.add_argument("--note", help="window: a comment line")
    parser.add_argument("--config", help="window: the configuration written")
    parser.add_argument("--radius-um", type=float, default=10.0, help="local: reach around each worst point")
    parser.add_argument("--tile-config", help="the tile's sign-off configuration")
    parser.add_argument("--top-config", help="the top's sign-off configuration")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    steps = {"map": step_map, "weights": step_weights, "report": step_report, "window": step_window, "confirm": step_confirm,
             "pick": step_pick, "configs": step_configs, "local": step_local, "local-pick": step_local_pick}
    steps[arguments.step](arguments)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"FAIL  cycle power  {error}")
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cycle power  cannot read or parse an input: {error}")
        sys.exit(1)
