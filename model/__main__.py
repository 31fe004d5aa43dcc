"""Reference model commands"""

import argparse
import json
import os
import sys

import numpy as np

from . import code as code_module
from . import dsq128, table, vectors
from .frame import Block, Transmitter, points_from_beats

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROM_PATH = os.path.join("rtl", "perm_table_rom.svh")
TABLES_PATH = os.path.join("model", "code_tables.json")
CASES_PATH = os.path.join("tests", "cases")


def say(text):
    print(text, flush=True)


def check(arguments):
    say("deriving H")
    code = code_module.search(report=say)
    say(f"generator row u = {code.multiplier}, cosets {code.leaders}")
    say(f"block column order (RS positions): {list(code.order)}")
    figures = code_module.acceptance(code.matrix(), code.parity_columns())
    for name, value in figures.items():
        say(f"  {name}: {value}")
    if not np.array_equal(code.matrix(), code_module.location_vector_matrix(
            code.multiplier, code.leaders, code.order)):
        raise code_module.AcceptanceError("A and B do not describe the location-vector matrix")
    table.check(code, table.entries(code), report=say)
    say("acceptance checks passed")


def code_tables_text(code):
    lines = ['{"generated": "' + vectors.GENERATOR_COMMAND + ', do not edit",']
    fields = [
        ("field", {"polynomial": "X^6 + X + 1", "alpha": 2}),
        ("generator_row_multiplier", code.multiplier),
        ("generator_row_rs_order", code.generator_row),
        ("coset_leaders", list(code.leaders)),
        ("rs_position_of_block_column", list(code.order)),
        ("information_bits_of_block_column", list(code.information)),
        ("A", code.A),
        ("B", code.B),
    ]
    for index, (name, value) in enumerate(fields):
        tail = "," if index < len(fields) - 1 else ""
        lines.append(f' "{name}": {json.dumps(value)}{tail}')
    lines.append("}")
    return "\n".join(lines) + "\n"


def generate(arguments):
    root = arguments.root
    block = Block()
    say(f"writing generated files under {root}")

    os.makedirs(os.path.join(root, "rtl"), exist_ok=True)
    with open(os.path.join(root, ROM_PATH), "w") as handle:
        handle.write(table.rom_text(block.table, vectors.GENERATOR_COMMAND))
    say(f"  {ROM_PATH}")

    os.makedirs(os.path.join(root, "model"), exist_ok=True)
    with open(os.path.join(root, TABLES_PATH), "w") as handle:
        handle.write(code_tables_text(block.code))
    say(f"  {TABLES_PATH}")

    vectors.generate(block, os.path.join(root, CASES_PATH), report=lambda text: say("  " + text))
    say("done")


def verify(arguments):
    block = Block()
    vectors.verify(block, os.path.join(arguments.root, CASES_PATH), report=say)


def directed(arguments):
    block = Block()
    frame = vectors.directed_frame(block, report=say)
    result = block.run(frame[0], vectors.DIRECTED_CONFIG, trace=True)
    decoding = result.decoding
    say(f"dec_fail {int(result.dec_fail)}, iterations {result.iterations}, "
        f"word fails {code_module.syndrome_weight(block.code, result.codeword)} checks, "
        f"flawed flush fails {code_module.syndrome_weight(block.code, decoding.flawed_word)} checks")
    for lane in decoding.flawed_lanes:
        say("  " + ", ".join(f"{key} {value}" for key, value in lane.items()))


def search_directed(arguments):
    block = Block()
    found = vectors.search_directed(block, arguments.trials, arguments.start, report=say)
    if not found:
        raise vectors.VectorError("no directed case found")
    say(f"fewest flipped bits: trial {min(found)[1]}")


