#!/usr/bin/env python3
"""Patched copy of the sources"""

import argparse
import filecmp
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile

COPIED_FOLDERS = ("rtl", "tb")


def sync(source, target):
    """Make target equal to source, leaving files of equal content as they were"""
    changed = 0
    for root, folders, names in os.walk(source):
        relative = os.path.relpath(root, source)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in names:
            new = os.path.join(root, name)
            old = os.path.join(target, relative, name)
            if not os.path.isfile(old) or not filecmp.cmp(new, old, shallow=False):
                shutil.copyfile(new, old)
                changed += 1
    for root, folders, names in os.walk(target):
        relative = os.path.relpath(root, target)
        for name in names:
            if not os.path.exists(os.path.join(source, relative, name)):
                os.remove(os.path.join(root, name))
                changed += 1
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    args = parser.parse_args()

    # Copy the release sources
    work = tempfile.mkdtemp(prefix="eco_source_")
    for folder in COPIED_FOLDERS:
        shutil.copytree(folder, os.path.join(work, folder))
    shutil.copyfile("design.json", os.path.join(work, "design.json"))
    print(f"eco_source: copied {', '.join(COPIED_FOLDERS)}")

    # Apply each patch, which must apply exactly
    for patch in args.patch:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", work],
                                    stdin=handle, capture_output=True, text=True)
        print(result.stdout.rstrip())
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(f"eco_source: {patch} does not apply exactly to the release sources", file=sys.stderr)
            print(result.stderr, file=sys.stderr)
            shutil.rmtree(work)
            return 1
        print(f"eco_source: applied {patch}")

    # Point the design description at the copy
    # Bench data, the model and the specification stay where they are.
    with open(os.path.join(work, "design.json")) as handle:
        design = json.load(handle)
    moved = lambda path: os.path.join(args.out, path) if path.split("/")[0] in COPIED_FOLDERS else path
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    with open(os.path.join(work, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # Stamp the RTL by content
    # Synthesis follows the stamp, which changes only when the patched RTL does.
    hasher = hashlib.sha256()
    for root, folders, names in sorted(os.walk(os.path.join(work, "rtl"))):
        for name in sorted(names):
            with open(os.path.join(root, name), "rb") as handle:
                hasher.update(name.encode() + b"\0" + handle.read())
    with open(os.path.join(work, "rtl.sha256"), "w") as handle:
        handle.write(hasher.hexdigest() + "\n")

    # Bring the copy up to date
    os.makedirs(args.out, exist_ok=True)
    changed = sync(work, args.out)
    shutil.rmtree(work)
    print(f"eco_source: {args.out} has {changed} files new or changed, RTL stamp {hasher.hexdigest()[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
