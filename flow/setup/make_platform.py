#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

KIT = "ihp-sg13g2"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# signals end at Metal5, below the kit tool configuration's TopMetal2: TopMetal1 carries the
# block's grid and its supply pins, and TopMetal2 over the block belongs to the chip
ROUTING_RANGE = ("Metal2", "Metal5")
SUPPLY_LAYERS = ["TopMetal1", "TopMetal2"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CORNER_VIEWS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
STDCELL_VIEWS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# barred beyond the platform's list: the set-reset scan flop (no flop needs both; the kit's
# tool lists bar it too) and the diode, which only antenna repair places by name. The kit's
# tristate cells are barred as well, because the block has no bus with several drivers.
EXTRA_DONT_USE = ["sg13g2_sdfbbp_1", "sg13g2_antennanp"]

# Hold repair is meant to use the delay cells and the two smallest buffers only. No flow step
# reads HOLD_CELLS: repair_timing takes any buffer that is not barred, so the list records
# the intent and is checked against the kit, nothing more.
HOLD_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_buf_2"]

# Global routing capacity kept back on each layer, more than the platform's 0.05 on every layer,
# so that congestion shows at global routing and not first in the detailed router. Metal2 loses
# most, to the cells' pin access and the vias down to Metal1. Metal3 keeps 0.3: at 0.5 the channel
# mouths between SRAM strips, which only Metal3 and Metal5 cross, offered fewer tracks than the
# nets that must pass them, and the global router sent the rest over the strips.
LAYER_ADJUSTMENT = {"Metal2": 0.65, "Metal3": 0.3, "Metal4": 0.15, "Metal5": 0.15}

# Wire capacitance by corner, against the extraction rules' nominal. Sign-off extracts once
# with the same rules and times the slow corner with max RC and the fast one with min RC
# ('signoff help timing'): its parasitics files hold the one extraction with *C_UNIT 1.12 PF
# at slow and 0.88 PF at fast, resistance as extracted. Until run 22 the flow estimated and
# extracted at nominal for both corners, and its last figures read 0.5 ns better than
# sign-off's at slow (setup -0.40 against -0.91 ns), with no slew or capacitance miss where
# sign-off found 9 and 18. The estimates take these scales at each corner, and every routed
# extraction that the flow times is read at each corner with them (ccm_read_spef).
CAP_SCALE = {"slow": 1.12, "fast": 0.88}


class KitError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise KitError(f"missing kit file {path}")
    return path


def make_values(text, name):
    """Words assigned to NAME in a makefile, across continuation lines."""
    words = []
    joined = re.sub(r"\\\n", " ", text)
    for line in joined.splitlines():
        found = re.match(rf"\s*(?:export\s+)?{name}\s*(?:\?=|\+=|:=|=)(.*)$", line)
        if found:
            words += found.group(1).split()
    return words


def tcl_value(text, name):
    found = re.search(rf'set\s+::env\({name}\)\s+"?([^"\n]*)"?', text)
    if not found:
        raise KitError(f"{name} not set in the kit's tool configuration")
    return found.group(1).split()


def liberty_cells(path):
    return set(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', need(path).read_text(), re.M))


def lef_macros(path):
    macros = {}
    name = None
    for line in need(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            name = words[1]
            macros[name] = ""
        elif name and words[:1] == ["CLASS"]:
            macros[name] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[:2] == ["END", name]:
            name = None
    return macros


def lef_layers(path):
    """Routing and cut layers of the technology LEF with their properties."""
    layers = {}
    current = None
    for line in need(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0].upper() in ("VIA", "VIARULE", "SITE", "MACRO"):
            break
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = words[1]
            layers[current] = {}
        elif current and words[0] == "END" and words[1:2] == [current]:
            current = None
        elif current and words[0] in ("TYPE", "DIRECTION", "PITCH", "WIDTH") and len(words) == 2:
            layers[current][words[0]] = words[1]
        elif current and words[0] == "RESISTANCE":
            layers[current]["RESISTANCE"] = words[-1]
        elif current and words[0] == "CAPACITANCE" and words[1] == "CPERSQDIST":
            layers[current]["CPERSQDIST"] = words[2]
        elif current and words[0] == "EDGECAPACITANCE":
            layers[current]["EDGECAPACITANCE"] = words[1]
    return layers


def rcx_resistance(path):
    """Resistance per micron at minimum width for each metal of the extraction rules."""
    text = need(path).read_text()
    found = {}
    for number, table in re.findall(r"^Metal (\d+) RESOVER 0\nDIST count \d+ width \S+\n([^\n]+)", text, re.M):
        found[int(number)] = float(table.split()[-1])
    return found


def stock_layer_rc(path):
    found = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", need(path).read_text()):
        found[layer] = (float(resistance), float(capacitance))
    return found


# unit R (ohm/um) and C (fF/um) by layer, fitted to extraction of a routed block
def extracted_layer_rc(path):
    found = {}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise KitError(f"{path}: cannot read '{line}'")
        found[words[0]] = (float(words[1]) / 1000.0, float(words[2]) / 1000.0)
    return found


def tracks(path):
    found = {}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4:
            found.setdefault(words[0], {})[words[1]] = (float(words[2]), float(words[3]))
    return found


def liberty_max_capacitance(path):
    """Smallest max_capacitance of a Liberty file, in its own unit (pF here)."""
    values = re.findall(r'max_capacitance\s*:\s*"?([0-9.eE+-]+)"?', need(path).read_text())
    return min((float(value) for value in values), default=None)


def macro_views(name, sram, stock):
    """LEF, GDS and Liberty of one SRAM, from the PDK where it has them, else from the flow's platform.
    The platform's Liberty copies give output pins a max_capacitance of 6.4e-14 pF, which stops
    the resizer (RSZ-0169), so a view whose limit is under 1 fF is refused."""
    for root in (sram, stock):
        lef = root / "lef" / f"{name}.lef"
        if lef.is_file():
            views = {"lef": lef, "gds": need(root / "gds" / f"{name}.gds")}
            for corner, suffix in CORNER_VIEWS.items():
                views[corner] = need(root / "lib" / f"{name}_{suffix}.lib")
                limit = liberty_max_capacitance(views[corner])
                if limit is not None and limit < 0.001:
                    raise KitError(f"{views[corner]} limits output load to {limit} pF")
            return views
    raise KitError(f"no LEF for {name} in {sram} or {stock}")


def write(path, text):
    path.write_text(text)
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--rc-table", type=Path, help="unit R and C fitted to extraction (make rc-table)")
    args = parser.parse_args()

    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT
    stock = flow_home / "platforms" / KIT
    tool = pdk / "libs.tech" / "librelane" / "sg13g2_stdcell"
    sram = pdk / "libs.ref" / "sg13g2_sram"

    stock_make = need(stock / "config.mk").read_text()
    tool_tcl = need(tool.parent / "config.tcl").read_text() + need(tool / "config.tcl").read_text()
    tech_lef = need(stock / "lef" / "sg13g2_tech.lef")
    cell_lef = need(stock / "lef" / "sg13g2_stdcell.lef")
    libs = {corner: need(stock / "lib" / f"sg13g2_stdcell_{view}.lib") for corner, view in STDCELL_VIEWS.items()}
    rules = need(stock / "rcx_patterns.rules")

    cells = lef_macros(cell_lef)
    for corner, lib in libs.items():
        missing = set(cells) - liberty_cells(lib)
        if missing:
            raise KitError(f"{lib.name} lacks {sorted(missing)}")

    def known(names, what):
        for cell in names:
            if cell not in cells:
                raise KitError(f"{what}: {cell} is not a cell of the kit")
        return names

    def expand(patterns):
        names = []
        for pattern in patterns:
            regex = re.compile("^" + pattern.replace("*", ".*") + "$")
            names += sorted(cell for cell in cells if regex.match(cell))
        return names

    # don't-use: the union of the kit's lists and ours, never fewer
    stock_dont_use = make_values(stock_make, "DONT_USE_CELLS")
    excluded = []
    for name in ("synth_exclude.cells", "pnr_exclude.cells"):
        excluded += need(tool / name).read_text().split()
    tristate = expand(tcl_value(tool_tcl, "TRISTATE_CELLS"))
    dont_use = known(sorted(set(stock_dont_use) | set(excluded) | set(tristate) | set(EXTRA_DONT_USE)), "don't-use")

    # fill: plain fill only, decap cells are inserted on their own
    stock_fill = make_values(stock_make, "FILL_CELLS")
    decap = known(expand(tcl_value(tool_tcl, "DECAP_CELLS")), "decap")
    fill = known([cell for cell in stock_fill if cell not in decap and cells[cell] == "CORE SPACER"], "fill")
    if not fill or set(fill) - set(stock_fill):
        raise KitError("fill list is not a subset of the platform's")

    tie_high = make_values(stock_make, "TIEHI_CELL_AND_PORT")
    tie_low = make_values(stock_make, "TIELO_CELL_AND_PORT")
    known(tie_high[:1] + tie_low[:1], "tie")
    if tool_tcl.find(" ".join(tie_high)) < 0 or tool_tcl.find(" ".join(tie_low)) < 0:
        raise KitError("tie cells differ between the kit's tool configurations")

    min_buffer = make_values(stock_make, "MIN_BUF_CELL_AND_PORTS")
    abc_driver = make_values(stock_make, "ABC_DRIVER_CELL")
    abc_load = make_values(stock_make, "ABC_LOAD_IN_FF")
    known(min_buffer[:1] + abc_driver, "synthesis buffer")
    if len(min_buffer) != 3 or len(abc_driver) != 1 or len(abc_load) != 1:
        raise KitError("synthesis buffer settings missing from the platform")

    clock_root = known(tcl_value(tool_tcl, "CTS_ROOT_BUFFER"), "clock root")
    clock_buffers = known(tcl_value(tool_tcl, "CTS_CLK_BUFFERS"), "clock buffer")
    hold = known(HOLD_CELLS, "hold fix")
    for cell in clock_root + clock_buffers + hold + fill + decap:
        if cell in dont_use:
            raise KitError(f"{cell} is both listed for use and barred")

    if tcl_value(tool_tcl, "FP_TAPCELL_DIST") != ["0"]:
        raise KitError("the kit now asks for tap cells")

    track_table = tracks(tool / "tracks.info")
    layers = lef_layers(tech_lef)
    for layer in SIGNAL_LAYERS + SUPPLY_LAYERS:
        if layer not in track_table or set(track_table[layer]) != {"X", "Y"}:
            raise KitError(f"no tracks for {layer}")
        if layer not in layers:
            raise KitError(f"{layer} is not a layer of the technology LEF")

    resistance = rcx_resistance(rules)
    correlated = stock_layer_rc(stock / "setRC.tcl")
    extracted = extracted_layer_rc(args.rc_table) if args.rc_table else {}
    order = SIGNAL_LAYERS + SUPPLY_LAYERS
    if sorted(resistance) != list(range(1, len(order) + 1)):
        raise KitError("extraction rules do not list one resistance for each metal")

    macros = {name: macro_views(name, sram, stock) for name in args.macro}

    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    rc = ["# per-layer wire resistance (kohm/um) is the extraction rules' own at minimum width",
          f"# ({rules.name} of the flow's platform), so that estimates and extraction share it.",
          "# capacitance (pF/um) of Metal2 to Metal5 is the platform's correlation in setRC.tcl,",
          "# and Metal1, which that table leaves at a placeholder, takes the technology LEF's",
          "# CPERSQDIST times width plus both edges. Via resistance (kohm a cut) is the technology LEF's,",
          "# ten times the platform's table on Via1 to Via4 (20 ohm against 2 ohm a cut)."]
    if extracted:
        rc += [f"# Layers {', '.join(extracted)} take unit R and C from {args.rc_table.name}, fitted to the",
               "# extraction of this block's routed layout (make rc-table), in place of the above."]
    unit_rc = []
    for index, layer in enumerate(order, start=1):
        if layer in extracted:
            unit_rc.append((layer, extracted[layer][0], extracted[layer][1]))
            continue
        if layer in correlated and layer != "Metal1":
            capacitance = correlated[layer][1]
        else:
            props = layers[layer]
            capacitance = float(props["CPERSQDIST"]) * float(props["WIDTH"]) + 2 * float(props["EDGECAPACITANCE"])
        unit_rc.append((layer, resistance[index], capacitance))
    for via in VIA_LAYERS:
        if "RESISTANCE" not in layers.get(via, {}):
            raise KitError(f"{via} has no resistance in the technology LEF")
        rc.append(f"set_layer_rc -via {via} -resistance {float(layers[via]['RESISTANCE']) / 1000:.6g}")
    scales = " ".join(f"{corner} {scale}" for corner, scale in CAP_SCALE.items())
    rc += ["",
           "# Wire capacitance at each corner is the nominal above times the corner's scale, as",
           "# sign-off times it: max RC at slow, min RC at fast, resistance unscaled. A corner that",
           "# is not listed takes the nominal.",
           f"set ::ccm_cap_scale {{{scales}}}",
           "proc ccm_cap_scale {corner} {",
           "  if {[dict exists $::ccm_cap_scale $corner]} {",
           "    return [dict get $::ccm_cap_scale $corner]",
           "  }",
           "  return 1.0",
           "}",
           "foreach ccm_corner [sta::scenes] {",
           "  set ccm_scale [ccm_cap_scale $ccm_corner]"]
    for layer, res, cap in unit_rc:
        rc.append(f"  set_layer_rc -corner $ccm_corner -layer {layer} -resistance {res:.6g} "
                  f"-capacitance [expr {{{cap:.6g} * $ccm_scale}}]")
    rc += ["  # wires before routing: the signal layers' average, clocks on the upper pair",
           f"  set_wire_rc -corner $ccm_corner -signal -layers {{{' '.join(SIGNAL_LAYERS[1:])}}}",
           "  set_wire_rc -corner $ccm_corner -clock -layers {Metal4 Metal5}",
           "}",
           "",
           "# An extracted SPEF read at each corner, its capacitance unit scaled for the corner, as",
           "# sign-off reads its own. A scaled copy is written beside the file for each such corner.",
           "proc ccm_read_spef {spef {corners {}}} {",
           "  if {![llength $corners]} {",
           "    set corners [sta::scenes]",
           "  }",
           "  foreach corner $corners {",
           "    set scale [ccm_cap_scale $corner]",
           "    if {$scale == 1.0} {",
           "      read_spef -corner $corner $spef",
           "      continue",
           "    }",
           "    set input [open $spef]",
           "    set copy [file rootname $spef].$corner.spef",
           "    set output [open $copy w]",
           "    set found 0",
           "    while {[gets $input line] >= 0} {",
           "      if {[regexp {^\\*C_UNIT\\s+(\\S+)\\s+(\\S+)\\s*$} $line -> value unit]} {",
           "        puts $output \"*C_UNIT [expr {$value * $scale}] $unit\"",
           "        set found 1",
           "        break",
           "      }",
           "      puts $output $line",
           "    }",
           "    fcopy $input $output",
           "    close $input",
           "    close $output",
           "    if {!$found} {",
           "      error \"ccm_read_spef: no *C_UNIT line in $spef\"",
           "    }",
           "    read_spef -corner $corner $copy",
           "  }",
           "}",
           ""]
    write(out / "setRC.tcl", "\n".join(rc))

    lines = [f"# pitches from the kit's {tool.name}/tracks.info, which match the cells' pin grid",
             "# (the flow's stock tracks do not)"]
    for layer in SIGNAL_LAYERS + SUPPLY_LAYERS:
        (x_offset, x_pitch), (y_offset, y_pitch) = track_table[layer]["X"], track_table[layer]["Y"]
        lines.append(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} -y_offset {y_offset} -y_pitch {y_pitch}")
    write(out / "make_tracks.tcl", "\n".join(lines) + "\n")

    lines = ["# capacity held back per layer, so that congestion shows at global routing"]
    for layer, value in LAYER_ADJUSTMENT.items():
        lines.append(f"set_global_routing_layer_adjustment {layer} {value}")
    lines.append("")
    lines.append("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)")
    write(out / "fastroute.tcl", "\n".join(lines) + "\n")

    # metal fill ends at the block's supply layer, since TopMetal2 over the block is the chip's
    fill_rules = json.loads(need(stock / "fill.json").read_text())
    dropped = [layer for layer in fill_rules["layers"] if layer not in SIGNAL_LAYERS + SUPPLY_LAYERS[:1]]
    if dropped != SUPPLY_LAYERS[1:]:
        raise KitError(f"fill.json layers beyond the block: {dropped}, expected {SUPPLY_LAYERS[1:]}")
    for layer in dropped:
        del fill_rules["layers"][layer]
    write(out / "fill.json", json.dumps(fill_rules, indent=2) + "\n")

    write(out / "tapcell.tcl",
          "# IHP SG13G2 has no well taps or end caps: the cells tie their own wells.\n"
          "# only the rows under the macros and their halos are removed\n"
          "cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)\n")

    def listing(name, words, comment=None):
        text = f"# {comment}\n" if comment else ""
        return text + f"export {name} = " + " \\\n  ".join(words) + "\n"

    def views(corner):
        return [str(libs[corner])] + [str(view[corner]) for view in macros.values()]

    make = [
        f"# generated from {stock} and {pdk}",
        "export PROCESS = ihp-sg13g2",
        f"export STOCK_PLATFORM_DIR = {stock}",
        f"export TECH_LEF = {tech_lef}",
        f"export SC_LEF = {cell_lef}",
        "",
        listing("MACRO_LEFS", [str(view["lef"]) for view in macros.values()]),
        listing("MACRO_GDS", [str(view["gds"]) for view in macros.values()]),
        *[listing(f"MACRO_{corner.upper()}_LIBS", [str(view[corner]) for view in macros.values()]) for corner in CORNER_VIEWS],
        listing("SLOW_LIB_FILES", views("slow")),
        listing("FAST_LIB_FILES", views("fast")),
        listing("TYP_LIB_FILES", views("typ")),
        "export LIB_FILES ?= $(TYP_LIB_FILES)",
        f"export GDS_FILES = {stock / 'gds' / 'sg13g2_stdcell.gds'} $(MACRO_GDS)",
        "",
        listing("DONT_USE_CELLS", dont_use, "the platform's and the kit's lists, and tristates, diodes and the set-reset scan flop"),
        listing("FILL_CELLS", fill, "plain fill only: decap cells break M1.b when placed as fill"),
        listing("DECAP_CELLS", decap, "no step of the flow inserts decap cells"),
        "# no tap or end cap cells exist in the kit",
        "export TAP_CELL_NAME =",
        f"export TIEHI_CELL_AND_PORT = {' '.join(tie_high)}",
        f"export TIELO_CELL_AND_PORT = {' '.join(tie_low)}",
        f"export MIN_BUF_CELL_AND_PORTS = {' '.join(min_buffer)}",
        "# not read by the flow: the clock tree step passes CTS_BUF_LIST and no root buffer",
        f"export CTS_ROOT_BUF = {clock_root[0]}",
        listing("CTS_BUF_LIST", clock_buffers),
        listing("HOLD_CELLS", hold, "not read by the flow: hold repair takes any buffer that is not barred"),
        "",
        f"export LATCH_MAP_FILE = {stock / 'cells_latch.v'}",
        f"export CLKGATE_MAP_FILE = {stock / 'cells_clkgate.v'}",
        f"export ABC_DRIVER_CELL = {abc_driver[0]}",
        f"export ABC_LOAD_IN_FF = {abc_load[0]}",
        "export MATCH_CELL_FOOTPRINT = 1",
        "",
        "export PLACE_SITE = CoreSite",
        "export IO_PLACER_V ?= Metal2",
        "export IO_PLACER_H ?= Metal3",
        "export TAPCELL_TCL = $(PLATFORM_DIR)/tapcell.tcl",
        "export MACRO_ROWS_HALO_X ?= 0",
        "export MACRO_ROWS_HALO_Y ?= 0",
        "# Metal1 carries the cell pins and rails, so global routing starts on Metal2",
        f"export MIN_ROUTING_LAYER = {ROUTING_RANGE[0]}",
        f"export MAX_ROUTING_LAYER = {ROUTING_RANGE[1]}",
        "export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl",
        "",
        f"export KLAYOUT_TECH_FILE = {stock / 'sg13g2.lyt'}",
        "export FILL_CONFIG = $(PLATFORM_DIR)/fill.json",
        f"export RCX_RULES = {rules}",
        "export PWR_NETS_VOLTAGES ?= VDD 1.2",
        "export GND_NETS_VOLTAGES ?= VSS 0.0",
        "export IR_DROP_LAYER ?= Metal1",
        f"export KLAYOUT_DRC_FILE = {stock / 'drc' / 'sg13g2_minimal.lydrc'}",
        f"export CDL_FILE = {stock / 'cdl' / 'sg13g2_stdcell.cdl'}",
        'export REMOVE_CELLS_FOR_LEC ?= "sg13g2*"',
        "export GDS_ALLOW_EMPTY = " + make_values(stock_make, "GDS_ALLOW_EMPTY")[0],
        "",
    ]
    text = "\n".join(make)
    for name in ("DONT_USE_CELLS", "FILL_CELLS", "DECAP_CELLS", "CTS_BUF_LIST", "HOLD_CELLS"):
        words = make_values(text, name)
        if not words:
            raise KitError(f"{name} is empty")
        known(words, name)
    write(out / "config.mk", text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print(f"make_platform: {error}", file=sys.stderr)
        sys.exit(1)
