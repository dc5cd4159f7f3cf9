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


def check_start_spacing(name, words):
    cycle = 0
    starts = []
    for word in words:
        kind = word >> 30
        if kind == hm.KIND_PASS_START:
            starts.append(cycle)
        elif kind == hm.KIND_EVENTS:
            cycle += 1
        elif kind == hm.KIND_IDLE:
            cycle += word & 0xFFFF
    if any(later - earlier < TOP_PASS_CYCLES for earlier, later in zip(starts, starts[1:])):
        raise SystemExit(f"{name}: pass_start words closer than {TOP_PASS_CYCLES} cycles")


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


def write_top_case(name, writers, frames, ring):
    folder = CASES / "top" / name
    folder.mkdir(parents=True, exist_ok=True)
    for number, writer in enumerate(writers):
        writer.end()
        check_spacing(f"{name} stream{number}", writer.words, 0)
        check_start_spacing(f"{name} stream{number}", writer.words)
        write_hex(folder / f"stream{number}.hex", writer.words, 8)
    write_hex(folder / "passes.hex", frames, 2)
    write_hex(folder / "ring.hex", [hm.encode_ring(*write) for write in ring] + [hm.RING_END], 12)

    streams = [read_hex(folder / f"stream{number}.hex") for number in range(hm.SLICES)]
    top = hm.run_top_case(streams, read_hex(folder / "passes.hex"),
                          read_hex(folder / "ring.hex"), TAPS)
    words, dropped, nodata = top.output()
    write_hex(folder / "out.hex", words, 17)
    write_hex(folder / "expect.hex", [len(words), dropped, nodata], 8)
    return top


# SLICE CASES

def standard_config(rng):
    return hm.Config(taps=BASE_TAPS, amb_start=rng.choice((0, 8, 224, 232)),
                     amb_log2=rng.choice((3, 4, 5)), threshold=rng.randint(3, 8),
                     conf_shift=rng.randint(1, 3))


def slice_workload():
    rng = random.Random(1101)
    writer = StreamWriter()
    configs = []
    passes = 10
    first_index = 60
    writer.pass_start()
    for number in range(passes):
        configs.append((first_index + number, standard_config(rng)))
        histograms = [realistic_zone(rng, (0.4, 1.0), (5, 35)) for _ in range(hm.ZONE_SLOTS)]
        histograms = fit_histograms(rng, histograms, MARKER_SPACING - 40)
        cycles = place(rng, histograms, MARKER_SPACING)
        starts = (MARKER_SPACING - NEXT_START_LEAD,) if number < passes - 1 else ()
        writer.emit_pass(cycles, starts)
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
    normal_passes = 4
    saturating = 65540
    saturating_length = 66600
    close_length = 260
    stall_quiet = 1000
    recovery_length = 2000

    histograms_of = []
    for number in range(8):
        histograms = [realistic_zone(rng, (0.3, 0.7), (10, 30), (1, 3)) for _ in range(hm.ZONE_SLOTS)]
        histograms_of.append(fit_histograms(rng, histograms, 700))

    # hazard bins sit on each zone's strongest return so that a lost count shows
    hazard_bins = []
    for number in range(8):
        zones = swap_zones(number)
        hazard_bins.append([strongest_bin(histograms_of[number][2 * lane + zones[lane]]) & ~1
                            for lane in range(2)])

    def swap_events(swap, before_length):
        """Fixed events of the last two cycles before a swap and the first two after."""
        before = []
        after = []
        zones = swap_zones(swap)
        for lane in range(2):
            bins = swap_bins(swap + lane, hazard_bins[swap][lane])
            for step in range(2):
                before.append((before_length - 2 + step, lane, zones[lane], bins[step]))
                after.append((step, lane, zones[lane], bins[2 + step]))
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

    writer.pass_start()
    after_previous = []
    for number in range(normal_passes):
        configs.append((8 * number + 3, standard_config(rng)))
        before, after = swap_events(number, MARKER_SPACING)
        fixed = after_previous + before
        fixed += back_to_back(MARKER_SPACING, [cycle for cycle, *_ in fixed])
        cycles = place(rng, histograms_of[number], MARKER_SPACING,
                       slots=range(2, MARKER_SPACING - 2), fixed=fixed)
        writer.emit_pass(cycles, (MARKER_SPACING - NEXT_START_LEAD,))
        after_previous = after

    # SATURATION
    # One bin of lane 0 zone 0 and one of lane 1 zone 1 go past 65535.
    configs.append((190, standard_config(rng)))
    histograms = [list(counts) for counts in histograms_of[4]]
    saturating_bins = (strongest_bin(histograms[0]), strongest_bin(histograms[3]))
    histograms[0][saturating_bins[0]] += saturating
    histograms[3][saturating_bins[1]] += saturating
    fixed = after_previous + [
        (saturating_length - 2, 0, 0, saturating_bins[0]),
        (saturating_length - 1, 0, 0, saturating_bins[0]),
        (saturating_length - 2, 1, 1, saturating_bins[1]),
        (saturating_length - 1, 1, 1, saturating_bins[1]),
    ]
    histograms[0][saturating_bins[0]] -= 2
    histograms[3][saturating_bins[1]] -= 2
    cycles = place(rng, histograms, saturating_length, slots=range(2, saturating_length - 2), fixed=fixed)
    writer.emit_pass(cycles, (saturating_length - NEXT_START_LEAD,))

    # CLOSE MARKER WITH EVENTS WAITING
    # The marker comes 260 cycles after the last one and waits for the scan.
    # Six entries queue behind it, far below the FIFO limit, and drain back to
    # back into the new pass after the swap.
    configs.append((191, standard_config(rng)))
    after_saturation = [(0, 0, 0, saturating_bins[0]), (1, 0, 0, saturating_bins[0]),
                        (0, 1, 1, saturating_bins[1]), (1, 1, 1, saturating_bins[1])]
    histograms = fit_histograms(rng, histograms_of[5], 150)
    cycles = place(rng, histograms, close_length, slots=range(2, 200), fixed=after_saturation)
    writer.emit_pass(cycles, (close_length - NEXT_START_LEAD,))

    configs.append((0, standard_config(rng)))
    waiting = []
    for step in range(6):
        waiting.append((step, 0, 0, saturating_bins[0] ^ (step & 1)))
        waiting.append((step, 1, 1, saturating_bins[1]))
    histograms = fit_histograms(rng, histograms_of[6], 800)
    cycles = place(rng, histograms, recovery_length, slots=range(stall_quiet, recovery_length - 10),
                   fixed=waiting)
    writer.emit_pass(cycles, (recovery_length - NEXT_START_LEAD,))

    configs.append((97, standard_config(rng)))
    cycles = place(rng, histograms_of[7], MARKER_SPACING)
    writer.emit_pass(cycles)
    write_slice_case("swap_hazard", writer, configs, allowed_close=1)


