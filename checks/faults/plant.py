#!/usr/bin/env python3
# ---------------------------------------------------------------
# plant.py  planted faults in copies of built files
# ---------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
import tempfile


class Refused(Exception):
    pass


def read(path):
    with open(path) as handle:
        return handle.read()


# A built file may be a hard link or a symbolic link into a finished build,
# so the damaged text goes to a new file that then takes the old name.
def replace(path, text):
    folder = os.path.dirname(os.path.abspath(path))
    handle, scratch = tempfile.mkstemp(dir=folder, prefix=".plant.")
    with os.fdopen(handle, "w") as output:
        output.write(text)
    os.chmod(scratch, 0o644)
    os.replace(scratch, path)


def count(pattern, text, what):
    found = len(re.findall(pattern, text))
    if found == 0:
        raise Refused(f"no {what}")
    return found


# ===============================================================
# Parasitics
# ===============================================================

def spef_names(text):
    section = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
    if not section:
        raise Refused("no name map")
    names = {}
    for line in section.group(1).splitlines():
        index, name = line.split(maxsplit=1)
        names[name.replace("\\", "")] = index
    return names


def spef_load(arguments):
    """Adds a capacitance to the heaviest net that a tile output drives."""
    text = read(arguments.spef)
    worst = None
    for net in re.finditer(r"^\*D_NET (\S+) (\S+)\n\*CONN\n(.*?)^\*CAP\n(\S+ \S+ )(\S+)\n", text, re.S | re.M):
        driven = re.search(r"^\*I \S+ O \*D " + re.escape(arguments.driver) + "$", net.group(3), re.M)
        if driven and (worst is None or float(net.group(2)) > float(worst.group(2))):
            worst = net
    if worst is None:
        raise Refused(f"no net driven by {arguments.driver}")
    added = arguments.add_ff * 1e-3
    total = float(worst.group(2)) + added
    first = float(worst.group(5)) + added
    damaged = f"*D_NET {worst.group(1)} {total:g}\n*CONN\n{worst.group(3)}*CAP\n{worst.group(4)}{first:g}\n"
    replace(arguments.spef, text[:worst.start()] + damaged + text[worst.end():])
    print(f"{arguments.spef}: net {worst.group(1)} from {float(worst.group(2)) * 1e3:.2f} fF to {total * 1e3:.2f} fF")


def spef_wire(arguments):
    """Scales the resistance of every wire that ends on one pin."""
    text = read(arguments.spef)
    instance, _, pin = arguments.pin.rpartition(":")
    names = spef_names(text)
    if instance not in names:
        raise Refused(f"no instance {instance} in the name map")
    node = f"{names[instance]}:{pin}"
    scaled = []
    damaged = []
    for line in text.split("\n"):
        fields = line.split(" ")
        if len(fields) == 4 and fields[0].isdigit() and node in fields[1:3]:
            fields[3] = f"{float(fields[3]) * arguments.scale:g}"
            scaled.append(line)
            line = " ".join(fields)
        damaged.append(line)
    if not scaled:
        raise Refused(f"no wire ends on {node} ({arguments.pin})")
    replace(arguments.spef, "\n".join(damaged))
    print(f"{arguments.spef}: {len(scaled)} wires to {arguments.pin} at {arguments.scale:g} times their resistance")


# ===============================================================
# Layout
# ===============================================================

def def_die(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
    if not die:
        raise Refused("no DIEAREA")
    return die, [int(value) for value in die.groups()]


def def_pin(arguments):
    """Moves one pin to the north edge, straight up or to its middle."""
    text = read(arguments.def_file)
    die, (x1, y1, x2, y2) = def_die(text)
    start = re.search(r"^\s*- " + re.escape(arguments.pin) + r" \+ NET ", text, re.M)
    if not start:
        raise Refused(f"no pin {arguments.pin}")
    end = text.index(";", start.end())
    pin = text[start.start():end]
    rect = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pin)
    if not rect or not place:
        raise Refused(f"pin {arguments.pin} has no shape or place")
    x = (x1 + x2) // 2 if arguments.middle else int(place.group(2))
    north = y2 - int(rect.group(4))
    moved = pin[:place.start()] + f"+ {place.group(1)} ( {x} {north} ) N" + pin[place.end():]
    replace(arguments.def_file, text[:start.start()] + moved + text[end:])
    print(f"{arguments.def_file}: pin {arguments.pin} moved to ( {x} {north} )")


