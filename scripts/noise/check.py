#!/usr/bin/env python3
import argparse
import json
import math
import multiprocessing
import re
import sys
import time
import traceback
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "glitch"))
import glitch  # noqa: E402  (sets the BLAS thread variables before numpy loads)
import numpy as np  # noqa: E402
from glitch import CLASSES, LEVELS, PARTITIONS, STATES, STRICT, ReadError  # noqa: E402

MODES = ("func", "shift")
PASSING = {"logic", "buffer", "clock_gate_clock"}
ENDING = {"data", "scan_in", "scan_enable", "reset", "clock", "clock_gate_enable", "macro"}
ANY = "any"
STEP = 1.0              # ps, the envelope grid
TAIL_SHARE = 1e-3       # a waveform is cut where it stays under this share of its peak
SMALL_SHARE = 5e-3      # aggressors under this share of the sum count at their peak at every time
CHUNK = 64


def millivolt(value):
    return f"{1000 * value:.1f}"


def picosecond(value):
    return "inf" if math.isinf(value) else f"{value:.0f}"


# IMMUNITY TABLE
class Immunity:
    def __init__(self, path):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, json.JSONDecodeError) as problem:
            raise ReadError(f"immunity table {path}: {problem}")
        self.path = path
        self.note = data.get("generated") or data.get("note")
        widths = data.get("widths_ps")
        if not widths or widths[-1] != "inf" or any(not isinstance(value, (int, float)) for value in widths[:-1]):
            raise ReadError(f"{path}: widths_ps must be ascending numbers ending in \"inf\"")
        self.widths = np.array([float(value) for value in widths[:-1]])
        if np.any(np.diff(self.widths) <= 0):
            raise ReadError(f"{path}: widths_ps not ascending")
        self.shares = np.array([float(value) for value in data["pass_heights"]])
        if len(self.shares) == 0 or np.any(np.diff(self.shares) <= 0):
            raise ReadError(f"{path}: pass_heights not ascending")
        self.corners = {}
        for corner, values in data["corners"].items():
            cells = {}
            for cell, entry in values["cells"].items():
                pins = {}
                for pin, record in entry["pins"].items():
                    pins[pin] = self.curve(path, corner, cell, pin, record)
                cells[cell] = pins
            self.corners[corner] = {"vdd": float(values["vdd"]), "cells": cells}

    def curve(self, path, corner, cell, pin, record):
        kind = record.get("kind")
        where = f"{path}: {corner} {cell}/{pin}"
        if kind not in PASSING | ENDING:
            raise ReadError(f"{where} has the unknown kind {kind}")
        count = len(self.widths) + 1
        curve = {"kind": kind}
        for state in STATES:
            side = record.get(state)
            if side is None:
                raise ReadError(f"{where} has no {state} side")
            immunity = side.get("immunity_V")
            if not isinstance(immunity, list) or len(immunity) != count or any(value is None for value in immunity):
                raise ReadError(f"{where} {state}: immunity_V needs {count} values")
            entry = {"immunity": np.array(immunity, dtype=float)}
            if kind in PASSING:
                passed = side.get("pass")
                if passed is None or side.get("output_state") not in STATES:
                    raise ReadError(f"{where} {state}: a {kind} pin needs pass and output_state")
                heights, widths = passed.get("height_V"), passed.get("width_ps")
                if (not isinstance(heights, list) or len(heights) != count or len(widths) != count
                        or any(len(row) != len(self.shares) for row in heights + widths)):
                    raise ReadError(f"{where} {state}: pass tables need {count} rows of {len(self.shares)}")
                entry["heights"] = [[None if value is None else float(value) for value in row] for row in heights]
                entry["widths"] = [[None if value is None else (math.inf if value == "inf" else float(value))
                                    for value in row] for row in widths]
                entry["output_state"] = side["output_state"]
                entry["output_states"] = side.get("output_states") or {}
                if any(value not in STATES for value in entry["output_states"].values()):
                    raise ReadError(f"{where} {state}: output_states other than low and high")
                at_height, at_width = passed.get("at_immunity_height_V"), passed.get("at_immunity_width_ps")
                entry["at_immunity"] = None
                if at_height is not None:
                    if len(at_height) != count or len(at_width or []) != count or None in at_height:
                        raise ReadError(f"{where} {state}: at_immunity values need {count} entries")
                    entry["at_immunity"] = [(float(height), math.inf if width in ("inf", None) else float(width))
                                            for height, width in zip(at_height, at_width)]
            curve[state] = entry
        return curve

    def lookup(self, corner, cell, pin):
        cells = self.corners.get(corner)
        if cells is None:
            raise ReadError(f"{self.path} has no corner {corner}")
        pins = cells["cells"].get(cell)
        curve = None if pins is None else (pins.get(pin) or pins.get(pin.split("[")[0]))
        if curve is None:
            raise ReadError(f"{self.path}: receiver {cell}/{pin} has no curve at {corner}")
        return curve

    def column(self, width):
        """Grid column of a glitch width: the next grid width at or above it, the last for DC."""
        if math.isinf(width):
            return len(self.widths)
        return int(np.searchsorted(self.widths, width - 1e-9))

    def columns(self, widths):
        result = np.searchsorted(self.widths, widths - 1e-9)
        return np.where(np.isinf(widths), len(self.widths), result)

    def pass_on(self, entry, vdd, height, width):
        """Output glitch (height, width) of a passing pin, 0 when it dies out, None beyond the table.

        A glitch between the last height of the grid under the immunity and
        the immunity itself is read at the immunity where the table gives it."""
        if height < self.shares[0] * vdd:
            return 0
        column = self.column(width)
        row = int(np.searchsorted(self.shares * vdd, height - 1e-12))
        out_height = entry["heights"][column][row] if row < len(self.shares) else None
        if out_height is None:
            if entry["at_immunity"] is None:
                return None
            out_height, out_width = entry["at_immunity"][column]
            return (out_height, out_width) if out_height > 0 else 0
        if out_height <= 0:
            return 0
        out_width = entry["widths"][column][row]
        if out_width is None or column == len(self.widths):
            out_width = math.inf
        return out_height, out_width


