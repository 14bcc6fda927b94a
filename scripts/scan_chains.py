#!/usr/bin/env python3
"""Scan chain trace of a flat netlist"""

import argparse
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$")
OUTPUTS = {"Y", "QN", "H", "L", "GCLK"}


def parse(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split(";")
    drivers = {}
    flops = []
    for statement in body:
        match = ASSIGN.match(statement)
        if match:
            drivers[match.group(1)] = ("assign", "", {"A": match.group(2)})
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (master, name, connections)
        if master.startswith("SDFH"):
            flops.append(name)
    return drivers, flops


def trace(chain, drivers):
    """Walk from scan_out back to scan_in, counting flops and inversions."""
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    seen = []
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        master, name, pins = drivers[net]
        if master.startswith("SDFH"):
            length += 1
            inversions += 1
            seen.append(name)
            net = pins.get("SI", "")
        elif master == "assign" or re.match(r"(BUF|HB)", master):
            net = pins["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain}: {name} ({master}) stands in the chain")
        if length > 100000:
            raise ValueError(f"chain {chain}: loop")
    return length, inversions, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    drivers, flops = parse(args.netlist)
    if not flops:
        print(f"scan_chains: no SDFH flop in {args.netlist}")
        return 1

    # trace every chain
    chained = {}
    failed = False
    for chain in range(CHAINS):
        try:
            length, inversions, members = trace(chain, drivers)
        except ValueError as error:
            print(f"scan_chains: {error}")
            failed = True
            continue
        for name in members:
            if name in chained:
                print(f"scan_chains: {name} is in chains {chained[name]} and {chain}")
                failed = True
            chained[name] = chain
        print(f"chain {chain} length {length} inversions {inversions}")

    # account for every scan flop
    loose = [name for name in flops if name not in chained]
    if loose:
        print(f"scan_chains: {len(loose)} of {len(flops)} scan flops in no chain, first {loose[0]}")
        failed = True
    print(f"flops {len(flops)} chained {len(chained)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
