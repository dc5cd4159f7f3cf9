#!/usr/bin/env python3

import math
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import hpu_model as hm  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# 1,150 core_clk cycles at 7.30 ns is 8,395 ns, so 1,050 tdc_clk cycles at 8.00 ns.
MARKER_SPACING = 1050

# The top bench pulses pass_start on core_clk, which can bring two pulses one
# core cycle closer than their barriers. Top passes therefore keep a margin.
TOP_PASS_CYCLES = 1060

NEXT_START_LEAD = 48  # pass_start of the next pass, cycles before the marker
NEW_PASS_GAP = 64     # quiet cycles after a marker that must be taken before a pass_start


def read_taps_count():
    text = (ROOT / "rtl" / "common" / "hpu_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise SystemExit("TAPS not found in hpu_pkg")
    return int(match.group(1))


TAPS = read_taps_count()


def shaped_taps(shape):
    """Resample a tap shape to TAPS taps, 0 to 63."""
    if len(shape) == TAPS:
        return tuple(shape)
    taps = []
    for k in range(TAPS):
        position = k * (len(shape) - 1) / (TAPS - 1)
        low = int(position)
        high = min(low + 1, len(shape) - 1)
        fraction = position - low
        taps.append(round(shape[low] * (1 - fraction) + shape[high] * fraction))
    return tuple(taps)


BASE_TAPS = shaped_taps((4, 16, 40, 63, 63, 40, 16, 4))
WIDE_TAPS = shaped_taps((2, 10, 35, 63, 63, 35, 10, 2))
SKEWED_TAPS = shaped_taps((0, 8, 63, 30, 10, 5, 0, 2))
FLAT_TAPS = shaped_taps((63,) * 8)
NARROW_TAPS = shaped_taps((0, 0, 40, 63, 63, 40, 0, 0))


# HISTOGRAMS

def poisson(rng, rate):
    if rate <= 0:
        return 0
    if rate > 400:
        return max(0, round(rng.gauss(rate, math.sqrt(rate))))
    limit = math.exp(-rate)
    count = 0
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def zone_histogram(rng, ambient_rate, returns):
    """Poisson counts of a flat ambient rate plus Gaussian returns (centre, sigma, peak)."""
    counts = []
    for n in range(hm.BINS):
        rate = ambient_rate
        for centre, sigma, peak in returns:
            rate += peak * math.exp(-((n - centre) ** 2) / (2 * sigma * sigma))
        counts.append(poisson(rng, rate))
    return counts


def random_returns(rng, count, peak_range, edge_share=0.25):
    returns = []
    for _ in range(count):
        draw = rng.random()
        if draw < edge_share / 2:
            centre = rng.uniform(-1.0, TAPS + 1.0)
        elif draw < edge_share:
            centre = rng.uniform(254.0 - TAPS, 256.0)
        else:
            centre = rng.uniform(TAPS, 255.0 - TAPS)
        returns.append((centre, rng.uniform(0.7, 2.5), rng.uniform(*peak_range)))
    return returns


def realistic_zone(rng, ambient_range, peak_range, returns_range=(1, 4)):
    count = rng.randint(*returns_range)
    return zone_histogram(rng, rng.uniform(*ambient_range), random_returns(rng, count, peak_range))


def shaped_zone(floor, pulses):
    """Noise-free zone: flat floor plus pulses given as (first bin, counts)."""
    counts = [floor] * hm.BINS
    for first, shape in pulses:
        for offset, value in enumerate(shape):
            counts[first + offset] += value
    return counts


def strongest_bin(counts):
    return max(range(hm.BINS), key=lambda n: (counts[n], -n))


def lane_events(histograms, lane):
    events = []
    for zone in range(2):
        for bin_number, count in enumerate(histograms[2 * lane + zone]):
            events.extend([(zone, bin_number)] * count)
    return events


def thin(rng, events, limit):
    """Drop events at random until at most limit remain."""
    if len(events) <= limit:
        return events
    keep = sorted(rng.sample(range(len(events)), limit))
    return [events[i] for i in keep]


def fit_histograms(rng, histograms, limit):
    """Thin each lane to fit its cycles and return the histograms actually sent."""
    fitted = [list(counts) for counts in histograms]
    for lane in range(2):
        events = thin(rng, lane_events(histograms, lane), limit)
        for zone in range(2):
            fitted[2 * lane + zone] = [0] * hm.BINS
        for zone, bin_number in events:
            fitted[2 * lane + zone][bin_number] += 1
    return fitted


# EVENT PLACEMENT

def place(rng, histograms, length, slots=None, fixed=(), bursts=False):
    """Spread the events of four zones over length cycles.

    Returns one [lane 0, lane 1] pair per cycle. Random events go only into
    slots (all cycles by default), fixed ones are (cycle, lane, zone, bin).
    """
    cycles = [[None, None] for _ in range(length)]
    for cycle, lane, zone, bin_number in fixed:
        cycles[cycle][lane] = (zone, bin_number)
    if slots is None:
        slots = range(length)
    slots = list(slots)

    lanes = [lane_events(histograms, lane) for lane in range(2)]
    if bursts:
        slots = burst_slots(rng, slots, max(len(events) for events in lanes))
    for lane, events in enumerate(lanes):
        rng.shuffle(events)
        free = [cycle for cycle in slots if cycles[cycle][lane] is None]
        if len(events) > len(free):
            raise ValueError(f"lane {lane}: {len(events)} events for {len(free)} cycles")
        for cycle, event in zip(sorted(rng.sample(free, len(events))), events):
            cycles[cycle][lane] = event
    return cycles


def burst_slots(rng, slots, needed):
    """Pick runs of consecutive slots, with gaps, that hold at least needed cycles."""
    spare = len(slots) - needed
    if spare < 0:
        raise ValueError("burst does not fit")
    chosen = []
    position = 0
    while len(chosen) < needed:
        run = min(rng.randint(12, 60), needed - len(chosen))
        chosen.extend(slots[position:position + run])
        position += run
        gap = min(rng.randint(2, 30), spare)
        spare -= gap
        position += gap
    return chosen


# STREAM WRITER

class StreamWriter:
    def __init__(self):
        self.words = []
        self.idle_cycles = 0

    def _flush(self):
        while self.idle_cycles:
            step = min(self.idle_cycles, hm.IDLE_MAX)
            self.words.append(hm.idle_word(step))
            self.idle_cycles -= step

    def cycle(self, lanes, marker=False):
        if lanes[0] is None and lanes[1] is None and not marker:
            self.idle_cycles += 1
            return
        self._flush()
        self.words.append(hm.event_word(lanes[0], lanes[1], marker))

    def idle(self, cycles):
        self.idle_cycles += cycles

    def pass_start(self):
        self._flush()
        self.words.append(hm.PASS_START_WORD)

    def end(self):
        self._flush()
        self.words.append(hm.END_WORD)

    def emit_pass(self, cycles, starts_at=()):
        """Write a pass whose marker is on its last cycle.

        starts_at holds the cycles before which a pass-start word goes.
        """
        for number, lanes in enumerate(cycles):
            for position in starts_at:
                if position == number:
                    self.pass_start()
            self.cycle(lanes, marker=number == len(cycles) - 1)


# FILES

def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}X}\n" for value in values))


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def check_spacing(name, words, allowed_close):
    cycles = hm.marker_cycles(words)
    close = [later - earlier for earlier, later in zip(cycles, cycles[1:])
             if later - earlier < MARKER_SPACING]
    if len(close) != allowed_close:
        raise SystemExit(f"{name}: {len(close)} markers closer than {MARKER_SPACING} cycles, "
                         f"expected {allowed_close}")


