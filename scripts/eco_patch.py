#!/usr/bin/env python3
"""Functional patch between a routed netlist and a resynthesized one.

The patch names the cells to add, remove and reconnect in the routed
database so that it computes what the new netlist computes. Run with -h
for the options.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

CONST0 = "1'b0"
CONST1 = "1'b1"


# liberty

def liberty_groups(text):
    """Yields (cell name, cell body) for each cell group of a Liberty file."""
    brace = re.compile(r'[{}]')
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            found = brace.search(text, position)
            depth += 1 if found.group() == '{' else -1
            position = found.end()
        yield match.group(1), text[match.end():position - 1]


def top_groups(body, kinds):
    """Top-level groups of the given kinds inside a group body: (kind, args, body)."""
    groups = []
    depth = 0
    position = 0
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|[{}]')
    brace = re.compile(r'[{}]')
    while True:
        match = pattern.search(body, position)
        if not match:
            break
        if match.group(0) == '}':
            depth -= 1
        elif match.group(0) == '{':
            depth += 1
        else:
            if depth == 0 and match.group(1) in kinds:
                inner_depth = 1
                inner = match.end()
                while inner_depth:
                    found = brace.search(body, inner)
                    inner_depth += 1 if found.group() == '{' else -1
                    inner = found.end()
                groups.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():inner - 1]))
                position = inner
                continue
            depth += 1
        position = match.end()
    return groups


def attribute(body, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = 'macro'
        self.flop = None
        self.latch = None
        self.gate = None


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\\\n', ' ', text)
    for name, body in liberty_groups(text):
        if name in cells:
            continue
        cell = Cell(name)
        pins = []
        for kind, args, pin_body in top_groups(body, ('pin', 'bus', 'bundle')):
            if kind == 'bus':
                width = bus_width(text, attribute(pin_body, 'bus_type'))
                direction = attribute(pin_body, 'direction')
                for bit in range(width):
                    pins.append((f'{args}[{bit}]', direction, None))
            else:
                pins.append((args, attribute(pin_body, 'direction'), attribute(pin_body, 'function')))
        for pin, direction, function in pins:
            if direction == 'input':
                cell.inputs.append(pin)
            elif direction in ('output', 'inout'):
                cell.outputs.append(pin)
                if function:
                    cell.functions[pin] = function
        flops = top_groups(body, ('ff',))
        latches = top_groups(body, ('latch',))
        if attribute(body, 'clock_gating_integrated_cell'):
            cell.kind = 'gate'
            gate_pins = [pin for pin in cell.inputs if pin != clock_pin(body, cell.inputs)]
            cell.gate = {'clock': clock_pin(body, cell.inputs), 'enables': gate_pins}
        elif flops:
            kind, args, flop_body = flops[0]
            state, state_n = [part.strip() for part in args.split(',')]
            cell.kind = 'flop'
            cell.flop = {
                'state': state, 'state_n': state_n,
                'clock': attribute(flop_body, 'clocked_on'),
                'next': attribute(flop_body, 'next_state'),
                'clear': attribute(flop_body, 'clear'),
                'preset': attribute(flop_body, 'preset'),
            }
        elif latches:
            kind, args, latch_body = latches[0]
            state, state_n = [part.strip() for part in args.split(',')]
            cell.kind = 'latch'
            cell.latch = {
                'state': state, 'state_n': state_n,
                'enable': attribute(latch_body, 'enable'),
                'data': attribute(latch_body, 'data_in'),
                'clear': attribute(latch_body, 'clear'),
                'preset': attribute(latch_body, 'preset'),
            }
        elif cell.outputs and all(pin in cell.functions for pin in cell.outputs):
            cell.kind = 'logic'
        elif not cell.outputs:
            cell.kind = 'physical'
        cells[name] = cell


def clock_input(cell):
    """The pin that clocks a register or a clock gate."""
    if cell.kind == 'gate':
        return cell.gate['clock']
    expression = cell.flop['clock'] if cell.kind == 'flop' else cell.latch['enable']
    return expression_variables(parse_expression(expression), [])[0]


def bus_width(text, bus_type):
    match = re.search(r'\btype\s*\(\s*"?' + re.escape(bus_type) + r'"?\s*\)\s*\{([^}]*)\}', text)
    return int(attribute(match.group(1), 'bit_width'))


def clock_pin(body, inputs):
    for pin in inputs:
        if re.search(r'pin\s*\(\s*"?' + pin + r'"?\s*\)\s*\{[^}]*clock_gate_clock_pin\s*:\s*true', body):
            return pin
    return 'CLK'


# boolean expressions of Liberty

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = disjunction()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def conjunction():
        node = primary()
        while peek() in ('*', '&') or (peek() not in (None, '+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == '^':
            take()
            node = ('xor', node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    return disjunction()


def expression_variables(node, found):
    if node[0] == 'var':
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != 'const':
        for child in node[1:]:
            expression_variables(child, found)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == 'var':
        return values[node[1]]
    if kind == 'const':
        return node[1]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def truth_table(text):
    """(variables, table) with bit m of table the value for minterm m."""
    node = parse_expression(text)
    variables = expression_variables(node, [])
    table = 0
    for minterm in range(1 << len(variables)):
        values = {name: (minterm >> index) & 1 for index, name in enumerate(variables)}
        if evaluate(node, values):
            table |= 1 << minterm
    return variables, table


# verilog

def read_verilog(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|[()\[\]{},;.:=]", text)
    netlist = {'ports': {}, 'instances': {}}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def name(token):
        return token[1:] if token.startswith('\\') else token

    def expression():
        token = take()
        if token == '{':
            bits = []
            while True:
                bits.extend(expression())
                if take() == '}':
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            number = int(value[1:], 2 if value[0] == 'b' else 16)
            return [CONST1 if (number >> bit) & 1 else CONST0 for bit in reversed(range(int(width)))]
        base = name(token)
        if position < len(tokens) and tokens[position] == '[':
            take()
            index = take()
            take()
            return [f'{base}[{index}]']
        return [base]

    while position < len(tokens):
        token = take()
        if token == 'module':
            netlist['name'] = take()
            while take() != ';':
                pass
        elif token in ('input', 'output', 'inout', 'wire'):
            bits = None
            if tokens[position] == '[':
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                port = name(take())
                if token != 'wire':
                    if bits is None:
                        netlist['ports'][port] = token
                    else:
                        for bit in bits:
                            netlist['ports'][f'{port}[{bit}]'] = token
                if take() == ';':
                    break
        elif token in ('endmodule', 'assign'):
            if token == 'assign':
                raise SystemExit(f'{path}: assign statements are not read')
        else:
            master = token
            instance = name(take())
            take()
            pins = {}
            while tokens[position] != ')':
                if take() != '.':
                    continue
                pin = take()
                take()
                if tokens[position] == ')':
                    take()
                    continue
                bits = expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
            take()
            take()
            netlist['instances'][instance] = (master, pins)
    return netlist


# canonical signatures

class Solver:
    """An SMT solver in a pipe, asked whether two nodes are equal."""

    def __init__(self, command, timeout):
        self.process = subprocess.Popen([command, '-in'], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.sent = set()
        self.queries = 0
        self.proved = 0
        self.seconds = 0.0
        self.send(f'(set-option :timeout {int(timeout * 1000)})\n')

    def send(self, text):
        self.process.stdin.write(text)
        self.process.stdin.flush()

    def define(self, graph, nodes):
        lines = []
        stack = list(nodes)
        while stack:
            node = stack[-1]
            if node in self.sent:
                stack.pop()
                continue
            inputs = [child for child in graph.inputs(graph.keys[node]) if child not in self.sent]
            if inputs:
                stack.extend(inputs)
                continue
            stack.pop()
            self.sent.add(node)
            lines.append(f'(declare-const n{node} Bool)')
            expression = graph.expression(graph.keys[node])
            if expression is not None:
                lines.append(f'(assert (= n{node} {expression}))')
        if lines:
            self.send('\n'.join(lines) + '\n')

    def equal(self, graph, key, other, inverted):
        self.define(graph, list(graph.inputs(key)) + [other])
        target = f'(not n{other})' if inverted else f'n{other}'
        start = time.time()
        self.send(f'(push)\n(assert (xor {graph.expression(key)} {target}))\n(check-sat)\n(pop)\n')
        answer = self.process.stdout.readline().strip()
        self.seconds += time.time() - start
        self.queries += 1
        if answer == 'unsat':
            self.proved += 1
            return True
        if answer not in ('sat', 'unknown'):
            raise SystemExit(f'solver: {answer}')
        return False

    def close(self):
        self.process.stdin.close()
        self.process.wait()


class Graph:
    """Hash-consed nodes shared by both netlists, so that equal ids mean equal functions.

    Nodes whose structure differs are simulated on random words and, where
    the words agree, handed to the solver: a proved node takes the id of the
    one it equals.
    """

    WIDTH = 4096
    CANDIDATES = 6

    def __init__(self, solver=None):
        self.keys = []
        self.values = []
        self.origins = []
        self.ids = {}
        self.buckets = defaultdict(list)
        self.mask = (1 << self.WIDTH) - 1
        self.solver = solver
        self.current = None
        self.zero = self.make(('const', 0))
        self.one = self.make(('const', 1))

    def make(self, key):
        node = self.ids.get(key)
        if node is not None:
            return node
        value = self.simulate(key)
        if self.solver and key[0] in ('logic', 'gate'):
            match = self.sweep(key, value)
            if match is not None:
                self.ids[key] = match
                return match
        node = len(self.keys)
        self.keys.append(key)
        self.values.append(value)
        self.origins.append(self.current)
        self.ids[key] = node
        if key[0] != 'not':
            self.buckets[min(value, ~value & self.mask)].append(node)
        return node

    def sweep(self, key, value):
        tried = 0
        for other in self.buckets.get(min(value, ~value & self.mask), ()):
            if self.origins[other] == self.current:
                continue
            inverted = self.values[other] != value
            if self.solver.equal(self, key, other, inverted):
                return self.invert(other) if inverted else other
            tried += 1
            if tried == self.CANDIDATES:
                break
        return None

    def simulate(self, key):
        kind = key[0]
        if kind == 'const':
            return self.mask if key[1] else 0
        if kind == 'not':
            return ~self.values[key[1]] & self.mask
        if kind == 'logic':
            return self.table_value(key[1], [self.values[node] for node in key[2]])
        if kind == 'gate':
            return self.values[key[1]] & self.values[key[2]]
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], 'little')
        return random.Random(seed).getrandbits(self.WIDTH)

    def table_value(self, table, values):
        if not values:
            return self.mask if table & 1 else 0
        half = 1 << (len(values) - 1)
        high = table >> half
        low = table & ((1 << half) - 1)
        if high == low:
            return self.table_value(low, values[:-1])
        last = values[-1]
        return (last & self.table_value(high, values[:-1])) | (~last & self.mask & self.table_value(low, values[:-1]))

    def inputs(self, key):
        kind = key[0]
        if kind == 'not':
            return (key[1],)
        if kind == 'logic':
            return key[2]
        if kind == 'gate':
            return (key[1], key[2])
        return ()

    def expression(self, key):
        kind = key[0]
        if kind == 'const':
            return 'true' if key[1] else 'false'
        if kind == 'not':
            return f'(not n{key[1]})'
        if kind == 'logic':
            return table_expression(key[1], [f'n{node}' for node in key[2]])
        if kind == 'gate':
            return f'(and n{key[1]} n{key[2]})'
        return None

    def invert(self, node):
        key = self.keys[node]
        if key[0] == 'not':
            return key[1]
        if node == self.zero:
            return self.one
        if node == self.one:
            return self.zero
        return self.make(('not', node))

    def logic(self, table, inputs):
        inputs = list(inputs)
        changed = True
        while changed:
            changed = False
            for index, node in enumerate(inputs):
                key = self.keys[node]
                if key[0] == 'not':
                    table = flip(table, len(inputs), index)
                    inputs[index] = key[1]
                    changed = True
                elif key[0] == 'const':
                    table = cofactor(table, len(inputs), index, key[1])
                    del inputs[index]
                    changed = True
                    break
            if changed:
                continue
            for index in range(len(inputs)):
                for other in range(index + 1, len(inputs)):
                    if inputs[index] == inputs[other]:
                        table = merge(table, len(inputs), index, other)
                        del inputs[other]
                        changed = True
                        break
                if changed:
                    break
            if changed:
                continue
            for index in range(len(inputs)):
                if cofactor(table, len(inputs), index, 0) == cofactor(table, len(inputs), index, 1):
                    table = cofactor(table, len(inputs), index, 0)
                    del inputs[index]
                    changed = True
                    break
        order = sorted(range(len(inputs)), key=lambda index: inputs[index])
        table = permute(table, len(inputs), order)
        inputs = [inputs[index] for index in order]
        width = 1 << len(inputs)
        inverted = table & 1
        if inverted:
            table = ~table & ((1 << width) - 1)
        if not inputs:
            node = self.zero
        elif len(inputs) == 1 and table == 0b10:
            node = inputs[0]
        else:
            node = self.make(('logic', table, tuple(inputs)))
        return self.invert(node) if inverted else node


def table_expression(table, names):
    full = (1 << (1 << len(names))) - 1
    if table == 0:
        return 'false'
    if table == full:
        return 'true'
    half = 1 << (len(names) - 1)
    high = table >> half
    low = table & ((1 << half) - 1)
    if high == low:
        return table_expression(low, names[:-1])
    return f'(ite {names[-1]} {table_expression(high, names[:-1])} {table_expression(low, names[:-1])})'


def flip(table, count, index):
    result = 0
    for minterm in range(1 << count):
        if (table >> (minterm ^ (1 << index))) & 1:
            result |= 1 << minterm
    return result


def cofactor(table, count, index, value):
    result = 0
    out = 0
    for minterm in range(1 << count):
        if ((minterm >> index) & 1) != value:
            continue
        if (table >> minterm) & 1:
            result |= 1 << out
        out += 1
    return result


def merge(table, count, index, other):
    """The table with input other tied to input index, other dropped."""
    result = 0
    for minterm in range(1 << (count - 1)):
        low = minterm & ((1 << other) - 1)
        high = minterm >> other
        bit = (minterm >> index) & 1 if index < other else (minterm >> (index - 1)) & 1
        source = low | (bit << other) | (high << (other + 1))
        if (table >> source) & 1:
            result |= 1 << minterm
    return result


def permute(table, count, order):
    result = 0
    for minterm in range(1 << count):
        source = 0
        for position, index in enumerate(order):
            if (minterm >> position) & 1:
                source |= 1 << index
        if (table >> source) & 1:
            result |= 1 << minterm
    return result


def register_name(instance):
    return re.sub(r'\$_[A-Za-z0-9_]+_$', '', instance)


class Design:
    """One netlist with a node id for every net."""

    def __init__(self, netlist, cells, graph, held, tag):
        self.netlist = netlist
        self.cells = cells
        self.graph = graph
        self.tag = tag
        self.held = held
        self.instances = netlist['instances']
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (instance, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((instance, pin))
        self.node = {CONST0: graph.zero, CONST1: graph.one}
        self.registers = {}
        for instance, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell and cell.kind in ('flop', 'latch'):
                name = register_name(instance)
                if name in self.registers:
                    raise SystemExit(f'{tag}: two registers named {name}')
                self.registers[name] = instance
        self.tables = {}

    def table(self, master, expression):
        key = (master, expression)
        if key not in self.tables:
            self.tables[key] = truth_table(expression)
        return self.tables[key]

    def function(self, instance, expression):
        master, pins = self.instances[instance]
        variables, table = self.table(master, expression)
        inputs = [self.net_node(pins.get(variable, CONST0)) for variable in variables]
        self.graph.current = self.tag
        return self.graph.logic(table, inputs)

    def net_node(self, net):
        if net in self.node:
            return self.node[net]
        self.graph.current = self.tag
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.node:
                stack.pop()
                continue
            missing = [source for source in self.sources(current) if source not in self.node]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit(f'{self.tag}: loop through {current}')
                stack.extend(missing)
                continue
            self.node[current] = self.compute(current)
            stack.pop()
        return self.node[net]

    def sources(self, net):
        if net not in self.driver:
            return []
        instance, pin = self.driver[net]
        master, pins = self.instances[instance]
        cell = self.cells[master]
        if cell.kind == 'logic':
            variables, _ = self.table(master, cell.functions[pin])
            return [pins.get(variable, CONST0) for variable in variables]
        if cell.kind == 'gate':
            return [pins.get(name, CONST0) for name in [cell.gate['clock']] + cell.gate['enables']]
        return []

    def compute(self, net):
        graph = self.graph
        if net not in self.driver:
            if net in self.held:
                return graph.one if self.held[net] else graph.zero
            if self.netlist['ports'].get(net) == 'input':
                return graph.make(('port', net))
            return graph.make(('floating', self.tag, net))
        instance, pin = self.driver[net]
        master, pins = self.instances[instance]
        cell = self.cells[master]
        if cell.kind == 'logic':
            return self.function(instance, cell.functions[pin])
        if cell.kind == 'gate':
            clock = self.net_node(pins.get(cell.gate['clock'], CONST0))
            enable = graph.zero
            for name in cell.gate['enables']:
                enable = graph.logic(0b1110, [enable, self.net_node(pins.get(name, CONST0))])
            return graph.make(('gate', clock, enable))
        if cell.kind in ('flop', 'latch'):
            state = cell.flop or cell.latch
            leaf = graph.make(('register', register_name(instance)))
            function = cell.functions.get(pin, state['state'])
            if function == state['state']:
                return leaf
            if function == state['state_n']:
                return graph.invert(leaf)
            raise SystemExit(f'{self.tag}: {instance}/{pin} is not a plain register output')
        return graph.make(('output', instance, pin))

    def register_function(self, instance):
        """The register's next state as node ids: clock or enable, data, clear, preset."""
        master, pins = self.instances[instance]
        cell = self.cells[master]
        graph = self.graph
        if cell.kind == 'flop':
            parts = (cell.flop['clock'], cell.flop['next'], cell.flop['clear'], cell.flop['preset'])
            kind = 'flop'
        else:
            parts = (cell.latch['enable'], cell.latch['data'], cell.latch['clear'], cell.latch['preset'])
            kind = 'latch'
        return (kind,) + tuple(graph.zero if part is None else self.function(instance, part) for part in parts)

    def endpoints(self, ignored):
        """Every compared point: register functions, macro inputs and output ports."""
        points = {}
        for name, instance in self.registers.items():
            if not ignored(instance):
                points[('register', name)] = self.register_function(instance)
        for instance, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell.kind != 'macro' or ignored(instance):
                continue
            for pin in cell.inputs:
                points[('pin', instance, pin)] = self.net_node(pins.get(pin, CONST0))
        for port, direction in self.netlist['ports'].items():
            if direction == 'output' and not ignored(port):
                points[('port', port)] = self.net_node(port)
        return points


