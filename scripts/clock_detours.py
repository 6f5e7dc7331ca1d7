#!/usr/bin/env python3
# ============================================================================
#  clock_detours.py    Clock nets routed far longer than their pins' box
# ============================================================================
"""Run as: openroad -python -no_init clock_detours.py DB.odb OUT.txt

Writes the name of each routed clock net whose wire is longer than 1.3
times the half perimeter of its pins' box plus 100 um, with both lengths,
one net a line, for the ECO's record: a detour of a clock net adds its
delay to every register below it, which the skew trim then has to balance.
On route-12 the incremental router, asked to route such nets again, took
the same paths, so the list only reports them.
"""

import sys

import odb

RATIO = 1.3
SLACK_UM = 100.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    if db is None or db.getChip() is None:
        sys.exit(f"clock_detours: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        wire = net.getWire()
        if wire is None:
            continue
        box = net.getTermBBox()
        hpwl = (box.dx() + box.dy()) / dbu
        length = wire.getLength() / dbu
        if length > RATIO * hpwl + SLACK_UM:
            rows.append((length - hpwl, net.getName(), length, hpwl))
    rows.sort(reverse=True)
    with open(sys.argv[2], "w") as out:
        for _, name, length, hpwl in rows:
            out.write(f"{name} {length:.1f} {hpwl:.1f}\n")
    print(f"clock_detours: {len(rows)} clock nets over {RATIO} x box + {SLACK_UM:.0f} um")


main()
