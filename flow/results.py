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
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
