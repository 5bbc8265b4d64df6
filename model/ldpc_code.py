"""Cinnamony-LDPC protograph, lifting and static schedule."""

import itertools

LIFT = 64
TRANSMITTED = 22
STATE = (22, 23)
COLUMNS = 24
ROWS = 6
EDGES_PER_ROW = 7
OFFSET = 5
LLR_BITS = 6
POSTERIOR_BITS = 8

# Rows in schedule order. Each row lists its transmitted columns in read
# order with their circulant shifts, then its state column, whether that
# state column belongs to the previous position (coupled), and its shift.
ROW_TABLE = [
    {"read": [(0, 17), (1, 8), (9, 32), (10, 15), (11, 63), (8, 57)],
     "state": 22, "coupled": False, "state_shift": 60,
     "add": [6, 5, 0, 1, 2, 3, 4]},
    {"read": [(2, 48), (3, 26), (13, 12), (14, 62), (15, 3), (12, 49)],
     "state": 22, "coupled": True, "state_shift": 55,
     "add": [6, 5, 0, 1, 2, 3, 4]},
    {"read": [(4, 0), (19, 57), (8, 34), (16, 29), (17, 13), (18, 40)],
     "state": 23, "coupled": False, "state_shift": 3,
     "add": [6, 3, 4, 5, 0, 1, 2]},
    {"read": [(5, 2), (9, 3), (10, 1), (12, 48), (20, 27), (21, 54)],
     "state": 23, "coupled": True, "state_shift": 3,
     "add": [6, 4, 5, 0, 1, 2, 3]},
    {"read": [(6, 28), (11, 56), (13, 63), (16, 29), (17, 44), (18, 29)],
     "state": 22, "coupled": False, "state_shift": 28,
     "add": [6, 0, 1, 2, 3, 4, 5]},
    {"read": [(7, 58), (14, 37), (15, 2), (19, 53), (20, 12), (21, 23)],
     "state": 23, "coupled": False, "state_shift": 37,
     "add": [6, 0, 1, 2, 3, 4, 5]},
]

# Columns solved by the encoder: both state columns and one degree-one
# column in each of rows 0 to 3.
PARITY_COLUMNS = (22, 23, 0, 2, 4, 5)


def row_edges(row):
    """(column, shift, coupled) for each edge of a row, in read order."""
    entry = ROW_TABLE[row]
    edges = [(column, shift, False) for column, shift in entry["read"]]
    edges.append((entry["state"], entry["state_shift"], entry["coupled"]))
    return edges


def check_tables():
    """Raise AssertionError when a table breaks a rule of the specification."""
    degree = [0] * COLUMNS
    for row in range(ROWS):
        edges = row_edges(row)
        assert len(edges) == EDGES_PER_ROW
        assert sorted(ROW_TABLE[row]["add"]) == list(range(EDGES_PER_ROW))
        assert ROW_TABLE[row]["add"][0] == EDGES_PER_ROW - 1
        for column, shift, coupled in edges:
            assert 0 <= shift < LIFT
            if not coupled:
                degree[column] += 1
        assert sum(1 for column, _, _ in edges if column in STATE) == 1
    assert sum(degree) + 2 == ROWS * EDGES_PER_ROW

    # adjacent rows share no transmitted column
    for row in range(ROWS - 1):
        first = {column for column, _ in ROW_TABLE[row]["read"]}
        second = {column for column, _ in ROW_TABLE[row + 1]["read"]}
        assert not first & second, (row, first & second)

    # a column shared with the row two steps later is added before it is read
    for row in range(ROWS - 2):
        adds = ROW_TABLE[row]["add"]
        reads = ROW_TABLE[row + 2]["read"]
        for position, (column, _) in enumerate(ROW_TABLE[row]["read"]):
            later = [m for m, (other, _) in enumerate(reads) if other == column]
            if later:
                assert later[0] >= adds.index(position), (row, column)

    # no four-cycle inside a position
    table = {}
    for row in range(ROWS):
        for column, shift, coupled in row_edges(row):
            table[(row, column, coupled)] = shift
    for first, second in itertools.combinations(range(ROWS), 2):
        common = [key[1:] for key in table if key[0] == first and (second,) + key[1:] in table]
        for one, two in itertools.combinations(common, 2):
            cycle = (table[(first,) + one] - table[(second,) + one]
                     - table[(first,) + two] + table[(second,) + two])
            assert cycle % LIFT != 0, (first, second, one, two)
    return True


if __name__ == "__main__":
    check_tables()
    print("code tables pass")
