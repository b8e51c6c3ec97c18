#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

GRID = 64
LAYERS = 8
SEGMENTS = 8
CANDIDATES = 64
BANKS = 16
COST_SATURATED = 0xFFFFFFFF
WORKLOAD_CELLS = 4096

# batch timing
LATENCY = 11
CFG_WORDS = 8
CFG_SETTLE = 2
FETCH_LATENCY = 3
RESULT_DELAY = 2
RESULT_SLOTS = 2


# bank hashes, each the value XORed into {py[1:0], px[1:0]}
def hash_pair(layer, patch_row, patch_col):
    return layer << 1


def hash_low(layer, patch_row, patch_col):
    return layer


def hash_odd(layer, patch_row, patch_col):
    return (5 * layer) & 15


def hash_cross(layer, patch_row, patch_col):
    return (layer << 1) ^ (((patch_col >> 2) & 3) << 2) ^ ((patch_row >> 2) & 3)


def hash_direct(layer, patch_row, patch_col):
    return (layer << 1) ^ (((patch_row >> 2) & 3) << 2) ^ ((patch_col >> 2) & 3)


def hash_none(layer, patch_row, patch_col):
    return 0


HASHES = {
    "pair": ("{l[2:0], 1'b0}", hash_pair),
    "low": ("{1'b0, l[2:0]}", hash_low),
    "odd": ("(5 l) mod 16", hash_odd),
    "cross": ("{l[2:0], 1'b0} ^ {px[3:2], py[3:2]}", hash_cross),
    "direct": ("{l[2:0], 1'b0} ^ {py[3:2], px[3:2]}", hash_direct),
    "none": ("4'b0", hash_none),
}


def cell_address(layer, y, x, bank_hash=hash_low):
    patch_row = y >> 1
    patch_col = x >> 2
    cell = ((y & 1) << 2) | (x & 3)
    word = (layer << 5) | ((patch_row >> 2) << 2) | (patch_col >> 2)
    bank = (((patch_row & 3) << 2) | (patch_col & 3)) ^ bank_hash(layer, patch_row, patch_col)
    return bank, word, cell


def walk_segment(x0, y0, x1, y1):
    dx = x1 - x0
    dy = y1 - y0
    n = max(abs(dx), abs(dy))
    step_x = (dx > 0) - (dx < 0)
    step_y = (dy > 0) - (dy < 0)
    cells = []
    if abs(dx) >= abs(dy):
        m = abs(dy)
        for i in range(1, n + 1):
            minor = (2 * i * m + n) // (2 * n)
            cells.append((x0 + step_x * i, y0 + step_y * minor))
    else:
        m = abs(dx)
        for i in range(1, n + 1):
            minor = (2 * i * m + n) // (2 * n)
            cells.append((x0 + step_x * minor, y0 + step_y * i))
    return cells


# candidates and weights
def unpack_candidate(value):
    waypoints = []
    for k in range(SEGMENTS):
        word = (value >> (32 * k)) & 0xFFFFFFFF
        waypoints.append((word & 0xFFFF, word >> 16))
    return waypoints


def pack_candidate(waypoints):
    value = 0
    for k, (x, y) in enumerate(waypoints):
        value |= (((y & 0xFFFF) << 16) | (x & 0xFFFF)) << (32 * k)
    return value


def off_grid(waypoints):
    return any(x >= GRID or y >= GRID for x, y in waypoints)


def segment_cells(waypoints, ego):
    segments = []
    previous = ego
    for point in waypoints:
        segments.append(walk_segment(previous[0], previous[1], point[0], point[1]))
        previous = point
    return segments


def walk_order(waypoints, ego, first_segment=0):
    segments = segment_cells(waypoints, ego)
    cells = []
    for k in range(SEGMENTS):
        layer = (first_segment + k) % SEGMENTS
        cells.extend((layer, y, x) for x, y in segments[layer])
    return cells


