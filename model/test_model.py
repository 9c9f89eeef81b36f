import numpy as np

import fde_model as model
import gen_cases

FORWARD_TOLERANCE = 4
INVERSE_TOLERANCE = 24
INVERSE_RMS_TOLERANCE = 4.0


def constellation(rng, qam):
    return gen_cases.symbols(rng, qam)


def forward_error(table=None, seed=1):
    rng = np.random.default_rng(seed)
    real = rng.integers(-15543, 15544, model.POINTS)
    imag = rng.integers(-15543, 15544, model.POINTS)
    out_re, out_im, events = model.forward_transform(real, imag, table)
    result = np.empty(model.POINTS, dtype=complex)
    result[model.BITREV] = out_re + 1j * out_im
    reference = np.fft.fft(real + 1j * imag) / model.POINTS
    return np.max(np.abs(result - reference)), events


def inverse_error(table=None, seed=2, qam=1):
    rng = np.random.default_rng(seed)
    spectrum = gen_cases.SPECTRUM_GAIN * np.fft.fft(constellation(rng, qam)) / np.sqrt(model.POINTS)
    real = np.floor(spectrum.real * 32768 + 0.5).astype(np.int64)
    imag = np.floor(spectrum.imag * 32768 + 0.5).astype(np.int64)
    out_re, out_im, events = model.inverse_transform(real[model.BITREV], imag[model.BITREV], table)
    error = out_re + 1j * out_im - 64 * np.fft.ifft(real + 1j * imag)
    worst = max(np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
    return worst, np.sqrt(np.mean(np.abs(error) ** 2)), events


def test_rounding_and_saturation():
    assert list(model.round_shift([5, 6, 7, -5, -6, -7], 1)) == [3, 3, 4, -2, -3, -3]
    assert list(model.round_shift([-32, -33, 31, 32], 6)) == [0, -1, 0, 1]
    value, events = model.sat16([32768, -32769, 100, -32768])
    assert list(value) == [32767, -32768, 100, -32768]
    assert events == 2


def test_twiddle_table():
    real, imag = model.twiddle_table()
    assert (real[0], imag[0]) == (16384, 0)
    assert (real[128], imag[128]) == (0, -16384)
    assert (real[64], imag[64]) == (11585, -11585)
    inverse = model.twiddle_table(inverse=True)
    assert np.array_equal(inverse[0], real) and np.array_equal(inverse[1], -imag)


def test_forward_matches_fft():
    for seed in range(4):
        worst, events = forward_error(seed=seed)
        assert worst <= FORWARD_TOLERANCE
        assert events == 0


def test_inverse_matches_fft():
    for seed in range(4):
        for qam in (0, 1):
            worst, rms, events = inverse_error(seed=seed, qam=qam)
            assert worst <= INVERSE_TOLERANCE
            assert rms <= INVERSE_RMS_TOLERANCE
            assert events == 0


def test_corrupted_twiddle_is_detected():
    real, imag = model.twiddle_table()
    real = real.copy()
    imag = imag.copy()
    real[64], imag[64] = 16384, 0
    worst, _ = forward_error((real, imag))
    assert worst > FORWARD_TOLERANCE
    real, imag = model.twiddle_table(inverse=True)
    real = real.copy()
    real[37] += 200
    worst, rms, _ = inverse_error((real, imag))
    assert worst > INVERSE_TOLERANCE


def test_round_trip():
    rng = np.random.default_rng(3)
    for qam in (0, 1):
        codes = rng.integers(0, 4, model.POINTS) if qam else rng.integers(1, 3, model.POINTS)
        real, imag = model.remodulate(codes | codes[::-1] << 2, qam)
        spectrum_re, spectrum_im, events = model.forward_transform(real, imag)
        back_re, back_im, events_back = model.inverse_transform(spectrum_re, spectrum_im)
        assert events == events_back == 0
        error = np.concatenate((back_re - real / 8, back_im - imag / 8))
        assert np.sqrt(np.mean(error ** 2)) <= INVERSE_RMS_TOLERANCE
        assert np.max(np.abs(error)) <= 64
        decisions, _ = model.slicer(8 * back_re, 8 * back_im, qam)
        assert np.array_equal(decisions, codes | codes[::-1] << 2)


def test_slicer_thresholds():
    values = np.array([-32768, -10363, -10362, -1, 0, 10361, 10362, 32767])
    assert list(model.slice_component(values, True)) == [0, 0, 1, 1, 2, 2, 3, 3]
    assert list(model.slice_component(values, False)) == [1, 1, 1, 1, 2, 2, 2, 2]
    words, energy = model.slicer(np.array([5181, -15543]), np.array([-5181, 15543]), True)
    assert list(words) == [2 | 1 << 2, 0 | 3 << 2]
    assert energy == 0
    words, energy = model.slicer(np.array([11585 + 64]), np.array([-11585]), False)
    assert list(words) == [2 | 1 << 2]
    assert energy == model.round_shift(64 * 64, 12)


def test_remodulator_levels():
    assert list(model.level([0, 1, 2, 3], True)) == [-15543, -5181, 5181, 15543]
    assert list(model.level([1, 2], False)) == [-11585, 11585]


def test_word_packing():
    real = np.arange(-5, 5)
    imag = np.arange(10, 0, -1) * -100
    settings = model.pack_settings(1, 0, 1, 14)
    words = [model.pack_word(real, imag, settings)] + [model.pack_word(real, imag)] * 511
    unpacked_re, unpacked_im = model.unpack_words(words)
    assert np.array_equal(unpacked_re[:, 0], real) and np.array_equal(unpacked_im[:, 7], imag)
    parsed = model.unpack_settings(words[0])
    assert (parsed.stronger, parsed.qam, parsed.pair_count) == (1, (0, 1), 14)
    assert model.unpack_settings(model.pack_word(real, imag, model.pack_settings(0, 0, 0, 256))).pair_count == 256


def test_pair_at_high_snr():
    packets = [gen_cases.Packet(1, 1, 0, 1)]
    _, spec_lines, soft_lines, pair_lines, report = gen_cases.build_case("test", 7, packets)
    _, _, _, errors, _, saturations, energies, _ = report[0]
    assert errors <= 2
    assert saturations == 0
    assert energies[2] < energies[1] and energies[3] < energies[0]
    assert len(spec_lines) == 512 and len(soft_lines) == 1024 and len(pair_lines[0]) == 48


def test_bad_pair_is_detected():
    packet = gen_cases.Packet(0, 1, 1, 1)
    rng = np.random.default_rng(5)
    noise = 10 ** (-gen_cases.SNR_DB / 10)
    response = gen_cases.channel(rng, 0)
    words, _, _ = gen_cases.coefficient_words(response, noise, packet)
    values, transmitted, _ = gen_cases.spectrum(rng, response, noise, packet)
    good = model.equalize_pair(values, words)
    bad = model.equalize_pair(values[:, [2, 3, 0, 1]], words)
    assert gen_cases.symbol_errors(bad, transmitted, packet) > 20 * (1 + gen_cases.symbol_errors(good, transmitted, packet))
