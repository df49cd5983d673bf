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
                            elif stack[-1] == "ff" and key in ("clocked_on", "next_state", "clear", "preset",
                                                               "clear_preset_var1", "clear_preset_var2"):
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


def both_value(name, flop, key):
    value = flop.get(key)
    if value not in ("L", "H", "X"):
        sys.exit(f"cell_models: {name} has {key} '{value}' with clear and preset, not modelled")
    return {"L": "1'b0", "H": "1'b1", "X": "1'bx"}[value]


def flop_model(name, flop):
    state, inverse = flop["state"], flop["inverse"]
    lines = [f"  reg {state};"]
    if "clear" not in flop and "preset" not in flop:
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @(posedge {flop['clocked_on']})")
        lines.append(f"    {state} <= {expression(flop['next_state'])};")
        return lines

    # Clear and preset act on the level, so a release of one while the
    # other is still asserted hands the state to the other
    clear = expression(flop.get("clear", "0"))
    preset = expression(flop.get("preset", "0"))
    lines.append(f"  wire clear_asserted = {clear};")
    lines.append(f"  wire preset_asserted = {preset};")
    lines.append(f"  always @(posedge {flop['clocked_on']})")
    lines.append("    if (!clear_asserted && !preset_asserted)")
    lines.append(f"      {state} <= {expression(flop['next_state'])};")
    lines.append("  always @(clear_asserted or preset_asserted)")
    if "clear" in flop and "preset" in flop:
        lines.append("    if (clear_asserted && preset_asserted)")
        lines.append(f"      {state} <= {both_value(name, flop, 'clear_preset_var1')};")
        lines.append("    else if (clear_asserted)")
    else:
        lines.append("    if (clear_asserted)")
    lines.append(f"      {state} <= 1'b0;")
    lines.append("    else if (preset_asserted)")
    lines.append(f"      {state} <= 1'b1;")
    if "clear" in flop and "preset" in flop:
        both = both_value(name, flop, "clear_preset_var2")
        lines.append(f"  wire {inverse} = (clear_asserted && preset_asserted) ? {both} : ~{state};")
    else:
        lines.append(f"  wire {inverse} = ~{state};")
    return lines


def model(name, cell):
    pins = [pin for pin in cell["pins"] if pin["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin['name'] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin['direction']} {pin['name']};")
    flop = cell["ff"]
    if flop is not None:
        lines.extend(flop_model(name, flop))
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
