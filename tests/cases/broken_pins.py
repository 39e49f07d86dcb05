#!/usr/bin/env python3
import csv
import sys

# a pin listing that the comparison must fail: two east pins trade places and one north pin moves
with open(sys.argv[1]) as listing:
    reader = csv.DictReader(listing, delimiter="\t")
    fields = reader.fieldnames
    rows = list(reader)
east = [row for row in rows if row["edge"] == "east"]
east[0]["pin"], east[1]["pin"] = east[1]["pin"], east[0]["pin"]
north = next(row for row in rows if row["edge"] == "north")
north["x_um"] = f"{float(north['x_um']) + 0.108:.3f}"
with open(sys.argv[2], "w", newline="") as listing:
    writer = csv.DictWriter(listing, fieldnames=fields, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
