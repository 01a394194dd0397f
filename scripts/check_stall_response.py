#!/usr/bin/env python3
# Stall response check

# Usage: scripts/check_stall_response.py NETLIST [--design NAME] [--cycles N] [--sweep-cycles N] [--rounds N]
#            [--seed S] [--work DIR] [--stall-cycle K]
# Runs traffic with random TREADY on a gate-level netlist (Verilator, cells from the kit's Liberty) and checks
# that in every cycle after a beat waited (m_axis_tvalid = 1, m_axis_tready = 0) every pipeline register
# holds its value and every SRAM's A_MEN and B_MEN is low. Samples arrive one slot or more apart, and the netlist
# must hold the design's two SRAMs per lane.
# The slot cycle of every cycle is read from the sequencer's wait count and the input FIFO's pointers and
# marker flags. After the random TREADY, a sweep of --sweep-cycles drops it for one to three cycles at a time,
# aimed at each slot cycle in turn, and each slot cycle must see at least five freezes begin and five releases.
# Then --rounds rounds each send samples with a configuration packet right behind them and drop TREADY as the
# last vector leaves, and a commit marker must sit at the FIFO head with the pipeline empty in a frozen cycle.
# --stall-cycle K keeps m_axis_tready high except where a freeze would begin in slot cycle K (or, for K = 0,
# with the block idle), which must fail the check, to show that the slot coverage is judged.

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_netlist import Netlist  # noqa: E402
import gate_sim  # noqa: E402

TAG = "check_stall_response"

# Registers that are not pipeline registers, matched against the instance name and the name of its Q net. Each
# pattern but the stall copies, which only the stall tree makes, must match a register of the netlist.
EXCLUDED = [
    ("*u_input_fifo.write_pointer*", "the FIFO's write side keeps accepting beats while the pipeline is frozen", True),
    ("*u_input_fifo.entry*", "the FIFO's entries are written from the input port while the pipeline is frozen", True),
    ("*u_input_fifo.stat_overflow*", "the overflow flag records a write that meets a full FIFO", True),
    ("*u_config.packet_*", "the configuration parser takes TUSER beats from the input port at any time", True),
    ("*u_config.stat_cfg_error*", "the parser sets the error flag on a dropped packet at any time", True),
    ("*u_config.commit_pending*", "the parser sets the pending flag when a packet's marker is written, at any time",
     True),
    ("*u_config.shadow_*", "the shadow header is written by the parser at any time", True),
    ("*u_config.ramp_entry*", "the shadow ramp table is written by the parser at any time", True),
    ("*u_output_stage.*", "the output and skid registers move beats to the detector, and the stall flop sets the freeze",
     True),
    ("*stall*", "the stall flop and any copy of it made for the stall tree", False),
    ("*u_reset_sync.*", "the reset synchronizer follows rst_n, not the stream", True),
]

