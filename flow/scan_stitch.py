import argparse
import re
import sys

import odb
from openroad import Design, Tech

PARTITION = "pcu_chan"
PARTITION_CHAINS = 2
GROUPS = 5
MAX_GROUP_SHARE = 0.25
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = {"sg13g2_sdfrbpq_1": "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_2": "sg13g2_dfrbpq_2"}
GROUP_MUX = re.compile(r"u_clock_ctrl\.u_mux_(group(\d)|ring)\.u_mux$")
PORT_BUFFER = "sg13g2_buf_4"
BACKSLASH = "\\"


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        sys.exit(f"error: {inst.getName()} ({inst.getMaster().getName()}) has no pin {name}")
    return iterm


def is_flop(inst):
    return inst.getMaster().findMTerm("CLK") is not None and inst.getMaster().findMTerm("Q") is not None


def is_scan_flop(inst):
    return SCAN_FLOP.match(inst.getMaster().getName()) is not None


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def is_repeater(inst):
    pins = signal_pins(inst)
    return (len(pins) == 2 and not inst.getMaster().isBlock()
            and sorted(iterm.getIoType() for iterm in pins) == ["INPUT", "OUTPUT"])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def trace_back(net):
    # through buffers and inverters to the first real driver
    for _ in range(64):
        source = driver(net)
        if isinstance(source, odb.dbITerm) and is_repeater(source.getInst()):
            inputs = [iterm for iterm in signal_pins(source.getInst()) if iterm.getIoType() == "INPUT"]
            net = inputs[0].getNet()
            if net is None:
                return None
            continue
        return source
    return None


