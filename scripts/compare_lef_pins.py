#!/usr/bin/env python3
"""LEF pin comparison"""

import re
import sys
from pathlib import Path


def pins(path):
    text = Path(path).read_text()
    found = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    macro = re.search(r"^  SIZE (.*) ;$", text, re.M)
    return found, macro.group(1) if macro else None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef_pins.py BEFORE.lef AFTER.lef")
    before, before_size = pins(sys.argv[1])
    after, after_size = pins(sys.argv[2])
    print(f"compare_lef_pins: {len(before)} pins in {sys.argv[1]}, {len(after)} in {sys.argv[2]}")
    if not before or before_size is None or after_size is None:
        sys.exit("compare_lef_pins: FAIL, no pins or no size read")
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    if before_size != after_size:
        differ.insert(0, f"SIZE {before_size} -> {after_size}")
    if differ:
        sys.exit(f"compare_lef_pins: FAIL, {len(differ)} differ: {', '.join(differ[:10])}")
    print("compare_lef_pins: PASS, every pin's shapes and the macro size are equal")


if __name__ == "__main__":
    main()
