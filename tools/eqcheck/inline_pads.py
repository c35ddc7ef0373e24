#!/usr/bin/env python3
"""Copy a netlist with each sg13g2_IOPadInOut30mA written out as its function in library cells.

eqcheck reads a bidirectional pad cell as a box that the reference cannot pair, and it refuses a module that
drives an inout port. The pad becomes an inverter, a three-state buffer onto the port and an assign from the port,
which is how the reference shows it.
"""
import re
import sys

PAD = re.compile(r"^(\s*)sg13g2_IOPadInOut30mA\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def inline(match):
    indent, name, body = match.groups()
    pins = {pin: net for pin, net in PIN.findall(body)}
    if set(pins) != {"pad", "p2c", "c2p", "c2p_en"}:
        sys.exit(f"inline_pads: {name} has pins {sorted(pins)}")
    base = name.lstrip("\\")
    low = f"\\{base}.enable_low "
    # An escaped name ends at a blank, so every net is followed by one.
    net = {pin: value + " " for pin, value in pins.items()}
    return (f"{indent}wire {low};\n"
            f"{indent}sg13g2_inv_1 \\{base}.enable  (.A({net['c2p_en']}), .Y({low}));\n"
            f"{indent}sg13g2_ebufn_2 \\{base}.drive  (.A({net['c2p']}), .TE_B({low}), .Z({net['pad']}));\n"
            f"{indent}assign {net['p2c']}= {net['pad']};")


source, target = sys.argv[1:3]
text, count = PAD.subn(inline, open(source).read())
if count == 0:
    sys.exit("inline_pads: no bidirectional pad found")
open(target, "w").write(text)
print(f"inline_pads: {count} pads written out")
