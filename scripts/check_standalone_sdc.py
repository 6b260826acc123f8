#!/usr/bin/env python3
"""Check that a written SDC stands alone and reads back as the constraints it
was written from.

  check_standalone_sdc.py SDC --source-log LOG --back-log LOG [--back-log LOG ...]

The SDC must source nothing and call no proc that another file defines. The logs of
the sessions that read it back, one corner each, must hold no warning or
error that the log of the session with the original constraints lacks, and
their 'timing' lines (worst setup and hold slack by corner) must be those of
the original.
"""

import argparse
import re

from layout_files import CheckError, report, run

OUTSIDE = re.compile(r"^\s*source\b|\bat_mean_arrival\b|\bmean_clock_arrival\b|/opt/")
MESSAGE = re.compile(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]|^(Error|Warning): ")


def messages(path):
    found = set()
    with open(path) as stream:
        for line in stream:
            match = MESSAGE.search(line)
            if match:
                found.add(match.group(2) or line.strip())
    return found


def timing(path):
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.startswith("timing ")]
    if not lines:
        raise CheckError(f"{path}: no 'timing' line")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc")
    parser.add_argument("--source-log", required=True)
    parser.add_argument("--back-log", required=True, action="append")
    args = parser.parse_args()

    faults = []
    with open(args.sdc) as stream:
        for number, line in enumerate(stream, 1):
            if not line.lstrip().startswith("#") and OUTSIDE.search(line):
                faults.append(f"line {number} reaches outside the file: {line.strip()[:80]}")
    original = messages(args.source_log)
    back = []
    for log in args.back_log:
        for message in sorted(messages(log) - original):
            faults.append(f"{log}: {message}, which the original constraints did not give")
        back += timing(log)
    source = timing(args.source_log)
    if sorted(back) != sorted(source):
        faults.append(f"read back as {back}, the original as {source}")
    return report([f"{args.sdc}: read back at {len(back)} corners ({'; '.join(back)})"], faults)


if __name__ == "__main__":
    run(main)
