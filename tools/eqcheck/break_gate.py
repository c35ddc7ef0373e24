#!/usr/bin/env python3
"""Copy a netlist with one functional gate changed, for a run of the equivalence check that must fail.

The first sg13g2_xor2_1 becomes sg13g2_xnor2_1, which gives the complement on its output pin Y (X on the XOR),
so the copy differs wherever that gate is seen. Another instance can be named as the third argument.
"""
import re
import sys

source, target = sys.argv[1:3]
wanted = sys.argv[3] if len(sys.argv) > 3 else r"\S+"
text = open(source).read()

gate = re.compile(rf"^(\s*)sg13g2_xor2_1(\s+)({wanted})(\s*\()", re.M)
match = gate.search(text)
if match is None:
    sys.exit("break_gate: no sg13g2_xor2_1 to change")
indent, space, name, rest = match.groups()
end = text.index(");", match.end())
body = text[match.end():end]
if body.count(".X(") != 1:
    sys.exit(f"break_gate: {name} has no single output pin X")
body = body.replace(".X(", ".Y(")
text = text[:match.start()] + f"{indent}sg13g2_xnor2_1{space}{name}{rest}" + body + text[end:]

open(target, "w").write(text)
print(f"break_gate: {name} changed from sg13g2_xor2_1 to sg13g2_xnor2_1")
