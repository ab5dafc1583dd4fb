"""Plan the node-fetch bus hops in the M6 band over the north row.

    python3 scripts/band_guides.py --band Y0 Y1 --partitions X0:X1,X0:X1,... GUIDES NETS OUT

GUIDES holds a global route's guides for every net, NETS a line for each
net to plan, its name and the bounding box of each of its pins (X0 Y0 X1
Y1 in database units), and OUT gets GUIDES with those nets' guides
replaced. Y0 and Y1 bound the band, and each X0:X1 a partition that the
hops cross, in database units. A pin's box in the guide is the gcells that
its bounding box touches.

The bus runs from west to east, so a hop net's westmost pin box is its
driver's and its eastmost its load's, in the gaps on either side of one
partition. The nets of one hop share a prefix (the name without its bit
index or trailing number). Within each hop the nets are sorted by the mean
height of their pins and spread evenly over the gcell rows that lie wholly
inside the band, in that order, so that neighbouring bits take neighbouring
rows and no row holds more than its share.

Each planned net's guide is a single path of boxes one gcell wide, in the
style of the global router's (wires along their layer's direction, a box on
both layers where a via stands):

- at each pin, its pin box on M1, M2 and M3, and an M3 column from the
  pin's row to the net's row;
- at the driver, an M4 run along the net's row through its gap to the last
  gcell before the partition, where it climbs through M5 to M6, so that in
  a gap the hop leaving it (M4) and the hop arriving (M6) do not share a
  layer;
- an M6 run along the row over the partition to the load's column, where
  it drops through M5 and M4 to the load's M3 column.

Every other net keeps its guide. The gcell size is the most common box
width in GUIDES, on a grid from the origin. A net of NETS that GUIDES
lacks, or that has not exactly one partition between its pins, a band with no whole gcell row, a box off the grid, a
malformed line or an empty NETS stops the script with an error.
"""
import collections
import re
import sys

from merge_guides import read

PIN_LAYERS = ('M1', 'M2', 'M3')
JOG = 'M3'
GAP = 'M4'
CLIMB = ('M4', 'M5', 'M6')
TRUNK = 'M6'
DROP = ('M6', 'M5', 'M4', 'M3')


def hop_of(name):
    return re.sub(r'(\\?\[\d+\\?\]|_\d+)$', '', name)


def box(x0, y0, x1, y1, layer):
    return '%d %d %d %d %s' % (x0, y0, x1, y1, layer)


def main(guides_path, nets_path, out_path, band, partitions):
    guides, order = read(guides_path)
    widths = collections.Counter()
    for boxes in guides.values():
        for line in boxes:
            x0, _, x1, _, _ = line.split()
            widths[int(x1) - int(x0)] += 1
    gcell = widths.most_common(1)[0][0]
    pins = {}
    names = []
    with open(nets_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 5 or (len(fields) - 1) % 4 or not all(f.isdigit() for f in fields[1:]):
                raise SystemExit('band_guides: %s line %d not understood: %s' % (nets_path, number, line.strip()))
            name = fields[0]
            if name not in guides:
                raise SystemExit('band_guides: net %s of %s has no guide in %s' % (name, nets_path, guides_path))
            boxes = []
            for start in range(1, len(fields), 4):
                x0, y0, x1, y1 = (int(f) for f in fields[start:start + 4])
                boxes.append((x0 // gcell * gcell, y0 // gcell * gcell,
                              (x1 // gcell + 1) * gcell, (y1 // gcell + 1) * gcell))
            pins[name] = sorted(boxes)
            names.append(name)
    if not names:
        raise SystemExit('band_guides: %s names no net' % nets_path)
    first_row = -(-band[0] // gcell)
    rows = (band[1] // gcell) - first_row
    if rows < 1:
        raise SystemExit('band_guides: the band %d to %d holds no whole gcell row of %d' % (band[0], band[1], gcell))
    hops = collections.defaultdict(list)
    for name in names:
        mean_y = sum(y0 + y1 for _, y0, _, y1 in pins[name]) / (2.0 * len(pins[name]))
        hops[hop_of(name)].append((mean_y, name))
    planned = {}
    report = []
    for hop in sorted(hops):
        members = sorted(hops[hop])
        jogs = []
        for index, (_, name) in enumerate(members):
            ty0 = (first_row + index * rows // len(members)) * gcell
            ty1 = ty0 + gcell
            west = pins[name][0]
            east = pins[name][-1]
            crossed = [(x0, x1) for x0, x1 in partitions if west[2] <= x0 and x1 <= east[0]]
            if len(crossed) != 1:
                raise SystemExit('band_guides: net %s crosses %d partitions between its pins' % (name, len(crossed)))
            climb_x0 = max((crossed[0][0] // gcell - 1) * gcell, west[0])
            boxes = []
            for x0, y0, x1, y1 in pins[name]:
                boxes += [box(x0, y0, x1, y1, layer) for layer in PIN_LAYERS]
                low = min(y0, ty0)
                high = max(y1, ty1)
                jogs.append(high - low - gcell)
                boxes.append(box(x0, low, x1, high, JOG))
            # The driver's way: M4 through its gap, up to M6 before the partition.
            boxes.append(box(west[0], ty0, climb_x0 + gcell, ty1, GAP))
            boxes += [box(climb_x0, ty0, climb_x0 + gcell, ty1, layer) for layer in CLIMB]
            boxes.append(box(climb_x0, ty0, east[2], ty1, TRUNK))
            # The load's way down, and any other pin's, from the trunk.
            for x0, y0, x1, y1 in pins[name][1:]:
                boxes += [box(x0, ty0, x1, ty1, layer) for layer in DROP]
            planned[name] = boxes
        report.append('%s: %d nets on %d rows, up to %d a row, longest jog %.2f um' % (
            hop, len(members), rows, -(-len(members) // rows), max(jogs) / 1000.0))
    with open(out_path, 'w') as out:
        for name in order:
            out.write('%s\n(\n%s\n)\n' % (name, '\n'.join(planned.get(name, guides[name]))))
    print('band_guides: %d of %d nets planned in the band %d to %d (gcell %d)'
          % (len(planned), len(order), band[0], band[1], gcell))
    for line in report:
        print('band_guides: ' + line)


def parse_partitions(text):
    spans = []
    for item in text.split(','):
        ends = item.split(':')
        if len(ends) != 2 or not all(end.isdigit() for end in ends) or int(ends[0]) >= int(ends[1]):
            raise SystemExit('band_guides: partition span %s not understood' % item)
        spans.append((int(ends[0]), int(ends[1])))
    return spans


if __name__ == '__main__':
    args = sys.argv[1:]
    if len(args) != 8 or args[0] != '--band' or args[3] != '--partitions' \
            or not args[1].isdigit() or not args[2].isdigit():
        raise SystemExit(__doc__)
    main(args[5], args[6], args[7], (int(args[1]), int(args[2])), parse_partitions(args[4]))
