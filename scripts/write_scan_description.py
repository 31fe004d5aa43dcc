#!/usr/bin/env python3
"""Scan chains of an ldpc_decoder netlist"""

import argparse
import collections
import csv
import json
import re
import sys

from scan_shift import plain_name, read_netlist

FLOP = re.compile(r"^SDF([HL])x")
TIE_LOW = re.compile(r"^TIELO")
LATCH = re.compile(r"^D([HL])Lx")
INVERTING = re.compile(r"^(INV|CKINV)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CASE = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]")


def say(text):
    print(f"write_scan_description: {text}", flush=True)


def read_directions(paths):
    """Direction of each pin of each LEF macro"""
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        missing = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                net = plain_name(net)
                direction = directions[cell].get(pin)
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        if missing:
            raise SystemExit(f"write_scan_description: no LEF macro for {', '.join(sorted(missing))}")

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return plain_name(self.instances[name][1].get(pin, ""))

    def repeater_output(self, name):
        """Output net of a buffer or inverter, with its inversion, or None for any other cell"""
        cell = self.cell(name)
        pins = self.instances[name][1]
        if not REPEATER.match(cell) or set(pins) != {"A", "Y"}:
            return None
        return plain_name(pins["Y"]), bool(INVERTING.match(cell))

    def clock_root(self, net):
        """Port behind a clock net through repeaters and clock gates, and whether it arrives inverted"""
        inverted = False
        for _ in range(64):
            if net in self.ports or re.sub(r"\[\d+\]$", "", net) in self.ports:
                return net, inverted
            if net not in self.drivers:
                break
            name, _ = self.drivers[net]
            cell = self.cell(name)
            if CLOCK_GATE.match(cell):
                net = self.net(name, "CLK")
            elif self.repeater_output(name):
                inverted ^= bool(INVERTING.match(cell))
                net = self.net(name, "A")
            else:
                break
        raise SystemExit(f"write_scan_description: no clock port behind net {net}")

    def source_root(self, net):
        """Port behind a net through repeaters, and the inversion on the way"""
        inverted = False
        for _ in range(64):
            if net in self.ports:
                return net, inverted
            if net not in self.drivers:
                break
            name, _ = self.drivers[net]
            if not self.repeater_output(name):
                return None, inverted
            inverted ^= bool(INVERTING.match(self.cell(name)))
            net = self.net(name, "A")
        return None, inverted


def next_scan_sinks(netlist, net):
    """Scan inputs and scan outputs reached from a net through repeaters, each with its inversion"""
    found = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        following = []
        for current, inverted in frontier:
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for name, pin in netlist.loads.get(current, []):
                cell = netlist.cell(name)
                if pin == "SI" and FLOP.match(cell) or pin == "D" and LATCH.match(cell):
                    found.append(("cell", name, inverted))
                    continue
                repeated = netlist.repeater_output(name) if pin == "A" else None
                if repeated:
                    following.append((repeated[0], inverted ^ repeated[1]))
        frontier = following
    return found


def domain_of(netlist, name):
    """Clock port and active edge of a scan flop or lockup latch"""
    cell = netlist.cell(name)
    port, inverted = netlist.clock_root(netlist.net(name, "CLK"))
    # A flop takes its data on the edge of its letter (H rising, L falling), and a latch opens on it, so a
    # DLL lockup latch is open while its clock is low.
    rising = (FLOP.match(cell) or LATCH.match(cell)).group(1) == "H"
    return port, "rise" if rising != inverted else "fall"


def trace_chain(netlist, chain):
    """Elements from scan_in[chain] to its scan output, with the inversion of each step"""
    elements = []
    net = f"scan_in[{chain}]"
    inversion = False
    for _ in range(100000):
        sinks = next_scan_sinks(netlist, net)
        if len(sinks) != 1:
            where = elements[-1]["instance"] if elements else f"scan_in[{chain}]"
            names = ", ".join(sink[1] for sink in sinks) or "nothing"
            raise SystemExit(f"write_scan_description: chain {chain} goes from {where} to {names}")
        kind, name, inverted = sinks[0]
        inversion ^= inverted
        if kind == "port":
            return elements, name, inversion
        cell = netlist.cell(name)
        clock, edge = domain_of(netlist, name)
        output = "QN" if "QN" in netlist.instances[name][1] else "Q"
        elements.append({"instance": name, "cell": cell, "clock": clock, "edge": edge,
                         "kind": "lockup" if LATCH.match(cell) else "flop"})
        inversion ^= output == "QN"
        net = netlist.net(name, output)
    raise SystemExit(f"write_scan_description: chain {chain} does not end")


