"""Bit-exact reference model of the murter_rft refresh tracker.

The model unpacks a capture window into per-pair errors and symbols, runs the
engine's integer passes on numpy arrays and lists the tap port transfers that
a burst makes. From release 1.4 it also gives the windows that one clk_sym
edge of the capture bus opens and ends, with the tag and loss cause they leave.
"""

import numpy as np

PAIRS = 4
TAPS = 112
ECHO_TAPS = 64
NEXT_TAPS = 16
BEATS = 1024
SYMBOLS = 2 * BEATS
FIRST_SYMBOL = 63
ERROR_BITS = 8
SYMBOL_BITS = 3
TAP_BITS = 16
RESIDUAL_BITS = 10
ROUND_S = 8


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def round_shift(value, k):
    """round_k: add half an LSB, then floor-divide by 2^k."""
    if k == 0:
        return value
    return (value + (1 << (k - 1))) >> k


def engine_symbol(code):
    """The engine takes the invalid codes 3, -3 and -4 as 0."""
    code = np.asarray(code, dtype=np.int64)
    return np.where(np.abs(code) <= 2, code, 0)


# Capture framing

def pack_beat(errors, symbols):
    """errors[p][s] and symbols[p][s] for one beat, as {cap_tx, cap_err}."""
    err = 0
    tx = 0
    for p in range(PAIRS):
        for s in range(2):
            err |= (int(errors[p][s]) & 0xFF) << (16 * p + 8 * s)
            tx |= (int(symbols[p][s]) & 0x7) << (6 * p + 3 * s)
    return (tx << 64) | err


def pack_window(e, x):
    """e and x are (4, 2048) arrays of signed values, x may hold invalid codes."""
    return [pack_beat(e[:, 2 * b:2 * b + 2], x[:, 2 * b:2 * b + 2])
            for b in range(BEATS)]


def unpack_window(beats):
    """Return e_p(n) and the raw 3-bit code x_p(n), both (4, 2048) signed."""
    e = np.zeros((PAIRS, SYMBOLS), dtype=np.int64)
    x = np.zeros((PAIRS, SYMBOLS), dtype=np.int64)
    for b, beat in enumerate(beats):
        err = beat & ((1 << 64) - 1)
        tx = beat >> 64
        for p in range(PAIRS):
            for s in range(2):
                n = 2 * b + s
                e[p, n] = sign_extend(err >> (16 * p + 8 * s), ERROR_BITS)
                x[p, n] = sign_extend(tx >> (6 * p + 3 * s), SYMBOL_BITS)
    return e, x


# Tap numbering

def tap_source(p, t):
    """Pair and delay of the symbol that tap t of pair p multiplies."""
    if t < ECHO_TAPS:
        return p, t
    j, m = divmod(t - ECHO_TAPS, NEXT_TAPS)
    return (p + 1 + j) % PAIRS, m


def history(x, p):
    """Matrix H with H[n - 63, t] = x(t, n) for n = 63..2047."""
    n = np.arange(FIRST_SYMBOL, SYMBOLS)
    h = np.empty((n.size, TAPS), dtype=np.int64)
    for t in range(TAPS):
        q, delay = tap_source(p, t)
        h[:, t] = x[q, n - delay]
    return h


# Engine

class Stats:
    def __init__(self):
        self.residual_clips = 0
        self.tap_clips = 0


def tap_steps(step, next_step):
    """s of each tap: the echo taps take step, the NEXT taps next_step unless it is 0."""
    steps = np.full(TAPS, step, dtype=np.int64)
    steps[ECHO_TAPS:] = next_step if next_step != 0 else step
    return steps


def run_burst(c, e, x_codes, passes, step, stats=None, next_step=0):
    """Current taps w (4, 112) after `passes` passes from burst-time taps c."""
    c = np.asarray(c, dtype=np.int64).reshape(PAIRS, TAPS)
    e = np.asarray(e, dtype=np.int64)
    x = engine_symbol(x_codes)
    w = c.copy()
    histories = [history(x, p) for p in range(PAIRS)]
    steps = tap_steps(step, next_step)

    for _ in range(passes):
        for p in range(PAIRS):
            h = histories[p]
            d = w[p] - c[p]
            s = h @ d
            r_exact = e[p, FIRST_SYMBOL:] - round_shift(s, ROUND_S)
            r = saturate(r_exact, RESIDUAL_BITS)
            g = h.T @ r
            assert np.all(np.abs(g) < (1 << 23)), "g(t) left 24 bits"
            updated = w[p] + np.array([round_shift(int(g[t]), int(steps[t])) for t in range(TAPS)])
            w[p] = saturate(updated, TAP_BITS)
            if stats is not None:
                stats.residual_clips += int(np.count_nonzero(r != r_exact))
                stats.tap_clips += int(np.count_nonzero(w[p] != updated))
    return w


def tap_address(index):
    """Address {pair, tap} of the index-th transfer of a read or write sweep."""
    p, t = divmod(index, TAPS)
    return (p << 7) | t


def tap_port_sequence(w):
    """(we, addr, wdata) of every transfer of a burst with final taps w."""
    w = np.asarray(w).reshape(-1)
    reads = [(0, tap_address(i), 0) for i in range(PAIRS * TAPS)]
    writes = [(1, tap_address(i), int(w[i]) & 0xFFFF)
              for i in range(PAIRS * TAPS)]
    return reads + writes


# Window ends and loss cause (release 1.4)

CAUSE_COMPLETE = 0b00
CAUSE_RESET = 0b00
CAUSE_GAP = 0b01
CAUSE_EARLY = 0b10
CAUSE_BUSY = 0b11

# What the block is doing when an edge samples the capture bus
IDLE = 0
BUSY = 1
OPEN = 2

# Where the tag of an edge takes its start index from
TAG_NONE = 0
TAG_WINDOW = 1
TAG_BEAT = 2


def capture_edge(ready, state, reset_seen, valid, start, last_beat):
    """Windows opened and ended by one clk_sym edge, and the tag that it leaves.

    state is IDLE, BUSY (a burst in progress outside any window) or OPEN.
    reset_seen is true on the edges where the clk_sym side sees rst_dsp_n
    asserted, and last_beat where the open window already has 1,023 beats.
    Returns (opens, complete, lost, tag_from, tag_lost, tag_cause), where lost
    counts the windows lost on the edge, or None for a combination that can't
    occur: a window is open only while the block is ready.
    """
    if (state == OPEN and not ready) or (last_beat and state != OPEN):
        return None

    # A cap_start beat is taken only while ready, and outside an idle block it
    # is a window while busy
    taken = valid and start and ready
    opens = taken and state == IDLE
    busy_start = taken and state != IDLE

    ended = None
    if state == OPEN:
        if reset_seen:
            ended = (1, CAUSE_RESET)
        elif not valid:
            ended = (1, CAUSE_GAP)
        elif start:
            ended = (1, CAUSE_EARLY)
        elif last_beat:
            ended = (0, CAUSE_COMPLETE)

    complete = ended is not None and ended[0] == 0
    lost = int(ended is not None and ended[0] == 1) + int(busy_start)

    # A window while busy ends last on its edge, so its tag is the one kept
    if busy_start:
        tag = (TAG_BEAT, 1, CAUSE_EARLY if state == OPEN else CAUSE_BUSY)
    elif ended is not None:
        tag = (TAG_WINDOW,) + ended
    else:
        tag = (TAG_NONE, 0, 0)
    return (int(opens), int(complete), lost) + tag
