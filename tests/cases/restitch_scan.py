#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        index, _, flop = line.split()
        chains.setdefault(int(index), []).append(flop.replace("\\", ""))
    return chains


def scan_inputs(text):
    spans = {}
    for match in INSTANCE.finditer(text):
        connection = SCAN_INPUT.search(match.group(4))
        if connection:
            start = match.start(4) + connection.start(1)
            spans[match.group(3).lstrip("\\")] = (start, start + len(connection.group(1)))
    return spans


def main():
    parser = argparse.ArgumentParser(description="restitch a scan chain in a built netlist")
    parser.add_argument("netlist", help="netlist with scan_chains.txt beside it")
    parser.add_argument("fault", choices=["cut", "reorder", "cross"])
    parser.add_argument("--chain", type=int, required=True, help="index in scan_chains.txt")
    parser.add_argument("--other", type=int, help="second chain, for cross")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    text = netlist.read_text()
    chains = read_chains(netlist.parent / "scan_chains.txt")
    spans = scan_inputs(text)
    chain = chains[args.chain]
    for flop in chain:
        if flop not in spans:
            sys.exit(f"{flop} has no scan input in {netlist}")
    nets = {flop: text[slice(*spans[flop])] for flop in spans}
    wiring = {}

    # CUT
    # The scan input of the middle flop is left open.
    if args.fault == "cut":
        wiring[chain[len(chain) // 2]] = ""

    # REORDER
    # The second and third fifths of the chain change places, so the chain keeps
    # its flops and its length while its order no longer matches the chain file.
    elif args.fault == "reorder":
        fifth = len(chain) // 5
        second, third, fourth = chain[fifth], chain[2 * fifth], chain[3 * fifth]
        wiring[third] = nets[second]
        wiring[second] = nets[fourth]
        wiring[fourth] = nets[third]

    # CROSS
    # Two chains exchange their tails at different depths, so each scan output
    # shows the other chain's pattern after the wrong number of flops.
    else:
        other = chains[args.other]
        first, second = chain[len(chain) // 3], other[2 * len(other) // 3]
        wiring[first] = nets[second]
        wiring[second] = nets[first]

    for flop, net in sorted(wiring.items(), key=lambda item: spans[item[0]][0], reverse=True):
        start, end = spans[flop]
        text = text[:start] + net + text[end:]
        print(f"{flop}: SI from '{nets[flop]}' to '{net}'")

    # The edited copy replaces the netlist by a rename, so a linked build is
    # never written through, and keeps its time stamp, so make rebuilds nothing.
    stamp = netlist.stat()
    edited = netlist.with_name(netlist.name + ".fault")
    edited.write_text(text)
    os.replace(edited, netlist)
    os.utime(netlist, ns=(stamp.st_atime_ns, stamp.st_mtime_ns))


if __name__ == "__main__":
    main()
