# ============================================================================
# partition_ir.py : top grid drop at the partitions' supply pins
# ============================================================================

import math
import os
import sys
import tomllib

import numpy as np
import odb
from openroad import Design, Tech

VOLTS = float(os.environ.get("SUPPLY_VOLTS", "0.63"))
NETS = ("VDD", "VSS")

# ============================================================================
# Inputs
# ============================================================================

def fail(message):
    print(f"FAIL {message}")
    print("partition_ir: 0 passed, 1 failed")
    sys.exit(1)


for name in ("PLATFORM_DIR", "LEFS", "DEF", "SOURCES", "LIMITS", "TOP_POWER", "PARTITION_POWER", "PARTITION_MASTER"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
for name in ("DEF", "SOURCES", "LIMITS", "TOP_POWER", "PARTITION_POWER"):
    if not os.path.isfile(os.environ[name]):
        fail(f"{os.environ[name]} is missing")

with open(os.environ["LIMITS"], "rb") as handle:
    limit_pct = tomllib.load(handle)["limits"]["ir_drop_pct"]
with open(os.environ["SOURCES"], "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]

# Partition power is the partition's own sign-off figure, one value for every
# copy, as the top's sign-off takes it.
import json
with open(os.environ["PARTITION_POWER"]) as handle:
    partition_watts = json.load(handle)["figures"]["power_mw"] / 1000.0

cell_watts = {}
with open(os.environ["TOP_POWER"]) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        fail(f"unexpected header in {os.environ['TOP_POWER']}: {header}")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {os.environ['TOP_POWER']}: {line.strip()}")
        watts = float(fields[-1])
        if watts > 0.0:
            cell_watts[fields[0]] = watts

# Wire and cut resistances of the kit's extraction settings, per micron of a
# minimum-width wire and per cut, in kilo-ohms
wire_kohm = {}
cut_kohm = {}
with open(os.path.join(os.environ["PLATFORM_DIR"], "setRC.tcl")) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 5 and words[:2] == ["set_layer_rc", "-layer"] and words[3] == "-resistance":
            wire_kohm[words[2]] = float(words[4])
        if len(words) >= 5 and words[:2] == ["set_layer_rc", "-via"] and words[3] == "-resistance":
            cut_kohm[words[2]] = float(words[4])
for layer in ("M6", "M7"):
    if layer not in wire_kohm:
        fail(f"no resistance for {layer} in setRC.tcl")
if "V6" not in cut_kohm:
    fail("no resistance for V6 in setRC.tcl")

tech = Tech()
for lef in os.environ["LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["DEF"])
block = design.getBlock()
units = float(block.getDbUnitsPerMicron())
db_tech = block.getTech()

sheet = {}
for layer in ("M6", "M7"):
    min_width = db_tech.findLayer(layer).getWidth() / units
    sheet[layer] = wire_kohm[layer] * 1000.0 * min_width
cut_ohms = cut_kohm["V6"] * 1000.0

# ============================================================================
# Conductors
# ============================================================================

# A line is one straight M6 or M7 shape: (layer, fixed coordinate, low, high,
# width, owner), with owner the partition whose supply pin it is, or None.
def box_line(layer, box, owner):
    x1, y1, x2, y2 = (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)
    if layer == "M6":
        return ("M6", (y1 + y2) / 2, x1, x2, y2 - y1, owner)
    return ("M7", (x1 + x2) / 2, y1, y2, x2 - x1, owner)


# The power report names instances without the layout's escapes
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == os.environ["PARTITION_MASTER"]]
if not partitions:
    fail(f"no instance of {os.environ['PARTITION_MASTER']} in the layout")


def net_grid(net_name):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    lines = []
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia()
                if via is None or via.getBottomLayer().getName() != "M6" or via.getTopLayer().getName() != "M7":
                    continue
                cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT")
                if cuts == 0:
                    fail(f"V6 via {via.getName()} on {net_name} has no cut")
                vias.append(((box.xMin() + box.xMax()) / 2 / units,
                             (box.yMin() + box.yMax()) / 2 / units, cuts))
                continue
            layer = box.getTechLayer().getName()
            if layer in ("M6", "M7"):
                lines.append(box_line(layer, box, None))
    for inst in partitions:
        origin_x, origin_y = inst.getLocation()
        orient = inst.getOrient()
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        if orient not in ("R0", "MY", "MX", "R180"):
            fail(f"{inst.getName()} has orientation {orient}")
        term = inst.getMaster().findMTerm(net_name)
        if term is None:
            fail(f"{inst.getName()} has no {net_name} pin")
        for pin in term.getMPins():
            for geometry in pin.getGeometry():
                layer = geometry.getTechLayer().getName()
                if layer != "M6":
                    fail(f"{inst.getName()} {net_name} pin shape on {layer}, expected M6")
                x1, y1, x2, y2 = geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()
                if orient in ("MY", "R180"):
                    x1, x2 = width - x2, width - x1
                if orient in ("MX", "R180"):
                    y1, y2 = height - y2, height - y1
                box = odb.Rect(origin_x + x1, origin_y + y1, origin_x + x2, origin_y + y2)
                lines.append(box_line(layer, box, inst.getName()))
    return lines, vias


# ============================================================================
# Network
# ============================================================================

def solve(net_name, attach):
    lines, vias = net_grid(net_name)
    horizontal = [index for index, line in enumerate(lines) if line[0] == "M6"]
    vertical = [index for index, line in enumerate(lines) if line[0] == "M7"]
    nodes = {}
    positions = []

    def node(line_index, coordinate):
        key = (line_index, round(coordinate, 4))
        if key not in nodes:
            nodes[key] = len(positions)
            line = lines[line_index]
            positions.append((coordinate, line[1]) if line[0] == "M6" else (line[1], coordinate))
        return nodes[key]

    def covering(indexes, across, along):
        found = []
        for index in indexes:
            layer, fixed, low, high, width, owner = lines[index]
            if abs(across - fixed) <= width / 2 + 1e-6 and low - 1e-6 <= along <= high + 1e-6:
                found.append(index)
        return found

    # Lines sorted on their fixed coordinate speed up the search
    h_fixed = np.array([lines[index][1] for index in horizontal])
    v_fixed = np.array([lines[index][1] for index in vertical])

    def near(indexes, fixed_values, value, reach):
        picks = np.nonzero(np.abs(fixed_values - value) <= reach)[0]
        return [indexes[pick] for pick in picks]

    edges = []
    for x, y, cuts in vias:
        lower = covering(near(horizontal, h_fixed, y, 2.0), y, x)
        upper = covering(near(vertical, v_fixed, x, 2.0), x, y)
        if not lower or not upper:
            continue
        top = node(upper[0], y)
        for index in lower:
            edges.append((node(index, x), top, cut_ohms / cuts))
        for index in upper[1:]:
            edges.append((node(index, y), top, 0.0))

    fixed_nodes = []
    for layer, x, y in sources[net_name]:
        if layer != "M7":
            fail(f"feed point on {layer}, expected M7")
        upper = covering(near(vertical, v_fixed, x, 2.0), x, y)
        if not upper:
            fail(f"{net_name} feed point ({x}, {y}) lies on no M7 strap")
        fixed_nodes.append(node(upper[0], y))

    # Nodes along each line, joined by its wire
    by_line = {}
    for (line_index, coordinate), index in nodes.items():
        by_line.setdefault(line_index, []).append((coordinate, index))
    for line_index, members in by_line.items():
        layer, fixed, low, high, width, owner = lines[line_index]
        members.sort()
        for (first, a), (second, b) in zip(members, members[1:]):
            edges.append((a, b, sheet[layer] * (second - first) / width))

    count = len(positions)
    current = np.zeros(count)

    # Partition current over its supply pins: spread along each pin by length,
    # or, with attach = "centre", at the node nearest each pin's centre.
    for inst in partitions:
        name = inst.getName()
        owned = [index for index in horizontal if lines[index][5] == name]
        total_length = sum(lines[index][3] - lines[index][2] for index in owned)
        density = partition_watts / VOLTS / total_length
        for index in owned:
            layer, fixed, low, high, width, owner = lines[index]
            members = sorted(by_line.get(index, []))
            if not members:
                fail(f"{name} {net_name} pin at y {fixed:.3f} has no via to the M7 straps")
            if attach == "centre":
                middle = (low + high) / 2
                closest = min(members, key=lambda member: abs(member[0] - middle))
                current[closest[1]] += density * (high - low)
                continue
            edges_at = [low] + [(first + second) / 2 for (first, _), (second, _) in zip(members, members[1:])] + [high]
            for (coordinate, index_node), left, right in zip(members, edges_at, edges_at[1:]):
                current[index_node] += density * (right - left)

    # The top's cells and SRAMs draw at the nearest node of the top's own grid
    own = np.array([index for (line_index, _), index in nodes.items() if lines[line_index][5] is None])
    own_xy = np.array([positions[index] for index in own])
    placed = 0.0
    for name, watts in cell_watts.items():
        inst = instances.get(name)
        if inst is None:
            fail(f"{name} of the power report is not in the layout")
        if inst.getMaster().getName() == os.environ["PARTITION_MASTER"]:
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / units
        y = (box.yMin() + box.yMax()) / 2 / units
        # A macro draws over the grid nodes above it, a cell at the nearest
        if inst.getMaster().isBlock():
            inside = own[(own_xy[:, 0] >= box.xMin() / units) & (own_xy[:, 0] <= box.xMax() / units)
                         & (own_xy[:, 1] >= box.yMin() / units) & (own_xy[:, 1] <= box.yMax() / units)]
            if len(inside):
                current[inside] += watts / VOLTS / len(inside)
                placed += watts
                continue
        nearest = own[np.argmin((own_xy[:, 0] - x) ** 2 + (own_xy[:, 1] - y) ** 2)]
        current[nearest] += watts / VOLTS
        placed += watts

    # Conductance system, solved by conjugate gradients on the free nodes
    a = np.array([edge[0] for edge in edges])
    b = np.array([edge[1] for edge in edges])
    ohms = np.array([edge[2] for edge in edges])
    shorts = ohms <= 0.0
    ohms[shorts] = 1e-6
    g = 1.0 / ohms
    fixed = np.zeros(count, dtype=bool)
    fixed[fixed_nodes] = True
    diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)
    if np.any(diagonal[~fixed] == 0.0):
        fail(f"{net_name}: {int(np.sum(diagonal[~fixed] == 0.0))} nodes without a wire")

    def apply(vector):
        flow = g * (vector[a] - vector[b])
        result = np.bincount(a, flow, count) - np.bincount(b, flow, count)
        result[fixed] = 0.0
        return result

    # Drop is solved for: zero at the feed points, the load current flows in
    drop = np.zeros(count)
    residual = current.copy()
    residual[fixed] = 0.0
    precondition = np.where(fixed, 0.0, 1.0 / diagonal)
    step = precondition * residual
    rho = residual @ step
    goal = 1e-10 * math.sqrt(current @ current)
    for iteration in range(200000):
        if math.sqrt(residual @ residual) <= goal:
            break
        product = apply(step)
        alpha = rho / (step @ product)
        drop += alpha * step
        residual -= alpha * product
        update = precondition * residual
        rho_next = residual @ update
        step = update + (rho_next / rho) * step
        rho = rho_next
    else:
        fail(f"{net_name}: the solution did not converge")

    # Disconnected islands would hold no defined drop
    reached = np.zeros(count, dtype=bool)
    reached[fixed] = True
    for _ in range(count):
        grow = reached[a] | reached[b]
        new = reached.copy()
        new[a[grow]] = True
        new[b[grow]] = True
        if np.array_equal(new, reached):
            break
        reached = new
    if not reached.all():
        fail(f"{net_name}: {int(np.sum(~reached))} grid nodes have no path to a feed point")

    worst = {}
    for (line_index, coordinate), index in nodes.items():
        owner = lines[line_index][5]
        if owner is not None and (owner not in worst or drop[index] > worst[owner][0]):
            worst[owner] = (drop[index], positions[index])
    own_worst = int(own[np.argmax(drop[own])])
    worst["top grid"] = (drop[own_worst], positions[own_worst])
    total_amps = float(current.sum())
    return worst, total_amps, len(positions), len(edges), iteration


# ============================================================================
# Report
# ============================================================================

failed = 0
passed = 0
for net_name in NETS:
    for attach in ("spread", "centre"):
        worst, amps, node_count, edge_count, iterations = solve(net_name, attach)
        for name in sorted(worst):
            millivolts = 1000.0 * worst[name][0]
            percent = 100.0 * worst[name][0] / VOLTS
            x, y = worst[name][1]
            line = (f"{net_name:<4} {name:<12} {attach:<7} worst {millivolts:6.2f} mV {percent:5.2f} % "
                    f"at ({x:.3f}, {y:.3f})")
            if attach == "centre" or name == "top grid":
                print(f"info {line}")
                continue
            if percent <= limit_pct:
                print(f"PASS {line} (at most {limit_pct} %)")
                passed += 1
            else:
                print(f"FAIL {line} (at most {limit_pct} %)")
                failed += 1
        print(f"info {net_name:<4} {attach:<7} {amps * 1000:.1f} mA, {node_count} nodes, {edge_count} wires, "
              f"{iterations} iterations")

print(f"partition_ir: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
