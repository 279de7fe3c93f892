#!/usr/bin/env python3
# ==========================================================================
# gating.py: gated units proved equal to release 1.3
# ==========================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MITER_MODELS = ROOT / "tests" / "miter" / "models"

GATE_CELL = "sg13g2_slgcp_1"
SKIPPED_FILES = {"pad_ring.sv"}

ENABLE_TYPE = {
    "$dff": "$dffe",
    "$dffe": "$dffe",
    "$adff": "$adffe",
    "$adffe": "$adffe",
    "$aldff": "$aldffe",
    "$aldffe": "$aldffe",
    "$dffsr": "$dffsre",
    "$dffsre": "$dffsre",
}
STATE_TYPES = set(ENABLE_TYPE) | {"$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr",
                                  "$sr", "$ff", "$mem", "$mem_v2"}
CLOCK_PORTS = {"CLK", "RD_CLK", "WR_CLK", "A_CLK", "A_BIST_CLK"}


# ==========================================================================
# Helpers
# ==========================================================================

def run(command, log_path, timeout=None, cwd=None):
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=timeout)
            return done.returncode
        except subprocess.TimeoutExpired:
            log.write("\nkilled after %s s\n" % timeout)
            return None


def yosys(lines, work, name):
    script = work / (name + ".ys")
    script.write_text("\n".join(lines) + "\n")
    log_path = work / (name + ".log")
    code = run(["yosys", "-q", "-l", str(log_path), "-s", str(script)], work / (name + ".out"),
               timeout=900, cwd=work)
    if code != 0:
        raise RuntimeError("yosys failed, see %s" % log_path)


def settings(config, key):
    unit = dict(config["defaults"])
    unit.update(config[key])
    unit.setdefault("top", key)
    unit["name"] = key
    return unit


def parameter_bits(value, width=32):
    return format(value, "0%db" % width)


# ==========================================================================
# Old and new copies
# ==========================================================================

def old_tree(release, repairs, work):
    tree = work / "old"
    if tree.exists():
        shutil.rmtree(tree)
    (tree / "rtl").mkdir(parents=True)
    names = subprocess.run(["git", "ls-tree", "--name-only", release, "rtl/"], cwd=ROOT, check=True,
                           capture_output=True, text=True).stdout.split()
    for name in names:
        if name.endswith(".sv"):
            text = subprocess.run(["git", "show", "%s:%s" % (release, name)], cwd=ROOT, check=True,
                                  capture_output=True, text=True).stdout
            (tree / name).write_text(text)

    # Functional repairs made after the release, applied to its ungated RTL
    for repair in repairs:
        code = run(["patch", "-p1", "--batch", "--forward", "-d", str(tree), "-i", str(HERE / "repairs" / repair)],
                   work / "repairs.log")
        if code != 0:
            raise RuntimeError("repair %s does not apply to release 1.3, see %s" % (repair, work / "repairs.log"))
    return tree


def new_tree(source, work, unit):
    tree = work / "new"
    if tree.exists():
        shutil.rmtree(tree)
    (tree / "rtl").mkdir(parents=True)
    for path in source.glob("*.sv"):
        shutil.copy(path, tree / "rtl" / path.name)
    if unit.get("drop"):
        drop_enable_term(tree / "rtl" / (unit["top"] + ".sv"), unit["drop"], work / "drop.txt",
                         unit.get("gate"))
    return tree


# ==========================================================================
# Bad input: one term dropped from a gate enable
# ==========================================================================

