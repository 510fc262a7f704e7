# Built levels and sta sessions on them, shared by the flat timing and clock tree checks

import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.dirname(HERE))
from verdict import CannotJudge, FaultNotPlaced, need  # noqa: E402

STA = os.environ.get("STA", "sta")
THREADS = 2
TILE_MODULE = "pna_tile"
TILES = 4

# Liberty corner names of the standard cells and the SRAMs
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# OpenSTA warns once per report that the asynchronous clocks share no period,
# which is expected since every crossing is bounded by set_max_delay
HARMLESS_WARNINGS = ("Warning 1010:",)


def kit_liberty(corner, macros):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
    sram_views = os.environ.get("SRAM_VIEWS") or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
    stdcell_corner, sram_corner = CORNERS[corner]
    files = [need(os.path.join(platform, f"lib/sg13g2_stdcell_{stdcell_corner}.lib"))]
    for macro in sorted(macros):
        files.append(need(os.path.join(sram_views, f"lib/{macro}_{sram_corner}.lib")))
    return files


def read_netlist(path):
    with open(need(path)) as text:
        return text.read()


def modules(source):
    return re.findall(r"^module\s+(\S+?)\s*\(", source, re.M)


def kit_macros(source):
    return set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", source, re.M))


class Level:
    """One level's build folder, with its final netlist and parasitics."""

    def __init__(self, folder, module, spef=True):
        self.folder = os.path.abspath(folder)
        self.module = module
        self.netlist = need(os.path.join(self.folder, "6_final.v"))
        self.spef = need(os.path.join(self.folder, "6_final.spef")) if spef else None
        self.source = read_netlist(self.netlist)
        if module not in modules(self.source):
            raise CannotJudge(f"{self.netlist} holds no module {module}")


def tile_design(tile_folder):
    tile = Level(tile_folder, TILE_MODULE)
    return {
        "design": TILE_MODULE,
        "netlists": [tile.netlist],
        "parasitics": [(tile.spef, "")],
        "tile_instances": [],
        "annotation_scope": [],
        "macros": kit_macros(tile.source),
        "sdc": {mode: need(os.path.join(ROOT, f"constraints/pna_tile/{mode}.sdc")) for mode in ("func", "shift")},
    }


def flat_design(tile_folder, top_folder, top_spef=True, skip_tile_spef=()):
    """The top with every tile instance linked to the tile's own netlist and parasitics."""
    tile = Level(tile_folder, TILE_MODULE)
    top = Level(top_folder, "pna_top", spef=top_spef)
    if TILE_MODULE in modules(top.source):
        raise CannotJudge(f"{top.netlist} defines {TILE_MODULE} itself")
    instances = re.findall(r"^\s*" + TILE_MODULE + r"\s+(\\\S+ |\S+)\s*\(", top.source, re.M)
    instances = [name.strip().lstrip("\\") for name in instances]
    if len(instances) != TILES:
        raise CannotJudge(f"{top.netlist} has {len(instances)} {TILE_MODULE} instances, expected {TILES}")
    parasitics = [(top.spef, "")] if top.spef else []
    parasitics += [(tile.spef, instance) for instance in instances if instance not in skip_tile_spef]
    return {
        "design": "pna_top",
        "netlists": [tile.netlist, top.netlist],
        "parasitics": parasitics,
        "tile_instances": instances,
        "annotation_scope": [] if top.spef else instances,
        "macros": kit_macros(tile.source) | kit_macros(top.source),
        "sdc": {mode: need(os.path.join(ROOT, f"constraints/pna_top/{mode}.sdc")) for mode in ("func", "shift")},
    }


def level_files(label, folder, spef=True):
    """A level's netlist and parasitics as a session reads them, for the log's header."""
    folder = os.path.abspath(folder)
    files = [(f"{label} folder", folder), (f"{label} netlist", os.path.join(folder, "6_final.v"))]
    if spef:
        files.append((f"{label} SPEF", os.path.join(folder, "6_final.spef")))
    return files