# Registers beside the excluded ones that must be watched
WATCHED_REQUIRED = [
    "*u_sequencer.history*",
    "*u_input_fifo.read_pointer*",
    "*u_input_fifo.read_select*",
    "*u_config.code_type*",
    "*u_config.scale*",
    "*u_config.ramp_table*",
]
FLOP_CELL = re.compile(r"sg13g2_s?df")
MEMORY_CELL = re.compile(r"RM_IHPSG13_2P_")
SLOT_WAIT = "u_sequencer.slot_wait"
FIFO_WRITE_POINTER = "u_input_fifo.write_pointer"
FIFO_READ_POINTER = "u_input_fifo.read_pointer"
FIFO_MARKER = "u_input_fifo.entry[{index}].entry_data[25]"
SKID_VALID = "u_output_stage.skid_valid"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Registers that give the slot cycle: the sequencer's wait count, and the FIFO's pointers and marker flags. The
# skid register's valid flag tells the harness when the last beat has left the pipeline.
# A flip-flop keeps its RTL name with a cell suffix ($_DFF_PN0_), or else on its Q net.
def find_slot_registers(netlist, flops, design):
    by_name = {}
    for instance in flops:
        by_name[instance.name.split("$")[0]] = instance
        by_name.setdefault(netlist.pin(instance, "Q") or "", instance)

    def register(name):
        full = design.prefix + name
        if full not in by_name:
            raise gate_sim.CheckError(f"no register {full} in the netlist")
        return by_name[full]

    needed = (design.slot_cycles - 1).bit_length()
    width = needed
    while design.prefix + f"{SLOT_WAIT}[{width}]" in by_name:
        width += 1
    slot_wait = [register(f"{SLOT_WAIT}[{bit}]") for bit in range(width)]
    write_pointer = [register(f"{FIFO_WRITE_POINTER}[{bit}]") for bit in range(5)]
    read_pointer = [register(f"{FIFO_READ_POINTER}[{bit}]") for bit in range(5)]
    markers = [register(FIFO_MARKER.format(index=index)) for index in range(16)]
    skid_valid = [register(SKID_VALID)]
    return slot_wait, write_pointer, read_pointer, markers, skid_valid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--sweep-cycles", type=int, default=2000)
    parser.add_argument("--rounds", type=int, default=15)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", default="iliamna_pc")
    parser.add_argument("--work", default=os.path.join(gate_sim.ROOT, "build/checks/stall"))
    parser.add_argument("--stall-cycle", type=int, default=-1)
    arguments = parser.parse_args()

    design = gate_sim.Design(arguments.design)
    gate_sim.progress(TAG, design.summary())
    if not -1 <= arguments.stall_cycle < design.slot_cycles:
        raise gate_sim.CheckError(f"--stall-cycle {arguments.stall_cycle} is outside the slot of "
                                  f"{design.slot_cycles} cycles")
    netlist = gate_sim.read_netlist(TAG, Netlist, arguments.netlist, design.name)

    # Sort the flip-flops into watched and excluded
    watched = []
    excluded = {pattern: 0 for pattern, _, _ in EXCLUDED}
    required = {pattern: 0 for pattern in WATCHED_REQUIRED}
    flops = [instance for instance in netlist.instances if FLOP_CELL.match(instance.cell)]
    for instance in flops:
        names = [instance.name, netlist.pin(instance, "Q") or ""]
        match = next((pattern for pattern, _, _ in EXCLUDED
                      if any(fnmatch.fnmatchcase(name, pattern) for name in names)), None)
        if match:
            excluded[match] += 1
        elif "Q" in instance.pins:
            watched.append(instance)
            for pattern in WATCHED_REQUIRED:
                if any(fnmatch.fnmatchcase(name, pattern) for name in names):
                    required[pattern] += 1
        else:
            raise gate_sim.CheckError(f"{instance.name} ({instance.cell}) has no Q connection to watch")
    memories = [instance for instance in netlist.instances if MEMORY_CELL.match(instance.cell)]
    gate_sim.progress(TAG, f"{len(flops)} flip-flops, {len(watched)} watched, {len(memories)} SRAMs")
    for pattern, reason, _ in EXCLUDED:
        gate_sim.progress(TAG, f"excluded {excluded[pattern]:5d} matching {pattern}: {reason}")
    for pattern in WATCHED_REQUIRED:
        gate_sim.progress(TAG, f"watched  {required[pattern]:5d} matching {pattern}")
    if not watched:
        raise gate_sim.CheckError("no pipeline register found")

    # Refuse a pattern that has drifted from the netlist's names
    unmatched = [pattern for pattern, _, needed in EXCLUDED if needed and excluded[pattern] == 0]
    unmatched += [pattern for pattern in WATCHED_REQUIRED if required[pattern] == 0]
    if unmatched:
        raise gate_sim.CheckError(f"no register of the netlist matches {', '.join(unmatched)}")
    if len(memories) != design.srams:
        raise gate_sim.CheckError(f"{len(memories)} SRAMs in the netlist, {design.srams} in the design")
    slot_wait, write_pointer, read_pointer, markers, skid_valid = find_slot_registers(netlist, flops, design)
    gate_sim.progress(TAG, f"slot cycle from {design.prefix}{SLOT_WAIT}[{len(slot_wait) - 1}:0], "
                           f"the FIFO's pointers and the marker flags of its 16 entries")

    # Write the watch lists for the harness
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "stall_watch.svh"), "w") as handle:
        handle.write(f"localparam int WATCHED = {len(watched)};\n")
        handle.write(f"localparam int MEMORIES = {len(memories)};\n")
        handle.write(f"localparam int PHASE_BITS = {len(slot_wait)};\n")
    with open(os.path.join(work, "stall_watch_assign.svh"), "w") as handle:
        for index, instance in enumerate(watched):
            handle.write(f"assign watched[{index}] = dut.{escaped(instance.name)}.Q;\n")
        for index, instance in enumerate(memories):
            handle.write(f"assign memory_enables[{2 * index}] = dut.{escaped(instance.name)}.A_MEN;\n")
            handle.write(f"assign memory_enables[{2 * index + 1}] = dut.{escaped(instance.name)}.B_MEN;\n")
        for signal, registers in [("slot_wait", slot_wait), ("fifo_write_pointer", write_pointer),
                                  ("fifo_read_pointer", read_pointer), ("fifo_markers", markers)]:
            for index, instance in enumerate(registers):
                handle.write(f"assign {signal}[{index}] = dut.{escaped(instance.name)}.Q;\n")
        handle.write(f"assign skid_valid = dut.{escaped(skid_valid[0].name)}.Q;\n")
        handle.write("function automatic string watch_name(input int index);\n    case (index)\n")
        for index, instance in enumerate(watched):
            name = instance.name.replace("\\", "\\\\").replace('"', '\\"')
            handle.write(f"        {index}: return \"{name}\";\n")
        handle.write("        default: return \"?\";\n    endcase\nendfunction\n")

        # Group the bits of a register under its RTL name
        handle.write("function automatic string watch_group(input int index);\n    case (index)\n")
        for index, instance in enumerate(watched):
            group = re.sub(r"(\[\d+\])?(\$.*)?$", "", instance.name)
            group = group.replace("\\", "\\\\").replace('"', '\\"')
            handle.write(f"        {index}: return \"{group}\";\n")
        handle.write("        default: return \"?\";\n    endcase\nendfunction\n")

    # Build and run
    models = gate_sim.cell_models(TAG, os.path.join(work, "cells"))
    harness = os.path.join(gate_sim.ROOT, "tests/checks/stall_response_tb.sv")
    sources = [harness, gate_sim.CLOCK_GATE_MODELS, models] + gate_sim.SRAM_MODELS + [arguments.netlist]
    binary = gate_sim.verilate(TAG, work, "stall_response_tb", sources, defines=[f"DUT_TOP={design.name}"],
                               extra=[f"-I{work}"])
    gate_sim.progress(TAG, f"running {arguments.cycles} cycles, a sweep of {arguments.sweep_cycles} and "
                           f"{arguments.rounds} commit rounds")
    gate_sim.run_harness(binary, "stall_response_tb", [f"+cycles={arguments.cycles}",
                                                       f"+sweep={arguments.sweep_cycles}", f"+seed={arguments.seed}",
                                                       f"+rounds={arguments.rounds}",
                                                       f"+slot={design.slot_cycles}",
                                                       f"+stall_cycle={arguments.stall_cycle}"], "stall")


if __name__ == "__main__":
    gate_sim.run_check(TAG, main)
