#!/usr/bin/env python3
# ============================================================================
# gds.py  Final layout streamed to GDS with KLayout
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Metal fill from the DEF, on the kit's fill datatype
FILL_LAYERS = {
    "met1.FILL": "36/28",
    "met2.FILL": "41/28",
    "met3.FILL": "34/28",
    "met4.FILL": "51/28",
    "met5.FILL": "59/28",
}

# Metals shown in the picture, met2 and met3, which carry few supply
# shapes, so that the signal wiring shows
PICTURE_LAYERS = (69, 70)


def write_technology(template, lefs, def_dir, path):
    """Copy of the platform's .lyt with our LEFs and the fill layers."""
    with open(template) as handle:
        text = handle.read()

    # KLayout resolves these from the DEF's folder, and a LEF it cannot
    # find only warns, so every path is made relative to that folder
    lef_lines = "".join(
        "<lef-files>{}</lef-files>".format(os.path.relpath(os.path.realpath(lef), os.path.realpath(def_dir)))
        for lef in lefs
    )
    text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda _: lef_lines, text)
    if count != 1:
        sys.exit("gds: no lef-files entry in {}".format(template))

    # The platform's map has no fill layers, so fill would land on layers
    # the decks do not know
    fill = "".join(";'{} : {}'".format(name, number) for name, number in FILL_LAYERS.items())
    text, count = re.subn(r"(<lefdef>.*?<layer-map>layer_map\(.*?)(\)</layer-map>)",
                          lambda match: match.group(1) + fill + match.group(2), text, flags=re.S)
    if count != 1:
        sys.exit("gds: no LEF/DEF layer map in {}".format(template))

    # Soft placement blockages have no mask layer and stay out
    text = text.replace("<produce-placement-blockages>true</produce-placement-blockages>",
                        "<produce-placement-blockages>false</produce-placement-blockages>")

    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyp")
    parser.add_argument("--image")
    args = parser.parse_args()

    def_dir = os.path.dirname(os.path.abspath(args.def_file))
    lyt = os.path.join(def_dir, "klayout.lyt")
    write_technology(args.lyt, args.lef, def_dir, lyt)

    technology = db.Technology()
    technology.load(lyt)
    layout = db.Layout()
    layout.read(args.def_file, technology.load_layout_options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds: no cell {} in {}".format(args.top, args.def_file))

    # Cells come from the kit's GDS; the LEF views read with the DEF are
    # emptied, keeping the vias and the fill
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the top cell's tree goes out
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(layout.cell(args.top))

    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            print("gds: cell {} has no layout".format(cell.name))
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print("gds: cell {} is not placed".format(cell.name))
            errors += 1
    if errors:
        sys.exit("gds: {} cells without layout or parent".format(errors))

    output.write(args.out)
    print("gds: {} cells written to {}".format(output.cells(), args.out))

    # Picture of the routed layout with the cell outlines, without the
    # straps, the fill and the cells' insides
    if args.image:
        view = lay.LayoutView()
        view.load_layout(args.out, True)
        if args.lyp:
            view.load_layer_props(args.lyp)
        view.max_hier_levels = 1
        view.set_config("text-visible", "false")
        for layer in view.each_layer():
            layer.visible = layer.source_layer in PICTURE_LAYERS and layer.source_datatype == 20 \
                or (layer.source_layer, layer.source_datatype) == (235, 4)
        view.zoom_fit()
        view.save_image(args.image, 800, 520)
        print("gds: picture written to {}".format(args.image))


if __name__ == "__main__":
    main()
