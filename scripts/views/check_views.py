#!/usr/bin/env python3
"""Checks the hand-off views of mlsd against the final layout and against the block's own timing."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CLOCKS = {"clk", "ring_clk"}

# Port slacks through the wrapper must also be at least 0 in both directions. They must agree within this, in
# ns, with the block's own derated slacks less the credit for the clock path shared with the reference register. The
# models hold each port arc as a table of nine slews by up to six loads, which the wrapper reads between the samples
# at its driver's slew and load. 10 ps is a fifth of the constraints' 50 ps hold uncertainty.
TOLERANCE_NS = 0.010


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        if not passed:
            self.failures += 1
        print(f"views: {name:<28} {'PASS' if passed else 'FAIL'}  {text}")

    def fail(self, name, text):
        self.item(name, False, text)


class Unparsed(Exception):
    pass


# LEF

def read_lef(path, macro_name):
    tokens = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            tokens.append((token, number))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends early")
        token = tokens[position]
        position += 1
        return token

    def statement(first):
        words = [first]
        while True:
            token, _ = take()
            if token == ";":
                return words
            words.append(token)

    macro = None
    while position < len(tokens):
        token, number = take()
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement(token)
        elif token == "UNITS":
            while take()[0] != "END":
                pass
            take()
        elif token == "MACRO":
            name, _ = take()
            body = read_macro(take, statement, path)
            if name == macro_name:
                macro = body
        elif token == "END":
            take()
        else:
            raise Unparsed(f"{path}:{number}: {token}")
    if macro is None:
        raise Unparsed(f"{path}: no macro {macro_name}")
    return macro


def read_macro(take, statement, path):
    macro = {"pins": {}, "obs": [], "origin": (0.0, 0.0), "size": None}
    while True:
        token, number = take()
        if token == "END":
            take()
            return macro
        if token == "PIN":
            name, _ = take()
            macro["pins"][name] = read_pin(name, take, statement, path)
        elif token == "OBS":
            layer = None
            while True:
                word, line = take()
                if word == "END":
                    break
                words = statement(word)
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    macro["obs"].append((layer, tuple(float(value) for value in words[1:])))
                else:
                    raise Unparsed(f"{path}:{line}: OBS {' '.join(words)}")
        else:
            words = statement(token)
            if words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                raise Unparsed(f"{path}:{number}: {' '.join(words)}")


def read_pin(name, take, statement, path):
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    while True:
        token, number = take()
        if token == "END":
            take()
            return pin
        if token == "PORT":
            layer = None
            while True:
                word, line = take()
                if word == "END":
                    break
                words = statement(word)
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    pin["shapes"].add((layer, tuple(float(value) for value in words[1:])))
                elif words[0] != "CLASS":
                    raise Unparsed(f"{path}:{line}: PORT of {name}: {' '.join(words)}")
            continue
        words = statement(token)
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif not (words[0].startswith("ANTENNA") or words[0] == "SHAPE"):
            raise Unparsed(f"{path}:{number}: PIN {name}: {' '.join(words)}")


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
WIRE = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|RECT|POLYGON)|\bNEW)\s+(\S+)")


def read_def(path):
    design = {"pins": {}, "layers": {}, "units": None, "die": None, "entries": 0}
    section = None
    text = ""
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(stripped)]
                    if len(points) != 2:
                        raise Unparsed(f"{path}:{number}: the die is no rectangle")
                    design["die"] = points
                elif stripped.startswith("PINS "):
                    section = "PINS"
                    declared = int(stripped.split()[1])
                elif stripped.startswith("SPECIALNETS ") or stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END "):
                if section == "PINS":
                    read_def_pins(text, design, path)
                    if design["entries"] != declared:
                        raise Unparsed(f"{path}: {design['entries']} pins read, {declared} declared")
                    text = ""
                section = None
                continue
            if section == "PINS":
                text += " " + stripped
            else:
                match = WIRE.search(stripped)
                if match:
                    wire_extent(design["layers"], match.group(1), stripped[match.end():])
    if design["units"] is None or design["die"] is None or not design["pins"]:
        raise Unparsed(f"{path}: no units, die area or pins")
    return design


def wire_extent(layers, layer, rest):
    values = [(x, y) for x, y in POINT.findall(rest.split("RECT")[0])]
    box = layers.setdefault(layer, [None, None, None, None])
    for x, y in values:
        if x != "*":
            box[0] = int(x) if box[0] is None else min(box[0], int(x))
            box[2] = int(x) if box[2] is None else max(box[2], int(x))
        if y != "*":
            box[1] = int(y) if box[1] is None else min(box[1], int(y))
            box[3] = int(y) if box[3] is None else max(box[3], int(y))


def read_def_pins(text, design, path):
    for entry in text.split(" ; "):
        entry = entry.strip().rstrip(";").strip()
        if not entry or entry.startswith("PINS"):
            continue
        if not entry.startswith("- "):
            raise Unparsed(f"{path}: PINS entry {entry[:60]}")
        design["entries"] += 1
        parts = [part.strip() for part in entry[2:].split("+")]
        name = parts[0]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        for part in parts[1:]:
            words = part.split()
            if not words:
                continue
            if words[0] == "NET" or words[0] == "SPECIAL":
                continue
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                ports.append({"shapes": [], "place": None})
            elif words[0] == "LAYER":
                corners = [(int(x), int(y)) for x, y in POINT.findall(part)]
                if len(corners) != 2 or len(words) < 2:
                    raise Unparsed(f"{path}: pin {name}: {part}")
                if not ports:
                    ports.append({"shapes": [], "place": None})
                ports[-1]["shapes"].append((words[1], corners))
            elif words[0] in ("PLACED", "FIXED", "COVER"):
                point = POINT.findall(part)
                if len(point) != 1 or words[-1] not in ORIENTATIONS:
                    raise Unparsed(f"{path}: pin {name}: {part}")
                if not ports:
                    ports.append({"shapes": [], "place": None})
                ports[-1]["place"] = (int(point[0][0]), int(point[0][1]), words[-1])
            else:
                raise Unparsed(f"{path}: pin {name}: {part}")
        for port in ports:
            if port["place"] is None:
                raise Unparsed(f"{path}: pin {name} has a port without a place")
            x0, y0, orientation = port["place"]
            for layer, corners in port["shapes"]:
                turned = [ORIENTATIONS[orientation](x, y) for x, y in corners]
                xs = [x + x0 for x, _ in turned]
                ys = [y + y0 for _, y in turned]
                pin["shapes"].add((layer, (min(xs), min(ys), max(xs), max(ys))))
        if name in design["pins"]:
            design["pins"][name]["shapes"] |= pin["shapes"]
        else:
            design["pins"][name] = pin


def covered(box, rectangles):
    """True when the union of rectangles covers box, all as (x0, y0, x1, y1)."""
    xs = sorted({box[0], box[2]} | {value for rect in rectangles for value in (rect[0], rect[2])
                                      if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for rect in rectangles for value in (rect[1], rect[3])
                                      if box[1] < value < box[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rectangles):
                return False
    return True


def check_lef(report, lef, design):
    units = design["units"]
    x_offset, y_offset = design["die"][0]
    origin_x = round(lef["origin"][0] * units)
    origin_y = round(lef["origin"][1] * units)

    def placed(rect):
        x0, y0, x1, y1 = (round(value * units) for value in rect)
        return (x0 + origin_x + x_offset, y0 + origin_y + y_offset, x1 + origin_x + x_offset, y1 + origin_y + y_offset)

    lef_pins = {name: (pin["direction"], pin["use"], {(layer, placed(rect)) for layer, rect in pin["shapes"]})
                for name, pin in lef["pins"].items()}
    def_pins = {name: (pin["direction"], pin["use"], pin["shapes"]) for name, pin in design["pins"].items()}

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    differing = sorted(name for name in set(def_pins) & set(lef_pins) if def_pins[name] != lef_pins[name])
    shape_count = sum(len(value[2]) for value in def_pins.values())
    text = f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins, {shape_count} DEF shapes"
    problems = []
    if missing:
        problems.append(f"not in the LEF: {' '.join(missing[:5])}")
    if extra:
        problems.append(f"not in the DEF: {' '.join(extra[:5])}")
    for name in differing[:5]:
        direction, use, lef_shapes = lef_pins[name]
        def_direction, def_use, def_shapes = def_pins[name]
        detail = []
        if direction != def_direction or use != def_use:
            detail.append(f"LEF {direction} {use}, DEF {def_direction} {def_use}")
        only_lef = sorted(lef_shapes - def_shapes)
        only_def = sorted(def_shapes - lef_shapes)
        if only_lef or only_def:
            detail.append(f"LEF only {only_lef[:2]}, DEF only {only_def[:2]}")
        problems.append(f"{name}: {'; '.join(detail)}")
    if len(differing) > 5:
        problems.append(f"and {len(differing) - 5} more pins differ")
    report.item("lef_pins", not problems, text if not problems else f"{text}; " + "; ".join(problems))

    die = design["die"]
    size = (round(lef["size"][0] * units), round(lef["size"][1] * units)) if lef["size"] else None
    die_size = (die[1][0] - die[0][0], die[1][1] - die[0][1])
    report.item("lef_size", size == die_size,
                f"LEF {size[0] / units:.3f} x {size[1] / units:.3f} um, die {die_size[0] / units:.3f} x "
                f"{die_size[1] / units:.3f} um" if size else "the LEF has no SIZE")

    obstructions = {}
    for layer, rect in lef["obs"]:
        obstructions.setdefault(layer, []).append(placed(rect))
    pin_shapes = {}
    for _, _, shapes in lef_pins.values():
        for layer, rect in shapes:
            pin_shapes.setdefault(layer, []).append(rect)
    uncovered = []
    for layer, box in sorted(design["layers"].items()):
        if None in box:
            raise Unparsed(f"no coordinates of the wires on {layer}")
        if not covered(tuple(box), obstructions.get(layer, []) + pin_shapes.get(layer, [])):
            uncovered.append(layer)
    used = " ".join(sorted(design["layers"]))
    report.item("lef_obstructions", not uncovered,
                f"wires on {used}; obstructions on {' '.join(sorted(obstructions))}"
                + (f"; not covered: {' '.join(uncovered)}" if uncovered else ""))


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(path):
    text = open(path).read()
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"{path}: offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def read_liberty(path):
    """The library as nested groups: (kind, arguments, attributes, children)."""
    stream = list(liberty_tokens(path))
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while True:
            if position >= len(stream):
                raise Unparsed(f"{path}: ends inside a group")
            token = stream[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            following = stream[position]
            if following == ":":
                value = []
                position += 1
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif following == "(":
                position += 1
                arguments = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        arguments.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if stream[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group_body()
                    children.append((name, arguments, inner_attributes, inner_children))
                elif stream[position] == ";":
                    position += 1
                    attributes.setdefault(name, arguments)
                else:
                    raise Unparsed(f"{path}: {name}({','.join(arguments)}) followed by {stream[position]}")
            else:
                raise Unparsed(f"{path}: {name} followed by {following}")

    if stream[0] != "library" or stream[1] != "(":
        raise Unparsed(f"{path}: no library group")
    position = 2
    while stream[position] != ")":
        position += 1
    position += 1
    if stream[position] != "{":
        raise Unparsed(f"{path}: no library body")
    position += 1
    attributes, children = group_body()
    if position != len(stream):
        raise Unparsed(f"{path}: text after the library")
    return attributes, children


def liberty_pins(path, cell_name):
    _, children = read_liberty(path)
    cells = [child for child in children if child[0] == "cell" and child[1] == [cell_name]]
    if len(cells) != 1:
        raise Unparsed(f"{path}: no cell {cell_name}")
    pins = {}
    supplies = set()
    for kind, arguments, attributes, inner in cells[0][3]:
        if kind == "pin":
            pins[arguments[0]] = (attributes.get("direction"), attributes.get("clock") == "true")
        elif kind == "bus":
            for bit_kind, bit_arguments, bit_attributes, _ in inner:
                if bit_kind == "pin":
                    direction = bit_attributes.get("direction", attributes.get("direction"))
                    pins[bit_arguments[0]] = (direction, bit_attributes.get("clock") == "true")
        elif kind == "pg_pin":
            supplies.add(arguments[0])
    return pins, supplies


# netlist

def netlist_ports(path, module):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise Unparsed(f"{path}: no module {module}")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(1), flags=re.S)
    header, _, rest = body.partition(";")
    order = re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", header)
    declared = {}
    for statement in rest.split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        found = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_$]*)",
                             " ".join(words))
        if not found:
            raise Unparsed(f"{path}: port declaration {' '.join(words)}")
        direction, high, low, name = found.groups()
        declared[name] = (direction, None if high is None else (int(high), int(low)))
    if set(order) != set(declared):
        raise Unparsed(f"{path}: the port list and the declarations of {module} differ")
    return [(name, *declared[name]) for name in order]


def bits(ports):
    result = {}
    for name, direction, width in ports:
        if width is None:
            result[name] = direction
        else:
            step = -1 if width[0] > width[1] else 1
            for index in range(width[0], width[1] + step, step):
                result[f"{name}[{index}]"] = direction
    return result


def check_liberty(report, handoff, ports):
    expected = bits(ports)
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(handoff, f"mlsd_{mode}_{corner}.lib")
            pins, supplies = liberty_pins(path, "mlsd")
            found = {name: direction for name, (direction, _) in pins.items()}
            clocks = {name for name, (_, clock) in pins.items() if clock}
            problems = []
            missing = sorted(set(expected) - set(found))
            extra = sorted(set(found) - set(expected))
            wrong = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
            if missing:
                problems.append(f"not in the Liberty: {' '.join(missing[:5])}")
            if extra:
                problems.append(f"not in the netlist: {' '.join(extra[:5])}")
            if wrong:
                problems.append(f"direction differs: {' '.join(wrong[:5])}")
            if clocks != CLOCKS:
                problems.append(f"clock pins {' '.join(sorted(clocks)) or 'none'}, not clk and ring_clk")
            if supplies != {"VDD", "VSS"}:
                problems.append(f"supply pins {' '.join(sorted(supplies)) or 'none'}")
            text = (f"{len(found)} Liberty pins, {len(expected)} netlist ports, clock pins "
                    f"{' '.join(sorted(clocks)) or 'none'}")
            report.item(f"liberty_pins {mode} {corner}", not problems,
                        text if not problems else f"{text}; " + "; ".join(problems))


# wrapper top

def write_wrapper(path, ports):
    lines = [f"module mlsd_top ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append("  mlsd u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def sdc_commands(path):
    """The commands of a written SDC, continuation lines joined."""
    commands = []
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if pending:
            pending += " " + line.strip()
        elif not line.strip() or line.startswith("#"):
            continue
        else:
            pending = line.strip()
        if pending.endswith("\\"):
            pending = pending[:-1].rstrip()
            continue
        commands.append(pending)
        pending = ""
    if pending:
        raise Unparsed(f"{path}: ends in a continued line")
    return commands


PORT_DELAY = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)( -add_delay)?"
                        r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]")
KEPT = ("create_clock ", "set_clock_uncertainty ", "set_propagated_clock ", "set_case_analysis ", "set_load ",
        "set_driving_cell ", "set_timing_derate ")
INNER = ("set_max_delay ", "set_false_path ", "set_multicycle_path ", "set_max_capacitance ")


def wrapper_sdc(path, output_path, arrivals):
    """Writes the top's constraints from the block's: the port budgets counted from the reference register's clock
    arrival as a number, and nothing that names the block's inside."""
    lines = []
    budgets = set()
    for command in sdc_commands(path):
        match = PORT_DELAY.fullmatch(command)
        if match:
            direction, value, clock, side, add, pin, port = match.groups()
            if pin is None:
                raise Unparsed(f"{path}: no reference register for {port}")
            if arrivals[clock][0] != pin:
                raise Unparsed(f"{path}: {port} counts from {pin}, the block session from {arrivals[clock][0]}")
            early, late = arrivals[clock][1:]
            # launch from the reference register for input delays, capture at it for output delays
            if direction == "input":
                shifted = float(value) + (late if side == "max" else early)
            else:
                shifted = float(value) - (early if side == "max" else late)
            budgets.add((port, direction, clock, side, float(value)))
            lines.append(f"set_{direction}_delay {shifted:.6f} -clock [get_clocks {{{clock}}}] -{side}{add or ''} "
                         f"[get_ports {{{port}}}]")
        elif command.startswith(KEPT):
            if "get_pins" in command or "get_cells" in command:
                raise Unparsed(f"{path}: {command[:80]}")
            lines.append(command)
        elif command.startswith(INNER) or command == "current_design mlsd":
            continue
        else:
            raise Unparsed(f"{path}: {command[:80]}")
    # the top derates its own drivers and wires, but not the block's model, which holds the block's derates
    lines += [f"set_timing_derate -{side} -{kind} 1.0 [get_cells u_block]"
              for side in ("early", "late") for kind in ("cell_delay", "cell_check")]
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return budgets