def constraint_files(level, modes):
    return [(f"{level} {mode} SDC", os.path.join(ROOT, f"constraints/{level}/{mode}.sdc")) for mode in modes]


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def write_session(folder, design, mode, corner, sdc, steps):
    """A session script: the level's set-up at one mode and corner, then the given steps."""
    os.makedirs(folder, exist_ok=True)
    parasitics = []
    for spef, instance in design["parasitics"]:
        parasitics += [spef, instance]
    lines = [
        f"set libraries {tcl_list(kit_liberty(corner, design['macros']))}",
        f"set netlists {tcl_list(design['netlists'])}",
        f"set design {design['design']}",
        f"set tile_instances {tcl_list(design['tile_instances'])}",
        f"set annotation_scope {tcl_list(design['annotation_scope'])}",
        f"set parasitics {tcl_list(parasitics)}",
        f"set sdc {{{sdc}}}",
        f"set mode {mode}",
        f"set corner {corner}",
        f"set out {{{folder}}}",
        "",
        "if {[catch {",
        f"  source {{{os.path.join(HERE, 'load.tcl')}}}",
    ]
    lines += ["  " + step for step in steps]
    lines += [
        "} message]} {",
        '  puts "SESSION ERROR: $message"',
        "  exit 1",
        "}",
        'puts "SESSION DONE"',
    ]
    session = os.path.join(folder, "session.tcl")
    with open(session, "w") as text:
        text.write("\n".join(lines) + "\n")
    return session


def run_sta(session, timeout):
    """Runs one session and returns its output; any sign that it did not run in full leaves it without a verdict."""
    log = os.path.join(os.path.dirname(session), "sta.log")
    started = time.time()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen([STA, "-no_splash", "-threads", str(THREADS), "-exit", session],
                                       stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CannotJudge(f"sta did not start: {error}")
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotJudge(f"sta timed out after {timeout} s, see {log}")
    with open(log) as output:
        text = output.read()
    seconds = time.time() - started
    error = re.search(r"^SESSION ERROR: (.*)$", text, re.M)
    if error and error.group(1).startswith("the fault could not be placed"):
        raise FaultNotPlaced(f"{error.group(1)}, see {log}")
    if error:
        raise CannotJudge(f"{error.group(1)}, see {log}")
    if process.returncode != 0:
        raise CannotJudge(f"sta exited with {process.returncode}, see {log}")
    if "SESSION DONE" not in text.splitlines():
        raise CannotJudge(f"sta ended without finishing the session, see {log}")
    for line in text.splitlines():
        if re.match(r"(Warning|Error)", line) and not line.startswith(HARMLESS_WARNINGS):
            raise CannotJudge(f"sta said '{line.strip()}', see {log}")
    unannotated = re.search(r"^UNANNOTATED (\d+)(.*)$", text, re.M)
    if not unannotated:
        raise CannotJudge(f"no parasitic annotation count in {log}")
    if int(unannotated.group(1)):
        raise CannotJudge(f"{unannotated.group(1)} drivers without parasitics, first:{unannotated.group(2)}")
    groups = re.search(r"^CHECK_TIMING_GROUPS (\d+)$", text, re.M)
    if not groups:
        raise CannotJudge(f"no timing check count in {log}")
    if int(groups.group(1)):
        first = re.search(r"^CHECK_TIMING (.*)$", text, re.M)
        raise CannotJudge(f"check_timing found {groups.group(1)} kinds of problem, first: {first.group(1) if first else '?'}")
    return text, seconds


def arrivals(text):
    """ARRIVAL lines as (clock, group, kind) to count, mean, low, high, low pin, high pin."""
    found = {}
    for line in text.splitlines():
        if not line.startswith("ARRIVAL "):
            continue
        fields = line.split()
        if len(fields) != 10:
            raise CannotJudge(f"unreadable line '{line}'")
        clock, group, kind, count, mean, low, high, low_pin, high_pin = fields[1:]
        found[(clock, group, kind)] = (int(count), float(mean), float(low), float(high), low_pin, high_pin)
    return found
