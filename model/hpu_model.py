from collections import deque
from dataclasses import dataclass

# SIZES
BINS = 256
COUNT_MAX = 65535
COUNTER_MAX = 65535
TAPS_MIN = 6
TAPS_MAX = 12
TAP_MAX = 63
SLICES = 4
ZONE_SLOTS = 4
PASSES_PER_FRAME = 192
LAST_PASS = PASSES_PER_FRAME - 1
BAND_WORDS = 256

# REGISTER ADDRESSES
REG_SLICE_RUN = 0x01
REG_COMMIT = 0x02
REG_TAP0 = 0x04
REG_AMB_WINDOW = 0x10
REG_THRESHOLD = 0x11
REG_CONF_SHIFT = 0x12

# STREAM WORD KINDS
KIND_EVENTS = 0
KIND_PASS_START = 1
KIND_IDLE = 2
KIND_END = 3
PASS_START_WORD = KIND_PASS_START << 30
END_WORD = KIND_END << 30
IDLE_MAX = 0xFFFF
RING_END = 0xFFFFFFFFFFFF
NOT_PREDICTED = 0xFFFFFFFF


@dataclass(frozen=True)
class Config:
    taps: tuple
    amb_start: int = 0
    amb_log2: int = 0
    threshold: int = 0
    conf_shift: int = 0

    def __post_init__(self):
        if not TAPS_MIN <= len(self.taps) <= TAPS_MAX:
            raise ValueError(f"{len(self.taps)} taps, expected {TAPS_MIN} to {TAPS_MAX}")
        if any(not 0 <= tap <= TAP_MAX for tap in self.taps):
            raise ValueError(f"tap out of range in {self.taps}")
        if not 0 <= self.amb_start < BINS or not 0 <= self.amb_log2 < 8:
            raise ValueError("ambient window out of range")
        if not 0 <= self.threshold <= 0xFFFF or not 0 <= self.conf_shift < 16:
            raise ValueError("threshold or confidence shift out of range")


@dataclass(frozen=True)
class Peak:
    bin: int
    delta: int
    value: int  # c(n)
    conf_shift: int

    @property
    def distance(self):
        return 64 * self.bin + self.delta

    @property
    def intensity(self):
        return min(COUNT_MAX, self.value >> 6)

    @property
    def confidence(self):
        return min(255, (self.value >> 6) >> self.conf_shift)

    def packed(self):
        return (self.distance << 24) | (self.intensity << 8) | self.confidence


# PEAK EXTRACTION
# Balaka-HPU specification, Peak extraction.

def ambient(hist, cfg):
    length = 1 << cfg.amb_log2
    last = min(cfg.amb_start + length - 1, BINS - 1)
    return sum(hist[cfg.amb_start:last + 1]) >> cfg.amb_log2


def masked_filter(hist, taps):
    """Return y(n) and S(n) for every bin, taps outside the zone masked."""
    half = len(taps) // 2
    outputs = []
    sums = []
    for n in range(BINS):
        y = 0
        s = 0
        for k, tap in enumerate(taps):
            m = n + k - half
            if 0 <= m < BINS:
                y += tap * hist[m]
                s += tap
        outputs.append(y)
        sums.append(s)
    return outputs, sums


def corrected_filter(hist, cfg):
    a = ambient(hist, cfg)
    outputs, sums = masked_filter(hist, cfg.taps)
    return [y - a * s for y, s in zip(outputs, sums)]


def is_candidate(c, n, threshold):
    rising = n == 0 or c[n] > c[n - 1]
    falling = n == BINS - 1 or c[n] >= c[n + 1]
    return rising and falling and c[n] > 0 and (c[n] >> 6) >= threshold


def interpolate(c, n):
    if n == 0 or n == BINS - 1:
        return 0
    left, centre, right = c[n - 1], c[n], c[n + 1]
    numerator = 64 * (right - left)
    denominator = 2 * (2 * centre - left - right)
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


