#!/usr/bin/env python3
# ==========================================================================
# view_rc.py: the track's total net capacitance at each corner, in the
# parasitics that its timing views were written from and in sign-off's
# ==========================================================================
#
# Usage: view_rc.py --corner NAME OURS SIGNOFFS [--corner ...] --out FILE
# Each SPEF's total is the sum of its *D_NET totals, in pF by its *C_UNIT.
# A missing or unreadable file, or one with no nets, fails.

import argparse
import re
import sys
from pathlib import Path

UNITS = {"PF": 1.0, "FF": 1e-3}


def total_pf(path):
    scale = None
    total = 0.0
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF)\s*", line)
                if not match:
                    raise ValueError(f"{path}: unreadable line '{line.strip()}'")
                scale = float(match[1]) * UNITS[match[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"{path}: unreadable line '{line.strip()}'")
                total += float(fields[2])
                nets += 1
    if scale is None or nets == 0:
        raise ValueError(f"{path}: no *C_UNIT or no *D_NET")
    return total * scale, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "OURS", "SIGNOFFS"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = [f"{'corner':8} {'view parasitics':>16} {'nets':>7} {'sign-off':>12} {'nets':>7} {'difference':>11}"]
    try:
        for name, ours, theirs in args.corner:
            mine, my_nets = total_pf(ours)
            signoff, signoff_nets = total_pf(theirs)
            lines.append(f"{name:8} {mine:13.3f} pF {my_nets:7d} {signoff:9.3f} pF {signoff_nets:7d} "
                         f"{100 * (mine - signoff) / signoff:+10.3f}%")
            lines.append(f"         {ours}")
            lines.append(f"         {theirs}")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
