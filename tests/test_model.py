import json
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import omb_model as model  # noqa: E402

REGISTERS = {
    "CUTOFF": model.CUTOFF, "FORMAT": model.FORMAT, "STATUS": model.STATUS, "IDENT": model.IDENT,
    "TRIANGLES": model.TRIANGLES, "MICROTRIANGLES": model.MICROTRIANGLES, "WORDS": model.WORDS,
    "TILES": model.TILES, "CONFLICT_STALLS": model.CONFLICT_STALLS, "FRAME_ERRORS": model.FRAME_ERRORS,
}


def load(name):
    with open(CASES / name) as handle:
        return json.load(handle)


def q88(value):
    scaled = Fraction(str(value)) * 256
    assert scaled.denominator == 1, "vertex %r is not exact in Q8.8" % (value,)
    return int(scaled)


def make_triangle(points, level=0, identifier=0, switch=0):
    triangle = {"level": level, "id": identifier, "switch": switch}
    for position, (x, y) in enumerate(points):
        triangle["u%d" % position] = q88(x)
        triangle["v%d" % position] = q88(y)
    return triangle


def make_tile(spec):
    if "alpha" in spec:
        return model.constant_tile(spec["alpha"])
    x_step, y_step = spec["ramp"]
    return [[min(255, x_step * x + y_step * y) for x in range(64)] for y in range(64)]


def rows_to_texels(rows):
    texels = set()
    for y, (first, last) in rows.items():
        texels.update((x, int(y)) for x in range(first, last + 1))
    return texels


# bird curve

def test_round_trip_against_published_inverse():
    assert model.round_trip_mismatches() == []


def test_round_trip_flags_a_wrong_inverse():
    def swapped(a, b, c, level):
        return model.barycentrics_to_index(b, a, c, level)

    mismatches = model.round_trip_mismatches(swapped, levels=[1, 2])
    assert mismatches
    assert {"level": 1, "index": 2, "abc": (1, 0, 0), "returned": 3} in mismatches


@pytest.mark.parametrize("level", range(7))
def test_bird_curve_tiles_the_parent(level):
    n = 1 << level
    seen = set()
    for index in range(4 ** level):
        a, b, c, upright = model.index_to_barycentrics(index, level)
        assert a + b + c == (n - 1 if upright else n - 2)
        seen.add((a, b, upright))
    assert len(seen) == n * n


def test_index_out_of_range_is_refused():
    with pytest.raises(ValueError):
        model.index_to_barycentrics(16, 2)


# coverage

COVERAGE = load("coverage.json")["cases"]


@pytest.mark.parametrize("case", COVERAGE, ids=[case["name"] for case in COVERAGE])
def test_coverage_case(case):
    triangle = make_triangle(case["vertices"], case["level"])
    if case.get("all_empty"):
        for index in range(4 ** case["level"]):
            assert model.covered_texels(triangle, case["level"], index) == []
        return
    for micro in case["microtriangles"]:
        assert list(model.index_to_barycentrics(micro["index"], case["level"])) == micro["barycentrics"]
        covered = model.covered_texels(triangle, case["level"], micro["index"])
        assert len(covered) == len(set(covered))
        assert set(covered) == rows_to_texels(micro["rows"])


def clip(polygon, inside, cross):
    result = []
    for i, current in enumerate(polygon):
        previous = polygon[i - 1]
        if inside(current):
            if not inside(previous):
                result.append(cross(previous, current))
            result.append(current)
        elif inside(previous):
            result.append(cross(previous, current))
    return result


def square_meets_triangle(corners, x, y):
    polygon = list(corners)
    for axis, bound, keep_above in ((0, x, True), (0, x + 1, False), (1, y, True), (1, y + 1, False)):
        def inside(point, axis=axis, bound=bound, keep_above=keep_above):
            return point[axis] >= bound if keep_above else point[axis] <= bound

        def cross(p, q, axis=axis, bound=bound):
            share = (bound - p[axis]) / (q[axis] - p[axis])
            return (p[0] + share * (q[0] - p[0]), p[1] + share * (q[1] - p[1]))

        polygon = clip(polygon, inside, cross)
        if not polygon:
            return False
    return True


