#!/usr/bin/env python3
"""Writes the bench vectors in tests/cases from the reference model."""

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dve_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
DESIGNS = [os.path.join(REPOSITORY, "designs", name) for name in ("dve.json", "dve_lane.json")]

TILES_8K = (480, 540)
TILES_4K = (240, 270)
GAPS_2376 = (7, 9, 8, 6, 10, 5, 11, 8)
STRICT_SLOTS = 28
STRICT_SHARE = 0.85
PICTURE_SETTLE = 400
MIN_FRAME = 64
WRAP_BASE = (1 << 31) - 136 * TILES_8K[0]
STATUS_SETTLE = 16
FRAME_SPACING = 320
HOLD_CLEAR = 100
HOLD_AFTER = 40
HELD_LINE = 2248
HELD_X = 3700
HELD_SPAN_BEATS = 4
LOW_W = 3.0 / 512
SATURATE_LINES = 8
HOLD_EDGES = 16
DRAIN_HOLD = 260
LOW_W_LINE = 1600
SLOT_GROUPS = 14
SLOT_PERIOD = 42
EVICT_LINE = 900
EVICT_COLUMN = 50
EVICT_GROUP = 9
STEEP = (0x7FFF0000, 0, 25 << 16, 0, 0x7FFF0000, 25 << 16, 0, 0, 1 << 28)
STRETCH_X = (600, 0, round(2000.3 * 65536), 900, 150, round(1000.6 * 65536), 0, 0, 1 << 30)
SHEAR_BACK = (700, 0, round(2400.3 * 65536), -900, 600, round(1200.6 * 65536), 0, 0, 1 << 30)
RUN_GROUPS = 8
HALF_TEXEL = (65536, 0, 65536, 0, 65536, 65536, 0, 0, 1 << 30)
EDGE_TILES = (4, 2)
EDGE_LINES = (14, 15, 16)
EDGE_BEATS = (51, 54, 57, 60, 63)
SPAN_SPACING = 8
PARTIAL_SETTLE = 400
PARTIAL_FILL = 450
PARTIAL_LINE = 5
PARTIAL_COLUMNS = tuple(range(300, 328, 2))
STEP_LINE = 1000
STEP_X = 2950
ROW_MATCH_LINE = 2001
ROW_MATCH_X = 3199
ALTERNATE_PAIRS = 48
ALTERNATE_GAP = 300
ALTERNATE_SEED = 41
LOW_RATE_PAIRS = 64
LOW_RATE_SPACING = 8
LOW_RATE_GAP = 300
LOW_RATE_SEED = 2376
STRADDLE_SHIFT = (65536, 0, round(-21.5 * 65536), 0, 65536, 32768, 0, 0, 1 << 30)
STALL_LINE = 2007
STALL_BEFORE = 300
STALL_CYCLES = 100
STALL_RECOVERY = 700
STALL_EXACT = 300
HOLD_RECOVERY = 1000
BACKLOG_LINE = 600
BACKLOG_FIRST_COLUMN = 40
BACKLOG_LANES = (0, 3)
BACKLOG_BEATS = 12
BACKLOG_SPACING = 3
BACKLOG_OFFSET = 13
BACKLOG_HOLD = 100
BACKLOG_IDLE = 9
QUEUE_MATRIX = tuple(model.signed(value, 32) for value in (
    0x00017631, 0x00003173, 0xF9AF21E9, 0xFFFFC939, 0x0001435A, 0xF53F6DAC, 0xFFFF6FAD, 0xFFFE64D1, 0x51C0CEFA))
QUEUE_TILES = (31, 34)
QUEUE_LINE = 2500
QUEUE_X = 993
STALE_FRAMES = (((40, 20), 87), ((40, 20), 103), ((40, 2), 7))
STALE_BASE = 0x1600000
STALE_STEP = 0x100000
STALE_HOLD_BEFORE = 60
STALE_HOLD_AFTER = 4
STALE_LAST_BEATS = 60
WALK_MATRIX = tuple(model.signed(value, 32) for value in (
    0xFFFF2A9A, 0x000157CF, 0xF451AABC, 0xFFFEA831, 0xFFFF2A9A, 0x20E88F47, 0, 0, 0x40000000))
WALK_TILES = (30, 49)
WALK_LINE = 4472
WALK_X = 3300
WALK_BEATS = 80
WALK_IDLE = (30, 35)
WALK_SEED = 31
RUN_COUNT = 20
RUN_BEATS = 4
RUN_IDLE = (124, 140)
RUN_SEED = 124
RUN_CONTEXTS = (1, 3)
REREAD_LINE = 400
REREAD_LANES = (0, 3)
REREAD_WINDOWS = 8
REREAD_FIRST_COLUMN = 80
REREAD_IDLE = 9
REREAD_VALID = 300
REREAD_TAIL = 60


def first_base(run, ctx):
    return 0x400000 + run * 0x200000 + ctx * 0x80000


def registers(matrix, tiles, bases, levels=8, bias=0):
    return model.context_registers(matrix, tiles[0], tiles[1], levels, bias, bases)


def picture(run, ctx, matrix, tiles=TILES_8K, levels=8, bias=0, base=None):
    if base is None:
        base = first_base(run, ctx)
    return registers(matrix, tiles, model.pyramid_bases(tiles[0], tiles[1], base, levels), levels, bias)


def steep_perspective(x0, y0, u0, v0, du, dv, slope):
    """Map pixel (x0, y0) to texel (u0, v0) with w = 1 + slope * (x - x0), mirrored when du < 0."""
    source_map = [[du, 0.0, u0 - du * x0], [0.0, dv, v0 - dv * y0], [slope, 0.0, 1.0 - slope * x0]]
    return model.fixed_matrix(source_map, 7680, 4320)


def texel_addresses(config, x, y):
    """Byte addresses of every texel that a pixel reads (none for a no-source pixel)."""
    addresses = []
    for k, c0, c1, r0, r1, fu, fv in model.sample(config, x, y).levels:
        addresses += [model.texel_address(config.bases[k], config.width, k, c, r) for c in (c0, c1) for r in (r0, r1)]
    return addresses


class Run:
    def __init__(self, name, plusargs, purpose):
        self.name = name
        self.plusargs = plusargs
        self.purpose = purpose
        self.stream = model.CommandStream()
        self.late_windows = []
        self.strict = True
        self.slot_limit = STRICT_SLOTS
        self.cycle_limit = 2500
        self.row_error = None
        self.status_table = False
        self.outstanding_note = False
        self.transforms = []
        self.notes = []
        self.once = None


class Raster:
    """Beats of one context along a line, at one beat a cycle or with idle cycles between groups."""

    def __init__(self, stream, gaps=None, idles=1):
        self.stream = stream
        self.gaps = gaps
        self.idles = idles
        self.gap_index = 0
        self.count = 0

    def beat(self, ctx, x):
        self.stream.word(model.beat(ctx, x))
        self.count += 1
        if self.gaps and self.count == self.gaps[self.gap_index % len(self.gaps)]:
            self.stream.idle(self.idles)
            self.count = 0
            self.gap_index += 1

    def line(self, ctx, y, x0, beats, groups=None):
        """Send one line. With groups, each group of beats starts one pixel left of where the previous
        one ended, so the x step breaks the span without leaving pixels out."""
        self.stream.word(model.line_start(ctx, y))
        x = x0
        if groups is None:
            for j in range(beats):
                self.beat(ctx, x + 3 * j)
            return
        sent = 0
        for length in groups:
            length = min(length, beats - sent)
            for j in range(length):
                self.beat(ctx, x + 3 * j)
            sent += length
            x += 3 * length - 1
            if sent == beats:
                break


def last_beat_cycle(stream):
    for number in range(len(stream.cycles) - 1, -1, -1):
        cycle = stream.cycles[number]
        if cycle.valid and (cycle.data >> 60) == model.OP_BEAT:
            return number
    return -PICTURE_SETTLE


def single_beat_frame(stream, picture_registers, line, x):
    while len(stream) < last_beat_cycle(stream) + FRAME_SPACING:
        stream.idle()
    stream.configure(0, picture_registers)
    stream.word(model.frame_start(0))
    stream.word(model.line_start(0, line))
    stream.word(model.beat(0, x))
    stream.word(model.frame_end(0))


def settle_and_bump(stream):
    """Idle until every fill of the last beat is back, then change the picture."""
    while len(stream) < last_beat_cycle(stream) + PICTURE_SETTLE:
        stream.idle()
    return stream.picture_bump()


# runs

def run_workload(index):
    run = Run("workload", "+test=workload +latency_ns=280 +latest=1",
              "Sustained identity at 8K, one beat a cycle on lines 2006 to 2008. Span lengths are mixed: "
              "groups of 23 beats give spans of 4,4,4,4,4,3 and every fifth group is shorter (22 or 21 beats, "
              "ending in spans of 2 or 1). Each group starts one pixel left of where the previous one ended, "
              "which closes the span without a gap in the input. The lines end inside the run. Line 2007 reads "
              "texel rows 2007 and 2008, which lie in two tile rows, so the rows that it asks for come in "
              "64-byte bursts of one row each, and none of its pixels may be late. The bench measures "
              "sustained_mpix_per_s and latency_cycles here.")
    run.transforms = ["identity"]
    stream = run.stream
    stream.configure(0, picture(index, 0, model.IDENTITY))
    stream.word(model.frame_start(0))
    raster = Raster(stream)
    for number, y in enumerate((2006, 2007, 2008)):
        groups = [23, 23, 22, 23, 21] * 40
        raster.line(0, y, 96 + 15 * number, 800 - number, groups)
    stream.word(model.frame_end(0))
    kinds = [c.valid and c.data >> 60 == model.OP_BEAT for c in stream.cycles]
    first = kinds.index(True)
    last = last_beat_cycle(stream)
    beats = sum(kinds)
    run.notes.append("BEATs fill %d of the %d cycles from the first BEAT to the last (the others carry "
                     "LINE_START), an input rate of %.5f beats a cycle." % (beats, last - first + 1,
                                                                          beats / (last - first + 1.0)))
    return run