def slice_close_markers():
    rng = random.Random(1303)
    writer = StreamWriter()
    configs = []

    def histograms(limit):
        zones = [realistic_zone(rng, (0.3, 0.8), (8, 30)) for _ in range(hm.ZONE_SLOTS)]
        return fit_histograms(rng, zones, limit)

    # three passes at the minimum spacing
    writer.pass_start()
    for number in range(3):
        configs.append((24 + number, standard_config(rng)))
        cycles = place(rng, histograms(900), MARKER_SPACING)
        writer.emit_pass(cycles, (MARKER_SPACING - NEXT_START_LEAD,))

    # CLOSE MARKER
    # 350 cycles after the last marker, so it waits for the scan. Nothing is
    # sent until 900 cycles later, well after the scan has ended.
    configs.append((27, standard_config(rng)))
    close_length = 350
    cycles = place(rng, histograms(250), close_length, slots=range(0, 300))
    writer.emit_pass(cycles)

    # EMPTY QUEUE
    # No pass_start comes before this marker, so its pass is discarded.
    discarded_length = 1950
    cycles = place(rng, histograms(900), discarded_length, slots=range(900, discarded_length - 20))
    writer.emit_pass(cycles)

    # FULL QUEUE
    # Three pass starts once the discarded marker is taken. The third finds
    # two entries queued and is discarded.
    for number in range(3):
        configs.append((28 + number, standard_config(rng)))
    cycles = place(rng, histograms(900), MARKER_SPACING, slots=range(NEW_PASS_GAP, MARKER_SPACING))
    writer.emit_pass(cycles, (NEW_PASS_GAP,) * 3)

    cycles = place(rng, histograms(900), MARKER_SPACING)
    writer.emit_pass(cycles, (MARKER_SPACING - NEXT_START_LEAD,))
    configs.append((31, standard_config(rng)))
    cycles = place(rng, histograms(900), MARKER_SPACING)
    writer.emit_pass(cycles)

    model = write_slice_case("close_markers", writer, configs, allowed_close=1)
    if model.discarded != 2:
        raise SystemExit("close_markers: expected two discarded passes")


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
    writer.pass_start()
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
        fitted = fit_histograms(rng, histograms, MARKER_SPACING - 60)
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
        cycles = place(rng, histograms, MARKER_SPACING)
        starts = (MARKER_SPACING - NEXT_START_LEAD,) if number < len(plans) - 1 else ()
        writer.emit_pass(cycles, starts)
    write_slice_case("edges", writer, configs)


OVERFLOW_BURST = 200  # cycles with both lanes valid behind the close marker


