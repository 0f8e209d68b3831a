# Bad and good inputs for the strict antenna check: inverters of the kit's
# cells, each with its input joined by a Via1 to a Metal2 wire of the given
# length (0.2 um wide) and no diode. On the 0.2418 um2 gate of sg13g2_inv_1
# the wires of 363, 254 and 20 um give Metal2 ratios of about 300, 210 and
# 17 against the limit of 200.
#   klayout -zz -r checks/antenna_probe.py -rd kit_gds=GDS -rd lengths=363,254,20 -rd out=FILE
import pya

layout = pya.Layout()
layout.read(kit_gds)
top = layout.create_cell("antenna_probe")
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    raise RuntimeError(f"no sg13g2_inv_1 in {kit_gds}")
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
for index, length in enumerate(float(x) for x in lengths.split(",")):
    y = index * 20.0
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0.0, y)))
    # the via sits on the input pin's Metal1 (0.31 to 0.625, 1.52 to 1.85)
    top.shapes(via1).insert(pya.DBox(0.37, y + 1.59, 0.56, y + 1.78))
    top.shapes(metal2).insert(pya.DBox(0.31, y + 1.585, 0.31 + length, y + 1.785))
layout.write(out)
print(f"antenna_probe: {out} with wires of {lengths} um")
