#!/usr/bin/env python3
"""Reference model tests"""

import os
import shutil
import sys
import tempfile
import unittest

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRATCH = os.path.join(ROOT, "build", "model")
sys.path.insert(0, ROOT)

from model import __main__ as commands  # noqa: E402
from model import code as code_module  # noqa: E402
from model import dsq128, frame, table, vectors  # noqa: E402
from model.decoder import TextbookDecoder, TransitionDecoder  # noqa: E402

CODE = code_module.derive()
TABLE = table.entries(CODE)
BLOCK = frame.Block(CODE)

# k[j] of the specification's Frame section, and the layout that puts all parity at the end
SPECIFIED_LAYOUT = [64] * 8 + [62] + [61] * 11 + [57] * 5 + [50, 41, 34, 33, 33, 2, 0]
CONTIGUOUS_LAYOUT = [64] * 26 + [59] + [0] * 5


def layer_satisfied(decisions, layer):
    rows = CODE.matrix()[64 * layer:64 * (layer + 1)].astype(np.int32)
    return not np.any((rows @ decisions.astype(np.int32)) & 1)


def textbook_outcome(llrs, offset, ceiling, early_stop, decoder):
    """Word, dec_fail and iterations that the window rule gives on textbook posteriors"""
    snapshots = decoder.decode(llrs, offset, ceiling)
    decisions = [np.asarray(llrs) < 0] + [snapshot < 0 for snapshot in snapshots]
    for iteration in range(ceiling):
        window = True
        for slot in range(6 * iteration, 6 * iteration + 6):
            current = decisions[slot]
            changed = slot > 0 and bool(np.any(current != decisions[slot - 1]))
            window &= layer_satisfied(current, slot % 6) and not changed
        if early_stop and window:
            break
    return decisions[6 * iteration + 5].astype(np.uint8), not window, iteration + 1, snapshots


def compare_forms(llrs, offset, ceiling, early_stop, transition, textbook):
    """Differences between the transition form and textbook layered min-sum"""
    result = transition.decode(llrs, offset, ceiling, early_stop, trace=True)
    word, dec_fail, iterations, snapshots = textbook_outcome(llrs, offset, ceiling, early_stop, textbook)
    problems = []
    if (dec_fail, iterations) != (result.dec_fail, result.iterations):
        problems.append(f"outcome {result.dec_fail, result.iterations} against {dec_fail, iterations}")
    if not np.array_equal(word, result.word):
        problems.append(f"{int(np.count_nonzero(word != result.word))} output bits differ")
    for slot, posterior in enumerate(result.posteriors[1:], start=1):
        if not np.array_equal(posterior, snapshots[slot - 1]):
            problems.append(f"posterior differs at slot {slot}")
            break
    return problems


def information_positions(layout):
    return [64 * column + position for column in range(32) for position in range(layout[column])]


def read_stream(stream, layout):
    """Information and uncoded bits of an output stream, read by a layout k[j]"""
    information = []
    uncoded = []
    position = 0
    for column in range(32):
        information.extend(stream[position:position + layout[column]])
        position += layout[column]
        uncoded.extend(stream[position:position + 48])
        position += 48
    return information, uncoded


def noisy_llrs(seed, sigma, count):
    transmitter = frame.Transmitter(CODE, seed)
    frames = []
    for _ in range(count):
        beats, _, codeword = transmitter.frame(sigma)
        llrs = []
        for vx, vy in frame.points_from_beats(beats):
            llrs.extend(dsq128.demap(vx, vy)[0])
        frames.append((llrs, codeword))
    return frames


class Code(unittest.TestCase):
    def test_acceptance(self):
        figures = code_module.acceptance(CODE.matrix(), CODE.parity_columns())
        print(f"\n    {figures}", flush=True)
        self.assertEqual(figures["rank"], 325)
        self.assertEqual(sum(CODE.information), 1723)

    def test_matrix_is_location_vectors(self):
        built = code_module.location_vector_matrix(CODE.multiplier, CODE.leaders, CODE.order)
        self.assertTrue(np.array_equal(CODE.matrix(), built))

    def test_flipped_bit_fails(self):
        matrix = CODE.matrix().copy()
        matrix[100, 700] ^= 1
        with self.assertRaisesRegex(code_module.AcceptanceError, "column weight"):
            code_module.acceptance(matrix, CODE.parity_columns())

    def test_repeated_coset_fails(self):
        matrix = code_module.location_vector_matrix(CODE.multiplier, (0, 1, 2, 4, 8, 8), CODE.order)
        with self.assertRaisesRegex(code_module.AcceptanceError, "4-cycles"):
            code_module.acceptance(matrix, CODE.parity_columns())

    def test_low_rank_cosets_fail(self):
        matrix = code_module.location_vector_matrix(CODE.multiplier, (11, 12, 26, 44, 57, 60), CODE.order)
        with self.assertRaisesRegex(code_module.AcceptanceError, "rank 316"):
            code_module.acceptance(matrix, CODE.parity_columns())

    def test_encoder(self):
        encoder = code_module.Encoder(CODE)
        rng = np.random.default_rng(3)
        for _ in range(4):
            information = rng.integers(0, 2, 1723)
            codeword = encoder.encode(information)
            self.assertEqual(code_module.syndrome_weight(CODE, codeword), 0)
            self.assertTrue(np.array_equal(codeword[CODE.information_columns()], information))


