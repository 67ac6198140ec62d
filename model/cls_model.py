# ====================================================================
# cls_model.py
# Reference model of the strips, records and counters
# ====================================================================

import math
from collections import deque
from dataclasses import dataclass, field


# ====================================================================
# Geometry and limits
# ====================================================================

STRIPS        = 3
SLOTS         = 6
LANE_COLS     = 134
HALO          = 3
OWN_FIRST     = 3
OWN_LAST      = 130
FRAME_ROWS    = 768
FRAME_SAMPLES = FRAME_ROWS * LANE_COLS
TILE_COLS     = 128 * STRIPS
PADDED_COLS   = TILE_COLS + 2 * HALO
SAMPLE_MAX    = (1 << 12) - 1
SPLIT_MAX     = 32
CHARGE_MAX    = (1 << 19) - 1
COUNT_MAX     = (1 << 6) - 1
LIST_ENTRIES  = 256

# Frame flags
FLAG_LOSSY        = 1 << 0
FLAG_READY_LOW    = 1 << 1
FLAG_READY_RANDOM = 1 << 2
FLAG_CORE_RESET   = 1 << 3
FLAG_APB_RESET    = 1 << 4
FLAG_LANE_IDLE    = 1 << 5
FLAG_THRESHOLDS   = 1 << 6
FLAG_JOIN_DROPS   = 1 << 7
FLAG_DENSE_IDLES  = 1 << 8
FLAG_CHECKPOINT   = 1 << 9

# Expected record marks
MAY_BE_LOST    = 1 << 31
MAY_BE_DROPPED = 1 << 30

# Records of a reset frame that close this many samples before the
# reset must have left the block before it
RESET_MARGIN = 2000

# Case flags
CASE_NO_CONFIG = 1 << 0

# Lane errors
ERROR_CUT    = 1
ERROR_NO_SOF = 2

# Counter indices
FRAMES           = 0
FRAMES_DROPPED   = 1
FRAME_ERRORS     = 2
SAMPLES_DROPPED  = 3
PIXELS_DROPPED   = 4
CLOSURES_DROPPED = 5
RECORDS          = 6
RECORDS_DROPPED  = 7
CLUSTERS         = 8
LIST_FREE        = 9
LIST_MIN_FREE    = 10
COUNTERS         = 11
UNPREDICTED      = 0xFFFFFFFF

# Case file markers
MAGIC         = 0xCA5E0002
FRAME_MARK    = 0xF0000000
EXPECTED_MARK = 0xEEEE0000
COUNTER_MARK  = 0xC0C00000
CHECK_MARK    = 0xC0C10000
END_MARK      = 0xE0F00000
MAX_WORDS     = 1 << 21


# ====================================================================
# Case description
# ====================================================================

@dataclass
class Frame:
    pixels: dict = field(default_factory=dict)
    flags: int = 0
    idle: int = 0
    thresholds: list = None
    reset_point: int = 0
    reset_length: int = 0
    errors: dict = field(default_factory=dict)


@dataclass
class Case:
    name: str
    thresholds: list
    frames: list
    flags: int = 0
    isolated: bool = False


@dataclass
class Expected:
    frame: int
    strip: int
    last: int
    value: int
    marks: int = 0


@dataclass
class Result:
    records: list
    counters: list
    records_out: int
    checkpoints: list = field(default_factory=list)


@dataclass
class Cluster:
    pixels: list
    truncated: bool = False

    @property
    def size(self):
        return len(self.pixels)

    @property
    def charge(self):
        return sum(sample for _, _, sample in self.pixels)

    @property
    def last(self):
        return max((row, col) for row, col, _ in self.pixels)

    @property
    def close_index(self):
        row, _ = self.last
        end = max(col for r, col, _ in self.pixels if r == row)
        return LANE_COLS * (row + 1) + end + 1


# ====================================================================
# Record fields
# ====================================================================

