"""Give the nets that an ECO round left unchanged the guides of the round before.

    python3 scripts/reuse_guides.py [--keep-new PATTERN --min-y DBU] ROUND OLD NETS OUT

ROUND holds this round's global-route guides for every net, OLD the guides
that the detailed route of the round before took, and NETS the names of the
nets whose pins and cells the round did not change, one a line. OUT gets
OLD's guide for each net of ROUND named in NETS and ROUND's guide for every
other net, so that the detailed route lays the unchanged nets along the
paths that the extraction read by this round's repair came from. With
--keep-new, a net whose name matches the regular expression PATTERN (from
the start of the name) keeps ROUND's guide where its OLD guide reaches below
y DBU. A malformed file, an empty NETS, or no net taking an OLD guide stops
the script with an error.
"""
import re
import sys

from merge_guides import lowest_y, read


def main(round_path, old_path, nets_path, out_path, keep_pattern=None, min_y=None):
    current, order = read(round_path)
    old, _ = read(old_path)
    with open(nets_path) as stream:
        unchanged = set(line.strip() for line in stream if line.strip())
    if not unchanged:
        raise SystemExit('reuse_guides: %s names no net' % nets_path)
    matcher = re.compile(keep_pattern) if keep_pattern else None
    taken = 0
    no_old = 0
    kept_new = 0
    with open(out_path, 'w') as out:
        for name in order:
            boxes = current[name]
            if name in unchanged:
                if name not in old or not old[name]:
                    no_old += 1
                elif matcher and matcher.match(name) and lowest_y(old[name]) < min_y:
                    kept_new += 1
                else:
                    boxes = old[name]
                    taken += 1
            out.write('%s\n(\n%s\n)\n' % (name, '\n'.join(boxes)))
    if taken == 0:
        raise SystemExit('reuse_guides: no net takes a guide of %s' % old_path)
    absent = len(unchanged - set(order))
    print('reuse_guides: %d of %d nets take the guide of %s; %d unchanged nets have none there; '
          '%d unchanged nets named in %s have no guide in this round'
          % (taken, len(order), old_path, no_old, absent, nets_path))
    if matcher:
        print('reuse_guides: %d unchanged nets matching the pattern keep this round\'s guide, '
              'their old guide reaching below y %d' % (kept_new, min_y))


if __name__ == '__main__':
    args = sys.argv[1:]
    keep_pattern = None
    min_y = None
    if args[:1] == ['--keep-new']:
        if len(args) < 4 or args[2] != '--min-y' or not args[3].lstrip('-').isdigit():
            raise SystemExit(__doc__)
        keep_pattern = args[1]
        min_y = int(args[3])
        args = args[4:]
    if len(args) != 4:
        raise SystemExit(__doc__)
    main(*args, keep_pattern=keep_pattern, min_y=min_y)
