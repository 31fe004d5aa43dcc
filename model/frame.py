"""Frame-level model of the block"""

import math
import random
from dataclasses import dataclass

import numpy as np

from . import dsq128
from .code import COLUMNS, INFORMATION, SIZE, Encoder, derive
from .decoder import TransitionDecoder
from .table import entries

SYMBOLS = 512
BEATS = 256
UNCODED_PER_COLUMN = 48
STREAM_BITS = 3259
OUTPUT_BEATS = 51
DEFAULT_CONFIG = 0x00010601


@dataclass
class Config:
    offset: int
    max_iter: int
    early_stop: bool

    @classmethod
    def from_register(cls, value):
        return cls(value & 3, max(1, value >> 8 & 15), bool(value >> 16 & 1))


# stream and beat formats

def stream_bits(code, codeword, uncoded):
    bits = []
    for column in range(COLUMNS):
        bits.extend(int(b) for b in codeword[SIZE * column:SIZE * column + code.information[column]])
        bits.extend(int(b) for b in uncoded[UNCODED_PER_COLUMN * column:UNCODED_PER_COLUMN * (column + 1)])
    if len(bits) != STREAM_BITS:
        raise ValueError(f"stream of {len(bits)} bits")
    return bits


def pack_words(bits, width=64):
    words = []
    for start in range(0, len(bits), width):
        words.append(sum(bit << index for index, bit in enumerate(bits[start:start + width])))
    return words


def unpack_words(words, count, width=64):
    return [words[index // width] >> (index % width) & 1 for index in range(count)]


def byte(value):
    return value & 0xff


def signed(value):
    return value - 256 if value & 0x80 else value


def beats_from_points(points):
    beats = []
    for index in range(0, len(points), 2):
        (x0, y0), (x1, y1) = points[index], points[index + 1]
        beats.append(byte(x0) | byte(y0) << 8 | byte(x1) << 16 | byte(y1) << 24)
    return beats


def points_from_beats(beats):
    points = []
    for beat in beats:
        points.append((signed(beat & 0xff), signed(beat >> 8 & 0xff)))
        points.append((signed(beat >> 16 & 0xff), signed(beat >> 24 & 0xff)))
    return points


# block

@dataclass
class FrameResult:
    words: list
    dec_fail: bool
    iterations: int
    codeword: np.ndarray
    decoding: object


class Block:
    def __init__(self, code=None):
        self.code = code or derive()
        self.table = entries(self.code)
        self.decoder = TransitionDecoder(self.code, self.table)

    def run(self, beats, config_register=DEFAULT_CONFIG, trace=False):
        if len(beats) != BEATS:
            raise ValueError(f"frame of {len(beats)} beats")
        config = Config.from_register(config_register)

        # demap
        llrs = []
        copies = []
        for vx, vy in points_from_beats(beats):
            values, qx, qy = dsq128.demap(vx, vy)
            llrs.extend(values)
            copies.append((qx, qy))

        # decode and flush
        decoding = self.decoder.decode(llrs, config.offset, config.max_iter, config.early_stop, trace)
        codeword = decoding.word

        # recover the uncoded bits
        uncoded = []
        for symbol, (qx, qy) in enumerate(copies):
            coded = tuple(int(b) for b in codeword[4 * symbol:4 * symbol + 4])
            uncoded.extend(dsq128.recover(coded, qx, qy))

        words = pack_words(stream_bits(self.code, codeword, uncoded))
        return FrameResult(words, decoding.dec_fail, decoding.iterations, codeword, decoding)

    def run_stream(self, accepted, config_register=DEFAULT_CONFIG):
        """Output frames, in order, for accepted input beats given as (beat, sym_last) pairs"""
        results = []
        frame = []
        discarding = False
        for beat, last in accepted:
            if discarding:
                discarding = not last
                continue
            frame.append(beat)
            if len(frame) == BEATS and last:
                results.append(self.run(frame, config_register))
            elif last or len(frame) == BEATS:
                # An early sym_last or a 256th beat without it drops the frame, which leaves as a blank frame
                results.append(blank_frame())
                discarding = not last
            else:
                continue
            frame = []
        return results


def blank_frame():
    return FrameResult([0] * OUTPUT_BEATS, True, 0, None, None)


# test frames

class Transmitter:
    def __init__(self, code, seed):
        self.code = code
        self.encoder = Encoder(code)
        self.random = random.Random(seed)

    def bit(self):
        return int(self.random.random() * 2)

    def gaussian(self):
        # Use an Irwin-Hall sum, not a library Gaussian, so that the noise is the same on every platform.
        return sum(self.random.random() for _ in range(12)) - 6.0

    def frame(self, sigma):
        information = [self.bit() for _ in range(INFORMATION)]
        uncoded = [self.bit() for _ in range(SYMBOLS * 3)]
        codeword = self.encoder.encode(information)
        points = []
        for symbol in range(SYMBOLS):
            coded = tuple(int(b) for b in codeword[4 * symbol:4 * symbol + 4])
            ax, ay = dsq128.map_point(coded, tuple(uncoded[3 * symbol:3 * symbol + 3]))
            noisy = []
            for a in (ax, ay):
                value = math.floor(dsq128.level(a) + sigma * self.gaussian() + 0.5)
                noisy.append(max(-128, min(127, value)))
            points.append(tuple(noisy))
        sent = pack_words(stream_bits(self.code, codeword, uncoded))
        return beats_from_points(points), sent, codeword
