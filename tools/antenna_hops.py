"""Compares the routed wires of the nets that break the antenna rule with their global route guides.

Usage: openroad -python -no_splash -threads 1 tools/antenna_hops.py ROUTED.odb ANTENNA.rpt

ANTENNA.rpt is the report of check_antennas -report_violating_nets on the same database. For each
net it prints the diodes on the net, the routed length and the guide length on each layer, and at
the end the totals and the number of nets whose wires use a layer that none of their guides holds:
short hops of the detailed router onto the layer above, which cut a long wire from its driver's
diffusion while that layer is etched. This is an analysis aid, not a check: it judges nothing.
"""
import collections
import re
import sys

import odb


def layer_lengths(net, unit):
    """Routed length of each layer of a net's wire, in um."""
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last = None, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return lengths
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / unit
            last = (point[0], point[1])
        elif op == odb.dbWireDecoder.VIA:
            layer, last = decoder.getVia().getTopLayer().getName(), None
        elif op == odb.dbWireDecoder.TECH_VIA:
            layer, last = decoder.getTechVia().getTopLayer().getName(), None


def guide_lengths(net, unit):
    """Length of each layer's guides, each box counted along its longer side, in um."""
    lengths = collections.Counter()
    for guide in net.getGuides():
        box = guide.getBox()
        lengths[guide.getLayer().getName()] += max(box.dx(), box.dy()) / unit
    return lengths


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    names = re.findall(r"^Net: (\S+)", open(sys.argv[2]).read(), re.M)
    if not names:
        sys.exit(f"no 'Net:' line in {sys.argv[2]}")
    total_wire, total_guide = collections.Counter(), collections.Counter()
    with_diode = hops = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"net {name} of the report is not in {sys.argv[1]}")
        diodes = sum(1 for iterm in net.getITerms()
                     if "antenna" in iterm.getInst().getMaster().getName())
        wire, guide = layer_lengths(net, unit), guide_lengths(net, unit)
        if not wire:
            sys.exit(f"net {name} has no routed wire")
        hop = sorted(layer for layer, length in wire.items()
                     if length > 0 and layer != "Metal1" and guide.get(layer, 0) == 0)
        with_diode += diodes > 0
        hops += bool(hop)
        total_wire.update(wire)
        total_guide.update(guide)
        print(name, f"diodes={diodes}",
              "wire=" + ",".join(f"{k}:{round(v)}" for k, v in sorted(wire.items())),
              "guides=" + ",".join(f"{k}:{round(v)}" for k, v in sorted(guide.items())),
              "hops=" + (",".join(hop) or "-"))
    print(f"nets {len(names)}, with a diode {with_diode}, with wire on a layer that no guide holds {hops}")
    print("routed um:", ", ".join(f"{k} {round(v)}" for k, v in sorted(total_wire.items())))
    print("guide um:", ", ".join(f"{k} {round(v)}" for k, v in sorted(total_guide.items())))


main()
