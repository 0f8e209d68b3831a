import argparse
import os
import re
import sys

import odb

LEVELS = {"pcu_chan": "chan", "fenugreek_pcu": "top"}
MAX_UTILIZATION = 0.70
MAX_PAIR_CHANNEL_UM = 40.0
MAX_GROUP_SHARE = 0.25
# units of the top that shift with a partition group (specification, Clocks and modes)
UNIT_GROUPS = {"u_pending": 1, "u_patch_fifo": 2, "u_cut": 3}
SRAM_CHANNEL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_FIFO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_MERGE = "RM_IHPSG13_2P_256x32_c2_bm_bist"
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
FILL = re.compile(r"sg13g2_(fill|decap|antennanp)")


def flow_settings(path, prefix):
    text = open(path).read()
    settings = {}
    for key in ("HALO", "TOP_LAYER"):
        match = re.search(rf"^{prefix}_{key}\s*:?=\s*(\S+)", text, re.M)
        if not match:
            raise ValueError(f"{path} has no {prefix}_{key}")
        settings[key] = match.group(1)
    return settings


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return chip.getBlock()


class Level:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.core = block.getCoreArea()

    def um(self, value):
        return value / self.dbu

    def macros(self, master=None):
        found = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()
                 and (master is None or inst.getMaster().getName() == master)]
        return sorted(found, key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))

    def cells(self):
        return [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock()
                and not FILL.match(inst.getMaster().getName())]

    def area(self, insts):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / self.dbu ** 2

    def core_area(self):
        return self.um(self.core.dx()) * self.um(self.core.dy())

    def pin_edge(self, bterm):
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            return None, None
        box = boxes[0]
        x = self.um((box.xMin() + box.xMax()) / 2)
        y = self.um((box.yMin() + box.yMax()) / 2)
        distances = {
            "west": x - self.um(self.die.xMin()), "east": self.um(self.die.xMax()) - x,
            "south": y - self.um(self.die.yMin()), "north": self.um(self.die.yMax()) - y,
        }
        edge = min(distances, key=distances.get)
        return (edge if distances[edge] < 5.0 else None), (x, y)


