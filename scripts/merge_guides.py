"""Merge two global-route guide files net by net.

    python3 scripts/merge_guides.py BASE OTHER PATTERN OUT

Writes OUT with OTHER's guides for every net whose name matches the
regular expression PATTERN (from the start of the name) and BASE's for every
other net. Both files must hold the same nets, and at least one net must
match; otherwise the merge stops with an error.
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


def main(base_path, other_path, pattern, out_path):
    base, order = read(base_path)
    other, _ = read(other_path)
    if set(base) != set(other):
        missing = sorted(set(base) ^ set(other))[:5]
        raise SystemExit('merge_guides: the files hold different nets, e.g. %s' % ', '.join(missing))
    matcher = re.compile(pattern)
    taken = 0
    with open(out_path, 'w') as out:
        for name in order:
            boxes = base[name]
            if matcher.match(name):
                boxes = other[name]
                taken += 1
            out.write('%s\n(\n%s\n)\n' % (name, '\n'.join(boxes)))
    if taken == 0:
        raise SystemExit('merge_guides: no net matches %s' % pattern)
    print('merge_guides: %d of %d nets from %s' % (taken, len(order), other_path))


if __name__ == '__main__':
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