def run_scale_translate(index):
    run = Run("scale_translate", "+test=scale_translate",
              "A frame of scale 0.75 on context 1, then a frame of translate on context 0. Every pixel of the "
              "scale frame blends levels 0 and 1, with a level-of-detail bias of -0.25 (register value -4), so "
              "it reads through base1 of context 1, which CONFIG words of the other registers must leave alone. "
              "The scale frame covers 16 lines of a narrow window, so consecutive lines reuse its windows. "
              "A third frame magnifies 100 times and rotates by 30 degrees, at one beat a cycle so that every lane "
              "takes spans, with the largest bias, +7.94 (register value 127). Its derivatives are 2/256 of a "
              "texel a pixel or less, and the bias lifts lambda just into level 0 blended with level 1 (f = 15).")
    transforms = model.test_transforms()
    run.transforms = ["scale", "translate"]
    stream = run.stream
    stream.configure(1, picture(index, 1, transforms["scale"][0], bias=-4))
    stream.word(model.frame_start(1))
    raster = Raster(stream, (4,), 4)
    for y in range(1200, 1216):
        raster.line(1, y, 2400, 24)
    stream.word(model.frame_end(1))
    stream.configure(0, picture(index, 0, transforms["translate"][0]))
    stream.word(model.frame_start(0))
    raster = Raster(stream, (8,))
    for y in (3100, 3101, 3102):
        raster.line(0, y, 5000, 300)
    stream.word(model.frame_end(0))
    magnify = model.fixed_matrix(model.rotation(30.0, 0.01, 3840, 2160, 2000.3, 1000.6), 7680, 4320)
    stream.configure(0, picture(index, 0, magnify, bias=127))
    stream.word(model.frame_start(0))
    raster = Raster(stream)
    for y in (2000, 2001, 2002):
        raster.line(0, y, 3000, 48)
    stream.word(model.frame_end(0))

    # magnified along one axis, in runs of four beats of two contexts
    stream.configure(0, picture(index, 0, STRETCH_X, bias=127))
    stream.configure(1, picture(index, 1, SHEAR_BACK))
    stream.word(model.frame_start(0))
    stream.word(model.frame_start(1))
    for y in (2100, 2101):
        stream.word(model.line_start(0, y))
        stream.word(model.line_start(1, y))
        for group in range(RUN_GROUPS):
            for ctx in (0, 1):
                for j in range(4):
                    stream.word(model.beat(ctx, 3000 + 12 * group + 3 * j))
    stream.word(model.frame_end(0))
    stream.word(model.frame_end(1))
    config = model.Config(picture(index, 0, STRETCH_X, bias=127))
    result = model.sample(config, 3000, 2100)
    run.notes.append(
        "The fourth frame alternates runs of four beats of context 0 and context 1 at one beat a cycle, so "
        "the span bus carries a span of the other context while a lane still steps its own. Context 0 "
        "magnifies about 100 times along x and about 400 times along y, with the bias of +7.94: its x "
        "derivatives (du/dx, dv/dx) = (%d, %d)/256 of a texel a pixel and its y derivatives are 0, so lambda "
        "is %d and comes from the x derivatives alone, giving level %d with f = %d. Context 1 shears v the "
        "other way (m10 = %d against %d), so a lane that stepped with the other context's step would "
        "sample other texels." % (result.derivative[0], result.derivative[1], result.lam, result.level,
                                  result.fraction, SHEAR_BACK[3], STRETCH_X[3]))

    # eight windows in each of two lanes, read again while their rows are pending and once they are valid
    stream.configure(0, picture(index, 0, model.IDENTITY))
    first = stream.word(model.frame_start(0))
    columns = [[c for c in range(REREAD_FIRST_COLUMN, 512) if model.column_lane(16 * c, 6) == lane][:REREAD_WINDOWS]
               for lane in REREAD_LANES]

    def reread(y):
        start = stream.word(model.line_start(0, y))
        for pair in zip(*columns):
            for column in pair:
                for j in range(HELD_SPAN_BEATS):
                    stream.word(model.beat(0, 16 * column + 3 * j))
                stream.idle(REREAD_IDLE)
        return start

    reread(REREAD_LINE)
    pending = reread(REREAD_LINE + 1)
    while len(stream) < pending + REREAD_VALID:
        stream.idle()
    reread(REREAD_LINE + 1)
    stream.word(model.frame_end(0))
    last = last_beat_cycle(stream) + REREAD_TAIL
    while len(stream) <= last:
        stream.idle()
    run.plusargs = "+test=scale_translate +once=%d:%d" % (first, last)
    run.cycle_limit = 3100
    run.once = (0, (REREAD_LINE, REREAD_LINE + 1), len(REREAD_LANES) * REREAD_WINDOWS * 3 * 64)
    run.notes.append(
        "The last frame, an identity picture on context 0 from cycle %d, sends line %d as spans of four BEATs "
        "at the left edges of tile columns %s, which fold to lane %d, each followed by one at tile columns %s, "
        "which fold to lane %d, with %d idle cycles after each span. Each span thus finds the lane of its tile "
        "column free and the lane taken last is the other one, and each of the two lanes opens %d windows, "
        "rows %d to %d of its tile columns, in its lowest free slots. Line %d asks for rows %d and %d of every "
        "window. Line %d follows at once, while those rows are still being filled, and asks only for row %d. "
        "It is sent again %d cycles after its first LINE_START, when every row is valid, and then asks for "
        "nothing. The bench checks that no 64-byte row is read twice by bursts accepted while the lines of "
        "edges %d to %d are driven, so the frame reads exactly %d bytes."
        % (first, REREAD_LINE, ", ".join(map(str, columns[0])), REREAD_LANES[0], ", ".join(map(str, columns[1])),
           REREAD_LANES[1], REREAD_IDLE, REREAD_WINDOWS, REREAD_LINE, REREAD_LINE + 7, REREAD_LINE, REREAD_LINE,
           REREAD_LINE + 1, REREAD_LINE + 1, REREAD_LINE + 2, REREAD_VALID, first, last, run.once[2]))
    return run


def run_keystone(index):
    run = Run("keystone", "+test=keystone",
              "A keystone frame sampled in bands of eight lines at the top, the middle and the bottom. Near "
              "the top the picture is minified by up to 1.43 and pixels blend two levels, lower down they use "
              "level 0. The top band runs across the left edge of the trapezoid, so its first pixels have no "
              "source. A second frame, after a configuration change in blanking, looks at the top left corner of "
              "the picture mirrored and in steep perspective along x: w = 1 + 0.004 (x - 3000) before scaling, so "
              "the reciprocal changes by about 0.4% from one pixel to the next and lambda falls by an octave in "
              "250 pixels. The x derivative of u is negative and the y derivative of v leads.")
    transforms = model.test_transforms()
    run.transforms = ["keystone"]
    stream = run.stream
    registers = picture(index, 0, transforms["keystone"][0], base=WRAP_BASE)
    stream.configure(0, registers)
    stream.word(model.frame_start(0))
    raster = Raster(stream, (4,), 4)
    bands = ((60, 1100), (2100, 1500), (4300, 7000))
    for top, x0 in bands:
        for y in range(top, top + 8):
            raster.line(0, y, x0, 32)
    stream.word(model.frame_end(0))

    config = model.Config(registers)
    wrapped = 0
    both = 0
    for top, x0 in bands:
        for y in range(top, top + 8):
            for x in range(x0, x0 + 96):
                addresses = texel_addresses(config, x, y)
                low = sum(address < WRAP_BASE * 512 for address in addresses)
                wrapped += 0 < low == len(addresses)
                both += 0 < low < len(addresses)

    stream.configure(0, picture(index, 0, steep_perspective(3000, 1000, 100.0, 100.0, -0.4, 1.3, 0.004)))
    stream.word(model.frame_start(0))
    raster = Raster(stream, (4,), 8)
    for y in range(1000, 1008):
        raster.line(0, y, 3000, 16)
    stream.word(model.frame_end(0))

    # a level step between neighbouring pixels, in windows that the lane does not hold yet
    step = picture(index, 0, steep_perspective(3000, STEP_LINE, 1001.5, 1000.0, -0.8, 2.1, -0.001))
    single_beat_frame(stream, step, STEP_LINE, STEP_X)
    config = model.Config(step)
    first, second = (model.sample(config, STEP_X + i, STEP_LINE) for i in range(2))
    upper = first.levels[-1]
    lower = second.levels[0]
    if not (first.fraction and upper[0] == second.level and upper[1:5] == lower[1:5] and upper[1] >> 4 != upper[2] >> 4):
        raise SystemExit("keystone: pixels %d and %d of line %d do not read one straddled pair of windows at one level"
                         % (STEP_X, STEP_X + 1, STEP_LINE))

    run.notes.append("The pyramid starts %d tile rows of level 0 below the top of the 40-bit address space "
                     "(base0 = 0x%x), so level 0 from texel row %d on and every higher level lie past 2^40 and "
                     "wrap to the bottom of the space. %d source pixels read only wrapped addresses and %d read "
                     "addresses on both sides of 2^40." % (136, WRAP_BASE, 8 * 136, wrapped, both))
    run.notes.append(
        "A third frame steps up one level between two neighbouring pixels. It is mirrored with w = 1 - 0.001 "
        "(x - 3000) before scaling, so lambda rises along x, and dv/dy leads while u moves by %.2f texel a pixel "
        "at level %d. Pixel %d of line %d blends levels %d and %d (f = %d), and pixel %d lies in level %d alone. "
        "At level %d both read texel columns %d and %d, which lie in tile columns %d and %d, and rows %d and %d. "
        "Its one BEAT is the lane's first use of those windows, so the level %d lookup of pixel %d allocates both "
        "of them, and the lookup of pixel %d in the next cycle, at the same level, must find each column in the "
        "window just allocated for it, which the tags do not show yet (DR-19)."
        % (abs(second.derivative[0]) / 256.0 / 2 ** upper[0], upper[0], STEP_X, STEP_LINE, first.level,
           upper[0], first.fraction, STEP_X + 1, second.level, upper[0], upper[1], upper[2], upper[1] >> 4,
           upper[2] >> 4, upper[3], upper[4], upper[0], STEP_X, STEP_X + 1))

    # a lookup whose requests need most of the lane's request queue, right behind those of the pixel before
    queue = picture(index, 0, QUEUE_MATRIX, QUEUE_TILES, levels=6, bias=15)
    single_beat_frame(stream, queue, QUEUE_LINE, QUEUE_X)
    config = model.Config(queue)
    pixels = [model.sample(config, QUEUE_X + i, QUEUE_LINE) for i in range(3)]
    requests = [[len({c0 >> 4, c1 >> 4}) * len({r0 >> 3, r1 >> 3}) for _, c0, c1, r0, r1, _, _ in result.levels]
                for result in pixels]
    if not (requests[0] == [1, 4] and requests[1] == [4, 4] and pixels[0].levels[1][:5] == pixels[1].levels[1][:5]
            and pixels[1].levels[0][3] < pixels[0].levels[0][3]):
        raise SystemExit("keystone: the BEAT at x = %d of line %d needs %s row requests per pixel and level, not "
                         "[1, 4] and then four new ones" % (QUEUE_X, QUEUE_LINE, requests[:2]))
    lower, upper = pixels[1].levels
    run.cycle_limit = 2800
    run.notes.append(
        "A fourth frame is a perspective view of a picture of %d x %d tiles with six levels and a bias of +0.94 "
        "(register value 15), and holds one BEAT, at x = %d of line %d, on an otherwise idle engine. Every pixel "
        "blends levels %d and %d. Pixel 0 asks for one two-row request at level %d and, since its footprint at "
        "level %d straddles tile columns %d and %d and texel rows %d and %d of two tile rows, four one-row "
        "requests there. Pixel 1 reads the same texels at level %d, and at level %d its footprint straddles a tile "
        "column and a tile row in windows that pixel 0 did not open (columns %d and %d, rows %d and %d), so its "
        "first lookup asks for four more one-row requests, nine requests in the lane within a few cycles. Every "
        "pixel must be exact."
        % (QUEUE_TILES + (QUEUE_X, QUEUE_LINE, lower[0], upper[0], lower[0], upper[0], upper[1], upper[2],
                          upper[3], upper[4], upper[0], lower[0], lower[1], lower[2], lower[3], lower[4])))
    return run


