#!/usr/bin/env python3
# ==========================================================================
# miter.py: clean against mutated RTL, trace search and proof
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

sys.path.insert(0, str(ROOT / "tests" / "gating"))
from gating import GATE_CELL, model_gates  # noqa: E402

FILE_LISTS = {
    "host": ["sync_2ff", "reset_sync", "clock_gate", "clock_mux", "crc16_nibble", "host_rx",
             "host_rx_fifo", "packet_decoder", "packet_builder", "host_link", "clk_rst"],
    "track": ["clock_gate", "sram_256x32", "reset_sync", "crc16_ccitt", "whitener", "rf_rx",
              "chan_filter", "freq_disc", "timing_rec", "slicer", "sync_corr", "rf_ctl", "frame_tx",
              "frame_rx", "slot_buf", "mbist_collar", "track"],
    "collar": ["clock_gate", "mbist_collar"],
    "sched": ["clock_gate", "slot_timer", "table_prefetch", "slot_sched"],
    "buffer": ["clock_gate", "sram_256x32", "slot_buf", "mbist_collar", "mbist_ctrl"],
    "mbist": ["clock_gate", "mbist_ctrl", "mbist_collar"],
    "timing": ["clock_gate", "timing_rec"],
    "slicer": ["clock_gate", "slicer"],
    "sync": ["clock_gate", "sync_corr"],
    "filter": ["clock_gate", "chan_filter"],
}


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


def yosys(script_path, log_path):
    code = run(["yosys", "-q", "-l", str(log_path), "-s", str(script_path)],
               str(log_path) + ".out", timeout=900)
    if code != 0:
        sys.exit("yosys failed, see %s" % log_path)


# ==========================================================================
# Mutant copy and elaboration
# ==========================================================================

def mutant_tree(survivor, work):
    tree = work / "mutant"
    if tree.exists():
        shutil.rmtree(tree)
    (tree / "rtl").mkdir(parents=True)
    for source in (ROOT / "rtl").glob("*.sv"):
        shutil.copy(source, tree / "rtl" / source.name)
    patch = HERE / survivor["patch"]
    code = run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(tree), "-i", str(patch)],
               work / "patch.log")
    if code != 0:
        sys.exit("patch %s does not apply, see %s" % (patch, work / "patch.log"))
    return tree


def elaborate(survivor, source_root, copy_name, work, boxes=False):
    files = [str(source_root / "rtl" / (name + ".sv")) for name in FILE_LISTS[survivor["files"]]]
    files += [str(HERE / "models" / "kit_cells.sv")]
    if boxes:
        files += [str(HERE / "models" / "sram_boxes.sv")]
    else:
        files += [str(HERE / "models" / "sram_macros.sv")]
    files += [str(HERE / extra) for extra in survivor.get("extra_files", [])]
    scope = survivor["scope"]
    parameters = " ".join("-G %s=%s" % item for item in survivor.get("parameters", {}).items())
    suffix = "_box" if boxes else ""
    rtlil = work / (copy_name + suffix + ".il")
    script = work / (copy_name + suffix + ".ys")
    multiclock = survivor.get("clocks") == "host"
    gate_box = "" if multiclock else "--blackboxed-module %s" % GATE_CELL
    lines = [
        "read_slang --ignore-assertions --ignore-timing %s %s --top %s %s"
        % (gate_box, parameters, scope, " ".join(files)),
        "hierarchy -top %s" % scope,
        "proc",
        "flatten",
        "chformal -remove",
        "delete t:$print t:$scopeinfo",
        "opt_clean",
        "rename -top %s_%s" % (copy_name, scope),
    ]
    if multiclock:
        lines.append("write_rtlil %s" % rtlil)
    else:
        # Arrays behind gates to flip-flops, SRAM model kept
        lines += ["memory -nomap", "memory_map t:$mem_v2 r:MEMID=*u_array.memory %d"]
    lines.append("write_json %s" % (work / (copy_name + suffix + ".json")))
    script.write_text("\n".join(lines) + "\n")
    yosys(script, work / (copy_name + suffix + ".log"))
    if not multiclock:
        model_scope_gates(work, copy_name + suffix, rtlil, boxes)
    return rtlil


