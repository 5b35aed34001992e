# ----------------------------------------------------------------------------
# compare_layouts.py   ECO layout changes against the base layout
# ----------------------------------------------------------------------------

import re

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
REPAIR_CELL = re.compile(r"^(BUF|INV|HB\d)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d|ICG)")
MASTER_NAME = re.compile(r"^(\w+?)x(p?\d\w*?)_ASAP7_75t_(R|L|SL)$")


# ----------------------------------------------------------------------------
# Masters and connections
# ----------------------------------------------------------------------------

def master_parts(master):
    match = MASTER_NAME.match(master)
    if not match:
        return master, "", None
    function, size, threshold = match.groups()

    # HB1 to HB4 are one buffer with four delays, so a change among them is a resize
    return re.sub(r"^HB\d$", "HB", function), size, threshold


def change_of(old, new):
    old_parts, new_parts = master_parts(old), master_parts(new)
    if old_parts[0] != new_parts[0]:
        return "retyped"
    return "resized" if old_parts[1] != new_parts[1] else "swapped"


def pin_nets(design):
    nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            nets.setdefault(instance, {})[pin] = net
    return nets


def clock_network(design, masters, nets, port):
    """Buffers, inverters and clock gates from the clock port down to the sinks."""
    start = [net for net, connections in design["nets"].items() if ("PIN", port) in connections]
    cells = set()
    found = set()
    while start:
        net = start.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in design["nets"].get(net, []):
            master = design["components"].get(instance, {}).get("master", "")
            pins = masters.get(master, {}).get("pins", {})
            if not TREE_CELL.match(master) or pins.get(pin, {}).get("direction") != "INPUT":
                continue
            if master.startswith("ICG") and pin != "CLK":
                continue
            cells.add(instance)
            start.extend(driven for output, driven in nets.get(instance, {}).items()
                         if pins.get(output, {}).get("direction") == "OUTPUT")
    return cells, found


def connection_classes(instance, nets, clock_nets):
    """Each pin's clock net by name, any other net as signal."""
    return {pin: net if net in clock_nets else "signal" for pin, net in nets.get(instance, {}).items()}


def read_allowed(path):
    """Allowed changes of a functional ECO: added and removed cells by name."""
    allowed = {"added": set(), "removed": set(), "reconnected": set()}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not fields[0] or fields[0].startswith("#"):
                continue
            if fields[0] not in allowed or len(fields) < 2:
                raise ValueError("%s: unread line: %s" % (path, line.strip()))
            allowed[fields[0]].add(fields[1] if fields[0] != "reconnected" else (fields[1], fields[2]))
    return allowed


