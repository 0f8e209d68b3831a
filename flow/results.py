import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_definitions import Failure, expand, read_chains  # noqa: E402

LEVELS = ("pcu_chan", "fenugreek_pcu")
RAILS = ("VDD", "VSS")
FLAT_MODES = ("func", "shift", "capture")
FLAT_CORNERS = ("slow", "fast")
SHARES = {"pcu_chan": {"func": 0.6, "shift": 0.75}, "fenugreek_pcu": {"func": 1.0, "shift": 1.25}}
TOTAL_SHARE = 2.0
MARGIN = 1.25
EDGE_SHARE = 25.0
PARTITIONS = ("pcu_chan",)
NUMBERS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight"}

CELL_CLASSES = (
    ("scan", "flip-flops, scan"),
    ("flop", "flip-flops, plain"),
    ("latch", "latches and clock gates"),
    ("logic", "combinational logic"),
    ("synth_buffer", "buffers and inverters from synthesis"),
    ("repair", "timing-repair buffers"),
    ("hold", "hold buffers"),
    ("clock", "clock-tree buffers and inverters"),
    ("port", "port buffers"),
    ("detour", "SRAM detours and band junctions"),
    ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
    ("tap", "tap cells"),
    ("fill", "fill and decap"),
    ("sram", "SRAMs"),
    ("partition", "partitions"),
)
NOT_STANDARD = {"antenna", "tap", "fill", "sram", "partition"}

# masters by function, first match wins
MASTER_CLASSES = (
    (r"sg13g2_sdf\w+", "scan"),
    (r"sg13g2_df\w+", "flop"),
    (r"sg13g2_(dl[hl]\w*|s?lgcp)_\d+", "latch"),
    (r"sg13g2_(buf|inv)_\d+|sg13g2_dlygate4sd\d_1", "buffer"),
    (r"sg13g2_(a21oi?|a221oi|a22oi|and[234]|nand[234]b?|nor[234]b?|or[234]|o21ai|xor2|xnor2|mux[24]|ebufn|einvn)_\d+",
     "logic"),
    (r"sg13g2_tie(hi|lo)", "tie"),
    (r"sg13g2_antennanp", "antenna"),
    (r"sg13g2_(fill|decap)_\d+", "fill"),
    (r"RM_IHPSG13_\w+", "sram"),
)
TAP_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

# buffers and inverters by the name that their inserting step gives them
BUFFER_NAMES = (
    (r"_\d+_|.*\$.*", "synth_buffer"),
    (r"hold\d+|sync_hold_\d+|scan_hold_\d+", "hold"),
    (r"clkbuf_.+|clkload\d+|delaybuf_.+|group_delay_.+|.+_clock_delay_\d+|.+_lead_delay_\d+|.+_clock_feed|sram_clock_.+|port_clock_\d+|port_delay_\d+_\d+", "clock"),
    (r"input\d+|output\d+|input_\w+|output_\w+|port_buffer_.+|pixel_port_\d+|pixel_branch_\d+", "port"),
    (r"detour_\d+|band_junction_\d+", "detour"),
    (r"(wire|place|fanout|load_slew|max_length|max_cap|rebuffer|split|clone|sram_output_)\d+", "repair"),
)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is no JSON: {error}")


class Report:
    def __init__(self, path, level):
        self.path = path
        self.data = read_json(path)
        for key in ("name", "verdict", "checks", "figures", "not_run"):
            if key not in self.data:
                raise Failure(f"{path} has no '{key}'")
        if self.data["name"] != level:
            raise Failure(f"{path} is the report of {self.data['name']}, not {level}")
        self.level = level

    def command(self):
        # the run's command line, as far as the report records its options
        words = ["signoff", "run", f"signoff/{self.level}.toml"]
        if self.data.get("early"):
            words.append("--early")
        if self.data.get("release"):
            words.append("--release")
        if self.data["not_run"]:
            words += ["--only", ",".join(name for name in self.data["checks"] if name not in self.data["not_run"])]
        record = self.data["checks"].get("record", {})
        if any("written to runs/signoff.csv" in note for note in record.get("notes", [])):
            words.append("--record")
        return " ".join(words)

    def check(self, name):
        if name in self.data["not_run"]:
            return None
        if name not in self.data["checks"]:
            raise Failure(f"{self.path} has no check '{name}'")
        return self.data["checks"][name]

    def items(self, check, pattern):
        found = [item for item in check["items"] if re.fullmatch(pattern, item["name"])]
        if not found:
            raise Failure(f"{self.path} has no item {pattern}")
        return found

    def figure(self, name):
        if name not in self.data["figures"]:
            raise Failure(f"{self.path} has no figure {name}")
        return self.data["figures"][name]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def section(title, text, rows=None, header=None):
    out = f"{title}\n{'-' * len(title)}\n\n{text}\n\n"
    if rows is not None:
        out += table(header, rows) + "\n"
    return out


