#!/usr/bin/env python3
# ---------------------------------------------------------------
# corner_table.py  power of both levels and the block by corner
# ---------------------------------------------------------------

import argparse
import json
import re
import sys

GRADES = [("1.3", "bcjr_tile", "bcjr_top_eco"), ("1500", "bcjr_tile_g1500", "bcjr_top_g1500")]
CORNERS = ["SS", "TT", "FF"]


class CheckFailed(Exception):
    pass


def read_power(folder, corner):
    path = f"{folder}/report.json"
    try:
        with open(path) as handle:
            power = json.load(handle)["checks"]["power"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckFailed(f"cannot read the power check of {path}: {error!r}")
    if power.get("status") != "pass":
        raise CheckFailed(f"{path}: the power check did not pass")
    figures = {name: item["value"] for name, item in power["figures"].items()}
    for name in ("power_mw", "leakage_power_mw", "macro_power_mw"):
        if name not in figures:
            raise CheckFailed(f"{path} has no {name}")
    total = [item["text"] for item in power["items"] if item["name"] == "total"]
    found = re.search(r"corner (\w+)", total[0]) if total else None
    if not found or found.group(1) != corner:
        raise CheckFailed(f"{path}: the power check ran at {found.group(1) if found else 'no stated corner'}, "
                          f"not {corner}")
    tiles = [re.search(r"counts with the ([\d.]+) mW of its own run", note) for note in power.get("notes", [])]
    figures["tile_note_mw"] = next((float(item.group(1)) for item in tiles if item), None)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder of the runs NAME-CORNER")
    parser.add_argument("--tiles", type=int, required=True, help="tiles under the top")
    parser.add_argument("--table", required=True, help="reStructuredText table written")
    arguments = parser.parse_args()

    rows = []
    notes = []
    for grade, tile_config, top_config in GRADES:
        for corner in CORNERS:
            tile = read_power(f"{arguments.runs}/{tile_config}-{corner}", corner)
            top = read_power(f"{arguments.runs}/{top_config}-{corner}", corner)
            if tile["macro_power_mw"] != 0:
                raise CheckFailed(f"{tile_config}-{corner}: the tile counts a macro")
            if top["tile_note_mw"] is None:
                raise CheckFailed(f"{top_config}-{corner}: no note gives the tiles' power")
            if abs(top["macro_power_mw"] - arguments.tiles * top["tile_note_mw"]) > 0.01 * top["macro_power_mw"]:
                raise CheckFailed(f"{top_config}-{corner}: macro power {top['macro_power_mw']:.3f} mW is not "
                                  f"{arguments.tiles} tiles of {top['tile_note_mw']} mW")
            own = top["power_mw"] - top["macro_power_mw"]
            block = own + arguments.tiles * tile["power_mw"]
            block_leakage = top["leakage_power_mw"] + arguments.tiles * tile["leakage_power_mw"]
            rows.append(("tile", grade, corner, tile["power_mw"], tile["leakage_power_mw"]))
            rows.append(("top", grade, corner, own, top["leakage_power_mw"]))
            rows.append(("block", grade, corner, block, block_leakage))
            notes.append(f"{top_config}-{corner}: sign-off's top power_mw {top['power_mw']:.3f} mW counts each tile "
                         f"at {top['tile_note_mw']} mW, the tile's own sign-off run")

    header = ("Level", "Grade", "Corner", "Total mW", "Leakage mW")
    lines = [f"{row[0]:<6} {row[1]:<5} {row[2]:<6} {row[3]:9.3f} {row[4]:11.4f}" for row in rows]
    print(f"{header[0]:<6} {header[1]:<5} {header[2]:<6} {header[3]:>9} {header[4]:>11}")
    print("\n".join(lines))
    print("\n".join(notes))
    for level, grade, corner, total, leakage in rows:
        print(f"FIGURE {level}_{grade.replace('.', '')}_{corner}_power_mw {total:.4f}")
        print(f"FIGURE {level}_{grade.replace('.', '')}_{corner}_leakage_mw {leakage:.5f}")

    rule = "====== ===== ====== ========= ==========="
    with open(arguments.table, "w") as handle:
        handle.write(rule + "\n")
        handle.write(f"{header[0]:<6} {header[1]:<5} {header[2]:<6} {header[3]:>9} {header[4]:>11}\n")
        handle.write(rule + "\n")
        handle.writelines(line + "\n" for line in lines)
        handle.write(rule + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"FAIL  corner power  {error}")
        sys.exit(1)
