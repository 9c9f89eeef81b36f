"""Writes the production revision's design description: design.json with the RTL and the
testbench taken from the patched copy."""
import json
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    design = json.load(handle)
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
