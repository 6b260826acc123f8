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
    parser.add_argument('--band-area', type=float, required=True,
                        help='least band area, um2, for the top utilisation')
    parser.add_argument('--clearance', type=float, required=True, help='band rows above and below the SRAMs')
    parser.add_argument('--core-margin', type=float, required=True)
    arguments = parser.parse_args()

    width, height = size_of(arguments.lef, arguments.partition)
    _, sram_height = size_of(arguments.lef, arguments.sram)

    # The smallest square with two partitions across, and two partitions and
    # a band up that holds the SRAMs with their rows and has the area that the
    # top's utilisation needs, on whole rows. The plain channel is what is
    # left across, and must stay within its limit.
    band = sram_height + 2 * arguments.clearance
    rows_up = 2 * height
    by_area = (rows_up + math.sqrt(rows_up ** 2 + 4 * arguments.band_area)) / 2
    side = max(2 * width, rows_up + band, by_area)
    side = math.ceil(round(side / ROW, 6)) * ROW
    if side - 2 * width > arguments.channel:
        sys.exit(f'outline: a {side:.3f} um die leaves a {side - 2 * width:.3f} um channel, '
                 f'over {arguments.channel} um; widen the partition')
    margin = arguments.core_margin
    print(f'0 0 {side:.3f} {side:.3f} {margin:.3f} {margin:.3f} {side - margin:.3f} {side - margin:.3f}')


if __name__ == '__main__':
    main()
