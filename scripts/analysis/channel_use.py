#!/usr/bin/env python3
"""Wire use of the top's horizontal channels H0 and H1, and its detoured nets, from a routed DEF.

Usage: channel_use.py TOP.def [--detours N]

For each 10 um of x along H0 (y 97.740 to 109.620 um) and H1 (y 206.820 to 218.700 um) it prints the routed wire
length on each layer M2 to M7 as a share of that layer's tracks there: horizontal layers (M2, M4, M6) count the
tracks that run along the bin, vertical layers (M3, M5, M7) the tracks that cross the channel. Supply shapes are
not subtracted, so a share near 90% is a full layer. With --detours it also lists the N signal nets whose routed
length most exceeds twice their pins' half perimeter plus 50 um (pin positions are the cells' origins).
"""
import argparse
import collections
import re

CHANNELS = {'H0': (97740, 109620), 'H1': (206820, 218700)}
PITCH = {'M2': 36, 'M3': 36, 'M4': 48, 'M5': 48, 'M6': 64, 'M7': 64}
HORIZONTAL = {'M2', 'M4', 'M6'}
BIN = 10000
SEGMENT = re.compile(r'(?:ROUTED|NEW) (M\d) (?:\S+ )?\( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)(?: \d+)? \)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--detours', type=int, default=0)
    args = parser.parse_args()

    use = collections.defaultdict(float)
    components = {}
    nets = []
    current = None
    section = None
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith('COMPONENTS'):
                section = 'components'
                continue
            if line.startswith('NETS'):
                section = 'nets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*- (\S+) (\S+) .*(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', line)
                if match:
                    components[match.group(1)] = (int(match.group(3)), int(match.group(4)))
                continue
            if section != 'nets':
                continue
            text = line.strip()
            if text.startswith('- '):
                current = {'name': text.split()[1], 'pins': re.findall(r'\( (\S+) (\S+) \)', text), 'length': 0}
                nets.append(current)
                continue
            if current is not None and text.startswith('(') and 'ROUTED' not in text and 'NEW' not in text:
                current['pins'] += re.findall(r'\( (\S+) (\S+) \)', text)
            match = SEGMENT.search(text)
            if not match:
                continue
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == '*' else int(x2)
            y2 = y1 if y2 == '*' else int(y2)
            if current is not None:
                current['length'] += abs(x2 - x1) + abs(y2 - y1)
            for channel, (low, high) in CHANNELS.items():
                if y1 == y2:
                    if low <= y1 <= high:
                        left, right = sorted((x1, x2))
                        index = left // BIN
                        while index * BIN < right:
                            part = min(right, (index + 1) * BIN) - max(left, index * BIN)
                            if part > 0:
                                use[(channel, layer, index)] += part
                            index += 1
                else:
                    bottom, top = sorted((y1, y2))
                    part = max(0, min(top, high) - max(bottom, low))
                    if part > 0:
                        use[(channel, layer, x1 // BIN)] += part

    if not use:
        raise SystemExit('channel_use: no routed wire found in ' + args.def_file)
    last = max(index for (_, _, index) in use)
    for channel, (low, high) in CHANNELS.items():
        print(f'{channel} (y {low / 1000:.3f} to {high / 1000:.3f} um): share of each layer\'s tracks used')
        for index in range(last + 1):
            shares = []
            for layer in ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']:
                if layer in HORIZONTAL:
                    capacity = (high - low) / PITCH[layer] * BIN
                else:
                    capacity = BIN / PITCH[layer] * (high - low)
                shares.append(f'{layer} {100 * use[(channel, layer, index)] / capacity:3.0f}%')
            print(f'  x {index * 10:3d} to {index * 10 + 10:3d} um: ' + '  '.join(shares))

    if args.detours:
        rows = []
        for net in nets:
            points = [components[inst] for inst, _ in net['pins'] if inst in components]
            if len(points) < 2:
                continue
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            half_perimeter = (max(xs) - min(xs)) + (max(ys) - min(ys))
            if net['length'] > 150000 and net['length'] > 2 * half_perimeter + 50000:
                rows.append((net['length'] / 1000, half_perimeter / 1000, net['name'], min(xs) / 1000, min(ys) / 1000,
                             max(xs) / 1000, max(ys) / 1000))
        rows.sort(reverse=True)
        print(f'{len(rows)} detoured nets (routed length over 150 um and over twice the half perimeter plus 50 um)')
        for row in rows[:args.detours]:
            print('  %7.1f um routed, %6.1f um half perimeter  %-32s cells from (%.1f, %.1f) to (%.1f, %.1f)' % row)


if __name__ == '__main__':
    main()
