#!/usr/bin/env python3
# ============================================================================
#  unit_report.py    Cells, area and power by unit and group
# ============================================================================
"""Run as: python3 scripts/unit_report.py --db FINAL.odb --netlist SYNTH.v
               --signoff SIGNOFF_DIR --out FOLDER [--threads N]
               [--capture-activity CAPTURE.vcd ...] [--capture-scope tb/dut]

The flow synthesizes flat, so only registers and hand-placed cells keep a
hierarchical name. Every other cell is given the unit that most of its
loads belong to, resolved from the registers backwards, and a register
named after a wire of brecon_core or brecon_chip goes to the unit that
drives that wire.
"""

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib")
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
CORNER = "typ_1p20V_25C"

# Unit of an instance path, first match
UNITS = [
    (r"^u_pad_", "Pad ring"),
    (r"^u_core\.gen_link\[\d\]\.u_link_rx\b", "Link receiver (8)"),
    (r"^u_core\.gen_link\[\d\]\.u_link_fifo\b", "Link FIFO (8)"),
    (r"^u_core\.gen_link\[\d\]\.u_lane\b", "Lane (8)"),
    (r"^u_core\.u_slot_alloc\b", "Slot allocator"),
    (r"^u_core\.u_slot_array\b", "Completion arrays"),
    (r"^u_core\.u_put\b", "Put engine"),
    (r"^u_core\.u_bank_\d\b", "Fragment bank (8)"),
    (r"^u_core\.u_merge\b", "Merge"),
    (r"^u_core\.u_framer\.u_rs_enc\b", "RS encoder"),
    (r"^u_core\.u_framer\.u_obuf_\d\b", "Output buffer (2)"),
    (r"^u_core\.u_framer\b", "Framer"),
    (r"^u_core\.u_spi\b", "SPI slave"),
    (r"^u_core\.u_regs\b", "Registers"),
    (r"^u_core\.u_clkctl\b", "Clock control"),
    (r"^u_core\.u_rstsync\b", "Reset synchronizer"),
    (r"^u_core\b", "Core level"),
]
UNIT_ORDER = [unit for _, unit in UNITS]
UNITS = [(re.compile(pattern), unit) for pattern, unit in UNITS]

