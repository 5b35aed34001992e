#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_families.py   Family table of the worst paths, by corner
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from fnmatch import fnmatchcase

from provenance import commit, file_identity, project_path
from worst_paths import cell_and_wire_delay, unit_of

TOLERANCE_PS = 0.05
REPORT_TOLERANCE_PS = 0.01
INDEXED = re.compile(r"^(.*)_(\d+)_(.*)$")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Family list
# ----------------------------------------------------------------------------

def read_list(path):
    families = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"family list: {error}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not re.fullmatch(r"[A-Za-z0-9_]+", fields[0]) or not fields[2]:
            raise Failure(f"{path}:{number}: not name | options | description")
        words = fields[1].split()
        if not words or len(words) % 2 or any(option not in ("-from", "-through", "-to") for option in words[::2]):
            raise Failure(f"{path}:{number}: options must be -from, -through or -to, each with one pattern")
        if any(family["name"] == fields[0] for family in families):
            raise Failure(f"{path}:{number}: family {fields[0]} is listed twice")
        families.append({"name": fields[0], "options": list(zip(words[::2], words[1::2])),
                         "description": fields[2]})
    if not families:
        raise Failure(f"{path} lists no family")
    return families


# ----------------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------------

def read_session(folder, corner):
    stem = os.path.join(folder, corner)
    session = {"corner": corner, "clocks": {}, "worst": {}, "patterns": [], "paths": {}, "nopath": [],
               "failing": [], "complete": False}
    points = {}
    try:
        lines = open(stem + ".tsv").read().splitlines()
    except OSError as error:
        raise Failure(f"session {corner}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if session["complete"]:
                raise Failure(f"{stem}.tsv:{number}: a line after the end of the session")
            if kind == "session":
                session.update(parasitics=fields[2], database=fields[3], sdc=fields[4], spef=fields[5],
                               checks=fields[6].split(","))
            elif kind == "clock":
                session["clocks"][fields[1]] = (float(fields[2]), fields[3] == "1")
            elif kind == "worst":
                session["worst"][fields[1]] = float(fields[2])
            elif kind == "pattern":
                session["patterns"].append((fields[1], fields[2], fields[3], int(fields[4])))
            elif kind == "path":
                path = {"family": fields[1], "check": fields[2], "start": fields[3], "end": fields[4],
                        "slack": float(fields[5]), "arrival": float(fields[6]), "required": float(fields[7]),
                        "margin": float(fields[8]), "edge": float(fields[9]), "capture": float(fields[10]),
                        "crpr": float(fields[11]), "launch": float(fields[12]) if fields[12] else None,
                        "role": fields[13], "start_instance": fields[14], "start_master": fields[15],
                        "start_macro": fields[16] == "1", "end_instance": fields[17], "end_master": fields[18],
                        "end_macro": fields[19] == "1", "failing": int(fields[20])}
                session["paths"][(path["family"], path["check"])] = path
            elif kind == "point":
                points.setdefault((fields[1], fields[2]), []).append({
                    "pin": fields[3], "direction": fields[4], "instance": fields[5], "master": fields[6],
                    "arrival": float(fields[7])})
            elif kind == "nopath":
                session["nopath"].append((fields[1], fields[2]))
            elif kind == "failing":
                session["failing"].append({"check": fields[1], "start_instance": fields[2],
                                           "end_instance": fields[3], "slack": float(fields[4]),
                                           "start": fields[5], "end": fields[6]})
            elif kind == "end":
                session["complete"] = True
            else:
                raise Failure(f"{stem}.tsv:{number}: unknown record {kind}")
        except (IndexError, ValueError) as error:
            raise Failure(f"{stem}.tsv:{number}: cannot read the line ({error})")
    if not session["complete"]:
        raise Failure(f"session {corner}: {stem}.tsv ends before the session did")
    if "clk_core" not in session["clocks"]:
        raise Failure(f"session {corner}: no clock clk_core")
    for key, path in session["paths"].items():
        path["points"] = points.get(key, [])
        if not path["points"]:
            raise Failure(f"session {corner}: family {key[0]} {key[1]} has no points")
        split_path(path)
        check_report(path, os.path.join(stem, f"{key[0]}.{key[1]}.rpt"))
    return session


# ----------------------------------------------------------------------------
# Where the delay goes
# ----------------------------------------------------------------------------

# Each part is its signed share of the slack, so that the parts add up to it
def split_path(path):
    points = path["points"]
    first = points[0]
    if first["pin"] != path["start"] or points[-1]["pin"] != path["end"]:
        raise Failure(f"{path['family']} {path['check']}: the points do not run from the start to the end pin")
    if path["start_instance"]:
        if path["launch"] is None:
            raise Failure(f"{path['family']} {path['check']}: no launch clock arrival")
        launch = path["launch"]
    else:
        launch = 0.0
    start_delay = first["arrival"] - launch
    cells, wires, depth, slowest = cell_and_wire_delay(points)
    capture = path["capture"]
    skew = capture - launch
    sign = 1.0 if path["check"] == "setup" else -1.0
    if path["check"] == "setup":
        uncertainty = path["edge"] + capture + path["crpr"] - path["margin"] - path["required"]
    else:
        uncertainty = path["required"] - path["edge"] - capture - path["crpr"] - path["margin"]
    parts = {
        "edge": sign * path["edge"],
        "memory": -sign * start_delay if path["start_macro"] else 0.0,
        "start": 0.0 if path["start_macro"] else -sign * start_delay,
        "cells": -sign * cells,
        "wires": -sign * wires,
        "skew": sign * skew,
        "crpr": sign * path["crpr"],
        "margin": -path["margin"],
        "uncertainty": -uncertainty,
    }
    total = sum(parts.values())
    if abs(total - path["slack"]) > TOLERANCE_PS:
        raise Failure(f"{path['family']} {path['check']}: the parts add to {total:.2f} ps, "
                      f"not the slack {path['slack']:.2f} ps")
    if abs(first["arrival"] + cells + wires - path["arrival"]) > TOLERANCE_PS:
        raise Failure(f"{path['family']} {path['check']}: the points end at {first['arrival'] + cells + wires:.2f} ps, "
                      f"not at the data arrival {path['arrival']:.2f} ps")
    path.update(parts=parts, launch_latency=launch, start_delay=start_delay, depth=depth, slowest=slowest,
                uncertainty=uncertainty, skew=skew)


# The timer's own report of the same path must give the same launch clock,
# uncertainty and slack as the split.
PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)")
UNCERTAINTY_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\b")


