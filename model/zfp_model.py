# ---------------------------------------------------------------------------
# zfp_model.py: bit-exact reference model of STEVIA-ZFP
# ---------------------------------------------------------------------------
"""Bit-exact model of the weight computation, one subband at a time.

Complex values are (i, q) tuples of Python integers. Matrices are lists of rows.
"""

ANTENNAS = 64
INT16_MIN = -32768
INT16_MAX = 32767


# Rounding and saturation

def rnd(x, s):
    if s == 0:
        return x
    half = 1 << (s - 1)
    if x >= 0:
        return (x + half) >> s
    return -((-x + half) >> s)


def sat(x):
    return max(INT16_MIN, min(INT16_MAX, x))


def st(x, s):
    return sat(rnd(x, s))


# Complex products

def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def mul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def store(acc, shift, ident=0, negate=False, diagonal=False):
    re = rnd(acc[0], shift)
    im = rnd(acc[1], shift)
    if negate:
        re = -re
        im = -im
    if diagonal:
        re += ident
    return (sat(re), sat(im))


def groups(users):
    return (users + 3) // 4


# Gram matrix

def gram(h, size):
    z = [[(0, 0)] * size for _ in range(size)]
    for j in range(size):
        for k in range(j + 1):
            acc = (0, 0)
            for m in range(ANTENNAS):
                acc = cadd(acc, mul_conj(h[j][m], h[k][m]))
            z[j][k] = (st(acc[0], 21), st(acc[1], 21))
    for j in range(size):
        for k in range(j + 1, size):
            low = z[k][j]
            z[j][k] = (low[0], sat(-low[1]))
    return z


# Elimination and reciprocal

SEED_OFFSET = 46258
SEED_SLOPE = 30840


def recip(d):
    if d <= 0:
        return INT16_MAX, True
    n = 0
    m = d
    while m < 16384:
        m <<= 1
        n += 1
    x0 = SEED_OFFSET - ((SEED_SLOPE * m) >> 15)
    e = ((1 << 30) - m * x0) >> 14
    x1 = (x0 * e) >> 15
    if n >= 3:
        r = sat(x1 << (n - 3))
    else:
        r = sat(rnd(x1, 3 - n))
    return r, False


def eliminate(z, users, size):
    r = [0] * size
    l = [(0, 0)] * size
    s = [(0, 0)] * size
    d = [0] * size
    flag = False
    for i in range(min(users, size)):
        a = z[i][i][0]
        if i == 0:
            d[i] = a
        else:
            c = z[i][i - 1]
            l[i] = (st(c[0] * r[i - 1], 11), st(c[1] * r[i - 1], 11))
            d[i] = sat(rnd((a << 15) - (c[0] * l[i][0] + c[1] * l[i][1]), 15))
        r[i], bad = recip(d[i])
        flag = flag or bad
        if i >= 1:
            s[i] = (st(-(l[i][0] * r[i]), 15), st(-(l[i][1] * r[i]), 15))
    x = [0] * size
    for i in range(size):
        if i < size - 1:
            ln = l[i + 1]
            sn = s[i + 1]
            x[i] = sat(r[i] + rnd(-(ln[0] * sn[0] + ln[1] * sn[1]), 15))
        else:
            x[i] = r[i]
    return {"d": d, "r": r, "l": l, "s": s, "x": x, "flag": flag}


def band_entry(band, i, l):
    if l == i:
        return (band["x"][i], 0), False
    if l == i - 1:
        return band["s"][i], False
    return band["s"][i + 1], True


# Matrix products

def inner_sum(band, z, size):
    p = [[(0, 0)] * size for _ in range(size)]
    for i in range(size):
        for j in range(size):
            acc = (0, 0)
            for l in range(max(0, i - 1), min(size, i + 2)):
                value, conjugate = band_entry(band, i, l)
                if conjugate:
                    term = mul_conj(z[l][j], value)
                else:
                    term = mul(value, z[l][j])
                acc = cadd(acc, term)
            p[i][j] = acc
    return p


def matmul_store(a, b, size, shift, ident=0):
    out = [[(0, 0)] * size for _ in range(size)]
    for i in range(size):
        for j in range(size):
            acc = (0, 0)
            for l in range(size):
                acc = cadd(acc, mul(a[i][l], b[l][j]))
            out[i][j] = store(acc, shift, ident, diagonal=(i == j))
    return out


