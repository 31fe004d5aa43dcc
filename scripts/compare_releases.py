#!/usr/bin/env python3
"""Release comparison of the hand-off views"""

import argparse
import bisect
import json
import math
import os
import re
import sys

# A number in an evaluated constraint line
NUMBER = re.compile(r"(?<![\w.\[])-?\d+(?:\.\d+)?(?![\w.\]])")

TRANSITION_PS = 20.0
LOAD_FF = 10.0
CAPACITANCE_LIMIT = 0.10
TABLE_ROWS = 20

DELAY_TYPES = {"rising_edge": "clock-to-output", "falling_edge": "clock-to-output",
               "combinational": "input-to-output", "combinational_rise": "input-to-output",
               "combinational_fall": "input-to-output", "three_state_enable": "input-to-output",
               "three_state_disable": "input-to-output", "clear": "input-to-output", "preset": "input-to-output"}
CONSTRAINT_PREFIXES = ("setup", "hold", "recovery", "removal")
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
PORT_GROUPS = ("sym_*", "dec_*", "s_axi_*", "scan", "other")

# Sign of a change that costs the chip margin: +1 when an increase does, -1 when a decrease does
WORSE = {"clock-to-output max": 1, "clock-to-output min": -1, "input-to-output max": 1, "input-to-output min": -1,
         "setup": 1, "hold": 1, "recovery": 1, "removal": 1, "pulse width and period": 1,
         "input capacitance": 1, "output capacitance": 0, "clock insertion": 0,
         "input delay max": -1, "input delay min": 1, "output delay max": -1, "output delay min": 1,
         "clock latency": 0, "clock uncertainty": 0}
KIND_ORDER = ("clock-to-output max", "clock-to-output min", "input-to-output max", "input-to-output min",
              "setup", "hold", "recovery", "removal", "pulse width and period", "input capacitance",
              "output capacitance")


class ViewError(Exception):
    pass


def say(text):
    print(f"compare_releases: {text}", flush=True)


def port_group(name):
    base = name.split("[")[0]
    for prefix in ("sym_", "dec_", "s_axi_"):
        if base.startswith(prefix):
            return prefix + "*"
    if base.startswith("scan_") or base == "test_mode":
        return "scan"
    return "other"


def compress(names, buses):
    """Short display of a port list, with whole buses as name[*]"""
    names = set(names)
    items = []
    for bus, bits in sorted(buses.items()):
        if bits and bits <= names:
            items.append(f"{bus}[*]")
            names -= bits
    items += sorted(names)
    items.sort()
    return " ".join(items[:3]) + (f" +{len(items) - 3} more" if len(items) > 3 else "")


# Liberty reader

PUNCTUATION = {"(", ")", "{", "}", ":", ";", ","}
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    stream, starts = [], []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "\\")):
            continue
        stream.append(token[1:-1].replace("\\\n", "") if token[0] == '"' else token)
        starts.append(match.start())
    stream.append(None)
    position = 0

    def fail(message):
        where = starts[min(position, len(starts) - 1)] if starts else 0
        raise ViewError(f"{os.path.basename(path)} line {text.count(chr(10), 0, where) + 1}: {message}")

    def expect(token):
        nonlocal position
        if stream[position] != token:
            fail(f"expected '{token}', found {stream[position]!r}")
        position += 1

    def arguments():
        nonlocal position
        values = []
        expect("(")
        while stream[position] != ")":
            if stream[position] is None or stream[position] in PUNCTUATION - {","}:
                fail(f"unexpected {stream[position]!r} in an argument list")
            if stream[position] != ",":
                values.append(stream[position])
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while stream[position] != "}":
            name = stream[position]
            if name is None:
                fail(f"{group.kind} group is not closed")
            if name in PUNCTUATION:
                fail(f"unexpected {name!r} in {group.kind}")
            position += 1
            if stream[position] == ":":
                value = stream[position + 1]
                if value is None or value in PUNCTUATION:
                    fail(f"attribute {name} has no value")
                group.attributes[name] = value
                position += 2
            elif stream[position] == "(":
                values = arguments()
                if stream[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                    continue
                group.attributes[name] = values
            else:
                fail(f"cannot parse {name} {stream[position]!r}")
            if stream[position] == ";":
                position += 1
        position += 1

    if stream[0] != "library":
        fail("no library group")
    position = 1
    library = Group("library", arguments())
    expect("{")
    body(library)
    return library


def numbers(values, where):
    if isinstance(values, str):
        values = [values]
    try:
        return [float(item) for value in values for item in value.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise ViewError(f"{where}: non-numeric entry in {values}")


def interpolate(axis, values, target):
    """Linear interpolation on one axis, extrapolating past its ends as timing tools do"""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, target) - 1, 0), len(axis) - 2)
    span = axis[index + 1] - axis[index]
    weight = (target - axis[index]) / span if span else 0.0
    return values[index] + weight * (values[index + 1] - values[index])


