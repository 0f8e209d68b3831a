import argparse
import os
import re
import struct
import sys
import zlib

import numpy
import odb
import klayout.db as kdb
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from results import cell_class  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--picture", nargs=2, action="append", required=True, metavar=("PNG", "WIDTH"))
args = parser.parse_args()

# the database reader crashes on a missing file
if not os.path.isfile(args.odb):
    raise SystemExit(f"no database {args.odb}")

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / dbu
die_height = die.dy() / dbu
row_height = max((row.getSite().getHeight() / dbu for row in block.getRows()), default=3.78)

# cell classes in drawing order. The mixed ones are blended by their area
# shares, and the others are painted over them at a least size in pixels.
classes = {
    "ties and diodes": dict(colour=0xc4c4c4, mixed=True),
    "logic": dict(colour=0x3f6fc0, mixed=True),
    "flip-flops": dict(colour=0x1f9e55, mixed=True),
    "hold delays": dict(colour=0x17a9b8, mixed=True),
    "repair buffers": dict(colour=0xf07c1e, mixed=False, gain=1.5, least=1.0),
    "clock buffers and inverters": dict(colour=0xd62728, mixed=False, gain=1.5, least=1.2),
    "port buffers": dict(colour=0x8e24aa, mixed=False, gain=3.0, least=2.5),
    "detours and band junctions": dict(colour=0x202020, mixed=False, gain=3.0, least=2.5),
}

# the classes of the cell count in the results document, merged for the picture
merged = {
    "scan": "flip-flops", "flop": "flip-flops", "latch": "flip-flops",
    "logic": "logic", "synth_buffer": "logic",
    "repair": "repair buffers", "hold": "hold delays", "clock": "clock buffers and inverters",
    "port": "port buffers", "detour": "detours and band junctions",
    "tie": "ties and diodes", "antenna": "ties and diodes",
}


def classify(inst):
    master = inst.getMaster()
    clock = any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
                for iterm in inst.getITerms())
    kind = cell_class(master.getName(), inst.getName(), master.getType(), clock)
    if kind in ("tap", "fill"):
        return None
    return merged.get(kind, "logic")


def microns(box):
    return ((box.xMin() - die.xMin()) / dbu, (box.yMin() - die.yMin()) / dbu,
            (box.xMax() - die.xMin()) / dbu, (box.yMax() - die.yMin()) / dbu)


boxes = {name: [] for name in classes}
macros = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    if inst.getMaster().isBlock():
        master = inst.getMaster().getName()
        kind = "partition" if cell_class(master, inst.getName()) == "partition" else "sram"
        macros.append((inst.getName().replace("\\", ""), master, kind, microns(inst.getBBox())))
        continue
    kind = classify(inst)
    if kind:
        boxes[kind].append(microns(inst.getBBox()))
print(", ".join(f"{len(found)} {name}" for name, found in boxes.items()) + f", {len(macros)} macros")

# signal pins only, as the supply pins lie on the straps
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        pins.extend(microns(box) for box in bpin.getBoxes())


def coverage(found, columns, rows, scale, least, inset, samples):
    # boxes are snapped to samples within a pixel and summed through a
    # difference grid
    if not found:
        return numpy.zeros((rows, columns))
    corners = numpy.array(found) / scale
    centre = (corners[:, :2] + corners[:, 2:]) / 2
    half = numpy.maximum((corners[:, 2:] - corners[:, :2]) / 2 - inset, least / 2)
    low = numpy.rint((centre - half) * samples).astype(int)
    high = numpy.maximum(numpy.rint((centre + half) * samples).astype(int), low + 1)
    limit = numpy.array([columns, rows]) * samples
    low = numpy.clip(low, 0, limit)
    high = numpy.clip(high, 0, limit)
    grid = numpy.zeros((rows * samples + 1, columns * samples + 1), numpy.int32)
    numpy.add.at(grid, (low[:, 1], low[:, 0]), 1)
    numpy.add.at(grid, (low[:, 1], high[:, 0]), -1)
    numpy.add.at(grid, (high[:, 1], low[:, 0]), -1)
    numpy.add.at(grid, (high[:, 1], high[:, 0]), 1)
    grid = grid.cumsum(0, dtype=numpy.int32).cumsum(1, dtype=numpy.int32)[:rows * samples, :columns * samples]
    return grid.reshape(rows, samples, columns, samples).mean(axis=(1, 3))


def smoothed(share):
    padded = numpy.pad(share, 1, mode="edge")
    share = (padded[:-2, 1:-1] + 2 * padded[1:-1, 1:-1] + padded[2:, 1:-1]) / 4
    padded = numpy.pad(share, ((0, 0), (1, 1)), mode="edge")
    return (padded[:, :-2] + 2 * padded[:, 1:-1] + padded[:, 2:]) / 4


def rgb(colour):
    return numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]) / 255.0


def png_data(pixels):
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 6, 0, 0, 0)
    lines = b"".join(b"\0" + line.tobytes() for line in pixels)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(lines, 6)) + chunk(b"IEND", b"")