def check_report(path, report):
    try:
        text = open(report).read()
    except OSError as error:
        raise Failure(f"{path['family']} {path['check']}: {error}")
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    for block in blocks:
        pins = [(float(match.group(2)), match.group(3)) for match in map(PIN_LINE.match, block.splitlines()) if match]
        names = [name for _, name in pins]
        if path["start"] in names and path["end"] in names:
            break
    else:
        raise Failure(f"{path['family']} {path['check']}: {report} holds no path from {path['start']} to {path['end']}")
    lines = block.splitlines()
    where = names.index(path["start"])
    if path["start_instance"]:
        clock_time, clock_pin = pins[where - 1] if where else (None, "")
        if not clock_pin.startswith(path["start_instance"] + "/"):
            raise Failure(f"{path['family']} {path['check']}: {report} shows no clock pin before {path['start']}")
        if abs(clock_time - path["launch_latency"]) > REPORT_TOLERANCE_PS:
            raise Failure(f"{path['family']} {path['check']}: launch clock {path['launch_latency']:.3f} ps here, "
                          f"{clock_time:.3f} ps in {report}")
    shown = [float(match.group(1)) for match in map(UNCERTAINTY_LINE.match, lines) if match]
    uncertainty = abs(shown[-1]) if shown else 0.0
    if abs(uncertainty - path["uncertainty"]) > REPORT_TOLERANCE_PS:
        raise Failure(f"{path['family']} {path['check']}: uncertainty {path['uncertainty']:.3f} ps here, "
                      f"{uncertainty:.3f} ps in {report}")
    slacks = [float(match.group(1)) for match in map(SLACK_LINE.match, lines) if match]
    if not slacks or abs(slacks[-1] - path["slack"]) > REPORT_TOLERANCE_PS:
        raise Failure(f"{path['family']} {path['check']}: slack {path['slack']:.3f} ps here, "
                      f"{slacks[-1] if slacks else 'none'} in {report}")


# ----------------------------------------------------------------------------
# Families that match nothing
# ----------------------------------------------------------------------------

def check_families(families, sessions):
    problems = []
    for session in sessions:
        tag = session["corner"]
        listed = {family["name"] for family in families}
        seen = {name for name, _, _, _ in session["patterns"]}
        for name in sorted(seen - listed):
            problems.append(f"{tag}: the session timed {name}, which the list does not hold")
        for name, option, pattern, count in session["patterns"]:
            if count == 0:
                problems.append(f"{tag}: family {name}: {option} {pattern} matches nothing")
        for name, check in session["nopath"]:
            problems.append(f"{tag}: family {name}: no {check} path")
        for family in families:
            if family["name"] not in seen:
                problems.append(f"{tag}: family {family['name']} was not timed")
                continue
            unmatched = any(count == 0 for name, _, _, count in session["patterns"] if name == family["name"])
            for check in session["checks"]:
                if not unmatched and (family["name"], check) not in session["paths"] and \
                        (family["name"], check) not in session["nopath"]:
                    problems.append(f"{tag}: family {family['name']} has no {check} result")
    if problems:
        raise Failure(f"{len(problems)} problems in the families:\n  " + "\n  ".join(problems))


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

