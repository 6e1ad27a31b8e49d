"""Incremental detailed route of an ECO on a routed database, shared by the base's
timing ECO (eco_apply.py) and the second revision's ECO (eco_merge.py).

The caller opens an incremental global route (global_route -start_incremental), makes
its edits, takes the wires off every net to be routed again and closes the global route
(global_route -end_incremental), which gives those nets new guides. Every other net
keeps its wires as a routed signal net, so that the detailed router checks each new
wire against all of them, corner-to-corner spacing included. With wires in the
database, the router works in its incremental mode: its first three iterations route
only the nets without wires, and later ones rip up only around the marks that remain.

The clock tree's trunk nets carry non-default rules (double spacing). Read back from
the database, their wires break that spacing at the cells' pins, where the router
placed its pin-access vias with the default rules: the unedited base read back gave 558
marks in the router's first iteration, every one a metal spacing mark on M1 or M2 on a
net with such a rule, and the router could not clear them in its second. For the route,
each rule therefore takes the kit's spacing on M1 and M2, and takes its own back
afterwards; on M3 and above it keeps the doubled spacing, so that new wires keep their
distance from kept clock wires there. An earlier version took the rule off every kept
net instead: on trial sp2, the second revision's new wires then ran beside the clock
trunk (up to 1.9 fF of coupling on one trunk net) and took 3.2 ps of fast-corner hold
from a scan hop whose capture clock they delayed.
"""
import os
import re
import time

import odb


# The layers where the rules' doubled spacing meets the pin-access vias.
RELAXED_LAYERS = ("M1", "M2")


def relax_rules(block):
    """Give every non-default rule the kit's spacing on RELAXED_LAYERS and return what
    to restore: (layer rule, its own spacing) pairs."""
    saved = []
    for rule in block.getNonDefaultRules():
        for name in RELAXED_LAYERS:
            layer = block.getDataBase().getTech().findLayer(name)
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None and layer_rule.getSpacing() != layer.getSpacing():
                saved.append((layer_rule, layer_rule.getSpacing()))
                layer_rule.setSpacing(layer.getSpacing())
    return saved


def restore_rules(saved):
    for layer_rule, spacing in saved:
        layer_rule.setSpacing(spacing)


def count_marks(report):
    """The router's marks in its DRC report, by type and layer; an absent report means
    no mark."""
    counts = {}
    if os.path.exists(report):
        with open(report) as handle:
            for kind, layer in re.findall(r"violation type: (.*?)\n.*?on Layer (\S+)", handle.read(), re.S):
                counts[(kind, layer)] = counts.get((kind, layer), 0) + 1
    return counts


