#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_rtl_points.py   eqcheck sweep of two RTL references, point by point
# ----------------------------------------------------------------------------
"""Compare two references of gatesyn ref point by point with eqcheck's sweep
(search: points, registers paired by name) and write every compare point with
its result: equal, differs, unmatched (a register or clock gate without a
partner) or open. Exit 0 when the sweep ended with every point decided."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

IDENT = r"\\\S+|[A-Za-z_][\w$]*"


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_liberty(paths, wanted):
    """Input pins with their bit names, and output pins, of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        widths = {}
        for found in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
            start = re.search(r"bit_from\s*:\s*(\d+)", found.group(2))
            end = re.search(r"bit_to\s*:\s*(\d+)", found.group(2))
            if start and end:
                widths[found.group(1)] = (int(start.group(1)), int(end.group(1)))
        for found in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = found.group(1)
            if name not in wanted:
                continue
            following = text.find("\n  cell", found.end())
            body = text[found.end():following if following > 0 else len(text)]
            inputs, outputs = [], []
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                if not direction:
                    continue
                bits = [pin.group(2)]
                if pin.group(1) == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", head)
                    start, end = widths[bus_type.group(1)]
                    low, high = min(start, end), max(start, end)
                    bits = [f"{pin.group(2)}[{index}]" for index in range(low, high + 1)]
                if direction.group(1) == "input":
                    inputs.append((pin.group(2), bits))
                elif direction.group(1) == "output":
                    outputs.append((pin.group(2), bits))
            cells[name] = {"inputs": inputs, "outputs": outputs,
                           "gate": "clock_gating_integrated_cell" in body}
    return cells


def read_reference(text, cells):
    """Register bits by cell, library cell instances and output bits."""
    declared = {}
    for found in re.finditer(r"^\s*(?:wire|output|input)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;", text, re.M):
        low = min(int(found.group(1)), int(found.group(2))) if found.group(1) else None
        declared[found.group(3).lstrip("\\")] = low
    registers = {}
    for found in re.finditer(r"\\\$dff\s+#\((.*?)\)\s*(\S+)\s*\((.*?)\);", text, re.S):
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", found.group(1)).group(1))
        output = re.search(r"\.Q\((.*?)\)\s*$", found.group(3).strip(), re.S).group(1).strip()
        name = output.lstrip("\\").strip()
        if re.fullmatch(IDENT, output) and name in declared:
            low = declared[name]
            bits = [name] if low is None else [f"{name}[{low + index}]" for index in range(width)]
        else:
            bits = [f"{found.group(2)}[{index}]" for index in range(width)]
        registers[found.group(2).lstrip("\\")] = bits
    instances = {}
    for found in re.finditer(r"^\s+(\w+)\s+(" + IDENT + r")\s+\(", text, re.M):
        if found.group(1) in cells:
            instances[found.group(2).lstrip("\\")] = found.group(1)
    outputs = []
    for found in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if found.group(1):
            low, high = sorted((int(found.group(1)), int(found.group(2))))
            outputs += [f"{found.group(3)}[{index}]" for index in range(low, high + 1)]
        else:
            outputs.append(found.group(3))
    return registers, instances, outputs


# ----------------------------------------------------------------------------
# Candidate in gates
# ----------------------------------------------------------------------------

def cut_gates(text, names, cells):
    """Tie low the output of each named clock gate instance."""
    ties = []
    for name in names:
        found = re.search(r"^\s+(\w+)\s+" + re.escape("\\" + name) + r"\s+\((.*?)\);", text, re.M | re.S)
        output = cells[found.group(1)]["outputs"][0][0]
        pin = re.search(r"\." + output + r"\(([^)]*)\)", found.group(2))
        ties.append(pin.group(1).strip())
        block = found.group(0)
        text = text.replace(block, block.replace(pin.group(0), f".{output}()"), 1)
    end = text.rindex("endmodule")
    return text[:end] + "".join(f"  assign {net} = 1'b0;\n" for net in ties) + text[end:]


