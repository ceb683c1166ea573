"""Signed-off nets whose M1 or M2 wires run over a cell that the ECO placed.

Their wires cover the new cells' pins and the tracks that reach them, so the
ECO's routing takes them up and routes them again from global routing guides.
Clock nets keep their wires.

    openroad -python eco/crossing_nets.py START_DB PLACED_DB NET_LIST
"""
import sys

import odb

LAYERS = {"M1", "M2"}
BIN = 2000


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"{path} holds no block")
    return db, db.getChip().getBlock()


def overlaps(shape, bins):
    x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    for bin_x in range(x0 // BIN, x1 // BIN + 1):
        for bin_y in range(y0 // BIN, y1 // BIN + 1):
            for box in bins.get((bin_x, bin_y), ()):
                if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                    return True
    return False


def main():
    start_path, placed_path, list_path = sys.argv[1:4]
    start_db, start = read_block(start_path)
    placed_db, placed = read_block(placed_path)

    # New cells by bin
    bins = {}
    new_cells = 0
    for inst in placed.getInsts():
        if start.findInst(inst.getName()) is not None or not inst.isPlaced():
            continue
        new_cells += 1
        bounds = inst.getBBox()
        box = (bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())
        for bin_x in range(box[0] // BIN, box[2] // BIN + 1):
            for bin_y in range(box[1] // BIN, box[3] // BIN + 1):
                bins.setdefault((bin_x, bin_y), []).append(box)
    if new_cells == 0:
        raise SystemExit(f"no new cell in {placed_path}")

    # Routed nets crossing them
    crossing = []
    for net in placed.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        found = False
        while not found and paths.getNextPath(path):
            piece = odb.dbWirePathShape()
            while not found and paths.getNextShape(piece):
                shape = piece.shape
                layer = piece.layer if shape.isVia() else shape.getTechLayer()
                if layer is not None and layer.getName() in LAYERS and overlaps(shape, bins):
                    found = True
        if found:
            crossing.append(net.getName())

    with open(list_path, "w") as output:
        output.write("\n".join(sorted(crossing)) + "\n")
    print(f"{len(crossing)} routed nets run over {new_cells} new cells on {' or '.join(sorted(LAYERS))}")


main()
