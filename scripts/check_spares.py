#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py   Spare cells of a layout against their list
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import Checks, read_lef  # noqa: E402
from layout_files import read_settings  # noqa: E402

STANDARD_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+\S.*)?)$")
PLACEMENT = re.compile(r"^(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)$")
OPTION = re.compile(r"^(SOURCE\s+\w+|WEIGHT\s+\d+|UNPLACED|REGION\s+\S+|PROPERTY\s.*|HALO\s.*|ROUTEHALO\s.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_list(path):
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5:
                raise Unreadable("%s line %d: expected group, cell, master, x and y" % (path, number))
            group, name, master, x, y = words
            if name in spares:
                raise Unreadable("%s line %d: %s listed twice" % (path, number, name))
            try:
                spares[name] = {"group": group, "master": master, "x": float(x), "y": float(y)}
            except ValueError:
                raise Unreadable("%s line %d: x and y must be numbers" % (path, number))
    if not spares:
        raise Unreadable("%s lists no spare cell" % path)
    return spares


# Used spares: each must be in the layout and off the list of those left
def read_used(path, spares, design):
    used = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 1:
                raise Unreadable("%s line %d: expected one cell name" % (path, number))
            if words[0] in spares:
                raise Unreadable("%s line %d: %s is used and still listed as a spare" % (path, number, words[0]))
            if words[0] not in design["components"]:
                raise Unreadable("%s line %d: no cell %s in the layout" % (path, number, words[0]))
            used.add(words[0])
    if not used:
        raise Unreadable("%s names no used cell" % path)
    return frozenset(used)


# Instances and nets that the routed database flags dont_touch
def read_flags(path):
    flags = {"instance": set(), "net": set()}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in flags:
                raise Unreadable("%s line %d: expected 'instance NAME' or 'net NAME'" % (path, number))
            flags[words[0]].add(words[1])
    if not flags["instance"]:
        raise Unreadable("%s flags no instance" % path)
    return flags


# Statements of a DEF section, each joined into one line, up to its END
def statements(handle, first_line):
    text = []
    for line in handle:
        stripped = line.strip()
        if not text and stripped.startswith("END "):
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)[:-1].strip()
            text = []
    raise Unreadable("the section that starts with '%s' has no END" % first_line.strip())


# Components, and the connections of every net that reaches a spare cell
def read_def(path, spare_names):
    design = {"units": None, "components": {}, "nets": {}, "pin_nets": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "COMPONENTS":
                if design["units"] is None:
                    raise Unreadable("COMPONENTS come before UNITS")
                count = 0
                for record in statements(handle, line):
                    match = COMPONENT.match(record)
                    if not match:
                        raise Unreadable("unparsed component: %s" % record[:80])
                    name, master, options = match.groups()
                    component = {"master": master, "status": "UNPLACED", "orient": None, "x": None, "y": None}
                    for option in re.split(r"\s+\+\s+", options)[1:]:
                        place = PLACEMENT.match(option.strip())
                        if place:
                            component.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)),
                                             orient=place.group(4))
                        elif not OPTION.match(option.strip()):
                            raise Unreadable("unparsed component: %s" % record[:80])
                    design["components"][name] = component
                    count += 1
                if count != int(words[1]):
                    raise Unreadable("COMPONENTS declares %s and holds %d" % (words[1], count))
            elif words[0] == "NETS":
                count = 0
                for record in statements(handle, line):
                    if not record.startswith("- "):
                        raise Unreadable("unparsed net: %s" % record[:80])
                    head = re.split(r"\s+\+\s+", record)[0]
                    name = head.split()[1]
                    connections = CONNECTION.findall(head)
                    count += 1
                    if not any(instance in spare_names for instance, _ in connections):
                        continue
                    design["nets"][name] = connections
                    for connection in connections:
                        design["pin_nets"][connection] = name
                if count != int(words[1]):
                    raise Unreadable("NETS declares %s and holds %d" % (words[1], count))
    if design["units"] is None or not design["components"]:
        raise Unreadable("%s has no UNITS or no COMPONENTS" % path)
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def check_places(checks, spares, design, masters):
    units = design["units"]
    missing = []
    retyped = []
    moved = []
    for name, spare in spares.items():
        component = design["components"].get(name)
        if component is None:
            missing.append(name)
        elif component["master"] != spare["master"]:
            retyped.append("%s is %s" % (name, component["master"]))
        elif component["status"] not in ("FIXED", "FIRM") or \
                (component["x"], component["y"]) != (round(spare["x"] * units), round(spare["y"] * units)):
            moved.append("%s %s at (%s, %s)" % (name, component["status"], component["x"], component["y"]))
    groups = sorted({spares[name]["group"] for name in missing})
    faults = []
    if missing:
        faults.append("%d missing, groups %s: %s" % (len(missing), " ".join(groups), " ".join(sorted(missing)[:4])))
    if retyped:
        faults.append("%d changed master: %s" % (len(retyped), "; ".join(retyped[:4])))
    if moved:
        faults.append("%d moved or not fixed: %s" % (len(moved), "; ".join(moved[:4])))
    checks.report("spares in place", not faults, "%d cells in %d groups, fixed at their listed places"
                  % (len(spares), len({spare["group"] for spare in spares.values()})) if not faults
                  else "; ".join(faults))


