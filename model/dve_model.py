#!/usr/bin/env python3
"""Bit-exact reference model of the Guernsey-DVE engine.

Pixel arithmetic in integers, command decode, expected output per beat, and a tag and fill estimate.
"""

import argparse
import heapq
import math
import sys

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK40 = (1 << 40) - 1

SEED = tuple(((1 << 26) // (513 + 2 * i) + 1) // 2 for i in range(256))

LATENCY = 384
REUSE_DELAY = 304
LANE_CYCLES_PER_BEAT = 6
SLOTS = 32


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# start vector and stepping

def start_vector(matrix, x, y):
    hu = signed(matrix[0] * x + matrix[1] * y + matrix[2], 48)
    hv = signed(matrix[3] * x + matrix[4] * y + matrix[5], 48)
    hw = signed(matrix[6] * x + matrix[7] * y + matrix[8], 48)
    return hu, hv, hw


def step_vector(vector, matrix, k):
    hu, hv, hw = vector
    return (signed(hu + k * matrix[0], 48),
            signed(hv + k * matrix[3], 48),
            signed(hw + k * matrix[6], 48))


# reciprocal

def reciprocal(hw, table=SEED):
    """Return (s, rcp) or None when w is outside [2^-8, 2)."""
    if not (1 << 22) <= hw < (1 << 31):
        return None
    s = 30 - (hw.bit_length() - 1)
    n = hw << s
    seed = table[(n >> 22) & 255]
    e = (n >> 13) * seed
    t = ((1 << 34) - e) >> 13
    rcp = ((seed * t) >> 18) + 1
    return s, rcp


# projection

def project(hu, hv, s, rcp):
    """Return (U, V) in Q.8, or the reason of a no-source pixel as a string."""
    if not (fits(hu, 34) and fits(hv, 34)):
        return "numerator"
    u = (hu * rcp) >> (26 - s)
    v = (hv * rcp) >> (26 - s)
    if not (fits(u, 26) and fits(v, 26)):
        return "range"
    return u, v


# derivatives and level of detail

def derivatives(matrix, u, v, s, rcp):
    ud = u >> 4
    vd = v >> 4
    cw0 = matrix[6] >> 12
    cw1 = matrix[7] >> 12
    gux = (matrix[0] >> 6) - ((ud * cw0) >> 12)
    gvx = (matrix[3] >> 6) - ((vd * cw0) >> 12)
    guy = (matrix[1] >> 6) - ((ud * cw1) >> 12)
    gvy = (matrix[4] >> 6) - ((vd * cw1) >> 12)
    shift = 20 - s
    return tuple((g * rcp) >> shift for g in (gux, gvx, guy, gvy))


def log2_q4(rho):
    if rho == 0:
        return -128
    e = rho.bit_length() - 1
    mantissa = ((rho << 4) >> e) & 15
    return (e - 8) * 16 + mantissa


def level_of_detail(derivative, levels, bias):
    """Return (L, f, rho, lambda)."""
    rho = min(max(abs(d) for d in derivative), (1 << 24) - 1)
    lam = log2_q4(rho)
    biased = lam + bias
    if biased <= 0:
        level, fraction = 0, 0
    else:
        level, fraction = biased >> 4, biased & 15
    if level >= levels - 1:
        level, fraction = levels - 1, 0
    return level, fraction, rho, lam


# footprint at one level

def level_size(width0, height0, k):
    return max(width0 >> k, 1), max(height0 >> k, 1)


def footprint(u, v, k, width0, height0):
    """Return (tx, ty, c0, c1, r0, r1, fu, fv) of level k."""
    width, height = level_size(width0, height0, k)
    a = (u >> k) - 128
    b = (v >> k) - 128
    tx = a >> 8
    ty = b >> 8
    fu = (a >> 4) & 15
    fv = (b >> 4) & 15
    return (tx, ty,
            clamp(tx, 0, width - 1), clamp(tx + 1, 0, width - 1),
            clamp(ty, 0, height - 1), clamp(ty + 1, 0, height - 1),
            fu, fv)


def inside(u, v, width0, height0):
    tx, ty = footprint(u, v, 0, width0, height0)[:2]
    return tx + 1 >= 0 and tx <= width0 - 1 and ty + 1 >= 0 and ty <= height0 - 1


# texel address and frame store

def level_stride(width0, k):
    return (level_size(width0, 1, k)[0] + 15) >> 4


def texel_address(base, width0, k, c, r):
    stride = level_stride(width0, k)
    return (base * 512 + ((r >> 3) * stride + (c >> 4)) * 512 + (r & 7) * 64 + (c & 15) * 4) & MASK40


def frame_word(address, generation=0):
    word = address >> 2
    return ((word * 0x9E3779B1) ^ (word >> 5) ^ (generation * 0x01010101)) & MASK32


def error_row(address):
    """True when the bench returns an error response on the beats of this 64-byte row."""
    return ((address >> 6) % 61) == 7


def pyramid_bases(tiles_w, tiles_h, first_base, levels=8):
    """Base registers of a packed pyramid starting at base register value first_base."""
    width0 = 16 * tiles_w
    height0 = 8 * tiles_h
    bases = []
    base = first_base
    for k in range(8):
        bases.append(base)
        if k < levels:
            tile_rows = (level_size(width0, height0, k)[1] + 7) >> 3
            base += level_stride(width0, k) * tile_rows
    return bases


# context configuration

REGISTER_INDEXES = frozenset(list(range(0x00, 0x09)) + [0x10, 0x11] + list(range(0x20, 0x28)))


class Config:
    """Active configuration of a context, decoded from its register values."""

    def __init__(self, registers):
        self.matrix = tuple(signed(registers.get(i, 0), 32) for i in range(9))
        size = registers.get(0x10, 0)
        self.tiles_w = max(size & 0x3FF, 1)
        self.tiles_h = max((size >> 16) & 0x3FF, 1)
        self.width = 16 * self.tiles_w
        self.height = 8 * self.tiles_h
        lod = registers.get(0x11, 0)
        self.levels = clamp(lod & 15, 1, 8)
        self.bias = signed((lod >> 8) & 0xFF, 8)
        self.bases = tuple(registers.get(0x20 + k, 0) & 0x7FFFFFFF for k in range(8))


# whole pixel

class Sample:
    """Intermediate values of one pixel, for checks and the tag estimate."""

    __slots__ = ("hu", "hv", "hw", "s", "rcp", "u", "v", "derivative", "rho", "lam",
                 "level", "fraction", "levels", "reason")

    def __init__(self):
        self.levels = []
        self.reason = None


def sample(config, x, y, table=SEED):
    """Return a Sample; sample.levels lists (k, c0, c1, r0, r1, fu, fv) or is empty for no-source."""
    result = Sample()
    result.hu, result.hv, result.hw = start_vector(config.matrix, x, y)
    inverse = reciprocal(result.hw, table)
    if inverse is None:
        result.reason = "w"
        return result
    result.s, result.rcp = inverse
    projected = project(result.hu, result.hv, result.s, result.rcp)
    if isinstance(projected, str):
        result.reason = projected
        return result
    result.u, result.v = projected
    if not inside(result.u, result.v, config.width, config.height):
        result.reason = "outside"
        return result
    result.derivative = derivatives(config.matrix, result.u, result.v, result.s, result.rcp)
    result.level, result.fraction, result.rho, result.lam = level_of_detail(
        result.derivative, config.levels, config.bias)
    used = [result.level] if result.fraction == 0 else [result.level, result.level + 1]
    for k in used:
        result.levels.append((k,) + footprint(result.u, result.v, k, config.width, config.height)[2:])
    return result


def filter_level(texels, fu, fv):
    """Bilinear filter of one level: texels (t00, t10, t01, t11), result per component in Q8.8."""
    t00, t10, t01, t11 = texels
    result = []
    for shift in (0, 8, 16, 24):
        p00 = (t00 >> shift) & 255
        p10 = (t10 >> shift) & 255
        p01 = (t01 >> shift) & 255
        p11 = (t11 >> shift) & 255
        a = p00 * (16 - fu) + p10 * fu
        b = p01 * (16 - fu) + p11 * fu
        result.append(a * (16 - fv) + b * fv)
    return result


def blend_levels(first, second, fraction):
    value = 0
    for index in range(4):
        upper = second[index] * fraction if second is not None else 0
        component = (first[index] * (16 - fraction) + upper + 8) >> 4
        value |= component << (16 * index)
    return value


def texel(config, k, c, r, generation, row_error=None):
    address = texel_address(config.bases[k], config.width, k, c, r)
    if row_error is not None and row_error(address & ~63):
        return 0
    return frame_word(address, generation)


def pixel_value(config, result, generation, row_error=None):
    """64-bit output pixel of a Sample with levels, from picture generation `generation`."""
    filtered = []
    for k, c0, c1, r0, r1, fu, fv in result.levels:
        texels = (texel(config, k, c0, r0, generation, row_error),
                  texel(config, k, c1, r0, generation, row_error),
                  texel(config, k, c0, r1, generation, row_error),
                  texel(config, k, c1, r1, generation, row_error))
        filtered.append(filter_level(texels, fu, fv))
    second = filtered[1] if len(filtered) > 1 else None
    return blend_levels(filtered[0], second, result.fraction)


def pixel(config, valid, x, y, generation, row_error=None):
    """Output pixel as (value, source): source is False for a no-source pixel (value 0)."""
    if not valid:
        return 0, False
    result = sample(config, x, y)
    if not result.levels:
        return 0, False
    return pixel_value(config, result, generation, row_error), True


# test transforms

def solve_linear(rows, values):
    size = len(values)
    a = [list(map(float, rows[i])) + [float(values[i])] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(a[i][column]))
        a[column], a[pivot] = a[pivot], a[column]
        for i in range(size):
            if i != column:
                factor = a[i][column] / a[column][column]
                for j in range(column, size + 1):
                    a[i][j] -= factor * a[column][j]
    return [a[i][size] / a[i][i] for i in range(size)]


def homography(output_points, source_points):
    """3x3 float matrix taking output coordinates to source coordinates through four point pairs."""
    rows = []
    values = []
    for (x, y), (u, v) in zip(output_points, source_points):
        rows.append([x, y, 1, 0, 0, 0, -u * x, -u * y])
        values.append(u)
        rows.append([0, 0, 0, x, y, 1, -v * x, -v * y])
        values.append(v)
    h = solve_linear(rows, values) + [1.0]
    return [h[0:3], h[3:6], h[6:9]]


def affine(a, b, c, d, e, f):
    return [[a, b, c], [d, e, f], [0.0, 0.0, 1.0]]


def multiply(first, second):
    return [[sum(first[i][k] * second[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def fixed_matrix(source_map, width, height, w_peak=1.0):
    """Quantize a map of output pixel centres to source coordinates (texel centres at i + 0.5).

    Rows 0 and 1 go to Q15.16 and row 2 to Q1.30, scaled so that the largest w over the output
    frame is w_peak.
    """
    centred = multiply(source_map, affine(1.0, 0.0, 0.5, 0.0, 1.0, 0.5))
    corners = [(0, 0), (width - 1, 0), (0, height - 1), (width - 1, height - 1)]
    w_values = [centred[2][0] * x + centred[2][1] * y + centred[2][2] for x, y in corners]
    scale = w_peak / max(w_values)
    rows = [[value * scale for value in row] for row in centred]
    matrix = [round(value * (1 << 16)) for value in rows[0] + rows[1]]
    matrix += [round(value * (1 << 30)) for value in rows[2]]
    for value in matrix:
        if not fits(value, 32):
            raise ValueError("matrix coefficient out of range: %d" % value)
    return tuple(matrix)


IDENTITY = (65536, 0, 32768, 0, 65536, 32768, 0, 0, 1 << 30)


def rotation(degrees, scale, centre_x, centre_y, source_x, source_y):
    angle = math.radians(degrees)
    cosine = math.cos(angle) * scale
    sine = math.sin(angle) * scale
    return affine(cosine, -sine, source_x - cosine * centre_x + sine * centre_y,
                  sine, cosine, source_y - sine * centre_x - cosine * centre_y)


def test_transforms():
    """Test transforms of the 8K picture: name -> (matrix, text).

    Scale, translate, keystone (tilt correction), rotate and bird's-eye are the features listed in
    "Resource-Efficient Hardware Implementation of Perspective Transformation Based on Central
    Projection", section 4.1.1, here as full homographies with our own figures.
    """
    width, height = 7680, 4320
    transforms = {"identity": (IDENTITY, "identity, texel centres on pixel centres")}
    scale = affine(1 / 0.75, 0.0, width / 2 * (1 - 1 / 0.75), 0.0, 1 / 0.75, height / 2 * (1 - 1 / 0.75))
    transforms["scale"] = (fixed_matrix(scale, width, height),
                           "scale 0.75 about the centre of the picture")
    translate = affine(1.0, 0.0, 250.375, 0.0, 1.0, -100.625)
    transforms["translate"] = (fixed_matrix(translate, width, height),
                               "translate by (-250.375, +100.625) pixels")
    keystone = homography([(0.15 * width, 0.0), (0.85 * width, 0.0), (width, height), (0.0, height)],
                          [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)])
    transforms["keystone"] = (fixed_matrix(keystone, width, height),
                              "keystone, the picture tilted back to a trapezoid 70% wide at the top")
    transforms["rotate"] = (fixed_matrix(rotation(30.0, 1.0, width / 2, height / 2, width / 2, height / 2),
                                         width, height),
                            "rotate 30 degrees about the centre")
    birdseye = homography([(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)],
                          [(0.40 * width, 0.30 * height), (0.60 * width, 0.30 * height),
                           (1.10 * width, height), (-0.10 * width, height)])
    transforms["birdseye"] = (fixed_matrix(birdseye, width, height),
                              "bird's-eye view of a ground plane seen at 0.20 to 1.20 of the width")
    transforms["zoom"] = (fixed_matrix(rotation(0.0, 1 / 8, width / 2, height / 2, 3000.3, 1500.7),
                                       width, height),
                          "zoom 8 about source point (3000.3, 1500.7)")
    transforms["overload"] = (fixed_matrix(rotation(45.0, 6.0, width / 2, height / 2, width / 2, height / 2),
                                           width, height),
                              "minify 6 and rotate 45 degrees about the centre")
    return transforms



# command words

OP_FRAME_START = 0x1
OP_LINE_START = 0x2
OP_BEAT = 0x3
OP_FRAME_END = 0x4
OP_CONFIG = 0x8
OP_COMMIT = 0x9
OP_STATUS_CLEAR = 0xA


def command(op, ctx=0, low=0):
    return (op << 60) | ((ctx & 3) << 56) | low


def frame_start(ctx):
    return command(OP_FRAME_START, ctx)


def line_start(ctx, y):
    return command(OP_LINE_START, ctx, y & 0x1FFF)


def beat(ctx, x):
    return command(OP_BEAT, ctx, x & 0x1FFF)


def frame_end(ctx):
    return command(OP_FRAME_END, ctx)


def config_word(ctx, index, value):
    return command(OP_CONFIG, ctx, ((index & 0xFF) << 48) | (value & MASK32))


def commit(ctx):
    return command(OP_COMMIT, ctx)


def status_clear():
    return command(OP_STATUS_CLEAR)


def context_registers(matrix, tiles_w, tiles_h, levels, bias, bases):
    registers = {i: matrix[i] & MASK32 for i in range(9)}
    registers[0x10] = (tiles_w & 0x3FF) | ((tiles_h & 0x3FF) << 16)
    registers[0x11] = (levels & 15) | ((bias & 0xFF) << 8)
    for k in range(8):
        registers[0x20 + k] = bases[k] & 0x7FFFFFFF
    return registers


class Cycle:
    __slots__ = ("valid", "data", "main_reset", "fabric_reset", "picture_bump")

    def __init__(self, valid=0, data=0):
        self.valid = valid
        self.data = data
        self.main_reset = 0
        self.fabric_reset = 0
        self.picture_bump = 0

    def hex(self):
        value = (self.picture_bump << 67) | (self.fabric_reset << 66) | (self.main_reset << 65)
        value |= (self.valid << 64) | self.data
        return "%017x" % value


class CommandStream:
    """One entry per main-clock cycle of a bench run."""

    def __init__(self):
        self.cycles = []

    def __len__(self):
        return len(self.cycles)

    def word(self, data):
        self.cycles.append(Cycle(1, data))
        return len(self.cycles) - 1

    def idle(self, count=1):
        for _ in range(count):
            self.cycles.append(Cycle())

    def configure(self, ctx, registers):
        for index in sorted(registers):
            self.word(config_word(ctx, index, registers[index]))
        self.word(commit(ctx))

    def main_reset(self, start, count):
        for cycle in self.cycles[start:start + count]:
            cycle.main_reset = 1

    def fabric_reset(self, start, count):
        for cycle in self.cycles[start:start + count]:
            cycle.fabric_reset = 1

    def picture_bump(self):
        self.idle()
        self.cycles[-1].picture_bump = 1
        return len(self.cycles) - 1

    def hex_lines(self):
        return [cycle.hex() for cycle in self.cycles]


# command decode

class Context:
    """Decoded state of one context.

    The active configuration is kept in two banks selected by the frame bit, so the pixels and
    fills of a frame use that frame's own configuration even after the next frame has started.
    """

    def __init__(self):
        self.shadow = {index: 0 for index in REGISTER_INDEXES}
        self.banks = [Config(self.shadow), Config(self.shadow)]
        self.valid = False
        self.pending = False
        self.frame = 0
        self.frames = 0
        self.blanking = True
        self.line = 0

    @property
    def active(self):
        return self.banks[self.frame]

    def start_frame(self):
        new = self.frame ^ 1
        if self.pending:
            self.banks[new] = Config(self.shadow)
            self.valid = True
            self.pending = False
        else:
            self.banks[new] = self.banks[self.frame]
        self.frame = new
        self.frames += 1
        self.blanking = False


class Beat:
    """A BEAT command with everything its pixels depend on."""

    __slots__ = ("cycle", "ctx", "x", "y", "config", "valid", "frame", "frames", "generation",
                 "in_reset", "values", "source", "late_allowed", "may_vanish", "must_vanish")


class Event:
    __slots__ = ("cycle", "kind", "ctx", "frame", "beat", "blanking")

    def __init__(self, cycle, kind, ctx=0, frame=0, beat=None, blanking=False):
        self.cycle = cycle
        self.kind = kind
        self.ctx = ctx
        self.frame = frame
        self.beat = beat
        self.blanking = blanking


def decode(stream):
    """Decode a command stream.

    Returns the beats, the events that the tag estimate needs, the cycles of refused words and
    of accepted STATUS_CLEAR words, and the main and fabric reset periods as inclusive cycle ranges.
    """
    contexts = [Context() for _ in range(4)]
    generation = 0
    beats = []
    events = []
    refused = []
    clears = []
    resets = {"main": [], "fabric": []}
    for number, cycle in enumerate(stream.cycles):
        if cycle.picture_bump:
            generation += 1
            events.append(Event(number, "picture", blanking=all(c.blanking for c in contexts)))
        for kind, low in (("main", cycle.main_reset), ("fabric", cycle.fabric_reset)):
            if low:
                periods = resets[kind]
                if periods and periods[-1][1] == number - 1:
                    periods[-1] = (periods[-1][0], number)
                else:
                    periods.append((number, number))
                    events.append(Event(number, kind + "_reset"))
        if cycle.main_reset:
            contexts = [Context() for _ in range(4)]
            if cycle.valid and (cycle.data >> 60) == OP_BEAT:
                record = Beat()
                record.cycle, record.in_reset = number, True
                record.ctx = (cycle.data >> 56) & 3
                record.x, record.y, record.config, record.valid = cycle.data & 0x1FFF, 0, None, False
                record.frame = record.frames = 0
                record.generation = generation
                beats.append(record)
            continue
        if not cycle.valid:
            events.append(Event(number, "idle"))
            continue
        op = cycle.data >> 60
        ctx = (cycle.data >> 56) & 3
        context = contexts[ctx]
        if op == OP_BEAT:
            record = Beat()
            record.cycle, record.in_reset, record.ctx = number, False, ctx
            record.x, record.y = cycle.data & 0x1FFF, context.line
            record.config, record.valid = context.active, context.valid
            record.frame, record.frames, record.generation = context.frame, context.frames, generation
            beats.append(record)
            events.append(Event(number, "beat", ctx, context.frame, record))
            continue
        events.append(Event(number, "word", ctx))
        if op == OP_FRAME_START:
            context.start_frame()
            events.append(Event(number, "flip", ctx, context.frame))
        elif op == OP_LINE_START:
            context.line = cycle.data & 0x1FFF
        elif op == OP_FRAME_END:
            context.blanking = True
        elif op == OP_CONFIG:
            index = (cycle.data >> 48) & 0xFF
            if context.blanking and index in REGISTER_INDEXES:
                context.shadow[index] = cycle.data & MASK32
            else:
                refused.append(number)
        elif op == OP_COMMIT:
            if context.blanking:
                context.pending = True
            else:
                refused.append(number)
        elif op == OP_STATUS_CLEAR:
            clears.append(number)
        else:
            refused.append(number)
    return beats, events, refused, clears, resets


def packet_error_changes(refused, clears, main_resets):
    """Values of st_packet_error as (cycle of the word or reset, new value), in cycle order."""
    changes = [(cycle, 1) for cycle in refused]
    changes += [(cycle, 0) for cycle in clears]
    changes += [(start, 0) for start, _ in main_resets]
    changes.sort()
    merged = []
    for cycle, value in changes:
        if not merged or merged[-1][1] != value:
            merged.append((cycle, value))
    return merged


def expected_pixels(beats, row_error=None):
    """Fill in values and source flags of every beat (three pixels each)."""
    cache = {}
    for record in beats:
        record.values = [0, 0, 0]
        record.source = [False, False, False]
        if record.in_reset or not record.valid:
            continue
        for i in range(3):
            key = (id(record.config), record.x + i, record.y, record.generation)
            if key not in cache:
                cache[key] = pixel(record.config, True, record.x + i, record.y, record.generation, row_error)
            record.values[i], record.source[i] = cache[key]


def mark_flags(beats, main_resets, late_windows, margin=32):
    """Set the late-allowed and vanish flags of every beat.

    A beat captured while rst_n is low must vanish. A beat captured before a main reset whose low
    period starts at edge R is due at edge n + 384: it must appear when that edge comes before R,
    it may vanish within `margin` edges from R (synchronizer and reset pipeline), and it must vanish
    after that, because the reset clears every beat still inside the engine. A source pixel of a
    beat captured inside one of `late_windows` (inclusive cycle ranges) may leave late.
    """
    for record in beats:
        record.must_vanish = 1 if record.in_reset else 0
        record.may_vanish = 0
        for start, _ in main_resets:
            if record.cycle < start:
                due = record.cycle + LATENCY
                if start <= due < start + margin:
                    record.may_vanish = 1
                elif due >= start + margin:
                    record.must_vanish = 1
        if record.must_vanish:
            record.may_vanish = 0
        late = any(low <= record.cycle <= high for low, high in late_windows)
        record.late_allowed = [late and record.source[i] and not record.must_vanish for i in range(3)]


def beat_line(record):
    data = 0
    if not record.must_vanish:
        for i in range(3):
            data |= record.values[i] << (64 * i)
    late = 0
    for i in range(3):
        if record.late_allowed[i]:
            late |= 1 << i
    value = data | (late << 192) | (record.may_vanish << 195) | (record.must_vanish << 196)
    return "%050x" % value


# tag and fill estimate

class Slot:
    __slots__ = ("key", "y0", "match", "ready", "last_reference")

    def __init__(self):
        self.key = None
        self.y0 = 0
        self.match = False
        self.ready = [None] * 8
        self.last_reference = -(1 << 30)


class Lane:
    def __init__(self, slots):
        self.slots = [Slot() for _ in range(slots)]
        self.index = {}
        self.walk = [0, 0]

    def busy(self, now):
        count = 0
        for slot in self.slots:
            if now - slot.last_reference < REUSE_DELAY or any(t is not None and t > now for t in slot.ready):
                count += 1
        return count

    def unlink(self, number):
        slot = self.slots[number]
        if slot.match:
            self.index[slot.key].remove(number)
            slot.match = False


def column_lane(x, lanes):
    """Lane of the tile column of x, with the column's bits folded in groups of four."""
    column = (x >> 4) & 0x1FF
    return ((column & 15) ^ ((column >> 4) & 15) ^ (column >> 8)) % lanes


class FillEstimate:
    """Tag and fill estimate of a decoded command stream.

    Spans form as on the raster input, leave when a lane is free and hold it six cycles a beat. A span
    goes to its home lane, the lane of its folded tile column (see `column_lane`) plus the number of
    spans of the same context and tile column right before it, when that lane is free, or else to the
    next free lane above it, wrapping round to lane 0, and the lane chosen last is passed over while
    another lane is free. Each pixel looks up its windows two cycles after the previous one, under the lookup and
    allocation rules of the lane's tags, and rows that miss go to an outstanding table that merges a
    request with an open one of another lane. Fills are taken to come back `return_cycles` after the
    request, and an entry takes merges for `open_cycles` or until a frame start of its context makes
    its frame bit current again.
    """

    def __init__(self, lanes=6, slots=SLOTS, setup_cycles=7, lookup_offset=16, open_cycles=240,
                 return_cycles=270, window=297):
        self.lane_count = lanes
        self.slot_count = slots
        self.setup_cycles = setup_cycles
        self.lookup_offset = lookup_offset
        self.open_cycles = open_cycles
        self.return_cycles = return_cycles
        self.window = window

    def spans(self, events):
        """Yield (close cycle, list of beat records) in order, and reset markers."""
        current = []
        for event in events:
            if event.kind == "beat":
                record = event.beat
                if current and (record.ctx != current[-1].ctx or record.cycle != current[-1].cycle + 1
                                or record.x != current[-1].x + 3):
                    yield event.cycle, current
                    current = []
                current.append(record)
                if len(current) == 4:
                    yield event.cycle, current
                    current = []
                continue
            if event.kind == "picture":
                continue
            if event.kind == "fabric_reset":
                yield event.cycle, event
                continue
            if current:
                yield event.cycle, current
                current = []
            if event.kind in ("flip", "main_reset"):
                yield event.cycle, event
        if current:
            yield current[-1].cycle + 1, current

    def run(self, events):
        lane_free = [0] * self.lane_count
        last_lane = None
        last_column = None
        run_length = 0
        items = []
        sequence = 0
        epoch = 0
        self.max_wait = 0
        for close, content in self.spans(events):
            if isinstance(content, Event):
                if content.kind == "main_reset":
                    epoch += 1
                    lane_free = [0] * self.lane_count
                    last_lane = None
                    last_column = None
                    run_length = 0
                items.append((content.cycle + 5, sequence, content.kind, content, epoch))
                sequence += 1
                continue
            ready = close + self.setup_cycles
            dispatch = max(min(lane_free), ready)
            free = [i for i in range(self.lane_count) if lane_free[i] <= dispatch]
            others = [i for i in free if i != last_lane]
            candidates = others if others else free
            column = (content[0].ctx, (content[0].x >> 4) & 0x1FF)
            run_length = (run_length + 1) % self.lane_count if column == last_column else 0
            last_column = column
            start = (column_lane(content[0].x, 16) + run_length) % self.lane_count
            upper = [i for i in candidates if i >= start]
            lane = (upper if upper else candidates)[0]
            last_lane = lane
            lane_free[lane] = dispatch + LANE_CYCLES_PER_BEAT * len(content)
            self.max_wait = max(self.max_wait, dispatch - ready)
            for j, record in enumerate(content):
                if record.in_reset or not record.valid:
                    continue
                for i in range(3):
                    k = 3 * j + i
                    time = dispatch + 2 + 2 * k + self.lookup_offset
                    items.append((time, sequence, "lookup", (lane, record, i), epoch))
                    sequence += 1
        items.sort(key=lambda item: (item[0], item[1]))
        self.process(items)
        return self

    def process(self, items):
        lanes = [Lane(self.slot_count) for _ in range(self.lane_count)]
        table = {}
        requests = []
        self.line_bytes = {}
        self.line_pixels = {}
        self.late = 0
        self.lookups = 0
        self.misses = 0
        self.peak_outstanding = 0
        self.flips = []
        outstanding = []
        epoch = 0
        self.peak_slots = [0] * self.lane_count
        for time, _, kind, content, item_epoch in items:
            if kind == "main_reset":
                epoch = item_epoch
                lanes = [Lane(self.slot_count) for _ in range(self.lane_count)]
                table = {}
                outstanding = []
                continue
            if kind == "fabric_reset":
                table = {}
                outstanding = []
                for lane in lanes:
                    for slot in lane.slots:
                        slot.ready = [None if t is not None and t > time else t for t in slot.ready]
                continue
            if kind == "flip":
                while outstanding and outstanding[0] <= time:
                    heapq.heappop(outstanding)
                self.flips.append((content.cycle, content.ctx, len(outstanding)))
                for request, entry in table.items():
                    if request[0] == content.ctx and request[1] == content.frame:
                        entry[0] = min(entry[0], time)
                for lane in lanes:
                    for number, slot in enumerate(lane.slots):
                        if slot.match and slot.key[0] == content.ctx and slot.key[1] == content.frame:
                            lane.unlink(number)
                continue
            if item_epoch != epoch:
                continue
            lane_number, record, i = content
            lane = lanes[lane_number]
            result = sample(record.config, record.x + i, record.y)
            if not result.levels:
                continue
            line = (record.ctx, record.frames, record.y)
            self.line_pixels[line] = self.line_pixels.get(line, 0) + 1
            self.lookups += 1
            while outstanding and outstanding[0] <= time:
                heapq.heappop(outstanding)
            plan = []
            for position, (k, c0, c1, r0, r1, fu, fv) in enumerate(result.levels):
                top = max(r1 - 7, 0) if 0 < lane.walk[position] - r0 < 8 else r0
                lane.walk[position] = r0
                for column in sorted({c0 >> 4, c1 >> 4}):
                    plan.append(((record.ctx, record.frame, k, column), r0, r1, top))
            hits = []
            allocations = []
            for key, r0, r1, top in plan:
                found = None
                for number in lane.index.get(key, ()):
                    slot = lane.slots[number]
                    if slot.y0 <= r0 and r1 <= slot.y0 + 7:
                        found = number
                        break
                if found is None:
                    allocations.append((key, r0, r1, top))
                else:
                    hits.append((found, r0, r1))
            chosen = []
            if allocations:
                for number, slot in enumerate(lane.slots):
                    if len(chosen) == len(allocations):
                        break
                    if time - slot.last_reference >= REUSE_DELAY and all(
                            t is None or t <= time for t in slot.ready) and number not in [h[0] for h in hits]:
                        chosen.append(number)
                if len(chosen) < len(allocations):
                    self.late += 1
                    continue
            self.misses += len(allocations)
            for number, (key, r0, r1, top) in zip(chosen, allocations):
                lane.unlink(number)
                slot = lane.slots[number]
                slot.key, slot.y0, slot.match = key, top, True
                slot.ready = [None] * 8
                lane.index.setdefault(key, []).append(number)
                lane.index[key].sort()
                hits.append((number, r0, r1))
            refreshed = bool(allocations)
            for number, r0, r1 in hits:
                slot = lane.slots[number]
                if time - slot.last_reference >= REUSE_DELAY:
                    refreshed = True
                slot.last_reference = time
                missing = [r for r in sorted({r0, r1}) if slot.ready[r & 7] is None]
                groups = []
                if len(missing) == 2 and missing[1] == missing[0] + 1 and missing[0] & 7 != 7:
                    groups.append((missing[0], 2))
                else:
                    groups.extend((r, 1) for r in missing)
                for first, count in groups:
                    request = slot.key + (first, count)
                    entry = table.get(request)
                    if entry is not None and entry[0] > time and lane_number not in entry[2]:
                        entry[2].add(lane_number)
                        ready = entry[1]
                    else:
                        ready = time + self.return_cycles
                        table[request] = [time + self.open_cycles, ready, {lane_number}]
                        heapq.heappush(outstanding, ready)
                        requests.append((time, 64 * count))
                        self.line_bytes[line] = self.line_bytes.get(line, 0) + 64 * count
                    for r in range(first, first + count):
                        slot.ready[r & 7] = ready
            if refreshed:
                self.peak_slots[lane_number] = max(self.peak_slots[lane_number], lane.busy(time))
            self.peak_outstanding = max(self.peak_outstanding, len(outstanding))
        self.peak_slot = max(self.peak_slots)
        self.total_bytes = sum(count for _, count in requests)
        self.peak_share = 0.0
        start = 0
        total = 0
        for end in range(len(requests)):
            total += requests[end][1]
            while requests[end][0] - requests[start][0] >= self.window:
                total -= requests[start][1]
                start += 1
            self.peak_share = max(self.peak_share, total / (32.0 * self.window))


# self-test against floating point

RECIPROCAL_TOLERANCE = 2.0 ** -16
LOG_TOLERANCE = 0.16


def check_reciprocal(table):
    """Worst relative error of rcp over every normalized n, and the count of n[30:13] with rcp below 1/n.

    rcp depends on n[30:13] only, so the error over each group of 8192 values of n is largest at one
    of its two ends.
    """
    worst = 0.0
    below = 0
    problems = []
    for top in range(1 << 17, 1 << 18):
        n = top << 13
        s, rcp = reciprocal(n, table)
        seed = table[(n >> 22) & 255]
        e = top * seed
        if s != 0 or not 0 < e < (1 << 34) or ((1 << 34) - e) >> 13 >= (1 << 21) or rcp > (1 << 18) + 1:
            problems.append("n[30:13] = %d: an intermediate value leaves its format" % top)
        for end in (n, n + 8191):
            worst = max(worst, abs(rcp * end / 2.0 ** 48 - 1.0))
        if rcp * n < (1 << 48):
            below += 1
    return worst, below, problems


def check_pass_through(width=7680, height=4320):
    """Identity at 8K: every column lands on tx = x, fu = 0 and every row on ty = y, fv = 0."""
    tiles_w, tiles_h = width // 16, height // 8
    config = Config(context_registers(IDENTITY, tiles_w, tiles_h, 8, 0, pyramid_bases(tiles_w, tiles_h, 0)))
    problems = []
    for x in range(width):
        result = sample(config, x, 0)
        if result.reason:
            problems.append("identity: x = %d has no source (%s)" % (x, result.reason))
            continue
        tx, _, _, _, _, _, fu, _ = footprint(result.u, result.v, 0, width, height)
        if tx != x or fu != 0:
            problems.append("identity: x = %d gives tx %d, fu %d" % (x, tx, fu))
    for y in range(height):
        result = sample(config, 0, y)
        if result.reason:
            problems.append("identity: y = %d has no source (%s)" % (y, result.reason))
            continue
        _, ty, _, _, _, _, _, fv = footprint(result.u, result.v, 0, width, height)
        if ty != y or fv != 0:
            problems.append("identity: y = %d gives ty %d, fv %d" % (y, ty, fv))
    return problems


def check_formats():
    """Size register of 0 and addresses past the top of the 40-bit space."""
    problems = []
    config = Config({})
    if (config.width, config.height) != (16, 8):
        problems.append("size 0 gives a level 0 of %d x %d texels, not 16 x 8" % (config.width, config.height))
    top = texel_address(0x7FFFFFFF, 16, 0, 0, 8)
    if top != 0:
        problems.append("texel row 8 of a level based at 2^40 - 512 is at %x, not 0" % top)
    return problems


def float_pixel(matrix, x, y):
    hu = matrix[0] * x + matrix[1] * y + matrix[2]
    hv = matrix[3] * x + matrix[4] * y + matrix[5]
    w = (matrix[6] * x + matrix[7] * y + matrix[8]) / 2.0 ** 30
    u = hu / 2.0 ** 16 / w
    v = hv / 2.0 ** 16 / w
    wx = matrix[6] / 2.0 ** 30
    wy = matrix[7] / 2.0 ** 30
    derivative = ((matrix[0] / 2.0 ** 16 - u * wx) / w, (matrix[3] / 2.0 ** 16 - v * wx) / w,
                  (matrix[1] / 2.0 ** 16 - u * wy) / w, (matrix[4] / 2.0 ** 16 - v * wy) / w)
    return w, u, v, derivative


def float_filter(config, result, generation):
    """Trilinear filter in floating point with the sample's own weights, in Q8.8 units per component."""
    totals = [0.0] * 4
    weights = [1.0 - result.fraction / 16.0, result.fraction / 16.0]
    for index, (k, c0, c1, r0, r1, fu, fv) in enumerate(result.levels):
        corners = ((c0, r0, (1 - fu / 16.0) * (1 - fv / 16.0)), (c1, r0, fu / 16.0 * (1 - fv / 16.0)),
                   (c0, r1, (1 - fu / 16.0) * fv / 16.0), (c1, r1, fu / 16.0 * fv / 16.0))
        for c, r, weight in corners:
            word = texel(config, k, c, r, generation)
            for component in range(4):
                totals[component] += weights[index] * weight * ((word >> (8 * component)) & 255) * 256.0
    return totals


def self_test(inject=None, verbose=True):
    failures = []
    table = list(SEED)
    if inject == "seed":
        table[37] += 600

    worst, below, problems = check_reciprocal(table)
    failures += problems
    if verbose:
        print("reciprocal: worst relative error %.3g over every normalized n (tolerance %.3g), "
              "rcp below 1/n for %d of the %d values of n[30:13]"
              % (worst, RECIPROCAL_TOLERANCE, below, 1 << 17))
    if worst > RECIPROCAL_TOLERANCE:
        failures.append("reciprocal error %.3g" % worst)

    problems = check_pass_through()
    failures += problems
    if verbose:
        print("identity at 8K: %s" % ("tx = x, fu = 0 for every x in 0..7679 and ty = y, fv = 0 for every "
                                       "y in 0..4319" if not problems else "%d columns or rows off" % len(problems)))

    problems = check_formats()
    failures += problems
    if verbose:
        print("formats: size 0 taken as one tile, addresses wrap at 2^40: %s" % ("yes" if not problems else "no"))

    bases = pyramid_bases(480, 540, 0x100000)
    for name, (matrix, text) in test_transforms().items():
        fixed = list(matrix)
        if inject == "matrix" and name == "keystone":
            fixed[7] += 3000
        registers = {i: fixed[i] & MASK32 for i in range(9)}
        registers[0x10] = 480 | (540 << 16)
        registers[0x11] = 8
        for k in range(8):
            registers[0x20 + k] = bases[k]
        config = Config(registers)
        counts = {"checked": 0, "source": 0}
        affine_map = fixed[6] == 0 and fixed[7] == 0 and fixed[8] == 1 << 30
        worst = {"uv": 0.0, "excess": 0.0, "derivative": 0.0, "lambda": 0.0, "filter": 0.0}
        for x0, y in ((0, 0), (3001, 977), (7668, 4319)):
            first = start_vector(fixed, x0, y)
            for k in range(12):
                if step_vector(first, fixed, k) != start_vector(fixed, x0 + k, y):
                    failures.append("%s: stepping from (%d,%d) differs at pixel %d" % (name, x0, y, k))
        points = [(x, y) for x in range(0, 7680, 241) for y in range(0, 4320, 137)]
        points += [(7679, 4319), (0, 4319), (7679, 0)]
        for x, y in points:
            w, u, v, derivative = float_pixel(matrix, x, y)
            result = sample(config, x, y, table)
            counts["checked"] += 1
            w_valid = 2.0 ** -8 <= w < 2.0
            if (result.reason == "w") == w_valid:
                failures.append("%s (%d,%d): w test disagrees (w %.6f)" % (name, x, y, w))
                continue
            if result.reason == "w":
                continue
            if result.reason in ("numerator", "range"):
                if abs(u) < 2.0 ** 16 and abs(v) < 2.0 ** 16:
                    failures.append("%s (%d,%d): range test disagrees" % (name, x, y))
                continue
            if affine_map and (result.u, result.v) != (result.hu >> 8, result.hv >> 8):
                failures.append("%s (%d,%d): affine map is not passed through (U %d, hu %d)"
                                % (name, x, y, result.u, result.hu))
            fixed_u = result.u / 256.0
            fixed_v = result.v / 256.0
            worst["uv"] = max(worst["uv"], abs(fixed_u - u), abs(fixed_v - v))
            error = max(abs(fixed_u - u) - abs(u) * RECIPROCAL_TOLERANCE,
                        abs(fixed_v - v) - abs(v) * RECIPROCAL_TOLERANCE)
            worst["excess"] = max(worst["excess"], error)
            if error > 2.0 ** -7:
                failures.append("%s (%d,%d): u %.4f v %.4f, float %.4f %.4f" % (name, x, y, fixed_u, fixed_v, u, v))
            if result.reason == "outside":
                continue
            counts["source"] += 1
            wx = abs(matrix[6]) / 2.0 ** 30
            wy = abs(matrix[7]) / 2.0 ** 30
            for index, true in enumerate(derivative):
                coordinate = abs(u) if index in (0, 2) else abs(v)
                weight = wx if index < 2 else wy
                bound = ((2.0 ** -9 + coordinate * 2.0 ** -18 + weight * 2.0 ** -4) / w
                         + abs(true) * RECIPROCAL_TOLERANCE + 2.0 ** -8)
                error = abs(result.derivative[index] / 256.0 - true)
                worst["derivative"] = max(worst["derivative"], error / bound)
                if error > bound:
                    failures.append("%s (%d,%d): derivative %d is %.5f, float %.5f"
                                    % (name, x, y, index, result.derivative[index] / 256.0, true))
            rho = max(abs(d) for d in derivative)
            if rho > 2.0 ** -6 and result.rho < (1 << 24) - 1:
                error = abs(result.lam / 16.0 - math.log2(rho))
                worst["lambda"] = max(worst["lambda"], error)
                if error > LOG_TOLERANCE + 2.0 ** -6 / rho:
                    failures.append("%s (%d,%d): lambda %.3f, float log2 %.3f"
                                    % (name, x, y, result.lam / 16.0, math.log2(rho)))
            value = pixel_value(config, result, 5)
            reference = float_filter(config, result, 5)
            for component in range(4):
                error = abs(((value >> (16 * component)) & 0xFFFF) - reference[component])
                worst["filter"] = max(worst["filter"], error)
                if error > 0.5:
                    failures.append("%s (%d,%d): filter component %d off by %.2f" % (name, x, y, component, error))
        if verbose:
            print("%-9s %4d points, %4d with a source: u,v error %.4f texel (%.4f beyond the reciprocal), "
                  "derivative %.2f of bound, lambda %.3f, filter %.2f LSB%s"
                  % (name, counts["checked"], counts["source"], worst["uv"], worst["excess"],
                     worst["derivative"], worst["lambda"], worst["filter"],
                     ", passed through (U = hu >>> 8, V = hv >>> 8)" if affine_map else ""))

    if verbose:
        for line in failures[:20]:
            print("FAIL " + line)
        print("self-test %s (%d failures)" % ("FAILED" if failures else "passed", len(failures)))
    return not failures


def trace(name, x, y, generation):
    """Print every intermediate value of one pixel of a test transform on the 8K test pyramid."""
    matrix, text = test_transforms()[name]
    bases = pyramid_bases(480, 540, 0x100000)
    config = Config(context_registers(matrix, 480, 540, 8, 0, bases))
    print("%s: %s" % (name, text))
    print("matrix        %s" % " ".join("%d" % value for value in matrix))
    result = sample(config, x, y)
    print("pixel         (%d, %d), picture generation %d" % (x, y, generation))
    print("hu hv hw      %d %d %d" % (result.hu, result.hv, result.hw))
    if result.reason == "w":
        print("no source     w outside [2^-8, 2)")
        return
    print("s rcp         %d %d" % (result.s, result.rcp))
    if result.reason in ("numerator", "range"):
        print("no source     %s" % result.reason)
        return
    print("U V           %d %d  (u %.4f, v %.4f)" % (result.u, result.v, result.u / 256.0, result.v / 256.0))
    if result.reason == "outside":
        print("no source     footprint outside level 0")
        return
    print("dux dvx duy dvy %s" % " ".join("%d" % d for d in result.derivative))
    print("rho lambda    %d %d" % (result.rho, result.lam))
    print("L f           %d %d" % (result.level, result.fraction))
    filtered = []
    for k, c0, c1, r0, r1, fu, fv in result.levels:
        print("level %d       c0 c1 %d %d, r0 r1 %d %d, fu fv %d %d" % (k, c0, c1, r0, r1, fu, fv))
        words = []
        for c, r in ((c0, r0), (c1, r0), (c0, r1), (c1, r1)):
            address = texel_address(config.bases[k], config.width, k, c, r)
            words.append(frame_word(address, generation))
            print("  texel (%d,%d) at %010x = %08x" % (c, r, address, words[-1]))
        filtered.append(filter_level(words, fu, fv))
        print("  P           %s" % " ".join("%04x" % p for p in filtered[-1]))
    print("pixel         %016x" % pixel_value(config, result, generation))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="compare the integer arithmetic with floating point")
    parser.add_argument("--inject", choices=("seed", "matrix"),
                        help="corrupt one seed entry or one keystone matrix word before the self-test")
    parser.add_argument("--trace", nargs=3, metavar=("TRANSFORM", "X", "Y"),
                        help="print the intermediate values of one pixel of a test transform")
    parser.add_argument("--generation", type=int, default=0, help="picture generation for --trace")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args.inject) else 1
    if args.trace:
        trace(args.trace[0], int(args.trace[1]), int(args.trace[2]), args.generation)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
