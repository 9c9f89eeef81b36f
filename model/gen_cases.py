"""Writes the test cases in tests/cases/ from random channels and the reference model."""

import argparse
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

import fde_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
SPECTRUM_GAIN = 4.0 / np.sqrt(model.POINTS)
SNR_DB = 28.0
TAPS = 4
SPREAD = 0.3
WEAKER_GAIN = 0.75


@dataclass
class Packet:
    stronger: int
    qam0: int
    qam1: int
    pairs: int
    level: float = 1.0


CASES = {
    "mixed": (101, [
        Packet(0, 0, 0, 3),
        Packet(1, 1, 0, 2),
        Packet(0, 0, 1, 2),
        Packet(1, 1, 1, 3),
    ]),
    "workload": (202, [Packet(0, 1, 0, 14)]),
    "short": (303, [
        Packet(0, 0, 1, 1),
        Packet(1, 1, 0, 1),
        Packet(0, 1, 1, 1),
        Packet(1, 0, 0, 1),
        Packet(0, 1, 0, 1),
    ]),
    "overload": (404, [Packet(0, 0, 1, 2, level=3.0)]),
}


# QUANTIZATION

def quantize(value, fraction, bits=12):
    value = np.asarray(value)
    limit = 1 << (bits - 1)
    scaled = value * (1 << fraction)
    rounded = [np.floor(part + 0.5) for part in (scaled.real, scaled.imag)]
    clipped = sum(int(np.count_nonzero((part < -limit) | (part > limit - 1))) for part in rounded)
    real, imag = (np.clip(part, -limit, limit - 1).astype(np.int64) for part in rounded)
    return real, imag, clipped


# CHANNEL AND FILTERS

def channel(rng, stronger):
    taps = np.zeros((TAPS, 2, 2), dtype=complex)
    for tap in range(TAPS):
        power = SPREAD * 0.5 ** tap
        taps[tap] = np.sqrt(power / 2) * (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2)))
    taps[0] += np.eye(2)
    taps[:, :, 1 - stronger] *= WEAKER_GAIN
    phase = np.exp(-2j * np.pi * np.outer(np.arange(model.POINTS), np.arange(TAPS)) / model.POINTS)
    return np.einsum("kl,lij->kij", phase, taps)


def mmse_rows(response, noise):
    hermitian = np.conj(np.swapaxes(response, 1, 2))
    inverse = np.linalg.inv(hermitian @ response + noise * np.eye(2))
    return inverse @ hermitian, inverse


def single_stream_rows(response, noise):
    rows = np.zeros((model.POINTS, 2, 2), dtype=complex)
    cross = np.zeros((model.POINTS, 2), dtype=complex)
    for stream in range(2):
        column = response[:, :, stream]
        other = response[:, :, 1 - stream]
        energy = np.sum(np.abs(column) ** 2, axis=1)
        rows[:, stream, :] = np.conj(column) / (energy + noise)[:, None]
        cross[:, stream] = np.sum(rows[:, stream, :] * other, axis=1)
    return rows, cross


def stronger_by_sinr(inverse, noise):
    mse = noise * np.real(np.diagonal(inverse, axis1=1, axis2=2)).mean(axis=0)
    sinr = 1.0 / mse - 1.0
    return int(np.argmax(sinr)), 10 * np.log10(sinr)


def coefficient_words(response, noise, packet):
    mmse, inverse = mmse_rows(response, noise)
    single, cross = single_stream_rows(response, noise)
    values = np.stack([
        mmse[:, 0, 0], mmse[:, 0, 1], mmse[:, 1, 0], mmse[:, 1, 1],
        single[:, 0, 0], single[:, 0, 1], cross[:, 0],
        single[:, 1, 0], single[:, 1, 1], cross[:, 1],
    ])
    real, imag, clipped = quantize(values, 10)
    settings = model.pack_settings(packet.stronger, packet.qam0, packet.qam1, packet.pairs)
    words = [model.pack_word(real[:, k], imag[:, k], settings if k == 0 else 0) for k in range(model.POINTS)]
    return words, inverse, clipped


# SYMBOLS AND SPECTRA

def symbols(rng, qam):
    if qam:
        levels = np.array([-3, -1, 1, 3]) / np.sqrt(10)
    else:
        levels = np.array([-1, 1]) / np.sqrt(2)
    return rng.choice(levels, model.POINTS) + 1j * rng.choice(levels, model.POINTS)


