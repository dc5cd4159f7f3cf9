import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import hpu_model as hm  # noqa: E402
from gen_cases import TAPS as CASE_TAPS  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
BASE_TAPS = (4, 16, 40, 63, 63, 40, 16, 4)


def zone(pulses=(), floor=0):
    counts = [floor] * hm.BINS
    for first, shape in pulses:
        for offset, value in enumerate(shape):
            counts[first + offset] += value
    return counts


def fields(peak):
    return peak.bin, peak.delta, peak.distance, peak.intensity, peak.confidence


# PEAK EXTRACTION BY HAND

def test_single_bin_gives_plateau_and_delta_plus_32():
    # c(97..104) = 40, 160, 400, 630, 630, 400, 160, 40
    peaks, saturated = hm.extract_zone(zone([(100, (10,))]), hm.Config(BASE_TAPS))
    assert [fields(peak) for peak in peaks] == [(100, 32, 6432, 9, 9)]
    assert not saturated


def test_three_bin_return_interpolates_negative():
    # c(100) = 3320, c(101) = 3550, c(102) = 2620, so delta = -44800 / 2320 -> -19
    peaks, _ = hm.extract_zone(zone([(99, (10, 30, 20))]), hm.Config(BASE_TAPS, conf_shift=2))
    assert [fields(peak) for peak in peaks] == [(101, -19, 6445, 55, 13)]


def test_flat_ambient_moves_no_peak_in_the_middle():
    bare = hm.extract_zone(zone([(99, (10, 30, 20))]), hm.Config(BASE_TAPS))
    lifted = hm.extract_zone(zone([(99, (10, 30, 20))], floor=50),
                             hm.Config(BASE_TAPS, amb_start=0, amb_log2=5))
    assert bare == lifted


def test_flat_ambient_alone_gives_no_peak_at_the_edges():
    counts = zone(floor=50)
    cfg = hm.Config(BASE_TAPS, amb_start=100, amb_log2=4)
    outputs, _ = hm.masked_filter(counts, BASE_TAPS)
    # y rises over the first bins, as the masked taps come in
    assert outputs[0] < outputs[4] and outputs[4] == outputs[5]
    assert hm.extract_zone(counts, cfg) == ([], False)


def test_edge_return_is_corrected_by_ambient():
    # Taps 4,16,40,63,63,40,16,4, a = 50 and a return at bins 1 to 4.
    # c(2..4) = 7760, 9160, 7760, so the peak sits at bin 3 with delta 0.
    # Uncorrected, S(2..4) = 226, 242, 246 would give y = 19060, 21260, 20060 and delta 9.
    counts = zone([(1, (20, 60, 60, 20))], floor=50)
    cfg = hm.Config(BASE_TAPS, amb_start=128, amb_log2=5)
    assert hm.ambient(counts, cfg) == 50
    c = hm.corrected_filter(counts, cfg)
    assert c[:7] == [2000, 4700, 7760, 9160, 7760, 4700, 2000]
    peaks, _ = hm.extract_zone(counts, cfg)
    assert [fields(peak) for peak in peaks] == [(3, 0, 192, 143, 143)]

    outputs, sums = hm.masked_filter(counts, BASE_TAPS)
    assert sums[:5] == [123, 186, 226, 242, 246]
    assert outputs[2:5] == [19060, 21260, 20060]
    assert hm.interpolate(outputs, 3) == 9


