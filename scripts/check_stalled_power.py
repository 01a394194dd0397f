#!/usr/bin/env python3
# Stalled power check

# Usage: scripts/check_stalled_power.py NETLIST [--design NAME] [--spef SPEF] [--stage final|placed|synth] [--work DIR]
# Runs the sustained workload (+test=workload) of the design's own testbench on the netlist with Verilator and
# dumps the block's nets, cuts the dump at the full-load and stalled windows that the testbench prints
# (FIGURE load_start_ns, load_end_ns, stall_start_ns, stall_end_ns), and reports standard-cell power (macros
# excluded) of each window with OpenSTA at the slow corner, which is judged, and at the typical corner beside it.
# The stalled figure must be at most 15% of the full-load one. Without SPEF the result is an estimate and is
# reported as one. The sample handshakes in the dump must be at least one slot of the design apart, which is the
# sender's obligation.

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_netlist import Netlist  # noqa: E402
import gate_sim  # noqa: E402

TAG = "check_stalled_power"
LIMIT = 0.15
MIN_ANNOTATED = 0.90
LIBRARY = os.path.join(gate_sim.PDK_ROOT, "ihp-sg13g2/libs.ref")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CORNERS = {
    "slow": [f"{LIBRARY}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             f"{LIBRARY}/sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib"],
    "typical": [f"{LIBRARY}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                f"{LIBRARY}/sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib"],
}
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "stall": ("stall_start_ns", "stall_end_ns")}
SCOPE = "power_dump/bench/dut"
STREAM_PORTS = ("clk", "s_axis_tvalid", "s_axis_tready", "s_axis_tuser")


def read_figures(lines):
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\S+) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for start, end in WINDOWS.values():
        if start not in figures or end not in figures or figures[end] <= figures[start]:
            raise gate_sim.CheckError(f"the workload printed no usable {start} and {end}")
    return figures


# Run the workload of the design's testbench and keep its figures
def run_workload(arguments, design, work):
    if not design.bench_top or not design.bench_files:
        raise gate_sim.CheckError(f"no description of {design.name} names its testbench")
    for path in design.bench_files:
        if not os.path.isfile(path):
            raise gate_sim.CheckError(f"missing testbench file {path}")
    gate_sim.progress(TAG, f"testbench {design.bench_top} from {' '.join(design.bench_files)}")
    models = gate_sim.cell_models(TAG, os.path.join(work, "cells"))
    sources = [os.path.join(gate_sim.ROOT, "tests/checks/power_dump.sv")] + design.bench_files \
        + [gate_sim.CLOCK_GATE_MODELS, models] + gate_sim.SRAM_MODELS + [arguments.netlist]
    binary = gate_sim.verilate(TAG, os.path.join(work, "bench"), "power_dump", sources,
                               defines=[f"BENCH_TOP={design.bench_top}"],
                               extra=["--trace", "--trace-underscore", "--trace-depth", "3"]
                               + [f"-I{folder}" for folder in design.bench_includes])
    vcd = os.path.join(work, "workload.vcd")
    gate_sim.progress(TAG, "running the workload with the dump on")
    result = subprocess.run([binary, "+test=workload", "+period_ns=7.5", f"+vcd={vcd}"], cwd=gate_sim.ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "workload.log"), "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("FIGURE", "BENCH")):
            print(line)
    if result.returncode != 0 or "BENCH PASS" not in lines:
        sys.stdout.write("\n".join(lines[-15:]) + "\n")
        raise gate_sim.CheckError("the workload run did not pass on this netlist")
    return vcd, read_figures(lines)


# Codes of the block's clock and input handshake in the dump header
def stream_codes(header, vcd):
    scopes = []
    codes = {}
    for line in header:
        fields = line.split()
        if fields[:1] == ["$scope"] and len(fields) >= 3:
            scopes.append(fields[2])
        elif fields[:1] == ["$upscope"] and scopes:
            scopes.pop()
        elif fields[:1] == ["$var"] and len(fields) >= 5 and scopes[-1:] == ["dut"] and fields[4] in STREAM_PORTS:
            codes[fields[4]] = fields[3]
    missing = [port for port in STREAM_PORTS if port not in codes]
    if missing:
        raise gate_sim.CheckError(f"{vcd} has no {', '.join(missing)} in the scope dut")
    return codes


