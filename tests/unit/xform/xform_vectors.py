#!/usr/bin/env python3
"""Write stimulus and expected output of both transform directions for the unit testbench."""

import argparse
import math
import os

import numpy as np

POINTS = 512

# Gap in cycles before each frame, the first one after reset.
GAPS = [5, 0, 0, 1, 7, 100, 300, 0, 2]

HALF_QPSK = 11585
QAM_INNER = 5181
QAM_OUTER = 15543


class Saturations:
    def __init__(self):
        self.events = 0

    def clip(self, value):
        self.events += int(np.count_nonzero((value > 32767) | (value < -32768)))
        return np.clip(value, -32768, 32767)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def factor(exponent, inverse):
    angle = 2 * math.pi * exponent / 512
    cosine = math.floor(math.cos(angle) * 16384 + 0.5)
    sine = math.floor(math.sin(angle) * 16384 + 0.5)
    return cosine, (sine if inverse else -sine)


def bit(position, index):
    return (position >> index) & 1


# STAGE TABLE
def forward_steps():
    positions = np.arange(POINTS)
    b = [bit(positions, i) for i in range(9)]
    return [
        ("butterfly", 256),
        ("rotate", (b[8] & b[7]).astype(bool)),
        ("butterfly", 128),
        ("twiddle", (positions % 128) * (b[8] + 2 * b[7])),
        ("butterfly", 64),
        ("rotate", (b[6] & b[5]).astype(bool)),
        ("butterfly", 32),
        ("twiddle", 4 * (positions % 32) * (b[6] + 2 * b[5])),
        ("butterfly", 16),
        ("rotate", (b[4] & b[3]).astype(bool)),
        ("butterfly", 8),
        ("twiddle", 16 * (positions % 8) * (b[4] + 2 * b[3])),
        ("butterfly", 4),
        ("rotate", (b[2] & b[1]).astype(bool)),
        ("butterfly", 2),
        ("twiddle", 64 * (positions % 2) * (b[2] + 2 * b[1])),
        ("butterfly", 1),
    ]


def transform(real, imaginary, inverse, saturations):
    real = real.astype(np.int64).copy()
    imaginary = imaginary.astype(np.int64).copy()
    steps = forward_steps()
    if inverse:
        steps = steps[::-1]
    for kind, argument in steps:
        if kind == "butterfly":
            span = argument
            halving = (not inverse) or span in (2, 8, 32)
            low = np.array([p for p in range(POINTS) if not p & span])
            high = low + span
            results = []
            for part in (real, imaginary):
                total = part[low] + part[high]
                difference = part[low] - part[high]
                if halving:
                    total = round_shift(total, 1)
                    difference = round_shift(difference, 1)
                results.append((saturations.clip(total), saturations.clip(difference)))
            for part, (total, difference) in zip((real, imaginary), results):
                part[low] = total
                part[high] = difference
        elif kind == "rotate":
            where = argument
            old_real = real[where].copy()
            old_imaginary = imaginary[where].copy()
            if inverse:
                real[where] = saturations.clip(-old_imaginary)
                imaginary[where] = old_real
            else:
                real[where] = old_imaginary
                imaginary[where] = saturations.clip(-old_real)
        else:
            for p in range(POINTS):
                exponent = int(argument[p])
                if exponent == 0:
                    continue
                w_real, w_imaginary = factor(exponent, inverse)
                a_real = int(real[p])
                a_imaginary = int(imaginary[p])
                new_real = round_shift(a_real * w_real - a_imaginary * w_imaginary, 14)
                new_imaginary = round_shift(a_real * w_imaginary + a_imaginary * w_real, 14)
                real[p] = saturations.clip(np.array([new_real]))[0]
                imaginary[p] = saturations.clip(np.array([new_imaginary]))[0]
    return real, imaginary


def bit_reverse(value):
    return int(format(value, "09b")[::-1], 2)


