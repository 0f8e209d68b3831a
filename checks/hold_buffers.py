import argparse
import os
import re
import sys

import odb

LIMIT_PCT = 10.0
# repair_timing -hold names every buffer that it inserts holdN
HOLD = re.compile(r"hold\d+$")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
LEFT_OUT = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def finish(verdict, level, text):
    print(f"{verdict} hold-buffers {level}: {text}")
    sys.exit(0 if verdict == "PASS" else 1)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--log", action="append", default=[], help="a stage log of the level, once for each")
arguments = parser.parse_args()
level = arguments.level

if not os.path.isfile(arguments.odb):
    finish("FAIL", level, f"cannot run, no database {arguments.odb}")
if not arguments.log:
    finish("FAIL", level, "cannot run, no stage log given to confirm the hold buffer names")

reported = 0
for path in arguments.log:
    if not os.path.isfile(path):
        finish("FAIL", level, f"cannot run, no log {path}")
    reported += sum(int(count) for count in INSERTED.findall(open(path).read()))

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    finish("FAIL", level, f"cannot run, {arguments.odb} holds no block")
block = chip.getBlock()
if block.getName() != level:
    finish("FAIL", level, f"cannot run, {arguments.odb} holds {block.getName()}")

# cell area without fill, decap, taps and macros; antenna diodes count
cell_area = 0
hold_area = 0
holds = 0
masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in LEFT_OUT or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    area = master.getWidth() * master.getHeight()
    cell_area += area
    if HOLD.match(inst.getName()):
        holds += 1
        hold_area += area
        masters[master.getName()] = masters.get(master.getName(), 0) + 1

if cell_area == 0:
    finish("FAIL", level, f"cannot judge, {arguments.odb} has no standard cells")

# A hold repair that the log reports but the database does not show means
# the buffers are named otherwise, and the figure below would be wrong.
if reported and not holds:
    finish("FAIL", level, f"the logs report {reported} hold buffers inserted, the database has none named hold*")

dbu2 = block.getDbUnitsPerMicron() ** 2
share = 100.0 * hold_area / cell_area
kinds = ", ".join(f"{count} {name}" for name, count in sorted(masters.items(), key=lambda item: -item[1])) or "none"
text = (f"{holds} hold buffers, {hold_area / dbu2:,.0f} um2 of {cell_area / dbu2:,.0f} um2 cell area = {share:.2f}% "
        f"(limit {LIMIT_PCT:g}%), logs report {reported} inserted, cells {kinds}")
finish("PASS" if share < LIMIT_PCT else "FAIL", level, text)
