"""Distance from each signal port's pin to the buffer that it meets, for run records.

Usage: openroad -python -no_init -threads 1 scripts/port_buffer_report.py DATABASE.odb

A port meets a buffer when its net has that buffer as its only cell pin (the buffer's input for an
input port, its output for an output port). Ports that meet other logic, or several cells, are listed
as unbuffered. The report is a diagnostic (review row R49); the electrical check of the sign-off
command judges the ports.
"""

import re
import sys

import odb

BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$")


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_buffer_report.py DATABASE.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = []
    unbuffered = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        net = bterm.getNet()
        iterms = list(net.getITerms()) if net else []
        name = bterm.getName()
        if len(iterms) != 1 or not BUFFER.search(iterms[0].getInst().getMaster().getName()):
            unbuffered.append(f"{name} ({len(iterms)} cell pins)")
            continue
        inst = iterms[0].getInst()
        px, py = center(bterm.getBBox())
        bx, by = center(inst.getBBox())
        distance = (abs(px - bx) + abs(py - by)) / dbu
        rows.append((distance, name, inst.getName(), inst.getMaster().getName()))
    rows.sort(reverse=True)
    for distance, name, inst, master in rows:
        print(f"port {name}: {inst} ({master}) {distance:.1f} um from the pin")
    for line in unbuffered:
        print(f"unbuffered {line}")
    far = sum(1 for row in rows if row[0] > 500.0)
    worst = rows[0][0] if rows else 0.0
    print(f"summary: {len(rows)} ports with a buffer, {far} over 500 um from the pin, "
          f"farthest {worst:.1f} um; {len(unbuffered)} ports without one")


main()
