#!/usr/bin/env python3
"""Check that a sign-off run passed on the given layout files, so that its
extracted parasitics can be taken for that layout.

  check_signoff_layout.py REPORT_JSON FILE...
"""

import hashlib
import json
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as stream:
        report = json.load(stream)
    faults = []
    if report.get("verdict") != "PASS":
        faults.append(f"the run's verdict is {report.get('verdict')}, not PASS")
    inputs = report.get("inputs", {})
    for path in sys.argv[2:]:
        with open(path, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        if digest not in inputs.values():
            faults.append(f"{path} is not among the run's inputs")
    for fault in faults:
        print(f"{sys.argv[1]}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
