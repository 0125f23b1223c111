import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as kdb

# spacing is searched up to this distance, far beyond the layer's own rule
SEARCH_UM = 50.0


def gds_layer(layer_map, name):
    numbers = set()
    for line in Path(layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == name:
            if not re.fullmatch(r"\d+", fields[2]) or not re.fullmatch(r"\d+", fields[3]):
                raise ValueError(f"{layer_map}: unreadable line: {line}")
            numbers.add(int(fields[2]))
    if len(numbers) != 1:
        raise ValueError(f"{layer_map}: {name} maps to GDS layers {sorted(numbers)}, expected exactly one")
    return numbers.pop()


def plant(layout, top, layer, gap_um):
    """Add two 10 um squares, gap_um apart, at the centre of the top cell."""
    index = layout.layer(layer, 0)
    size = round(10.0 / layout.dbu)
    gap = round(gap_um / layout.dbu)
    centre = top.bbox().center()
    left = centre.x - gap // 2
    top.shapes(index).insert(kdb.Box(left - size, centre.y, left, centre.y + size))
    top.shapes(index).insert(kdb.Box(left + gap, centre.y, left + gap + size, centre.y + size))


def shapes_on(layout, top, layer):
    """Every shape on the GDS layer, all datatypes, flattened into the top cell."""
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        found = top.begin_shapes_rec(index)
        while not found.at_end():
            yield info.datatype, found.shape(), found.trans()
            found.next()


def measure(layout, top, layer):
    region = kdb.Region()
    by_datatype = {}
    texts = 0
    for datatype, shape, trans in shapes_on(layout, top, layer):
        if shape.is_text():
            texts += 1
        elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
            region.insert(shape.polygon.transformed(trans))
        else:
            raise ValueError(f"unexpected shape on {layer}/{datatype}: {shape}")
        by_datatype[str(datatype)] = by_datatype.get(str(datatype), 0) + 1

    result = {
        "layer": layer,
        "shapes": sum(by_datatype.values()),
        "texts": texts,
        "by_datatype": by_datatype,
        "merged_polygons": 0,
        "min_spacing_um": None,
        "spacing_note": "no shape, no spacing",
    }
    if region.is_empty():
        return result

    region.merge()
    result["merged_polygons"] = region.count()
    pairs = region.space_check(round(SEARCH_UM / layout.dbu))
    distances = [pair.distance() for pair in pairs.each()]
    if distances:
        result["min_spacing_um"] = round(min(distances) * layout.dbu, 4)
        result["spacing_note"] = "Region.space_check on the merged shapes of all datatypes"
    else:
        result["spacing_note"] = f"no two edges closer than {SEARCH_UM} um"
    return result


def main():
    parser = argparse.ArgumentParser(description="Count TopMetal2 shapes in a GDS and measure their spacing.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--plant", metavar="GDS",
                        help="test option: write a copy of the GDS with two TopMetal2 squares and measure the copy")
    parser.add_argument("--plant-gap", type=float, default=3.0, metavar="UM")
    args = parser.parse_args()

    layer = gds_layer(args.layer_map, "TopMetal2")
    lower = gds_layer(args.layer_map, "TopMetal1")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds}: {len(tops)} top cells, expected one")
    top = tops[0]

    source = args.gds
    if args.plant:
        plant(layout, top, layer, args.plant_gap)
        layout.write(args.plant)
        layout = kdb.Layout()
        layout.read(args.plant)
        top = layout.top_cells()[0]
        source = args.plant

    result = measure(layout, top, layer)
    result["topmetal1_layer"] = lower
    result["topmetal1_shapes"] = sum(1 for _ in shapes_on(layout, top, lower))
    result["gds"] = str(Path(source).absolute())
    result["top_cell"] = top.name
    result["layer_map"] = str(Path(args.layer_map).absolute())
    result["planted"] = bool(args.plant)
    Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    print(f"TopMetal2 (GDS layer {layer}) in {source}: {result['shapes']} shapes, "
          f"minimum spacing {result['min_spacing_um']} um; TopMetal1: {result['topmetal1_shapes']} shapes")


if __name__ == "__main__":
    main()
