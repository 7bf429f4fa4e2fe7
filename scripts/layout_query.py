"""Layout objects for the pictures."""

import argparse
import json
import os
import sys

import odb

DENSITY_BINS = 64
CLOCK_PREFIX = "htree_"
SIGNAL_TYPES = ("SIGNAL", "CLOCK", "RESET", "SCAN")


def box_of(rect, dbu):
    return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def segments(net, dbu):
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            rect = shape.shape
            if rect.isVia():
                continue
            x0, y0, x1, y1 = box_of(rect, dbu)
            layer = shape.layer.getName()
            # Keep the centre line, so the drawing sets the width
            if x1 - x0 >= y1 - y0:
                middle = (y0 + y1) / 2
                found.append([layer, x0, middle, x1, middle])
            else:
                middle = (x0 + x1) / 2
                found.append([layer, middle, y0, middle, y1])
    return found


def macro_gaps(macros):
    # Count a gap as a channel only when no third macro cuts it and it is narrower
    # than the macros beside it. A wider space is open placement area.
    gaps = []
    for first in macros:
        for second in macros:
            a, b = first["box"], second["box"]
            if a[2] <= b[0] and a[1] < b[3] and b[1] < a[3]:
                axis, gap = "x", [a[2], max(a[1], b[1]), b[0], min(a[3], b[3])]
                limit = min(a[2] - a[0], b[2] - b[0])
            elif a[3] <= b[1] and a[0] < b[2] and b[0] < a[2]:
                axis, gap = "y", [max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]]
                limit = min(a[3] - a[1], b[3] - b[1])
            else:
                continue
            across = gap[2] - gap[0] if axis == "x" else gap[3] - gap[1]
            if across <= 0 or across >= limit:
                continue
            if any(overlaps(gap, other["box"]) for other in macros if other not in (first, second)):
                continue
            gaps.append({"axis": axis, "box": gap, "between": [first["name"], second["name"]]})
    return gaps


def bins(die):
    step = max(die[2] - die[0], die[3] - die[1]) / DENSITY_BINS
    return step, int((die[2] - die[0]) / step) + 1, int((die[3] - die[1]) / step) + 1


def cell_density(block, dbu, die):
    step, columns, rows = bins(die)
    area = [[0.0] * columns for _ in range(rows)]
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() not in ("CORE", "CORE_TIELOW", "CORE_TIEHIGH"):
            continue
        x0, y0, x1, y1 = box_of(inst.getBBox(), dbu)
        column = min(columns - 1, int(((x0 + x1) / 2 - die[0]) / step))
        row = min(rows - 1, int(((y0 + y1) / 2 - die[1]) / step))
        area[row][column] += (x1 - x0) * (y1 - y0)
        count += 1
    fill = [[round(value / (step * step), 3) for value in line] for line in area]
    return {"origin": die[:2], "step": step, "fill": fill, "cells": count}


