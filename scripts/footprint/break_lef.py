#!/usr/bin/env python3
import re
import sys

# Two broken copies of a LEF abstract: fe_sample[0] moved along the west edge by one Metal3 track (0.42 um), and
# the first VDD strap narrowed by 1 um.
MOVED_PIN = "fe_sample[0]"
CHANGED_STRAP = "VDD"
RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def first_rect(lines, pin):
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            break
        elif inside and RECT.match(line):
            return number
    sys.exit(f"break_lef: no RECT of pin {pin}")


def edited(lines, number, change):
    match = RECT.match(lines[number])
    corners = [float(value) for value in match.group(2, 3, 4, 5)]
    corners = change(corners)
    copy = list(lines)
    copy[number] = match.group(1) + " ".join(f"{value:.3f}" for value in corners) + match.group(6) + "\n"
    return copy


lef, folder = sys.argv[1], sys.argv[2]
with open(lef) as source:
    lines = source.readlines()

moved = edited(lines, first_rect(lines, MOVED_PIN), lambda c: [c[0], c[1] + 0.42, c[2], c[3] + 0.42])
changed = edited(lines, first_rect(lines, CHANGED_STRAP), lambda c: [c[0], c[1], c[2] - 1.0, c[3]])

with open(f"{folder}/moved_pin.lef", "w") as output:
    output.writelines(moved)
with open(f"{folder}/changed_strap.lef", "w") as output:
    output.writelines(changed)