# A spare that a change has used leaves the list but may keep inputs that the
# change does not need on its group's tie; it is the only other load a tie
# net may have.
def check_ties(checks, spares, design, masters, used=frozenset()):
    untied = []
    wired = []
    inputs = 0
    for name, spare in sorted(spares.items()):
        component = design["components"].get(name)
        if component is None:
            continue
        if masters[component["master"]]["class"] in TIE_CLASSES:
            continue
        for pin, info in masters[component["master"]]["pins"].items():
            if info["use"] != "SIGNAL":
                continue
            net = design["pin_nets"].get((name, pin))
            connections = design["nets"].get(net, [])
            if info["direction"] == "INPUT":
                inputs += 1
                drivers = [instance for instance, _ in connections
                           if instance in design["components"] and instance in spares and
                           masters[design["components"][instance]["master"]]["class"] in TIE_CLASSES]
                others = [instance for instance, _ in connections if instance not in spares and instance not in used]
                if net is None or len(drivers) != 1 or others:
                    untied.append("%s/%s on %s" % (name, pin, net or "no net"))
            elif info["direction"] == "OUTPUT" and net is not None and len(connections) > 1:
                wired.append("%s/%s drives %s" % (name, pin, net))
    faults = []
    if untied:
        faults.append("%d inputs not on their group's tie: %s" % (len(untied), "; ".join(untied[:4])))
    if wired:
        faults.append("%d outputs wired: %s" % (len(wired), "; ".join(wired[:4])))
    checks.report("inputs tied", not faults and inputs > 0,
                  "%d inputs on tie cells of the list, every output open" % inputs if not faults and inputs
                  else "; ".join(faults) or "no spare inputs found")


def check_flags(checks, spares, design, masters, flags):
    cells = [name for name in sorted(spares) if name not in flags["instance"]]
    ties = sorted({design["pin_nets"][(name, pin)]
                   for name in spares if name in design["components"] and
                   masters[design["components"][name]["master"]]["class"] in TIE_CLASSES
                   for pin in masters[design["components"][name]["master"]]["pins"]
                   if (name, pin) in design["pin_nets"]})
    nets = [net for net in ties if net not in flags["net"]]
    faults = []
    if cells:
        faults.append("%d spare cells without it: %s" % (len(cells), " ".join(cells[:4])))
    if nets:
        faults.append("%d tie nets without it: %s" % (len(nets), " ".join(nets[:4])))
    checks.report("dont_touch", not faults and ties,
                  "%d spare cells and %d tie nets flagged in the database" % (len(spares), len(ties))
                  if not faults and ties else "; ".join(faults) or "no tie net found")


