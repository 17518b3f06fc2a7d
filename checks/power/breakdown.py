#!/usr/bin/env python3
# ---------------------------------------------------------------
# breakdown.py  power of one level by unit and cell group
# ---------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = COLUMNS[2:]

# ===============================================================
# Units of each level
# ===============================================================

UNITS = {
    "tile": [
        "u_input",
        "u_control",
        "u_sample_buffer",
        "u_alpha_buffer",
        "u_llr_buffer",
        "u_forward_branch",
        "u_backward_branch",
        "u_forward",
        "u_backward",
        "u_llr_unit",
        "u_clock_gate",
    ],
    "top": [
        "u_input_stage",
        "u_distributor",
        "u_collector",
        "u_apb_regs",
        "u_status_counters",
        "u_commit_cdc",
        "u_snapshot_cdc",
        "u_core_reset_tree",
        "reset synchronizers",
        "u_tile[*]",
    ],
}

# Cells outside the units, in the order they are printed
CLOCK_TREE = "clock tree"
LEVEL_REGISTERS = "level's own registers"
SPARES = "spare cells"
REPAIR = "repair cells"
PHYSICAL = "physical cells"
FLAT_LOGIC = "logic, no unit name"
UNMATCHED = "unmatched"
REST = [CLOCK_TREE, LEVEL_REGISTERS, SPARES, REPAIR, PHYSICAL, FLAT_LOGIC, UNMATCHED]

# A netlist name may be escaped, and its hierarchy may be split by '.',
# '/' or '\'. The unit is the first part, with a tile's index.
FIRST_PART = re.compile(r"\\*([A-Za-z_][A-Za-z0-9_]*)(\\*\[\d+\\*\])?(?=$|[./\\$])")
RESET_SYNC = re.compile(r"^u_\w+_reset_sync$")

CLOCK_NAME = re.compile(r"^\\*(clkbuf_|clkload|clktrunk_)")
SPARE_NAME = re.compile(r"^\\*spare_")
REPAIR_NAME = re.compile(r"^\\*(rebuffer|hold|input|output|remap|max_length|load_slew|split|wire)\d+$")
FLAT_NAME = re.compile(r"^\\*_\d+_$")

REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TILE_CELL = "bcjr_tile"

# Output pins of the kit's cells, and of a hardened tile
OUTPUT_PIN = re.compile(r"^(Y|Q|QN|GCLK|CON|SN|llr_\w+|scan_out)(\[\d+\])?$")
DEF_COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")
DEF_CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
BIT_INDEX = re.compile(r"\[\d+\]")
SOURCE_ROWS = 12

# Each row's parts must give its total to the precision of the table.
ROW_TOLERANCE = 1e-5
SUM_TOLERANCE = 1e-9
EXPECT_TOLERANCE = 0.005


