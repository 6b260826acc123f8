#!/usr/bin/env python3
"""Widths of the plain channels between the partitions at the top."""

import argparse

from layout_files import area, channels, load_design, overlap, partitions, report, run


def evaluate(design, limit, expected=2, partition_master='mrl_level', foot=0.0):
    """With foot > 0, cells that lie wholly within foot um of the die's
    south edge may stand in a channel there: the clock entry row."""
    lines, misses = [], []
    found = channels(design, partition_master)
    lines.append(f'{len(partitions(design, partition_master))} partitions, {len(found)} channels between them')
    for west, east, box in found:
        width = box[2] - box[0]
        lines.append(f'channel {west} | {east}: {width:.3f} um wide, y {box[1]:.3f} to {box[3]:.3f}')
        if width > limit:
            misses.append(f'channel {west} | {east} is {width:.3f} um wide, over {limit:g}')
        # A plain channel holds wires only.
        in_foot = 0
        for name, component in design.components.items():
            if component.master == partition_master or component.status not in ('PLACED', 'FIXED'):
                continue
            cell = design.box(component)
            if area(overlap(cell, box)) > 0:
                if foot > 0 and box[1] <= design.die[1] and cell[3] <= box[1] + foot:
                    in_foot += 1
                else:
                    misses.append(f'{name} ({component.master}) stands in channel {west} | {east}')
        if in_foot:
            lines.append(f'channel {west} | {east}: {in_foot} cells within {foot:g} um of the south edge (clock entry row)')
    if len(found) != expected:
        misses.append(f'{len(found)} channels found, {expected} expected')
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--limit', type=float, default=12.0, help='widest channel in um')
    parser.add_argument('--channels', type=int, default=2, help='channels expected')
    parser.add_argument('--partition-master', default='mrl_level')
    parser.add_argument('--entry-foot', type=float, default=0.0,
                        help='height in um at the south edge where the clock entry row may stand')
    arguments = parser.parse_args()

    design = load_design(arguments.def_file, arguments.lef, with_nets=False)
    return report(*evaluate(design, arguments.limit, arguments.channels, arguments.partition_master,
                            arguments.entry_foot))


if __name__ == '__main__':
    run(main)
