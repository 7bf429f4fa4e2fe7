"""Floorplan and scan check of a database."""

import argparse
import re
import sys

import odb

UTILIZATION_BAND = (48.0, 58.0)
MIN_CHANNEL = 20.0
MIN_COLUMN_GAP = 20.0
CROSS_CLEARANCE = 25.0
M4_PITCH = 0.048
TILE_CHAINS = 4
TOP_CHAINS = 2
MAX_TOP_CHANNEL = 12.0
SPINE_WIDTH = 80.0
KEEP_OUT = 30.0
KEEP_OUT_OFFSET = 20.0
KEEP_OUT_TOP_LEVEL = 7

SPINE_PREFIXES = ("rst_n", "tile_", "cfg_", "ctl_", "sts_", "meas_", "post_", "scan_", "cross_")
SOUTH_TOP_PREFIXES = ("clk", "rst_n", "in_", "scan_")
NORTH_TOP_PREFIXES = ("out_",)


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_shape(block, bterm):
    """Layer and box of a port's first pin shape, or None when unplaced."""
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName(), box_um(block, box)
    return None


def pin_side(block, shape):
    die = box_um(block, block.getDieArea())
    _, (llx, lly, urx, ury) = shape
    sides = []
    if abs(llx - die[0]) < 1e-3:
        sides.append("west")
    if abs(urx - die[2]) < 1e-3:
        sides.append("east")
    if abs(lly - die[1]) < 1e-3:
        sides.append("south")
    if abs(ury - die[3]) < 1e-3:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def config_value(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S+)", line)
            if match:
                return match.group(1)
    return None


def check_utilization(block, checker):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or "DECAP" in master.getName():
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100 * used / core_area
    low, high = UTILIZATION_BAND
    checker.report("utilization", low <= utilization <= high,
                   f"{utilization:.1f}% of a {core_area:.0f} um2 core, band {low:.0f} to {high:.0f}%")


def check_routing_layers(block, checker, config, expected):
    tech = block.getDataBase().getTech()
    setting = config_value(config, "MAX_ROUTING_LAYER")
    checker.report("routing_layers:config", setting == expected,
                   f"MAX_ROUTING_LAYER is {setting}, expected {expected}")
    level = block.getMaxRoutingLayer()
    layer = tech.findRoutingLayer(level).getName() if level else None
    checker.report("routing_layers:database", layer == expected,
                   f"the database routes up to {layer}, expected {expected}")
    top_level = tech.findLayer(expected).getRoutingLevel()
    high = [bterm.getName() for bterm in signal_bterms(block)
            if pin_shape(block, bterm) and tech.findLayer(pin_shape(block, bterm)[0]).getRoutingLevel() > top_level]
    checker.report("routing_layers:pins", not high,
                   f"{len(high)} signal pins above {expected}" + (f", first {high[0]}" if high else ""))


def bank_macros(block):
    banks = {}
    for inst in block.getInsts():
        match = re.search(r"g_bank\\?\[(\d)\\?\]\.u_(accumulator|state)\.u_ram$", inst.getName())
        if match and inst.getMaster().isBlock():
            banks[(int(match.group(1)), match.group(2))] = inst
    return banks


def check_tile_macros(block, checker):
    banks = bank_macros(block)
    checker.report("macros:count", len(banks) == 8, f"{len(banks)} SRAMs found by bank, expected 8")
    if len(banks) != 8:
        return None
    # Pins face east for classes (0,0) and (0,1), west for (1,0) and (1,1)
    orientations = {0: "MY", 1: "MY", 2: "R0", 3: "R0"}
    columns = {}
    for (bank, kind), inst in sorted(banks.items()):
        expected = orientations[bank]
        checker.report(f"macros:orientation/{bank}/{kind}", inst.getOrient() == expected,
                       f"{inst.getName()} is {inst.getOrient()}, expected {expected}")
        columns.setdefault(bank, {})[kind] = box_um(block, inst.getBBox())
    for bank, column in sorted(columns.items()):
        state, accumulator = column["state"], column["accumulator"]
        stacked = abs(state[0] - accumulator[0]) < 1e-3 and accumulator[1] >= state[3] - 1e-3
        checker.report(f"macros:stack/{bank}", stacked, "accumulator over state in one column")
        gap = accumulator[1] - state[3]
        checker.report(f"macros:column_gap/{bank}", gap >= MIN_COLUMN_GAP,
                       f"{gap:.2f} um between state and accumulator, at least {MIN_COLUMN_GAP:.0f} um")
    lefts = {bank: column["state"][0] for bank, column in columns.items()}
    order = sorted(lefts, key=lefts.get)
    checker.report("macros:order", order == [0, 2, 1, 3],
                   f"banks west to east {order}, expected [0, 2, 1, 3]")
    back_to_back = abs(columns[2]["state"][2] - columns[1]["state"][0]) < 1e-3
    checker.report("macros:back_to_back", back_to_back, "classes (1,0) and (0,1) abut")
    return columns


