"""Quantization and scaling (dequantization) with flat scaling lists."""

import numpy as np

from tables import CLASS4, CLASS8, CHROMA_QP_TABLE, MF4, MF8, NORM4, NORM8

LEVEL_MIN = -32768
LEVEL_MAX = 32767

_CLASS4 = np.array(CLASS4)
_CLASS8 = np.array(CLASS8)
MF4_MATRIX = [np.array(MF4[m])[_CLASS4].astype(np.int64) for m in range(6)]
MF8_MATRIX = [np.array(MF8[m])[_CLASS8].astype(np.int64) for m in range(6)]
SCALE4_MATRIX = [16 * np.array(NORM4[m])[_CLASS4].astype(np.int64) for m in range(6)]
SCALE8_MATRIX = [16 * np.array(NORM8[m])[_CLASS8].astype(np.int64) for m in range(6)]


def chroma_qp(qp, offset):
    qpi = min(51, max(-12, qp + offset))
    return qpi if qpi < 30 else CHROMA_QP_TABLE[qpi - 30]


def derived_qp(cfg):
    """QP' of Y, Cb, Cr, Cb DC and Cr DC."""
    qp_y = cfg['qp'] + 12
    qp_cb = chroma_qp(cfg['qp'], cfg['chroma_qp_offset']) + 12
    qp_cr = chroma_qp(cfg['qp'], cfg['second_chroma_qp_offset']) + 12
    return {'y': qp_y, 'cb': qp_cb, 'cr': qp_cr, 'cbdc': qp_cb + 3, 'crdc': qp_cr + 3}


def _quantize(w, multiplier, offset, shift):
    magnitude = (np.abs(w) * multiplier + offset) >> shift
    return np.clip(np.sign(w) * magnitude, LEVEL_MIN, LEVEL_MAX)


def quant4(w, qp):
    qbits = 15 + qp // 6
    return _quantize(w, MF4_MATRIX[qp % 6], 682 << (qbits - 11), qbits)


def quant8(w, qp):
    qbits = 16 + qp // 6
    return _quantize(w, MF8_MATRIX[qp % 6], 682 << (qbits - 11), qbits)


def quant_dc(y, qp):
    qbits = 15 + qp // 6
    return _quantize(y, MF4[qp % 6][0], 2 * (682 << (qbits - 11)), qbits + 1)


def scale4(c, qp):
    """Clause 8.5.12.1 for every position; callers put the DC back for ac_only blocks."""
    ls = SCALE4_MATRIX[qp % 6]
    if qp >= 24:
        return (c * ls) << (qp // 6 - 4)
    return (c * ls + (1 << (3 - qp // 6))) >> (4 - qp // 6)


def scale8(c, qp):
    ls = SCALE8_MATRIX[qp % 6]
    if qp >= 36:
        return (c * ls) << (qp // 6 - 6)
    return (c * ls + (1 << (5 - qp // 6))) >> (6 - qp // 6)


def scale_dc(f, qp):
    """Clauses 8.5.10 and 8.5.11.2 (4:2:2); qp is QP'Y or QP'c + 3."""
    ls = 16 * NORM4[qp % 6][0]
    if qp >= 36:
        return (f * ls) << (qp // 6 - 6)
    return (f * ls + (1 << (5 - qp // 6))) >> (6 - qp // 6)