# Cut one dump into a file for each window, each starting with the full state at its start, and note the rising
# clock edge of every sample handshake
def cut_windows(vcd, windows, work):
    gate_sim.progress(TAG, f"cutting {vcd} ({os.path.getsize(vcd) / 1e6:.0f} MB) into windows")
    header = []
    values = {}
    unit_ns = None
    outputs = {}
    with open(vcd) as source:
        for line in source:
            header.append(line)
            if "$timescale" in line or (unit_ns is None and header[-2:-1] and "$timescale" in header[-2]):
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", line)
                if match:
                    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                    unit_ns = int(match.group(1)) * scale
            if "$enddefinitions" in line:
                break
        if unit_ns is None:
            raise gate_sim.CheckError(f"no timescale in {vcd}")
        bounds = {name: (round(start / unit_ns), round(end / unit_ns)) for name, (start, end) in windows.items()}
        state = {name: "before" for name in windows}
        time = 0
        codes = stream_codes(header, vcd)
        clock_code = codes["clk"]
        handshake_codes = [codes["s_axis_tvalid"], codes["s_axis_tready"], codes["s_axis_tuser"]]
        before_edge = None
        edges = 0
        handshakes = []

        def open_window(name):
            path = os.path.join(work, f"{name}.vcd")
            handle = open(path, "w")
            handle.writelines(header)
            handle.write("#0\n$dumpvars\n")
            for code, value in values.items():
                handle.write(f"{value} {code}\n" if value[0] in "br" else f"{value}{code}\n")
            handle.write("$end\n")
            outputs[name] = (handle, path)
            state[name] = "open"

        for line in source:
            if line.startswith("#"):
                time = int(line[1:])
                before_edge = [values.get(code) for code in handshake_codes]
                for name, (start, end) in bounds.items():
                    if state[name] == "before" and time > start:
                        open_window(name)
                    if state[name] == "open" and time > end:
                        outputs[name][0].write(f"#{end - start}\n")
                        outputs[name][0].close()
                        state[name] = "done"
                    elif state[name] == "open":
                        outputs[name][0].write(f"#{time - start}\n")
                continue
            text = line.strip()
            if not text or text.startswith("$"):
                continue
            if text[0] in "br":
                value, code = text.split()
            else:
                value, code = text[0], text[1:]

            # Inputs change half a cycle before the edge that takes them, so the values from before the edge count
            if code == clock_code and value == "1" and values.get(code) == "0":
                edges += 1
                if before_edge == ["1", "1", "0"]:
                    handshakes.append((edges, time * unit_ns))
            values[code] = value
            for name in windows:
                if state[name] == "open":
                    outputs[name][0].write(line)
    for name in windows:
        if state[name] == "open":
            start, end = bounds[name]
            outputs[name][0].write(f"#{end - start}\n")
            outputs[name][0].close()
            state[name] = "done"
        if state[name] != "done":
            raise gate_sim.CheckError(f"the dump does not cover the {name} window")
    return {name: outputs[name][1] for name in windows}, handshakes


# Sample handshakes must keep the sender's spacing of one slot
def check_spacing(handshakes, windows, slot_cycles):
    if len(handshakes) < 2:
        raise gate_sim.CheckError(f"the dump holds {len(handshakes)} sample handshakes")
    spacing, edge_ns = min((later[0] - earlier[0], later[1]) for earlier, later in zip(handshakes, handshakes[1:]))
    start, end = windows["load"]
    in_load = [edge for edge, edge_time in handshakes if start <= edge_time <= end]
    load_rate = (in_load[-1] - in_load[0]) / (len(in_load) - 1) if len(in_load) > 1 else float("nan")
    gate_sim.progress(TAG, f"{len(handshakes)} sample handshakes, at least {spacing} cycles apart; "
                      f"{len(in_load)} in the load window, one every {load_rate:.2f} cycles")
    if spacing < slot_cycles:
        raise gate_sim.CheckError(f"two samples were taken {spacing} cycles apart (at {edge_ns:.1f} ns), closer than "
                                  f"the slot of {slot_cycles} cycles that the sender must keep")