class Checker:
    def __init__(self):
        self.failed = 0

    def line(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        if not ok:
            self.failed += 1

    def run(self, name, check):
        try:
            ok, detail = check()
        except Exception as error:
            ok, detail = False, f"cannot check: {error}"
        self.line(ok, name, detail)


def utilization(level, partition, partition_count):
    own = level.area(level.cells()) + level.area([inst for inst in level.macros()
                                                   if inst.getMaster().getName().startswith("RM_")])
    inside = 0.0
    if partition_count:
        inside = partition_count * (partition.area(partition.cells()) + partition.area(partition.macros()))
    share = (own + inside) / level.core_area()
    scope = "flat, partitions' cells and SRAMs included" if partition_count else "own cells and SRAMs"
    return share <= MAX_UTILIZATION, f"{share:.1%} of the core ({scope}), limit {MAX_UTILIZATION:.0%}"


def keepouts(level, halo_um):
    halo = int(halo_um * level.dbu)
    macros = level.macros()
    if not macros:
        return False, "no macros found"
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        x0, y0, x1, y1 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
        for inst in level.cells():
            if not inst.isPlaced():
                continue
            cell = inst.getBBox()
            if cell.xMin() < x1 and cell.xMax() > x0 and cell.yMin() < y1 and cell.yMax() > y0:
                intruders.append(f"{inst.getName()} near {macro.getName()}")
    for first in macros:
        for second in macros:
            if first.getName() < second.getName():
                a, b = first.getBBox(), second.getBBox()
                if a.xMin() < b.xMax() and a.xMax() > b.xMin() and a.yMin() < b.yMax() and a.yMax() > b.yMin():
                    intruders.append(f"{first.getName()} overlaps {second.getName()}")
    detail = f"{len(macros)} macros, {halo_um} um keep-out"
    if intruders:
        return False, f"{detail}: {len(intruders)} intrusions, e.g. {intruders[0]}"
    return True, detail


def pin_sides(level, rules):
    misses = []
    counted = 0
    for bterm in level.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        counted += 1
        name = bterm.getName()
        edge, centre = level.pin_edge(bterm)
        rule = next((rule for rule in rules if re.fullmatch(rule[0], name)), None)
        if rule is None:
            misses.append(f"{name} is in no row of the port table")
        elif edge != rule[1]:
            misses.append(f"{name} on {edge or 'no edge'}, expected {rule[1]}")
        elif len(rule) > 2 and not rule[2](name, centre):
            misses.append(f"{name} on the {edge} edge but outside its span")
    if misses:
        return False, f"{len(misses)} of {counted} ports misplaced, e.g. {misses[0]}"
    return True, f"{counted} ports on their edges"


def partition_pins(level):
    banks = level.macros(SRAM_CHANNEL)
    column = level.um(max(inst.getBBox().xMax() for inst in banks))
    middle = level.um(level.die.xMin() + level.die.dx() / 2)
    return [
        (r"pix_.*", "north", lambda name, c: c[0] > column),
        (r".*", "south", lambda name, c: c[0] > middle),
    ]


def top_pins(level):
    chans = {inst.getName(): inst for inst in level.macros() if inst.getMaster().getName() == "pcu_chan"}
    spans = {}
    for index in range(4):
        box = chans[f"u_chan{index}"].getBBox()
        spans[index] = (level.um(box.xMin()), level.um(box.xMax()))
    centre = (spans[1][1], spans[2][0])

    def above_partition(name, c):
        match = re.match(r"pix(\d)_", name)
        low, high = spans[int(match.group(1))]
        return low <= c[0] <= high

    return [
        (r"pix\d_.*", "north", above_partition),
        (r"clk_pix|rst_pix_n", "north"),
        (r"patch_.*", "south", lambda name, c: centre[0] <= c[0] <= centre[1]),
        (r"clk_ring|rst_ring_n|ring_in_.*|clk_test|test_mode|scan_en|scan_in.*|scan_out.*", "west"),
        (r"ring_out_.*", "east"),
    ]


def orientations(level, expected):
    misses = []
    for inst, orient in expected:
        if inst.getOrient() != orient:
            misses.append(f"{inst.getName()} is {inst.getOrient()}, expected {orient}")
    if misses:
        return False, "; ".join(misses)
    return True, ", ".join(f"{inst.getName()} {orient}" for inst, orient in expected)


def partition_orientations(level):
    banks = level.macros(SRAM_CHANNEL)
    if len(banks) != 4:
        raise ValueError(f"{len(banks)} line-buffer SRAMs, expected 4")
    west = min(level.um(inst.getBBox().xMin()) for inst in banks)
    if any(abs(level.um(inst.getBBox().xMin()) - west) > 0.01 for inst in banks):
        return False, "line-buffer SRAMs are not stacked against the west side"
    return orientations(level, list(zip(banks, ["MX", "R0", "MX", "R0"])))


def top_orientations(level):
    chans = sorted([inst for inst in level.macros() if inst.getMaster().getName() == "pcu_chan"],
                   key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in chans]
    if names != ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]:
        return False, f"partitions west to east are {names}"
    fifo = level.macros(SRAM_FIFO)
    merge = level.macros(SRAM_MERGE)
    if len(fifo) != 2 or len(merge) != 2:
        raise ValueError(f"{len(fifo)} patch-FIFO and {len(merge)} merge-table SRAMs, expected 2 and 2")
    if max(inst.getBBox().yMax() for inst in merge) > min(inst.getBBox().yMin() for inst in fifo):
        return False, "the patch-FIFO SRAMs are not above the merge-table SRAMs"
    # each pair faces its logic band: the lower one flipped, pins up
    expected = list(zip(chans, ["R0", "R0", "MY", "MY"]))
    for pair in (merge, fifo):
        lower, upper = sorted(pair, key=lambda inst: inst.getBBox().yMin())
        expected += [(lower, "MX"), (upper, "R0")]
    return orientations(level, expected)


