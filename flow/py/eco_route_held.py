# ============================================================================
# eco_route_held.py
# One attempt of the ECO's held route, in a session of its own
# ============================================================================
#
# Run by flow/py/eco_top.py in OpenROAD's Python for the held route (make
# eco ECO_ROUTE=held, doc/eco.rst, section 2.5), on the patch's database
# after the incremental global route:
#
#   IN          the patch's database, changed nets with guides and no wire
#   CHANGED     names of the nets whose connections changed
#   GIVEN_BACK  names of unchanged nets that this attempt routes with their
#               start wire and guides over it, instead of holding them
#   LAST        1 on the last attempt
#   OUT, REPORT, DRC, ANTENNA, CRITICAL_NETS, HALO_UM, ROUTING_LAYERS,
#   CLOCK_LAYERS, LAYER_ADJUSTMENTS
#
# Every other unchanged start net stands as special wiring, which the
# router keeps clear of and never moves, and the trunk is held with its
# rule. The router keeps the design that it reads at its first call for the
# rest of a session: held nets given back inside one session stopped it
# with DRT-0218 on 220 nets in run E24 (and 142 in E25), so each attempt
# reads the database anew and gives its nets back before the router's first
# call. An attempt that leaves markers beside routed nets names the held
# nets on and near them, and ends without writing OUT unless it is the
# last; the next attempt gives them back too.

import json
import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    sys.exit(f"eco_route_held: {message}")


tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN"])
block = design.getBlock()


def tcl(command):
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ return \"ERROR: $message\" }}")
    if result.startswith("ERROR: "):
        fail(f"{command.split()[0]} failed: {result[7:]}")
    return result


def trunk(net):
    rule = net.getNonDefaultRule()
    return rule is not None and rule.getName() == "trunk"


def names_in(variable):
    path = os.environ.get(variable, "")
    if not path:
        return set()
    if not os.path.exists(path):
        fail(f"no file {path} for {variable}")
    return set(open(path).read().split())


report = {}
changed_nets = names_in("CHANGED")
given_back = names_in("GIVEN_BACK")
last = os.environ.get("LAST", "0") == "1"

