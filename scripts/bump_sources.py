#!/usr/bin/env python3
"""Supply feed points of the top's M9 mesh under the router's bump array."""
import argparse
import sys


def straps(offset, pitch, low, high):
    position = offset
    while position <= high:
        if position >= low:
            yield position
        position += pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", type=float, required=True, help="side of the square die, um")
    parser.add_argument("--bump-pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump's pad, um")
    parser.add_argument("--strap-pitch", type=float, default=10.0, help="M9 pitch of one rail, um")
    parser.add_argument("--strap-offset", type=float, default=2.5, help="first VDD strap, um")
    parser.add_argument("--strap-width", type=float, default=2.0, help="M9 strap width, um")
    parser.add_argument("--step", type=float, default=4.0, help="feed points along a strap under a pad, um")
    args = parser.parse_args()
    if args.pad >= args.bump_pitch or args.step <= 0:
        print("pad must be smaller than the bump pitch, and the step positive", file=sys.stderr)
        return 1

    offsets = {"VDD": args.strap_offset, "VSS": args.strap_offset + args.strap_pitch / 2}
    points = {"VDD": [], "VSS": []}
    half = args.pad / 2
    count = int((args.die - args.bump_pitch / 2) // args.bump_pitch) + 1
    for column in range(count):
        for row in range(count):
            x = args.bump_pitch / 2 + column * args.bump_pitch
            y = args.bump_pitch / 2 + row * args.bump_pitch
            rail = "VDD" if (column + row) % 2 == 0 else "VSS"
            for strap in straps(offsets[rail], args.strap_pitch, x - half, x + half):
                if strap - args.strap_width / 2 < 0 or strap + args.strap_width / 2 > args.die:
                    continue
                along = y - half
                while along <= y + half + 1e-9:
                    if 0 <= along <= args.die:
                        points[rail].append((strap, along))
                    along += args.step
    for rail in points:
        if not points[rail]:
            print(f"no feed point for {rail}", file=sys.stderr)
            return 1

    print("# Written by scripts/bump_sources.py " + " ".join(sys.argv[1:]))
    print("# The router's bumps stand in a checkerboard of VDD and VSS at "
          f"{args.bump_pitch:g} um. Each pad,")
    print(f"# {args.pad:g} um square, feeds the M9 straps of its rail that pass "
          f"under it, at points {args.step:g} um apart.")
    print("[power]")
    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        for x, y in points[rail]:
            print(f'  ["M9", {x:.3f}, {y:.3f}],')
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
