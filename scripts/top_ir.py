#!/usr/bin/env python3
"""Static drop of the top, with each partition's current spread along its supply pins."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import string
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "scheat_dde"
NETS = ["VDD", "VSS"]
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SESSION_SECONDS = 1800
# configuration suffix and layout folder under the build folder
REVISIONS = {"a0": ("", ""), "b0": ("_b0", "b0"), "c0": ("_c0", "c0"), "d0": ("_d0", "d0"), "d1": ("_d1", "d1"), "e0": ("_e0", "e0")}


class Fault(Exception):
    pass


def load_toml(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def included(settings, table, key):
    """The first value of table.key among the configuration's included files, which sign-off reads in order."""
    for name in settings.get("include", []):
        value = load_toml(ROOT / name).get(table, {}).get(key)
        if value is not None:
            return value
    raise Fault(f"no included file of the top's configuration sets {table}.{key}")


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def split_supply_pins(text, piece_um):
    """The LEF with every RECT of the VDD and VSS pins cut along its length into pieces of piece_um or less."""
    lines = []
    net = None
    pieces = 0
    for line in text.splitlines():
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            net = start.group(1) if start.group(1) in NETS else None
        elif net and re.match(rf"\s*END\s+{net}\b", line):
            net = None
        rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if net and rect:
            indent = rect.group(1)
            x1, y1, x2, y2 = (float(value) for value in rect.groups()[1:])
            horizontal = x2 - x1 >= y2 - y1
            low, high = (x1, x2) if horizontal else (y1, y2)
            count = max(1, -int(-(high - low) // piece_um))
            for index in range(count):
                a = low + (high - low) * index / count
                b = low + (high - low) * (index + 1) / count
                box = (a, y1, b, y2) if horizontal else (x1, a, x2, b)
                lines.append(f"{indent}RECT {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} ;")
            pieces += count
            continue
        lines.append(line)
    if not pieces:
        raise Fault("no VDD or VSS pin shape found")
    return "\n".join(lines) + "\n", pieces


def sign_off_ir_settings(signoff):
    """Layer and via resistances and the supply voltage that the sign-off run's drop analysis used."""
    script = signoff / "ir/VDD.tcl"
    if not script.exists():
        raise Fault(f"{script} is missing: run the top's sign-off first")
    text = script.read_text()
    ohms = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    volts = re.search(r'set ::so::volts "([\d.]+)"', text)
    if not ohms or not volts:
        raise Fault(f"{script}: no resistances or voltage")
    values = re.findall(r'"([^"]*)"', ohms.group(1))
    return dict(zip(values[0::2], (float(value) for value in values[1::2]))), float(volts.group(1))


def instance_power(signoff, reports):
    table = signoff / "power/instances.tsv"
    if not table.exists():
        raise Fault(f"{table} is missing")
    power = {}
    rows = table.read_text().splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
        raise Fault(f"{table}: unexpected header")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            raise Fault(f"{table}: unparsed line {row!r}")
        name, cell, total = fields[0], fields[1], float(fields[5])
        if cell in reports:
            report = reports[cell]
            if not report.exists():
                raise Fault(f"{report} is missing")
            figures = json.loads(report.read_text()).get("figures", {})
            if "power_mw" not in figures:
                raise Fault(f"{report}: no power_mw")
            total = figures["power_mw"] / 1000.0
        if total > 0:
            power[name] = total
    return power


def run_net(net, inputs, out):
    environment = dict(os.environ, TOP_IR_INPUTS=str(inputs))
    log = out / f"{net}.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit",
                                     str(ROOT / "scripts/top_ir.tcl")], cwd=out, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise Fault(f"{net}: timed out after {SESSION_SECONDS} s")
    text = log.read_text()
    if result.returncode != 0 or "[ERROR" in text:
        raise Fault(f"{net}: the analysis failed, see {log}")
    drop = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", text)
    if not drop:
        raise Fault(f"{net}: no worst-case drop in {log}")
    return float(drop.group(1))


def worst_node(path, net, volts):
    worst = None
    with open(path) as file:
        header = file.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Fault(f"{path}: unexpected header")
        for line in file:
            name, _, _, x, y, voltage = line.rstrip("\n").rsplit(",", 5)
            drop = volts - float(voltage) if net == "VDD" else float(voltage)
            if worst is None or drop > worst[0]:
                worst = (drop, name, float(x), float(y))
    if worst is None:
        raise Fault(f"{path}: no nodes")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="a0",
                        help="from b0 on, reads the top's configuration of that revision, and by default its "
                             "layout and sign-off run")
    parser.add_argument("--build", default="build", help="build folder, the $build of the configuration")
    parser.add_argument("--signoff", help="the top's sign-off run, default BUILD[/REVISION]/scheat_dde/signoff")
    parser.add_argument("--def-file", help="default BUILD[/REVISION]/scheat_dde/final/scheat_dde.def")
    parser.add_argument("--out", help="default build/checks/top_ir, or build/REVISION/checks/top_ir from B0 on")
    parser.add_argument("--piece-um", type=float, default=5.4, help="length of a supply pin piece")
    parser.add_argument("--whole-pins", action="store_true", help="leave the partitions' pins whole")
    arguments = parser.parse_args()
    suffix, tree = REVISIONS[arguments.revision]
    layouts = pathlib.Path(arguments.build) / tree
    arguments.signoff = arguments.signoff or str(layouts / TOP / "signoff")
    arguments.def_file = arguments.def_file or str(layouts / TOP / "final" / f"{TOP}.def")
    arguments.out = arguments.out or str(pathlib.Path("build") / tree / "checks/top_ir")

    signoff = ROOT / arguments.signoff
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    configuration = ROOT / f"signoff/{TOP}{suffix}.toml"
    settings = load_toml(configuration)
    variables = dict(settings.get("vars", {}), build=arguments.build)

    def expand(text):
        try:
            return string.Template(text).substitute(variables)
        except (KeyError, ValueError) as error:
            raise Fault(f"{configuration}: {text} names an unknown variable ({error})")

    limit = included(settings, "limits", "ir_drop_pct")
    bumps = included(settings, "power", "sources")
    print(f"{configuration.relative_to(ROOT)}: layout {arguments.def_file}, sign-off run {arguments.signoff}")

    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    # Sign-off draws a partition's whole current at the middle of each of its
    # supply pins. Here the pins are cut into pieces one top M7 pitch long, so
    # the current enters along them, as the partition's cells draw it.
    reports = {}
    for macro in settings.get("macro", []):
        if "lef" not in macro:
            continue
        if "report" not in macro:
            raise Fault(f"{configuration}: partition {macro['name']} names no sign-off report")
        reports[macro["name"]] = ROOT / expand(macro["report"])
        source = ROOT / expand(macro["lef"])
        if not source.is_file():
            raise Fault(f"{source} is missing: write the views of {macro['name']} first")
        if arguments.whole_pins:
            lefs.append(source)
            continue
        text, pieces = split_supply_pins(source.read_text(), arguments.piece_um)
        copy = out / source.name
        copy.write_text(text)
        lefs.append(copy)
        print(f"{macro['name']}: supply pins in {pieces} pieces of at most {arguments.piece_um} um")

    report = signoff / "report.json"
    try:
        found = json.loads(report.read_text()).get("name")
    except FileNotFoundError:
        raise Fault(f"{report} is missing: the sign-off run has not finished")
    except (OSError, ValueError, AttributeError) as error:
        raise Fault(f"{report} cannot be read ({error})")
    if found != f"{TOP}{suffix}":
        raise Fault(f"{report} is the report of {found}, not of {TOP}{suffix}")
    resistance, volts = sign_off_ir_settings(signoff)
    if not (ROOT / arguments.def_file).is_file():
        raise Fault(f"{arguments.def_file} is missing")
    power = instance_power(signoff, reports)
    print(f"{len(power)} instances draw {sum(power.values()) * 1000:.1f} mW at {volts} V")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(len(NETS)) as pool:
        jobs = {}
        for net in NETS:
            if net not in bumps:
                raise Fault(f"no bumps for {net}")
            inputs = out / f"{net}.inputs.tcl"
            inputs.write_text("\n".join([
                "# generated by scripts/top_ir.py",
                f"set net_name {net}",
                f"set out_dir {out}",
                f"set def_file {ROOT / arguments.def_file}",
                f"set lefs {tcl_list(lefs)}",
                f"set volts {volts}",
                "set feed_um 2.0",
                "set resistance [dict create " + " ".join(f"{k} {v}" for k, v in resistance.items()) + "]",
                "set power [dict create " + " ".join("{" + k + "} " + repr(v) for k, v in sorted(power.items())) + "]",
                "set feeds " + tcl_list(" ".join(str(value) for value in point) for point in bumps[net]),
                ""]))
            jobs[net] = pool.submit(run_net, net, inputs, out)
        for net, job in jobs.items():
            results[net] = job.result()

    failed = False
    for net in NETS:
        drop, name, x, y = worst_node(out / f"{net}.voltage.csv", net, volts)
        percent = 100.0 * results[net] / volts
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {net}: {percent:.2f}% ({results[net] * 1000:.1f} mV, at most {limit}%), "
              f"worst pin {name} at ({x:.1f}, {y:.1f}) {drop * 1000:.1f} mV")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"FAIL  {fault}")
        sys.exit(1)
