# ============================================================================
#  flow_report.py    Timing summary, CI conditions and run-table rows
# ============================================================================
"""Usage:
    flow_report.py timing STAGE_DIR        summary of every mode, fails on a constraint finding
    flow_report.py row RUN STAGE           one row of runs/runs.csv from the stage's own reports

A row gives func setup at the slow corner (worst and total negative slack),
the worst hold of the stage's sessions, global-route overflow, the router's
last violation count and the standard-cell area where the stage reports
them. Stages from placement to global route read their repair logs; the
route and fanout stages their per-mode, per-corner sessions
(stage_timing.tcl), the ECO its report sessions. A report that the stage
must have written and that is missing or unreadable stops the row.
"""

import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402

MODES = ("func", "shift", "capture")
FLOW = "build/flow"

# Warnings of the timer that mean a constraint named nothing
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|no valid objects|matched no)")

# Keys of the constraint findings, by check_setup kind
KEYS = {
    "unconstrained": "constraint_unconstrained",
    "unclocked": "constraint_unclocked",
    "multiclock": "constraint_multiclock",
    "loop": "constraint_loop",
    "generated": "constraint_generated",
    "unmatched": "constraint_unmatched",
}


def read(path):
    with open(path) as handle:
        return handle.read()


def summary(folder, mode):
    values = {}
    for line in read(f"{folder}/timing_{mode}.summary").splitlines():
        key, value = line.split()
        values[key] = float(value)
    return values


