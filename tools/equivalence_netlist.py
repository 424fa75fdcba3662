# ============================================================================
# equivalence_netlist.py : netlist copy for the layout equivalence check
# ============================================================================

# Drops the physical cells, which have no function in the libraries, and
# takes the named outputs off the ports, for outputs that the layout drives
# and the RTL ties low (the scan chain outputs). A whole port (scan_out)
# becomes a plain wire. A range of bits (scan_out[35:32]) must be the upper
# end of its bus: the bus keeps the bits below it, and each bit taken off
# becomes a wire of its own, named as the bit with an escaped identifier.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
physical = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$")
declaration = re.compile(r"^(\s*)output(\s+)(?:\[(\d+):(\d+)\]\s*)?(\w+);$")

removed = set()
ranges = {}
for word in sys.argv[3:]:
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if match:
        ranges[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    else:
        removed.add(word)

lines = open(source).read().split("\n")
header_start = next(index for index, line in enumerate(lines) if line.startswith("module "))
header_end = next(index for index in range(header_start, len(lines)) if lines[index].rstrip().endswith(");"))
header = " ".join(lines[header_start:header_end + 1])
name, ports = re.match(r"\s*module\s+(\S+)\s*\((.*)\);", header).groups()
port_names = {port.strip() for port in ports.split(",")}
missing = (removed | set(ranges)) - port_names
if missing:
    sys.exit("equivalence_netlist: no port " + " ".join(sorted(missing)))
kept = [port.strip() for port in ports.split(",") if port.strip() not in removed]

# Bits taken off a bus, as (bus, bit) pairs
taken = set()
for bus, (high, low) in ranges.items():
    taken |= {(bus, bit) for bit in range(low, high + 1)}
bit_reference = re.compile(r"(?<![\\\w$.])(%s)\[(\d+)\]" % "|".join(map(re.escape, ranges)) if ranges else r"(?!)")
bare_reference = re.compile(r"(?<![\\\w$.])(%s)\b(?!\s*\[)" % "|".join(map(re.escape, ranges)) if ranges else r"(?!)")


def escape_bit(match):
    if (match.group(1), int(match.group(2))) in taken:
        return "\\%s[%s] " % (match.group(1), match.group(2))
    return match.group(0)


output = lines[:header_start] + ["module %s (%s);" % (name, ",\n    ".join(kept))]
for line in lines[header_end + 1:]:
    if physical.match(line):
        continue
    match = declaration.match(line)
    if match and match.group(5) in removed:
        width = "[%s:%s] " % (match.group(3), match.group(4)) if match.group(3) else ""
        line = "%swire%s%s%s;" % (match.group(1), match.group(2), width, match.group(5))
    elif match and match.group(5) in ranges:
        bus = match.group(5)
        high, low = ranges[bus]
        if match.group(3) is None or int(match.group(3)) != high or low <= int(match.group(4)):
            sys.exit("equivalence_netlist: %s[%d:%d] is not the upper end of the bus" % (bus, high, low))
        output.append("%soutput%s[%d:%s] %s;" % (match.group(1), match.group(2), low - 1, match.group(4), bus))
        for bit in range(low, high + 1):
            output.append("%swire \\%s[%d] ;" % (match.group(1), bus, bit))
        continue
    elif ranges and not line.lstrip().startswith(("input", "output", "wire")):
        if bare_reference.search(line):
            sys.exit("equivalence_netlist: a whole bus of %s is used in: %s" % (" ".join(ranges), line.strip()))
        line = bit_reference.sub(escape_bit, line)
    output.append(line)
open(target, "w").write("\n".join(output))
