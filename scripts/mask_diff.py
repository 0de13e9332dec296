"""Mask-by-mask difference of two GDS files"""

import argparse
import sys

import klayout.db as kdb


def fail(message):
    print(f"mask_diff: FAIL, {message}")
    sys.exit(1)


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--datatype", type=int, default=0, help="drawing datatype of the masks")
    arguments = parser.parse_args()

    # Read both layouts
    before, before_top = read(arguments.before)
    after, after_top = read(arguments.after)
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} and {after_top.name}")
    if before.dbu != after.dbu:
        fail(f"database units differ: {before.dbu} and {after.dbu}")
    print(f"mask_diff: {arguments.before} against {arguments.after}, top cell {before_top.name}")

    # Collect the drawing layers of either side
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == arguments.datatype:
                layers.add(info.layer)
    if not layers:
        fail(f"no layer with datatype {arguments.datatype}")

    # Compare each mask, flattened and merged
    changed = []
    print(f"{'layer':>6} {'before':>9} {'after':>9} {'differ':>8} {'area um2':>10}")
    for number in sorted(layers):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(number, arguments.datatype)
            region = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        print(f"{number:>6} {regions[0].count():>9} {regions[1].count():>9} {difference.count():>8} {area:>10.4f}")
        if not difference.is_empty():
            changed.append(number)
    print(f"mask_diff: {len(changed)} of {len(layers)} masks differ: {' '.join(str(number) for number in changed) or 'none'}")


if __name__ == "__main__":
    main()
