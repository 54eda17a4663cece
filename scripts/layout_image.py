#!/usr/bin/env python3
"""Layout picture of a placed or routed level."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Cell groups and their colours, first match wins
GROUPS = [
    ("flops", re.compile(r"^(SDF|DFF|ASYNC|DLL|DHL)"), 0x2050d0),
    ("clock", re.compile(r"^(ICG|CKINV)"), 0xd02020),
    ("buffers", re.compile(r"^(BUF|HB)"), 0x20a040),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)"), 0xb0b0b0),
    ("macros", re.compile(r"^(fakeram|avg_)"), 0x806040),
    ("logic", re.compile(r""), 0xe0a020),
]


def macro_sizes(lef_files):
    """Read each macro's size from the LEF files."""
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_image.py DEF PNG LEF...")
    def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

    # Read the DEF over its LEFs
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"layout_image: read {def_file}")

    # Draw each instance as a box of its group's colour
    sizes = macro_sizes(lef_files)
    layers = {name: layout.layer(100 + index, 0, name) for index, (name, _, _) in enumerate(GROUPS)}
    for inst in top.each_inst():
        master = inst.cell.name
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = db.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
        group = next(name for name, pattern, _ in GROUPS if pattern.search(master))
        top.shapes(layers[group]).insert(box)
    top.clear_insts()

    # Show the boxes, the M5 stripes and the pins
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.add_missing_layers()
    colours = {name: colour for name, _, colour in GROUPS}
    colours.update({"M5": 0x909090, "M5.PIN": 0x000000, "M4.PIN": 0x000000})
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
        node.visible = name in colours
        if node.visible:
            node.fill_color = colours[name]
            node.frame_color = colours[name]
            node.dither_pattern = 0
        layer.next()
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    width = 700
    view.save_image(png_file, width, int(width * box.height() / box.width()))
    print(f"layout_image: wrote {png_file}")


if __name__ == "__main__":
    main()