class Layout(unittest.TestCase):
    """The information layout k[j] of the specification"""

    def test_specified_layout(self):
        self.assertEqual(sum(SPECIFIED_LAYOUT), 1723)
        self.assertEqual(list(CODE.information), SPECIFIED_LAYOUT)

    def test_last_two_block_columns_are_a_codeword(self):
        word = np.zeros(2048, dtype=np.uint8)
        word[64 * 30:64 * 32] = 1
        self.assertEqual(code_module.syndrome_weight(CODE, word), 0)

        # the specified layout tells it from the all-zero word, the contiguous one does not
        self.assertEqual(int(np.count_nonzero(word[information_positions(SPECIFIED_LAYOUT)])), 2)
        self.assertEqual(int(np.count_nonzero(word[information_positions(CONTIGUOUS_LAYOUT)])), 0)

    def test_contiguous_layout_fails(self):
        self.assertEqual(sum(CONTIGUOUS_LAYOUT), 1723)
        contiguous = code_module.Code(CODE.multiplier, CODE.leaders, CODE.order, CONTIGUOUS_LAYOUT)
        self.assertEqual(contiguous.parity_columns(), list(range(1723, 2048)))
        with self.assertRaisesRegex(code_module.AcceptanceError, r"325 parity columns of rank 252, expected 325"):
            code_module.acceptance(CODE.matrix(), contiguous.parity_columns())
        figures = code_module.acceptance(CODE.matrix(), CODE.parity_columns())
        self.assertEqual(figures["parity rank"], 325)


class RoundTrip(unittest.TestCase):
    """Random message, encoder, noiseless symbols, block model and output stream"""

    def test_noiseless_frames(self):
        encoder = code_module.Encoder(CODE)
        rng = np.random.default_rng(17)
        for trial in range(3):
            message = [int(bit) for bit in rng.integers(0, 2, 1723)]
            uncoded = [int(bit) for bit in rng.integers(0, 2, 1536)]
            codeword = encoder.encode(message)

            # map every symbol to its ideal point
            points = []
            for symbol in range(512):
                coded = tuple(int(bit) for bit in codeword[4 * symbol:4 * symbol + 4])
                ax, ay = dsq128.map_point(coded, tuple(uncoded[3 * symbol:3 * symbol + 3]))
                points.append((dsq128.level(ax), dsq128.level(ay)))

            # decode and read the stream back by the specified layout
            result = BLOCK.run(frame.beats_from_points(points))
            self.assertFalse(result.dec_fail)
            self.assertEqual(result.iterations, 1)
            self.assertEqual(len(result.words), 51)
            self.assertEqual(result.words[50] >> 59, 0)
            stream = frame.unpack_words(result.words, 51 * 64)
            information, recovered = read_stream(stream[:3259], SPECIFIED_LAYOUT)
            self.assertEqual(sum(a != b for a, b in zip(information, message)), 0, f"information bits, trial {trial}")
            self.assertEqual(sum(a != b for a, b in zip(recovered, uncoded)), 0, f"uncoded bits, trial {trial}")
            self.assertEqual((len(information), len(recovered)), (1723, 1536))

            # the contiguous layout reads other bits from the same stream
            self.assertNotEqual(read_stream(stream[:3259], CONTIGUOUS_LAYOUT)[0], message)


class Table(unittest.TestCase):
    def test_table_reproduces_h(self):
        self.assertTrue(table.check(CODE, TABLE, report=lambda text: print(f"\n    {text}", flush=True)))

    def test_changed_entry_fails(self):
        for index, change in ((37, 1), (7 * 32 + 3, 1 << 6), (0, 1 << 6)):
            bad = list(TABLE)
            bad[index] ^= change
            with self.assertRaises(table.TableError):
                table.check(CODE, bad)

    def test_layer_transitions_do_not_multiply(self):
        shifts = {table.entry(TABLE, row, column)[0] for row in range(1, 7) for column in range(32)}
        self.assertEqual(shifts, {0})

    def test_rom_file(self):
        with open(os.path.join(ROOT, commands.ROM_PATH)) as handle:
            text = handle.read()
        self.assertEqual(text, table.rom_text(TABLE, vectors.GENERATOR_COMMAND))
        self.assertEqual(text.count("12'h"), 256)


