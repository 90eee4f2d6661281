"""Figures of an ECO: cells added, removed, resized and moved, and nets rerouted,
between the start layout's DEF and the ECO's final DEF (as OpenROAD writes them).

Cells are those with signal pins: fillers, decaps and taps are physical only, as
sign-off's [frozen] check counts them. A net is rerouted when its wiring (its
ROUTED statements) differs, or when it exists on one side only.

usage: python3 flow/eco/compare.py START.def FINAL.def
"""
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    for statement in section.group(1).split(";")[:-1]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[name] = (master, place.group(2, 3, 4) if place else None)
    wiring = {}
    for section in re.findall(r"^(?:SPECIAL)?NETS \d+ ;$(.*?)^END (?:SPECIAL)?NETS$", text, re.M | re.S):
        for statement in re.split(r"\n\s*- ", "\n" + section)[1:]:
            name = statement.split()[0]
            routed = statement.find("+ ROUTED")
            fixed = statement.find("+ FIXED")
            starts = [at for at in (routed, fixed) if at >= 0]
            wires = statement[min(starts):] if starts else ""
            wiring[name] = wiring.get(name, "") + " ".join(wires.split())
    return components, wiring


def main():
    start, final = (read(path) for path in sys.argv[1:3])
    (was, was_wires), (now, now_wires) = start, final
    cells = lambda side: {name: value for name, value in side.items() if not PHYSICAL.match(value[0])}
    was, now = cells(was), cells(now)
    both = was.keys() & now.keys()
    figures = {
        "cells_added": len(now.keys() - was.keys()),
        "cells_removed": len(was.keys() - now.keys()),
        "cells_resized": sum(was[name][0] != now[name][0] for name in both),
        "cells_moved": sum(was[name][1] != now[name][1] for name in both),
        "nets_rerouted": sum(was_wires.get(net) != now_wires.get(net) for net in was_wires.keys() | now_wires.keys()),
    }
    for key, value in figures.items():
        print(f"{key} {value}")


if __name__ == "__main__":
    main()
