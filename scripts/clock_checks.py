#!/usr/bin/env python3
"""Clock slew on every clock tree pin and clock skew at the partition boundaries, on the final layouts."""

import argparse
import gzip
import hashlib
import json
import os
import pathlib
import re
import statistics
import subprocess
import sys
import time
import tomllib

LEVELS = ("dde_lane", "dde_front", "scheat_dde")
TOP = "scheat_dde"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SESSION_SCRIPT = "scripts/clock_checks.tcl"
SESSION_SECONDS = 900
SINK_ROLES = ("register", "macro", "partition")
# Revisions from B0 on lie in their own trees under the build folder. D1
# changes the top alone and reads D0's partitions, layouts and
# configurations as they are, and E0 reads D0's lanes so.
REVISIONS = ("a0", "b0", "c0", "d0", "d1", "e0")
INHERITED = {("d1", "dde_lane"): "d0", ("d1", "dde_front"): "d0", ("e0", "dde_lane"): "d0"}


class Fault(Exception):
    pass


# Layout sessions

def level_revision(revision, level):
    return INHERITED.get((revision, level), revision)


def layout_tree(arguments, level):
    """The folder that holds the level's layout in the revision checked."""
    revision = level_revision(arguments.revision, level)
    return pathlib.Path(arguments.build) / ("" if revision == "a0" else revision)


def layout_tool():
    if os.environ.get("LAYOUT_TOOL"):
        return os.environ["LAYOUT_TOOL"]
    text = pathlib.Path("tools/tools.mk").read_text()
    match = re.search(r"^LAYOUT_TOOL\s*:?=\s*(\S+)", text, re.M)
    if not match:
        raise Fault("tools/tools.mk names no LAYOUT_TOOL")
    return match.group(1)


def final_files(build, level):
    final = build / level / "final"
    files = [final / f"{level}.{kind}" for kind in ("odb", "v", "spef")]
    for path in files:
        if not path.is_file():
            raise Fault(f"{path} is missing")
    database, netlist, parasitics = files
    # The final step writes the database, the netlist and then the SPEF. A
    # rebuild caught between them leaves a SPEF of the older layout.
    if parasitics.stat().st_mtime < database.stat().st_mtime or netlist.stat().st_mtime < database.stat().st_mtime:
        raise Fault(f"{final} is being rewritten: the SPEF or netlist is older than the database")
    return files


def run_session(arguments, level, mode, corner, sdc=None, tag="", spef=None):
    build = layout_tree(arguments, level)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    name = f"{level}_{mode}_{corner}{tag}"
    record = out / f"{name}.txt"
    log = out / f"{name}.log"
    record.unlink(missing_ok=True)
    final_files(build, level)
    environment = dict(os.environ, LEVEL=level, BUILD=str(build), CORNER=corner, MODE=mode, RECORD=str(record))
    if sdc:
        environment["SDC"] = str(sdc)
    if spef:
        environment["SPEF"] = str(spef)
    command = [layout_tool(), "-no_splash", "-threads", str(arguments.threads), "-exit", SESSION_SCRIPT]
    if os.environ.get("CPUS"):
        command = ["taskset", "-c", os.environ["CPUS"]] + command
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise Fault(f"the session ran past {SESSION_SECONDS} s (log {log})")
    if result.returncode:
        raise Fault(f"the session exited with {result.returncode} (log {log})")
    session = read_record(record)
    session["seconds"] = round(time.time() - start, 1)
    session["log"] = str(log)
    return session


