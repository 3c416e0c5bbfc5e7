#!/usr/bin/env python3
# ==============================================================
#  knn_model.py   reference model of the kNN grid-index engine
# ==============================================================

import argparse
import bisect
import random
import sys
from dataclasses import dataclass, field

LANES = 4
GRID = 8
CELLS = GRID * GRID * GRID
MAX_POINTS = 1024
MAX_QUERIES = 256
MAX_K = 16
COORD_MAX = 0xFFFF

# Record fields
TAG_LSB = 0
INDEX_LSB = 16
DISTANCE_LSB = 26
VALID_BIT = 60


# ---------------------------------------------------------------
#  Records
# ---------------------------------------------------------------

@dataclass(frozen=True, order=True)
class Record:
    tag: int
    index: int
    distance: int
    valid: int

    def pack(self):
        return ((self.tag << TAG_LSB)
                | (self.index << INDEX_LSB)
                | (self.distance << DISTANCE_LSB)
                | (self.valid << VALID_BIT))

    @staticmethod
    def unpack(word):
        return Record(tag=(word >> TAG_LSB) & 0xFFFF,
                      index=(word >> INDEX_LSB) & 0x3FF,
                      distance=(word >> DISTANCE_LSB) & ((1 << 34) - 1),
                      valid=(word >> VALID_BIT) & 1)


def canonical(records):
    """Order records by key, invalid ones last, so two results compare."""
    return tuple(sorted(records, key=lambda r: (1 - r.valid, r.distance, r.index, r.tag)))


# ---------------------------------------------------------------
#  Tile
# ---------------------------------------------------------------

@dataclass
class Tile:
    points: list                      # (x, y, z) in arrival order
    queries: list                     # (x, y, z, tag) in arrival order
    origin: tuple = (0, 0, 0)
    shift: int = 0
    k: int = 16
    point_overflow: bool = False
    query_overflow: bool = False

    def __post_init__(self):
        if not 1 <= self.k <= MAX_K:
            raise ValueError(f"K must lie in 1 to {MAX_K}, got {self.k}")
        if not 0 <= self.shift <= 15:
            raise ValueError(f"shift must lie in 0 to 15, got {self.shift}")
        if len(self.points) > MAX_POINTS:
            self.points = self.points[:MAX_POINTS]
            self.point_overflow = True
        if len(self.queries) > MAX_QUERIES:
            self.queries = self.queries[:MAX_QUERIES]
            self.query_overflow = True


def tile_from_beats(beats, origin=(0, 0, 0), shift=0, k=16):
    """Build a tile from in_ beats given as (is_query, x, y, z, tag)."""
    points = []
    queries = []
    for is_query, x, y, z, tag in beats:
        if is_query:
            queries.append((x, y, z, tag))
        else:
            points.append((x, y, z))
    return Tile(points, queries, tuple(origin), shift, k)


# ---------------------------------------------------------------
#  Grid
# ---------------------------------------------------------------

def cell_coordinate(value, origin, shift):
    if value < origin:
        return 0
    return min((value - origin) >> shift, GRID - 1)


def cell_of(position, origin, shift):
    return tuple(cell_coordinate(position[axis], origin[axis], shift) for axis in range(3))


def cell_index(cell):
    return cell[0] + GRID * cell[1] + GRID * GRID * cell[2]


def squared_distance(a, b):
    return sum((a[axis] - b[axis]) ** 2 for axis in range(3))


# ---------------------------------------------------------------
#  Brute force
# ---------------------------------------------------------------

def query_records(tag, keys, k):
    """K records of one query from its K smallest keys (distance, index)."""
    records = [Record(tag, index, distance, 1) for distance, index in keys]
    records += [Record(tag, 0, 0, 0)] * (k - len(records))
    return canonical(records)


def brute_force(tile):
    """Records of every query, in arrival order of the queries."""
    results = []
    for query in tile.queries:
        keys = sorted((squared_distance(query, point), index)
                      for index, point in enumerate(tile.points))
        results.append(query_records(query[3], keys[:tile.k], tile.k))
    return results


# ---------------------------------------------------------------
#  Sorting and batches
# ---------------------------------------------------------------

def sort_points(tile):
    """Sorted point memory (arrival indices) and start offsets 0 to 512."""
    cells = [cell_index(cell_of(point, tile.origin, tile.shift)) for point in tile.points]
    counts = [0] * CELLS
    for cell in cells:
        counts[cell] += 1

    start = [0] * (CELLS + 1)
    for cell in range(CELLS):
        start[cell + 1] = start[cell] + counts[cell]

    cursor = list(start[:CELLS])
    memory = [None] * len(tile.points)
    for index, cell in enumerate(cells):
        memory[cursor[cell]] = index
        cursor[cell] += 1
    return memory, start


