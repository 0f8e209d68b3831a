"""Reference model of Fenugreek-PCU at word and record level.

Where the block's latency matters (restarts, stops, deadlines) the model
works with bounds and calls a segment exact only when every bound agrees.
"""

from dataclasses import dataclass, field

import numpy as np

LINE_PIXELS = 1024
LINE_WORDS = 128
WINDOW = 8
PACKET_WORDS = 33
PENDING_ENTRIES = 8
NOT_CHECKED = 0xFFFF

SOL_MISSING = 1
SOL_EXTRA = 2
VALID_LOW = 3

READY_ALWAYS = 0
READY_TOGGLE = 1
READY_FILL_FIRST = 2

# with n raw words captured, the merge has taken between n - 56 and n - 16
# aligned words (16 words of read delay, up to 24 of filter look-ahead and
# a few pipeline stages)
FLAG_LAG_MIN = 16
FLAG_LAG_MAX = 56

# a release made in line L is placed anywhere from the start of line L to a
# little after its end, because the block may hold releases to the line end
RELEASE_SLACK = 16

# cut start and finish bounds, in aligned words at one word per cycle
CUT_START_LATENCY = 8
CUT_CYCLES = 33
CUT_FINISH_LATENCY = 16
DEADLINE_MARGIN = 8
PENDING_MARGIN = 2


@dataclass(frozen=True)
class Defect:
    chmask: int
    amplitude: int
    line_first: int
    line_last: int
    x_first: int
    x_last: int


@dataclass(frozen=True)
class Fault:
    kind: int
    channel: int
    line: int
    word: int = 0


