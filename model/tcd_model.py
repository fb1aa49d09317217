#!/usr/bin/env python3
# Madrone-TCD reference model

import argparse
import math
import random
import sys

FRAME_SYMBOLS = 1024
HALF_SYMBOLS = 512
HALF_ITERATIONS = 12
STATES = 8
WINDOW = 16
WINDOW_RANGE = range(16, 23)

SPREAD_LIMIT = 158
SUM_LOW = -512
SUM_HIGH = 511
EXTRINSIC_LOW = -64
START_METRIC = -64
DISTANCE_HIGH = 15


class BoundError(AssertionError):
    pass


# trellis
def parity(state):
    return state & 1


def next_state(state, value):
    return ((state & 1) << 2) | ((((state >> 2) ^ (value >> 1)) & 1) << 1) | (((state >> 1) ^ value) & 1)


def previous_state(state, value):
    return ((((state >> 1) ^ (value >> 1)) & 1) << 2) | (((state ^ value) & 1) << 1) | (state >> 2)


NEXT = [[next_state(state, value) for value in range(4)] for state in range(STATES)]

# Each entry lists (state, branch index 2d + p) pairs for d = 0..3.
FORWARD_TABLE = [
    tuple(item for value in range(4)
          for item in (previous_state(state, value), 2 * value + (state >> 2)))
    for state in range(STATES)
]
BACKWARD_TABLE = [
    tuple(item for value in range(4)
          for item in (NEXT[state][value], 2 * value + parity(state)))
    for state in range(STATES)
]
# Transitions of d = 0 come first, then d = 1, 2 and 3, eight states each.
SOFT_TABLE = [(state, 2 * value + parity(state), NEXT[state][value])
              for value in range(4) for state in range(STATES)]


# interleaver
def interleave(x):
    return (31 * x + 64 * x * x) % FRAME_SYMBOLS


def deinterleave(x):
    return (991 * x + 64 * x * x) % FRAME_SYMBOLS


SQUARE_TABLE = [64 * i * i % FRAME_SYMBOLS for i in range(16)]


def interleave_table(x):
    return ((x << 5) - x + SQUARE_TABLE[x & 15]) & (FRAME_SYMBOLS - 1)


def deinterleave_table(x):
    return (SQUARE_TABLE[x & 15] - (x << 5) - x) & (FRAME_SYMBOLS - 1)


INTERLEAVED = [interleave(x) for x in range(FRAME_SYMBOLS)]
POSITIONS = [list(range(FRAME_SYMBOLS)), INTERLEAVED]


# encoder
def encode(values):
    state = 0
    parities = []
    for value in values:
        parities.append(parity(state))
        state = next_state(state, value)
    return parities


def labels(values):
    first = encode(values)
    second = encode([values[INTERLEAVED[x]] for x in range(FRAME_SYMBOLS)])
    result = []
    for n, value in enumerate(values):
        sent_parity = first[n] if n % 2 == 0 else second[deinterleave(n)]
        result.append(2 * value + sent_parity)
    return result


# channel
ROOT_HALF = math.sqrt(0.5)
POINTS = [(1.0, 0.0), (ROOT_HALF, ROOT_HALF), (0.0, 1.0), (-ROOT_HALF, ROOT_HALF),
          (-1.0, 0.0), (-ROOT_HALF, -ROOT_HALF), (0.0, -1.0), (ROOT_HALF, -ROOT_HALF)]
METRIC_SCALE = 10.0


def random_values(rng):
    return [rng.getrandbits(2) for _ in range(FRAME_SYMBOLS)]


def transmit(frame_labels, es_n0_db, rng):
    sigma = math.sqrt(0.5 / 10.0 ** (es_n0_db / 10.0))
    received = []
    for label in frame_labels:
        real, imaginary = POINTS[label]
        received.append((real + rng.gauss(0.0, sigma), imaginary + rng.gauss(0.0, sigma)))
    return received


def quantize(point):
    # D[k] = round(10 (|r - s_k|^2 - min_j |r - s_j|^2)) clipped to 15 at unit symbol energy,
    # so the neighbours of the nearest point land near 6 and every point beyond them saturates.
    squares = [(point[0] - real) ** 2 + (point[1] - imaginary) ** 2 for real, imaginary in POINTS]
    nearest = min(squares)
    return [min(DISTANCE_HIGH, math.floor(METRIC_SCALE * (square - nearest) + 0.5)) for square in squares]


