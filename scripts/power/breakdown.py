#!/usr/bin/env python3
"""Power by part, unit and register bank, from the sign-off power check's per-instance table.

usage: breakdown.py INSTANCES_TSV [--rates LOAD_RATES_TSV] [--tree CLOCK_TREE_TSV] [--banks N] [--out REPORT]

Internal and switching power are given by part and by unit; leakage is one part of its own. Register banks are
named as load_rates.py names them, and the load rates are joined where a rates table is given. With the clock
network's table of clock_tree.tcl, the network's power (internal, switching and leakage of its buffers and gates) is
given by level, by cell and level, and for the leaves by cell with their loads.
"""
import argparse
import collections
import re
import sys

PARTS = ("scan flops", "clock tree buffers", "clock gates", "hold cells", "logic", "memories", "physical cells",
         "leakage")


def part_of(name, cell):
    if re.match(r"sg13g2_(s?dfrbp|sdfbbp|dllrq)", cell):
        return "scan flops"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if name.startswith("clkbuf_") or name.startswith("clkload") or name.startswith("gate_buffer_") or name.startswith("gate_leaf_"):
        return "clock tree buffers"
    # each memory's clock leaf, one or two buffers (flow/cts.tcl)
    if re.search(r"_u_macro_clock(_second)?\d*$", name):
        return "clock tree buffers"
    if name.startswith("hold") or cell.startswith("sg13g2_dlygate"):
        return "hold cells"
    if cell.startswith("RM_IHPSG13"):
        return "memories"
    if re.match(r"sg13g2_(decap|fill|antenna|tie)", cell):
        return "physical cells"
    return "logic"


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top level)"


