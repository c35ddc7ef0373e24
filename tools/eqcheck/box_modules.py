#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
modules = sys.argv[3:]
text = open(source).read()
kept = "|".join(re.escape(module) for module in modules)

# Bodies of the kept units
body = re.compile(rf"^module\s+(?:{kept})(?:\$\d+)?\s*\(.*?^endmodule[ \t]*\n", re.S | re.M)
text, bodies = body.subn("", text)

# Synthesis writes a unit that came out unlike at its places in variants (decode_lane$1, ..), all with the ports of
# the text. Every instance takes the plain module name, so that it pairs with the box of the reference.
instance = re.compile(rf"^(\s*)({kept})(?:\$\d+)?(\s+\S+\s*\()", re.M)
counts = dict.fromkeys(modules, 0)


def rename(match):
    indent, module, rest = match.groups()
    counts[module] += 1
    return f"{indent}{module}{rest}"


text = instance.sub(rename, text)
missing = [module for module, count in counts.items() if count == 0]
if missing:
    sys.exit(f"box_modules: no instance of {' '.join(missing)}")
open(target, "w").write(text)
print(f"box_modules: {bodies} bodies dropped, {sum(counts.values())} instances of {len(modules)} modules left as boxes")
