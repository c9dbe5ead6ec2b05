from collections import Counter

LINKS = 256
ORDER = 4

PILOT = 0
CONFIG = 1

FIELD_M = 1
FIELD_H = 2
FIELD_N = 3
FIELD_RESTART = 4

DEFAULT_M = 4
MIN_M = 3
MAX_M = 7
DEFAULT_H = 4
DEFAULT_N = 256

RELOAD_MANTISSA = 8192
RELOAD_EXPONENT = 25
MAX_EXPONENT = 25
DIAGONAL_LOAD = 32
COUNT_MODULUS = 1 << 16

# upper triangle in state row order
ENTRIES = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
ENTRY_INDEX = {pair: index for index, pair in enumerate(ENTRIES)}

SEED = [(1 << 23) // (129 + 2 * i) for i in range(64)]


def rne(x, s):
    if s == 0:
        return x
    quotient, remainder = divmod(x, 1 << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(x, bits, events=None, tag=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if x > high:
        x = high
    elif x < low:
        x = low
    else:
        return x
    if events is not None:
        events[tag] += 1
    return x


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def multiply_conjugate(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


def pack(word):
    return ((word[0] & 0xFFFF) << 16) | (word[1] & 0xFFFF)


def unpack(data):
    real = (data >> 16) & 0xFFFF
    imag = data & 0xFFFF
    return (real - ((real & 0x8000) << 1), imag - ((imag & 0x8000) << 1))


class Link:
    def __init__(self):
        self.clear()

    def clear(self):
        self.w = [(0, 0)] * ORDER
        self.history = [(0, 0)] * ORDER
        self.count = 0
        self.reload()

    def reload(self):
        self.M = [(RELOAD_MANTISSA, 0) if i == j else (0, 0) for i, j in ENTRIES]
        self.E = RELOAD_EXPONENT

    def entry(self, i, j):
        """P_ij as the array reads it from the upper triangle"""
        if i <= j:
            return self.M[ENTRY_INDEX[(i, j)]]
        return conjugate(self.M[ENTRY_INDEX[(j, i)]])

    def row(self):
        """the state row as (state_lo, state_hi) words of 256 bits"""
        low = 0
        for index, word in enumerate(self.w + self.M[:4]):
            low |= pack(word) << (32 * index)
        high = 0
        for index, word in enumerate(self.M[4:]):
            high |= pack(word) << (32 * index)
        high |= self.E << 192
        high |= self.count << 197
        return low, high


class Accumulator:
    """40-bit complex accumulator that saturates after every addition"""

    def __init__(self, events):
        self.events = events
        self.value = (0, 0)

    def add(self, product):
        self.value = (
            saturate(self.value[0] + product[0], 40, self.events, "saturate_accumulator"),
            saturate(self.value[1] + product[1], 40, self.events, "saturate_accumulator"),
        )


def reciprocal(q, E, m):
    """steps 4a to 4e: returns (rh, sr)"""
    G = (max(q, 0) << E) // (1 << 23) + (1 << 20) - (1 << (20 - m))
    t = G.bit_length() - 1
    gn = G >> (t - 15)
    x = SEED[(gn >> 9) - 64]
    for _ in range(2):
        d = (gn * x) >> 15
        x = min(65535, (x * ((1 << 17) - d)) >> 16)
    return x >> 1, t - 19


class CsiModel:
    def __init__(self):
        self.events = Counter()
        self.largest = {}
        self.reset()

    def note(self, name, value):
        """keep the largest value of a quantity, for coverage figures only"""
        self.largest[name] = max(value, self.largest.get(name, value))

    def reset(self):
        self.m = DEFAULT_M
        self.horizon = DEFAULT_H
        self.link_count = DEFAULT_N
        self.links = [Link() for _ in range(LINKS)]

    def beat(self, kind, link, data):
        """act on one input beat and return its output beats as (link, horizon - 1, data)"""
        if kind == CONFIG:
            self.configure(data >> 16, data & 0xFFFF)
            return []
        if kind != PILOT or link >= self.link_count:
            return []
        predictions = self.update(link, unpack(data))
        return [(link, step, pack(predictions[step])) for step in range(self.horizon)]

    def configure(self, field, value):
        if field == FIELD_M:
            self.m = min(max(value, MIN_M), MAX_M)
        elif field == FIELD_H and 1 <= value <= 4:
            self.horizon = value
        elif field == FIELD_N and 1 <= value <= LINKS:
            self.link_count = value
        elif field == FIELD_RESTART and value < self.link_count:
            self.links[value].clear()

    def narrow(self, value, shift, tag, addend=(0, 0), subtract=False):
        sign = -1 if subtract else 1
        return (
            saturate(addend[0] + sign * rne(value[0], shift), 16, self.events, tag),
            saturate(addend[1] + sign * rne(value[1], shift), 16, self.events, tag),
        )

    def dot_conjugate(self, left, right):
        """sum_i conj(left_i) right_i in a 40-bit accumulator"""
        accumulator = Accumulator(self.events)
        for a, b in zip(left, right):
            accumulator.add(multiply_conjugate(a, b))
        return accumulator.value

    def update(self, index, h):
        """one RLS update of link index with pilot h; returns all four predictions"""
        link = self.links[index]
        m = self.m
        E = link.E
        count = link.count
        u = [link.history[(count - 1 - i) % ORDER] for i in range(ORDER)]
        w = link.w

        # prior error
        estimate = self.dot_conjugate(w, u)
        e = self.narrow(estimate, 12, "saturate_e", addend=h, subtract=True)

        # filtered regressor
        pm = []
        for i in range(ORDER):
            accumulator = Accumulator(self.events)
            for j in range(ORDER):
                accumulator.add(multiply(link.entry(i, j), u[j]))
            pm.append(self.narrow(accumulator.value, 17, "saturate_pm"))

        # denominator and reciprocal
        q = self.dot_conjugate(u, pm)[0]
        valid = q >= 0
        rh, sr = reciprocal(q, E, m)

        # gain
        if valid:
            km = [self.narrow((rh * p[0], rh * p[1]), 15, "saturate_km") for p in pm]
        else:
            self.events["invalid"] += 1
            km = [(0, 0)] * ORDER

        self.note("q", q)
        self.note("sr", sr)
        self.note("sr_minus_e", sr - E)
        self.note("shift_w", 30 + sr - E)
        self.note("shift_p", 25 + sr - E)

        # coefficients
        shift_w = 30 + sr - E
        w_new = [self.narrow(multiply_conjugate(e, km[i]), shift_w, "saturate_w", addend=w[i])
                 for i in range(ORDER)]

        # inverse correlation
        shift_p = 25 + sr - E
        X = []
        for i, j in ENTRIES:
            if i == j:
                product = km[i][0] * pm[i][0] + km[i][1] * pm[i][1]
                real = saturate(link.M[ENTRY_INDEX[(i, i)]][0] - rne(product, shift_p), 16,
                                self.events, "saturate_x")
                X.append((real, 0))
            else:
                product = multiply_conjugate(pm[j], km[i])
                X.append(self.narrow(product, shift_p, "saturate_x", addend=link.M[ENTRY_INDEX[(i, j)]],
                                     subtract=True))

        # forgetting by shift and add
        terms = 18 // m + 1
        Y = []
        for entry in X:
            parts = []
            for part in entry:
                total = sum(part << (18 - j * m) for j in range(terms))
                parts.append(saturate(rne(total, 18), 16, self.events, "saturate_y"))
            Y.append(tuple(parts))

        # renormalization
        largest = max(max(abs(part) for part in entry) for entry in Y)
        if largest >= 1 << 14:
            if E == MAX_EXPONENT:
                self.events["halve_at_max_exponent"] += 1
            Y = [(rne(entry[0], 1), rne(entry[1], 1)) for entry in Y]
            E = min(E + 1, MAX_EXPONENT)
        elif 0 < largest < 1 << 13:
            n = min(13 - (largest.bit_length() - 1), E)
            Y = [(entry[0] << n, entry[1] << n) for entry in Y]
            E -= n

        # diagonal load
        for i in range(ORDER):
            index_ii = ENTRY_INDEX[(i, i)]
            Y[index_ii] = (saturate(Y[index_ii][0] + DIAGONAL_LOAD, 16, self.events, "saturate_load"), Y[index_ii][1])

        # reload
        link.M = Y
        link.E = E
        if not valid:
            link.reload()
        elif any(link.M[ENTRY_INDEX[(i, i)]][0] <= 0 for i in range(ORDER)):
            self.events["reload_diagonal"] += 1
            link.reload()

        # coefficients, history and count
        link.w = w_new
        link.history[count % ORDER] = h
        link.count = (count + 1) % COUNT_MODULUS

        # prediction
        x = [h] + u[:3]
        predictions = []
        for _ in range(ORDER):
            hat = self.narrow(self.dot_conjugate(w_new, x), 12, "saturate_hat")
            predictions.append(hat)
            x = [hat] + x[:3]
        return predictions
