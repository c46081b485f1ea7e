#!/usr/bin/env python3
"""Copies a SPEF without the D_NET sections of the named nets.

Used by the top's post-route ECO (flow/aeq/post_eco.tcl): a net that the stage splits with repeaters keeps its name
on the driver's side, and its extracted RC, which still holds the whole old route, must not be annotated on it.
Usage: spef_drop_nets.py IN.spef OUT.spef NETS.txt (one net name per line, as in the database). Exits non-zero when
a named net is not found in the SPEF.
"""
import re
import sys


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def main():
    source, target, list_file = sys.argv[1:4]
    wanted = {line.strip() for line in open(list_file) if line.strip()}
    index = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(source) as spef, open(target, 'w') as out:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and not re.match(r'\*\d+ ', line):
                in_map = False
            if in_map:
                match = re.match(r'(\*\d+) (\S+)', line)
                if match and unescape(match.group(2)) in wanted:
                    index[match.group(1)] = unescape(match.group(2))
            if line.startswith('*D_NET '):
                key = line.split()[1]
                name = index.get(key, unescape(key))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
            if not skipping:
                out.write(line)
            if skipping and line.startswith('*END'):
                skipping = False
    missing = wanted - dropped
    print(f'spef_drop_nets: {len(dropped)} nets dropped from {source}')
    if missing:
        print(f'spef_drop_nets: {len(missing)} nets not in the SPEF, e.g. {sorted(missing)[:5]}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
