"""Tynset-EC reference model"""

import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ECHO_TAPS = 256
LEVEL_RESET = 512
SLICER_LEVEL_RESET = 64
FFE_UNITY = 262144
TEMPLATE = (29491, 22938, 16384, 11469, 8192, 5734, 4096, 2867,
            2048, 1434, 1024, 717, 512, 358, 256, 179)

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "tynset_pkg.sv"


def package_ffe_taps(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+FFE_TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"FFE_TAPS not found in {path}")
    return int(match.group(1))


# word formats

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return min(max(value, -high - 1), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def check_range(name, value, bits, signed=True):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} is outside {bits} bits")


@dataclass(frozen=True)
class Settings:
    mu_echo: int = 0x1000
    mu_ffe: int = 0x0100
    thresh: int = 0x40
    clip: int = 0x18
    train: int = 0

    def __post_init__(self):
        check_range("MU_ECHO", self.mu_echo, 16, signed=False)
        check_range("MU_FFE", self.mu_ffe, 16, signed=False)
        check_range("THRESH", self.thresh, 8, signed=False)
        check_range("CLIP", self.clip, 8, signed=False)
        check_range("TRAIN", self.train, 1, signed=False)


# echo canceller

def echo_estimate(acc):
    return sat((acc + 2048) >> 12, 16)


def residual(sample, echo, pending):
    return sat(4 * sample - echo - pending, 16)


def echo_step(clipped, mu_echo):
    return sat((clipped * mu_echo + 32768) >> 16, 16)


def update_coefficients(coefficients, step, history):
    updated = coefficients + step * history
    return np.clip(updated, -(1 << 31), (1 << 31) - 1)


# impulse detector

def template_terms(amplitude):
    return [(amplitude * weight + 16384) >> 15 for weight in TEMPLATE]


def detect(value, thresh, level):
    return 8 * abs(value) > thresh * level


def clip_limit(clip, level):
    return (clip * level) >> 3


def huber(value, limit):
    return min(max(value, -limit), limit)


def track(level, value):
    return level + ((abs(value) - level + 16) >> 5)


# equalizer and slicer

def soft_decision(yfull):
    return wrap((yfull + 524288) >> 20, 12)


def slicer(y, train):
    if train:
        return 1024 if y >= 0 else -1024
    return 256 * (y >> 8) + 128


def ffe_step(clipped, mu_ffe):
    return sat((clipped * mu_ffe + 128) >> 8, 16)


def ffe_increment(step, value):
    return (step * value + 32768) >> 16


@dataclass
class PassResult:
    y: int
    impulse: bool
    impulse0: bool
    impulse1: bool
    level: int
    decision: int
    echo: tuple
    residual: tuple
    clipped: tuple


