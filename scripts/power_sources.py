#!/usr/bin/env python3
"""Print the [power] sources of signoff/betony_pi.toml from the M9 straps of a layout's DEF.

The chip's grid above is taken as horizontal straps of each rail every 50 um, VDD and VSS 25 um apart,
joined to every M9 strap of their rail that they cross. Usage: power_sources.py DEF
"""
import re
import sys

CHIP_PITCH = 50.0
FIRST_ROW = {"VDD": 25.0, "VSS": 50.0}


def m9_straps(path):
    units = None
    straps = {"VDD": set(), "VSS": set()}
    net = None
    in_special = False
    height = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                height = numbers[3]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                named = re.match(r"\s*-\s+(\S+)", line)
                if named:
                    net = named.group(1)
                stripe = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+)", line)
                if stripe and net in straps:
                    x0, y0, x1, y1 = (int(v) for v in stripe.groups()[1:])
                    if x0 != x1:
                        sys.exit(f"{path}: M9 strap of {net} is not vertical: {line.strip()}")
                    straps[net].add((x0, min(y0, y1), max(y0, y1)))
    if units is None or height is None:
        sys.exit(f"{path}: no UNITS or DIEAREA line")
    for net, found in straps.items():
        if not found:
            sys.exit(f"{path}: no M9 strap of {net}")
    return units, height / units, straps


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    units, height, straps = m9_straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        points = []
        for x, low, high in sorted(straps[net]):
            y = FIRST_ROW[net]
            while y < height:
                if low / units <= y <= high / units:
                    points.append(f'["M9", {x / units:.3f}, {y:.3f}]')
                y += CHIP_PITCH
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
