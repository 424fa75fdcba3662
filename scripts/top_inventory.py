#!/usr/bin/env python3
# ============================================================================
# top_inventory.py : cells and registers of the synthesized top by unit
# ============================================================================

"""Usage: top_inventory.py NETLIST LIBERTY_LIST [--update DOCUMENT]

Counts the cells and registers of the top's flat synthesized netlist for
each of its units. Registers, clock gates, muxes and macros belong to the
unit that their instance name starts with. Every other cell belongs to the
units whose registers, macros, gates or scan outputs it feeds, followed
forward through logic; a cell that feeds only ports and partition pins goes
to the units that it is fed from. A cell of two or more units is counted as shared. The
pin directions come from the Liberty files that LIBERTY_LIST names, one a
line. Prints the table, or with --update writes it into DOCUMENT between
its two marker comments. Exits 1 when the counts do not add up to the
netlist's instances or a cell is left without a unit.
"""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ============================================================================
# Units
# ============================================================================

# First part of an instance name, unit and its function, in table order
UNITS = [
    ("u_ingress", "Ingress", "request buffer, dispatch credits, response tags"),
    ("u_slot_alloc", "Slot free list", "two-stage bitmap search, look-ahead queue"),
    ("u_line_store", "Line store", "eight SRAMs, write buffer, drain port"),
    ("u_response_merge", "Response merge", "hit register, response buffer, media skid stores"),
    ("u_regs", "Register block", "identification, spares, status, event counters"),
    ("u_reg_port", "Register port", "cfg_clk handshake, held access, read data"),
    ("remap", "Remap reports", "capture per partition, arbitration, redirect, acknowledge"),
    ("clocks", "Clocks and resets", "scan clock muxes, reset synchronizers"),
    ("scan", "Scan", "top chains 32 to 35, tied low until stitched"),
    ("u_channel", "Partitions", "hardened channels, black boxes"),
]
UNIT_NAMES = {key: name for key, name, _ in UNITS}
SHARED = "shared"

# Top-level names of the remap report logic and the clock and reset cells
REMAP_NAMES = re.compile(r"^(gen_report|u_remap_gate|u_redirect_gate|remap_|report_|host_remap_|ack_|redirect_)")
CLOCK_NAMES = re.compile(r"^(u_core_clock_mux|u_cfg_clock_mux|u_core_reset_sync|u_cfg_reset_sync|u_core_reset_cfg_sync)")


def unit_of_name(name):
    """Unit of an instance by its name, or None for a cell that synthesis named."""
    first = name.split(".")[0]
    for key, _, _ in UNITS:
        if first == key or (key == "u_channel" and re.fullmatch(r"u_channel\d+", first)):
            return key
    if REMAP_NAMES.match(first):
        return "remap"
    if CLOCK_NAMES.match(first):
        return "clocks"
    return None


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(paths):
    """Pin directions and kind (register, gate or logic) of every cell."""
    directions = {}
    kinds = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():block_end(text, match.end())]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                inner = body[pin.end():block_end(body, pin.end())]
                found = re.search(r"\bdirection\s*:\s*\"?(\w+)", inner)
                if found:
                    pins[pin.group(2)] = found.group(1)
            directions[name] = pins
            if "clock_gating_integrated_cell" in body:
                kinds[name] = "gate"
            elif re.search(r"\b(ff|latch)\s*\(", body):
                kinds[name] = "register"
            else:
                kinds[name] = "logic"
    return directions, kinds


def block_end(text, start):
    """Index of the brace that closes the block opened just before start."""
    depth = 1
    index = start
    while depth:
        next_open = text.find("{", index)
        next_close = text.find("}", index)
        if next_close < 0:
            raise ValueError("unbalanced braces in Liberty")
        if 0 <= next_open < next_close:
            depth += 1
            index = next_open + 1
        else:
            depth -= 1
            index = next_close + 1
    return index - 1


