import numpy as np

import pcu_cases
import pcu_model as model
from pcu_model import Capture, Defect, Fault, Peak, Segment


def flat_segment(offsets=((0, 0),) * 4, defects=(), faults=(), lines=20, **options):
    return Segment(offsets=offsets, thresholds=(60,) * 4, lines=lines,
                   defects=list(defects), faults=list(faults), **options)


def line_of(line, groups):
    """candidates of one aligned line from {group: amplitude} or {group: (amplitude, x)}"""
    candidates = [None] * model.LINE_WORDS
    for group, value in groups.items():
        amplitude, x = value if isinstance(value, tuple) else (value, 8 * group)
        candidates[group] = Peak(amplitude, line, x)
    return candidates


def run_lines(lines, first_line=0):
    """merge {line: {group: amplitude}}, giving the releases and the records left open"""
    previous = []
    releases = []
    for line in range(min(lines), max(lines) + 1):
        previous, released = model.merge_line(previous, line_of(line, lines.get(line, {})),
                                              line, first_line)
        releases += released
    return releases, previous


# high-pass filter

def test_filter_interior_pixel():
    raw = np.full(1024, 40)
    raw[500] = 100
    h = model.highpass(raw)
    assert list(h[496:505]) == [0, 0, 60, 120, 360, 120, 60, 0, 0]
    assert h.sum() == 720


def test_filter_repeats_edge_pixels():
    raw = np.full(1024, 40)
    raw[0] = 100
    raw[1023] = 70
    h = model.highpass(raw)
    # h(0) = 6*100 - 2*100 - 2*40 - 100 - 40, h(1) = 6*40 - 2*100 - 2*40 - 100 - 40
    assert list(h[:4]) == [180, 180, 60, 0]
    assert list(h[1020:]) == [0, 30, 90, 90]


def test_filter_range():
    raw = np.zeros(1024)
    raw[500] = 255
    assert model.highpass(raw).max() == 1530


def test_group_flags_pick_lowest_index_on_tie():
    magnitude = np.zeros(1024, dtype=np.int64)
    magnitude[8:16] = [0, 70, 90, 61, 90, 10, 0, 0]
    flaggable = np.ones(1024, dtype=bool)
    flags = model.group_flags(magnitude, flaggable, 60)
    assert flags[0] == (0, 0, 0)
    assert flags[1] == (0b11110, 90, 2)
    assert model.group_flags(magnitude, flaggable, 90)[1] == (0, 0, 0)


def test_pixels_below_pixel_offset_come_from_previous_raw_line():
    defect = [Defect(0b0001, 100, 5, 5, 2, 2)]
    shifted = flat_segment(offsets=((0, 4), (0, 0), (0, 0), (0, 0)), defects=defect)
    data = model.CaptureData(shifted, Capture(0, 20 * 128, False))
    mask, amplitude, index = data.channel_flags(0, 5)[0]
    assert mask & 0b100 and index == 2 and amplitude > 500

    # in line 0 those pixels precede the capture start
    early = [Defect(0b0001, 100, 0, 0, 2, 2)]
    data = model.CaptureData(flat_segment(offsets=((0, 4), (0, 0), (0, 0), (0, 0)), defects=early),
                             Capture(0, 20 * 128, False))
    assert data.channel_flags(0, 0)[0] == (0, 0, 0)


def test_filter_never_mixes_raw_lines():
    segment = pcu_cases.raw_break()[0]
    data = model.CaptureData(segment, Capture(0, segment.lines * 128, False))
    line = 6
    for channel in (0, 1):
        assert all(mask == 0 for mask, _, _ in data.channel_flags(channel, line))

    # the same row filtered across the seam would flag
    line_offset, pixel_offset = segment.offsets[0]
    aligned = np.concatenate([data.raw_line(0, line - line_offset - 1)[1024 - pixel_offset:],
                              data.raw_line(0, line - line_offset)[:1024 - pixel_offset]])
    assert model.highpass(aligned)[pixel_offset] > 200


# peaks and windows

def test_better_peak_order():
    assert model.better(Peak(100, 9, 500), Peak(99, 2, 0)) == Peak(100, 9, 500)
    assert model.better(Peak(100, 9, 500), Peak(100, 8, 900)) == Peak(100, 8, 900)
    assert model.better(Peak(100, 8, 900), Peak(100, 8, 899)) == Peak(100, 8, 899)
    assert model.better(None, Peak(1, 0, 0)) == Peak(1, 0, 0)


def test_window_clamps():
    assert model.window_of(Peak(100, 20, 500), 8) == (17, 497)
    assert model.window_of(Peak(100, 10, 500), 8) == (8, 497)
    for x, window_x in [(0, 0), (3, 0), (4, 1), (1018, 1015), (1019, 1016), (1023, 1016)]:
        assert model.window_of(Peak(100, 20, x), 0)[1] == window_x


