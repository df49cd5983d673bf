#!/usr/bin/env python3
"""Behavioural models of the standard cells in a netlist, from Liberty functions."""

import argparse
import gzip
import re
import sys

PHYSICAL_ONLY = ("TAPCELL_", "FILLER", "DECAP", "FILLERxp5")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths, wanted):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        with open_text(path) as liberty:
            stack = []
            cell = None
            pin = None
            for line in liberty:
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": [], "ff": None} if name in wanted and name not in cells else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and len(stack) == 3 and kind == "pin":
                        pin = {"name": name, "direction": None, "function": None}
                        cell["pins"].append(pin)
                    elif cell is not None and len(stack) == 3 and kind in ("ff", "latch", "statetable"):
                        if kind != "ff":
                            sys.exit(f"cell_models: {kind} in a wanted cell, not modelled")
                        state, inverse = [part.strip() for part in name.split(",")]
                        cell["ff"] = {"state": state, "inverse": inverse}
                        pin = None
                    line_rest = line[opened.end():]
                else:
                    line_rest = line
                    if cell is not None and len(stack) == 3:
                        found = attribute.match(line)
                        if found:
                            key, value = found.group(1), found.group(2).strip()
                            if stack[-1] == "pin" and pin is not None and key in ("direction", "function"):
                                pin[key] = value
                            elif stack[-1] == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
                                cell["ff"][key] = value
                if not opened:
                    for _ in range(line.count("{")):
                        stack.append("other")
                    for _ in range(line.count("}")):
                        if stack:
                            closed = stack.pop()
                            if closed == "cell" and len(stack) == 1:
                                cell = None
                            if closed == "pin":
                                pin = None
                else:
                    for _ in range(line_rest.count("}")):
                        stack.pop()
    return cells


def expression(text):
    if "'" in text:
        sys.exit(f"cell_models: postfix inversion in '{text}' not handled")
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]|\S", text)
    previous_operand = False
    out = []
    for token in tokens:
        operand = re.match(r"[A-Za-z_0-9]", token) is not None
        if (operand or token in "(!") and previous_operand:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        elif token in ("&", "|", "^", "(", ")") or operand:
            out.append(token)
        else:
            sys.exit(f"cell_models: token '{token}' in '{text}'")
        previous_operand = operand or token == ")"
    return " ".join(out)


def model(name, cell):
    pins = [pin for pin in cell["pins"] if pin["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin['name'] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin['direction']} {pin['name']};")
    flop = cell["ff"]
    if flop is not None:
        if "clear" in flop or "preset" in flop:
            sys.exit(f"cell_models: {name} has a clear or preset, not modelled")
        lines.append(f"  reg {flop['state']};")
        lines.append(f"  wire {flop['inverse']} = ~{flop['state']};")
        lines.append(f"  always @(posedge {flop['clocked_on']})")
        lines.append(f"    {flop['state']} <= {expression(flop['next_state'])};")
    for pin in pins:
        if pin["direction"] == "output":
            if pin["function"] is None:
                sys.exit(f"cell_models: {name}/{pin['name']} has no function")
            lines.append(f"  assign {pin['name']} = {expression(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="file of cell names, first word a line")
    parser.add_argument("--skip", nargs="*", default=[], help="name prefixes modelled elsewhere")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    names = []
    with open(arguments.cells) as listing:
        for line in listing:
            if line.strip():
                names.append(line.split()[0])
    modelled = [name for name in names if not name.startswith(tuple(arguments.skip))]
    empty = [name for name in modelled if name.startswith(PHYSICAL_ONLY)]
    logic = [name for name in modelled if name not in empty]

    cells = read_cells(arguments.liberty, set(logic))
    missing = [name for name in logic if name not in cells]
    if missing:
        sys.exit(f"cell_models: not in the Liberty files: {' '.join(missing)}")

    with open(arguments.out, "w") as out:
        out.write("// Generated by tests/scansim/cell_models.py from the kit's Liberty files\n\n")
        for name in empty:
            out.write(f"module {name} ();\nendmodule\n\n")
        for name in logic:
            out.write(model(name, cells[name]) + "\n\n")
    print(f"cell_models: {len(logic)} logic cells, {len(empty)} physical-only cells")


if __name__ == "__main__":
    main()
