"""Hand-computed checks of the reference model (pytest, or run directly)."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import rft_model as m  # noqa: E402


def test_round_shift():
    cases = [
        (128, 8, 1), (127, 8, 0), (-128, 8, 0), (-129, 8, -1),
        (384, 8, 2), (-384, 8, -1), (-5, 0, -5), (-1, 1, 0),
        (-3, 1, -1), (3, 1, 2), (16384, 15, 1), (16383, 15, 0),
        (-16385, 15, -1),
    ]
    for value, k, expected in cases:
        got = int(m.round_shift(np.int64(value), k))
        assert got == expected, (value, k, got, expected)


def test_saturate():
    assert m.saturate(np.int64(600), 10) == 511
    assert m.saturate(np.int64(511), 10) == 511
    assert m.saturate(np.int64(-600), 10) == -512
    assert m.saturate(np.int64(-512), 10) == -512
    assert m.saturate(np.int64(40000), 16) == 32767
    assert m.saturate(np.int64(-40000), 16) == -32768
    assert m.saturate(np.int64(-1234), 16) == -1234


def test_symbols_and_framing():
    assert list(m.engine_symbol([-4, -3, -2, -1, 0, 1, 2, 3])) == [0, 0, -2, -1, 0, 1, 2, 0]

    # Beat 7 carries symbols 14 and 15. Pair 2, s = 1: error bits 47:40, symbol bits 17:15
    beats = [0] * m.BEATS
    beats[7] = (0b011 << (64 + 15)) | (0xFB << 40) | (0x7F << 0)
    e, x = m.unpack_window(beats)
    assert e[2, 15] == -5 and x[2, 15] == 3
    assert e[0, 14] == 127
    assert np.count_nonzero(e) == 2 and np.count_nonzero(x) == 1
    assert m.unpack_window(m.pack_window(e, x))[0][2, 15] == -5


def test_tap_numbering():
    assert m.tap_source(0, 0) == (0, 0)
    assert m.tap_source(1, 63) == (1, 63)
    assert m.tap_source(0, 64) == (1, 0)
    assert m.tap_source(3, 64) == (0, 0)
    assert m.tap_source(2, 64 + 32 + 5) == (1, 5)
    assert m.tap_source(1, 111) == (0, 15)


def test_tap_port_sequence():
    seq = m.tap_port_sequence(np.arange(448) - 5)
    assert len(seq) == 896
    assert seq[0] == (0, 0, 0) and seq[112] == (0, 128, 0)
    assert seq[447] == (0, 495, 0)
    assert seq[448] == (1, 0, 0xFFFB) and seq[895] == (1, 495, 442)


def window(x0, e0):
    x = np.zeros((m.PAIRS, m.SYMBOLS), dtype=np.int64)
    e = np.zeros((m.PAIRS, m.SYMBOLS), dtype=np.int64)
    x[0] = x0
    e[0] = e0
    return x, e


def test_single_symbol_two_passes():
    # One symbol x_0(200) = 2, e_0 = 100 everywhere, step 0.
    # Pass 1: r = 100, g(k) = 200 for echo taps. Pass 2: S = 400 over
    # n = 200..263, round_8 = 2, r = 98 there, so g(k) = 196 and w = 396.
    x0 = np.zeros(m.SYMBOLS, dtype=np.int64)
    x0[200] = 2
    x, e = window(x0, 100)
    c = np.zeros((m.PAIRS, m.TAPS), dtype=np.int64)
    w = m.run_burst(c, e, x, 1, 0)
    assert np.all(w[0, :64] == 200) and np.count_nonzero(w) == 64
    w = m.run_burst(c, e, x, 2, 0)
    assert np.all(w[0, :64] == 396) and np.count_nonzero(w) == 64
    w = m.run_burst(c + 7, e, x, 2, 0)
    assert np.all(w[0, :64] == 403) and np.all(w[1:] == 7)


def test_step_rounding():
    # g(k) = 100 * 2 = 200, round_8(200) = 1 and round_3(200) = 25
    x0 = np.zeros(m.SYMBOLS, dtype=np.int64)
    x0[200] = 2
    x, e = window(x0, 100)
    c = np.zeros((m.PAIRS, m.TAPS), dtype=np.int64)
    assert np.all(m.run_burst(c, e, x, 1, 8)[0, :64] == 1)
    assert np.all(m.run_burst(c, e, x, 1, 3)[0, :64] == 25)
    assert np.all(m.run_burst(c, e, x, 0, 3) == c)


def test_both_saturations():
    # x_0 = 2 and e_0 = 127 everywhere, step 0. Pass 1: g = 127 * 2 * 1985
    # = 504190, so w = 32767. Pass 2: S = 64 * 32767 * 2 = 4194176,
    # round_8 = 16384, r = sat_10(127 - 16384) = -512, g = -2032640, w = -32768.
    x, e = window(2, 127)
    c = np.zeros((m.PAIRS, m.TAPS), dtype=np.int64)
    stats = m.Stats()
    w = m.run_burst(c, e, x, 1, 0, stats)
    assert np.all(w[0, :64] == 32767) and stats.residual_clips == 0
    stats = m.Stats()
    w = m.run_burst(c, e, x, 2, 0, stats)
    assert np.all(w[0, :64] == -32768)
    assert stats.residual_clips == 1985 and stats.tap_clips == 128


def test_invalid_symbol_is_zero():
    x0 = np.zeros(m.SYMBOLS, dtype=np.int64)
    x0[200] = 2
    x0[300] = -4
    x0[400] = 3
    x, e = window(x0, 100)
    c = np.zeros((m.PAIRS, m.TAPS), dtype=np.int64)
    assert np.all(m.run_burst(c, e, x, 2, 0)[0, :64] == 396)


def test_next_step():
    # One symbol x_p(200) = 2 on every pair and e_0 = 100, so g(k) = 200 at every tap of
    # pair 0: its echo taps correlate with its own symbols and its NEXT taps with those of
    # pairs 1 to 3. Echo step 8 gives round_8(200) = 1; NEXT step 3 gives round_3(200) = 25.
    x0 = np.zeros(m.SYMBOLS, dtype=np.int64)
    x0[200] = 2
    x = np.tile(x0, (m.PAIRS, 1))
    e = np.zeros((m.PAIRS, m.SYMBOLS), dtype=np.int64)
    e[0] = 100
    c = np.zeros((m.PAIRS, m.TAPS), dtype=np.int64)
    w = m.run_burst(c, e, x, 1, 8, next_step=3)
    assert np.all(w[0, :m.ECHO_TAPS] == 1) and np.all(w[0, m.ECHO_TAPS:] == 25)
    assert np.count_nonzero(w[1:]) == 0
    # Field 0 takes the echo step for every tap, which is release 1.0's update.
    w = m.run_burst(c, e, x, 1, 8, next_step=0)
    assert np.all(w[0] == 1) and np.count_nonzero(w[1:]) == 0
    assert np.array_equal(w, m.run_burst(c, e, x, 1, 8))
    assert list(m.tap_steps(8, 0)) == [8] * m.TAPS
    assert list(m.tap_steps(8, 3)) == [8] * m.ECHO_TAPS + [3] * (m.TAPS - m.ECHO_TAPS)


if __name__ == "__main__":
    for name, func in list(globals().items()):
        if name.startswith("test_"):
            func()
            print("ok", name)
