#!/usr/bin/env python3
# Supply pin openings and antenna figures in a level's hand-off abstract, and their check

import argparse
import os
import sys


def rect_overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


class Technology:
    def __init__(self, path):
        self.routing = []
        self.spacing = {}
        layer = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"]:
                self.routing.append(layer)
            elif len(words) == 3 and words[0] == "SPACING" and words[2] == ";" and layer not in self.spacing:
                self.spacing[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None


def cell_antennas(paths):
    """(macro, pin) to its largest gate and diffusion area in the LEF, None where it gives none."""
    found = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
                found[(macro, pin)] = {"gate": None, "diff": None}
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                known = found[(macro, pin)][kind]
                found[(macro, pin)][kind] = max(float(words[1]), known or 0.0)
    return found


class Abstract:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.pins = {}
        self.obstructions = {}
        self.obs_span = None
        self.size = None
        pin = layer = None
        section = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if words[:1] == ["SIZE"]:
                self.size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "use_line": None,
                       "gate": False, "diff": False}
                self.pins[words[1]] = pin
                section = "pin"
            elif section == "pin" and words[:1] == ["END"] and len(words) == 2 and words[1] == pin["name"]:
                section = None
            elif section == "pin" and words[:1] == ["DIRECTION"]:
                pin["direction"] = words[1]
            elif section == "pin" and words[:1] == ["USE"]:
                pin["use"] = words[1]
                pin["use_line"] = index
            elif section == "pin" and words[:1] == ["ANTENNAGATEAREA"]:
                pin["gate"] = True
            elif section == "pin" and words[:1] == ["ANTENNADIFFAREA"]:
                pin["diff"] = True
            elif words[:1] == ["OBS"]:
                section = "obs"
                self.obs_span = [index, None]
            elif section == "obs" and words == ["END"]:
                self.obs_span[1] = index
                section = None
            elif words[:1] == ["LAYER"] and section in ("pin", "obs"):
                layer = words[1]
            elif words[:1] == ["RECT"] and section in ("pin", "obs"):
                rect = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                else:
                    self.obstructions.setdefault(layer, []).append(rect)
        if self.size is None or self.obs_span is None or None in self.obs_span:
            raise SystemExit(f"{path}: no SIZE or no complete OBS section")

    def supply_pins(self):
        return [pin for pin in self.pins.values() if pin["use"] in ("POWER", "GROUND")]

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin["use"] not in ("POWER", "GROUND")]

    def corridor(self, rect):
        """The strip between a shape and the outline edge nearest along its long side."""
        width, height = self.size
        x0, y0, x1, y1 = rect
        if x1 - x0 >= y1 - y0:
            return (0.0, y0, x0, y1) if x0 <= width - x1 else (x1, y0, width, y1)
        return (x0, 0.0, x1, y0) if y0 <= height - y1 else (x0, y1, x1, height)


def subtract(rect, windows):
    """A rectangle less some windows, as slabs in y merged where they repeat."""
    cutting = [window for window in windows if rect_overlap(rect, window)]
    cuts = sorted({rect[1], rect[3]} | {value for window in cutting for value in (window[1], window[3])
                                         if rect[1] < value < rect[3]})
    pieces = []
    open_pieces = {}
    for bottom, top in zip(cuts, cuts[1:]):
        spans = [(rect[0], rect[2])]
        for window in cutting:
            if window[1] < top and window[3] > bottom:
                spans = [part for start, end in spans
                         for part in ((start, min(end, window[0])), (max(start, window[2]), end))
                         if part[1] > part[0]]
        following = {}
        for span in spans:
            if span in open_pieces and open_pieces[span][3] == bottom:
                piece = open_pieces[span]
                following[span] = (piece[0], piece[1], piece[2], top)
            else:
                following[span] = (span[0], bottom, span[1], top)
        for span, piece in open_pieces.items():
            if span not in following or following[span][1] != piece[1]:
                pieces.append(piece)
        open_pieces = following
    pieces.extend(open_pieces.values())
    return pieces


def openings(abstract, technology):
    """Each supply pin shape grown by its layer's spacing; on the top routing layer, on to the edge."""
    width, height = abstract.size
    top_layer = technology.routing[-1]
    windows = {}
    for pin in abstract.supply_pins():
        for layer, rect in pin["shapes"]:
            if layer not in technology.spacing:
                raise SystemExit(f"the technology LEF gives no SPACING for {layer}")
            margin = technology.spacing[layer]
            window = [rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin]
            if layer == top_layer:
                corridor = abstract.corridor(rect)
                window = [min(window[0], corridor[0]), min(window[1], corridor[1] - margin),
                          max(window[2], corridor[2]), max(window[3], corridor[3] + margin)]
            window = (max(window[0], 0.0), max(window[1], 0.0), min(window[2], width), min(window[3], height))
            windows.setdefault(layer, []).append(window)
    return windows


def antenna_figures(listing, antennas):
    """Each signal port's summed gate and diffusion area over the cell pins on its net."""
    figures = {}
    for line in open(listing):
        words = line.split()
        if len(words) < 2:
            continue
        gate = diff = 0.0
        for cell_pin in words[2:]:
            macro, pin = cell_pin.split("/", 1)
            if (macro, pin) not in antennas:
                raise SystemExit(f"{listing}: {words[0]} reaches {cell_pin}, which no given LEF describes")
            areas = antennas[(macro, pin)]
            if areas["gate"] is None and areas["diff"] is None:
                raise SystemExit(f"{listing}: {words[0]} reaches {cell_pin}, which has no antenna figure in its LEF")
            gate += areas["gate"] or 0.0
            diff += areas["diff"] or 0.0
        figures[words[0]] = (gate, diff)
    return figures


