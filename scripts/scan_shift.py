#!/usr/bin/env python3
"""Scan chains of a layout netlist: trace them, set up the shift simulation, judge its log."""

import argparse
import json
import re
import sys
import time
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.X | re.S)

DIRECTIONS = ('input', 'output', 'inout')
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$")
THRESHOLD_SUFFIX = re.compile(r'_ASAP7_75t_(R|L|SL)$')
BIT = re.compile(r'^(.*)\[(\d+)\]$')

# Cell kinds, by the master's name without its threshold suffix
SCAN_FLOP = re.compile(r'^SDF[HL]x')
FALLING_FLOP = re.compile(r'^SDFL')
PLAIN_SEQUENTIAL = re.compile(r'^(DFF|DHL|DLL|SDF(?![HL]x))')
CLOCK_GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|HB\d)')
INVERTER = re.compile(r'^(INV|CKINV)')


class NetlistError(Exception):
    """An input that cannot be read, or a chain that cannot be traced."""


def base_master(master):
    return THRESHOLD_SUFFIX.sub('', master)


def plain_name(name):
    return name[1:] if name.startswith('\\') else name


# Reading Verilog

def tokenize(path):
    text = Path(path).read_text()
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == 'other':
            raise NetlistError(f'{path}:{line}: unexpected character {value!r}')
        if kind != 'space':
            tokens.append((kind, value, line))
        line += value.count('\n')
    return tokens


def constant_bits(text):
    match = CONSTANT.match(text)
    if not match:
        return ['const' + bit for bit in format(int(text), 'b')]
    width, base, digits = match.groups()
    digits = digits.replace('_', '').lower()
    per_digit = {'b': 1, 'o': 3, 'h': 4, 'd': 0}[base.lower()]
    if per_digit == 0:
        bits = format(int(digits), 'b')
    else:
        bits = ''.join(d * per_digit if d in 'xz?' else format(int(d, 16), f'0{per_digit}b') for d in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, '0')[-width:]
    return ['const' + bit.replace('?', 'z') for bit in bits]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.header = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit keys of a whole declared name, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return {bit: self.directions[name] for name in self.header for bit in self.bits(name)}


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, -1)
        return self.tokens[self.position]

    def take(self, wanted=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f'{self.path}: unexpected end of file')
        if wanted is not None and token[1] != wanted:
            raise NetlistError(f'{self.path}:{token[2]}: expected {wanted!r}, found {token[1]!r}')
        self.position += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ('name', 'escaped'):
            raise NetlistError(f'{self.path}:{line}: expected a name, found {value!r}')
        return value

    def range(self):
        if self.peek()[1] != '[':
            return None
        self.take('[')
        msb = int(self.take()[1])
        self.take(':')
        lsb = int(self.take()[1])
        self.take(']')
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value, line = self.take()
            if value != 'module':
                raise NetlistError(f'{self.path}:{line}: expected module, found {value!r}')
            module = self.module()
            if module.name in found:
                raise NetlistError(f'{self.path}: module {module.name} is defined twice')
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier(), self.path)
        self.take('(')
        while self.peek()[1] != ')':
            if self.peek()[1] in DIRECTIONS:
                raise NetlistError(f'{self.path}: {module.name} has an ANSI header, which a layout '
                                   f'netlist never has')
            module.header.append(self.identifier())
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        while True:
            kind, value, line = self.peek()
            if value == 'endmodule':
                self.take()
                break
            if value in DIRECTIONS or value == 'wire':
                self.take()
                declared = self.range()
                while True:
                    name = self.identifier()
                    if value in DIRECTIONS:
                        module.directions[name] = value
                    if declared is not None or name not in module.ranges:
                        module.ranges[name] = declared
                    if self.take()[1] == ';':
                        break
            elif value == 'assign':
                self.take()
                left = self.expression()
                self.take('=')
                right = self.expression()
                self.take(';')
                module.assigns.append((left, right, line))
            elif kind in ('name', 'escaped'):
                self.instance(module)
            else:
                raise NetlistError(f'{self.path}:{line}: unexpected {value!r} in {module.name}')
        for name in module.header:
            if name not in module.directions:
                raise NetlistError(f'{self.path}: port {name} of {module.name} has no direction')
        missing = sorted(set(module.directions) - set(module.header))
        if missing:
            raise NetlistError(f'{self.path}: {module.name} declares {", ".join(missing)} '
                               f'but leaves it out of its port list')
        return module

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == '#':
            raise NetlistError(f'{self.path}:{self.peek()[2]}: parameters on {master} are not expected '
                               f'in a layout netlist')
        name = self.identifier()
        self.take('(')
        pins = {}
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.identifier()
            self.take('(')
            pins[pin] = self.expression() if self.peek()[1] != ')' else []
            self.take(')')
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        if name in module.instances:
            raise NetlistError(f'{self.path}: instance {name} appears twice in {module.name}')
        module.instances[name] = (master, pins)

    def expression(self):
        """A connection as a list of references, most significant first."""
        kind, value, line = self.peek()
        if value == '{':
            self.take('{')
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take()[1] == '}':
                    return parts
        if kind == 'number':
            self.take()
            return [('constant', value)]
        name = self.identifier()
        if self.peek()[1] != '[':
            return [('name', name)]
        self.take('[')
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ':':
            self.take(':')
            low = int(self.take()[1])
        self.take(']')
        return [('select', name, high, low)]


