# ============================================================================
#  groute_gate.py    Global-route setup floor before detailed routing
# ============================================================================
"""Run as: groute_gate.py GROUTE_LOG FLOOR_NS

Reads the one 'gate:' line that flow/groute.tcl writes after the repair and
the full reroute, and fails when func setup at slow lies below the floor.
GROUTE_GATE=report in the environment lets a measurement run go on past
it, and the run's record must then say so. A log without exactly one such
line fails.
"""

import os
import re
import sys

GATE = re.compile(r"^gate: global route setup (-?\d+\.\d+) ns$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    log_path, floor = sys.argv[1], float(sys.argv[2])
    with open(log_path) as handle:
        figures = [float(match.group(1)) for match in map(GATE.match, handle.read().splitlines()) if match]
    if len(figures) != 1:
        sys.exit(f"gate: {len(figures)} gate lines in {log_path}, expected 1")

    setup = figures[0]
    print(f"gate: global route setup {setup:.3f} ns, floor {floor:.3f} ns")
    if setup >= floor:
        return
    if os.environ.get("GROUTE_GATE") == "report":
        print("gate: setup not met, detailed routing goes on for measurement")
        return
    sys.exit(f"gate: setup {setup:.3f} ns below the floor, detailed routing not started")


if __name__ == "__main__":
    main()
