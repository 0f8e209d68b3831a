import argparse
import re
import sys

from openroad import Design, Tech

# OpenROAD's abstract carries no antenna values, so a top net that ends at a
# partition pin would be judged without the gates behind it. Each signal pin
# gets the gate area of the cells on its net inside the partition, and the
# diffusion area of its drivers and diodes.


def areas(net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None and iterm.isInputSignal():
            gate += sum(area for area, _ in model.getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    return gate, diffusion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()

    values = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        if net is None:
            sys.exit(f"error: port {bterm.getName()} is on no net")
        gate, diffusion = areas(net)
        values[bterm.getName()] = (bterm.getIoType(), gate, diffusion)

    lines = open(arguments.lef).read().split("\n")
    result = []
    pin = None
    written = 0
    for line in lines:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1).replace("\\", "")
        result.append(line)
        if pin in values and re.match(r"\s*USE\s+SIGNAL\s*;", line):
            direction, gate, diffusion = values.pop(pin)
            indent = re.match(r"(\s*)", line).group(1)
            if direction == "INPUT" and gate > 0:
                result.append(f"{indent}ANTENNAGATEAREA {gate:.4f} ;")
            if diffusion > 0:
                result.append(f"{indent}ANTENNADIFFAREA {diffusion:.4f} ;")
            written += 1
    if values:
        sys.exit(f"error: {len(values)} ports not found as signal pins in {arguments.lef}, e.g. {next(iter(values))}")
    open(arguments.lef, "w").write("\n".join(result))
    print(f"antenna areas written for {written} pins of {arguments.lef}")


if __name__ == "__main__":
    main()
