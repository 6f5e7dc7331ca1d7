# ============================================================================
#  stage_digests.py    sha256 of what each flow stage hands on
# ============================================================================
"""Digests of the files that each flow stage hands to the next.

    stage_digests.py write FLOW_DIR OUT       one line per file: stage, path, sha256
    stage_digests.py compare A B [--through STAGE]

'write' hashes the netlist, databases, DEF, extraction and GDS of every
stage in flow order; a file that a stage has not written yet is listed as
'missing'. 'compare' reads two such files and prints, stage by stage,
whether they agree; it exits 1 when any stage up to STAGE (default: the
last) differs or is missing in either run, and 2 when a file cannot be
read. Two runs of the committed flow from empty build folders must agree
file for file.
"""

import hashlib
import os
import sys

SPEFS = ["brecon.spef", "brecon.slow.spef", "brecon.typ.spef", "brecon.fast.spef"]

# Stage name and the files it hands on, relative to the flow folder
STAGES = [
    ("synth", ["synth/brecon.v"]),
    ("floorplan", ["floorplan/brecon.odb"]),
    ("scan", ["scan/brecon.odb"]),
    ("pdn", ["pdn/brecon.odb"]),
    ("global", ["global/brecon.odb"]),
    ("place", ["place/brecon.odb"]),
    ("tree", ["cts/tree.odb"]),
    ("align", ["cts/aligned.odb"]),
    ("cts", ["cts/brecon.odb"]),
    ("groute", ["route/global.odb"]),
    ("route", ["route/brecon.odb", "route/brecon.def"] + ["route/" + f for f in SPEFS]),
    ("eco", ["eco/brecon.odb", "eco/brecon.def"] + ["eco/" + f for f in SPEFS]),
    ("constants", ["constants/brecon.odb", "constants/brecon.def"] + ["constants/" + f for f in SPEFS]),
    ("fanout", ["fanout/brecon.odb", "fanout/brecon.def"] + ["fanout/" + f for f in SPEFS]),
    ("final", ["final/brecon.odb", "final/brecon.def"]),
    ("gds", ["final/brecon.gds"]),
]
STAGE_NAMES = [name for name, _ in STAGES]


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write(flow_dir, out):
    if not os.path.isdir(flow_dir):
        sys.exit(f"stage_digests: {flow_dir} is not a folder")
    lines = [f"# stage digests of {flow_dir}, written by scripts/stage_digests.py"]
    for stage, files in STAGES:
        for name in files:
            path = os.path.join(flow_dir, name)
            digest = sha256(path) if os.path.isfile(path) else "missing"
            lines.append(f"{stage:<10} {name:<26} {digest}")
    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


def read(path):
    entries = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 3 or fields[0] not in STAGE_NAMES:
                    print(f"stage_digests: {path}:{number}: cannot read '{line.rstrip()}'")
                    sys.exit(2)
                entries[(fields[0], fields[1])] = fields[2]
    except OSError as error:
        print(f"stage_digests: {error}")
        sys.exit(2)
    if not entries:
        print(f"stage_digests: {path} holds no digests")
        sys.exit(2)
    return entries


def compare(path_a, path_b, through):
    a, b = read(path_a), read(path_b)
    last = STAGE_NAMES.index(through)
    failed = []
    for stage, files in STAGES[: last + 1]:
        states = []
        for name in files:
            da, db = a.get((stage, name), "missing"), b.get((stage, name), "missing")
            if da == "missing" or db == "missing":
                states.append(f"{name} missing")
            elif da != db:
                states.append(f"{name} differs ({da[:8]} against {db[:8]})")
        if states:
            failed.append(stage)
            print(f"{stage:<10} DIFFERENT: " + "; ".join(states))
        else:
            print(f"{stage:<10} same ({len(files)} files)")
    if failed:
        print(f"stage digests: FAIL, first difference at {failed[0]}, {len(failed)} of {last + 1} stages differ")
        return 1
    print(f"stage digests: PASS, {last + 1} stages through {through} the same")
    return 0


def main(argv):
    if len(argv) == 3 and argv[0] == "write":
        write(argv[1], argv[2])
        return 0
    if len(argv) in (3, 5) and argv[0] == "compare":
        through = STAGE_NAMES[-1]
        if len(argv) == 5:
            if argv[3] != "--through" or argv[4] not in STAGE_NAMES:
                sys.exit(__doc__)
            through = argv[4]
        return compare(argv[1], argv[2], through)
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
