#!/usr/bin/env python3
"""Tile floorplan geometry."""

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

MAX_UTILIZATION = 0.58

# Core fixed at RTL freeze, within a 2.16 um margin
FROZEN_CORE = (201.744, 205.200)

# Grids in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
MACRO_GRID_Y = 2.16
CORE_MARGIN = 2.16

# Macro columns
STATE_SIZE = (16.72, 42.0)
ACCUMULATOR_SIZE = (16.72, 84.0)
MIN_CHANNEL = 20.0
SPINE_STRIP = 15.0
MACRO_ROW_HALO = 2.0

# Power straps on M5, a VDD and VSS pair every pitch
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
STRAP_PITCH = 4.32
STRAP_OFFSET = 2.16

# Pins
CROSS_CLEARANCE = 25.0
EAST_PIN_STEP = 4 * M4_PITCH
CROSS_PAIR_STEP = 6 * M4_PITCH
LINK_SLOT_STEP = 9 * M5_PITCH

# Scan replacement and port buffers added after synthesis, in um2 each
SCAN_FLOP_GROWTH = (1.35 - 1.08) * ROW_HEIGHT
PORT_BUFFER_AREA = 0.27 * ROW_HEIGHT
TAP_AREA = 0.108 * ROW_HEIGHT
TAP_DISTANCE = 25.0


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def liberty_area(cell):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    text = (platform / f"{cell}.lib").read_text()
    match = re.search(r"area\s*:\s*([0-9.]+)", text)
    if not match:
        sys.exit(f"tile floorplan: no area in the Liberty view of {cell}")
    return float(match.group(1))


def read_synthesis(stat_path):
    text = Path(stat_path).read_text()
    chip = re.findall(r"Chip area for module '\\?dog_tile': ([0-9.]+)", text)
    if not chip:
        sys.exit(f"tile floorplan: no chip area in {stat_path}")
    counts = {}
    for count, _area, cell in re.findall(r"^\s+(\d+)\s+([0-9.E+-]+)\s+(\S+)\s*$", text, re.M):
        counts[cell] = counts.get(cell, 0) + int(count)
    macro_area = sum(counts.get(cell, 0) * liberty_area(cell)
                     for cell in ("fakeram_256x64", "fakeram_256x128"))
    if counts.get("fakeram_256x64") != 4 or counts.get("fakeram_256x128") != 4:
        sys.exit("tile floorplan: the netlist must hold four SRAMs of each size")
    flops = sum(count for cell, count in counts.items() if cell.startswith("DFFHQN"))
    return float(chip[-1]) - macro_area, flops


def port_bits(netlist_path):
    bits = 0
    for high, low in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\w+;",
                                Path(netlist_path).read_text(), re.M):
        bits += abs(int(high) - int(low)) + 1 if high else 1
    return bits


def strap_clear(x):
    """True when an M5 pin track at x keeps clear of every strap pair."""
    pair = 2 * STRAP_WIDTH + STRAP_SPACING
    offset = (x - CORE_MARGIN - STRAP_OFFSET + STRAP_WIDTH / 2) % STRAP_PITCH
    return 0.1 + pair < offset < STRAP_PITCH - 0.1 - M5_PITCH / 2


