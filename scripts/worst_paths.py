#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py   Worst paths and transition census over all sessions
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

from provenance import commit, file_identity

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PATH_COUNT = 5
DATA_LIMIT = 90.0
BASE_LIMIT = 120.0
WATCH_FLOOR = 80.0
LOW_FLOOR = 70.0

# Causes, in the order in which they are tried
HIGH_FANOUT = 16
LONG_WIRE_UM = 50.0
WIRE_SLEW_PS = 10.0


class Failure(Exception):
    pass


def unit_of(instance):
    if not instance:
        return "(port)"
    cut = instance.rfind(".")
    if cut < 0:
        return "(top)"
    unit = instance[:cut]
    return unit[:-len(".u_ram")] if unit.endswith(".u_ram") else unit


# ----------------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------------

def read_session(folder, mode, corner):
    stem = os.path.join(folder, f"{mode}_{corner}")
    session = {"mode": mode, "corner": corner, "paths": {"setup": [], "hold": []}, "nets": [],
               "totals": {}, "clocks": {}}
    points = {}
    try:
        lines = open(stem + ".tsv").read().splitlines()
    except OSError as error:
        raise Failure(f"session {mode} {corner}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "session":
                session["database"], session["spef"], session["sdc"] = fields[3:6]
            elif kind == "clock":
                session["clocks"][fields[1]] = float(fields[2])
            elif kind == "path":
                check = fields[1]
                session["paths"][check].append({
                    "check": check, "start": fields[2], "end": fields[3], "slack": float(fields[4]),
                    "arrival": float(fields[5]), "required": float(fields[6]), "margin": float(fields[7]),
                    "edge": float(fields[8]), "capture": float(fields[9]),
                    "launch": float(fields[10]) if fields[10] else None, "role": fields[11],
                    "start_instance": fields[12], "start_master": fields[13], "start_macro": fields[14] == "1",
                    "end_instance": fields[15], "end_master": fields[16], "end_macro": fields[17] == "1",
                    "mode": mode, "corner": corner})
            elif kind == "point":
                points.setdefault((fields[1], fields[2]), []).append({
                    "pin": fields[3], "direction": fields[4], "instance": fields[5], "master": fields[6],
                    "arrival": float(fields[7])})
            elif kind == "net":
                session["nets"].append({
                    "kind": fields[1], "net": fields[2], "slew": float(fields[3]), "worst_pin": fields[4],
                    "driver": fields[5], "driver_master": fields[6], "driver_macro": fields[7] == "1",
                    "driver_slew": float(fields[8]), "loads": int(fields[9]), "length": float(fields[10]),
                    "capacitance": float(fields[11]), "wire_capacitance": float(fields[12]),
                    "slack": float(fields[13]), "found": fields[14], "unit": fields[15]})
            elif kind == "nets":
                session["totals"][fields[1]] = (int(fields[2]), float(fields[3]), fields[4])
            elif kind == "wire_capacitance":
                session["wire_capacitance"] = float(fields[1]) / 1000.0
            elif kind == "unannotated":
                raise Failure(f"session {mode} {corner}: net {fields[2]} has no parasitics")
            else:
                raise Failure(f"{stem}.tsv:{number}: unknown record {kind}")
        except (IndexError, ValueError) as error:
            raise Failure(f"{stem}.tsv:{number}: cannot read the line ({error})")
    if set(session["totals"]) != {"data", "clock"} or "wire_capacitance" not in session:
        raise Failure(f"session {mode} {corner}: the net census is missing")
    for check in ("setup", "hold"):
        if not session["paths"][check]:
            raise Failure(f"session {mode} {corner}: no {check} path")
        reports = {}
        try:
            for entry in json.load(open(f"{stem}.{check}.json"))["checks"]:
                reports[(entry["startpoint"], entry["endpoint"])] = entry
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f"session {mode} {corner}: the {check} report cannot be read ({error})")
        for path in session["paths"][check]:
            path["points"] = points.get((check, path["end"]), [])
            report = reports.get((path["start"], path["end"]))
            if not path["points"] or report is None:
                raise Failure(f"session {mode} {corner}: {check} path to {path['end']} has no points or report")
            path["crpr"] = float(report.get("crpr", 0.0)) * 1e12
            if path["launch"] is None and report.get("source_clock_path"):
                path["launch"] = report["source_clock_path"][-1]["arrival"] * 1e12
            split_path(path, session["clocks"])
    return session


