# Held-wire routing of changed nets

import re

import odb

TOKEN = re.compile(r"\(|\)|;|[^\s()]+")


def def_net_routes(path, wanted=None):
    """Read the regular wiring of nets from a DEF's NETS section.

    Returns {net: [statement]}, where a statement is [layer, items] and an
    item is ("point", x, y, ext or None), ("via", name) or ("rect", dx1,
    dy1, dx2, dy2). Nets outside wanted are skipped when wanted is given.
    """
    routes = {}
    inside = False
    net = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                if net is not None and tokens:
                    routes[net] = parse_routing(net, tokens)
                name = stripped.split()[1]
                net = name
                tokens = []
                if wanted is not None and net not in wanted:
                    net = None
                    continue
            if net is not None:
                tokens.extend(TOKEN.findall(line))
    if net is not None and tokens:
        routes[net] = parse_routing(net, tokens)
    if wanted is not None:
        missing = sorted(set(wanted) - set(routes))
        if missing:
            raise RuntimeError(f"{len(missing)} nets not found in {path}, for example {missing[0]}")
    return routes


def parse_routing(net, tokens):
    """Parse one net's tokens into routing statements."""
    statements = []
    index = 0
    current = None
    last = [None, None]
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            current = [tokens[index + 2], []]
            statements.append(current)
            index += 3
            continue
        if token == "NEW" and current is not None:
            current = [tokens[index + 1], []]
            statements.append(current)
            index += 2
            continue
        if token == "+" or token == ";":
            current = None
            index += 1
            continue
        if current is None:
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            current[1].append(("point", x, y, ext))
            last = [x, y]
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:end]]
            current[1].append(("rect", *values))
            index = end + 1
            continue
        if token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
            raise RuntimeError(f"{net}: {token} in the wiring is not handled")
        current[1].append(("via", token))
        index += 1
    return statements


def statement_rects(tech, statements):
    """Absolute patch rectangles of routing statements, with their layers."""
    rects = []
    for layer_name, items in statements:
        layer = tech.findLayer(layer_name)
        x = y = None
        for item in items:
            if item[0] == "point":
                x, y = item[1], item[2]
            elif item[0] == "rect":
                rects.append((layer, x + item[1], y + item[2], x + item[3], y + item[4]))
    return rects


def hold_net(net, patches):
    """Turn a net's wire into special wiring, so that routers keep off it."""
    wire = net.getWire()
    swire = odb.dbSWire.create(net, "ROUTED")
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    count = 0
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                if shape.getTechVia() is not None:
                    odb.dbSBox.create(swire, shape.getTechVia(), x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            count += 1
    for layer, x0, y0, x1, y1 in patches:
        odb.dbSBox.create(swire, layer, x0, y0, x1, y1, "NONE")
        count += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    return count


def encode_net(block, net, statements):
    """Write routing statements as the net's wire."""
    tech = block.getDb().getTech()
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer_name, items in statements:
        layer = tech.findLayer(layer_name)
        if layer is None:
            raise RuntimeError(f"{net.getName()}: layer {layer_name} not in the technology")
        encoder.newPath(layer, "ROUTED")
        for item in items:
            if item[0] == "point":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
            else:
                via = tech.findVia(item[1])
                if via is not None:
                    encoder.addTechVia(via)
                elif block.findVia(item[1]) is not None:
                    encoder.addVia(block.findVia(item[1]))
                else:
                    raise RuntimeError(f"{net.getName()}: via {item[1]} not found")
    encoder.end()


def layers_of(statements):
    """Layers and via names that routing statements use."""
    used = set()
    for layer_name, items in statements:
        if any(item[0] == "point" for item in items[1:]) or any(item[0] == "rect" for item in items):
            used.add(layer_name)
        for item in items:
            if item[0] == "via":
                used.add(item[1])
    return used
