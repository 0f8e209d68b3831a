"""Test scenes of the Fenugreek-PCU testbench.

Running this file writes tests/cases/NAME.hex from the reference model.
"""

import argparse
import random
import sys
from pathlib import Path

from pcu_model import (Defect, Fault, Segment, run_segment, LINE_PIXELS, LINE_WORDS, NOT_CHECKED,
                       SOL_MISSING, SOL_EXTRA, VALID_LOW, READY_TOGGLE, READY_FILL_FIRST)

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
ALL = 0xF
QUIET_LINES = 12


def dot(line, x, amplitude=50, chmask=ALL, height=1, width=1):
    return Defect(chmask, amplitude, line, line + height - 1, x, x + width - 1)


def dotted_row(line, x_first, x_last, step=8, amplitude=50, chmask=ALL):
    return [dot(line, x, amplitude, chmask) for x in range(x_first, x_last + 1, step)]


def uniform(offset):
    return dict(offsets=(offset,) * 4, thresholds=(60,) * 4)


# scenes

def workload():
    rng = random.Random(1)
    defects = []
    for line in range(4, 37):
        for slot in range(6):
            x = slot * 170 + rng.randrange(8, 150)
            defects.append(dot(line, x, rng.randrange(30, 120), ALL,
                               height=rng.choice((1, 1, 2)), width=rng.choice((1, 1, 2, 3))))
    return [Segment(lines=50, defects=defects, **uniform((0, 0)))]


def edge_peak(line, height):
    # a 3:1 step keeps the peak on pixel 0 instead of a tie with pixel 1
    return [dot(line, 0, 45, height=height), dot(line, 0, 15, height=height, width=2)]


def offsets_max():
    # every channel at the largest read delay
    all_max = [
        dot(8, 1023, 60, height=6),
        Defect(ALL, 50, 8, 17, 20, 21),
        dot(17, 1023, 90), dot(18, 1023, 75), dot(19, 1023, 65), dot(20, 1023, 55), dot(21, 1023, 45),
    ]

    # one channel at the largest read delay, the others flag every pixel
    mixed = [
        dot(8, 500, 60),
        Defect(ALL, 50, 10, 19, 20, 21),
        dot(14, 2, 70), dot(14, 1021, 70),
        *edge_peak(22, height=6),
        *[dot(10 + step, 700 - 8 * step, 120 - 12 * step) for step in range(6)],
    ]
    return [
        Segment(lines=34, defects=all_max, **uniform((7, 1023))),
        Segment(lines=40, defects=mixed, offsets=((7, 1023), (7, 1016), (7, 0), (7, 0)),
                thresholds=(60,) * 4),
    ]


def offsets_mixed():
    defects = [
        dot(8, 600, 60), dot(8, 90, 60),
        dot(12, 100, 60),
        dot(16, 1023, 60),
        dot(20, 5, 60), dot(20, 520, 60),
        dot(24, 300, 60, chmask=0b0100), dot(24, 700, 60, chmask=0b0010),
        dot(26, 1000, 60, chmask=0b1000), dot(26, 20, 60, chmask=0b0001),
    ]
    return [Segment(lines=40, defects=defects, offsets=((0, 0), (3, 517), (7, 8), (1, 1023)),
                    thresholds=(60, 55, 70, 60))]


def merge_shapes():
    defects = []

    # narrowing, then splitting
    defects += dotted_row(4, 100, 156)
    defects += [dot(5, 124, 60), dot(6, 124, 40)]
    defects += dotted_row(4, 240, 320)
    defects += [dot(5, 244, 55), dot(5, 316, 45)]

    # u join and diagonal
    defects += [dot(4, 500, 45, height=3), dot(4, 540, 60, height=3)]
    defects += dotted_row(7, 500, 540, amplitude=40)
    defects += [dot(4 + step, 900 - 8 * step, 70 - 4 * step) for step in range(6)]

    # full-width scratch and the next line
    defects += dotted_row(14, 4, 1020, amplitude=40)
    defects += [dot(15, 2, 50), dot(15, 1021, 65), dot(15, 600, 30)]

    # taller than four lines
    defects += [dot(20 + step, 300, 80 - 5 * step) for step in range(7)]

    # a full-width record over a stale entry at group 127 of the same line
    # parity, then a dot at group 126 below its end
    edge = [dot(4, 1020, 120), *dotted_row(6, 4, 1020, amplitude=40), dot(7, 1010, 30)]

    # pixel pairs on channel 3 alone whose magnitudes tie (194, found by
    # search over the noise), so the peak select must keep the lower index
    ties = [(10, 28), (12, 37), (14, 64), (16, 34), (18, 61), (20, 70), (22, 97), (24, 67)]
    bars = [d for line, group in ties
            for d in (dot(line, 8 * group + 1, 49, chmask=0b1000), dot(line, 8 * group + 2, 48, chmask=0b1000))]

    # ties of pixel 1 with each other pixel of its word (same search)
    far_ties = [(2, 14, 32, 49), (3, 12, 12, 48), (4, 22, 28, 48), (5, 16, 16, 48), (6, 10, 20, 48), (7, 18, 32, 50)]
    bars += [d for other, line, group, amplitude in far_ties
             for d in (dot(line, 8 * group + 1, amplitude, chmask=0b1000), dot(line, 8 * group + other, 48, chmask=0b1000))]
    return [Segment(lines=40, defects=defects, **uniform((0, 0))),
            Segment(lines=40, defects=edge + bars, **uniform((0, 0)))]


