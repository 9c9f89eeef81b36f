"""Writes the low-power stepping's design description: the production revision's, with the RTL
and the testbench taken from the stepping's patched copy, and the stepping's flow (or the flow
configuration given third). The clocks and the testbench runs are the production revision's."""
import json
import sys

source, copy = sys.argv[1], sys.argv[2]
config = sys.argv[3] if len(sys.argv) > 3 else "lp/config.mk"
with open(source) as handle:
    design = json.load(handle)
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["flow"] = {"config": config, "sdc": ["eco/func.sdc"]}

json.dump(design, sys.stdout, indent=2)
print()
