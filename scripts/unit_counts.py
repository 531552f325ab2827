#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LIBRARIES = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")] + [
    os.path.join(KIT, "sg13g2_sram", "lib", f"RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib")
    for size in ("256x48", "64x64", "256x64")
]


def cell_areas():
    areas = {}
    for path in LIBRARIES:
        name = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def main():
    areas = cell_areas()
    counts = defaultdict(lambda: [0, 0, 0.0, 0.0])
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    for line in open(sys.argv[1]):
        match = instance.match(line)
        if not match:
            continue
        cell, name = match.groups()
        name = name.lstrip("\\")
        unit = name.split(".", 1)[0] if "." in name else "(top)"
        if cell in ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_decap_4", "sg13g2_decap_8"):
            continue
        entry = counts[unit]
        if cell.startswith("RM_"):
            entry[3] += areas[cell]
            continue
        entry[0] += 1
        entry[1] += cell.startswith(("sg13g2_dfr", "sg13g2_sdfr"))
        entry[2] += areas[cell]
    total = [0, 0, 0.0, 0.0]
    print(f"{'unit':<16} {'cells':>8} {'flops':>7} {'cell_um2':>10} {'macro_um2':>10}")
    for unit, entry in sorted(counts.items(), key=lambda item: -item[1][2]):
        cells, flops, area, macro = entry
        print(f"{unit:<16} {cells:>8} {flops:>7} {area:>10.0f} {macro:>10.0f}")
        total = [sum(pair) for pair in zip(total, entry)]
    print(f"{'total':<16} {total[0]:>8} {total[1]:>7} {total[2]:>10.0f} {total[3]:>10.0f}")


if __name__ == "__main__":
    main()
