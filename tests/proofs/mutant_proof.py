#!/usr/bin/env python3
"""Prove RTL mutants equal to the design at the ports of the unit that bounds them."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROOFS = ROOT / "tests" / "proofs"

UNIT_FILES = {
    "abt_fp32_sub": ["abt_fp32_sub.sv"],
    "abt_exp2": ["abt_exp2_table.sv", "abt_exp2.sv"],
    "abt_lane": ["abt_exp2_table.sv", "abt_fp32_sub.sv", "abt_exp2.sv", "abt_mul_bf16.sv", "abt_lane.sv"],
}
TILE_FILES = ["abt_clock_gate.sv"] + UNIT_FILES["abt_lane"] + ["abt_tile.sv"]

# The first two are the surviving mutants of the sign-off's list, and the two keep_all
# cases the surviving hand-made mutants of the keep_all synchronizer of release 1.2. The
# rest are observable and serve the self-test, among them sub_zero_3_stuck_0, which the
# bench's specials run kills since release 1.4.
CASES = {
    "sub_inf_3_stuck_0": {
        "patch": "tests/cases/sub_inf_3_stuck_0.patch",
        "unit": "abt_lane",
        "instance": "u_sub_x",
        "method": "saturation",
    },
    "sub_align_limit_27": {
        "patch": "tests/cases/sub_align_limit_27.patch",
        "unit": "abt_fp32_sub",
        "method": "equal",
    },
    "sub_zero_3_stuck_0": {
        "patch": "tests/cases/sub_zero_3_stuck_0.patch",
        "unit": "abt_lane",
        "instance": "u_sub_x",
        "method": "lane",
    },
    "keep_all_sync_reset_lost": {
        "patch": "tests/cases/keep_all_sync_reset_lost.patch",
        "design": ["eco/keep_all/rtl.patch"],
        "file": "abt_sync.sv",
        "unit": "u_keep_all_sync, the keep OR and abt_tile",
        "instance": "u_keep_all_sync",
        "method": "keep_all_tile",
    },
    "keep_all_sync_reset_inverted": {
        "patch": "tests/cases/keep_all_sync_reset_inverted.patch",
        "design": ["eco/keep_all/rtl.patch"],
        "file": "abt_sync.sv",
        "unit": "u_keep_all_sync, the keep OR and abt_tile",
        "instance": "u_keep_all_sync",
        "method": "keep_all_tile",
    },
    "sub_nan_3_stuck_0": {
        "patch": "tests/cases/sub_nan_3_stuck_0.patch",
        "unit": "abt_lane",
        "instance": "u_sub_x",
        "method": "saturation",
    },
    "sub_inf_3_stuck_0_alone": {
        "patch": "tests/cases/sub_inf_3_stuck_0.patch",
        "unit": "abt_fp32_sub",
        "method": "equal",
    },
    "keep_all_sync_q_inverted": {
        "patch": "tests/cases/keep_all_sync_q_inverted.patch",
        "design": ["eco/keep_all/rtl.patch"],
        "file": "abt_sync.sv",
        "unit": "u_keep_all_sync, the keep OR and abt_tile",
        "instance": "u_keep_all_sync",
        "method": "keep_all_tile",
    },
    "keep_all_sync_reset_lost_alone": {
        "patch": "tests/cases/keep_all_sync_reset_lost.patch",
        "design": ["eco/keep_all/rtl.patch"],
        "file": "abt_sync.sv",
        "unit": "abt_sync",
        "instance": "u_keep_all_sync",
        "method": "sync_ports",
    },
    "keep_all_late_sync_reset_lost": {
        "patch": "tests/cases/keep_all_sync_reset_lost.patch",
        "design": ["eco/keep_all/rtl.patch", "tests/cases/keep_all_late.patch"],
        "file": "abt_sync.sv",
        "unit": "u_keep_all_sync, the keep OR and abt_tile",
        "instance": "u_keep_all_sync",
        "method": "keep_all_tile",
    },
}

# The keep_all cases read release 1.2's RTL, rtl/ with the ECO's patch applied.
KEEP_ALL_TOP_FILES = ["abt_clock_gate.sv", "abt_sync.sv", "abt_ring_node.sv", "abt_reset_sync.sv", "abt_score_in.sv",
                      "abt_sram_256x64.sv", "abt_sram_128x64.sv", "abt_mask_store.sv", "abt_stat_store.sv",
                      "abt_grad_out.sv", "abt_tile.sv", "abt_top.sv"]
SRAM_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_128x64.v"]

PROVED = "proved"
FAILED = "not equivalent"
CHECK_FAILED = "failed"
UNDECIDED = "undecided"


class Run:
    def __init__(self, out, timeout):
        self.out = out
        self.timeout = timeout

    def command(self, args, log, cwd=None):
        """Run a tool, return (exit code or None on time-out, seconds, output)."""
        start = time.monotonic()
        try:
            done = subprocess.run(args, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True, timeout=self.timeout)
            status, output = done.returncode, done.stdout
        except subprocess.TimeoutExpired as expired:
            status = None
            output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            output += f"\ntimed out after {self.timeout} s\n"
        log.write_text(output)
        return status, time.monotonic() - start, output

    def yosys(self, name, lines):
        script = self.out / f"{name}.ys"
        script.write_text("\n".join(lines) + "\n")
        status, seconds, output = self.command(["yosys", "-q", "-s", str(script)], self.out / f"{name}.yosys.log")
        if status != 0:
            tail = "\n".join(output.strip().splitlines()[-5:])
            raise RuntimeError(f"yosys failed on {script}:\n{tail}")
        return seconds


def rtl_paths(rtl, files):
    return " ".join(str(rtl / name) for name in files)


# Combinational miters

def flatten_to_aiger(top):
    return [
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory_map",
        f"techmap -map {PROOFS / 'ff_to_wire.v'} t:$dff",
        "opt -mux_undef",
        "techmap",
        "opt -mux_undef",
        "aigmap",
    ]


def read_mutant(mutant_rtl):
    return [
        f"read_slang {mutant_rtl / 'abt_fp32_sub.sv'} --top abt_fp32_sub",
        "rename abt_fp32_sub abt_fp32_sub_mutant",
        "design -stash mutant",
    ]


def decode_counterexample(map_file, cex_file):
    names = {}
    for line in map_file.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "input":
            names[int(fields[1])] = (fields[3], int(fields[2]))
    words = {}
    for line in cex_file.read_text().splitlines():
        match = re.match(r"pi(\d+)@0=([01])", line)
        if match and int(match.group(1)) in names:
            name, bit = names[int(match.group(1))]
            words.setdefault(name, 0)
            words[name] |= int(match.group(2)) << bit
    words = {re.sub(r"^\\?(in_)?", "", name): value for name, value in words.items()}
    return ", ".join(f"{name}=0x{value:08x}" for name, value in sorted(words.items()) if name != "stage_clk")


def prove_miter(run, name, lines):
    """Prove the single output of a combinational design constant 0."""
    aiger = run.out / f"{name}.aig"
    map_file = run.out / f"{name}.map"
    cex_file = run.out / f"{name}.cex"
    cex_file.unlink(missing_ok=True)
    seconds = run.yosys(name, lines + [f"write_aiger -zinit -map {map_file} {aiger}"])
    status, solve, output = run.command(
        ["yosys-abc", "-c", f"read_aiger {aiger}; strash; iprove; write_cex -n {cex_file}"],
        run.out / f"{name}.abc.log")
    seconds += solve
    if status is None:
        return UNDECIDED, seconds, f"time-out after {run.timeout} s"
    if status == 0 and re.search(r"^UNSATISFIABLE", output, re.M):
        return PROVED, seconds, ""
    if status == 0 and re.search(r"^SATISFIABLE", output, re.M) and cex_file.exists():
        return FAILED, seconds, decode_counterexample(map_file, cex_file)
    return UNDECIDED, seconds, "no verdict from the solver"


def ports_equal(run, case, mutant_rtl, rtl):
    """Mutant and original subtract at the ports of abt_fp32_sub, for every a and b."""
    return prove_miter(run, "ports_equal", read_mutant(mutant_rtl) + [
        f"read_slang {rtl / 'abt_fp32_sub.sv'} --top abt_fp32_sub",
        "design -copy-from mutant -as abt_fp32_sub_mutant abt_fp32_sub_mutant",
        "proc",
        "miter -equiv -flatten abt_fp32_sub abt_fp32_sub_mutant miter",
    ] + flatten_to_aiger("miter"))


def sub_saturation(run, case, mutant_rtl, rtl):
    """Where the subtracts differ, both results have exponent 134 or more, one sign, no NaN."""
    return prove_miter(run, "sub_saturation", read_mutant(mutant_rtl) + [
        f"read_slang --keep-hierarchy {rtl / 'abt_fp32_sub.sv'} {PROOFS / 'sub_saturation.sv'} --top sub_saturation",
        "design -copy-from mutant -as abt_fp32_sub_mutant abt_fp32_sub_mutant",
        "chtype -set abt_fp32_sub_mutant sub_saturation/u_mutant",
    ] + flatten_to_aiger("sub_saturation"))


def exp2_saturation(run, case, mutant_rtl, rtl):
    """exp2 of such an input equals exp2 of the infinity of its sign."""
    return prove_miter(run, "exp2_saturation", [
        f"read_slang --keep-hierarchy {rtl_paths(rtl, UNIT_FILES['abt_exp2'])} {PROOFS / 'exp2_saturation.sv'}"
        " --top exp2_saturation",
    ] + flatten_to_aiger("exp2_saturation"))


def read_lanes(case, mutant_rtl, rtl):
    """abt_lane, and abt_lane_mutant with the mutant subtract in the case's instance."""
    return read_mutant(mutant_rtl) + [
        f"read_slang --keep-hierarchy {rtl_paths(rtl, UNIT_FILES['abt_lane'])} --top abt_lane",
        "design -copy-from mutant -as abt_fp32_sub_mutant abt_fp32_sub_mutant",
        "copy abt_lane abt_lane_mutant",
        f"chtype -set abt_fp32_sub_mutant abt_lane_mutant/{case['instance']}",
        "proc",
    ]


