#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_report.py   Clock structure record from the corner figures
# ----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import statistics
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")

# Record kinds and their field counts, as clock_report.tcl writes them
FIELDS = {
    "port": 2, "cell": 8, "sink": 11, "other": 2, "nets": 2, "wire": 3,
    "memory_path": 6, "enable_cell": 7, "enable_load": 5, "enable_path": 4, "period": 1,
}
STRUCTURE = ("cell", "nets", "wire", "enable_cell")


def fail(message):
    sys.exit(f"clock_report: {message}")


def read_figures(corner, path):
    records = collections.defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{corner}: {error}")
    for number, line in enumerate(lines, 1):
        kind, *fields = line.split("\t")
        if FIELDS.get(kind) != len(fields):
            fail(f"{path}:{number}: unreadable line: {line}")
        records[kind].append(fields)
    for kind in ("port", "cell", "sink", "nets", "wire", "memory_path", "enable_cell", "enable_load",
                 "enable_path", "period"):
        if not records[kind]:
            fail(f"{path}: no {kind} record")
    return records


def table(headings, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(headings) - 1)
    text = [[str(cell) for cell in row] for row in [headings] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headings))]
    lines = ["  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip()
             for row in text]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def plain(name):
    return name.replace("\\", "")


def unit(name):
    return plain(name).split(".")[0].removeprefix("u_")


def checkout():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode:
        fail("the checkout's commit cannot be read")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return commit.stdout.strip() + (" with uncommitted changes" if changed else "")


