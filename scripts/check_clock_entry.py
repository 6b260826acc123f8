#!/usr/bin/env python3
"""Clock entry buffers: each clock port drives exactly one buffer, placed next to the port."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|#.*|\S+')
ESCAPE = re.compile(r'\\(.)')
BUFFER = re.compile(r'^(CLKBUF|BUF)')
PLACEMENTS = ('PLACED', 'FIXED', 'COVER')
SKIPPED_SECTIONS = {'VIAS', 'NONDEFAULTRULES', 'SPECIALNETS', 'REGIONS', 'GROUPS', 'SCANCHAINS',
                    'BLOCKAGES', 'FILLS', 'SLOTS', 'STYLES', 'PROPERTYDEFINITIONS', 'PINPROPERTIES'}

# A point of a pin shape in the placed frame, by orientation
ORIENTATIONS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}
TURNED = {'E', 'W', 'FE', 'FW'}


class InputError(Exception):
    """An input that the check cannot read."""


def unescape(name):
    return ESCAPE.sub(r'\1', name) if '\\' in name else name


def split(text, where):
    if '"' not in text and '#' not in text:
        return text.split()
    words = []
    for word in TOKEN.findall(text):
        if word.startswith('#'):
            break
        if word.startswith('"') and (len(word) == 1 or not word.endswith('"')):
            raise InputError(f'{where}: a quoted string is not closed')
        words.append(word)
    return words


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise InputError(f'{where}: {word} is not a number') from None


def options(words):
    """Split a statement's words at each '+' into its options."""
    found, option = [], []
    for word in words:
        if word == '+':
            if option:
                found.append(option)
            option = []
        else:
            option.append(word)
    if option:
        found.append(option)
    return found


def points(option, where):
    found = []
    index = 0
    while index < len(option):
        if option[index] == '(':
            if index + 3 >= len(option) or option[index + 3] != ')':
                raise InputError(f'{where}: point not understood in {" ".join(option)}')
            found.append((number(option[index + 1], where), number(option[index + 2], where)))
            index += 4
        else:
            index += 1
    return found


# Masters

class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}


def find(tokens, index, word, where):
    try:
        return tokens.index(word, index)
    except ValueError:
        raise InputError(f'{where}: no {word} after word {index}') from None


def read_pin(tokens, index, master, path):
    name = tokens[index]
    direction = None
    index += 1
    while True:
        if index + 1 >= len(tokens):
            raise InputError(f'{path}: PIN {name} of {master.name} has no END')
        word = tokens[index]
        if word == 'END':
            if tokens[index + 1] != name:
                raise InputError(f'{path}: END {tokens[index + 1]} inside PIN {name} of {master.name}')
            break
        if word == 'DIRECTION':
            direction = tokens[index + 1]
        if word == 'PORT':
            index = find(tokens, index, 'END', path) + 1
        else:
            index = find(tokens, index, ';', path) + 1
    master.pins[name] = direction
    return index + 2


def read_macro(tokens, index, masters, path):
    master = Master(tokens[index])
    index += 1
    while True:
        if index + 1 >= len(tokens):
            raise InputError(f'{path}: MACRO {master.name} has no END')
        word = tokens[index]
        if word == 'END':
            if tokens[index + 1] != master.name:
                raise InputError(f'{path}: END {tokens[index + 1]} inside MACRO {master.name}')
            break
        if word == 'SIZE':
            statement = tokens[index:index + 5]
            if len(statement) < 5 or statement[2] != 'BY' or statement[4] != ';':
                raise InputError(f'{path}: SIZE of {master.name} not understood')
            master.size = (number(statement[1], path), number(statement[3], path))
            index += 5
        elif word == 'PIN':
            index = read_pin(tokens, index + 1, master, path)
        elif word in ('OBS', 'DENSITY'):
            index = find(tokens, index, 'END', path) + 1
        else:
            index = find(tokens, index, ';', path) + 1
    masters[master.name] = master
    return index + 2


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            tokens = [word for word in TOKEN.findall(handle.read()) if not word.startswith('#')]
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == 'PROPERTYDEFINITIONS':
                index = find(tokens, index + 1, 'PROPERTYDEFINITIONS', path) + 1
            elif word == 'BEGINEXT':
                index = find(tokens, index, 'ENDEXT', path) + 1
            elif word == 'MACRO':
                index = read_macro(tokens, index + 1, masters, path)
            else:
                index += 1
    return masters


