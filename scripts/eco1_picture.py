"""Picture of the routed block with the release 1.1 ECO cells marked"""

import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay


def read_cells(def_path, patterns):
    """Places of the DEF components whose names match a pattern, in database units"""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    found = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \)", text[start:end]):
        name = match.group(1).replace("\\", "")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            found.append((name, int(match.group(3)), int(match.group(4))))
    return units, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--mark-um", type=float, default=12.0)
    parser.add_argument("patterns", nargs="+")
    args = parser.parse_args()

    units, cells = read_cells(args.def_path, args.patterns)
    if not cells:
        raise SystemExit(f"eco1_picture: FAIL: no cell of {args.def_path} matches {args.patterns}")
    print(f"eco1_picture: {len(cells)} cells match {' '.join(args.patterns)}")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    scale = layout.dbu * units

    # Draw a square on a layer of its own at each marked cell
    mark_layer = layout.layer(db.LayerInfo(1000, 0, "eco1"))
    half = int(args.mark_um / 2 / layout.dbu)
    for name, x, y in cells:
        cx = int(x / scale)
        cy = int(y / scale)
        top.shapes(mark_layer).insert(db.Box(cx - half, cy - half, cx + half, cy + half))

    # Show the upper metals faintly and the marks in red
    view.clear_layers()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if index == mark_layer:
            continue
        node = lay.LayerPropertiesNode()
        node.source_layer_index = index
        node.source_cellview = 0
        node.fill_color = 0x9090a0
        node.frame_color = 0x9090a0
        node.dither_pattern = 1
        node.visible = info.layer in (50, 126)
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source_layer_index = mark_layer
    node.source_cellview = 0
    node.fill_color = 0xff0000
    node.frame_color = 0xff0000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * top.bbox().height() / top.bbox().width())
    view.save_image(args.out, args.width, height)
    print(f"eco1_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