def routing_density(block, dbu, die, layers):
    step, columns, rows = bins(die)
    length = [[0.0] * columns for _ in range(rows)]
    for net in block.getNets():
        if net.getSigType() not in SIGNAL_TYPES:
            continue
        for layer, x0, y0, x1, y1 in segments(net, dbu):
            if layer not in layers:
                continue
            column = min(columns - 1, max(0, int(((x0 + x1) / 2 - die[0]) / step)))
            row = min(rows - 1, max(0, int(((y0 + y1) / 2 - die[1]) / step)))
            length[row][column] += abs(x1 - x0) + abs(y1 - y0)
    return {"origin": die[:2], "step": step, "length": [[round(value, 1) for value in line] for line in length],
            "layers": sorted(layers)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--routing-layers", default="M2,M3,M4,M5",
                        help="layers summed into the routing density of a level without tiles")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"layout_query: FAIL {args.odb} is missing")
    print(f"layout_query: reading {args.odb}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"layout_query: FAIL {args.odb} holds no block")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea(), dbu)
    result = {"design": block.getName(), "source": os.path.basename(args.odb), "die": die}

    # Find macros and tiles
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        corner = odb.Point(0, 0)
        inst.getTransform().apply(corner)
        macros.append({"name": inst.getName().replace("\\", ""), "master": master.getName(),
                       "orient": inst.getOrient(), "box": box_of(inst.getBBox(), dbu),
                       "origin": [corner.x() / dbu, corner.y() / dbu]})
    macros.sort(key=lambda macro: macro["name"])
    result["macros"] = macros
    result["gaps"] = macro_gaps(macros)
    print(f"layout_query: {len(macros)} macros, {len(result['gaps'])} gaps between them", flush=True)

    # Sum standard cells per bin
    result["density"] = cell_density(block, dbu, die)
    print(f"layout_query: {result['density']['cells']} standard cells", flush=True)

    # Pair blockages with routing obstructions
    obstructions = {}
    for obstruction in block.getObstructions():
        rect = obstruction.getBBox()
        key = tuple(box_of(rect, dbu))
        obstructions.setdefault(key, []).append(rect.getTechLayer().getName())
    blockages = []
    for blockage in block.getBlockages():
        key = tuple(box_of(blockage.getBBox(), dbu))
        blockages.append({"box": list(key), "soft": bool(blockage.isSoft()),
                          "layers": sorted(obstructions.pop(key, []))})
    for key, layers in obstructions.items():
        blockages.append({"box": list(key), "soft": False, "layers": sorted(layers)})
    result["blockages"] = blockages
    print(f"layout_query: {len(blockages)} blockages, "
          f"{sum(1 for blockage in blockages if blockage['layers'])} of them with routing obstructions", flush=True)

    # Collect the clock tree cells and wires
    result["clock_cells"] = [{"name": inst.getName(), "box": box_of(inst.getBBox(), dbu)}
                             for inst in block.getInsts() if inst.getName().startswith(CLOCK_PREFIX)]
    clock_nets = [net for net in block.getNets()
                  if net.getName().startswith(CLOCK_PREFIX) and net.getName().endswith("_net")]
    clock_names = {net.getName() for net in clock_nets}
    result["clock_wires"] = [piece for net in clock_nets for piece in segments(net, dbu)]
    print(f"layout_query: {len(result['clock_cells'])} clock tree cells, {len(clock_nets)} clock tree nets", flush=True)

    # Sort nets at tile pins by what they join
    tiles = {macro["name"]: macro["box"] for macro in macros if not macro["master"].startswith("fakeram")}
    links = {"east_west": [], "north_south": [], "spine": []}
    counts = {kind: 0 for kind in links}
    for net in block.getNets() if tiles else []:
        if net.getSigType() not in SIGNAL_TYPES or net.getName() in clock_names:
            continue
        joined = set()
        cells = 0
        for term in net.getITerms():
            name = term.getInst().getName().replace("\\", "")
            if name in tiles:
                joined.add(name)
            else:
                cells += 1
        if len(joined) >= 2:
            boxes = [tiles[name] for name in joined]
            apart = any(a[2] <= b[0] or b[2] <= a[0] for a in boxes for b in boxes)
            kind = "east_west" if apart else "north_south"
        elif len(joined) == 1 and cells:
            kind = "spine"
        else:
            continue
        links[kind].extend(segments(net, dbu))
        counts[kind] += 1
    result["links"] = links
    result["link_counts"] = counts
    if tiles:
        print("layout_query: tile nets " + ", ".join(f"{kind} {count}" for kind, count in counts.items()), flush=True)
    else:
        result["routing"] = routing_density(block, dbu, die, set(args.routing_layers.split(",")))
        print(f"layout_query: routing density on {args.routing_layers}", flush=True)

    with open(args.out, "w") as handle:
        json.dump(result, handle)
    print(f"layout_query: wrote {args.out}", flush=True)


main()
