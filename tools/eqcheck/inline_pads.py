#!/usr/bin/env python3
"""Copy a netlist with the pad cells that carry logic written out as their function, and without the bond pads
of the layout, which are metal only and sit on the port nets.

eqcheck reads a bidirectional pad cell as a box that the reference cannot pair, and it refuses a module that
drives an inout port. The pad becomes an inverter, a three-state buffer onto the port and an assign from the port,
which is how the reference shows it.

An input pad is a box to eqcheck too, and a box output is a free input of the check, so a constant or the reset
on a port would stop at the pad. Scan insertion hangs the scan enable of every flop and the select of the scan-out
muxes on the test_mode and scan_en pads, so those two pads become an assign from their port, in the reference
(--inputs-only) as in the netlist. The other input pads stay boxes, because a proof with all of them written out
had not ended after 30 minutes.
"""
import re
import sys

INOUT = re.compile(r"^(\s*)sg13g2_IOPadInOut30mA\s+(\S+)\s*\((.*?)\);", re.S | re.M)
INPUT = re.compile(r"^(\s*)sg13g2_IOPadIn\s+(\\u_pad_(?:test_mode|scan_en)\.u_cell)\s*\((.*?)\);", re.S | re.M)
BOND = re.compile(r"^\s*bondpad_70x70\s+\S+\s*\(.*?\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def pins_of(name, body, expected):
    pins = {pin: net for pin, net in PIN.findall(body)}
    if set(pins) != expected:
        sys.exit(f"inline_pads: {name} has pins {sorted(pins)}")
    # An escaped name ends at a blank, so every net is followed by one.
    return {pin: value + " " for pin, value in pins.items()}


def inline_inout(match):
    indent, name, body = match.groups()
    net = pins_of(name, body, {"pad", "p2c", "c2p", "c2p_en"})
    base = name.lstrip("\\")
    low = f"\\{base}.enable_low "
    return (f"{indent}wire {low};\n"
            f"{indent}sg13g2_inv_1 \\{base}.enable  (.A({net['c2p_en']}), .Y({low}));\n"
            f"{indent}sg13g2_ebufn_2 \\{base}.drive  (.A({net['c2p']}), .TE_B({low}), .Z({net['pad']}));\n"
            f"{indent}assign {net['p2c']}= {net['pad']};")


def inline_input(match):
    indent, name, body = match.groups()
    net = pins_of(name, body, {"pad", "p2c"})
    if not net["p2c"].strip():
        return ""
    return f"{indent}assign {net['p2c']}= {net['pad']};"


inputs_only = sys.argv[1] == "--inputs-only"
source, target = sys.argv[1 + inputs_only:3 + inputs_only]
text = open(source).read()
inouts = 0
if not inputs_only:
    text, inouts = INOUT.subn(inline_inout, text)
    if inouts == 0:
        sys.exit("inline_pads: no bidirectional pad found")
text, inputs = INPUT.subn(inline_input, text)
text, bonds = BOND.subn("", text)
if inputs != 2:
    sys.exit(f"inline_pads: {inputs} of the test_mode and scan_en pads found")
open(target, "w").write(text)
print(f"inline_pads: {inouts} bidirectional and {inputs} input pads written out, {bonds} bond pads left out")
