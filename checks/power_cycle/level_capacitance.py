#!/usr/bin/env python3
# ---------------------------------------------------------------
# level_capacitance.py  wire and pin capacitance of one level
# ---------------------------------------------------------------

import argparse
import gzip
import re
import sys


class CheckFailed(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error}")


def input_caps(liberty_files):
    """Capacitance in fF of every input pin, by cell and pin."""
    caps = {}
    for path in liberty_files:
        text = read_text(path)
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                if re.search(r"direction\s*:\s*\"?input", pin.group(2)):
                    value = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin.group(2))
                    if value:
                        caps[cell.group(1), pin.group(1)] = float(value.group(1))
    if not caps:
        raise CheckFailed("the Liberty files give no input pin capacitance")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    # Wires, from the extracted parasitics
    spef = read_text(arguments.spef)
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", spef, re.M)
    if not unit:
        raise CheckFailed(f"{arguments.spef} has no *C_UNIT")
    scale = float(unit.group(1)) * {"FF": 1e-3, "PF": 1.0, "NF": 1e3}[unit.group(2).upper()]
    wires = [float(value) for value in re.findall(r"^\*D_NET\s+\S+\s+([\d.eE+-]+)", spef, re.M)]
    if not wires:
        raise CheckFailed(f"{arguments.spef} has no *D_NET")
    wire_pf = sum(wires) * scale

    # Input pins of the cells, from the netlist and Liberty
    caps = input_caps(arguments.liberty)
    netlist = read_text(arguments.netlist)
    pin_pf, pins, unknown = 0.0, 0, set()
    for instance in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\((.*?)\);", netlist, re.M | re.S):
        for pin in re.findall(r"\.(\w+)\s*\(", instance.group(2)):
            if (instance.group(1), pin) in caps:
                pin_pf += caps[instance.group(1), pin] * 1e-3
                pins += 1
        if not any(cell == instance.group(1) for cell, _ in caps):
            unknown.add(instance.group(1))
    if not pins:
        raise CheckFailed(f"no cell input of {arguments.netlist} has a capacitance")
    print(f"wires {wire_pf:.2f} pF on {len(wires)} nets, input pins {pin_pf:.2f} pF on {pins} pins, "
          f"total {wire_pf + pin_pf:.2f} pF")
    if unknown:
        print(f"cells without input pins in Liberty: {' '.join(sorted(unknown)[:8])}")
    print(f"FIGURE wire_cap_pf {wire_pf:.3f}")
    print(f"FIGURE pin_cap_pf {pin_pf:.3f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"FAIL  level capacitance  {error}")
        sys.exit(1)
