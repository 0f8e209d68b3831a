import argparse
import re
import sys


class Failure(Exception):
    pass


def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 6:
            chains.append({"index": int(words[1]), "group": None if words[2] == "-" else int(words[2]),
                           "scan_in": words[3], "scan_out": words[4], "length": int(words[5]), "items": []})
        elif words[0] == "flop" and len(words) == 2 and chains:
            chains[-1]["items"].append(("flop", words[1]))
        elif words[0] == "block" and len(words) == 4 and chains:
            chains[-1]["items"].append(("block", (words[1], int(words[2]), int(words[3]))))
        elif words[0] != "end":
            raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise Failure(f"{path} holds no chain")
    return chains


def shift_clocks(path):
    # rising edge and period of each shift clock from its divider edges on clk_test
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    match = re.search(r"create_clock\s+-name\s+clk_test\s+-period\s+([\d.]+)", text)
    if match is None:
        raise Failure(f"{path} defines no clk_test")
    half = float(match.group(1)) / 2
    clocks = {}
    for name, edges in re.findall(r"create_generated_clock\s+-name\s+(clk_shift\d)\s.*?-edges\s+\{([\d\s]+)\}", text):
        first, _, last = (int(edge) for edge in edges.split())
        clocks[name] = ((first - 1) * half, (last - first) * half)
    if not clocks:
        raise Failure(f"{path} defines no shift clock")
    return float(match.group(1)), clocks


def expand(chain, partition):
    # flop names from scan_in to scan_out, a partition's own chain in its place
    flops = []
    for kind, value in chain["items"]:
        if kind == "flop":
            flops.append(value)
            continue
        instance, offset, length = value
        inner = partition.get(offset)
        if inner is None:
            raise Failure(f"chain {chain['index']} enters {instance} on chain {offset}, which the partition does not have")
        if len(inner["items"]) != length or inner["length"] != length:
            raise Failure(f"chain {chain['index']} counts {length} flops in {instance}, the partition's chain {offset} has {len(inner['items'])}")
        flops += [f"{instance}/{name}" for kind, name in inner["items"]]
    if len(flops) != chain["length"]:
        raise Failure(f"chain {chain['index']} is listed with {chain['length']} flops and holds {len(flops)}")
    if not flops:
        raise Failure(f"chain {chain['index']} holds no flop")
    return flops


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return lines[:1] + ["  ".join("-" * width for width in widths)] + lines[1:]


def definitions(top_path, partition_path, sdc_path):
    top = read_chains(top_path)
    partition = {chain["index"]: chain for chain in read_chains(partition_path)}
    for chain in partition.values():
        if any(kind != "flop" for kind, _ in chain["items"]):
            raise Failure(f"partition chain {chain['index']} holds more than flops")
    test_period, clocks = shift_clocks(sdc_path)

    chain_rows = []
    groups = {}
    for chain in sorted(top, key=lambda chain: chain["index"]):
        group = chain["group"]
        clock = f"clk_shift{group}"
        if group is None or clock not in clocks:
            raise Failure(f"chain {chain['index']} is in group {group}, which has no shift clock in {sdc_path}")
        flops = expand(chain, partition)
        rise, period = clocks[clock]
        chain_rows.append([chain["index"], group, clock, f"{rise:g}", chain["scan_in"], chain["scan_out"],
                           len(flops), flops[0], flops[-1]])
        groups.setdefault(group, []).append((chain["index"], len(flops)))

    periods = {period for _, period in clocks.values()}
    if len(periods) != 1:
        raise Failure(f"the shift clocks in {sdc_path} have periods {sorted(periods)}")
    total = sum(length for members in groups.values() for _, length in members)
    group_rows = []
    for group in sorted(groups):
        clock = f"clk_shift{group}"
        count = sum(length for _, length in groups[group])
        group_rows.append([group, clock, f"{clocks[clock][0]:g}", " ".join(str(index) for index, _ in groups[group]),
                           count, f"{100.0 * count / total:.1f}%"])

    partition_rows = [[chain["index"], chain["scan_in"], chain["scan_out"], len(chain["items"]),
                       chain["items"][0][1], chain["items"][-1][1]] for chain in sorted(partition.values(), key=lambda chain: chain["index"])]

    lines = ["# generated by flow/scan_definitions.py from the final scan chains of fenugreek_pcu and pcu_chan; do not edit", ""]
    lines.append(f"Shift period {periods.pop():g} ns, clk_test {test_period:g} ns; each shift clock rises once a period at the time given.")
    lines.append("Flop counts include the partition's flops where a partition sits on a chain.")
    lines.append("")
    lines += table(["chain", "group", "clock", "rise_ns", "scan_in", "scan_out", "flops", "first flop", "last flop"], chain_rows)
    lines.append("")
    lines += table(["group", "clock", "rise_ns", "chains", "flops", "share"], group_rows)
    lines.append(f"total {total} scan flops")
    lines.append("")
    lines.append("Partition chains, the same in u_chan0 to u_chan3:")
    lines.append("")
    lines += table(["chain", "scan_in", "scan_out", "flops", "first flop", "last flop"], partition_rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--sdc", required=True, help="the top's shift-mode SDC")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = definitions(args.top_chains, args.partition_chains, args.sdc)
    except Failure as failure:
        sys.exit(f"error: {failure}")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