class Mapping(unittest.TestCase):
    def test_points_and_labels(self):
        points = set()
        for value in range(128):
            coded = tuple(value >> bit & 1 for bit in range(4))
            uncoded = tuple(value >> bit & 1 for bit in range(4, 7))
            ax, ay = dsq128.map_point(coded, uncoded)
            self.assertEqual((ax + ay) % 2, 0)
            self.assertEqual(dsq128.label(ax, ay), (coded, uncoded))
            llrs, qx, qy = dsq128.demap(dsq128.level(ax), dsq128.level(ay))
            self.assertEqual([int(llr < 0) for llr in llrs], list(coded))
            self.assertEqual(dsq128.recover(coded, qx, qy), uncoded)
            points.add((ax, ay))
        self.assertEqual(len(points), 128)

    def test_llr_range(self):
        for vx in range(-128, 128, 3):
            for vy in range(-128, 128, 5):
                llrs, qx, qy = dsq128.demap(vx, vy)
                self.assertTrue(all(-31 <= llr <= 31 for llr in llrs))
                self.assertTrue(0 <= qx < 32 and 0 <= qy < 32)


class Equivalence(unittest.TestCase):
    """The transition form is layered offset min-sum, slot for slot"""

    @classmethod
    def setUpClass(cls):
        cls.frames = noisy_llrs(7, 5.0, 6)
        cls.transition = TransitionDecoder(CODE, TABLE)
        cls.textbook = TextbookDecoder(CODE)

    def test_same_posteriors(self):
        for offset, ceiling, early_stop in ((1, 6, False), (1, 6, True), (0, 3, False), (3, 4, True)):
            for index, (llrs, _) in enumerate(self.frames):
                problems = compare_forms(llrs, offset, ceiling, early_stop, self.transition, self.textbook)
                self.assertEqual(problems, [], f"frame {index}, offset {offset}, ceiling {ceiling}")

    def test_wrong_offset_fails(self):
        llrs, _ = self.frames[0]
        textbook = TextbookDecoder(CODE)
        textbook_decode = textbook.decode
        textbook.decode = lambda values, offset, iterations: textbook_decode(values, offset + 1, iterations)
        self.assertNotEqual(compare_forms(llrs, 1, 6, False, self.transition, textbook), [])

    def test_changed_table_fails(self):
        llrs, _ = self.frames[0]
        bad = list(TABLE)
        bad[3 * 32 + 5] ^= 9
        broken = TransitionDecoder(CODE, bad)
        self.assertNotEqual(compare_forms(llrs, 1, 6, False, broken, self.textbook), [])

    def test_wide_arithmetic(self):
        """Without saturation the decisions differ only in frames that saturated"""
        wide = TextbookDecoder(CODE, wide=True)
        frames = noisy_llrs(31, 5.0, 40)
        differing = 0
        saturating = 0
        for llrs, _ in frames:
            narrow = self.textbook.decode(llrs, 1, 6)
            unbounded = wide.decode(llrs, 1, 6)
            saturated = any(np.any(np.abs(snapshot) >= 63) for snapshot in narrow)
            saturating += saturated
            if not np.array_equal(narrow[-1] < 0, unbounded[-1] < 0):
                differing += 1
                self.assertTrue(saturated)
        print(f"\n    {differing} of {len(frames)} frames decide differently with wide arithmetic, "
              f"{saturating} saturate", flush=True)