def total_negative(item, worst):
    match = re.search(r"by ([\d.]+) ns in all", item["text"])
    if match:
        return -float(match.group(1))
    if worst >= 0:
        return 0.0
    raise Failure(f"{item['name']}: negative slack but no total in '{item['text']}'")


def slack_rows(report, run):
    check = report.check("slack")
    if check is None:
        return [[report.level, "-", "-", "not run", "", "", "", run, "estimate (not run)"]]
    basis = "measured"
    if any("not flat" in note for note in check["notes"]):
        basis = "estimate (partition by its Liberty view)"
    if any("only a typical" in note for note in check["notes"]):
        basis = "estimate (typical-only model)"
    rows = []
    for item in report.items(check, r"setup/\w+/\w+"):
        _, mode, corner = item["name"].split("/")
        hold = report.items(check, rf"hold/{mode}/{corner}")[0]
        setup_wns = report.figure(f"setup_slack_{mode}_{corner}_ns")
        hold_wns = report.figure(f"hold_slack_{mode}_{corner}_ns")
        rows.append([report.level, mode, corner, f"{setup_wns:.3f}", f"{total_negative(item, setup_wns):.3f}",
                     f"{hold_wns:.3f}", f"{total_negative(hold, hold_wns):.3f}", run, basis])
    return rows


def budget_rows(report, run):
    check = report.check("sdc")
    if check is None:
        return [[report.level, "-", "not run", run, "estimate (not run)"]]
    rows = []
    for item in report.items(check, r"(input|output)_delay/\w+"):
        kind, mode = item["name"].split("/")
        rows.append([report.level, mode, f"{kind.replace('_', ' ')} budgets {'met' if item['status'] == 'pass' else 'missed'}",
                     run, "measured"])
    return rows


def summaries(folder, pattern, count):
    found = {}
    for mode in FLAT_MODES:
        for corner in FLAT_CORNERS:
            path = os.path.join(folder, pattern.format(mode=mode, corner=corner))
            lines = [line.split() for line in read_text(path).splitlines() if line.startswith("summary ")]
            if len(lines) != 1 or len(lines[0]) < count:
                raise Failure(f"{path} has no summary line")
            found[mode, corner] = lines[0]
    return found


def flat_rows(folder, run):
    rows = []
    for (mode, corner), words in summaries(folder, "{mode}.{corner}.rpt", 11).items():
        values = dict(zip(words[3::2], words[4::2]))
        for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
            if key not in values:
                raise Failure(f"flat timing {mode} {corner}: no {key}")
        rows.append([mode, corner, values["setup_wns"], values["setup_tns"], values["hold_wns"], values["hold_tns"], run])
    return rows


def skew_rows(folder, run):
    rows = []
    for (mode, corner), words in summaries(folder, "port_skew.{mode}.{corner}.rpt", 14).items():
        values = dict(zip(words[3:-1:2], words[4:-1:2]))
        for key in ("failing", "worst_skew", "limit"):
            if key not in values:
                raise Failure(f"port skew {mode} {corner}: no {key}")
        rows.append([mode, corner, f"{values['worst_skew']} ns", f"{values['limit']} ns", values["failing"], words[-1], run])
    return rows


def func_drop(report):
    check = report.check("ir")
    if check is None:
        return {rail: (None, "not run") for rail in RAILS}
    drops = {}
    for rail in RAILS:
        item = report.items(check, rf"drop/{rail}")[0]
        match = re.match(r"([\d.]+) %", item["text"])
        if match and item["status"] in ("pass", "fail"):
            drops[rail] = (float(match.group(1)), "measured")
        else:
            drops[rail] = (None, "not measured: " + item["text"])
    return drops