def group_worst(folder, mode):
    """Worst endpoint of each path group, from the endpoint report."""
    worst = {}
    group = None
    for line in read(f"{folder}/timing_{mode}.ends").splitlines():
        match = re.match(r"max_delay/setup group (.+)$", line)
        if match:
            group = match.group(1)
            continue
        match = re.match(r"(\S+) .*\s(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
        if match and group and group not in worst:
            worst[group] = (float(match.group(2)), match.group(1))
    return worst


def unit_of(pin):
    """Unit instance of a pin: u_core.<unit>, with generate indices kept."""
    parts = pin.split("/")[0].split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return parts[0]
    return ".".join(parts[1:3]) if parts[1].startswith("gen_") else parts[1]


def violations_by_unit(folder, mode):
    units = collections.defaultdict(lambda: [0, 0.0])
    for line in read(f"{folder}/timing_{mode}.ends").splitlines():
        match = re.match(r"(\S+) .*\s(-?\d+\.\d+) \(VIOLATED\)$", line)
        if match:
            entry = units[unit_of(match.group(1))]
            entry[0] += 1
            entry[1] = min(entry[1], float(match.group(2)))
    return sorted(units.items(), key=lambda item: item[1][1])


def timing(folder):
    findings = collections.defaultdict(list)
    accepted = collections.Counter()
    lines = [f"{'mode':<8} {'wns_ns':>9} {'tns_ns':>12}  worst group"]
    details = []
    for mode in MODES:
        values = summary(folder, mode)
        worst = group_worst(folder, mode)
        name, (slack, pin) = min(worst.items(), key=lambda item: item[1][0])
        lines.append(f"{mode:<8} {values['wns_ns']:>9.3f} {values['tns_ns']:>12.1f}  {name} ({pin})")

        details.append(f"\n{mode}: worst slack by path group")
        for group, (slack, pin) in sorted(worst.items(), key=lambda item: item[1][0]):
            details.append(f"  {group:<14} {slack:>9.3f}  {pin}")
        details.append(f"{mode}: violating endpoints by unit")
        for unit, (count, slack) in violations_by_unit(folder, mode)[:12]:
            details.append(f"  {unit:<34} {count:>6} {slack:>9.3f}")

        for line in read(f"{folder}/timing_{mode}.checks").splitlines():
            kind = line.split()[0]
            findings[KEYS.get(kind, kind)].append(f"{mode}: {line}")
        for line in read(f"{folder}/timing_{mode}.notes").splitlines():
            accepted[(mode, line.split()[0])] += 1
        for line in read(f"{folder}/report_{mode}.log").splitlines():
            if UNMATCHED.search(line):
                findings["constraint_unmatched"].append(f"{mode}: {line}")

    details.append("\nAccepted by the constraint check")
    for (mode, reason), count in sorted(accepted.items()):
        details.append(f"  {mode:<8} {reason:<14} {count:>5}")
    fallback = f"{FLOW}/global/fallback.txt"
    if os.path.exists(fallback):
        lines.insert(0, read(fallback).strip())
    text = "\n".join(lines + details) + "\n"
    with open(f"{folder}/timing.rpt", "w") as out:
        out.write(text)
    print(text)
    sys.exit(pending.settle("CONSTRAINTS", tuple(KEYS.values()), dict(findings)))


def last_number(path, pattern):
    if not os.path.exists(path):
        return ""
    found = re.findall(pattern, read(path))
    return found[-1] if found else ""


STAGES = ["synth", "floorplan", "scan", "pdn", "global", "place",
          "cts", "groute", "route", "eco", "constants", "fanout", "final"]
STEPS = [(mode, corner) for mode in MODES for corner in ("slow", "fast")]
SLACK = r"setup\s+(-?[0-9.]+)\s+tns\s+(-?[0-9.]+)\s+hold\s+(-?[0-9.]+)"


def fail(message):
    sys.exit(f"flow_report: {message}")


def slack_line(path, pattern):
    """Setup, total negative and hold slack of the last line matching pattern."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    found = re.findall(pattern + r".*?" + SLACK, read(path), re.M)
    if not found:
        fail(f"{path} has no line matching '{pattern}'")
    return tuple(float(value) for value in found[-1])


def stage_slacks(stage):
    """(setup, tns, hold) of each mode and corner, from the stage's reports."""
    if stage == "cts":
        return {(m, c): slack_line(f"{FLOW}/cts/hold_{m}_{c}.log", rf"^slack {m} {c} after hold")
                for m, c in STEPS}
    if stage == "groute":
        # One session at the slow corner, func only
        return {("func", "slow"): slack_line(f"{FLOW}/route/groute.log", r"^slack global route after weak drivers")}
    if stage == "eco":
        return {(m, c): slack_line(f"{FLOW}/eco/report_{m}_{c}.log", rf"^slack {m} {c} after eco")
                for m, c in STEPS}
    if stage in ("route", "fanout"):
        return {(m, c): slack_line(f"{FLOW}/{stage}/report_{m}_{c}.log", rf"^stage {stage}\s+{m}\s+{c}")
                for m, c in STEPS}
    return {}


def overflow():
    path = f"{FLOW}/route/groute.log"
    if not os.path.exists(path):
        fail(f"{path} is missing")
    found = re.findall(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s*\d+ /\s*(\d+)", read(path), re.M)
    if not found:
        fail(f"{path} has no overflow table")
    return found[-1]


def router_violations(stage):
    if stage == "route":
        paths = [f"{FLOW}/route/route.log"]
    elif stage in ("constants", "fanout", "final") and os.path.exists(f"{FLOW}/constants/route.log"):
        paths = [f"{FLOW}/constants/route.log"]
    else:
        paths = sorted(glob.glob(f"{FLOW}/eco/round*_route.log"))
    if not paths:
        fail(f"no router log for the {stage} stage")
    found = re.findall(r"DRT-0199\]\s+Number of violations = (\d+)", read(paths[-1]))
    if not found:
        fail(f"{paths[-1]} has no violation count")
    return found[-1]


def row(run, stage):
    if stage not in STAGES:
        fail(f"unknown stage {stage}; stages: {' '.join(STAGES)}")
    wns = tns = hold = flow_overflow = drc = area = ""
    if stage == "place":
        # The placement stage times nothing of its own: the sessions of make
        # stage-timing, else make place-report's summary
        if os.path.exists(f"{FLOW}/stage_timing.txt"):
            slacks = {(m, c): slack_line(f"{FLOW}/stage_timing.txt", rf"^stage place\s+{m}\s+{c}")
                      for m, c in STEPS}
            hold = f"{min(value[2] for value in slacks.values()):.3f}"
            wns, tns = f"{slacks[('func', 'slow')][0]:.3f}", f"{slacks[('func', 'slow')][1]:.1f}"
        elif os.path.exists(f"{FLOW}/place/timing_func.summary"):
            values = summary(f"{FLOW}/place", "func")
            wns, tns = f"{values['wns_ns']:.3f}", f"{values['tns_ns']:.1f}"
        else:
            fail("placement has no timing: run make stage-timing or make place-report")
    slacks = stage_slacks("fanout" if stage == "final" else stage)
    if slacks:
        setup, total, _ = slacks[("func", "slow")]
        wns, tns = f"{setup:.3f}", f"{total:.1f}"
        hold = f"{min(value[2] for value in slacks.values()):.3f}"
    if STAGES.index(stage) >= STAGES.index("groute"):
        flow_overflow = overflow()
    if STAGES.index(stage) >= STAGES.index("route"):
        drc = router_violations(stage)
    if stage == "place":
        area = last_number(f"{FLOW}/place/check.rpt", r"placed_cell_area_um2\s+([0-9.]+)")
    elif stage == "final":
        area = last_number(f"{FLOW}/final/hold_area.rpt", r"of (\d+) um2 standard cells")
    print(f"{run},{stage},{wns},{tns},{hold},{flow_overflow},{drc},{area}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "timing":
        timing(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "row":
        row(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


main()
