#!/usr/bin/env python3
"""Cell area of a layout's netlist by class, and of the memory self-test by budget item, against a reference."""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_counts  # noqa: E402

FLOPS = ("sg13g2_dfr", "sg13g2_sdfr")
GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
PASSING = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
MEMORY_LEAF = re.compile(r"_u_macro_clock(_second)?\d*$")
CLOCK_NAMES = re.compile(r"^(clkbuf_|gate_buffer_|gate_leaf_|clk_root|ring_clk_root)|_u_macro_clock(_second)?\d*$")
STATIONS = re.compile(r"^u_(frame_ctl|traceback)\.u_\w+_compare\d?\.")
SEQUENCER_OUTPUTS = ("bist_enable", "bist_memory_enable", "pilot_memory_enable", "bist_write", "bist_address",
                     "bist_data_even", "bist_data_odd", "expected_even", "expected_odd", "test_start")
CLASSES = ["flops", "clock gates", "clock tree", "hold cells", "repair and port buffers", "other logic"]


def cell_class(cell, name):
    if cell.startswith(FLOPS):
        return "flops"
    if cell.startswith(GATES):
        return "clock gates"
    if CLOCK_NAMES.search(name):
        return "clock tree"
    if cell.startswith("sg13g2_dlygate"):
        return "hold cells"
    if cell.startswith(("sg13g2_buf_", "sg13g2_inv_")) and "." not in name:
        return "repair and port buffers"
    return "other logic"


def read(path):
    areas, outputs = unit_counts.read_libraries()
    instances = [entry for entry in unit_counts.read_netlist(path) if not entry[0].startswith(PHYSICAL)]
    return areas, outputs, instances


def classes(path):
    areas, _, instances = read(path)
    totals = defaultdict(float)
    for cell, name, _ in instances:
        if not cell.startswith("RM_"):
            totals[cell_class(cell, name)] += areas[cell]
    return totals


def units(path):
    """Area by unit, each unnamed cell counted with the unit that it feeds (scripts/unit_counts.py)."""
    areas, outputs, instances = read(path)
    loads = defaultdict(list)
    driven = {}
    for index, (cell, name, pins) in enumerate(instances):
        driven[index] = [net for pin, net in pins if pin in outputs[cell] and net]
        for pin, net in pins:
            if pin not in outputs[cell] and net:
                loads[net].append(index)
    return areas, outputs, instances, loads, driven


def self_test_items(path):
    areas, outputs, instances, loads, driven = units(path)

    # distribution: buffers, inverters and delay cells from the sequencer's flops to the memories and stations
    distribution = set()
    frontier = []
    for index, (cell, name, _) in enumerate(instances):
        if name.startswith("u_mbist_ctl.") and cell.startswith(FLOPS) and name[len("u_mbist_ctl."):].startswith(
                SEQUENCER_OUTPUTS):
            frontier.extend(driven[index])
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for load in loads.get(net, []):
            cell, name, _ = instances[load]
            if cell.startswith(PASSING) and not CLOCK_NAMES.search(name) and load not in distribution:
                distribution.add(load)
                frontier.extend(driven[load])

    memo = {}

    def attributed(index, seen):
        if index in memo:
            return memo[index]
        name = instances[index][1]
        if name.startswith("u_mbist_ctl."):
            unit = "sequencer, signature and control"
        elif STATIONS.match(name):
            unit = "compare stations"
        elif "." in name:
            unit = None
        else:
            unit = ""
        if unit is None:
            memo[index] = None
            return None
        if unit:
            memo[index] = unit
            return unit
        seen.add(index)
        found = None
        for net in driven[index]:
            for load in loads.get(net, []):
                if load not in seen:
                    found = attributed(load, seen)
                    if found:
                        break
            if found:
                break
        memo[index] = found
        return found

    items = defaultdict(float)
    for index, (cell, name, _) in enumerate(instances):
        if cell.startswith("RM_"):
            continue
        if index in distribution:
            key = "hold cells on the test inputs" if cell.startswith("sg13g2_dlygate") else "distribution buffers"
        elif MEMORY_LEAF.search(name):
            key = "memory clock leaves"
        else:
            key = attributed(index, set())
        if key:
            items[key] += areas[cell]
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the layout's netlist without physical cells")
    parser.add_argument("--reference", help="the reference layout's netlist, for the classes' change")
    arguments = parser.parse_args()

    totals = classes(arguments.netlist)
    reference = classes(arguments.reference) if arguments.reference else None
    print(f"{'class':<28} {'reference':>12} {'layout':>12} {'change':>10}" if reference else f"{'class':<28} {'um2':>12}")
    for name in CLASSES + ["total"]:
        value = sum(totals.values()) if name == "total" else totals[name]
        if reference is not None:
            base = sum(reference.values()) if name == "total" else reference[name]
            print(f"{name:<28} {base:>12,.0f} {value:>12,.0f} {value - base:>+10,.0f}")
        else:
            print(f"{name:<28} {value:>12,.0f}")
    print()
    items = self_test_items(arguments.netlist)
    print(f"{'self-test item':<36} {'um2':>10}")
    for name in ("sequencer, signature and control", "compare stations", "distribution buffers",
                 "hold cells on the test inputs", "memory clock leaves"):
        print(f"{name:<36} {items[name]:>10,.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
