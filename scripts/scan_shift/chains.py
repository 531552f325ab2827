#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist from each scan_in port to its scan_out port, and the clock of each flop."""

import argparse
import re
import sys

from liberty_models import parse, verilog_expression

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|.", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith('//') or token.startswith('/*'):
            continue
        yield token


def read_netlist(path, top):
    stream = list(tokens(open(path).read()))
    position = 0
    netlist = None
    widths = {}

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise SyntaxError(f'{path}: expected {expected!r}, found {token!r}')
        position += 1
        return token

    def reference():
        name = take()
        if name.startswith('{'):
            raise SyntaxError(f'{path}: nested concatenation')
        if position < len(stream) and stream[position] == '[':
            take('[')
            index = take()
            if stream[position] == ':':
                raise SyntaxError(f'{path}: part select of {name}')
            take(']')
            return [f'{name}[{index}]']
        if name[0].isdigit() or name not in widths:
            return [name]
        return reference_bits(name, widths[name])

    def expression():
        if stream[position] == '{':
            take('{')
            bits = []
            while True:
                bits += reference()
                if take() == '}':
                    return bits
        if stream[position] == ')':
            return []
        return reference()

    while position < len(stream):
        token = take()
        if token != 'module':
            continue
        name = take()
        if name != top:
            continue
        netlist = Netlist()
        while stream[position] != ';':
            take()
        take(';')
        while True:
            token = take()
            if token == 'endmodule':
                return netlist
            if token in ('input', 'output', 'inout', 'wire'):
                width = None
                if stream[position] == '[':
                    take('[')
                    high = int(take())
                    take(':')
                    low = int(take())
                    take(']')
                    width = (high, low)
                names = [take()]
                while take() == ',':
                    names.append(take())
                for item in names:
                    if width:
                        widths[item] = width
                    if token != 'wire':
                        bits = [item] if width is None else reference_bits(item, width)
                        for bit in bits:
                            netlist.ports[bit] = token
            elif token == 'assign':
                left = expression()
                take('=')
                right = expression()
                take(';')
                if len(left) != len(right):
                    raise SyntaxError(f'{path}: assignment of unequal widths')
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
            else:
                cell = token
                instance = take()
                take('(')
                pins = {}
                while stream[position] != ')':
                    take('.')
                    pin = take()
                    take('(')
                    pins[pin] = expression()
                    take(')')
                    if stream[position] == ',':
                        take(',')
                take(')')
                take(';')
                netlist.instances[instance] = (cell, pins)
    raise SyntaxError(f'{path}: no module {top}')


def reference_bits(name, width):
    high, low = width
    step = -1 if high >= low else 1
    return [f'{name}[{index}]' for index in range(high, low + step, step)]


def cell_kinds(liberty_paths):
    kinds = {}
    for path in liberty_paths:
        library = parse(open(path).read())
        for cell in library.children('cell'):
            name = cell.arguments[0]
            pins = {}
            for pin in cell.children('pin'):
                for pin_name in pin.arguments:
                    pins[pin_name] = pin
            inputs = [pin_name for pin_name, pin in pins.items() if pin.get('direction') == 'input']
            outputs = [pin_name for pin_name, pin in pins.items() if pin.get('direction') == 'output']
            kind = {'inputs': inputs, 'outputs': outputs, 'type': 'logic'}
            if cell.get('clock_gating_integrated_cell'):
                clock = [pin_name for pin_name, pin in pins.items() if pin.get('clock_gate_clock_pin') == 'true']
                kind.update(type='clock_gate', clock=clock[0])
            elif cell.children('ff'):
                group = cell.children('ff')[0]
                state, inverse = group.arguments
                kind.update(type='flop', clock=group.get('clocked_on').strip(),
                            scan='SCD' in pins and 'SCE' in pins,
                            scan_outputs={pin_name: (pin.get('function').strip() == inverse)
                                          for pin_name, pin in pins.items()
                                          if pin.get('direction') == 'output'
                                          and pin.get('function').strip() in (state, inverse)})
            elif len(inputs) == 1 and len(outputs) == 1 and not cell.children('latch'):
                function = verilog_expression(pins[outputs[0]].get('function')).replace('(', '').replace(')', '')
                if function == inputs[0]:
                    kind['type'] = 'buffer'
                elif function == f'~{inputs[0]}':
                    kind['type'] = 'inverter'
            kinds[name] = kind
    return kinds