def extract_zone(hist, cfg):
    """Return the kept peaks (largest first) and the saturated flag of one zone."""
    if len(hist) != BINS:
        raise ValueError("a zone has 256 bins")
    c = corrected_filter(hist, cfg)
    candidates = [n for n in range(BINS) if is_candidate(c, n, cfg.threshold)]

    # ties rank the lower bin first
    candidates.sort(key=lambda n: (-c[n], n))
    peaks = [Peak(n, interpolate(c, n), c[n], cfg.conf_shift) for n in candidates[:3]]
    saturated = any(count >= COUNT_MAX for count in hist)
    return peaks, saturated


# RECORD FORMAT
# Balaka-HPU specification, Record format.

def pack_record(row, column, peaks=(), saturated=False, nodata=False):
    if not 0 <= row < 64 or not 0 <= column < 64:
        raise ValueError("row or column out of range")
    fields = [peak.packed() for peak in peaks] + [0] * (3 - len(peaks))
    value = (int(nodata) << 127) | (int(saturated) << 126) | (row << 120) | (column << 114)
    return value | (fields[0] << 76) | (fields[1] << 38) | fields[2]


def nodata_record(row, column):
    return pack_record(row, column, nodata=True)


def unpack_peak(value):
    return {"distance": value >> 24, "intensity": (value >> 8) & 0xFFFF, "confidence": value & 0xFF}


def unpack_record(value):
    peak_mask = (1 << 38) - 1
    return {
        "nodata": (value >> 127) & 1,
        "saturated": (value >> 126) & 1,
        "row": (value >> 120) & 0x3F,
        "column": (value >> 114) & 0x3F,
        "peaks": [unpack_peak((value >> shift) & peak_mask) for shift in (76, 38, 0)],
    }


def set_record_column_slice(record, slice_number):
    return (record & ~(3 << 118)) | (slice_number << 118)


# SLICE
# Balaka-HPU specification, Slice.

# Events lost to a full FIFO depend on timing and are not modelled. The model
# takes every entry as soon as it is written, so a pass opens at its own
# pass_start, closes the open pass there, and the queue never fills.
class Slice:
    def __init__(self):
        self.histograms = [[0] * BINS for _ in range(ZONE_SLOTS)]
        self.queue = deque()  # the open pass, if any
        self.ready = True
        self.records = []  # (tag, record) in the order the slice offers them
        self.discarded = 0
        self.lost = 0
        self.passes_closed = 0

    def pass_start(self, index, cfg, tag=None, stop_req=False):
        """Open a pass at the current stream position. Return whether it was taken."""
        if stop_req or not self.ready:
            return False
        if self.queue:
            self._close()
        self.queue.append((index, cfg, tag))
        return True

    def event(self, lane, zone, bin_number):
        if not self.ready:
            return
        if not self.queue:
            self.lost = min(self.lost + 1, COUNTER_MAX)
            return
        counts = self.histograms[2 * lane + zone]
        counts[bin_number] = min(counts[bin_number] + 1, COUNT_MAX)

    def marker(self):
        if not self.ready:
            return
        if not self.queue:
            self.discarded = min(self.discarded + 1, COUNTER_MAX)
            return
        self._close()

    def _close(self):
        closed = self.histograms
        self.histograms = [[0] * BINS for _ in range(ZONE_SLOTS)]
        self.passes_closed += 1
        index, cfg, tag = self.queue.popleft()
        band, pair = index >> 3, index & 7
        for slot in range(ZONE_SLOTS):
            peaks, saturated = extract_zone(closed[slot], cfg)
            row = 2 * band + (slot >> 1)
            column = 2 * pair + (slot & 1)
            self.records.append((tag, pack_record(row, column, peaks, saturated)))


# STREAM WORDS