def read_record(path):
    if not path.is_file():
        raise Fault(f"{path} was not written")
    session = {"max_transition": [], "uncertainty": [], "unannotated": [], "clocks": {}, "pins": [],
               "missing": [], "unwalked": [], "libraries": {}, "partitions": {}, "complete": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        kind = words[0]
        try:
            if kind == "session":
                session.update(level=words[1], corner=words[2], mode=words[3], sdc=words[4])
            elif kind in ("max_transition", "uncertainty"):
                session[kind].append(words[1:])
            elif kind == "annotation":
                session["unannotated_count"], session["partial_count"] = int(words[1]), int(words[2])
            elif kind == "unannotated":
                session["unannotated"].append({"pin": words[1], "loads": words[2], "net": words[3]})
            elif kind == "partition":
                session["partitions"][words[1]] = words[2]
            elif kind == "clock":
                session["clocks"][words[1]] = {"period": float(words[2]), "sources": words[3] if len(words) > 3 else ""}
            elif kind == "pin":
                clock, name, role, master, rise, fall, limit, checked, edge, early, late = words[1:12]
                session["pins"].append({
                    "clock": clock, "pin": name, "role": role, "master": master,
                    "rise": float(rise), "fall": float(fall), "timer_limit": number_or_none(limit),
                    "early": number_or_none(early), "late": number_or_none(late)})
            elif kind == "missing":
                session["missing"].append(words[1:])
            elif kind == "unwalked":
                session["unwalked"].append(words[1])
            elif kind == "library":
                session["libraries"][words[1]] = words[2]
            elif kind == "end":
                session["complete"] = True
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise Fault(f"{path}:{number}: unreadable line: {line}")
    if not session["complete"]:
        raise Fault(f"{path} ends early")
    for key in ("level", "unannotated_count"):
        if key not in session:
            raise Fault(f"{path} lacks its {key} line")
    return session


def number_or_none(word):
    return None if word == "-" else float(word)


# Liberty

_liberty_texts = {}


def liberty_text(path):
    if path not in _liberty_texts:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            _liberty_texts[path] = handle.read()
    return _liberty_texts[path]


def group_body(text, pattern, start=0, end=None):
    match = re.compile(pattern).search(text, start, len(text) if end is None else end)
    if not match:
        return None
    depth, index = 1, match.end()
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return match.end(), index - 1


def time_scale(text):
    match = re.search(r'time_unit\s*:\s*"?1\s*(ps|ns)"?', text)
    return {"ps": 1.0, "ns": 1000.0}[match.group(1)] if match else None


def library_limit(path, cell, pin):
    """The pin's max_transition, else the library's default, in ps."""
    text = liberty_text(path)
    scale = time_scale(text)
    if scale is None:
        raise Fault(f"{path} gives no time unit")
    cell_span = group_body(text, r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell))
    if cell_span:
        pin_span = group_body(text, r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), *cell_span)
        if pin_span:
            match = re.search(r"\bmax_transition\s*:\s*([-\d.eE+]+)", text[pin_span[0]:pin_span[1]])
            if match:
                return float(match.group(1)) * scale, "max_transition"
    match = re.search(r"\bdefault_max_transition\s*:\s*([-\d.eE+]+)", text)
    if match:
        return float(match.group(1)) * scale, "default_max_transition"
    return None, None


def clock_tree_arcs(path, pin):
    """{kind: (index, values)} of the pin's min and max clock tree path rises, in ps."""
    text = liberty_text(path)
    scale = time_scale(text)
    span = group_body(text, r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin))
    if scale is None or not span:
        raise Fault(f"{path} has no pin {pin} or no time unit")
    arcs = {}
    start = span[0]
    while True:
        timing = group_body(text, r"\btiming\s*\(\s*\)\s*\{", start, span[1])
        if not timing:
            break
        body = text[timing[0]:timing[1]]
        start = timing[1]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
        if not table:
            raise Fault(f"{path}: {kind.group(1)} of {pin} has no cell_rise table")
        values = [float(v) * scale for v in re.search(r'values\s*\(\s*"([^"]*)"', table.group(2)).group(1).split(",")]
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(2))
        if not index and table.group(1) != "scalar":
            template = group_body(text, r"lu_table_template\s*\(\s*%s\s*\)\s*\{" % re.escape(table.group(1)))
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', text[template[0]:template[1]]) if template else None
        slews = [float(v) * scale for v in index.group(1).split(",")] if index else [0.0]
        arcs[kind.group(1)] = (slews, values)
    if set(arcs) != {"min_clock_tree_path", "max_clock_tree_path"}:
        raise Fault(f"{path}: {pin} lacks a min or max clock tree path")
    return arcs