# sessions

def run_router(script, environment, log):
    command = shlex.split(os.environ["ROUTER"]) + [script]
    with open(log, "w") as output:
        status = subprocess.call(command, env={**os.environ, **environment}, stdout=output,
                                 stderr=subprocess.STDOUT)
    return status


def session_faults(log):
    return [line.strip() for line in open(log) if re.search(r"\b(WARNING|ERROR)\b|^Error", line)]


def read_table(path):
    arrivals = {}
    slacks = {}
    budgets = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "budget" and len(fields) == 6:
            budgets.add((fields[1], fields[2], fields[3], fields[4], float(fields[5])))
        elif fields[0] == "reference" and len(fields) == 6:
            arrivals.setdefault(fields[1], {})[fields[2]] = (fields[3], float(fields[4]), float(fields[5]))
        elif fields[0] == "port" and len(fields) == 6:
            slacks.setdefault(fields[1], {})[fields[2]] = (fields[3], slack(fields[4]), slack(fields[5]))
        else:
            raise Unparsed(f"{path}: {line.strip()}")
    return arrivals, slacks, budgets


def slack(text):
    value = float(text)
    return None if abs(value) > 1e20 else value


def compare_timing(report, handoff, out):
    for mode in MODES:
        for corner in CORNERS:
            try:
                compare_corner(report, handoff, out, mode, corner)
            except Unparsed as error:
                report.fail(f"ports {mode}_{corner}", str(error))