def expand(module, references):
    bits = []
    for reference in references:
        if reference[0] == 'constant':
            bits.extend(constant_bits(reference[1]))
        elif reference[0] == 'name':
            bits.extend(module.bits(reference[1]))
        else:
            _, name, high, low = reference
            step = -1 if high >= low else 1
            bits.extend(f'{name}[{index}]' for index in range(high, low + step, step))
    return bits


# Cell models, for pin directions and widths

def read_cell_models(paths):
    """Ports of every module in the model files: {module: {pin: (direction, range)}}."""
    cells = {}
    for path in paths:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', Path(path).read_text(), flags=re.S)
        for match in re.finditer(r'\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule\b',
                                 text, re.S):
            name, _, header, body = match.groups()
            header = header or ''
            ports = {}
            if re.search(r'\b(input|output|inout)\b', header):
                direction, declared = None, None
                for item in header.split(','):
                    found = re.match(r'\s*(input|output|inout)?\s*(?:(?:wire|logic|reg|int|real|signed)\s+)*'
                                     r'(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)\s*$', item)
                    if not found:
                        raise NetlistError(f'{path}: cannot read port {item.strip()!r} of {name}')
                    if found.group(1):
                        direction, declared = found.group(1), found.group(2)
                    elif found.group(2):
                        declared = found.group(2)
                    ports[found.group(3)] = (direction, parse_range(declared))
            else:
                for statement in re.finditer(r'\b(input|output|inout)\b\s*(\[[^\]]*\])?([^;]*);', body):
                    for port in statement.group(3).split(','):
                        ports[port.strip()] = (statement.group(1), parse_range(statement.group(2)))
            if name in cells and cells[name] != ports:
                raise NetlistError(f'{path}: model {name} differs from an earlier one')
            cells[name] = ports
    return cells


def parse_range(text):
    if not text:
        return None
    msb, lsb = re.match(r'\[\s*(\d+)\s*:\s*(\d+)\s*\]', text).groups()
    return int(msb), int(lsb)


class Library:
    """Pin directions of leaf cells, SRAM models and netlist modules."""

    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules
        self.wrapped = set()

    def ports(self, master):
        """{pin: (direction, range)} of a master; a master of another threshold takes the RVT model's pins."""
        if master in self.modules:
            module = self.modules[master]
            return {name: (module.directions[name], module.ranges.get(name)) for name in module.header}
        if master in self.cells:
            return self.cells[master]
        twin = THRESHOLD_SUFFIX.sub('_ASAP7_75t_R', master)
        if twin != master and twin in self.cells:
            self.wrapped.add(master)
            return self.cells[twin]
        raise NetlistError(f'no model for cell {master}')


def pin_bits(pin, declared):
    if declared is None:
        return [pin]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f'{pin}[{index}]' for index in range(msb, lsb + step, step)]


# Connectivity of one module