tcl(f"set_routing_layers -signal {os.environ['ROUTING_LAYERS']} -clock {os.environ['CLOCK_LAYERS']}")
adjustments = os.environ["LAYER_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("source flow/tcl/trunk_hold.tcl")
tcl("source flow/tcl/signal_hold.tcl")
tcl("hold_trunk [trunk_nets]")

# Every start net whose connections did not change is held, so that the
# router routes the changed nets alone and moves no neighbour. With the
# trunk alone held, sign-off counted 3,274 nets rerouted in run E15,
# against the 2,270 whose connections changed and the target's 2,433.
design.evalTclString("set ::eco_hold_names {}")
design.evalTclString("set ::eco_given_back {}")
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed_nets or trunk(net) or net.getWire() is None \
            or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getName() in given_back:
        design.evalTclString(f"lappend ::eco_given_back {{{net.getName()}}}")
    else:
        design.evalTclString(f"lappend ::eco_hold_names {{{net.getName()}}}")
held_names = set(design.evalTclString("join $::eco_hold_names \\n").split("\n")) - {""}

# HOLD_AS=wire (the default) keeps each held net's start wire as ordinary
# wiring and takes its guides away, so that the router routes only the
# nets that have guides and keeps clear of the others' wires. HOLD_AS=
# special stands them as special wiring instead: its router left 39
# markers beside routed nets in E25 and E26, and 30 or more after giving
# 226 to 621 nets back (E26, E27), where E23, whose router read the start
# wires as ordinary wiring (see below), ended clean.
hold_as = os.environ.get("HOLD_AS", "wire")
if hold_as == "special":
    tcl("set ::eco_held [hold_signals [lmap name $::eco_hold_names {[ord::get_db_block] findNet $name}]]")
    report["unchanged_nets_held"] = int(design.evalTclString("return $::eco_held"))
elif hold_as == "wire":
    tcl("foreach name $::eco_hold_names { [[ord::get_db_block] findNet $name] clearGuides }")
    report["unchanged_nets_held"] = int(design.evalTclString("llength $::eco_hold_names"))
else:
    fail(f"HOLD_AS is {hold_as}, not wire or special")
# A given-back net keeps its start wire, with guides over it gcell by gcell
# and over its pins, and the router may move it within them.
tcl("foreach name $::eco_given_back { set net [[ord::get_db_block] findNet $name]; $net clearGuides; "
    "guides_from_wire $net }")
report["unchanged_nets_given_back"] = len(given_back)

# Release 1.0's paths lose slack to the capacitance of new wires in the
# tracks beside their nets: E21 read +0.459 ns on request_address[9]
# (+0.85 in release 1.0), whose nets gained 3% to 50% of wire capacitance
# with the same pins, against the target's +0.517. The held nets of paths
# below the critical slack keep the neighbouring tracks free on Metal3 to
# Metal5. Halos on Metal2 too (beside segments of 3 um or more) left 48
# shorts at new cells' pins in run E24, whose access points lay beside
# such segments.
HALO_LAYERS = ("Metal3", "Metal4", "Metal5")


def wire_boxes(net):
    # (layer name, box) of each segment and via of a net's wire; a via's
    # box stands on both of its layers
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for layer in (via.getBottomLayer(), via.getTopLayer()):
                    found.append((layer.getName(), box, True))
            else:
                found.append((shape.getTechLayer().getName(), box, False))
    return found


# The halos of the nets of release 1.0's paths below the critical slack:
# in the held-as-wire route, routing obstructions in strips from the
# layer's spacing (0.21 um) to HALO_UM (0.30 um) beside each of their
# Metal3 to Metal5 segments, so that no new wire takes the neighbouring
# track; stretches where a start shape already lies within the spacing of
# a strip are left out, since the router would mark the start shape. In
# the held-as-special route, boxes wider by HALO_UM on the held wires, as
# in E24 to E27.
obstructions = []
if os.environ.get("CRITICAL_NETS"):
    critical = [name for name in names_in("CRITICAL_NETS") if name in held_names]
    units = block.getDbUnitsPerMicron()
    halo = round(float(os.environ.get("HALO_UM", "0.30")) * units)
    if hold_as == "special":
        design.evalTclString("set ::eco_critical {}")
        for name in sorted(critical):
            design.evalTclString(f"lappend ::eco_critical {{{name}}}")
        tcl(f"set ::eco_halos [halo_signals $::eco_critical {{Metal3 Metal4 Metal5}} {halo}]")
        report["halo_boxes"] = int(design.evalTclString("return $::eco_halos"))
    else:
        spacing = round(0.21 * units)
        BIN = 10000
        occupied = {}
        def occupy(layer, box):
            for gx in range(box[0] // BIN, box[2] // BIN + 1):
                for gy in range(box[1] // BIN, box[3] // BIN + 1):
                    occupied.setdefault((layer, gx, gy), []).append(box)
        for net in block.getNets():
            for layer, box, is_via in wire_boxes(net):
                if layer in HALO_LAYERS:
                    occupy(layer, box)
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()] if via else []
                    else:
                        layers = [sbox.getTechLayer().getName()]
                    for layer in layers:
                        if layer in HALO_LAYERS:
                            occupy(layer, box)
        # The routers' patches, which the wire's path shapes leave out: with
        # them left out, 82 strips of E28 overlapped a start net's patch on
        # Metal3 and Metal4, and the router, which cannot move a net without
        # guides, kept marking them to its last pass.
        patches = design.evalTclString(
            "set found {}; foreach net [[ord::get_db_block] getNets] { set wire [$net getWire]; "
            "if {$wire eq {NULL}} continue; foreach patch [wire_patches $wire] { lassign $patch layer x1 y1 x2 y2; "
            "lappend found [$layer getName] $x1 $y1 $x2 $y2 } }; return $found").split()
        for index in range(0, len(patches), 5):
            layer = patches[index]
            if layer in HALO_LAYERS:
                occupy(layer, tuple(int(value) for value in patches[index + 1:index + 5]))
        report["start_patches_on_halo_layers"] = sum(1 for index in range(0, len(patches), 5)
                                                     if patches[index] in HALO_LAYERS)
        tech_layers = {name: block.getDataBase().getTech().findLayer(name) for name in HALO_LAYERS}
        horizontal = {name: layer.getDirection() == "HORIZONTAL" for name, layer in tech_layers.items()}
        min_piece = round(0.5 * units)
        for name in sorted(critical):
            for layer, box, is_via in wire_boxes(block.findNet(name)):
                if is_via or layer not in HALO_LAYERS:
                    continue
                x1, y1, x2, y2 = box
                if horizontal[layer]:
                    strips = [(x1, y2 + spacing, x2, y2 + halo), (x1, y1 - halo, x2, y1 - spacing)]
                else:
                    strips = [(x2 + spacing, y1, x2 + halo, y2), (x1 - halo, y1, x1 - spacing, y2)]
                for sx1, sy1, sx2, sy2 in strips:
                    # the strip's free stretches along the layer's direction
                    lo, hi = (sx1, sx2) if horizontal[layer] else (sy1, sy2)
                    cuts = []
                    seen = set()
                    for gx in range((sx1 - spacing) // BIN, (sx2 + spacing) // BIN + 1):
                        for gy in range((sy1 - spacing) // BIN, (sy2 + spacing) // BIN + 1):
                            for other in occupied.get((layer, gx, gy), []):
                                if other in seen:
                                    continue
                                seen.add(other)
                                ox1, oy1, ox2, oy2 = other
                                if ox1 < sx2 + spacing and ox2 > sx1 - spacing and oy1 < sy2 + spacing \
                                        and oy2 > sy1 - spacing:
                                    cuts.append((ox1 - spacing, ox2 + spacing) if horizontal[layer]
                                                else (oy1 - spacing, oy2 + spacing))
                    start = lo
                    for cut_lo, cut_hi in sorted(cuts) + [(hi, hi)]:
                        if cut_lo - start >= min_piece:
                            piece = (start, sy1, min(cut_lo, hi), sy2) if horizontal[layer] \
                                else (sx1, start, sx2, min(cut_lo, hi))
                            obstructions.append(odb.dbObstruction_create(block, tech_layers[layer], *piece))
                        start = max(start, cut_hi)
                        if start >= hi:
                            break
        report["halo_obstructions"] = len(obstructions)
    report["critical_nets_with_halo"] = len(critical)

# The first attempt routes a few passes: with every start net held, the
# markers that stay are those that only moving a held net can mend (E26:
# 39 after the fifth pass, 39 after the sixth). Markers that the router
# cannot mend keep it running to its last pass (E28: 89 after the fifth
# pass and the sixth, which took 15 minutes alone, 83 of them on held
# nets alone), and the last passes mend what the earlier ones leave (E28:
# 6 markers beside routed nets after the fifth pass, 1 after the sixth),
# so the last attempt routes more.
passes = os.environ.get("LAST_ITERATIONS", "10") if last else os.environ.get("HOLD_ITERATIONS", "6")
report["router_passes"] = int(passes)
tcl(f"detailed_route -droute_end_iter {passes} -output_drc {os.environ['DRC']} -verbose 1")


def marker_list():
    # Each marker of the last routing pass: the nets that it names and its
    # box in database units
    if not os.path.exists(os.environ["DRC"]):
        fail(f"the router wrote no marker report {os.environ['DRC']}")
    found = []
    units = block.getDbUnitsPerMicron()
    for text in open(os.environ["DRC"]).read().split("violation type")[1:]:
        sources = re.search(r"srcs:([^\n]*)", text)
        names = set(re.findall(r"net:(\S+)", sources.group(1))) if sources else set()
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
        if box is None:
            fail(f"a marker without a box in {os.environ['DRC']}")
        found.append((names, tuple(round(float(value) * units) for value in box.groups())))
    return found


def held(name):
    return name in held_names


def on_held_wires_only(names):
    # A marker that names held nets and the trunk alone lies between start
    # wires that the router does not route (E18: 178 of 181 markers after
    # the hold pass, spacing markers within one trunk or clock net each,
    # where the same wire routed as a net was clean in release 1.0). The
    # router can mend none of them, and they go with the hold.
    return bool(names) and all(held(name) or (block.findNet(name) is not None and trunk(block.findNet(name)))
                               for name in names)


def held_nets_near(boxes, radius):
    near = set()
    for name in held_names:
        net = block.findNet(name)
        shapes = [box for layer, box, is_via in wire_boxes(net)] if hold_as == "wire" else \
            [(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
             for swire in net.getSWires() for shape in swire.getWires()]
        if any(sx1 < x2 + radius and sx2 > x1 - radius and sy1 < y2 + radius and sy2 > y1 - radius
               for sx1, sy1, sx2, sy2 in shapes for x1, y1, x2, y2 in boxes):
            near.add(name)
    return near


found = marker_list()
real = [(names, box) for names, box in found if not on_held_wires_only(names)]
report["markers_after_hold_pass"] = len(found)
report["markers_on_held_wires_after_hold_pass"] = len(found) - len(real)
# The held nets named on a marker are given back, and those within this
# radius of one: with 2 um, E26 gave back 376 nets for 39 markers, and 621
# for the 34 that its second attempt left.
radius = round(float(os.environ.get("RELEASE_RADIUS_UM", "1.0")) * block.getDbUnitsPerMicron())
to_give_back = sorted({name for names, box in real for name in names if held(name)}
                      | (held_nets_near([box for names, box in real], radius) if real else set()))
report["held_nets_to_give_back"] = to_give_back
if real and not last:
    report["written"] = False
    json.dump(report, open(os.environ["REPORT"], "w"), indent=1)
    print(f"eco_route_held: {len(real)} markers beside routed nets, {len(to_give_back)} held nets named for the "
          f"next attempt")
    sys.exit(0)

# Each antenna round reroutes what its diodes touch, in a few passes.
tcl(f"""
for {{set round 0}} {{$round < 3}} {{incr round}} {{
    if {{[check_antennas -report_file {os.environ['ANTENNA']}] == 0}} {{
        break
    }}
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    global_connect
    detailed_route -droute_end_iter 8 -output_drc {os.environ['DRC']} -verbose 1
}}
""")
found = marker_list()
held_only = sum(1 for names, box in found if on_held_wires_only(names))
report["markers_on_held_wires_only"] = held_only
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
tcl(f"""
if {{[info exists ::held_signal_wires]}} {{
    release_signals
}}
release_trunk
set ::eco_antennas [check_antennas -report_file {os.environ['ANTENNA']}]
""")
report["antenna_violations"] = int(design.evalTclString("return $::eco_antennas") or 0)
report["router_markers"] = len(found) - held_only
report["written"] = True
design.writeDb(os.environ["OUT"])
json.dump(report, open(os.environ["REPORT"], "w"), indent=1)
print("eco_route_held: " + ", ".join(f"{key} {value}" for key, value in report.items()
                                     if key != "held_nets_to_give_back"))
