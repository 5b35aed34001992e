#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py   Vt mix, hold buffers, outline, pins and ECO changes
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import (ASPECT_TOLERANCE, Checks, check_outline, check_pins,  # noqa: E402
                             check_utilization, read_def, read_lef)
from compare_layouts import compare_layouts, read_allowed  # noqa: E402
from gate_sim import Netlist  # noqa: E402
from layout_files import env_list, read_settings  # noqa: E402

STANDARD_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="layout DEF, routed for the pin check")
    parser.add_argument("--netlist", required=True, help="netlist written from the same layout")
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share of cells, percent")
    parser.add_argument("--hold-limit", type=float, help="largest hold buffer share of cell area, percent")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$", help="names that hold repair gives its buffers")
    parser.add_argument("--base", help="base layout DEF that an ECO layout is compared with")
    parser.add_argument("--moved-limit", type=float, help="largest share of base instances moved, percent")
    parser.add_argument("--clock-port", default="clk_core")
    parser.add_argument("--allowed", help="allowed-change list of a functional ECO, with --base")
    args = parser.parse_args()
    if args.base and args.moved_limit is None:
        parser.error("--base needs --moved-limit")

    settings = read_settings(args.settings)
    settings.update(read_settings(args.outline))
    lefs = env_list("CELL_LEFS") + env_list("MACRO_LEFS")
    if not lefs:
        sys.exit("check_targets: CELL_LEFS and MACRO_LEFS must name the LEF files")
    masters = read_lef(lefs)
    layout = read_def(args.layout)
    start = read_def(args.start)
    netlist = Netlist(args.netlist)
    checks = Checks()

    # ------------------------------------------------------------------------
    # Standard cells of the netlist, placed as the DEF has them
    # ------------------------------------------------------------------------

    placed = {name.replace("\\", ""): component for name, component in layout["components"].items()}
    cells = {}
    unknown = set()
    differing = []
    for name, instance in netlist.instances.items():
        master = masters.get(instance["master"])
        if master is None:
            unknown.add(instance["master"])
            continue
        if master["class"] not in STANDARD_CLASSES:
            continue
        component = placed.get(name)
        if component is None or component["master"] != instance["master"]:
            differing.append(name)
            continue
        width, height = master["size"]
        cells[name] = (instance["master"], width * height)
    logic_in_def = sum(1 for component in placed.values()
                       if masters.get(component["master"], {}).get("class") in STANDARD_CLASSES)
    agree = not unknown and not differing and logic_in_def == len(cells) and len(cells) > 0
    checks.report("netlist and DEF", agree,
                  "%d standard cells in both" % len(cells) if agree
                  else "masters without LEF %s, cells missing or different in the DEF %s, %d in the DEF against %d"
                  % (sorted(unknown)[:3], differing[:3], logic_in_def, len(cells)))
    if not cells:
        print("check_targets: FAIL, no standard cells")
        sys.exit(1)

    # ------------------------------------------------------------------------
    # Threshold voltage mix
    # ------------------------------------------------------------------------

    flavors = {"R": 0, "L": 0, "SL": 0}
    for master, _ in cells.values():
        match = re.search(r"_(R|L|SL)$", master)
        if match:
            flavors[match.group(1)] += 1
    slvt = 100.0 * flavors["SL"] / len(cells)
    checks.report("slvt share", slvt <= args.slvt_limit,
                  "%.1f%% of %d cells (RVT %d, LVT %d, SLVT %d), limit %.0f%%"
                  % (slvt, len(cells), flavors["R"], flavors["L"], flavors["SL"], args.slvt_limit))

    # ------------------------------------------------------------------------
    # Hold buffers
    # ------------------------------------------------------------------------

    pattern = re.compile(args.hold_pattern)
    cell_area = sum(area for _, area in cells.values())
    hold = [(name, master, area) for name, (master, area) in cells.items() if pattern.match(name)]
    not_buffers = [name for name, master, _ in hold if not master.startswith(("BUF", "HB"))]
    hold_area = sum(area for _, _, area in hold)
    share = 100.0 * hold_area / cell_area
    limit = "limit %.0f%%" % args.hold_limit if args.hold_limit is not None else "no limit at this revision"
    checks.report("hold buffer area", (args.hold_limit is None or share <= args.hold_limit) and not not_buffers,
                  "%.2f%% (%d cells, %.2f of %.2f um2), %s%s"
                  % (share, len(hold), hold_area, cell_area, limit,
                     ", not buffers: %s" % not_buffers[:3] if not_buffers else ""))

    # ------------------------------------------------------------------------
    # Outline from the start DEF, pins on the given layout
    # ------------------------------------------------------------------------

    check_utilization(checks, start, settings, masters)
    check_outline(checks, start, settings)
    die = start["die"]
    if die:
        margin = settings["core_margin"]
        width = die[2] - die[0] - 2 * margin
        height = die[3] - die[1] - 2 * margin
        checks.report("aspect of the start DEF", abs(width / height - settings["aspect_ratio"]) <= ASPECT_TOLERANCE,
                      "core %.2f x %.2f um, %.2f:1" % (width, height, width / height))
    else:
        checks.report("aspect of the start DEF", False, "no DIEAREA")
    check_pins(checks, layout, settings, args.pins)

    # ------------------------------------------------------------------------
    # ECO changes against the base layout
    # ------------------------------------------------------------------------

    if args.base:
        allowed = read_allowed(args.allowed) if args.allowed else None
        compare_layouts(checks, read_def(args.base), layout, args.base, args.layout, masters,
                        args.moved_limit, args.clock_port, allowed)

    print("check_targets: %s" % ("FAIL, %d checks" % checks.failures if checks.failures else "PASS"))
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
