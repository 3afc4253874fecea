"""Words, shifts and expected broadcast values from the reference model, for the bank arbiter unit test."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pwg_model as model  # noqa: E402

LOW = -(1 << 31)
HIGH = (1 << 31) - 1


def edge_values(shift):
    """Words whose rounded value lands on or next to the clip limits."""
    limit = model.ITERATION_LIMIT
    values = [HIGH, LOW, 0, -1, 1]
    for target in (limit - 1, limit, limit + 1, -limit + 1, -limit, -limit - 1):
        centre = target << shift
        for offset in (-(1 << shift) // 2 - 1, -(1 << shift) // 2, 0, (1 << shift) // 2 - 1, (1 << shift) // 2):
            value = centre + offset
            if LOW <= value <= HIGH:
                values.append(value)
    return values


def expected(re, im, shift, conj):
    entry = (model.iteration_value(re, shift), model.iteration_value(im, shift))
    if conj:
        entry = model.conjugate(entry)
    return entry


def main(arguments):
    seed, path = int(arguments[0]), arguments[1]
    generator = random.Random(seed)
    lines = []
    slot = 0
    for shift in range(15):
        values = edge_values(shift)
        values += [generator.randint(LOW, HIGH) for _ in range(8)]
        values += [generator.randint(-(1 << (17 + shift)), 1 << (17 + shift)) for _ in range(8)]
        for re in values:
            im = generator.choice(values)
            for conj in (0, 1):
                bank, address = slot % 8, (slot // 8) % 256
                slot += 1
                want = expected(re, im, shift, conj)
                lines.append(f"{bank} {address} {re} {im} {shift} {conj} {want[0]} {want[1]}")
    # the cases named in the specification's clip rule
    for re, im, shift in ((HIGH, HIGH, 14), (HIGH, HIGH, 0), (LOW, LOW, 0), (LOW, LOW, 14)):
        for conj in (0, 1):
            bank, address = slot % 8, (slot // 8) % 256
            slot += 1
            want = expected(re, im, shift, conj)
            lines.append(f"{bank} {address} {re} {im} {shift} {conj} {want[0]} {want[1]}")
    Path(path).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
