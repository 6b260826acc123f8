#!/usr/bin/env python3
"""Check that two LEF abstracts of one block have exactly the same pins.

  compare_lef_pins.py REFERENCE.lef CANDIDATE.lef [--macro NAME]

Every pin must agree in name, direction, use and rectangles per layer, and the
macro in SIZE and ORIGIN, compared in database units. Obstructions may differ.
"""

import argparse
from collections import Counter
from decimal import Decimal, InvalidOperation

from layout_files import CheckError, Library, report, run, tokens_of


class Abstract:
    """One macro's size, origin and pin geometry, read exactly."""

    def __init__(self, path, name):
        self.path = path
        self.words = tokens_of(path)
        masters = Library([path]).masters
        if name is None:
            blocks = [master.name for master in masters.values() if master.is_block]
            if len(blocks) != 1:
                raise CheckError(f"{path}: {len(blocks)} block macros, give one with --macro")
            name = blocks[0]
        if name not in masters:
            raise CheckError(f"{path}: no macro {name}")
        self.name = name
        self.scale = self._scale()
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self._read_macro()
        if self.size is None:
            raise CheckError(f"{path}: macro {name} has no SIZE")
        if not self.pins:
            raise CheckError(f"{path}: macro {name} has no pins")

    def _scale(self):
        for index, word in enumerate(self.words[:-2]):
            if word == "DATABASE" and self.words[index + 1] == "MICRONS":
                return int(self.words[index + 2])
        raise CheckError(f"{self.path}: no UNITS DATABASE MICRONS")

    def units(self, text):
        try:
            value = Decimal(text) * self.scale
        except InvalidOperation:
            raise CheckError(f"{self.path}: {text!r} is no number")
        if value != value.to_integral_value():
            raise CheckError(f"{self.path}: {text} um is off the {self.scale} per um database grid")
        return int(value)

    def microns(self, value):
        return f"{Decimal(value) / self.scale:f}"

    def _statement(self, position):
        stop = self.words.index(";", position)
        return self.words[position:stop], stop + 1

    def _plain(self, statement, position, end):
        """A statement must end before its block and hold no block keyword."""
        if position > end or {"END", "PIN", "PORT", "OBS"} & set(statement):
            raise CheckError(f"{self.path}: cannot read '{' '.join(statement[:8])}'")

    def _block_end(self, position, name):
        for index in range(position, len(self.words) - 1):
            if self.words[index] == "END" and self.words[index + 1] == name:
                return index
        raise CheckError(f"{self.path}: {name} has no END")

    def _read_macro(self):
        position = next(index for index in range(len(self.words) - 1)
                        if self.words[index] == "MACRO" and self.words[index + 1] == self.name) + 2
        end = self._block_end(position, self.name)
        while position < end:
            word = self.words[position]
            if word == "PIN":
                pin_name = self.words[position + 1]
                if pin_name in self.pins:
                    raise CheckError(f"{self.path}: pin {pin_name} is given twice")
                pin_end = self._block_end(position + 2, pin_name)
                self.pins[pin_name] = self._read_pin(position + 2, pin_end, pin_name)
                position = pin_end + 2
            elif word == "OBS":
                position = self.words.index("END", position) + 1
            else:
                statement, position = self._statement(position)
                self._plain(statement, position, end)
                if statement[0] == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                    self.size = (self.units(statement[1]), self.units(statement[3]))
                elif statement[0] == "ORIGIN" and len(statement) == 3:
                    self.origin = (self.units(statement[1]), self.units(statement[2]))

    def _read_pin(self, position, end, name):
        pin = {"DIRECTION": None, "USE": None, "ports": []}
        while position < end:
            if self.words[position] == "PORT":
                position = self._read_port(position + 1, end, name, pin["ports"])
                continue
            statement, position = self._statement(position)
            self._plain(statement, position, end)
            if statement[0] in ("DIRECTION", "USE") and len(statement) == 2:
                pin[statement[0]] = statement[1]
        return pin

    def _read_port(self, position, end, name, ports):
        shapes = []
        layer = None
        while self.words[position] != "END":
            statement, position = self._statement(position)
            self._plain(statement, position, end)
            if statement[0] == "LAYER":
                layer = " ".join(statement[1:])
            elif statement[0] == "RECT" and layer is not None:
                mask = statement[1:3] if statement[1] == "MASK" else []
                numbers = statement[1 + len(mask):]
                if len(numbers) != 4:
                    raise CheckError(f"{self.path}: pin {name}: bad RECT {' '.join(statement[1:])}")
                x0, y0, x1, y1 = (self.units(number) for number in numbers)
                shapes.append((layer, " ".join(mask), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                raise CheckError(f"{self.path}: pin {name}: cannot compare '{' '.join(statement)}'")
        if not shapes:
            raise CheckError(f"{self.path}: pin {name} has a PORT without shapes")
        ports.append(tuple(sorted(shapes)))
        return position + 1

    def shape_text(self, shape):
        layer, mask, *corners = shape
        return f"{layer} RECT {mask + ' ' if mask else ''}{' '.join(self.microns(value) for value in corners)}"


def compare_pin(name, reference, candidate):
    first, second = reference.pins[name], candidate.pins[name]
    faults = []
    for key in ("DIRECTION", "USE"):
        if first[key] != second[key]:
            faults.append(f"pin {name}: {key} {first[key]} in the reference, {second[key]} in the candidate")
    shapes = [Counter(shape for port in pin["ports"] for shape in port) for pin in (first, second)]
    for shape in sorted((shapes[0] - shapes[1]).elements()):
        faults.append(f"pin {name}: {reference.shape_text(shape)} only in the reference")
    for shape in sorted((shapes[1] - shapes[0]).elements()):
        faults.append(f"pin {name}: {candidate.shape_text(shape)} only in the candidate")
    if shapes[0] == shapes[1] and sorted(first["ports"]) != sorted(second["ports"]):
        faults.append(f"pin {name}: the same shapes, grouped into other PORTs")
    return faults


def compare(reference, candidate):
    if reference.scale != candidate.scale:
        return [f"DATABASE MICRONS {reference.scale} in the reference, {candidate.scale} in the candidate"]
    faults = []
    if reference.name != candidate.name:
        faults.append(f"macro {reference.name} in the reference, {candidate.name} in the candidate")
    for key, joint in (("size", " BY "), ("origin", " ")):
        values = [joint.join(abstract.microns(value) for value in getattr(abstract, key))
                  for abstract in (reference, candidate)]
        if values[0] != values[1]:
            faults.append(f"{key.upper()} {values[0]} in the reference, {values[1]} in the candidate")
    for name in sorted(reference.pins.keys() | candidate.pins.keys()):
        if name not in candidate.pins:
            faults.append(f"pin {name}: only in the reference")
        elif name not in reference.pins:
            faults.append(f"pin {name}: only in the candidate")
        else:
            faults.extend(compare_pin(name, reference, candidate))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro")
    args = parser.parse_args()

    reference = Abstract(args.reference, args.macro)
    candidate = Abstract(args.candidate, args.macro)
    faults = compare(reference, candidate)
    if faults:
        return report([f"{args.candidate} against {args.reference}, macro {reference.name}:"], faults)
    shapes = sum(len(port) for pin in reference.pins.values() for port in pin["ports"])
    width, height = (reference.microns(value) for value in reference.size)
    print(f"LEF pins equal: {len(reference.pins):,} pins, {shapes:,} shapes, size {width} x {height} um")
    return 0


if __name__ == "__main__":
    run(main)