def exact_coverage(points, level, index):
    # Closed triangle against closed squares by rational clipping, independent of the edge-function rule.
    n = 1 << level
    p0, p1, p2 = [(Fraction(x), Fraction(y)) for x, y in points]
    if (p1[0] - p0[0]) * (p2[1] - p0[1]) == (p1[1] - p0[1]) * (p2[0] - p0[0]):
        return set()
    a, b, _, upright = model.index_to_barycentrics(index, level)
    offsets = [(a, b), (a + 1, b), (a, b + 1)] if upright else [(a + 1, b + 1), (a, b + 1), (a + 1, b)]
    corners = []
    for i, j in offsets:
        s, t = Fraction(i, n), Fraction(j, n)
        corners.append((p0[0] + s * (p1[0] - p0[0]) + t * (p2[0] - p0[0]),
                        p0[1] + s * (p1[1] - p0[1]) + t * (p2[1] - p0[1])))
    x_low = max(math.floor(min(c[0] for c in corners)) - 1, 0)
    x_high = min(math.ceil(max(c[0] for c in corners)) + 1, 63)
    y_low = max(math.floor(min(c[1] for c in corners)) - 1, 0)
    y_high = min(math.ceil(max(c[1] for c in corners)) + 1, 63)
    return {(x, y) for y in range(y_low, y_high + 1) for x in range(x_low, x_high + 1)
            if square_meets_triangle(corners, x, y)}


def random_points(rng, grid):
    return [(Fraction(rng.randint(-4 * grid, 68 * grid), grid), Fraction(rng.randint(-4 * grid, 68 * grid), grid))
            for _ in range(3)]


def test_coverage_matches_exact_clipping():
    rng = random.Random(11)
    checked = 0
    for trial in range(36):
        grid = (1, 2, 256)[trial % 3]
        centre_x, centre_y = rng.randint(-2, 66), rng.randint(-2, 66)
        size = rng.choice((1, 2, 5, 9))
        points = [(centre_x + Fraction(rng.randint(-size * grid, size * grid), grid),
                   centre_y + Fraction(rng.randint(-size * grid, size * grid), grid)) for _ in range(3)]
        level = trial % 3
        triangle = make_triangle(points, level)
        for index in range(4 ** level):
            assert set(model.covered_texels(triangle, level, index)) == exact_coverage(points, level, index)
            checked += 1
    assert checked > 100


def test_microtriangles_cover_what_the_parent_covers():
    rng = random.Random(5)
    for level in (1, 2, 3):
        points = random_points(rng, 4)
        triangle = make_triangle(points, level)
        parent = set(model.covered_texels(triangle, 0, 0))
        union = set()
        for index in range(4 ** level):
            union.update(model.covered_texels(triangle, level, index))
        assert union == parent


def test_floating_point_vertex_is_refused():
    triangle = make_triangle([(1, 1), (4, 1), (1, 4)])
    triangle["u1"] = 1024.0
    with pytest.raises(ValueError):
        model.covered_texels(triangle, 0, 0)


def test_vertex_outside_q88_is_refused():
    triangle = make_triangle([(1, 1), (4, 1), (1, 4)])
    triangle["v2"] = 0x8000
    with pytest.raises(ValueError):
        model.covered_texels(triangle, 0, 0)


# classification

CLASSES = load("classification.json")["cases"]


@pytest.mark.parametrize("case", CLASSES, ids=[case["row"] for case in CLASSES])
def test_classification_row(case):
    assert model.classify(case["alphas"], case["cutoff"], model.TWO_STATE) == case["two_state"]
    assert model.classify(case["alphas"], case["cutoff"], model.FOUR_STATE) == case["four_state"]


def test_classification_refuses_unknown_format():
    with pytest.raises(ValueError):
        model.classify([10], 128, 2)


# words and beats

WORDS = load("words.json")


@pytest.mark.parametrize("case", WORDS["beats"], ids=[case["name"] for case in WORDS["beats"]])
def test_word_packing(case):
    if "states" in case:
        states = case["states"]
    else:
        pattern, repeat = case["states_repeat"]
        states = pattern * repeat
    assert len(states) == case["count"]
    word = model.pack_states(states, case["format"])
    assert word == int(case["word"], 16)
    fields = {name: case[name] for name in ("id", "word_index", "last", "format", "level", "count")}
    beat = model.pack_beat(word=word, **fields)
    assert beat == int(case["beat"], 16)
    assert model.unpack_beat(beat) == dict(fields, word=word)