def bank_of(name):
    name = re.sub(r"\$[\w$]*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def read_rates(path):
    rates = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            rates[row["bank"]] = row
    return rates


def read_tree(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "level", "depth", "clock", "sinks", "fanout", "pin_ff", "wire_ff", "total_ff"]
        if header != expected:
            sys.exit(f"breakdown: unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                sys.exit(f"breakdown: unparsed line in {path}: {line.strip()}")
            rows.append(dict(zip(expected, fields)))
    if not rows:
        sys.exit(f"breakdown: no clock cell in {path}")
    return rows


def tree_lines(tree, power):
    """The clock network's power by level, by cell and level, and its leaves' loads."""
    missing = [row["instance"] for row in tree if row["instance"] not in power]
    if missing:
        sys.exit(f"breakdown: {len(missing)} clock cells have no power, such as {missing[0]}")
    total = sum(power[row["instance"]] for row in tree)
    lines = [f"clock network: {len(tree)} cells, {total * 1e3:.3f} mW (internal, switching and leakage)", ""]
    levels = ("gate", "first", "inner", "leaf")
    lines.append(f"{'level':8s} {'cells':>6s} {'mW':>8s} {'share':>6s} {'mean fF':>8s} {'mean sinks':>10s}")
    for level in levels:
        members = [row for row in tree if row["level"] == level]
        if not members:
            continue
        level_power = sum(power[row["instance"]] for row in members)
        load = sum(float(row["total_ff"]) for row in members) / len(members)
        sinks = sum(int(row["sinks"]) for row in members) / len(members)
        lines.append(f"{level:8s} {len(members):6d} {level_power * 1e3:8.3f} {level_power / total:6.1%} {load:8.1f} "
                     f"{sinks:10.2f}")
    unknown = sorted({row["level"] for row in tree} - set(levels))
    if unknown:
        sys.exit(f"breakdown: unknown clock levels {unknown}")
    lines.append("")
    lines.append(f"{'cell':16s} {'level':8s} {'cells':>6s} {'mW':>8s} {'uW/cell':>8s}")
    pairs = collections.Counter((row["cell"], row["level"]) for row in tree)
    for cell, level in sorted(pairs, key=lambda pair: (levels.index(pair[1]), pair[0])):
        members = [row for row in tree if row["cell"] == cell and row["level"] == level]
        pair_power = sum(power[row["instance"]] for row in members)
        lines.append(f"{cell:16s} {level:8s} {len(members):6d} {pair_power * 1e3:8.3f} "
                     f"{pair_power / len(members) * 1e6:8.2f}")
    lines.append("")
    lines.append("leaves by cell: clock pins driven, and load in fF (pins and wire, typical extraction)")
    lines.append(f"{'cell':16s} {'leaves':>6s} {'sinks':>6s} {'load min':>8s} {'mean':>6s} {'max':>6s} "
                 f"{'wire mean':>9s} {'uW/leaf':>8s}")
    for cell in sorted({row["cell"] for row in tree if row["level"] == "leaf"}):
        members = [row for row in tree if row["cell"] == cell and row["level"] == "leaf"]
        loads = [float(row["total_ff"]) for row in members]
        wires = [float(row["wire_ff"]) for row in members]
        sinks = sum(int(row["sinks"]) for row in members) / len(members)
        leaf_power = sum(power[row["instance"]] for row in members)
        lines.append(f"{cell:16s} {len(members):6d} {sinks:6.2f} {min(loads):8.1f} {sum(loads) / len(loads):6.1f} "
                     f"{max(loads):6.1f} {sum(wires) / len(wires):9.1f} {leaf_power / len(members) * 1e6:8.2f}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--rates")
    parser.add_argument("--tree")
    parser.add_argument("--banks", type=int, default=60)
    parser.add_argument("--out")
    args = parser.parse_args()

    parts = collections.Counter()
    part_count = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    unit_flops = collections.Counter()
    banks = collections.Counter()
    bank_flops = collections.Counter()
    leakage = 0.0
    total = 0.0
    rows = 0
    instance_power = {}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"breakdown: unexpected header in {args.instances}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"breakdown: unparsed line in {args.instances}: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leak, whole = (float(value) for value in fields[2:])
            dynamic = internal + switching
            instance_power[name] = whole
            part = part_of(name, cell)
            parts[part] += dynamic
            part_count[part] += 1
            parts["leakage"] += leak
            leakage += leak
            total += whole
            rows += 1
            unit = unit_of(name) if part not in ("clock tree buffers", "hold cells") else "(top level)"
            units[unit][part] += dynamic
            if part == "scan flops":
                unit_flops[unit] += 1
                banks[bank_of(name)] += dynamic
                bank_flops[bank_of(name)] += 1
    if rows == 0:
        sys.exit(f"breakdown: no instance in {args.instances}")

    rates = read_rates(args.rates) if args.rates else {}
    lines = []
    lines.append(f"instances {rows}, total {total * 1e3:.3f} mW, leakage {leakage * 1e3:.3f} mW")
    lines.append("")
    lines.append(f"{'part':24s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for part in PARTS:
        count = part_count[part] if part != "leakage" else rows
        lines.append(f"{part:24s} {count:7d} {parts[part] * 1e3:8.3f} {parts[part] / total:6.1%}")
    lines.append("")
    if args.tree:
        lines.extend(tree_lines(read_tree(args.tree), instance_power))
    lines.append(f"{'unit':24s} {'flops':>6s} {'flops mW':>9s} {'uW/flop':>8s} {'gates mW':>9s} {'logic mW':>9s} "
                 f"{'memory mW':>9s}")
    order = sorted(units, key=lambda unit: -sum(units[unit].values()))
    for unit in order:
        flops = unit_flops[unit]
        flop_power = units[unit]["scan flops"]
        per_flop = f"{flop_power / flops * 1e6:8.2f}" if flops else f"{'':8s}"
        lines.append(f"{unit:24s} {flops:6d} {flop_power * 1e3:9.3f} {per_flop} "
                     f"{(units[unit]['clock gates'] + units[unit]['clock tree buffers']) * 1e3:9.3f} "
                     f"{units[unit]['logic'] * 1e3:9.3f} {units[unit]['memories'] * 1e3:9.3f}")
    lines.append("")
    lines.append(f"register banks of 8 or more flops, the {args.banks} of most power")
    lines.append(f"{'bank':56s} {'flops':>5s} {'mW':>7s} {'uW/flop':>8s} {'clock':>12s} {'load rate':>9s}")
    large = [bank for bank in banks if bank_flops[bank] >= 8]
    for bank in sorted(large, key=lambda bank: -banks[bank])[:args.banks]:
        rate = rates.get(bank)
        clock = rate["clock"] if rate else "-"
        load = rate["change_rate"] if rate else "-"
        lines.append(f"{bank:56s} {bank_flops[bank]:5d} {banks[bank] * 1e3:7.3f} "
                     f"{banks[bank] / bank_flops[bank] * 1e6:8.2f} {clock:>12s} {load:>9s}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
