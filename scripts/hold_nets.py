#!/usr/bin/env python3
"""Scratch DEF with the unchanged nets held as special wiring"""

import argparse
import re
import sys
import time

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
ROUTING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
UNHANDLED_OPTIONS = {"SUBNET", "VPIN", "SHIELDNET", "XTALK", "PATTERN", "ORIGINAL"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ConversionError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths, units):
    layers = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        text = re.sub(r'"[^"]*"', '""', text)

        # Read each layer's type, width and wire extension
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            layer = {"type": None, "width": None, "extension": None}
            for statement in body.split(";"):
                words = statement.split()
                if len(words) == 2 and words[0] == "TYPE":
                    layer["type"] = words[1]
                elif len(words) == 2 and words[0] == "WIDTH":
                    layer["width"] = round(float(words[1]) * units)
                elif len(words) == 2 and words[0] == "WIREEXTENSION":
                    layer["extension"] = round(float(words[1]) * units)
            layers[name] = layer

        # Read the layers of each fixed via
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    return layers, vias


def section(lines, keyword):
    start = next((index for index, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    if start is None:
        return None, None
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + keyword))
    return start, end


def statements(lines):
    current = []
    for line in lines:
        if not current and not line.strip():
            continue
        if not current and not line.lstrip().startswith("- "):
            raise ConversionError(f"unexpected line: {line.strip()[:80]}")
        current.append(line)
        tokens = TOKEN.findall(line)
        if tokens and tokens[-1] == ";":
            yield "".join(current)
            current = []
    if current:
        raise ConversionError("unterminated statement at the end of a section")


def read_def_vias(lines, vias):
    start, end = section(lines, "VIAS")
    if start is None:
        return
    for text in statements(lines[start + 1:end]):
        words = text.split()
        if "LAYERS" in words:
            index = words.index("LAYERS")
            vias[words[1]] = words[index + 1:index + 4]
        else:
            vias[words[1]] = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]


def read_def_rules(lines):
    rules = {}
    start, end = section(lines, "NONDEFAULTRULES")
    if start is None:
        return rules
    for text in statements(lines[start + 1:end]):
        words = text.split()
        rule = rules.setdefault(words[1], {})
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                layer = {"width": int(words[index + 3])}
                following = words[index + 4:words.index("+", index + 1) if "+" in words[index + 1:] else len(words)]
                if "WIREEXT" in following:
                    layer["extension"] = int(following[following.index("WIREEXT") + 1])
                rule[words[index + 1]] = layer
    return rules


