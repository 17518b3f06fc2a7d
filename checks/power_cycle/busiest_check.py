#!/usr/bin/env python3
# ---------------------------------------------------------------
# busiest_check.py  static drop at the workload's busiest cycle
# ---------------------------------------------------------------

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")


class CheckFailed(Exception):
    pass


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckFailed(f"cannot read {path}: {error}")


def read_run(folder, tiles=None):
    """Window power and the drop of each rail of one sign-off run."""
    report = read_json(f"{folder}/report.json")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            raise CheckFailed(f"{folder}/report.json has no {name} check")
        if checks[name].get("status") not in ("pass", "fail"):
            raise CheckFailed(f"{folder}: the {name} check did not run ({checks[name].get('status')})")
    if checks["power"]["status"] != "pass":
        raise CheckFailed(f"{folder}: the power check failed")
    figures = {name: item["value"] for name, item in checks["power"].get("figures", {}).items()}
    figures["notes"] = checks["power"].get("notes", [])
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            raise CheckFailed(f"{folder}/report.json has no {name}")
    drops = {}
    for item in checks["ir"].get("items", []):
        found = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item.get("text", ""))
        if not value:
            raise CheckFailed(f"{folder}: cannot parse the ir item {item}")
        drops[found.group(1)] = float(value.group(1))
    for rail in RAILS:
        if rail not in drops:
            raise CheckFailed(f"{folder}: the ir check gives no drop on {rail}")
    return figures, drops