def test_near_return_at_both_edges_is_ranked_on_c():
    # Taps 1,2,4,8,4,2 (H = 3), 1,000 counts in every bin and 500 more in bin 0:
    # a = 1000, y(0..4) = 18000, 20000, 21000, 21500, 21000 with S(0..4) = 14, 18, 20, 21, 21,
    # so c(0..4) = 4000, 2000, 1000, 500, 0. y peaks at bin 3, c at bin 0.
    taps = (1, 2, 4, 8, 4, 2)
    cfg = hm.Config(taps, amb_start=128, amb_log2=7)
    counts = zone([(0, (500,))], floor=1000)
    outputs, sums = hm.masked_filter(counts, taps)
    assert outputs[:5] == [18000, 20000, 21000, 21500, 21000]
    assert sums[:5] == [14, 18, 20, 21, 21]
    assert hm.corrected_filter(counts, cfg)[:5] == [4000, 2000, 1000, 500, 0]
    peaks, _ = hm.extract_zone(counts, cfg)
    assert [fields(peak) for peak in peaks] == [(0, 0, 0, 62, 62)]

    # At bin 255 the window holds the extra counts, so a = 128500 >> 7 = 1003.
    # y(252..255) = 21000, 22000, 21000, 19000 with S = 21, 21, 19, 15, so
    # c(252..255) = -63, 937, 1943, 3955. y peaks at bin 253, c at bin 255.
    counts = zone([(255, (500,))], floor=1000)
    outputs, sums = hm.masked_filter(counts, taps)
    assert outputs[252:] == [21000, 22000, 21000, 19000]
    assert sums[252:] == [21, 21, 19, 15]
    assert hm.corrected_filter(counts, cfg)[252:] == [-63, 937, 1943, 3955]
    peaks, _ = hm.extract_zone(counts, cfg)
    assert [fields(peak) for peak in peaks] == [(255, 0, 16320, 61, 61)]


def test_spikes_on_both_edge_bins():
    # c(0) = c(1) = 1890, so bin 0 is a candidate. c(255) = 1575 > c(254) = 1000.
    cfg = hm.Config(BASE_TAPS, amb_start=100, amb_log2=3)
    peaks, _ = hm.extract_zone(zone([(0, (30,)), (255, (25,))]), cfg)
    assert [fields(peak) for peak in peaks] == [(0, 0, 0, 29, 29), (255, 0, 16320, 24, 24)]


def test_six_taps():
    # H = 3, c(48..53) = 100, 400, 630, 630, 400, 100
    taps = (10, 40, 63, 63, 40, 10)
    peaks, _ = hm.extract_zone(zone([(50, (10,))]), hm.Config(taps))
    assert [fields(peak) for peak in peaks] == [(50, 32, 3232, 9, 9)]


def test_twelve_taps():
    # H = 6, c(200..202) = 400, 504, 160, so delta = -15360 / 896 -> -17
    taps = (1, 2, 5, 10, 20, 63, 50, 20, 10, 5, 2, 1)
    peaks, _ = hm.extract_zone(zone([(200, (8,))]), hm.Config(taps, conf_shift=1))
    assert [fields(peak) for peak in peaks] == [(201, -17, 12847, 7, 3)]


def test_seven_taps_mask_at_the_zone_end():
    # H = 3, only taps 0 to 3 reach bin 255 from bin 255
    taps = (5, 20, 50, 63, 50, 20, 5)
    outputs, sums = hm.masked_filter(zone([(255, (4,))]), taps)
    assert sums[252:] == [213, 208, 188, 138]
    assert outputs[252:] == [20, 80, 200, 252]


def test_ties_rank_the_lower_bin_first():
    counts = zone([(30, (5,)), (60, (9,)), (120, (9,)), (180, (12,)), (220, (9,))])
    peaks, _ = hm.extract_zone(counts, hm.Config(BASE_TAPS))
    assert [peak.bin for peak in peaks] == [180, 60, 120]
    assert peaks[1].value == peaks[2].value


def test_threshold_compares_c_shifted_by_six():
    counts = zone([(99, (10, 30, 20))])
    assert len(hm.extract_zone(counts, hm.Config(BASE_TAPS, threshold=55))[0]) == 1
    assert hm.extract_zone(counts, hm.Config(BASE_TAPS, threshold=56))[0] == []


def test_intensity_and_confidence_saturate():
    # c(6..16) = 2 * 63 * 65535, so c >> 6 = 129022
    counts = zone([(10, (hm.COUNT_MAX, hm.COUNT_MAX))])
    peaks, saturated = hm.extract_zone(counts, hm.Config((63,) * 12, conf_shift=15))
    assert saturated
    assert [fields(peak) for peak in peaks] == [(6, 32, 416, 65535, 3)]
    peaks, _ = hm.extract_zone(counts, hm.Config((63,) * 12, conf_shift=0))
    assert peaks[0].confidence == 255