def centre(component, masters, units):
    x0, y0, x1, y1 = cell_box(component, masters, units)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


# The worst distance from a standard cell to the nearest spare of each logic
# master, for a change that needs that one kind of cell. It is a figure, not
# a limit: the limit holds for the group as a whole.
def report_reach_by_cell(spares, design, masters):
    units = design["units"]
    sites = {}
    for name, spare in spares.items():
        component = design["components"].get(name)
        if component is None or component["x"] is None or masters[spare["master"]]["class"] in TIE_CLASSES:
            continue
        sites.setdefault(spare["master"], set()).add(centre(component, masters, units))
    cells = [centre(component, masters, units) for name, component in design["components"].items()
             if name not in spares and component["x"] is not None and
             masters.get(component["master"], {}).get("class") in STANDARD_CLASSES]
    figures = []
    for master in sorted(sites):
        points = sorted(sites[master])
        worst = max(min(abs(x - sx) + abs(y - sy) for sx, sy in points) for x, y in cells)
        figures.append("%s %.2f" % (master.split("_")[0], worst))
    print("INFO %-18s %s um, nearest cell of each kind" % ("reach by cell", ", ".join(figures)))


def check_reach(checks, spares, design, masters, reach):
    units = design["units"]
    boxes = {}
    for name, spare in spares.items():
        component = design["components"].get(name)
        if component is None or component["x"] is None:
            continue
        x0, y0, x1, y1 = cell_box(component, masters, units)
        box = boxes.get(spare["group"], (x0, y0, x1, y1))
        boxes[spare["group"]] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]
    worst = 0.0
    worst_name = ""
    count = 0
    unknown = set()
    beyond = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        if master["class"] not in STANDARD_CLASSES or name in spares:
            continue
        if component["x"] is None:
            unknown.add(name)
            continue
        count += 1
        x0, y0, x1, y1 = cell_box(component, masters, units)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if distance > reach:
            beyond += 1
        if distance > worst:
            worst = distance
            worst_name = name
    if unknown:
        checks.report("reach", False, "no LEF size or place for %s" % " ".join(sorted(unknown)[:4]))
        return
    checks.report("reach", count > 0 and beyond == 0,
                  "%d standard cells, worst %.2f um (%s) from a group centre, limit %.2f um"
                  % (count, worst, worst_name, reach) if not beyond
                  else "%d of %d standard cells beyond %.2f um, worst %.2f um (%s)"
                  % (beyond, count, reach, worst, worst_name))


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout against their list")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--list", required=True, help="spare cell list of the layout")
    parser.add_argument("--settings", required=True, help="settings that give spare_cell_reach")
    parser.add_argument("--dont-touch", required=True, help="flagged instances and nets of the routed database")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--used", help="spare cells that a change has used, one name a line")
    args = parser.parse_args()

    checks = Checks(width=18)
    try:
        reach = read_settings(args.settings).get("spare_cell_reach")
        if not isinstance(reach, float):
            raise Unreadable("%s sets no spare_cell_reach" % args.settings)
        masters = read_lef(args.lef)
        spares = read_list(args.list)
        unknown = sorted({spare["master"] for spare in spares.values() if spare["master"] not in masters})
        if unknown:
            raise Unreadable("no LEF for %s" % " ".join(unknown))
        design = read_def(args.def_path, spares)
        flags = read_flags(args.dont_touch)
        used = read_used(args.used, spares, design) if args.used else frozenset()
    except (OSError, Unreadable, ValueError, IndexError) as fault:
        checks.report("inputs", False, str(fault))
        print("check_spares: FAIL")
        return 1

    check_places(checks, spares, design, masters)
    check_ties(checks, spares, design, masters, used)
    check_flags(checks, spares, design, masters, flags)
    check_reach(checks, spares, design, masters, reach)
    if not checks.failures:
        report_reach_by_cell(spares, design, masters)
    print("check_spares: %s" % ("PASS" if not checks.failures else "FAIL"))
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