COLUMNS = (("edge", "edge", 8), ("memory", "memory", 7), ("start", "ck-q", 7), ("cells", "cells", 8),
           ("wires", "wires", 7), ("skew", "skew", 7), ("crpr", "crpr", 6), ("margin", "setup", 7),
           ("uncertainty", "unc", 6))


def table(session, check, families):
    name_width = max(len(family["name"]) for family in families)
    margin_label = "setup" if check == "setup" else "hold"
    head = f"{'family':{name_width}s} {'slack':>8s} {'fail':>5s} {'depth':>5s}"
    for _, label, width in COLUMNS:
        head += f" {margin_label if label == 'setup' else label:>{width}s}"
    lines = [head + "  start unit > end unit", "-" * (len(head) + 24)]
    for family in families:
        path = session["paths"][(family["name"], check)]
        row = f"{family['name']:{name_width}s} {path['slack']:8.2f} {path['failing']:5d} {path['depth']:5d}"
        for key, _, width in COLUMNS:
            row += f" {path['parts'][key] + 0.0:{width}.2f}"
        lines.append(row + f"  {unit_of(path['start_instance'])} > {unit_of(path['end_instance'])}")
    return lines


def pin_table(session, check, families):
    name_width = max(len(family["name"]) for family in families)
    lines = []
    for family in families:
        path = session["paths"][(family["name"], check)]
        slowest = f"{path['slowest'][1]} {path['slowest'][0]:.2f} ps" if path["depth"] else "no cell"
        lines += [f"{family['name']:{name_width}s}  {family['description']}",
                  f"{'':{name_width}s}  from {path['start']} ({path['start_master']})",
                  f"{'':{name_width}s}  to   {path['end']} ({path['end_master']}, {path['role']})",
                  f"{'':{name_width}s}  launch clock {path['launch_latency']:.2f} ps, capture clock "
                  f"{path['capture']:.2f} ps, slowest cell {slowest}"]
    return lines


# Families named PREFIX_INDEX_KIND, such as the eight accumulate loops, in one
# table a prefix, with a row for each kind and a column for each index
def indexed_tables(session, check, families):
    groups = {}
    for family in families:
        match = INDEXED.match(family["name"])
        if match:
            prefix, index, kind = match.groups()
            groups.setdefault(prefix, {}).setdefault(kind, {})[int(index)] = \
                session["paths"][(family["name"], check)]["slack"]
    lines = []
    for prefix, kinds in groups.items():
        indices = sorted({index for row in kinds.values() for index in row})
        width = max(len(prefix), *(len(kind) for kind in kinds))
        lines.append(f"{prefix:{width}s} " + " ".join(f"{index:>8d}" for index in indices))
        worst = {}
        for kind, row in kinds.items():
            lines.append(f"{kind:{width}s} " + " ".join(f"{row[index]:8.2f}" if index in row else f"{'-':>8s}"
                                                        for index in indices))
            for index, slack in row.items():
                worst[index] = min(slack, worst.get(index, slack))
        lines += [f"{'worst':{width}s} " + " ".join(f"{worst[index]:8.2f}" for index in indices), ""]
    return lines


def matches(pattern, pin, instance):
    if pattern.startswith("port:"):
        return not instance and fnmatchcase(pin, pattern[len("port:"):])
    if "/" in pattern:
        return fnmatchcase(pin, pattern)
    return bool(instance) and fnmatchcase(instance, pattern)


# A failing endpoint is held by a family when its worst path starts and ends
# where the family's patterns say. A -through point is taken as met only
# where it names the start pin, as the read data of a register file does.
def holds(family, end):
    start = (end["start"], end["start_instance"])
    finish = (end["end"], end["end_instance"])
    froms = [pattern for option, pattern in family["options"] if option == "-from"]
    tos = [pattern for option, pattern in family["options"] if option == "-to"]
    throughs = [pattern for option, pattern in family["options"] if option == "-through"]
    return (not froms or any(matches(pattern, *start) for pattern in froms)) and \
        (not tos or any(matches(pattern, *finish) for pattern in tos)) and \
        all(matches(pattern, *start) for pattern in throughs)


