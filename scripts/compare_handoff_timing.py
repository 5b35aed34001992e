#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_handoff_timing.py   Hand-off view timing against a sign-off run
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

from provenance import commit, sha256

FIGURES = ["setup WNS", "hold WNS", "input setup", "input hold", "output setup", "output hold"]
REFERENCE = re.compile(r"-reference_pin \[get_pins \{(.*?)\}\]")
WARNING = re.compile(r"warning|error", re.I)


class Missing(Exception):
    pass


def read_rows(path):
    """Rows of a tab-separated timing record, split into fields."""
    if not path.is_file():
        raise Missing(f"no {path}")
    return [line.split("\t") for line in path.read_text().splitlines() if line]


def port_figures(rows, scale):
    """Worst slack of the endpoints whose worst path starts at an input
    port, and of the output ports, for setup (max) and hold (min), in ps."""
    inputs = {row[1] for row in rows if row[0] == "port" and len(row) > 2 and row[2] == "input"}
    if not inputs:
        raise Missing("no input port listed")
    worst = {}
    for row in rows:
        if row[0] != "slack":
            continue
        side, is_port, slack, start = row[1], row[3], float(row[4]) * scale, row[6]
        check = "setup" if side == "max" else "hold"
        keys = []
        if start in inputs:
            keys.append(f"input {check}")
        if is_port == "1":
            keys.append(f"output {check}")
        for key in keys:
            worst[key] = min(worst.get(key, slack), slack)
    for key in ("input setup", "input hold", "output setup", "output hold"):
        if key not in worst:
            raise Missing(f"no endpoint gives the {key} slack")
    return worst


def signoff_figures(run, report, mode, corner):
    folder = run / "timing" / mode / corner
    figures = {}
    for name, key in (("setup WNS", "setup"), ("hold WNS", "hold")):
        value = report.get("figures", {}).get(f"{key}_slack_{mode}_{corner}_ns")
        if value is None:
            raise Missing(f"report.json has no {key}_slack_{mode}_{corner}_ns")
        figures[name] = value * 1000
    rows = read_rows(folder / "sta.tsv")
    figures.update(port_figures(rows, 1000))
    references = {row[2] for row in rows if row[0] == "reference"}
    return figures, references, folder / "effective.sdc"


def handoff_figures(timing, mode, corner):
    base = timing / f"{mode}_{corner}"
    rows = read_rows(base.with_suffix(".tsv"))
    if rows[-1] != ["end"]:
        raise Missing(f"{base}.tsv is incomplete")
    figures = {}
    for row in rows:
        if row[0] == "worst":
            figures["setup WNS" if row[1] == "max" else "hold WNS"] = float(row[2])
    if len(figures) != 2:
        raise Missing(f"{base}.tsv lacks a worst slack")
    figures.update(port_figures(rows, 1))
    log = base.with_suffix(".log")
    if not log.is_file():
        raise Missing(f"no {log}")
    warnings = [line for line in log.read_text().splitlines() if WARNING.search(line)]
    return figures, warnings, base.with_suffix(".sdc")


def constraint_lines(path):
    """Constraints as the timer wrote them back, with the reference pin left
    out, since each timer may pick another register of the same arrival."""
    if not path.is_file():
        raise Missing(f"no {path}")
    lines = set()
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        lines.add(REFERENCE.sub("-reference_pin REFERENCE", line))
    return lines


