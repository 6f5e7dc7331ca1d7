# ============================================================================
#  handoff_selftest.py    Read-back checks on damaged views
# ============================================================================
"""Run as: $PYTHON_EXE scripts/handoff_selftest.py [--dir DIR]

Writes a damaged copy of each view under DIR/work/selftest and runs its
read-back check on it. Every case must fail. The script exits 1 if a check
passes a damaged view or a case cannot be built.
"""

import os
import re
import shutil
import subprocess
import sys

TOP = "brecon_chip"
CORNERS = ("slow", "typ", "fast")
FILL_LAYERS = ((1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22))
EDGE_SEAL = (39, 0)

settings = {"dir": "build/handoff"}


def view(name):
    path = os.path.join(settings["dir"], name)
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} is missing, run make handoff first")
    return path


def case_folder(case):
    path = os.path.join(settings["dir"], "work", "selftest", case)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def read_text(path):
    with open(path) as handle:
        return handle.read()


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ============================================================================
#  Damaged views
# ============================================================================

def truncated_lef(folder):
    text = read_text(view(f"{TOP}.lef"))
    return "lef", [write_text(os.path.join(folder, f"{TOP}.lef"), text[:len(text) // 2])]


def lef_without_pin(folder):
    text = read_text(view(f"{TOP}.lef"))
    text, count = re.subn(r"  PIN spi_miso\n.*?  END spi_miso\n", "", text, flags=re.S)
    if count != 1:
        raise ValueError("spi_miso pin not found in the LEF")
    return "lef", [write_text(os.path.join(folder, f"{TOP}.lef"), text)]


def truncated_liberty(folder):
    text = read_text(view(f"{TOP}_slow.lib"))
    return "liberty", [write_text(os.path.join(folder, f"{TOP}_slow.lib"), text[:len(text) * 3 // 5])]


def fast_model_with_slow_delays(folder):
    """The slow model under the fast corner's name and nominal conditions."""
    slow = read_text(view(f"{TOP}_slow.lib"))
    fast = read_text(view(f"{TOP}_fast.lib"))
    for key in ("nom_voltage", "nom_temperature"):
        value = re.search(rf"{key}\s*:\s*([-\d.]+)", fast).group(1)
        slow = re.sub(rf"({key}\s*:\s*)[-\d.]+", rf"\g<1>{value}", slow)
    slow = slow.replace(f"library ({TOP}_slow)", f"library ({TOP}_fast)")
    bad = write_text(os.path.join(folder, f"{TOP}_fast.lib"), slow)
    return "liberty", [view(f"{TOP}_slow.lib"), view(f"{TOP}_typ.lib"), bad]


def fast_model_with_slow_conditions(folder):
    """The fast model with the slow corner's nominal voltage and temperature."""
    slow = read_text(view(f"{TOP}_slow.lib"))
    fast = read_text(view(f"{TOP}_fast.lib"))
    for key in ("nom_voltage", "nom_temperature"):
        value = re.search(rf"{key}\s*:\s*([-\d.]+)", slow).group(1)
        fast = re.sub(rf"({key}\s*:\s*)[-\d.]+", rf"\g<1>{value}", fast)
    return "liberty", [write_text(os.path.join(folder, f"{TOP}_fast.lib"), fast)]


def netlist_without_instance(folder):
    lines = read_text(view(f"{TOP}.v")).splitlines(keepends=True)
    index = next(number for number, line in enumerate(lines)
                 if re.match(r"\s*sg13g2_\w+\s+clkload\d+\s*\(.*\);\s*$", line))
    del lines[index]
    return "netlist", [write_text(os.path.join(folder, f"{TOP}.v"), "".join(lines))]


def netlist_with_unknown_cell(folder):
    text = read_text(view(f"{TOP}.v"))
    text = re.sub(r"^(\s*)sg13g2_(\w+)(\s+clkload0\b)", r"\1unknown_\2\3", text, count=1, flags=re.M)
    return "netlist", [write_text(os.path.join(folder, f"{TOP}.v"), text)]


def spef_without_net(folder):
    """Drops one routed net with a driver and at least one load."""
    source = view(f"{TOP}.slow.spef")
    target = os.path.join(folder, f"{TOP}.slow.spef")
    removed = None
    nets = 0
    block = []
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                nets += 1
                block = [line]
                continue
            if block:
                block.append(line)
                if line.startswith("*END"):
                    loads = sum(1 for entry in block if entry.startswith("*I "))
                    if removed is None and nets >= 1000 and loads >= 2:
                        removed = block[0].split()[1]
                    else:
                        writer.writelines(block)
                    block = []
                continue
            writer.write(line)
    if removed is None:
        raise ValueError("no net to remove")
    return "spef", [target]


def sdc_with_unknown_port(folder):
    text = read_text(view(f"{TOP}.func.sdc"))
    text += "set_false_path -from [get_ports link_strobe]\n"
    return "sdc", [write_text(os.path.join(folder, f"{TOP}.func.sdc"), text)]


def empty_sdc(folder):
    return "sdc", [write_text(os.path.join(folder, f"{TOP}.shift.sdc"), "")]


def gds_copy(folder, damage):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(view(f"{TOP}.gds"))
    damage(layout, layout.top_cell())
    target = os.path.join(folder, f"{TOP}.gds")
    layout.write(target)
    return "gds", [target]


def gds_without_fill(folder):
    def damage(layout, top):
        for layer in FILL_LAYERS:
            index = layout.find_layer(*layer)
            if index is not None:
                layout.clear_layer(index)
    return gds_copy(folder, damage)


def gds_without_seal_ring(folder):
    def damage(layout, top):
        index = layout.find_layer(*EDGE_SEAL)
        sealed = {instance.cell_index for instance in top.each_inst()
                  if not instance.cell.bbox_per_layer(index).empty()}
        if not sealed:
            raise ValueError("no instance holds the seal ring")
        for cell_index in sealed:
            layout.prune_cell(cell_index, -1)
    return gds_copy(folder, damage)


def manifest_with_wrong_hash(folder):
    text = read_text(view("manifest.txt"))
    for entry in os.scandir(settings["dir"]):
        if entry.is_file() and entry.name != "manifest.txt":
            os.symlink(os.path.abspath(entry.path), os.path.join(folder, entry.name))
    text, count = re.subn(r"^(brecon_chip\.lef\s+\d+\s+)([0-9a-f])",
                          lambda match: match.group(1) + ("0" if match.group(2) != "0" else "1"),
                          text, flags=re.M)
    if count != 1:
        raise ValueError("LEF row not found in the manifest")
    return "manifest", [write_text(os.path.join(folder, "manifest.txt"), text)]


CASES = [
    ("LEF cut off halfway", truncated_lef),
    ("LEF without the spi_miso pin", lef_without_pin),
    ("Liberty cut off", truncated_liberty),
    ("fast model with the slow delays", fast_model_with_slow_delays),
    ("fast model with the slow conditions", fast_model_with_slow_conditions),
    ("netlist without one instance", netlist_without_instance),
    ("netlist with an unknown cell", netlist_with_unknown_cell),
    ("SPEF without one routed net", spef_without_net),
    ("SDC naming a port that does not exist", sdc_with_unknown_port),
    ("empty SDC", empty_sdc),
    ("GDS without fill", gds_without_fill),
    ("GDS without seal ring", gds_without_seal_ring),
    ("manifest with a wrong sha256", manifest_with_wrong_hash),
]


# ============================================================================
#  Runs
# ============================================================================

def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--dir"] and len(arguments) == 2:
        settings["dir"] = arguments[1]
    elif arguments:
        sys.exit(__doc__)

    missed = 0
    for number, (title, build) in enumerate(CASES):
        folder = case_folder(f"case{number:02d}")
        try:
            check, files = build(folder)
        except Exception as error:
            print(f"{title:<40} NOT BUILT  {type(error).__name__}: {error}")
            missed += 1
            continue
        result = subprocess.run([sys.executable, "scripts/handoff_check.py", check, *files,
                                 "--dir", settings["dir"]], capture_output=True, text=True)
        output = result.stdout + result.stderr
        reasons = [line.strip() for line in output.splitlines()
                   if line.strip().startswith(("FAIL", "[ERROR", "[WARNING", "Warning", "Error",
                                               "cannot", "check stopped"))]
        failed = result.returncode != 0
        print(f"{title:<40} {'failed' if failed else 'PASSED'}  "
              f"{reasons[0] if reasons else 'exit ' + str(result.returncode)}")
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(output)
        missed += not failed

    print(f"handoff-selftest: {len(CASES) - missed} of {len(CASES)} damaged views rejected")
    sys.exit(1 if missed else 0)


main()
