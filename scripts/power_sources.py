#!/usr/bin/env python3
"""Print the [power] feed points of signoff/avesta_engine.toml.

The plan feeds each supply where its met5 straps meet the west and east die edges. flow/pdn.tcl lays the straps at
a pitch of 27.2 um across the die; this script lists both ends of each strap, 0.8 um inside the die edge, from the
first strap's center, the pitch and the strap count per net as the final database gives them.
"""
import argparse


def points(first_y, pitch, count, width):
    result = []
    for index in range(count):
        y = round(first_y + index * pitch, 3)
        for x in (0.8, round(width - 0.8, 3)):
            result.append(f'["met5", {x}, {y}]')
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--pitch", type=float, default=27.2)
    parser.add_argument("--vpwr", type=float, nargs=2, metavar=("FIRST_Y", "COUNT"), required=True)
    parser.add_argument("--vgnd", type=float, nargs=2, metavar=("FIRST_Y", "COUNT"), required=True)
    args = parser.parse_args()
    print("[power]")
    for name, (first_y, count) in (("VPWR", args.vpwr), ("VGND", args.vgnd)):
        listed = points(first_y, args.pitch, int(count), args.die_width)
        print(f"sources.{name} = [" + ", ".join(listed) + "]")


if __name__ == "__main__":
    main()
