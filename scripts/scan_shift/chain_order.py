#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

from make_bench import (KIT_FILES, KIT_MODELS, SCAN_CELL_PATTERN, BenchError, Netlist, package_sizes,
                        read_chains, read_text)

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(
    r"^\s*(input|output|inout)\b(?:\s+(?:reg|wire|logic))?\s*(?:\[(\d+):(\d+)\])?([^;]*);", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def net_name(text):
    return text.strip().lstrip("\\")


# PIN DIRECTIONS
def model_pins(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = masters.setdefault(module.group(1), {})
            for direction, msb, lsb, names in DECLARATION.findall(module.group(2)):
                width = int(msb) - int(lsb) + 1 if msb else 1
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = (direction, width)
    return masters


# CONNECTIVITY
# Every net of one module with its driver, and every instance with the nets on
# its input pins, bit by bit.
class Module:
    def __init__(self, netlist, name, masters):
        self.name = name
        self.drivers = {}
        self.inputs = {}
        self.masters = {}
        for direction, port, width in netlist.ports(name):
            if direction == "input":
                for bit in range(width):
                    net = port if width == 1 else f"{port}[{bit}]"
                    self.drive(net, (None, net))
        for match in INSTANCE.finditer(netlist.modules[name]):
            master, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
            if master in KEYWORDS:
                continue
            if master not in masters:
                raise BenchError(f"{netlist.path}: no pin directions for {master} ({instance})")
            self.masters[instance] = master
            pins = self.inputs.setdefault(instance, {})
            for pin, value in CONNECTION.findall(body):
                if pin not in masters[master]:
                    raise BenchError(f"{netlist.path}: {master} has no pin {pin} ({instance})")
                direction, width = masters[master][pin]
                for bit, net in enumerate(self.bits(value, width)):
                    name_bit = pin if width == 1 else f"{pin}[{bit}]"
                    if direction == "output":
                        if net:
                            self.drive(net, (instance, name_bit))
                    else:
                        pins[name_bit] = net

        # A net joined to a port by an assignment is driven by what drives its
        # other side.
        for target, source in ASSIGN.findall(netlist.modules[name]):
            self.drive(net_name(target), ("=", net_name(source)))

    def drive(self, net, driver):
        if net in self.drivers:
            raise BenchError(f"{self.name}: net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    @staticmethod
    def bits(value, width):
        value = value.strip()
        if width == 1:
            return [net_name(value)]
        if value.startswith("{"):
            items = [net_name(item) for item in value[1:-1].split(",")]
            if len(items) != width:
                raise BenchError(f"a concatenation of {len(items)} nets on a pin of {width} bits: {value}")
            return items[::-1]
        if value == "":
            return [""] * width
        return [f"{net_name(value)}[{bit}]" for bit in range(width)]

    # WALK
    # From a net back to where its chain segment starts: a port bit or a
    # partition's scan output. Buffers and inverters are passed through, scan
    # flops are collected, and anything else ends the walk with an error.
    def walk(self, net):
        flops = []
        seen = set()
        while True:
            if net == "":
                where = f"the scan input of {flops[-1]}" if flops else "the start net"
                return flops[::-1], None, f"{where} is open"
            driver = self.drivers.get(net)
            if driver is None:
                return flops[::-1], None, f"net {net} has no driver"
            instance, pin = driver
            if instance == "=":
                if net in seen:
                    return flops[::-1], None, f"the chain runs in a loop through net {net}"
                seen.add(net)
                net = pin
                continue
            if instance is None:
                return flops[::-1], ("port", pin), None
            master = self.masters[instance]
            if master == "lane_part":
                return flops[::-1], (instance, pin), None
            if instance in seen:
                return flops[::-1], None, f"the chain runs in a loop through {instance}"
            seen.add(instance)
            if SCAN_CELL_PATTERN.match(master):
                flops.append(instance)
                net = self.inputs[instance].get("SI", "")
                continue
            connected = [value for value in self.inputs[instance].values() if value]
            if len(connected) != 1:
                return flops[::-1], None, f"{instance} ({master}) on the chain has {len(connected)} inputs"
            net = connected[0]


def first_difference(walked, listed):
    for position, (found, expected) in enumerate(zip(walked, listed), 1):
        if found != expected:
            return f"flop {position} of {len(listed)} is {found} in the netlist, {expected} in scan_chains.txt"
    if len(walked) < len(listed):
        return f"the netlist ends after flop {len(walked)} of {len(listed)}, before {listed[len(walked)]}"
    if len(walked) > len(listed):
        return f"the netlist has {len(walked) - len(listed)} flops past the {len(listed)} listed, first {walked[len(listed)]}"
    return None


# CHECKS
# Each result is (label, domain, flops, error).
def own_chains(module, chains, label="chain"):
    results = []
    for index in sorted(chains):
        listed = chains[index]["flops"]
        flops, start, error = module.walk(f"scan_out[{index}]")
        if error is None and start != ("port", f"scan_in[{index}]"):
            error = f"the chain starts at {start[0]} {start[1]}, not at scan_in[{index}]"
        if error is None:
            error = first_difference(flops, listed)
        results.append((f"{label} {index}", chains[index]["domain"], len(listed), error))
    return results


def partition_chains(module, instances, per_part):
    results = []
    for part, instance in enumerate(instances):
        for index in range(per_part):
            bit = part * per_part + index
            pin = f"scan_out[{index}]"
            flops, start, error = module.walk(f"scan_out[{bit}]")
            if error is None and start != (instance, pin):
                error = f"scan_out[{bit}] comes from {start[0]} {start[1]}, not from {instance}/{pin}"
            elif error is None and flops:
                error = f"{len(flops)} top flops between {instance}/{pin} and scan_out[{bit}], first {flops[0]}"
            if error is None:
                flops, start, error = module.walk(module.inputs[instance].get(f"scan_in[{index}]", ""))
                if error is None and start != ("port", f"scan_in[{bit}]"):
                    error = f"{instance}/scan_in[{index}] comes from {start[0]} {start[1]}, not from scan_in[{bit}]"
                elif error is None and flops:
                    error = f"{len(flops)} top flops between scan_in[{bit}] and {instance}/scan_in[{index}], first {flops[0]}"
            results.append((f"chain {bit}", f"{instance} chain {index}", None, error))
    return results


def main():
    parser = argparse.ArgumentParser(description="stitched order of every scan chain against scan_chains.txt")
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--partition-netlist", help="the partitions' netlist, for the top")
    args = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise BenchError("FLOW_HOME is not set")
    top = json.loads(read_text(root / "designs" / f"{args.level}.json"))["top"]
    sizes = package_sizes(root / "rtl/common/sarangi_pkg.sv")

    models = [Path(flow_home) / KIT_MODELS / name for name in KIT_FILES]
    models += sorted((root / "sim/cells").glob("*.v")) + sorted((root / "sim/macros").glob("*.v"))
    masters = model_pins(models)
    # The kit models are RVT only; the other flavors have the same pins.
    for name in list(masters):
        if name.endswith("_ASAP7_75t_R"):
            for flavor in ("L", "SL"):
                masters.setdefault(f"{name[:-1]}{flavor}", masters[name])

    netlist = Netlist(args.netlist)
    if top not in netlist.modules:
        raise BenchError(f"{args.netlist} has no module {top}")
    chains = read_chains(Path(args.netlist).parent / "scan_chains.txt", netlist, top)

    results = []
    if args.partition_netlist:
        partition = Netlist(args.partition_netlist)
        if "lane_part" not in partition.modules:
            raise BenchError(f"{args.partition_netlist} has no module lane_part")
        masters["lane_part"] = {name: (direction, width) for direction, name, width in partition.ports("lane_part")}
        partition_file = Path(args.partition_netlist).parent / "scan_chains.txt"
        part_chains = read_chains(partition_file, partition, "lane_part")
        results += own_chains(Module(partition, "lane_part", masters), part_chains, "lane_part chain")
        module = Module(netlist, top, masters)
        instances = sorted(name for name, master in module.masters.items() if master == "lane_part")
        if len(instances) != sizes["PARTS"]:
            raise BenchError(f"{args.netlist} holds {len(instances)} partitions, the package {sizes['PARTS']}")
        results += partition_chains(module, instances, sizes["PART_SCAN_CHAINS"])
        results += own_chains(module, chains)
    else:
        results += own_chains(Module(netlist, top, masters), chains)

    failed = 0
    for label, domain, length, error in results:
        if error is None:
            size = f" {length} flops" if length is not None else ""
            print(f"SCAN ORDER {label} {domain}{size} PASS")
        else:
            failed += 1
            print(f"SCAN ORDER {label} {domain} FAIL: {error}")
    if failed:
        print(f"SCAN ORDER FAIL {failed} of {len(results)} chains")
        return 1
    print(f"SCAN ORDER PASS {len(results)} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BenchError as error:
        print(f"scan chain order: {error}", file=sys.stderr)
        sys.exit(2)
