#!/usr/bin/env python3
# The top's timing view against flat timing, port group by port group, at the slow and fast corners
# usage: handoff_flat.py TILE_BUILD TOP_BUILD HANDOFF_DIR

import concurrent.futures
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "checks", "flat_timing"))
from levels import flat_design, run_sta, write_session  # noqa: E402
from verdict import CannotJudge, CheckFailed  # noqa: E402

CORNERS = ("slow", "fast")
GROUPS = ("adc", "res_ready", "res_out", "ahb_in", "ahb_out", "scan_in", "scan_out")
CHECKS = ("setup", "hold")


def slacks(lines, path, check_column, slack_column):
    found = {}
    for line in lines:
        words = line.split()
        found[(words[0], words[check_column])] = float(words[slack_column])
    missing = [key for key in ((group, check) for group in GROUPS for check in CHECKS) if key not in found]
    if missing:
        raise CheckFailed(f"{path} has no slack for {missing[0][0]} {missing[0][1]}")
    return found


def flat(tile, top, folder, corner):
    design = flat_design(tile, top)
    session = write_session(os.path.join(folder, corner), design, "func", corner, design["sdc"]["func"],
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
        flats = dict(zip(CORNERS, pool.map(lambda corner: flat(tile, top, folder, corner), CORNERS)))
    rows = ["corner group     check    view    flat  view-flat"]
    for corner in CORNERS:
        views = view(handoff, corner)
        for group in GROUPS:
            for check in CHECKS:
                own, other = views[(group, check)], flats[corner][(group, check)]
                rows.append(f"{corner:6} {group:9} {check:5} {own:7.3f} {other:7.3f} {own - other:+9.3f}")
    with open(os.path.join(handoff, "pna_top_view_against_flat.txt"), "w") as output:
        output.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    try:
        main()
    except (CheckFailed, CannotJudge, OSError, ValueError, IndexError) as error:
        print(f"handoff_flat: {error}")
        sys.exit(1)