def write_slice_case(name, writer, configs, lost=None, discarded=None, allowed_close=0):
    """Write a slice case. configs holds (index, Config) per pass-start word."""
    folder = CASES / "slice" / name
    folder.mkdir(parents=True, exist_ok=True)
    writer.end()
    check_spacing(name, writer.words, allowed_close)
    write_hex(folder / "stream.hex", writer.words, 8)
    write_hex(folder / "passes.hex", [hm.encode_pass(index, cfg) for index, cfg in configs], 32)

    model = hm.run_slice_case(read_hex(folder / "stream.hex"), read_hex(folder / "passes.hex"), TAPS)
    records = [record for _, record in model.records]
    write_hex(folder / "records.hex", records, 32)
    expect = [len(records),
              model.lost if lost is None else lost,
              model.discarded if discarded is None else discarded]
    write_hex(folder / "expect.hex", expect, 8)
    return model


# SLICE CASES
# Every pass-start word has QUIET idle tdc_clk cycles on each side. At 8.00 ns
# that is 80 ns, which holds the 8 core_clk cycles of the quiet window at the
# pins and the two cycles that the top takes to pass pass_start on.
QUIET = 10
PASS_CYCLES = MARKER_SPACING - 2 * QUIET  # one pass between two quiet windows

# A close marker comes 500 cycles after a marker that was taken at once, so it
# waits for that scan. The scan ends at most 1,000 tdc_clk cycles after that
# marker (1,080 core_clk cycles and the crossing), and the stream leaves 100
# more. The next marker then comes 1,600 cycles after the close one.
HAZARD_MARKER = 500
HAZARD_SCAN_END = 1100
HAZARD_NEXT_MARKER = 1600
HAZARD_WAITING = 6


def standard_config(rng):
    return hm.Config(taps=BASE_TAPS, amb_start=rng.choice((0, 8, 224, 232)),
                     amb_log2=rng.choice((3, 4, 5)), threshold=rng.randint(3, 8),
                     conf_shift=rng.randint(1, 3))


def slice_pass(writer, cycles, marker=True):
    """Write a pass-start word, its quiet window, the pass and the quiet window after it."""
    writer.pass_start()
    writer.idle(QUIET)
    for number, lanes in enumerate(cycles):
        writer.cycle(lanes, marker=marker and number == len(cycles) - 1)
    writer.idle(QUIET)


def events_to_the_end(cycles):
    """Move each lane's last event onto the marker cycle, so events run up to the swap."""
    for lane in range(2):
        if cycles[-1][lane] is not None:
            continue
        last = max(number for number, lanes in enumerate(cycles) if lanes[lane] is not None)
        cycles[-1][lane], cycles[last][lane] = cycles[last][lane], None


def slice_workload():
    rng = random.Random(1101)
    writer = StreamWriter()
    configs = []
    for number in range(10):
        configs.append((60 + number, standard_config(rng)))
        histograms = [realistic_zone(rng, (0.4, 1.0), (5, 35)) for _ in range(hm.ZONE_SLOTS)]
        histograms = fit_histograms(rng, histograms, PASS_CYCLES - 40)
        # odd passes end on a marker alone, which the freeze run sends to a stopped slice
        if number % 2:
            cycles = place(rng, histograms, PASS_CYCLES, slots=range(PASS_CYCLES - 1))
        else:
            cycles = place(rng, histograms, PASS_CYCLES)
            events_to_the_end(cycles)
        slice_pass(writer, cycles)
    write_slice_case("workload", writer, configs)


def swap_zones(swap):
    """Lane 0 and lane 1 zone bits of the events around swap number swap."""
    lane0_zone = (0, 1, 1, 0)[swap % 4]
    return lane0_zone, 1 - lane0_zone


def swap_bins(swap, base):
    """Bins of the two cycles before and the two after a swap, all in one word."""
    other = base ^ 1
    patterns = ((base, base, base, base), (base, other, other, base),
                (other, base, base, base), (base, base, other, other))
    return patterns[swap % 4]