def shift_drop(folder, level):
    path = os.path.join(folder, level, "result.json")
    result = read_json(path)
    if result.get("level") != level or "drop_pct_at_margin" not in result:
        raise Failure(f"{path} is no shift IR result of {level}")
    basis = "measured" if level == "pcu_chan" else "estimate (partitions as their own shift power)"
    return {rail: (float(result["drop_pct_at_margin"][rail]), basis) for rail in RAILS}


def ir_rows(reports, runs, ir_folder, ir_run):
    func = {level: func_drop(reports[level]) for level in LEVELS}
    shift = {level: shift_drop(ir_folder, level) for level in LEVELS}
    rows = []
    for rail in RAILS:
        for level in LEVELS:
            value, basis = func[level][rail]
            rows.append([rail, level, "func, workload", "-" if value is None else f"{value:.3f}%",
                         f"{SHARES[level]['func']}%", runs[level], basis])
        for level in LEVELS:
            value, basis = shift[level][rail]
            rows.append([rail, level, f"shift, {MARGIN} times", f"{value:.3f}%", f"{SHARES[level]['shift']}%", ir_run, basis])
        values = [func[level][rail][0] for level in LEVELS]
        if None in values:
            rows.append([rail, "both", f"func, {MARGIN} times", "-", f"{TOTAL_SHARE}%", "A, B", "not measured"])
        else:
            total = MARGIN * sum(values)
            rows.append([rail, "both", f"func, {MARGIN} times", f"{total:.3f}%", f"{TOTAL_SHARE}%", "A, B", "measured"])
        total = sum(shift[level][rail][0] for level in LEVELS)
        basis = "measured" if all(shift[level][rail][1] == "measured" for level in LEVELS) else "estimate"
        rows.append([rail, "both", f"shift, {MARGIN} times", f"{total:.3f}%", f"{TOTAL_SHARE}%", ir_run, basis])
    return rows


def edge_rows(top_path, partition_path, run):
    partition = {chain["index"]: chain for chain in read_chains(partition_path)}
    counts = {}
    for chain in read_chains(top_path):
        counts[chain["group"]] = counts.get(chain["group"], 0) + len(expand(chain, partition))
    total = sum(counts.values())
    return [[group, f"clk_shift{group}", count, f"{100.0 * count / total:.1f}%", f"{EDGE_SHARE:.0f}%", run]
            for group, count in sorted(counts.items())]


def hold_rows(path, run):
    text = read_text(path)
    rows = []
    for level in LEVELS:
        match = re.search(rf"^(PASS|FAIL) hold-buffers {level}: (\d+) hold buffers, ([\d,]+) um2 of ([\d,]+) um2 cell area = ([\d.]+)% \(limit ([\d.]+)%\)",
                          text, re.M)
        if match is None:
            raise Failure(f"{path} has no hold-buffer line for {level}")
        verdict, count, area, cells, share, limit = match.groups()
        rows.append([level, count, f"{area} um2", f"{cells} um2", f"{share}%", f"{limit}%", verdict, run])
    return rows


def slew_rows(report, run):
    check = report.check("clocks")
    if check is None:
        return [[report.level, "not run", "", "", run, "estimate (not run)"]]
    items = report.items(check, r"slew/\w+/\w+")
    worst = max(items, key=lambda item: float(re.match(r"([\d.]+) ps", item["text"]).group(1)))
    limit = re.search(r"at most ([\d.]+)", worst["text"]).group(1)
    value = report.figure("clock_slew_ps")
    return [[report.level, f"{value:.1f} ps", f"{limit} ps", "met" if worst["status"] == "pass" else "missed", run, "measured"]]


def cell_class(master, name, lef_type=None, clock=False):
    if master in PARTITIONS:
        return "partition"
    if lef_type in TAP_TYPES:
        return "tap"
    kind = next((kind for pattern, kind in MASTER_CLASSES if re.fullmatch(pattern, master)), None)
    if kind != "buffer":
        return kind
    kind = next((kind for pattern, kind in BUFFER_NAMES if re.fullmatch(pattern, name)), None)

    # The clock-tree builder repairs long clock nets with the resizer's wire
    # buffers, and routing detours on clock nets use clock buffers, so a
    # repeater on a clock net belongs to the tree.
    if clock and kind in ("repair", "detour"):
        return "clock"
    return kind


