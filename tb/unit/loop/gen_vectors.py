#!/usr/bin/env python3
"""Writes the loop unit benches' stimulus and expected results as hex files."""

import os
import random
import sys

import golden as g


def pack(fields):
    """fields from the most significant: (value, width); values are two's complement."""
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def lanes(values, width):
    """Element 0 in the low bits."""
    return pack([(v, width) for v in reversed(values)])


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, 'w') as out:
        for word in words:
            out.write(f'{word:0{digits}x}\n')


def flat(matrix):
    return [v for row in matrix for v in row]


def extreme_patterns(n, transform):
    """Residual sign patterns that give each coefficient its largest magnitude."""
    patterns = []
    for i in range(n):
        for j in range(n):
            pattern = [[(1 if transform[i][a] * transform[j][b] >= 0 else -1) for b in range(n)]
                       for a in range(n)]
            patterns.append(pattern)
            patterns.append([[-v for v in row] for row in pattern])
    return patterns


def blocks_from_residual(residual, rng):
    n = len(residual)
    src = [[0] * n for _ in range(n)]
    pred = [[0] * n for _ in range(n)]
    for a in range(n):
        for b in range(n):
            if residual[a][b] >= 0:
                pred[a][b] = rng.randint(0, 1023 - residual[a][b])
            else:
                pred[a][b] = rng.randint(-residual[a][b], 1023)
            src[a][b] = pred[a][b] + residual[a][b]
    return src, pred


def random_block(n, rng, spread):
    pred = [[rng.randint(0, 1023) for _ in range(n)] for _ in range(n)]
    if spread is None:
        src = [[rng.randint(0, 1023) for _ in range(n)] for _ in range(n)]
    else:
        src = [[g.clip(p + rng.randint(-spread, spread)) for p in row] for row in pred]
    return src, pred


BASIS8 = [[8, 8, 8, 8, 8, 8, 8, 8], [12, 10, 6, 3, -3, -6, -10, -12], [8, 4, -4, -8, -8, -4, 4, 8],
        [10, -3, -12, -6, 6, 12, 3, -10], [8, -8, -8, 8, 8, -8, -8, 8],
        [6, -12, 3, 10, -10, -3, 12, -6], [4, -8, 8, -4, -4, 8, -8, 4],
        [3, -6, 10, -12, 12, -10, 6, -3]]


