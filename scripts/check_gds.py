# Treehopper-SQ GDS view check
#
# Run as: klayout -zz -r scripts/check_gds.py -rd gds=VIEW.gds -rd def=FINAL.def
#   -rd inputs=MERGE.txt -rd lyt=TECH.lyt

import re
import sys
import time

import pya

gds_file = globals()["gds"]
def_file = globals()["def"]
inputs_file = globals()["inputs"]
tech_file = globals()["lyt"]

# Targets of the specification and the floorplan
top_name = "treehopper_sq"
macro_targets = {"fakeregfile_128x64": 16, "fakeregfile_64x64": 6}
wiring_layers = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]

start = time.time()
failures = 0


def report(name, ok, detail):
    global failures
    print(f"check_gds: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures += 1


def some(names):
    names = sorted(names)
    if not names:
        return "none"
    text = " ".join(str(name) for name in names[:8])
    if len(names) > 8:
        text += f" and {len(names) - 8} more"
    return text


# Read the merge list of the final stage: the LEF files, the kit's cell
# layouts and the pattern of cells allowed to have no layout
def read_merge_list(path):
    lefs, layouts, allow_empty = [], [], None
    with open(path) as listing:
        for line in listing:
            kind, value = line.rstrip("\n").split(" ", 1)
            if kind == "lef":
                lefs.append(value)
            elif kind == "gds":
                layouts.append(value)
            elif kind == "allow_empty":
                allow_empty = re.compile(value)
            else:
                raise ValueError(f"unknown line in {path}: {line.strip()}")
    if not lefs or not layouts or allow_empty is None:
        raise ValueError(f"{path} lacks LEF files, cell layouts or the allowed empty cells")
    return lefs, layouts, allow_empty


# Read the LEF/DEF layer map and settings of the kit's technology file
def read_technology(path):
    with open(path) as file:
        text = file.read()
    lefdef = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    if not lefdef:
        raise ValueError(f"no LEF/DEF section in {path}")
    layer_map = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", lefdef.group(1)):
        layer_map[name] = (int(layer), int(datatype))
    if not layer_map:
        raise ValueError(f"no layer map in {path}")
    return layer_map


# Read the layer names of the kit's layer properties beside the technology
def read_layer_names(path):
    names = {}
    try:
        with open(path) as file:
            text = file.read()
    except OSError:
        return names
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = " ".join(name.split()[3:]) or name.strip()
    return names


# Read the die, and the master and placement of every component, of the DEF
def read_def(path):
    units = die = declared = None
    components = []
    unparsed = []
    placement = re.compile(
        r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    inside = False
    with open(path) as file:
        for line in file:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                if line.lstrip().startswith("-"):
                    found = placement.match(line)
                    if found:
                        name, master, x, y, orient = found.groups()
                        components.append((name, master, int(x), int(y), orient))
                    else:
                        unparsed.append(line.strip())
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
    if units is None or die is None or declared is None:
        raise ValueError(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    return units, die, declared, components, unparsed


# Read each macro's size, and the pin and obstruction rectangles by layer
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        section = None
        layer = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}, "obstructions": {}, "names": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["names"].append(pin)
                    section = "pins"
                elif words[0] == "OBS":
                    section = "obstructions"
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    section = pin = None
                elif words[0] == "END" and len(words) == 1 and section == "obstructions":
                    section = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON") and section:
                    counts = macro[section]
                    counts[layer] = counts.get(layer, 0) + 1
    return macros


def main():
    lef_files, layout_files, allow_empty = read_merge_list(inputs_file)
    layer_map = read_technology(tech_file)
    layer_names = read_layer_names(re.sub(r"\.lyt$", ".lyp", tech_file))
    units, die, declared, components, unparsed = read_def(def_file)
    macros = read_lef_macros(lef_files)
    print(f"check_gds: read {def_file}: {len(components)} components, die {die} at {units} per um", flush=True)

    # Read the view
    layout = pya.Layout()
    layout.read(gds_file)
    print(f"check_gds: read {gds_file} in {time.time() - start:.1f} s, {layout.cells()} cells, "
          f"database unit {layout.dbu} um", flush=True)
    report("def_components", not unparsed and declared == len(components),
           f"{len(components)} placed components of {declared} declared, unparsed: {some(unparsed)}")

    # Check the top cell and its size against the die
    tops = layout.top_cells()
    report("top_cell", len(tops) == 1 and tops[0].name == top_name,
           f"top cells {some(cell.name for cell in tops)}, expected {top_name} alone")
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"no cell {top_name} in {gds_file}")
    box = top.dbbox()
    die_box = pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    report("size", box == die_box,
           f"top cell {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
           f"die {die_box.width():.3f} x {die_box.height():.3f} um at ({die_box.left:.3f}, {die_box.bottom:.3f})")

    # Count the instances of every cell through the hierarchy
    multiples = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = multiples.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            multiples[child] = multiples.get(child, 0) + count * instance.size()

    # Count the shapes of each layer through the hierarchy
    layer_counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = sum(count * layout.cell(index).shapes(layer_index).size() for index, count in multiples.items())
        if total:
            layer_counts[(info.layer, info.datatype)] = total
    print(f"check_gds: {top_name} holds {len(layer_counts)} layers", flush=True)
    for key in sorted(layer_counts):
        print(f"check_gds:   {key[0]:3d}/{key[1]:<3d} {layer_names.get(key, ''):<20s} {layer_counts[key]:>9d} shapes")

    # Check the wiring layers
    missing = [name for name in wiring_layers if layer_counts.get(layer_map.get(name), 0) == 0]
    report("wiring_layers", not missing,
           f"{len(wiring_layers) - len(missing)} of {len(wiring_layers)} wiring layers hold shapes, missing: {some(missing)}")

    # Count the cells that the top places, against the DEF
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    used = {}
    for name, master, x, y, orient in components:
        used[master] = used.get(master, 0) + 1
    wrong_counts = [f"{master} ({count} in the DEF, {placed.get(master, 0)} placed)"
                    for master, count in used.items() if placed.get(master, 0) != count]
    report("instances", not wrong_counts,
           f"{sum(used.values())} instances of {len(used)} masters, differing: {some(wrong_counts)}")

    # Compare every standard cell with the kit's layout, layer by layer
    kit = {}
    kit_layouts = []
    for path in layout_files:
        cells = pya.Layout()
        cells.read(path)
        kit_layouts.append(cells)
        for cell in cells.each_cell():
            kit.setdefault(cell.name, (cells, cell))
    cell_layers = set()
    empty, different, no_layout = [], [], []
    standard = [master for master in used if not allow_empty.search(master)]
    for master in standard:
        cell = layout.cell(master)
        if cell is None or cell.is_empty():
            empty.append(master)
            continue
        if master not in kit:
            no_layout.append(master)
            continue
        cells, reference = kit[master]
        expected = {}
        for layer_index in cells.layer_indexes():
            count = reference.shapes(layer_index).size()
            if count:
                info = cells.get_info(layer_index)
                expected[(info.layer, info.datatype)] = count
        found = {}
        for layer_index in layout.layer_indexes():
            count = cell.shapes(layer_index).size()
            if count:
                info = layout.get_info(layer_index)
                found[(info.layer, info.datatype)] = count
        if found != expected:
            different.append(master)
        cell_layers.update(expected)
    report("standard_cells", not empty and not different and not no_layout,
           f"{len(standard)} standard cells used, empty: {some(empty)}; unlike the kit's layout: {some(different)}; "
           f"not in the kit's layouts: {some(no_layout)}")
    missing = [f"{layer}/{datatype}" for layer, datatype in sorted(cell_layers) if layer_counts.get((layer, datatype), 0) == 0]
    report("cell_layers", bool(cell_layers) and not missing,
           f"{len(cell_layers)} layers in the kit's layouts of the used cells, missing: {some(missing)}")

    # Check the macros' count and footprints against the DEF
    def_footprints = []
    for name, master, x, y, orient in components:
        if master not in macro_targets:
            continue
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        def_footprints.append((master, round(x / units, 3), round(y / units, 3),
                               round(x / units + width, 3), round(y / units + height, 3)))
    gds_footprints = []
    for instance in top.each_inst():
        master = layout.cell(instance.cell_index).name
        if master not in macro_targets:
            continue
        width, height = macros[master]["size"]
        footprint = instance.dcplx_trans * pya.DBox(0, 0, width, height)
        gds_footprints.append((master, round(footprint.left, 3), round(footprint.bottom, 3),
                               round(footprint.right, 3), round(footprint.top, 3)))
    counts = {master: sum(1 for footprint in gds_footprints if footprint[0] == master) for master in macro_targets}
    report("macros", counts == macro_targets and sorted(def_footprints) == sorted(gds_footprints),
           f"placed {counts}, expected {macro_targets}; "
           f"{len(set(def_footprints) & set(gds_footprints))} of {len(def_footprints)} DEF footprints matched")

    # Check that each register-file cell holds a label for every LEF pin,
    # its outline, and no other shape. The merge draws none of the
    # abstract's metal, whose supply bars stand 24 nm from its signal pins.
    outline_key = layer_map.get("DIEAREA")
    for master in sorted(macro_targets):
        cell = layout.cell(master)
        lef = macros[master]
        faults = []
        labels = set()
        drawn = 0
        outline = None
        if cell is None:
            faults.append("no cell")
        else:
            for layer_index in layout.layer_indexes():
                key = (layout.get_info(layer_index).layer, layout.get_info(layer_index).datatype)
                for shape in cell.shapes(layer_index).each():
                    if shape.is_text():
                        labels.add(shape.text_string)
                    elif key == outline_key:
                        outline = shape.dbbox()
                    else:
                        drawn += 1
        missing = sorted(set(lef["names"]) - labels)
        extra = sorted(labels - set(lef["names"]))
        if missing or extra:
            faults.append(f"labels missing for {some(missing)}, labels of no pin {some(extra)}")
        if drawn:
            faults.append(f"{drawn} drawn shapes besides the labels and the outline")
        width, height = lef["size"]
        if outline is None or outline != pya.DBox(0, 0, width, height):
            faults.append(f"outline {outline}, LEF size {width} x {height}")
        report(f"lef_labels_{master}", not faults,
               f"{len(labels)} labels for {len(lef['names'])} LEF pins, outline {outline}; faults: {some(faults)}")


try:
    main()
except Exception as error:
    print(f"check_gds: FAIL run: {error}")
    sys.exit(1)

print(f"check_gds: {time.time() - start:.1f} s")
if failures:
    print(f"check_gds: FAIL, {failures} checks failed")
    sys.exit(1)
print("check_gds: PASS, the GDS holds the final design")