def spectrum(rng, response, noise, packet):
    transmitted = np.stack([symbols(rng, packet.qam0), symbols(rng, packet.qam1)])
    unitary = np.fft.fft(transmitted, axis=1) / np.sqrt(model.POINTS)
    received = np.einsum("kij,jk->ik", response, unitary)
    received += np.sqrt(noise / 2) * (rng.normal(size=received.shape) + 1j * rng.normal(size=received.shape))
    received *= SPECTRUM_GAIN * packet.level
    y0_re, y0_im, clipped0 = quantize(received[0], 11)
    y1_re, y1_im, clipped1 = quantize(received[1], 11)
    return np.stack([y0_re, y0_im, y1_re, y1_im], axis=1), transmitted, clipped0 + clipped1


def symbol_errors(result, transmitted, packet):
    stronger = packet.stronger
    weaker = 1 - stronger
    qam = (packet.qam0, packet.qam1)
    errors = 0
    for name, stream in (("C1", weaker), ("C2", stronger)):
        real, imag = model.remodulate(result.decisions[name], qam[stream])
        decided = (real + 1j * imag) / 16384.0
        errors += int(np.count_nonzero(np.abs(decided - transmitted[stream]) > 1e-3))
    return errors


# CASE

def build_case(name, seed, packets):
    rng = np.random.default_rng(seed)
    noise = 10 ** (-SNR_DB / 10)
    coef_lines = []
    spec_lines = []
    soft_lines = []
    pair_lines = []
    report = []
    for index, packet in enumerate(packets):
        for attempt in range(100):
            response = channel(rng, packet.stronger)
            words, inverse, clipped = coefficient_words(response, noise, packet)
            chosen, sinr = stronger_by_sinr(inverse, noise)
            if chosen == packet.stronger and clipped == 0:
                break
        else:
            raise RuntimeError(f"{name}: no channel for packet {index}")
        for word in words:
            coef_lines.append(f"{word & ((1 << 128) - 1):032x}")
            coef_lines.append(f"{word >> 128:032x}")
        for pair in range(packet.pairs):
            values, transmitted, y_clipped = spectrum(rng, response, noise, packet)
            result = model.equalize_pair(values, words)
            spec_lines.extend(f"{value:012x}" for value in model.pack_spectrum(values))
            soft_lines.extend(f"{value:08x}" for value in result.soft)
            fields = (index, result.saturations) + result.energies
            pair_lines.append("".join(f"{value & 0xFFFFFFFF:08x}" for value in fields))
            report.append((index, pair, sinr, symbol_errors(result, transmitted, packet), y_clipped,
                           result.saturations, result.energies, result.events))
    return coef_lines, spec_lines, soft_lines, pair_lines, report


def write_case(directory, packets, coef_lines, spec_lines, soft_lines, pair_lines):
    directory.mkdir(parents=True, exist_ok=True)
    pairs = sum(packet.pairs for packet in packets)
    files = {
        "case.hex": [f"{len(packets):08x}", f"{pairs:08x}"],
        "coef.hex": coef_lines,
        "spec.hex": spec_lines,
        "soft.hex": soft_lines,
        "pairs.hex": pair_lines,
    }
    for file_name, lines in files.items():
        (directory / file_name).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    failed = False
    for name in arguments.cases:
        seed, packets = CASES[name]
        coef_lines, spec_lines, soft_lines, pair_lines, report = build_case(name, seed, packets)
        write_case(arguments.output / name, packets, coef_lines, spec_lines, soft_lines, pair_lines)
        for index, pair, sinr, errors, y_clipped, saturations, energies, events in report:
            print(f"{name} packet {index} pair {pair}: sinr {sinr[0]:.1f}/{sinr[1]:.1f} dB, "
                  f"symbol errors {errors}, clipped Y {y_clipped}, saturations {saturations}, "
                  f"energies {' '.join(str(value) for value in energies)}")
            overload = max(packet.level for packet in packets) > 1.0
            multiply = sum(count for key, count in events.items() if key.endswith("multiply"))
            inverse = sum(count for key, count in events.items() if key.endswith("inverse"))
            if overload and (multiply == 0 or inverse == 0):
                print(f"{name}: expected saturation in the multiply array and the inverse transform")
                failed = True
            if not overload and (saturations or errors > 2):
                print(f"{name}: nominal pair with saturation or decision errors")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