def test_interpolation_limits():
    assert hm.interpolate([0, 400, 630, 630, 0], 2) == 32
    assert hm.interpolate([0, 999, 1000, 0, 0], 2) == -31
    assert hm.interpolate([630, 400] + [0] * 254, 0) == 0
    assert hm.interpolate([0] * 255 + [7], 255) == 0

    rng = random.Random(5)
    for _ in range(20000):
        centre = rng.randint(1, 10 ** 6)
        left = rng.randint(-10 ** 6, centre - 1)
        right = rng.randint(-10 ** 6, centre)
        assert -32 < hm.interpolate([left, centre, right], 1) <= 32


def test_ambient_window_past_the_last_bin_keeps_the_divisor():
    counts = zone(floor=8)
    assert hm.ambient(counts, hm.Config(BASE_TAPS, amb_start=250, amb_log2=3)) == 6
    assert hm.ambient(counts, hm.Config(BASE_TAPS, amb_start=255, amb_log2=7)) == 0
    assert hm.ambient(counts, hm.Config(BASE_TAPS, amb_start=0, amb_log2=7)) == 8


# IMPLEMENTATION NOTE

def extract_in_stream(counts, cfg):
    """Detector as the specification's implementation note describes it."""
    taps = cfg.taps
    half = len(taps) // 2
    first_inner = half + 1
    last_inner = 254 - (len(taps) - 1 - half)
    outputs, sums = hm.masked_filter(counts, taps)

    kept = []
    for n in range(first_inner, last_inner + 1):
        if outputs[n] > outputs[n - 1] and outputs[n] >= outputs[n + 1]:
            kept = sorted(kept + [n], key=lambda m: (-outputs[m], m))[:3]

    a = hm.ambient(counts, cfg)
    c = [y - a * s for y, s in zip(outputs, sums)]
    passed = [n for n in kept if c[n] > 0 and (c[n] >> 6) >= cfg.threshold]
    edges = list(range(0, first_inner)) + list(range(last_inner + 1, hm.BINS))
    passed += [n for n in edges if hm.is_candidate(c, n, cfg.threshold)]
    chosen = sorted(passed, key=lambda n: (-c[n], n))[:3]
    return [hm.Peak(n, hm.interpolate(c, n), c[n], cfg.conf_shift) for n in chosen]


@pytest.mark.parametrize("taps_count", range(hm.TAPS_MIN, hm.TAPS_MAX + 1))
def test_in_stream_detector_matches_definition(taps_count):
    rng = random.Random(taps_count)
    for _ in range(120):
        taps = tuple(rng.choice((0, 63, rng.randint(0, 63))) for _ in range(taps_count))
        scale = rng.choice((1, 3, 20, 2000))
        counts = [rng.randint(0, scale) for _ in range(hm.BINS)]
        if rng.random() < 0.5:
            counts = [min(value, rng.randint(0, 2)) for value in counts]
        cfg = hm.Config(taps, amb_start=rng.randrange(hm.BINS), amb_log2=rng.randrange(8),
                        threshold=rng.choice((0, 0, 1, 5, 40)), conf_shift=rng.randrange(16))
        peaks, _ = hm.extract_zone(counts, cfg)
        assert extract_in_stream(counts, cfg) == peaks


# RECORD

def test_record_layout():
    peaks, _ = hm.extract_zone(zone([(100, (10,))]), hm.Config(BASE_TAPS))
    record = hm.pack_record(47, 15, peaks, saturated=True)
    assert record >> 127 == 0
    assert (record >> 126) & 1 == 1
    assert (record >> 120) & 0x3F == 47
    assert (record >> 114) & 0x3F == 15
    assert (record >> 100) & 0x3FFF == 6432
    assert (record >> 84) & 0xFFFF == 9
    assert (record >> 76) & 0xFF == 9
    assert record & ((1 << 76) - 1) == 0

    empty = hm.nodata_record(13, 50)
    assert empty == (1 << 127) | (13 << 120) | (50 << 114)
    assert hm.set_record_column_slice(hm.pack_record(0, 5), 3) == hm.pack_record(0, 53)


