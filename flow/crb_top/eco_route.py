import os
import sys

import odb
from openroad import Design, Tech

# The router gave up on pins of the changed nets (DRT-1231) whenever the base's other wires
# stayed routable around them. So the changed nets are routed while every other wire is held
# as a special wire, a fixed obstacle, and those wires stay exactly as they were.
unrouted = os.environ["CRB_ECO_UNROUTED"]
reports = os.environ["CRB_ECO_REPORTS"]
with open(os.environ["CRB_ECO_NETS"]) as names:
    changed = set(names.read().split())
if os.path.exists(os.environ["CRB_ECO_NETS"] + ".released"):
    with open(os.environ["CRB_ECO_NETS"] + ".released") as names:
        changed |= set(names.read().split())

# HELD WIRES
# Every other net becomes special for the routing, with its wire shapes copied as special
# wires and its pins taken off, so the router sees fixed obstacles and writes back no access
# point for those pins (it crashed doing so for special signal nets). The net gets its own
# wire and its pins back afterwards.
tech = Tech()
design = Design(tech)
design.readDb(unrouted)
block = design.getBlock()
held = []
instance_touch = {instance.getName(): instance.isDoNotTouch() for instance in block.getInsts()}
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in changed and wire is not None:
        odb.dbWire_destroy(wire)
    if net.getName() in changed or net.isSpecial():
        continue
    net.clearGuides()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                # The router missed a held via's Metal3 pad once (a short in the first ECO
                # run), so each via also gets its metal pads as rectangles.
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
                for pad in via.getBoxes():
                    layer = pad.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        odb.dbSBox_create(special, layer, x + pad.xMin(), y + pad.yMin(), x + pad.xMax(),
                                          y + pad.yMax(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
    pins = []
    touch = [net.isDoNotTouch()]
    net.setDoNotTouch(False)
    for iterm in list(net.getITerms()):
        iterm.getInst().setDoNotTouch(False)
        pins.append(iterm)
        iterm.disconnect()
    # The router takes the wires off every net it reads, so the held wire is detached from
    # its net for the routing and attached again afterwards.
    wire.detach()
    net.setSpecial()
    held.append((net, wire, special, pins, touch[0]))
print(f"crb_top eco route: {len(held)} nets held as special wires, {len(changed)} to route")

# ROUTING
# The base's layer ranges and adjustments (fastroute.tcl, route_setup.tcl). The ECO adds no
# diode, so an antenna fault is mended by routing alone. A new spare input at the end of a
# long route that rose to Metal4 saw up to 421 times its gate area of Metal3 not yet joined to
# its driver, and layer jumps did not mend it. Such a net is routed again on Metal2 and
# Metal3 alone, where it is whole at Metal3 and each gate is tied to its driver's diffusion.
drt = (f"detailed_route -output_drc {reports}/eco_drc.rpt -droute_end_iter "
       f"{os.environ.get('CRB_ECO_DRT_ITER', '64')} -drc_report_iter_step 1 -verbose 1")
for command in [
    "set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5",
    "set_global_routing_layer_adjustment Metal2 0.3",
    "set_global_routing_layer_adjustment Metal3 0.3",
    "set_global_routing_layer_adjustment Metal4-Metal5 0.15",
    "set_global_routing_layer_adjustment TopMetal1 0.3",
    "global_route -verbose",
    drt,
]:
    design.evalTclString(command)
lower = set()
for round in range(3):
    report = f"{reports}/eco_antennas_{round}.log"
    faults = int(design.evalTclString(f"check_antennas -report_file {report}"))
    print(f"crb_top eco route: {faults} nets with antenna faults after detailed routing {round + 1}")
    if faults == 0:
        break
    with open(report) as lines:
        faulty = {line.split()[1] for line in lines if line.startswith("Net:")}
    lower |= faulty
    print(f"crb_top eco route: {' '.join(sorted(faulty))} routed again on Metal2 and Metal3")
    design.evalTclString("global_route -start_incremental")
    for name in faulty:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    design.evalTclString("set_routing_layers -signal Metal2-Metal3 -clock Metal4-Metal5")
    design.evalTclString("global_route -end_incremental")
    design.evalTclString(drt)
    design.evalTclString("set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5")
if int(design.evalTclString(f"check_antennas -report_file {reports}/eco_antennas.log")):
    sys.exit(f"crb_top eco route: antenna faults remain, see {reports}/eco_antennas.log")

# A violation against a held wire (a neighbour's wire that blocks a changed pin) cannot be
# mended here. Such neighbours are written out and routed with the changed nets in the next
# round (make crb_top-eco runs up to three).
violations = 0
blocking = set()
with open(f"{reports}/eco_drc.rpt") as report:
    for line in report:
        if line.startswith("violation type"):
            violations += 1
        elif line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:") and source[4:] not in changed:
                    blocking.add(source[4:])
if blocking:
    with open(os.environ["CRB_ECO_NETS"] + ".blocking", "w") as more:
        more.write("\n".join(sorted(blocking)) + "\n")
    print(f"crb_top eco route: {violations} violations against held wires of {' '.join(sorted(blocking))}")
    sys.exit(3)
if violations:
    sys.exit(f"crb_top eco route: {violations} violations among the changed nets, see {reports}/eco_drc.rpt")
for name in sorted(changed):
    if block.findNet(name).getWire() is None:
        sys.exit(f"crb_top eco route: net {name} has no wire after routing")

# RESTORE
for net, wire, special, pins, touch in held:
    odb.dbSWire_destroy(special)
    net.clearSpecial()
    wire.attach(net)
    for iterm in pins:
        iterm.connect(net)
    net.setDoNotTouch(touch)
for instance in block.getInsts():
    instance.setDoNotTouch(instance_touch[instance.getName()])
print(f"crb_top eco route: {len(changed)} nets routed, {len(held)} held nets restored")
odb.write_db(tech.getDB(), os.environ["CRB_ECO_ODB"])
