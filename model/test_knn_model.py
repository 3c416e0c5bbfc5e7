# ==============================================================
#  test_knn_model.py   self-test of the reference model
# ==============================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import knn_model as model


def indices(records):
    return sorted(record.index for record in records if record.valid)


# ---------------------------------------------------------------
#  Walk against brute force
# ---------------------------------------------------------------

def test_walk_matches_brute_force():
    rng = random.Random(7)
    for _ in range(60):
        tile = model.random_tile(rng, points=rng.randint(0, 300), queries=rng.randint(1, 40))
        assert model.run_tile(tile).records == model.brute_force(tile)


def test_walk_matches_brute_force_full_tile():
    rng = random.Random(11)
    tile = model.random_tile(rng, points=1024, queries=256, k=16, shift=6)
    result = model.run_tile(tile)
    assert result.records == model.brute_force(tile)
    for records in result.records:
        assert len(set(indices(records))) == 16


def test_dense_home_cells():
    # Many points share each query's cell, so inner rows of shell 1 would
    # score the home cell a second time if they were one range.
    rng = random.Random(5)
    origin = (1000, 2000, 3000)
    for _ in range(20):
        home = tuple(rng.randint(1, 6) for _ in range(3))
        centre = tuple(origin[axis] + (home[axis] << 4) + 8 for axis in range(3))
        points = [tuple(centre[axis] + rng.randint(-20, 20) for axis in range(3))
                  for _ in range(200)]
        queries = [tuple(centre[axis] + rng.randint(-6, 6) for axis in range(3)) + (tag,)
                   for tag in range(8)]
        tile = model.Tile(points, queries, origin, 4, 16)
        result = model.run_tile(tile)
        assert result.records == model.brute_force(tile)
        for records in result.records:
            assert len(set(indices(records))) == 16


# ---------------------------------------------------------------
#  Hand-worked walk
# ---------------------------------------------------------------

def test_hand_worked_visits():
    # Cells are 16 wide from 0. The query (14,8,8) sits in cell 0.
    # Shell 0 scores points 0 and 2 (distances 40 and 36), both inserted.
    # The bound is (16-14)^2 = 4, so the walk goes on.
    # Shell 1 scores point 3 in cell 1 (distance 36, index 3), which
    # replaces the root (40, 0). Its bound is (32-14)^2 = 324 > 36.
    points = [(8, 8, 10), (40, 8, 8), (8, 8, 8), (20, 8, 8), (200, 200, 200)]
    queries = [(14, 8, 8, 0x55)]
    tile = model.Tile(points, queries, (0, 0, 0), 4, 2)
    result = model.run_tile(tile)

    memory, start = model.sort_points(tile)
    assert memory == [0, 2, 3, 1, 4]
    assert start[0:4] == [0, 2, 3, 4]
    assert start[511:513] == [4, 5]

    walk = result.batches[0]
    assert walk.home == (0, 0, 0)
    assert walk.shells == [0, 1]
    assert walk.shell_visits == [2, 1]
    assert walk.visits == 3
    assert walk.inserts == [3, 0, 0, 0]
    assert walk.exit_shell == 1
    assert result.records[0] == (model.Record(0x55, 2, 36, 1), model.Record(0x55, 3, 36, 1))


def test_hand_worked_cycle_bound():
    # Same tile. Points 0 and 2 fill the heap, one stall cycle each, and
    # point 3 replaces the root of a K = 2 heap, two stall cycles. Shell 0
    # reads one range and shell 1 four, the row y = 0, z = 0 giving only
    # x = 1. The batch then takes 56 + 3 + 4 + 2 * 5 + 32 * 2 = 137 cycles.
    points = [(8, 8, 10), (40, 8, 8), (8, 8, 8), (20, 8, 8), (200, 200, 200)]
    queries = [(14, 8, 8, 0x55)]
    tile = model.Tile(points, queries, (0, 0, 0), 4, 2)
    result = model.run_tile(tile)
    walk = result.batches[0]
    assert walk.stall == 4
    assert walk.offset_ranges == 5
    assert model.batch_cycles(walk) == 137
    assert model.cycle_bound(tile, result) == 1300 + 5 + 2 + 137 + (2 * 2 + 4)


def test_heap_timing():
    # Stall and busy cycles of the partition's heap, take cycle included
    assert [model.heap_stall(0, 16), model.heap_stall(15, 16)] == [1, 1]
    assert [model.heap_stall(1, 1), model.heap_stall(2, 2), model.heap_stall(16, 16)] == [1, 2, 3]
    assert [model.heap_cycles(count, 16) for count in (0, 1, 2)] == [1, 1, 1]
    assert model.heap_cycles(15, 16) >= 7
    assert model.heap_cycles(16, 16) >= 12
    assert [model.heap_cycles(1, 1), model.heap_cycles(2, 2)] == [1, 3]


