#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SHARED = ["RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "chan_side.svh", "chan_rules.svh", "taps_chan.tcl"]


def substitute(text, find, replace, where):
    count = text.count(find)
    if count != 1:
        raise SystemExit(f"{where}: expression found {count} times, expected exactly once:\n{find}")
    return text.replace(find, replace)


def mutant_sources(config, role):
    # a control may carry its own change in place of the mutant's
    change = config.get(role, config["mutation"])
    site = config["mutation"]
    site_text = (ROOT / site["file"]).read_text()
    substitute(site_text, site["find"], site["find"], site["file"])

    copies = {name: (ROOT / name).read_text() for name in config.get("copies", [])}
    if "replace" in change:
        if change["file"] not in copies:
            raise SystemExit(f"{change['file']} is changed but not listed in copies")
        copies[change["file"]] = substitute(copies[change["file"]], change["find"], change["replace"],
                                            change["file"])

    modules = set()
    for text in copies.values():
        modules.update(re.findall(r"^module\s+(\w+)", text, re.M))
    generated = {}
    for name, text in copies.items():
        for module in modules:
            text = re.sub(rf"\b{module}\b", f"{module}_mutant", text)
        generated[Path(name).stem + "_mutant.sv"] = text
    return generated


def prepare(proof, out, role):
    config = tomllib.loads((proof / "mutant.toml").read_text())
    folder = out / proof.name / role
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    for name, text in mutant_sources(config, role).items():
        (folder / name).write_text(text)
    for name in SHARED:
        shutil.copy(HERE / name, folder / name)
    for source in proof.iterdir():
        if source.suffix in (".sv", ".sby", ".tcl"):
            shutil.copy(source, folder / source.name)
    (folder / "rtl").symlink_to(ROOT / "rtl")
    return folder


def run_sby(folder, task, limit):
    log = folder / f"{task}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(["sby", "-f", "proof.sby", task], cwd=folder, stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            handle.write(f"{error}\n")
            return "ERROR", 0.0
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "TIMEOUT", time.monotonic() - start
    elapsed = time.monotonic() - start
    status_file = folder / f"proof_{task}" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # a tap that lost its driver would silently become a free input
    prep_log = folder / f"proof_{task}" / "model" / "design_prep.log"
    if not prep_log.exists() or "has no driver" in prep_log.read_text():
        status = "ERROR"
    return status, elapsed


class Slots:
    def __init__(self, count):
        self.free = count
        self.condition = threading.Condition()

    def take(self, count):
        with self.condition:
            self.condition.wait_for(lambda: self.free >= count)
            self.free -= count

    def give(self, count):
        with self.condition:
            self.free += count
            self.condition.notify_all()


def check(proof, role, out, slots, limit, lock):
    # k-induction runs its base case and step as two solver processes
    weight, task = (2, "prove") if role == "proof" else (1, "control")
    try:
        folder = prepare(proof, out, role)
    except SystemExit as error:
        status, elapsed = "ERROR", 0.0
        with lock:
            print(error, file=sys.stderr, flush=True)
    else:
        slots.take(weight)
        try:
            status, elapsed = run_sby(folder, task, limit)
        finally:
            slots.give(weight)

    if role == "proof":
        verdict = {"PASS": "PASS", "FAIL": "FAIL"}.get(status, "UNDECIDED")
        good = verdict == "PASS"
    else:
        verdict = "FAIL" if status == "FAIL" else "PASS" if status == "PASS" else "UNDECIDED"
        good = verdict == "FAIL"
    note = "" if status in ("PASS", "FAIL") else f" ({status.lower()})"
    if status == "FAIL":
        found = re.search(r"failed assertion .* step (\d+)", (out / proof.name / role / f"{task}.log").read_text())
        note = f" (step {found.group(1)})" if found else ""
    expected = "" if good else " <- not as required"
    with lock:
        print(f"{proof.name:16} {role:8} {verdict:10} {elapsed:5.0f} s{note}{expected}", flush=True)
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "mutant_proofs")
    parser.add_argument("--proofs", type=Path, default=HERE)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, default=1200, help="seconds for one sby run")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    proofs = sorted(path for path in args.proofs.resolve().iterdir() if (path / "mutant.toml").exists())
    if args.names:
        proofs = [path for path in proofs if path.name in args.names]
    if not proofs:
        raise SystemExit("no proofs found")
    args.out.mkdir(parents=True, exist_ok=True)

    slots = Slots(max(args.jobs, 2))
    lock = threading.Lock()
    runs = [(proof, role) for role in ("proof", "control") for proof in proofs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        results = list(pool.map(lambda run: check(run[0], run[1], args.out, slots, args.limit, lock), runs))

    failed = results.count(False)
    print(f"mutant proofs: {len(runs) - failed} of {len(runs)} as required")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