@dataclass
class Weights:
    occ: list = field(default_factory=lambda: [1] * LAYERS)
    clr: list = field(default_factory=lambda: [1] * LAYERS)
    safe: list = field(default_factory=lambda: [0] * LAYERS)
    occ_max: list = field(default_factory=lambda: [255] * LAYERS)

    @classmethod
    def from_words(cls, words):
        weights = cls()
        for layer, word in enumerate(words):
            weights.occ[layer] = word & 0xFF
            weights.clr[layer] = (word >> 8) & 0xFF
            weights.safe[layer] = (word >> 16) & 0xFF
            weights.occ_max[layer] = (word >> 24) & 0xFF
        return weights


def cell_cost(weights, layer, value):
    occ = (value >> 8) & 0xFF
    clr = value & 0xFF
    shortfall = max(0, weights.safe[layer] - clr)
    cost = weights.occ[layer] * occ + weights.clr[layer] * shortfall * shortfall
    return cost, occ > weights.occ_max[layer]


@dataclass
class Result:
    index: int
    cost: int
    feasible: bool
    blocked: bool
    off_grid: bool
    cells: int

    def beat(self, grid_seq=0, weight_seq=0, batch=0, best=False):
        return (self.cost
                | self.index << 32
                | int(self.feasible) << 38
                | int(self.blocked) << 39
                | int(self.off_grid) << 40
                | int(best) << 41
                | grid_seq << 42
                | weight_seq << 43
                | self.cells << 44
                | (batch & 0x7FF) << 53)


def evaluate(index, waypoints, ego, grid, weights):
    if off_grid(waypoints):
        return Result(index, COST_SATURATED, False, False, True, 0)
    total = 0
    blocked = False
    cells = walk_order(waypoints, ego)
    for layer, y, x in cells:
        cost, blocking = cell_cost(weights, layer, grid(layer, y, x))
        total = min(total + cost, COST_SATURATED)
        blocked = blocked or blocking
    return Result(index, total, not blocked, blocked, False, len(cells))


def best_result(results):
    best = None
    for result in results:
        if result.feasible and (best is None or result.cost < best.cost):
            best = result
    if best is None:
        return Result(0, COST_SATURATED, False, False, False, 0)
    return best


def batch_results(candidates, ego, grid, weights):
    results = [evaluate(index, waypoints, ego, grid, weights) for index, waypoints in enumerate(candidates)]
    return results, best_result(results)


def grid_beats(grid):
    beats = []
    for n in range(LAYERS * 512):
        layer = n >> 9
        patch_row = (n >> 4) & 31
        patch_col = n & 15
        data = 0
        for c in range(8):
            y = 2 * patch_row + (c >> 2)
            x = 4 * patch_col + (c & 3)
            data |= grid(layer, y, x) << (16 * c)
        beats.append(data)
    return beats


# batch timing
@dataclass
class Lane:
    requests: deque = field(default_factory=deque)
    queued: int = 0
    slots: int = 0
    free_from: int = 0


@dataclass
class BatchTiming:
    cycles: int
    grants: int
    retries: int
    bank_grants: list
    first_grant: int
    last_grant: int


def schedule(heads, pointers, lanes):
    winners = {}
    for bank, requesters in heads.items():
        winner = min(requesters, key=lambda number: (number - pointers[bank]) % lanes)
        pointers[bank] = (winner + 1) % lanes
        winners[bank] = winner
    return winners


