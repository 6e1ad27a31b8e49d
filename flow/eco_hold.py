import odb

TILE = 5000


def wire_shapes(wire):
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    shapes = []
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                shapes.append((item.getTechVia() or item.getVia(), item.getViaXY(), None))
            else:
                shapes.append((item.getTechLayer(), None, (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    return shapes


def def_patches(path):
    """The router's patches (RECT) of every routed net in a DEF, as net name to a list of
    (layer name, box). The wire path walker leaves them out."""
    patches = {}
    net = None
    layer = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            fields = line.split()
            if fields[:1] == ["-"]:
                net = fields[1]
            for position, field in enumerate(fields):
                if field in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = fields[position + 1]
                elif field == "RECT" and fields[position - 1] == ")":
                    x, y = int(fields[position - 3]), int(fields[position - 2])
                    dx1, dy1, dx2, dy2 = (int(value) for value in fields[position + 2:position + 6])
                    patches.setdefault(net, []).append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    return patches


def area_index(areas):
    index = {}
    for name, box in areas:
        for tile_x in range(box[0] // TILE, box[2] // TILE + 1):
            for tile_y in range(box[1] // TILE, box[3] // TILE + 1):
                index.setdefault((name, tile_x, tile_y), []).append(box)
    return index


def crosses(shapes, index):
    for layer, _, box in shapes:
        if box is None:
            continue
        name = layer.getName()
        for tile_x in range(box[0] // TILE, box[2] // TILE + 1):
            for tile_y in range(box[1] // TILE, box[3] // TILE + 1):
                for x_min, y_min, x_max, y_max in index.get((name, tile_x, tile_y), ()):
                    if box[0] < x_max and x_min < box[2] and box[1] < y_max and y_min < box[3]:
                        return True
    return False


def hold_wiring(block, free, areas, snapshot, keep=(), always=(), patches=None):
    """Turn every routed signal net outside free into special wiring with the same
    shapes, so that the detailed router takes it as fixed. The block is written to
    snapshot first and read back at once, and release_wiring copies the wires and route
    guides back from that copy. A net with a shape in one of the areas, given as (layer
    name, box), loses its wire and joins free instead, because the router could not
    reach the new pins under it. A net with a shape in one of the keep areas stays a
    signal net with its wire, for the router to check and move, unless it is named in
    always. Return the held nets' names and the copy."""
    odb.write_db(block.getDb(), snapshot)
    store = odb.dbDatabase.create()
    odb.read_db(store, snapshot)
    held = []
    index = area_index(areas)
    keep_index = area_index(keep)
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getName() in free:
            continue
        shapes = wire_shapes(wire)
        if net.getName() not in always and crosses(shapes, keep_index):
            continue
        odb.dbWire_destroy(wire)
        if crosses(shapes, index):
            free.add(net.getName())
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        for layer, point, box in shapes:
            if box is None:
                odb.dbSBox_create(special, layer, point[0], point[1], "NONE")
            else:
                odb.dbSBox_create(special, layer, *box, "NONE")

        # Without its patches a held net showed the router less metal than it has:
        # corner-to-corner marks on M2 and M3 and one short in merge-delta-2.
        for layer_name, box in (patches or {}).get(net.getName(), ()):
            odb.dbSBox_create(special, block.getTech().findLayer(layer_name), *box, "NONE")

        # The router checks every guide against the pins of a signal net.
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        net.setSpecial()
        held.append(net.getName())
    return held, store


def release_wiring(block, held, store):
    """Make each held net a signal net again, with its wire and guides as in the copy.
    A detached wire kept in the block did not survive the router's write-back, so the
    wires come from the written block. They must not have been put in order by
    extraction, which adds pin references that a copy between blocks refuses."""
    stored = store.getChip().getBlock()
    tech = block.getTech()
    for name in held:
        net = block.findNet(name)
        for special in list(net.getSWires()):
            odb.dbSWire_destroy(special)
        net.clearSpecial()
        source = stored.findNet(name)
        wire = odb.dbWire_create(net)
        wire.append(source.getWire())
        for guide in source.getGuides():
            via_layer = guide.getViaLayer()
            copy = odb.dbGuide.create(net, tech.findLayer(guide.getLayer().getName()),
                                      tech.findLayer(via_layer.getName()) if via_layer else None,
                                      guide.getBox(), guide.isCongested())
            copy.setIsJumper(guide.isJumper())
            copy.setIsConnectedToTerm(guide.isConnectedToTerm())
    odb.dbDatabase.destroy(store)


def route_held(block, free, areas, snapshot, detail, attempts=3, patches=None):
    """Route the nets in free with every other routed net held by hold_wiring, which may
    add nets to free. detail(held) runs the detailed router and returns the pins, as
    instance/terminal names, that it stopped on for want of an access point (DRT-1231).
    Each such pin frees its own net, which loses its wire, and the route runs again.
    Return the names of the nets held in the last route."""
    for _ in range(attempts):
        held, store = hold_wiring(block, free, areas, snapshot, patches=patches)
        stuck = detail(held)
        release_wiring(block, held, store)
        if not stuck:
            return held
        for pin in stuck:
            inst_name, term = pin.rsplit("/", 1)
            net = block.findInst(inst_name).findITerm(term).getNet()
            if net.getName() in free:
                raise RuntimeError(f"pin {pin} of a net being routed has no access point")
            free.add(net.getName())
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
    raise RuntimeError(f"the router still finds pins without access points after {attempts} routes")
