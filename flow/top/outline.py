#!/usr/bin/env python3
"""Top outline from the partition's abstract: prints the die and core boxes in um."""

import argparse
import math
import re
import sys

ROW = 0.27


def size_of(paths, macro):
    pattern = re.compile(r'MACRO\s+' + re.escape(macro) + r'\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', re.S)
    for path in paths:
        with open(path) as handle:
            match = pattern.search(handle.read())
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f'outline: no SIZE for {macro} in {" ".join(paths)}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef', nargs='+')
    parser.add_argument('--partition', default='mrl_level')
    parser.add_argument('--sram', default='fakeram_256x64')
    parser.add_argument('--channel', type=float, required=True, help='widest plain channel')
    parser.add_argument('--clearance', type=float, required=True, help='band rows above and below the SRAMs')
    parser.add_argument('--core-margin', type=float, required=True)
    arguments = parser.parse_args()

    width, height = size_of(arguments.lef, arguments.partition)
    _, sram_height = size_of(arguments.lef, arguments.sram)

    # Two partitions and a channel across, two partitions and the band up,
    # whichever is larger, on whole rows so that the band holds whole rows.
    band = sram_height + 2 * arguments.clearance
    side = max(2 * width + arguments.channel, 2 * height + band)
    side = math.ceil(round(side / ROW, 6)) * ROW
    margin = arguments.core_margin
    print(f'0 0 {side:.3f} {side:.3f} {margin:.3f} {margin:.3f} {side - margin:.3f} {side - margin:.3f}')


if __name__ == '__main__':
    main()
