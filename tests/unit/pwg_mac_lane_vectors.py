"""Rows of Rq V from the reference model, for the MAC lane unit test."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pwg_model as model  # noqa: E402


def random_covariance(generator, scale):
    covariance = []
    for i, j in model.ENTRY_PAIRS:
        if i == j:
            covariance.append((generator.randrange(0, 1 << scale), 0))
        else:
            bound = 1 << (scale - 1)
            covariance.append((generator.randrange(-bound, bound), generator.randrange(-bound, bound)))
    return covariance


def random_column(generator):
    limit = model.VECTOR_LIMIT
    return [(generator.randint(-limit, limit), generator.randint(-limit, limit))
            for _ in range(model.PORTS)]


def main(arguments):
    seed, matrices, path = int(arguments[0]), int(arguments[1]), arguments[2]
    generator = random.Random(seed)
    lines = []
    for number in range(matrices):
        covariance = random_covariance(generator, generator.choice((12, 20, 28, 31)))
        shift = model.compute_shift(covariance)
        matrix = model.iteration_matrix(covariance, shift)
        columns = model.initial_vectors(4) if number % 2 == 0 else [random_column(generator)]
        for column in columns:
            try:
                product = model.multiply_column(matrix, column)
            except model.WidthError:
                continue
            sweep = generator.randrange(2)
            for i in range(model.PORTS):
                lines.append(f"{sweep} {i}")
                for j in range(model.PORTS):
                    entry = matrix[i][j]
                    lines.append(f"{entry[0]} {entry[1]} {column[j][0]} {column[j][1]}")
                lines.append(f"{product[i][0]} {product[i][1]}")
    Path(path).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
