#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py   Four-state reset simulation of a layout netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import Netlist, cell_models, missing_models, prepare, simulate  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck.sv")
CLEAR_CYCLES = 128
READY_WINDOW = 32
SYNC_CYCLES = 3
BEATS = 3

# Interface register name, then the written and active registers that hold
# it, and the unit of the held value (widths are held in beats of 4 pixels)
REGISTERS = [
    ("frame width",       "written_width",   "width_beats", 4),
    ("frame height",      "written_height",  "height",      1),
    ("range low",         "written_low",     "low",         1),
    ("range span",        "written_span",    "span",        1),
    ("noise gate",        "written_gate",    "noise_gate",  1),
    ("detail gain",       "written_gain",    "detail_gain", 1),
    ("histogram plateau", "written_plateau", "plateau",     1),
]


# ----------------------------------------------------------------------------
# Reset values from the interface document
# ----------------------------------------------------------------------------

def reset_values(path):
    """Read the register table of section 2: name and width, and the reset value."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(index for index, line in enumerate(lines) if re.match(r"2\.\s+Configuration registers", line))
    rulers = [index for index in range(start, len(lines)) if re.match(r"^=+(\s+=+)+\s*$", lines[index])][:3]
    if len(rulers) < 3:
        sys.exit("reset_xcheck: no register table in %s" % path)
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rulers[0]])]
    header = [lines[rulers[0] + 1][left:right].strip() for left, right in columns]
    rows = []
    for line in lines[rulers[1] + 1:rulers[2]]:
        cells = [line[left:right if index < len(columns) - 1 else None].strip()
                 for index, (left, right) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
    values = {}
    for row in rows:
        entry = dict(zip(header, row))
        width = int(entry["Width"])
        reset = int(re.match(r"[\d,]+", entry["Reset"]).group(0).replace(",", ""))
        values[entry["Register"]] = (width, reset)
    return values


# ----------------------------------------------------------------------------
# Register flops in the netlist
# ----------------------------------------------------------------------------

def register_flops(netlist, register):
    pattern = re.compile(r"^u_config_registers\.%s\[(\d+)\]\$" % re.escape(register))
    flops = {}
    for name, instance in netlist.instances.items():
        match = pattern.match(name)
        if match and instance["master"].startswith("SDFH"):
            flops[int(match.group(1))] = name
    return flops


def write_probes(path, probes):
    with open(path, "w") as handle:
        handle.write("module reset_xcheck_probes;\n\n")
        handle.write("  task automatic dump(input int file, input string stage);\n")
        for name in probes:
            handle.write('    $fwrite(file, "probe %%s %s %%b\\n", stage, reset_xcheck_bench.dut.\\%s .QN);\n'
                         % (name, name))
        handle.write("  endtask\n\nendmodule\n")


# ----------------------------------------------------------------------------
# Trace of the simulation
# ----------------------------------------------------------------------------

def read_trace(path):
    rows = []
    probes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "cycle":
                names = ["cycle", "rst_n", "s_axis_tvalid", "s_axis_tready", "m_axis_tvalid",
                         "m_axis_tuser", "m_axis_tlast", "frame_error", "m_axis_tdata"]
                rows.append(dict(zip(names, words[1:])))
            elif words[0] == "probe":
                probes[(words[1], words[2])] = words[3]
    return rows, probes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print("%s %-30s %s" % ("PASS" if passed else "FAIL", name, detail))
        self.failures += not passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--interface", required=True, help="interface document with the register table")
    parser.add_argument("--platform", required=True, help="kit folder with verilog/stdcell")
    parser.add_argument("--models", nargs="+", required=True, help="memory models")
    parser.add_argument("--simulator", required=True, help="command line with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-reset", metavar="REGISTER[BIT]",
                        help="tie the D input of this active register flop to the complement of its reset value")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(args.netlist)
    documented = reset_values(args.interface)
    checks = Checks()

    # Expected bits of every configuration flop
    expected = {}
    for title, written, active, unit in REGISTERS:
        if title not in documented:
            sys.exit("reset_xcheck: %s is not in the register table" % title)
        width, reset = documented[title]
        value = reset // unit
        for register in (written, active):
            flops = register_flops(netlist, register)
            bits = (width - 2) if unit == 4 else width
            if sorted(flops) != list(range(bits)):
                checks.report("flops of %s" % register, False, "bits %s, expected 0 to %d" % (sorted(flops), bits - 1))
                continue
            for bit, name in flops.items():
                expected[name] = (register, bit, (value >> bit) & 1)

    # Netlist copy, with one reset broken where asked
    ties = []
    if args.break_reset:
        match = re.match(r"(\w+)\[(\d+)\]$", args.break_reset)
        target = [name for name, (register, bit, _) in expected.items()
                  if match and (register, bit) == (match.group(1), int(match.group(2)))]
        if not target:
            sys.exit("reset_xcheck: no configuration flop %s" % args.break_reset)
        ties.append((target[0], "D", 1 - expected[target[0]][2]))
        print("reset_xcheck: D of %s tied to %d" % (target[0], 1 - expected[target[0]][2]))
    copy = os.path.join(args.out, "netlist.v")
    prepare(netlist, copy, ties)
    probes = os.path.join(args.out, "reset_xcheck_probes.sv")
    write_probes(probes, sorted(expected))
    models = cell_models(args.platform)
    missing = missing_models(netlist, models + args.models)
    if missing:
        sys.exit("reset_xcheck: no model for %s" % missing[:8])

    # Simulation
    trace_path = os.path.join(args.out, "reset_xcheck.trace")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    status, seconds = simulate(args.simulator, "reset_xcheck_bench",
                               models + args.models + [copy, probes, BENCH], args.out, "reset_xcheck.log")
    if status != 0 or not os.path.exists(trace_path):
        sys.exit("reset_xcheck: the simulation failed (exit %d), see %s"
                 % (status, os.path.join(args.out, "reset_xcheck.log")))
    rows, probed = read_trace(trace_path)
    release = next((index for index, row in enumerate(rows) if row["rst_n"] == "1"), None)
    if release is None or release <= SYNC_CYCLES or len(rows) < release + CLEAR_CYCLES + READY_WINDOW:
        sys.exit("reset_xcheck: the trace holds no complete reset and run")

    # Outputs in reset, after the synchronizer has taken it
    held = rows[SYNC_CYCLES:release]
    for port in ("s_axis_tready", "m_axis_tvalid", "frame_error"):
        wrong = [row["cycle"] for row in held if row[port] != "0"]
        checks.report("%s low in reset" % port, not wrong,
                      "cycles %d to %d" % (SYNC_CYCLES + 1, release) if not wrong else "not 0 in cycles %s" % wrong[:6])

    # No control output unknown after reset
    after = rows[release:]
    for port in ("s_axis_tready", "m_axis_tvalid", "frame_error"):
        unknown = [row["cycle"] for row in after if row[port] not in "01"]
        checks.report("%s known" % port, not unknown,
                      "%d cycles after release" % len(after) if not unknown else "unknown in cycles %s" % unknown[:6])
    for port in ("m_axis_tuser", "m_axis_tlast"):
        unknown = [row["cycle"] for row in after if row["m_axis_tvalid"] == "1" and row[port] not in "01"]
        checks.report("%s known with tvalid" % port, not unknown,
                      "every output beat" if not unknown else "unknown in cycles %s" % unknown[:6])

    # Input ready after the splat clear, for a beat offered from the first cycle
    rise = next((index for index, row in enumerate(after) if row["s_axis_tready"] == "1"), None)
    checks.report("s_axis_tready after clear", rise is not None and CLEAR_CYCLES <= rise < CLEAR_CYCLES + READY_WINDOW,
                  "rises %s cycles after release, beat offered from cycle 1" % rise)

    # Output beats, one for each input beat, the first with TUSER
    beats = [row for row in after if row["m_axis_tvalid"] == "1"]
    checks.report("output beats", len(beats) == BEATS and beats[0]["m_axis_tuser"] == "1",
                  "%d of %d, first TUSER %s" % (len(beats), BEATS, beats[0]["m_axis_tuser"] if beats else "-"))
    data = ["x" in row["m_axis_tdata"].lower() or "z" in row["m_axis_tdata"].lower() for row in beats]
    print("note %-30s %s" % ("output data", "%d of %d beats with unknown bits" % (sum(data), len(data))))

    # Configuration flops at the end of reset and at the end of the run
    print("\n%-18s %-16s %10s %10s %10s  %s" % ("register", "flops", "expected", "in reset", "at end", "result"))
    for title, written, active, unit in REGISTERS:
        for register in (written, active):
            names = sorted((bit, name) for name, (owner, bit, _) in expected.items() if owner == register)
            if not names:
                continue
            want = sum(expected[name][2] << bit for bit, name in names) * unit
            seen = []
            for stage in ("reset", "end"):
                bits = [probed.get((stage, name), "x") for _, name in names]
                # Flops keep the true value, so the register reads inverted at QN
                if all(bit in "01" for bit in bits):
                    seen.append(sum((1 - int(bit)) << index for index, bit in enumerate(bits)) * unit)
                else:
                    seen.append(None)
            passed = seen[0] == want and seen[1] == want
            checks.failures += not passed
            shown = ["X" if value is None else value for value in seen]
            print("%-18s %-16s %10d %10s %10s  %s"
                  % (title, register, want, shown[0], shown[1], "PASS" if passed else "FAIL"))

    print("\nreset_xcheck: %d cycles in %.1f s" % (len(rows), seconds))
    print("reset_xcheck: %s" % ("FAIL, %d checks" % checks.failures if checks.failures else "PASS"))
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