def pack_record(oversize, truncated, dropped, parity, strip, y, x, charge,
                pixels, peaks):
    value = int(oversize) << 63
    value |= int(truncated) << 62
    value |= int(dropped) << 61
    value |= (parity & 1) << 60
    value |= (strip & 0x7) << 57
    value |= (y & 0x1FFF) << 44
    value |= (x & 0x1FFF) << 31
    value |= (charge & CHARGE_MAX) << 12
    value |= (pixels & COUNT_MAX) << 6
    value |= peaks & 0x3F
    return value


def unpack_record(value):
    return {
        "oversize":  (value >> 63) & 1,
        "truncated": (value >> 62) & 1,
        "dropped":   (value >> 61) & 1,
        "parity":    (value >> 60) & 1,
        "strip":     (value >> 57) & 0x7,
        "y":         (value >> 44) & 0x1FFF,
        "x":         (value >> 31) & 0x1FFF,
        "charge":    (value >> 12) & CHARGE_MAX,
        "pixels":    (value >> 6) & COUNT_MAX,
        "peaks":     value & 0x3F,
    }


# ====================================================================
# Strip view and clusters
# ====================================================================

def lane_view(pixels, strip, threshold, received=FRAME_SAMPLES):
    first = 128 * strip
    active = {}
    for (row, padded), sample in pixels.items():
        col = padded - first
        if not 0 <= col < LANE_COLS:
            continue
        if row * LANE_COLS + col >= received:
            continue
        if sample > threshold:
            active[(row, col)] = sample
    return active


def find_clusters(active):
    seen = set()
    clusters = []
    for start in sorted(active):
        if start in seen:
            continue
        seen.add(start)
        queue = deque([start])
        members = []
        while queue:
            row, col = queue.popleft()
            members.append((row, col, active[(row, col)]))
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    neighbour = (row + dr, col + dc)
                    if neighbour in active and neighbour not in seen:
                        seen.add(neighbour)
                        queue.append(neighbour)
        members.sort()
        clusters.append(Cluster(members))
    clusters.sort(key=lambda cluster: cluster.close_index)
    return clusters


# ====================================================================
# Peaks and assignment
# ====================================================================

def rank(pixel):
    row, col, sample = pixel
    return (sample, -row, -col)


def find_peaks(cluster):
    where = {(row, col): (row, col, sample)
             for row, col, sample in cluster.pixels}
    pointer = {}
    peaks = []
    for pixel in cluster.pixels:
        row, col, _ = pixel
        best = None
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                if dr == 0 and dc == 0:
                    continue
                neighbour = where.get((row + dr, col + dc))
                if neighbour is not None and (best is None or rank(neighbour) > rank(best)):
                    best = neighbour
        if best is None or rank(pixel) > rank(best):
            peaks.append(pixel)
        else:
            pointer[pixel] = best
    return peaks, pointer


def assign(cluster):
    peaks, pointer = find_peaks(cluster)
    owner = {peak: peak for peak in peaks}
    for pixel in cluster.pixels:
        path = []
        step = pixel
        while step not in owner:
            path.append(step)
            step = pointer[step]
        for visited in path:
            owner[visited] = owner[step]
    groups = {peak: [] for peak in peaks}
    for pixel in cluster.pixels:
        groups[owner[pixel]].append(pixel)
    return peaks, groups


# ====================================================================
# Records of one cluster
# ====================================================================

