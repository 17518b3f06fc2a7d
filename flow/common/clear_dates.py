#!/usr/bin/env python3
# ---------------------------------------------------------------
# clear_dates.py  dates out of a hand-off GDS or SPEF
# ---------------------------------------------------------------
"""Clear the write dates of a GDS (the BGNLIB and BGNSTR records) or a SPEF
(its *DATE line) in place, so that a view built again from the same layout
has the same bytes and its sha256 in the hand-off manifest holds. Nothing
else in the file changes. A file that is neither, a GDS whose records do not
end at its end, or a SPEF without exactly one *DATE line in its header fails."""

import argparse
import re
import struct
import sys

GDS_DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
GDS_ENDLIB = 0x04
SPEF_DATE = re.compile(rb'^\*DATE "[^"\n]*"$', re.M)


def clear_gds(data):
    data = bytearray(data)
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {offset} runs past the end")
        if kind in GDS_DATED:
            if length != 28:
                raise ValueError(f"{GDS_DATED[kind]} at byte {offset} has {length} bytes, not 28")
            data[offset + 4:offset + 28] = bytes(24)
            dated += 1
        offset += length
        if kind == GDS_ENDLIB:
            break
    else:
        raise ValueError("no ENDLIB record")
    if dated == 0:
        raise ValueError("no BGNLIB or BGNSTR record")
    return bytes(data), dated


def clear_spef(data):
    header = data[:4096]
    found = SPEF_DATE.findall(header)
    if len(found) != 1:
        raise ValueError(f"{len(found)} *DATE lines in the header, not one")
    return SPEF_DATE.sub(b'*DATE ""', data, count=1), 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    for path in args.files:
        try:
            with open(path, "rb") as handle:
                data = handle.read()
            if path.endswith(".gds"):
                data, count = clear_gds(data)
            elif path.endswith(".spef"):
                data, count = clear_spef(data)
            else:
                raise ValueError("neither .gds nor .spef")
        except (OSError, ValueError) as error:
            sys.exit(f"clear_dates: {path}: {error}")
        with open(path, "wb") as handle:
            handle.write(data)
        print(f"clear_dates: {path}: {count} dates cleared")


if __name__ == "__main__":
    main()
