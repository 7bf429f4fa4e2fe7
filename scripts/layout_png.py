"""Layout picture of a routed level."""

import argparse
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawing styles, bottom to top: fill, frame, dither pattern, frame width in pixels
# A frame width of 0 leaves a stray line on one edge, so every style draws at least 1.
# The nets from tiles to the spine lie below the cells, so the spine's cells stay in
# sight, and the keep-out lies below the other nets, so a wire through it would show.
STYLES = {
    "die": (0xffffff, 0x404040, 0, 1),
    "spine": (0xf1f6ee, 0x2f6b2a, 0, 2),
    "tile": (0xdfe7f3, 0x2b4c7e, 0, 2),
    "tile_origin": (0x2b4c7e, 0x2b4c7e, 0, 1),
    "link_spine": (0x35a7c4, 0x35a7c4, 0, 1),
    "cells_low": (0xc9e6bf, 0xc9e6bf, 0, 1),
    "cells_mid": (0x8fc67f, 0x8fc67f, 0, 1),
    "cells_high": (0x4a9a3e, 0x4a9a3e, 0, 1),
    "routing": (0x505050, 0xa0a0a0, 8, 1),
    "soft_blockage": (0x8c8c8c, 0x6e6e6e, 5, 1),
    "channel": (0xe8772e, 0xe8772e, 8, 2),
    "sram_64": (0x3d72b8, 0x1f3f6e, 0, 1),
    "sram_128": (0x7d52ad, 0x45286b, 0, 1),
    "keep_out": (0xd62728, 0xa00000, 11, 2),
    "link_north_south": (0xc99700, 0xc99700, 0, 1),
    "link_east_west": (0xe03a1e, 0xe03a1e, 0, 1),
    "clock_wire": (0xd41cc0, 0xd41cc0, 0, 1),
    "clock_cell": (0xd41cc0, 0x4a0046, 0, 1),
    "text_dark": (0x000000, 0x000000, 0, 1),
    "text_light": (0xffffff, 0xffffff, 0, 1),
    "anchor": (0xffffff, 0xffffff, 0, 1),
}

# Standard-cell area per bin, lower bound of each band
CELL_BANDS = (("cells_low", 0.02), ("cells_mid", 0.35), ("cells_high", 0.6))

# Sizes in pixels
WIDTH = 800
MARGIN = 12
LINE_HEIGHT = 20
SWATCH = (24, 12)
CHARACTER = 8
LEGEND_WIDTH = 290
CLOCK_LAYERS = ("M6", "M7")


class Picture:
    def __init__(self, scale):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.scale = scale
        self.layers = {name: self.layout.layer(number, 0) for number, name in enumerate(STYLES, start=1)}

    def box(self, style, box):
        self.cell.shapes(self.layers[style]).insert(db.DBox(*box))

    def polygon(self, style, points):
        self.cell.shapes(self.layers[style]).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def region(self, style, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(db.DBox(*box).to_itype(self.layout.dbu))
        region.merge()
        self.cell.shapes(self.layers[style]).insert(region)
        return region

    def line(self, style, points, pixels):
        path = db.DPath([db.DPoint(x, y) for x, y in points], pixels * self.scale)
        path.bgn_ext = path.end_ext = pixels * self.scale / 2
        self.cell.shapes(self.layers[style]).insert(path)

    def text(self, style, string, x, y, centre=True):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        self.cell.shapes(self.layers[style]).insert(text)

        # Cover the dot that the view draws at the anchor of a text on the white margin
        if not centre:
            half = 0.3 * self.scale
            self.box("anchor", [x - half, y - half, x + half, y + half])

    def save(self, path, frame):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "true"), ("default-font-size", "0")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        for number, (fill, outline, dither, width) in enumerate(STYLES.values(), start=1):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = outline
            node.dither_pattern = dither
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round((frame[3] - frame[1]) / self.scale)
        view.save_image_with_options(path, WIDTH, height, 0, 1, 0, db.DBox(*frame), False)
        return height


def grid_boxes(grid, values, die, keep):
    step = grid["step"]
    x0, y0 = grid["origin"]
    return [[x0 + column * step, y0 + row * step, min(die[2], x0 + (column + 1) * step),
             min(die[3], y0 + (row + 1) * step)]
            for row, line in enumerate(values) for column, value in enumerate(line) if keep(value)]