def closing(text, start):
    """Index just past the bracket that closes the one at text[start]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for index in range(start, len(text)):
        if text[index] in pairs:
            stack.append(pairs[text[index]])
        elif stack and text[index] == stack[-1]:
            stack.pop()
            if not stack:
                return index + 1
    raise ValueError("unbalanced brackets")


def or_operands(expression):
    """Spans of the top-level operands of | and || in expression."""
    spans = []
    start = 0
    index = 0
    while index < len(expression):
        if expression[index] in "([{":
            index = closing(expression, index)
            continue
        if expression[index] == "|":
            spans.append((start, index))
            index += 2 if expression[index:index + 2] == "||" else 1
            start = index
            continue
        index += 1
    spans.append((start, len(expression)))
    return spans


def definition(text, name):
    """Span of the right-hand side that drives name (assign or blocking)."""
    pattern = r"(?:assign\s+)?(?<![\w.])%s\s*=(?!=)" % re.escape(name)
    for found in re.finditer(pattern, text):
        end = text.index(";", found.end())
        return found.end(), end
    return None


def find_term(text, span, term, depth=0):
    """Spans of the OR operands under span that hold the identifier term."""
    expression = text[span[0]:span[1]]
    matches = []
    for start, end in or_operands(expression):
        operand = expression[start:end]
        inner = operand.strip()
        offset = span[0] + start + operand.index(inner) if inner else span[0] + start
        if not re.search(r"(?<![\w$])%s(?![\w$])" % re.escape(term), inner):
            named = re.fullmatch(r"\w+", inner)
            driven = definition(text, inner) if named and depth < 4 else None
            if driven:
                matches += find_term(text, driven, term, depth + 1)
            continue
        groups = []
        index = 0
        while index < len(inner):
            if inner[index] == "(":
                end = closing(inner, index)
                group = inner[index + 1:end - 1]
                if len(or_operands(group)) > 1 and re.search(
                        r"(?<![\w$])%s(?![\w$])" % re.escape(term), group):
                    groups.append((offset + index + 1, offset + end - 1))
                index = end
                continue
            index += 1
        if len(groups) == 1:
            matches += find_term(text, groups[0], term, depth)
        else:
            matches.append((offset, offset + len(inner)))
    return matches


def drop_enable_term(path, term, record, instance=None):
    text = path.read_text()
    matches = []
    for found in re.finditer(r"\bclock_gate\s+(\w+)", text):
        if instance and found.group(1) != instance:
            continue
        port = re.compile(r"\.enable\s*\(").search(text, found.end())
        if not port:
            continue
        open_index = port.end() - 1
        span = (open_index + 1, closing(text, open_index) - 1)
        matches += find_term(text, span, term)
    matches = sorted(set(matches))
    if len(matches) != 1:
        raise RuntimeError("%s: %d enable terms hold %s, expected exactly one"
                           % (path.name, len(matches), term))
    start, end = matches[0]
    record.write_text("%s: enable term '%s' replaced by 1'b0\n" % (path.name, text[start:end]))
    path.write_text(text[:start] + "1'b0" + text[end:])


# ==========================================================================
# Elaboration
# ==========================================================================

def elaborate(unit, tree, copy_name, work):
    files = [str(path) for path in sorted((tree / "rtl").glob("*.sv")) if path.name not in SKIPPED_FILES]
    files += [str(HERE / "models" / "gate_cell_box.sv"), str(MITER_MODELS / "sram_boxes.sv")]
    parameters = " ".join("-G %s=%s" % item for item in unit.get("parameters", {}).items())
    top = unit["top"]
    yosys([
        "read_slang --ignore-assertions --ignore-timing --empty-blackboxes %s --top %s %s"
        % (parameters, top, " ".join(files)),
        "hierarchy -top %s" % top,
        "proc",
        "flatten",
        "chformal -remove",
        "delete t:$print t:$scopeinfo",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "rename -top %s_%s" % (copy_name, top),
        "write_json %s_elaborated.json" % copy_name,
    ], work, copy_name + "_elaborate")
    return work / ("%s_elaborated.json" % copy_name)


# ==========================================================================
# Gate model: gated flip-flops become enable flip-flops on the free clock
# ==========================================================================

def add_cell(cells, name, kind, inputs, output):
    parameters = {"Y_WIDTH": parameter_bits(1)}
    directions = {"Y": "output"}
    connections = {"Y": [output]}
    for port, bits in inputs.items():
        bits = bits if isinstance(bits, list) else [bits]
        parameters[port + "_SIGNED"] = parameter_bits(0)
        parameters[port + "_WIDTH"] = parameter_bits(len(bits))
        directions[port] = "input"
        connections[port] = bits
    cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                   "port_directions": directions, "connections": connections}


class Bits:
    """Fresh net bits above the highest one in a module."""

    def __init__(self, module):
        used = [bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)]
        for cell in module["cells"].values():
            for bits in cell["connections"].values():
                used += [bit for bit in bits if isinstance(bit, int)]
        self.next = max(used) + 1

    def new(self):
        self.next += 1
        return self.next - 1


def active_bit(cells, bits, name, signal, polarity):
    """A bit that is 1 while signal is at its active level."""
    if polarity == 1:
        return signal
    inverted = bits.new()
    add_cell(cells, name, "$not", {"A": signal}, inverted)
    return inverted


def register_name(cell_name):
    name = re.sub(r"\$\d+$", "", cell_name)
    return name.replace("$driver$", "").replace("$memory\\", "")


def add_hold_check(cells, bits, name, cell, enable, register):
    """Assert that the flip-flop keeps its value while its gate is shut."""
    connections = cell["connections"]
    parameters = cell["parameters"]
    terms = [enable]
    for port, polarity in (("ALOAD", "ALOAD_POLARITY"), ("ARST", "ARST_POLARITY")):
        if port in connections:
            terms.append(active_bit(cells, bits, name + ".hold_" + port.lower(), connections[port][0],
                                    int(parameters[polarity], 2)))
    if "EN" in connections:
        terms.append(active_bit(cells, bits, name + ".hold_idle", connections["EN"][0],
                                1 - int(parameters["EN_POLARITY"], 2)))
    same = bits.new()
    add_cell(cells, name + ".hold_same", "$eq", {"A": connections["D"], "B": connections["Q"]}, same)
    terms.append(same)
    condition = terms[0]
    for index, term in enumerate(terms[1:]):
        joined = bits.new()
        add_cell(cells, "%s.hold_or%d" % (name, index), "$or", {"A": condition, "B": term}, joined)
        condition = joined
    cells[name + ".hold_check"] = {
        "hide_name": 1, "type": "$assert", "parameters": {}, "attributes": {"src": "hold:" + register},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [condition], "EN": ["1"]},
    }


def model_gates(unit, source, target, open_gates=False):
    netlist = json.loads(source.read_text())
    top_name = next(name for name, module in netlist["modules"].items()
                    if "blackbox" not in module.get("attributes", {}))
    module = netlist["modules"][top_name]
    cells = module["cells"]
    ports = module["ports"]
    problems = []

    clock_bits = {}
    for name in unit["clocks"]:
        if name in ports:
            clock_bits[ports[name]["bits"][0]] = name
    bits = Bits(module)
    net_names = {}
    for net, net_data in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0),
                                reverse=True):
        for bit in net_data["bits"]:
            net_names[bit] = net

    # Gates and their enables
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        connections = cell["connections"]
        clock = connections["CLK"][0]
        if clock not in clock_bits:
            problems.append("gate %s is clocked by a net other than %s (cascaded or derived)"
                            % (name, " or ".join(unit["clocks"])))
        enable = bits.new()
        add_cell(cells, name + ".enable", "$or",
                 {"A": connections["GATE"][0], "B": connections["SCE"][0]}, enable)
        covered = any(name.startswith(instance + ".") for instance in unit.get("covered", []))
        gates[connections["GCLK"][0]] = {"name": name, "enable": enable, "clock": clock, "flops": 0,
                                         "covered": covered}
        del cells[name]

    # Flip-flops behind each gate
    converted = 0
    for name, cell in list(cells.items()):
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        for port, port_bits in list(connections.items()):
            if directions.get(port) == "output" or not any(bit in gates for bit in port_bits):
                continue
            if port != "CLK" or cell["type"] not in ENABLE_TYPE:
                problems.append("%s (%s) reads a gated clock on %s" % (name, cell["type"], port))
                continue
            gate = gates[port_bits[0]]
            parameters = cell["parameters"]
            if int(parameters["CLK_POLARITY"], 2) != 1:
                problems.append("%s is clocked on the falling edge of a gated clock" % name)
            connections["CLK"] = [gate["clock"]]
            width = int(parameters["WIDTH"], 2)
            gate["flops"] += width
            if gate["covered"]:
                continue
            converted += width
            if open_gates:
                if "SET" in connections:
                    problems.append("%s (%s) has no hold check" % (name, cell["type"]))
                else:
                    register = register_name(name) if name.startswith("$driver$") \
                        else net_names.get(connections["Q"][0], name)
                    add_hold_check(cells, bits, name, cell, gate["enable"], register)
            else:
                enable = gate["enable"]
                if "EN" in connections:
                    own = active_bit(cells, bits, name + ".enable_own", connections["EN"][0],
                                     int(parameters["EN_POLARITY"], 2))
                    enable = bits.new()
                    add_cell(cells, name + ".enable_joined", "$and", {"A": gate["enable"], "B": own},
                             enable)
                cell["type"] = ENABLE_TYPE[cell["type"]]
                parameters["EN_POLARITY"] = parameter_bits(1)
                connections["EN"] = [enable]
                directions["EN"] = "input"
    for name, port in ports.items():
        if port["direction"] == "output" and any(bit in gates for bit in port["bits"]):
            problems.append("output %s carries a gated clock" % name)

    # Every state element on a free clock
    for name, cell in cells.items():
        kind = cell["type"]
        if kind.startswith("$") and kind not in STATE_TYPES:
            continue
        if "latch" in kind or kind in ("$sr", "$ff"):
            problems.append("%s is a %s, which the miter cannot step" % (name, kind))
            continue
        for port, pin_bits in cell["connections"].items():
            if port in CLOCK_PORTS and any(bit not in clock_bits for bit in pin_bits if bit != "x"):
                problems.append("%s (%s) has %s on a net other than %s"
                                % (name, kind, port, " or ".join(unit["clocks"])))

    for name in [name for name, module in netlist["modules"].items()
                 if "blackbox" in module.get("attributes", {})]:
        del netlist["modules"][name]
    target.write_text(json.dumps(netlist))
    return {
        "gates": sum(1 for gate in gates.values() if not gate["covered"]),
        "covered_gates": sum(1 for gate in gates.values() if gate["covered"]),
        "flops": converted,
        "by_gate": {gate["name"]: gate["flops"] for gate in gates.values()},
        "problems": problems,
    }


# ==========================================================================
# Miter wrapper
# ==========================================================================

def module_ports(path):
    netlist = json.loads(path.read_text())
    module = next(iter(netlist["modules"].values()))
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def macro_count(path):
    netlist = json.loads(path.read_text())
    module = next(iter(netlist["modules"].values()))
    return sum(1 for cell in module["cells"].values() if cell["type"].startswith("RM_IHPSG13_1P_"))


def compare_ports(old_ports, new_ports):
    problems = []
    old_set = {(name, direction, width) for name, direction, width in old_ports}
    new_set = {(name, direction, width) for name, direction, width in new_ports}
    for name, direction, width in sorted(old_set - new_set):
        problems.append("port %s (%s, %d bits) of release 1.3 is changed or missing" % (name, direction, width))
    for name, direction, width in sorted(new_set - old_set):
        if (name, direction, width) != ("scan_en", "input", 1):
            problems.append("new port %s (%s, %d bits) is not scan_en" % (name, direction, width))
    return problems


def write_miter(unit, work, old_ports, new_ports):
    top = unit["top"]
    multiclock = len(unit["clocks"]) > 1
    reset_steps = int(unit["reset_cycles"]) * (2 if multiclock else 1)
    inputs = [(name, width) for name, direction, width in old_ports if direction == "input"]
    inputs += [(name, width) for name, direction, width in new_ports
               if direction == "input" and (name, width) not in inputs]
    outputs = [(name, width) for name, direction, width in old_ports if direction == "output"]
    names = {copy_name: {name for name, direction, width in ports}
             for copy_name, ports in (("old", old_ports), ("new", new_ports))}

    lines = ["module miter_top ("]
    lines.append(",\n".join("  input wire [%d:0] %s" % (width - 1, name) for name, width in inputs))
    lines.append(");")
    lines.append("")
    for name, width in outputs:
        lines.append("  wire [%d:0] old_%s;" % (width - 1, name))
        lines.append("  wire [%d:0] new_%s;" % (width - 1, name))
    lines.append("")
    for copy_name in ("old", "new"):
        connections = ["    .%s(%s)" % (name, name) for name, width in inputs if name in names[copy_name]]
        connections += ["    .%s(%s_%s)" % (name, copy_name, name) for name, width in outputs]
        lines.append("  %s_%s u_%s (" % (copy_name, top, copy_name))
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # Formal clock, step count and reset
    if multiclock:
        lines.append("  (* gclk *) wire formal_clock;")
    else:
        lines.append("  wire formal_clock = %s;" % unit["clocks"][0])
    lines.append("  reg [15:0] formal_step = 16'd0;")
    lines.append("  always @(posedge formal_clock) if (formal_step != 16'hFFFF) formal_step <= formal_step + 16'd1;")
    if multiclock:
        lines.append("  always @(posedge formal_clock) if (formal_step != 0) assume (%s != $past(%s));"
                     % (unit["clocks"][0], unit["clocks"][0]))
    for reset in unit["resets"]:
        lines.append("  always @* if (formal_step < %d) assume (!%s);" % (reset_steps, reset))
    for name, value in unit.get("hold", {}).items():
        lines.append("  always @* assume (%s == %s);" % (name, value))
    lines.append("")

    # Every output, every step
    for name, width in outputs:
        lines.append("  always @* assert (old_%s == new_%s);" % (name, name))
    lines.append("")
    lines.append("endmodule")
    text = "\n".join(lines) + "\n"
    assert_lines = {}
    for number, line in enumerate(text.splitlines(), start=1):
        found = re.search(r"assert \(old_(\w+) ==", line)
        if found:
            assert_lines[str(number)] = found.group(1)
    (work / "miter.sv").write_text(text)
    (work / "miter_asserts.json").write_text(json.dumps(assert_lines))
    return inputs, outputs


def write_cut(work, new_copy):
    """Join the two copies' SRAM macros into one lock-step pair."""
    yosys([
        "read_verilog -sv %s" % (MITER_MODELS / "sram_boxes.sv"),
        "read_json old.json",
        "read_json %s.json" % new_copy,
        "read_verilog -sv -formal miter.sv",
        "hierarchy -top miter_top",
        "proc",
        "flatten",
        "write_json miter_flat_%s.json" % new_copy,
    ], work, "flatten_" + new_copy)
    netlist = json.loads((work / ("miter_flat_%s.json" % new_copy)).read_text())
    module = netlist["modules"]["miter_top"]
    macros = {}
    for cell_name, cell in list(module["cells"].items()):
        if cell["type"].startswith("RM_IHPSG13_1P_"):
            copy_name, _, path = cell_name.partition(".")
            macros.setdefault(path, {})[copy_name] = (cell_name, cell)
    for path, pair in macros.items():
        if set(pair) != {"u_old", "u_new"}:
            raise RuntimeError("macro %s is not in both copies" % path)
        old_name, old_cell = pair["u_old"]
        new_name, new_cell = pair["u_new"]
        kind = old_cell["type"].replace("RM_IHPSG13_1P_", "sram_pair_").replace("_c2_bm_bist", "")
        connections = {}
        directions = {}
        for prefix, cell in (("clean_", old_cell), ("mutant_", new_cell)):
            for port, bits in cell["connections"].items():
                connections[prefix + port] = bits
                directions[prefix + port] = cell["port_directions"][port]
        del module["cells"][old_name]
        del module["cells"][new_name]
        module["cells"]["u_pair." + path] = {
            "hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": directions, "connections": connections,
        }
    for name in list(netlist["modules"]):
        if name.startswith("RM_IHPSG13_1P_"):
            del netlist["modules"][name]
    (work / ("miter_cut_%s.json" % new_copy)).write_text(json.dumps(netlist))
    return len(macros)


