#!/usr/bin/env python3
"""Content stamps of the sources"""

import argparse
import hashlib
import os
import subprocess
import sys
import time

SOURCE_FOLDERS = ("constraints", "eco", "flow", "model", "rtl", "scripts", "signoff", "sim", "tb", "tests", "tools")
SOURCE_FILES = ("Makefile", "design.json")


def source_files():
    """Files of the checkout, or of the source folders where git is missing"""
    try:
        listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True, text=True,
                                 check=True).stdout
        return [path for path in listing.splitlines() if os.path.isfile(path) and not os.path.islink(path)]
    except (OSError, subprocess.CalledProcessError):
        paths = [path for path in SOURCE_FILES if os.path.isfile(path)]
        for folder in SOURCE_FOLDERS:
            for root, folders, names in os.walk(folder):
                folders[:] = [name for name in folders if name != "__pycache__"]
                paths += [os.path.join(root, name) for name in names if not name.endswith(".pyc")]
        return paths


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_record(path):
    record = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 3:
                    record[fields[0]] = (fields[1], int(fields[2]))
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="file of each source's hash and date")
    args = parser.parse_args()

    record = read_record(args.record)
    changed = restored = 0
    for path in source_files():
        status = os.stat(path)
        content = digest(path)
        known = record.get(path)

        # Put back the date of an unchanged file
        # A date is only ever moved back, to the one that the file had when this content was first seen.
        if known and known[0] == content:
            if status.st_mtime_ns > known[1]:
                os.utime(path, ns=(status.st_atime_ns, known[1]))
                restored += 1
            continue

        # Date a changed file now where it came back with a date no later than the recorded one
        date = status.st_mtime_ns
        if known and date <= known[1]:
            date = time.time_ns()
            os.utime(path, ns=(status.st_atime_ns, date))
        record[path] = (content, date)
        changed += 1

    # Write the record whole, so that a make running beside this one never reads half of it
    os.makedirs(os.path.dirname(args.record) or ".", exist_ok=True)
    partial = f"{args.record}.{os.getpid()}"
    with open(partial, "w") as handle:
        for path in sorted(record):
            handle.write(f"{path}\t{record[path][0]}\t{record[path][1]}\n")
    os.replace(partial, args.record)
    if changed or restored:
        print(f"content_stamps: {changed} sources new or changed, {restored} dates put back", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
