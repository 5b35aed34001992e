# ----------------------------------------------------------------------------
# gate_sim.py   Layout netlist reading and simulation runs
# ----------------------------------------------------------------------------

import glob
import os
import re
import shlex
import subprocess
import sys
import time

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
OUTPUT = re.compile(r"\boutput\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)\b")
MODEL_NAMES = ["asap7sc7p5t_*_RVT_TT_*.v", "empty.v"]


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            self.instances[plain(name)] = {"master": master, "pins": pins, "span": match.span(3)}
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((plain(name), pin))
        for port, net in ASSIGN.findall(self.text):
            self.loads.setdefault(plain(net), []).append(("PORT", plain(port)))

        # An output port that a cell drives directly is a load of its own net
        for high, low, port in OUTPUT.findall(self.text):
            bits = [port] if not high else ["%s[%d]" % (port, bit) for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                if ("PORT", bit) not in self.loads.get(bit, []):
                    self.loads.setdefault(bit, []).append(("PORT", bit))

    def masters(self):
        return {instance["master"] for instance in self.instances.values()}

    def find(self, pattern):
        expression = re.compile(pattern)
        return {name: instance for name, instance in self.instances.items() if expression.match(name)}


# ----------------------------------------------------------------------------
# Netlist copy for simulation
# ----------------------------------------------------------------------------

def prepare(netlist, path, ties=()):
    """Write a copy with every cell on its RVT model and the given pins tied.

    The kit has behavioural models for RVT cells only, and LVT and SLVT
    cells have the same function, so the copy names the RVT masters.
    """
    text = netlist.text
    edits = []
    for instance_name, pin, value in ties:
        instance = netlist.instances.get(instance_name)
        if instance is None or pin not in instance["pins"]:
            sys.exit("gate_sim: no pin %s on %s to tie" % (pin, instance_name))
        start, end = instance["span"]
        body = re.sub(r"\.%s\s*\([^()]*\)" % pin, ".%s(1'b%d)" % (pin, value), text[start:end], count=1)
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    text = THRESHOLD.sub("_ASAP7_75t_R", text)
    with open(path, "w") as handle:
        handle.write(text)


def cell_models(platform):
    folder = os.path.join(platform, "verilog", "stdcell")
    files = sorted(path for name in MODEL_NAMES for path in glob.glob(os.path.join(folder, name)))
    if not files:
        sys.exit("gate_sim: no cell models in %s" % folder)
    return files


def missing_models(netlist, files):
    defined = set()
    for path in files:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return sorted({THRESHOLD.sub("_ASAP7_75t_R", master) for master in netlist.masters()} - defined)


# ----------------------------------------------------------------------------
# Simulator run
# ----------------------------------------------------------------------------

def simulate(command, top, files, folder, log_name):
    """Run the simulator's command line, with {top} and {files} filled in."""
    file_list = os.path.abspath(os.path.join(folder, "%s.f" % top))
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    words = shlex.split(command.format(top=top, files=file_list))
    start = time.time()
    with open(os.path.join(folder, log_name), "w") as log:
        result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
    return result.returncode, time.time() - start