def read_record(path):
    """Instance names of each chain in the stitching record, in shift order"""
    chains = collections.defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains[int(row["chain"])].append((int(row["position"]), row["instance"].replace("\\", "")))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def read_shift_holds(path):
    holds = {}
    with open(path) as handle:
        for line in handle:
            match = CASE.match(line)
            if match:
                holds[match.group(2)] = int(match.group(1))
    return holds


def summarize(elements):
    """Clock domains in chain order, with their flop counts, and the lockup latches between them"""
    segments = []
    lockups = []
    for position, element in enumerate(elements):
        if element["kind"] == "lockup":
            lockups.append({"instance": element["instance"], "cell": element["cell"], "position": position,
                            "clock": element["clock"], "edge": element["edge"]})
            continue
        domain = (element["clock"], element["edge"])
        if not segments or (segments[-1]["clock"], segments[-1]["edge"]) != domain:
            segments.append({"clock": domain[0], "edge": domain[1], "flops": 0})
        segments[-1]["flops"] += 1
    for lockup in lockups:
        before = [e for e in elements[:lockup["position"]] if e["kind"] == "flop"][-1:]
        after = [e for e in elements[lockup["position"] + 1:] if e["kind"] == "flop"][:1]
        lockup["from"] = f"{before[0]['clock']} {before[0]['edge']}" if before else None
        lockup["to"] = f"{after[0]['clock']} {after[0]['edge']}" if after else None
    return segments, lockups


