"""Flat gate-level netlists and cell libraries, as the ECO's patch script reads them."""

import re

# liberty

CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(input|output|inout|internal)"?\s*;')
BUS_TYPE = re.compile(r'^\s*bus_type\s*:\s*"?([A-Za-z0-9_]+)"?\s*;')
TYPE = re.compile(r'^\s*type\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
BIT_FROM = re.compile(r'^\s*bit_from\s*:\s*(\d+)\s*;')
BIT_TO = re.compile(r'^\s*bit_to\s*:\s*(\d+)\s*;')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.kind = 'logic'
        self.gating = False
        self.functions = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'output']


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        cell = None
        pin = None
        pin_kind = None
        pin_depth = 0
        type_name = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    cell_depth = depth
                elif cell is None:
                    match = TYPE.match(line)
                    if match:
                        type_name = match.group(1)
                        types[type_name] = [0, 0]
                    elif type_name:
                        match = BIT_FROM.match(line) or BIT_TO.match(line)
                        if match:
                            index = 0 if 'bit_from' in line else 1
                            types[type_name][index] = int(match.group(1))
                else:
                    match = PIN.match(line)
                    if match and pin is None:
                        pin_kind, pin = match.group(1), match.group(2)
                        pin_depth = depth
                    elif pin is not None:
                        match = DIRECTION.match(line)
                        if match:
                            if pin_kind == 'pin' and '[' not in pin:
                                cell.directions[pin] = match.group(1)
                            elif pin_kind == 'bus':
                                cell.buses.setdefault(pin, [None, None])
                                cell.buses[pin][0] = match.group(1)
                        match = FUNCTION.match(line)
                        if match and pin_kind == 'pin':
                            cell.functions[pin] = match.group(1)
                        match = BUS_TYPE.match(line)
                        if match and pin_kind == 'bus':
                            cell.buses.setdefault(pin, [None, None])
                            cell.buses[pin][1] = match.group(1)
                    stripped = line.strip()
                    if stripped.startswith('ff (') or stripped.startswith('ff(') or \
                            stripped.startswith('statetable'):
                        cell.kind = 'register'
                    elif stripped.startswith('latch (') or stripped.startswith('latch('):
                        cell.kind = 'latch'
                    if 'clock_gating_integrated_cell' in stripped:
                        cell.gating = True
                depth += line.count('{') - line.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    for bus, (direction, bus_type) in cell.buses.items():
                        first, last = types.get(bus_type, (0, 0))
                        for bit in range(min(first, last), max(first, last) + 1):
                            cell.directions['%s[%d]' % (bus, bit)] = direction
                        cell.buses[bus] = (direction, first, last)
                    if cell.buses:
                        cell.kind = 'macro'
                    if cell.gating:
                        cell.kind = 'gate'
                    cell = None
    return cells


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:=]|\S")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith('\\') else token


class Netlist:
    """Instances with their pin connections, ports and net aliases of one flat module."""

    def __init__(self):
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.cells = {}
        self.aliases = []

    def bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]


def read_verilog(path, cells):
    netlist = Netlist()
    stream = list(tokens(open(path).read()))
    position = 0

    def expression():
        nonlocal position
        token = stream[position]
        if token == '{':
            position += 1
            found = []
            while stream[position] != '}':
                found.extend(expression())
                if stream[position] == ',':
                    position += 1
            position += 1
            return found
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = value[0]
            digits = value[1:].replace('_', '')
            number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = token
        position += 1
        if position < len(stream) and stream[position] == '[':
            high = int(stream[position + 1])
            if stream[position + 2] == ':':
                low = int(stream[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
            position += 3
            return ['%s[%d]' % (name, high)]
        return netlist.bits(name)

    while position < len(stream):
        token = stream[position]
        if token == 'module':
            netlist.top = stream[position + 1]
            while stream[position] != ';':
                position += 1
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            position += 1
            width = None
            if stream[position] == '[':
                width = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            names = []
            while stream[position] != ';':
                if stream[position] != ',':
                    names.append(stream[position])
                position += 1
            position += 1
            for name in names:
                if width:
                    netlist.vectors[name] = width
                if token != 'wire':
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = token
        elif token == 'assign':
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            netlist.aliases.extend(zip(left, right))
        elif token == 'endmodule':
            position += 1
        else:
            cell_name = token
            instance = stream[position + 1]
            position += 3
            pins = {}
            cell = cells.get(cell_name)
            while stream[position] != ')':
                if stream[position] == ',':
                    position += 1
                    continue
                pin = stream[position + 1]
                position += 3
                nets = [] if stream[position] == ')' else expression()
                position += 1
                if cell is not None and pin in cell.buses:
                    direction, first, last = cell.buses[pin]
                    step = -1 if first >= last else 1
                    bits = ['%s[%d]' % (pin, bit) for bit in range(first, last + step, step)]
                    for bit, net in zip(bits, nets):
                        pins[bit] = net
                elif nets:
                    pins[pin] = nets[0]
            position += 2
            netlist.instances[instance] = pins
            netlist.cells[instance] = cell_name
    return netlist


class Graph:
    """Drivers and loads of every net of a netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.canonical = {}
        for left, right in netlist.aliases:
            self.canonical[left] = right
        for port, direction in netlist.ports.items():
            net = self.net(port)
            if direction == 'input':
                self.driver[net] = ('port', port)
            else:
                self.loads.setdefault(net, []).append(('port', port))
        for instance, pins in netlist.instances.items():
            cell = cells[netlist.cells[instance]]
            for pin, net in pins.items():
                net = self.net(net)
                direction = cell.directions.get(pin)
                if direction == 'output':
                    self.driver[net] = (instance, pin)
                elif direction == 'input':
                    self.loads.setdefault(net, []).append((instance, pin))

    def net(self, name):
        seen = 0
        while name in self.canonical and seen < 100:
            name = self.canonical[name]
            seen += 1
        return name

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance].get(pin)
        return None if net is None else self.net(net)

    def kind(self, instance):
        return self.cells[self.netlist.cells[instance]].kind


REGISTER_SUFFIX = re.compile(r'\$_[A-Za-z0-9_]*$')


def register_name(instance):
    return REGISTER_SUFFIX.sub('', instance)
