#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_frame.py   Scan shift, reset and checked frames on a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import resource
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import Netlist, cell_models, missing_models, prepare, simulate  # noqa: E402
from scan_flush import CHAIN_COUNT, add_netlist_arguments, pattern, read_chain_list, trace  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_frame.sv")
MARGIN = 64
WORKLOAD_BEATS = 2 * 1536 * 480
MEMORY_PINS = {
    "fakeram_256x128":    [("clk", "ce_in & we_in", "ce_in & ~we_in", "{ce_in, we_in, addr_in}")],
    "fakeregfile_128x64": [("rclk", None, "ren_in", "{ren_in, raddr_in}"),
                           ("wclk", "wen_in", None, "{wen_in, waddr_in}")],
}


# ----------------------------------------------------------------------------
# Trace of the shift
# ----------------------------------------------------------------------------

def read_trace(path, cycles):
    inputs = [[] for _ in range(CHAIN_COUNT)]
    outputs = [[] for _ in range(CHAIN_COUNT)]
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3 or len(words[1]) != CHAIN_COUNT or len(words[2]) != CHAIN_COUNT:
                sys.exit("scan_frame: unparsed trace line %r" % line.strip())
            for chain in range(CHAIN_COUNT):
                inputs[chain].append(words[1][CHAIN_COUNT - 1 - chain])
                outputs[chain].append(words[2][CHAIN_COUNT - 1 - chain])
    if len(outputs[0]) != cycles + 1:
        sys.exit("scan_frame: the trace holds %d of %d lines" % (len(outputs[0]), cycles + 1))
    return inputs, outputs


# ----------------------------------------------------------------------------
# Probes at the memory pins
# ----------------------------------------------------------------------------

def clock_gate(netlist, net):
    """Clock gate cell that drives NET, through clock buffers."""
    drivers = {}
    for name, instance in netlist.instances.items():
        for pin in ("GCLK", "Y"):
            if pin in instance["pins"]:
                drivers[instance["pins"][pin]] = name
    while net in drivers:
        instance = netlist.instances[drivers[net]]
        if instance["master"].startswith("ICG"):
            return drivers[net]
        if not re.match(r"(BUF|HB)", instance["master"]):
            return None
        net = instance["pins"].get("A")
    return None


def scoped(expression, scope):
    return re.sub(r"\b(\w+_in)\b", lambda match: scope + "." + match.group(1), expression)


