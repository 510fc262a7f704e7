#!/usr/bin/env python3
# The release 1.2 bench, model and cases against release 1.1's RTL, where they must fail

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "checks"))
from verdict import CannotJudge, CheckFailed, conclude, need, run_step  # noqa: E402

ID = 0x0000
STATUS = 0x0008
CUT_FLAG = 1 << 20
RUN_SECONDS = 60
PARALLEL = 4
READ_FAILURE = re.compile(r"BENCH FAIL \S+: read ([0-9a-f]{8}) got ([0-9a-f]{8}), expected ([0-9a-f]{8})")


# Kit models of the two SRAM macros and of the cells that the RTL instantiates
def kit_models():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    return [need(os.path.join(sram, name)) for name in (
        "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")] + [
        need(os.path.join(cells, name)) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]


# The patched bench on the chosen RTL, with the sign-off bench's options
def build(design, rtl, copy, out, log):
    rtl_files = [need(os.path.join(rtl, os.path.relpath(path, "rtl"))) for path in design["files"]]
    bench = design["bench"]
    tb = [need(os.path.join(copy, path)) for path in bench["files"]]
    cases = os.path.join(copy, "tests/cases")
    obj = os.path.join(out, "obj")
    run_step("verilator", [
        "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        f'-DPNA_CASES="{cases}"',
        "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench",
        "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(PARALLEL),
        "--output-split-cfuncs", "1000", "-I" + rtl, "-I" + os.path.join(copy, "tb")] + kit_models() + rtl_files + tb,
        log, 900)
    run_step("compile", ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(PARALLEL),
                         "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], log, 1800)
    return need(os.path.join(obj, "bench"))


def bench_run(bench, plusargs, period_ns, logs):
    name = plusargs.replace("+", "").replace(" ", ",")
    log_path = os.path.join(logs, f"{name}.log")
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", bench, "+verilator+seed+1"]
    command += plusargs.split() + [f"+period_ns={period_ns}"]
    with open(log_path, "w") as log:
        log.write(f"cd {ROOT} && {' '.join(command)}\n")
        log.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotJudge(f"{name} timed out after {RUN_SECONDS} s")
    lines = open(log_path, errors="replace").read().split("\n")[1:]
    return name, judge(lines, status, log_path)


# A run passes, fails on the ID or on STATUS bit 20, or fails otherwise
def judge(lines, status, log_path):
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure:
        match = READ_FAILURE.match(failure)
        if match:
            address, got, expected = (int(field, 16) for field in match.groups())
            if address == ID:
                return "id", failure
            if address == STATUS and (got ^ expected) & CUT_FLAG:
                return "flag", failure
        return "other", failure
    error = next((line for line in lines if "%Error" in line or "Assertion failed" in line), None)
    if error:
        return "other", error
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    if status == 0 and printed and printed[-1] == "BENCH PASS":
        return "pass", "BENCH PASS"
    raise CannotJudge(f"no result in {log_path} (exit {status})")


def check(rtl, copy, out, log):
    design = json.load(open(need(os.path.join(ROOT, "designs/pna_top.json"))))
    period_ns = design["clocks"][0]["period_ns"]
    started = time.time()
    bench = build(design, rtl, copy, out, log)
    built = time.time() - started
    logs = os.path.join(out, "logs")
    os.makedirs(logs)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(PARALLEL) as pool:
        runs = [pool.submit(bench_run, bench, plusargs, period_ns, logs) for plusargs in design["bench"]["plusargs"]]
        for run in runs:
            name, (kind, line) = run.result()
            results[name] = kind
            shown = f"{name}: {kind} ({line})"
            print(shown, flush=True)
            log.write(shown + "\n")

    kinds = set(results.values())
    failing = sorted(name for name, kind in results.items() if kind != "pass")
    summary = f"{len(failing)} of {len(results)} runs fail ({', '.join(failing)}), build {built:.0f} s"
    if "other" in kinds:
        raise CannotJudge(f"a run fails for another reason than the ID or STATUS bit 20: {summary}")
    if kinds == {"pass"}:
        raise CheckFailed(f"the bench passes on {os.path.relpath(rtl, ROOT)}")
    missing = {"id", "flag"} - kinds
    if missing:
        raise CheckFailed(f"no run fails on {' or '.join(sorted(missing))}: {summary}")
    return summary


def main():
    parser = argparse.ArgumentParser(description="The release 1.2 bench and cases on release 1.1's RTL")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder; default rtl/, release 1.1")
    parser.add_argument("--copy", default=os.path.join(ROOT, "build/pna_top_eco/src"),
                        help="patched copy with its generated cases; default build/pna_top_eco/src")
    arguments = parser.parse_args()

    out = os.path.join(ROOT, "build/eco_old_rtl")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    rtl = os.path.abspath(arguments.rtl)
    copy = os.path.abspath(arguments.copy)
    return conclude("release 1.2 bench on old RTL: ", lambda log: check(rtl, copy, out, log), out)


if __name__ == "__main__":
    sys.exit(main())
