#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "east", "north", "south")
# A bus whose pins lie further apart than this along its edge is given as one range for each group.
GROUP_GAP_UM = 50.0
# pin shapes relative to the placement point, by orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_def(path):
    units = None
    die = None
    declared = None
    statements = []
    current = []
    inside = False
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(die) != 4:
                        fail(f"{path}:{line_number}: the die area is not a rectangle")
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word == "-" and not current:
                    continue
                if word == ";":
                    statements.append((line_number, current))
                    current = []
                else:
                    current.append(word)
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA ahead of the pins")
    if declared is None:
        fail(f"{path}: no PINS section")
    if current:
        fail(f"{path}: the last pin is not closed")
    if len(statements) != declared:
        fail(f"{path}: {len(statements)} pins read, {declared} declared")
    return units, die, [read_pin(f"{path}:{line_number}", words) for line_number, words in statements]


def read_pin(where, words):
    pin = {"name": words[0], "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
    position = 1
    while position < len(words):
        if words[position] != "+":
            fail(f"{where}: pin {pin['name']}: unexpected '{words[position]}'")
        key = words[position + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[position + 2]
            position += 3
        elif key in ("SPECIAL", "PORT"):
            position += 2
        elif key == "LAYER":
            box = words[position + 3:position + 11]
            if [box[0], box[3], box[4], box[7]] != ["(", ")", "(", ")"]:
                fail(f"{where}: pin {pin['name']}: unparsed shape {' '.join(box)}")
            pin["shapes"].append((words[position + 2], [int(box[index]) for index in (1, 2, 5, 6)]))
            position += 11
        elif key in ("PLACED", "FIXED", "COVER"):
            place = words[position + 2:position + 7]
            if place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                fail(f"{where}: pin {pin['name']}: unparsed or unhandled placement {' '.join(place)}")
            pin["place"] = (int(place[1]), int(place[2]), place[4])
            position += 7
        else:
            fail(f"{where}: pin {pin['name']}: unhandled keyword {key}")
    if not pin["shapes"] or pin["place"] is None:
        fail(f"{where}: pin {pin['name']} has no placed shape")

    x, y, orientation = pin["place"]
    turn = ORIENTATIONS[orientation]
    placed = []
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
        placed.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    pin["shapes"] = placed
    return pin


def edge_of(pin, die):
    found = set()
    for _, (x0, y0, x1, y1) in pin["shapes"]:
        touches = {"west": x0 <= die[0], "east": x1 >= die[2], "south": y0 <= die[1], "north": y1 >= die[3]}
        found.update(edge for edge, touching in touches.items() if touching)
    if len(found) != 1:
        fail(f"pin {pin['name']} touches {len(found)} edges of the die")
    return found.pop()


def microns(value, units):
    return f"{value / units:.2f}"


def bit_list(bits):
    if len(bits) > 2 and bits == list(range(bits[0], bits[-1] + 1)):
        return f"bits {bits[0]} to {bits[-1]}"
    return ("bit " if len(bits) == 1 else "bits ") + ", ".join(str(bit) for bit in bits)


def signal_rows(pins, die, units):
    buses = defaultdict(list)
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        buses[base].append((bit, pin))

    rows = []
    for base, members in buses.items():
        edges = {edge_of(pin, die) for _, pin in members}
        layers = {layer for _, pin in members for layer, _ in pin["shapes"]}
        directions = {pin["direction"] for _, pin in members}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            fail(f"{base} spans {len(edges)} edges, {len(layers)} layers and {len(directions)} directions")
        edge = edges.pop()
        boxes = [box for _, pin in members for _, box in pin["shapes"]]
        shapes = sorted({f"{microns(x1 - x0, units)} x {microns(y1 - y0, units)}" for x0, y0, x1, y1 in boxes})

        bits = sorted(bit for bit, _ in members)
        if bits == [None]:
            label = base
        elif None in bits or bits != list(range(bits[0], bits[-1] + 1)):
            fail(f"{base} mixes a scalar with bits, or misses bits")
        else:
            label = f"{base}[{bits[-1]}:{bits[0]}]"

        # centres along the edge: y on the west and east edges, x on the north and south edges
        along = []
        for bit, pin in members:
            _, (x0, y0, x1, y1) = pin["shapes"][0]
            along.append(((y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2, bit))
        along.sort()
        groups = [[along[0]]]
        for entry in along[1:]:
            if entry[0] - groups[-1][-1][0] > GROUP_GAP_UM * units:
                groups.append([])
            groups[-1].append(entry)
        spans = []
        for group in groups:
            span = microns(group[0][0], units)
            if len(group) > 1:
                span += f" to {microns(group[-1][0], units)}"
            if len(groups) > 1:
                span += f" ({bit_list(sorted(bit for _, bit in group))})"
            spans.append(span)

        row = [f"``{label}``", directions.pop().lower(), edge, layers.pop(), "; ".join(spans), " or ".join(shapes)]
        rows.append((EDGES.index(edge), along[0][0], row))
    return [row for _, _, row in sorted(rows)]


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        layers = {layer for layer, _ in pin["shapes"]}
        boxes = [box for _, box in pin["shapes"]]
        if len(layers) != 1 or any(x1 - x0 >= y1 - y0 for x0, y0, x1, y1 in boxes):
            fail(f"supply pin {pin['name']} is not a set of vertical straps on one layer")
        centres = sorted((x0 + x1) / 2 for x0, _, x1, _ in boxes)
        widths = sorted({microns(x1 - x0, units) for x0, _, x1, _ in boxes})
        pitches = sorted({microns(right - left, units) for left, right in zip(centres, centres[1:])})
        bottom = min(box[1] for box in boxes)
        top = max(box[3] for box in boxes)
        rows.append([f"``{pin['name']}``", pin["use"].lower(), layers.pop(), str(len(boxes)), " to ".join(widths),
                     " to ".join(pitches), f"{microns(centres[0], units)} to {microns(centres[-1], units)}",
                     f"{microns(bottom, units)} to {microns(top, units)}"])
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the block's pins from a routed DEF as RST tables.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    units, die, pins = read_def(arguments.def_file)

    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not signals or not supplies:
        fail(f"{arguments.def_file}: {len(signals)} signal and {len(supplies)} supply pins")

    size = f"{microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um"
    lines = [f".. generated by scripts/pin_table.py (make pin-table) from the routed DEF, die {size}; do not edit", ""]
    lines += list_table("Signal pins", ["pins", "direction", "edge", "layer", "centre along the edge (um)",
                                        "shape (um)"], signal_rows(signals, die, units))
    lines.append("")
    lines += list_table("Supply pins", ["net", "use", "layer", "straps", "width (um)", "pitch (um)",
                                        "strap centres, x (um)", "y (um)"], supply_rows(supplies, units))
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin_table: {arguments.output}, {len(signals)} signal pins, {len(supplies)} supply nets")


if __name__ == "__main__":
    main()
