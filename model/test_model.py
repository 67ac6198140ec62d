# ====================================================================
# test_model.py
# Unit tests of the reference model and case files
# ====================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cls_model as model
import gen_cases
from cls_model import Case, Frame


def one_frame(pixels, thresholds=None, **options):
    case = Case("test", thresholds or [20] * model.STRIPS, [Frame(dict(pixels), **options)])
    return model.run_case(case)


def tile(row, col, sample):
    return (row, col + model.HALO), sample


def fields(result, strip=None):
    return [model.unpack_record(item.value) for item in result.records
            if strip is None or item.strip == strip]


# ====================================================================
# Record layout
# ====================================================================

class RecordLayout(unittest.TestCase):

    def test_field_positions(self):
        value = model.pack_record(True, False, True, 1, 5, 0x1ABC, 0x0123,
                                  model.CHARGE_MAX, 63, 17)
        self.assertEqual(value >> 63, 1)
        self.assertEqual((value >> 62) & 1, 0)
        self.assertEqual((value >> 61) & 1, 1)
        self.assertEqual((value >> 60) & 1, 1)
        self.assertEqual((value >> 57) & 7, 5)
        self.assertEqual((value >> 44) & 0x1FFF, 0x1ABC)
        self.assertEqual((value >> 31) & 0x1FFF, 0x0123)
        self.assertEqual((value >> 12) & 0x7FFFF, model.CHARGE_MAX)
        self.assertEqual((value >> 6) & 0x3F, 63)
        self.assertEqual(value & 0x3F, 17)

    def test_unpack_inverts_pack(self):
        record = model.unpack_record(model.pack_record(0, 1, 0, 0, 3, 6143, 6100, 1234, 25, 18))
        self.assertEqual(record, {"oversize": 0, "truncated": 1, "dropped": 0, "parity": 0,
                                  "strip": 3, "y": 6143, "x": 6100, "charge": 1234,
                                  "pixels": 25, "peaks": 18})


# ====================================================================
# Clusters, peaks and records
# ====================================================================

