# ============================================================================
#  handoff_check.py    Read-back checks of the hand-off views
# ============================================================================
"""Run as: $PYTHON_EXE scripts/handoff_check.py VIEW [FILE...] [--dir DIR]

VIEW is one of lef, liberty, netlist, spef, sdc, gds, manifest or all.
Without FILE each view's files in DIR (build/handoff) are checked. Every
check fails when its tool cannot be run or prints a warning or error that
is not expected. 'all' checks every view and exits 1 if one fails.
"""

import hashlib
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture")
TOP = "brecon_chip"
THREADS = os.environ.get("THREADS", "2")
TOOL_PROBLEM = re.compile(r"^(\[(WARNING|ERROR) [A-Z]+-\d+\]|(Warning|Error)\b)")
NO_LIBERTY = re.compile(r"^\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell\.$")

# Layers that a finished chip must hold, by their names in the kit's layer
# table. TopMetal1 and TopMetal2 hold the supply grid, which meets their
# density, and get no fill.
SEAL_LAYER = "EdgeSeal.drawing"
PAD_RING_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
FILL_LAYERS = ("Activ.filler", "GatPoly.filler", "Metal1.filler", "Metal2.filler",
               "Metal3.filler", "Metal4.filler", "Metal5.filler")

settings = {"dir": "build/handoff"}


def handoff_path(name):
    return os.path.join(settings["dir"], name)


def work_path(name):
    path = os.path.join(settings["dir"], "work", "logs")
    os.makedirs(path, exist_ok=True)
    return os.path.join(path, name)


def report(view, name, ok, lines):
    print(f"{view:<9} {name:<28} {'pass' if ok else 'FAIL'}")
    for line in lines:
        print(f"          {line}")
    return ok


# ============================================================================
#  Tool sessions
# ============================================================================

def run_tool(view, script, environment, log_name, tool="openroad", accept=lambda line: False):
    """Runs one check script and returns (ok, summary lines)."""
    if tool == "openroad":
        command = ["openroad", "-no_init", "-exit", "-threads", THREADS, script]
    else:
        command = ["sta", "-no_init", "-exit", script]
    log = work_path(log_name)
    try:
        result = subprocess.run(command, env=dict(os.environ, **environment),
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, [f"cannot run {tool}: {error}"]
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)

    lines = output.splitlines()
    problems = [line for line in lines if TOOL_PROBLEM.match(line) and not accept(line)]
    summary = [line for line in lines if line.startswith((view + " ", "FAIL "))]
    summary += problems[:5]
    if len(problems) > 5:
        summary.append(f"... {len(problems) - 5} more warnings or errors in {log}")
    passed = f"PASS {view}" in lines
    if result.returncode != 0 and not problems and not passed:
        summary.append(f"{tool} exited with {result.returncode}, see {log}")
    return result.returncode == 0 and passed and not problems, summary


def netlist_counts():
    counts = {}
    path = handoff_path("work/netlist_counts.txt")
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            counts[key] = value.strip()
    return counts


def physical_masters():
    try:
        return set(netlist_counts()["masters"].split())
    except (OSError, KeyError):
        return set()


def accept_physical(line):
    """The pad-ring fillers, corners and bond pads have LEF views only."""
    match = NO_LIBERTY.match(line)
    return bool(match) and match.group(1) in physical_masters()


def name_field(path, pattern):
    match = re.search(pattern, os.path.basename(path))
    return match.group(1) if match else None


# ============================================================================
#  LEF
# ============================================================================

def check_lef(paths):
    ok = True
    for path in paths or [handoff_path(f"{TOP}.lef")]:
        passed, lines = run_tool("lef", "flow/handoff/read_lef.tcl", {"HANDOFF_FILE": path},
                                 "lef.log")
        ok &= report("lef", os.path.basename(path), passed, lines)
    return ok


# ============================================================================
#  Liberty
# ============================================================================

def liberty_arcs(path):
    """Nominal conditions, output pins and the first cell_rise value of
    each arc, keyed by (pin, related pin, timing type)."""
    nominal = {}
    outputs = set()
    arcs = {}
    pin = related = timing_type = None
    in_cell_rise = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"nom_(voltage|temperature)\s*:\s*([-\d.]+)", text)
            if match:
                nominal[match.group(1)] = float(match.group(2))
            match = re.match(r'(pin|bus)\("([^"]+)"\)', text)
            if match:
                pin = match.group(2) if match.group(1) == "pin" else None
                continue
            if text.startswith("direction") and "output" in text and pin:
                outputs.add(pin)
            if text.startswith("timing()"):
                related = timing_type = None
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                timing_type = match.group(1)
            if text.startswith("cell_rise"):
                in_cell_rise = True
            match = re.match(r'values\("([^",]+)', text)
            if match and in_cell_rise:
                arcs[(pin, related, timing_type)] = float(match.group(1))
                in_cell_rise = False
    return nominal, outputs, arcs


