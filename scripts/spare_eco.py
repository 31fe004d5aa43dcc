#!/usr/bin/env python3
"""Metal-only patch of a laid-out netlist onto its spare cells"""

import argparse
import csv
import gzip
import math
import random
import re
import shlex
import sys
from collections import defaultdict

WIDTH = 4096
SUPPORT_LIMIT = 16
EXHAUSTIVE_LIMIT = 26
WALK_PENALTY = 1000.0
LONG_WIRE_UM = 45.0
LONG_WIRE_WEIGHT = 10.0
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")

# Spare roles by gate type, and the signal pins of their masters
ROLES = {"flop": ["flop"], "inv": ["inv_0", "inv_1"], "ao21": ["ao21"], "ao32": ["ao32"], "aoi22": ["aoi22"],
         "oai22": ["oai22"], "oa22": ["oa22"], "nand2": ["nand2"], "nor2": ["nor2"], "or2": ["or2"],
         "xor2": ["xor2"], "xnor2": ["xnor2"], "buf": ["buf"], "icg": ["icg"], "tiehi": ["tiehi"]}
PINS = {"SDFHx1": ["CLK", "D", "SE", "SI", "QN"], "INVx1": ["A", "Y"], "AO21x1": ["A1", "A2", "B", "Y"],
        "AO32x1": ["A1", "A2", "A3", "B1", "B2", "Y"], "AOI22x1": ["A1", "A2", "B1", "B2", "Y"],
        "OAI22x1": ["A1", "A2", "B1", "B2", "Y"], "OA22x2": ["A1", "A2", "B1", "B2", "Y"], "NAND2x1": ["A", "B", "Y"],
        "NOR2x1": ["A", "B", "Y"], "OR2x2": ["A", "B", "Y"], "XOR2x1": ["A", "B", "Y"], "XNOR2x1": ["A", "B", "Y"],
        "BUFx2": ["A", "Y"], "ICGx1": ["CLK", "ENA", "SE", "GCLK"], "TIEHIx1": ["H"]}
OUTPUTS = {"Y", "QN", "GCLK", "H"}

# Other spares that can stand in for a gate, with each of their pins on a pin of the gate or tied low
SAME = None
FORMS = {
    "nor2": [("nor2", SAME), ("aoi22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B", "Y": "Y"}),
             ("oai22", {"A1": "A", "A2": "B", "B1": "A", "B2": "B", "Y": "Y"})],
    "nand2": [("nand2", SAME), ("aoi22", {"A1": "A", "A2": "B", "B1": "tie", "B2": "tie", "Y": "Y"})],
    "inv": [("inv", SAME), ("nor2", {"A": "A", "B": "A", "Y": "Y"}), ("nand2", {"A": "A", "B": "A", "Y": "Y"}),
            ("xnor2", {"A": "A", "B": "tie", "Y": "Y"})],
    "or2": [("or2", SAME), ("oa22", {"A1": "A", "A2": "B", "B1": "A", "B2": "B", "Y": "Y"})],
    "ao21": [("ao21", SAME), ("ao32", {"A1": "A1", "A2": "A2", "A3": "A2", "B1": "B", "B2": "B", "Y": "Y"})],
}


# Read the cell functions
def read_functions(lib_files):
    functions = {}
    directions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    cell, cell_depth = match.group(1), depth
                    functions.setdefault(cell, {})
                    directions.setdefault(cell, {})
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and cell:
                    pin, pin_depth = match.group(1), depth
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]+)\"", text)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return functions, directions


# Turn a Liberty function into a Python expression
# Precedence from low to high: OR (+ |), AND (* & or juxtaposition), XOR (^), then NOT (! or a trailing ').
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and (peek() in ("*", "&") or peek() == "(" or peek() == "!"
                                      or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            left = f"({left}&{parse_xor()})"
        return left

    def parse_xor():
        left = parse_not()
        while peek() == "^":
            take()
            left = f"({left}^{parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            operand = f"(M^{parse_not()})"
        else:
            token = take()
            if token == "(":
                operand = parse_or()
                if take() != ")":
                    raise ValueError(f"spare_eco: unbalanced function '{text}'")
            elif token == "0":
                operand = "0"
            elif token == "1":
                operand = "M"
            else:
                operand = f"v[{token!r}]"
        while peek() == "'":
            take()
            operand = f"(M^{operand})"
        return operand

    expression = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"spare_eco: cannot read the function '{text}'")
    return compile(expression, text, "eval")