# ============================================================================
# Netlist
# ============================================================================

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*$", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)


def read_netlist(path):
    """Ports, bus widths and instances (master, name, pin -> list of bits)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    widths = {}
    instances = []
    for statement in split_statements(body):
        if not statement.strip():
            continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, high, low, name = declared.groups()
            name = name.strip()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in bit_range(int(high), int(low))]
            widths[name] = bits
            if kind != "wire":
                for bit in bits:
                    ports[bit] = kind
            continue
        if statement.strip().startswith("assign"):
            raise ValueError(f"assign statements are not read: {statement.strip()[:60]}")
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f"unparsed statement: {statement.strip()[:80]}")
        master, name, connections = instance.groups()
        pins = {}
        for connection in CONNECTION.finditer(connections):
            pins[connection.group(1)] = connection.group(2)
        instances.append((master, name.strip().lstrip("\\"), pins))
    return ports, widths, instances


def split_statements(body):
    """Statements separated by semicolons outside escaped names."""
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    statements.append("".join(current))
    return statements


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def expression_bits(expression, widths):
    """Net bits of a connection, constants as None, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        expression = expression[1:expression.rindex("}")]
    bits = []
    for item in split_items(expression):
        item = item.strip()
        if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", item):
            count = int(item.split("'")[0] or 1)
            bits.extend([None] * count)
            continue
        selected = re.fullmatch(r"(" + IDENTIFIER + r")\s*\[(\d+)(?::(\d+))?\]", item)
        if selected and not item.startswith("\\"):
            name, high, low = selected.groups()
            if low is None:
                bits.append(f"{name}[{high}]")
            else:
                bits.extend(f"{name}[{bit}]" for bit in bit_range(int(high), int(low)))
            continue
        name = item.lstrip("\\").strip() if item.startswith("\\") else item
        bits.extend(widths.get(item, widths.get(name, [name])))
    return bits


def split_items(expression):
    items = []
    depth = 0
    current = []
    for char in expression:
        if char == "," and depth == 0:
            items.append("".join(current))
            current = []
            continue
        depth += char == "{"
        depth -= char == "}"
        current.append(char)
    items.append("".join(current))
    return items


# ============================================================================
# Attribution
# ============================================================================

def attribute(ports, widths, instances, directions, kinds):
    """Unit of every instance: a unit key, SHARED, or None if unreached."""
    drivers = {}
    loads = defaultdict(list)
    for bit, kind in ports.items():
        if kind == "input":
            drivers[bit] = ("port", bit)
        else:
            loads[bit].append(("port", bit))
    for index, (master, name, pins) in enumerate(instances):
        if master not in directions:
            raise ValueError(f"no Liberty for {master}")
        for pin, expression in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise ValueError(f"{master} has no pin {pin}")
            for bit in expression_bits(expression, widths):
                if bit is None:
                    continue
                if direction == "output":
                    drivers[bit] = ("cell", index)
                else:
                    loads[bit].append(("cell", index))

    named = []
    logic = []
    for index, (master, name, _) in enumerate(instances):
        by_name = unit_of_name(name)
        if kinds[master] != "logic" or by_name is not None or master in ("fakeram_256x128", "wpq_channel"):
            named.append((index, by_name))
        else:
            logic.append(index)
    units = {index: key for index, key in named}

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for index, (master, _, pins) in enumerate(instances):
        for pin, expression in pins.items():
            for bit in expression_bits(expression, widths):
                if bit is None:
                    continue
                if directions[master][pin] == "output":
                    outputs[index].append(bit)
                else:
                    inputs[index].append(bit)

    logic_set = set(logic)

    def endpoint_unit(index):
        key = units.get(index)
        return None if key == "u_channel" else key

    forward = {}

    def forward_units(start):
        # Iterative walk so that long chains of logic do not hit the stack limit
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in forward:
                continue
            if not expanded:
                stack.append((index, True))
                for bit in outputs[index]:
                    for kind, load in loads.get(bit, []):
                        if kind == "cell" and load in logic_set and load not in forward:
                            stack.append((load, False))
                continue
            found = set()
            for bit in outputs[index]:
                for kind, load in loads.get(bit, []):
                    if kind == "port":
                        if load.startswith("scan_out"):
                            found.add("scan")
                        continue
                    if load in logic_set:
                        found |= forward[load]
                    else:
                        unit = endpoint_unit(load)
                        if unit:
                            found.add(unit)
            forward[index] = frozenset(found)
        return forward[start]

    backward = {}

    def backward_units(start):
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in backward:
                continue
            if not expanded:
                stack.append((index, True))
                for bit in inputs[index]:
                    driver = drivers.get(bit)
                    if driver and driver[0] == "cell" and driver[1] in logic_set and driver[1] not in backward:
                        stack.append((driver[1], False))
                continue
            found = set()
            for bit in inputs[index]:
                driver = drivers.get(bit)
                if not driver or driver[0] != "cell":
                    continue
                if driver[1] in logic_set:
                    found |= backward[driver[1]]
                else:
                    unit = endpoint_unit(driver[1])
                    if unit:
                        found.add(unit)
            backward[index] = frozenset(found)
        return backward[start]

    for index in logic:
        found = forward_units(index) or backward_units(index)
        if len(found) == 1:
            units[index] = next(iter(found))
        elif found:
            units[index] = SHARED
        else:
            units[index] = None
    return units


