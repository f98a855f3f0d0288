# GDS merge of the final DEF
#
# Run as: klayout -zz -r flow/gds_merge.py -rd def=FINAL.def -rd inputs=MERGE.txt
#   -rd lyt=TECH.lyt -rd out=FINAL.gds

import re
import sys

import pya

def_file = globals()["def"]
inputs_file = globals()["inputs"]
tech_file = globals()["lyt"]
out_file = globals()["out"]

# Read the list of LEF and cell GDS files that the final stage wrote
lef_files = []
gds_files = []
allow_empty = None
with open(inputs_file) as listing:
    for line in listing:
        kind, value = line.rstrip("\n").split(" ", 1)
        if kind == "lef":
            lef_files.append(value)
        elif kind == "gds":
            gds_files.append(value)
        elif kind == "allow_empty":
            allow_empty = re.compile(value)

# Read the DEF with the kit's layer map. The LEF files are given by absolute
# path, because the technology file names them relative to the DEF's folder
# and a missing LEF only loses the vias with a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Read the cell layouts
library = {}
for path in gds_files:
    cells = pya.Layout()
    cells.read(path)
    for cell in cells.each_cell():
        library.setdefault(cell.name, (cells, cell))
    print(f"gds: read {path}")

# Collect the names of the LEF macros. Every other child cell of the top is
# a via made from the DEF and stays as it is.
macros = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macros.add(found.group(1))

# Read the LEF views of the cells that may have no layout. The DEF reader
# leaves such a cell empty, because its LEF names a foreign layout, so the
# cell takes the pin labels and outline of its LEF instead.
technology_lefs = []
macro_lefs = []
for path in lef_files:
    with open(path) as lef:
        names = re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M)
    if not names:
        technology_lefs.append(path)
    elif allow_empty is not None and any(allow_empty.search(name) for name in names):
        macro_lefs.append(path)
abstract_options = technology.load_layout_options
abstract_options.lefdef_config.lef_files = technology_lefs
abstracts = {}
for path in macro_lefs:
    view = pya.Layout()
    view.read(path, abstract_options)
    for cell in view.each_cell():
        abstracts.setdefault(cell.name, (view, cell))
    print(f"gds: read {path}")

# Replace each abstract with the kit's layout, or with the LEF view where
# the cell may have no layout
outline_layer = layout.layer(*[int(part) for part in re.search(
    r"'DIEAREA : (\d+)/(\d+)'", open(tech_file).read()).groups()])
replaced = 0
kept = []
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    if cell.name in library:
        cell.clear()
        cell.copy_tree(library[cell.name][1])
        replaced += 1
    elif allow_empty is not None and allow_empty.search(cell.name) and cell.name in abstracts:
        cell.clear()
        cell.copy_tree(abstracts[cell.name][1])
        cell.ghost_cell = False

        # Keep only the pin labels and the outline. The abstract's supply
        # bars stand 24 nm from its signal pins, under the M4 spacing, so
        # drawn metal would put markers into the DRC of a layout that has
        # no memory in it.
        for layer in layout.layer_indexes():
            if layer == outline_layer:
                continue
            shapes = cell.shapes(layer)
            for shape in list(shapes.each()):
                if not shape.is_text():
                    shapes.erase(shape)
        kept.append(cell.name)
    else:
        missing.append(cell.name)
print(f"gds: {replaced} cells from the kit's GDS, {len(kept)} kept as abstracts: {' '.join(sorted(kept))}")

# Stop on a cell that has no layout and no allowance
if missing:
    print(f"gds: ERROR no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

layout.write(out_file)
print(f"gds: wrote {out_file}")
