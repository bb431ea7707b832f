import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VTS = ("L", "R", "SL")
MACROS = ("fakeram7_256x32", "fakeram_256x64", "fakeram7_128x64")

# The SRAM abstracts have no layout in the kit, so their cells stay empty and are black boxes.
EMPTY_ALLOWED = re.compile(r"fakeram.*")


def main(def_file, gds_file, top):
    # TECHNOLOGY
    # The platform's .lyt is used in place for its DEF layer map. Its LEF list is relative to the
    # folder of the DEF, so the LEFs are given here by absolute path, or the vias would be lost.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(PLATFORM, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
    for lef in lefs:
        if not os.path.exists(lef):
            sys.exit(f"missing LEF {lef}")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    # DEF AND CELL LAYOUTS
    # The cells made from the LEFs are emptied and then filled from the kit's GDS, so that every
    # standard cell stays an instance of the kit's own layout.
    layout = db.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"no cell {top} in {def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in VTS:
        layout.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # TOP CELL ONLY
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(top).copy_tree(layout.cell(top))
    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    streamed.write(gds_file)
    print(f"wrote {gds_file}: {sum(1 for _ in streamed.each_cell())} cells")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: stream_gds.py DEF GDS TOP")
    main(*sys.argv[1:])
