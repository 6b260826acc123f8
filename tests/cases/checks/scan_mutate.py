#!/usr/bin/env python3
"""Bad layout netlists for the scan shift check, each made from a good one."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r'^ (\w+) (\\\S+ |\w+) \((.*?)\);\n', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
PASSING = re.compile(r'^(BUF|HB\d|INV)')


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            pins = {pin: value.strip() for pin, value in PIN.findall(body)}
            self.cells[name.strip()] = {'master': master, 'pins': pins}
        if not self.cells:
            raise SystemExit('no instances found')
        self.loads = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, value in cell['pins'].items():
                table = self.drivers if pin in ('Y', 'QN', 'GCLK') else self.loads
                table.setdefault(value, []).append((name, pin))
        self.edits = {}

    def scan_loads(self, net):
        """Scan flops whose SI the net reaches through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                master = self.cells[name]['master']
                if master.startswith('SDF') and pin == 'SI':
                    found.append(name)
                elif PASSING.match(master) and pin == 'A':
                    queue.append(self.cells[name]['pins']['Y'])
        return found

    def next_flop(self, name):
        following = self.scan_loads(self.pin(name, 'QN'))
        if len(following) > 1:
            raise SystemExit(f'{name} feeds {len(following)} scan inputs')
        return following[0] if following else None

    def first_flop(self, port):
        flops = self.scan_loads(port)
        if len(flops) != 1:
            raise SystemExit(f'{port} reaches {len(flops)} scan flops')
        return flops[0]

    def last_flop(self, name):
        for _ in range(100000):
            following = self.next_flop(name)
            if following is None:
                return name
            name = following
        raise SystemExit('chain loops')

    def clock_root(self, net):
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if not drivers:
                return net
            name, pin = drivers[0]
            master = self.cells[name]['master']
            if master.startswith('ICG'):
                net = self.pin(name, 'CLK')
            elif PASSING.match(master):
                net = self.pin(name, 'A')
            else:
                return f'{name}/{pin}'
        raise SystemExit('clock loops')

    def pin(self, name, pin):
        if name not in self.cells or pin not in self.cells[name]['pins']:
            raise SystemExit(f'no pin {pin} on {name}')
        return self.cells[name]['pins'][pin]

    def connect(self, name, pin, value):
        self.pin(name, pin)
        self.edits.setdefault(name, {})[pin] = value

    def write(self, path):
        def rewrite(match):
            master, name, body = match.groups()
            edits = self.edits.get(name.strip(), {})
            for pin, value in edits.items():
                body = re.sub(rf'\.{pin}\([^()]*\)', f'.{pin}({value})', body)
            return f' {master} {name} ({body});\n'
        Path(path).write_text(INSTANCE.sub(rewrite, self.text))


def scan_flops(netlist):
    return sorted(name for name, cell in netlist.cells.items() if cell['master'].startswith('SDF'))


# Cases

def broken_si(netlist):
    """The second flop of chain 2 takes its D net on SI, as a stitch that swapped the pins would."""
    second = netlist.next_flop(netlist.first_flop('scan_in[2]'))
    netlist.connect(second, 'SI', netlist.pin(second, 'D'))


def long_chain(netlist):
    """Chains 0, 1 and 2 run as one chain of about 940 flops into scan_out[2]."""
    for chain in (0, 1):
        last = netlist.last_flop(netlist.first_flop(f'scan_in[{chain}]'))
        following = netlist.first_flop(f'scan_in[{chain + 1}]')
        output = netlist.pin(last, 'QN')
        for name, pin in netlist.loads.get(output, []):
            if re.match(rf'^scan_out_{chain}_buffer$', name):
                netlist.connect(name, pin, "1'b0")
        netlist.connect(following, 'SI', output)


def clock_gate_off(netlist):
    """A clock gate with its enable and test enable tied low: the trace passes, the shift must not."""
    gate = sorted(name for name, cell in netlist.cells.items() if cell['master'].startswith('ICG'))[0]
    netlist.connect(gate, 'ENA', "1'b0")
    netlist.connect(gate, 'SE', "1'b0")


def mixed_clocks(netlist):
    """One flop of the ring_clk chain clocked from clk's tree."""
    roots = {name: netlist.clock_root(netlist.pin(name, 'CLK')) for name in scan_flops(netlist)}
    ring = [name for name in roots if roots[name] == 'ring_clk' and 'stage' not in name]
    core = [name for name in roots if roots[name] == 'clk']
    if not ring or not core:
        raise SystemExit('no flops on both clocks')
    netlist.connect(ring[0], 'CLK', netlist.pin(core[0], 'CLK'))


def ends_on_synchroniser(netlist):
    """A chain cut short so that it ends on a reset synchroniser's first stage."""
    first = [name for name in scan_flops(netlist) if 'reset_sync.first_stage' in name][0]
    second = netlist.next_flop(first)
    last = netlist.last_flop(first)
    buffers = [name for name, pin in netlist.loads.get(netlist.pin(last, 'QN'), [])
               if re.match(r'^scan_out_\d+_buffer$', name)]
    if len(buffers) != 1:
        raise SystemExit(f'{last} drives {len(buffers)} scan output buffers')
    netlist.connect(buffers[0], 'A', netlist.pin(first, 'QN'))
    netlist.connect(second, 'SI', "1'b0")


CASES = {
    'broken_si': broken_si,
    'long_chain': long_chain,
    'clock_gate_off': clock_gate_off,
    'mixed_clocks': mixed_clocks,
    'ends_on_synchroniser': ends_on_synchroniser,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('case', choices=sorted(CASES) + ['truncated'])
    parser.add_argument('netlist')
    parser.add_argument('output')
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    if arguments.case == 'truncated':
        # Cut inside an instance, as a netlist written by a run that died
        Path(arguments.output).write_text(text[:len(text) // 2])
        return 0
    netlist = Netlist(text)
    CASES[arguments.case](netlist)
    if not netlist.edits:
        raise SystemExit(f'{arguments.case}: nothing changed')
    netlist.write(arguments.output)
    for name, edits in netlist.edits.items():
        for pin, value in edits.items():
            print(f'{arguments.case}: {name}.{pin} -> {value}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
