import argparse
import csv
import json
import os
import re
import subprocess
import sys

from supply_taps import LAYER, RAILS, CannotRun, load_block, load_power, load_sources, supply_rects

# typical corner of the kit, the corner at which the sign-off takes power
VOLTS = 1.2
CORNER = "typ_1p20V_25C"
# static drop is linear in the current at a fixed supply
POWER_MARGIN = 1.25
MIN_ANNOTATED_PCT = 95.0
MAX_UNEXTRACTED_PCT = 5.0

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
STDCELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CORNER}.lib")
SRAM_LIB = os.path.join(KIT, "sg13g2_sram", "lib", "{name}_" + CORNER + ".lib")
RCX_RULES = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "IHP_rcx_patterns.rules")


def power_corner(path):
    corner = load_power(path).get("corner")
    if corner is not None and "typ" not in corner:
        raise CannotRun(f"{path} takes power at {corner}, and only the typical corner is mapped here")


def libraries(block, block_libs):
    found = [STDCELL_LIB]
    for master in sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}):
        if master in block_libs:
            found.append(block_libs[master])
        elif master.startswith("RM_IHPSG13_"):
            found.append(SRAM_LIB.format(name=master))
        else:
            raise CannotRun(f"no typical Liberty for the macro {master}; give --block-lib {master}=FILE")
    for path in found:
        if not os.path.isfile(path):
            raise CannotRun(f"no Liberty {path}")
    return found


def routed(block):
    return any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")


