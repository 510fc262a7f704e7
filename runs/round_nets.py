#!/usr/bin/env python3
# Counts the routed top's signal nets that go round the SRAM column, from a routed database
# (argument: the .odb, build/pna_top/6_final.odb by default). Run under OpenROAD:
#   openroad -no_init -no_splash -exit -python runs/round_nets.py [DATABASE]
#
# A net counts when its routed wire is longer than 200 um and longer than 1.5 times the half
# perimeter of its pins' box. Nets without wire, with one pin, or special nets are left out.

import os
import sys

import odb

MIN_WIRE_UM = 200.0
RATIO = 1.5
LISTED = 15

database = sys.argv[1] if len(sys.argv) > 1 else "build/pna_top/6_final.odb"
if not os.path.isfile(database):
    print(f"ROUND NETS ERROR: no database {database}")
    sys.exit(2)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

rounded = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    points = [term.getAvgXY()[1:] for term in net.getITerms()]
    points += [(box.xMin(), box.yMin()) for pin in net.getBTerms() for box in [pin.getBBox()]]
    if len(points) < 2:
        continue
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / micron
    length = wire.getLength() / micron
    if length > MIN_WIRE_UM and length > RATIO * half_perimeter:
        rounded.append((length, half_perimeter, len(points), net.getName()))

rounded.sort(reverse=True)
for length, half_perimeter, pins, name in rounded[:LISTED]:
    print(f"{name:64s} wire {length:8.1f} um  pins' half perimeter {half_perimeter:7.1f} um  {pins} pins")
octave = sum(1 for *_, name in rounded if name.startswith("u_octave/"))
print(f"ROUND NETS: {len(rounded)} signal nets of {os.path.basename(database)}, {octave} of them in u_octave")