def write_probes(path, memories):
    """Clock edges, accesses and unknown controls of every memory clock pin during the shift."""
    lines = ["module scan_frame_probes;", ""]
    reports = []
    for index, (name, master) in enumerate(memories):
        for pin, write, read, controls in MEMORY_PINS[master]:
            scope = "scan_frame_bench.u_bench.dut.\\%s " % name
            tag = "%d_%s" % (index, pin)
            lines += ["    longint edges_%s = 0, writes_%s = 0, reads_%s = 0, unknown_%s = 0;" % ((tag,) * 4),
                      "    always @(posedge %s.%s) begin" % (scope, pin),
                      "        if (scan_frame_bench.shifting) begin",
                      "            edges_%s++;" % tag,
                      "            if (scan_frame_bench.flushed) begin",
                      "                if ($isunknown(%s)) unknown_%s++;" % (scoped(controls, scope), tag)]
            if write:
                lines.append("                else if (%s) writes_%s++;" % (scoped(write, scope), tag))
            if read:
                lines.append("                else if (%s) reads_%s++;" % (scoped(read, scope), tag))
            lines += ["            end", "        end", "    end", ""]
            reports.append('        $display("SCAN_FRAME memory %s %s %%0d %%0d %%0d %%0d", edges_%s, writes_%s, '
                           'reads_%s, unknown_%s);' % (name, pin, tag, tag, tag, tag))
    lines += ["    function automatic void report();"] + reports + ["    endfunction", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Case files, with one expected beat changed where asked
# ----------------------------------------------------------------------------

def expected_beats(folder, test):
    if test == "workload":
        return WORKLOAD_BEATS
    path = os.path.join(folder, "%s_info.hex" % test)
    if not os.path.exists(path):
        sys.exit("scan_frame: no case %s" % path)
    with open(path) as handle:
        words = [int(word, 16) for line in handle for word in line.split("//")[0].split()]
    if len(words) < 4:
        sys.exit("scan_frame: %s holds %d words" % (path, len(words)))
    return words[1]


def corrupt_copy(folder, test, beat, out):
    """Copy the case into the run folder and flip bit 0 of expected beat BEAT."""
    copy = os.path.join(out, "cases")
    os.makedirs(copy, exist_ok=True)
    for kind in ("in", "out", "info"):
        with open(os.path.join(folder, "%s_%s.hex" % (test, kind))) as handle:
            lines = handle.read().split("\n")
        if kind == "out":
            seen = -1
            for number, line in enumerate(lines):
                word = line.split("//")[0].strip()
                if word and int(word, 16) >> 66 == 0:
                    seen += 1
                    if seen == beat:
                        lines[number] = "%017x" % (int(word, 16) ^ 1)
                        print("scan_frame: expected beat %d changed from %s to %s" % (beat, word, lines[number]))
                        break
            if seen != beat:
                sys.exit("scan_frame: the case has no expected beat %d" % beat)
        with open(os.path.join(copy, "%s_%s.hex" % (test, kind)), "w") as handle:
            handle.write("\n".join(lines))
    return copy


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    add_netlist_arguments(parser)
    parser.add_argument("--bench", nargs="+", required=True, help="files of the locked testbench")
    parser.add_argument("--cases", required=True, help="case folder of the revision")
    parser.add_argument("--test", required=True, help="testbench run after the shift, a case name or workload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="a further plus-argument of the revision's bench runs, such as +code_clip")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-chain", type=int, help="tie SI of the middle flop of this chain low")
    parser.add_argument("--corrupt-beat", type=int, help="flip bit 0 of this expected output beat")
    parser.add_argument("--stop-test-enable", metavar="MEMORY",
                        help="tie low the test enable of the clock gate of this memory's first clock pin")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(args.netlist)
    listed = read_chain_list(args.chains)
    if sorted(listed) != list(range(CHAIN_COUNT)):
        sys.exit("scan_frame: the chain list holds chains %s" % sorted(listed))
    beats_expected = expected_beats(args.cases, args.test)
    cases = os.path.abspath(args.cases)
    if args.corrupt_beat is not None:
        if args.test == "workload":
            sys.exit("scan_frame: the workload has no expected beats to change")
        cases = os.path.abspath(corrupt_copy(args.cases, args.test, args.corrupt_beat, args.out))

    # Chains as the netlist links them
    chains = {}
    for chain in range(CHAIN_COUNT):
        flops, inverters, complete = trace(netlist, chain)
        if not complete or len(flops) != listed[chain]["length"] or flops[0] != listed[chain]["first"] \
                or flops[-1] != listed[chain]["last"]:
            sys.exit("scan_frame: chain %d traces to %d flops%s, listed %d from %s to %s"
                     % (chain, len(flops), "" if complete else " and breaks", listed[chain]["length"],
                        listed[chain]["first"], listed[chain]["last"]))
        chains[chain] = {"length": len(flops), "inverted": (len(flops) + inverters) % 2, "flops": flops}
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + MARGIN
    flush = longest + 2

    # Netlist copy, with one link cut where asked
    ties = []
    if args.cut_chain is not None:
        flops = chains[args.cut_chain]["flops"]
        ties.append((flops[len(flops) // 2], "SI", 0))
        print("scan_frame: SI of %s tied low" % flops[len(flops) // 2])
    memories = sorted((name, instance["master"]) for name, instance in netlist.instances.items()
                      if instance["master"] in MEMORY_PINS)
    if not memories:
        sys.exit("scan_frame: no memory in the netlist")
    if args.stop_test_enable:
        master = dict(memories).get(args.stop_test_enable)
        if master is None:
            sys.exit("scan_frame: no memory %s" % args.stop_test_enable)
        pin = MEMORY_PINS[master][0][0]
        gate = clock_gate(netlist, netlist.instances[args.stop_test_enable]["pins"].get(pin))
        if gate is None:
            sys.exit("scan_frame: no clock gate drives %s.%s" % (args.stop_test_enable, pin))
        ties.append((gate, "SE", 0))
        print("scan_frame: SE of %s tied low" % gate)
    copy = os.path.join(args.out, "netlist.v")
    prepare(netlist, copy, ties)
    probes = os.path.join(args.out, "scan_frame_probes.sv")
    write_probes(probes, memories)
    models = cell_models(args.platform)
    missing = missing_models(netlist, models + args.models)
    if missing:
        sys.exit("scan_frame: no model for %s" % missing[:8])

    # Simulation
    trace_path = os.path.join(args.out, "scan_frame.trace")
    log_path = os.path.join(args.out, "scan_frame.log")
    for path in (trace_path, log_path):
        if os.path.exists(path):
            os.remove(path)
    plusargs = ["+test=%s" % args.test, "+cases=%s" % cases, "+period_ns=%g" % args.period_ns,
                "+shift_cycles=%d" % cycles, "+flush_cycles=%d" % flush, "+scan_seed=%d" % args.seed] + args.plusarg
    print("scan_frame: seed %d, %d shift cycles, then reset and test %s from %s"
          % (args.seed, cycles, args.test, cases))
    command = "timeout %d %s %s" % (args.timeout, args.simulator, " ".join(shlex.quote(word) for word in plusargs))
    status, seconds = simulate(command, "scan_frame_bench",
                               models + args.models + [copy, probes] + args.bench + [BENCH], args.out,
                               "scan_frame.log")
    memory_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0
    if not os.path.exists(trace_path) or not os.path.exists(log_path):
        sys.exit("scan_frame: the simulation failed (exit %d) and left no trace, see %s" % (status, log_path))
    with open(log_path) as handle:
        log = handle.read()
    failures = []
    if status != 0:
        failures.append("simulator exit %d" % status)

    # Shift: every chain's output against its input, delayed by its length
    inputs, outputs = read_trace(trace_path, cycles)
    for chain in range(CHAIN_COUNT):
        driven = "".join(inputs[chain][:cycles])
        if driven != "".join(str(pattern(chain, cycle, args.seed)) for cycle in range(cycles)):
            sys.exit("scan_frame: chain %d was driven with another pattern" % chain)
    print("\n%-5s %6s %8s %8s %8s %10s %8s %6s"
          % ("chain", "length", "inverted", "shifted", "checked", "mismatches", "unknown", "result"))
    shifted_bits = checked_bits = mismatched_bits = 0
    for chain in range(CHAIN_COUNT):
        length, inverted = chains[chain]["length"], chains[chain]["inverted"]
        mismatches = unknown = 0
        for cycle in range(length, cycles + 1):
            seen = outputs[chain][cycle]
            if seen not in "01":
                unknown += 1
            elif int(seen) != int(inputs[chain][cycle - length]) ^ inverted:
                mismatches += 1
        checked = cycles + 1 - length
        passed = mismatches == 0 and unknown == 0
        shifted_bits += cycles
        checked_bits += checked
        mismatched_bits += mismatches + unknown
        print("%-5d %6d %8d %8d %8d %10d %8d %6s"
              % (chain, length, inverted, cycles, checked, mismatches, unknown, "PASS" if passed else "FAIL"))
        if not passed:
            failures.append("chain %d: %d of %d bits wrong, %d unknown" % (chain, mismatches, checked, unknown))

    # Shift: every memory clock pin takes every scan edge
    rows = re.findall(r"^SCAN_FRAME memory (\S+) (\w+) (\d+) (\d+) (\d+) (\d+)$", log, re.M)
    expected_rows = sum(len(MEMORY_PINS[master]) for _, master in memories)
    print("\n%-36s %4s %6s %6s %6s %7s %6s" % ("memory", "pin", "edges", "writes", "reads", "unknown", "result"))
    for name, pin, edges, writes, reads, unknown in rows:
        passed = int(edges) == cycles and int(unknown) == 0 and int(writes) + int(reads) > 0
        print("%-36s %4s %6s %6s %6s %7s %6s"
              % (name, pin, edges, writes, reads, unknown, "PASS" if passed else "FAIL"))
        if not passed:
            failures.append("memory %s %s: %s edges of %d, %s accesses, %s unknown controls"
                            % (name, pin, edges, cycles, int(writes) + int(reads), unknown))
    if len(rows) != expected_rows:
        failures.append("%d memory clock pins reported, %d expected" % (len(rows), expected_rows))

    # Frames after reset, as the testbench judges them
    summary = re.search(r"^SCAN_FRAME output beats (\d+), frame starts (\d+), bench errors (\d+)$", log, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", log, re.M)
    errors = re.findall(r"^ERROR .*$", log, re.M)
    beats = int(summary.group(1)) if summary else None
    frames = int(summary.group(2)) if summary else None
    print()
    for line in errors[:4]:
        print(line[:300])
    if not summary:
        failures.append("no beat count in the log")
    if verdicts != ["PASS"]:
        failures.append("testbench verdict %s" % ("/".join(verdicts) or "missing"))
    if errors or (summary and int(summary.group(3)) != 0):
        failures.append("%d testbench errors" % max(len(errors), int(summary.group(3)) if summary else 0))
    if beats is not None and beats != beats_expected:
        failures.append("%d output beats, %d expected" % (beats, beats_expected))
    if frames is not None and frames < 1:
        failures.append("no frame at the output")
    print("scan_frame: test %s, %s output beats checked of %d expected, %s frame starts, %d testbench errors"
          % (args.test, beats, beats_expected, frames, len(errors)))

    # Verdict
    print("scan_frame: seed %d, %d chains, %d bits shifted, %d bits checked at scan_out, %d wrong"
          % (args.seed, CHAIN_COUNT, shifted_bits, checked_bits, mismatched_bits))
    print("scan_frame: %d memory clock pins, simulation %.1f s, peak memory %.0f MB"
          % (len(rows), seconds, memory_mb))
    for failure in failures:
        print("scan_frame: FAIL %s" % failure)
    print("scan_frame: %s" % ("FAIL, %d faults" % len(failures) if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