# the patch

class Patch:
    def __init__(self, old, new, buffers, scan_pins, inverter_master):
        self.old = old
        self.new = new
        self.scan_pins = scan_pins
        self.inverter_master = inverter_master
        self.graph = old.graph
        self.buffers = buffers
        self.old_nets = defaultdict(list)
        for net in old.driver:
            self.old_nets[old.net_node(net)].append(net)
        for port, direction in old.netlist['ports'].items():
            if direction == 'input':
                self.old_nets[old.net_node(port)].append(port)
        # nets that feed register and clock gate pins alone: the leaves of clock, reset and enable trees
        sequential = ('flop', 'gate', 'latch', 'physical')
        self.leaf_nets = set(net for net, loads in old.loads.items()
                             if loads and all(old.cells[old.instances[load[0]][0]].kind in sequential for load in loads))
        self.added = {}
        self.nets = {}
        self.created = {}
        self.connections = []
        self.flops = []
        self.old_names = set(old.instances) | set(old.driver) | set(old.loads) | set(old.netlist['ports'])

    def fresh(self, name, prefix):
        base = name if not re.fullmatch(r'_\d+_', name) else prefix + name.strip('_')
        candidate = base
        count = 1
        while candidate in self.old_names or candidate in self.added or candidate in self.nets:
            candidate = f'{base}_eco{count}'
            count += 1
        return candidate

    def candidates(self, node, clock):
        """Routed nets that carry a node: the logical driver first, hold-delayed copies left out.

        A signal with many copies is taken from a leaf of its tree, so that the
        new load slows no other branch; a clock is always taken from a leaf.
        """
        nets = self.old_nets.get(node, [])
        plain = []
        copies = []
        for net in nets:
            driver = self.old.driver.get(net)
            master = self.old.instances[driver[0]][0] if driver else ''
            if any(fnmatch.fnmatch(master, pattern) for pattern in self.buffers):
                copies.append(net)
            else:
                plain.append(net)
        delayed = [net for net in copies if 'dly' in self.old.instances[self.old.driver[net][0]][0]]
        result = plain + [net for net in copies if net not in delayed] or delayed
        if clock or len(result) > 8:
            result = [net for net in result if net in self.leaf_nets] or result
        return result

    def resolve(self, net, clock=False):
        """A routed net, a list of routed nets or a new net that carries what net carries in the new netlist."""
        node = self.new.net_node(net)
        if node in self.created:
            return self.created[node]
        if node == self.graph.zero or node == self.graph.one:
            return self.tie(node)
        if node in self.old_nets:
            return self.candidates(node, clock)
        driver = self.real_driver(net)
        if driver is None:
            raise SystemExit(f'new netlist: {net} has no driver that the routed netlist can give')
        instance, pin = driver
        master, pins = self.new.instances[instance]
        cell = self.new.cells[master]
        inverse = self.graph.invert(node)
        if cell.kind == 'logic' and inverse in self.old_nets and not self.cheap(instance):
            return self.inverter(net, node, inverse)
        if cell.kind in ('flop', 'latch'):
            if register_name(instance) in self.old.registers:
                return self.inverter(net, node, inverse)
            self.flop(instance)
            return self.created[node]
        if cell.kind not in ('logic', 'gate'):
            raise SystemExit(f'new netlist: {net} comes from {instance}, which the routed netlist lacks')
        name = self.fresh(net, 'eco_net_')
        self.nets[name] = node
        self.created[node] = name
        connections = {pin: name}
        for input_pin in cell.inputs:
            if input_pin in self.scan_pins:
                continue
            source = pins.get(input_pin, CONST0)
            is_clock = cell.kind == 'gate' and input_pin == cell.gate['clock']
            connections[input_pin] = self.resolve(source, is_clock)
        self.add(self.fresh(instance, 'eco_'), master, connections)
        return name

    def inverter(self, net, node, inverse):
        """A new inverter on a routed copy of the complement."""
        if inverse not in self.old_nets:
            raise SystemExit(f'new netlist: {net} needs the complement of a signal that the routed netlist lacks')
        name = self.fresh(net, 'eco_net_')
        self.nets[name] = node
        self.created[node] = name
        self.add(self.fresh('eco_inv_' + name, 'eco_'), self.inverter_master,
                 {'A': self.candidates(inverse, False), 'Y': name})
        return name

    def cheap(self, instance):
        master, pins = self.new.instances[instance]
        cell = self.new.cells[master]
        return all(self.new.net_node(pins.get(pin, CONST0)) in self.old_nets or
                   self.new.net_node(pins.get(pin, CONST0)) in self.created for pin in cell.inputs)

    def real_driver(self, net):
        """The driver of a net behind the buffers of the new netlist."""
        seen = set()
        while net in self.new.driver and net not in seen:
            seen.add(net)
            instance, pin = self.new.driver[net]
            master, pins = self.new.instances[instance]
            cell = self.new.cells[master]
            if cell.kind == 'logic' and len(cell.inputs) == 1 and cell.functions[pin] == cell.inputs[0]:
                net = pins[cell.inputs[0]]
                continue
            return instance, pin
        return None

    def tie(self, node):
        if node in self.created:
            return self.created[node]
        # only a tie cell's net, never one that is constant because a port is held
        candidates = [net for net in self.old_nets.get(node, []) if net in self.old.driver and
                      not self.old.cells[self.old.instances[self.old.driver[net][0]][0]].inputs]
        if candidates:
            return candidates
        value = 1 if node == self.graph.one else 0
        master, pin = self.ties[value]
        name = self.fresh(f'eco_tie{value}', 'eco_')
        self.nets[name] = node
        self.created[node] = name
        self.add(self.fresh(f'eco_tie{value}', 'eco_'), master, {pin: name})
        return name

    def add(self, instance, master, connections):
        for pin in self.scan_pins:
            connections.pop(pin, None)
        self.added[instance] = (master, connections)

    def flop(self, instance, replaced=None):
        """A register of the new netlist by its own name; one that replaces a routed register drives its nets."""
        if instance in self.added:
            return
        master, pins = self.new.instances[instance]
        cell = self.new.cells[master]
        connections = {}
        for pin in cell.outputs:
            if replaced and self.old.instances[replaced][1].get(pin):
                connections[pin] = [self.old.instances[replaced][1][pin]]
            elif pin in pins:
                node = self.new.net_node(pins[pin])
                name = self.fresh(pins[pin], 'eco_net_')
                self.nets[name] = node
                self.created[node] = name
                connections[pin] = name
        self.add(instance, master, connections)
        self.flops.append(instance)
        clock = clock_input(cell)
        for pin in cell.inputs:
            if pin not in self.scan_pins:
                connections[pin] = self.resolve(pins.get(pin, CONST0), pin == clock)

    def reconnect(self, instance, pin, new_net, clock=False):
        self.connections.append((instance, pin, self.resolve(new_net, clock)))


