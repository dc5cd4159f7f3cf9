from collections import deque
from dataclasses import dataclass

# SIZES
BINS = 256
COUNT_MAX = 65535
COUNTER_MAX = 65535
TAPS_MIN = 6
TAPS_MAX = 12
TAP_MAX = 63
QUEUE_DEPTH = 2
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

# Events lost to a full FIFO depend on timing and are not modelled, so lost stays 0.
class Slice:
    def __init__(self):
        self.histograms = [[0] * BINS for _ in range(ZONE_SLOTS)]
        self.queue = deque()
        self.ready = True
        self.records = []  # (tag, record) in the order the slice offers them
        self.discarded = 0
        self.lost = 0
        self.passes_closed = 0

    def pass_start(self, index, cfg, tag=None, stop_req=False):
        """Queue a pass. Return whether the pass was queued."""
        if stop_req or not self.ready:
            return False
        if len(self.queue) == QUEUE_DEPTH:
            self.discarded = min(self.discarded + 1, COUNTER_MAX)
            return False
        self.queue.append((index, cfg, tag))
        return True

    def event(self, lane, zone, bin_number):
        counts = self.histograms[2 * lane + zone]
        counts[bin_number] = min(counts[bin_number] + 1, COUNT_MAX)

    def marker(self):
        closed = self.histograms
        self.histograms = [[0] * BINS for _ in range(ZONE_SLOTS)]
        self.passes_closed += 1
        if not self.queue:
            self.discarded = min(self.discarded + 1, COUNTER_MAX)
            return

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

def encode_ring(pass_number, address, data):
    return (pass_number << 32) | (address << 24) | data


def decode_ring(value):
    return value >> 32, (value >> 24) & 0x3F, value & 0xFFFF


def encode_output(frame_start, line_end, data):
    return (int(frame_start) << 65) | (int(line_end) << 64) | data


# Stops, aborts and a band that repeats a pass depend on timing and raise
# NotImplementedError. A band that never closes gives no output.
class Top:
    def __init__(self, taps_count):
        self.taps_count = taps_count
        self.shadow = {"taps": [0] * taps_count, "amb_start": 0, "amb_log2": 0,
                       "threshold": 0, "conf_shift": 0}
        self.active = self._snapshot()
        self.previous_index = LAST_PASS
        self.slices = [Slice() for _ in range(SLICES)]
        self.pass_indices = []
        self.pass_configs = []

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
        elif address == REG_SLICE_RUN and data & 0xF != 0xF:
            raise NotImplementedError("slice stops depend on timing and are not modelled")

    def pass_start(self, frame):
        if frame or self.previous_index == LAST_PASS:
            index = 0
        else:
            index = self.previous_index + 1
        self.previous_index = index
        tag = len(self.pass_indices)
        self.pass_indices.append(index)
        self.pass_configs.append(self.active)
        for slice_model in self.slices:
            slice_model.pass_start(index, self.active, tag=tag)
        return index

    def band_groups(self):
        """Runs of consecutive passes of one band, each closed or not."""
        groups = []
        for tag, index in enumerate(self.pass_indices):
            band = index >> 3
            if groups and groups[-1]["band"] == band:
                groups[-1]["tags"].append(tag)
            else:
                groups.append({"band": band, "tags": [tag]})
        for number, group in enumerate(groups):
            pairs = [self.pass_indices[tag] & 7 for tag in group["tags"]]
            if pairs != sorted(set(pairs)):
                raise NotImplementedError("a band that repeats a pass is not modelled")
            group["closed"] = number < len(groups) - 1 or 7 in pairs
        return groups

    def output(self):
        """Output words of every closed band, and the DROPPED and NODATA counts."""
        group_of_tag = {}
        groups = self.band_groups()
        for number, group in enumerate(groups):
            for tag in group["tags"]:
                group_of_tag[tag] = number

        buffers = [dict() for _ in groups]
        dropped = 0
        for slice_number, slice_model in enumerate(self.slices):
            for tag, record in slice_model.records:
                record = set_record_column_slice(record, slice_number)
                fields = unpack_record(record)
                number = group_of_tag[tag]
                if fields["row"] >> 1 != groups[number]["band"]:
                    dropped += 1
                    continue
                address = (fields["row"] & 1, fields["column"])
                if address in buffers[number]:
                    raise NotImplementedError("two records for one zone in a band")
                buffers[number][address] = record

        words = []
        nodata = 0
        for number, group in enumerate(groups):
            if not group["closed"]:
                continue
            band = group["band"]
            for address in range(BAND_WORDS):
                row_bit, column, half = address >> 7, (address >> 1) & 63, address & 1
                record = buffers[number].get((row_bit, column))
                if record is None:
                    record = nodata_record(2 * band + row_bit, column)
                    if half == 0:
                        nodata += 1
                data = (record >> (64 * half)) & ((1 << 64) - 1)
                frame_start = band == 0 and address == 0
                line_end = address & 127 == 127
                words.append(encode_output(frame_start, line_end, data))
        return words, min(dropped, COUNTER_MAX), min(nodata, COUNTER_MAX)


def run_top_case(streams, pass_lines, ring_lines, taps_count):
    """Replay a top case. Every stream waits at each pass-start word for the others."""
    top = Top(taps_count)
    segments = [split_stream(words) for words in streams]
    if any(len(parts) - 1 != len(pass_lines) for parts in segments):
        raise ValueError("a stream's pass-start words differ in number from the pass lines")

    writes = [decode_ring(line) for line in ring_lines if line != RING_END]
    if ring_lines[-1] != RING_END:
        raise ValueError("ring list has no end line")
    for number in range(len(pass_lines) + 1):
        if number > 0:
            for pass_number, address, data in writes:
                if pass_number == number - 1:
                    top.write(address, data)
            top.pass_start(pass_lines[number - 1] & 1)
        for slice_model, parts in zip(top.slices, segments):
            for word in parts[number]:
                apply_stream_word(slice_model, word)
    return top
