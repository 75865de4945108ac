"""Bit-exact golden of the reconstruction loop units, and their test vectors."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import quant as model_quant  # noqa: E402

MF4 = [[13107, 5243, 8066], [11916, 4660, 7490], [10082, 4194, 6554],
       [9362, 3647, 5825], [8192, 3355, 5243], [7282, 2893, 4559]]
MF8 = [[13107, 11428, 20972, 12222, 16777, 15481], [11916, 10826, 19174, 11058, 14980, 14290],
       [10082, 8943, 15978, 9675, 12710, 11985], [9362, 8228, 14913, 8931, 11984, 11259],
       [8192, 7346, 13159, 7740, 10486, 9777], [7282, 6428, 11570, 6830, 9118, 8640]]
# normAdjust4x4 and normAdjust8x8, ITU-T H.264 clause 8.5.9
V4 = [[10, 16, 13], [11, 18, 14], [13, 20, 16], [14, 23, 18], [16, 25, 20], [18, 29, 23]]
V8 = [[20, 18, 32, 19, 25, 24], [22, 19, 35, 21, 28, 26], [26, 23, 42, 24, 33, 31],
      [28, 25, 45, 26, 35, 33], [32, 28, 51, 30, 40, 38], [36, 32, 58, 34, 46, 43]]
CF = [[1, 1, 1, 1], [2, 1, -1, -2], [1, -1, -1, 1], [1, -2, 2, -1]]
H4 = [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]]
H2 = [[1, 1], [1, -1]]


def class4(i, j):
    if i % 2 == 0 and j % 2 == 0:
        return 0
    if i % 2 == 1 and j % 2 == 1:
        return 1
    return 2


def class8(i, j):
    if i % 4 == 0 and j % 4 == 0:
        return 0
    if i % 2 == 1 and j % 2 == 1:
        return 1
    if i % 4 == 2 and j % 4 == 2:
        return 2
    if (i % 4 == 0 and j % 2 == 1) or (i % 2 == 1 and j % 4 == 0):
        return 3
    if (i % 4 == 0 and j % 4 == 2) or (i % 4 == 2 and j % 4 == 0):
        return 4
    return 5


def matmul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(len(b))) for j in range(len(b[0]))]
            for i in range(len(a))]


def transpose(a):
    return [list(row) for row in zip(*a)]


def sign_apply(w, magnitude):
    level = -magnitude if w < 0 else magnitude
    return max(-32768, min(32767, level))


def quantize(w, mf, qbits, rounding):
    return sign_apply(w, (abs(w) * mf + rounding) >> qbits)


# 4x4 path
def forward4(x):
    return matmul(matmul(CF, x), transpose(CF))


def quant4(w, qp, ac_only=False):
    qbits = 15 + qp // 6
    f = 682 << (qbits - 11)
    out = [[quantize(w[i][j], MF4[qp % 6][class4(i, j)], qbits, f) for j in range(4)]
           for i in range(4)]
    if ac_only:
        out[0][0] = 0
    return out


def scale4(c, qp):
    """Clause 8.5.12.1 with flat weights, qP >= 24 and qP < 24 cases as written."""
    d = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            ls = 16 * V4[qp % 6][class4(i, j)]
            if qp >= 24:
                d[i][j] = (c[i][j] * ls) << (qp // 6 - 4)
            else:
                d[i][j] = (c[i][j] * ls + (1 << (3 - qp // 6))) >> (4 - qp // 6)
    return d


def inverse4_pass(d):
    e0 = d[0] + d[2]
    e1 = d[0] - d[2]
    e2 = (d[1] >> 1) - d[3]
    e3 = d[1] + (d[3] >> 1)
    return [e0 + e3, e1 + e2, e1 - e2, e0 - e3]


def inverse4(d):
    rows = [inverse4_pass(row) for row in d]
    columns = [inverse4_pass([rows[i][j] for i in range(4)]) for j in range(4)]
    return [[(columns[j][i] + 32) >> 6 for j in range(4)] for i in range(4)]


def clip(x):
    return max(0, min(1023, x))


def recon4(src, pred, qp, ac_only=False, dc_in=0):
    """src, pred: 4x4 lists. Returns (W, levels, recon)."""
    x = [[src[i][j] - pred[i][j] for j in range(4)] for i in range(4)]
    w = forward4(x)
    levels = quant4(w, qp, ac_only)
    d = scale4(levels, qp)
    if ac_only:
        d[0][0] = dc_in
    r = inverse4(d)
    recon = [[clip(pred[i][j] + r[i][j]) for j in range(4)] for i in range(4)]
    return w, levels, recon


# 8x8 path
def forward8_pass(p):
    a0, a1, a2, a3 = p[0] + p[7], p[1] + p[6], p[2] + p[5], p[3] + p[4]
    b0, b1, b2, b3 = a0 + a3, a1 + a2, a0 - a3, a1 - a2
    a4, a5, a6, a7 = p[0] - p[7], p[1] - p[6], p[2] - p[5], p[3] - p[4]
    b4 = a5 + a6 + ((a4 >> 1) + a4)
    b5 = a4 - a7 - ((a6 >> 1) + a6)
    b6 = a4 + a7 - ((a5 >> 1) + a5)
    b7 = a5 - a6 + ((a7 >> 1) + a7)
    return [b0 + b1, b4 + (b7 >> 2), b2 + (b3 >> 1), b5 + (b6 >> 2),
            b0 - b1, b6 - (b5 >> 2), (b2 >> 1) - b3, (b4 >> 2) - b7]


def forward8(x):
    rows = [forward8_pass(row) for row in x]
    columns = [forward8_pass([rows[i][j] for i in range(8)]) for j in range(8)]
    return [[columns[j][i] for j in range(8)] for i in range(8)]


def quant8(w, qp):
    qbits = 16 + qp // 6
    f = 682 << (qbits - 11)
    return [[quantize(w[i][j], MF8[qp % 6][class8(i, j)], qbits, f) for j in range(8)]
            for i in range(8)]


def scale8(c, qp):
    """Clause 8.5.13.1 with flat weights."""
    d = [[0] * 8 for _ in range(8)]
    for i in range(8):
        for j in range(8):
            ls = 16 * V8[qp % 6][class8(i, j)]
            if qp >= 36:
                d[i][j] = (c[i][j] * ls) << (qp // 6 - 6)
            else:
                d[i][j] = (c[i][j] * ls + (1 << (5 - qp // 6))) >> (6 - qp // 6)
    return d


def inverse8_pass(d):
    """Clause 8.5.13.2, one row or column."""
    e0 = d[0] + d[4]
    e1 = -d[3] + d[5] - d[7] - (d[7] >> 1)
    e2 = d[0] - d[4]
    e3 = d[1] + d[7] - d[3] - (d[3] >> 1)
    e4 = (d[2] >> 1) - d[6]
    e5 = -d[1] + d[7] + d[5] + (d[5] >> 1)
    e6 = d[2] + (d[6] >> 1)
    e7 = d[3] + d[5] + d[1] + (d[1] >> 1)
    f0 = e0 + e6
    f1 = e1 + (e7 >> 2)
    f2 = e2 + e4
    f3 = e3 + (e5 >> 2)
    f4 = e2 - e4
    f5 = (e3 >> 2) - e5
    f6 = e0 - e6
    f7 = e7 - (e1 >> 2)
    return [f0 + f7, f2 + f5, f4 + f3, f6 + f1, f6 - f1, f4 - f3, f2 - f5, f0 - f7]


def inverse8(d):
    rows = [inverse8_pass(row) for row in d]
    columns = [inverse8_pass([rows[i][j] for i in range(8)]) for j in range(8)]
    return [[(columns[j][i] + 32) >> 6 for j in range(8)] for i in range(8)]


def recon8(src, pred, qp):
    x = [[src[i][j] - pred[i][j] for j in range(8)] for i in range(8)]
    w = forward8(x)
    levels = quant8(w, qp)
    r = inverse8(scale8(levels, qp))
    recon = [[clip(pred[i][j] + r[i][j]) for j in range(8)] for i in range(8)]
    return w, levels, recon


# DC paths
def dc_scale(f, qp):
    """Clauses 8.5.10 and 8.5.11.2: qp is QP'Y, or QP'c + 3 for 4:2:2 chroma."""
    ls = 16 * V4[qp % 6][0]
    if qp >= 36:
        return (f * ls) << (qp // 6 - 6)
    return (f * ls + (1 << (5 - qp // 6))) >> (6 - qp // 6)


def luma_dc(dc, qp):
    """dc: 4x4 of W[0][0] by block row and column. Returns (levels, dequantized DCs)."""
    y = [[v >> 1 for v in row] for row in matmul(matmul(H4, dc), H4)]
    qbits = 15 + qp // 6
    f = 682 << (qbits - 11)
    levels = [[quantize(v, MF4[qp % 6][0], qbits + 1, 2 * f) for v in row] for row in y]
    inverse = matmul(matmul(H4, levels), H4)
    return levels, [[dc_scale(v, qp) for v in row] for row in inverse]


def chroma_dc(dc, qp_dc):
    """dc: 4 rows of 2 (4:2:2). qp_dc = QP'c + 3."""
    y = matmul(matmul(H4, dc), H2)
    qbits = 15 + qp_dc // 6
    f = 682 << (qbits - 11)
    levels = [[quantize(v, MF4[qp_dc % 6][0], qbits + 1, 2 * f) for v in row] for row in y]
    inverse = matmul(matmul(H4, levels), H2)
    return levels, [[dc_scale(v, qp_dc) for v in row] for row in inverse]


