#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv.py   eqcheck job of a netlist against the RTL reference
# ----------------------------------------------------------------------------
"""Prepare an eqcheck folder and run the proof; exit 0 only on EQUIVALENT."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def drop_port(text, port):
    """Take an output port off a netlist copy, keeping its net as a wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput\s+(\[[^\]]+\]\s*)?{port}\s*;", rf"wire \1{port};", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--budget", default="1200")
    args = parser.parse_args()

    # eqcheck refuses linked paths and inputs in its own folder
    work = os.path.realpath(args.dir)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = os.path.basename(args.reference)
    shutil.copy(args.reference, os.path.join(inputs, reference))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, reference + ".boxes"))
    shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "stages"))

    netlist = os.path.basename(args.netlist)
    text = open(args.netlist).read()
    for port in args.drop_port:
        text = drop_port(text, port)
    open(os.path.join(inputs, netlist), "w").write(text)

    lines = [
        "input_paths:",
        f"  - ['in/{reference}', 'in/{reference}.boxes']",
        f"  - ['in/{netlist}', 'in/{reference}.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: ['{args.clock}']",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: eqcheck_report.json",
    ]
    if args.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constant)
        lines.append("constants: {" + pairs + "}")
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(lines) + "\n")

    with open(os.path.join(work, "eq.log"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"],
                                cwd=work, stdout=log, stderr=subprocess.STDOUT)
    verdict = [line for line in open(os.path.join(work, "eq.log")) if "Verdict" in line]
    print(verdict[-1].strip() if verdict else "equiv: eqcheck printed no verdict")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