@pytest.mark.parametrize("field, value", [("count", 0), ("count", 65), ("id", 1 << 24), ("word_index", 128),
                                          ("level", 8), ("word", 1 << 64), ("last", 2)])
def test_pack_beat_refuses_out_of_range_fields(field, value):
    fields = {"word": 0, "id": 0, "word_index": 0, "last": 1, "format": 0, "level": 0, "count": 1}
    fields[field] = value
    with pytest.raises(ValueError):
        model.pack_beat(**fields)


@pytest.mark.parametrize("level", range(8))
def test_word_counts(level):
    expected = WORDS["word_counts"]["counts"][str(level)]
    triangle = make_triangle([(70, 70), (80, 70), (70, 80)], level, identifier=3)
    for fmt in (model.TWO_STATE, model.FOUR_STATE):
        words = model.micromap_words(triangle, model.constant_tile(0), 128, fmt)
        assert len(words) == expected[fmt]
        assert [word["word_index"] for word in words] == list(range(expected[fmt]))
        assert [word["last"] for word in words] == [0] * (expected[fmt] - 1) + [1]
        assert sum(word["count"] for word in words) == 4 ** min(level, 6)
        assert all(word["level"] == min(level, 6) for word in words)


@pytest.mark.parametrize("case", WORDS["micromaps"], ids=[case["name"] for case in WORDS["micromaps"]])
def test_micromap(case):
    triangle = make_triangle(case["vertices"], case["level"], identifier=case["id"])
    tile = make_tile(case["tile"])
    for fmt in (model.TWO_STATE, model.FOUR_STATE):
        words = model.micromap_words(triangle, tile, case["cutoff"], fmt)
        assert [word["word"] for word in words] == [int(text, 16) for text in case["words"][str(fmt)]]
        assert all(word["id"] == case["id"] and word["format"] == fmt for word in words)


def test_triangle_beat_round_trip():
    triangle = make_triangle([(-1.5, 0), (127.99609375, 64), (-128, 3.25)], level=7, identifier=0xABCDEF, switch=1)
    beat = model.pack_triangle(triangle)
    assert (beat >> 100) & 0xF == 0
    assert beat & 0xFFFF == 0xFE80
    unpacked = model.unpack_triangle(beat)
    assert unpacked == dict(triangle, level=6)


def test_tile_beat_layout():
    tile = [[(7 * x + 13 * y) & 0xFF for x in range(64)] for y in range(64)]
    beats = model.tile_beats(tile)
    assert len(beats) == 128
    assert [last for _, last in beats] == [0] * 127 + [1]
    data, _ = beats[9]
    assert (data >> (8 * 10)) & 0xFF == tile[5][10]
    assert model.tile_from_beats([data for data, _ in beats]) == tile


# builder

BUFFERS = load("buffers.json")
BUFFER_TRIANGLE = [(1, 1), (4, 1), (1, 4)]


def scenario_events(events, tiles):
    converted = []
    for event in events:
        kind = event[0]
        if kind == "tile":
            converted.append(("tile", make_tile(tiles[event[1]]), event[1]))
        elif kind == "beats":
            count, alpha, last_on_final = event[1:]
            data = int.from_bytes(bytes([alpha]) * 32, "little")
            converted += [("beat", data, int(last_on_final and n == count - 1)) for n in range(count)]
        elif kind == "triangle":
            converted.append(("triangle", make_triangle(BUFFER_TRIANGLE, 0, event[1], event[2])))
        elif kind == "read":
            converted.append(("read", REGISTERS[event[1]]))
        elif kind == "write":
            converted.append(("write", REGISTERS[event[1]], event[2]))
        else:
            converted.append(tuple(event))
    return converted


def expected_log(log):
    return [[entry[0], REGISTERS[entry[1]], entry[2]] if entry[0] in ("read", "write") else entry
            for entry in log]