# SLICE

def test_slice_counts_saturate_and_flag():
    slice_model = hm.Slice()
    slice_model.pass_start(0, hm.Config(BASE_TAPS))
    for _ in range(hm.COUNT_MAX + 5):
        slice_model.event(1, 1, 77)
    slice_model.marker()
    assert slice_model.passes_closed == 1
    flags = [hm.unpack_record(record)["saturated"] for _, record in slice_model.records]
    assert flags == [0, 0, 0, 1]


def places(slice_model):
    return [(hm.unpack_record(r)["row"], hm.unpack_record(r)["column"]) for _, r in slice_model.records]


def test_slice_drops_entries_with_no_open_pass():
    cfg = hm.Config(BASE_TAPS)
    slice_model = hm.Slice()
    slice_model.event(0, 0, 5)
    slice_model.event(1, 1, 6)
    slice_model.marker()
    assert (slice_model.lost, slice_model.discarded, slice_model.passes_closed) == (2, 1, 0)

    assert slice_model.pass_start(191, cfg)
    slice_model.event(0, 0, 100)
    slice_model.marker()
    slice_model.event(0, 0, 100)
    slice_model.marker()
    assert (slice_model.lost, slice_model.discarded, slice_model.passes_closed) == (3, 2, 1)
    assert places(slice_model) == [(46, 14), (46, 15), (47, 14), (47, 15)]
    assert hm.unpack_record(slice_model.records[0][1])["peaks"][0]["distance"] == 6400 + 32


def test_next_pass_start_closes_the_open_pass():
    cfg = hm.Config(BASE_TAPS)
    slice_model = hm.Slice()
    assert slice_model.pass_start(5, cfg, tag="a")
    slice_model.event(1, 0, 30)
    assert slice_model.pass_start(6, cfg, tag="b")
    slice_model.event(1, 0, 60)
    slice_model.marker()
    assert slice_model.passes_closed == 2
    assert [tag for tag, _ in slice_model.records] == ["a"] * 4 + ["b"] * 4
    assert places(slice_model) == [(0, 10), (0, 11), (1, 10), (1, 11),
                                   (0, 12), (0, 13), (1, 12), (1, 13)]
    distances = [hm.unpack_record(r)["peaks"][0]["distance"] for _, r in slice_model.records]
    assert (distances[2], distances[6]) == (64 * 30 + 32, 64 * 60 + 32)
    assert (slice_model.lost, slice_model.discarded) == (0, 0)


def test_ignored_pass_start_leaves_the_open_pass():
    cfg = hm.Config(BASE_TAPS)
    slice_model = hm.Slice()
    assert slice_model.pass_start(5, cfg)
    assert not slice_model.pass_start(6, cfg, stop_req=True)
    slice_model.event(0, 1, 9)
    slice_model.marker()
    assert places(slice_model) == [(0, 10), (0, 11), (1, 10), (1, 11)]
    assert (slice_model.lost, slice_model.discarded) == (0, 0)

    slice_model.ready = False
    assert not slice_model.pass_start(8, cfg)
    slice_model.event(0, 1, 9)
    slice_model.marker()
    assert (slice_model.lost, slice_model.discarded, slice_model.passes_closed) == (0, 0, 1)


def test_marker_cycle_events_belong_to_the_closing_pass():
    words = [hm.PASS_START_WORD, hm.event_word((0, 100), None, pass_end=True),
             hm.event_word((0, 100), None), hm.END_WORD]
    slice_model = hm.run_slice_case(words, [hm.encode_pass(0, hm.Config(BASE_TAPS))], 8)
    first = hm.unpack_record(slice_model.records[0][1])
    assert first["peaks"][0]["distance"] == 6400 + 32
    assert slice_model.histograms[0][100] == 0
    assert slice_model.lost == 1


