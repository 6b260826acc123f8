#!/usr/bin/env python3
"""Distance from each SRAM input pin to the test mux cell that drives it."""

import argparse
import re

from layout_files import BUFFER, INVERTER, CheckError, load_design, report, run


def evaluate(design, limit=10.0, sram_pattern='fakeram.*', skipped=('clk',)):
    """Manhattan distance from each SRAM input pin to the centre of the first
    cell behind it that is neither a buffer nor an inverter."""
    index = design.pin_index()
    sram = re.compile(sram_pattern)
    lines, misses = [], []
    macros = sorted(name for name, component in design.components.items() if sram.fullmatch(component.master))
    if not macros:
        return lines, [f'no SRAM matching {sram_pattern}']

    worst = (0.0, None)
    checked = 0
    for name in macros:
        component = design.components[name]
        master = design.library.master(component.master)
        for pin_name, pin in master.pins.items():
            if pin.direction != 'INPUT' or pin.use != 'SIGNAL' or pin_name in skipped:
                continue
            net = index.get((name, pin_name))
            if net is None:
                misses.append(f'{name}/{pin_name} is not connected')
                continue
            # Hold buffers and inverters may stand between the mux and the pin.
            driver, _ = design.driver(net)
            seen = set()
            while driver != 'PIN' and driver not in seen and (
                    BUFFER.match(design.components[driver].master) or INVERTER.match(design.components[driver].master)):
                seen.add(driver)
                inputs = [input_name for input_name, shape in
                          design.library.master(design.components[driver].master).pins.items()
                          if shape.direction == 'INPUT' and shape.use == 'SIGNAL']
                driver, _ = design.driver(index.get((driver, inputs[0])))
            if driver == 'PIN':
                misses.append(f'{name}/{pin_name} is driven straight from a port')
                continue
            cell = design.components[driver]
            if cell.status not in ('PLACED', 'FIXED'):
                raise CheckError(f'{driver} is not placed')
            box = design.box(cell)
            pin_x, pin_y = design.pin_position(component, pin_name)
            distance = abs(pin_x - (box[0] + box[2]) / 2) + abs(pin_y - (box[1] + box[3]) / 2)
            checked += 1
            if distance > worst[0]:
                worst = (distance, f'{name}/{pin_name} from {driver} ({cell.master})')
            if distance > limit:
                misses.append(f'{name}/{pin_name}: {driver} ({cell.master}) is {distance:.2f} um away')

    lines.append(f'{len(macros)} SRAMs, {checked} inputs; farthest mux {worst[0]:.2f} um (limit {limit:g}), {worst[1]}')
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--sram', default='fakeram.*', help='regular expression for SRAM masters')
    parser.add_argument('--limit', type=float, default=10.0, help='largest distance in um')
    parser.add_argument('--skip-pins', default='clk', help='comma-separated SRAM inputs without a mux')
    arguments = parser.parse_args()

    design = load_design(arguments.def_file, arguments.lef)
    return report(*evaluate(design, arguments.limit, arguments.sram, arguments.skip_pins.split(',')))


if __name__ == '__main__':
    run(main)