# ============================================================================
# Table
# ============================================================================

def table(netlist, instances, units, kinds):
    registers = Counter()
    cells = Counter()
    for index, (master, _, _) in enumerate(instances):
        key = units[index]
        cells[key] += 1
        if kinds[master] == "register":
            registers[key] += 1
    if None in cells:
        raise ValueError(f"{cells[None]} cells have no unit")
    total_cells = sum(cells.values())
    total_registers = sum(registers.values())
    if total_cells != len(instances):
        raise ValueError("unit counts do not add up to the netlist's instances")

    rows = [(name, function, cells[key], registers[key]) for key, name, function in UNITS]
    rows.append(("Shared", "logic that feeds two or more units", cells[SHARED], registers[SHARED]))
    lines = [
        f".. Generated by scripts/top_inventory.py from {netlist}; do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 22 42 12 12 12",
        "",
        "   * - Unit",
        "     - Function",
        "     - Cells",
        "     - Registers",
        "     - Share",
    ]
    for name, function, count, flops in rows + [("Total", "", total_cells, total_registers)]:
        lines += [
            f"   * - {name}",
            f"     - {function}" if function else "     - \\-",
            f"     - {count:,}",
            f"     - {flops:,}",
            f"     - {100.0 * count / total_cells:.1f}%",
        ]
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================

BEGIN = ".. top inventory begin"
END = ".. top inventory end"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("liberty_list")
    parser.add_argument("--update", metavar="DOCUMENT")
    arguments = parser.parse_args()

    liberty = [line.strip() for line in Path(arguments.liberty_list).read_text().splitlines() if line.strip()]
    try:
        directions, kinds = read_liberty(liberty)
        ports, widths, instances = read_netlist(arguments.netlist)
        units = attribute(ports, widths, instances, directions, kinds)
        text = table(arguments.netlist, instances, units, kinds)
    except (ValueError, OSError) as error:
        print(f"top_inventory: {error}", file=sys.stderr)
        return 1

    if not arguments.update:
        print(text)
        return 0
    document = Path(arguments.update)
    content = document.read_text()
    if content.count(BEGIN) != 1 or content.count(END) != 1:
        print(f"top_inventory: {document} needs one '{BEGIN}' and one '{END}'", file=sys.stderr)
        return 1
    head, rest = content.split(BEGIN)
    _, tail = rest.split(END)
    document.write_text(f"{head}{BEGIN}\n\n{text}\n\n{END}{tail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
