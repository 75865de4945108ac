"""Intra prediction of ITU-T H.264 clause 8.3 for 10-bit samples."""

import numpy as np

MID = 512
MAX_SAMPLE = 1023


def clip(value):
    return min(MAX_SAMPLE, max(0, value))


def allowed_nxn(left, top, topleft):
    """Modes of Intra_4x4 and Intra_8x8 that the available neighbors allow, in order."""
    modes = []
    for mode in range(9):
        if mode in (0, 3, 7) and not top:
            continue
        if mode in (1, 8) and not left:
            continue
        if mode in (4, 5, 6) and not (left and top and topleft):
            continue
        modes.append(mode)
    return modes


def allowed_16x16(left, top, topleft):
    return [mode for mode, ok in ((0, top), (1, left), (2, True), (3, left and top and topleft)) if ok]


def allowed_chroma(left, top, topleft):
    return [mode for mode, ok in ((0, True), (1, left), (2, top), (3, left and top and topleft)) if ok]


def filter_8x8_refs(top, left, topleft, has_left, has_top, has_topleft):
    """Reference sample filtering of clause 8.3.2.2.1; top holds 16 samples after substitution."""
    new_top = None
    new_left = None
    new_topleft = None
    if has_top:
        new_top = [0] * 16
        if has_topleft:
            new_top[0] = (topleft + 2 * top[0] + top[1] + 2) >> 2
        else:
            new_top[0] = (3 * top[0] + top[1] + 2) >> 2
        for x in range(1, 15):
            new_top[x] = (top[x - 1] + 2 * top[x] + top[x + 1] + 2) >> 2
        new_top[15] = (top[14] + 3 * top[15] + 2) >> 2
    if has_topleft:
        if has_top and has_left:
            new_topleft = (top[0] + 2 * topleft + left[0] + 2) >> 2
        elif has_top:
            new_topleft = (3 * topleft + top[0] + 2) >> 2
        else:
            new_topleft = (3 * topleft + left[0] + 2) >> 2
    if has_left:
        new_left = [0] * 8
        if has_topleft:
            new_left[0] = (topleft + 2 * left[0] + left[1] + 2) >> 2
        else:
            new_left[0] = (3 * left[0] + left[1] + 2) >> 2
        for y in range(1, 7):
            new_left[y] = (left[y - 1] + 2 * left[y] + left[y + 1] + 2) >> 2
        new_left[7] = (left[6] + 3 * left[7] + 2) >> 2
    return new_top, new_left, new_topleft


