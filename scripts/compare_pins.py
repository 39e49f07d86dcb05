#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# pin coordinates are written to 1 nm
TOLERANCE_UM = 0.0015


def read_pins(path):
    with open(path) as listing:
        rows = list(csv.DictReader(listing, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no pins")
    pins = {}
    for row in rows:
        pins[row["pin"]] = (row["edge"], int(row["order"]), row["layer"], float(row["x_um"]), float(row["y_um"]))
    return pins


def die_width(path):
    units = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                return (numbers[2] - numbers[0]) / units
    raise ValueError(f"{path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_pins")
    parser.add_argument("base_def")
    parser.add_argument("revised_pins")
    parser.add_argument("revised_def")
    arguments = parser.parse_args()

    try:
        base = read_pins(arguments.base_pins)
        revised = read_pins(arguments.revised_pins)
        shift = die_width(arguments.base_def) - die_width(arguments.revised_def)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    for name in sorted(set(base) ^ set(revised)):
        faults.append(f"{name} is in one listing only")
    counts = {}
    for name in sorted(set(base) & set(revised)):
        edge, order, layer, x, y = base[name]
        new_edge, new_order, new_layer, new_x, new_y = revised[name]
        expected_x = x - shift if edge == "east" else x
        if (new_edge, new_order, new_layer) != (edge, order, layer):
            faults.append(f"{name}: {edge} {order} {layer} became {new_edge} {new_order} {new_layer}")
        elif abs(new_x - expected_x) > TOLERANCE_UM or abs(new_y - y) > TOLERANCE_UM:
            faults.append(f"{name}: ({x:.3f}, {y:.3f}) became ({new_x:.3f}, {new_y:.3f}), "
                          f"expected ({expected_x:.3f}, {y:.3f})")
        counts[edge] = counts.get(edge, 0) + 1

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL pins: {len(faults)} differences")
        return 1
    summary = ", ".join(f"{edge} {counts[edge]}" for edge in ("west", "north", "south", "east") if edge in counts)
    print(f"PASS pins: {summary}; west, north and south in place, east in order and moved {shift:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
