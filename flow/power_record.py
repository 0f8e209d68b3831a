#!/usr/bin/env python3
"""Power at the workload by group, by unit and by cell class, from a sign-off run."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from results import cell_class  # noqa: E402

GROUPS = ("clock", "sequential", "combinational", "macro")


def fail(message):
    sys.exit(f"error: {message}")


def read_groups(path):
    groups = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if line.startswith("GROUP "):
            words = line.split()
            if len(words) != 3:
                fail(f"{path}: cannot read '{line}'")
            # a register drives clock pins of nothing, but a clock gate is both
            groups.setdefault(words[2], words[1])
    if not groups:
        fail(f"{path} names no group")
    return groups


def unit_of(name):
    match = re.match(r"(u_[a-z_0-9]+)[.\[]", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a level's sign-off folder (with power/ and report.json)")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {run / 'report.json'}: {error}")
    figures = report.get("figures", {})
    names = ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{run / 'report.json'} has no {', '.join(missing)}")

    groups = read_groups(run / "power" / "clocks.log")
    by_unit = {}
    by_class = {}
    count = 0
    try:
        lines = (run / "power" / "instances.tsv").read_text().splitlines()
    except OSError as error:
        fail(f"cannot read instances: {error.strerror}")
    if not lines or lines[0].split("\t")[0] != "instance":
        fail("instances.tsv has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv: cannot read '{line}'")
        name, master = fields[0], fields[1]
        total = float(fields[5]) * 1e3
        group = groups.get(name)
        kind = cell_class(master, name, clock=group == "clock")
        if kind is None:
            fail(f"no cell class for {name} ({master})")
        unit = unit_of(name)
        if kind in ("scan", "flop", "sram", "latch") and unit:
            key = (unit, "registers" if kind != "sram" else "SRAMs")
            by_unit[key] = by_unit.get(key, 0.0) + total
        by_class[kind] = by_class.get(kind, 0.0) + total
        count += 1

    print(arguments.title or run.name)
    print(f"instances read {count}")
    print()
    print("group          mW")
    for name in names:
        label = name.replace("_power_mw", "").replace("power_mw", "total")
        print(f"{label:<14} {figures[name]:7.3f}")
    print()
    print("unit                   kind        mW")
    for (unit, kind), value in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:<22} {kind:<10} {value:7.3f}")
    print()
    print("cell class             mW")
    for kind, value in sorted(by_class.items(), key=lambda item: -item[1]):
        print(f"{kind:<22} {value:7.3f}")


if __name__ == "__main__":
    main()
