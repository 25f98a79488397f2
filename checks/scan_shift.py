#!/usr/bin/env python3
"""Scan shift simulation through every chain of a routed netlist."""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
BENCH_DIR = REPO / "tb" / "scan"

PASS, FAIL, UNUSABLE = 0, 1, 2

CONTROL_PORTS = ("clk", "ring_clk", "scan_en", "test_mode", "rst_n", "ring_rst_n")
REQUIRED_PORTS = ("clk", "scan_en", "scan_in", "scan_out")

# A wrong lag or source is only told apart from chance over this many bits.
MIN_OVERLAP = 64
EXTRA_CYCLES = 200


class Unusable(Exception):
    pass


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Chain reports

CHAIN_LINE = re.compile(
    r"chain (\d+)(?: \((\w+)\))?: (\d+) flops, ([0-9.]+) um, from (\S+) to (\S+)")


def unescape(name):
    return name.replace("\\", "")


def read_chain_report(path, shown=None):
    shown = shown or path
    if not path.is_file():
        raise Unusable(f"{shown}: no such chain report")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.fullmatch(line.strip())
        if not match:
            raise Unusable(f"{shown}:{number}: cannot read chain line '{line.strip()}'")
        index = int(match[1])
        if index in chains:
            raise Unusable(f"{shown}:{number}: chain {index} given twice")
        flops = int(match[3])
        if flops == 0:
            raise Unusable(f"{shown}:{number}: chain {index} has no flops")
        chains[index] = {
            "clock": match[2],
            "flops": flops,
            "first": unescape(match[5]),
            "last": unescape(match[6]),
        }
    if not chains:
        raise Unusable(f"{shown}: no chains")
    return chains


# Netlists

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>\S)
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.loads = None
        self.scan_outs = None

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if lsb >= msb else -1
        return [f"{name}[{i}]" for i in range(lsb, msb - step, -step)]

    def index_loads(self):
        self.scan_outs = {bit: i for i, bit in enumerate(self.port_bits("scan_out"))}
        self.loads = {}
        for number, (cell, name, pins) in enumerate(self.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((number, pin, position))


def constant_bits(text):
    size, _, rest = text.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ" else f"{int(c, 16):04b}" for c in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{b.lower()}" for b in bits]


