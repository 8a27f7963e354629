import math

GROUPS = 137
RB_LIMIT = 273
LAST_GROUP = 136

KIND_RESIDUAL = 0
KIND_VECTOR = 1
KIND_COLUMN = 2
KIND_CONFIG = 3

ADDR_FORGET = 0x00
ADDR_SCALE = 0x01
ADDR_LOADING = 0x02
ADDR_FLOOR = 0x03

RESET_FORGET = 4
RESET_SCALE = 7
RESET_LOADING = 224
RESET_FLOOR = 8

# settings of FLOOR
FLOOR_LOW = 8
FLOOR_HIGH = 12

COV_BITS = 20
SUM_BITS = 36
W_BITS = 28
M_BITS = 30
Z_BITS = 24
OUT_BITS = 16
MANT_BITS = 15
D_FLOOR = 16
# The RTL holds each pivot floor in 17 bits, enough for 2^-8 of the largest loaded diagonal
# (98,303 in Q.4), so no floor is clamped.
FLOOR_BITS = 17
RECIPROCAL_BIAS = 16

# field order of the covariance word: diagonal first, then (i, j) pairs, i > j
OFF_DIAGONAL = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]

# order of the M mantissas in the factor word
FACTOR_ORDER = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]


# helpers

def rne_shift(x, s):
    if s < 0:
        raise ValueError("rne_shift with a negative shift; use cshift")
    if s == 0:
        return x
    q = x >> s
    remainder = x - (q << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and q & 1):
        q += 1
    return q


def cshift(x, s):
    if s >= 0:
        return rne_shift(x, s)
    return x << -s


def sat(x, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, x))


def bitlen(x):
    if x < 0:
        raise ValueError("bitlen of a negative value")
    return x.bit_length()


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


# covariance estimate

def pair_field(i, j):
    return 4 + 2 * OFF_DIAGONAL.index((i, j))


def outer_product(r):
    terms = [0] * 16
    for i in range(4):
        re, im = r[i]
        terms[i] = re * re + im * im
    for i, j in OFF_DIAGONAL:
        re_i, im_i = r[i]
        re_j, im_j = r[j]
        f = pair_field(i, j)
        terms[f] = re_i * re_j + im_i * im_j
        terms[f + 1] = im_i * re_j - re_i * im_j
    return terms


# updates the list in place and also returns it, so both calling styles work
def accumulate(sums, r):
    terms = outer_product(r)
    for f in range(16):
        sums[f] = sat(sums[f] + terms[f], SUM_BITS)
    return sums


def run_sums_to_S(sums, shift):
    return [sat(rne_shift(value, shift), COV_BITS) for value in sums]


def run_shift(group, m):
    if group == LAST_GROUP:
        return max(m - 1, 0)
    return m


def cov_update(R, S, valid, fresh, flag, k):
    if not valid:
        return list(S), 1, 1
    if flag:
        return [sat(r + rne_shift(s - r, k), COV_BITS) for r, s in zip(R, S)], 1, 0
    if fresh:
        return [sat(r + s, COV_BITS) for r, s in zip(R, S)], 1, 1
    return [sat(r + rne_shift(s, k), COV_BITS) for r, s in zip(R, S)], 1, 0


def pack_cov(fields):
    word = 0
    for f, value in enumerate(fields):
        word |= to_field(value, COV_BITS) << (COV_BITS * f)
    return word


def unpack_cov(word):
    return [to_signed(word >> (COV_BITS * f), COV_BITS) for f in range(16)]


def cov_sram_words(word):
    return [(word >> (64 * s)) & ((1 << 64) - 1) for s in range(5)]


# reciprocal square root