def run_batch(candidates, ego, lanes=8, bank_hash=hash_low, latency=LATENCY, fetch_latency=FETCH_LATENCY,
              prefetch=False, res_ready=lambda cycle: True, limit=100000):
    run_start = 1 + CFG_WORDS + CFG_SETTLE
    lane_state = [Lane() for _ in range(lanes)]
    pointers = [0] * BANKS
    pending_beats = []
    next_candidate = 0
    accepted = 0
    best_cycle = None
    grants = 0
    retries = 0
    bank_grants = [0] * BANKS
    first_grant = None
    last_grant = None

    for cycle in range(limit):
        freed = []

        # result port
        ready = [entry for entry in pending_beats if entry[0] <= cycle]
        if accepted == CANDIDATES:
            if cycle >= best_cycle and res_ready(cycle):
                return BatchTiming(cycle + 1, grants, retries, bank_grants, first_grant, last_grant)
        elif ready and res_ready(cycle):
            entry = min(ready)
            pending_beats.remove(entry)
            freed.append(entry[1])
            accepted += 1
            if accepted == CANDIDATES:
                best_cycle = cycle + 1

        # scheduler
        heads = {}
        for number, lane in enumerate(lane_state):
            if lane.requests and lane.requests[0][2] <= cycle:
                heads.setdefault(lane.requests[0][0], []).append(number)
        for bank, winner in schedule(heads, pointers, lanes).items():
            retries += len(heads[bank]) - 1
            grants += 1
            bank_grants[bank] += 1
            first_grant = cycle if first_grant is None else first_grant
            last_grant = cycle
            lane = lane_state[winner]
            _, last, _ = lane.requests.popleft()
            if last:
                pending_beats.append((cycle + latency + RESULT_DELAY, winner))
                lane.queued -= 1
                lane.free_from = cycle + 1

        # candidate fetch
        if cycle >= run_start and next_candidate < len(candidates):
            for number, lane in enumerate(lane_state):
                idle = not lane.requests and lane.free_from <= cycle
                started = lane.queued == 1 and lane.requests[0][2] <= cycle
                if lane.slots < RESULT_SLOTS and (idle or (prefetch and started)):
                    waypoints = candidates[next_candidate]
                    lane.slots += 1
                    if off_grid(waypoints):
                        cells = []
                    else:
                        cells = walk_order(waypoints, ego, number % SEGMENTS)
                    if cells:
                        start = cycle + fetch_latency
                        banks = [cell_address(*cell, bank_hash)[0] for cell in cells]
                        lane.requests.extend((bank, False, start) for bank in banks[:-1])
                        lane.requests.append((banks[-1], True, start))
                        lane.queued += 1
                    else:
                        pending_beats.append((cycle + fetch_latency + 1, number))
                        lane.free_from = cycle + fetch_latency
                    next_candidate += 1
                    break

        for number in freed:
            lane_state[number].slots -= 1

    raise RuntimeError("batch did not finish")


def check_hash(bank_hash):
    adjacent = True
    layers_distinct = True
    neighbour_layers_distinct = True
    seen = set()
    for layer in range(LAYERS):
        for patch_row in range(32):
            for patch_col in range(16):
                bank, word, _ = cell_address(layer, 2 * patch_row, 4 * patch_col, bank_hash)
                seen.add((bank, word))
                for step_row in (-1, 0, 1):
                    for step_col in (-1, 0, 1):
                        row = patch_row + step_row
                        col = patch_col + step_col
                        if (step_row or step_col) and 0 <= row < 32 and 0 <= col < 16:
                            if cell_address(layer, 2 * row, 4 * col, bank_hash)[0] == bank:
                                adjacent = False
                for other in range(LAYERS):
                    if other != layer:
                        if cell_address(other, 2 * patch_row, 4 * patch_col, bank_hash)[0] == bank:
                            layers_distinct = False
                            if abs(other - layer) == 1:
                                neighbour_layers_distinct = False
    bijective = len(seen) == BANKS * 256
    return adjacent, neighbour_layers_distinct, layers_distinct, bijective


# register map
OKAY = 0
SLVERR = 2
WRITABLE = "writable"
READ_ONLY = "read-only"
UNDEFINED = "undefined"

