#!/usr/bin/env python3
# ============================================================================
# macro_landings.py : supply vias over macros land on their pins
# ============================================================================

"""Usage: macro_landings.py DEF MACRO_LEF [MACRO_LEF ...]

Every M4 shape of a supply via that the DEF places inside a macro's outline
must lie within one of that macro's M4 supply pin shapes, as its LEF gives
them, and its height must lie within the M4 width limits and must not be an
even multiple of the minimum width.
Prints a PASS or FAIL line per item and exits 1 on any failure.
"""

import re
import sys

# M4 width limits (nm)
M4_MINIMUM_WIDTH = 24
M4_MAXIMUM_WIDTH = 480

# ============================================================================
# LEF macros
# ============================================================================


def read_lef(path):
    macros = {}
    name = None
    pin = None
    layer = None
    use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = None
            elif words[0] == "USE" and pin:
                use = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "M4" and use in ("POWER", "GROUND"):
                macros[name]["pins"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


# ============================================================================
# DEF
# ============================================================================


def place(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def read_def(path, macros):
    units = 1000.0
    vias = {}
    instances = []
    landings = []
    section = None
    via_name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                    vias[via_name] = []
                for layer, x1, y1, x2, y2 in re.findall(
                        r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                    if layer == "M4":
                        vias[via_name].append(tuple(int(value) / units for value in (x1, y1, x2, y2)))
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match and match.group(2) in macros:
                    instances.append((match.group(1), match.group(2),
                                      (int(match.group(3)) / units, int(match.group(4)) / units), match.group(5)))
            elif section == "SPECIALNETS":
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;?\s*$", line)
                if match and match.group(3) in vias:
                    landings.append((int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)))
    return vias, instances, landings


# ============================================================================
# Check
# ============================================================================


def inside(inner, outer, slack=1e-6):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def legal_height(shape):
    height = round((shape[3] - shape[1]) * 1000)
    if height < M4_MINIMUM_WIDTH or height > M4_MAXIMUM_WIDTH:
        return False
    return height % (2 * M4_MINIMUM_WIDTH) != 0


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    macros = {}
    for path in sys.argv[2:]:
        macros.update(read_lef(path))
    vias, instances, landings = read_def(sys.argv[1], macros)

    outlines = []
    for name, master, origin, orient in instances:
        size = macros[master]["size"]
        outline = place((0.0, 0.0, size[0], size[1]), origin, orient, size)
        pins = [place(rect, origin, orient, size) for rect in macros[master]["pins"]]
        outlines.append((name, outline, pins))

    checked = 0
    stray = []
    heights = set()
    illegal = []
    for x, y, via in landings:
        for rect in vias[via]:
            shape = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
            for name, outline, pins in outlines:
                if not overlaps(shape, outline):
                    continue
                checked += 1
                place_name = "%s %s at %.3f %.3f" % (name, via, x, y)
                if not any(inside(shape, pin) for pin in pins):
                    stray.append(place_name)
                heights.add("%.3f" % (shape[3] - shape[1]))
                if not legal_height(shape):
                    illegal.append("%s, %.3f um tall" % (place_name, shape[3] - shape[1]))

    failed = 0
    if instances and checked:
        print("PASS landings_found                %d M4 via shapes over %d macros" % (checked, len(instances)))
    else:
        print("FAIL landings_found                %d M4 via shapes over %d macros" % (checked, len(instances)))
        failed += 1
    if stray:
        print("FAIL landings_on_pins              %d off the macros' M4 supply pins, first %s" % (len(stray), stray[0]))
        failed += 1
    else:
        print("PASS landings_on_pins              every one within an M4 supply pin")
    if illegal:
        print("FAIL landing_heights               %d of an illegal M4 height, first %s" % (len(illegal), illegal[0]))
        failed += 1
    elif checked:
        print("PASS landing_heights               every one %s um tall" % " or ".join(sorted(heights)))
    else:
        print("FAIL landing_heights               no landing to measure")
        failed += 1
    print("macro_landings: %d passed, %d failed" % (3 - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
