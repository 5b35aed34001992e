#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# memory_clock_power.py   Expected memory power from gated clock edges
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
import tomllib


def fail(text):
    sys.exit("memory_clock_power: %s" % text)


# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

def block(text, start):
    """Text between the brace after start and its matching brace."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced braces in a Liberty file")


def unit(text, pattern, scale, name):
    match = re.search(pattern, text)
    if not match:
        fail("no %s in the Liberty file" % name)
    number, prefix = match.groups()
    factors = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    if prefix.lower() not in factors:
        fail("unknown %s prefix %r" % (name, prefix))
    return float(number or 1) * factors[prefix.lower()] * scale


def values(table, name):
    match = re.search(r"values\s*\(([^)]*)\)", table)
    if not match:
        fail("no values in a %s table" % name)
    return [float(word) for word in re.findall(r"[-+0-9.eE]+", match.group(1))]


def read_liberty(path):
    """Cell name, leakage in W and the energy of each clock pin's rise and fall in J."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
    if len(cells) != 1:
        fail("%s: expected one cell, found %d" % (path, len(cells)))
    cell = cells[0].group(1)

    volt = unit(text, r'voltage_unit\s*:\s*"?([0-9.]*)\s*([munpf]?)V"?', 1.0, "voltage_unit")
    cap = unit(text, r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([munpf]?)f\s*\)", 1.0, "capacitive_load_unit")
    leak_unit = unit(text, r'leakage_power_unit\s*:\s*"?([0-9.]*)\s*([munpf]?)W"?', 1.0, "leakage_power_unit")
    energy_unit = cap * volt * volt

    body = block(text, cells[0].end())
    leakage = re.search(r"cell_leakage_power\s*:\s*([-+0-9.eE]+)", body)
    if not leakage:
        fail("%s: no cell_leakage_power" % path)

    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = block(body, match.end())
        if not re.search(r"\bclock\s*:\s*true", pin_body):
            continue
        power = re.search(r"internal_power\s*\(\s*\)", pin_body)
        if not power:
            fail("%s: clock pin %s has no internal_power" % (path, match.group(1)))
        power_body = block(pin_body, power.end())
        energies = {}
        for edge in ("rise_power", "fall_power"):
            table = re.search(r"\b%s\s*\(" % edge, power_body)
            if not table:
                fail("%s: clock pin %s has no %s" % (path, match.group(1), edge))
            entries = values(block(power_body, table.end()), edge)
            # The views give one energy at every slew; a slope would need the
            # layout's clock slews, which this estimate does not have.
            if max(entries) != min(entries):
                fail("%s: %s of pin %s depends on slew" % (path, edge, match.group(1)))
            energies[edge] = entries[0] * energy_unit
        pins[match.group(1)] = energies["rise_power"] + energies["fall_power"]
    if not pins:
        fail("%s: no clock pin" % path)
    return cell, float(leakage.group(1)) * leak_unit, pins


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_summary(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    runs = [line for line in lines if line.startswith("# runs:")]
    if not runs:
        fail("%s has no run count" % path)
    match = re.match(r"# runs: (\d+), failed: (\d+)", runs[0])
    if not match or int(match.group(1)) == 0 or int(match.group(2)) != 0:
        fail("the gating check did not pass: %s" % runs[0])
    rows = list(csv.DictReader([line for line in lines if not line.startswith("#")], delimiter="\t"))
    if not rows:
        fail("%s has no counts" % path)
    counts = {}
    for row in rows:
        try:
            counts[(row["memory"], row["pin"])] = {key: int(row[key]) for key in
                                                   ("edgefix_edges", "needed_edges", "gated_edges")}
        except (KeyError, TypeError, ValueError):
            fail("unreadable row in %s: %s" % (path, row))
    return runs[0], counts


def read_reference(folder):
    """Edge-fix sign-off figures and the power of each memory instance."""
    with open(os.path.join(folder, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            fail("the reference report has no %s" % name)
    instances = {}
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            match = re.search(r"u_(splat|slice)_bank_(\d+)\.u_ram$", row["instance"])
            if match:
                instances["%s_bank_%s" % match.groups()] = {"cell": row["cell"], "total_w": float(row["total_w"]),
                                                           "leakage_w": float(row["leakage_w"])}
    if len(instances) != 12:
        fail("the reference power table has %d memories, 12 expected" % len(instances))
    return figures, instances


def power_goal(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for goal in config.get("goal", []):
        if goal.get("figure") == "power_mw" and "max" in goal:
            return float(goal["max"])
    fail("%s has no power_mw goal" % path)


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = {}
    for path in args.liberty:
        cell, leakage, pins = read_liberty(path)
        views[cell] = {"path": path, "leakage": leakage, "pins": pins}

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    verdict, counts = read_summary(args.summary)
    figures, reference = read_reference(args.reference)
    goal = power_goal(args.config)

    # The workload window as sign-off counts it: the whole run
    edges = {value["edgefix_edges"] for value in counts.values()}
    if len(edges) != 1:
        fail("the rows disagree on the run's clock edges")
    cycles = edges.pop()
    window_s = cycles * args.period_ns * 1e-9
    reference_s = figures["workload_ns"] * 1e-9
    if abs(window_s - reference_s) > 1e-6 * reference_s:
        fail("the run takes %.0f ns, the edge-fix workload %.0f ns" % (window_s * 1e9, reference_s * 1e9))

    rows = []
    for memory in sorted(reference, key=lambda name: (not name.startswith("splat"), name)):
        cell = reference[memory]["cell"]
        if cell not in views:
            fail("no Liberty view of %s" % cell)
        view = views[cell]
        clock_w = {"edgefix": 0.0, "gated": 0.0}
        totals = {"edgefix_edges": 0, "needed_edges": 0, "gated_edges": 0}
        for pin, energy in sorted(view["pins"].items()):
            if (memory, pin) not in counts:
                fail("the summary has no counts for %s %s" % (memory, pin))
            count = counts[(memory, pin)]
            if count["gated_edges"] < count["needed_edges"]:
                fail("%s %s has fewer edges than it needs" % (memory, pin))
            for key in totals:
                totals[key] += count[key]
            clock_w["edgefix"] += energy * count["edgefix_edges"] / window_s
            clock_w["gated"] += energy * count["gated_edges"] / window_s

        # Power of the signal pins, as the edge-fix sign-off priced it, stays:
        # the revision drives the same port signals.
        edgefix_w = reference[memory]["total_w"]
        pins_w = edgefix_w - view["leakage"] - clock_w["edgefix"]
        expected_w = clock_w["gated"] + view["leakage"] + pins_w
        rows.append({"memory": memory, "cell": cell, **totals, "clock_w": clock_w["gated"], "leakage_w": view["leakage"],
                     "pins_w": pins_w, "edgefix_w": edgefix_w, "expected_w": expected_w,
                     "macro_w": float(macro_mw.get(cell, 0.0)) * 1e-3})

    view_edgefix = sum(row["edgefix_w"] for row in rows) * 1e3
    view_expected = sum(row["expected_w"] for row in rows) * 1e3
    per_macro = sum(row["macro_w"] for row in rows) * 1e3
    cells_mw = figures["power_mw"] - figures["macro_power_mw"]
    block_mw = cells_mw + view_expected + per_macro

    lines = []
    lines.append("Generated by scripts/memory_clock_power.py; do not edit.")
    lines.append("Command: %s" % args.command)
    lines.append("")
    lines.append("Expected memory power of the low-power revision on the workload")
    lines.append("")
    lines.append("Edges come from the gating check (%s), %s." % (args.summary, verdict.lstrip("# ")))
    lines.append("The window is the whole workload run, %d cycles of %.3g ns, as the edge-fix sign-off's" % (cycles, args.period_ns))
    lines.append("power check took it (workload_ns %.0f). A register file's edges are the sum over rclk and wclk." %
                 figures["workload_ns"])
    lines.append("")
    lines.append("Clock-pin energy per edge (rise and fall) and leakage, from the Liberty views:")
    for cell, view in sorted(views.items()):
        pins = ", ".join("%s %.4g pJ" % (pin, energy * 1e12) for pin, energy in sorted(view["pins"].items()))
        lines.append("  %-20s %s; leakage %.4g mW (%s)" % (cell, pins, view["leakage"] * 1e3,
                                                         os.path.basename(view["path"])))
    lines.append("")

    header = ("Memory", "Edge-fix edges", "Needed edges", "Gated edges", "Gated %", "Edge-fix mW", "Expected mW")
    widths = (14, 15, 13, 12, 8, 12, 12)
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        share = 100.0 * row["gated_edges"] / row["edgefix_edges"]
        cells = (row["memory"], "%d" % row["edgefix_edges"], "%d" % row["needed_edges"], "%d" % row["gated_edges"],
                 "%.2f" % share, "%.3f" % (row["edgefix_w"] * 1e3), "%.3f" % (row["expected_w"] * 1e3))
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    total = {key: sum(row[key] for row in rows) for key in ("edgefix_edges", "needed_edges", "gated_edges")}
    cells = ("all twelve", "%d" % total["edgefix_edges"], "%d" % total["needed_edges"], "%d" % total["gated_edges"],
             "%.2f" % (100.0 * total["gated_edges"] / total["edgefix_edges"]), "%.3f" % view_edgefix,
             "%.3f" % view_expected)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    lines.append("")

    clock_mw = sum(row["clock_w"] for row in rows) * 1e3
    leakage_mw = sum(row["leakage_w"] for row in rows) * 1e3
    pins_mw = sum(row["pins_w"] for row in rows) * 1e3
    lines.append("Expected view power %.3f mW = clock pins %.3f + leakage %.3f + signal pins %.3f (the edge-fix" %
                 (view_expected, clock_mw, leakage_mw, pins_mw))
    lines.append("sign-off's figure for them, unchanged because the port signals are the same).")
    lines.append("")
    lines.append("Block power, expected, in mW:")
    lines.append("  %-52s %8.3f" % ("standard cells, as in the edge-fix sign-off (assumed)", cells_mw))
    lines.append("  %-52s %8.3f" % ("memories, Liberty view power", view_expected))
    lines.append("  %-52s %8.3f" % ("memories, the specification's per-macro figures", per_macro))
    lines.append("  %-52s %8.3f" % ("total", block_mw))
    lines.append("  %-52s %8.3f" % ("goal, at most", goal))
    lines.append("  %-52s %8.3f" % ("edge-fix sign-off, for comparison", figures["power_mw"]))
    lines.append("")
    lines.append("The expected total is %s the goal by %.3f mW." % ("within" if block_mw <= goal else "over",
                                                                    abs(goal - block_mw)))
    lines.append("The standard cells are taken from the edge-fix sign-off unchanged. The revision's clock gates,")
    lines.append("enable logic and held-word registers, and its own layout's clock tree, are not priced here.")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