def def_grow(arguments):
    """Grows the die to the north and moves the north row of blocks with it."""
    text = read(arguments.def_file)
    die, (x1, y1, x2, y2) = def_die(text)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
    step = round(arguments.north_um * units)
    moved = []
    pattern = re.compile(r"^\s*- (\S+) " + re.escape(arguments.block) + r" \+ (?:FIXED|PLACED) \( -?\d+ (\d+) \)", re.M)
    grown = []
    position = 0
    for match in pattern.finditer(text):
        if int(match.group(2)) > y1:
            grown.append(text[position:match.start(2)])
            grown.append(str(int(match.group(2)) + step))
            position = match.end(2)
            moved.append(match.group(1))
    grown.append(text[position:])
    if not moved:
        raise Refused(f"no {arguments.block} above the south edge")
    text = re.sub(r"^DIEAREA .*;$", f"DIEAREA ( {x1} {y1} ) ( {x2} {y2 + step} ) ;", "".join(grown), count=1, flags=re.M)
    replace(arguments.def_file, text)
    print(f"{arguments.def_file}: die {y2 / units:g} um to {(y2 + step) / units:g} um high, {len(moved)} blocks moved north")


def def_vt(arguments):
    """Gives every LVT logic cell its SLVT twin."""
    text = read(arguments.def_file)
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    pattern = re.compile(r"^(\s*- \S+ )((?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_L ", re.M)
    body, swapped = pattern.subn(r"\1\2_ASAP7_75t_SL ", text[start:end])
    if not swapped:
        raise Refused("no LVT logic cell")
    replace(arguments.def_file, text[:start] + body + text[end:])
    print(f"{arguments.def_file}: {swapped} LVT cells swapped to SLVT")


def lef_pin(arguments):
    """Moves every shape of one pin of an abstract along y."""
    text = read(arguments.lef)
    pin = re.search(r"^  PIN " + re.escape(arguments.pin) + r"\n(.*?)^  END " + re.escape(arguments.pin) + r"\n", text, re.S | re.M)
    if not pin:
        raise Refused(f"no pin {arguments.pin}")

    def move(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        return f"RECT  {x1:g} {y1 + arguments.dy_um:g} {x2:g} {y2 + arguments.dy_um:g} ;"

    body, moved = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, pin.group(1))
    if not moved:
        raise Refused(f"pin {arguments.pin} has no shape")
    replace(arguments.lef, text[:pin.start(1)] + body + text[pin.end(1):])
    print(f"{arguments.lef}: {moved} shapes of {arguments.pin} moved by {arguments.dy_um:g} um")


# ===============================================================
# Netlists
# ===============================================================

def instance_text(text, name):
    escaped = "\\" + name + " " if re.search(r"[\[\].$]", name) else name + " "
    start = text.find(" " + escaped + " (")
    if start < 0:
        raise Refused(f"no instance {name}")
    return start, text.index(");", start) + 2


def netlist_cut(arguments):
    """Ties one scan input of an instance to 0, so its chain is cut there."""
    text = read(arguments.netlist)
    start, end = instance_text(text, arguments.instance)
    cell = text[start:end]
    port = re.search(r"\.scan_in\(\{([^}]*)\}\)", cell, re.S)
    if not port:
        raise Refused(f"{arguments.instance} has no scan_in bus")
    bits = [bit.strip() for bit in port.group(1).split(",")]
    position = len(bits) - 1 - arguments.bit
    old = bits[position]
    bits[position] = "1'b0"
    cell = cell[:port.start(1)] + ",\n    ".join(bits) + cell[port.end(1):]
    replace(arguments.netlist, text[:start] + cell + text[end:])
    print(f"{arguments.netlist}: {arguments.instance} scan_in[{arguments.bit}] from {old} to 1'b0")


def netlist_hold(arguments):
    """Joins a flop's D pin to its own QN, so that no reset reaches it."""
    text = read(arguments.netlist)
    start, end = instance_text(text, arguments.instance)
    cell = text[start:end]
    inverted = re.search(r"\.QN\(([^)]+)\)", cell)
    data = re.search(r"\.D\(([^)]+)\)", cell)
    if not inverted or not data:
        raise Refused(f"{arguments.instance} has no D and QN")
    cell = cell[:data.start(1)] + inverted.group(1) + cell[data.end(1):]
    replace(arguments.netlist, text[:start] + cell + text[end:])
    print(f"{arguments.netlist}: {arguments.instance} D from {data.group(1)} to its QN {inverted.group(1)}")


