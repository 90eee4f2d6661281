#!/usr/bin/env python3
"""Electrical repair buffers of a routed netlist by the net they repair.

usage: electrical_nets.py NETLIST.v [TOP]

Each buffer named by the electrical repair (load_slew, max_length, max_cap,
wire) is traced back through buffers and inverters to the driver of the net
as synthesis left it: a port, or a pin of a logic cell, register or block.
The script fails on a netlist it cannot read or a buffer it cannot trace.
"""
import collections
import re
import sys

REPAIR = re.compile(r"^(load_slew|max_length|max_cap|wire)\d+$")
PASSING = re.compile(r"^((CK)?(BUF|INV)|HB)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    print(f"ELECTRICAL ERROR {message}")
    sys.exit(2)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: electrical_nets.py NETLIST.v [TOP]")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    top = sys.argv[2] if len(sys.argv) == 3 else None
    modules = re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S)
    if not modules:
        fail(f"no module in {sys.argv[1]}")
    body = None
    for name, content in modules:
        if top is None or name == top:
            body = content
            top = name
    if body is None:
        fail(f"no module {top}")

    ports = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        ports.update(name.strip().lstrip("\\") for name in declaration.split(","))
    driver = {}
    cells = {}
    inputs = {}
    blocks = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        standard = "_ASAP7_" in master
        for pin, net in PIN.findall(pins):
            net = net.strip().lstrip("\\")
            if not net:
                continue
            if not standard:
                for member in net.strip("{}").split(","):
                    blocks.setdefault(member.strip().lstrip("\\"), (name, pin))
                continue
            elif pin in OUTPUTS:
                driver[net] = (name, pin)
            elif pin == "A":
                inputs[name] = net

    repaired = [name for name in cells if REPAIR.match(name)]
    roots = collections.Counter()
    for name in repaired:
        seen = set()
        current = name
        while True:
            if current in seen:
                fail(f"loop through buffers at {current}")
            seen.add(current)
            net = inputs.get(current)
            if net is None:
                fail(f"{name}: buffer {current} has no input net")
            if net not in driver:
                base = net.split("[")[0]
                if base in ports:
                    roots[("port", base, "")] += 1
                elif net in blocks:
                    source, pin = blocks[net]
                    roots[("block", source, pin)] += 1
                else:
                    fail(f"{name}: net {net} has no driver")
                break
            source, pin = driver[net]
            if PASSING.match(cells[source]) and source in inputs:
                current = source
                continue
            roots[("cell", source, pin)] += 1
            break

    print(f"ELECTRICAL {top}: {len(repaired)} electrical repair buffers on {len(roots)} nets")
    units = collections.Counter()
    nets = collections.Counter()
    for (kind, name, pin), count in roots.items():
        if kind == "port":
            unit = f"port {name}"
        elif kind == "block" or "." not in name:
            unit = name if kind == "block" else "cells of the level itself"
        else:
            unit = name.split(".")[0]
        units[unit] += count
        nets[unit] += 1
    for unit, count in units.most_common():
        print(f"ELECTRICAL unit {unit:28s} {count:6d} buffers on {nets[unit]:5d} nets")
    for (kind, name, pin), count in roots.most_common(20):
        where = name if kind == "port" else f"{cells[name]} {name}/{pin}"
        print(f"ELECTRICAL net {count:6d}  {where}")


if __name__ == "__main__":
    main()
