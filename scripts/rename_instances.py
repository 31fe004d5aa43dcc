#!/usr/bin/env python3
"""Copy of a netlist with instances renamed"""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--names", required=True, help="table with the columns register and instance")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Give each listed instance its register's name
    # The equivalence check pairs registers by name, and a spare flop that stands for a new register of the RTL
    # otherwise has none to pair with.
    with open(args.names) as handle:
        names = list(csv.DictReader(handle, delimiter="\t"))
    if not names:
        print(f"rename_instances: {args.names} lists no instance", file=sys.stderr)
        return 1
    text = open(args.netlist).read()
    for row in names:
        pattern = re.compile(r"(?<=\s)" + re.escape(row["instance"]) + r"(?=\s*\()")
        text, count = pattern.subn(lambda match: "\\" + row["register"] + " ", text)
        if count != 1:
            print(f"rename_instances: {row['instance']} found {count} times, not once", file=sys.stderr)
            return 1
        print(f"rename_instances: {row['instance']} is now {row['register']}")
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
