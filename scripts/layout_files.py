"""Plain readers for LEF and DEF, shared by the project's own checks."""

import gzip
import re
import sys
from dataclasses import dataclass, field

TOKEN = re.compile(r'"[^"]*"|[^\s]+')

# Cell kinds of the ASAP7 library, by master name
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
FILL_OR_DECAP = re.compile(r'^(FILLER|DECAP)')
SCAN_FLOP = re.compile(r'^SDF')
PLAIN_FLOP = re.compile(r'^DFF')
CLOCK_GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|HB\d)')
INVERTER = re.compile(r'^(INV|CKINV)')


class CheckError(Exception):
    """An input that a check cannot read or trust."""


def report(lines, misses, shown=30):
    """Print a check's figures and faults; the exit status follows the faults."""
    for line in lines:
        print(line)
    for miss in misses[:shown]:
        print(f'  {miss}')
    if len(misses) > shown:
        print(f'  ... and {len(misses) - shown} more')
    if misses:
        print(f'FAIL: {len(misses)} faults')
        return 1
    print('PASS')
    return 0


def run(main):
    """Turn read errors and crashes into a failing exit with a message."""
    try:
        status = main()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(2)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: unreadable input ({type(error).__name__}: {error})")
        sys.exit(2)
    sys.exit(status)


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


COMMENT = re.compile(r'(^|\s)#.*$')


def tokens_of(path):
    with open_text(path) as handle:
        text = ''.join(COMMENT.sub('', line.rstrip('\n')) + '\n' for line in handle)
    return TOKEN.findall(text)


@dataclass
class Pin:
    name: str
    direction: str = 'INPUT'
    use: str = 'SIGNAL'
    shapes: list = field(default_factory=list)   # (layer, x0, y0, x1, y1) in um


@dataclass
class Master:
    name: str
    kind: str = 'CORE'
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def is_block(self):
        return self.kind.startswith('BLOCK')


class Library:
    """Masters and routing layers from one or more LEF files."""

    def __init__(self, paths):
        self.masters = {}
        self.layers = []
        self.sites = {}
        if not paths:
            raise CheckError('no LEF file given')
        for path in paths:
            self._read(path)

    def _read(self, path):
        words = tokens_of(path)
        index = 0
        while index < len(words):
            word = words[index]
            if word == 'LAYER' and index + 1 < len(words):
                name = words[index + 1]
                end = self._find_end(words, index + 2, name)
                if 'ROUTING' in words[index + 2:end]:
                    self.layers.append(name)
                index = end + 2
            elif word == 'MACRO':
                index = self._read_macro(words, index + 1)
            elif word == 'SITE' and index + 1 < len(words):
                name = words[index + 1]
                end = self._find_end(words, index + 2, name)
                if 'SIZE' in words[index:end]:
                    size = words.index('SIZE', index)
                    self.sites[name] = (float(words[size + 1]), float(words[size + 3]))
                index = end + 2
            elif word in ('VIA', 'VIARULE', 'NONDEFAULTRULE') and index + 1 < len(words):
                index = self._find_end(words, index + 2, words[index + 1]) + 2
            elif word in ('UNITS', 'PROPERTYDEFINITIONS'):
                index = self._find_end(words, index + 1, word) + 2
            else:
                index += 1

    @staticmethod
    def _find_end(words, start, name):
        for index in range(start, len(words) - 1):
            if words[index] == 'END' and words[index + 1] == name:
                return index
        raise CheckError(f'LEF block {name} has no END')

    def _read_macro(self, words, index):
        master = Master(words[index])
        end = self._find_end(words, index + 1, master.name)
        position = index + 1
        while position < end:
            word = words[position]
            if word == 'CLASS':
                stop = words.index(';', position)
                master.kind = ' '.join(words[position + 1:stop])
                position = stop
            elif word == 'SIZE':
                master.width = float(words[position + 1])
                master.height = float(words[position + 3])
                position += 4
            elif word == 'PIN':
                pin_end = self._find_end(words, position + 2, words[position + 1])
                master.pins[words[position + 1]] = self._read_pin(words, position + 1, pin_end)
                position = pin_end + 1
            elif word == 'OBS':
                position = words.index('END', position)
            position += 1
        self.masters[master.name] = master
        return end + 2

    @staticmethod
    def _read_pin(words, start, end):
        pin = Pin(words[start])
        layer = None
        position = start + 1
        while position < end:
            word = words[position]
            if word == 'DIRECTION':
                pin.direction = words[position + 1]
            elif word == 'USE':
                pin.use = words[position + 1]
            elif word == 'LAYER':
                layer = words[position + 1]
            elif word == 'RECT' and layer is not None:
                x0, y0, x1, y1 = (float(value) for value in words[position + 1:position + 5])
                pin.shapes.append((layer, x0, y0, x1, y1))
                position += 4
            position += 1
        return pin

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f'master {name} is in no LEF given')
        return self.masters[name]

    def layer_index(self, name):
        if name not in self.layers:
            raise CheckError(f'layer {name} is no routing layer of the technology LEF')
        return self.layers.index(name)


