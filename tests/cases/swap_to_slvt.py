#!/usr/bin/env python3
import argparse
import math
import os
import re
from pathlib import Path

CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(\s+)", re.M)
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description="swap logic cells of a built netlist to SLVT")
    parser.add_argument("netlist")
    parser.add_argument("--share", type=float, required=True, help="SLVT share to reach, in percent of the logic cells")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    text = netlist.read_text()

    # The share counts every logic cell, as the threshold check does.
    cells = [match for match in CELL.finditer(text) if not match.group(2).startswith(PHYSICAL_ONLY)]
    if not cells:
        raise SystemExit(f"{netlist} has no logic cells")
    already = sum(1 for match in cells if match.group(3) == "SL")
    wanted = math.ceil(args.share * len(cells) / 100.0) - already
    if wanted <= 0:
        raise SystemExit(f"{netlist} is at {100.0 * already / len(cells):.1f}% SLVT already")
    swapped = 0

    def to_slvt(match):
        nonlocal swapped
        if swapped >= wanted or match.group(3) == "SL" or match.group(2).startswith(PHYSICAL_ONLY):
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"

    text = CELL.sub(to_slvt, text)
    share = 100.0 * (already + swapped) / len(cells)
    print(f"{swapped} of {len(cells)} cells of {netlist} swapped to SLVT, {share:.1f}% SLVT")

    # Renamed over the original, so a linked build is never written through,
    # with the old time stamp, so make rebuilds nothing.
    stamp = netlist.stat()
    edited = netlist.with_name(netlist.name + ".fault")
    edited.write_text(text)
    os.replace(edited, netlist)
    os.utime(netlist, ns=(stamp.st_atime_ns, stamp.st_mtime_ns))


if __name__ == "__main__":
    main()