# ==========================================================================
# Engines
# ==========================================================================

def write_sby(unit, work, name, mode, engine, limit, new_copy, cut):
    multiclock = len(unit["clocks"]) > 1
    depth = int(unit["bmc_depth"]) * (2 if multiclock else 1)
    if cut:
        design = "miter_cut_%s.json" % new_copy
        read = ["read_json " + design, "read_verilog -sv -formal sram_pair.sv"]
        files = [work / design, MITER_MODELS / "sram_pair.sv"]
    else:
        design = new_copy + ".json"
        read = ["read_json old.json", "read_json " + design, "read_verilog -sv -formal miter.sv"]
        files = [work / "old.json", work / design, work / "miter.sv"]
    lines = [
        "[options]",
        "mode %s" % mode,
        "depth %d" % depth,
        "multiclock %s" % ("on" if multiclock else "off"),
        "timeout %d" % limit,
        "",
        "[engines]",
        engine,
        "",
        "[script]",
    ] + read + [
        "hierarchy -top miter_top",
        "proc",
        "flatten",
        "setundef -init -zero",
        "opt -fast",
        "",
        "[files]",
    ] + [str(path) for path in files]
    path = work / (name + ".sby")
    path.write_text("\n".join(lines) + "\n")
    return path, limit


def run_sby(unit, work, name, mode, engine, limit, new_copy, cut):
    path, limit = write_sby(unit, work, name, mode, engine, int(limit), new_copy, cut)
    run_dir = work / name
    if run_dir.exists():
        shutil.rmtree(run_dir)
    started = time.time()
    run(["sby", "-f", str(path)], work / (name + ".log"), timeout=limit + 120, cwd=work)
    result = parse_sby(unit, work, name)
    result.setdefault("seconds", int(time.time() - started))
    return result


