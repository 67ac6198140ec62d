#!/usr/bin/env python3
# ====================================================================
# gen_cases.py
# Testbench case files and workload statistics
# ====================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cls_model as model
from cls_model import Case, Frame


CASE_DIR      = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
THRESHOLD     = 20
PEAK_LOW      = 300
PEAK_HIGH     = 4000
WORKLOAD_RATE = 1010
STRESS_RATE   = 983
NEIGHBOURS    = [(dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1) if dr or dc]

# Footprint sizes 1 to 25, weighted for a mean of about 9 once placed
SIZE_WEIGHTS  = [math.exp(-(size - 1) / 15) for size in range(1, 26)]


# ====================================================================
# Shapes
# ====================================================================

def grow_footprint(rng, size):
    members = {(0, 0)}
    while len(members) < size:
        candidates = {}
        for row, col in members:
            for dr, dc in NEIGHBOURS:
                spot = (row + dr, col + dc)
                if spot in members or abs(spot[0]) > 2 or abs(spot[1]) > 2:
                    continue
                touching = sum((spot[0] + r, spot[1] + c) in members
                               for r, c in ((0, 1), (0, -1), (1, 0), (-1, 0)))
                candidates[spot] = touching * touching + 1
        spots = sorted(candidates)
        members.add(rng.choices(spots, [candidates[s] for s in spots])[0])
    return members


def ring_distances(members):
    distance = {(0, 0): 0}
    frontier = [(0, 0)]
    while frontier:
        following = []
        for row, col in frontier:
            for dr, dc in NEIGHBOURS:
                spot = (row + dr, col + dc)
                if spot in members and spot not in distance:
                    distance[spot] = distance[(row, col)] + 1
                    following.append(spot)
        frontier = following
    return distance


def single_peak(rng, members, threshold=THRESHOLD, peak=None):
    # Samples fall by at least one step a ring, so the seed is the only peak.
    distance = ring_distances(members)
    rings = max(distance.values()) + 1
    if peak is None:
        peak = rng.randint(max(PEAK_LOW, threshold + 2 * rings + 2), PEAK_HIGH)
    step = (peak - threshold - 1) // rings
    shape = {}
    for spot, ring in distance.items():
        shape[spot] = peak if ring == 0 else peak - ring * step - rng.randrange(step)
    return shape


def electron(rng, size=None, threshold=THRESHOLD):
    if size is None:
        size = rng.choices(range(1, 26), SIZE_WEIGHTS)[0]
    return single_peak(rng, grow_footprint(rng, size), threshold)


def square(rng, side=5, threshold=THRESHOLD):
    half = side // 2
    members = {(r, c) for r in range(-half, side - half) for c in range(-half, side - half)}
    return single_peak(rng, members, threshold)


def random_samples(rng, members, low=THRESHOLD + 1, high=PEAK_HIGH):
    return {spot: rng.randint(low, high) for spot in sorted(members)}


def lattice():
    # Peaks on even rows and columns, joined by seven diagonal connectors
    connectors = [(1, 1), (1, 3), (3, 5), (3, 7), (5, 9), (5, 11), (5, 13)]
    shape = {}
    for index, (row, col) in enumerate(connectors):
        shape[(row, col)] = 100 + index
        for dr in (-1, 1):
            for dc in (-1, 1):
                shape[(row + dr, col + dc)] = 0
    peaks = sorted(spot for spot, value in shape.items() if value == 0)
    for index, spot in enumerate(peaks):
        shape[spot] = 1000 + 37 * index
    return shape


def spiral(rng, arm=6):
    row, col = 0, 0
    spots = [(0, 0)]
    lengths = [arm, arm, arm - 2, arm - 2, arm - 4, arm - 4]
    for turn, length in enumerate(lengths):
        dr, dc = [(0, 1), (1, 0), (0, -1), (-1, 0)][turn % 4]
        for _ in range(length):
            row, col = row + dr, col + dc
            spots.append((row, col))
    return random_samples(rng, spots)


def u_shape(rng, height=5, width=5):
    spots = {(r, 0) for r in range(height)} | {(r, width - 1) for r in range(height)}
    spots |= {(height - 1, c) for c in range(width)}
    return random_samples(rng, spots)


def comb_shape(rng, teeth=4, height=4):
    spots = {(r, 2 * t) for t in range(teeth) for r in range(height)}
    spots |= {(height, c) for c in range(2 * teeth - 1)}
    return random_samples(rng, spots)


def staircase(rng):
    # Columns of rows 0 to 4 that merge a leg into an already merged root
    rows = [{1, 2, 3}, {0, 4}, {0, 2, 4}, {0, 2, 3}, {0, 2}]
    spots = {(r, c) for r, cols in enumerate(rows) for c in cols}
    return random_samples(rng, spots)


def hook(rng, span=None):
    # The run start in the last row takes its NE label, which the row's
    # first pixel has just moved, and folds an unrelated NW pixel into it
    if span is None:
        span = rng.randint(3, 8)
    spots = {(0, c) for c in range(span + 2)}
    spots |= {(1, 0), (1, span + 1), (2, 0), (2, span - 1), (2, span + 1), (3, 0), (3, span)}
    return random_samples(rng, spots)


def dense_blob(rng, height, width, fill=0.6):
    spots = {(r, c) for r in range(height) for c in range(width) if rng.random() < fill}
    spots.add((0, 0))
    return random_samples(rng, spots)


def track(peaks, length=20, low=200, high=2000):
    shape = {}
    for row in range(length):
        nearest = min(abs(row - peak) for peak in peaks)
        shape[(row, 0)] = max(low, high - 150 * nearest) - row % 2
    return shape