def lane_beyond_exp2(run, case, mutant_rtl, rtl):
    """With the exp2 result p made a shared input, the mutant lane equals the lane."""
    return prove_miter(run, "lane_beyond_exp2", read_lanes(case, mutant_rtl, rtl) + [
        "expose -input abt_lane/w:p abt_lane_mutant/w:p",
        "miter -equiv -flatten abt_lane abt_lane_mutant miter",
    ] + flatten_to_aiger("miter"))


def lane_witness(run, case, mutant_rtl, rtl, note):
    """Look for lane inputs that tell the mutant apart, with s and l from the subtract's
    counterexample."""
    values = dict(re.findall(r"(\w+)=0x([0-9a-f]+)", note))
    script = read_lanes(case, mutant_rtl, rtl) + [
        "miter -equiv -flatten abt_lane abt_lane_mutant miter",
    ] + flatten_to_aiger("miter")[:-1] + [
        f"sat -set in_s 32'h{values['a']} -set in_l 32'h{values['b']} -prove trigger 0 -show-inputs"
        f" -timeout {int(run.timeout)}",
    ]
    path = run.out / "lane_witness.ys"
    path.write_text("\n".join(script) + "\n")
    status, seconds, output = run.command(["yosys", "-s", str(path)], run.out / "lane_witness.yosys.log")
    if status is not None and "model found: FAIL!" in output:
        table = output.split("model found: FAIL!")[1]
        found = re.findall(r"^\s+\\in_(\w+)\s+\S+\s+([0-9a-fx]+)\s", table, re.M)
        inputs = ", ".join(f"{name}=0x{value}" for name, value in found if name != "stage_clk")
        return FAILED, seconds, inputs
    return UNDECIDED, seconds, "no lane inputs found that tell the mutant apart"


