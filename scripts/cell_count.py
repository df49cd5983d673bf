#!/usr/bin/env python3
"""Cell count and Vt mix of a mapped Verilog netlist; fails when SLVT cells exceed the limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VT_OF = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def instances(text):
    """(cell, instance) for each instance in the netlist, module instances included."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = set(re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M))
    found = []
    for body in re.findall(r"^\s*module\b.*?^\s*endmodule\b", text, re.M | re.S):
        for cell, name in re.findall(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\((?:[^;]*?)\)\s*)?(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(", body, re.M):
            if cell not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
                found.append((cell, name, cell in modules))
    return found, modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--slvt-max-pct", type=float, default=25.0)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    found, modules = instances(text)
    if not modules:
        print(f"cell_count: {arguments.netlist}: no module found", file=sys.stderr)
        return 1
    cells = Counter()
    vts = Counter()
    macros = Counter()
    unknown = Counter()
    for cell, _, is_module in found:
        if is_module:
            continue
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL)", cell)
        if match:
            cells[match[1]] += 1
            vts[VT_OF[match[2]]] += 1
        elif re.fullmatch(r"fake(ram7|regfile)_\d+x\d+|rlx_tile", cell):
            macros[cell] += 1
        else:
            unknown[cell] += 1
    if unknown:
        print(f"cell_count: {arguments.netlist}: cells of no known library: "
              + ", ".join(f"{name} x{count}" for name, count in sorted(unknown.items())), file=sys.stderr)
        return 1
    total = sum(cells.values())
    if total == 0:
        print(f"cell_count: {arguments.netlist}: no standard cell found", file=sys.stderr)
        return 1

    # Buffers and ties aside, as sign-off counts logic cells
    logic = total - sum(count for name, count in cells.items() if re.match(r"(BUF|HB\d|TIEHI|TIELO)", name))
    flops = sum(count for name, count in cells.items() if re.match(r"(S?DFF|ASYNC_DFF)", name))
    gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
    slvt = 100.0 * vts["SLVT"] / total
    label = f"{arguments.label} " if arguments.label else ""
    print(f"{label}cells {total}")
    print(f"{label}logic_cells {logic}")
    print(f"{label}flops {flops}")
    print(f"{label}clock_gates {gates}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{label}{vt.lower()}_cells {vts[vt]} ({100.0 * vts[vt] / total:.1f}%)")
    for name, count in sorted(macros.items()):
        print(f"{label}macro {name} {count}")
    if slvt > arguments.slvt_max_pct:
        print(f"cell_count: SLVT share {slvt:.1f}% is over {arguments.slvt_max_pct:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
