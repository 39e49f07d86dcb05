# A routed netlist and chain list with three scan faults, for the scan shift check to fail on:
# chain 3 skips a flop, chain 9 has a scan input tied low, and chain 12 is listed one flop short.
import argparse
import re
import sys
from pathlib import Path


def instance_pattern(flop):
    name = re.escape("\\" + flop.replace("\\", "") + " ")
    return re.compile(r"(^\s*SDFH\w+\s+" + name + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.M | re.S)


def scan_input(netlist, flop):
    match = instance_pattern(flop).search(netlist)
    if not match:
        sys.exit(f"broken scan: {flop} is not in the netlist")
    return match[2]


def connect_scan_input(netlist, flop, net):
    netlist, count = instance_pattern(flop).subn(lambda match: match[1] + net + match[3], netlist)
    if count != 1:
        sys.exit(f"broken scan: {flop} is in the netlist {count} times")
    return netlist


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--chains", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
arguments = parser.parse_args()

netlist = arguments.netlist.read_text()
lines = arguments.chains.read_text().splitlines()
chains = {}
for line in lines:
    chain, _, flop = line.split()
    chains.setdefault(int(chain), []).append(flop)

# chain 3: flop 101 takes the scan input of flop 100, which drops out of the chain
skipped = chains[3][100]
netlist = connect_scan_input(netlist, chains[3][101], scan_input(netlist, skipped))

# chain 9: flop 50 shifts in a constant
netlist = connect_scan_input(netlist, chains[9][50], "1'b0")

# chain 12: the list leaves out the chain's last flop
dropped = chains[12][-1]
lines = [line for line in lines if not line.endswith(" " + dropped)]

arguments.out.mkdir(parents=True, exist_ok=True)
(arguments.out / "broken_scan.v").write_text(netlist)
(arguments.out / "broken_scan_chains.txt").write_text("\n".join(lines) + "\n")
print(f"broken scan: chain 3 skips {skipped}, chain 9 ties {chains[9][50]} low, chain 12 omits {dropped}")
