"""Splice the routed wiring of the changed nets into the patched DEF

The routing stage held every other net as special wiring and dropped it again, so only the changed
nets have wiring in its DEF. Each of them replaces the unrouted entry of the same net in the patched DEF, and
every other line of the patched DEF is kept as it is.
"""

import argparse
import re
import sys


def net_entries(path):
    """Regular nets of a DEF: {name: [lines]}, and the lines before and after the NETS section"""
    head, tail, entries, order = [], [], {}, []
    section = 'head'
    current = None
    with open(path) as handle:
        for line in handle:
            if section == 'head':
                head.append(line)
                if re.match(r'^NETS\s+\d+\s*;', line):
                    section = 'nets'
                continue
            if section == 'nets':
                if line.startswith('END NETS'):
                    section = 'tail'
                    tail.append(line)
                    continue
                match = re.match(r'^\s*-\s+(\S+)', line)
                if match:
                    current = match.group(1)
                    entries[current] = []
                    order.append(current)
                entries[current].append(line)
                continue
            tail.append(line)
    return head, entries, order, tail


def pins(lines):
    text = ' '.join(line.strip() for line in lines)
    text = text.split('+ ROUTED')[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched')
    parser.add_argument('routed')
    parser.add_argument('--nets', required=True, help='the changed nets, one a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    changed = [name for name in open(args.nets).read().split() if name]
    head, entries, order, tail = net_entries(args.patched)
    _, routed, _, _ = net_entries(args.routed)

    # Names in the DEF escape brackets and other characters
    def key(name):
        return name.replace('\\', '')

    by_key = {key(name): name for name in entries}
    routed_by_key = {key(name): name for name in routed}
    replaced = 0
    for name in changed:
        ours = by_key.get(key(name))
        theirs = routed_by_key.get(key(name))
        if ours is None or theirs is None:
            sys.exit('def_splice: net %s is missing from the %s DEF' % (name, 'patched' if ours is None else 'routed'))
        if pins(entries[ours]) != pins(routed[theirs]):
            sys.exit('def_splice: net %s has other pins in the routed DEF' % name)
        if len(pins(routed[theirs])) > 1 and not any('ROUTED' in line for line in routed[theirs]):
            sys.exit('def_splice: net %s has no wiring in the routed DEF' % name)
        entries[ours] = routed[theirs]
        replaced += 1
    # The held nets come back without wiring, and must bring none
    changed_keys = {key(n) for n in changed}
    wired = [name for name in routed if key(name) not in changed_keys and any('ROUTED' in line for line in routed[name])]
    if wired:
        sys.exit('def_splice: the routed DEF gives wiring to %d nets that did not change, such as %s' % (len(wired), wired[0]))

    with open(args.out, 'w') as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(tail)
    print('def_splice: %d nets spliced into %s, %d kept' % (replaced, args.out, len(order) - replaced))


if __name__ == '__main__':
    main()
