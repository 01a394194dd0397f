#!/usr/bin/env python3
# Scan shift check

# Usage: scripts/check_scan_shift.py NETLIST [--design NAME] [--report PLACE_LOG] [--work DIR]
# Traces every chain from scan_in[i] to scan_out[i] through scan flip-flops (SCD to Q), buffers, inverters
# and lockup latches, then shifts a random pattern through all eight chains at 25 MHz in shift mode
# (test_mode = 1, scan_en = 1) and compares each scan_out[i] with its scan_in[i] delayed by the traced length.
# With --report, the lengths must also match the "Chain i: N flip-flops" lines of the flow's stitching log.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_netlist import Netlist  # noqa: E402
import gate_sim  # noqa: E402

TAG = "check_scan_shift"
CHAINS = 8
PERIOD_NS = 40.0
MAX_HOPS = 64


def is_scan_flop(instance):
    return "SCD" in instance.pins and "SCE" in instance.pins and "Q" in instance.pins


def pass_through(instance):
    """Output pin and inversion of a cell that a chain may cross without adding a cycle."""
    cell = instance.cell
    if re.match(r"sg13g2_(buf|dlygate|clkbuf)", cell):
        return "X", 0
    if re.match(r"sg13g2_(inv|clkinv)", cell):
        return "Y", 1
    if re.match(r"sg13g2_dl", cell) and "D" in instance.pins:
        return "Q", 0
    return None


# Follow one chain from its scan input to its scan output
def trace_chain(netlist, chain):
    start = netlist.port_bit("scan_in", chain)
    finish = netlist.port_bit("scan_out", chain)
    flops = []
    inversion = 0
    net = start
    visited = set()
    while True:
        if net == finish:
            return flops, inversion
        if net in visited:
            raise gate_sim.CheckError(f"chain {chain} loops at net {net}")
        visited.add(net)

        # Search the buffers and inverters on this net for the next scan data pin or the scan output
        frontier = [(net, 0, 0)]
        found = []
        while frontier:
            current, parity, hops = frontier.pop()
            if current == finish:
                found.append(("port", None, parity))
            for instance, pin in netlist.loads.get(current, []):
                if pin == "SCD" and is_scan_flop(instance):
                    found.append(("flop", instance, parity))
                elif hops < MAX_HOPS:
                    through = pass_through(instance)
                    if through and pin in ("A", "D"):
                        output = netlist.pin(instance, through[0])
                        if output:
                            frontier.append((output, parity ^ through[1], hops + 1))
        if len(found) != 1:
            names = [entry[1].name if entry[1] else "scan_out" for entry in found]
            raise gate_sim.CheckError(f"chain {chain}: net {net} after {len(flops)} flip-flops leads to "
                                      f"{len(found)} scan data pins or outputs {names[:4]}, expected one")
        kind, instance, parity = found[0]
        inversion ^= parity
        if kind == "port":
            return flops, inversion
        flops.append(instance)
        net = netlist.pin(instance, "Q")
        if net is None:
            raise gate_sim.CheckError(f"chain {chain}: {instance.name} has no Q connection")


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"Chain (\d+): (\d+) flip-flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report")
    parser.add_argument("--design", default="iliamna_pc")
    parser.add_argument("--work", default=os.path.join(gate_sim.ROOT, "build/checks/scan"))
    arguments = parser.parse_args()

    netlist = gate_sim.read_netlist(TAG, Netlist, arguments.netlist, arguments.design)
    scan_flops = [instance for instance in netlist.instances if is_scan_flop(instance)]
    gate_sim.progress(TAG, f"{len(netlist.instances)} instances, {len(scan_flops)} scan flip-flops")

    # Trace the chains
    lengths = []
    inversions = []
    on_chain = set()
    for chain in range(CHAINS):
        flops, inversion = trace_chain(netlist, chain)
        if not flops:
            raise gate_sim.CheckError(f"chain {chain} holds no flip-flop")
        lengths.append(len(flops))
        inversions.append(inversion)
        on_chain.update(flop.name for flop in flops)
        gate_sim.progress(TAG, f"chain {chain}: {len(flops)} flip-flops, {flops[0].name} to {flops[-1].name}"
                          + (", inverted" if inversion else ""))
    missing = [flop.name for flop in scan_flops if flop.name not in on_chain]
    if missing:
        raise gate_sim.CheckError(f"{len(missing)} scan flip-flops on no chain, for example {missing[:3]}")
    if sum(lengths) != len(on_chain):
        raise gate_sim.CheckError("a flip-flop sits on two chains")

    # Compare with the flow's own report
    if arguments.report:
        reported = read_report(arguments.report)
        if sorted(reported) != list(range(CHAINS)):
            raise gate_sim.CheckError(f"{arguments.report} lists chains {sorted(reported)}")
        for chain in range(CHAINS):
            if reported[chain] != lengths[chain]:
                raise gate_sim.CheckError(f"chain {chain}: traced {lengths[chain]} flip-flops, "
                                          f"the report gives {reported[chain]}")
        gate_sim.progress(TAG, f"lengths agree with {arguments.report}")

    # Shift a pattern through every chain
    work = arguments.work
    models = gate_sim.cell_models(TAG, os.path.join(work, "cells"))
    harness = os.path.join(gate_sim.ROOT, "tests/checks/scan_shift_tb.sv")
    sources = [harness, gate_sim.CLOCK_GATE_MODELS, models] + gate_sim.SRAM_MODELS + [arguments.netlist]
    binary = gate_sim.verilate(TAG, work, "scan_shift_tb", sources, defines=[f"DUT_TOP={arguments.design}"])
    plusargs = [f"+period_ns={PERIOD_NS}"]
    for chain in range(CHAINS):
        plusargs += [f"+length{chain}={lengths[chain]}", f"+invert{chain}={inversions[chain]}"]
    gate_sim.progress(TAG, "shifting")
    gate_sim.run_harness(binary, "scan_shift_tb", plusargs, "shift")
    gate_sim.progress(TAG, f"{len(on_chain)} flip-flops in {CHAINS} chains shifted correctly")


if __name__ == "__main__":
    gate_sim.run_check(TAG, main)