def run_rotate_birdseye(index):
    run = Run("rotate_birdseye", "+test=rotate_birdseye",
              "A frame rotated 30 degrees over 16 lines of a narrow window, then a bird's-eye frame after a "
              "configuration change in blanking. Each rotated line crosses tile rows. The bird's-eye frame is "
              "magnified about five times at the top and minified by 1.2 at the bottom, where the corners have "
              "no source.")
    transforms = model.test_transforms()
    run.transforms = ["rotate", "birdseye"]
    stream = run.stream
    stream.configure(0, picture(index, 0, transforms["rotate"][0], bias=8))
    stream.word(model.frame_start(0))
    raster = Raster(stream, (4,), 8)
    for y in range(2000, 2016):
        raster.line(0, y, 3000, 24)
    stream.word(model.frame_end(0))
    stream.configure(0, picture(index, 0, transforms["birdseye"][0]))
    stream.word(model.frame_start(0))
    raster = Raster(stream, (8,))
    for y, x0 in ((20, 3000), (21, 3000), (4310, 400), (4311, 400)):
        raster.line(0, y, x0, 200)
    stream.word(model.frame_end(0))
    run.notes.append("The rotate frame uses a level-of-detail bias of +0.5 (register value 8), which turns its "
                     "lambda of about -0.3 into +0.2, so every rotated pixel blends levels 0 and 1.")

    # one BEAT whose last pixel asks for rows of one index at both levels
    steep = picture(index, 0, model.fixed_matrix(model.rotation(70.0, 0.8, 3840, 2160, 3000.3, 1500.6), 7680, 4320),
                    bias=12)
    single_beat_frame(stream, steep, ROW_MATCH_LINE, ROW_MATCH_X)
    config = model.Config(steep)
    pixels = [model.sample(config, ROW_MATCH_X + i, ROW_MATCH_LINE) for i in range(3)]
    lower = [result.levels[0] for result in pixels]
    upper = [result.levels[1] for result in pixels]
    rows_before = {row for level in lower[:2] + upper[:2] for row in level[3:5]}
    lower_new = lower[2][4]
    upper_new = upper[2][4]
    if not (lower[2][1] >> 4 == lower[2][2] >> 4 and upper[2][1] >> 4 != upper[2][2] >> 4
            and lower_new not in rows_before and upper_new not in rows_before
            and lower[2][3] in rows_before and upper[2][3] in rows_before and lower_new % 8 == upper_new % 8
            and {column >> 4 for level in upper[:2] for column in level[1:3]} == {upper[2][1] >> 4, upper[2][2] >> 4}):
        raise SystemExit("rotate_birdseye: the last pixel of the BEAT at x = %d of line %d does not ask for new rows "
                         "of one index at both levels" % (ROW_MATCH_X, ROW_MATCH_LINE))
    run.notes.append(
        "A last frame rotates by 70 degrees and magnifies by 1.25 with a bias of +0.75 (register value 12), so v "
        "moves by %.2f texel a pixel and every pixel blends levels 0 and 1 (f = %d). It has one BEAT, at x = %d "
        "of line %d, and no other lookup of the lane touches its windows. Its first pixel allocates the windows "
        "of level 0 and of level 1, where the footprint straddles tile columns %d and %d. Its last pixel needs row "
        "%d of level 0 in tile column %d and row %d of level 1 in both tile columns, and every other row that it "
        "reads has been asked for. Both new rows have index %d in their windows. The level 1 lookup comes one "
        "cycle after the level 0 lookup, whose request is for another window, and must still ask for row %d in "
        "tile column %d, because no later lookup of the lane does and the pixel would otherwise leave late."
        % (pixels[0].derivative[1] / 256.0, pixels[0].fraction, ROW_MATCH_X, ROW_MATCH_LINE, upper[2][1] >> 4,
           upper[2][2] >> 4, lower_new, lower[2][1] >> 4, upper_new, lower_new % 8, upper_new, upper[2][2] >> 4))

    # a trilinear rotation walking up the source rows, one BEAT every 31 to 36 cycles
    while len(stream) < last_beat_cycle(stream) + PICTURE_SETTLE:
        stream.idle()
    walk = picture(index, 2, WALK_MATRIX, WALK_TILES, levels=8, bias=-3)
    stream.configure(2, walk)
    first = stream.word(model.frame_start(2))
    stream.word(model.line_start(2, WALK_LINE))
    source = random.Random(WALK_SEED)
    for j in range(WALK_BEATS):
        stream.word(model.beat(2, WALK_X + 3 * j))
        stream.idle(source.randint(*WALK_IDLE))
    stream.word(model.frame_end(2))
    pixels, tops = walk_pixels(walk, WALK_BEATS, "walk frame")
    run.notes.append(
        "A fifth frame, on context 2 from cycle %d, rotates by about 122 degrees at a scale of 1.58 on a picture "
        "of %d x %d tiles with eight levels and a bias of -3/16 (register value -3). Line %d has %d BEATs from "
        "x = %d, x rising by 3, each followed by %d to %d idle cycles (seed %d), so one BEAT every %d to %d "
        "cycles, and each makes a span of its own. %d of its pixels have a source. Each blends levels 0 and 1 "
        "(f = 2), and its footprint starts about %.1f texel rows above that of the pixel before it at level 0 and %.1f rows above it at "
        "level 1, so every lookup of both levels opens a window. The output tile column changes every 16 pixels, "
        "so about five spans in turn share one tile column. Every pixel must be exact."
        % (first, WALK_TILES[0], WALK_TILES[1], WALK_LINE, WALK_BEATS, WALK_X, WALK_IDLE[0], WALK_IDLE[1],
           WALK_SEED, WALK_IDLE[0] + 1, WALK_IDLE[1] + 1, len(pixels),
           (tops[0][0] - tops[0][-1]) / (len(pixels) - 1.0), (tops[1][0] - tops[1][-1]) / (len(pixels) - 1.0)))

    # the same walk in runs of four BEATs, first on one context, then on two sharing the port
    source = random.Random(RUN_SEED)
    starts = []
    for contexts in ((2,), RUN_CONTEXTS):
        while len(stream) < last_beat_cycle(stream) + PICTURE_SETTLE:
            stream.idle()
        for ctx in contexts:
            registers = picture(index, ctx, WALK_MATRIX, WALK_TILES, levels=8, bias=-3)
            walk_pixels(registers, RUN_COUNT * RUN_BEATS, "runs of context %d" % ctx)
            stream.configure(ctx, registers)
        starts.append(len(stream))
        for ctx in contexts:
            stream.word(model.frame_start(ctx))
            stream.word(model.line_start(ctx, WALK_LINE))
        for r in range(RUN_COUNT):
            for ctx in contexts:
                for j in range(RUN_BEATS):
                    stream.word(model.beat(ctx, WALK_X + 3 * (RUN_BEATS * r + j)))
                stream.idle(source.randint(*RUN_IDLE))
        for ctx in contexts:
            stream.word(model.frame_end(ctx))
    run.cycle_limit = len(stream) + 100
    run.notes.append(
        "A sixth frame, on context 2 from cycle %d, repeats the walk of the fifth with the same pixels in %d runs "
        "of %d BEATs on consecutive cycles, each run followed by %d to %d idle cycles (seed %d), so each run is "
        "a span of %d BEATs. A seventh frame, from cycle %d, gives contexts %d and %d the same transform, each on "
        "its own pyramid, as two 4K outputs sharing the port. At each of the same positions it sends a run of "
        "context %d and then a run of context %d, and each run is followed by %d to %d idle cycles. Line setup "
        "gives some lanes two of these spans within the reuse delay of %d cycles while other lanes idle, and the "
        "windows of both must fit in the lane's 32 slots. Every pixel must be exact."
        % (starts[0], RUN_COUNT, RUN_BEATS, RUN_IDLE[0], RUN_IDLE[1], RUN_SEED, RUN_BEATS, starts[1],
           RUN_CONTEXTS[0], RUN_CONTEXTS[1], RUN_CONTEXTS[0], RUN_CONTEXTS[1], RUN_IDLE[0], RUN_IDLE[1],
           model.REUSE_DELAY))
    return run


def walk_pixels(registers, beats, name):
    """Source pixels of the walk along line WALK_LINE from WALK_X, with the top row of each level."""
    config = model.Config(registers)
    pixels = [model.sample(config, WALK_X + i, WALK_LINE) for i in range(3 * beats)]
    pixels = [result for result in pixels if result.levels]
    tops = [[result.levels[k][3] for result in pixels] for k in range(2)]
    if not (all(result.level == 0 and result.fraction == 2 for result in pixels)
            and all(tops[k][i + 1] <= tops[k][i] for k in range(2) for i in range(len(pixels) - 1))):
        raise SystemExit("rotate_birdseye: the source pixels of the %s do not all blend levels 0 and 1 "
                         "with f = 2 and walk up the source rows" % name)
    return pixels, tops