def same_register_kind(old_cell, new_cell):
    """Whether a routed register can take the new one's connections: same clock, clear and preset, every pin."""
    if old_cell.kind != new_cell.kind:
        return False
    old_state = dict(old_cell.flop or old_cell.latch)
    new_state = dict(new_cell.flop or new_cell.latch)
    for state in (old_state, new_state):
        state.pop('next', None)
    return old_state == new_state and set(new_cell.inputs) <= set(old_cell.inputs)


def dead_cells(old, connections, removed, physical, kept):
    """Routed cells that drive nothing once the connections change; nets in kept gain a load."""
    loads = {net: set(pins) for net, pins in old.loads.items()}
    for net in kept:
        loads.setdefault(net, set()).add(('', 'kept'))
    for instance, pin, target in connections:
        net = old.instances[instance][1].get(pin)
        if net in loads:
            loads[net].discard((instance, pin))
    dead = set(removed)
    for instance in removed:
        for pin, net in old.instances[instance][1].items():
            if net in loads:
                loads[net].discard((instance, pin))
    candidates = set(net for net in loads)
    changed = True
    while changed:
        changed = False
        for net in list(candidates):
            driver = old.driver.get(net)
            if driver is None or driver[0] in dead:
                candidates.discard(net)
                continue
            live = [load for load in loads[net] if load[0] == '' or load[0] not in dead and
                    old.cells[old.instances[load[0]][0]].kind not in physical]
            if live or old.netlist['ports'].get(net) == 'output':
                continue
            instance = driver[0]
            cell = old.cells[old.instances[instance][0]]
            if cell.kind not in ('logic', 'gate'):
                continue
            outputs = [old.instances[instance][1].get(pin) for pin in cell.outputs]
            if any(output and output != net and (
                    [load for load in loads.get(output, ()) if load[0] == '' or load[0] not in dead] or
                    old.netlist['ports'].get(output) == 'output') for output in outputs):
                continue
            dead.add(instance)
            for pin, input_net in old.instances[instance][1].items():
                if input_net in loads:
                    loads[input_net].discard((instance, pin))
            candidates.discard(net)
            changed = True
    for net, pins in loads.items():
        driver = old.driver.get(net)
        if driver and driver[0] in dead:
            for instance, pin in pins:
                if instance and old.cells[old.instances[instance][0]].kind in physical:
                    dead.add(instance)
    return dead