def write_table(path, description):
    lines = [f"{description['design']} scan chains, traced through {description['netlist']}",
             f"Written by {description['written_by']}", "", "Scan controls", ""]
    lines.append(f"{'port':<16}{'shift':>7}{'capture':>9}")
    for port in description["controls"]["shift"]:
        lines.append(f"{port:<16}{description['controls']['shift'][port]:>7}"
                     f"{description['controls']['capture'][port]:>9}")
    lines += ["", "Chains", ""]
    rows = [("chain", "scan_in", "scan_out", "length", "output", "clock domains in chain order", "lockup latches")]
    for chain in description["chains"]:
        domains = ", ".join(f"{s['clock']} {s['edge']} ({s['flops']})" for s in chain["segments"])
        latches = ", ".join(f"{l['instance']} ({l['cell']} on {l['clock']}, {l['from']} to {l['to']})"
                            for l in chain["lockups"])
        rows.append((str(chain["chain"]), chain["scan_in"], chain["scan_out"], str(chain["length"]),
                     "inverted" if chain["inverts"] else "true", domains, latches or "none"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += ["", f"Spare flops, off the chains with every input tied low: {len(description['spare_flops'])}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist for chip test")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    parser.add_argument("--shift-sdc", required=True, help="SDC of the shift mode, for the held ports")
    parser.add_argument("--record", help="stitching record to compare with")
    parser.add_argument("--fix", help="fix record of a metal-only ECO: its spare flops count as functional flops")
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # Read the netlist
    netlist = Netlist(args.netlist, read_directions(args.lef))
    chain_count = netlist.ports.get("scan_in", ("input", 0))[1]
    say(f"{len(netlist.instances)} instances and {chain_count} scan inputs in {args.netlist}")
    if not chain_count or netlist.ports.get("scan_out", ("output", 0))[1] != chain_count:
        raise SystemExit("write_scan_description: the scan inputs and outputs do not pair up")

    # Trace every chain
    chains = []
    for chain in range(chain_count):
        elements, end, inverts = trace_chain(netlist, chain)
        if end != f"scan_out[{chain}]":
            raise SystemExit(f"write_scan_description: chain {chain} ends at {end}")
        segments, lockups = summarize(elements)
        flops = sum(1 for element in elements if element["kind"] == "flop")
        chains.append({"chain": chain, "scan_in": f"scan_in[{chain}]", "scan_out": end, "length": flops,
                       "inverts": inverts, "segments": segments, "lockups": lockups, "elements": elements})
        say(f"chain {chain:2d}: {flops} flops, {len(lockups)} lockup latches, "
            f"{'inverted' if inverts else 'true'} at {end}")

    # Check that every scan flop is on exactly one chain
    used = set()
    if args.fix:
        with open(args.fix) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        used = {row["instance"] for row in rows if row["master"].startswith("SDFH")}
        if not used:
            raise SystemExit(f"write_scan_description: the fix record {args.fix} lists no spare flop")
        say(f"{len(used)} spare flops of the fix record count as functional flops")
    on_chains = collections.Counter(e["instance"] for chain in chains for e in chain["elements"] if e["kind"] == "flop")
    all_flops = {name for name, (cell, _) in netlist.instances.items()
                 if FLOP.match(cell) and (not name.startswith("spare_") or name in used)}
    twice = [name for name, count in on_chains.items() if count > 1]
    left = sorted(all_flops - set(on_chains))
    if twice or left:
        raise SystemExit(f"write_scan_description: {len(left)} scan flops on no chain ({', '.join(left[:3])}), "
                         f"{len(twice)} on two")
    say(f"all {len(all_flops)} functional scan flops are on the chains")

    # Check that the spare flops stay off the chains with every input tied low
    spares = sorted(name for name, (cell, _) in netlist.instances.items()
                    if FLOP.match(cell) and name.startswith("spare_") and name not in used)
    loose = []
    for name in spares:
        drivers = {netlist.drivers.get(netlist.net(name, pin), (None, None))[0] for pin in ("D", "SI", "SE", "CLK")}
        driver = drivers.pop() if len(drivers) == 1 else None
        if name in on_chains or driver is None or not TIE_LOW.match(netlist.cell(driver)):
            loose.append(name)
    if loose:
        raise SystemExit(f"write_scan_description: {len(loose)} spare flops not tied low off the chains, first {loose[0]}")
    say(f"{len(spares)} spare flops off the chains, each with its inputs tied low")

    # Derive the controls
    # Shift takes the held ports of the shift mode's constraints. Capture keeps every hold but scan_en, so that
    # the clock gates stay open and the reset synchronizers stay bypassed while the flops take their data.
    shift = read_shift_holds(args.shift_sdc)
    for port in ("scan_en", "test_mode"):
        if port not in shift:
            raise SystemExit(f"write_scan_description: {args.shift_sdc} holds no value on {port}")
    capture = dict(shift, scan_en=1 - shift["scan_en"])

    # Check that scan_en selects the scan input in shift
    # SE high selects SI, so every scan enable must follow the port, through repeaters, with even inversion.
    wrong = []
    for name in sorted(all_flops):
        root, inverted = netlist.source_root(netlist.net(name, "SE"))
        if root != "scan_en" or inverted == bool(shift["scan_en"]):
            wrong.append(name)
    if wrong:
        raise SystemExit(f"write_scan_description: {len(wrong)} scan enables do not take scan_en = "
                         f"{shift['scan_en']} as shift, first {wrong[0]}")
    say(f"every scan enable follows scan_en, {shift['scan_en']} in shift")

    # Compare with the stitching record
    if args.record:
        record = read_record(args.record)
        differ = [chain["chain"] for chain in chains
                  if [e["instance"] for e in chain["elements"]] != record.get(chain["chain"])]
        if differ or len(record) != len(chains):
            raise SystemExit(f"write_scan_description: chains {differ} differ from {args.record}")
        say(f"all {len(chains)} chains follow {args.record}")

    # Write the description and its table
    description = {"design": "ldpc_decoder", "netlist": args.netlist,
                   "written_by": "scripts/write_scan_description.py",
                   "controls": {"shift": shift, "capture": capture}, "chains": chains, "spare_flops": spares}
    with open(args.json, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    write_table(args.table, description)
    say(f"wrote {args.json} and {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