REGISTER_WORDS = {
    0x000: ("ID", READ_ONLY),
    0x004: ("STATUS", READ_ONLY),
    0x008: ("ERROR", WRITABLE),
    0x00C: ("COMMIT", WRITABLE),
    0x010: ("EGO", WRITABLE),
    0x040: ("BATCH_COUNT", READ_ONLY),
    0x044: ("BATCH_CYCLES", READ_ONLY),
    0x048: ("BATCH_GRANTS", READ_ONLY),
}
REGISTER_WORDS.update({0x020 + 4 * layer: (f"LAYER[{layer}]", WRITABLE) for layer in range(LAYERS)})
REGISTER_WORDS.update({0x080 + 4 * bank: (f"LATENCY[{bank}]", READ_ONLY) for bank in range(BANKS)})


def register_word(address):
    if not 0 <= address <= 0xFFF:
        raise ValueError(f"address 0x{address:x} is wider than 12 bits")
    return REGISTER_WORDS.get(address & 0xFFC, (None, UNDEFINED))


def register_response(address, write):
    kind = register_word(address)[1]
    if write:
        return OKAY if kind == WRITABLE else SLVERR
    return SLVERR if kind == UNDEFINED else OKAY


# files
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_workload(path):
    return [unpack_candidate(value) for value in read_hex(path)]


def read_ego(path):
    value = read_hex(path)[0]
    return value & 0xFF, value >> 8


def workload_errors(candidates, ego):
    errors = []
    if len(candidates) != CANDIDATES:
        errors.append(f"{len(candidates)} candidates, expected {CANDIDATES}")
    total = 0
    for index, waypoints in enumerate(candidates):
        if off_grid(waypoints):
            errors.append(f"candidate {index} is off the grid")
        else:
            total += len(walk_order(waypoints, ego))
    if total != WORKLOAD_CELLS:
        errors.append(f"{total} cells, expected {WORKLOAD_CELLS}")
    return errors


