# ----------------------------------------------------------------------------
# eco_cone.py   Changed logic cone and its patch for a routed netlist
# ----------------------------------------------------------------------------
# Gate and net names differ between two synthesis runs and between synthesis
# and layout, but register, memory and port names do not. Every net is
# therefore named by the logic that drives it: a structural signature built
# from the cell functions (drive strength and threshold voltage dropped,
# buffers passed through, inputs of commutative pins sorted) down to
# registers, memories, clock gates, ports and constants. Two nets with one
# signature compute the same function of the same sources.
#
# compare  lists the endpoints (register, clock gate and memory inputs and
#          output ports) whose signature differs between two synthesis runs,
#          and the cells of each run outside the other
# patch    also maps the old synthesis onto the routed netlist, and writes the
#          edits that give the routed netlist the new synthesis's changed
#          endpoints: cells of the new cone that the routed netlist lacks are
#          copied in, the endpoints are reconnected, and cells left without
#          loads are removed
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import random
import sys as _sys
_sys.setrecursionlimit(100000)
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
CONSTANT = {"TIEHI": 1, "TIELO": 0}
INVERTER = "INVx1_ASAP7_75t_R"
COMMUTATIVE = re.compile(r"^(N?AND|N?OR|XN?OR|MAJI?|FA|HA)\d*$")
SCAN_PINS = {"SI", "SE"}


def function_of(master):
    match = re.match(r"^(.*?)(x\d+[A-Za-z]*|xp\d+[A-Za-z]*)_ASAP7", master)
    name = match.group(1) if match else master
    if name.startswith("HB") or name == "BUF":
        return "BUF"
    return name


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


