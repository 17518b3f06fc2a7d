#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_power.py  clock cells of a sign-off run by size and region
# ---------------------------------------------------------------

# Reads a sign-off run's layout (layout/final.def) and its power per
# instance (power/instances.tsv). Clock cells are the buffers that drive a
# clock net, found by walking each net from the clock ports through
# buffers. Power is sign-off's, at its own corner and workload.

import argparse
import collections
import re
import sys


def fail(message):
    print(f"clock_power: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text or "\nNETS" not in text:
        fail(f"{path} lacks units, components or nets")
    scale = float(units.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    section = text[text.index("\nNETS"):text.index("END NETS")]
    loads = collections.defaultdict(list)
    drives = {}
    for body in section.split(";\n"):
        head = re.match(r"\s*- (\S+)", body)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        body = re.split(r"\s\+ ", body)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                continue
            if pin == "Y" and cells.get(instance, ("",))[0].startswith(("BUF", "INV", "HB")):
                drives[instance] = net
            else:
                loads[net].append(instance)
        for port in re.findall(r"\( PIN (\S+) \)", body):
            loads.setdefault("port:" + port, []).append(net)
    return cells, loads, drives


def read_power(path):
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: cannot parse '{line}'")
        power[fields[0].replace("\\", "")] = float(fields[5])
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--box", action="append", default=[], help="NAME=X1,Y1,X2,Y2 in um")
    arguments = parser.parse_args()

    cells, loads, drives = read_def(f"{arguments.run}/layout/final.def")
    power = read_power(f"{arguments.run}/power/instances.tsv")
    boxes = {}
    for item in arguments.box:
        name, values = item.split("=")
        boxes[name] = [float(value) for value in values.split(",")]

    for clock in arguments.clock:
        nets = loads.get("port:" + clock)
        if not nets:
            fail(f"no net on port {clock}")
        buffers = []
        sinks = 0
        todo = list(nets)
        while todo:
            net = todo.pop()
            for instance in loads.get(net, []):
                if instance in drives:
                    buffers.append(instance)
                    todo.append(drives[instance])
                else:
                    sinks += 1
        missing = [name for name in buffers if name not in power]
        if missing:
            fail(f"no power for {len(missing)} clock cells, first {missing[0]}")
        total = sum(power[name] for name in buffers)
        sizes = collections.Counter(cells[name][0] for name in buffers)
        print(f"clock {clock}: {len(buffers)} cells, {sinks} sinks, {total * 1e3:.3f} mW")
        print("  by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(sizes.items())))
        for name, (x1, y1, x2, y2) in boxes.items():
            inside = [cell for cell in buffers if x1 <= cells[cell][1] < x2 and y1 <= cells[cell][2] < y2]
            print(f"  in {name}: {len(inside)} cells, {sum(power[cell] for cell in inside) * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
