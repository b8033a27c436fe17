#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
from pathlib import Path

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
CHANNEL_TOLERANCE_UM = 10.0
NORTH_GAP_MAX_UM = 25.0
COURTYARD_MIN_UM = 500.0
MOUTH_DEPTH_UM = 20.0
ALIGN_UM = 1.0
# a strip on the south edge may stand up to one global-route tile above it, so that its pin
# edge clears a tile edge
TILE_UM = 7.2
HALO_MIN_UM = 5.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 9
FABRIC_CHAIN = 8

MACROS = {
    "u_zt": ("RM_IHPSG13_1P_512x16_c2_bm_bist", "R0"),
    "u_cg0": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "R0"),
    "u_cg1": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "R0"),
    "u_gg": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "MX"),
    "u_wc": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "R0"),
    "u_bsr": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "MX"),
    "u_sa": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "MX"),
    "u_sb": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "R0"),
}
NORTH_ROW = ["u_zt", "u_cg0", "u_cg1"]
WEST_TOWER = ["u_gg", "u_wc", "u_bsr"]
EAST_TOWER = ["u_sa", "u_sb"]

EDGES = {
    "west": ["pix_in_*", "clk", "rst_n"],
    "east": ["pix_out_*"],
    "north": ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready",
              "hreadyout", "hresp", "hrdata*", "irq"],
    "south": ["bist_*", "scan_*", "test_mode"],
}

DUMP = r"""
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
proc driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}
proc inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
  return $found
}
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "none" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set drive [driver $net]
    if {$drive eq "NULL"} { return "none" }
    set cell [$drive getInst]
    if {[[$drive getMTerm] getName] eq "GCLK"} {
      set iterm [$cell findITerm CLK]
    } elseif {[llength [inputs $cell]] == 1} {
      set iterm [lindex [inputs $cell] 0]
    } else {
      return "logic"
    }
  }
  return "none"
}
proc source_of {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return NULL }
    set drive [driver $net]
    if {$drive eq "NULL"} { return NULL }
    set cell [$drive getInst]
    if {[llength [inputs $cell]] != 1 || [$cell findITerm SCD] ne "NULL"} { return $cell }
    set iterm [lindex [inputs $cell] 0]
  }
  return NULL
}
# next scan flop or port behind a net, through buffers and inverters only
proc next_stage {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found "port [$bterm getName]" } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found "flop [$inst getId]"
      } elseif {[$inst findITerm SCD] eq "NULL" && [llength [inputs $inst]] == 1 && ![[$inst getMaster] isBlock]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

proc dump {odb out} {
  read_db $odb
  set block [ord::get_db_block]
  set file [open $out w]
  puts $file "die [box [$block getDieArea]]"
  puts $file "core [box [$block getCoreArea]]"
  set cells 0.0
  set macros 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      puts $file "macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      set cells [expr {$cells + $area}]
    }
    if {[$inst findITerm SCD] ne "NULL" && ![$master isBlock]} { incr flops }
  }
  puts $file "area $cells $macros"
  puts $file "scan_flops $flops"
  foreach row [$block getRows] { puts $file "row [box [$row getBBox]]" }
  foreach blockage [$block getBlockages] {
    puts $file "blockage [$blockage isSoft] [box [$blockage getBBox]]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { puts $file "port [$bterm getName] none"; continue }
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        puts $file "port [$bterm getName] [[$shape getTechLayer] getName] [box $shape] [$pin getPlacementStatus]"
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne "NULL"} { dict set grid_layers [[$shape getTechLayer] getName] 1 }
      }
    }
  }
  if {[info exists grid_layers]} { puts $file "grid_layers [dict keys $grid_layers]" } else { puts $file "grid_layers" }
  foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} { continue }
    set net [$bterm getNet]
    set step 0
    set members {}
    set end "open"
    while {$net ne "NULL" && $step < 100000} {
      set next [next_stage $net]
      if {[llength $next] != 1} { set end "fork [llength $next]"; break }
      lassign [lindex $next 0] kind id
      if {$kind eq "port"} { set end $id; break }
      set inst [odb::dbInst_getInst $block $id]
      lappend members $inst
      set net [[$inst findITerm Q] getNet]
      incr step
    }
    set clocks [lsort -unique [lmap inst $members {clock_port $inst}]]
    set last_first_stage 0
    if {[llength $members]} {
      set last [lindex $members end]
      set source [source_of [$last findITerm D]]
      if {$source ne "NULL"} {
        if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
          set last_first_stage 1
        } elseif {[$source findITerm CLK] ne "NULL" && [clock_port $source] ne [clock_port $last]} {
          set last_first_stage 1
        }
      }
    }
    puts $file "chain [$bterm getName] {$end} [llength $members] {$clocks} $last_first_stage"
  }
  puts $file "end"
  close $file
}
"""


