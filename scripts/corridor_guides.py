"""Give some nets a corridor guide on every routing layer.

    python3 scripts/corridor_guides.py --layers L1,... --pin-layers P1,... --margin DBU GUIDES BOXES OUT

GUIDES holds a global route's guides for every net, and BOXES a line for
each net to be given a corridor: its name and the bounding box of its pins
(x0 y0 x1 y1 in database units). OUT gets, for each net named in BOXES, its
own guide boxes on the layers not listed (the pin layer) and one box on
each listed layer that spans
the pins' box, widened by the margin across its longer side and rounded
out to the gcell grid; every other net keeps its guide. The gcell size is the
most common box width in GUIDES. A net of BOXES that GUIDES lacks, a
malformed line or an empty BOXES stops the script with an error.
"""
import collections
import sys

from merge_guides import read


def main(guides_path, boxes_path, out_path, layers, pin_layers, margin):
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
                x0, y0, x1, y1 = corridors[name]
                if x1 - x0 >= y1 - y0:
                    y0, y1 = y0 - margin, y1 + margin
                else:
                    x0, x1 = x0 - margin, x1 + margin
                x0, y0 = (x0 // gcell) * gcell, (y0 // gcell) * gcell
                x1, y1 = -((-x1) // gcell) * gcell, -((-y1) // gcell) * gcell
                pins = [box for box in boxes if box.split()[4] not in layers + pin_layers]
                stacks = ['%s %s' % (box.rsplit(' ', 1)[0], layer) for box in pins for layer in pin_layers]
                boxes = pins + stacks + ['%d %d %d %d %s' % (x0, y0, x1, y1, layer) for layer in layers]
            out.write('%s\n(\n%s\n)\n' % (name, '\n'.join(boxes)))
    print('corridor_guides: %d of %d nets given a corridor on %s (gcell %d, margin %d)'
          % (len(corridors), len(order), ','.join(layers), gcell, margin))


if __name__ == '__main__':
    args = sys.argv[1:]
    if len(args) != 9 or args[0] != '--layers' or args[2] != '--pin-layers' or args[4] != '--margin' \
            or not args[5].isdigit():
        raise SystemExit(__doc__)
    main(args[6], args[7], args[8], args[1].split(','), args[3].split(','), int(args[5]))
