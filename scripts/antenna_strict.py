#!/usr/bin/env python3
"""Summary of the strict antenna deck's report (make antenna-strict).

The strict deck is the kit's antenna.drc with one change: a diffusion, a driver's or a diode's,
protects a gate only on the layers at and above the metal that joins it, where the kit's deck
counts it for the whole net. With that, no gate counts as protected for the Ant.b/Ant.e split,
and each Ant.b_LAYER marker is a gate whose cumulative metal ratio up to LAYER, from the metals
that no diffusion protects, reaches the limit of 200 in the technology LEF.

Each gate is listed once, with the lowest layer at which it is marked and its largest cumulative
ratio. A gate up to --stand (220) is listed as standing; a gate above it fails the check, as does
a marker of any other rule. A report that cannot be read, lacks one of the deck's rules, or has a
marker without its ratio, fails too.
"""
import argparse
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# the cumulative ratio that each Ant.b_LAYER marker is judged on, as the deck names it
RATIO_TAGS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                               "sum_m1_tm1", "sum_m1_tm2"]))
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the strict deck's report database (.lyrdb)")
    parser.add_argument("--limit", type=float, default=200.0, help="the deck's limit, for the listing")
    parser.add_argument("--stand", type=float, default=220.0, help="the largest ratio that may stand")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL report: cannot read {args.report}: {error}")
        return 1

    categories = {element.findtext("name") for element in root.iter("category")
                  if element.findtext("name")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        print(f"FAIL report: rules missing from the report: {' '.join(missing)}")
        return 1
    items = root.find("items")
    if items is None:
        print("FAIL report: no items section")
        return 1

    failures = []
    gates = {}
    others = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        if category not in RULES or polygon is None:
            failures.append(f"unparsed marker: category {category!r}, cell {cell}")
            continue
        points = [tuple(float(number) for number in point.split(","))
                  for point in polygon.split("(", 1)[1].rstrip(")").split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        where = f"{cell} ({x:.2f}, {y:.2f})"
        layer = category.split("_", 1)[1] if "_" in category else ""
        if not category.startswith("Ant.b_"):
            others.append(f"{category} at {where}")
            continue
        tag = f"[#{RATIO_TAGS[layer]}] float: "
        ratio = next((value[len(tag):] for value in values if value.startswith(tag)), None)
        try:
            ratio = float(ratio)
        except (TypeError, ValueError):
            failures.append(f"unparsed marker: {category} at {where} without {RATIO_TAGS[layer]}")
            continue
        first, largest = gates.get(where, (layer, ratio))
        if METALS.index(layer) < METALS.index(first):
            first = layer
        gates[where] = (first, max(largest, ratio))

    over = 0
    for where, (first, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        verdict = "FAIL" if ratio > args.stand else "stands"
        over += ratio > args.stand
        print(f"{verdict} gate at {where}: {ratio:.1f} from {first} on, against {args.limit:.0f}")
    for other in others:
        print(f"FAIL marker {other}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"antenna_strict: {len(gates)} gates over {args.limit:.0f}, {over} of them over {args.stand:.0f}; "
          f"{len(others)} markers of other rules")
    if over or others or failures:
        print("antenna_strict: FAIL")
        return 1
    print("antenna_strict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