def tcl_word(text):
    if re.fullmatch(r'[\w.\-:/]+', text):
        return text
    if re.search(r'[{}\\\s]', text):
        raise SystemExit(f'a name the patch cannot quote: {text}')
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description='functional patch of a routed netlist')
    parser.add_argument('--routed', required=True, help='netlist written from the routed database')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file, once a file')
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in functional mode')
    parser.add_argument('--unchecked', action='append', default=[],
                        help='output port or instance, glob, whose inputs are not compared (scan outputs)')
    parser.add_argument('--buffers', default='sg13g2_buf_*,sg13g2_dlygate*',
                        help='masters taken as repair and hold buffers')
    parser.add_argument('--scan-pins', default='SCD,SCE', help='pins of new cells that the layout connects to scan')
    parser.add_argument('--inverter', default='sg13g2_inv_1', help='master of inverters the patch adds')
    parser.add_argument('--tie', default='sg13g2_tielo:L_LO,sg13g2_tiehi:L_HI', help='tie cells for 0 and 1, with their pins')
    parser.add_argument('--solver', default='z3', help='SMT solver that reads SMT-LIB from its input with -in')
    parser.add_argument('--timeout', type=float, default=5.0, help='seconds for one query')
    parser.add_argument('--out', required=True, help='patch for the layout')
    parser.add_argument('--report', help='what changed and why')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split('=')
        held[port] = int(value)

    try:
        solver = Solver(arguments.solver, arguments.timeout)
    except OSError as error:
        raise SystemExit(f'solver {arguments.solver}: {error}')
    graph = Graph(solver)
    old = Design(read_verilog(arguments.routed), cells, graph, held, 'routed')
    new = Design(read_verilog(arguments.patched), cells, graph, held, 'patched')

    unchecked_instances = set()
    for design in (old, new):
        for port, direction in design.netlist['ports'].items():
            if direction == 'output' and any(fnmatch.fnmatch(port, pattern) for pattern in arguments.unchecked):
                for instance, pin in design.loads.get(port, []):
                    unchecked_instances.add(instance)
                driver = design.driver.get(port)
                if driver:
                    unchecked_instances.add(driver[0])

    def ignored(name):
        return name in unchecked_instances or any(fnmatch.fnmatch(name, pattern) for pattern in arguments.unchecked)

    old_points = old.endpoints(ignored)
    for net in list(old.driver):
        old.net_node(net)
    new_points = new.endpoints(ignored)
    changed = sorted(point for point, value in new_points.items() if old_points.get(point) != value)
    missing = sorted(point for point in old_points if point not in new_points)

    patch = Patch(old, new, arguments.buffers.split(','), arguments.scan_pins.split(','), arguments.inverter)
    patch.ties = [tuple(tie.split(':')) for tie in arguments.tie.split(',')]
    removed = set()
    replaced = []
    for point in changed:
        if point[0] == 'register':
            name = point[1]
            new_instance = new.registers[name]
            if name not in old.registers:
                patch.flop(new_instance)
                continue
            old_instance = old.registers[name]
            old_master, old_pins = old.instances[old_instance]
            new_master, new_pins = new.instances[new_instance]
            old_cell = cells[old_master]
            new_cell = cells[new_master]
            if not same_register_kind(old_cell, new_cell):
                removed.add(old_instance)
                replaced.append(old_instance)
                patch.flop(new_instance, old_instance)
                continue
            clock = clock_input(new_cell)
            for pin in new_cell.inputs:
                old_net = old_pins.get(pin, CONST0)
                new_net = new_pins.get(pin, CONST0)
                if old.net_node(old_net) != new.net_node(new_net):
                    patch.reconnect(old_instance, pin, new_net, pin == clock)
        elif point[0] == 'pin':
            instance, pin = point[1], point[2]
            if instance not in old.instances:
                raise SystemExit(f'patched netlist: {instance} is new, which a patch cannot place')
            patch.reconnect(instance, pin, new.instances[instance][1].get(pin, CONST0))
        else:
            raise SystemExit(f'patched netlist: output port {point[1]} changes, which needs its pad rewired')
    for point in missing:
        if point[0] == 'register':
            removed.add(old.registers[point[1]])
        else:
            raise SystemExit(f'patched netlist: {point} is gone')

    # a signal that new cells take keeps one routed copy alive
    kept = set()
    while True:
        dead = dead_cells(old, patch.connections, removed, ('physical',), kept)
        lists = [target for master, connections in patch.added.values() for target in connections.values()]
        lists += [target for instance, pin, target in patch.connections]
        grown = False
        for target in lists:
            if not isinstance(target, list):
                continue
            live = [net for net in target if net not in old.driver or old.driver[net][0] not in dead]
            if not live and target[0] not in kept:
                kept.add(target[0])
                grown = True
            target[:] = live or target
        if not grown:
            break

    with open(arguments.out, 'w') as out:
        out.write('# generated-by: scripts/eco_patch.py\n')
        for instance in sorted(dead):
            out.write(f'remove {tcl_word(instance)}\n')
        for name in sorted(patch.nets):
            out.write(f'net {tcl_word(name)}\n')
        for instance, (master, connections) in sorted(patch.added.items()):
            scan = ' scan' if instance in patch.flops and cells[master].kind == 'flop' else ''
            out.write(f'add {tcl_word(instance)} {master}{scan}\n')
        for instance, (master, connections) in sorted(patch.added.items()):
            for pin, target in sorted(connections.items()):
                out.write(f'connect {tcl_word(instance)} {tcl_word(pin)} {target_word(target)}\n')
        for instance, pin, target in patch.connections:
            out.write(f'connect {tcl_word(instance)} {tcl_word(pin)} {target_word(target)}\n')

    summary = [
        f'compared points: {len(new_points)} patched, {len(old_points)} routed',
        f'changed points: {len(changed)}',
        f'removed registers: {len(removed) - len(replaced)}, replaced: {len(replaced)}',
        f'new registers: {len(patch.flops)}',
        f'cells added: {len(patch.added)}',
        f'cells removed: {len(dead)}',
        f'pins reconnected: {len(patch.connections)}',
        f'solver: {solver.proved} of {solver.queries} queries proved in {solver.seconds:.1f} s',
    ]
    solver.close()
    if arguments.report:
        with open(arguments.report, 'w') as report:
            report.write('# generated-by: scripts/eco_patch.py\n')
            report.write('\n'.join(summary) + '\n\n')
            for point in changed:
                report.write('changed ' + ' '.join(point[1:]) + '\n')
            for point in missing:
                report.write('gone ' + ' '.join(point[1:]) + '\n')
            for instance, (master, connections) in sorted(patch.added.items()):
                report.write(f'added {instance} {master}\n')
            for instance in sorted(dead):
                report.write(f'removed {instance} {old.instances[instance][0]}\n')
    print('\n'.join(summary))


def target_word(target):
    if isinstance(target, list):
        return '{' + ' '.join(tcl_word(net) for net in target) + '}'
    return '{' + tcl_word(target) + '}'


if __name__ == '__main__':
    sys.exit(main())
