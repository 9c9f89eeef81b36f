"""The outline and pins of one abstract against another's: the macro's size, and each pin's
direction, use, layers and shapes. Obstructions and everything else may differ.

python3 handoff/compare_lef.py REFERENCE.lef CANDIDATE.lef"""
import re
import sys


def read(path):
    size, pins, pin, macros = None, {}, None, 0
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pins[pin].sort()
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE", "LAYER", "RECT"):
            pins[pin].append(" ".join(words[:1] + [re.sub(r"\.?0+$", "", word) if "." in word else word for word in words[1:]]))
    if macros != 1 or size is None or not pins:
        sys.exit(f"FAIL {path}: expected one macro with a size and pins, read {macros} macros and {len(pins)} pins")
    return size, pins


reference_path, candidate_path = sys.argv[1], sys.argv[2]
reference_size, reference_pins = read(reference_path)
candidate_size, candidate_pins = read(candidate_path)
failures = 0
if candidate_size == reference_size:
    print(f"ok outline {candidate_size[0]} x {candidate_size[1]} um, as {reference_path}")
else:
    print(f"FAIL outline {candidate_size} against {reference_size}")
    failures += 1
missing = sorted(set(reference_pins) - set(candidate_pins))
extra = sorted(set(candidate_pins) - set(reference_pins))
changed = sorted(name for name in set(reference_pins) & set(candidate_pins) if reference_pins[name] != candidate_pins[name])
for label, names in (("missing", missing), ("added", extra), ("changed", changed)):
    if names:
        print(f"FAIL {len(names)} pins {label}, such as {names[0]}")
        failures += 1
if not (missing or extra or changed):
    print(f"ok {len(candidate_pins)} pins with the same direction, use, layers and shapes")
if failures:
    sys.exit(1)
print("HANDOFF CHECK PASS")