def fail(message):
    print(f"breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# ===============================================================
# Reading the table
# ===============================================================

def read_table(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].strip():
        fail(f"{path} is empty")

    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[index["instance"]] or not fields[index["cell"]]:
            fail(f"{path} line {number}: cannot parse '{line}'")
        figures = {}
        for column in FIGURES:
            text = fields[index[column]]
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                fail(f"{path} line {number}: {column} is not a number: '{text}'")
            figures[column] = value
        parts = figures["internal_w"] + figures["switching_w"] + figures["leakage_w"]
        if abs(parts - figures["total_w"]) > ROW_TOLERANCE * abs(figures["total_w"]) + 1e-12:
            fail(f"{path} line {number}: internal, switching and leakage add to {parts:.6g} W, "
                 f"total_w is {figures['total_w']:.6g} W")
        rows.append((fields[index["instance"]], fields[index["cell"]], figures))
    if not rows:
        fail(f"{path} has a header and no instances")
    return rows


# ===============================================================
# Units and groups
# ===============================================================

def unit_of(level, name, cell):
    match = FIRST_PART.match(name)
    if match and match.group(1).startswith("u_"):
        unit = match.group(1)
        if RESET_SYNC.match(unit) and "reset synchronizers" in UNITS[level]:
            return "reset synchronizers"
        if match.group(2) and f"{unit}[*]" in UNITS[level]:
            return f"{unit}[*]"
        return unit
    if CLOCK_NAME.match(name):
        return CLOCK_TREE
    if SPARE_NAME.match(name):
        return SPARES
    if REGISTER_CELL.match(cell):
        return LEVEL_REGISTERS
    if REPAIR_NAME.match(name):
        return REPAIR
    if PHYSICAL_CELL.match(cell):
        return PHYSICAL
    if FLAT_NAME.match(name):
        return FLAT_LOGIC
    return UNMATCHED


# A clock cell is a clock gate by its library cell, or a buffer or inverter
# that the tree builder (clkbuf_, clkload) or the top's trunks (clktrunk_)
# placed. The library name alone is not enough, because the repair also
# uses CKINVDC cells on data nets.
def group_of(name, cell, unit):
    if CLOCK_GATE_CELL.match(cell):
        return "clock cells"
    if CLOCK_NAME.match(name):
        if not CLOCK_BUFFER_CELL.match(cell):
            fail(f"clock tree instance {name} is a {cell}, not a buffer or inverter")
        return "clock cells"
    if cell == TILE_CELL:
        return "hardened tiles"
    if REGISTER_CELL.match(cell):
        return f"registers, {unit}"
    if PHYSICAL_CELL.match(cell):
        return "physical cells"
    return "combinational cells"


# ===============================================================
# Sources of the repair cells
# ===============================================================

def read_def(path):
    try:
        with open(path) as layout:
            text = layout.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if "\nCOMPONENTS" not in text or "\nEND COMPONENTS" not in text or "\nNETS" not in text:
        fail(f"{path} has no components or nets")

    masters = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for line in section.splitlines():
        if match := DEF_COMPONENT.match(line):
            masters[match.group(1).replace("\\", "")] = match.group(2)

    drivers = {}
    buffer_inputs = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for body in section.split(";"):
        head = re.match(r"\s*- (\S+)", body)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        for instance, pin in DEF_CONNECTION.findall(re.split(r"\s\+ ", body)[0]):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                drivers.setdefault(net, ("port", pin.replace("\\", "")))
            elif OUTPUT_PIN.match(pin.replace("\\", "")):
                drivers[net] = (instance, pin)
            elif pin == "A" and CLOCK_BUFFER_CELL.match(masters.get(instance, "")):
                buffer_inputs[instance] = net
    return masters, drivers, buffer_inputs


# A repair cell belongs to the port, register or logic that drives the
# buffer tree it stands in. Inverters that synthesis placed after a QN pin
# are walked through like buffers.
def source_of(level, name, masters, drivers, buffer_inputs):
    current = name
    for _ in range(len(masters)):
        net = buffer_inputs.get(current)
        if net is None:
            return "repair gates" if current == name else "undriven buffer"
        driver, pin = drivers.get(net, ("", ""))
        if driver == "port":
            return "port " + BIT_INDEX.sub("[*]", pin)
        if not driver:
            return "undriven buffer"
        if CLOCK_BUFFER_CELL.match(masters.get(driver, "")) and not CLOCK_NAME.match(driver):
            current = driver
            continue
        unit = unit_of(level, driver, masters.get(driver, ""))
        if masters.get(driver) == TILE_CELL:
            return f"{unit} {BIT_INDEX.sub('', pin)}"
        if REGISTER_CELL.match(masters.get(driver, "")) and unit.startswith("u_"):
            register = re.split(r"[./\\]", driver, maxsplit=1)[-1].split("$")[0]
            return f"{unit} {BIT_INDEX.sub('', register)}"
        if unit == REPAIR:
            return "after repair gates"
        return f"{unit} logic" if unit.startswith("u_") else unit
    fail(f"buffer tree of {name} does not end")


def add_up(rows, key):
    sums = collections.OrderedDict()
    for name, cell, figures in rows:
        entry = sums.setdefault(key(name, cell), {"cells": 0, **{column: 0.0 for column in FIGURES}})
        entry["cells"] += 1
        for column in FIGURES:
            entry[column] += figures[column]
    return sums


# ===============================================================
# Printing
# ===============================================================

def print_table(title, label, order, sums, total):
    width = max([len(label), len("total")] + [len(key) for key in order])
    print(title)
    print(f"{label:<{width}}  {'cells':>6}  {'internal':>9}  {'switching':>9}  {'leakage':>9}  {'total':>9}  {'share':>6}")
    print(f"{'':<{width}}  {'':>6}  {'mW':>9}  {'mW':>9}  {'mW':>9}  {'mW':>9}  {'%':>6}")
    for key in order:
        entry = sums.get(key, {"cells": 0, **{column: 0.0 for column in FIGURES}})
        line = f"{key:<{width}}  {entry['cells']:>6}"
        for column in FIGURES:
            line += f"  {entry[column] * 1e3:>9.3f}"
        print(line + f"  {100 * entry['total_w'] / total:>6.1f}")
    return width


def print_total(width, cells, sums, total):
    line = f"{'total':<{width}}  {cells:>6}"
    for column in FIGURES:
        line += f"  {sums[column] * 1e3:>9.3f}"
    print(line + f"  {100 * sums['total_w'] / total:>6.1f}")


def main():
    parser = argparse.ArgumentParser(description="Power of one level by unit and cell group.")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--expect-mw", type=float, help="the level's power, such as sign-off's power_mw")
    parser.add_argument("--def", dest="layout", help="the run's layout/final.def, to split the repair cells by source")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    level = arguments.level
    table_sums = {column: sum(figures[column] for _, _, figures in rows) for column in FIGURES}
    total = table_sums["total_w"]
    if total <= 0:
        fail(f"{arguments.table} gives a total of {total} W")

    units = {name: unit_of(level, name, cell) for name, cell, _ in rows}
    by_unit = add_up(rows, lambda name, cell: units[name])
    by_group = add_up(rows, lambda name, cell: group_of(name, cell, units[name]))

    # Units of the layout that the level's list lacks get rows of their own.
    unit_order = UNITS[level] + sorted(key for key in by_unit if key not in UNITS[level] and key not in REST) + REST
    registers = [f"registers, {unit}" for unit in unit_order if f"registers, {unit}" in by_group]
    group_order = ["clock cells"] + registers + ["combinational cells", "physical cells"]
    if "hardened tiles" in by_group:
        group_order.insert(1, "hardened tiles")

    # Sums
    for title, sums, order in (("units", by_unit, unit_order), ("groups", by_group, group_order)):
        lost = [key for key in sums if key not in order]
        if lost:
            fail(f"{title} {', '.join(lost)} have no row")
        cells = sum(entry["cells"] for entry in sums.values())
        if cells != len(rows):
            fail(f"the {title} hold {cells} cells, the table {len(rows)}")
        for column in FIGURES:
            added = sum(entry[column] for entry in sums.values())
            if abs(added - table_sums[column]) > SUM_TOLERANCE * abs(total):
                fail(f"the {title} add to {added * 1e3:.6f} mW of {column}, the table to {table_sums[column] * 1e3:.6f} mW")

    print(f"{level} power from {arguments.table}, {len(rows)} instances")
    print()
    width = print_table("By unit", "unit", unit_order, by_unit, total)
    print_total(width, len(rows), table_sums, total)
    print()
    width = print_table("By group", "group", group_order, by_group, total)
    print_total(width, len(rows), table_sums, total)
    leakage = table_sums["leakage_w"]
    print(f"{'leakage, all cells':<{width}}  {len(rows):>6}  {'':>9}  {'':>9}  {leakage * 1e3:>9.3f}"
          f"  {leakage * 1e3:>9.3f}  {100 * leakage / total:>6.1f}")
    print()

    if arguments.layout:
        masters, drivers, buffer_inputs = read_def(arguments.layout)
        missing = [name for name, _, _ in rows if units[name] == REPAIR and name not in masters]
        if missing:
            fail(f"{len(missing)} repair cells are not in {arguments.layout}, first {missing[0]}")
        repair = [row for row in rows if units[row[0]] == REPAIR]
        by_source = add_up(repair, lambda name, cell: source_of(level, name, masters, drivers, buffer_inputs))
        added = sum(entry["total_w"] for entry in by_source.values())
        if abs(added - by_unit[REPAIR]["total_w"]) > SUM_TOLERANCE * abs(total):
            fail(f"the sources add to {added * 1e3:.6f} mW, the repair cells to {by_unit[REPAIR]['total_w'] * 1e3:.6f} mW")
        ranked = sorted(by_source, key=lambda key: -by_source[key]["total_w"])
        if len(ranked) > SOURCE_ROWS:
            other = {"cells": 0, **{column: 0.0 for column in FIGURES}}
            for key in ranked[SOURCE_ROWS:]:
                for field in other:
                    other[field] += by_source[key][field]
            by_source["other sources"] = other
            ranked = ranked[:SOURCE_ROWS] + ["other sources"]
        width = print_table("Repair cells by source", "source", ranked, by_source, total)
        print_total(width, len(repair), by_unit[REPAIR], total)
        print()

    # Sign-off adds a hardened block's power to its power_mw (as macro power)
    # and not to the instance's row.
    tiles = by_group.get("hardened tiles")
    if tiles:
        print(f"hardened tiles: {tiles['cells']} instances of {TILE_CELL} at {tiles['total_w'] * 1e3:.3f} mW in this table")

    unmatched = [name for name in units if units[name] == UNMATCHED]
    if unmatched:
        print(f"unmatched cells: {len(unmatched)}, first {', '.join(unmatched[:5])}")
    print(f"rows add up to the table's total of {total * 1e3:.3f} mW")

    if arguments.expect_mw is not None:
        off = (total * 1e3 - arguments.expect_mw) / arguments.expect_mw
        if abs(off) > EXPECT_TOLERANCE:
            fail(f"total {total * 1e3:.3f} mW is {100 * off:+.2f}% off the expected {arguments.expect_mw:.3f} mW")
        print(f"total is {100 * off:+.3f}% off the expected {arguments.expect_mw:.3f} mW")


if __name__ == "__main__":
    main()
