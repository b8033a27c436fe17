#!/usr/bin/env python3
"""Pairs of the block's SRAMs at a set of gaps, checked with the kit's DRC deck.

Each pair is built the way the floorplan meets two macros: back to back (an R0 strip under
an MX strip, pinless edges facing) or end to end (two R0 macros side by side). A marker
counts against the gap when it lies within the band between the two macros' facing edges,
widened by the deck's largest spacing, so markers inside a macro's own array are left out.
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SRAM_GDS = KIT / "libs.ref/sg13g2_sram/gds"
DECK = KIT / "libs.tech/klayout/tech/drc/run_drc.py"
BAND_UM = 5.0

PAIRS = {
    "back_to_back_64x64": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "stack"),
    "end_to_end_512x64": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "row"),
    "end_to_end_512x16_512x64": ("RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "row"),
}


def build_pair(first, second, arrangement, gap, out):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pair")
    cells = []
    for name in (first, second):
        before = set(c.cell_index() for c in layout.each_cell())
        layout.read(str(SRAM_GDS / f"{name}.gds"))
        found = layout.cell(name)
        if found is None:
            raise SystemExit(f"no cell {name} in {SRAM_GDS / (name + '.gds')}")
        cells.append(found)
    first_box = cells[0].dbbox()
    second_box = cells[1].dbbox()
    top.insert(kdb.DCellInstArray(cells[0].cell_index(), kdb.DTrans(-first_box.left, -first_box.bottom)))
    if arrangement == "stack":
        # MX about the x axis: the second macro's bottom edge becomes its top edge
        y = first_box.height() + gap + second_box.top
        top.insert(kdb.DCellInstArray(cells[1].cell_index(), kdb.DTrans(kdb.DTrans.M0, -second_box.left, y)))
        band = kdb.DBox(0, first_box.height() - BAND_UM, first_box.width(), first_box.height() + gap + BAND_UM)
    else:
        x = first_box.width() + gap - second_box.left
        top.insert(kdb.DCellInstArray(cells[1].cell_index(), kdb.DTrans(x, -second_box.bottom)))
        height = max(first_box.height(), second_box.height())
        band = kdb.DBox(first_box.width() - BAND_UM, 0, first_box.width() + gap + BAND_UM, height)
    layout.write(str(out))
    return band


def markers(report, band):
    tree = ElementTree.parse(report)
    counts = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'\"")
        values = " ".join(v.text or "" for v in item.iter("value"))
        numbers = []
        for token in values.replace("(", " ").replace(")", " ").replace(";", " ").replace(",", " ").split():
            try:
                numbers.append(float(token))
            except ValueError:
                pass
        if len(numbers) < 2:
            raise SystemExit(f"unparsed marker of {category} in {report}: {values}")
        xs, ys = numbers[0::2], numbers[1::2]
        box = kdb.DBox(min(xs), min(ys), max(xs), max(ys))
        if box.overlaps(band) or box.inside(band) or band.contains(box.center()):
            counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--gaps", default="0,0.5,1,2,4")
    parser.add_argument("--pairs", default=",".join(PAIRS))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for pair in args.pairs.split(","):
        first, second, arrangement = PAIRS[pair]
        for gap in (float(g) for g in args.gaps.split(",")):
            label = f"{pair}_{gap:g}"
            gds = out / f"{label}.gds"
            band = build_pair(first, second, arrangement, gap, gds)
            run_dir = out / label
            run_dir.mkdir(exist_ok=True)
            run = subprocess.run([sys.executable, str(DECK), f"--path={gds}", "--topcell=pair", f"--run_dir={run_dir}",
                                  f"--mp={args.threads}", "--run_mode=flat", "--no_density", "--disable_extra_rules"],
                                 capture_output=True, text=True)
            reports = sorted(run_dir.glob("*_full.lyrdb"))
            if "Total DRC Run time" not in run.stdout + run.stderr or not reports:
                print(run.stdout[-3000:], run.stderr[-3000:])
                raise SystemExit(f"the deck did not finish on {gds}")
            counts = {}
            for report in reports:
                for category, count in markers(report, band).items():
                    counts[category] = counts.get(category, 0) + count
            total = sum(counts.values())
            detail = ", ".join(f"{k} {v}" for k, v in sorted(counts.items())) or "none"
            rows.append((pair, gap, total, detail))
            print(f"{pair:28s} gap {gap:5g} um: {total:5d} markers between the macros ({detail})", flush=True)
    with open(out / "summary.txt", "w") as summary:
        for pair, gap, total, detail in rows:
            summary.write(f"{pair} {gap:g} {total} {detail}\n")


if __name__ == "__main__":
    main()