def slice_overflow():
    rng = random.Random(1505)
    writer = StreamWriter()
    configs = []

    def histograms(limit):
        zones = [realistic_zone(rng, (0.3, 0.8), (8, 30)) for _ in range(hm.ZONE_SLOTS)]
        return fit_histograms(rng, zones, limit)

    writer.pass_start()
    for number in range(2):
        configs.append((100 + number, standard_config(rng)))
        cycles = place(rng, histograms(900), MARKER_SPACING)
        writer.emit_pass(cycles, (MARKER_SPACING - NEXT_START_LEAD,))

    # CLOSE MARKER
    configs.append((102, standard_config(rng)))
    cycles = place(rng, histograms(200), 300, slots=range(0, 250))
    writer.emit_pass(cycles)

    # OVERFLOW
    # The burst fills the FIFO behind the waiting marker. Its pass gets no
    # pass_start, so it is discarded and its lost events change no record.
    burst_pass = 2100
    burst = [[(step & 1, (7 * step) & 0xFF), ((step >> 1) & 1, (11 * step) & 0xFF)]
             for step in range(OVERFLOW_BURST)]
    cycles = burst + [[None, None] for _ in range(burst_pass - OVERFLOW_BURST)]
    writer.emit_pass(cycles)

    configs.append((103, standard_config(rng)))
    cycles = place(rng, histograms(900), MARKER_SPACING, slots=range(NEW_PASS_GAP, MARKER_SPACING))
    writer.emit_pass(cycles, (NEW_PASS_GAP, MARKER_SPACING - NEXT_START_LEAD))
    configs.append((104, standard_config(rng)))
    cycles = place(rng, histograms(900), MARKER_SPACING)
    writer.emit_pass(cycles)

    write_slice_case("overflow", writer, configs, lost=hm.NOT_PREDICTED, allowed_close=1)


# TOP CASES

def config_writes(pass_number, cfg):
    writes = [(pass_number, hm.REG_TAP0 + k, tap) for k, tap in enumerate(cfg.taps)]
    writes.append((pass_number, hm.REG_AMB_WINDOW, cfg.amb_start | (cfg.amb_log2 << 8)))
    writes.append((pass_number, hm.REG_THRESHOLD, cfg.threshold))
    writes.append((pass_number, hm.REG_CONF_SHIFT, cfg.conf_shift))
    writes.append((pass_number, hm.REG_COMMIT, 1))
    return writes


def top_streams(rng, passes, histograms_for, bursts):
    """Four streams whose pass p+1 starts a little before marker p."""
    writers = [StreamWriter() for _ in range(hm.SLICES)]
    for writer in writers:
        writer.pass_start()
        # keeps the first two pass_start pulses a full pass apart
        writer.idle(NEXT_START_LEAD)
    for number in range(passes):
        starts = (TOP_PASS_CYCLES - NEXT_START_LEAD,) if number < passes - 1 else ()
        for slice_number, writer in enumerate(writers):
            histograms = fit_histograms(rng, histograms_for(number, slice_number), TOP_PASS_CYCLES - 40)
            cycles = place(rng, histograms, TOP_PASS_CYCLES, bursts=bursts)
            writer.emit_pass(cycles, starts)
    return writers


def top_workload():
    rng = random.Random(2101)
    cfg = hm.Config(taps=BASE_TAPS, amb_start=224, amb_log2=5, threshold=6, conf_shift=2)
    passes = hm.PASSES_PER_FRAME

    def histograms_for(number, slice_number):
        return [realistic_zone(rng, (0.15, 0.6), (4, 22)) for _ in range(hm.ZONE_SLOTS)]

    writers = top_streams(rng, passes, histograms_for, bursts=True)
    frames = [1] + [0] * (passes - 1)
    write_top_case("workload", writers, frames, config_writes(0, cfg))


def top_raster():
    rng = random.Random(2202)
    cfg = hm.Config(taps=WIDE_TAPS, amb_start=0, amb_log2=4, threshold=4, conf_shift=1)
    passes = 24

    def histograms_for(number, slice_number):
        band, pair = number >> 3, number & 7
        histograms = []
        for slot in range(hm.ZONE_SLOTS):
            position = (slot >> 1) * 64 + 16 * slice_number + 2 * pair + (slot & 1)
            returns = [(40.3 + position, 1.2, 30.0),
                       (170.0 + (position + 11 * band) % 60, 1.5, 12.0)]
            histograms.append(zone_histogram(rng, 0.3, returns))
        return histograms

    writers = top_streams(rng, passes, histograms_for, bursts=False)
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

    writers = top_streams(rng, passes, histograms_for, bursts=False)
    frames = [1] + [0] * (passes - 1)
    top = write_top_case("commit", writers, frames, ring)
    configs = top.pass_configs
    changes = [number for number in range(1, passes) if configs[number] != configs[number - 1]]
    if changes != [4, 9, 11, 13]:
        raise SystemExit(f"commit: configuration changes at passes {changes}")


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
    top_workload()
    top_raster()
    top_commit()
    for folder in sorted(CASES.glob("*/*")):
        sizes = ", ".join(f"{path.name} {len(path.read_text().splitlines())}"
                          for path in sorted(folder.glob("*.hex")))
        print(f"{folder.relative_to(CASES)}: {sizes}")


if __name__ == "__main__":
    main()
