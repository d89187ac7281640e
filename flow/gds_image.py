import argparse
import os

import klayout.db as db
import klayout.lay as lay

# Pictures of the final GDS with the kit's layer colours: the whole die, or
# a window of it.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="um")
    parser.add_argument("--layers", default="", help="layers to show, comma separated, as Metal5 or Metal5.drawing;"
                        " default all")
    parser.add_argument("--size", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    view.load_layer_props(properties)
    view.max_hier()
    wanted = [name for name in args.layers.split(",") if name]
    if wanted:
        for layer in view.each_layer():
            name = layer.source_name or layer.name
            layer.visible = any(name == w or name.startswith(w + ".") for w in wanted)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    box = db.DBox(*args.window) if args.window else top.dbbox()
    view.zoom_box(box)
    height = int(args.size * box.height() / box.width()) if box.width() > 0 else args.size
    view.save_image(args.png, args.size, max(height, 200))


main()
