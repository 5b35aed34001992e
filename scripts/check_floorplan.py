#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py   Placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_files import env_list, read_settings  # noqa: E402

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.1
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIGNAL_TOP = "M7"
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
STREAM_INPUTS = re.compile(r"^(s_axis_t(data\[\d+\]|user|last|valid|ready))$")
STREAM_OUTPUTS = re.compile(r"^(m_axis_t(data\[\d+\]|user|last|valid|ready))$")
WEST_PORTS = re.compile(r"^(clk_core|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|frame_error)$")


# ----------------------------------------------------------------------------
# LEF and DEF readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}, "xs": []})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT" and macro["pins"][pin]["use"] == "SIGNAL":
                    macro["xs"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(),
              "routed_layers": set(), "die": None, "units": 1000.0}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = tuple(float(value) / scale for value in die.groups())

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for record in section("COMPONENTS").split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    for record in section("PINS").split(";\n"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": re.search(r"\+\s+NET\s+(\S+)", record).group(1) if "+ NET" in record else words[1],
        }
    for record in section("NETS").split(";\n"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        design["nets"][words[1]] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record):
            design["routed_layers"].add(layer)
    for layer in re.findall(r"(?:ROUTED|NEW|RECT)\s+(M\d|Pad)\b", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    for record in section("BLOCKAGES").split(";"):
        if "PLACEMENT" in record:
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                design["blockages"].append(tuple(float(value) / scale for value in rect))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checks:
    def __init__(self, width=22):
        self.width = width
        self.failures = 0

    def report(self, name, passed, detail):
        print("%s %-*s %s" % ("PASS" if passed else "FAIL", self.width, name, detail))
        if not passed:
            self.failures += 1


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and \
        outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def is_macro(master, masters):
    return masters.get(master, {}).get("class", "").startswith("BLOCK")


def pin_side(master, masters, orient):
    info = masters[master]
    width = info["size"][0]
    mean = sum(info["xs"]) / max(len(info["xs"]), 1)
    west = mean < width / 2
    if orient == "FN":
        west = not west
    return "west" if west else "east"


def check_utilization(checks, start, settings, masters):
    core_area = settings["core_width"] * settings["core_height"]
    used = 0.0
    missing = set()
    for component in start["components"].values():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            missing.add(component["master"])
            continue
        used += master["size"][0] * master["size"][1]
    if missing:
        checks.report("utilization", False, "no LEF size for %s" % sorted(missing)[:5])
        return
    target = settings["utilization"]
    share = used / core_area
    checks.report("utilization", abs(share - target) <= UTILIZATION_TOLERANCE,
                  "starting %.2f%% against %.0f%% +-%.0f" % (100 * share, 100 * target, 100 * UTILIZATION_TOLERANCE))


def check_outline(checks, placed, settings):
    aspect = settings["core_width"] / settings["core_height"]
    checks.report("aspect", abs(aspect - settings["aspect_ratio"]) <= ASPECT_TOLERANCE,
                  "core %.3f x %.3f um, %.2f:1" % (settings["core_width"], settings["core_height"], aspect))
    margin = settings["core_margin"]
    expected = (0.0, 0.0, settings["core_width"] + 2 * margin, settings["core_height"] + 2 * margin)
    die = placed["die"]
    checks.report("outline", die is not None and all(abs(a - b) < 1e-3 for a, b in zip(die, expected)),
                  "die %s against the settings' %s" % (die, expected))


def check_macros(checks, placed, settings, masters):
    macros = {name: component for name, component in placed["components"].items()
              if is_macro(component["master"], masters)}
    if len(macros) != 12:
        checks.report("macro count", False, "%d macros, expected 12" % len(macros))
    boxes = {name: box_of(component, masters) for name, component in macros.items() if component["x"] is not None}
    halo = settings["macro_halo"]
    margin = settings["core_margin"]
    core = (margin, margin, margin + settings["core_width"], margin + settings["core_height"])

    # Orientation and placement status
    bad = ["%s %s" % (name, ORIENT_NAMES.get(component["orient"], component["orient"]))
           for name, component in macros.items() if component["orient"] not in ("N", "FN")]
    unfixed = [name for name, component in macros.items() if component["status"] not in ("FIXED", "FIRM")]
    checks.report("macro orientation", not bad and not unfixed and len(boxes) == len(macros),
                  "R0 or MY, fixed" if not bad and not unfixed else "bad: %s %s" % (bad[:4], unfixed[:4]))

    # Keep-outs: a placement blockage over each halo, and no cell inside it
    names = sorted(boxes)
    clash = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
             if overlaps(boxes[first], boxes[second])]
    uncovered = []
    intruders = []
    for name, box in boxes.items():
        ring = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        if not any(covers(blockage, ring) for blockage in placed["blockages"]):
            uncovered.append(name)
        for other, component in placed["components"].items():
            if other in macros or component["x"] is None or component["master"] not in masters:
                continue
            if masters[component["master"]]["size"] is None:
                continue
            if overlaps(ring, box_of(component, masters)):
                intruders.append((other, name))
    checks.report("keep-outs", not uncovered and not intruders and not clash,
                  "%.2f um halo on %d macros" % (halo, len(boxes)) if not (uncovered or intruders or clash)
                  else "no blockage: %s, cells inside: %s, overlaps: %s" % (uncovered[:3], intruders[:3], clash[:3]))

    # Pin edges face a channel with a facing macro, never the core edge or the south
    faults = []
    for name, box in boxes.items():
        component = macros[name]
        if component["orient"] not in ("N", "FN"):
            faults.append("%s in %s, pins off track" % (name, ORIENT_NAMES.get(component["orient"])))
            continue
        side = pin_side(component["master"], masters, component["orient"])
        partners = [other for other, other_box in boxes.items()
                    if other != name and other_box[1] < box[3] and box[1] < other_box[3]
                    and (other_box[2] <= box[0] if side == "west" else other_box[0] >= box[2])]
        if not partners:
            faults.append("%s faces the core edge" % name)
            continue
        nearest = min(partners, key=lambda other: abs(boxes[other][0] - box[0]))
        facing = pin_side(macros[nearest]["master"], masters, macros[nearest]["orient"])
        gap = box[0] - boxes[nearest][2] if side == "west" else boxes[nearest][0] - box[2]
        if facing == side or gap < 2 * halo:
            faults.append("%s faces %s across %.2f um" % (name, nearest, gap))
    checks.report("macro pin edges", not faults,
                  "every pin edge faces a partner across a channel" if not faults else "; ".join(faults[:4]))