def netlist_skip(arguments):
    """Feeds the second flop of a chain from its scan input, so the first leaves the chain."""
    text = read(arguments.netlist)
    source = f"scan_in[{arguments.chain}]"
    while not re.search(r"\.SI\(" + re.escape(source) + r"\)", text):
        buffer = re.search(r"\b(?:BUF|HB)\w* \S+ \(\.A\(" + re.escape(source) + r"\),\s*\.Y\(([^)]+)\)\);", text)
        if not buffer:
            raise Refused(f"no flop or buffer reads {source}")
        source = buffer.group(1)
    first = re.search(r"\.QN\(([^)]+)\)[^;]*?\.SI\(" + re.escape(source) + r"\)", text)
    if not first:
        raise Refused(f"the flop that reads {source} on SI has no QN")
    # The next flop may read the first one through hold buffers.
    nets = [first.group(1)]
    while nets and not re.search(r"\.SI\(" + re.escape(nets[0]) + r"\)", text):
        nets += re.findall(r"\b(?:BUF|HB)\w* \S+ \(\.A\(" + re.escape(nets.pop(0)) + r"\),\s*\.Y\(([^)]+)\)\);", text)
    if not nets:
        raise Refused(f"no flop reads {first.group(1)} on SI, straight or through buffers")
    found = count(r"\.SI\(" + re.escape(nets[0]) + r"\)", text, f"flop that reads {nets[0]} on SI")
    if found != 1:
        raise Refused(f"{found} flops read {nets[0]} on SI")
    replace(arguments.netlist, text.replace(f".SI({nets[0]})", f".SI({source})"))
    print(f"{arguments.netlist}: the second flop of chain {arguments.chain} reads {source}, the first flop's input")


# ===============================================================
# Supply grid
# ===============================================================

def strap_current(arguments):
    """Scales the current of every resistor on the strap of the first pin site."""
    site = re.search(r'set ::so::sources \[list \[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', read(arguments.script))
    if not site:
        raise Refused(f"{arguments.script} lists no source")
    layer = site.group(1)
    low, high = int(site.group(2)) / 1000, int(site.group(4)) / 1000
    with open(arguments.currents) as handle:
        rows = list(csv.reader(handle))
    scaled = 0
    for row in rows[1:]:
        if any(row[column] == layer and low <= float(row[column + 1]) <= high for column in (0, 3)):
            row[6] = f"{float(row[6]) * arguments.scale:.4g}"
            scaled += 1
    if not scaled:
        raise Refused(f"no resistor on {layer} between x = {low} and {high} um")
    folder = os.path.dirname(os.path.abspath(arguments.currents))
    handle, scratch = tempfile.mkstemp(dir=folder, prefix=".plant.")
    with os.fdopen(handle, "w", newline="") as output:
        csv.writer(output, lineterminator="\n").writerows(rows)
    os.chmod(scratch, 0o644)
    os.replace(scratch, arguments.currents)
    print(f"{arguments.currents}: {scaled} resistors of the {layer} strap at x = {low} to {high} um "
          f"at {arguments.scale:g} times their current")


# ===============================================================
# Commands
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("spef-load")
    command.add_argument("spef")
    command.add_argument("--driver", default="bcjr_tile")
    command.add_argument("--add-ff", type=float, required=True)
    command.set_defaults(run=spef_load)

    command = commands.add_parser("spef-wire")
    command.add_argument("spef")
    command.add_argument("--pin", required=True, help="INSTANCE:PIN, without escapes")
    command.add_argument("--scale", type=float, required=True)
    command.set_defaults(run=spef_wire)

    command = commands.add_parser("def-pin")
    command.add_argument("def_file")
    command.add_argument("--pin", required=True)
    command.add_argument("--middle", action="store_true")
    command.set_defaults(run=def_pin)

    command = commands.add_parser("def-grow")
    command.add_argument("def_file")
    command.add_argument("--north-um", type=float, required=True)
    command.add_argument("--block", default="bcjr_tile")
    command.set_defaults(run=def_grow)

    command = commands.add_parser("def-vt")
    command.add_argument("def_file")
    command.set_defaults(run=def_vt)

    command = commands.add_parser("lef-pin")
    command.add_argument("lef")
    command.add_argument("--pin", required=True)
    command.add_argument("--dy-um", type=float, required=True)
    command.set_defaults(run=lef_pin)

    command = commands.add_parser("netlist-cut")
    command.add_argument("netlist")
    command.add_argument("--instance", required=True)
    command.add_argument("--bit", type=int, required=True)
    command.set_defaults(run=netlist_cut)

    command = commands.add_parser("netlist-hold")
    command.add_argument("netlist")
    command.add_argument("--instance", required=True)
    command.set_defaults(run=netlist_hold)

    command = commands.add_parser("netlist-skip")
    command.add_argument("netlist")
    command.add_argument("--chain", type=int, required=True)
    command.set_defaults(run=netlist_skip)

    command = commands.add_parser("strap-current")
    command.add_argument("currents")
    command.add_argument("--script", required=True, help="the run's ir/NET.tcl")
    command.add_argument("--scale", type=float, required=True)
    command.set_defaults(run=strap_current)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (OSError, ValueError, Refused) as error:
        sys.exit(f"plant.py {arguments.command}: {error}")


if __name__ == "__main__":
    main()
