#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L)(\s+)", re.M)
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description="swap logic cells of a built netlist to SLVT")
    parser.add_argument("netlist")
    parser.add_argument("--cells", type=int, required=True, help="how many cells to swap")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    swapped = 0

    def to_slvt(match):
        nonlocal swapped
        if swapped >= args.cells or match.group(2).startswith(PHYSICAL_ONLY):
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"

    text = CELL.sub(to_slvt, netlist.read_text())
    if swapped < args.cells:
        raise SystemExit(f"{netlist} has only {swapped} cells to swap")
    print(f"{swapped} cells of {netlist} swapped to SLVT")

    # Renamed over the original, so a linked build is never written through,
    # with the old time stamp, so make rebuilds nothing.
    stamp = netlist.stat()
    edited = netlist.with_name(netlist.name + ".fault")
    edited.write_text(text)
    os.replace(edited, netlist)
    os.utime(netlist, ns=(stamp.st_atime_ns, stamp.st_mtime_ns))


if __name__ == "__main__":
    main()