def interpolate(slews, values, slew):
    if len(slews) == 1:
        return values[0]
    for index in range(len(slews) - 1):
        if slew <= slews[index + 1] or index == len(slews) - 2:
            low, high = slews[index], slews[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (slew - low) / (high - low)


def recorded_insertion(build, partition, corner, clock):
    path = build / partition / "final_clock_latency.txt"
    if not path.is_file():
        raise Fault(f"{path} is missing")
    match = re.search(r"^%s %s mean_ps (\S+)" % (re.escape(clock), corner), path.read_text(), re.M)
    if not match:
        raise Fault(f"{path} has no mean for {clock} at {corner}")
    return float(match.group(1))


# Judgement

def sdc_clock_limits(session):
    """{clock: [(limit, edges)]} from set_max_transition lines that bind clock paths."""
    limits = {}
    design_limits = []
    for words in session["max_transition"]:
        flags = {word for word in words if word.startswith("-")}
        rest = [word for word in words if not word.startswith("-")]
        try:
            value = float(rest[0])
        except (IndexError, ValueError):
            raise Fault(f"unreadable set_max_transition {' '.join(words)}")
        objects = ",".join(rest[1:]).split(",") if len(rest) > 1 else []
        edges = {"rise", "fall"}
        if "-rise" in flags and "-fall" not in flags:
            edges = {"rise"}
        if "-fall" in flags and "-rise" not in flags:
            edges = {"fall"}
        clocks = [name for name in objects if name in session["clocks"]]
        if clocks:
            if "-data_path" in flags and "-clock_path" not in flags:
                continue
            for clock in clocks:
                limits.setdefault(clock, []).append((value, edges))
        elif session["level"] in objects:
            design_limits.append((value, edges))
    return limits, design_limits


def judge_slews(session, faults):
    clock_limits, design_limits = sdc_clock_limits(session)
    results = []
    for pin in session["pins"]:
        candidates = []
        if pin["timer_limit"] is not None:
            candidates.append((pin["timer_limit"], {"rise", "fall"}, "library (timer)"))
        else:
            # The timer holds macro clock pins to no limit, although their
            # Liberty sets default_max_transition, so that figure is taken.
            library = session["libraries"].get(pin["master"])
            if library and library != "-":
                limit, where = library_limit(library, pin["master"], pin["pin"].rsplit("/", 1)[-1])
                if limit is not None:
                    candidates.append((limit, {"rise", "fall"}, f"library {where}"))
        for limit, edges in clock_limits.get(pin["clock"], []):
            candidates.append((limit, edges, "SDC -clock_path"))
        for limit, edges in design_limits:
            candidates.append((limit, edges, "SDC design"))
        if not candidates:
            faults.append(f"{session['name']}: {pin['pin']} has no slew limit from the timer, its library or the SDC")
            continue
        # The timer's limit already holds the SDC's, so on a tie the SDC is named.
        worst = None
        for limit, edges, source in candidates:
            slew = max(pin[edge] for edge in edges)
            if worst is None or limit - slew <= worst["margin"]:
                worst = {"slew": slew, "limit": limit, "margin": limit - slew, "source": source}
        results.append(dict(pin, **worst))
    for clock in session["clocks"]:
        over = sorted((pin for pin in results if pin["clock"] == clock and pin["margin"] < 0),
                      key=lambda pin: pin["margin"])
        if over:
            first = over[0]
            faults.append(f"{session['name']}: {len(over)} pins of {clock} over their slew limit, worst "
                          f"{first['pin']} ({first['role']}) at {first['slew']:.1f} ps against the "
                          f"{first['source']} limit of {first['limit']:.1f} ps")
    return results


def judge_session(session, faults):
    name = session["name"]
    if session["partial_count"]:
        faults.append(f"{name}: {session['partial_count']} drivers are partly without parasitics")
    loaded = [item for item in session["unannotated"] if item["loads"] != "0"]
    for item in loaded:
        faults.append(f"{name}: {item['pin']} drives {item['loads']} loads without parasitics ({item['net']} net)")
    if len(session["unannotated"]) != session["unannotated_count"]:
        faults.append(f"{name}: {session['unannotated_count']} unannotated drivers counted, "
                      f"{len(session['unannotated'])} listed")
    for words in session["missing"]:
        faults.append(f"{name}: tree pin {words[1]} of {words[0]} is unknown to the timer")
    if session["unwalked"]:
        faults.append(f"{name}: {len(session['unwalked'])} pins carry a clock that no tree walk reached, "
                      f"such as {session['unwalked'][0]}")
    if not session["clocks"]:
        faults.append(f"{name}: the SDC creates no clock")
    for clock in session["clocks"]:
        sinks = [pin for pin in session["pins"] if pin["clock"] == clock and pin["role"] in SINK_ROLES]
        if not sinks:
            faults.append(f"{name}: {clock} has no tree pins at registers, macros or partitions")
    for instance in session["partitions"]:
        if not any(pin["role"] == "partition" and pin["pin"].startswith(instance + "/") for pin in session["pins"]):
            faults.append(f"{name}: partition {instance} has no clock pin on any tree")
    session["slews"] = judge_slews(session, faults)


def insertion(session, clock):
    registers = [pin for pin in session["pins"] if pin["clock"] == clock and pin["role"] == "register"
                 and pin["early"] is not None and pin["late"] is not None]
    macros = [pin for pin in session["pins"] if pin["clock"] == clock and pin["role"] == "macro"
              and pin["early"] is not None]
    if not registers:
        return None
    figure = {
        "registers": len(registers),
        "mean": statistics.fmean((pin["early"] + pin["late"]) / 2 for pin in registers),
        "earliest": min(pin["early"] for pin in registers),
        "latest": max(pin["late"] for pin in registers),
    }
    if macros:
        figure["macro_earliest"] = min(pin["early"] for pin in macros)
        figure["macro_latest"] = max(pin["late"] for pin in macros)
    return figure


def uncertainty(session, clock, side):
    found = None
    for words in session["uncertainty"]:
        flags = [word for word in words if word.startswith("-")]
        rest = [word for word in words if not word.startswith("-")]
        if any(flag in ("-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to") for flag in flags):
            continue
        if len(rest) < 2 or clock not in rest[1].split(","):
            continue
        if f"-{side}" in flags or not set(flags) & {"-setup", "-hold"}:
            found = float(rest[0])
    return found


def judge_boundaries(session, trees, views, faults):
    name = session["name"]
    clock = "core_clk"
    top = insertion(session, clock)
    limit = uncertainty(session, clock, "setup")
    if top is None:
        faults.append(f"{name}: no register of the top's own on {clock}")
        return []
    if limit is None:
        faults.append(f"{name}: the SDC sets no setup uncertainty on {clock}")
        return []
    rows = []
    for pin in session["pins"]:
        if pin["clock"] != clock or pin["role"] != "partition":
            continue
        partition = pin["master"]
        instance = pin["pin"].rsplit("/", 1)[0]
        port = pin["pin"].rsplit("/", 1)[1]
        folder = views.get(partition, trees[partition] / partition / "views")
        view = pathlib.Path(folder) / f"{partition}_{session['corner']}.lib"
        if not view.is_file():
            faults.append(f"{name}: {view} is missing")
            continue
        if pin["early"] is None or pin["late"] is None:
            faults.append(f"{name}: {pin['pin']} has no clock arrival")
            continue
        arcs = clock_tree_arcs(str(view), port)
        earliest = interpolate(*arcs["min_clock_tree_path"], pin["rise"])
        latest = interpolate(*arcs["max_clock_tree_path"], pin["rise"])
        arrival = (pin["early"] + pin["late"]) / 2
        row = {
            "corner": session["corner"], "mode": session["mode"], "instance": instance, "partition": partition,
            "pin_arrival": arrival, "pin_slew": pin["rise"], "view": str(view),
            "view_earliest": earliest, "view_latest": latest, "view_insertion": (earliest + latest) / 2,
            "recorded_insertion": recorded_insertion(trees[partition], partition, session["corner"], clock),
            "top_mean": top["mean"], "limit": limit,
        }
        row["skew_view"] = arrival + row["view_insertion"] - top["mean"]
        row["skew_recorded"] = arrival + row["recorded_insertion"] - top["mean"]
        for key, label in (("skew_view", "view"), ("skew_recorded", "recorded insertion delay")):
            if abs(row[key]) > limit:
                faults.append(f"{name}: {instance} is clocked {row[key]:+.1f} ps from the top's registers by its "
                              f"{label}, over the {limit:.0f} ps limit")
        rows.append(row)
    return rows


# Tables

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines)