def model_scope_gates(work, name, rtlil, boxes):
    """Gated flip-flops as enable flip-flops on clk, as in the gating proofs."""
    elaborated = work / (name + ".json")
    gated = work / (name + "_gated.json")
    stats = model_gates({"clocks": ["clk"]}, elaborated, gated)
    if stats["problems"]:
        sys.exit("%s: %s" % (name, "; ".join(stats["problems"])))
    lines = []
    if boxes:
        lines.append("read_verilog -sv %s" % (HERE / "models" / "sram_boxes.sv"))
    lines += ["read_json %s" % gated, "write_rtlil %s" % rtlil]
    script = work / (name + "_gated.ys")
    script.write_text("\n".join(lines) + "\n")
    yosys(script, work / (name + "_gated.log"))


def scope_ports(work):
    netlist = json.loads((work / "clean.json").read_text())
    module = next(module for module in netlist["modules"].values()
                  if "blackbox" not in module.get("attributes", {}))
    ports = []
    for name, port in module["ports"].items():
        ports.append((name, port["direction"], len(port["bits"])))
    return ports


# ==========================================================================
# Miter wrapper
# ==========================================================================

def write_miter(survivor, check, work, ports):
    scope = survivor["scope"]
    relax = check.get("relax", survivor.get("relax", {}))
    ignore = set(check.get("ignore", survivor.get("ignore", [])))
    held = dict(survivor.get("hold", {"test_mode": 0, "scan_en": 0}))
    held.update(check.get("hold", {}))
    held.setdefault("scan_en", 0)
    multiclock = survivor.get("clocks") == "host"
    reset_cycles = int(check.get("reset_cycles", 2))
    lines = []
    lines.append("module miter_top (")
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    lines.append(",\n".join("  input wire [%d:0] %s" % (width - 1, name) for name, width in inputs))
    lines.append(");")
    lines.append("")
    for name, width in outputs:
        lines.append("  wire [%d:0] clean_%s;" % (width - 1, name))
        lines.append("  wire [%d:0] mutant_%s;" % (width - 1, name))
    lines.append("")
    for copy_name in ("clean", "mutant"):
        connections = ["    .%s(%s)" % (name, name) for name, width in inputs]
        connections += ["    .%s(%s_%s)" % (name, copy_name, name) for name, width in outputs]
        lines.append("  %s_%s u_%s (" % (copy_name, scope, copy_name))
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # Formal clock, step count and reset
    if multiclock:
        lines.append("  (* gclk *) wire formal_clock;")
    else:
        lines.append("  wire formal_clock = clk;")
    lines.append("  reg [15:0] formal_step = 16'd0;")
    lines.append("  always @(posedge formal_clock) if (formal_step != 16'hFFFF) formal_step <= formal_step + 16'd1;")
    if multiclock:
        lines.append("  always @(posedge formal_clock) if (formal_step != 0) assume (clk != $past(clk));")
        lines.append("  always @* if (formal_step < %d) assume (!rst_n);" % (2 * reset_cycles))
    else:
        lines.append("  always @* if (formal_step < %d) assume (!rst_n);" % reset_cycles)
    for name, value in held.items():
        if any(name == port for port, width in inputs):
            lines.append("  always @* assume (%s == %s);" % (name, value))
    lines.append("")

    # Environment
    for env in check.get("env", []):
        lines.append("`include \"%s\"" % (HERE / env))
    lines.append("")

    # Output comparison, one assertion per output
    for name, width in outputs:
        if name in ignore:
            continue
        condition = relax.get(name)
        if condition:
            text = "  always @* if (%s) assert (clean_%s == mutant_%s);" % (condition, name, name)
        else:
            text = "  always @* assert (clean_%s == mutant_%s);" % (name, name)
        lines.append(text)
    lines.append("")
    lines.append("endmodule")
    text = "\n".join(lines) + "\n"
    assert_lines = {}
    for number, line in enumerate(text.splitlines(), start=1):
        found = re.search(r"assert \(clean_(\w+) ==", line)
        if found:
            assert_lines[str(number)] = found.group(1)
    path = work / ("miter_%s.sv" % check["name"])
    path.write_text(text)
    (work / ("miter_%s.json" % check["name"])).write_text(json.dumps(assert_lines))
    return path


