import math
import os
import re
import sys

import odb
from openroad import Design, Tech

SRAM_CHANNEL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_FIFO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_MERGE = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TRACK_PITCH = 0.48
ROW_TRACK_PITCH = 0.42
PIN_PITCH = 4 * TRACK_PITCH
MIN_ROW_UM = 60.0
ROW_HEIGHT = 3.78


def snap(value, pitch=TRACK_PITCH):
    return round(value / pitch) * pitch


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Floorplan:
    def __init__(self, design):
        self.design = design
        self.block = design.getBlock()
        self.tech = self.block.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()

    def um(self, value):
        return value / self.dbu

    def dbu_of(self, value):
        return int(round(value * self.dbu))

    def instances_of(self, master):
        found = [inst for inst in self.block.getInsts() if inst.getMaster().getName() == master]
        return sorted(found, key=lambda inst: inst.getName())

    def place(self, inst, x, y, orient):
        inst.setOrient(orient)
        inst.setLocation(self.dbu_of(x), self.dbu_of(y))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"placed {inst.getName()} {orient} at {self.um(box.xMin()):.2f} {self.um(box.yMin()):.2f}"
              f" to {self.um(box.xMax()):.2f} {self.um(box.yMax()):.2f}")

    def ports(self, pattern):
        names = [bterm.getName() for bterm in self.block.getBTerms()
                 if re.fullmatch(pattern, bterm.getName()) and bterm.getSigType() not in ("POWER", "GROUND")]
        return sorted(names, key=bit_order)

    def place_pins(self, names, edge, start, step, layer_name="Metal4", depth=2.0, width=0.22):
        layer = self.tech.findLayer(layer_name)
        position = start
        for name in names:
            bterm = self.block.findBTerm(name)
            if bterm is None:
                sys.exit(f"error: no port {name}")
            for old in list(bterm.getBPins()):
                odb.dbBPin_destroy(old)
            track = TRACK_PITCH if edge in ("north", "south") else ROW_TRACK_PITCH
            centre = round(position / track) * track
            half = width / 2
            if edge == "north":
                top = self.um(self.die.yMax())
                box = (centre - half, top - depth, centre + half, top)
            elif edge == "south":
                bottom = self.um(self.die.yMin())
                box = (centre - half, bottom, centre + half, bottom + depth)
            elif edge == "west":
                left = self.um(self.die.xMin())
                box = (left, centre - half, left + depth, centre + half)
            else:
                right = self.um(self.die.xMax())
                box = (right - depth, centre - half, right, centre + half)
            bpin = odb.dbBPin_create(bterm)
            odb.dbBox_create(bpin, layer, *[self.dbu_of(value) for value in box])
            bpin.setPlacementStatus("FIRM")
            position += step
        return position


def pcu_chan(plan):
    core_x0 = plan.um(plan.core.xMin())
    core_y0 = plan.um(plan.core.yMin())
    core_x1 = plan.um(plan.core.xMax())
    core_y1 = plan.um(plan.core.yMax())

    # four strips on the west side, paired across two logic bands
    banks = plan.instances_of(SRAM_CHANNEL)
    if len(banks) != 4:
        sys.exit(f"error: expected 4 line-buffer SRAMs, found {len(banks)}")
    width = plan.um(banks[0].getMaster().getWidth())
    height = plan.um(banks[0].getMaster().getHeight())
    band = (core_y1 - core_y0 - 4 * height) / 2
    plan.place(banks[0], core_x0, core_y0, "MX")
    plan.place(banks[1], core_x0, core_y0 + height + band, "R0")
    plan.place(banks[2], core_x0, core_y0 + 2 * height + band, "MX")
    plan.place(banks[3], core_x0, core_y1 - height, "R0")

    # pixel port on the north edge above the logic column, all else in the south-east corner
    pixel = plan.ports(r"pix_.*")
    column_centre = (core_x0 + width + core_x1) / 2
    plan.place_pins(pixel, "north", column_centre - len(pixel) * PIN_PITCH / 2, PIN_PITCH)

    south = [name for name in plan.ports(r".*") if name not in pixel]
    order = ["flag_", "row_", "clk", "rst_n", "cfg_", "cut_", "scan_", "test_mode"]
    south.sort(key=lambda name: (next(i for i, prefix in enumerate(order + [""]) if name.startswith(prefix)), bit_order(name)))
    plan.place_pins(south, "south", core_x1 - 10.0, -PIN_PITCH)


