#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("--kind", choices=["scd", "reset"], default="scd")
parser.add_argument("--index", type=int, default=100, help="which linked scan flop, in netlist order")
args = parser.parse_args()

text = args.netlist.read_text()
instance = re.compile(r"\b(sg13g2_sdf\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.DOTALL)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

flops = []
for match in instance.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    if "SCD" in pins and "Q" in pins:
        flops.append((match, match.group(2).strip(), pins))
owner = {pins["Q"]: name for _, name, pins in flops}
by_name = {name: pins for _, name, pins in flops}

# Flop B whose scan input is the output of flop A, which in turn follows flop X.
linked = [(match, name, pins) for match, name, pins in flops
          if pins["SCD"] in owner and by_name[owner[pins["SCD"]]]["SCD"] in owner]
if len(linked) <= args.index:
    sys.exit(f"{args.netlist}: only {len(linked)} scan flops follow two others directly")
match, name, pins = linked[args.index]
block = match.group(0)

# MUTATION
# scd: B takes its scan input from X, so A is left out of the chain.
# reset: B's reset is tied active, as if its test-mode reset bypass were missing.
if args.kind == "scd":
    old, new = pins["SCD"], by_name[owner[pins["SCD"]]]["SCD"]
    ending = " " if new.startswith("\\") else ""
    changed = re.sub(r"\.SCD\s*\(\s*" + re.escape(old) + r"\s*\)", lambda _: f".SCD({new}{ending})", block)
else:
    old, new = pins["RESET_B"], "1'b0"
    changed = re.sub(r"\.RESET_B\s*\(\s*" + re.escape(old) + r"\s*\)", lambda _: f".RESET_B({new})", block)
if changed == block:
    sys.exit(f"{name}: connection not changed")
args.out.write_text(text[:match.start()] + changed + text[match.end():])
print(f"{name}: {args.kind} {old} -> {new}")