@pytest.mark.parametrize("scenario", BUFFERS["scenarios"], ids=[s["name"] for s in BUFFERS["scenarios"]])
def test_buffer_scenario(scenario):
    builder = model.Builder()
    leaving = builder.run(scenario_events(scenario["events"], BUFFERS["tiles"]))
    assert builder.log == expected_log(scenario["log"])
    assert [beat["id"] for beat in leaving] == [entry[1] for entry in builder.log if entry[0] == "word"]
    for name, value in scenario["registers"].items():
        assert builder.read(REGISTERS[name]) == value, name


def test_third_tile_is_refused_at_the_port():
    builder = model.Builder()
    builder.run([("tile", model.constant_tile(0)), ("tile", model.constant_tile(0))])
    assert not builder.tex_ready()
    assert builder.tex_beat(0, 0) is False
    assert builder.read(model.TILES) == 2


def test_registers():
    builder = model.Builder()
    assert builder.read(model.IDENT) == 0x4F4D4201
    assert builder.read(model.IDENT | 3) == 0x4F4D4201
    assert builder.read(model.CUTOFF) == 0x80
    assert builder.read(model.STATUS) == 0x20
    assert builder.read(0x28) == 0 and builder.read(0xFC) == 0

    builder.write(0x28, 5)
    builder.write(model.IDENT, 0)
    builder.write(model.STATUS, 0xFF)
    assert builder.read(0x28) == 0
    assert builder.read(model.IDENT) == 0x4F4D4201
    assert builder.read(model.STATUS) == 0x20

    builder.write(model.TRIANGLES | 2, 0xFFFFFFFF)
    builder.write(model.CONFLICT_STALLS, 0x12345678)
    builder.run([("tile", model.constant_tile(200)), ("triangle", make_triangle(BUFFER_TRIANGLE))])
    assert builder.read(model.TRIANGLES) == 0
    assert builder.read(model.CONFLICT_STALLS) == 0x12345678
    assert builder.read(model.TILES) == 1

    builder.run([("reset",)])
    assert builder.read(model.CONFLICT_STALLS) == 0
    assert builder.read(model.CUTOFF) == 0x80


def test_words_leave_in_acceptance_and_index_order():
    builder = model.Builder()
    triangles = [make_triangle([(2, 2), (20, 3), (4, 19)], level, identifier=10 + level) for level in (3, 2, 4)]
    events = [("tile", make_tile({"ramp": [3, 2]})), ("write", model.FORMAT, 1)]
    events += [("triangle", triangle) for triangle in triangles]
    leaving = builder.run(events)
    order = [(beat["id"], beat["word_index"]) for beat in leaving]
    assert order == [(13, 0), (13, 1), (12, 0)] + [(14, i) for i in range(8)]
    assert builder.read(model.WORDS) == 11
    assert builder.read(model.MICROTRIANGLES) == 64 + 16 + 256
    assert all(beat["format"] == 1 for beat in leaving)


# workload

def test_workload_shape():
    load_a = model.workload(1)
    assert load_a == model.workload(1)
    assert load_a["triangles"] != model.workload(2)["triangles"]
    triangles = load_a["triangles"]
    assert len(triangles) == 512 and len(load_a["tiles"]) == 2
    assert [t["id"] for t in triangles if t["switch"]] == [0, 256]
    assert {t["level"] for t in triangles} == {2, 3, 4, 5, 6}
    assert load_a["format_writes"] == [(128, 1), (256, 0), (384, 1)]
    for triangle in triangles:
        coordinates = model.vertices(triangle)
        assert all(0 <= value <= 64 * 256 for value in coordinates)
        points = list(zip(coordinates[0::2], coordinates[1::2]))
        edges = sorted(math.dist(points[i], points[i - 1]) / 256 for i in range(3))
        assert edges[2] <= 60.01
        assert edges[2] >= 4 * 0.99
        assert edges[0] >= 0.5 * edges[2] - 0.01
        assert model.Setup(triangle).d != 0


def test_workload_events_place_format_writes():
    events = model.workload_events(model.workload(3))
    writes = [(position, event) for position, event in enumerate(events) if event[0] == "write"]
    assert writes[0][1] == ("write", model.CUTOFF, 0x80)
    triangle_positions = [position for position, event in enumerate(events) if event[0] == "triangle"]
    for number, value in ((128, 1), (256, 0), (384, 1)):
        assert events[triangle_positions[number] - 1] == ("write", model.FORMAT, value)
