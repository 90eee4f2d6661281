#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ("SS", "FF")
FLAVOURS = {"R": "rvt", "L": "lvt", "SL": "slvt"}
INVERTER = re.compile(r"^\s*(INV(x|xp)(\d+)_ASAP7_75t_(R|L|SL))\s", re.M)
TIE = re.compile(r"^\s*(TIE(HI|LO)x1_ASAP7_75t_(R|L|SL))\s", re.M)

# The output leaves its rail by this share of the supply at the threshold.
RAIL_SHARE = 0.10
STRICT_SHARE = 0.5
STRICT_REASON = (
    "clock, scan enable, reset and asynchronous crossing nets have no quiet window: "
    "a glitch at any time can make an edge, clear a register or be sampled by a "
    "synchronizer, and their receivers are clock pins, reset pins and flip-flop inputs "
    "whose switching levels the inverter's transfer only approximates, so they take "
    "half the standard threshold")


def fail(message):
    print(f"THRESHOLD ERROR {message}")
    sys.exit(2)


def drive(match):
    strength = match.group(3)
    return float("0." + strength[1:]) if match.group(2) == "xp" else float(strength)


def liberty_supply(platform, corner):
    path = Path(platform) / "lib/NLDM" / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
    if not path.exists():
        fail(f"missing {path}")
    with gzip.open(path, "rt") as handle:
        head = handle.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        fail(f"no nom_voltage or nom_temperature in {path}")
    return float(voltage.group(1)), float(temperature.group(1)), path.name


def subcircuits(netlist, cell):
    # The cell with the parasitic networks that it instantiates, devices renamed
    # with a leading N, which the model's compiled device needs.
    text = Path(netlist).read_text()
    blocks = []
    for block in re.finditer(r"^\.subckt\s+(\S+).*?^\.ends", text, re.M | re.S | re.I):
        name = block.group(1)
        if name == cell or name.startswith(f"PM_{cell}%"):
            lines = []
            for line in block.group(0).splitlines():
                line = re.sub(r"\s\$.*", "", line)
                if line.strip() == "+":
                    continue
                # The fin count sets the width in BSIM-CMG, which takes no W.
                if re.match(r"^M\w*\s", line):
                    line = "N" + re.sub(r"\sW=\S+", "", line, flags=re.I)
                lines.append(line)
            blocks.append("\n".join(lines))
    if not any(re.match(rf"\.subckt\s+{re.escape(cell)}\s", block, re.I) for block in blocks):
        fail(f"{cell} not found in {netlist}")
    return "\n\n".join(blocks)


def run_deck(work, name, deck):
    path = work / f"{name}.sp"
    path.write_text(deck)
    result = subprocess.run(["ngspice", "-b", path.name], cwd=work, capture_output=True, text=True)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or re.search(r"^Error|fatal", result.stdout + result.stderr, re.M | re.I):
        fail(f"ngspice failed on {path}, see {work / (name + '.log')}")
    data = work / f"{name}.txt"
    if not data.exists():
        fail(f"ngspice wrote no {data}")
    rows = []
    for line in data.read_text().splitlines():
        fields = line.split()
        if fields:
            rows.append([float(value) for value in fields])
    if not rows:
        fail(f"{data} is empty")
    return rows


def deck_head(models, corner, temperature, cells_text):
    return (f"* {corner} DC\n"
            f".include {models}/7nm_{corner}.pm\n"
            f"{cells_text}\n"
            f".temp {temperature}\n")


def transfer(work, models, netlist, cell, corner, vdd, temperature):
    step = vdd / 2000
    deck = deck_head(models, corner, temperature, subcircuits(netlist, cell)) + (
        f"vdd vdd 0 {vdd}\n"
        f"vin in 0 0\n"
        f"xcell 0 vdd in out {cell}\n"
        f".dc vin 0 {vdd} {step}\n"
        f".control\nrun\nwrdata {cell}_{corner}_dc.txt v(out)\n.endc\n.end\n")
    rows = run_deck(work, f"{cell}_{corner}_dc", deck)
    points = [(row[0], row[1]) for row in rows]
    if abs(points[0][1] - vdd) > 0.02 * vdd or abs(points[-1][1]) > 0.02 * vdd:
        fail(f"{cell} at {corner} does not swing rail to rail")

    def crossing(level, falling):
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if (y0 >= level > y1) if falling else (y0 <= level < y1):
                return x0 + (level - y0) * (x1 - x0) / (y1 - y0)
        fail(f"{cell} at {corner} never crosses {level:.4f} V")

    # A low victim's glitch up moves the output down from VDD; a high
    # victim's glitch down, read from the top rail, moves it up from ground.
    up = crossing(vdd * (1 - RAIL_SHARE), True)
    down = vdd - crossing(vdd * RAIL_SHARE, True)
    return up, down