# SDC CLOCKS
def sdc_periods(path):
    periods = {}
    for match in re.finditer(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", Path(path).read_text()):
        periods[match.group(1)] = float(match.group(2))
    if not periods:
        raise ReadError(f"{path} creates no clock")
    return periods


# ENVELOPES
def sliding_max(values, span):
    """out[x] = max of values[x - span + 1 .. x] along the last axis, zero outside, for x up to K + span - 2."""
    rows, length = values.shape
    if span <= 1:
        return values.copy()
    total = length + 2 * (span - 1)
    blocks = -(-total // span)
    padded = np.zeros((rows, blocks * span))
    padded[:, span - 1: span - 1 + length] = values
    shaped = padded.reshape(rows, blocks, span)
    prefix = np.maximum.accumulate(shaped, axis=2).reshape(rows, -1)
    suffix = np.maximum.accumulate(shaped[:, :, ::-1], axis=2)[:, :, ::-1].reshape(rows, -1)
    index = np.arange(length + span - 1)
    return np.maximum(suffix[:, index], prefix[:, index + span - 1])


def envelope(wave, intervals, bins):
    """Largest value at each bin of one period of the wave started anywhere in the intervals (ps)."""
    rows, _ = wave.shape
    result = np.zeros((rows, bins))
    for low, length in intervals:
        first = int(math.floor(low / STEP))
        last = int(math.floor((low + length) / STEP))
        # A start inside a bin shifts the wave by up to one bin either way.
        spread = sliding_max(wave, last - first + 2)
        end = first + spread.shape[1]
        laps = -(-end // bins)
        folded = np.zeros((rows, laps * bins))
        folded[:, first:end] = spread
        np.maximum(result, folded.reshape(rows, laps, bins).max(axis=1), out=result)
    return result


def run_width(above, peak_bin):
    """Bins in the run of True around peak_bin on a circular axis; inf when the run closes on itself."""
    if above.all():
        return math.inf
    length = len(above)
    rolled = np.roll(above, -peak_bin)
    falses = np.flatnonzero(~rolled)
    return float(falses[0] + (length - falses[-1] - 1))


def interval_union(first, second):
    if first == ANY or second == ANY:
        return ANY
    return merge(list(first) + list(second))


def merge(intervals):
    """Overlapping intervals (low, length) joined, in order of their start."""
    joined = []
    for low, length in sorted(intervals):
        if joined and low <= joined[-1][0] + joined[-1][1]:
            end = max(joined[-1][0] + joined[-1][1], low + length)
            joined[-1] = (joined[-1][0], end - joined[-1][0])
        else:
            joined.append((low, length))
    return joined


# ANALYSIS
class Noise(glitch.Check):
    def __init__(self, args, corner, part, top, immunity):
        super().__init__(args, corner, part, top)
        self.immunity = immunity
        if corner not in immunity.corners:
            raise ReadError(f"{immunity.path} has no corner {corner}")
        self.table_vdd = immunity.corners[corner]["vdd"]
        if abs(self.table_vdd - self.vdd) > 1e-6:
            raise ReadError(f"{immunity.path} gives VDD {self.table_vdd} at {corner}, the thresholds {self.vdd}")

    # WINDOW TABLES
    # The window tables stand in for the screen's own transition tables: its
    # fastest transition, clock nets and constants come from the same lines.
    def read_slews(self):
        self.slew = {}
        self.constant = {}
        self.clock_nets = set()
        self.tables = {}
        self.held = {}
        self.periods = {}
        for mode in MODES:
            path = Path(self.args.windows) / f"windows_{mode}_{self.corner}.txt"
            if not path.exists():
                raise ReadError(f"missing {path}")
            table = {}
            held = set()
            periods = {}
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.split()
                    if not fields or fields[0].startswith("#"):
                        continue
                    try:
                        if fields[0] == "period" and len(fields) == 3:
                            periods[fields[1]] = float(fields[2])
                            continue
                        if fields[0] == "clock" and len(fields) == 2:
                            self.clock_nets.add(fields[1])
                            continue
                        if fields[0] not in ("pin", "port") or len(fields) != 13 or fields[11] not in ("0", "1"):
                            raise ValueError
                        values = [float(value) for value in fields[3:11]]
                    except ValueError:
                        raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
                    name = fields[1]
                    constant = fields[11] == "1"
                    self.constant[name] = self.constant.get(name, True) and constant
                    if constant:
                        held.add(name)
                        continue
                    fastest = min(values[4], values[5])
                    slowest = max(values[6], values[7])
                    if not (0 < fastest <= slowest < math.inf):
                        raise ReadError(f"{path}:{number}: driver {name} switches with no transition")
                    self.slew[name] = min(self.slew.get(name, fastest * 1e-12), fastest * 1e-12)
                    earliest = min(values[0], values[1])
                    latest = max(values[2], values[3])
                    clocks = () if fields[12] == "-" else tuple(fields[12].split(","))
                    window = (earliest, latest) if math.isfinite(earliest) and math.isfinite(latest) else None
                    table[name] = (window, slowest, clocks)
            if not table:
                raise ReadError(f"{path} lists no driver")
            self.tables[mode] = table
            self.held[mode] = held
            self.periods[mode] = periods

        # The clock that launches most drivers is the reference; its period
        # must be the SDC's.
        self.reference = {}
        for mode, sdc in (("func", self.args.sdc), ("shift", self.args.shift_sdc)):
            counts = defaultdict(int)
            for _, _, clocks in self.tables[mode].values():
                if len(clocks) == 1:
                    counts[clocks[0]] += 1
            if not counts:
                raise ReadError(f"no driver of mode {mode} has a launching clock")
            clock = max(counts, key=counts.get)
            declared = sdc_periods(sdc)
            if clock not in declared or clock not in self.periods[mode]:
                raise ReadError(f"clock {clock} of mode {mode} has no period in {sdc} or the window table")
            if abs(declared[clock] - self.periods[mode][clock]) > 1e-6:
                raise ReadError(f"{sdc} gives {clock} {declared[clock]} ps, the timer {self.periods[mode][clock]} ps")
            self.reference[mode] = (clock, declared[clock])

    def window(self, mode, flat):
        """Start times (ps) of an aggressor's ramp modulo the reference period: None when held, ANY or [(low, length)]."""
        if flat in self.held[mode]:
            return None
        entry = self.tables[mode].get(flat)
        if entry is None:
            raise ReadError(f"driver {flat} is not in the {mode} window table")
        window, slowest, clocks = entry
        clock, period = self.reference[mode]
        if window is None or clocks != (clock,):
            return ANY
        low = window[0] - slowest
        length = window[1] - window[0] + 2 * slowest
        if length >= period:
            return ANY
        return [(low % period, length)]

    def driver_flat(self, number, instance):
        net = self.nets[number]
        if len(net["drivers"]) != 1:
            raise ReadError(f"aggressor {net['name']} has {len(net['drivers'])} drivers")
        scope, local, cell, _, _ = net["drivers"][0]
        return self.flat(scope, local, instance), cell

    # RECEIVERS
    def prepare(self):
        self.read()
        self.build()
        self.classify()
        self.couplings()
        self.read_resistances()
        self.aggressor_cache = {}
        self.cached_size = 0
        self.outputs = {}
        for scope, spef in (("T", self.top), ("P", self.part)):
            outputs = defaultdict(list)
            for name, net in spef.nets.items():
                for instance, pin, direction, _ in net.pins:
                    if direction == "O":
                        outputs[instance].append((name, pin))
            self.outputs[scope] = outputs
        self.apply_faults()

    def receivers_of(self, net):
        """Receivers in the order of the screen's networks: (flat name, cell, pin, scope, instance)."""
        found = []
        for scope, name in net["segments"]:
            spef_net = self.spef(scope).nets[name]
            for instance, pin, direction, cell in spef_net.pins:
                if direction == "I" and instance not in PARTITIONS:
                    found.append((self.flat(scope, f"{instance}/{pin}", "u_part0"), cell, pin, scope, instance))
            if scope == "T":
                for port, direction in spef_net.ports:
                    if direction == "O":
                        found.append((port, "port", port, "T", None))
        return found

    def curves(self, net, receivers):
        strict = 0.5 if net["class"] in STRICT else 1.0
        curves = []
        for _, cell, pin, _, _ in receivers:
            curves.append(None if cell == "port" else self.immunity.lookup(self.corner, cell, pin))
        limits = {}
        for state in STATES:
            rows = [curve[state]["immunity"] * strict if curve else np.full(len(self.immunity.widths) + 1, np.inf)
                    for curve in curves]
            limits[state] = np.array(rows)
        return curves, limits

    # FAULTS
    def apply_faults(self):
        self.fault_scale = None
        if self.args.scale_coupling:
            level, name = self.args.scale_coupling[0].split(":", 1)
            factor = float(self.args.scale_coupling[1])
            number = self.find_net(level, name)
            for scope, segment in self.nets[number]["segments"]:
                coupling = self.coupling["T" if scope == "T" else "P"]
                coupling[segment] = [(node, other, value * factor, other_node)
                                     for node, other, value, other_node in coupling.get(segment, [])]
            self.fault_scale = number
        self.fault_widen = None
        if self.args.widen:
            level, name = self.args.widen[0].split(":", 1)
            self.fault_widen = (self.find_net(level, name), float(self.args.widen[1]))
        self.fault_overlap = set(self.args.force_overlap or [])

    def find_net(self, level, name):
        for number, net in enumerate(self.nets):
            if net["level"] == level and net["name"] == name:
                return number
        raise ReadError(f"no net {level}:{name}")

    # AGGRESSOR WAVEFORMS
    def waveforms(self, victim, injections):
        """Each aggressor's victim response at every receiver, in 1 ps bins that hold the largest value within them.

        The time grid and charges follow the screen's refined bound. A
        partition victim keeps its aggressor's instances, so that the windows
        of all four can be joined."""
        values, inputs, position, at_receivers = victim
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
                variants.append((label, [(row, farad, (number, key, slew)) for row, farad, (number, key, _) in entries],
                                 list(per_instance)))
            else:
                variants += [(label, entries, [instance]) for instance, entries in per_instance.items()]
        sources = {source for _, entries, _ in variants for _, _, source in entries}
        slews = [slew for _, _, slew in sources]
        slowest = [self.aggressor_modes(number)[1] for number, _, _ in sources]
        rates = [rate.min() for rate in slowest if len(rate)]

        # TIME GRID
        fast, slow = min(slews), max(slews)
        settle = slow + (9.3 / min(rates) if rates else 0.0)
        times = list(np.linspace(0.0, slow, int(math.ceil(glitch.STEPS_PER_TRANSITION * slow / fast)) + 1))
        while times[-1] < settle:
            times.append(times[-1] + max(fast / glitch.STEPS_PER_TRANSITION, glitch.STEP_GROWTH * times[-1]))
        times = np.array(times)
        steps = np.diff(times)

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
        after = np.geomspace(fast * 1e-3, 12.0 / values.min(), 160)
        tail = np.exp(-np.outer(values, after))
        count = len(at_receivers)
        samples = np.zeros((len(variants), len(times) + len(after), count))
        width = max(1, int(2e7 // (len(values) * len(steps))))
        for first in range(0, len(variants), width):
            group = variants[first: first + width]
            current = np.zeros((len(group), len(steps), len(values)))
            for item, (_, entries, _) in enumerate(group):
                rows = [row for row, _, _ in entries]
                charges = np.array([farad * swing[source] for _, farad, source in entries])
                current[item] = (charges / steps[None, :]).T @ inputs[rows]
            state = np.zeros((len(group), len(values)))
            block = samples[first: first + len(group)]
            for step in range(len(steps)):
                state = state * decay[step] + current[:, step, :] * gain[step]
                block[:, step + 1, :] = state @ at_receivers.T
            block[:, len(times):, :] = np.einsum("gm,mk,rm->gkr", state, tail, at_receivers, optimize=True)
        clock = np.concatenate((times, times[-1] + after)) * 1e12

        # Cut each wave where every receiver stays under a small share of its
        # peak; what is cut is carried as a bound.
        peak = samples.max(axis=(1, 2))
        live = samples.max(axis=2) > TAIL_SHARE * peak[:, None]
        last = max(int(np.flatnonzero(live.any(axis=0)).max()) + 1 if live.any() else 1, 1)
        end = min(len(clock) - 1, last + 1)
        cut = samples[:, end:, :].max(axis=1) if end < len(clock) else np.zeros((len(variants), count))
        bins = int(math.ceil(clock[end] / STEP))
        edges = np.arange(bins + 1) * STEP
        index = np.clip(np.searchsorted(clock, edges, side="right") - 1, 0, len(clock) - 2)
        share = np.clip((edges - clock[index]) / (clock[index + 1] - clock[index]), 0.0, 1.0)
        at_edges = samples[:, index, :] * (1 - share)[None, :, None] + samples[:, index + 1, :] * share[None, :, None]
        binned = np.maximum(at_edges[:, :-1, :], at_edges[:, 1:, :])
        inside = (clock > 0) & (clock < bins * STEP)
        positions = np.flatnonzero(inside)
        if len(positions):
            owners = np.floor(clock[positions] / STEP).astype(int)
            starts = np.concatenate(([0], np.flatnonzero(np.diff(owners)) + 1))
            most = np.maximum.reduceat(samples[:, positions, :], starts, axis=1)
            binned[:, owners[starts], :] = np.maximum(binned[:, owners[starts], :], most)
        waves = np.ascontiguousarray(binned.transpose(0, 2, 1))
        return variants, waves, cut

    # ONE VICTIM
    def analyse(self, number, wanted, detail=False):
        """Steady state of one victim at each receiver in both states, and the glitch of each mode in the states that wanted() picks."""
        net = self.nets[number]
        index, ground, resistors, injections, receivers = self.network(net)
        result = {"states": {}}
        if not receivers or not injections:
            return result
        drivers = net["drivers"]
        if not drivers:
            raise ReadError(f"net {net['name']} has receivers and no driver")
        if len(drivers) > 1:
            raise ReadError(f"net {net['name']} has {len(drivers)} drivers")
        size = len(index)
        scope, local, cell, pin, node_key = drivers[0]
        if node_key not in index:
            raise ReadError(f"driver {local} of net {net['name']} is not in its parasitics")
        driver = index[node_key]
        receiver_nodes = [node for node, _, _ in receivers]
        injection = np.zeros(size)
        for node, _, farad, slew, _ in injections:
            injection[node] += farad * self.vdd / slew
        for state in STATES:
            holding = self.holding(cell, pin, state)
            if holding is None:
                continue
            try:
                steady = self.devgan(size, resistors, driver, holding, injection)[receiver_nodes]
                entry = {"devgan": steady, "holding": holding}
                if wanted(state, steady):
                    victim = self.victim_modes(size, resistors, driver, holding, ground, receiver_nodes)
                    entry.update(self.glitches(victim, injections, detail))
            except ReadError as problem:
                raise ReadError(f"net {net['name']}: {problem}")
            result["states"][state] = entry
        return result

    def glitches(self, victim, injections, detail):
        variants, waves, cut = self.waveforms(victim, injections)
        labels = list(dict.fromkeys(label for label, _, _ in variants))
        members = defaultdict(list)
        for position, (label, _, _) in enumerate(variants):
            members[label].append(position)
        peaks = waves.max(axis=2)
        label_peak = np.array([peaks[members[label]].max(axis=0) for label in labels])
        label_cut = np.array([cut[members[label]].max(axis=0) for label in labels])
        margin = 1.0 + glitch.GRID_MARGIN
        screen = (label_peak.sum(axis=0) + label_cut.sum(axis=0)) * margin

        # Every aggressor at its own peak at once: the screen's height, with
        # the width of that glitch.
        receivers = waves.shape[1]
        aligned = np.zeros(receivers)
        for receiver in range(receivers):
            best = [members[label][int(peaks[members[label], receiver].argmax())] for label in labels]
            tops = waves[best, receiver, :].argmax(axis=1)
            shift = int(tops.max())
            total = np.zeros(waves.shape[2] + shift)
            for variant, top in zip(best, tops):
                total[shift - top: shift - top + waves.shape[2]] += waves[variant, receiver]
            aligned[receiver] = run_width(total >= total.max() / 2, int(total.argmax())) * STEP if total.max() > 0 else 0.0

        modes = {}
        for mode in MODES:
            windows = {label: [self.variant_window(mode, variants[position]) for position in members[label]]
                       for label in labels}
            if len(self.fault_overlap) == 2 and self.fault_overlap <= set(labels):
                joined = None
                for label in self.fault_overlap:
                    for window in windows[label]:
                        if window is not None:
                            joined = window if joined is None else interval_union(joined, window)
                if joined is not None:
                    for label in self.fault_overlap:
                        windows[label] = [joined for _ in windows[label]]
            modes[mode] = self.sum_envelopes(labels, members, waves, label_peak, label_cut, windows, mode, detail)
        entry = {"screen": screen, "aligned_width": aligned, "modes": modes}
        if detail:
            entry.update(variants=variants, labels=labels, members=members, label_peak=label_peak, waves=waves)
        return entry

    def variant_window(self, mode, variant):
        _, entries, instances = variant
        number = entries[0][2][0]
        intervals = []
        for instance in instances:
            flat, _ = self.driver_flat(number, instance)
            window = self.window(mode, flat)
            if window is None:
                continue
            if window == ANY:
                return ANY
            intervals += window
        return merge(intervals) or None

    def sum_envelopes(self, labels, members, waves, label_peak, label_cut, windows, mode, detail, only=None):
        """Height and width at each receiver of the sum of every aggressor's envelope over its window."""
        _, period = self.reference[mode]
        bins = int(round(period / STEP))
        receivers = waves.shape[1] if only is None else 1
        pick = slice(None) if only is None else slice(only, only + 1)
        total = np.zeros((receivers, bins))
        constant = np.zeros(receivers)
        scale = label_peak[:, pick].sum(axis=0)
        shapes = {}
        active = 0
        anytime = 0
        for position, label in enumerate(labels):
            live = [(variant, window) for variant, window in zip(members[label], windows[label]) if window is not None]
            if not live:
                continue
            active += 1
            constant += label_cut[position, pick]
            if any(window == ANY for _, window in live) or np.all(label_peak[position, pick] < SMALL_SHARE * scale):
                anytime += any(window == ANY for _, window in live)
                constant += label_peak[position, pick]
                shapes[label] = None
                continue
            shape = np.zeros((receivers, bins))
            for variant, window in live:
                np.maximum(shape, envelope(waves[variant, pick], window, bins), out=shape)
            total += shape
            if detail:
                shapes[label] = shape
        total += constant[:, None]
        top = total.max(axis=1)
        where = total.argmax(axis=1)
        widths = np.array([run_width(total[receiver] >= top[receiver] / 2, int(where[receiver])) * STEP
                           if top[receiver] > 0 else 0.0 for receiver in range(receivers)])
        result = {"height": top * (1.0 + glitch.GRID_MARGIN), "width": widths, "peak_bin": where,
                  "active": active, "anytime": anytime}
        if detail:
            result.update(windows=windows, shapes=shapes)
        return result


    def floor(self, net, curves, limits, state):
        """The height from which a victim needs its waveforms: the lowest DC immunity of its receivers, the screen's
        threshold, and where a receiver passes glitches on, the first height of the pass tables, so that no glitch is
        passed on with a width that only a DC bound gives."""
        lowest = min(limits[state][:, -1].min(), self.limits[(state, net["class"] in STRICT)])
        if any(curve is not None and curve["kind"] in PASSING for curve in curves):
            lowest = min(lowest, self.immunity.shares[0] * self.vdd)
        return lowest

    def phase_one(self, number):
        net = self.nets[number]
        receivers = self.receivers_of(net)
        if not receivers:
            return {"states": {}}
        curves, limits = self.curves(net, receivers)
        return self.analyse(number, lambda state, steady: steady.max() >= self.floor(net, curves, limits, state))


ACTIVE = None


def analyse_chunk(numbers):
    return [(number, ACTIVE.phase_one(number)) for number in numbers]


def analyse_states(tasks):
    found = []
    for number, states in tasks:
        result = ACTIVE.analyse(number, lambda state, _: state in states)
        found.append((number, {state: result["states"][state] for state in states}))
    return found


# PROPAGATION AND JUDGEMENT
class Judge:
    def __init__(self, check, results, wanted):
        self.check = check
        self.results = results
        self.wanted = wanted
        self.immunity = check.immunity
        self.vdd = check.vdd
        self.on_demand = 0
        self.prescreened = set()
        self.fails = {}
        self.worst = {}
        self.passed_on = 0
        self.hops = defaultdict(int)
        self.endings = defaultdict(int)
        self.beyond = 0
        self.lost = 0

    def node_instances(self, number):
        return list(PARTITIONS) if self.check.nets[number]["segments"][0][0] == "P" else [None]

    def targets(self, scope, instance, cell_instance):
        """Propagation nodes, with the output pin, of the nets that a cell drives; a partition net is one node in each instance."""
        check = self.check
        if scope == "T":
            return [((check.segment_net[("T", name)], None), pin) for name, pin in check.outputs["T"].get(cell_instance, [])]
        found = []
        for name, pin in check.outputs["P"].get(cell_instance, []):
            number = check.segment_net.get((instance, name))
            if number is not None:
                found.append(((number, instance if check.nets[number]["segments"][0][0] == "P" else None), pin))
        return found

    @staticmethod
    def place(scope, instance):
        return instance if scope == "P" else (scope if scope in PARTITIONS else None)

    def graph(self):
        check = self.check
        self.info = {}
        for number in sorted(self.wanted):
            net = check.nets[number]
            receivers = check.receivers_of(net)
            if receivers:
                curves, limits = check.curves(net, receivers)
                self.info[number] = (receivers, curves, limits)
        self.edges = defaultdict(set)
        nodes = [(number, instance) for number in self.info for instance in self.node_instances(number)]
        self.nodes = set(nodes)
        for number, instance in nodes:
            receivers, curves, _ = self.info[number]
            for position, (_, _, _, scope, cell_instance) in enumerate(receivers):
                if curves[position] is None or curves[position]["kind"] not in PASSING:
                    continue
                for target, _ in self.targets(scope, self.place(scope, instance), cell_instance):
                    if target in self.nodes:
                        self.edges[(number, instance)].add(target)
        waiting = defaultdict(int)
        for node in nodes:
            for target in self.edges[node]:
                waiting[target] += 1
        layer = [node for node in nodes if waiting[node] == 0]
        self.layers = []
        placed = 0
        while layer:
            self.layers.append(layer)
            placed += len(layer)
            following = []
            for node in layer:
                for target in self.edges[node]:
                    waiting[target] -= 1
                    if waiting[target] == 0:
                        following.append(target)
            layer = following
        if placed != len(nodes):
            stuck = [node for node in nodes if waiting[node] > 0][:3]
            names = ", ".join(check.nets[number]["name"] + (f" in {instance}" if instance else "") for number, instance in stuck)
            raise ReadError(f"a loop through passing receivers, at {names}")

    def run(self, pool):
        """Judge the nets layer by layer of the pass-on graph, so that every glitch passed on has arrived before its net is judged."""
        check = self.check
        incoming = {}
        for layer in self.layers:
            arrivals = {}
            needed = defaultdict(list)
            for node in layer:
                number = node[0]
                _, curves, limits = self.info[number]
                states = self.results[number]["states"]
                arrivals[node] = {(state, mode): incoming.pop((node, state, mode)) for state in STATES for mode in MODES
                                  if (node, state, mode) in incoming}
                for state, entry in states.items():
                    if "modes" in entry:
                        continue
                    extra = max((value[0] for key, value in arrivals[node].items() if key[0] == state), default=0.0)
                    if entry["devgan"].max() + extra >= check.floor(check.nets[number], curves, limits, state):
                        if state not in needed[number]:
                            needed[number].append(state)
                    else:
                        self.prescreened.add((number, state))
            tasks = [(number, tuple(states)) for number, states in needed.items()]
            if tasks:
                chunks = [tasks[first: first + 8] for first in range(0, len(tasks), 8)]
                parts = pool.imap_unordered(analyse_states, chunks) if pool else map(analyse_states, chunks)
                for part in parts:
                    for number, states in part:
                        self.results[number]["states"].update(states)
                        self.on_demand += len(states)
                        for state in states:
                            self.prescreened.discard((number, state))
            for node in layer:
                number = node[0]
                receivers, curves, limits = self.info[number]
                count = len(receivers)
                states = self.results[number]["states"]
                for state in STATES:
                    entry = states.get(state)
                    if entry is None and not any(key[0] == state for key in arrivals[node]):
                        continue
                    for mode in MODES:
                        if entry is None:
                            height, width = np.zeros(count), np.zeros(count)
                        elif "modes" in entry:
                            height, width = entry["modes"][mode]["height"], entry["modes"][mode]["width"]
                        else:
                            height, width = entry["devgan"], np.full(count, np.inf)
                        arrival = arrivals[node].get((state, mode))
                        if arrival is not None:
                            height = height + arrival[0]
                            width = np.maximum(width, arrival[1])
                        if check.fault_widen and check.fault_widen[0] == number:
                            width = width * check.fault_widen[1]
                        self.judge(node, state, mode, receivers, curves, limits[state], height, width, arrival, incoming)
        if incoming:
            raise ReadError(f"{len(incoming)} glitches were passed on to nets already judged")

    def judge(self, node, state, mode, receivers, curves, limits, height, width, arrival, incoming):
        number, instance = node
        net = self.check.nets[number]
        limit = limits[np.arange(len(receivers)), self.immunity.columns(width)]
        origin = arrival[2] if arrival else None
        for position, (flat, cell, pin, scope, cell_instance) in enumerate(receivers):
            value = float(height[position])
            if value <= 0:
                continue
            curve = curves[position]
            if curve is None:
                if arrival:
                    self.endings["output port"] += 1
                continue
            name = flat
            if scope == "P":
                name = f"{instance if arrival else 'u_part*'}/{flat.split('/', 1)[1]}"
            ratio = value / limit[position]
            key = (number, state, position)
            record = (ratio, value, float(width[position]), float(limit[position]), mode, name, origin, cell)
            if key not in self.worst or ratio > self.worst[key][0]:
                self.worst[key] = record
            kind = curve["kind"]
            if ratio > 1:
                if key not in self.fails or ratio > self.fails[key][0]:
                    self.fails[key] = record
                if arrival:
                    self.endings["fails at a " + ("passing" if kind in PASSING else kind) + " pin"] += 1
                continue
            if kind in ENDING:
                if arrival:
                    self.endings["reaches a " + kind + " pin"] += 1
                continue
            passed = self.immunity.pass_on(curve[state], self.vdd, value, float(width[position]))
            if passed == 0:
                if arrival:
                    self.endings["dies out"] += 1
                continue
            if passed is None:
                # Past the last height of the pass table the output is taken as a full swing.
                self.beyond += 1
                passed = (self.vdd, float(width[position]))
            depth = arrival[3] + 1 if arrival else 1
            source = origin or f"{net['level']}:{net['name']}"
            self.passed_on += 1
            self.hops[depth] += 1
            targets = [(target, pin_out) for target, pin_out in self.targets(scope, self.place(scope, instance), cell_instance)
                       if target in self.nodes]
            if not targets:
                self.lost += 1
            side = curve[state]
            for target, pin_out in targets:
                key_in = (target, side["output_states"].get(pin_out, side["output_state"]), mode)
                old = incoming.get(key_in)
                if old is None or passed[0] > old[0]:
                    incoming[key_in] = (passed[0], max(passed[1], old[1]) if old else passed[1], source, depth)
                else:
                    incoming[key_in] = (old[0], max(old[1], passed[1]), old[2], max(old[3], depth))


# DETAILS
def start_time(wave, window, peak_bin, bins):
    """Start of an aggressor's ramp within its window that gives its largest value at peak_bin (ps, on the axis of
    the peak, so that starts of different aggressors compare directly)."""
    length = len(wave)
    if window == ANY:
        return float(peak_bin - int(wave.argmax())) * STEP
    best, chosen = -1.0, None
    for low, span in window:
        starts = np.arange(int(math.floor(low / STEP)), int(math.floor((low + span) / STEP)) + 1)
        for lap in range(-1, length // bins + 2):
            offsets = peak_bin - starts + lap * bins
            valid = (offsets >= 0) & (offsets < length)
            if valid.any():
                values = wave[offsets[valid]]
                if values.max() > best:
                    best = float(values.max())
                    chosen = float(peak_bin - offsets[valid][int(values.argmax())]) * STEP
    return chosen


def details_record(check, number, state, mode, instance=None):
    """What a circuit simulation needs of one victim at its worst alignment."""
    net = check.nets[number]
    receivers = check.receivers_of(net)
    result = check.analyse(number, lambda other, _: other == state, detail=True)
    entry = result["states"][state]
    glitch_mode = entry["modes"][mode]
    _, limits = check.curves(net, receivers)
    columns = check.immunity.columns(glitch_mode["width"])
    limit = limits[state][np.arange(len(receivers)), columns]
    worst = int(np.argmax(glitch_mode["height"] / limit))
    period = check.reference[mode][1]
    bins = int(round(period / STEP))
    peak_bin = int(glitch_mode["peak_bin"][worst])
    place = instance or "u_part0"
    scope, local, cell, _, _ = net["drivers"][0]
    aggressors = []
    for position, label in enumerate(entry["labels"]):
        windows = glitch_mode["windows"][label]
        members = entry["members"][label]
        live = [(variant, window) for variant, window in zip(members, windows) if window is not None]
        if not live:
            continue
        variant, window = max(live, key=lambda item: entry["waves"][item[0], worst].max())
        shape = glitch_mode["shapes"].get(label)
        _, entries, instances = entry["variants"][variant]
        aggressor = entries[0][2][0]
        aggressor_instance = place if place in instances else instances[0]
        flat, aggressor_cell = check.driver_flat(aggressor, aggressor_instance)
        aggressors.append({
            "net": label, "segments": [list(segment) for segment in check.nets[aggressor]["segments"]],
            "instance": aggressor_instance, "driver": flat, "cell": aggressor_cell,
            "transition_ps": round(check.slew[flat] * 1e12, 2),
            "window_ps": "any" if window == ANY else [[round(low, 1), round(low + span, 1)] for low, span in window],
            "peak_V": round(float(entry["label_peak"][position, worst]), 5),
            "at_peak_V": round(float(shape[worst, peak_bin] if shape is not None else entry["label_peak"][position, worst]), 5),
            "start_ps": start_time(entry["waves"][variant, worst], window, peak_bin, bins)})
    aggressors.sort(key=lambda item: -item["at_peak_V"])
    return {
        "level": net["level"], "net": net["name"], "class": net["class"],
        "segments": [list(segment) for segment in net["segments"]], "corner": check.corner, "state": state,
        "mode": mode, "period_ps": period, "peak_time_ps": peak_bin * STEP,
        "victim_driver": {"pin": check.flat(scope, local, place), "cell": cell, "holding_ohm": round(entry["holding"], 1)},
        "receivers": [{"pin": flat if scope_r != "P" else f"{place}/{flat.split('/', 1)[1]}", "cell": cell_r,
                       "height_V": round(float(glitch_mode["height"][position]), 5),
                       "width_ps": "inf" if math.isinf(glitch_mode["width"][position]) else float(glitch_mode["width"][position]),
                       "immunity_V": None if math.isinf(limit[position]) else round(float(limit[position]), 5)}
                      for position, (flat, cell_r, _, scope_r, _) in enumerate(receivers)],
        "worst_receiver": worst,
        "screen_bound_V": round(float(entry["screen"].max()), 5),
        "aggressors": aggressors}


# FAULT CANDIDATES
def fault_candidates(check, judge):
    """Nets of this run for the planted faults: each passes here, with the reason it should fail under its fault."""
    found = {}
    failing = {key[0] for key in judge.fails}
    coupled = [(record, key) for key, record in judge.worst.items()
               if record[6] is None and key[0] not in failing
               and "modes" in judge.results[key[0]]["states"].get(key[1], {})]
    coupled.sort(key=lambda item: -item[0][0])

    def name(number):
        return f"{check.nets[number]['level']}:{check.nets[number]['name']}"

    for record, key in coupled:
        if 0.5 <= record[0] <= 0.85:
            factor = math.ceil(20.0 / record[0]) / 10
            found["scale_coupling"] = {"net": name(key[0]), "args": ["--scale-coupling", name(key[0]), f"{factor:.1f}"],
                                       "why": f"{record[0]:.2f} of its immunity at {record[5]}, coupling times {factor:.1f}"}
            break
    over_dc = []
    for record, key in coupled:
        number, state, position = key
        dc = judge.info[number][2][state][position, -1]
        if record[0] < 1 and record[1] > dc and record[2] > 0:
            over_dc.append((record[1] / dc, record, key, dc))
    if over_dc:
        _, record, key, dc = max(over_dc, key=lambda item: item[0])
        factor = math.ceil(1.5 * judge.immunity.widths[-1] / record[2])
        found["widen"] = {"net": name(key[0]), "args": ["--widen", name(key[0]), str(factor)],
                          "why": f"{millivolt(record[1])} mV at {record[2]:.0f} ps at {record[5]}, over its DC "
                                 f"immunity {millivolt(dc)} mV, widths times {factor}"}
    tried = set()
    for record, key in coupled:
        if record[0] < 0.3 or len(tried) >= 150 or key[:2] in tried:
            continue
        tried.add(key[:2])
        pair = overlap_pair(check, judge, *key)
        if pair:
            found["force_overlap"] = {"net": name(key[0]), "args": ["--force-overlap", *pair[0]], "why": pair[1]}
            break
    return found


def overlap_pair(check, judge, number, state, position):
    result = check.analyse(number, lambda other, _: other == state, detail=True)
    entry = result["states"][state]
    labels = entry["labels"]
    order = np.argsort(-entry["label_peak"][:, position])[:6]
    limits = judge.info[number][2][state]
    for mode in MODES:
        windows = entry["modes"][mode]["windows"]
        period = check.reference[mode][1]
        for first in order:
            for second in order:
                if second <= first:
                    continue
                a, b = labels[first], labels[second]
                if any(window in (None, ANY) for window in windows[a] + windows[b]):
                    continue
                spans_a = merge([span for window in windows[a] for span in window])
                spans_b = merge([span for window in windows[b] for span in window])
                if not apart(spans_a, spans_b, period):
                    continue
                joined = merge(spans_a + spans_b)
                trial = dict(windows)
                trial[a] = [joined for _ in windows[a]]
                trial[b] = [joined for _ in windows[b]]
                forced = check.sum_envelopes(labels, entry["members"], entry["waves"], entry["label_peak"],
                                             np.zeros_like(entry["label_peak"]), trial, mode, False, only=position)
                height, width = forced["height"][0], forced["width"][0]
                limit = limits[position, check.immunity.column(width)]
                if height > 1.02 * limit:
                    return (a, b), (f"{a} and {b} apart in {mode}; with their windows joined, {millivolt(height)} mV at "
                                    f"{picosecond(width)} ps against {millivolt(limit)} mV")
    return None


def apart(first, second, period):
    for low_a, span_a in first:
        for low_b, span_b in second:
            for lap in (-period, 0, period):
                if low_a < low_b + lap + span_b and low_b + lap < low_a + span_a:
                    return False
    return True


# REPORT
def fail_line(check, key, record):
    number, state, _ = key
    _, value, width, limit, _, name, origin, _ = record
    net = check.nets[number]
    text = (f"NOISE FAIL {net['level']} {net['class']} {net['name']} {check.corner} {state} {name} "
            f"{millivolt(value)} mV at {picosecond(width)} ps of {millivolt(limit)} mV")
    if origin:
        text += f" from {origin}"
    return text


def decomposition(check, judge):
    """Reasons that the screen's failing records (net, state) pass here, from the couplings alone."""
    reasons = defaultdict(set)
    for number, result in judge.results.items():
        if number not in judge.info:
            continue
        net = check.nets[number]
        strict = net["class"] in STRICT
        limits = judge.info[number][2]
        for state, entry in result["states"].items():
            if "screen" not in entry:
                continue
            screen_limit = check.limits[(state, strict)]
            if not (entry["screen"].max() > screen_limit and entry["devgan"].max() > screen_limit):
                continue
            limit = limits[state]
            rows = np.arange(limit.shape[0])
            columns = judge.immunity.columns
            dc_fail = np.any(entry["screen"] > limit[:, -1])
            width_fail = np.any(entry["screen"] > limit[rows, columns(entry["aligned_width"])])
            window_fail = any(np.any(entry["modes"][mode]["height"] > limit[:, -1]) for mode in MODES)
            both_fail = any(np.any(entry["modes"][mode]["height"] > limit[rows, columns(entry["modes"][mode]["width"])])
                            for mode in MODES)
            key = (number, state)
            reasons["screen fails"].add(key)
            if not dc_fail:
                reasons["passes at DC with the table"].add(key)
            elif not both_fail and not width_fail and not window_fail:
                reasons["passes with width and windows together"].add(key)
            elif not width_fail and not window_fail:
                reasons["passes with width or windows alone"].add(key)
            elif not width_fail and not both_fail:
                reasons["passes with width alone"].add(key)
            elif not window_fail:
                reasons["passes with windows alone"].add(key)
            if both_fail:
                reasons["fails the check"].add(key)
                if not width_fail:
                    reasons["fails the check, passes with width alone"].add(key)
    return reasons


def screen_log(path):
    found = []
    if path is None:
        return found
    for line in Path(path).read_text().splitlines():
        match = re.match(r"GLITCH FAIL (\S+) (\S+) (\S+) (SS|FF|TT) (low|high) ([\d.]+) mV of ([\d.]+) mV$", line)
        if match:
            found.append((match.group(1), match.group(3), match.group(4), match.group(5), float(match.group(6)),
                          float(match.group(7))))
    if not found:
        raise ReadError(f"{path} has no GLITCH FAIL line")
    return found


def report(args, runs, elapsed):
    out = []
    lines = []
    failed = 0
    first_check = runs[0][0]
    corners = ", ".join(check.corner for check, _ in runs)
    counts = defaultdict(int)
    for number in runs[0][1].info:
        net = first_check.nets[number]
        counts[(net["level"], net["class"])] += 1

    # SUMMARY LINES
    for level in LEVELS:
        for kind in CLASSES:
            if not counts[(level, kind)]:
                continue
            records = [(check, key, record) for check, judge in runs for key, record in judge.worst.items()
                       if check.nets[key[0]]["level"] == level and check.nets[key[0]]["class"] == kind]
            failing = {key[0] for check, judge in runs for key in judge.fails
                       if check.nets[key[0]]["level"] == level and check.nets[key[0]]["class"] == kind}
            if records:
                check, key, record = max(records, key=lambda item: item[2][0])
                tail = (f"worst {check.nets[key[0]]['name']} {millivolt(record[1])} mV at {picosecond(record[2])} ps "
                        f"of {millivolt(record[3])} mV ({check.corner}, {key[1]} victim, {record[4]})")
            else:
                tail = "no glitch"
            out.append(f"NOISE {level} {kind} nets {counts[(level, kind)]} fail {len(failing)} {tail}")
    fails = sorted(((check, key, record) for check, judge in runs for key, record in judge.fails.items()),
                   key=lambda item: -item[2][0])
    if fails:
        failed = 1
    out += [fail_line(check, key, record) for check, key, record in fails]
    print("\n".join(out))

    # REPORT FILE
    table = runs[0][0].immunity
    lines += [f"# Noise check of {args.top_run} with {args.part_run}", ""]
    lines += [f"Receiver immunity from {table.path}" + (f" ({table.note})." if table.note else "."),
              f"Windows from the timer's tables in {args.windows}. Corners {corners}; run time {elapsed:.0f} s "
              f"with {args.jobs} processes.", ""]
    lines += ["| mode | reference clock | period (ps) |", "|---|---|---|"]
    for mode in MODES:
        clock, period = first_check.reference[mode]
        lines.append(f"| {mode} | {clock} | {period:.0f} |")
    lines += ["", "## Nets by level and class", "",
              "Victims are the nets with receivers. Waveforms: the glitch was computed with windows; the others "
              "passed the pre-screen (steady-state bound plus the glitch passed on from upstream under the lowest DC "
              "immunity of the receivers). Failing nets are counted once; propagated: nets whose failing receivers "
              "carry a glitch passed on from upstream.", "",
              "| level | class | nets | corner | waveforms | failing | propagated | worst height / immunity |",
              "|---|---|---|---|---|---|---|---|"]
    for level in LEVELS:
        for kind in CLASSES:
            if not counts[(level, kind)]:
                continue
            for check, judge in runs:
                members = [number for number in judge.info if check.nets[number]["level"] == level
                           and check.nets[number]["class"] == kind]
                waveform = sum(1 for number in members
                               if any("modes" in entry for entry in judge.results[number]["states"].values()))
                failing = {key[0] for key, record in judge.fails.items() if check.nets[key[0]]["level"] == level
                           and check.nets[key[0]]["class"] == kind}
                propagated = {key[0] for key, record in judge.fails.items() if key[0] in failing and record[6]}
                worst = max((record[0] for key, record in judge.worst.items() if check.nets[key[0]]["level"] == level
                             and check.nets[key[0]]["class"] == kind), default=0.0)
                lines.append(f"| {level} | {kind} | {len(members)} | {check.corner} | {waveform} | {len(failing)} | "
                             f"{len(propagated)} | {worst:.2f} |")
    lines.append("")
    for check, judge in runs:
        computed = sum(1 for number in judge.info for entry in judge.results[number]["states"].values() if "modes" in entry)
        quiet = sum(1 for number in judge.info if not judge.results[number]["states"])
        prescreened = {number for number, _ in judge.prescreened}
        passed_whole = {number for number in prescreened
                        if all("modes" not in entry for entry in judge.results[number]["states"].values())}
        anytime = sum(1 for number in judge.info for entry in judge.results[number]["states"].values()
                      if "modes" in entry and any(math.isinf(value) for mode in MODES for value in entry["modes"][mode]["width"]))
        lines.append(f"- {check.corner}: {len(judge.info)} victims, {quiet} with no coupling to a switching net; "
                     f"{len(passed_whole)} nets passed the pre-screen in every state without a waveform; "
                     f"{computed} net states computed with waveforms, {judge.on_demand} of them only once a passed-on "
                     f"glitch arrived; {anytime} net states have a receiver whose glitch stays above half its height "
                     f"for the whole period (width read at DC), because aggressors without a window dominate.")
    lines.append("")

    # WORST NETS
    lines += ["## Worst nets", "", "Height over immunity at the worst receiver, with the largest contributions at "
              "the worst alignment (aggressor, window of ramp starts in ps on the reference period, its own peak).", ""]
    by_net = {}
    for check, judge in runs:
        for key, record in judge.worst.items():
            if key[0] not in by_net or record[0] > by_net[key[0]][2][0]:
                by_net[key[0]] = (check, key, record)
    worst_nets = sorted(by_net.values(), key=lambda item: -item[2][0])[:20]
    details = {"check": [], "screen": []}
    for check, key, record in worst_nets:
        number, state, _ = key
        ratio, value, width, limit, mode, name, origin, cell = record
        net = check.nets[number]
        lines.append(f"- {net['level']} {net['class']} {net['name']} {check.corner} {state} {mode}: {millivolt(value)} mV "
                     f"at {picosecond(width)} ps of {millivolt(limit)} mV ({ratio:.2f}) at {name} {cell}"
                     + (f", with a glitch passed on from {origin}" if origin else ""))
        entry = check_entry(check, runs, number, state)
        if entry is not None and "modes" in entry:
            record_detail = details_record(check, number, state, mode)
            details["check"].append(record_detail)
            for aggressor in record_detail["aggressors"][:5]:
                window = aggressor["window_ps"]
                text = "any time" if window == "any" else ", ".join(f"[{low:.0f}, {high:.0f}]" for low, high in window)
                lines.append(f"  - {aggressor['net']}: window {text}, peak {millivolt(aggressor['peak_V'])} mV, "
                             f"{millivolt(aggressor['at_peak_V'])} mV at the worst alignment")
    lines.append("")

    # PROPAGATION
    lines += ["## Propagation", "",
              "A glitch that passes a logic, buffer or clock gate clock pin leaves the cell as the pass table gives it "
              "and is added, peak on peak, to the coupled glitch at every receiver of the output net, in the output's "
              "quiet state. Partition nets are followed in each instance. Counts are over corners, modes and states.", "",
              "| corner | passed on | beyond the pass table | driving no judged net | longest chain (cells) |",
              "|---|---|---|---|---|"]
    for check, judge in runs:
        longest = max(judge.hops, default=0)
        lines.append(f"| {check.corner} | {judge.passed_on} | {judge.beyond} | {judge.lost} | {longest} |")
    lines.append("")
    for check, judge in runs:
        chain = ", ".join(f"{count} at {depth}" for depth, count in sorted(judge.hops.items()))
        endings = ", ".join(f"{count} {what}" for what, count in sorted(judge.endings.items()))
        lines.append(f"- {check.corner}: passed on after n cells: {chain or 'none'}; where passed-on glitches end: "
                     f"{endings or 'none'}.")
    lines.append("")

    # SCREEN EXCESS
    lines += ["## The screen's excess", "",
              "The screen's failing net states (net, corner, state) recomputed in this run (own waveforms summed at their "
              "peaks over the screen's threshold), judged here from the couplings alone against the table: at DC "
              "with no windows, with the width of the glitch that reaches the screen's height (every aggressor at "
              "its peak at once), with windows at DC, and with both.", "",
              "| corner | screen fails | passes at DC with the table | width alone | windows alone | width or windows "
              "alone | only both | fails the check | of which pass with width alone |", "|---|---|---|---|---|---|---|---|---|"]
    columns = ["screen fails", "passes at DC with the table", "passes with width alone", "passes with windows alone",
               "passes with width or windows alone", "passes with width and windows together", "fails the check",
               "fails the check, passes with width alone"]
    totals = defaultdict(set)
    for check, judge in runs:
        reasons = decomposition(check, judge)
        lines.append(f"| {check.corner} | " + " | ".join(str(len(reasons[column])) for column in columns) + " |")
        for column in columns:
            totals[column] |= {key[0] for key in reasons[column]}
    lines.append("| nets | " + " | ".join(str(len(totals[column])) for column in columns) + " |")
    lines += ["", "A net is counted in the last row under every reason that holds for one of its states.", ""]

    # SCREEN WORST
    screen_records = []
    for check, judge in runs:
        for number, result in judge.results.items():
            net = check.nets[number]
            for state, entry in result["states"].items():
                if "screen" in entry:
                    limit = check.limits[(state, net["class"] in STRICT)]
                    screen_records.append((float(min(entry["screen"].max(), entry["devgan"].max())) / limit, check, number, state))
    screen_records.sort(key=lambda item: -item[0])
    seen = set()
    for ratio, check, number, state in screen_records:
        if number in seen or len(seen) >= 20:
            continue
        seen.add(number)
        entry = check_entry(check, runs, number, state)
        mode = max(MODES, key=lambda item: float(entry["modes"][item]["height"].max()))
        record_detail = details_record(check, number, state, mode)
        record_detail["screen_ratio"] = round(ratio, 3)
        details["screen"].append(record_detail)
    logged = screen_log(args.screen_log)
    if logged:
        recomputed = {}
        for check, judge in runs:
            for number, result in judge.results.items():
                net = check.nets[number]
                for state, entry in result["states"].items():
                    if "screen" in entry:
                        recomputed[(net["level"], net["name"], check.corner, state)] = float(entry["screen"].max())
        theirs = []
        for level, name, corner, state, bound, _ in logged:
            if (level, name) not in {item[:2] for item in theirs}:
                theirs.append((level, name, corner, state, bound))
            if len(theirs) == 20:
                break
        ours = {(item["level"], item["net"]) for item in details["screen"]}
        pairs = [(recomputed[item[:4]], item[4] / 1000, item[:4]) for item in logged if item[:4] in recomputed]
        spread = [mine / theirs_value - 1 for mine, theirs_value, _ in pairs]
        lines += [f"Of the screen's 20 worst nets in {args.screen_log}, {sum(1 for item in theirs if item[:2] in ours)} "
                  "are among the 20 worst recomputed here (details.json, screen). Over the "
                  f"{len(pairs)} failing net states of that log that this run recomputed, the bound here is "
                  f"{100 * min(spread):+.2f}% to {100 * max(spread):+.2f}% of the screen's." if pairs else
                  "No failing net state of that log was recomputed here.", ""]
        newer = [str(path) for path in (Path(run) / "parasitics" / f"{check.corner}.spef"
                                        for run in (args.part_run, args.top_run) for check, _ in runs)
                 if path.stat().st_mtime > Path(args.screen_log).stat().st_mtime]
        if newer:
            lines += [f"The screen's log is older than {', '.join(sorted(set(newer)))}, so its nets may not be "
                      "those of these parasitics and the comparison does not hold.", ""]
        if pairs:
            lowest = sorted(pairs, key=lambda item: item[0] / item[1])[:3]
            lines += ["Largest shortfalls against the screen: " + ", ".join(
                f"{' '.join(key)} {millivolt(mine)} mV against {millivolt(theirs_value)} mV"
                for mine, theirs_value, key in lowest) + ".", ""]
    Path(args.out, "details.json").write_text(json.dumps(details, indent=1) + "\n")

    # FAULT CANDIDATES
    plan = []
    for check, judge in runs:
        for kind, candidate in fault_candidates(check, judge).items():
            if kind not in {item[0] for item in plan}:
                plan.append((kind, check.corner, candidate))
    with open(Path(args.out, "faults.txt"), "w") as handle:
        for kind, corner, candidate in plan:
            handle.write(f"{kind} {corner} {candidate['net']} {' '.join(candidate['args'])}\n")
    lines += ["## Planted faults", "", "Nets of this run that the planted faults use (faults.txt):", ""]
    lines += [f"- {kind}: {candidate['net']} at {corner}, {candidate['why']}" for kind, corner, candidate in plan] or ["- none found"]
    lines.append("")

    lines += ["## Failing receivers", ""]
    lines += [f"- {line[len('NOISE FAIL '):]}" for line in out if line.startswith("NOISE FAIL")] or ["- none"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    return failed


def check_entry(check, runs, number, state):
    for run_check, judge in runs:
        if run_check is check:
            return judge.results[number]["states"].get(state)
    return None


def main():
    parser = argparse.ArgumentParser(description="crosstalk glitch height and width at every receiver against its immunity")
    parser.add_argument("--part-run", required=True, help="sign-off run folder of the partition")
    parser.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--windows", required=True, help="folder of the timer's window tables")
    parser.add_argument("--immunity", required=True, help="receiver noise immunity table (JSON)")
    parser.add_argument("--thresholds", required=True, help="the screen's thresholds and holding resistances")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--out", required=True, help="folder for details.json and faults.txt")
    parser.add_argument("--report", required=True)
    parser.add_argument("--screen-log", help="the screen's log, to compare its worst nets")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--nets", nargs="+", metavar="LEVEL:NET",
                        help="judge only these victims, with glitches passed on only among them")
    parser.add_argument("--scale-coupling", nargs=2, metavar=("LEVEL:NET", "FACTOR"))
    parser.add_argument("--force-overlap", nargs=2, metavar=("AGGRESSOR", "AGGRESSOR"))
    parser.add_argument("--widen", nargs=2, metavar=("LEVEL:NET", "FACTOR"))
    args = parser.parse_args()
    for item in (args.nets or []) + [option[0] for option in (args.scale_coupling, args.widen) if option]:
        if ":" not in item or item.split(":", 1)[0] not in LEVELS:
            parser.error("nets are given as LEVEL:NET with LEVEL one of " + ", ".join(LEVELS))

    start = time.time()
    runs = []
    try:
        for path in (args.thresholds, args.sdc, args.shift_sdc, args.crossings, args.immunity):
            if not Path(path).exists():
                raise ReadError(f"missing {path}")
        Path(args.out).mkdir(parents=True, exist_ok=True)
        immunity = Immunity(args.immunity)
        parsed = {}
        global ACTIVE
        for corner in args.corners:
            views = []
            for run in (args.part_run, args.top_run):
                path = Path(run) / "parasitics" / f"{corner}.spef"
                if not path.exists():
                    raise ReadError(f"missing {path}")
                if path not in parsed:
                    parsed[path] = glitch.Spef(path)
                views.append(parsed[path])
            check = Noise(args, corner, *views, immunity)
            check.prepare()
            numbers = list(range(len(check.nets)))
            if args.nets:
                wanted = {tuple(item.split(":", 1)) for item in args.nets}
                numbers = [number for number in numbers if (check.nets[number]["level"], check.nets[number]["name"]) in wanted]
                found = {(check.nets[number]["level"], check.nets[number]["name"]) for number in numbers}
                if found != wanted:
                    raise ReadError("no net " + ", ".join(":".join(item) for item in sorted(wanted - found)))
            ACTIVE = check
            loaded = time.time()
            chunks = [numbers[first: first + CHUNK] for first in range(0, len(numbers), CHUNK)]
            results = {}
            pool = multiprocessing.get_context("fork").Pool(args.jobs) if args.jobs > 1 else None
            try:
                for part in (pool.imap_unordered(analyse_chunk, chunks) if pool else map(analyse_chunk, chunks)):
                    results.update(part)
                computed = time.time()
                judge = Judge(check, results, set(numbers))
                judge.graph()
                judge.run(pool)
            finally:
                if pool:
                    pool.terminate()
            print(f"NOISE {corner}: read in {loaded - start:.0f} s, glitches in {computed - loaded:.0f} s, "
                  f"propagation in {time.time() - computed:.0f} s", flush=True)
            runs.append((check, judge))
            start = time.time()
        status = report(args, runs, time.time() - START)
    except ReadError as problem:
        print(f"NOISE ERROR {problem}")
        sys.exit(2)
    except Exception as problem:
        traceback.print_exc()
        print(f"NOISE ERROR {type(problem).__name__}: {problem}")
        sys.exit(2)
    sys.exit(status)


START = time.time()

if __name__ == "__main__":
    main()
