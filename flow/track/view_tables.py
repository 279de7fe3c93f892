#!/usr/bin/env python3
# ==========================================================================
# view_tables.py: one corner's track view over clock and data slew
# ==========================================================================
#
# Usage: view_tables.py PARTS OUTPUT
# PARTS holds model_N.lib, written by abstract.tcl at the N-th clock slew,
# and checks.tsv, each input's setup and hold over clock and data slew.

import csv
import re
import sys
from pathlib import Path

VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
TABLE = re.compile(r'^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                   r'\((template_1|scalar)\) \{\s*$')
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{\s*$')
KIND = re.compile(r'^\s*timing_type : (\w+);\s*$')

# Each check holds in functional operation and, with its own values, in
# test mode; the timer keeps the arc whose condition the constants allow
CONDITIONS = {"func": ("!test_mode", "test_mode == 1'b0"), "test": ("test_mode", "test_mode == 1'b1")}


class ViewError(Exception):
    pass


def axis(values):
    return ", ".join(f"{value:.5f}" for value in values)


def read_checks(path):
    checks = {}
    clock_slews, data_slews = [], []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["condition", "pin", "edge", "clock_slew", "data_slew", "setup", "hold"]:
            raise ViewError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            if row["condition"] not in CONDITIONS:
                raise ViewError(f"{path}: unknown condition {row['condition']}")
            clock, data = float(row["clock_slew"]), float(row["data_slew"])
            if clock not in clock_slews:
                clock_slews.append(clock)
            if data not in data_slews:
                data_slews.append(data)
            for check in ("setup", "hold"):
                checks[row["condition"], row["pin"], row["edge"], check, clock, data] = row[check]
    if not checks:
        raise ViewError(f"{path}: no checks")
    return checks, clock_slews, data_slews


def check_rows(checks, condition, pin, edge, check, clock_slews, data_slews):
    """The table's rows, or None where the condition leaves the check untimed"""
    values = [[checks.get((condition, pin, edge, check, clock, data)) for data in data_slews] for clock in clock_slews]
    flat = [value for row in values for value in row]
    if None in flat:
        raise ViewError(f"no {condition} {check} row for {pin} {edge} at some slew")
    if all(value == "-" for value in flat):
        return None
    if "-" in flat:
        raise ViewError(f"{condition} {check} of {pin} {edge} is timed at some slews only")
    return [",".join(row) for row in values]


def check_table(rows, edge, clock_slews, data_slews, indent):
    return [f'{indent}{edge}_constraint(track_check) {{',
            f'{indent}  index_1("{axis(clock_slews)}");',
            f'{indent}  index_2("{axis(data_slews)}");',
            f'{indent}  values("' + f'", \\\n{indent}         "'.join(rows) + '");']


def main():
    if len(sys.argv) != 3:
        print("usage: view_tables.py PARTS OUTPUT")
        return 1
    parts, output = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        checks, clock_slews, data_slews = read_checks(parts / "checks.tsv")
        models = [(parts / f"model_{index}.lib").read_text().splitlines() for index in range(len(clock_slews))]
        if len({len(model) for model in models}) != 1:
            raise ViewError("the models differ in length")
        template = re.search(r'lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*'
                             r'index_1\("([^"]*)"\);', "\n".join(models[0]))
        if not template:
            raise ViewError("model_0.lib has no load template")
        loads = re.findall(r"[-\d.]+", template.group(1))
        out = []
        pin = kind = group = None
        pending = None
        tables = tested = 0
        test_tables = []
        for number, lines in enumerate(zip(*models)):
            line = lines[0]
            if pending is not None:
                if re.match(r"^\s*index_1\(", line):
                    found = re.findall(r"[-\d.]+", line.split("(", 1)[1])
                    if found != loads:
                        raise ViewError(f"line {number + 1}: load axis {found} differs from {loads}")
                    continue
                matches = [VALUES.match(text) for text in lines]
                if not all(matches):
                    raise ViewError(f"line {number + 1}: values expected after {pending[1]}")
                indent, name, template = pending
                rows = [match.group(2).replace(" ", "") for match in matches]
                if template == "template_1":
                    out += [f'{indent}{name}(track_delay) {{',
                            f'{indent}  index_1("{axis(clock_slews)}");',
                            f'{indent}  index_2("{", ".join(loads)}");',
                            f'{indent}  values("' + f'", \\\n{indent}         "'.join(rows) + '");']
                elif kind in ("setup_rising", "hold_rising"):
                    edge = name.split("_")[0]
                    check = kind.split("_")[0]
                    rows = check_rows(checks, "func", pin, edge, check, clock_slews, data_slews)
                    if rows is None:
                        raise ViewError(f"line {number + 1}: the model has a {check} arc on {pin} that was not timed")
                    out += check_table(rows, edge, clock_slews, data_slews, indent)
                    rows = check_rows(checks, "test", pin, edge, check, clock_slews, data_slews)
                    if rows is not None:
                        test_tables.append(check_table(rows, edge, clock_slews, data_slews, indent) + [f"{indent}}}"])
                elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                    out += [f'{indent}{name}(track_latency) {{',
                            f'{indent}  index_1("{axis(clock_slews)}");',
                            f'{indent}  values("{",".join(rows)}");']
                else:
                    raise ViewError(f"line {number + 1}: scalar {name} in a {kind} arc")
                tables += 1
                pending = None
                continue
            if len(set(lines)) != 1:
                raise ViewError(f"line {number + 1}: the models differ outside a table: {line.strip()}")
            if found := PIN.match(line):
                pin, kind = found.group(1), None
            elif re.match(r"^\s*timing\(\) \{\s*$", line):
                group = {"indent": line[:len(line) - len(line.lstrip())], "head": []}
                test_tables = []
            elif found := KIND.match(line):
                kind = found.group(1)
                if kind in ("setup_rising", "hold_rising"):
                    when, condition = CONDITIONS["func"]
                    indent = line[:len(line) - len(line.lstrip())]
                    group["head"] = [out[-1], line]
                    out += [line, f'{indent}when : "{when}";', f'{indent}sdf_cond : "{condition}";']
                    continue
            elif group is not None and line == group["indent"] + "}":
                out.append(line)
                if test_tables:
                    when, condition = CONDITIONS["test"]
                    indent = group["indent"] + "  "
                    out += [f"{group['indent']}timing() {{", *group["head"], f'{indent}when : "{when}";',
                            f'{indent}sdf_cond : "{condition}";']
                    for table in test_tables:
                        out += table
                    out.append(line)
                    tested += 1
                group, test_tables = None, []
                continue
            elif found := TABLE.match(line):
                pending = found.groups()
                continue
            elif line.strip().startswith("lu_table_template(template_1)"):
                out += [
                    '  lu_table_template(track_delay) {',
                    '    variable_1 : input_net_transition;',
                    '    variable_2 : total_output_net_capacitance;',
                    f'    index_1("{axis(clock_slews)}");',
                    f'    index_2("{", ".join(loads)}");',
                    '  }',
                    '  lu_table_template(track_check) {',
                    '    variable_1 : related_pin_transition;',
                    '    variable_2 : constrained_pin_transition;',
                    f'    index_1("{axis(clock_slews)}");',
                    f'    index_2("{axis(data_slews)}");',
                    '  }',
                    '  lu_table_template(track_latency) {',
                    '    variable_1 : input_net_transition;',
                    f'    index_1("{axis(clock_slews)}");',
                    '  }']
            elif re.match(r'^\s*comment\s*:', line):
                line = f'  comment                        : "Generated by flow/track/view_tables.py from {parts}";'
            out.append(line)
        if pending is not None or tables == 0:
            raise ViewError("no tables, or the last one has no values")
    except (OSError, ViewError) as error:
        print(f"FAIL: {error}")
        return 1
    output.write_text("\n".join(out) + "\n")
    print(f"{output}: {tables} tables over {len(clock_slews)} clock slews and {len(data_slews)} data slews, "
          f"{tested} checks with test-mode values")
    return 0


if __name__ == "__main__":
    sys.exit(main())