# ----------------------------------------------------------------------------
# Netlist reader (flat structural Verilog)
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self._read(path)
        self._connect(directions)

    @staticmethod
    def _name(token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    def _declare(self, words, direction):
        text = " ".join(words[1:])
        match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", text)
        names = match.group(3) if match else text
        for name in names.split(","):
            name = self._name(name)
            if not name:
                continue
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
                if keyword == "endmodule" and len(words) > 1:
                    statement = " ".join(words[1:])
                    words = statement.split()
                    keyword = words[0]
                else:
                    continue
            if keyword in ("input", "output", "inout"):
                self._declare(words, keyword)
                continue
            if keyword == "assign":
                match = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    raise ValueError(f"{path}: unread assign: {statement[:80]}")
                self.aliases[self._name(match.group(1))] = self._name(match.group(2))
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unread statement: {statement[:80]}")
            master, name, body = match.group(1), self._name(match.group(2)), match.group(3)
            self.cells[name] = (master, self._pins(body))

    # Pin connections; a bus pin joined to a concatenation is split into its
    # bits, most significant first
    def _pins(self, body):
        pins = {}
        for match in re.finditer(r"\.(\\\S+|\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            pin, net = self._name(match.group(1)), match.group(2).strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [self._name(b) for b in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = self._name(net)
        return pins

    def _connect(self, directions):
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name, None)
            elif direction == "output":
                self.loads[name].append(("port", name, None))
        for target, source in self.aliases.items():
            self.loads[source].append(("alias", target, None))
            self.drivers[target] = ("alias", source, None)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise ValueError(f"{self.path}: no LEF view of {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{self.path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if (("cell", name, pin) in self.loads.get(net, ())):
                        points[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                points[("port", name)] = name
        return points


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

class Signatures:
    def __init__(self):
        self.table = {}
        self.inverse = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of_netlist(self, netlist):
        memo = {}
        for net in list(netlist.drivers) + list(netlist.loads):
            if net not in memo:
                self._resolve(netlist, net, memo)
        return memo

    def _source(self, netlist, net):
        if re.fullmatch(r"\d+'[bh]0+", net):
            return ("const", 0), []
        if re.fullmatch(r"\d+'[bh]0*1", net):
            return ("const", 1), []
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("floating", net), []
        kind, name, pin = driver
        if kind == "port":
            return ("port", name), []
        if kind == "alias":
            return None, [name]
        master, pins = netlist.cells[name]
        function = function_of(master)
        if SEQUENTIAL.match(master):
            return ("state", name, pin), []
        if function in CONSTANT:
            return ("const", CONSTANT[function]), []
        inputs = sorted(p for p in pins if ("cell", name, p) in netlist.loads.get(pins[p], ()))
        return (function, pin, inputs, pins), [pins[p] for p in inputs]

    def _resolve(self, netlist, start, memo):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            key, inputs = self._source(netlist, net)
            waiting = [n for n in inputs if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if key is None:
                memo[net] = memo[inputs[0]]
                continue
            if key[0] in ("const", "floating", "port", "state"):
                memo[net] = self.intern(key)
                continue
            function, pin, names, pins = key
            if function == "BUF":
                memo[net] = memo[pins[names[0]]]
                continue
            # Repair rebuffers with inverter pairs, so a double inversion is
            # the signal itself
            if function == "INV":
                inner = memo[pins[names[0]]]
                if inner in self.inverse:
                    memo[net] = self.inverse[inner]
                else:
                    memo[net] = self.intern(("INV", pin, (inner,)))
                    self.inverse[memo[net]] = inner
                continue
            values = [(p, memo[pins[p]]) for p in names]
            if COMMUTATIVE.match(function):
                arranged = tuple(sorted(v for _, v in values))
            else:
                groups = defaultdict(list)
                for p, v in values:
                    groups[re.sub(r"\d+$", "", p)].append(v)
                arranged = tuple((g, tuple(sorted(vs))) for g, vs in sorted(groups.items()))
            memo[net] = self.intern((function, pin, arranged))
        return memo[start]


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
# Layout repair also restructures gates (an OAI21 in place of a NAND2 and an
# inverter), which no structural signature follows. A net of the new run is
# then found in the routed netlist by its values over random patterns of the
# sources, but only where those values are informative: a net that is 1 (or
# 0) in a few patterns alone, such as a wide AND, matches too many others.
# A match found so is only a guess; the equivalence proof of the patched
# netlist decides.

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.fullmatch(r"[\w\s!*+^()&|]*", text) and "IQ" not in text:
                        python = text.replace("!", "~").replace("*", "&").replace("+", "|")
                        functions[(cell, pin)] = python
    return functions


def informative(vector):
    ones = bin(vector).count("1")
    return PATTERNS // 50 < ones < PATTERNS - PATTERNS // 50


class Simulation:
    def __init__(self, functions):
        self.functions = functions
        self.compiled = {}

    @staticmethod
    def random_vector(key):
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
        return random.Random(seed).getrandbits(PATTERNS)

    def _evaluate(self, master, pin, values):
        key = (master, pin)
        if key not in self.compiled:
            if key not in self.functions:
                raise ValueError(f"no Liberty function for {master}/{pin}")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", self.functions[key])))
            self.compiled[key] = (names, eval(f"lambda {', '.join(names) or '_'}: {self.functions[key]}"))
        names, function = self.compiled[key]
        if names and re.fullmatch(r"[01]", self.functions[key].strip()):
            return MASK if self.functions[key].strip() == "1" else 0
        if not names:
            return MASK if self.functions[key].strip() == "1" else 0
        return function(*[values[n] for n in names]) & MASK

    def of_netlist(self, netlist):
        memo = {}
        for start in list(netlist.drivers) + list(netlist.loads):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if re.fullmatch(r"\d+'[bh]0+", net):
                    memo[net] = 0
                    stack.pop()
                    continue
                if re.fullmatch(r"\d+'[bh]0*1", net):
                    memo[net] = MASK
                    stack.pop()
                    continue
                driver = netlist.drivers.get(net)
                if driver is None:
                    memo[net] = self.random_vector(("floating", net))
                    stack.pop()
                    continue
                kind, name, pin = driver
                if kind == "port":
                    memo[net] = self.random_vector(("port", name))
                    stack.pop()
                    continue
                if kind == "alias":
                    if name in memo:
                        memo[net] = memo[name]
                        stack.pop()
                    else:
                        stack.append(name)
                    continue
                master, pins = netlist.cells[name]
                if SEQUENTIAL.match(master):
                    memo[net] = self.random_vector(("state", name, pin))
                    stack.pop()
                    continue
                inputs = {p: n for p, n in pins.items() if ("cell", name, p) in netlist.loads.get(n, ())}
                waiting = [n for n in inputs.values() if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                memo[net] = self._evaluate(master, pin, {p: memo[n] for p, n in inputs.items()})
        return memo


# ----------------------------------------------------------------------------
# Comparison of two synthesis runs
# ----------------------------------------------------------------------------

def unit_of(point):
    name = point[1] if point[0] == "port" else point[0]
    return name.split(".")[0] if point[0] != "port" else "port"


def cell_outputs(netlist):
    outputs = defaultdict(list)
    for net, (kind, name, pin) in netlist.drivers.items():
        if kind == "cell":
            outputs[name].append(net)
    return outputs


def logic_outside(first, first_sigs, second_sigs_set):
    names = []
    for name, nets in cell_outputs(first).items():
        master = first.cells[name][0]
        if SEQUENTIAL.match(master) or function_of(master) == "BUF":
            continue
        if any(first_sigs[n] not in second_sigs_set for n in nets):
            names.append(name)
    return sorted(names)


# An endpoint has changed when its values over the random patterns differ.
# Synthesis of a changed RTL also restructures logic that keeps its function
# (other gates, same values); those endpoints are counted, not patched.
def compare(old, new, sigs, simulation):
    old_sigs = sigs.of_netlist(old)
    new_sigs = sigs.of_netlist(new)
    old_vectors = simulation.of_netlist(old)
    new_vectors = simulation.of_netlist(new)
    old_points, new_points = old.endpoints(), new.endpoints()
    if set(old_points) != set(new_points):
        missing = sorted(set(old_points) ^ set(new_points))[:10]
        raise ValueError(f"the two runs have different endpoints, for example {missing}")
    changed = sorted(p for p in old_points if old_vectors[old_points[p]] != new_vectors[new_points[p]])
    restructured = sorted(p for p in old_points if old_sigs[old_points[p]] != new_sigs[new_points[p]]
                          and old_vectors[old_points[p]] == new_vectors[new_points[p]])
    added = logic_outside(new, new_sigs, set(old_sigs.values()))
    removed = logic_outside(old, old_sigs, set(new_sigs.values()))
    return (old_sigs, new_sigs, old_vectors, new_vectors, old_points, new_points, changed, restructured,
            added, removed)


# ----------------------------------------------------------------------------
# Patch of the routed netlist
# ----------------------------------------------------------------------------

def make_patch(new, new_sigs, new_vectors, new_points, routed, routed_sigs, routed_vectors, changed, prefix):
    by_sig, by_vector = {}, {}
    for net, sig in routed_sigs.items():
        driver = routed.drivers.get(net)
        if driver is None:
            continue
        kind, name, pin = driver
        is_buffer = kind == "cell" and function_of(routed.cells[name][0]) == "BUF"
        if sig not in by_sig or (by_sig[sig][1] and not is_buffer):
            by_sig[sig] = (net, is_buffer)
        vector = routed_vectors[net]
        if informative(vector) and (vector not in by_vector or (by_vector[vector][1] and not is_buffer)):
            by_vector[vector] = (net, is_buffer)

    edits, made, count = [], {}, [0]
    found = {"structure": 0, "values": 0, "complements": 0}

    def need(net):
        sig = new_sigs[net]
        if sig in made:
            return made[sig]
        if sig in by_sig:
            found["structure"] += 1
            return by_sig[sig][0]
        if new_vectors[net] in by_vector:
            found["values"] += 1
            return by_vector[new_vectors[net]][0]
        # The complement of a routed net costs one inverter
        if (new_vectors[net] ^ MASK) in by_vector:
            found["complements"] += 1
            count[0] += 1
            instance = f"{prefix}_{count[0]}"
            made[sig] = f"{instance}_Y"
            edits.append(("cell", instance, INVERTER, "complement of a routed net",
                          [("A", by_vector[new_vectors[net] ^ MASK][0], False), ("Y", made[sig], True)]))
            return made[sig]
        if sig in made:
            return made[sig]
        kind, name, pin = new.drivers[net]
        if kind != "cell":
            raise ValueError(f"new net {net} has no counterpart and no cell to copy")
        master, pins = new.cells[name]
        count[0] += 1
        instance = f"{prefix}_{count[0]}"
        outputs = {p: n for p, n in pins.items() if new.drivers.get(n) == ("cell", name, p)}
        for p, n in outputs.items():
            made[new_sigs[n]] = f"{instance}_{p}"
        connections = []
        for p, n in sorted(pins.items()):
            if p in outputs:
                connections.append((p, f"{instance}_{p}", True))
            else:
                connections.append((p, need(n), False))
        edits.append(("cell", instance, master, name, connections))
        return made[sig]

    reconnect = []
    for point in changed:
        if point[0] == "port":
            raise ValueError(f"output port {point[1]} changed; ports are not patched")
        target = need(new_points[point])
        reconnect.append((point[0], point[1], target))
    return edits, reconnect, found


def sweep(routed, reconnect, edits):
    loads = {net: list(items) for net, items in routed.loads.items()}
    for instance, pin, target in reconnect:
        net = routed.cells[instance][1][pin]
        loads[net] = [l for l in loads[net] if l != ("cell", instance, pin)]
    for _, instance, _, _, connections in edits:
        for pin, net, is_output in connections:
            if not is_output:
                loads.setdefault(net, []).append(("cell", instance, pin))
    outputs = cell_outputs(routed)
    removed, frontier = set(), set(outputs)
    while frontier:
        next_frontier = set()
        for name in frontier:
            if name in removed:
                continue
            master, pins = routed.cells[name]
            if SEQUENTIAL.match(master) or function_of(master) in CONSTANT:
                continue
            if any(loads.get(n) for n in outputs[name]):
                continue
            if not outputs[name]:
                continue
            removed.add(name)
            for pin, net in pins.items():
                if ("cell", name, pin) in loads.get(net, ()):
                    loads[net] = [l for l in loads[net] if l != ("cell", name, pin)]
                    driver = routed.drivers.get(net)
                    if driver and driver[0] == "cell":
                        next_frontier.add(driver[1])
        frontier = next_frontier
    dead_nets = sorted({n for name in removed for n in outputs[name]})
    return sorted(removed), dead_nets


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["compare", "patch"])
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--routed", help="routed netlist of the released layout (patch)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty views, for the cell functions (patch)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", help="edit list for the layout stage (patch)")
    parser.add_argument("--allowed", help="allowed-change list for the layout comparison (patch)")
    parser.add_argument("--prefix", default="edgefix")
    parser.add_argument("--units", nargs="*", default=[], help="units that the change may touch")
    parser.add_argument("--command", default="")
    args = parser.parse_args()

    lines = [f"# Changed logic cone between two synthesis runs",
             f"# Generated by scripts/eco_cone.py; do not edit.",
             f"# Command: {args.command}"]
    try:
        directions = read_lef_directions(args.lef)
        sigs = Signatures()
        simulation = Simulation(read_liberty_functions(args.liberty))
        old, new = Netlist(args.old, directions), Netlist(args.new, directions)
        (old_sigs, new_sigs, old_vectors, new_vectors, old_points, new_points, changed, restructured,
         added, removed) = compare(old, new, sigs, simulation)
    except (OSError, ValueError) as error:
        print(f"eco_cone: FAIL, {error}")
        return 2

    failures = []
    units, moved_units = defaultdict(int), defaultdict(int)
    for point in changed:
        units[unit_of(point)] += 1
    for point in restructured:
        moved_units[unit_of(point)] += 1
    lines += ["", f"Old run: {args.old}, {len(old.cells)} cells", f"New run: {args.new}, {len(new.cells)} cells",
              f"Endpoints: {len(old_points)} in each run",
              f"  with other values over {PATTERNS} random patterns of the sources (changed): {len(changed)}",
              f"  with other gates but the same values (restructured): {len(restructured)}",
              f"Logic cells whose output has no structural counterpart in the other run: {len(added)} in the new "
              f"run, {len(removed)} in the old", "",
              f"Endpoints by unit:", f"  {'unit':24s} {'changed':>8s} {'restructured':>13s}"]
    for unit in sorted(set(units) | set(moved_units)):
        lines.append(f"  {unit:24s} {units.get(unit, 0):8d} {moved_units.get(unit, 0):13d}")
        if args.units and units.get(unit) and unit not in args.units:
            failures.append(f"endpoints of unit {unit} changed, outside {' '.join(args.units)}")
    lines += ["", "Changed endpoints:"] + [f"  {p[0]}/{p[1]}" for p in changed]
    if not changed:
        failures.append("no endpoint changed")

    if args.mode == "patch":
        try:
            routed = Netlist(args.routed, directions)
            routed_sigs = sigs.of_netlist(routed)
            routed_points = routed.endpoints()
            routed_vectors = simulation.of_netlist(routed)
            compared = [p for p in old_points if p in routed_points and p[0] != "port" and p[1] not in SCAN_PINS]
            restructured = [p for p in compared if old_sigs[old_points[p]] != routed_sigs[routed_points[p]]]
            mismatched = [p for p in compared if old_vectors[old_points[p]] != routed_vectors[routed_points[p]]]
            missing = [p for p in old_points if p not in routed_points and p[0] != "port"]
            edits, reconnect, found = make_patch(new, new_sigs, new_vectors, new_points, routed, routed_sigs,
                                                 routed_vectors, changed, args.prefix)
            gone, dead_nets = sweep(routed, reconnect, edits)
        except (OSError, ValueError, KeyError) as error:
            print(f"eco_cone: FAIL, {error}")
            return 2
        lines += ["", f"Routed netlist: {args.routed}, {len(routed.cells)} cells",
                  f"Endpoints of the old run missing in the routed netlist: {len(missing)}",
                  f"Endpoints compared with the routed netlist (scan pins and ports aside): {len(compared)}",
                  f"  of them restructured by layout repair (other gates, same values): "
                  f"{len(restructured) - len(mismatched)}",
                  f"  of them with other values over {PATTERNS} random patterns: {len(mismatched)}"]
        lines += [f"  {p[0]}/{p[1]}" for p in mismatched[:20]]
        if missing or mismatched:
            failures.append("the routed netlist does not map onto the old run")
        lines += ["", f"Patch: {len(edits)} cells added, {len(reconnect)} endpoints reconnected, "
                      f"{len(gone)} cells removed, {len(dead_nets)} nets removed",
                  f"Nets of the new cone found in the routed netlist: {found['structure']} by structure, "
                  f"{found['values']} by their values, {found['complements']} as complements", "", "Cells added:"]
        lines += [f"  {e[1]:20s} {e[2]:28s} copy of {e[3]}" for e in edits]
        lines += ["", "Cells removed:"] + [f"  {name:40s} {routed.cells[name][0]}" for name in gone]
        with open(args.patch, "w") as handle:
            handle.write("# Edit list of the changed cone; generated by scripts/eco_cone.py, do not edit.\n")
            for _, instance, master, _, connections in edits:
                for pin, net, is_output in connections:
                    if is_output:
                        handle.write(f"net\t{net}\n")
                handle.write(f"cell\t{instance}\t{master}\n")
            for _, instance, master, _, connections in edits:
                for pin, net, _ in connections:
                    handle.write(f"connect\t{instance}\t{pin}\t{net}\n")
            for instance, pin, net in reconnect:
                handle.write(f"reconnect\t{instance}\t{pin}\t{net}\n")
            for name in gone:
                handle.write(f"remove\t{name}\n")
            for net in dead_nets:
                handle.write(f"removenet\t{net}\n")
        if args.allowed:
            with open(args.allowed, "w") as handle:
                handle.write("# Allowed changes of the changed cone; generated by scripts/eco_cone.py, do not edit.\n")
                for _, instance, master, _, _ in edits:
                    handle.write(f"added\t{instance}\t{master}\n")
                for name in gone:
                    handle.write(f"removed\t{name}\t{routed.cells[name][0]}\n")
                for instance, pin, _ in reconnect:
                    handle.write(f"reconnected\t{instance}\t{pin}\n")

    lines += ["", f"eco_cone: {'PASS' if not failures else 'FAIL'}"] + [f"  {f}" for f in failures]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(l for l in lines if not l.startswith("  ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
