"""Self-test of the pwg reference model and its vector files."""

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
import pwg_model as model

FULL_SCALE = (-32768, -32768)
ZERO = (0, 0)
TOP = (1 << 31) - 1
BOUND = 0.01

# One beam close to column 0 of V0, whose covariance has rank 1
NEAR_V0 = [(11212, 3), (11207, 3), (11210, 1), (11205, -1), (11205, 3), (11212, 1),
           (11205, 1), (11206, -1)]


def unit(port, value=model.VECTOR_LIMIT):
    column = [ZERO] * model.PORTS
    column[port] = (value, 0)
    return column


def inner_product(a, b):
    real = sum(x[0] * y[0] + x[1] * y[1] for x, y in zip(a, b))
    imaginary = sum(x[0] * y[1] - x[1] * y[0] for x, y in zip(a, b))
    return complex(real, imaginary) / (1 << 30)


def assert_orthonormal(layers, tolerance):
    for a, first in enumerate(layers):
        for b, second in enumerate(layers):
            value = inner_product(first, second)
            expected = 1.0 if a == b else 0.0
            assert abs(value - expected) < tolerance, (a, b, value)


def bound_errors(computation):
    kept = [layer for layer, below in zip(computation.layers, computation.floors) if not below]
    inner = 0.0
    norm = 0.0
    for a, first in enumerate(kept):
        norm = max(norm, abs(inner_product(first, first) - 1.0))
        for second in kept[a + 1:]:
            inner = max(inner, abs(inner_product(first, second)))
    return inner, norm


def covariance_of(vectors, k):
    covariance = model.zero_covariance()
    for h in vectors:
        covariance = model.snapshot_update(covariance, h, k)
    return covariance


# Integer operations

def test_integer_operations():
    assert model.rshift(5, 0) == 5
    assert model.rshift(3, 1) == 2
    assert model.rshift(-3, 1) == -1
    assert model.rshift(-1, 1) == 0
    assert model.sat(1 << 40, 32) == TOP
    assert model.sat(-(1 << 40), 32) == -(1 << 31)
    assert model.clip(-131072, 131071) == -131071
    assert model.bitlen(0) == 0
    assert model.bitlen(1) == 1
    assert model.bitlen(TOP) == 31


def test_bus_packing():
    components = [(-32768, 32767), (1, -1), ZERO, (-2, 3), (100, -100), (0, -32768),
                  (32767, 0), (-1, -1)]
    value = model.pack_vector(components)
    assert value >> 256 == 0
    assert value & 0xFFFF == 0x8000
    assert model.unpack_vector(value) == components


def test_input_width_is_checked():
    try:
        model.snapshot_update(model.zero_covariance(), [(32768, 0)] + [ZERO] * 7, 0)
    except model.WidthError:
        return
    raise AssertionError("an s17 input component was accepted")


# Covariance update

def test_full_scale_snapshot_saturates():
    covariance = covariance_of([[FULL_SCALE] * 8] * 2, 0)
    assert all(entry == (TOP, 0) for entry in covariance)
    assert model.compute_shift(covariance) == 14
    assert model.iteration_value(TOP, 14) == 131071
    matrix = model.iteration_matrix(covariance, 14)
    assert all(entry == (131071, 0) for row in matrix for entry in row)


def test_type2_saturates_with_m_zero():
    alternating = [FULL_SCALE if p % 2 == 0 else (32767, 32767) for p in range(8)]
    covariance = model.zero_covariance()
    for _ in range(3):
        covariance = model.type2_update(covariance, alternating, 0)
    assert covariance[model.entry_number(0, 0)] == (TOP, 0)
    assert covariance[model.entry_number(0, 1)] == (-(1 << 31), 0)
    assert covariance[model.entry_number(1, 1)] == (TOP, 0)

    # P - R reaches 2^32 here, which needs the 34-bit difference
    updated = model.snapshot_update(covariance, [FULL_SCALE] * 8, 0)
    assert not model.fits((1 << 31) - (-(1 << 31)), 33)
    assert updated[model.entry_number(0, 1)] == (TOP, 0)


def test_snapshot_shift_rounds_half_up():
    h = [(3, 0)] + [ZERO] * 7
    covariance = model.snapshot_update(model.zero_covariance(), h, 1)
    assert covariance[0] == (5, 0)
    covariance = model.snapshot_update(covariance, [ZERO] * 8, 1)
    assert covariance[0] == (3, 0)


# Iteration and QR