class Level:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.buffers = 0

    def centre(self, obj):
        box = obj.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    def new_net(self, name):
        net = odb.dbNet_create(self.block, name)
        if net is None:
            sys.exit(f"error: cannot create net {name}")
        return net

    def buffer(self, master_name, name, input_net, output_net, near):
        master = self.block.getDataBase().findMaster(master_name)
        inst = odb.dbInst_create(self.block, master, name)
        if inst is None:
            sys.exit(f"error: cannot create {name}")
        x, y = self.core_point(near)
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
        pin(inst, "A").connect(input_net)
        pin(inst, "X").connect(output_net)
        self.buffers += 1
        return inst

    def core_point(self, point):
        core = self.block.getCoreArea()
        x = min(max(point[0], core.xMin()), core.xMax() - 10 * self.dbu)
        y = min(max(point[1], core.yMin()), core.yMax() - 10 * self.dbu)
        return x, y

    def port(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None:
            sys.exit(f"error: no port {name}")
        return bterm

    def buffer_input(self, name):
        # everything behind the port moves to the buffer's output
        bterm = self.port(name)
        net = bterm.getNet()
        loads = [iterm for iterm in net.getITerms()]
        inner = self.new_net(f"{name}_buffered".replace("[", "_").replace("]", ""))
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(inner)
        label = name.replace("[", "_").replace("]", "")
        self.buffer(PORT_BUFFER, f"input_{label}", net, inner, self.centre(bterm))
        return inner


def flops_by_clock(level):
    groups = {}
    for inst in level.block.getInsts():
        if not is_flop(inst):
            continue
        net = pin(inst, "CLK").getNet()
        source = trace_back(net) if net else None
        if isinstance(source, odb.dbBTerm):
            groups.setdefault(source.getName(), []).append(inst)
            continue
        if source is None:
            sys.exit(f"error: clock of {inst.getName()} has no driver")
        match = GROUP_MUX.match(source.getInst().getName())
        if match is None:
            sys.exit(f"error: clock of {inst.getName()} comes from {source.getInst().getName()}, no group mux")
        groups.setdefault(int(match.group(2)) if match.group(2) else 4, []).append(inst)
    return groups


def functional_clock(inst):
    # the clock port or group mux behind a flop's clock pin: a chain link
    # between two of them is a crossing in functional mode, since the scan
    # data pin is a path there too
    net = pin(inst, "CLK").getNet()
    source = trace_back(net) if net else None
    if isinstance(source, odb.dbBTerm):
        return source.getName()
    if source is None:
        return None
    match = GROUP_MUX.match(source.getInst().getName())
    return match.group(1) if match else source.getInst().getName()


def synchronizer_stages(level):
    # a synchronizer is a flop pair of pcu_sync2 or pcu_reset_sync, stage1
    # feeding the output stage alone
    stages = []
    for inst in level.block.getInsts():
        name = inst.getName()
        if not is_flop(inst) or not re.search(r"(^|\.)u_sync_\w+\.stage1\$", name):
            continue
        loads = [iterm for iterm in pin(inst, "Q").getNet().getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not is_flop(loads[0].getInst()) or loads[0].getMTerm().getName() != "D":
            sys.exit(f"error: synchronizer stage {name} does not feed one flop's D")
        stages += [inst, loads[0].getInst()]
    return stages


def nearest_order(flops, start, level):
    remaining = {inst.getName(): level.centre(inst) for inst in flops}
    by_name = {inst.getName(): inst for inst in flops}
    order = []
    x, y = start
    while remaining:
        name = min(remaining, key=lambda key: abs(remaining[key][0] - x) + abs(remaining[key][1] - y))
        x, y = remaining.pop(name)
        order.append(by_name[name])
    return order


def split(flops, count, level):
    # cut along the longer side into parts of equal length
    xs = [level.centre(inst)[0] for inst in flops]
    ys = [level.centre(inst)[1] for inst in flops]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(flops, key=lambda inst: (level.centre(inst)[axis], inst.getName()))
    size, extra = divmod(len(ordered), count)
    parts = []
    first = 0
    for index in range(count):
        last = first + size + (1 if index < extra else 0)
        parts.append(ordered[first:last])
        first = last
    return parts


def link(level, flops, scan_in_net, enable_net):
    previous = scan_in_net
    for inst in flops:
        for name, net in (("SCD", previous), ("SCE", enable_net)):
            iterm = pin(inst, name)
            if iterm.getNet() is not None:
                iterm.disconnect()
            iterm.connect(net)
        previous = pin(inst, "Q").getNet()
        if previous is None:
            previous = level.new_net(f"{inst.getName()}_scan_q")
            pin(inst, "Q").connect(previous)
    return previous


def drive_output(level, port_name, net):
    bterm = level.port(port_name)
    old = bterm.getNet()
    if old is not None:
        for iterm in list(old.getITerms()):
            tie = iterm.getInst()
            if tie.getMaster().getName() not in ("sg13g2_tielo", "sg13g2_tiehi") or len(signal_pins(tie)) != 1:
                sys.exit(f"error: {port_name} is driven by {tie.getName()}, expected a tie cell")
            odb.dbInst_destroy(tie)
        outside = old
    else:
        outside = level.new_net(port_name)
        bterm.connect(outside)
    label = port_name.replace("[", "_").replace("]", "")
    level.buffer(PORT_BUFFER, f"output_{label}", net, outside, level.centre(bterm))


def unscan(insts):
    # swapMaster refuses masters with fewer pins, so the plain flop is created
    # in the scan flop's place under the same name
    for inst in insts:
        if not is_scan_flop(inst):
            continue
        block = inst.getBlock()
        plain = block.getDataBase().findMaster(PLAIN_FLOP.get(inst.getMaster().getName(), ""))
        if plain is None:
            sys.exit(f"error: no plain flop for {inst.getMaster().getName()}")
        name = inst.getName()
        x, y = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getMTerm().getName() not in ("SCD", "SCE")}
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, plain, name)
        flop.setOrient(orient)
        flop.setLocation(x, y)
        flop.setPlacementStatus(status)
        for mterm, net in nets.items():
            pin(flop, mterm).connect(net)


def chain_length(chain):
    return sum(1 if kind == "flop" else value[2] for kind, value in chain["items"])


