# ============================================================================
# gds.py : top GDS with the kit's cells and the partitions' layouts
# ============================================================================

# Run as klayout -zz -r gds.py with GDS_DEF, GDS_OUT, GDS_TECH (.lyt),
# GDS_LEFS, GDS_CELLS (the kit's cell GDS files) and GDS_BLOCKS (GDS files of
# hardened blocks, each with a top cell named as its LEF macro) set.

import os
import re
import sys

import pya

# ============================================================================
# Routed top
# ============================================================================

technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options

# The technology names its LEF relative to the DEF's folder, so every LEF is
# given with its full path instead. A LEF that is not found becomes an empty
# macro, about whose origin a flipped instance is then mirrored.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
options.lefdef_config.macro_layout_files = []

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

masters = set()
with open(os.environ["GDS_DEF"]) as handle:
    in_components = False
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
# Kit cells
# ============================================================================

library = {}
for path in os.environ["GDS_CELLS"].split():
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        library.setdefault(cell.name, (source, cell.cell_index()))

for name in sorted(masters):
    target = layout.cell(name)
    if target is None or name not in library:
        continue
    source, index = library[name]
    target.clear()
    target.copy_tree(source.cell(index))

# ============================================================================
# Hardened blocks
# ============================================================================

# A block's own via and macro cells may share names with the top's, so they
# are renamed after the block first. Its kit cells keep their names, and
# reading it over the top replaces the block's abstract and leaves one cell
# of each kit cell.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
blocks = []
for path in os.environ.get("GDS_BLOCKS", "").split():
    source = pya.Layout()
    source.read(path)
    block = source.top_cell()
    if layout.cell(block.name) is None:
        print("gds: %s has no instance of %s" % (os.environ["GDS_DEF"], block.name))
        sys.exit(1)
    for cell in source.each_cell():
        if cell.cell_index() != block.cell_index() and cell.name not in library:
            cell.name = block.name + "_" + cell.name
    renamed = os.environ["GDS_OUT"] + "." + block.name + ".gds"
    source.write(renamed)
    layout.read(renamed, replace)
    os.remove(renamed)
    blocks.append(block.name)

# ============================================================================
# Block placement
# ============================================================================

# Every block instance must start at its DEF location, flipped ones too
placements = set()
def_units = None
with open(os.environ["GDS_DEF"]) as handle:
    in_components = False
    for line in handle:
        units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if units:
            def_units = int(units.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1) in blocks:
                placements.add((match.group(1), int(match.group(2)), int(match.group(3))))

for instance in top.each_inst():
    name = instance.cell.name
    if name not in blocks:
        continue
    box = instance.bbox()
    corner = (name, round(box.left * layout.dbu * def_units), round(box.bottom * layout.dbu * def_units))
    if corner not in placements:
        print("gds: a %s starts at %.3f %.3f, where the DEF places none" % (
            name, corner[1] / def_units, corner[2] / def_units))
        sys.exit(1)

# ============================================================================
# Output
# ============================================================================

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(os.environ["GDS_OUT"])
empty = sorted(name for name in masters if name not in library and name not in blocks)
print("gds: %s, top cell %s, %d masters, blocks %s, without layout %s" % (
    os.environ["GDS_OUT"], top.name, len(masters), " ".join(blocks) or "none", " ".join(empty) or "none"))
