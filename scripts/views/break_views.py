#!/usr/bin/env python3
"""Copies a hand-off set with five of its views broken, for the views check's fault run."""

import argparse
import os
import re
import sys

MOVED_PIN = "fe_sample[0]"
SLOWER_PIN = "fe_sof"
UNDERATED_PIN = "m_axis_tvalid"
LATE_DERATE = 1.05
RENAMED_PIN = "u_frame_ctl.u_blk_ram0.u_macro/A_DOUT[0]"


def group_span(text, header):
    """Start and end of the brace group that follows header."""
    start = text.index(header)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise ValueError(f"no end of {header}")


def move_lef_pin(text):
    start = text.index(f"  PIN {MOVED_PIN}\n")
    end = text.index(f"  END {MOVED_PIN}\n", start)
    pin = text[start:end]
    match = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = pin[:match.start()] + f"RECT  {x0:g} {y0 + 0.42:g} {x1:g} {y1 + 0.42:g} ;" + pin[match.end():]
    return text[:start] + moved + text[end:]


def drop_clock_flag(text):
    start, end = group_span(text, 'pin("ring_clk")')
    pin = text[start:end]
    if "clock : true;" not in pin:
        raise ValueError("ring_clk has no clock flag")
    return text[:start] + pin.replace("clock : true;", "", 1) + text[end:]


def slow_down_setup(text):
    start, end = group_span(text, f'pin("{SLOWER_PIN}")')
    pin = text[start:end]
    arc = pin.index("timing_type : setup_rising;")
    arc_start = pin.rindex("timing()", 0, arc)
    arc_end = arc_start + group_span(pin[arc_start:], "timing()")[1]

    def later(match):
        return re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + 0.05:.5f}",
                      match.group(0))

    table = re.sub(r"values\(.*?\);", later, pin[arc_start:arc_end], flags=re.S)
    return text[:start] + pin[:arc_start] + table + pin[arc_end:] + text[end:]


def drop_late_derate(text):
    def earlier(match):
        return re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) / LATE_DERATE:.5f}",
                      match.group(0))

    start, end = group_span(text, f'pin("{UNDERATED_PIN}")')
    pin = text[start:end]
    found = 0
    position = 0
    while "timing()" in pin[position:]:
        arc_start = pin.index("timing()", position)
        arc_end = arc_start + group_span(pin[arc_start:], "timing()")[1]
        arc = pin[arc_start:arc_end]
        position = arc_end
        if "timing_type : rising_edge;" not in arc or "sdf_cond" in arc:
            continue
        arc = re.sub(r"(cell_rise|cell_fall)\(\S*\) \{\s*values\(.*?\);", earlier, arc, flags=re.S)
        pin = pin[:arc_start] + arc + pin[arc_end:]
        position = arc_start + len(arc)
        found += 1
    if found != 1:
        raise ValueError(f"{UNDERATED_PIN} has {found} late clock-to-output arcs")
    return text[:start] + pin + text[end:]


def rename_sdc_pin(text):
    old = f"[get_pins {{{RENAMED_PIN}}}]"
    if old not in text:
        raise ValueError(f"no {old} in the constraints")
    return text.replace(old, old.replace("A_DOUT[0]", "A_DOUT_MISSING[0]"), 1)


BREAKS = {
    "mlsd.lef": move_lef_pin,
    "mlsd_func_fast.lib": drop_clock_flag,
    "mlsd_func_slow.lib": slow_down_setup,
    "mlsd_func.sdc": rename_sdc_pin,
    "mlsd_shift_slow.lib": drop_late_derate,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="folder of the hand-off set")
    parser.add_argument("out", help="folder for the broken copy")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in sorted(os.listdir(arguments.handoff)):
        source = os.path.abspath(os.path.join(arguments.handoff, name))
        target = os.path.join(arguments.out, name)
        if os.path.lexists(target):
            os.remove(target)
        if name in BREAKS:
            text = open(source).read()
            broken = BREAKS[name](text)
            if broken == text:
                print(f"break_views: {name} is unchanged")
                return 1
            with open(target, "w") as output:
                output.write(broken)
            print(f"break_views: broke {name}")
        else:
            os.symlink(source, target)
    missing = sorted(set(BREAKS) - set(os.listdir(arguments.out)))
    if missing:
        print(f"break_views: no {' '.join(missing)} in {arguments.handoff}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
