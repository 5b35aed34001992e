# ----------------------------------------------------------------------------
# check_points.py   Differing compare points against the changed cone
# ----------------------------------------------------------------------------
# Passes when the equivalence sweep decided every point and every point that
# differs between the released and the changed netlist is an endpoint that
# the cone report lists as changed (a register's data, by register name).

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True, help="differing points from the equivalence sweep")
    parser.add_argument("--cone", required=True, help="cone report of scripts/eco_cone.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    undecided, points = None, []
    for line in open(args.points):
        found = re.match(r"# undecided (\d+)$", line.strip())
        if found:
            undecided = int(found.group(1))
        elif line.strip() and not line.startswith("#"):
            golden, candidate = line.rstrip("\n").split("\t")
            points.append((golden, candidate))

    cone, inside = set(), False
    for line in open(args.cone):
        if line.startswith("Changed endpoints:"):
            inside = True
            continue
        if inside:
            if not line.startswith("  "):
                break
            instance, _, pin = line.strip().rpartition("/")
            cone.add((instance, pin))

    failures = []
    if undecided is None:
        failures.append("the sweep gave no count of undecided points")
    elif undecided:
        failures.append(f"{undecided} points undecided")
    if not cone:
        failures.append("the cone report lists no changed endpoint")
    outside = []
    for golden, candidate in points:
        register, _, kind = golden.rpartition(":")
        if golden != candidate or kind != "data" or (register, "D") not in cone:
            outside.append(golden)
    if outside:
        failures.append(f"{len(outside)} differing points outside the cone, first {outside[:3]}")
    unseen = sorted(cone - {(p[0].rpartition(':')[0], "D") for p in points})
    lines = [f"Differing compare points: {len(points)}, undecided {undecided}",
             f"Changed endpoints of the cone: {len(cone)}, of them not seen to differ: {len(unseen)}",
             f"check_points: {'PASS' if not failures else 'FAIL'}"] + [f"  {f}" for f in failures]
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