def same_spef(ours, theirs):
    """Equal apart from the header's date, program and version lines."""
    if not ours.is_file() or not theirs.is_file():
        return "not compared (file missing)"
    header = (b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION")
    with open(ours, "rb") as first, open(theirs, "rb") as second:
        for line_first, line_second in zip(first, second):
            if line_first.startswith(header) and line_second.startswith(header):
                continue
            if line_first != line_second:
                return "differs"
        if first.read(1) or second.read(1):
            return "differs"
    return "identical apart from the header"


def main():
    parser = argparse.ArgumentParser(description="Compare hand-off view timing with a sign-off run.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off run folder, holding report.json and timing/")
    parser.add_argument("--def", dest="layout", required=True, help="the revision's routed DEF, as sign-off names it")
    parser.add_argument("--constraints", required=True, help="folder of the committed MODE.sdc files")
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off SDC files")
    parser.add_argument("--spef-dir", help="folder of the hand-off SPEF files, compared with sign-off's")
    parser.add_argument("--timing", required=True, help="folder of the hand-off timing sessions")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    run = Path(arguments.signoff)
    failures = []
    lines = [
        f"# {Path(arguments.out).name}   Hand-off SDC timing against sign-off",
        f"# Generated by: {' '.join([Path(sys.argv[0]).as_posix()] + sys.argv[1:])}",
        f"# Commit: {commit()}",
        f"# Sign-off run: {run} ; hand-off views: {arguments.sdc_dir}, revision {arguments.revision}",
        f"# Slack in ps; a figure fails when the two differ by more than {arguments.tolerance:g} ps.",
        "",
    ]

    # Same layout and constraints as the sign-off run
    report = {}
    try:
        report = json.loads((run / "report.json").read_text())
        lines.append(f"Sign-off verdict: {report.get('verdict', 'none')}")
        inputs = report.get("inputs", {})
        checked = [arguments.layout] + [f"{arguments.constraints}/{mode}.sdc" for mode in arguments.modes]
        for path in checked:
            recorded = inputs.get(path)
            if recorded is None:
                failures.append(f"the sign-off run lists no input {path}")
            elif recorded != sha256(path):
                failures.append(f"the sign-off run read another {path}")
            else:
                lines.append(f"Same input as sign-off: {path}")
    except (OSError, ValueError) as error:
        failures.append(f"sign-off report unreadable: {error}")
    lines.append("")

    # Figures
    lines.append(f"{'mode':<6} {'corner':<6} {'figure':<13} {'sign-off':>9} {'hand-off':>9} {'difference':>10}  result")
    references = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            try:
                theirs, their_pins, their_sdc = signoff_figures(run, report, mode, corner)
                ours, warnings, our_sdc = handoff_figures(Path(arguments.timing), mode, corner)
            except Missing as error:
                failures.append(f"{mode} {corner}: {error}")
                lines.append(f"{mode:<6} {corner:<6} {'all':<13} {'':>9} {'':>9} {'':>10}  FAIL (missing: {error})")
                continue
            for figure in FIGURES:
                difference = round(ours[figure] - theirs[figure], 1) + 0.0
                result = "pass" if abs(difference) <= arguments.tolerance else "FAIL"
                if result == "FAIL":
                    failures.append(f"{mode} {corner} {figure}: {ours[figure]:.1f} against {theirs[figure]:.1f} ps")
                lines.append(f"{mode:<6} {corner:<6} {figure:<13} {theirs[figure]:>9.1f} {ours[figure]:>9.1f} "
                             f"{difference:>+10.1f}  {result}")
            for warning in warnings:
                failures.append(f"{mode} {corner}: the timer warned: {warning}")

            try:
                added = constraint_lines(our_sdc) - constraint_lines(their_sdc)
                dropped = constraint_lines(their_sdc) - constraint_lines(our_sdc)
            except Missing as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            if added or dropped:
                failures.append(f"{mode} {corner}: {len(added)} constraints held only by the hand-off session "
                                f"and {len(dropped)} only by sign-off, such as "
                                f"{(sorted(added) or sorted(dropped))[0]}")
            else:
                references.append(f"{mode:<6} {corner:<6} constraints as held by the timer equal sign-off's")

            handoff_sdc = Path(arguments.sdc_dir) / f"{arguments.top}_{arguments.revision}_{mode}_{corner}.sdc"
            ours_pins = set(REFERENCE.findall(handoff_sdc.read_text())) if handoff_sdc.is_file() else set()
            if not handoff_sdc.is_file():
                failures.append(f"{mode} {corner}: no {handoff_sdc}")
            references.append(f"{mode:<6} {corner:<6} reference pin, sign-off: {', '.join(sorted(their_pins)) or 'none'}")
            references.append(f"{mode:<6} {corner:<6} reference pin, hand-off: {', '.join(sorted(ours_pins)) or 'none'}")
            if bool(their_pins) != bool(ours_pins):
                failures.append(f"{mode} {corner}: only one side counts port delays from a reference pin")

    lines += ["", *references]

    if arguments.spef_dir:
        lines.append("")
        for corner in arguments.corners:
            ours = Path(arguments.spef_dir) / f"{arguments.top}_{arguments.revision}_{corner}.spef"
            lines.append(f"SPEF {corner}: {same_spef(ours, run / 'parasitics' / f'{corner}.spef')}")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    compared = len(arguments.modes) * len(arguments.corners)
    lines.append(f"compare_handoff_timing: {verdict}, {compared} mode and corner pairs, {len(failures)} failures")

    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
