#!/usr/bin/env python3
"""Load rates of the register banks on the sustained workload.

A bank is one register of the RTL with at least eight flops in the synthesised netlist. Synthesis names the bits of
an unpacked array by one running index, so such an array is one bank, and the probe packs its elements, each
zero-extended from the width that the RTL declares; an element count that disagrees with the simulator's stops the
run. The script writes a probe that samples every bank at each rising edge of its clock, builds
it with the testbench in the simulator, runs the workload case and prints, for each bank, the share of its clock's
cycles in which any of its flops took a new value. A gate driven by the bank's load condition opens in at least
those cycles, so the figure is a lower bound of the load rate.

usage: load_rates.py prepare NETLIST RTL_DIR OUT_DIR     writes OUT_DIR/load_probe.sv and OUT_DIR/banks.tsv
       load_rates.py report OUT_DIR LOG          writes OUT_DIR/load_rates.tsv from the run's log

The probe takes +probe_from_ns= and +probe_to_ns= to count a window of the run only.
"""
import collections
import os
import re
import sys

FLOP_CELL = re.compile(r"^\s*(sg13g2_(?:s?dfrbp\w*|dllrq\w*))\s+\\?(\S+)\s*\(")
MINIMUM_FLOPS = 8


def netlist_banks(netlist):
    banks = collections.OrderedDict()
    with open(netlist) as handle:
        for line in handle:
            match = FLOP_CELL.match(line)
            if not match:
                continue
            name = re.sub(r"\$[\w$]*$", "", match.group(2))
            bank = re.sub(r"\[\d+\]$", "", name)
            banks[bank] = banks.get(bank, 0) + 1
    return banks


def rtl_clocks(rtl_dir):
    """(module, register) -> clock of the always_ff that assigns it; instance -> module."""
    clocks = {}
    instances = {}
    sources = {}
    arrays = {}
    parameters = collections.defaultdict(dict)
    for file_name in sorted(os.listdir(rtl_dir)):
        if not file_name.endswith(".sv"):
            continue
        module = None
        clock = None
        pending = None
        gate_source = None
        with open(os.path.join(rtl_dir, file_name)) as handle:
            for line in handle:
                code = line.split("//")[0]
                found = re.match(r"^\s*module\s+(\w+)", code)
                if found:
                    module = found.group(1)
                    continue
                found = re.match(r"^\s*(\w+)\s+(?:#\(.*\)\s*)?(u_\w+)\s*\(", code)
                if found:
                    instances[found.group(2)] = found.group(1)
                found = re.match(r"^\s*(\w+)\s+#\(\s*$", code)
                if found:
                    pending = found.group(1)
                found = re.match(r"^\s*\)\s*(u_\w+)\s*\(", code)
                if found and pending:
                    instances[found.group(1)] = pending
                    pending = None
                found = re.search(r"\.clk\s*\((\w+)\)", code)
                if found:
                    gate_source = found.group(1)
                found = re.search(r"\.gated_clk\s*\((\w+)\)", code)
                if found and module:
                    sources[(module, found.group(1))] = gate_source
                found = re.match(r"^\s*(?:localparam|parameter)\s+(?:int\s+)?(\w+)\s*=\s*([\w\s+\-*/()]+?)\s*[,;]?\s*$",
                                 code)
                if found and module:
                    parameters[module][found.group(1)] = found.group(2)
                found = re.match(r"^\s*(?:logic|reg)\s+(?:signed\s+)?\[(\d+):(\d+)\]\s*(\w+)\s*\[([^]]+)\]\s*;", code)
                if found and module:
                    width = abs(int(found.group(1)) - int(found.group(2))) + 1
                    arrays[(module, found.group(3))] = (width, found.group(4))
                found = re.search(r"always_ff\s*@\(\s*posedge\s+(\w+)", code)
                if found:
                    clock = found.group(1)
                    continue
                if re.search(r"\balways_(comb|latch)\b|\bassign\b", code):
                    clock = None
                    continue
                found = re.match(r"^\s*(\w+)\s*(?:\[.*\])?(?:\.\w+)?\s*<=", code)
                if found and clock and module:
                    clocks.setdefault((module, found.group(1)), clock)
    # a gated clock belongs to the domain of the clock at its gate's input
    for (module, register), clock in clocks.items():
        if (module, clock) in sources:
            clocks[(module, register)] = f"{clock}:{sources[(module, clock)]}"
    return clocks, instances, arrays, parameters


def evaluate(expression, values):
    """An integer expression of a module's parameters, at their default values."""
    names = {}
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in values:
            sys.exit(f"load_rates: no value for {name} in {expression}")
        names[name] = evaluate(values[name], values)
    return int(eval(expression.replace("/", "//"), {"__builtins__": {}}, names))


def bank_register(bank, instances):
    """(module, register) of a bank."""
    parts = bank.split(".")
    module = "mlsd"
    for part in parts[:-1]:
        name = re.sub(r"\[\d+\]$", "", part)
        if name in instances:
            module = instances[name]
    return module, re.sub(r"\[\d+\]$", "", parts[-1])


def bank_clock(bank, clocks, instances):
    return clocks.get(bank_register(bank, instances), "unknown")


def bank_value(bank, arrays, parameters, instances):
    """The bank's bits as one packed expression, and its width; for an unpacked array also its element count."""
    path = "tb.dut." + bank
    module, register = bank_register(bank, instances)
    # a bank named with an element's index is that element, a packed value
    if (module, register) not in arrays or bank.split(".")[-1] != register:
        return path, None, None
    width, count = arrays[(module, register)]
    elements = evaluate(count, parameters[module])
    packed = ", ".join(f"{width}'($unsigned({path}[{index}]))" for index in reversed(range(elements)))
    return "{" + packed + "}", width * elements, elements


