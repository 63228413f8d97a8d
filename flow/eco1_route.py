"""ECO 1 route step: routes the edited nets and nothing else.

The detailed router rips up neighbours to clear its markers, the clock nets
among them, whatever their wire type or dont_touch. So every other routed net
is held for the route: its wire is detached and its shapes stand in as special
wiring, its pins are disconnected (dont_touch is lifted meanwhile), and its
guides are cleared, which leaves the edited nets as the only nets to route. Afterwards each held net gets its own
wire and pins back, in their old order. (Held nets that kept their pins made
the router stop on DRT-0300 before it wrote any wire.)

Run with openroad -python; ECO1_INPUT_DB, ECO1_OUTPUT_DB, ECO1_EDITED,
PNR_DIR and PNR_THREADS come from the environment.
"""

import os
import sys
import time

import odb
from openroad import Design, Tech

# The Tech object must outlive the design, or readDb crashes (signal 11)
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO1_INPUT_DB"])
block = design.getBlock()
report_dir = os.path.join(os.environ["PNR_DIR"], "reports")
summary_path = os.path.join(report_dir, "eco1.summary.rpt")


def report_line(text):
    print(f"eco1: {text}", flush=True)
    with open(summary_path, "a") as summary:
        summary.write(text + "\n")


def tcl(command):
    # A failing command does not stop the script, so each result below is
    # read back from the database or a report
    design.evalTclString(command)


with open(os.environ["ECO1_EDITED"]) as handle:
    edited_names = [line.strip() for line in handle if line.strip()]
edited = [block.findNet(name) for name in edited_names]
if any(net is None for net in edited):
    sys.exit("eco1_route: an edited net is missing from the database")


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


# Hold every other routed signal net
edited_ids = {net.getId() for net in edited}
held = []
touched = []
unrouted = []
for net in block.getNets():
    if net.isSpecial() or net.getId() in edited_ids:
        continue
    wire = net.getWire()
    if wire is None:
        if pin_count(net) >= 2:
            unrouted.append(net.getName())
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    wire.detach()
    pins = list(net.getITerms())
    for item in [net] + [pin.getInst() for pin in pins]:
        if item.isDoNotTouch():
            item.setDoNotTouch(False)
            touched.append(item)
    for pin in pins:
        pin.disconnect()
    net.setSpecial()
    net.clearGuides()
    held.append((net, wire, pins))

if unrouted:
    sys.exit(f"eco1_route: {len(unrouted)} nets other than the edited ones have no wire, "
             f"first {unrouted[:5]}")
for net in edited:
    net.clearGuides()
to_route = [net for net in edited if pin_count(net) >= 2]
report_line(f"route: {len(held)} nets held, {len(to_route)} edited nets to route")

# Routing layers and global route capacities as in the flow
tcl(f"set_thread_count {os.environ['PNR_THREADS']}")
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
tcl("set_global_routing_layer_adjustment M2 0.5")
tcl("set_global_routing_layer_adjustment M3 0.4")
tcl("set_global_routing_layer_adjustment M4-M7 0.15")
tcl(f"global_route -congestion_report_file {report_dir}/eco1_congestion.rpt")

drc_path = os.path.join(report_dir, "eco1_drc.rpt")
start = time.time()
tcl(f"detailed_route -output_drc {drc_path} -droute_end_iter 64 -verbose 1")
minutes = (time.time() - start) / 60

violations = 0
with open(drc_path) as handle:
    for line in handle:
        if line.strip().startswith("violation type:"):
            violations += 1
still_open = [net.getName() for net in to_route if net.getWire() is None]
report_line(f"route: detailed route took {minutes:.1f} min, {violations} router violations, "
            f"{len(still_open)} edited nets left without a wire")

# Held nets back as they were
for net, wire, pins in held:
    for special in list(net.getSWires()):
        odb.dbSWire_destroy(special)
    net.clearSpecial()
    for pin in reversed(pins):
        pin.connect(net)
    wire.attach(net)
for item in touched:
    item.setDoNotTouch(True)

if violations or still_open:
    tcl(f"write_db {os.environ['ECO1_OUTPUT_DB'].replace('.odb', '_failed.odb')}")
    sys.exit("eco1_route: the edited nets did not route clean")
tcl(f"write_db {os.environ['ECO1_OUTPUT_DB']}")
if not os.path.exists(os.environ["ECO1_OUTPUT_DB"]):
    sys.exit("eco1_route: the database was not written")
