#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or placed DEF."""

import argparse
import re

from layout_files import PHYSICAL_ONLY, CheckError, open_text, report, run

VT = re.compile(r'_ASAP7_75t_(R|L|SL|SRAM)$')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(')
COMPONENT = re.compile(r'^\s*-\s+\S+\s+(\S+)')


def masters_of(path):
    """Master of every instance, from structural Verilog or from DEF."""
    masters = []
    with open_text(path) as handle:
        if path.endswith('.def') or path.endswith('.def.gz'):
            inside = False
            for line in handle:
                if line.startswith('COMPONENTS'):
                    inside = True
                elif line.startswith('END COMPONENTS'):
                    break
                elif inside and (match := COMPONENT.match(line)):
                    masters.append(match.group(1))
        else:
            for line in handle:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
                    masters.append(match.group(1))
    if not masters:
        raise CheckError(f'no instance found in {path}')
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='structural Verilog or DEF')
    parser.add_argument('--limit', type=float, default=35.0, help='highest SLVT share in percent')
    arguments = parser.parse_args()

    # Taps, fill and decap are no cells here, and neither are macros.
    counts = {}
    for master in masters_of(arguments.netlist):
        match = VT.search(master)
        if not match or PHYSICAL_ONLY.match(master):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if not total:
        raise CheckError(f'no standard cell found in {arguments.netlist}')
    share = 100.0 * counts.get('SL', 0) / total
    lines = [f'cells {total}: ' + ', '.join(f'{vt}VT {count}' for vt, count in sorted(counts.items())),
             f'slvt_pct {share:.2f} (limit {arguments.limit:g})']
    misses = [f'SLVT share {share:.2f}% is over {arguments.limit:g}%'] if share > arguments.limit else []
    return report(lines, misses)


if __name__ == '__main__':
    run(main)
