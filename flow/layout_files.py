# ----------------------------------------------------------------------------
# layout_files.py   Readers for settings, LEF sizes and netlists
# ----------------------------------------------------------------------------

import gzip
import os
import re


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                text = match.group(2)
                try:
                    values[match.group(1)] = float(text)
                except ValueError:
                    values[match.group(1)] = text
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def env_list(name):
    return os.environ.get(name, "").split()


def netlist_cells(path, masters):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if match:
        return "SDFHx%s_ASAP7_75t_%s" % match.groups()
    return master


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)] if match else "macro"
