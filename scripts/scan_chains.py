#!/usr/bin/env python3
"""Four-state scan shift simulation of the routed netlists through every chain."""

import argparse
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MODELS = ROOT / "tb/models"
BENCH = ROOT / "tb/scan/scan_shift_tb.sv"
SIMULATOR = ROOT / "tools/simulate_netlist.sh"

TOP = "scheat_dde"
PARTITIONS = ["dde_front", "dde_lane"]
CHAINS = 16
CLOCKS = ["core_clk", "apb_clk"]
CHAIN_CLOCKS = {15: "apb_clk"}

BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"input", "output", "inout", "logic", "wire", "reg", "signed"}

PORT = "<port>"


class ChainError(Exception):
    pass


# Verilog reading

def module_outputs(text):
    """Output pins of every module in a cell or model file, with their widths."""
    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        pins = {}
        body = re.sub(r"//[^\n]*", "", match.group(2))
        for declaration in re.finditer(
                r"\boutput\s+(?:(?:logic|wire|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+(?:\s*,\s*\w+)*)", body):
            msb, lsb, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names):
                if name not in KEYWORDS:
                    pins[name] = (int(msb), int(lsb)) if msb else None
        outputs[match.group(1)] = pins
    return outputs


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")


class Netlist:
    """One level's routed netlist: ports, instances and the driver of each net bit."""

    def __init__(self, path, library):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "module":
                self.name = re.match(r"module\s+(\S+)", statement).group(1)
            elif word in ("input", "output", "inout"):
                self.declare(statement, word)
            elif word == "wire":
                self.declare(statement, None)
            elif word == "endmodule":
                continue
            elif word == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                for net, driver in zip(self.bits(target), self.bits(source)):
                    self.drivers[net] = ("<assign>", driver)
            else:
                self.instance(statement, library)

    def declare(self, statement, direction):
        match = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        msb, lsb, names = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            name = name.strip()
            if msb is not None:
                self.ranges[name] = (int(msb), int(lsb))
            if direction:
                self.ports[name] = direction
                if direction == "input":
                    for bit in self.bits(name):
                        self.drivers[bit] = (PORT, bit)

    def bits(self, expression):
        """Net bits of a connection, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            expression = expression[1:expression.rindex("}")]
        result = []
        for token in TOKEN.findall(expression):
            if token.startswith("\\"):
                result.append(token)
                continue
            if "'" in token:
                result.append("<constant>" + token)
                continue
            match = re.match(r"(\w[\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", token)
            name, high, low = match.groups()
            if high is None and name in self.ranges:
                high, low = self.ranges[name]
            elif high is not None and low is None:
                low = high
            elif high is None:
                result.append(name)
                continue
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        return result

    def instance(self, statement, library):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ChainError(f"{self.path}: cannot read statement: {statement[:120]}")
        master, name, connections = match.groups()
        outputs = library.pin_outputs(master)
        ranges = library.ranges.get(master, {})
        if not connections.strip():
            return
        self.masters[name] = master
        pins = {}
        for pin, expression in PIN.findall(connections):
            nets = self.bits(expression)
            width = outputs.get(pin) or ranges.get(pin)
            if not nets:
                pins[pin] = None
                continue
            if width is None and len(nets) == 1:
                pins[pin] = nets[0]
                if pin in outputs:
                    self.drivers[nets[0]] = (name, pin)
                continue
            high, low = width if width else (len(nets) - 1, 0)
            step = -1 if high >= low else 1
            for index, net in zip(range(high, low + step, step), nets):
                pins[f"{pin}[{index}]"] = net
                if pin in outputs:
                    self.drivers[net] = (name, f"{pin}[{index}]")
        self.pins[name] = pins


# Chain tracing

class Design:
    def __init__(self, netlists, library):
        self.levels = {}
        for level in PARTITIONS + [TOP]:
            netlist = Netlist(netlists[level], library)
            self.levels[level] = netlist
            library.outputs[level] = {name: netlist.ranges.get(name) for name, direction in netlist.ports.items()
                                      if direction == "output"}
            library.ranges[level] = {name: netlist.ranges[name] for name in netlist.ports if name in netlist.ranges}
        self.top = self.levels[TOP]
        self.clock_memo = {}

    def partition_instances(self):
        return {name: master for name, master in self.top.masters.items() if master in PARTITIONS}

    def clock_root(self, netlist, net):
        """Port and inversion of the clock that reaches a net, within one level."""
        key = (netlist.name, net)
        if key in self.clock_memo:
            return self.clock_memo[key]
        start = net
        inverted = False
        for _ in range(256):
            driver = netlist.drivers.get(net)
            if driver is None:
                raise ChainError(f"{netlist.name}: clock net {start} has no driver at {net}")
            instance, pin = driver
            if instance == PORT:
                break
            master = netlist.masters[instance]
            if INVERTER.match(master):
                inverted = not inverted
                net = netlist.pins[instance]["A"]
            elif BUFFER.match(master):
                net = netlist.pins[instance]["A"]
            elif CLOCK_GATE.match(master):
                net = netlist.pins[instance]["CLK"]
            else:
                raise ChainError(f"{netlist.name}: clock net {start} passes {master} {instance}")
        else:
            raise ChainError(f"{netlist.name}: clock net {start} loops")
        self.clock_memo[key] = (net, inverted)
        return net, inverted

    def flop_clock(self, stack, netlist, instance):
        """Top-level clock port of a flop, through the partition boundary."""
        port, inverted = self.clock_root(netlist, netlist.pins[instance].get("CLK"))
        for parent, partition in reversed(stack):
            net = parent.pins[partition].get(port)
            if net is None:
                raise ChainError(f"{partition}: clock pin {port} is unconnected")
            port, more = self.clock_root(parent, net)
            inverted ^= more
        return port, inverted

    def trace(self, chain):
        """Walks chain k back from scan_out[k] to scan_in[k], through the partitions."""
        netlist = self.top
        net = f"scan_out[{chain}]"
        reached = net
        stack = []
        flops = []
        inverters = 0
        partitions = []
        clocks = set()
        limit = 4 * sum(len(level.masters) for level in self.levels.values())
        for _ in range(limit):
            where = "/".join([partition for _, partition in stack] + [""])
            if net is None or net.startswith("<constant>"):
                raise ChainError(f"chain {chain} is cut at {reached}, which is open or tied, "
                                 f"{len(flops)} flops from scan_out[{chain}]")
            if net not in netlist.drivers:
                raise ChainError(f"chain {chain} is cut at {reached}: {where}{net} has no driver, "
                                 f"{len(flops)} flops from scan_out[{chain}]")
            instance, pin = netlist.drivers[net]
            if instance == "<assign>":
                net = pin
                continue

            # leaving a partition by its scan input, or reaching the top's
            if instance == PORT:
                if not stack:
                    break
                parent, partition = stack.pop()
                partitions.insert(0, {"instance": partition, "chain": pin, "flops": len(flops) - entered})
                reached = f"{partition} {pin}"
                netlist = parent
                net = parent.pins[partition].get(pin)
                continue

            # entering a partition by its scan output
            master = netlist.masters[instance]
            if master in PARTITIONS:
                stack.append((netlist, instance))
                entered = len(flops)
                reached = f"{instance} {pin}"
                netlist = self.levels[master]
                net = pin
                continue

            name = where + instance
            if SCAN_FLOP.match(master):
                clock, inverted = self.flop_clock(stack, netlist, instance)
                if inverted:
                    raise ChainError(f"chain {chain}: flop {name} takes an inverted clock")
                clocks.add(clock)
                flops.append(name)
                reached = f"{name} SI"
                net = netlist.pins[instance].get("SI")
            elif INVERTER.match(master) or BUFFER.match(master):
                if INVERTER.match(master):
                    inverters += 1
                reached = f"{name} A"
                net = netlist.pins[instance].get("A")
            else:
                raise ChainError(f"chain {chain} passes through {master} {name}")
        else:
            raise ChainError(f"chain {chain} loops")

        if pin != f"scan_in[{chain}]":
            raise ChainError(f"chain {chain} starts at {pin}, not at scan_in[{chain}]")
        if not flops:
            raise ChainError(f"chain {chain} holds no flop")
        if len(clocks) != 1:
            raise ChainError(f"chain {chain} mixes clocks: {sorted(clocks)}")
        clock = clocks.pop()
        if clock != CHAIN_CLOCKS.get(chain, "core_clk"):
            raise ChainError(f"chain {chain} is shifted by {clock}, not {CHAIN_CLOCKS.get(chain, 'core_clk')}")
        flops.reverse()
        return {
            "chain": chain,
            "flops": len(flops),
            "inverters": inverters,
            "inverting": (len(flops) + inverters) % 2 == 1,
            "clock": clock,
            "partitions": partitions,
            "order": flops,
        }

    def scan_flop_count(self):
        count = sum(1 for master in self.top.masters.values() if SCAN_FLOP.match(master))
        for master in self.partition_instances().values():
            count += sum(1 for cell in self.levels[master].masters.values() if SCAN_FLOP.match(cell))
        return count


# Cell models

class Library:
    """Cell and macro models. The platform models RVT cells only, so LVT and
    SLVT cells are wrapped around their RVT twins in a file of our own."""

    def __init__(self):
        self.files = []
        self.outputs = {}
        self.sources = {}
        self.ranges = {}
        self.variants = {}
        for name in CELL_FILES:
            path = CELLS / name
            if not path.is_file():
                raise ChainError(f"cell model missing: {path}")
            self.read(path)
        models = sorted(MODELS.glob("*.sv"))
        if not models:
            raise ChainError(f"no macro models in {MODELS}")
        for path in models:
            self.read(path)

    def read(self, path):
        found = module_outputs(path.read_text())
        for module in found:
            self.sources[module] = path
        self.outputs.update(found)
        self.files.append(path)

    def pin_outputs(self, master):
        if master in self.outputs:
            return self.outputs[master]
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if base == master or base not in self.outputs:
            raise ChainError(f"no model for cell {master}")
        self.variants[master] = base
        self.outputs[master] = self.outputs[base]
        return self.outputs[master]

    def write_variants(self, path):
        lines = [f"// Generated by scripts/{pathlib.Path(__file__).name}: LVT and SLVT cells on the RVT models", ""]
        for master, base in sorted(self.variants.items()):
            text = self.sources[base].read_text()
            match = re.search(rf"\bmodule\s+{base}\s*(?:\(([^)]*)\))?\s*;", text)
            pins = [re.findall(r"\w+", item)[-1] for item in (match.group(1) or "").split(",") if item.strip()]
            if not pins:
                lines += [f"module {master};", "endmodule", ""]
                continue
            lines.append(f"module {master} ({', '.join(pins)});")
            for pin in pins:
                lines.append(f"  {'output' if pin in self.outputs[base] else 'input'} {pin};")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            lines += [f"  {base} rvt ({connections});", "endmodule", ""]
        path.write_text("\n".join(lines))
        self.files.append(path)


# Build and run

def run_logged(command, log, timeout, environment=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                   env=environment, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - start


def tail(path, count=20):
    return "\n".join(pathlib.Path(path).read_text(errors="replace").splitlines()[-count:])


def judge(log, expected):
    """Reads the bench's per-chain lines and holds them to the traced chains."""
    text = pathlib.Path(log).read_text(errors="replace")
    seen = {}
    problems = []
    filling = {}
    for match in re.finditer(r"^chain (\d+): (\d+) flops, (inverting|non-inverting), (\w+), "
                             r"(\d+) unknown while filling, (\d+) bits checked, pass$", text, re.M):
        seen[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverting", match.group(4))
        filling[int(match.group(1))] = int(match.group(5))
    failed = set()
    for match in re.finditer(r"^chain (\d+):.*FAIL$", text, re.M):
        failed.add(int(match.group(1)))
        problems.append(match.group(0))
    for item in expected:
        chain = item["chain"]
        if chain in failed:
            continue
        if chain not in seen:
            problems.append(f"chain {chain}: no passing line from the bench")
        elif seen[chain] != (item["flops"], item["inverting"], item["clock"]):
            problems.append(f"chain {chain}: bench reports {seen[chain]}, traced "
                            f"{(item['flops'], item['inverting'], item['clock'])}")
        # An open scan input shows as X only where the flops start unknown.
        elif item["flops"] > 1 and filling[chain] == 0:
            problems.append(f"chain {chain}: no unknown output while filling, so the flops did not start at X")
    closing = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not closing:
        problems.append("the bench printed no closing count")
    elif int(closing.group(1)) != len(expected) or int(closing.group(2)) != 0:
        problems.append(f"bench closing line: {closing.group(0)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/scan", help="output folder")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="take this level's netlist instead of build/LEVEL/final/LEVEL.v")
    parser.add_argument("--expect", help="chains.json of an earlier trace, used instead of tracing these netlists")
    parser.add_argument("--seed", type=int, default=1, help="pattern and simulator seed")
    parser.add_argument("--trace-only", action="store_true", help="trace and write the chain table only")
    parser.add_argument("--jobs", type=int, default=4, help="simulator threads")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for each of build and run")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    netlists = {level: ROOT / f"build/{level}/final/{level}.v" for level in PARTITIONS + [TOP]}
    for item in args.netlist:
        level, _, path = item.partition("=")
        if level not in netlists:
            print(f"FAIL: unknown level {level}")
            return 1
        netlists[level] = pathlib.Path(path).resolve()
    started = time.monotonic()

    # netlists and models
    try:
        missing = [str(path) for path in list(netlists.values()) + [BENCH, SIMULATOR] if not path.is_file()]
        if missing:
            raise ChainError("missing: " + ", ".join(missing))
        stamps = {}
        for level, path in netlists.items():
            stamps[level] = (path.stat().st_mtime, path.stat().st_size)
            print(f"{level}: {path} ({time.ctime(stamps[level][0])})")
        library = Library()
        design = Design(netlists, library)
        library.write_variants(build / "cell_variants.v")
        scan_flops = design.scan_flop_count()

        # chains
        if args.expect:
            try:
                expected = json.loads(pathlib.Path(args.expect).read_text())["chains"]
            except (OSError, ValueError, KeyError) as error:
                raise ChainError(f"cannot read {args.expect}: {error}")
            print(f"chains taken from {args.expect}")
        else:
            expected = [design.trace(chain) for chain in range(CHAINS)]
    except ChainError as error:
        print(f"FAIL: {error}")
        return 1
    trace_time = time.monotonic() - started

    print(f"{'chain':>5} {'clock':>8} {'flops':>6} {'inverters':>9} {'polarity':>13}  through")
    for item in expected:
        parts = ", ".join(f"{part['instance']} {part['chain']}" for part in item["partitions"]) or "top"
        polarity = "inverting" if item["inverting"] else "non-inverting"
        print(f"{item['chain']:>5} {item['clock']:>8} {item['flops']:>6} {item['inverters']:>9} {polarity:>13}  {parts}")
    on_chains = sum(item["flops"] for item in expected)
    print(f"scan flops: {scan_flops}, on chains: {on_chains}")
    print(f"read and trace: {trace_time:.0f} s")

    generator = f"scripts/{pathlib.Path(__file__).name}"
    if not args.expect:
        record = {"generator": generator, "netlists": {level: str(path) for level, path in netlists.items()},
                  "chains": expected}
        (build / "chains.json").write_text(json.dumps(record, indent=1) + "\n")
    table = build / "chains.txt"
    lines = [f"# Generated by {generator}", "# chain, flops, inverting, clock (0 core_clk, 1 apb_clk)"]
    for item in expected:
        lines.append(f"{item['chain']} {item['flops']} {int(item['inverting'])} {CLOCKS.index(item['clock'])}")
    table.write_text("\n".join(lines) + "\n")
    if scan_flops != on_chains and not args.expect:
        print(f"FAIL: {scan_flops - on_chains} scan flops lie on no chain")
        return 1
    if args.trace_only:
        return 0

    # build
    files = build / "files.f"
    lines = [f"// Generated by {generator}", str(BENCH)]
    lines += [str(path) for path in library.files]
    lines += [str(netlists[level]) for level in PARTITIONS + [TOP]]
    files.write_text("\n".join(lines) + "\n")
    environment = dict(os.environ, THREADS=str(args.jobs))
    command = [str(SIMULATOR), "build", str(files), "scan_shift_tb"]
    code, build_time = run_logged(command, build / "build.log", args.timeout, environment)
    print(f"build: {build_time:.0f} s")
    if code != 0:
        print(tail(build / "build.log"))
        print("FAIL: the bench did not build" + (" (time-out)" if code is None else ""))
        return 1

    # run
    # Layouts may be rewritten by another run meanwhile, and the trace would
    # then no longer match the simulated netlist. The run reads them again,
    # so they are compared after it.
    command = [str(SIMULATOR), "run", str(files), "scan_shift_tb", str(args.seed),
               f"+expect={table}", f"+seed={args.seed}"]
    code, run_time = run_logged(command, build / "run.log", args.timeout, environment)
    print(f"run: {run_time:.0f} s")
    for level, path in netlists.items():
        if not path.is_file() or (path.stat().st_mtime, path.stat().st_size) != stamps[level]:
            print(f"FAIL: {path} changed during the simulation")
            return 1
    print(tail(build / "run.log", CHAINS + 5))
    problems = judge(build / "run.log", expected)
    if code != 0:
        problems.append("the bench exited with " + ("a time-out" if code is None else f"code {code}"))
    print(f"total: {time.monotonic() - started:.0f} s")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    print(f"PASS: {len(expected)} chains, {on_chains} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
