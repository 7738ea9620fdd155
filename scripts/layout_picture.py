"""Renders a placed or routed DEF with its LEF views to a PNG picture.

Usage: python3 scripts/layout_picture.py OUT.png WIDTH_PIXELS DEF LEF [LEF ...]
          [--congestion REPORT]
Cells are coloured by threshold voltage, macros are outlined, and the M5 to M7
straps are drawn over them; M8 and M9 are left out, since they would cover the rest.
With a global router's congestion report, its overflowing cells are drawn over all.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# layer name, fill colour, frame colour, dither pattern (0 solid, 1 hollow)
STYLE = [
    ("OUTLINE", 0xffffff, 0x9a9a9a, 1),
    ("RVTN.OBS", 0x7ea6d9, 0x7ea6d9, 0),
    ("LVTN.OBS", 0x8cc97a, 0x8cc97a, 0),
    ("SLVTN.OBS", 0xe0887a, 0xe0887a, 0),
    ("M4.OBS", 0xd9d2c3, 0x6f6a60, 2),
    ("M5", 0xc9a24a, 0xc9a24a, 0),
    ("M6", 0xb5652d, 0xb5652d, 0),
    ("M7", 0x8a4fb5, 0x8a4fb5, 0),
    ("OVERFLOW", 0xff0000, 0xff0000, 0),
]

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    arguments = sys.argv[1:]
    report = None
    if "--congestion" in arguments:
        at = arguments.index("--congestion")
        report = arguments[at + 1]
        del arguments[at:at + 2]
    output, width, def_file, lef_files = arguments[0], int(arguments[1]), arguments[2], arguments[3:]

    # LAYOUT FROM DEF AND LEF
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(def_file, options)

    # OVERFLOWING CELLS
    if report is not None:
        overflow = layout.layer(db.LayerInfo(1000, 0, "OVERFLOW"))
        shapes = layout.top_cell().shapes(overflow)
        count = 0
        with open(report) as lines:
            for line in lines:
                found = BOX.search(line)
                if found:
                    x0, y0, x1, y1 = (float(value) for value in found.groups())
                    shapes.insert(db.DBox(x0, y0, x1, y1))
                    count += 1
        if count == 0:
            sys.exit(f"no cells in {report}")
        print(f"{count} overflowing cells from {report}")
    names = {layout.get_info(index).name: index for index in layout.layer_indexes()}

    # VIEW AND STYLE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for name, fill, frame, dither in STYLE:
        if name not in names:
            continue
        node = lay.LayerProperties()
        node.source = f"{name}@1"
        info = layout.get_info(names[name])
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    # PICTURE
    box = layout.top_cell().dbbox()
    height = max(100, int(width * box.height() / max(box.width(), 1e-9)))
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(output, width, height)


if __name__ == "__main__":
    main()
