# ============================================================================
# equivalence_netlist.py : layout netlist copy for the equivalence check
# ============================================================================

# Drops the physical cells, which have no function in the libraries, and
# turns the named output ports into plain wires, for ports that the layout
# drives and the RTL ties low (the scan chain outputs).

import re
import sys

source, target = sys.argv[1], sys.argv[2]
removed = set(sys.argv[3:])
physical = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$")

lines = open(source).read().split("\n")
header_start = next(index for index, line in enumerate(lines) if line.startswith("module "))
header_end = next(index for index in range(header_start, len(lines)) if lines[index].rstrip().endswith(");"))
header = " ".join(lines[header_start:header_end + 1])
name, ports = re.match(r"\s*module\s+(\S+)\s*\((.*)\);", header).groups()
kept = [port.strip() for port in ports.split(",") if port.strip() not in removed]
missing = removed - {port.strip() for port in ports.split(",")}
if missing:
    sys.exit("equivalence_netlist: no port " + " ".join(sorted(missing)))

output = lines[:header_start] + ["module %s (%s);" % (name, ",\n    ".join(kept))]
for line in lines[header_end + 1:]:
    if physical.match(line):
        continue
    match = re.match(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?)(\w+);$", line)
    if match and match.group(3) in removed:
        line = "%swire%s%s;" % match.groups()
    output.append(line)
open(target, "w").write("\n".join(output))
