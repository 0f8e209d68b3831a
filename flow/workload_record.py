#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

DESIGNS = {
    "pcu_chan": "designs/pcu_chan.json",
    "fenugreek_pcu": "design.json",
}

VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
]

# macro ports as the wrappers wire them
SRAM_WRAPPERS = {
    "pcu_sram_1p512x64": ["A"],
    "pcu_sram_2p512x32": ["A", "B"],
    "pcu_sram_2p256x32": ["A", "B"],
}

CELL_MODELS = {
    "sg13g2_mux2_2": """module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S);
  assign X = (~S & A0) | (S & A1);
endmodule
""",
}


class RecordError(Exception):
    pass


def run(command, log, cwd=ROOT):
    print("+", " ".join(str(part) for part in command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        raise RecordError(f"{command[0]} failed with exit code {result.returncode}, see {log}\n"
                          + "\n".join(tail))


def load_design(level):
    design = json.loads((ROOT / DESIGNS[level]).read_text())
    plusargs = [entry for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    if len(plusargs) != 1:
        raise RecordError(f"{DESIGNS[level]} has no single workload entry among the bench plusargs")
    period = design["clocks"][0]["period_ns"]
    return {
        "top": design["top"],
        "bench": design["bench"]["top"],
        "files": design["files"],
        "bench_files": design["bench"]["files"],
        "macros": [name for name in design.get("macros", []) if name.startswith("RM_IHPSG13_")],
        "plusargs": plusargs[0].split() + [f"+period_ns={period}"],
        "clocks": design["clocks"],
    }


def model_files(design, out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RecordError("PDK_ROOT is not set")
    srams = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [srams / f"{macro}.v" for macro in design["macros"]]
    if any("_1P_" in macro for macro in design["macros"]):
        files.append(srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in macro for macro in design["macros"]):
        files.append(srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

    # kit cells kept by name in the rtl get a plain model
    used = set()
    for name in design["files"]:
        used |= set(re.findall(r"\b(sg13g2_\w+)\s+\w+\s*\(", (ROOT / name).read_text()))
    unknown = used - set(CELL_MODELS)
    if unknown:
        raise RecordError(f"no model for kit cells {sorted(unknown)}")
    cells = out / "cells.sv"
    cells.write_text("".join(CELL_MODELS[name] for name in sorted(used)))
    files.append(cells)

    for path in files:
        if not path.is_file():
            raise RecordError(f"missing model {path}")
    return files


def write_dump(design, out, dut):
    dump = out / "dump.sv"
    dump.write_text(f"""module workload_dump;
  string path;
  initial begin
    if (!$value$plusargs("workload_vcd=%s", path)) $fatal(1, "no +workload_vcd");
    $dumpfile(path);
    $dumpvars(0, {design['bench']}.{dut});
  end
endmodule

bind {design['bench']} workload_dump workload_dump();
""")
    return dump


# elaborated design from verilator's json tree

def children(node):
    for value in node.values():
        if isinstance(value, dict):
            yield value
        elif isinstance(value, list):
            for item in value:
                if isinstance(item, dict):
                    yield item


def walk(node):
    stack = [node]
    while stack:
        current = stack.pop()
        yield current
        stack.extend(children(current))


def assigned_variables(node):
    kind = node["type"]
    if kind == "VARREF":
        return [node["varp"]]
    if kind in ("SEL", "ARRAYSEL", "WORDSEL", "STRUCTSEL", "MEMBERSEL"):
        return assigned_variables(node["fromp"][0])
    if kind == "CONCAT":
        return assigned_variables(node["lhsp"][0]) + assigned_variables(node["rhsp"][0])
    raise RecordError(f"cannot name the register behind a {kind} target")


def signal_reference(node):
    if node["type"] == "VARREF":
        return node["varp"], None
    if node["type"] == "SEL" and node["fromp"][0]["type"] == "VARREF" \
            and node["lsbp"][0]["type"] == "CONST" and node.get("widthConst") == 1:
        return node["fromp"][0]["varp"], const_value(node["lsbp"][0]["name"])
    return None


def const_value(text):
    match = re.fullmatch(r"(?:\d+)?'s?([hdbo])([0-9a-fA-F_]+)", text)
    if not match:
        raise RecordError(f"cannot read constant {text}")
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(1)]
    return int(match.group(2).replace("_", ""), base)


class Instance:
    def __init__(self, path, module, parent, pins):
        self.path = path
        self.module = module
        self.parent = parent
        self.pins = pins
        self.names = {}
        self.ports = {}
        self.flops = []


def elaborate(tree, bench, top, rtl_modules):
    nodes = {}
    for node in walk(tree):
        if "addr" in node:
            nodes[node["addr"]] = node
    modules = {module["name"]: module for module in tree["modulesp"]}
    instances = []

    def visit(module, path, parent, pins):
        instance = Instance(path, module["origName"], parent, pins)
        instances.append(instance)
        cells = []

        def scan(items, prefix):
            for item in items:
                kind = item["type"]
                if kind == "VAR":
                    instance.names[item["addr"]] = prefix + item["name"]
                    if item.get("varType") == "PORT":
                        instance.ports[item["name"]] = item.get("direction")
                elif kind == "CELL":
                    cells.append((item, prefix))
                elif kind == "GENBLOCK" and not item.get("implied"):
                    scan(item.get("itemsp", []), prefix + item["name"] + ".")
                elif kind == "ALWAYS" and item.get("keyword") == "always_ff":
                    instance.flops.append(flop_block(item))

        scan(module.get("stmtsp", []), "")
        for cell, prefix in cells:
            child = nodes[cell["modp"]]
            if child["origName"] in rtl_modules:
                pins = {pin["name"]: pin["exprp"][0] for pin in cell.get("pinsp", []) if pin.get("exprp")}
                visit(child, f"{path}.{prefix}{cell['name']}", instance, pins)
        return instance

    def flop_block(always):
        clocks = []
        for sense in always["sentreep"][0]["sensesp"]:
            if sense["edgeType"] == "POS":
                reference = signal_reference(sense["sensp"][0])
                if reference is None:
                    raise RecordError("always_ff clock is not a plain signal or bit")
                clocks.append(reference)
        local = {node["addr"] for node in walk({"s": always.get("stmtsp", [])}) if node.get("type") == "VAR"}
        targets = set()
        for node in walk({"s": always.get("stmtsp", [])}):
            if node.get("type") in ("ASSIGNDLY", "ASSIGN"):
                targets.update(variable for variable in assigned_variables(node["lhsp"][0])
                               if variable not in local)
        return clocks, targets

    bench_module = modules[bench]
    dut = [cell for cell in walk(bench_module)
           if cell.get("type") == "CELL" and nodes[cell["modp"]]["origName"] == top]
    if len(dut) != 1:
        raise RecordError(f"{bench} does not hold exactly one {top}")
    dut = dut[0]
    visit(nodes[dut["modp"]], f"{bench}.{dut['name']}", None, {})
    return instances, dut["name"]


def clock_domain(instance, variable, bit):
    # follow the clock up through the ports to the design-level net
    name = instance.names[variable]
    while instance.parent is not None and name in instance.ports and instance.ports[name] in ("INPUT", "OUTPUT"):
        reference = signal_reference(instance.pins[name]) if name in instance.pins else None
        if reference is None:
            break
        parent_variable, parent_bit = reference
        if bit is not None and parent_bit is not None:
            break
        instance = instance.parent
        name = instance.names[parent_variable]
        bit = parent_bit if parent_bit is not None else bit
    local = name if bit is None else f"{name}[{bit}]"
    relative = instance.path.split(".", 2)[2:] if instance.parent is not None else []
    return ".".join(relative + [local])


def register_groups(instances):
    groups = {}
    for instance in instances:
        for clocks, targets in instance.flops:
            if len(clocks) != 1:
                raise RecordError(f"always_ff in {instance.path} has {len(clocks)} rising clocks")
            variable, bit = clocks[0]
            clock = (f"{instance.path}.{instance.names[variable]}", bit)
            domain = clock_domain(instance, variable, bit)
            for target in targets:
                if target not in instance.names:
                    raise RecordError(f"always_ff in {instance.path} writes a signal outside its scope")
                name = f"{instance.path}.{instance.names[target]}"
                if name in groups and groups[name]["clock"] != clock:
                    raise RecordError(f"{name} is written on two clocks")
                groups[name] = {"name": name, "clock": clock, "domain": domain}
    return groups


# streaming vcd reader

class Vcd:
    def __init__(self, path):
        self.path = path
        self.handle = open(path, "r", buffering=1 << 22)
        self.signals = {}
        self.timescale = None
        self.read_header()

    def read_header(self):
        scope = []
        text = ""
        for line in self.handle:
            text += line
            if "$end" not in line:
                continue
            tokens = text.split()
            text = ""
            keyword = tokens[0]
            if keyword == "$scope":
                scope.append(tokens[2])
            elif keyword == "$upscope":
                scope.pop()
            elif keyword == "$var":
                width, code, name = int(tokens[2]), tokens[3], tokens[4]
                lsb = 0
                if len(tokens) > 6 and tokens[5].startswith("["):
                    bounds = tokens[5].strip("[]").split(":")
                    lsb = min(int(bound) for bound in bounds)
                path = ".".join(scope[1:] + [name]) if scope and scope[0] == "TOP" else ".".join(scope + [name])
                self.signals[path] = (code, width, lsb)
            elif keyword == "$timescale":
                self.timescale = " ".join(tokens[1:-1])
            elif keyword == "$enddefinitions":
                return
        raise RecordError(f"{self.path} has no $enddefinitions")

    def lookup(self, name):
        if name in self.signals:
            return [name]
        # unpacked arrays are traced one element at a time
        element = re.compile(re.escape(name) + r"(\[\d+\])+")
        members = [path for path in self.signals if element.fullmatch(path)]
        if not members:
            raise RecordError(f"{name} is not in {self.path}")
        return members

    def single(self, name):
        if name not in self.signals:
            raise RecordError(f"{name} is not in {self.path}")
        return name

    def bit(self, name, bit):
        code, width, lsb = self.signals[self.lookup(name)[0]]
        if bit is None:
            if width != 1:
                raise RecordError(f"{name} is {width} bits wide, not a clock")
            return code, 0
        if not lsb <= bit < lsb + width:
            raise RecordError(f"{name}[{bit}] is outside the traced range")
        return code, bit - lsb

    def changes(self, watched):
        # yields (time, {code: value before}, values) once per time step
        values = {}
        before = {}
        now = None
        for line in self.handle:
            head = line[0]
            if head == "#":
                if before:
                    yield now, before, values
                    before = {}
                now = int(line[1:])
                continue
            if head == "b":
                value, code = line[1:].split()
            elif head in "01xzXZ":
                value, code = head, line[1:].strip()
            elif head == "r":
                continue
            elif head == "$" or head == "\n":
                continue
            else:
                raise RecordError(f"cannot read vcd line {line.strip()!r}")
            if code not in watched:
                continue
            if code not in before:
                before[code] = values.get(code)
            values[code] = value
        if before:
            yield now, before, values


def number(value, name):
    if value is None:
        raise RecordError(f"{name} has no value before its first clock edge")
    try:
        return int(value, 2)
    except ValueError:
        raise RecordError(f"{name} holds {value}, not a two-state value")


def level(value, bit, name):
    return (number(value, name) >> bit) & 1


def analyse(vcd, groups, srams, traffic, clock_names):
    clocks = {}

    def clock(name, bit):
        key = vcd.bit(name, bit)
        if key not in clocks:
            clocks[key] = {"name": name if bit is None else f"{name}[{bit}]", "edges": 0,
                           "times": [], "groups": [], "samples": []}
        return clocks[key]

    watched = set()
    for name, group in groups.items():
        group["codes"] = [vcd.signals[path][0] for path in vcd.lookup(name)]
        group["bits"] = sum(vcd.signals[path][1] for path in vcd.lookup(name))
        group["loads"] = 0
        group["toggles"] = 0
        group["edges"] = clock(*group["clock"])
        group["edges"]["groups"].append(group)
        watched.update(group["codes"])

    # sram pins and traffic are sampled as they stand before the edge
    for sample in srams + traffic:
        sample["count"] = 0
        sample["codes"] = [(vcd.signals[vcd.single(name)][0], name) for name in sample["signals"]]
        sample["edges"] = clock(*sample["clock"])
        sample["edges"]["samples"].append(sample)
        watched.update(code for code, _ in sample["codes"])
    ports = {name: clock(name, None) for name in clock_names}
    watched.update(code for code, _ in clocks)

    last = 0
    for now, before, values in vcd.changes(watched):
        last = now
        for (code, bit), entry in clocks.items():
            if code not in before or before[code] is None:
                continue
            if level(before[code], bit, entry["name"]) == 0 and level(values[code], bit, entry["name"]) == 1:
                entry["edges"] += 1
                entry["times"].append(now)
                for group in entry["groups"]:
                    toggles = 0
                    for signal in group["codes"]:
                        if signal in before:
                            toggles += bin(number(before[signal], group["name"])
                                           ^ number(values[signal], group["name"])).count("1")
                    if toggles:
                        group["loads"] += 1
                        group["toggles"] += toggles
                for sample in entry["samples"]:
                    levels = [number(before[signal] if signal in before else values.get(signal), name)
                              for signal, name in sample["codes"]]
                    sample["count"] += sample["rule"](*levels)
    return clocks, ports, last


# report

def share(count, total):
    return f"{count / total:.4f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="flop loading and sram traffic of the workload test")
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--vcd", type=Path, help="read this dump instead of simulating")
    args = parser.parse_args()

    design = load_design(args.level)
    work = (args.out / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    timing = {}

    rtl = [ROOT / name for name in design["files"]]
    rtl_modules = set()
    for path in rtl:
        rtl_modules |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    models = model_files(design, work)
    bench_files = [ROOT / name for name in design["bench_files"]]

    # elaborated tree for the register list
    run(["verilator", "--json-only", *VERILATOR_FLAGS, "--top-module", design["bench"],
         "--Mdir", work / "tree", "-Itb", "-Irtl", "-I.", *models, *rtl, *bench_files],
        work / "tree.log")
    tree = json.loads((work / "tree" / f"V{design['bench']}.tree.json").read_text())
    instances, dut = elaborate(tree, design["bench"], design["top"], rtl_modules)
    groups = register_groups(instances)
    if not groups:
        raise RecordError("no always_ff register found")
    timing["elaborate"] = time.time() - started

    vcd_path = args.vcd
    if vcd_path is None:
        vcd_path = work / "workload.vcd"
        dump = write_dump(design, work, dut)

        # with tracing on, verilator 5.046 stops with an internal error in
        # V3Localize on the forked tasks of the top testbench. Gate optimization
        # off avoids it and only costs simulation speed.
        moment = time.time()
        run(["verilator", *VERILATOR_FLAGS, "--trace", "-fno-gate", "--cc", "--main", "--exe",
             "--Mdir", work / "obj", "--prefix", "Vbench", "--top-module", design["bench"], "-o", "bench",
             "--output-groups", args.threads, "--output-split-cfuncs", 1000,
             "-Itb", "-Irtl", "-I.", *models, *rtl, *bench_files, dump],
            work / "verilate.log")
        run(["make", "-s", "-C", work / "obj", "-f", "Vbench.mk", f"-j{args.threads}",
             "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], work / "build.log")
        timing["build"] = time.time() - moment

        moment = time.time()
        log = work / "run.log"
        run([work / "obj" / "bench", "+verilator+seed+1", *design["plusargs"], f"+workload_vcd={vcd_path}"], log)
        text = log.read_text(errors="replace")
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            raise RecordError(f"the workload test did not pass, see {log}")
        timing["simulate"] = time.time() - moment
    if not vcd_path.is_file() or vcd_path.stat().st_size == 0:
        raise RecordError(f"no dump at {vcd_path}")

    # sram ports and channel traffic
    srams = []
    traffic = []
    for instance in instances:
        for port in SRAM_WRAPPERS.get(instance.module, []):
            macro = f"{instance.path}.u_macro.{port}_"
            entry = {"clock": (macro + "CLK", None),
                     "signals": [macro + "MEN", macro + "REN", macro + "WEN"],
                     "instance": instance.path, "port": port}
            srams += [
                dict(entry, kind="selected", rule=lambda men, ren, wen: men),
                dict(entry, kind="reads", rule=lambda men, ren, wen: men & ren & (1 - wen)),
                dict(entry, kind="writes", rule=lambda men, ren, wen: men & wen),
                dict(entry, kind="idle", rule=lambda men, ren, wen: men & (1 - ren) & (1 - wen)),
            ]
        if instance.module == "pcu_chan":
            clock = f"{instance.path}.clk"
            buffer = f"{instance.path}.u_linebuf"
            for kind, signal, rule in [
                ("pix_valid", f"{instance.path}.pix_valid", lambda value: value),
                ("row_valid", f"{instance.path}.row_valid", lambda value: value),
                ("line buffer writes", f"{buffer}.capture", lambda value: value),
                ("stream reads", f"{buffer}.stream_read", lambda value: value),
                ("patch reads", f"{buffer}.row_grant", lambda value: bin(value).count("1")),
            ]:
                traffic.append({"clock": (clock, None), "signals": [signal], "rule": rule,
                                "instance": instance.path, "kind": kind})
    if not srams:
        raise RecordError("no sram wrapper instance found")

    moment = time.time()
    vcd = Vcd(vcd_path)
    ports = [f"{design['bench']}.{dut}.{clock['port']}" for clock in design["clocks"]]
    clocks, ports, last = analyse(vcd, groups, srams, traffic, ports)
    timing["analyse"] = time.time() - moment
    for entry in clocks.values():
        if entry["edges"] == 0:
            raise RecordError(f"{entry['name']} has no rising edge in the dump")

    prefix = f"{design['bench']}.{dut}."

    def short(name):
        return name[len(prefix):] if name.startswith(prefix) else name

    match = re.fullmatch(r"(\d+)\s*(\w+)", vcd.timescale or "")
    if not match:
        raise RecordError(f"cannot read the timescale {vcd.timescale!r} of {vcd_path}")
    lines = [f"Workload record of {args.level}", ""]
    lines.append(f"The testbench {design['bench']} ran {' '.join(design['plusargs'])} for "
                 f"{last * int(match.group(1))} {match.group(2)}. Every register is sampled at the rising edges "
                 "of its own clock. A load is an edge after which any bit differs from its value before the edge, "
                 "so a register that is written with the value it holds counts as idle. The idle flops of a group "
                 "are its bits x (1 - load share), the flops that a clock gate would stop on average.")
    lines.append("")

    # a domain follows a port clock when their rising edges fall at the same times
    domains = {}
    for group in groups.values():
        domain = domains.setdefault(group["domain"], {"bits": 0, "groups": 0, "times": None})
        if domain["times"] is not None and domain["times"] != group["edges"]["times"]:
            raise RecordError(f"the clocks of domain {group['domain']} disagree in the dump")
        domain["times"] = group["edges"]["times"]
        domain["bits"] += group["bits"]
        domain["groups"] += 1
    clock_rows = []
    for name, domain in sorted(domains.items()):
        follows = [short(port) for port, entry in ports.items() if entry["times"] == domain["times"]]
        clock_rows.append([name, " ".join(follows) or "none", len(domain["times"]), domain["groups"], domain["bits"]])
    lines.append("Clock domains")
    lines.append("")
    lines.append("A domain is named by the design-level net that feeds its clock pins, and it follows a "
                 "clock port when both have their rising edges at the same times.")
    lines.append("")
    lines += table(["domain", "follows", "rising edges", "groups", "flops"], clock_rows)
    lines.append("")

    rows = []
    total_bits = 0
    total_idle = 0.0
    for name, group in groups.items():
        edges = group["edges"]["edges"]
        load_share = group["loads"] / edges
        idle = group["bits"] * (1 - load_share)
        total_bits += group["bits"]
        total_idle += idle
        rows.append((idle, short(name), group["domain"], group["bits"], edges, group["loads"], load_share,
                     group["toggles"] / (group["bits"] * edges)))
    rows.sort(key=lambda row: (-row[0], row[1]))
    lines.append("Register groups")
    lines.append("")
    lines.append(f"The design holds {total_bits} flops in {len(rows)} groups, and {total_idle:.1f} of them "
                 "are idle on average. The bit toggle share is the mean share of a group's bits that change "
                 "at an edge.")
    lines.append("")
    lines += table(["group", "domain", "bits", "edges", "loads", "load share", "bit toggle share", "idle flops"],
                   [[name, domain, bits, edges, loads, f"{load_share:.4f}", f"{toggle:.4f}", f"{idle:.1f}"]
                    for idle, name, domain, bits, edges, loads, load_share, toggle in rows])
    lines.append("")

    lines.append("SRAM ports")
    lines.append("")
    lines.append("The macro pins are sampled just before each rising edge of the port clock. A selected "
                 "cycle has the memory enable asserted, a write also has the write enable, and a read has the "
                 "read enable without the write enable. Shares are of the port's clock edges.")
    lines.append("")
    sram_rows = []
    for index in range(0, len(srams), 4):
        selected, reads, writes, idle = srams[index:index + 4]
        edges = selected["edges"]["edges"]
        sram_rows.append([short(selected["instance"]), selected["port"], edges,
                          selected["count"], share(selected["count"], edges),
                          reads["count"], share(reads["count"], edges),
                          writes["count"], share(writes["count"], edges),
                          idle["count"], share(idle["count"], edges)])
    totals = [sum(row[column] for row in sram_rows) for column in (2, 3, 5, 7, 9)]
    sram_rows.append(["total", "", totals[0], totals[1], share(totals[1], totals[0]),
                      totals[2], share(totals[2], totals[0]), totals[3], share(totals[3], totals[0]),
                      totals[4], share(totals[4], totals[0])])
    lines += table(["instance", "port", "cycles", "selected", "share", "reads", "share", "writes", "share",
                    "selected idle", "share"], sram_rows)
    lines.append("")

    if traffic:
        lines.append("Channel traffic")
        lines.append("")
        lines.append("Ports and line buffer strobes are sampled just before each rising edge of the channel "
                     "clock. Every line buffer write, stream read and granted patch word takes one bank access "
                     "in the next cycle, so the accesses needed compare with the bank selects above.")
        lines.append("")
        by_channel = {}
        for sample in traffic:
            by_channel.setdefault(sample["instance"], {})[sample["kind"]] = sample
        kinds = ["pix_valid", "row_valid", "line buffer writes", "stream reads", "patch reads"]
        traffic_rows = []
        for channel, samples in by_channel.items():
            edges = samples["pix_valid"]["edges"]["edges"]
            needed = sum(samples[kind]["count"] for kind in kinds[2:])
            banks = sum(entry["count"] for entry in srams
                        if entry["kind"] == "selected" and entry["instance"].startswith(channel + "."))
            label = args.level if channel == prefix[:-1] else short(channel)
            traffic_rows.append([label, edges]
                                + [samples[kind]["count"] for kind in kinds] + [needed, banks])
        lines += table(["channel", "cycles"] + kinds + ["accesses needed", "banks selected"], traffic_rows)
        lines.append("")

    lines.append("Run time")
    lines.append("")
    lines += table(["step", "seconds"], [[step, f"{seconds:.1f}"] for step, seconds in timing.items()]
                   + [["total", f"{time.time() - started:.1f}"]])

    report = args.out / f"{args.level}.txt"
    report.write_text("\n".join(lines) + "\n")
    print(f"wrote {report}")


if __name__ == "__main__":
    try:
        main()
    except RecordError as error:
        print(f"workload_record: {error}", file=sys.stderr)
        sys.exit(1)