class Circuit:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        self.ports_on = {}

        for left, right, line in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f'{module.path}:{line}: assign of {len(right_bits)} bits to {len(left_bits)}')
            for target, source in zip(left_bits, right_bits):
                self.join(target, source)

        for instance, (master, connections) in module.instances.items():
            ports = library.ports(master)
            for pin, references in connections.items():
                if pin not in ports:
                    raise NetlistError(f'{module.path}: {instance} ({master}) has no pin {pin}')
                direction, declared = ports[pin]
                bits = expand(module, references)
                if not bits:
                    continue
                names = pin_bits(pin, declared)
                if len(bits) != len(names):
                    raise NetlistError(f'{module.path}: {instance}.{pin} takes {len(names)} bits, '
                                       f'{len(bits)} connected')
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pins[(instance, name)] = bit
                    table = self.drivers if direction == 'output' else self.loads
                    table.setdefault(net, []).append((instance, name))

        for bit, direction in module.port_bits().items():
            self.ports_on.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # A constant stays the root, so that a tied net is seen as one.
            if second.startswith('const'):
                first, second = second, first
            self.parent[second] = first

    def net(self, instance, pin):
        bit = self.pins.get((instance, pin))
        return None if bit is None else self.find(bit)

    def master(self, instance):
        return self.module.instances[instance][0]

    def kind(self, instance):
        master = self.master(instance)
        if master in self.library.modules:
            return 'block'
        name = base_master(master)
        for kind, pattern in (('scan', SCAN_FLOP), ('sequential', PLAIN_SEQUENTIAL), ('gate', CLOCK_GATE),
                              ('buffer', BUFFER), ('inverter', INVERTER)):
            if pattern.match(name):
                return kind
        return 'logic'

    def single(self, instance, direction):
        pins = [pin for pin, (pin_direction, declared) in self.library.ports(self.master(instance)).items()
                if pin_direction == direction]
        if len(pins) != 1:
            raise NetlistError(f'{instance} ({self.master(instance)}) has {len(pins)} {direction}s')
        return pins[0]

    def driver(self, net):
        """(kind, name, pin): an input port, an instance output, a constant, or nothing."""
        if net.startswith('const'):
            return ('constant', net[5:], None)
        for bit, direction in self.ports_on.get(net, []):
            if direction == 'input':
                return ('port', bit, None)
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise NetlistError(f'net {net} of {self.module.name} has {len(drivers)} drivers')
        if not drivers:
            return ('none', net, None)
        return ('instance',) + drivers[0]

    def source(self, net, through_gates=False):
        """Root of a net past buffers and inverters (and clock gates): (description, inverted)."""
        inverted = False
        for _ in range(10000):
            kind, name, pin = self.driver(net)
            if kind != 'instance':
                return (kind, name), inverted
            cell = self.kind(name)
            if cell in ('buffer', 'inverter'):
                inverted ^= cell == 'inverter'
                net = self.net(name, self.single(name, 'input'))
            elif cell == 'gate' and through_gates:
                net = self.net(name, 'CLK')
            else:
                return ('instance', f'{plain_name(name)}/{pin}'), inverted
            if net is None:
                return ('none', name), inverted
        raise NetlistError(f'{self.module.name}: buffer loop behind net {net}')


# Chains

