#!/usr/bin/env python3
# Stall response check

# Usage: scripts/check_stall_response.py NETLIST [--design NAME] [--cycles N] [--seed S] [--work DIR]
# Runs traffic with random TREADY on a gate-level netlist (Verilator, cells from the kit's Liberty) and checks
# that in every cycle after a beat waited (m_axis_tvalid = 1, m_axis_tready = 0) every pipeline register
# holds its value and every SRAM's A_MEN and B_MEN is low. Samples arrive one slot or more apart, and the netlist
# must hold the design's two SRAMs per lane.

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_netlist import Netlist  # noqa: E402
import gate_sim  # noqa: E402

TAG = "check_stall_response"

# Registers that are not pipeline registers, matched against the instance name and the name of its Q net
EXCLUDED = [
    ("*u_input_fifo.*", "the input FIFO keeps accepting beats while the pipeline is frozen"),
    ("*u_config.*", "the configuration parser takes TUSER beats from the input port at any time"),
    ("*u_output_stage.*", "the output and skid registers move beats to the detector, and the stall flop sets the freeze"),
    ("*stall*", "the stall flop and any copy of it made for the stall tree"),
    ("*u_reset_sync.*", "the reset synchronizer follows rst_n, not the stream"),
]
FLOP_CELL = re.compile(r"sg13g2_s?df")
MEMORY_CELL = re.compile(r"RM_IHPSG13_2P_")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", default="iliamna_pc")
    parser.add_argument("--work", default=os.path.join(gate_sim.ROOT, "build/checks/stall"))
    arguments = parser.parse_args()

    design = gate_sim.Design(arguments.design)
    gate_sim.progress(TAG, design.summary())
    netlist = gate_sim.read_netlist(TAG, Netlist, arguments.netlist, design.name)

    # Sort the flip-flops into watched and excluded
    watched = []
    excluded = {pattern: 0 for pattern, _ in EXCLUDED}
    flops = [instance for instance in netlist.instances if FLOP_CELL.match(instance.cell)]
    for instance in flops:
        names = [instance.name, netlist.pin(instance, "Q") or ""]
        match = next((pattern for pattern, _ in EXCLUDED
                      if any(fnmatch.fnmatchcase(name, pattern) for name in names)), None)
        if match:
            excluded[match] += 1
        elif "Q" in instance.pins:
            watched.append(instance)
        else:
            raise gate_sim.CheckError(f"{instance.name} ({instance.cell}) has no Q connection to watch")
    memories = [instance for instance in netlist.instances if MEMORY_CELL.match(instance.cell)]
    gate_sim.progress(TAG, f"{len(flops)} flip-flops, {len(watched)} watched, {len(memories)} SRAMs")
    for pattern, reason in EXCLUDED:
        gate_sim.progress(TAG, f"excluded {excluded[pattern]:5d} matching {pattern}: {reason}")
    if not watched:
        raise gate_sim.CheckError("no pipeline register found")
    if len(memories) != design.srams:
        raise gate_sim.CheckError(f"{len(memories)} SRAMs in the netlist, {design.srams} in the design")

    # Write the watch lists for the harness
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "stall_watch.svh"), "w") as handle:
        handle.write(f"localparam int WATCHED = {len(watched)};\n")
        handle.write(f"localparam int MEMORIES = {len(memories)};\n")
    with open(os.path.join(work, "stall_watch_assign.svh"), "w") as handle:
        for index, instance in enumerate(watched):
            handle.write(f"assign watched[{index}] = dut.{escaped(instance.name)}.Q;\n")
        for index, instance in enumerate(memories):
            handle.write(f"assign memory_enables[{2 * index}] = dut.{escaped(instance.name)}.A_MEN;\n")
            handle.write(f"assign memory_enables[{2 * index + 1}] = dut.{escaped(instance.name)}.B_MEN;\n")
        handle.write("function automatic string watch_name(input int index);\n    case (index)\n")
        for index, instance in enumerate(watched):
            name = instance.name.replace("\\", "\\\\").replace('"', '\\"')
            handle.write(f"        {index}: return \"{name}\";\n")
        handle.write("        default: return \"?\";\n    endcase\nendfunction\n")

    # Build and run
    models = gate_sim.cell_models(TAG, os.path.join(work, "cells"))
    harness = os.path.join(gate_sim.ROOT, "tests/checks/stall_response_tb.sv")
    sources = [harness, gate_sim.CLOCK_GATE_MODELS, models] + gate_sim.SRAM_MODELS + [arguments.netlist]
    binary = gate_sim.verilate(TAG, work, "stall_response_tb", sources, defines=[f"DUT_TOP={design.name}"],
                               extra=[f"-I{work}"])
    gate_sim.progress(TAG, f"running {arguments.cycles} cycles")
    gate_sim.run_harness(binary, "stall_response_tb", [f"+cycles={arguments.cycles}", f"+seed={arguments.seed}",
                                                       f"+slot={design.slot_cycles}"], "stall")


if __name__ == "__main__":
    gate_sim.run_check(TAG, main)