# CAVLC length bound
def level_length(level_code, suffix_length):
    """Bits of level_prefix and level_suffix for levelCode, found by decoding every prefix
    as clause 9.2.2.1 does (escapes with level_prefix 15 and above included)."""
    for prefix in range(0, 40):
        if prefix == 14 and suffix_length == 0:
            size = 4
        elif prefix >= 15:
            size = prefix - 3
        else:
            size = suffix_length
        base = min(15, prefix) << suffix_length
        if prefix >= 15 and suffix_length == 0:
            base += 15
        if prefix >= 16:
            base += (1 << (prefix - 3)) - 4096
        if base <= level_code < base + (1 << size):
            return prefix + 1 + size
    raise ValueError(level_code)


def lb(v, s):
    return max(level_length(2 * v - 1, t) for t in range(s + 1))


def smax(m):
    return min(6, 1 + (m > 3) + (m > 6) + (m > 12) + (m > 24) + (m > 48))


def list_bound(levels, n):
    nonzero = [abs(x) for x in levels if x != 0]
    tc = len(nonzero)
    bound = 16
    if tc:
        bound += 9 + 11 * min(tc - 1, n - tc)
        s = smax(max(nonzero))
        bound += sum(lb(v, s) for v in nonzero)
    return bound


def group_bound(levels):
    nonzero = [abs(x) for x in levels if x != 0]
    tc = len(nonzero)
    bound = 64
    if tc:
        bound += 36 + 11 * min(tc - 1, 64 - tc)
        s = smax(max(nonzero))
        bound += sum(lb(v, s) for v in nonzero)
    return bound


