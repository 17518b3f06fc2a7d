#!/usr/bin/env python3
# ---------------------------------------------------------------
# bound_liberty.py  timing view held to the layout's port slacks
# ---------------------------------------------------------------

# The timing model is written without the on-chip variation of the
# constraints, so its arcs can promise more margin than the layout has.
# Each port's arcs are moved here by the difference between the view's
# slack and the layout's, both taken with the level's constraints and the
# clock propagated to the level's clock port: setup and hold constraints
# grow, the late clock-to-output arc grows and the early one shrinks. With
# --check, the view's slacks must not exceed the layout's by more than the
# guard.

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
ADJUSTED_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def fail(message):
    print(f"bound_liberty: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output", "inout"):
            fail(f"{path}: cannot parse '{line}'")
        slacks[fields[0]] = (fields[1], fields[2], fields[3])
    if not slacks:
        fail(f"{path} lists no port")
    return slacks


def margins(view, layout, unmodelled):
    """Per port, how much more setup and hold slack the view gives, in ps."""
    result = {}
    for port, (direction, layout_setup, layout_hold) in layout.items():
        if port not in view:
            fail(f"port {port} of the layout is missing from the view")
        _, view_setup, view_hold = view[port]
        if port in unmodelled:
            if (view_setup, view_hold) != ("INF", "INF"):
                fail(f"{port} is given as without an arc, but the view times it")
            continue
        setup = hold = None
        if "INF" not in (layout_setup, view_setup):
            setup = float(view_setup) - float(layout_setup)
        elif layout_setup != view_setup:
            fail(f"{port}: setup slack {view_setup} in the view, {layout_setup} in the layout")
        if "INF" not in (layout_hold, view_hold):
            hold = float(view_hold) - float(layout_hold)
        elif layout_hold != view_hold:
            fail(f"{port}: hold slack {view_hold} in the view, {layout_hold} in the layout")
        result[port] = (direction, setup, hold)
    return result


# ===============================================================
# Liberty text
# ===============================================================

def shift_line(line, delta):
    """Adds delta to every number inside the quoted table values of a line."""
    def shift_quoted(match):
        values = NUMBER.sub(lambda number: f"{float(number.group(0)) + delta:.2f}", match.group(1))
        return f'"{values}"'
    return re.sub(r'"([^"]*)"', shift_quoted, line)


def table_values(lines):
    values = []
    for line in lines:
        for quoted in re.findall(r'"([^"]*)"', line):
            values.extend(float(number) for number in NUMBER.findall(quoted))
    return values


def split_groups(lines):
    """Splits a pin's body into plain lines and timing groups, by brace depth."""
    parts = []
    index = 0
    while index < len(lines):
        if lines[index].strip() == "timing() {":
            depth = 0
            group = []
            while True:
                line = lines[index]
                depth += line.count("{") - line.count("}")
                group.append(line)
                index += 1
                if depth == 0:
                    break
                if index == len(lines):
                    fail("a timing group is not closed")
            parts.append(("timing", group))
        else:
            parts.append(("line", [lines[index]]))
            index += 1
    return parts


def group_type(group):
    for line in group:
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            return match.group(1)
    return "combinational"


def shift_group(group, delta):
    shifted = []
    table = None
    for line in group:
        match = re.match(r"\s*(\w+)\(", line)
        if match and not line.strip().startswith("values"):
            table = match.group(1)
        if table in ADJUSTED_TABLES and '"' in line:
            line = shift_line(line, delta)
        if "}" in line:
            table = None
        shifted.append(line)
    return shifted


def delay_values(group):
    """The numbers of a group's cell_rise and cell_fall tables, in order."""
    lines = []
    table = None
    for line in group:
        match = re.match(r"\s*(\w+)\(", line)
        if match and not line.strip().startswith("values"):
            table = match.group(1)
        if table in ("cell_rise", "cell_fall") and '"' in line:
            lines.append(line)
        if "}" in line:
            table = None
    return table_values(lines)


