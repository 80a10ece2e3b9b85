#!/usr/bin/env python3
"""Picture of a metal-only fix: M1 to M4 of the window, added and removed metal marked."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0)}
STYLE = {"context": 0x9a9a9a, "added": 0xd01010, "removed": 0x1060e0}


def flat_region(layout, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        raise SystemExit(f"no layer {layer} in the GDS")
    return db.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) & db.Region(box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    eco = db.Layout()
    eco.read(args.eco)
    box = db.DBox(*args.box).to_itype(eco.dbu)

    picture = db.Layout()
    picture.dbu = eco.dbu
    top = picture.create_cell("metal_fix")
    counts = {}
    for number, (name, layer) in enumerate(LAYERS.items()):
        old = flat_region(base, layer, box)
        new = flat_region(eco, layer, box)
        for kind, region in (("context", new & old), ("added", new - old), ("removed", old - new)):
            target = picture.layer(100 + number * 3 + list(STYLE).index(kind), 0, f"{name} {kind}")
            top.shapes(target).insert(region.merged())
            counts[(name, kind)] = region.merged().area() * picture.dbu ** 2

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for info in view.cellview(index).layout().layer_infos():
        kind = info.name.split()[1]
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = node.frame_color = STYLE[kind]
        node.dither_pattern = 1 if kind == "context" else 0
        node.transparent = kind == "context"
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*args.box))
    height = round(args.width * (args.box[3] - args.box[1]) / (args.box[2] - args.box[0]))
    view.save_image(args.out, args.width, height)
    for (name, kind), area in sorted(counts.items()):
        if kind != "context":
            print(f"{name} {kind} {area:.3f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