def event_word(lane0=None, lane1=None, pass_end=False):
    """Build one tdc_clk cycle. A lane is None or (zone, bin)."""
    word = int(pass_end) << 20
    for lane, event in enumerate((lane0, lane1)):
        if event is None:
            continue
        zone, bin_number = event
        word |= (1 << (18 + lane)) | (zone << (16 + lane)) | (bin_number << (8 * lane))
    return word


def idle_word(cycles):
    if not 0 < cycles <= IDLE_MAX:
        raise ValueError("idle length out of range")
    return (KIND_IDLE << 30) | cycles


def decode_event_word(word):
    lanes = []
    for lane in range(2):
        if (word >> (18 + lane)) & 1:
            lanes.append((lane, (word >> (16 + lane)) & 1, (word >> (8 * lane)) & 0xFF))
    return lanes, bool((word >> 20) & 1)


def apply_stream_word(slice_model, word):
    """Apply one event word. Events of a marker cycle belong to the pass it closes."""
    lanes, pass_end = decode_event_word(word)
    for lane, zone, bin_number in lanes:
        slice_model.event(lane, zone, bin_number)
    if pass_end:
        slice_model.marker()


def split_stream(words):
    """Split a stream at its pass-start words. The last segment runs to the end word."""
    segments = [[]]
    for word in words:
        kind = word >> 30
        if kind == KIND_END:
            return segments
        if kind == KIND_PASS_START:
            segments.append([])
        elif kind == KIND_EVENTS:
            segments[-1].append(word)
    raise ValueError("stream has no end word")


def marker_cycles(words):
    """tdc_clk cycle of every marker, counting pass-start words as no time."""
    cycle = 0
    cycles = []
    for word in words:
        kind = word >> 30
        if kind == KIND_EVENTS:
            if (word >> 20) & 1:
                cycles.append(cycle)
            cycle += 1
        elif kind == KIND_IDLE:
            cycle += word & 0xFFFF
        elif kind == KIND_END:
            break
    return cycles


# PASS LINES

def encode_pass(index, cfg):
    taps = 0
    for k, tap in enumerate(cfg.taps):
        taps |= tap << (6 * k)
    return (index | (cfg.amb_start << 8) | (cfg.amb_log2 << 16) | (cfg.threshold << 20)
            | (cfg.conf_shift << 36) | (taps << 40))


def decode_pass(value, taps_count):
    taps = tuple((value >> (40 + 6 * k)) & TAP_MAX for k in range(TAPS_MAX))
    if any(taps[taps_count:]) or value >> 112:
        raise ValueError("pass line sets taps beyond TAPS or reserved bits")
    cfg = Config(taps=taps[:taps_count], amb_start=(value >> 8) & 0xFF,
                 amb_log2=(value >> 16) & 7, threshold=(value >> 20) & 0xFFFF,
                 conf_shift=(value >> 36) & 0xF)
    return value & 0xFF, cfg


def run_slice_case(words, pass_lines, taps_count):
    """Replay a slice case. Each pass-start word takes the next pass line."""
    slice_model = Slice()
    segments = split_stream(words)
    if len(segments) - 1 != len(pass_lines):
        raise ValueError("pass-start words and pass lines differ in number")
    for number, segment in enumerate(segments):
        if number > 0:
            index, cfg = decode_pass(pass_lines[number - 1], taps_count)
            slice_model.pass_start(index, cfg, tag=number - 1)
        for word in segment:
            apply_stream_word(slice_model, word)
    return slice_model


# TOP
# Balaka-HPU specification, Top.

REG_SLICE_RESET = 0x03

# STREAM COMMANDS
# A kind-1 word carries a command in [29:24]: 0 is a pass start, the others act
# on the bench at that point of the stream and take no time.
CMD_PASS_START = 0
CMD_RING = 1        # start the ring writes whose tag is in [7:0]
CMD_TDC_STOP = 2    # stop this stream's tdc_clk
CMD_TDC_START = 3   # start it again