def slew_tables(sessions, worst):
    summary, detail = [], []
    for session in sessions:
        for clock in session["clocks"]:
            pins = sorted((pin for pin in session["slews"] if pin["clock"] == clock), key=lambda pin: pin["margin"])
            if not pins:
                continue
            first = pins[0]
            highest = max(pins, key=lambda pin: pin["slew"])
            summary.append([session["level"], session["mode"], session["corner"], clock, len(pins),
                            f"{highest['slew']:.1f}", f"{highest['limit']:.1f}",
                            f"{first['slew']:.1f} / {first['limit']:.1f}", f"{first['margin']:.1f}",
                            "FAIL" if first["margin"] < 0 else "pass"])
            for pin in pins[:worst]:
                detail.append([session["level"], session["mode"], session["corner"], clock, pin["pin"], pin["role"],
                               f"{pin['slew']:.1f}", f"{pin['limit']:.1f}", f"{pin['margin']:.1f}", pin["source"]])
    return (table(["level", "mode", "corner", "clock", "pins", "highest ps", "its limit ps",
                   "least margin, slew / limit ps", "margin ps", "result"], summary),
            table(["level", "mode", "corner", "clock", "pin", "role", "slew ps", "limit ps", "margin ps",
                   "limit from"], detail))


def limit_sources(sessions):
    pins = {}
    for session in sessions:
        for pin in session["slews"]:
            key = (session["level"], session["corner"], pin["role"], pin["source"], f"{pin['limit']:.1f}")
            pins.setdefault(key, set()).add(pin["pin"])
    rows = [list(key) + [len(names)] for key, names in sorted(pins.items())]
    return table(["level", "corner", "role", "limit from", "limit ps", "pins"], rows)


