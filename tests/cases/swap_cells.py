#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="give instances of a built netlist another cell")
    parser.add_argument("netlist")
    parser.add_argument("cell", help="new cell, with the same pins")
    parser.add_argument("instances", nargs="+")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    text = netlist.read_text()
    for instance in args.instances:
        pattern = re.compile(rf"^(\s*)(\w+)(\s+){re.escape(instance)}(\s*\()", re.M)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"no instance {instance} in {netlist}")
        print(f"{instance}: {match.group(2)} to {args.cell}")
        text = text[:match.start(2)] + args.cell + text[match.end(2):]

    # Renamed over the original, so a linked build is never written through,
    # with the old time stamp, so make rebuilds nothing.
    stamp = netlist.stat()
    edited = netlist.with_name(netlist.name + ".fault")
    edited.write_text(text)
    os.replace(edited, netlist)
    os.utime(netlist, ns=(stamp.st_atime_ns, stamp.st_mtime_ns))


if __name__ == "__main__":
    main()
