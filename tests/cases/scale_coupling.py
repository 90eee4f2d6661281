#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(
        description="scale the coupling capacitances in one net's section of a SPEF file, in place")
    parser.add_argument("spef")
    parser.add_argument("--net", required=True, help="victim net, as named in the netlist")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    with open(args.spef) as reader:
        lines = reader.read().split("\n")

    # NAME MAP
    femtofarads = None
    index = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        unit = re.fullmatch(r"\*C_UNIT (\S+) (PF|FF)", line)
        if unit:
            femtofarads = float(unit.group(1)) * (1e3 if unit.group(2) == "PF" else 1.0)
        match = re.fullmatch(r"(\*\d+) (\S+)", line)
        if match and match.group(2).replace("\\", "") == args.net:
            index = match.group(1)
            break
    if femtofarads is None:
        sys.exit(f"no capacitance unit in {args.spef}")
    if index is None:
        sys.exit(f"{args.net} is not in the name map of {args.spef}")

    # VICTIM SECTION
    # Only the victim's own section changes: the aggressors keep their values,
    # so their timing stays as extracted.
    start = next((number for number, line in enumerate(lines)
                  if line.startswith(f"*D_NET {index} ")), None)
    if start is None:
        sys.exit(f"no *D_NET section for {args.net} ({index})")
    section = None
    before = 0.0
    after = 0.0
    count = 0
    number = start + 1
    while lines[number] != "*END":
        line = lines[number]
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP":
            fields = line.split()
            if len(fields) == 4:
                value = float(fields[3])
                before += value
                after += value * args.factor
                fields[3] = f"{value * args.factor:g}"
                lines[number] = " ".join(fields)
                count += 1
        number += 1
    if not count:
        sys.exit(f"{args.net} has no coupling capacitance")
    header = lines[start].split()
    header[2] = f"{float(header[2]) + after - before:g}"
    lines[start] = " ".join(header)

    # A link (such as a flow view) is replaced by the edited file, and its
    # target stays as it is.
    folder = os.path.dirname(os.path.abspath(args.spef))
    handle, temporary = tempfile.mkstemp(dir=folder, suffix=".spef")
    with os.fdopen(handle, "w") as writer:
        writer.write("\n".join(lines))
    os.replace(temporary, args.spef)
    print(f"{args.net}: {count} coupling capacitances from {before * femtofarads:.3f} fF to {after * femtofarads:.3f} fF")


if __name__ == "__main__":
    main()