class Converter:
    def __init__(self, layers, vias, rules):
        self.layers = layers
        self.vias = vias
        self.rules = rules

    def width(self, layer, rule):
        if self.layers.get(layer, {}).get("width") is None:
            raise ConversionError(f"layer {layer} has no width in the LEF")
        if self.layers[layer]["extension"] is not None:
            raise ConversionError(f"layer {layer} has a WIREEXTENSION, which is not handled")
        if rule is None:
            return self.layers[layer]["width"]
        if rule not in self.rules:
            raise ConversionError(f"non-default rule {rule} is not in the DEF")
        entry = self.rules[rule].get(layer)
        if entry is None:
            return self.layers[layer]["width"]
        if "extension" in entry:
            raise ConversionError(f"rule {rule} has a WIREEXT on {layer}, which is not handled")
        return entry["width"]

    def other_layer(self, via, layer):
        routing = [name for name in self.vias.get(via, []) if self.layers.get(name, {}).get("type") == "ROUTING"]
        if len(routing) != 2 or layer not in routing:
            raise ConversionError(f"via {via} does not join {layer} to another routing layer")
        return routing[1] if routing[0] == layer else routing[0]

    def path(self, tokens, net_rule, wires, rects):
        layer = tokens[0]
        rule = net_rule
        index = 1
        if index < len(tokens) and tokens[index] == "TAPER":
            rule = None
            index += 1
        elif index < len(tokens) and tokens[index] == "TAPERRULE":
            rule = tokens[index + 1]
            index += 2
        if index < len(tokens) and tokens[index] == "STYLE":
            raise ConversionError("STYLE wiring is not handled")

        # Walk the points, vias, patches and virtual points
        point = None
        mask = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3) or point is None and "*" in values:
                    raise ConversionError(f"bad point {' '.join(tokens[index:end + 1])}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if point is not None:
                    self.segment(layer, rule, point, (x, y, extension), mask, wires, rects)
                point = (x, y, extension)
                mask = None
                index = end + 1
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token == "RECT":
                end = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
                rects.append((layer, mask, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                mask = None
                index = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                x_token, y_token = tokens[index + 2:end]
                point = (point[0] if x_token == "*" else int(x_token), point[1] if y_token == "*" else int(y_token),
                         None)
                index = end + 1
            else:
                if point is None:
                    raise ConversionError(f"via {token} has no point")
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                    if tokens[index + 1] != "N":
                        raise ConversionError(f"rotated via {token} {tokens[index + 1]} is not handled")
                    index += 1
                via_mask = f"MASK {mask} " if mask else ""
                wires.append(f"{layer} 0 ( {point[0]} {point[1]} ) {via_mask}{token}")
                layer = self.other_layer(token, layer)
                mask = None
                index += 1

    def segment(self, layer, rule, start, end, mask, wires, rects):
        # Give both ends their extension, since a special wire ends flush at its points
        width = self.width(layer, rule)
        if width % 2:
            raise ConversionError(f"odd width {width} on {layer}")
        half = width // 2
        if start[:2] == end[:2]:
            if start[2] is not None or end[2] is not None:
                raise ConversionError(f"zero-length segment with an extension at {start[:2]}")
            x, y = start[:2]
            rects.append((layer, mask, (x - half, y - half, x + half, y + half)))
            return
        if start[0] != end[0] and start[1] != end[1]:
            raise ConversionError(f"diagonal segment from {start[:2]} to {end[:2]}")
        start_extension = half if start[2] is None else start[2]
        end_extension = half if end[2] is None else end[2]
        mask_text = f"MASK {mask} " if mask else ""
        wires.append(f"{layer} {width} ( {start[0]} {start[1]} {start_extension} ) "
                     f"{mask_text}( {end[0]} {end[1]} {end_extension} )")


def parse_net(text):
    tokens = TOKEN.findall(text)
    if tokens[0] != "-" or tokens[-1] != ";":
        raise ConversionError(f"bad net statement: {text[:80]}")
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(" ".join(tokens[index:end + 1]))
        index = end + 1

    options = []
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise ConversionError(f"net {name}: unexpected {tokens[index]}")
        end = index + 1
        while end < len(tokens) - 1 and tokens[end] != "+":
            end += 1
        options.append(tokens[index + 1:end])
        index = end
    return name, connections, options


def hold_statement(converter, name, connections, options):
    use = "SIGNAL"
    rule = None
    wires = []
    rects = []
    for option in options:
        keyword = option[0]
        if keyword in UNHANDLED_OPTIONS:
            raise ConversionError(f"net {name}: + {keyword} is not handled")
        if keyword == "USE":
            use = option[1]
        elif keyword == "NONDEFAULTRULE":
            rule = option[1]
    for option in options:
        if option[0] in ROUTING_STATUS:
            path = []
            for word in option[1:] + ["NEW"]:
                if word != "NEW":
                    path.append(word)
                elif path:
                    converter.path(path, rule, wires, rects)
                    path = []

    # Write routing as ROUTED special wiring, since the router stalls on FIXED wires
    groups = [" ".join(connections[index:index + 8]) for index in range(0, len(connections), 8)] or [""]
    lines = [f"    - {name} {groups[0]}".rstrip()] + [f"      {group}" for group in groups[1:]]
    lines[-1] += f" + USE {use}"
    for index, wire in enumerate(wires):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + wire)
    for layer, mask, (x1, y1, x2, y2) in rects:
        mask_text = f" + MASK {mask}" if mask else ""
        lines.append(f"      + RECT {layer}{mask_text} ( {x1} {y1} ) ( {x2} {y2} )")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n", len(wires), len(rects)


def hold(lines, changed, converter):
    nets_start, nets_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    if nets_start is None:
        raise ConversionError("the DEF has no NETS section")
    special_names = set()
    if special_start is not None:
        special_names = {unescape(TOKEN.findall(text)[1]) for text in statements(lines[special_start + 1:special_end])}

    # Sort the nets into changed and held ones
    kept = []
    held = []
    found = set()
    counts = {"routed": 0, "unrouted": 0, "wires": 0, "rects": 0}
    for text in statements(lines[nets_start + 1:nets_end]):
        name, connections, options = parse_net(text)
        plain = unescape(name)
        routed = any(option[0] in ROUTING_STATUS for option in options)
        if plain in changed:
            if routed:
                raise ConversionError(f"changed net {name} still has routing")
            found.add(plain)
            kept.append(text)
            continue
        if plain in special_names:
            raise ConversionError(f"net {name} is also a special net")
        statement, wires, rects = hold_statement(converter, name, connections, options)
        held.append(statement)
        counts["routed" if routed else "unrouted"] += 1
        counts["wires"] += wires
        counts["rects"] += rects
    missing = sorted(changed - found)
    if missing:
        raise ConversionError(f"{len(missing)} changed nets are not in the DEF, first {missing[0]}")

    # Put the held nets behind the special nets and leave the changed ones as regular nets
    if special_start is None:
        output = lines[:nets_start] + [f"SPECIALNETS {len(held)} ;\n"] + held + ["END SPECIALNETS\n"]
    else:
        special_count = int(lines[special_start].split()[1])
        output = (lines[:special_start] + [f"SPECIALNETS {special_count + len(held)} ;\n"]
                  + lines[special_start + 1:special_end] + held + lines[special_end:nets_start])
    output += [f"NETS {len(kept)} ;\n"] + kept + lines[nets_end:]
    return output, counts, len(kept)


def main():
    parser = argparse.ArgumentParser(description="Write a scratch DEF in which every net but the changed ones is a "
                                                 "special net with the same shapes")
    parser.add_argument("patched_def", help="DEF with the final connectivity, the changed nets unrouted")
    parser.add_argument("--changed", required=True, help="text file of the changed nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for widths and vias")
    parser.add_argument("--out", required=True, help="scratch DEF to write")
    args = parser.parse_args()
    started = time.time()

    with open(args.changed) as handle:
        changed = {unescape(line.strip()) for line in handle if line.strip() and not line.startswith("#")}
    print(f"hold_nets: {len(changed)} changed nets in {args.changed}")
    if not changed:
        sys.exit("hold_nets: no changed nets")

    with open(args.patched_def) as handle:
        lines = handle.readlines()
    print(f"hold_nets: read {len(lines)} lines of {args.patched_def}")
    try:
        units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
        layers, vias = read_lef(args.lef, units)
        read_def_vias(lines, vias)
        converter = Converter(layers, vias, read_def_rules(lines))
        output, counts, kept = hold(lines, changed, converter)
    except (ConversionError, ValueError, IndexError, StopIteration) as error:
        sys.exit(f"hold_nets: {error}")

    with open(args.out, "w") as out:
        out.writelines(output)
    print(f"hold_nets: held {counts['routed']} routed and {counts['unrouted']} unrouted nets as special nets "
          f"({counts['wires']} wires and vias, {counts['rects']} patches)")
    print(f"hold_nets: left {kept} changed nets to route, wrote {args.out} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
