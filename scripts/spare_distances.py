#!/usr/bin/env python3
import argparse
import collections
import re


def family(master):
    return re.sub(r'_[0-9]+$', '', master.replace('sky130_fd_sc_hd__', ''))


def median(values):
    return sorted(values)[len(values) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('used', help="spares_used.txt of the metal-only ECO")
    parser.add_argument('spares', help='spares.txt of the spares variant')
    parser.add_argument('placed', help='name, master and place (dbu) of each cell that a placed ECO added')
    arguments = parser.parse_args()

    places = {}
    for line in open(arguments.spares):
        if not line.startswith('#'):
            name, kind, x, y, region = line.split()
            places[name] = (float(x), float(y))
    placed = {}
    for line in open(arguments.placed):
        name, master, x, y = line.split()
        placed[name.replace('\\', '')] = (int(x) / 1000.0, int(y) / 1000.0)

    own = collections.defaultdict(list)
    other = collections.defaultdict(list)
    for line in open(arguments.used):
        if line.startswith('#'):
            continue
        new, kind, spare, spare_kind, distance = line.split()[:5]
        if kind in ('read_buffer', 'load_buffer', 'antenna_diode'):
            continue
        own[family(kind)].append(float(distance))
        key = new.replace('\\', '')
        matches = [name for name in placed if name == key or name.startswith(key + '$')]
        if not matches:
            raise SystemExit('spare_distances: %s is not among the placed ECO cells' % new)
        x, y = placed[matches[0]]
        sx, sy = places[spare]
        other[family(kind)].append(abs(sx - x) + abs(sy - y))

    print('%-8s %5s %12s %9s %14s %11s' % ('family', 'used', 'median_um', 'max_um', 'placed_median', 'placed_max'))
    for name in sorted(own, key=lambda name: (-len(own[name]), name)):
        print('%-8s %5d %12.1f %9.1f %14.1f %11.1f' % (name, len(own[name]), median(own[name]), max(own[name]),
                                                       median(other[name]), max(other[name])))
    everything = [value for values in own.values() for value in values]
    placed_all = [value for values in other.values() for value in values]
    print('%-8s %5d %12.1f %9.1f %14.1f %11.1f' % ('all', len(everything), median(everything), max(everything),
                                                   median(placed_all), max(placed_all)))


if __name__ == '__main__':
    main()