def check_channels(block, checker, columns):
    soft = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for bank in (0, 2, 3):
        left = min(columns[bank]["state"][0], columns[1]["state"][0] if bank == 2 else 1e9)
        right = max(columns[bank]["state"][2], columns[1]["state"][2] if bank == 2 else -1e9)
        bottom = columns[bank]["state"][1]
        top = columns[bank]["accumulator"][3]
        below = [box for box in soft if box[0] <= left + 1e-3 and box[2] >= right - 1e-3
                 and box[3] <= bottom + 1e-3 and box[3] - box[1] >= MIN_CHANNEL]
        above = [box for box in soft if box[0] <= left + 1e-3 and box[2] >= right - 1e-3
                 and box[1] >= top - 1e-3 and box[3] - box[1] >= MIN_CHANNEL]
        checker.report(f"keep_outs:channels/{bank}", bool(below) and bool(above),
                       f"{len(below)} soft blockages below and {len(above)} above the column, "
                       f"each at least {MIN_CHANNEL:.0f} um tall")


def check_tile_pins(block, checker, columns):
    die = box_um(block, block.getDieArea())
    shapes = {bterm.getName(): pin_shape(block, bterm) for bterm in signal_bterms(block)}
    unplaced = [name for name, shape in shapes.items() if shape is None]
    checker.report("pins:placed", not unplaced, f"{len(unplaced)} ports without a pin")
    if unplaced:
        return

    # Sides by interface
    misplaced = []
    for name, shape in shapes.items():
        side = pin_side(block, shape)
        if name.startswith(SPINE_PREFIXES):
            expected = ("east", "M4")
        elif name.startswith("north_"):
            expected = ("north", "M5")
        elif name.startswith("south_"):
            expected = ("south", "M5")
        elif name == "clk":
            expected = ("inside", "M5")
        else:
            expected = ("unknown", "")
        if (side, shape[0]) != expected:
            misplaced.append(f"{name} {side} {shape[0]}")
    checker.report("pins:sides", not misplaced,
                   f"{len(misplaced)} ports off their interface's side" + (f", first {misplaced[0]}" if misplaced else ""))

    # Cross link clear of the edge ends, tx and rx on adjacent tracks
    crowded = [name for name, shape in shapes.items() if name.startswith("cross_")
               and (shape[1][1] < die[1] + CROSS_CLEARANCE or shape[1][3] > die[3] - CROSS_CLEARANCE)]
    checker.report("pins:cross_clearance", not crowded,
                   f"{len(crowded)} cross pins within {CROSS_CLEARANCE:.0f} um of an edge end")
    unpaired = []
    for name, shape in shapes.items():
        if not name.startswith("cross_tx_"):
            continue
        partner = shapes.get(name.replace("cross_tx_", "cross_rx_"))
        step = abs((partner[1][1] + partner[1][3]) - (shape[1][1] + shape[1][3])) / 2 if partner else None
        if step is None or abs(step - M4_PITCH) > 1e-3:
            unpaired.append(name)
    checker.report("pins:cross_pairs", not unpaired,
                   f"{len(unpaired)} cross bits whose tx and rx are not on adjacent M4 tracks")

    # North pins over their south partners
    partners = {"north_tx_": "south_rx_", "north_rx_": "south_tx_"}
    misaligned = []
    for name, shape in shapes.items():
        prefix = name[:9]
        if prefix not in partners:
            continue
        partner = shapes.get(partners[prefix] + name[9:])
        if partner is None or abs(partner[1][0] - shape[1][0]) > 1e-3:
            misaligned.append(name)
    checker.report("pins:link_alignment", not misaligned,
                   f"{len(misaligned)} north pins not at the x of their south partner")

    # Clock over region E at mid-height
    _, clock = shapes["clk"]
    region_east = (columns[1]["state"][2], columns[3]["state"][0])
    centre_y = (clock[1] + clock[3]) / 2
    over_region = region_east[0] < clock[0] and clock[2] < region_east[1]
    mid_height = abs(centre_y - (die[1] + die[3]) / 2) < 0.05 * (die[3] - die[1])
    checker.report("pins:clock", over_region and mid_height,
                   f"clk at ({clock[0]:.2f}, {centre_y:.2f}), region E spans x {region_east[0]:.2f} to {region_east[1]:.2f}")


