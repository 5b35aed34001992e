#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_liberty.py   Kit Liberty copy with unconditional clock gate arcs
# ----------------------------------------------------------------------------

# The timer disables a clock gate's unconditional CLK to GCLK arc as soon as
# case analysis makes another arc's condition true. With scan_en held at 1 in
# mode shift, that is the fall arc of the open gate, so no rising edge passes
# and every register behind a gate goes untimed. The copy drops the
# condition of each delay arc that holds while the test enable is high.

import argparse
import gzip
import re
import sys
from pathlib import Path

CONDITION = re.compile(r'^\s*when\s*:\s*"([^"]*)"\s*;\s*$')


def depth_change(line):
    return line.count("{") - line.count("}")


def open_gate_condition(condition):
    return re.search(r"(?<![!~])SE\b", condition) is not None and re.search(r"[!~]SE\b", condition) is None


def rewrite_cell(block):
    """Drop the conditions of the open gate's arcs in one cell's lines."""
    if not any("clock_gating_integrated_cell" in line for line in block):
        return block, 0
    kept = []
    group = None
    depth = 0
    changed = 0
    for line in block:
        if group is None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            group = []
            depth = 0
        if group is None:
            kept.append(line)
            continue
        group.append(line)
        depth += depth_change(line)
        if depth > 0:
            continue
        conditions = [CONDITION.match(item) for item in group]
        when = [match.group(1) for match in conditions if match]
        delay = any(re.match(r"^\s*timing_type\s*:\s*combinational", item) for item in group)
        if when and delay and open_gate_condition(when[0]):
            group = [item for item, match in zip(group, conditions) if not match]
            changed += 1
        kept.extend(group)
        group = None
    return kept, changed


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty file with unconditional clock gate arcs.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    source = Path(arguments.liberty)
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as handle:
        lines = handle.read().splitlines()

    output = []
    cell = None
    depth = 0
    changed = 0
    gates = 0
    for line in lines:
        if cell is None and re.match(r"^\s*cell\s*\(", line):
            cell = []
            depth = 0
        if cell is None:
            output.append(line)
            continue
        cell.append(line)
        depth += depth_change(line)
        if depth > 0:
            continue
        rewritten, count = rewrite_cell(cell)
        if any("clock_gating_integrated_cell" in item for item in cell):
            gates += 1
            if count == 0:
                print(f"handoff_liberty: a clock gate in {source} has no arc to change", file=sys.stderr)
                return 1
        changed += count
        output.extend(rewritten)
        cell = None

    if cell is not None:
        print(f"handoff_liberty: {source} ends inside a cell", file=sys.stderr)
        return 1
    if not gates:
        print(f"handoff_liberty: {source} has no clock gate", file=sys.stderr)
        return 1

    Path(arguments.out).write_text("\n".join(output) + "\n")
    print(f"handoff_liberty: {Path(arguments.out).name}, {changed} arcs of {gates} clock gates made unconditional")
    return 0


if __name__ == "__main__":
    sys.exit(main())