class Splitting(unittest.TestCase):

    def test_threshold_is_strictly_greater(self):
        result = one_frame([tile(10, 10, 20), tile(10, 12, 21)])
        self.assertEqual(len(result.records), 1)
        self.assertEqual(fields(result)[0]["charge"], 21)

    def test_single_pixel_centroid(self):
        result = one_frame([tile(100, 300, 500)])
        record = fields(result)[0]
        self.assertEqual((record["x"], record["y"]), (8 * 300, 8 * 100))
        self.assertEqual((record["strip"], record["pixels"], record["peaks"]), (2, 1, 1))

    def test_centroid_rounds_down_from_box_corner(self):
        # x = 8 * 50 + floor(8 * 300 / 400), y = 8 * 7
        result = one_frame([tile(7, 50, 100), tile(7, 51, 300)])
        record = fields(result)[0]
        self.assertEqual((record["x"], record["y"], record["charge"]), (406, 56, 400))

    def test_equal_highest_pixels_give_one_record(self):
        pixels = [tile(5, 20, 90), tile(5, 21, 200), tile(5, 22, 200), tile(5, 23, 80)]
        records = fields(one_frame(pixels))
        self.assertEqual(len(records), 1)
        self.assertEqual((records[0]["peaks"], records[0]["pixels"], records[0]["charge"]),
                         (1, 4, 570))

    def test_equal_pair_on_boundary_reported_once(self):
        pixels = [tile(40, 127, 700), tile(40, 128, 700), tile(41, 128, 100)]
        result = one_frame(pixels)
        self.assertEqual([item.strip for item in result.records], [0])

    def test_lattice_has_eighteen_peaks(self):
        lattice = gen_cases.lattice()
        pixels = [tile(200 + r, 20 + c, s) for (r, c), s in lattice.items()]
        records = fields(one_frame(pixels))
        self.assertEqual(len(lattice), 25)
        self.assertEqual(len(records), 18)
        self.assertTrue(all(record["peaks"] == 18 for record in records))
        self.assertEqual(sum(record["pixels"] for record in records), 25)

    def test_merged_staircase_is_one_cluster(self):
        rows = [{1, 2, 3}, {0, 4}, {0, 2, 4}, {0, 2, 3}, {0, 2}]
        pixels = [tile(r, 60 + c, 100 + 10 * r + c) for r, cols in enumerate(rows) for c in cols]
        result = one_frame(pixels)
        self.assertEqual(result.counters[0][model.CLUSTERS], 1)
        self.assertEqual(sum(record["pixels"] for record in fields(result)), 13)

    def test_tall_track_gives_two_records(self):
        track = gen_cases.track([4, 14])
        pixels = [tile(300 + r, 60, s) for (r, _), s in track.items()]
        records = fields(one_frame(pixels))
        self.assertEqual(len(records), 2)
        self.assertEqual(sorted(record["pixels"] for record in records), [10, 10])

    def test_offset_pair_of_squares_is_oversize(self):
        spots = {(r, c) for r in range(5) for c in range(5)}
        spots |= {(r + 1, c + 2) for r in range(5) for c in range(5)}
        pixels = [tile(100 + r, 40 + c, 100) for r, c in spots]
        records = fields(one_frame(pixels))
        self.assertEqual(len(spots), 38)
        self.assertEqual(len(records), 1)
        self.assertEqual((records[0]["oversize"], records[0]["pixels"], records[0]["peaks"]),
                         (1, 38, 0))
        self.assertEqual((records[0]["x"], records[0]["y"]), (8 * 43, 4 * (100 + 105)))

    def test_oversize_reported_by_strip_owning_centre(self):
        pixels = [tile(200 + r, 128 + c, 500) for r in range(11) for c in range(3)]
        result = one_frame(pixels)
        self.assertEqual([item.strip for item in result.records], [1])
        self.assertEqual(result.counters[0][model.CLUSTERS], 1)

    def test_oversize_saturates_charge_and_pixels(self):
        pixels = [tile(r, c, 4095) for r in (10, 11) for c in range(10, 140)]
        record = fields(one_frame(pixels), strip=0)[0]
        self.assertEqual((record["charge"], record["pixels"]), (model.CHARGE_MAX, 63))
        self.assertEqual(record["truncated"], 1)

    def test_halo_peak_gives_no_record(self):
        pixels = [tile(50, 129, 900), tile(50, 130, 400)]
        result = one_frame(pixels)
        self.assertEqual([item.strip for item in result.records], [1])

    def test_outer_column_sets_truncated(self):
        pixels = [tile(60, 127, 900), tile(60, 128, 500), tile(60, 129, 300), tile(60, 130, 200)]
        flags = {item.strip: model.unpack_record(item.value)["truncated"]
                 for item in one_frame(pixels).records}
        self.assertEqual(flags, {0: 1})

    def test_last_pixel_in_strip_raster_order(self):
        pixels = [tile(10, 20, 300), tile(11, 19, 200), tile(11, 21, 100)]
        item = one_frame(pixels).records[0]
        self.assertEqual(item.last, (11 << 8) | (21 + model.HALO))


# ====================================================================
# Directed shapes of the cases
# ====================================================================

def placed(shape, strip, row=100):
    canvas = gen_cases.Canvas()
    canvas.place(shape, row, 128 * strip)
    return canvas.pixels


def lane_clusters(pixels, strip):
    return model.strip_frame(pixels, strip, 20)