def raw_break():
    # every odd raw line is 100 brighter, so each seam has a step of 100
    offsets = ((0, 4), (1, 1023), (0, 0), (2, 0))
    defects = []
    for raw in range(1, 22, 2):
        for channel in (0, 1):
            line_offset, pixel_offset = offsets[channel]
            line = raw + line_offset
            defects.append(Defect(1 << channel, 100, line, line, pixel_offset, LINE_PIXELS - 1))
            defects.append(Defect(1 << channel, 100, line + 1, line + 1, 0, pixel_offset - 1))
    return [Segment(lines=36, defects=defects, offsets=offsets, thresholds=(60,) * 4)]


def restart_stale():
    bright = [Defect(ALL, 150, 0, 4095, 0, LINE_PIXELS - 1), dot(5, 300, 60), dot(9, 1000, 60)]
    fresh = [dot(8, 400, 60), dot(8, 1023, 60), dot(10, 700, 60)]
    return [
        Segment(lines=24, defects=bright, **uniform((0, 0))),
        Segment(lines=24, defects=fresh, offsets=((0, 0), (7, 1023), (0, 0), (7, 1023)),
                thresholds=(60,) * 4),
    ]


def framing():
    defects = [
        dot(3, 100, 60), dot(8, 400, 60),
        dot(14, 100, 60), dot(19, 400, 60),
        dot(25, 100, 60),
        dot(36, 100, 60),
        dot(47, 100, 60),
        dot(58, 100, 60),
    ]
    faults = [
        Fault(SOL_MISSING, 2, 0),
        Fault(SOL_MISSING, 1, 11),
        Fault(SOL_EXTRA, 3, 22, 40),
        Fault(VALID_LOW, 0, 32, 127),
        *[Fault(SOL_MISSING, channel, 44) for channel in range(4)],
        *[Fault(SOL_EXTRA, channel, 55, 3) for channel in range(4)],
    ]
    return [Segment(lines=71, defects=defects, faults=faults,
                    offsets=((0, 0), (0, 100), (0, 0), (0, 0)), thresholds=(60,) * 4)]


def config_traffic():
    first = [dot(4, 300, 60), dot(6, 800, 60), dot(9, 500, 60)]
    second = [dot(5, 200, 60), dot(5, 900, 60), dot(9, 10, 60)]
    segments = [
        Segment(lines=40, defects=first, offsets=((1, 200), (0, 0), (2, 0), (0, 37)),
                thresholds=(60,) * 4),
        Segment(lines=24, defects=second, offsets=((0, 0), (3, 300), (0, 0), (1, 5)),
                thresholds=(60, 80, 60, 45)),
    ]

    # stop requests with 0 to 4 ring cycles between the writes; each segment
    # has records sent before its stop, records released but incomplete at the
    # stop and a record still open in its last line
    def stopped(lines, offsets, word, gap, defects, gap_length=0):
        return Segment(lines=lines, defects=defects, offsets=offsets, thresholds=(150,) * 4,
                       gap_period=64 if gap_length else 0, gap_length=gap_length,
                       stop_word=word, stop_gap=gap)

    segments += [
        stopped(11, ((0, 0),) * 4, word=6, gap=0,
                defects=[dot(1, 100, 60), dot(2, 600, 60), dot(4, 300, 60),
                         dot(7, 500, 60), dot(8, 200, 60), dot(10, 700, 60)]),
        stopped(13, ((2, 0), (3, 0), (0, 5), (1, 100)), word=30, gap=1, gap_length=48,
                defects=[dot(3, 40, 60), dot(4, 700, 60), dot(6, 300, 60),
                         dot(9, 900, 60), dot(10, 150, 60), dot(12, 500, 60)]),
        stopped(12, ((0, 0), (1, 1023), (0, 0), (0, 8)), word=3, gap=2,
                defects=[dot(2, 1000, 60), dot(3, 10, 60), dot(5, 600, 60),
                         dot(8, 100, 60), dot(9, 800, 60), dot(11, 400, 60)]),
        stopped(14, ((3, 300), (0, 0), (2, 0), (0, 0)), word=20, gap=3, gap_length=48,
                defects=[dot(4, 512, 60), dot(6, 64, 60),
                         dot(10, 900, 60), dot(11, 333, 60), dot(13, 20, 60)]),
        stopped(11, ((1, 0), (0, 0), (0, 512), (0, 0)), word=10, gap=4,
                defects=[dot(1, 0, 60), dot(3, 1023, 60), dot(5, 450, 60),
                         dot(7, 260, 60), dot(8, 880, 60), dot(10, 640, 60)]),
    ]

    last = [dot(3, 600, 60), dot(5, 80, 60), dot(8, 1000, 60)]
    segments.append(Segment(lines=24, defects=last, offsets=((0, 37), (2, 0), (0, 0), (1, 0)),
                            thresholds=(150,) * 4))
    return segments


