"""The hand-off GDS against the abstract LEF, the final database's DEF and the netlist."""

import collections
import re
import sys

import klayout.db as db

# sky130 GDS layers of the routing levels (drawing, pin and cut datatypes are 20, 16 and 44)
ROUTING = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}

gds_path, lef_path, def_path, netlist_path = sys.argv[1:5]
failures = 0


def verdict(passed, text):
    global failures
    print(f"handoff_gds: {'pass' if passed else 'FAIL'} {text}")
    failures += not passed


def some(items, count=8):
    items = sorted(items)
    return ", ".join(map(str, items[:count])) + (f" and {len(items) - count} more" if len(items) > count else "")


# Abstract
lef = open(lef_path).read()
macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", lef, re.M | re.S)
name, body = macro[1], macro[2]
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body).groups())
lef_pins, signal_pins = set(), {}
for pin, text in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
    if re.search(r"USE (\w+) ;", text)[1] == "SIGNAL":
        signal_pins[pin] = re.search(r"DIRECTION (\w+) ;", text)[1].lower()
    for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)+)", text):
        for rect in re.findall(r"RECT ([^;]+);", rects):
            lef_pins.add((pin, layer, tuple(round(float(value) * 1000) for value in rect.split())))
obstructions = collections.defaultdict(db.Region)
for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)+)", re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)[1]):
    for rect in re.findall(r"RECT ([^;]+);", rects):
        obstructions[layer].insert(db.Box(*(round(float(value) * 1000) for value in rect.split())))

# Layout
layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [name], f"top cells {some(tops)}, abstract {name}")
top = layout.cell(name)
if top is None:
    sys.exit(1)
boundary = [shape.box for shape in top.shapes(layout.layer(235, 4)).each()]
outline = db.Box(0, 0, round(width * 1000), round(height * 1000))
verdict(boundary == [outline], f"outline {some(boundary)}, abstract {outline}")
empty = [cell.name for cell in (layout.cell(index) for index in top.called_cells()) if cell.is_empty()]
verdict(not empty, f"{len(list(top.called_cells()))} cells below the top, empty: {some(empty) or 'none'}")

# Pins: every shape on a pin layer carries its net's name as property 1
gds_pins, unnamed = set(), 0
for layer, number in ROUTING.items():
    for shape in top.shapes(layout.layer(number, 16)).each():
        pin = shape.property(1)
        unnamed += pin is None
        box = shape.box
        gds_pins.add((pin, layer, (box.left, box.bottom, box.right, box.top)))
only_lef = {f"{pin} {layer} {box}" for pin, layer, box in lef_pins - gds_pins}
only_gds = {f"{pin} {layer} {box}" for pin, layer, box in gds_pins - lef_pins}
verdict(not only_lef and not only_gds and not unnamed,
        f"{len(lef_pins)} pin shapes in the abstract, {len(gds_pins)} in the layout, {unnamed} unnamed; "
        f"only in the abstract: {some(only_lef) or 'none'}; only in the layout: {some(only_gds) or 'none'}")

# Obstructions: the abstract covers each routing layer's drawn extent
for layer, number in ROUTING.items():
    extent = top.bbox(layout.layer(number, 20))
    if extent.empty():
        continue
    covered = obstructions[layer] + db.Region([db.Box(*box) for pin, pin_layer, box in lef_pins if pin_layer == layer])
    uncovered = db.Region(extent) - covered
    verdict(uncovered.is_empty() and (obstructions[layer] - db.Region(outline)).is_empty(),
            f"{layer}: drawn over {extent}, {uncovered.area() / 1e6:.3f} um2 of it not covered by the abstract")

# Vias: every via that the DEF places is an instance of a via cell with its cut drawn
def_text = open(def_path).read()
placed = collections.Counter()
for section in re.findall(r"^(?:SPECIAL)?NETS \d+ ;(.*?)^END (?:SPECIAL)?NETS", def_text, re.M | re.S):
    for via in re.findall(r"\)\s+([A-Za-z_][\w\[\]$.-]*)", section):
        if via not in ("NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE"):
            placed[via] += 1
streamed = collections.Counter()
for instance in top.each_inst():
    cell_name = instance.cell.name
    if cell_name.startswith("VIA_"):
        streamed[cell_name[4:]] += instance.size()
differing = {f"{via} ({placed[via]} placed, {streamed[via]} streamed)" for via in placed.keys() | streamed.keys() if placed[via] != streamed[via]}
verdict(not differing and placed, f"{sum(placed.values())} vias of {len(placed)} kinds in the DEF; differing: {some(differing) or 'none'}")
cutless = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")
           and not any(not cell.shapes(layout.layer(number, 44)).is_empty() for number in CUTS.values())]
verdict(not cutless, f"via cells without a cut: {some(cutless) or 'none'}")

# Netlist ports against the abstract's signal pins
netlist = open(netlist_path).read()
module = re.search(rf"^module {re.escape(name)}\s*\((.*?)^endmodule", netlist, re.M | re.S)[1]
netlist_pins = {}
for direction, width_text, ports in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", module, re.M):
    for port in (port.strip() for port in ports.split(",")):
        if width_text:
            high, low = sorted(int(bit) for bit in re.findall(r"\d+", width_text))[::-1]
            netlist_pins.update({f"{port}[{bit}]": direction for bit in range(low, high + 1)})
        else:
            netlist_pins[port] = direction
differing = {f"{pin} (netlist {netlist_pins.get(pin, 'missing')}, abstract {signal_pins.get(pin, 'missing')})"
             for pin in netlist_pins.keys() | signal_pins.keys() if netlist_pins.get(pin) != signal_pins.get(pin)}
verdict(not differing, f"{len(netlist_pins)} netlist ports, {len(signal_pins)} signal pins in the abstract; differing: {some(differing) or 'none'}")

print(f"handoff_gds: {failures} failed")
sys.exit(1 if failures else 0)