class DirectedShapes(unittest.TestCase):

    def test_replacement_structures_are_one_oversize_cluster_a_lane(self):
        rng = gen_cases.random.Random(1)
        shapes = [gen_cases.replaced_previous_row(rng, 1, odd) for odd in (False, True)]
        shapes += [gen_cases.replaced_current_row(rng, 1, start) for start in (130, 131)]
        for shape in shapes:
            pixels = placed(shape, 1)
            for strip in range(model.STRIPS):
                clusters = lane_clusters(pixels, strip)
                self.assertEqual(len(clusters), 1)
                self.assertGreater(clusters[0].size, model.SPLIT_MAX)
            self.assertEqual(len(lane_clusters(pixels, 1)[0].pixels),
                             sum(1 for _, col in shape if 0 <= col < model.LANE_COLS))

    def test_previous_row_singles_read_every_distance(self):
        rng = gen_cases.random.Random(2)
        distances = set()
        for odd in (False, True):
            shape = gen_cases.replaced_previous_row(rng, 0, odd)
            singles = sorted(col for row, col in shape if row == 1)
            self.assertEqual(singles[0], 0)
            distances |= set(singles[1:])
        self.assertEqual(distances, set(range(2, model.LANE_COLS)))

    def test_current_row_singles_read_every_distance(self):
        rng = gen_cases.random.Random(3)
        distances = set()
        for start in (130, 131):
            shape = gen_cases.replaced_current_row(rng, 0, start)
            singles = [col for row, col in shape if row == 3]
            # The fold at lane column start + 1 sees a row entry of column j at distance 133 - start + j
            distances |= {model.LANE_COLS - 1 - start + col for col in singles}
            self.assertNotIn((2, start - 1), shape)
            self.assertIn((1, start + 2), shape)
        self.assertEqual(distances, set(range(2, 132)))

    def test_hook_is_one_cluster(self):
        rng = gen_cases.random.Random(4)
        for span in range(3, 9):
            shape = gen_cases.hook(rng, span)
            clusters = lane_clusters(placed(shape, 1, 300), 1)
            self.assertEqual(len(clusters), 1)
            self.assertEqual(clusters[0].size, span + 9)

    def test_weak_peak_takes_its_scratch_slot(self):
        for rank in range(1, model.SPLIT_MAX - 1):
            for vertical in (False, True):
                shape = gen_cases.weak_peak(rank, vertical)
                self.assertLessEqual(len(shape), model.SPLIT_MAX)
                pixels = [(r, c, s) for (r, c), s in shape.items()]
                order = sorted(pixels, key=model.rank, reverse=True)
                self.assertEqual(order[rank][2], 500)
                self.assertEqual(order[rank + 1][2], 60)

                records = fields(one_frame([tile(200 + r, 40 + c, s) for r, c, s in pixels]))
                charges = sorted(record["charge"] for record in records)
                weak = 500 + sum(s for _, _, s in pixels if s < 60)
                strong = sum(s for _, _, s in pixels if s > 500) + 60
                self.assertEqual(charges, sorted([weak, strong]))

    def test_descending_track_is_one_electron(self):
        for vertical in (False, True):
            for reverse in (False, True):
                shape = gen_cases.descending_track(model.SPLIT_MAX, vertical, reverse)
                records = fields(one_frame([tile(300 + r, 40 + c, s) for (r, c), s in shape.items()]))
                self.assertEqual([(r["peaks"], r["pixels"], r["oversize"]) for r in records],
                                 [(1, model.SPLIT_MAX, 0)])


    def test_fold_patterns_join_two_upper_runs(self):
        patterns = gen_cases.fold_patterns()
        self.assertEqual(len(patterns), 360)
        rng = gen_cases.random.Random(5)
        for spots in patterns:
            shape = gen_cases.random_samples(rng, spots)
            clusters = lane_clusters(placed({(r, c + 10): s for (r, c), s in shape.items()}, 1, 200), 1)
            lower = max(clusters, key=lambda cluster: cluster.size)
            self.assertEqual(sum(1 for row, _, _ in lower.pixels if row > 200),
                             sum(1 for row, _ in shape if row > 0))
            upper = gen_cases.row_runs(col for row, col, _ in lower.pixels if row == 200)
            self.assertGreaterEqual(len(upper), 1)

    def test_chains_fold_three_or_more_labels_in_one_row(self):
        rng = gen_cases.random.Random(6)
        shapes = [gen_cases.zigzag(rng, links) for links in (2, gen_cases.ZIGZAG_LINKS)]
        shapes += [gen_cases.singles_over_run(rng, 3, gap) for gap in (2, 3)]
        shapes.append(gen_cases.two_level_chain(rng, 2))
        for shape in shapes:
            upper = gen_cases.row_runs(col for row, col in shape if row == 0)
            self.assertGreaterEqual(len(upper), 3)
            self.assertLessEqual(len(shape), model.SPLIT_MAX)
            self.assertEqual(len(lane_clusters(placed(shape, 1, 200), 1)), 1)

    def test_row_end_fold_reaches_the_next_row_start(self):
        rng = gen_cases.random.Random(7)
        for late in (130, 131, 132, 133):
            for contact in ("nw", "n"):
                for following in range(4):
                    shape = gen_cases.row_end_fold(rng, late, contact, following=following)
                    self.assertEqual(max(col for row, col in shape if row == 1),
                                     model.LANE_COLS - 1 if late % 2 else late)
                    clusters = lane_clusters(placed(shape, 1, 300), 1)
                    self.assertEqual(len(clusters), 1)
                    self.assertEqual(clusters[0].last, (302, following + 1))

    def test_edge_folds_give_clusters_at_both_lane_edges(self):
        rng = gen_cases.random.Random(8)
        for end in range(len(gen_cases.ROW_END_FOLDS)):
            for start in range(len(gen_cases.ROW_START_FOLDS)):
                clusters = lane_clusters(placed(gen_cases.edge_folds(rng, end, start), 1, 300), 1)
                edges = sorted({min(col for _, col, _ in c.pixels) < 4 for c in clusters})
                self.assertEqual(edges, [False, True])

    def test_relabel_frames_follow_without_a_gap(self):
        case = gen_cases.case_relabel()
        self.assertEqual(case.frames[1].idle, 0)
        self.assertTrue(case.frames[1].flags & model.FLAG_LANE_IDLE)
        for frame in case.frames:
            for strip in range(model.STRIPS):
                self.assertTrue(any((model.FRAME_ROWS - 1, 128 * strip + col) in frame.pixels
                                    for col in range(130, model.LANE_COLS)))
                self.assertTrue(any((0, 128 * strip + col) in frame.pixels for col in range(4)))