# TOP BENCH TIMING, in tdc_clk cycles of the streams
# A ring frame takes 39 ring_clk cycles with its idle bits, and its write lands
# 1,800 to 1,900 ns after its trigger, once the last data bit has crossed. A
# released soft reset gives stat_ready within 300 cycles. A closed pass hands
# over its last record within 1,100 running core_clk cycles (1,030 tdc_clk
# cycles with margin), later if its gate closes meanwhile. The lower bounds
# hold while every pass start but the first follows its barrier within 50
# cycles.
QUIET_CYCLES = 12
WRITE_LANDS = (222, 245)
WRITE_CYCLES = 246
READY_AFTER = (10, 300)
SCAN_CYCLES = 1030
FIRST_RECORD = 200  # earliest first record after a close
LAST_RECORD = 850   # earliest last record after a close
BARRIER_CYCLES = 50
STOP_MARKERS = 12   # markers that a stopped slice's FIFO may hold
FIFO_SPARE = 8      # entries that may queue behind a waiting close


def command_word(command, tag=0):
    return PASS_START_WORD | (command << 24) | tag


def encode_ring(pass_number, address, data, tag=0):
    return (pass_number << 32) | (address << 24) | (tag << 16) | data


def decode_ring(value):
    """Return pass number, address, data and trigger tag of a ring line."""
    return value >> 32, (value >> 24) & 0x3F, value & 0xFFFF, (value >> 16) & 0xFF


def encode_output(frame_start, line_end, data):
    return (int(frame_start) << 65) | (int(line_end) << 64) | data


def encode_top_pass(frame, slices):
    return int(frame) | (slices << 4)


class Top:
    """Registers, pass sequencer and slice control, without timing."""

    def __init__(self, taps_count):
        self.taps_count = taps_count
        self.shadow = {"taps": [0] * taps_count, "amb_start": 0, "amb_log2": 0,
                       "threshold": 0, "conf_shift": 0}
        self.active = self._snapshot()
        self.previous_index = LAST_PASS
        self.slice_run = 0xF
        self.slice_reset = 0
        self.slices = [Slice() for _ in range(SLICES)]
        self.pass_indices = []
        self.pass_configs = []
        self.pass_slices = []
        self.pass_taken = []

    def _snapshot(self):
        return Config(taps=tuple(self.shadow["taps"]), amb_start=self.shadow["amb_start"],
                      amb_log2=self.shadow["amb_log2"], threshold=self.shadow["threshold"],
                      conf_shift=self.shadow["conf_shift"])

    def write(self, address, data):
        if address == REG_COMMIT:
            self.active = self._snapshot()
        elif REG_TAP0 <= address < REG_TAP0 + TAPS_MAX:
            k = address - REG_TAP0
            # taps k >= TAPS ignore writes
            if k < self.taps_count:
                self.shadow["taps"][k] = data & TAP_MAX
        elif address == REG_AMB_WINDOW:
            self.shadow["amb_start"] = data & 0xFF
            self.shadow["amb_log2"] = (data >> 8) & 7
        elif address == REG_THRESHOLD:
            self.shadow["threshold"] = data
        elif address == REG_CONF_SHIFT:
            self.shadow["conf_shift"] = data & 0xF
        elif address == REG_SLICE_RUN:
            self.slice_run = data & 0xF
        elif address == REG_SLICE_RESET:
            self.slice_reset = data & 0xF

    def pass_start(self, frame, ready=0xF):
        """Start a pass and send it to every running, ready slice. Return its index."""
        if frame or self.previous_index == LAST_PASS:
            index = 0
        else:
            index = self.previous_index + 1
        self.previous_index = index
        tag = len(self.pass_indices)
        sent = self.slice_run & ~self.slice_reset & ready & 0xF
        self.pass_indices.append(index)
        self.pass_configs.append(self.active)
        self.pass_slices.append(sent)
        taken = 0
        for k, slice_model in enumerate(self.slices):
            if slice_model.pass_start(index, self.active, tag=tag, stop_req=not (sent >> k) & 1):
                taken |= 1 << k
        self.pass_taken.append(taken)
        return index


