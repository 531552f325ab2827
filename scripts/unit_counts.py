#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
LIBRARIES = [os.path.join(PLATFORM, "sg13g2_stdcell_slow_1p08V_125C.lib")] + [
    os.path.join(PLATFORM, f"RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib") for size in ("256x48", "64x64", "256x64")
]
SUBUNITS = {"u_pm_regfile", "u_best_state", "u_blk_ram0", "u_blk_ram1", "u_pilot_ram", "u_dec_ram0", "u_dec_ram1",
            "u_blk_compare0", "u_blk_compare1", "u_pilot_compare", "u_dec_compare0", "u_dec_compare1"}
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
sys.setrecursionlimit(100000)


def read_libraries():
    areas = {}
    outputs = defaultdict(set)
    for path in LIBRARIES:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return areas, outputs


def read_netlist(path):
    instances = []
    header = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    current = None
    for line in open(path):
        match = header.match(line)
        if match:
            current = [match.group(1), match.group(2).lstrip("\\"), []]
            instances.append(current)
        if current is not None:
            current[2].extend(connection.findall(line))
            if line.rstrip().endswith(");"):
                current = None
    return instances


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if len(parts) > 2 and parts[1] in SUBUNITS:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def main():
    areas, outputs = read_libraries()
    instances = read_netlist(sys.argv[1])
    loads = defaultdict(list)
    driven = {}
    for index, (cell, name, pins) in enumerate(instances):
        driven[index] = [net for pin, net in pins if pin in outputs[cell] and net]
        for pin, net in pins:
            if pin not in outputs[cell] and net:
                loads[net].append(index)

    # Logic that synthesis flattened has no unit in its name, so it is counted with the unit that it feeds.
    memo = {}

    def attributed(index, seen):
        if index in memo:
            return memo[index]
        named = unit_of(instances[index][1])
        if named:
            memo[index] = named
            return named
        seen.add(index)
        found = "(top)"
        for net in driven[index]:
            for load in loads.get(net, []):
                if load in seen:
                    continue
                unit = attributed(load, seen)
                if unit != "(top)":
                    found = unit
                    break
            if found != "(top)":
                break
        memo[index] = found
        return found

    counts = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for index, (cell, name, _) in enumerate(instances):
        if cell.startswith(FILLERS):
            continue
        entry = counts[attributed(index, set())]
        if cell.startswith("RM_"):
            entry[3] += areas[cell]
            continue
        entry[0] += 1
        entry[1] += cell.startswith(("sg13g2_dfr", "sg13g2_sdfr"))
        entry[2] += areas[cell]

    total = [0, 0, 0.0, 0.0]
    print(f"{'unit':<26} {'cells':>8} {'flops':>7} {'cell_um2':>10} {'macro_um2':>10}")
    for unit, entry in sorted(counts.items(), key=lambda item: -item[1][2]):
        cells, flops, area, macro = entry
        print(f"{unit:<26} {cells:>8} {flops:>7} {area:>10.0f} {macro:>10.0f}")
        total = [sum(pair) for pair in zip(total, entry)]
    print(f"{'total':<26} {total[0]:>8} {total[1]:>7} {total[2]:>10.0f} {total[3]:>10.0f}")


if __name__ == "__main__":
    main()
