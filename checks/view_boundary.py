import argparse
import sys

CLASSES = (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold"))


def fail(message):
    print(f"view_boundary: {message}")
    sys.exit(1)


def read_report(path, source, mode, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if f"view_boundary {source} {mode} {corner}" not in lines or "view_boundary done" not in lines:
        fail(f"{path} is not a finished {source} report of {mode} at {corner}")
    slacks = {}
    clocks = {}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in ("slack", "clock_pin", "registers"):
            continue
        try:
            if fields[0] == "slack" and len(fields) == 5:
                slacks[(fields[1], fields[2], fields[3])] = float(fields[4])
                continue
            if fields[0] == "clock_pin" and len(fields) == 3 and source == "view":
                clocks[fields[1]] = float(fields[2])
                continue
            if fields[0] == "registers" and len(fields) == 4 and source == "flat":
                clocks[fields[1]] = float(fields[2])
                continue
        except ValueError:
            pass
        fail(f"{path}: cannot read the line '{line}'")
    if not slacks:
        fail(f"{path} holds no boundary slack")
    if len(clocks) != 4:
        fail(f"{path} gives the clock of {len(clocks)} partitions, expected 4")
    return slacks, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--insertion", required=True, help="the view's insertion file of the corner")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--window", type=float, required=True, help="compare pins whose slack is below this, ns")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed optimism of the view, ns")
    parser.add_argument("--insertion-tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    view, clock_pins = read_report(args.view, "view", args.mode, args.corner)
    flat, registers = read_report(args.flat, "flat", args.mode, args.corner)
    try:
        view_insertion = float(open(args.insertion).read().split()[0])
    except (OSError, IndexError, ValueError):
        fail(f"cannot read the insertion in {args.insertion}")
    if set(clock_pins) != set(registers):
        fail("the two sessions name different partitions")

    # a path that only flat timing sees is one that the view misses
    failed = False
    missed = sorted(set(flat) - set(view))
    for key in missed:
        print(f"missed {' '.join(key)} flat {flat[key]:.3f} FAIL")
    failed |= bool(missed)
    for key in sorted(set(view) - set(flat)):
        print(f"view_only {' '.join(key)} view {view[key]:.3f}")

    for direction, check in CLASSES:
        name = f"{direction}_{check} {args.mode} {args.corner}"
        shared = [key for key in flat if key[:2] == (direction, check) and key in view]
        if not shared:
            print(f"class {name} no pin timed FAIL")
            failed = True
            continue
        worst_view = min(view[key] for key in shared)
        worst_flat = min(flat[key] for key in shared)
        optimism = worst_view - worst_flat
        detail = ""
        compared = sorted((view[key] - flat[key], key[2]) for key in shared if min(view[key], flat[key]) < args.window)
        if compared:
            optimism = max(optimism, compared[-1][0])
            detail = f" pins {len(compared)} below {args.window} ns, most optimistic {compared[-1][1]} {compared[-1][0]:+.3f}"
        verdict = "PASS" if optimism <= args.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"class {name} worst view {worst_view:.3f} flat {worst_flat:.3f} ({worst_view - worst_flat:+.3f}){detail} {verdict}")

    for partition, register_arrival in sorted(registers.items()):
        flat_insertion = register_arrival - clock_pins[partition]
        difference = view_insertion - flat_insertion
        verdict = "PASS" if abs(difference) <= args.insertion_tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"class insertion {args.mode} {args.corner} {partition} view {view_insertion:.3f} "
              f"flat {flat_insertion:.3f} difference {difference:+.3f} {verdict}")

    print(f"summary {args.mode} {args.corner} {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