class Unreadable(Exception):
    pass


# files in the order make reads them: the design's settings, then the platform's
def make_setting(paths, name):
    value = None
    for path in paths:
        text = Path(path).read_text()
        for line in re.sub(r"\\\n", " ", text).splitlines():
            found = re.match(rf"\s*(?:export\s+)?{name}\s*(\?=|:=|=)\s*(.*?)\s*$", line)
            if found and not (found.group(1) == "?=" and value is not None):
                value = found.group(2)
    if value is None:
        raise Unreadable(f"{name} is set in none of {', '.join(map(str, paths))}")
    return value


def dump(odb):
    if not Path(odb).is_file():
        raise Unreadable(f"no database {odb}")
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "facts.txt"
        script = Path(scratch) / "dump.tcl"
        script.write_text(DUMP + f"\ndump {{{odb}}} {{{out}}}\n")
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                 capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unreadable(f"openroad on {odb}: {error}")
        if run.returncode != 0 or not out.is_file():
            raise Unreadable(f"openroad on {odb} failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        lines = out.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"dump of {odb} is incomplete")
    facts = {"macro": {}, "row": [], "blockage": [], "port": {}, "chain": {}, "grid_layers": []}
    for line in lines[:-1]:
        words = line.split()
        kind = words[0]
        if kind in ("die", "core"):
            facts[kind] = tuple(map(float, words[1:5]))
        elif kind == "area":
            facts["cells"], facts["macros"] = float(words[1]), float(words[2])
        elif kind == "scan_flops":
            facts["scan_flops"] = int(words[1])
        elif kind == "macro":
            facts["macro"][words[1]] = {"master": words[2], "orient": words[3], "status": words[4],
                                        "box": tuple(map(float, words[5:9]))}
        elif kind == "row":
            facts["row"].append(tuple(map(float, words[1:5])))
        elif kind == "blockage":
            facts["blockage"].append((words[1] == "1", tuple(map(float, words[2:6]))))
        elif kind == "port":
            shapes = facts["port"].setdefault(words[1], [])
            if words[2] != "none":
                shapes.append((words[2], tuple(map(float, words[3:7]))))
        elif kind == "grid_layers":
            facts["grid_layers"] = words[1:]
        elif kind == "chain":
            found = re.match(r"chain (\S+) \{(.*?)\} (\d+) \{(.*?)\} (\d)$", line)
            if not found:
                raise Unreadable(f"unparsed chain line: {line}")
            port, end, length, clocks, first_stage = found.groups()
            facts["chain"][port] = {"end": end, "length": int(length), "clocks": clocks.split(),
                                    "first_stage_end": first_stage == "1"}
        else:
            raise Unreadable(f"unparsed line: {line}")
    for key in ("die", "core", "cells", "scan_flops"):
        if key not in facts:
            raise Unreadable(f"dump of {odb} lacks {key}")
    return facts


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def near(a, b, tolerance=ALIGN_UM):
    return abs(a - b) <= tolerance


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def plan_macro(facts, plan_name):
    pattern = re.compile(rf"(^|[./\\]){re.escape(plan_name)}([./\\]|$)")
    found = [(name, macro) for name, macro in facts["macro"].items() if pattern.search(name)]
    return found


def check_floorplan(report, facts):
    x0, y0, x1, y1 = facts["core"]
    utilization = (facts["cells"] + facts["macros"]) / ((x1 - x0) * (y1 - y0))
    report.item("utilization at floorplan", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{utilization:.3f} of the core, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")


def separation(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def check_placed(report, facts, settings):
    die = facts["die"]
    x0, y0, x1, y1 = facts["core"]
    aspect = (x1 - x0) / (y1 - y0)
    report.item("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                f"core {x1 - x0:.1f} x {y1 - y0:.1f} um, {aspect:.3f}:1, long axis west to east")

    boxes = {}
    for plan_name, (master, orient) in MACROS.items():
        found = plan_macro(facts, plan_name)
        if len(found) != 1:
            report.item(f"macro {plan_name}", False, f"{len(found)} instances match")
            continue
        name, macro = found[0]
        boxes[plan_name] = macro["box"]
        report.item(f"macro {plan_name}", macro["master"] == master and macro["orient"] == orient
                    and macro["status"] in ("LOCKED", "FIRM"),
                    f"{name} {macro['master']} {macro['orient']} {macro['status']}, plan {master} {orient}")
    if len(facts["macro"]) != len(MACROS):
        report.item("macro count", False, f"{len(facts['macro'])} macros, plan {len(MACROS)}")
    if len(boxes) != len(MACROS):
        return

    # north row
    problems = []
    for name in NORTH_ROW:
        if not near(boxes[name][3], y1):
            problems.append(f"{name} top at {boxes[name][3]:.2f}, core top {y1:.2f}")
    bottoms = sorted({round(boxes[name][1], 2) for name in NORTH_ROW})
    if bottoms[-1] - bottoms[0] > ALIGN_UM:
        problems.append(f"bottoms at {bottoms}")
    for west, east in zip(NORTH_ROW, NORTH_ROW[1:]):
        if boxes[east][0] < boxes[west][2]:
            problems.append(f"{east} not east of {west}")
    if not near(boxes["u_cg1"][2], x1):
        problems.append(f"u_cg1 east edge at {boxes['u_cg1'][2]:.2f}, core east edge {x1:.2f}")
    report.item("north row on the north edge, east-aligned", not problems,
                "; ".join(problems) or f"bottom at {bottoms[0]:.2f}, from x {boxes['u_zt'][0]:.2f} "
                f"to {boxes['u_cg1'][2]:.2f}")
    gaps = [boxes[east][0] - boxes[west][2] for west, east in zip(NORTH_ROW, NORTH_ROW[1:])]
    report.item(f"north row gaps at most {NORTH_GAP_MAX_UM:g} um", all(0 <= gap <= NORTH_GAP_MAX_UM for gap in gaps),
                ", ".join(f"{west} to {east} {gap:.2f} um"
                          for west, east, gap in zip(NORTH_ROW, NORTH_ROW[1:], gaps)))

    # west tower
    gg, wc, bsr = (boxes[name] for name in WEST_TOWER)
    channel_west = wc[1] - gg[3]
    problems = [f"{name} west edge at {boxes[name][0]:.2f}, core west edge {x0:.2f}"
                for name in WEST_TOWER if not near(boxes[name][0], x0)]
    if not 0.0 <= gg[1] - y0 <= TILE_UM:
        problems.append(f"u_gg bottom at {gg[1]:.2f}, core bottom {y0:.2f}")
    if not near(channel_west, settings["channel_west"], CHANNEL_TOLERANCE_UM):
        problems.append(f"channel W {channel_west:.2f} um, plan {settings['channel_west']:g}")
    if bsr[1] < wc[3]:
        problems.append("u_bsr not above u_wc")
    report.item("west tower of u_gg, channel W, u_wc and u_bsr, west-aligned", not problems,
                "; ".join(problems) or f"channel W {channel_west:.2f} um, plan {settings['channel_west']:g} "
                f"+- {CHANNEL_TOLERANCE_UM:g}")

    # east tower
    sa, sb = (boxes[name] for name in EAST_TOWER)
    channel_east = sb[1] - sa[3]
    problems = [f"{name} east edge at {boxes[name][2]:.2f}, core east edge {x1:.2f}"
                for name in EAST_TOWER if not near(boxes[name][2], x1)]
    if not 0.0 <= sa[1] - y0 <= TILE_UM:
        problems.append(f"u_sa bottom at {sa[1]:.2f}, core bottom {y0:.2f}")
    if not near(channel_east, settings["channel_east"], CHANNEL_TOLERANCE_UM):
        problems.append(f"channel E {channel_east:.2f} um, plan {settings['channel_east']:g}")
    report.item("east tower of u_sa, channel E and u_sb, east-aligned", not problems,
                "; ".join(problems) or f"channel E {channel_east:.2f} um, plan {settings['channel_east']:g} "
                f"+- {CHANNEL_TOLERANCE_UM:g}")

    # courtyard and spacing
    court_x0 = max(boxes[name][2] for name in WEST_TOWER)
    court_x1 = min(boxes[name][0] for name in EAST_TOWER)
    report.item(f"courtyard at least {COURTYARD_MIN_UM:g} um wide", court_x1 - court_x0 >= COURTYARD_MIN_UM,
                f"{court_x1 - court_x0:.2f} um from x {court_x0:.2f} to {court_x1:.2f}")

    pairs = [(first, second, separation(boxes[first], boxes[second]))
             for index, first in enumerate(MACROS) for second in list(MACROS)[index + 1:]]
    close = [f"{first} and {second} {apart:.2f} um" for first, second, apart in pairs if apart < settings["gap"]]
    nearest = min(pairs, key=lambda pair: pair[2])
    report.item(f"macro spacing at least {settings['gap']:g} um", not close,
                ", ".join(close) or f"closest {nearest[0]} and {nearest[1]} {nearest[2]:.2f} um")

    inside = all(box[0] >= x0 - 0.01 and box[1] >= y0 - 0.01 and box[2] <= x1 + 0.01 and box[3] <= y1 + 0.01
                 for box in boxes.values())
    report.item("macros inside the core", inside, "all" if inside else f"boxes {boxes}")

    halo = settings["halo"]
    report.item("macro halo setting", halo >= HALO_MIN_UM, f"{halo} um, at least {HALO_MIN_UM}")
    intruding = [(name, row) for name, box in boxes.items() for row in facts["row"]
                 if overlaps(row, (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01))]
    report.item("no rows in macro halos", not intruding,
                f"{len(intruding)} rows inside a halo{', ' if intruding else ''}"
                f"{', '.join(sorted({name for name, row in intruding}))}")

    # channel mouths in the courtyard
    soft = [box for is_soft, box in facts["blockage"] if is_soft]
    west_end = max(gg[2], wc[2])
    east_end = min(sa[0], sb[0])
    mouths = {
        "channel W's east mouth": (west_end, gg[3], west_end + MOUTH_DEPTH_UM, wc[1]),
        "channel E's west mouth": (east_end - MOUTH_DEPTH_UM, sa[3], east_end, sb[1]),
    }
    for label, mouth in mouths.items():
        covering = [box for box in soft if overlaps(box, mouth)]
        report.item(f"soft blockage at {label}", bool(covering),
                    f"{len(covering)} of {len(soft)} soft blockages, mouth {tuple(round(v, 2) for v in mouth)}")

    # ports
    north_bottom = min(boxes[name][1] for name in NORTH_ROW)
    spans = {
        "west": (1, max(boxes[name][3] for name in WEST_TOWER), north_bottom,
                 "west ports between the west tower and the north row"),
        "east": (1, max(boxes[name][3] for name in EAST_TOWER), north_bottom,
                 "east ports between the east tower and the north row"),
        "north": (0, die[0], boxes["u_zt"][0], "north ports west of u_zt"),
        "south": (0, court_x0, court_x1, "south ports within the courtyard"),
    }
    wrong = []
    unplaced = []
    outside = {edge: [] for edge in EDGES}
    extent = {edge: [] for edge in EDGES}
    layers = set()
    for port, shapes in facts["port"].items():
        edges = [edge for edge, patterns in EDGES.items() if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
        if len(edges) != 1:
            wrong.append(f"{port} (no edge in the plan)")
            continue
        if not shapes:
            unplaced.append(port)
            continue
        edge = edges[0]
        axis, low, high, label = spans[edge]
        for layer, box in shapes:
            layers.add(layer)
            touching = {"west": near(box[0], die[0], 0.01), "east": near(box[2], die[2], 0.01),
                        "south": near(box[1], die[1], 0.01), "north": near(box[3], die[3], 0.01)}
            if not touching[edge]:
                wrong.append(f"{port} ({edge} planned, at {box})")
                break
            extent[edge] += [box[axis], box[axis + 2]]
            if box[axis] < low or box[axis + 2] > high:
                outside[edge].append(f"{port} at {box[axis]:.2f}")
                break
    report.item("every port placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    report.item("every port on its edge", not wrong, f"{len(facts['port'])} ports, wrong: {wrong[:5]}")
    for edge, (axis, low, high, label) in spans.items():
        placed = f"from {min(extent[edge]):.2f} to {max(extent[edge]):.2f}" if extent[edge] else "none placed"
        report.item(label, bool(extent[edge]) and not outside[edge],
                    f"{placed}, span {low:.2f} to {high:.2f}"
                    f"{', outside: ' + ', '.join(outside[edge][:5]) if outside[edge] else ''}")
    report.item("pins on signal layers", layers <= set(SIGNAL_LAYERS), f"{sorted(layers)}")

    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.item("routing layers", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], f"{low} to {high}")
    report.item("grid layers", "TopMetal2" not in facts["grid_layers"] and "TopMetal1" in facts["grid_layers"],
                f"{facts['grid_layers']}")

    # scan chains
    chains = facts["chain"]
    report.item("scan chain count", len(chains) == CHAINS, f"{len(chains)} scan_in ports, plan {CHAINS}")
    total = 0
    lengths = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        chain = chains.get(port)
        if chain is None:
            report.item(f"chain {index}", False, "no scan_in port")
            continue
        expected = "hclk" if index == FABRIC_CHAIN else "clk"
        total += chain["length"]
        if index != FABRIC_CHAIN:
            lengths.append(chain["length"])
        ok = (chain["end"] == f"scan_out[{index}]" and chain["length"] > 0 and chain["clocks"] == [expected]
              and not chain["first_stage_end"])
        report.item(f"chain {index}", ok, f"{chain['length']} flops to {chain['end']}, clocks {chain['clocks']}, "
                    f"plan {expected}{', ends on a synchronizer first stage' if chain['first_stage_end'] else ''}")
    report.item("every scan flop on a chain", total == facts["scan_flops"],
                f"{total} on chains, {facts['scan_flops']} scan flops")
    if lengths:
        report.item("clk chains balanced", max(lengths) - min(lengths) <= max(2, 0.1 * max(lengths)),
                    f"{min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, nargs="+", help="makefiles with the flow settings")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()
    report = Report()
    try:
        for path in args.config:
            if not Path(path).is_file():
                raise Unreadable(f"no settings file {path}")
        settings = {name: make_setting(args.config, name)
                    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
                                 "CCM_CHANNEL_W_UM", "CCM_CHANNEL_E_UM", "CCM_MACRO_GAP_UM")}
        settings["halo"] = min(float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
        settings["channel_west"] = float(settings["CCM_CHANNEL_W_UM"])
        settings["channel_east"] = float(settings["CCM_CHANNEL_E_UM"])
        settings["gap"] = float(settings["CCM_MACRO_GAP_UM"])
        check_floorplan(report, dump(args.floorplan))
        check_placed(report, dump(args.placed), settings)
    except (Unreadable, ValueError) as error:
        print(f"FAIL cannot check: {error}")
        print("check_floorplan: FAIL")
        return 2
    print(f"check_floorplan: {'PASS' if not report.failed else f'FAIL ({report.failed} items)'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
