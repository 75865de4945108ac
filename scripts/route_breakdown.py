#!/usr/bin/env python3
"""Global-routing wire and overflow by unit and by net class.

Usage, inside OpenROAD's Python:
    openroad -python -no_init -threads 1 scripts/route_breakdown.py ODB GUIDES CONGESTION_REPORT OUT_DIR
"""

import collections
import csv
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import read_report  # noqa: E402

HORIZONTAL = {"met1", "met3", "met5"}
VERTICAL = {"li1", "met2", "met4"}
CLOCK_PORTS = ("core_clk", "transport_clk")
BUS_BITS = 8
HIGH_FANOUT = 32
SELECT_FANOUT = 8
SCAN_SHARE = 0.9

BUFFER = re.compile(r"__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
INDEX = re.compile(r"^(.*)\[(\d+)\]$")


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    parts = plain(name).split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_enc_seq" and len(parts) > 2 and parts[1].startswith("u_"):
        return "u_enc_seq." + parts[1]
    return parts[0]


def bus_base(name):
    name = plain(name).split("$")[0]
    found = INDEX.match(name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.nets = {}
        self.driver = {}
        self.loads = {}
        self.ports_in = collections.defaultdict(list)
        self.ports_out = collections.defaultdict(list)
        self.inst_pins = collections.defaultdict(list)
        self.kind = {}
        self.inst_name = {}
        self.location = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            key = inst.getId()
            self.inst_name[key] = plain(inst.getName())
            box = inst.getBBox()
            self.location[key] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            if master.isBlock():
                self.kind[key] = "sram"
            elif CLOCK_GATE.search(name):
                self.kind[key] = "clock gate"
            elif any(term.getSigType() == "CLOCK" for term in master.getMTerms()):
                self.kind[key] = "register"
            elif BUFFER.search(name):
                self.kind[key] = "buffer"
            elif INVERTER.search(name):
                self.kind[key] = "inverter"
            else:
                self.kind[key] = "logic"
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            key = net.getName()
            self.nets[key] = net
            drivers = []
            loads = []
            for iterm in net.getITerms():
                entry = (iterm.getInst().getId(), iterm.getMTerm().getName())
                if iterm.isOutputSignal():
                    drivers.append(entry)
                else:
                    loads.append(entry)
                self.inst_pins[entry[0]].append((entry[1], key, iterm.isOutputSignal()))
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    self.ports_in[key].append(bterm.getName())
                else:
                    self.ports_out[key].append(bterm.getName())
            self.driver[key] = drivers[0] if drivers else None
            self.loads[key] = loads

    def output_net(self, inst):
        for pin, net, is_output in self.inst_pins[inst]:
            if is_output:
                return net
        return None

    def input_nets(self, inst):
        return [net for pin, net, is_output in self.inst_pins[inst] if not is_output]


def clock_nets(design):
    found = set()
    work = [net for net in design.nets if any(port in CLOCK_PORTS for port in design.ports_in.get(net, ()))]
    while work:
        net = work.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in design.loads[net]:
            kind = design.kind[inst]
            if kind in ("buffer", "inverter") or (kind == "clock gate" and pin == "CLK"):
                out = design.output_net(inst)
                if out is not None:
                    work.append(out)
    return found


def buffer_roots(design):
    root = {}
    for net in design.nets:
        start = net
        path = []
        while True:
            if start in root:
                top = root[start]
                break
            path.append(start)
            driver = design.driver[start]
            if driver is None or design.kind[driver[0]] != "buffer":
                top = start
                break
            inputs = design.input_nets(driver[0])
            if not inputs or inputs[0] in path:
                top = start
                break
            start = inputs[0]
        for member in path:
            root[member] = top
    return root


def leaf_loads(design, root_net):
    leaves = []
    work = [root_net]
    while work:
        net = work.pop()
        for inst, pin in design.loads[net]:
            out = design.output_net(inst) if design.kind[inst] == "buffer" else None
            if out is not None:
                work.append(out)
            else:
                leaves.append((inst, pin))
        for port in design.ports_out.get(net, ()):
            leaves.append((None, port))
    return leaves


# A net with a hierarchical name takes the unit of that name (unit_of). Every other net takes the unit
# of the nearest named register, clock gate, SRAM or net, breadth-first through cells in both
# directions, a labelled driver before the loads. Where units meet at one depth, the one with the most
# connections wins, and then the first by name.
def label_units(design):
    net_unit = {}
    inst_unit = {}
    for net in design.nets:
        unit = unit_of(net)
        if unit:
            net_unit[net] = unit
    for inst, kind in design.kind.items():
        if kind in ("register", "sram", "clock gate"):
            unit = unit_of(design.inst_name[inst])
            inst_unit[inst] = unit or "venc (top)"
    frontier_nets = set(design.nets) - set(net_unit)
    frontier_insts = {inst for inst in design.kind if inst not in inst_unit}
    while True:
        new_nets = {}
        for net in frontier_nets:
            driver = design.driver[net]
            if driver is not None and driver[0] in inst_unit:
                new_nets[net] = inst_unit[driver[0]]
                continue
            votes = collections.Counter(inst_unit[inst] for inst, pin in design.loads[net] if inst in inst_unit)
            if votes:
                new_nets[net] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        new_insts = {}
        for inst in frontier_insts:
            out = design.output_net(inst)
            if out in net_unit:
                new_insts[inst] = net_unit[out]
                continue
            votes = collections.Counter(net_unit[net] for net in design.input_nets(inst) if net in net_unit)
            if votes:
                new_insts[inst] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not new_nets and not new_insts:
            break
        net_unit.update(new_nets)
        inst_unit.update(new_insts)
        frontier_nets -= set(new_nets)
        frontier_insts -= set(new_insts)
    for net in frontier_nets:
        net_unit[net] = "venc (top)"
    return net_unit


def bus_widths(design):
    bits = collections.defaultdict(set)
    for net in design.nets:
        base, index = bus_base(net)
        if index is not None:
            bits[base].add(index)
    for inst, kind in design.kind.items():
        if kind == "register":
            base, index = bus_base(design.inst_name[inst])
            if index is not None:
                bits[base].add(index)
    return {base: len(indices) for base, indices in bits.items()}


# The nearest named source upstream of each net (a register, SRAM output, input port or named net),
# as a bus name and whether that bus is datapath (BUS_BITS or more). Through a cell with several such
# inputs the majority decides whether the output is datapath.
def fan_in_sources(design, widths):
    source = {}

    def named(net):
        if unit_of(net) or INDEX.match(plain(net)) or design.ports_in.get(net):
            base, index = bus_base(net if not design.ports_in.get(net) else design.ports_in[net][0])
            return base, widths.get(base, 1) >= BUS_BITS
        driver = design.driver[net]
        if driver is not None and design.kind[driver[0]] in ("register", "sram"):
            name = design.inst_name[driver[0]]
            if design.kind[driver[0]] == "sram":
                return name + "." + re.sub(r"\[\d+\]$", "", driver[1]), True
            base, index = bus_base(name)
            return base, widths.get(base, 1) >= BUS_BITS
        return None

    pending = []
    for net in design.nets:
        found = named(net)
        if found:
            source[net] = found
        else:
            pending.append(net)
    for _ in range(64):
        progress = {}
        for net in pending:
            driver = design.driver[net]
            if driver is None:
                continue
            votes = collections.Counter(source[inp] for inp in design.input_nets(driver[0]) if inp in source)
            if votes:
                ranked = sorted(votes.items(), key=lambda item: (-item[1], -item[0][1], item[0][0]))
                bus_votes = sum(count for (key, is_bus), count in votes.items() if is_bus)
                key = ranked[0][0][0]
                progress[net] = (key, bus_votes * 2 >= sum(votes.values()))
        if not progress:
            break
        source.update(progress)
        pending = [net for net in pending if net not in progress]
    for net in pending:
        source[net] = ("(no named source)", False)
    return source


def read_guides(path):
    guides = collections.defaultdict(list)
    with open(path) as handle:
        name = None
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line == "(":
                continue
            if line == ")":
                name = None
                continue
            fields = line.split()
            if name is None or len(fields) != 5:
                name = line
                continue
            guides[name].append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    return guides


def main(argv):
    if len(argv) != 5:
        raise SystemExit(__doc__)
    odb_path, guide_path, report_path, out_dir = argv[1:]
    os.makedirs(out_dir, exist_ok=True)

    design = Design(odb_path)
    dbu = design.block.getDbUnitsPerMicron()
    clocks = clock_nets(design)
    roots = buffer_roots(design)
    children = collections.defaultdict(list)
    for net, top in roots.items():
        children[top].append(net)
    units = label_units(design)
    widths = bus_widths(design)
    sources = fan_in_sources(design, widths)

    # Classes of the logical nets
    # A buffer tree is one logical net, classed at its root, the first class that applies:
    #   clock        from the clock ports through buffers, inverters and clock gates
    #   SRAM pins    some net of the tree touches an SRAM pin other than its clocks
    #   scan link    SCAN_SHARE of the leaf loads are scan data pins (SCD) or scan outputs
    #   scan enable  SCAN_SHARE of the leaf loads are scan enable pins (SCE)
    #   datapath     the nearest named source upstream is a bus of BUS_BITS or more
    #   high fanout  more than HIGH_FANOUT leaf loads, from a control source
    #   select       a mux select or clock-gate enable among the leaf loads, or SELECT_FANOUT or more
    #   other        single control bits with fewer loads
    net_class = {}
    root_info = {}
    for top, members in children.items():
        leaves = leaf_loads(design, top)
        pins = collections.Counter(pin for inst, pin in leaves)
        fanout = len(leaves)
        touches_sram = False
        for member in members:
            entries = list(design.loads[member])
            if design.driver[member] is not None:
                entries.append(design.driver[member])
            if any(design.kind[inst] == "sram" and not pin.startswith("clk") for inst, pin in entries):
                touches_sram = True
        scan_data = pins["SCD"] + sum(1 for inst, pin in leaves if inst is None and pin.startswith("scan_out"))
        scan_enable = pins["SCE"]
        selects = sum(count for pin, count in pins.items() if pin in ("S", "S0", "S1", "GATE"))
        if any(member in clocks for member in members):
            label = "clock"
        elif touches_sram:
            label = "SRAM pins"
        elif fanout and scan_data >= SCAN_SHARE * fanout:
            label = "scan link"
        elif fanout and scan_enable >= SCAN_SHARE * fanout:
            label = "scan enable"
        elif sources[top][1]:
            label = "datapath"
        elif fanout > HIGH_FANOUT:
            label = "high fanout"
        elif selects or fanout >= SELECT_FANOUT:
            label = "select"
        else:
            label = "other"
        for member in members:
            net_class[member] = label
        root_info[top] = (fanout, sources[top][0])

    # Overflowing gcells
    # The router keeps each gcell's capacity and usage by layer in the database's gcell grid, which is
    # the full map. Its congestion report is two-dimensional and lists at most 10,000 gcells in each
    # direction (the marker limit), so it serves only as a check of the total.
    guides = read_guides(guide_path)
    sizes = collections.Counter()
    for boxes in list(guides.values())[:20000]:
        for x0, y0, x1, y1, layer in boxes:
            sizes[min(x1 - x0, y1 - y0)] += 1
    gcell = sizes.most_common(1)[0][0]
    hot = {}
    layer_overflow = collections.Counter()
    grid = design.block.getGCellGrid()
    grid_capacity = 0
    if grid is not None:
        tech = design.db.getTech()
        for layer_name in sorted(HORIZONTAL | VERTICAL):
            layer = tech.findLayer(layer_name)
            for ix in range(len(grid.getGridX())):
                for iy in range(len(grid.getGridY())):
                    capacity = grid.getCapacity(layer, ix, iy)
                    grid_capacity += capacity
                    over = grid.getUsage(layer, ix, iy) - capacity
                    if over > 0:
                        hot[(ix, iy, layer_name)] = over
                        layer_overflow[layer_name] += over
    if not grid_capacity:
        raise SystemExit(f"route_breakdown: {odb_path} has no gcell usage; write it after global_route")
    entries = read_report(report_path) if hot else []

    # Overflow over each SRAM and over the cells
    macros = []
    for inst in design.block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((plain(inst.getName()), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    place_of = {}
    places = collections.defaultdict(collections.Counter)
    for (ix, iy, layer), amount in hot.items():
        x, y = ix * gcell + gcell // 2, iy * gcell + gcell // 2
        place = next((name for name, x0, y0, x1, y1 in macros if x0 <= x < x1 and y0 <= y < y1), "standard cells")
        place_of[(ix, iy, layer)] = place
        places[place][layer] += amount

    # Wire of each net from its guides
    # A box along its layer's direction over n gcells is n - 1 steps of wire, each the router's demand on
    # one gcell edge. Half a step counts in each of the two gcells that it joins. Each overflowing
    # gcell-layer shares its overflow out over the nets in proportion to their half steps there.
    wire = collections.Counter()
    wire_hot = collections.Counter()
    layer_wire = collections.Counter()
    hot_usage = collections.Counter()
    hot_steps = []
    for net, boxes in guides.items():
        for x0, y0, x1, y1, layer in boxes:
            along_x = layer in HORIZONTAL
            span = (x1 - x0) if along_x else (y1 - y0)
            steps = span // gcell - 1
            if steps <= 0:
                continue
            wire[net] += steps * gcell
            layer_wire[layer] += steps * gcell
            ix0, iy0 = x0 // gcell, y0 // gcell
            for step in range(steps):
                first = (ix0 + step, iy0, layer) if along_x else (ix0, iy0 + step, layer)
                second = (first[0] + 1, first[1], layer) if along_x else (first[0], first[1] + 1, layer)
                for key in (first, second):
                    if key in hot:
                        wire_hot[net] += gcell / 2
                        hot_usage[key] += 1
                        hot_steps.append((net, key))
    overflow_share = collections.Counter()
    overflow_over_sram = collections.Counter()
    place_units = collections.defaultdict(collections.Counter)
    for net, key in hot_steps:
        overflow_share[net] += hot[key] / hot_usage[key]
        place_units[place_of[key]][units.get(roots[net], "venc (top)")] += hot[key] / hot_usage[key]
        if place_of[key] != "standard cells":
            overflow_over_sram[net] += hot[key] / hot_usage[key]
    unrouted_overflow = sum(amount for key, amount in hot.items() if key not in hot_usage)

    missing = [net for net in guides if net not in design.nets]
    total = sum(wire.values())
    total_hot = sum(wire_hot.values())
    total_overflow = sum(overflow_share.values())

    # Scan links by length, since most share the flop's output net with its functional loads
    link_lengths = []
    shared_links = 0
    for net in design.nets:
        driver = design.driver[net]
        scan_loads = [inst for inst, pin in design.loads[net] if pin == "SCD"]
        if driver is None or not scan_loads:
            continue
        if len(scan_loads) < len(design.loads[net]):
            shared_links += len(scan_loads)
        x, y = design.location[driver[0]]
        for inst in scan_loads:
            load_x, load_y = design.location[inst]
            link_lengths.append(abs(load_x - x) + abs(load_y - y))
    link_lengths.sort()

    # Tables
    def share(part, whole):
        return f"{100 * part / whole:.1f}%" if whole else "0.0%"

    def table(title, key_name, key_of, rows_limit=None):
        groups = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0, 0.0])
        hot_roots = collections.defaultdict(set)
        for net in design.nets:
            key = key_of(net)
            group = groups[key]
            if roots[net] == net:
                group[0] += 1
            group[1] += wire[net]
            group[3] += wire_hot[net]
            group[4] += overflow_share[net]
            group[5] += overflow_over_sram[net]
            if wire_hot[net]:
                hot_roots[key].add(roots[net])
        for key, members in hot_roots.items():
            groups[key][2] = len(members)
        ordered = sorted(groups.items(), key=lambda item: (-item[1][4], -item[1][1]))
        if rows_limit:
            ordered = ordered[:rows_limit]
        lines = [title, "", ".. list-table::", "   :header-rows: 1", "",
                 f"   * - {key_name}", "     - Logical nets", "     - Wire (m)", "     - Share of wire",
                 "     - Logical nets in overflowing gcells", "     - Wire there (m)", "     - Share of wire there",
                 "     - Share of overflow", "     - Of it over SRAMs"]
        for key, (nets, length, hot_nets, length_hot, overflow, over_sram) in ordered:
            lines += [f"   * - {key}", f"     - {nets:,}", f"     - {length / dbu / 1e6:.2f}", f"     - {share(length, total)}",
                      f"     - {hot_nets:,}", f"     - {length_hot / dbu / 1e6:.3f}", f"     - {share(length_hot, total_hot)}",
                      f"     - {share(overflow, total_overflow)}", f"     - {share(over_sram, total_overflow)}"]
        return lines + [""]

    unit_key = lambda net: units.get(roots[net], "venc (top)")
    class_key = lambda net: net_class[net]
    out = [f".. Generated by scripts/route_breakdown.py from {os.path.basename(odb_path)}, "
           f"{os.path.basename(guide_path)} and {os.path.basename(report_path)}", ""]
    out += [f"gcell {gcell / dbu:.2f} um; guide wire {total / dbu / 1e6:.3f} m; "
            f"wire in overflowing gcells {total_hot / dbu / 1e6:.3f} m; "
            f"overflowing gcell-layers {len(hot):,} with {sum(hot.values()):,.0f} of overflow (gcell grid), "
            f"{unrouted_overflow:,.0f} of it where no guide runs; "
            f"congestion report entries {len(entries):,} with {sum(entry[1] for entry in entries):,} of overflow; "
            f"guide nets not in the database {len(missing)}", ""]
    if layer_overflow:
        out += ["gcell grid overflow by layer: " + ", ".join(f"{layer} {amount:,.0f}" for layer, amount in sorted(layer_overflow.items())), ""]
    out += ["guide wire by layer: " + ", ".join(f"{layer} {length / dbu / 1e6:.3f} m" for layer, length in sorted(layer_wire.items())), ""]
    if link_lengths:
        middle = link_lengths[len(link_lengths) // 2]
        out += [f"scan links: {len(link_lengths):,}, {shared_links:,} of them on a net with functional loads; "
                f"driver to SCD pin {sum(link_lengths) / dbu / 1e6:.3f} m in all, median {middle / dbu:.1f} um, "
                f"longest {link_lengths[-1] / dbu:.1f} um", ""]
    layers = sorted(HORIZONTAL | VERTICAL - {"li1"})
    lines = ["Overflow by place", "", ".. list-table::", "   :header-rows: 1", "", "   * - Place"]
    lines += [f"     - {layer}" for layer in layers] + ["     - Total", "     - Share", "     - Largest units there"]
    overflow_sum = sum(hot.values())
    for place, by_layer in sorted(places.items(), key=lambda item: -sum(item[1].values())):
        lines += [f"   * - {place}"] + [f"     - {by_layer[layer]:,.0f}" for layer in layers]
        by_unit = place_units[place]
        largest = ", ".join(f"{unit} {share(amount, sum(by_unit.values()))}" for unit, amount in by_unit.most_common(3))
        lines += [f"     - {sum(by_layer.values()):,.0f}", f"     - {share(sum(by_layer.values()), overflow_sum)}",
                  f"     - {largest}"]
    out += lines + [""]

    out += table("By unit", "Unit", unit_key)
    out += table("By class", "Class", class_key)
    out += table("By unit and class, first 30", "Unit, class", lambda net: f"{unit_key(net)}, {class_key(net)}", 30)

    logical = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for net in design.nets:
        logical[roots[net]][0] += wire[net]
        logical[roots[net]][1] += wire_hot[net]
        logical[roots[net]][2] += overflow_share[net]

    def logical_name(top):
        driver = design.driver[top]
        if unit_of(top) or INDEX.match(plain(top)) or driver is None:
            return plain(top)
        return f"{plain(top)} ({design.inst_name[driver[0]]}/{driver[1]})"

    lines = ["Logical nets by wire in overflowing gcells, first 30", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Net (driver)", "     - Unit", "     - Class", "     - Nearest named source", "     - Leaf loads",
             "     - Wire (um)", "     - In overflowing gcells (um)"]
    for top, (length, length_hot, overflow) in sorted(logical.items(), key=lambda item: -item[1][1])[:30]:
        fanout, source = root_info[top]
        lines += [f"   * - {logical_name(top)}", f"     - {units.get(top, 'venc (top)')}", f"     - {net_class[top]}",
                  f"     - {source}", f"     - {fanout:,}", f"     - {length / dbu:,.0f}", f"     - {length_hot / dbu:,.0f}"]
    out += lines + [""]

    buses = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, collections.Counter()])
    for top, (length, length_hot, overflow) in logical.items():
        key = sources[top][0]
        bus = buses[key]
        bus[0] += 1
        bus[1] += length
        bus[2] += length_hot
        bus[3] += overflow
        bus[4][net_class[top]] += length_hot
    lines = ["Buses by wire in overflowing gcells, first 25 (logical nets grouped by the nearest named source in their fan-in)",
             "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Source (bus)", "     - Logical nets", "     - Main class", "     - Wire (m)",
             "     - In overflowing gcells (m)", "     - Share of wire there", "     - Share of overflow"]
    for key, (count, length, length_hot, overflow, by_class) in sorted(buses.items(), key=lambda item: -item[1][2])[:25]:
        main_class = by_class.most_common(1)[0][0] if by_class else "-"
        lines += [f"   * - {key}", f"     - {count:,}", f"     - {main_class}", f"     - {length / dbu / 1e6:.3f}",
                  f"     - {length_hot / dbu / 1e6:.3f}", f"     - {share(length_hot, total_hot)}",
                  f"     - {share(overflow, total_overflow)}"]
    out += lines + [""]

    # The full overflow map in the report's own form, for scripts/congestion_map.py
    with open(os.path.join(out_dir, "gcell_overflow.rpt"), "w") as handle:
        handle.write(f"# Generated by scripts/route_breakdown.py from the gcell grid of {os.path.basename(odb_path)}\n")
        for (ix, iy, layer), amount in sorted(hot.items()):
            x0, y0 = ix * gcell / dbu, iy * gcell / dbu
            handle.write(f"gcell overflow:{amount:.0f}\n\tbbox = ({x0:.4f}, {y0:.4f}) - "
                         f"({x0 + gcell / dbu:.4f}, {y0 + gcell / dbu:.4f}) on Layer {layer}\n")

    with open(os.path.join(out_dir, "breakdown.rst"), "w") as handle:
        handle.write("\n".join(out))
    with open(os.path.join(out_dir, "nets.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["# Generated by scripts/route_breakdown.py"])
        writer.writerow(["net", "root", "unit", "class", "leaf_loads", "source", "wire_um", "wire_overflow_um", "overflow_share"])
        for net in sorted(design.nets):
            top = roots[net]
            writer.writerow([plain(net), plain(top), units.get(top, "venc (top)"), net_class[net], root_info[top][0],
                             sources[top][0], f"{wire[net] / dbu:.1f}", f"{wire_hot[net] / dbu:.1f}",
                             f"{overflow_share[net]:.3f}"])
    print("\n".join(out[:6]))
    print(f"route_breakdown: {len(design.nets):,} nets, {len(children):,} logical, tables in {out_dir}/breakdown.rst")


if __name__ == "__main__":
    main(sys.argv)