def resets():
    defects = [dot(4, 400, 60), dot(6, 900, 60), dot(7, 40, 60)]
    return [Segment(lines=22, defects=defects, offsets=((2, 300), (0, 0), (0, 0), (1, 1)),
                    thresholds=(60,) * 4)]


def link_backpressure():
    toggling = [dot(line, 100 + 70 * line, 60) for line in range(4, 14)]
    blocked = [dot(line, 40 + 60 * slot, 50) for line in range(4, 14, 2) for slot in range(8)]
    return [
        Segment(lines=28, defects=toggling, ready_pattern=READY_TOGGLE, **uniform((0, 0))),
        Segment(lines=28, defects=blocked, ready_pattern=READY_FILL_FIRST, **uniform((0, 0))),
    ]


def overflow():
    burst = [dot(10, 40 * k + 12, 60) for k in range(25)]
    burst += [dot(11, 40 * k + 28, 60) for k in range(25)]

    # eight records fill the table in slot order and complete one line later
    # faster than they are cut; a ninth, released once the first slot is free,
    # completes while the eighth still waits, which must still go first
    queue = [dot(10, 50 + 120 * k, 60) for k in range(8)]
    queue += [dot(11, 230, 60, height=4)]
    return [Segment(lines=28, defects=burst, offsets=((7, 1023), (7, 1016), (7, 0), (7, 0)),
                    thresholds=(60,) * 4),
            Segment(lines=28, defects=queue, **uniform((0, 0)))]


def valid_gaps():
    offsets = ((0, 300), (2, 17), (1, 0), (0, 1000))
    line_gaps = [dot(4, 400, 60), dot(6, 900, 60), dot(8, 100, 60, height=5)]
    word_gaps = [dot(4, 600, 60), dot(5, 350, 60), dot(9, 1010, 60), dot(10, 64, 60, width=3)]
    return [
        Segment(lines=26, defects=line_gaps, offsets=offsets, thresholds=(60,) * 4,
                gap_period=128, gap_length=20),
        Segment(lines=26, defects=word_gaps, offsets=offsets, thresholds=(60,) * 4,
                gap_period=45, gap_length=3),
    ]


CASES = {
    "workload": (workload, "superset"),
    "offsets_max": (offsets_max, "exact"),
    "offsets_mixed": (offsets_mixed, "exact"),
    "merge_shapes": (merge_shapes, "exact"),
    "raw_break": (raw_break, "exact"),
    "restart_stale": (restart_stale, "exact"),
    "framing": (framing, "exact"),
    "config_traffic": (config_traffic, "exact"),
    "resets": (resets, "exact"),
    "link_backpressure": (link_backpressure, None),
    "overflow": (overflow, "superset"),
    "valid_gaps": (valid_gaps, "exact"),
}


# case file

def check_quiet_tail(segment):
    for defect in segment.defects:
        flat = defect.x_first == 0 and defect.x_last == LINE_PIXELS - 1
        if not flat and defect.line_last >= segment.lines - QUIET_LINES:
            raise ValueError(f"defect {defect} is in the last {QUIET_LINES} receiver lines")


# the bench writes only the next segment's offsets before a stop request and
# streams that segment without writing CONTROL again
def check_stop(segments, number):
    segment = segments[number]
    if number + 1 == len(segments):
        raise ValueError(f"segment {number + 1} ends with a stop request but no segment follows")
    if segments[number + 1].thresholds != segment.thresholds:
        raise ValueError(f"segment {number + 2} follows a stop request with other thresholds")
    if not 0 <= segment.stop_word < LINE_WORDS:
        raise ValueError(f"segment {number + 1} has a stop request at word {segment.stop_word}")


