# GDS stream of the final layout

import re
import sys

import pya

# Globals set by klayout -rd
arguments = {
    "def_file": def_file,  # noqa: F821
    "gds_file": gds_file,  # noqa: F821
    "design": design,  # noqa: F821
    "lef_files": lef_files.split(),  # noqa: F821
    "cell_gds": cell_gds.split(),  # noqa: F821
    "platform_dir": platform_dir,  # noqa: F821
}


def stream(def_file, gds_file, design, lef_files, cell_gds, platform_dir):
    errors = 0

    # Read the DEF with the platform's technology and layer map
    # The LEF paths are absolute, since relative ones count from the DEF's folder and a miss only warns.
    technology = pya.Technology()
    technology.load(f"{platform_dir}/sg13g2.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.map_file = f"{platform_dir}/sg13g2.map"
    layout = pya.Layout()
    layout.read(def_file, options)
    print(f"read {def_file}")

    # Replace the abstracts with the cells' and macros' layouts
    top_index = layout.cell(design).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)
        print(f"merged {path}")

    streamed = pya.Layout()
    streamed.dbu = layout.dbu
    top = streamed.create_cell(design)
    top.copy_tree(layout.cell(design))

    # Every cell must have a layout
    # The SRAM's own stream holds a few empty placeholder cells of its bit array.
    placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)$")
    for cell in streamed.each_cell():
        if cell.is_empty() and placeholder.match(cell.name):
            print(f"empty placeholder {cell.name}")
        elif cell.is_empty():
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"ERROR cell {cell.name} is not placed in {design}")
            errors += 1

    # Every via that the routes use must have come through, since a missing LEF via only warns
    used_vias = set()
    with open(def_file) as text:
        for line in text:
            if "ROUTED" in line or line.lstrip().startswith("NEW"):
                words = line.replace(")", " ").split()
                used_vias.update(word for word in words[3:] if word[0].isalpha() and word not in ("NEW", "ROUTED"))
    via_cells = {cell.name for cell in streamed.each_cell() if cell.name.startswith("VIA_")}
    layer_names = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "RECT", "MASK",
                   "SHAPE", "DRCFILL", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE", "FILLWIRE",
                   "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"}
    missing = sorted(via for via in used_vias - layer_names if f"VIA_{via}" not in via_cells)
    for via in missing:
        print(f"ERROR via {via} is used in the DEF and missing from the stream")
    errors += len(missing)
    print(f"{len(used_vias - layer_names)} vias used, {len(via_cells)} via cells streamed")

    # Name the via cells after the design
    # Both macros of the project stream vias of the same names, so a chip that holds both would merge them.
    for cell in streamed.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{design}_{cell.name}"
    print(f"renamed {len(via_cells)} via cells with the prefix {design}_")

    streamed.write(gds_file)
    print(f"wrote {gds_file} with {streamed.cells()} cells, {errors} errors")
    return errors


sys.exit(1 if stream(**arguments) else 0)