def lower(reference, netlist, libs, log):
    """Write a reference's word-level cells as Yosys gate cells, keeping every
    flip-flop and library cell. eqcheck takes word-level cells in the golden
    only, and a concrete value where the reference leaves x (golden_x: free
    still holds the candidate to every value of the golden's x)."""
    script = "; ".join([f"read_liberty -lib {lib}" for lib in libs] + [
        f"read_verilog -icells {reference}", "hierarchy -check", "techmap", "setundef -zero",
        "setattr -set keep 1 t:$_DFF_*", "setattr -set keep 1 t:* t:$_* %d", "opt_clean",
        f"write_verilog -noexpr -noattr {netlist}"])
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode == 0


def gate_registers(text):
    """Register bit names of a gate netlist, by the net at each output."""
    names = {}
    for found in re.finditer(r"\\\$_DFF\w*\s+(" + IDENT + r")\s+(?:/\*.*?\*/\s*)?\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(\s*(" + IDENT + r")\s*(?:\[(\d+)\])?\s*\)", found.group(2))
        bit = output.group(1).lstrip("\\").strip() + (f"[{output.group(2)}]" if output.group(2) else "")
        names[found.group(1).lstrip("\\")] = bit
    return names


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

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

    golden_text = open(args.golden).read()
    candidate_text = open(args.candidate).read()
    wanted = set(re.findall(r"^\s+(\w+)\s+\\\S+\s+\(", golden_text + candidate_text, re.M))
    cells = read_liberty(args.libs, wanted)
    registers, instances, outputs = read_reference(golden_text, cells)
    _, candidate_instances, _ = read_reference(candidate_text, cells)

    # Clock gates new in the candidate have no partner, and the sweep stops
    # short at any point that rests on a register without one. Their outputs
    # are tied low, so the clock pins behind them differ and anything else
    # that they drive shows as a differing point too.
    new_gates = sorted(name for name, cell in candidate_instances.items()
                       if cells[cell]["gate"] and name not in instances)
    candidate_text = cut_gates(candidate_text, new_gates, cells)

    # eqcheck refuses linked paths and inputs in its own folder
    work = os.path.realpath(args.dir)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    shutil.copy(args.golden, os.path.join(inputs, "golden.v"))
    shutil.copy(args.golden + ".boxes", os.path.join(inputs, "golden.v.boxes"))
    shutil.copy(args.candidate + ".boxes", os.path.join(inputs, "candidate.v.boxes"))
    open(os.path.join(work, "candidate_cut.v"), "w").write(candidate_text)
    if not lower(os.path.join(work, "candidate_cut.v"), os.path.join(inputs, "candidate.v"), args.libs,
                 os.path.join(work, "lower.log")):
        print(f"equiv_rtl_points: the candidate could not be written in gates, see {work}/lower.log")
        return 1
    netlist = open(os.path.join(inputs, "candidate.v")).read()
    netlist = re.sub(r"^\s*wire \[-1:0\] \S+;\n", "", netlist, flags=re.M)
    open(os.path.join(inputs, "candidate.v"), "w").write(netlist)
    candidate_registers = gate_registers(netlist)

    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/candidate.v', 'in/candidate.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.libs) + "]",
        "registers: paired",
        "search: points",
        "coarse_cells: true",
        "fine_cells: both",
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
    verdicts = [line.strip() for line in open(os.path.join(work, "eq.log")) if "Verdict" in line]
    verdict = verdicts[-1] if verdicts else "none"
    try:
        report = json.load(open(os.path.join(work, "report.json")))
    except (OSError, ValueError) as error:
        print(f"equiv_rtl_points: no report.json ({error}); verdict: {verdict}")
        return 1

    # The golden's registers are named by cell in the report
    golden_name = {}
    for cell, bits in registers.items():
        for index, bit in enumerate(bits):
            golden_name[f"{cell}[{index}]"] = bit
            if len(bits) == 1:
                golden_name[cell] = bit

    def readable(point):
        store, colon, kind = point.partition(":")
        return golden_name.get(store, store) + colon + kind

    unmatched = []
    for entry in (report.get("diagnosis") or {}).get("unmatched", []):
        name = entry["register"]
        name = readable(name) if entry["design"] == "golden" else candidate_registers.get(name, name)
        unmatched.append((entry["design"], name, entry["cause"]))

    # The points that differ are those of the verdict's reason; the
    # diagnosis lists only those that its simulation found.
    if report.get("verdict") == "EQUIVALENT":
        differing, undecided, others = [], 0, []
    else:
        match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", verdict)
        reasons = [r for r in report.get("reasons") or [] if r.get("code") == "points-left"]
        if not match or len(reasons) != 1:
            print(f"equiv_rtl_points: the sweep did not end with its points decided: {verdict}")
            if unmatched:
                named = [f"{design} {name} ({cause})" for design, name, cause in unmatched]
                print(f"equiv_rtl_points: {len(unmatched)} registers without partner, first {named[:4]}")
            return 1
        objects = reasons[0]["objects"]
        differing = [item[len("differs "):] for item in objects if item.startswith("differs ")]
        others = [item for item in objects if not item.startswith("differs ")]
        undecided = int(match.group(2))
        if len(differing) != int(match.group(1)) or reasons[0]["objects_count"] != len(objects):
            print(f"equiv_rtl_points: the list of differing points is cut short: {verdict}")
            return 1

    # Every compare point, named by the golden's nets and pins
    differs = {readable(point) for point in differing}
    golden_unmatched = {name for design, name, _ in unmatched if design == "golden"}

    state_equal = "equal" if undecided == 0 else "open"
    rows, seen = [], set()
    for bit in sorted(bit for bits in registers.values() for bit in bits):
        if bit in golden_unmatched:
            continue
        hits = sorted(point for point in differs if point.partition(":")[0] == bit)
        seen.update(hits)
        rows += [f"differs\tregister\t{point}" for point in hits] or [f"{state_equal}\tregister\t{bit}"]
    pins = 0
    for instance, cell in sorted(instances.items()):
        if cells[cell]["gate"]:
            hits = sorted(point for point in differs if point.startswith((instance + ".", instance + ":")))
            seen.update(hits)
            rows += [f"differs\tgate\t{point}" for point in hits] or [f"{state_equal}\tgate\t{instance}"]
            continue
        for _, bits in cells[cell]["inputs"]:
            for bit in bits:
                point = f"{instance}.{bit}"
                pins += 1
                rows.append(f"{'differs' if point in differs else state_equal}\tpin\t{point}")
                seen.add(point)
    for port in outputs:
        rows.append(f"{'differs' if port in differs else state_equal}\toutput\t{port}")
        seen.add(port)
    rows += [f"differs\tpoint\t{point}" for point in sorted(differs - seen)]
    rows += [f"open\tpoint\t{item}" for item in others]
    for design, name, cause in sorted(unmatched):
        kind = "gate" if name in instances or name in candidate_instances else "register"
        rows.append(f"unmatched\t{kind}\t{name}\t{design} {cause}")
    rows += [f"cut\tgate\t{name}" for name in new_gates]

    # The counts must be eqcheck's own, or a point went unseen
    counted = report.get("counted") or {}
    stores = sum(len(bits) for bits in registers.values()) + sum(cells[c]["gate"] for c in instances.values())
    skipped = sum(sum(design["compare_points"]["skipped"].values()) + design["compare_points"]["open"]
                  + design["compare_points"]["broken"] for design in report["designs"])
    mismatches = [f"{what} {ours} against {theirs}" for what, ours, theirs in (
        ("memory pins", pins, counted.get("box_pins_compared")),
        ("outputs", len(outputs), counted.get("outputs_compared")),
        ("golden stores", stores, (counted.get("stores") or [None])[0])) if ours != theirs]
    if skipped:
        mismatches.append(f"{skipped} compare points skipped, open or broken")
    if mismatches:
        print("equiv_rtl_points: the sweep's counts do not fit the netlists: " + ", ".join(mismatches))
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"# Compare points of eqcheck's sweep of {args.golden} against {args.candidate}\n")
        handle.write("# Generated by tools/equiv_rtl_points.py from the sweep's report; do not edit.\n")
        handle.write(f"# verdict {verdict.partition('Verdict: ')[2]}\n")
        handle.write(f"# wall time {report['resources']['wall_s']:.1f} s on {args.threads} threads\n")
        handle.write(f"# undecided {undecided}\n")
        handle.write("\n".join(rows) + "\n")
    print(f"equiv_rtl_points: {len(differs)} points differ, {len(unmatched)} registers and gates "
          f"without partner, {len(new_gates)} new clock gates cut, {undecided} undecided")
    return 0 if undecided == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
