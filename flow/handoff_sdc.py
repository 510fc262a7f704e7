#!/usr/bin/env python3
# The hand-off SDC of both levels read in fresh sta sessions from the hand-off alone, against the budgets of the flow's own reading
# usage: handoff_sdc.py [--work FOLDER] [--fault-kind source|reference] HANDOFF_DIR TILE_BUILD TOP_BUILD [--fault]

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "checks"))
sys.path.insert(0, os.path.join(ROOT, "checks", "flat_timing"))
from levels import kit_liberty, kit_macros, read_netlist  # noqa: E402
from verdict import CannotJudge, CheckFailed, FaultNotPlaced, conclude, header, need, placed  # noqa: E402

STA = os.environ.get("STA", "sta")
READ_TCL = os.path.join(HERE, "handoff_sdc_read.tcl")
LEVELS = ("pna_tile", "pna_top")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
# Budgets read back further than this from the flow's, in ns, differ
TOLERANCE = 0.0001
SESSIONS_AT_ONCE = 3
TIMEOUT = 1800
# OpenSTA warns once per report that the asynchronous clocks share no
# period, which is expected since every crossing is bounded by set_max_delay
HARMLESS_WARNINGS = ("Warning 1010:",)


def read_record(path):
    """The flow's own reading: {clock: reference pin} and {(port, clock, clock edge, side, edge): ns}."""
    references, budgets = {}, {}
    for line in open(need(path)).read().splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "reference":
            references[words[1]] = words[2]
        elif len(words) == 7 and words[0] == "budget":
            budgets[tuple(words[1:6])] = float(words[6])
        else:
            raise CannotJudge(f"unreadable line '{line}' in {path}")
    if not references or not budgets:
        raise CannotJudge(f"{path} names no reference or no budget")
    return references, budgets


# Today's hand-off before make handoff wrote its own files: the committed
# constraints, which source sign-off's sdc.tcl for at_mean_arrival
def fault_source(level, mode, corner, folder):
    copy = os.path.join(folder, level, f"{mode}.sdc")
    if not os.path.isfile(copy):
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        for name in ("func.sdc", "shift.sdc", "environment.sdc"):
            shutil.copyfile(need(os.path.join(ROOT, "constraints", level, name)), os.path.join(folder, level, name))
    with open(copy) as text:
        placed(text.read().count("source /opt/signoff/sdc.tcl"), 1, f"source of sign-off's sdc.tcl in {copy}")
    return copy


# The hand-off file with its reference registers left out, as at_mean_arrival
# writes it before the tree, so that every budget counts from the clock port
def fault_reference(handoff, level, mode, corner, folder):
    written = os.path.join(handoff, level, f"{mode}_{corner}.sdc")
    with open(need(written)) as text:
        source, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text.read())
    if count == 0:
        raise FaultNotPlaced(f"the fault could not be placed: no -reference_pin in {written}")
    copy = os.path.join(folder, level, f"{mode}_{corner}.sdc")
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as text:
        text.write(source)
    return copy