# Read a flat gate-level netlist
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
        statements = self._statements(module)
        for statement in statements[1:]:
            head = statement.split(None, 1)
            if not head:
                continue
            if head[0] in ("input", "output", "inout"):
                self._declare(head[0], head[1])
            elif head[0] in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif head[0] == "assign":
                left, right = head[1].split("=", 1)
                self.assigns.append((self._net(left), self._net(right)))
            else:
                self._instance(statement)

    @staticmethod
    def _statements(module):
        statements, current, escaped = [], [], False
        for character in module:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
            elif character == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(character)
        return statements

    def _declare(self, direction, text):
        match = re.match(r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", text.strip(), re.S)
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{index}]"] = direction
            else:
                self.ports[name] = direction

    @staticmethod
    def _net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].split()[0] + ("" if len(text[1:].split()) == 1 else text[1:].split(None, 1)[1].replace(" ", ""))
        match = re.match(r"(\d+)'b([01])$", text)
        if match:
            return f"1'b{match.group(2)}"
        return text.replace(" ", "")

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"spare_eco: cannot read the statement '{statement[:120]}'")
        master, name, body = match.group(1), match.group(2), match.group(3)
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in self._connections(body):
            if not net.strip():
                continue
            if net.strip().startswith("{"):
                bits = self._split(net.strip()[1:-1])
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = self._net(bit)
            else:
                pins[pin] = self._net(net)
        self.cells[name] = (master, pins)

    @staticmethod
    def _split(text):
        parts, current, escaped = [], [], False
        for character in text:
            if escaped:
                current.append(character)
                escaped = not character.isspace()
            elif character == "\\":
                escaped = True
                current.append(character)
            elif character == ",":
                parts.append("".join(current).strip())
                current = []
            else:
                current.append(character)
        parts.append("".join(current).strip())
        return [part for part in parts if part]

    @staticmethod
    def _connections(body):
        position = 0
        while True:
            start = body.find(".", position)
            if start < 0:
                return
            match = re.match(r"\.\\?([\w\[\]]+)\s*\(", body[start:])
            if not match:
                position = start + 1
                continue
            index = start + match.end()
            depth, escaped, content = 1, False, []
            while depth:
                character = body[index]
                if escaped:
                    escaped = not character.isspace()
                elif character == "\\":
                    escaped = True
                elif character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                if depth:
                    content.append(character)
                index += 1
            yield match.group(1), "".join(content)
            position = index


