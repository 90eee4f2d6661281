"""Prints the [frozen] except list of the ECO's sign-off configuration: every
cell that the ECO removed, with the changed registers that it fed as its reason.

usage: python3 flow/eco/frozen_except.py ECO_CELLS.tsv START.v
ECO_CELLS.tsv is 1_patch's record; START.v the frozen routed netlist.
"""
import re
import sys
from collections import defaultdict

cells_file, netlist_file = sys.argv[1:3]
removed = {}
for line in open(cells_file):
    what, name, master = line.rstrip("\n").split("\t")
    if what == "removed":
        removed[name.replace("\\", "")] = master

# Loads of each net in the start netlist, by (instance, pin).
loads = defaultdict(list)
outputs = {}
text = open(netlist_file).read()
for master, name, body in re.findall(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    name = name.lstrip("\\")
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        net = net.strip()
        if pin in ("Y", "QN", "Q"):
            outputs[name] = net
        else:
            loads[net].append((name, pin))


def reached(name, seen=None):
    """The registers whose D pin a removed cell fed, through removed cells."""
    seen = seen if seen is not None else set()
    found = set()
    for load, pin in loads.get(outputs.get(name), []):
        if load in removed and load not in seen:
            seen.add(load)
            found |= reached(load, seen)
        elif pin == "D":
            found.add(load)
    return found


def short(register):
    match = re.match(r"g_lane\[(\d)\]\.u_lane\.u_mac\.wb2_data_q\[(\d+)\]", register)
    return f"lane {match[1]} bit {match[2]}" if match else register


for name in sorted(removed, key=lambda n: (not n.startswith("_"), n)):
    targets = sorted(reached(name), key=lambda r: (len(r), r))
    kind = "repair buffer" if removed[name].startswith("BUF") else "gate"
    where = ", ".join(short(t) for t in targets[:3]) + (f" and {len(targets) - 3} more" if len(targets) > 3 else "")
    print(f'  "{name}",  # {removed[name]}: {kind} of the old wb2_data_q select ({where or "no register"})')