def insertion_table(sessions):
    rows = []
    for session in sessions:
        if session["mode"] != "func":
            continue
        for clock in session["clocks"]:
            figure = insertion(session, clock)
            if figure is None:
                continue
            macros = (f"{figure['macro_earliest']:.1f} to {figure['macro_latest']:.1f}"
                      if "macro_earliest" in figure else "-")
            rows.append([session["level"], session["corner"], clock, figure["registers"], f"{figure['mean']:.1f}",
                         f"{figure['earliest']:.1f}", f"{figure['latest']:.1f}", macros])
    return table(["level", "corner", "clock", "registers", "mean ps", "earliest ps", "latest ps", "macros ps"], rows)


def boundary_table(rows):
    body = [[row["corner"], row["mode"], row["instance"], f"{row['pin_arrival']:.1f}",
             f"{row['pin_arrival'] + row['recorded_insertion']:.1f}",
             f"{row['view_earliest']:.1f} to {row['view_latest']:.1f}", f"{row['view_insertion']:.1f}",
             f"{row['recorded_insertion']:.1f}", f"{row['top_mean']:.1f}", f"{row['skew_view']:+.1f}",
             f"{row['skew_recorded']:+.1f}", f"{row['limit']:.0f}",
             "FAIL" if max(abs(row["skew_view"]), abs(row["skew_recorded"])) > row["limit"] else "pass"]
            for row in rows]
    return table(["corner", "mode", "partition", "pin ps", "registers ps", "view range ps", "view ps", "recorded ps",
                  "top mean ps", "skew, view", "skew, recorded", "limit ps", "result"], body)


# Runs

def check(arguments, levels, modes, corners, sdcs, views, tag="", spef=None):
    trees = {level: layout_tree(arguments, level) for level in LEVELS}
    sessions, boundaries, faults = [], [], []
    for level in levels:
        for mode in modes:
            for corner in corners:
                label = f"{level} {mode} {corner}"
                try:
                    session = run_session(arguments, level, mode, corner, sdcs.get((level, mode)), tag, spef)
                    session["name"] = label
                    judge_session(session, faults)
                    if level == TOP:
                        boundaries += judge_boundaries(session, trees, views, faults)
                except Fault as fault:
                    faults.append(f"{label}: {fault}")
                    continue
                sessions.append(session)
                print(f"{label}: {len(session['pins'])} tree pins, {session['seconds']} s", flush=True)
    return sessions, boundaries, faults


def sdc_notes(sessions):
    found = {}
    for session in sessions:
        found.setdefault(session["sdc"], set()).update(" ".join(words) for words in session["max_transition"])
    return [f"{sdc}: {'; '.join(sorted(lines)) if lines else 'no set_max_transition'}"
            for sdc, lines in sorted(found.items())]


def view_notes(boundaries, arguments):
    notes = []
    for partition in sorted({row["partition"] for row in boundaries}):
        build = layout_tree(arguments, partition)
        database = build / partition / "final" / f"{partition}.odb"
        stamp = build / partition / "views.sum"
        digest = hashlib.sha256(database.read_bytes()).hexdigest() if database.is_file() else None
        if digest is None or not stamp.is_file() or digest not in stamp.read_text():
            notes.append(f"note: the views of {partition} were not written from {database} as it is now")
    return notes