def check_pins(checks, placed, settings, pin_file):
    rows = []
    with open(pin_file) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                port, edge, layer, position = line.split()
                rows.append((port, edge, layer, float(position)))
    pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = {row[0] for row in rows}
    faults = []
    if set(pins) != listed:
        faults.append("ports not in the order file: %s, missing ports: %s"
                      % (sorted(set(pins) - listed)[:4], sorted(listed - set(pins))[:4]))
    die = placed["die"] or (0, 0, 0, 0)
    half = (die[0] + die[2]) / 2
    for port, edge, layer, _ in rows:
        pin = pins.get(port)
        if pin is None or pin["x"] is None:
            faults.append("%s not placed" % port)
            continue
        side = "south" if abs(pin["y"] - die[1]) < 0.5 else "west" if abs(pin["x"] - die[0]) < 0.5 else "other"
        if side != edge or pin["layer"] != layer:
            faults.append("%s on %s %s, expected %s %s" % (port, side, pin["layer"], edge, layer))
        if STREAM_INPUTS.match(port) and not (side == "south" and pin["x"] < half):
            faults.append("%s not under the west half" % port)
        if STREAM_OUTPUTS.match(port) and not (side == "south" and pin["x"] > half):
            faults.append("%s not under the east half" % port)
        if WEST_PORTS.match(port) and side != "west":
            faults.append("%s not on the west edge" % port)
    for edge, axis in (("south", "x"), ("west", "y")):
        expected = [row[0] for row in rows if row[1] == edge]
        found = sorted((port for port in expected if port in pins and pins[port][axis] is not None),
                       key=lambda port: pins[port][axis])
        if found != expected:
            first = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b), len(found))
            faults.append("%s order differs from the file at position %d" % (edge, first))
    checks.report("pins", not faults, "%d ports in file order" % len(rows) if not faults else "; ".join(faults[:5]))


