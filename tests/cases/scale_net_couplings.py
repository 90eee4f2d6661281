#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def scale_file(path, net, factor):
    lines = path.read_text().splitlines(keepends=True)

    # Name map index and pin nodes of the net
    index = None
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit() and fields[1].replace("\\", "") == net:
            index = fields[0]
            break
        if line.startswith("*D_NET"):
            break
    if index is None:
        raise SystemExit(f"{path} has no net {net}")
    nodes = set()
    inside = False
    for line in lines:
        if line.startswith("*D_NET"):
            inside = line.split()[1] == index
        elif inside and line.startswith(("*I ", "*P ")):
            nodes.add(line.split()[1])
        elif line.startswith("*END"):
            inside = False

    def ours(node):
        return node in nodes or node.startswith(index + ":")

    scaled = 0
    section = None
    for number, line in enumerate(lines):
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith(("*RES", "*END", "*D_NET")):
            section = None
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4 and (ours(fields[1]) or ours(fields[2])):
                value = float(fields[3]) * factor
                lines[number] = re.sub(r"\S+(\s*)$", f"{value:g}\\1", line, count=1)
                scaled += 1
    if not scaled:
        raise SystemExit(f"{path}: net {net} has no coupling to scale")

    # A symbolic link to the flow's own file is replaced, not written through.
    text = "".join(lines)
    path.unlink()
    path.write_text(text)
    print(f"{path}: {scaled} couplings of {net} scaled by {factor}")


def main():
    parser = argparse.ArgumentParser(description="scale the couplings of one net in a run's parasitics")
    parser.add_argument("parasitics", help="a sign-off run's parasitics folder")
    parser.add_argument("--net", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    for corner in ("SS", "TT", "FF"):
        scale_file(Path(args.parasitics) / f"{corner}.spef", args.net, args.factor)


if __name__ == "__main__":
    main()