def kit_nominal(path):
    """Nominal conditions of the kit's standard-cell Liberty of the corner."""
    nominal = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)", line)
            if match:
                nominal[match.group(1)] = float(match.group(2))
            if len(nominal) == 2:
                break
    return nominal


def conditions(nominal):
    return f"{nominal.get('voltage')} V {nominal.get('temperature')} C"


def check_liberty(paths):
    paths = paths or [handoff_path(f"{TOP}_{corner}.lib") for corner in CORNERS]
    ok = True
    delays = {}
    for path in paths:
        name = os.path.basename(path)
        corner = name_field(path, r"_(slow|typ|fast)\.lib$")
        if corner is None:
            ok &= report("liberty", name, False, ["file name names no corner"])
            continue
        passed, lines = run_tool("liberty", "flow/handoff/read_liberty.tcl",
                                 {"HANDOFF_FILE": path, "CORNER": corner},
                                 f"liberty_{corner}.log")
        kit = [line.split()[2] for line in lines if line.startswith("liberty kit ")]
        lines = [line for line in lines if not line.startswith("liberty kit ")]
        if passed and len(kit) != 1:
            passed = False
            lines.append("FAIL the check names no kit Liberty for the corner")
        if passed:
            nominal, outputs, arcs = liberty_arcs(path)
            expected = kit_nominal(kit[0])
            lines.append(f"liberty nominal {conditions(nominal)}, kit {conditions(expected)}")
            if not expected or nominal != expected:
                passed = False
                lines.append(f"FAIL nominal conditions differ from the kit's {corner} corner")
            timed = {arc[0] for arc in arcs if arc[2] in ("rising_edge", "falling_edge")}
            untimed = sorted(outputs - timed)
            lines.append(f"liberty outputs {len(outputs)}, without a clock arc {len(untimed)}")
            if untimed or not outputs:
                passed = False
                lines.append(f"FAIL outputs without a clock arc: {' '.join(untimed)}")
            delays[corner] = arcs
        ok &= report("liberty", name, passed, lines)

    # Delays must fall from slow to typical to fast on every clock arc, which
    # shows that each corner's model was written from its own delays.
    if set(delays) == set(CORNERS):
        kinds = ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path")
        keys = [key for key in delays["slow"] if key[2] in kinds
                and all(key in delays[corner] for corner in CORNERS)]
        reversed_arcs = [key for key in keys if not
                         delays["slow"][key] > delays["typ"][key] > delays["fast"][key]]
        lines = [f"liberty clock arcs compared {len(keys)}, out of order {len(reversed_arcs)}"]
        lines += [f"FAIL {key[0]} {key[2]}{' from ' + key[1] if key[1] else ''}: "
                  + ", ".join(f"{corner} {delays[corner][key]}" for corner in CORNERS)
                  for key in reversed_arcs[:5]]
        ok &= report("liberty", "corner order", bool(keys) and not reversed_arcs, lines)
    return ok


# ============================================================================
#  Netlists
# ============================================================================

def check_netlist(paths):
    paths = paths or [handoff_path(f"{TOP}.v"), handoff_path(f"{TOP}.physical.v")]
    ok = True
    try:
        counts = netlist_counts()
    except OSError as error:
        return report("netlist", "counts", False, [f"cannot read the layout's counts: {error}"])
    for path in paths:
        name = os.path.basename(path)
        physical = path.endswith(".physical.v")
        expected = int(counts["instances"])
        if not physical:
            expected -= int(counts["physical_only"])
        passed, lines = run_tool("netlist", "flow/handoff/read_netlist.tcl",
                                 {"HANDOFF_FILE": path},
                                 "netlist_physical.log" if physical else "netlist.log",
                                 tool="openroad" if physical else "sta",
                                 accept=accept_physical if physical else lambda line: False)
        found = [line for line in lines if line.startswith("netlist instances")]
        linked = found[0].split() if found else []
        if len(linked) != 5 or linked[3] != "ports":
            passed = False
            lines.append("FAIL no instance count")
        elif int(linked[2]) != expected or linked[4] != counts["signal_ports"]:
            passed = False
            lines.append(f"FAIL the layout has {expected} instances and "
                         f"{counts['signal_ports']} signal ports")
        ok &= report("netlist", name, passed, lines)
    return ok


