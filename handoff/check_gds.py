import os
import re
import sys

import klayout.db as db


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


gds_file, lef_file = os.environ["CHECK_GDS"], os.environ["CHECK_LEF"]
allowed_empty = re.compile(os.environ["CHECK_GDS_ALLOW_EMPTY"])

# OUTLINE AND PINS FROM THE ABSTRACT
try:
    lef = open(lef_file).read()
except OSError as error:
    fail(f"the abstract could not be read: {error}")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
pins = re.findall(r"^\s*PIN\s+(\S+)", lef, re.M)
if not size or not pins:
    fail("the abstract has no SIZE or no PIN")
width, height = float(size.group(1)), float(size.group(2))

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"the GDS could not be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["fde"]:
    fail(f"the GDS has the top cells {tops}, not fde alone")
top = layout.top_cell()
box = top.dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    fail(f"the GDS spans {box}, the abstract 0 0 {width} {height}")

labels = set()
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(db.Shapes.STexts):
        labels.add(shape.text_string)
unlabelled = [pin for pin in pins if pin not in labels]
if unlabelled:
    fail(f"{len(unlabelled)} pins of the abstract have no label in the GDS, such as {unlabelled[:5]}")

empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
unexpected = [name for name in empty if not allowed_empty.fullmatch(name)]
if unexpected:
    fail(f"cells without layout: {unexpected}")

print(f"ok   GDS top cell fde, {box.width():.2f} x {box.height():.2f} um, labels for all {len(pins)} pins")
print(f"ok   cells without layout, as allowed: {' '.join(empty)}")
print("HANDOFF CHECK PASS GDS")
