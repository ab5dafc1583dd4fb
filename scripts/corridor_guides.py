"""Give some nets a direct guide round the box of their pins.

    python3 scripts/corridor_guides.py --horizontal H1,... --vertical V1,... --pin-layers P1,... --keep LAYER GUIDES BOXES OUT

GUIDES holds a global route's guides for every net, and BOXES a line for
each net to be given a direct guide: its name and the bounding box of its
pins (x0 y0 x1 y1 in database units, which the guides' own pin boxes
replace). OUT gets, for each net named in
BOXES, its own guide boxes on the layer to keep (the pins' layer), the same
boxes on each pin layer, for the way up, and the edges of the box round
those, one gcell wide: the bottom and top rows on
each horizontal layer and the left and right columns on each vertical
layer, so that both L-shaped paths between two pins at opposite corners are
in the guide. Every other net keeps its guide. The gcell size is the most
common box width in GUIDES. A net of BOXES that GUIDES lacks, a malformed
line or an empty BOXES stops the script with an error.
"""
import collections
import sys

from merge_guides import read


def main(guides_path, boxes_path, out_path, horizontal, vertical, pin_layers, keep):
    guides, order = read(guides_path)
    widths = collections.Counter()
    for boxes in guides.values():
        for box in boxes:
            x0, _, x1, _, _ = box.split()
            widths[int(x1) - int(x0)] += 1
    gcell = widths.most_common(1)[0][0]
    corridors = {}
    with open(boxes_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not all(f.lstrip('-').isdigit() for f in fields[1:]):
                raise SystemExit('corridor_guides: %s line %d not understood: %s' % (boxes_path, number, line.strip()))
            if fields[0] not in guides:
                raise SystemExit('corridor_guides: net %s of %s has no guide in %s' % (fields[0], boxes_path, guides_path))
            corridors[fields[0]] = [int(f) for f in fields[1:]]
    if not corridors:
        raise SystemExit('corridor_guides: %s names no net' % boxes_path)
    with open(out_path, 'w') as out:
        for name in order:
            boxes = guides[name]
            if name in corridors:
                pins = [box for box in boxes if box.split()[4] == keep]
                if not pins:
                    raise SystemExit('corridor_guides: net %s has no guide on %s' % (name, keep))
                # The edges run between the pins' own guide boxes, so that they meet them.
                x0 = min(int(box.split()[0]) for box in pins)
                y0 = min(int(box.split()[1]) for box in pins)
                x1 = max(int(box.split()[2]) for box in pins)
                y1 = max(int(box.split()[3]) for box in pins)
                edges = []
                for layer in horizontal:
                    edges.append('%d %d %d %d %s' % (x0, y0, x1, y0 + gcell, layer))
                    if y1 - y0 > gcell:
                        edges.append('%d %d %d %d %s' % (x0, y1 - gcell, x1, y1, layer))
                for layer in vertical:
                    edges.append('%d %d %d %d %s' % (x0, y0, x0 + gcell, y1, layer))
                    if x1 - x0 > gcell:
                        edges.append('%d %d %d %d %s' % (x1 - gcell, y0, x1, y1, layer))
                stacks = ['%s %s' % (box.rsplit(' ', 1)[0], layer) for box in pins for layer in pin_layers]
                boxes = pins + stacks + edges
            out.write('%s\n(\n%s\n)\n' % (name, '\n'.join(boxes)))
    print('corridor_guides: %d of %d nets given a direct guide on %s and %s (gcell %d)'
          % (len(corridors), len(order), ','.join(horizontal), ','.join(vertical), gcell))


if __name__ == '__main__':
    args = sys.argv[1:]
    if len(args) != 11 or args[0] != '--horizontal' or args[2] != '--vertical' or args[4] != '--pin-layers' \
            or args[6] != '--keep':
        raise SystemExit(__doc__)
    main(args[8], args[9], args[10], args[1].split(','), args[3].split(','), args[5].split(','), args[7])