# Shared quantizer: the lanes of one issue, through the reference model
SCALED_MASK = (1 << 19) - 1


def quant_loop_lanes(coef, qp):
    """Lane k is position (k // 4, k % 4). Returns the levels and their own scaled values."""
    levels = model_quant.quant4(np.array(coef, dtype=np.int64).reshape(4, 4), qp)
    scaled = model_quant.scale4(levels, qp)
    return [int(v) for v in levels.flat], [int(v) & SCALED_MASK for v in scaled.flat]


def quant_block8_lanes(coef, qp, pair):
    """Lane k is position (k % 8, 2 * pair + k // 8)."""
    w = np.zeros((8, 8), dtype=np.int64)
    for k in range(16):
        w[k % 8][2 * pair + k // 8] = coef[k]
    levels = model_quant.quant8(w, qp)
    return [int(levels[k % 8][2 * pair + k // 8]) for k in range(16)]


def scale_block8_lanes(levels, qp, group):
    """Lane k is position (2 * group + k // 8, k % 8)."""
    c = np.zeros((8, 8), dtype=np.int64)
    for k in range(16):
        c[2 * group + k // 8][k % 8] = levels[k]
    scaled = model_quant.scale8(c, qp)
    return [int(scaled[2 * group + k // 8][k % 8]) & SCALED_MASK for k in range(16)]


def quant_dc_lanes(coef, qp):
    return [int(v) for v in model_quant.quant_dc(np.array(coef, dtype=np.int64), qp)]


def scale_dc_lanes(values, qp):
    return [int(v) & SCALED_MASK for v in model_quant.scale_dc(np.array(values, dtype=np.int64), qp)]
