#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc.py   Self-contained hand-off SDC from the committed one
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from pathlib import Path

RULE = "# " + "-" * 76
TREE_FLAG = re.compile(r"^if\s*\{\s*\[info exists ::clock_tree_built\]\s*&&\s*\$::clock_tree_built\s*\}\s*\{(.*)\}\s*$", re.S)
PICK = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]$")
COLLECTION = re.compile(r"^set\s+(\w+)\s+(\[.*\])$", re.S)
VARIABLE = re.compile(r"(\{\*\})?\$(::)?(\w+)")
CONTROL = {"if", "foreach", "for", "while", "proc", "eval", "uplevel", "namespace", "package"}


class FormatError(Exception):
    pass


def statements(text):
    """Comments, blank lines and whole commands, with their first line number."""
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        start = index + 1
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            yield start, stripped, line
            index += 1
            continue
        command = [line]
        while (command[-1].rstrip().endswith("\\") or brace_depth("\n".join(command)) > 0) and index + 1 < len(lines):
            index += 1
            command.append(lines[index])
        if brace_depth("\n".join(command)) != 0:
            raise FormatError(f"line {start}: unbalanced braces")
        yield start, "command", "\n".join(command)
        index += 1


def brace_depth(text):
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
    return depth


def read_picks(path):
    """The procedure's file and its picks, in the order the SDC asked for them."""
    procedure = None
    picks = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "procedure":
            procedure = fields[1]
            continue
        clock, pin, early, late, mean = fields
        picks.append({"clock": clock, "pin": pin, "early": float(early), "late": float(late), "mean": float(mean)})
    return procedure, picks


def check_effective(path, picks):
    """Every port delay that the timer holds with a reference pin uses the pick of its clock."""
    chosen = {pick["clock"]: pick["pin"] for pick in picks}
    referenced = 0
    for line in Path(path).read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        clock = re.search(r"-clock \[get_clocks \{(.*?)\}\]", line)
        reference = re.search(r"-reference_pin \[get_pins \{(.*?)\}\]", line)
        if not reference:
            continue
        referenced += 1
        if not clock or chosen.get(clock.group(1)) != reference.group(1):
            raise FormatError(f"{path}: a port delay counts from {reference.group(1)}, not from the recorded pick: {line}")
    if picks and not referenced:
        raise FormatError(f"{path}: the timer holds no port delay with a reference pin")
    return referenced


def pick_comment(pick, corner):
    clock = pick["clock"]
    midway = (pick["early"] + pick["late"]) / 2
    text = (f"The port delays of {clock} count from the clock pin below, of the register nearest "
            f"the mean arrival of {clock} at {corner}, as the sign-off procedure picked it. The clock "
            f"reaches that pin {pick['early']:.1f} ps (early) to {pick['late']:.1f} ps (late) after "
            f"its port before derating, {midway:.1f} ps midway, against a mean of {pick['mean']:.1f} ps "
            f"over the registers. With an ideal {clock}, add {midway:.1f} ps to each delay below.")
    # Keep each figure on one line with its unit
    text = re.sub(r"(\d) ps", "\\1\u00a0ps", text)
    lines = ["# " + line.replace("\u00a0", " ") for line in textwrap.wrap(text, 74)]
    return lines + [f"#   {pick['pin']}"]


def substitute(text, values, start):
    """Tcl variables outside braces, replaced by what they were set to."""
    pieces = []
    depth = 0
    position = 0
    while position < len(text):
        character = text[position]
        if depth == 0 and (character == "$" or text.startswith("{*}$", position)):
            match = VARIABLE.match(text, position)
            name = match.group(3)
            form = "words" if match.group(1) else "collection"
            if match.group(2) or form not in values.get(name, {}):
                raise FormatError(f"line {start}: variable {match.group(0)} is not known here")
            pieces.append(values[name][form])
            position = match.end()
            continue
        depth += {"{": 1, "}": -1}.get(character, 0)
        pieces.append(character)
        position += 1
    return "".join(pieces)


def format_sdc(source, procedure, picks, corner, header):
    output = []
    pending_comments = []
    values = {}
    remaining = list(picks)

    def flush():
        output.extend(pending_comments)
        pending_comments.clear()

    for start, kind, line in statements(source.read_text()):
        if start <= 3 and kind.startswith("#") or kind.startswith("# Times in"):
            continue
        if kind == "" or kind.startswith("#"):
            pending_comments.append(line)
            continue

        command = line.strip()
        word = command.split()[0]

        # Only the procedure's file is left out, since its picks are written in below
        if word == "source":
            if not procedure or command.split()[-1] != procedure:
                raise FormatError(f"{source}:{start}: sources {command.split()[-1]}, which is not the port budget procedure")
            flush()
            continue

        tree = TREE_FLAG.match(command)
        if tree:
            while pending_comments and pending_comments[-1].strip().startswith("#"):
                pending_comments.pop()
            pending_comments.append("# The clock tree is built, so the clocks are propagated.")
            flush()
            for body_line in tree.group(1).strip().splitlines():
                output.append(substitute(body_line.strip(), values, start))
            continue

        if word in CONTROL:
            raise FormatError(f"{source}:{start}: '{word}' has no plain SDC form")

        pick = PICK.match(command)
        if pick:
            variable, clock = pick.groups()
            if not remaining or remaining[0]["clock"] != clock:
                raise FormatError(f"{source}:{start}: no recorded pick for at_mean_arrival {clock}")
            chosen = remaining.pop(0)
            values[variable] = {"words": f"-clock {clock} -reference_pin [get_pins {{{chosen['pin']}}}]"}
            flush()
            output.extend(pick_comment(chosen, corner))
            continue

        collection = COLLECTION.match(command)
        if collection:
            variable, expression = collection.groups()
            values[variable] = {"collection": substitute(expression, values, start)}
            flush()
            continue

        if word == "set":
            raise FormatError(f"{source}:{start}: 'set' of a plain value has no SDC form")

        flush()
        output.append(substitute(line, values, start))

    flush()

    if remaining:
        raise FormatError(f"{source}: {len(remaining)} recorded picks were not used")

    # Collapse the blank lines left where lines were dropped
    text = []
    for line in header + output:
        if line.strip() == "" and text and text[-1].strip() == "":
            continue
        text.append(line)
    return "\n".join(text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a self-contained hand-off SDC.")
    parser.add_argument("--source", required=True, help="committed SDC")
    parser.add_argument("--picks", required=True, help="picks of the sign-off procedure, from handoff_sdc.tcl")
    parser.add_argument("--effective", required=True, help="write_sdc of the same session")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    source = Path(arguments.source)
    out = Path(arguments.out)
    try:
        procedure, picks = read_picks(arguments.picks)
        check_effective(arguments.effective, picks)
        lines = source.read_text().splitlines()
        units = [line for line in lines[3:6] if line.startswith("# Times in")]
        header = [
            RULE,
            f"# {out.name}   Hand-off constraints, mode {arguments.mode}, corner {arguments.corner}",
            RULE,
            *units,
            "# Generated by flow/handoff_sdc.tcl and flow/handoff_sdc.py",
            f"# from {source} on {arguments.database}.",
            "",
            "set_units -time ps -capacitance fF",
            "",
        ]
        text = format_sdc(source, procedure, picks, arguments.corner, header)
    except (FormatError, OSError, ValueError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1

    out.write_text(text)
    print(f"handoff_sdc: wrote {out} ({len(picks)} reference pick{'s' if len(picks) != 1 else ''})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
