# Madrone-TCD reference model tests

import filecmp
import pathlib
import shutil
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import generate_cases
import tcd_model as model

CASES = generate_cases.OUTPUT

# Decoding gain: 8-PSK at 7.0 dB Es/N0 over 12 frames of 2,048 bits.
GAIN_ES_N0_DB = 7.0
GAIN_FRAMES = 12
GAIN_SEED = 5000


def test_interleaver_is_a_permutation_with_its_inverse():
    forward = [model.interleave(x) for x in range(1024)]
    assert sorted(forward) == list(range(1024))
    for x in range(1024):
        assert model.deinterleave(forward[x]) == x
        assert model.interleave(model.deinterleave(x)) == x
        assert forward[x] % 2 == x % 2
        assert model.interleave((x + 512) % 1024) == (forward[x] + 512) % 1024


def test_interleaver_table_form_equals_formula():
    for x in range(1024):
        assert model.interleave_table(x) == model.interleave(x)
        assert model.deinterleave_table(x) == model.deinterleave(x)


def test_trellis_tables():
    for state in range(8):
        for value in range(4):
            successor = model.next_state(state, value)
            assert model.previous_state(successor, value) == state

    # every state reaches every other in exactly two steps, along two paths
    for start in range(8):
        reached = [model.NEXT[model.NEXT[start][first]][second] for first in range(4) for second in range(4)]
        assert sorted(reached) == sorted(list(range(8)) * 2)


def test_word_packing():
    distances = [3, 0, 15, 7, 1, 9, 12, 5]
    word = model.pack_symbol(distances)
    assert word == 0x5C91_7F03
    assert model.unpack_symbol(word) == distances

    decisions = [i % 4 for i in range(1024)]
    beats = model.pack_decisions(decisions)
    assert len(beats) == 128
    assert beats[0] == 0b11_10_01_00_11_10_01_00

    values, decision = model.extrinsic_fields((2 << 28) | (0x40 << 21) | (0x7F << 14) | (5 << 7))
    assert values == [0, 5, -1, -64]
    assert decision == 2


def test_noiseless_frame_decodes_without_errors():
    values, symbols = model.noiseless_frame(11)
    decoding = model.decode(symbols)
    assert model.bit_errors(decoding.decisions, values) == 0


