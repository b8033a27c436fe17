#!/usr/bin/env python3
# bad cases of make handoff-readback-bad, each the good folder with one view broken;
# the line that each read-back must print is in readback_bad.txt
import argparse
import re
import shutil
import sys
from pathlib import Path

VIEWS = ["ccm.gds", "ccm.lef", "ccm.v", "ccm_pg.v", "ccm_func.sdc", "ccm_shift.sdc"] + [
    f"ccm_{corner}.{kind}" for corner in ("slow", "typ", "fast") for kind in ("lib", "spef")]


def case(out, good, name, broken):
    folder = out / name
    folder.mkdir(parents=True)
    for view in VIEWS:
        if view != broken:
            (folder / view).symlink_to(good / view)
    return folder / broken


def edit(text, old, new, what):
    if text.count(old) < 1:
        sys.exit(f"readback_bad: {what}: text not found")
    return text.replace(old, new, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--good", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    good, out = args.good, args.out
    for view in VIEWS:
        if not (good / view).is_file():
            sys.exit(f"readback_bad: missing {good / view}")
    out.mkdir(parents=True, exist_ok=True)

    # one TopMetal2 box in the top cell
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(good / "ccm.gds"))
    top = layout.top_cells()[0]
    top.shapes(layout.layer(134, 0)).insert(db.DBox(100, 100, 110, 110))
    layout.write(str(case(out, good, "gds", "ccm.gds")))
    print("gds: a 10 um box on TopMetal2")

    # pix_in_valid 10 um in from the west edge, and an obstruction on TopMetal2
    text = (good / "ccm.lef").read_text()
    found = re.search(r"(  PIN pix_in_valid\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)", text)
    if not found:
        sys.exit("readback_bad: no pin pix_in_valid in the abstract")
    x0, y0, x1, y1 = (float(value) for value in found.groups()[1:])
    text = text[:found.start(2)] + f"{x0 + 10:g} {y0:g} {x1 + 10:g} {y1:g}" + text[found.end(5):]
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    text = edit(text, "  OBS\n", f"  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", "abstract")
    case(out, good, "lef", "ccm.lef").write_text(text)
    print("lef: pix_in_valid moved 10 um east, TopMetal2 obstructed")

    # the fast model written with the slow libraries, as with both corners loaded
    text = (good / "ccm_slow.lib").read_text()
    case(out, good, "lib", "ccm_fast.lib").write_text(edit(text, "library (ccm_slow)", "library (ccm_fast)", "slow model"))
    print("lib: ccm_fast.lib holds the slow model")

    # an instance of a cell that the kit does not have
    text = (good / "ccm.v").read_text()
    case(out, good, "netlist", "ccm.v").write_text(edit(text, " sg13g2_nand2_1 ", " sg13g2_nand2_9 ", "netlist"))
    print("netlist: one sg13g2_nand2_1 made sg13g2_nand2_9")

    # a net that the netlist does not have
    text = (good / "ccm_slow.spef").read_text()
    found = re.search(r"^\*NAME_MAP\n\*(\d+) (\S+)$", text, re.M)
    if not found:
        sys.exit("readback_bad: no name map in the parasitics")
    text = text[:found.start(2)] + "ccm_no_such_net" + text[found.end(2):]
    case(out, good, "spef", "ccm_slow.spef").write_text(text)
    print(f"spef: net {found.group(2)} renamed ccm_no_such_net")

    # a misspelt port
    text = (good / "ccm_func.sdc").read_text()
    case(out, good, "sdc", "ccm_func.sdc").write_text(edit(text, "{pix_in_valid pix_in_sof", "{pix_in_vald pix_in_sof", "constraints"))
    print("sdc: pix_in_valid misspelt in the input delays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
