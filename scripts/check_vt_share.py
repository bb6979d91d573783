import argparse
import re
import sys

import odb

# Physical-only cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # COUNT BY FLAVOUR
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = 0
    blocks = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            blocks += 1
            continue
        if PHYSICAL.match(name):
            physical += 1
            continue
        match = FLAVOUR.search(name)
        if match is None:
            unknown.append(f"{inst.getName()} ({name})")
            continue
        counts[NAMES[match.group(1)]] += 1

    total = sum(counts.values())
    print(f"Design {block.getName()} from {args.odb}")
    print(f"Standard cells {total}: SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']}")
    print(f"Left out: {physical} taps, fillers and decaps, {blocks} macros and partitions")

    # VERDICT
    # A cell of no known flavour, or a level with no cells, is a fault of
    # the input and fails the check.
    failed = False
    if unknown:
        print(f"FAIL flavour: {len(unknown)} cells of no known threshold flavour ({', '.join(unknown[:3])})")
        failed = True
    if total == 0:
        print("FAIL cells: no standard cells to count")
        failed = True
    else:
        share = 100.0 * counts["SLVT"] / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} SLVT share: {share:.2f}% of {total} cells (limit {args.limit:g}%)")

    if failed:
        print("VT SHARE CHECK FAILED")
        sys.exit(1)
    print("VT SHARE CHECK PASSED")


if __name__ == "__main__":
    main()