def run_session(folder, environment):
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as output:
        try:
            process = subprocess.Popen([STA, "-no_splash", "-threads", "1", "-exit", READ_TCL], cwd=folder,
                                       env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CannotJudge(f"sta did not start: {error}")
        try:
            process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotJudge(f"sta timed out after {TIMEOUT} s, see {log}")
    text = open(log).read()
    if process.returncode != 0 or "SESSION DONE" not in text.splitlines():
        raise CannotJudge(f"sta exited with {process.returncode} before the end of its session, see {log}")
    return text, log


def judge(handoff, build, level, mode, corner, sdc, folder):
    """Problems of one SDC read standalone, and the count of budgets compared."""
    views = os.path.join(handoff, level)
    libraries = kit_liberty(corner, kit_macros(read_netlist(os.path.join(views, f"{level}.v"))))
    if level == "pna_top":
        libraries.append(need(os.path.join(handoff, "pna_tile", f"pna_tile_{corner}.lib")))
    need(os.path.join(views, f"{level}_{corner}.spef"))
    text, log = run_session(folder, {"LEVEL": level, "VIEWS": views, "SDC": sdc, "CORNER": corner,
                                     "LIBRARIES": " ".join(libraries)})

    problems = []
    reading = False
    read = {}
    for line in text.splitlines():
        if line.startswith("SDC BEGIN"):
            reading = True
        elif line == "SDC END":
            reading = False
        elif reading and re.match(r"(SDC ERROR|Warning|Error|WARNING|ERROR)", line):
            problems.append(f"reading said '{line.strip()}'")
        elif re.match(r"(Warning|Error)", line) and not line.startswith(HARMLESS_WARNINGS):
            raise CannotJudge(f"sta said '{line.strip()}' outside the SDC, see {log}")
        elif line.startswith("budget "):
            words = line.split()
            read[tuple(words[1:6])] = float(words[6])

    with open(sdc) as source:
        first, body = (source.read().split("\n", 1) + [""])[:2]
    if not first.startswith("# Written by make handoff"):
        problems.append("its first line does not say that make handoff wrote it")
    references, expected = read_record(os.path.join(build, "handoff_sdc", f"{mode}_{corner}.txt"))
    for clock, pin in sorted(references.items()):
        if f"-clock {clock} -reference_pin [get_pins {{{pin}}}]" not in body:
            problems.append(f"it does not count {clock} from {pin}, as sign-off did")

    lost = sorted(set(expected) - set(read))
    if lost:
        problems.append(f"{len(lost)} of {len(expected)} budgets that sign-off applied are missing, first {' '.join(lost[0])}")
    extra = sorted(set(read) - set(expected))
    if extra:
        problems.append(f"{len(extra)} budgets that sign-off did not apply, first {' '.join(extra[0])}")
    moved = sorted((abs(read[key] - expected[key]), key) for key in set(read) & set(expected)
                   if abs(read[key] - expected[key]) > TOLERANCE)
    if moved:
        difference, key = moved[-1]
        problems.append(f"{len(moved)} budgets differ from sign-off's, by up to {difference:.4f} ns at {' '.join(key)}"
                        f" ({read[key]:.4f} against {expected[key]:.4f} ns)")
    worst = max((abs(read[key] - expected[key]) for key in set(read) & set(expected)), default=0.0)
    return problems, len(expected), worst, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--fault-kind", choices=("source", "reference"), default="source")
    parser.add_argument("--work")
    parser.add_argument("handoff")
    parser.add_argument("tile")
    parser.add_argument("top")
    arguments = parser.parse_args()
    handoff = os.path.abspath(arguments.handoff)
    builds = {"pna_tile": os.path.abspath(arguments.tile), "pna_top": os.path.abspath(arguments.top)}
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "handoff_sdc"))
    fault = arguments.fault_kind if arguments.fault else None
    work = os.path.join(work, f"fault_{fault}" if fault else "read")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    def check(log):
        header(log, [("hand-off", handoff), ("tile folder", builds["pna_tile"]), ("top folder", builds["pna_top"])])
        sessions = []
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    if fault == "source":
                        sdc = fault_source(level, mode, corner, os.path.join(work, "sdc"))
                    elif fault == "reference":
                        sdc = fault_reference(handoff, level, mode, corner, os.path.join(work, "sdc"))
                    else:
                        sdc = need(os.path.join(handoff, level, f"{mode}_{corner}.sdc"))
                    sessions.append((level, mode, corner, sdc))
        with concurrent.futures.ThreadPoolExecutor(SESSIONS_AT_ONCE) as pool:
            results = list(pool.map(lambda session: judge(handoff, builds[session[0]], *session,
                                                          os.path.join(work, session[0], f"{session[1]}_{session[2]}")),
                                    sessions))

        rows = ["level    mode  corner  budgets  worst_ns  problems  references"]
        failures = []
        for (level, mode, corner, sdc), (problems, count, worst, references) in zip(sessions, results):
            rows.append(f"{level:8} {mode:5} {corner:6} {count:8} {worst:9.6f} {len(problems):9}  "
                        + " ".join(f"{clock}={pin}" for clock, pin in sorted(references.items())))
            failures += [f"{os.path.relpath(sdc, ROOT)}: {problem}" for problem in problems]
        log.write("\n".join(rows + [""] + failures) + "\n")
        print("\n".join(rows + [""] + failures))
        if failures:
            raise CheckFailed(f"{len(failures)} problems in {len(sessions)} files, first {failures[0]}")
        return f"{len(sessions)} files read standalone, every budget as sign-off applied it"

    return conclude("handoff_sdc: ", check, work)


if __name__ == "__main__":
    sys.exit(main())
