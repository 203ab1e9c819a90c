#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of its level."""

import argparse
import collections
import fnmatch
import os
import pathlib
import re
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Utilization is standard-cell area (taps and buffers in, fill and decap
# out) over the core less the macros. The top has no target of its own.
UTILIZATION = {"dde_lane": 0.47, "dde_front": 0.50}
UTILIZATION_WINDOW = 0.03

SIGNAL_LAYER = {"dde_lane": "M6", "dde_front": "M6", "scheat_dde": "M7"}
SUPPLY_LAYER = {"dde_lane": "M6", "dde_front": "M6", "scheat_dde": "M9"}
CHAINS = {"dde_lane": range(0, 2), "dde_front": range(0, 2), "scheat_dde": range(10, 16)}

# Edge of every port, first match wins.
PIN_SIDES = {
    "dde_lane": [("*", "bottom")],
    "dde_front": [("s_axis_*", "left"), ("*", "right")],
    "scheat_dde": [
        ("s_axis_*", "left"), ("m_axis_*", "right"), ("apb_p*", "top"), ("nbr_in*", "top"),
        ("nbr_out*", "bottom"), ("core_clk", "top"), ("apb_clk", "top"), ("*_rst_n", "top"),
        ("scan_*", "bottom"), ("test_mode", "bottom"),
    ],
}

# Partitions at the top: every lane's pins face the spine.
PARTITION_ORIENT = {"u_front": "N", "u_lane0": "N", "u_lane1": "FS", "u_lane2": "FN", "u_lane3": "S"}

# A macro's pins lie on its west edge in N; the orientation moves that edge.
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
PIN_CHANNEL_UM = 14.0
PLAIN_CHANNEL_UM = 12.0
SLVT_LIMIT = 0.25
SLVT_AIM = 0.10


class Design:
    def __init__(self, path, lefs):
        text = pathlib.Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = self.box(re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
        self.sizes, self.classes = read_lefs(lefs)
        self.rows = [self.row(match) for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        self.components = {}
        body = section(text, "COMPONENTS")
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": float(place.group(2)) / self.units if place else None,
                "y": float(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not match:
                continue
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins[match.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(1)) / self.units if place else None,
                "y": float(place.group(2)) / self.units if place else None,
                "supply": "+ USE POWER" in entry or "+ USE GROUND" in entry,
            }
        self.nets = {}
        for entry in section(text, "NETS").split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        self.special_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED)\s+(M\d|Pad)\b", section(text, "SPECIALNETS")))

    def box(self, values):
        return [float(value) / self.units for value in values]

    def row(self, match):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        x, y = float(x) / self.units, float(y) / self.units
        return (x, y, x + int(count_x) * float(step_x) / self.units, y + 0.27)

    def outline(self, name):
        component = self.components[name]
        width, height = self.sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_lefs(extra):
    sizes, classes = {}, {}
    for lef in list(PLATFORM.glob("lef/*.lef")) + [pathlib.Path(name) for name in extra]:
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    return sizes, classes


def setting(level, name):
    text = pathlib.Path(f"flow/{level}/setup.tcl").read_text()
    match = re.search(r"^set %s (\S+)" % name, text, re.M)
    return match.group(1) if match else None


def is_block(design, master):
    return design.classes.get(master) == "BLOCK"


def check_utilization(design, level, faults):
    rows = design.rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = cell_area = 0.0
    for name, component in design.components.items():
        master = component["master"]
        width, height = design.sizes.get(master, (0.0, 0.0))
        if is_block(design, master):
            macro_area += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    share = cell_area / (core_area - macro_area)
    target = UTILIZATION.get(level)
    print(f"utilization {share:.4f} (cells {cell_area:.0f} um2, core less macros {core_area - macro_area:.0f} um2)"
          + (f", target {target:.2f}" if target else ""))
    if target and abs(share - target) > UTILIZATION_WINDOW:
        faults.append(f"utilization {share:.4f} is off the target {target:.2f} by more than {UTILIZATION_WINDOW}")


def check_keepouts(design, halo, faults):
    macros = {name: design.outline(name) for name, c in design.components.items() if is_block(design, c["master"])}
    inside = collections.Counter()
    for name, component in design.components.items():
        if component["x"] is None or is_block(design, component["master"]):
            continue
        width, height = design.sizes.get(component["master"], (0.0, 0.0))
        for macro, (x1, y1, x2, y2) in macros.items():
            if (component["x"] < x2 + halo - 1e-3 and component["x"] + width > x1 - halo + 1e-3
                    and component["y"] < y2 + halo - 1e-3 and component["y"] + height > y1 - halo + 1e-3):
                inside[macro] += 1
    for macro, count in inside.items():
        faults.append(f"{count} cells inside the {halo} um keep-out of {macro}")
    print(f"keep-outs: {len(macros)} macros, {sum(inside.values())} cells inside a keep-out")
    return macros


def check_orientation(design, level, macros, faults):
    xs = [box for box in macros.values()]
    rows = design.rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    for name, box in macros.items():
        component = design.components[name]
        orient = component["orient"]
        if level == "scheat_dde":
            expected = PARTITION_ORIENT.get(name)
            if orient != expected:
                faults.append(f"{name} is {orient}, the floorplan wants {expected}")
            continue
        edge = PIN_EDGE.get(orient)
        if edge is None:
            faults.append(f"{name} is turned ({orient}); its M4 pins would face up or down")
            continue
        x1, y1, x2, y2 = box
        if edge == "west":
            reach = (x1 - PIN_CHANNEL_UM, y1, x1, y2)
        else:
            reach = (x2, y1, x2 + PIN_CHANNEL_UM, y2)
        if reach[0] < core[0] - 1e-3 or reach[2] > core[2] + 1e-3:
            faults.append(f"{name} faces the core edge with its pins ({edge})")
        for other in xs:
            if other != box and reach[0] < other[2] and other[0] < reach[2] and reach[1] < other[3] and other[1] < reach[3]:
                faults.append(f"{name} faces another macro within {PIN_CHANNEL_UM} um with its pins ({edge})")
    print(f"orientation: {len(macros)} macros checked")


def check_pins(design, level, faults):
    x1, y1, x2, y2 = design.die
    wrong = []
    for name, pin in design.pins.items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        sides = {"left": abs(pin["x"] - x1), "right": abs(pin["x"] - x2), "bottom": abs(pin["y"] - y1), "top": abs(pin["y"] - y2)}
        side = min(sides, key=sides.get)
        clean = name.replace("\\", "")
        expected = next(edge for pattern, edge in PIN_SIDES[level] if fnmatch.fnmatchcase(clean, pattern))
        if side != expected:
            wrong.append(f"{clean} on the {side} edge, not {expected}")
    faults.extend(wrong[:20])
    if len(wrong) > 20:
        faults.append(f"... and {len(wrong) - 20} more pins on the wrong edge")
    print(f"pins: {len(design.pins)} checked, {len(wrong)} on the wrong edge")


def check_layers(design, level, faults):
    signal = SIGNAL_LAYER[level]
    supply = SUPPLY_LAYER[level]
    if setting(level, "max_layer") != signal:
        faults.append(f"flow/{level}/setup.tcl routes signals to {setting(level, 'max_layer')}, not {signal}")
    for name, pin in design.pins.items():
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(signal if not pin["supply"] else supply):
            faults.append(f"pin {name} on {pin['layer']}, above {signal}")
    high = [layer for layer in design.special_layers if LAYERS.index(layer) > LAYERS.index(supply)]
    if high:
        faults.append(f"supply wires on {', '.join(sorted(high))}, above {supply}")
    print(f"layers: signals to {signal}, supplies on {', '.join(sorted(design.special_layers)) or 'none'}")


def check_scan(design, level, faults):
    loads = collections.defaultdict(list)
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design.components.get(instance, {}).get("master", "")
            if pin in ("QN", "Y"):
                drivers[(instance, pin)] = net
            loads[net].append((instance, pin, master))
    port_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin.replace("\\", "")] = net
    flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}

    # Scan data may pass buffers and inverters that repair put in, clock
    # inverters among them.
    def reach(net):
        found, ends, frontier, seen = [], False, [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end_net:
                ends = True
            for instance, pin, master in loads.get(current, []):
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(instance)
                elif pin == "A" and master.startswith(("BUF", "INV", "CKINV")) and (instance, "Y") in drivers:
                    frontier.append(drivers[(instance, "Y")])
        return found, ends

    chained = set()
    for index in CHAINS[level]:
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = port_net.get(scan_in)
        end_net = port_net.get(scan_out)
        length, last, ends = 0, None, False
        while net:
            found, ends = reach(net)
            if ends or len(found) != 1 or found[0] in chained:
                break
            last = found[0]
            chained.add(last)
            length += 1
            net = drivers.get((last, "QN"))
        if not ends or length == 0:
            faults.append(f"chain {index}: not stitched from {scan_in} to {scan_out} ({length} flops followed)")
            continue
        if last and "stage_first" in last:
            faults.append(f"chain {index} ends on a synchronizer's first stage, {last}")
        print(f"chain {index}: {length} flops")
    loose = flops - chained
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")
    enable = port_net.get("scan_en")
    fed, inverted, frontier, seen = set(), set(), [(enable, False)] if enable else [], set()
    while frontier:
        net, flipped = frontier.pop()
        if (net, flipped) in seen:
            continue
        seen.add((net, flipped))
        for instance, pin, master in loads.get(net, []):
            if pin == "SE":
                (inverted if flipped else fed).add(instance)
            elif pin == "A" and master.startswith(("BUF", "INV", "CKINV")) and (instance, "Y") in drivers:
                frontier.append((drivers[(instance, "Y")], flipped != master.startswith("INV")))
    if inverted:
        faults.append(f"{len(inverted)} scan flops get scan_en inverted, such as {sorted(inverted)[0]}")
    unfed = flops - fed
    if unfed:
        faults.append(f"{len(unfed)} scan flops without scan_en on SE, such as {sorted(unfed)[0]}")
    buffered = any(m.startswith(("BUF", "INV", "CKINV")) for i, p, m in loads.get(enable, [])) if enable else False
    print(f"scan: {len(flops)} scan flops, {len(chained)} on chains, scan_en {'buffered' if buffered else 'unbuffered'}")
    if flops and not buffered:
        faults.append("scan_en drives the scan flops without a buffer tree")


def check_channels(design, faults):
    """Every gap between two blocks, or a block and the core's edge, that holds no row is a plain channel."""
    rows = design.rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    blocks = [design.outline(name) for name, c in design.components.items()
              if c["x"] is not None and design.classes.get(c["master"]) in ("BLOCK", "RING")]

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    def plain(box):
        return box[2] - box[0] > 1e-6 and box[3] - box[1] > 1e-6 and not any(overlaps(box, row) for row in rows) \
            and not any(overlaps(box, other) for other in blocks)

    gaps = []
    for block in blocks:
        # east and north of each block, up to the next block or the core's edge
        east = min([o[0] for o in blocks if o[0] >= block[2] - 1e-6 and o[1] < block[3] and block[1] < o[3]] + [core[2]])
        north = min([o[1] for o in blocks if o[1] >= block[3] - 1e-6 and o[0] < block[2] and block[0] < o[2]] + [core[3]])
        west = max([o[2] for o in blocks if o[2] <= block[0] + 1e-6 and o[1] < block[3] and block[1] < o[3]] + [core[0]])
        south = max([o[3] for o in blocks if o[3] <= block[1] + 1e-6 and o[0] < block[2] and block[0] < o[2]] + [core[1]])
        gaps.append(("east", (block[2], block[1], east, block[3])))
        gaps.append(("north", (block[0], block[3], block[2], north)))
        gaps.append(("west", (west, block[1], block[0], block[3])))
        gaps.append(("south", (block[0], south, block[2], block[1])))
    widest = 0.0
    for side, box in gaps:
        if not plain(box):
            continue
        width = box[2] - box[0] if side in ("east", "west") else box[3] - box[1]
        widest = max(widest, width)
        if width > PLAIN_CHANNEL_UM + 1e-6:
            faults.append(f"plain channel {width:.2f} um wide at ({box[0]:.1f}, {box[1]:.1f}), over {PLAIN_CHANNEL_UM} um")
    print(f"channels: {len(blocks)} blocks, widest plain channel {widest:.2f} um")


def check_threshold_share(design, faults):
    cells = slvt = 0
    for component in design.components.values():
        master = component["master"]
        if design.classes.get(master) != "CORE" or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    share = slvt / cells if cells else 1.0
    print(f"SLVT: {slvt} of {cells} cells, {share:.1%} (at most {SLVT_LIMIT:.0%}, aim under {SLVT_AIM:.0%})")
    if not cells:
        faults.append("no standard cells to count")
    elif share > SLVT_LIMIT:
        faults.append(f"SLVT share {share:.1%} over {SLVT_LIMIT:.0%}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(SIGNAL_LAYER))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of blocks that the DEF places")
    arguments = parser.parse_args()
    if not pathlib.Path(arguments.def_file).is_file():
        print(f"FAIL: no placed design at {arguments.def_file}")
        return 1
    design = Design(arguments.def_file, arguments.lef)
    unknown = {c["master"] for c in design.components.values() if c["master"] not in design.sizes}
    if unknown:
        print(f"FAIL: no LEF size for {', '.join(sorted(unknown)[:5])}")
        return 1
    halo = float(setting(arguments.level, "macro_halo") or 0.0)
    faults = []
    check_utilization(design, arguments.level, faults)
    macros = check_keepouts(design, halo, faults)
    check_orientation(design, arguments.level, macros, faults)
    check_channels(design, faults)
    check_threshold_share(design, faults)
    check_pins(design, arguments.level, faults)
    check_layers(design, arguments.level, faults)
    check_scan(design, arguments.level, faults)
    for fault in faults:
        print(f"FAIL: {fault}")
    print("floorplan and scan targets: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
