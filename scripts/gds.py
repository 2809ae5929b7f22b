#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds.py : final DEF merged with the cell layouts into GDS
# -----------------------------------------------------------------------------
"""Usage: gds.py --def FINAL.def --platform DIR --output FINAL.gds [--allow-empty REGEX]

Reads the routed DEF with the platform's LEF views and its KLayout technology,
replaces every cell by its layout from the platform's cell GDS files, and
writes the result with the cells kept as instances. Top-level pin shapes are
copied to the drawing datatype of their metal. Exits 1 if a cell other than
those matched by --allow-empty has no layout, and 2 if an input is missing.
"""

import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def fail(message, status):
    print(f"gds.py: {message}", file=sys.stderr)
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--allow-empty", default=r"fakeram_.*",
                        help="cells that may stay empty (default: the SRAMs, which have no layout)")
    arguments = parser.parse_args()

    # =========================================================================
    # Views
    # =========================================================================
    platform = os.path.abspath(arguments.platform)
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    flavours = ["L", "SL", "R"]
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    lef_files += [os.path.join(platform, "lef", "fakeram_256x128.lef")]
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
    for path in [arguments.def_file, technology_file, *lef_files, *gds_files]:
        if not os.path.isfile(path):
            fail(f"missing input {path}", 2)

    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by absolute ones: a DEF read without them loses its vias.
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    # =========================================================================
    # Design and cell layouts
    # =========================================================================
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"read {arguments.def_file}: top cell {top.name}, {layout.cells()} cells")

    # The LEF views only stand in for the cells until their layouts are read.
    # Vias stay as the DEF draws them.
    masters = set()
    for path in lef_files:
        with open(path) as lef:
            masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in gds_files:
        layout.read(path)
        print(f"merged {path}")

    # =========================================================================
    # Pin shapes
    # =========================================================================
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = top.shapes(index)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()
    print(f"copied {copied} pin shapes to their drawn layers")

    # =========================================================================
    # Output
    # =========================================================================
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(top.name)
    output_top.copy_tree(top)

    allowed = re.compile(arguments.allow_empty)
    empty = sorted({cell.name for cell in output.each_cell()
                    if cell.is_empty() and cell.name in masters and not allowed.fullmatch(cell.name)})
    if empty:
        fail(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}", 1)
    kept_empty = sorted({cell.name for cell in output.each_cell() if cell.is_empty() and allowed.fullmatch(cell.name)})
    if kept_empty:
        print(f"kept empty: {', '.join(kept_empty)}")

    output.write(arguments.output)
    print(f"wrote {arguments.output}: {output.cells()} cells")


if __name__ == "__main__":
    main()