def configuration_words(segment, exact):
    offsets = 0
    thresholds = 0
    for channel, (line_offset, pixel_offset) in enumerate(segment.offsets):
        offsets |= (line_offset << 10 | pixel_offset) << (13 * channel)
        thresholds |= segment.thresholds[channel] << (11 * channel)
    flags = (1 if exact else 2) | segment.ready_pattern << 4 | segment.ready_seed << 8
    words = [offsets, thresholds]
    if segment.stop_word is None:
        words.append(segment.lines << 48 | segment.gap_period << 32 | segment.gap_length << 16 | flags)
    else:
        words.append(segment.lines << 48 | segment.gap_period << 32 | segment.gap_length << 16 | flags | 4)
        words.append(segment.stop_word << 16 | segment.stop_gap)
    return words


def defect_word(d):
    return (d.chmask << 60 | d.amplitude << 52 | d.line_first << 40 | d.line_last << 28
            | d.x_first << 18 | d.x_last << 8)


def fault_word(f):
    return f.kind << 56 | f.channel << 52 | f.line << 36 | f.word << 28


def expected_word(result):
    return (result.framing_errors << 48 | result.valid_mismatches << 32
            | result.drops << 16 | len(result.packets))


def describe(packet):
    header = packet[0]
    return (f"amplitude {header & 0x7FF} peak line {header >> 21 & 0xFFFF} x {header >> 11 & 0x3FF}"
            f" window line {header >> 47 & 0xFFFF} x {header >> 37 & 0x3FF}")


def hexed(words):
    return [f"{w:016x}" for w in words]


def render(name, segments, results):
    lines = ["// generated by model/pcu_cases.py from model/pcu_model.py, do not edit",
             f"// {name}", f"{len(segments):016x}"]

    for number, (segment, result) in enumerate(zip(segments, results), 1):
        mode = "exact" if result.exact else "superset"
        starts = ", ".join(str(c.start_line) for c in result.captures)
        lines.append(f"// segment {number}, {mode}, capture starts at receiver line {starts}")
        if segment.stop_word is not None:
            lines.append(f"// stop request at word {segment.stop_word} of receiver line {segment.lines - 1},"
                         f" {segment.stop_gap} ring cycles between the writes")
        elif result.exact:
            lines.append(f"// no record is open or waiting from receiver line {result.quiet_line}")
        lines += hexed(configuration_words(segment, result.exact))
        lines.append("// defects")
        lines += hexed([len(segment.defects)] + [defect_word(d) for d in segment.defects])
        lines.append("// faults")
        lines += hexed([len(segment.faults)] + [fault_word(f) for f in segment.faults])
        drops = "unchecked" if result.drops == NOT_CHECKED else result.drops
        lines.append(f"// counts of this segment alone: framing errors {result.framing_errors},"
                     f" valid mismatches {result.valid_mismatches}, drops {drops},"
                     f" packets {len(result.packets)}")
        lines += hexed([expected_word(result)])
        for index, packet in enumerate(result.packets):
            lines.append(f"// packet {index}: {describe(packet)}")
            lines += hexed(packet)
    return "\n".join(lines) + "\n"


def build(name):
    scene, mode = CASES[name]
    segments = scene()
    results = []
    for number, segment in enumerate(segments):
        if segment.stop_word is None:
            check_quiet_tail(segment)
        else:
            check_stop(segments, number)
        result = run_segment(segment)
        if mode == "exact" and not result.exact:
            raise ValueError(f"{name}: a segment is not exact")
        if mode == "superset" and result.exact:
            raise ValueError(f"{name}: a segment is exact where drops are wanted")
        results.append(result)
    return segments, results


def render_all():
    return {name: render(name, *build(name)) for name in CASES}


def summary(name, segments, results):
    parts = []
    for segment, result in zip(segments, results):
        mode = "exact" if result.exact else "superset"
        drops = "unchecked" if result.drops == NOT_CHECKED else result.drops
        parts.append(f"{segment.lines} lines, {result.records} records, {len(result.packets)} packets,"
                     f" drops {drops}, {mode}")
    count = f"{len(segments)} segment" + ("s" if len(segments) > 1 else "")
    return f"{name}: {count}: " + "; ".join(parts)


def main(argv):
    parser = argparse.ArgumentParser(description="write the bench's case files")
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    case_dir = parser.parse_args(argv[1:]).out
    case_dir.mkdir(parents=True, exist_ok=True)
    for name in CASES:
        segments, results = build(name)
        (case_dir / f"{name}.hex").write_text(render(name, segments, results))
        print(summary(name, segments, results))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