# MERGER
# Time is counted in pass starts. Pass start p happens at 2 * (p + 1), and
# anything between pass starts c - 1 and c happens at 2 * c + 1. A record is
# handed over within a range of such times, and the merger's outcome must not
# depend on where in the range it falls.

class Handover:
    def __init__(self, slice_number, tag, records, first, settled, last):
        self.slice_number = slice_number
        self.tag = tag
        self.records = records
        self.first = first      # pass starts seen, at the earliest, when its first record goes
        self.settled = settled  # the same for its last record
        self.last = last        # pass starts seen when its last record has surely gone


def merge_bands(pass_indices, pass_taken, handovers, abandoned):
    """Output words, DROPPED and NODATA of every band that closes, in closing order.

    pass_taken holds the slices that took each pass, and a band waits only for
    those. handovers maps (slice, tag) to a Handover, or to None for a pass that
    never hands over, and a hand-over belongs to its own pass, whatever the rows
    of its records. abandoned holds (slice, tag) of passes lost to a soft reset.
    """
    groups = []
    for tag, index in enumerate(pass_indices):
        band = index >> 3
        if groups and groups[-1]["band"] == band:
            groups[-1]["tags"].append(tag)
        else:
            groups.append({"band": band, "tags": [tag]})

    never = float("inf")
    closed = []
    dropped = 0
    for number, group in enumerate(groups):
        pairs = [pass_indices[tag] & 7 for tag in group["tags"]]
        if pairs != sorted(set(pairs)):
            raise NotImplementedError("a band that repeats a pass is not modelled")
        if 7 in pairs:
            trigger = group["tags"][pairs.index(7)] + 1
        elif number + 1 < len(groups):
            trigger = groups[number + 1]["tags"][0] + 1
        else:
            trigger = never
        forced = groups[number + 2]["tags"][0] + 1 if number + 2 < len(groups) else never

        owed = []
        for tag in group["tags"]:
            for k in range(SLICES):
                if (pass_taken[tag] >> k) & 1 and (k, tag) not in abandoned:
                    owed.append(handovers.get((k, tag)))
        earliest = max([2 * trigger] + [never if h is None else 2 * h.settled + 1 for h in owed])
        latest = max([2 * trigger] + [never if h is None else 2 * h.last + 1 for h in owed])

        buffer = {}
        if latest < 2 * forced:
            window = (earliest, latest)
            written = owed
        elif forced == never:
            continue
        elif earliest > 2 * forced:
            window = (2 * forced, 2 * forced)
            written = []
            for h in owed:
                if h is None or h.first >= forced:
                    if h is not None:
                        dropped += len(h.records)
                elif h.last < forced:
                    written.append(h)
                else:
                    raise NotImplementedError(f"pass {h.tag} of slice {h.slice_number} may be "
                                              f"handed over before or after band {group['band']} closes")
        else:
            raise NotImplementedError(f"band {group['band']} may close normally or be closed early")
        for h in written:
            for record in h.records:
                record = set_record_column_slice(record, h.slice_number)
                fields = unpack_record(record)
                address = (fields["row"] & 1, fields["column"])
                if fields["row"] >> 1 != group["band"] or address in buffer:
                    raise NotImplementedError("a record outside its band or twice for one zone")
                buffer[address] = record
        closed.append((window, group["band"], buffer))

    closed.sort(key=lambda item: item[0])
    for (first, second) in zip(closed, closed[1:]):
        if first[0][1] >= second[0][0]:
            raise NotImplementedError(f"bands {first[1]} and {second[1]} may close in either order")

    words = []
    nodata = 0
    for _, band, buffer in closed:
        for address in range(BAND_WORDS):
            row_bit, column, half = address >> 7, (address >> 1) & 63, address & 1
            record = buffer.get((row_bit, column))
            if record is None:
                record = nodata_record(2 * band + row_bit, column)
                if half == 0:
                    nodata += 1
            data = (record >> (64 * half)) & ((1 << 64) - 1)
            frame_start = band == 0 and address == 0
            line_end = address & 127 == 127
            words.append(encode_output(frame_start, line_end, data))
    return words, min(dropped, COUNTER_MAX), min(nodata, COUNTER_MAX)