def fingerprints(block):
    """Each routed signal net's wire as a hash of its shapes, by net name."""
    prints = {}
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        walker.begin(wire)
        shapes = []
        while walker.getNextPath(path):
            while walker.getNextShape(shape):
                item = shape.shape
                shapes.append((item.isVia(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
        prints[net.getName()] = hash(tuple(sorted(shapes)))
    return prints


def route(design, block, free, report, iterations, log, attempts=3):
    # iterations bounds the router's iterations (-droute_end_iter); None leaves its default.
    """Route the nets in free, which the caller has freed of their wires inside an
    incremental global route, with every other net kept as a routed signal net. A pin
    that the router finds without an access point (DRT-1231) frees its own net, which
    loses its wires in a new incremental global route, and the route runs again.
    Return (seconds, marks by type and layer, routes run, names of the kept nets whose
    wires the router changed). Raise RuntimeError when a
    route fails otherwise, or when pins still lack access after the attempts."""
    begun = time.time()
    limit = "" if iterations is None else f"-droute_end_iter {iterations} "
    before = fingerprints(block)

    # ECO_ROUTE_FREE_NETS names kept nets that are routed with the free ones from the
    # start: the nets whose pins an earlier run of the same ECO found without an access
    # point (route_stuck_nets.txt, below).
    named = os.environ.get("ECO_ROUTE_FREE_NETS", "").split()
    if named:
        design.evalTclString("global_route -start_incremental")
        for name in named:
            net = block.findNet(name)
            if net is None:
                raise RuntimeError(f"ECO_ROUTE_FREE_NETS names {name}, which is not a net")
            free.add(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        design.evalTclString("global_route -end_incremental")
        log(f"{len(named)} kept nets routed with the free ones, as ECO_ROUTE_FREE_NETS names: {named[:5]}")
    for attempt in range(1, attempts + 1):
        saved = relax_rules(block)
        kept = sum(1 for net in block.getNets() if net.getWire() is not None and not net.isSpecial())
        ruled = sum(1 for net in block.getNets() if net.getNonDefaultRule() is not None)
        log(f"route {attempt}: {len(free)} nets to route, {kept} routed nets kept as signal nets, "
            f"{ruled} nets keep their non-default rule, {len(saved)} layer rules at the kit's "
            f"spacing on {' and '.join(RELAXED_LAYERS)} for the route")

        # The access points that the base's route stored are dropped, and the router finds
        # them again. With new cells, its writer followed stale ones into a crash (signal
        # 11 in updateDbAccessPoints).
        for access_point in block.getAccessPoints():
            odb.dbAccessPoint_destroy(access_point)
        if os.path.exists(report):
            os.remove(report)
        failed = design.evalTclString(
            "utl::teeStringBegin; set route_failed [catch {detailed_route "
            f"-output_drc {report} {limit}-verbose 1}} route_message]; "
            "set route_log [utl::teeStringEnd]; set route_failed")
        restore_rules(saved)
        if failed == "0":
            after = fingerprints(block)
            moved = sorted(name for name, value in before.items() if name not in free and after.get(name) != value)
            return time.time() - begun, count_marks(report), attempt, moved
        route_log = design.evalTclString("set route_log")
        stuck = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", route_log)
        if not stuck:
            raise RuntimeError(f"detailed route failed: {design.evalTclString('set route_message')}")
        nets = set()
        for pin in stuck:
            inst_name, term = pin.rsplit("/", 1)
            net = block.findInst(inst_name).findITerm(term).getNet()
            if net.getName() in free:
                raise RuntimeError(f"pin {pin} of a net being routed has no access point")
            nets.add(net)
        # When the router stopped in a later iteration, the kept nets lose their wires too,
        # and a second route would route the whole die (record-9's third revision: 0 kept
        # nets and 23,183 marks after the first iteration). In the repeat of that ECO the
        # wires were still in the database when the route stopped, and gone after the
        # incremental global route that frees the stuck nets, so the kept nets are counted
        # at both points. When they are gone, the nets are written down, with those that
        # ECO_ROUTE_FREE_NETS named, and the ECO stops, to run again with all of them freed
        # from the start.
        def stop_if_lost(when):
            still_kept = sum(1 for net in block.getNets() if net.getWire() is not None and not net.isSpecial())
            if still_kept >= kept // 2:
                return
            listing = os.path.join(os.path.dirname(os.path.abspath(report)), "route_stuck_nets.txt")
            names = sorted(set(named) | {net.getName() for net in nets})
            with open(listing, "w") as handle:
                handle.write("\n".join(names) + "\n")
            raise RuntimeError(f"DRT-1231 on {', '.join(stuck[:5])} after {time.time() - begun:.0f} s, with "
                               f"{still_kept} of {kept} kept nets left wired {when}; {len(names)} nets are listed "
                               f"in {listing} for a run with ECO_ROUTE_FREE_NETS")

        stop_if_lost("when the route stopped")
        log(f"DRT-1231 on {len(stuck)} pins after {time.time() - begun:.0f} s: "
            f"{sorted(net.getName() for net in nets)[:5]} lose their wires and are routed too")
        design.evalTclString("global_route -start_incremental")
        for net in nets:
            free.add(net.getName())
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        design.evalTclString("global_route -end_incremental")
        stop_if_lost("after the global route that freed the stuck nets")
    raise RuntimeError(f"the router still finds pins without access points after {attempts} routes")