def write_sources(block, sources, folder):
    dbu = block.getDbUnitsPerMicron()
    tech_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            raise CannotRun(f"{block.getName()} has no net {rail}")
        used = {wire.getTechLayer().getName() for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()}
        highest = max(used, key=tech_layers.index) if used else None
        if highest != LAYER:
            raise CannotRun(f"the grid of {rail} ends on {highest}, and the sources are on {LAYER}")

        # The solver moves a source to the nearest grid node without a word,
        # so each point must be seen on a TopMetal1 shape of its own net first.
        rects = supply_rects(block, rail)
        lines = []
        for layer, x_um, y_um in sources[rail]:
            x, y = round(x_um * dbu), round(y_um * dbu)
            under = [rect for rect in rects if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if layer != LAYER or not under:
                raise CannotRun(f"{rail} source ({x_um:.2f}, {y_um:.2f}) is on no {LAYER} shape of {rail}")
            size = min(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in under) / dbu
            lines.append(f"{x_um:.3f},{y_um:.3f},{size:.3f},{VOLTS if rail == 'VDD' else 0.0}")
        # one source a line: x, y and size in um, then volts
        with open(os.path.join(folder, f"{rail}.vsrc"), "w") as file:
            file.write("\n".join(lines) + "\n")


def worst_drop(path, rail):
    if not os.path.isfile(path):
        raise CannotRun(f"the grid analysis wrote no {path}")
    supply = VOLTS if rail == "VDD" else 0.0
    with open(path) as file:
        voltages = [float(row["Voltage"]) for row in csv.DictReader(file)]
    if not voltages:
        raise CannotRun(f"{path} holds no voltage")
    return max(abs(supply - voltage) for voltage in voltages), len(voltages)


def parse_log(text, with_vcd, extracted, nets):
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if with_vcd:
        if not missing:
            raise CannotRun("no activity annotation report in the log")
        # the report leaves out its vcd line when nothing was annotated
        count = int(annotated.group(1)) if annotated else 0
        share = 100.0 * count / max(1, count + int(missing.group(1)))
        if share < MIN_ANNOTATED_PCT:
            raise CannotRun(f"the activity file annotates {share:.1f}% of the pins, under {MIN_ANNOTATED_PCT:g}%")
    unextracted = re.findall(r"Found (\d+) unannotated drivers", text)
    if extracted:
        if not unextracted:
            raise CannotRun("no parasitic annotation report in the log")
        if 100.0 * int(unextracted[-1]) / nets > MAX_UNEXTRACTED_PCT:
            raise CannotRun(f"{unextracted[-1]} drivers have no parasitics, over {MAX_UNEXTRACTED_PCT:g}% of {nets} nets")
    reports = dict(re.findall(r"^Net\s+:\s+(\S+)\s*\n(?:.*\n){0,2}?Total power\s+:\s+(\S+) W", text, re.M))
    for rail in RAILS:
        if rail not in reports:
            raise CannotRun(f"no IR report for {rail} in the log")
    return float(reports["VDD"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for its [power] sources")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True, help="shift-mode constraints")
    parser.add_argument("--vcd", default="", help="activity of the shift simulation; without it the run is a trial")
    parser.add_argument("--scope", default="")
    parser.add_argument("--share", type=float, required=True, help="the level's share of the drop at 1.25 times the power, in %%")
    parser.add_argument("--block-lib", action="append", default=[], help="MASTER=LIBERTY of a hardened block")
    parser.add_argument("--block-power", action="append", default=[], help="MASTER=RESULT of that block's own run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    level = arguments.level

    def finish(verdict, text):
        print(f"{verdict} ir-shift {level}: {text}")
        sys.exit(0 if verdict == "PASS" else 1)

    try:
        if not os.path.isdir(KIT) or not os.path.isfile(RCX_RULES):
            raise CannotRun("PDK_ROOT or FLOW_HOME does not point at the kit and its flow platform")
        os.makedirs(arguments.out, exist_ok=True)
        for name in ("VDD.csv", "VSS.csv", "result.json"):
            if os.path.exists(os.path.join(arguments.out, name)):
                os.remove(os.path.join(arguments.out, name))
        block = load_block(arguments.odb, level)
        power_corner(arguments.config)
        write_sources(block, load_sources(arguments.config), arguments.out)
        block_libs = dict(item.split("=", 1) for item in arguments.block_lib)
        libs = libraries(block, block_libs)
        extracted = routed(block)
        if arguments.vcd and not os.path.isfile(arguments.vcd):
            raise CannotRun(f"no activity file {arguments.vcd}")
        if not os.path.isfile(arguments.sdc):
            raise CannotRun(f"no constraints {arguments.sdc}")

        block_power = []
        for item in arguments.block_power:
            master, path = item.split("=", 1)
            if not os.path.isfile(path):
                raise CannotRun(f"no result {path} for {master}")
            with open(path) as file:
                watts = json.load(file)["power_w"]
            block_power += [f"{inst.getName()} {watts}" for inst in block.getInsts() if inst.getMaster().getName() == master]
        nets = sum(1 for net in block.getNets() if net.getSigType() == "SIGNAL")
    except CannotRun as error:
        finish("FAIL", f"cannot run, {error}")

    environment = dict(os.environ, IR_OUT=arguments.out, IR_ODB=arguments.odb, IR_LIBS=" ".join(libs),
                       IR_SDC=arguments.sdc, IR_PARASITICS="extract" if extracted else "placement", IR_RCX=RCX_RULES,
                       IR_VCD=arguments.vcd, IR_SCOPE=arguments.scope, IR_BLOCK_POWER=" ".join(block_power),
                       IR_VOLTS=str(VOLTS))
    log_path = os.path.join(arguments.out, "ir_shift.log")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_shift.tcl")]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        finish("FAIL", f"cannot run, the analysis took over {arguments.timeout} s, see {log_path}")
    except OSError as error:
        finish("FAIL", f"cannot run openroad: {error}")
    if status != 0:
        finish("FAIL", f"cannot run, openroad stopped with exit {status}, see {log_path}")

    try:
        text = open(log_path).read()
        power = parse_log(text, bool(arguments.vcd), extracted, nets)
        drops = {rail: worst_drop(os.path.join(arguments.out, f"{rail}.csv"), rail) for rail in RAILS}
    except CannotRun as error:
        finish("FAIL", f"cannot run, {error}")

    percent = {rail: 100.0 * drop / VOLTS for rail, (drop, _) in drops.items()}
    scaled = {rail: POWER_MARGIN * value for rail, value in percent.items()}
    with open(os.path.join(arguments.out, "result.json"), "w") as file:
        json.dump({"level": level, "odb": arguments.odb, "vcd": arguments.vcd, "power_w": power,
                   "drop_v": {rail: drop for rail, (drop, _) in drops.items()}, "drop_pct": percent,
                   "drop_pct_at_margin": scaled, "share_pct": arguments.share}, file, indent=1)

    rails = ", ".join(f"{rail} {drops[rail][0] * 1000:.2f} mV = {percent[rail]:.3f}%, x{POWER_MARGIN:g} = {scaled[rail]:.3f}%"
                      for rail in RAILS)
    text = (f"{rails} (share {arguments.share:g}%), {power * 1000:.2f} mW at {CORNER}, "
            f"{'extracted' if extracted else 'estimated'} parasitics, {arguments.odb}")
    if not arguments.vcd or not extracted:
        finish("TRIAL", f"{text}; not judged: {'no shift activity' if not arguments.vcd else 'the database is not routed'}")
    finish("PASS" if max(scaled.values()) <= arguments.share else "FAIL", text)


if __name__ == "__main__":
    main()
