#!/usr/bin/env python3
"""Writes the edits that turn the start's routed netlist into the patched design.

Registers, memories and ports are matched by name between the patched synthesis and the routed netlist, and every net
of both is simulated on the same random patterns at those boundaries. An endpoint (a register or memory input, or an
output port) whose patterns differ has changed, and every input of a new register is new. Their cones are copied from
the patched synthesis down to nets whose patterns the routed netlist already has, which are taken from it at the
nearest copy with room. New registers go onto existing clock leaves and between two flops of a scan chain of their
clock, and the cells that are left without a load are swept. The equivalence checks of sign-off then prove the result.
"""

import argparse
import hashlib
import random
import re
import sys

import netlist as nl

MAX_FANOUT = 8
LEAF_REACH_UM = 120.0
# a gate's first buffer by the flops of its bank, as the flow's tree has them (flow/backend_settings.tcl)
GATE_BUFFERS = [(16, 'sg13g2_buf_2'), (40, 'sg13g2_buf_4')]
GATE_BUFFER_LARGEST = 'sg13g2_buf_8'
GATE_LEAF_BUFFER = 'sg13g2_buf_8'
SCAN_REACH_UM = 1200.0
TAP_REACH_UM = 600.0
STAGE_UM = 300.0
REGISTER_SCAN = {
    'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1',
    'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
    'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1',
    'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
}
CLOCK_PINS = {'CLK'}
BUFFER = re.compile(r'^sg13g2_buf_\d+$')
DIODE = 'sg13g2_antennanp'
TIE = {'sg13g2_tiehi': "1'b1", 'sg13g2_tielo': "1'b0"}
SYNCHRONISER_FIRST = re.compile(r'\.stage1(\$|$)')
# Leaves of the register file and the lanes take no new flop, so that their region holds their own cells alone.
CLOSED_LEAVES = re.compile(r'^u_acs_array|pm_regfile')
SCAN_IN = re.compile(r'^scan_in\[(\d+)\]$')


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--patched-synthesis', required=True)
    parser.add_argument('--routed-netlist', required=True)
    parser.add_argument('--routed-def', required=True)
    parser.add_argument('--gate-arrivals', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    return parser.parse_args()


# signatures of nets: each net's value over a set of random patterns, where registers, memories and ports of one
# name take the same random values in every netlist

PATTERN_WORDS = 192
WORD = 64
WIDTH = PATTERN_WORDS * WORD
MASK = (1 << WIDTH) - 1


def random_bits(name):
    """Patterns for one boundary: a quarter at each of the densities 1/2, 1/4, 3/4 and 1/16 or 15/16."""
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    quarter = WIDTH // 4
    half = generator.getrandbits(quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter)
    rare = generator.getrandbits(quarter)
    for _ in range(3):
        rare &= generator.getrandbits(quarter)
    if generator.getrandbits(1):
        rare = ~rare & ((1 << quarter) - 1)
    return half | (low << quarter) | (high << 2 * quarter) | (rare << 3 * quarter)


def compile_function(text):
    code = text.replace('!', '~').replace('*', '&').replace('+', '|')
    names = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', code)))
    if code.strip() in ('0', '1'):
        value = MASK if code.strip() == '1' else 0
        return [], lambda values: value
    body = compile(code, text, 'eval')
    return names, lambda values: eval(body, {}, values) & MASK


class Signatures:
    def __init__(self, graph):
        self.graph = graph
        self.memo = {}
        self.functions = {}

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(cell.functions[pin])
        return self.functions[key]

    def boundary(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        driver = self.graph.driver.get(net)
        if driver is None:
            return random_bits('undriven ' + net)
        instance, pin = driver
        if instance == 'port':
            return random_bits('port ' + pin)
        cell = self.graph.cells[self.graph.netlist.cells[instance]]
        if cell.kind == 'logic':
            return None
        name = nl.register_name(instance)
        if pin in ('Q_N', 'QN'):
            return ~random_bits('%s Q' % name) & MASK
        return random_bits('%s %s' % (name, pin))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            fixed = self.boundary(current)
            if fixed is not None:
                self.memo[current] = fixed
                stack.pop()
                continue
            instance, out_pin = self.graph.driver[current]
            cell = self.graph.cells[self.graph.netlist.cells[instance]]
            names, evaluate = self.function(cell, out_pin)
            inputs = {name: self.graph.pin_net(instance, name) for name in names}
            pending = [net_in for net_in in inputs.values() if net_in is not None and net_in not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = {name: (self.memo[net_in] if net_in is not None else random_bits('open ' + current))
                      for name, net_in in inputs.items()}
            self.memo[current] = evaluate(values)
            stack.pop()
        return self.memo[net]


def endpoints(graph):
    """Endpoint pins by name: (register or memory name, pin) or ('port', name). The scan outputs, which the RTL
    ties low and the chains drive in the layout, are left out."""
    found = {}
    for instance, cell_name in graph.netlist.cells.items():
        cell = graph.cells[cell_name]
        if cell.kind == 'logic':
            continue
        for pin in cell.inputs():
            found[(nl.register_name(instance), pin)] = (instance, pin)
    for port, direction in graph.netlist.ports.items():
        if direction == 'output' and not port.startswith('scan_out'):
            found[('port', port)] = ('port', port)
    return found


def endpoint_net(graph, endpoint):
    instance, pin = endpoint
    if instance == 'port':
        return graph.net(pin)
    return graph.pin_net(instance, pin)


# placement of the routed design

def read_def_places(path):
    places = {}
    scale = 1000.0
    section = None
    pin_name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('PINS'):
                section = 'pins'
            elif line.startswith('END COMPONENTS') or line.startswith('END PINS'):
                section = None
            elif section == 'components':
                match = re.match(r'\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)', line)
                if match:
                    name = match.group(1).replace('\\', '')
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
            elif section == 'pins':
                match = re.match(r'\s*- (\S+) ', line)
                if match:
                    pin_name = match.group(1).replace('\\', '')
                match = re.search(r'(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if match and pin_name:
                    places['port ' + pin_name] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    return places


def read_gate_arrivals(path):
    """Clock gates of the start with their tap net, the tap's arrival and their bank's mean arrival, in ns."""
    gates = []
    with open(path) as handle:
        columns = handle.readline().rstrip('\n').split('\t')
        for line in handle:
            row = dict(zip(columns, line.rstrip('\n').split('\t')))
            gates.append({'tap': row['tap'].replace('\\', ''), 'tap_arrival': float(row['tap_arrival']),
                          'flops': int(row['flops']), 'mean': float(row['mean'])})
    if not gates:
        sys.exit('patch_netlist: %s lists no clock gate' % path)
    return gates


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def gate_buffer(flops):
    for most, cell in GATE_BUFFERS:
        if flops <= most:
            return cell
    return GATE_BUFFER_LARGEST


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Routed:
    """The routed netlist with its buffer trees, fanouts and places."""

    def __init__(self, graph, places):
        self.graph = graph
        self.places = places
        self.by_register = {}
        for instance, cell_name in graph.netlist.cells.items():
            if graph.cells[cell_name].kind != 'logic':
                self.by_register[nl.register_name(instance)] = instance
        self.added = {}

    def fanout(self, net):
        loads = self.graph.loads.get(net, [])
        count = sum(1 for instance, _ in loads
                    if instance == 'port' or self.graph.netlist.cells[instance] != DIODE)
        return count + self.added.get(net, 0)

    def place_of_net(self, net):
        driver = self.graph.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == 'port':
            return self.places.get('port ' + pin)
        return self.places.get(instance)

    def copies(self, net):
        """The net and every net that buffers, delay cells and inverter pairs drive from it."""
        found = {net: False}
        order = [net]
        index = 0
        while index < len(order):
            current = order[index]
            for instance, _ in self.graph.loads.get(current, []):
                if instance == 'port':
                    continue
                functions = self.graph.cells[self.graph.netlist.cells[instance]].functions
                for pin, function in functions.items():
                    if function in ('A', '!(A)'):
                        out = self.graph.pin_net(instance, pin)
                        if out is not None and out not in found:
                            found[out] = found[current] != (function == '!(A)')
                            order.append(out)
            index += 1
        return [candidate for candidate in order if not found[candidate]]

    def depth(self, net):
        """Buffers and inverters between the net and the cell that makes its value."""
        count = 0
        while count < 64:
            driver = self.graph.driver.get(net)
            if driver is None or driver[0] == 'port':
                return count
            cell = self.graph.cells[self.graph.netlist.cells[driver[0]]]
            if cell.functions.get(driver[1]) not in ('A', '!(A)'):
                return count
            net = self.graph.pin_net(driver[0], 'A')
            count += 1
        return count

    def nearest_copy(self, candidates, place):
        """The nearest of equal nets with room for one more load, a plain driver before a delay cell."""
        # An input port's own net keeps its load: the port's buffer and diode serve the block behind it.
        inside = [candidate for candidate in candidates
                  if (self.graph.driver.get(candidate) or ('port', ''))[0] != 'port'] or list(candidates)
        with_room = [candidate for candidate in inside if self.fanout(candidate) < MAX_FANOUT]
        pool = with_room or inside

        def cost(candidate):
            driver = self.graph.driver.get(candidate)
            delayed = driver is not None and driver[0] != 'port' and \
                self.graph.netlist.cells[driver[0]].startswith('sg13g2_dlygate')
            where = self.place_of_net(candidate)
            gap = distance(where, place) if where is not None and place is not None else 1e9
            # a buffer or inverter of the chain costs about what 300 um of wire does
            return (delayed, self.depth(candidate) * STAGE_UM + gap, candidate)

        chosen = min(pool, key=cost)
        self.added[chosen] = self.added.get(chosen, 0) + 1
        return chosen


class Edits:
    def __init__(self):
        self.lines = []
        self.new_cells = {}
        self.new_nets = []
        self.count = 0

    def net(self, prefix='eco_net'):
        self.count += 1
        name = '%s_%d' % (prefix, self.count)
        self.new_nets.append(name)
        self.lines.append('eco_net %s' % name)
        return name

    def cell(self, name, master, place):
        self.new_cells[name] = [master, place]
        self.lines.append('eco_cell {%s} %s' % (name, master))

    def connect(self, instance, pin, net):
        self.lines.append('eco_connect {%s} {%s} {%s}' % (instance, pin, net))

    def disconnect(self, instance, pin):
        self.lines.append('eco_disconnect {%s} {%s}' % (instance, pin))


def main():
    options = arguments()
    cells = nl.read_liberty(options.liberty)
    patched = nl.Graph(nl.read_verilog(options.patched_synthesis, cells), cells)
    routed_graph = nl.Graph(nl.read_verilog(options.routed_netlist, cells), cells)
    routed = Routed(routed_graph, read_def_places(options.routed_def))
    report = []

    routed_signatures = Signatures(routed_graph)
    patched_signatures = Signatures(patched)
    routed_endpoints = endpoints(routed_graph)
    patched_endpoints = endpoints(patched)

    # registers and memories
    patched_registers = {nl.register_name(i): i for i, c in patched.netlist.cells.items() if cells[c].kind != 'logic'}
    removed = sorted(set(routed.by_register) - set(patched_registers))
    added = sorted(set(patched_registers) - set(routed.by_register))
    if removed:
        sys.exit('patch_netlist: the patch removes registers, which this script does not handle: %s' % removed[:10])
    new_gates = []
    for name in added:
        kind = cells[patched.netlist.cells[patched_registers[name]]].kind
        if kind == 'gate':
            new_gates.append(name)
        elif kind != 'register':
            sys.exit('patch_netlist: new %s %s; only new registers and clock gates are handled' % (kind, name))
    added = [name for name in added if name not in new_gates]

    # endpoints whose logic differs from the routed netlist's on some pattern, or that read a new register: a read
    # that only a rare pattern selects, such as one register address, may not show in the patterns
    reads = {}

    def reads_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads:
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None or driver[0] == 'port':
                reads[current] = False
                stack.pop()
                continue
            instance = driver[0]
            if cells[patched.netlist.cells[instance]].kind != 'logic':
                reads[current] = nl.register_name(instance) in added
                stack.pop()
                continue
            inputs = [patched.pin_net(instance, pin) for pin in cells[patched.netlist.cells[instance]].inputs()]
            inputs = [net_in for net_in in inputs if net_in is not None]
            pending = [net_in for net_in in inputs if net_in not in reads]
            if pending:
                stack.extend(pending)
                continue
            reads[current] = any(reads[net_in] for net_in in inputs)
            stack.pop()
        return reads[net]

    changed = []
    for key, endpoint in sorted(patched_endpoints.items()):
        if key[0] != 'port' and (key[0] in added or key[0] in new_gates):
            continue
        if key not in routed_endpoints:
            sys.exit('patch_netlist: endpoint %s %s is new on an existing register or memory' % key)
        new = patched_signatures.of(endpoint_net(patched, endpoint))
        old = routed_signatures.of(endpoint_net(routed_graph, routed_endpoints[key]))
        if new != old or reads_new(endpoint_net(patched, endpoint)):
            if key[1] in CLOCK_PINS:
                sys.exit('patch_netlist: the clock of %s changed' % key[0])
            changed.append(key)
    report.append('registers added: %d' % len(added))
    report.append('endpoints changed: %d' % len(changed))
    print('patch_netlist: %d registers added, %d endpoints changed' % (len(added), len(changed)), flush=True)
    for key in changed:
        report.append('  changed %s %s' % key)

    # the routed netlist's nets by their logic, clock nets aside; a signature that is all zeros or all ones is
    # taken for no net, because a rare function of the patch could look constant over the patterns
    clock_nets = set()
    for net, loads in routed_graph.loads.items():
        if any(pin in ('CLK', 'GCLK') for _, pin in loads):
            clock_nets.add(net)
    known = {}
    for net in sorted(routed_graph.driver):
        if net in clock_nets:
            continue
        signature = routed_signatures.of(net)
        if signature in (0, MASK):
            continue
        known.setdefault(signature, []).append(net)

    edits = Edits()
    new_register_cells = {}
    new_register_output = {}
    for name in added:
        instance = patched_registers[name]
        master = patched.netlist.cells[instance]
        if master not in REGISTER_SCAN:
            sys.exit('patch_netlist: no scan twin for %s (%s)' % (master, name))
        new_register_cells[name] = instance
        net = edits.net('eco_register')
        new_register_output[name] = net
    new_gate_cells = {}
    new_gate_output = {}
    for name in new_gates:
        instance = patched_registers[name]
        new_gate_cells[name] = instance
        new_gate_output[patched.pin_net(instance, 'GCLK')] = (name, edits.net('eco_gated_clock'))

    def clock_domain(instance):
        """The clock port behind a new register's or gate's clock pin in the patched synthesis."""
        driver = patched.driver.get(patched.pin_net(instance, 'CLK'))
        if driver is not None and driver[0] != 'port' and cells[patched.netlist.cells[driver[0]]].kind == 'gate':
            driver = patched.driver.get(patched.pin_net(driver[0], 'CLK'))
        if driver is None or driver[0] != 'port':
            sys.exit('patch_netlist: %s is clocked neither from a clock port nor through one gate' % instance)
        return driver[1]

    # cones to copy, from each changed endpoint and each input of a new register
    roots = []
    for key in changed:
        roots.append((key, endpoint_net(patched, patched_endpoints[key])))
    for name in added:
        instance = new_register_cells[name]
        for pin in sorted(cells[patched.netlist.cells[instance]].inputs()):
            if pin not in CLOCK_PINS:
                roots.append(((name, pin), patched.pin_net(instance, pin)))
    for name in new_gates:
        instance = new_gate_cells[name]
        for pin in sorted(cells[patched.netlist.cells[instance]].inputs()):
            if pin not in CLOCK_PINS:
                roots.append(((name, pin), patched.pin_net(instance, pin)))

    copied = {}
    copy_order = []
    reused = {}
    boundary_uses = []
    pending_boundaries = {}

    def resolve(net):
        """The routed-netlist source of a patched net: ('known', net), ('new', net) or ('copy', instance)."""
        if net.startswith("1'b"):
            return ('constant', net)
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit('patch_netlist: undriven net %s in the patched synthesis' % net)
        instance, pin = driver
        if instance != 'port':
            cell_name = patched.netlist.cells[instance]
            if cell_name in TIE:
                return ('constant', TIE[cell_name])
            if cells[cell_name].kind != 'logic':
                name = nl.register_name(instance)
                if name in new_register_output:
                    return ('new', new_register_output[name])
        signature = patched_signatures.of(net)
        if signature in known:
            reused[net] = known[signature][0]
            return ('known', tuple(known[signature]))
        if instance == 'port' or cells[patched.netlist.cells[instance]].kind != 'logic':
            sys.exit('patch_netlist: %s has no net in the routed netlist' % net)
        return ('copy', instance)

    stack = [net for _, net in roots]
    while stack:
        net = stack.pop()
        source = resolve(net)
        if source[0] != 'copy' or source[1] in copied:
            continue
        instance = source[1]
        copied[instance] = None
        copy_order.append(instance)
        for pin in sorted(cells[patched.netlist.cells[instance]].inputs()):
            stack.append(patched.pin_net(instance, pin))

    # places: registers and memories of the routed netlist are fixed, new cells start at their endpoints
    place = {}
    fixed_place = {}

    def source_place(source):
        kind, item = source
        if kind != 'known':
            return None
        for net in item:
            driver = routed_graph.driver.get(net)
            if driver[0] == 'port' or not re.match(r'sg13g2_(buf|dlygate)', routed_graph.netlist.cells[driver[0]]):
                return routed.place_of_net(net)
        return routed.place_of_net(item[0])

    endpoint_place = {}
    for key, net in roots:
        if key[0] in new_register_cells or key[0] in new_gate_cells:
            continue
        if key[0] == 'port':
            endpoint_place[key] = routed.places.get('port ' + key[1])
        else:
            endpoint_place[key] = routed.places.get(routed.by_register[key[0]])

    # neighbours of every new cell, for a few rounds of averaging
    neighbours = {}
    new_items = ['copy:' + instance for instance in copy_order] + ['register:' + name for name in added]

    def item_of(source):
        kind, item = source
        if kind == 'copy':
            return 'copy:' + item
        if kind == 'new':
            for name, net in new_register_output.items():
                if net == item:
                    return 'register:' + name
        return None

    for instance in copy_order:
        links = []
        for pin in cells[patched.netlist.cells[instance]].inputs():
            source = resolve(patched.pin_net(instance, pin))
            links.append(item_of(source) or source_place(source))
        neighbours['copy:' + instance] = links
    for name in added:
        instance = new_register_cells[name]
        links = []
        for pin in cells[patched.netlist.cells[instance]].inputs():
            if pin in CLOCK_PINS:
                continue
            source = resolve(patched.pin_net(instance, pin))
            links.append(item_of(source) or source_place(source))
        neighbours['register:' + name] = links
    for key, net in roots:
        source = resolve(net)
        item = item_of(source)
        if item and key in endpoint_place:
            neighbours[item].append(endpoint_place[key])
        if item and key[0] in new_register_cells:
            neighbours[item].append('register:' + key[0])
    # loads of each new register among the copied cells pull it too
    for item, links in list(neighbours.items()):
        for link in links:
            if isinstance(link, str) and link in neighbours and item not in neighbours[link]:
                neighbours[link] = neighbours[link] + [item]

    for item in new_items:
        fixed = [link for link in neighbours[item] if isinstance(link, tuple)]
        place[item] = centroid(fixed)
    for _ in range(40):
        for item in new_items:
            points = [link if isinstance(link, tuple) else place.get(link) for link in neighbours[item]]
            point = centroid(points)
            if point is not None:
                place[item] = point
    unplaced = [item for item in new_items if place.get(item) is None]
    if unplaced:
        sys.exit('patch_netlist: no place found for %s' % unplaced[:5])

    # new registers, scan twins of the patched synthesis's flops under the patched names
    for name in added:
        instance = new_register_cells[name]
        master = REGISTER_SCAN[patched.netlist.cells[instance]]
        edits.cell(instance, master, place['register:' + name])
        edits.connect(instance, 'Q', new_register_output[name])

    # copied cells
    copy_names = {}
    copy_output = {}
    for index, instance in enumerate(copy_order):
        name = 'eco_cell_%d' % (index + 1)
        copy_names[instance] = name
        cell = cells[patched.netlist.cells[instance]]
        edits.cell(name, cell.name, place['copy:' + instance])
        for pin in cell.outputs():
            net = patched.pin_net(instance, pin)
            if net is not None:
                copy_output[net] = edits.net()
                edits.connect(name, pin, copy_output[net])

    tie_count = [0]

    def source_net(net, user_place):
        source = resolve(net)
        kind, item = source
        if kind == 'copy':
            return copy_output[net]
        if kind == 'new':
            return item
        if kind == 'known':
            return routed.nearest_copy(item, user_place)
        tie_count[0] += 1
        name = 'eco_tie_%d' % tie_count[0]
        master = 'sg13g2_tiehi' if item == "1'b1" else 'sg13g2_tielo'
        edits.cell(name, master, user_place)
        out = edits.net()
        edits.connect(name, 'L_HI' if item == "1'b1" else 'L_LO', out)
        return out

    for instance in copy_order:
        cell = cells[patched.netlist.cells[instance]]
        for pin in sorted(cell.inputs()):
            edits.connect(copy_names[instance], pin,
                          source_net(patched.pin_net(instance, pin), place['copy:' + instance]))

    for name in added:
        instance = new_register_cells[name]
        for pin in sorted(cells[patched.netlist.cells[instance]].inputs()):
            if pin in CLOCK_PINS:
                continue
            edits.connect(instance, pin, source_net(patched.pin_net(instance, pin), place['register:' + name]))

    # new clock gates stand at the centre of their banks
    gate_banks = {name: [] for name in new_gates}
    for name in added:
        driver = patched.driver.get(patched.pin_net(new_register_cells[name], 'CLK'))
        if driver is not None and driver[0] != 'port' and patched.pin_net(driver[0], 'GCLK') in new_gate_output:
            gate_banks[new_gate_output[patched.pin_net(driver[0], 'GCLK')][0]].append(name)
    gate_place = {}
    for name in new_gates:
        instance = new_gate_cells[name]
        gate_place[name] = centroid([place['register:' + flop] for flop in gate_banks[name]])
        if gate_place[name] is None:
            sys.exit('patch_netlist: new clock gate %s clocks no new register' % name)
        edits.cell(instance, patched.netlist.cells[instance], gate_place[name])
        edits.connect(instance, 'GCLK', new_gate_output[patched.pin_net(instance, 'GCLK')][1])
        for pin in sorted(cells[patched.netlist.cells[instance]].inputs()):
            if pin in CLOCK_PINS:
                continue
            edits.connect(instance, pin, source_net(patched.pin_net(instance, pin), gate_place[name]))

    # changed endpoints take their new logic; the old nets are swept below
    detached = []
    for key in changed:
        net = endpoint_net(patched, patched_endpoints[key])
        if key[0] == 'port':
            sys.exit('patch_netlist: output port %s changed; not handled' % key[1])
        instance = routed.by_register[key[0]]
        old = routed_graph.pin_net(instance, key[1])
        detached.append(old)
        edits.disconnect(instance, key[1])
        edits.connect(instance, key[1], source_net(net, endpoint_place[key]))
        routed_graph.loads[old] = [load for load in routed_graph.loads.get(old, []) if load != (instance, key[1])]

    # sweep: drivers left without loads, back to registers and ports
    swept = []
    stack = list(detached)
    while stack:
        net = stack.pop()
        if routed.fanout(net) > 0 or net in routed.added:
            continue
        loads = routed_graph.loads.get(net, [])
        if any(instance == 'port' for instance, _ in loads):
            continue
        driver = routed_graph.driver.get(net)
        if driver is None or driver[0] == 'port':
            continue
        instance = driver[0]
        cell = cells[routed_graph.netlist.cells[instance]]
        if cell.kind != 'logic' or instance.startswith('clkbuf') or instance in swept:
            continue
        for diode, _ in loads:
            swept.append(diode)
            edits.lines.append('eco_delete_cell {%s}' % diode)
        swept.append(instance)
        edits.lines.append('eco_delete_cell {%s}' % instance)
        edits.lines.append('eco_delete_net {%s}' % net)
        for pin in cell.inputs():
            upstream = routed_graph.pin_net(instance, pin)
            if upstream is None:
                continue
            routed_graph.loads[upstream] = [load for load in routed_graph.loads.get(upstream, [])
                                            if load[0] != instance]
            stack.append(upstream)

    # clocks: each new register joins the nearest leaf of its clock with room, or a new leaf beside it
    def clock_root(net):
        seen = 0
        while seen < 64:
            driver = routed_graph.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == 'port':
                return pin
            cell_name = routed_graph.netlist.cells[instance]
            if not BUFFER.match(cell_name):
                return None
            net = routed_graph.pin_net(instance, 'A')
            seen += 1
        return None

    leaves = {}
    for net, driver in routed_graph.driver.items():
        instance, pin = driver
        if instance == 'port' or not instance.startswith('clkbuf'):
            continue
        loads = routed_graph.loads.get(net, [])
        sinks = [load for load in loads if load[0] != 'port' and load[1] == 'CLK'
                 and cells[routed_graph.netlist.cells[load[0]]].kind == 'register']
        if not sinks or len(sinks) != len(loads):
            continue
        if any(CLOSED_LEAVES.search(load[0]) for load in sinks):
            continue
        root = clock_root(net)
        if root is None:
            continue
        leaves[net] = {'root': root, 'driver': instance, 'sinks': len(sinks),
                       'place': centroid([routed.places.get(load[0]) for load in sinks])}

    clock_lines = []
    new_leaves = {}
    branches = {}
    gated = {flop for bank in gate_banks.values() for flop in bank}
    for name in added:
        instance = new_register_cells[name]
        if name in gated:
            continue
        clock = clock_domain(instance)
        where = place['register:' + name]
        choices = [(distance(leaf['place'], where), net) for net, leaf in leaves.items()
                   if leaf['root'] == clock and leaf['sinks'] < MAX_FANOUT]
        choices.sort()
        if choices and choices[0][0] <= LEAF_REACH_UM:
            net = choices[0][1]
            leaves[net]['sinks'] += 1
            edits.connect(instance, 'CLK', net)
            clock_lines.append('  %s on %s (%.0f um from its sinks)' % (name, net, choices[0][0]))
            continue
        # a new leaf under the parent of the nearest leaf whose parent has room; where every such parent is full,
        # a new branch beside the nearest parent, under its own parent, so that the new flops sit as deep in the tree
        # as the old ones
        nearest = sorted((distance(leaf['place'], where), net) for net, leaf in leaves.items()
                         if leaf['root'] == clock and net not in new_leaves)
        parent = None
        for _, sibling in nearest:
            driver = leaves[sibling]['driver']
            candidate = routed_graph.pin_net(driver, 'A')
            if routed.fanout(candidate) < MAX_FANOUT:
                parent = candidate
                break
        if parent is None:
            for _, sibling in nearest:
                branch = routed_graph.driver[routed_graph.pin_net(leaves[sibling]['driver'], 'A')][0]
                grandparent = routed_graph.pin_net(branch, 'A')
                if grandparent in branches:
                    parent = branches[grandparent]
                    break
                if routed.fanout(grandparent) < MAX_FANOUT:
                    branch_name = 'eco_clkbuf_branch_%d' % (len(branches) + 1)
                    edits.cell(branch_name, routed_graph.netlist.cells[branch], where)
                    parent = edits.net('eco_clknet')
                    edits.connect(branch_name, 'A', grandparent)
                    edits.connect(branch_name, 'X', parent)
                    routed.added[grandparent] = routed.added.get(grandparent, 0) + 1
                    branches[grandparent] = parent
                    clock_lines.append('  new branch %s beside %s' % (parent, branch))
                    break
        if parent is None:
            sys.exit('patch_netlist: no clock branch with room for %s' % name)
        driver = leaves[sibling]['driver']
        buffer_name = 'eco_clkbuf_%d' % (len(new_leaves) + 1)
        master = routed_graph.netlist.cells[driver]
        edits.cell(buffer_name, master, where)
        leaf_net = edits.net('eco_clknet')
        edits.connect(buffer_name, 'A', parent)
        edits.connect(buffer_name, 'X', leaf_net)
        routed.added[parent] = routed.added.get(parent, 0) + 1
        leaves[leaf_net] = {'root': clock, 'driver': buffer_name, 'sinks': 1, 'place': where}
        new_leaves[leaf_net] = sibling
        edits.connect(instance, 'CLK', leaf_net)
        clock_lines.append('  %s on new leaf %s, a sibling of %s' % (name, leaf_net, sibling))

    # Each new gate taps a net of its clock that already feeds a gate and has room for one more load. Its bank should
    # arrive with the clock's gated registers, so of the taps within TAP_REACH_UM of the bank it takes the one whose
    # arrival, plus the insertion below the start's gates of the same first buffer, lands nearest their mean arrival.
    # The nearest tap can be an early leaf, which puts the whole bank ahead of its group.
    gate_taps = {}
    for instance, cell_name in routed_graph.netlist.cells.items():
        if cells[cell_name].kind != 'gate':
            continue
        net = routed_graph.pin_net(instance, 'CLK')
        root = clock_root(net)
        if root is not None:
            gate_taps[net] = root
    start_gates = read_gate_arrivals(options.gate_arrivals)
    tap_arrivals = {}
    for gate in start_gates:
        tap_arrivals.setdefault(gate['tap'], []).append(gate['tap_arrival'])
    missing = sorted(net for net in gate_taps if net not in tap_arrivals)
    if missing:
        sys.exit('patch_netlist: no arrival for the gate taps %s' % missing[:5])
    gated_flops = {}
    gated_total = {}
    for gate in start_gates:
        root = gate_taps.get(gate['tap'])
        gated_flops[root] = gated_flops.get(root, 0) + gate['flops']
        gated_total[root] = gated_total.get(root, 0.0) + gate['mean'] * gate['flops']
    insertions = {}
    for gate in start_gates:
        insertions.setdefault(gate_buffer(gate['flops']), []).append(gate['mean'] - gate['tap_arrival'])

    for name in new_gates:
        instance = new_gate_cells[name]
        clock = clock_domain(instance)
        where = gate_place[name]
        bank = gate_banks[name]
        if clock not in gated_flops:
            sys.exit('patch_netlist: no gate of the start on %s to take the arrival of %s from' % (clock, name))
        target = gated_total[clock] / gated_flops[clock]
        insertion = median(insertions.get(gate_buffer(len(bank)), [value for values in insertions.values()
                                                                   for value in values]))
        taps = []
        for net, root in gate_taps.items():
            if root != clock or routed.fanout(net) >= MAX_FANOUT:
                continue
            expected = sum(tap_arrivals[net]) / len(tap_arrivals[net]) + insertion
            gap = distance(routed.place_of_net(net) or where, where)
            taps.append((abs(expected - target), gap, net, expected))
        if not taps:
            sys.exit('patch_netlist: no gate tap with room for %s' % name)
        within = [tap for tap in taps if tap[1] <= TAP_REACH_UM] or taps
        _, gap, tap, expected = min(within)
        edits.connect(instance, 'CLK', tap)
        routed.added[tap] = routed.added.get(tap, 0) + 1
        first = 'eco_gate_buffer_%d' % (new_gates.index(name) + 1)
        edits.cell(first, gate_buffer(len(bank)), where)
        first_net = edits.net('eco_gate_net')
        edits.connect(first, 'A', new_gate_output[patched.pin_net(instance, 'GCLK')][1])
        edits.connect(first, 'X', first_net)
        clock_lines.append('  gate %s on %s, %d flops, %.0f um away; bank expected at %.3f ns, gated registers at '
                           '%.3f ns' % (name, tap, len(bank), gap, expected, target))
        if len(bank) <= MAX_FANOUT:
            for flop in bank:
                edits.connect(new_register_cells[flop], 'CLK', first_net)
            continue
        ordered = sorted(bank, key=lambda flop: (place['register:' + flop][0], place['register:' + flop][1]))
        for start in range(0, len(ordered), MAX_FANOUT):
            group = ordered[start:start + MAX_FANOUT]
            leaf = 'eco_gate_leaf_%d_%d' % (new_gates.index(name) + 1, start // MAX_FANOUT)
            edits.cell(leaf, GATE_LEAF_BUFFER, centroid([place['register:' + flop] for flop in group]))
            leaf_net = edits.net('eco_gate_net')
            edits.connect(leaf, 'A', first_net)
            edits.connect(leaf, 'X', leaf_net)
            for flop in group:
                edits.connect(new_register_cells[flop], 'CLK', leaf_net)

    # scan: chains traced from the scan inputs, through buffers, by the SCD pins
    def next_flop(net):
        for copy in routed.copies(net):
            for instance, pin in routed_graph.loads.get(copy, []):
                if pin == 'SCD':
                    return instance, copy
        return None, None

    def clock_port(net):
        """The clock port behind a clock pin's net, through buffers, inverters and clock gates."""
        seen = 0
        while seen < 64:
            driver = routed_graph.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == 'port':
                return pin
            cell = cells[routed_graph.netlist.cells[instance]]
            if cell.kind == 'gate':
                net = routed_graph.pin_net(instance, 'CLK')
            elif cell.functions.get(pin) in ('A', '!(A)'):
                net = routed_graph.pin_net(instance, 'A')
            else:
                return None
            seen += 1
        return None

    scan_inputs = sorted(int(SCAN_IN.match(port).group(1)) for port, direction in routed_graph.netlist.ports.items()
                         if direction == 'input' and SCAN_IN.match(port))
    chains = []
    chain_of = {}
    for index in scan_inputs:
        flop, _ = next_flop(routed_graph.net('scan_in[%d]' % index))
        chain = []
        while flop is not None and flop not in chain_of:
            chain_of[flop] = index
            chain.append(flop)
            flop, _ = next_flop(routed_graph.pin_net(flop, 'Q'))
        chains.append(chain)
    lengths_before = [len(chain) for chain in chains]

    # each chain shifts on one clock, so a new flop joins only a chain of its own clock
    chain_clocks = []
    for chain in chains:
        clocks = {clock_port(routed_graph.pin_net(flop, 'CLK')) for flop in chain}
        chain_clocks.append(clocks.pop() if len(clocks) == 1 else None)

    scan_lines = []
    scan_enable = routed_graph.net('scan_en')
    for name in added:
        instance = new_register_cells[name]
        where = place['register:' + name]
        clock = clock_domain(instance)
        allowed = [index for index, chain_clock in enumerate(chain_clocks) if chain_clock == clock]
        candidates = []
        for chain_index in allowed:
            chain = chains[chain_index]
            for position, flop in enumerate(chain[:-1]):
                if SYNCHRONISER_FIRST.search(flop) or flop in new_register_cells:
                    continue
                flop_place = routed.places.get(flop)
                if flop_place is None:
                    continue
                candidates.append((distance(flop_place, where), chain_index, position, flop))
        candidates.sort()
        if not candidates:
            sys.exit('patch_netlist: no scan neighbour for %s' % name)
        # the shortest chain with a flop within reach, beside its nearest flop, so that chains stay balanced
        nearest = {}
        for candidate in candidates:
            nearest.setdefault(candidate[1], candidate)
        within = [candidate for candidate in nearest.values() if candidate[0] <= SCAN_REACH_UM] or [candidates[0]]
        _, chain_index, position, flop = min(within, key=lambda c: (len(chains[c[1]]), c[0], c[3]))
        successor = chains[chain_index][position + 1]
        link = routed_graph.pin_net(successor, 'SCD') if successor in routed_graph.netlist.instances else None
        if link is None:
            sys.exit('patch_netlist: %s has no scan input net' % successor)
        edits.connect(instance, 'SCD', link)
        edits.disconnect(successor, 'SCD')
        edits.connect(successor, 'SCD', new_register_output[name])
        routed_graph.netlist.instances[successor]['SCD'] = new_register_output[name]
        routed_graph.netlist.instances.setdefault(instance, {})['SCD'] = link
        routed_graph.netlist.instances[instance]['Q'] = new_register_output[name]
        chains[chain_index].insert(position + 1, instance)
        edits.connect(instance, 'SCE', routed.nearest_copy(routed.copies(scan_enable), where))
        scan_lines.append('  %s in chain %d after %s' % (name, chain_index, flop))

    # places for the edit script, in microns
    for name, (master, where) in edits.new_cells.items():
        if where is None:
            sys.exit('patch_netlist: no place for %s' % name)
    for instance in copy_order:
        edits.new_cells[copy_names[instance]][1] = place['copy:' + instance]

    with open(options.edits, 'w') as handle:
        handle.write('# generated by eco/patch_netlist.py from the patched synthesis and the routed netlist; '
                     'not edited by hand\n')
        for line in edits.lines:
            handle.write(line + '\n')
        for name, (master, where) in sorted(edits.new_cells.items()):
            handle.write('eco_place {%s} %.3f %.3f\n' % (name, where[0], where[1]))

    report.append('cells copied from the patched synthesis: %d' % len(copy_order))
    report.append('nets of the routed netlist reused: %d' % len(set(reused.values())))
    report.append('tie cells added: %d' % tie_count[0])
    report.append('cells swept: %d' % len(swept))
    for name in sorted(swept):
        report.append('  swept %s' % name)
    report.append('new clock leaves: %d' % len(new_leaves))
    report.extend(clock_lines)
    report.append('scan chain lengths before: %s' % ' '.join(str(n) for n in lengths_before))
    report.append('scan chain lengths after:  %s' % ' '.join(str(len(chain)) for chain in chains))
    report.append('scan chain clocks: %s' % ' '.join(str(clock) for clock in chain_clocks))
    report.extend(scan_lines)
    report.append('new clock gates: %d' % len(new_gates))
    report.append('new registers:')
    for name in added:
        report.append('  %s %s' % (name, REGISTER_SCAN[patched.netlist.cells[new_register_cells[name]]]))
    with open(options.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:3 + len(changed)]))


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()