# ----------------------------------------------------------------------------
# Where the delay goes
# ----------------------------------------------------------------------------

def cell_and_wire_delay(points):
    cells = wires = 0.0
    levels = 0
    slowest = (0.0, "")
    for before, point in zip(points, points[1:]):
        step = point["arrival"] - before["arrival"]
        same_cell = point["instance"] and point["instance"] == before["instance"]
        if same_cell and before["direction"] == "input" and point["direction"] == "output":
            cells += step
            levels += 1
            if step > slowest[0]:
                slowest = (step, point["master"])
        else:
            wires += step
    return cells, wires, levels, slowest


def split_path(path, clocks):
    points = path["points"]
    first = points[0]
    if first["instance"]:
        if path["launch"] is None:
            raise Failure(f"{path['check']} path to {path['end']}: no launch clock arrival")
        launch = path["launch"]
        start_delay = first["arrival"] - launch
    else:
        launch = 0.0
        start_delay = first["arrival"]
    cells, wires, levels, slowest = cell_and_wire_delay(points)
    capture = path["capture"]
    if path["check"] == "setup":
        uncertainty = path["edge"] + capture + path["crpr"] - path["margin"] - path["required"]
        skew = capture - launch + path["crpr"]
        total = path["edge"] - uncertainty - path["margin"] - start_delay - cells - wires + skew
    else:
        uncertainty = path["required"] - path["edge"] - capture - path["crpr"] - path["margin"]
        skew = capture - launch + path["crpr"]
        total = start_delay + cells + wires - uncertainty - path["margin"] - skew - path["edge"]
    if abs(total - path["slack"]) > 0.05:
        raise Failure(f"{path['check']} path to {path['end']}: the parts add to {total:.2f} ps, "
                      f"not the slack {path['slack']:.2f} ps")
    path.update(launch_latency=launch, start_delay=start_delay, cells=cells, wires=wires, levels=levels,
                slowest=slowest, uncertainty=uncertainty, skew=skew,
                period=clocks.get("clk_core") if path["edge"] else 0.0)


def start_label(path):
    if not path["start_instance"]:
        return "input delay"
    if path["start_macro"]:
        return "macro clock-to-output"
    return "clock-to-output"


def margin_label(path):
    if path["role"].startswith("output"):
        return "output delay"
    if path["end_macro"]:
        return f"macro {path['check']} time"
    return f"{path['check']} time"


def worst(sessions, check):
    best = {}
    for session in sessions:
        for path in session["paths"][check]:
            known = best.get(path["end"])
            if known is None or path["slack"] < known["slack"]:
                best[path["end"]] = path
    return sorted(best.values(), key=lambda path: path["slack"])[:PATH_COUNT]


# ----------------------------------------------------------------------------
# Sign-off's figures for the same layout
# ----------------------------------------------------------------------------

def read_signoff(folder):
    try:
        figures = json.load(open(os.path.join(folder, "report.json")))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"sign-off report in {folder} cannot be read ({error})")
    signoff = {"folder": folder, "worst": {}, "ends": {}, "slew": {}}
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise Failure(f"sign-off report has no {key}")
                signoff["worst"][(check, mode, corner)] = figures[key] * 1000.0
            facts = os.path.join(folder, "timing", mode, corner, "sta.tsv")
            try:
                for line in open(facts):
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "slack" and len(fields) >= 6 and fields[2].split()[-1] in ("setup", "hold"):
                        key = (fields[2].split()[-1], mode, corner, fields[5])
                        slack = float(fields[4]) * 1000.0
                        signoff["ends"][key] = min(slack, signoff["ends"].get(key, slack))
            except (OSError, ValueError) as error:
                raise Failure(f"sign-off facts {facts} cannot be read ({error})")
            slews = os.path.join(folder, "timing", mode, corner, "max_slew.rpt")
            try:
                for line in open(slews):
                    fields = line.split()
                    if len(fields) >= 4 and fields[-1] in ("(MET)", "(VIOLATED)"):
                        signoff["slew"][(mode, corner)] = (fields[0], float(fields[2]) * 1000.0)
            except (OSError, ValueError) as error:
                raise Failure(f"sign-off slew report {slews} cannot be read ({error})")
            if (mode, corner) not in signoff["slew"]:
                raise Failure(f"sign-off slew report {slews} names no pin")
    return signoff


