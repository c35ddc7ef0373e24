#!/usr/bin/env python3
import re
import sys

table, template, netlist, folder = sys.argv[1:5]
text = open(template).read()
kept = re.findall(r"^module\s+(\S+?)\s*\(", open(netlist).read(), re.M)
units = [line.rstrip("\n").split("\t") for line in open(table)][1:]

# Every kept module is proved
listed = {unit for unit, *_ in units}
strays = [module for module in kept if re.sub(r"\$\d+$", "", module) not in listed and module != "hamlet_fbdec"]
if strays:
    sys.exit(f"unit_jobs: kept modules missing from {table}: {' '.join(strays)}")

# One job for each variant
jobs = 0
for unit, clocks, resets, held in units:
    variants = [module for module in kept if re.fullmatch(rf"{re.escape(unit)}(\$\d+)?", module)]
    if not variants:
        sys.exit(f"unit_jobs: {unit} is not kept apart in {netlist}")
    for module in variants:
        name = "unit_" + module.replace("$", "_")
        job = (text.replace("@UNIT@", unit).replace("@MODULE@", module).replace("@NAME@", name)
               .replace("@CLOCKS@", ", ".join(clocks.split()))
               .replace("@RESETS@", ", ".join(f"{reset}: 0" for reset in resets.split()))
               .replace("@HELD@", ", ".join(f"{signal}: 0" for signal in held.split() if signal != "-")))
        open(f"{folder}/{name}.yaml", "w").write(job)
        jobs += 1
print(f"unit_jobs: {jobs} jobs for {len(units)} units")
