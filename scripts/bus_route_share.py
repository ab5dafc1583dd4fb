"""Share of the node-fetch bus hops' wire that lies in the spine.

Routed wire, in OpenROAD's Python:
    openroad -python -exit scripts/bus_route_share.py DB
Global-route guides, in plain Python:
    python3 scripts/bus_route_share.py --guides GUIDE_FILE --spine Y0 Y1
For each hop (the nets between two bus stages or a stage and the channel-2
repeaters) it counts the nets, the nets with more than 5 um of wire or guide
in the spine, and the length in all and in the spine. With a database the
spine's y range is taken from the partitions' placed boxes; with guides it is
given in um. A guide box counts with its longer side.
"""
import re
import sys
from collections import defaultdict


HOPS = r'(bus_repeated|nf_west_data|nf_channel1_data|nf_channel3_data|nf_west_valid|nf_channel1_valid|nf_channel3_valid)'


def main(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    south = block.findInst('u_part0')
    north = block.findInst('u_part4')
    if south is None or north is None:
        raise SystemExit('bus_route_share: no u_part0 or u_part4 in ' + path)
    spine = (south.getBBox().yMax(), north.getBBox().yMin())
    stats = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for net in block.getNets():
        found = re.match(HOPS, net.getName())
        if not found:
            continue
        wire = net.getWire()
        if wire is None:
            raise SystemExit('bus_route_share: %s has no routed wire' % net.getName())
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        total = 0.0
        in_spine = 0.0
        while True:
            item = odb.dbWirePath()
            if not paths.getNextPath(item):
                break
            while True:
                shape = odb.dbWirePathShape()
                if not paths.getNextShape(shape):
                    break
                box = shape.shape
                if box.isVia():
                    continue
                length = max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / 1000.0
                total += length
                if spine[0] <= (box.yMin() + box.yMax()) / 2 <= spine[1]:
                    in_spine += length
        entry = stats[found.group(1)]
        entry[0] += 1
        entry[1] += in_spine > 5.0
        entry[2] += total
        entry[3] += in_spine
    report(stats, path)


def report(stats, what):
    if not stats:
        raise SystemExit('bus_route_share: no bus hop nets in ' + what)
    for hop, (nets, spined, total, in_spine) in sorted(stats.items()):
        print('%-18s nets %4d, with >5 um in the spine %4d, length %.0f um, in the spine %.0f um'
              % (hop, nets, spined, total, in_spine))


def guides(path, spine):
    stats = defaultdict(lambda: [0, 0, 0.0, 0.0])
    lengths = {}
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line in ('(', ')') or not line:
                continue
            fields = line.split()
            if len(fields) == 1:
                name = fields[0]
                continue
            if len(fields) != 5 or name is None:
                raise SystemExit('bus_route_share: %s line %d is no guide box: %s' % (path, number, line))
            found = re.match(HOPS, name)
            if not found:
                continue
            x0, y0, x1, y1 = (int(v) / 1000.0 for v in fields[:4])
            length = max(x1 - x0, y1 - y0)
            entry = lengths.setdefault(name, [found.group(1), 0.0, 0.0])
            entry[1] += length
            if spine[0] <= (y0 + y1) / 2 <= spine[1]:
                entry[2] += length
    for hop, total, in_spine in lengths.values():
        entry = stats[hop]
        entry[0] += 1
        entry[1] += in_spine > 5.0
        entry[2] += total
        entry[3] += in_spine
    report(stats, path)


if __name__ == '__main__':
    if len(sys.argv) == 6 and sys.argv[1] == '--guides' and sys.argv[3] == '--spine':
        guides(sys.argv[2], (float(sys.argv[4]), float(sys.argv[5])))
    elif len(sys.argv) == 2:
        main(sys.argv[1])
    else:
        raise SystemExit('usage: openroad -python -exit scripts/bus_route_share.py DB\n'
                         '       python3 scripts/bus_route_share.py --guides GUIDE_FILE --spine Y0 Y1')