def test_stream_before_the_first_pass_start_is_dropped():
    words = [hm.event_word((1, 7), (0, 8), pass_end=True), hm.PASS_START_WORD,
             hm.event_word(None, (0, 8)), hm.PASS_START_WORD, hm.END_WORD]
    lines = [hm.encode_pass(9, hm.Config(BASE_TAPS)), hm.encode_pass(10, hm.Config(BASE_TAPS))]
    slice_model = hm.run_slice_case(words, lines, 8)
    assert (slice_model.lost, slice_model.discarded, slice_model.passes_closed) == (2, 1, 1)
    assert [tag for tag, _ in slice_model.records] == [0] * 4
    assert list(slice_model.queue)[0][0] == 10


def test_pass_line_round_trip():
    cfg = hm.Config((1, 2, 3, 4, 5, 6, 7, 63), amb_start=200, amb_log2=7, threshold=0xBEEF, conf_shift=9)
    value = hm.encode_pass(131, cfg)
    assert hm.decode_pass(value, 8) == (131, cfg)
    assert (value >> 20) & 0xFFFF == 0xBEEF
    assert (value >> (40 + 6 * 7)) & 0x3F == 63
    with pytest.raises(ValueError):
        hm.decode_pass(value, 6)


# TOP

def test_pass_index_sequence():
    top = hm.Top(8)
    indices = [top.pass_start(0) for _ in range(3)]
    indices.append(top.pass_start(1))
    top.previous_index = 190
    indices += [top.pass_start(0), top.pass_start(0)]
    assert indices == [0, 1, 2, 0, 191, 0]


def test_commit_applies_the_whole_shadow_set():
    top = hm.Top(8)
    for k, tap in enumerate(BASE_TAPS):
        top.write(hm.REG_TAP0 + k, tap | 0x40)
    top.write(hm.REG_TAP0 + 11, 63)
    top.write(hm.REG_AMB_WINDOW, 0x7FF)
    assert top.active == hm.Config((0,) * 8)
    top.write(hm.REG_COMMIT, 1)
    assert top.active == hm.Config(BASE_TAPS, amb_start=0xFF, amb_log2=7)
    top.write(hm.REG_THRESHOLD, 9)
    top.pass_start(1)
    assert top.pass_configs[-1].threshold == 0


def build_streams(passes, length=1100, silent=(), commands=None, bins=None):
    """Four top streams: each pass has one event on each lane and its marker near the end.

    silent holds (slice, pass) pairs that send nothing. commands maps (slice,
    pass, cycle) to command words.
    """
    commands = commands or {}
    marker_at = length - hm.QUIET_CYCLES - 1
    streams = []
    for k in range(hm.SLICES):
        words = []
        for number in range(passes):
            words.append(hm.PASS_START_WORD)
            idle = 0
            for cycle in range(length):
                for word in commands.get((k, number, cycle), []):
                    if idle:
                        words.append(hm.idle_word(idle))
                        idle = 0
                    words.append(word)
                quiet = (k, number) in silent
                if cycle == 100 and not quiet:
                    bin_number = 40 + number if bins is None else bins
                    word = hm.event_word((1, bin_number), (0, 200))
                elif cycle == marker_at and not quiet:
                    word = hm.event_word(pass_end=True)
                else:
                    idle += 1
                    continue
                if idle:
                    words.append(hm.idle_word(idle))
                    idle = 0
                words.append(word)
            if idle:
                words.append(hm.idle_word(idle))
        words.append(hm.END_WORD)
        streams.append(words)
    return streams


TAP_RING = [hm.encode_ring(0, hm.REG_TAP0 + 3, 63), hm.encode_ring(0, hm.REG_COMMIT, 1)]


def run_top(streams, passes, ring=()):
    return hm.run_top_case(streams, [0] * passes, TAP_RING + list(ring) + [hm.RING_END], 8)


def output_record(words, band_position, row_bit, column):
    base = band_position * hm.BAND_WORDS + 128 * row_bit + 2 * column
    low, high = words[base], words[base + 1]
    return hm.unpack_record(((high & ((1 << 64) - 1)) << 64) | (low & ((1 << 64) - 1)))