def test_stall_of_single_lane_k1():
    # With K = 1 every insert is done in its take cycle and stalls one
    # cycle, so a batch of one query stalls once for each insert.
    rng = random.Random(13)
    for _ in range(20):
        tile = model.random_tile(rng, points=rng.randint(1, 400), queries=1, k=1)
        walk = model.run_tile(tile).batches[0]
        assert walk.stall == walk.inserts[0]


def test_shell_ranges_inner_rows():
    # Home (3,3,3), shell 1: the row y=3, z=3 gives cells 218 and 220 alone.
    ranges = model.shell_ranges((3, 3, 3), 1)
    assert len(ranges) == 8 + 2
    assert (2, 2, 3, 3) in ranges and (4, 4, 3, 3) in ranges
    assert ranges[0] == (2, 4, 2, 2)
    cells = set()
    for first_x, last_x, y, z in ranges:
        for x in range(first_x, last_x + 1):
            cell = (x, y, z)
            assert cell not in cells
            cells.add(cell)
    assert len(cells) == 26


def test_shells_cover_grid_once():
    for home in [(0, 0, 0), (7, 0, 3), (3, 4, 5), (7, 7, 7)]:
        cells = []
        d = 0
        while True:
            for first_x, last_x, y, z in model.shell_ranges(home, d):
                cells += [(x, y, z) for x in range(first_x, last_x + 1)]
            if model.cube_covers_grid(home, d):
                break
            d += 1
        assert len(cells) == len(set(cells)) == model.CELLS


# ---------------------------------------------------------------
#  Ties, small tiles and clamping
# ---------------------------------------------------------------

def test_ties_broken_by_index():
    points = [(101, 100, 100), (99, 100, 100), (100, 101, 100), (100, 100, 100), (100, 99, 100)]
    tile = model.Tile(points, [(100, 100, 100, 1)], (0, 0, 0), 8, 3)
    assert indices(model.run_tile(tile).records[0]) == [0, 1, 3]
    assert indices(model.brute_force(tile)[0]) == [0, 1, 3]


def test_tie_found_in_later_shell():
    # Point 1 (home cell) is scored first at distance 1. Point 0 in cell 1
    # ties it with the lower index. The bound (16-15)^2 = 1 is not above
    # the root, so the walk must go on and replace point 1.
    points = [(16, 8, 8), (15, 8, 9)]
    tile = model.Tile(points, [(15, 8, 8, 9)], (0, 0, 0), 4, 1)
    result = model.run_tile(tile)
    assert result.batches[0].exit_shell == 1
    assert result.batches[0].inserts[0] == 2
    assert result.records[0] == (model.Record(9, 0, 1, 1),)


def test_fewer_than_k_points():
    points = [(5, 5, 5), (60000, 60000, 60000), (9, 9, 9)]
    tile = model.Tile(points, [(0, 0, 0, 7)], (0, 0, 0), 4, 5)
    result = model.run_tile(tile)
    records = result.records[0]
    assert len(records) == 5
    assert [record.valid for record in records] == [1, 1, 1, 0, 0]
    assert records[3] == records[4] == model.Record(7, 0, 0, 0)
    assert result.batches[0].exit_shell == 7
    assert result.records == model.brute_force(tile)


def test_zero_points_and_zero_queries():
    tile = model.Tile([], [(1, 2, 3, 4)], (0, 0, 0), 0, 16)
    result = model.run_tile(tile)
    assert result.records[0] == (model.Record(4, 0, 0, 0),) * 16
    assert result.batches[0].visits == 0
    assert result.batches[0].exit_shell == 6

    empty = model.run_tile(model.Tile([(1, 2, 3)], [], (0, 0, 0), 0, 16))
    assert empty.records == [] and empty.batches == []


