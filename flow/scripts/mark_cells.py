"""Picture of a layout with some of its cells marked"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mark", required=True, help="cell names, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1280)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    marked = set(line.strip() for line in open(arguments.mark) if line.strip())

    # Read the die and the placed cells
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tse")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "macro", "cell", "mark"))}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    found = 0
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orientation = match.groups()
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(x) / units
        y = float(y) / units
        box = db.DBox(x, y, x + width, y + height)
        if name in marked:
            found += 1
            center = box.center()
            top.shapes(layers["mark"]).insert(db.DBox(center.x - 4, center.y - 4, center.x + 4, center.y + 4))
        elif master.startswith("RM_"):
            top.shapes(layers["macro"]).insert(box)
        else:
            top.shapes(layers["cell"]).insert(box)
    print("picture: %d of %d marked cells found" % (found, len(marked)))
    if found != len(marked):
        raise SystemExit("picture: %d marked cells are not in %s" % (len(marked) - found, arguments.def_file))

    # Draw it
    view = lay.LayoutView()
    view.show_layout(layout, False)
    colors = {"die": (0x000000, 0x000000, 1), "macro": (0x9fd08f, 0x3f7f2f, 0), "cell": (0xc8c8c8, 0xc8c8c8, 0),
              "mark": (0xe0103f, 0xa00020, 0)}
    for kind, (fill, frame, pattern) in colors.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % list(colors).index(kind)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0])) + 8
    view.save_image(arguments.out, arguments.width, height)
    print("picture: wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
