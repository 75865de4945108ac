#!/usr/bin/env python3
"""Placed wire (half-perimeter) by unit, by pair of units and by source bus, and each unit's spread.

Usage, inside OpenROAD's Python:
    openroad -python -no_init -threads 1 scripts/placement_wire.py ODB

Units and source buses come from scripts/route_breakdown.py. A net is inside a unit when its driver
and all its loads belong to it. Clock nets are counted apart.
"""

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import route_breakdown as rb  # noqa: E402

LONG = 200.0


def half_perimeter(design, name, net, dbu):
    points = []
    driver = design.driver[name]
    if driver:
        points.append(design.location[driver[0]])
    points += [design.location[inst] for inst, pin in design.loads[name]]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if len(points) < 2:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


def main(argv):
    if len(argv) != 2:
        raise SystemExit(__doc__)
    design = rb.Design(argv[1])
    dbu = design.block.getDbUnitsPerMicron()
    clocks = rb.clock_nets(design)
    net_unit = rb.label_units(design)
    sources = rb.fan_in_sources(design, rb.bus_widths(design))

    inst_unit = {}
    for inst, kind in design.kind.items():
        if kind in ("register", "sram", "clock gate"):
            inst_unit[inst] = rb.unit_of(design.inst_name[inst]) or "venc (top)"
        else:
            inst_unit[inst] = net_unit.get(design.output_net(inst), "venc (top)")

    inside = collections.Counter()
    inside_long = collections.Counter()
    leaving = collections.Counter()
    pairs = collections.Counter()
    pair_nets = collections.Counter()
    by_source = collections.Counter()
    source_nets = collections.Counter()
    clock_wire = 0.0
    total = 0.0
    for name, net in design.nets.items():
        length = half_perimeter(design, name, net, dbu)
        if length is None:
            continue
        total += length
        if name in clocks:
            clock_wire += length
            continue
        driver = design.driver[name]
        unit = inst_unit[driver[0]] if driver else "port"
        others = {inst_unit[inst] for inst, pin in design.loads[name]} - {unit}
        if others:
            leaving[unit] += length
            key = unit + " -> " + ", ".join(sorted(others))
            pairs[key] += length
            pair_nets[key] += 1
        else:
            inside[unit] += length
            if length >= LONG:
                inside_long[unit] += length
        source = sources.get(name, ("(no named source)", False))[0]
        by_source[source] += length
        source_nets[source] += 1

    print("wire %.3f m, of it clock %.3f m, inside units %.3f m, between units %.3f m"
          % (total / 1e6, clock_wire / 1e6, sum(inside.values()) / 1e6, sum(leaving.values()) / 1e6))
    print("\nunit                          inside (m)   of it >= %d um   leaving (m)" % LONG)
    for unit in sorted(set(inside) | set(leaving), key=lambda u: -(inside[u] + leaving[u])):
        print("%-28s %10.3f %16.3f %13.3f" % (unit, inside[unit] / 1e6, inside_long[unit] / 1e6, leaving[unit] / 1e6))
    print("\nbetween units                                                nets   wire (m)")
    for key, length in pairs.most_common(30):
        print("%-58s %7d %10.3f" % (key, pair_nets[key], length / 1e6))
    print("\nsource bus                                                   nets   wire (m)")
    for key, length in by_source.most_common(40):
        print("%-58s %7d %10.3f" % (key, source_nets[key], length / 1e6))

    places = collections.defaultdict(list)
    for inst, unit in inst_unit.items():
        if design.kind[inst] != "sram":
            places[unit].append(design.location[inst])
    print("\nunit                            cells   centroid (um)    mean distance (um)   middle 80%% x, y (um)")
    for unit, points in sorted(places.items(), key=lambda item: -len(item[1])):
        if len(points) < 500:
            continue
        count = len(points)
        center_x = sum(point[0] for point in points) / count
        center_y = sum(point[1] for point in points) / count
        mean = sum(abs(point[0] - center_x) + abs(point[1] - center_y) for point in points) / count / dbu
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        print("%-28s %8d   %5.0f, %5.0f   %8.0f          %5.0f-%5.0f, %5.0f-%5.0f" % (
            unit, count, center_x / dbu, center_y / dbu, mean,
            xs[count // 10] / dbu, xs[9 * count // 10] / dbu, ys[count // 10] / dbu, ys[9 * count // 10] / dbu))


if __name__ == "__main__":
    main(sys.argv)
