"""Judges the scope sweep of the functional ECO from the equivalence tool's report: every
compare point that differs must be an intended one, no point may stay undecided, and exactly
the expected number must differ."""
import json
import re
import sys

report_path, exit_path, expected, *patterns = sys.argv[1:]
intended = [re.compile(rf"^{pattern}\$[^:]*:data$") for pattern in patterns]

try:
    with open(report_path) as handle:
        report = json.load(handle)
    code = int(open(exit_path).read())
except (OSError, ValueError) as error:
    sys.exit(f"FAIL cannot read the sweep: {error}")

verdict = report.get("verdict")
if verdict == "EQUIVALENT" and code == 0:
    sys.exit(f"MISS no compare point differs, expected {expected}")
reasons = report.get("reasons") or []
if verdict != "INCONCLUSIVE" or code != 2 or [reason.get("code") for reason in reasons] != ["points-left"]:
    sys.exit(f"FAIL the sweep ended as {verdict} (exit {code}), not as a list of points: {report.get('why')}")

reason = reasons[0]
objects = reason.get("objects") or []
if reason.get("objects_count") != len(objects):
    sys.exit(f"FAIL the report lists {len(objects)} of {reason.get('objects_count')} points")

differs = []
failed = False
for entry in objects:
    state, _, point = entry.partition(" ")
    if state != "differs":
        print(f"MISS {point} is {state}")
        failed = True
    elif not any(pattern.match(point) for pattern in intended):
        print(f"MISS {point} differs and is not an intended point")
        failed = True
    else:
        differs.append(point)

print(f"FIGURE scope_points_differing {len(differs)}")
if len(differs) != int(expected):
    print(f"MISS {len(differs)} intended points differ, expected {expected}")
    failed = True
if failed:
    sys.exit(1)
print("Scope check PASS: only the intended points differ, every other point is proved equal")