def pin_records(path):
    records = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = len(words) > 1 and words[0] == "PINS"
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words and words[0] == "-":
                current = words[1]
                records[current] = []
            if current:
                records[current].extend(words)
    return {name: " ".join(words) for name, words in records.items()}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare_layouts(checks, base, eco, base_path, eco_path, masters, moved_limit, clock_port, allowed=None):
    def counted(design):
        return {name: component for name, component in design["components"].items()
                if masters.get(component["master"], {}).get("class") not in PHYSICAL_CLASSES}

    before, after = counted(base), counted(eco)
    unknown = sorted({component["master"] for component in list(before.values()) + list(after.values())
                      if component["master"] not in masters})

    # Instance changes
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kinds = {"resized": [], "swapped": [], "retyped": []}
    moved = []
    for name, old in before.items():
        new = after.get(name)
        if new is None:
            continue
        if new["master"] != old["master"]:
            kinds[change_of(old["master"], new["master"])].append(name)
        if (new["x"], new["y"], new["orient"]) != (old["x"], old["y"], old["orient"]):
            moved.append(name)
    checks.report("layout changes", not unknown and len(before) > 0,
                  "%d base instances, %d added, %d removed, %d resized, %d Vt-swapped, %d retyped, %d moved%s"
                  % (len(before), len(added), len(removed), len(kinds["resized"]), len(kinds["swapped"]),
                     len(kinds["retyped"]), len(moved), ", masters without LEF %s" % unknown[:3] if unknown else ""))

    # The sign-off's placement keep counts a base cell moved or removed, so
    # both are given, with their sum.
    share = 100.0 * len(moved) / max(len(before), 1)
    checks.report("moved instances", share <= moved_limit,
                  "%d of %d (%.2f%%), limit %.0f%% (%d), moved or removed %d%s"
                  % (len(moved), len(before), share, moved_limit, int(moved_limit * len(before) / 100),
                     len(moved) + len(removed), ", first %s" % ", ".join(moved[:3]) if share > moved_limit else ""))
    if allowed is None:
        checks.report("only allowed changes", not removed and not kinds["retyped"],
                      "cells inserted, resized or Vt-swapped only" if not removed and not kinds["retyped"]
                      else "%d removed %s, %d retyped %s" % (len(removed), removed[:3], len(kinds["retyped"]),
                                                              kinds["retyped"][:3]))
    else:
        # A functional ECO: its cone's cells may be added and removed, and
        # repair may add buffers and inverters anywhere
        outside_removed = [name for name in removed if name not in allowed["removed"]]
        outside_added = [name for name in added if name not in allowed["added"]
                         and not REPAIR_CELL.match(after[name]["master"])]
        missing = sorted(allowed["added"] - set(added))
        faults = outside_removed + outside_added + kinds["retyped"] + missing
        checks.report("only allowed changes", not faults,
                      "%d cone cells added and %d removed as listed, repair buffers and inverters, resizes and "
                      "Vt swaps" % (len(allowed["added"]), len(allowed["removed"])) if not faults
                      else "%d removed outside the list %s, %d logic cells added outside it %s, %d retyped %s, "
                           "%d listed cells missing %s"
                           % (len(outside_removed), outside_removed[:3], len(outside_added), outside_added[:3],
                              len(kinds["retyped"]), kinds["retyped"][:3], len(missing), missing[:3]))

    # Frozen cells: place, master and connection class
    base_nets, eco_nets = pin_nets(base), pin_nets(eco)
    base_tree, base_clock = clock_network(base, masters, base_nets, clock_port)
    eco_tree, eco_clock = clock_network(eco, masters, eco_nets, clock_port)
    groups = (
        ("frozen flip-flops", [name for name, component in before.items() if FLOP.match(component["master"])]),
        ("frozen clock tree", sorted(base_tree)),
        ("frozen macros", [name for name, component in before.items()
                           if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")]),
    )
    for title, names in groups:
        faults = []
        for name in names:
            old, new = before[name], after.get(name)
            if new is None:
                faults.append("%s removed" % name)
                continue
            if (new["x"], new["y"], new["orient"]) != (old["x"], old["y"], old["orient"]):
                faults.append("%s moved" % name)
            if new["master"] != old["master"]:
                faults.append("%s %s to %s" % (name, old["master"], new["master"]))
            old_classes = connection_classes(name, base_nets, base_clock)
            new_classes = connection_classes(name, eco_nets, eco_clock)
            changed = sorted(pin for pin in set(old_classes) | set(new_classes)
                             if old_classes.get(pin) != new_classes.get(pin))
            if changed:
                faults.append("%s pins %s reconnected" % (name, ",".join(changed)))
        if title == "frozen clock tree":
            if not names:
                faults.append("no clock tree below %s" % clock_port)
            faults.extend("net %s changed" % net for net in sorted(base_clock)
                          if sorted(base["nets"].get(net, [])) != sorted(eco["nets"].get(net, [])))
            faults.extend("%s added" % name for name in sorted(eco_tree - base_tree))
            detail = "%d cells and %d nets as in the base" % (len(names), len(base_clock))
        else:
            detail = "%d in place, master and connections as in the base" % len(names)
        checks.report(title, not faults,
                      detail if not faults else "%d changed: %s" % (len(faults), "; ".join(faults[:4])))

    # Pins, record by record
    base_pins, eco_pins = pin_records(base_path), pin_records(eco_path)
    changed = sorted(name for name in set(base_pins) | set(eco_pins) if base_pins.get(name) != eco_pins.get(name))
    checks.report("frozen pins", not changed and len(base_pins) > 0,
                  "%d as in the base" % len(base_pins) if not changed
                  else "%d changed: %s" % (len(changed), ", ".join(changed[:4])))
