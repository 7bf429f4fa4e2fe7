#!/usr/bin/env python3
"""Top floorplan geometry."""

import argparse
import math
import re
import sys
from pathlib import Path

SPINE = 80.0
EDGE_CHANNEL = 5.4
ROW_CHANNEL = 10.8
CORE_MARGIN = 2.16
KEEP_OUT = 30.0
KEEP_OUT_OFFSET = 20.0

# Grids in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M5_PITCH = 0.048
M5_OFFSET = 0.012

# Spine power straps on M5, a VDD and VSS pair every pitch
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
STRAP_PITCH = 4.32
STRAP_OFFSET = 2.16
PIN_STEP = 6 * M5_PITCH

# Chip bumps, each rail on its own grid, the two grids offset by half a pitch
BUMP_PITCH = 50.0
BUMP_PAD = 16.0

# Power mesh on M8 and M9
# Seven M9 strap pairs to a bump pitch put every bump of either rail over the
# same three straps of its net. The M8 pitch divides the tile row pitch, so
# that an M8 pair straddles the middle of every tile row.
M9_WIDTH = 2.5
M9_PAIRS_PER_BUMP = 7
M8_WIDTH = 2.0
M8_PITCH_TARGET = 7.1

# Dense M6 band across the middle of each tile
# The drop analysis draws a tile's current at the centre of each of its M5
# supply pins, which lies at the tile's mid-height.
BAND_WIDTH = 0.288
BAND_SPACING = 0.072
BAND_PAIRS = 8


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def m5_track(x):
    return math.floor(round((x - M5_OFFSET) / M5_PITCH, 6)) * M5_PITCH + M5_OFFSET


def strap_clear(x):
    """True when an M5 pin track at x keeps clear of every strap pair."""
    pair = 2 * STRAP_WIDTH + STRAP_SPACING
    offset = (x - CORE_MARGIN - STRAP_OFFSET + STRAP_WIDTH / 2) % STRAP_PITCH
    return 0.1 + pair < offset < STRAP_PITCH - 0.1 - M5_PITCH / 2


def bump_grid(die_width, die_height):
    """Bump centres of both rails, with their pads inside the die."""
    bumps = []
    for net, shift in (("VDD", -BUMP_PITCH / 4), ("VSS", BUMP_PITCH / 4)):
        x0 = die_width / 2 + shift
        y0 = die_height / 2 + shift
        low_x = x0 - math.floor((x0 - BUMP_PAD / 2) / BUMP_PITCH) * BUMP_PITCH
        low_y = y0 - math.floor((y0 - BUMP_PAD / 2) / BUMP_PITCH) * BUMP_PITCH
        x = low_x
        while x + BUMP_PAD / 2 <= die_width:
            y = low_y
            while y + BUMP_PAD / 2 <= die_height:
                bumps.append((net, round(x, 3), round(y, 3)))
                y += BUMP_PITCH
            x += BUMP_PITCH
    return bumps


def stripe(width, pitch, vdd_centre, core_low):
    """Width, spacing, pitch and offset of a strap pair with a VDD centre at vdd_centre."""
    pitch = round(pitch, 3)
    return (width, snap_down(pitch / 2 - width, 0.001), pitch, round((vdd_centre - core_low) % pitch, 3))


