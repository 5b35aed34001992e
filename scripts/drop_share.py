#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_share.py   Power cases and record of the memories' drop share
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
import tomllib

from provenance import commit, project_path, sha256

NETS = ("VDD", "VSS")

# Case name, description and how a memory's power is taken
CASES = (
    ("signoff", "memories at view power plus the per-macro figure, as sign-off counts them", "view+figure"),
    ("view", "memories at view power alone", "view"),
    ("zero", "memories at zero", "zero"),
)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_powers(path):
    powers = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in (reader.fieldnames or []):
                raise Failure(f"{path} has no {column} column")
        for row in reader:
            powers[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not powers:
        raise Failure(f"{path} holds no instance")
    return powers


def read_figures(limits, macros):
    with open(limits, "rb") as handle:
        figures = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    missing = [macro for macro in macros if macro not in figures]
    if missing:
        raise Failure(f"{limits} gives no power.macro_mw for {', '.join(missing)}")
    return {macro: figures[macro] / 1000.0 for macro in macros}


def case_memories(powers, figures, rule):
    memories = {}
    for name, (cell, watts) in powers.items():
        if cell not in figures:
            continue
        if rule == "view+figure":
            memories[name] = watts + figures[cell]
        elif rule == "view":
            memories[name] = watts
        else:
            memories[name] = 0.0
    return memories


# ----------------------------------------------------------------------------
# Preparation: feed points and the memories' power of each case
# ----------------------------------------------------------------------------

def prepare(args):
    with open(args.bumps, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if sorted(sources) != sorted(NETS):
        raise Failure(f"{args.bumps} must give sources for {' and '.join(NETS)} alone")

    # The analysis takes each feed point as a square of --source-size. It is
    # kept far below a strap's width so that a point stays a point, because a
    # wider square feeds more nodes and lowers the drop.
    for net in NETS:
        volts = args.supply if net == "VDD" else 0.0
        with open(os.path.join(args.work, f"{net}.vsrc"), "w") as handle:
            for point in sources[net]:
                if len(point) != 3 or point[0] != args.layer:
                    raise Failure(f"{args.bumps}: {net} point {point} is not on {args.layer}")
                handle.write(f"{point[1]:.3f}, {point[2]:.3f}, {args.source_size}, {volts}\n")

    powers = read_powers(args.power)
    figures = read_figures(args.limits, args.macros.split())
    memory_count = sum(1 for cell, _ in powers.values() if cell in figures)
    if memory_count == 0:
        raise Failure(f"{args.power} holds no instance of {args.macros}")

    for case, _, rule in CASES:
        memories = case_memories(powers, figures, rule)
        with open(os.path.join(args.work, f"{case}.memories"), "w") as handle:
            for name in sorted(memories):
                handle.write(f"{name}\t{memories[name]!r}\n")
    with open(os.path.join(args.work, "cases.txt"), "w") as handle:
        handle.write("\n".join(case for case, _, _ in CASES) + "\n")

    for case, _, _ in CASES:
        for net in NETS:
            stale = os.path.join(args.work, f"{case}_{net}.csv")
            if os.path.exists(stale):
                os.remove(stale)
    print(f"drop_share: {memory_count} memories, feed points "
          + ", ".join(f"{net} {len(sources[net])}" for net in NETS))


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def read_voltages(path):
    if not os.path.exists(path):
        raise Failure(f"no {path}: the analysis did not write it")
    voltages = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltages[row["Instance"]] = (float(row["Voltage"]), row["X location"], row["Y location"])
    if not voltages:
        raise Failure(f"{path} holds no pin")
    return voltages


def drop_of(net, volts, supply):
    return (supply - volts) if net == "VDD" else volts


def worst(net, voltages, supply):
    name = max(voltages, key=lambda key: drop_of(net, voltages[key][0], supply))
    volts, x, y = voltages[name]
    return name, drop_of(net, volts, supply), f"({float(x):g}, {float(y):g})"


def signoff_drops(report):
    with open(report) as handle:
        data = json.load(handle)
    items = {item["name"]: item["text"] for item in data.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for net in NETS:
        text = items.get(f"drop/{net}")
        match = re.match(r"([0-9.]+) % .* at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", text or "")
        if not match:
            raise Failure(f"{report}: cannot read the drop of {net} from {text!r}")
        drops[net] = (float(match.group(1)), match.group(2), f"({match.group(3)}, {match.group(4)})")
    return data, drops


def check_same_layout(data, database):
    layout = os.path.splitext(database)[0] + ".def"
    recorded = None
    for path, digest in data.get("inputs", {}).items():
        if path.endswith(".def"):
            recorded = digest
    if recorded is None:
        raise Failure("the sign-off report names no DEF among its inputs")
    if not os.path.exists(layout) or sha256(layout) != recorded:
        raise Failure(f"the sign-off run was made on another layout than {layout}")


def report(args):
    data, signoff = signoff_drops(os.path.join(args.signoff, "report.json"))
    check_same_layout(data, args.database)

    powers = read_powers(os.path.join(args.signoff, "power", "instances.tsv"))
    figures = read_figures(args.limits, args.macros.split())
    all_watts = sum(watts for _, watts in powers.values())
    view_watts = sum(watts for cell, watts in powers.values() if cell in figures)
    case_power = {}
    for case, _, rule in CASES:
        memories = case_memories(powers, figures, rule)
        case_power[case] = (all_watts - view_watts + sum(memories.values()), sum(memories.values()))

    # Case 1 must price the design as sign-off did
    figures_json = data.get("figures", {})
    for key, ours in (("power_mw", case_power["signoff"][0]), ("macro_power_mw", case_power["signoff"][1])):
        theirs = figures_json.get(key)
        if theirs is None or abs(theirs - ours * 1000) > 0.01:
            raise Failure(f"case signoff gives {ours * 1000:.3f} mW against sign-off's {key} {theirs}")

    results = {}
    for case, _, _ in CASES:
        for net in NETS:
            results[case, net] = read_voltages(os.path.join(args.work, f"{case}_{net}.csv"))

    lines = []
    write = lines.append
    database = project_path(args.database)
    write("# Static drop shares of the memories on a routed layout")
    write("# Generated by scripts/drop_share.py from the session of scripts/drop_share.tcl; do not edit.")
    write(f"# Command: {args.command}")
    write(f"# Database: {database} (sha256 {sha256(args.database)[:16]})")
    write(f"# Sign-off run: {project_path(args.signoff)} (power from power/instances.tsv)")
    write(f"# Commit: {commit()}")
    write("")
    write(f"Drops in mV and in % of the {args.supply:g} V supply at the typical corner. Each rail is fed at the")
    write(f"sign-off feed points of {args.bumps}, each taken as a square of {args.source_size:g} um,")
    write("and every instance draws the workload power of the sign-off run. The cases differ only in the")
    write("memories' power:")
    write("")
    for number, (case, description, _) in enumerate(CASES, 1):
        total, memory = case_power[case]
        write(f"  {number} {case:8s} {description}: {total * 1000:.2f} mW, memories {memory * 1000:.2f} mW")
    write("")
    figure_text = ", ".join(f"{macro} {watts * 1000:g} mW" for macro, watts in figures.items())
    write(f"Per-macro figures of {args.limits}: {figure_text}.")
    write("")

    # Reproduction of the sign-off figure
    write("1. Case 1 against sign-off")
    write("")
    write(f"Case 1 must come within {args.tolerance:g} points of sign-off's drop on each rail, at the same instance.")
    write("")
    write("Rail  Sign-off %  Sign-off mV  Case 1 %  Case 1 mV  Points off  Same instance  Result")
    write("----  ----------  -----------  --------  ---------  ----------  -------------  --------------")
    reproduced = True
    for net in NETS:
        percent, name, place = signoff[net]
        ours_name, ours_drop, _ = worst(net, results["signoff", net], args.supply)
        ours_percent = ours_drop / args.supply * 100
        same = ours_name == name
        good = abs(ours_percent - percent) <= args.tolerance and same
        reproduced = reproduced and good
        write(f"{net:4s}  {percent:10.3f}  {percent * args.supply * 10:11.2f}  {ours_percent:8.3f}  "
              f"{ours_drop * 1000:9.2f}  {ours_percent - percent:+10.3f}  {'yes' if same else 'no':13s}  "
              f"{'reproduced' if good else 'not reproduced'}")
    write("")
    for net in NETS:
        write(f"Sign-off's worst {net} pin: {signoff[net][1]} {signoff[net][2]}.")
    write("")

    # Pin by pin against sign-off's own voltages
    write("Pin drops of case 1 against sign-off's voltage files, over every instance pin of the rail:")
    write("")
    write("Rail  Mean sign-off  Mean case 1  Largest difference  at")
    write("----  -------------  -----------  ------------------  ------------------------------------")
    theirs_by_net = {}
    for net in NETS:
        theirs = read_voltages(os.path.join(args.signoff, "ir", f"{net}.voltage.csv"))
        ours = results["signoff", net]
        if set(theirs) != set(ours):
            raise Failure(f"{net}: the pins of the analysis differ from sign-off's")
        theirs_by_net[net] = theirs
        mean_theirs = sum(drop_of(net, value[0], args.supply) for value in theirs.values()) / len(theirs)
        mean_ours = sum(drop_of(net, value[0], args.supply) for value in ours.values()) / len(ours)
        name = max(ours, key=lambda key: abs(drop_of(net, ours[key][0], args.supply)
                                             - drop_of(net, theirs[key][0], args.supply)))
        difference = drop_of(net, ours[name][0], args.supply) - drop_of(net, theirs[name][0], args.supply)
        write(f"{net:4s}  {mean_theirs * 1000:13.2f}  {mean_ours * 1000:11.2f}  {difference * 1000:+18.2f}  {name}")
    write("")
    write("Drop at each memory's pin in case 1 and in sign-off, mV:")
    write("")
    write("Memory                                VDD sign-off  VDD case 1  VSS sign-off  VSS case 1")
    write("------------------------------------  ------------  ----------  ------------  ----------")
    for name in sorted(name for name, (cell, _) in powers.items() if cell in figures):
        row = f"{name:36s}"
        for net in NETS:
            theirs = drop_of(net, theirs_by_net[net][name][0], args.supply) * 1000
            ours = drop_of(net, results["signoff", net][name][0], args.supply) * 1000
            row += f"  {theirs:12.2f}  {ours:10.2f}"
        write(row)
    write("")

    # Cases
    write("2. Worst drop of each case")
    write("")
    write("The last column is the drop in each case at the pin that is worst in case 1.")
    write("")
    write("Rail  Case      Power mW  Worst mV  Worst %  Instance                              Place              At case-1 pin mV")
    write("----  --------  --------  --------  -------  ------------------------------------  -----------------  ----------------")
    anchor = {}
    for net in NETS:
        anchor[net] = worst(net, results["signoff", net], args.supply)[0]
        for case, _, _ in CASES:
            name, drop, place = worst(net, results[case, net], args.supply)
            at_anchor = drop_of(net, results[case, net][anchor[net]][0], args.supply)
            write(f"{net:4s}  {case:8s}  {case_power[case][0] * 1000:8.2f}  {drop * 1000:8.2f}  "
                  f"{drop / args.supply * 100:7.3f}  {name:36s}  {place:17s}  {at_anchor * 1000:16.2f}")
    write("")

    # Shares
    write("3. Shares of the case-1 drop")
    write("")
    write("A share is the fall of the worst drop from case 1 to the other case, and at the case-1 pin it")
    write("is exact, because the static drop is linear in the instance currents.")
    write("")
    write("Rail  Part                       Worst mV  Worst points  Worst share  Pin mV  Pin share")
    write("----  -------------------------  --------  ------------  -----------  ------  ---------")
    for net in NETS:
        worst_drop = {case: worst(net, results[case, net], args.supply)[1] for case, _, _ in CASES}
        pin_drop = {case: drop_of(net, results[case, net][anchor[net]][0], args.supply) for case, _, _ in CASES}
        for part, low in (("memories (case 1 - 3)", "zero"), ("per-macro figures (1 - 2)", "view")):
            fall = worst_drop["signoff"] - worst_drop[low]
            pin_fall = pin_drop["signoff"] - pin_drop[low]
            write(f"{net:4s}  {part:25s}  {fall * 1000:8.2f}  {fall / args.supply * 100:12.3f}  "
                  f"{fall / worst_drop['signoff'] * 100:10.1f}%  {pin_fall * 1000:6.2f}  "
                  f"{pin_fall / pin_drop['signoff'] * 100:8.1f}%")
    write("")
    if reproduced:
        write("Case 1 reproduces sign-off on both rails, so the shares apply to sign-off's figures.")
    else:
        write("Case 1 does not reproduce sign-off on every rail, so these shares are the layout tool's own")
        write("analysis and are not a decomposition of sign-off's figures.")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"drop_share: wrote {args.out}")
    if not reproduced:
        raise Failure("case 1 does not reproduce sign-off's drop, so the shares are not trusted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "report"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--power")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--source-size", type=float, default=0.01)
    parser.add_argument("--signoff")
    parser.add_argument("--database")
    parser.add_argument("--tolerance", type=float)
    parser.add_argument("--command")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            if not args.power:
                raise Failure("prepare needs --power")
            prepare(args)
        else:
            for option in ("signoff", "database", "tolerance", "command", "out"):
                if getattr(args, option) is None:
                    raise Failure(f"report needs --{option}")
            report(args)
    except Failure as error:
        sys.exit(f"drop_share: {error}")


if __name__ == "__main__":
    main()
