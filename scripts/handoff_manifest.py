# ============================================================================
#  handoff_manifest.py    File list, sizes and hashes of the hand-off
# ============================================================================
"""Run as: python3 scripts/handoff_manifest.py DIR SOURCE FILE... [--optional FILE...]

Writes DIR/manifest.txt with the size and sha256 of every FILE in DIR. A
file named after --optional that is absent is listed as missing. Any other
absent file, or a file in DIR that is not named, is an error.
"""

import hashlib
import os
import subprocess
import sys

MANIFEST = "manifest.txt"


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                               check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


def main():
    arguments = sys.argv[1:]
    optional = []
    if "--optional" in arguments:
        split = arguments.index("--optional")
        arguments, optional = arguments[:split], arguments[split + 1:]
    if len(arguments) < 3:
        sys.exit(__doc__)
    folder, source, names = arguments[0], arguments[1], arguments[2:] + optional

    unnamed = sorted(set(entry.name for entry in os.scandir(folder) if entry.is_file())
                     - set(names) - {MANIFEST})
    if unnamed:
        sys.exit(f"handoff_manifest: {folder} holds files that are not views: {' '.join(unnamed)}")

    rows = []
    for name in names:
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            rows.append(f"{name:<28} {os.path.getsize(path):>12}  {sha256(path)}")
        elif name in optional:
            rows.append(f"{name:<28} {'missing':>12}")
        else:
            sys.exit(f"handoff_manifest: {path} is missing")

    with open(os.path.join(folder, MANIFEST), "w") as handle:
        handle.write("# Hand-off views of brecon_chip\n")
        handle.write(f"# source  {source}  sha256 {sha256(source)}\n")
        handle.write(f"# commit  {commit()}\n")
        handle.write("#\n")
        handle.write(f"# {'file':<26} {'bytes':>12}  sha256\n")
        for row in rows:
            handle.write(row + "\n")
    print(f"handoff_manifest: {len(rows)} files in {os.path.join(folder, MANIFEST)}")


main()