def pair_channels(level):
    chans = {inst.getName(): inst.getBBox() for inst in level.macros() if inst.getMaster().getName() == "pcu_chan"}
    details = []
    ok = True
    for west, east in (("u_chan0", "u_chan1"), ("u_chan2", "u_chan3")):
        gap = level.um(chans[east].xMin() - chans[west].xMax())
        ok = ok and 0.0 <= gap <= MAX_PAIR_CHANNEL_UM
        details.append(f"{west}-{east} {gap:.2f} um")
    return ok, ", ".join(details) + f", limit {MAX_PAIR_CHANNEL_UM:.0f} um"


def scan_share(level):
    flops = [inst for inst in level.block.getInsts() if FLOP.match(inst.getMaster().getName())]
    if not flops:
        return False, "no flops found"
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    share = 1 - len(plain) / len(flops)
    detail = f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops ({share:.1%})"
    if plain:
        return False, f"{detail}, e.g. {plain[0]}"
    return True, detail


def netlist_flops(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no netlist {path}")
    names = []
    for match in re.finditer(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\S+)\s*\(", open(path).read(), re.M):
        names.append(match.group(2).lstrip("\\"))
    return names


def group_shares(top_netlist, partition_netlist):
    partition = len(netlist_flops(partition_netlist))
    groups = [partition] * 4 + [0]
    for name in netlist_flops(top_netlist):
        match = re.match(r"u_pipe(\d)\.", name)
        unit = name.split(".")[0]
        if match:
            groups[int(match.group(1))] += 1
        else:
            groups[UNIT_GROUPS.get(unit, 4)] += 1
    total = sum(groups)
    shares = [count / total for count in groups]
    detail = ", ".join(f"group {index} {count} ({share:.1%})" for index, (count, share) in enumerate(zip(groups, shares)))
    return max(shares) <= MAX_GROUP_SHARE, f"{detail} of {total} flops, limit {MAX_GROUP_SHARE:.0%}"


def routing_layers(level, expected):
    top = level.block.getMaxRoutingLayer()
    layer = level.block.getTech().findRoutingLayer(top) if top > 0 else None
    name = layer.getName() if layer else "unset"
    return name == expected, f"signal routing up to {name}, expected {expected}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--partition-odb", default="build/pcu_chan/3_place.odb")
    parser.add_argument("--netlist", default=None)
    parser.add_argument("--partition-netlist", default="build/pcu_chan/1_synth.v")
    parser.add_argument("--flow", default="flow/flow.mk")
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = flow_settings(args.flow, LEVELS[args.level])
        level = Level(load(args.odb))
    except Exception as error:
        checker.line(False, "read", str(error))
        sys.exit(1)

    is_top = args.level == "fenugreek_pcu"
    partition = None
    if is_top:
        try:
            partition = Level(load(args.partition_odb))
        except Exception as error:
            checker.line(False, "read", str(error))

    checker.run("utilization", lambda: utilization(level, partition, 4 if is_top else 0))
    checker.run("keep-outs", lambda: keepouts(level, float(settings["HALO"])))
    checker.run("pin sides", lambda: pin_sides(level, top_pins(level) if is_top else partition_pins(level)))
    checker.run("orientations", lambda: top_orientations(level) if is_top else partition_orientations(level))
    if is_top:
        checker.run("pair channels", lambda: pair_channels(level))
    checker.run("scan flops", lambda: scan_share(level))
    if is_top:
        netlist = args.netlist or os.path.join(os.path.dirname(args.odb), "1_synth.v")
        checker.run("scan groups", lambda: group_shares(netlist, args.partition_netlist))
    checker.run("routing layers", lambda: routing_layers(level, settings["TOP_LAYER"]))

    print(f"{'FAIL' if checker.failed else 'PASS'}  floorplan      {args.level}: checks missed {checker.failed}")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