def sort_queries(tile):
    """Arrival indices of the queries in sorted order (cell, then arrival)."""
    cells = [cell_index(cell_of(query, tile.origin, tile.shift)) for query in tile.queries]
    return sorted(range(len(tile.queries)), key=lambda index: (cells[index], index))


def make_batches(order):
    return [order[first:first + LANES] for first in range(0, len(order), LANES)]


# ---------------------------------------------------------------
#  Shell walk
# ---------------------------------------------------------------

def shell_ranges(home, d):
    """Cell ranges (first x, last x, y, z) of shell d in walk order."""
    hx, hy, hz = home
    ranges = []
    for dz in range(-d, d + 1):
        z = hz + dz
        if not 0 <= z < GRID:
            continue
        for dy in range(-d, d + 1):
            y = hy + dy
            if not 0 <= y < GRID:
                continue
            if abs(dy) == d or abs(dz) == d:
                ranges.append((max(hx - d, 0), min(hx + d, GRID - 1), y, z))
                continue
            for x in (hx - d, hx + d):
                if 0 <= x < GRID:
                    ranges.append((x, x, y, z))
    return ranges


def cube_covers_grid(home, d):
    return all(h - d <= 0 and h + d >= GRID - 1 for h in home)


def lane_bound(query, home, d, origin, shift):
    """Squared distance from a query to the nearest inner face of shells 0 to d."""
    nearest = None
    for axis in range(3):
        value = query[axis]
        low = home[axis] - d
        high = home[axis] + d
        if low > 0:
            face = origin[axis] + (low << shift)
            if value < face:
                return 0
            nearest = value - face if nearest is None else min(nearest, value - face)
        if high < GRID - 1:
            face = origin[axis] + ((high + 1) << shift)
            if value >= face:
                return 0
            nearest = face - value if nearest is None else min(nearest, face - value)
    if nearest is None:
        return None
    return nearest * nearest


# ---------------------------------------------------------------
#  Heap timing
# ---------------------------------------------------------------

def tree_depth(entry):
    depth = 0
    while entry > 0:
        entry = (entry - 1) // 2
        depth += 1
    return depth


def heap_cycles(count, k):
    """Cycles of one insert into a heap of count entries, take cycle included."""
    if count < k:
        return 1 if count <= 2 else 2 * tree_depth(count)
    if k <= 2:
        return 2 * k - 1
    return 3 * tree_depth(k - 1) + 1


def heap_stall(count, k):
    """Cycles that the point stream stands still for one insert."""
    if count < k:
        return 1
    return k if k < 3 else 3


@dataclass
class BatchWalk:
    queries: list                     # arrival indices, lane order
    home: tuple
    shells: list = field(default_factory=list)
    shell_visits: list = field(default_factory=list)
    ranges: list = field(default_factory=list)    # (shell, first addr, end addr)
    offset_ranges: int = 0                        # ranges read, empty ones included
    visits: int = 0
    inserts: list = field(default_factory=lambda: [0] * LANES)
    stall: int = 0
    exit_shell: int = 0
    heaps: list = field(default_factory=list)     # sorted keys of each lane


def walk_batch(tile, batch, memory, start):
    """Walk one batch through its shells as the partition does."""
    first_query = tile.queries[batch[0]]
    home = cell_of(first_query, tile.origin, tile.shift)
    walk = BatchWalk(queries=list(batch), home=home)
    heaps = [[] for _ in batch]
    heap_free = [0] * len(batch)
    stream_time = 0

    d = 0
    while True:
        walk.shells.append(d)
        visits = 0
        for first_x, last_x, y, z in shell_ranges(home, d):
            walk.offset_ranges += 1
            first_address = start[cell_index((first_x, y, z))]
            end_address = start[cell_index((last_x, y, z)) + 1]
            if first_address == end_address:
                continue
            walk.ranges.append((d, first_address, end_address))

            for address in range(first_address, end_address):
                index = memory[address]
                point = tile.points[index]
                visits += 1
                stream_time += 1
                resume = stream_time
                for lane, query_index in enumerate(batch):
                    key = (squared_distance(tile.queries[query_index], point), index)
                    heap = heaps[lane]
                    if len(heap) == tile.k and key >= heap[-1]:
                        continue
                    take = max(heap_free[lane], stream_time)
                    heap_free[lane] = take + heap_cycles(len(heap), tile.k)
                    resume = max(resume, take + heap_stall(len(heap), tile.k))
                    if len(heap) == tile.k:
                        heap.pop()
                    bisect.insort(heap, key)
                    walk.inserts[lane] += 1
                walk.stall += resume - stream_time
                stream_time = resume

        walk.shell_visits.append(visits)
        walk.visits += visits

        if cube_covers_grid(home, d):
            break
        if all(len(heap) == tile.k for heap in heaps):
            bounds = [lane_bound(tile.queries[query_index], home, d, tile.origin, tile.shift)
                      for query_index in batch]
            if all(heap[-1][0] < bound for heap, bound in zip(heaps, bounds)):
                break
        d += 1

    walk.exit_shell = d
    walk.heaps = heaps
    return walk