def lanes(arguments):
    block = Block()
    config = arguments.config
    say(f"CONFIG 0x{config:08x}, one frame per lane")
    failed = 0
    for lane, beats, _ in vectors.lane_frames(block):
        result, found = vectors.windows(block, beats, config)
        problems = vectors.lane_failures(block, lane, beats, config)
        failed += bool(problems)
        windows = "; ".join(f"window {n}: {'sign change, ' if changed else ''}{len(unsatisfied)} checks fail, "
                            f"lanes {sorted({beta for _, beta in unsatisfied})[:4]}"
                            for n, (changed, unsatisfied) in enumerate(found))
        say(f"lane {lane:2d}: {result.iterations} iterations, dec_fail {int(result.dec_fail)}; {windows}")
        for problem in problems:
            say(f"  {problem}")
    if failed:
        raise vectors.VectorError(f"{failed} frames do not fail on their own lane alone")


def llr_shift(arguments):
    block = Block()
    say(f"{arguments.frames} frames a point, ceiling 6, early stop on")
    for sigma in arguments.sigma:
        transmitter = Transmitter(block.code, 11)
        frames = [transmitter.frame(sigma) for _ in range(arguments.frames)]
        for shift in arguments.shift:
            demapped = []
            saturated = 0
            for beats, _, _ in frames:
                llrs = []
                for vx, vy in points_from_beats(beats):
                    llrs.extend(dsq128.demap(vx, vy, shift)[0])
                saturated += sum(1 for value in llrs if abs(value) == dsq128.LLR_LIMIT)
                demapped.append(llrs)
            for offset in arguments.offset:
                errors = 0
                iterations = 0
                for llrs, (_, _, codeword) in zip(demapped, frames):
                    result = block.decoder.decode(llrs, offset, 6, True)
                    errors += bool(np.any(result.word != codeword))
                    iterations += result.iterations
                count = len(frames)
                say(f"noise {sigma:5.2f} shift {shift} offset {offset}: frame errors {errors:3d}/{count}, "
                    f"mean iterations {iterations / count:.2f}, "
                    f"saturated LLRs {100 * saturated / (count * 2048):.0f}%")


def demap_table(arguments):
    say(f"writing the demapper lane's outputs for all 65,536 coordinate pairs to {arguments.out}")
    lines = []
    for x in range(256):
        for y in range(256):
            vx = x - 256 if x >= 128 else x
            vy = y - 256 if y >= 128 else y
            llrs, qx, qy = dsq128.demap(vx, vy)
            word = qy << 5 | qx
            for value in reversed(llrs):
                word = word << 6 | (value & 0x3F)
            lines.append(f"{word:09x}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"  {len(lines)} lines, each {{copy, LLR c3, c2, c1, c0}} for x = line / 256 and y = line % 256")


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("check", help="derive H and run the acceptance and table checks")

    command = commands.add_parser("generate", help="write the ROM, the code tables and the test vectors")
    command.add_argument("--root", default=ROOT)

    command = commands.add_parser("verify", help="check every decoded frame of the vector sets")
    command.add_argument("--root", default=ROOT)

    commands.add_parser("directed", help="show the lanes of the directed flush case")

    command = commands.add_parser("search-directed", help="search noise trials for the directed flush case")
    command.add_argument("--trials", type=int, default=3000)
    command.add_argument("--start", type=int, default=0)

    command = commands.add_parser("lanes", help="show the windows of the directed parity frames")
    command.add_argument("--config", type=lambda text: int(text, 0), default=vectors.LANES_CONFIG)

    command = commands.add_parser("llr-shift", help="compare LLR scalings by simulation")
    command.add_argument("--frames", type=int, default=100)
    command.add_argument("--sigma", type=float, nargs="+", default=[4.75, 5.0])
    command.add_argument("--shift", type=int, nargs="+", default=[4, 5, 6, 7])
    command.add_argument("--offset", type=int, nargs="+", default=[1])

    command = commands.add_parser("demap-table", help="write the demapper lane's outputs for every input pair")
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handlers = {"check": check, "generate": generate, "verify": verify,
                "directed": directed, "search-directed": search_directed, "lanes": lanes,
                "llr-shift": llr_shift, "demap-table": demap_table}
    try:
        handlers[arguments.command](arguments)
    except (code_module.AcceptanceError, table.TableError, vectors.VectorError) as error:
        say(f"FAILED: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
