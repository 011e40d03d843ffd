"""Reference model of the opacity micromap builder."""

import math
import random
from collections import deque

TILE_SIZE = 64
MAX_LEVEL = 6
MASK32 = 0xFFFFFFFF
TILE_BEATS = 128

TWO_STATE = 0
FOUR_STATE = 1
STATES_PER_WORD = {TWO_STATE: 64, FOUR_STATE: 32}

EMPTY, LOADED, CURRENT, DRAINING = 0, 1, 2, 3

CUTOFF = 0x00
FORMAT = 0x04
STATUS = 0x08
IDENT = 0x0C
TRIANGLES = 0x10
MICROTRIANGLES = 0x14
WORDS = 0x18
TILES = 0x1C
CONFLICT_STALLS = 0x20
FRAME_ERRORS = 0x24

IDENT_VALUE = 0x4F4D4201
COUNTERS = (TRIANGLES, MICROTRIANGLES, WORDS, TILES, CONFLICT_STALLS, FRAME_ERRORS)
REGISTER_RESET = {CUTOFF: 0x80, FORMAT: 0, **{address: 0 for address in COUNTERS}}

VERTEX_FIELDS = ("u0", "v0", "u1", "v1", "u2", "v2")


# bird curve

def even_bits(x):
    result = 0
    for i in range(16):
        result |= ((x >> (2 * i)) & 1) << i
    return result


def prefix_xor(x):
    result = 0
    for shift in range(32):
        result ^= x >> shift
    return result & MASK32


def index_to_barycentrics(index, level):
    if not 0 <= level <= MAX_LEVEL:
        raise ValueError("level %r out of range" % (level,))
    if not 0 <= index < 4 ** level:
        raise ValueError("index %r out of range for level %d" % (index, level))
    b0 = even_bits(index)
    b1 = even_bits(index >> 1)
    fx = prefix_xor(b0)
    fy = prefix_xor(b0 & ~b1 & MASK32)
    t = fy ^ b1
    a = (fx & ~t) | (b0 & ~t) | (~b0 & ~fx & t)
    b = fy ^ b0
    c = (~fx & ~t) | (b0 & ~t) | (~b0 & fx & t)
    mask = (1 << level) - 1
    a, b, c = a & mask, b & mask, c & mask
    upright = 1 if level == 0 else (a ^ b ^ c) & 1
    return a, b, c, upright


def _prefix_xor_halves(x):
    x ^= (x >> 1) & 0x7FFF7FFF
    x ^= (x >> 2) & 0x3FFF3FFF
    x ^= (x >> 4) & 0x0FFF0FFF
    x ^= (x >> 8) & 0x00FF00FF
    return x


def _interleave(even, odd):
    result = 0
    for i in range(16):
        result |= ((even >> i) & 1) << (2 * i)
        result |= ((odd >> i) & 1) << (2 * i + 1)
    return result


def barycentrics_to_index(a, b, c, level):
    coord_mask = (1 << level) - 1
    b0 = ~(a ^ c) & coord_mask
    t = (a ^ b) & b0
    corner = (((a & b & c) | (~a & ~b & ~c)) & coord_mask) << 16
    f = (_prefix_xor_halves(t | corner) ^ a) & MASK32
    b1 = ((f & ~b0) | t) & MASK32
    return _interleave(b0 & 0xFFFF, b1 & 0xFFFF)


def round_trip_mismatches(inverse=barycentrics_to_index, levels=range(MAX_LEVEL + 1)):
    mismatches = []
    for level in levels:
        for index in range(4 ** level):
            a, b, c, _ = index_to_barycentrics(index, level)
            back = inverse(a, b, c, level)
            if back != index:
                mismatches.append({"level": level, "index": index, "abc": (a, b, c), "returned": back})
    return mismatches


# triangle setup

def effective_level(level):
    if not 0 <= level <= 7:
        raise ValueError("level field %r out of range" % (level,))
    return min(level, MAX_LEVEL)


def vertices(triangle):
    values = tuple(triangle[name] for name in VERTEX_FIELDS)
    for value in values:
        if not isinstance(value, int) or not -0x8000 <= value <= 0x7FFF:
            raise ValueError("vertex coordinate %r is not a signed Q8.8 integer" % (value,))
    return values