def buffered_loads(net):
    """SI pins and port names that a net reaches, through repair buffers."""
    scan_loads, ports = [], set()
    pending, visited = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        ports.update(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                scan_loads.append(iterm)
            elif iterm.getInst().getMaster().getName().startswith("BUF"):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return scan_loads, ports


def trace_chains(block, checker, indices):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(("SDFH", "ICG"))
             and not inst.getMaster().isBlock()]
    checker.report("scan:flops", not plain,
                   f"{len(flops)} scan flops, {len(plain)} other flops" + (f", first {plain[0]}" if plain else ""))
    unstitched = 0
    for inst in flops:
        scan_input = inst.findITerm("SI").getNet()
        data = inst.findITerm("D").getNet()
        if scan_input is None or (data is not None and scan_input.getName() == data.getName()):
            unstitched += 1
    if unstitched:
        checker.report("scan:stitched", False,
                       f"{unstitched} of {len(flops)} scan flops still take SI from D, so the chains are not stitched yet")
        return
    seen = set()
    for index in indices:
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        ended = False
        while net is not None and length <= len(flops):
            scan_loads, ports = buffered_loads(net)
            if len(scan_loads) == 1:
                inst = scan_loads[0].getInst()
                if inst.getName() in seen:
                    break
                seen.add(inst.getName())
                length += 1
                net = inst.findITerm("QN").getNet()
            else:
                ended = not scan_loads and f"scan_out[{index}]" in ports
                break
        checker.report(f"scan:chain/{index}", ended and length > 0,
                       f"scan_in[{index}] reaches {'scan_out' if ended else 'a dead end'} through {length} flops")
    checker.report("scan:coverage", len(seen) == len(flops),
                   f"{len(seen)} of {len(flops)} scan flops lie on a chain")


def check_tile(block, checker, config, stage):
    if stage == "floorplan":
        print("NOT CHECKED utilization: the cells are placed at placement", flush=True)
    else:
        check_utilization(block, checker)
    columns = check_tile_macros(block, checker)
    if columns:
        check_channels(block, checker, columns)
        check_tile_pins(block, checker, columns)
    if stage == "floorplan":
        print("NOT CHECKED scan: the chains are stitched at placement", flush=True)
    else:
        trace_chains(block, checker, range(TILE_CHAINS))
    check_routing_layers(block, checker, config, "M5")


def top_tiles(block):
    tiles = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"u_tile_(\d+)_(\d+)", inst.getName())
        if match and inst.getMaster().getName() == "dog_tile":
            tiles[(int(match.group(1)), int(match.group(2)))] = inst
    return tiles


