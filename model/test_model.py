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


def test_slice_queue_and_discards():
    cfg = hm.Config(BASE_TAPS)
    slice_model = hm.Slice()
    assert slice_model.pass_start(191, cfg)
    assert slice_model.pass_start(5, cfg)
    assert not slice_model.pass_start(6, cfg)
    assert slice_model.discarded == 1
    assert not slice_model.pass_start(7, cfg, stop_req=True)
    assert slice_model.discarded == 1

    slice_model.marker()
    slice_model.marker()
    slice_model.marker()
    assert slice_model.discarded == 2
    places = [(hm.unpack_record(r)["row"], hm.unpack_record(r)["column"]) for _, r in slice_model.records]
    assert places == [(46, 14), (46, 15), (47, 14), (47, 15), (0, 10), (0, 11), (1, 10), (1, 11)]

    slice_model.ready = False
    assert not slice_model.pass_start(8, cfg)
    assert slice_model.discarded == 2


def test_marker_cycle_events_belong_to_the_closing_pass():
    words = [hm.PASS_START_WORD, hm.event_word((0, 100), None, pass_end=True),
             hm.event_word((0, 100), None), hm.END_WORD]
    slice_model = hm.run_slice_case(words, [hm.encode_pass(0, hm.Config(BASE_TAPS))], 8)
    first = hm.unpack_record(slice_model.records[0][1])
    assert first["peaks"][0]["distance"] == 6400 + 32
    assert slice_model.histograms[0][100] == 1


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


def test_band_output_order_and_marks():
    top = hm.Top(8)
    top.write(hm.REG_TAP0 + 3, 63)
    top.write(hm.REG_COMMIT, 1)
    for number in range(8):
        top.pass_start(0)
        for slice_model in top.slices:
            slice_model.event(0, 1, 40 + number)
            slice_model.marker()
    words, dropped, nodata = top.output()
    assert (len(words), dropped, nodata) == (256, 0, 0)
    assert [n for n, word in enumerate(words) if word >> 65] == [0]
    assert [n for n, word in enumerate(words) if (word >> 64) & 1] == [127, 255]

    # zone row 0, column 53 is slice 3, pair 2, zone slot 1: peak at bin 42 + 1
    low, high = words[2 * 53], words[2 * 53 + 1]
    record = ((high & ((1 << 64) - 1)) << 64) | (low & ((1 << 64) - 1))
    found = hm.unpack_record(record)
    assert (found["row"], found["column"], found["peaks"][0]["distance"]) == (0, 53, 64 * 43)


def test_missing_passes_get_nodata_records():
    top = hm.Top(8)
    for number in range(8):
        top.pass_start(0)
        for slice_model in top.slices:
            if number < 7:
                slice_model.marker()
    words, dropped, nodata = top.output()
    assert (len(words), dropped, nodata) == (256, 0, 16)
    assert words[2 * 15 + 1] >> 63 & 1 == 1
    assert words[2 * 12 + 1] >> 63 & 1 == 0


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def slice_case_mismatches(folder, records):
    model = hm.run_slice_case(read_hex(folder / "stream.hex"), read_hex(folder / "passes.hex"), CASE_TAPS)
    expected = [record for _, record in model.records]
    return [n for n, (want, have) in enumerate(zip(expected, records)) if want != have] + (
        [len(records)] if len(records) != len(expected) else [])


@pytest.mark.parametrize("name", ["workload", "close_markers", "edges", "overflow"])
def test_slice_case_files_replay(name):
    folder = CASES / "slice" / name
    if not folder.is_dir():
        pytest.fail(f"missing case {folder}, run model/gen_cases.py")
    records = read_hex(folder / "records.hex")
    assert read_hex(folder / "expect.hex")[0] == len(records)
    assert slice_case_mismatches(folder, records) == []

    corrupted = list(records)
    corrupted[len(corrupted) // 2] ^= 1 << 80
    assert slice_case_mismatches(folder, corrupted) == [len(corrupted) // 2]