GROUPS = ("clock tree", "registers", "SRAMs", "combinational", "pads")
PHYSICAL = re.compile(r"^(sg13g2_(fill|decap|antenna|Filler|Corner)|bondpad|sg13g2_tap)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|s?dfbbp|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
CLOCK_PINS = {"CLK", "A_CLK"}
# Inputs through which a clock passes: buffers, delay cells and inverters
# on A, the clock muxes on A0 and A1, the clock gates on CLK
CLOCK_THROUGH = {"A", "A0", "A1"}
# Fewest pins that the capture activity must annotate, as a share of the
# signal pins of the cells with a Liberty model
MIN_ANNOTATED = 0.99
NAME_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class ReportError(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options).returncode
    if status != 0:
        raise ReportError(f"{' '.join(command[:3])} failed, see {log}")


# ============================================================================
#  Netlist dump (runs inside OpenROAD)
# ============================================================================

def dump(source, path):
    import odb
    if source.endswith(".odb"):
        db = odb.dbDatabase.create()
        odb.read_db(db, source)
        block = db.getChip().getBlock()
    else:
        from openroad import Design, Tech
        tech = Tech()
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        tech.readLef(os.path.join(platform, "sg13g2_tech.lef"))
        for lef in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"):
            tech.readLef(os.path.join(platform, lef))
        for macro in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"):
            tech.readLef(os.path.join(sram, macro + ".lef"))
        design = Design(tech)
        design.readVerilog(source)
        design.link("brecon_chip")
        block = design.getBlock()
    micron = block.getDbUnitsPerMicron()
    scale = micron ** 2
    with open(path, "w") as out:
        die = block.getDieArea()
        out.write(f"# die {die.xMin() / micron} {die.yMin() / micron} {die.xMax() / micron} {die.yMax() / micron}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            pins = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                direction = "o" if iterm.isOutputSignal() else "i"
                pins.append(f"{iterm.getMTerm().getName()}:{direction}:{net.getName()}")
            area = master.getWidth() * master.getHeight() / scale
            box = inst.getBBox()
            centre = f"{(box.xMin() + box.xMax()) / 2 / micron:.3f},{(box.yMin() + box.yMax()) / 2 / micron:.3f}"
            out.write("\t".join([inst.getName().replace("\\", ""), master.getName(), master.getType(),
                                 f"{area:.4f}", centre, " ".join(pins)]) + "\n")


# ============================================================================
#  Wire drivers of the RTL hierarchy
# ============================================================================

def hierarchy(out_dir):
    """{instance path: module json} of the RTL kept in hierarchy."""
    path = os.path.join(out_dir, "hierarchy.json")
    with open("design.json") as handle:
        files = json.load(handle)["files"]
    libraries = [os.path.join(KIT_LIB, "sg13g2_stdcell_typ_1p20V_25C.lib"),
                 os.path.join(KIT_LIB, "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
                 os.path.join(SRAM_LIB, "RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
                 os.path.join(SRAM_LIB, "RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib")]
    script = "; ".join([f"read_liberty -lib {lib}" for lib in libraries] +
                       ["read_slang -D SYNTHESIS --keep-hierarchy --top brecon_chip --compat=vcs "
                        "--ignore-assertions " + " ".join(files),
                        "hierarchy -top brecon_chip",
                        f"write_json {path}"])
    run(["yosys", "-q", "-p", script], os.path.join(out_dir, "hierarchy.log"))
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    paths = {}
    for name, module in modules.items():
        if name == "brecon_chip":
            paths[""] = module
        elif "$brecon_chip." in name:
            paths[name.split("$brecon_chip.", 1)[1]] = module
    return paths


class Owners:
    """Instance path that drives a bit of a named wire, down to the deepest module."""

    def __init__(self, paths):
        self.paths = paths
        self.drivers = {}
        self.bits = {}
        for path, module in paths.items():
            drivers = {}
            for cell_name, cell in module.get("cells", {}).items():
                child = f"{path}.{cell_name}" if path else cell_name
                if child not in paths:
                    continue
                for port, direction in cell.get("port_directions", {}).items():
                    if direction != "output":
                        continue
                    for index, bit in enumerate(cell["connections"][port]):
                        drivers[bit] = (child, port, index)
            self.drivers[path] = drivers
            bits = {}
            for net, entry in module.get("netnames", {}).items():
                bits[net] = (entry["bits"], entry.get("offset", 0), entry.get("upto", 0))
            self.bits[path] = bits

    def owner(self, path, net, position):
        for _ in range(16):
            entry = self.bits[path].get(net)
            if entry is None or not 0 <= position < len(entry[0]):
                return path
            driver = self.drivers[path].get(entry[0][position])
            if driver is None:
                return path
            path, net, position = driver
        return path

    def resolve(self, name):
        """Instance path of a flat name: the longest instance prefix, then the driver of the wire."""
        name = NAME_SUFFIX.sub("", name)
        parts = name.split(".")
        for cut in range(len(parts) - 1, -1, -1):
            path = ".".join(parts[:cut])
            if path in self.paths:
                rest = ".".join(parts[cut:])
                match = re.fullmatch(r"(.*)\[(\d+)\]", rest)
                net, index = (match[1], int(match[2])) if match else (rest, None)
                if net in self.bits[path]:
                    bits, offset, upto = self.bits[path][net]
                    position = 0 if index is None else index - offset
                    if upto:
                        position = len(bits) - 1 - position
                    return self.owner(path, net, position)
                return f"{path}.{rest}" if path else rest
        return name


def unit_of(path):
    for pattern, unit in UNITS:
        if pattern.search(path):
            return unit
    return None


# ============================================================================
#  Attribution
# ============================================================================

def read_dump(path):
    cells = {}
    nets = collections.defaultdict(lambda: {"driver": None, "loads": []})
    die = None
    with open(path) as text:
        for line in text:
            if line.startswith("# die "):
                die = [float(value) for value in line.split()[2:]]
                continue
            name, master, kind, area, centre, pins = (line.rstrip("\n").split("\t") + [""])[:6]
            entries = []
            for pin in pins.split():
                pin_name, direction, net = pin.split(":", 2)
                entries.append((pin_name, direction, net))
                if direction == "o":
                    nets[net]["driver"] = (name, pin_name)
                else:
                    nets[net]["loads"].append((name, pin_name))
            x, y = (float(value) for value in centre.split(","))
            cells[name] = {"master": master, "kind": kind, "area": float(area), "x": x, "y": y, "pins": entries}
    return cells, nets, die


def group_of(cell, clock_cells):
    if PHYSICAL.match(cell["master"]):
        return None
    if cell["kind"].startswith("PAD"):
        return "pads"
    if cell["kind"] == "BLOCK":
        return "SRAMs"
    if SEQUENTIAL.match(cell["master"]):
        return "registers"
    return "clock tree" if cell["name"] in clock_cells else "combinational"


def clock_network(cells, nets):
    """Cells that carry a clock to a clock pin: buffers, delay cells, muxes and gates."""
    found = set()
    pending = [net for cell in cells.values() for pin, direction, net in cell["pins"]
               if direction == "i" and pin in CLOCK_PINS]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = nets[net]["driver"]
        if driver is None:
            continue
        cell = cells[driver[0]]
        if cell["kind"].startswith("PAD") or SEQUENTIAL.match(cell["master"]):
            continue
        found.add(driver[0])
        through = {"CLK"} if CLOCK_GATE.match(cell["master"]) else CLOCK_THROUGH
        pending += [input_net for pin, direction, input_net in cell["pins"] if direction == "i" and pin in through]
    return found


def attribute(cells, nets, owners):
    """{cell: unit} by name where the name has a unit, else by the majority of the loads."""
    units = {}
    for name, cell in cells.items():
        cell["name"] = name
        if PHYSICAL.match(cell["master"]):
            continue
        if name.startswith(("u_pad_", "u_core.")) or "$_" in name:
            unit = unit_of(owners.resolve(name))
            if unit is not None:
                units[name] = unit
    named = set(units)

    sys.setrecursionlimit(100000)
    state = {}

    def counted(name):
        return name in cells and not PHYSICAL.match(cells[name]["master"]) and not cells[name]["kind"].startswith("PAD")

    def majority(votes):
        return max(sorted(votes), key=lambda key: votes[key]) if votes else None

    # First by the loads
    def resolve(name):
        if name in state:
            return units.get(name)
        state[name] = "open"
        votes = collections.Counter()
        for pin, direction, net in cells[name]["pins"]:
            if direction != "o":
                continue
            for load, _ in nets[net]["loads"]:
                if counted(load):
                    unit = units.get(load) if load in named else resolve(load)
                    if unit is not None:
                        votes[unit] += 1
        units[name] = majority(votes)
        state[name] = "done"
        return units[name]

    # A cell without loads of a unit, such as a clock balance load or the
    # spi_miso gating before its pad, then goes with the cells that drive it
    backward = {}

    def source(name):
        if name in backward:
            return backward[name]
        backward[name] = None
        votes = collections.Counter()
        for pin, direction, net in cells[name]["pins"]:
            driver = nets[net]["driver"] if direction == "i" else None
            if driver is None or not counted(driver[0]):
                continue
            unit = units.get(driver[0]) or source(driver[0])
            if unit is not None:
                votes[unit] += 1
        backward[name] = majority(votes)
        return backward[name]

    for name, cell in cells.items():
        if name not in named and not PHYSICAL.match(cell["master"]):
            resolve(name)
    for name in [name for name, unit in units.items() if unit is None]:
        units[name] = source(name) or "Core level"
    return units


# ============================================================================
#  Power (runs OpenROAD)
# ============================================================================

POWER_TCL = """\
source flow/setup.tcl
source flow/common.tcl
set_thread_count {threads}

read_kit_views typ
read_db {database}

# The SPEF names its own hierarchy divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {spef}] 1]
read_spef {spef}
sta::set_path_divider /

proc write_table {{path}} {{
    set table [open $path w]
    foreach inst [sta::network_leaf_instances] {{
        if {{[$inst liberty_cell] eq "NULL"}} continue
        puts $table [join [list [string map {{\\\\ {{}}}} [get_full_name $inst]] {{*}}[sta::instance_power $inst [sta::cmd_scene]]] \\t]
    }}
    close $table
}}

if {{"{mode}" eq "func"}} {{
    # Board loads and drivers, then the activity of the workload run, which
    # sign-off writes into its own namespace
    source flow/sdc/common.tcl
    namespace eval ::so {{}}
    source {activity}
    write_table {table}
}} elseif {{"{mode}" eq "capture"}} {{
    # Launch and capture cycles at the shift clocks with scan_en low, with
    # the activity of their gate-level simulation, one table a pattern
    read_sdc flow/sdc/capture.sdc
    sta::update_generated_clks
    set leaf_pins 0
    foreach inst [sta::network_leaf_instances] {{
        if {{[$inst liberty_cell] ne "NULL"}} {{
            incr leaf_pins [llength [get_pins -of_objects $inst]]
        }}
    }}
    puts "Leaf pins $leaf_pins"
    foreach {{activity table}} {{{captures}}} {{
        if {{[string match *.saif $activity]}} {{
            read_saif -scope {scope} $activity
        }} else {{
            read_vcd -scope {scope} $activity
        }}
        report_activity_annotation -report_unannotated
        write_table $table
    }}
}} else {{
    # Shift at 0.5 transitions a shift-clock cycle
    read_sdc flow/sdc/{mode}.sdc
    sta::update_generated_clks
    set_power_activity -global -activity 0.5 -duty 0.5 -clock [get_clocks shift_clk0]

    # Case analysis holds test_mode, scan_en and what they reach. The
    # functional clocks and the resets stand still in test mode.
    set held_low  {{}}
    set held_high {{}}
    foreach pin [get_pins -of_objects [get_cells *]] {{
        switch [sta::pin_sim_logic_value $pin] {{
            0 {{ lappend held_low $pin }}
            1 {{ lappend held_high $pin }}
        }}
    }}
    set_power_activity -pins $held_low  -density 0.0 -duty 0.0
    set_power_activity -pins $held_high -density 0.0 -duty 1.0
    set_power_activity -input_ports [get_ports {{clk_core clk_bx spi_sclk}}] -density 0.0 -duty 0.0
    set_power_activity -input_ports [get_ports {{rst_core_n rst_bx_n rst_spi_n}}] -density 0.0 -duty 1.0
    write_table {table}
}}
report_power
"""


def annotation(log):
    """Pins annotated by each capture activity file, and the pins of the Liberty cells."""
    with open(log) as text:
        content = text.read()
    pins = re.findall(r"^Leaf pins (\d+)", content, re.M)
    annotated = [int(count) for count in re.findall(r"^Annotated (\d+) pin activities", content, re.M)]
    if len(pins) != 1 or not annotated:
        raise ReportError(f"no annotation count in {log}")
    return annotated, int(pins[0])


def read_table(path):
    watts = {}
    with open(path) as text:
        for line in text:
            name, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            watts[name] = float(total)
    if not watts:
        raise ReportError(f"no instance power in {path}")
    return watts


def power(mode, database, signoff, out_dir, threads, captures=(), scope=""):
    """{instance: watts} of one mode. Capture takes the mean over the
    activity files CAPTURES (VCD, or SAIF by its suffix) of its cycles."""
    script = os.path.join(out_dir, f"power_{mode}.tcl")
    log = os.path.join(out_dir, f"power_{mode}.log")
    spef = os.path.join(signoff, "parasitics", f"{CORNER}.spef")
    activity = os.path.join(signoff, "activity", "activity.tcl")
    tables = [os.path.join(out_dir, f"power_{mode}.tsv")]
    needed = [spef, activity] if mode == "func" else [spef]
    if mode == "capture":
        if not captures:
            raise ReportError("no capture activity, run scripts/capture_power.py or give --capture-activity")
        tables = [os.path.join(out_dir, f"power_capture_{index}.tsv") for index in range(len(captures))]
        needed += list(captures)
    for path in needed:
        if not os.path.isfile(path):
            raise ReportError(f"no {path}")
    for path in tables:
        if os.path.exists(path):
            os.remove(path)
    pairs = " ".join(f"{{{os.path.abspath(path)}}} {{{os.path.abspath(table)}}}"
                     for path, table in zip(captures, tables))
    with open(script, "w") as out:
        out.write(POWER_TCL.format(threads=threads, database=os.path.abspath(database), spef=os.path.abspath(spef),
                                   activity=os.path.abspath(activity), mode=mode, table=os.path.abspath(tables[0]),
                                   captures=pairs, scope=scope))
    run(["openroad", "-no_init", "-exit", "-threads", str(threads), script], log)

    if mode != "capture":
        return read_table(tables[0])
    annotated, pins = annotation(log)
    if len(annotated) != len(captures):
        raise ReportError(f"{len(annotated)} of {len(captures)} capture activity files were read, see {log}")
    for path, count in zip(captures, annotated):
        if count < MIN_ANNOTATED * pins:
            raise ReportError(f"{path} annotates {count:,} of {pins:,} pins, fewer than {MIN_ANNOTATED:.0%}, "
                              f"see {log}")
    patterns = [read_table(table) for table in tables]
    return {name: sum(watts.get(name, 0.0) for watts in patterns) / len(patterns) for name in patterns[0]}


# ============================================================================
#  Bond pads and port timing
# ============================================================================

def bond_pads(cells, die):
    """Rows of edge, place, pad cell, signal and bond pad centre, in order along each edge."""
    west, south, east, north = die
    pads = []
    for name, cell in cells.items():
        if not name.startswith("IO_BOND_"):
            continue
        pad_cell = cells.get(name[len("IO_BOND_"):], {})
        signal = next((net for pin, _, net in cell["pins"] if pin == "pad"), SUPPLY_PADS.get(pad_cell.get("master"), ""))
        gaps = {"North": north - cell["y"], "South": cell["y"] - south, "East": east - cell["x"], "West": cell["x"] - west}
        edge = min(gaps, key=gaps.get)
        along = cell["y"] if edge in ("East", "West") else cell["x"]
        pads.append((edge, along, name[len("IO_BOND_"):], signal.replace("\\", ""), cell["x"], cell["y"]))
    rows = []
    for edge in ("North", "South", "East", "West"):
        for place, (_, _, pad, signal, x, y) in enumerate(sorted(row for row in pads if row[0] == edge), 1):
            rows.append([edge, str(place), pad, signal, f"{x:.1f}", f"{y:.1f}"])
    return rows


SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}

PORT_GROUPS = {
    "func": [("link_d", "clk_bx", r"link_d\["), ("out_d, out_frame", "out_clk", r"out_d\[|out_frame$"),
             ("spi_cs_n, spi_mosi, rst_spi_n", "spi_sclk", r"spi_cs_n$|spi_mosi$|rst_spi_n$"),
             ("spi_miso", "spi_sclk", r"spi_miso$"), ("rst_core_n, rst_bx_n", "max delay", r"rst_(core|bx)_n$")],
    "shift": [("link_d (scan_in)", "shift_clk0..3", r"link_d\["), ("out_d (scan_out)", "shift_clk0..3", r"out_d\["),
              ("out_frame, out_clk", "shift_clk0", r"out_frame$|out_clk$"),
              ("spi_cs_n, spi_mosi, rst_spi_n, spi_miso", "shift_clk3", r"spi_cs_n$|spi_mosi$|rst_spi_n$|spi_miso$"),
              ("rst_core_n, rst_bx_n", "max delay", r"rst_(core|bx)_n$")],
}
PORT_GROUPS["capture"] = PORT_GROUPS["shift"]
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def port_timing(signoff):
    """Worst setup and hold slack at each port group, mode and corner, from sign-off's timing tables."""
    rows = []
    missing = []
    for mode, groups in PORT_GROUPS.items():
        worst = {}
        for corner in CORNERS:
            path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                missing.append(path)
                continue
            with open(path) as text:
                for line in text:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack" or len(fields) < 7:
                        continue
                    port = fields[5] if fields[2].startswith("output") else fields[6]
                    for label, _, pattern in groups:
                        if re.match(pattern, port):
                            key = (label, corner, fields[1])
                            worst[key] = min(worst.get(key, float("inf")), float(fields[4]))
        for label, clock, _ in groups:
            row = [mode, label, clock]
            for corner in CORNERS:
                for kind in ("max", "min"):
                    value = worst.get((label, corner, kind))
                    row.append(f"{value:.3f}" if value is not None else "..")
            rows.append(row)
    return rows, missing


# ============================================================================
#  Tables
# ============================================================================

def table(header, rows, aligns):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).rjust(width) if align == "r" else str(value).ljust(width)
                         for value, width, align in zip(row, widths, aligns)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def tally(cells, units):
    counts = collections.Counter()
    areas = collections.Counter()
    for name, cell in cells.items():
        if name not in units:
            continue
        counts[units[name]] += 1
        areas[units[name]] += cell["area"]
    return counts, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", nargs=2, metavar=("SOURCE", "TABLE"), help=argparse.SUPPRESS)
    parser.add_argument("--db", default="build/flow/final/brecon.odb")
    parser.add_argument("--netlist", default="build/flow/synth/brecon.v")
    parser.add_argument("--signoff", default="build/signoff/brecon")
    parser.add_argument("--out", default="build/units")
    parser.add_argument("--run", default="route-04")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--capture-activity", nargs="+", metavar="FILE",
                        default=sorted(glob.glob("build/power/capture/seed_*/capture.vcd")),
                        help="VCD or SAIF files of the capture cycles, one a pattern, default those that "
                             "scripts/capture_power.py writes")
    parser.add_argument("--capture-scope", default="tb/dut", help="instance of the chip in those files")
    arguments = parser.parse_args()

    if arguments.dump:
        dump(*arguments.dump)
        return 0

    os.makedirs(arguments.out, exist_ok=True)
    try:
        for path in (arguments.db, arguments.netlist):
            if not os.path.isfile(path):
                raise ReportError(f"no {path}")
        owners = Owners(hierarchy(arguments.out))

        views = {}
        for view, source in (("synth", arguments.netlist), ("final", arguments.db)):
            path = os.path.join(arguments.out, f"{view}_cells.tsv")
            run(["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__),
                 "--dump", source, path], os.path.join(arguments.out, f"{view}_dump.log"))
            cells, nets, die = read_dump(path)
            views[view] = (cells, nets, die, attribute(cells, nets, owners))

        watts = {mode: power(mode, arguments.db, arguments.signoff, arguments.out, arguments.threads,
                             arguments.capture_activity, arguments.capture_scope)
                 for mode in ("func", "shift", "capture")}
    except (OSError, ReportError, KeyError, ValueError) as error:
        print(f"UNIT REPORT FAIL: {error}")
        return 1

    lines = [f"Cells, area and power by unit and group, run {arguments.run}",
             f"synthesized netlist {arguments.netlist}, final database {arguments.db}",
             f"power at {CORNER} with {arguments.signoff}/parasitics/{CORNER}.spef",
             f"capture power is the mean over {len(arguments.capture_activity)} simulated patterns: "
             + " ".join(arguments.capture_activity), ""]

    # Cells and area by unit
    synth_cells, _, _, synth_units = views["synth"]
    final_cells, final_nets, die, final_units = views["final"]
    synth_count, synth_area = tally(synth_cells, synth_units)
    final_count, final_area = tally(final_cells, final_units)
    rows = []
    for unit in UNIT_ORDER:
        if not (synth_count[unit] or final_count[unit]):
            continue
        rows.append([unit, f"{synth_count[unit]:,}", f"{synth_area[unit]:,.0f}",
                     f"{final_count[unit]:,}", f"{final_area[unit]:,.0f}"])
    rows.append(["Total", f"{sum(synth_count.values()):,}", f"{sum(synth_area.values()):,.0f}",
                 f"{sum(final_count.values()):,}", f"{sum(final_area.values()):,.0f}"])
    lines += ["Cells and area (um2) by unit",
              table(["Unit", "Synth cells", "Synth area", "Placed cells", "Placed area"], rows,
                    "lrrrr"), ""]
    physical = [cell for cell in final_cells.values() if PHYSICAL.match(cell["master"])]
    lines += [f"physical cells (fill, decap, tap, antenna, bond pads, corners, pad fill) left out: "
              f"{len(physical):,} cells, {sum(cell['area'] for cell in physical):,.0f} um2", ""]

    # Power by group and by unit
    clock_cells = clock_network(final_cells, final_nets)
    groups = {name: group_of(cell, clock_cells) for name, cell in final_cells.items()}
    power_rows = []
    unit_rows = collections.defaultdict(dict)
    status = 0
    for mode, table_watts in watts.items():
        by_group = collections.Counter()
        by_unit = collections.Counter()
        missing = 0
        for name, value in table_watts.items():
            if name not in final_cells:
                missing += 1
                continue
            group = groups[name]
            if group is None:
                continue
            by_group[group] += value
            by_unit[final_units.get(name, "Core level")] += value
        if missing:
            lines.append(f"{mode}: {missing} instances of the power table are not in the database")
            status = 1
        total = sum(by_group.values())
        power_rows.append([mode] + [f"{by_group[group] * 1e3:.2f}" for group in GROUPS] + [f"{total * 1e3:.2f}"])
        for unit, value in by_unit.items():
            unit_rows[unit][mode] = value
    lines += ["Power (mW) by group",
              table(["Mode"] + list(GROUPS) + ["total"], power_rows, "l" + "r" * (len(GROUPS) + 1)), ""]
    rows = [[unit] + [f"{unit_rows[unit].get(mode, 0) * 1e3:.2f}" for mode in watts]
            for unit in UNIT_ORDER if unit in unit_rows]
    lines += ["Power (mW) by unit", table(["Unit"] + list(watts), rows, "l" + "r" * len(watts)), ""]

    # Bond pads
    lines += ["Bond pads, centre in um from the die origin, in order along each edge",
              table(["Edge", "Place", "Pad cell", "Signal", "x", "y"], bond_pads(final_cells, die), "lrllrr"), ""]

    # Port timing
    rows, missing = port_timing(arguments.signoff)
    for path in missing:
        lines.append(f"no timing table {path}")
        status = 1
    header = ["Mode", "Ports", "Clock"] + [f"{corner.split('_')[0]} {kind}" for corner in CORNERS
                                          for kind in ("setup", "hold")]
    lines += ["Worst slack (ns) at the ports, sign-off timing tables", table(header, rows, "lll" + "r" * 6), ""]

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(arguments.out, "units.rpt"), "w") as out:
        out.write(text)
    print("UNIT REPORT " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
