import sys

import numpy as np

import pfb_model as model

BIT_REVERSED = [model.reverse_bits(j, 6) for j in range(model.POINTS)]


def random_complex(rng, scale):
    return rng.uniform(-scale, scale, model.POINTS) + 1j * rng.uniform(-scale, scale, model.POINTS)


def fixed_fft(values, width=model.FFT_WIDTH):
    arithmetic = model.FixedArithmetic(width)
    pairs = [(int(v.real), int(v.imag)) for v in values]
    outputs = model.fft(pairs, arithmetic)
    return np.array([complex(*pair) for pair in outputs]), arithmetic


# TEXTBOOK POLYPHASE FORM

def textbook_channels(samples, coefs, number):
    """Window times prototype, folded, rotated by 54n mod 64, then a DFT."""
    last = model.ADVANCE * number - 1
    window = samples[last - 255:last + 1, 0] + 1j * samples[last - 255:last + 1, 1]
    branches = (window * coefs).reshape(model.TAPS, model.POINTS).sum(axis=0)
    shifted = np.roll(branches, model.ADVANCE * number % model.POINTS)
    return np.fft.fft(shifted)


def phase_referenced_channels(samples, coefs, number):
    """Each channel mixed down against the absolute sample index."""
    last = model.ADVANCE * number - 1
    index = np.arange(last - 255, last + 1)
    window = samples[index, 0] + 1j * samples[index, 1]
    channel = np.arange(model.POINTS)[:, None]
    mixer = np.exp(-2j * np.pi * channel * index[None, :] / model.POINTS)
    return (mixer * (window * coefs)[None, :]).sum(axis=1)


def model_channels(samples, coefs, number):
    sums = model.fold(samples, coefs, number)
    outputs = model.fft([complex(*pair) for pair in sums], model.FloatArithmetic())
    return np.array(model.natural_order(outputs)) * model.POINTS


def fold_matches_textbook(blocks=range(1, 40), seed=3):
    rng = np.random.default_rng(seed)
    count = model.ADVANCE * blocks[-1] + 1
    samples = rng.integers(-128, 128, size=(count, 2))
    coefs = rng.integers(-2048, 2048, size=model.WINDOW)
    for number in blocks:
        if number * model.ADVANCE < model.WINDOW:
            continue
        expected = textbook_channels(samples, coefs, number)
        if not np.allclose(model_channels(samples, coefs, number), expected, rtol=0, atol=1e-3):
            return False
    return True


# CHECKS

def test_float_fft_matches_numpy():
    rng = np.random.default_rng(1)
    for _ in range(50):
        values = random_complex(rng, 1000.0)
        outputs = np.array(model.fft(values, model.FloatArithmetic()))
        expected = np.fft.fft(values) / model.POINTS
        assert np.allclose(outputs, expected[BIT_REVERSED], rtol=0, atol=1e-9)


def test_fixed_fft_error_is_small():
    rng = np.random.default_rng(2)
    errors = []
    for scale in (64, 512, 1400, 1800):
        for _ in range(200):
            values = np.round(random_complex(rng, scale))
            outputs, arithmetic = fixed_fft(values)
            assert not arithmetic.saturated and not arithmetic.butterfly_clamped
            expected = (np.fft.fft(values) / model.POINTS)[BIT_REVERSED]
            errors.append(np.abs(outputs.real - expected.real))
            errors.append(np.abs(outputs.imag - expected.imag))
    errors = np.concatenate(errors)
    assert errors.max() <= 4.0, errors.max()
    assert np.sqrt(np.mean(errors ** 2)) <= 1.0


def test_fold_matches_textbook():
    assert fold_matches_textbook()


def test_fold_matches_phase_referenced_mixer():
    rng = np.random.default_rng(4)
    samples = rng.integers(-128, 128, size=(2000, 2))
    coefs = rng.integers(-2048, 2048, size=model.WINDOW)
    for number in (5, 6, 17, 32, 33):
        expected = phase_referenced_channels(samples, coefs, number)
        assert np.allclose(model_channels(samples, coefs, number), expected, rtol=0, atol=1e-3)


def test_reversed_shift_is_caught():
    correct = model.circular_shift
    model.circular_shift = lambda number: -model.ADVANCE * number % model.POINTS
    try:
        assert not fold_matches_textbook()
    finally:
        model.circular_shift = correct


def test_output_words_track_float_channelizer():
    rng = np.random.default_rng(5)
    samples = rng.integers(-128, 128, size=(700, model.LANES, 2))
    coefs = rng.integers(-300, 300, size=model.WINDOW)
    for number in (5, 12):
        block = model.output_block(samples, coefs, number, 0, requant_shift=model.FFT_WIDTH - 8, lane_mute=0b0010)
        for lane in range(model.LANES):
            expected = phase_referenced_channels(samples[:, lane, :], coefs, number) / 2 ** 11 / model.POINTS
            if lane == 1:
                expected[:] = 0
            for channel, word in enumerate(block.words):
                field = word >> (16 * lane) & 0xFFFF
                real = (field >> 8 ^ 0x80) - 0x80
                imag = (field & 0xFF ^ 0x80) - 0x80
                assert abs(real - expected[channel].real) <= 1 and abs(imag - expected[channel].imag) <= 1


