"""GDS of the routed design: the final DEF streamed with the kit's cell layouts.

Usage: python flow/gds.py DEF GDS (with KLayout's Python module)
"""

import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TOP = "minium_dbe"
FLAVORS = ["L", "R", "SL"]
TECH_LEF = f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]
MACRO_LEFS = [f"{PLATFORM}/lef/{name}.lef" for name in ("fakeram_256x64", "fakeregfile_128x64")]
CELL_GDS = [f"{PLATFORM}/gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in FLAVORS]
LAYER_TECH = f"{PLATFORM}/KLayout/asap7.lyt"

# The fakeram and fakeregfile macros have no layout in the kit. They stay
# empty cells, which sign-off takes as black boxes drawn by their LEF pins.
EMPTY_ALLOWED = re.compile(r"fake.*")


def lef_macros(path):
    with open(path) as lef:
        return {line.split()[1] for line in lef if line.startswith("MACRO ")}


def read_options():
    # The layer map comes from the platform's technology file. Its LEF list
    # counts from the DEF's folder, and a GDS streamed from elsewhere loses
    # its vias with only a warning, so the LEFs are given by full path.
    technology = db.Technology()
    technology.load(LAYER_TECH)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [TECH_LEF, *CELL_LEFS, *MACRO_LEFS]
    lefdef.read_lef_with_def = False
    # Fences and blockages are layout intent, not mask shapes
    lefdef.produce_regions = False
    lefdef.produce_placement_blockages = False
    options.lefdef_config = lefdef
    return options


def main(def_path, gds_path):
    layout = db.Layout()
    layout.read(def_path, read_options())
    if not layout.has_cell(TOP):
        sys.exit(f"{def_path} has no cell {TOP}")
    top = layout.cell(TOP)

    # Cell abstracts out
    masters = set()
    for lef in CELL_LEFS + MACRO_LEFS:
        masters |= lef_macros(lef)
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & masters:
        layout.cell(name).clear()

    # Kit layouts in
    # Cells of the same name are merged, so each master takes its layout.
    for path in CELL_GDS:
        layout.read(path)

    empty = sorted(name for name in used & masters if layout.cell(name).is_empty())
    missing = [name for name in empty if not EMPTY_ALLOWED.fullmatch(name)]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    print(f"cells: {len(used & masters)} masters, empty by design: {' '.join(empty) or 'none'}")

    # Top tree only, with the kit's unit
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(TOP)
    final_top.copy_tree(top)
    if abs(final.dbu - 0.00025) > 1e-9:
        sys.exit(f"database unit {final.dbu} um, the kit's is 0.00025 um")

    final.write(gds_path)
    print(f"wrote {gds_path}: {final.cells()} cells, unit {final.dbu} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
