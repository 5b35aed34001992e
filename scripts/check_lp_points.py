# ----------------------------------------------------------------------------
# check_lp_points.py   Low-power compare points against the allowed list
# ----------------------------------------------------------------------------
# Passes when the equivalence sweep of the low-power RTL against the edge-fix
# RTL decided every point, every point that differs or has no partner is on
# the allowed list, and every other memory input pin, flip-flop, clock gate
# and output was compared and found equal.

import argparse
import re
import sys
from collections import Counter, defaultdict

# What each kind of the list may cover: a point's state and kind
COVERS = {
    "clock": {("differs", "pin")},
    "gate": {("unmatched", "gate"), ("cut", "gate")},
    "enable": {("unmatched", "register")},
    "unread": {("unmatched", "register")},
    "register": {("differs", "register")},
    "output": {("differs", "output")},
}
STATES = {"equal", "differs", "unmatched", "cut", "open"}
KINDS = {"register", "gate", "pin", "output", "point"}


def pattern_regex(pattern):
    return re.compile("".join("[^.]*" if part == "*" else re.escape(part)
                              for part in re.split(r"(\*)", pattern)) + "$")


def read_allowed(path):
    allowed, failures = [], []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or fields[0] not in COVERS:
            failures.append(f"{path} line {number} is not 'kind pattern reason'")
            continue
        allowed.append({"kind": fields[0], "pattern": fields[1], "regex": pattern_regex(fields[1]),
                        "reason": fields[2].strip(), "points": 0})
    return allowed, failures


def read_points(path):
    undecided, points, failures = None, [], []
    for number, line in enumerate(open(path), 1):
        found = re.match(r"# undecided (\d+)$", line.strip())
        if found:
            undecided = int(found.group(1))
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3 or fields[0] not in STATES or fields[1] not in KINDS:
            failures.append(f"{path} line {number} is not read: {line.strip()[:80]}")
            continue
        points.append({"state": fields[0], "kind": fields[1], "name": fields[2],
                       "detail": fields[3] if len(fields) > 3 else ""})
    return undecided, points, failures


def covering(point, allowed):
    name = point["name"].partition(":")[0]
    for entry in allowed:
        if (point["state"], point["kind"]) in COVERS[entry["kind"]] and entry["regex"].match(name):
            return entry
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True, help="compare points of the equivalence sweep")
    parser.add_argument("--allowed", required=True, help="points allowed to differ, with reasons")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", default="the low-power RTL against the edge-fix RTL",
                        help="the two sides, for the record's title")
    args = parser.parse_args()

    allowed, failures = read_allowed(args.allowed)
    undecided, points, unread_lines = read_points(args.points)
    failures += unread_lines

    # Decided
    if undecided is None:
        failures.append("the sweep gave no count of undecided points")
    elif undecided:
        failures.append(f"{undecided} points undecided")
    opened = [p["name"] for p in points if p["state"] == "open"]
    if opened:
        failures.append(f"{len(opened)} points left open: {', '.join(opened[:3])}")

    # Differing and partnerless points against the list
    outside = []
    for point in points:
        if point["state"] not in ("differs", "unmatched", "cut"):
            continue
        entry = covering(point, allowed)
        if entry is None:
            outside.append(point["name"])
            continue
        entry["points"] += 1
        if entry["kind"] == "unread" and point["detail"].split()[-1:] != ["dead"]:
            outside.append(point["name"])
        if entry["kind"] in ("gate", "enable") and not point["detail"].startswith("candidate") \
                and point["state"] != "cut":
            outside.append(point["name"])
    if outside:
        failures.append(f"{len(outside)} points that differ or have no partner are outside the allowed list: "
                        f"{', '.join(outside[:3])}")
    sides = defaultdict(set)
    for point in points:
        if point["state"] == "unmatched":
            sides[point["name"]].add(point["detail"].split()[0])
    one_sided = sorted(name for name, side in sides.items()
                       if any(e["kind"] == "unread" and e["regex"].match(name) for e in allowed) and len(side) != 2)
    if one_sided:
        failures.append(f"{len(one_sided)} unread flip-flops without a twin: {', '.join(one_sided[:3])}")
    stale = [entry["pattern"] for entry in allowed if not entry["points"]]
    if stale:
        failures.append(f"{len(stale)} patterns of the list match no point: {', '.join(stale[:3])}")

    # Everything else compared and equal
    equal = Counter(p["kind"] for p in points if p["state"] == "equal")
    memories = defaultdict(Counter)
    for point in points:
        if point["kind"] == "pin" and point["state"] == "equal":
            instance, _, pin = point["name"].rpartition(".")
            memories[instance][re.sub(r"\[\d+\]$", "", pin)] += 1
    shapes = Counter(tuple(sorted(groups.items())) for groups in memories.values())
    for kind in ("register", "pin", "output"):
        if not equal[kind]:
            failures.append(f"no {kind} point was compared and found equal")

    lines = ["# Compare points of %s, judged against the allowed list" % args.compare,
             "# Generated by scripts/check_lp_points.py from the equivalence sweep; do not edit.",
             f"# Points: {args.points}; allowed list: {args.allowed}", "",
             f"Undecided points: {undecided}",
             f"Equal: {equal['register']} flip-flops, {equal['gate']} clock gates, {equal['pin']} memory input pins, "
             f"{equal['output']} outputs"]
    for shape, count in sorted(shapes.items()):
        lines.append(f"Memory input pins equal: {count} x (" + ", ".join(f"{pin} {bits}" for pin, bits in shape)
                     + f") = {count * sum(bits for _, bits in shape)}")
    for entry in allowed:
        lines.append(f"Allowed {entry['kind']:<8} {entry['pattern']:<48} {entry['points']:>4} matched")
    lines.append(f"check_lp_points: {'PASS' if not failures else 'FAIL'}")
    lines += [f"  {failure}" for failure in failures]
    print("\n".join(lines[4:]))
    lines += ["", "Points that differ or have no partner (state, kind, name, side):"]
    lines += [f"  {p['state']:<9} {p['kind']:<8} {p['name']}  {p['detail']}" for p in points
              if p["state"] in ("differs", "unmatched", "cut", "open")]
    open(args.out, "w").write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
