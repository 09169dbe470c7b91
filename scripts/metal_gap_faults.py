import os
import sys

import klayout.db as db

# small streams and their DEFs for the faults of scripts/check_metal_gaps.py, each with two shapes on M2 or M3 at
# one gap, and a clean stream with every pair at its limit. the list names each stream and the rule that it must
# fail. a shape of the net VSS is a supply shape, written into the DEF too
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
GDS_LAYERS = {"M2": (20, 0), "M3": (30, 0)}
BACKGROUND = [("M2", (0, 0, 2000, 18), "VSS"), ("M3", (0, 100, 18, 2000), "VSS")]


def stream(name, shapes, background=BACKGROUND):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    for layer, box, net in background + shapes:
        top.shapes(layout.layer(*GDS_LAYERS[layer])).insert(db.Box(*box))
    layout.write(os.path.join(folder, f"{name}.gds"))
    supply = [(layer, box) for layer, box, net in background + shapes if net == "VSS"]
    with open(os.path.join(folder, f"{name}.def"), "w") as definition:
        definition.write(f'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN {name} ;\n'
                         "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 14000 3000 ) ;\n")
        definition.write(f"SPECIALNETS 1 ;\n- VSS + USE GROUND\n")
        for layer, (x1, y1, x2, y2) in supply:
            definition.write(f"  + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
        definition.write(" ;\nEND SPECIALNETS\nEND DESIGN\n")


def shifted(shapes, column):
    return [(layer, (x1 + 2000 * column, y1, x2 + 2000 * column, y2), net) for layer, (x1, y1, x2, y2), net in shapes]


def side(layer, gap):
    return [(layer, (100, 200, 1000, 218), None), (layer, (100, 218 + gap, 1000, 236 + gap), None)]


def tip_to_side(layer, gap, net=None):
    return [(layer, (100, 400, 118, 1000), None), (layer, (118 + gap, 500, 208 + gap, 534 if net else 518), net)]


def tip_to_tip(layer, width, gap):
    return [(layer, (100, 600, 500, 600 + width), None), (layer, (500 + gap, 600, 900, 600 + width), None)]


def corner(layer, dx, dy, net=None):
    return [(layer, (100, 1200, 500, 1218), net), (layer, (500 + dx, 1218 + dy, 900, 1236 + dy), None)]


faults = {
    "side": (side("M2", 17), "M2.S.1"),
    "tip_to_side": (tip_to_side("M3", 24), "M3.S.2"),
    "tip_to_tip": (tip_to_tip("M2", 30, 26), "M2.S.3"),
    "short_tip_to_tip": (tip_to_tip("M3", 18, 30), "M3.S.4-5"),
    "corner": (corner("M2", 10, 10), "M2.S.6"),
    "corner_m3": (corner("M3", 12, 15), "M3.S.6"),
    "supply_corner": (corner("M3", 10, 10, "VSS"), "M3.S.6"),
}
with open(os.path.join(folder, "faults.txt"), "w") as listing:
    for name, (shapes, rule) in faults.items():
        stream(name, shapes)
        listing.write(f"{name} {rule}\n")
    # no M3 at all, and no supply shape: the check cannot judge
    stream("no_m3", [], BACKGROUND[:1])
    listing.write("no_m3 M3:\n")
    stream("no_supply", [], [(layer, box, None) for layer, box, net in BACKGROUND])
    listing.write("no_supply gives_no_supply_shapes\n")

# the clean stream holds the tip-to-side gap of a 34 nm supply pad, which is counted and not judged
cases = [side("M2", 18), tip_to_side("M3", 25), tip_to_tip("M2", 30, 27), tip_to_tip("M3", 18, 31), corner("M2", 12, 16),
         tip_to_side("M3", 21, "VSS")]
stream("clean", [shape for column, case in enumerate(cases) for shape in shifted(case, column + 1)])
