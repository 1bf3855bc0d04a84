# GDS of a routed block: the DEF's wires, vias and pins with the cells' layouts from their GDS files.
# Run as klayout -zz -r flow/merge_gds.py with the files named in the environment.

import os
import sys

import pya


def main():
    tech = pya.Technology()
    tech.load(os.environ["TECH_FILE"])
    options = tech.load_layout_options
    # The technology names its LEF relative to the DEF's folder, so the DEF would lose its vias when
    # read from elsewhere. The LEFs are given here by full path.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(os.environ["DEF_FILE"], options)
    top_name = os.environ["TOP_CELL"]
    top = layout.cell(top_name)
    if top is None:
        print(f"error: the DEF holds no cell {top_name}")
        return 1

    # Cells from LEF are only outlines and pins: empty them, and let the GDS files fill them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in os.environ["GDS_FILES"].split():
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    errors = 0
    allowed = set(os.environ.get("EMPTY_CELLS", "").split())
    for cell in merged.each_cell():
        if cell.name == top_name:
            continue
        if cell.is_empty():
            if cell.name in allowed:
                print(f"note: {cell.name} has no layout and stays empty")
            else:
                print(f"error: {cell.name} has no layout in any GDS file")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    # No time stamps, so that the same DEF always gives the same GDS, and a rebuild leaves a
    # sign-off run's record of its inputs valid.
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(os.environ["GDS_FILE"], save_options)
    print(f"wrote {os.environ['GDS_FILE']}: {sum(1 for _ in merged.each_cell())} cells")
    return 0


sys.exit(main())