def smoothed(values):
    rows, columns = len(values), len(values[0])
    result = []
    for row in range(rows):
        line = []
        for column in range(columns):
            near = [values[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                    for c in range(max(0, column - 1), min(columns, column + 2))]
            line.append(sum(near) / len(near) if values[row][column] > 0 else 0.0)
        result.append(line)
    return result


def density_bands(picture, density, die):
    # Average each bin with its neighbours, so the bands show regions rather than single rows
    fill = smoothed(density["fill"])
    for index, (style, low) in enumerate(CELL_BANDS):
        high = CELL_BANDS[index + 1][1] if index + 1 < len(CELL_BANDS) else float("inf")
        picture.region(style, grid_boxes(density, fill, die, lambda value: low <= value < high))


def band_entries():
    entries = []
    for index, (style, low) in enumerate(CELL_BANDS):
        if index + 1 == len(CELL_BANDS):
            words = f"over {low:.0%}"
        else:
            words = f"{low:.0%} to {CELL_BANDS[index + 1][1]:.0%}"
        entries.append((style, "box", f"std cells, {words} of area"))
    return entries[::-1]


def wires(picture, style, pieces, pixels):
    for _layer, x0, y0, x1, y1 in pieces:
        picture.line(style, [(x0, y0), (x1, y1)], pixels)


def legend(picture, entries, x, y, columns=1, column_width=0):
    # Fill the columns downwards from the top left corner
    step = LINE_HEIGHT * picture.scale
    width, height = SWATCH[0] * picture.scale, SWATCH[1] * picture.scale
    rows = -(-len(entries) // columns)
    for index, (style, kind, words) in enumerate(entries):
        left = x + (index // rows) * column_width * picture.scale
        middle = y - (index % rows) * step
        if kind == "line":
            picture.line(style, [(left, middle), (left + width, middle)], 3)
        elif kind == "square":
            picture.box(style, [left + width / 2 - height / 2, middle - height / 2,
                                left + width / 2 + height / 2, middle + height / 2])
        else:
            picture.box(style, [left, middle - height / 2, left + width, middle + height / 2])
        picture.text("text_dark", words, left + width + 8 * picture.scale, middle, centre=False)
    return rows


def macro_lines(macro, scale):
    # Keep the short kind and the generate index, and only what fits inside the macro
    lines = [macro["master"].replace("fakeram_", "")]
    for part in macro["name"].split("."):
        match = re.match(r"(?:g_)?([A-Za-z]+)\[(\d+)\]$", part)
        if match:
            lines.append(f"{match.group(1)} {match.group(2)}")
    room = (macro["box"][2] - macro["box"][0]) / scale - 6
    return [line for line in lines if len(line) * CHARACTER <= room]


def draw_tile(data, out):
    die = data["die"]
    picture = Picture((die[2] - die[0]) / (WIDTH - 2 * MARGIN))
    scale = picture.scale
    picture.box("die", die)
    density_bands(picture, data["density"], die)

    # Hatch the busiest tenth of the routing bins
    routing = data.get("routing")
    if routing:
        values = sorted(value for line in routing["length"] for value in line if value > 0)
        busy = values[int(0.9 * len(values))] if values else float("inf")
        picture.region("routing", grid_boxes(routing, routing["length"], die, lambda value: value >= busy))

    for blockage in data["blockages"]:
        if blockage["soft"]:
            picture.box("soft_blockage", blockage["box"])
    channels = picture.region("channel", [gap["box"] for gap in data["gaps"]])

    # Draw the SRAMs with their kind and bank
    patterns = {}
    for macro in data["macros"]:
        style = "sram_128" if macro["master"].endswith("x128") else "sram_64"
        pattern = (macro["master"], re.sub(r"\[\d+\]", "[*]", macro["name"]))
        patterns[pattern] = patterns.get(pattern, 0) + 1
        picture.box(style, macro["box"])
        x0, y0, x1, y1 = macro["box"]
        lines = macro_lines(macro, scale)
        for index, words in enumerate(lines):
            offset = (len(lines) / 2 - index - 0.5) * 14 * scale
            picture.text("text_light", words, (x0 + x1) / 2, (y0 + y1) / 2 + offset)
    for polygon in channels.each():
        centre = polygon.bbox().to_dtype(picture.layout.dbu).center()
        picture.text("text_dark", "channel", centre.x, centre.y)

    # Title and legend below the die
    width, height = die[2] - die[0], die[3] - die[1]
    top = die[1] - 16 * scale
    picture.text("text_dark", f"{data['design']} ({data['source']}), {width:.1f} x {height:.1f} um", die[0], top,
                 centre=False)
    entries = []
    for (master, pattern), count in sorted(patterns.items(), key=lambda item: (len(item[0][0]), item[0])):
        style = "sram_128" if master.endswith("x128") else "sram_64"
        entries.append((style, "box", f"{count} x {master.replace('fakeram_', '')} {pattern}"))
    entries += band_entries()
    entries += [("channel", "box", "channel between SRAMs"),
                ("soft_blockage", "box", "soft placement blockage")]
    if routing:
        layers = routing["layers"]
        entries.append(("routing", "box", f"busiest tenth of {layers[0]}-{layers[-1]} routing"))
    rows = legend(picture, entries, die[0], top - 1.5 * LINE_HEIGHT * scale, 2, (WIDTH - 2 * MARGIN) / 2)

    bottom = top - (1.5 + rows) * LINE_HEIGHT * scale
    frame = [die[0] - MARGIN * scale, bottom, die[0] + (WIDTH - MARGIN) * scale, die[3] + MARGIN * scale]
    return picture.save(out, frame)


def draw_top(data, out):
    die = data["die"]
    picture = Picture((die[2] - die[0]) / (WIDTH - LEGEND_WIDTH - 2 * MARGIN))
    scale = picture.scale
    picture.box("die", die)

    # Find the spine between the tile columns
    tiles = [macro for macro in data["macros"] if not macro["master"].startswith("fakeram")]
    if not tiles:
        sys.exit("layout_png: FAIL the top holds no tiles")
    spine = [gap["box"] for gap in data["gaps"] if gap["axis"] == "x"]
    if spine:
        low = min(tile["box"][1] for tile in tiles)
        high = max(tile["box"][3] for tile in tiles)
        west, east = min(box[0] for box in spine), max(box[2] for box in spine)
        picture.box("spine", [west, low, east, high])
    picture.region("channel", [gap["box"] for gap in data["gaps"] if gap["axis"] == "y"])

    # Draw the tiles and mark each one's origin, so the mirrored column shows
    corner = 16 * scale
    for tile in tiles:
        picture.box("tile", tile["box"])
        x0, y0, x1, y1 = tile["box"]
        ox, oy = tile["origin"]
        sx = 1 if abs(ox - x0) < abs(ox - x1) else -1
        sy = 1 if abs(oy - y0) < abs(oy - y1) else -1
        picture.polygon("tile_origin", [(ox, oy), (ox + sx * corner, oy), (ox, oy + sy * corner)])
        middle = (x0 + x1) / 2 - (x1 - x0) / 4 * sx
        upper = y0 + (y1 - y0) * 0.7
        picture.text("text_dark", tile["name"], middle, upper + 8 * scale)
        picture.text("text_dark", tile["orient"] + (" (mirrored)" if tile["orient"] != "R0" else ""),
                     middle, upper - 8 * scale)

    # Draw the nets at tile pins and the keep-out
    wires(picture, "link_spine", data["links"]["spine"], 1)
    density_bands(picture, data["density"], die)
    keep_outs = [blockage for blockage in data["blockages"] if not blockage["soft"] and blockage["layers"]]
    for blockage in keep_outs:
        picture.box("keep_out", blockage["box"])
    wires(picture, "link_north_south", data["links"]["north_south"], 1)
    wires(picture, "link_east_west", data["links"]["east_west"], 1)

    if spine:
        picture.text("text_dark", "spine", (west + east) / 2, high - 10 * scale)

    # Draw the clock tree
    clock_wires = data["clock_wires"]
    wires(picture, "clock_wire", [piece for piece in clock_wires if piece[0] in CLOCK_LAYERS], 3)
    wires(picture, "clock_wire", [piece for piece in clock_wires if piece[0] not in CLOCK_LAYERS], 1)
    half = 3 * scale
    for cell in data["clock_cells"]:
        x0, y0, x1, y1 = cell["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        picture.box("clock_cell", [x - half, y - half, x + half, y + half])

    # Title and legend beside the die
    width, height = die[2] - die[0], die[3] - die[1]
    left = die[2] + MARGIN * scale
    top = die[3] - 8 * scale
    picture.text("text_dark", f"{data['design']} ({data['source']})", left, top, centre=False)
    picture.text("text_dark", f"{width:.1f} x {height:.1f} um", left, top - LINE_HEIGHT * scale, centre=False)
    counts = data["link_counts"]
    entries = [("tile", "box", f"{len(tiles)} x {tiles[0]['master']}"),
               ("tile_origin", "box", "tile origin corner"),
               ("spine", "box", "spine between tile columns")]
    entries += band_entries()
    entries.append(("channel", "box", "channel between tile rows"))
    for blockage in keep_outs:
        x0, y0, x1, y1 = blockage["box"]
        layers = blockage["layers"]
        entries.append(("keep_out", "box", f"keep-out {x1 - x0:.0f} x {y1 - y0:.0f} um, {layers[0]}-{layers[-1]}"))
    clock_layers = sorted({piece[0] for piece in clock_wires if piece[0] in CLOCK_LAYERS})
    if clock_layers:
        entries.append(("clock_wire", "line", f"clock H-tree on {', '.join(clock_layers)}"))
    if data["clock_cells"]:
        entries.append(("clock_cell", "square", f"{len(data['clock_cells'])} H-tree cells"))
    for kind, words in (("east_west", "nets across the spine"), ("north_south", "nets between rows"),
                        ("spine", "nets, tile to spine")):
        if data["links"][kind]:
            entries.append((f"link_{kind}", "line", f"{counts[kind]} {words}"))
    legend(picture, entries, left, top - 3 * LINE_HEIGHT * scale)

    frame = [die[0] - MARGIN * scale, die[1] - MARGIN * scale, die[0] + (WIDTH - MARGIN) * scale,
             die[3] + MARGIN * scale]
    return picture.save(out, frame)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--objects", required=True, help="JSON written by layout_query.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.objects) as handle:
        data = json.load(handle)
    tiles = [macro for macro in data["macros"] if not macro["master"].startswith("fakeram")]
    print(f"layout_png: drawing {data['design']} as the {'top' if tiles else 'tile'}", flush=True)
    height = (draw_top if tiles else draw_tile)(data, args.out)
    size = os.path.getsize(args.out)
    print(f"layout_png: wrote {args.out} ({WIDTH} x {height} pixels, {size // 1024} kB)", flush=True)


main()