def bound_pin(name, body, direction, setup, hold, guard):
    """Returns the pin's body with its arcs moved, and the moves made."""
    parts = split_groups(body)
    setup_move = max(0.0, setup + guard) if setup is not None else 0.0
    hold_move = max(0.0, hold + guard) if hold is not None else 0.0
    edges = [index for index, (kind, group) in enumerate(parts)
             if kind == "timing" and group_type(group) == "rising_edge"]
    if direction == "output" and edges:
        if len(edges) != 2 and setup_move > 0 and hold_move > 0:
            fail(f"{name} has {len(edges)} clock-to-output arcs, not an early and a late one")
        if len(edges) == 2:
            # Each table starts at no clock slew and the pin's own load,
            # where the two arcs compare whatever their load points.
            first, second = (delay_values(parts[index][1]) for index in edges)
            early, late = edges if first[0] <= second[0] else edges[::-1]
        else:
            early = late = edges[0]
        if setup_move > 0:
            parts[late] = ("timing", shift_group(parts[late][1], setup_move))
        if hold_move > 0:
            parts[early] = ("timing", shift_group(parts[early][1], -hold_move))
    for index, (kind, group) in enumerate(parts):
        if kind != "timing":
            continue
        timing_type = group_type(group)
        if timing_type.startswith("setup_") and setup_move > 0:
            parts[index] = ("timing", shift_group(group, setup_move))
        elif timing_type.startswith("hold_") and hold_move > 0:
            parts[index] = ("timing", shift_group(group, hold_move))
    return [line for _, group in parts for line in group], setup_move, hold_move


def bound_library(text, moves, guard):
    lines = text.splitlines()
    out = []
    done = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if not match or match.group(1) not in moves:
            out.append(line)
            index += 1
            continue
        name = match.group(1)
        depth = line.count("{") - line.count("}")
        body = []
        index += 1
        while depth > 0:
            if index == len(lines):
                fail(f"pin {name} is not closed")
            current = lines[index]
            depth += current.count("{") - current.count("}")
            if depth > 0:
                body.append(current)
            closing = current
            index += 1
        direction, setup, hold = moves[name]
        body, setup_move, hold_move = bound_pin(name, body, direction, setup, hold, guard)
        out.append(line)
        out.extend(body)
        out.append(closing)
        done[name] = (setup_move, hold_move)
    missing = sorted(set(moves) - set(done))
    if missing:
        fail(f"no pin group for {', '.join(missing[:5])}")
    return "\n".join(out) + "\n", done


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="port slacks of the layout")
    parser.add_argument("--view", required=True, help="port slacks of the view in its context")
    parser.add_argument("--model", help="timing model to bound")
    parser.add_argument("--out", help="bounded view")
    parser.add_argument("--guard", type=float, default=0.5, help="ps of slack taken beyond the layout's")
    parser.add_argument("--check", action="store_true", help="only compare the two slack files")
    parser.add_argument("--unmodelled", action="append", default=[],
                        help="port that the model leaves without an arc, timed by the constraints alone")
    arguments = parser.parse_args()

    compared = margins(read_slacks(arguments.view), read_slacks(arguments.layout), set(arguments.unmodelled))
    if arguments.unmodelled:
        print(f"bound_liberty: no arc in the view, as expected, for {', '.join(sorted(arguments.unmodelled))}")
    if arguments.check:
        over = [(max(setup or -1e9, hold or -1e9), port, setup, hold)
                for port, (_, setup, hold) in compared.items()
                if (setup is not None and setup > arguments.guard) or (hold is not None and hold > arguments.guard)]
        timed = sum(1 for _, setup, hold in compared.values() if setup is not None or hold is not None)
        if over:
            over.sort(reverse=True)
            _, port, setup, hold = over[0]
            fail(f"{len(over)} of {timed} ports read more slack in the view than in the layout, "
                 f"worst {port} (setup {setup:+.2f}, hold {hold:+.2f} ps)")
        print(f"bound_liberty: {timed} ports, none with more than {arguments.guard} ps of slack beyond the layout's")
        return

    if not (arguments.model and arguments.out):
        fail("--model and --out are needed unless --check is given")
    try:
        text = open(arguments.model).read()
    except OSError as error:
        fail(f"cannot read {arguments.model}: {error}")
    bounded, done = bound_library(text, compared, arguments.guard)
    with open(arguments.out, "w") as handle:
        handle.write(bounded)
    moved = [(max(moves), port) for port, moves in done.items() if max(moves) > 0]
    worst = max(moved) if moved else (0.0, "none")
    print(f"bound_liberty: {len(done)} ports, {len(moved)} arcs moved, largest {worst[0]:.2f} ps at {worst[1]}")


if __name__ == "__main__":
    main()
