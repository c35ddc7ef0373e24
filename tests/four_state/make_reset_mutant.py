#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("out_dir", type=pathlib.Path)
parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parents[2] / "rtl")
parser.add_argument("--file", default="host_if.sv")
parser.add_argument("--register", default="host_ready_reg")
args = parser.parse_args()

# COPY
rtl_out = args.out_dir / "rtl"
if rtl_out.exists():
    shutil.rmtree(rtl_out)
shutil.copytree(args.rtl, rtl_out)

# MUTATION
# The first assignment of the register is its reset branch. Dropping it leaves
# a flop that holds its power-up value through reset.
target = rtl_out / args.file
lines = target.read_text().splitlines(keepends=True)
assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=")
hits = [index for index, line in enumerate(lines) if assignment.match(line)]
if len(hits) < 2:
    sys.exit(f"{target}: {args.register} has {len(hits)} assignments, expected a reset and a load")
removed = lines.pop(hits[0])
target.write_text("".join(lines))
print(f"{target}:{hits[0] + 1}: removed: {removed.strip()}")
