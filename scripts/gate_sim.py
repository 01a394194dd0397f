# Gate-level simulation helpers

import os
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
    return reader(path, top)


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
