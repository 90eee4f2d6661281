"""Copy a netlist with some output ports of its top module turned into wires."""
import re
import sys

source, target, top = sys.argv[1:4]
ports = set(sys.argv[4:])
text = open(source).read()

header = re.compile(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
match = header.search(text)
if not match:
    sys.exit(f"drop_ports: no module {top} in {source}")
names = [name.strip() for name in match.group(1).split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"drop_ports: {source} has no port {' '.join(sorted(missing))}")
kept = [name for name in names if name not in ports]
text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]

for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port} in {source}")

open(target, "w").write(text)
