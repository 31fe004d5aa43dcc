#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"write_manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="list each view with the stage, run and commit it came from")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--stage", required=True, help="layout stage that the views were made from")
    parser.add_argument("--run", required=True, help="run that the stage belongs to")
    parser.add_argument("--source", action="append", default=[], metavar="PATTERN=INPUTS",
                        help="inputs of the views whose names match PATTERN; the first match counts")
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN", help="files left off the list")
    args = parser.parse_args()

    # Find the commit and whether the work tree differs from it
    commit = git("rev-parse", "HEAD").strip()
    dirty = "dirty" if git("status", "--porcelain").strip() else "clean"

    # List every view with its inputs
    sources = [entry.split("=", 1) for entry in args.source]
    rows = []
    unlisted = []
    for folder, _, names in os.walk(args.views):
        for name in sorted(names):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.views)
            if relative == "manifest.tsv" or any(fnmatch.fnmatch(relative, pattern) for pattern in args.skip):
                continue
            inputs = next((text for pattern, text in sources if fnmatch.fnmatch(relative, pattern)), None)
            if inputs is None:
                unlisted.append(relative)
                continue
            rows.append((relative, str(os.path.getsize(path)), digest(path), args.stage, args.run, commit, dirty,
                         inputs))
    if unlisted:
        raise SystemExit(f"write_manifest: no inputs given for {', '.join(unlisted)}")
    if not rows:
        raise SystemExit(f"write_manifest: no views in {args.views}")

    header = ("file", "bytes", "sha256", "stage", "run", "commit", "tree", "made_from")
    with open(os.path.join(args.views, "manifest.tsv"), "w") as handle:
        for row in [header, *sorted(rows)]:
            handle.write("\t".join(row) + "\n")
    print(f"write_manifest: {len(rows)} views of {args.stage}, run {args.run}, commit {commit[:12]} ({dirty})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