class Side:
    def __init__(self, ffe_taps=None):
        self.ffe_taps = package_ffe_taps() if ffe_taps is None else ffe_taps
        if self.ffe_taps % 2:
            raise ValueError("FFE_TAPS must be even")
        self.reset()

    def reset(self):
        self.clear_memory()
        self.pending = {}
        self.level = LEVEL_RESET
        self.ffe = [0] * self.ffe_taps
        self.ffe[self.ffe_taps // 2] = FFE_UNITY
        self.stream = [0] * (self.ffe_taps + 2)
        self.ffe_gain_step = 0
        self.slicer_level = SLICER_LEVEL_RESET
        self.symbol = 0

    def clear_memory(self):
        self.coefficients = np.zeros((2, ECHO_TAPS), dtype=np.int64)
        self.history = np.zeros(ECHO_TAPS, dtype=np.int64)
        self.echo_steps = [0, 0]

    def pending_terms(self):
        return {sample: term for sample, term in self.pending.items() if term}

    def _record(self, sample, amplitude, first):
        terms = template_terms(amplitude)
        for j in range(first, len(terms)):
            owed = sample + 1 + j
            self.pending[owed] = sat(self.pending.get(owed, 0) + terms[j], 20)
        return terms[0]

    def run(self, r0, r1, x, settings):
        check_range("r0", r0, 14)
        check_range("r1", r1, 14)
        check_range("x", x, 12)
        n = self.symbol
        samples = (r0, r1)

        # filter with the coefficients before this pass's update
        taps = np.concatenate(([x], self.history[:ECHO_TAPS - 1]))
        echo = []
        for p in range(2):
            acc = int(np.sum((self.coefficients[p] >> 14) * taps))
            echo.append(echo_estimate(acc))

        # remove the echo and the pending impulse terms
        owed = [self.pending.pop(2 * n + p, 0) for p in range(2)]
        d0, d1 = (residual(samples[p], echo[p], owed[p]) for p in range(2))

        # detect on phase 0, then clean and detect phase 1
        level = self.level
        e0 = d0
        impulse0 = detect(e0, settings.thresh, level)
        first_term = self._record(2 * n, e0, 1) if impulse0 else 0
        e1 = sat(d1 - first_term, 16)
        impulse1 = detect(e1, settings.thresh, level)
        if impulse1:
            self._record(2 * n + 1, e1, 0)

        # clip and track the level
        limit = clip_limit(settings.clip, level)
        u0, u1 = huber(e0, limit), huber(e1, limit)
        self.level = track(track(level, e0), e1)

        # update the coefficients with the previous pass's steps
        for p in range(2):
            self.coefficients[p] = update_coefficients(
                self.coefficients[p], self.echo_steps[p], self.history)
        self.echo_steps = [echo_step(u0, settings.mu_echo), echo_step(u1, settings.mu_echo)]
        self.history = taps

        # filter and slice the cleaned residuals
        self.stream = [e1, e0] + self.stream[:-2]
        yfull = sum(self.ffe[i] * self.stream[i] for i in range(self.ffe_taps))
        y = soft_decision(yfull)
        decision = slicer(y, settings.train)
        error = decision - y
        limit = clip_limit(settings.clip, self.slicer_level)
        clipped = huber(error, limit)
        self.slicer_level = track(self.slicer_level, error)

        # update the equalizer with the previous pass's step and inputs
        previous = self.stream[2:]
        self.ffe = [sat(self.ffe[i] + ffe_increment(self.ffe_gain_step, previous[i]), 20)
                    for i in range(self.ffe_taps)]
        self.ffe_gain_step = ffe_step(clipped, settings.mu_ffe)

        self.symbol += 1
        return PassResult(y=y, impulse=impulse0 or impulse1, impulse0=impulse0,
                          impulse1=impulse1, level=self.level, decision=decision,
                          echo=tuple(echo), residual=(e0, e1), clipped=(u0, u1))


# serial frames, listed by position (position 0 first)

def to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def from_bits(bits, signed=True):
    value = 0
    for bit in bits:
        value = (value << 1) | (bit & 1)
    return wrap(value, len(bits)) if signed else value


def frame_word(bits):
    return from_bits(bits, signed=False)


def word_bits(word, width=32):
    return to_bits(word, width)


def adc_frame(r0, r1):
    check_range("r0", r0, 14)
    check_range("r1", r1, 14)
    return to_bits(r0, 14) + [0, 0] + to_bits(r1, 14) + [0, 0]


def adc_decode(bits):
    return from_bits(bits[0:14]), from_bits(bits[16:30])


def dac_frame(x):
    check_range("x", x, 12)
    return (to_bits(x, 12) + [0] * 4) * 2


def dac_decode(bits):
    first, second = from_bits(bits[0:12]), from_bits(bits[16:28])
    if first != second or any(bits[12:16]) or any(bits[28:32]):
        raise ValueError("malformed DAC frame")
    return first


def framer_tx_frame(x_a, x_b):
    check_range("side A transmit sample", x_a, 12)
    check_range("side B transmit sample", x_b, 12)
    return to_bits(x_a, 12) + to_bits(x_b, 12) + [0] * 8


def framer_tx_decode(bits):
    return from_bits(bits[0:12]), from_bits(bits[12:24])


def framer_rx_frame(side_a, side_b):
    """Each side is (soft decision, valid, impulse), or None for a zero slot."""
    slots = []
    flags = []
    for side in (side_a, side_b):
        y, valid, impulse = side if side is not None else (0, 0, 0)
        check_range("soft decision", y, 12)
        slots += to_bits(y, 12)
        flags += [int(valid), int(impulse)]
    return slots + flags + [0] * 4


def framer_rx_decode(bits):
    side_a = (from_bits(bits[0:12]), bits[24], bits[25])
    side_b = (from_bits(bits[12:24]), bits[26], bits[27])
    return side_a, side_b


def ring_command(write, address, data=0):
    check_range("address", address, 7, signed=False)
    check_range("data", data, 16, signed=False)
    return [int(write)] + to_bits(address, 7) + to_bits(data, 16) + [0] * 8


def ring_command_decode(bits):
    return bits[0], from_bits(bits[1:8], signed=False), from_bits(bits[8:24], signed=False)


def ring_response(previous, address, data):
    check_range("address", address, 7, signed=False)
    check_range("data", data, 16, signed=False)
    return [int(previous)] + to_bits(address, 7) + to_bits(data, 16) + [0] * 8


def ring_response_decode(bits):
    return bits[0], from_bits(bits[1:8], signed=False), from_bits(bits[8:24], signed=False)