def m5_track(x):
    return snap_down(x - M5_OFFSET, M5_PITCH) + M5_OFFSET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth-stat", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Size the core from the netlist
    cell_area, flops = read_synthesis(args.synth_stat)
    ports = port_bits(args.netlist)
    cell_area += flops * SCAN_FLOP_GROWTH + ports * PORT_BUFFER_AREA
    macro_area = 4 * (STATE_SIZE[0] * STATE_SIZE[1] + ACCUMULATOR_SIZE[0] * ACCUMULATOR_SIZE[1])
    column_height = STATE_SIZE[1] + ACCUMULATOR_SIZE[1]

    # Estimate taps on the frozen core
    # The outline was sized at RTL freeze for 53% and stays fixed through later
    # RTL changes, so the top's floorplan and the tile's pins keep their
    # geometry. The script stops if the netlist no longer fits it.
    core_width, core_height = FROZEN_CORE
    rows = core_height / ROW_HEIGHT
    taps = rows * (core_width / TAP_DISTANCE + 2) + column_height / ROW_HEIGHT * 8
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    utilization = (cell_area + taps * TAP_AREA + macro_area) / (core_width * core_height)
    if utilization > MAX_UTILIZATION:
        sys.exit(f"tile floorplan: {100 * utilization:.1f}% of the frozen core, above {100 * MAX_UTILIZATION:.0f}%")

    # Columns, west to east in the west-column view
    macro_width = STATE_SIZE[0]
    region = snap_down((core_width - 4 * macro_width - SPINE_STRIP) / 2, SITE_WIDTH)
    x_outer = CORE_MARGIN
    x_middle = CORE_MARGIN + snap_down(macro_width + region, SITE_WIDTH)
    x_inner = CORE_MARGIN + snap_down(x_middle - CORE_MARGIN + 2 * macro_width + region, SITE_WIDTH)
    strip_x = x_inner + macro_width
    # Open the columns between their two macros
    # The channels keep their minimum, and the rest of the height goes to a
    # gap between the state and the accumulator macro, through which M2 and
    # M4 cross the columns at mid-height instead of detouring round their ends.
    state_y = CORE_MARGIN + snap_up(MIN_CHANNEL + 2 * MACRO_ROW_HALO, MACRO_GRID_Y)
    accumulator_y = CORE_MARGIN + snap_down(core_height - MIN_CHANNEL - 2 * MACRO_ROW_HALO
                                            - ACCUMULATOR_SIZE[1], MACRO_GRID_Y)
    gap = accumulator_y - state_y - STATE_SIZE[1]
    channel = state_y - CORE_MARGIN

    # Bank classes: bank index is 2 * row parity + column parity
    columns = [
        (0, x_outer, "MY"),
        (2, x_middle, "R0"),
        (1, x_middle + macro_width, "MY"),
        (3, x_inner, "R0"),
    ]

    # Link slots on M5, the same x on the north and south edges
    slots = []
    x = m5_track(die_width / 2 - 98 * LINK_SLOT_STEP)
    while len(slots) < 196:
        if strap_clear(x) and strap_clear(x + M5_PITCH / 2):
            slots.append(round(x, 3))
            x = m5_track(x + LINK_SLOT_STEP)
        else:
            x = m5_track(x + M5_PITCH)
    if slots[0] < CORE_MARGIN or slots[-1] > die_width - CORE_MARGIN:
        sys.exit("tile floorplan: link pins do not fit on the north edge")

    # Clock pin over region E at mid-height
    clock_x = m5_track(x_middle + 2 * macro_width + region / 2)
    while not strap_clear(clock_x):
        clock_x = m5_track(clock_x + M5_PITCH)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "# Generated by flow/tile_floorplan.py from the synthesized netlist\n"
    (out / "floorplan.mk").write_text(
        header
        + f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        + f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
        + f"{die_width - CORE_MARGIN:.3f} {die_height - CORE_MARGIN:.3f}\n")

    lines = [header.rstrip()]
    lines.append(f"set tile_plan(die) {{0 0 {die_width:.3f} {die_height:.3f}}}")
    lines.append(f"set tile_plan(core) {{{CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
                 f"{die_width - CORE_MARGIN:.3f} {die_height - CORE_MARGIN:.3f}}}")
    lines.append(f"set tile_plan(state_y) {state_y:.3f}")
    lines.append(f"set tile_plan(accumulator_y) {accumulator_y:.3f}")
    lines.append("set tile_plan(columns) {")
    for bank, x_left, orient in columns:
        lines.append(f"    {bank} {{{x_left:.3f} {orient}}}")
    lines.append("}")
    blockages = []
    for x_left, width in ((x_outer, macro_width), (x_middle, 2 * macro_width),
                          (x_inner, macro_width)):
        low = max(CORE_MARGIN, x_left - MACRO_ROW_HALO)
        high = x_left + width + MACRO_ROW_HALO
        blockages.append(f"{{{low:.3f} {CORE_MARGIN:.3f} {high:.3f} {state_y - MACRO_ROW_HALO:.3f}}}")
        blockages.append(f"{{{low:.3f} {accumulator_y + ACCUMULATOR_SIZE[1] + MACRO_ROW_HALO:.3f} "
                         f"{high:.3f} {die_height - CORE_MARGIN:.3f}}}")
    lines.append(f"set tile_plan(channel_blockages) {{{' '.join(blockages)}}}")
    lines.append(f"set tile_plan(strip_x) {strip_x:.3f}")
    lines.append(f"set tile_plan(east_pin_step) {EAST_PIN_STEP:.3f}")
    lines.append(f"set tile_plan(cross_pair_step) {CROSS_PAIR_STEP:.3f}")
    lines.append(f"set tile_plan(cross_clearance) {CROSS_CLEARANCE:.3f}")
    lines.append(f"set tile_plan(link_slots) {{{' '.join(f'{slot:.3f}' for slot in slots)}}}")
    lines.append(f"set tile_plan(clock) {{{clock_x:.3f} {die_height / 2:.3f}}}")
    lines.append(f"set tile_plan(strap) {{{STRAP_WIDTH} {STRAP_SPACING} {STRAP_PITCH} {STRAP_OFFSET}}}")
    lines.append(f"set tile_plan(utilization) {utilization:.4f}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    print(f"tile floorplan: cells {cell_area:.0f} um2 with scan, taps {taps * TAP_AREA:.0f} um2, "
          f"macros {macro_area:.0f} um2")
    print(f"tile floorplan: core {core_width:.2f} x {core_height:.2f} um, "
          f"die {die_width:.2f} x {die_height:.2f} um, utilization {100 * utilization:.1f}%")
    print(f"tile floorplan: regions {region:.2f} um wide, channels {channel:.2f} um, "
          f"column gap {gap:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
