"""Bit-exact reference model of the pwg precoder weight generator."""

import sys
from collections import Counter

PORTS = 8
ENTRIES = 36
CONTEXTS = 48
CONTEXT_SPACE = 64
SLOTS = 3

QR_FLOOR = 1 << 26
QR_WIDTH = 22
RESTART_VALUE = 1 << 21
ITERATION_LIMIT = 131071
VECTOR_LIMIT = 32767
V0_VALUE = 11585
NEWTON_STEPS = 2

UPDATER_ORDER = (
    0, 4, 8, 12, 16, 1, 5, 9, 13,
    17, 20, 24, 28, 32, 2, 21, 25, 29,
    33, 3, 6, 10, 7, 11, 14, 15, 19,
    18, 22, 23, 26, 30, 27, 31, 34, 35,
)
WRITE_LATENCY = 5

# Register map
COVARIANCE_WORDS = 72 * CONTEXTS
CONTROL = 0xE00
COMMAND = 0xE01
STATUS = 0xE02
FLAGS = 0xE03
SNAPSHOTS = 0xE04
TYPE2S = 0xE05
DROPPED = 0xE06
RESULTS = 0xE07
RANK_BASE = 0xE40
COUNT_BASE = 0xE80

CONTROL_RESET = 0x0000_0040
CONTROL_MASK = 0x00FF_0FF1
FLAGS_MASK = 0x0000_0F07
FLAG_DROPPED = 1 << 0
FLAG_BAD_COMMAND = 1 << 1
FLAG_BAD_RANK = 1 << 2
FLAG_FLOOR_SHIFT = 8
STATUS_READY = 1 << 0
OPERATION_COMPUTE = 1
OPERATION_CLEAR = 2


class WidthError(AssertionError):
    """A value left the width that the specification gives it."""


# Integer operations

