#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level and of its flow settings."""

import argparse
import re

import check_channels
import check_scan_chains
import check_utilisation
from layout_files import area, channels, load_design, overlap, partitions, report, run

# Targets of the requirements and the floorplan plan
LEVELS = {
    'partition': {'utilisation': 53.0, 'chains': 6, 'top_layer': 'M6', 'supply_layers': ('M6',),
                  'asynchronous': ()},
    'top': {'utilisation': 52.0, 'chains': 8, 'top_layer': 'M7', 'supply_layers': ('M8', 'M9'),
            'asynchronous': ('rst_n', 'ring_rst_n')},
}
PIN_FIELD = 60.0
CHANNEL = 12.0
MUX_REACH = 10.0
QUADRANTS = {('west', 'north'): 'N', ('east', 'north'): 'FN', ('west', 'south'): 'FS', ('east', 'south'): 'S'}
# Orientations that put an SRAM's pin edge, the left one when upright, on the east
PINS_EAST = {'FN', 'S'}
SETTING = re.compile(r'^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$')


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = SETTING.match(line.split('#', 1)[0])
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def layer_checks(design, level, settings):
    lines, misses = [], []
    target = LEVELS[level]
    library = design.library
    highest = settings.get('MAX_ROUTING_LAYER')
    if highest is None:
        return lines, ['the flow settings give no MAX_ROUTING_LAYER']
    lines.append(f'routing layers {settings.get("MIN_ROUTING_LAYER", "?")} to {highest}')
    if highest != target['top_layer']:
        misses.append(f'MAX_ROUTING_LAYER is {highest}, the target is {target["top_layer"]}')
    limit = library.layer_index(target['top_layer'])
    for name, pin in design.pins.items():
        if pin.use in ('POWER', 'GROUND'):
            continue
        if pin.layer is None:
            misses.append(f'pin {name} has no layer')
        elif library.layer_index(pin.layer) > limit:
            misses.append(f'pin {name} is on {pin.layer}, above {target["top_layer"]}')
    used = set().union(*design.special_layers.values()) if design.special_layers else set()
    supply_top = max((library.layer_index(layer) for layer in used if layer in library.layers), default=-1)
    lines.append(f'supply layers {", ".join(sorted(layer for layer in used if layer in library.layers))}')
    wanted = max(library.layer_index(layer) for layer in target['supply_layers'])
    if supply_top != wanted:
        misses.append(f'the supply grid reaches {library.layers[supply_top] if supply_top >= 0 else "no layer"}, '
                      f'the target is {library.layers[wanted]}')
    for layer in target['supply_layers']:
        if layer not in used:
            misses.append(f'no supply wire on {layer}')
    return lines, misses


def keepout_checks(design):
    """Every macro has a halo, no row enters it, and it leaves the BIST mux
    within reach of the pins. Rows are judged rather than cells, so that a
    global placement, which is not yet legal, can be held to it too."""
    lines, misses = [], []
    macros = {name: component for name, component in design.components.items() if design.is_block(component)}
    height = design.row_height()
    rows = [(row.x, row.y, row.x + row.count * row.step, row.y + (row.count_y - 1) * row.step_y + height)
            for row in design.rows]
    widest = 0.0
    for name, macro in macros.items():
        if macro.halo is None:
            misses.append(f'macro {name} has no halo')
            continue
        widest = max(widest, *macro.halo)
        x0, y0, x1, y1 = design.box(macro)
        left, bottom, right, top = macro.halo
        keepout = (x0 - left, y0 - bottom, x1 + right, y1 + top)
        for row in rows:
            if area(overlap(row, keepout)) > 0:
                misses.append(f'a row at y {row[1]:.3f} enters the halo of {name}')
    lines.append(f'{len(macros)} macros, widest halo {widest:.2f} um, {len(rows)} rows clear of them')
    if widest >= MUX_REACH:
        misses.append(f'a halo of {widest:.2f} um leaves no room for the BIST muxes within {MUX_REACH:g} um')
    return lines, misses


def sram_orientation_checks(design, clearance):
    """Each SRAM's pin edge faces rows of cells, not another macro or the edge."""
    lines, misses = [], []
    x0, y0, x1, y1 = design.core()
    macros = {name: design.box(component) for name, component in design.components.items()
              if design.is_block(component)}
    srams = [name for name, component in design.components.items()
             if component.master.startswith('fakeram')]
    for name in srams:
        box = macros[name]
        orient = design.components[name].orient
        if orient in PINS_EAST:
            strip = (box[2], box[1], box[2] + clearance, box[3])
        elif orient in ('N', 'FS'):
            strip = (box[0] - clearance, box[1], box[0], box[3])
        else:
            misses.append(f'SRAM {name} is turned {orient}, so its pins are on a horizontal edge')
            continue
        if strip[0] < x0 or strip[2] > x1:
            misses.append(f'SRAM {name} ({orient}) faces the core edge')
        for other, other_box in macros.items():
            if other != name and area(overlap(strip, other_box)) > 0:
                misses.append(f'SRAM {name} ({orient}) faces {other} within {clearance:g} um')
    lines.append(f'{len(srams)} SRAMs face logic channels at least {clearance:g} um wide')
    return lines, misses