def parse_sby(unit, work, name):
    multiclock = len(unit["clocks"]) > 1
    log_path = work / name / "logfile.txt"
    result = {"verdict": "ERROR", "depth": None, "output": None}
    if not log_path.exists():
        return result
    text = log_path.read_text(errors="replace")
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if status:
        result["verdict"] = status[-1][0]
    asserts = json.loads((work / "miter_asserts.json").read_text())
    failed = re.findall(r"Assert failed in miter_top: \S*miter\.sv:(\d+)", text)
    if failed:
        result["output"] = asserts.get(failed[0], "line " + failed[0])
    elif re.search(r"(failed assertion|Assert failed)\S* .*sram_pair\.sv", text):
        result["output"] = "the lock-step SRAM cut"
    held = re.findall(r"Assert failed in miter_top: hold:(\S+)", text)
    if held:
        result["register"] = held[0]
    if result["verdict"] == "FAIL":
        steps = re.findall(r"failed assertion .* step (\d+)", text)
        steps = steps or re.findall(r"Checking assertions in step (\d+)", text)
        if steps:
            result["depth"] = int(steps[-1]) // (2 if multiclock else 1)
        traces = sorted((work / name).glob("engine_*/trace*.vcd"))
        if traces:
            result["trace"] = str(traces[0])
    else:
        reached = re.findall(r"engine_\d+: (\d+) \+ :", text)
        if reached:
            result["reached"] = int(reached[-1]) // (2 if multiclock else 1)
    elapsed = re.findall(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    if elapsed:
        result["seconds"] = int(elapsed[-1])
    return result


# ==========================================================================
# Trace read-out
# ==========================================================================

def read_vcd(path):
    codes = {}
    scope = []
    changes = []
    time_now = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 1:
                codes.setdefault(words[3], []).append(words[4])
            elif words[0].startswith("#"):
                time_now = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                if words[0][1:] in codes:
                    changes.append((time_now, words[0][1:], words[0][0]))
            elif words[0][0] == "b" and len(words) == 2:
                if words[1] in codes:
                    changes.append((time_now, words[1], words[0][1:]))
    return codes, changes


def shown(value):
    try:
        return "0x%X" % int(value, 2)
    except ValueError:
        return value


def write_trace(unit, result, inputs, outputs, path):
    multiclock = len(unit["clocks"]) > 1
    codes, changes = read_vcd(result["trace"])
    final = result["depth"]
    shown_inputs = {name for name, width in inputs} - {unit["clocks"][0]}
    rows = []
    last = {}
    values = {}
    for time_now, code, value in sorted(changes):
        step = time_now // 10
        cycle = step // 2 if multiclock else step
        if cycle > final:
            break
        for name in codes[code]:
            values[name] = value
            if name in shown_inputs and last.get(name) != value:
                last[name] = value
                rows.append((cycle, name, shown(value)))
    differences = []
    for name, width in outputs:
        old_value = values.get("old_" + name, "x")
        new_value = values.get("new_" + name, "x")
        if old_value != new_value:
            differences.append((name, shown(old_value), shown(new_value)))
    with open(path, "w") as out:
        out.write("unit %s, first difference at cycle %d\n\n" % (unit["name"], final))
        out.write("%-8s  %-24s  %-12s  %s\n" % ("cycle", "output", "release 1.3", "gated"))
        for name, old_value, new_value in differences:
            out.write("%-8d  %-24s  %-12s  %s\n" % (final, name, old_value, new_value))
        out.write("\n%-8s  %-24s  %s\n" % ("cycle", "input", "value"))
        for cycle, name, value in rows:
            out.write("%-8d  %-24s  %s\n" % (cycle, name, value))
    return differences


# ==========================================================================
# One unit
# ==========================================================================

def prove_unit(unit, rtl, build):
    work = build / unit["name"]
    work.mkdir(parents=True, exist_ok=True)
    (work / "result.json").unlink(missing_ok=True)
    started = time.time()
    result = {"unit": unit["name"], "level": unit["level"], "verdict": "ERROR", "problems": []}

    old_source = old_tree(unit["release"], unit.get("repairs", []), work)
    new_source = new_tree(rtl, work, unit)
    stats = {}
    for copy_name, tree in (("old", old_source), ("new", new_source)):
        elaborated = elaborate(unit, tree, copy_name, work)
        stats[copy_name] = model_gates(unit, elaborated, work / (copy_name + ".json"))
        result["problems"] += ["%s copy: %s" % (copy_name, text) for text in stats[copy_name]["problems"]]
    open_stats = model_gates(unit, work / "new_elaborated.json", work / "new_open.json", open_gates=True)
    result["gates"] = stats["new"]["gates"]
    result["covered_gates"] = stats["new"]["covered_gates"]
    result["flops"] = stats["new"]["flops"]
    result["by_gate"] = stats["new"]["by_gate"]
    if stats["old"]["gates"]:
        result["problems"].append("release 1.3 copy holds %d gates" % stats["old"]["gates"])

    old_ports = module_ports(work / "old.json")
    new_ports = module_ports(work / "new.json")
    result["problems"] += compare_ports(old_ports, new_ports)
    if result["problems"]:
        result["seconds"] = int(time.time() - started)
        return finish(result, work)

    inputs, outputs = write_miter(unit, work, old_ports, new_ports)
    cut = macro_count(work / "old.json") > 0
    if cut:
        result["macros"] = write_cut(work, "new")
        write_cut(work, "new_open")

    # Hold check on the ungated copy
    engine = unit["prove_engine"]
    if not open_stats["problems"]:
        for attempt, hold_engine in enumerate(unit["hold_engines"]):
            hold = run_sby(unit, work, "hold%d" % attempt, "prove", hold_engine, unit["hold_time"],
                           "new_open", cut)
            result.setdefault("hold_attempts", []).append(hold)
            result["hold"] = hold
            if hold["verdict"] == "FAIL" and hold.get("register") and hold["depth"] is not None:
                result["hold_failure"] = "%s at cycle %d" % (hold["register"], hold["depth"])
            if hold["verdict"] == "PASS":
                step = "hold" if result["gates"] else "miter"
                result.update(verdict="PASS", engine=step + ", " + engine_name(hold_engine))
                result["seconds"] = int(time.time() - started)
                return finish(result, work)
            if hold["verdict"] == "FAIL":
                break

    # Miter of the gated copy
    prove = run_sby(unit, work, "prove", "prove", engine, unit["prove_time"], "new", cut)
    result["prove"] = prove
    if prove["verdict"] == "PASS":
        result.update(verdict="PASS", engine="miter, " + engine_name(engine))
    else:
        bmc = run_sby(unit, work, "bmc", "bmc", "abc bmc3", unit["bmc_time"], "new", cut)
        result["bmc"] = bmc
        result["engine"] = "bmc3"
        if bmc["verdict"] == "FAIL":
            result.update(verdict="FAIL", depth=bmc["depth"], output=bmc["output"])
            if bmc.get("trace") and bmc["depth"] is not None:
                result["trace"] = str(work / "trace.txt")
                result["differences"] = write_trace(unit, bmc, inputs, outputs, work / "trace.txt")
        elif prove["verdict"] == "FAIL":
            result.update(verdict="FAIL", engine="pdr", output=prove["output"])
        else:
            result.update(verdict="UNDECIDED", depth=bmc.get("reached"))
    result["seconds"] = int(time.time() - started)
    return finish(result, work)


def engine_name(engine):
    return " + ".join(step.strip() for step in engine.replace("abc ", "").split(";"))


def finish(result, work):
    (work / "result.json").write_text(json.dumps(result, indent=1))
    print("%s: %s" % (result["unit"], describe(result)), flush=True)
    for text in result["problems"]:
        print("  %s" % text, flush=True)
    if result.get("hold_failure"):
        print("  hold check: %s loads while its gate is shut" % result["hold_failure"], flush=True)
    if result.get("trace"):
        print("  trace in %s" % result["trace"], flush=True)
    return result


# ==========================================================================
# Results table
# ==========================================================================

def describe(result):
    verdict = result["verdict"]
    if verdict == "PASS":
        return "proved equal"
    if verdict == "FAIL":
        where = result.get("output") or "an output"
        if result.get("depth") is None:
            return "FAIL on %s, no trace" % where
        return "FAIL at cycle %d on %s" % (result["depth"], where)
    if verdict == "UNDECIDED" and result.get("hold_failure"):
        register, _, cycle = result["hold_failure"].partition(" at cycle ")
        return "undecided, %s loads while shut at cycle %s" % (register, cycle)
    if verdict == "UNDECIDED":
        return "undecided"
    problems = result["problems"] or ["tool run failed"]
    more = ", %d more in result.json" % (len(problems) - 1) if len(problems) > 1 else ""
    return "error: %s%s" % (problems[0], more)


def depth_or_time(result):
    if result["verdict"] == "PASS":
        return "%d s" % result["seconds"]
    if result.get("depth") is not None:
        prefix = "no difference to depth " if result["verdict"] == "UNDECIDED" else "depth "
        return "%s%d, %d s" % (prefix, result["depth"], result["seconds"])
    return "%d s" % result.get("seconds", 0)


def write_table(config, build, rtl):
    titles = ("Unit", "Level", "Gates", "Flip-flops converted", "Engine", "Result", "Depth or time")
    rows = []
    for key in config:
        if key == "defaults" or key.startswith("bad_"):
            continue
        path = build / key / "result.json"
        if not path.exists():
            rows.append((key, config[key]["level"], "", "", "", "not run", ""))
            continue
        result = json.loads(path.read_text())
        gates = str(result.get("gates", ""))
        if result.get("covered_gates"):
            gates += ", %d in units" % result["covered_gates"]
        rows.append((key, result["level"], gates, str(result.get("flops", "")),
                     result.get("engine", ""), describe(result), depth_or_time(result)))
    widths = [max(len(row[index]) for row in rows + [titles]) for index in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", str(rtl)], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    title = "Gated units against release %s" % config["defaults"]["release"]
    lines = [
        title,
        "=" * len(title),
        "",
        "The gated RTL was read from %s at %s%s. Each unit is listed below."
        % (rtl, commit, ", with local changes" if changed else ""),
        "",
        rule,
        "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    (build / "results.rst").write_text("\n".join(lines) + "\n")
    print((build / "results.rst").read_text())
    return all(row[5] == "proved equal" for row in rows)


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*")
    parser.add_argument("--config", default=str(HERE / "units.toml"))
    parser.add_argument("--build", default=str(ROOT / "build" / "gating"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    rtl = Path(args.rtl).resolve()
    failures = 0

    for key in args.units:
        unit = settings(config, key)
        try:
            result = prove_unit(unit, rtl, build)
        except (RuntimeError, ValueError) as error:
            result = finish({"unit": key, "level": unit["level"], "verdict": "ERROR", "seconds": 0,
                             "problems": [str(error)]}, build / key)
        if args.expect == "fail":
            failures += not (result["verdict"] == "FAIL" and result.get("trace"))
        else:
            failures += result["verdict"] != "PASS"

    if args.table and not write_table(config, build, rtl):
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