def cluster_records(cluster, strip, parity, dropped=False):
    rows = [row for row, _, _ in cluster.pixels]
    cols = [col for _, col, _ in cluster.pixels]
    row_min, row_max = min(rows), max(rows)
    col_min, col_max = min(cols), max(cols)
    origin = 8 * (128 * strip - HALO)
    truncated = cluster.truncated or col_min == 0 or col_max == LANE_COLS - 1

    # Oversize or dropped cluster at its box centre
    if cluster.size > SPLIT_MAX or dropped:
        if not OWN_FIRST <= (col_min + col_max) // 2 <= OWN_LAST:
            return []
        x = max(0, origin + 4 * (col_min + col_max))
        y = 4 * (row_min + row_max)
        return [pack_record(cluster.size > SPLIT_MAX, truncated, dropped,
                            parity, strip, y, x,
                            min(cluster.charge, CHARGE_MAX),
                            min(cluster.size, COUNT_MAX), 0)]

    # One record per own-column peak
    peaks, groups = assign(cluster)
    records = []
    for peak in sorted(peaks):
        if not OWN_FIRST <= peak[1] <= OWN_LAST:
            continue
        members = groups[peak]
        charge = sum(sample for _, _, sample in members)
        moment_x = sum(sample * (col - col_min) for _, col, sample in members)
        moment_y = sum(sample * (row - row_min) for row, _, sample in members)
        x = max(0, origin + 8 * col_min + (8 * moment_x) // charge)
        y = 8 * row_min + (8 * moment_y) // charge
        records.append(pack_record(False, truncated, False, parity, strip,
                                   y, x, min(charge, CHARGE_MAX),
                                   min(len(members), COUNT_MAX), len(peaks)))
    return records


def last_pixel(cluster):
    row, col = cluster.last
    return (row << 8) | col


# ====================================================================
# Single-pixel zigzag under a full join queue
# ====================================================================

ZIGZAG_FIRST_DROP = 12
ZIGZAG_PERIOD     = 6
ZIGZAG_BURST      = 3


def zigzag_lower(cluster):
    # Lower pixels of a single-pixel zigzag in link order, or None. The
    # upper row holds c, c + 2, ... c + 2n and the lower row c + 1, ...
    # c + 2n - 1, with one more lower pixel allowed at c + 2n + 1.
    rows = sorted({row for row, _, _ in cluster.pixels})
    if len(rows) != 2 or rows[1] != rows[0] + 1:
        return None
    upper = sorted(col for row, col, _ in cluster.pixels if row == rows[0])
    lower = sorted(col for row, col, _ in cluster.pixels if row == rows[1])
    start = upper[0]
    if upper != list(range(start, start + 2 * len(upper), 2)):
        return None
    if lower != list(range(start + 1, start + 2 * len(lower), 2)):
        return None
    if len(lower) not in (len(upper) - 1, len(upper)):
        return None
    return [(rows[1], col) for col in lower]


def zigzag_dropped(cluster):
    # Lower pixel i (from 1) is dropped when i >= 12 and (i - 12) mod 6 < 3
    lower = zigzag_lower(cluster) or []
    return [spot for index, spot in enumerate(lower, 1)
            if index >= ZIGZAG_FIRST_DROP
            and (index - ZIGZAG_FIRST_DROP) % ZIGZAG_PERIOD < ZIGZAG_BURST]


def zigzag_isolated(cluster, active):
    # No other active pixel of the strip in rows r - 1 to r + 2
    top = min(row for row, _, _ in cluster.pixels)
    near = sum(1 for row, _ in active if top - 1 <= row <= top + 2)
    return near == cluster.size


# ====================================================================
# Pixel-list entries of one cluster
# ====================================================================

# The size feedback reaches the labeler 4 cycles after the event that
# carries the count, through the event queue, the table read, its read
# register and the feedback register. A full event queue delays it by up
# to 3 cycles, and 5 more are allowed for join stalls. An outcome that a
# feedback from 4 to 12 cycles late would change is refused. A fold's
# own mark is registered once more, so it is read 2 cycles after the fold.
FEEDBACK_FIRST = 4
FEEDBACK_LAST  = 12
FOLD_MARK_LATE = 2


def stored_entries(cluster):
    # Entries that a cluster stores when no other cluster shares its rows
    # and no pixel is dropped. Runs are followed in raster order with the
    # labeler's window (N, else NW and NE, at a run start, and NE at each
    # later pixel) and its labels, where a fold of label Y by the run of
    # label X turns every entry holding Y into X. Events are timed by
    # pixel index and counted as the resolver merges them. A pixel is
    # stored while the lower bound of section 2.7 is under 32, unless the
    # run has folded a marked label, or keeps a label that a fold of a
    # marked label marked, or its own label's feedback came after the run
    # started. A label is marked by its feedback and by such a fold. A
    # kept label's feedback is not applied at the run start.
    if cluster.size <= SPLIT_MAX:
        return cluster.size
    spots = {(row, col) for row, col, _ in cluster.pixels}
    rows = [row for row, _ in spots]
    entries = {}
    totals = {}
    marks = {}
    fold_marks = {}
    stored = 0

    def relabel(old, new):
        for spot, label in entries.items():
            if label == old:
                entries[spot] = new

    # The resolver answers a merged count of 32 or more
    def feedback(time, label, count):
        if count >= SPLIT_MAX:
            marks.setdefault(label, []).append(time)

    # A run that folds a surely or possibly marked label marks its own
    # label in the same way, from the fold on
    def mark_fold(time, label, surely, possibly):
        sure_time, possible_time = fold_marks.get(label, (None, None))
        if surely and sure_time is None:
            sure_time = time
        if possibly and possible_time is None:
            possible_time = time
        fold_marks[label] = (sure_time, possible_time)

    def fold_marked(time, label):
        # (surely, possibly) marked by a fold
        sure_time, possible_time = fold_marks.get(label, (None, None))
        return (sure_time is not None and sure_time + FOLD_MARK_LATE <= time,
                possible_time is not None and possible_time + FOLD_MARK_LATE <= time)

    def fold_capped(time, folded):
        # (surely, possibly) marked by feedback or by a fold, since the
        # feedback's bit is read a cycle after the feedback
        surely, possibly = fold_marked(time, folded)
        if folded in marks:
            first = marks[folded][0]
            surely |= first + FEEDBACK_LAST < time
            possibly |= first + FEEDBACK_FIRST < time
        return surely, possibly

    def own_capped(time, start, label):
        # (surely, possibly) stopped by the run label's feedback, which
        # spares the run's first pixel
        surely = possibly = False
        if time > start:
            for mark in marks.get(label, []):
                surely |= start <= mark + FEEDBACK_FIRST and mark + FEEDBACK_LAST <= time
                possibly |= start <= mark + FEEDBACK_LAST and mark + FEEDBACK_FIRST <= time
        return surely, possibly

    for row in range(min(rows), max(rows) + 1):
        entries = {(r, c): label for (r, c), label in entries.items() if r == row - 1}
        cols = sorted(col for r, col in spots if r == row)
        runs = []
        for col in cols:
            if runs and col == runs[-1][-1] + 1:
                runs[-1].append(col)
            else:
                runs.append([col])

        allocated = 0
        for run in runs:
            # Run start: keep a label of the current row, else allocate
            start = run[0]
            north = entries.get((row - 1, start))
            side_a = north if north is not None else entries.get((row - 1, start - 1))
            side_b = None if north is not None else entries.get((row - 1, start + 1))
            if side_a is None or side_b == side_a:
                side_a, side_b = (side_b if side_a is None else side_a), None
            kept = True
            if side_a is not None and side_a[0] == row:
                label = side_a
            elif side_b is not None and side_b[0] == row:
                label = side_b
            else:
                label = (row, allocated)
                allocated += 1
                kept = False

            # Folds wait in the resolver for the run's event, so a fold's
            # count leaves out the run's pixels and a kept label's total
            folded = 0
            bound = int(kept)
            run_start = LANE_COLS * row + start
            surely, possibly = fold_marked(run_start, label) if kept else (False, False)
            folds = [side for side in (side_a, side_b) if side is not None and side != label]
            for index, col in enumerate(run):
                time = LANE_COLS * row + col
                if index:
                    east = entries.get((row - 1, col + 1))
                    folds = [east] if east is not None and east != label else []
                for side in folds:
                    folded += totals[side]
                    feedback(time, label, folded)
                    fold_surely, fold_possibly = fold_capped(time, side)
                    surely |= fold_surely
                    possibly |= fold_possibly
                    mark_fold(time, label, fold_surely, fold_possibly)
                    relabel(side, label)
                    bound += 1
                entries[(row, col)] = label

                own_surely, own_possibly = own_capped(time, run_start, label)
                if bound < SPLIT_MAX and not (surely or own_surely):
                    if possibly or own_possibly:
                        raise ValueError(f"cluster at {cluster.last} has no exact outcome, "
                                         f"since the size feedback reaches pixel {(row, col)} "
                                         f"within the resolver's latency")
                    stored += 1
                bound += 1

            # Run event at the pixel after the run, or at the last column
            end = LANE_COLS * row + min(run[-1] + 1, LANE_COLS - 1)
            totals[label] = (totals.get(label, 0) if kept else 0) + folded + len(run)
            feedback(end, label, totals[label])
    return stored


# ====================================================================
# One frame of one strip
# ====================================================================

def strip_frame(pixels, strip, threshold, received=FRAME_SAMPLES):
    clusters = find_clusters(lane_view(pixels, strip, threshold, received))
    if received < FRAME_SAMPLES:
        for cluster in clusters:
            row, _ = cluster.last
            end = max(c for r, c, _ in cluster.pixels if r == row)
            closing = LANE_COLS * (row + 1) + min(end + 1, LANE_COLS - 1)
            cluster.truncated = closing >= received
    return clusters


# ====================================================================
# Whole case
# ====================================================================

def record_marks(frame, cluster):
    # Which records of a lossy frame the testbench may miss
    if not frame.flags & FLAG_LOSSY:
        return 0
    if frame.flags & FLAG_CORE_RESET and cluster.close_index + RESET_MARGIN <= frame.reset_point:
        return 0
    if frame.flags & FLAG_JOIN_DROPS and cluster.size > SPLIT_MAX:
        return MAY_BE_DROPPED
    return MAY_BE_LOST


class _Strip:
    def __init__(self):
        self.counters = [0] * COUNTERS
        self.accepted = 0
        self.cut_pending = False
        self.most_stored = 0


def run_case(case):
    strips = [_Strip() for _ in range(STRIPS)]
    committed = not case.flags & CASE_NO_CONFIG
    held = list(case.thresholds)
    core_config = list(held) if committed else None
    records = []
    records_out = 0
    lossy_since_reset = False
    drops_since_reset = False
    core_reset_seen = False

    def predicted():
        final = []
        for state in strips:
            values = list(state.counters)
            values[LIST_FREE] = LIST_ENTRIES
            values[LIST_MIN_FREE] = UNPREDICTED
            if case.isolated and not drops_since_reset:
                values[LIST_MIN_FREE] = LIST_ENTRIES - state.most_stored
            if core_reset_seen:
                values[SAMPLES_DROPPED] = UNPREDICTED
            if drops_since_reset:
                values[PIXELS_DROPPED] = UNPREDICTED
            if lossy_since_reset:
                for counter in (PIXELS_DROPPED, CLOSURES_DROPPED, RECORDS,
                                RECORDS_DROPPED):
                    values[counter] = UNPREDICTED
            final.append(values)
        return final, UNPREDICTED if lossy_since_reset else records_out

    checkpoints = []
    for index, frame in enumerate(case.frames):
        # Counters once the frames before have drained
        if frame.flags & FLAG_CHECKPOINT:
            if index == 0:
                raise ValueError("a checkpoint needs a frame before it")
            checkpoints.append((index,) + predicted())

        if frame.flags & FLAG_THRESHOLDS:
            held = list(frame.thresholds)
            committed = True
            core_config = list(held)

        for strip, state in enumerate(strips):
            kind, count = frame.errors.get(strip, (0, FRAME_SAMPLES))
            sent = count if kind and count else FRAME_SAMPLES
            counters = state.counters

            # Frame sent without pix_sof
            if kind == ERROR_NO_SOF:
                if state.cut_pending:
                    raise ValueError("frame without pix_sof after a cut frame")
                counters[SAMPLES_DROPPED] += sent
                continue

            # Early pix_sof ends the cut frame, and the refused frame may
            # itself be short, since the strip waits for the next pix_sof.
            if state.cut_pending:
                state.cut_pending = False
                counters[FRAME_ERRORS] += 1
                counters[SAMPLES_DROPPED] += sent - 1
                continue

            # No configuration yet
            if core_config is None:
                counters[FRAMES_DROPPED] += 1
                counters[SAMPLES_DROPPED] += sent - 1
                continue

            # Accepted frame
            parity = state.accepted & 1
            state.accepted += 1
            counters[FRAMES] += 1
            active = lane_view(frame.pixels, strip, core_config[strip], sent)
            clusters = strip_frame(frame.pixels, strip, core_config[strip], sent)
            strip_records = 0
            for cluster in clusters:
                marks = record_marks(frame, cluster)
                dropped = zigzag_dropped(cluster)
                if dropped:
                    if frame.flags & FLAG_LANE_IDLE or not zigzag_isolated(cluster, active):
                        if not frame.flags & FLAG_JOIN_DROPS:
                            raise ValueError(f"zigzag of strip {strip} at {cluster.last} is not isolated")
                        dropped = []
                    else:
                        marks = 0
                        counters[PIXELS_DROPPED] += len(dropped)
                for value in cluster_records(cluster, strip, parity, bool(dropped)):
                    records.append(Expected(index, strip, last_pixel(cluster), value, marks))
                    strip_records += 1
            if case.isolated:
                stored = [stored_entries(cluster) for cluster in clusters]
                state.most_stored = max([state.most_stored] + stored)
            counters[CLUSTERS] += len(clusters)
            counters[RECORDS] += strip_records
            records_out += strip_records
            if kind == ERROR_CUT:
                if index == len(case.frames) - 1 and not frame.flags & FLAG_CORE_RESET:
                    raise ValueError("the last frame cannot be cut")
                state.cut_pending = True

        # Resets in mid-frame
        if frame.flags & FLAG_APB_RESET:
            committed = False
        if frame.flags & FLAG_CORE_RESET:
            core_reset_seen = True
            lossy_since_reset = False
            drops_since_reset = False
            records_out = 0
            core_config = list(held) if committed else None
            for state in strips:
                state.counters = [0] * COUNTERS
                state.accepted = 0
                state.most_stored = 0
                state.cut_pending = False
        elif frame.flags & FLAG_LOSSY:
            # A frame that may only flag its records keeps the record counts
            drops_since_reset = True
            if any(item.frame == index and item.marks & MAY_BE_LOST for item in records) \
               or not frame.flags & FLAG_JOIN_DROPS:
                lossy_since_reset = True

    final, records_out = predicted()
    records.sort(key=lambda item: (item.frame, item.strip, item.last, item.value))
    return Result(records, final, records_out, checkpoints)


# ====================================================================
# Case file
# ====================================================================

def slots(values, empty):
    # Strips that the design does not have keep their slots in the file
    if len(values) != STRIPS:
        raise ValueError(f"{len(values)} strip values, expected {STRIPS}")
    return list(values) + [empty] * (SLOTS - STRIPS)


def encode_case(case, result):
    words = [MAGIC, 0, len(case.frames)]
    words += slots(case.thresholds, 0)
    words.append(case.flags)
    words.append(STRIPS)

    for frame in case.frames:
        words.append(FRAME_MARK | frame.flags)
        words.append(frame.idle)
        if frame.flags & FLAG_THRESHOLDS:
            words += slots(frame.thresholds, 0)
        words.append(frame.reset_point)
        words.append(frame.reset_length)
        words.append(len(frame.errors))
        for strip in sorted(frame.errors):
            kind, count = frame.errors[strip]
            words.append((strip << 29) | (kind << 27) | count)
        words.append(len(frame.pixels))
        for (row, padded) in sorted(frame.pixels):
            words.append((row << 22) | (padded << 12) | frame.pixels[(row, padded)])

    words += [EXPECTED_MARK, len(result.records)]
    for item in result.records:
        words += [item.frame | item.marks, item.last, item.value >> 32, item.value & 0xFFFFFFFF]

    words.append(COUNTER_MARK)
    for values in slots(result.counters, [UNPREDICTED] * COUNTERS):
        words += values
    words.append(result.records_out)
    for index, counters, records_out in result.checkpoints:
        words.append(CHECK_MARK | index)
        for values in slots(counters, [UNPREDICTED] * COUNTERS):
            words += values
        words.append(records_out)
    words.append(END_MARK)

    words[1] = len(words)
    if len(words) > MAX_WORDS:
        raise ValueError("case file too long")
    return words


def decode_case(words, name="case"):
    def take(count=1):
        nonlocal position
        chunk = words[position:position + count]
        if len(chunk) != count:
            raise ValueError("case file ends early")
        position += count
        return chunk if count > 1 else chunk[0]

    position = 0
    if take() != MAGIC:
        raise ValueError("bad magic word")
    if take() != len(words):
        raise ValueError("word count does not match the file")
    def threshold_slots():
        values = list(take(SLOTS))
        if any(values[STRIPS:]):
            raise ValueError("values for strips that the design does not have")
        return values[:STRIPS]

    frame_count = take()
    thresholds = threshold_slots()
    case = Case(name, thresholds, [], take())
    if take() != STRIPS:
        raise ValueError(f"case file not made for {STRIPS} strips")

    for _ in range(frame_count):
        head = take()
        if head & 0xFFFF0000 != FRAME_MARK:
            raise ValueError("bad frame header")
        frame = Frame(flags=head & 0xFFFF, idle=take())
        if frame.flags & FLAG_THRESHOLDS:
            frame.thresholds = threshold_slots()
        frame.reset_point = take()
        frame.reset_length = take()
        for _ in range(take()):
            word = take()
            frame.errors[word >> 29] = ((word >> 27) & 0x3, word & 0xFFFFF)
        for _ in range(take()):
            word = take()
            frame.pixels[(word >> 22, (word >> 12) & 0x3FF)] = word & 0xFFF
        case.frames.append(frame)

    if take() != EXPECTED_MARK:
        raise ValueError("expected section missing")
    records = []
    for _ in range(take()):
        head, last, high, low = take(4)
        marks = head & (MAY_BE_LOST | MAY_BE_DROPPED)
        records.append(Expected(head & 0xFFFF, (high >> 25) & 0x7, last, (high << 32) | low, marks))
    if take() != COUNTER_MARK:
        raise ValueError("counter section missing")
    def counter_block():
        blocks = [list(take(COUNTERS)) for _ in range(SLOTS)]
        if any(block != [UNPREDICTED] * COUNTERS for block in blocks[STRIPS:]):
            raise ValueError("counters for strips that the design does not have")
        return blocks[:STRIPS], take()

    counters, records_out = counter_block()
    checkpoints = []
    for index, frame in enumerate(case.frames):
        if frame.flags & FLAG_CHECKPOINT:
            if take() != CHECK_MARK | index:
                raise ValueError(f"checkpoint of frame {index} missing")
            checkpoints.append((index,) + counter_block())
    if take() != END_MARK or position != len(words):
        raise ValueError("bad end of file")
    return case, Result(records, counters, records_out, checkpoints)


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


# ====================================================================
# Closure queue and pixel list statistics
# ====================================================================

def service_cycles(cluster):
    stored = min(cluster.size, SPLIT_MAX)
    peaks = 0 if cluster.size > SPLIT_MAX else len(find_peaks(cluster)[0])
    return 2 * stored + 2 * stored + 4 * peaks + 10


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(fraction * len(ordered))) - 1)]