def compare_corner(report, handoff, out, mode, corner):
    here = os.path.dirname(os.path.abspath(__file__))
    name = f"{mode}_{corner}"
    environment = {"VIEWS_HANDOFF": handoff, "VIEWS_CORNER": corner, "VIEWS_MODE": mode}
    table = os.path.join(out, f"block_{name}.tsv")
    log = os.path.join(out, f"block_{name}.log")
    status = run_router(os.path.join(here, "block_ports.tcl"), {**environment, "VIEWS_TABLE": table}, log)
    faults = session_faults(log)
    report.item(f"sdc_read {name}", status == 0 and not faults,
                f"mlsd_{mode}.sdc on mlsd_physical.v and mlsd_{corner}.spef"
                + (f"; session ended with {status}" if status else "")
                + (f"; {len(faults)} warnings or errors, first: {faults[0]}" if faults else ""))
    if status != 0 or not os.path.exists(table):
        report.fail(f"ports {name}", f"no port slacks of the block, see {log}")
        return
    arrivals, block, committed = read_table(table)

    # The views carry the block's derates, so the budgets are converted with the derated arrivals.
    sdc = os.path.join(out, f"wrapper_{name}.sdc")
    written = wrapper_sdc(os.path.join(handoff, f"mlsd_{mode}.sdc"), sdc, arrivals["derated"])
    if corner == CORNERS[0]:
        only_written = sorted(written - committed)
        only_committed = sorted(committed - written)
        report.item(f"sdc_budgets {mode}", written and not only_written and not only_committed,
                    f"{len(written)} port delays in mlsd_{mode}.sdc, {len(committed)} in flow/sdc/ports_{mode}.sdc"
                    + (f"; only written: {only_written[:3]}" if only_written else "")
                    + (f"; only committed: {only_committed[:3]}" if only_committed else ""))
    wrapper_table = os.path.join(out, f"wrapper_{name}.tsv")
    wrapper_log = os.path.join(out, f"wrapper_{name}.log")
    status = run_router(os.path.join(here, "wrapper_ports.tcl"),
                        {**environment, "VIEWS_WRAPPER": os.path.join(out, "mlsd_top.v"),
                         "VIEWS_SDC": sdc, "VIEWS_TABLE": wrapper_table}, wrapper_log)
    faults = session_faults(wrapper_log)
    if status != 0 or faults or not os.path.exists(wrapper_table):
        report.fail(f"ports {name}", f"the wrapper session failed ({status}); "
                    + (faults[0] if faults else f"see {wrapper_log}"))
        return
    wrapper = read_table(wrapper_table)[1]
    compare_ports(report, name, block["derated_no_crpr"], wrapper["top"], True, out)
    compare_ports(report, f"{name} with_crpr", block["derated"], wrapper["top"], False, out)