def self_test():
    assert walk_segment(0, 0, 3, 1) == [(1, 0), (2, 1), (3, 1)]
    assert walk_segment(2, 0, 0, 5) == [(2, 1), (1, 2), (1, 3), (0, 4), (0, 5)]
    assert walk_segment(5, 5, 2, 2) == [(4, 4), (3, 3), (2, 2)]
    assert walk_segment(7, 7, 7, 7) == []
    assert walk_segment(0, 0, 4, 2) == [(1, 1), (2, 1), (3, 2), (4, 2)]

    assert cell_address(3, 13, 22) == (0b1001 ^ 0b0011, 101, 6)
    assert cell_address(0, 0, 0) == (0, 0, 0)
    assert cell_address(7, 63, 63) == (0b1111 ^ 0b0111, 255, 7)

    weights = Weights.from_words([0x20140302] * LAYERS)
    assert cell_cost(weights, 0, (10 << 8) | 5) == (20 + 3 * 15 * 15, False)
    assert cell_cost(weights, 0, (33 << 8) | 30) == (66, True)
    heaviest = Weights.from_words([0x00FFFFFF] * LAYERS)
    assert cell_cost(heaviest, 5, 0xFF00) == (16646400, True)

    ego = (0, 0)
    sweep = [(63, 0), (0, 0)] * 4
    assert len(walk_order(sweep, ego)) == 504
    result = evaluate(0, sweep, ego, lambda layer, y, x: 0xFF00, Weights.from_words([0xFFFFFFFF] * LAYERS))
    assert (result.cost, result.feasible, result.cells) == (COST_SATURATED, True, 504)

    result = evaluate(1, [(0, 0)] * 8, ego, lambda layer, y, x: 0xFF00, Weights())
    assert (result.cost, result.feasible, result.cells) == (0, True, 0)
    result = evaluate(2, [(1, 1)] * 7 + [(64, 1)], ego, lambda layer, y, x: 0, Weights())
    assert (result.cost, result.feasible, result.off_grid, result.cells) == (COST_SATURATED, False, True, 0)
    assert result.beat() == COST_SATURATED | 2 << 32 | 1 << 40

    path = [(2, 1), (2, 1), (4, 1), (4, 3), (4, 3), (4, 3), (4, 3), (4, 2)]
    grid = lambda layer, y, x: (layer + 1) << 8
    result = evaluate(3, path, (1, 1), grid, Weights())
    assert result.cells == 6 and result.cost == 1 + 3 * 2 + 4 * 2 + 8 * 1
    rotated = walk_order(path, (1, 1), 5)
    assert rotated[0] == (7, 2, 4) and rotated[-1] == (3, 3, 4)

    results = [Result(0, 9, False, True, False, 4), Result(1, 7, True, False, False, 4),
               Result(2, 7, True, False, False, 4), Result(3, 8, True, False, False, 4)]
    assert best_result(results).index == 1
    assert best_result(results[:1]) == Result(0, COST_SATURATED, False, False, False, 0)
    assert best_result(results).beat(best=True) >> 41 & 1 == 1

    assert all(check_hash(hash_low))
    assert not check_hash(hash_none)[1]

    beats = grid_beats(lambda layer, y, x: layer << 12 | y << 6 | x)
    assert beats[(3 << 9) | (6 << 4) | 5] >> (16 * 6) & 0xFFFF == 3 << 12 | 13 << 6 | 22

    # one lane alone, one cell per candidate
    single = [[(1, 0)] + [(1, 0)] * 7 for _ in range(CANDIDATES)]
    timing = run_batch(single, (0, 0), lanes=1)
    assert timing.grants == CANDIDATES and timing.retries == 0
    assert timing.first_grant == 1 + CFG_WORDS + CFG_SETTLE + FETCH_LATENCY
    assert timing.last_grant == 545
    assert timing.cycles == 560

    pointers = [0] * BANKS
    assert schedule({3: [2, 0, 1], 5: [4]}, pointers, 8) == {3: 0, 5: 4}
    assert schedule({3: [0, 2]}, pointers, 8) == {3: 2}
    assert schedule({3: [0, 2], 5: [4, 5]}, pointers, 8) == {3: 0, 5: 5}
    assert pointers[3] == 1 and pointers[5] == 6

    # register map
    assert register_word(0x000) == ("ID", READ_ONLY)
    assert register_word(0x008) == ("ERROR", WRITABLE)
    assert register_word(0x00C) == ("COMMIT", WRITABLE)
    assert register_word(0x03C) == ("LAYER[7]", WRITABLE)
    assert register_word(0x048) == ("BATCH_GRANTS", READ_ONLY)
    assert register_word(0x0BC) == ("LATENCY[15]", READ_ONLY)
    assert register_word(0x0C0) == (None, UNDEFINED)
    for address, write, response in [(0x004, False, OKAY), (0x004, True, SLVERR), (0x010, False, OKAY),
                                     (0x010, True, OKAY), (0x014, False, SLVERR), (0x014, True, SLVERR),
                                     (0x00C, False, OKAY), (0x080, True, SLVERR), (0xFFC, True, SLVERR)]:
        assert register_response(address, write) == response
    for address in range(0x1000):
        for write in (False, True):
            assert register_response(address, write) == register_response(address & 0xFFC, write)
    gaps = set(range(0x014, 0x020, 4)) | set(range(0x04C, 0x080, 4)) | set(range(0x0C0, 0x1000, 4))
    kinds = {word: register_word(word)[1] for word in range(0, 0x1000, 4)}
    assert {word for word, kind in kinds.items() if kind == UNDEFINED} == gaps
    assert list(kinds.values()).count(WRITABLE) == 11 and list(kinds.values()).count(READ_ONLY) == 21
    for word in gaps:
        assert register_response(word, False) == SLVERR and register_response(word, True) == SLVERR
    try:
        register_word(0x1000)
    except ValueError:
        pass
    else:
        raise AssertionError("a 13-bit address was taken")

    print("self-test passed")


