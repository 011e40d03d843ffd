"""Lane throughput on the sustained mixed workload for each window size."""

import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import omb_model as model  # noqa: E402

WINDOWS = {8: (4, 2), 16: (4, 4), 32: (8, 4)}
SLICES = 4
LANES = 2 * SLICES
FILL_AND_DRAIN_CYCLES = 30
SKIP = -1
EMPTY_PROGRAM = (SKIP,)


# bank map

def bank(size, u, v):
    if size == 32:
        return ((u >> 3) & 1 ^ (v >> 2) & 1) << 2 | ((u >> 2) & 1) << 1 | (v >> 1) & 1
    return ((((u >> 2) & 3) + 2 * ((v >> 2) & 1)) % 4) << 1 | (v >> 1) & 1


def row(u, v):
    return ((u >> 4) & 3) << 4 | (v >> 2) & 15


def window_reads(size):
    width, height = WINDOWS[size]
    columns = model.TILE_SIZE // width
    reads = {}
    for wy in range(model.TILE_SIZE // height):
        for wx in range(columns):
            words = set()
            for v in range(wy * height, (wy + 1) * height, 2):
                for u in range(wx * width, (wx + 1) * width, 4):
                    words.add((bank(size, u, v), row(u, v)))
            reads[wy * columns + wx] = words
    return reads


def conflict_table(size):
    reads = window_reads(size)
    count = len(reads)
    table = bytearray(count * count)
    for first, first_words in reads.items():
        first_rows = dict(first_words)
        for second, second_words in reads.items():
            if any(first_rows.get(b, r) != r for b, r in second_words):
                table[first * count + second] = 1
    return table, count


def check_bank_maps():
    for size in WINDOWS:
        words = {(bank(size, u, v), row(u, v)) for v in range(0, 64, 2) for u in range(0, 64, 4)}
        if len(words) != 512:
            raise AssertionError("bank map for %d is not one-to-one" % size)

    reads = window_reads(16)
    for wy in range(15):
        for wx in range(15):
            group = [reads[(wy + j) * 16 + wx + i] for j in (0, 1) for i in (0, 1)]
            if len({b for words in group for b, _ in words}) != 8:
                raise AssertionError("4x4 windows at (%d, %d) share a bank" % (wx, wy))

    reads = window_reads(32)
    for wy in range(16):
        for wx in range(8):
            banks = {b for b, _ in reads[wy * 8 + wx]}
            neighbours = [(wx + 1, wy), (wx, wy + 1)]
            for nx, ny in neighbours:
                if nx < 8 and ny < 16 and banks & {b for b, _ in reads[ny * 8 + nx]}:
                    raise AssertionError("8x4 windows at (%d, %d) and (%d, %d) share a bank" % (wx, wy, nx, ny))


# lane walk

def walk(windows):
    """Cycles of one lane over windows in raster order, as (window or SKIP) per cycle."""
    actions = []
    position = 0
    while position < len(windows):
        window, live = windows[position]
        if live:
            actions.append(window)
            position += 1
            continue
        if position + 1 < len(windows) and windows[position + 1][1]:
            actions.append(windows[position + 1][0])
        else:
            actions.append(SKIP)
        position += 2
    return tuple(actions) if actions else EMPTY_PROGRAM


def edge_planes(triangle, level):
    # Edge functions in texel units, scaled by N, so a window corner test is one multiply-add per axis.
    setup = model.Setup(triangle)
    n = 1 << level
    s = setup.sign
    a1, b1 = 256 * s * setup.e2y, -256 * s * setup.e2x
    c1 = s * (setup.y0 * setup.e2x - setup.x0 * setup.e2y)
    a2, b2 = -256 * s * setup.e1y, 256 * s * setup.e1x
    c2 = s * (setup.x0 * setup.e1y - setup.y0 * setup.e1x)
    planes = ((-a1 - a2, -b1 - b2, setup.area - c1 - c2), (a1, b1, c1), (a2, b2, c2))
    return setup, [(n * a, n * b, n * c) for a, b, c in planes]


def triangle_windows(triangle, tables):
    """Per window size, the programs, windows in the box and live windows of each microtriangle."""
    level = triangle["level"]
    setup, planes = edge_planes(triangle, level)
    count = 4 ** level
    result = {size: ([], [0] * count, [0] * count) for size in WINDOWS}
    if setup.d == 0:
        for size in WINDOWS:
            result[size][0].extend([EMPTY_PROGRAM] * count)
        return result

    # corner reach of each edge over a window, largest and smallest
    reach = {}
    for size, (width, height) in WINDOWS.items():
        high = tuple(max(a * width, 0) + max(b * height, 0) for a, b, _ in planes)
        low = tuple(min(a * width, 0) + min(b * height, 0) for a, b, _ in planes)
        reach[size] = (high, low)

    table = tables[level]
    for index in range(count):
        a, b, c, upright = table[index]
        x_low, x_high, y_low, y_high = model.microtriangle_box(setup, level, a, b, upright)
        x_low, y_low = max(x_low, 0), max(y_low, 0)
        x_high, y_high = min(x_high, 63), min(y_high, 63)
        if x_low > x_high or y_low > y_high:
            for size in WINDOWS:
                result[size][0].append(EMPTY_PROGRAM)
            continue
        limits = model.edge_limits(setup, a, b, c, upright)

        for size, (width, height) in WINDOWS.items():
            high, low = reach[size]
            extent = high if upright else low
            columns = 64 // width
            windows = []
            for wy in range(y_low // height, y_high // height + 1):
                y0 = wy * height
                for wx in range(x_low // width, x_high // width + 1):
                    x0 = wx * width
                    live = True
                    for k in range(3):
                        pa, pb, pc = planes[k]
                        value = pa * x0 + pb * y0 + pc + extent[k]
                        if (value < limits[k]) if upright else (value > limits[k]):
                            live = False
                            break
                    windows.append((wy * columns + wx, live))
            programs, in_box, live_counts = result[size]
            programs.append(walk(windows))
            in_box[index] = len(windows)
            live_counts[index] = sum(live for _, live in windows)
    return result


def direct_live_count(setup, level, index, width, height):
    n = 1 << level
    a, b, c, upright = model.index_to_barycentrics(index, level)
    limits = model.edge_limits(setup, a, b, c, upright)
    x_low, x_high, y_low, y_high = model.microtriangle_box(setup, level, a, b, upright)
    x_low, y_low, x_high, y_high = max(x_low, 0), max(y_low, 0), min(x_high, 63), min(y_high, 63)
    live = 0
    for wy in range(y_low // height, y_high // height + 1):
        for wx in range(x_low // width, x_high // width + 1):
            corners = [setup.weights(256 * (wx * width + dx), 256 * (wy * height + dy))
                       for dx in (0, width) for dy in (0, height)]
            if upright:
                live += all(any(n * g[k] >= limits[k] for g in corners) for k in range(3))
            else:
                live += all(any(n * g[k] <= limits[k] for g in corners) for k in range(3))
    return live


def check_live_windows(load, tables, triangles=6):
    # Every covered texel must fall in a live window, or the walk would lose coverage.
    for triangle in load["triangles"][:triangles]:
        level = min(triangle["level"], 3)
        triangle = dict(triangle, level=level)
        setup = model.Setup(triangle)
        per_size = triangle_windows(triangle, tables)
        for index in range(4 ** level):
            covered = model.covered_texels(triangle, level, index)
            for size, (width, height) in WINDOWS.items():
                issued = set(per_size[size][0][index]) - {SKIP}
                for x, y in covered:
                    if (y // height) * (64 // width) + x // width not in issued:
                        raise AssertionError("texel (%d, %d) of index %d misses the walk for %d" % (x, y, index, size))
                if per_size[size][2][index] != direct_live_count(setup, level, index, width, height):
                    raise AssertionError("live windows of index %d disagree for %d" % (index, size))


# slice and arbiter

def run_slice(programs, conflicts, count):
    stream = iter(programs)
    lane_program = [next(stream, None), next(stream, None)]
    position = [0, 0]
    cycles = stalls = 0
    priority = 0
    while lane_program[0] is not None and lane_program[1] is not None:
        first = lane_program[0][position[0]]
        second = lane_program[1][position[1]]
        granted = [True, True]
        if first >= 0 and second >= 0 and first != second and conflicts[first * count + second]:
            granted[1 - priority] = False
            priority ^= 1
            stalls += 1
        for lane in (0, 1):
            if granted[lane]:
                position[lane] += 1
                if position[lane] == len(lane_program[lane]):
                    lane_program[lane] = next(stream, None)
                    position[lane] = 0
        cycles += 1

    # one lane left for the tail
    for lane in (0, 1):
        if lane_program[lane] is not None:
            cycles += len(lane_program[lane]) - position[lane]
    return cycles, stalls


def jobs_of(load):
    writes = dict(load["format_writes"])
    fmt = model.TWO_STATE
    jobs = []
    for position, triangle in enumerate(load["triangles"]):
        fmt = writes.get(position, fmt)
        per_word = model.STATES_PER_WORD[fmt]
        total = 4 ** triangle["level"]
        for first in range(0, total, per_word):
            jobs.append((position, first, min(per_word, total - first)))
    return jobs


def study_seed(seed):
    load = model.workload(seed)
    tables = {level: [model.index_to_barycentrics(k, level) for k in range(4 ** level)]
              for level in range(model.MAX_LEVEL + 1)}
    check_live_windows(load, tables)
    per_triangle = [triangle_windows(triangle, tables) for triangle in load["triangles"]]
    jobs = jobs_of(load)
    microtriangles = sum(4 ** triangle["level"] for triangle in load["triangles"])

    figures = {}
    for size in WINDOWS:
        conflicts, count = conflict_table(size)
        in_box = sum(sum(entry[size][1]) for entry in per_triangle)
        live = sum(sum(entry[size][2]) for entry in per_triangle)
        lane_cycles = sum(len(program) for entry in per_triangle for program in entry[size][0])

        # dealer: each job to the slice with the least work so far, lowest index on a tie
        loads = [0] * SLICES
        streams = [[] for _ in range(SLICES)]
        for position, first, length in jobs:
            programs = per_triangle[position][size][0][first:first + length]
            target = loads.index(min(loads))
            loads[target] += sum(len(program) for program in programs)
            streams[target].extend(programs)

        slice_cycles = []
        stalls = 0
        for stream in streams:
            cycles, lost = run_slice(stream, conflicts, count)
            slice_cycles.append(cycles)
            stalls += lost
        by_level = {}
        for triangle, entry in zip(load["triangles"], per_triangle):
            done, cycles = by_level.get(triangle["level"], (0, 0))
            by_level[triangle["level"]] = (done + 4 ** triangle["level"],
                                           cycles + sum(len(program) for program in entry[size][0]))
        figures[size] = {
            "by_level": by_level,
            "microtriangles": microtriangles,
            "in_box": in_box,
            "live": live,
            "lane_cycles": lane_cycles,
            "stalls": stalls,
            "makespan": max(slice_cycles) + FILL_AND_DRAIN_CYCLES,
        }
    return seed, figures


def summarize(results):
    rows = []
    for size in WINDOWS:
        per_seed = [figures[size] for _, figures in results]
        total = sum(f["microtriangles"] for f in per_seed)
        rates = [f["microtriangles"] / f["makespan"] for f in per_seed]
        rows.append({
            "size": size,
            "window": "%dx%d" % WINDOWS[size],
            "in_box": sum(f["in_box"] for f in per_seed) / total,
            "live": sum(f["live"] for f in per_seed) / total,
            "lane_cycles": sum(f["lane_cycles"] for f in per_seed) / total,
            "stalls": 1000 * sum(f["stalls"] for f in per_seed) / total,
            "bound": LANES * total / sum(f["lane_cycles"] for f in per_seed),
            "rate": sum(rates) / len(rates),
            "worst": min(rates),
        })
    return rows


def level_rows(results):
    rows = []
    for level in range(2, model.MAX_LEVEL + 1):
        cells = []
        for size in WINDOWS:
            done = sum(figures[size]["by_level"].get(level, (0, 0))[0] for _, figures in results)
            cycles = sum(figures[size]["by_level"].get(level, (0, 0))[1] for _, figures in results)
            cells.append(cycles / done if done else 0.0)
        share = sum(figures[16]["by_level"].get(level, (0, 0))[0] for _, figures in results)
        share /= sum(figures[16]["microtriangles"] for _, figures in results)
        rows.append((level, share, cells))
    return rows


def print_table(rows, seeds):
    print("seeds: %s" % ", ".join(str(seed) for seed in seeds))
    header = ("WINDOW_TEXELS", "window", "windows/mt", "live/mt", "cycles/mt", "stalls/1000 mt",
              "no-conflict rate", "rate", "worst seed")
    print("  ".join("%16s" % name for name in header))
    for row in rows:
        print("  ".join("%16s" % text for text in (
            row["size"], row["window"], "%.2f" % row["in_box"], "%.2f" % row["live"],
            "%.2f" % row["lane_cycles"], "%.1f" % row["stalls"], "%.2f" % row["bound"],
            "%.2f" % row["rate"], "%.2f" % row["worst"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    check_bank_maps()
    start = time.time()
    if arguments.jobs > 1:
        with ProcessPoolExecutor(max_workers=min(arguments.jobs, 2)) as pool:
            results = list(pool.map(study_seed, arguments.seeds))
    else:
        results = [study_seed(seed) for seed in arguments.seeds]
    print_table(summarize(results), arguments.seeds)
    print()
    print("lane cycles per microtriangle by level")
    print("%8s  %10s" % ("level", "share") + "".join("%10s" % ("%d" % size) for size in WINDOWS))
    for level, share, cells in level_rows(results):
        print("%8d  %10.3f" % (level, share) + "".join("%10.2f" % cell for cell in cells))
    print("model time %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
