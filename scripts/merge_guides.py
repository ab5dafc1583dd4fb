"""Merge two global-route guide files net by net.

    python3 scripts/merge_guides.py [--min-y DBU] BASE OTHER PATTERN OUT

Writes OUT with OTHER's guides for every net whose name matches the
regular expression PATTERN (from the start of the name) and BASE's for every
other net. With --min-y, a matching net whose guide in OTHER reaches below
that y (in database units) keeps BASE's guide. Both files must hold the same
nets, and at least one net must take OTHER's guide; otherwise the merge stops
with an error.
"""
import re
import sys


def read(path):
    guides = {}
    order = []
    name = None
    boxes = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if name is None:
                name = text
                continue
            if text == '(':
                boxes = []
                continue
            if text == ')':
                guides[name] = boxes
                order.append(name)
                name = None
                boxes = None
                continue
            if boxes is None or len(text.split()) != 5:
                raise SystemExit('merge_guides: %s line %d not understood: %s' % (path, number, text))
            boxes.append(text)
    if name is not None:
        raise SystemExit('merge_guides: %s ends inside net %s' % (path, name))
    return guides, order


def lowest_y(boxes):
    return min(int(box.split()[1]) for box in boxes)


def main(base_path, other_path, pattern, out_path, min_y=None):
    base, order = read(base_path)
    other, _ = read(other_path)
    if set(base) != set(other):
        missing = sorted(set(base) ^ set(other))[:5]
        raise SystemExit('merge_guides: the files hold different nets, e.g. %s' % ', '.join(missing))
    matcher = re.compile(pattern)
    taken = 0
    kept = 0
    with open(out_path, 'w') as out:
        for name in order:
            boxes = base[name]
            if matcher.match(name):
                if min_y is not None and other[name] and lowest_y(other[name]) < min_y:
                    kept += 1
                else:
                    boxes = other[name]
                    taken += 1
            out.write('%s\n(\n%s\n)\n' % (name, '\n'.join(boxes)))
    if taken == 0:
        raise SystemExit('merge_guides: no net takes a guide of %s (pattern %s)' % (other_path, pattern))
    print('merge_guides: %d of %d nets from %s' % (taken, len(order), other_path))
    if min_y is not None:
        print('merge_guides: %d matching nets keep %s, their guide in the other file reaching below y %d'
              % (kept, base_path, min_y))


if __name__ == '__main__':
    args = sys.argv[1:]
    min_y = None
    if args[:1] == ['--min-y']:
        if len(args) < 2 or not args[1].lstrip('-').isdigit():
            raise SystemExit(__doc__)
        min_y = int(args[1])
        args = args[2:]
    if len(args) != 4:
        raise SystemExit(__doc__)
    main(*args, min_y=min_y)