def compare_ports(report, label, block, wrapper, binding, out):
    rows = []
    worst = {}
    problems = []
    for port, (direction, block_setup, block_hold) in sorted(block.items()):
        if port not in wrapper:
            problems.append(f"{port} not timed in the wrapper")
            continue
        _, wrapper_setup, wrapper_hold = wrapper[port]
        for check, mine, theirs in (("setup", block_setup, wrapper_setup), ("hold", block_hold, wrapper_hold)):
            if mine is None and theirs is None:
                continue
            if mine is None or theirs is None:
                problems.append(f"{port} {check}: block {mine}, wrapper {theirs}")
                continue
            difference = theirs - mine
            rows.append(f"{port}\t{direction}\t{check}\t{mine:.4f}\t{theirs:.4f}\t{difference:+.4f}")
            key = (direction, check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, port, mine, theirs)
            if binding and abs(difference) > TOLERANCE_NS:
                problems.append(f"{port} {check} block {mine:.4f}, wrapper {theirs:.4f} ns")
    with open(os.path.join(out, f"ports_{label.replace(' ', '_')}.tsv"), "w") as output:
        output.write("port\tdirection\tcheck\tblock_ns\twrapper_ns\tdifference_ns\n" + "\n".join(rows) + "\n")
    summary = "; ".join(f"{direction} {check} worst {difference:+.4f} ns at {port} ({mine:.4f} vs {theirs:.4f})"
                        for (direction, check), (difference, port, mine, theirs) in sorted(worst.items()))
    counted = len({row.split("\t")[0] for row in rows})
    text = f"{counted} ports; {summary}"
    if binding:
        text = f"within {TOLERANCE_NS * 1000:.0f} ps: {text}"
        if len(problems) > 3:
            problems = problems[:3] + [f"and {len(problems) - 3} more"]
        report.item(f"ports {label}", not problems, text + ("; " + "; ".join(problems) if problems else ""))
        # Every port met in both directions through the views, as the top will time it.
        least = {}
        for row in rows:
            port, direction, check, _, theirs, _ = row.split("\t")
            key = (direction, check)
            if key not in least or float(theirs) < least[key][0]:
                least[key] = (float(theirs), port)
        missed = [row.split("\t")[0] + " " + row.split("\t")[2] for row in rows if float(row.split("\t")[4]) < 0.0]
        least_text = "; ".join(f"{direction} {check} least {value:+.4f} ns at {port}"
                               for (direction, check), (value, port) in sorted(least.items()))
        report.item(f"slack {label}", bool(least) and not missed,
                    f"through the views: {least_text}"
                    + (f"; {len(missed)} missed, first: {', '.join(missed[:3])}" if missed else ""))
    else:
        print(f"views: ports {label:<22} INFO  {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off set")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--out", required=True, help="folder for the check's own files")
    arguments = parser.parse_args()
    handoff = os.path.abspath(arguments.handoff)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    report = Report()

    needed = ["mlsd.lef", "mlsd.v", "mlsd_physical.v", "mlsd_func.sdc", "mlsd_shift.sdc"]
    needed += [f"mlsd_{corner}.spef" for corner in CORNERS]
    needed += [f"mlsd_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    missing = [name for name in needed if not os.path.isfile(os.path.join(handoff, name))]
    missing += [] if os.path.isfile(arguments.def_path) else [arguments.def_path]
    if "ROUTER" not in os.environ:
        missing.append("the router command (ROUTER)")
    if missing:
        report.fail("files", f"missing: {' '.join(missing)}")
        print("VIEWS FAIL")
        return 1

    try:
        design = read_def(arguments.def_path)
        lef = read_lef(os.path.join(handoff, "mlsd.lef"), "mlsd")
        check_lef(report, lef, design)
        ports = netlist_ports(os.path.join(handoff, "mlsd.v"), "mlsd")
        check_liberty(report, handoff, ports)
        write_wrapper(os.path.join(out, "mlsd_top.v"), ports)
        compare_timing(report, handoff, out)
    except Unparsed as error:
        report.fail("parse", str(error))

    print("VIEWS PASS" if report.failures == 0 else f"VIEWS FAIL ({report.failures} items)")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
