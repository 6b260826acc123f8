#!/usr/bin/env python3
"""Flat timing bound: every mode and corner summary must show met setup and hold."""
import argparse
import pathlib
import re
import sys

NUMBER = r"(-?[0-9]+\.[0-9])"
SUMMARY = re.compile(
    rf"^flat (\S+) (\S+) setup {NUMBER} ps \(TNS {NUMBER}\) hold {NUMBER} ps \(TNS {NUMBER}\)$"
)


def read_summary(path):
    match = re.fullmatch(r"(\w+)_(\w+)\.txt", path.name)
    if not match:
        raise ValueError(f"{path}: not a MODE_CORNER.txt summary")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != 1:
        raise ValueError(f"{path}: expected one summary line, found {len(lines)}")
    fields = SUMMARY.match(lines[0])
    if not fields:
        raise ValueError(f"{path}: unread summary {lines[0]!r}")
    mode, corner = fields.group(1), fields.group(2)
    if (mode, corner) != match.groups():
        raise ValueError(f"{path}: summary of {mode} {corner}")
    return mode, corner, fields.group(3), fields.group(5)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    failed = 0
    for path in args.summaries:
        try:
            mode, corner, setup, hold = read_summary(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        # A slack printed as -0.0 ps is negative too
        negative = [(check, slack) for check, slack in (("setup", setup), ("hold", hold)) if slack.startswith("-")]
        for check, slack in negative:
            print(f"FAIL flat {mode} {corner}: negative {check} slack {slack} ps")
            failed += 1
        if not negative:
            print(f"met flat {mode} {corner}: setup {setup} ps, hold {hold} ps")
    if failed:
        print(f"flat timing bound: {failed} failures")
        return 1
    print(f"flat timing bound: {len(args.summaries)} summaries met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