# Standard-cell and macro power of one window at one corner
def window_power(arguments, work, corner, window, vcd):
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBERTY": " ".join(CORNERS[corner]),
        "POWER_NETLIST": arguments.netlist,
        "POWER_SDC": arguments.sdc,
        "POWER_SPEF": arguments.spef or "",
        "POWER_VCD": vcd,
        "POWER_SCOPE": SCOPE,
        "POWER_TOP": arguments.design,
    })
    log = os.path.join(work, f"power_{corner}_{window}.log")
    gate_sim.progress(TAG, f"power of the {window} window at the {corner} corner")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(gate_sim.ROOT, "scripts/stalled_power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^Error", text, re.MULTILINE):
        print(text[-2000:])
        raise gate_sim.CheckError(f"sta failed, log in {log}")
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4])
    if "Total" not in groups or "Macro" not in groups:
        raise gate_sim.CheckError(f"no power table in {log}")

    # Share of pins whose activity came from the dump
    annotated = re.search(r"^vcd\s+(\d+)", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.MULTILINE)
    share = None
    if annotated and unannotated:
        total = int(annotated.group(1)) + int(unannotated.group(1))
        share = int(annotated.group(1)) / total if total else None
    cell = groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
    return cell, groups["Macro"], share, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--spef")
    parser.add_argument("--stage", choices=["final", "placed", "synth"], default="synth")
    parser.add_argument("--sdc", default=os.path.join(gate_sim.ROOT, "constraints/iliamna_pc.func.sdc"))
    parser.add_argument("--design", default="iliamna_pc")
    parser.add_argument("--work", default=os.path.join(gate_sim.ROOT, "build/checks/power"))
    parser.add_argument("--vcd", help="reuse this dump of an earlier workload run on the same netlist")
    parser.add_argument("--log", help="that run's log, with its FIGURE lines")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
        if not os.path.isfile(path):
            raise gate_sim.CheckError(f"missing input {path}")
    for libraries in CORNERS.values():
        for path in libraries:
            if not os.path.isfile(path):
                raise gate_sim.CheckError(f"missing kit file {path}")
    estimate = not (arguments.stage == "final" and arguments.spef)
    design = gate_sim.Design(arguments.design)
    gate_sim.progress(TAG, design.summary())
    gate_sim.read_netlist(TAG, Netlist, arguments.netlist, design.name)
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    gate_sim.progress(TAG, f"{arguments.stage} netlist {arguments.netlist}, "
                      + (f"parasitics {arguments.spef}" if arguments.spef else "no parasitics"))

    if arguments.vcd or arguments.log:
        if not (arguments.vcd and arguments.log and os.path.isfile(arguments.vcd) and os.path.isfile(arguments.log)):
            raise gate_sim.CheckError("--vcd and --log go together and must name existing files")
        vcd = arguments.vcd
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
        if "BENCH PASS" not in lines:
            raise gate_sim.CheckError(f"{arguments.log} is not a passing workload run")
        figures = read_figures(lines)
    else:
        vcd, figures = run_workload(arguments, design, work)
    windows = {name: (figures[start], figures[end]) for name, (start, end) in WINDOWS.items()}
    for name, (start, end) in windows.items():
        gate_sim.progress(TAG, f"{name} window {start:.1f} to {end:.1f} ns ({(end - start) / 7.5:.0f} cycles)")
    window_files, handshakes = cut_windows(vcd, windows, work)
    check_spacing(handshakes, windows, design.slot_cycles)

    # Power of each window at each corner
    results = {}
    for corner in CORNERS:
        for window, path in window_files.items():
            results[corner, window] = window_power(arguments, work, corner, window, path)

    print(f"{'corner':10s} {'window':8s} {'cells mW':>10s} {'macros mW':>10s} {'annotated':>10s}")
    for (corner, window), (cell, macro, share, _) in results.items():
        shown = f"{100 * share:.1f}%" if share is not None else "n/a"
        print(f"{corner:10s} {window:8s} {1e3 * cell:10.3f} {1e3 * macro:10.3f} {shown:>10s}")
    for (corner, window), (_, _, share, log) in results.items():
        if share is None or share < MIN_ANNOTATED:
            raise gate_sim.CheckError(f"the dump annotated too few pins at {corner}, {window} (see {log})")
    ratios = {corner: results[corner, "stall"][0] / results[corner, "load"][0] for corner in CORNERS}
    label = "estimate from the " + arguments.stage + " netlist" if estimate else "final netlist with SPEF"
    print(f"stalled over full-load standard-cell power: slow {100 * ratios['slow']:.1f}%, "
          f"typical {100 * ratios['typical']:.1f}%, limit {100 * LIMIT:.0f}% at slow ({label})")
    if ratios["slow"] > LIMIT:
        raise gate_sim.CheckError("stalled power is over the limit")


if __name__ == "__main__":
    gate_sim.run_check(TAG, main)