def database_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def slow_path(records, side):
    return next(fields[3] for fields in records["enable_path"] if fields[0] == side)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", nargs=3, required=True, metavar=("SS", "TT", "FF"),
                        help="figure files of the slow, typical and fast sessions")
    parser.add_argument("--database", required=True)
    parser.add_argument("--command", required=True, help="command line that wrote the record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = {corner: read_figures(corner, path) for corner, path in zip(CORNERS, args.figures)}
    slow = figures["SS"]
    for corner in CORNERS[1:]:
        for kind in STRUCTURE:
            if sorted(figures[corner][kind]) != sorted(slow[kind]):
                fail(f"{corner}: the {kind} records differ from the slow corner's")

    out = [f"# Written by {args.command} on {args.database} (sha256 {database_sum(args.database)}), "
           f"checkout {checkout()}", ""]

    # ------------------------------------------------------------------------
    # Tree
    # ------------------------------------------------------------------------

    sinks = {corner: [
        {"pin": plain(pin), "kind": kind, "level": int(level), "gate": plain(gate), "inst": plain(inst),
         "early": float(early), "late": float(late), "arrival": float(arrival)}
        for pin, kind, level, gate, inverted, inst, x, y, early, late, arrival in figures[corner]["sink"]]
        for corner in CORNERS}
    registers = [sink for sink in sinks["SS"] if sink["kind"] == "register"]
    memories = [sink for sink in sinks["SS"] if sink["kind"] == "memory"]
    if not registers or not memories:
        fail("no register or no memory clock pin under clk_core")
    if any(int(fields[4]) for fields in slow["sink"]):
        fail("a clock pin sits behind an odd number of inverters")

    cells = slow["cell"]
    out += ["1. Clock tree of clk_core", "", "1.1 Clock pins and levels", ""]
    out.append(f"The tree drives {len(registers)} register clock pins and {len(memories)} memory clock pins "
               f"on {len({sink['inst'] for sink in memories})} memories, through {len(cells)} cells. "
               f"Other loads on the tree: {len(slow['other'])}.")
    out.append("A level is one buffer, inverter or clock gate between the port and the pin.")
    out.append("")
    levels = collections.Counter((sink["kind"], sink["level"]) for sink in sinks["SS"])
    out += table(["Pins", "Level", "Count"],
                 [[kind, level, count] for (kind, level), count in sorted(levels.items())])
    for name, group in (("registers", registers), ("memories", memories)):
        low, high = min(s["level"] for s in group), max(s["level"] for s in group)
        out.append(f"Levels to {name}: {low} to {high}")
    out.append("")

    out += ["1.2 Tree cells", ""]
    masters = collections.Counter((fields[2], fields[1]) for fields in cells)
    cell_levels = collections.defaultdict(set)
    for fields in cells:
        cell_levels[(fields[2], fields[1])].add(int(fields[3]))
    out += table(["Kind", "Master", "Count", "Levels"],
                 [[kind, master, count, ",".join(map(str, sorted(cell_levels[(kind, master)])))]
                  for (kind, master), count in sorted(masters.items())], ["<", "<", ">", "<"])
    kinds = collections.Counter(fields[2] for fields in cells)
    out.append("Totals: " + ", ".join(f"{kinds.get(kind, 0)} {kind}s" for kind in ("buffer", "inverter", "gate")))
    out.append("")

    out += ["1.3 Clock gates", ""]
    gated = collections.Counter(sink["gate"] for sink in registers)
    gate_rows = []
    for name, master, kind, level, x, y, fanout, parent in cells:
        if kind == "gate":
            gate_rows.append([plain(name), unit(name), master, level, x, y, gated.get(plain(name), 0)])
    out += table(["Instance", "Unit", "Master", "Level", "x um", "y um", "Registers"], sorted(gate_rows),
                 ["<", "<", "<", ">", ">", ">", ">"])
    out.append(f"Registers behind a gate: {len(registers) - gated.get('-', 0)} of {len(registers)}")
    out.append("")

    out += ["1.4 Clock wiring", ""]
    nets = dict(slow["nets"])
    lengths = collections.defaultdict(dict)
    for net_class, layer, length in slow["wire"]:
        lengths[layer][net_class] = float(length)
    total = sum(sum(by_class.values()) for by_class in lengths.values())
    rows = [[layer, f"{by_class.get('trunk', 0):.1f}", f"{by_class.get('leaf', 0):.1f}",
             f"{sum(by_class.values()):.1f}", f"{100 * sum(by_class.values()) / total:.1f}"]
            for layer, by_class in sorted(lengths.items(), key=lambda item: int(item[0].lstrip("M")))]
    out += table(["Layer", "Trunk um", "Leaf um", "Total um", "Share %"], rows)
    out.append(f"Nets: {nets.get('trunk', 0)} trunk (drive only tree cells), {nets.get('leaf', 0)} leaf "
               f"(drive clock pins); {total:.1f} um in all")
    out.append("")

    # ------------------------------------------------------------------------
    # Insertion delay
    # ------------------------------------------------------------------------

    out += ["2. Insertion delay and skew", ""]
    out.append("Arrival at the clock pin from the clk_core port, midway between the early and late arrival "
               "(OCV derates 0.95 and 1.05), in ps. Skew is the largest minus the smallest arrival over the group.")
    out.append("")
    rows = []
    register_mean = {}
    for corner in CORNERS:
        for kind in ("register", "memory"):
            arrivals = [sink["arrival"] for sink in sinks[corner] if sink["kind"] == kind]
            low, mean, high = spread(arrivals)
            if kind == "register":
                register_mean[corner] = mean
            late = max(sink["late"] for sink in sinks[corner] if sink["kind"] == kind)
            rows.append([corner, kind, len(arrivals), f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                         f"{high - low:.1f}", f"{late:.1f}"])
    out += table(["Corner", "Pins", "Count", "Min", "Mean", "Max", "Skew", "Latest late"], rows,
                 ["<", "<", ">", ">", ">", ">", ">", ">"])
    out.append("")

    out += ["2.1 Memory clock lead", ""]
    out.append("Lead of each memory clock pin over the registers' mean arrival, in ps (positive: early).")
    out.append("")
    arrival = {corner: {sink["pin"]: sink["arrival"] for sink in sinks[corner]} for corner in CORNERS}
    rows = []
    for sink in sorted(memories, key=lambda sink: sink["pin"]):
        pin = sink["pin"]
        rows.append([pin, sink["level"], f"{arrival['SS'][pin]:.1f}"] +
                    [f"{register_mean[corner] - arrival[corner][pin]:+.1f}" for corner in CORNERS])
    out += table(["Memory clock pin", "Level", "SS arrival", "SS lead", "TT lead", "FF lead"], rows)
    leads = [register_mean["SS"] - arrival["SS"][sink["pin"]] for sink in memories]
    out.append(f"SS lead from {min(leads):+.1f} to {max(leads):+.1f} ps, registers' mean {register_mean['SS']:.1f} ps")
    out.append("")

    out += ["2.2 Memory paths", ""]
    out.append("Worst slack of the paths into each memory's inputs and out of its outputs, in ps.")
    out.append("")
    looped = False
    for corner in CORNERS:
        worst = {}
        for inst, direction, side, slack, start, end in figures[corner]["memory_path"]:
            worst[(plain(inst), direction, side)] = (float(slack), start, end)
        rows = []
        for name in sorted({key[0] for key in worst}):
            row = [name]
            for side in ("max", "min"):
                into, out_of = worst[(name, "to", side)], worst[(name, "from", side)]
                mark = "*" if into == out_of else ""
                looped = looped or bool(mark)
                row += [f"{into[0]:.1f}{mark}", f"{out_of[0]:.1f}{mark}"]
            rows.append(row)
        out += [f"{corner}:"] + table(["Memory", "Setup in", "Setup out", "Hold in", "Hold out"], rows) + [""]
    if looped:
        out += ["* One path, from the memory's output back to one of its own inputs.", ""]

    # ------------------------------------------------------------------------
    # Scan enable
    # ------------------------------------------------------------------------

    out += ["3. Scan enable tree", ""]
    enable_cells = slow["enable_cell"]
    enable_levels = collections.Counter((fields[1], int(fields[3])) for fields in enable_cells)
    out += table(["Master", "Level", "Count"], [[master, level, count]
                                                 for (master, level), count in sorted(enable_levels.items())])
    loads = collections.Counter((fields[1], int(fields[2])) for fields in slow["enable_load"])
    out.append("")
    out += table(["Load", "Buffers above", "Count"], [[kind, level, count]
                                                      for (kind, level), count in sorted(loads.items())])
    out.append(f"{len(enable_cells)} buffers drive {len(slow['enable_load'])} scan enable pins "
               f"({sum(c for (k, _), c in loads.items() if k == 'flop')} scan flops, "
               f"{sum(c for (k, _), c in loads.items() if k == 'gate')} clock gates)")
    out.append("")
    out.append("Delay from the scan_en port to the scan enable pins, in ps, nearest (early) and farthest (late), "
               "and the port's window around a clk_core capture edge from the setup and hold slack of paths "
               "from scan_en, with its case analysis lifted and an input delay of zero.")
    out.append("")
    rows = []
    for corner in CORNERS:
        early = min(float(fields[3]) for fields in figures[corner]["enable_load"])
        late = max(float(fields[4]) for fields in figures[corner]["enable_load"])
        period = float(figures[corner]["period"][0][0])
        paths = {fields[0]: fields for fields in figures[corner]["enable_path"]}
        if set(paths) != {"max", "min"}:
            fail(f"{corner}: the setup or hold path from scan_en is missing")
        setup, hold = float(paths["max"][1]), float(paths["min"][1])
        rows.append([corner, f"{early:.1f}", f"{late:.1f}", f"{setup:.1f}", f"{hold:.1f}",
                     f"{period - setup:.1f}", f"{-hold:.1f}"])
    out += table(["Corner", "Nearest", "Farthest", "Setup slack", "Hold slack", "Steady before", "Steady after"],
                 rows)
    out.append("Steady before = period - setup slack; steady after = - hold slack (period "
               f"{float(slow['period'][0][0]):.0f} ps). Worst pins at SS: setup {plain(slow_path(slow, 'max'))}, "
               f"hold {plain(slow_path(slow, 'min'))}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"clock_report: wrote {args.out}")


if __name__ == "__main__":
    main()