def check_top_grid(block, checker, boxes, rows):
    die = box_um(block, block.getDieArea())

    # Rows and columns in line
    skewed = [f"row {row}" for row in range(rows) if abs(boxes[(row, 0)][1] - boxes[(row, 1)][1]) > 1e-3]
    skewed += [f"column {column}" for column in (0, 1)
               if any(abs(boxes[(row, column)][0] - boxes[(0, column)][0]) > 1e-3 for row in range(rows))]
    checker.report("floorplan:grid", not skewed,
                   "tiles in line by row and column" + (f", out of line: {', '.join(skewed)}" if skewed else ""))

    spine = (max(boxes[(row, 0)][2] for row in range(rows)), min(boxes[(row, 1)][0] for row in range(rows)))
    checker.report("floorplan:spine", abs(spine[1] - spine[0] - SPINE_WIDTH) < 0.5,
                   f"spine {spine[1] - spine[0]:.2f} um wide, expected {SPINE_WIDTH:.0f}")

    # Channels at the die edges and between the rows of each column
    gaps = {"west edge": min(boxes[(row, 0)][0] for row in range(rows)) - die[0],
            "east edge": die[2] - max(boxes[(row, 1)][2] for row in range(rows)),
            "south edge": min(boxes[(0, column)][1] for column in (0, 1)) - die[1],
            "north edge": die[3] - max(boxes[(rows - 1, column)][3] for column in (0, 1))}
    for column in (0, 1):
        for row in range(rows - 1):
            gaps[f"rows {row} and {row + 1} of column {column}"] = boxes[(row + 1, column)][1] - boxes[(row, column)][3]
    widest = max(gaps, key=gaps.get)
    narrowest = min(gaps, key=gaps.get)
    checker.report("floorplan:channels", gaps[widest] <= MAX_TOP_CHANNEL + 1e-3 and gaps[narrowest] >= 0,
                   f"widest channel {gaps[widest]:.2f} um ({widest}), narrowest {gaps[narrowest]:.2f} um, "
                   f"limit {MAX_TOP_CHANNEL:.0f}")
    return spine


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def low_metal(layer):
    """True for a routing layer from M1 to M7."""
    return layer is not None and layer.getType() == "ROUTING" and 1 <= layer.getRoutingLevel() <= KEEP_OUT_TOP_LEVEL


