#!/usr/bin/env python3
"""Clip the obstructions of a LEF macro to its outline, leaving pins alone.

  clip_lef_obs.py IN.lef OUT.lef
"""

import re
import sys

RECT = re.compile(r"^(\s*RECT\s+(?:MASK\s+\d+\s+)?)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s*;.*)$")


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    source, target = sys.argv[1:]
    lines = open(source).read().split("\n")
    size = None
    inside = False
    clipped = 0
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            inside = True
        elif inside and words[0] == "END":
            inside = False
        elif inside and words[0] == "RECT":
            match = RECT.match(line)
            if match is None or size is None:
                sys.exit(f"{source}:{index + 1}: obstruction not read: {line.strip()}")
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            box = (max(x1, 0.0), max(y1, 0.0), min(x2, size[0]), min(y2, size[1]))
            if box != (x1, y1, x2, y2):
                clipped += 1
                if box[0] >= box[2] or box[1] >= box[3]:
                    sys.exit(f"{source}:{index + 1}: obstruction wholly outside the outline")
                lines[index] = match.group(1) + " ".join(number(value) for value in box) + match.group(6)
    if size is None:
        sys.exit(f"{source}: no SIZE")
    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{target}: {clipped} obstructions clipped to {number(size[0])} x {number(size[1])} um")


if __name__ == "__main__":
    main()
