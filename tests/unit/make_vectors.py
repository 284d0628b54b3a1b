"""Writes the hex vector files read by the unit testbenches.

With --corrupt N the expected value of vector N is changed, so that a
testbench can be seen to fail on a wrong expectation.
"""

import argparse
import os
import random

import ksw_reference as ref

R = ref.R
MASK28 = R - 1


def corner_moduli():
    return [ref.prime_below(R), ref.prime_above(1 << 20), ref.prime_below(1 << 27), ref.prime_above((1 << 20) + 1000)]


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def montmul_vectors(rng, count):
    vectors = []
    for q in corner_moduli():
        qinv = ref.qinv_of(q)
        for a in (0, 1, q - 1, q - 2):
            for b in (0, 1, q - 1, MASK28, MASK28 - 1, R >> 1):
                vectors.append((a, b, q, qinv))
                vectors.append((b, a, q, qinv))
    while len(vectors) < count:
        q = ref.random_prime(rng) if rng.random() < 0.8 else rng.choice(corner_moduli())
        qinv = ref.qinv_of(q)
        a = rng.randrange(q)
        b = rng.randrange(R) if rng.random() < 0.5 else rng.randrange(q)
        if rng.random() < 0.5:
            a, b = b, a
        vectors.append((a, b, q, qinv))
    return [(a, b, q, qinv, ref.montmul(a, b, q, qinv)) for a, b, q, qinv in vectors]


def redc_vectors(rng, count):
    limit = (1 << 47) - 1
    vectors = []
    for q in corner_moduli():
        qinv = ref.qinv_of(q)
        for y in (0, 1, -1, limit, -limit, R, -R, R - 1, -(R - 1), 1 << 46, -(1 << 46), (1 << 31) - 1, -(1 << 31)):
            vectors.append((y, q, qinv))
    while len(vectors) < count:
        q = ref.random_prime(rng) if rng.random() < 0.8 else rng.choice(corner_moduli())
        qinv = ref.qinv_of(q)
        bits = rng.choice((20, 28, 32, 40, 47))
        y = rng.randrange(-(1 << bits) + 1, 1 << bits)
        vectors.append((y, q, qinv))
    return [(y, q, qinv, ref.redc(y, q, qinv)) for y, q, qinv in vectors]


def write_montmul(directory, rng, count, corrupt):
    vectors = montmul_vectors(rng, count)
    words = [len(vectors)]
    for index, (a, b, q, qinv, product) in enumerate(vectors):
        if index == corrupt:
            product ^= 1
        words += [a, b, q, qinv, product]
    write_hex(os.path.join(directory, "montmul.hex"), words, 32)


def write_redc(directory, rng, count, corrupt):
    vectors = redc_vectors(rng, count)
    words = [len(vectors)]
    for index, (y, q, qinv, residue) in enumerate(vectors):
        if index == corrupt:
            residue ^= 1
        words += [y % (1 << 48), q, qinv, residue]
    write_hex(os.path.join(directory, "redc.hex"), words, 48)


def lane_plan():
    """Digit counts of the tiles that the lane testbench runs."""
    return [3, 2]


def write_lane(directory, rng, corrupt):
    p = ref.random_prime(rng, (1 << 27) + 1, R - 1)
    q = ref.random_prime(rng)
    modulus = [ref.Modulus(q, p), ref.Modulus(p, p)]
    plan = lane_plan()
    limit = (1 << 47) - 1

    config = [modulus[0].q, modulus[0].qinv, modulus[0].pinv, modulus[1].q, modulus[1].qinv, modulus[1].pinv]
    digits = []
    keys = []
    deltas = []
    leads = []
    results = []
    acc = [[[0, 0] for _ in range(128)] for _ in range(2)]
    for tile, count in enumerate(plan):
        for digit in range(count):
            values = [rng.randrange(-(1 << 31), 1 << 31) for _ in range(128)]
            values[0] = -(1 << 31)
            values[1] = (1 << 31) - 1
            values[2] = 0
            values[3] = -1
            block = []
            for w in range(256):
                mod = modulus[w & 1]
                limbs = [rng.randrange(mod.q) for _ in range(2)]
                if w == 4:
                    limbs = [mod.q - 1, 0]
                garbage = rng.randrange(16) << 28 | rng.randrange(16) << 60
                block.append(limbs[0] | limbs[1] << 32 | garbage)
            ref.digit_pass(acc, values, block, modulus, digit == 0)
            digits += [v % (1 << 32) for v in values]
            keys += block
        tile_deltas = []
        for c in range(128):
            pair = [rng.randrange(-limit, limit + 1) for _ in range(2)]
            if c == 0:
                pair = [limit, -limit]
            if c == 1:
                pair = [0, -1]
            tile_deltas.append(pair)
        deltas += [(d[0] % (1 << 48)) | (d[1] % (1 << 48)) << 48 for d in tile_deltas]
        leads += [acc[1][c][0] | acc[1][c][1] << 28 for c in range(128)]
        results += ref.mod_down(acc, tile_deltas, modulus, False)

    if corrupt >= 0:
        results[corrupt] ^= 1
    write_hex(os.path.join(directory, "lane_config.hex"), config, 28)
    write_hex(os.path.join(directory, "lane_digits.hex"), digits, 32)
    write_hex(os.path.join(directory, "lane_keys.hex"), keys, 64)
    write_hex(os.path.join(directory, "lane_deltas.hex"), deltas, 96)
    write_hex(os.path.join(directory, "lane_leads.hex"), leads, 56)
    write_hex(os.path.join(directory, "lane_results.hex"), results, 64)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("montmul", "redc", "lane"))
    parser.add_argument("directory")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = random.Random(args.seed)
    if args.kind == "montmul":
        write_montmul(args.directory, rng, args.count, args.corrupt)
    elif args.kind == "redc":
        write_redc(args.directory, rng, args.count, args.corrupt)
    else:
        write_lane(args.directory, rng, args.corrupt)


if __name__ == "__main__":
    main()