# ====================================================================
# Frames, errors, configuration and resets
# ====================================================================

class Frames(unittest.TestCase):

    def test_cut_frame_truncates_live_clusters(self):
        cut = 400 * model.LANE_COLS + 50
        pixels = dict([tile(399, 128 - 3 + 30, 500), tile(400, 128 - 3 + 30, 400),
                       tile(300, 128 + 60, 700)])
        frames = [Frame(pixels, errors={1: (model.ERROR_CUT, cut)}), Frame(pixels), Frame(pixels)]
        result = model.run_case(Case("cut", [20] * model.STRIPS, frames))
        first = [model.unpack_record(item.value) for item in result.records
                 if item.strip == 1 and item.frame == 0]
        self.assertEqual(sorted((r["truncated"], r["pixels"]) for r in first), [(0, 1), (1, 2)])
        self.assertFalse([item for item in result.records if item.strip == 1 and item.frame == 1])
        counters = result.counters[1]
        self.assertEqual(counters[model.FRAMES], 2)
        self.assertEqual(counters[model.FRAME_ERRORS], 1)
        self.assertEqual(counters[model.SAMPLES_DROPPED], model.FRAME_SAMPLES - 1)

    def test_frame_without_sof_is_not_accepted(self):
        frames = [Frame({(5, 300): 400}, errors={2: (model.ERROR_NO_SOF, 0)}),
                  Frame({(5, 300): 400})]
        result = model.run_case(Case("nosof", [20] * model.STRIPS, frames))
        self.assertEqual(result.counters[2][model.SAMPLES_DROPPED], model.FRAME_SAMPLES)
        self.assertEqual(result.counters[2][model.FRAMES], 1)
        parity = [model.unpack_record(item.value)["parity"] for item in result.records]
        self.assertEqual(parity, [0])

    def test_refused_frame_may_be_short(self):
        cut = 400 * model.LANE_COLS + 50
        pixels = {(300, 128 + 60): 700}
        frames = [Frame(pixels, errors={1: (model.ERROR_CUT, cut)}),
                  Frame(pixels, errors={1: (model.ERROR_CUT, 1340)}), Frame(pixels)]
        result = model.run_case(Case("short", [20] * model.STRIPS, frames))
        counters = result.counters[1]
        self.assertEqual(counters[model.FRAMES], 2)
        self.assertEqual(counters[model.FRAME_ERRORS], 1)
        self.assertEqual(counters[model.SAMPLES_DROPPED], 1339)
        self.assertEqual([item.frame for item in result.records if item.strip == 1], [0, 2])

    def test_short_frame_without_sof(self):
        frames = [Frame({(5, 300): 400}, errors={2: (model.ERROR_NO_SOF, 2680)}),
                  Frame({(5, 300): 400})]
        result = model.run_case(Case("nosof", [20] * model.STRIPS, frames))
        self.assertEqual(result.counters[2][model.SAMPLES_DROPPED], 2680)
        self.assertEqual(result.counters[2][model.FRAMES], 1)

    def test_last_frame_cut_by_core_reset(self):
        flags = model.FLAG_LOSSY | model.FLAG_CORE_RESET
        frames = [Frame({(5, 300): 400}),
                  Frame({(5, 300): 400}, flags=flags, reset_point=2000,
                        errors={k: (model.ERROR_CUT, 3340) for k in range(model.STRIPS)})]
        result = model.run_case(Case("reset", [20] * model.STRIPS, frames))
        self.assertEqual(result.counters[2][model.FRAMES], 0)
        self.assertEqual(result.counters[2][model.LIST_FREE], 256)
        self.assertEqual(result.records_out, 0)

    def test_records_before_a_core_reset_are_required(self):
        flags = model.FLAG_LOSSY | model.FLAG_CORE_RESET
        pixels = {(5, 300): 400, (300, 300): 500}
        frames = [Frame(pixels, flags=flags, reset_point=200 * model.LANE_COLS),
                  Frame(pixels)]
        result = model.run_case(Case("reset", [20] * model.STRIPS, frames))
        marks = [(item.frame, item.marks) for item in result.records]
        self.assertEqual(marks, [(0, 0), (0, model.MAY_BE_LOST), (1, 0), (1, 0)])

    def test_oversize_records_of_a_comb_may_be_flagged(self):
        flags = model.FLAG_LOSSY | model.FLAG_JOIN_DROPS
        pixels = {(10, c): 300 for c in range(200, 240)}
        pixels[(40, 300)] = 500
        result = model.run_case(Case("comb", [20] * model.STRIPS, [Frame(pixels, flags=flags)]))
        marks = sorted(item.marks for item in result.records)
        self.assertEqual(marks, [model.MAY_BE_DROPPED, model.MAY_BE_LOST])

    def test_last_frame_cannot_be_cut(self):
        case = Case("bad", [20] * model.STRIPS, [Frame({}, errors={0: (model.ERROR_CUT, 100)})])
        with self.assertRaises(ValueError):
            model.run_case(case)

    def test_unconfigured_frame_is_dropped(self):
        frames = [Frame({(5, 300): 400}),
                  Frame({(5, 300): 400}, flags=model.FLAG_THRESHOLDS, thresholds=[500] * model.STRIPS),
                  Frame({(5, 300): 600})]
        result = model.run_case(Case("config", [20] * model.STRIPS, frames, flags=model.CASE_NO_CONFIG))
        self.assertEqual([item.frame for item in result.records], [2])
        self.assertEqual(result.counters[2][model.FRAMES_DROPPED], 1)
        self.assertEqual(result.counters[2][model.FRAMES], 2)

    def test_core_reset_restarts_counters_and_parity(self):
        frames = [Frame({(5, 300): 400}),
                  Frame({(5, 300): 400}, flags=model.FLAG_LOSSY | model.FLAG_CORE_RESET),
                  Frame({(5, 300): 400})]
        result = model.run_case(Case("reset", [20] * model.STRIPS, frames))
        parity = [model.unpack_record(item.value)["parity"] for item in result.records]
        self.assertEqual(parity, [0, 1, 0])
        self.assertEqual(result.counters[2][model.FRAMES], 1)
        self.assertEqual(result.counters[2][model.SAMPLES_DROPPED], model.UNPREDICTED)
        self.assertEqual(result.records_out, 1)

    def test_both_resets_lose_the_configuration(self):
        both = model.FLAG_LOSSY | model.FLAG_CORE_RESET | model.FLAG_APB_RESET
        frames = [Frame({(5, 300): 400}, flags=both), Frame({(5, 300): 400})]
        result = model.run_case(Case("reset", [20] * model.STRIPS, frames))
        self.assertEqual(result.counters[2][model.FRAMES_DROPPED], 1)