def slice_swap_hazard():
    rng = random.Random(1202)
    writer = StreamWriter()
    configs = []
    saturating = 65540
    saturating_length = 66600

    # N a pass at the minimum spacing, H a close marker with the next pass's
    # entries waiting behind it, S the saturating pass. Close markers fall on
    # swaps 1, 4, 6 and 9, so both set directions are covered.
    plan = "NHNNHNHNSHN"
    indices = (3, 11, 19, 27, 35, 43, 51, 59, 190, 191, 0)

    histograms_of = []
    for kind in plan:
        limit = HAZARD_MARKER - 2 * QUIET - 60 if kind == "H" else 700
        histograms = [realistic_zone(rng, (0.3, 0.7), (10, 30), (1, 3)) for _ in range(hm.ZONE_SLOTS)]
        histograms_of.append(fit_histograms(rng, histograms, limit))

    saturated = list(histograms_of[plan.index("S")])
    saturating_bins = (strongest_bin(saturated[0]), strongest_bin(saturated[3]))

    # hazard bins sit on each zone's strongest return so that a lost count shows
    hazard_bins = {}
    for number, kind in enumerate(plan):
        if kind != "H":
            continue
        zones = swap_zones(number)
        if plan[number - 1] == "S":
            hazard_bins[number] = [saturating_bins[0] & ~1, saturating_bins[1] & ~1]
        else:
            hazard_bins[number] = [strongest_bin(histograms_of[number][2 * lane + zones[lane]]) & ~1
                                   for lane in range(2)]

    def swap_events(swap, before_length):
        """Fixed events of the last two cycles up to a marker and the first two after it."""
        before = []
        after = []
        zones = swap_zones(swap)
        if plan[swap - 1] == "S":
            zones = (0, 1)
        for lane in range(2):
            bins = swap_bins(swap + lane, hazard_bins[swap][lane])
            if plan[swap - 1] == "S":
                bins = (saturating_bins[lane],) * 2 + (saturating_bins[lane] ^ 1, saturating_bins[lane])
            for step in range(2):
                before.append((before_length - 2 + step, lane, zones[lane], bins[step]))
                after.append((step, lane, zones[lane], bins[2 + step]))
        # the rest of the waiting entries go to the same words
        for step in range(2, HAZARD_WAITING):
            for lane in range(2):
                after.append((step, lane, zones[lane], hazard_bins[swap][lane] | (step & 1)))
        return before, after

    def back_to_back(length, reserved):
        """Runs of events to one bin and to both halves of one word."""
        fixed = []
        for _ in range(3):
            start = rng.randrange(20, length - 80)
            if any(start - 20 < cycle < start + 40 for cycle in reserved):
                continue
            lane = rng.randrange(2)
            zone = rng.randrange(2)
            base = rng.randrange(hm.BINS) & ~1
            for step in range(16):
                fixed.append((start + step, lane, zone, base))
                fixed.append((start + step, 1 - lane, zone, base | (step & 1)))
        return fixed

    waiting = []
    for number, kind in enumerate(plan):
        configs.append((indices[number], standard_config(rng)))
        histograms = [list(counts) for counts in histograms_of[number]]
        fixed = list(waiting)
        first_slot = 0
        if waiting:
            length = HAZARD_NEXT_MARKER - 2 * QUIET
            first_slot = HAZARD_SCAN_END - HAZARD_MARKER
        elif kind == "H":
            length = HAZARD_MARKER - 2 * QUIET
        elif kind == "S":
            length = saturating_length
        else:
            length = PASS_CYCLES
        waiting = []
        if kind == "H":
            before, waiting = swap_events(number, length)
            fixed += before
        if kind == "S":
            histograms[0][saturating_bins[0]] += saturating
            histograms[3][saturating_bins[1]] += saturating
        if kind != "H":
            fixed += back_to_back(length, [cycle for cycle, *_ in fixed] + list(range(first_slot)))
        slots = range(max(first_slot, 2), length - 2)
        cycles = place(rng, histograms, length, slots=slots, fixed=fixed)
        slice_pass(writer, cycles)
    write_slice_case("swap_hazard", writer, configs, allowed_close=plan.count("H"))


def slice_close_markers():
    rng = random.Random(1303)
    writer = StreamWriter()
    configs = []

    def histograms(limit):
        zones = [realistic_zone(rng, (0.3, 0.8), (8, 30)) for _ in range(hm.ZONE_SLOTS)]
        return fit_histograms(rng, zones, limit)

    # three passes at the minimum spacing
    for number in range(3):
        configs.append((24 + number, standard_config(rng)))
        slice_pass(writer, place(rng, histograms(900), PASS_CYCLES))

    # CLOSE MARKER
    # 350 cycles after the last marker, so it waits for the scan. Nothing is
    # sent for 1,200 cycles after it, well after the scan has ended.
    configs.append((27, standard_config(rng)))
    close_length = 350 - 2 * QUIET
    slice_pass(writer, place(rng, histograms(250), close_length, slots=range(0, 300)))
    writer.idle(1200)

    # NO OPEN PASS
    # Events and a marker with no pass_start before them. The events are lost
    # and the marker is discarded without a swap.
    stray = [[(step & 1, (13 * step) & 0xFF), None if step % 3 else (1, step)] for step in range(40)]
    for step, lanes in enumerate(stray):
        writer.cycle(lanes, marker=step == len(stray) - 1)
    writer.idle(400)

    for number in range(3):
        configs.append((28 + number, standard_config(rng)))
        slice_pass(writer, place(rng, histograms(900), PASS_CYCLES))

    model = write_slice_case("close_markers", writer, configs, allowed_close=1)
    if model.discarded != 1 or model.lost != 40 + 14:
        raise SystemExit(f"close_markers: lost {model.lost}, discarded {model.discarded}")


def edge_zone_designs(floor_left, floor_right):
    """Noise-free zones with returns at both edges, ties and plateaus."""
    last = hm.BINS - 1
    return [
        # spikes on both edge bins and a symmetric return, which gives a plateau
        shaped_zone(floor_left, [(0, (30,)), (last, (25,)), (127, (10, 20, 10))]),
        # four equal returns, so the fourth ranks out on the tie
        shaped_zone(floor_right, [(40, (6, 14, 6)), (90, (6, 14, 6)), (140, (6, 14, 6)),
                                  (190, (6, 14, 6))]),
        # returns hugging both edges
        shaped_zone(floor_left, [(0, (20, 12, 5)), (last - 2, (5, 12, 20)), (100, (3, 9, 15, 9, 3))]),
        # a return at bins 1 to 4 on a floor, corrected by a * S(n)
        shaped_zone(floor_right, [(1, (8, 24, 24, 8)), (200, (4, 10, 4))]),
    ]


EDGE_INDICES = (0, 15, 47, 100, 137, 160, 185, 191)