def check_chains(checks, placed, settings, masters):
    count = int(settings["scan_chain_count"])
    flops = {name for name, component in placed["components"].items() if component["master"].startswith("SDFH")}
    pin_nets = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    readers = {}
    for net, connections in placed["nets"].items():
        readers[net] = [instance for instance, pin in connections if pin == "SI"]

    def port_net(port):
        for net, connections in placed["nets"].items():
            if ("PIN", port) in connections:
                return net
        return None

    # First stages of the reset synchronizer, behind at most three buffers or inverters
    reset = port_net("rst_n")
    first_stages = set()
    for flop in flops:
        net = pin_nets.get((flop, "D"))
        for _ in range(4):
            if net is None:
                break
            if net == reset:
                first_stages.add(flop)
                break
            drivers = [(instance, pin) for instance, pin in placed["nets"][net]
                       if instance != "PIN" and masters.get(placed["components"][instance]["master"], {})
                       .get("pins", {}).get(pin, {}).get("direction") == "OUTPUT"]
            if len(drivers) != 1:
                break
            inputs = [pin_nets.get((drivers[0][0], name)) for name, info in
                      masters[placed["components"][drivers[0][0]]["master"]]["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            net = inputs[0] if len(inputs) == 1 else None

    # Nets that a net reaches through repair buffers and inverters
    def behind_buffers(net):
        found = [net]
        for current in found:
            if len(found) > 16:
                break
            for instance, pin in placed["nets"].get(current, []):
                if instance == "PIN" or instance not in placed["components"]:
                    continue
                pins = masters.get(placed["components"][instance]["master"], {}).get("pins", {})
                signal = {name: info["direction"] for name, info in pins.items() if info["use"] == "SIGNAL"}
                if pins.get(pin, {}).get("direction") != "INPUT" or len(signal) != 2:
                    continue
                output = [name for name, direction in signal.items() if direction == "OUTPUT"]
                if output and pin_nets.get((instance, output[0])) not in (None, *found):
                    found.append(pin_nets[(instance, output[0])])
        return found

    lengths = []
    faults = []
    seen = set()
    for chain in range(count):
        net = port_net("scan_in[%d]" % chain)
        end = "scan_out[%d]" % chain
        length = 0
        last = None
        while net is not None:
            reached = behind_buffers(net)
            if any(("PIN", end) in placed["nets"].get(each, []) for each in reached):
                break
            flop_readers = [instance for each in reached for instance in readers.get(each, []) if instance in flops]
            if len(flop_readers) != 1 or flop_readers[0] in seen:
                faults.append("chain %d breaks after %d flops" % (chain, length))
                net = None
                break
            last = flop_readers[0]
            seen.add(last)
            length += 1
            net = pin_nets.get((last, "QN"))
        if net is None:
            if not faults or not faults[-1].startswith("chain %d" % chain):
                faults.append("chain %d does not reach %s" % (chain, end))
            continue
        if last in first_stages:
            faults.append("chain %d ends on the synchronizer first stage %s" % (chain, last))
        lengths.append(length)
    if len(seen) != len(flops):
        faults.append("%d of %d scan flops on no chain" % (len(flops) - len(seen), len(flops)))
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("lengths %d to %d" % (min(lengths), max(lengths)))
    checks.report("scan chains", not faults and len(lengths) == count,
                  "%d chains of %d to %d flops" % (len(lengths), min(lengths), max(lengths))
                  if lengths and not faults else "; ".join(faults[:4]) or "no chains")


def check_layers(checks, placed, settings):
    top = LAYER_ORDER.index(SIGNAL_TOP)
    low, high = settings["signal_layers"].split("-")
    supply_low, supply_high = settings["supply_layers"].split("-")
    faults = []
    if LAYER_ORDER.index(high) > top or LAYER_ORDER.index(low) < 0:
        faults.append("signal layers %s in the settings" % settings["signal_layers"])
    for name, pin in placed["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > top:
            faults.append("pin %s on %s" % (name, pin["layer"]))
    above = sorted(layer for layer in placed["routed_layers"] if LAYER_ORDER.index(layer) > top)
    if above:
        faults.append("signal wires on %s" % above)
    missing = {supply_low, supply_high} - placed["special_layers"]
    if missing:
        faults.append("no supply mesh on %s" % sorted(missing))
    checks.report("routing layers", not faults,
                  "signals %s, supply mesh %s" % (settings["signal_layers"], settings["supply_layers"])
                  if not faults else "; ".join(faults[:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    settings.update(read_settings(args.outline))
    lefs = env_list("CELL_LEFS") + env_list("MACRO_LEFS")
    if not lefs:
        sys.exit("check_floorplan: CELL_LEFS and MACRO_LEFS must name the LEF files")
    masters = read_lef(lefs)
    start = read_def(args.start)
    placed = read_def(args.placed)

    checks = Checks()
    check_utilization(checks, start, settings, masters)
    check_outline(checks, placed, settings)
    check_macros(checks, placed, settings, masters)
    check_pins(checks, placed, settings, args.pins)
    check_chains(checks, placed, settings, masters)
    check_layers(checks, placed, settings)
    print("check_floorplan: %s" % ("FAIL, %d checks" % checks.failures if checks.failures else "PASS"))
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