def read_block(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error}")
    figures = {}
    for line in lines:
        counted = re.fullmatch(r"(\d+) passed, (\d+) failed", line)
        if counted:
            figures["passed"], figures["failed"] = int(counted.group(1)), int(counted.group(2))
        if line.startswith("FIGURE "):
            fields = line.split()
            if len(fields) != 3:
                raise CheckFailed(f"{path}: cannot parse {line!r}")
            figures[fields[1]] = float(fields[2])
    for rail in RAILS:
        for name in (f"block_drop_pct_{rail}", f"coupled_block_drop_pct_{rail}", f"top_cell_drop_pct_{rail}"):
            if name not in figures:
                raise CheckFailed(f"{path} gives no {name}")
    if "failed" not in figures:
        raise CheckFailed(f"{path} has no closing count")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="name in the figures")
    parser.add_argument("--busiest", required=True, help="busiest.json of the cycle search")
    parser.add_argument("--tile-run", required=True, help="tile's sign-off run on its busiest cycle")
    parser.add_argument("--top-run", required=True, help="top's sign-off run on its busiest cycle")
    parser.add_argument("--block-log", required=True, help="block drop log on those two runs")
    parser.add_argument("--local", required=True, help="local.json of the search near the tile's worst drop")
    parser.add_argument("--local-tile-run", required=True, help="tile's sign-off run on that cycle")
    parser.add_argument("--local-block-log", required=True, help="block drop log on that run under the top's")
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--tile-limit-pct", type=float, default=1.0)
    parser.add_argument("--top-limit-pct", type=float, default=2.0)
    parser.add_argument("--block-limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    results = []

    def judge(label, figure, value, limit):
        verdict = value <= limit
        print(f"{'PASS' if verdict else 'FAIL'}  {label}  {value:.4f}% (at most {limit}%)")
        print(f"FIGURE {figure}_{arguments.grade} {value:.4f}")
        results.append(verdict)

    # Busiest cycles and their windows
    busiest = read_json(arguments.busiest)
    tile_figures, tile_drops = read_run(arguments.tile_run)
    top_figures, top_drops = read_run(arguments.top_run)
    for level, figures in (("tile", tile_figures), ("top", top_figures)):
        if level not in busiest or "from_ns" not in busiest[level]:
            raise CheckFailed(f"{arguments.busiest} has no busiest {level} cycle")
        window = busiest[level]["to_ns"] - busiest[level]["from_ns"]
        counted = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", " ".join(figures["notes"]))
        if not counted:
            raise CheckFailed(f"the {level} run states no window")
        if (abs(figures["workload_ns"] - window) > 0.002 or abs(float(counted.group(1)) - busiest[level]["from_ns"]) > 0.01
                or abs(float(counted.group(2)) - busiest[level]["to_ns"]) > 0.01):
            raise CheckFailed(f"the {level} run covers {counted.group(1)} to {counted.group(2)} ns, not cycle "
                              f"{busiest[level]['cycle']} from {busiest[level]['from_ns']} to "
                              f"{busiest[level]['to_ns']} ns")
        own = figures["power_mw"] - figures["macro_power_mw"]
        print(f"{level} busiest cycle {busiest[level]['cycle']} ({busiest[level]['from_ns']} to "
              f"{busiest[level]['to_ns']} ns): {own:.3f} mW, {busiest[level]['ratio']:.3f} times the workload's "
              f"{busiest[level]['average_mw']:.3f} mW")
        print(f"FIGURE {level}_busiest_power_mw_{arguments.grade} {own:.4f}")
        print(f"FIGURE {level}_busiest_ratio_{arguments.grade} {busiest[level]['ratio']:.4f}")

    # The top must draw every tile at the highest tile's busiest cycle: the
    # estimate's highest, scaled by sign-off over the estimate on u_tile[0].
    if len(busiest.get("tile_busiest_mw", [])) != arguments.tiles or "estimate_mw" not in busiest["tile"]:
        raise CheckFailed(f"{arguments.busiest} has no busiest cycle of each tile")
    needed = max(tile_figures["power_mw"],
                 max(busiest["tile_busiest_mw"]) * tile_figures["power_mw"] / busiest["tile"]["estimate_mw"])
    each_tile = top_figures["macro_power_mw"] / arguments.tiles
    verdict = each_tile >= needed * 0.9999
    print(f"{'PASS' if verdict else 'FAIL'}  tiles at the top  {each_tile:.4f} mW each, at least {needed:.4f} mW "
          f"(u_tile[0] {tile_figures['power_mw']:.4f} mW at its busiest cycle)")
    print(f"FIGURE top_tile_power_mw_{arguments.grade} {each_tile:.4f}")
    results.append(verdict)

    # Each level's share and the block
    for rail in RAILS:
        judge(f"tile {rail} at its busiest cycle", f"tile_busiest_drop_pct_{rail}", tile_drops[rail],
              arguments.tile_limit_pct)
        judge(f"top {rail} at its busiest cycle", f"top_busiest_drop_pct_{rail}", top_drops[rail],
              arguments.top_limit_pct)
    block = read_block(arguments.block_log)

    # The block check's own validations must hold for its figures to count.
    verdict = block["failed"] == 0
    print(f"{'PASS' if verdict else 'FAIL'}  block drop check  {block['passed']} passed, {block['failed']} failed")
    results.append(verdict)
    for rail in RAILS:
        judge(f"block {rail} at every tile cell", f"block_busiest_drop_pct_{rail}",
              block[f"block_drop_pct_{rail}"], arguments.block_limit_pct)
        judge(f"coupled block {rail} at every tile cell", f"coupled_block_busiest_drop_pct_{rail}",
              block[f"coupled_block_drop_pct_{rail}"], arguments.block_limit_pct)
        judge(f"top cells {rail}", f"top_cell_busiest_drop_pct_{rail}", block[f"top_cell_drop_pct_{rail}"],
              arguments.block_limit_pct)

    # The tile's cycle of highest power near its worst drop, under the same top
    local = read_json(arguments.local)
    local_figures, local_drops = read_run(arguments.local_tile_run)
    counted = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", " ".join(local_figures["notes"]))
    if (not counted or abs(float(counted.group(1)) - local["from_ns"]) > 0.01
            or abs(float(counted.group(2)) - local["to_ns"]) > 0.01):
        raise CheckFailed(f"the local tile run does not cover cycle {local['cycle']} from {local['from_ns']} ns")
    print(f"tile local cycle {local['cycle']} ({local['from_ns']} to {local['to_ns']} ns): "
          f"{local_figures['power_mw']:.3f} mW")
    print(f"FIGURE tile_local_power_mw_{arguments.grade} {local_figures['power_mw']:.4f}")
    verdict = local_figures["power_mw"] <= each_tile
    print(f"{'PASS' if verdict else 'FAIL'}  local tile at the top  {local_figures['power_mw']:.4f} mW, "
          f"the top draws {each_tile:.4f} mW a tile")
    results.append(verdict)
    for rail in RAILS:
        judge(f"tile {rail} at its local cycle", f"tile_local_drop_pct_{rail}", local_drops[rail],
              arguments.tile_limit_pct)
    local_block = read_block(arguments.local_block_log)
    verdict = local_block["failed"] == 0
    print(f"{'PASS' if verdict else 'FAIL'}  local block drop check  {local_block['passed']} passed, "
          f"{local_block['failed']} failed")
    results.append(verdict)
    for rail in RAILS:
        judge(f"block {rail} at every tile cell, local tile cycle", f"block_local_drop_pct_{rail}",
              local_block[f"block_drop_pct_{rail}"], arguments.block_limit_pct)
        judge(f"coupled block {rail} at every tile cell, local tile cycle", f"coupled_block_local_drop_pct_{rail}",
              local_block[f"coupled_block_drop_pct_{rail}"], arguments.block_limit_pct)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"FAIL  busiest drop  {error}")
        sys.exit(1)
    except (ValueError, KeyError, TypeError) as error:
        print(f"FAIL  busiest drop  cannot parse an input: {error!r}")
        sys.exit(1)