def weighted_percentile(histogram, fraction):
    total = sum(histogram.values())
    running = 0
    for value in sorted(histogram):
        running += histogram[value]
        if running >= fraction * total:
            return value
    return max(histogram)


def queue_one_strip(clusters):
    # Peak-and-split serves one closure at a time, in closing order
    free_at = 0
    depth_events = []
    list_events = []
    waits = []
    latencies = []
    for cluster in sorted(clusters, key=lambda item: item.close_index):
        arrival = cluster.close_index
        start = max(arrival, free_at)
        free_at = start + service_cycles(cluster)
        waits.append(start - arrival)
        row, col = cluster.last
        latencies.append(free_at - (LANE_COLS * row + col))
        depth_events += [(arrival, 1), (start, -1)]
        for row, col, _ in sorted(cluster.pixels)[:SPLIT_MAX]:
            list_events.append((LANE_COLS * row + col, 1))
        list_events.append((free_at, -min(cluster.size, SPLIT_MAX)))
    return depth_events, list_events, waits, latencies, free_at


def level_profile(events, end):
    # Cycles spent at each level, and the highest level reached
    histogram = {}
    level = 0
    peak = 0
    now = 0
    for time, change in sorted(events):
        if time > now:
            histogram[level] = histogram.get(level, 0) + time - now
            now = time
        level += change
        peak = max(peak, level)
    if end > now:
        histogram[level] = histogram.get(level, 0) + end - now
    return histogram, peak