def netlist_cells(path):
    source = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", read_text(path), flags=re.S)
    cells = []
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign"}
    for statement in source.split(";"):
        words = statement.split()
        if words and words[0] == "endmodule":
            words = words[1:]
        if not words or words[0] in keywords:
            continue
        match = re.fullmatch(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)\s*", statement, re.S)
        if match is None:
            raise Failure(f"{path}: cannot read '{' '.join(words)[:80]}'")
        cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def stat_cells(path):
    lines = read_text(path).splitlines()
    start = [number for number, line in enumerate(lines) if re.fullmatch(r"\s*\d+\s+\S+\s+cells", line)]
    if len(start) != 1:
        raise Failure(f"{path} has no single cell total")
    total = int(lines[start[0]].split()[0])
    masters = {}
    for line in lines[start[0] + 1:]:
        if not line.strip():
            break
        match = re.fullmatch(r"\s*(\d+)\s+\S+\s+\\?(\S+)", line)
        if match is None:
            raise Failure(f"{path}: cannot read '{line.strip()}'")
        masters[match.group(2)] = int(match.group(1))
    return total, masters


def usage_cells(path):
    lines = read_text(path).splitlines()
    totals = [int(line.split()[1]) for line in lines if re.fullmatch(r"\s*Total\s+\d+\s+[\d.]+", line)]
    if len(totals) != 1 or "Cell instance report:" not in [line.strip() for line in lines]:
        raise Failure(f"{path} is no cell usage report")
    masters = {}
    for line in lines[[line.strip() for line in lines].index("Cell instance report:") + 1:]:
        if not line.strip():
            break
        words = line.split()
        if len(words) != 3 or not words[1].isdigit():
            raise Failure(f"{path}: cannot read '{line.strip()}'")
        masters[words[0]] = int(words[1])
    return totals[0], masters


def database_cells(path, level):
    try:
        import odb
    except ImportError:
        raise Failure("the cell count reads databases and must run in openroad -python")
    if not os.path.isfile(path):
        raise Failure(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"{path} holds no block")
    block = db.getChip().getBlock()
    if block.getName() != level:
        raise Failure(f"{path} holds {block.getName()}, not {level}")
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        clock = any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
                    for iterm in inst.getITerms())
        cells.append((master.getName(), inst.getName(), master.getType(), clock))
    return cells


def tally(cells, total, masters, path):
    by_master = {}
    for cell in cells:
        by_master[cell[0]] = by_master.get(cell[0], 0) + 1
    if len(cells) != total or by_master != masters:
        differ = sorted(name for name in set(by_master) | set(masters) if by_master.get(name) != masters.get(name))
        raise Failure(f"{path}: {len(cells)} instances against {total} in its report, masters differ: {', '.join(differ) or 'none'}")
    counts = {key: 0 for key, _ in CELL_CLASSES}
    strays = []
    for master, name, *more in cells:
        kind = cell_class(master, name, *more)
        if kind not in counts:
            strays.append(f"{name} ({master})")
            continue
        counts[kind] += 1
    if strays:
        raise Failure(f"{path}: {len(strays)} instances fall in no class, first {', '.join(strays[:5])}")
    if sum(counts.values()) != total:
        raise Failure(f"{path}: the classes hold {sum(counts.values())} instances of {total}")
    return counts


def level_counts(folder, level):
    netlist = os.path.join(folder, "1_synth.v")
    database = os.path.join(folder, "6_final.odb")
    synthesis = tally(netlist_cells(netlist), *stat_cells(os.path.join(folder, "synth_stat.rpt")), netlist)
    final = tally(database_cells(database, level), *usage_cells(os.path.join(folder, "reports", "6_final_cells.rpt")), database)
    return synthesis, final


def standard(counts):
    return sum(count for key, count in counts.items() if key not in NOT_STANDARD)


def cell_rows(columns):
    rows = [[label] + [f"{column[key]:,}" for column in columns] for key, label in CELL_CLASSES]
    rows.append(["standard cells"] + [f"{standard(column):,}" for column in columns])
    rows.append(["all instances"] + [f"{sum(column.values()):,}" for column in columns])
    return rows


def chip_counts(partition, top):
    copies = top["partition"]
    if copies == 0:
        raise Failure("the top database holds no partition")
    return {key: copies * partition[key] + top[key] if key != "partition" else top[key] for key in partition}


