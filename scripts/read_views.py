"""Hand-off GDS read back in KLayout, against the abstract's outline and pins.

Usage: python scripts/read_views.py (with KLayout's Python module; VIEWS_DIR
holds the views and VIEWS_OUT the abstract step's lists). Exits 1 on a
missing or disagreeing view.
"""

import os
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "minium_dbe"
VIEWS_DIR = os.environ.get("VIEWS_DIR", os.path.join(ROOT, "build", "handoff"))
OUT_DIR = os.environ.get("VIEWS_OUT", os.path.join(ROOT, "build", "views"))

# GDS numbers of the kit's layers (its KLayout technology's layer map)
LAYERS = {
    (7, 0): "GATE", (18, 0): "V0", (19, 0): "M1", (20, 0): "M2", (21, 0): "V1",
    (25, 0): "V2", (30, 0): "M3", (35, 0): "V3", (40, 0): "M4", (45, 0): "V4",
    (50, 0): "M5", (55, 0): "V5", (60, 0): "M6", (65, 0): "V6", (70, 0): "M7",
    (75, 0): "V7", (80, 0): "M8", (85, 0): "V8", (90, 0): "M9", (100, 0): "BOUNDARY",
    (235, 0): "DIEAREA",
}
METALS = {name: number for number, name in LAYERS.items() if name.startswith("M")}
LABEL_DATATYPE = 2
PIN_DATATYPE = 251

failures = []
report_lines = []


def say(message):
    print(message)
    report_lines.append(message)


def fail(message):
    failures.append(message)
    say(f"FAIL: {message}")


def passed(message):
    say(f"ok:   {message}")


def verdict():
    with open(os.path.join(OUT_DIR, "views_gds.rpt"), "w") as report:
        report.write("\n".join(report_lines) + "\n")
    if failures:
        print(f"views gds: {len(failures)} checks failed")
        sys.exit(1)
    print("views gds: every check passed")


def records(name):
    path = os.path.join(OUT_DIR, name)
    if not os.path.exists(path):
        fail(f"{path} is missing: run the abstract step first")
        verdict()
    with open(path) as stream:
        return [line.split() for line in stream if line.strip()]


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    gds = os.path.join(VIEWS_DIR, f"{TOP}.gds")
    if not os.path.exists(gds):
        fail(f"view {gds} is missing")
        verdict()
    outline = {fields[0]: fields[1:] for fields in records("outline.txt")}
    die = [float(value) for value in outline["die"]]
    macros = set(outline["macros"])
    pins = {fields[0]: fields[3] for fields in records("abstract_pins.txt")}

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"top cells are {tops}, not {TOP} alone")
        verdict()
    top = layout.top_cell()
    passed(f"one top cell {TOP}, {layout.cells()} cells, unit {layout.dbu} um")

    # Outline
    box = top.dbbox()
    size = (box.width(), box.height())
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        fail(f"bounding box {box}, the abstract's die 0 0 {die[0]:.3f} {die[1]:.3f}")
    else:
        passed(f"bounding box {size[0]:.3f} x {size[1]:.3f} um, as the abstract")

    # Layers
    present = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    named = [LAYERS.get(number, "{}/{}".format(*number)) for number in present if number in LAYERS]
    others = ["{}/{}".format(*number) for number in present if number not in LAYERS]
    say(f"drawn layers: {' '.join(named)}; labels, pins and the kit's other layers: {' '.join(others)}")
    missing = [name for name in METALS if METALS[name] not in present]
    if missing:
        fail(f"no shapes on {' '.join(missing)}")
    else:
        passed("shapes on every metal from M1 to M9")

    # Empty cells. The kit has no layout for the SRAM macros, so they stay
    # empty cells that sign-off takes as black boxes.
    called = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in called if layout.cell(name).is_empty())
    unexpected = [name for name in empty if name not in macros]
    if unexpected:
        fail(f"{len(unexpected)} empty cells referenced: {' '.join(unexpected[:8])}")
    else:
        passed(f"no empty cell referenced but the macros {' '.join(empty) or 'none'}")
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in macros:
            placed[name] = placed.get(name, 0) + instance.size()
    say("macro placements: " + ", ".join(f"{name} {count}" for name, count in sorted(placed.items())))

    # Pin labels on the abstract's layers
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        layer = LAYERS.get((info.layer, 0), str(info.layer))
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[shape.text.string] = layer
    signal_labels = {name: layer for name, layer in labels.items() if name not in ("VDD", "VSS")}
    missing = sorted(set(pins) - set(signal_labels))
    extra = sorted(set(signal_labels) - set(pins))
    moved = sorted(name for name in set(pins) & set(signal_labels) if pins[name] != signal_labels[name])
    if missing or extra or moved:
        fail(f"pin labels: {len(missing)} missing {missing[:4]}, {len(extra)} extra {extra[:4]}, "
             f"{len(moved)} on another layer {moved[:4]}")
    else:
        passed(f"{len(signal_labels)} pin labels match the abstract's pins and layers")
    supplies = sorted(name for name in labels if name in ("VDD", "VSS"))
    if supplies != ["VDD", "VSS"]:
        fail(f"supply labels {supplies}, not VDD and VSS")

    # Grid above M7: share of the outline that each layer's shapes cover
    die_area = die[0] * die[1]
    for name in ("M7", "M8", "M9"):
        region = db.Region(top.begin_shapes_rec(layout.layer(*METALS[name])))
        region.merge()
        share = region.area() * layout.dbu * layout.dbu / die_area
        say(f"{name}: {region.count()} merged shapes cover {100 * share:.1f}% of the outline")
    verdict()


if __name__ == "__main__":
    main()
