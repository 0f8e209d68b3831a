import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech


class Failure(Exception):
    pass


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return None
    entries = mterm.getDefaultAntennaModel().getGateArea()
    return sum(area for area, _ in entries) if entries else None


def diff_area(mterm):
    entries = mterm.getDiffArea()
    return sum(area for area, _ in entries) if entries else None


def pin_areas(iterm):
    # antenna diodes have an input pin with diffusion and no gate
    mterm = iterm.getMTerm()
    gate, diff = gate_area(mterm), diff_area(mterm)
    if iterm.isInputSignal() and gate is None and diff is None:
        return None
    if iterm.isOutputSignal() and diff is None:
        return None
    return gate or 0.0, diff or 0.0


def net_areas(net, describe):
    gate, diff = 0.0, 0.0
    for iterm in net.getITerms():
        if not (iterm.isInputSignal() or iterm.isOutputSignal()):
            continue
        areas = pin_areas(iterm)
        if areas is None:
            raise Failure(f"{describe(iterm)} has no antenna data")
        gate += areas[0]
        diff += areas[1]
    return gate, diff


class Partition:
    def __init__(self, path):
        self.path = path
        self.block = None

    def areas(self, pin):
        # the cells on the partition's own port net, where its LEF carries no antenna data
        if self.path is None:
            raise Failure(f"pin {pin} of the partition has no antenna data and no partition database was given")
        if self.block is None:
            database = odb.read_db(odb.dbDatabase.create(), self.path)
            if database is None:
                raise Failure(f"cannot read {self.path}")
            self.block = database.getChip().getBlock()
        bterm = self.block.findBTerm(pin)
        if bterm is None or bterm.getNet() is None:
            raise Failure(f"{self.path} has no connected port {pin}")
        return net_areas(bterm.getNet(), lambda iterm: f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} in {self.path}")


def port_areas(bterm, partition, sources):
    gate, diff = 0.0, 0.0
    for iterm in bterm.getNet().getITerms():
        if not (iterm.isInputSignal() or iterm.isOutputSignal()):
            continue
        master = iterm.getInst().getMaster()
        areas = pin_areas(iterm)
        if areas is not None:
            sources.add(f"the {master.getName()} LEF" if master.isBlock() else "the cell LEF")
        elif master.isBlock() and master.getName() == "pcu_chan":
            areas = partition.areas(iterm.getMTerm().getName())
            sources.add("the pcu_chan database")
        else:
            raise Failure(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({master.getName()}) has no antenna data")
        gate += areas[0]
        diff += areas[1]
    return gate, diff


def annotate(raw, areas):
    lines = []
    pin = None
    has_antenna = False
    for line in open(raw):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            has_antenna = False
        elif pin and re.match(r"\s*ANTENNA", line):
            has_antenna = True
        elif pin and re.match(r"\s*PORT\b", line):
            if pin in areas and not has_antenna:
                gate, diff = areas[pin]
                indent = re.match(r"\s*", line).group(0)
                if gate > 0:
                    lines.append(f"{indent}ANTENNAGATEAREA {gate:.4f} ;\n")
                if diff > 0:
                    lines.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;\n")
            pin = None
        lines.append(line)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--partition-odb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    raw = f"{args.out}.raw"
    design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {{{raw}}}")

    partition = Partition(args.partition_odb)
    sources = set()
    areas = {}
    try:
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if bterm.getNet() is None:
                raise Failure(f"port {bterm.getName()} has no net")
            gate, diff = port_areas(bterm, partition, sources)
            direction = bterm.getIoType()
            if direction == "INPUT" and gate <= 0:
                raise Failure(f"input {bterm.getName()} reaches no gate")
            if direction == "OUTPUT" and diff <= 0:
                raise Failure(f"output {bterm.getName()} has no driver diffusion")
            areas[bterm.getName()] = (gate, diff)
    except Failure as failure:
        sys.exit(f"error: {failure}")

    text = annotate(raw, areas)
    written = len(re.findall(r"^\s*ANTENNA(GATE|DIFF)AREA", text, re.M))
    with open(args.out, "w") as out:
        out.write(text)
    os.remove(raw)
    inputs = [gate for name, (gate, _) in areas.items() if block.findBTerm(name).getIoType() == "INPUT"]
    outputs = [diff for name, (_, diff) in areas.items() if block.findBTerm(name).getIoType() == "OUTPUT"]
    print(f"{block.getName()}: {len(inputs)} inputs, gate area {min(inputs):.4f} to {max(inputs):.4f} um2; "
          f"{len(outputs)} outputs, diffusion area {min(outputs):.4f} to {max(outputs):.4f} um2; "
          f"{written} antenna lines in {args.out}, from {', '.join(sorted(sources))}")


if __name__ == "__main__":
    main()
