import os
import sys

import klayout.db as db

# M2 and M3 spacing by edge length, after the kit's design rule manual (table "M1-M3 design rules"), measured on
# the merged metal of the whole stream. the flow's deck drops a marker that touches an 18 nm side-to-side gap
# between long edges, which lies beside nearly every wire, and sign-off runs that deck on some windows only, so
# corner-to-corner and tip gaps are measured here over the whole die. M1 is left out: it carries no signal
# routing, and the kit's own cells break its tip and corner rules.
# the DEF names the supply shapes. the platform's grid lands its M2 to M5 via stacks on M3 pads of 90 x 34 nm,
# whose 34 nm ends stand 21 nm from the next signal wire, which the technology LEF's end-of-line rule (edges under
# 25 nm) allows and rule S.2 does not; the flow's stock gcd design has seven such gaps. tip-to-side gaps at a
# supply shape's short edge are therefore counted and printed, not judged; every other gap fails
LAYERS = {"M2": (20, 0), "M3": (30, 0)}
SIDE = 18
TIP_TO_SIDE = 25
TIP_TO_TIP = 27
SHORT_TIP_TO_TIP = 31
CORNER = 20
LONG_EDGE = 36
SHORT_EDGE = 24
SHOWN = 10

gds, definition, report_path, *lefs = sys.argv[1:]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu_nm = layout.dbu * 1000.0

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.net_property_name = "net"
options.lefdef_config.produce_cell_outlines = False
routes = db.Layout()
routes.read(definition, options)
supply_nets = {"VDD", "VSS"}


def nm(value):
    return int(round(value / dbu_nm))


def edge_class(length):
    if length > nm(LONG_EDGE):
        return "long"
    if length >= nm(SHORT_EDGE):
        return "mid"
    return "short"


def required_space(first, second):
    classes = {edge_class(first), edge_class(second)}
    if classes == {"long"}:
        return SIDE, "S.1"
    if "long" in classes:
        return TIP_TO_SIDE, "S.2"
    if classes == {"mid"}:
        return TIP_TO_TIP, "S.3"
    return SHORT_TIP_TO_TIP, "S.4-5"


def place(pair):
    box = pair.bbox()
    return (box.center().x * layout.dbu, box.center().y * layout.dbu)


failures = 0
lines = []
for name, (number, datatype) in LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"FAIL {name}: the layout {gds} has no layer {number}/{datatype}")
        failures += 1
        continue
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL {name}: no shapes on layer {number}/{datatype}")
        failures += 1
        continue
    supply = db.Region()
    for route_index in routes.layer_indexes():
        if routes.get_info(route_index).name.split(".")[0].split(";")[0] != name:
            continue
        shapes = routes.top_cell().begin_shapes_rec(route_index)
        while not shapes.at_end():
            if shapes.shape().property("net") in supply_nets:
                supply.insert(shapes.shape().polygon.transformed(shapes.trans()))
            shapes.next()
    supply = supply.transformed(db.ICplxTrans(routes.dbu / layout.dbu))
    supply.merge()
    if supply.is_empty():
        print(f"FAIL {name}: the DEF {definition} gives no supply shapes")
        failures += 1
        continue
    print(f"{name}: {metal.count()} merged shapes, {supply.count()} of the supply")

    # gaps between facing edges, each judged by the lengths of both whole edges
    found = {}
    facing = metal.space_check(nm(SHORT_TIP_TO_TIP), True, db.Region.Projection)
    for pair in facing.each():
        first, second = pair.first, pair.second
        if first.dx() == 0:
            gap = abs(first.p1.x - second.p1.x)
        else:
            gap = abs(first.p1.y - second.p1.y)
        space, rule = required_space(first.length(), second.length())
        if gap < nm(space):
            found.setdefault(rule, []).append((gap, pair))

    # corners that face each other with no edge overlapping the other in projection
    corners = metal.space_check(nm(CORNER), False, db.Region.Euclidian, None, None, 1)
    for pair in corners.each():
        found.setdefault("S.6", []).append((pair.distance(), pair))

    for rule, limit in (("S.1", SIDE), ("S.2", TIP_TO_SIDE), ("S.3", TIP_TO_TIP), ("S.4-5", SHORT_TIP_TO_TIP), ("S.6", CORNER)):
        # the two pairs of edges at one corner give one gap
        gaps = {}
        for gap, pair in found.get(rule, []):
            x, y = place(pair)
            gaps[(round(x, 4), round(y, 4))] = (gap, x, y, pair)
        gaps = sorted(gaps.values(), key=lambda item: item[:3])
        at_supply = db.Region()
        for gap, x, y, pair in gaps:
            tip = min(pair.first, pair.second, key=lambda edge: edge.length())
            at_supply.insert(tip.bbox().enlarged(1, 1))
        at_supply = {tuple(polygon.bbox().to_s().split()) for polygon in at_supply.interacting(supply).each()}
        judged = []
        counted = []
        for gap, x, y, pair in gaps:
            tip = min(pair.first, pair.second, key=lambda edge: edge.length())
            supply_edge = tuple(tip.bbox().enlarged(1, 1).to_s().split()) in at_supply
            kind = "supply tip" if supply_edge else "signal tip"
            lines.append(f"{name}.{rule}\t{gap * dbu_nm:.2f}\t{x:.3f}\t{y:.3f}\t{pair.first.length() * dbu_nm:.1f}\t"
                         f"{pair.second.length() * dbu_nm:.1f}\t{kind}")
            (counted if rule == "S.2" and supply_edge else judged).append((gap, x, y))
        if counted:
            print(f"NOTE {name}.{rule}: {len(counted)} gaps under {limit} nm at a supply shape, least "
                  f"{counted[0][0] * dbu_nm:.1f} nm, not judged")
        if judged:
            failures += 1
            shown = "; ".join(f"{gap * dbu_nm:.1f} nm at ({x:.3f}, {y:.3f})" for gap, x, y in judged[:SHOWN])
            print(f"FAIL {name}.{rule}: {len(judged)} gaps under {limit} nm: {shown}")
        else:
            print(f"PASS {name}.{rule}: no gap under {limit} nm{' between signal shapes' if counted else ''}")

with open(report_path, "w") as report:
    report.write("rule\tgap_nm\tx_um\ty_um\tedge_nm\tother_edge_nm\tshapes\n")
    report.write("".join(line + "\n" for line in lines))

if failures:
    print(f"check_metal_gaps: {failures} failures in {gds}")
    sys.exit(1)
print(f"check_metal_gaps: all passed in {gds}")