class Framing(unittest.TestCase):
    def test_dropped_frames_leave_blank_in_order(self):
        transmitter = frame.Transmitter(CODE, 7)
        whole = [transmitter.frame(0.0)[0] for _ in range(3)]
        accepted = []
        accepted += [(beat, index == frame.BEATS - 1) for index, beat in enumerate(whole[0])]
        accepted += [(beat, index == 99) for index, beat in enumerate(whole[1][:100])]
        accepted += [(beat, index == frame.BEATS - 1) for index, beat in enumerate(whole[1])]
        accepted += [(beat, index == 299) for index, beat in enumerate(whole[2] + whole[2][:44])]
        accepted += [(beat, index == frame.BEATS - 1) for index, beat in enumerate(whole[2])]
        accepted += [(beat, False) for beat in whole[0][:10]]
        results = BLOCK.run_stream(accepted)
        print(f"framing: {len(accepted)} beats give {len(results)} frames")
        self.assertEqual(len(results), 5)
        for position, source in ((0, 0), (2, 1), (4, 2)):
            expected = BLOCK.run(whole[source])
            self.assertEqual(results[position].words, expected.words)
            self.assertEqual(results[position].dec_fail, expected.dec_fail)
        for position in (1, 3):
            self.assertEqual(results[position].words, [0] * frame.OUTPUT_BEATS)
            self.assertTrue(results[position].dec_fail)
            self.assertEqual(results[position].iterations, 0)

    def test_blank_frame_differs_from_a_decoded_one(self):
        accepted = [(beat, index == 255) for index, beat in enumerate(frame.Transmitter(CODE, 8).frame(0.0)[0])]
        self.assertNotEqual(BLOCK.run_stream(accepted)[0].words, frame.blank_frame().words)


class Vectors(unittest.TestCase):
    def test_generated_files_up_to_date(self):
        with tempfile.TemporaryDirectory(dir=SCRATCH) as scratch:
            arguments = type("Arguments", (), {"root": scratch})()
            commands.generate(arguments)
            stale = vectors.compare(os.path.join(scratch, commands.CASES_PATH),
                                    os.path.join(ROOT, commands.CASES_PATH))
            for path in (commands.ROM_PATH, commands.TABLES_PATH):
                with open(os.path.join(scratch, path)) as new, open(os.path.join(ROOT, path)) as old:
                    if new.read() != old.read():
                        stale.append(path)
            self.assertEqual(stale, [], "run python3 -m model generate")

            # change one digit, which must be seen
            victim = os.path.join(scratch, commands.CASES_PATH, "noisy_out.hex")
            with open(victim) as handle:
                lines = handle.readlines()
            lines[5] = ("1" if lines[5][0] != "1" else "2") + lines[5][1:]
            with open(victim, "w") as handle:
                handle.writelines(lines)
            stale = vectors.compare(os.path.join(scratch, commands.CASES_PATH),
                                    os.path.join(ROOT, commands.CASES_PATH))
            self.assertEqual(stale, ["noisy_out.hex"])

    def test_decoded_frames_are_codewords(self):
        checked = vectors.verify(BLOCK, os.path.join(ROOT, commands.CASES_PATH),
                                 report=lambda text: print(f"\n    {text}", flush=True))
        self.assertGreater(checked, 0)

    def test_changed_output_fails(self):
        cases = os.path.join(ROOT, commands.CASES_PATH)
        with tempfile.TemporaryDirectory(dir=SCRATCH) as scratch:
            for vector_set in vectors.all_sets():
                for name in vectors.case_files(vector_set.name):
                    shutil.copy(os.path.join(cases, name), scratch)
            victim = os.path.join(scratch, "clean_out.hex")
            with open(victim) as handle:
                lines = handle.readlines()
            lines[3] = f"{int(lines[3], 16) ^ 1:016x}\n"
            with open(victim, "w") as handle:
                handle.writelines(lines)
            with self.assertRaisesRegex(vectors.VectorError, "clean frame 0"):
                vectors.verify(BLOCK, scratch, report=lambda text: None)

    def test_directed_case(self):
        beats, _ = vectors.directed_frame(BLOCK)
        result = BLOCK.run(beats, vectors.DIRECTED_CONFIG, trace=True)
        self.assertFalse(result.dec_fail)
        self.assertEqual(code_module.syndrome_weight(CODE, result.codeword), 0)
        self.assertGreater(code_module.syndrome_weight(CODE, result.decoding.flawed_word), 0)

    def test_lane_cases(self):
        frames = list(vectors.lane_frames(BLOCK))
        self.assertEqual([lane for lane, _, _ in frames], list(vectors.LANES))
        lane, beats, _ = frames[-1]
        self.assertEqual(vectors.lane_failures(BLOCK, lane, beats), [])

        # another lane, and offset 1, under which the wrong bit is corrected, must be rejected
        self.assertNotEqual(vectors.lane_failures(BLOCK, lane ^ 1, beats), [])
        self.assertNotEqual(vectors.lane_failures(BLOCK, lane, beats, vectors.LANES_CONFIG & ~3 | 1), [])


if __name__ == "__main__":
    os.makedirs(SCRATCH, exist_ok=True)
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    outcome = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(outcome.failures) + len(outcome.errors)
    print(f"{outcome.testsRun - failed} passed, {failed} failed")
    sys.exit(0 if outcome.wasSuccessful() else 1)