# ---------------------------------------------------------------
#  Whole tile
# ---------------------------------------------------------------

# ---------------------------------------------------------------
#  Cycle bound
# ---------------------------------------------------------------

BUILD_CYCLES = 1300
BATCH_CYCLES = 56
SHELL_CYCLES = 32
QUERY_CYCLES = 4
PARTITIONS = 4


def batch_cycles(walk):
    return (BATCH_CYCLES + walk.visits + walk.stall + 2 * walk.offset_ranges
            + SHELL_CYCLES * len(walk.shells))


def cycle_bound(tile, result):
    """Cycles from the in_last handshake to the last record, out_ready high."""
    times = [batch_cycles(walk) for walk in result.batches]
    longest = max(times, default=0)
    spread = (sum(times) - longest) // PARTITIONS + longest
    return (BUILD_CYCLES + len(tile.points) + 2 * len(tile.queries) + spread
            + (2 * tile.k + QUERY_CYCLES) * len(tile.queries))


@dataclass
class TileResult:
    records: list                     # per query, arrival order
    point_memory: list
    start: list
    query_order: list
    batches: list                     # BatchWalk per batch

    @property
    def visits(self):
        return sum(walk.visits for walk in self.batches)


def run_tile(tile):
    memory, start = sort_points(tile)
    order = sort_queries(tile)
    records = [None] * len(tile.queries)
    walks = []
    for batch in make_batches(order):
        walk = walk_batch(tile, batch, memory, start)
        walks.append(walk)
        for lane, query_index in enumerate(batch):
            tag = tile.queries[query_index][3]
            records[query_index] = query_records(tag, walk.heaps[lane], tile.k)
    return TileResult(records, memory, start, order, walks)


# ---------------------------------------------------------------
#  Random tiles
# ---------------------------------------------------------------

def random_tile(rng, points=None, queries=None, k=None, shift=None, origin=None, spread=None):
    """A random tile, with some points and queries clamped outside the grid."""
    points = rng.randint(0, MAX_POINTS) if points is None else points
    queries = rng.randint(0, MAX_QUERIES) if queries is None else queries
    k = rng.randint(1, MAX_K) if k is None else k
    shift = rng.randint(0, 12) if shift is None else shift
    if origin is None:
        origin = tuple(rng.randint(0, COORD_MAX // 2) for _ in range(3))
    if spread is None:
        spread = min(COORD_MAX, (GRID << shift) + (GRID << shift) // 4)

    def position():
        return tuple(min(COORD_MAX, max(0, origin[axis] - spread // 8 + rng.randint(0, spread)))
                     for axis in range(3))

    point_list = [position() for _ in range(points)]
    query_list = [position() + (rng.randint(0, 0xFFFF),) for _ in range(queries)]
    return Tile(point_list, query_list, origin, shift, k)


# ---------------------------------------------------------------
#  Command line
# ---------------------------------------------------------------

def summary(tile, result):
    lines = []
    lines.append(f"points {len(tile.points)}  queries {len(tile.queries)}  K {tile.k}  "
                 f"origin {tile.origin}  shift {tile.shift}")
    lines.append(f"batches {len(result.batches)}  point visits {result.visits}  "
                 f"inserts {sum(sum(walk.inserts) for walk in result.batches)}")
    lines.append("")
    lines.append(f"cycle bound from in_last to the last record {cycle_bound(tile, result)}")
    lines.append("")
    lines.append("batch  home        lanes  exit  visits  ranges  stall  inserts per lane   visits per shell")
    for number, walk in enumerate(result.batches):
        home = "({},{},{})".format(*walk.home)
        inserts = " ".join(f"{count:3d}" for count in walk.inserts)
        shells = " ".join(str(count) for count in walk.shell_visits)
        lines.append(f"{number:5d}  {home:<10}  {len(walk.queries):5d}  {walk.exit_shell:4d}  "
                     f"{walk.visits:6d}  {walk.offset_ranges:6d}  {walk.stall:5d}  {inserts:<17}  {shells}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="kNN grid-index engine reference model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--points", type=int)
    parser.add_argument("--queries", type=int)
    parser.add_argument("--k", type=int)
    parser.add_argument("--shift", type=int)
    arguments = parser.parse_args(argv)

    rng = random.Random(arguments.seed)
    tile = random_tile(rng, arguments.points, arguments.queries, arguments.k, arguments.shift)
    result = run_tile(tile)
    print(summary(tile, result))

    matches = result.records == brute_force(tile)
    print("")
    print(f"walk against brute force: {'match' if matches else 'MISMATCH'}")
    return 0 if matches else 1


if __name__ == "__main__":
    sys.exit(main())
