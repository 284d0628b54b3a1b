import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import ksw_model as model  # noqa: E402

R = model.R
MODULI = model.primes_above(1 << 20, 2) + model.primes_below(R, 2) + model.find_primes(4, 11)


@pytest.mark.parametrize("q", MODULI)
def test_montgomery_product(q):
    rng = random.Random(q)
    r_inverse = pow(R, -1, q)
    operands = [(0, 0), (q - 1, R - 1), (1, 1), (q - 1, 0), (1, q), (q - 1, q)]
    operands += [(rng.randrange(q), rng.getrandbits(28)) for _ in range(2000)]
    for x, y in operands:
        assert model.mm(x, y, q) == x * y * r_inverse % q


@pytest.mark.parametrize("q", MODULI)
def test_redc_signed(q):
    rng = random.Random(q + 1)
    r_inverse = pow(R, -1, q)
    limit = 1 << 47
    values = [0, 1, -1, q, -q, 2 * q, limit - 1, -limit + 1, -(1 << 31), (1 << 31) - 1, 1 << 28, -(1 << 28)]
    values += [rng.randrange(-limit + 1, limit) for _ in range(2000)]
    for y in values:
        assert model.redc(y, q) == y * r_inverse % q


def test_redc_rejects_wide_input():
    q = MODULI[0]
    with pytest.raises(ValueError):
        model.redc(q << 28, q)


def test_constants():
    case = model.random_case("check", 9, 1, 1)
    const = case.const
    p = const.p
    for k, q in enumerate(const.moduli):
        assert q * const.qinv[k] % R == R - 1
        if k != 1:
            assert const.pinv[k] * p % q == R * R % q
    assert const.tinv * const.t % p == R * R % p


def test_primes_deterministic():
    first = model.find_primes(16, 3)
    assert first == model.find_primes(16, 3)
    assert len(set(first)) == 16
    assert all((1 << 20) < q < R and model.is_prime(q) for q in first)
    assert model.is_prime(model.primes_below(R, 1)[0])
    assert not model.is_prime(561)


def check_case(case, tiles=None):
    """Result words against (x - delta) * P^-1 mod q, and delta's congruences."""
    const = case.const
    results = case.results()
    count = [0] * case.lanes
    for tile in range(tiles or case.tiles):
        for c in range(model.COEFS):
            for k in range(2 * case.lanes):
                if k == 1:
                    continue
                lane = k // 2
                word = results[lane][count[lane]]
                count[lane] += 1
                for o in range(2):
                    expected, delta, x_p = model.plain_result(case, tile, c, k, o)
                    assert (word >> (32 * o)) & 0xFFFFFFFF == expected
                    assert (delta - x_p) % const.p == 0
                    assert delta % const.t == 0
                    assert abs(delta) < 1 << 47
                    acc = case.accumulators(tile, c, k)[o]
                    q = const.moduli[k]
                    assert acc == model.plain_sum(case, tile, c, k, o) * pow(R, -1, q) % q


def test_function_random():
    check_case(model.random_case("check", 21, 3, 1, full_keys=True, junk_bits=True))


def test_function_extremes():
    case = model.extremes_case("extremes")
    check_case(case, tiles=1)
    half = (case.const.p - 1) // 2
    deltas = [model.plain_result(case, 0, 100, 0, o)[1] for o in range(2)]
    assert deltas == [case.const.t * half, -case.const.t * half]


def test_lane_count():
    case = model.random_case("check", 23, 1, 1)
    assert model.NUM_LANES == 6 and case.lanes == 6
    assert len(case.const.moduli) == 12 and len(case.results()) == 6
    assert len(case.config_words()) == 4 + 3 * 12
    eight = model.random_case("check", 24, 15, 1, lanes=8)
    assert eight.lanes == 8 and len(eight.results()) == 8
    for lanes in (5, 9):
        with pytest.raises(ValueError):
            model.Constants(model.find_primes(2 * lanes, 25), 3)
    with pytest.raises(ValueError):
        model.random_case("check", 26, 12, 1)


def test_function_eight_lanes():
    check_case(model.random_case("check", 27, 2, 1, lanes=8))


def test_function_extremes_eight_lanes():
    case = model.extremes_case("extremes", model.DERIVATIVE_LANES)
    check_case(case, tiles=1)
    assert case.const.p == model.primes_below(R, 1)[0]
    assert min(case.const.moduli) == model.primes_above(1 << 20, 1)[0]


def test_derivative_cases():
    cases = {case.name: case for case in model.make_cases(model.DERIVATIVE_LANES)}
    assert sorted(cases) == ["digits1", "digits4", "extremes", "small", "workload"]
    for case in cases.values():
        assert case.lanes == 8 and len(case.const.moduli) == 16
        assert len(case.config_words()) == 4 + 3 * 16
        assert len(case.results()) == 8
    workload = cases["workload"]
    assert workload.digits_per_tile == 15 and workload.tiles == 2
    assert len(workload.digit_stream()) == model.DIGIT_WORDS
    assert len(workload.key_stream(7)) == model.KEY_STRIDE


def test_lane_zero_stream_length():
    case = model.random_case("check", 22, 1, 2)
    streams = case.results()
    assert len(streams[0]) == 2 * model.COEFS
    assert all(len(s) == 2 * model.PAIRS for s in streams[1:])


def read_hex(path):
    words = {}
    address = 0
    with open(path) as source:
        assert source.readline().startswith("// generated by model/gen_cases.py")
        for line in source:
            line = line.strip()
            if line.startswith("@"):
                address = int(line[1:], 16)
            elif line:
                words[address] = int(line, 16)
                address += 1
    return words


CASES = [(case, directory) for lanes, directory in gen_cases.CASE_SETS for case in model.make_cases(lanes)]


@pytest.mark.parametrize("case,directory", CASES,
                         ids=["%s/%s" % (os.path.basename(d), c.name) for c, d in CASES])
def test_case_files_current(case, directory, tmp_path):
    gen_cases.write_case(case, str(tmp_path))
    for part in ("config", "digit", "key", "result"):
        name = "%s_%s.hex" % (case.name, part)
        committed = os.path.join(directory, name)
        assert read_hex(committed) == read_hex(os.path.join(str(tmp_path), name)), name