def descending_track(length, vertical=False, reverse=False):
    samples = [3000 - 60 * step for step in range(length)]
    if reverse:
        samples.reverse()
    return {((step, 0) if vertical else (0, step)): sample for step, sample in enumerate(samples)}


def weak_peak(rank, vertical=False):
    # A strong run of `rank` pixels, a valley pixel and a weak peak, which
    # therefore lands in scratch slot `rank`. The valley ascends to the
    # strong side, past the weak peak beside it, and ranks just below the
    # peak, so it is assigned before the peak's own tail.
    tail = min(2, model.SPLIT_MAX - 2 - rank)
    samples = [3000 - 20 * step for step in range(rank)] + [60, 500]
    samples += [50 - 10 * step for step in range(tail)]
    return {((step, 0) if vertical else (0, step)): sample for step, sample in enumerate(samples)}


# Row-label replacement. A bar across a whole lane gives every previous-row
# entry one label. The row below moves the cluster at lane column 0, and
# later pixels read the replaced entries at every distance. The bar
# reaches 40 columns into each neighbour, whose part is then oversize too.
BAR_REACH = 40


def lane_bar(rng, strip):
    first = max(0, 128 * strip - BAR_REACH)
    last = min(model.PADDED_COLS - 1, 128 * strip + model.LANE_COLS - 1 + BAR_REACH)
    return {(0, padded - 128 * strip): rng.randint(100, 1200) for padded in range(first, last + 1)}


def replaced_previous_row(rng, strip, odd):
    # Singles at lane columns 0 and then every odd column from 3, or every
    # even column, read previous-row entries 3, 5, ... 133 or 2, 4, ... 132
    shape = lane_bar(rng, strip)
    columns = [0] + list(range(3, model.LANE_COLS, 2)) if odd else range(0, model.LANE_COLS, 2)
    for col in columns:
        shape[(1, col)] = rng.randint(100, 1200)
    return shape


def replaced_current_row(rng, strip, start):
    # A fresh run at `start` folds the row's moved label when its NE
    # neighbour (lane column start + 2) is reached, so the entries of the
    # row's singles, from distance 134 - start on, are replaced again
    # and read by the singles of the next row
    shape = lane_bar(rng, strip)
    singles = range(0, start - 1, 2)
    for row in (1, 2, 3):
        for col in singles:
            shape[(row, col)] = rng.randint(100, 1200)
    shape[(1, start + 2)] = rng.randint(100, 1200)
    shape[(2, start)] = rng.randint(100, 1200)
    shape[(2, start + 1)] = rng.randint(100, 1200)
    return shape


# ====================================================================
# Placement
# ====================================================================

class Canvas:
    def __init__(self):
        self.pixels = {}
        self.blocked = set()

    def fits(self, shape, row, col, low=model.HALO, high=model.HALO + model.TILE_COLS - 1,
             isolated=True):
        for (dr, dc) in shape:
            spot = (row + dr, col + dc)
            if not 0 <= spot[0] < model.FRAME_ROWS or not low <= spot[1] <= high:
                return False
            if isolated and spot in self.blocked:
                return False
            if not isolated and spot in self.pixels:
                return False
        return True

    def place(self, shape, row, col):
        if not self.fits(shape, row, col, low=0, high=model.PADDED_COLS - 1):
            raise RuntimeError(f"directed shape at row {row} column {col} does not fit")
        self.put(shape, row, col)

    def put(self, shape, row, col):
        for (dr, dc), sample in shape.items():
            spot = (row + dr, col + dc)
            self.pixels[spot] = sample
            for nr, nc in NEIGHBOURS + [(0, 0)]:
                self.blocked.add((spot[0] + nr, spot[1] + nc))

    def add(self, shape, row, col):
        for (dr, dc), sample in shape.items():
            spot = (row + dr, col + dc)
            self.pixels[spot] = min(model.SAMPLE_MAX, self.pixels.get(spot, 0) + sample)


def peak_spot(shape):
    return max(shape, key=lambda spot: (shape[spot], -spot[0], -spot[1]))


def scatter(rng, canvas, count, make, strip=None, isolated=True, rows=(0, model.FRAME_ROWS)):
    placed = []
    attempts = 0
    while len(placed) < count:
        attempts += 1
        if attempts > 200 * count:
            raise RuntimeError("cannot place shapes at this density")
        shape = make(rng)
        peak_row, peak_col = peak_spot(shape)
        if strip is None:
            padded = rng.randrange(model.HALO, model.HALO + model.TILE_COLS)
        else:
            padded = 128 * strip + rng.randrange(model.OWN_FIRST, model.OWN_LAST + 1)
        row = rng.randrange(rows[0], rows[1])
        if not canvas.fits(shape, row - peak_row, padded - peak_col, isolated=isolated):
            continue
        canvas.put(shape, row - peak_row, padded - peak_col)
        placed.append((row, padded, shape))
    return placed


def place_inside(rng, canvas, shape, strip, lane_cols=(6, 127)):
    # Anywhere in the strip's own columns, clear of both neighbours' lanes
    rows = [row for row, _ in shape]
    cols = [col for _, col in shape]
    for _ in range(5000):
        row = rng.randrange(-min(rows), model.FRAME_ROWS - max(rows))
        col = rng.randrange(lane_cols[0] - min(cols), lane_cols[1] - max(cols) + 1)
        if canvas.fits(shape, row, 128 * strip + col, low=0, high=model.PADDED_COLS - 1):
            canvas.put(shape, row, 128 * strip + col)
            return
    raise RuntimeError(f"no room for a directed shape in strip {strip}")


# ====================================================================
# Cases
# ====================================================================