# ====================================================================
# Pixel-list entries
# ====================================================================

def cluster_of(spots):
    return model.Cluster(sorted((row, col, 100) for row, col in spots))


class StoredEntries(unittest.TestCase):

    def test_small_cluster_stores_every_pixel(self):
        spots = [(0, col) for col in range(10, 42)]
        self.assertEqual(model.stored_entries(cluster_of(spots)), 32)

    def test_long_run_stores_thirty_two(self):
        spots = [(0, col) for col in range(10, 50)]
        self.assertEqual(model.stored_entries(cluster_of(spots)), 32)

    def test_kept_label_counts_one_pixel(self):
        # Bar of 3, then a pixel under its start and a run of 39 that
        # keeps the row's label: 3 + 1 + 31 entries
        spots = [(0, 10), (0, 11), (0, 12), (1, 10)] + [(1, col) for col in range(12, 51)]
        self.assertEqual(model.stored_entries(cluster_of(spots)), 35)

    def test_fold_counts_one_pixel(self):
        # A run of 36 under a single pixel folds its label at the start
        spots = [(0, 10)] + [(1, col) for col in range(10, 46)]
        self.assertEqual(model.stored_entries(cluster_of(spots)), 1 + 31)

    def test_latency_case_predicts_list_min_free(self):
        result = model.run_case(gen_cases.case_latency())
        self.assertEqual([values[model.LIST_MIN_FREE] for values in result.counters], [221] * model.STRIPS)

    def test_run_that_keeps_a_fold_marked_label_stores_nothing(self):
        # Row 1's pixel folds the row 0 label that its run event marked,
        # so the run of 8 that keeps row 1's label stores nothing, whenever
        # the fold's own feedback comes
        spots = [(0, col) for col in range(10, 45)] + [(1, 10)] + [(1, col) for col in range(12, 20)]
        self.assertEqual(model.stored_entries(cluster_of(spots)), 32)

    def test_one_pixel_line_stores_thirty_two(self):
        # Row 31's run event marks its label, which row 32 folds
        spots = [(row, 60) for row in range(300)]
        self.assertEqual(model.stored_entries(cluster_of(spots)), 32)

    def test_wide_lines_store_whole_rows(self):
        # Lines of 2 reach 32 pixels in row 15, and lines of 3 reach 33 in row 10
        for width, entries in ((2, 32), (3, 33)):
            spots = [(row, 60 + col) for row in range(100) for col in range(width)]
            self.assertEqual(model.stored_entries(cluster_of(spots)), entries)

    def test_fold_of_marked_label_stops_the_run(self):
        # A run of 31 under the end of a line of 40 stores 19 pixels, up
        # to its NE fold of the line's label
        spots = [(row, 60) for row in range(40)] + [(40, col) for col in range(40, 71)]
        self.assertEqual(model.stored_entries(cluster_of(spots)), 32 + 19)

    def test_fold_count_leaves_out_the_kept_label(self):
        # Row 4 folds the 20-pixel block, then keeps its label and folds
        # the 15-pixel block with a count of 15, so every pixel is stored
        spots = [(row, col) for row in range(4) for col in range(10, 15)]
        spots += [(row, col) for row in range(1, 4) for col in range(30, 35)]
        spots += [(4, 10), (4, 11)] + [(4, col) for col in range(13, 41)]
        self.assertEqual(model.stored_entries(cluster_of(spots)), 65)

    def test_two_leg_bar_stops_both_legs(self):
        # Row 11's runs bring the count to 32 and 33. From row 12 the
        # first leg folds a marked label and marks its own, which the
        # second leg keeps: 11 + 2 x 11 entries.
        spots = [(0, col) for col in range(60, 71)]
        spots += [(row, col) for row in range(1, 201) for col in (60, 70)]
        self.assertEqual(model.stored_entries(cluster_of(spots)), 33)

    def test_three_leg_bar_stops_every_leg(self):
        # Row 4's middle leg brings the count to 32, and its feedback may
        # come at the third leg's pixel. That pixel keeps the label, whose
        # feedback is not applied, so it is stored. From row 5 no leg
        # stores: 21 + 3 x 4 entries.
        spots = [(0, col) for col in range(60, 81)]
        spots += [(row, col) for row in range(1, 201) for col in (60, 70, 80)]
        self.assertEqual(model.stored_entries(cluster_of(spots)), 33)

    def test_feedback_within_a_run_after_the_last_column_is_refused(self):
        # Row 1 folds row 0's label a cycle after row 0's run event. The
        # fold's own feedback then stops row 1 after as many pixels as
        # the resolver takes cycles.
        spots = [(row, col) for row in range(20) for col in range(model.LANE_COLS)]
        with self.assertRaises(ValueError):
            model.stored_entries(cluster_of(spots))