def partition_pin_checks(design):
    lines, misses = [], []
    x0, y0, x1, y1 = design.die
    signal = [pin for pin in design.pins.values() if pin.use not in ('POWER', 'GROUND')]
    for pin in signal:
        if pin.x is None:
            misses.append(f'pin {pin.name} is not placed')
        elif abs(pin.y - y0) > 1.0 or pin.x < x1 - PIN_FIELD:
            misses.append(f'pin {pin.name} at ({pin.x:.2f}, {pin.y:.2f}) is not on the south edge '
                          f'within {PIN_FIELD:g} um of the east corner')
    lines.append(f'{len(signal)} pins checked against the south pin field')
    return lines, misses


def top_floorplan_checks(design, partition_master):
    lines, misses = [], []
    x0, y0, x1, y1 = design.die
    found = partitions(design, partition_master)
    if len(found) != 4:
        return lines, [f'{len(found)} partitions, 4 expected']
    if abs((x1 - x0) - (y1 - y0)) > 0.01:
        misses.append(f'die {x1 - x0:.2f} x {y1 - y0:.2f} um is not square')
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    boxes = {name: design.box(component) for name, component in found.items()}
    band_bottom = max(box[3] for box in boxes.values() if box[1] < middle_y)
    band_top = min(box[1] for box in boxes.values() if box[1] >= middle_y)
    lines.append(f'die {x1 - x0:.2f} x {y1 - y0:.2f} um, band {band_bottom:.2f} to {band_top:.2f} um '
                 f'({band_top - band_bottom:.2f} um high)')

    # Quadrants and orientations
    for name, component in sorted(found.items()):
        box = boxes[name]
        side = 'west' if (box[0] + box[2]) / 2 < middle_x else 'east'
        row = 'south' if (box[1] + box[3]) / 2 < middle_y else 'north'
        if component.orient != QUADRANTS[(side, row)]:
            misses.append(f'{name} in the {row}-{side} quadrant is {component.orient}, '
                          f'the plan has {QUADRANTS[(side, row)]}')

    # Pin sides: west and east ports beside the band, the rest in the south
    # channel's mouth
    south = [box for west, east, box in channels(design, partition_master) if box[1] < middle_y]
    for pin in design.pins.values():
        if pin.use in ('POWER', 'GROUND'):
            continue
        if pin.x is None:
            misses.append(f'pin {pin.name} is not placed')
            continue
        if pin.name.startswith('w_'):
            good = abs(pin.x - x0) < 1.0 and band_bottom <= pin.y <= band_top
            where = 'on the west edge beside the band'
        elif pin.name.startswith('e_'):
            good = abs(pin.x - x1) < 1.0 and band_bottom <= pin.y <= band_top
            where = 'on the east edge beside the band'
        else:
            good = abs(pin.y - y0) < 1.0 and any(box[0] <= pin.x <= box[2] for box in south)
            where = 'on the south edge in the channel'
        if not good:
            misses.append(f'pin {pin.name} at ({pin.x:.2f}, {pin.y:.2f}) is not {where}')
    lines.append(f'{len(design.pins)} pins checked against their sides')
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='placed DEF with its nets')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--level', choices=sorted(LEVELS), required=True)
    parser.add_argument('--settings', action='append', required=True, help="the level's flow settings (make syntax)")
    parser.add_argument('--partition-master', default='mrl_level')
    parser.add_argument('--entry-foot', type=float, default=0.0,
                        help='height in um at the south edge where the clock entry row may stand')
    arguments = parser.parse_args()

    design = load_design(arguments.def_file, arguments.lef)
    settings = read_settings(arguments.settings)
    target = LEVELS[arguments.level]
    lines, misses = [], []

    def add(result, title):
        lines.append(f'[{title}]')
        lines.extend(result[0])
        misses.extend(f'{title}: {miss}' for miss in result[1])

    add(check_utilisation.evaluate(design, arguments.level, target['utilisation'], arguments.partition_master),
        'utilisation')
    add(keepout_checks(design), 'keep-outs')
    add(sram_orientation_checks(design, 2.0), 'SRAM orientation')
    if arguments.level == 'top':
        add(top_floorplan_checks(design, arguments.partition_master), 'floorplan')
        add(check_channels.evaluate(design, CHANNEL, 2, arguments.partition_master, arguments.entry_foot), 'channels')
    else:
        add(partition_pin_checks(design), 'pins')
    add(layer_checks(design, arguments.level, settings), 'layers')
    # The partition's rst_n is synchronous; only the top's reset pins are not.
    add(check_scan_chains.evaluate(design, target['chains'], 700, arguments.partition_master, 6,
                                   asynchronous=target['asynchronous']), 'scan')
    return report(lines, misses)


if __name__ == '__main__':
    run(main)