def write_chains(path, chains):
    with open(path, "w") as out:
        out.write("# chain group scan_in scan_out flops, then the chain from scan_in to scan_out\n")
        for chain in chains:
            count = chain_length(chain)
            group = "-" if chain["group"] is None else chain["group"]
            out.write(f"chain {chain['index']} {group} {chain['scan_in']} {chain['scan_out']} {count}\n")
            for kind, value in chain["items"]:
                if kind == "flop":
                    out.write(f"  flop {value.replace(BACKSLASH, '')}\n")
                else:
                    out.write(f"  block {value[0]} {value[1]} {value[2]}\n")
            out.write("end\n")


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "group": None if words[2] == "-" else int(words[2]), "scan_in": words[3],
                           "scan_out": words[4], "length": int(words[5]), "items": []})
        elif words[0] == "flop":
            chains[-1]["items"].append(("flop", words[1].replace("[", "\\[").replace("]", "\\]")))
        elif words[0] == "block":
            chains[-1]["items"].append(("block", (words[1], int(words[2]), int(words[3]))))
    return chains


def stitch_partition(level):
    groups = flops_by_clock(level)
    if set(groups) != {"clk"}:
        sys.exit(f"error: partition flops on clocks {sorted(map(str, groups))}, expected clk alone")
    skipped = synchronizer_stages(level)
    names = {inst.getName() for inst in skipped}
    flops = [inst for inst in groups["clk"] if inst.getName() not in names]
    unscan(skipped)
    enable = level.buffer_input("scan_en")
    level.buffer_input("test_mode")

    chains = []
    for index, part in enumerate(split(flops, PARTITION_CHAINS, level)):
        scan_in = f"scan_in[{index}]"
        order = nearest_order(part, level.centre(level.port(scan_in)), level)
        net = link(level, order, level.buffer_input(scan_in), enable)
        drive_output(level, f"scan_out[{index}]", net)
        chains.append({"index": index, "group": None, "scan_in": scan_in, "scan_out": f"scan_out[{index}]",
                       "items": [("flop", inst.getName()) for inst in order]})
    return chains


def stitch_top(level, partition_chains):
    groups = flops_by_clock(level)
    divider = groups.pop("clk_test", [])
    if set(groups) - set(range(GROUPS)):
        sys.exit(f"error: flops on clocks outside the groups: {sorted(map(str, set(groups) - set(range(GROUPS))))}")

    # the scan enable register is the flop that drives the partitions' scan_en
    source = trace_back(pin(level.block.findInst("u_chan0"), "scan_en").getNet())
    if not isinstance(source, odb.dbITerm) or not is_flop(source.getInst()):
        sys.exit("error: u_chan0/scan_en is not driven by a register")
    enable_register = source.getInst()
    enable = pin(enable_register, "Q").getNet()
    skipped = divider + [enable_register] + synchronizer_stages(level)
    names = {inst.getName() for inst in skipped}
    kept = {group: [inst for inst in groups.get(group, []) if inst.getName() not in names] for group in range(GROUPS)}
    unscan(skipped)
    level.buffer_input("scan_en")
    level.buffer_input("test_mode")

    lengths = [chain["length"] for chain in sorted(partition_chains, key=lambda chain: chain["index"])]
    chains = []
    for group in range(GROUPS):
        if group == 4:
            # Group 4 holds the pixel and the ring domains, each on its own
            # clock in functional mode: one chain each, so that no chain link
            # crosses from one to the other.
            domains = {}
            for inst in kept[group]:
                domains.setdefault(functional_clock(inst), []).append(inst)
            if len(domains) != 2 or "ring" not in domains:
                sys.exit(f"error: group 4 flops on clocks {sorted(map(str, domains))}, expected the ring and one pixel group")
            parts = [domains[key] for key in sorted(domains, key=lambda key: key == "ring")]
        else:
            parts = split(kept[group], 2, level)
        for offset, part in enumerate(parts):
            index = 2 * group + offset
            scan_in = f"scan_in[{index}]"
            scan_out = f"scan_out[{index}]"
            port_net = level.port(scan_in).getNet()
            for iterm in list(port_net.getITerms()):
                iterm.disconnect()
            inner = level.buffer_input(scan_in)
            if group < 4:
                # the partition first, so that its scan_in is the port's, as in the RTL
                block = level.block.findInst(f"u_chan{group}")
                entry = pin(block, f"scan_in[{offset}]")
                entry.connect(inner)
                exit_pin = pin(block, f"scan_out[{offset}]")
                block_net = exit_pin.getNet() or level.new_net(f"u_chan{group}_scan_out_{offset}")
                if exit_pin.getNet() is None:
                    exit_pin.connect(block_net)
                order = nearest_order(part, level.centre(exit_pin), level)
                net = link(level, order, block_net, enable)
                drive_output(level, scan_out, net)
                items = [("block", (block.getName(), offset, lengths[offset]))] + [("flop", inst.getName()) for inst in order]
            else:
                order = nearest_order(part, level.centre(level.port(scan_in)), level)
                net = link(level, order, inner, enable)
                drive_output(level, scan_out, net)
                items = [("flop", inst.getName()) for inst in order]
            chains.append({"index": index, "group": group, "scan_in": scan_in, "scan_out": scan_out, "items": items})
    return chains


