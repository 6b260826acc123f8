#!/usr/bin/env python3
"""Write a bad copy of a LEF abstract for the read-back's tests.

  bad_lef.py IN.lef OUT.lef move PIN         one pin moved to mid-north on M5
  bad_lef.py IN.lef OUT.lef drop PIN LAYER   a pin's shapes on LAYER removed
  bad_lef.py IN.lef OUT.lef grow DISTANCE    obstructions grown past the south and north edges
  bad_lef.py IN.lef OUT.lef remove PIN       one pin taken out
  bad_lef.py IN.lef OUT.lef rename PIN NAME  one pin given another name
"""

import re
import sys


def pin_block(text, pin):
    block = re.search(rf"^(\s*PIN {re.escape(pin)}\n)(.*?)(^\s*END {re.escape(pin)}\n)", text, re.M | re.S)
    if block is None:
        sys.exit(f"no pin {pin}")
    return block


def move(text, pin):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    block = pin_block(text, pin)
    direction = re.search(r"DIRECTION (\w+)", block.group(2)).group(1)
    x = round(width / 2 / 0.048) * 0.048 + 0.012
    body = (f"    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
            f"        RECT  {x - 0.012:.3f} {height - 0.084:.3f} {x + 0.012:.3f} {height:.3f} ;\n    END\n")
    return text[:block.start(2)] + body + text[block.end(2):], f"{pin} moved to the north edge at x = {x:.3f} um on M5"


def drop(text, pin, layer):
    block = pin_block(text, pin)
    body, count = re.subn(rf"^\s*LAYER {re.escape(layer)} ;\n(\s*RECT[^\n]*\n)+", "", block.group(2), flags=re.M)
    if count == 0:
        sys.exit(f"pin {pin} has no shapes on {layer}")
    return text[:block.start(2)] + body + text[block.end(2):], f"{pin} without its {layer} shapes"


def grow(text, distance):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    height = float(size.group(2))
    obstructions = re.search(r"^\s*OBS\n.*?^\s*END\n", text, re.M | re.S)

    def stretch(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
        y1 = min(y1, -distance)
        y2 = max(y2, height + distance)
        return f"{match.group(1)}{x1:g} {y1:g} {x2:g} {y2:g} ;"

    body = re.sub(r"^(\s*RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", stretch,
                  obstructions.group(0), flags=re.M)
    return text[:obstructions.start()] + body + text[obstructions.end():], \
        f"obstructions {distance} um past the south and north edges"


def remove(text, pin):
    block = pin_block(text, pin)
    return text[:block.start(1)] + text[block.end(3):], f"{pin} removed"


def rename(text, pin, name):
    block = pin_block(text, pin)
    head = block.group(1).replace(pin, name)
    tail = block.group(3).replace(pin, name)
    return text[:block.start(1)] + head + block.group(2) + tail + text[block.end(3):], f"{pin} renamed {name}"


def main():
    source, target, action, *details = sys.argv[1:]
    text = open(source).read()
    if action == "move":
        text, note = move(text, *details)
    elif action == "drop":
        text, note = drop(text, *details)
    elif action == "grow":
        text, note = grow(text, float(*details))
    elif action == "remove":
        text, note = remove(text, *details)
    elif action == "rename":
        text, note = rename(text, *details)
    else:
        sys.exit(f"unknown action {action}")
    open(target, "w").write(text)
    print(f"{target}: {note}")


if __name__ == "__main__":
    main()
