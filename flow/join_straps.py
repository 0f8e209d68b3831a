import os
import sys

import odb
from openroad import Design, Tech

# pdngen stops the top's TopMetal1 straps short of each partition, whose own
# TopMetal1 supply pins begin at its edge; a strap that lines up with a pin of
# its net is extended into that pin
REACH_UM = 10.0
OVERLAP_UM = 1.0


def pin_boxes(iterm, layer):
    return [rect for pin_layer, rect in iterm.getGeometries() if pin_layer.getName() == layer.getName()]


def main():
    path = sys.argv[1]
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    layer = block.getTech().findLayer("TopMetal1")
    reach = int(REACH_UM * block.getDbUnitsPerMicron())
    overlap = int(OVERLAP_UM * block.getDbUnitsPerMicron())

    joined = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            pins = pin_boxes(iterm, layer)
            for swire in iterm.getNet().getSWires():
                for box in list(swire.getWires()):
                    if box.isVia() or box.getTechLayer().getName() != layer.getName():
                        continue
                    for pin in pins:
                        if box.xMin() < pin.xMin() or box.xMax() > pin.xMax():
                            continue
                        if 0 < pin.yMin() - box.yMax() <= reach:
                            odb.dbSBox_create(swire, layer, box.xMin(), box.yMax(), box.xMax(), pin.yMin() + overlap, "STRIPE")
                            joined += 1
                        elif 0 < box.yMin() - pin.yMax() <= reach:
                            odb.dbSBox_create(swire, layer, box.xMin(), pin.yMax() - overlap, box.xMax(), box.yMin(), "STRIPE")
                            joined += 1
    print(f"joined {joined} TopMetal1 straps to block supply pins")

    # The chip's taps land on the partitions' TopMetal1 straps, so the top
    # draws its own TopMetal1 over each of them, on the same net, and a tap
    # meets a wire of the top.
    covered = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            pins = pin_boxes(iterm, layer)
            if not pins:
                continue
            swire = odb.dbSWire_create(iterm.getNet(), "ROUTED")
            for pin in pins:
                odb.dbSBox_create(swire, layer, pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax(), "STRIPE")
                covered += 1
    print(f"drew TopMetal1 over {covered} block supply pin straps")
    design.writeDb(path)


if __name__ == "__main__":
    main()
