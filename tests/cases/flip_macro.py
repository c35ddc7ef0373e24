#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(- u_lane\\\[0\\\]\S*u_tile_ram\S* RM_\S+ \+ \w+ \( -?\d+ -?\d+ \) )N ;")
text, count = pattern.subn(r"\1FN ;", text)
if count != 1:
    sys.exit(f"tile RAM of lane 0 not found in {source}")
open(target, "w").write(text)
