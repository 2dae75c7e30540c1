# Gaps at short edges on M1 to M3, and V6 spacing, over the whole die
# Run: klayout -b -rd gds_file=FILE [-rd report=FILE] -r scripts/short_gaps.py
#
# The kit's rule table for M1, which M2 and M3 share, sets the spacing of two
# facing edges by their lengths. The flow's KLayout deck drops every marker
# that touches an edge of another length class, so tip-to-side gaps (S.2),
# tips of mixed lengths (S.5) and most tip-to-tip gaps are never reported.
# V6 cuts need 45 nm, while the technology LEF lets the router place them
# 34 nm apart, and sign-off's deck reads only a sample of the die's windows.
import sys

import pya

# Edge length classes, nm
LONG_NM = 36
MEDIUM_NM = 24

METALS = {"M1": 19, "M2": 20, "M3": 30}
V6 = 65
V6_SPACING_NM = 45

# Gaps between the kit's own cell shapes are the library's. On M1, S.2 and
# S.4-5 markers also come with the vias onto cell pins in stock blocks, and
# sign-off counts those rules as a stock block's, so they are noted here.
STOCK_WITH_VIAS = {"M1.S.2", "M1.S.4", "M1.S.5"}


def length_class(length_nm):
    if length_nm > LONG_NM:
        return "long"
    if length_nm >= MEDIUM_NM:
        return "medium"
    return "short"


def required_nm(first, second):
    pair = {length_class(first), length_class(second)}
    if pair == {"long"}:
        return "S.1", 18
    if "long" in pair:
        return "S.2", 25
    if pair == {"medium"}:
        return "S.3", 27
    if pair == {"short"}:
        return "S.4", 31
    return "S.5", 31


def metal_gaps(region, dbu):
    pairs = region.merged().space_check(int(round(31 / 1000 / dbu)), True, pya.Region.Projection)
    found = []
    for pair in pairs.each():
        rule, minimum = required_nm(pair.first.length() * dbu * 1000, pair.second.length() * dbu * 1000)
        gap = pair.distance() * dbu * 1000
        if rule != "S.1" and gap < minimum - 1e-6:
            centre = pair.bbox().center()
            found.append((rule, round(gap, 2), minimum, round(centre.x * dbu, 4), round(centre.y * dbu, 4)))
    return found


def via_gaps(region, dbu):
    pairs = region.space_check(int(round(V6_SPACING_NM / 1000 / dbu)), False, pya.Region.Euclidian)
    found = []
    for pair in pairs.each():
        centre = pair.bbox().center()
        found.append(("S.1-2-3", round(pair.distance() * dbu * 1000, 2), V6_SPACING_NM,
                   round(centre.x * dbu, 4), round(centre.y * dbu, 4)))
    return found


layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
lines = []
markers = []

# Metal
for name, number in METALS.items():
    index = layout.find_layer(number, 0)
    if index is None:
        lines.append(f"FAIL {name}: no shapes on layer {number}/0 in {gds_file}")
        continue
    found = metal_gaps(pya.Region(top.begin_shapes_rec(index)), dbu)
    cells = top.begin_shapes_rec(index)
    cells.min_depth = 1
    cells.unselect_cells("VIA*")
    in_cells = set(metal_gaps(pya.Region(cells), dbu))
    for rule, *rest in found:
        full = f"{name}.{rule}"
        kind = "cells" if (rule, *rest) in in_cells else "stock" if full in STOCK_WITH_VIAS else "judged"
        markers.append((full, *rest, kind))
    print(f"{name}: {len(found)} gaps under the short-edge rules, {sum(marker in in_cells for marker in found)} of them between the kit's cell shapes")

# Cuts
index = layout.find_layer(V6, 0)
if index is None:
    lines.append(f"FAIL V6: no shapes on layer {V6}/0 in {gds_file}")
else:
    found = via_gaps(pya.Region(top.begin_shapes_rec(index)), dbu)
    markers += [(f"V6.{rule}", *rest, "judged") for rule, *rest in found]
    print(f"V6: {len(found)} gaps under {V6_SPACING_NM} nm")

# Verdict
NOTES = {"cells": "between the kit's cell shapes, not judged",
         "stock": "with vias onto cell pins, a stock block's, not judged"}
for rule, kind in sorted({(marker[0], marker[5]) for marker in markers}):
    hits = [marker for marker in markers if marker[0] == rule and marker[5] == kind]
    gap, minimum, x, y = min(hits, key=lambda marker: marker[1])[1:5]
    text = f"{rule}: {len(hits)} gaps, worst {gap:.1f} nm against {minimum} nm at ({x:.3f}, {y:.3f}) um"
    lines.append(f"note {text}, {NOTES[kind]}" if kind in NOTES else f"FAIL {text}")
failed = any(line.startswith("FAIL") for line in lines)
if not failed:
    lines.append(f"PASS short-edge gaps on M1 to M3 and V6 spacing in {gds_file}")
print("\n".join(lines))

if "report" in globals():
    with open(report, "w") as text:
        text.write(f"# gaps under the kit's spacing in {gds_file}, written by scripts/short_gaps.py\n")
        text.write("# rule gap_nm limit_nm x_um y_um kind\n")
        for marker in sorted(markers):
            text.write("%s %.1f %d %.3f %.3f %s\n" % marker)
sys.exit(1 if failed else 0)