# ----------------------------------------------------------------------------
# Transition causes
# ----------------------------------------------------------------------------

def causes(net):
    found = []
    if net["driver_macro"]:
        found.append("macro output pin")
    if net["driver_master"] == "(port)":
        found.append("input port")
    if net["loads"] >= HIGH_FANOUT:
        found.append("high fanout")
    if net["length"] >= LONG_WIRE_UM or net["slew"] - net["driver_slew"] >= WIRE_SLEW_PS:
        found.append("long wire")
    if not found:
        found.append("weak driver")
    return found


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def slack_text(slack):
    return "-" if slack != slack or abs(slack) > 1e9 else f"{slack:.2f}"


def header(title, arguments, sessions):
    first = sessions[0]
    lines = [f"# {title}",
             "# Generated by scripts/worst_paths.py from the sessions of scripts/worst_paths.tcl; do not edit.",
             f"# Command: {arguments.command}",
             f"# Database: {file_identity(first['database'])}",
             f"# Parasitics: {file_identity(first['spef'])}",
             f"# Commit: {commit()}",
             "# Sessions: one corner and one mode each, " + ", ".join(s["mode"] + " " + s["corner"] for s in sessions),
             ""]
    return lines


def path_lines(paths, signoff):
    lines = []
    for rank, path in enumerate(paths, 1):
        lines += [f"{path['check']} {rank}: slack {path['slack']:.2f} ps, mode {path['mode']}, corner {path['corner']}",
                  f"  start  {path['start']}  ({path['start_master']}, unit {unit_of(path['start_instance'])})",
                  f"  end    {path['end']}  ({path['end_master']}, unit {unit_of(path['end_instance'])})"]
        if path["check"] == "setup":
            lines += [f"  {'clock period':34s} {path['period']:9.2f}",
                      f"  {'uncertainty':34s} {-path['uncertainty']:9.2f}",
                      f"  {margin_label(path):34s} {-path['margin']:9.2f}",
                      f"  {start_label(path):34s} {-path['start_delay']:9.2f}",
                      f"  {'cell delay, ' + str(path['levels']) + ' cells':34s} {-path['cells']:9.2f}",
                      f"  {'wire delay':34s} {-path['wires']:9.2f}",
                      f"  {'clock skew, capture - launch + CRPR':34s} {path['skew']:9.2f}"]
        else:
            lines += [f"  {start_label(path):34s} {path['start_delay']:9.2f}",
                      f"  {'cell delay, ' + str(path['levels']) + ' cells':34s} {path['cells']:9.2f}",
                      f"  {'wire delay':34s} {path['wires']:9.2f}",
                      f"  {margin_label(path):34s} {-path['margin']:9.2f}",
                      f"  {'uncertainty':34s} {-path['uncertainty']:9.2f}",
                      f"  {'clock skew, capture - launch + CRPR':34s} {-path['skew']:9.2f}"]
        lines += [f"  {'slack':34s} {path['slack']:9.2f}",
                  f"  launch clock {path['launch_latency']:.2f} ps, capture clock {path['capture']:.2f} ps, "
                  f"CRPR {path['crpr']:.2f} ps, " + (f"slowest cell {path['slowest'][1]} {path['slowest'][0]:.2f} ps"
                                                      if path["levels"] else "no cell between the registers")]
        if signoff:
            key = (path["check"], path["mode"], path["corner"], path["end"])
            if key not in signoff["ends"]:
                raise Failure(f"sign-off has no {path['check']} slack for {path['end']} in {path['mode']} {path['corner']}")
            theirs = signoff["ends"][key]
            lines.append(f"  sign-off slack at this endpoint {theirs:.2f} ps, difference {path['slack'] - theirs:+.2f} ps")
        lines.append("")
    return lines