def reach(net):
    # loads and ports behind any buffers that repair has added since
    loads, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_repeater(iterm.getInst()):
                output = [pin for pin in signal_pins(iterm.getInst()) if pin.getIoType() == "OUTPUT"][0]
                if output.getNet() is not None:
                    nets.append(output.getNet())
            else:
                loads.append(iterm)
    return loads, ports


def trace_chain(level, chain):
    # follow the scan data pins from the scan_in port to the scan_out port
    net = level.port(chain["scan_in"]).getNet()
    previous = chain["scan_in"]
    for kind, value in chain["items"]:
        loads, _ = reach(net)
        if kind == "flop":
            hits = [iterm.getInst().getName() for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            if hits != [value]:
                return False, f"after {previous} the chain reaches {hits or 'no flop'}, not {value}"
            net = pin(level.block.findInst(value), "Q").getNet()
            previous = value
        else:
            block, offset, _ = value
            entry = f"scan_in[{offset}]"
            if not any(iterm.getInst().getName() == block and iterm.getMTerm().getName() == entry for iterm in loads):
                return False, f"{block}/{entry} does not follow {previous}"
            net = pin(level.block.findInst(block), f"scan_out[{offset}]").getNet()
            previous = block
            if net is None:
                return False, f"{block}/scan_out[{offset}] is not connected"
    loads, ports = reach(net)
    scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() in ("SCD",) or iterm.getMTerm().getName().startswith("scan_in")]
    if chain["scan_out"] not in ports or scan_loads:
        return False, f"{previous} does not end on {chain['scan_out']} alone"
    return True, f"{chain_length(chain)} flops"


