#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_points.py   eqcheck sweep of the points where two netlists differ
# ----------------------------------------------------------------------------
"""Compare two netlists point by point with eqcheck's sweep (search: points)
and write the compare points that differ, one a line, with the count of
points left undecided. Exit 0 when the sweep ended with every point decided,
1 otherwise."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1200")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # eqcheck refuses linked paths and inputs in its own folder
    work = os.path.realpath(args.dir)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    shutil.copy(args.golden, os.path.join(work, "in", "golden.v"))
    shutil.copy(args.candidate, os.path.join(work, "in", "candidate.v"))
    lines = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.libs) + "]",
        "registers: paired",
        "search: points",
        f"clock: ['{args.clock}']",
        "max_reported_differences: 100000",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    if args.constant:
        lines.append("constants: {" + ", ".join(item.replace("=", ": ") for item in args.constant) + "}")
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(lines) + "\n")

    with open(os.path.join(work, "eq.log"), "w") as log:
        subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    verdicts = [line for line in open(os.path.join(work, "eq.log")) if "Verdict" in line]
    match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", verdicts[-1]) \
        if verdicts else None
    try:
        failing = json.load(open(os.path.join(work, "report.json")))["diagnosis"]["failing"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        failing = None
        print(f"equiv_points: no list of differing points in report.json ({error})")
    if not match or failing is None or len(failing) != int(match.group(1)):
        print("equiv_points: the sweep's verdict could not be read: " + (verdicts[-1].strip() if verdicts else "none"))
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"# Compare points that differ; eqcheck sweep of {args.golden} against {args.candidate}\n")
        handle.write(f"# undecided {match.group(2)}\n")
        for point in failing:
            handle.write(f"{point['golden']}\t{point['candidate']}\n")
    print(f"equiv_points: {match.group(1)} points differ, {match.group(2)} undecided")
    return 0 if match.group(2) == "0" else 1


if __name__ == "__main__":
    sys.exit(main())
