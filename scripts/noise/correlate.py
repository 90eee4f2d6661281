#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "glitch"))
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
import numpy as np  # noqa: E402
import glitch  # noqa: E402
from glitch import PARTITIONS, MACROS, STATES, ReadError  # noqa: E402

CORNERS = ("SS", "FF")
FLAVOURS = ("SL", "L", "R")
RAIL_SHARE = 0.10
SLEW_LOW, SLEW_HIGH = 0.1, 0.9
SLEW_TOLERANCE = 0.10
# Sequential cells are loaded one input change at a time on this grid
# before the aligned edges, so every flop and latch starts from a known state.
INIT_STEP = 150e-12
INIT_RAMP = 10e-12
SUPPLY_RAMP = 20e-12
WINDOW_LEAD = 300e-12
SETTLE = 600e-12
FASTEST_RAMP = 1e-12
RAMP_SHARES = (1.0, 2.5, 6.0)  # of the timer's transition
DECK_TIMEOUT = 900
ELEMENT_LIMIT = 20000


class DeckError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(tokens, position):
    """Attributes and subgroups of one group body, from just after its brace."""
    node = {"attrs": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return node, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            node["attrs"][name] = value
            position += 2
        elif position < len(tokens) and tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_group(tokens, position + 1)
                child["name"] = name
                child["args"] = arguments
                node["groups"].append(child)
            else:
                node["attrs"][name] = arguments
        else:
            raise DeckError(f"Liberty: unexpected token {name!r}")
    return node, position


class Library:
    def __init__(self, directory, corner):
        self.directory = Path(directory)
        self.corner = corner
        paths = [path for path in sorted(self.directory.glob(f"asap7sc7p5t_*_{corner}_nldm_2*.lib*"))
                 if re.search(r"_(RVT|LVT|SLVT)_", path.name) and "250407" not in path.name]
        paths += [self.directory / f"{name}.lib" for name in MACROS]
        self.texts = {}
        self.where = {}
        for path in paths:
            if not path.exists():
                raise DeckError(f"missing {path}")
            opener = gzip.open if path.name.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = re.sub(r"\\\s*\n", " ", handle.read())
            load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.I)
            if not load:
                raise DeckError(f"{path}: no capacitance unit")
            scale = 1e-15 if load.group(1).lower() == "ff" else 1e-12
            starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
            for number, match in enumerate(starts):
                end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
                self.where[match.group(1)] = (path, match.end(), end, scale)
            self.texts[path] = text
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            if name not in self.where:
                raise DeckError(f"cell {name} is in no Liberty file of {self.corner}")
            path, start, end, scale = self.where[name]
            tokens = TOKEN.findall(self.texts[path][start:end])
            node, _ = parse_group(tokens, 0)
            self.cells[name] = Cell(name, node, scale)
        return self.cells[name]


# LOGIC
class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()01]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise DeckError(f"unread function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.position += 1
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.position += 1
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", "^", ")", "'"):
                return node
            node = ("and", node, self.parse_unary())

    def parse_unary(self):
        if self.peek() == "!":
            self.position += 1
            return ("not", self.parse_unary())
        token = self.peek()
        self.position += 1
        if token == "(":
            node = self.parse_or()
            if self.peek() != ")":
                raise DeckError(f"unbalanced function {self.text!r}")
            self.position += 1
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise DeckError(f"unread function {self.text!r}")
        else:
            node = ("var", token)
        while self.peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def __call__(self, values):
        return self.evaluate(self.tree, values)

    def evaluate(self, node, values):
        kind = node[0]
        if kind == "var":
            return values.get(node[1])
        if kind == "const":
            return node[1]
        if kind == "not":
            value = self.evaluate(node[1], values)
            return None if value is None else not value
        left = self.evaluate(node[1], values)
        right = self.evaluate(node[2], values)
        if kind == "and":
            if left is False or right is False:
                return False
            return None if left is None or right is None else True
        if kind == "or":
            if left is True or right is True:
                return True
            return None if left is None or right is None else False
        return None if left is None or right is None else left != right


