# ============================================================================
#  scan_chain_defs.py    Scan chain definitions traced from the final database
# ============================================================================
"""Run as: openroad -python -no_init -exit scripts/scan_chain_defs.py DB.odb
               --chains doc/scan_chains.txt --out scan_chains.def.txt

The chains are traced through the SCD pins of the database and must equal
the chain file of the stitching, flop for flop. Nothing is written unless
every check passes.
"""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_chains import read_chains  # noqa: E402

CHAINS = 16
GROUPS = 4
SCAN_PERIOD_NS = 10.0

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
GROUP_MUX = re.compile(r"u_core\.u_clkctl\.u_mux_(core|bx)_([0-3])\.")
SPI_MUX = re.compile(r"u_core\.u_clkctl\.u_mux_spi\.")

DOMAIN_CLOCK = {"core": "clk_core", "bx": "clk_bx", "spi": "spi_sclk"}


class TraceError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def scan_in_bit(chain):
    return 4 * (chain >> 1) + (chain & 1)


# ============================================================================
#  Tracing
# ============================================================================

def output_term(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def scan_loads(net, inverted=False, seen=None):
    """SCD pins reached from NET through buffers and inverters, as (iterm, inverted)."""
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if SCAN_FLOP.match(master) and pin == "SCD":
            found.append((iterm, inverted))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            follow = output_term(inst)
            if follow is not None:
                found += scan_loads(follow.getNet(), inverted ^ bool(INVERTER.match(master)), seen)
    return found


def reaches(net, target, inverted=False, seen=None):
    """Polarity at which NET reaches the input pin TARGET through buffers and inverters, or None."""
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return None
    seen.add(net.getId())
    for iterm in net.getITerms():
        if iterm.getId() == target.getId():
            return inverted
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            follow = output_term(inst)
            if follow is not None:
                result = reaches(follow.getNet(), target, inverted ^ bool(INVERTER.match(master)), seen)
                if result is not None:
                    return result
    return None


class ClockTracer:
    """Shift group and functional domain of a clock pin, from its clock mux."""

    def __init__(self):
        self.known = {}

    def __call__(self, iterm):
        visited = []
        net = iterm.getNet()
        while True:
            if net is None:
                raise TraceError(f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} has no net")
            if net.getId() in self.known:
                result = self.known[net.getId()]
                break
            visited.append(net.getId())
            driver = net.getFirstOutput()
            if driver is None:
                raise TraceError(f"clock net {plain(net.getName())} has no driver")
            inst = driver.getInst()
            name = plain(inst.getName())
            master = inst.getMaster().getName()
            if match := GROUP_MUX.search(name):
                result = (int(match[2]), match[1])
                break
            if SPI_MUX.search(name):
                result = (3, "spi")
                break
            if BUFFER.match(master) or INVERTER.match(master):
                net = inst.findITerm("A").getNet()
            elif CLOCK_GATE.match(master):
                net = inst.findITerm("CLK").getNet()
            else:
                raise TraceError(f"clock net {plain(net.getName())} is driven by {name} ({master}), not a clock mux")
        for net_id in visited:
            self.known[net_id] = result
        return result


def enable_nets(block):
    """{net id: inverted} of the scan_en tree, through buffers and inverters."""
    pad = block.findInst("u_pad_scan_en")
    if pad is None:
        raise TraceError("no pad u_pad_scan_en")
    tree = {}
    pending = [(pad.findITerm("p2c").getNet(), False)]
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getId() in tree:
            continue
        tree[net.getId()] = inverted
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() != "A":
                continue
            master = iterm.getInst().getMaster().getName()
            if BUFFER.match(master) or INVERTER.match(master):
                follow = output_term(iterm.getInst())
                if follow is not None:
                    pending.append((follow.getNet(), inverted ^ bool(INVERTER.match(master))))
    return tree


def trace(block):
    """Chains as {chain: [(name, master, group, domain, inverted)]}, and the faults found."""
    faults = []
    clock_of = ClockTracer()
    enable = enable_nets(block)
    placed = {}

    chains = {}
    for chain in range(CHAINS):
        group = (chain >> 1) & 3
        pad = block.findInst(f"u_pad_link_d_{scan_in_bit(chain)}")
        end_pad = block.findInst(f"u_pad_out_d_{chain}")
        if pad is None or end_pad is None:
            faults.append(f"chain {chain}: pad u_pad_link_d_{scan_in_bit(chain)} or u_pad_out_d_{chain} missing")
            continue
        end_pin = end_pad.findITerm("c2p")

        flops = []
        net = pad.findITerm("p2c").getNet()
        inverted = False
        while True:
            loads = scan_loads(net, inverted)
            if not loads:
                break
            if len(loads) > 1:
                names = ", ".join(plain(iterm.getInst().getName()) for iterm, _ in loads)
                faults.append(f"chain {chain}: fork after position {len(flops)} into {names}")
                break
            iterm, inverted = loads[0]
            inst = iterm.getInst()
            name = plain(inst.getName())
            if name in placed:
                faults.append(f"chain {chain}: {name} is already in chain {placed[name]}")
                break
            placed[name] = chain
            flop_group, domain = clock_of(inst.findITerm("CLK"))
            if flop_group != group:
                faults.append(f"chain {chain}: {name} is clocked by group {flop_group}, not {group}")
            sce = inst.findITerm("SCE").getNet()
            if sce is None or sce.getId() not in enable:
                faults.append(f"chain {chain}: SCE of {name} is not on the scan_en tree")
            elif enable[sce.getId()]:
                faults.append(f"chain {chain}: SCE of {name} is scan_en inverted")
            flops.append((name, inst.getMaster().getName(), flop_group, domain, inverted))
            net = inst.findITerm("Q").getNet()

        if not flops:
            faults.append(f"chain {chain}: link_d[{scan_in_bit(chain)}] reaches no SCD pin")
        else:
            polarity = reaches(net, end_pin, inverted)
            if polarity is None:
                faults.append(f"chain {chain}: {flops[-1][0]} does not drive out_d[{chain}]")
            elif polarity:
                faults.append(f"chain {chain}: out_d[{chain}] is the inverse of the last flop")
        chains[chain] = flops

    # Every scan flop in one chain
    loose = [plain(inst.getName()) for inst in block.getInsts()
             if SCAN_FLOP.match(inst.getMaster().getName()) and plain(inst.getName()) not in placed]
    if loose:
        faults.append(f"{len(loose)} scan flops are in no chain, first {loose[0]}")
    return chains, faults


# ============================================================================
#  Comparison with the stitching record
# ============================================================================

def compare(chains, recorded):
    faults = []
    if sorted(recorded) != list(range(CHAINS)):
        faults.append(f"the chain file holds chains {sorted(recorded)}")
    for chain in range(CHAINS):
        if chain not in recorded or chain not in chains:
            continue
        entry = recorded[chain]
        traced = [(group, name) for name, _, group, _, _ in chains[chain]]
        if entry["group"] != (chain >> 1) & 3:
            faults.append(f"chain {chain}: the chain file gives group {entry['group']}")
        if entry["scan_in"] != scan_in_bit(chain) or entry["scan_out"] != chain:
            faults.append(f"chain {chain}: the chain file gives link_d[{entry['scan_in']}] to out_d[{entry['scan_out']}]")
        if entry["length"] != len(traced):
            faults.append(f"chain {chain}: {len(traced)} flops traced, {entry['length']} in the chain file")
        for position, (found, listed) in enumerate(zip(traced, entry["flops"]), 1):
            if found != listed:
                faults.append(f"chain {chain} position {position}: traced {found[1]} (group {found[0]}), "
                              f"chain file {listed[1]} (group {listed[0]})")
                break
        else:
            if len(traced) != len(entry["flops"]):
                faults.append(f"chain {chain}: the chain file lists {len(entry['flops'])} flops")
    return faults


# ============================================================================
#  Definitions file
# ============================================================================

FORMAT = """\
# Scan chain definitions of brecon_chip
# Traced from {database} by scripts/scan_chain_defs.py
#
# Plain text, one record a line, fields separated by blanks, '#' starts a
# comment. Records in order of appearance:
#   design NAME
#   pin    PORT VALUE MODE...          static pin value in the listed modes
#   clock  PORT PERIOD_NS              scan clock pad
#   group  G CLOCK EDGE                shift clock of group G, rising on scan_clk edge EDGE of every 4
#   chain  C group G clock CLOCK scan_in PORT scan_out PORT length N inversions K
#   P INSTANCE CELL DOMAIN POLARITY    flop P of chain C, 1 at scan_in, N at scan_out
# DOMAIN is the functional clock of the flop in capture (clk_core, clk_bx or
# spi_sclk through its group's clock mux). POLARITY is + when the flop's SCD
# sees the scan_in value true, - when an inverter stands between.
# scan_out is driven by the Q of flop N through buffers only.
"""


def write(path, database, chains):
    lines = [FORMAT.format(database=database).rstrip("\n"), "",
             "design brecon_chip",
             "pin    test_mode  1  shift capture",
             "pin    scan_en    1  shift",
             "pin    scan_en    0  capture",
             f"clock  scan_clk   {SCAN_PERIOD_NS:.1f}"]
    for group in range(GROUPS):
        lines.append(f"group  {group} shift_clk{group} {group + 1}")
    for chain in range(CHAINS):
        flops = chains[chain]
        group = (chain >> 1) & 3
        inversions = sum(1 for index in range(1, len(flops)) if flops[index][4] != flops[index - 1][4])
        inversions += 1 if flops and flops[0][4] else 0
        lines += ["", f"chain  {chain} group {group} clock shift_clk{group} scan_in link_d[{scan_in_bit(chain)}] "
                      f"scan_out out_d[{chain}] length {len(flops)} inversions {inversions}"]
        for position, (name, master, _, domain, inverted) in enumerate(flops, 1):
            lines.append(f"  {position:>3} {name} {master} {DOMAIN_CLOCK[domain]} {'-' if inverted else '+'}")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--chains", default="doc/scan_chains.txt")
    parser.add_argument("--out", default="build/flow/final/scan_chains.def.txt")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.database):
            raise TraceError(f"no database {arguments.database}")
        db = odb.dbDatabase.create()
        odb.read_db(db, arguments.database)
        block = db.getChip().getBlock()
        chains, faults = trace(block)
        faults += compare(chains, read_chains(arguments.chains))
    except (OSError, ValueError, TraceError) as error:
        print(f"SCAN DEFS FAIL: {error}")
        return 1

    lengths = [len(flops) for flops in chains.values()] or [0]
    print(f"{len(chains)} chains traced, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    if faults:
        for fault in faults[:30]:
            print(f"  {fault}")
        print(f"SCAN DEFS FAIL: {len(faults)} faults, nothing written")
        return 1
    write(arguments.out, arguments.database, chains)
    print(f"SCAN DEFS PASS: the traced chains equal {arguments.chains}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