def report(arguments, sessions, boundaries, faults, out, title):
    slews, worst = slew_tables(sessions, arguments.worst)
    sections = [
        f"# generated by scripts/clock_checks.py, {title}",
        "", "Clock slew, worst pin of each tree", slews,
        "", f"Worst {arguments.worst} pins of each tree", worst,
        "", "Slew limits that applied", limit_sources(sessions),
        "", "SDC slew limits as read", "\n".join(sdc_notes(sessions)),
        "", "Insertion delay of each level (func)", insertion_table(sessions),
    ]
    if boundaries:
        sections += ["", "Partition boundaries on core_clk: pin arrival plus the partition's insertion delay, "
                         "against the mean of the top's own registers, within the setup uncertainty that the "
                         "top's SDC sets on core_clk", boundary_table(boundaries)]
    unannotated = [[session["level"], session["mode"], session["corner"], len(session["unannotated"]),
                    sum(item["loads"] != "0" for item in session["unannotated"]), session["partial_count"]]
                   for session in sessions]
    sections += ["", "Drivers without parasitics", table(["level", "mode", "corner", "drivers", "with loads",
                                                          "in part"], unannotated)]
    sections += [""] + view_notes(boundaries, arguments)
    sections += [""] + [f"FAIL: {fault}" for fault in faults]
    sections.append("clock checks: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(sections)
    print(text)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text(text + "\n")
    figures = {
        "generator": "scripts/clock_checks.py",
        "result": "FAIL" if faults else "PASS",
        "faults": faults,
        "slew": [{key: pin[key] for key in ("clock", "pin", "role", "slew", "limit", "margin", "source")}
                 | {"level": session["level"], "mode": session["mode"], "corner": session["corner"]}
                 for session in sessions
                 for pin in sorted(session["slews"], key=lambda pin: pin["margin"])[:arguments.worst]],
        "insertion": [{"level": session["level"], "corner": session["corner"], "clock": clock}
                      | (insertion(session, clock) or {})
                      for session in sessions if session["mode"] == "func" for clock in session["clocks"]],
        "boundaries": boundaries,
    }
    (out / "summary.json").write_text(json.dumps(figures, indent=1) + "\n")


# Planted faults

PROVOKED_SLEW_PS = 40.0
PROVOKED_SHIFT_PS = 60.0


def provoke(arguments, sdcs):
    out = pathlib.Path(arguments.out) / "provoke"
    build = layout_tree(arguments, "dde_lane")
    out.mkdir(parents=True, exist_ok=True)
    seen = []

    # A copy of the lane's SDC with a clock slew limit that the tree misses
    sdc = out / "dde_lane_func.sdc"
    sdc.write_text(f"# generated by scripts/clock_checks.py --provoke\n"
                   f"source {sdcs.get(('dde_lane', 'func'), 'constraints/dde_lane_func.sdc')}\n"
                   f"set_max_transition -clock_path {PROVOKED_SLEW_PS:g} [get_clocks core_clk]\n")
    planted = argparse.Namespace(**dict(vars(arguments), out=str(out)))
    sessions, boundaries, faults = check(planted, ["dde_lane"], ["func"], ["slow"],
                                         {("dde_lane", "func"): sdc}, {}, "_tight_sdc")
    report(arguments, sessions, boundaries, faults, out / "tight_sdc", "lane with a tightened clock slew limit")
    seen.append(("slew check on a tightened SDC", any("SDC -clock_path limit" in fault for fault in faults)))

    # A lane view whose clock tree paths are 60 ps longer
    views = out / "views"
    views.mkdir(exist_ok=True)
    source = build / "dde_lane" / "views" / "dde_lane_slow.lib"
    text = liberty_text(str(source))
    scale = time_scale(text)

    def lengthen(match):
        values = ",".join(f"{float(value) + PROVOKED_SHIFT_PS / scale:g}" for value in match.group(2).split(","))
        return f'{match.group(1)}"{values}"'

    def shift_arcs(match):
        body = match.group(0)
        if not re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", body):
            return body
        return re.sub(r'(cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*)"([^"]*)"', lengthen, body)

    changed = re.sub(r"timing\s*\(\s*\)\s*\{[^{}]*(?:\{[^{}]*\}[^{}]*)*\}", shift_arcs, text)
    if changed == text:
        raise Fault(f"{source}: no clock tree path to lengthen")
    (views / "dde_lane_slow.lib").write_text(f"/* generated by scripts/clock_checks.py --provoke from {source} */\n"
                                             + changed)
    sessions, boundaries, faults = check(planted, [TOP], ["func"], ["slow"], {}, {"dde_lane": views},
                                         "_long_view")
    report(arguments, sessions, boundaries, faults, out / "long_view", "top with a lane view 60 ps longer")
    seen.append(("boundary check on a lengthened view",
                 any("u_lane" in fault and "by its view" in fault for fault in faults)))

    # The lane's SPEF without one leaf net of its tree
    source = build / "dde_lane" / "final" / "dde_lane.spef"
    text = source.read_text()
    net = "clknet_leaf_0_core_clk"
    index = re.search(r"^(\*\d+) %s$" % net, text, re.M)
    cut = re.sub(r"^\*D_NET %s .*?^\*END\n" % re.escape(index.group(1)), "", text, count=1, flags=re.M | re.S) \
        if index else text
    if cut == text:
        raise Fault(f"{source}: no parasitics of {net} to take out")
    spef = out / "dde_lane_open.spef"
    spef.write_text(f"// generated by scripts/clock_checks.py --provoke from {source}\n" + cut)
    sessions, boundaries, faults = check(planted, ["dde_lane"], ["func"], ["slow"], {}, {}, "_open_spef", spef)
    report(arguments, sessions, boundaries, faults, out / "open_spef", f"lane without the parasitics of {net}")
    seen.append(("parasitics check on a SPEF without a clock net",
                 any("without parasitics" in fault for fault in faults)))

    for label, failed in seen:
        print(f"provoked: {label}: {'failed as it must' if failed else 'DID NOT FAIL'}")
    return 0 if all(failed for label, failed in seen) else 1


def revision_sdcs(revision):
    """{(level, mode): SDC} from the revision's sign-off configurations; A0 reads constraints/LEVEL_MODE.sdc."""
    if revision == "a0":
        return {}
    sdcs = {}
    for level in LEVELS:
        path = pathlib.Path(f"signoff/{level}_{level_revision(revision, level)}.toml")
        try:
            modes = tomllib.loads(path.read_text())["mode"]
        except (OSError, ValueError, KeyError) as error:
            raise Fault(f"{path}: no modes ({error})")
        for mode in modes:
            if len(mode.get("sdc", [])) != 1:
                raise Fault(f"{path}: mode {mode.get('name')} must name exactly one SDC")
            sdcs[(level, mode["name"])] = mode["sdc"][0]
    return sdcs


def pairs(values, split_key=None):
    found = {}
    for value in values:
        key, _, path = value.partition("=")
        if not path:
            raise SystemExit(f"expected KEY=PATH, got {value}")
        found[tuple(key.split(split_key)) if split_key else key] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL:MODE=FILE",
                        help="read this SDC instead of the level's own")
    parser.add_argument("--views", action="append", default=[], metavar="PARTITION=FOLDER",
                        help="take the partition's insertion delay from the views in this folder")
    parser.add_argument("--worst", type=int, default=3, help="pins listed for each tree")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", default="build")
    parser.add_argument("--revision", choices=REVISIONS, default="a0",
                        help="from b0 on, checks the layouts under BUILD/REVISION with the SDCs of that "
                             "revision's sign-off configurations; d1 takes its partitions from d0")
    parser.add_argument("--out", help="default build/clockcheck, or build/REVISION/clockcheck from B0 on")
    parser.add_argument("--provoke", action="store_true",
                        help="run the checks on planted faults, and fail unless each of them fails")
    arguments = parser.parse_args()
    if arguments.out is None:
        arguments.out = str(pathlib.Path("build") / ("" if arguments.revision == "a0" else arguments.revision)
                            / "clockcheck")
    try:
        sdcs = revision_sdcs(arguments.revision) | pairs(arguments.sdc, ":")
        if arguments.provoke:
            return provoke(arguments, sdcs)
        views = pairs(arguments.views)
        sessions, boundaries, faults = check(arguments, arguments.levels, arguments.modes, arguments.corners,
                                             sdcs, views)
    except Fault as fault:
        print(f"FAIL: {fault}")
        return 1
    if TOP in arguments.levels and not boundaries:
        faults.append("no partition boundary was measured at the top")
    title = "final layouts" if arguments.revision == "a0" else f"{arguments.revision.upper()} final layouts"
    report(arguments, sessions, boundaries, faults, pathlib.Path(arguments.out), title)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