# ====================================================================
# Zigzags under a full join queue
# ====================================================================

# The zigzag table of the specification's section 2.7: links, pixels,
# lower pixels dropped, record flags (oversize, truncated, dropped) and
# the record's pixel count
ZIGZAG_TABLE = [
    (10, 21, [], None, None),
    (12, 25, [12], (0, 0, 1), 25),
    (13, 27, [12, 13], (0, 0, 1), 27),
    (14, 29, [12, 13, 14], (0, 0, 1), 29),
    (20, 41, [12, 13, 14, 18, 19, 20], (1, 0, 1), 41),
    (40, 81, [12, 13, 14, 18, 19, 20, 24, 25, 26, 30, 31, 32, 36, 37, 38], (1, 0, 1), 63),
    (67, 134, [i for i in range(12, 63) if (i - 12) % 6 < 3] + [66, 67], (1, 1, 1), 63),
]


def zigzag_pixels(links, col=10, row=100):
    # Strip 1, from lane column 10, or across the lane from column 0
    if links == 67:
        col = 0
    upper = links if col + 2 * links < model.LANE_COLS else links - 1
    spots = {(row, 2 * i + col): 200 + i for i in range(upper + 1)}
    spots |= {(row + 1, 2 * i + 1 + col): 300 + i for i in range(links)}
    return {(r, 128 + c): s for (r, c), s in spots.items()}