def workload_frame(seed, rate=WORKLOAD_RATE):
    rng = random.Random(seed)
    canvas = Canvas()
    electrons = []
    for strip in range(model.STRIPS):
        electrons += scatter(rng, canvas, rate, electron, strip)
    return canvas.pixels, electrons


def check_one_record_each(case, result, electrons):
    # Each electron must give one record, from the strip that owns its peak
    records = [item for item in result.records if item.frame == 0]
    per_strip = [0] * model.STRIPS
    for row, padded, _ in electrons:
        per_strip[(padded - model.HALO) // 128] += 1
    for strip in range(model.STRIPS):
        got = sum(1 for item in records if item.strip == strip)
        if got != per_strip[strip]:
            raise RuntimeError(f"strip {strip}: {got} records for {per_strip[strip]} electrons")
    positions = sorted((model.unpack_record(item.value)["strip"], item.last) for item in records)
    if len(set(positions)) != len(positions):
        raise RuntimeError("two records from one cluster")


def case_workload():
    pixels, electrons = workload_frame(101)
    case = Case("workload", [THRESHOLD] * model.STRIPS, [Frame(pixels, idle=100)])
    return case, electrons


def kept_label_run(rng):
    # Row 0: a bar of 3. Row 1: one pixel under the bar's start, a gap,
    # then a run of 39 from under the bar's end.
    spots = [(0, 0), (0, 1), (0, 2), (1, 0)] + [(1, col) for col in range(2, 41)]
    return {spot: rng.randint(THRESHOLD + 1, 900) for spot in spots}


def case_latency():
    rng = random.Random(202)
    makers = [
        lambda: lattice(),
        lambda: square(rng),
        lambda: electron(rng, 25),
        lambda: random_samples(rng, grow_footprint(rng, 25)),
        lambda: spiral(rng),
        lambda: random_samples(rng, grow_footprint(rng, rng.randint(1, 25))),
        lambda: electron(rng),
        lambda: dense_blob(rng, 5, 5, 0.9),
    ]
    canvas = Canvas()
    for slot in range(94):
        shape = makers[slot % len(makers)]()
        strip = slot % model.STRIPS
        rows = [r for r, _ in shape]
        cols = [c for _, c in shape]
        col = 128 * strip + rng.randint(10, 120 - (max(cols) - min(cols))) - min(cols)
        canvas.place(shape, 8 * slot - min(rows), col)

    # A 43-pixel cluster in every strip whose long run keeps the label of
    # a pixel earlier in its row. The run stores 31 entries, because the
    # kept label counts one pixel, so the cluster stores 35 and sets
    # LIST_MIN_FREE, which only these clusters reach.
    for strip in range(model.STRIPS):
        canvas.place(kept_label_run(rng), 756, 128 * strip + 10)

    # Four pixels in rows 766 and 767 of every strip, in the last frame
    for strip in range(model.STRIPS):
        square_2x2 = {(0, 0): 900, (0, 1): 700, (1, 0): 650, (1, 1): 400}
        canvas.place(square_2x2, 766, 128 * strip + 40)
    return Case("latency", [THRESHOLD] * model.STRIPS, [Frame(canvas.pixels, idle=100)],
                isolated=True)


def random_traffic(rng, count, isolated=True, sizes=(1, 25), rows=(0, model.FRAME_ROWS)):
    canvas = Canvas()
    make = lambda r: random_samples(r, grow_footprint(r, r.randint(*sizes)))
    for strip in range(model.STRIPS):
        scatter(rng, canvas, count, make, strip, isolated=isolated, rows=rows)
    return canvas.pixels


# A refused or unconfigured frame is sent short, because the strip
# ignores its samples and takes the next pix_sof. Ten rows leave the
# closing pass of a cut frame time to finish first.
SHORT_FRAME = 10 * model.LANE_COLS


def every_lane(kind, count):
    return {strip: (kind, count) for strip in range(model.STRIPS)}


HELD_ROWS        = 256
HELD_FIRST_ROW   = 28
OVERLOAD_ROW     = 2
FULL_LIST_ROW    = 8
FULL_LIST_ROWS   = 12
CAPACITY_ROWS    = 48
CAPACITY_RECORDS = 16 + 2 + 2


def case_backpressure():
    rng = random.Random(303)

    # Twenty single pixels of strip 0 fill exactly the buffers that the
    # specification gives for one strip, so none of their records may be lost.
    buffered = Canvas()
    for slot in range(CAPACITY_RECORDS):
        buffered.place({(0, 0): 500 + slot}, 2 + 2 * slot, model.HALO + 10 + 5 * slot)
    capacity = Frame(buffered.pixels, flags=model.FLAG_READY_LOW, idle=100,
                     errors=every_lane(model.ERROR_CUT, CAPACITY_ROWS * model.LANE_COLS))

    # rec_ready is then held low over enough rows to fill every queue,
    # and the frame is cut. Its first rows overload the closure queue
    # with a row of singles, then fill the pixel list with columns, so
    # that later singles store no pixel at all.
    overload = Canvas()
    for col in range(0, model.PADDED_COLS, 2):
        overload.place({(0, 0): 300 + col}, OVERLOAD_ROW, col)
    for strip in range(model.STRIPS):
        for col in range(6, 100, 3):
            column = {(r, 0): 200 + 10 * r for r in range(FULL_LIST_ROWS)}
            overload.place(column, FULL_LIST_ROW, 128 * strip + col)
        for col in range(104, 123, 3):
            overload.place({(0, 0): 900}, FULL_LIST_ROW + FULL_LIST_ROWS - 2, 128 * strip + col)
    make = lambda r: random_samples(r, grow_footprint(r, r.randint(1, 25)))
    for strip in range(model.STRIPS):
        scatter(rng, overload, 240, make, strip, rows=(HELD_FIRST_ROW, HELD_ROWS - 2))
    held = Frame(overload.pixels, flags=model.FLAG_LOSSY | model.FLAG_READY_LOW,
                 errors=every_lane(model.ERROR_CUT, HELD_ROWS * model.LANE_COLS))
    refused = Frame({}, errors=every_lane(model.ERROR_CUT, SHORT_FRAME))
    return Case("backpressure", [THRESHOLD] * model.STRIPS,
                [capacity, refused, held, refused, Frame(workload_frame(304)[0])])


def reset_frame(rng, flags, point, idle=0):
    # Samples after a core reset are dropped, so the lanes stop soon after it
    rows = (0, point // model.LANE_COLS + 8)
    count = 300 * rows[1] // model.FRAME_ROWS
    return Frame(random_traffic(rng, count, rows=rows), flags=model.FLAG_LOSSY | flags,
                 idle=idle, reset_point=point, reset_length=8,
                 errors=every_lane(model.ERROR_CUT, point + SHORT_FRAME))


def case_resets():
    rng = random.Random(404)
    frames = [
        reset_frame(rng, model.FLAG_CORE_RESET, 20117, idle=100),
        Frame(random_traffic(rng, 300), flags=model.FLAG_APB_RESET, idle=0,
              reset_point=52003, reset_length=8),
        reset_frame(rng, model.FLAG_CORE_RESET | model.FLAG_APB_RESET, 30011),
    ]
    return Case("resets", [THRESHOLD] * model.STRIPS, frames)


def stress_traffic(rng):
    canvas = Canvas()
    centres = []
    for strip in range(model.STRIPS):
        for _ in range(STRESS_RATE):
            row = rng.randrange(2, model.FRAME_ROWS - 2)
            col = 128 * strip + rng.randrange(model.OWN_FIRST, model.OWN_LAST + 1)
            canvas.add(square(rng), row, col)
            centres.append((row, col))
    return canvas.pixels, centres


def case_stress():
    rng = random.Random(505)
    pixels, _ = stress_traffic(rng)
    stress = Frame(pixels, flags=model.FLAG_LOSSY, idle=100)
    return Case("stress5x5", [THRESHOLD] * model.STRIPS, [stress])


def case_edges():
    rng = random.Random(606)
    canvas = Canvas()

    # Clusters ending in lane columns 127 to 133, then new ones in columns 0 to 3
    for strip in range(model.STRIPS):
        base = 128 * strip
        for slot, end in enumerate(range(127, 134)):
            row = 20 + 12 * slot + 2 * strip
            run = {(0, -c): 900 - 100 * abs(c - 4) for c in range(7)}
            run[(-1, -3)] = 250
            canvas.place(run, row, base + end)
            start = rng.randint(0, 2)
            canvas.place({(0, 0): 600, (0, 1): 900, (1, 1): 300}, row + 2, base + start)

    # Oversize cluster in tile columns 128 to 130 over 11 rows
    tall = {(r, c): 500 + 10 * r + c for r in range(11) for c in range(3)}
    canvas.place(tall, 200, 128 + model.HALO)

    # Equal highest pixels on both sides of every boundary
    for strip in range(1, model.STRIPS):
        pair = {(0, -1): 1500, (0, 0): 1500, (0, -2): 400, (0, 1): 300, (1, 0): 200}
        canvas.place(pair, 260 + 4 * strip, 128 * strip + model.HALO)

    # Vertical tracks of 20 rows with two peaks
    for strip in range(model.STRIPS):
        canvas.place(track([4, 14]), 300, 128 * strip + 60)

    # Clusters that hold the pix_sof sample of every lane
    for strip in range(model.STRIPS):
        canvas.place({(0, c): 300 + 100 * c for c in range(5)}, 0, 128 * strip)

    # Horizontal tracks with their second peak on the strip's east edge,
    # 18 columns from the start of the track, in lane columns 129 to 132
    flat = {(0, c): s for (c, _), s in track([4, 18]).items()}
    for strip in range(model.STRIPS):
        for step, edge in enumerate(range(129, 133)):
            canvas.place(flat, 350 + 4 * (4 * strip + step), 128 * strip + edge - 18)

    # Plateaus of up to 32 pixels whose samples tie often
    for strip in range(model.STRIPS):
        for slot, (height, width) in enumerate(((4, 8), (3, 8), (4, 7), (5, 6), (4, 5), (2, 8))):
            block = {(r, c): rng.choice((400, 401)) for r in range(height) for c in range(width)}
            canvas.place(block, 130 + 30 * (slot // 3), 128 * strip + 20 + 30 * (slot % 3))

    # Clusters touching the outer halo, peaks in own columns
    slab = {(r, c) for r in (-1, 0, 1) for c in range(-5, 2)}
    for row in range(400, 740, 40):
        edge = row // 40 % 3
        canvas.place(single_peak(rng, slab), row, edge + 5)
        mirrored = {(r, -c) for r, c in slab}
        canvas.place(single_peak(rng, mirrored), row + 10, model.PADDED_COLS - 6 - edge)

    # Clusters across the inner boundaries
    for strip in range(1, model.STRIPS):
        for step, offset in enumerate(range(-6, 7, 3)):
            canvas.place(electron(rng, 9), 402 + 64 * strip + 8 * step,
                         128 * strip + model.HALO + offset)
        tail = {(0, 0): 1200, (0, 1): 800, (0, 2): 500, (0, 3): 300, (1, 1): 200}
        canvas.place(tail, 430 + 64 * strip, 128 * strip + model.HALO - 1)
        canvas.place({(r, -c): v for (r, c), v in tail.items()}, 440 + 64 * strip,
                     128 * strip + model.HALO)

    # Pairs of 5x5 electrons two columns and one row apart
    for strip in range(model.STRIPS):
        for slot in range(4):
            first = square(rng)
            second = square(rng)
            pair = {(r, c): s for (r, c), s in first.items()}
            for (r, c), s in second.items():
                spot = (r + 1, c + 2)
                pair[spot] = max(pair.get(spot, 0), s)
            canvas.place(pair, 620 + 30 * slot + 7 * strip, 128 * strip + 30 + 20 * slot)

    # Clusters of up to 32 pixels that set every scratch slot in turn: a
    # weak peak at each slot with a lower neighbour of another peak, and
    # tracks whose lowest pixel hangs on slot 30 at column or row offset 30
    for strip in range(model.STRIPS):
        shapes = [descending_track(model.SPLIT_MAX, vertical, reverse)
                  for vertical in (False, True) for reverse in (False, True)]
        for rank in range(1, model.SPLIT_MAX - 1):
            shapes.append(weak_peak(rank))
            shapes.append(weak_peak(rank, vertical=True))
            shapes.append({(r, -c): s for (r, c), s in weak_peak(rank).items()})
        for shape in shapes:
            place_inside(rng, canvas, shape, strip)

    # Isolated 5x5 electrons and ordinary traffic between the directed clusters
    for strip in range(model.STRIPS):
        scatter(rng, canvas, 30, lambda r: square(r), strip, rows=(100, 760))
        scatter(rng, canvas, 150, electron, strip)
    return Case("edges", [THRESHOLD] * model.STRIPS, [Frame(canvas.pixels, idle=100)])


CUT_EARLY = 400 * model.LANE_COLS + 50
CUT_SHORT = model.FRAME_SAMPLES - 7

# Over 65,536 samples without pix_sof carry SAMPLES_DROPPED into its upper half
NO_SOF_ROWS  = 490
ROW_ZERO_CUT = 60


def case_frame_errors():
    rng = random.Random(707)
    frames = []
    for index in range(3):
        canvas = Canvas()
        if index == 0:
            # Clusters live across both cut points, and one closed just before each
            directed = [(1, 399, 30), (1, 399, 50), (1, 399, 75), (1, 394, 90),
                        (2, 765, 20), (2, 765, 60), (2, 765, 110), (2, 759, 90)]
            for strip, row, col in directed:
                canvas.place(square(rng), row, 128 * strip + col)

            # Keep other clusters clear of the cut rows
            for row in list(range(390, 404)) + list(range(755, 768)):
                for col in range(model.PADDED_COLS):
                    canvas.blocked.add((row, col))
        for strip in range(model.STRIPS):
            scatter(rng, canvas, 400, electron, strip)
        frames.append(Frame(canvas.pixels, idle=100 if index == 0 else 0))

    # Lane 0 sends 490 rows without pix_sof and then a good frame. Lanes 1
    # and 2 are cut and send the refused frame short.
    frames[0].errors = {0: (model.ERROR_NO_SOF, NO_SOF_ROWS * model.LANE_COLS),
                        1: (model.ERROR_CUT, CUT_EARLY), 2: (model.ERROR_CUT, CUT_SHORT)}
    frames[1].errors = {1: (model.ERROR_CUT, SHORT_FRAME), 2: (model.ERROR_CUT, SHORT_FRAME)}

    # A frame cut within row 0, on lane 0 while the closing pass of the
    # frame before still runs, on lanes 1 and 2 after a refused frame.
    # The next frame is refused and short.
    early = Canvas()
    for strip in range(model.STRIPS):
        early.place({(0, 0): 700, (0, 1): 1100, (0, 2): 500, (1, 1): 300}, 0, 128 * strip + 20)
        early.place({(0, 0): 400, (0, 1): 800}, 0, 128 * strip + 50)
        early.place({(0, 0): 600}, 0, 128 * strip + 70)
    frames[2:2] = [Frame(early.pixels, errors=every_lane(model.ERROR_CUT, ROW_ZERO_CUT)),
                   Frame({}, errors=every_lane(model.ERROR_CUT, SHORT_FRAME))]

    # A closure just before a cut would depend on the pipeline depth, so keep a row clear
    for strip, (kind, cut) in frames[0].errors.items():
        if kind != model.ERROR_CUT:
            continue
        for cluster in model.strip_frame(frames[0].pixels, strip, THRESHOLD):
            if cut - model.LANE_COLS <= cluster.close_index < cut:
                raise RuntimeError(f"cluster of strip {strip} closes near its cut")
    return Case("frame_errors", [THRESHOLD] * model.STRIPS, frames)


# Zigzags of single pixels under a full join queue, as (strip, first lane
# column, links, first row). The one across strip 1 ends with a lower
# pixel in lane column 133, and the last rows meet the closing pass.
ZIGZAGS = [
    (1, 10, 10, 20), (1, 10, 12, 60), (1, 10, 13, 100), (1, 10, 14, 140),
    (1, 10, 20, 180), (1, 10, 40, 220), (1, 0, 67, 260),
    (0, 20, 14, 300), (2, 31, 20, 300), (0, 7, 12, 340), (2, 6, 60, 340),
    (1, 10, 14, model.FRAME_ROWS - 2), (0, 40, 20, model.FRAME_ROWS - 2),
]


def zigzag_frame(rng):
    canvas = Canvas()
    for strip, col, links, row in ZIGZAGS:
        upper = links if col + 2 * links < model.LANE_COLS else links - 1
        spots = {(0, 2 * i) for i in range(upper + 1)} | {(1, 2 * i + 1) for i in range(links)}
        canvas.place(random_samples(rng, spots, 100, 3000), row, 128 * strip + col)
    return canvas.pixels


def case_comb():
    rng = random.Random(808)
    zigzags = Frame(zigzag_frame(random.Random(809)), idle=100)
    canvas = Canvas()

    # Row-label replacement at every distance, two gaps a strip. Pairs sit
    # at rows 12g and 12g + 1, so rows 12g + 3 to 12g + 10 are free.
    for strip in range(model.STRIPS):
        for index, (start, odd) in enumerate(((130, False), (131, True))):
            gap = 12 * (8 + 6 * strip + 3 * index)
            canvas.place(replaced_current_row(rng, strip, start), gap + 3, 128 * strip)
            canvas.place(replaced_previous_row(rng, strip, odd), gap + 8, 128 * strip)
    for slot in range(64):
        row = 12 * slot
        singles = range(slot % 2, model.PADDED_COLS, 2)
        if slot % 4 == 3:
            full, comb = row, row + 1
        else:
            comb, full = row, row + 1
        for col in range(model.PADDED_COLS):
            canvas.pixels[(full, col)] = rng.randint(100, 4000)
        for col in singles:
            canvas.pixels[(comb, col)] = rng.randint(100, 4000)
    # Pixels are dropped at the full join queue, so records may be flagged.
    # The counters of the zigzags are compared before the comb frame.
    flags = model.FLAG_LOSSY | model.FLAG_JOIN_DROPS | model.FLAG_CHECKPOINT
    return Case("comb", [THRESHOLD] * model.STRIPS, [zigzags, Frame(canvas.pixels, flags=flags, idle=100)])


def case_merges():
    rng = random.Random(909)
    canvas = Canvas()
    makers = [
        lambda r: staircase(r),
        lambda r: u_shape(r, r.randint(3, 7), r.randint(3, 7)),
        lambda r: spiral(r, r.choice((4, 6))),
        lambda r: comb_shape(r, r.randint(2, 5), r.randint(2, 5)),
        lambda r: dense_blob(r, r.randint(3, 8), r.randint(3, 8)),
    ]
    for strip in range(model.STRIPS):
        for maker in makers:
            scatter(rng, canvas, 80, maker, strip)
        scatter(rng, canvas, 40, hook, strip)
    return Case("merges", [THRESHOLD] * model.STRIPS, [Frame(canvas.pixels, idle=100)])


# ====================================================================
# Relabel cases
# ====================================================================

FOLD_WIDTH = 5


def row_runs(columns):
    runs = []
    for col in sorted(columns):
        if runs and col == runs[-1][1] + 1:
            runs[-1][1] = col
        else:
            runs.append([col, col])
    return runs


def fold_patterns():
    # Every pair of five-column rows in which one run of the lower row
    # folds two upper runs, or two lower runs share an upper run. A full
    # third row then reads each replaced entry of the lower row.
    patterns = []
    for upper in range(1, 1 << FOLD_WIDTH):
        for lower in range(1, 1 << FOLD_WIDTH):
            above = row_runs(c for c in range(FOLD_WIDTH) if upper >> c & 1)
            below = row_runs(c for c in range(FOLD_WIDTH) if lower >> c & 1)
            touched = [{i for i, (low, high) in enumerate(above) if low <= last + 1 and high >= first - 1}
                       for first, last in below]
            several = any(len(runs) > 1 for runs in touched)
            shared = any(touched[i] & touched[j] for i in range(len(below)) for j in range(i))
            if not (several or shared):
                continue
            spots = {(0, c) for c in range(FOLD_WIDTH) if upper >> c & 1}
            spots |= {(1, c) for c in range(FOLD_WIDTH) if lower >> c & 1}
            spots |= {(2, c) for c in range(-1, FOLD_WIDTH + 1)}
            patterns.append(spots)
    return patterns


# Each link of a zigzag adds two joins in two cycles, and the pixel list
# writes one, so eleven waiting joins (the specification's full join
# queue) would be reached at twelve links and pixels dropped.
ZIGZAG_LINKS = 10


def zigzag(rng, links):
    # Each lower single folds the label that the one before it has just
    # moved (north-west) and a fresh one (north-east)
    spots = {(0, 2 * i) for i in range(links + 1)} | {(1, 2 * i + 1) for i in range(links)}
    return random_samples(rng, spots)


def singles_over_run(rng, count, gap):
    # One run folds a chain of upper singles, one every `gap` columns
    spots = {(0, gap * i) for i in range(count)}
    spots |= {(1, c) for c in range(-1, gap * (count - 1) + 2)}
    return random_samples(rng, spots)


def two_level_chain(rng, groups):
    # Singles fold upper pairs, then a run folds the singles' labels
    spots = {(0, 2 * i) for i in range(2 * groups + 1)}
    spots |= {(1, 4 * i + 1) for i in range(groups)} | {(1, 4 * i + 3) for i in range(groups)}
    spots |= {(2, c) for c in range(4 * groups + 1)}
    return random_samples(rng, spots)


def row_end_fold(rng, late, contact, first=0, following=None):
    # A run at `first` takes the upper bar's label, and a late run at
    # `late` folds that label again through the bar's end, so its entries
    # in both rows are replaced at the row's end. Pixels of the next row
    # from lane column `following` then read the replaced entries.
    bar_end = late - 1 if contact == "nw" else late
    spots = {(0, c) for c in range(first + 3, bar_end + 1)}
    spots |= {(1, c) for c in range(first, first + 3)}
    spots |= {(1, c) for c in range(late, model.LANE_COLS if late % 2 else late + 1)}
    if following is not None:
        spots |= {(2, following), (2, following + 1)}
    return random_samples(rng, spots)


# Small clusters at both lane edges: a double fold in the last columns
# of one row, then a fold or a move in the first columns of the next.
ROW_END_FOLDS = [
    ({130, 132}, {131}),
    ({131, 133}, {132}),
    ({130, 133}, {131, 132, 133}),
    ({132}, {130, 133}),
]
ROW_START_FOLDS = [
    ({0, 2}, {1}),
    ({1, 3}, {2}),
    ({0, 3}, {0, 1, 2, 3}),
    ({0}, {1}),
]


def edge_folds(rng, end, start):
    upper, lower = ROW_END_FOLDS[end]
    spots = {(0, c) for c in upper} | {(1, c) for c in lower}
    upper, lower = ROW_START_FOLDS[start]
    spots |= {(1, c) for c in upper} | {(2, c) for c in lower}
    return random_samples(rng, spots)


LAST_ROW_FOLDS = [(133, "n"), (132, "nw"), (131, "n"), (133, "nw"), (132, "n"), (130, "nw")]
DIRECTED_PITCH = 12


def relabel_frame(rng, last_row, first_row):
    canvas = Canvas()

    # Row-end folds, then reads of the replaced entries at the next row's
    # start. Strips take turns by row, since each pattern spans its lane.
    directed = [row_end_fold(rng, late, contact, following=following)
                for late in (130, 131, 132, 133) for contact in ("nw", "n")
                for following in range(4)]
    directed += [edge_folds(rng, end, start) for end in range(4) for start in range(4)]
    for strip in range(model.STRIPS):
        for slot, shape in enumerate(directed):
            canvas.place(shape, 4 + DIRECTED_PITCH * slot + 4 * strip, 128 * strip)

    # Folds at the frame's last columns, replaced during the closing pass
    for strip in range(model.STRIPS):
        late, contact = last_row[strip]
        canvas.place(row_end_fold(rng, late, contact, first=110), model.FRAME_ROWS - 2, 128 * strip)

    # Row 0 starts beside the closing pass of the frame before
    for strip in range(model.STRIPS):
        upper, lower = ROW_START_FOLDS[first_row[strip]]
        shape = random_samples(rng, {(0, c) for c in upper} | {(1, c) for c in lower})
        canvas.place(shape, 0, 128 * strip)

    # Fold patterns and chains of three or more folded labels
    makers = [lambda r, spots=spots: random_samples(r, spots) for spots in fold_patterns()]
    makers += [lambda r, links=links: zigzag(r, links) for links in range(2, ZIGZAG_LINKS + 1)]
    makers += [lambda r, count=count, gap=gap: singles_over_run(r, count, gap)
               for count in range(3, 11) for gap in (2, 3)]
    makers += [lambda r, groups=groups: two_level_chain(r, groups) for groups in range(2, 6)]
    makers += [lambda r: comb_shape(r, r.randint(3, 6), r.randint(1, 3)) for _ in range(10)]
    for strip in range(model.STRIPS):
        for make in makers:
            scatter(rng, canvas, 1, make, strip)
    return canvas.pixels


def case_relabel():
    rng = random.Random(1212)
    frames = [
        Frame(relabel_frame(rng, LAST_ROW_FOLDS[:3], [0, 1, 2]), idle=100),
        Frame(relabel_frame(rng, LAST_ROW_FOLDS[3:], [3, 2, 1]),
              flags=model.FLAG_LANE_IDLE | model.FLAG_DENSE_IDLES),
    ]
    return Case("relabel", [THRESHOLD] * model.STRIPS, frames)


def case_random():
    rng = random.Random(1010)
    flags = model.FLAG_READY_RANDOM | model.FLAG_LANE_IDLE
    return Case("random", [THRESHOLD] * model.STRIPS,
                [Frame(random_traffic(rng, 600, isolated=False), flags=flags, idle=100)])


def case_config():
    # Frame 0 comes before any configuration, so it is dropped and sent short
    rng = random.Random(1111)
    make = lambda r: random_samples(r, grow_footprint(r, r.randint(1, 25)), 1, 1500)
    unconfigured = Canvas()
    for strip in range(model.STRIPS):
        scatter(rng, unconfigured, 4, make, strip, rows=(0, 6))
    configured = Canvas()
    for strip in range(model.STRIPS):
        scatter(rng, configured, 400, make, strip)
    frames = [Frame(unconfigured.pixels, idle=100, errors=every_lane(model.ERROR_CUT, SHORT_FRAME)),
              Frame(configured.pixels, flags=model.FLAG_THRESHOLDS, idle=600,
                    thresholds=[35, 250, 600])]
    return Case("config", [THRESHOLD] * model.STRIPS, frames, flags=model.CASE_NO_CONFIG)


CASES = {
    "workload":     lambda: case_workload()[0],
    "latency":      case_latency,
    "backpressure": case_backpressure,
    "resets":       case_resets,
    "stress5x5":    case_stress,
    "edges":        case_edges,
    "frame_errors": case_frame_errors,
    "comb":         case_comb,
    "merges":       case_merges,
    "random":       case_random,
    "config":       case_config,
    "relabel":      case_relabel,
}


# ====================================================================
# Statistics
# ====================================================================

def strip_clusters(pixels):
    return [model.strip_frame(pixels, strip, THRESHOLD) for strip in range(model.STRIPS)]


def own_clusters(clusters_by_strip):
    # Count a cluster once, in the strip that owns the centre of its box
    owned = []
    for strip, clusters in enumerate(clusters_by_strip):
        for cluster in clusters:
            cols = [col for _, col, _ in cluster.pixels]
            if model.OWN_FIRST <= (min(cols) + max(cols)) // 2 <= model.OWN_LAST:
                owned.append((strip, cluster))
    return owned


def print_statistics(frames):
    pixels, electrons = workload_frame(101)
    clusters = strip_clusters(pixels)
    stats = model.closure_statistics(clusters)
    sizes = stats["sizes"]
    print("sustained workload, frame 0 of the workload case")
    print(f"  electrons a strip              {len(electrons) // model.STRIPS}")
    print(f"  clusters a strip               {min(stats['clusters'])} to {max(stats['clusters'])}")
    print(f"  cluster size mean              {sum(sizes) / len(sizes):.2f}")
    for low, high in ((1, 1), (2, 4), (5, 9), (10, 16), (17, 25), (26, 10 ** 6)):
        share = sum(1 for size in sizes if low <= size <= high) / len(sizes)
        print(f"  size {low:2d} to {min(high, 999):3d}                {100 * share:5.1f} %")
    print(f"  closure interval mean          {stats['interval_mean']:.1f}")
    print(f"  closure interval 99th pct      {stats['interval_p99']}")
    print(f"  service mean, max              {stats['service_mean']:.1f}, {stats['service_max']}")
    print(f"  peak-and-split utilization     {100 * stats['utilization']:.1f} %")
    print(f"  wait mean, max                 {stats['wait_mean']:.1f}, {stats['wait_max']}")
    print(f"  last pixel to service end, max {stats['latency_max']}")
    print(f"  frame end to last service end  {stats['drain']}")
    print(f"  closure queue 99.99th pct      {stats['depth_p9999']}")
    print(f"  closure queue max              {stats['depth_max']}")
    print(f"  pixel list peak occupancy      {stats['list_peak']}")

    depths = []
    occupancy = []
    for seed in range(101, 101 + frames):
        stats = model.closure_statistics(strip_clusters(workload_frame(seed)[0]))
        depths.append(stats["depth_max"])
        occupancy.append(stats["list_peak"])
    print(f"sustained workload, {frames} frames (seeds 101 to {100 + frames})")
    for depth in sorted(set(depths)):
        print(f"  closure queue max {depth:2d}           {depths.count(depth)} frames")
    print(f"  pixel list peak occupancy      {min(occupancy)} to {max(occupancy)}")

    rng = random.Random(505)
    pixels, centres = stress_traffic(rng)
    clusters = strip_clusters(pixels)
    stats = model.closure_statistics(clusters)
    owned = own_clusters(clusters)
    oversize = [(strip, cluster) for strip, cluster in owned if cluster.size > model.SPLIT_MAX]
    inside = set()
    for strip, cluster in oversize:
        inside |= {(strip, row, col) for row, col, _ in cluster.pixels}
    lost = 0
    for row, col in centres:
        strip = (col - model.HALO) // 128
        lost += (strip, row, col - 128 * strip) in inside
    print("5x5 stress, frame 0 of the stress5x5 case")
    print(f"  electrons a strip              {len(centres) // model.STRIPS}")
    print(f"  clusters (owned)               {len(owned)}")
    print(f"  oversize clusters              {len(oversize)} ({100 * len(oversize) / len(owned):.1f} %)")
    print(f"  electrons in oversize clusters {lost} ({100 * lost / len(centres):.1f} %)")
    print(f"  peak-and-split utilization     {100 * stats['utilization']:.1f} %")
    print(f"  closure queue max              {stats['depth_max']}")
    print(f"  pixel list peak occupancy      {stats['list_peak']}")

    print("frames of the cases")
    for name, make in CASES.items():
        case = make()
        for index, frame in enumerate(case.frames):
            if not frame.pixels:
                continue
            thresholds = frame.thresholds or case.thresholds
            clusters = []
            for strip in range(model.STRIPS):
                kind, count = frame.errors.get(strip, (0, 0))
                received = count if kind == model.ERROR_CUT else model.FRAME_SAMPLES
                clusters.append(model.strip_frame(frame.pixels, strip, thresholds[strip], received))
            stats = model.closure_statistics(clusters)
            print(f"  {name:13s} {index}  lossy {frame.flags & model.FLAG_LOSSY}  "
                  f"utilization {100 * stats['utilization']:3.0f} %  "
                  f"queue max {stats['depth_max']}  list peak {stats['list_peak']:3d}  "
                  f"last pixel to service end {stats['latency_max']}")


# ====================================================================
# Main
# ====================================================================

# $readmemh skips the comment line, which the word count leaves out
HEADER = "// Generated by model/gen_cases.py from the reference model. Do not edit."


def write_case(path, words):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for word in words:
            handle.write(f"{word:08x}\n")


def read_case(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def build(name):
    if name == "workload":
        case, electrons = case_workload()
        result = model.run_case(case)
        check_one_record_each(case, result, electrons)
    else:
        case = CASES[name]()
        result = model.run_case(case)
    return case, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASE_DIR)
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--statistics", action="store_true")
    parser.add_argument("--frames", type=int, default=32, help="workload frames for the statistics")
    arguments = parser.parse_args()

    if arguments.statistics:
        print_statistics(arguments.frames)
        return

    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    os.makedirs(arguments.out, exist_ok=True)

    for name in names:
        case, result = build(name)
        words = model.encode_case(case, result)
        write_case(os.path.join(arguments.out, name + ".hex"), words)
        if arguments.summary:
            pixels = sum(len(frame.pixels) for frame in case.frames)
            print(f"{name:14s} frames {len(case.frames)}  pixels {pixels:7d}  "
                  f"records {len(result.records):6d}  words {len(words):7d}")


if __name__ == "__main__":
    main()