def hard_metrics(label):
    return [0 if k == label else DISTANCE_HIGH for k in range(8)]


def channel_frame(seed, es_n0_db):
    rng = random.Random(seed)
    values = random_values(rng)
    received = transmit(labels(values), es_n0_db, rng)
    return values, [quantize(point) for point in received]


def noiseless_frame(seed):
    values = random_values(random.Random(seed))
    return values, [hard_metrics(label) for label in labels(values)]


# symbol and decision words
def pack_symbol(distances):
    word = 0
    for k, distance in enumerate(distances):
        word |= (distance & 15) << (4 * k)
    return word


def unpack_symbol(word):
    return [(word >> (4 * k)) & 15 for k in range(8)]


def pack_decisions(decisions):
    beats = []
    for beat in range(FRAME_SYMBOLS // 8):
        word = 0
        for i in range(8):
            word |= decisions[8 * beat + i] << (2 * i)
        beats.append(word)
    return beats


def extrinsic_fields(word):
    values = []
    for d in range(4):
        field = (word >> (7 * d)) & 127
        values.append(field - 128 if field & 64 else field)
    return values, (word >> 28) & 3


# normalized metric words
def normalize(metrics):
    top = max(metrics)
    word = 0
    for s, metric in enumerate(metrics):
        word |= (top - metric) << (8 * s)
    return word


def load(word):
    return [-((word >> (8 * s)) & 255) for s in range(STATES)]


class Statistics:
    def __init__(self):
        self.state_spread = 0
        self.sum_spread = 0
        self.sum_low = 0
        self.sum_high = 0
        self.difference_low = 0
        self.difference_high = 0

    def merge(self, other):
        self.state_spread = max(self.state_spread, other.state_spread)
        self.sum_spread = max(self.sum_spread, other.sum_spread)
        self.sum_low = min(self.sum_low, other.sum_low)
        self.sum_high = max(self.sum_high, other.sum_high)
        self.difference_low = min(self.difference_low, other.difference_low)
        self.difference_high = max(self.difference_high, other.difference_high)

    def __repr__(self):
        return (f"state spread {self.state_spread}, sum spread {self.sum_spread}, "
                f"sums {self.sum_low}..{self.sum_high}, "
                f"differences {self.difference_low}..{self.difference_high}")


def describe(where):
    half, engine, kind, offset = where
    if kind == "offset":
        return f"half-iteration {half}, engine {engine}, offset {offset}"
    return f"half-iteration {half}, engine {engine}, {kind} boundary {offset}"


def check_spread(metrics, statistics, where):
    top = max(metrics)
    bottom = min(metrics)
    spread = top - bottom
    if spread > SPREAD_LIMIT:
        raise BoundError(f"state-metric spread {spread} over {SPREAD_LIMIT} at {describe(where)}")
    if spread > statistics.state_spread:
        statistics.state_spread = spread

    # differences from state 0 as the soft output sees them
    low = bottom - metrics[0]
    high = top - metrics[0]
    if low < -SPREAD_LIMIT or high > SPREAD_LIMIT:
        raise BoundError(f"metric difference {low}..{high} outside +-{SPREAD_LIMIT} at {describe(where)}")
    if low < statistics.difference_low:
        statistics.difference_low = low
    if high > statistics.difference_high:
        statistics.difference_high = high


class Decoding:
    def __init__(self, decisions, words, metric_words, statistics):
        self.decisions = decisions
        self.words = words
        self.metric_words = metric_words
        self.statistics = statistics

    def half_decisions(self, half):
        return [(word >> 28) & 3 for word in self.words[half]]


def bit_errors(decisions, values):
    return sum(bin(decision ^ value).count("1") for decision, value in zip(decisions, values))


def channel_branches(symbols):
    # Return per constituent and time the channel part of G (index 2d + p) and of Gmax.
    tables = []
    for c in range(2):
        branches = []
        maxima = []
        for x, n in enumerate(POSITIONS[c]):
            distance = symbols[n]
            lows = [min(distance[2 * d], distance[2 * d + 1]) for d in range(4)]
            if x % 2 == c:
                branches.append([-distance[k] for k in range(8)])
            else:
                branches.append([-lows[k >> 1] for k in range(8)])
            maxima.append([-low for low in lows])
        tables.append((branches, maxima))
    return tables


def soft_output(alpha, beta, branch, maximum, statistics, where):
    # subtract state 0's metrics so the sums equal those of the 10-bit datapath
    offset = alpha[0] + beta[0]
    sums = [alpha[s] + branch[j] + beta[t] for s, j, t in SOFT_TABLE]
    likelihoods = [max(sums[0:8]) - offset, max(sums[8:16]) - offset,
                   max(sums[16:24]) - offset, max(sums[24:32]) - offset]
    low = min(sums) - offset
    high = max(likelihoods)
    if low < SUM_LOW or high > SUM_HIGH:
        raise BoundError(f"transition sum {low}..{high} outside the 10-bit range at {describe(where)}")
    if high - low > statistics.sum_spread:
        statistics.sum_spread = high - low
    if low < statistics.sum_low:
        statistics.sum_low = low
    if high > statistics.sum_high:
        statistics.sum_high = high

    # scale the normalized extrinsics by 3/4, rounding down, and saturate
    extrinsics = [likelihoods[d] - maximum[d] for d in range(4)]
    best = max(extrinsics)
    word = 0
    for d in range(4):
        scaled = max(EXTRINSIC_LOW, (3 * (extrinsics[d] - best)) >> 2)
        word |= (scaled & 127) << (7 * d)

    # decide for the first of the largest likelihoods
    decision = likelihoods.index(max(likelihoods))
    return word | (decision << 28)


def decode(symbols, window=WINDOW, statistics=None, crossing_per_constituent=True):
    if window not in WINDOW_RANGE:
        raise ValueError(f"window {window} outside {WINDOW_RANGE.start}..{WINDOW_RANGE.stop - 1}")
    if len(symbols) != FRAME_SYMBOLS:
        raise ValueError(f"frame of {len(symbols)} symbols, expected {FRAME_SYMBOLS}")
    if statistics is None:
        statistics = Statistics()
    windows = -(-HALF_SYMBOLS // window)
    channel = channel_branches(symbols)

    # Stored words read as zero in the first iteration, so nothing passes from one frame to
    # the next, and a store written in half-iteration h is read in h + 2.
    # Keep the crossing words per constituent. With crossing_per_constituent
    # False both constituents share one word per direction, as a single pair
    # of crossing registers would; the tests use it to show that the cases
    # tell the two apart.
    store = [0] * FRAME_SYMBOLS
    forward_words = [0, 0]
    backward_words = [0, 0]
    nii_words = [[[0] * (windows - 1) for _ in range(2)] for _ in range(2)]
    words = []
    metric_words = []

    for half in range(HALF_ITERATIONS):
        c = half % 2
        slot = c if crossing_per_constituent else 0
        positions = POSITIONS[c]
        channel_branch, channel_maximum = channel[c]
        first_iteration = half < 2

        # add the a priori values to the channel part
        branches = []
        maxima = []
        for x in range(FRAME_SYMBOLS):
            if half == 0:
                apriori = (0, 0, 0, 0)
            else:
                apriori = extrinsic_fields(store[positions[x]])[0]
            part = channel_branch[x]
            branches.append([apriori[k >> 1] + part[k] for k in range(8)])
            maxima.append([apriori[d] + channel_maximum[x][d] for d in range(4)])

        written = [0] * FRAME_SYMBOLS
        new_forward = 0
        new_backward = 0
        new_nii = [[0] * (windows - 1) for _ in range(2)]

        for engine in range(2):
            base = HALF_SYMBOLS * engine

            # run the forward recursion over all 512 offsets
            if engine == 0:
                alpha = [0] + [START_METRIC] * (STATES - 1)
            else:
                alpha = load(0 if first_iteration else forward_words[slot])
            alphas = [alpha]
            check_spread(alpha, statistics, (half, engine, "alpha", 0))
            for t in range(HALF_SYMBOLS):
                g = branches[base + t]
                a = alpha
                alpha = [max(a[i0] + g[j0], a[i1] + g[j1], a[i2] + g[j2], a[i3] + g[j3])
                         for i0, j0, i1, j1, i2, j2, i3, j3 in FORWARD_TABLE]
                alphas.append(alpha)
                check_spread(alpha, statistics, (half, engine, "alpha", t + 1))
            if engine == 0:
                new_forward = normalize(alpha)

            # run each window's backward recursion and soft output
            for w in range(windows):
                first = window * w
                end = min(first + window, HALF_SYMBOLS)
                if w < windows - 1:
                    beta = load(0 if first_iteration else nii_words[engine][c][w])
                elif engine == 1:
                    beta = [0] * STATES
                else:
                    beta = load(0 if first_iteration else backward_words[slot])
                check_spread(beta, statistics, (half, engine, "beta", end))
                for t in range(end - 1, first - 1, -1):
                    x = base + t
                    g = branches[x]
                    where = (half, engine, "offset", t)
                    written[positions[x]] = soft_output(alphas[t], beta, g, maxima[x], statistics, where)
                    b = beta
                    beta = [max(b[i0] + g[j0], b[i1] + g[j1], b[i2] + g[j2], b[i3] + g[j3])
                            for i0, j0, i1, j1, i2, j2, i3, j3 in BACKWARD_TABLE]
                    check_spread(beta, statistics, (half, engine, "beta", t))
                if w > 0:
                    new_nii[engine][w - 1] = normalize(beta)
                elif engine == 1:
                    new_backward = normalize(beta)

        # commit the stores at the end of the half-iteration
        store = written
        words.append(written)
        forward_words[slot] = new_forward
        backward_words[slot] = new_backward
        for engine in range(2):
            nii_words[engine][c] = new_nii[engine]
        metric_words.append({"forward": new_forward, "backward": new_backward,
                             "nii": [list(new_nii[0]), list(new_nii[1])]})

    decisions = [(word >> 28) & 3 for word in words[-1]]
    return Decoding(decisions, words, metric_words, statistics)


# files
def read_words(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {text!r}") from None
    return words


def read_symbols(path):
    words = read_words(path)
    if len(words) != FRAME_SYMBOLS:
        raise ValueError(f"{path}: {len(words)} symbol words, expected {FRAME_SYMBOLS}")
    return [unpack_symbol(word) for word in words]


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Decode a Madrone-TCD symbol file (one 8-digit hex sym_data word a line) "
                    "and print the expected dec_data beats.")
    parser.add_argument("symbols", help="symbol file, for example tests/cases/frame00.sym")
    parser.add_argument("--window", type=int, default=WINDOW, help="window length W, 16 to 22")
    parser.add_argument("--half", type=int, default=HALF_ITERATIONS - 1,
                        help="half-iteration whose decisions are printed (default 11)")
    parser.add_argument("--per-symbol", action="store_true",
                        help="print one line per symbol: position and decision")
    parser.add_argument("--extrinsic", action="store_true",
                        help="print the 12 x 1024 extrinsic words as in the .ext files")
    parser.add_argument("--metric-words", action="store_true",
                        help="print the F, B and NII words stored at the end of each half-iteration")
    options = parser.parse_args(arguments)

    if options.half not in range(HALF_ITERATIONS):
        parser.error(f"half-iteration {options.half} outside 0..{HALF_ITERATIONS - 1}")
    decoding = decode(read_symbols(options.symbols), options.window)
    decisions = decoding.half_decisions(options.half)
    if options.extrinsic:
        for half_words in decoding.words:
            for word in half_words:
                print(f"{word:08x}")
    elif options.per_symbol:
        for n, decision in enumerate(decisions):
            print(n, decision)
    elif options.metric_words:
        for half, stored in enumerate(decoding.metric_words):
            c = half % 2
            print(f"half {half} F[{c}] {stored['forward']:016x} B[{c}] {stored['backward']:016x}")
            for engine in range(2):
                for w, word in enumerate(stored["nii"][engine]):
                    print(f"half {half} NII[{engine}][{c}][{w}] {word:016x}")
    else:
        for beat in pack_decisions(decisions):
            print(f"{beat:04x}")
    print(f"bounds: {decoding.statistics}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