def write_paths(arguments, sessions, signoff):
    lines = header("Worst setup and hold paths of the routed layout", arguments, sessions)
    lines += ["Times in ps. Each path is the worst to its endpoint over all sessions. Setup parts add to the",
              "slack as period - uncertainty - setup time - clock-to-output - cells - wires + skew, and hold",
              "parts as clock-to-output + cells + wires - hold time - uncertainty - skew.", ""]
    lines += ["Worst slack by session", ""]
    lines.append(f"{'mode':6s} {'corner':6s} {'setup':>10s} {'hold':>10s}" +
                 (f" {'sign-off setup':>15s} {'sign-off hold':>14s}" if signoff else ""))
    for session in sessions:
        setup = session["paths"]["setup"][0]["slack"]
        hold = session["paths"]["hold"][0]["slack"]
        row = f"{session['mode']:6s} {session['corner']:6s} {setup:10.2f} {hold:10.2f}"
        if signoff:
            row += (f" {signoff['worst'][('setup', session['mode'], session['corner'])]:15.2f}"
                    f" {signoff['worst'][('hold', session['mode'], session['corner'])]:14.2f}")
        lines.append(row)
    if signoff:
        lines += ["", f"Sign-off figures from {signoff['folder']}/report.json and timing/MODE/CORNER/sta.tsv."]
    lines += ["", "Five worst setup paths", ""] + path_lines(worst(sessions, "setup"), signoff)
    lines += ["Five worst hold paths", ""] + path_lines(worst(sessions, "hold"), signoff)
    open(arguments.paths, "w").write("\n".join(lines).rstrip() + "\n")