GROWTH = {
    "repair": "The resizer adds {chip} timing-repair buffers ({partition}, {top}) in its repair of slew, capacitance, "
              "fanout, wire length and setup after placement, clock-tree synthesis and routing.",
    "tie": "Tie cells add {chip} ({partition}, {top}). The floorplan gives every tied pin a tie cell of its own, "
           "where synthesis left one of each kind, and after placement the ties of one kind within 40 um share a cell, "
           "eight pins at most. Most tied pins are the resets of flip-flops that have none and the SRAMs' mask and "
           "test inputs.",
    "clock": "The clock trees add {chip} buffers and inverters ({partition}, {top}), the flow's own delay, feed, trunk "
             "and SRAM clock buffers included.",
    "hold": "Hold repair after clock-tree synthesis and routing adds {chip} delay cells ({partition}, {top}), those at "
            "the top's configuration crossing included.",
    "port": "The port buffers of both levels add {chip} ({partition}, {top}).",
    "detour": "Buffers that take nets round the stacked SRAMs, or split the top's band nets at the centre region's "
              "corners, add {chip} ({partition}, {top}).",
    "logic": "Gates cloned by the resizer add {chip} combinational cells ({partition}, {top}).",
}


def growth_text(partition, top, chip):
    def change(key):
        return [counts[1][key] - counts[0][key] for counts in (chip, partition, top)]

    before = standard(chip[0])
    added = standard(chip[1]) - before
    text = (f"In all, the standard cells grow from {before:,} at synthesis to {standard(chip[1]):,} in the final "
            f"databases, by {added:,} or {100.0 * added / before:.0f}%. Figures in parentheses are for one partition and "
            "for the top. ")
    grown = sorted((key for key in GROWTH if change(key)[0] > 0), key=lambda key: -change(key)[0])
    for key in grown:
        total, one, own = change(key)
        text += GROWTH[key].format(chip=f"{total:,}", partition=f"{one:,}", top=f"{own:,}") + " "
    total, one, own = change("synth_buffer")
    if total < 0:
        text += (f"Against these, the floorplan removes {-total:,} buffers of synthesis ({-one:,}, {-own:,}) before "
                 "placement, and the resizer buffers the placed wires instead. ")
    if change("logic")[0] == 0 and change("scan")[0] + change("flop")[0] == 0:
        text += (f"Combinational logic and flip-flops keep their counts, and scan insertion turns {change('scan')[0]:,} "
                 "plain flip-flops into scan flip-flops.")
    return text.strip()


# release 1.3's figures at the workload, from its recorded sign-off runs
POWER_BEFORE = {
    "pcu_chan": {"clock": 10.625, "sequential": 8.656, "combinational": 6.022, "macro": 17.713, "total": 43.016},
    "fenugreek_pcu": {"clock": 28.062, "sequential": 15.410, "combinational": 2.856, "macro": 180.632,
                      "total": 226.960},
}
POWER_GROUPS = (("clock", "clock network"), ("sequential", "registers"), ("combinational", "combinational"),
                ("macro", "SRAMs and partitions"), ("total", "total"))