def tile_size(lef_path):
    text = Path(lef_path).read_text()
    match = re.search(r"MACRO\s+dog_tile\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not match:
        sys.exit(f"top floorplan: no dog_tile size in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def tile_count(netlist_path):
    rows = set()
    for row, column in re.findall(r"^\s*dog_tile\s+\S*u_tile_(\d+)_(\d+)", Path(netlist_path).read_text(), re.M):
        rows.add((int(row), int(column)))
    count = len(rows)
    if count not in (6, 8) or rows != {(row, column) for row in range(count // 2) for column in (0, 1)}:
        sys.exit(f"top floorplan: the netlist holds {count} tiles, expected two full columns of 6 or 8")
    return count


def pin_slots(centre, count, low, high):
    """M5 pin positions centred on the spine, clear of the straps."""
    slots = []
    x = m5_track(centre - count * PIN_STEP / 2)
    while len(slots) < count:
        if strap_clear(x) and strap_clear(x + M5_PITCH / 2):
            slots.append(round(x, 3))
            x = m5_track(x + PIN_STEP)
        else:
            x = m5_track(x + M5_PITCH)
    if slots[0] < low or slots[-1] > high:
        sys.exit(f"top floorplan: {count} pins do not fit in the spine")
    return slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Outline from the tile abstract
    tile_width, tile_height = tile_size(args.tile_lef)
    tiles_count = tile_count(args.netlist)
    rows = tiles_count // 2
    die_width = snap_up(2 * tile_width + SPINE + 2 * EDGE_CHANNEL, 2 * SITE_WIDTH)
    die_height = snap_up(rows * tile_height + (rows + 1) * ROW_CHANNEL, 2 * ROW_HEIGHT)
    edge = CORE_MARGIN + snap_down((die_width - 2 * tile_width - SPINE) / 2 - CORE_MARGIN, SITE_WIDTH)
    spine_left = edge + tile_width
    spine_right = CORE_MARGIN + snap_up(spine_left + SPINE - CORE_MARGIN, SITE_WIDTH)
    centre_x = (spine_left + spine_right) / 2

    # Tiles, the east column mirrored about the vertical axis
    tiles = []
    for row in range(rows):
        y = ROW_CHANNEL + row * (tile_height + ROW_CHANNEL)
        tiles.append(f"u_tile_{row}_0 {{{edge:.3f} {y:.3f} R0}}")
        tiles.append(f"u_tile_{row}_1 {{{spine_right:.3f} {y:.3f} MY}}")

    # Thermal sensor keep-out, in the channel between the second and third rows
    keep_out_y = 2 * (tile_height + ROW_CHANNEL) + ROW_CHANNEL / 2
    keep_out = (die_width / 2 - KEEP_OUT_OFFSET - KEEP_OUT / 2, keep_out_y - KEEP_OUT / 2,
                die_width / 2 - KEEP_OUT_OFFSET + KEEP_OUT / 2, keep_out_y + KEEP_OUT / 2)

    # Widen it to whole sites and rows, so that the rows end cleanly at its edges
    keep_out = (CORE_MARGIN + snap_down(keep_out[0] - CORE_MARGIN, SITE_WIDTH),
                CORE_MARGIN + snap_down(keep_out[1] - CORE_MARGIN, ROW_HEIGHT),
                CORE_MARGIN + snap_up(keep_out[2] - CORE_MARGIN, SITE_WIDTH),
                CORE_MARGIN + snap_up(keep_out[3] - CORE_MARGIN, ROW_HEIGHT))

    # Bumps and the mesh that lines up with them and with the tile rows
    bumps = bump_grid(die_width, die_height)
    first_vdd = min(x for net, x, y in bumps if net == "VDD")
    m9 = stripe(M9_WIDTH, BUMP_PITCH / M9_PAIRS_PER_BUMP, first_vdd, CORE_MARGIN)
    row_pitch = tile_height + ROW_CHANNEL
    m8_pitch = row_pitch / round(row_pitch / M8_PITCH_TARGET)
    tile_middle = ROW_CHANNEL + tile_height / 2
    m8 = stripe(M8_WIDTH, m8_pitch, tile_middle - m8_pitch / 4, CORE_MARGIN)

    # Band offset from the tile's lower edge, centred on its mid-height
    band_pitch = 2 * (BAND_WIDTH + BAND_SPACING)
    band_offset = tile_height / 2 - BAND_PAIRS * band_pitch / 2 + BAND_WIDTH / 2
    band = (BAND_WIDTH, BAND_SPACING, band_pitch, round(band_offset, 3), BAND_PAIRS)

    scan_ports = 2 * (4 * tiles_count + 2)
    south_count = 1 + 1 + 1 + 128 + 1 + 1 + scan_ports
    north_count = 1 + 128 + 1
    south = pin_slots(centre_x, south_count, spine_left + 1, spine_right - 1)
    north = pin_slots(centre_x, north_count, spine_left + 1, spine_right - 1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "# Generated by flow/top_floorplan.py from the tile abstract\n"
    (out / "floorplan.mk").write_text(
        header
        + f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        + f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
        + f"{die_width - CORE_MARGIN:.3f} {die_height - CORE_MARGIN:.3f}\n")
    lines = [header.rstrip(),
             f"set top_plan(die) {{0 0 {die_width:.3f} {die_height:.3f}}}",
             f"set top_plan(tiles) {{{' '.join(tiles)}}}",
             f"set top_plan(spine) {{{spine_left:.3f} {spine_right:.3f}}}",
             f"set top_plan(keep_out) {{{' '.join(f'{value:.3f}' for value in keep_out)}}}",
             f"set top_plan(south_slots) {{{' '.join(f'{x:.3f}' for x in south)}}}",
             f"set top_plan(north_slots) {{{' '.join(f'{x:.3f}' for x in north)}}}",
             f"set top_plan(strap) {{{STRAP_WIDTH} {STRAP_SPACING} {STRAP_PITCH} {STRAP_OFFSET}}}",
             f"set top_plan(m8) {{{' '.join(str(value) for value in m8)}}}",
             f"set top_plan(m9) {{{' '.join(str(value) for value in m9)}}}",
             f"set top_plan(tile_band) {{{' '.join(str(value) for value in band)}}}"]
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    (out / "bumps.csv").write_text(
        f"# Generated by flow/top_floorplan.py, {BUMP_PAD} um pads on a {BUMP_PITCH} um grid for each rail\n"
        + "net,x,y,pad\n"
        + "".join(f"{net},{x:.3f},{y:.3f},{BUMP_PAD}\n" for net, x, y in bumps))

    print(f"top floorplan: {tiles_count} tiles of {tile_width:.2f} x {tile_height:.2f} um, "
          f"die {die_width:.2f} x {die_height:.2f} um")
    print(f"top floorplan: spine {spine_left:.2f} to {spine_right:.2f} um, "
          f"keep-out ({keep_out[0]:.1f}, {keep_out[1]:.1f}) to ({keep_out[2]:.1f}, {keep_out[3]:.1f})")
    for net in ("VDD", "VSS"):
        print(f"top floorplan: {sum(1 for bump in bumps if bump[0] == net)} {net} bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