# TOP CASE REPLAY

def stream_segments(words):
    """Split a stream at its pass starts into lists of (cycle, word), with the segment lengths."""
    segments = [[]]
    lengths = [0]
    cycle = 0
    for word in words:
        kind = word >> 30
        if kind == KIND_END:
            return segments, lengths
        if kind == KIND_PASS_START:
            if (word >> 24) & 0x3F == CMD_PASS_START:
                segments.append([])
                lengths.append(0)
                cycle = 0
            else:
                segments[-1].append((cycle, word))
            continue
        segments[-1].append((cycle, word))
        cycle += 1 if kind == KIND_EVENTS else word & 0xFFFF
        lengths[-1] = cycle
    raise ValueError("stream has no end word")


class TopCase:
    """Result of a top case: the model, output words and counters."""

    def __init__(self, top, words, dropped, nodata, lost, discarded, stops, restarts):
        self.top = top
        self.words = words
        self.dropped = dropped
        self.nodata = nodata
        self.lost = lost
        self.discarded = discarded
        self.stops = stops
        self.restarts = restarts


def run_top_case(streams, pass_lines, ring_lines, taps_count):
    """Replay a top case.

    Every stream waits at each pass start for the others. Tagged ring writes
    start at their trigger word and land before the pass start that follows it.
    """
    if ring_lines[-1] != RING_END:
        raise ValueError("ring list has no end line")
    writes = [decode_ring(line) for line in ring_lines[:-1]]
    split = [stream_segments(words) for words in streams]
    count = len(pass_lines)
    if any(len(segments) - 1 != count for segments, _ in split):
        raise ValueError("a stream's pass-start words differ in number from the pass lines")

    # TRIGGERS
    triggers = {}
    for k, (segments, lengths) in enumerate(split):
        for number, segment in enumerate(segments):
            for cycle, word in segment:
                if word >> 30 == KIND_PASS_START and (word >> 24) & 0x3F == CMD_RING:
                    tag = word & 0xFF
                    if tag in triggers or tag == 0:
                        raise ValueError(f"ring trigger {tag} repeated or zero")
                    triggers[tag] = (number, cycle)
    landings = []  # (segment, earliest cycle, latest cycle, address, data)
    by_tag = {}
    for pass_number, address, data, tag in writes:
        if tag:
            by_tag.setdefault(tag, []).append((pass_number, address, data))
    if set(by_tag) != set(triggers):
        raise ValueError("ring tags and trigger words differ")
    for tag in sorted(triggers, key=lambda t: triggers[t]):
        number, cycle = triggers[tag]
        for position, (pass_number, address, data) in enumerate(by_tag[tag]):
            if pass_number != number:
                raise ValueError(f"ring write of tag {tag} is not for pass {number}")
            landings.append((number, cycle + WRITE_LANDS[0] + WRITE_CYCLES * position,
                             cycle + WRITE_LANDS[1] + WRITE_CYCLES * position, address, data))

    # Global cycle of each segment start. The bench starts a pass once every
    # stream waits for it and the writes before it have landed.
    starts = [0]
    for number in range(count):
        length = max(lengths[number] for _, lengths in split)
        length = max([length] + [late + BARRIER_CYCLES for segment_number, _, late, _, _ in landings
                                 if segment_number == number])
        starts.append(starts[-1] + length)

    def segment_of(cycle):
        number = 0
        while number < count and starts[number + 1] <= cycle:
            number += 1
        return number

    busy_until = -1
    for tag in sorted(triggers, key=lambda t: triggers[t]):
        number, cycle = triggers[tag]
        moment = starts[number] + cycle
        if moment < busy_until:
            raise ValueError(f"ring trigger {tag} comes while an earlier write is in flight")
        busy_until = moment + WRITE_CYCLES * len(by_tag[tag]) + 10

    # SLICE TIMELINES
    top = Top(taps_count)
    stopped = [[] for _ in range(SLICES)]   # global cycles where a slice may be stopped
    stop_count = 0
    restart_count = 0
    handovers = {}
    closes = [[] for _ in range(SLICES)]    # (tag, global cycle of the close, pass starts seen)
    abandoned = set()
    resets = [[] for _ in range(SLICES)]    # global cycle where a soft reset may land
    ready_at = [None] * SLICES              # (earliest, latest) global cycle of stat_ready
    stop_from = [None] * SLICES
    tdc_stopped = [False] * SLICES

    def take_records(k, moment, seen):
        records = top.slices[k].records
        while taken[k] < len(records):
            tag = records[taken[k]][0]
            batch = [record for _, record in records[taken[k]:taken[k] + ZONE_SLOTS]]
            closes[k].append((tag, moment, seen, batch))
            taken[k] += ZONE_SLOTS

    taken = [0] * SLICES
    for number in range(count + 1):
        if number > 0:
            ready = 0
            moment = starts[number]
            for k in range(SLICES):
                if ready_at[k] is not None and ready_at[k][1] != float("inf"):
                    if ready_at[k][1] + QUIET_CYCLES > moment:
                        raise NotImplementedError(f"slice {k} may not be ready at pass {number - 1}")
                    top.slices[k].ready = True
                    ready_at[k] = None
                if ready_at[k] is None:
                    ready |= 1 << k
            for pass_number, address, data, tag in writes:
                if pass_number == number - 1 and tag == 0:
                    top.write(address, data)
            top.pass_start(pass_lines[number - 1] & 1, ready)
            for k in range(SLICES):
                take_records(k, moment, number)

        # register writes and their effects, in landing order
        effects = []
        for segment_number, early, late, address, data in landings:
            if segment_number == number:
                effects.append((early, late, address, data))
        effects.sort()
        for k, (segments, _) in enumerate(split):
            items = [(cycle, 1, word) for cycle, word in segments[number]]
            items += [(early, 0, (early, late, address, data)) for early, late, address, data in effects]
            items.sort(key=lambda item: (item[0], item[1]))
            run = (top.slice_run >> k) & 1
            reset = (top.slice_reset >> k) & 1
            for cycle, kind, item in items:
                moment = starts[number] + cycle
                if kind == 0:
                    early, late, address, data = item
                    if address == REG_SLICE_RUN:
                        new_run = (data >> k) & 1
                        if run and not new_run:
                            stop_from[k] = starts[number] + early
                            stop_count += 1
                        elif new_run and not run:
                            stopped[k].append((stop_from[k], starts[number] + late))
                            stop_from[k] = None
                            restart_count += 1
                        run = new_run
                    elif address == REG_SLICE_RESET:
                        new_reset = (data >> k) & 1
                        if new_reset and not reset:
                            resets[k].append(starts[number] + early)
                            for _, _, tag in top.slices[k].queue:
                                abandoned.add((k, tag))
                            top.slices[k] = Slice()
                            top.slices[k].ready = False
                            taken[k] = 0
                            closes[k].append(("reset", starts[number] + early, number, []))
                            ready_at[k] = (float("inf"), float("inf"))
                        elif reset and not new_reset:
                            ready_at[k] = (starts[number] + early + READY_AFTER[0],
                                           starts[number] + late + READY_AFTER[1])
                        reset = new_reset
                    continue

                word = item
                if word >> 30 == KIND_PASS_START:
                    command = (word >> 24) & 0x3F
                    if command == CMD_TDC_STOP:
                        tdc_stopped[k] = True
                    elif command == CMD_TDC_START:
                        tdc_stopped[k] = False
                    continue
                if word >> 30 != KIND_EVENTS:
                    continue
                lanes, pass_end = decode_event_word(word)
                if tdc_stopped[k]:
                    raise ValueError(f"stream {k} sends while its tdc_clk is stopped")
                if cycle < QUIET_CYCLES and number > 0:
                    raise ValueError(f"stream {k} sends inside the quiet window of pass {number - 1}")
                if lanes and (not run or stop_from[k] is not None):
                    raise ValueError(f"stream {k} sends events to a stopped slice")
                if lanes and stopped[k] and stopped[k][-1][1] + 10 > moment:
                    raise ValueError(f"stream {k} sends events before the restart has surely landed")
                if ready_at[k] is not None:
                    if ready_at[k][0] - 2 <= moment <= ready_at[k][1] + 2:
                        raise NotImplementedError(f"stream {k} sends while stat_ready may rise")
                    if moment > ready_at[k][1]:
                        top.slices[k].ready = True
                        ready_at[k] = None
                apply_stream_word(top.slices[k], word)
                take_records(k, moment, number)
        for early, late, address, data in effects:
            top.write(address, data)

    for k in range(SLICES):
        if stop_from[k] is not None:
            stopped[k].append((stop_from[k], float("inf")))

    # FIFO occupancy during stops
    for k, (segments, _) in enumerate(split):
        for begin, end in stopped[k]:
            markers = sum(1 for number, segment in enumerate(segments) for cycle, word in segment
                          if word >> 30 == KIND_EVENTS and (word >> 20) & 1
                          and begin <= starts[number] + cycle <= end)
            if markers > STOP_MARKERS:
                raise ValueError(f"slice {k} stopped over {markers} markers")

    # HAND-OVER TIMES
    def running_end(k, moment):
        """Global cycle by which slice k has surely run SCAN_CYCLES from moment."""
        left = SCAN_CYCLES
        for begin, end in sorted(stopped[k]):
            if end <= moment:
                continue
            if begin > moment:
                if begin - moment >= left:
                    return moment + left
                left -= begin - moment
            moment = max(moment, end)
        return moment + left

    event_cycles = [[starts[number] + cycle for number, segment in enumerate(segments)
                     for cycle, word in segment if word >> 30 == KIND_EVENTS and (word >> 18) & 3]
                    for segments, _ in split]
    for k in range(SLICES):
        previous = -1
        for tag, moment, seen, records in closes[k]:
            if tag == "reset":
                previous = -1
                continue
            # the closing entry waits for the previous scan, and the FIFO fills behind it
            waiting = sum(1 for cycle in event_cycles[k] if moment <= cycle <= previous + 10)
            if waiting > FIFO_SPARE:
                raise ValueError(f"slice {k}: {waiting} event cycles may queue behind the close of pass {tag}")
            start = max(moment, previous)
            done = running_end(k, start)
            previous = done
            if any(moment <= reset < done for reset in resets[k]):
                raise NotImplementedError(f"a soft reset of slice {k} may cut the records of pass {tag}")
            last = segment_of(done) if done != float("inf") else float("inf")
            first = max(seen, segment_of(moment + FIRST_RECORD))
            settled = max(seen, segment_of(moment + LAST_RECORD))
            handovers[(k, tag)] = Handover(k, tag, records, first, settled, last)

    words, dropped, nodata = merge_bands(top.pass_indices, top.pass_taken, handovers, abandoned)
    lost = [s.lost for s in top.slices]
    discarded = [s.discarded for s in top.slices]
    return TopCase(top, words, dropped, nodata, lost, discarded, stop_count, restart_count)