def plus_identity(b, size):
    a = [row[:] for row in b]
    for i in range(size):
        a[i][i] = (sat(b[i][i][0] + (1 << 14)), b[i][i][1])
    return a


def inverse(band, c, size):
    zinv = [[(0, 0)] * size for _ in range(size)]
    for j in range(size):
        for k in range(size):
            acc = (0, 0)
            for l in range(max(0, j - 1), min(size, j + 2)):
                value, conjugate = band_entry(band, j, l)
                if conjugate:
                    # X^-1(j, l) = conj(s), so the term is conj(s) conj(C(k, l))
                    prod = mul(value, c[k][l])
                    term = (prod[0], -prod[1])
                else:
                    term = mul_conj(value, c[k][l])
                acc = cadd(acc, term)
            zinv[j][k] = store(acc, 14)
    return zinv


def weights(h, zinv, size):
    w = [[(0, 0)] * size for _ in range(ANTENNAS)]
    for m in range(ANTENNAS):
        for k in range(size):
            acc = (0, 0)
            for j in range(size):
                acc = cadd(acc, mul_conj(zinv[j][k], h[j][m]))
            w[m][k] = store(acc, 15)
    return w


# Whole subband

def subband(h_users, users, terms):
    """h_users: K rows of 64 complex entries. Returns a dict of every stored matrix."""
    size = 4 * groups(users)
    h = [list(row) for row in h_users[:users]]
    while len(h) < size:
        h.append([(0, 0)] * ANTENNAS)
    z = gram(h, size)
    band = eliminate(z, users, size)
    p = inner_sum(band, z, size)
    out = {"size": size, "h": h, "z": z, "band": band}
    if terms == 1:
        c = [[store(p[i][j], 12, 1 << 15, negate=True, diagonal=(i == j))
              for j in range(size)] for i in range(size)]
    else:
        b = [[store(p[i][j], 12, 1 << 14, negate=True, diagonal=(i == j))
              for j in range(size)] for i in range(size)]
        a = plus_identity(b, size)
        out["b"] = b
        if terms == 2:
            f = matmul_store(b, b, size, 14, 1 << 14)
            c = matmul_store(a, f, size, 14)
            out["f"] = f
        else:
            s = matmul_store(b, b, size, 14)
            f = matmul_store(b, b, size, 14, 1 << 14)
            g = matmul_store(s, s, size, 14, 1 << 14)
            q = matmul_store(f, g, size, 14)
            c = matmul_store(a, q, size, 14)
            out.update({"s": s, "f": f, "g": g, "q": q})
    out["c"] = c
    zinv = inverse(band, c, size)
    out["zinv"] = zinv
    out["w"] = weights(h, zinv, size)
    out["flag"] = band["flag"]
    return out


# Stream formats

def pack_entry(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack_entry(word):
    def signed(v):
        return v - 0x10000 if v & 0x8000 else v
    return (signed(word & 0xFFFF), signed((word >> 16) & 0xFFFF))


def pack_beat(entries):
    word = 0
    for lane, value in enumerate(entries):
        word |= pack_entry(value) << (32 * lane)
    return word


def input_beats(h_users, users, terms, tag):
    """Channel beats (tdata, tuser, tlast) in channel-word order: group major, antenna minor."""
    count = groups(users)
    tuser = (tag & 0xFF) | ((users & 0x1F) << 8) | ((terms & 0x3) << 13)
    beats = []
    for q in range(count):
        for m in range(ANTENNAS):
            entries = []
            for c in range(4):
                j = 4 * q + c
                entries.append(h_users[j][m] if j < len(h_users) else (0, 0))
            beats.append((pack_beat(entries), tuser, 0))
    last = beats[-1]
    beats[-1] = (last[0], last[1], 1)
    return beats


def output_beats(result, users, terms, tag):
    """Weight beats (tdata, tuser, tlast): antenna major, group minor."""
    count = groups(users)
    w = result["w"]
    beats = []
    for m in range(ANTENNAS):
        for q in range(count):
            entries = [w[m][4 * q + c] for c in range(4)]
            tuser = (tag & 0xFF) | ((users & 0x1F) << 8) | ((terms & 0x3) << 13)
            if m == 0 and q == 0:
                tuser |= 1 << 15
            beats.append((pack_beat(entries), tuser, 0))
    last = beats[-1]
    beats[-1] = (last[0], last[1], 1)
    return beats
