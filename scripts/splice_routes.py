#!/usr/bin/env python3
"""Changed nets' new routes spliced into the patched DEF"""

import argparse
import re
import sys
import time

from hold_nets import ORIENTS, TOKEN, ConversionError, read_def_vias, read_lef, section, statements, unescape

ROUTING = re.compile(r"(?<!\S)\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)(?!\S)")
OPTION = re.compile(r"(?<!\S)\+(?!\S)")
STATUS_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
PLAIN_WORDS = {"+", "(", ")", "*", "TAPER", "RECT", "VIRTUAL"}
UPPER_LAYERS = {"M6", "M7", "V5", "V6"}


def connections(text):
    tokens = TOKEN.findall(text)
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pins.append(tuple(unescape(token) for token in tokens[index + 1:end]))
        index = end + 1
    return sorted(pins)


def routing_part(text):
    # Take the routing from its status keyword up to the next option or the closing semicolon
    match = ROUTING.search(text)
    if match is None:
        return None
    following = OPTION.search(text, match.end())
    end = following.start() if following else len(text.rstrip()) - 1
    return text[match.start():end].rstrip()


def summary(routing, vias):
    layers = set()
    length = 0
    via_count = 0
    point = None
    words = TOKEN.findall(routing)
    index = 0
    while index < len(words):
        word = words[index]
        if word in STATUS_WORDS:
            layers.add(words[index + 1])
            point = None
            index += 1
        elif word in ("TAPERRULE", "MASK", "STYLE"):
            index += 1
        elif word == "(":
            end = words.index(")", index)
            if words[index - 1] != "RECT":
                x = point[0] if words[index + 1] == "*" else int(words[index + 1])
                y = point[1] if words[index + 2] == "*" else int(words[index + 2])
                if point is not None and words[index - 1] != "VIRTUAL":
                    length += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
            index = end
        elif word in vias:
            layers.update(vias[word])
            via_count += 1
        elif not (word in PLAIN_WORDS or word in ORIENTS or re.fullmatch(r"-?\d+", word)):
            raise ConversionError(f"unknown via or keyword {word} in the routing")
        index += 1
    return layers, length, via_count


def main():
    parser = argparse.ArgumentParser(description="Write the patched DEF with the routing of the changed nets "
                                                 "taken from the routed scratch DEF")
    parser.add_argument("patched_def", help="DEF with the final connectivity, the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch DEF after routing")
    parser.add_argument("--changed", required=True, help="text file of the changed nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers of vias")
    parser.add_argument("--out", required=True, help="final DEF to write")
    args = parser.parse_args()
    started = time.time()

    with open(args.changed) as handle:
        changed = {unescape(line.strip()) for line in handle if line.strip() and not line.startswith("#")}
    with open(args.routed) as handle:
        routed_lines = handle.readlines()
    with open(args.patched_def) as handle:
        lines = handle.readlines()
    print(f"splice_routes: {len(changed)} changed nets, {len(lines)} lines in {args.patched_def}")
    failures = []

    try:
        units = next(int(line.split()[3]) for line in routed_lines if line.startswith("UNITS DISTANCE MICRONS"))
        layers, vias = read_lef(args.lef, units)
        read_def_vias(routed_lines, vias)

        # Collect the new routes, which must belong to changed nets alone
        start, end = section(routed_lines, "NETS")
        routes = {}
        for text in statements(routed_lines[start + 1:end]):
            name = unescape(TOKEN.findall(text)[1])
            if name not in changed:
                failures.append(f"the routed DEF has a regular net {name} that is not a changed net")
            routes[name] = (routing_part(text), connections(text))

        # Check that routing added no cell
        counts = [next(line for line in text if line.startswith("COMPONENTS ")).split()[1]
                  for text in (lines, routed_lines)]
        if counts[0] != counts[1]:
            failures.append(f"the routed DEF has {counts[1]} components, the patched one {counts[0]}")

        # Report each changed net's layers
        for name in sorted(changed & set(routes)):
            routing = routes[name][0]
            if routing is None:
                failures.append(f"{name} has no routing")
                continue
            used, length, via_count = summary(routing, vias)
            print(f"splice_routes: {name}: {length / units:.2f} um of wire and {via_count} vias on "
                  f"{' '.join(sorted(used))}")
            if used & UPPER_LAYERS:
                failures.append(f"{name} uses {' '.join(sorted(used & UPPER_LAYERS))}")

        # Put the routing behind each changed net's own statement
        start, end = section(lines, "NETS")
        output = lines[:start + 1]
        spliced = set()
        for text in statements(lines[start + 1:end]):
            name = unescape(TOKEN.findall(text)[1])
            if name not in changed:
                output.append(text)
                continue
            if routing_part(text) is not None:
                failures.append(f"{name} has routing in the patched DEF")
            elif name in routes and routes[name][1] != connections(text):
                failures.append(f"{name} has other pins in the routed DEF")
            elif name in routes and routes[name][0] is not None:
                head = text.rstrip()[:-1].rstrip()
                output.append(f"{head}\n      {routes[name][0]} ;\n")
                spliced.add(name)
        output.extend(lines[end:])
    except (ConversionError, ValueError, IndexError, StopIteration) as error:
        sys.exit(f"splice_routes: {error}")

    for name in sorted(changed - set(routes)):
        failures.append(f"{name} is not in the routed DEF")
    for name in sorted(changed & set(routes) - spliced):
        if not any(failure.startswith(name + " ") for failure in failures):
            failures.append(f"{name} is not in the patched DEF")
    if failures:
        for failure in failures:
            print(f"splice_routes: FAIL, {failure}")
        sys.exit(1)

    with open(args.out, "w") as out:
        out.writelines(output)
    print(f"splice_routes: spliced {len(spliced)} nets, wrote {args.out} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
