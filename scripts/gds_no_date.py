#!/usr/bin/env python3
"""Re-save a GDS without write dates, so that the same layout gives the same
bytes, or check that a GDS carries no dates.

  gds_no_date.py IN.gds OUT.gds
  gds_no_date.py --check FILE.gds
"""

import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def dated_records(path):
    """Byte offsets and kinds of the library and structure headers whose
    dates are not zero."""
    with open(path, "rb") as stream:
        data = stream.read()
    found = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            if any(struct.unpack_from(">12h", data, offset + 4)):
                found.append((offset, kind))
        elif kind == ENDLIB:
            return found
        offset += length
    raise ValueError(f"{path}: no ENDLIB record")


def resave(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(target, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="only check that FILE has no dates")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if args.check:
        status = 0
        for path in args.files:
            dated = dated_records(path)
            if dated:
                kinds = sorted({"BGNLIB" if kind == BGNLIB else "BGNSTR" for _, kind in dated})
                print(f"{path}: {len(dated)} records with a date ({', '.join(kinds)})")
                status = 1
            else:
                print(f"{path}: no dates")
        return status

    if len(args.files) != 2:
        parser.error("give IN.gds and OUT.gds")
    source, target = args.files
    resave(source, target)
    dated = dated_records(target)
    if dated:
        print(f"{target}: still {len(dated)} records with a date")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