def unit_groups(session, check, families):
    groups = {}
    for end in session["failing"]:
        if end["check"] != check:
            continue
        key = (unit_of(end["start_instance"]), unit_of(end["end_instance"]))
        group = groups.setdefault(key, {"count": 0, "outside": 0, "worst": None})
        group["count"] += 1
        group["outside"] += not any(holds(family, end) for family in families)
        if group["worst"] is None or end["slack"] < group["worst"]["slack"]:
            group["worst"] = end
    if not groups:
        return ["No endpoint fails."], 0
    width = max(len(f"{start} > {end}") for start, end in groups)
    lines = [f"{'start unit > end unit':{width}s} {'ends':>5s} {'none':>5s} {'worst':>8s}  families of the worst",
             "-" * (width + 60)]
    outside = 0
    for key, group in sorted(groups.items(), key=lambda item: item[1]["worst"]["slack"]):
        names = [family["name"] for family in families if holds(family, group["worst"])]
        outside += group["outside"]
        lines.append(f"{key[0] + ' > ' + key[1]:{width}s} {group['count']:5d} {group['outside']:5d} "
                     f"{group['worst']['slack']:8.2f}  " + (", ".join(names) if names else "none"))
    lines += ["", f"{sum(group['count'] for group in groups.values())} failing endpoints, {outside} of them in no family."]
    return lines, outside


def write_record(arguments, families, sessions):
    first = sessions[0]
    placement = first["parasitics"] == "placement"
    period, propagated = first["clocks"]["clk_core"]
    lines = [f"# Path families of {project_path(first['database'])}, " + ("placed" if placement else "routed"),
             "# Generated by scripts/path_families.py from the sessions of scripts/path_families.tcl; do not edit.",
             f"# Command: {arguments.command}",
             f"# Database: {file_identity(first['database'])}",
             "# Parasitics: " + ("the placement stage's wire estimate, clocks ideal" if placement else
                                 ", ".join(f"{s['corner']} {file_identity(s['spef'])}" for s in sessions) +
                                 ", clocks propagated"),
             f"# Constraints: {file_identity(first['sdc'])}, clk_core period {period:.2f} ps",
             f"# Families: {file_identity(arguments.list)}, {len(families)} families",
             f"# Commit: {commit()}",
             "# Sessions: " + ", ".join(f"{s['corner']} ({', '.join(s['checks'])})" for s in sessions),
             "",
             "Times in ps. Each row is the worst path of one family, and its parts are signed shares of its",
             "slack, so that a row adds up to the slack: the capture edge, the memory access (clock pin to",
             "read data of a register file or SRAM), the clock-to-output of a flip-flop (or a port's input",
             "delay), cell and wire delay, the clock skew (capture minus launch clock arrival), the clock",
             "reconvergence credit, the setup or hold time of the endpoint (the clock gating time at a gate",
             "enable, the output delay at a port) and the clock uncertainty. A split that misses the slack by",
             f"more than {TOLERANCE_PS} ps is refused. Depth counts the cells between start and end, and fail",
             "counts the family's endpoints with negative slack. A path from an input port has no launch clock,",
             "so its input delay holds the clock arrival that the constraints take as the port's reference, and",
             "its skew is the whole capture clock arrival.", ""]
    uncovered_total = 0
    section = 0
    for session in sessions:
        for check in session["checks"]:
            section += 1
            worst = session["worst"].get(check)
            lines += [f"{section}. {check.capitalize()} at {session['corner']}, worst slack over all endpoints "
                      f"{worst:.2f} ps", ""]
            lines += table(session, check, families) + [""]
            lines += [f"{section}.1 Slack of the accumulate loops by bank", ""]
            lines += indexed_tables(session, check, families)
            lines += [f"{section}.2 Failing endpoints by start and end unit: their count, how many no family holds,",
                      "the worst slack and the families that hold the worst endpoint", ""]
            group_lines, uncovered = unit_groups(session, check, families)
            uncovered_total += uncovered
            lines += group_lines + [""]
            lines += [f"{section}.3 Start and end of each family's worst path", ""]
            lines += pin_table(session, check, families) + [""]
    open(arguments.out, "w").write("\n".join(lines).rstrip() + "\n")
    return uncovered_total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the CORNER session files")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--list", required=True, help="family list")
    parser.add_argument("--out", required=True, help="record to write")
    parser.add_argument("--command", default="make path_families", help="command named in the header")
    arguments = parser.parse_args()
    try:
        families = read_list(arguments.list)
        sessions = [read_session(arguments.sessions, corner) for corner in arguments.corners]
        if len({session["database"] for session in sessions}) != 1:
            raise Failure("the sessions read different databases")
        check_families(families, sessions)
        uncovered = write_record(arguments, families, sessions)
    except Failure as error:
        sys.exit(f"path_families: {error}")
    print(f"path_families: wrote {arguments.out}" +
          (f"; {uncovered} failing endpoints are in no family" if uncovered else ""))


if __name__ == "__main__":
    main()