def test_seed_table_and_newton_steps():
    assert len(model.SEED_TABLE) == 48
    assert model.SEED_TABLE[16] == 64535
    assert model.SEED_TABLE[63] == 32897

    # Y depends on x only through x >> 14, so this covers every mantissa.
    worst = 0.0
    for quarter in range(1 << 16, 1 << 18):
        x = quarter << 14
        y = model.newton_steps(x)
        worst = max(worst, abs(y - (1 << 31) / math.sqrt(x)))
    assert worst < 2.0, worst


def test_zero_covariance_restarts_in_port_order():
    computation = model.compute_layers(model.zero_covariance(), 4)
    assert computation.passes[0] == [unit(p) for p in range(4)]
    assert computation.layers == [[ZERO] * 8] * 4
    assert computation.floors == [True] * 4


def test_single_beam_at_port_five():
    beam = [ZERO] * 8
    beam[5] = (20000, -7000)
    computation = model.compute_layers(covariance_of([beam], 0), 4)
    assert computation.layers[0] == unit(5)
    assert computation.floors == [False, True, True, True]


def test_beam_orthogonal_to_first_column_restarts():
    h = [(20000, 0), (-20000, 0)] + [ZERO] * 6
    computation = model.compute_layers(covariance_of([h], 0), 4)
    assert computation.passes[0][0] == unit(0)
    expected = 32768 / math.sqrt(2)
    layer = computation.layers[0]
    assert abs(layer[0][0] - expected) <= 2 and abs(layer[1][0] + expected) <= 2
    assert all(component == ZERO for component in layer[2:])


def test_one_weak_port_points_along_beam():
    h = [FULL_SCALE] * 7 + [(-16384, -16384)]
    computation = model.compute_layers(covariance_of([h], 0), 4)
    layer = computation.layers[0]
    strong = 32768 / math.sqrt(7.25)
    for component in layer[:7]:
        assert abs(component[0] - strong) <= 3 and abs(component[1]) <= 3
    assert abs(layer[7][0] - strong / 2) <= 3 and abs(layer[7][1]) <= 3
    assert layer[7][0] < layer[0][0] * 0.6


def test_weak_covariance():
    generator = random.Random(11)
    vectors = [[(generator.randint(-2, 2), generator.randint(-2, 2)) for _ in range(8)]
               for _ in range(60)]
    covariance = covariance_of(vectors, 2)
    diagonal = [covariance[model.entry_number(p, p)][0] for p in range(8)]
    assert max(diagonal) <= 8
    computation = model.compute_layers(covariance, 4)
    assert computation.shift == 0
    assert computation.floors == [False] * 4
    assert_orthonormal(computation.layers, 2e-4)


def test_random_covariances_give_orthonormal_layers():
    generator = random.Random(12)
    for amplitude, k in ((32767, 4), (3000, 3), (100, 2)):
        for _ in range(4):
            vectors = [[(generator.randint(-amplitude, amplitude),
                         generator.randint(-amplitude, amplitude)) for _ in range(8)]
                       for _ in range(48)]
            computation = model.compute_layers(covariance_of(vectors, k), 4)
            assert computation.floors == [False] * 4
            assert_orthonormal(computation.layers, 2e-4)


def test_rank_one_near_v0_floors_dependent_columns():
    computation = model.compute_layers(covariance_of([NEAR_V0], 0), 4)
    assert computation.layers[0] == [(11590, 2), (11585, 2), (11588, 0), (11583, -2),
                                     (11583, 2), (11590, 0), (11583, 0), (11584, -2)]
    assert computation.floors == [False, False, True, True], computation.floors
    inner, norm = bound_errors(computation)
    assert inner <= BOUND and norm <= BOUND, (inner, norm)