LANE_INPUTS = {"s": 32, "dp": 32, "l": 32, "d": 32, "keep": 1}


def lane_ports_equal(run, case, mutant_rtl, rtl):
    """Mutant and original lane at the ports of abt_lane, for every input. A
    counterexample is replayed on both lanes, and grad must differ there."""
    verdict, seconds, note = prove_miter(run, "lane_ports_equal", read_lanes(case, mutant_rtl, rtl) + [
        "miter -equiv -flatten abt_lane abt_lane_mutant miter",
    ] + flatten_to_aiger("miter"))
    if verdict != FAILED:
        return verdict, seconds, note

    values = dict(re.findall(r"(\w+)=0x([0-9a-f]+)", note))
    settings = " ".join(f"-set in_{name} {width}'h{int(values.get(name, '0'), 16):x}"
                        for name, width in LANE_INPUTS.items())
    script = read_lanes(case, mutant_rtl, rtl) + [
        "miter -equiv -make_outputs -flatten abt_lane abt_lane_mutant miter",
    ] + flatten_to_aiger("miter")[:-1] + [
        f"sat {settings} -show gold_grad -show gate_grad",
    ]
    path = run.out / "lane_replay.ys"
    path.write_text("\n".join(script) + "\n")
    status, replay, output = run.command(["yosys", "-s", str(path)], run.out / "lane_replay.yosys.log")
    seconds += replay
    grads = dict(re.findall(r"^\s+\\(gold|gate)_grad\s+\d+\s+([0-9a-f]+)\s", output, re.M))
    if status != 0 or len(grads) != 2:
        return UNDECIDED, seconds, f"{note}, but no replay, see lane_replay.yosys.log"
    if grads["gold"] == grads["gate"]:
        return UNDECIDED, seconds, f"{note}, but grad does not differ there on replay"
    return FAILED, seconds, f"{note}: grad=0x{grads['gold']:0>4}, mutant grad=0x{grads['gate']:0>4}"


