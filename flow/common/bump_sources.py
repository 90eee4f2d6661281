import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Feed points of the supply bumps on the top straps, as TOML for the IR check.")
parser.add_argument("def_file")
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
parser.add_argument("--step", type=float, default=4.0, help="spacing of the points under a pad, um")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

# STRAPS
# Vertical stripes of each supply net on the top layer, by their centre line.
straps = {}
for entry in special.split("\n    - ")[1:]:
    net = entry.split()[0]
    if net not in ("VDD", "VSS"):
        continue
    for width, x1, y1, x2, y2 in re.findall(
            rf"{args.layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", entry):
        if x1 == x2:
            straps.setdefault(net, []).append((float(x1) / units, float(y1) / units, float(y2) / units))
for net in ("VDD", "VSS"):
    if net not in straps:
        sys.exit(f"error: {net} has no upright {args.layer} straps in {args.def_file}")
    straps[net].sort()

# BUMPS
# One bump of each rail in every pitch square. Both rails take every other
# strap from the west edge on, so that the east edge keeps a column of each,
# and the VSS rows stand half a pitch above the VDD rows to keep the pads apart.
lines = []
for net, first_row in (("VDD", 0.5), ("VSS", 1.0)):
    columns = [strap for index, strap in enumerate(straps[net]) if index % 2 == 0]
    points = []
    row = first_row * args.pitch
    while row + args.pad / 2 <= die[3]:
        for x, bottom, top in columns:
            offset = -args.pad / 2
            while offset <= args.pad / 2 + 1e-9:
                y = row + offset
                if bottom <= y <= top:
                    points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
                offset += args.step
        row += args.pitch
    if not points:
        sys.exit(f"error: no bump of {net} lands on a strap")
    lines.append(f"sources.{net} = [\n  " + ",\n  ".join(points) + ",\n]")
print("\n".join(lines))
