#!/usr/bin/env python3
"""Static IR drop per rail, summed over the levels of the hierarchy."""
import argparse
import json
import re
import sys

DROP = re.compile(r"^([0-9.]+) % ")


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"]["ir"]
    if check["status"] not in ("pass", "fail"):
        raise ValueError(f"{path}: ir check {check['status']}")
    drops = {}
    for item in check["items"]:
        name = item["name"]
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            raise ValueError(f"{path}: unread ir item {name}: {item['text']!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: no rail in the ir check")
    return report["name"], drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level, top first")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
    args = parser.parse_args()

    levels = []
    try:
        for path in args.reports:
            levels.append(rail_drops(path))
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"ir sum failed: {error}")
        return 1

    rails = sorted(levels[0][1])
    for name, drops in levels[1:]:
        if sorted(drops) != rails:
            print(f"ir sum failed: {name} has rails {sorted(drops)}, the first level {rails}")
            return 1

    failed = 0
    for rail in rails:
        parts = " + ".join(f"{drops[rail]:.3f} ({name})" for name, drops in levels)
        total = sum(drops[rail] for _, drops in levels)
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{rail}: {parts} = {total:.3f} % of the supply (at most {args.limit}) {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
