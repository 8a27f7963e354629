import argparse
import os
import sys

import odb

# The router rips up and reroutes neighbours of the nets that it routes, which would change masks
# that the ECO means to keep. Every other routed net becomes a special net here, its wires turned
# into special wires of the same shapes, so that the router sees them as fixed. This copy is only
# routed; the routes of the touched nets are then spliced into the rewired layout.


BLOCKAGE_MARGIN = 0.1


class HoldError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--blockages", required=True)
    args = parser.parse_args()

    lefs = os.environ.get("KIT_LEFS", "").split()
    if not lefs:
        raise HoldError("KIT_LEFS names no LEF")
    if not os.path.isfile(args.def_in):
        raise HoldError(f"no DEF at {args.def_in}")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_in)
    if chip is None or chip.getBlock() is None:
        raise HoldError(f"{args.def_in} could not be read")
    block = chip.getBlock()

    touched = set(open(args.nets).read().split())
    found = {net.getName().replace("\\", "") for net in block.getNets()} & touched
    if found != touched:
        raise HoldError(f"touched nets missing from the layout: {' '.join(sorted(touched - found))}")

    # a net that is routed again must lie at or below the top layer, or a mask above it changes
    top = db.getTech().findLayer(args.top_layer)
    if top is None or top.getRoutingLevel() == 0:
        raise HoldError(f"{args.top_layer} is no routing layer")
    for net in block.getNets():
        if net.getName().replace("\\", "") in touched and net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                    raise HoldError(f"net {net.getName()} is routed above {args.top_layer}")

    held = segments = vias = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName().replace("\\", "") in touched:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    if via is None:
                        raise HoldError(f"a via of {net.getName()} has no definition")
                    sbox = odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
                    if (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()) != \
                            (item.xMin(), item.yMin(), item.xMax(), item.yMax()):
                        raise HoldError(f"a via of {net.getName()} moved when held")
                    vias += 1
                else:
                    box = item.getBox()
                    odb.dbSBox_create(swire, item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "NONE")
                    segments += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.setSpecial()
        held += 1

    # places of violations of earlier rounds, blocked on their layer with a margin
    dbu = block.getDbUnitsPerMicron()
    blocked = 0
    for line in open(args.blockages).read().splitlines():
        if not line.strip():
            continue
        name, *box = line.split()
        layer = db.getTech().findLayer(name)
        if layer is None or len(box) != 4:
            raise HoldError(f"unreadable blockage: {line}")
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in box)
        margin = round(BLOCKAGE_MARGIN * dbu)
        odb.dbObstruction_create(block, layer, x1 - margin, y1 - margin, x2 + margin, y2 + margin)
        blocked += 1

    odb.write_def(block, args.out)
    print(f"hold: {held} nets held as special wires ({segments} segments, {vias} vias), "
          f"{len(touched)} touched nets left to the router, {blocked} places blocked")


try:
    main()
except Exception as error:
    print(f"hold: FAIL {error}")
    sys.exit(1)
sys.exit(0)
