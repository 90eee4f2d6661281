#!/usr/bin/env python3
"""Write the partition's budget view: its timing view with every south edge
port timed for setup at the port budget less its margin instead of the
partition's own delays, so that the top is built to keep the setup margin
whatever the partition does within its budget.

Outputs take their clock-to-output arcs shifted so that the earliest entry
lands on the latest time the partition may drive the pin, plus the setup
margin. Inputs take setup constraints no smaller than the budget asks. Times
count from the partition's mean register clock, the clock pin's arrival plus
the insertion of the view's clock-tree-path arcs. Hold stays as built: held
to the budgets' minimums with their margin, the top needed 3,744 more
hold cells. The links stay as they are, since between two partitions the top
has only the channel, which the link split holds. So do the scan ports,
whose functional paths run to the top's own scan ports and carry no data in
functional mode.

usage: budget_view.py --lib IN --output OUT --corner slow|fast --budgets SDC
       --ports SDC --constraints SDC [--setup-margin PS]
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

BUDGET = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \$(\w+)$")
GROUP = re.compile(r"^set (\w+) \[get_ports \{?([^\]\}]*)\}?\]$")
VALUES = re.compile(r'values\(([^;]*)\);', re.S)
TOP_FACING = ("south_inputs", "south_outputs", "unit_inputs", "unit_outputs")


def fail(message):
    sys.exit(f"BUDGET VIEW FAIL {message}")


def read_budgets(path):
    budgets = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = BUDGET.match(line)
        if not match:
            fail(f"cannot parse '{line}' in {path}")
        budgets.setdefault(match.group(4), {})[match.group(2)] = float(match.group(3))
    return budgets


def read_groups(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        match = GROUP.match(line.strip())
        if match:
            groups[match.group(1)] = match.group(2).split()
    return groups


def read_uncertainty(path):
    text = Path(path).read_text()
    found = {}
    for side in ("setup", "hold"):
        match = re.search(rf"set_clock_uncertainty -{side} ([0-9.]+) ", text)
        if not match:
            fail(f"no {side} uncertainty in {path}")
        found[side] = float(match.group(1))
    return found["setup"], found["hold"]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def format_values(rows):
    return ",\\\n".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)


def table_rows(block):
    match = VALUES.search(block)
    if not match:
        fail("a timing table without values")
    return [numbers(row) for row in re.findall(r'"([^"]*)"', match.group(1))]


def replace_values(block, rows):
    return VALUES.sub(lambda _: f"values({format_values(rows)});", block, count=1)


# A pin's block and its timing groups, found by brace depth.
def blocks(text, keyword):
    found = []
    for match in re.finditer(keyword, text):
        start = match.start()
        depth = 0
        index = text.index("{", start)
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        found.append((start, index + 1))
    return found


def insertion(text):
    values = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(rf"timing_type : {kind};\s*cell_rise\(\w+\)\s*\{{\s*values\(\"([^\"]*)\"", text)
        if not match:
            fail(f"no {kind} arc in the view")
        values.append(numbers(match.group(1))[0])
    return sum(values) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--corner", choices=("slow", "fast"), required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--period", type=float, default=1000.0)
    parser.add_argument("--setup-margin", type=float, default=50.0)
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    if 'time_unit : "1ps"' not in text:
        fail(f"{args.lib} is not in ps")
    budgets = read_budgets(args.budgets)
    groups = read_groups(args.ports)
    setup_uncertainty, hold_uncertainty = read_uncertainty(args.constraints)
    zero = insertion(text)
    for group in TOP_FACING:
        if group not in budgets or set(budgets[group]) != {"max", "min"}:
            fail(f"no budget for {group}")
        if group not in groups:
            fail(f"no port group {group}")

    def group_of(pin):
        name = pin.split("[")[0]
        found = [group for group, patterns in groups.items()
                 if any(fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(found) > 1:
            fail(f"pin {pin} falls in {found}")
        return found[0] if found else None

    pieces = []
    last = 0
    changed = 0
    for start, end in blocks(text, r'pin\("[^"]+"\)\s*\{'):
        block = text[start:end]
        pin = re.match(r'pin\("([^"]+)"\)', block).group(1)
        group = group_of(pin)
        if group not in TOP_FACING:
            continue
        budget = budgets[group]
        new_block = block
        for timing_start, timing_end in reversed(blocks(block, r"timing\(\)\s*\{")):
            timing = block[timing_start:timing_end]
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            edited = timing
            if group.endswith("_outputs") and kind == "rising_edge" and args.corner == "slow":
                target = zero + args.period - budget["max"] + args.setup_margin
                for table_start, table_end in reversed(blocks(timing, r"cell_(rise|fall)\(\w+\)\s*\{")):
                    table = timing[table_start:table_end]
                    rows = table_rows(table)
                    shift = max(target - min(min(row) for row in rows), 0.0)
                    rows = [[value + shift for value in row] for row in rows]
                    edited = edited[:table_start] + replace_values(table, rows) + edited[table_end:]
            elif group.endswith("_inputs") and kind == "setup_rising":
                floor = args.period - setup_uncertainty - zero - budget["max"] + args.setup_margin
                for table_start, table_end in reversed(blocks(timing, r"(rise|fall)_constraint\(\w+\)\s*\{")):
                    table = timing[table_start:table_end]
                    rows = [[max(value, floor) for value in row] for row in table_rows(table)]
                    edited = edited[:table_start] + replace_values(table, rows) + edited[table_end:]
            if edited != timing:
                new_block = new_block[:timing_start] + edited + new_block[timing_end:]
        if new_block != block:
            changed += 1
            pieces.append(text[last:start])
            pieces.append(new_block)
            last = end
    pieces.append(text[last:])
    if not changed:
        fail(f"no top-facing pin found in {args.lib}")
    header = (f"/* Generated by flow/common/budget_view.py from {Path(args.lib).name}, "
              f"{args.budgets} and {args.ports}: the south edge ports at their setup budgets "
              f"less {args.setup_margin:g} ps for setup. */\n")
    Path(args.output).write_text(header + "".join(pieces))
    print(f"BUDGET VIEW {args.output}: {changed} pins at their budgets, insertion {zero:.1f} ps")


if __name__ == "__main__":
    main()