def table_entry(n):
    # exact form of floor(32768 / sqrt(n / 64) + 0.5): the largest t with (2t - 1)^2 n <= 2^38
    t = (math.isqrt((1 << 38) // n) + 1) // 2
    while (2 * t + 1) ** 2 * n <= 1 << 38:
        t += 1
    while (2 * t - 1) ** 2 * n > 1 << 38:
        t -= 1
    return t


def rsqrt_table():
    table = []
    for idx in range(64):
        if idx < 32:
            table.append(table_entry(2 * idx + 65))
        else:
            table.append(table_entry(4 * idx + 2))
    return table


RSQRT_TABLE = rsqrt_table()


def rsqrt_index(xq):
    if xq < 32768:
        return (xq >> 9) - 32
    return xq >> 10


def rsqrt_normalize(d):
    p = (bitlen(d) - 1) >> 1
    if 2 * p <= 14:
        xq = d << (14 - 2 * p)
    else:
        xq = rne_shift(d, 2 * p - 14)
    return min(xq, 65535), p


def newton_step(Y, xq, bias=0):
    t1 = rne_shift(Y * Y, 15)
    t2 = rne_shift(xq * t1, 14) + bias
    t3 = max(3 * 32768 - t2, 0)
    return min(rne_shift(Y * t3, 16), 65535)


def rsqrt(d):
    if d < 1:
        raise ValueError("rsqrt needs a positive input")
    xq, p = rsqrt_normalize(d)
    Y = RSQRT_TABLE[rsqrt_index(xq)]
    Y = newton_step(Y, xq)
    # the biased last step keeps 1/d below its exact value, so that every later pivot errs upwards
    Y = newton_step(Y, xq, RECIPROCAL_BIAS)
    return Y, p


def reciprocal(Y):
    return rne_shift(Y * Y, 15)


# factorization

def cterm(M, W):
    mr, mi = M
    wr, wi = W
    return rne_shift(mr * wr + mi * wi, 16), rne_shift(mi * wr - mr * wi, 16)


def mscale(W, yy, p):
    return (sat(cshift(W[0] * yy, 2 * p - 1), M_BITS),
            sat(cshift(W[1] * yy, 2 * p - 1), M_BITS))


def sat_w(value):
    return sat(value, W_BITS)


def sub_w(a, b):
    return sat_w(a[0] - b[0]), sat_w(a[1] - b[1])


def pivot_floor(a_jj, floor=RESET_FLOOR):
    value = max(D_FLOOR, a_jj >> floor)
    if value >> FLOOR_BITS:
        raise ValueError("pivot floor wider than its register")
    return value


def factor_terms(R, loading, floor=RESET_FLOOR):
    if loading < 1:
        raise ValueError("loading must be at least one LSB")
    if len(R) != 16:
        raise ValueError("a covariance estimate has 16 fields")

    a = {}
    for j in range(4):
        a[(j, j)] = (R[j] + loading) << 4
    for i, j in OFF_DIAGONAL:
        f = pair_field(i, j)
        a[(i, j)] = (R[f] << 4, R[f + 1] << 4)

    W = {}
    M = {}
    d = [0] * 4
    roots = [None] * 4
    yy = [0] * 4

    # column 1
    d[0] = max(a[(0, 0)], pivot_floor(a[(0, 0)], floor))
    roots[0] = rsqrt(d[0])
    yy[0] = reciprocal(roots[0][0])
    for i in (1, 2, 3):
        W[(i, 0)] = a[(i, 0)]
        M[(i, 0)] = mscale(W[(i, 0)], yy[0], roots[0][1])

    # column 2
    for i in (2, 3):
        W[(i, 1)] = sub_w(a[(i, 1)], cterm(M[(i, 0)], W[(1, 0)]))
    d[1] = max(sat_w(a[(1, 1)] - cterm(M[(1, 0)], W[(1, 0)])[0]), pivot_floor(a[(1, 1)], floor))
    roots[1] = rsqrt(d[1])
    yy[1] = reciprocal(roots[1][0])
    for i in (2, 3):
        M[(i, 1)] = mscale(W[(i, 1)], yy[1], roots[1][1])

    # column 3
    partial = sub_w(a[(3, 2)], cterm(M[(3, 0)], W[(2, 0)]))
    W[(3, 2)] = sub_w(partial, cterm(M[(3, 1)], W[(2, 1)]))
    diagonal = sat_w(a[(2, 2)] - cterm(M[(2, 0)], W[(2, 0)])[0])
    diagonal = sat_w(diagonal - cterm(M[(2, 1)], W[(2, 1)])[0])
    d[2] = max(diagonal, pivot_floor(a[(2, 2)], floor))
    roots[2] = rsqrt(d[2])
    yy[2] = reciprocal(roots[2][0])
    M[(3, 2)] = mscale(W[(3, 2)], yy[2], roots[2][1])

    # column 4
    diagonal = sat_w(a[(3, 3)] - cterm(M[(3, 0)], W[(3, 0)])[0])
    diagonal = sat_w(diagonal - cterm(M[(3, 1)], W[(3, 1)])[0])
    diagonal = sat_w(diagonal - cterm(M[(3, 2)], W[(3, 2)])[0])
    d[3] = max(diagonal, pivot_floor(a[(3, 3)], floor))
    roots[3] = rsqrt(d[3])
    yy[3] = reciprocal(roots[3][0])

    return {"a": a, "W": W, "M": M, "d": d, "roots": roots, "yy": yy}


def pack_factor(mantissas, u_mantissas, e_m, e_u):
    word = 0
    for k, value in enumerate(mantissas):
        word |= to_field(value, MANT_BITS) << (MANT_BITS * k)
    for j, value in enumerate(u_mantissas):
        if not 0 <= value < 1 << MANT_BITS:
            raise ValueError("reciprocal mantissa out of range")
        word |= value << (180 + MANT_BITS * j)
    word |= (e_m & 0xFF) << 240
    word |= (e_u & 0xFF) << 248
    return word


def unpack_factor(word):
    mantissas = [to_signed(word >> (MANT_BITS * k), MANT_BITS) for k in range(12)]
    u_mantissas = [(word >> (180 + MANT_BITS * j)) & 0x7FFF for j in range(4)]
    return {
        "mant": mantissas,
        "u_mant": u_mantissas,
        "e_m": (word >> 240) & 0xFF,
        "e_u": (word >> 248) & 0xFF,
    }


def factor_sram_words(word):
    return [(word >> (64 * s)) & ((1 << 64) - 1) for s in range(4)]


def factorize(R_fields, loading, floor=RESET_FLOOR):
    terms = factor_terms(R_fields, loading, floor)

    parts = []
    for key in FACTOR_ORDER:
        parts.extend(terms["M"][key])
    largest = max(abs(value) for value in parts)
    e_m = min(max(bitlen(largest) - 16, 0), 14)
    mantissas = [sat(rne_shift(value, 2 + e_m), MANT_BITS) for value in parts]

    exponents = [p for _, p in terms["roots"]]
    p_min = min(exponents)
    u_mantissas = [rne_shift(Y, p - p_min) for Y, p in terms["roots"]]

    return pack_factor(mantissas, u_mantissas, e_m, 13 + p_min)


def identity_word():
    return pack_factor([0] * 12, [16384] * 4, 0, 14)


# whitening

def whiten_terms(y, word):
    factor = unpack_factor(word)
    if factor["e_m"] > 14:
        raise ValueError("factor exponent e_M above 14")
    sh = 14 - factor["e_m"]
    mant = factor["mant"]
    M = {key: (mant[2 * n], mant[2 * n + 1]) for n, key in enumerate(FACTOR_ORDER)}

    def product(m, z):
        return (rne_shift(m[0] * z[0] - m[1] * z[1], sh),
                rne_shift(m[0] * z[1] + m[1] * z[0], sh))

    def minus(a, b):
        return sat(a[0] - b[0], Z_BITS), sat(a[1] - b[1], Z_BITS)

    # step 1
    z1 = tuple(y[0])
    z2 = minus(y[1], product(M[(1, 0)], z1))
    z3a = minus(y[2], product(M[(2, 0)], z1))
    z4a = minus(y[3], product(M[(3, 0)], z1))

    # step 2
    z3 = minus(z3a, product(M[(2, 1)], z2))
    z4b = minus(z4a, product(M[(3, 1)], z2))

    # step 3
    z4 = minus(z4b, product(M[(3, 2)], z3))

    # step 4
    z = [z1, z2, z3, z4]
    x = []
    for zi, u in zip(z, factor["u_mant"]):
        x.append((sat(rne_shift(zi[0] * u, 14), OUT_BITS),
                  sat(rne_shift(zi[1] * u, 14), OUT_BITS)))

    return {"z1": z1, "z2": z2, "z3a": z3a, "z4a": z4a, "z3": z3, "z4b": z4b, "z4": z4,
            "x": x, "t_exp": factor["e_u"] - 14}


def whiten(y, word):
    steps = whiten_terms(y, word)
    return steps["x"], steps["t_exp"]


# beats

def make_tag(kind, rb=0, column=0, subcarrier=0, flag=0, free=0):
    return ((kind & 7) << 29 | (rb & 0x1FF) << 20 | (column & 3) << 18
            | (subcarrier & 0xF) << 14 | (flag & 1) << 13 | (free & 0x1FFF))


def unpack_tag(tag):
    return {
        "kind": (tag >> 29) & 7,
        "rb": (tag >> 20) & 0x1FF,
        "column": (tag >> 18) & 3,
        "subcarrier": (tag >> 14) & 0xF,
        "flag": (tag >> 13) & 1,
        "free": tag & 0x1FFF,
    }


def pack_samples(samples, bits, stride):
    word = 0
    for a, (re, im) in enumerate(samples):
        word |= to_field(re, bits) << (stride * a)
        word |= to_field(im, bits) << (stride * a + bits)
    return word


def unpack_samples(word, bits, stride):
    return [(to_signed(word >> (stride * a), bits), to_signed(word >> (stride * a + bits), bits))
            for a in range(4)]


def pack_input(samples, tag):
    return pack_samples(samples, 12, 24) | (tag & 0xFFFFFFFF) << 96


def unpack_input(tdata):
    return unpack_samples(tdata, 12, 24), (tdata >> 96) & 0xFFFFFFFF


def input_beat(kind, samples=None, rb=0, column=0, subcarrier=0, flag=0, free=0, last=0):
    if samples is None:
        samples = [(0, 0)] * 4
    tag = make_tag(kind, rb, column, subcarrier, flag, free)
    return pack_input(samples, tag), last


def config_beat(address, value, last=0):
    tag = make_tag(KIND_CONFIG, free=address & 0xFF)
    return (tag << 96) | (value & 0xFFFFFFFF), last


def pack_output(samples, t_exp, tag):
    tdata = pack_samples(samples, 16, 32)
    tuser = (t_exp & 0xFF) | (tag & 0xFFFFFFFF) << 8
    return tdata, tuser


def unpack_output(tdata, tuser):
    return unpack_samples(tdata, 16, 32), to_signed(tuser, 8), (tuser >> 8) & 0xFFFFFFFF


# stream

class Block:
    def __init__(self):
        self.reset()

    def reset(self):
        self.forget = RESET_FORGET
        self.scale = RESET_SCALE
        self.loading = RESET_LOADING
        self.floor = RESET_FLOOR
        self.estimate = [[0] * 16 for _ in range(GROUPS)]
        self.valid = [0] * GROUPS
        self.fresh = [0] * GROUPS
        self.factor_valid = [0] * GROUPS
        self.factor = [identity_word()] * GROUPS
        self.run_group = None
        self.run_flag = 0
        self.run_sums = [0] * 16
        self.refresh_count = 0

    def factor_word(self, group):
        if self.factor_valid[group]:
            return self.factor[group]
        return identity_word()

    def end_run(self):
        group = self.run_group
        if group is None:
            return
        S = run_sums_to_S(self.run_sums, run_shift(group, self.scale))
        R, valid, fresh = cov_update(self.estimate[group], S, self.valid[group],
                                     self.fresh[group], self.run_flag, self.forget)
        self.estimate[group], self.valid[group], self.fresh[group] = R, valid, fresh

        # later beats of the group wait for this factor in the block, so it is written at once
        self.factor[group] = factorize(self.estimate[group], self.loading, self.floor)
        self.factor_valid[group] = 1
        self.refresh_count += 1
        self.run_group = None

    def write_register(self, address, value):
        if address == ADDR_FORGET:
            self.forget = value & 0xF
        elif address == ADDR_SCALE:
            self.scale = value & 0xF
        elif address == ADDR_LOADING:
            self.loading = max(value & 0xFFFFF, 1)
        elif address == ADDR_FLOOR:
            self.floor = min(max(value & 0xF, FLOOR_LOW), FLOOR_HIGH)

    def step(self, beat):
        tdata, tlast = beat
        samples, tag = unpack_input(tdata)
        fields = unpack_tag(tag)
        kind = fields["kind"]

        # discard rules
        if kind > KIND_CONFIG:
            return []
        if kind != KIND_CONFIG and fields["rb"] >= RB_LIMIT:
            return []

        if kind == KIND_RESIDUAL:
            group = fields["rb"] >> 1
            if self.run_group is not None and self.run_group != group:
                self.end_run()
            if self.run_group is None:
                self.run_group = group
                self.run_flag = fields["flag"]
                self.run_sums = [0] * 16
            accumulate(self.run_sums, samples)
            if tlast:
                self.end_run()
            return []

        self.end_run()

        if kind == KIND_CONFIG:
            self.write_register((tdata >> 96) & 0xFF, tdata & 0xFFFFFFFF)
            return []

        x, t_exp = whiten(samples, self.factor_word(fields["rb"] >> 1))
        out_tdata, out_tuser = pack_output(x, t_exp, tag)
        return [(out_tdata, out_tuser, tlast & 1)]

    def run(self, beats):
        outputs = []
        for beat in beats:
            outputs.extend(self.step(beat))
        return outputs