def write_transitions(arguments, sessions, signoff):
    lines = header("Net transitions of the routed layout", arguments, sessions)
    lines += [f"Slews in ps, the largest at any pin of the net. Scan enable is lifted from case analysis for the",
              f"census. Causes: macro output pin, input port, high fanout ({HIGH_FANOUT} loads or more), long wire",
              f"({LONG_WIRE_UM:.0f} um or more, or {WIRE_SLEW_PS:.0f} ps or more gained along the wire), weak driver "
              f"(none of these).", ""]
    by_key = {(s["mode"], s["corner"]): s for s in sessions}
    lines.append(f"{'corner':6s} {'data nets':>9s} {'70-80':>6s} {'80-90':>6s} {'90-120':>7s} {'>120':>5s} "
                 f"{'worst data':>10s}  {'net':32s} {'worst clock':>11s}  net")
    for corner in CORNERS:
        session = by_key[("func", corner)]
        other = by_key[("shift", corner)]
        data = [net for net in session["nets"] if net["kind"] == "data"]
        if sorted((n["net"], n["slew"]) for n in data) != sorted(
                (n["net"], n["slew"]) for n in other["nets"] if n["kind"] == "data"):
            lines.append(f"# note: the shift session at {corner} gives other data slews than func")
        low = sum(LOW_FLOOR < net["slew"] <= WATCH_FLOOR for net in data)
        watch = sum(WATCH_FLOOR < net["slew"] <= DATA_LIMIT for net in data)
        middle = sum(DATA_LIMIT < net["slew"] <= BASE_LIMIT for net in data)
        over = sum(net["slew"] > BASE_LIMIT for net in data)
        count, data_slew, data_net = session["totals"]["data"]
        _, clock_slew, clock_net = session["totals"]["clock"]
        lines.append(f"{corner:6s} {count:9d} {low:6d} {watch:6d} {middle:7d} {over:5d} {data_slew:10.2f}  {data_net:32s} "
                     f"{clock_slew:11.2f}  {clock_net}")
    if signoff:
        lines += ["", "Sign-off's worst slew pin (max_slew.rpt) beside this census's worst pin", ""]
        for corner in CORNERS:
            for mode in MODES:
                session = by_key[(mode, corner)]
                data = [net for net in session["nets"] if net["kind"] == "data"]
                pin, slew = signoff["slew"][(mode, corner)]
                if data:
                    mine = max(data, key=lambda net: net["slew"])
                    here = f"{mine['slew']:7.2f} at {mine['worst_pin']}"
                else:
                    # No data net reaches the census floor at this corner, so
                    # only the session's worst net is known, not its pin.
                    _, data_slew, data_net = session["totals"]["data"]
                    here = f"{data_slew:7.2f} on net {data_net}"
                lines.append(f"{mode:6s} {corner:3s} sign-off {slew:7.2f} at {pin}; here {here}")
    lines += ["", "Causes and driver cells of the data nets over 80 ps", ""]
    for corner in CORNERS:
        data = [net for net in by_key[("func", corner)]["nets"] if net["kind"] == "data"]
        for label, low, high in (("80-90", WATCH_FLOOR, DATA_LIMIT), ("over 90", DATA_LIMIT, float("inf"))):
            chosen = [net for net in data if low < net["slew"] <= high]
            by_cause = {}
            by_cell = {}
            for net in chosen:
                key = ", ".join(causes(net))
                by_cause[key] = by_cause.get(key, 0) + 1
                by_cell[net["driver_master"]] = by_cell.get(net["driver_master"], 0) + 1
            summary = "; ".join(f"{key} {count}" for key, count in sorted(by_cause.items(), key=lambda item: -item[1]))
            cells = "; ".join(f"{key} {count}" for key, count in sorted(by_cell.items(), key=lambda item: -item[1]))
            lines.append(f"{corner:3s} {label:8s} {len(chosen):4d}  causes: {summary or '-'}  drivers: {cells or '-'}")
    for corner in CORNERS:
        session = by_key[("func", corner)]
        listed = sorted((net for net in session["nets"] if net["kind"] == "data" and net["slew"] > WATCH_FLOOR),
                        key=lambda net: -net["slew"])
        lines += ["", f"Data nets over {WATCH_FLOOR:.0f} ps at {corner}", ""]
        if not listed:
            lines.append("none")
            continue
        lines.append(f"{'slew':>7s} {'driver slew':>11s} {'loads':>5s} {'wire um':>7s} {'cap fF':>7s} {'slack':>7s}  "
                     f"{'net':28s} {'driver':58s} {'cell':22s} cause; unit (found by)")
        for net in listed:
            lines.append(f"{net['slew']:7.2f} {net['driver_slew']:11.2f} {net['loads']:5d} {net['length']:7.1f} "
                         f"{net['capacitance']:7.2f} {slack_text(net['slack']):>7s}  {net['net']:28s} {net['driver']:58s} "
                         f"{net['driver_master']:22s} {', '.join(causes(net))}; {net['unit']} ({net['found']})")
    open(arguments.transitions, "w").write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the MODE_CORNER session files")
    parser.add_argument("--paths", required=True, help="worst path report to write")
    parser.add_argument("--transitions", required=True, help="transition census to write")
    parser.add_argument("--signoff", help="sign-off output folder of the same layout, for comparison")
    parser.add_argument("--command", default="make worst_paths", help="command named in the headers")
    arguments = parser.parse_args()
    try:
        sessions = [read_session(arguments.sessions, mode, corner) for corner in CORNERS for mode in MODES]
        databases = {s["database"] for s in sessions}
        if len(databases) != 1:
            raise Failure(f"the sessions read different databases: {sorted(databases)}")
        signoff = read_signoff(arguments.signoff) if arguments.signoff else None
        write_paths(arguments, sessions, signoff)
        write_transitions(arguments, sessions, signoff)
    except Failure as error:
        sys.exit(f"worst_paths: {error}")
    print(f"worst_paths: wrote {arguments.paths} and {arguments.transitions}")


if __name__ == "__main__":
    main()