# SANITY CHECK AGAINST FLOATING POINT
def check_model(generator):
    reverse = np.array([bit_reverse(p) for p in range(POINTS)])
    real = generator.integers(-8000, 8000, POINTS)
    imaginary = generator.integers(-8000, 8000, POINTS)
    spectrum = np.fft.fft(real + 1j * imaginary) / 512
    out_real, out_imaginary = transform(real, imaginary, False, Saturations())
    error = np.abs(out_real + 1j * out_imaginary - spectrum[reverse])
    assert error.max() < 4, f"forward model off by {error.max()}"
    # Twiddle rounding ahead of six full stages gives a few LSB of noise on the inverse.
    real = real // 4
    imaginary = imaginary // 4
    time = np.fft.ifft(real + 1j * imaginary) * 64
    out_real, out_imaginary = transform(real[reverse], imaginary[reverse], True, Saturations())
    error = np.sqrt(np.mean(np.abs(out_real + 1j * out_imaginary - time) ** 2))
    assert error < 8, f"inverse model off by {error} RMS"


# FRAMES
def forward_frames(generator):
    frames = []
    for index in range(len(GAPS)):
        if index < 2:
            levels = np.array([-HALF_QPSK, HALF_QPSK])
            frames.append((generator.choice(levels, POINTS), generator.choice(levels, POINTS)))
        elif index < 4:
            levels = np.array([-QAM_OUTER, -QAM_INNER, QAM_INNER, QAM_OUTER])
            frames.append((generator.choice(levels, POINTS), generator.choice(levels, POINTS)))
        else:
            frames.append((generator.integers(-32768, 32768, POINTS), generator.integers(-32768, 32768, POINTS)))
    # Full-scale sign patterns saturate the rotations and twiddles of the forward transform.
    positions = np.arange(POINTS)
    for index, mask, value in ((7, 0x0FF, (-32768, -32768)), (8, 0x1C7, (32767, -32768))):
        sign = np.array([(-1) ** bin(p & mask).count("1") for p in positions])
        frames[index] = (np.clip(value[0] * sign, -32768, 32767), np.clip(value[1] * sign, -32768, 32767))
    return frames


def inverse_frames(generator):
    frames = []
    for index in range(len(GAPS)):
        if index < 6:
            deviation = 4096
        elif index < 7:
            deviation = 12000
        else:
            deviation = 20000
        parts = np.clip(np.round(generator.normal(0, deviation, (2, POINTS))), -32768, 32767).astype(np.int64)
        frames.append((parts[0], parts[1]))
    frames[6][0][3] = -32768
    frames[6][1][3] = -32768
    return frames


def pack(real, imaginary):
    return [((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in zip(real, imaginary)]


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder, outside the repository")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip bit 0 of this expected forward sample, to see the testbench fail")
    arguments = parser.parse_args()

    generator = np.random.default_rng(arguments.seed)
    check_model(generator)
    os.makedirs(arguments.folder, exist_ok=True)
    write_words(os.path.join(arguments.folder, "gaps.hex"), GAPS)

    for name, inverse, frames in (("forward", False, forward_frames(generator)),
                                  ("inverse", True, inverse_frames(generator))):
        saturations = Saturations()
        inputs = []
        expected = []
        for real, imaginary in frames:
            inputs += pack(real, imaginary)
            expected += pack(*transform(real, imaginary, inverse, saturations))
        if name == "forward" and arguments.corrupt >= 0:
            expected[arguments.corrupt] ^= 1
        write_words(os.path.join(arguments.folder, f"{name}_input.hex"), inputs)
        write_words(os.path.join(arguments.folder, f"{name}_expected.hex"), expected)
        write_words(os.path.join(arguments.folder, f"{name}_saturations.hex"), [saturations.events])
        print(f"{name}: {len(frames)} frames, {saturations.events} saturation events")


if __name__ == "__main__":
    main()
