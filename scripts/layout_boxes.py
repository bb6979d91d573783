# Lists the die, the placed blocks and the standard cells of a database, one box a line, in um.
# Usage: openroad -python -exit scripts/layout_boxes.py DATABASE.odb OUT.txt
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

def line(kind, box):
    return f"{kind} {box.xMin() / scale:.3f} {box.yMin() / scale:.3f} {box.xMax() / scale:.3f} {box.yMax() / scale:.3f}\n"

with open(sys.argv[2], "w") as out:
    out.write(line("die", block.getDieArea()))
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName() == "lta_lane":
            kind = "partition"
        elif master.isBlock():
            kind = "sram"
        elif master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            kind = "cell"
        out.write(line(kind, instance.getBBox()))
