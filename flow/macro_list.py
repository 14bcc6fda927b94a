#!/usr/bin/env python3
# Macro list without withdrawn shapes

import argparse
import pathlib
import re
import sys

WITHDRAWN = re.compile(r"256x128")

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, type=pathlib.Path)
parser.add_argument("--output", required=True, type=pathlib.Path)
args = parser.parse_args()

lef_dir = args.platform / "lef"
lib_dir = args.platform / "lib" / "NLDM"

# collect every block macro that the kit ships with both views
kept = []
removed = []
for lef in sorted(lef_dir.glob("*.lef")):
    text = lef.read_text()
    names = re.findall(r"^MACRO\s+(\S+)\s*$(?:(?!^END).)*?^\s*CLASS\s+BLOCK\b", text, re.M | re.S)
    for name in names:
        lib = lib_dir / f"{name}.lib"
        if WITHDRAWN.search(name):
            removed.append(name)
        elif not lib.exists():
            print(f"macro_list: {name} has no Liberty view, left out")
        else:
            kept.append((name, lef, lib))

if not kept:
    sys.exit(f"macro_list: no block macro found under {args.platform}")

for name in removed:
    print(f"macro_list: {name} withdrawn, removed")
print(f"macro_list: {len(kept)} macros listed")

# write the list as a make fragment
args.output.parent.mkdir(parents=True, exist_ok=True)
lines = [f"# Macros of {args.platform} without {', '.join(removed) or 'withdrawn shapes'}"]
lines.append("export CROP_MACROS = " + " ".join(name for name, _, _ in kept))
lines.append("export ADDITIONAL_LEFS += " + " ".join(str(lef) for _, lef, _ in kept))
lines.append("export ADDITIONAL_LIBS += " + " ".join(str(lib) for _, _, lib in kept))
args.output.write_text("\n".join(lines) + "\n")
print(f"macro_list: wrote {args.output}")
