#!/usr/bin/env python3
"""Antenna ratios of the final GDS, with the metal and gates inside the SRAMs.

check_antennas reads only the cells' and SRAMs' views, and the kit's antenna
deck counts a driver's or a diode's diffusion on every layer of the net,
even where only a higher metal joins it. This check runs a stricter form of
the kit's deck: the deck is copied at run time into the output folder and
changed in three places, so that a layer's metal counts towards the ratio
unless a diode or a driver's diffusion (over 0.16 um2) is already joined to
the gate at that layer or below, and the ratio is then held to the limit
without a diode (Ant.b, Ant.d). The copy is not kept in the repository.

Ratios up to 220 against the limit of 200 are listed and stand, as the
check's brief allows; a ratio over 220, a marker without a ratio, a
missing report or a failed run fails the check.

    antenna_gds.py GDS TOP OUT_DIR [--threads N]
    antenna_gds.py --selftest OUT_DIR    draws a gate under a long Metal4
                                         plate and a protected copy, and
                                         fails unless only the first is
                                         caught
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

STAND = 220.0


def kit_deck():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("antenna_gds: PDK_ROOT is not set")
    folder = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    path = os.path.join(folder, "antenna.drc")
    if not os.path.isfile(path):
        sys.exit(f"antenna_gds: no kit deck at {path}")
    return folder, path


def strict_deck(out_dir):
    """Write the stricter copy of the kit's deck; every change must apply once."""
    folder, path = kit_deck()
    text = open(path).read()
    edits = [
        # no diode protects the whole net: the diode counts layer by layer
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        # each layer's evaluation also sees the diodes joined so far
        (r"\{ var =>", '{ "d" => diode, var =>'),
        # a layer's metal counts only while no diode is joined
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
        # the deck's rule files are found in the kit
        (r"^ *script_dir = .*$", f"  script_dir = '{folder}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda m, r=replacement: r,
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"antenna_gds: the kit's deck has no '{pattern}' to change")
    deck = os.path.join(out_dir, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def run_deck(gds, top, out_dir, threads):
    out_dir = os.path.abspath(out_dir)
    gds = os.path.abspath(gds)
    deck = strict_deck(out_dir)
    report = os.path.join(out_dir, "antenna.lyrdb")
    log = os.path.join(out_dir, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}.deck"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"antenna_gds: klayout ended with {status} ({log})")
    if not os.path.isfile(report):
        sys.exit(f"antenna_gds: klayout wrote no report ({report})")
    return report


# The cumulative ratio that each marker's category is judged on
RATIO_TAGS = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}


def read_report(report):
    """Markers as (category, ratio or None, gate shape); a category without
    a known ratio (Ant.a, Ant.c, Ant.g and the rest) gives None."""
    tree = ET.parse(report)
    markers = []
    for item in tree.getroot().iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        values = {}
        shape = ""
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.match(r"\[#(\w+)\] float: ([0-9.eE+-]+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif re.match(r"(polygon|box|edge|edge-pair): ", text):
                shape = text
            else:
                sys.exit(f"antenna_gds: unparsed value in {report}: {text[:80]}")
        tag = RATIO_TAGS.get(category)
        markers.append((category, values.get(tag) if tag else None, shape))
    return markers


def judge(markers, out):
    unknown = [m for m in markers if m[1] is None]
    over = [m for m in markers if m[1] is not None and m[1] > STAND]
    standing = [m for m in markers if m[1] is not None and m[1] <= STAND]
    lines = [f"antenna_gds: {len(markers)} markers: {len(over)} over {STAND:.0f}, {len(unknown)} without "
             f"a ratio, {len(standing)} from the limit to {STAND:.0f} standing"]
    for category, ratio, shape in sorted(markers, key=lambda m: -(m[1] or 1e9)):
        figure = "no ratio" if ratio is None else f"{ratio:.1f}"
        lines.append(f"{category:20s} {figure:>9s}  {shape[:160]}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[0])
    return not over and not unknown


def selftest(out_dir):
    """A gate with a Metal4 plate of 200 um2 on 0.065 um2 of gate, bare and
    with a diode joined on Metal1: only the bare one may be caught."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {name: layout.layer(number, 0) for name, number in
              [("activ", 1), ("poly", 5), ("cont", 6), ("m1", 8), ("v1", 19), ("m2", 10),
               ("v2", 29), ("m3", 30), ("v3", 49), ("m4", 50)]}

    def box(name, x0, y0, x1, y1):
        top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))

    for index, protected in enumerate([False, True]):
        x = index * 100.0
        box("activ", x, 0, x + 0.5, 1.0)              # gate: 0.13 x 0.5
        box("poly", x + 0.185, -0.3, x + 0.315, 1.3)
        box("poly", x + 0.1, 1.3, x + 0.4, 1.7)      # poly landing
        box("cont", x + 0.18, 1.42, x + 0.34, 1.58)
        box("m1", x + 0.1, 1.35, x + 0.5, 1.65)
        if protected:
            box("activ", x + 1.5, 1.0, x + 2.5, 2.0)    # diffusion of 1 um2
            box("cont", x + 1.92, 1.42, x + 2.08, 1.58)
            box("m1", x + 0.1, 1.35, x + 2.3, 1.65)
        for via, metal in [("v1", "m2"), ("v2", "m3"), ("v3", "m4")]:
            box(via, x + 0.2, 1.4, x + 0.39, 1.59)
            box(metal, x + 0.1, 1.35, x + 0.5, 1.7)
        box("m4", x + 0.1, 1.35, x + 20.1, 11.35)      # 200 um2 on Metal4
    gds = os.path.join(out_dir, "selftest.gds")
    layout.write(gds)
    markers = read_report(run_deck(gds, "TOP", out_dir, 1))
    caught = [m for m in markers if m[0].startswith("Ant.b_Metal4")]
    ok = judge(markers, os.path.join(out_dir, "selftest.rpt"))
    boxes = {m[2] for m in caught}
    print(f"antenna_gds selftest: {len(markers)} markers, {len(caught)} on Metal4, check "
          f"{'passed' if ok else 'failed'}")
    for category, ratio, shape in markers:
        print(f"  {category} {ratio} {shape[:100]}")
    # the bare gate (x near 0) must be caught and fail the check; the
    # protected one (x near 100) must not be caught
    bare = any(re.search(r"\(0\.|\(-?[0-9]\.", b) for b in boxes)
    guarded = any("(100." in b for b in boxes)
    if ok or not bare or guarded:
        sys.exit("antenna_gds selftest: FAIL")
    print("antenna_gds selftest: the bare gate fails the check and the protected one is not caught")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("args", nargs="+")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    options = parser.parse_args()
    if options.selftest:
        out_dir = options.args[0]
        os.makedirs(out_dir, exist_ok=True)
        selftest(out_dir)
        return
    if len(options.args) != 3:
        parser.error("give GDS TOP OUT_DIR")
    gds, top, out_dir = options.args
    if not os.path.isfile(gds):
        sys.exit(f"antenna_gds: no GDS at {gds}")
    os.makedirs(out_dir, exist_ok=True)
    report = run_deck(gds, top, out_dir, options.threads)
    if not judge(read_report(report), os.path.join(out_dir, "antenna.rpt")):
        sys.exit(1)


if __name__ == "__main__":
    main()
