#!/usr/bin/env python3
"""Utilisation of one level as the floorplan defines it."""

import argparse

from layout_files import (FILL_OR_DECAP, area, channels, load_design, overlap,
                          partitions, report, run)


def evaluate(design, level, limit, partition_master='mrl_level'):
    """Cells, taps and macros over the core; at the top, over the core less
    the partitions and the plain channels between them."""
    core = design.core()
    free = area(core)
    lines, misses = [], []

    excluded = {}
    if level == 'top':
        found = partitions(design, partition_master)
        if not found:
            return lines, [f'no instance of {partition_master}']
        for name, component in found.items():
            excluded[name] = design.box(component)
        for west, east, box in channels(design, partition_master):
            excluded[f'channel {west} | {east}'] = box
        for box in excluded.values():
            free -= area(overlap(box, core))

    used = 0.0
    counted = 0
    for name, component in design.components.items():
        if name in excluded or FILL_OR_DECAP.match(component.master):
            continue
        if component.status not in ('PLACED', 'FIXED'):
            misses.append(f'{name} ({component.master}) is not placed')
            continue
        used += area(design.box(component))
        counted += 1
    if free <= 0:
        return lines, misses + ['no free core area']

    percent = 100.0 * used / free
    lines.append(f'{level}: {counted} instances, {used:.1f} um2 over {free:.1f} um2 of core')
    lines.append(f'utilisation_pct {percent:.2f} (limit {limit:g})')
    if percent > limit:
        misses.append(f'utilisation {percent:.2f}% is over {limit:g}%')
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True, help='technology, cell, macro and partition LEF')
    parser.add_argument('--level', choices=('partition', 'top'), required=True)
    parser.add_argument('--limit', type=float, required=True, help='highest utilisation in percent')
    parser.add_argument('--partition-master', default='mrl_level')
    arguments = parser.parse_args()

    design = load_design(arguments.def_file, arguments.lef, with_nets=False)
    return report(*evaluate(design, arguments.level, arguments.limit, arguments.partition_master))


if __name__ == '__main__':
    run(main)