def power_rows(reports, runs):
    rows = []
    for level in ("pcu_chan", "fenugreek_pcu"):
        for key, label in POWER_GROUPS:
            name = "power_mw" if key == "total" else f"{key}_power_mw"
            value = reports[level].figure(name)
            before = POWER_BEFORE[level][key]
            rows.append([f"``{level}``", label, f"{before:.3f} mW", f"{value:.3f} mW",
                         f"{100.0 * (value - before) / before:+.1f}%", runs[level]])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--chan-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--port-skew", required=True)
    parser.add_argument("--ir-shift", required=True)
    parser.add_argument("--physical", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--chan-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        reports = {"pcu_chan": Report(args.chan_report, "pcu_chan"), "fenugreek_pcu": Report(args.top_report, "fenugreek_pcu")}
        runs = {"pcu_chan": "A", "fenugreek_pcu": "B"}
        run_rows = [["A", f"``{reports['pcu_chan'].command()}``", reports["pcu_chan"].data["verdict"]],
                    ["B", f"``{reports['fenugreek_pcu'].command()}``", reports["fenugreek_pcu"].data["verdict"]],
                    ["C", "``make flat-timing``", "see below"],
                    ["D", "``make check-port-skew``", "see below"],
                    ["E", "``make check-ir-shift``", "see below"],
                    ["F", "``make check-physical``", "see below"],
                    ["G", "the scan stitching stage of both levels (``scan_chains.txt``)", "see below"]]
        slack = slack_rows(reports["pcu_chan"], "A") + slack_rows(reports["fenugreek_pcu"], "B")
        budgets = budget_rows(reports["pcu_chan"], "A") + budget_rows(reports["fenugreek_pcu"], "B")
        skew = skew_rows(args.port_skew, "D")
        flat = flat_rows(args.flat_timing, "C")
        ir = ir_rows(reports, runs, args.ir_shift, "E")
        edges = edge_rows(args.top_chains, args.partition_chains, "G")
        holds = hold_rows(args.physical, "F")
        slews = slew_rows(reports["pcu_chan"], "A") + slew_rows(reports["fenugreek_pcu"], "B")
        power = power_rows(reports, runs)
        partition = level_counts(args.chan_dir, "pcu_chan")
        top = level_counts(args.top_dir, "fenugreek_pcu")
        chip = [chip_counts(partition[stage], top[stage]) for stage in range(2)]
        cells = cell_rows([partition[0], partition[1], top[0], top[1], chip[0], chip[1]])
        growth = growth_text(partition, top, chip)
    except Failure as failure:
        sys.exit(f"error: {failure}")

    text = ".. generated by flow/results.py from the sign-off reports and the project's own checks; do not edit\n\n"
    text += "Fenugreek-PCU results\n=====================\n\n"
    text += (f"These are the figures of the last runs of both levels, built from commit {args.commit}. "
             "Each figure names its run below. A figure marked estimate was not run, or rests on the partition's "
             "abstract views rather than on its layout.\n\n")
    text += table(["Run", "Command", "Verdict"], run_rows) + "\n"
    text += section("Slack", "Worst and total negative slack in ns, by level, mode and corner, from the sign-off runs.",
                    slack, ["Level", "Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Run", "Basis"])
    text += section("Port budgets", "The constraints' port delays against the budgets of each level, from the sign-off runs.",
                    budgets, ["Level", "Mode", "Result", "Run", "Basis"])
    text += section("Port-register skew", "Registers at the partitions' ports against the top's mean clock arrival, both levels flat.",
                    skew, ["Mode", "Corner", "Worst", "Limit", "Failing", "Verdict", "Run"])
    text += section("Flat timing", "Both routed levels timed flat in sta with their extracted parasitics, slack in ns.",
                    flat, ["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Run"])
    text += section("Static IR drop",
                    f"Drop per rail against each level's share and the {TOTAL_SHARE}% of both levels together at {MARGIN} times "
                    "the power. Functional figures are at the workload's own power, shift figures at 1.25 times.",
                    ir, ["Rail", "Level", "Mode and power", "Drop", "Limit", "Run", "Basis"])
    text += section("Shift-edge share", "Scan flops on each shift clock edge, partitions included.",
                    edges, ["Group", "Clock", "Flops", "Share", "Limit", "Run"])
    text += section("Hold buffers", "Hold buffer area against the standard-cell area of each level.",
                    holds, ["Level", "Buffers", "Area", "Cell area", "Share", "Limit", "Verdict", "Run"])
    text += section("Clock slew", "Worst clock-pin slew at the typical corner.",
                    slews, ["Level", "Worst", "Limit", "Result", "Run", "Basis"])
    text += section("Power",
                    "The sign-off command's power at the typical corner with the workload's activity, by group, "
                    "against release 1.3's recorded runs. The top counts each partition at the partition's own "
                    "figure, among its macros.",
                    power, ["Level", "Group", "Release 1.3", "This build", "Change", "Run"])
    text += section("Cell count",
                    "Instances of each level by class, in the synthesized netlist and in the final database. The chip "
                    f"columns count the partition {NUMBERS.get(top[1]['partition'], top[1]['partition'])} times. "
                    "Standard cells are the instances with a logic function, buffers and tie cells included, while "
                    "fill, decap, tap cells, antenna diodes, SRAMs and partitions are left out.",
                    cells, ["Class", "pcu_chan synthesis", "pcu_chan final", "fenugreek_pcu synthesis",
                            "fenugreek_pcu final", "chip synthesis", "chip final"])
    text += growth + "\n"
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