class Liberty:
    def __init__(self, path, design):
        self.name = os.path.basename(path)
        library = parse_liberty(path)
        self.time_scale = self.unit(library.attributes.get("time_unit", "1ns"), {"ps": 1.0, "ns": 1000.0})
        load_unit = library.attributes.get("capacitive_load_unit")
        if not isinstance(load_unit, list) or len(load_unit) != 2:
            raise ViewError(f"{self.name}: no capacitive_load_unit")
        self.load_scale = self.unit(load_unit[0] + load_unit[1], {"ff": 1.0, "pf": 1000.0})
        self.templates = {group.args[0]: group for group in library.find("lu_table_template") if group.args}
        cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == design]
        if len(cells) != 1:
            raise ViewError(f"{self.name}: {len(cells)} cells named {design}, expected one")

        # Collect the pins, bus bits included
        self.pins, self.buses, self.arcs = {}, {}, {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group, None, group.attributes.get("direction"))
            elif group.kind == "bus":
                bus = group.args[0]
                self.buses[bus] = set()
                for pin in group.find("pin"):
                    self.add_pin(pin, bus, pin.attributes.get("direction", group.attributes.get("direction")))
                    self.buses[bus].add(pin.args[0])
        if not self.pins:
            raise ViewError(f"{self.name}: cell {design} has no pins")

    def unit(self, text, scales):
        match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
        if not match or match.group(2).lower() not in scales:
            raise ViewError(f"{self.name}: cannot read unit {text!r}")
        return float(match.group(1)) * scales[match.group(2).lower()]

    def add_pin(self, group, bus, direction):
        name = group.args[0]
        if name in self.pins:
            raise ViewError(f"{self.name}: pin {name} appears twice")
        if direction is None:
            raise ViewError(f"{self.name}: pin {name} has no direction")
        capacitance = group.attributes.get("capacitance")
        if capacitance is None:
            sides = [group.attributes[key] for key in ("rise_capacitance", "fall_capacitance")
                     if key in group.attributes]
            capacitance = max(sides, key=float) if sides else None
        self.pins[name] = {"direction": direction, "bus": bus,
                           "capacitance": None if capacitance is None else float(capacitance) * self.load_scale}
        for timing in group.find("timing"):
            self.add_timing(name, timing)

    def add_timing(self, pin, timing):
        attributes = timing.attributes
        timing_type = attributes.get("timing_type", "combinational")
        related = attributes.get("related_pin", "")
        sense = attributes.get("timing_sense", "")

        # The router writes each delay arc twice, with its early values in the group that has an sdf_cond
        early = "sdf_cond" in attributes
        if timing_type in DELAY_TYPES:
            side = "early" if early else "late"
            kind = f"{DELAY_TYPES[timing_type]} {'min' if early else 'max'}"
        elif timing_type in TREE_TYPES:
            side, kind = "early" if early else "", "clock insertion"
        elif timing_type.startswith(CONSTRAINT_PREFIXES):
            side, kind = "early" if early else "", timing_type.split("_")[0]
        elif timing_type in ("min_pulse_width", "minimum_period"):
            side, kind = "early" if early else "", "pulse width and period"
        else:
            raise ViewError(f"{self.name}: pin {pin} has a timing group of unknown type {timing_type}")
        condition = attributes.get("when", "")
        for table in timing.groups:
            if table.kind not in TABLES:
                continue
            source = ["from", related] if related else []
            key = " ".join(filter(None, [pin, *source, timing_type, sense, side,
                                         f"when {condition}" if condition else "", table.kind]))
            if key in self.arcs:
                raise ViewError(f"{self.name}: arc '{key}' appears twice")
            value = self.table_value(table, f"{self.name} {key}")
            self.arcs[key] = {"pin": pin, "related_pin": related, "timing_type": timing_type, "kind": kind,
                              "group": port_group(pin), "value": value}

    def table_value(self, table, where):
        """Table value at the representative point, in ps

        Interpolation keeps the point fixed where the two releases' tables have different indices.
        """
        template = self.templates.get(table.args[0]) if table.args else None
        if table.args and table.args[0] != "scalar" and template is None:
            raise ViewError(f"{where}: no template {table.args[0]}")
        variables, axes = [], []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if index is None:
                raise ViewError(f"{where}: no index_{number}")
            variables.append(variable)
            axes.append(numbers(index, where))
        if len(variables) > 2:
            raise ViewError(f"{where}: three-dimensional tables are not read")
        values = numbers(table.attributes.get("values", []), where)
        size = math.prod(len(axis) for axis in axes)
        if len(values) != size:
            raise ViewError(f"{where}: {len(values)} values for a table of {size}")

        # Read the point on each axis in the library's own units
        targets = []
        for variable in variables:
            if "transition" in variable:
                targets.append(TRANSITION_PS / self.time_scale)
            elif "capacitance" in variable:
                targets.append(LOAD_FF / self.load_scale)
            else:
                raise ViewError(f"{where}: cannot place the point on axis {variable}")
        if len(axes) == 2:
            width = len(axes[1])
            rows = [interpolate(axes[1], values[row * width:(row + 1) * width], targets[1])
                    for row in range(len(axes[0]))]
            value = interpolate(axes[0], rows, targets[0])
        elif len(axes) == 1:
            value = interpolate(axes[0], values, targets[0])
        else:
            value = values[0]
        return value * self.time_scale


# Tcl subset for the numeric SDC

class TclError(Exception):
    pass


def match_brace(text, start):
    depth, index = 0, start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise TclError("unclosed '{'")


def match_bracket(text, start):
    depth, index = 0, start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            index = match_brace(text, index) + 1
            continue
        if char == '"':
            index = match_quote(text, index) + 1
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise TclError("unclosed '['")


def match_quote(text, start):
    index = start + 1
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "[":
            index = match_bracket(text, index) + 1
            continue
        if char == '"':
            return index
        index += 1
    raise TclError('unclosed \'"\'')


def parse_script(script):
    """Commands as lists of (braced, text, expand) words, with their line numbers"""
    commands, index, length = [], 0, len(script)
    while index < length:
        char = script[index]
        if char in " \t\r\n;" or script.startswith("\\\n", index):
            index += 2 if char == "\\" else 1
            continue
        if char == "#":
            while index < length and script[index] != "\n":
                index += 2 if script[index] == "\\" else 1
            continue
        line = script.count("\n", 0, index) + 1
        words = []
        while index < length and script[index] not in "\n;":
            if script[index] in " \t\r":
                index += 1
                continue
            if script.startswith("\\\n", index):
                index += 2
                continue
            expand = script.startswith("{*}", index) and index + 3 < length and script[index + 3] not in " \t\r\n;"
            if expand:
                index += 3
            if script[index] == "{":
                end = match_brace(script, index)
                words.append((True, script[index + 1:end], expand))
                index = end + 1
            elif script[index] == '"':
                end = match_quote(script, index)
                words.append((False, script[index + 1:end], expand))
                index = end + 1
            else:
                end = index
                while end < length and script[end] not in " \t\r\n;":
                    if script[end] == "\\":
                        end += 2
                    elif script[end] == "[":
                        end = match_bracket(script, end) + 1
                    else:
                        end += 1
                words.append((False, script[index:end], expand))
                index = end
                continue
            if index < length and script[index] not in " \t\r\n;":
                raise TclError(f"line {line}: extra characters after a closing brace or quote")
        if words:
            commands.append((line, words))
    return commands


def split_list(text):
    items, index, length = [], 0, len(text)
    while index < length:
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            end = match_brace(text, index)
            items.append(text[index + 1:end])
            index = end + 1
        elif text[index] == '"':
            end = text.index('"', index + 1)
            items.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < length and not text[end].isspace():
                end += 1
            items.append(text[index:end])
            index = end
    return items


def join_list(items):
    return " ".join(item if item and not re.search(r'[\s{}"\\;$]', item) else "{" + item + "}" for item in items)


def number_text(value):
    if isinstance(value, bool):
        return str(int(value))
    return str(value) if isinstance(value, int) else repr(float(value))


def as_number(text):
    if isinstance(text, (int, float)):
        return text
    text = text.strip()
    if re.fullmatch(r"[+-]?\d+", text):
        return int(text)
    try:
        return float(text)
    except ValueError:
        return text


def glob_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


EXPR_TOKEN = re.compile(r"\s*(\d+\.?\d*(?:[eE][+-]?\d+)?|\.\d+(?:[eE][+-]?\d+)?|&&|\|\||==|!=|<=|>=|[-+*/%!<>()?:,]"
                        r"|[A-Za-z_]\w*|\$|\[|\"|\{)")


