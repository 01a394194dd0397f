# Gate-level simulation helpers

import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_VERILOG = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = [os.path.join(SRAM_VERILOG, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
               os.path.join(SRAM_VERILOG, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
CHECKS_DIR = os.path.join(ROOT, "tests/checks")
CLOCK_GATE_MODELS = os.path.join(CHECKS_DIR, "clock_gate_models.v")
THREADS = "4"


class CheckError(Exception):
    pass


class Design:
    """Top, lane count and bench of a design, read from its RTL and its description."""

    def __init__(self, name):
        self.name = name
        self.lanes, self.prefix = self._lanes()
        if self.lanes not in (2, 4):
            raise CheckError(f"{name} has {self.lanes} lanes, where 4 and 2 are legal")
        self.srams = 2 * self.lanes
        self.slot_cycles = 16 // self.lanes
        self.bench_top, self.bench_files, self.bench_includes = self._bench()

    # Find the module in rtl/ and its LANES, its own or the one it gives the core it wraps
    def _lanes(self):
        rtl = os.path.join(ROOT, "rtl")
        for file_name in sorted(os.listdir(rtl)):
            if not file_name.endswith(".v"):
                continue
            with open(os.path.join(rtl, file_name)) as handle:
                text = re.sub(r"//[^\n]*", "", handle.read())
            match = re.search(rf"\bmodule\s+{re.escape(self.name)}\b(.*?)\bendmodule\b", text, re.DOTALL)
            if not match:
                continue
            body = match.group(1)
            own = re.search(r"\bparameter\s+LANES\s*=\s*(\d+)", body)
            if own:
                return int(own.group(1)), ""
            wrapped = re.search(r"\b\w+\s*#\s*\(\s*\.LANES\s*\(\s*(\d+)\s*\)\s*\)\s*(\w+)\s*\(", body)
            if wrapped:
                return int(wrapped.group(1)), wrapped.group(2) + "."
            raise CheckError(f"module {self.name} in rtl/{file_name} neither has nor sets LANES")
        raise CheckError(f"no module {self.name} in {rtl}")

    # Bench of the design description whose top is this design, with the folders its includes come from
    def _bench(self):
        candidates = [os.path.join(ROOT, "design.json"), os.path.join(ROOT, "designs", f"{self.name}.json")]
        for path in candidates:
            if not os.path.isfile(path):
                continue
            with open(path) as handle:
                description = json.load(handle)
            if description.get("top") == self.name:
                bench = description.get("bench", {})
                files = [os.path.join(ROOT, file) for file in bench.get("files", [])]
                folders = [os.path.join(ROOT, folder) for folder in bench.get("inc", [])]
                folders += sorted({os.path.dirname(file) for file in files} - set(folders))
                return bench.get("top"), files, folders
        return None, [], []

    def summary(self):
        return (f"{self.name}: {self.lanes} lanes, {self.srams} SRAMs, a slot of {self.slot_cycles} cycles"
                + (f", core instance {self.prefix[:-1]}" if self.prefix else ""))


def progress(tag, message):
    print(f"{tag}: {message}", flush=True)


# Run a check's main function and print its verdict: PASS, or the error and FAIL with exit status 1
def run_check(tag, main):
    try:
        main()
    except (CheckError, ValueError, OSError) as error:
        print(f"{tag}: {error}")
        print("FAIL")
        sys.exit(1)
    print("PASS")


# Read a gate-level netlist with the given reader class
def read_netlist(tag, reader, path, top):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    progress(tag, f"reading {path}")
    netlist = reader(path, top)

    # A net with two drivers would let the simulation pick one, so the netlist is refused
    if netlist.conflicts:
        raise CheckError(f"{len(netlist.conflicts)} nets of {path} have more than one driver, "
                         f"for example {sorted(set(netlist.conflicts))[:4]}")
    return netlist


def run(tag, command, log_path, cwd=None):
    progress(tag, "running " + " ".join(command[:3]) + (" ..." if len(command) > 3 else ""))
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise CheckError(f"{command[0]} exited with {result.returncode}, log in {log_path}")
    return log_path


# Build functional cell models from the kit's Liberty, as the sign-off gate simulation does
def cell_models(tag, work):
    os.makedirs(work, exist_ok=True)
    target = os.path.join(work, "sg13g2_cells.v")
    if os.path.isfile(target) and os.path.getmtime(target) > os.path.getmtime(CELL_LIBERTY):
        return target
    for path in [CELL_LIBERTY] + SRAM_MODELS:
        if not os.path.isfile(path):
            raise CheckError(f"missing kit file {path}")
    script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; "
              f"write_verilog -noattr {target}")
    run(tag, ["yosys", "-q", "-p", script], os.path.join(work, "cell_models.log"))
    return target


# Compile a harness and a netlist with Verilator and return the executable
def verilate(tag, work, harness_top, sources, defines=(), extra=()):
    os.makedirs(work, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--build-jobs", THREADS,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-Wno-IMPLICIT", "-Wno-PINMISSING", "-Wno-SPECIFYIGN",
               "--timescale", "1ns/1ps", "-O1", "--x-assign", "fast", "--x-initial", "unique",
               "--top-module", harness_top, "--Mdir", os.path.join(work, "obj"),
               "-o", harness_top, "-DFUNCTIONAL", f"-I{CHECKS_DIR}"]
    command += [f"-D{define}" for define in defines]
    command += list(extra)
    command += list(sources)
    run(tag, command, os.path.join(work, "verilator.log"))
    return os.path.join(work, "obj", harness_top)


# Run a compiled harness, print its output, and fail unless it exited cleanly with the line "TOP: PASS"
def run_harness(binary, harness_top, plusargs, what):
    result = subprocess.run([binary] + list(plusargs), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    lines = [line.strip() for line in result.stdout.splitlines()]
    if result.returncode != 0 or f"{harness_top}: PASS" not in lines:
        raise CheckError(f"the {what} simulation did not pass")


# Print facts of a design for the shell checks: gate_sim.py DESIGN FIELD...
if __name__ == "__main__":
    try:
        facts = Design(sys.argv[1])
        print(" ".join(str(getattr(facts, field)) for field in sys.argv[2:]))
    except (CheckError, IndexError, AttributeError) as error:
        print(f"gate_sim: {error}", file=sys.stderr)
        sys.exit(1)
