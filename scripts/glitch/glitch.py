#!/usr/bin/env python3
import argparse
import gzip
import math
import multiprocessing
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# The networks are small, so one thread each is faster than a pool.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
import numpy as np  # noqa: E402

PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
CLASSES = ("clock", "scan_enable", "reset", "crossing", "data")
STRICT = {"clock", "scan_enable", "reset", "crossing"}
LEVELS = ("partition", "top", "boundary")
STATES = ("low", "high")
REPEATERS = ("BUF", "HB", "INV")
TIE_CELLS = {"TIELO": "low", "TIEHI": "high"}
# The refined bound is raised by 1%, several times the largest shortfall
# seen against a grid four times finer and against the exact response to
# plain ramps.
STEPS_PER_TRANSITION = 32
STEP_GROWTH = 0.015
GRID_MARGIN = 0.01


class ReadError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


# SPEF
class Net:
    __slots__ = ("name", "pins", "ports", "caps", "res", "total")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.pins = []    # (instance, pin, direction, cell)
        self.ports = []   # (port, direction)
        self.caps = defaultdict(float)
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.nets = {}
        self.couplings = []
        self.pin_net = {}
        self.port_net = {}
        self.driver_of = {}
        self.read()

    def read(self):
        names = {}
        section = None
        net = None
        time_unit = cap_unit = res_unit = None
        opener = gzip.open if str(self.path).endswith(".gz") else open
        with opener(self.path, "rt") as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or line.startswith("//"):
                    continue
                head = fields[0]
                if section == "map" and head.startswith("*") and head[1:].isdigit():
                    names[head] = clean(fields[1])
                    continue
                if section == "ports" and not head.startswith("*"):
                    continue
                if head == "*NAME_MAP":
                    section = "map"
                elif head == "*PORTS":
                    section = "ports"
                elif head == "*D_NET":
                    net = Net(self.resolve(fields[1], names), float(fields[2]))
                    self.nets[net.name] = net
                    section = None
                elif head == "*CONN":
                    section = "conn"
                elif head == "*CAP":
                    section = "cap"
                elif head == "*RES":
                    section = "res"
                elif head == "*END":
                    net = None
                    section = None
                elif head == "*T_UNIT":
                    time_unit = fields[1:]
                elif head == "*C_UNIT":
                    cap_unit = fields[1:]
                elif head == "*R_UNIT":
                    res_unit = fields[1:]
                elif section == "conn" and head in ("*P", "*I"):
                    node = self.node(fields[1], names)
                    if head == "*P":
                        net.ports.append((node, fields[2]))
                        self.port_net[node] = net.name
                    else:
                        instance, pin = node.rsplit(":", 1)
                        cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                        net.pins.append((instance, pin, fields[2], cell))
                        self.pin_net[node] = net.name
                elif section == "cap" and len(fields) == 3 and net is not None:
                    net.caps[self.node(fields[1], names)] += float(fields[2])
                elif section == "cap" and len(fields) == 4 and net is not None:
                    value = float(fields[3])
                    if value > 0:
                        self.couplings.append((self.node(fields[1], names), self.node(fields[2], names), value))
                elif section == "res" and len(fields) == 4 and net is not None:
                    net.res.append((self.node(fields[1], names), self.node(fields[2], names), float(fields[3])))
                elif head.startswith("*") and section not in ("conn", "cap", "res"):
                    continue
                else:
                    raise ReadError(f"{self.path}:{number}: unread line: {line.strip()}")
        if cap_unit != ["1", "PF"] or res_unit != ["1", "OHM"]:
            raise ReadError(f"{self.path}: units C {cap_unit} R {res_unit}, expected 1 PF and 1 OHM")

    @staticmethod
    def resolve(token, names):
        if token.startswith("*"):
            if token not in names:
                raise ReadError(f"name {token} is not in the name map")
            return names[token]
        return clean(token)

    def node(self, token, names):
        if ":" in token:
            prefix, suffix = token.rsplit(":", 1)
            return f"{self.resolve(prefix, names)}:{suffix}"
        return self.resolve(token, names)

    def owner(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        if node in self.port_net:
            return self.port_net[node]
        if ":" in node:
            prefix, suffix = node.rsplit(":", 1)
            if suffix.isdigit() and prefix in self.nets:
                return prefix
        raise ReadError(f"{self.path}: node {node} belongs to no net")


# LIBERTY
def liberty_groups(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"\\\s*\n", " ", text)


def read_liberty(path, wanted):
    """Holding resistance in ohm of each wanted cell's output pins, by victim state."""
    text = liberty_groups(path)
    units = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.I)
    if not units or not load:
        raise ReadError(f"{path}: no time or capacitance unit")
    scale = (1e-12 if units.group(1) == "ps" else 1e-9) / (1e-15 if load.group(1).lower() == "ff" else 1e-12)
    lower = re.search(r"slew_lower_threshold_pct_rise\s*:\s*([\d.]+)", text)
    upper = re.search(r"slew_upper_threshold_pct_rise\s*:\s*([\d.]+)", text)
    if not lower or not upper:
        raise ReadError(f"{path}: no slew thresholds")
    slew_log = math.log((1 - float(lower.group(1)) / 100) / (1 - float(upper.group(1)) / 100))
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", match.group(2))
        templates[match.group(1)] = {int(index): name for index, name in variables}
    result = {}
    starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    for position, cell_match in enumerate(starts):
        cell = cell_match.group(1)
        if cell not in wanted:
            continue
        end = starts[position + 1].start() if position + 1 < len(starts) else len(text)
        body = text[cell_match.end(): end]
        pins = {}
        for pin_match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            start = pin_match.end()
            stop = re.compile(r"\n\s*(pin|bus)\s*\(").search(body, start)
            pin_body = body[start: stop.start() if stop else len(body)]
            if not re.search(r"direction\s*:\s*output", pin_body):
                continue
            states = {"low": 0.0, "high": 0.0}
            for table in re.finditer(r"(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", pin_body, re.S):
                kind, template, content = table.groups()
                variables = templates.get(template)
                if variables is None:
                    raise ReadError(f"{path}: {cell} uses unknown template {template}")
                indices = {int(i): [float(v) for v in values.replace('"', "").split(",")]
                           for i, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", content)}
                if set(indices) != set(variables):
                    raise ReadError(f"{path}: {cell} {kind} table without its own indices")
                values = [float(v) for v in re.sub(r"[\"\s]", "", re.search(r"values\s*\((.*?)\)", content, re.S).group(1)).split(",")]
                load_index = [i for i, name in variables.items() if name == "total_output_net_capacitance"]
                if not load_index:
                    continue
                loads = indices[load_index[0]]
                if len(variables) == 1:
                    row = values
                else:
                    other = [i for i in variables if i != load_index[0]][0]
                    width = len(indices[2])
                    # The smallest input transition is the first entry of its index.
                    if load_index[0] == 2:
                        row = values[:width]
                    else:
                        row = values[0::width]
                slopes = [(row[i + 1] - row[i]) / (loads[i + 1] - loads[i]) for i in range(len(loads) - 1)]
                factor = math.log(2) if kind.startswith("cell") else slew_log
                ohm = max(slopes) * scale / factor
                state = "high" if "rise" in kind else "low"
                states[state] = max(states[state], ohm)
            if states["low"] > 0 and states["high"] > 0:
                pins[pin_match.group(2)] = states
        result[cell] = pins
    return result


# DEF SHAPES
def def_wires(path, wanted=None):
    """Routed length in um per layer of the wanted nets (all if None), and the die's units."""
    lengths = defaultdict(lambda: defaultdict(float))
    segments = defaultdict(list)
    units = 1000.0
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "-":
                    name = clean(fields[1])
                    continue
                if wanted is not None and name not in wanted:
                    continue
                if fields[0] in ("+", "NEW") and len(fields) > 2:
                    if fields[0] == "+" and fields[1] not in ("ROUTED", "FIXED", "COVER"):
                        continue
                    layer = fields[2] if fields[0] == "+" else fields[1]
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
                    previous = None
                    for x, y in points:
                        x = previous[0] if x == "*" else float(x)
                        y = previous[1] if y == "*" else float(y)
                        if previous is not None:
                            lengths[name][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                            segments[name].append((layer, previous, (x, y)))
                        previous = (x, y)
    return lengths, segments, units


def def_components(path, cell):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+" + re.escape(cell) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", text):
        found[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    units = float(re.search(r"UNITS DISTANCE MICRONS (\S+)", text).group(1))
    return found, units


def die_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                return x1 - x0, y1 - y0
    raise ReadError(f"{path} has no DIEAREA")


# ANALYSIS
class Check:
    def __init__(self, args, corner, part, top):
        self.args = args
        self.corner = corner
        thresholds = tomllib.loads(Path(args.thresholds).read_text())
        self.thresholds = thresholds
        values = thresholds["corner"][corner]
        self.vdd = values["vdd"]
        self.limits = {
            ("low", False): values["standard_up"], ("high", False): values["standard_down"],
            ("low", True): values["strict_up"], ("high", True): values["strict_down"]}
        self.simulated = values["holding"]
        self.part = part
        self.top = top

    # INPUTS
    def read(self):
        args = self.args
        sdc = Path(args.sdc).read_text()
        match = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]", sdc)
        if not match:
            raise ReadError(f"{args.sdc} sets no driving cell on the inputs")
        self.input_driver = (match.group(1), match.group(2))
        self.crossing_roots = []
        for entry in tomllib.loads(Path(args.crossings).read_text()).get("crossing", []):
            if entry.get("scheme") in ("synchroniser", "qualified"):
                self.crossing_roots += entry["from"]
        if not self.crossing_roots:
            raise ReadError(f"{args.crossings} lists no crossing")
        self.read_slews()

    def read_slews(self):
        self.slew = {}
        self.constant = {}
        self.clock_nets = set()
        for mode in ("func", "shift"):
            path = Path(self.args.slews) / f"slews_{mode}_{self.corner}.txt"
            if not path.exists():
                raise ReadError(f"missing {path}")
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.split()
                    if not fields or fields[0].startswith("#"):
                        continue
                    if fields[0] == "clock" and len(fields) == 2:
                        self.clock_nets.add(fields[1])
                        continue
                    if fields[0] not in ("pin", "port") or len(fields) != 6:
                        raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
                    name = fields[1]
                    constant = fields[5] == "1"
                    self.constant[name] = self.constant.get(name, True) and constant
                    if not constant:
                        value = min(float(fields[3]), float(fields[4])) * 1e-12
                        if value <= 0:
                            raise ReadError(f"{path}:{number}: driver {name} switches with no transition")
                        self.slew[name] = min(self.slew.get(name, value), value)

    # NETS OF THE DESIGN
    def build(self):
        part_ports = {}
        for name, net in self.part.nets.items():
            for port, _ in net.ports:
                part_ports[port] = name
        self.nets = []
        self.segment_net = {}
        for name, net in self.part.nets.items():
            if not net.ports:
                self.add_net("partition", name, [("P", name)])
        joined = set()
        self.unread_pins = 0
        for name, net in self.top.nets.items():
            segments = [("T", name)]
            for instance, pin, _, _ in net.pins:
                if instance in PARTITIONS:
                    # A partition input that nothing inside reads has no net there.
                    if pin not in part_ports:
                        self.unread_pins += 1
                        continue
                    segments.append((instance, part_ports[pin]))
                    joined.add((instance, part_ports[pin]))
            self.add_net("boundary" if len(segments) > 1 else "top", name, segments)
        # Partition ports that the top leaves unconnected stand alone.
        for instance in PARTITIONS:
            for port, name in part_ports.items():
                if (instance, name) not in joined:
                    self.add_net("boundary", f"{instance}/{name}", [(instance, name)])
        for net in self.nets:
            net["drivers"] = self.drivers(net)

    def add_net(self, level, name, segments):
        index = len(self.nets)
        self.nets.append({"level": level, "name": name, "segments": segments, "class": "data"})
        for segment in segments:
            self.segment_net[segment] = index
            if segment[0] == "P":
                for instance in PARTITIONS:
                    self.segment_net[(instance, segment[1])] = index

    def spef(self, scope):
        return self.top if scope == "T" else self.part

    @staticmethod
    def flat(scope, name, instance=None):
        if scope == "P":
            return f"{instance or 'u_part*'}/{name}"
        return name if scope == "T" else f"{scope}/{name}"

    def drivers(self, net):
        """(scope, local name, cell, pin, node key) of each driver of an electrical net."""
        found = []
        for scope, name in net["segments"]:
            spef_net = self.spef(scope).nets[name]
            for instance, pin, direction, cell in spef_net.pins:
                if direction == "O" and instance not in PARTITIONS:
                    found.append((scope, f"{instance}/{pin}", cell, pin, (scope, f"{instance}:{pin}")))
            if scope == "T":
                for port, direction in spef_net.ports:
                    if direction == "I":
                        found.append((scope, port, self.input_driver[0], self.input_driver[1], ("T", port)))
        return found

    # CLASSES
    def classify(self):
        members = defaultdict(set)
        for index, net in enumerate(self.nets):
            for scope, name in net["segments"]:
                flat = f"u_part0/{name}" if scope == "P" else self.flat(scope, name)
                if flat in self.clock_nets:
                    members["clock"].add(index)

        def outputs_of(spef):
            outputs = defaultdict(list)
            for name, net in spef.nets.items():
                for instance, _, direction, _ in net.pins:
                    if direction == "O":
                        outputs[instance].append(name)
            return outputs

        outputs = {"T": outputs_of(self.top), "P": outputs_of(self.part)}

        # Nets of the repeater trees that start at the roots.
        def tree(scope, roots):
            spef = self.spef(scope)
            found = set()
            todo = list(roots)
            while todo:
                name = todo.pop()
                if name in found:
                    continue
                found.add(name)
                for instance, _, direction, cell in spef.nets[name].pins:
                    if direction == "I" and cell and cell.startswith(REPEATERS):
                        todo += outputs[scope][instance]
            return found

        def driven_by(spef, test):
            return [name for name, net in spef.nets.items()
                    if any(direction == "O" and test(instance) for instance, _, direction, _ in net.pins)]

        def port(spef, name):
            if name not in spef.port_net:
                raise ReadError(f"{spef.path} has no port {name}")
            return spef.port_net[name]

        scan_top = tree("T", [port(self.top, "scan_en")])
        scan_part = tree("P", [port(self.part, "scan_en")])
        reset_top = tree("T", [port(self.top, "core_rst_n"), port(self.top, "fab_rst_n")] +
                         driven_by(self.top, lambda instance: "rst_n" in instance or "reset.stages" in instance))
        reset_part = tree("P", [port(self.part, "rst_n")] + driven_by(self.part, lambda instance: "rst_n" in instance))

        # First synchronizer stages' D inputs, and the crossings' source registers.
        roots = [name for name, net in self.top.nets.items()
                 if any(direction == "I" and pin == "D" and re.search(r"_sync\.meta\$", instance)
                        for instance, pin, direction, _ in net.pins)]
        synchronizers = len(roots)
        roots += driven_by(self.top, lambda instance: any(
            instance.startswith(root + "$") or instance.startswith(root + "[") for root in self.crossing_roots))
        if not synchronizers or len(roots) == synchronizers:
            raise ReadError("the crossings' synchronizers or source registers are not in the top's parasitics")
        crossing_top = tree("T", roots)

        for kind, top_names, part_names in (("scan_enable", scan_top, scan_part), ("reset", reset_top, reset_part),
                                            ("crossing", crossing_top, set())):
            for name in top_names:
                members[kind].add(self.segment_net[("T", name)])
            for name in part_names:
                for instance in PARTITIONS:
                    members[kind].add(self.segment_net[(instance, name)])
        for kind in reversed(CLASSES[:-1]):
            for index in members[kind]:
                self.nets[index]["class"] = kind

    # COUPLINGS
    def couplings(self):
        self.coupling = {"T": defaultdict(list), "P": defaultdict(list)}
        self.same_net = {}
        for scope, spef in (("T", self.top), ("P", self.part)):
            same = [0, 0.0, 0.0, set()]
            for a, b, value in spef.couplings:
                owner_a, owner_b = spef.owner(a), spef.owner(b)
                same[2] += value
                if owner_a == owner_b:
                    same[0] += 1
                    same[1] += value
                    same[3].add(owner_a)
                    continue
                self.coupling[scope][owner_a].append((a, owner_b, value, b))
                self.coupling[scope][owner_b].append((b, owner_a, value, a))
            self.same_net[scope] = same

    def aggressor_slew(self, level, name, instances):
        best = None
        for instance in instances:
            net = self.nets[self.segment_net[("T", name) if level == "T" else (instance, name)]]
            for scope, local, _, _, _ in net["drivers"]:
                flat = self.flat(scope, local, instance)
                if flat in self.slew:
                    best = self.slew[flat] if best is None else min(best, self.slew[flat])
                elif not self.constant.get(flat):
                    raise ReadError(f"aggressor driver {flat} has no transition in the timer's table")
        return best

    # HOLDING RESISTANCE
    def read_resistances(self):
        wanted = {cell for net in self.nets for _, _, cell, _, _ in net["drivers"] if cell}
        wanted |= set(self.thresholds["receiver_cells"])
        directory = Path(self.args.liberty_dir)
        libraries = [path for path in sorted(directory.glob(f"asap7sc7p5t_*_{self.corner}_nldm_2*.lib*"))
                     if re.search(r"_(RVT|LVT|SLVT)_", path.name) and "250407" not in path.name]
        libraries += [directory / f"{name}.lib" for name in MACROS]
        self.resistance = {}
        for path in libraries:
            if not path.exists():
                raise ReadError(f"missing {path}")
            self.resistance.update(read_liberty(path, wanted))

        # The Liberty slope must not fall below the receiver's simulated
        # holding resistance at the threshold, or every cell is scaled up.
        self.calibration = 1.0
        self.calibration_rows = []
        for cell in self.thresholds["receiver_cells"]:
            for state in STATES:
                liberty = self.resistance[cell]["Y"][state]
                simulated = self.simulated[cell][state]
                self.calibration_rows.append((cell, state, liberty, simulated))
                self.calibration = max(self.calibration, simulated / liberty)

    def holding(self, cell, pin, state):
        prefix = cell.split("x")[0]
        if prefix in TIE_CELLS:
            if TIE_CELLS[prefix] != state:
                return None
            if cell not in self.simulated:
                raise ReadError(f"tie cell {cell} has no simulated holding resistance")
            return self.simulated[cell][state]
        pins = self.resistance.get(cell, {})
        values = pins.get(pin) or pins.get(pin.split("[")[0])
        if values is None:
            raise ReadError(f"driver {cell}/{pin} has no resistance in the Liberty files")
        return values[state] * self.calibration

    # NETWORKS
    def aliases(self, net):
        """Partition port nodes of a net that also has a top segment, named as the top's pin node."""
        segments = net["segments"]
        alias = {}
        if any(scope == "T" for scope, _ in segments):
            for scope, name in segments:
                if scope in PARTITIONS:
                    for port, _ in self.part.nets[name].ports:
                        alias[(scope, port)] = ("T", f"{scope}:{port}")
        return alias

    def wire(self, net):
        """Nodes, ground capacitance, resistors and receivers of one net, without its couplings."""
        index = {}

        def node(key):
            if key not in index:
                index[key] = len(index)
            return index[key]

        alias = self.aliases(net)
        ground = defaultdict(float)
        resistors = []
        receivers = []
        for scope, name in net["segments"]:
            spef_net = self.spef(scope).nets[name]
            for spef_node, value in spef_net.caps.items():
                ground[node(alias.get((scope, spef_node), (scope, spef_node)))] += value * 1e-12
            for a, b, value in spef_net.res:
                resistors.append((node(alias.get((scope, a), (scope, a))), node(alias.get((scope, b), (scope, b))), value))
            for instance, pin, direction, cell in spef_net.pins:
                if direction == "I" and instance not in PARTITIONS:
                    spef_node = f"{instance}:{pin}"
                    receivers.append((node(alias.get((scope, spef_node), (scope, spef_node))),
                                      self.flat(scope, f"{instance}/{pin}", "u_part0"), cell))
            if scope == "T":
                for port, direction in spef_net.ports:
                    if direction == "O":
                        receivers.append((node(("T", port)), port, "port"))
        return index, node, alias, ground, resistors, receivers

    def network(self, net):
        index, node, alias, ground, resistors, receivers = self.wire(net)
        injections = []
        for scope, name in net["segments"]:
            level = "T" if scope == "T" else "P"
            instances = list(PARTITIONS) if scope == "P" else [scope]
            for victim_node, aggressor, value, aggressor_node in self.coupling[level].get(name, []):
                target = node(alias.get((scope, victim_node), (scope, victim_node)))
                ground[target] += value * 1e-12
                slew = self.aggressor_slew(level, aggressor, instances)
                if slew is not None:
                    label = aggressor if scope == "T" else self.flat("P" if scope == "P" else scope, aggressor)
                    sources = self.aggressor_sources(level, aggressor, aggressor_node, instances)
                    injections.append((target, label, value * 1e-12, slew, sources))
        return index, ground, resistors, injections, receivers

    def aggressor_sources(self, level, name, spef_node, instances):
        """(instance, net, node key, transition) of the coupling node on the aggressor's net in each instance."""
        found = []
        for instance in instances:
            number = self.segment_net[("T", name) if level == "T" else (instance, name)]
            net = self.nets[number]
            scope = "T" if level == "T" else ("P" if ("P", name) in net["segments"] else instance)
            key = self.aliases(net).get((scope, spef_node), (scope, spef_node))
            slew = None
            for driver_scope, local, _, _, _ in net["drivers"]:
                flat = self.flat(driver_scope, local, instance)
                if flat in self.slew:
                    slew = self.slew[flat] if slew is None else min(slew, self.slew[flat])
            if slew is not None:
                found.append((instance, number, key, slew))
        return tuple(found)

    # BOUNDS
    @staticmethod
    def devgan(size, resistors, driver, holding, injection):
        """Steady state of every node: path resistance times downstream current."""
        neighbours = defaultdict(list)
        for a, b, value in resistors:
            neighbours[a].append((b, value))
            neighbours[b].append((a, value))
        parent = {driver: (None, holding)}
        order = [driver]
        for current in order:
            for other, value in neighbours[current]:
                if other not in parent:
                    parent[other] = (current, value)
                    order.append(other)
        if len(order) != size:
            raise ReadError("nodes that no resistor joins to the driver")
        if len(resistors) != size - 1:
            return np.linalg.solve(Check.conductance(size, resistors, driver, holding), injection)
        downstream = injection.copy()
        for current in reversed(order):
            up = parent[current][0]
            if up is not None:
                downstream[up] += downstream[current]
        voltage = np.zeros(size)
        for current in order:
            up, value = parent[current]
            voltage[current] = (voltage[up] if up is not None else 0.0) + value * downstream[current]
        return voltage

    @staticmethod
    def conductance(size, resistors, driver, holding):
        matrix = np.zeros((size, size))
        for a, b, value in resistors:
            g = 1.0 / max(value, 1e-3)
            matrix[a, a] += g
            matrix[b, b] += g
            matrix[a, b] -= g
            matrix[b, a] -= g
        matrix[driver, driver] += 1.0 / holding
        return matrix

    def victim_modes(self, size, resistors, driver, holding, ground, receiver_nodes):
        """Modes of the victim held by its driver, the modal input of a current at each node, and each receiver's view of the modes."""
        capacitance = np.array([ground.get(node, 0.0) for node in range(size)])
        conductance = self.conductance(size, resistors, driver, holding)
        # Nodes without capacitance are eliminated exactly (Kron reduction);
        # they carry no injected current, since every coupling is capacitance.
        kept = np.flatnonzero(capacitance > 0)
        zero = np.flatnonzero(capacitance <= 0)
        mapping = np.zeros((size, len(kept)))
        mapping[kept, np.arange(len(kept))] = 1.0
        if len(zero):
            solved = -np.linalg.solve(conductance[np.ix_(zero, zero)], conductance[np.ix_(zero, kept)])
            mapping[zero, :] = solved
            conductance = conductance[np.ix_(kept, kept)] + conductance[np.ix_(kept, zero)] @ solved
        else:
            conductance = conductance[np.ix_(kept, kept)]
        scale = 1.0 / np.sqrt(capacitance[kept])
        values, vectors = np.linalg.eigh(conductance * scale[:, None] * scale[None, :])
        if values.min() <= 0:
            raise ReadError("a network that is not positive definite")
        inputs = scale[:, None] * vectors
        position = np.full(size, -1)
        position[kept] = np.arange(len(kept))
        return values, inputs, position, mapping[receiver_nodes, :] @ inputs

    def ramp_bounds(self, victim, injections):
        """Peak at each receiver with every coupling node of an aggressor ramping at its driver's transition.

        Returns the sum over coupling nodes of each node's own peak, which
        bounds any delay of one node against another, the sum over aggressors
        of each one's peak with its nodes in step, and the contributions."""
        values, inputs, position, at_receivers = victim
        names = list(dict.fromkeys(label for _, label, _, _, _ in injections))
        rows = position[[target for target, _, _, _, _ in injections]]
        if (rows < 0).any():
            raise ReadError("a coupling node without capacitance")
        slews = np.array([slew for _, _, _, slew, _ in injections])
        amplitude = np.array([farad * self.vdd / slew for _, _, farad, slew, _ in injections])
        member = np.zeros((len(names), len(injections)))
        member[[names.index(label) for _, label, _, _, _ in injections], np.arange(len(injections))] = 1.0
        modes = amplitude[:, None] * inputs[rows] / values[None, :]
        plateau = modes * (1.0 - np.exp(-np.outer(slews, values)))

        # While its ramp lasts a response only rises, so each peak lies at the
        # ramp's end or after it, when far nodes may still be charging. The
        # time steps grow by under 5%, which misses a smooth peak by less
        # than 0.1%.
        after = np.concatenate(([0.0], np.geomspace(slews.min() * 1e-3, 10.0 / values.min(), 250)))
        decay = np.exp(-np.outer(values, after))
        count = len(at_receivers)
        nodes = np.zeros(count)
        single = np.zeros((len(names), count))
        width = max(1, int(4e6 // (len(injections) * len(after))))
        for first in range(0, count, width):
            part = slice(first, first + width)
            series = (plateau[:, None, :] * at_receivers[None, part, :]).reshape(-1, len(values)) @ decay
            series = series.reshape(len(injections), -1, len(after))
            nodes[part] = series.max(axis=2).sum(axis=0)
            single[:, part] = (member @ series.reshape(len(injections), -1)).reshape(len(names), -1, len(after)).max(axis=2)
        peaks = single.sum(axis=0)
        farads = member @ np.array([farad for _, _, farad, _, _ in injections])
        own_slew = {label: slew for _, label, _, slew, _ in injections}
        contributions = [(name, float(single[index].max()), float(farads[index]), own_slew[name])
                         for index, name in enumerate(names)]

        # Every aggressor starting at once, on one time axis.
        grouped = member @ modes
        slews = np.array([own_slew[name] for name in names])
        times = np.unique(np.concatenate([slews, slews.max() + after, np.geomspace(slews.min() * 1e-2, slews.max(), 100)]))
        aligned = np.zeros((count, len(times)))
        chunk = max(1, int(2e7 // (len(values) * len(times))))
        for first in range(0, len(names), chunk):
            part = slice(first, first + chunk)
            ramp = np.minimum(times[None, :], slews[part, None])
            tail = np.maximum(times[None, :] - slews[part, None], 0.0)
            shape = (1.0 - np.exp(-values[None, :, None] * ramp[:, None, :])) * np.exp(-values[None, :, None] * tail[:, None, :])
            aligned += np.einsum("rm,am,amt->rt", at_receivers, grouped[part], shape, optimize=True)
        return nodes, peaks, contributions, aligned.max(axis=1)

    # AGGRESSOR WAVEFORMS
    # The refined bound holds under the ramp bound's model: a linear victim
    # driver at or above its secant holding resistance, a quiet victim, and
    # aggressor driver pins never faster than a full-swing ramp of the
    # timer's fastest transition. An aggressor node's voltage is that ramp
    # filtered by a non-negative impulse response of unit area, so its slope
    # lies between zero and VDD over the transition. The victim's transfer
    # impedances are non-negative too, so the result never exceeds Devgan's
    # bound or the ramp bound summed by coupling node, the screens before it.
    # The ramp bound summed by aggressor is no screen, because two nodes of
    # one aggressor that their own waveforms delay differently can peak
    # together at a receiver.
    def aggressor_modes(self, number):
        """Modes of an aggressor net driven at its driver pin by a voltage source, with the node weights of its waveform.

        Its couplings to other nets, the victim's included, are left out of
        its load. That raises every one of its rates and every node's voltage
        at every time above those with any share of them grounded, so it is
        the fastest waveform that the model allows, though a faster node is
        not by itself a larger victim peak."""
        if number in self.aggressor_cache:
            return self.aggressor_cache[number]
        net = self.nets[number]
        if len(net["drivers"]) != 1:
            raise ReadError(f"aggressor {net['name']} has {len(net['drivers'])} drivers")
        index, _, _, ground, resistors, _ = self.wire(net)
        key = net["drivers"][0][4]
        if key not in index:
            raise ReadError(f"driver of aggressor {net['name']} is not in its parasitics")
        size = len(index)
        driver = index[key]
        capacitance = np.array([ground.get(node, 0.0) for node in range(size)])
        capacitance[driver] = 0.0
        conductance = self.conductance(size, resistors, driver, math.inf)
        kept = np.flatnonzero(capacitance > 0)
        zero = np.array([node for node in np.flatnonzero(capacitance <= 0) if node != driver], dtype=int)
        ends = np.concatenate(([driver], kept))
        weights = np.zeros((size, len(kept)))
        values = np.zeros(0)
        try:
            if len(zero):
                solved = -np.linalg.solve(conductance[np.ix_(zero, zero)], conductance[np.ix_(zero, ends)])
                reduced = conductance[np.ix_(ends, ends)] + conductance[np.ix_(ends, zero)] @ solved
            else:
                reduced = conductance[np.ix_(ends, ends)]
            if len(kept):
                scale = 1.0 / np.sqrt(capacitance[kept])
                values, vectors = np.linalg.eigh(reduced[1:, 1:] * scale[:, None] * scale[None, :])
                if values.min() <= 0:
                    raise ReadError(f"aggressor {net['name']} has nodes that no resistor joins to its driver")
                weights[kept] = (scale[:, None] * vectors) * (vectors.T @ np.sqrt(capacitance[kept]))[None, :]
                if len(zero):
                    weights[zero] = solved[:, 1:] @ weights[kept]
        except np.linalg.LinAlgError:
            raise ReadError(f"aggressor {net['name']} has nodes that no resistor joins to its driver")
        self.cached_size += weights.size
        if self.cached_size > 3e7:
            self.aggressor_cache.clear()
            self.cached_size = weights.size
        self.aggressor_cache[number] = (index, values, weights)
        return self.aggressor_cache[number]

    def aggressor_voltage(self, number, keys, slew, times):
        """Voltage at the given nodes of an aggressor net whose driver pin ramps from 0 to VDD in slew."""
        index, values, weights = self.aggressor_modes(number)
        nodes = []
        for key in keys:
            if key not in index:
                raise ReadError(f"coupling node {key[1]} is not on aggressor {self.nets[number]['name']}")
            nodes.append(index[key])
        ramp = np.minimum(times, slew)
        shape = ((-np.expm1(-np.outer(values, ramp))) / values[:, None]) * np.exp(-np.outer(values, np.maximum(times - slew, 0.0)))
        return self.vdd / slew * (ramp[None, :] - weights[nodes] @ shape)

    def refined(self, victim, injections):
        """Peak at each receiver, summed over aggressors, of the victim's response to each aggressor's own node waveforms."""
        values, inputs, position, at_receivers = victim

        # A partition victim stands for its four instances. An aggressor that
        # is one net in all of them switches at its fastest driver, and one
        # that is a different net in each (a boundary net) is taken in each
        # instance, with its largest peak.
        variants = []
        per_label = defaultdict(lambda: defaultdict(list))
        for target, label, farad, _, group in injections:
            for instance, number, key, slew in group:
                per_label[label][instance].append((position[target], farad, (number, key, slew)))
        for label, per_instance in per_label.items():
            shapes = {tuple((row, farad, number, key) for row, farad, (number, key, _) in entries)
                      for entries in per_instance.values()}
            if len(shapes) == 1:
                slew = min(source[2] for entries in per_instance.values() for _, _, source in entries)
                entries = next(iter(per_instance.values()))
                variants.append((label, [(row, farad, (number, key, slew)) for row, farad, (number, key, _) in entries]))
            else:
                variants += [(label, entries) for entries in per_instance.values()]
        sources = {source for _, entries in variants for _, _, source in entries}
        slews = [slew for _, _, slew in sources]
        slowest = [self.aggressor_modes(number)[1] for number, _, _ in sources]
        rates = [rate.min() for rate in slowest if len(rate)]

        # TIME GRID
        # Uniform steps while the driver pins ramp, then steps that grow
        # until every coupling node is within about 1e-4 of its final value.
        # The currents are charge per step from the exact node voltages, so
        # no charge is lost however coarse a step.
        fast, slow = min(slews), max(slews)
        settle = slow + (9.3 / min(rates) if rates else 0.0)
        times = list(np.linspace(0.0, slow, int(math.ceil(STEPS_PER_TRANSITION * slow / fast)) + 1))
        while times[-1] < settle:
            times.append(times[-1] + max(fast / STEPS_PER_TRANSITION, STEP_GROWTH * times[-1]))
        times = np.array(times)
        steps = np.diff(times)

        # Charge per step into each coupling node
        swing = {}
        by_net = defaultdict(list)
        for source in sources:
            by_net[(source[0], source[2])].append(source[1])
        for (number, slew), keys in by_net.items():
            voltage = self.aggressor_voltage(number, keys, slew, times)
            for key, row in zip(keys, voltage):
                if self.vdd - row[-1] > 1e-3 * self.vdd:
                    raise ReadError(f"aggressor {self.nets[number]['name']} not settled at the end of the time grid")
                swing[(number, key, slew)] = np.maximum(np.diff(row), 0.0)
        decay = np.exp(-np.outer(steps, values))
        gain = -np.expm1(-np.outer(steps, values)) / values[None, :]
        after = np.geomspace(fast * 1e-3, 10.0 / values.min(), 250)
        tail = np.exp(-np.outer(values, after))
        single = np.zeros((len(variants), len(at_receivers)))
        width = max(1, int(2e7 // (len(values) * len(steps))))
        for first in range(0, len(variants), width):
            group = variants[first: first + width]
            current = np.zeros((len(group), len(steps), len(values)))
            for item, (_, entries) in enumerate(group):
                rows = [row for row, _, _ in entries]
                charges = np.array([farad * swing[source] for _, farad, source in entries])
                current[item] = (charges / steps[None, :]).T @ inputs[rows]
            state = np.zeros((len(group), len(values)))
            peak = np.zeros((len(group), len(at_receivers)))
            for step in range(len(steps)):
                state = state * decay[step] + current[:, step, :] * gain[step]
                np.maximum(peak, state @ at_receivers.T, out=peak)
            later = (state[:, None, :] * at_receivers[None, :, :]).reshape(-1, len(values)) @ tail
            peak = np.maximum(peak, later.reshape(len(group), len(at_receivers), -1).max(axis=2))
            single[first: first + len(group)] = peak
        names = list(per_label)
        labels = np.array([names.index(label) for label, _ in variants])
        worst = np.zeros((len(names), len(at_receivers)))
        np.maximum.at(worst, labels, single)
        farads = defaultdict(float)
        own_slew = {}
        for _, label, farad, slew, _ in injections:
            farads[label] += farad
            own_slew[label] = slew
        contributions = [(name, float(worst[index].max()), farads[name], own_slew[name]) for index, name in enumerate(names)]
        return worst.sum(axis=0) * (1.0 + GRID_MARGIN), contributions

    def run(self, jobs):
        self.read()
        self.build()
        self.classify()
        self.couplings()
        self.read_resistances()
        self.aggressor_cache = {}
        self.cached_size = 0
        global ACTIVE
        ACTIVE = self
        numbers = list(range(len(self.nets)))
        if self.args.nets:
            # Only the named victims are judged; every net is still read, so
            # their aggressors and classes are those of the whole design.
            wanted = {tuple(item.split(":", 1)) for item in self.args.nets}
            numbers = [number for number, net in enumerate(self.nets) if (net["level"], net["name"]) in wanted]
            found = {(self.nets[number]["level"], self.nets[number]["name"]) for number in numbers}
            if found != wanted:
                raise ReadError("no net " + ", ".join(":".join(item) for item in sorted(wanted - found)))
        chunks = [numbers[first::jobs] for first in range(jobs)]
        if jobs > 1:
            with multiprocessing.get_context("fork").Pool(jobs) as pool:
                parts = pool.map(analyse_chunk, chunks)
        else:
            parts = [analyse_chunk(chunks[0])]
        self.records = []
        self.counts = defaultdict(int)
        for records, counts in parts:
            for record in records:
                record["net"] = self.nets[record["net"]]
                self.records.append(record)
            for key, value in counts.items():
                self.counts[key] += value
        return self.records

    def analyse(self, number, records, counts):
        net = self.nets[number]
        key = (net["level"], net["class"])
        drivers = net["drivers"]
        index, ground, resistors, injections, receivers = self.network(net)
        if not receivers:
            counts[key + ("unloaded",)] += 1
            return
        if not drivers:
            raise ReadError(f"net {net['name']} has receivers and no driver")
        if len(drivers) > 1:
            raise ReadError(f"net {net['name']} has {len(drivers)} drivers")
        counts[key] += 1
        if not injections:
            return
        size = len(index)
        scope, local, cell, pin, node_key = drivers[0]
        if node_key not in index:
            raise ReadError(f"driver {local} of net {net['name']} is not in its parasitics")
        driver = index[node_key]
        receiver_nodes = [node for node, _, _ in receivers]
        injection = np.zeros(size)
        for node, _, farad, slew, _ in injections:
            injection[node] += farad * self.vdd / slew
        strict = net["class"] in STRICT
        for state in STATES:
            holding = self.holding(cell, pin, state)
            if holding is None:
                continue
            limit = self.limits[(state, strict)]
            try:
                voltage = self.devgan(size, resistors, driver, holding, injection)
                devgan = float(voltage[receiver_nodes].max())
                record = {"net": number, "state": state, "corner": self.corner, "devgan": devgan, "limit": limit,
                          "aligned": None, "holding": holding, "exact": None, "nodes": None, "refined": None,
                          "bound": devgan, "cell": cell, "driver": local, "size": size, "receivers": len(receivers),
                          "coupling": sum(farad for _, _, farad, _, _ in injections)}

                # Each bound is computed only where the looser one before it
                # is over the threshold.
                if devgan > limit:
                    victim = self.victim_modes(size, resistors, driver, holding, ground, receiver_nodes)
                    nodes, peaks, contributions, aligned = self.ramp_bounds(victim, injections)
                    record["exact"] = float(peaks.max())
                    record["nodes"] = float(nodes.max())
                    record["aligned"] = float(aligned.max())
                    record["bound"] = min(devgan, record["nodes"])
                    record["receiver"] = receivers[int(nodes.argmax())][1]
                    if record["nodes"] > limit:
                        peaks, contributions = self.refined(victim, injections)
                        record["refined"] = float(peaks.max())
                        record["bound"] = min(record["bound"], record["refined"])
                        record["receiver"] = receivers[int(peaks.argmax())][1]
                    record["contributions"] = sorted(contributions, key=lambda item: -item[1])[:8]
            except ReadError as problem:
                raise ReadError(f"net {net['name']}: {problem}")
            records.append(record)

ACTIVE = None


def analyse_chunk(numbers):
    records = []
    counts = defaultdict(int)
    for number in numbers:
        ACTIVE.analyse(number, records, counts)
    return records, dict(counts)


MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")


# SHAPES
class Shapes:
    """Routed length by layer of the nets that the report names, and the top's wiring over the partitions."""

    def __init__(self, args, checks):
        top_def = Path(args.top_run) / "layout/final.def"
        part_def = Path(args.part_run) / "layout/final.def"
        for path in (top_def, part_def):
            if not path.exists():
                raise ReadError(f"missing {path}")
        self.named = named_records(checks)
        top_names, part_names = set(), set()
        for record in self.named:
            for scope, name in record["net"]["segments"]:
                (top_names if scope == "T" else part_names).add(name)
        self.part_lengths, _, _ = def_wires(part_def, part_names)
        self.top_lengths, segments, units = def_wires(top_def)
        width, height = die_size(part_def)
        placed, _ = def_components(top_def, "lane_part")
        if sorted(placed) != list(PARTITIONS):
            raise ReadError(f"{top_def} places {sorted(placed)} as partitions")
        boxes = [(x, y, x + width, y + height) for x, y, orient in placed.values()]
        self.over = defaultdict(float)
        self.over_nets = set()
        for name, pieces in segments.items():
            for layer, (x0, y0), (x1, y1) in pieces:
                for left, bottom, right, top in boxes:
                    if x0 == x1 and left < x0 < right:
                        inside = min(max(y0, y1), top) - max(min(y0, y1), bottom)
                    elif y0 == y1 and bottom < y0 < top:
                        inside = min(max(x0, x1), right) - max(min(x0, x1), left)
                    else:
                        continue
                    if inside > 0:
                        self.over[layer] += inside / units
                        self.over_nets.add(name)

    def describe(self, net):
        layers = defaultdict(float)
        for scope, name in net["segments"]:
            lengths = self.top_lengths if scope == "T" else self.part_lengths
            for layer, value in lengths.get(name, {}).items():
                layers[layer] += value
        total = sum(layers.values())
        if not total:
            return "no routed wire in the DEF"
        main = sorted(layers.items(), key=lambda item: -item[1])[:3]
        return f"{total:.1f} um, " + ", ".join(f"{layer} {value:.1f}" for layer, value in main)


def named_records(checks):
    records = [record for check in checks for record in check.records]
    over = [record for record in records if record["bound"] > record["limit"]]
    worst = {}
    for record in records:
        key = record["net"]["level"]
        worst.setdefault(key, []).append(record)
    chosen = list(over)
    for key, group in worst.items():
        group.sort(key=lambda record: -record["bound"] / record["limit"])
        chosen += group[:8]
    unique = []
    seen = set()
    for record in chosen:
        marker = ((record["net"]["level"], record["net"]["name"]), record["corner"], record["state"])
        if marker not in seen:
            seen.add(marker)
            unique.append(record)
    return unique


# REPORT
def millivolt(value):
    return f"{1000 * value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="peak noise bound of every signal net")
    parser.add_argument("--part-run", required=True, help="sign-off run folder of the partition")
    parser.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--slews", required=True, help="folder of the timer's transition tables")
    parser.add_argument("--thresholds", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--nets", nargs="+", metavar="LEVEL:NET",
                        help="judge only these victims (level partition, top or boundary), as a planted fault's test does")
    args = parser.parse_args()
    if args.nets and any(":" not in item or item.split(":", 1)[0] not in LEVELS for item in args.nets):
        parser.error("--nets takes LEVEL:NET with LEVEL one of " + ", ".join(LEVELS))

    checks = []
    try:
        for path in (args.thresholds, args.sdc, args.crossings):
            if not Path(path).exists():
                raise ReadError(f"missing {path}")
        parsed = {}
        for corner in args.corners:
            views = []
            for run in (args.part_run, args.top_run):
                path = Path(run) / "parasitics" / f"{corner}.spef"
                if not path.exists():
                    raise ReadError(f"missing {path}")
                digest = (path.stat().st_size, hash(path.read_bytes()))
                if digest not in parsed:
                    parsed[digest] = Spef(path)
                views.append(parsed[digest])
            check = Check(args, corner, *views)
            check.run(args.jobs)
            checks.append(check)
        shapes = Shapes(args, checks)
    except (ReadError, OSError, KeyError, ValueError, IndexError) as problem:
        print(f"GLITCH ERROR {problem}")
        sys.exit(2)
    sys.exit(report(args, checks, shapes))


def net_line(record):
    net = record["net"]
    steps = [f"Devgan {millivolt(record['devgan'])} mV"]
    if record["exact"] is not None:
        steps += [f"ramps {millivolt(record['exact'])} mV", f"ramps by node {millivolt(record['nodes'])} mV",
                  f"ramps aligned {millivolt(record['aligned'])} mV"]
    if record["refined"] is not None:
        steps.append(f"own waveforms {millivolt(record['refined'])} mV")
    return (f"{net['name']} {record['corner']} {record['state']}: bound {millivolt(record['bound'])} mV of "
            f"{millivolt(record['limit'])} mV (" + ", ".join(steps)
            + (f", at {record['receiver']}" if record["exact"] is not None else "")
            + f"), driver {record['driver']} {record['cell']} holding {record['holding']:.0f} ohm, "
            f"coupling to switching nets {record['coupling'] * 1e15:.2f} fF, {record['size']} nodes, "
            f"{record['receivers']} receivers")


def report(args, checks, shapes):
    lines = []
    out = []
    records = [record for check in checks for record in check.records]
    first = checks[0]
    failed = 0

    # SUMMARY LINES
    for level in LEVELS:
        for kind in CLASSES:
            count = first.counts.get((level, kind), 0)
            if not count:
                continue
            group = [record for record in records if record["net"]["level"] == level and record["net"]["class"] == kind]
            over = {(record["net"]["level"], record["net"]["name"]) for record in group if record["bound"] > record["limit"]}
            if group:
                worst = max(group, key=lambda record: record["bound"] / record["limit"])
                tail = (f"worst {worst['net']['name']} {millivolt(worst['bound'])} mV of {millivolt(worst['limit'])} mV "
                        f"({worst['corner']}, {worst['state']} victim)")
            else:
                tail = "no coupling to a switching net"
            out.append(f"GLITCH {level} {kind} nets {count} over {len(over)} {tail}")
    for record in sorted(records, key=lambda record: -record["bound"] / record["limit"]):
        if record["bound"] > record["limit"]:
            failed = 1
            net = record["net"]
            out.append(f"GLITCH FAIL {net['level']} {net['class']} {net['name']} {record['corner']} {record['state']} "
                       f"{millivolt(record['bound'])} mV of {millivolt(record['limit'])} mV")
    print("\n".join(out))

    # REPORT FILE
    lines += [f"Peak noise bound of {args.top_run} with {args.part_run}", ""]
    lines += ["Thresholds (mV)", "", "| corner | VDD | standard up | standard down | strict up | strict down |", "|---|---|---|---|---|---|"]
    for check in checks:
        limits = check.limits
        lines.append(f"| {check.corner} | {check.vdd} | {millivolt(limits[('low', False)])} | {millivolt(limits[('high', False)])} "
                     f"| {millivolt(limits[('low', True)])} | {millivolt(limits[('high', True)])} |")
    lines += ["", "Holding resistance of the receiver inverter, Liberty slope against the simulation at the threshold (ohm)", ""]
    for check in checks:
        for cell, state, liberty, simulated in check.calibration_rows:
            lines.append(f"- {check.corner} {cell} {state}: Liberty {liberty:.0f}, simulated {simulated:.0f}")
        lines.append(f"- {check.corner}: every Liberty resistance is scaled by {check.calibration:.3f}")
    lines += ["", "Nets by level and class over their threshold at each step of the bound (nets with receivers; "
              "unloaded nets are not victims). Ramps: every coupling node of an aggressor ramps at its driver's "
              "transition, summed over aggressors; by node: summed over coupling nodes, which also bounds the "
              "aggressors' own waveforms; own waveforms: the final bound.", "",
              "| level | class | nets | corner | Devgan | ramps | ramps by node | own waveforms |", "|---|---|---|---|---|---|---|---|"]
    for level in LEVELS:
        for kind in CLASSES:
            count = first.counts.get((level, kind), 0)
            if not count:
                continue
            for check in checks:
                group = [record for record in check.records if record["net"]["level"] == level and record["net"]["class"] == kind]
                columns = [len({record["net"]["name"] for record in group if (record[field] or 0.0) > record["limit"]})
                           for field in ("devgan", "exact", "nodes", "bound")]
                lines.append(f"| {level} | {kind} | {count} | {check.corner} | " + " | ".join(str(value) for value in columns) + " |")
    unloaded = sum(value for key, value in first.counts.items() if len(key) == 3)
    lines += ["", f"Unloaded nets, not analysed as victims: {unloaded}; partition pins that no net inside reads: "
              f"{first.unread_pins}", ""]
    lines += ["Couplings between two nodes of one net, left out as crosstalk", ""]
    for scope, label in (("P", "partition"), ("T", "top")):
        count, value, total, nets = first.same_net[scope]
        lines.append(f"- {label}: {count} couplings on {len(nets)} nets, {value * 1e3:.3f} fF of "
                     f"{total * 1e3:.1f} fF coupling in all ({100 * value / total:.3f}%)")
    lines += ["", "Top wiring over the partitions' outlines (extracted by neither level against the partition's wires)", ""]
    if shapes.over:
        lines.append(f"- {len(shapes.over_nets)} top nets, " +
                     ", ".join(f"{layer} {value:.1f} um" for layer, value in sorted(shapes.over.items())))
    else:
        lines.append("- none: no top wire lies over a partition")
    lines += ["", "Nets over their threshold, by class and level", ""]
    over = [record for record in records if record["bound"] > record["limit"]]
    if not over:
        lines.append("- none")
    for kind in CLASSES:
        for level in LEVELS:
            group = [record for record in over if record["net"]["class"] == kind and record["net"]["level"] == level]
            if not group:
                continue
            lines += [f"{kind}, {level}", ""]
            for record in sorted(group, key=lambda record: -record["bound"] / record["limit"]):
                lines.append("- " + net_line(record) + f"; {shapes.describe(record['net'])}")
                for name, peak, farad, slew in record["contributions"][:5]:
                    lines.append(f"  - {name}: {millivolt(peak)} mV, {farad * 1e15:.2f} fF, transition {slew * 1e12:.1f} ps")
            lines.append("")
    lines += ["", "Worst nets of each level (bound over threshold)", ""]
    for level in LEVELS:
        group = [record for record in shapes.named if record["net"]["level"] == level]
        group.sort(key=lambda record: -record["bound"] / record["limit"])
        lines += [level, ""]
        for record in group[:8]:
            lines.append(f"- {record['net']['class']} " + net_line(record) + f"; {shapes.describe(record['net'])}")
            for name, peak, farad, slew in (record.get("contributions") or [])[:3]:
                lines.append(f"  - {name}: {millivolt(peak)} mV, {farad * 1e15:.2f} fF, transition {slew * 1e12:.1f} ps")
        lines.append("")
    Path(args.report).write_text("\n".join(lines) + "\n")
    return failed


if __name__ == "__main__":
    main()
