"""Writes the speed grade's design description: the production revision's, with clk at the
grade's period in the description and in every testbench run, and the grade's flow and
constraints."""
import json
import sys

source, period_ns = sys.argv[1], float(sys.argv[2])
with open(source) as handle:
    design = json.load(handle)

for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns
design["bench"]["plusargs"] = [f"{run} +period_ns={period_ns:g}" for run in design["bench"]["plusargs"]]
design["flow"] = {"config": "grade/config.mk", "sdc": ["grade/func.sdc"]}

json.dump(design, sys.stdout, indent=2)
print()
