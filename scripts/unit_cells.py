#!/usr/bin/env python3
"""Standard cells and area by unit from a hierarchical Yosys stat report (ORFS synth_stat.txt)."""

import re
import sys
from collections import defaultdict

UNITS = [
    'u_enc_seq.u_r8', 'u_enc_seq.u_r4', 'u_enc_seq.u_quant', 'u_enc_seq.u_dcx', 'u_enc_seq.u_pred',
    'u_enc_seq.u_md', 'u_enc_seq.u_src', 'u_enc_seq.u_lvl', 'u_enc_seq.u_refs', 'u_enc_seq.u_cost',
    'u_enc_seq', 'u_cavlc', 'u_src_in', 'u_nbr_store', 'u_bs_out', 'u_mb_ctrl', 'u_level_buf',
    'u_src_buf',
]


def unit_of(path):
    for unit in UNITS:
        if path == unit or path.startswith(unit + '.'):
            return unit
    return 'venc (top and others)'


def main(report):
    cells = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    path = None
    for line in open(report):
        if line.startswith('=== design hierarchy'):
            break
        header = re.match(r'^=== (\S+) ===', line)
        if header:
            name = header.group(1)
            path = name.split('$', 1)[1] if '$' in name else name
            path = path[len('venc.'):] if path.startswith('venc.') else ('' if path == 'venc' else path)
            continue
        if path is None:
            continue
        row = re.match(r'^\s+(\d+)\s+(\S+)\s+(sky130_fd_sc_hd__\S+)\s*$', line)
        if row:
            unit = unit_of(path)
            count = int(row.group(1))
            cells[unit] += count
            area[unit] += float(row.group(2)) if row.group(2) != '-' else 0.0
            if re.search(r'__(s?df|dfr|dfs|sdf|edf)', row.group(3)):
                flops[unit] += count
    if not cells:
        sys.exit(f'no standard cells read from {report}')
    print(f'{"unit":34s} {"cells":>9s} {"flops":>7s} {"area um2":>11s}')
    for unit in sorted(cells, key=lambda u: -area[u]):
        print(f'{unit:34s} {cells[unit]:9d} {flops[unit]:7d} {area[unit]:11.0f}')
    print(f'{"total":34s} {sum(cells.values()):9d} {sum(flops.values()):7d} {sum(area.values()):11.0f}')


if __name__ == '__main__':
    main(sys.argv[1])
