# Pins of two tile layouts: north and west pins equal, east pins in the same order

import argparse
import sys

# Pin geometry about its placement point, by DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def statements(lines):
    words = []
    for line in lines:
        # END lines carry no semicolon
        if not words and line.split()[:1] == ["END"]:
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise ValueError("statement without its ';' at the end of the file")


def parse_pin(words, units):
    name = words[1]
    use = "SIGNAL"
    ports = [[[], None]]
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "USE":
            use = words[index + 2]
        elif key == "SPECIAL":
            use = "SPECIAL"
        elif key == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif key == "LAYER":
            layer = words[index + 2]
            start = words.index("(", index)
            numbers = [int(words[start + 1]), int(words[start + 2]), int(words[start + 5]), int(words[start + 6])]
            if words[start + 3] != ")" or words[start + 4] != "(" or words[start + 7] != ")":
                raise ValueError(f"pin {name}: unread LAYER shape")
            ports[-1][0].append((layer, numbers))
            index = start + 8
            continue
        elif key in ("POLYGON", "VIA"):
            raise ValueError(f"pin {name}: {key} shapes are not read")
        elif key in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise ValueError(f"pin {name}: unread placement")
            ports[-1][1] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
        index += 2
    shapes = []
    for rects, place in ports:
        if not rects:
            continue
        if place is None:
            raise ValueError(f"pin {name}: a port without placement")
        x, y, orientation = place
        turn = ORIENTATIONS[orientation]
        for layer, (x0, y0, x1, y1) in rects:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            box = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
            shapes.append((layer, tuple(value / units for value in box)))
    return name, use, sorted(shapes)


def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        in_pins = False
        for words in statements(handle):
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]
                die = [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]
            elif words[0] == "PINS":
                in_pins = True
                words = words[2:]
                if not words:
                    continue
            elif words[:2] == ["END", "PINS"]:
                break
            if in_pins and words[0] == "-":
                if units is None:
                    raise ValueError("PINS before UNITS")
                name, use, shapes = parse_pin(words, units)
                if use in ("SIGNAL", "CLOCK", "SCAN", "RESET", "TIEOFF", "ANALOG") and shapes:
                    pins[name] = shapes
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or signal pins")
    return [value / units for value in die], pins


def edge_of(shapes, die):
    x0 = min(box[0] for _, box in shapes)
    y0 = min(box[1] for _, box in shapes)
    x1 = max(box[2] for _, box in shapes)
    y1 = max(box[3] for _, box in shapes)
    for edge, touches in (("north", y1 == die[3]), ("south", y0 == die[1]), ("west", x0 == die[0]), ("east", x1 == die[2])):
        if touches:
            return edge
    return "inside"


def shape_text(shapes):
    return ", ".join(f"{layer} ({box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f})" for layer, box in shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a0", help="DEF of the A0 tile")
    parser.add_argument("b0", help="DEF of the B0 tile")
    args = parser.parse_args()

    failures = 0

    def result(ok, item, message):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {item}: {message}")
        failures += not ok

    try:
        a0_die, a0_pins = read_def(args.a0)
        b0_die, b0_pins = read_def(args.b0)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL read: {error}")
        print("CHECK FAIL")
        return 1
    print(f"die: A0 {a0_die[2] - a0_die[0]:.3f} x {a0_die[3] - a0_die[1]:.3f} um, "
          f"B0 {b0_die[2] - b0_die[0]:.3f} x {b0_die[3] - b0_die[1]:.3f} um")

    a0_edges = {name: edge_of(shapes, a0_die) for name, shapes in a0_pins.items()}
    b0_edges = {name: edge_of(shapes, b0_die) for name, shapes in b0_pins.items()}
    moved = sorted(name for name in set(a0_edges) | set(b0_edges) if a0_edges.get(name) != b0_edges.get(name))
    for name in moved:
        result(False, f"edge/{name}", f"{a0_edges.get(name, 'missing')} in A0, {b0_edges.get(name, 'missing')} in B0")
    result(not moved, "edges", f"{len(a0_pins)} pins in A0, {len(b0_pins)} in B0, {len(moved)} on another edge or missing")

    # North and west: name, layer and box
    for edge in ("north", "west"):
        names = sorted(name for name, side in a0_edges.items() if side == edge)
        differ = [name for name in names if b0_edges.get(name) == edge and a0_pins[name] != b0_pins[name]]
        for name in differ:
            result(False, f"{edge}/{name}", f"A0 {shape_text(a0_pins[name])}, B0 {shape_text(b0_pins[name])}")
        result(bool(names) and not differ, edge, f"{len(names)} pins in A0, {len(differ)} with another layer or box in B0")

    # East: order from south to north, and layer
    def east_order(pins, edges):
        names = [name for name, side in edges.items() if side == "east"]
        return sorted(names, key=lambda name: (pins[name][0][1][1], pins[name][0][1][0]))

    a0_east = east_order(a0_pins, a0_edges)
    b0_east = east_order(b0_pins, b0_edges)
    first = next((index for index, pair in enumerate(zip(a0_east, b0_east)) if pair[0] != pair[1]), None)
    if first is None and len(a0_east) != len(b0_east):
        first = min(len(a0_east), len(b0_east))
    if first is None:
        result(bool(a0_east), "east/order", f"{len(a0_east)} pins, south to north as in A0")
    else:
        result(False, "east/order", f"position {first}: {a0_east[first] if first < len(a0_east) else 'none'} in A0, "
               f"{b0_east[first] if first < len(b0_east) else 'none'} in B0")
    layers = [name for name in a0_east if name in b0_pins and
              sorted({layer for layer, _ in a0_pins[name]}) != sorted({layer for layer, _ in b0_pins[name]})]
    for name in layers:
        result(False, f"east/{name}", f"layer {shape_text(a0_pins[name])} in A0, {shape_text(b0_pins[name])} in B0")
    result(not layers, "east/layers", f"{len(layers)} east pins on another layer")

    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
