#!/usr/bin/env python3
"""Functional patch between the routed top and the resynthesized RTL.

Both netlists are simulated on the same random values at their registers,
macros and input ports. Any register, macro or clock-gate input whose value
differs between them is a changed endpoint. Its new fan-in cone is copied gate
by gate until each input meets a routed net of the same value on every
pattern, and routed gates that then drive nothing are removed. New registers
get a scan position and a clock leaf. The edits go to a list that
flow/eco_status.tcl applies.
"""

import argparse
import fnmatch
import json
import re
import sys

import numpy

WORDS = 1024
# A quarter of the patterns is uniform; the others set each source with a
# probability of 1/8, 1/64 or 7/8. Uniform patterns alone matched a net of
# the old read multiplexer that differs from the new one only where all but
# one of its terms are low, which sign-off's equivalence then failed.
DENSITIES = (None, 1 / 8, 1 / 64, 7 / 8)
# A net that differs from a constant on fewer patterns than this is not
# matched by value, since random patterns say little about it
MIN_MINORITY = 64
MAX_FANOUT = 8
SEED = 20261226
HELD_LOW = ("scan_en", "test_mode")


class PatchError(Exception):
    pass


def read_liberty(path):
    """Output functions of each cell, and whether it holds state"""
    text = open(path).read()
    cells = {}
    starts = [match for match in re.finditer(r"\n  cell \(\"?(\w+)\"?\) \{", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        outputs = {}
        state = "statetable" in body or re.search(r"\n    (ff|latch) *\(", body) is not None
        for pin in re.finditer(r"\n    pin \(\"?(\w+)\"?\) \{(.*?)\n    \}", body, re.S):
            if not re.search(r"direction : \"?output", pin.group(2)):
                continue
            function = re.search(r"\n      function : \"([^\"]*)\"", pin.group(2))
            outputs[pin.group(1)] = function.group(1) if function else None
            if function is None or "IQ" in function.group(1):
                state = True
        cells[match.group(1)] = (outputs, state)
    return cells


def compile_function(function):
    if function.strip() in ("0", "1"):
        return function.strip()
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, function, "eval")


def read_places(path):
    """Origin and master of every placed component, in um"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2), match.group(5))
    return places


class Netlist:
    def __init__(self, path, liberty):
        design = json.load(open(path))
        tops = [name for name, module in design["modules"].items()
                if str(module.get("attributes", {}).get("top", "0")).lstrip("0") == "1"]
        if len(tops) != 1:
            raise PatchError(f"{path}: {len(tops)} top modules")
        module = design["modules"][tops[0]]
        self.path = path
        self.liberty = liberty
        self.cells = module["cells"]
        self.bit_name = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_name:
                    offset = net.get("offset", 0)
                    self.bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + offset}]"
        # A bus pin of a macro becomes one pin a bit, named as in the database
        for name, cell in self.cells.items():
            pins = {}
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[label] = [bit]
                    if direction:
                        cell.setdefault("bit_directions", {})[label] = direction
            cell["connections"] = pins
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if not isinstance(bits[0], int):
                    continue
                if self.direction(name, pin) == "output":
                    self.driver[bits[0]] = (name, pin)
                else:
                    self.loads.setdefault(bits[0], []).append((name, pin))
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bits[label] = (port["direction"], bit)
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", label)

    def direction(self, name, pin):
        cell = self.cells[name]
        if pin in cell.get("bit_directions", {}):
            return cell["bit_directions"][pin]
        return "output" if pin in self.liberty.get(cell["type"], ({}, False))[0] else "input"

    def kind(self, name):
        """comb, state, macro, or none for a cell without outputs"""
        cell_type = self.cells[name]["type"]
        if cell_type not in self.liberty:
            return "macro"
        outputs, state = self.liberty[cell_type]
        if not outputs:
            return "none"
        return "state" if state else "comb"

    def bit(self, name, pin):
        return self.cells[name]["connections"][pin][0]

    def inputs(self, name):
        return [(pin, bits[0]) for pin, bits in sorted(self.cells[name]["connections"].items())
                if self.direction(name, pin) != "output"]

    def outputs(self, name):
        return [(pin, bits[0]) for pin, bits in sorted(self.cells[name]["connections"].items())
                if self.direction(name, pin) == "output"]

    def simulate(self, random_source, source_index):
        """Values of every net, from the random words of the named sources,
        and its support, the set of sources that it depends on structurally"""
        zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
        ones = ~zeros
        self.constants = {"0": zeros, "1": ones, "x": zeros, "z": zeros}
        values = {}
        support = {}
        for label, (direction, bit) in self.port_bits.items():
            if direction == "input" and isinstance(bit, int):
                held = re.sub(r"\[\d+\]$", "", label) in HELD_LOW
                values[bit] = zeros if held else random_source(f"port:{label}")
                support[bit] = 0 if held else 1 << source_index(f"port:{label}")
        gates = []
        for name in self.cells:
            kind = self.kind(name)
            if kind in ("state", "macro"):
                for pin, bit in self.outputs(name):
                    if isinstance(bit, int):
                        values[bit] = random_source(f"{name}/{pin}")
                        support[bit] = 1 << source_index(f"{name}/{pin}")
            elif kind == "comb":
                gates.append(name)
        pending = {}
        waiting = {}
        ready = []
        for name in gates:
            missing = {bit for pin, bit in self.inputs(name) if isinstance(bit, int) and bit not in values}
            pending[name] = len(missing)
            for bit in missing:
                waiting.setdefault(bit, []).append(name)
            if not missing:
                ready.append(name)
        evaluated = 0
        while ready:
            name = ready.pop()
            scope = {pin: values[bit] if isinstance(bit, int) else self.constants[bit] for pin, bit in self.inputs(name)}
            functions = self.liberty[self.cells[name]["type"]][0]
            reach = 0
            for pin, bit in self.inputs(name):
                if isinstance(bit, int):
                    reach |= support[bit]
            for pin, bit in self.outputs(name):
                if not isinstance(bit, int):
                    continue
                code = compile_function(functions[pin])
                if code == "0":
                    values[bit] = zeros
                elif code == "1":
                    values[bit] = ones
                else:
                    values[bit] = eval(code, {}, dict(scope))
                support[bit] = reach
                for load in waiting.get(bit, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
            evaluated += 1
        if evaluated != len(gates):
            stuck = sorted(name for name, count in pending.items() if count > 0)[:5]
            raise PatchError(f"{self.path}: {len(gates) - evaluated} gates not evaluated (a loop or an undriven net), for example {stuck}")
        self.values = values
        self.support = support

    def value(self, bit):
        return self.values[bit] if isinstance(bit, int) else self.constants[bit]


def popcount(words):
    return int(numpy.unpackbits(words.view(numpy.uint8)).sum())


def weak(words):
    count = popcount(words)
    return min(count, WORDS * 64 - count) < MIN_MINORITY


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_settings(paths):
    """The flow settings that the patch needs"""
    found = {}
    for path in paths:
        for match in re.finditer(r"^set settings\((\w+)\) (.*)$", open(path).read(), re.M):
            found[match.group(1)] = match.group(2).strip("{}").split()
    fab_driver = found["cts_insertion"][found["cts_insertion"].index("clk_fab") + 1]
    return {
        "scan_flop": found["scan_flop"][0],
        "scan_data_pin": found["scan_data_pin"][0],
        "scan_lockup_cell": found["scan_lockup_cell"][0],
        "leaf_sinks": int(found["cts_cluster_size"][0]),
        "leaf_span": float(found["cts_leaf_span"][0]),
        "clock_roots": {found["trunk_driver"][0].rsplit("/", 1)[0]: "clk_smp", fab_driver.rsplit("/", 1)[0]: "clk_fab"},
        "clock_pins": ["CLK", "GATE_N", "GCLK"],
        "delay_cells": ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"],
        "flop_cell": "sg13g2_dfrbpq_1",
        "scan_unit": found["eco_unit"][0],
        "inserted_ports": found["eco_inserted_ports"],
    }


def main():
    parser = argparse.ArgumentParser(description="Functional patch of the routed top from the resynthesized RTL")
    parser.add_argument("routed", help="routed netlist, as Yosys JSON")
    parser.add_argument("placed", help="routed DEF, for the cells' places")
    parser.add_argument("new", help="netlist of the new RTL, flattened, as Yosys JSON")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--settings", required=True, action="append", help="flow settings, in the order they are sourced")
    parser.add_argument("--scan-report", required=True, help="the routed top's scan chain report")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--new-scan-report", required=True)
    args = parser.parse_args()
    routed_path, def_path, new_path, liberty_path = args.routed, args.placed, args.new, args.liberty
    scan_path, patch_path, report_path, new_scan_path = args.scan_report, args.patch, args.report, args.new_scan_report
    settings = read_settings(args.settings)
    liberty = read_liberty(liberty_path)
    places = read_places(def_path)
    routed = Netlist(routed_path, liberty)
    new = Netlist(new_path, liberty)

    # The same random words for a source of the same name in both netlists
    generator = numpy.random.default_rng(SEED)
    sources = {}

    def random_source(label):
        if label not in sources:
            parts = []
            for density in DENSITIES:
                count = WORDS // len(DENSITIES)
                if density is None:
                    parts.append(generator.integers(0, 2 ** 64, size=count, dtype=numpy.uint64))
                else:
                    bits = generator.random((count, 64)) < density
                    parts.append(numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(count))
            sources[label] = numpy.concatenate(parts)
        return sources[label]

    indices = {}

    def source_index(label):
        return indices.setdefault(label, len(indices))

    routed.simulate(random_source, source_index)
    new.simulate(random_source, source_index)

    def place(name):
        if name not in places:
            return None
        return places[name][:2]

    # Changed endpoints: each input of a register, macro or clock gate whose value differs
    changed = []
    added = []
    for name in sorted(new.cells):
        if new.kind(name) not in ("state", "macro"):
            continue
        if name not in routed.cells:
            added.append(name)
            continue
        for pin, bit in new.inputs(name):
            if pin in settings["clock_pins"]:
                continue
            if pin not in routed.cells[name]["connections"]:
                raise PatchError(f"{name}/{pin} is not connected in the routed netlist")
            if not numpy.array_equal(routed.value(routed.bit(name, pin)), new.value(bit)):
                changed.append((name, pin, bit))
    missing = sorted(name for name in routed.cells if routed.kind(name) == "state" and name not in new.cells
                     and routed.cells[name]["type"] != settings["scan_lockup_cell"])
    if missing:
        raise PatchError(f"{len(missing)} registers of the routed top are not in the new netlist, for example {missing[:3]}")
    for label, (direction, bit) in sorted(new.port_bits.items()):
        if any(fnmatch.fnmatchcase(label, pattern) for pattern in settings["inserted_ports"]):
            continue
        if direction == "output" and not numpy.array_equal(routed.value(routed.port_bits[label][1]), new.value(bit)):
            raise PatchError(f"output port {label} changes, which the patch does not handle")
    if not changed:
        raise PatchError("no endpoint changes")
    centre = [place(name) for name, pin, bit in changed if place(name)]
    centre = (sum(point[0] for point in centre) / len(centre), sum(point[1] for point in centre) / len(centre))

    # Routed nets by value, leaving out clock nets and delay-cell outputs
    clock_bits = set()
    for name, cell in routed.cells.items():
        for pin in settings["clock_pins"]:
            if pin in cell["connections"] and isinstance(cell["connections"][pin][0], int):
                clock_bits.add(cell["connections"][pin][0])
    by_value = {}
    for bit, words in routed.values.items():
        driver = routed.driver.get(bit)
        if bit in clock_bits or weak(words):
            continue
        if driver and driver[0] != "port" and routed.cells[driver[0]]["type"] in settings["delay_cells"]:
            continue
        by_value.setdefault(words.tobytes(), []).append(bit)

    def driver_place(bit):
        driver = routed.driver.get(bit)
        return place(driver[0]) if driver and driver[0] != "port" else None

    # The patch is found twice: the second time the loads of the gates that
    # the first one removed count as free, so that each load of the patch
    # can take the routed net that the removed gate had used
    def find_patch(freed):
        # Among routed nets of equal value, one with room under the kit's fanout
        # limit of eight, then one that a buffer drives, then the nearest. Each
        # load of the patch chooses afresh: taking the nearest for all of them put
        # 12 loads on one buffer of the register select in run X3, and in X5 a
        # nor2_1 of that select took a load 0.18 pF away, for 2.3 ns of slew.
        loads_added = {}

        def choose(candidates, near):
            def cost(bit):
                fanout = len([load for load in routed.loads.get(bit, []) if routed.kind(load[0]) != "none"])
                fanout += loads_added.get(bit, 0) - freed.get(bit, 0)
                driver = routed.driver.get(bit)
                buffered = driver is not None and driver[0] != "port" and routed.cells[driver[0]]["type"].startswith("sg13g2_buf_")
                point = driver_place(bit)
                return (fanout >= MAX_FANOUT, not buffered, distance(point, near) if point else 1e9,
                        routed.bit_name.get(bit, ""))
            pick = min(candidates, key=cost)
            loads_added[pick] = loads_added.get(pick, 0) + 1
            return pick

        # The new cone, copied down to routed nets of equal value
        made = {}
        cells = []
        added_names = set(added)

        def build(bit, near):
            if not isinstance(bit, int):
                raise PatchError("a constant input in the new cone")
            if bit in made:
                return made[bit]
            # Equal values on every pattern, and the same sources in the cone: in
            # the uniform patterns alone a routed net that also read the lower
            # bits of CUT_FRAMES, through their carry, matched one that reads bit
            # 20 alone
            candidates = [candidate for candidate in by_value.get(new.values[bit].tobytes(), [])
                          if routed.support[candidate] == new.support[bit]]
            if candidates:
                return ("routed", routed.bit_name[choose(candidates, near)])
            driver = new.driver.get(bit)
            if driver is None or driver[0] == "port":
                raise PatchError(f"new net {new.bit_name.get(bit, bit)} has no routed net of its value and no gate")
            name, pin = driver
            if name in added_names:
                made[bit] = ("patch", new.bit_name[bit])
                return made[bit]
            if new.kind(name) != "comb":
                raise PatchError(f"{name}/{pin} has no routed net of its value")
            index = len(cells)
            made[bit] = ("patch", f"eco_status_net_{index}")
            cell = {"name": f"eco_status_{index}", "type": new.cells[name]["type"], "origin": name,
                    "output": (pin, made[bit][1]), "inputs": []}
            cells.append(cell)
            cell["inputs"] = [(input_pin, build(input_bit, near)) for input_pin, input_bit in new.inputs(name)]
            return made[bit]

        moves = [(name, pin, build(bit, place(name))) for name, pin, bit in changed]
        flops = []
        for name in added:
            if new.kind(name) != "state" or new.cells[name]["type"] != settings["flop_cell"]:
                raise PatchError(f"added {name} ({new.cells[name]['type']}) is not a plain register")
            (output_pin, output_bit), = new.outputs(name)
            made.setdefault(output_bit, ("patch", new.bit_name[output_bit]))
            flops.append({"name": name, "type": settings["scan_flop"], "output": (output_pin, new.bit_name[output_bit]),
                          "clock": new.bit(name, "CLK"),
                          "inputs": [(pin, build(bit, centre)) for pin, bit in new.inputs(name) if pin != "CLK"]})

        # Dead routed gates once the changed pins leave their nets
        used = {routed.bit_name[bit] for bit in loads_added}
        loads = {bit: {pin for pin in pins if routed.kind(pin[0]) != "none"} for bit, pins in routed.loads.items()}
        port_bits = {bit for direction, bit in routed.port_bits.values()}
        for name, pin, bit in changed:
            loads[routed.bit(name, pin)].discard((name, pin))
        removed = []
        work = [routed.bit(name, pin) for name, pin, bit in changed]
        while work:
            bit = work.pop()
            driver = routed.driver.get(bit)
            if driver is None or driver[0] == "port" or routed.kind(driver[0]) != "comb" or driver[0] in removed:
                continue
            outputs = [out for pin, out in routed.outputs(driver[0]) if isinstance(out, int)]
            if any(loads.get(out) or out in port_bits or routed.bit_name.get(out) in used for out in outputs):
                continue
            removed.append(driver[0])
            for out in outputs:
                removed += [name for name, pin in routed.loads.get(out, []) if routed.kind(name) == "none"]
            for pin, input_bit in routed.inputs(driver[0]):
                if isinstance(input_bit, int):
                    loads[input_bit].discard((driver[0], pin))
                    work.append(input_bit)

        return loads_added, made, cells, moves, flops, removed

    loads_added, made, cells, moves, flops, removed = find_patch({})
    freed = {}
    for name in removed:
        for pin, bit in routed.inputs(name):
            if isinstance(bit, int):
                freed[bit] = freed.get(bit, 0) + 1
    loads_added, made, cells, moves, flops, removed = find_patch(freed)

    # Places: each new cell at the mean of its routed neighbours and of the new cells beside it
    net_users = {}
    for cell in cells + flops:
        for pin, source in cell["inputs"] + [(cell["output"][0], ("patch", cell["output"][1]))]:
            net_users.setdefault(source, []).append(cell["name"])
    routed_bit = {name: bit for bit, name in routed.bit_name.items()}

    # A routed net counts at its pin nearest the changed registers, driver or
    # load. At its driver, the last gate of a cone was pulled towards the
    # octave engine by entry_done and entry_read_data, and its a22oi_1 drove
    # 400 um of wire into response_value[1] (run X3).
    def net_place(bit):
        cells_on_net = [routed.driver[bit][0]] if bit in routed.driver and routed.driver[bit][0] != "port" else []
        cells_on_net += [name for name, pin in routed.loads.get(bit, [])]
        points = [place(name) for name in cells_on_net if place(name)]
        return min(points, key=lambda point: distance(point, centre)) if points else None
    fixed = {}
    for cell in cells + flops:
        points = [net_place(routed_bit[source[1]]) for pin, source in cell["inputs"] if source[0] == "routed"]
        fixed[cell["name"]] = [point for point in points if point]
    # The gate that drives a changed register stands beside it: it counts
    # there as often as all its other neighbours together
    for name, pin, source in moves:
        for user in net_users.get(source, []):
            fixed[user] += [place(name)] * (len(fixed[user]) + 2)
    position = {cell["name"]: centre for cell in cells + flops}
    for round_index in range(50):
        for cell in cells + flops:
            points = list(fixed[cell["name"]])
            for pin, source in cell["inputs"] + [(cell["output"][0], ("patch", cell["output"][1]))]:
                if source[0] == "patch":
                    points += [position[user] for user in net_users.get(source, []) if user != cell["name"]]
            if points:
                position[cell["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Scan: the new register goes ahead of the nearest flop of a clk_smp run,
    # between two flops of the register unit, so that no lockup latch is needed
    def clock_root(bit):
        for step in range(64):
            driver = routed.driver.get(bit)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if driver[0] in settings["clock_roots"]:
                return settings["clock_roots"][driver[0]]
            inputs = [input_bit for pin, input_bit in routed.inputs(driver[0]) if pin in ("A", "CLK")]
            if len(inputs) != 1:
                return None
            bit = inputs[0]
        return None

    def scan_source(name):
        bit = routed.bit(name, settings["scan_data_pin"])
        for step in range(16):
            driver = routed.driver.get(bit)
            if driver is None or driver[0] == "port":
                return None
            if is_scan(routed.cells[driver[0]]["type"]) or routed.cells[driver[0]]["type"] == settings["scan_lockup_cell"]:
                return driver[0]
            inputs = [input_bit for pin, input_bit in routed.inputs(driver[0])]
            if len(inputs) != 1:
                return None
            bit = inputs[0]
        return None

    scan_family = settings["scan_flop"].rsplit("_", 1)[0] + "_"

    def is_scan(cell_type):
        return cell_type.startswith(scan_family)

    scan_choices = []
    for flop in flops:
        here = position[flop["name"]]
        options = []
        for name, cell in routed.cells.items():
            if not is_scan(cell["type"]) or not name.startswith(settings["scan_unit"]) or place(name) is None:
                continue
            before = scan_source(name)
            if before is None or not is_scan(routed.cells[before]["type"]) or not before.startswith(settings["scan_unit"]):
                continue
            if clock_root(routed.bit(name, "CLK")) != "clk_smp" or clock_root(routed.bit(before, "CLK")) != "clk_smp":
                continue
            options.append((distance(place(name), here) + distance(place(before), here), name, before))
        if not options:
            raise PatchError(f"no clk_smp scan link in {settings['scan_unit']} for {flop['name']}")
        scan_choices.append((flop["name"],) + min(options)[1:])

    def chain_of(name):
        successor = {}
        for other, cell in routed.cells.items():
            if is_scan(cell["type"]):
                before = scan_source(other)
                if before:
                    successor[before] = other
        for other, cell in routed.cells.items():
            if cell["type"] == settings["scan_lockup_cell"]:
                bit = routed.bit(other, "D")
                driver = routed.driver.get(bit)
                while driver and driver[0] != "port" and not is_scan(routed.cells[driver[0]]["type"]) and routed.cells[driver[0]]["type"] != settings["scan_lockup_cell"]:
                    bit = routed.inputs(driver[0])[0][1]
                    driver = routed.driver.get(bit)
                if driver and driver[0] != "port":
                    successor[driver[0]] = other
        last = name
        for step in range(100000):
            if last not in successor:
                break
            last = successor[last]
        # From the last element through buffers and delay cells to its scan_out port
        ports = {port_bit: label for label, (direction, port_bit) in routed.port_bits.items()
                 if direction == "output" and label.startswith("scan_out[")}
        level = [routed.outputs(last)[0][1]]
        for depth in range(8):
            for bit in level:
                if bit in ports:
                    return int(ports[bit][len("scan_out["):-1])
            level = [routed.outputs(load)[0][1] for bit in level for load, pin in routed.loads.get(bit, [])
                     if routed.cells[load]["type"].startswith(("sg13g2_buf_", "sg13g2_dlygate"))]
        raise PatchError(f"the chain through {name} ends at {last}, which reaches no scan_out port")

    scan_lines = open(scan_path).read().split("\n")
    for flop, after, before in scan_choices:
        chain = chain_of(after)
        for index, line in enumerate(scan_lines):
            words = line.split()
            if len(words) >= 5 and words[0] == str(chain):
                runs = re.findall(r"clk_smp x(\d+)", line)
                if len(runs) != 1:
                    raise PatchError(f"chain {chain} has {len(runs)} clk_smp runs in {scan_path}")
                flops_field = re.match(r"(\d+\s+\S+\s+)(\d+)", line)
                width = len(flops_field.group(2))
                line = flops_field.group(1) + str(int(flops_field.group(2)) + 1).rjust(width) + line[flops_field.end():]
                scan_lines[index] = re.sub(r"clk_smp x\d+", f"clk_smp x{int(runs[0]) + 1}", line)
                break
        else:
            raise PatchError(f"chain {chain} is not in {scan_path}")
    open(new_scan_path, "w").write("\n".join(scan_lines))

    # Clock: the nearest leaf that already clocks registers on the new register's own clock net
    clock_choices = []
    span = settings["leaf_span"]
    for flop in flops:
        here = position[flop["name"]]
        # Registers only: a clock gate's own leaf is balanced early for the branch below it
        siblings = [name for name, cell in new.cells.items() if name != flop["name"] and name.startswith(settings["scan_unit"])
                    and cell["type"] == settings["flop_cell"] and cell["connections"].get("CLK", [None])[0] == flop["clock"]]
        options = []
        for leaf_bit in sorted({routed.bit(name, "CLK") for name in siblings if name in routed.cells}):
            loads = routed.loads.get(leaf_bit, [])
            if not all(is_scan(routed.cells[name]["type"]) and pin == "CLK" for name, pin in loads):
                continue
            sinks = [place(name) for name, pin in loads]
            if len(sinks) >= settings["leaf_sinks"] or None in sinks:
                continue
            points = sinks + [here]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            if max(xs) - min(xs) + max(ys) - min(ys) > span:
                continue
            middle = (sum(xs) / len(xs), sum(ys) / len(ys))
            driver = driver_place(leaf_bit)
            if driver is None or distance(driver, middle) > span:
                continue
            options.append((distance(driver, here), routed.bit_name[leaf_bit], len(sinks)))
        if not options:
            raise PatchError(f"no clock leaf within {span} um and under {settings['leaf_sinks']} sinks for {flop['name']}")
        clock_choices.append((flop["name"],) + min(options)[1:])

    # The edits, in the order that flow/eco_status.tcl applies them
    with open(patch_path, "w") as patch:
        for cell in flops + cells:
            patch.write(f"net\t{cell['output'][1]}\n")
        for cell in flops:
            x, y = position[cell["name"]]
            patch.write(f"cell\t{cell['name']}\t{cell['type']}\t{x:.3f}\t{y:.3f}\n")
        for cell in cells:
            x, y = position[cell["name"]]
            patch.write(f"cell\t{cell['name']}\t{cell['type']}\t{x:.3f}\t{y:.3f}\n")
        for cell in flops + cells:
            patch.write(f"connect\t{cell['name']}\t{cell['output'][0]}\t{cell['output'][1]}\n")
            for pin, source in cell["inputs"]:
                patch.write(f"connect\t{cell['name']}\t{pin}\t{source[1]}\n")
        for name, pin, source in moves:
            patch.write(f"move\t{name}\t{pin}\t{source[1]}\n")
        for name, leaf, sinks in clock_choices:
            patch.write(f"clock\t{name}\t{leaf}\n")
        for name, after, before in scan_choices:
            patch.write(f"scan\t{name}\t{after}\t{before}\n")
        for name in sorted(removed):
            patch.write(f"remove\t{name}\n")

    # Nets whose pins the patch changes, before any repair
    touched = {source[1] for cell in cells + flops for pin, source in cell["inputs"] if source[0] == "routed"}
    touched |= {routed.bit_name[routed.bit(name, pin)] for name, pin, bit in changed}
    touched |= {source[1] for name, pin, source in moves if source[0] == "routed"}
    for name in removed:
        touched |= {routed.bit_name[bit] for pin, bit in routed.cells[name]["connections"].items() if isinstance(bit[0], int)
                    for bit in [bit[0]]}
    touched |= {leaf for name, leaf, sinks in clock_choices}
    for name, after, before in scan_choices:
        touched.add(routed.bit_name[routed.bit(after, settings["scan_data_pin"])])
        touched.add(routed.bit_name[routed.bit(after, "SCE")])
    new_nets = len(cells) + len(flops)

    lines = [f"patterns {WORDS * 64}, routed nets by value {len(by_value)}",
             f"nets whose pins change: {new_nets} new, {len(touched)} routed",
             f"changed endpoints {len(changed)}"]
    lines += [f"  {name}/{pin} <- {source[0]} {source[1]}" for name, pin, source in moves]
    lines.append(f"registers added {len(flops)}")
    for flop in flops:
        x, y = position[flop["name"]]
        lines.append(f"  {flop['name']} {flop['type']} at ({x:.1f}, {y:.1f})")
        lines += [f"    {pin} <- {source[0]} {source[1]}" for pin, source in flop["inputs"]]
    lines += [f"  clock {name} from leaf {leaf} ({sinks} sinks before)" for name, leaf, sinks in clock_choices]
    lines += [f"  scan {name} between {before} and {after}" for name, after, before in scan_choices]
    lines.append(f"gates added {len(cells)}")
    for cell in cells:
        x, y = position[cell["name"]]
        inputs = ", ".join(f"{pin} {source[1]}" for pin, source in cell["inputs"])
        lines.append(f"  {cell['name']} {cell['type']} at ({x:.1f}, {y:.1f}) for {cell['origin']}: {inputs}")
    lines.append(f"gates removed {len(removed)}")
    lines += [f"  {name} {routed.cells[name]['type']}" for name in sorted(removed)]
    open(report_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: {error}")
        sys.exit(1)
