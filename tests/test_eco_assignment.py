import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

from eco_map_place import assignment  # noqa: E402


def test_assignment_is_optimal_on_random_tables():
    rng = random.Random(7)
    for _ in range(300):
        rows = rng.randint(1, 5)
        columns = rng.randint(rows, 6)
        table = [[rng.randint(0, 30) for _ in range(columns)] for _ in range(rows)]
        picked = assignment(table)
        assert len(set(picked)) == rows
        best = min(sum(table[row][perm[row]] for row in range(rows))
                   for perm in itertools.permutations(range(columns), rows))
        assert sum(table[row][picked[row]] for row in range(rows)) == best


def test_assignment_refuses_more_rows_than_columns():
    try:
        assignment([[1], [2]])
    except Exception as error:
        assert "rows" in str(error)
    else:
        raise AssertionError("two rows were assigned to one column")