def write_cut(survivor, check, work):
    """Join the two copies' SRAM macros into one lock-step pair."""
    netlist = json.loads((work / ("miter_flat_%s.json" % check["name"])).read_text())
    module = netlist["modules"]["miter_top"]
    macros = {}
    for cell_name, cell in list(module["cells"].items()):
        if cell["type"].startswith("RM_IHPSG13_1P_"):
            copy_name, _, path = cell_name.partition(".")
            macros.setdefault(path, {})[copy_name] = (cell_name, cell)
    for path, pair in macros.items():
        clean_name, clean_cell = pair["u_clean"]
        mutant_name, mutant_cell = pair["u_mutant"]
        kind = clean_cell["type"].replace("RM_IHPSG13_1P_", "sram_pair_").replace("_c2_bm_bist", "")
        connections = {}
        directions = {}
        for port, bits in clean_cell["connections"].items():
            connections["clean_" + port] = bits
            directions["clean_" + port] = clean_cell["port_directions"][port]
        for port, bits in mutant_cell["connections"].items():
            connections["mutant_" + port] = bits
            directions["mutant_" + port] = mutant_cell["port_directions"][port]
        del module["cells"][clean_name]
        del module["cells"][mutant_name]
        module["cells"]["u_pair." + path] = {
            "hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": directions, "connections": connections,
        }
    for name in list(netlist["modules"]):
        if name.startswith("RM_IHPSG13_1P_"):
            del netlist["modules"][name]
    (work / ("miter_cut_%s.json" % check["name"])).write_text(json.dumps(netlist))
    return len(macros)


# ==========================================================================
# Checks
# ==========================================================================

def write_sby(survivor, check, work, cut):
    mode = check["mode"]
    engine = check["engine"]
    multiclock = survivor.get("clocks") == "host"
    depth = int(check.get("depth", 20))
    if multiclock:
        depth *= 2
    uses_abc = engine.startswith("abc")
    if cut:
        read = ["read_json miter_cut_%s.json" % check["name"], "read_verilog -sv -formal sram_pair.sv"]
    else:
        read = ["read_rtlil clean.il", "read_rtlil mutant.il",
                "read_verilog -sv -formal miter_%s.sv" % check["name"]]
    script = read + ["hierarchy -top miter_top", "proc", "flatten", "setundef -init -zero"]
    if uses_abc:
        script += ["memory_map", "opt -fast", "setundef -init -zero"]
    lines = [
        "[options]",
        "mode %s" % mode,
        "depth %d" % depth,
        "multiclock %s" % ("on" if multiclock else "off"),
        "timeout %d" % int(check.get("timeout", 600)),
        "",
        "[engines]",
        engine,
        "",
        "[script]",
    ] + script + ["", "[files]"]
    if cut:
        lines += [str(work / ("miter_cut_%s.json" % check["name"])), str(HERE / "models" / "sram_pair.sv")]
    else:
        lines += [str(work / "clean.il"), str(work / "mutant.il"),
                  str(work / ("miter_%s.sv" % check["name"]))]
    path = work / ("%s.sby" % check["name"])
    path.write_text("\n".join(lines) + "\n")
    return path


def flatten_miter(work, check):
    script = work / ("flat_%s.ys" % check["name"])
    script.write_text("\n".join([
        "read_rtlil clean_box.il",
        "read_rtlil mutant_box.il",
        "read_verilog -sv -formal miter_%s.sv" % check["name"],
        "hierarchy -top miter_top",
        "proc",
        "flatten",
        "write_json miter_flat_%s.json" % check["name"],
    ]) + "\n")
    log_path = work / ("flat_%s.log" % check["name"])
    code = run(["yosys", "-q", "-s", str(script)], log_path, timeout=600, cwd=work)
    if code != 0:
        sys.exit("yosys failed, see %s" % log_path)


