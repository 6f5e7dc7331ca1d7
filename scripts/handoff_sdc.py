# ============================================================================
#  handoff_sdc.py    Stand-alone SDC copies for the hand-off
# ============================================================================
"""Run as: python3 scripts/handoff_sdc.py SDC OUT [--model]

Writes the mode's SDC with every file that it sources put in place of the
source line, so that the copy reads without flow/sdc beside it.

With --model the copy is the one that the timing model is written from. It
has no set_driving_cell, so that input arcs start at the pad pins. It has no
clock generated on an output port (out_clk) and no output delay against such
a clock, because the model would otherwise time that port from itself and
drop its arc from the core clock.
"""

import os
import re
import sys

SOURCE = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
PORT_CLOCK = re.compile(r"^create_generated_clock\s.*-name\s+(\S+)\s.*\[get_ports\s")


def flatten(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            match = SOURCE.match(line)
            if match:
                lines += flatten(os.path.join(os.path.dirname(path), match.group(1)))
            elif line.lstrip().startswith("source"):
                sys.exit(f"handoff_sdc: {path}: cannot inline '{line.strip()}'")
            else:
                lines.append(line)
    return lines


def model_copy(lines):
    port_clocks = [match.group(1) for match in map(PORT_CLOCK.match, lines) if match]
    kept = []
    for line in lines:
        command = line.lstrip()
        if command.startswith("set_driving_cell") or PORT_CLOCK.match(line):
            continue
        if command.startswith("set_output_delay") and any(
                re.search(rf"-clock\s+{re.escape(clock)}\b", line) for clock in port_clocks):
            continue
        kept.append(line)

    # Nothing may refer to a removed clock any more
    for line in kept:
        if line.lstrip().startswith("#"):
            continue
        for clock in port_clocks:
            if re.search(rf"(-clock\s+|get_clocks\s+){re.escape(clock)}\b", line):
                sys.exit(f"handoff_sdc: '{line.strip()}' still uses {clock}")
    return kept


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    options = [argument for argument in sys.argv[1:] if argument.startswith("--")]
    if len(arguments) != 2 or set(options) - {"--model"}:
        sys.exit(__doc__)
    source, target = arguments

    lines = flatten(source)
    if "--model" in options:
        lines = model_copy(lines)

    with open(target, "w") as handle:
        handle.writelines(lines)


main()
