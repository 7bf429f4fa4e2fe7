"""Hold buffer area."""

import argparse
import os
import re
import sys

import odb

# The resizer names every buffer that hold repair inserts holdN (RSZ-0032
# counts them in the flow log), the routed tile's ECO stage names its hold
# buffers eco_hold_N and the top's chains after global routing
# hold_chain_N. Other buffers are rebufferN, splitN, cloneN,
# inputN, outputN or belong to the clock tree.
HOLD_NAME = re.compile(r"(hold|eco_hold_|hold_chain_)\d+$")
BUFFER_MASTER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def logged_count(path):
    """Hold buffers that the flow log says it inserted, summed over its repairs."""
    if not os.path.isfile(path):
        sys.exit(f"hold_buffers: FAIL log {path} is missing")
    total = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if "RSZ-0032" not in line:
                continue
            match = re.search(r"Inserted (\d+) hold buffers", line)
            if not match:
                sys.exit(f"hold_buffers: FAIL cannot read {path}: {line.strip()}")
            total = (total or 0) + int(match.group(1))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--log", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=10.0)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"hold_buffers: FAIL {args.odb} is missing")
    print(f"hold_buffers: reading {args.odb}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"hold_buffers: FAIL {args.odb} holds no block")
    block = chip.getBlock()

    # Sum standard cells and hold buffers
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore() or master.getName().startswith(PHYSICAL):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        cell_area += area
        if not HOLD_NAME.match(inst.getName()):
            continue
        if not BUFFER_MASTER.match(master.getName()):
            sys.exit(f"hold_buffers: FAIL {inst.getName()} is named as a hold buffer but is a {master.getName()}")
        hold_area += area
        hold_count += 1
        masters[master.getName()] = masters.get(master.getName(), 0) + 1
    if cell_area == 0:
        sys.exit("hold_buffers: FAIL no standard cells counted")
    for name, count in sorted(masters.items()):
        print(f"hold_buffers: {count} x {name}")

    # Compare with the flow's own count
    # RSZ-0032 counts only the buffers of a repair's last pass (74 on a tile
    # clock-tree database that holds 12,343 named hold buffers), so the logs
    # give a lower bound. Fewer named buffers than logged means that the name
    # rule misses some.
    logged = None
    for path in args.log:
        count = logged_count(path)
        if count is not None:
            logged = (logged or 0) + count
    if args.log:
        if logged is None:
            sys.exit(f"hold_buffers: FAIL no RSZ-0032 line in {' '.join(args.log)}")
        print(f"hold_buffers: the flow logs report at least {logged} inserted, the database holds {hold_count}")
        if hold_count < logged:
            sys.exit("hold_buffers: FAIL fewer named hold buffers than the flow logs report")

    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"hold_buffers: {verdict} {hold_count} hold buffers, {hold_area:.1f} um2 of {cell_area:.1f} um2 "
          f"standard-cell area, {share:.2f}%, limit under {args.limit:g}% ({args.odb})")
    sys.exit(0 if verdict == "PASS" else 1)


main()