@dataclass
class Segment:
    offsets: tuple
    thresholds: tuple
    lines: int
    defects: list = field(default_factory=list)
    faults: list = field(default_factory=list)
    gap_period: int = 0
    gap_length: int = 0
    ready_pattern: int = READY_ALWAYS
    ready_seed: int = 0

    # enable written low at this word of the last line and high again after
    # stop_gap ring cycles without a word, so capture stops at the segment end
    # and drops the records that wait
    stop_word: int = None
    stop_gap: int = 0

    def pixel_shift(self, channel):
        line_offset, pixel_offset = self.offsets[channel]
        return LINE_PIXELS * line_offset + pixel_offset

    def first_merged_line(self):
        return max(lo + 1 if po > 0 else lo for lo, po in self.offsets)

    def max_read_delay(self):
        return max(16 + 128 * lo + po // 8 for lo, po in self.offsets)


# scene

def scene_pixels(segment, channel, aligned_line, aligned_x):
    """scene pixels at receiver-aligned coordinates"""
    aligned_line = np.asarray(aligned_line, dtype=np.int64)
    aligned_x = np.asarray(aligned_x, dtype=np.int64)
    h = (aligned_line * 73 + aligned_x * 151 + channel * 37) & 255
    value = 32 + 4 * channel + ((h * h) >> 14)
    for defect in segment.defects:
        if not defect.chmask >> channel & 1:
            continue
        inside = ((aligned_line >= defect.line_first) & (aligned_line <= defect.line_last)
                  & (aligned_x >= defect.x_first) & (aligned_x <= defect.x_last))
        value = value + defect.amplitude * inside
    return np.minimum(value, 255)


def receiver_line(segment, channel, line):
    aligned = LINE_PIXELS * line + np.arange(LINE_PIXELS) + segment.pixel_shift(channel)
    return scene_pixels(segment, channel, aligned >> 10, aligned & 1023)


# capture control

@dataclass
class Capture:
    start_line: int
    words: int
    flushed: bool


def word_slots(segment):
    """(cycle, line, word, valids, sols) of every word the bench sends"""
    changes = {}
    for fault in segment.faults:
        changes.setdefault((fault.line, fault.word), []).append(fault)
    for line in range(segment.lines):
        for word in range(LINE_WORDS):
            slot = LINE_WORDS * line + word
            cycle = slot
            if segment.gap_period:
                cycle += segment.gap_length * (slot // segment.gap_period)
            valids = [True] * 4
            sols = [word == 0] * 4
            for fault in changes.get((line, word), []):
                if fault.kind == SOL_MISSING:
                    sols[fault.channel] = False
                elif fault.kind == SOL_EXTRA:
                    sols[fault.channel] = True
                elif fault.kind == VALID_LOW:
                    valids[fault.channel] = False
                else:
                    raise ValueError(f"unknown fault kind {fault.kind}")
            yield cycle, line, word, valids, sols


def capture_check(valids, sols, line_start):
    """counter hit by one cycle of a running capture, or None"""
    if len(set(valids)) > 1:
        return "valid_mismatches"
    if not valids[0]:
        return None
    if len(set(sols)) > 1:
        return "framing_errors"
    if sols[0] and not line_start:
        return "framing_errors"
    if not sols[0] and line_start:
        return "framing_errors"
    return None


def capture_runs(segment):
    counts = {"framing_errors": 0, "valid_mismatches": 0}
    captures = []
    running = False
    fail_cycle = None
    for cycle, line, word, valids, sols in word_slots(segment):
        if not running:
            recovered = fail_cycle is None or cycle - fail_cycle >= 4
            if all(valids) and all(sols) and recovered:
                if word != 0:
                    raise ValueError(f"capture would start at word {word} of line {line}")
                running = True
                start_line, words = line, 1
            continue

        error = capture_check(valids, sols, words % LINE_WORDS == 0)
        if error:
            counts[error] += 1
            captures.append(Capture(start_line, words, True))
            running = False
            fail_cycle = cycle
        elif all(valids):
            if LINE_WORDS * (line - start_line) + word != words:
                raise ValueError(f"captured stream has a hole at line {line} word {word}")
            words += 1

    if running:
        captures.append(Capture(start_line, words, segment.stop_word is not None))
    return captures, counts


# high-pass filter

def highpass(raw):
    v = np.pad(np.asarray(raw, dtype=np.int64), 2, mode="edge")
    h = 6 * v[2:-2] - 2 * v[1:-3] - 2 * v[3:-1] - v[:-4] - v[4:]
    return np.abs(h)


@dataclass(frozen=True)
class Peak:
    amplitude: int
    line: int
    x: int


def peak_order(peak):
    return (-peak.amplitude, peak.line & 0xFFFF, peak.x)


def better(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return first if peak_order(first) <= peak_order(second) else second


def group_flags(magnitude, flaggable, threshold):
    """(mask, amplitude, index) of every group, as a partition gives them"""
    flagged = flaggable & (magnitude > threshold)
    result = []
    for group in range(LINE_WORDS):
        pixels = slice(WINDOW * group, WINDOW * group + WINDOW)
        mask = flagged[pixels]
        if not mask.any():
            result.append((0, 0, 0))
            continue
        amplitudes = np.where(mask, magnitude[pixels], -1)
        index = int(np.argmax(amplitudes))
        bits = sum(1 << i for i in range(WINDOW) if mask[i])
        result.append((bits, int(amplitudes[index]), index))
    return result


class CaptureData:
    """raw lines and filter output of one capture run"""

    def __init__(self, segment, capture):
        self.segment = segment
        self.capture = capture
        self.first_line = segment.first_merged_line()
        self.magnitudes = {}

    def raw_line(self, channel, raw):
        return receiver_line(self.segment, channel, self.capture.start_line + raw)

    def magnitude(self, channel, raw):
        key = (channel, raw)
        if key not in self.magnitudes:
            self.magnitudes[key] = highpass(self.raw_line(channel, raw))
        return self.magnitudes[key]

    def channel_flags(self, channel, line):
        line_offset, pixel_offset = self.segment.offsets[channel]
        magnitude = np.zeros(LINE_PIXELS, dtype=np.int64)
        flaggable = np.zeros(LINE_PIXELS, dtype=bool)
        if line >= line_offset:
            magnitude[pixel_offset:] = self.magnitude(channel, line - line_offset)[:LINE_PIXELS - pixel_offset]
            flaggable[pixel_offset:] = True
        if pixel_offset > 0 and line > line_offset:
            magnitude[:pixel_offset] = self.magnitude(channel, line - line_offset - 1)[LINE_PIXELS - pixel_offset:]
            flaggable[:pixel_offset] = True
        return group_flags(magnitude, flaggable, self.segment.thresholds[channel])

    def candidates(self, line):
        """candidate peak of every group of an aligned line, None if unflagged"""
        result = [None] * LINE_WORDS
        if line < self.first_line:
            return result
        for channel in range(4):
            for group, (mask, amplitude, index) in enumerate(self.channel_flags(channel, line)):
                if mask:
                    result[group] = better(result[group], Peak(amplitude, line, WINDOW * group + index))
        return result

    def window(self, channel, window_line, window_x):
        lines = self.capture.start_line + window_line + np.arange(WINDOW)[:, None]
        xs = window_x + np.arange(WINDOW)[None, :]
        first_raw = LINE_PIXELS * window_line + window_x - self.segment.pixel_shift(channel)
        if first_raw < 0:
            raise ValueError("window reaches before the capture start")
        return scene_pixels(self.segment, channel, lines, xs)


# record merge

@dataclass
class Record:
    peak: Peak
    first: int
    last: int
    absorbed: list = field(default_factory=list)


@dataclass
class Release:
    peak: Peak
    window_line: int
    window_x: int
    line: int
    group: int


def find_runs(candidates):
    runs = []
    start = None
    for group, candidate in enumerate(candidates + [None]):
        if candidate is not None and start is None:
            start = group
        elif candidate is None and start is not None:
            runs.append((start, group - 1))
            start = None
    return runs


def run_best(candidates, run):
    best = None
    for group in range(run[0], run[1] + 1):
        best = better(best, candidates[group])
    return best


def touches(run, record):
    start, end = run
    return record.first <= end + 1 and record.last >= start - 1


def absorb(record, previous):
    record.peak = better(record.peak, previous.peak)
    record.absorbed.append(previous)


def window_of(peak, first_line):
    window_line = max(peak.line - 3, first_line)
    window_x = min(max(peak.x - 3, 0), LINE_PIXELS - WINDOW)
    return window_line, window_x


def merge_line(previous, candidates, line, first_line):
    """merge one aligned line, giving the records written and the releases"""
    written = []
    closed = []
    taken = set()
    record = None

    for run in find_runs(candidates):
        touched = [p for p in previous if touches(run, p)]
        rightmost = max(record.absorbed, key=lambda p: p.first) if record and record.absorbed else None
        if rightmost is not None and touches(run, rightmost):
            record.peak = better(record.peak, run_best(candidates, run))
            record.last = run[1]
        else:
            if record:
                closed.append((record, run[0]))
            record = Record(run_best(candidates, run), run[0], run[1])
        for p in touched:
            if id(p) not in taken:
                absorb(record, p)
                taken.add(id(p))
    if record:
        closed.append((record, LINE_WORDS))

    events = []
    for record, group in closed:
        if line - record.peak.line >= 3:
            events.append((group, record))
        else:
            written.append(Record(record.peak, record.first, record.last))
    for p in previous:
        if id(p) not in taken:
            events.append((p.last + 1, p))

    events.sort(key=lambda event: event[0])
    releases = [Release(r.peak, *window_of(r.peak, first_line), line, group) for group, r in events]
    return written, releases


def merge_capture(data, last_line):
    """merge up to last_line, giving the releases and the records still open"""
    previous = []
    releases = []
    for line in range(data.first_line, last_line + 1):
        previous, released = merge_line(previous, data.candidates(line), line, data.first_line)
        releases.extend(released)
    return releases, previous


# packets

def header_word(release):
    return (release.peak.amplitude
            | release.peak.x << 11
            | (release.peak.line & 0xFFFF) << 21
            | release.window_x << 37
            | (release.window_line & 0xFFFF) << 47)


def packet_words(data, release):
    rows = [data.window(c, release.window_line, release.window_x) for c in range(4)]
    words = [header_word(release)]
    for row in range(WINDOW):
        for channel in range(4):
            words.append(sum(int(p) << (8 * i) for i, p in enumerate(rows[channel][row])))
    return words


# timing bounds

@dataclass
class Timing:
    release: Release
    release_low: int
    release_high: int
    complete: int
    deadline: int
    start: int = 0
    finish: int = 0


def timing_of(release, max_read_delay):
    window_line, window_x = release.window_line, release.window_x
    return Timing(
        release=release,
        release_low=LINE_WORDS * release.line,
        release_high=LINE_WORDS * (release.line + 1) + RELEASE_SLACK,
        complete=LINE_WORDS * (window_line + 7) + (window_x + 7) // 8 + 1,
        deadline=LINE_WORDS * window_line + window_x // 8 + 2048 - max_read_delay - 48,
    )


def schedule(timings, cut_cycles):
    """latest start and finish of every cut, False if a record may miss its
    deadline or find the pending table full"""
    waiting = list(timings)
    engine_free = 0
    safe = True
    while waiting:
        ready = [max(t.complete, t.release_high) for t in waiting]
        now = max(engine_free, min(ready))
        chosen = next(t for t, r in zip(waiting, ready) if r <= now)
        chosen.start = now + CUT_START_LATENCY
        chosen.finish = chosen.start + cut_cycles + CUT_FINISH_LATENCY
        engine_free = chosen.start + cut_cycles
        if chosen.start > chosen.deadline - DEADLINE_MARGIN:
            safe = False
        waiting.remove(chosen)

    for index, timing in enumerate(timings):
        held = sum(1 for t in timings[:index] if t.finish > timing.release_low)
        if held + 1 > PENDING_ENTRIES - PENDING_MARGIN:
            safe = False
    return safe


def merge_progress(words):
    return words - FLAG_LAG_MAX, words - FLAG_LAG_MIN


# segment

@dataclass
class SegmentResult:
    captures: list
    framing_errors: int
    valid_mismatches: int
    packets: list
    exact: bool
    drops: int
    records: int
    quiet_line: int


def released_before(timing, merge_low, merge_high):
    if timing.release_high < merge_low:
        return True
    if timing.release_low > merge_high:
        return False
    raise ValueError(f"release of {timing.release.peak} is too close to the end of capture")


def cut_fate(timing, merge_low, merge_high):
    """'sent', 'dropped' or None when the bounds disagree"""
    if timing.finish < merge_low:
        return "sent"
    if timing.complete > merge_high:
        return "dropped"
    return None


def capture_records(segment, capture):
    data = CaptureData(segment, capture)
    merge_low, merge_high = merge_progress(capture.words)
    releases, still_open = merge_capture(data, merge_high // LINE_WORDS + 1)
    if still_open and not capture.flushed:
        raise ValueError("a record is still open when the segment stops")
    timings = [timing_of(r, segment.max_read_delay()) for r in releases]
    return data, [t for t in timings if released_before(t, merge_low, merge_high)]


def run_segment(segment):
    captures, counts = capture_runs(segment)
    cut_cycles = {READY_ALWAYS: CUT_CYCLES, READY_TOGGLE: 2 * CUT_CYCLES}.get(segment.ready_pattern)
    exact = cut_cycles is not None
    drops = 0
    quiet_line = 0
    listed = []
    delivered = []

    for capture in captures:
        data, timings = capture_records(segment, capture)
        merge_low, merge_high = merge_progress(capture.words)
        if exact:
            exact = schedule(timings, cut_cycles)
        for timing in timings:
            packet = packet_words(data, timing.release)
            listed.append(packet)
            fate = cut_fate(timing, merge_low, merge_high) if exact else None
            if fate == "dropped" and capture.flushed:
                drops += 1
            elif fate == "sent":
                delivered.append(packet)
            else:
                exact = False
            last_raw_line = (timing.finish + FLAG_LAG_MAX) // LINE_WORDS
            quiet_line = max(quiet_line, capture.start_line + last_raw_line + 1)

    if exact:
        packets = delivered
    else:
        packets, drops = listed, NOT_CHECKED
    return SegmentResult(captures, counts["framing_errors"], counts["valid_mismatches"],
                         packets, exact, drops, len(listed), quiet_line)