def cell_image(scale):
    columns = int(round(die_width / scale))
    rows = int(round(die_height / scale))
    pixel = die_width / columns

    # where a cell is about one pixel, the mixed shares are spread over the
    # neighbours to read as density. Where a row is six pixels or more, the
    # cells are drawn a little apart.
    spread = pixel > row_height / 2
    inset = 0.5 if row_height / pixel >= 6 else 0.0
    samples = 4 if spread else 2

    total = numpy.zeros((rows, columns))
    mixture = numpy.zeros((rows, columns, 3))
    painted = []
    for name, style in classes.items():
        if style["mixed"]:
            share = coverage(boxes[name], columns, rows, pixel, 0.0, inset, samples)
            if spread:
                share = smoothed(share)
            total += share
            mixture += share[:, :, None] * rgb(style["colour"])
        else:
            share = coverage(boxes[name], columns, rows, pixel, style["least"], inset, samples)
            painted.append((numpy.clip(share * style["gain"], 0.0, 1.0)[:, :, None], rgb(style["colour"])))
    alpha = numpy.clip(total * 1.8, 0.0, 1.0)[:, :, None]
    image = 1.0 - alpha + alpha * mixture / numpy.maximum(total, 1e-9)[:, :, None]
    for alpha, colour in painted:
        image = image * (1.0 - alpha) + colour * alpha

    pixels = numpy.full((rows, columns, 4), 255, numpy.uint8)
    pixels[:, :, :3] = numpy.rint(image[::-1] * 255)
    placement = kdb.DCplxTrans(pixel, 0, False, die_width / 2, die_height / 2)
    return lay.Image(lay.PixelBuffer.from_png_data(png_data(pixels)), placement)


styles = {
    "die": (0x404040, 1, 1),
    "partition": (0xe4e8ee, 0, 1),
    "partition edge": (0x56687f, 1, 2),
    "sram": (0xd9c39a, 0, 1),
    "sram edge": (0x7a5b24, 1, 1),
    "pin": (0xb0001a, 0, 1),
    "scale": (0x202020, 0, 1),
    "label": (0x1a1a1a, 1, 0),
}
styles.update({name: (style["colour"], 0, 1) for name, style in classes.items()})
legend_names = {"sram": "SRAM"}
character = 8.0


def draw(png, width):
    margin = 0.02 * die_width
    scale = (die_width + 2 * margin) / width

    # legend entries in lines no wider than the die
    kinds = [kind for kind in ("sram", "partition") if any(macro[2] == kind for macro in macros)]
    entries = [name for name in classes if boxes[name]] + kinds + ["pin"]
    lines = [[]]
    used = 0.0
    for name in entries:
        size = (36 + len(legend_names.get(name, name)) * character) * scale
        if lines[-1] and used + size > die_width:
            lines.append([])
            used = 0.0
        lines[-1].append((name, used))
        used += size

    # scale bar at the end of the last line, or on a line of its own
    length = max(step for step in (10, 20, 50, 100, 200, 500, 1000, 2000) if step <= die_width / 8)
    if used > die_width - length:
        lines.append([])
    legend = (len(lines) + 1) * 22 * scale
    frame = kdb.DBox(-margin, -margin - legend, die_width + margin, die_height + margin)
    height = int(round(frame.height() / scale))

    layout = kdb.Layout()
    layout.dbu = 0.001
    canvas = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(styles, start=1)}

    def label(text, x, y, centred):
        shape = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
        if centred:
            shape.halign = kdb.HAlign.HAlignCenter
        shape.valign = kdb.VAlign.VAlignCenter
        canvas.shapes(layers["label"]).insert(shape)

    canvas.shapes(layers["die"]).insert(kdb.DBox(0, 0, die_width, die_height).enlarged(scale / 2, scale / 2))

    # the bitmap font keeps its size, so a name too long for its macro is cut
    # to the last part of its path
    for name, master, kind, corners in macros:
        box = kdb.DBox(*corners)
        canvas.shapes(layers[kind]).insert(box)
        canvas.shapes(layers[kind + " edge"]).insert(box)
        text = re.sub(r"\.u_macro$", "", name)
        if kind == "partition":
            text = f"{text} ({master})"
        if len(text) * character * scale > 0.95 * box.width():
            text = text.split(".")[-1]
        label(text, box.center().x, box.center().y, True)

    # pins as ticks outside the die, so that the rows along its edge stay in view
    tick = 6 * scale
    for x0, y0, x1, y1 in pins:
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        edge = min((x, "west"), (die_width - x, "east"), (y, "south"), (die_height - y, "north"))[1]
        if edge in ("north", "south"):
            across = max(1.5 * scale, x1 - x0) / 2
            base = die_height + scale if edge == "north" else -scale - tick
            mark = kdb.DBox(x - across, base, x + across, base + tick)
        else:
            across = max(1.5 * scale, y1 - y0) / 2
            base = die_width + scale if edge == "east" else -scale - tick
            mark = kdb.DBox(base, y - across, base + tick, y + across)
        canvas.shapes(layers["pin"]).insert(mark)

    swatch = 12 * scale
    for number, line in enumerate(lines):
        y = -margin - (number + 1) * 22 * scale
        for name, x in line:
            canvas.shapes(layers[name]).insert(kdb.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
            label(legend_names.get(name, name), x + 1.5 * swatch, y, False)

    x = die_width - length
    y = -margin - len(lines) * 22 * scale
    canvas.shapes(layers["scale"]).insert(kdb.DBox(x, y - 2 * scale, x + length, y + 2 * scale))
    label(f"{length} um", x + length / 2, y - 11 * scale, True)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "0")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, (colour, hollow, line) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = hollow
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.insert_image(cell_image(scale))
    view.max_hier()
    view.zoom_box(frame)
    view.save_image(png, width, height)
    print(f"picture {png} {width} x {height}")


for png, width in args.picture:
    draw(png, int(width))