class Zigzags(unittest.TestCase):

    def test_specification_table(self):
        for links, pixels, dropped, flags, count in ZIGZAG_TABLE:
            shape = zigzag_pixels(links)
            self.assertEqual(len(shape), pixels)
            result = one_frame(shape)
            cluster = [c for c in model.strip_frame(shape, 1, 20) if c.size == pixels][0]
            lower = model.zigzag_lower(cluster)
            self.assertEqual(model.zigzag_dropped(cluster),
                             [lower[i - 1] for i in dropped])
            self.assertEqual(result.counters[1][model.PIXELS_DROPPED], len(dropped))
            self.assertEqual(result.counters[1][model.CLUSTERS], 1)
            records = [model.unpack_record(item.value) for item in result.records if item.strip == 1]
            if flags is None:
                self.assertTrue(all(not record["dropped"] and record["peaks"] for record in records))
                continue
            self.assertEqual(len(records), 1)
            record = records[0]
            self.assertEqual((record["oversize"], record["truncated"], record["dropped"]), flags)
            self.assertEqual((record["pixels"], record["peaks"]), (count, 0))
            self.assertEqual(record["charge"], min(sum(shape.values()), model.CHARGE_MAX))
            self.assertEqual(result.counters[1][model.RECORDS], 1)

    def test_size_feedback_stores_every_zigzag_pixel(self):
        # Each lower pixel keeps the zigzag's label and folds a fresh
        # upper label, so only the join queue drops pixels
        for links, pixels, _, _, _ in ZIGZAG_TABLE:
            cluster = [c for c in model.strip_frame(zigzag_pixels(links), 1, 20) if c.size == pixels][0]
            self.assertEqual(model.stored_entries(cluster), pixels)

    def test_other_pixels_near_a_zigzag_are_refused(self):
        shape = zigzag_pixels(14)
        shape[(102, 128 + 60)] = 500
        with self.assertRaises(ValueError):
            one_frame(shape)
        records = one_frame(shape, flags=model.FLAG_LOSSY | model.FLAG_JOIN_DROPS).records
        self.assertFalse(any(model.unpack_record(item.value)["dropped"] for item in records))

    def test_zigzag_in_the_last_rows(self):
        result = one_frame(zigzag_pixels(14, row=model.FRAME_ROWS - 2))
        self.assertEqual(result.counters[1][model.PIXELS_DROPPED], 3)

    def test_comb_zigzags_are_exact_and_checked_before_the_comb(self):
        case, result = gen_cases.build("comb")
        self.assertFalse(case.frames[0].flags)
        self.assertTrue(case.frames[1].flags & model.FLAG_CHECKPOINT)
        (index, counters, records_out), = result.checkpoints
        self.assertEqual(index, 1)
        dropped = [0] * model.STRIPS
        for strip, col, links, row in gen_cases.ZIGZAGS:
            dropped[strip] += sum(1 for i in range(1, links + 1) if i >= 12 and (i - 12) % 6 < 3)
        self.assertEqual([values[model.PIXELS_DROPPED] for values in counters], dropped)
        self.assertEqual(records_out, sum(1 for item in result.records if item.frame == 0))
        self.assertTrue(all(item.marks == 0 for item in result.records if item.frame == 0))


