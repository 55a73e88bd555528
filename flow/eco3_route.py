# Held-wire route of changed nets

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import openroad  # noqa: E402

from eco3_wires import def_net_routes, hold_net, statement_rects  # noqa: E402

start = time.time()
source_def = os.environ["ROUTE_DEF"]
routed_def = os.environ["ROUTE_OUT"]
with open(os.environ["ROUTE_NETS"]) as handle:
    changed = set(line.strip() for line in handle if line.strip())

# Read the patched layout
tech = openroad.Tech()
design = openroad.Design(tech)
for lef in os.environ["ROUTE_LEFS"].split():
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_def {source_def}")
block = design.getBlock()
print(f"eco3_route: read {source_def}, {len(changed)} nets to route", flush=True)

# Hold every other net as special wiring
# The router keeps off special wiring and routes only regular nets, so the
# changed nets are routed around every wire of the start database, and no
# wire of another net moves.
routes = def_net_routes(source_def)
layers_tech = block.getDb().getTech()
held = 0
shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in changed:
        if net.getWire() is not None:
            raise RuntimeError(f"eco3_route: changed net {name} still has a wire")
        continue
    if net.isSpecial():
        continue
    if net.getWire() is None:
        net.setSpecial()
        continue
    shapes += hold_net(net, statement_rects(layers_tech, routes.get(name, [])))
    held += 1
for name in changed:
    if block.findNet(name) is None:
        raise RuntimeError(f"eco3_route: changed net {name} not in the layout")
print(f"eco3_route: {held} nets held, {shapes} shapes, {time.time() - start:.0f} s", flush=True)

# Route the changed nets on met1 to met3
# Nets without wire are made special too, so that the global router leaves
# unconnected pins alone (SRAM outputs on met4 stop it otherwise).
def run(command):
    status = design.evalTclString(f"catch {{{command}}} route_message")
    if status != "0":
        raise RuntimeError(f"eco3_route: {command.split()[0]} failed: {design.evalTclString('set route_message')}")


layers = os.environ.get("ROUTE_LAYERS", "met1-met3")
run(f"set_thread_count {os.environ.get('THREADS', '4')}")
run(f"set_routing_layers -signal {layers}")
run("global_route -verbose")
run(f"detailed_route -output_drc {os.environ['ROUTE_DRC']} -verbose 1")
run(f"write_def {routed_def}")
print(f"eco3_route: wrote {routed_def}, {time.time() - start:.0f} s", flush=True)
