#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
CELL_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_CELL_PATTERN = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class BenchError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise BenchError(f"cannot read {path}: {error.strerror}")


# PACKAGE
def package_sizes(path):
    text = read_text(path)
    sizes = {}
    for name in ("PARTS", "PART_SCAN_CHAINS", "TOP_CORE_CHAINS", "TOP_FAB_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise BenchError(f"{name} is not a plain number in {path}")
        sizes[name] = int(match.group(1))
    return sizes


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        self.modules = {}
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
            self.modules[match.group(1)] = match.group(2)
        if not self.modules:
            raise BenchError(f"{path} holds no module")

    def ports(self, module):
        ports = []
        for match in re.finditer(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", self.modules[module], re.M
        ):
            direction, msb, lsb, name = match.groups()
            width = int(msb) - int(lsb) + 1 if msb is not None else 1
            if msb is not None and int(lsb) != 0:
                raise BenchError(f"{self.path}: port {name} does not start at bit 0")
            ports.append((direction, name, width))
        return ports

    def instances(self, module):
        found = []
        pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
        for match in pattern.finditer(self.modules[module]):
            master, name = match.groups()
            if master in KEYWORDS:
                continue
            found.append((master, name.lstrip("\\")))
        return found


# CHAIN FILE
def read_chains(path, netlist, module):
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise BenchError(f"{path}:{number}: cannot parse '{line}'")
        index, domain, flop = int(fields[0]), fields[1], fields[2].replace("\\", "")
        chain = chains.setdefault(index, {"domain": domain, "flops": []})
        if chain["domain"] != domain:
            raise BenchError(f"{path}:{number}: chain {index} changes domain to {domain}")
        chain["flops"].append(flop)

    # Every scan flop of the netlist must sit in exactly one chain.
    scan_flops = {name for master, name in netlist.instances(module) if SCAN_CELL_PATTERN.match(master)}
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        raise BenchError(f"{path} lists a flop twice")
    unknown = set(listed) - scan_flops
    if unknown:
        raise BenchError(f"{path} lists {len(unknown)} flops that are no scan flops of {netlist.path}, "
                         f"such as {sorted(unknown)[0]}")
    missing = scan_flops - set(listed)
    if missing:
        raise BenchError(f"{netlist.path} has {len(missing)} scan flops outside {path}, "
                         f"such as {sorted(missing)[0]}")
    return chains


def expect_chains(chains, path, first, domains):
    expected = []
    for domain, count in domains:
        expected += [domain] * count
    found = [chains[index]["domain"] for index in sorted(chains)]
    if sorted(chains) != list(range(first, first + len(expected))) or found != expected:
        raise BenchError(f"{path} has chains {sorted(chains)} in domains {found}; the package gives "
                         f"{len(expected)} chains from {first}: {expected}")


# CELL LIBRARY
# The kit's Verilog exists for RVT only. The flavors differ in timing alone, so
# each LVT or SLVT cell is given a renamed copy of its RVT model.
def write_cells(masters, own_models, flow_home, path):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = read_text(Path(flow_home) / KIT_MODELS / name)
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        # Every kit file repeats the same primitives.
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            if primitives.setdefault(match.group(1), match.group(0)) != match.group(0):
                raise BenchError(f"the kit's files differ on primitive {match.group(1)}")

    lines = ["`timescale 1ns/10ps", ""] + list(primitives.values())
    for master in sorted(masters - own_models):
        base, flavor = CELL_PATTERN.match(master).groups()
        model = modules.get(f"{base}_ASAP7_75t_R")
        if model is None:
            raise BenchError(f"the kit has no model for {master}")
        if flavor != "R":
            model = re.sub(rf"^module\s+{base}_ASAP7_75t_R\b", f"module {master}", model, count=1, flags=re.M)
        lines += ["`celldefine", model, "`endcelldefine", ""]
    Path(path).write_text("\n".join(lines))


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))
    return names