def test_twiddles():
    assert model.twiddle(0, 64) == (1024, 0)
    assert model.twiddle(8, 64) == (724, -724)
    assert model.twiddle(16, 64) == (0, -1024)
    assert model.twiddle(3, 16) == (392, -946)


def test_minus_j_is_exact_at_full_scale():
    arithmetic = model.FixedArithmetic(12)
    assert arithmetic.minus_j((-2048, 5)) == (5, 2048)
    assert arithmetic.butterfly((-2047, 0), (2048, 0)) == ((1, 0), (-2047, 0))


def test_half_clamps_the_one_overflowing_sum():
    arithmetic = model.FixedArithmetic(12)
    assert arithmetic.butterfly((2047, 0), (-2047, 0)) == ((0, 0), (2047, 0))
    assert not arithmetic.saturated
    assert arithmetic.butterfly((2047, 0), (-2048, 0))[1] == (2047, 0)
    assert arithmetic.saturated


def test_filter_rounding_and_clamp():
    values, saturated = model.round_filter([(63, -64), (64, -65)], 12)
    assert values == [(0, 0), (1, -1)] and not saturated
    values, saturated = model.round_filter([(2047 * 128 + 63, -2048 * 128 - 64)], 12)
    assert values == [(2047, -2048)] and not saturated
    values, saturated = model.round_filter([(2047 * 128 + 64, 0)], 12)
    assert values == [(2047, 0)] and saturated


def test_requantize():
    assert model.requantize(-129, 0) == (-128, True)
    assert model.requantize(127, 0) == (127, False)
    assert model.requantize(24, 4) == (2, False)
    assert model.requantize(-24, 4) == (-1, False)
    assert model.requantize(2047, 4) == (127, True)
    assert model.requantize(2047, 5) == (64, False)


def test_input_saturation_marks_the_clamping_lane():
    samples = np.zeros((model.ADVANCE * 6, model.LANES, 2), dtype=int)
    samples[:, 1, 0] = 127
    coefs = np.full(model.WINDOW, 100)
    block = model.output_block(samples, coefs, 5, 0, requant_shift=0, lane_mute=0)
    assert block.clamps[0] == 0b0010 and not any(block.clamps[1:])
    assert block.input_saturation == 0b0010 and block.saturation
    muted = model.output_block(samples, coefs, 5, 0, requant_shift=0, lane_mute=0b0010)
    assert muted.input_saturation == 0 and not muted.saturation
    shifted = model.output_block(samples, coefs, 5, 0, requant_shift=7, lane_mute=0)
    assert shifted.input_saturation == 0 and not shifted.saturation


def test_input_saturation_follows_requantization():
    rng = np.random.default_rng(7)
    samples = rng.integers(-128, 128, size=(700, model.LANES, 2))
    coefs = rng.integers(-600, 600, size=model.WINDOW)
    blocks = []
    for number in (5, 9, 12):
        block = model.output_block(samples, coefs, number, 0, requant_shift=2, lane_mute=0)
        for lane in range(model.LANES):
            channels = model.partition_block(samples[:, lane, :], coefs, number).channels
            for channel, pair in enumerate(channels):
                clamped = any(model.requantize(value, 2)[1] for value in pair)
                assert (block.clamps[channel] >> lane & 1) == clamped
        assert block.saturation == (block.input_saturation != 0)
        blocks.append(block)
    segment = model.SegmentResult(blocks, False, [])
    assert segment.input_saturation == blocks[0].input_saturation | blocks[1].input_saturation | blocks[2].input_saturation
    assert 0 < segment.input_saturation


def test_paced_stream_ends_blocks_every_64_cycles():
    valid = [(c + 1) * 27 // 32 > c * 27 // 32 for c in range(32 * 40)]
    ends = model.block_ends(valid)
    gaps = {b[1] - a[1] for a, b in zip(ends, ends[1:])}
    assert gaps == {64}
    assert all(block[2] for block in model.apply_overrun(ends))


def test_overrun_skips_against_last_computed_block():
    ends = [(1, 100), (2, 163), (3, 164), (4, 228), (5, 282), (6, 336)]
    computed = [block[2] for block in model.apply_overrun(ends)]
    assert computed == [True, False, True, True, False, True]


def test_coefficient_word_layout():
    coefs = np.zeros(model.WINDOW, dtype=int)
    coefs[[5, 5 + 64, 5 + 128, 5 + 192]] = [1, -1, 0x123, -2048]
    assert model.coefficient_words(coefs)[5] == 0x800_123_FFF_001


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