def connections(netlist, kinds):
    drivers = {}
    loads = {}
    for port, direction in netlist.ports.items():
        if direction == 'input':
            drivers[netlist.net(port)] = ('port', port)
        else:
            loads.setdefault(netlist.net(port), []).append(('port', port))
    for instance, (cell, pins) in netlist.instances.items():
        kind = kinds.get(cell)
        for pin, bits in pins.items():
            if len(bits) != 1:
                continue
            net = netlist.net(bits[0])
            if kind and pin in kind['outputs']:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return drivers, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--top', default='mlsd')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--domains', required=True, help='clock port of each chain, e.g. clk,clk,...,ring_clk')
    parser.add_argument('--lengths', required=True, help='file of chain lengths and polarities for the testbench')
    arguments = parser.parse_args()

    kinds = cell_kinds(arguments.liberty)
    netlist = read_netlist(arguments.netlist, arguments.top)
    drivers, loads = connections(netlist, kinds)
    domains = arguments.domains.split(',')
    if len(domains) != arguments.chains:
        sys.exit('chains: one clock per chain is needed')
    failures = []

    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in kinds})
    for cell in unknown:
        if not cell.startswith('RM_IHPSG13_'):
            failures.append(f'cell {cell} has no Liberty view')

    # clock source of a net, back through buffers, inverters and clock gates
    sources = {}

    def clock_source(net):
        trail = []
        while net not in sources:
            trail.append(net)
            driver = drivers.get(net)
            if driver is None:
                result = None
                break
            instance, pin = driver
            if instance == 'port':
                result = pin
                break
            cell, pins = netlist.instances[instance]
            kind = kinds[cell]
            if kind['type'] in ('buffer', 'inverter'):
                net = netlist.net(pins[kind['inputs'][0]][0])
            elif kind['type'] == 'clock_gate':
                net = netlist.net(pins[kind['clock']][0])
            else:
                result = f'{instance}/{pin}'
                break
        else:
            result = sources[net]
        for item in trail:
            sources[item] = result
        return result

    # next scan input or scan output behind a net, through buffers and inverters
    def followers(net, inverted, port_out):
        found = []
        pending = [(net, inverted)]
        while pending:
            net, inverted = pending.pop()
            for instance, pin in loads.get(net, []):
                if instance == 'port':
                    if pin == port_out:
                        found.append(('port', pin, inverted))
                    continue
                cell, pins = netlist.instances[instance]
                kind = kinds.get(cell)
                if kind is None:
                    continue
                if kind['type'] == 'flop' and kind['scan'] and pin == 'SCD':
                    found.append((instance, pin, inverted))
                elif kind['type'] in ('buffer', 'inverter'):
                    output = pins.get(kind['outputs'][0])
                    if output:
                        pending.append((netlist.net(output[0]), inverted ^ (kind['type'] == 'inverter')))
        return found

    scan_flops = {instance for instance, (cell, _) in netlist.instances.items()
                  if kinds.get(cell, {}).get('type') == 'flop' and kinds[cell]['scan']}
    chained = {}
    lengths = []
    report = []
    for chain in range(arguments.chains):
        port_in = f'scan_in[{chain}]'
        port_out = f'scan_out[{chain}]'
        if port_in not in netlist.ports or port_out not in netlist.ports:
            failures.append(f'chain {chain}: no port {port_in} or {port_out}')
            lengths.append((0, 0))
            continue
        flops = []
        inverted = False
        net = netlist.net(port_in)
        ended = False
        while True:
            ahead = followers(net, inverted, port_out)
            ahead_flops = [item for item in ahead if item[0] != 'port']
            ahead_ports = [item for item in ahead if item[0] == 'port']
            if len(ahead_flops) > 1:
                failures.append(f'chain {chain}: fans out to {len(ahead_flops)} scan inputs after '
                                f'{flops[-1] if flops else port_in}')
                break
            if ahead_flops and ahead_ports:
                failures.append(f'chain {chain}: reaches {port_out} and a scan input after '
                                f'{flops[-1] if flops else port_in}')
                break
            if ahead_ports:
                inverted = ahead_ports[0][2]
                ended = True
                break
            if not ahead_flops:
                failures.append(f'chain {chain}: broken after {flops[-1] if flops else port_in}')
                break
            instance, _, inverted = ahead_flops[0]
            if instance in chained:
                failures.append(f'chain {chain}: {instance} is already on chain {chained[instance]}')
                break
            chained[instance] = chain
            flops.append(instance)
            cell, pins = netlist.instances[instance]
            outputs = [(pin, polarity) for pin, polarity in kinds[cell]['scan_outputs'].items() if pin in pins]
            targets = []
            for pin, polarity in outputs:
                for item in followers(netlist.net(pins[pin][0]), inverted ^ polarity, port_out):
                    targets.append((pin, item))
            if len({(item[0], item[1]) for _, item in targets}) != 1:
                if not targets:
                    failures.append(f'chain {chain}: broken after {instance}')
                else:
                    failures.append(f'chain {chain}: {instance} leads to {len(targets)} scan inputs or ports')
                break
            pin, _ = targets[0]
            inverted = inverted ^ kinds[cell]['scan_outputs'][pin]
            net = netlist.net(pins[pin][0])

        # clock of every flop on the chain
        wrong = {}
        for instance in flops:
            cell, pins = netlist.instances[instance]
            clock_pin = kinds[cell]['clock'].lstrip('!')
            source = clock_source(netlist.net(pins[clock_pin][0])) if clock_pin in pins else None
            if source != domains[chain]:
                wrong.setdefault(str(source), []).append(instance)
        for source, instances in sorted(wrong.items()):
            failures.append(f'chain {chain}: {len(instances)} flops clocked from {source}, not {domains[chain]} '
                            f'(first {instances[0]})')
        polarity = 'inverting' if inverted else 'non-inverting'
        state = 'complete' if ended else 'incomplete'
        report.append(f'chain {chain}: {len(flops)} flops on {domains[chain]}, {polarity}, {state}')
        lengths.append((len(flops) if ended else 0, int(inverted)))

    missing = sorted(scan_flops - set(chained))
    if missing:
        failures.append(f'{len(missing)} scan flops on no chain (first {missing[0]})')
    clock_gates = [instance for instance, (cell, _) in netlist.instances.items()
                   if kinds.get(cell, {}).get('type') == 'clock_gate']

    with open(arguments.lengths, 'w') as handle:
        for length, inverted in lengths:
            handle.write(f'{length} {inverted}\n')
    for line in report:
        print(f'chains: {line}')
    print(f'chains: {len(chained)} of {len(scan_flops)} scan flops chained, {len(clock_gates)} clock gates')
    for failure in failures:
        print(f'chains: FAIL {failure}')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (SyntaxError, OSError, IndexError, KeyError, ValueError) as error:
        sys.exit(f'chains: {error}')