def rank_deficient_covariance(generator, rank):
    # Beams near a column of V0 leave later columns almost dependent
    covariance = model.zero_covariance()
    amplitude = generator.choice((32767, 3000, 100, 5))
    for _ in range(rank):
        gain = max(1, amplitude // generator.choice((1, 1, 10, 100)))
        if generator.random() < 0.5:
            column = model.initial_vectors(8)[generator.randrange(8)]
            spread = gain // 2000
            w = [(model.sat(re * gain // model.V0_VALUE + generator.randint(-spread, spread), 16),
                  generator.randint(-spread, spread)) for re, _ in column]
        else:
            w = [(generator.randint(-gain, gain), generator.randint(-gain, gain))
                 for _ in range(model.PORTS)]
        covariance = model.type2_update(covariance, w, generator.randint(0, 3))
    return covariance


def test_rank_deficient_covariances_meet_the_bound():
    generator = random.Random(13)
    worst = (0.0, 0.0)
    for _ in range(400):
        rank = generator.randint(1, 3)
        covariance = rank_deficient_covariance(generator, rank)
        for computed_rank in range(rank + 1, 5):
            errors = bound_errors(model.compute_layers(covariance, computed_rank))
            worst = tuple(max(pair) for pair in zip(worst, errors))
    assert worst[0] <= BOUND and worst[1] <= BOUND, worst


# Block

def test_compute_after_clear():
    block = model.Block()
    block.write(model.CONTROL, 0x21)
    for _ in range(3):
        block.snapshot(7, [(1000, -300)] * 8)
    block.write(model.COMMAND, (model.OPERATION_CLEAR << 8) | 7)
    assert block.covariance(7) == model.zero_covariance()
    block.write(model.COMMAND, (model.OPERATION_COMPUTE << 8) | 7)
    assert [beat.components for beat in block.beats] == [[ZERO] * 8] * 4
    assert block.read(model.FLAGS) == 0xF00
    block.write(model.FLAGS, 0x300)
    assert block.read(model.FLAGS) == 0xC00


def test_register_map():
    block = model.Block()
    assert block.read(model.CONTROL) == 0x40
    assert block.read(model.RANK_BASE + 47) == 4
    assert block.read(0xFFF) == 0

    block.write(model.CONTROL, 0xFFFF_FFFF)
    assert block.read(model.CONTROL) == 0x00FF_0FF1

    block.write(model.CONTROL, 0x0008_0001)
    block.snapshot(50, [ZERO] * 8)
    block.type2(63, 3, [ZERO] * 8)
    assert block.read(model.DROPPED) == 2
    assert block.read(model.SNAPSHOTS) == 0

    block.write(model.COMMAND, 3)
    assert block.read(model.FLAGS) == 0x3
    block.write(model.RANK_BASE + 2, 5)
    block.write(model.RANK_BASE + 50, 2)
    assert block.read(model.RANK_BASE + 2) == 4
    assert block.read(model.FLAGS) == 0x7

    # count + 1 = 256 still reaches the trigger count
    block.write(model.COUNT_BASE + 2, 255)
    block.snapshot(2, [(5, 5)] * 8)
    assert block.read(model.COUNT_BASE + 2) == 0
    assert block.read(model.RESULTS) == 1

    block.write(model.CONTROL, 0x1)
    block.write(model.COUNT_BASE + 2, 6)
    block.snapshot(2, [(5, 5)] * 8)
    assert block.read(model.COUNT_BASE + 2) == 6

    block.write(model.RANK_BASE + 2, 2)
    block.type2(2, 0, [(5, 5)] * 8)
    assert block.read(model.RESULTS) == 1
    block.type2(2, 1, [(5, 5)] * 8)
    assert block.read(model.RESULTS) == 2
    assert block.read(model.TYPE2S) == 2
    assert [beat.layer for beat in block.beats] == [0, 1, 2, 3, 0, 1]


def test_covariance_read_back():
    block = model.Block()
    block.write(model.CONTROL, 0x1)
    h = [(p, -p) for p in range(8)]
    block.snapshot(47, h)
    entry = model.entry_number(2, 3)
    expected = model.outer_product(h)[entry]
    address = 72 * 47 + 2 * entry
    assert block.read(address) == expected[0] & 0xFFFF_FFFF
    assert block.read(address + 1) == expected[1] & 0xFFFF_FFFF


# Updater order

def test_updater_order_never_shares_a_bank():
    assert model.bank_conflicts() == []


def test_updater_order_follows_its_search_rule():
    for group in range(4):
        members = [e for e in model.UPDATER_ORDER if e % 4 == group]
        assert members == sorted(members)


def test_swapped_updater_order_fails():
    order = list(model.UPDATER_ORDER)
    order[4], order[5] = order[5], order[4]
    assert model.bank_conflicts(order) != []


# Vector files

def test_vector_files_are_current():
    for name, text in make_cases.build_all().items():
        path = make_cases.CASES_DIRECTORY / name
        assert path.is_file(), f"{path} is missing, run model/make_cases.py"
        assert path.read_text() == text, f"{path} is stale, run model/make_cases.py"
        assert path.stat().st_size < 1 << 20
        assert len(text.splitlines()) <= 1024


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
