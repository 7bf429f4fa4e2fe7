"""Vt mix of a placed or routed database.

Run as: openroad -python -exit scripts/vt_mix.py --odb FILE [--limit 35]
Counts standard cells by threshold flavour (taps, fill and macros aside) and
fails when SLVT cells exceed the limit, in percent of the counted cells.
"""

import argparse
import sys

import odb

SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def flavour(name):
    if name.endswith("_SL"):
        return "SLVT"
    if name.endswith("_L"):
        return "LVT"
    if name.endswith("_R"):
        return "RVT"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, default=35.0)
    args = parser.parse_args()

    # Count cells by flavour
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or any(word in master.getName() for word in SKIPPED):
            continue
        kind = flavour(master.getName())
        if kind is None:
            sys.exit(f"vt_mix: FAIL cell {master.getName()} has no known flavour")
        counts[kind] += 1

    # Judge the SLVT share
    total = sum(counts.values())
    if total == 0:
        sys.exit("vt_mix: FAIL no standard cells counted")
    share = 100.0 * counts["SLVT"] / total
    for kind, count in counts.items():
        print(f"vt_mix: {kind} {count} cells, {100.0 * count / total:.1f}%")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_mix: {verdict} SLVT {share:.2f}% of {total} cells, limit {args.limit}%")
    sys.exit(0 if verdict == "PASS" else 1)


main()