def test_clamping():
    assert model.cell_coordinate(99, 100, 3) == 0
    assert model.cell_coordinate(100, 100, 3) == 0
    assert model.cell_coordinate(108, 100, 3) == 1
    assert model.cell_coordinate(163, 100, 3) == 7
    assert model.cell_coordinate(65535, 100, 3) == 7
    assert model.cell_coordinate(65535, 0, 15) == 1

    # Every point outside the grid, on both sides.
    rng = random.Random(3)
    origin = (30000, 30000, 30000)
    points = [tuple(rng.choice((rng.randint(0, 29999), rng.randint(30064, 65535)))
                    for _ in range(3)) for _ in range(300)]
    queries = [tuple(rng.randint(29000, 31000) for _ in range(3)) + (tag,) for tag in range(30)]
    tile = model.Tile(points, queries, origin, 3, 10)
    assert model.run_tile(tile).records == model.brute_force(tile)

    # All 1,024 points clamped into cell 511.
    points = [(65535 - rng.randint(0, 9), 65535, 65535 - rng.randint(0, 9)) for _ in range(1024)]
    tile = model.Tile(points, [(0, 0, 0, 1), (65535, 65535, 65535, 2)], (0, 0, 0), 2, 16)
    memory, start = model.sort_points(tile)
    assert start[511] == 0 and start[512] == 1024
    assert model.run_tile(tile).records == model.brute_force(tile)


def test_overflow():
    beats = [(0, index, 0, 0, 0) for index in range(1030)]
    beats += [(1, 0, 0, 0, tag) for tag in range(258)]
    tile = model.tile_from_beats(beats, k=1)
    assert tile.point_overflow and tile.query_overflow
    assert len(tile.points) == 1024 and len(tile.queries) == 256
    assert len(model.run_tile(tile).records) == 256


# ---------------------------------------------------------------
#  Exit rule
# ---------------------------------------------------------------

def test_exit_needs_root_strictly_below_bound():
    # Query (8,8,8) in cell 0 with 16-wide cells: the bound after shell 0 is 64.
    query = [(8, 8, 8, 1)]
    equal = model.run_tile(model.Tile([(8, 8, 0)], query, (0, 0, 0), 4, 1))
    below = model.run_tile(model.Tile([(8, 8, 1)], query, (0, 0, 0), 4, 1))
    assert equal.batches[0].exit_shell == 1
    assert below.batches[0].exit_shell == 0


def test_exit_waits_for_lane_outside_cube():
    # Lane 1's query lies in cell 2, outside the cube until shell 2, so its
    # bound is 0 until then although lane 0 is done after shell 0.
    points = [(8, 8, 8), (40, 8, 8)]
    queries = [(8, 8, 9, 1), (40, 8, 9, 2)]
    tile = model.Tile(points, queries, (0, 0, 0), 4, 1)
    result = model.run_tile(tile)
    walk = result.batches[0]
    assert model.lane_bound(queries[1], walk.home, 0, (0, 0, 0), 4) == 0
    assert model.lane_bound(queries[0], walk.home, 0, (0, 0, 0), 4) == 49
    assert walk.shell_visits == [1, 0, 1]
    assert walk.inserts == [1, 2, 0, 0]
    assert walk.exit_shell == 2
    assert result.records == model.brute_force(tile)


def test_exit_needs_full_heaps():
    # Two points and K = 3: no heap fills, so the walk covers the grid.
    tile = model.Tile([(8, 8, 8), (9, 9, 9)], [(8, 8, 8, 1)], (0, 0, 0), 4, 3)
    walk = model.run_tile(tile).batches[0]
    assert walk.exit_shell == 7
    assert walk.visits == 2


def test_bound_beyond_sixteen_bits():
    # The high face of shell 4 lies past 65535 and the bound passes 2^34.
    bound = model.lane_bound((65535, 65535, 65535, 0), (0, 0, 0), 4, (65000, 65000, 65000), 15)
    assert bound == (65000 + (5 << 15) - 65535) ** 2
    assert bound > (1 << 34)


# ---------------------------------------------------------------
#  Batches and records
# ---------------------------------------------------------------

def test_query_order_and_batches():
    queries = [(100, 0, 0, 0), (0, 0, 0, 1), (100, 0, 0, 2), (0, 0, 0, 3), (50, 0, 0, 4)]
    tile = model.Tile([(0, 0, 0)], queries, (0, 0, 0), 4, 1)
    result = model.run_tile(tile)
    assert result.query_order == [1, 3, 4, 0, 2]
    assert [walk.queries for walk in result.batches] == [[1, 3, 4, 0], [2]]
    assert result.batches[1].home == (6, 0, 0)


def test_record_packing():
    record = model.Record(0xBEEF, 1023, (1 << 34) - 1, 1)
    word = record.pack()
    assert word < (1 << 61)
    assert model.Record.unpack(word) == record
    assert model.Record(1, 2, 3, 0).pack() == 1 | (2 << 16) | (3 << 26)


def run_all():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
