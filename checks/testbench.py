# Verilator build and runs of the top-level testbench for the project's own bench checks

import os
import signal
import subprocess

from verdict import CannotJudge, need, run_step


# Kit models of the two SRAM macros and of the cells that the RTL instantiates
def kit_models():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    return [need(os.path.join(sram, name)) for name in (
        "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")] + [
        need(os.path.join(cells, name)) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]


def build(top, sources, includes, obj, log, jobs, defines=()):
    """Builds the bench executable in obj from the RTL and bench sources, with the kit models ahead."""

    # The models' FUNCTIONAL view, with the sign-off bench's options
    run_step("verilator", [
        "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", top, "-o", "bench",
        "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "3", "--output-split-cfuncs", "1000"]
        + [f"-D{define}" for define in defines] + [f"-I{folder}" for folder in includes]
        + kit_models() + sources, log, 900)
    run_step("compile", ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(jobs),
                         "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], log, 1800)
    return need(os.path.join(obj, "bench"))


def run(bench, plusargs, folder, log_path, seconds):
    """Runs the bench once in folder with its output in log_path. Returns the exit status, or None after a time-out."""
    # Output line-buffered, so that a run stopped at its time-out still shows how far it got
    command = ["stdbuf", "-oL", "prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000",
               bench, "+verilator+seed+1"] + plusargs
    with open(log_path, "w") as log:
        log.write(f"cd {folder} && {' '.join(command)}\n")
        log.flush()
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CannotJudge(f"the bench could not start: {error}")
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def printed(log_path):
    """The lines that the run printed, without the command line at the head of its log."""
    return open(log_path, errors="replace").read().split("\n")[1:]


def outcome(lines, status, seconds, log_path):
    """Failed or not, with the reason, for one run from its printed lines and exit status."""
    if status is None:
        return True, f"time-out after {seconds} s"
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure:
        return True, failure
    error = next((line for line in lines if "%Error" in line or "Assertion failed" in line), None)
    if error:
        return True, error
    if status != 0:
        return True, f"exit {status}"
    shown = [line for line in lines if line.strip() and not line.startswith("- ")]
    if shown and shown[-1] == "BENCH PASS":
        return False, "BENCH PASS"
    raise CannotJudge(f"no result in {log_path}")
