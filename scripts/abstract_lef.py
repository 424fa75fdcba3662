#!/usr/bin/env python3
# ============================================================================
# abstract_lef.py : abstract LEF against the layout's DEF
# ============================================================================

"""Usage: abstract_lef.py ABSTRACT_LEF DEF TECH_LEF

The abstract must have the DEF's outline, the same pins with the same
direction, use and shapes, and must cover with pins or obstructions exactly
the metal layers on which the DEF has wires or pins. Prints a PASS or FAIL
line per item and exits 1 on any failure.
"""

import re
import sys

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


# ============================================================================
# Technology
# ============================================================================


def routing_layers(path):
    layers = []
    layer = None
    with open(path) as handle:
        for line in handle:
            if line.split()[:1] == ["LAYER"] and len(line.split()) == 2:
                layer = line.split()[1]
                continue
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "TYPE" and layer is not None and words[1] == "ROUTING":
                layers.append(layer)
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return layers


# ============================================================================
# Abstract
# ============================================================================


def read_abstract(path):
    """Size, pins and obstructions of the one macro, in database units."""
    abstract = {"name": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": [], "unread": []}
    pin = None
    block = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                abstract["name"] = words[1]
            elif abstract["name"] is None:
                continue
            elif keyword == "SIZE":
                abstract["size"] = (units(words[1]), units(words[3]))
            elif keyword == "ORIGIN":
                abstract["origin"] = (units(words[1]), units(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                abstract["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            elif keyword == "DIRECTION" and pin:
                abstract["pins"][pin]["direction"] = words[1]
            elif keyword == "USE" and pin:
                abstract["pins"][pin]["use"] = words[1]
            elif keyword in ("PORT", "OBS"):
                block = keyword
                layer = None
            elif keyword == "LAYER" and block:
                layer = words[1]
            elif keyword == "RECT" and block and layer:
                shape = (layer,) + tuple(units(value) for value in words[1:5])
                if block == "PORT":
                    abstract["pins"][pin]["shapes"].add(shape)
                else:
                    abstract["obstructions"].append(shape)
            elif keyword == "END" and len(words) == 1 and block:
                block = None
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif block:
                abstract["unread"].append("%s:%d %s" % (path, number, line.strip()))
    return abstract


def units(text):
    return round(float(text) * 1000)


# ============================================================================
# DEF
# ============================================================================


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_pin(record, origin):
    """Name, direction, use and shapes of one PINS record."""
    name = record.split()[1]
    direction = re.search(r"\+\s*DIRECTION\s+(\S+)", record)
    use = re.search(r"\+\s*USE\s+(\S+)", record)
    shapes = set()
    ports = re.split(r"\+\s*PORT\b", record)
    if len(ports) > 1:
        ports = ports[1:]
    for port in ports:
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s*(\w+)", port)
        if not placed:
            continue
        x0, y0, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+" + POINT + r"\s+" + POINT,
                                                port):
            corners = [transform(int(x1), int(y1), orient), transform(int(x2), int(y2), orient)]
            xs = sorted(x0 + x - origin[0] for x, _ in corners)
            ys = sorted(y0 + y - origin[1] for _, y in corners)
            shapes.add((layer, xs[0], ys[0], xs[1], ys[1]))
    return name, {"direction": direction.group(1) if direction else None,
                  "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def read_def(path, metals):
    """Die, pins and the metal layers that wires and pins use."""
    layout = {"die": None, "scale": 1000, "pins": {}, "metals": set(), "unplaced": []}
    section = None
    record = ""
    wire = re.compile(r"(?:\bROUTED|\bFIXED|\bCOVER|\bNEW|\bRECT)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["scale"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in re.findall(POINT, line)]
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    record = line
                else:
                    record += line
                if record.rstrip().endswith(";"):
                    name, pin = read_pin(record, layout["die"][:2])
                    if not pin["shapes"]:
                        layout["unplaced"].append(name)
                    layout["pins"][name] = pin
                    layout["metals"].update(shape[0] for shape in pin["shapes"])
                    record = ""
            else:
                layout["metals"].update(layer for layer in wire.findall(line) if layer in metals)
    return layout


# ============================================================================
# Checks
# ============================================================================


def first(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (" and %d more" % (len(names) - count) if len(names) > count else "")


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    metals = routing_layers(sys.argv[3])
    abstract = read_abstract(sys.argv[1])
    layout = read_def(sys.argv[2], set(metals))
    results = []

    def verdict(name, ok, detail):
        results.append(bool(ok))
        print("%s %-30s %s" % ("PASS" if ok else "FAIL", name, detail))

    verdict("read", abstract["name"] and abstract["size"] and layout["die"] and not abstract["unread"],
            "macro %s, %d pins, die %s" % (abstract["name"], len(abstract["pins"]), layout["die"])
            if not abstract["unread"] else "unread lines: %s" % first(abstract["unread"], 2))
    if not (abstract["size"] and layout["die"]):
        print("abstract_lef: %d passed, %d failed" % (results.count(True), results.count(False)))
        return 1

    die = layout["die"]
    outline = (die[2] - die[0], die[3] - die[1])
    verdict("outline", abstract["size"] == outline and abstract["origin"] == (0, 0),
            "LEF %.3f x %.3f um, DEF die %.3f x %.3f um" % (abstract["size"][0] / 1000, abstract["size"][1] / 1000,
                                                           outline[0] / 1000, outline[1] / 1000))

    lef_pins = set(abstract["pins"])
    def_pins = set(layout["pins"])
    verdict("pin_names", lef_pins == def_pins,
            "%d pins in both" % len(lef_pins) if lef_pins == def_pins else
            "only in LEF: %s; only in DEF: %s" % (first(lef_pins - def_pins) or "none",
                                                  first(def_pins - lef_pins) or "none"))

    common = sorted(lef_pins & def_pins)
    differing = [name for name in common
                 if (abstract["pins"][name]["direction"], abstract["pins"][name]["use"])
                 != (layout["pins"][name]["direction"], layout["pins"][name]["use"])]
    verdict("pin_directions", not differing,
            "direction and use agree on %d pins" % len(common) if not differing else
            "%d differ, first %s (LEF %s %s, DEF %s %s)" % (
                len(differing), differing[0],
                abstract["pins"][differing[0]]["direction"], abstract["pins"][differing[0]]["use"],
                layout["pins"][differing[0]]["direction"], layout["pins"][differing[0]]["use"]))

    moved = [name for name in common if abstract["pins"][name]["shapes"] != layout["pins"][name]["shapes"]]
    shapes = sum(len(layout["pins"][name]["shapes"]) for name in common)
    verdict("pin_shapes", not moved and not layout["unplaced"] and shapes > 0,
            "%d shapes on %s agree" % (shapes, " ".join(sorted({s[0] for n in common
                                                                 for s in layout["pins"][n]["shapes"]})))
            if not moved and not layout["unplaced"] else
            "%d pins differ, first %s%s" % (len(moved), first(moved),
                                             "; unplaced in DEF: " + first(layout["unplaced"])
                                             if layout["unplaced"] else ""))

    order = {layer: index for index, layer in enumerate(metals)}
    covered = {shape[0] for shape in abstract["obstructions"]}
    covered |= {shape[0] for pin in abstract["pins"].values() for shape in pin["shapes"]}
    covered &= set(metals)
    used = layout["metals"]
    verdict("layers", covered == used and used,
            "LEF and DEF both on %s" % " ".join(sorted(used, key=order.get)) if covered == used else
            "LEF covers %s, DEF uses %s" % (" ".join(sorted(covered, key=order.get)) or "none",
                                           " ".join(sorted(used, key=order.get)) or "none"))

    outside = [shape for shape in abstract["obstructions"]
               if shape[1] < 0 or shape[2] < 0 or shape[3] > outline[0] or shape[4] > outline[1]]
    verdict("obstructions_inside", not outside and abstract["obstructions"],
            "%d obstruction shapes within the outline" % len(abstract["obstructions"]) if not outside else
            "%d outside the outline, first %s" % (len(outside), outside[0]))

    print("abstract_lef: %d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