def parse_sby(work, check, multiclock):
    run_dir = work / check["name"]
    log_path = run_dir / "logfile.txt"
    result = {"verdict": "ERROR", "depth": None, "output": None, "detail": ""}
    if not log_path.exists():
        result["detail"] = "no sby log"
        return result
    text = log_path.read_text(errors="replace")
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if status:
        result["verdict"] = status[-1][0]
    elif "timeout" in text.lower():
        result["verdict"] = "TIMEOUT"
    asserts = json.loads((work / ("miter_%s.json" % check["name"])).read_text())
    failed = re.findall(r"Assert failed in miter_top: \S*miter_\w+\.sv:(\d+)", text)
    if failed:
        result["output"] = asserts.get(failed[0], "line " + failed[0])
    elif re.search(r"failed assertion \S* at \S*sram_pair\.sv", text):
        result["output"] = "the lock-step SRAM cut"
    if result["verdict"] == "FAIL":
        trace_steps = re.findall(r"failed assertion .* step (\d+)", text)
        trace_steps = trace_steps or re.findall(r"Checking assertions in step (\d+)", text)
        if trace_steps:
            result["depth"] = int(trace_steps[-1])
        if multiclock and result["depth"] is not None:
            result["depth"] = result["depth"] // 2
        vcds = sorted(run_dir.glob("engine_*/trace*.vcd"))
        if vcds:
            result["trace"] = str(vcds[0])
    if result["verdict"] != "FAIL":
        reached = re.findall(r"Checking assertions in step (\d+)", text)
        reached = reached or re.findall(r"engine_\d+: (\d+) \+ :", text)
        if reached:
            result["reached"] = int(reached[-1]) // (2 if multiclock else 1)
    engines = re.findall(r"summary: engine_\d+ \(([^)]*)\) returned (\w+)", text)
    if engines:
        result["engine"] = engines[-1][0]
    elapsed = re.findall(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    if elapsed:
        result["seconds"] = int(elapsed[-1])
    return result


def run_clamp(check, work):
    started = time.time()
    command = [sys.executable, str(HERE / "freq_clamp.py"), "--build", str(work / "clamp")]
    command += check.get("arguments", [])
    log_path = work / (check["name"] + ".log")
    code = run(command, log_path, timeout=int(check.get("timeout", 600)) * 2 + 60)
    text = log_path.read_text()
    result = {"verdict": "ERROR", "seconds": int(time.time() - started), "detail": text.strip()}
    if code == 0 and text.count("unreachable") >= 2:
        result["verdict"] = "PASS"
    elif "reachable, freq" in text:
        result["verdict"] = "FAIL"
        result["output"] = "freq clamp"
    return result


def run_check(survivor, check, work, ports):
    if check["mode"] == "clamp":
        return run_clamp(check, work)
    write_miter(survivor, check, work, ports)
    cut = check.get("sram") == "cut"
    if cut:
        flatten_miter(work, check)
        write_cut(survivor, check, work)
    sby = write_sby(survivor, check, work, cut)
    run_dir = work / check["name"]
    if run_dir.exists():
        shutil.rmtree(run_dir)
    started = time.time()
    run(["sby", "-f", str(sby)], work / (check["name"] + ".log"),
        timeout=int(check.get("timeout", 600)) + 120, cwd=work)
    result = parse_sby(work, check, survivor.get("clocks") == "host")
    result.setdefault("seconds", int(time.time() - started))
    if result.get("trace"):
        write_trace(survivor, result, work / (check["name"] + "_trace.txt"),
                    survivor.get("clocks") == "host")
    return result


# ==========================================================================
# Trace read-out
# ==========================================================================

def read_vcd(path):
    codes = {}
    scope = []
    values = {}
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
            elif words[0] == "$var":
                name = words[4]
                if len(scope) == 1:
                    codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time_now = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                code = words[0][1:]
                if code in codes:
                    changes.append((time_now, code, words[0][0]))
            elif words[0][0] == "b" and len(words) == 2:
                code = words[1]
                if code in codes:
                    changes.append((time_now, code, words[0][1:]))
    return codes, changes


def write_trace(survivor, result, path, multiclock):
    codes, changes = read_vcd(result["trace"])
    inputs = set(survivor.get("trace_pins", []))
    rows = []
    last = {}
    for time_now, code, value in changes:
        for name in codes[code]:
            if inputs and name not in inputs:
                continue
            if last.get(name) == value:
                continue
            last[name] = value
            step = time_now // 10
            cycle = step // 2 if multiclock else step
            phase = ("." + str(step % 2)) if multiclock else ""
            try:
                shown = "0x%X" % int(value, 2)
            except ValueError:
                shown = value
            rows.append((step, "%d%s" % (cycle, phase), name, shown))
    rows.sort()
    with open(path, "w") as out:
        out.write("%-8s  %-20s  %s\n" % ("cycle", "pin", "value"))
        for step, cycle, name, shown in rows:
            out.write("%-8s  %-20s  %s\n" % (cycle, name, shown))


# ==========================================================================
# Results table
# ==========================================================================

def describe(survivor, check, result):
    verdict = result["verdict"]
    seconds = result.get("seconds")
    if check["mode"] == "clamp":
        if verdict == "PASS":
            text = "proved equal, clamp unreachable (z3, integer model)"
        elif verdict == "FAIL":
            text = "clamp reachable, see the clamp log"
        else:
            text = "undecided (%s)" % verdict.lower()
    elif verdict == "FAIL":
        where = result.get("output") or "an output"
        text = "trace at depth %s, first difference on %s" % (result.get("depth"), where)
    elif verdict == "PASS" and check["mode"] == "prove":
        text = "proved equal (%s)" % check["engine"]
    elif verdict == "PASS":
        text = "no difference to depth %s (%s)" % (check.get("depth"), check["engine"])
    else:
        text = "undecided (%s)" % verdict.lower()
        if result.get("reached") is not None:
            text += ", no difference to depth %d" % result["reached"]
    if seconds is not None:
        text += ", %d s" % seconds
    return text


def write_table(config, results_dir, table_path):
    rows = []
    for key, survivor in config.items():
        if key.startswith("bad_"):
            continue
        for check in survivor["checks"]:
            result_path = results_dir / key / (check["name"] + ".json")
            if result_path.exists():
                result = json.loads(result_path.read_text())
                text = describe(survivor, check, result)
            else:
                text = "not run"
            rows.append((key, survivor["scope"], check["name"], check.get("assumptions", "none"), text))
    titles = ("Survivor", "Scope", "Check", "Assumptions", "Result")
    widths = [max(len(row[index]) for row in rows + [titles]) for index in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    table_path.write_text("\n".join(lines) + "\n")
    print(table_path.read_text())


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("survivors", nargs="*")
    parser.add_argument("--config", default=str(HERE / "survivors.toml"))
    parser.add_argument("--build", default=str(ROOT / "build" / "miter"))
    parser.add_argument("--check", action="append", default=[])
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--expect", choices=["trace"], default=None)
    parser.add_argument("--no-build", action="store_true")
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    failures = 0

    for key in args.survivors:
        survivor = config[key]
        work = build / key
        work.mkdir(parents=True, exist_ok=True)
        if not (args.no_build and (work / "mutant.il").exists()):
            tree = mutant_tree(survivor, work)
            elaborate(survivor, ROOT, "clean", work)
            elaborate(survivor, tree, "mutant", work)
            if any(check.get("sram") == "cut" for check in survivor["checks"]):
                elaborate(survivor, ROOT, "clean", work, boxes=True)
                elaborate(survivor, tree, "mutant", work, boxes=True)
        ports = scope_ports(work)
        for check in survivor["checks"]:
            if args.check and check["name"] not in args.check:
                continue
            result = run_check(survivor, check, work, ports)
            (work / (check["name"] + ".json")).write_text(json.dumps(result, indent=1))
            print("%s %s: %s" % (key, check["name"], describe(survivor, check, result)), flush=True)
            if args.expect == "trace" and result["verdict"] != "FAIL":
                failures += 1
            if result["verdict"] not in ("PASS", "FAIL"):
                failures += 1

    if args.table:
        write_table(config, build, build / "results.rst")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