@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = 'N'
    status: str = 'UNPLACED'
    halo: tuple = None


@dataclass
class IoPin:
    name: str
    net: str
    direction: str = 'INPUT'
    use: str = 'SIGNAL'
    layer: str = None
    x: float = None
    y: float = None
    status: str = 'UNPLACED'


@dataclass
class Row:
    x: float
    y: float
    count: int
    step: float
    site: str
    count_y: int = 1
    step_y: float = 0.0


def transform(orient, x, y, width, height):
    """Place a point of a master's frame into the instance frame."""
    table = {
        'N': (x, y), 'S': (width - x, height - y),
        'FN': (width - x, y), 'FS': (x, height - y),
        'W': (height - y, x), 'E': (y, width - x),
        'FW': (y, x), 'FE': (height - y, width - x),
    }
    if orient not in table:
        raise CheckError(f'unknown orientation {orient}')
    return table[orient]


class Design:
    """One DEF file: die, rows, components, pins and net connections."""

    def __init__(self, path, library, with_nets=True):
        self.path = path
        self.library = library
        self.name = None
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.blockages = []
        self._read(tokens_of(path), with_nets)
        if self.die is None:
            raise CheckError(f'{path}: no DIEAREA')

    def _read(self, words, with_nets):
        index = 0
        sections = {'COMPONENTS': self._components, 'PINS': self._pins,
                    'NETS': self._nets if with_nets else None,
                    'SPECIALNETS': self._special_nets, 'BLOCKAGES': self._blockages}
        while index < len(words):
            word = words[index]
            if word == 'DESIGN' and self.name is None:
                self.name = words[index + 1]
                index += 2
            elif word == 'UNITS':
                self.scale = float(words[index + 3])
                index += 4
            elif word == 'DIEAREA':
                stop = words.index(';', index)
                numbers = [float(value) / self.scale for value in words[index + 1:stop] if value not in '()']
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
                index = stop + 1
            elif word == 'ROW':
                stop = words.index(';', index)
                part = words[index:stop]
                count_x = int(part[7]) if len(part) > 9 and part[6] == 'DO' else 1
                count_y = int(part[9]) if len(part) > 9 and part[6] == 'DO' else 1
                step_x = float(part[11]) / self.scale if len(part) > 12 and part[10] == 'STEP' else 0.0
                step_y = float(part[12]) / self.scale if len(part) > 12 and part[10] == 'STEP' else 0.0
                self.rows.append(Row(float(part[3]) / self.scale, float(part[4]) / self.scale,
                                     count_x, step_x, part[2], count_y, step_y))
                index = stop + 1
            elif word in sections and index + 2 < len(words) and words[index + 2] == ';':
                end = self._section_end(words, index, word)
                if sections[word] is not None:
                    sections[word](words[index + 3:end])
                index = end + 2
            elif word in ('VIAS', 'NONDEFAULTRULES', 'REGIONS', 'GROUPS', 'SCANCHAINS',
                          'PROPERTYDEFINITIONS', 'FILLS', 'STYLES') or word in sections:
                index = self._section_end(words, index, word) + 2
            else:
                index += 1

    @staticmethod
    def _section_end(words, start, name):
        for index in range(start + 1, len(words) - 1):
            if words[index] == 'END' and words[index + 1] == name:
                return index
        raise CheckError(f'DEF section {name} has no END')

    @staticmethod
    def _statements(words):
        statement = []
        for word in words:
            if word == ';':
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(word)

    def _components(self, words):
        for part in self._statements(words):
            component = Component(part[1], part[2])
            for position, word in enumerate(part):
                if word in ('PLACED', 'FIXED', 'COVER'):
                    component.status = word
                    component.x = float(part[position + 2]) / self.scale
                    component.y = float(part[position + 3]) / self.scale
                    component.orient = part[position + 5]
                elif word == 'HALO':
                    start = position + 1
                    if part[start] == 'SOFT':
                        start += 1
                    component.halo = tuple(float(value) / self.scale for value in part[start:start + 4])
            self.components[component.name] = component

    def _pins(self, words):
        for part in self._statements(words):
            pin = IoPin(part[1], part[part.index('NET') + 1] if 'NET' in part else part[1])
            for position, word in enumerate(part):
                if word == 'DIRECTION':
                    pin.direction = part[position + 1]
                elif word == 'USE':
                    pin.use = part[position + 1]
                elif word == 'LAYER':
                    pin.layer = part[position + 1]
                elif word in ('PLACED', 'FIXED', 'COVER'):
                    pin.status = word
                    pin.x = float(part[position + 2]) / self.scale
                    pin.y = float(part[position + 3]) / self.scale
            self.pins[pin.name] = pin

    def _nets(self, words):
        for part in self._statements(words):
            connections = []
            position = 2
            while position < len(part) and part[position] != '+':
                if part[position] == '(':
                    connections.append((part[position + 1], part[position + 2]))
                    position = part.index(')', position)
                position += 1
            self.nets[part[1]] = connections

    def _special_nets(self, words):
        for part in self._statements(words):
            layers = set()
            for position, word in enumerate(part[:-1]):
                if word in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'SHIELD') and position + 1 < len(part):
                    layers.add(part[position + 1])
            self.special_layers[part[1]] = layers

    def _blockages(self, words):
        for part in self._statements(words):
            if 'PLACEMENT' not in part:
                continue
            for position, word in enumerate(part):
                if word == 'RECT':
                    x0, y0, x1, y1 = (float(part[position + offset]) / self.scale for offset in (2, 3, 6, 7))
                    self.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1),
                                           'SOFT' in part or 'PARTIAL' in part))

    # Geometry
    def box(self, component):
        master = self.library.master(component.master)
        width, height = master.width, master.height
        if component.orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def core(self):
        """The rows' bounding box, which is where standard cells can go."""
        if not self.rows:
            raise CheckError(f'{self.path}: no ROW statements, so the core is unknown')
        height = self.row_height()
        site_width = self.library.sites[self.rows[0].site][0]
        x0 = min(row.x for row in self.rows)
        y0 = min(row.y for row in self.rows)
        x1 = max(row.x + (row.count - 1) * row.step + site_width for row in self.rows)
        y1 = max(row.y + (row.count_y - 1) * row.step_y for row in self.rows) + height
        return (x0, y0, x1, y1)

    def row_height(self):
        site = self.rows[0].site
        if site not in self.library.sites:
            raise CheckError(f'site {site} is in no LEF given')
        return self.library.sites[site][1]

    def pin_position(self, component, pin_name):
        """Centre of a component pin's first shape, in the die frame."""
        master = self.library.master(component.master)
        pin = master.pins.get(pin_name)
        if pin is None or not pin.shapes:
            raise CheckError(f'{component.master} has no pin shape for {pin_name}')
        _, x0, y0, x1, y1 = pin.shapes[0]
        x, y = transform(component.orient, (x0 + x1) / 2, (y0 + y1) / 2, master.width, master.height)
        return (component.x + x, component.y + y)

    def kind(self, component):
        return self.library.master(component.master).kind

    def is_block(self, component):
        return self.library.master(component.master).is_block

    # Connectivity
    def pin_index(self):
        """(component, pin) -> net, built once."""
        if not hasattr(self, '_pin_index'):
            self._pin_index = {}
            for net, connections in self.nets.items():
                for connection in connections:
                    self._pin_index[connection] = net
        return self._pin_index

    def direction(self, component_name, pin_name):
        if component_name == 'PIN':
            io_pin = self.pins.get(pin_name)
            if io_pin is None:
                raise CheckError(f'net names unknown port {pin_name}')
            # A top-level input drives its net, an output is a load.
            return 'OUTPUT' if io_pin.direction == 'INPUT' else 'INPUT'
        component = self.components[component_name]
        pin = self.library.master(component.master).pins.get(pin_name)
        if pin is None:
            raise CheckError(f'{component.master} has no pin {pin_name}')
        return pin.direction

    def driver(self, net):
        drivers = [connection for connection in self.nets.get(net, [])
                   if self.direction(*connection) == 'OUTPUT']
        if len(drivers) != 1:
            raise CheckError(f'net {net} has {len(drivers)} drivers')
        return drivers[0]

    def loads(self, net):
        return [connection for connection in self.nets.get(net, [])
                if self.direction(*connection) != 'OUTPUT']

    def output_net(self, component_name):
        """Net on the single output of a standard cell."""
        component = self.components[component_name]
        master = self.library.master(component.master)
        index = self.pin_index()
        nets = [index.get((component_name, name)) for name, pin in master.pins.items()
                if pin.direction == 'OUTPUT' and pin.use == 'SIGNAL']
        nets = [net for net in nets if net is not None]
        return nets[0] if len(nets) == 1 else None

    def input_net(self, component_name, pin_name):
        return self.pin_index().get((component_name, pin_name))


def area(box):
    """Area of a box; slivers below a square nanometre of rounding count as none."""
    value = max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])
    return value if value > 1e-6 else 0.0


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3]))


def load_design(def_path, lef_paths, with_nets=True):
    library = Library(lef_paths)
    return Design(def_path, library, with_nets)


def partitions(design, master_name):
    """Placed instances of the hardened partition, by name."""
    found = {name: component for name, component in design.components.items()
             if component.master == master_name}
    for name, component in found.items():
        if component.status not in ('PLACED', 'FIXED'):
            raise CheckError(f'partition {name} is not placed')
    return found


def channels(design, master_name):
    """Gaps between partitions that stand side by side, as (west, east, box)."""
    boxes = {name: design.box(component) for name, component in partitions(design, master_name).items()}
    found = []
    for west, first in boxes.items():
        best = None
        for east, second in boxes.items():
            if east == west or second[0] < first[2]:
                continue
            low, high = max(first[1], second[1]), min(first[3], second[3])
            if high - low <= 0:
                continue
            if best is None or second[0] < boxes[best][0]:
                best = east
        if best is not None:
            second = boxes[best]
            low, high = max(first[1], second[1]), min(first[3], second[3])
            found.append((west, best, (first[2], low, second[0], high)))
    return found
