"""ECO 1 route step: routes what the edits need and nothing else.

The detailed router rips up neighbours to clear its markers, the clock nets
among them, whatever their wire type or dont_touch. So every routed net is
held for the route: its wire is detached and its shapes stand in as special
wiring, its pins are disconnected (dont_touch is lifted meanwhile), and its
guides are cleared. Held nets that kept their pins made the router stop on
DRT-0300 before it wrote any wire. What is left to route is

- each edited net that lost its wire, routed whole, and
- each link: a net that gained a pin keeps its wire, and a temporary net joins
  the new pin to one of the net's own pins. Its wire is then appended to the
  net's wire, so the old wire, up to M6 on some QN nets, is not touched.

Afterwards each held net gets its own wire and pins back, in their old order.
Links are routed on M2 to M5 only.

Run with openroad -python; ECO1_INPUT_DB, ECO1_OUTPUT_DB, ECO1_EDITED,
ECO1_LINKS, PNR_DIR and PNR_THREADS come from the environment.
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


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


def find_pin(inst_name, pin_name):
    inst = block.findInst(inst_name)
    pin = inst.findITerm(pin_name) if inst else None
    if pin is None:
        sys.exit(f"eco1_route: no pin {inst_name}/{pin_name}")
    return pin


def move_pin(pin, net):
    pin.disconnect()
    pin.connect(net)


with open(os.environ["ECO1_EDITED"]) as handle:
    edited = [block.findNet(line.strip()) for line in handle if line.strip()]
if any(net is None for net in edited):
    sys.exit("eco1_route: an edited net is missing from the database")

# Links: the new pin and the pin that it joins move to a temporary net
links = []
with open(os.environ["ECO1_LINKS"]) as handle:
    for index, line in enumerate(handle):
        if not line.strip():
            continue
        net_name, new_inst, new_pin, old_inst, old_pin = line.rstrip("\n").split("\t")
        net = block.findNet(net_name)
        new = find_pin(new_inst, new_pin)
        old = find_pin(old_inst, old_pin)
        if net is None or net.getWire() is None or new.getNet() != net or old.getNet() != net:
            sys.exit(f"eco1_route: link {line.strip()} does not match the database")
        link = odb.dbNet_create(block, f"eco1_link_{index}")
        move_pin(new, link)
        move_pin(old, link)
        links.append((net, link, new, old))

# Hold every routed net
held = []
touched = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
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

# What is left: the links and the edited nets without a wire
edited_ids = {net.getId() for net in edited}
link_ids = {link.getId() for _, link, _, _ in links}
to_route = []
for net in block.getNets():
    if net.isSpecial():
        continue
    net.clearGuides()
    if pin_count(net) < 2:
        continue
    if net.getId() not in edited_ids and net.getId() not in link_ids:
        sys.exit(f"eco1_route: net {net.getName()} has no wire and was not edited")
    to_route.append(net)
report_line(f"route: {len(held)} nets held, {len(links)} links and "
            f"{len(to_route) - len(links)} edited nets to route")

# Global route capacities as in the flow, on M2 to M5
tcl(f"set_thread_count {os.environ['PNR_THREADS']}")
tcl("set_routing_layers -signal M2-M5 -clock M4-M5")
tcl("set_global_routing_layer_adjustment M2 0.5")
tcl("set_global_routing_layer_adjustment M3 0.4")
tcl("set_global_routing_layer_adjustment M4-M5 0.15")
tcl(f"global_route -congestion_report_file {report_dir}/eco1_congestion.rpt")

drc_path = os.path.join(report_dir, "eco1_drc.rpt")
start = time.time()
tcl(f"detailed_route -output_drc {drc_path} "
    "-droute_end_iter 64 -verbose 1")
minutes = (time.time() - start) / 60

violations = 0
with open(drc_path) as handle:
    for line in handle:
        if line.strip().startswith("violation type:"):
            violations += 1
still_open = [net.getName() for net in to_route if net.getWire() is None]

# The layer range is kept in the database, and the floorplan check holds it
# to the flow's
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
if block.getMaxRoutingLayer() != block.getDb().getTech().findLayer("M7").getRoutingLevel():
    sys.exit("eco1_route: the routing layer range was not restored")
report_line(f"route: detailed route took {minutes:.1f} min, {violations} router violations, "
            f"{len(still_open)} nets left without a wire")

# Held nets back as they were
for net, wire, pins in held:
    for special in list(net.getSWires()):
        odb.dbSWire_destroy(special)
    net.clearSpecial()
    for pin in reversed(pins):
        pin.connect(net)
    wire.attach(net)

# Each link's wire joins its net's wire, and the two pins go back to the net
for net, link, new, old in links:
    if link.getWire() is not None:
        net.getWire().append(link.getWire())
        odb.dbWire_destroy(link.getWire())
    move_pin(old, net)
    move_pin(new, net)
    odb.dbNet_destroy(link)
for item in touched:
    item.setDoNotTouch(True)

if violations or still_open:
    tcl(f"write_db {os.environ['ECO1_OUTPUT_DB'].replace('.odb', '_failed.odb')}")
    sys.exit("eco1_route: the edits did not route clean")
tcl(f"write_db {os.environ['ECO1_OUTPUT_DB']}")
if not os.path.exists(os.environ["ECO1_OUTPUT_DB"]):
    sys.exit("eco1_route: the database was not written")