def test_window_rows_are_raw_pixels():
    offsets = ((7, 1023), (3, 517), (0, 0), (1, 4))
    segment = flat_segment(offsets=offsets, defects=[Defect(0xF, 90, 0, 4095, 0, 511)], lines=30)
    capture = Capture(2, 30 * 128, False)
    data = model.CaptureData(segment, capture)
    assert segment.first_merged_line() == 8

    for window_line, window_x in [(8, 0), (8, 1016), (12, 500), (9, 3)]:
        for channel in range(4):
            rows = data.window(channel, window_line, window_x)
            shift = segment.pixel_shift(channel)
            for row in range(8):
                for column in range(8):
                    m = 1024 * (window_line + row) + window_x + column - shift
                    raw = data.raw_line(channel, m // 1024)[m % 1024]
                    assert rows[row][column] == raw


def test_window_before_capture_start_is_refused():
    segment = flat_segment(offsets=((7, 1023),) * 4)
    data = model.CaptureData(segment, Capture(0, 20 * 128, False))
    try:
        data.window(0, 7, 1016)
    except ValueError:
        return
    raise AssertionError("a window before the capture start was accepted")


def test_header_fields():
    release = model.Release(Peak(1530, 0x12345, 1023), 0x12342, 1016, 0, 0)
    header = model.header_word(release)
    assert header & 0x7FF == 1530
    assert header >> 11 & 0x3FF == 1023
    assert header >> 21 & 0xFFFF == 0x2345
    assert header >> 37 & 0x3FF == 1016
    assert header >> 47 & 0xFFFF == 0x2342
    assert header >> 63 == 0


# record merge

def test_narrowing_run():
    releases, written = run_lines({10: {g: 100 for g in range(10, 21)}, 11: {14: 120, 15: 90}})
    assert releases == []
    assert [(r.peak, r.first, r.last) for r in written] == [(Peak(120, 11, 112), 14, 15)]


def test_splitting_run_stays_one_record():
    releases, written = run_lines({10: {g: 100 for g in range(10, 21)},
                                   11: {10: 90, 11: 90, 12: 90, 18: 130, 19: 90, 20: 90}})
    assert releases == []
    assert [(r.peak, r.first, r.last) for r in written] == [(Peak(130, 11, 144), 10, 20)]


def test_u_join():
    arms = {10: 80, 11: 80, 20: 95, 21: 80}
    bar = {g: 70 for g in range(10, 22)}
    releases, written = run_lines({8: arms, 9: arms, 10: bar})
    assert releases == []
    assert [(r.peak, r.first, r.last) for r in written] == [(Peak(95, 8, 160), 10, 21)]


def test_two_untouching_runs_give_two_records():
    releases, written = run_lines({10: {5: 100, 7: 100}})
    assert [(r.first, r.last) for r in written] == [(5, 5), (7, 7)]


def test_diagonal_releases_at_peak_line_plus_three():
    lines = {10 + step: {50 - step: 200 - 10 * step} for step in range(6)}
    previous = []
    for line in range(10, 16):
        previous, released = model.merge_line(previous, line_of(line, lines[line]), line, 0)
        if line < 13:
            assert released == [] and len(previous) == 1
        elif line == 13:
            assert [r.peak for r in released] == [Peak(200, 10, 400)]
            assert [(r.window_line, r.window_x) for r in released] == [(7, 397)]
            assert previous == []
        elif line == 14:
            assert released == []
            assert [(r.peak, r.first) for r in previous] == [(Peak(160, 14, 368), 46)]


def test_rising_event_stays_open():
    lines = {10 + step: {30: 100 + step} for step in range(6)}
    releases, written = run_lines(lines)
    assert releases == []
    assert written[0].peak == Peak(105, 15, 240)


def test_wide_scratch_and_next_line():
    releases, written = run_lines({10: {g: 100 for g in range(128)}, 11: {0: 90, 127: 150}})
    assert releases == []
    assert [(r.peak, r.first, r.last) for r in written] == [(Peak(150, 11, 1016), 0, 127)]


def test_untouched_records_release_in_scan_order():
    previous, _ = model.merge_line([], line_of(10, {5: 100, 40: 90, 90: 80}), 10, 0)
    previous, released = model.merge_line(previous, line_of(11, {41: 70}), 11, 0)
    assert [r.peak.x for r in released] == [40, 720]
    assert [(r.peak, r.first) for r in previous] == [(Peak(90, 10, 320), 41)]


def test_equal_amplitude_keeps_earlier_line():
    lines = {10: {20: 100}, 11: {20: 100}, 12: {19: (100, 152)}}
    _, written = run_lines(lines)
    assert written[0].peak == Peak(100, 10, 160)


def test_first_merged_line():
    segment = flat_segment(offsets=((0, 0), (3, 517), (7, 8), (1, 1023)))
    assert segment.first_merged_line() == 8
    assert segment.max_read_delay() == 16 + 7 * 128 + 1
    assert flat_segment(offsets=((7, 0),) * 4).first_merged_line() == 7


def test_flags_before_first_merged_line_are_ignored():
    segment = flat_segment(offsets=((2, 0),) * 4, defects=[Defect(0xF, 60, 1, 1, 300, 300)])
    data = model.CaptureData(segment, Capture(0, 20 * 128, False))
    assert all(c is None for c in data.candidates(1))
    segment.defects = [Defect(0xF, 60, 2, 2, 300, 300)]
    data = model.CaptureData(segment, Capture(0, 20 * 128, False))
    assert data.candidates(2)[37] is not None


# capture control

def test_capture_check_order():
    high, low = [True] * 4, [False] * 4
    assert model.capture_check([True, False, True, True], [True, False, True, True], True) == "valid_mismatches"
    assert model.capture_check(low, low, True) is None
    assert model.capture_check(high, [True, True, False, True], True) == "framing_errors"
    assert model.capture_check(high, high, False) == "framing_errors"
    assert model.capture_check(high, low, True) == "framing_errors"
    assert model.capture_check(high, high, True) is None
    assert model.capture_check(high, low, False) is None


def test_missing_sol_before_start_is_not_counted():
    captures, counts = model.capture_runs(flat_segment(faults=[Fault(model.SOL_MISSING, 2, 0)]))
    assert [(c.start_line, c.flushed) for c in captures] == [(1, False)]
    assert counts == {"framing_errors": 0, "valid_mismatches": 0}


def test_restart_waits_for_next_common_sol():
    captures, counts = model.capture_runs(flat_segment(faults=[Fault(model.SOL_EXTRA, 1, 5, 40)]))
    assert [(c.start_line, c.words) for c in captures] == [(0, 5 * 128 + 40), (6, 14 * 128)]
    assert counts["framing_errors"] == 1


def test_no_start_within_four_cycles_of_failure():
    fault = [Fault(model.VALID_LOW, 0, 5, 127)]
    captures, counts = model.capture_runs(flat_segment(faults=fault))
    assert [c.start_line for c in captures] == [0, 7]
    assert counts["valid_mismatches"] == 1

    # three idle cycles after every line put the next sol four cycles later
    gapped = flat_segment(faults=fault, gap_period=128, gap_length=3)
    assert [c.start_line for c in model.capture_runs(gapped)[0]] == [0, 6]
    gapped = flat_segment(faults=fault, gap_period=128, gap_length=2)
    assert [c.start_line for c in model.capture_runs(gapped)[0]] == [0, 7]


def test_sol_missing_on_every_channel():
    faults = [Fault(model.SOL_MISSING, c, 3) for c in range(4)]
    captures, counts = model.capture_runs(flat_segment(faults=faults))
    assert [(c.start_line, c.words) for c in captures] == [(0, 3 * 128), (4, 16 * 128)]
    assert counts["framing_errors"] == 1


# segments and case files

def test_restart_drops_pending_record():
    result = model.run_segment(pcu_cases.framing()[0])
    assert [c.start_line for c in result.captures] == [1, 12, 23, 34, 45, 56]
    assert (result.framing_errors, result.valid_mismatches, result.drops) == (4, 1, 2)
    assert result.exact and len(result.packets) == 6


def test_stop_request_drops_waiting_records():
    dots = [(1, 100), (2, 600), (4, 300), (7, 500), (8, 200), (10, 700)]
    defects = [Defect(0xF, 60, line, line, x, x) for line, x in dots]
    stopped = flat_segment(defects=defects, lines=11, stop_word=6, stop_gap=1)
    result = model.run_segment(stopped)
    assert [(c.start_line, c.flushed) for c in result.captures] == [(0, True)]
    assert [p[0] >> 21 & 0xFFFF for p in result.packets] == [1, 2, 4]

    # the record of the last line is still open and is neither sent nor counted
    assert result.exact and result.drops == 2 and result.records == 5

    words = pcu_cases.configuration_words(stopped, True)
    assert len(words) == 4 and words[2] & 0b111 == 0b101 and words[3] == 6 << 16 | 1


def test_sparse_segment_is_exact_and_burst_is_not():
    sparse = flat_segment(defects=[Defect(0xF, 60, 4, 4, 300, 300)], lines=20)
    result = model.run_segment(sparse)
    assert result.exact and result.drops == 0 and len(result.packets) == 1
    assert all(len(p) == model.PACKET_WORDS for p in result.packets)

    burst = pcu_cases.overflow()[0]
    result = model.run_segment(burst)
    assert not result.exact and result.drops == model.NOT_CHECKED
    assert len(result.packets) == result.records > model.PENDING_ENTRIES


def test_case_files_are_current():
    for name, text in pcu_cases.render_all().items():
        path = pcu_cases.CASE_DIR / f"{name}.hex"
        assert path.exists(), f"{path} is missing"
        assert path.read_bytes() == text.encode(), f"{path} is stale, rerun model/pcu_cases.py"
