#!/usr/bin/env python3
"""Saving of each candidate bank if it were clocked through a gate on its load condition.

usage: budget.py INSTANCES_TSV LOAD_RATES_TSV CANDIDATES [--out REPORT]

CANDIDATES holds one pattern (a Python regular expression over bank names) and a reason per line. The model is fitted
to the release's own figures: a gated flop's power against its gate's load rate from two gated banks, the leaf clock
buffers' power per ungated flop, and the mean power of a clock gate. A bank of N flops at load rate r then saves its
present flop power, less N gated flops at r, plus the leaf buffers' share of N flops for the cycles the gate is shut,
less one gate and its first buffer (as a leaf buffer at r) for every 48 flops. A bank that a gate already clocks saves
nothing more and is counted apart.
"""
import argparse
import collections
import re
import sys

REFERENCE_BANKS = ("u_bmu_corr.corr_re", "u_bmu_corr.back_re")
FLOPS_PER_GATE = 48


def bank_of(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$[\w$]*$", "", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("rates")
    parser.add_argument("candidates")
    parser.add_argument("--out")
    args = parser.parse_args()

    bank_power = collections.Counter()
    leaf_power = 0.0
    leaf_count = 0
    flop_count = 0
    gate_power = []
    with open(args.instances) as handle:
        handle.readline()
        for line in handle:
            name, cell, internal, switching, _leakage, _total = line.rstrip("\n").split("\t")
            dynamic = float(internal) + float(switching)
            if re.match(r"sg13g2_s?dfrbp", cell):
                bank_power[bank_of(name)] += dynamic
                flop_count += 1
            elif re.match(r"clkbuf_leaf_\d+_clk$", name):
                leaf_power += dynamic
                leaf_count += 1
            elif cell.startswith("sg13g2_slgcp"):
                gate_power.append(dynamic)

    rates = {}
    with open(args.rates) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            rates[row["bank"]] = (int(row["flops"]), row["clock"], float(row["change_rate"]))

    gated_clocks = {rate[1] for bank, rate in rates.items() if ":" in rate[1]}
    ungated_flops = flop_count - sum(count for bank, (count, clock, _rate) in rates.items() if clock in gated_clocks)
    missing = [bank for bank in REFERENCE_BANKS if bank not in rates]
    if missing or not gate_power or leaf_power == 0.0:
        sys.exit(f"budget: reference figures missing: banks {missing}, gates {len(gate_power)}, leaf {leaf_power}")
    (count_a, _, rate_a), (count_b, _, rate_b) = (rates[bank] for bank in REFERENCE_BANKS)
    flop_a = bank_power[REFERENCE_BANKS[0]] / count_a
    flop_b = bank_power[REFERENCE_BANKS[1]] / count_b
    slope = (flop_b - flop_a) / (rate_b - rate_a)
    base = flop_a - slope * rate_a
    leaf_per_flop = leaf_power / ungated_flops
    gate_each = sum(gate_power) / len(gate_power)
    leaf_each = leaf_power / leaf_count

    lines = [f"gated flop {base * 1e6:.2f} + {slope * 1e6:.2f} x load rate uW (fitted to {', '.join(REFERENCE_BANKS)})",
             f"leaf clock buffers {leaf_per_flop * 1e6:.2f} uW per ungated flop ({leaf_power * 1e3:.3f} mW over "
             f"{ungated_flops} flops outside the gated banks); a clock gate {gate_each * 1e6:.2f} uW and its first "
             f"buffer {leaf_each * 1e6:.2f} uW times the load rate, one for each {FLOPS_PER_GATE} flops", ""]
    lines.append(f"{'bank':50s} {'flops':>5s} {'rate':>6s} {'now mW':>7s} {'save mW':>8s}  reason")
    total_flops = 0
    total_now = 0.0
    total_save = 0.0
    gated_flops = 0
    for entry in open(args.candidates):
        entry = entry.strip()
        if not entry or entry.startswith("#"):
            continue
        pattern, _, reason = entry.partition(" ")
        matched = sorted(bank for bank in rates if re.fullmatch(pattern, bank))
        if not matched:
            sys.exit(f"budget: no bank matches {pattern}")
        already = [bank for bank in matched if ":" in rates[bank][1]]
        gated_flops += sum(rates[bank][0] for bank in already)
        matched = [bank for bank in matched if bank not in already]
        if not matched:
            lines.append(f"{pattern:50s} {'':5s} {'':6s} {'':7s} {'':8s}  gated already: {reason.strip()}")
            continue
        flops = sum(rates[bank][0] for bank in matched)
        rate = max(rates[bank][2] for bank in matched)
        now = sum(bank_power[bank] for bank in matched)
        after = sum(rates[bank][0] * (base + slope * rates[bank][2]) for bank in matched)
        tree = sum(rates[bank][0] * leaf_per_flop * (1.0 - rates[bank][2]) for bank in matched)
        gates = -(-flops // FLOPS_PER_GATE) * (gate_each + leaf_each * rate)
        save = now - after + tree - gates
        total_flops += flops
        total_now += now
        total_save += save
        lines.append(f"{pattern:50s} {flops:5d} {rate:6.3f} {now * 1e3:7.3f} {save * 1e3:8.3f}  {reason.strip()}")
    lines.append("")
    lines.append(f"{'total':50s} {total_flops:5d} {'':6s} {total_now * 1e3:7.3f} {total_save * 1e3:8.3f}")
    lines.append(f"{gated_flops} flops of the candidates are gated already and left out")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
