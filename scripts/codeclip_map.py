# ----------------------------------------------------------------------------
# codeclip_map.py   Code-clip logic mapped onto the grade's spare cells
# ----------------------------------------------------------------------------

import argparse
import gzip
import itertools
import re
import sys

WIRE_FF_PER_UM = 0.21
TRANSITION_LIMIT_PS = 90.0
TRANSITION_TARGET_PS = 80.0
HOP_LIMIT_UM = 35.0
STEINER_FACTOR = 1.1
NIBBLES = 4

KIND_MASTER = {
    "inv": "INVx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "oa22": "OA22x2_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L",
}
OUTPUT_PIN = "Y"


def fail(message):
    print(f"FAIL codeclip_map: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------

class Liberty:
    def __init__(self, paths):
        self.cells = {}
        wanted = set(KIND_MASTER.values())
        self.texts = []
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.texts.append(handle.read())
        self.wanted = wanted
        self.tables = {}

    def cell_text(self, name):
        if name in self.cells:
            return self.cells[name]
        for text in self.texts:
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            depth = 0
            index = text.index("{", start)
            for position in range(index, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        self.cells[name] = text[start:position + 1]
                        return self.cells[name]
        fail(f"no Liberty cell {name}")

    @staticmethod
    def pin_blocks(text):
        for match in re.finditer(r"\bpin \((\w+)\) \{", text):
            depth = 0
            for position in range(match.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        yield match.group(1), text[match.end():position]
                        break

    def input_capacitance(self, cell, pin):
        for name, body in self.pin_blocks(self.cell_text(cell)):
            if name == pin:
                match = re.search(r"\n\s*capacitance : ([\d.]+);", body)
                if not match:
                    fail(f"no capacitance of {cell}/{pin}")
                return float(match.group(1))
        fail(f"no pin {cell}/{pin}")

    def transition(self, cell, slew, load):
        if cell not in self.tables:
            tables = []
            for name, body in self.pin_blocks(self.cell_text(cell)):
                if name != OUTPUT_PIN and not re.search(r"direction : output;", body):
                    continue
                for table in re.finditer(r"(?:rise|fall)_transition \([^)]*\) \{(.*?)\}", body, re.S):
                    tables.append(parse_table(table.group(1)))
            if not tables:
                fail(f"no transition table of {cell}")
            self.tables[cell] = tables
        return max(interpolate(table, slew, load) for table in self.tables[cell])


def parse_table(text):
    index_1 = [float(v) for v in re.search(r'index_1 \("([^"]*)"\)', text).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2 \("([^"]*)"\)', text).group(1).split(",")]
    rows = re.findall(r'"([^"]*)"', text.split("values", 1)[1])
    return index_1, index_2, [[float(v) for v in row.split(",")] for row in rows]


def interpolate(table, slew, load):
    index_1, index_2, values = table

    def bracket(axis, x):
        for i in range(len(axis) - 2):
            if x <= axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    u = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_facts(path):
    nets = {}
    order = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "net" or fields[1] != "q_chain":
            continue
        bit = int(fields[2])
        loads = []
        for entry in fields[12].split(","):
            pin, place = entry.split("@")
            x, y = place.split(":")
            loads.append((pin, float(x), float(y)))
        nets[fields[3]] = {
            "bit": bit, "name": fields[3], "driver": fields[4], "master": fields[5],
            "x": float(fields[6]), "y": float(fields[7]), "cap": float(fields[8]),
            "length": float(fields[9]), "slew": float(fields[10]), "loads": loads,
        }
        order.append(fields[3])
    if not nets:
        fail(f"no output pixel nets in {path}")
    for name in order:
        net = nets[name]
        if net["driver"].endswith("/QN"):
            net["true"] = False
            net["input_slew"] = None
            continue
        instance = net["driver"].rsplit("/", 1)[0]
        sources = [other for other in nets.values()
                   if any(pin.rsplit("/", 1)[0] == instance for pin, _, _ in other["loads"])]
        if len(sources) != 1 or "true" not in sources[0]:
            fail(f"cannot trace the polarity of {name}")
        inverting = net["master"].startswith("INV")
        net["true"] = sources[0]["true"] != inverting
        net["input_slew"] = sources[0]["slew"]
    return nets


def read_layers(path, names):
    layers = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    current = None
    for line in text[start:end].split("\n"):
        match = re.match(r"\s+- (\S+) ", line)
        if match:
            current = match.group(1)
            continue
        if current in names:
            layers.setdefault(current, set()).update(re.findall(r"(?:ROUTED|NEW) (M\d)", line))
    return layers


def read_spares(path):
    groups = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        group, name, master, x, y = line.split()
        groups.setdefault(group, []).append({"name": name, "master": master, "x": float(x), "y": float(y)})
    return groups


def centre(cells):
    return (sum(cell["x"] for cell in cells) / len(cells), sum(cell["y"] for cell in cells) / len(cells))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def points_of(net):
    return [(net["x"], net["y"])] + [(x, y) for _, x, y in net["loads"]]


def reach(net, point):
    return min(distance(point, p) for p in points_of(net))


# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

class Mapper:
    def __init__(self, args):
        self.args = args
        self.liberty = Liberty(args.liberty)
        self.nets = read_facts(args.facts)
        self.layers = read_layers(args.defin, set(self.nets))
        self.groups = read_spares(args.spares)
        self.centres = {group: centre(cells) for group, cells in self.groups.items()}
        self.allowed_layers = {f"M{i}" for i in range(1, args.top_layer + 1)}
        self.pin_cap = {kind: self.liberty.input_capacitance(master, "A" if kind in ("inv", "buf") else
                                                             ("A1" if kind in ("ao22", "oa22") else "A"))
                        for kind, master in KIND_MASTER.items()}
        self.changed = self.changed_net()
        self.endpoints = [line.split("\t")[2] for line in open(args.facts)
                          if line.startswith("launch\t0\t") and line.split("\t")[2].endswith("/D")]

    def changed_net(self):
        finals = [net for net in self.nets.values() if net["bit"] == 0 and net["true"]
                  and all(self.is_logic_load(pin) for pin, _, _ in net["loads"])]
        if len(finals) != 1:
            fail(f"{len(finals)} candidates for the bit 0 net that feeds the lane and beat registers")
        return finals[0]

    def is_logic_load(self, pin):
        instance = pin.rsplit("/", 1)[0]
        chained = any(other["driver"].rsplit("/", 1)[0] == instance for other in self.nets.values())
        return not chained and not pin.endswith("/SI")

    def candidates(self, bit):
        result = []
        for net in self.nets.values():
            if net["bit"] != bit:
                continue
            if not self.layers.get(net["name"], set()) <= self.allowed_layers:
                continue
            if bit == 0 and net is not self.changed:
                continue
            result.append(net)
        return result

    # Transition of a tapped net with the added pins and wire, at SS
    # A register output's input slew is its clock pin's, taken as 40 ps.
    def tap_transition(self, net, added_pins, added_wire):
        load = net["cap"] + added_pins + WIRE_FF_PER_UM * added_wire
        return self.liberty.transition(net["master"], net["input_slew"] or 40.0, load)

    def tap_budget(self, net):
        low, high = 0.0, 60.0
        if self.tap_transition(net, 0.0, 0.0) > TRANSITION_TARGET_PS:
            return 0.0
        for _ in range(30):
            middle = (low + high) / 2
            if self.liberty.transition(net["master"], net["input_slew"] or 40.0, net["cap"] + middle) \
                    > TRANSITION_TARGET_PS:
                high = middle
            else:
                low = middle
        return low

    def tap_cost(self, net, group):
        point = self.centres[group]
        wire = reach(net, point) * STEINER_FACTOR
        pins = self.pin_cap["ao22"] + self.pin_cap["nor2"] + (self.pin_cap["xor2"] if net is self.changed else 0)
        added = pins + WIRE_FF_PER_UM * wire
        return wire, added, self.tap_transition(net, pins, wire)

    # The nearest tap within the transition target. Where a bit has none, a
    # BUFx4 of the group nearest its driver takes the tap and drives the
    # bit on to the nibble's group.
    def best_tap(self, bit, group, polarity=None):
        best = None
        for net in self.candidates(bit):
            if polarity is not None and net["true"] != polarity:
                continue
            wire, added, transition = self.tap_cost(net, group)
            if transition > TRANSITION_TARGET_PS:
                continue
            if best is None or wire < best[1]:
                best = (net, wire, added, transition, None)
        if best is not None or bit == 0:
            return best
        for net in self.candidates(bit):
            if polarity is not None and net["true"] != polarity:
                continue
            near = min(self.groups, key=lambda g: reach(net, self.centres[g]))
            wire = reach(net, self.centres[near]) * STEINER_FACTOR
            added = self.pin_cap["buf"] + WIRE_FF_PER_UM * wire
            transition = self.tap_transition(net, self.pin_cap["buf"], wire)
            if transition > TRANSITION_TARGET_PS:
                continue
            onward = distance(self.centres[near], self.centres[group]) * STEINER_FACTOR
            if best is None or wire + onward < best[1]:
                best = (net, wire + onward, added, transition, near)
        return best

    # ------------------------------------------------------------------------
    # Nibble groups
    # ------------------------------------------------------------------------

    # Every bit goes to one of four groups, four bits a group, so that each
    # group holds a nibble's pair cells and its two NAND2 cells. Any
    # partition serves, because the rule asks whether all 16 bits are equal.
    def assign(self, groups):
        cost = {}
        for bit in range(16):
            for group in groups:
                tap = self.best_tap(bit, group)
                cost[bit, group] = tap[1] if tap else 1e6
        slots = {group: [] for group in groups}
        for bit in sorted(range(16), key=lambda b: -max(cost[b, g] for g in groups) + min(cost[b, g] for g in groups)):
            free = [g for g in groups if len(slots[g]) < 4]
            slots[min(free, key=lambda g: cost[bit, g])].append(bit)
        improved = True
        while improved:
            improved = False
            for g1, g2 in itertools.combinations(groups, 2):
                for b1 in list(slots[g1]):
                    for b2 in list(slots[g2]):
                        change = cost[b1, g2] + cost[b2, g1] - cost[b1, g1] - cost[b2, g2]
                        if change < -1e-9:
                            slots[g1].remove(b1)
                            slots[g2].remove(b2)
                            slots[g1].append(b2)
                            slots[g2].append(b1)
                            improved = True
                            break
                    if improved:
                        break
                if improved:
                    break
        return slots, sum(cost[b, g] for g in groups for b in slots[g])

    # Taps of a nibble, with an even number of each polarity so that both
    # bits of a pair come in the same polarity
    def nibble_taps(self, group, bits):
        taps = {bit: self.best_tap(bit, group) for bit in bits}
        if any(tap is None for tap in taps.values()):
            return None
        if sum(1 for tap in taps.values() if tap[0]["true"]) % 2:
            best = None
            for bit in bits:
                other = self.best_tap(bit, group, not taps[bit][0]["true"])
                if other is None or bit == 0:
                    continue
                change = other[1] - taps[bit][1]
                if best is None or change < best[0]:
                    best = (change, bit, other)
            if best is None:
                return None
            taps[best[1]] = best[2]
        ordered = sorted(bits, key=lambda bit: (not taps[bit][0]["true"], bit))
        return [(ordered[0], ordered[1]), (ordered[2], ordered[3])], taps

    def choose_groups(self):
        target = centre([{"x": x, "y": y} for _, x, y in self.changed["loads"]])
        nearby = sorted(self.groups, key=lambda g: distance(self.centres[g], target))[:self.args.candidates]
        best = None
        for groups in itertools.combinations(nearby, NIBBLES):
            slots, cost = self.assign(groups)
            nibbles = {}
            for group in groups:
                result = self.nibble_taps(group, slots[group])
                if result is None:
                    break
                nibbles[group] = result
            else:
                buffers = [tap[4] for group in groups for tap in nibbles[group][1].values() if tap[4]]
                if len(buffers) != len(set(buffers)):
                    continue
                cost = sum(tap[1] for group in groups for tap in nibbles[group][1].values())
                upper = self.place_upper(sorted(groups), nearby)
                if upper is None:
                    continue
                cost += upper[0]
                if best is None or cost < best[0]:
                    best = (cost, nibbles, nearby, upper)
        if best is None:
            fail("no four groups near the output registers carry the taps within the transition target")
        return best

    # ------------------------------------------------------------------------
    # Upper tree
    # ------------------------------------------------------------------------

    # Predicted transition at SS of a new net, from its driver's table at a
    # 40 ps input slew, its pins and its estimated wire
    def net_transition(self, kind, points, pins):
        load = pins + WIRE_FF_PER_UM * hpwl(points) * STEINER_FACTOR
        return self.liberty.transition(KIND_MASTER[kind], 40.0, load)

    # Each four-bit result is combined in one of its own two groups, so that
    # only the other group's NAND2 result crosses over; the result of eight
    # bits, the code decision, the XOR and the inverter that drives the lane
    # and beat registers go where the wiring is shortest within the targets.
    def place_upper(self, nibble_groups, candidates):
        loads = [(x, y) for _, x, y in self.changed["loads"]]
        mux_pins = sum(self.liberty.input_capacitance("AO32x1_ASAP7_75t_R", pin.rsplit("/", 1)[1])
                       for pin, _, _ in self.changed["loads"])
        driver = (self.changed["x"], self.changed["y"])
        at = self.centres
        oa22_pair = 2 * self.pin_cap["oa22"]
        best = None
        for pairing in ((0, 1, 2, 3), (0, 2, 1, 3), (0, 3, 1, 2)):
            first = (nibble_groups[pairing[0]], nibble_groups[pairing[1]])
            second = (nibble_groups[pairing[2]], nibble_groups[pairing[3]])
            for l3a, l3b, l3c, l3d in itertools.product(first, second, first, second):
                for top, xor, inv in itertools.product(candidates, repeat=3):
                    places = (l3a, l3b, l3c, l3d, top)
                    if any(places.count(g) > 2 for g in set(places)):
                        continue
                    nets = [
                        ("nand2", [at[first[0]], at[first[1]]], oa22_pair),
                        ("nand2", [at[second[0]], at[second[1]]], oa22_pair),
                        ("oa22", [at[l3a], at[top]], self.pin_cap["oa22"]),
                        ("oa22", [at[l3b], at[top]], self.pin_cap["oa22"]),
                        ("oa22", [at[l3c], at[top]], self.pin_cap["oa22"]),
                        ("oa22", [at[l3d], at[top]], self.pin_cap["oa22"]),
                        ("oa22", [at[top], at[xor]], self.pin_cap["xor2"]),
                        ("xor2", [at[xor], at[inv]], self.pin_cap["inv"]),
                        ("inv", [at[inv]] + loads, mux_pins),
                    ]
                    cost = 0.0
                    feasible = True
                    for kind, points, pins in nets:
                        hop = max(distance(points[0], p) for p in points[1:])
                        if hop > HOP_LIMIT_UM or self.net_transition(kind, points, pins) > TRANSITION_TARGET_PS:
                            feasible = False
                            break
                        cost += hpwl(points)
                    if not feasible:
                        continue
                    cost += distance(driver, at[xor])
                    if best is None or cost < best[0]:
                        best = (cost, first, second, (l3a, l3b, l3c, l3d, top, xor, inv))
        return best

    def build(self):
        cost, nibbles, nearby, upper = self.choose_groups()
        groups = sorted(nibbles)
        _, first, second, places = upper
        l3a, l3b, l3c, l3d, top, xor, inv = places
        used = {}

        def take(group, kind):
            index = used.setdefault((group, kind), 0)
            used[group, kind] = index + 1
            name = f"spare_{group}_{kind}_{index}"
            if not any(cell["name"] == name for cell in self.groups[group]):
                fail(f"group {group} has no free {kind} cell")
            return name

        cells = []
        edits = []

        def cell(group, kind, function, inputs, output):
            name = take(group, kind)
            cells.append({"name": name, "group": group, "kind": kind, "function": function,
                          "inputs": inputs, "output": output})
            for pin, net in inputs:
                edits.append(("connect", name, pin, net))
            edits.append(("connect", name, OUTPUT_PIN, output))
            return name

        new_nets = []
        taps = []
        for group in groups:
            pairs, chosen = nibbles[group]
            ones, zeros = [], []
            for index, (a, b) in enumerate(pairs):
                net_a, net_b = chosen[a][0], chosen[b][0]
                if net_a["true"] != net_b["true"]:
                    fail(f"pair {a}, {b} of group {group} mixes polarities")
                sources = {}
                for bit in (a, b):
                    net, wire, added, transition, buffer_group = chosen[bit]
                    taps.append((bit, group, net, wire, added, transition, buffer_group))
                    sources[bit] = net["name"]
                    if buffer_group is not None:
                        buffered = f"codeclip_bit{bit}_buffered"
                        new_nets.append(buffered)
                        cell(buffer_group, "buf", f"bit {bit} carried to group {group}", [("A", net["name"])], buffered)
                        sources[bit] = buffered
                and_net = f"codeclip_g{group}_and_{a}_{b}"
                zero_net = f"codeclip_g{group}_zero_{a}_{b}"
                new_nets += [and_net, zero_net]
                if net_a["true"]:
                    cell(group, "ao22", f"bits {a} and {b} both 1", [("A1", sources[a]), ("A2", sources[b])], and_net)
                    cell(group, "nor2", f"bits {a} and {b} both 0", [("A", sources[a]), ("B", sources[b])], zero_net)
                else:
                    cell(group, "nor2", f"bits {a} and {b} both 1", [("A", sources[a]), ("B", sources[b])], and_net)
                    cell(group, "ao22", f"bits {a} and {b} both 0", [("A1", sources[a]), ("A2", sources[b])], zero_net)
                ones.append(and_net)
                zeros.append(zero_net)
            nand4 = f"codeclip_g{group}_not_all_1"
            or4 = f"codeclip_g{group}_any_1"
            new_nets += [nand4, or4]
            cell(group, "nand2", "not all four 1", [("A", ones[0]), ("B", ones[1])], nand4)
            cell(group, "nand2", "any of four 1", [("A", zeros[0]), ("B", zeros[1])], or4)

        upper_nets = ["codeclip_not_all_1_a", "codeclip_not_all_1_b", "codeclip_any_1_a", "codeclip_any_1_b",
                      "codeclip_pixel_not_code", "codeclip_pixel0_n", "codeclip_pixel0"]
        new_nets += upper_nets
        for name, group, pair, source in (("codeclip_not_all_1_a", l3a, first, "not_all_1"),
                                          ("codeclip_not_all_1_b", l3b, second, "not_all_1"),
                                          ("codeclip_any_1_a", l3c, first, "any_1"),
                                          ("codeclip_any_1_b", l3d, second, "any_1")):
            a, b = (f"codeclip_g{g}_{source}" for g in pair)
            cell(group, "oa22", f"OR of {a} and {b}", [("A1", a), ("A2", b), ("B1", a), ("B2", b)], name)
        cell(top, "oa22", "pixel is neither 0x0000 nor 0xffff",
             [("A1", "codeclip_not_all_1_a"), ("A2", "codeclip_not_all_1_b"),
              ("B1", "codeclip_any_1_a"), ("B2", "codeclip_any_1_b")], "codeclip_pixel_not_code")
        cell(xor, "xor2", "bit 0 of the pixel, inverted, flipped for a code",
             [("A", self.changed["name"]), ("B", "codeclip_pixel_not_code")], "codeclip_pixel0_n")
        cell(inv, "inv", "bit 0 of the sent pixel", [("A", "codeclip_pixel0_n")], "codeclip_pixel0")
        moved = []
        for pin, _, _ in self.changed["loads"]:
            instance, name = pin.rsplit("/", 1)
            moved.append(("connect", instance, name, "codeclip_pixel0"))
        return cells, edits + moved, new_nets, taps, places, cost


def hpwl(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# ----------------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------------

def net_points(mapper, cells, edits):
    positions = {}
    for group, members in mapper.groups.items():
        for member in members:
            positions[member["name"]] = (member["x"], member["y"])
    for _, x, y in mapper.changed["loads"]:
        pass
    load_places = {pin.rsplit("/", 1)[0]: (x, y) for pin, x, y in mapper.changed["loads"]}
    positions.update(load_places)
    points = {}
    drivers = {}
    for _, instance, pin, net in edits:
        points.setdefault(net, []).append(positions.get(instance))
        if pin == OUTPUT_PIN and instance.startswith("spare_"):
            drivers[net] = instance
    return points, drivers, positions


def main():
    parser = argparse.ArgumentParser(description="Map the code-clip rule onto spare cells")
    parser.add_argument("--facts", required=True, help="codeclip_measure.tcl facts at SS")
    parser.add_argument("--def", dest="defin", required=True, help="routed DEF of the grade")
    parser.add_argument("--spares", required=True, help="spare_cells.txt of the grade's layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="SS Liberty of the tap drivers and spares")
    parser.add_argument("--top-layer", type=int, default=5, help="highest metal that a changed net may use")
    parser.add_argument("--candidates", type=int, default=6, help="groups nearest the bit 0 loads considered")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--command", default="make codeclip_map")
    args = parser.parse_args()

    mapper = Mapper(args)
    cells, edits, new_nets, taps, places, cost = mapper.build()
    points, drivers, positions = net_points(mapper, cells, edits)
    problems = []
    notes = []

    lines = [f"# Generated by {args.command} (scripts/codeclip_map.py): the code-clip rule on the grade's spares",
             "# net NAME | connect INSTANCE PIN NET (the pin leaves its present net)"]
    lines += [f"net\t{name}" for name in new_nets]
    lines += ["\t".join(edit) for edit in edits]
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = [f"# Generated by {args.command} (scripts/codeclip_map.py)",
              f"# wire {WIRE_FF_PER_UM} fF/um, Steiner factor {STEINER_FACTOR}, transition target {TRANSITION_TARGET_PS} ps "
              f"(limit {TRANSITION_LIMIT_PS}), hop limit {HOP_LIMIT_UM} um, changed nets on M1-M{args.top_layer}", ""]
    report.append("taps (SS): bit group net driver polarity load_fF wire_um transition_ps budget_fF "
                  "added_wire_um added_fF predicted_ps")
    for bit, group, net, wire, added, transition, buffer_group in sorted(taps, key=lambda t: t[0]):
        budget = mapper.tap_budget(net)
        via = f" via BUFx4 of group {buffer_group}" if buffer_group else ""
        report.append(f"tap {bit:2d} {group} {net['name']} {net['master']} {'true' if net['true'] else 'inverted'} "
                      f"{net['cap']:.3f} {net['length']:.2f} {net['slew']:.1f} {budget:.2f} {wire:.1f} {added:.2f} "
                      f"{transition:.1f}{via}")
        if added > budget:
            problems.append(f"tap of bit {bit} on {net['name']} adds {added:.2f} fF over its budget {budget:.2f}")
    report.append("")
    site = centre([{"x": x, "y": y} for _, x, y in mapper.changed["loads"]])
    report.append(f"groups in reach: the {args.candidates} groups nearest the bit 0 loads' centre "
                  f"({site[0]:.1f}, {site[1]:.1f}) um, which the map chose from, with their free cells before the change")
    report.append("group centre_x centre_y distance_um free_cells")
    for group in sorted(mapper.groups, key=lambda g: distance(mapper.centres[g], site))[:args.candidates]:
        kinds = {}
        for cell in mapper.groups[group]:
            kind = cell["name"].split("_")[2]
            if kind != "tie":
                kinds[kind] = kinds.get(kind, 0) + 1
        free = ",".join(f"{kind}x{count}" for kind, count in sorted(kinds.items()))
        report.append(f"reach {group} {mapper.centres[group][0]:.1f} {mapper.centres[group][1]:.1f} "
                      f"{distance(mapper.centres[group], site):.1f} {free}")
    report.append("")
    report.append("cells: instance group kind function inputs -> output")
    for cell in cells:
        inputs = ",".join(f"{pin}={net}" for pin, net in cell["inputs"])
        report.append(f"cell {cell['name']} {cell['group']} {KIND_MASTER[cell['kind']]} \"{cell['function']}\" "
                      f"{inputs} -> {cell['output']}")
    report.append("")
    report.append("new nets (SS): net driver pins span_um hop_um load_fF predicted_ps")
    for net in new_nets:
        driver = drivers[net]
        where = points[net]
        source = positions[driver]
        hop = max(distance(source, p) for p in where)
        span = hpwl(where) * STEINER_FACTOR
        master = next(KIND_MASTER[c["kind"]] for c in cells if c["name"] == driver)
        load = 0.0
        for _, instance, pin, name in edits:
            if name == net and pin != OUTPUT_PIN:
                kind = next((c["kind"] for c in cells if c["name"] == instance), None)
                load += mapper.pin_cap[kind] if kind else mapper.liberty.input_capacitance("AO32x1_ASAP7_75t_R", pin)
        load += WIRE_FF_PER_UM * span
        predicted = mapper.liberty.transition(master, 40.0, load)
        report.append(f"new {net} {driver} {len(where) - 1} {span:.1f} {hop:.1f} {load:.2f} {predicted:.1f}")
        if hop > HOP_LIMIT_UM:
            problems.append(f"{net} hops {hop:.1f} um, over {HOP_LIMIT_UM} um, with no buffer")
        if predicted > TRANSITION_LIMIT_PS:
            problems.append(f"{net} is predicted at {predicted:.1f} ps, over the {TRANSITION_LIMIT_PS} ps limit")
        elif predicted > TRANSITION_TARGET_PS:
            notes.append(f"{net} is predicted at {predicted:.1f} ps at its cells' places, over the "
                         f"{TRANSITION_TARGET_PS} ps target that the groups' centres met")
    report.append("")
    report.append(f"groups: {' '.join(sorted({c['group'] for c in cells}))}; cells used: {len(cells)}")
    report.append(f"changed net: {mapper.changed['name']} (bit 0), its loads move to codeclip_pixel0")
    report.append("Changed endpoints:")
    report += [f"  {endpoint}" for endpoint in sorted(mapper.endpoints)]
    for note in notes:
        report.append(f"NOTE {note}")
    for problem in problems:
        report.append(f"FAIL {problem}")
    report.append("PASS" if not problems else f"FAIL {len(problems)} problems")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