def prepare(netlist, rtl_dir, out_dir):
    banks = {bank: count for bank, count in netlist_banks(netlist).items() if count >= MINIMUM_FLOPS}
    clocks, instances, arrays, parameters = rtl_clocks(rtl_dir)
    os.makedirs(out_dir, exist_ok=True)
    rows = []
    values = {}
    for bank, count in banks.items():
        clock = bank_clock(bank, clocks, instances)
        domain = "ring_clk" if clock.split(":")[-1] == "ring_clk" else "clk"
        values[len(rows)] = bank_value(bank, arrays, parameters, instances)
        rows.append((bank, count, clock, domain))
    with open(os.path.join(out_dir, "banks.tsv"), "w") as handle:
        for bank, count, clock, domain in rows:
            handle.write(f"{bank}\t{count}\t{clock}\t{domain}\n")

    lines = ["module load_probe;", "", "  mlsd_tb tb ();", ""]
    for domain in ("clk", "ring_clk"):
        members = [(index, row) for index, row in enumerate(rows) if row[3] == domain]
        lines.append(f"  longint unsigned cycles_{domain};")
        lines.append(f"  real first_ns_{domain};")
        for index, row in members:
            width = values[index][1] or row[1]
            lines.append(f"  logic [{width - 1}:0] last_{index};")
            lines.append(f"  longint unsigned changed_{index};")
            lines.append(f"  longint unsigned toggles_{index};")
        lines.append("")
        lines.append(f"  initial cycles_{domain} = 0;")
        lines.append(f"  always @(posedge tb.dut.{domain}) begin")
        lines.append(f"    if ($realtime >= from_ns && $realtime <= to_ns) begin")
        lines.append(f"      cycles_{domain} <= cycles_{domain} + 1;")
        for index, row in members:
            value, width = values[index][0], values[index][1] or row[1]
            lines.append(f"      if (cycles_{domain} > 0 && {width}'({value}) != last_{index}) begin")
            lines.append(f"        changed_{index} <= changed_{index} + 1;")
            lines.append(f"        toggles_{index} <= toggles_{index} + $countones({width}'({value}) ^ last_{index});")
            lines.append("      end")
        lines.append("    end")
        for index, row in members:
            value, width = values[index][0], values[index][1] or row[1]
            lines.append(f"    last_{index} <= {width}'({value});")
        lines.append("  end")
        lines.append("")
    lines.append("  real from_ns;")
    lines.append("  real to_ns;")
    lines.append("  initial begin")
    for index, row in enumerate(rows):
        if values[index][2] is not None:
            lines.append(f"    if ($size(tb.dut.{row[0]}) != {values[index][2]})")
            lines.append(f"      $fatal(1, \"load probe: {row[0]} has %0d elements, the RTL's default parameters "
                         f"give {values[index][2]}\", $size(tb.dut.{row[0]}));")
    lines.append("    if (!$value$plusargs(\"probe_from_ns=%f\", from_ns)) from_ns = 0.0;")
    lines.append("    if (!$value$plusargs(\"probe_to_ns=%f\", to_ns)) to_ns = 1.0e12;")
    for index, row in enumerate(rows):
        lines.append(f"    changed_{index} = 0;")
        lines.append(f"    toggles_{index} = 0;")
    lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append("    $display(\"PROBE cycles clk %0d ring_clk %0d\", cycles_clk, cycles_ring_clk);")
    for index, row in enumerate(rows):
        lines.append(f"    $display(\"PROBE bank {index} %0d %0d\", changed_{index}, toggles_{index});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(out_dir, "load_probe.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(rows)} banks of {MINIMUM_FLOPS} or more flops, {sum(row[1] for row in rows)} flops")


def report(out_dir, log):
    rows = [line.rstrip("\n").split("\t") for line in open(os.path.join(out_dir, "banks.tsv"))]
    cycles = None
    counts = {}
    with open(log) as handle:
        for line in handle:
            found = re.match(r"PROBE cycles clk (\d+) ring_clk (\d+)", line)
            if found:
                cycles = {"clk": int(found.group(1)), "ring_clk": int(found.group(2))}
            found = re.match(r"PROBE bank (\d+) (\d+) (\d+)", line)
            if found:
                counts[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    if cycles is None or len(counts) != len(rows):
        sys.exit(f"load_rates: the log holds {len(counts)} of {len(rows)} banks and "
                 f"{'no' if cycles is None else 'a'} cycle count")
    with open(os.path.join(out_dir, "load_rates.tsv"), "w") as handle:
        handle.write("bank\tflops\tclock\tcycles\tchanged_cycles\tchange_rate\tbit_toggle_rate\n")
        for index, (bank, count, clock, domain) in enumerate(rows):
            changed, toggles = counts[index]
            total = max(cycles[domain] - 1, 1)
            handle.write(f"{bank}\t{count}\t{clock}\t{total}\t{changed}\t{changed / total:.4f}\t"
                         f"{toggles / total / int(count):.4f}\n")
    print(f"cycles clk {cycles['clk']} ring_clk {cycles['ring_clk']}; {len(rows)} banks in "
          f"{os.path.join(out_dir, 'load_rates.tsv')}")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 4 and sys.argv[1] == "report":
        report(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