def check(level, chains, partition_chains):
    failed = 0

    def line(ok, name, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        failed += 0 if ok else 1

    scan_flops = {inst.getName() for inst in level.block.getInsts() if is_flop(inst) and is_scan_flop(inst)}
    seen = {}
    for chain in chains:
        for kind, value in chain["items"]:
            if kind == "flop":
                seen.setdefault(value, []).append(chain["index"])
    missing = sorted(scan_flops - set(seen))
    twice = sorted(name for name, owners in seen.items() if len(owners) > 1)
    plain = sorted(set(seen) - scan_flops)
    line(not missing and not twice and not plain, "membership",
         f"{len(scan_flops)} scan flops, {len(missing)} on no chain, {len(twice)} on two, {len(plain)} not scan flops"
         + (f", e.g. {(missing + twice + plain)[0]}" if missing or twice or plain else ""))

    for chain in chains:
        ok, detail = trace_chain(level, chain)
        line(ok, f"chain {chain['index']}", f"{chain['scan_in']} to {chain['scan_out']}: {detail}")

    sources = set()
    for name in scan_flops:
        net = pin(level.block.findInst(name), "SCE").getNet()
        source = trace_back(net) if net else None
        if isinstance(source, odb.dbBTerm):
            sources.add(source.getName())
        elif source is not None:
            sources.add(f"{source.getInst().getName()}/{source.getMTerm().getName()}")
        else:
            sources.add(None)
    line(len(sources) == 1 and None not in sources, "scan enable",
         f"{len(scan_flops)} SCE pins driven from {', '.join(sorted(map(str, sources)))}")

    groups = flops_by_clock(level)
    group_of = {inst.getName(): key for key, insts in groups.items() for inst in insts}
    crossing = [f"chain {chain['index']} {value}" for chain in chains for kind, value in chain["items"]
                if kind == "flop" and group_of.get(value) != (chain["group"] if partition_chains else "clk")]
    line(not crossing, "groups", f"{len(crossing)} flops outside their chain's group"
         + (f", e.g. {crossing[0]}" if crossing else ""))

    # a link between flops on different functional clocks; a partition
    # counts as its group's pixel clock
    clock_of = {}
    for inst in level.block.getInsts():
        if is_flop(inst):
            clock_of[inst.getName()] = functional_clock(inst)
        elif inst.getMaster().isBlock() and inst.findITerm("clk") is not None:
            net = inst.findITerm("clk").getNet()
            source = trace_back(net) if net else None
            if isinstance(source, odb.dbITerm):
                match = GROUP_MUX.match(source.getInst().getName())
                clock_of[inst.getName()] = match.group(1) if match else source.getInst().getName()
    mixed = []
    for chain in chains:
        names = [value if kind == "flop" else value[0] for kind, value in chain["items"]]
        for first, second in zip(names, names[1:]):
            if clock_of.get(first) != clock_of.get(second):
                mixed.append(f"chain {chain['index']} {first} ({clock_of.get(first)}) to {second} ({clock_of.get(second)})")
    line(not mixed, "clock links", f"{len(mixed)} links between flops of different functional clocks"
         + (f", e.g. {mixed[0]}" if mixed else ""))

    lengths = [chain_length(chain) for chain in chains]
    if partition_chains:
        counts = [0] * GROUPS
        for chain, length in zip(chains, lengths):
            counts[chain["group"]] += length
        total = sum(counts)
        shares = [count / total for count in counts]
        detail = ", ".join(f"group {index} {count} ({share:.1%})" for index, (count, share) in enumerate(zip(counts, shares)))
        line(max(shares) <= MAX_GROUP_SHARE, "group shares", f"{detail} of {total}, limit {MAX_GROUP_SHARE:.0%}")
        for group in range(GROUPS):
            pair = lengths[2 * group:2 * group + 2]
            if group == 4:
                # split by functional clock rather than balanced
                print(f"INFO  balance {group}      chains {2 * group} and {2 * group + 1}: {pair[0]} and {pair[1]} flops, one functional clock each")
                continue
            line(max(pair) - min(pair) <= 1, f"balance {group}", f"chains {2 * group} and {2 * group + 1}: {pair[0]} and {pair[1]} flops")
    else:
        line(max(lengths) - min(lengths) <= 1, "balance", f"chains of {lengths} flops")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains")
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    level = Level(design.getBlock())
    is_top = level.block.getName() != PARTITION
    partition_chains = read_chains(args.partition_chains) if is_top else None
    if is_top and len(partition_chains) != PARTITION_CHAINS:
        sys.exit(f"error: {args.partition_chains} holds {len(partition_chains)} chains, expected {PARTITION_CHAINS}")

    if args.check_only:
        chains = read_chains(args.chains)
    else:
        chains = stitch_top(level, partition_chains) if is_top else stitch_partition(level)
        write_chains(args.chains, chains)
        print(f"stitched {len(chains)} chains, {level.buffers} port buffers")

    failed = check(level, chains, partition_chains)
    print(f"{'FAIL' if failed else 'PASS'}  scan           {level.block.getName()}: checks missed {failed}")
    if failed:
        sys.exit(1)
    if not args.check_only:
        design.writeDb(args.out)


if __name__ == "__main__":
    main()