def recon4x4_vectors(rng, directory):
    cases = []
    for qp in range(64):
        for _ in range(12):
            cases.append((qp,) + random_block(4, rng, None))
        for _ in range(12):
            cases.append((qp,) + random_block(4, rng, rng.choice([2, 8, 40, 200])))
        for pattern in extreme_patterns(4, g.CF):
            residual = [[1023 * v for v in row] for row in pattern]
            cases.append((qp,) + blocks_from_residual(residual, rng))
    stimulus = []
    expected_fwd = []
    expected_loop = []
    for number, (qp, src, pred) in enumerate(cases):
        mode = rng.random()
        fwd_only = mode < 0.1
        ac_only = 0.1 <= mode < 0.35
        dc_in = 0
        if ac_only:
            dc_in = rng.choice([rng.randint(-70000, 70000), rng.randint(-2000, 2000),
                                -(1 << 18), (1 << 18) - 1])
        w, levels, recon = g.recon4(src, pred, qp, ac_only, dc_in)
        tag = number & 0xff
        stimulus.append(pack([(tag, 8), (fwd_only, 1), (ac_only, 1), (qp // 6, 4), (qp % 6, 3),
                              (dc_in, 19), (lanes(flat(src), 10), 160), (lanes(flat(pred), 10), 160)]))
        expected_fwd.append(pack([(tag, 8), (w[0][0], 16)]))
        if not fwd_only:
            expected_loop.append(pack([(tag, 8), (lanes(flat(levels), 16), 256),
                                       (lanes(flat(recon), 10), 160)]))
    write_hex(os.path.join(directory, 'recon4x4_stim.hex'), stimulus, 356)
    write_hex(os.path.join(directory, 'recon4x4_fwd.hex'), expected_fwd, 24)
    write_hex(os.path.join(directory, 'recon4x4_loop.hex'), expected_loop, 424)
    return len(stimulus), len(expected_loop)


def recon8x8_vectors(rng, directory):
    cases = []
    for qp in range(64):
        for _ in range(3):
            cases.append((qp,) + random_block(8, rng, None))
        for _ in range(3):
            cases.append((qp,) + random_block(8, rng, rng.choice([2, 8, 40, 200])))
    for qp in (0, 1, 5, 6, 23, 24, 35, 36, 47, 51, 57, 63):
        for pattern in extreme_patterns(8, BASIS8):
            residual = [[1023 * v for v in row] for row in pattern]
            cases.append((qp,) + blocks_from_residual(residual, rng))
    stimulus = []
    expected = []
    for number, (qp, src, pred) in enumerate(cases):
        w, levels, recon = g.recon8(src, pred, qp)
        tag = number & 0xff
        for quarter in range(4):
            rows = range(4 * (quarter // 2), 4 * (quarter // 2) + 4)
            columns = range(4 * (quarter % 2), 4 * (quarter % 2) + 4)
            src_q = [src[a][b] for a in rows for b in columns]
            pred_q = [pred[a][b] for a in rows for b in columns]
            stimulus.append(pack([(tag, 8), (qp // 6, 4), (qp % 6, 3),
                                  (lanes(src_q, 10), 160), (lanes(pred_q, 10), 160)]))
        # levels as row pairs, reconstruction as column pairs
        for group in range(4):
            rows = (2 * group, 2 * group + 1)
            columns = (2 * group, 2 * group + 1)
            expected.append(pack([(tag, 8), (lanes([levels[a][b] for a in rows for b in range(8)], 16), 256),
                                  (lanes([recon[a][b] for b in columns for a in range(8)], 10), 160)]))
    write_hex(os.path.join(directory, 'recon8x8_stim.hex'), stimulus, 335)
    write_hex(os.path.join(directory, 'recon8x8_out.hex'), expected, 424)
    return len(cases)


def dc_xform_vectors(rng, directory):
    cases = []
    for qp in range(64):
        for _ in range(6):
            cases.append((0, qp, [[rng.randint(-16368, 16368) for _ in range(4)] for _ in range(4)]))
        for _ in range(2):
            cases.append((0, qp, [[rng.randint(-300, 300) for _ in range(4)] for _ in range(4)]))
        top = rng.choice([16368, -16368])
        cases.append((0, qp, [[top] * 4 for _ in range(4)]))
    for qp_dc in range(3, 55):
        for _ in range(6):
            cases.append((1, qp_dc, [[rng.randint(-16368, 16368) for _ in range(2)] for _ in range(4)]))
        for _ in range(2):
            cases.append((1, qp_dc, [[rng.randint(-300, 300) for _ in range(2)] for _ in range(4)]))
        top = rng.choice([16368, -16368])
        cases.append((1, qp_dc, [[top] * 2 for _ in range(4)]))
    stimulus = []
    expected = []
    for chroma, qp, dc in cases:
        if chroma:
            levels, scaled = g.chroma_dc(dc, qp)
        else:
            levels, scaled = g.luma_dc(dc, qp)
        size = 8 if chroma else 16
        dc_flat = flat(dc) + [0] * (16 - size)
        levels_flat = flat(levels) + [0] * (16 - size)
        scaled_flat = flat(scaled) + [0] * (16 - size)
        stimulus.append(pack([(chroma, 1), (qp // 6, 4), (qp % 6, 3), (lanes(dc_flat, 16), 256)]))
        expected.append(pack([(lanes(levels_flat, 16), 256), (lanes(scaled_flat, 19), 304)]))
    write_hex(os.path.join(directory, 'dc_xform_stim.hex'), stimulus, 264)
    write_hex(os.path.join(directory, 'dc_xform_out.hex'), expected, 560)
    return len(cases)


def random_level(rng):
    choice = rng.random()
    if choice < 0.45:
        return 0
    if choice < 0.75:
        magnitude = rng.randint(1, 3)
    elif choice < 0.9:
        magnitude = rng.randint(1, 60)
    elif choice < 0.97:
        magnitude = rng.randint(1, 3000)
    else:
        magnitude = rng.randint(1, 32768)
    value = magnitude if rng.random() < 0.5 else -magnitude
    return max(-32768, min(32767, value))


def bits_bound_vectors(rng, directory):
    """Lists (group 0) and 8x8 groups (four parts each)."""
    stimulus = []
    expected = []
    number = 0

    def add_list(levels, n):
        nonlocal number
        stimulus.append(pack([(number & 0xff, 8), (0, 1), (0, 2), (n, 5), (lanes(levels, 16), 256)]))
        expected.append(pack([(number & 0xff, 8), (g.list_bound(levels, n), 12)]))
        number += 1

    def add_group(levels):
        nonlocal number
        for part in range(4):
            stimulus.append(pack([(number & 0xff, 8), (1, 1), (part, 2), (0, 5),
                                  (lanes(levels[16 * part:16 * part + 16], 16), 256)]))
        expected.append(pack([(number & 0xff, 8), (g.group_bound(levels), 12)]))
        number += 1

    for v in range(0, 70):
        for n in (16, 15, 8):
            add_list([v if k == 1 else 0 for k in range(16)], n)
    for v in list(range(1, 40)) + [2063, 2064, 6159, 6160, 14351, 14352, 30735, 30736, 32767]:
        add_list([v, -1] + [0] * 14, 16)
        add_list([-v] * 16, 16)
    add_list([-32768] * 16, 16)
    add_list([32767] * 16, 16)
    for _ in range(1500):
        n = rng.choice([16, 15, 8])
        levels = [random_level(rng) for _ in range(16)]
        if n == 15:
            levels[0] = 0
        if n == 8:
            levels[8:] = [0] * 8
        add_list(levels, n)
    add_group([0] * 64)
    add_group([-32768] * 64)
    add_group([1] * 64)
    add_group([1] + [0] * 63)
    for _ in range(400):
        add_group([random_level(rng) for _ in range(64)])
    write_hex(os.path.join(directory, 'bits_bound_stim.hex'), stimulus, 272)
    write_hex(os.path.join(directory, 'bits_bound_out.hex'), expected, 20)
    return len(stimulus), len(expected)


def quant_fwd_vectors(rng, directory):
    """A 19-bit lane exercises saturation, which the loop's own widths never reach."""
    stimulus = []
    expected = []
    values = [0, 1, -1, (1 << 18) - 1, -(1 << 18), 262000, -262000, 100000, -100000]
    for qp in range(64):
        for w in values + [rng.randint(-(1 << 18), (1 << 18) - 1) for _ in range(20)]:
            mf = rng.choice([MF for row in g.MF4 for MF in row])
            qbits = 15 + qp // 6
            level = g.quantize(w, mf, qbits, 682 << (qbits - 11))
            stimulus.append(pack([(qp // 6, 4), (mf, 14), (w, 19)]))
            expected.append(pack([(level, 16)]))
    write_hex(os.path.join(directory, 'quant_fwd_stim.hex'), stimulus, 37)
    write_hex(os.path.join(directory, 'quant_fwd_out.hex'), expected, 16)
    return len(stimulus)


def lane_values(rng, bits, count):
    """Signed values of a lane width, with both ends and zeros well represented."""
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    style = rng.random()
    if style < 0.08:
        return [top] * count
    if style < 0.16:
        return [bottom] * count
    if style < 0.3:
        return [rng.choice([top, bottom, top - 1, bottom + 1, 0]) for _ in range(count)]
    if style < 0.6:
        return [rng.randint(bottom, top) for _ in range(count)]
    if style < 0.85:
        return [rng.randint(-300, 300) if rng.random() < 0.6 else 0 for _ in range(count)]
    return [rng.choice([0, 1, -1, 2, -2]) for _ in range(count)]


def qp_fields(qp):
    return [(qp // 6, 4), (qp % 6, 3)]


def quant_vectors(rng, directory, directed):
    """One stream for each user of the shared quantizer. The first entries of each stream serve
    the directed cases, in which an 8x8 or DC issue and its scaling issue share one QP."""
    loop_qps = [qp for qp in range(64) for _ in range(40)]
    rng.shuffle(loop_qps)
    loop_qps = [rng.randint(0, 63) for _ in range(directed)] + loop_qps
    loop_stim, loop_out = [], []
    for qp in loop_qps:
        coef = lane_values(rng, 17, 16)
        levels, scaled = g.quant_loop_lanes(coef, qp)
        loop_stim.append(pack(qp_fields(qp) + [(lanes(coef, 17), 272)]))
        loop_out.append(pack([(lanes(levels, 16), 256), (lanes(scaled, 19), 304)]))

    # 8x8: four column pairs and four row pairs of each block, one QP a block
    block8_qps = [rng.randint(0, 63) for _ in range(directed)]
    block8_items = [(qp, [rng.randint(0, 3)], [rng.randint(0, 3)]) for qp in block8_qps]
    block8_random = [qp for qp in range(64) for _ in range(6)]
    rng.shuffle(block8_random)
    block8_items += [(qp, rng.sample(range(4), 4), list(range(4))) for qp in block8_random]
    quant8_stim, quant8_out, scale8_stim, scale8_out = [], [], [], []
    for qp, pairs, groups in block8_items:
        for pair in pairs:
            coef = lane_values(rng, 17, 16)
            quant8_stim.append(pack(qp_fields(qp) + [(pair, 2), (lanes(coef, 17), 272)]))
            quant8_out.append(lanes(g.quant_block8_lanes(coef, qp, pair), 16))
        for group in groups:
            levels = lane_values(rng, 16, 16)
            scale8_stim.append(pack(qp_fields(qp) + [(group, 2), (lanes(levels, 16), 256)]))
            scale8_out.append(lanes(g.scale_block8_lanes(levels, qp, group), 19))

    # DC: luma QP' up to 63, 4:2:2 chroma QP'c + 3 from 3 to 54
    dc_qps = [rng.randint(0, 63) for _ in range(directed)]
    dc_random = [qp for qp in range(64) for _ in range(8)] + [qp for qp in range(3, 55) for _ in range(4)]
    rng.shuffle(dc_random)
    dc_stim, dc_out, dc_scale_stim, dc_scale_out = [], [], [], []
    for qp in dc_qps + dc_random:
        coef = lane_values(rng, 20, 16)
        dc_stim.append(pack(qp_fields(qp) + [(lanes(coef, 20), 320)]))
        dc_out.append(lanes(g.quant_dc_lanes(coef, qp), 16))
        values = lane_values(rng, 20, 16)
        dc_scale_stim.append(pack(qp_fields(qp) + [(lanes(values, 20), 320)]))
        dc_scale_out.append(lanes(g.scale_dc_lanes(values, qp), 19))

    files = [('quant_loop_stim', loop_stim, 279), ('quant_loop_out', loop_out, 560),
             ('quant_block8_stim', quant8_stim, 281), ('quant_block8_out', quant8_out, 256),
             ('quant_block8_scale_stim', scale8_stim, 265), ('quant_block8_scale_out', scale8_out, 304),
             ('quant_dc_stim', dc_stim, 327), ('quant_dc_out', dc_out, 256),
             ('quant_dc_scale_stim', dc_scale_stim, 327), ('quant_dc_scale_out', dc_scale_out, 304)]
    for name, words, width in files:
        write_hex(os.path.join(directory, name + '.hex'), words, width)
    return (f'+directed={directed} +loop_issues={len(loop_stim)} +block8_issues={len(quant8_stim)} '
            f'+block8_scale_issues={len(scale8_stim)} +dc_issues={len(dc_stim)} '
            f'+dc_scale_issues={len(dc_scale_stim)}')


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(20)
    blocks, loop_blocks = recon4x4_vectors(rng, directory)
    groups = recon8x8_vectors(rng, directory)
    cases = dc_xform_vectors(rng, directory)
    inputs, bounds = bits_bound_vectors(rng, directory)
    lanes_checked = quant_fwd_vectors(rng, directory)
    quant_streams = quant_vectors(rng, directory, 12)
    arguments = {
        'recon4x4': f'+blocks={blocks} +loop_blocks={loop_blocks}',
        'recon8x8': f'+blocks={groups}',
        'dc_xform': f'+cases={cases}',
        'bits_bound': f'+inputs={inputs} +bounds={bounds}',
        'quant_fwd': f'+cases={lanes_checked}',
        'quant': quant_streams,
    }
    for name, line in arguments.items():
        with open(os.path.join(directory, name + '.args'), 'w') as out:
            out.write(line + '\n')


if __name__ == '__main__':
    main()