# Evaluate the nets of a netlist
# A net's signature is its value under random values of the leaves (ports, register and macro outputs). Equal
# signatures only suggest equal functions, so a base net is reused only where both nets depend on the same few
# leaves and agree under every assignment of them.
class Signatures:
    def __init__(self, netlist, functions, directions, seed):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.seed = seed
        self.mask = (1 << WIDTH) - 1
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
        self.values = {}
        self.supports = {}
        self.codes = {}

    def pin_direction(self, master, pin):
        base_pin = pin.split("[")[0]
        for name in (pin, base_pin):
            if master in self.directions and name in self.directions[master]:
                return self.directions[master][name]
        return "output" if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or pin.startswith("rd_out") else "input"

    def is_leaf_cell(self, master):
        return bool(SEQUENTIAL.match(master)) or master not in self.functions

    def leaf_key(self, net):
        """The leaf that a net is, or None for a net driven by logic"""
        if net.startswith("1'b"):
            return None
        if net not in self.driver:
            return f"port:{net}"
        name, pin = self.driver[net]
        if name == "assign":
            return None
        master = self.netlist.cells[name][0]
        if self.is_leaf_cell(master) or pin not in self.functions[master]:
            return f"cell:{name}/{pin}"
        return None

    def inputs(self, net):
        name, pin = self.driver[net]
        if name == "assign":
            return [pin]
        master, pins = self.netlist.cells[name]
        return [pins[input_pin] for input_pin in pins if input_pin != pin
                and self.pin_direction(master, input_pin) == "input"]

    def evaluate(self, net, leaf_value, memo, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current == "1'b0":
                memo[current] = 0
            elif current == "1'b1":
                memo[current] = mask
            elif self.leaf_key(current) is not None:
                memo[current] = leaf_value(self.leaf_key(current))
            else:
                missing = [input_net for input_net in self.inputs(current) if input_net not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                name, pin = self.driver[current]
                if name == "assign":
                    memo[current] = memo[pin]
                else:
                    master, pins = self.netlist.cells[name]
                    values = {input_pin: memo[pins[input_pin]] for input_pin in pins
                              if self.pin_direction(master, input_pin) == "input"}
                    code = self.codes.setdefault((master, pin), compile_function(self.functions[master][pin]))
                    memo[current] = eval(code, {"M": mask}, {"v": values}) & mask
            stack.pop()
        return memo[net]

    def value(self, net):
        return self.evaluate(net, lambda key: random.Random(f"{self.seed}:{key}").getrandbits(WIDTH), self.values,
                             self.mask)

    def support(self, net):
        """The leaves that a net depends on, or None where they are more than SUPPORT_LIMIT"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if current.startswith("1'b"):
                self.supports[current] = frozenset()
            elif key is not None:
                self.supports[current] = frozenset([key])
            else:
                missing = [input_net for input_net in self.inputs(current) if input_net not in self.supports]
                if missing:
                    stack.extend(missing)
                    continue
                parts = [self.supports[input_net] for input_net in self.inputs(current)]
                if any(part is None for part in parts):
                    self.supports[current] = None
                else:
                    union = frozenset().union(*parts)
                    self.supports[current] = union if len(union) <= SUPPORT_LIMIT else None
            stack.pop()
        return self.supports[net]

    def truth_table(self, net, leaves):
        """The net's value under every assignment of the given leaves"""
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        columns = {}
        for index, key in enumerate(leaves):
            period = 2 << index
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            while period < size:
                pattern |= pattern << period
                period *= 2
            columns[key] = pattern
        return self.evaluate(net, lambda key: columns[key], {}, mask)


# Read the layout: places of components and pins, and the nets of the DEF
class Layout:
    def __init__(self, path):
        self.text = open(path).read()
        self.scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M).group(1))
        self.places = {}
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", self.text, re.M | re.S).group(1)
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)",
                                 section, re.M):
            self.places[match.group(1).replace("\\", "")] = (int(match.group(3)) / self.scale,
                                                             int(match.group(4)) / self.scale)
        match = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS", self.text, re.M | re.S)
        self.nets_span = match.span(2)
        self.nets_header = match.span(1)
        self.entries = []
        self.index = {}
        self.pin_net = {}
        self.high = set()
        for entry in re.split(r"(?m)^(?=\s*- )", match.group(2)):
            if not entry.strip():
                continue
            name = entry.split()[1]
            clean = name.replace("\\", "")
            head = entry.split("+", 1)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.index[clean] = len(self.entries)
            self.entries.append({"name": name, "text": entry, "connections": connections})
            if re.search(r"(?:ROUTED|NEW)\s+M[67]\b|\bVIA[56][67]\b", entry):
                self.high.add(clean)
            for instance, pin in connections:
                self.pin_net[(instance.replace("\\", ""), pin)] = clean

    def patched(self, moves, created):
        """The DEF text with pins moved to nets, the changed nets unrouted, and the names of the changed nets"""
        entries = [dict(entry, connections=list(entry["connections"])) for entry in self.entries]
        index = dict(self.index)
        escape = {}
        for entry in entries:
            for instance, pin in entry["connections"]:
                escape[instance.replace("\\", "")] = instance
        for name in created:
            index[name] = len(entries)
            entries.append({"name": name, "text": None, "connections": []})
        changed = set()
        for (instance, pin), net in moves.items():
            old = self.pin_net.get((instance, pin))
            raw = escape.get(instance, instance.replace("[", "\\[").replace("]", "\\]"))
            if old is not None:
                entry = entries[index[old]]
                entry["connections"] = [c for c in entry["connections"] if (c[0].replace("\\", ""), c[1]) != (instance, pin)]
                changed.add(old)
            entries[index[net]]["connections"].append((raw, pin))
            changed.add(net)
        pieces = []
        for entry in entries:
            clean = entry["name"].replace("\\", "")
            if clean not in changed:
                pieces.append(entry["text"])
                continue
            properties = []
            if entry["text"]:
                for part in re.split(r"\s\+\s", " " + entry["text"].strip().rstrip(";"))[1:]:
                    if part.split()[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        properties.append(" ".join(part.split()))
            else:
                properties.append("USE SIGNAL")
            connections = " ".join(f"( {instance} {pin} )" for instance, pin in entry["connections"])
            pieces.append(f"    - {entry['name']} {connections} " + " ".join(f"+ {p}" for p in properties) + " ;\n")
        body = "".join(pieces)
        text = self.text[:self.nets_header[0]] + str(len(entries)) + self.text[self.nets_header[1]:self.nets_span[0]] \
            + body + self.text[self.nets_span[1]:]
        return text, sorted(changed)


# Read the patch description
# Each gate line names a gate of the fix, its type and its pins. A pin refers to a net of the release (net:NAME,
# or pin:INSTANCE/PIN for the net on a pin), a new net (new:NAME), the cluster's tie-low net (tie), an open output
# (open). A flop takes its clock, scan enable and scan input from its place in a scan chain. A rewire line moves a
# pin of the release to a net, a register line pairs a register of the synthesis with the gate that stands for
# it, and a check line names a further register to compare exhaustively.
def read_description(path):
    gates, rewires, registers, checks = {}, [], {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = shlex.split(line, comments=True)
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "gate" and len(words) >= 4:
                name, kind = words[1], words[2]
                if kind not in ROLES or name in gates:
                    raise ValueError(f"{where}: gate {name} of unknown type or listed twice")
                gate = {"name": name, "kind": kind, "pins": {}, "role": "", "domain": None}
                for word in words[3:]:
                    key, _, value = word.partition("=")
                    if key == "role":
                        gate["role"] = value
                    elif key == "domain":
                        gate["domain"] = value
                    else:
                        gate["pins"][key] = value
                gates[name] = gate
            elif words[0] == "rewire" and len(words) == 4:
                rewires.append((words[1], words[2], words[3]))
            elif words[0] == "register" and len(words) == 3:
                registers[words[1]] = words[2]
            elif words[0] == "check" and len(words) == 2:
                checks.append(words[1])
            else:
                raise ValueError(f"{where}: cannot read '{line.strip()}'")
    return gates, rewires, registers, checks


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description", help="the fix, gate by gate")
    parser.add_argument("--base", required=True, help="netlist of the laid-out database")
    parser.add_argument("--base-def", required=True, help="DEF of the laid-out database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--spares", required=True, help="spare record of the release")
    parser.add_argument("--chains", required=True, help="scan chain record of the release")
    parser.add_argument("--prefix", default="eco_", help="prefix of every new net")
    parser.add_argument("--out-def", required=True, help="patched DEF, with the changed nets unrouted")
    parser.add_argument("--out-changed", required=True, help="names of the changed nets")
    parser.add_argument("--out-fix", required=True, help="fix record: the spares used, pin by pin")
    parser.add_argument("--out-chains", required=True, help="scan chain record after the fix")
    parser.add_argument("--out-netlist-edits", help="edits as a table, for the log")
    parser.add_argument("--out-registers", help="each register of the synthesis and the spare flop that stands for it")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    print("spare_eco: reading the description")
    gates, rewires, registers, checks = read_description(args.description)
    print(f"spare_eco: {len(gates)} gates, {len(rewires)} rewired pins, {len(registers)} registers mapped")
    layout = Layout(args.base_def)
    print(f"spare_eco: {len(layout.places)} placed components, {len(layout.entries)} nets in the release DEF")
    with open(args.spares) as handle:
        spares = list(csv.DictReader(handle, delimiter="\t"))
    with open(args.chains) as handle:
        chains = list(csv.DictReader(handle, delimiter="\t"))
    functions, directions = read_functions(args.lib)
    base = Netlist(args.base)
    synth = Netlist(args.synth)
    print(f"spare_eco: base {len(base.cells)} cells, synthesis {len(synth.cells)} cells")

    # Resolve the references to nets of the release
    def resolve(reference):
        kind, _, value = reference.partition(":")
        if kind == "net":
            if value not in layout.index:
                raise ValueError(f"net {value} is not in the release")
            return value
        if kind == "pin":
            instance, _, pin = value.rpartition("/")
            net = layout.pin_net.get((instance, pin))
            if net is None:
                raise ValueError(f"pin {value} is on no net of the release")
            return net
        return None

    # Find nets of the release that carry the same function
    # A changed net is routed again below M6, so a net that the release wires on M6 or M7 is not taken. A gate
    # takes instead the nearest net of the same function, and the exhaustive comparison below proves the choice.
    original = Signatures(base, functions, directions, args.seed)
    high = sorted({resolve(reference) for gate in gates.values() for reference in gate["pins"].values()
                   if resolve(reference) in layout.high})
    equivalents = {}
    if high:
        print(f"spare_eco: {len(high)} nets of the fix are wired on M6 or M7, looking for equals: {' '.join(high)}")
        by_value = defaultdict(list)
        for net in list(original.driver):
            if not net.startswith("1'b") and original.support(net) is not None:
                by_value[original.value(net)].append(net)
        for net in high:
            equivalents[net] = sorted(other for other in by_value.get(original.value(net), [])
                                      if other != net and other in layout.index and other not in layout.high)
            if not equivalents[net]:
                print(f"spare_eco: no net equal to {net} is wired below M6", file=sys.stderr)
                return 1

    def choices(reference):
        net = resolve(reference)
        return equivalents.get(net, [net]) if net is not None else []

    # Find a place for each gate
    # A gate sits best at the mean of the cells that it connects, and a new net pulls its gates together. Gates
    # take the free spare of their type in the cluster nearest that point, those with most fixed neighbours first.
    free = defaultdict(list)
    spare_place = {}
    for row in spares:
        role = row["instance"].split("_", 2)[2]
        free[role].append(row)
        spare_place[row["instance"]] = (float(row["x_um"]), float(row["y_um"]))
    anchors = {}
    new_nets = defaultdict(set)
    for name, gate in gates.items():
        points = []
        for pin, reference in gate["pins"].items():
            if reference.startswith("new:"):
                new_nets[reference].add(name)
                continue
            net = resolve(reference)
            if net is None:
                continue
            for instance, other_pin in layout.entries[layout.index[net]]["connections"]:
                place = layout.places.get(instance.replace("\\", ""))
                if place and not instance.startswith("spare_"):
                    points.append(place)
        for instance, pin, reference in rewires:
            if reference.startswith("new:") and reference in gate["pins"].values() and instance in layout.places:
                points.append(layout.places[instance])
        anchors[name] = points
    for instance, pin, reference in rewires:
        if reference.startswith("new:"):
            new_nets[reference].add(f"rewire:{instance}")
    position = {name: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                if points else None for name, points in anchors.items()}
    for _ in range(20):
        for name, gate in gates.items():
            points = list(anchors[name])
            for reference in gate["pins"].values():
                for other in new_nets.get(reference, ()):
                    if other != name and other in position and position[other]:
                        points.append(position[other])
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    unplaced = [name for name, place in position.items() if place is None]
    if unplaced:
        print(f"spare_eco: no place for {' '.join(unplaced)}", file=sys.stderr)
        return 1
    # Collect where each net of a gate reaches
    # A net of the release counts from its pin nearest the gate, and a new net by the box around its gates and
    # the pins that it takes over.
    net_points = {}
    for name, gate in gates.items():
        for net in [net for reference in gate["pins"].values() for net in choices(reference)]:
            if net not in net_points:
                net_points[net] = [layout.places[instance.replace("\\", "")]
                                   for instance, _ in layout.entries[layout.index[net]]["connections"]
                                   if instance.replace("\\", "") in layout.places and not instance.startswith("spare_")]
    rewired_points = defaultdict(list)
    for instance, pin, reference in rewires:
        if reference.startswith("new:") and instance in layout.places:
            rewired_points[reference].append(layout.places[instance])

    def options(gate):
        kinds = FORMS.get(gate["kind"], [(gate["kind"], SAME)])
        return [(row, mapping) for kind, mapping in kinds for role in ROLES[kind] for row in free[role]]

    # Count wire beyond a spare's reach many times over
    # A spare gate has the smallest drive of its kind, and a long net from it breaks the slew limit at SS.
    def stretched(length):
        return length + LONG_WIRE_WEIGHT * max(0.0, length - LONG_WIRE_UM)

    def cost(assignment):
        total = 0.0
        groups = defaultdict(list)
        for name, (row, _) in assignment.items():
            place = spare_place[row["instance"]]
            for reference in gates[name]["pins"].values():
                if reference.startswith("new:"):
                    groups[reference].append(place)
                else:
                    reach = [min(distance(place, point) for point in net_points[net])
                             for net in choices(reference) if net_points.get(net)]
                    total += stretched(min(reach)) if reach else 0.0
        for reference, points in groups.items():
            points = points + rewired_points.get(reference, [])
            total += stretched(max(p[0] for p in points) - min(p[0] for p in points)
                               + max(p[1] for p in points) - min(p[1] for p in points))
        return total

    # Take the nearest spare for each gate, then move gates one at a time while the wire gets shorter
    chosen = {}
    for name in sorted(gates, key=lambda name: (-len(anchors[name]), name)):
        taken = {row["instance"] for row, _ in chosen.values()}
        candidates = [option for option in options(gates[name]) if option[0]["instance"] not in taken]
        if not candidates:
            print(f"spare_eco: no {gates[name]['kind']} spare left for {name}", file=sys.stderr)
            return 1
        chosen[name] = min(candidates, key=lambda option: (distance(spare_place[option[0]["instance"]], position[name]),
                                                           option[1] is not SAME, option[0]["instance"]))
    current = cost(chosen)
    print(f"spare_eco: nearest spares give {current:.1f} um of estimated wire")
    for _ in range(100):
        improved = False
        for name in sorted(gates):
            taken = {row["instance"] for other, (row, _) in chosen.items() if other != name}
            best = (current, chosen[name])
            for option in options(gates[name]):
                if option[0]["instance"] in taken or option[0]["instance"] == chosen[name][0]["instance"]:
                    continue
                trial = dict(chosen)
                trial[name] = option
                value = cost(trial)
                if value < best[0] - 1e-6:
                    best = (value, option)
            if best[1] is not chosen[name]:
                chosen[name] = best[1]
                current = best[0]
                improved = True
        if not improved:
            break
    print(f"spare_eco: after moving gates, {current:.1f} um of estimated wire")
    for name, (row, _) in sorted(chosen.items()):
        place = spare_place[row["instance"]]
        for pin, reference in gates[name]["pins"].items():
            options_here = [net for net in choices(reference) if net_points.get(net)]
            if resolve(reference) in equivalents and options_here:
                net = min(options_here, key=lambda net: (min(distance(place, point) for point in net_points[net]), net))
                print(f"spare_eco: {name}/{pin} takes {net} for {resolve(reference)}")
                gates[name]["pins"][pin] = f"net:{net}"
    form = {name: mapping for name, (row, mapping) in chosen.items()}
    chosen = {name: row for name, (row, mapping) in chosen.items()}
    for name, row in sorted(chosen.items()):
        print(f"spare_eco: {name:24s} {gates[name]['kind']:6s} -> {row['instance']:22s} "
              f"at ({spare_place[row['instance']][0]:7.2f}, {spare_place[row['instance']][1]:7.2f}), "
              f"wanted ({position[name][0]:7.2f}, {position[name][1]:7.2f})")

    # Insert each new flop into a scan chain
    # It goes ahead of the nearest chain flop of its clock domain whose clock comes straight from the tree, and
    # takes that flop's clock, scan enable and scan input, so that the link stays within one clock leaf.
    driver = {}
    for cell_name, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin in ("Q", "GCLK"):
                driver[net] = (cell_name, master, pin)

    def clock_source(net):
        for _ in range(64):
            if net in base.ports:
                return net
            if net not in driver:
                return None
            cell_name, master, pin = driver[net]
            if not re.match(r"^(BUF|INV|CKINV|HB)", master):
                return None
            net = base.cells[cell_name][1].get("A")
        return None

    # Find a clock net wired below M6 at or ahead of a register's clock leaf
    # A leaf wired on M6 or M7 is not rerouted, so the flop takes the net that feeds the leaf's buffer instead.
    def clock_below_m6(net):
        for _ in range(8):
            if net is None:
                return None
            if net not in layout.high:
                return net
            source = driver.get(net)
            if source is None or not source[1].startswith("BUF"):
                return None
            net = base.cells[source[0]][1].get("A")
        return None

    links = defaultdict(list)
    for row in chains:
        links[row["chain"]].append(row)
    moves = {}
    chain_inserts = []
    for name, gate in sorted(gates.items()):
        if gate["kind"] != "flop":
            continue
        spare = chosen[name]["instance"]
        place = spare_place[spare]
        best = None
        for chain, members in links.items():
            for index, member in enumerate(members):
                instance = member["instance"].replace("\\", "")
                if member["clock"] != gate["domain"] or index == 0 or members[index - 1]["clock"] != gate["domain"]:
                    continue
                if instance not in layout.places or not member["cell"].startswith("SDFH"):
                    continue
                clock_net = base.cells.get(instance, (None, {}))[1].get("CLK")
                if clock_net is None or clock_source(clock_net) != gate["domain"]:
                    continue
                if any(layout.pin_net.get((instance, pin)) in layout.high for pin in ("SE", "SI")):
                    continue
                clock = clock_below_m6(layout.pin_net.get((instance, "CLK")))
                if clock is None:
                    continue
                if any(insert[1] == instance for insert in chain_inserts):
                    continue
                score = distance(layout.places[instance], place)
                if "CLK" in gate["pins"]:
                    clock = None
                elif clock != layout.pin_net.get((instance, "CLK")):
                    score += WALK_PENALTY
                if best is None or score < best[0]:
                    best = (score, chain, instance, index, clock)
        if best is None:
            print(f"spare_eco: no chain flop in domain {gate['domain']} for {name}", file=sys.stderr)
            return 1
        _, chain, successor, index, clock = best
        chain_inserts.append((chain, successor, spare, name))
        for pin in ("SE", "SI"):
            gate["pins"][pin] = f"net:{layout.pin_net[(successor, pin)]}"
        if clock is None:
            print(f"spare_eco: {spare} enters chain {chain} ahead of {successor} "
                  f"({distance(layout.places[successor], place):.2f} um), clocked as described")
            continue
        gate["pins"]["CLK"] = f"net:{clock}"
        print(f"spare_eco: {spare} enters chain {chain} ahead of {successor} "
              f"({distance(layout.places[successor], place):.2f} um), clock net {clock}"
              + ("" if clock == layout.pin_net[(successor, "CLK")] else
                 f", the net ahead of the buffer of {layout.pin_net[(successor, 'CLK')]}, which is wired on M6 or M7"))

    # Collect the pin moves
    created = []
    new_net_names = {}

    def target(reference):
        if reference.startswith("new:"):
            name = args.prefix + reference[4:]
            if name not in new_net_names.values():
                created.append(name)
            new_net_names[reference] = name
            return name
        return resolve(reference)

    fix_rows = []
    for name, gate in sorted(gates.items()):
        row = chosen[name]
        master = row["master"].split("_ASAP7")[0]
        mapping = form[name] or {pin: pin for pin in PINS[master]}
        for pin in PINS[master]:
            logical = mapping.get(pin, pin)
            reference = "tie" if logical == "tie" else gate["pins"].get(logical, "open" if pin in OUTPUTS else "tie")
            if reference in ("tie", "open"):
                net = None
            else:
                net = target(reference)
                moves[(row["instance"], pin)] = net
            value = net if net else ("tie" if reference == "tie" else "-")
            fix_rows.append([row["cluster"], row["instance"], row["master"], gate["role"] or name, pin, value])
        unknown = set(gate["pins"]) - set(mapping.values())
        if unknown:
            print(f"spare_eco: {name} has no pins {' '.join(sorted(unknown))}", file=sys.stderr)
            return 1
    for instance, pin, reference in rewires:
        moves[(instance, pin)] = target(reference)
    for chain, successor, spare, name in chain_inserts:
        output = moves.get((spare, "QN"))
        if output is None:
            print(f"spare_eco: {name} drives no net, so it cannot feed the chain", file=sys.stderr)
            return 1
        moves[(successor, "SI")] = output

    # Check the patched netlist against the synthesis of the patched RTL
    # Registers match by name with synthesis's type suffix left out, new registers by the description. Every
    # register, clock gate and macro input and every output port must agree under random values of the leaves.
    print("spare_eco: checking the patched netlist against the synthesis")
    verilog_net = {}
    for (instance, pin), net in layout.pin_net.items():
        if instance in base.cells and pin in base.cells[instance][1]:
            verilog_net.setdefault(net, base.cells[instance][1][pin])
    for port in base.ports:
        verilog_net.setdefault(port, port)
    for (instance, pin), net in moves.items():
        if instance not in base.cells:
            print(f"spare_eco: {instance} is not in the base netlist", file=sys.stderr)
            return 1
        base.cells[instance][1][pin] = verilog_net.get(net, net)
    spare_of = {register: chosen[gate]["instance"] for register, gate in registers.items()}

    def canonical(name):
        name = spare_of.get(name, name)
        return re.sub(r"\$_[A-Z_]+_$", "", name)

    synth.cells = {canonical(name): cell for name, cell in synth.cells.items()}
    base.cells = {canonical(name) if not name.startswith("spare_") else name: cell
                  for name, cell in base.cells.items()}
    checked = Signatures(base, functions, directions, args.seed)
    reference = Signatures(synth, functions, directions, args.seed)
    differences = []
    compared = 0
    for name, (master, pins) in sorted(synth.cells.items()):
        if not reference.is_leaf_cell(master):
            continue
        if name not in base.cells:
            differences.append(f"{name} ({master}) has no match in the patched netlist")
            continue
        base_pins = base.cells[name][1]
        for pin, net in pins.items():
            if pin in ("CLK", "SE", "SI") or reference.pin_direction(master, pin) != "input":
                continue
            if pin not in base_pins:
                differences.append(f"{name}/{pin} missing in the patched netlist")
                continue
            compared += 1
            if checked.value(base_pins[pin]) != reference.value(net):
                differences.append(f"{name}/{pin} differs")
    for port, direction in sorted(synth.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            compared += 1
            if checked.value(port) != reference.value(port):
                differences.append(f"output {port} differs")
    print(f"spare_eco: {compared} endpoints compared over {WIDTH} random patterns, {len(differences)} differ")

    # Compare the endpoints of the fix under every assignment of their leaves
    # Random patterns seldom hit a full address decode, so each register that the fix adds or rewires is
    # compared exhaustively over the leaves of both of its cones.
    def leaves(signatures, net):
        found, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            key = signatures.leaf_key(current)
            if key is not None:
                found.add(key)
            else:
                stack.extend(signatures.inputs(current))
        return found

    # Leave out rewired gates, since the registers that they feed are compared above.
    rewired = {canonical(instance) for instance, _, _ in rewires}
    focus = sorted(set(spare_of.values()) | {canonical(name) for name in checks}
                   | {name for name in rewired if name in synth.cells
                      and reference.is_leaf_cell(synth.cells[name][0]) and "D" in synth.cells[name][1]})
    exhaustive = 0
    for name in focus:
        master, pins = base.cells[name]
        synth_pins = synth.cells.get(name, (None, {}))[1]
        for pin in ("D",):
            if pin not in pins or pin not in synth_pins:
                differences.append(f"{name}/{pin} missing for the exhaustive comparison")
                continue
            keys = sorted(leaves(checked, pins[pin]) | leaves(reference, synth_pins[pin]))
            if len(keys) > EXHAUSTIVE_LIMIT:
                differences.append(f"{name}/{pin} depends on {len(keys)} leaves, too many to compare exhaustively")
                continue
            if checked.truth_table(pins[pin], keys) != reference.truth_table(synth_pins[pin], keys):
                differences.append(f"{name}/{pin} differs under some assignment of its {len(keys)} leaves")
            else:
                exhaustive += 1
                print(f"spare_eco: {name}/{pin} equal under all 2^{len(keys)} assignments of its leaves")
    print(f"spare_eco: {exhaustive} of {len(focus)} fix endpoints equal exhaustively")
    for text in differences[:20]:
        print(f"spare_eco: {text}")
    if differences:
        print(f"spare_eco: FAIL, {len(differences)} differences", file=sys.stderr)
        return 1

    # Write the patched DEF, the fix record and the chains
    text, changed = layout.patched(moves, created)
    with open(args.out_def, "w") as handle:
        handle.write(text)
    with open(args.out_changed, "w") as handle:
        handle.write("".join(f"{net}\n" for net in changed))
    with open(args.out_fix, "w") as handle:
        handle.write("cluster\tinstance\tmaster\trole\tpin\tnet\n")
        for row in fix_rows:
            handle.write("\t".join(row) + "\n")
    inserted = {successor: (spare, name) for chain, successor, spare, name in chain_inserts}
    with open(args.out_chains, "w") as handle:
        columns = list(chains[0].keys())
        handle.write("\t".join(columns) + "\n")
        for chain, members in links.items():
            position = 0
            for member in members:
                instance = member["instance"].replace("\\", "")
                if instance in inserted:
                    spare, name = inserted[instance]
                    row = dict(member, chain=chain, position=str(position), instance=spare,
                               cell=chosen[name]["master"], clock=gates[name]["domain"], inverts="1")
                    handle.write("\t".join(row[column] for column in columns) + "\n")
                    position += 1
                row = dict(member, position=str(position))
                handle.write("\t".join(row[column] for column in columns) + "\n")
                position += 1
    if args.out_registers:
        with open(args.out_registers, "w") as handle:
            handle.write("register\tinstance\n")
            for register, gate in sorted(registers.items()):
                handle.write(f"{register}\t{chosen[gate]['instance']}\n")
    if args.out_netlist_edits:
        with open(args.out_netlist_edits, "w") as handle:
            handle.write("instance\tpin\tnet\n")
            for (instance, pin), net in sorted(moves.items()):
                handle.write(f"{instance}\t{pin}\t{net}\n")
    print(f"spare_eco: {len(moves)} pins moved, {len(created)} new nets, {len(changed)} nets changed, "
          f"{len(chosen)} spares used in {len({row['cluster'] for row in chosen.values()})} clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
