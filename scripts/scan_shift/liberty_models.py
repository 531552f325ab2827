#!/usr/bin/env python3
"""Zero-delay Verilog models of the cells of Liberty libraries, for gate-level simulation in Verilator."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith('/*') or token.startswith('//') or token == '\\\n':
            continue
        if token[0] == '"':
            token = token[1:-1].replace('\\\n', '')
        yield token


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise SyntaxError(f'Liberty: expected {expected!r}, found {token!r} at token {position}')
        position += 1
        return token

    def body(group):
        while stream[position] != '}':
            name = take()
            if stream[position] == ':':
                take(':')
                value = []
                while stream[position] not in (';', '}'):
                    value.append(take())
                if stream[position] == ';':
                    take(';')
                group.attributes[name] = ' '.join(value)
            elif stream[position] == '(':
                take('(')
                arguments = []
                while stream[position] != ')':
                    token = take()
                    if token != ',':
                        arguments.append(token)
                take(')')
                if stream[position] == '{':
                    take('{')
                    child = Group(name, arguments)
                    body(child)
                    take('}')
                    group.groups.append(child)
                elif stream[position] == ';':
                    take(';')
                    group.attributes.setdefault(name, arguments)
            else:
                raise SyntaxError(f'Liberty: unexpected {stream[position]!r} after {name!r}')

    name = take()
    take('(')
    arguments = []
    while stream[position] != ')':
        token = take()
        if token != ',':
            arguments.append(token)
    take(')')
    take('{')
    library = Group(name, arguments)
    body(library)
    take('}')
    return library


# Boolean functions: ! and postfix ' invert, * & and juxtaposition are AND, + | are OR, ^ is XOR
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def verilog_expression(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f'function {text!r}: cannot read at {text[position:]!r}')
        items.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        token = take()
        if token == '!':
            value = f'~{primary()}'
        elif token == '(':
            value = f'({either()})'
            if take() != ')':
                raise SyntaxError(f'function {text!r}: unbalanced parentheses')
        elif token in ('0', '1'):
            value = f"1'b{token}"
        elif re.match(r'[A-Za-z_]', token):
            value = token
        else:
            raise SyntaxError(f'function {text!r}: unexpected {token!r}')
        while peek() == "'":
            take()
            value = f'~{value}'
        return value

    def both():
        terms = [primary()]
        while peek() is not None and (peek() in ('*', '&', '!', '(') or re.match(r'[A-Za-z_01]', peek())):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return ' & '.join(terms)

    def exclusive():
        terms = [both()]
        while peek() == '^':
            take()
            terms.append(both())
        return ' ^ '.join(terms)

    def either():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return ' | '.join(terms)

    result = either()
    if index != len(items):
        raise SyntaxError(f'function {text!r}: text left over')
    return result


def edge(expression, what, cell):
    match = re.fullmatch(r'\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*', expression)
    if not match:
        raise SyntaxError(f'{cell}: {what} {expression!r} is not a single pin')
    return ('negedge ' if match.group(1) else 'posedge ') + match.group(2)


def level(value):
    return {'L': "1'b0", 'H': "1'b1", 'N': None, 'T': None, 'X': "1'bx"}.get(value.strip('"'), None)


def storage_lines(cell, group, latch):
    state, inverse = group.arguments
    clear = group.get('clear')
    preset = group.get('preset')
    lines = [f'  reg {state};', f'  reg {inverse};']
    if latch:
        lines.append('  always_latch begin')
    else:
        events = [edge(group.get('clocked_on'), 'clocked_on', cell)]
        events += [edge(expression, name, cell) for name, expression in (('clear', clear), ('preset', preset))
                   if expression]
        lines.append(f'  always @({" or ".join(events)}) begin')
    branches = []
    if clear and preset:
        first = level(group.get('clear_preset_var1', 'L')) or "1'b0"
        second = level(group.get('clear_preset_var2', 'L')) or "1'b0"
        branches.append((f'({verilog_expression(clear)}) & ({verilog_expression(preset)})', first, second))
    if clear:
        branches.append((verilog_expression(clear), "1'b0", "1'b1"))
    if preset:
        branches.append((verilog_expression(preset), "1'b1", "1'b0"))
    if latch:
        data = verilog_expression(group.get('data_in'))
        branches.append((verilog_expression(group.get('enable')), data, f'~({data})'))
    else:
        data = verilog_expression(group.get('next_state'))
        branches.append((None, data, f'~({data})'))
    assign = '=' if latch else '<='
    keyword = 'if'
    for condition, value, inverse_value in branches:
        if condition is None:
            lines.append('    else begin' if keyword != 'if' else '    begin')
        else:
            lines.append(f'    {keyword} ({condition}) begin')
        lines.append(f'      {state} {assign} {value};')
        lines.append(f'      {inverse} {assign} {inverse_value};')
        lines.append('    end')
        keyword = 'else if'
    lines.append('  end')
    return lines


def clock_gate_lines(cell, pins):
    kind = cell.get('clock_gating_integrated_cell', '')
    clock = [name for name, pin in pins if pin.get('clock_gate_clock_pin') == 'true']
    output = [name for name, pin in pins if pin.get('clock_gate_out_pin') == 'true']
    enables = [name for name, pin in pins if pin.get('direction') == 'input' and name not in clock]
    if not kind.startswith('latch_posedge') or len(clock) != 1 or len(output) != 1 or not enables:
        raise SyntaxError(f'{cell.arguments[0]}: clock gate of kind {kind!r} is not modelled')
    # latch_posedge: the enables pass a latch that is open while the clock is low
    return ['  reg enable_latched;',
            '  always_latch begin',
            f'    if (!{clock[0]}) enable_latched = {" | ".join(enables)};',
            '  end',
            f'  assign {output[0]} = {clock[0]} & enable_latched;']


def cell_model(cell):
    name = cell.arguments[0]
    pins = []
    for pin in cell.children('pin'):
        for pin_name in pin.arguments:
            pins.append((pin_name, pin))
    if cell.children('bus'):
        raise SyntaxError(f'{name}: bus pins are not modelled')
    ports = [(pin_name, pin) for pin_name, pin in pins if pin.get('direction') in ('input', 'output', 'inout')]
    lines = [f'module {name} ({", ".join(pin_name for pin_name, _ in ports)});']
    for pin_name, pin in ports:
        lines.append(f'  {pin.get("direction")} {pin_name};')

    if cell.get('clock_gating_integrated_cell'):
        lines += clock_gate_lines(cell, ports)
    else:
        storage = cell.children('ff') + cell.children('latch')
        if len(storage) > 1 or cell.children('ff_bank') or cell.children('latch_bank'):
            raise SyntaxError(f'{name}: more than one storage group')
        if cell.children('statetable'):
            raise SyntaxError(f'{name}: state tables are only modelled in clock gates')
        for group in storage:
            lines += storage_lines(name, group, group.kind == 'latch')
        for pin_name, pin in ports:
            if pin.get('direction') != 'output':
                continue
            function = pin.get('function')
            if function is None:
                raise SyntaxError(f'{name}: output {pin_name} has no function')
            value = verilog_expression(function)
            if pin.get('three_state'):
                value = f"({verilog_expression(pin.get('three_state'))}) ? 1'bz : ({value})"
            lines.append(f'  assign {pin_name} = {value};')
    lines.append('endmodule')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    written = set()
    lines = ['// models from Liberty functions, without delays', '/* verilator lint_off DECLFILENAME */',
             '/* verilator lint_off MULTITOP */', '/* verilator lint_off UNUSEDSIGNAL */', '']
    for path in arguments.liberty:
        with open(path) as handle:
            library = parse(handle.read())
        for cell in library.children('cell'):
            name = cell.arguments[0]
            if name in written:
                continue
            lines += cell_model(cell)
            lines.append('')
            written.add(name)
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'liberty_models: {len(written)} cells written to {arguments.output}')


if __name__ == '__main__':
    try:
        main()
    except (SyntaxError, OSError, IndexError, ValueError) as error:
        sys.exit(f'liberty_models: {error}')