# TESTBENCH
def bench_text(top, ports, clocks, resets, chains, compare, period_ns):
    count = len(chains)
    lengths = [chain["length"] for chain in chains]
    # The stitch feeds each SI and the scan output from a QN, and every scan flop
    # inverts from SI to QN, so a chain of odd length inverts.
    inverted = [chain["length"] % 2 for chain in chains]
    cycles = max(lengths) + compare
    half = period_ns / 2

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  // CHAINS",
        f"  localparam int CHAINS = {count};",
        f"  localparam int COMPARE = {compare};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};",
        "  localparam string NAME [CHAINS] = '{" + ", ".join(f'"{chain["name"]}"' for chain in chains) + "};",
        "",
        "  // PORTS",
    ]
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{name};")

    lines += ["", "  // CLOCKS AND TIES"]
    lines.append("  logic shift_clock = 1'b0;")
    lines.append(f"  always #{half:g} shift_clock = ~shift_clock;")
    for direction, name, width in ports:
        if direction != "input":
            continue
        if name in clocks:
            lines.append(f"  assign {name} = shift_clock;")
        elif name in ("scan_en", "scan_mode"):
            lines.append(f"  assign {name} = 1'b1;")
        elif name in resets:
            lines.append(f"  assign {name} = {resets[name]};")
        elif name != "scan_in":
            lines.append(f"  assign {name} = '0;")

    lines += ["", "  // DESIGN"]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines.append("  );")

    lines += [
        "",
        "  // PATTERN",
        "  // Each chain gets its own xorshift sequence, so that a swap or a short",
        "  // between two chains shows as well as a wrong length.",
        "  bit sent [CHAINS][CYCLES];",
        "",
        "  initial begin",
        "    bit [31:0] state;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state = 32'h9e3779b9 * (chain + 1);",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        sent[chain][cycle] = state[31];",
        "      end",
        "    end",
        "  end",
        "",
        "  // SHIFT AND COMPARE",
        "  // Inputs change on the falling edge. After n rising edges, a chain of",
        "  // length L shows the bit sent before edge n - L on its output.",
        "  int mismatches [CHAINS];",
        "  int first_miss [CHAINS];",
        "  int ones [CHAINS];",
        "  int toggles [CHAINS];",
        "  bit last [CHAINS];",
        "",
        "  initial begin",
        "    int failed;",
        "    bit expected;",
        "    scan_in = '0;",
        "    foreach (first_miss[chain]) first_miss[chain] = -1;",
        "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + COMPARE) begin",
        "          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];",
        "          if (scan_out[chain] !== expected) begin",
        "            if (first_miss[chain] < 0) first_miss[chain] = cycle;",
        "            mismatches[chain]++;",
        "          end",
        "          ones[chain] += expected;",
        "          if (cycle > LENGTH[chain] && expected != last[chain]) toggles[chain]++;",
        "          last[chain] = expected;",
        "        end",
        "        if (cycle < CYCLES) scan_in[chain] = sent[chain][cycle];",
        "      end",
        "      if (cycle < CYCLES) @(negedge shift_clock);",
        "    end",
        "",
        "    // RESULTS",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      // A pattern without both values and both edges proves nothing.",
        "      if (mismatches[chain] == 0 && (ones[chain] == 0 || ones[chain] == COMPARE || toggles[chain] < 2)) begin",
        "        $display(\"SCAN chain %0d %s length %0d pattern too plain: %0d ones, %0d toggles FAIL\",",
        "                 chain, NAME[chain], LENGTH[chain], ones[chain], toggles[chain]);",
        "        failed++;",
        "      end else if (mismatches[chain] == 0) begin",
        "        $display(\"SCAN chain %0d %s length %0d %s %0d bits PASS\", chain, NAME[chain], LENGTH[chain],",
        "                 INVERTED[chain] ? \"inverted\" : \"true\", COMPARE);",
        "      end else begin",
        "        $display(\"SCAN chain %0d %s length %0d %s %0d of %0d bits wrong, first after %0d edges FAIL\",",
        "                 chain, NAME[chain], LENGTH[chain], INVERTED[chain] ? \"inverted\" : \"true\",",
        "                 mismatches[chain], COMPARE, first_miss[chain]);",
        "        failed++;",
        "      end",
        "    end",
        "    if (failed == 0) begin",
        "      $display(\"SCAN SHIFT PASS %0d chains\", CHAINS);",
        "    end else begin",
        "      $display(\"SCAN SHIFT FAIL %0d of %0d chains\", failed, CHAINS);",
        "      $error(\"scan shift failed\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="scan shift testbench for one level")
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--partition-netlist", help="the partitions' netlist, for the top")
    parser.add_argument("--out", required=True, help="folder for the testbench and file list")
    parser.add_argument("--cells", required=True, help="file for the derived cell library")
    parser.add_argument("--compare", type=int, default=1024, help="bits compared on each chain")
    parser.add_argument("--period-ns", type=float, default=10.0)
    args = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise BenchError("FLOW_HOME is not set")

    design = json.loads(read_text(root / "designs" / f"{args.level}.json"))
    sizes = package_sizes(root / "rtl/common/sarangi_pkg.sv")
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        resets[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"

    netlist = Netlist(args.netlist)
    if top not in netlist.modules:
        raise BenchError(f"{args.netlist} has no module {top}")
    chain_file = Path(args.netlist).parent / "scan_chains.txt"
    level_chains = read_chains(chain_file, netlist, top)
    sources = [args.netlist]
    used = {master for master, _ in netlist.instances(top) if CELL_PATTERN.match(master)}

    # CHAIN TABLE
    chains = []
    if args.partition_netlist is None:
        if top != "lane_part":
            raise BenchError(f"{top} needs --partition-netlist")
        expect_chains(level_chains, chain_file, 0, [(clocks[0], sizes["PART_SCAN_CHAINS"])])
    else:
        partition = Netlist(args.partition_netlist)
        if "lane_part" not in partition.modules:
            raise BenchError(f"{args.partition_netlist} has no module lane_part")
        partition_file = Path(args.partition_netlist).parent / "scan_chains.txt"
        partition_chains = read_chains(partition_file, partition, "lane_part")
        partition_clock = json.loads(read_text(root / "designs/lane_part.json"))["clocks"][0]["port"]
        expect_chains(partition_chains, partition_file, 0, [(partition_clock, sizes["PART_SCAN_CHAINS"])])
        instances = [name for master, name in netlist.instances(top) if master == "lane_part"]
        if len(instances) != sizes["PARTS"]:
            raise BenchError(f"{args.netlist} holds {len(instances)} partitions, the package {sizes['PARTS']}")
        for part in range(sizes["PARTS"]):
            for index in sorted(partition_chains):
                chains.append({"name": f"partition {part} chain {index}", "length": len(partition_chains[index]["flops"])})
        expect_chains(level_chains, chain_file, sizes["PARTS"] * sizes["PART_SCAN_CHAINS"],
                      [("core_clk", sizes["TOP_CORE_CHAINS"]), ("fab_clk", sizes["TOP_FAB_CHAINS"])])
        sources.append(args.partition_netlist)
        used |= {master for master, _ in partition.instances("lane_part") if CELL_PATTERN.match(master)}
    for index in sorted(level_chains):
        chain = level_chains[index]
        chains.append({"name": chain["domain"], "length": len(chain["flops"])})

    # PORTS
    ports = netlist.ports(top)
    widths = {name: width for _, name, width in ports}
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in widths:
            raise BenchError(f"{args.netlist}: {top} has no port {name}")
    for name in ("scan_in", "scan_out"):
        if widths[name] != len(chains):
            raise BenchError(f"{top} has {widths[name]} bits of {name} for {len(chains)} chains")
    for name in clocks + list(resets):
        if name not in widths:
            raise BenchError(f"{args.netlist}: {top} has no port {name}")

    # FILES
    own_models = sorted(str(path) for path in (root / "sim/cells").glob("*.v"))
    macro_models = sorted(str(path) for path in (root / "sim/macros").glob("*.v"))
    write_cells(used, module_names(own_models), flow_home, args.cells)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(
        bench_text(top, ports, clocks, resets, chains, args.compare, args.period_ns))
    files = [str(Path(args.cells).resolve())] + own_models + macro_models
    files += [str(Path(source).resolve()) for source in sources] + [str((out / "scan_shift_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(len(chains))


if __name__ == "__main__":
    try:
        main()
    except BenchError as error:
        print(f"scan shift bench: {error}", file=sys.stderr)
        sys.exit(1)
