# ============================================================================
# gds.py : stream a routed DEF with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import pya

# ============================================================================
# Reader settings from the kit's technology
# ============================================================================

technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options

# The technology names its LEF relative to the DEF's folder, so every LEF is
# given with its full path instead.
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
options.lefdef_config.macro_layout_files = []

# ============================================================================
# Routed design
# ============================================================================

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

masters = set()
in_components = False
with open(os.environ["GDS_DEF"]) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

# ============================================================================
# Cell layouts
# ============================================================================

library = {}
for path in os.environ["GDS_CELLS"].split():
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        library.setdefault(cell.name, (source, cell.cell_index()))

allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
missing = []
for name in sorted(masters):
    target = layout.cell(name)
    if target is None:
        continue
    if name not in library:
        if not allow_empty.fullmatch(name):
            missing.append(name)
        continue
    source, index = library[name]
    target.clear()
    target.copy_tree(source.cell(index))

if missing:
    print("gds: no layout for " + " ".join(missing))
    sys.exit(1)

# ============================================================================
# Output
# ============================================================================

layout.write(os.environ["GDS_OUT"])
print("gds: %s, top cell %s, %d masters, %d without layout" % (
    os.environ["GDS_OUT"], top.name, len(masters),
    len([name for name in masters if name not in library])))