@pytest.mark.parametrize("window", list(model.WINDOW_RANGE))
def test_every_window_length_decodes(window):
    values, symbols = model.channel_frame(12, 8.0)
    decoding = model.decode(symbols, window)
    print(f"W = {window}: {decoding.statistics}")
    assert model.bit_errors(decoding.decisions, values) == 0
    assert len(decoding.metric_words[0]["nii"][0]) == -(-512 // window) - 1


def iteration_errors(es_n0_db, frames, seed):
    errors = [0] * 6
    for frame in range(frames):
        values, symbols = model.channel_frame(seed + frame, es_n0_db)
        decoding = model.decode(symbols)
        for iteration in range(6):
            errors[iteration] += model.bit_errors(decoding.half_decisions(2 * iteration + 1), values)
    return errors


def clear_gain(errors):
    # Ask for enough errors after iteration 1 to count, and a fourfold drop by iteration 6.
    return errors[0] >= 200 and 4 * errors[5] <= errors[0]


def test_decoding_gain():
    errors = iteration_errors(GAIN_ES_N0_DB, GAIN_FRAMES, GAIN_SEED)
    bits = 2 * 1024 * GAIN_FRAMES
    for iteration, count in enumerate(errors, 1):
        print(f"{GAIN_ES_N0_DB} dB, iteration {iteration}: {count} of {bits} bits, BER {count / bits:.2e}")
    assert clear_gain(errors)
    assert errors[5] < errors[2] < errors[0]


def test_decoding_gain_check_rejects_no_gain():
    errors = iteration_errors(5.0, 2, GAIN_SEED)
    print(f"5.0 dB, errors per iteration: {errors}")
    assert not clear_gain(errors)


def test_crossing_words_are_kept_per_constituent():
    # Decode every case with one shared word per crossing direction. The
    # decisions must differ in some case the bench runs, so that a design
    # with a single pair of crossing registers fails the bit-exact bench.
    frames_differing = 0
    for path in sorted(CASES.glob("frame*.sym")):
        symbols = model.read_symbols(path)
        kept = model.decode(symbols)
        shared = model.decode(symbols, crossing_per_constituent=False)
        decisions = sum(a != b for a, b in zip(kept.decisions, shared.decisions))
        words = sum(a != b for half in range(model.HALF_ITERATIONS)
                    for a, b in zip(kept.words[half], shared.words[half]))
        print(f"{path.name}: shared crossing words change {decisions} decisions and {words} extrinsic words")
        if decisions:
            frames_differing += 1
    assert frames_differing >= 1


def test_spread_bounds_hold_on_spread_frame():
    values, symbols = generate_cases.spread_frame()
    decoding = model.decode(symbols)
    statistics = decoding.statistics
    print(statistics)
    assert model.bit_errors(decoding.decisions, values) == 0
    assert 120 <= statistics.state_spread <= model.SPREAD_LIMIT
    assert statistics.sum_spread >= 250
    assert model.SUM_LOW <= statistics.sum_low and statistics.sum_high <= model.SUM_HIGH
    assert -model.SPREAD_LIMIT <= statistics.difference_low
    assert statistics.difference_high <= model.SPREAD_LIMIT


def test_spread_check_fires_on_corrupted_metric():
    values, symbols = generate_cases.spread_frame()
    symbols[600] = [0] + [200] * 7
    with pytest.raises(model.BoundError, match="spread"):
        model.decode(symbols)


def test_bound_checks_at_their_limits():
    statistics = model.Statistics()
    model.check_spread([0] * 7 + [-158], statistics, (0, 0, "alpha", 0))
    with pytest.raises(model.BoundError):
        model.check_spread([0] * 7 + [-159], statistics, (0, 0, "alpha", 1))
    with pytest.raises(model.BoundError):
        model.soft_output([0] + [-300] * 7, [0] + [-300] * 7, [-79] * 8, [-79] * 4, statistics, (0, 0, "offset", 0))


def modulo_forward_word(symbols, apriori, constituent):
    # Run engine 0's forward recursion in 9-bit modulo arithmetic with the hardware's compare.
    def larger(a, b):
        return 1 <= (a - b) % 512 <= 255

    def maximum(candidates):
        best = candidates[0]
        for candidate in candidates[1:]:
            if larger(candidate, best):
                best = candidate
        return best

    alpha = [0] + [(-64) % 512] * 7
    for x in range(512):
        distance = symbols[model.POSITIONS[constituent][x]]
        new = []
        for state in range(8):
            candidates = []
            for value in range(4):
                previous = model.previous_state(state, value)
                if x % 2 == constituent:
                    channel = distance[2 * value + model.parity(previous)]
                else:
                    channel = min(distance[2 * value], distance[2 * value + 1])
                candidates.append((alpha[previous] + apriori[x][value] - channel) % 512)
            new.append(maximum(candidates))
        alpha = new
    top = maximum(alpha)
    return sum(((top - metric) % 512) << (8 * state) for state, metric in enumerate(alpha))


def test_modulo_arithmetic_matches_unbounded_model():
    values, symbols = generate_cases.spread_frame()
    decoding = model.decode(symbols)
    for half in (0, 9, 10, 11):
        constituent = half % 2
        if half == 0:
            apriori = [[0] * 4 for _ in range(1024)]
        else:
            apriori = [model.extrinsic_fields(decoding.words[half - 1][model.POSITIONS[constituent][x]])[0]
                       for x in range(1024)]
        word = modulo_forward_word(symbols, apriori, constituent)
        print(f"half-iteration {half}: F word {word:016x}")
        assert word == decoding.metric_words[half]["forward"]


def differing_files(expected, actual):
    expected_names = sorted(path.name for path in expected.iterdir())
    actual_names = sorted(path.name for path in actual.iterdir())
    differing = sorted(set(expected_names) ^ set(actual_names))
    for name in sorted(set(expected_names) & set(actual_names)):
        if not filecmp.cmp(expected / name, actual / name, shallow=False):
            differing.append(name)
    return differing


def test_committed_cases_equal_fresh_generation(tmp_path):
    fresh = tmp_path / "cases"
    script = pathlib.Path(generate_cases.__file__)
    subprocess.run([sys.executable, str(script), "--output", str(fresh)], check=True)
    assert len(list(fresh.iterdir())) == 3 * len(generate_cases.FRAMES) + 1
    assert differing_files(CASES, fresh) == []

    # show the comparison failing on one changed line
    altered = tmp_path / "altered"
    shutil.copytree(fresh, altered)
    lines = (altered / "frame03.dec").read_text().splitlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:04x}"
    (altered / "frame03.dec").write_text("\n".join(lines) + "\n")
    assert differing_files(fresh, altered) == ["frame03.dec"]