# ====================================================================
# Case files
# ====================================================================

class CaseFiles(unittest.TestCase):

    def test_encode_decode_round_trip(self):
        case = gen_cases.case_edges()
        result = model.run_case(case)
        words = model.encode_case(case, result)
        decoded, expected = model.decode_case(words)
        self.assertEqual(expected.counters, result.counters)
        self.assertEqual([(i.frame, i.last, i.value, i.marks) for i in expected.records],
                         [(i.frame, i.last, i.value, i.marks) for i in result.records])
        self.assertEqual(model.encode_case(decoded, model.run_case(decoded)), words)

    def test_checkpoint_round_trip(self):
        frames = [Frame({(5, 300): 400}), Frame({(9, 300): 400}, flags=model.FLAG_CHECKPOINT)]
        case = Case("check", [20] * model.STRIPS, frames)
        result = model.run_case(case)
        self.assertEqual(result.checkpoints[0][0], 1)
        self.assertEqual(result.checkpoints[0][1][2][model.RECORDS], 1)
        words = model.encode_case(case, result)
        self.assertEqual(model.decode_case(words)[1].checkpoints, result.checkpoints)
        bad = list(words)
        bad[words.index(model.CHECK_MARK | 1)] ^= 1
        with self.assertRaises(ValueError):
            model.decode_case(bad)

    def test_generation_is_repeatable(self):
        first = model.encode_case(*gen_cases.build("latency"))
        second = model.encode_case(*gen_cases.build("latency"))
        self.assertEqual(first, second)

    def test_bad_files_are_refused(self):
        case = Case("small", [20] * model.STRIPS, [Frame({(5, 300): 400})])
        words = model.encode_case(case, model.run_case(case))
        with self.assertRaises(ValueError):
            model.decode_case([0] + words[1:])
        with self.assertRaises(ValueError):
            model.decode_case(words[:-1])

    def test_strip_slots_of_the_file(self):
        case = Case("small", [20] * model.STRIPS, [Frame({(5, 300): 400})])
        words = model.encode_case(case, model.run_case(case))
        self.assertEqual(words[3:10], [20] * model.STRIPS + [0] * (model.SLOTS - model.STRIPS) + [0])
        self.assertEqual(words[10], model.STRIPS)
        self.assertEqual(words[-2 - (model.SLOTS - model.STRIPS) * model.COUNTERS:-2],
                         [model.UNPREDICTED] * ((model.SLOTS - model.STRIPS) * model.COUNTERS))

    def test_case_for_other_strip_count_is_refused(self):
        case = Case("small", [20] * model.STRIPS, [Frame({(5, 300): 400})])
        words = model.encode_case(case, model.run_case(case))
        other = list(words)
        other[10] = 6
        with self.assertRaises(ValueError):
            model.decode_case(other)
        other = list(words)
        other[3 + model.STRIPS] = 20
        with self.assertRaises(ValueError):
            model.decode_case(other)

    def test_case_files_match_the_generator(self):
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        for name in gen_cases.CASES:
            path = os.path.join(folder, name + ".hex")
            with open(path) as handle:
                self.assertEqual(handle.readline().rstrip("\n"), gen_cases.HEADER)
            words = model.encode_case(*gen_cases.build(name))
            self.assertEqual(gen_cases.read_case(path), words, f"{name}.hex is out of date")

    def test_frame_errors_carry_samples_dropped(self):
        case, result = gen_cases.build("frame_errors")
        self.assertGreater(result.counters[0][model.SAMPLES_DROPPED], 1 << 16)
        cut = [model.unpack_record(item.value) for item in result.records if item.frame == 2]
        self.assertEqual(len(cut), 2 * model.STRIPS)
        self.assertTrue(all(record["truncated"] for record in cut))

    def test_missing_record_fails_the_workload_check(self):
        case = Case("small", [20] * model.STRIPS, [Frame({(5, 300): 400, (9, 350): 300})])
        result = model.run_case(case)
        electrons = [(5, 300, None), (9, 350, None)]
        gen_cases.check_one_record_each(case, result, electrons)
        result.records.pop()
        with self.assertRaises(RuntimeError):
            gen_cases.check_one_record_each(case, result, electrons)


if __name__ == "__main__":
    unittest.main()