class Interpreter:
    """Enough Tcl and SDC to read a numeric SDC back into its values"""

    QUERIES = ("get_ports", "get_clocks", "all_clocks", "all_inputs", "all_outputs", "get_cells", "get_pins",
               "get_nets", "get_lib_cells", "all_registers")

    def __init__(self, ports, name):
        self.ports = ports
        self.name = name
        self.variables = {}
        self.clocks = []
        self.values = {}
        self.others = []
        self.unmatched = []

    def run(self, script):
        try:
            commands = parse_script(script)
        except TclError as error:
            raise ViewError(f"{self.name}: {error}")
        result = ""
        for line, words in commands:
            try:
                result = self.command(words)
            except (TclError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
                raise ViewError(f"{self.name} line {line}: {error}")
        return result

    def substitute(self, text):
        out, index, length = [], 0, len(text)
        while index < length:
            char = text[index]
            if char == "\\" and index + 1 < length:
                following = text[index + 1]
                out.append({"n": "\n", "t": "\t", "\n": " "}.get(following, following))
                index += 2
            elif char == "[":
                end = match_bracket(text, index)
                out.append(self.run_nested(text[index + 1:end]))
                index = end + 1
            elif char == "$":
                name, index = self.variable_name(text, index)
                if name is None:
                    out.append("$")
                    continue
                out.append(self.get(name))
            else:
                out.append(char)
                index += 1
        return "".join(out)

    def run_nested(self, script):
        result = ""
        for _, words in parse_script(script):
            result = self.command(words)
        return result

    def variable_name(self, text, index):
        if text.startswith("${", index):
            end = text.index("}", index)
            return text[index + 2:end], end + 1
        match = re.compile(r"(?:::)?\w+(?:::\w+)*").match(text, index + 1)
        if not match:
            return None, index + 1
        if match.end() < len(text) and text[match.end()] == "(":
            raise TclError(f"array variable {match.group()} is not read")
        return match.group(), match.end()

    def get(self, name):
        if name not in self.variables:
            raise TclError(f"can't read \"{name}\": no such variable")
        return self.variables[name]

    def command(self, words):
        args = []
        for braced, text, expand in words:
            value = text if braced else self.substitute(text)
            args.extend(split_list(value) if expand else [value])
        if not args:
            return ""
        name, args = args[0], args[1:]
        handler = getattr(self, "tcl_" + name, None)
        if handler:
            return handler(args)
        if name in self.QUERIES:
            return self.query(name, args)
        if name in ("set_input_delay", "set_output_delay"):
            return self.port_delay(name, args)
        if name == "set_clock_uncertainty":
            return self.uncertainty(args)
        if name == "set_clock_latency":
            return self.latency(args)
        if name in ("create_clock", "create_generated_clock"):
            options, positional = self.options(name, args, {"-add", "-invert", "-combinational"},
                                               {"-name", "-period", "-waveform", "-source", "-divide_by",
                                                "-multiply_by", "-edges", "-edge_shift", "-master_clock",
                                                "-comment"})
            clock = options.get("-name") or (self.objects(positional[-1], "port")[0][1] if positional else None)
            if not clock:
                raise TclError(f"{name} without a clock name")
            if clock not in self.clocks:
                self.clocks.append(clock)
        if re.match(r"(set_|create_|group_path|remove_|current_design|set_units)", name):
            self.others.append(" ".join([name] + [self.display(arg) for arg in args]))
            return ""
        raise TclError(f"cannot evaluate command {name}")

    def options(self, name, args, flags, valued):
        options, positional, index = {}, [], 0
        while index < len(args):
            arg = args[index]
            if arg.startswith("-") and not isinstance(as_number(arg), (int, float)):
                if arg in flags:
                    options[arg] = True
                elif arg in valued and index + 1 < len(args):
                    options[arg] = args[index + 1]
                    index += 1
                else:
                    raise TclError(f"{name}: option {arg} is not read")
            else:
                positional.append(arg)
            index += 1
        return options, positional

    # Tcl commands
    def tcl_set(self, args):
        if len(args) == 1:
            return self.get(args[0])
        if len(args) != 2:
            raise TclError("set takes a name and a value")
        self.variables[args[0]] = args[1]
        return args[1]

    def tcl_unset(self, args):
        for name in args:
            self.variables.pop(name, None)
        return ""

    def tcl_expr(self, args):
        return number_text(self.expression(" ".join(args)))

    def tcl_info(self, args):
        if len(args) == 2 and args[0] == "exists":
            return "1" if args[1] in self.variables else "0"
        raise TclError(f"info {' '.join(args[:1])} is not read")

    def tcl_list(self, args):
        return join_list(args)

    def tcl_concat(self, args):
        return " ".join(arg.strip() for arg in args if arg.strip())

    def tcl_llength(self, args):
        return str(len(split_list(args[0])))

    def tcl_lindex(self, args):
        items = split_list(args[0])
        position = len(items) - 1 if args[1] == "end" else int(args[1])
        return items[position] if 0 <= position < len(items) else ""

    def tcl_lappend(self, args):
        items = split_list(self.variables.get(args[0], "")) + args[1:]
        self.variables[args[0]] = join_list(items)
        return self.variables[args[0]]

    def tcl_incr(self, args):
        value = int(self.variables.get(args[0], "0")) + (int(args[1]) if len(args) > 1 else 1)
        self.variables[args[0]] = str(value)
        return self.variables[args[0]]

    def tcl_puts(self, args):
        return ""

    def tcl_if(self, args):
        index = 0
        while index < len(args):
            condition = args[index]
            index += 1
            if index < len(args) and args[index] == "then":
                index += 1
            if self.expression(condition):
                return self.run_nested(args[index])
            index += 1
            if index >= len(args):
                return ""
            if args[index] == "elseif":
                index += 1
                continue
            if args[index] == "else":
                index += 1
            return self.run_nested(args[index])
        return ""

    def tcl_foreach(self, args):
        if len(args) < 3 or len(args) % 2 == 0:
            raise TclError("foreach takes variable lists, value lists and a body")
        pairs = [(split_list(args[index]), split_list(args[index + 1])) for index in range(0, len(args) - 1, 2)]
        rounds = max(math.ceil(len(values) / len(names)) for names, values in pairs)
        for round_index in range(rounds):
            for names, values in pairs:
                for offset, name in enumerate(names):
                    position = round_index * len(names) + offset
                    self.variables[name] = values[position] if position < len(values) else ""
            self.run_nested(args[-1])
        return ""

    # Expressions
    def expression(self, text):
        tokens, index = [], 0
        while index < len(text):
            match = EXPR_TOKEN.match(text, index)
            if not match:
                if text[index:].strip() == "":
                    break
                raise TclError(f"cannot read expression {text!r}")
            token, index = match.group(1), match.end()
            if token == "$":
                name, index = self.variable_name(text, index - 1)
                tokens.append(("value", as_number(self.get(name))))
            elif token == "[":
                end = match_bracket(text, index - 1)
                tokens.append(("value", as_number(self.run_nested(text[index:end]))))
                index = end + 1
            elif token == '"':
                end = match_quote(text, index - 1)
                tokens.append(("value", self.substitute(text[index:end])))
                index = end + 1
            elif token == "{":
                end = match_brace(text, index - 1)
                tokens.append(("value", text[index:end]))
                index = end + 1
            elif token[0].isdigit() or token[0] == ".":
                tokens.append(("value", as_number(token)))
            elif token in ("true", "false"):
                tokens.append(("value", int(token == "true")))
            else:
                tokens.append(("op", token))
        tokens.append(("end", None))
        parser = ExpressionParser(tokens)
        value = parser.ternary()
        if parser.peek() != ("end", None):
            raise TclError(f"cannot read expression {text!r}")
        return value

    # SDC queries
    def query(self, name, args):
        options, patterns = self.options(name, args, {"-quiet", "-hierarchical", "-nocase", "-regexp",
                                                      "-clock_pins", "-data_pins", "-rise_clock",
                                                      "-fall_clock"},
                                         {"-filter", "-of_objects", "-clock"})
        patterns = [item for pattern in patterns for item in split_list(pattern)]
        if name in ("get_ports", "all_inputs", "all_outputs"):
            if options.get("-regexp") or options.get("-nocase") or options.get("-of_objects"):
                raise TclError(f"{name}: only glob patterns are read")
            if name != "get_ports":
                direction = "input" if name == "all_inputs" else "output"
                found = [port for port, entry in self.ports.items() if entry["direction"] in (direction, "inout")]
            else:
                found = []
                for pattern in patterns:
                    matches = self.match_ports(pattern)
                    if not matches:
                        self.unmatched.append(f"get_ports {pattern}")
                    found += [port for port in matches if port not in found]
            if "-filter" in options:
                found = [port for port in found if self.filter(options["-filter"], port)]
            return join_list(f"port:{port}" for port in found)
        if name in ("get_clocks", "all_clocks"):
            found = list(self.clocks) if name == "all_clocks" else []
            for pattern in patterns:
                matches = [clock for clock in self.clocks if glob_pattern(pattern).fullmatch(clock)]
                if not matches:
                    raise TclError(f"get_clocks {pattern} matches no clock")
                found += [clock for clock in matches if clock not in found]
            return join_list(f"clock:{clock}" for clock in found)

        # Keep cells, pins and nets as their patterns
        kind = {"get_cells": "cell", "get_pins": "pin", "get_nets": "net", "get_lib_cells": "lib_cell",
                "all_registers": "register"}[name]
        details = [f"{option} {value}" for option, value in sorted(options.items()) if value is not True]
        details += [option for option, value in sorted(options.items()) if value is True]
        return join_list(f"{kind}:{pattern}" for pattern in (patterns or ["*"])) + \
            ("" if not details else " " + join_list([f"{kind}-options:{' '.join(details)}"]))

    def match_ports(self, pattern):
        regex = glob_pattern(pattern)
        return [port for port, entry in self.ports.items() if regex.fullmatch(port) or
                (entry["bus"] and regex.fullmatch(entry["bus"]))]

    def filter(self, expression, port):
        entry = self.ports[port]
        attributes = {"direction": entry["direction"], "name": port, "full_name": port}
        for alternative in re.split(r"\s*\|\|\s*", expression.strip()):
            results = []
            for term in re.split(r"\s*&&\s*", alternative):
                match = re.fullmatch(r"\s*(\w+)\s*(==|!=|=~|!~)\s*(\S+)\s*", term)
                if not match or match.group(1) not in attributes:
                    raise TclError(f"cannot read filter {expression!r}")
                attribute, operator, value = match.groups()
                if operator in ("==", "!="):
                    same = attributes[attribute] == value
                else:
                    same = bool(glob_pattern(value).fullmatch(attributes[attribute]))
                results.append(same if operator in ("==", "=~") else not same)
            if all(results):
                return True
        return False

    def objects(self, text, default):
        """Object tokens (kind, name) of a list, bare names read as the default kind"""
        result = []
        for item in split_list(text):
            kind, _, name = item.partition(":")
            if name and kind in ("port", "clock", "cell", "pin", "net", "lib_cell", "register"):
                result.append((kind, name))
            elif default == "clock" and item in self.clocks:
                result.append(("clock", item))
            elif default == "port":
                matches = self.match_ports(item)
                if not matches:
                    self.unmatched.append(item)
                result += [("port", port) for port in matches]
            else:
                raise TclError(f"{item} names no {default}")
        return result

    def display(self, arg):
        items = split_list(arg)
        kinds = {item.partition(":")[0] for item in items if ":" in item}
        if len(items) > 1 and kinds == {"port"} and all(item.startswith("port:") for item in items):
            buses = {}
            for item in items:
                bus = self.ports[item[5:]]["bus"]
                if bus:
                    buses.setdefault(bus, {port for port, entry in self.ports.items() if entry["bus"] == bus})
            names = {item[5:] for item in items}
            listed = set()
            for bus, bits in sorted(buses.items()):
                if bits <= names:
                    listed.add(f"{bus}[*]")
                    names -= bits
            return "ports(" + " ".join(sorted(listed | names)) + ")"
        return arg if len(items) <= 1 else "{" + " ".join(items) + "}"

    # SDC values
    def record(self, key, value, kind, port=None):
        self.values[key] = {"kind": kind, "port": port, "value": float(value)}

    def port_delay(self, name, args):
        options, positional = self.options(name, args, {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-max",
                                                        "-min", "-add_delay", "-network_latency_included",
                                                        "-source_latency_included"},
                                           {"-clock", "-reference_pin"})
        if len(positional) != 2:
            raise TclError(f"{name} needs a delay and a port list")
        if "-reference_pin" in options:
            raise TclError(f"{name} -reference_pin is not read")
        clock = "none"
        if "-clock" in options:
            clock = self.objects(options["-clock"], "clock")[0][1]
        if options.get("-clock_fall"):
            clock += " fall"
        transitions = [edge for edge in ("rise", "fall") if options.get(f"-{edge}")]
        transition = "" if len(transitions) != 1 else " " + transitions[0]
        sides = [side for side in ("max", "min") if options.get(f"-{side}")] or ["max", "min"]
        delay = float(positional[0])
        direction = "input" if name == "set_input_delay" else "output"
        for kind, port in self.objects(positional[1], "port"):
            if kind != "port":
                raise TclError(f"{name} on {kind} {port}, expected ports")
            for side in sides:
                self.record(f"{name} {port} clock {clock} {side}{transition}", delay, f"{direction} delay {side}",
                            port)
        return ""

    def uncertainty(self, args):
        options, positional = self.options("set_clock_uncertainty", args, {"-setup", "-hold", "-rise", "-fall"},
                                           {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"})
        checks = [check for check in ("setup", "hold") if options.get(f"-{check}")] or ["setup", "hold"]
        edges = [option for option in ("-rise", "-fall") if options.get(option)]
        targets = []
        sources = [option for option in ("-from", "-rise_from", "-fall_from") if option in options]
        sinks = [option for option in ("-to", "-rise_to", "-fall_to") if option in options]
        if sources or sinks:
            if len(sources) != 1 or len(sinks) != 1 or len(positional) != 1:
                raise TclError("set_clock_uncertainty needs one -from and one -to for an interclock value")
            for _, launch in self.objects(options[sources[0]], "clock"):
                for _, capture in self.objects(options[sinks[0]], "clock"):
                    targets.append(f"{sources[0][1:]} {launch} {sinks[0][1:]} {capture}")
        elif len(positional) == 2:
            targets = [f"{kind} {name}" for kind, name in self.objects(positional[1], "clock")]
        else:
            raise TclError("set_clock_uncertainty needs a value and its clocks")
        for target in targets:
            for check in checks:
                key = " ".join(["set_clock_uncertainty", target, check] + [edge[1:] for edge in edges])
                self.record(key, positional[0], "clock uncertainty")
        return ""

    def latency(self, args):
        options, positional = self.options("set_clock_latency", args, {"-source", "-early", "-late", "-min", "-max",
                                                                       "-rise", "-fall", "-dynamic"}, {"-clock"})
        if len(positional) != 2:
            raise TclError("set_clock_latency needs a value and its objects")
        sides = [side for side in ("min", "max") if options.get(f"-{side}")] or ["min", "max"]
        qualifiers = [option[1:] for option in ("-source", "-early", "-late", "-rise", "-fall") if options.get(option)]
        reference = f"clock {self.objects(options['-clock'], 'clock')[0][1]}" if "-clock" in options else ""
        for kind, name in self.objects(positional[1], "clock"):
            for side in sides:
                key = " ".join(filter(None, ["set_clock_latency", kind, name, reference, *qualifiers, side]))
                self.record(key, positional[0], "clock latency")
        return ""


class ExpressionParser:
    LEVELS = (("||",), ("&&",), ("==", "!=", "eq", "ne"), ("<", ">", "<=", ">="), ("+", "-"), ("*", "/", "%"))
    FUNCTIONS = {"abs": abs, "double": float, "int": int, "round": round, "max": max, "min": min,
                 "sqrt": math.sqrt}

    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def ternary(self):
        value = self.binary(0)
        if self.peek() == ("op", "?"):
            self.take()
            first = self.ternary()
            if self.take() != ("op", ":"):
                raise TclError("expected ':' in expression")
            second = self.ternary()
            return first if value else second
        return value

    def binary(self, level):
        if level == len(self.LEVELS):
            return self.unary()
        value = self.binary(level + 1)
        while self.peek()[0] == "op" and self.peek()[1] in self.LEVELS[level]:
            operator = self.take()[1]
            value = self.apply(operator, value, self.binary(level + 1))
        return value

    @staticmethod
    def apply(operator, left, right):
        if operator in ("eq", "ne"):
            same = str(left) == str(right)
            return int(same if operator == "eq" else not same)
        if operator in ("&&", "||"):
            return int(bool(left) and bool(right)) if operator == "&&" else int(bool(left) or bool(right))
        if isinstance(left, str) or isinstance(right, str):
            if operator in ("==", "!="):
                same = str(left) == str(right)
                return int(same if operator == "==" else not same)
            raise TclError(f"can't use non-numeric string as operand of \"{operator}\"")
        if operator == "/" and isinstance(left, int) and isinstance(right, int):
            return left // right
        if operator == "%":
            return left % right
        return {"+": lambda: left + right, "-": lambda: left - right, "*": lambda: left * right,
                "/": lambda: left / right, "==": lambda: int(left == right), "!=": lambda: int(left != right),
                "<": lambda: int(left < right), ">": lambda: int(left > right), "<=": lambda: int(left <= right),
                ">=": lambda: int(left >= right)}[operator]()

    def unary(self):
        kind, token = self.take()
        if kind == "op" and token in ("-", "+", "!"):
            value = self.unary()
            if isinstance(value, str):
                raise TclError(f"can't use non-numeric string as operand of \"{token}\"")
            return -value if token == "-" else value if token == "+" else int(not value)
        if kind == "op" and token == "(":
            value = self.ternary()
            if self.take() != ("op", ")"):
                raise TclError("expected ')' in expression")
            return value
        if kind == "op" and token in self.FUNCTIONS and self.peek() == ("op", "("):
            self.take()
            arguments = [self.ternary()]
            while self.peek() == ("op", ","):
                self.take()
                arguments.append(self.ternary())
            if self.take() != ("op", ")"):
                raise TclError("expected ')' after function arguments")
            return self.FUNCTIONS[token](*arguments)
        if kind == "value":
            return token
        raise TclError(f"unexpected {token!r} in expression")


# View folders

def read_sdc(path, liberty):
    with open(path) as handle:
        script = handle.read()
    interpreter = Interpreter(liberty.pins, os.path.basename(path))
    interpreter.run(script)
    if not interpreter.values:
        raise ViewError(f"{os.path.basename(path)}: no delay, latency or uncertainty values")
    return interpreter.values, sorted(interpreter.others), interpreter.unmatched


def read_scan_json(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except json.JSONDecodeError as error:
        raise ViewError(f"{os.path.basename(path)}: {error}")
    chains = {}
    try:
        for chain in data["chains"]:
            chains[int(chain["chain"])] = {"scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                                           "length": int(chain["length"]),
                                           "polarity": "inverted" if chain["inverts"] else "true"}
        controls = {state: {port: int(value) for port, value in ports.items()}
                    for state, ports in data.get("controls", {}).items()}
    except (AttributeError, KeyError, TypeError, ValueError) as error:
        raise ViewError(f"{os.path.basename(path)}: cannot read its chains and controls ({error})")
    return {"chains": chains, "controls": controls}


def read_scan_table(path):
    chains, controls, section = {}, {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["port", "shift", "capture"]:
                section = "controls"
            elif words[:2] == ["chain", "scan_in"]:
                section = "chains"
            elif not words:
                section = None
            elif section == "controls" and len(words) == 3:
                for state, value in zip(("shift", "capture"), words[1:]):
                    controls.setdefault(state, {})[words[0]] = int(value)
            elif section == "chains" and re.match(r"\d+ +\S+ +\S+ +\d+ +(inverted|true)$", " ".join(words[:5])):
                chains[int(words[0])] = {"scan_in": words[1], "scan_out": words[2], "length": int(words[3]),
                                         "polarity": words[4]}
            elif section:
                raise ViewError(f"{os.path.basename(path)}: cannot read '{line.strip()}'")
    return {"chains": chains, "controls": controls}


def read_scan(folder, design):
    """Chains and controls from the JSON description, checked against the text table where both exist"""
    paths = [os.path.join(folder, f"{design}_scan.{suffix}") for suffix in ("json", "txt")]
    present = [path for path in paths if os.path.exists(path)]
    if not present:
        raise ViewError(f"{folder} holds no {design}_scan.json or {design}_scan.txt")
    descriptions = []
    for path in present:
        say(f"reading {path}")
        descriptions.append(read_scan_json(path) if path.endswith(".json") else read_scan_table(path))
        if not descriptions[-1]["chains"]:
            raise ViewError(f"{os.path.basename(path)}: no chains")
    if len(descriptions) == 2 and descriptions[0] != descriptions[1]:
        raise ViewError(f"{os.path.basename(present[0])} and {os.path.basename(present[1])} disagree on the chains "
                        "or the controls")
    return descriptions[0]


def read_folder(folder, design, corners, modes):
    views = {"liberty": {}, "sdc": {}}
    for corner in corners:
        path = os.path.join(folder, f"{design}_{corner}.lib")
        say(f"reading {path}")
        views["liberty"][corner] = Liberty(path, design)
        liberty = views["liberty"][corner]
        say(f"  {len(liberty.pins)} pins, {len(liberty.arcs)} arcs")
        for mode in modes:
            path = os.path.join(folder, f"{design}_{mode}_{corner}.sdc")
            say(f"reading {path}")
            views["sdc"][(mode, corner)] = read_sdc(path, liberty)
    views["scan"] = read_scan(folder, design)
    return views


# Comparison

class Comparison:
    def __init__(self, tolerance):
        self.tolerance = tolerance
        self.structure = []
        self.changes = []
        self.constraint_changes = []
        self.failures = []

    def structural(self, text):
        self.structure.append(text)
        print(f"  DIFF {text}", flush=True)

    def change(self, section, where, key, kind, reference, new, group=None, pin=None, relative=False):
        entry = {"section": section, "where": where, "key": key, "kind": kind, "group": group, "pin": pin,
                 "reference": reference, "new": new, "change": new - reference}
        self.changes.append(entry)
        worse = WORSE.get(kind, 0)
        if self.tolerance is None or not worse:
            return
        if relative:
            if reference > 0 and (new - reference) / reference > CAPACITANCE_LIMIT:
                self.fail(entry, f"{(new - reference) / reference:+.1%}, limit +{CAPACITANCE_LIMIT:.0%}")
        elif worse * (new - reference) > self.tolerance + 1e-9:
            self.fail(entry, f"{new - reference:+.2f} ps, tolerance {self.tolerance:g} ps")

    def fail(self, entry, reason):
        entry["judged"] = reason
        self.failures.append(entry)

    def failure_groups(self, buses):
        """Failures with the same change on several ports, as one row each"""
        groups = {}
        for entry in self.failures:
            words = entry["key"].split()
            if entry["pin"] in words:
                words.remove(entry["pin"])
            key = (entry["where"], " ".join(words), round(entry["reference"], 6), round(entry["new"], 6),
                   entry["judged"])
            groups.setdefault(key, []).append(entry["pin"] or "")
        return [{"where": where, "value": value, "pins": compress(pins, buses), "reference": reference, "new": new,
                 "judged": judged} for (where, value, reference, new, judged), pins in groups.items()]


def compare_liberty(comparison, corner, reference, new):
    where = f"Liberty {corner}"
    for name in sorted(set(reference.pins) | set(new.pins)):
        if name not in new.pins:
            comparison.structural(f"{where}: pin {name} missing from the new view")
            continue
        if name not in reference.pins:
            comparison.structural(f"{where}: pin {name} added in the new view")
            continue
        before, after = reference.pins[name], new.pins[name]
        for field in ("direction", "bus"):
            if before[field] != after[field]:
                comparison.structural(f"{where}: pin {name} {field} {before[field]} became {after[field]}")
        if before["capacitance"] is not None and after["capacitance"] is not None:
            kind = "input capacitance" if before["direction"] in ("input", "inout") else "output capacitance"
            comparison.change("liberty", where, f"{name} capacitance", kind, before["capacitance"],
                              after["capacitance"], port_group(name), name, relative=True)
        elif (before["capacitance"] is None) != (after["capacitance"] is None):
            comparison.structural(f"{where}: pin {name} capacitance present in one view only")
    for key in sorted(set(reference.arcs) | set(new.arcs)):
        if key not in new.arcs:
            comparison.structural(f"{where}: arc {key} missing from the new view")
        elif key not in reference.arcs:
            comparison.structural(f"{where}: arc {key} added in the new view")
        else:
            arc = reference.arcs[key]
            comparison.change("liberty", where, key, arc["kind"], arc["value"], new.arcs[key]["value"],
                              arc["group"], arc["pin"])


def compare_sdc(comparison, mode, corner, reference, new):
    where = f"SDC {mode} {corner}"
    (before, before_others, before_unmatched), (after, after_others, after_unmatched) = reference, new

    # A port name that the views lack makes the SDC unusable in either release
    for side, unmatched in (("reference", before_unmatched), ("new", after_unmatched)):
        for pattern in unmatched:
            comparison.structural(f"{where}: {pattern} matches no port of the {side} views")
    for key in sorted(set(before) | set(after)):
        if key not in after:
            comparison.structural(f"{where}: {key} missing from the new SDC")
        elif key not in before:
            comparison.structural(f"{where}: {key} added in the new SDC")
        else:
            entry = before[key]
            comparison.change("sdc", where, key, entry["kind"], entry["value"], after[key]["value"],
                              port_group(entry["port"]) if entry["port"] else None, entry["port"])

    # Every other constraint line must read the same once evaluated, but for its numbers
    # A line whose numbers alone changed, such as a clock's period in another speed grade, is reported as a
    # changed value. Any other line that only one side holds is a structural difference.
    gone = sorted(set(before_others) - set(after_others))
    come = sorted(set(after_others) - set(before_others))
    shapes = {}
    for line in come:
        shapes.setdefault(NUMBER.sub("#", line), []).append(line)
    for line in gone:
        matches = shapes.get(NUMBER.sub("#", line))
        if matches:
            now = matches.pop(0)
            comparison.constraint_changes.append({"where": where, "reference": line, "new": now})
            say(f"  {where}: '{line}' became '{now}'")
        else:
            comparison.structural(f"{where}: '{line}' missing from the new SDC")
    for lines in shapes.values():
        for line in lines:
            comparison.structural(f"{where}: '{line}' added in the new SDC")


def compare_scan(comparison, reference, new):
    before, after = reference["chains"], new["chains"]
    if len(before) != len(after):
        comparison.structural(f"scan: {len(before)} chains became {len(after)}")
    if reference["controls"] != new["controls"]:
        comparison.structural(f"scan: controls {reference['controls']} became {new['controls']}")
    rows = []
    for chain in sorted(set(before) | set(after)):
        if chain not in before or chain not in after:
            comparison.structural(f"scan: chain {chain} {'missing from' if chain in before else 'added in'} "
                                  f"the new description")
            continue
        old, now = before[chain], after[chain]
        for field in ("scan_in", "scan_out"):
            if old[field] != now[field]:
                comparison.structural(f"scan: chain {chain} {field} {old[field]} became {now[field]}")
        rows.append({"chain": chain, "scan_in": old["scan_in"], "reference_length": old["length"],
                     "new_length": now["length"], "reference_polarity": old["polarity"],
                     "new_polarity": now["polarity"]})
        if old["length"] != now["length"] or old["polarity"] != now["polarity"]:
            say(f"  scan chain {chain}: length {old['length']} to {now['length']}, "
                f"{old['polarity']} to {now['polarity']}")
    return rows


def extremes(entries, buses):
    """Changed entries, and the largest increase and decrease with the names that share each"""
    changed = [entry for entry in entries if abs(entry["change"]) > 1e-9]
    up = max(changed, key=lambda entry: entry["change"], default=None)
    down = min(changed, key=lambda entry: entry["change"], default=None)
    up = up if up and up["change"] > 0 else None
    down = down if down and down["change"] < 0 else None
    return {"count": len(entries), "changed": len(changed), "increase": up, "decrease": down,
            "increase_names": sharing(changed, up, buses), "decrease_names": sharing(changed, down, buses)}


def sharing(changed, extreme, buses):
    if extreme is None:
        return ""
    names = [entry["pin"] or " ".join(entry["key"].split()[1:-1]) for entry in changed
             if abs(entry["change"] - extreme["change"]) < 1e-9]
    return compress(names, buses)


def summarize_liberty(changes, corners, buses):
    kinds, groups = [], []
    for corner in corners:
        entries = [entry for entry in changes if entry["where"] == f"Liberty {corner}"]
        for kind in KIND_ORDER:
            chosen = [entry for entry in entries if entry["kind"] == kind]
            if chosen:
                kinds.append({"corner": corner, "kind": kind, **extremes(chosen, buses)})
        timing = [entry for entry in entries if "capacitance" not in entry["kind"] and
                  entry["kind"] != "clock insertion"]
        for group in PORT_GROUPS:
            chosen = [entry for entry in timing if entry["group"] == group]
            if chosen:
                groups.append({"corner": corner, "group": group, **extremes(chosen, buses)})
    return kinds, groups


def summarize_sdc(changes, buses):
    rows = {}
    for entry in changes:
        if entry["section"] != "sdc":
            continue
        command = entry["key"].split()[0]
        side = entry["kind"].split()[-1] if entry["kind"].endswith(("max", "min")) else entry["key"].split()[-1]
        rows.setdefault((entry["where"], command, side), []).append(entry)
    return [{"where": where, "command": command, "side": side, **extremes(entries, buses)}
            for (where, command, side), entries in rows.items()]


def extreme_text(row, direction, unit):
    entry = row[direction]
    if entry is None:
        return "none"
    text = f"{entry['change']:+.2f} ps" if unit == "ps" else f"{entry['change']:+.3f} fF"
    if unit == "fF" and entry["reference"]:
        text += f" ({entry['change'] / entry['reference']:+.1%})"
    return text


def extreme_phrase(row, direction, unit):
    text = extreme_text(row, direction, unit)
    return text if row[direction] is None else f"{text} on {row[direction + '_names']}"


def simple_table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def write_rst(path, args, comparison, failure_rows, kinds, groups, latency, sdc_rows, scan_rows):
    lines = [f"The views in ``{args.new}`` are compared with the reference views in ``{args.reference}`` "
             f"at the corners {', '.join(args.corners)} and in the modes {', '.join(args.modes)}. "
             f"Each Liberty table is read by linear interpolation at a {TRANSITION_PS:g} ps input transition and "
             f"a {LOAD_FF:g} fF load for delays, at {TRANSITION_PS:g} ps on both transitions for constraints and "
             f"at {TRANSITION_PS:g} ps for the clock insertion latency. A change is the new value less the "
             f"reference value.", ""]

    # Describe the structure and the judgement
    if comparison.structure:
        lines += [f"The views differ in structure at {len(comparison.structure)} points, so the new release is "
                  "no drop-in replacement:", ""]
        lines += [f"* {text}" for text in comparison.structure[:TABLE_ROWS]]
        if len(comparison.structure) > TABLE_ROWS:
            lines.append(f"* and {len(comparison.structure) - TABLE_ROWS} more")
        lines.append("")
    else:
        lines += ["Pins, directions, buses, timing arcs, SDC constraints and their ports, and the scan chains with "
                  "their ports and controls are the same in both releases.", ""]
    if args.tolerance_ps is None:
        lines += ["The numeric changes below are reported only and were not judged.", ""]
    elif comparison.failures:
        lines += [f"{len(comparison.failures)} values worsen for the chip by more than {args.tolerance_ps:g} ps, "
                  f"or by more than {CAPACITANCE_LIMIT:.0%} for input capacitance.", ""]
        rows = [[row["where"], row["value"], row["pins"] or "-", f"{row['reference']:.2f}", f"{row['new']:.2f}",
                 row["judged"]] for row in failure_rows[:TABLE_ROWS]]
        lines += simple_table("Values beyond the tolerance",
                              ["View", "Value", "Pins", "Reference", "New", "Change"], rows)
        if len(failure_rows) > TABLE_ROWS:
            lines += [f"A further {len(failure_rows) - TABLE_ROWS} rows are left out here.", ""]
    else:
        lines += [f"No value worsens for the chip by more than {args.tolerance_ps:g} ps, and no input capacitance "
                  f"grows by more than {CAPACITANCE_LIMIT:.0%}.", ""]

    # List the Liberty changes
    changed = [row for row in kinds if row["changed"]]
    if changed:
        rows = [[row["corner"], row["kind"], f"{row['changed']} of {row['count']}",
                 extreme_text(row, "increase", "fF" if "capacitance" in row["kind"] else "ps"),
                 row["increase_names"] or "-",
                 extreme_text(row, "decrease", "fF" if "capacitance" in row["kind"] else "ps"),
                 row["decrease_names"] or "-"] for row in changed]
        lines += simple_table("Liberty changes by arc kind", ["Corner", "Kind", "Changed", "Largest increase", "Pins",
                                                              "Largest decrease", "Pins"], rows)
        rows = [[row["corner"], row["group"], f"{row['changed']} of {row['count']}",
                 extreme_text(row, "increase", "ps") +
                 (f" {row['increase']['kind']} on {row['increase_names']}" if row["increase"] else ""),
                 extreme_text(row, "decrease", "ps") +
                 (f" {row['decrease']['kind']} on {row['decrease_names']}" if row["decrease"] else "")]
                for row in groups]
        lines += simple_table("Liberty timing changes by port group",
                              ["Corner", "Group", "Changed", "Largest increase", "Largest decrease"], rows)
    else:
        total = sum(row["count"] for row in kinds)
        lines += [f"None of the {total} Liberty arc and capacitance values changes.", ""]
    if latency:
        rows = [[row["corner"], row["pin"], row["path"], " / ".join(f"{value:.2f}" for value in row["reference"]),
                 " / ".join(f"{value:.2f}" for value in row["new"]),
                 " / ".join(f"{value:+.2f}" for value in row["change"])] for row in latency]
        lines += simple_table("Clock insertion latency in ps, rise / fall",
                              ["Corner", "Clock", "Path", "Reference", "New", "Change"], rows)
    else:
        lines += ["The reference Liberty carries no clock insertion latency.", ""]

    # List the SDC changes
    changed = [row for row in sdc_rows if row["changed"]]
    if changed:
        rows = [[row["where"][4:], row["command"], row["side"], f"{row['changed']} of {row['count']}",
                 extreme_phrase(row, "increase", "ps"), extreme_phrase(row, "decrease", "ps")]
                for row in changed]
        lines += simple_table("SDC value changes", ["Mode, corner", "Command", "Side", "Changed", "Largest increase",
                                                    "Largest decrease"], rows)
    else:
        total = sum(row["count"] for row in sdc_rows)
        lines += [f"None of the {total} SDC delay, latency and uncertainty values changes.", ""]

    # List the constraint lines whose numbers changed
    if comparison.constraint_changes:
        rows = [[entry["where"], entry["reference"], entry["new"]] for entry in comparison.constraint_changes]
        lines += simple_table("Constraint lines whose numbers alone changed", ["Mode, corner", "Reference", "New"],
                              rows)

    # List the scan chains that changed
    changed = [row for row in scan_rows if row["reference_length"] != row["new_length"] or
               row["reference_polarity"] != row["new_polarity"]]
    if changed:
        rows = [[str(row["chain"]), row["scan_in"], f"{row['reference_length']} to {row['new_length']}",
                 f"{row['reference_polarity']} to {row['new_polarity']}"] for row in changed]
        lines += simple_table(f"Scan chains that changed, of {len(scan_rows)}",
                              ["Chain", "Scan input", "Length", "Output"], rows)
    else:
        lines += [f"The {len(scan_rows)} scan chains keep their lengths and output polarities.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def clock_latency(changes, corners):
    rows = []
    for corner in corners:
        entries = [entry for entry in changes if entry["where"] == f"Liberty {corner}" and
                   entry["kind"] == "clock insertion"]
        for pin in sorted({entry["pin"] for entry in entries}):
            for path in ("max", "min"):
                chosen = [entry for entry in entries if entry["pin"] == pin and f" {path}_clock_tree_path " in
                          f" {entry['key']} "]
                chosen.sort(key=lambda entry: entry["key"].endswith("cell_fall"))
                if chosen:
                    rows.append({"corner": corner, "pin": pin, "path": path,
                                 "reference": [entry["reference"] for entry in chosen],
                                 "new": [entry["new"] for entry in chosen],
                                 "change": [entry["change"] for entry in chosen]})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, metavar="DIR")
    parser.add_argument("--new", required=True, metavar="DIR")
    parser.add_argument("--design", default="ldpc_decoder")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance-ps", type=float, metavar="X")
    parser.add_argument("--table", metavar="OUT.rst")
    parser.add_argument("--json", metavar="OUT.json")
    args = parser.parse_args()
    if args.tolerance_ps is not None and args.tolerance_ps < 0:
        parser.error("--tolerance-ps must not be negative")

    # Read both releases
    try:
        reference = read_folder(args.reference, args.design, args.corners, args.modes)
        new = read_folder(args.new, args.design, args.corners, args.modes)
    except OSError as error:
        say(f"FAIL cannot read {error.filename}: {error.strerror}")
        return 1
    except (UnicodeDecodeError, ValueError, ViewError) as error:
        say(f"FAIL {error}")
        return 1

    # Compare them view by view
    comparison = Comparison(args.tolerance_ps)
    for corner in args.corners:
        say(f"comparing Liberty at {corner}")
        compare_liberty(comparison, corner, reference["liberty"][corner], new["liberty"][corner])
        for mode in args.modes:
            say(f"comparing SDC {mode} at {corner}")
            compare_sdc(comparison, mode, corner, reference["sdc"][(mode, corner)], new["sdc"][(mode, corner)])
    say("comparing scan chains")
    scan_rows = compare_scan(comparison, reference["scan"], new["scan"])

    # Summarize the changes
    buses = reference["liberty"][args.corners[0]].buses
    kinds, groups = summarize_liberty(comparison.changes, args.corners, buses)
    latency = clock_latency(comparison.changes, args.corners)
    sdc_rows = summarize_sdc(comparison.changes, buses)
    failure_rows = comparison.failure_groups(buses)
    for corner in args.corners:
        rows = [row for row in kinds if row["corner"] == corner]
        say(f"Liberty {corner}: {sum(row['changed'] for row in rows)} of {sum(row['count'] for row in rows)} "
            f"arc and capacitance values changed")
    for row in kinds:
        if not row["changed"]:
            continue
        unit = "fF" if "capacitance" in row["kind"] else "ps"
        say(f"{row['corner']} {row['kind']}: {row['changed']} of {row['count']} changed, largest increase "
            f"{extreme_phrase(row, 'increase', unit)}, largest decrease {extreme_phrase(row, 'decrease', unit)}")
    for row in latency:
        say(f"{row['corner']} {row['pin']} {row['path']} insertion latency (rise, fall): "
            f"{', '.join(f'{value:.2f}' for value in row['reference'])} ps to "
            f"{', '.join(f'{value:.2f}' for value in row['new'])} ps")
    for row in sdc_rows:
        if row["changed"]:
            say(f"{row['where']} {row['command']} {row['side']}: {row['changed']} of {row['count']} changed, "
                f"largest increase {extreme_phrase(row, 'increase', 'ps')}, "
                f"largest decrease {extreme_phrase(row, 'decrease', 'ps')}")
    sdc_count = sum(row["count"] for row in sdc_rows)
    sdc_changed = sum(row["changed"] for row in sdc_rows)
    say(f"SDC: {sdc_changed} of {sdc_count} values changed")
    if comparison.constraint_changes:
        say(f"SDC: {len(comparison.constraint_changes)} other constraint lines changed in their numbers alone")
    scan_changed = sum(1 for row in scan_rows if row["reference_length"] != row["new_length"] or
                       row["reference_polarity"] != row["new_polarity"])
    say(f"scan: {len(reference['scan']['chains'])} chains in the reference, {len(new['scan']['chains'])} in the new "
        f"views, {scan_changed} changed in length or polarity")
    changed = sum(1 for entry in comparison.changes if abs(entry["change"]) > 1e-9) + scan_changed
    say(f"{len(comparison.changes)} values compared, {changed} changed")

    # Write the table and the full record
    if args.table:
        write_rst(args.table, args, comparison, failure_rows, kinds, groups, latency, sdc_rows, scan_rows)
        say(f"wrote {args.table}")
    passed = not comparison.structure and not comparison.failures
    if args.json:
        record = {"reference": args.reference, "new": args.new, "design": args.design, "corners": args.corners,
                  "modes": args.modes, "tolerance_ps": args.tolerance_ps,
                  "points": {"delay": {"input_transition_ps": TRANSITION_PS, "load_ff": LOAD_FF},
                             "constraint": {"related_transition_ps": TRANSITION_PS,
                                            "constrained_transition_ps": TRANSITION_PS},
                             "clock_insertion": {"input_transition_ps": TRANSITION_PS},
                             "method": "linear interpolation"},
                  "structure": comparison.structure, "failures": comparison.failures, "failure_groups": failure_rows,
                  "changes": comparison.changes, "constraint_changes": comparison.constraint_changes,
                  "liberty_kinds": kinds, "liberty_groups": groups,
                  "clock_latency": latency, "sdc": sdc_rows, "scan": scan_rows,
                  "result": "PASS" if passed else "FAIL"}
        with open(args.json, "w") as handle:
            json.dump(record, handle, indent=1)
        say(f"wrote {args.json}")

    # Judge
    if args.tolerance_ps is None:
        say("numeric changes reported only, not judged (no --tolerance-ps)")
    else:
        for row in failure_rows:
            print(f"  WORSE {row['where']} {row['value']}{' on ' + row['pins'] if row['pins'] else ''}: "
                  f"{row['reference']:.2f} to {row['new']:.2f} ({row['judged']})", flush=True)
        say(f"{len(comparison.failures)} values worsen for the chip beyond {args.tolerance_ps:g} ps "
            f"or {CAPACITANCE_LIMIT:.0%} input capacitance")
    if comparison.structure:
        say(f"FAIL {len(comparison.structure)} structural differences")
    if comparison.failures:
        say(f"FAIL {len(comparison.failures)} values beyond the tolerance")
    if passed:
        say("PASS same structure" + ("" if args.tolerance_ps is None else ", every change within the tolerance"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
