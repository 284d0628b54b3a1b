"""Exact-integer reference of the lane arithmetic and of one lane's passes."""

R_BITS = 28
R = 1 << R_BITS


def redc(y, q, qinv, bound=1 << 47):
    """REDC as written in the specification, section Arithmetic."""
    assert -bound < y < bound
    y_lo = y % R
    y_hi = y >> R_BITS
    m = (y_lo * qinv) % R
    r = y_hi + ((m * q) >> R_BITS) + (1 if y_lo != 0 else 0)
    assert -q < r < 2 * q
    if r < 0:
        r += q
    elif r >= q:
        r -= q
    assert r == (y * pow(R, -1, q)) % q
    return r


def montmul(x, y, q, qinv):
    assert 0 <= x < R and 0 <= y < R and min(x, y) < q
    return redc(x * y, q, qinv, 1 << 56)


def is_prime(n):
    if n < 2:
        return False
    for p in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37):
        if n % p == 0:
            return n == p
    d = n - 1
    s = 0
    while d % 2 == 0:
        d //= 2
        s += 1
    for a in (2, 3, 5, 7, 11, 13, 17):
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


def prime_below(n):
    n -= 1
    while not is_prime(n):
        n -= 1
    return n


def prime_above(n):
    n += 1
    while not is_prime(n):
        n += 1
    return n


def random_prime(rng, low=(1 << 20) + 1, high=R - 1):
    while True:
        n = rng.randrange(low, high) | 1
        if is_prime(n):
            return n


def qinv_of(q):
    return (-pow(q, -1, R)) % R


class Modulus:
    def __init__(self, q, p):
        self.q = q
        self.qinv = qinv_of(q)
        self.pinv = pow(p, -1, q) * R * R % q if q != p else 0


def digit_pass(acc, digits, keys, modulus, first):
    """One digit pass of one lane. acc[m][c] = [A_0, A_1]."""
    for w in range(256):
        c = w >> 1
        m = w & 1
        mod = modulus[m]
        lift = redc(digits[c], mod.q, mod.qinv)
        key = keys[w]
        limbs = (key & 0xFFFFFFF, (key >> 32) & 0xFFFFFFF)
        for o in range(2):
            p = montmul(lift, limbs[o], mod.q, mod.qinv)
            if first:
                acc[m][c][o] = p
            else:
                s = acc[m][c][o] + p
                acc[m][c][o] = s - mod.q if s >= mod.q else s


def mod_down(acc, deltas, modulus, lead_lane):
    """Result words of one lane's mod-down pass, in stream order."""
    words = []
    for w in range(256):
        c = w >> 1
        m = w & 1
        if lead_lane and m == 1:
            continue
        mod = modulus[m]
        y = []
        for o in range(2):
            r = redc(deltas[c][o], mod.q, mod.qinv)
            d = (acc[m][c][o] - r) % mod.q
            y.append(montmul(d, mod.pinv, mod.q, mod.qinv))
        words.append(y[0] | (y[1] << 32))
    return words