def slice_edges():
    rng = random.Random(1404)
    writer = StreamWriter()
    configs = []
    plans = [
        (BASE_TAPS, 0, 4, 0, 0),
        (BASE_TAPS, 120, 3, 3, 1),
        (BASE_TAPS, 250, 3, 1, 4),
        (WIDE_TAPS, 0, 0, 2, 2),
        (BASE_TAPS, 128, 7, None, 15),
        (SKEWED_TAPS, 200, 7, 8, 3),
        (FLAT_TAPS, 64, 5, 0, 7),
        (NARROW_TAPS, 255, 0, 0xFFFF, 0),
    ]
    for number, (taps, amb_start, amb_log2, threshold, conf_shift) in enumerate(plans):
        designs = edge_zone_designs(1, 1)
        measured = []
        for slot in range(2):
            centre_left = rng.uniform(-0.5, TAPS - 0.5)
            centre_right = rng.uniform(255.5 - TAPS, 255.5)
            returns = [(centre_left, rng.uniform(0.7, 1.8), rng.uniform(10, 40)),
                       (centre_right, rng.uniform(0.7, 1.8), rng.uniform(10, 40)),
                       (rng.uniform(30, 220), rng.uniform(1.0, 2.5), rng.uniform(8, 25))]
            measured.append(zone_histogram(rng, rng.uniform(0.4, 1.0), returns))
        shaped = [designs[(2 * number) % 4], designs[(2 * number + 1) % 4]]
        # noise-free zones alternate between the lanes
        histograms = measured + shaped if number % 2 == 0 else shaped + measured
        fitted = fit_histograms(rng, histograms, PASS_CYCLES - 40)
        shaped_lane = 1 - number % 2
        if any(fitted[slot] != histograms[slot] for slot in (2 * shaped_lane, 2 * shaped_lane + 1)):
            raise SystemExit("edges: a noise-free zone was thinned")
        histograms = fitted

        if threshold is None:
            # threshold equal to the second peak of zone slot 0, so equality passes
            probe = hm.Config(taps=taps, amb_start=amb_start, amb_log2=amb_log2)
            peaks, _ = hm.extract_zone(histograms[0], probe)
            threshold = peaks[1].value >> 6
        cfg = hm.Config(taps=taps, amb_start=amb_start, amb_log2=amb_log2,
                        threshold=threshold, conf_shift=conf_shift)
        configs.append((EDGE_INDICES[number], cfg))
        slice_pass(writer, place(rng, histograms, PASS_CYCLES))
    write_slice_case("edges", writer, configs)


OVERFLOW_BURST = 200  # cycles with both lanes valid behind the close marker


def slice_overflow():
    rng = random.Random(1505)
    writer = StreamWriter()
    configs = []

    def histograms(limit):
        zones = [realistic_zone(rng, (0.3, 0.8), (8, 30)) for _ in range(hm.ZONE_SLOTS)]
        return fit_histograms(rng, zones, limit)

    for number in range(2):
        configs.append((100 + number, standard_config(rng)))
        slice_pass(writer, place(rng, histograms(900), PASS_CYCLES))

    # CLOSE MARKER
    configs.append((102, standard_config(rng)))
    cycles = place(rng, histograms(200), 300 - 2 * QUIET, slots=range(0, 250))
    writer.pass_start()
    writer.idle(QUIET)
    for number, lanes in enumerate(cycles):
        writer.cycle(lanes, marker=number == len(cycles) - 1)

    # OVERFLOW
    # The burst fills the FIFO behind the waiting marker. No pass is open
    # for it, so every event is lost, to the full FIFO or for want of a pass,
    # and the burst's own marker is discarded once the FIFO has drained.
    for step in range(OVERFLOW_BURST):
        writer.cycle([(step & 1, (7 * step) & 0xFF), ((step >> 1) & 1, (11 * step) & 0xFF)])
    writer.idle(1900)
    writer.cycle([None, None], marker=True)
    writer.idle(QUIET)

    for number in range(2):
        configs.append((103 + number, standard_config(rng)))
        slice_pass(writer, place(rng, histograms(900), PASS_CYCLES))

    model = write_slice_case("overflow", writer, configs, allowed_close=1)
    if model.lost != 2 * OVERFLOW_BURST or model.discarded != 1:
        raise SystemExit(f"overflow: lost {model.lost}, discarded {model.discarded}")


def slice_rejoin():
    rng = random.Random(1606)
    writer = StreamWriter()
    configs = []

    def histograms(limit):
        zones = [realistic_zone(rng, (0.3, 0.8), (8, 30)) for _ in range(hm.ZONE_SLOTS)]
        return fit_histograms(rng, zones, limit)

    # STALE ENTRIES
    # What is left of a pass that the slice was never given: events, then
    # two markers, all ahead of the first pass start.
    for step in range(30):
        writer.cycle([(step & 1, (5 * step) & 0xFF), (1, 200 + step) if step % 2 else None],
                     marker=step in (20, 29))
    writer.idle(QUIET)

    for number in range(4):
        configs.append((120 + 9 * number, standard_config(rng)))
        slice_pass(writer, place(rng, histograms(900), PASS_CYCLES))
        if number == 1:
            # marker of an unstarted pass, captured just before the next quiet window
            writer.idle(30)
            writer.cycle([None, None], marker=True)
            writer.idle(QUIET)

    model = write_slice_case("rejoin", writer, configs, allowed_close=2)
    if model.discarded != 3 or model.lost != 30 + 15:
        raise SystemExit(f"rejoin: lost {model.lost}, discarded {model.discarded}")


MISSING_EVENTS = 100


def slice_missing_marker():
    rng = random.Random(1707)
    writer = StreamWriter()
    configs = []

    def histograms(limit):
        zones = [realistic_zone(rng, (0.3, 0.8), (8, 30)) for _ in range(hm.ZONE_SLOTS)]
        return fit_histograms(rng, zones, limit)

    configs.append((70, standard_config(rng)))
    slice_pass(writer, place(rng, histograms(900), PASS_CYCLES))

    # The TDC group goes off 300 cycles into the pass and sends no marker.
    # The next pass start closes the pass at its start position.
    configs.append((71, standard_config(rng)))
    zones = [shaped_zone(0, [(40 + 50 * slot, (3, 12, 6, 2))]) for slot in range(hm.ZONE_SLOTS)]
    zones[3] = shaped_zone(0, [(250, (4, 20, 7))])
    if sum(map(sum, zones)) != MISSING_EVENTS:
        raise SystemExit("missing_marker: the short pass must hold 100 events")
    cycles = place(rng, zones, PASS_CYCLES, slots=range(0, 300))
    slice_pass(writer, cycles, marker=False)

    for number in range(2):
        configs.append((72 + number, standard_config(rng)))
        slice_pass(writer, place(rng, histograms(900), PASS_CYCLES))

    model = write_slice_case("missing_marker", writer, configs)
    short = [hm.unpack_record(record) for tag, record in model.records if tag == 1]
    if len(short) != 4 or any(fields["peaks"][0]["intensity"] == 0 for fields in short):
        raise SystemExit("missing_marker: the pass without a marker gave no returns")