class Cell:
    """Pins, capacitances, logic and state of one Liberty cell."""

    def __init__(self, name, node, scale):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.capacitance = {}
        self.arcs = defaultdict(dict)
        self.macro = name.startswith("fakeram")
        for group in node["groups"]:
            if group["name"] not in ("pin", "bus"):
                continue
            pin = group["args"][0]
            attrs = group["attrs"]
            direction = attrs.get("direction")
            values = [float(attrs[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in attrs]
            if values:
                self.capacitance[pin] = max(values) * scale
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                function = attrs.get("function") or attrs.get("state_function")
                if function:
                    self.outputs[pin] = Expression(function)
                for timing in group["groups"]:
                    if timing["name"] != "timing":
                        continue
                    related = timing["attrs"].get("related_pin")
                    for table in timing["groups"]:
                        if table["name"] in ("rise_transition", "fall_transition") and "values" in table["attrs"]:
                            first = [float(value) for value in table["attrs"]["values"][0].split(",")]
                            key = "rise" if table["name"].startswith("rise") else "fall"
                            self.arcs[pin].setdefault((related, key), sum(first) / len(first))
        self.flops = []
        self.latches = []
        self.tables = []
        for group in node["groups"]:
            attrs = group["attrs"]
            if group["name"] in ("ff", "latch"):
                names = group["args"]
                entry = {"names": names}
                for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
                    if key in attrs:
                        entry[key] = Expression(attrs[key])
                (self.flops if group["name"] == "ff" else self.latches).append(entry)
            elif group["name"] == "statetable":
                inputs = group["args"][0].split()
                states = group["args"][1].split()
                rows = []
                for row in attrs["table"].split(","):
                    parts = [part.split() for part in row.split(":")]
                    if len(parts) != 3:
                        raise DeckError(f"{name}: unread statetable row {row!r}")
                    rows.append(parts)
                self.tables.append({"inputs": inputs, "states": states, "rows": rows})
        self.state_names = [entry["names"][0] for entry in self.flops + self.latches]
        self.state_names += [state for table in self.tables for state in table["states"]]
        self.sequential = bool(self.state_names)

    # STATE
    def values(self, vector, state):
        values = dict(vector)
        for entry in self.flops + self.latches:
            value = state[self.state_names.index(entry["names"][0])]
            values[entry["names"][0]] = value
            if len(entry["names"]) > 1:
                values[entry["names"][1]] = None if value is None else not value
        for table in self.tables:
            for name in table["states"]:
                values[name] = state[self.state_names.index(name)]
        return values

    def settle(self, vector, state):
        state = list(state)
        for _ in range(4):
            before = list(state)
            values = self.values(vector, state)
            for entry in self.latches:
                index = self.state_names.index(entry["names"][0])
                if entry["enable"](values) is True:
                    state[index] = entry["data_in"](values)
            for entry in self.flops + self.latches:
                index = self.state_names.index(entry["names"][0])
                if "clear" in entry and entry["clear"](values) is True:
                    state[index] = False
                elif "preset" in entry and entry["preset"](values) is True:
                    state[index] = True
            for table in self.tables:
                for row in table["rows"]:
                    levels, current, following = row
                    if not all(level == "-" or vector.get(pin) == (level == "H")
                               for pin, level in zip(table["inputs"], levels)):
                        continue
                    if not all(level == "-" or state[self.state_names.index(name)] == (level == "H")
                               for name, level in zip(table["states"], current)):
                        continue
                    for name, level in zip(table["states"], following):
                        index = self.state_names.index(name)
                        if level in ("L", "H"):
                            state[index] = level == "H"
                        elif level != "N":
                            state[index] = None
                    break
            if state == before:
                break
        return tuple(state)

    def step(self, old, new, state):
        state = list(state)
        values = self.values(old, state)
        for entry in self.flops:
            index = self.state_names.index(entry["names"][0])
            if entry["clocked_on"](values) is False and entry["clocked_on"](self.values(new, state)) is True:
                state[index] = entry["next_state"](values)
        return self.settle(new, state)

    def output(self, pin, vector, state):
        return self.outputs[pin](self.values(vector, state))

    # STIMULUS PLANS
    def plan(self, fixed, goal, prefer=()):
        """Shortest sequence of input vectors, one input changing per step, that meets the goal from any state."""
        free = [pin for pin in self.inputs if pin not in fixed]
        starts = list(itertools.product((False, True), repeat=len(self.state_names)))
        layer = []
        seen = set()
        for bits in itertools.product((False, True), repeat=len(free)):
            vector = dict(fixed, **dict(zip(free, bits)))
            states = frozenset(self.settle(vector, state) for state in starts)
            seen.add((bits, states))
            layer.append((vector, states, [vector], True))

        # The goal is tried on every path, even one that ends on a vector and
        # state seen before, because a switching goal also needs the state
        # before the last step; only new ones are extended.
        for _ in range(7):
            found = []
            for vector, states, path, _ in layer:
                result = goal(self, vector, states, path)
                if result:
                    found.append((path, result))
            if found:
                def rank(item):
                    return prefer.index(item[1]) if item[1] in prefer else len(prefer)
                return min(found, key=rank)
            following_layer = []
            for vector, states, path, extend in layer:
                if not extend:
                    continue
                for pin in free:
                    new = dict(vector)
                    new[pin] = not vector[pin]
                    following = frozenset(self.step(vector, new, state) for state in states)
                    key = (tuple(new[name] for name in free), following)
                    following_layer.append((new, following, path + [new], key not in seen))
                    seen.add(key)
            layer = following_layer
        return None


def goal_hold(pin, level):
    def goal(cell, vector, states, path):
        return all(cell.output(pin, vector, state) is level for state in states)
    return goal


def goal_switch(pin, level):
    def goal(cell, vector, states, path):
        if len(path) < 2:
            return False
        old = path[-2]
        changed = [name for name in vector if vector[name] != old[name]]
        before = history(cell, path[:-1])
        for state in before:
            if cell.output(pin, old, state) is not (not level):
                return False
            if cell.output(pin, vector, cell.step(old, vector, state)) is not level:
                return False
        return changed[0]
    return goal


def history(cell, path):
    starts = itertools.product((False, True), repeat=len(cell.state_names))
    states = {cell.settle(path[0], state) for state in starts}
    for old, new in zip(path, path[1:]):
        states = {cell.step(old, new, state) for state in states}
    return states


def goal_sensitize(pins, level):
    """The victim pins at level, and a pulse on them moves an output."""
    def goal(cell, vector, states, path):
        pulsed = dict(vector, **{pin: not level for pin in pins})
        for output in cell.outputs:
            good = True
            for state in states:
                before = cell.output(output, vector, state)
                during_state = cell.step(vector, pulsed, state)
                during = cell.output(output, pulsed, during_state)
                after = cell.output(output, vector, cell.step(pulsed, vector, during_state))
                if before is None or during is None or after is None or (during == before and after == before):
                    good = False
                    break
            if good:
                return output
        return False
    return goal


def goal_determined(pins, level):
    def goal(cell, vector, states, path):
        for output in cell.outputs:
            if all(cell.output(output, vector, state) is not None for state in states):
                return output
        return False
    return goal


# CELL NETLISTS
class Netlists:
    def __init__(self, directory, models):
        self.directory = Path(directory)
        self.models = Path(models)
        self.blocks = {}

    def load(self, flavour):
        if flavour in self.blocks:
            return self.blocks[flavour]
        path = self.directory / f"asap7sc7p5t_28_{flavour}.sp"
        if not path.exists():
            raise DeckError(f"missing cell netlist {path}")
        blocks = {}
        ports = {}
        for block in re.finditer(r"^\.subckt\s+(\S+)(.*?)^\.ends", path.read_text(), re.M | re.S | re.I):
            lines = []
            for line in block.group(0).splitlines():
                line = re.sub(r"\s\$.*", "", line)
                if not line.strip() or line.strip() == "+" or line.startswith("*"):
                    continue
                # BSIM-CMG takes its width from the fin count, and the
                # compiled model wants device names with a leading N.
                if re.match(r"^M\w*\s", line):
                    line = "N" + re.sub(r"\sW=\S+", "", line, flags=re.I)
                lines.append(line)
            blocks[block.group(1)] = "\n".join(lines)
            ports[block.group(1)] = block.group(2).splitlines()[0].split()
        self.blocks[flavour] = (blocks, ports)
        return self.blocks[flavour]

    def cell(self, name):
        flavour = name.rsplit("_", 1)[-1]
        if flavour not in FLAVOURS:
            raise DeckError(f"cell {name} has no kit netlist flavour")
        blocks, ports = self.load(flavour)
        if name not in blocks:
            raise DeckError(f"cell {name} is not in {self.directory}/asap7sc7p5t_28_{flavour}.sp")
        text = [blocks[key] for key in blocks if key.startswith(f"PM_{name}%")] + [blocks[name]]
        return "\n".join(text), ports[name]


# TIMER TRANSITIONS
def read_transitions(folder, corner):
    """Fastest rise and fall transition of each driver pin over both modes, in seconds, and the constant drivers."""
    found = {}
    constant = {}
    for mode in ("func", "shift"):
        path = Path(folder) / f"slews_{mode}_{corner}.txt"
        if not path.exists():
            raise DeckError(f"missing {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#") or fields[0] == "clock":
                    continue
                if fields[0] not in ("pin", "port") or len(fields) != 6:
                    raise DeckError(f"{path}:{number}: unread line")
                name = fields[1]
                still = fields[5] == "1"
                constant[name] = constant.get(name, True) and still
                if still:
                    continue
                rise, fall = float(fields[3]) * 1e-12, float(fields[4]) * 1e-12
                old = found.get(name, (math.inf, math.inf))
                found[name] = (min(old[0], rise), min(old[1], fall))
    return found, constant


# DESIGN AT ONE CORNER
class Design:
    def __init__(self, args, corner, part, top):
        self.args = args
        self.corner = corner
        values = tomllib.loads(Path(args.thresholds).read_text())["corner"][corner]
        self.vdd = values["vdd"]
        self.temperature = values["temperature"]
        check = glitch.Check(argparse.Namespace(**dict(vars(args), nets=None)), corner, part, top)
        check.read()
        check.build()
        check.classify()
        check.couplings()
        check.read_resistances()
        check.aggressor_cache = {}
        check.cached_size = 0
        self.check = check
        self.lookup = {(net["level"], net["name"]): number for number, net in enumerate(check.nets)}
        self.library = Library(args.liberty_dir, corner)
        self.transitions, self.constant = read_transitions(args.slews, corner)

    def number(self, level, name):
        if (level, name) not in self.lookup:
            raise DeckError(f"no {level} net {name} in the parasitics")
        return self.lookup[(level, name)]

    def identity(self, number, instance):
        """An aggressor is a net, and a partition's own net also names its instance."""
        net = self.check.nets[number]
        return (number, instance) if any(scope == "P" for scope, _ in net["segments"]) else (number, None)

    def resolve(self, flat):
        check = self.check
        if "/" in flat and flat.split("/", 1)[0] in PARTITIONS:
            instance, local = flat.split("/", 1)
            if (instance, local) in check.segment_net:
                return self.identity(check.segment_net[(instance, local)], instance)
        if ("T", flat) in check.segment_net:
            return self.identity(check.segment_net[("T", flat)], None)
        raise DeckError(f"aggressor {flat} is in neither level's parasitics")

    def driver(self, identity):
        number, instance = identity
        net = self.check.nets[number]
        if len(net["drivers"]) != 1:
            raise DeckError(f"net {net['name']} has {len(net['drivers'])} drivers")
        scope, local, cell, pin, key = net["drivers"][0]
        flat = self.check.flat(scope, local, instance or "u_part0")
        return {"scope": scope, "local": local, "cell": cell, "pin": pin, "key": key, "flat": flat}

    def switching(self, identity):
        number, _ = identity
        if not self.check.nets[number]["drivers"]:
            return False
        flat = self.driver(identity)["flat"]
        return flat in self.transitions

    def transition(self, identity, rising):
        flat = self.driver(identity)["flat"]
        return self.transitions[flat][0 if rising else 1]

    def segment_context(self, scope, net):
        level = "T" if scope == "T" else "P"
        instance = "u_part0" if scope == "P" else (scope if scope in PARTITIONS else None)
        return level, instance

    # VICTIM
    def victim(self, number):
        check = self.check
        net = check.nets[number]
        index, node, alias, ground, resistors, _ = check.wire(net)
        ground = defaultdict(float, ground)
        instance_of_victim = "u_part0" if any(scope == "P" for scope, _ in net["segments"]) else None
        receivers = []
        for scope, name in net["segments"]:
            spef_net = check.spef(scope).nets[name]
            for instance, pin, direction, cell in spef_net.pins:
                if direction == "I" and instance not in PARTITIONS:
                    key = alias.get((scope, f"{instance}:{pin}"), (scope, f"{instance}:{pin}"))
                    receivers.append({"node": node(key), "flat": check.flat(scope, f"{instance}/{pin}", "u_part0"),
                                      "scope": scope, "instance": instance, "pin": pin, "cell": cell})
            if scope == "T":
                for port, direction in spef_net.ports:
                    if direction == "O":
                        receivers.append({"node": node(("T", port)), "flat": port, "scope": "T",
                                          "instance": None, "pin": port, "cell": "port"})
        couplings = []
        for scope, name in net["segments"]:
            level, instance = self.segment_context(scope, net)
            for victim_node, other, value, other_node in check.coupling[level].get(name, []):
                target = node(alias.get((scope, victim_node), (scope, victim_node)))
                other_number = check.segment_net[("T", other) if level == "T" else (instance, other)]
                identity = self.identity(other_number, instance)
                label = other if scope == "T" else check.flat("P" if scope == "P" else scope, other)
                other_net = check.nets[other_number]
                other_scope = "T" if level == "T" else ("P" if ("P", other) in other_net["segments"] else instance)
                key = check.aliases(other_net).get((other_scope, other_node), (other_scope, other_node))
                couplings.append({"node": target, "identity": identity, "key": key, "farad": value * 1e-12,
                                  "label": label})
        if not net["drivers"]:
            raise DeckError(f"net {net['name']} has no driver")
        if len(net["drivers"]) > 1:
            raise DeckError(f"net {net['name']} has {len(net['drivers'])} drivers")
        scope, local, cell, pin, key = net["drivers"][0]
        if key not in index:
            raise DeckError(f"driver {local} of {net['name']} is not in its parasitics")
        driver = {"scope": scope, "local": local, "cell": cell, "pin": pin, "node": index[key],
                  "flat": check.flat(scope, local, "u_part0")}
        return {"net": net, "size": len(index), "ground": ground, "resistors": resistors, "receivers": receivers,
                "couplings": couplings, "driver": driver, "identity": (number, instance_of_victim)}

    # AGGRESSOR
    def aggressor(self, identity, victim_identity):
        check = self.check
        number, instance = identity
        net = check.nets[number]
        index, node, alias, ground, resistors, wired = check.wire(net)
        ground = defaultdict(float, ground)
        for scope, name in net["segments"]:
            level, segment_instance = self.segment_context(scope, net)
            if scope == "P":
                segment_instance = instance
            for own_node, other, value, _ in check.coupling[level].get(name, []):
                other_number = check.segment_net[("T", other) if level == "T" else (segment_instance, other)]
                if self.identity(other_number, segment_instance) == victim_identity:
                    continue
                ground[node(alias.get((scope, own_node), (scope, own_node)))] += value * 1e-12
        pins = []
        for target, flat, cell in wired:
            pin = flat.rsplit("/", 1)[-1]
            if cell == "port":
                continue
            if cell is None:
                raise DeckError(f"receiver {flat} of {net['name']} has no cell in the parasitics")
            capacitance = self.library.cell(cell).capacitance
            value = capacitance.get(pin, capacitance.get(pin.split("[")[0]))
            if value is None:
                raise DeckError(f"{cell}/{pin} has no capacitance in Liberty")
            pins.append((target, value))
        driver = self.driver(identity)
        if driver["key"] not in index:
            raise DeckError(f"driver of {net['name']} is not in its parasitics")
        return {"net": net, "index": index, "size": len(index), "ground": ground, "resistors": resistors,
                "pins": pins, "driver": driver, "node": index[driver["key"]]}

    def output_load(self, receiver, pin):
        """SPEF total capacitance of the net on a receiver's output pin."""
        check = self.check
        scope = receiver["scope"]
        spef = check.spef(scope)
        local = spef.pin_net.get(f"{receiver['instance']}:{pin}")
        if local is None:
            return None
        key = ("T", local) if scope == "T" else ("u_part0" if scope == "P" else scope, local)
        net = check.nets[check.segment_net[key]]
        return sum(check.spef(part).nets[name].total for part, name in net["segments"]) * 1e-12


# SCREEN FIGURES
def screen_figures(design, number, state):
    """The screen's bound at every receiver, and each aggressor's peak time there under its linear model."""
    check = design.check
    net = check.nets[number]
    index, ground, resistors, injections, receivers = check.network(net)
    scope, local, cell, pin, node_key = net["drivers"][0]
    holding = check.holding(cell, pin, state)
    if holding is None:
        return None
    size = len(index)
    driver = index[node_key]
    receiver_nodes = [node for node, _, _ in receivers]
    injection = np.zeros(size)
    for target, _, farad, slew, _ in injections:
        injection[target] += farad * check.vdd / slew
    devgan = check.devgan(size, resistors, driver, holding, injection)[receiver_nodes]
    victim = check.victim_modes(size, resistors, driver, holding, ground, receiver_nodes)
    nodes, _, _, aligned = check.ramp_bounds(victim, injections)
    refined, _ = check.refined(victim, injections)
    bound = np.minimum(np.minimum(devgan, nodes), refined)
    worst = int(bound.argmax())
    strict = net["class"] in glitch.STRICT
    limit = check.limits[(state, strict)]

    # Each aggressor's own response at the worst receiver, from the start of its driver's ramp.
    values, inputs, position, at_receivers = victim
    entries = defaultdict(list)
    slews = {}
    for target, label, farad, slew, group in injections:
        chosen = next((item for item in group if item[0] == "u_part0"), group[0] if group else None)
        if chosen is None:
            continue
        entries[label].append((position[target], farad, chosen[1], chosen[2]))
        slews[label] = slew
    fast = min(slews.values())
    slow = max(slews.values())
    rates = [check.aggressor_modes(number_)[1] for items in entries.values() for _, _, number_, _ in items]
    rates = [rate.min() for rate in rates if len(rate)]
    end = slow + 9.3 / min(rates) if rates else slow
    end += 10.0 / values.min()
    times = np.arange(0.0, end, fast / 16.0)
    step = times[1] - times[0]
    decay = np.exp(-values * step)
    gain = -np.expm1(-values * step) / values
    labels = list(entries)
    currents = np.zeros((len(labels), len(times) - 1, len(values)))
    for row, label in enumerate(labels):
        for victim_row, farad, aggressor_number, key in entries[label]:
            voltage = check.aggressor_voltage(aggressor_number, [key], slews[label], times)[0]
            currents[row] += np.outer(farad * np.diff(voltage) / step, inputs[victim_row])
    modal = np.zeros((len(labels), len(values)))
    response = np.zeros((len(labels), len(times)))
    weights = at_receivers[worst]
    for index_ in range(len(times) - 1):
        modal = modal * decay + currents[:, index_, :] * gain
        response[:, index_ + 1] = modal @ weights
    peak_times = {label: float(times[response[row].argmax()]) for row, label in enumerate(labels)}
    return {"receivers": [flat for _, flat, _ in receivers], "devgan": devgan, "nodes": nodes, "refined": refined,
            "aligned": aligned, "bound": bound, "worst": worst, "limit": limit, "holding": holding,
            "peak_times": peak_times, "slews": slews, "linear_sum": float(response.max(axis=1).sum())}


# STIMULUS
class Planner:
    def __init__(self, design):
        self.design = design
        self.cache = {}

    def hold(self, cell_name, pin, level):
        key = ("hold", cell_name, pin, level)
        if key not in self.cache:
            cell = self.design.library.cell(cell_name)
            if pin not in cell.outputs:
                raise DeckError(f"{cell_name}/{pin} has no function in Liberty")
            found = cell.plan({}, goal_hold(pin, level))
            if found is None:
                raise DeckError(f"no input values hold {cell_name}/{pin} {'high' if level else 'low'}")
            self.cache[key] = {"path": found[0], "final": False}
        return self.cache[key]

    def switch(self, cell_name, pin, rising):
        key = ("switch", cell_name, pin, rising)
        if key not in self.cache:
            cell = self.design.library.cell(cell_name)
            if pin not in cell.outputs:
                raise DeckError(f"{cell_name}/{pin} has no function in Liberty")
            arcs = cell.arcs.get(pin, {})
            edge = "rise" if rising else "fall"
            prefer = sorted(cell.inputs, key=lambda name: arcs.get((name, edge), math.inf))
            found = cell.plan({}, goal_switch(pin, rising), prefer)
            if found is None:
                raise DeckError(f"no input sequence switches {cell_name}/{pin} {'up' if rising else 'down'}")
            self.cache[key] = {"path": found[0], "final": True, "input": found[1]}
        return self.cache[key]

    def receive(self, cell_name, pins, level):
        key = ("receive", cell_name, tuple(sorted(pins)), level)
        if key not in self.cache:
            cell = self.design.library.cell(cell_name)
            fixed = {pin: level for pin in pins}
            found = cell.plan(fixed, goal_sensitize(pins, level))
            sensitized = found is not None
            if not sensitized:
                found = cell.plan(fixed, goal_determined(pins, level))
            if found is None:
                raise DeckError(f"no side input values settle {cell_name}")
            self.cache[key] = {"path": found[0], "final": False, "output": found[1], "sensitized": sensitized}
        return self.cache[key]


def init_time(plan):
    steps = len(plan["path"]) - (2 if plan["final"] else 1)
    return max(steps, 0) * INIT_STEP


# DECKS
def spice_number(value):
    return f"{value:.6g}"


class Deck:
    def __init__(self, design, netlists, title):
        self.design = design
        self.netlists = netlists
        self.title = title
        self.lines = []
        self.subckts = {}
        self.count = itertools.count()
        self.probes = []
        self.sources = []

    def name(self, prefix):
        return f"{prefix}{next(self.count)}"

    def network(self, prefix, size, ground, resistors, limit_name):
        if len(resistors) + len(ground) > ELEMENT_LIMIT:
            raise DeckError(f"{limit_name} has {len(resistors) + len(ground)} elements, over {ELEMENT_LIMIT}")
        for a, b, value in resistors:
            self.lines.append(f"{self.name('R')} {prefix}{a} {prefix}{b} {spice_number(max(value, 1e-3))}")
        for node, value in ground.items():
            if value > 0:
                self.lines.append(f"{self.name('C')} {prefix}{node} 0 {spice_number(value)}")

    def instance(self, cell_name, connections):
        text, ports = self.netlists.cell(cell_name)
        self.subckts[cell_name] = text
        nodes = []
        for port in ports:
            if port.upper() == "VSS":
                nodes.append("0")
            elif port.upper() == "VDD":
                nodes.append("vdd")
            elif port in connections:
                nodes.append(connections[port])
            else:
                nodes.append(self.name("nc"))
        self.lines.append(f"{self.name('X')} {' '.join(nodes)} {cell_name}")

    def inputs(self, cell_name, plan, fixed=(), final=None):
        """Input nodes of a cell that follows its plan; the last step of a switching plan comes at final (start, ramp)."""
        cell = self.design.library.cell(cell_name)
        connections = {}
        for pin in cell.inputs:
            if pin in fixed:
                continue
            levels = [vector[pin] for vector in plan["path"]]
            if all(level == levels[0] for level in levels):
                connections[pin] = "vdd" if levels[0] else "0"
                continue
            node = self.name("s")
            connections[pin] = node
            self.sources.append((node, levels, final if plan["final"] else None))
        return connections

    def ramp_source(self, node, rising, start, full):
        self.sources.append((node, [not rising, rising], (start, full)))

    def write(self, path, end, data_name, largest=2e-12):
        vdd = self.design.vdd
        body = [f"* {self.title}",
                f".include {self.netlists.models}/7nm_{self.design.corner}.pm", ""]
        body += list(self.subckts.values())
        body += ["", f".temp {self.design.temperature}", f"vdd vdd 0 {vdd}"]
        for node, levels, final in self.sources:
            points = [(0.0, levels[0])]
            for step in range(1, len(levels)):
                if final is not None and step == len(levels) - 1:
                    start, ramp = final
                else:
                    start, ramp = step * INIT_STEP, INIT_RAMP
                if levels[step] != levels[step - 1]:
                    if start <= points[-1][0]:
                        raise DeckError(f"source {node} steps out of order at {start * 1e12:.1f} ps")
                    points += [(start, levels[step - 1]), (start + ramp, levels[step])]
            text = " ".join(f"{spice_number(t)} {vdd if level else 0}" for t, level in points)
            body.append(f"V{node} {node} 0 PWL({text})")
        body += self.lines
        # Gear integration and a 1 nA current tolerance: with the defaults the
        # step shrinks to a picosecond on the cells' own sub-femtofarad
        # parasitics even while nothing switches, and decks of many cells stall.
        body += [".options klu method=gear abstol=1e-9 vntol=1e-5", f".tran 1p {spice_number(end)} 0 {spice_number(largest)}", ".control",
                 "set wr_singlescale", "set wr_vecnames",
                 "option numdgt=7", "run"]
        nodes = [node for _, node in self.probes]
        for first in range(0, len(nodes), 40):
            vectors = " ".join(f"v({node})" for node in nodes[first:first + 40])
            body.append(f"wrdata {data_name}_{first // 40}.txt {vectors}")
        body += [".endc", ".end", ""]
        path.write_text("\n".join(body))


def run_deck(work, name, timeout):
    """Run one deck; the traces by probe node, or an error string."""
    deck = work / f"{name}.sp"
    text = deck.read_text()
    for attempt in ("operating point", "supply ramp"):
        if attempt == "supply ramp":
            # Newton's method misses the operating point of some decks of
            # many flip-flops, so the run is repeated from zero with the
            # supply ramping up; every flop and latch is then loaded by its plan.
            ramp = re.sub(r"^vdd vdd 0 (\S+)$", lambda match: f"vdd vdd 0 PWL(0 0 {spice_number(SUPPLY_RAMP)} "
                          f"{match.group(1)})", text, flags=re.M)
            deck.write_text(re.sub(r"^(\.tran .*)$", r"\1 uic", ramp, flags=re.M))
        try:
            result = subprocess.run(["ngspice", "-b", deck.name], cwd=work, capture_output=True, text=True,
                                    timeout=timeout, env=dict(os.environ, OMP_NUM_THREADS="1"))
        except subprocess.TimeoutExpired:
            return None, f"{deck}: ngspice timed out after {timeout} s"
        log = result.stdout + result.stderr
        (work / f"{name}.log").write_text(log)
        problem = re.search(r"^.*(Error|error:|fatal|Timestep too small|aborted|Data Rows : 0\b).*$", log, re.M | re.I)
        if result.returncode == 0 and not problem:
            break
        if attempt == "supply ramp":
            return None, f"{deck}: ngspice failed from an operating point and from a supply ramp " \
                         f"({problem.group(0).strip() if problem else 'status ' + str(result.returncode)})"
    traces = {}
    time_axis = None
    for path in sorted(work.glob(f"{name}_data_*.txt"), key=lambda item: int(item.stem.rsplit("_", 1)[1])):
        lines = path.read_text().split("\n")
        header = lines[0].split()
        rows = np.array([[float(value) for value in line.split()] for line in lines[1:] if line.strip()])
        if rows.size == 0:
            return None, f"{path} is empty"
        time_axis = rows[:, 0]
        for column, label in enumerate(header[1:], 1):
            traces[label.lower()[2:-1]] = rows[:, column]
    if time_axis is None:
        return None, f"{deck}: ngspice wrote no data"
    traces["time"] = time_axis
    traces["attempt"] = attempt
    return traces, None


# WAVEFORM MEASURES
def crossing(times, values, level, rising, after):
    mask = times >= after
    t = times[mask]
    v = values[mask]
    hit = np.flatnonzero(v >= level) if rising else np.flatnonzero(v <= level)
    if not len(hit):
        return None
    first = hit[0]
    if first == 0:
        return float(t[0])
    t0, t1, v0, v1 = t[first - 1], t[first], v[first - 1], v[first]
    return float(t0 + (level - v0) * (t1 - t0) / (v1 - v0))


def edge(times, values, vdd, rising, after):
    points = [crossing(times, values, share * vdd if rising else (1 - share) * vdd, rising, after)
              for share in (SLEW_LOW, 0.5, SLEW_HIGH)]
    if None in points:
        return None
    return {"transition": points[2] - points[0], "middle": points[1], "early": 2 * (points[1] - points[0])}


def glitch_shape(times, deviation):
    peak_index = int(deviation.argmax())
    peak = float(deviation[peak_index])
    if peak <= 0:
        return 0.0, 0.0, float(times[peak_index])
    half = peak / 2
    left = peak_index
    while left > 0 and deviation[left - 1] >= half:
        left -= 1
    right = peak_index
    while right < len(deviation) - 1 and deviation[right + 1] >= half:
        right += 1

    def cross(a, b):
        va, vb = deviation[a], deviation[b]
        return times[a] + (half - va) * (times[b] - times[a]) / (vb - va) if vb != va else times[a]

    start = cross(left - 1, left) if left > 0 else times[0]
    end = cross(right, right + 1) if right < len(deviation) - 1 else times[-1]
    return peak, float(end - start), float(times[peak_index])


# DRIVER CALIBRATION
# Each aggressor driver is run alone on its own network, every coupling
# grounded, at a few input ramps; the ramp that gives the timer's transition
# at the driver pin is then read off by interpolation.
class Runner:
    def __init__(self, args, designs, netlists, work):
        self.args = args
        self.designs = designs
        self.netlists = netlists
        self.work = work
        self.planners = {corner: Planner(design) for corner, design in designs.items()}
        self.networks = {}
        self.calibration = {}

    def aggressor(self, design, identity, victim_identity):
        key = (design.corner, identity, victim_identity)
        if key not in self.networks:
            self.networks[key] = design.aggressor(identity, victim_identity)
        return self.networks[key]

    def calibration_deck(self, corner, items, name):
        design = self.designs[corner]
        planner = self.planners[corner]
        deck = Deck(design, self.netlists, f"{corner} aggressor driver calibration {name}")
        plans = {}
        for identity, rising, ramps in items:
            driver = design.driver(identity)
            plans[(identity, rising)] = planner.switch(driver["cell"], driver["pin"], rising)
        start = max([init_time(plan) for plan in plans.values()] + [INIT_STEP]) + WINDOW_LEAD
        copies = []
        longest = 0.0
        for identity, rising, ramps in items:
            network = self.aggressor(design, identity, None)
            driver = network["driver"]
            for ramp in ramps:
                prefix = deck.name("a") + "_"
                deck.network(prefix, network["size"], network["ground"], network["resistors"], network["net"]["name"])
                for node, value in network["pins"]:
                    deck.lines.append(f"{deck.name('C')} {prefix}{node} 0 {spice_number(value)}")
                connections = deck.inputs(driver["cell"], plans[(identity, rising)], final=(start, ramp))
                connections[driver["pin"]] = f"{prefix}{network['node']}"
                deck.instance(driver["cell"], connections)
                probe = f"{prefix}{network['node']}"
                deck.probes.append((probe, probe))
                copies.append((identity, rising, ramp, probe))
                longest = max(longest, ramp)
        deck.write(self.work / f"{name}.sp", start + longest + SETTLE, f"{name}_data", 5e-12)
        return start, copies

    def calibrate(self, needs):
        """Input ramp and delay of every aggressor driver for its timer transition.

        The fastest input ramp is tried first; only a driver that is then
        faster than the timer's transition is run again at slower ramps."""
        points = defaultdict(list)
        errors = []
        wanted = {}
        for corner, identity, rising, target in needs:
            design = self.designs[corner]
            if design.library.cell(design.driver(identity)["cell"]).macro:
                continue
            wanted[(corner, identity, rising)] = target
        for phase in (0, 1):
            batches = []
            for corner in CORNERS:
                items = []
                for (item_corner, identity, rising), target in sorted(wanted.items(), key=str):
                    if item_corner != corner:
                        continue
                    if phase == 0:
                        items.append((identity, rising, [FASTEST_RAMP]))
                    elif points.get((corner, identity, rising)) and points[(corner, identity, rising)][0][1] < target:
                        items.append((identity, rising, [share * target for share in RAMP_SHARES]))
                size = 20 if phase == 0 else 7
                for first in range(0, len(items), size):
                    batches.append((corner, items[first:first + size], f"calibrate{phase}_{corner}_{first // size}"))
            built = []
            for corner, items, name in batches:
                try:
                    built.append((corner, name, *self.calibration_deck(corner, items, name)))
                except (DeckError, ReadError) as problem:
                    errors.append(f"{name}: {problem}")
                    for identity, rising, _ in items:
                        points[(corner, identity, rising)] = None
            results = run_all(self.work, [name for _, name, _, _ in built], self.args.jobs, self.args.timeout)
            for corner, name, start, copies in built:
                traces, problem = results[name]
                vdd = self.designs[corner].vdd
                for identity, rising, ramp, probe in copies:
                    key = (corner, identity, rising)
                    if points.get(key, []) is None:
                        continue
                    found = None
                    if traces is not None:
                        times, values = traces["time"], traces[probe]
                        before = np.interp(start, times, values)
                        if abs(before - (0.0 if rising else vdd)) <= SLEW_LOW * vdd:
                            found = edge(times, values, vdd, rising, start)
                    if found is None:
                        reason = problem or "the driver did not switch as planned"
                        points[key] = None
                        errors.append(f"{name}: {self.designs[corner].check.nets[identity[0]]['name']}: {reason}")
                        continue
                    points.setdefault(key, []).append((ramp, found["transition"], found["middle"] - start - ramp / 2))
        for (corner, identity, rising), target in wanted.items():
            found = points.get((corner, identity, rising))
            self.calibration[(corner, identity, rising, target)] = (
                {"error": "no calibration run"} if found is None else fit_ramp(found, target))
        return errors


def fit_ramp(points, target):
    points.sort()
    ramps = np.array([point[0] for point in points])
    transitions = np.array([point[1] for point in points])
    delays = np.array([point[2] for point in points])
    if target <= transitions[0]:
        index = 0
        ramp, delay, expected = ramps[0], delays[0], transitions[0]
    elif target >= transitions[-1]:
        ramp, delay, expected = ramps[-1], delays[-1], transitions[-1]
    else:
        index = int(np.flatnonzero(transitions >= target)[0])
        share = (target - transitions[index - 1]) / (transitions[index] - transitions[index - 1])
        ramp = ramps[index - 1] + share * (ramps[index] - ramps[index - 1])
        delay = delays[index - 1] + share * (delays[index] - delays[index - 1])
        expected = target
    return {"ramp": float(ramp), "delay": float(delay), "expected": float(expected), "target": target,
            "fastest": float(transitions[0])}


def run_all(work, names, jobs, timeout):
    results = {}
    if not names:
        return results
    with ThreadPoolExecutor(max_workers=max(1, min(jobs, 4))) as pool:
        futures = {name: pool.submit(run_deck, work, name, timeout) for name in names}
        for name, future in futures.items():
            results[name] = future.result()
    return results


# VICTIM DECKS
def build_main(runner, record, alignment, name):
    design = runner.designs[record["corner"]]
    planner = runner.planners[record["corner"]]
    victim = record["victim"]
    level = record["state"] == "high"
    rising = not level
    vdd = design.vdd
    deck = Deck(design, runner.netlists, f"{record['corner']} {record['state']} victim {record['name']} "
                f"({record['level']} {record['class']}), aggressors {alignment}")

    # Victim network and its couplings
    ground = defaultdict(float, victim["ground"])
    copies = {}
    for coupling in victim["couplings"]:
        if coupling["identity"] not in record["aggressors"]:
            ground[coupling["node"]] += coupling["farad"]
    deck.network("v", victim["size"], ground, victim["resistors"], record["name"])

    plans = []
    # Victim driver
    driver = victim["driver"]
    driver_cell = design.library.cell(driver["cell"])
    if driver_cell.macro:
        resistance = design.check.holding(driver["cell"], driver["pin"], record["state"])
        deck.lines.append(f"{deck.name('R')} v{driver['node']} {'vdd' if level else '0'} {spice_number(resistance)}")
    else:
        plan = planner.hold(driver["cell"], driver["pin"], level)
        plans.append(plan)
        connections = deck.inputs(driver["cell"], plan)
        connections[driver["pin"]] = f"v{driver['node']}"
        deck.instance(driver["cell"], connections)

    # Receivers
    receivers = []
    groups = defaultdict(list)
    for receiver in victim["receivers"]:
        groups[(receiver["scope"], receiver["instance"], receiver["cell"])].append(receiver)
    for (scope, instance, cell_name), pins in groups.items():
        entry = {"pins": pins, "cell": cell_name, "output": None, "sensitized": None}
        if cell_name == "port":
            entry["kind"] = "port"
        elif design.library.cell(cell_name).macro:
            entry["kind"] = "macro"
            capacitance = design.library.cell(cell_name).capacitance
            for receiver in pins:
                value = capacitance.get(receiver["pin"], capacitance.get(receiver["pin"].split("[")[0]))
                if value is None:
                    raise DeckError(f"{cell_name}/{receiver['pin']} has no capacitance in Liberty")
                deck.lines.append(f"{deck.name('C')} v{receiver['node']} 0 {spice_number(value)}")
        else:
            entry["kind"] = "cell"
            cell = design.library.cell(cell_name)
            plan = planner.receive(cell_name, [receiver["pin"] for receiver in pins], level)
            plans.append(plan)
            connections = deck.inputs(cell_name, plan, fixed=[receiver["pin"] for receiver in pins])
            for receiver in pins:
                connections[receiver["pin"]] = f"v{receiver['node']}"
            for output in cell.outputs:
                node = deck.name("o")
                connections[output] = node
                load = design.output_load(pins[0], output)
                if load:
                    deck.lines.append(f"{deck.name('C')} {node} 0 {spice_number(load)}")
                if output == plan["output"]:
                    entry["output"] = output
                    entry["output_node"] = node
                    entry["load"] = load
            entry["sensitized"] = plan["sensitized"]
            deck.instance(cell_name, connections)
            if entry.get("output_node"):
                deck.probes.append((entry["output_node"], entry["output_node"]))
        for receiver in pins:
            deck.probes.append((f"v{receiver['node']}", f"v{receiver['node']}"))
        receivers.append(entry)

    # Aggressor plans, then the start of the aligned window
    # The ramps variant drives every aggressor pin with the screen's own ramp
    # instead of its cell, to part the driver waveforms from the rest.
    ideal = alignment == "ramps"
    aggressor_plans = {}
    for identity in record["aggressors"]:
        network = runner.aggressor(design, identity, victim["identity"])
        cell = design.library.cell(network["driver"]["cell"])
        if not cell.macro and not ideal:
            aggressor_plans[identity] = planner.switch(network["driver"]["cell"], network["driver"]["pin"], rising)
    start = max([init_time(plan) for plan in plans + list(aggressor_plans.values())] + [INIT_STEP]) + WINDOW_LEAD

    timing = {}
    for identity, aggressor in record["aggressors"].items():
        offset = record["alignments"][alignment][identity]
        if identity in aggressor_plans:
            fit = runner.calibration.get((record["corner"], identity, rising, aggressor["target"]))
            if fit is None or "error" in fit:
                raise DeckError(f"aggressor {aggressor['label']} has no driver calibration"
                                + (f": {fit['error']}" if fit else ""))
            lead = fit["delay"] + fit["ramp"] / 2
        else:
            fit = None
            lead = full_ramp(aggressor, ideal) / 2
        timing[identity] = (offset, lead, fit)
    base = max([start + 50e-12] + [start + lead - offset for offset, lead, _ in timing.values()])

    pin_nodes = {}
    middles = {}
    for identity, aggressor in record["aggressors"].items():
        network = runner.aggressor(design, identity, victim["identity"])
        prefix = deck.name("a") + "_"
        copies[identity] = prefix
        deck.network(prefix, network["size"], network["ground"], network["resistors"], network["net"]["name"])
        for node, value in network["pins"]:
            deck.lines.append(f"{deck.name('C')} {prefix}{node} 0 {spice_number(value)}")
        offset, lead, fit = timing[identity]
        middle = base + offset
        pin_node = f"{prefix}{network['node']}"
        if fit is None:
            full = full_ramp(aggressor, ideal)
            deck.ramp_source(pin_node, rising, middle - full / 2, full)
        else:
            connections = deck.inputs(network["driver"]["cell"], aggressor_plans[identity],
                                      final=(middle - lead, fit["ramp"]))
            connections[network["driver"]["pin"]] = pin_node
            deck.instance(network["driver"]["cell"], connections)
        deck.probes.append((pin_node, pin_node))
        pin_nodes[identity] = pin_node
        middles[identity] = middle
    for coupling in victim["couplings"]:
        if coupling["identity"] in record["aggressors"]:
            network = runner.aggressor(design, coupling["identity"], victim["identity"])
            if coupling["key"] not in network["index"]:
                raise DeckError(f"coupling node {coupling['key'][1]} is not on aggressor {coupling['label']}")
            node = f"{copies[coupling['identity']]}{network['index'][coupling['key']]}"
            deck.lines.append(f"{deck.name('C')} v{coupling['node']} {node} {spice_number(coupling['farad'])}")

    end = max(list(middles.values()) + [base]) + SETTLE
    deck.write(runner.work / f"{name}.sp", end, f"{name}_data")
    elements = sum(1 for line in deck.lines if line[0] in "RC")
    return {"start": start, "end": end, "receivers": receivers, "pin_nodes": pin_nodes, "middles": middles,
            "elements": elements,
            "instances": sum(1 for line in deck.lines if line[0] == "X")}


def full_ramp(aggressor, ideal):
    if ideal:
        return aggressor["screen_slew"]
    return aggressor["target"] / (SLEW_HIGH - SLEW_LOW)


def measure_main(design, record, built, traces):
    vdd = design.vdd
    level = record["state"] == "high"
    times = traces["time"]
    start = built["start"]
    window = times >= start
    result = {"receivers": [], "aggressors": {}, "notes": []}
    for entry in built["receivers"]:
        output = None
        if entry.get("output_node"):
            values = traces[entry["output_node"]][window]
            rail = vdd if values[0] > vdd / 2 else 0.0
            output = float(np.abs(values - rail).max())
        for receiver in entry["pins"]:
            values = traces[f"v{receiver['node']}"][window]
            deviation = values if not level else vdd - values
            peak, width, when = glitch_shape(times[window], deviation)
            quiet = float(abs(deviation[0]))
            settled = float(abs(deviation[-1]))
            if quiet > 0.02 * vdd:
                result["notes"].append(f"{receiver['flat']} sits {quiet * 1e3:.1f} mV off its rail when the window opens")
            if peak > 0 and settled > 0.2 * peak:
                result["notes"].append(f"{receiver['flat']} is still {settled * 1e3:.1f} mV off its rail at the end")
            result["receivers"].append({"flat": receiver["flat"], "cell": entry["cell"], "kind": entry["kind"],
                                        "peak": peak, "width": width, "time": when, "output": output,
                                        "output_pin": entry.get("output"), "sensitized": entry["sensitized"]})
    rising = not level
    for identity in record["aggressors"]:
        found = edge(times, traces[built["pin_nodes"][identity]], vdd, rising, start)
        result["aggressors"][identity] = None if found is None else {
            "transition": found["transition"], "early": found["early"], "middle": found["middle"],
            "planned": built["middles"][identity]}
    return result


# RECORDS
def screen_worst(path, count):
    """The worst nets of the screen by bound over threshold, and its bound of each record that it lists."""
    path = Path(path)
    if not path.exists():
        raise DeckError(f"missing {path}")
    ratios = {}
    bounds = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:2] != ["GLITCH", "FAIL"]:
            continue
        if len(fields) != 12:
            raise DeckError(f"{path}: unread line: {line}")
        level, _, name, corner, state = fields[2:7]
        bound, limit = float(fields[7]) * 1e-3, float(fields[10]) * 1e-3
        bounds[(level, name, corner, state)] = bound
        ratios[(level, name)] = max(ratios.get((level, name), 0.0), bound / limit)
    if not ratios:
        raise DeckError(f"{path} lists no net over its threshold")
    chosen = sorted(ratios, key=lambda key: -ratios[key])[:count]
    return chosen, bounds


def screen_bound(figures):
    """The screen's own net figure: each step only where the one before it is over the threshold."""
    bound = float(figures["devgan"].max())
    if bound > figures["limit"]:
        bound = min(bound, float(figures["nodes"].max()))
        if float(figures["nodes"].max()) > figures["limit"]:
            bound = min(bound, float(figures["refined"].max()))
    return bound


def base_record(design, number, state, source):
    net = design.check.nets[number]
    figures = screen_figures(design, number, state)
    if figures is None:
        return None
    victim = design.victim(number)
    flats = [receiver["flat"] for receiver in victim["receivers"]]
    if flats != figures["receivers"]:
        raise DeckError(f"{net['name']}: receivers differ from the screen's")
    return {"level": net["level"], "name": net["name"], "class": net["class"], "corner": design.corner,
            "state": state, "number": number, "source": source, "victim": victim, "figures": figures,
            "screen": dict(zip(flats, (float(value) for value in figures["bound"]))),
            "screen_bound": screen_bound(figures), "limit": figures["limit"], "errors": []}


def screen_record(design, number, state):
    record = base_record(design, number, state, "screen")
    if record is None:
        return None
    rising = state == "low"
    figures = record["figures"]
    record["analysis"] = dict(record["screen"])
    aggressors = {}
    for coupling in record["victim"]["couplings"]:
        identity = coupling["identity"]
        if identity in aggressors or not design.switching(identity):
            continue
        aggressors[identity] = {"label": coupling["label"], "target": design.transition(identity, rising),
                                "screen_slew": figures["slews"].get(coupling["label"])}
    record["aggressors"] = aggressors
    together = {identity: 0.0 for identity in aggressors}
    peaks = {}
    for identity, aggressor in aggressors.items():
        label = aggressor["label"]
        if label not in figures["peak_times"]:
            raise DeckError(f"{record['name']}: aggressor {label} switches in the timer but not in the screen")
        peaks[identity] = figures["slews"][label] / 2 - figures["peak_times"][label]
    lowest = min(peaks.values(), default=0.0)
    peaks = {identity: value - lowest for identity, value in peaks.items()}
    record["alignments"] = {"together": together, "peaks": peaks, "ramps": peaks}
    return record


def field(entry, *names):
    for name in names:
        if name in entry:
            return entry[name]
    raise DeckError(f"record entry without {' or '.join(names)}: {sorted(entry)[:12]}")


def check_records(path, designs):
    """The noise check's records (its details.json), with heights in V and times in ps."""
    data = json.loads(Path(path).read_text())
    if isinstance(data, dict):
        data = field(data, "check", "records")
    records = []
    for entry in data:
        corner = field(entry, "corner")
        if corner not in designs:
            continue
        design = designs[corner]
        number = design.number(field(entry, "level"), field(entry, "net"))
        state = field(entry, "state")
        record = base_record(design, number, state, "check")
        if record is None:
            raise DeckError(f"{entry['net']} {corner}: its driver cannot hold it {state}")
        analysis = {}
        widths = {}
        for receiver in field(entry, "receivers"):
            pin = field(receiver, "pin")
            analysis[pin] = float(field(receiver, "height_V", "height"))
            widths[pin] = float(field(receiver, "width_ps")) * 1e-12
        missing = set(analysis) - set(record["screen"])
        if missing:
            raise DeckError(f"{record['name']}: receivers {sorted(missing)} are not on the net")
        record["analysis"] = analysis
        record["analysis_width"] = widths
        aggressors = {}
        starts = {}
        for aggressor in field(entry, "aggressors"):
            flat = field(aggressor, "net")
            instance = aggressor.get("instance")
            if instance in PARTITIONS and not flat.startswith(instance + "/"):
                flat = f"{instance}/{flat.split('/', 1)[-1]}"
            identity = design.resolve(flat)
            target = float(field(aggressor, "transition_ps")) * 1e-12
            aggressors[identity] = {"label": flat, "target": target}
            # The check's ramp runs from its start over the transition, so its
            # middle is the driver pin's 50% point.
            starts[identity] = float(field(aggressor, "start_ps")) * 1e-12 + target / 2
        coupled = {coupling["identity"] for coupling in record["victim"]["couplings"]}
        for identity, aggressor in aggressors.items():
            if identity not in coupled:
                raise DeckError(f"{record['name']}: aggressor {aggressor['label']} has no coupling to the net")
        lowest = min(starts.values(), default=0.0)
        record["aggressors"] = aggressors
        record["alignments"] = {"given": {identity: value - lowest for identity, value in starts.items()}}
        records.append(record)
    return records


# REPORT
def millivolt(value):
    return "-" if value is None else f"{1000 * value:.1f}"


def combine(record):
    """Per receiver, the largest simulated glitch over the alignments."""
    rows = {}
    for alignment, result in record["results"].items():
        for item in result["receivers"]:
            row = rows.get(item["flat"])
            if row is None or item["peak"] > row["peak"]:
                rows[item["flat"]] = dict(item, alignment=alignment,
                                          output_worst=max(item["output"] or 0.0, (row or {}).get("output_worst", 0.0))
                                          if item["output"] is not None else None)
            elif item["output"] is not None:
                row["output_worst"] = max(row["output_worst"] or 0.0, item["output"])
    return rows


def write_report(args, records, errors, elapsed, path):
    lines = []
    out = []
    failed = False
    broken = bool(errors)
    summary = []
    for record in records:
        label = f"{record['level']} {record['class']} {record['name']} {record['corner']} {record['state']}"
        if record["errors"] or not record.get("results"):
            broken = True
            for problem in record["errors"] or ["no simulation result"]:
                out.append(f"CORRELATE ERROR {label}: {problem}")
            summary.append((record, None))
            continue
        rows = combine(record)
        vdd = record["vdd"]
        worst_analysis = max(record["analysis"].values())
        worst_simulated = max(row["peak"] for row in rows.values())
        below = [flat for flat, row in rows.items() if flat in record["analysis"] and record["analysis"][flat] < row["peak"]]
        outputs = [row for row in rows.values() if row["output_worst"] is not None]
        passing = sum(1 for row in outputs if row["output_worst"] <= RAIL_SHARE * vdd)
        record["rows"] = rows
        summary.append((record, (worst_analysis, worst_simulated, passing, len(outputs), below)))
        out.append(f"CORRELATE {label}: analysis {millivolt(worst_analysis)} mV simulated "
                   f"{millivolt(worst_simulated)} mV ratio {worst_analysis / max(worst_simulated, 1e-9):.2f}, "
                   f"screen {millivolt(record['screen_bound'])} mV, receiver outputs {passing} of {len(outputs)} within "
                   f"{RAIL_SHARE * vdd * 1e3:.0f} mV")
        for flat in below:
            failed = True
            out.append(f"CORRELATE FAIL {label} at {flat}: analysis {millivolt(record['analysis'][flat])} mV below "
                       f"simulated {millivolt(rows[flat]['peak'])} mV")
    for problem in errors:
        out.append(f"CORRELATE ERROR {problem}")
    print("\n".join(out))

    source = "the noise check's records" if any(record["source"] == "check" for record in records) else "the peak-noise screen's worst nets"
    lines += [f"Crosstalk glitch simulation of {source}, against {args.top_run} with {args.part_run}", ""]
    lines += ["Each record was simulated with ngspice on the extracted victim and aggressor networks, the real "
              "victim driver held at the victim's state, the real receivers with sensitizing side inputs and "
              "loaded outputs, and the real aggressor drivers switched by an input ramp chosen so that each driver "
              "pin's transition matches the timer's. Heights are from the victim's rail, widths at half the height. "
              f"Run time {elapsed / 60:.1f} min.", ""]
    lines += ["| net | level | class | corner | state | analysis (mV) | simulated (mV) | analysis / simulated | "
              "screen bound (mV) | screen / simulated | receiver outputs within 10% of VDD |",
              "|---|---|---|---|---|---|---|---|---|---|---|"]
    for record, values in summary:
        head = f"| {record['name']} | {record['level']} | {record['class']} | {record['corner']} | {record['state']} |"
        if values is None:
            lines.append(head + " error | - | - | - | - | - |")
            continue
        analysis, simulated, passing, count, _ = values
        lines.append(head + f" {millivolt(analysis)} | {millivolt(simulated)} | {analysis / max(simulated, 1e-9):.2f} | "
                     f"{millivolt(record['screen_bound'])} | {record['screen_bound'] / max(simulated, 1e-9):.2f} | "
                     f"{passing} of {count} |")
    lines.append("")
    for record, values in summary:
        lines += [f"## {record['name']} {record['corner']} {record['state']}", ""]
        if values is None:
            lines += [f"- error: {problem}" for problem in record["errors"] or ["no simulation result"]] + [""]
            continue
        lines += [f"{record['level']} {record['class']} net, threshold {millivolt(record['limit'])} mV, "
                  f"{record['victim']['size']} nodes, {len(record['aggressors'])} switching aggressors, "
                  f"driver {record['victim']['driver']['flat']} {record['victim']['driver']['cell']}; "
                  + ", ".join(f"{name} deck {result['elements']} R and C, {result['instances']} cells"
                              for name, result in record["results"].items()), ""]
        lines += ["| receiver | cell | analysis (mV) | simulated (mV) | ratio | width (ps) | output excursion (mV) | "
                  "output | worst alignment |", "|---|---|---|---|---|---|---|---|---|"]
        for flat, row in record["rows"].items():
            analysis = record["analysis"].get(flat)
            ratio = f"{analysis / row['peak']:.2f}" if analysis is not None and row["peak"] > 0 else "-"
            if row["kind"] != "cell":
                verdict = row["kind"]
            elif not row["sensitized"]:
                verdict = "not sensitized"
            else:
                verdict = "pass" if row["output_worst"] <= RAIL_SHARE * record["vdd"] else "fail"
            lines.append(f"| {flat} | {row['cell']} | {millivolt(analysis)} | {millivolt(row['peak'])} | {ratio} | "
                         f"{row['width'] * 1e12:.1f} | {millivolt(row['output_worst'])} | {verdict} | {row['alignment']} |")
        lines.append("")
        for alignment, result in record["results"].items():
            measured = [(identity, value) for identity, value in result["aggressors"].items() if value is not None]
            off = []
            for identity, value in measured:
                target = record["aggressors"][identity]["target"]
                error = value["transition"] / target - 1
                if abs(error) > SLEW_TOLERANCE:
                    off.append((abs(error), record["aggressors"][identity]["label"], value["transition"], target))
            silent = len(result["aggressors"]) - len(measured)
            text = (f"- {alignment}: {len(measured) - len(off)} of {len(result['aggressors'])} aggressor driver "
                    f"transitions within 10% of the timer's")
            if measured:
                full = np.median([value["transition"] / record["aggressors"][identity]["target"] for identity, value in measured])
                early = np.median([value["early"] / record["aggressors"][identity]["target"] for identity, value in measured])
                text += f" (median 10-90% over the timer's {full:.2f}, twice the 10-50% over the timer's {early:.2f})"
                result["transition_ratio"] = (float(full), float(early))
            if silent:
                text += f", {silent} drivers did not complete their edge in the window"
            if off:
                off.sort(reverse=True)
                text += "; outside: " + ", ".join(f"{label} {value * 1e12:.1f} ps for {target * 1e12:.1f} ps"
                                                  for _, label, value, target in off[:6])
                if len(off) > 6:
                    text += f" and {len(off) - 6} more"
            lines.append(text)
            for note in result["notes"]:
                lines.append(f"  - {note}")
        lines.append("")
    if errors:
        lines += ["## Errors", ""] + [f"- {problem}" for problem in errors] + [""]
    Path(path).write_text("\n".join(lines))
    return 2 if broken else (1 if failed else 0)


def safe(text):
    return re.sub(r"[^\w]+", "_", text).strip("_")


def main():
    parser = argparse.ArgumentParser(description="circuit simulation of crosstalk victims against the noise analyses")
    parser.add_argument("--part-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--slews", required=True, help="folder of the timer's transition tables")
    parser.add_argument("--thresholds", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--work", required=True, help="folder for the decks, their logs and the report")
    parser.add_argument("--records", help="the noise check's details.json; without it the screen's worst nets")
    parser.add_argument("--screen-log", help="the screen's log, whose failing lines rank the nets")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--nets", nargs="*", default=[], metavar="LEVEL:NET", help="further victims, or only these with --worst 0")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--alignments", nargs="+", default=["together", "peaks"], choices=["together", "peaks", "ramps"],
                        help="aggressor alignments of the screen's nets; ramps puts the screen's pin ramps in place of the driver cells")
    parser.add_argument("--netlists", default=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7/netlist"))
    parser.add_argument("--models", default=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7/models"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=DECK_TIMEOUT)
    args = parser.parse_args()
    began = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        osdi = Path(args.models) / "osdi/bsimcmg.osdi"
        for path in [osdi, Path(args.thresholds), Path(args.sdc), Path(args.crossings)] + \
                [Path(args.models) / f"ngspice/7nm_{corner}.pm" for corner in args.corners]:
            if not path.exists():
                raise DeckError(f"missing {path}")
        if subprocess.run(["which", "ngspice"], capture_output=True).returncode != 0:
            raise DeckError("ngspice is not on the path")
        (work / ".spiceinit").write_text(f"osdi {osdi}\n")
        netlists = Netlists(args.netlists, Path(args.models) / "ngspice")
        for item in args.nets:
            if ":" not in item or item.split(":", 1)[0] not in glitch.LEVELS:
                raise DeckError(f"--nets takes LEVEL:NET, not {item}")

        designs = {}
        parsed = {}
        for corner in args.corners:
            views = []
            for run in (args.part_run, args.top_run):
                path = Path(run) / "parasitics" / f"{corner}.spef"
                if not path.exists():
                    raise DeckError(f"missing {path}")
                digest = (path.stat().st_size, hash(path.read_bytes()))
                if digest not in parsed:
                    parsed[digest] = glitch.Spef(path)
                views.append(parsed[digest])
            designs[corner] = Design(args, corner, *views)
            print(f"CORRELATE {corner} read in {time.time() - began:.0f} s", flush=True)

        if args.records:
            records = check_records(args.records, designs)
            logged = {}
        else:
            chosen, logged = screen_worst(args.screen_log, args.worst) if args.worst else ([], {})
            chosen += [tuple(item.split(":", 1)) for item in args.nets if tuple(item.split(":", 1)) not in chosen]
            records = []
            for level, name in chosen:
                for corner, design in designs.items():
                    number = design.number(level, name)
                    for state in STATES:
                        record = screen_record(design, number, state)
                        if record is not None:
                            record["alignments"] = {name: record["alignments"][name] for name in args.alignments}
                            records.append(record)
        if not records:
            raise DeckError("no record to simulate")
        for record in records:
            record["vdd"] = designs[record["corner"]].vdd
            key = (record["level"], record["name"], record["corner"], record["state"])
            if key in logged and abs(logged[key] - record["screen_bound"]) > 0.15e-3:
                raise DeckError(f"{' '.join(key)}: the screen's log gives {millivolt(logged[key])} mV, "
                                f"recomputed {millivolt(record['screen_bound'])} mV")
        print(f"CORRELATE {len(records)} records prepared in {time.time() - began:.0f} s", flush=True)
    except (DeckError, ReadError, OSError, KeyError, ValueError) as problem:
        print(f"CORRELATE ERROR {problem}")
        sys.exit(2)

    runner = Runner(args, designs, netlists, work)
    needs = set()
    for record in records:
        if set(record["alignments"]) == {"ramps"}:
            continue
        for identity, aggressor in record["aggressors"].items():
            needs.add((record["corner"], identity, record["state"] == "low", aggressor["target"]))
    try:
        errors = runner.calibrate(needs)
    except (DeckError, ReadError) as problem:
        print(f"CORRELATE ERROR calibration: {problem}")
        sys.exit(2)
    print(f"CORRELATE {len(needs)} driver calibrations in {time.time() - began:.0f} s", flush=True)

    built = {}
    for record in records:
        record["results"] = {}
        for alignment in record["alignments"]:
            name = safe(f"{record['level']}_{record['name']}_{record['corner']}_{record['state']}_{alignment}")
            try:
                built[name] = (record, alignment, build_main(runner, record, alignment, name))
            except (DeckError, ReadError, KeyError) as problem:
                record["errors"].append(f"{alignment}: {problem}")
    results = run_all(work, list(built), args.jobs, args.timeout)
    for name, (record, alignment, deck) in built.items():
        traces, problem = results[name]
        if traces is None:
            record["errors"].append(f"{alignment}: {problem}")
            continue
        record["results"][alignment] = dict(measure_main(designs[record["corner"]], record, deck, traces),
                                            elements=deck["elements"], instances=deck["instances"])

    status = write_report(args, records, errors, time.time() - began, work / "correlate_report.md")
    table = []
    for record in records:
        table.append({key: record[key] for key in ("level", "name", "class", "corner", "state", "limit", "screen_bound",
                                                   "errors", "analysis", "screen")}
                     | {"receivers": record.get("rows", {}), "aggressors": len(record["aggressors"])})
    (work / "correlate.json").write_text(json.dumps(table, indent=1, default=str) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
