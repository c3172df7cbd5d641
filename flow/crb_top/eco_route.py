import os
import sys

import odb
from openroad import Design, Tech

# The router gave up on pins of the changed nets (DRT-1231) whenever the base's other wires
# stayed routable around them. So the changed nets are routed while every other wire is held
# as a special wire, a fixed obstacle, and those wires stay exactly as they were.
unrouted = os.environ["CRB_ECO_UNROUTED"]
reports = os.environ["CRB_ECO_REPORTS"]
nets_file = os.environ["CRB_ECO_NETS"]


def read_names(path):
    if not os.path.exists(path):
        return set()
    with open(path) as names:
        return set(names.read().split())


changed = read_names(nets_file) | read_names(nets_file + ".released")
lower = read_names(nets_file + ".lower") & changed

# A round with nets marked for the lower layers runs twice: those nets alone on Metal2 and
# Metal3 (phase lower, the other changed nets wait without wires), then the other changed nets
# on every layer with them held (phase rest).
phase = os.environ.get("CRB_ECO_PHASE", "all")
routed = {"all": changed, "lower": lower, "rest": changed - lower}[phase]
waiting = changed - lower if phase == "lower" else set()

tech = Tech()
design = Design(tech)
design.readDb(unrouted)
block = design.getBlock()
instance_touch = {instance.getName(): instance.isDoNotTouch() for instance in block.getInsts()}


# HELD WIRES
# A held net becomes special for the routing, with its wire shapes copied as special wires
# and its pins taken off, so the router sees fixed obstacles and writes back no access point
# for those pins (it crashed doing so for special signal nets). The router takes the wires
# off every net it reads, so the wire is detached, and the net gets it and its pins back
# afterwards.
def hold(net):
    net.clearGuides()
    wire = net.getWire()
    special = None
    if wire is not None:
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
                            odb.dbSBox_create(special, layer, x + pad.xMin(), y + pad.yMin(),
                                              x + pad.xMax(), y + pad.yMax(), "NONE")
                else:
                    # A segment is held with half its width more at each end, since the
                    # sign-off check found a via end to end with a held segment's end that
                    # the router had seen as shorter.
                    half = min(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()) // 2
                    along_x = shape.xMax() - shape.xMin() >= shape.yMax() - shape.yMin()
                    odb.dbSBox_create(special, shape.getTechLayer(),
                                      shape.xMin() - (half if along_x else 0), shape.yMin() - (0 if along_x else half),
                                      shape.xMax() + (half if along_x else 0), shape.yMax() + (0 if along_x else half),
                                      "NONE")
        wire.detach()
    touch = net.isDoNotTouch()
    net.setDoNotTouch(False)
    pins = list(net.getITerms())
    for iterm in pins:
        iterm.getInst().setDoNotTouch(False)
        iterm.disconnect()
    net.setSpecial()
    return (net, wire, special, pins, touch)


def restore(record):
    net, wire, special, pins, touch = record
    if special is not None:
        odb.dbSWire_destroy(special)
    net.clearSpecial()
    if wire is not None:
        wire.attach(net)
    for iterm in pins:
        iterm.connect(net)
    net.setDoNotTouch(touch)


held = []
for net in block.getNets():
    if net.getName() in routed | waiting:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if net.getName() in routed:
            continue
    if net.isSpecial():
        continue
    held.append(hold(net))
print(f"crb_top eco route: phase {phase}, {len(held)} nets held, {len(routed)} to route")


# ROUTING
# The base's layer adjustments (fastroute.tcl, route_setup.tcl). The ECO adds no diode, so an
# antenna fault is mended by routing alone. A new spare input at the end of a long route that
# rose to Metal4 saw up to 421 times its gate area of Metal3 not yet joined to its driver, and
# layer jumps did not mend it. Such a net is marked for the next round, which routes it on
# Metal2 and Metal3 alone, where it is whole at Metal3 and each gate is tied to its driver's
# diffusion.
drt = (f"detailed_route -output_drc {reports}/eco_drc.rpt -droute_end_iter "
       f"{os.environ.get('CRB_ECO_DRT_ITER', '64')} -drc_report_iter_step 1 -verbose 1")
for command in [
    "set_global_routing_layer_adjustment Metal2 0.3",
    "set_global_routing_layer_adjustment Metal3 0.3",
    "set_global_routing_layer_adjustment Metal4-Metal5 0.15",
    "set_global_routing_layer_adjustment TopMetal1 0.3",
]:
    design.evalTclString(command)


def route(layers):
    design.evalTclString(f"set_routing_layers -signal {layers} -clock Metal4-Metal5")
    design.evalTclString("global_route -verbose")
    design.evalTclString(drt)


def violations():
    count = 0
    sources = set()
    with open(f"{reports}/eco_drc.rpt") as report:
        for line in report:
            if line.startswith("violation type"):
                count += 1
            elif line.strip().startswith("srcs:"):
                sources |= {source[4:] for source in line.split()[1:] if source.startswith("net:")}
    return count, sources


route("Metal2-Metal3" if phase == "lower" else "Metal2-TopMetal1")
count, sources = violations()
blocking = sources - changed

# A violation against a held wire (a neighbour's wire that blocks a changed pin) cannot be
# mended here. Such neighbours are written out and routed with the changed nets in the next
# round (make crb_top-eco runs up to six).
if blocking:
    with open(nets_file + ".blocking", "w") as more:
        more.write("\n".join(sorted(blocking)) + "\n")
    print(f"crb_top eco route: {count} violations, against held wires of {' '.join(sorted(blocking))}")
    sys.exit(3)
if count:
    sys.exit(f"crb_top eco route: {count} violations among the changed nets, see {reports}/eco_drc.rpt")
report = f"{reports}/eco_antennas.log"
faults = int(design.evalTclString(f"check_antennas -report_file {report}"))
if faults:
    with open(report) as lines:
        faulty = sorted({line.split()[1] for line in lines if line.startswith("Net:")})
    if set(faulty) & lower:
        sys.exit(f"crb_top eco route: antenna faults on {' '.join(faulty)} after routing on Metal2 and Metal3")
    with open(nets_file + ".antenna", "w") as more:
        more.write("\n".join(faulty) + "\n")
    print(f"crb_top eco route: antenna faults on {' '.join(faulty)}, routed on Metal2 and Metal3 next round")
    sys.exit(4)
for name in sorted(routed):
    if block.findNet(name).getWire() is None:
        sys.exit(f"crb_top eco route: net {name} has no wire after routing")

# RESTORE
for record in held:
    restore(record)
for instance in block.getInsts():
    instance.setDoNotTouch(instance_touch[instance.getName()])
print(f"crb_top eco route: phase {phase}, {len(routed)} nets routed, {len(held)} held nets restored")
odb.write_db(tech.getDB(), os.environ["CRB_ECO_ODB"])
