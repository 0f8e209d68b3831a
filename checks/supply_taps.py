import argparse
import os
import sys
import tomllib

import odb

RAILS = ("VDD", "VSS")
LAYER = "TopMetal1"
PARTITION = "pcu_chan"
TAPS_PER_RAIL = 5

# The Python binding of dbTransform.apply rejects every argument in this
# OpenROAD, so the orientations are mapped here as OpenDB defines them. Each
# placed partition's outline is compared with the mapping before use.
ORIENT = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}


class CannotRun(Exception):
    pass


def load_block(path, name):
    if not os.path.isfile(path):
        raise CannotRun(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None or chip.getBlock().getName() != name:
        raise CannotRun(f"{path} does not hold {name}")
    return chip.getBlock()


def load_power(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no configuration {path}")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    power = dict(config.get("power", {}))
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        for key, value in load_power(other).items():
            if key in power:
                raise CannotRun(f"[power] {key} is set in {path} and in {other}")
            power[key] = value
    return power


def load_sources(path):
    sources = load_power(path).get("sources", {})
    found = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries:
            raise CannotRun(f"{path} gives no [power] sources for {rail}")
        for entry in entries:
            if len(entry) != 3 or not all(isinstance(value, (int, float)) for value in entry[1:]):
                raise CannotRun(f"{path}: cannot read source {entry}")
        found[rail] = [(layer, x, y) for layer, x, y in entries]
    return found


def transform(inst, x, y):
    origin_x, origin_y = inst.getOrigin()
    orient = inst.getOrient()
    if orient not in ORIENT:
        raise CannotRun(f"{inst.getName()} has orientation {orient}")
    moved_x, moved_y = ORIENT[orient](x, y)
    return origin_x + moved_x, origin_y + moved_y


def check_transform(inst):
    master = inst.getMaster()
    corners = [transform(inst, x, y) for x in (0, master.getWidth()) for y in (0, master.getHeight())]
    box = inst.getBBox()
    xs, ys = [x for x, _ in corners], [y for _, y in corners]
    if (min(xs), min(ys), max(xs), max(ys)) != (box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        raise CannotRun(f"the {inst.getOrient()} mapping of {inst.getName()} does not give its placed outline")


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def strap_rects(block, rail):
    net = block.findNet(rail)
    if net is None:
        raise CannotRun(f"{block.getName()} has no net {rail}")
    rects = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == LAYER:
                rects.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    return rects


def pin_rects(inst, rail):
    rects = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getName() != rail:
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                    corners = [transform(inst, box.xMin(), box.yMin()), transform(inst, box.xMax(), box.yMax())]
                    xs, ys = [x for x, _ in corners], [y for _, y in corners]
                    rects.append((min(xs), min(ys), max(xs), max(ys)))
    return rects


def supply_rects(block, rail):
    rects = strap_rects(block, rail)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            rects += pin_rects(inst, rail)
    return rects


def um(value, dbu):
    return f"{value / dbu:.2f}"


def check_top(top, sources):
    dbu = top.getDbUnitsPerMicron()
    errors = []
    die = top.getDieArea()
    centreline = (die.yMin() + die.yMax()) / 2
    partitions = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == PARTITION),
                        key=lambda inst: inst.getBBox().xMin())
    if len(partitions) != 4:
        raise CannotRun(f"{top.getName()} places {len(partitions)} {PARTITION} instances, not 4")
    for inst in partitions:
        check_transform(inst)
    centre = (partitions[1].getBBox().xMax(), partitions[2].getBBox().xMin())

    placed = {}
    for rail in RAILS:
        straps = strap_rects(top, rail)
        pins = {inst.getName(): pin_rects(inst, rail) for inst in partitions}
        if not straps:
            raise CannotRun(f"{top.getName()} has no {LAYER} strap on {rail}")
        if not all(pins.values()):
            raise CannotRun(f"a {PARTITION} instance has no {LAYER} pin on {rail}")
        if len(sources[rail]) != TAPS_PER_RAIL:
            errors.append(f"{rail} has {len(sources[rail])} sources, not {TAPS_PER_RAIL}")

        regions = {inst.getName(): [] for inst in partitions}
        regions["centre"] = []
        for layer, x_um, y_um in sources[rail]:
            x, y = round(x_um * dbu), round(y_um * dbu)
            where = f"{rail} ({x_um:.2f}, {y_um:.2f})"
            if layer != LAYER:
                errors.append(f"{where} is on {layer}, not {LAYER}")
            if abs(y - centreline) > 1:
                errors.append(f"{where} is off the centreline y = {um(centreline, dbu)}")
            owner = [inst.getName() for inst in partitions if inside(
                (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()), x, y)]
            if owner:
                region = owner[0]
                if not any(inside(rect, x, y) for rect in pins[region]):
                    errors.append(f"{where} is on no {LAYER} pin of {region} on {rail}")
            elif centre[0] < x < centre[1]:
                region = "centre"
                if not any(inside(rect, x, y) for rect in straps):
                    errors.append(f"{where} is on no {LAYER} strap of {rail}")
            else:
                errors.append(f"{where} is neither over a partition nor in the centre region")
                continue
            regions[region].append((x, y))
        for region, points in regions.items():
            if len(points) != 1:
                errors.append(f"{rail} has {len(points)} sources in {region}, not 1")
        placed[rail] = regions
    return errors, placed, partitions


def check_partition(partition, sources, top_placed, partitions, dbu):
    errors = []
    die, master = partition.getDieArea(), partitions[0].getMaster()
    if (die.dx(), die.dy()) != (master.getWidth(), master.getHeight()):
        errors.append(f"the die is {um(die.dx(), dbu)} x {um(die.dy(), dbu)} um, the abstract at the top "
                      f"{um(master.getWidth(), dbu)} x {um(master.getHeight(), dbu)} um")
    for rail in RAILS:
        if len(sources[rail]) != 1:
            errors.append(f"{rail} has {len(sources[rail])} sources, not 1")
            continue
        layer, x_um, y_um = sources[rail][0]
        x, y = round(x_um * dbu), round(y_um * dbu)
        where = f"{rail} ({x_um:.2f}, {y_um:.2f})"
        if layer != LAYER:
            errors.append(f"{where} is on {layer}, not {LAYER}")
        if not any(inside(rect, x, y) for rect in strap_rects(partition, rail)):
            errors.append(f"{where} is on no {LAYER} strap of {rail} in {partition.getName()}")
        for inst in partitions:
            mapped = transform(inst, x - die.xMin(), y - die.yMin())
            expected = top_placed[rail][inst.getName()]
            if len(expected) != 1 or max(abs(mapped[0] - expected[0][0]), abs(mapped[1] - expected[0][1])) > 1:
                errors.append(f"{where} lands at ({um(mapped[0], dbu)}, {um(mapped[1], dbu)}) in {inst.getName()}, "
                              f"not on the top's tap there")
    return errors


def report(level, errors, text):
    for error in errors:
        print(f"  {level}: {error}")
    print(f"{'FAIL' if errors else 'PASS'} taps {level}: {text if not errors else f'{len(errors)} errors'}")
    return not errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-config", default="signoff/fenugreek_pcu.toml")
    parser.add_argument("--top-odb", default="build/fenugreek_pcu/6_final.odb")
    parser.add_argument("--chan-config", default="signoff/pcu_chan.toml")
    parser.add_argument("--chan-odb", default="build/pcu_chan/6_final.odb")
    arguments = parser.parse_args()

    try:
        top = load_block(arguments.top_odb, "fenugreek_pcu")
        top_errors, placed, partitions = check_top(top, load_sources(arguments.top_config))
    except CannotRun as error:
        print(f"FAIL taps fenugreek_pcu: cannot run, {error}")
        print(f"FAIL taps pcu_chan: cannot run, the top's taps are needed to place the partition's")
        sys.exit(1)
    dbu = top.getDbUnitsPerMicron()
    names = ", ".join(inst.getName() for inst in partitions)
    passed = report("fenugreek_pcu", top_errors,
                    f"5 taps per rail on {LAYER} at y = {um((top.getDieArea().yMin() + top.getDieArea().yMax()) / 2, dbu)} um, "
                    f"one on each of {names} and one in the centre region, in {arguments.top_odb}")

    try:
        partition = load_block(arguments.chan_odb, "pcu_chan")
        if partition.getDbUnitsPerMicron() != dbu:
            raise CannotRun("the levels' databases have different units")
        chan_sources = load_sources(arguments.chan_config)
        chan_errors = check_partition(partition, chan_sources, placed, partitions, dbu)
    except CannotRun as error:
        print(f"FAIL taps pcu_chan: cannot run, {error}")
        sys.exit(1)
    taps = ", ".join(f"{rail} ({chan_sources[rail][0][1]:.2f}, {chan_sources[rail][0][2]:.2f})" for rail in RAILS)
    passed &= report("pcu_chan", chan_errors,
                     f"{taps} on its own {LAYER} straps in {arguments.chan_odb}, and on the top's tap in every instance")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