def print_timing(path, name, lanes, timing):
    print(f"{path:<32} {name:<7} {lanes:>5} {timing.cycles:>7} {timing.grants:>7} {timing.retries:>8}")


def main():
    parser = argparse.ArgumentParser(description="Reference model of the trajectory cost integrator")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--workload", action="append", default=[], help="candidate file, 64 lines")
    parser.add_argument("--ego", default="tests/cases/workload_ego.hex")
    parser.add_argument("--lanes", type=int, nargs="+", default=[8])
    parser.add_argument("--hash", choices=sorted(HASHES), default="low")
    parser.add_argument("--compare-hashes", action="store_true")
    parser.add_argument("--all-identical", action="store_true",
                        help="also run 64 copies of each candidate of the first workload")
    parser.add_argument("--fetch-latency", type=int, default=FETCH_LATENCY)
    parser.add_argument("--prefetch", action="store_true", help="a walking lane may take its next candidate")
    arguments = parser.parse_args()

    if arguments.self_test:
        self_test()
    if not arguments.workload:
        return 0

    ego = read_ego(arguments.ego)
    workloads = []
    failed = False
    for path in arguments.workload:
        candidates = read_workload(path)
        for error in workload_errors(candidates, ego):
            print(f"error: {path}: {error}")
            failed = True
        workloads.append((path, candidates))
    if failed:
        return 1

    names = sorted(HASHES) if arguments.compare_hashes else [arguments.hash]
    if arguments.compare_hashes:
        print(f"{'hash':<7} {'g':<38} adjacent  layers+-1  all layers  one grid")
        for name in names:
            formula, function = HASHES[name]
            flags = ["yes" if flag else "no" for flag in check_hash(function)]
            print(f"{name:<7} {formula:<38} {flags[0]:<9} {flags[1]:<10} {flags[2]:<11} {flags[3]}")
        print()

    fetch = "with prefetch" if arguments.prefetch else "without prefetch"
    print(f"ego ({ego[0]}, {ego[1]}), L = {LATENCY}, fetch latency {arguments.fetch_latency} {fetch}")
    print(f"{'workload':<32} {'hash':<7} {'lanes':>5} {'cycles':>7} {'grants':>7} {'retries':>8}")
    utilisation = None
    for path, candidates in workloads:
        for name in names:
            for lanes in arguments.lanes:
                timing = run_batch(candidates, ego, lanes, HASHES[name][1], fetch_latency=arguments.fetch_latency,
                                   prefetch=arguments.prefetch)
                print_timing(path, name, lanes, timing)
                if name == arguments.hash and path == workloads[0][0]:
                    if utilisation is None or lanes == 8:
                        utilisation = (lanes, timing)

    if arguments.all_identical:
        path, candidates = workloads[0]
        print()
        print(f"64 copies of each candidate of {path}")
        print(f"{'hash':<7} {'lanes':>5} {'min':>7} {'mean':>7} {'max':>7} {'worst':>6}")
        for name in names:
            for lanes in arguments.lanes:
                cycles = [run_batch([waypoints] * CANDIDATES, ego, lanes, HASHES[name][1],
                                    fetch_latency=arguments.fetch_latency,
                                   prefetch=arguments.prefetch).cycles for waypoints in candidates]
                worst = cycles.index(max(cycles))
                print(f"{name:<7} {lanes:>5} {min(cycles):>7} {sum(cycles) / len(cycles):>7.0f} {max(cycles):>7} "
                      f"{worst:>6}")

    lanes, timing = utilisation
    window = timing.last_grant - timing.first_grant + 1
    print()
    print(f"bank grants, {workloads[0][0]}, {lanes} lanes, hash {arguments.hash}, "
          f"{window} cycles from first to last grant")
    print(f"{'bank':>4} {'grants':>7} {'busy':>6}")
    for bank, count in enumerate(timing.bank_grants):
        print(f"{bank:>4} {count:>7} {100 * count / window:>5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
