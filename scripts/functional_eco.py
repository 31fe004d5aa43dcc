#!/usr/bin/env python3
"""Functional patch of a laid-out netlist"""

import argparse
import glob
import gzip
import random
import re
import sys


WIDTH = 4096
SUPPORT_LIMIT = 16
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")


# Read the places of the cells and pins
def read_places(path):
    text = open(path).read()
    components, pins = {}, {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.M):
        components[match.group(1).replace("\\", "")] = (match.group(2), (int(match.group(3)), int(match.group(4))))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if place:
            pins[block.split()[0].replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
    return components, pins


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
                    raise ValueError(f"functional_eco: unbalanced function '{text}'")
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
        raise ValueError(f"functional_eco: cannot read the function '{text}'")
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
            raise ValueError(f"functional_eco: cannot read the statement '{statement[:120]}'")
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
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, size, 2 << index):
                pattern |= block << start
            columns[key] = pattern
        return self.evaluate(net, lambda key: columns[key], {}, mask)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the laid-out database")
    parser.add_argument("--base-def", required=True, help="DEF of the laid-out database, for the places")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--prefix", default="eco", help="prefix of every added cell and net")
    parser.add_argument("--tcl", required=True, help="patch to write, for the layout tool")
    parser.add_argument("--report", required=True, help="table of the endpoints and cells to write")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    print("functional_eco: reading the cell functions")
    functions, directions = read_functions(args.lib)
    print(f"functional_eco: {len(functions)} cells with functions")
    base = Netlist(args.base)
    patched = Netlist(args.patched)
    print(f"functional_eco: base {len(base.cells)} cells, patched {len(patched.cells)} cells")
    base_signatures = Signatures(base, functions, directions, args.seed)
    patched_signatures = Signatures(patched, functions, directions, args.seed)
    components, port_places = read_places(args.base_def)

    # Index the base nets by function
    # Only nets driven by cells are indexed, so that the patch reaches an input port through its buffer.
    print("functional_eco: simulating the base netlist")
    by_value = {}
    for net in list(base_signatures.driver):
        if net.startswith("1'b") or base_signatures.support(net) is None:
            continue
        by_value.setdefault(base_signatures.value(net), []).append(net)

    # Find the endpoints that changed
    # An endpoint is a register, clock gate or macro input pin, or an output port. It changed when its function
    # in the patched netlist differs from the base's, or when its cell is new.
    print("functional_eco: simulating the patched netlist")
    changed = []
    new_cells = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not patched_signatures.is_leaf_cell(master):
            continue
        if name not in base.cells:
            new_cells.append(name)
            for pin, net in pins.items():
                if patched_signatures.pin_direction(master, pin) == "input" and pin != "CLK":
                    changed.append(("new", name, pin, net))
            continue
        base_pins = base.cells[name][1]
        for pin, net in pins.items():
            if pin == "CLK" or patched_signatures.pin_direction(master, pin) != "input":
                continue
            if pin not in base_pins or base_signatures.value(base_pins[pin]) != patched_signatures.value(net):
                changed.append(("changed", name, pin, net))
    removed = sorted(name for name, (master, _) in base.cells.items()
                     if base_signatures.is_leaf_cell(master) and name not in patched.cells
                     and not re.match(r"^(scan_|TAP|FILLER|DECAP)", name) and SEQUENTIAL.match(master)
                     and not master.startswith("ICG") and "lockup" not in name)
    for port, direction in sorted(patched.ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        if base_signatures.value(port) != patched_signatures.value(port):
            changed.append(("output", port, "", port))
    if removed:
        print(f"functional_eco: registers removed by the patch are not handled: {' '.join(removed)}", file=sys.stderr)
        return 1
    print(f"functional_eco: {len(new_cells)} new registers, {len(changed)} endpoints to rewire")

    # Place a base net's driver
    def place_of(net):
        if net in base.ports:
            return port_places.get(net)
        driver = base_signatures.driver.get(net)
        if driver and driver[0] in components:
            return components[driver[0]][1]
        return None

    anchors = [components[name][1] for name in new_cells + [c[1] for c in changed]
               if name in components]
    prefix_cells = [entry[1] for name, entry in components.items()
                    if any(name.startswith(cell.split(".")[0] + ".") for cell in new_cells)]
    points = anchors or prefix_cells
    anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else (0, 0)

    # Copy each endpoint's cone until it meets a base net of the same function
    copies = {}
    nets = {}
    reused = {}
    order = []
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def net_for(net):
        if net in nets:
            return nets[net]
        if net.startswith("1'b"):
            nets[net] = net
            return net
        value = patched_signatures.value(net)
        driver = patched_signatures.driver.get(net)
        leaves = patched_signatures.support(net)
        candidates = []
        if leaves is not None:
            order = sorted(leaves)
            table = patched_signatures.truth_table(net, order)
            candidates = [candidate for candidate in by_value.get(value, [])
                          if base_signatures.support(candidate) == leaves
                          and base_signatures.truth_table(candidate, order) == table]
        if candidates and not (driver and driver[0] in new_cells):
            located = [(place_of(candidate), candidate) for candidate in candidates]
            located = [(abs(p[0] - anchor[0]) + abs(p[1] - anchor[1]), c) for p, c in located if p is not None] or \
                      [(0, candidates[0])]
            chosen = min(located)[1]
            nets[net] = ("base", chosen)
            reused[chosen] = net
            return nets[net]
        if driver is None:
            raise ValueError(f"functional_eco: net {net} has no driver and no match in the base")
        name, pin = driver
        if name == "assign":
            nets[net] = net_for(pin)
            return nets[net]
        created = ("new", new_name("net"))
        nets[net] = created
        copy_cell(name)
        return created

    def copy_cell(name):
        if name in copies:
            return
        master, pins = patched.cells[name]
        copies[name] = name if name in new_cells else new_name("cell")
        connections = {}
        for pin, net in pins.items():
            if pin == "CLK" and name in new_cells:
                continue
            if patched_signatures.pin_direction(master, pin) == "output":
                if net not in nets:
                    nets[net] = ("new", new_name("net"))
                connections[pin] = nets[net]
            else:
                connections[pin] = net_for(net)
        order.append((copies[name], master, connections, name))

    for cell in new_cells:
        copy_cell(cell)
    rewires = []
    for kind, name, pin, net in changed:
        if kind == "output":
            master, pins = None, None
            source = patched_signatures.driver.get(net)
            cell, cell_pin = source
            if cell == "assign":
                rewires.append(("port", name, "", net_for(cell_pin)))
                continue
            copy_cell(cell)
            rewires.append(("port", name, "", nets[net]))
        elif kind == "changed":
            rewires.append(("pin", name, pin, net_for(net)))

    # Write the patch for the layout tool
    def tcl_net(reference):
        if isinstance(reference, str):
            return f"const {reference[-1]}"
        return f"{reference[0]} {{{reference[1]}}}"

    with open(args.tcl, "w") as handle:
        handle.write("# Functional patch, written by scripts/functional_eco.py\n")
        handle.write(f"set eco_anchor {{{anchor[0]:.0f} {anchor[1]:.0f}}}\n")
        for name, master, connections, source in order:
            kind = "register" if source in new_cells else "cell"
            handle.write(f"eco_add_{kind} {{{name}}} {master} {{{source}}}\n")
        for name, master, connections, source in order:
            for pin, reference in connections.items():
                handle.write(f"eco_connect {{{name}}} {pin} {tcl_net(reference)}\n")
        for kind, name, pin, reference in rewires:
            handle.write(f"eco_rewire_{kind} {{{name}}} {{{pin}}} {tcl_net(reference)}\n")

    with open(args.report, "w") as handle:
        handle.write("kind\tname\tpin_or_master\tsource\n")
        for kind, name, pin, net in changed:
            handle.write(f"endpoint_{kind}\t{name}\t{pin}\t{net}\n")
        for name, master, connections, source in order:
            handle.write(f"cell\t{name}\t{master}\t{source}\n")
        for chosen, net in sorted(reused.items()):
            handle.write(f"reused_net\t{chosen}\t\t{net}\n")

    print(f"functional_eco: {len(order)} cells to add, {len(reused)} base nets reused, {len(rewires)} rewires")
    for kind, name, pin, net in changed:
        print(f"functional_eco:   {kind} {name} {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