def rect(shape):
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def via_boxes(shape, block_via):
    """Layer and box of each shape of a via where it stands."""
    via = shape.getTechVia() or block_via
    x, y = shape.getViaXY()
    return [(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes()]


def check_keep_out_shapes(block, checker, keep_out, stage):
    area = [round(value * block.getDbUnitsPerMicron()) for value in keep_out]

    def offending(net, kind, pairs):
        return [(net.getName(), layer.getName(), kind) for layer, box in pairs
                if low_metal(layer) and overlaps(area, box)]

    # Missing shapes fail only on a routed database
    def unchecked(name, message):
        if stage == "route":
            checker.report(name, False, message)
        else:
            print(f"NOT CHECKED {name}: {message}", flush=True)

    def summary(found):
        layers = " ".join(sorted({layer for _, layer, _ in found}))
        return f" ({layers}), first {found[0][2]} of {found[0][0]} on {found[0][1]}" if found else ""

    # Special wires, the supply grid included
    gridded = 0
    special = []
    for net in block.getNets():
        for swire in net.getSWires():
            gridded += 1
            for sbox in swire.getWires():
                if not overlaps(area, rect(sbox)):
                    continue
                if sbox.isVia():
                    special += offending(net, "via", via_boxes(sbox, sbox.getBlockVia()))
                else:
                    special += offending(net, "wire", [(sbox.getTechLayer(), rect(sbox))])
    if gridded:
        checker.report("keep_outs:special_wires", not special,
                       f"{len(special)} special wire and via shapes on M1 to M7 in the keep-out" + summary(special))
    else:
        unchecked("keep_outs:special_wires", "no net has special wires, so the supply grid is not built yet")

    # Signal wires, path by path
    # Every routed net is decoded, because the Python binding returns a wire's
    # bounding box as an optional that it cannot read.
    routed = 0
    signal = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if not overlaps(area, rect(shape)):
                    continue
                if shape.isVia():
                    signal += offending(net, "via", via_boxes(shape, shape.getVia()))
                else:
                    signal += offending(net, "wire", [(shape.getTechLayer(), rect(shape))])
    if not routed:
        unchecked("keep_outs:signal_wires", "no net has routing, so the wire check needs a routed database")
        return
    checker.report("keep_outs:signal_wires", not signal,
                   f"{len(signal)} wire and via shapes of {routed} routed nets on M1 to M7 in the keep-out"
                   + summary(signal))


def check_top(block, checker, config, stage):
    die = box_um(block, block.getDieArea())
    centre_x = (die[0] + die[2]) / 2

    # Tiles: two columns, the east one mirrored
    tiles = top_tiles(block)
    rows = len(tiles) // 2
    complete = len(tiles) in (6, 8) and all((row, column) in tiles for row in range(rows) for column in (0, 1))
    checker.report("macros:tiles", complete, f"{len(tiles)} tiles found")
    if not complete:
        return
    for (row, column), inst in sorted(tiles.items()):
        expected = "MY" if column else "R0"
        checker.report(f"macros:orientation/u_tile_{row}_{column}", inst.getOrient() == expected,
                       f"{inst.getOrient()}, expected {expected}")
    boxes = {key: box_um(block, inst.getBBox()) for key, inst in tiles.items()}
    spine = check_top_grid(block, checker, boxes, rows)

    # Thermal keep-out between the second and third rows, blocked for cells and M1 to M7
    middle = (boxes[(1, 0)][3] + boxes[(2, 0)][1]) / 2
    keep_out = (centre_x - KEEP_OUT_OFFSET - KEEP_OUT / 2, middle - KEEP_OUT / 2,
                centre_x - KEEP_OUT_OFFSET + KEEP_OUT / 2, middle + KEEP_OUT / 2)

    def covers(box):
        return (box[0] <= keep_out[0] + 1e-3 and box[1] <= keep_out[1] + 1e-3
            and box[2] >= keep_out[2] - 1e-3 and box[3] >= keep_out[3] - 1e-3)

    hard = [box_um(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    checker.report("keep_outs:placement", any(covers(box) for box in hard),
                   f"hard placement blockage over ({keep_out[0]:.1f}, {keep_out[1]:.1f}) to ({keep_out[2]:.1f}, {keep_out[3]:.1f})")
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() is not None and covers(box_um(block, obstruction.getBBox()))}
    missing = [f"M{level}" for level in range(1, KEEP_OUT_TOP_LEVEL + 1) if f"M{level}" not in layers]
    checker.report("keep_outs:routing", not missing,
                   "routing blockage on M1 to M7" + (f", missing {' '.join(missing)}" if missing else ""))
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), keep_out)]
    checker.report("keep_outs:cells", not inside,
                   f"{len(inside)} cells in the keep-out" + (f", first {inside[0]}" if inside else ""))
    check_keep_out_shapes(block, checker, keep_out, stage)

    # Pins at the spine's ends
    misplaced = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        shape = pin_shape(block, bterm)
        if shape is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = pin_side(block, shape)
        within = spine[0] <= shape[1][0] and shape[1][2] <= spine[1]
        expected = "north" if name.startswith(NORTH_TOP_PREFIXES) else "south"
        if side != expected or not within:
            misplaced.append(f"{name} {side}")
    checker.report("pins:sides", not misplaced,
                   f"{len(misplaced)} ports off the spine's south or north end"
                   + (f", first {misplaced[0]}" if misplaced else ""))

    if stage == "floorplan":
        print("NOT CHECKED scan: the chains are stitched at placement", flush=True)
    else:
        trace_chains(block, checker, range(4 * len(tiles), 4 * len(tiles) + TOP_CHAINS))
    check_routing_layers(block, checker, config, "M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", choices=("floorplan", "place", "route"), default="place",
                        help="flow stage of the database, where route also needs its wires and supply grid")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.odb} ({args.level}, {args.stage} stage)", flush=True)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, args.odb)
    if database is None or database.getChip() is None:
        print(f"FAIL read: {args.odb} holds no design")
        return 1
    block = database.getChip().getBlock()

    checker = Checker()
    try:
        (check_tile if args.level == "tile" else check_top)(block, checker, args.config, args.stage)
    except Exception as error:
        checker.report("run", False, f"the check stopped: {error!r}")
    print(f"check_floorplan: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