def fenugreek_pcu(plan):
    core_x0 = plan.um(plan.core.xMin())
    core_y0 = plan.um(plan.core.yMin())
    core_x1 = plan.um(plan.core.xMax())
    core_y1 = plan.um(plan.core.yMax())
    halo = float(os.environ["FLOW_MACRO_HALO"])

    # Partitions under the north edge, interface sides facing the centre; the
    # pair spacing and the pairs' distance are whole multiples of the
    # partitions' TopMetal1 pitch, so that one top grid meets all their pins.
    # Above them lie the rows of their keep-out and one row more, which holds
    # a buffer for each pixel port and the repeaters of the pixel valid and
    # start-of-line nets on their way to the centre region.
    chans = [plan.block.findInst(f"u_chan{index}") for index in range(4)]
    if None in chans:
        sys.exit("error: u_chan0 to u_chan3 not found")
    width = plan.um(chans[0].getMaster().getWidth())
    height = plan.um(chans[0].getMaster().getHeight())
    pitch = float(os.environ["FLOW_STRAP_PITCH"])
    pair = 24 * pitch
    north_band = (math.ceil(halo / ROW_HEIGHT) + 1) * ROW_HEIGHT
    chan_y = core_y1 - north_band - height
    xs = [core_x0, core_x0 + pair, core_x1 - width - pair, core_x1 - width]
    for inst, x, orient in zip(chans, xs, ["R0", "R0", "MY", "MY"]):
        plan.place(inst, x, chan_y, orient)
    centre = (xs[1] + width, xs[2])
    south_band = chan_y

    # The centre region is narrower than two SRAMs side by side, so the four
    # stand in one column in pairs whose pin edges face each other across a
    # logic band: the merge tables next to the south band, where the flags
    # arrive, and the patch FIFO above them.
    fifo = plan.instances_of(SRAM_FIFO)
    merge = plan.instances_of(SRAM_MERGE)
    if len(fifo) != 2 or len(merge) != 2:
        sys.exit(f"error: expected 2 patch-FIFO and 2 merge-table SRAMs, found {len(fifo)} and {len(merge)}")
    middle = (centre[0] + centre[1]) / 2
    merge_band = 160.0
    fifo_band = 155.0
    y = south_band + halo
    for pair, band in ((merge, merge_band), (fifo, fifo_band)):
        pair_width = plan.um(pair[0].getMaster().getWidth())
        pair_height = plan.um(pair[0].getMaster().getHeight())
        x = snap(middle - pair_width / 2)
        plan.place(pair[0], x, y, "MX")
        plan.place(pair[1], x, y + pair_height + band, "R0")
        y += 2 * pair_height + band + 2 * halo
    if y - halo > core_y1:
        sys.exit(f"error: the SRAM column ends at {y - halo:.2f}, above the core's top edge {core_y1:.2f}")

    # pixel ports straight above the partitions' pixel pins
    for name in plan.ports(r"pix\d_.*"):
        channel, rest = re.match(r"pix(\d)_(.*)", name).groups()
        iterm = chans[int(channel)].findITerm(f"pix_{rest}")
        box = iterm.getBBox()
        plan.place_pins([name], "north", plan.um((box.xMin() + box.xMax()) / 2), 0)
    middle = (centre[0] + centre[1]) / 2
    plan.place_pins(["clk_pix", "rst_pix_n"], "north", middle - PIN_PITCH, 2 * PIN_PITCH)

    link = plan.ports(r"patch_.*")
    plan.place_pins(link, "south", middle - len(link) * PIN_PITCH / 2, PIN_PITCH)

    west = ["clk_ring", "rst_ring_n", "clk_test", "test_mode", "scan_en"] + plan.ports(r"scan_in.*") \
        + plan.ports(r"scan_out.*") + plan.ports(r"ring_in_.*")
    plan.place_pins(west, "west", core_y0 + halo, 4 * ROW_TRACK_PITCH, "Metal3")
    plan.place_pins(plan.ports(r"ring_out_.*"), "east", core_y0 + halo, 4 * ROW_TRACK_PITCH, "Metal3")


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["FLOW_OUT"] + "/2_1_floorplan_netlist.odb")
    plan = Floorplan(design)
    top = os.environ["FLOW_TOP"]
    if top == "pcu_chan":
        pcu_chan(plan)
    else:
        fenugreek_pcu(plan)

    # no rows under the macros or their keep-out
    halo = os.environ["FLOW_MACRO_HALO"]
    design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

    # row slivers between close macros hold no cells and would leave rails
    # that no TopMetal1 strap reaches
    for row in list(plan.block.getRows()):
        if plan.um(row.getBBox().dx()) < MIN_ROW_UM:
            odb.dbRow_destroy(row)
    design.writeDb(os.environ["FLOW_OUT"] + "/2_1_floorplan.odb")


if __name__ == "__main__":
    main()
