#!/usr/bin/env python3
# The top's timing view against flat timing, port group by port group, at the slow and fast corners
# usage: handoff_flat.py TILE_BUILD TOP_BUILD HANDOFF_DIR

import concurrent.futures
import os
import re
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "checks", "flat_timing"))
from levels import flat_design, run_sta, write_session  # noqa: E402
from verdict import CannotJudge, CheckFailed  # noqa: E402

CORNERS = ("slow", "fast")
GROUPS = ("adc", "res_ready", "res_out", "ahb_in", "ahb_out", "scan_in", "scan_out")
CHECKS = ("setup", "hold")
# Most slack that the view may show above flat timing in any group and check, in ns
OPTIMISM = 0.03


def slacks(lines, path, check_column, slack_column):
    found = {}
    for line in lines:
        words = line.split()
        found[(words[0], words[check_column])] = float(words[slack_column])
    missing = [key for key in ((group, check) for group in GROUPS for check in CHECKS) if key not in found]
    if missing:
        raise CheckFailed(f"{path} has no slack for {missing[0][0]} {missing[0][1]}")
    return found


def references(handoff, corner):
    """The register of each clock that the view's budgets count from, as the top's own session picked it."""
    path = os.path.join(handoff, f"pna_top_clock_arrival_{corner}.txt")
    found = {}
    for line in open(path).read().splitlines()[1:]:
        words = line.split()
        if len(words) != 6 or words[0] != corner:
            raise CannotJudge(f"unreadable line '{line}' in {path}")
        found[words[1]] = words[5]
    if sorted(found) != ["clk_fab", "clk_smp"]:
        raise CannotJudge(f"{path} names no reference of clk_smp and clk_fab")
    return found


# Flat timing picks its reference register among the tiles' registers too, so
# the comparison names the view's register in a copy of the constraints: the
# budgets then count from the same register on both sides, as in sign-off
def reference_constraints(sdc, pins, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in os.listdir(os.path.dirname(sdc)):
        shutil.copyfile(os.path.join(os.path.dirname(sdc), name), os.path.join(folder, name))
    copy = os.path.join(folder, os.path.basename(sdc))
    source = open(copy).read()
    for clock, pin in pins.items():
        source, count = re.subn(r"\[at_mean_arrival " + clock + r"\]",
                                lambda _: f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]", source)
        if count != 1:
            raise CannotJudge(f"{sdc} calls at_mean_arrival for {clock} {count} times, expected once")
    with open(copy, "w") as text:
        text.write(source)
    return copy


def flat(tile, top, handoff, folder, corner):
    design = flat_design(tile, top)
    sdc = reference_constraints(design["sdc"]["func"], references(handoff, corner),
                                os.path.join(folder, corner, "constraints"))
    session = write_session(os.path.join(folder, corner), design, "func", corner, sdc,
                            [f"source {{{os.path.join(HERE, 'handoff_flat.tcl')}}}"])
    run_sta(session, 1800)
    path = os.path.join(folder, corner, "ports.txt")
    return slacks(open(path).read().splitlines(), path, 1, 2)


def view(handoff, corner):
    path = os.path.join(handoff, f"pna_top_ports_{corner}.txt")
    lines = open(path).read().splitlines()[1:]
    if not lines:
        raise CheckFailed(f"{path} is empty")
    # group, clock, check, side, raw slack, slack against the budget, endpoint
    return slacks(lines, path, 2, 5)


def main():
    tile, top, handoff = sys.argv[1:4]
    folder = os.path.join(top, "handoff_flat")
    with concurrent.futures.ThreadPoolExecutor(len(CORNERS)) as pool:
        flats = dict(zip(CORNERS, pool.map(lambda corner: flat(tile, top, handoff, folder, corner), CORNERS)))
    rows = ["corner group     check    view    flat  view-flat"]
    optimistic = []
    for corner in CORNERS:
        views = view(handoff, corner)
        for group in GROUPS:
            for check in CHECKS:
                own, other = views[(group, check)], flats[corner][(group, check)]
                rows.append(f"{corner:6} {group:9} {check:5} {own:7.3f} {other:7.3f} {own - other:+9.3f}")
                if round(own - other, 3) > OPTIMISM:
                    optimistic.append(f"{corner} {group} {check} {own - other:+.3f} ns")
    rows.append("")
    rows += [f"reference {corner} {clock} {pin}" for corner in CORNERS
             for clock, pin in sorted(references(handoff, corner).items())]
    with open(os.path.join(handoff, "pna_top_view_against_flat.txt"), "w") as output:
        output.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    if optimistic:
        raise CheckFailed(f"the view shows more than {OPTIMISM} ns above flat timing at {', '.join(optimistic)}")


if __name__ == "__main__":
    try:
        main()
    except (CheckFailed, CannotJudge, OSError, ValueError, IndexError) as error:
        print(f"handoff_flat: {error}")
        sys.exit(1)
