#!/usr/bin/env python3
"""Judge one report of the strict antenna deck (make antenna-strict).

The strict deck is the kit's antenna deck with two changes, made at run time by
flow/antenna.mk: a gate counts as protected at a layer only where a diode is joined to it by
that layer or a lower one, and the 'with diode' bars are never used. It finds gates whose
driver is joined only through a higher metal, which the kit's deck and the sign-off command
pass.

The report fails when:
- the deck's log does not end with its last rule, or its exit status is not 0;
- the report is missing, unreadable, or lacks one of the deck's 31 rule categories;
- any item falls under a rule other than Ant.b (metal over gate): Ant.a, Ant.c, the via rules
  Ant.d and Ant.f, Ant.e and the diode rules Ant.g to Ant.i;
- a gate's cumulative metal ratio exceeds the standing bar, 220 by default. The kit's rule is
  200; gates between 200 and the standing bar are listed as marginal and do not fail.

Every gate shape over 200 is printed with its ratio, the cell in which the deck reports it,
its location in that cell and the layer where its ratio first crossed 200.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_TAGS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{r}_{m}" for m in METALS for r in "be"]
              + [f"Ant.{r}_{v}" for v in VIAS for r in "df"]
              + ["Ant.g", "Ant.h", "Ant.i"])
LAST_RULE = "Executing rule Ant.i"
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(name, message):
    print(f"FAIL strict_antenna_{name}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--rule", type=float, default=200.0)
    parser.add_argument("--standing", type=float, default=220.0)
    args = parser.parse_args()
    name = args.name

    try:
        log = open(args.log, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(name, f"no log: {error}")
    if LAST_RULE not in log:
        fail(name, f"the deck's log does not reach its last rule ({LAST_RULE})")
    status = re.findall(r"^rc=(\d+)$", log, re.M)
    if status != ["0"]:
        fail(name, f"the deck's exit status is {status or 'missing'}")

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(name, f"unreadable report: {error}")
    found = [c.findtext("name") for c in root.iter("category")]
    found = [c.strip("'") for c in found if c]
    missing = [c for c in CATEGORIES if c not in found]
    if missing:
        fail(name, f"report lacks the categories {', '.join(missing)}")

    gates = {}
    other = []
    items = 0
    for item in root.iter("item"):
        items += 1
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
                continue
            fail(name, f"unparsed value in item {items} ({category}): {text}")
        if polygon is None:
            fail(name, f"item {items} ({category}) has no polygon")
        if not category.startswith("Ant.b_"):
            other.append((category, cell, polygon))
            continue
        ratios = [values.get(tag) for tag in METAL_TAGS]
        if None in ratios[:METALS.index(category[len("Ant.b_"):]) + 1]:
            fail(name, f"item {items} ({category}) lacks a layer ratio: {values}")
        ratios = [r or 0.0 for r in ratios]
        total = sum(ratios)
        running = 0.0
        first = None
        for metal, ratio in zip(METALS, ratios):
            running += ratio
            if first is None and running >= args.rule:
                first = metal
        gates[(cell, polygon)] = (total, first)

    over = sorted(((total, first, cell, tuple(float(v) for v in polygon.split(";")[0].split(",")))
                   for (cell, polygon), (total, first) in gates.items()), reverse=True)
    standing = [g for g in over if g[0] > args.standing]
    print(f"strict antenna {name}: {items} items, {len(over)} gate shapes at or over {args.rule:g}, "
          f"{len(standing)} over {args.standing:g}, {len(other)} items of other rules")
    for total, first, cell, point in over:
        verdict = "over the standing bar" if total > args.standing else "marginal"
        print(f"  gate in cell {cell} at ({point[0]:.3f}, {point[1]:.3f}): cumulative metal ratio {total:.1f}, "
              f"200 crossed at {first}, {verdict}")
    for category, cell, polygon in other[:50]:
        print(f"  {category} in cell {cell} at ({polygon.split(';')[0]})")
    if standing or other:
        fail(name, f"{len(standing)} gate shapes over {args.standing:g}, {len(other)} items of other rules")
    print(f"PASS strict_antenna_{name}")


if __name__ == "__main__":
    main()
