#!/usr/bin/env python3
"""Check that the partition's committed port budgets cover the measured ones.

The committed budgets are the partition's contract with the top: a measured
set may be looser, never tighter. An input's -max and an output's -max must
be at least the measured value, and every -min at most the measured value.
"""
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$outside -(max|min) (-?\d+(?:\.\d+)?) \$(\w+)$")


def read_budgets(path):
    budgets = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"BUDGET COMPARE FAIL {path}:{number}: cannot parse '{line}'")
        command, bound, value, group = match.groups()
        key = (group, bound)
        if key in budgets:
            sys.exit(f"BUDGET COMPARE FAIL {path}:{number}: {group} -{bound} given twice")
        budgets[key] = float(value)
    if not budgets:
        sys.exit(f"BUDGET COMPARE FAIL {path} holds no budget")
    return budgets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_budgets.py COMMITTED MEASURED")
    committed = read_budgets(sys.argv[1])
    measured = read_budgets(sys.argv[2])
    if set(committed) != set(measured):
        sys.exit(f"BUDGET COMPARE FAIL the files give different groups: "
                 f"{sorted(set(committed) ^ set(measured))}")

    failed = 0
    for group, bound in sorted(committed):
        held = committed[(group, bound)]
        found = measured[(group, bound)]
        covered = held >= found if bound == "max" else held <= found
        verdict = "PASS" if covered else "FAIL"
        failed += not covered
        print(f"BUDGET COMPARE {group} -{bound} committed {held:g} measured {found:g} {verdict}")
    if failed:
        print(f"BUDGET COMPARE FAIL {failed} measured budgets tighter than the committed ones")
        sys.exit(1)
    print(f"BUDGET COMPARE PASS {len(committed)} budgets covered")


if __name__ == "__main__":
    main()
