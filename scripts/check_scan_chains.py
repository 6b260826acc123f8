#!/usr/bin/env python3
"""Scan chains of a stitched DEF: count, length, clock domain and synchroniser ends."""

import argparse
import re

from layout_files import (BUFFER, CLOCK_GATE, INVERTER, PLAIN_FLOP, SCAN_FLOP, CheckError,
                          load_design, report, run)

PORT_BIT = re.compile(r'^(.*)\[(\d+)\]$')


class Tracer:
    """Walks nets through buffers and inverters, forward and backward."""

    def __init__(self, design, partition_master):
        self.design = design
        self.partition_master = partition_master
        self.index = design.pin_index()

    def master(self, name):
        return self.design.components[name].master

    def passes(self, name):
        master = self.master(name)
        return bool(BUFFER.match(master) or INVERTER.match(master))

    def signal_input(self, name):
        master = self.design.library.master(self.master(name))
        inputs = [pin for pin, shape in master.pins.items()
                  if shape.direction == 'INPUT' and shape.use == 'SIGNAL']
        if len(inputs) != 1:
            raise CheckError(f'{name} ({master.name}) has {len(inputs)} signal inputs')
        return self.index.get((name, inputs[0]))

    def output_pin(self, name):
        master = self.design.library.master(self.master(name))
        outputs = [pin for pin, shape in master.pins.items() if shape.direction == 'OUTPUT']
        if len(outputs) != 1:
            raise CheckError(f'{name} ({master.name}) has {len(outputs)} outputs')
        return outputs[0]

    def forward(self, net, wanted):
        """Loads reached from a net through buffers and inverters that wanted() accepts."""
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in self.design.loads(current):
                if wanted(component, pin):
                    found.append((component, pin))
                elif component != 'PIN' and self.passes(component):
                    queue.append(self.design.output_net(component))
        return found

    def backward(self, net):
        """Driver of a net once buffers and inverters are passed: (component, pin)."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            component, pin = self.design.driver(net)
            if component == 'PIN' or not self.passes(component):
                return component, pin
            net = self.signal_input(component)
        raise CheckError(f'net {net} has no driver or loops through buffers')

    def clock_source(self, flop):
        """Port (or other root) that clocks a flop, through buffers and clock gates."""
        net = self.index.get((flop, 'CLK'))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            component, pin = self.design.driver(net)
            if component == 'PIN':
                return pin
            master = self.master(component)
            if self.passes(component):
                net = self.signal_input(component)
            elif CLOCK_GATE.match(master):
                net = self.index.get((component, 'CLK'))
            else:
                return f'{component}/{pin}'
        return 'unclocked'


def evaluate(design, chains_wanted, max_length=700, partition_master='mrl_level', partition_chains=6,
             scan_in='scan_in', scan_out='scan_out', scan_enable='scan_en', asynchronous=(),
             first_name='first_stage', second_name='second_stage'):
    """Trace every chain from its scan input; return figures and faults."""
    tracer = Tracer(design, partition_master)
    asynchronous = set(asynchronous)
    lines, misses = [], []

    flops = sorted(name for name, component in design.components.items() if SCAN_FLOP.match(component.master))
    plain = sorted(name for name, component in design.components.items() if PLAIN_FLOP.match(component.master))
    blocks = sorted(name for name, component in design.components.items() if component.master == partition_master)
    lines.append(f'{len(flops)} scan flops, {len(plain)} flops without scan, {len(blocks)} partitions')
    for name in plain:
        misses.append(f'{name} ({design.components[name].master}) is not a scan flop')
    if not flops:
        return lines, misses + ['no scan flop']

    scan_inputs = {}
    scan_outputs = {}
    for name in design.pins:
        match = PORT_BIT.match(name)
        if match and match.group(1) == scan_in:
            scan_inputs[int(match.group(2))] = name
        elif match and match.group(1) == scan_out:
            scan_outputs[int(match.group(2))] = name
    expected = chains_wanted + len(blocks) * partition_chains
    if sorted(scan_inputs) != list(range(expected)) or sorted(scan_outputs) != list(range(expected)):
        return lines, misses + [f'{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs, '
                                f'{expected} expected']

    domain = {flop: tracer.clock_source(flop) for flop in flops}

    def chain_end(component, pin):
        if component == 'PIN':
            match = PORT_BIT.match(pin)
            return match is not None and match.group(1) == scan_out
        if pin == 'SI' and SCAN_FLOP.match(tracer.master(component)):
            return True
        return tracer.master(component) == partition_master and pin.startswith(scan_in + '[')

    # Walk each chain from its input port.
    chains = {}
    stitched = set()
    for index in range(expected):
        elements = []
        net = design.pins[scan_inputs[index]].net
        while True:
            targets = tracer.forward(net, chain_end)
            if len(targets) != 1:
                misses.append(f'chain {index}: {len(targets)} scan loads after '
                              f'{elements[-1] if elements else scan_inputs[index]}')
                break
            component, pin = targets[0]
            if component == 'PIN':
                if pin != scan_outputs[index]:
                    misses.append(f'chain {index} ends on {pin}')
                break
            if component in blocks:
                if (component, pin) in stitched:
                    misses.append(f'chain {index} reaches {component}/{pin} a second time')
                    break
                stitched.add((component, pin))
                elements.append(f'{component}/{pin}')
                net = tracer.index.get((component, scan_out + pin[len(scan_in):]))
                continue
            if component in stitched:
                misses.append(f'chain {index} reaches {component} a second time')
                break
            stitched.add(component)
            elements.append(component)
            net = tracer.index.get((component, tracer.output_pin(component)))
        chains[index] = elements

    # Partition chains follow the partitions in name order.
    for number, block in enumerate(blocks):
        for chain in range(partition_chains):
            index = chains_wanted + number * partition_chains + chain
            if chains.get(index) != [f'{block}/{scan_in}[{chain}]']:
                misses.append(f'chain {index} should pass only {block}/{scan_in}[{chain}], '
                              f'holds {len(chains.get(index, []))} elements')

    # Synchroniser first stages, with the second stages that they feed. A
    # first stage is a flop whose D comes, past buffers and inverters, from
    # an asynchronous pin or another domain's flop, or a flop of the
    # synchroniser wrappers, which name their stages.
    first_stages = {}
    bases = {flop.split('$')[0]: flop for flop in flops}
    for flop in flops:
        source, pin = tracer.backward(tracer.index.get((flop, 'D')))
        base = flop.split('$')[0]
        named = base.endswith(first_name) and base[:-len(first_name)] + second_name in bases
        if (source == 'PIN' and pin in asynchronous) or (source in domain and domain[source] != domain[flop]) or named:
            output = tracer.index.get((flop, tracer.output_pin(flop)))
            followers = {component for component, load in tracer.forward(
                output, lambda component, load: load == 'D' and component in domain)}
            if named:
                followers.add(bases[base[:-len(first_name)] + second_name])
            first_stages[flop] = followers
    lines.append(f'{len(first_stages)} synchroniser first stages')

    for index in range(chains_wanted):
        elements = chains.get(index, [])
        domains = sorted({domain[flop] for flop in elements if flop in domain})
        lines.append(f'chain {index}: {len(elements)} flops, clock {", ".join(domains) or "none"}')
        if len(elements) > max_length:
            misses.append(f'chain {index} has {len(elements)} flops, over {max_length}')
        if not elements:
            misses.append(f'chain {index} holds no flop')
        if len(domains) > 1:
            misses.append(f'chain {index} mixes clocks {", ".join(domains)}')
        for position, flop in enumerate(elements):
            if flop not in first_stages:
                continue
            following = elements[position + 1] if position + 1 < len(elements) else None
            if following is None:
                misses.append(f'chain {index} ends on synchroniser first stage {flop}')
            elif following not in first_stages[flop]:
                misses.append(f'chain {index}: synchroniser first stage {flop} feeds {following}, '
                              f'not its own second stage')

    for flop in flops:
        if flop not in stitched:
            misses.append(f'scan flop {flop} is in no chain')
            continue
        source, pin = tracer.backward(tracer.index.get((flop, 'SE')))
        if (source, pin) != ('PIN', scan_enable):
            misses.append(f'{flop}/SE is driven from {source}/{pin}, not {scan_enable}')
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--chains', type=int, required=True, help="the level's own chains")
    parser.add_argument('--max-length', type=int, default=700)
    parser.add_argument('--partition-master', default='mrl_level')
    parser.add_argument('--partition-chains', type=int, default=6)
    parser.add_argument('--async-ports', default='', help='comma-separated asynchronous inputs, such as resets')
    arguments = parser.parse_args()

    design = load_design(arguments.def_file, arguments.lef)
    asynchronous = [port for port in arguments.async_ports.split(',') if port]
    return report(*evaluate(design, arguments.chains, arguments.max_length, arguments.partition_master,
                            arguments.partition_chains, asynchronous=asynchronous))


if __name__ == '__main__':
    run(main)
