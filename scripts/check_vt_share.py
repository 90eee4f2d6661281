#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

# Design specification, Targets: SLVT share at most 28% of the cells of each
# level and of the whole design.
SLVT_LIMIT = 28.0

CELL_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class CheckError(Exception):
    pass


# NETLISTS
def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        found = re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M)
        if not found:
            raise CheckError(f"{path} holds no module")
        for name, body in found:
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = (path, body)
    return modules


# A level has a design file of its own, and its cells count. Other macros are left out.
def macro_masters():
    root = Path(__file__).resolve().parents[1]
    masters = set()
    levels = set()
    for design in (root / "designs").glob("*.json"):
        description = json.loads(design.read_text())
        masters.update(description.get("macros", []))
        levels.add(description["top"])
    return masters - levels, levels


def count_module(name, body, modules, macros, levels):
    flavors = Counter()
    blocks = Counter()
    left_out = Counter()
    for master, _ in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        cell = CELL_PATTERN.match(master)
        if cell:
            base, suffix = cell.groups()
            if base.startswith(PHYSICAL_ONLY):
                left_out["filler and tap"] += 1
            elif suffix in FLAVORS:
                flavors[FLAVORS[suffix]] += 1
            else:
                raise CheckError(f"{name}: cell {master} has no known threshold flavor")
        elif master in modules:
            blocks[master] += 1
        elif master in levels:
            raise CheckError(f"{name}: no netlist is given for its block {master}")
        elif master in macros:
            left_out["macro"] += 1
        else:
            raise CheckError(f"{name}: instance of {master}, which is neither a kit cell, a macro nor a given netlist")
    return flavors, blocks, left_out


def flat_counts(name, counts, trail=()):
    if name in trail:
        raise CheckError(f"module {name} instantiates itself")
    flavors, blocks, _ = counts[name]
    total = Counter(flavors)
    for block, number in blocks.items():
        for flavor, cells in flat_counts(block, counts, trail + (name,)).items():
            total[flavor] += number * cells
    return total


# REPORT
def share_line(label, flavors):
    cells = sum(flavors[flavor] for flavor in FLAVORS.values())
    if cells == 0:
        raise CheckError(f"{label} has no standard cells to count")
    share = 100.0 * flavors["SLVT"] / cells
    verdict = "PASS" if 100 * flavors["SLVT"] <= SLVT_LIMIT * cells else "FAIL"
    print(f"VT {label:<40} {cells:>8} {flavors['RVT']:>8} {flavors['LVT']:>8} {flavors['SLVT']:>8}"
          f" {share:>9.2f}% {verdict}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level and of the whole design")
    parser.add_argument("netlists", nargs="+", help="one netlist per level, the top's first")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    macros, levels = macro_masters()
    counts = {name: count_module(name, body, modules, macros, levels) for name, (_, body) in modules.items()}
    roots = [name for name in modules if not any(name in counts[other][1] for other in counts)]
    if len(roots) != 1:
        raise CheckError(f"the netlists hold {len(roots)} top modules: {', '.join(roots)}")

    print(f"VT {'level':<40} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT':>10}")
    passed = True
    for name, (path, _) in modules.items():
        flavors, blocks, left_out = counts[name]
        passed &= share_line(name, flavors)
        notes = [f"{number} {kind}" for kind, number in sorted(left_out.items())]
        notes += [f"{number} x {block}" for block, number in sorted(blocks.items())]
        print(f"VT   from {path}" + (f", leaving out {', '.join(notes)}" if notes else ""))

    root = roots[0]
    blocks = counts[root][1]
    if blocks:
        parts = " + ".join([f"{number} x {block}" for block, number in sorted(blocks.items())] + [root])
        passed &= share_line(f"design ({parts})", flat_counts(root, counts))

    print(f"VT SHARE {'PASS' if passed else 'FAIL'} at most {SLVT_LIMIT:g}% SLVT")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"VT share: {error}", file=sys.stderr)
        sys.exit(1)