def write(arguments):
    technology = Technology(arguments.tech)
    abstract = Abstract(arguments.abstract)
    figures = antenna_figures(arguments.pins, cell_antennas(arguments.cells))
    windows = openings(abstract, technology)

    # Antenna figures after each signal pin's USE line
    insert = {}
    for pin in abstract.signal_pins():
        if pin["name"] not in figures:
            raise SystemExit(f"{arguments.pins}: no entry for pin {pin['name']}")
        if pin["use_line"] is None or pin["gate"] or pin["diff"]:
            raise SystemExit(f"{arguments.abstract}: pin {pin['name']} has no USE line or has antenna figures already")
        gate, diff = figures[pin["name"]]
        layer = pin["shapes"][0][0]
        lines = []
        if pin["direction"] in ("OUTPUT", "INOUT") or diff > 0:
            lines.append(f"    ANTENNADIFFAREA {number(diff)} LAYER {layer} ;")
        if pin["direction"] in ("INPUT", "INOUT") or gate > 0:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {number(gate)} LAYER {layer} ;"]
        insert[pin["use_line"]] = lines

    # Obstructions less the openings, layer by layer
    obstruction = ["  OBS"]
    for layer, rects in abstract.obstructions.items():
        obstruction.append(f"    LAYER {layer} ;")
        for rect in rects:
            for piece in subtract(rect, windows.get(layer, [])):
                obstruction.append("     RECT  " + " ".join(number(value) for value in piece) + " ;")
    obstruction.append("  END")

    output = [f"# Generated by flow/handoff_lef.py from {os.path.basename(arguments.abstract)}, the abstract of",
              "# write_abstract_lef, with the supply pins opened in the obstruction and antenna figures added"]
    start, end = abstract.obs_span
    for index, line in enumerate(abstract.lines):
        if start <= index <= end:
            if index == start:
                output += obstruction
            continue
        output.append(line)
        output += insert.get(index, [])
    with open(arguments.output, "w") as text:
        text.write("\n".join(output))
    opened = sum(len(value) for value in windows.values())
    print(f"{arguments.output}: {opened} supply pin openings, antenna figures on {len(insert)} signal pins")
    return 0


def check(arguments):
    technology = Technology(arguments.tech)
    abstract = Abstract(arguments.abstract)
    width, height = abstract.size
    top_layer = technology.routing[-1]
    problems = []

    for pin in abstract.supply_pins():
        for layer, rect in pin["shapes"]:
            covering = [obs for obs in abstract.obstructions.get(layer, []) if rect_overlap(rect, obs)]
            if covering:
                problems.append(("supply pin shapes covered by OBS", f"{pin['name']} {layer} {rect} under {covering[0]}"))
            elif layer == top_layer:
                corridor = abstract.corridor(rect)
                blocking = [obs for obs in abstract.obstructions.get(layer, []) if rect_overlap(corridor, obs)]
                if blocking:
                    problems.append(("supply pin shapes cut off from the edge by OBS", f"{pin['name']} {layer} {rect} behind {blocking[0]}"))

    for pin in abstract.signal_pins():
        if not pin["shapes"]:
            problems.append(("signal pins without a shape", pin["name"]))
        for layer, rect in pin["shapes"]:
            if not (rect[0] == 0 or rect[1] == 0 or rect[2] == width or rect[3] == height):
                problems.append(("signal pin shapes off the outline", f"{pin['name']} {layer} {rect}"))
        if pin["direction"] in ("INPUT", "INOUT") and not pin["gate"]:
            problems.append(("inputs without ANTENNAGATEAREA", pin["name"]))
        if pin["direction"] in ("OUTPUT", "INOUT") and not pin["diff"]:
            problems.append(("outputs without ANTENNADIFFAREA", pin["name"]))

    if arguments.reference:
        reference = Abstract(arguments.reference)
        before = {pin["name"]: (pin["direction"], pin["shapes"]) for pin in reference.signal_pins()}
        after = {pin["name"]: (pin["direction"], pin["shapes"]) for pin in abstract.signal_pins()}
        for name in sorted(set(before) | set(after)):
            if before.get(name) != after.get(name):
                problems.append(("signal pins changed against the reference", name))
        if abstract.size != reference.size:
            problems.append(("outline changed against the reference", f"{abstract.size} for {reference.size}"))

    # The count of each kind of problem, with its first few
    kinds = {}
    for kind, text in problems:
        kinds.setdefault(kind, []).append(text)
    for kind, found in kinds.items():
        print(f"  {len(found)} {kind}, first: {'; '.join(found[:3])}")
    supplies = sum(len(pin["shapes"]) for pin in abstract.supply_pins())
    signals = len(abstract.signal_pins())
    verdict = "FAIL" if problems else "PASS"
    print(f"LEF CHECK {verdict}: {arguments.abstract}, {supplies} supply pin shapes, {signals} signal pins, "
          f"{len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Open the supply pins of a hand-off abstract and add antenna figures, or check one")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write", help="write the hand-off abstract from write_abstract_lef's")
    writing.add_argument("--tech", required=True, help="technology LEF, for layer order and spacing")
    writing.add_argument("--cells", nargs="+", required=True, help="LEFs of the cells, macros and blocks inside")
    writing.add_argument("--pins", required=True, help="each signal port and the cell pins on its net")
    writing.add_argument("abstract")
    writing.add_argument("output")
    checking = commands.add_parser("check", help="check a hand-off abstract")
    checking.add_argument("--tech", required=True, help="technology LEF, for layer order")
    checking.add_argument("--reference", help="the abstract before post-processing, whose signal pins must be kept")
    checking.add_argument("abstract")
    arguments = parser.parse_args()
    return write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
