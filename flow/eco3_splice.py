# Splice routed nets into a database

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402

from eco3_wires import def_net_routes, encode_net, layers_of  # noqa: E402

with open(os.environ["SPLICE_NETS"]) as handle:
    changed = [line.strip() for line in handle if line.strip()]
allowed = set(os.environ["SPLICE_ALLOWED"].split())

# Read the patched database and the routed nets
database = odb.read_db(odb.dbDatabase.create(), os.environ["SPLICE_DB"])
block = database.getChip().getBlock()
routes = def_net_routes(os.environ["SPLICE_DEF"], set(changed))

# Write each net's wire, on the allowed layers and vias only
lengths = {}
for name in changed:
    net = block.findNet(name)
    if net is None:
        raise RuntimeError(f"eco3_splice: {name} not in the database")
    if net.getWire() is not None:
        raise RuntimeError(f"eco3_splice: {name} already has a wire")
    used = layers_of(routes[name])
    if not used <= allowed:
        raise RuntimeError(f"eco3_splice: {name} uses {sorted(used - allowed)}")
    encode_net(block, net, routes[name])
    lengths[name] = net.getWire().getLength() / block.getDbUnitsPerMicron()

odb.write_db(database, os.environ["SPLICE_OUT"])
total = sum(lengths.values())
print(f"eco3_splice: {len(changed)} nets spliced, {total:.1f} um of wire, longest "
      f"{max(lengths, key=lengths.get)} {max(lengths.values()):.1f} um", flush=True)
