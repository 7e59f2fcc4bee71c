"""Scan hop length and hops to later clocks for candidate chain orders, from scan_order_dump.tcl's scan_dump.txt"""
import collections
import sys


def read_segments(path):
    segments = []
    for line in open(path):
        fields = line.split()
        if fields[0] == "segment":
            segments.append((fields[1], []))
            continue
        name, x, y, leaf, arrival = fields
        if arrival == "NA":
            continue
        segments[-1][1].append((name, int(x) / 1000, int(y) / 1000, leaf, float(arrival)))
    return segments


def distance(a, b):
    return abs(a[1] - b[1]) + abs(a[2] - b[2])


def nearest_walk(units, position):
    left = list(units)
    order = []
    while left:
        index = min(range(len(left)), key=lambda k: abs(left[k][1] - position[0]) + abs(left[k][2] - position[1]))
        unit = left.pop(index)
        order.append(unit)
        position = (unit[1], unit[2])
    return order, position


def clusters_of(units):
    clusters = collections.defaultdict(list)
    for unit in units:
        clusters[unit[3]].append(unit)
    means = {leaf: sum(u[4] for u in members) / len(members) for leaf, members in clusters.items()}
    return clusters, means


def banded(units, width, mix):
    clusters, means = clusters_of(units)
    latest = max(means.values())
    bands = collections.defaultdict(list)
    for leaf in clusters:
        bands[int((latest - means[leaf]) // width)].append(leaf)
    position = (units[0][1], units[0][2])
    order = []
    for band in sorted(bands):
        if mix:
            walk, position = nearest_walk([u for leaf in bands[band] for u in clusters[leaf]], position)
            order += walk
            continue
        left = list(bands[band])
        while left:
            leaf = min(left, key=lambda k: min(abs(u[1] - position[0]) + abs(u[2] - position[1]) for u in clusters[k]))
            left.remove(leaf)
            walk, position = nearest_walk(clusters[leaf], position)
            order += walk
    return order


def figures(order, later=5.0):
    hops = sum(distance(order[i], order[i + 1]) for i in range(len(order) - 1))
    changes = [i for i in range(len(order) - 1) if order[i][3] != order[i + 1][3]]
    to_later = sum(1 for i in changes if order[i + 1][4] - order[i][4] > later)
    return hops, len(changes), to_later


segments = [s for s in read_segments(sys.argv[1]) if s[1]]
candidates = {
    "as given": lambda units: units,
    "nearest flop, 10 ps bands": lambda units: banded(units, 10, True),
    "nearest cluster, 10 ps bands": lambda units: banded(units, 10, False),
    "nearest cluster, 20 ps bands": lambda units: banded(units, 20, False),
    "nearest cluster, 40 ps bands": lambda units: banded(units, 40, False),
}
for label, order_of in candidates.items():
    totals = [0, 0, 0]
    for name, units in segments:
        for index, value in enumerate(figures(order_of(units))):
            totals[index] += value
    print(f"{label:30s} hops {totals[0]:9.0f} um  leaf changes {totals[1]:5d}  to a later clock by over 5 ps {totals[2]:4d}")
