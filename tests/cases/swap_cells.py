#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def connections(body):
    return {pin: net.strip() for pin, net in CONNECTION.findall(body)}


# The buffer whose output drives a pin of an instance, such as a partition's
# clock pin. Only a cell with an input A and an output Y is taken, so that a
# buffer of the same pins can replace it.
def driver_of(text, target):
    instance, _, pin = target.rpartition("/")
    cells = {match.group(2): (match.group(1), connections(match.group(3))) for match in INSTANCE.finditer(text)}
    if instance not in cells:
        raise SystemExit(f"no instance {instance}")
    net = cells[instance][1].get(pin)
    if not net:
        raise SystemExit(f"{target} is not connected")
    drivers = [name for name, (_, pins) in cells.items() if pins.get("Y") == net and set(pins) == {"A", "Y"}]
    if len(drivers) != 1:
        raise SystemExit(f"net {net} on {target} has {len(drivers)} buffers driving it: {' '.join(drivers)}")
    print(f"{target} is driven by {drivers[0]} ({cells[drivers[0]][0]}) over net {net}")
    return drivers[0]


def main():
    parser = argparse.ArgumentParser(description="give instances of a built netlist another cell")
    parser.add_argument("netlist")
    parser.add_argument("cell", help="new cell, with the same pins")
    parser.add_argument("instances", nargs="*")
    parser.add_argument("--driver-of", metavar="INSTANCE/PIN", action="append", default=[],
                        help="also the buffer that drives this pin")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    text = netlist.read_text()
    instances = args.instances + [driver_of(text, target) for target in args.driver_of]
    if not instances:
        raise SystemExit("no instance to swap")
    for instance in instances:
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