def predict_nxn(mode, size, top, left, topleft, has_left, has_top):
    """Intra_4x4 (size 4) or Intra_8x8 (size 8, filtered refs); top holds 2 * size samples."""
    def p(x, y):
        if y < 0:
            return topleft if x < 0 else top[x]
        return left[y]

    block = np.empty((size, size), dtype=np.int64)
    last = size - 1
    if mode == 2:
        shift = 2 if size == 4 else 3
        if has_left and has_top:
            value = (sum(top[:size]) + sum(left) + size) >> (shift + 1)
        elif has_left:
            value = (sum(left) + size // 2) >> shift
        elif has_top:
            value = (sum(top[:size]) + size // 2) >> shift
        else:
            value = MID
        block[:, :] = value
        return block
    for y in range(size):
        for x in range(size):
            if mode == 0:
                value = p(x, -1)
            elif mode == 1:
                value = p(-1, y)
            elif mode == 3:
                if x == last and y == last:
                    value = (p(2 * size - 2, -1) + 3 * p(2 * size - 1, -1) + 2) >> 2
                else:
                    value = (p(x + y, -1) + 2 * p(x + y + 1, -1) + p(x + y + 2, -1) + 2) >> 2
            elif mode == 4:
                if x > y:
                    value = (p(x - y - 2, -1) + 2 * p(x - y - 1, -1) + p(x - y, -1) + 2) >> 2
                elif x < y:
                    value = (p(-1, y - x - 2) + 2 * p(-1, y - x - 1) + p(-1, y - x) + 2) >> 2
                else:
                    value = (p(0, -1) + 2 * p(-1, -1) + p(-1, 0) + 2) >> 2
            elif mode == 5:
                z = 2 * x - y
                k = x - (y >> 1)
                if z >= 0 and z % 2 == 0:
                    value = (p(k - 1, -1) + p(k, -1) + 1) >> 1
                elif z >= 0:
                    value = (p(k - 2, -1) + 2 * p(k - 1, -1) + p(k, -1) + 2) >> 2
                elif z == -1:
                    value = (p(-1, 0) + 2 * p(-1, -1) + p(0, -1) + 2) >> 2
                else:
                    value = (p(-1, y - 2 * x - 1) + 2 * p(-1, y - 2 * x - 2) + p(-1, y - 2 * x - 3) + 2) >> 2
            elif mode == 6:
                z = 2 * y - x
                k = y - (x >> 1)
                if z >= 0 and z % 2 == 0:
                    value = (p(-1, k - 1) + p(-1, k) + 1) >> 1
                elif z >= 0:
                    value = (p(-1, k - 2) + 2 * p(-1, k - 1) + p(-1, k) + 2) >> 2
                elif z == -1:
                    value = (p(-1, 0) + 2 * p(-1, -1) + p(0, -1) + 2) >> 2
                else:
                    value = (p(x - 2 * y - 1, -1) + 2 * p(x - 2 * y - 2, -1) + p(x - 2 * y - 3, -1) + 2) >> 2
            elif mode == 7:
                k = x + (y >> 1)
                if y % 2 == 0:
                    value = (p(k, -1) + p(k + 1, -1) + 1) >> 1
                else:
                    value = (p(k, -1) + 2 * p(k + 1, -1) + p(k + 2, -1) + 2) >> 2
            else:
                z = x + 2 * y
                k = y + (x >> 1)
                limit = 2 * size - 3
                if z < limit and z % 2 == 0:
                    value = (p(-1, k) + p(-1, k + 1) + 1) >> 1
                elif z < limit:
                    value = (p(-1, k) + 2 * p(-1, k + 1) + p(-1, k + 2) + 2) >> 2
                elif z == limit:
                    value = (p(-1, size - 2) + 3 * p(-1, size - 1) + 2) >> 2
                else:
                    value = p(-1, size - 1)
            block[y, x] = value
    return block


def predict_16x16(mode, top, left, topleft, has_left, has_top):
    block = np.empty((16, 16), dtype=np.int64)
    if mode == 0:
        block[:, :] = np.array(top[:16])[None, :]
    elif mode == 1:
        block[:, :] = np.array(left)[:, None]
    elif mode == 2:
        if has_left and has_top:
            value = (sum(top[:16]) + sum(left) + 16) >> 5
        elif has_left:
            value = (sum(left) + 8) >> 4
        elif has_top:
            value = (sum(top[:16]) + 8) >> 4
        else:
            value = MID
        block[:, :] = value
    else:
        edge_top = [topleft] + list(top[:16])
        edge_left = [topleft] + list(left)
        h = sum((x + 1) * (edge_top[9 + x] - edge_top[7 - x]) for x in range(8))
        v = sum((y + 1) * (edge_left[9 + y] - edge_left[7 - y]) for y in range(8))
        a = 16 * (left[15] + top[15])
        b = (5 * h + 32) >> 6
        c = (5 * v + 32) >> 6
        xs = np.arange(16)[None, :] - 7
        ys = np.arange(16)[:, None] - 7
        block[:, :] = np.clip((a + b * xs + c * ys + 16) >> 5, 0, MAX_SAMPLE)
    return block


def predict_chroma(mode, top, left, topleft, has_left, has_top):
    """One 8x16 chroma component of a 4:2:2 macroblock."""
    block = np.empty((16, 8), dtype=np.int64)
    if mode == 0:
        for row in range(4):
            for column in range(2):
                top_sum = sum(top[4 * column:4 * column + 4])
                left_sum = sum(left[4 * row:4 * row + 4])
                if (row == 0 and column == 0) or (row > 0 and column > 0):
                    if has_left and has_top:
                        value = (top_sum + left_sum + 4) >> 3
                    elif has_left:
                        value = (left_sum + 2) >> 2
                    elif has_top:
                        value = (top_sum + 2) >> 2
                    else:
                        value = MID
                elif column > 0:
                    if has_top:
                        value = (top_sum + 2) >> 2
                    elif has_left:
                        value = (left_sum + 2) >> 2
                    else:
                        value = MID
                else:
                    if has_left:
                        value = (left_sum + 2) >> 2
                    elif has_top:
                        value = (top_sum + 2) >> 2
                    else:
                        value = MID
                block[4 * row:4 * row + 4, 4 * column:4 * column + 4] = value
    elif mode == 1:
        block[:, :] = np.array(left)[:, None]
    elif mode == 2:
        block[:, :] = np.array(top[:8])[None, :]
    else:
        edge_top = [topleft] + list(top[:8])
        edge_left = [topleft] + list(left)
        h = sum((x + 1) * (edge_top[5 + x] - edge_top[3 - x]) for x in range(4))
        v = sum((y + 1) * (edge_left[9 + y] - edge_left[7 - y]) for y in range(8))
        a = 16 * (left[15] + top[7])
        b = (34 * h + 32) >> 6
        c = (5 * v + 32) >> 6
        xs = np.arange(8)[None, :] - 3
        ys = np.arange(16)[:, None] - 7
        block[:, :] = np.clip((a + b * xs + c * ys + 16) >> 5, 0, MAX_SAMPLE)
    return block