class NetlistParser:
    def __init__(self, path, shown):
        self.path = shown
        self.tokens = [m.group() for m in TOKEN.finditer(path.read_text()) if m.lastgroup != "space"]
        self.at = 0

    def error(self, message):
        raise Unusable(f"{self.path}: {message} near token {self.at} '{self.peek()}'")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ""

    def next(self):
        token = self.peek()
        self.at += 1
        return token

    def expect(self, token):
        if self.next() != token:
            self.at -= 1
            self.error(f"expected '{token}'")

    def range(self):
        if self.peek() != "[":
            return None, None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def names(self):
        names = [self.next()]
        while self.peek() == ",":
            self.next()
            names.append(self.next())
        self.expect(";")
        return names

    def expression(self, module):
        token = self.next()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.next()
                bits += self.expression(module)
            self.expect("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = 1 if low >= high else -1
            return [f"{token}[{i}]" for i in range(high, low + step, step)]
        if token in module.ports:
            return module.port_bits(token)[::-1]
        if token in module.vectors:
            msb, lsb = module.vectors[token]
            step = 1 if lsb >= msb else -1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        return [token]

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.next()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
            # Bits of a pin are kept from its least significant one up.
            pins[pin] = bits[::-1]
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances.append((cell, name, pins))

    def module(self):
        module = Module(self.next())
        self.expect("(")
        while self.peek() != ")":
            token = self.next()
            if token in ("input", "output", "inout"):
                self.error("ANSI port lists are not read")
            if token != ",":
                module.port_order.append(token)
        self.expect(")")
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                msb, lsb = self.range()
                for name in self.names():
                    module.ports[name] = (token, msb, lsb)
            elif token == "wire":
                msb, lsb = self.range()
                for name in self.names():
                    if msb is not None:
                        module.vectors[name] = (msb, lsb)
            elif token in ("assign", "reg", "always", "initial", ""):
                self.at -= 1
                self.error("only structural netlists are read")
            else:
                self.instance(module, token)

    def parse(self):
        modules = {}
        while self.at < len(self.tokens):
            if self.next() != "module":
                self.at -= 1
                self.error("expected 'module'")
            module = self.module()
            missing = [p for p in module.port_order if p not in module.ports]
            if missing:
                self.error(f"module {module.name} declares no direction for {', '.join(missing)}")
            modules[module.name] = module
        return modules


def read_netlists(paths, shown):
    modules = {}
    for path, original in zip(paths, shown):
        for name, module in NetlistParser(path, original).parse().items():
            if name in modules:
                raise Unusable(f"{original}: module {name} defined twice")
            modules[name] = module
    return modules


# Chain tracing
# The trace walks the netlist from each scan input through buffers and
# inverters only. It counts the inverting stages for the expected polarity
# and confirms the chain's ends and order. Expected lengths come from the
# chain reports alone.

CELL_NAME = re.compile(r"(?P<base>\w+?)_ASAP7_75t_(?P<flavour>[A-Z]+)")


def cell_kind(cell):
    match = CELL_NAME.fullmatch(cell)
    if not match:
        return None
    base = match["base"]
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("SDFH"):
        return "scan_flop"
    return "other"


def follow(module, net, blocks):
    ends = []
    seen = set()
    stack = [(net, 0)]
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in module.scan_outs:
            ends.append(("port", module.scan_outs[net], inversions))
        for number, pin, position in module.loads.get(net, ()):
            cell, _, pins = module.instances[number]
            kind = cell_kind(cell)
            if kind in ("buffer", "inverter") and pin == "A":
                stack.append((pins["Y"][0], inversions + (kind == "inverter")))
            elif kind == "scan_flop" and pin == "SI":
                ends.append(("flop", number, inversions))
            elif cell in blocks and pin == "scan_in":
                ends.append(("block", (number, position), inversions))
    return ends


def trace_chain(module, index, blocks):
    """Flops, inverters and block chains from scan_in[index] to its scan_out."""
    net = module.port_bits("scan_in")[index]
    trace = {"flops": [], "inverters": 0, "blocks": [], "out": None, "error": None}
    visited = set()
    while True:
        ends = follow(module, net, blocks)
        if len(ends) != 1:
            where = trace["flops"][-1] if trace["flops"] else f"scan_in[{index}]"
            trace["error"] = f"{len(ends)} scan loads after {where}"
            return trace
        kind, item, inversions = ends[0]
        trace["inverters"] += inversions
        if kind == "port":
            trace["out"] = item
            return trace
        if kind == "flop":
            if item in visited:
                trace["error"] = f"loop at {module.instances[item][1]}"
                return trace
            visited.add(item)
            trace["flops"].append(unescape(module.instances[item][1]))
            net = module.instances[item][2]["QN"][0]
        else:
            number, position = item
            cell, name, pins = module.instances[number]
            trace["blocks"].append((unescape(name), cell, position))
            net = pins["scan_out"][position]


# Spare flops are scan flops that stand on no chain until a fix takes them.
SPARE_PREFIX = "spare_"


def scan_flops(module):
    """Names of the functional scan flops and of the spare ones."""
    functional, spares = [], []
    for cell, name, _ in module.instances:
        if cell_kind(cell) == "scan_flop":
            (spares if unescape(name).startswith(SPARE_PREFIX) else functional).append(unescape(name))
    return functional, spares


# Expected chains

INSTANCE_NUMBER = re.compile(r".*?_(\d+)$")


def plan_chains(design, modules, report, block_reports, census):
    """Expected length and polarity of every chain, and any problems found."""
    module = modules[design]
    for port in REQUIRED_PORTS:
        if port not in module.ports:
            raise Unusable(f"{design} has no port {port}")
    width = len(module.port_bits("scan_in"))
    if len(module.port_bits("scan_out")) != width:
        raise Unusable(f"{design}: scan_in and scan_out differ in width")
    for chain in report.values():
        if chain["clock"] and chain["clock"] not in ("clk", "ring_clk"):
            raise Unusable(f"clock {chain['clock']} is not one the bench drives")
        if chain["clock"] and chain["clock"] not in module.ports:
            raise Unusable(f"{design} has no clock port {chain['clock']}")

    problems = []
    block_plans = {}
    block_instances = {}
    for block, block_report in block_reports.items():
        if block not in modules:
            raise Unusable(f"no netlist defines {block}")
        block_plans[block], block_problems = plan_chains(block, modules, block_report, {}, census)
        problems += [f"{block}: {p}" for p in block_problems]
        for number, (cell, name, pins) in enumerate(module.instances):
            if cell == block:
                match = INSTANCE_NUMBER.fullmatch(unescape(name))
                if not match:
                    raise Unusable(f"instance {name} of {block} has no number")
                block_instances[int(match[1])] = (unescape(name), block)

    module.index_loads()
    plans = {}
    for index in range(width):
        trace = trace_chain(module, index, block_reports)
        plan = {"index": index, "trace": trace, "issues": []}
        if trace["error"]:
            plan["issues"].append(trace["error"])
        elif trace["out"] != index:
            plan["issues"].append(f"trace ends at scan_out[{trace['out']}]")

        if index in report:
            chain = report[index]
            plan.update(source="chain report", clock=chain["clock"] or "clk", flops=chain["flops"])
            if trace["blocks"]:
                plan["issues"].append(f"trace passes {trace['blocks'][0][0]}")
            if not trace["error"]:
                if len(trace["flops"]) != chain["flops"]:
                    plan["issues"].append(f"trace finds {len(trace['flops'])} flops")
                elif (trace["flops"][0], trace["flops"][-1]) != (chain["first"], chain["last"]):
                    plan["issues"].append("trace ends at other flops than the report")
            plan["inverted"] = None if trace["error"] else (chain["flops"] + trace["inverters"]) % 2 == 1
        else:
            # Chain 4t + j of the level is chain j of tile t (the integration
            # notes, section Scan), and likewise for any block.
            owner = None
            for block in block_reports:
                per_instance = len(block_plans[block])
                number, position = divmod(index, per_instance)
                if block_instances.get(number, (None, None))[1] == block:
                    owner = (block_instances[number][0], block, position)
                    break
            if owner is None:
                plan.update(source=None, clock="clk", flops=None, inverted=None)
                plans[index] = plan
                continue
            name, block, position = owner
            inner = block_plans[block][position]
            plan.update(source=f"{name} chain {position}", clock="clk", flops=inner["flops"])
            if trace["flops"]:
                plan["issues"].append(f"trace finds {len(trace['flops'])} flops outside {name}")
            if not trace["error"] and trace["blocks"] != [(name, block, position)]:
                passed = ", ".join(f"{n} chain {p}" for n, _, p in trace["blocks"]) or "no block"
                plan["issues"].append(f"trace passes {passed}")
            if inner["inverted"] is None or trace["error"]:
                plan["inverted"] = None
            else:
                plan["inverted"] = inner["inverted"] != (trace["inverters"] % 2 == 1)
            if inner["issues"]:
                plan["issues"].append(f"{block} chain {position}: {'; '.join(inner['issues'])}")
        plans[index] = plan

    extra = sorted(set(report) - set(range(width)))
    if extra:
        problems.append(f"report names chains {extra} beyond scan_in[{width - 1}:0]")
    chained = sum(chain["flops"] for chain in report.values())
    functional, spares = scan_flops(module)
    if chained != len(functional):
        problems.append(f"{design} holds {len(functional)} functional scan flops, its chain report {chained}")
    chain_of = {}
    for index, plan in plans.items():
        for name in plan["trace"]["flops"]:
            chain_of[name] = index
    spares_on = [name for name in spares if name in chain_of]
    for name in spares_on:
        problems.append(f"spare flop {name} is on chain {chain_of[name]}")
    # A trace that stopped early leaves its chain's flops unknown, and that
    # chain fails anyway.
    traced = all(not plan["trace"]["error"] for plan in plans.values())
    off = [name for name in functional if name not in chain_of] if traced else []
    if off:
        problems.append(f"{len(off)} functional scan flops on no chain, {', '.join(off[:3])}"
                        + (" and more" if len(off) > 3 else ""))
    census[design] = {"functional": len(functional), "chained": chained, "traced": len(chain_of) if traced else None,
                      "spares_off": [name for name in spares if name not in chain_of], "spares_on": spares_on}
    return plans, problems


# Cell models

def prepare_models(work, kit_files, own_files, netlist_modules):
    """Run-time copies of the kit's models, with every flavour the netlists use."""
    used = set()
    for module in netlist_modules.values():
        used.update(cell for cell, _, _ in module.instances)
    used -= set(netlist_modules)

    model_dir = work / "models"
    model_dir.mkdir(parents=True, exist_ok=True)
    texts = {}
    for path in kit_files:
        if not path.is_file():
            raise Unusable(f"{path}: no such cell model file")
        texts[path.name] = path.read_text()
    if not texts:
        raise Unusable("no cell model files given")

    module_line = re.compile(r"^\s*module\s+(\w+)", re.M)
    defined = {}
    for name, text in texts.items():
        for cell in module_line.findall(text):
            defined[cell] = name
    kit_flavours = {CELL_NAME.fullmatch(c)["flavour"] for c in defined if CELL_NAME.fullmatch(c)}
    if len(kit_flavours) != 1:
        raise Unusable(f"cell model files hold flavours {sorted(kit_flavours)}, expected one")
    kit_flavour = kit_flavours.pop()
    wanted = {CELL_NAME.fullmatch(c)["flavour"] for c in used if CELL_NAME.fullmatch(c)}

    files = []
    for name, text in texts.items():
        target = model_dir / name
        target.write_text(text)
        files.append(target)
        # The other flavours share the kit's functions, so they are the same
        # models under the flavour's suffix.
        for flavour in sorted(wanted - {kit_flavour}):
            renamed = re.sub(rf"\b(\w+_ASAP7_75t_){kit_flavour}\b", rf"\g<1>{flavour}", text)
            target = model_dir / name.replace(f"_{kit_flavour}VT_", f"_{flavour}VT_")
            if target.name == name:
                target = model_dir / f"{flavour}_{name}"
            target.write_text(renamed)
            files.append(target)
            for cell in module_line.findall(renamed):
                defined[cell] = target.name

    for path in own_files:
        if not path.is_file():
            raise Unusable(f"{path}: no such model file")
        for cell in module_line.findall(path.read_text()):
            defined[cell] = path.name
        files.append(path)

    missing = sorted(used - set(defined))
    if missing:
        raise Unusable(f"no model for {', '.join(missing)}")

    sequential = set()
    for text in [p.read_text() for p in files]:
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            if re.search(r"\baltos_(dff|latch)", match[2]):
                sequential.add(match[1])
    return files, sorted(used & sequential)


def write_cell_set(path, cells):
    lines = ["// Generated by the scan shift check", "module scan_cell_set (",
             "  input logic clk, d, se, si, ena, check_high, check_low", ");", ""]
    for number, cell in enumerate(cells):
        base = CELL_NAME.fullmatch(cell)["base"]
        out = f"out_{number}"
        if base.startswith("SDFH"):
            lines += [f"  wire {out};",
                      f"  {cell} u_cell_{number} (.QN({out}), .D(d), .SE(se), .SI(si), .CLK(clk));",
                      f"  scan_flop_probe #(.CELL(\"{cell}\")) u_probe_{number} (.clk(clk), .d(d), .se(se),"
                      f" .si(si), .qn({out}), .check_high(check_high), .check_low(check_low));"]
        elif base.startswith("ICG"):
            lines += [f"  wire {out};",
                      f"  {cell} u_cell_{number} (.GCLK({out}), .ENA(ena), .SE(se), .CLK(clk));",
                      f"  clock_gate_probe #(.CELL(\"{cell}\")) u_probe_{number} (.clk(clk), .ena(ena), .se(se),"
                      f" .gclk({out}), .check_high(check_high), .check_low(check_low));"]
        else:
            raise Unusable(f"no behaviour check for the sequential cell {cell}")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


# Stimulus and bench

def prbs31(seed, length):
    """Bits of x^31 + x^28 + 1 from a nonzero state, first bit lowest."""
    state = seed & 0x7FFFFFFF or 1
    value = 0
    for n in range(length):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        value |= bit << n
    return value


def chain_seed(index):
    # Spread the seeds so that no two chains carry near shifts of one sequence.
    return (0x9E3779B9 * (index + 1)) >> 1 & 0x7FFFFFFF


def write_bench(work, design, module, cycles, period_ns, stimuli):
    width = len(stimuli)
    stimulus_file = work / "stimulus.mem"
    response_file = work / "response.txt"
    with stimulus_file.open("w") as out:
        for n in range(cycles):
            out.write("".join("1" if stimuli[k] >> n & 1 else "0" for k in reversed(range(width))) + "\n")
    if response_file.exists():
        response_file.unlink()

    config = work / "scan_shift_config.sv"
    config.write_text("\n".join([
        "// Generated by the scan shift check",
        "package scan_shift_config;",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam real PERIOD_NS = {period_ns:.3f};",
        f"  localparam string STIMULUS_FILE = \"{stimulus_file}\";",
        f"  localparam string RESPONSE_FILE = \"{response_file}\";",
        "endpackage", ""]))

    lines = ["// Generated by the scan shift check", "`timescale 1ns/1ps", "module scan_shift_dut ("]
    lines += [f"  input logic {name}," for name in CONTROL_PORTS]
    lines += [f"  input logic [{width - 1}:0] scan_in,", f"  output wire [{width - 1}:0] scan_out", ");", ""]
    connections = []
    for name in module.port_order:
        direction = module.ports[name][0]
        if name in CONTROL_PORTS or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines += [f"  {design} u_netlist (", ",\n".join(connections), "  );", "", "endmodule", ""]
    wrapper = work / "scan_shift_dut.sv"
    wrapper.write_text("\n".join(lines))
    return config, wrapper, response_file


def read_response(path, width, cycles):
    if not path.is_file():
        raise Unusable(f"{path}: the simulation wrote no response")
    lines = path.read_text().split()
    if len(lines) != cycles:
        raise Unusable(f"{path}: {len(lines)} cycles recorded, expected {cycles}")
    values = [0] * width
    known = [0] * width
    for n, line in enumerate(lines):
        if len(line) != width or set(line) - set("01xzXZ"):
            raise Unusable(f"{path}: cannot read cycle {n}")
        for k in range(width):
            char = line[width - 1 - k]
            if char in "01":
                known[k] |= 1 << n
                values[k] |= (char == "1") << n
    return values, known


# Simulation

def simulate(command, top, files, work, name, timeout):
    if "{top}" not in command or "{files}" not in command:
        raise Unusable("the simulator command must hold {top} and {files}")
    file_list = work / f"{name}.f"
    file_list.write_text("\n".join(str(f) for f in files) + "\n")
    arguments = shlex.split(command.replace("{top}", top).replace("{files}", str(file_list)))
    time_file = work / f"{name}.time"
    if Path("/usr/bin/time").is_file():
        arguments = ["/usr/bin/time", "-v", "-o", str(time_file)] + arguments
    log = work / f"{name}.log"
    start = time.monotonic()
    try:
        with log.open("w") as out:
            status = subprocess.run(arguments, cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Unusable(f"{name} simulation passed {timeout} s, see {log}")
    except OSError as error:
        raise Unusable(f"{name} simulation did not start: {error}")
    usage = {"wall_s": round(time.monotonic() - start, 1)}
    if time_file.is_file():
        text = time_file.read_text()
        match = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
        if match:
            usage["peak_mb"] = round(int(match[1]) / 1024)
        match = re.search(r"User time \(seconds\): ([0-9.]+)", text)
        if match:
            usage["user_s"] = float(match[1])
    if status != 0:
        tail = "".join(log.read_text().splitlines(True)[-15:])
        raise Unusable(f"{name} simulation exited {status}, see {log}\n{tail}")
    return log, usage


# Judgement

def find_match(values, known, stimuli, cycles, first_source):
    """Source, lag and polarity of the sequence seen at one output."""
    full = (1 << cycles) - 1
    order = [first_source] + [s for s in range(len(stimuli)) if s != first_source]
    for source in order:
        for lag in range(cycles - MIN_OVERLAP + 1):
            window = full & ~((1 << lag) - 1)
            if known & window != window:
                continue
            difference = ((stimuli[source] << lag) ^ values) & window
            if difference == 0:
                return source, lag, False
            if difference == window:
                return source, lag, True
    return None


def judge(plan, values, known, stimuli, cycles):
    index = plan["index"]
    result = {"chain": index, "source": plan["source"], "clock": plan["clock"],
              "expected": plan["flops"], "inverted_expected": plan["inverted"],
              "seen": None, "inverted_seen": None, "from": None, "reasons": [],
              "issues": list(plan["issues"])}
    if plan["flops"] is None:
        result["reasons"].append("in no chain report")
    else:
        filled = ((1 << cycles) - 1) & ~((1 << plan["flops"]) - 1)
        if known & filled != filled:
            first_unknown = next(n for n in range(plan["flops"], cycles) if not known >> n & 1)
            result["reasons"].append(f"x at cycle {first_unknown}")
    match = find_match(values, known, stimuli, cycles, index)
    if match is None:
        result["reasons"].append("no match")
    else:
        source, lag, inverted = match
        result.update(seen=lag, inverted_seen=inverted, **{"from": source})
        if source != index:
            result["reasons"].append(f"carries scan_in[{source}]")
        if plan["flops"] is not None and lag != plan["flops"]:
            result["reasons"].append("length")
        if plan["inverted"] is not None and inverted != plan["inverted"]:
            result["reasons"].append("polarity")
    if plan["flops"] is not None and plan["inverted"] is None:
        result["reasons"].append("polarity unknown")
    if result["issues"]:
        result["reasons"].append("trace")
    result["verdict"] = "FAIL" if result["reasons"] else "PASS"
    return result


def polarity(inverted):
    return {None: "-", False: "true", True: "inverted"}[inverted]


def print_table(results):
    print(f"{'chain':>5}  {'source':<18} {'clock':<8} {'length':>6} {'seen':>6}  {'polarity':<9}"
          f" {'seen':<9} verdict")
    for r in results:
        expected = "-" if r["expected"] is None else r["expected"]
        seen = "-" if r["seen"] is None else r["seen"]
        why = f" ({', '.join(r['reasons'])})" if r["reasons"] else ""
        print(f"{r['chain']:>5}  {r['source'] or '-':<18} {r['clock']:<8} {expected:>6} {seen:>6}"
              f"  {polarity(r['inverted_expected']):<9} {polarity(r['inverted_seen']):<9} {r['verdict']}{why}")
        for issue in r["issues"]:
            print(f"{'':>7}trace: {issue}")


def snapshot(paths, work):
    """Copies of the inputs, so that a rebuild during the run cannot mix versions."""
    inputs = work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    copies = []
    for number, path in enumerate(paths):
        if not path.is_file():
            raise Unusable(f"{path}: no such file")
        copy = inputs / f"{number}_{path.name}"
        shutil.copyfile(path, copy)
        copies.append(copy)
    return copies


def run(args):
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    command = args.sim or os.environ.get("SCAN_SHIFT_SIM")
    if not command:
        raise Unusable("no simulator command (--sim or SCAN_SHIFT_SIM)")

    if any("=" not in item for item in args.block):
        raise Unusable("--block takes MODULE=REPORT")
    blocks = dict(item.split("=", 1) for item in args.block)
    originals = list(args.netlist) + [args.chains] + [Path(p) for p in blocks.values()]
    copies = snapshot(originals, work)
    netlists = copies[:len(args.netlist)]
    report_copy = copies[len(args.netlist)]
    block_copies = dict(zip(blocks, copies[len(args.netlist) + 1:]))
    inputs = {str(path): sha256(copy) for path, copy in zip(originals, copies)}

    modules = read_netlists(netlists, args.netlist)
    if args.design not in modules:
        raise Unusable(f"no netlist defines {args.design}")
    report = read_chain_report(report_copy, args.chains)
    block_reports = {block: read_chain_report(path, blocks[block]) for block, path in block_copies.items()}
    census = {}
    plans, problems = plan_chains(args.design, modules, report, block_reports, census)

    model_files, sequential = prepare_models(work, args.cell_models, [p.resolve() for p in args.model], modules)
    cells = sorted(set(sequential) | set(args.check_cell))
    write_cell_set(work / "scan_cell_set.sv", cells)
    _, cell_usage = simulate(command, "scan_cell_tb",
                             model_files + [work / "scan_cell_set.sv", BENCH_DIR / "scan_cell_tb.sv"],
                             work, "cells", args.timeout)
    print(f"cell models: {', '.join(cells)} behave as the shift needs")

    module = modules[args.design]
    width = len(plans)
    longest = max((p["flops"] or 0) for p in plans.values())
    cycles = longest + EXTRA_CYCLES
    stimuli = [prbs31(chain_seed(k), cycles) for k in range(width)]
    config, wrapper, response_file = write_bench(work, args.design, module, cycles, args.period_ns, stimuli)
    files = [config, BENCH_DIR / "scan_shift_tb.sv", wrapper] + netlists + model_files
    log, usage = simulate(command, "scan_shift_tb", files, work, "shift", args.timeout)
    if f"scan shift: {cycles} cycles on {width} chains" not in log.read_text():
        raise Unusable(f"{log}: the bench did not finish")
    values, known = read_response(response_file, width, cycles)

    results = [judge(plans[k], values[k], known[k], stimuli, cycles) for k in range(width)]
    print(f"{args.design}: {width} chains, {cycles} shift cycles, at {args.period_ns:g} ns")
    print_table(results)
    for design, counts in census.items():
        traced = "-" if counts["traced"] is None else counts["traced"] - len(counts["spares_on"])
        print(f"{design}: {counts['functional']} functional scan flops, {traced} traced on the chains, "
              f"{counts['chained']} in the chain report; {len(counts['spares_off'])} spare flops off the chains"
              + (f": {' '.join(counts['spares_off'])}" if counts["spares_off"] else ""))
    for problem in problems:
        print(f"FAIL {problem}")
    failed = [r["chain"] for r in results if r["verdict"] == "FAIL"]
    usage_text = f"{usage['wall_s']} s"
    if "peak_mb" in usage:
        usage_text += f", {usage['peak_mb']} MB peak"
    print(f"simulation: {usage_text}")
    verdict = "FAIL" if failed or problems else "PASS"
    print(f"scan shift of {args.design}: {verdict}, {width - len(failed)} of {width} chains pass")

    summary = {"design": args.design, "verdict": verdict, "cycles": cycles, "period_ns": args.period_ns,
               "chains": results, "problems": problems, "flops": census, "inputs": inputs,
               "cells": cells, "usage": {"cells": cell_usage, "shift": usage}}
    (args.results or work / "results.json").write_text(json.dumps(summary, indent=1) + "\n")
    return PASS if verdict == "PASS" else FAIL


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="module of the level")
    parser.add_argument("--netlist", type=Path, action="append", required=True,
                        help="routed netlist, the level's and each block's")
    parser.add_argument("--chains", type=Path, required=True, help="the level's chain report")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=REPORT for each hardened block that carries chains")
    parser.add_argument("--cell-models", type=Path, nargs="+", required=True,
                        help="the kit's cell model files")
    parser.add_argument("--model", type=Path, action="append", default=[],
                        help="the project's own model file (macros, missing cells)")
    parser.add_argument("--check-cell", action="append", default=[],
                        help="a further cell for the model behaviour check")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--results", type=Path)
    parser.add_argument("--sim", help="simulator command with {top} and {files}, else SCAN_SHIFT_SIM")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation")
    args = parser.parse_args()
    try:
        return run(args)
    except Unusable as error:
        print(f"FAIL scan shift of {args.design} cannot run: {error}")
        return UNUSABLE
    except Exception:
        traceback.print_exc()
        print(f"FAIL scan shift of {args.design} cannot run: the check itself failed")
        return UNUSABLE


if __name__ == "__main__":
    sys.exit(main())
