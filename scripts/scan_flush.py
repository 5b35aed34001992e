#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py   Scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import Netlist, cell_models, missing_models, plain, prepare, simulate  # noqa: E402

CHAIN_COUNT = 16
OVERLAP = 160
# Timing repair can rebuffer a high-fanout flop's QN net widely, so the link
# to the next scan input is searched through up to this many nets.
SEARCH_LIMIT = 4096
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush.sv")


# ----------------------------------------------------------------------------
# Chain list and netlist trace
# ----------------------------------------------------------------------------

def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0].isdigit():
                chains[int(words[0])] = {"length": int(words[1]), "first": plain(words[2]), "last": plain(words[3])}
    return chains


def trace(netlist, chain):
    """Follow scan_in[chain] through SI and QN, and through link buffers and inverters."""
    flops = []
    inverters = 0
    net = "scan_in[%d]" % chain
    end = "scan_out[%d]" % chain
    while True:
        reached = {net: 0}
        found = []
        queue = [net]
        while queue and len(reached) < SEARCH_LIMIT:
            current = queue.pop(0)
            for name, pin in netlist.loads.get(current, []):
                if name == "PORT":
                    if pin == end:
                        found.append(("end", None, reached[current]))
                    continue
                instance = netlist.instances[name]
                master = instance["master"]
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, reached[current]))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    output = instance["pins"].get("Y")
                    if output and output not in reached:
                        reached[output] = reached[current] + master.startswith("INV")
                        queue.append(output)
        if len(found) != 1 or (found[0][0] == "flop" and found[0][1] in flops):
            return flops, inverters, False
        kind, name, parity = found[0]
        inverters += parity
        if kind == "end":
            return flops, inverters, True
        flops.append(name)
        net = netlist.instances[name]["pins"].get("QN")
        if net is None:
            return flops, inverters, False


# ----------------------------------------------------------------------------
# Trace of the simulation
# ----------------------------------------------------------------------------

def pattern(chain, cycle, seed=0):
    value = (cycle * 0x9E3779B1 + (chain + 1) * 0x85EBCA77 + seed * 0xC2B2AE3D) & 0xFFFFFFFF
    value = ((value ^ (value >> 15)) * 0x2C1B3C6D) & 0xFFFFFFFF
    return (value ^ (value >> 12)) & 1


def read_trace(path, cycles):
    inputs = [[] for _ in range(CHAIN_COUNT)]
    outputs = [[] for _ in range(CHAIN_COUNT)]
    with open(path) as handle:
        for line in handle:
            cycle, scan_in, scan_out = line.split()
            for chain in range(CHAIN_COUNT):
                inputs[chain].append(scan_in[CHAIN_COUNT - 1 - chain])
                outputs[chain].append(scan_out[CHAIN_COUNT - 1 - chain])
    if any(len(stream) != cycles for stream in outputs):
        sys.exit("scan_flush: the trace holds %d of %d cycles" % (len(outputs[0]), cycles))
    return inputs, outputs


def delay_of(source, output):
    """Shift and inversion by which the output follows the source, or None."""
    known = len(output)
    while known > 0 and output[known - 1] in "01":
        known -= 1
    for delay in range(max(known, 1), len(output) - OVERLAP + 1):
        flips = {int(output[cycle]) ^ source[cycle - delay] for cycle in range(delay, len(output))}
        if len(flips) == 1:
            return delay, flips.pop(), known
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def add_netlist_arguments(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by stitching")
    parser.add_argument("--platform", required=True, help="kit folder with verilog/stdcell")
    parser.add_argument("--models", nargs="+", required=True, help="memory models")
    parser.add_argument("--simulator", required=True, help="command line with {top} and {files}")


def main():
    parser = argparse.ArgumentParser()
    add_netlist_arguments(parser)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-chain", type=int, help="tie SI of the middle flop of this chain low")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(args.netlist)
    listed = read_chain_list(args.chains)
    if sorted(listed) != list(range(CHAIN_COUNT)):
        sys.exit("scan_flush: the chain list holds chains %s" % sorted(listed))

    traced = {chain: trace(netlist, chain) for chain in range(CHAIN_COUNT)}

    # Netlist copy, with one link cut where asked
    ties = []
    if args.cut_chain is not None:
        flops = traced[args.cut_chain][0]
        if len(flops) < 3:
            sys.exit("scan_flush: chain %d is too short to cut" % args.cut_chain)
        ties.append((flops[len(flops) // 2], "SI", 0))
        print("scan_flush: SI of %s tied low" % flops[len(flops) // 2])
    copy = os.path.join(args.out, "netlist.v")
    prepare(netlist, copy, ties)
    models = cell_models(args.platform)
    missing = missing_models(netlist, models + args.models)
    if missing:
        sys.exit("scan_flush: no model for %s" % missing[:8])

    # Simulation
    cycles = max(chain["length"] for chain in listed.values()) + OVERLAP + 8
    with open(os.path.join(args.out, "scan_flush.cycles"), "w") as handle:
        handle.write("%d\n" % cycles)
    trace_path = os.path.join(args.out, "scan_flush.trace")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    status, seconds = simulate(args.simulator, "scan_flush_bench", models + args.models + [copy, BENCH],
                               args.out, "scan_flush.log")
    if status != 0 or not os.path.exists(trace_path):
        sys.exit("scan_flush: the simulation failed (exit %d), see %s"
                 % (status, os.path.join(args.out, "scan_flush.log")))
    inputs, outputs = read_trace(trace_path, cycles)
    for chain in range(CHAIN_COUNT):
        if "".join(inputs[chain]) != "".join(str(pattern(chain, cycle)) for cycle in range(cycles)):
            sys.exit("scan_flush: chain %d was driven with another pattern" % chain)

    # Each chain against its list entry and its netlist trace
    failures = 0
    print("%-5s %6s %6s %6s %8s %8s %6s  %s"
          % ("chain", "listed", "traced", "shift", "expected", "inverted", "result", "note"))
    for chain in range(CHAIN_COUNT):
        entry = listed[chain]
        flops, inverters, complete = traced[chain]
        expected = (len(flops) + inverters) % 2 if complete else None
        source = [pattern(chain, cycle) for cycle in range(cycles)]
        found = delay_of(source, outputs[chain])
        notes = []
        if not complete:
            notes.append("netlist trace breaks after %d flops" % len(flops))
        elif flops[0] != entry["first"] or flops[-1] != entry["last"]:
            notes.append("ends %s .. %s differ from the list" % (flops[0], flops[-1]))
        if found is None:
            others = [other for other in range(CHAIN_COUNT) if other != chain and
                      delay_of([pattern(other, cycle) for cycle in range(cycles)], outputs[chain])]
            notes.append("scan_out follows chain %s" % others if others else "no shifted pattern at scan_out")
            shift, inverted = None, None
        else:
            shift, inverted, unknown = found
            if unknown != shift:
                notes.append("%d unknown cycles" % unknown)
        passed = complete and found is not None and shift == entry["length"] == len(flops) and inverted == expected \
            and not notes
        failures += not passed
        print("%-5d %6d %6s %6s %8s %8s %6s  %s" % (
            chain, entry["length"], len(flops) if complete else "-", shift if shift is not None else "-",
            expected if expected is not None else "-", inverted if inverted is not None else "-",
            "PASS" if passed else "FAIL", "; ".join(notes)))

    print("scan_flush: %d chains, %d cycles in %.1f s" % (CHAIN_COUNT, cycles, seconds))
    print("scan_flush: %s" % ("FAIL, %d of %d chains" % (failures, CHAIN_COUNT) if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
