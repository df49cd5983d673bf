#!/usr/bin/env python3
"""Floorplan picture of a placed level, drawn by KLayout from the level's DEF.

Cells, macros, halos, ports, M6 straps and the M6 bands kept for the top are
copied to layers of their own and drawn in fixed colours, so the picture
shows the floorplan rather than the rails.
"""

import argparse
import glob
import re

import klayout.db as db
import klayout.lay as lay

# Layer name, fill colour, frame colour, dither pattern (0 solid, 1 hollow,
# 5 hatched), drawn with the last on top
STYLE = [
    ("die", 0xFFFFFF, 0x000000, 1),
    ("cells", 0x3C7DC4, 0x3C7DC4, 0),
    ("taps", 0x9AA5B1, 0x9AA5B1, 0),
    ("halo", 0xF0B060, 0xE0A040, 5),
    ("macros", 0x2E8B57, 0x145A32, 0),
    ("bands", 0x8FB8E0, 0x8FB8E0, 5),
    ("straps", 0xC0392B, 0xC0392B, 0),
    ("pins", 0xE67E22, 0xE67E22, 0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    lefs = []
    for pattern in args.lef:
        found = sorted(glob.glob(pattern))
        if not found:
            raise SystemExit(f"layout_image: no LEF matches {pattern}")
        lefs.extend(found)

    # Cell sizes from the LEFs: KLayout keeps the DEF's masters as empty cells
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)(?:(?!^END\s).)*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text, re.S | re.M):
            sizes[name] = (float(width), float(height))

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    def layer_of(name):
        for index in source.layer_indexes():
            if source.get_info(index).name == name:
                return index
        return None

    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(db.LayerInfo(number, 0, name)) for number, (name, *_) in enumerate(STYLE, 1)}

    die = top.dbbox()
    canvas.shapes(layers["die"]).insert(db.Box(top.bbox()))

    # Instances by kind, from the DEF's own placements: KLayout's transform
    # of a master that it could not read from LEF ignores the master's size
    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M).group(1)
    counts = {"cells": 0, "taps": 0, "macros": 0}
    placement = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    for entry in components.split(";"):
        match = placement.search(entry)
        if not match:
            continue
        _, name, x, y, orientation = match.groups()
        if name not in sizes:
            raise SystemExit(f"layout_image: no LEF size for {name}")
        if name.startswith("fake") or name == "rlx_tile":
            kind = "macros"
        elif name.startswith("TAPCELL"):
            kind = "taps"
        else:
            kind = "cells"
        width, height = sizes[name]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        canvas.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height).to_itype(picture.dbu))
        counts[kind] += 1

    # Top-level shapes: ports, supply straps, blockages
    for source_name, target in (("M4.PIN", "pins"), ("M5.PIN", "pins"), ("M6.PIN", "straps"),
                                ("M6", "straps"), ("M8", "straps"), ("M6.BLK", "bands"), ("PLACEMENT_BLK", "halo")):
        index = layer_of(source_name)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                canvas.shapes(layers[target]).insert(shape.polygon)
    if counts["cells"] == 0 or counts["macros"] == 0:
        raise SystemExit(f"layout_image: {args.def_file} has {counts['cells']} cells and {counts['macros']} macros")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for number, (name, fill, frame, pattern) in enumerate(STYLE, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))
    height = int(args.width * die.height() / die.width())
    view.save_image(args.image, args.width, height)
    print(f"layout_image: wrote {args.image} ({args.width} x {height}), {counts['cells']} cells, "
          f"{counts['taps']} taps, {counts['macros']} macros")


if __name__ == "__main__":
    main()