def closure_statistics(strip_clusters):
    intervals = []
    depth_histogram = {}
    depth_peak = 0
    list_peak = 0
    waits = []
    latencies = []
    drain = 0
    busy = 0
    end = FRAME_SAMPLES + LANE_COLS
    for clusters in strip_clusters:
        closes = sorted(cluster.close_index for cluster in clusters)
        intervals += [b - a for a, b in zip(closes, closes[1:])]
        depth_events, list_events, strip_waits, strip_latencies, finish = queue_one_strip(clusters)
        latencies += strip_latencies
        drain = max(drain, finish - FRAME_SAMPLES)
        histogram, peak = level_profile(depth_events, max(end, finish))
        for level, cycles in histogram.items():
            depth_histogram[level] = depth_histogram.get(level, 0) + cycles
        depth_peak = max(depth_peak, peak)
        list_peak = max(list_peak, level_profile(list_events, finish)[1])
        waits += strip_waits
        busy += sum(service_cycles(cluster) for cluster in clusters)
    sizes = [cluster.size for clusters in strip_clusters for cluster in clusters]
    services = [service_cycles(cluster) for clusters in strip_clusters for cluster in clusters]
    return {
        "clusters":         [len(clusters) for clusters in strip_clusters],
        "sizes":            sizes,
        "interval_mean":    sum(intervals) / max(1, len(intervals)),
        "interval_p99":     percentile(intervals, 0.99) if intervals else 0,
        "interval_min":     min(intervals, default=0),
        "service_mean":     sum(services) / len(services),
        "service_max":      max(services),
        "utilization":      busy / (len(strip_clusters) * FRAME_SAMPLES),
        "wait_mean":        sum(waits) / len(waits),
        "wait_max":         max(waits),
        "latency_max":      max(latencies),
        "drain":            drain,
        "depth_p9999":      weighted_percentile(depth_histogram, 0.9999),
        "depth_max":        depth_peak,
        "list_peak":        list_peak,
        "oversize":         sum(1 for size in sizes if size > SPLIT_MAX),
    }
