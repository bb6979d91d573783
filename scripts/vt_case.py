import argparse
import re

import odb

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    cells = sorted((inst for inst in block.getInsts()
                    if FLAVOUR.search(inst.getMaster().getName()) and not PHYSICAL.match(inst.getMaster().getName())),
                   key=lambda inst: inst.getName())
    # Every third logic cell in name order goes to its SLVT twin, which
    # puts the copy well over the 25% limit.
    swapped = 0
    for inst in cells[::3]:
        twin = db.findMaster(FLAVOUR.sub("_ASAP7_75t_SL", inst.getMaster().getName()))
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    odb.write_db(db, args.out)
    print(f"Swapped {swapped} of {len(cells)} LVT and RVT cells to SLVT into {args.out}")


if __name__ == "__main__":
    main()