NEAR_TAPS = shaped_taps((1, 2, 4, 8, 4, 2))
NEAR_FLOOR = 1000
NEAR_EXTRA = 500


def slice_near_return():
    rng = random.Random(1808)
    writer = StreamWriter()
    cfg = hm.Config(taps=NEAR_TAPS, amb_start=128, amb_log2=7, threshold=0, conf_shift=0)

    # slot 0 has the extra counts on bin 0 and slot 2 on bin 255, slots 1 and 3 are empty
    lanes = []
    for extra_bin in (0, hm.BINS - 1):
        events = [(0, bin_number) for _ in range(NEAR_FLOOR) for bin_number in range(hm.BINS)]
        events += [(0, extra_bin)] * NEAR_EXTRA
        rng.shuffle(events)
        lanes.append(events)
    cycles = [[first, second] for first, second in zip(*lanes)]
    slice_pass(writer, cycles)

    model = write_slice_case("near_return", writer, [(33, cfg)])
    found = [hm.unpack_record(record)["peaks"][0]["distance"] for _, record in model.records]
    if TAPS == 6 and (found[0] != 0 or found[2] != 64 * (hm.BINS - 1)):
        raise SystemExit(f"near_return: returns at {found[0]} and {found[2]}")


# TOP CASES
# A top pass is a quiet window after its start, its events with the marker
# last, and a quiet window before the next start. The bench starts a pass only
# once every stream waits at its start word.
TOP_QUIET = hm.QUIET_CYCLES


def config_writes(pass_number, cfg):
    writes = [(pass_number, hm.REG_TAP0 + k, tap) for k, tap in enumerate(cfg.taps)]
    writes.append((pass_number, hm.REG_AMB_WINDOW, cfg.amb_start | (cfg.amb_log2 << 8)))
    writes.append((pass_number, hm.REG_THRESHOLD, cfg.threshold))
    writes.append((pass_number, hm.REG_CONF_SHIFT, cfg.conf_shift))
    writes.append((pass_number, hm.REG_COMMIT, 1))
    return writes