def test_band_output_order_and_marks():
    case = run_top(build_streams(8), 8)
    words = case.words
    assert (len(words), case.dropped, case.nodata) == (256, 0, 0)
    assert [n for n, word in enumerate(words) if word >> 65] == [0]
    assert [n for n, word in enumerate(words) if (word >> 64) & 1] == [127, 255]

    # zone row 0, column 53 is slice 3, pair 2, zone slot 1: peak at bin 42 + 1
    found = output_record(words, 0, 0, 53)
    assert (found["row"], found["column"], found["peaks"][0]["distance"]) == (0, 53, 64 * 43)
    assert case.lost == [0] * 4 and case.discarded == [0] * 4


def test_missing_marker_closes_at_the_next_pass_start():
    # slice 1 sends nothing in pass 7, so pass 7 stays open and the band never closes
    case = run_top(build_streams(8, silent={(1, 7)}), 8)
    assert (len(case.words), case.dropped, case.nodata) == (0, 0, 0)

    # with pass 8 started, the open pass closes there and the band closes after its records
    case = run_top(build_streams(9, silent={(1, 7)}), 9)
    assert (len(case.words), case.dropped, case.nodata) == (256, 0, 0)
    assert output_record(case.words, 0, 0, 30)["nodata"] == 0


def stop_commands(moment_pass, cycle, run, tag):
    return {(0, moment_pass, cycle): [hm.command_word(hm.CMD_RING, tag)]}, \
        hm.encode_ring(moment_pass + 1, hm.REG_SLICE_RUN, run, tag)


def test_stopped_slice_gets_no_pass_and_keeps_what_it_holds():
    # Slice 2 stops in pass 3 after its marker is sent, misses passes 4 and 5
    # and restarts in pass 5. Its pass 3 ends in the band, passes 4 and 5 are no-data.
    commands, stop = stop_commands(3, 300, 0xB, 1)
    more, restart = stop_commands(5, 300, 0xF, 2)
    commands.update(more)
    silent = {(2, 4), (2, 5)}
    case = run_top(build_streams(9, silent=silent, commands=commands), 9, [stop, restart])
    assert case.top.pass_slices[3:7] == [0xF, 0xB, 0xB, 0xF]
    assert (case.stops, case.restarts) == (1, 1)
    assert (len(case.words), case.dropped, case.nodata) == (256, 0, 8)
    assert output_record(case.words, 0, 0, 32 + 6)["nodata"] == 0
    assert output_record(case.words, 0, 1, 32 + 9)["nodata"] == 1
    assert case.discarded == [0, 0, 0, 0]


def test_events_to_a_stopped_slice_are_refused():
    commands, stop = stop_commands(2, 800, 0xB, 1)
    more, restart = stop_commands(3, 500, 0xF, 2)
    commands.update(more)
    with pytest.raises(ValueError):
        run_top(build_streams(8, commands=commands), 8, [stop, restart])


def test_band_two_later_closes_a_held_band_and_drops_its_records():
    # Slice 1's tdc_clk stops before marker 7 and the slice stops. It restarts
    # in pass 16, after band 2 has started, so band 0 closes without it.
    tdc_stop = {(1, 7, 50): [hm.command_word(hm.CMD_TDC_STOP)],
                (1, 16, 600): [hm.command_word(hm.CMD_TDC_START)]}
    commands, stop = stop_commands(7, 830, 0xD, 1)
    more, restart = stop_commands(16, 300, 0xF, 2)
    commands.update(more)
    commands.update(tdc_stop)
    silent = {(1, number) for number in range(7, 17)}
    case = run_top(build_streams(24, silent=silent, commands=commands), 24, [stop, restart])
    assert case.dropped == 4
    # slice 1's pass 7 is dropped from band 0, and it misses passes 8 to 16
    assert case.nodata == 4 + 32 + 4
    assert [output_record(case.words, 0, row, 16 + 14)["nodata"] for row in (0, 1)] == [1, 1]

    # a restart in pass 14 closes pass 7 at pass 15's start, inside band 1
    more, restart = stop_commands(14, 300, 0xF, 2)
    commands = {key: value for key, value in commands.items() if key[1] != 16}
    commands.update(more)
    commands[(1, 14, 600)] = [hm.command_word(hm.CMD_TDC_START)]
    silent = {(1, number) for number in range(7, 15)}
    case = run_top(build_streams(24, silent=silent, commands=commands), 24, [stop, restart])
    assert case.dropped == 0
    assert case.nodata == 4 * 7
    assert output_record(case.words, 0, 0, 16 + 14)["nodata"] == 0