def run_contexts4k(index):
    run = Run("contexts4k", "+test=contexts4k",
              "Four 4K contexts with their own identity pictures, served in runs of four beats a context "
              "(contexts 0 and 1, an idle cycle, contexts 2 and 3, an idle cycle), so one cycle in nine is idle. "
              "Every context changes line inside the run, and context 2 ends its frame and starts the next one "
              "while the others stream. The words that change line or frame take the place of the idle cycle.")
    run.transforms = ["identity 4K x4"]
    stream = run.stream
    for ctx in range(4):
        stream.configure(ctx, picture(index, ctx, model.IDENTITY, TILES_4K))
    for ctx in range(4):
        stream.word(model.frame_start(ctx))
        stream.word(model.line_start(ctx, 100 + 500 * ctx))
    x = [300 * ctx for ctx in range(4)]
    sent = [0] * 4
    line = [0] * 4
    group = 0
    while len(stream) < 2440:
        pair = ((0, 1), (2, 3))[group % 2]
        group += 1
        for ctx in pair:
            for _ in range(4):
                stream.word(model.beat(ctx, x[ctx]))
                x[ctx] += 3
                sent[ctx] += 1
        words = []
        for ctx in pair:
            if sent[ctx] == 240:
                sent[ctx] = 0
                line[ctx] += 1
                x[ctx] = 300 * ctx + 6 * line[ctx]
                if ctx == 2 and line[ctx] == 1:
                    words += [model.frame_end(2), model.frame_start(2)]
                words.append(model.line_start(ctx, 100 + 500 * ctx + line[ctx]))
        for word in words:
            stream.word(word)
        if not words:
            stream.idle()
    for ctx in range(4):
        stream.word(model.frame_end(ctx))

    # LINE_START and BEAT alternating at one word a cycle, each BEAT on another tile
    source = random.Random(ALTERNATE_SEED)
    starts = []
    for ctx in (0, 1):
        stream.word(model.frame_start(ctx))
    for line_ctx in (0, 1):
        stream.idle(ALTERNATE_GAP)
        starts.append(len(stream))
        for column in source.sample(range(TILES_4K[0] // 3), ALTERNATE_PAIRS):
            stream.word(model.line_start(line_ctx, source.randrange(8 * TILES_4K[1])))
            stream.word(model.beat(0, 48 * column + 3 * source.randrange(3)))
    for ctx in (0, 1):
        stream.word(model.frame_end(ctx))
    run.cycle_limit = 3300
    run.notes.append(
        "After the four contexts, from cycle %d, context 0 gets %d pairs of words at one word a cycle: a "
        "LINE_START of context 0 with a random line, then a BEAT at a random tile column (x = 48j, 48j + 3 or "
        "48j + 6), each on another tile. From cycle %d the same follows with the LINE_STARTs on context 1, so "
        "the BEATs of context 0 all read its last line. The command path must take one word every cycle "
        "whatever the mix: no word may be lost or refused, every BEAT leaves at n + 384 and reads the line "
        "set just before it. Each section is %d cycles after the traffic before it, so that its fills "
        "(one 128-byte burst a BEAT, two 64-byte bursts when the rows straddle a tile row) have the fill bus "
        "to themselves." % (starts[0], ALTERNATE_PAIRS, starts[1], ALTERNATE_GAP))
    return run


def run_rate2376(index):
    run = Run("rate2376", "+test=rate2376",
              "Identity at 8K at 2.376 Gpix/s: one idle cycle in nine on average, with 5 to 11 beats between "
              "idles so that idles fall inside four-beat groups and close spans early.")
    stream = run.stream
    run.transforms = ["identity"]
    stream.configure(0, picture(index, 0, model.IDENTITY))
    stream.word(model.frame_start(0))
    raster = Raster(stream, GAPS_2376)
    for number, y in enumerate((3000, 3001, 3002)):
        raster.line(0, y, 1200 + 3 * number, 700)
    stream.word(model.frame_end(0))

    # one-beat spans far below the full rate
    source = random.Random(LOW_RATE_SEED)
    stream.idle(LOW_RATE_GAP)
    first = len(stream)
    stream.word(model.frame_start(0))
    for _ in range(LOW_RATE_PAIRS):
        start = len(stream)
        stream.word(model.line_start(0, source.randrange(8 * TILES_8K[1])))
        stream.word(model.beat(0, 3 * source.randrange(16 * TILES_8K[0] // 3)))
        stream.idle(start + LOW_RATE_SPACING - len(stream))
    stream.word(model.frame_end(0))
    run.cycle_limit = 3300
    run.notes.append(
        "A second frame from cycle %d sends %d pairs of a LINE_START at a random line and a BEAT at a random x, "
        "one pair every %d cycles, so each BEAT is a span of its own, almost always on tiles that no other span "
        "touches. That is one BEAT in %d cycles and about 60%% of the fill bus. A span holds a lane for 6 cycles, "
        "so a lane is free at every span. Spread over the six lanes, each lane opens one or two windows every %d "
        "cycles, far below its 32 windows in the reuse delay of %d cycles, and every pixel must be exact. A lane "
        "that took every span would need a window every %d cycles or so and run out of the 32 after about 30 spans."
        % (first, LOW_RATE_PAIRS, LOW_RATE_SPACING, LOW_RATE_SPACING, 6 * LOW_RATE_SPACING, model.REUSE_DELAY,
           LOW_RATE_SPACING))
    return run


def run_reset_main(index):
    run = Run("reset_main", "+test=reset_main",
              "rst_n alone is held low for 8 cycles in mid-traffic, with fills outstanding. BEATs go on during "
              "the reset and a BEAT comes in the first cycle after rst_n rises (context 0 is then invalid, so "
              "its pixels are no-source zeros). Context 0 is configured again and streams to the end.")
    transforms = model.test_transforms()
    run.transforms = ["translate", "identity"]
    stream = run.stream
    stream.configure(0, picture(index, 0, transforms["translate"][0]))
    stream.word(model.frame_start(0))
    raster = Raster(stream, GAPS_2376)
    y = 1500
    while len(stream) < 790:
        raster.line(0, y, 600, min(400, (790 - len(stream)) * 8 // 9))
        y += 1
    reset_start = len(stream)
    for j in range(8):
        stream.word(model.beat(0, 600 + 3 * j))
    stream.main_reset(reset_start, 8)
    stream.word(model.beat(0, 0))
    stream.configure(0, picture(index, 1, model.IDENTITY))
    stream.word(model.frame_start(0))
    raster = Raster(stream, GAPS_2376)
    y = 2500
    while len(stream) < 2380:
        raster.line(0, y, 1500, min(700, (2380 - len(stream)) * 8 // 9))
        y += 1
    stream.word(model.frame_end(0))
    hold = (reset_start - HOLD_EDGES, reset_start + 8 + DRAIN_HOLD)
    run.plusargs = "+test=reset_main +hold_ar=%d:%d" % hold
    run.late_windows.append((reset_start + 8, reset_start + 8 + DRAIN_HOLD + 500))
    run.notes.append(
        "Vanish rule: rst_n is low at edges %d to %d (R = %d). A BEAT captured while rst_n is low must vanish. "
        "A BEAT captured at edge n < R is due at n + 384: it must appear when n + 384 < R, it may vanish when "
        "R <= n + 384 < R + 32 (the 2-flop synchronizer, the reset pipeline to the lanes and the merge "
        "stages take a few edges, and 32 leaves a wide margin), and it must vanish when n + 384 >= R + 32, "
        "because the reset clears every beat still inside the engine. Source pixels of BEATs captured in "
        "the cycles after the reset may be late: the main side issues no fill until the fabric side has "
        "drained the bursts of before the reset (up to 280 ns), and the rows asked for meanwhile queue."
        % (reset_start, reset_start + 7, reset_start))
    run.notes.append(
        "The bench holds m_axi_arready low for the lines of edges %d to %d, so the AR that waits when rst_n "
        "falls is still waiting %d cycles after the reset, long after every burst issued before it has "
        "returned. The fabric side must not report itself drained while it holds that AR, and the main side "
        "must issue nothing until the AR has been accepted and its burst discarded. Source pixels of BEATs "
        "captured up to %d cycles after the reset may be late." % (hold + (DRAIN_HOLD, DRAIN_HOLD + 508)))
    return run


def run_reset_fabric(index):
    run = Run("reset_fabric", "+test=reset_fabric",
              "aresetn alone is held low for 16 main cycles in mid-traffic, while bursts are in flight and "
              "requests wait for the AR channel. Traffic goes on through the reset, so requests are waiting when "
              "aresetn rises and an AR is presented in the first cycles after it.")
    run.transforms = ["identity"]
    stream = run.stream
    stream.configure(0, picture(index, 0, model.IDENTITY))
    stream.word(model.frame_start(0))
    raster = Raster(stream, GAPS_2376)
    y = 700
    while len(stream) < 2400:
        raster.line(0, y, 2000, min(700, (2400 - len(stream)) * 8 // 9))
        y += 1
    stream.word(model.frame_end(0))
    reset_start = 1000
    stream.fabric_reset(reset_start, 16)
    late_end = reset_start + 16 + 500
    run.late_windows.append((reset_start - 390, late_end))
    run.notes.append(
        "aresetn is low at main edges %d to %d. Source pixels of BEATs captured from %d to %d may be late: "
        "their fills may be in flight at the reset (a BEAT asks for its rows about 340 cycles before it "
        "leaves), the lanes' pending rows are cancelled, and the rows asked for again queue behind the "
        "fabric side's return. Every other pixel must be exact and on time."
        % (reset_start, reset_start + 15, reset_start - 390, late_end))

    # a straddled 8K line across a stall of the address channel
    stream.configure(1, picture(index, 1, STRADDLE_SHIFT, levels=1))
    stream.word(model.frame_start(1))
    stream.word(model.line_start(1, STALL_LINE))
    first = len(stream)
    for j in range(STALL_BEFORE + STALL_CYCLES + STALL_RECOVERY + STALL_EXACT):
        stream.word(model.beat(1, 3 * j))
    stream.word(model.frame_end(1))
    hold = (first + STALL_BEFORE, first + STALL_BEFORE + STALL_CYCLES - 1)
    run.late_windows.append((hold[0] - 390, hold[1] + STALL_RECOVERY))
    run.notes.append(
        "Context 1 then translates by (-21.5, 0.5) and streams line %d at one BEAT a cycle from cycle %d, so "
        "every footprint reads texel rows %d and %d, which lie in two tile rows: each tile column takes two "
        "64-byte bursts, about 0.38 bursts a cycle and 100 in flight at the fabric's latency. The bench holds "
        "m_axi_arready low for the lines of edges %d to %d (%d cycles). Source pixels of BEATs captured from "
        "%d to %d may be late. The requests of the stall, at most 0.38 x (%d + 30) bursts, clear within about "
        "%d cycles even with every burst at 280 ns, since 127 IDs held for about 270 cycles carry 0.47 bursts "
        "a cycle. The last %d BEATs, from cycle %d, must be exact."
        % (STALL_LINE, first, STALL_LINE, STALL_LINE + 1, hold[0], hold[1], STALL_CYCLES, hold[0] - 390,
           hold[1] + STALL_RECOVERY, STALL_CYCLES, round(0.38 * (STALL_CYCLES + 30) / (127 / 270.0 - 0.38)),
           STALL_EXACT, hold[1] + STALL_RECOVERY + 1))

    # two full request queues under a hold, read again after it
    while len(stream) < last_beat_cycle(stream) + PICTURE_SETTLE:
        stream.idle()
    stream.configure(0, picture(index, 0, model.IDENTITY))
    stream.word(model.frame_start(0))
    columns = [[c for c in range(BACKLOG_FIRST_COLUMN, 480) if model.column_lane(16 * c, 6) == lane][:BACKLOG_BEATS]
               for lane in BACKLOG_LANES]
    stream.word(model.line_start(0, BACKLOG_LINE))
    burst = len(stream)
    for pair in zip(*columns):
        for column in pair:
            stream.word(model.beat(0, 16 * column + BACKLOG_OFFSET))
            stream.idle(BACKLOG_SPACING - 1)
    backlog_hold = (burst, burst + BACKLOG_HOLD - 1)
    while len(stream) <= backlog_hold[1] + HOLD_RECOVERY:
        stream.idle()
    reread = stream.word(model.line_start(0, BACKLOG_LINE))
    for pair in zip(*columns):
        for column in pair:
            stream.word(model.beat(0, 16 * column + BACKLOG_OFFSET))
            stream.idle(BACKLOG_IDLE)
    stream.word(model.frame_end(0))
    run.late_windows.append((backlog_hold[0] - 390, backlog_hold[1] + HOLD_RECOVERY))
    run.plusargs = "+test=reset_fabric +hold_ar=%d:%d,%d:%d" % (hold + backlog_hold)
    run.cycle_limit = 6000
    run.notes.append(
        "A last identity frame on context 0 sends line %d as %d single BEATs from cycle %d, one every %d cycles, "
        "at x = 16 c + %d for tile columns c that fold to lanes %d and %d in turn (%s and %s). Each lane takes a "
        "span every %d cycles, and each BEAT opens the windows of columns c and c + 1. The bench holds "
        "m_axi_arready low for the lines of edges %d to %d (%d cycles). The requests fill the request FIFO and "
        "both miss buffers, and each lane's request queue fills with eight lookups before the hold ends, so the "
        "lookups after them find no place. The backlog clears in fewer than the 96 cycles that start a "
        "withdrawal, so every row that a queued lookup set pending is requested and filled. Source pixels of "
        "BEATs captured from %d to %d may be late. From cycle %d, %d cycles after m_axi_arready is high again, "
        "the line is sent again with %d idle cycles after each BEAT, and every pixel must be exact. A request "
        "lost from a queue would leave its row pending with no fill to come, and the pixels that read the row "
        "again would leave late."
        % (BACKLOG_LINE, len(BACKLOG_LANES) * BACKLOG_BEATS, burst, BACKLOG_SPACING, BACKLOG_OFFSET,
           BACKLOG_LANES[0], BACKLOG_LANES[1], ", ".join(map(str, columns[0])), ", ".join(map(str, columns[1])),
           BACKLOG_SPACING * len(BACKLOG_LANES), backlog_hold[0], backlog_hold[1], BACKLOG_HOLD,
           backlog_hold[0] - 390, backlog_hold[1] + HOLD_RECOVERY, reread, reread - backlog_hold[1] - 1,
           BACKLOG_IDLE))
    return run


def run_framestart(index):
    run = Run("framestart", "+test=framestart",
              "Zoomed frames (8 times) on context 0, so a lane holds only a few windows a frame. Frames A and B, "
              "then C and D, start with the previous frame's fills outstanding. The picture changes every frame: "
              "A and C read pyramid P, B and D pyramid Q, and the picture generation goes up between B and C. "
              "Frame C has exactly the footprints of A and D those of B, so an engine that let frame n+2 hit the "
              "windows of frame n (one frame bit) would return the old generation. Frames E, F and G follow "
              "with m_axi_arready held low from the start of E until G has asked for its rows, so the bursts "
              "of E are still waiting at the port when G starts. G reads pyramid Q and asks, from another lane, "
              "for exactly the rows that E asked for from pyramid P, so an outstanding entry of E left open "
              "for merging would give G the texels of P.")
    transforms = model.test_transforms()
    run.transforms = ["zoom"]
    zoom = transforms["zoom"][0]
    stream = run.stream
    pictures = [picture(index, 0, zoom), picture(index, 1, zoom)]

    def frame():
        stream.word(model.frame_start(0))
        raster = Raster(stream, (6,))
        for y in range(2120, 2248, 16):
            raster.line(0, y, 3700, 30)
        stream.word(model.frame_end(0))

    def bases(pyramid):
        stream.configure(0, {i: v for i, v in pictures[pyramid].items() if i >= 0x20})

    def idle_until(cycle):
        while len(stream) < cycle:
            stream.idle()

    def span(y, x):
        stream.word(model.line_start(0, y))
        for j in range(HELD_SPAN_BEATS):
            stream.word(model.beat(0, x + 3 * j))

    stream.configure(0, pictures[0])
    frame()
    last_a = last_beat_cycle(stream)
    bases(1)
    start_b = len(stream)
    frame()
    bump = settle_and_bump(stream)
    bases(0)
    frame()
    bases(1)
    start_d = len(stream)
    frame()

    # frames E, F and G with the address channel held
    last_d = last_beat_cycle(stream)
    bases(0)
    idle_until(max(start_d + FRAME_SPACING, last_d + HOLD_CLEAR))
    start_e = len(stream)
    stream.word(model.frame_start(0))
    span(HELD_LINE, HELD_X)
    stream.word(model.frame_end(0))
    bases(1)
    idle_until(start_e + FRAME_SPACING)
    start_f = len(stream)
    stream.word(model.frame_start(0))
    span(HELD_LINE, HELD_X)
    stream.word(model.frame_end(0))
    bases(1)
    idle_until(start_f + FRAME_SPACING)
    start_g = len(stream)
    stream.word(model.frame_start(0))
    span(HELD_LINE + 64, HELD_X)
    span(HELD_LINE, HELD_X)
    last_g = last_beat_cycle(stream)
    stream.word(model.frame_end(0))
    hold = (start_e, last_g + HOLD_AFTER)
    run.late_windows.append((start_e, start_g - 1))

    # frames H, I and J at the shortest frame spacing, with the address channel held across I
    idle_until(max(start_g + FRAME_SPACING, hold[1] + HOLD_CLEAR))
    stale = []
    x = 0
    for number, (tiles, y) in enumerate(STALE_FRAMES):
        layout = registers(model.IDENTITY, tiles, model.pyramid_bases(tiles[0], tiles[1],
                                                                       STALE_BASE + number * STALE_STEP, 1), 1)
        stream.configure(0, layout)
        if stale:
            idle_until(stale[-1] + model.REUSE_DELAY)
        stale.append(len(stream))
        stream.word(model.frame_start(0))
        stream.word(model.line_start(0, y))
        if number + 1 < len(STALE_FRAMES):
            end = stale[-1] + model.REUSE_DELAY - len(layout) - 2
        else:
            end = stale[-1] + STALE_LAST_BEATS
        while len(stream) < end:
            stream.word(model.beat(0, x))
            x = (x + 3) % 600
        stream.word(model.frame_end(0))
    stale_hold = (stale[1] - STALE_HOLD_BEFORE, stale[2] + STALE_HOLD_AFTER)
    run.plusargs = "+test=framestart +hold_ar=%d:%d,%d:%d +merged=0:%d" % (hold + stale_hold + (start_e - 1,))
    run.late_windows.append((stale_hold[0] - 390, len(stream)))
    run.cycle_limit = 3400

    run.notes.append("Each line of a frame is 16 lines below the previous one (two texel rows), so every line "
                     "asks for new rows. Frame B starts in cycle %d, %d cycles after the last BEAT of A. The "
                     "picture generation goes up in cycle %d, %d cycles after the last BEAT of B, when no fill "
                     "is outstanding." % (start_b, start_b - last_a, bump, PICTURE_SETTLE))
    run.notes.append("The fills of frame A that are still outstanding when B starts must read pyramid P, from the "
                     "base addresses kept for A's frame bit, although B has already applied Q. The same holds for "
                     "C and D.")
    run.notes.append("The bench holds m_axi_arready low for the lines of edges %d to %d. E starts in cycle %d, "
                     "%d cycles after the last BEAT of D, when every burst of D has been accepted. E reads pyramid "
                     "P and F and G pyramid Q, with frame starts %d cycles apart. G sends a span of line %d first, "
                     "which takes the lane of its tile column, the lane that E's span of line %d took, so G's span "
                     "of that line goes to another lane. The pixels of E and F wait for bursts held past their lead "
                     "FIFO delay and may leave late. G must be exact."
                     % (hold[0], hold[1], start_e, start_e - last_d, FRAME_SPACING, HELD_LINE + 64, HELD_LINE))
    run.notes.append("Up to cycle %d (frames A to D) the bench also checks that no burst repeats the rows of an "
                     "earlier one that has returned no beat and has fewer than sixteen bursts after it. In these "
                     "zoomed frames every lane asks for the rows of a window shortly after the others, so each "
                     "such request must join the open burst." % (start_e - 1))
    run.notes.append(
        "Frames H, I and J then start at cycles %s, %d cycles apart, the shortest spacing that the command "
        "stream rules allow. Each reads an identity picture of one level from a pyramid of its own (base0 = "
        "0x%x, 0x%x and 0x%x): H and I are %d x %d tiles and J is %d x %d tiles. H and I each stream one line, "
        "%d and %d, at one BEAT a cycle at x rising by 3 modulo 600, and J streams %d BEATs of line %d. The "
        "bench holds m_axi_arready low for the lines of edges %d to %d, from %d cycles before I starts until "
        "%d cycles after J starts, so requests of H still wait when J, with H's frame bit, starts. Every burst "
        "must lie in a level of a pyramid that a FRAME_START has applied, which the bench checks in every run. "
        "A request of H addressed from J's configuration would read tile row %d of J's pyramid, which has %d. "
        "Source pixels of BEATs captured from cycle %d on may be late."
        % ((", ".join(str(cycle) for cycle in stale), model.REUSE_DELAY, STALE_BASE, STALE_BASE + STALE_STEP,
            STALE_BASE + 2 * STALE_STEP) + STALE_FRAMES[0][0] + STALE_FRAMES[2][0]
           + (STALE_FRAMES[0][1], STALE_FRAMES[1][1], STALE_LAST_BEATS, STALE_FRAMES[2][1], stale_hold[0],
              stale_hold[1], STALE_HOLD_BEFORE, STALE_HOLD_AFTER, STALE_FRAMES[0][1] >> 3, STALE_FRAMES[2][0][1],
              stale_hold[0] - 390)))
    run.outstanding_note = True
    return run


def run_fabric(index):
    run = Run("fabric", "+test=fabric +errors=1 +latency_ns=280 +reorder=1",
              "Identity shifted by half a texel to the left and up, so every pixel blends four texels from two "
              "rows, at 8K on three consecutive lines at one idle cycle in nine. The fabric returns fills after "
              "up to 280 ns, out of order and interleaved, with error responses. A second frame magnifies 3.3 "
              "times along x only, with a level-of-detail bias of +0.19 (register value 3), so every pixel blends "
              "levels 0 and 1 with f = 3. Its lines are placed so that every footprint at level 1 has texels from a "
              "row with an error response and from a row without, and v is offset so that fv is odd (9) at level 1. "
              "In the test picture the Y' values of two neighbouring texels of a row differ in parity, so the Y' "
              "sum of a footprint is even unless one of its rows reads zeros, and only then does the blend of "
              "the two levels carry from its lowest bit.")
    run.transforms = ["half texel"]
    stream = run.stream
    registers = picture(index, 0, HALF_TEXEL)
    stream.configure(0, registers)
    stream.word(model.frame_start(0))
    raster = Raster(stream, GAPS_2376)
    lines = (806, 807, 808)
    for y in lines:
        raster.line(0, y, 300, 520)
    stream.word(model.frame_end(0))
    run.row_error = model.error_row

    stretch = (round(0.3 * 65536), 0, round(1000.3 * 65536), 0, 65536, round(0.2 * 65536), 0, 0, 1 << 30)
    stream.configure(0, picture(index, 0, stretch, bias=3))
    stream.word(model.frame_start(0))
    raster = Raster(stream, (4,), 8)
    for y in (354, 694, 730, 1070, 1330):
        raster.line(0, y, 400, 32)
    stream.word(model.frame_end(0))

    config = model.Config(registers)
    hit = 0
    for y in lines:
        for x in range(300, 300 + 3 * 520):
            hit += any(model.error_row(address) for address in texel_addresses(config, x, y))
    run.notes.append(
        "Every beat of a 64-byte texel row at address A with ((A >> 6) %% 61) == 7 returns an error response, "
        "whichever burst carries it, and the lane writes zeros for it. The model therefore reads zero texels "
        "for exactly those rows, whatever the order of lookups and the grouping of rows into bursts. Line 807 "
        "straddles a tile row, so its rows 807 and 808 come in separate 64-byte bursts. %d of the %d source "
        "pixels read at least one zero row." % (hit, 3 * 520 * len(lines)))

    # windows filled in part, then a row of them held at the address channel
    while len(stream) < last_beat_cycle(stream) + PARTIAL_SETTLE:
        stream.idle()
    stream.configure(0, registers)
    stream.word(model.frame_start(0))
    stream.word(model.line_start(0, PARTIAL_LINE - 1))
    for column in PARTIAL_COLUMNS[-2:] + PARTIAL_COLUMNS:
        stream.word(model.beat(0, 16 * column + 13))
        stream.idle(SPAN_SPACING - 1)
    stream.word(model.line_start(0, PARTIAL_LINE))
    for column in PARTIAL_COLUMNS:
        stream.word(model.beat(0, 16 * column + 2))
        stream.idle(SPAN_SPACING - 1)
    filled = last_beat_cycle(stream)
    while len(stream) < filled + PARTIAL_FILL:
        stream.idle()
    first = len(stream)
    for column in PARTIAL_COLUMNS:
        stream.word(model.beat(0, 16 * column + 13))
        stream.idle(SPAN_SPACING - 1)
    straddle = last_beat_cycle(stream)
    stream.word(model.frame_end(0))
    while len(stream) < straddle + model.LATENCY + HOLD_AFTER:
        stream.idle()
    hold = (first, len(stream) - 1)
    run.plusargs = "%s +hold_ar=%d:%d" % (run.plusargs, hold[0], hold[1])
    run.late_windows.append((first, straddle))
    run.cycle_limit = 4000
    run.notes.append(
        "A third frame returns to the shifted identity, one BEAT a span. Line %d is read at x = 16 col + 13 for "
        "each even column col from %d to %d, which asks for tile columns %d to %d of texel rows %d and %d, and "
        "line %d at x = 16 col + 2, which asks for the even columns of rows %d and %d, so that each window of an "
        "odd column holds rows %d and %d only. Line %d starts with two more BEATs, at columns %d and %d, so that "
        "every pass over the columns follows spans of those columns and the lane choice gives every BEAT of a "
        "column the same lane. The bench then holds m_axi_arready low for the lines of edges %d to %d, while "
        "line %d is read again at x = 16 col + 13 for each even column: the last pixel of each of those BEATs "
        "straddles into the odd column and needs its row %d, which is requested and held past the pixel's "
        "read. That pixel may be late, but it must never show what the bank held before its row arrived."
        % (PARTIAL_LINE - 1, PARTIAL_COLUMNS[0], PARTIAL_COLUMNS[-1], PARTIAL_COLUMNS[0], PARTIAL_COLUMNS[-1] + 1,
           PARTIAL_LINE - 1, PARTIAL_LINE, PARTIAL_LINE, PARTIAL_LINE, PARTIAL_LINE + 1, PARTIAL_LINE - 1,
           PARTIAL_LINE, PARTIAL_LINE - 1, PARTIAL_COLUMNS[-2], PARTIAL_COLUMNS[-1], hold[0], hold[1],
           PARTIAL_LINE, PARTIAL_LINE + 1))
    return run


def run_nosource(index):
    run = Run("nosource", "+test=nosource",
              "No-source pixels: every context invalid after reset; w negative, below 2^-8, and at 2 and above; "
              "u beyond the 34-bit numerator and U beyond 26 bits; footprints outside level 0. Also the defined "
              "cases around them: minification past the last of three levels (clamped to level 2), a BEAT in "
              "vertical blanking (filtered with the active configuration), a CONFIG refused in mid-frame followed "
              "by a COMMIT without CONFIG (the shadow is applied as it is), and a main reset in mid-frame, after "
              "which every context is invalid again. The status flags see a refused word, a STATUS_CLEAR, a word "
              "with an undefined opcode and the reset.")
    stream = run.stream
    run.transforms = ["horizon", "outside", "minify 16", "overflow"]
    for ctx in range(4):
        for j in range(2):
            stream.word(model.beat(ctx, 3000 + 3 * j))
    scale = 1 << 16
    horizon = (round(3840 / 3000 * scale), 0, round((-2560 + 10) * scale),
               round(2000 / 3000 * scale), 0, round((-4000 / 3 + 5) * scale),
               round((1 << 30) / 3000), 0, round(-2000 / 3000 * (1 << 30)))
    outside = model.fixed_matrix(model.affine(1.0, 0.0, -4000.0, 0.0, 1.0, 0.0), 7680, 4320)
    minify = model.fixed_matrix(model.rotation(0.0, 16.0, 3840, 2160, 3840, 2160), 7680, 4320, 0.5)
    overflow = (20000 * scale, 0, 0, 0, 20000 * scale, 0, 0, 0, 1 << 29)
    stream.configure(0, picture(index, 0, horizon))
    stream.configure(1, picture(index, 1, outside))
    stream.configure(2, picture(index, 2, minify, levels=3))
    stream.configure(3, picture(index, 3, overflow))
    for ctx in range(4):
        stream.word(model.frame_start(ctx))
    raster = Raster(stream, (4,))
    raster.line(0, 100, 1990, 16)
    stream.idle(320)
    raster.line(0, 101, 7700, 160)
    raster.line(1, 200, 3900, 90)
    raster.line(2, 2100, 3780, 8)
    raster.line(3, 0, 0, 8)
    stream.idle(320)
    refused = stream.word(model.config_word(1, 0x02, 0))
    raster.line(1, 201, 3990, 20)
    stream.word(model.frame_end(1))
    raster.line(1, 202, 4100, 8)
    stream.word(model.commit(1))
    stream.word(model.frame_start(1))
    raster.line(1, 203, 4100, 40)
    stream.idle(100)
    stream.word(model.status_clear())
    stream.idle(100)
    undefined = stream.word(model.command(0x7))
    stream.idle(98)
    raster.line(1, 205, 4100, 40)
    stream.idle(40)
    reset_start = len(stream)
    stream.idle(6)
    stream.main_reset(reset_start, 6)
    stream.word(model.beat(1, 4100))
    raster = Raster(stream, (4,))
    raster.line(1, 204, 4103, 20)
    run.notes.append("The CONFIG in cycle %d (context 1, m02 := 0) is refused because context 1 is active, "
                     "and the word in cycle %d is refused because its opcode (0x7) is undefined. Each sets "
                     "st_packet_error." % (refused, undefined))
    run.status_table = True
    run.notes.append("The main reset holds rst_n low at edges %d to %d with every context active; the "
                     "BEATs of line 205 of context 1 just before it must vanish (rule of reset_main)."
                     % (reset_start, reset_start + 5))

    # after the reset: a refused index, w just above its minimum, a full tag store in lane 5
    stream.idle(40)
    unknown = stream.word(model.config_word(0, 0x12, 0))
    stream.idle(40)
    stream.word(model.line_start(0, LOW_W_LINE))
    stream.word(model.line_start(1, EVICT_LINE))
    low_w = model.fixed_matrix(model.affine(1.0, 0.0, 0.0, 0.0, 1.0, 0.0), 7680, 4320, LOW_W)
    stream.configure(0, picture(index, 0, low_w, bias=8))
    stream.configure(1, picture(index, 1, model.IDENTITY, bias=8))
    stream.configure(3, picture(index, 3, STEEP))
    stream.word(model.frame_start(0))
    stream.word(model.frame_start(1))
    stream.word(model.frame_start(3))
    first_group = len(stream)
    lane4 = {0: 32 * EVICT_COLUMN + 2, EVICT_GROUP: 32 * EVICT_COLUMN + 15}
    steps = [step for step in range(2 * SLOT_GROUPS) if model.column_lane(64 * step + 24, 8) < 6][:SLOT_GROUPS]
    for group, step in enumerate(steps):
        start = len(stream)
        for j in range(16):
            stream.word(model.beat(2, 3 * j))
        for j in range(4):
            stream.word(model.beat(1, lane4[group] + 3 * j) if group in lane4 else model.beat(2, 48 + 3 * j))
        for j in range(4):
            stream.word(model.beat(0, 64 * step + 24 + 3 * j))
        while len(stream) < start + SLOT_PERIOD:
            stream.idle()
    stream.word(model.frame_end(0))
    stream.word(model.frame_end(1))
    stream.word(model.line_start(3, 0))
    stream.word(model.beat(3, 0))
    stream.word(model.frame_end(3))
    run.notes.append("The word in cycle %d is a CONFIG of index 0x12, which is not in the register map, and "
                     "is refused although context 0 is in blanking." % unknown)
    run.notes.append(
        "From cycle %d, context 0 is an identity scaled by w = 3/512 (m22 = %d), inside the lowest octave of w "
        "that has a source, with a bias of +0.5 so that every pixel blends levels 0 and 1. Its first BEATs "
        "follow the frame start with no LINE_START after it, so they take the line set before the frame. "
        "Every %d cycles, five spans of the invalid context 2 take lanes 0 to 4 (they are on tile columns 0 to "
        "3, and a span whose lane is busy takes the next free lane above it), and one span of context 0, on "
        "texel row 0 of a window at both levels, takes lane 5. Those spans start at x = 64 s + 24 for s = %s, "
        "whose tile columns fold to a lane below 6 at eight lanes as well, so lanes 6 and 7 are passed over. "
        "Each of them needs four new windows (two tile columns at each level), so lane 5 holds 31 or 32 "
        "windows at once: its tag store is full "
        "without a late pixel." % (first_group, low_w[8], SLOT_PERIOD, " ".join(str(step) for step in steps)))
    run.notes.append(
        "Context 1 is the identity with the same bias, and takes lane 4 in the first group and again %d cycles "
        "later, in group %d. The first span (x = %d) leaves level 0 of tile column %d in slot 0 and level 1 of "
        "tile column %d in slot 1. The second span starts at x = %d: its first lookup hits slot 0 and asks for "
        "tile column %d of level 0 in the lowest slot that may be reused, slot 1, since that slot has aged. "
        "The level 1 lookup of the same pixel, in the next cycle, must then miss, because slot 1 no longer "
        "holds its window although the tags that it compared still showed it."
        % (EVICT_GROUP * SLOT_PERIOD, EVICT_GROUP, lane4[0], 2 * EVICT_COLUMN, EVICT_COLUMN,
           lane4[EVICT_GROUP], 2 * EVICT_COLUMN + 1))
    run.notes.append(
        "Context 3 maps pixel (0, 0) to texel (100, 100) with w = 1/4 and m00 = m11 = 32767, so its "
        "derivatives are about 2^17 texels a pixel and saturate rho in both directions. The level clamps "
        "to the last. Pixels 1 and 2 of that BEAT have U past 26 bits and no source.")

    # right and bottom edges of a small picture
    edge = picture(index, 2, HALF_TEXEL, EDGE_TILES, levels=3)
    stream.configure(2, edge)
    stream.word(model.frame_start(2))
    for y in EDGE_LINES:
        stream.word(model.line_start(2, y))
        for x in EDGE_BEATS:
            stream.word(model.beat(2, x))
            stream.idle(SPAN_SPACING - 1)
    stream.word(model.frame_end(2))
    config = model.Config(edge)
    run.notes.append(
        "Context 2 then reads a picture of %d x %d tiles (%d x %d texels) through an identity shifted by half "
        "a texel, so that every footprint has fu = fv = 8. Its BEATs come one every %d cycles, so each forms "
        "a span of its own. Lines %d to %d cross the right edge (pixel %d clamps c1, "
        "pixels %d and up are outside) and reach the bottom: line %d clamps r1 to row %d, and line %d is "
        "outside, so its pixels have no source. An engine that took the picture as one tile row taller "
        "would read row %d in line %d and give line %d a source."
        % (EDGE_TILES + (config.width, config.height, SPAN_SPACING, EDGE_LINES[0], EDGE_LINES[-1],
                         config.width - 1, config.width, config.height - 1, config.height - 1, config.height, config.height,
                         config.height - 1, config.height)))

    run.slot_limit = 32
    return run


def run_overload(index):
    run = Run("overload", "+test=overload",
              "Minification by 6 and rotation by 45 degrees at one beat a cycle about the centre: every pixel "
              "blends levels 2 and 3 and a span touches several windows at each level, far beyond the fill bus "
              "and the 32 slots. Late pixels are expected and every source pixel may be late, but a pixel that "
              "leaves on time must be exact.")
    transforms = model.test_transforms()
    run.transforms = ["overload"]
    run.strict = False
    run.cycle_limit = 26000
    stream = run.stream
    stream.configure(0, picture(index, 0, transforms["overload"][0], levels=6))
    stream.word(model.frame_start(0))
    raster = Raster(stream)
    for y in (2100, 2101, 2102):
        raster.line(0, y, 3360, 320)
    for y in (2240, 2241):
        raster.line(0, y, 3400, 300)
    stream.word(model.frame_end(0))

    # identity with no address taken, so every pixel is late and st_late_count saturates
    first = len(stream)
    stream.configure(0, picture(index, 0, model.IDENTITY))
    stream.word(model.frame_start(0))
    raster = Raster(stream)
    for number in range(SATURATE_LINES):
        raster.line(0, 3000 + number, 0, 2560)
    stream.word(model.frame_end(0))
    run.plusargs = "+test=overload +hold_ar=%d:%d" % (first, len(stream))
    run.late_windows.append((0, len(stream)))
    run.notes.append("From cycle %d the bench holds m_axi_arready low to the end of the commands, while an "
                     "identity frame streams %d full 8K lines at one beat a cycle. No fill returns, so every pixel "
                     "of it leaves late, and st_late_count reaches its limit of 65535 and stays there."
                     % (first, SATURATE_LINES))
    return run


RUNS = (run_workload, run_scale_translate, run_keystone, run_rotate_birdseye, run_contexts4k, run_rate2376,
        run_reset_main, run_reset_fabric, run_framestart, run_fabric, run_nosource, run_overload)


# checks of a built run

def check_run(run, beats, events, estimate):
    problems = []
    if len(run.stream) > run.cycle_limit:
        problems.append("%d command cycles, more than %d" % (len(run.stream), run.cycle_limit))
    for event in events:
        if event.kind == "picture":
            before = [r.cycle for r in beats if r.cycle < event.cycle]
            if before and event.cycle - max(before) < PICTURE_SETTLE:
                problems.append("picture change in cycle %d only %d cycles after a BEAT"
                                % (event.cycle, event.cycle - max(before)))
            if not event.blanking:
                problems.append("picture change in cycle %d outside vertical blanking" % event.cycle)
    if run.strict and estimate.late:
        problems.append("the estimate finds %d pixels without a slot in a run without late pixels" % estimate.late)
    if run.strict and estimate.peak_slot > run.slot_limit:
        problems.append("the estimate needs %d slots in a lane, more than %d" % (estimate.peak_slot, run.slot_limit))
    if run.strict and estimate.peak_share > STRICT_SHARE:
        problems.append("the estimate uses %.2f of the fill bus" % estimate.peak_share)
    if run.once is not None:
        ctx, lines, expected = run.once
        frame = max(key[1] for key in estimate.line_bytes if key[0] == ctx)
        count = sum(estimate.line_bytes.get((ctx, frame, y), 0) for y in lines)
        if count != expected:
            problems.append("the estimate reads %d bytes in the last frame of context %d, not %d"
                            % (count, ctx, expected))
    started = {}
    for event in events:
        if event.kind == "flip":
            if event.ctx in started and event.cycle - started[event.ctx] < MIN_FRAME:
                problems.append("context %d starts a frame in cycle %d, %d cycles after the previous one"
                                % (event.ctx, event.cycle, event.cycle - started[event.ctx]))
            started[event.ctx] = event.cycle
        elif event.kind == "main_reset":
            started = {}
    return problems


def build(function, index):
    run = function(index)
    beats, events, refused, clears, resets = model.decode(run.stream)
    model.expected_pixels(beats, run.row_error)
    model.mark_flags(beats, resets["main"], run.late_windows)
    estimate = model.FillEstimate().run(events)
    problems = check_run(run, beats, events, estimate)
    if problems:
        raise SystemExit("%s: %s" % (run.name, "; ".join(problems)))
    run.beats = beats
    run.estimate = estimate
    run.refused = refused
    run.clears = clears
    run.resets = resets
    return run


# full-frame figures of the test transforms

FRAME_BANDS = (4, 860, 1720, 2580, 3440, 4310)
FRAME_LINE_CYCLES = 2560 + 320 + 1


class FrameFigures:
    def __init__(self, label, text, lines, estimate, cycles_per_line):
        self.label = label
        self.text = text
        self.estimate = estimate
        self.bytes = [estimate.line_bytes.get(line, 0) for line in lines]
        self.pixels = [estimate.line_pixels.get(line, 0) for line in lines]
        self.worst = max(self.bytes)
        self.mean = sum(self.bytes) / len(self.bytes)
        self.share = self.worst / (32.0 * cycles_per_line)


def frame_figures_8k(label, text, matrix, gaps=(8,), bias=0, levels=8):
    stream = model.CommandStream()
    stream.configure(0, picture(20, 0, matrix, levels=levels, bias=bias))
    stream.word(model.frame_start(0))
    raster = Raster(stream, gaps)
    for y in FRAME_BANDS:
        for line in (y, y + 1):
            raster.line(0, line, 0, 2560)
    _, events, _, _, _ = model.decode(stream)
    estimate = model.FillEstimate().run(events)
    lines = [(0, 1, y + 1) for y in FRAME_BANDS]
    cycles = 2561 if gaps is None else FRAME_LINE_CYCLES
    return FrameFigures(label, text, lines, estimate, cycles)


def frame_figures_4k():
    stream = model.CommandStream()
    for ctx in range(4):
        stream.configure(ctx, picture(20, ctx, model.IDENTITY, TILES_4K))
        stream.word(model.frame_start(ctx))
    bands = (4, 1076, 2150)
    for y in bands:
        for line in (y, y + 1):
            for ctx in range(4):
                stream.word(model.line_start(ctx, line))
            for group in range(320):
                for pair in ((0, 1), (2, 3)):
                    for ctx in pair:
                        for j in range(4):
                            stream.word(model.beat(ctx, 12 * group + 3 * j))
                    stream.idle()
    _, events, _, _, _ = model.decode(stream)
    estimate = model.FillEstimate().run(events)
    lines = [(ctx, 1, y + 1) for y in bands for ctx in range(4)]
    figures = FrameFigures("identity 4K x4", "four 4K contexts, runs of four beats, one idle in nine",
                           lines, estimate, 4 * 1280 * 9 // 8)
    figures.worst = max(sum(figures.bytes[4 * i:4 * i + 4]) for i in range(len(bands)))
    figures.mean = sum(figures.bytes) / len(bands)
    figures.share = figures.worst / (32.0 * 4 * 1280 * 9 // 8)
    return figures


def frame_table():
    transforms = model.test_transforms()
    table = [frame_figures_8k("identity 1/1", "identity at one beat a cycle", model.IDENTITY, None)]
    for name in ("identity", "scale", "translate", "keystone", "rotate", "birdseye", "zoom"):
        matrix, text = transforms[name]
        table.append(frame_figures_8k(name, text, matrix))
    table.append(frame_figures_4k())
    return table


# output

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def matrix_text(config):
    return " ".join(str(value) for value in config.matrix)


def word_name(data):
    op = data >> 60
    if op == model.OP_STATUS_CLEAR:
        return "STATUS_CLEAR"
    if op == model.OP_CONFIG:
        return "CONFIG of context %d" % ((data >> 56) & 3)
    if op == model.OP_COMMIT:
        return "COMMIT of context %d" % ((data >> 56) & 3)
    return "undefined opcode 0x%x" % op


def status_text(run, late):
    """Expected st_packet_error over the run, in windows clear of every cause by STATUS_SETTLE edges."""
    if late or "+errors=1" in run.plusargs:
        raise SystemExit("%s: the status table needs a run without late pixels or error responses" % run.name)
    changes = [(0, 0)] + model.packet_error_changes(run.refused, run.clears, run.resets["main"])
    for (first, _), (second, _) in zip(changes, changes[1:]):
        if second - first <= 2 * STATUS_SETTLE:
            raise SystemExit("%s: status causes in cycles %d and %d are too close" % (run.name, first, second))
    lines = ["Expected status outputs. st_late, st_late_count and st_fill_error stay 0 for the whole run, "
             "because no pixel may be late and no fill returns an error. st_packet_error must hold each value "
             "below at every edge from %d edges after its cause until the edge of the next cause, and to the "
             "end of the drain after the last one." % STATUS_SETTLE, "",
             "  cause edge  cause                   st_packet_error  holds at edges"]
    for number, (cycle, value) in enumerate(changes):
        if number == 0:
            cause, first = "start of the run", 0
        elif any(start == cycle for start, _ in run.resets["main"]):
            cause, first = "rst_n low", cycle + STATUS_SETTLE
        else:
            cause, first = word_name(run.stream.cycles[cycle].data), cycle + STATUS_SETTLE
        last = "%d" % changes[number + 1][0] if number + 1 < len(changes) else "end"
        lines.append("  %10d  %-22s  %15d  %d to %s" % (cycle, cause, value, first, last))
    return lines


def run_text(run, frames):
    beats = run.beats
    pixels = 3 * len(beats)
    source = sum(sum(record.source) for record in beats)
    late = sum(sum(record.late_allowed) for record in beats)
    may = sum(record.may_vanish for record in beats)
    must = sum(record.must_vanish for record in beats)
    estimate = run.estimate
    lines = ["Generated by model/gen_cases.py.", "",
             "%s (%s)" % (run.name, run.plusargs), "", run.purpose, ""]
    lines += [note for note in run.notes]
    if run.notes:
        lines.append("")
    lines.append("Commands: %d cycles, then the bench drains for at least 400 idle cycles. %d BEATs, %d pixels, "
                 "%d with a source. %d pixels may be late, %d BEATs may vanish and %d must vanish."
                 % (len(run.stream), len(beats), pixels, source, late, may, must))
    if run.refused:
        lines.append("Refused words in cycles: %s." % " ".join(str(n) for n in run.refused))
    if run.status_table:
        lines += [""] + status_text(run, late)
    lines += ["", "Matrices as applied (m00 m01 m02 m10 m11 m12 m20 m21 m22):"]
    seen = []
    for record in beats:
        if record.valid and not record.in_reset and record.config not in seen:
            seen.append(record.config)
            lines.append("  context %d, frame %d: %s (levels %d, bias %d)"
                         % (record.ctx, record.frames, matrix_text(record.config), record.config.levels,
                            record.config.bias))
    lines += ["", "Fill estimate of this run (6 lanes, 32 slots, fills back 270 cycles after the request):",
              "  context  frame  line  source pixels  bytes  bytes a pixel"]
    for key in sorted(estimate.line_pixels):
        count = estimate.line_bytes.get(key, 0)
        lines.append("  %7d  %5d  %4d  %13d  %5d  %13.1f" % (key + (estimate.line_pixels[key], count,
                                                                     count / float(estimate.line_pixels[key]))))
    lines.append("  Peak slots per lane: %s. Pixels that find no free slot: %d. Peak outstanding bursts: %d. "
                 "Peak share of the fill bus over %d cycles: %.2f. Longest wait for a lane: %d cycles."
                 % (" ".join(str(n) for n in estimate.peak_slots), estimate.late, estimate.peak_outstanding,
                    estimate.window, estimate.peak_share, estimate.max_wait))
    if run.outstanding_note:
        lines.append("  Outstanding bursts at each frame start: %s."
                     % ", ".join("%d (cycle %d)" % (count, cycle) for cycle, _, count in estimate.flips))
    rows = [figures for figures in frames if figures.label in run.transforms]
    if rows:
        lines += ["", "Full 8K frame of the same transform at 2.376 Gpix/s (second line of six bands):"]
        for figures in rows:
            lines.append("  %s: worst line %d bytes (%.2f of the fill bus), mean %d bytes, peak slots %d, "
                         "pixels without a slot %d." % (figures.label, figures.worst, figures.share,
                                                        figures.mean, figures.estimate.peak_slot,
                                                        figures.estimate.late))
    return lines


def frame_report(frames):
    header = ("transform", "worst line B", "mean line B", "fill bus", "peak slots", "no slot", "bursts",
              "window share")
    rows = []
    for figures in frames:
        estimate = figures.estimate
        rows.append((figures.label, "%d" % figures.worst, "%d" % figures.mean, "%.2f" % figures.share,
                     "%d" % estimate.peak_slot, "%d" % estimate.late, "%d" % estimate.peak_outstanding,
                     "%.2f" % estimate.peak_share))
    return rst_table(header, rows)


def line_report(frames):
    header = ("transform",) + tuple("line %d" % (y + 1) for y in FRAME_BANDS)
    rows = []
    for figures in frames:
        if len(figures.bytes) == len(FRAME_BANDS):
            rows.append((figures.label,) + tuple("%d" % count for count in figures.bytes))
    return rst_table(header, rows)


def run_report(runs):
    header = ("run", "cycles", "beats", "source px", "late ok", "may vanish", "must vanish", "worst B/px",
              "peak slots", "no slot")
    rows = []
    for run in runs:
        estimate = run.estimate
        worst = max([estimate.line_bytes.get(k, 0) / float(n) for k, n in estimate.line_pixels.items()] or [0])
        rows.append((run.name, "%d" % len(run.stream), "%d" % len(run.beats),
                     "%d" % sum(sum(r.source) for r in run.beats),
                     "%d" % sum(sum(r.late_allowed) for r in run.beats),
                     "%d" % sum(r.may_vanish for r in run.beats), "%d" % sum(r.must_vanish for r in run.beats),
                     "%.1f" % worst, "%d" % estimate.peak_slot, "%d" % estimate.late))
    return rst_table(header, rows)


def rst_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


README = """\
Bench vectors
=============

The bench vectors in this folder are generated by ``model/gen_cases.py`` from the reference model
``model/dve_model.py``, and must not be edited by hand. Regenerate them from the repository root with::

    python3 model/gen_cases.py

The folder ``flow/`` is not generated. It holds hand-written constraint files with deliberate faults (an
unconstrained endpoint, a constraint that matches nothing), which the flow's own checks must reject. The
generator neither writes nor removes them, and ``make check-cases`` leaves them out of its comparison.

``python3 model/gen_cases.py --report`` prints the run table and the fill estimate of the test transforms.

Each run NAME has three files. ``NAME.cmd.hex`` holds one 68-bit line per main-clock cycle and
``NAME.exp.hex`` one 200-bit line per BEAT, both in ``$readmemh`` format without comments. ``NAME.txt``
describes the run, lists its matrices and gives the model's fill bytes per line and peak slots per lane.
The ``nosource`` run also lists the expected status outputs, with the edges at which each value must hold.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="store_true", help="print the run table and the transform table")
    parser.add_argument("--output", default=CASES, help="folder for the vectors (default tests/cases)")
    args = parser.parse_args()

    frames = frame_table()
    runs = [build(function, index) for index, function in enumerate(RUNS)]

    # the hold window lives in the plusargs, which the sign-off lists must carry
    plusargs = [run.plusargs for run in runs]
    for path in DESIGNS:
        with open(path) as handle:
            listed = json.load(handle)["bench"]["plusargs"]
        if listed != plusargs:
            raise SystemExit("%s: bench plusargs %s differ from the generated runs %s" % (path, listed, plusargs))

    os.makedirs(args.output, exist_ok=True)
    for run in runs:
        base = os.path.join(args.output, run.name)
        write_lines(base + ".cmd.hex", run.stream.hex_lines())
        write_lines(base + ".exp.hex", [model.beat_line(record) for record in run.beats])
        write_lines(base + ".txt", run_text(run, frames))
    with open(os.path.join(args.output, "README.rst"), "w") as handle:
        handle.write(README)

    if args.report:
        print("\n".join(run_report(runs)))
        print()
        print("\n".join(frame_report(frames)))
        print()
        print("\n".join(line_report(frames)))
    else:
        print("wrote %d runs to %s" % (len(runs), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
