#!/usr/bin/env python3
"""GDS of jtp from the final DEF and the kit's cell and SRAM layouts."""

import argparse
import os
import sys

import klayout.db as db

SRAMS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
]

# Metal layers whose pin shapes (datatype 2) must also stand as drawn metal (datatype 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
DRAWN_DATATYPE = 0


def say(message):
    print(f"gds: {message}", flush=True)


def arguments():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("gds_file", help="GDS to write")
    parser.add_argument("--top", default="jtp")
    parser.add_argument("--platform", default=platform)
    return parser.parse_args()


def main():
    args = arguments()
    platform = args.platform
    lefs = [os.path.join(platform, "lef", name) for name in ["sg13g2_tech.lef", "sg13g2_stdcell.lef"]]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in SRAMS]
    layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    layouts += [os.path.join(platform, "gds", f"{name}.gds") for name in SRAMS]
    for path in lefs + layouts + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds: cannot read {path}")

    # Read the DEF with every LEF named by its full path
    # The technology's own LEF list counts from the DEF's folder, and a LEF that it misses costs the vias without an error.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    layout = db.Layout()
    say(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Replace the LEF views by the kit's layouts
    masters = {layout.cell(index).name for index in top.called_cells()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in layouts:
        say(f"merging {path}")
        reader = db.Layout()
        reader.read(path)
        drawn |= {cell.name for cell in reader.each_cell()}
        layout.read(path, merge)
    missing = sorted(name for name in masters if name not in drawn and not name.startswith("VIA_"))
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(missing[:10])}")

    # Copy the port shapes to drawn metal
    copied = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawn_layer = layout.layer(number, DRAWN_DATATYPE)
        pins = db.Region(top.shapes(pin_layer))
        metal = db.Region(top.shapes(drawn_layer))
        bare = pins - metal
        if not bare.is_empty():
            top.shapes(drawn_layer).insert(bare)
            copied += bare.count()
    say(f"{copied} port shapes copied to drawn metal")

    # Drop the kit's cells that the design does not use
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]
    for index in unused:
        layout.prune_cell(index, -1)
    say(f"{len(unused)} unused kit cells dropped")

    # Check the top cell and write
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: top cells {tops}, expected only {args.top}")
    say(f"{len(masters)} cells, {top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um")
    layout.write(args.gds_file)
    say(f"wrote {args.gds_file}")


if __name__ == "__main__":
    main()
