#!/usr/bin/env python3
"""Peak-noise screen of a level's trial route, for the double-spacing rule.

Each signal net of the trial route's extraction is a lumped victim: its
driver holds it through the holding resistance R that the peak-noise bound
uses (the Liberty slope, scripts/glitch/glitch.py), against its total
capacitance C, couplings included. Each aggressor ramps over its driver's
fastest transition t and injects through its coupling Cc, and the peaks
add, every aggressor at once, as in the bound:

    V = sum over aggressors of VDD * Cc / C * (tau / t) * (1 - exp(-t / tau)),
    tau = R * C

This is the bound's ramp step without the victim's wire resistance, which
raises the bound at the far receivers, so the screen lists a net whose
peak reaches `margin` of its threshold, not the whole threshold. Nets of
the scan enable and reset trees take the stricter threshold. A net that a
hardened block drives takes the holding resistance of a stated cell, since
the block's timing view gives no holding resistance; the partition's outputs
are driven by BUFx2 buffers and hold delay cells. A net driven through an
input port is judged by the bound alone, as its driver lies outside the
level. The bound
after routing, on both levels, judges the result.
"""
import argparse
import math
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "glitch"))
from glitch import MACROS, ReadError, Spef, read_liberty  # noqa: E402

TIE = ("TIEHI", "TIELO")


def read_transitions(path):
    transitions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ReadError(f"{path}:{number}: {len(fields)} fields, 4 expected")
            driver, _, rise, fall = fields
            values = [float(value) for value in (rise, fall) if value not in ("", "NaN")]
            if values:
                transitions[driver.replace("\\", "")] = min(values) * 1e-12
    return transitions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--transitions", required=True)
    parser.add_argument("--strict", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--thresholds", required=True)
    parser.add_argument("--corner", required=True, choices=("SS", "FF"))
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--strict-margin", type=float, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MASTER", "CELL/PIN"),
                        help="a hardened block whose output pins count as driven by CELL/PIN")
    parser.add_argument("--dump", help="every victim's screened peak over its threshold")
    args = parser.parse_args()

    with open(args.thresholds, "rb") as handle:
        corner = tomllib.load(handle)["corner"][args.corner]
    with open(args.strict) as handle:
        strict = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    transitions = read_transitions(args.transitions)
    spef = Spef(args.spef)

    # Drivers: an instance's output pin or an input port.
    drivers = {}
    for net in spef.nets.values():
        found = [(instance, pin, cell) for instance, pin, direction, cell in net.pins if direction == "O"]
        found += [(port, None, None) for port, direction in net.ports if direction == "I"]
        if len(found) == 1:
            drivers[net.name] = found[0]
    blocks = {master: tuple(driver.split("/")) for master, driver in args.block}
    cells = {cell for _, _, cell in drivers.values() if cell and cell not in blocks}
    cells |= {cell for cell, _ in blocks.values()}
    directory = Path(args.liberty_dir)
    libraries = [path for path in sorted(directory.glob(f"asap7sc7p5t_*_{args.corner}_nldm_2*.lib*"))
                 if "250407" not in path.name]
    libraries += [directory / f"{name}.lib" for name in MACROS if (directory / f"{name}.lib").exists()]
    resistance = {}
    for path in libraries:
        resistance.update(read_liberty(path, cells))

    coupled = defaultdict(lambda: defaultdict(float))
    for a, b, value in spef.couplings:
        net_a, net_b = spef.owner(a), spef.owner(b)
        if net_a != net_b:
            coupled[net_a][net_b] += value * 1e-12
            coupled[net_b][net_a] += value * 1e-12

    def transition(net):
        instance, pin, cell = drivers.get(net, (None, None, None))
        if instance is None or (cell or "").startswith(TIE):
            return None
        name = f"{instance}/{pin}" if pin else instance
        if name not in transitions:
            raise ReadError(f"driver {name} of {net} has no transition")
        return transitions[name]

    listed = []
    victims = 0
    dump = open(args.dump, "w") if args.dump else None
    for net in spef.nets.values():
        receivers = [pin for pin in net.pins if pin[2] == "I"] + [port for port in net.ports if port[1] == "O"]
        if net.name not in drivers or not receivers or net.name not in coupled:
            continue
        instance, pin, cell = drivers[net.name]
        if cell is None:
            # A port: its driver lies outside the level, which the bound judges
            # with both levels; the screen takes the port's own buffer, if any.
            continue
        if cell.startswith(TIE):
            continue
        if cell in blocks:
            cell, pin = blocks[cell]
        pins = resistance.get(cell, {})
        values = pins.get(pin) or pins.get(pin.split("[")[0])
        if values is None:
            raise ReadError(f"driver {cell}/{pin} of {net.name} has no resistance in the Liberty files")
        holding = max(values.values())
        total = net.total * 1e-12
        tau = holding * total
        peak = 0.0
        for aggressor, value in coupled[net.name].items():
            step = transition(aggressor)
            if step is None or step <= 0:
                continue
            peak += corner["vdd"] * value / total * (tau / step) * (1 - math.exp(-step / tau))
        klass = "strict" if net.name in strict else "standard"
        limit = min(corner[f"{klass}_up"], corner[f"{klass}_down"])
        ratio = peak / limit
        victims += 1
        if dump:
            dump.write(f"{net.name} {klass} {ratio:.4f}\n")
        if ratio >= (args.strict_margin if klass == "strict" else args.margin):
            listed.append(net.name)
    with open(args.output, "w") as handle:
        handle.write(f"# generated by flow/common/noise_screen.py from {args.spef}: nets whose screened "
                     f"peak at {args.corner} reaches {args.margin} of their threshold "
                     f"({args.strict_margin} for the stricter class)\n")
        handle.write("".join(f"{name}\n" for name in sorted(listed)))
    strict_listed = len([name for name in listed if name in strict])
    print(f"NOISE SCREEN {len(listed)} of {victims} victims listed at {args.corner}: {len(listed) - strict_listed} "
          f"at or over {args.margin} of the standard threshold, {strict_listed} at or over "
          f"{args.strict_margin} of the stricter one")


if __name__ == "__main__":
    try:
        main()
    except (ReadError, OSError, KeyError, ValueError) as error:
        print(f"NOISE SCREEN ERROR {error}", file=sys.stderr)
        sys.exit(2)