class TopPlan:
    """Four streams of equal passes, with ring triggers and tdc_clk stops placed on them.

    Cycles are counted from the first pass start over the streams, without the
    waits at the pass starts.
    """

    def __init__(self, rng, passes, length=TOP_PASS_CYCLES):
        self.rng = rng
        self.passes = passes
        self.length = length
        self.commands = [dict() for _ in range(hm.SLICES)]
        self.blocked = [[] for _ in range(hm.SLICES)]   # no events
        self.silent = [[] for _ in range(hm.SLICES)]    # tdc_clk stopped
        self.idle_passes = [set() for _ in range(hm.SLICES)]
        self.ring = []
        self.tag = 0
        self.run = 0xF
        self.stopped_at = {}
        self.run_before = {}  # pass number -> SLICE_RUN at its start, where a write changed it

    def marker_cycle(self, number):
        return number * self.length + self.length - TOP_QUIET - 1

    def command(self, k, moment, word):
        self.commands[k].setdefault(moment, []).append(word)

    def trigger(self, moment, writes, stream=0):
        """Start ring writes (address, data) at a cycle. Return each one's landing window."""
        self.tag += 1
        number = moment // self.length
        self.command(stream, moment, hm.command_word(hm.CMD_RING, self.tag))
        for address, data in writes:
            self.ring.append((number + 1, address, data, self.tag))
        return [(moment + hm.WRITE_LANDS[0] + hm.WRITE_CYCLES * j,
                 moment + hm.WRITE_LANDS[1] + hm.WRITE_CYCLES * j) for j in range(len(writes))]

    def tdc_window(self, k, first, last):
        """Stop tdc_clk k from cycle first up to cycle last."""
        self.command(k, first, hm.command_word(hm.CMD_TDC_STOP))
        self.command(k, last, hm.command_word(hm.CMD_TDC_START))
        self.silent[k].append((first, last - 1))

    def write_run(self, moment, run, tdc_stops=(), stream=0):
        """Write SLICE_RUN. Stopped slices in tdc_stops get their tdc_clk stopped too."""
        (landing,) = self.trigger(moment, [(hm.REG_SLICE_RUN, run)], stream)
        for k in range(hm.SLICES):
            was, now = (self.run >> k) & 1, (run >> k) & 1
            if was and not now:
                self.stopped_at[k] = (landing, k in tdc_stops)
            elif now and not was:
                stop_landing, tdc_stopped = self.stopped_at.pop(k)
                self.blocked[k].append((stop_landing[0] - 2, landing[1] + 12))
                if tdc_stopped:
                    self.tdc_window(k, stop_landing[1] + 4, moment + 60)
        self.run = run
        self.run_before[moment // self.length + 1] = run
        return landing

    def skip_missed_passes(self):
        """Send no events to a slice in a pass that it was not given."""
        run = 0xF
        for number in range(self.passes):
            run = self.run_before.get(number, run)
            for k in range(hm.SLICES):
                if not (run >> k) & 1:
                    self.idle_passes[k].add(number)

    def busy(self, k, moment):
        return any(first <= moment <= last for first, last in self.blocked[k] + self.silent[k])

    def build(self, histograms_for, bursts=False):
        writers = []
        for k in range(hm.SLICES):
            writer = StreamWriter()
            for number in range(self.passes):
                writer.pass_start()
                base = number * self.length
                marker = self.length - TOP_QUIET - 1
                free = [c for c in range(TOP_QUIET, marker + 1) if not self.busy(k, base + c)]
                histograms = histograms_for(number, k)
                if number in self.idle_passes[k]:
                    free = []
                histograms = fit_histograms(self.rng, histograms, max(0, len(free) - 40))
                cycles = [[None, None] for _ in range(self.length)]
                if free:
                    placed = place(self.rng, histograms, self.length, slots=free, bursts=bursts)
                    for c in free:
                        cycles[c] = placed[c]
                for c in range(self.length):
                    for word in self.commands[k].get(base + c, []):
                        writer._flush()
                        writer.words.append(word)
                    with_marker = c == marker and not any(
                        first <= base + c <= last for first, last in self.silent[k])
                    writer.cycle(cycles[c], marker=with_marker)
            end = self.passes * self.length
            for moment in sorted(m for m in self.commands[k] if m >= end):
                writer.idle(moment - end)
                end = moment
                writer._flush()
                writer.words.extend(self.commands[k][moment])
            writers.append(writer)
        return writers


def check_start_spacing(name, words):
    cycle = 0
    starts = []
    for word in words:
        kind = word >> 30
        if word == hm.PASS_START_WORD:
            starts.append(cycle)
        elif kind == hm.KIND_EVENTS:
            cycle += 1
        elif kind == hm.KIND_IDLE:
            cycle += word & 0xFFFF
    if any(later - earlier < TOP_PASS_CYCLES for earlier, later in zip(starts, starts[1:])):
        raise SystemExit(f"{name}: pass_start words closer than {TOP_PASS_CYCLES} cycles")


def write_top_case(name, writers, frames, ring):
    folder = CASES / "top" / name
    folder.mkdir(parents=True, exist_ok=True)
    for number, writer in enumerate(writers):
        writer.end()
        check_spacing(f"{name} stream{number}", writer.words, 0)
        check_start_spacing(f"{name} stream{number}", writer.words)
        write_hex(folder / f"stream{number}.hex", writer.words, 8)
    ring_lines = [hm.encode_ring(*write) for write in ring] + [hm.RING_END]
    write_hex(folder / "ring.hex", ring_lines, 12)

    streams = [read_hex(folder / f"stream{number}.hex") for number in range(hm.SLICES)]
    case = hm.run_top_case(streams, frames, read_hex(folder / "ring.hex"), TAPS)
    passes = [hm.encode_top_pass(frame, sent) for frame, sent in zip(frames, case.top.pass_slices)]
    write_hex(folder / "passes.hex", passes, 2)
    write_hex(folder / "out.hex", case.words, 17)
    write_hex(folder / "expect.hex", [len(case.words), case.dropped, case.nodata]
              + case.lost + case.discarded, 8)
    return case


def top_workload():
    rng = random.Random(2101)
    cfg = hm.Config(taps=BASE_TAPS, amb_start=224, amb_log2=5, threshold=6, conf_shift=2)
    passes = hm.PASSES_PER_FRAME

    def histograms_for(number, slice_number):
        return [realistic_zone(rng, (0.15, 0.6), (4, 22)) for _ in range(hm.ZONE_SLOTS)]

    writers = TopPlan(rng, passes).build(histograms_for, bursts=True)
    frames = [1] + [0] * (passes - 1)
    write_top_case("workload", writers, frames, config_writes(0, cfg))


def raster_histograms(rng):
    def histograms_for(number, slice_number):
        band, pair = (number % hm.PASSES_PER_FRAME) >> 3, number & 7
        histograms = []
        for slot in range(hm.ZONE_SLOTS):
            position = (slot >> 1) * 64 + 16 * slice_number + 2 * pair + (slot & 1)
            returns = [(40.3 + position, 1.2, 30.0),
                       (170.0 + (position + 11 * band) % 60, 1.5, 12.0)]
            histograms.append(zone_histogram(rng, 0.3, returns))
        return histograms
    return histograms_for


def top_raster():
    rng = random.Random(2202)
    cfg = hm.Config(taps=WIDE_TAPS, amb_start=0, amb_log2=4, threshold=4, conf_shift=1)
    passes = 24
    writers = TopPlan(rng, passes).build(raster_histograms(rng))
    write_top_case("raster", writers, [0] * passes, config_writes(0, cfg))


def top_commit():
    rng = random.Random(2303)
    first = hm.Config(taps=BASE_TAPS, amb_start=232, amb_log2=4, threshold=3, conf_shift=1)
    second_taps = shaped_taps((10, 30, 50, 63, 45, 25, 8, 1))
    passes = 16
    tap = hm.REG_TAP0

    half = TAPS // 2
    ring = config_writes(0, first)
    ring += [(2, tap + k, second_taps[k]) for k in range(0, half // 2)]
    ring += [(3, tap + k, second_taps[k]) for k in range(half // 2, half)]
    ring += [(4, tap + k, second_taps[k]) for k in range(half, TAPS)]
    ring += [(4, hm.REG_THRESHOLD, 5), (4, hm.REG_COMMIT, 1)]

    # window written now, applied by the commit before pass 9; TAP11 ignores writes
    ring += [(6, hm.REG_AMB_WINDOW, 16 | (3 << 8)), (6, tap + hm.TAPS_MAX - 1, 0x3F)]
    ring += [(9, hm.REG_COMMIT, 1)]
    ring += [(11, tap, 63), (11, hm.REG_COMMIT, 1), (11, tap + 1, 0)]
    ring += [(13, hm.REG_CONF_SHIFT, 0), (13, hm.REG_COMMIT, 1)]

    def histograms_for(number, slice_number):
        return [realistic_zone(rng, (0.2, 0.6), (10, 30), (2, 3)) for _ in range(hm.ZONE_SLOTS)]

    writers = TopPlan(rng, passes).build(histograms_for)
    frames = [1] + [0] * (passes - 1)
    case = write_top_case("commit", writers, frames, ring)
    configs = case.top.pass_configs
    changes = [number for number in range(1, passes) if configs[number] != configs[number - 1]]
    if changes != [4, 9, 11, 13]:
        raise SystemExit(f"commit: configuration changes at passes {changes}")


# 1,200 core_clk cycles between pass starts
LATE_PASS_CYCLES = 1095


def top_late_slice():
    rng = random.Random(2404)
    cfg = hm.Config(taps=WIDE_TAPS, amb_start=0, amb_log2=4, threshold=4, conf_shift=1)
    passes = 32
    plan = TopPlan(rng, passes, LATE_PASS_CYCLES)
    length = plan.length

    # Slice 1's TDC group goes quiet 150 cycles before the marker of the last
    # pass of band 0, so that pass stays open. Band 1 fills beside band 0, and
    # the restart before pass 12 closes pass 7 at pass 12's start.
    # The same before the marker of pass 15, but the restart comes after band 3
    # has started, so band 1 closes without slice 1 and its late records drop.
    for held, restart in ((7, 11), (15, 24)):
        quiet = plan.marker_cycle(held) - 150
        plan.write_run(quiet - 120, 0xD)
        restart_moment = restart * length + 300
        plan.tdc_window(1, quiet, restart_moment + 60)
        plan.write_run(restart_moment, 0xF)
        for number in range(held + 1, restart + 1):
            plan.idle_passes[1].add(number)

    writers = plan.build(raster_histograms(rng))
    case = write_top_case("late_slice", writers, [0] * passes, config_writes(0, cfg) + plan.ring)
    if (case.dropped, len(case.words)) != (4, 4 * hm.BAND_WORDS):
        raise SystemExit(f"late_slice: {case.dropped} records dropped, {len(case.words)} words")


STOP_PASS_CYCLES = 1500
HANDSHAKE_TRIGGERS = (216, 450, 684)


def top_stop_restart():
    rng = random.Random(2505)
    cfg = hm.Config(taps=BASE_TAPS, amb_start=224, amb_log2=5, threshold=5, conf_shift=2)
    passes = 16
    plan = TopPlan(rng, passes, STOP_PASS_CYCLES)
    length = plan.length
    latest = length - TOP_QUIET - 20 - 2 * hm.WRITE_CYCLES - 170

    # One or two stops a pass, each with its restart in the same pass. Some
    # writes are timed to land as the previous pass's second, third or fourth
    # record is offered, about 454, 688 and 922 cycles after the pass start.
    stops = 0
    for number in range(1, passes):
        if rng.random() < 0.5:
            moment = number * length + rng.choice(HANDSHAKE_TRIGGERS) + rng.randint(-4, 2)
        else:
            moment = number * length + rng.randint(0, 200)
        for k in rng.sample(range(hm.SLICES), 2):
            if moment - number * length > latest or stops == 20:
                break
            plan.write_run(moment, 0xF & ~(1 << k), tdc_stops=(k,) if rng.random() < 0.5 else ())
            moment += hm.WRITE_CYCLES + 10 + rng.randint(0, 150)
            plan.write_run(moment, 0xF)
            moment += hm.WRITE_CYCLES + 10 + rng.randint(0, 100)
            stops += 1

    def histograms_for(number, slice_number):
        return [realistic_zone(rng, (0.2, 0.6), (8, 25)) for _ in range(hm.ZONE_SLOTS)]

    writers = plan.build(histograms_for, bursts=True)
    frames = [1] + [0] * (passes - 1)
    case = write_top_case("stop_restart", writers, frames, config_writes(0, cfg) + plan.ring)
    if (case.stops, case.dropped, case.nodata, sum(case.lost)) != (20, 0, 0, 0):
        raise SystemExit(f"stop_restart: {case.stops} stops, {case.dropped} dropped, "
                         f"{case.nodata} no-data, {sum(case.lost)} lost")


RESET_PASS_CYCLES = 2000


def top_soft_reset():
    rng = random.Random(2606)
    cfg = hm.Config(taps=BASE_TAPS, amb_start=232, amb_log2=4, threshold=4, conf_shift=1)
    passes = 16
    plan = TopPlan(rng, passes, RESET_PASS_CYCLES)
    length = plan.length

    # SLICE_RESET set and cleared by two writes in a row, once the records of
    # the previous pass have gone. Slice 2 keeps sending up to the reset, and
    # its marker comes after the release, with no pass open. Slice 0's
    # tdc_clk stops over its reset.
    for k, number, tdc_stopped in ((2, 5, False), (0, 11, True)):
        moment = number * length + 1150
        landings = plan.trigger(moment, [(hm.REG_SLICE_RESET, 1 << k), (hm.REG_SLICE_RESET, 0)])
        plan.blocked[k].append((moment + 60, landings[1][1] + hm.READY_AFTER[1] + 20))
        if tdc_stopped:
            plan.tdc_window(k, moment + 20, landings[1][0] - 20)

    def histograms_for(number, slice_number):
        return [realistic_zone(rng, (0.2, 0.6), (8, 25)) for _ in range(hm.ZONE_SLOTS)]

    writers = plan.build(histograms_for)
    frames = [1] + [0] * (passes - 1)
    case = write_top_case("soft_reset", writers, frames, config_writes(0, cfg) + plan.ring)
    if (case.nodata, case.discarded) != (8, [1, 0, 1, 0]):
        raise SystemExit(f"soft_reset: {case.nodata} no-data records, discarded {case.discarded}")


# Pass 0 is long enough for STALL_BIG_COUNT events on one bin of slice 0,
# and pass 8 long enough for the soft reset to land after the records of
# pass 7 and before its own marker.
STALL_PASSES = 40
STALL_BIG_COUNT = 16500
STALL_FIRST_CYCLES = 17200
STALL_RESET_PASS = 8
STALL_RESET_CYCLES = 2000
STALL_RESET_TRIGGER = 900
STALL_ABANDONED_BAND = 2


def hole_zone(hole, peak):
    """Floor of 1 with one empty bin and one return. c(n) is 0 on the floor."""
    counts = shaped_zone(1, [(peak, (3, 10, 3))])
    counts[hole] = 0
    return counts


def top_stall():
    rng = random.Random(2808)
    cfg = hm.Config(taps=BASE_TAPS, amb_start=16, amb_log2=4, threshold=0, conf_shift=2)
    lengths = [STALL_FIRST_CYCLES] + [TOP_PASS_CYCLES] * (STALL_PASSES - 1)
    lengths[STALL_RESET_PASS] = STALL_RESET_CYCLES
    big_bin = 60

    # The floor of slice 2's zones equals the ambient, so c(n) is 0 there and
    # returns to 0 from below TAPS - TAPS // 2 bins after the empty bin.
    # With threshold 0 that is a local maximum with c(n) = 0, which is no peak.
    def band_zero(number, k):
        if k == 2:
            zones = [hole_zone(70 + 20 * slot + number, 170 + 9 * slot) for slot in range(hm.ZONE_SLOTS)]
            for zone in zones:
                c = hm.corrected_filter(zone, cfg)
                peaks, _ = hm.extract_zone(zone, cfg)
                if len(peaks) != 1 or not any(c[n] == 0 and c[n - 1] < 0 and c[n + 1] <= 0
                                              for n in range(1, hm.BINS - 1)):
                    raise SystemExit("stall: a zone of slice 2 has no local maximum at c = 0")
            return zones
        zones = [realistic_zone(rng, (0.2, 0.6), (8, 25)) for _ in range(hm.ZONE_SLOTS)]
        if number == 0 and k == 0:
            zones[0][big_bin] += STALL_BIG_COUNT
        return zones

    # Only band 0 has events. The reset write starts in pass 8 and holds every
    # slice in soft reset to the end, so later passes reach no slice.
    writers = []
    for k in range(hm.SLICES):
        writer = StreamWriter()
        for number, length in enumerate(lengths):
            writer.pass_start()
            marker = length - TOP_QUIET - 1
            cycles = [[None, None] for _ in range(length)]
            if number < 8:
                histograms = band_zero(number, k)
                slots = range(TOP_QUIET, marker + 1)
                if number or k:
                    histograms = fit_histograms(rng, histograms, TOP_PASS_CYCLES - 2 * TOP_QUIET - 40)
                placed = place(rng, histograms, length, slots=slots)
                for c in slots:
                    cycles[c] = placed[c]
            for c in range(length):
                if k == 0 and number == STALL_RESET_PASS and c == STALL_RESET_TRIGGER:
                    writer._flush()
                    writer.words.append(hm.command_word(hm.CMD_RING, 1))
                writer.cycle(cycles[c], marker=c == marker)
        writers.append(writer)

    ring = config_writes(0, cfg) + [(STALL_RESET_PASS + 1, hm.REG_SLICE_RESET, 0xF, 1)]
    frames = [1] + [0] * (STALL_PASSES - 1)
    folder = CASES / "top" / "stall"
    case = write_top_case("stall", writers, frames, ring)

    # The model drains every band at once. The bench holds out_ready low until
    # band 4 has started, so band 2 is abandoned: its zones are not sent and
    # are not counted as no-data.
    if case.dropped != 0 or case.top.pass_slices[STALL_RESET_PASS + 1:] != [0] * (STALL_PASSES - 9):
        raise SystemExit("stall: records dropped or passes sent after the soft reset")
    first = STALL_ABANDONED_BAND * hm.BAND_WORDS
    words = case.words[:first] + case.words[first + hm.BAND_WORDS:]
    nodata = case.nodata - hm.BAND_WORDS // 2
    if len(words) != 4 * hm.BAND_WORDS or nodata != 3 * hm.BAND_WORDS // 2:
        raise SystemExit(f"stall: {len(words)} words, {nodata} no-data records")
    write_hex(folder / "out.hex", words, 17)
    write_hex(folder / "expect.hex", [len(words), case.dropped, nodata] + case.lost + case.discarded, 8)


# The soak keeps under 40,000 core_clk cycles: 7 configuration writes, 16
# passes of 1,950 tdc_clk cycles and the last scan. Every SLICE_RUN write
# stops or restarts three or four slices.
SOAK_PASS_CYCLES = 1950
SOAK_STOPS = 200


def top_soak():
    rng = random.Random(2707)
    passes = 16
    plan = TopPlan(rng, passes, SOAK_PASS_CYCLES)
    length = plan.length
    cfg = hm.Config(taps=BASE_TAPS)
    ring = [(0, hm.REG_TAP0 + k, tap) for k, tap in enumerate(cfg.taps)] + [(0, hm.REG_COMMIT, 1)]

    # A write still in flight at a pass start holds that start until it lands.
    stops = 0
    moment = 20
    threes = 8
    while stops < SOAK_STOPS:
        size = 3 if threes and rng.random() < 0.2 else 4
        if size == 3:
            threes -= 1
        stopped = set(rng.sample(range(hm.SLICES), min(size, SOAK_STOPS - stops)))
        tdc = {k for k in stopped if rng.random() < 0.5}
        plan.write_run(moment, 0xF & ~sum(1 << k for k in stopped), tdc_stops=tdc)
        stops += len(stopped)
        moment += hm.WRITE_CYCLES + 10 + rng.randint(0, 20)
        plan.write_run(moment, 0xF)
        moment += hm.WRITE_CYCLES + 10 + rng.randint(30, 120)
    if moment >= passes * length:
        raise SystemExit(f"soak: the stops run to cycle {moment}, past {passes * length}")

    plan.skip_missed_passes()

    def histograms_for(number, slice_number):
        return [realistic_zone(rng, (0.2, 0.5), (8, 25)) for _ in range(hm.ZONE_SLOTS)]

    writers = plan.build(histograms_for)
    frames = [1] + [0] * (passes - 1)
    case = write_top_case("soak", writers, frames, ring + plan.ring)
    if case.stops != SOAK_STOPS or case.restarts != SOAK_STOPS:
        raise SystemExit(f"soak: {case.stops} stops and {case.restarts} restarts")
    print(f"soak: {case.stops} stops, lost {case.lost}, discarded {case.discarded}, "
          f"dropped {case.dropped}, no-data {case.nodata}")


def main():
    global CASES
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        CASES = pathlib.Path(sys.argv[2]).resolve()
    elif len(sys.argv) != 1:
        raise SystemExit("usage: gen_cases.py [--out FOLDER]")
    slice_workload()
    slice_swap_hazard()
    slice_close_markers()
    slice_edges()
    slice_overflow()
    slice_rejoin()
    slice_missing_marker()
    slice_near_return()
    top_workload()
    top_raster()
    top_commit()
    top_late_slice()
    top_stop_restart()
    top_soft_reset()
    top_stall()
    top_soak()
    for folder in sorted(CASES.glob("*/*")):
        sizes = ", ".join(f"{path.name} {len(path.read_text().splitlines())}"
                          for path in sorted(folder.glob("*.hex")))
        print(f"{folder.relative_to(CASES)}: {sizes}")


if __name__ == "__main__":
    main()
