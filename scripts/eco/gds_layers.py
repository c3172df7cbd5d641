#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

THREADS = 4
KIT_LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class CompareError(Exception):
    pass


def kit_layer_names(path):
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}")
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source:
            names.setdefault(source.split("@")[0].strip(), name.strip())
    if not names:
        raise CompareError(f"no layer names in {path}")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells, so the top cell must be named")
        top = tops[0]
    return layout, top


def has_texts(layout, layer_index):
    for cell in layout.each_cell():
        for _ in cell.shapes(layer_index).each(db.Shapes.STexts):
            return True
    return False


def compare(base_path, eco_path, top_name, names):
    started = time.time()
    base, base_top = read_layout(base_path, top_name)
    eco, eco_top = read_layout(eco_path, base_top.name)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise CompareError(f"database units differ: {base.dbu} um in {base_path}, {eco.dbu} um in {eco_path}")
    square_um = base.dbu * base.dbu

    keys = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})

    # Both hierarchies are kept, so that unchanged cells are compared once and not per instance.
    store = db.DeepShapeStore()
    store.threads = THREADS

    print(f"{'layer':<9} {'name':<22} {'result':<8} {'xor area (um2)':>15} {'polygons':>9} {'texts':>7}")
    differ = []
    for layer, datatype in keys:
        base_index = base.layer(layer, datatype)
        eco_index = eco.layer(layer, datatype)
        base_region = db.Region(base_top.begin_shapes_rec(base_index), store)
        eco_region = db.Region(eco_top.begin_shapes_rec(eco_index), store)
        xor = base_region ^ eco_region
        polygons = xor.count()
        area = xor.area() * square_um

        # Texts are compared as small markers that carry the string, so that a moved or
        # renamed label counts as well.
        texts = 0
        if has_texts(base, base_index) or has_texts(eco, eco_index):
            base_texts = db.Texts(base_top.begin_shapes_rec(base_index), store).polygons(1, "text")
            eco_texts = db.Texts(eco_top.begin_shapes_rec(eco_index), store).polygons(1, "text")
            texts = (base_texts.not_(eco_texts, db.Region.SamePropertiesConstraint).count()
                     + eco_texts.not_(base_texts, db.Region.SamePropertiesConstraint).count())

        key = f"{layer}/{datatype}"
        name = names.get(key, "-")
        result = "differs" if polygons or texts else "same"
        if polygons or texts:
            differ.append(f"{key} {name}")
        print(f"{key:<9} {name:<22} {result:<8} {area:>15.4f} {polygons:>9} {texts:>7}", flush=True)

    seconds = time.time() - started
    if differ:
        print(f"GDS LAYERS DIFFER: {len(differ)} of {len(keys)} layers of {base_top.name}: {', '.join(differ)}"
              f" ({seconds:.0f} s)")
    else:
        print(f"GDS LAYERS SAME: {len(keys)} layers of {base_top.name} compared ({seconds:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("base", type=Path)
    parser.add_argument("eco", type=Path)
    parser.add_argument("top", nargs="?", help="top cell, by default the single top cell of the base")
    parser.add_argument("--layer-properties", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "")) / KIT_LAYER_PROPERTIES)
    args = parser.parse_args()

    try:
        compare(args.base, args.eco, args.top, kit_layer_names(args.layer_properties))
    except CompareError as error:
        print(f"GDS LAYERS ERROR: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