# ============================================================================
#  Parasitics
# ============================================================================

def spef_scale(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\*C_UNIT\s+([\d.]+)\s+(PF|FF)", line)
            if match:
                return float(match.group(1)) * (1.0 if match.group(2) == "PF" else 1e-3)
            if number > 50:
                break
    return None


def spef_design(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            if line.startswith("*DESIGN"):
                return line.split('"')[1] if '"' in line else None
            if number > 50:
                break
    return None


def check_spef(paths):
    paths = paths or [handoff_path(f"{TOP}.{corner}.spef") for corner in CORNERS]
    netlist = handoff_path(f"{TOP}.physical.v")
    ok = True
    scales = {}
    for path in paths:
        name = os.path.basename(path)
        corner = name_field(path, r"\.(slow|typ|fast)\.spef$")
        if corner is None or not os.path.isfile(path):
            ok &= report("spef", name, False, ["missing, or its name names no corner"])
            continue
        if spef_design(path) != TOP:
            ok &= report("spef", name, False, [f"design is {spef_design(path)}, not {TOP}"])
            continue
        scales[corner] = spef_scale(path)
        passed, lines = run_tool("spef", "flow/handoff/read_spef.tcl",
                                 {"HANDOFF_FILE": path, "HANDOFF_NETLIST": netlist,
                                  "CORNER": corner},
                                 f"spef_{corner}.log", accept=accept_physical)
        ok &= report("spef", name, passed, lines)

    # One extraction is scaled by corner, so the capacitance unit must fall
    # from slow to fast
    if set(scales) == set(CORNERS):
        ordered = None not in scales.values() and scales["slow"] > scales["typ"] > scales["fast"]
        ok &= report("spef", "corner order", ordered,
                     ["spef capacitance unit " + ", ".join(f"{corner} {scales[corner]} pF"
                                                          for corner in CORNERS)])
    return ok


# ============================================================================
#  Constraints
# ============================================================================

def sdc_clocks(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*create_(generated_)?clock\b", line):
                match = re.search(r"-name\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def check_sdc(paths):
    paths = paths or [handoff_path(f"{TOP}.{mode}.sdc") for mode in MODES]
    netlist = handoff_path(f"{TOP}.v")
    ok = True
    for path in paths:
        name = os.path.basename(path)
        mode = name_field(path, r"\.(func|shift|capture)\.sdc$") or name
        if not os.path.isfile(path):
            ok &= report("sdc", name, False, ["missing"])
            continue
        passed, lines = run_tool("sdc", "flow/handoff/read_sdc.tcl",
                                 {"HANDOFF_FILE": path, "HANDOFF_NETLIST": netlist},
                                 f"sdc_{mode}.log", tool="sta")
        found = [line for line in lines if line.startswith("sdc clocks")]
        defined = set(found[0].split()[3:]) if found else set()
        if defined != sdc_clocks(path):
            passed = False
            lines.append(f"FAIL the file creates {' '.join(sorted(sdc_clocks(path)))}")
        ok &= report("sdc", name, passed, lines)
    return ok


# ============================================================================
#  GDS
# ============================================================================

def kit_layers():
    """Layer names to (layer, datatype) from the kit's KLayout layer table."""
    table = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout",
                         "tech", "sg13g2.lyp")
    layers = {}
    for entry in ElementTree.parse(table).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"(\d+)/(\d+)", source or "")
        if name and match:
            layers[name] = (int(match.group(1)), int(match.group(2)))
    return layers


def lef_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    return None


def check_gds(paths):
    try:
        import klayout.db as kdb
    except ImportError as error:
        return report("gds", "klayout", False, [f"cannot import klayout: {error}"])
    lef = handoff_path(f"{TOP}.lef")
    ok = True
    for path in paths or [handoff_path(f"{TOP}.gds")]:
        name = os.path.basename(path)
        lines = []
        try:
            layers = kit_layers()
            layout = kdb.Layout()
            layout.read(path)
        except Exception as error:
            ok &= report("gds", name, False, [f"cannot read: {error}"])
            continue

        tops = [cell.name for cell in layout.top_cells()]
        lines.append(f"gds top cells {' '.join(tops)}")
        if tops != [TOP]:
            ok &= report("gds", name, False, lines + [f"FAIL the only top cell must be {TOP}"])
            continue
        top = layout.top_cell()
        box = top.dbbox()
        lines.append(f"gds outline {box.width():.3f} x {box.height():.3f} um")

        # Outline against the abstract
        size = lef_size(lef) if os.path.isfile(lef) else None
        if size is None or abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
            lines.append(f"FAIL outline differs from the LEF size {size}")

        # Seal ring inside the outline, around the pad ring
        seal_index = layout.find_layer(*layers[SEAL_LAYER])
        seal = kdb.Region() if seal_index is None else kdb.Region(top.begin_shapes_rec(seal_index))
        seal.merge()
        pads = kdb.Box()
        for instance in top.each_inst():
            if instance.cell.name.startswith(PAD_RING_CELLS):
                pads += instance.bbox()
        rings = [polygon for polygon in seal.each() if polygon.holes() == 1]
        inner = kdb.Polygon(list(rings[0].each_point_hole(0))).bbox() if len(rings) == 1 else kdb.Box()
        inside = top.bbox().contains(seal.bbox().p1) and top.bbox().contains(seal.bbox().p2)
        if seal.count() == 1 and rings and inside and not pads.empty() and inner.contains(pads.p1) \
                and inner.contains(pads.p2):
            margin = (seal.bbox().left - top.bbox().left) * layout.dbu
            lines.append(f"gds seal ring on {SEAL_LAYER} {layers[SEAL_LAYER]}, {margin:.1f} um "
                         "inside the outline, around the pad ring")
        else:
            lines.append(f"FAIL no seal ring on {SEAL_LAYER} {layers[SEAL_LAYER]} around the pad ring")

        # Fill on every layer that takes it
        unfilled = []
        for layer_name in FILL_LAYERS:
            index = layout.find_layer(*layers[layer_name])
            if index is None or top.begin_shapes_rec(index).at_end():
                unfilled.append(layer_name)
        if unfilled:
            lines.append(f"FAIL no fill on {' '.join(unfilled)}")
        else:
            lines.append(f"gds fill on {' '.join(FILL_LAYERS)}")
        passed = not any(line.startswith("FAIL") for line in lines)
        ok &= report("gds", name, passed, lines)
    return ok


# ============================================================================
#  Manifest
# ============================================================================

def check_manifest(paths):
    ok = True
    for path in paths or [handoff_path("manifest.txt")]:
        folder = os.path.dirname(path)
        lines = []
        listed = set()
        try:
            with open(path) as handle:
                rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        except OSError as error:
            ok &= report("manifest", os.path.basename(path), False, [f"cannot read: {error}"])
            continue
        for row in rows:
            name = row[0]
            listed.add(name)
            file_path = os.path.join(folder, name)
            if len(row) == 2 and row[1] == "missing":
                if os.path.exists(file_path):
                    lines.append(f"FAIL {name} is listed as missing but is present")
                continue
            if len(row) != 3 or not os.path.isfile(file_path):
                lines.append(f"FAIL {name} is absent or its row is malformed")
                continue
            hasher = hashlib.sha256()
            with open(file_path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 24), b""):
                    hasher.update(block)
            if int(row[1]) != os.path.getsize(file_path) or row[2] != hasher.hexdigest():
                lines.append(f"FAIL {name} differs from its size or sha256")
        unlisted = sorted(entry.name for entry in os.scandir(folder) if entry.is_file()
                          and entry.name not in listed and entry.path != path)
        if unlisted:
            lines.append(f"FAIL files not listed: {' '.join(unlisted)}")
        lines.insert(0, f"manifest rows {len(rows)}")
        ok &= report("manifest", os.path.basename(path),
                     bool(rows) and not any(line.startswith("FAIL") for line in lines), lines)
    return ok


# ============================================================================
#  Command line
# ============================================================================

CHECKS = {
    "lef": check_lef,
    "liberty": check_liberty,
    "netlist": check_netlist,
    "spef": check_spef,
    "sdc": check_sdc,
    "gds": check_gds,
    "manifest": check_manifest,
}


def run_check(view, files):
    """A check that stops on an exception fails."""
    try:
        return CHECKS[view](files)
    except Exception as error:
        return report(view, "", False, [f"check stopped: {type(error).__name__}: {error}"])


def main():
    arguments = sys.argv[1:]
    if "--dir" in arguments:
        index = arguments.index("--dir")
        settings["dir"] = arguments[index + 1]
        del arguments[index:index + 2]
    if not arguments or arguments[0] not in list(CHECKS) + ["all"]:
        sys.exit(__doc__)
    view, files = arguments[0], arguments[1:]

    if view != "all":
        sys.exit(0 if run_check(view, files) else 1)
    failed = [name for name in CHECKS if not run_check(name, [])]
    print(f"handoff-check: {len(CHECKS) - len(failed)} of {len(CHECKS)} views pass"
          + (f", failed: {' '.join(failed)}" if failed else ""))
    sys.exit(1 if failed else 0)


main()