# Layout

class Layout:
    """The parts of a DEF that the check needs: units, the clock ports' PINS
    statements, every component's master and options, and the nets of the
    clock ports. NETS is streamed, and only the connections of a net are
    read, never its wires."""

    def __init__(self, path, ports):
        self.path = path
        self.ports = set(ports)
        self.scale = None
        self.pins = {}
        self.components = {}
        self.nets = {port: [] for port in ports}
        self.sections = set()

    def read(self):
        readers = {'COMPONENTS': self.read_components, 'PINS': self.read_pins, 'NETS': self.read_nets}
        ended = False
        with open_text(self.path) as handle:
            lines = enumerate(handle, 1)
            for line_number, line in lines:
                head = line.split()
                if not head:
                    continue
                keyword = head[0]
                where = f'{self.path}:{line_number}'
                if keyword in readers:
                    if len(head) != 3 or not head[1].isdigit() or head[2] != ';':
                        raise InputError(f'{where}: section header not understood: {line.strip()}')
                    if keyword in self.sections:
                        raise InputError(f'{where}: a second {keyword} section')
                    count = readers[keyword](lines)
                    if count != int(head[1]):
                        raise InputError(f'{where}: {keyword} declares {head[1]} statements and holds {count}')
                    self.sections.add(keyword)
                elif keyword in SKIPPED_SECTIONS:
                    self.skip(lines, keyword, where)
                elif keyword == 'UNITS':
                    if head[1:3] != ['DISTANCE', 'MICRONS'] or len(head) != 5 or head[4] != ';':
                        raise InputError(f'{where}: UNITS not understood: {line.strip()}')
                    self.scale = number(head[3], where)
                elif head[:2] == ['END', 'DESIGN']:
                    ended = True
                    break
        if not ended:
            raise InputError(f'{self.path}: no END DESIGN, so the file is cut short')
        for section in readers:
            if section not in self.sections:
                raise InputError(f'{self.path}: no {section} section')
        if not self.scale:
            raise InputError(f'{self.path}: no UNITS DISTANCE MICRONS')

    def skip(self, lines, section, where):
        for _, line in lines:
            if line.lstrip().startswith('END') and line.split()[:2] == ['END', section]:
                return
        raise InputError(f'{where}: section {section} has no END')

    def statements(self, lines, section):
        """Yield (line number, words) of each statement up to END section."""
        words, start = [], None
        for line_number, line in lines:
            tokens = split(line, f'{self.path}:{line_number}')
            if not words and tokens[:1] == ['END']:
                if tokens != ['END', section]:
                    raise InputError(f'{self.path}:{line_number}: {" ".join(tokens)} inside {section}')
                return
            for word in tokens:
                if word == ';':
                    yield start, words
                    words = []
                else:
                    if not words:
                        start = line_number
                    words.append(word)
        raise InputError(f'{self.path}: section {section} has no END')

    def read_components(self, lines):
        count = 0
        for line_number, words in self.statements(lines, 'COMPONENTS'):
            if len(words) < 3 or words[0] != '-' or words[2] == '+':
                raise InputError(f'{self.path}:{line_number}: component not understood: {" ".join(words[:8])}')
            name = unescape(words[1])
            if name in self.components:
                raise InputError(f'{self.path}:{line_number}: component {name} is given twice')
            # Kept as text and read again only for the buffers, which holds the
            # memory of a large top to one string a component
            self.components[name] = (line_number, ' '.join(words[2:]))
            count += 1
        return count

    def read_pins(self, lines):
        count = 0
        for line_number, words in self.statements(lines, 'PINS'):
            if len(words) < 2 or words[0] != '-':
                raise InputError(f'{self.path}:{line_number}: pin not understood: {" ".join(words[:8])}')
            name = unescape(words[1])
            if name in self.ports:
                if name in self.pins:
                    raise InputError(f'{self.path}:{line_number}: pin {name} is given twice')
                self.pins[name] = (line_number, words)
            count += 1
        return count

    def read_nets(self, lines):
        count = 0
        state = 'between'
        name, connections, group, start, wanted = None, [], None, None, False
        for line_number, line in lines:
            # Wires run on until the statement's ';', so lines without one are
            # passed over unread.
            if state == 'wires' and ';' not in line:
                continue
            where = f'{self.path}:{line_number}'
            tokens = split(line, where)
            index = 0
            while index < len(tokens):
                word = tokens[index]
                index += 1
                if state == 'wires':
                    if word == ';':
                        state = 'between'
                    continue
                if state == 'between':
                    if word == 'END':
                        if tokens[index:] != ['NETS'] or index != 1:
                            raise InputError(f'{where}: {" ".join(tokens)} inside NETS')
                        return count
                    if word != '-':
                        raise InputError(f'{where}: a net starts with {word}, not -')
                    state = 'name'
                    continue
                if state == 'name':
                    name, connections, group, start, wanted = unescape(word), [], None, line_number, False
                    state = 'connections'
                    count += 1
                    continue
                if group is not None:
                    if word == ')':
                        if len(group) != 2 and group[2:] != ['+', 'SYNTHESIZED']:
                            raise InputError(f'{where}: connection ( {" ".join(group)} ) of net {name} not understood')
                        connections.append((group[0], group[1]))
                        if group[0] == 'PIN' and unescape(group[1]) in self.ports:
                            wanted = True
                        group = None
                    elif word == '(' or word == ';':
                        raise InputError(f'{where}: connection of net {name} is not closed')
                    else:
                        group.append(word)
                elif word == '(':
                    group = []
                elif word == '+' or word == ';':
                    if wanted:
                        for component, pin in connections:
                            if component == 'PIN' and unescape(pin) in self.ports:
                                self.nets[unescape(pin)].append((name, connections, start))
                    state = 'wires' if word == '+' else 'between'
                else:
                    raise InputError(f'{where}: {word} in net {name} is neither a connection nor an option')
        raise InputError(f'{self.path}: section NETS has no END')

    # Statements of the buffers and ports, read when needed

    def port(self, name):
        """Centre of a port in um, its net and its direction."""
        line_number, words = self.pins[name]
        where = f'{self.path}:{line_number}'
        net = direction = None
        ports, shapes, placements = 0, [], []
        for option in options(words[2:]):
            keyword = option[0]
            if keyword == 'NET' and len(option) == 2:
                net = unescape(option[1])
            elif keyword == 'DIRECTION' and len(option) == 2:
                direction = option[1]
            elif keyword == 'PORT':
                ports += 1
            elif keyword == 'LAYER':
                corners = points(option, where)
                if len(corners) != 2:
                    raise InputError(f'{where}: shape of pin {name} not understood: {" ".join(option)}')
                shapes.extend(corners)
            elif keyword in ('POLYGON', 'VIA'):
                corners = points(option, where)
                if not corners:
                    raise InputError(f'{where}: shape of pin {name} not understood: {" ".join(option)}')
                shapes.extend(corners)
            elif keyword in PLACEMENTS:
                if len(option) != 6 or option[1] != '(' or option[4] != ')' or option[5] not in ORIENTATIONS:
                    raise InputError(f'{where}: placement of pin {name} not understood: {" ".join(option)}')
                placements.append((number(option[2], where), number(option[3], where), option[5]))
            elif keyword in ('NET', 'DIRECTION'):
                raise InputError(f'{where}: {" ".join(option)} of pin {name} not understood')
        if ports > 1:
            raise InputError(f'{where}: pin {name} has {ports} ports, and the check reads a single one')
        if not placements:
            return None, net, direction
        x, y, orientation = placements[0]
        if shapes:
            xs = [point[0] for point in shapes]
            ys = [point[1] for point in shapes]
            offset_x, offset_y = ORIENTATIONS[orientation]((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            x, y = x + offset_x, y + offset_y
        return (x / self.scale, y / self.scale), net, direction

    def component(self, name):
        """Master, and the placed origin in um with the orientation (None
        when unplaced), of a component."""
        line_number, text = self.components[name]
        where = f'{self.path}:{line_number}'
        words = split(text, where)
        master = unescape(words[0])
        placement = None
        for option in options(words[1:]):
            if option[0] in PLACEMENTS:
                if len(option) != 6 or option[1] != '(' or option[4] != ')' or option[5] not in ORIENTATIONS:
                    raise InputError(f'{where}: placement of {name} not understood: {" ".join(option)}')
                placement = (number(option[2], where) / self.scale, number(option[3], where) / self.scale,
                             option[5])
        return master, placement


def farthest(centre, origin, size, orientation):
    width, height = size
    if orientation in TURNED:
        width, height = height, width
    x, y = origin
    return max(abs(centre[0] - x), abs(centre[0] - x - width)) + max(abs(centre[1] - y), abs(centre[1] - y - height))


def check_port(layout, masters, name, limit):
    """One line on the port, and its faults."""
    if name not in layout.pins:
        return f'{name}: no such port', [f'no pin {name} in PINS']
    centre, pin_net, direction = layout.port(name)
    if centre is None:
        return f'{name}: port not placed', [f'pin {name} is not placed']
    if direction not in (None, 'INPUT'):
        return f'{name}: port is {direction}', [f'pin {name} is {direction}, not an input']
    nets = layout.nets[name]
    if not nets:
        return f'{name}: no net', [f'no net in NETS connects ( PIN {name} )']
    if len(nets) > 1:
        return f'{name}: {len(nets)} nets', [f'( PIN {name} ) is in {len(nets)} nets: '
                                             + ', '.join(net for net, _, _ in nets)]
    net, connections, _ = nets[0]
    if pin_net is not None and pin_net != net:
        return f'{name}: net {net}', [f'pin {name} names net {pin_net} in PINS, but ( PIN {name} ) is in net {net}']

    loads = [(component, pin) for component, pin in connections if (component, unescape(pin)) != ('PIN', name)]
    if len(loads) != 1:
        shown = ' '.join(f'( {component} {pin} )' for component, pin in loads[:6])
        return (f'{name}: net {net} with {len(loads)} loads',
                [f'net {net} of pin {name} has {len(loads)} loads, not exactly one entry buffer {shown}'.rstrip()])
    component, pin = loads[0]
    if component == 'PIN':
        return f'{name}: drives port {pin}', [f'net {net} of pin {name} drives port {pin}, not a buffer']
    instance = unescape(component)
    if instance not in layout.components:
        return f'{name}: load {instance}', [f'net {net} names {instance}, which is not in COMPONENTS']

    master_name, placement = layout.component(instance)
    label = f'{name}: {instance} ({master_name})'
    master = masters.get(master_name)
    if master is None:
        return label, [f'master {master_name} of {instance} is in no LEF given']
    if not BUFFER.match(master_name):
        return label, [f'{instance} ({master_name}) on pin {name} is not a buffer']
    pin_name = unescape(pin)
    if pin_name not in master.pins:
        return label, [f'{master_name} has no pin {pin_name}']
    if master.pins[pin_name] != 'INPUT':
        return label, [f'pin {name} reaches {instance} on {pin_name}, which is {master.pins[pin_name]}, not INPUT']
    if placement is None:
        return label, [f'{instance} ({master_name}) is not placed']
    if master.size is None:
        return label, [f'master {master_name} has no SIZE']

    distance = farthest(centre, placement[:2], master.size, placement[2])
    line = f'{label} on net {net}, {distance:.3f} um from the pin'
    # Rounding of the database units must not fail a buffer placed exactly at the limit.
    if distance > limit + 1e-6:
        return line, [f'{instance} ({master_name}) reaches {distance:.3f} um from pin {name}, over the {limit:g} um limit']
    return line, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='routed DEF of the top')
    parser.add_argument('--lef', action='append', required=True, help='technology, cell and macro LEFs')
    parser.add_argument('--pins', nargs='+', default=['clk', 'ring_clk'])
    parser.add_argument('--distance', type=float, default=10.0,
                        help="limit in um on the Manhattan distance from the pin's centre to the buffer's farthest corner")
    arguments = parser.parse_args()
    ports = [unescape(name) for name in arguments.pins]

    try:
        masters = read_lefs(arguments.lef)
        layout = Layout(arguments.def_file, ports)
        layout.read()
        lines, faults = [], []
        for port in ports:
            line, port_faults = check_port(layout, masters, port, arguments.distance)
            lines.append(line)
            faults.extend(port_faults)
    except InputError as error:
        print(f'FAIL: {error}')
        return 1
    except OSError as error:
        print(f'FAIL: cannot read {error.filename}: {error.strerror}')
        return 1

    for line in lines:
        print(line)
    for fault in faults:
        print(f'  {fault}')
    if faults:
        print(f'FAIL: {len(faults)} fault{"s" if len(faults) > 1 else ""}')
        return 1
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
