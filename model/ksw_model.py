"""Reference model of the key-switch unit, per coefficient, with exact integers."""

import random

MOD_BITS = 28
R = 1 << MOD_BITS
NUM_LANES = 6
LANE_RANGE = (6, 8)
MODULI = 2 * NUM_LANES
COEFS = 128
PAIRS = 2 * COEFS
MAX_DIGITS = MODULI - 1

# the eight-lane derivative ksw_top8
DERIVATIVE_LANES = 8

# bench array strides, in words per lane
KEY_STRIDE = 7680
RESULT_STRIDE = 1024
DIGIT_WORDS = 3840


def is_prime(n):
    if n < 2:
        return False
    small = (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37)
    for p in small:
        if n % p == 0:
            return n == p
    d = n - 1
    s = 0
    while d % 2 == 0:
        d //= 2
        s += 1
    # these bases decide every n below 3.3e24
    for a in small:
        x = pow(a, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def find_primes(count, seed, low=1 << 20, high=1 << 28, exclude=()):
    """Distinct primes low < q < high, drawn in a fixed order from the seed."""
    rng = random.Random(seed)
    found = []
    while len(found) < count:
        q = rng.randrange(low + 1, high) | 1
        if q < high and is_prime(q) and q not in found and q not in exclude:
            found.append(q)
    return found


def primes_below(high, count):
    found = []
    q = high - 1
    while len(found) < count:
        if is_prime(q):
            found.append(q)
        q -= 1
    return found


def primes_above(low, count):
    found = []
    q = low + 1
    while len(found) < count:
        if is_prime(q):
            found.append(q)
        q += 1
    return found


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Montgomery arithmetic

def qinv_of(q):
    return (-pow(q, -1, R)) % R


def redc(y, q, qinv=None):
    """REDC exactly as the specification's steps; result y * R^-1 mod q."""
    if qinv is None:
        qinv = qinv_of(q)
    y_lo = y & (R - 1)
    y_hi = y >> MOD_BITS
    if not -q < y_hi < q:
        raise ValueError("REDC input out of range")
    m = (y_lo * qinv) & (R - 1)
    r = y_hi + ((m * q) >> MOD_BITS) + (1 if y_lo else 0)
    if not -q < r < 2 * q:
        raise ArithmeticError("REDC sum outside (-q, 2q)")
    if r < 0:
        r += q
    elif r >= q:
        r -= q
    return r


def mm(x, y, q, qinv=None):
    if not (0 <= x < q and 0 <= y < R):
        raise ValueError("Montgomery product operands out of range")
    return redc(x * y, q, qinv)


# constants

class Constants:
    """Register values for one run: moduli, t and the derived constants."""

    def __init__(self, moduli, t):
        lanes = len(moduli) // 2
        if len(moduli) % 2 or not LANE_RANGE[0] <= lanes <= LANE_RANGE[1]:
            raise ValueError("need two moduli for each of 6 to 8 lanes")
        if len(set(moduli)) != len(moduli):
            raise ValueError("need distinct moduli")
        for q in moduli:
            if not ((1 << 20) < q < R and is_prime(q)):
                raise ValueError("modulus %d is not a prime in (2^20, 2^28)" % q)
        if not 0 < t < (1 << 20) or t % moduli[1] == 0:
            raise ValueError("bad plaintext modulus")
        self.moduli = list(moduli)
        self.lanes = lanes
        self.t = t
        self.p = moduli[1]
        self.qinv = [qinv_of(q) for q in moduli]
        self.pinv = [pow(self.p, -1, q) * R * R % q if k != 1 else 0
                     for k, q in enumerate(moduli)]
        self.tinv = pow(t, -1, self.p) * R * R % self.p


# data path

def lift(digit, q, qinv):
    return redc(signed(digit, 32), q, qinv)


def accumulate(digits, keys, q, qinv):
    """Accumulator word (A_0, A_1) of one coefficient and modulus.

    digits: the coefficient's digit words, one per digit pass.
    keys: the matching (K_0, K_1) key limbs in Montgomery form.
    """
    acc = [0, 0]
    for j, (digit, key) in enumerate(zip(digits, keys)):
        lifted = lift(digit, q, qinv)
        for o in range(2):
            product = mm(lifted, key[o], q, qinv)
            if j == 0:
                acc[o] = product
            else:
                total = acc[o] + product
                acc[o] = total - q if total >= q else total
    return acc


def correction(acc_p, const):
    """delta for one output from lane 0's P accumulator residue."""
    p = const.p
    centred = mm(acc_p, const.tinv, p, const.qinv[1])
    if centred > (p - 1) // 2:
        centred -= p
    delta = const.t * centred
    if not -(1 << 47) < delta < (1 << 47):
        raise ArithmeticError("delta beyond 48 bits")
    return delta


def mod_down(acc, delta, k, const):
    q = const.moduli[k]
    qinv = const.qinv[k]
    difference = acc - redc(delta, q, qinv)
    if difference < 0:
        difference += q
    return mm(difference, const.pinv[k], q, qinv)


def result_word(y0, y1):
    return y0 | (y1 << 32)


def key_limbs(word):
    return (word & (R - 1), (word >> 32) & (R - 1))


class Case:
    """One run: constants, DIGITS, TILES and the three streams."""

    def __init__(self, name, const, digits_per_tile, tiles):
        self.name = name
        self.const = const
        self.digits_per_tile = digits_per_tile
        self.tiles = tiles
        self.lanes = const.lanes
        if not 1 <= digits_per_tile < 2 * self.lanes:
            raise ValueError("DIGITS must be 1 to %d" % (2 * self.lanes - 1))
        # digit[tile][digit][c], 32-bit words
        self.digit = [[[0] * COEFS for _ in range(digits_per_tile)] for _ in range(tiles)]
        # key[lane][tile][digit][w], 64-bit words
        self.key = [[[[0] * PAIRS for _ in range(digits_per_tile)] for _ in range(tiles)]
                    for _ in range(self.lanes)]

    def accumulators(self, tile, c, k):
        lane, m = divmod(k, 2)
        digits = [self.digit[tile][j][c] for j in range(self.digits_per_tile)]
        keys = [key_limbs(self.key[lane][tile][j][2 * c + m])
                for j in range(self.digits_per_tile)]
        return accumulate(digits, keys, self.const.moduli[k], self.const.qinv[k])

    def results(self):
        """Expected result words, per lane, in stream order."""
        streams = [[] for _ in range(self.lanes)]
        for tile in range(self.tiles):
            for c in range(COEFS):
                acc_p = self.accumulators(tile, c, 1)
                delta = [correction(acc_p[o], self.const) for o in range(2)]
                for k in range(2 * self.lanes):
                    if k == 1:
                        continue
                    acc = self.accumulators(tile, c, k)
                    y = [mod_down(acc[o], delta[o], k, self.const) for o in range(2)]
                    streams[k // 2].append(result_word(*y))
        return streams

    def config_words(self):
        words = [self.digits_per_tile, self.tiles, self.const.t, self.const.tinv]
        for k in range(2 * self.lanes):
            words += [self.const.moduli[k], self.const.qinv[k], self.const.pinv[k]]
        return words

    def digit_stream(self):
        return [self.digit[t][j][c] for t in range(self.tiles)
                for j in range(self.digits_per_tile) for c in range(COEFS)]

    def key_stream(self, lane):
        return [self.key[lane][t][j][w] for t in range(self.tiles)
                for j in range(self.digits_per_tile) for w in range(PAIRS)]


# plain arithmetic, for checking the data path

def plain_sum(case, tile, c, k, o):
    q = case.const.moduli[k]
    lane, m = divmod(k, 2)
    total = 0
    for j in range(case.digits_per_tile):
        key = key_limbs(case.key[lane][tile][j][2 * c + m])[o]
        total += signed(case.digit[tile][j][c], 32) * key * pow(R, -1, q)
    return total % q


def plain_result(case, tile, c, k, o):
    """(x - delta) * P^-1 mod q, with delta from the plain sum mod P."""
    p = case.const.p
    t = case.const.t
    x_p = plain_sum(case, tile, c, 1, o)
    u = x_p * pow(t, -1, p) % p
    if u > (p - 1) // 2:
        u -= p
    delta = t * u
    q = case.const.moduli[k]
    return (plain_sum(case, tile, c, k, o) - delta) * pow(p, -1, q) % q, delta, x_p


# case construction

def random_case(name, seed, digits_per_tile, tiles, low=1 << 20, t=None,
                full_keys=False, junk_bits=False, lanes=NUM_LANES):
    rng = random.Random(seed * 7919 + 1)
    moduli = find_primes(2 * lanes, seed, low=low)
    if t is None:
        t = rng.randrange(2, 1 << 20)
    const = Constants(moduli, t)
    case = Case(name, const, digits_per_tile, tiles)
    for tile in range(tiles):
        for j in range(digits_per_tile):
            for c in range(COEFS):
                case.digit[tile][j][c] = rng.getrandbits(32)
    for lane in range(lanes):
        for tile in range(tiles):
            for j in range(digits_per_tile):
                for w in range(PAIRS):
                    q = moduli[2 * lane + w % 2]
                    limbs = [rng.getrandbits(28) if full_keys else rng.randrange(q)
                             for _ in range(2)]
                    word = limbs[0] | (limbs[1] << 32)
                    if junk_bits:
                        word |= (rng.getrandbits(4) << 28) | (rng.getrandbits(4) << 60)
                    case.key[lane][tile][j][w] = word
    return case


def force_centred(case, tile, c, centred):
    """Set coefficient c of a tile so that MM(A_P, TINV) is the given values.

    Digit 0 becomes 1 and the other digits 0, so x_P is key 0's plain limb.
    """
    const = case.const
    p = const.p
    case.digit[tile][0][c] = 1
    for j in range(1, case.digits_per_tile):
        case.digit[tile][j][c] = 0
    limbs = [const.t * u % p * R % p for u in centred]
    word = case.key[0][tile][0][2 * c + 1]
    case.key[0][tile][0][2 * c + 1] = (word & ~((R - 1) | ((R - 1) << 32))) \
        | limbs[0] | (limbs[1] << 32)


def extremes_case(name, lanes=NUM_LANES):
    """Moduli at both ends of the range, t near 2^20, extreme digits and keys."""
    rng = random.Random(5)
    top = primes_below(R, lanes)
    bottom = primes_above(1 << 20, lanes)
    moduli = []
    for i in range(lanes):
        moduli += [top[i], bottom[i]]
    # P, modulus 1, is the largest prime below 2^28 so that delta is largest
    moduli[0], moduli[1] = bottom[0], top[0]
    const = Constants(moduli, (1 << 20) - 1)
    case = Case(name, const, 3, 2)
    digit_values = [0x80000000, 0x7FFFFFFF, 0, 0xFFFFFFFF, 1, 0x10000000, 0xF0000000]
    for tile in range(case.tiles):
        for j in range(case.digits_per_tile):
            for c in range(COEFS):
                if c < 16:
                    value = 0x80000000 if c % 2 == 0 else 0x7FFFFFFF
                elif c < 24:
                    value = 0
                else:
                    value = rng.choice(digit_values) if rng.random() < 0.5 else rng.getrandbits(32)
                case.digit[tile][j][c] = value
    key_values = [0, R - 1]
    for lane in range(lanes):
        for tile in range(case.tiles):
            for j in range(case.digits_per_tile):
                for w in range(PAIRS):
                    c = w // 2
                    q = moduli[2 * lane + w % 2]
                    if c < 8:
                        limbs = [R - 1, R - 1]
                    elif c < 16:
                        limbs = [0, R - 1] if c % 2 == 0 else [R - 1, 0]
                    else:
                        limbs = [rng.choice(key_values + [q - 1]) if rng.random() < 0.5
                                 else rng.getrandbits(28) for _ in range(2)]
                    case.key[lane][tile][j][w] = (limbs[0] | (limbs[1] << 32)
                                                  | (rng.getrandbits(4) << 28)
                                                  | (rng.getrandbits(4) << 60))
    half = (const.p - 1) // 2
    for tile in range(case.tiles):
        force_centred(case, tile, 100, (half, half + 1))
        force_centred(case, tile, 101, (0, const.p - 1))
        force_centred(case, tile, 127, (half + 1, half))
    return case


def make_cases(lanes=NUM_LANES):
    """The bench's cases at a lane count, with the most digits that it allows."""
    cases = []
    cases.append(random_case("workload", 1, 2 * lanes - 1, 2, low=1 << 27, t=65537, lanes=lanes))
    cases.append(random_case("small", 2, 3, 2, full_keys=True, junk_bits=True, lanes=lanes))
    cases.append(random_case("digits1", 3, 1, 2, t=1 << 19, lanes=lanes))
    cases.append(random_case("digits4", 4, 4, 2, lanes=lanes))
    cases.append(extremes_case("extremes", lanes))
    if lanes == NUM_LANES:
        # the parameter's other end, for the eight-lane RTL test
        cases.append(random_case("lanes8", 8, 2 * LANE_RANGE[1] - 1, 1, lanes=LANE_RANGE[1]))
    return cases
