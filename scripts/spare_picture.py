#!/usr/bin/env python3
"""Picture of the spare groups over the macros and the control registers."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

CONTROL = ("u_regs.", "u_axil_slave.", "u_mbist.", "u_sample_writer.",
           "u_bank_reader.", "u_pixel_pipe.g_select_pass")
DATAPATH = ("pix_samples", "input_data", ".g_set", "g_light")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    control = layout.layer(3, 0)
    spares = layout.layer(4, 0)

    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))

    groups = {}
    section = None
    for line in open(args.def_file):
        if line.startswith("DIEAREA"):
            numbers = [int(v) for v in re.findall(r"-?\d+", line)]
            top.shapes(outline).insert(db.Box(*numbers[:4]))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if not found:
                continue
            name, cell = found.group(1).replace("\\", ""), found.group(2)
            x, y = int(found.group(3)), int(found.group(4))
            if cell.startswith("RM_"):
                width, height = sizes[cell]
                top.shapes(macros).insert(db.Box(x, y, x + width, y + height))
            elif name.startswith("spare_"):
                group = name.split("_")[1]
                box = groups.get(group, db.Box(x, y, x, y))
                width, height = sizes[cell]
                groups[group] = box + db.Box(x, y, x + width, y + height)
            elif "dfrbp" in cell and name.startswith(CONTROL) and not any(w in name for w in DATAPATH):
                top.shapes(control).insert(db.Box(x - 3000, y - 3000, x + 3000, y + 3000))
    for box in groups.values():
        top.shapes(spares).insert(box.enlarged(12000, 16000))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "spares"
    for layer, colour, pattern in ((outline, 0x000000, 1), (macros, 0x9fb7d4, 0), (control, 0x2e8b57, 0),
                                   (spares, 0xd62728, 0)):
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * 1948.8 / 2923.2)
    view.save_image(args.picture, args.width, height)


if __name__ == "__main__":
    main()