class Setup:
    """Edge vectors and edge functions of one parent triangle."""

    def __init__(self, triangle):
        x0, y0, x1, y1, x2, y2 = vertices(triangle)
        self.x0, self.y0 = x0, y0
        self.e1x, self.e1y = x1 - x0, y1 - y0
        self.e2x, self.e2y = x2 - x0, y2 - y0
        self.d = self.e1x * self.e2y - self.e1y * self.e2x
        self.sign = 1 if self.d > 0 else -1
        self.area = abs(self.d)

    def weights(self, px, py):
        g1 = self.sign * ((px - self.x0) * self.e2y - (py - self.y0) * self.e2x)
        g2 = self.sign * (self.e1x * (py - self.y0) - self.e1y * (px - self.x0))
        return self.area - g1 - g2, g1, g2


def corner_offsets(a, b, upright):
    if upright:
        return ((a, b), (a + 1, b), (a, b + 1))
    return ((a + 1, b + 1), (a, b + 1), (a + 1, b))


def microtriangle_box(setup, level, a, b, upright):
    """Texel range (x_low, x_high, y_low, y_high) of the unclamped bounding box."""
    n = 1 << level
    denominator = 256 * n
    xs = [n * setup.x0 + i * setup.e1x + j * setup.e2x for i, j in corner_offsets(a, b, upright)]
    ys = [n * setup.y0 + i * setup.e1y + j * setup.e2y for i, j in corner_offsets(a, b, upright)]
    x_low = -((-min(xs)) // denominator) - 1
    y_low = -((-min(ys)) // denominator) - 1
    return x_low, max(xs) // denominator, y_low, max(ys) // denominator


def edge_limits(setup, a, b, c, upright):
    offsets = (c, a, b)
    if upright:
        return tuple(ck * setup.area for ck in offsets)
    return tuple((ck + 1) * setup.area for ck in offsets)


def _covered(setup, level, index):
    if setup.d == 0:
        return []
    n = 1 << level
    a, b, c, upright = index_to_barycentrics(index, level)
    limits = edge_limits(setup, a, b, c, upright)
    x_low, x_high, y_low, y_high = microtriangle_box(setup, level, a, b, upright)
    x_low, y_low = max(x_low, 0), max(y_low, 0)
    x_high, y_high = min(x_high, TILE_SIZE - 1), min(y_high, TILE_SIZE - 1)

    covered = []
    for y in range(y_low, y_high + 1):
        for x in range(x_low, x_high + 1):
            corners = [setup.weights(256 * x + dx, 256 * y + dy)
                       for dx, dy in ((0, 0), (256, 0), (0, 256), (256, 256))]
            if upright:
                inside = all(any(n * g[k] >= limits[k] for g in corners) for k in range(3))
            else:
                inside = all(any(n * g[k] <= limits[k] for g in corners) for k in range(3))
            if inside:
                covered.append((x, y))
    return covered


def covered_texels(triangle, level, index):
    return _covered(Setup(triangle), effective_level(level), index)


# classification and words

def classify(alphas, cutoff, fmt):
    if fmt not in STATES_PER_WORD:
        raise ValueError("format %r is not 0 or 1" % (fmt,))
    if not 0 <= cutoff <= 255:
        raise ValueError("cutoff %r out of range" % (cutoff,))
    if not alphas:
        return 1 if fmt == TWO_STATE else 3
    low, high = min(alphas), max(alphas)
    if low >= cutoff:
        return 1
    if high < cutoff:
        return 0
    if fmt == TWO_STATE:
        return 1
    return 3 if low + high >= 2 * cutoff else 2


def word_count(level, fmt):
    per_word = STATES_PER_WORD[fmt]
    return -(-(4 ** level) // per_word)


def pack_states(states, fmt):
    width = 1 if fmt == TWO_STATE else 2
    word = 0
    for position, state in enumerate(states):
        if not 0 <= state < (1 << width):
            raise ValueError("state %r does not fit format %d" % (state, fmt))
        word |= state << (width * position)
    return word


def microtriangle_states(triangle, tile, cutoff, fmt):
    level = effective_level(triangle["level"])
    setup = Setup(triangle)
    states = []
    for index in range(4 ** level):
        alphas = [tile[y][x] for x, y in _covered(setup, level, index)]
        states.append(classify(alphas, cutoff, fmt))
    return states


def micromap_words(triangle, tile, cutoff, fmt):
    level = effective_level(triangle["level"])
    states = microtriangle_states(triangle, tile, cutoff, fmt)
    per_word = STATES_PER_WORD[fmt]
    total = word_count(level, fmt)
    words = []
    for word_index in range(total):
        chunk = states[word_index * per_word:(word_index + 1) * per_word]
        words.append({
            "word": pack_states(chunk, fmt),
            "id": triangle["id"],
            "word_index": word_index,
            "last": int(word_index == total - 1),
            "format": fmt,
            "level": level,
            "count": len(chunk),
        })
    return words


BEAT_FIELDS = (
    ("word", 0, 64),
    ("id", 64, 24),
    ("word_index", 88, 7),
    ("last", 95, 1),
    ("format", 96, 1),
    ("level", 97, 3),
    ("count", 100, 7),
)


def pack_beat(word, id, word_index, last, format, level, count):
    fields = {"word": word, "id": id, "word_index": word_index, "last": last,
              "format": format, "level": level, "count": count}
    if not 1 <= count <= 64:
        raise ValueError("count %r out of range" % (count,))
    beat = 0
    for name, low, width in BEAT_FIELDS:
        value = fields[name]
        if not 0 <= value < (1 << width):
            raise ValueError("%s = %r does not fit %d bits" % (name, value, width))
        beat |= value << low
    return beat


def unpack_beat(beat):
    if beat >> 107:
        raise ValueError("bits 127:107 of a micromap beat must be 0")
    return {name: (beat >> low) & ((1 << width) - 1) for name, low, width in BEAT_FIELDS}


def _to_unsigned16(value):
    return value & 0xFFFF


def _to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def pack_triangle(triangle):
    beat = 0
    for position, value in enumerate(vertices(triangle)):
        beat |= _to_unsigned16(value) << (16 * position)
    if not 0 <= triangle["level"] <= 7:
        raise ValueError("level %r does not fit 3 bits" % (triangle["level"],))
    if not 0 <= triangle["id"] < (1 << 24):
        raise ValueError("id %r does not fit 24 bits" % (triangle["id"],))
    beat |= triangle["level"] << 96
    beat |= int(bool(triangle.get("switch", 0))) << 99
    beat |= triangle["id"] << 104
    return beat


def unpack_triangle(beat):
    triangle = {name: _to_signed16((beat >> (16 * position)) & 0xFFFF)
                for position, name in enumerate(VERTEX_FIELDS)}
    triangle["level"] = effective_level((beat >> 96) & 7)
    triangle["switch"] = (beat >> 99) & 1
    triangle["id"] = (beat >> 104) & 0xFFFFFF
    return triangle


# texture beats

def tile_beats(tile):
    beats = []
    for n in range(TILE_BEATS):
        data = 0
        for i in range(32):
            x = 8 * (n % 8) + i % 8
            y = 4 * (n // 8) + i // 8
            data |= tile[y][x] << (8 * i)
        beats.append((data, int(n == TILE_BEATS - 1)))
    return beats


def tile_from_beats(datas):
    tile = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    for n, data in enumerate(datas):
        for i in range(32):
            tile[4 * (n // 8) + i // 8][8 * (n % 8) + i % 8] = (data >> (8 * i)) & 0xFF
    return tile


def constant_tile(alpha):
    return [[alpha] * TILE_SIZE for _ in range(TILE_SIZE)]


# transaction-level builder

class Builder:
    """Buffer, framing and register behaviour seen at the ports, without timing."""

    def __init__(self):
        self.log = []
        self.omm_ready = True
        self._texture_queue = deque()
        self._triangle_queue = deque()
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_RESET)
        self.states = [EMPTY, EMPTY]
        self.tiles = [None, None]
        self.held = [0, 0]
        self.fill_target = 0
        self.beat_number = 0
        self.partial = []
        self.discarding = False
        self.current = None
        self.output = deque()

    # counters

    def _count(self, address, amount=1):
        self.registers[address] = (self.registers[address] + amount) & MASK32

    # texture port

    def tex_ready(self):
        return self.states[self.fill_target] == EMPTY

    def tex_beat(self, data, last, name=None):
        if not 0 <= data < (1 << 256):
            raise ValueError("texture beat wider than 256 bits")
        if not self.tex_ready():
            return False
        if self.discarding:
            if last:
                self.discarding = False
                self.beat_number = 0
            return True
        if last and self.beat_number < TILE_BEATS - 1:
            self._frame_error()
            return True
        if not last and self.beat_number == TILE_BEATS - 1:
            self._frame_error()
            self.discarding = True
            return True
        self.partial.append(data)
        if self.beat_number < TILE_BEATS - 1:
            self.beat_number += 1
            return True
        target = self.fill_target
        self.tiles[target] = tile_from_beats(self.partial)
        self.states[target] = LOADED
        self.partial = []
        self.beat_number = 0
        self.fill_target ^= 1
        self._count(TILES)
        self.log.append(["tile", name, target])
        return True

    def _frame_error(self):
        self.partial = []
        self.beat_number = 0
        self._count(FRAME_ERRORS)
        self.log.append(["frame_error"])

    # triangle port

    def tri_ready(self, switch):
        if self.current is None:
            return self.states[0] == LOADED
        if not switch:
            return True
        return self.states[1 - self.current] == LOADED

    def triangle(self, triangle):
        if not self.tri_ready(triangle.get("switch", 0)):
            return False
        if self.current is None:
            buffer = 0
        elif triangle.get("switch", 0):
            buffer = 1 - self.current
            previous = self.current
            self.states[previous] = DRAINING if self.held[previous] else EMPTY
        else:
            buffer = self.current
        self.current = buffer
        self.states[buffer] = CURRENT
        self.held[buffer] += 1
        self._count(TRIANGLES)

        cutoff = self.registers[CUTOFF]
        fmt = self.registers[FORMAT]
        for beat in micromap_words(triangle, self.tiles[buffer], cutoff, fmt):
            self.output.append((beat, buffer))
        self.log.append(["triangle", triangle["id"], buffer])
        return True

    # output port

    def omm_take(self, limit=None):
        taken = []
        while self.output and (limit is None or len(taken) < limit):
            beat, buffer = self.output.popleft()
            self._count(WORDS)
            self._count(MICROTRIANGLES, beat["count"])
            if beat["last"]:
                self.held[buffer] -= 1
                if self.states[buffer] == DRAINING and self.held[buffer] == 0:
                    self.states[buffer] = EMPTY
            self.log.append(["word", beat["id"], beat["word_index"], beat["word"]])
            taken.append(beat)
        return taken

    # registers

    def status(self):
        idle = int(sum(self.held) == 0)
        return self.states[0] | self.states[1] << 2 | self.fill_target << 4 | idle << 5

    def read(self, address):
        address &= 0xFC
        if address == STATUS:
            return self.status()
        if address == IDENT:
            return IDENT_VALUE
        return self.registers.get(address, 0)

    def write(self, address, value):
        address &= 0xFC
        value &= MASK32
        if address == CUTOFF:
            self.registers[CUTOFF] = value & 0xFF
        elif address == FORMAT:
            self.registers[FORMAT] = value & 1
        elif address in COUNTERS:
            self.registers[address] = value

    # event runner

    def run(self, events):
        """Apply events in order and return the micromap beats that left the output port.

        Texture beats and triangles wait in separate queues, so a blocked tile does not
        hold back a triangle or the reverse. A write waits behind earlier triangles,
        because a source places a write between two triangles by holding the later one
        back. A read is performed at once.
        """
        leaving = []
        for event in events:
            kind = event[0]
            if kind == "tile":
                name = event[2] if len(event) > 2 else None
                for data, last in tile_beats(event[1]):
                    self._texture_queue.append((data, last, name))
            elif kind == "beat":
                self._texture_queue.append((event[1], event[2], None))
            elif kind in ("triangle", "write"):
                self._triangle_queue.append(event)
            elif kind == "read":
                self.log.append(["read", event[1], self.read(event[1])])
            elif kind == "drain":
                leaving += self.omm_take(event[1] if len(event) > 1 else None)
            elif kind == "omm_ready":
                self.omm_ready = bool(event[1])
            elif kind == "reset":
                self.reset()
                self.log.append(["reset"])
            else:
                raise ValueError("unknown event %r" % (kind,))
            leaving += self._advance()
        return leaving

    def _advance(self):
        leaving = []
        progress = True
        while progress:
            progress = False
            while self._texture_queue:
                data, last, name = self._texture_queue[0]
                if not self.tex_beat(data, last, name):
                    break
                self._texture_queue.popleft()
                progress = True
            while self._triangle_queue:
                event = self._triangle_queue[0]
                if event[0] == "triangle":
                    if not self.triangle(event[1]):
                        break
                    if self.omm_ready:
                        leaving += self.omm_take()
                else:
                    self.write(event[1], event[2])
                    self.log.append(["write", event[1], event[2]])
                self._triangle_queue.popleft()
                progress = True
            if self.omm_ready and self.output:
                leaving += self.omm_take()
                progress = True
        return leaving


# sustained mixed workload

WORKLOAD_TRIANGLES = 512
WORKLOAD_CUTOFF = 0x80


def _workload_triangle(rng, identifier):
    level = rng.randint(2, MAX_LEVEL)
    leg = rng.uniform(1.0, 3.0)
    longest = min(leg * (1 << level), 60.0)
    side_from_first = rng.uniform(0.5, 1.0) * longest
    side_from_second = rng.uniform(0.5, 1.0) * longest

    # third vertex from the three side lengths
    apex_x = (longest ** 2 + side_from_first ** 2 - side_from_second ** 2) / (2 * longest)
    apex_y = math.sqrt(max(side_from_first ** 2 - apex_x ** 2, 0.0))
    if rng.random() < 0.5:
        apex_y = -apex_y
    points = [(0.0, 0.0), (longest, 0.0), (apex_x, apex_y)]

    angle = rng.uniform(0.0, 2.0 * math.pi)
    cos_a, sin_a = math.cos(angle), math.sin(angle)
    points = [(x * cos_a - y * sin_a, x * sin_a + y * cos_a) for x, y in points]
    x_min = min(x for x, _ in points)
    x_max = max(x for x, _ in points)
    y_min = min(y for _, y in points)
    y_max = max(y for _, y in points)
    shift_x = rng.uniform(-x_min, TILE_SIZE - x_max)
    shift_y = rng.uniform(-y_min, TILE_SIZE - y_max)

    triangle = {"level": level, "switch": int(identifier % 256 == 0), "id": identifier}
    for position, (x, y) in enumerate(points):
        triangle["u%d" % position] = min(max(round((x + shift_x) * 256), 0), 256 * TILE_SIZE)
        triangle["v%d" % position] = min(max(round((y + shift_y) * 256), 0), 256 * TILE_SIZE)
    return triangle


def _workload_tile(rng):
    return [[rng.randrange(256) for _ in range(TILE_SIZE)] for _ in range(TILE_SIZE)]


def workload(seed):
    rng = random.Random(seed)
    triangles = [_workload_triangle(rng, identifier) for identifier in range(WORKLOAD_TRIANGLES)]
    tiles = [_workload_tile(rng) for _ in range(2)]
    format_writes = [(128, FOUR_STATE), (256, TWO_STATE), (384, FOUR_STATE)]
    return {
        "seed": seed,
        "triangles": triangles,
        "tiles": tiles,
        "cutoff": WORKLOAD_CUTOFF,
        "format_writes": format_writes,
        "omm_ready_fraction": 0.9,
    }


def workload_events(load):
    events = [("tile", tile, "tile%d" % number) for number, tile in enumerate(load["tiles"])]
    events.append(("write", CUTOFF, load["cutoff"]))
    writes = dict(load["format_writes"])
    for position, triangle in enumerate(load["triangles"]):
        if position in writes:
            events.append(("write", FORMAT, writes[position]))
        events.append(("triangle", triangle))
    return events
