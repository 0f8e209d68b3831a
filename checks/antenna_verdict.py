#!/usr/bin/env python3
"""Verdict of the strict antenna deck on one GDS.

The deck is the kit's antenna deck with two changes, made at run time by
checks/antenna.mk: a driver's or diode's diffusion counts only on the
layers from which the metal already joins it, and no net is judged against
the with-diode limits. Every marker of the cumulative metal rules (Ant.b)
carries the cumulative ratio at its layer. Each gate shape (a cell has one
for each transistor gate) is listed once; a ratio up to 10% over the
deck's limit (220 against 200) stands and is listed, anything above it
fails. Any marker of another rule fails. A report that is missing, cannot
be parsed, lacks a rule's category or has a marker without its ratio fails.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

ALLOWANCE = 1.10
SHOWN = 40
# cumulative ratio tag of each metal rule
METAL_TAGS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
# rules that the deck must have reported on, markers or not
REQUIRED = ["Ant.a", "Ant.c", "Ant.g"] + [f"Ant.b_{layer}" for layer in METAL_TAGS] + \
    [f"Ant.d_{via}" for via in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")
LIMIT = re.compile(r"= ([0-9]+(?:\.[0-9]+)?)\.?$")


def centre(text):
    points = [tuple(float(c) for c in p.split(",")) for p in text.split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def judge(path, level):
    failures = []
    standing = []
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        return [f"{path} cannot be read: {error}"], [], 0
    limits = {}
    categories = root.find("categories")
    if categories is None:
        return [f"{path} has no categories"], [], 0
    for category in categories.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        match = LIMIT.search(description.strip())
        limits[name] = float(match.group(1)) if match else None
    for name in REQUIRED:
        if name not in limits:
            failures.append(f"rule {name} missing from {path}")
    items = root.find("items")
    if items is None:
        return failures + [f"{path} has no items section"], [], 0
    count = 0
    gates = {}
    for item in items.iter("item"):
        count += 1
        category = (item.findtext("category") or "").strip("'")
        values = {}
        where = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                where = centre(match.group(1))
        place = f"gate shape at ({where[0]:.2f}, {where[1]:.2f})" if where else "gate shape at an unread place"
        cell = item.findtext("cell") or "?"
        if category.startswith("Ant.b_"):
            layer = category[len("Ant.b_"):]
            tag = METAL_TAGS.get(layer)
            limit = limits.get(category)
            if tag is None or tag not in values or limit is None:
                failures.append(f"{category} marker without its ratio or limit, {place} in {cell}")
                continue
            # a gate shape is listed once, at the first layer where it breaks the
            # rule or, if it never does, the first where it stands
            ratio = values[tag]
            key = (place, cell)
            broken = ratio > limit * ALLOWANCE
            order = list(METAL_TAGS).index(layer)
            known = gates.get(key)
            if known is None or (broken, -order) > (known[0], -known[1]):
                gates[key] = (broken, order, f"{category} ratio {ratio:.1f} against {limit:.0f}, {place} in {cell}")
        else:
            failures.append(f"{category} marker, {place} in {cell}")
    for broken, order, line in sorted(gates.values(), key=lambda g: (g[1], g[2])):
        (failures if broken else standing).append(line)
    return failures, standing, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    failures, standing, count = judge(args.report, args.level)
    for line in standing:
        print(f"antenna {args.level} stands: {line}")
    for line in failures[:SHOWN]:
        print(f"FAIL antenna {args.level}: {line}")
    if len(failures) > SHOWN:
        print(f"FAIL antenna {args.level}: and {len(failures) - SHOWN} more markers in {args.report}")
    verdict = "FAIL" if failures else "PASS"
    print(f"summary antenna {args.level} markers {count} standing {len(standing)} failing {len(failures)} {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
