import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(tech_file):
    """layer names of the kit's GDS map, by layer and datatype"""
    names = {}
    if tech_file:
        text = open(tech_file).read()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def compare(arguments):
    names = layer_names(arguments.tech)
    first = read(arguments.gds[0])
    second = read(arguments.gds[1])
    if first.dbu != second.dbu:
        print(f"mask_count: FAIL, the two layouts have different units ({first.dbu}, {second.dbu})")
        return 1
    layers = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})

    # each layer flattened from the top cell and merged, in the hierarchical mode, then the XOR of the two
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    differing = []
    for layer, datatype in layers:
        regions = []
        for layout in (first, second):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        name = names.get((layer, datatype), "")
        if count:
            area = difference.area() * first.dbu * first.dbu
            differing.append(f"{name or '-'} {layer}/{datatype}")
            print(f"differs: {name or '-':10} {layer:>3}/{datatype:<3} {count:>8} polygons {area:12.4f} um2")
        elif arguments.verbose:
            print(f"same:    {name or '-':10} {layer:>3}/{datatype:<3}")
    print(f"mask_count: {len(differing)} of {len(layers)} layers differ: {', '.join(differing) or 'none'}")
    return 0


def break_layout(arguments):
    """a copy of a layout with one shape of the top cell on the named layer moved by 100 nm"""
    names = {name: key for key, name in layer_names(arguments.tech).items()}
    layer, datatype = names[arguments.move_layer]
    layout = read(arguments.gds[0])
    index = layout.find_layer(layer, datatype)
    shapes = layout.top_cell().shapes(index) if index is not None else None
    if shapes is None or shapes.is_empty():
        print(f"mask_count: no shape on {arguments.move_layer} in the top cell to move")
        return 1
    shape = next(iter(shapes.each()))
    shape.transform(db.Trans(db.Vector(round(0.1 / layout.dbu), 0)))
    layout.write(arguments.gds[1])
    print(f"moved one shape on {arguments.move_layer} ({layer}/{datatype}) by 100 nm")
    return 0


def main():
    parser = argparse.ArgumentParser(description="the layers on which two GDS files differ")
    parser.add_argument("gds", nargs=2)
    parser.add_argument("--tech", help="the kit's KLayout technology, for layer names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--move-layer", help="write the second file as the first with one shape on this layer moved")
    arguments = parser.parse_args()
    started = time.time()
    try:
        status = break_layout(arguments) if arguments.move_layer else compare(arguments)
    except (RuntimeError, ValueError, OSError, KeyError) as error:
        print(f"mask_count: FAIL, {error}")
        return 1
    print(f"time {time.time() - started:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