def rshift(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def clip(x, limit):
    return max(-limit, min(limit, x))


def bitlen(x):
    if x < 0:
        raise ValueError("bitlen of a negative value")
    return x.bit_length()


def fits(x, width):
    return -(1 << (width - 1)) <= x < (1 << (width - 1))


def check_signed(x, width, name):
    if not fits(x, width):
        raise WidthError(f"{name} = {x} does not fit s{width}")


def check_unsigned(x, width, name):
    if not 0 <= x < (1 << width):
        raise WidthError(f"{name} = {x} does not fit u{width}")


def check_complex(z, width, name):
    check_signed(z[0], width, name + ".re")
    check_signed(z[1], width, name + ".im")


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(z):
    return (z[0], -z[1])


# Entry numbering

ENTRY_PAIRS = tuple((i, j) for i in range(PORTS) for j in range(i, PORTS))
ENTRY_NUMBER = {pair: e for e, pair in enumerate(ENTRY_PAIRS)}


def entry_number(i, j):
    return ENTRY_NUMBER[(min(i, j), max(i, j))]


def zero_covariance():
    return [(0, 0)] * ENTRIES


# Covariance update

def outer_product(x):
    product = []
    for i, j in ENTRY_PAIRS:
        a = x[i]
        b = x[j]
        real = a[0] * b[0] + a[1] * b[1]
        imaginary = a[1] * b[0] - a[0] * b[1]
        check_signed(real, 33, "P.re")
        check_signed(imaginary, 33, "P.im")
        product.append((real, imaginary))
    return product


def check_input(x):
    if len(x) != PORTS:
        raise ValueError("an input vector has eight components")
    for component in x:
        check_complex(component, 16, "input component")


def snapshot_update(covariance, h, k):
    check_input(h)
    updated = []
    for r, p in zip(covariance, outer_product(h)):
        entry = []
        for part in range(2):
            difference = p[part] - r[part]
            check_signed(difference, 34, "P - R")
            entry.append(sat(r[part] + rshift(difference, k), 32))
        updated.append(tuple(entry))
    return updated


def type2_update(covariance, w, m):
    check_input(w)
    updated = []
    for r, p in zip(covariance, outer_product(w)):
        entry = tuple(sat(r[part] + rshift(p[part], m), 32) for part in range(2))
        updated.append(entry)
    return updated


# Per-compute shift and iteration entries

def compute_shift(covariance):
    largest = 0
    for p in range(PORTS):
        largest = max(largest, covariance[entry_number(p, p)][0])
    shift = max(0, bitlen(largest) - 17)
    if not 0 <= shift <= 14:
        raise WidthError(f"per-compute shift {shift} outside 0 to 14")
    return shift


def iteration_value(x, shift):
    return clip(rshift(x, shift), ITERATION_LIMIT)


def iteration_matrix(covariance, shift):
    rounded = [tuple(iteration_value(part, shift) for part in entry)
               for entry in covariance]
    matrix = []
    for i in range(PORTS):
        row = []
        for j in range(PORTS):
            entry = rounded[entry_number(i, j)]
            row.append(conjugate(entry) if i > j else entry)
        matrix.append(row)
    return matrix


# Subspace iteration

def initial_vectors(rank):
    columns = []
    for c in range(rank):
        sign = [(-1) ** bin(i & c).count("1") for i in range(PORTS)]
        columns.append([(V0_VALUE * sign[i], 0) for i in range(PORTS)])
    return columns


def multiply_column(matrix, column):
    product = []
    for i in range(PORTS):
        accumulator = [0, 0]
        for j in range(PORTS):
            term = complex_multiply(matrix[i][j], column[j])
            for part in range(2):
                total = accumulator[part] + term[part]
                check_signed(total, 44, "lane accumulator")
                accumulator[part] = sat(total, 44)

        # W must fit s36 exactly, so the saturation below never acts
        check_complex(accumulator, 36, "W")
        product.append((sat(accumulator[0], 36), sat(accumulator[1], 36)))
    return product


# QR normalizer

def seed_value(n):
    # Largest y with (y - 0.5) <= 2^18 / sqrt(n + 0.5), in integers.
    y = 0
    while (2 * (y + 1) - 1) ** 2 * (2 * n + 1) <= 1 << 39:
        y += 1
    return y


SEED_INDICES = range(16, 64)
SEED_TABLE = {n: seed_value(n) for n in SEED_INDICES}


def newton_steps(x):
    y = SEED_TABLE[x >> 26]
    x_quarter = x >> 14
    for _ in range(NEWTON_STEPS):
        a = (y * y) >> 16
        g = (a * x_quarter) >> 16
        factor = 3 * (1 << 16) - g
        if factor <= 0:
            raise WidthError(f"Newton factor {factor} not positive for x = {x}")
        y = (y * factor) >> 17
        check_unsigned(y, 17, "Y")
    return y


def reciprocal_square_root(n2):
    exponent = (bitlen(n2) - 31) // 2
    if exponent >= 0:
        mantissa = n2 >> (2 * exponent)
    else:
        mantissa = n2 << (-2 * exponent)
    if not (1 << 30) <= mantissa < (1 << 32):
        raise WidthError(f"mantissa {mantissa} outside [2^30, 2^32)")
    return newton_steps(mantissa), exponent


def column_load(column):
    mask = 0
    for component in column:
        for part in component:
            mask |= part if part >= 0 else ~part
    shift = bitlen(mask) - QR_WIDTH
    loaded = []
    for component in column:
        if shift > 0:
            value = (rshift(component[0], shift), rshift(component[1], shift))
        else:
            value = (component[0] << -shift, component[1] << -shift)
        loaded.append(value)
    return loaded


def project(u, q):
    total_real = 0
    total_imaginary = 0
    for a, b in zip(q, u):
        total_real += a[0] * b[0] + a[1] * b[1]
        total_imaginary += a[0] * b[1] - a[1] * b[0]
    rho = (rshift(total_real, 15), rshift(total_imaginary, 15))
    check_complex(rho, 28, "rho")

    projected = []
    for a, b in zip(q, u):
        removed = complex_multiply(a, rho)
        value = (b[0] - rshift(removed[0], 15), b[1] - rshift(removed[1], 15))
        check_complex(value, 28, "u")
        projected.append(value)
    return projected


def project_all(u, finished):
    for q in finished:
        u = project(u, q)
    return u


def squared_norm(u):
    n2 = sum(re * re + im * im for re, im in u)
    check_unsigned(n2, 56, "n2")
    return n2


def scale(u, n2):
    y, exponent = reciprocal_square_root(n2)
    shift = 16 + exponent
    if not 13 <= shift <= 28:
        raise WidthError(f"scaling shift {shift} outside 13 to 28")
    return [tuple(clip(rshift(part * y, shift), VECTOR_LIMIT) for part in component)
            for component in u]


def restart_port(diagonal, used):
    best = None
    for p in range(PORTS):
        if used[p]:
            continue
        if best is None or diagonal[p] > diagonal[best]:
            best = p
    return best


def orthonormalize(columns, diagonal, last_pass):
    used = [False] * PORTS
    finished = []
    floors = []
    for column in columns:
        u = column_load(column)
        for component in u:
            if max(abs(component[0]), abs(component[1])) > 1 << QR_WIDTH:
                raise WidthError(f"loaded component {component} above 2^22")
        u = project_all(u, finished)

        # A column that was nearly dependent keeps the rounding of its first
        # projections magnified in what is left, so pass 4 projects it twice.
        if last_pass:
            u = project_all(u, finished)
        n2 = squared_norm(u)

        if n2 < QR_FLOOR and not last_pass:
            port = restart_port(diagonal, used)
            used[port] = True
            u = [(0, 0)] * PORTS
            u[port] = (RESTART_VALUE, 0)
            u = project_all(u, finished)
            n2 = squared_norm(u)

        if n2 < QR_FLOOR:
            finished.append([(0, 0)] * PORTS)
            floors.append(last_pass)
        else:
            finished.append(scale(u, n2))
            floors.append(False)
    return finished, floors


class Computation:
    """One triggered context: its inputs and its layers."""

    def __init__(self, context, rank, covariance):
        if not 1 <= rank <= 4:
            raise ValueError(f"rank {rank} outside 1 to 4")
        self.context = context
        self.rank = rank
        self.covariance = list(covariance)
        self.shift = compute_shift(covariance)
        matrix = iteration_matrix(covariance, self.shift)
        self.diagonal = [matrix[p][p][0] for p in range(PORTS)]

        vectors = initial_vectors(rank)
        self.passes = []
        for number in range(1, 5):
            products = [multiply_column(matrix, column) for column in vectors]
            vectors, floors = orthonormalize(products, self.diagonal, number == 4)
            self.passes.append(vectors)
        self.layers = vectors
        self.floors = floors

    def floor_mask(self):
        return sum(1 << layer for layer, below in enumerate(self.floors) if below)


def compute_layers(covariance, rank):
    return Computation(0, rank, covariance)


# Bus packing

def pack_vector(components):
    value = 0
    for p, (re, im) in enumerate(components):
        check_signed(re, 16, "bus component")
        check_signed(im, 16, "bus component")
        value |= (re & 0xFFFF) << (32 * p)
        value |= (im & 0xFFFF) << (32 * p + 16)
    return value


def signed16(field):
    return field - 0x10000 if field & 0x8000 else field


def unpack_vector(value):
    components = []
    for p in range(PORTS):
        re = signed16((value >> (32 * p)) & 0xFFFF)
        im = signed16((value >> (32 * p + 16)) & 0xFFFF)
        components.append((re, im))
    return components


# Block

class Beat:
    """One transfer on the weight port."""

    def __init__(self, context, layer, components):
        self.context = context
        self.layer = layer
        self.components = components

    def data(self):
        return pack_vector(self.components)


class Block:
    """The block as seen at its ports, one applied event at a time."""

    def __init__(self):
        self.home = [zero_covariance() for _ in range(CONTEXTS)]
        self.rank = [4] * CONTEXTS
        self.count = [0] * CONTEXTS
        self.control = CONTROL_RESET
        self.flags = 0
        self.snapshots = 0
        self.type2s = 0
        self.dropped = 0
        self.results = 0
        self.computations = []
        self.beats = []

    @property
    def enable(self):
        return self.control & 1

    @property
    def k(self):
        return (self.control >> 4) & 0xF

    @property
    def m(self):
        return (self.control >> 8) & 0xF

    @property
    def trigger_count(self):
        return (self.control >> 16) & 0xFF

    def covariance(self, context):
        return list(self.home[context])

    # Inputs

    def accept(self, context):
        if not self.enable:
            raise ValueError("an input was accepted with ENABLE low")
        if not 0 <= context < CONTEXT_SPACE:
            raise ValueError(f"context {context} does not fit six bits")
        if context >= CONTEXTS:
            self.dropped = (self.dropped + 1) & 0xFFFF_FFFF
            self.flags |= FLAG_DROPPED
            return False
        return True

    def snapshot(self, context, h):
        if not self.accept(context):
            check_input(h)
            return None
        self.home[context] = snapshot_update(self.home[context], h, self.k)
        self.snapshots = (self.snapshots + 1) & 0xFFFF_FFFF

        threshold = self.trigger_count
        if threshold == 0:
            return None
        count = self.count[context] + 1
        if count >= threshold:
            self.count[context] = 0
            return self.trigger(context)
        self.count[context] = count
        return None

    def type2(self, context, layer, w):
        if not 0 <= layer <= 3:
            raise ValueError(f"layer {layer} does not fit two bits")
        if not self.accept(context):
            check_input(w)
            return None
        self.home[context] = type2_update(self.home[context], w, self.m)
        self.type2s = (self.type2s + 1) & 0xFFFF_FFFF
        if layer == self.rank[context] - 1:
            return self.trigger(context)
        return None

    def trigger(self, context):
        computation = Computation(context, self.rank[context], self.home[context])
        self.computations.append(computation)
        for layer, components in enumerate(computation.layers):
            self.beats.append(Beat(context, layer, components))
        self.flags |= computation.floor_mask() << FLAG_FLOOR_SHIFT
        self.results = (self.results + 1) & 0xFFFF_FFFF
        return computation

    # Register port

    def write(self, address, data):
        if not 0 <= data < 1 << 32:
            raise ValueError("write data is 32 bits")
        if address == CONTROL:
            self.control = data & CONTROL_MASK
        elif address == COMMAND:
            self.command(data & 0x3F, (data >> 8) & 0x3)
        elif address == FLAGS:
            self.flags &= ~(data & FLAGS_MASK)
        elif RANK_BASE <= address < RANK_BASE + CONTEXT_SPACE:
            context = address - RANK_BASE
            rank = data & 0x7
            if context >= CONTEXTS or not 1 <= rank <= 4:
                self.flags |= FLAG_BAD_RANK
            else:
                self.rank[context] = rank
        elif COUNT_BASE <= address < COUNT_BASE + CONTEXT_SPACE:
            context = address - COUNT_BASE
            if context < CONTEXTS:
                self.count[context] = data & 0xFF

    def command(self, context, operation):
        if context >= CONTEXTS or operation not in (OPERATION_COMPUTE, OPERATION_CLEAR):
            self.flags |= FLAG_BAD_COMMAND
            return None
        if operation == OPERATION_CLEAR:
            self.home[context] = zero_covariance()
            return None
        return self.trigger(context)

    def read(self, address):
        if address < COVARIANCE_WORDS:
            context, offset = divmod(address, 72)
            entry, part = divmod(offset, 2)
            return self.home[context][entry][part] & 0xFFFF_FFFF
        if address == CONTROL:
            return self.control
        if address == STATUS:
            # READY alone, as read while the block is idle
            return STATUS_READY
        if address == FLAGS:
            return self.flags
        if address == SNAPSHOTS:
            return self.snapshots
        if address == TYPE2S:
            return self.type2s
        if address == DROPPED:
            return self.dropped
        if address == RESULTS:
            return self.results
        if RANK_BASE <= address < RANK_BASE + CONTEXTS:
            return self.rank[address - RANK_BASE]
        if COUNT_BASE <= address < COUNT_BASE + CONTEXTS:
            return self.count[address - COUNT_BASE]
        return 0


# Updater bank schedule

def bank_uses(order, start, latency):
    for position, entry in enumerate(order):
        yield start + position, entry % 8
        yield start + position + latency, entry % 8
        yield start + position + latency, (entry + 4) % 8


def bank_conflicts(order=UPDATER_ORDER, latency=WRITE_LATENCY, largest_gap=40):
    """Return (gap, cycle, bank) for every bank used twice in one cycle."""
    if sorted(order) != list(range(ENTRIES)):
        raise ValueError("the order is not a permutation of the 36 entries")
    conflicts = []
    for gap in range(largest_gap + 1):
        uses = Counter()
        for start in (0, len(order) + gap):
            uses.update(bank_uses(order, start, latency))
        for (cycle, bank), number in sorted(uses.items()):
            if number > 1:
                conflicts.append((gap, cycle, bank))
    return conflicts


# Seed table for the RTL

def seed_table_lines():
    lines = []
    for n in SEED_INDICES:
        lines.append(f"      6'd{n}: seed = 17'd{SEED_TABLE[n]};")
    return lines


def main(arguments):
    if arguments == ["seed-table"]:
        print("\n".join(seed_table_lines()))
        return 0
    print("usage: pwg_model.py seed-table", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
