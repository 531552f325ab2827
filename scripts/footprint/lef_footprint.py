#!/usr/bin/env python3
import argparse
import collections
import decimal
import sys

# statements read inside each block; any other keyword is an error, so that a new construct is never skipped
MACRO_KEPT = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
MACRO_IGNORED = {"SOURCE", "EEQ", "PROPERTY", "DENSITY", "FIXEDMASK"}
PIN_KEPT = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
PIN_IGNORED = {"TAPERRULE", "PROPERTY"}
SUPPLY_USES = {"POWER", "GROUND"}


class LefError(Exception):
    pass


def tokens_of(path):
    words = []
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0].replace(";", " ; ")
            words.extend(line.split())
    return words


def statement(words, index):
    end = index
    while end < len(words) and words[end] != ";":
        end += 1
    if end == len(words):
        raise LefError(f"statement {' '.join(words[index:index + 4])} has no ';'")
    return words[index:end], end + 1


def number(text):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise LefError(f"'{text}' is not a number")
    return str(value.quantize(decimal.Decimal("0.001")))


def rectangle(values):
    if len(values) != 4:
        raise LefError(f"RECT with {len(values)} values")
    x1, y1, x2, y2 = (decimal.Decimal(value) for value in values)
    corners = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    return "rect " + " ".join(number(value) for value in corners)


def port_shapes(words, index, pin):
    shapes = []
    layer = None
    while True:
        if index >= len(words):
            raise LefError(f"pin {pin}: PORT has no END")
        word = words[index]
        if word == "END":
            return shapes, index + 1
        fields, index = statement(words, index)
        keyword = fields[0]
        if keyword == "LAYER":
            layer = fields[1]
        elif keyword == "CLASS":
            shapes.append(f"class {fields[1]}")
        elif keyword in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise LefError(f"pin {pin}: {keyword} before any LAYER")
            values = fields[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if keyword == "RECT":
                shapes.append(f"{layer} {rectangle(values)}")
            else:
                shapes.append(f"{layer} {keyword.lower()} " + " ".join(number(value) for value in values))
        elif keyword == "VIA":
            shapes.append("via " + " ".join(fields[1:]))
        else:
            raise LefError(f"pin {pin}: unknown statement {keyword} in PORT")


def pin_lines(words, index, pin):
    properties = []
    shapes = []
    while True:
        if index >= len(words):
            raise LefError(f"pin {pin} has no END")
        word = words[index]
        if word == "END":
            if index + 1 >= len(words) or words[index + 1] != pin:
                raise LefError(f"pin {pin} ends with END {words[index + 1:index + 2]}")
            break
        if word == "PORT":
            port, index = port_shapes(words, index + 1, pin)
            shapes.extend(port)
            continue
        fields, index = statement(words, index)
        keyword = fields[0]
        if keyword in PIN_KEPT:
            properties.append((keyword.lower(), " ".join(fields[1:])))
        elif keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
            continue
        else:
            raise LefError(f"pin {pin}: unknown statement {keyword}")
    if not shapes:
        raise LefError(f"pin {pin} has no shape")
    use = dict(properties).get("use", "SIGNAL")
    kind = "supply" if use in SUPPLY_USES else "pin"
    lines = [f"{kind} {pin} {name} {value}" for name, value in properties]
    lines += [f"{kind} {pin} shape {shape}" for shape in shapes]
    return lines, index + 2


def skip_obstructions(words, index):
    while index < len(words) and words[index] != "END":
        _, index = statement(words, index)
    if index >= len(words):
        raise LefError("OBS has no END")
    return index + 1


def macro_footprint(words, index, macro):
    lines = []
    origin_seen = False
    while True:
        if index >= len(words):
            raise LefError(f"macro {macro} has no END")
        word = words[index]
        if word == "END":
            if index + 1 >= len(words) or words[index + 1] != macro:
                raise LefError(f"macro {macro} ends with END {words[index + 1:index + 2]}")
            break
        if word == "PIN":
            pin_block, index = pin_lines(words, index + 2, words[index + 1])
            lines.extend(pin_block)
            continue
        if word == "OBS":
            index = skip_obstructions(words, index + 1)
            continue
        fields, index = statement(words, index)
        keyword = fields[0]
        if keyword in MACRO_KEPT:
            values = [value for value in fields[1:] if value != "BY"]
            if keyword in ("ORIGIN", "SIZE"):
                values = [number(value) for value in values]
                origin_seen = origin_seen or keyword == "ORIGIN"
            if keyword == "FOREIGN":
                values = values[:1] + [number(value) for value in values[1:3]] + values[3:]
            lines.append(f"outline {keyword.lower()} " + " ".join(values))
        elif keyword not in MACRO_IGNORED:
            raise LefError(f"macro {macro}: unknown statement {keyword}")
    if not origin_seen:
        lines.append("outline origin 0.000 0.000")
    if not any(line.startswith("outline size ") for line in lines):
        raise LefError(f"macro {macro} has no SIZE")
    return lines


def footprint(path, macro):
    words = tokens_of(path)
    starts = [index for index, word in enumerate(words[:-1]) if word == "MACRO"]
    names = [words[index + 1] for index in starts]
    if macro is None:
        if len(names) != 1:
            raise LefError(f"{path} holds {len(names)} macros; name one")
        macro = names[0]
    if macro not in names:
        raise LefError(f"{path} has no macro {macro}")
    start = starts[names.index(macro)]
    return sorted(macro_footprint(words, start + 2, macro))


def summary(lines):
    pins = {line.split()[1] for line in lines if line.startswith("pin ")}
    supplies = collections.Counter(line.split()[1] for line in lines if line.startswith("supply ") and " shape " in line)
    size = next(line for line in lines if line.startswith("outline size ")).split()[2:]
    straps = ", ".join(f"{net} {count} shapes" for net, count in sorted(supplies.items()))
    return f"outline {size[0]} x {size[1]} um, {len(pins)} signal pins, {straps}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro")
    parser.add_argument("--write", help="file for the extracted footprint")
    parser.add_argument("--header", help="comment line written first with --write")
    parser.add_argument("--compare", help="reference footprint that the LEF must equal")
    arguments = parser.parse_args()

    try:
        lines = footprint(arguments.lef, arguments.macro)
    except (LefError, OSError) as error:
        print(f"footprint: cannot read {arguments.lef}: {error}")
        print("FOOTPRINT FAIL")
        return 1

    if arguments.write:
        with open(arguments.write, "w") as output:
            if arguments.header:
                output.write(f"# {arguments.header}\n")
            output.write("\n".join(lines) + "\n")
    print(f"footprint: {arguments.lef}: {summary(lines)}")
    if not arguments.compare:
        return 0

    try:
        with open(arguments.compare) as reference_file:
            reference = [line.strip() for line in reference_file if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"footprint: cannot read the reference: {error}")
        print("FOOTPRINT FAIL")
        return 1
    if not any(line.startswith("outline size ") for line in reference):
        print(f"footprint: {arguments.compare} holds no outline")
        print("FOOTPRINT FAIL")
        return 1
    print(f"footprint: {arguments.compare}: {summary(reference)}")

    missing = collections.Counter(reference) - collections.Counter(lines)
    extra = collections.Counter(lines) - collections.Counter(reference)
    for line in sorted(missing.elements()):
        print(f"footprint: only in the reference: {line}")
    for line in sorted(extra.elements()):
        print(f"footprint: only in the LEF:       {line}")
    if missing or extra:
        print(f"footprint: {sum(missing.values())} reference lines missing, {sum(extra.values())} lines added")
        print("FOOTPRINT FAIL")
        return 1
    print("FOOTPRINT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