# Stage order

def stage_order(run, name, read_lines, top):
    """Every register is clocked by a bit of stage_clk, the first stage reads only the
    unit's inputs, stage k + 1 reads only stage k, and the outputs come from the last."""
    netlist = run.out / f"{name}.json"
    seconds = run.yosys(name, read_lines + [
        f"hierarchy -top {top}", "proc", "flatten", "memory_map", "opt_clean", f"write_json {netlist}"])
    module = json.loads(netlist.read_text())["modules"][top]
    ports = module["ports"]
    clock_bits = ports["stage_clk"]["bits"]
    input_bits = {bit for port in ports.values() if port["direction"] == "input" for bit in port["bits"]}

    stage_of = {}
    driver = {}
    faults = []
    for cell_name, cell in module["cells"].items():
        connections = cell["connections"]
        if cell["type"] == "$dff":
            clock = connections["CLK"][0]
            if clock not in clock_bits:
                faults.append(f"{cell_name} is clocked by a net outside stage_clk")
                continue
            for bit in connections["Q"]:
                stage_of[bit] = clock_bits.index(clock)
            continue
        if "CLK" in connections or not cell["type"].startswith("$"):
            faults.append(f"{cell_name} of type {cell['type']} is neither logic nor a plain register")
            continue
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in connections[port]:
                    driver[bit] = cell

    memo = {}

    def sources(bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in memo:
            return memo[bit]
        if bit in stage_of:
            found = frozenset([stage_of[bit]])
        elif bit in input_bits:
            found = frozenset(["input"])
        elif bit in driver:
            cell = driver[bit]
            memo[bit] = frozenset()
            found = frozenset()
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    for source in cell["connections"][port]:
                        found |= sources(source)
        else:
            found = frozenset(["undriven"])
        memo[bit] = found
        return found

    sys.setrecursionlimit(200000)
    last = max(stage_of.values())
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "$dff" or cell["connections"]["CLK"][0] not in clock_bits:
            continue
        stage = clock_bits.index(cell["connections"]["CLK"][0])
        expected = {"input"} if stage == 0 else {stage - 1}
        found = set()
        for bit in cell["connections"]["D"]:
            found |= sources(bit)
        if not found <= expected:
            faults.append(f"{cell_name} of stage {stage} reads {sorted(map(str, found - expected))}")
    for port_name, port in ports.items():
        if port["direction"] == "output":
            found = set()
            for bit in port["bits"]:
                found |= sources(bit)
            if not found <= {last}:
                faults.append(f"output {port_name} reads {sorted(map(str, found - {last}))}")

    if faults:
        return CHECK_FAILED, seconds, "; ".join(faults[:5])
    registers = sum(1 for cell in module["cells"].values() if cell["type"] == "$dff")
    return PROVED, seconds, f"{registers} registers in {len(clock_bits)} stages"


def tile_stage_enables(run, rtl):
    """After reset with scan_en low, stage k + 1 of the tile is enabled only at the edge
    after stage k was, and only stage 1 at the first edge."""
    work = run.out / "tile_stage_order"
    shutil.rmtree(work, ignore_errors=True)
    config = run.out / "tile_stage_order.sby"
    config.write_text("\n".join([
        "[options]",
        "mode prove",
        "depth 6",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang --keep-hierarchy {PROOFS / 'cell_stubs.sv'} {rtl_paths(rtl, TILE_FILES)} --top abt_tile",
        "expose abt_tile/w:stage_enable",
        "rename abt_tile abt_tile_exposed",
        "design -stash tile",
        f"read_slang --keep-hierarchy {PROOFS / 'tile_exposed_stub.sv'} {PROOFS / 'tile_stage_order.sv'}"
        " --top tile_stage_order",
        "delete =abt_tile_exposed",
        "design -copy-from tile =*",
        "hierarchy -top tile_stage_order",
        "flatten",
        "opt_clean",
        "",
    ]))
    status, seconds, output = run.command(["sby", "-f", str(config)], run.out / "tile_stage_order.log")
    if status is None:
        return UNDECIDED, seconds, f"time-out after {run.timeout} s"
    if status == 0 and "DONE (PASS" in output:
        return PROVED, seconds, ""
    if "Assert failed" in output:
        return CHECK_FAILED, seconds, "an assertion failed, see tile_stage_order.log"
    return UNDECIDED, seconds, "no pass from sby"


# keep_all synchronizer

def is_state(cell_type):
    return any(word in cell_type for word in ("dff", "latch", "$ff", "$sr", "$mem", "$anyinit"))


def keep_all_boundary(run, rtl):
    """keep_all comes only from u_keep_all_sync and reaches nothing but the tiles' keep
    pins, through logic alone, with the synchronizer and the tiles on one clock and reset."""
    netlist = run.out / "keep_all_boundary.json"
    stubs = f"{PROOFS / 'cell_stubs.sv'} {PROOFS / 'lane_stub.sv'}"
    models = " ".join(str(ROOT / path) for path in SRAM_MODELS)
    seconds = run.yosys("keep_all_boundary", [
        f"read_slang --keep-hierarchy --blackboxed-module abt_tile {stubs} {models}"
        f" {rtl_paths(rtl, KEEP_ALL_TOP_FILES)} --top abt_top",
        "hierarchy -top abt_top", "proc", "opt_clean", f"write_json {netlist}"])
    modules = json.loads(netlist.read_text())["modules"]
    top = modules["abt_top"]
    node_name = next(name for name in modules if name.startswith("abt_ring_node"))
    node = modules[node_name]
    faults = []

    # Ring node: the port is the synchronizer's q and nothing else reads q
    sync = node["cells"].get("u_keep_all_sync")
    if sync is None:
        return CHECK_FAILED, seconds, "no u_keep_all_sync in abt_ring_node"
    node_ports = node["ports"]
    if sync["connections"]["q"] != node_ports["keep_all"]["bits"]:
        faults.append("abt_ring_node's keep_all is not u_keep_all_sync's q")
    if sync["connections"]["clk"] != node_ports["clk"]["bits"] or sync["connections"]["rst_n"] != node_ports["rst_n"]["bits"]:
        faults.append("u_keep_all_sync is not on the node's clk and rst_n")
    q_bits = set(sync["connections"]["q"])
    for cell_name, cell in node["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input" and q_bits & set(cell["connections"][port]):
                faults.append(f"{cell_name} in abt_ring_node reads keep_all")

    # Top: forward from keep_all through logic to the tiles' keep pins
    node_cell = next(cell for cell in top["cells"].values() if cell["type"] == node_name)
    start = set(node_cell["connections"]["keep_all"])
    core_clock = node_cell["connections"]["clk"]
    core_reset = node_cell["connections"]["rst_n"]
    readers = {}
    for cell_name, cell in top["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"][port]:
                    readers.setdefault(bit, []).append((cell_name, port))
    output_bits = {bit for port in top["ports"].values() if port["direction"] == "output" for bit in port["bits"]}
    seen = set()
    pending = list(start)
    tiles_reached = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in output_bits:
            faults.append("keep_all reaches an output of abt_top")
        for cell_name, port in readers.get(bit, []):
            cell = top["cells"][cell_name]
            if cell["type"] == "abt_tile" and port == "keep":
                tiles_reached.add(cell_name)
            elif cell["type"].startswith("$") and not is_state(cell["type"]):
                for out_port, direction in cell["port_directions"].items():
                    if direction == "output":
                        pending.extend(cell["connections"][out_port])
            else:
                faults.append(f"keep_all reaches {cell_name} ({cell['type']}) at {port}")
    tiles = [name for name, cell in top["cells"].items() if cell["type"] == "abt_tile"]
    if sorted(tiles_reached) != sorted(tiles):
        faults.append(f"keep_all reaches {len(tiles_reached)} of {len(tiles)} tiles")
    for name in tiles:
        connections = top["cells"][name]["connections"]
        if connections["clk"] != core_clock or connections["rst_n"] != core_reset:
            faults.append(f"{name} is not on the synchronizer's clock and reset")

    if faults:
        return CHECK_FAILED, seconds, "; ".join(sorted(set(faults))[:5])
    return PROVED, seconds, f"{len(tiles)} tiles"


def decode_trace(vcd, inputs):
    """The named inputs of the harness as sampled at each rising clk edge of a trace."""
    codes = {}
    scopes = []
    values = {}
    steps = []
    for line in vcd.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var" and len(scopes) == 1 and fields[4] in inputs + ["clk"]:
            codes[fields[3]] = fields[4]
        elif line.startswith("#"):
            if values:
                steps.append(dict(values))
        elif line[0] in "01xz" and line[1:] in codes:
            values[codes[line[1:]]] = line[0]
        elif line[0] == "b" and len(fields) == 2 and fields[1] in codes:
            values[codes[fields[1]]] = fields[0][1:]
    if values:
        steps.append(dict(values))
    edges = [before for before, after in zip(steps, steps[1:]) if before.get("clk") == "0" and after.get("clk") == "1"]
    columns = [f"{name} " + " ".join(edge.get(name, "?") for edge in edges) for name in inputs]
    count = f"{len(edges)} clk edge" + ("" if len(edges) == 1 else "s")
    return f"{count}, sampling " + "; ".join(columns)


def sby_proof(run, name, files, top, inputs):
    """Prove every assertion of a harness with PDR, both clock phases modelled."""
    work = run.out / name
    shutil.rmtree(work, ignore_errors=True)
    config = run.out / f"{name}.sby"
    config.write_text("\n".join([
        "[options]",
        "mode prove",
        "multiclock on",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        f"read_slang {' '.join(str(path) for path in files)} --top {top}",
        f"hierarchy -top {top}",
        "flatten",
        # The latch of the clock gate model leaves its closed phase undefined, and a
        # free value there would reach the gated clock.
        "opt -mux_undef",
        "opt_clean",
        "",
    ]))
    status, seconds, output = run.command(["sby", "-f", str(config)], run.out / f"{name}.log")
    if status is None:
        return UNDECIDED, seconds, f"time-out after {run.timeout} s"
    if status == 0 and "DONE (PASS" in output:
        return PROVED, seconds, ""
    trace = work / "engine_0" / "trace.vcd"
    if "DONE (FAIL" in output and trace.exists():
        lines = sorted(set(re.findall(r"failed assertion .* at \S*?(\w+\.sv):(\d+)", output)))
        where = ", ".join(f"{file} line {line}" for file, line in lines)
        return FAILED, seconds, f"assertion at {where or 'an unknown line'} fails after " + decode_trace(trace, inputs)
    return UNDECIDED, seconds, f"no verdict from sby, see {name}.log"


def keep_all_tile(run, case, mutant_rtl, rtl):
    """The lanes of both copies get the same stage clocks, and the same inputs whenever
    their first stage loads."""
    files = [PROOFS / "clock_gate_model.sv", PROOFS / "lane_stub.sv", rtl / "abt_clock_gate.sv", rtl / "abt_sync.sv",
             mutant_rtl / "abt_sync.sv", rtl / "abt_tile.sv", PROOFS / "keep_all_tile_pair.sv"]
    return sby_proof(run, "keep_all_tile_pair", files, "keep_all_tile_pair",
                     ["rst_n", "control_keep_all", "lane_valid", "keep"])


def keep_all_sync_ports(run, case, mutant_rtl, rtl):
    files = [rtl / "abt_sync.sv", mutant_rtl / "abt_sync.sv", PROOFS / "keep_all_sync_pair.sv"]
    return sby_proof(run, "keep_all_sync_pair", files, "keep_all_sync_pair", ["rst_n", "control_keep_all"])


# Cases

def build_design(run, case):
    """The design the case reads: rtl/, or a copy with the case's design patches."""
    if "design" not in case:
        return ROOT / "rtl"
    design_root = run.out / "design"
    shutil.rmtree(design_root, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", design_root / "rtl")
    for patch in case["design"]:
        done = subprocess.run(["patch", "-s", "-p1", "-d", str(design_root), "-i", str(ROOT / patch)],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if done.returncode != 0:
            raise RuntimeError(f"{patch} does not apply: {done.stdout.strip()}")
    return design_root / "rtl"


def build_mutant(run, case_name, case, rtl):
    name = case.get("file", "abt_fp32_sub.sv")
    mutant_root = run.out / "mutant"
    shutil.rmtree(mutant_root, ignore_errors=True)
    (mutant_root / "rtl").mkdir(parents=True)
    shutil.copy(rtl / name, mutant_root / "rtl")
    patch = ROOT / case["patch"]
    done = subprocess.run(["patch", "-s", "-p1", "-d", str(mutant_root), "-i", str(patch)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode != 0:
        raise RuntimeError(f"{case['patch']} does not apply: {done.stdout.strip()}")
    mutant = mutant_root / "rtl" / name
    if mutant.read_bytes() == (rtl / name).read_bytes():
        raise RuntimeError(f"{case['patch']} changes nothing")

    # The harnesses hold both synchronizers, so the mutant takes a name of its own.
    if name == "abt_sync.sv":
        text = mutant.read_text()
        if text.count("module abt_sync #(") != 1:
            raise RuntimeError("the mutant synchronizer has no single module header")
        mutant.write_text(text.replace("module abt_sync #(", "module abt_sync_mutant #("))
    return mutant_root / "rtl"


def prove_case(run, case_name, case):
    case_run = Run(run.out / case_name, run.timeout)
    case_run.out.mkdir(parents=True, exist_ok=True)
    rtl = build_design(case_run, case)
    mutant_rtl = build_mutant(case_run, case_name, case, rtl)
    unit = case["unit"]
    where = f" in {case['instance']}" if "instance" in case else ""
    if "design" in case:
        where += ", after " + " and ".join(case["design"])
    if case["method"] == "sync_ports":
        steps = [("abt_sync ports equal from the same start", lambda: keep_all_sync_ports(case_run, case, mutant_rtl, rtl))]
    elif case["method"] == "keep_all_tile":
        steps = [
            ("keep_all reaches only the tiles' keep pins, on their clock and reset",
             lambda: keep_all_boundary(case_run, rtl)),
            ("stage order of abt_lane", lambda: stage_order(
                case_run, "stage_order", [f"read_slang --keep-hierarchy {rtl_paths(rtl, UNIT_FILES['abt_lane'])} --top abt_lane"],
                "abt_lane")),
            ("abt_lane inputs equal in both tiles whenever stage 4 loads",
             lambda: keep_all_tile(case_run, case, mutant_rtl, rtl)),
        ]
    else:
        steps = [
            (f"stage order of {unit}", lambda: stage_order(
                case_run, "stage_order", [f"read_slang --keep-hierarchy {rtl_paths(rtl, UNIT_FILES[unit])} --top {unit}"],
                unit)),
            ("stage order of the mutant subtract", lambda: stage_order(
                case_run, "stage_order_mutant", [f"read_slang {mutant_rtl / 'abt_fp32_sub.sv'} --top abt_fp32_sub"],
                "abt_fp32_sub")),
        ]
    if case["method"] == "equal":
        steps.append(("abt_fp32_sub ports equal for all a and b", lambda: ports_equal(case_run, case, mutant_rtl, rtl)))
    elif case["method"] == "lane":
        steps.append((f"{unit} ports equal for all inputs", lambda: lane_ports_equal(case_run, case, mutant_rtl, rtl)))
    elif case["method"] == "saturation":
        steps += [
            ("subtracts differ only where both saturate exp2 with one sign",
             lambda: sub_saturation(case_run, case, mutant_rtl, rtl)),
            ("exp2 of a saturating input equals exp2 of the infinity of its sign",
             lambda: exp2_saturation(case_run, case, mutant_rtl, rtl)),
            (f"{unit} ports equal for every exp2 result p",
             lambda: lane_beyond_exp2(case_run, case, mutant_rtl, rtl)),
        ]

    results = []
    for label, step in steps:
        try:
            verdict, seconds, note = step()
        except RuntimeError as error:
            verdict, seconds, note = UNDECIDED, 0.0, str(error)
        results.append((label, verdict, seconds, note))
        print(f"  {label}: {verdict} in {seconds:.1f} s{': ' + note if note else ''}", flush=True)
        if verdict != PROVED:
            break

    # A counterexample to the subtract's lemma is only a witness at the lane's ports
    # once the lane's own outputs differ on it.
    if case["method"] == "saturation" and results[-1][1] == FAILED and "saturate" in results[-1][0]:
        verdict, seconds, note = lane_witness(case_run, case, mutant_rtl, rtl, results[-1][3])
        label = f"{unit} ports differ with s and l from that counterexample"
        results.append((label, verdict, seconds, note))
        print(f"  {label}: {verdict} in {seconds:.1f} s{': ' + note if note else ''}", flush=True)

    if all(verdict == PROVED for _, verdict, _, _ in results):
        verdict = "equivalent"
    elif results[-1][1] == FAILED:
        verdict = FAILED
    else:
        verdict = "not proved"
    return f"{case_name} ({case['patch']}{where}): {verdict} at the ports of {unit}", results, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--result", type=Path)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for each tool run")
    parser.add_argument("cases", nargs="+", choices=sorted(CASES))
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    run = Run(out, args.timeout)
    start = time.monotonic()

    lines = []
    print("tile stage enables", flush=True)
    verdict, seconds, note = tile_stage_enables(run, ROOT / "rtl")
    print(f"  {verdict} in {seconds:.1f} s{': ' + note if note else ''}", flush=True)
    lines.append(f"abt_tile stage k + 1 enabled only after stage k, after reset with scan_en low: "
                 f"{verdict} ({seconds:.1f} s)")
    passed = verdict == PROVED

    for case_name in args.cases:
        print(case_name, flush=True)
        headline, results, case_verdict = prove_case(run, case_name, CASES[case_name])
        lines.append(headline)
        for label, step_verdict, seconds, note in results:
            lines.append(f"  {label}: {step_verdict} ({seconds:.1f} s){': ' + note if note else ''}")
        passed = passed and case_verdict == "equivalent"

    total = time.monotonic() - start
    lines.append(f"{'all proved' if passed else 'not all proved'} in {total:.0f} s")
    if args.result:
        args.result.write_text(f"# Generated by tests/proofs/mutant_proof.py; rerun it with make proofs.\n"
                               + "\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