class Tracer:
    def __init__(self, library, scan_in, scan_out, max_length, first_stage, second_stage):
        self.library = library
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.max_length = max_length
        self.first_stage = first_stage
        self.second_stage = second_stage
        self.results = {}

    def block_chains(self, master):
        if master not in self.results:
            self.results[master] = self.trace(master)
        return self.results[master]

    def trace(self, top):
        module = self.library.modules[top]
        circuit = Circuit(module, self.library)
        faults = []
        inputs = sorted((int(BIT.match(bit).group(2)), bit) for bit in module.port_bits()
                        if BIT.match(bit) and BIT.match(bit).group(1) == self.scan_in)
        outputs = {int(BIT.match(bit).group(2)) for bit in module.port_bits()
                   if BIT.match(bit) and BIT.match(bit).group(1) == self.scan_out}
        count = len(inputs)
        if count == 0 or [index for index, _ in inputs] != list(range(count)) or outputs != set(range(count)):
            raise NetlistError(f'{top} has scan inputs {[index for index, _ in inputs]} and scan outputs '
                               f'{sorted(outputs)}, not two matching buses')
        if self.scan_in not in module.directions or module.directions[self.scan_in] != 'input':
            raise NetlistError(f'{top}: {self.scan_in} is not an input')

        # Partitions that carry chains of their own, in name order
        blocks = sorted(name for name in module.instances if circuit.kind(name) == 'block')
        block_results = {}
        for name in blocks:
            result = self.block_chains(circuit.master(name))
            if result['faults']:
                faults.append(f'{name} ({circuit.master(name)}) has faulty chains')
            block_results[name] = result
        through_blocks = sum(len(result['chains']) for result in block_results.values())
        own_count = count - through_blocks
        if own_count < 0:
            raise NetlistError(f'{top}: {count} scan inputs for {through_blocks} partition chains')

        flops = sorted(name for name in module.instances if circuit.kind(name) == 'scan')
        bases = {plain_name(name).split('$')[0]: name for name in flops}
        first_stages = {}
        for base, name in bases.items():
            if base == self.first_stage or base.endswith('.' + self.first_stage):
                partner = base[:len(base) - len(self.first_stage)] + self.second_stage
                if partner not in bases:
                    faults.append(f'synchroniser first stage {plain_name(name)} has no {self.second_stage} '
                                  f'beside it')
                first_stages[name] = bases.get(partner)
        for name in sorted(module.instances):
            if circuit.kind(name) == 'sequential':
                faults.append(f'{plain_name(name)} ({circuit.master(name)}) is a flop or latch without scan')

        chains = []
        chained = set()
        for index, port in inputs:
            chain, chain_faults = self.walk(circuit, index, port, block_results, chained)
            faults.extend(chain_faults)
            chains.append(chain)

        # Clock of each chain, and the rules on its makeup
        for chain in chains:
            index = chain['index']
            expected_block = None
            if index >= own_count and blocks:
                position = (index - own_count) // (through_blocks // len(blocks))
                block_chain = (index - own_count) % (through_blocks // len(blocks))
                expected_block = (blocks[position], block_chain)
            passed = [(element['block'], element['chain']) for element in chain['elements'] if 'block' in element]
            if expected_block is None and passed:
                faults.append(f'chain {index}: a chain of the level itself passes {passed}')
            if expected_block is not None and passed != [expected_block]:
                faults.append(f'chain {index}: should pass {expected_block[0]} chain {expected_block[1]} '
                              f'alone, passes {passed}')
            if expected_block is not None:
                chain['name'] = f'{plain_name(expected_block[0])} chain {expected_block[1]}'
            else:
                chain['name'] = f'{self.scan_in}[{index}]'

            clocks = set()
            flops_in_chain = []
            for element in chain['elements']:
                if 'flop' in element:
                    name = element['flop']
                    (kind, root), inverted = circuit.source(circuit.net(name, 'CLK'), through_gates=True)
                    falling = inverted ^ bool(FALLING_FLOP.match(base_master(circuit.master(name))))
                    clocks.add(f'{root}{" falling" if falling else ""}' if kind == 'port' else f'{kind} {root}')
                    flops_in_chain.append(name)
                else:
                    inner = block_results[element['block']]['chains'][element['chain']]
                    for clock in inner['clocks']:
                        port, _, edge = clock.partition(' ')
                        net = circuit.net(element['block'], port)
                        if net is None:
                            clocks.add(f'{element["block"]}/{port} unconnected')
                            continue
                        (kind, root), inverted = circuit.source(net, through_gates=True)
                        falling = inverted ^ (edge == 'falling')
                        clocks.add(f'{root}{" falling" if falling else ""}' if kind == 'port' else f'{kind} {root}')
            chain['clocks'] = sorted(clocks)
            chain['clock'] = ', '.join(chain['clocks']) or 'none'
            if len(clocks) > 1:
                faults.append(f'chain {index} changes clock domain: {chain["clock"]}')
            if chain['length'] == 0:
                faults.append(f'chain {index} holds no flop')
            if chain['length'] > self.max_length:
                faults.append(f'chain {index} holds {chain["length"]} flops, longer than {self.max_length}')

            for position, name in enumerate(flops_in_chain):
                if name not in first_stages:
                    continue
                if chain['ended'] and chain['elements'][-1].get('flop') == name:
                    faults.append(f'chain {index} ends on synchroniser first stage {plain_name(name)}')
                elif position + 1 < len(flops_in_chain) and flops_in_chain[position + 1] != first_stages[name]:
                    faults.append(f'chain {index}: synchroniser first stage {plain_name(name)} is followed by '
                                  f'{plain_name(flops_in_chain[position + 1])}, not its own second stage')

        unchained = [plain_name(name) for name in flops if name not in chained]
        if unchained:
            faults.append(f'{len(unchained)} scan flops are in no chain, such as {", ".join(unchained[:3])}')

        return {'module': top, 'chains': chains, 'faults': faults, 'own_chains': own_count,
                'flops': len(flops), 'synchronisers': len(first_stages), 'blocks': blocks}

    def walk(self, circuit, index, port, block_results, chained):
        """Follow one chain from its scan input to a scan output."""
        faults = []
        elements = []
        inversions = 0
        length = 0
        net = circuit.find(port)
        place = f'{self.scan_in}[{index}]'
        ended = False
        while True:
            ends = self.forward(circuit, net)
            if len(ends) != 1:
                described = ', '.join(end[1] if end[0] == 'port' else f'{plain_name(end[1])}/{end[2]}'
                                      for end, _ in ends[:4])
                faults.append(f'chain {index} is broken after {place}: {len(ends)} scan loads'
                              + (f' ({described})' if ends else ''))
                break
            (kind, name, pin), inverters = ends[0]
            inversions += inverters
            if kind == 'port':
                ended = True
                if name != f'{self.scan_out}[{index}]':
                    faults.append(f'chain {index} ends on {name}')
                break
            key = name if kind == 'flop' else f'{name}/{pin}'
            if key in chained:
                faults.append(f'chain {index} reaches {plain_name(key)} a second time')
                break
            chained.add(key)
            if kind == 'flop':
                output = circuit.single(name, 'output')
                inversions += output == 'QN'
                length += 1
                elements.append({'flop': name})
                net = circuit.net(name, output)
                place = plain_name(name)
            else:
                chain_number = int(BIT.match(pin).group(2))
                inner = block_results[name]['chains'][chain_number]
                inversions += inner['inversions']
                length += inner['length']
                elements.append({'block': name, 'chain': chain_number, 'first': inner['first'], 'last': inner['last']})
                net = circuit.net(name, f'{self.scan_out}[{chain_number}]')
                place = f'{plain_name(name)}/{self.scan_out}[{chain_number}]'
            if net is None:
                faults.append(f'chain {index}: the output of {place} is unconnected')
                break
        first = describe(elements[0], 'first') if elements else '-'
        last = describe(elements[-1], 'last') if elements else '-'
        return ({'index': index, 'length': length, 'inversions': inversions, 'ended': ended,
                 'elements': elements, 'first': first, 'last': last}, faults)

    def forward(self, circuit, start):
        """Scan loads reached from a net through buffers and inverters, each with its inverter count."""
        ends = []
        queue = [(start, 0)]
        seen = set()
        while queue:
            net, inverters = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit, direction in circuit.ports_on.get(net, []):
                match = BIT.match(bit)
                if direction == 'output' and match and match.group(1) == self.scan_out:
                    ends.append((('port', bit, None), inverters))
            for instance, pin in circuit.loads.get(net, []):
                kind = circuit.kind(instance)
                if kind == 'scan' and pin == 'SI':
                    ends.append((('flop', instance, pin), inverters))
                elif kind == 'block' and pin.startswith(self.scan_in + '['):
                    ends.append((('block', instance, pin), inverters))
                elif kind in ('buffer', 'inverter'):
                    output = circuit.net(instance, circuit.single(instance, 'output'))
                    if output is not None:
                        queue.append((output, inverters + (kind == 'inverter')))
        ends.sort(key=lambda end: (end[0][0], end[0][1]))
        return ends


def describe(element, end):
    if 'flop' in element:
        return plain_name(element['flop'])
    return f'{plain_name(element["block"])}/{element[end]}'


# Commands

def command_trace(arguments):
    started = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    modules = {}
    for path in arguments.netlist:
        for name, module in Parser(path).modules().items():
            if name in modules:
                raise NetlistError(f'module {name} is defined in {modules[name].path} and in {path}')
            modules[name] = module
    if arguments.top not in modules:
        raise NetlistError(f'no module {arguments.top} in {", ".join(arguments.netlist)}')
    cells = read_cell_models(arguments.cell_models + arguments.sram_models)
    library = Library(cells, modules)

    tracer = Tracer(library, 'scan_in', 'scan_out', arguments.max_length, arguments.first_stage,
                    arguments.second_stage)
    result = tracer.trace(arguments.top)
    faults = list(result['faults'])
    for master, inner in tracer.results.items():
        faults.extend(f'{master}: {fault}' for fault in inner['faults'])

    # Expected count and clock of every chain
    chains = result['chains']
    if len(chains) != arguments.chains:
        faults.append(f'{len(chains)} chains found, {arguments.chains} expected')
    clocks = dict(item.split('=') for item in arguments.clock)
    for chain in chains:
        wanted = clocks.get(str(chain['index']), arguments.default_clock)
        if chain['clock'] != wanted:
            faults.append(f'chain {chain["index"]} is on {chain["clock"]}, {wanted} expected')

    print(f'{arguments.top}: {result["flops"]} scan flops of its own, {len(result["blocks"])} partitions, '
          f'{result["synchronisers"]} synchroniser first stages')
    for master, inner in tracer.results.items():
        print(f'{master}: {inner["flops"]} scan flops, {len(inner["chains"])} chains')
    for chain in chains:
        print(f'traced chain {chain["index"]:2d}  {chain["name"]:<18} {chain["clock"]:<9} '
              f'{chain["length"]:4d} flops  {chain["inversions"]:4d} inversions  '
              f'{chain["first"]} .. {chain["last"]}')

    # Simulation inputs: the chain table, models of other thresholds, the file list
    table = work / 'chain_table.txt'
    table.write_text(''.join(f'{chain["index"]} {chain["length"]} {chain["inversions"] % 2}\n' for chain in chains))
    wrappers = work / 'threshold_cells.v'
    wrappers.write_text(threshold_wrappers(library))
    files = ([str(Path(path).resolve()) for path in arguments.cell_models] + [str(wrappers.resolve())]
             + [str(Path(path).resolve()) for path in arguments.sram_models]
             + [str(Path(path).resolve()) for path in arguments.netlist]
             + [str(Path(arguments.bench).resolve())])
    (work / 'files.f').write_text('\n'.join(files) + '\n')

    record = {'top': arguments.top, 'netlists': arguments.netlist, 'faults': faults,
              'trace_seconds': round(time.monotonic() - started, 1),
              'chains': [{key: chain[key] for key in ('index', 'name', 'clock', 'length', 'inversions',
                                                      'first', 'last')} for chain in chains]}
    (work / 'chains.json').write_text(json.dumps(record, indent=1) + '\n')

    for fault in faults[:40]:
        print(f'  {fault}')
    if len(faults) > 40:
        print(f'  ... and {len(faults) - 40} more')
    print(f'trace: {len(chains)} chains, {len(faults)} faults, {record["trace_seconds"]} s')
    if faults:
        print('SCAN TRACE FAIL')
        return 1
    return 0


def threshold_wrappers(library):
    """Modules for LVT and SLVT cells, each an instance of the RVT model with the same pins."""
    text = ['// Cells of other thresholds, as their RVT models\n']
    for master in sorted(library.wrapped):
        ports = library.cells[THRESHOLD_SUFFIX.sub('_ASAP7_75t_R', master)]
        names = list(ports)
        text.append(f'module {master} ({", ".join(names)});\n')
        for name, (direction, declared) in ports.items():
            width = f'[{declared[0]}:{declared[1]}] ' if declared else ''
            text.append(f'  {direction} {width}{name};\n')
        twin = THRESHOLD_SUFFIX.sub('_ASAP7_75t_R', master)
        connections = ', '.join(f'.{name}({name})' for name in names)
        text.append(f'  {twin} model ({connections});\n')
        text.append('endmodule\n\n')
    return ''.join(text)


SIMULATION_LINE = re.compile(r'SCAN chain (\d+) length (-?\d+) parity (-?\d+) measured_length (-?\d+) '
                             r'measured_parity (-?\d+) compared (\d+) mismatches (\d+) first_mismatch (-?\d+)')


def command_report(arguments):
    work = Path(arguments.work)
    record = json.loads((work / 'chains.json').read_text())
    log_path = work / 'simulation.log'
    log = log_path.read_text() if log_path.exists() else ''
    status_text = (work / 'simulation.status').read_text().split() if (work / 'simulation.status').exists() else []
    problems = []
    if len(status_text) != 2:
        problems.append('the simulation left no exit status')
        status, seconds = None, None
    else:
        status, seconds = int(status_text[0]), int(status_text[1])
        if status != 0:
            problems.append(f'the simulator exited with status {status}')
    if not log:
        problems.append(f'no simulation log at {log_path}')
    if 'SCAN SHIFT END' not in log:
        problems.append('the simulation log has no end line')

    measured = {}
    for match in SIMULATION_LINE.finditer(log):
        values = [int(value) for value in match.groups()]
        if values[0] in measured:
            problems.append(f'chain {values[0]} is reported twice')
        measured[values[0]] = dict(zip(('length', 'parity', 'measured_length', 'measured_parity', 'compared',
                                        'mismatches', 'first_mismatch'), values[1:]))

    passed = failed = 0
    print(f'{"chain":>5}  {"name":<18} {"clock":<9} {"length":>6}  {"inversions":>10}  result')
    for chain in record['chains']:
        seen = measured.get(chain['index'])
        notes = []
        if seen is None:
            notes.append('not in the simulation log')
        else:
            parity = chain['inversions'] % 2
            if seen['length'] != chain['length'] or seen['parity'] != parity:
                notes.append(f'bench used length {seen["length"]} parity {seen["parity"]}')
            if seen['measured_length'] != chain['length']:
                notes.append(f'measured length {seen["measured_length"]}')
            if seen['measured_parity'] != parity:
                notes.append(f'measured parity {seen["measured_parity"]}')
            if seen['mismatches']:
                notes.append(f'{seen["mismatches"]} of {seen["compared"]} bits wrong, '
                             f'first in cycle {seen["first_mismatch"]}')
            if seen['compared'] < 2 * chain['length'] or seen['compared'] == 0:
                notes.append(f'only {seen["compared"]} bits compared')
        result = 'FAIL' if notes or problems else 'PASS'
        passed += result == 'PASS'
        failed += result == 'FAIL'
        inversions = f'{chain["inversions"]} ({"odd" if chain["inversions"] % 2 else "even"})'
        print(f'{chain["index"]:5d}  {chain["name"]:<18} {chain["clock"]:<9} {chain["length"]:6d}  '
              f'{inversions:>10}  {result}' + (f'  ({"; ".join(notes)})' if notes else ''))
    for problem in problems:
        print(f'  {problem}')
    if record['faults']:
        failed = len(record['chains']) or 1
        print('  the trace found faults; see its output')
    if seconds is not None:
        print(f'runtime: trace {record["trace_seconds"]} s, build and simulation {seconds} s')
    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 and passed == len(record['chains']) and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    trace = commands.add_parser('trace', help='trace the chains of a netlist and write the simulation inputs')
    trace.add_argument('--top', required=True)
    trace.add_argument('--netlist', action='append', required=True, help='layout netlist; repeat for partitions')
    trace.add_argument('--cell-models', nargs='+', required=True, help="the platform's cell models")
    trace.add_argument('--sram-models', nargs='+', required=True)
    trace.add_argument('--bench', required=True)
    trace.add_argument('--work', required=True)
    trace.add_argument('--chains', type=int, required=True, help='number of chains expected')
    trace.add_argument('--default-clock', default='clk')
    trace.add_argument('--clock', action='append', default=[], help='CHAIN=CLOCK for a chain on another clock')
    trace.add_argument('--max-length', type=int, default=700)
    trace.add_argument('--first-stage', default='first_stage')
    trace.add_argument('--second-stage', default='second_stage')

    report = commands.add_parser('report', help='judge the simulation log against the traced chains')
    report.add_argument('--work', required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == 'trace':
            return command_trace(arguments)
        return command_report(arguments)
    except NetlistError as error:
        print(f'SCAN FAIL: {error}')
        return 2
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f'SCAN FAIL: unreadable input ({type(error).__name__}: {error})')
        return 2


if __name__ == '__main__':
    sys.exit(main())