def holding(work, models, netlist, cell, pin, corner, vdd, temperature, state, level, input_level=None):
    # Secant resistance with the output pulled to the threshold level: above
    # the linear region the current flattens, so this is the largest value
    # for any glitch that stays under the threshold.
    forced = level if state == "low" else vdd - level
    source = f"vin in 0 {input_level}\n" if input_level is not None else ""
    ports = f"0 vdd in {pin}" if input_level is not None else f"0 vdd {pin}"
    deck = deck_head(models, corner, temperature, subcircuits(netlist, cell)) + (
        f"vdd vdd 0 {vdd}\n{source}"
        f"vout {pin} 0 {forced}\n"
        f"xcell {ports} {cell}\n"
        f".op\n.control\nrun\nwrdata {cell}_{corner}_{state}_hold.txt i(vout)\n.endc\n.end\n")
    rows = run_deck(work, f"{cell}_{corner}_{state}_hold", deck)
    current = abs(rows[0][-1])
    if current <= 0:
        fail(f"{cell} at {corner} holds no current")
    return abs(forced - (0.0 if state == "low" else vdd)) / current


def main():
    parser = argparse.ArgumentParser(description="noise thresholds of the design's smallest inverter")
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", help="folder for the decks, a temporary one if not given")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists of the design")
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    models = pdk / "models/ngspice"
    osdi = pdk / "models/osdi/bsimcmg.osdi"
    for path in (models / "7nm_SS.pm", models / "7nm_FF.pm", osdi):
        if not path.exists():
            fail(f"missing {path}")

    # RECEIVER AND TIE CELLS OF THE DESIGN
    inverters = {}
    ties = set()
    for netlist in args.netlists:
        text = Path(netlist).read_text()
        for match in INVERTER.finditer(text):
            inverters.setdefault(drive(match), set()).add((match.group(1), match.group(4)))
        for match in TIE.finditer(text):
            ties.add((match.group(1), match.group(2), match.group(3)))
    if not inverters:
        fail("no inverter in the netlists")
    smallest = min(inverters)
    receivers = sorted(inverters[smallest])

    # SIMULATIONS
    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="noise_thresholds_"))
    work.mkdir(parents=True, exist_ok=True)
    (work / ".spiceinit").write_text(f"osdi {osdi}\n")
    corners = {}
    for corner in CORNERS:
        vdd, temperature, liberty = liberty_supply(platform, corner)
        curves = {}
        for cell, flavour in receivers:
            netlist = pdk / f"netlist/asap7sc7p5t_28_{flavour}.sp"
            curves[cell] = transfer(work, models, netlist, cell, corner, vdd, temperature)
        up = min(value[0] for value in curves.values())
        down = min(value[1] for value in curves.values())
        resistances = {}
        for cell, flavour in receivers:
            netlist = pdk / f"netlist/asap7sc7p5t_28_{flavour}.sp"
            resistances[cell] = {
                "low": holding(work, models, netlist, cell, "out", corner, vdd, temperature, "low", up, vdd),
                "high": holding(work, models, netlist, cell, "out", corner, vdd, temperature, "high", down, 0.0)}
        for cell, kind, flavour in sorted(ties):
            netlist = pdk / f"netlist/asap7sc7p5t_28_{flavour}.sp"
            state = "high" if kind == "HI" else "low"
            pin = "H" if kind == "HI" else "L"
            level = down if state == "high" else up
            resistances[cell] = {state: holding(work, models, netlist, cell, pin, corner, vdd, temperature, state, level)}
        corners[corner] = dict(vdd=vdd, temperature=temperature, liberty=liberty, curves=curves,
                               up=up, down=down, resistances=resistances)

    # THRESHOLD FILE
    lines = [
        "# Generated by scripts/glitch/thresholds.py (make noise_thresholds) from DC simulations of the kit's cells; do not edit.",
        f"receiver = \"{receivers[0][0].split('_')[0]}\"",
        f"receiver_cells = [{', '.join(repr(cell).replace(chr(39), chr(34)) for cell, _ in receivers)}]",
        f"rail_share = {RAIL_SHARE}",
        f"strict_share = {STRICT_SHARE}",
        f"strict_reason = \"{STRICT_REASON}\"",
    ]
    for corner, values in corners.items():
        lines += [
            "",
            f"[corner.{corner}]",
            f"liberty = \"{values['liberty']}\"",
            f"vdd = {values['vdd']}",
            f"temperature = {values['temperature']}",
            f"standard_up = {values['up']:.4f}",
            f"standard_down = {values['down']:.4f}",
            f"strict_up = {values['up'] * STRICT_SHARE:.4f}",
            f"strict_down = {values['down'] * STRICT_SHARE:.4f}",
            "",
            f"[corner.{corner}.transfer]",
        ]
        for cell, (up, down) in values["curves"].items():
            lines.append(f"{cell} = {{ up = {up:.4f}, down = {down:.4f} }}")
        lines += ["", f"[corner.{corner}.holding]"]
        for cell, states in values["resistances"].items():
            lines.append(f"{cell} = {{ {', '.join(f'{state} = {ohm:.1f}' for state, ohm in states.items())} }}")
    Path(args.output).write_text("\n".join(lines) + "\n")

    for corner, values in corners.items():
        print(f"THRESHOLD {corner} {values['vdd']} V {values['temperature']} C: standard up "
              f"{1000 * values['up']:.1f} mV down {1000 * values['down']:.1f} mV, strict up "
              f"{500 * values['up']:.1f} mV down {500 * values['down']:.1f} mV")


if __name__ == "__main__":
    main()