def test_soft_reset_abandons_the_open_pass():
    # SLICE_RESET of slice 3 set and cleared in pass 4 after its records of
    # pass 3 have gone; its marker of pass 4 then finds no pass open.
    commands = {(0, 4, 1400): [hm.command_word(hm.CMD_RING, 1)]}
    ring = [hm.encode_ring(5, hm.REG_SLICE_RESET, 8, 1), hm.encode_ring(5, hm.REG_SLICE_RESET, 0, 1)]
    case = run_top(build_streams(9, length=2300, commands=commands), 9, ring)
    assert case.top.pass_slices[4:6] == [0xF, 0xF]
    assert (len(case.words), case.dropped, case.nodata) == (256, 0, 4)
    assert output_record(case.words, 0, 0, 48 + 8)["nodata"] == 1
    assert case.discarded == [0, 0, 0, 1]

    # a reset while the records of pass 3 may still be offered is not predicted
    commands = {(0, 4, 300): [hm.command_word(hm.CMD_RING, 1)]}
    with pytest.raises(NotImplementedError):
        run_top(build_streams(9, length=2300, commands=commands), 9, ring)


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def slice_case_mismatches(folder, records):
    model = hm.run_slice_case(read_hex(folder / "stream.hex"), read_hex(folder / "passes.hex"), CASE_TAPS)
    expected = [record for _, record in model.records]
    return [n for n, (want, have) in enumerate(zip(expected, records)) if want != have] + (
        [len(records)] if len(records) != len(expected) else [])


@pytest.mark.parametrize("name", ["workload", "swap_hazard", "close_markers", "edges", "overflow",
                                  "rejoin", "missing_marker", "near_return"])
def test_slice_case_files_replay(name):
    folder = CASES / "slice" / name
    if not folder.is_dir():
        pytest.fail(f"missing case {folder}, run model/gen_cases.py")
    records = read_hex(folder / "records.hex")
    model = hm.run_slice_case(read_hex(folder / "stream.hex"), read_hex(folder / "passes.hex"), CASE_TAPS)
    assert read_hex(folder / "expect.hex") == [len(records), model.lost, model.discarded]
    assert slice_case_mismatches(folder, records) == []

    corrupted = list(records)
    corrupted[len(corrupted) // 2] ^= 1 << 80
    assert slice_case_mismatches(folder, corrupted) == [len(corrupted) // 2]


# TOP CASE FILES

def top_case_replay(folder):
    streams = [read_hex(folder / f"stream{k}.hex") for k in range(hm.SLICES)]
    passes = read_hex(folder / "passes.hex")
    return hm.run_top_case(streams, passes, read_hex(folder / "ring.hex"), CASE_TAPS), passes


@pytest.mark.parametrize("name", ["workload", "raster", "commit", "late_slice", "stop_restart",
                                  "soft_reset", "soak"])
def test_top_case_files_replay(name):
    folder = CASES / "top" / name
    if not folder.is_dir():
        pytest.fail(f"missing case {folder}, run model/gen_cases.py")
    case, passes = top_case_replay(folder)
    words = read_hex(folder / "out.hex")
    assert case.words == words
    assert read_hex(folder / "expect.hex") == [len(words), case.dropped, case.nodata] + case.lost + case.discarded
    assert [line >> 4 for line in passes] == case.top.pass_slices

    corrupted = list(words)
    corrupted[len(corrupted) // 2] ^= 1 << 40
    assert corrupted != case.words
