#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "tri", "assign", "reg",
            "supply0", "supply1", "parameter", "localparam"}
MODULE = re.compile(r"^module\s+([^\s(;]+).*?^endmodule\b[^\n]*\n?", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)", re.M)


class NetlistError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")


def lef_masters(paths):
    masters = set()
    for path in paths:
        found = LEF_MACRO.findall(read_text(path))
        if not found:
            raise NetlistError(f"{path} defines no cell")
        masters.update(found)
    return masters


# MODULES
# A module defined again in a later file replaces the earlier definition, so
# that the ECO'd partition stands in for a copy that the top's file may hold.
def read_modules(paths):
    modules = {}
    for path in paths:
        found = list(MODULE.finditer(read_text(path)))
        if not found:
            raise NetlistError(f"{path} holds no module")
        names = [match.group(1) for match in found]
        for name in set(names):
            if names.count(name) > 1:
                raise NetlistError(f"{path} defines {name} {names.count(name)} times")
        for match in found:
            name = match.group(1)
            if name in modules:
                print(f"NETLIST {name} from {path} replaces the one from {modules[name][0]}")
            text = match.group(0)
            modules[name] = (path, text if text.endswith("\n") else text + "\n")
    return modules


def instances(text):
    return [(master, name) for master, name in INSTANCE.findall(text) if master not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser(description="one netlist file of a block and its partitions, each module once")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then the partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="LEF files of the standard cells")
    parser.add_argument("--macros", nargs="+", required=True, help="LEF files of the SRAM macros")
    parser.add_argument("--instances", action="append", default=[], metavar="MODULE=COUNT",
                        help="a module that the top must instantiate exactly COUNT times")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = lef_masters(args.cells)
    macros = lef_masters(args.macros)
    modules = read_modules(args.netlists)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {', '.join(args.netlists)}")

    # HIERARCHY
    # Walked from the top. Every master must be a module of the files, a
    # standard cell or an SRAM macro.
    order = [args.top]
    undefined = {}
    for name in order:
        for master, instance in instances(modules[name][1]):
            if master in modules:
                if master not in order:
                    order.append(master)
            elif master not in cells and master not in macros:
                undefined.setdefault(master, f"{name}/{instance}")
    if undefined:
        listed = ", ".join(f"{master} ({where})" for master, where in sorted(undefined.items())[:10])
        raise NetlistError(f"{len(undefined)} masters are neither a module, a standard cell nor an SRAM: {listed}")

    unused = [name for name in modules if name not in order]
    if unused:
        raise NetlistError(f"modules not instantiated under {args.top}: {', '.join(unused)}")

    top_masters = [master for master, _ in instances(modules[args.top][1])]
    for requirement in args.instances:
        module, _, count = requirement.partition("=")
        if not count.isdigit():
            raise NetlistError(f"--instances {requirement} gives no count")
        found = top_masters.count(module)
        if module not in modules:
            raise NetlistError(f"no netlist is given for {module}")
        if found != int(count):
            raise NetlistError(f"{args.top} instantiates {module} {found} times, not {count}")

    # FLAT COUNTS
    # Cells and macros of the whole block, a module counted once for each of
    # its instances.
    totals = {}
    for name in reversed(order):
        cell_total = macro_total = 0
        for master, _ in instances(modules[name][1]):
            if master in modules:
                cell_total += totals[master][0]
                macro_total += totals[master][1]
            elif master in cells:
                cell_total += 1
            else:
                macro_total += 1
        totals[name] = (cell_total, macro_total)

    with open(args.output, "w") as output:
        output.write(f"// {args.top} and every module below it, each once, from {', '.join(args.netlists)}\n")
        for name in order:
            output.write(modules[name][1])

    uses = ", ".join(f"{module} x {top_masters.count(module)}" for module in order[1:])
    print(f"NETLIST {args.top}: modules {', '.join(order)}; the top instantiates {uses or 'no module'}")
    print(f"NETLIST {args.top}: {totals[args.top][0]} cell instances and {totals[args.top][1]} SRAMs in all;"
          f" nothing else is undefined")
    print(f"NETLIST wrote {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"NETLIST FAIL {error}")
        sys.exit(1)
