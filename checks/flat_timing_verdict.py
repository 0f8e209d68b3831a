#!/usr/bin/env python3
import argparse
import os
import re
import sys

SUMMARY = re.compile(r"^summary (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$")


def judge(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"{path}: cannot be read ({error.strerror})"]
    summaries = [line for line in lines if line.startswith("summary")]
    if len(summaries) != 1:
        return [f"{path}: {len(summaries)} summary lines, expected one"]
    match = SUMMARY.match(summaries[0])
    if not match:
        return [f"{path}: summary line not understood: {summaries[0]}"]
    session = os.path.basename(path).split(".")[:2]
    if [match.group(1), match.group(2)] != session:
        return [f"{path}: summary of {match.group(1)} {match.group(2)}, expected {' '.join(session)}"]
    failures = []
    for name, text in (("setup_wns", match.group(3)), ("hold_wns", match.group(5))):
        try:
            slack = float(text)
        except ValueError:
            failures.append(f"{path}: {name} {text} is not a number")
            continue
        if slack < 0.0:
            failures.append(f"{path}: {name} {slack:.3f} ns is negative")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    failures = []
    for path in args.reports:
        failures += judge(path)
    for failure in failures:
        print(f"flat-timing FAIL {failure}")
    if failures:
        return 1
    print(f"flat-timing: no negative setup or hold slack in {len(args.reports)} mode and corner sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
