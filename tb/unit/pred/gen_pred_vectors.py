#!/usr/bin/env python3
"""Cycle-by-cycle vectors for the intra_pred unit bench.

Each line is one cycle: op kind comp mode sub_idx avail topleft left[16]
top[32] expected[16], all hex. op 0 is a setup, 1 a request whose 4x4 is
checked at the next edge, 2 an idle cycle. avail holds left, top, topright and
topleft in bits 3 to 0. The setups of a round come in a rotating order, and the
last one set up is asked for in the cycle of its setup_done, the earliest that
the predictor allows. Predictions follow ITU-T H.264, clauses 8.3.1.2,
8.3.2.2, 8.3.3 and 8.3.4, and are checked against model/predict.py when it
can be imported.
"""

import argparse
import os
import random
import sys

MID = 512


def clip(value):
    return max(0, min(1023, value))


def allowed_nxn(left, top, topleft):
    modes = [2]
    if top:
        modes += [0, 3, 7]
    if left:
        modes += [1, 8]
    if left and top and topleft:
        modes += [4, 5, 6]
    return sorted(modes)


def allowed_16x16(left, top, topleft):
    modes = [2]
    if top:
        modes.append(0)
    if left:
        modes.append(1)
    if left and top and topleft:
        modes.append(3)
    return sorted(modes)


def allowed_chroma(left, top, topleft):
    modes = [0]
    if left:
        modes.append(1)
    if top:
        modes.append(2)
    if left and top and topleft:
        modes.append(3)
    return sorted(modes)


def substitute_top(top, size, has_topright):
    """Above-right samples take p[size-1, -1] when they are not available (8.3.1.2, 8.3.2.2)."""
    top = list(top[:2 * size])
    if not has_topright:
        top[size:] = [top[size - 1]] * size
    return top


def filter_8x8(top, left, topleft, has_left, has_top, has_topleft):
    """Reference sample filtering, clause 8.3.2.2.1 (top already substituted)."""
    new_top = list(top)
    new_left = list(left)
    new_topleft = topleft
    if has_top:
        if has_topleft:
            new_top[0] = (topleft + 2 * top[0] + top[1] + 2) >> 2
        else:
            new_top[0] = (3 * top[0] + top[1] + 2) >> 2
        for x in range(1, 15):
            new_top[x] = (top[x - 1] + 2 * top[x] + top[x + 1] + 2) >> 2
        new_top[15] = (top[14] + 3 * top[15] + 2) >> 2
    if has_topleft:
        if not has_top or not has_left:
            if has_top:
                new_topleft = (3 * topleft + top[0] + 2) >> 2
            elif has_left:
                new_topleft = (3 * topleft + left[0] + 2) >> 2
            else:
                new_topleft = topleft
        else:
            new_topleft = (top[0] + 2 * topleft + left[0] + 2) >> 2
    if has_left:
        if has_topleft:
            new_left[0] = (topleft + 2 * left[0] + left[1] + 2) >> 2
        else:
            new_left[0] = (3 * left[0] + left[1] + 2) >> 2
        for y in range(1, 7):
            new_left[y] = (left[y - 1] + 2 * left[y] + left[y + 1] + 2) >> 2
        new_left[7] = (left[6] + 3 * left[7] + 2) >> 2
    return new_top, new_left, new_topleft


def predict_nxn(mode, size, top, left, topleft, has_left, has_top):
    """Intra_4x4 (8.3.1.2.1 to .9) or Intra_8x8 (8.3.2.2.2 to .10) on prepared refs."""
    def p(x, y):
        if x == -1 and y == -1:
            return topleft
        if y == -1:
            return top[x]
        return left[y]

    n = size
    out = [[0] * n for _ in range(n)]
    if mode == 2:
        if has_left and has_top:
            value = (sum(top[:n]) + sum(left[:n]) + n) >> (2 if n == 4 else 3) + 1
        elif has_left:
            value = (sum(left[:n]) + n // 2) >> (2 if n == 4 else 3)
        elif has_top:
            value = (sum(top[:n]) + n // 2) >> (2 if n == 4 else 3)
        else:
            value = MID
        return [[value] * n for _ in range(n)]
    for y in range(n):
        for x in range(n):
            if mode == 0:
                v = p(x, -1)
            elif mode == 1:
                v = p(-1, y)
            elif mode == 3:
                if x == n - 1 and y == n - 1:
                    v = (p(2 * n - 2, -1) + 3 * p(2 * n - 1, -1) + 2) >> 2
                else:
                    v = (p(x + y, -1) + 2 * p(x + y + 1, -1) + p(x + y + 2, -1) + 2) >> 2
            elif mode == 4:
                if x > y:
                    v = (p(x - y - 2, -1) + 2 * p(x - y - 1, -1) + p(x - y, -1) + 2) >> 2
                elif x < y:
                    v = (p(-1, y - x - 2) + 2 * p(-1, y - x - 1) + p(-1, y - x) + 2) >> 2
                else:
                    v = (p(0, -1) + 2 * p(-1, -1) + p(-1, 0) + 2) >> 2
            elif mode == 5:
                z = 2 * x - y
                if z >= 0 and z % 2 == 0:
                    v = (p(x - (y >> 1) - 1, -1) + p(x - (y >> 1), -1) + 1) >> 1
                elif z >= 0:
                    v = (p(x - (y >> 1) - 2, -1) + 2 * p(x - (y >> 1) - 1, -1) + p(x - (y >> 1), -1) + 2) >> 2
                elif z == -1:
                    v = (p(-1, 0) + 2 * p(-1, -1) + p(0, -1) + 2) >> 2
                elif n == 4:
                    v = (p(-1, y - 1) + 2 * p(-1, y - 2) + p(-1, y - 3) + 2) >> 2
                else:
                    v = (p(-1, y - 2 * x - 1) + 2 * p(-1, y - 2 * x - 2) + p(-1, y - 2 * x - 3) + 2) >> 2
            elif mode == 6:
                z = 2 * y - x
                if z >= 0 and z % 2 == 0:
                    v = (p(-1, y - (x >> 1) - 1) + p(-1, y - (x >> 1)) + 1) >> 1
                elif z >= 0:
                    v = (p(-1, y - (x >> 1) - 2) + 2 * p(-1, y - (x >> 1) - 1) + p(-1, y - (x >> 1)) + 2) >> 2
                elif z == -1:
                    v = (p(-1, 0) + 2 * p(-1, -1) + p(0, -1) + 2) >> 2
                elif n == 4:
                    v = (p(x - 1, -1) + 2 * p(x - 2, -1) + p(x - 3, -1) + 2) >> 2
                else:
                    v = (p(x - 2 * y - 1, -1) + 2 * p(x - 2 * y - 2, -1) + p(x - 2 * y - 3, -1) + 2) >> 2
            elif mode == 7:
                if y % 2 == 0:
                    v = (p(x + (y >> 1), -1) + p(x + (y >> 1) + 1, -1) + 1) >> 1
                else:
                    v = (p(x + (y >> 1), -1) + 2 * p(x + (y >> 1) + 1, -1) + p(x + (y >> 1) + 2, -1) + 2) >> 2
            else:
                z = x + 2 * y
                last = 2 * n - 3
                if z < last and z % 2 == 0:
                    v = (p(-1, y + (x >> 1)) + p(-1, y + (x >> 1) + 1) + 1) >> 1
                elif z < last:
                    v = (p(-1, y + (x >> 1)) + 2 * p(-1, y + (x >> 1) + 1) + p(-1, y + (x >> 1) + 2) + 2) >> 2
                elif z == last:
                    v = (p(-1, n - 2) + 3 * p(-1, n - 1) + 2) >> 2
                else:
                    v = p(-1, n - 1)
            out[y][x] = v
    return out


def predict_16x16(mode, top, left, topleft, has_left, has_top):
    """Clause 8.3.3."""
    if mode == 0:
        return [[top[x] for x in range(16)] for _ in range(16)]
    if mode == 1:
        return [[left[y]] * 16 for y in range(16)]
    if mode == 2:
        if has_left and has_top:
            value = (sum(top[:16]) + sum(left) + 16) >> 5
        elif has_left:
            value = (sum(left) + 8) >> 4
        elif has_top:
            value = (sum(top[:16]) + 8) >> 4
        else:
            value = MID
        return [[value] * 16 for _ in range(16)]

    def p(x, y):
        if x == -1 and y == -1:
            return topleft
        return top[x] if y == -1 else left[y]

    h = sum((k + 1) * (p(8 + k, -1) - p(6 - k, -1)) for k in range(8))
    v = sum((k + 1) * (p(-1, 8 + k) - p(-1, 6 - k)) for k in range(8))
    a = 16 * (p(-1, 15) + p(15, -1))
    b = (5 * h + 32) >> 6
    c = (5 * v + 32) >> 6
    return [[clip((a + b * (x - 7) + c * (y - 7) + 16) >> 5) for x in range(16)] for y in range(16)]


def predict_chroma(mode, top, left, topleft, has_left, has_top):
    """Clause 8.3.4 for ChromaArrayType 2: 8 wide, 16 tall."""
    if mode == 0:
        out = [[0] * 8 for _ in range(16)]
        for blk in range(8):
            xo = 4 * (blk % 2)
            yo = 4 * (blk // 2)
            top_sum = sum(top[xo:xo + 4])
            left_sum = sum(left[yo:yo + 4])
            if (xo == 0 and yo == 0) or (xo > 0 and yo > 0):
                if has_left and has_top:
                    value = (top_sum + left_sum + 4) >> 3
                elif has_left:
                    value = (left_sum + 2) >> 2
                elif has_top:
                    value = (top_sum + 2) >> 2
                else:
                    value = MID
            elif xo > 0:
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
            for y in range(4):
                for x in range(4):
                    out[yo + y][xo + x] = value
        return out
    if mode == 1:
        return [[left[y]] * 8 for y in range(16)]
    if mode == 2:
        return [[top[x] for x in range(8)] for _ in range(16)]

    def p(x, y):
        if x == -1 and y == -1:
            return topleft
        return top[x] if y == -1 else left[y]

    xcf = 0
    ycf = 4
    h = sum((k + 1) * (p(4 + xcf + k, -1) - p(2 + xcf - k, -1)) for k in range(4 + xcf))
    v = sum((k + 1) * (p(-1, 4 + ycf + k) - p(-1, 2 + ycf - k)) for k in range(4 + ycf))
    a = 16 * (p(-1, 15) + p(7, -1))
    b = (34 * h + 32) >> 6
    c = (5 * v + 32) >> 6
    return [[clip((a + b * (x - 3 - xcf) + c * (y - 3 - ycf) + 16) >> 5) for x in range(8)] for y in range(16)]


def block_of(plane, bx, by):
    return [plane[4 * by + y][4 * bx + x] for y in range(4) for x in range(4)]


class Checker:
    """Compares this reference with the project's model where it imports."""

    def __init__(self):
        self.model = None
        self.mismatches = 0
        here = os.path.dirname(os.path.abspath(__file__))
        sys.path.insert(0, os.path.join(here, '..', '..', '..', 'model'))
        try:
            import predict
            self.model = predict
        except Exception as error:
            print(f'note: model/predict.py not used ({error})')

    def compare(self, label, mine, theirs):
        theirs = [[int(v) for v in row] for row in theirs]
        if mine != theirs:
            self.mismatches += 1
            if self.mismatches <= 5:
                print(f'model differs: {label}')


def random_refs(rng, style):
    if style == 'flat':
        base = rng.randrange(1024)
        return [clip(base + rng.randrange(-3, 4)) for _ in range(49)]
    if style == 'extreme':
        return [rng.choice((0, 1023)) for _ in range(49)]
    if style == 'ramp':
        step = rng.choice((-60, -25, 25, 60))
        start = rng.randrange(1024)
        return [clip(start + step * (i - 24) + rng.randrange(-20, 21)) for i in range(49)]
    return [rng.randrange(1024) for _ in range(49)]


def split_refs(values):
    return values[0:16], values[16:48], values[48]


def line(op, kind, comp, mode, sub, avail, topleft, left, top, expected):
    fields = [op, kind, comp, mode, sub, avail, topleft] + list(left) + list(top) + list(expected)
    return ' '.join(f'{v:x}' for v in fields)


def avail_bits(left, top, topright, topleft):
    return (left << 3) | (top << 2) | (topright << 1) | topleft


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rounds', type=int, default=3)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    checker = Checker()
    lines = []
    counts = {'i4': 0, 'i8': 0, 'i16': 0, 'chroma': 0}
    styles = ('uniform', 'flat', 'extreme', 'ramp')

    def noise():
        return split_refs([rng.randrange(1024) for _ in range(49)])

    for round_index in range(args.rounds):
        for combo in range(16):
            has_left = (combo >> 3) & 1
            has_top = (combo >> 2) & 1
            has_topright = (combo >> 1) & 1
            has_topleft = combo & 1
            avail = avail_bits(has_left, has_top, has_topright, has_topleft)
            style = styles[(round_index + combo) % len(styles)]
            groups = []

            # Intra_8x8 setup and its requests
            setups = []
            requests = []
            left8, top8, corner8 = split_refs(random_refs(rng, style))
            setups.append(line(0, 1, 0, 0, 0, avail, corner8, left8, top8, [0] * 16))
            sub_top = substitute_top(top8, 8, has_topright)
            f_top, f_left, f_corner = filter_8x8(sub_top, left8[:8], corner8, has_left, has_top, has_topleft)
            for mode in allowed_nxn(has_left, has_top, has_topleft):
                plane = predict_nxn(mode, 8, f_top, f_left, f_corner, has_left, has_top)
                if checker.model is not None:
                    mt, ml, mc = checker.model.filter_8x8_refs(sub_top, left8[:8], corner8,
                                                              has_left, has_top, has_topleft)
                    if mt is not None and ml is not None and mc is not None:
                        theirs = checker.model.predict_nxn(mode, 8, mt, ml, mc, has_left, has_top)
                        checker.compare(f'8x8 mode {mode} avail {avail}', plane, theirs)
                for quarter in range(4):
                    requests.append(('i8', 1, 0, mode, quarter, block_of(plane, quarter % 2, quarter // 2)))
            groups.append((setups, requests))

            # Intra_16x16
            setups = []
            requests = []
            left16, top16, corner16 = split_refs(random_refs(rng, style))
            setups.append(line(0, 2, 0, 0, 0, avail, corner16, left16, top16, [0] * 16))
            for mode in allowed_16x16(has_left, has_top, has_topleft):
                plane = predict_16x16(mode, top16, left16, corner16, has_left, has_top)
                if checker.model is not None:
                    theirs = checker.model.predict_16x16(mode, top16, left16, corner16, has_left, has_top)
                    checker.compare(f'16x16 mode {mode}', plane, theirs)
                for blk in range(16):
                    requests.append(('i16', 2, 0, mode, blk, block_of(plane, blk % 4, blk // 4)))
            groups.append((setups, requests))

            # chroma, Cb then Cr on consecutive cycles; Cr is the one asked for first
            setups = []
            requests = []
            for comp in range(2):
                left_c, top_c, corner_c = split_refs(random_refs(rng, style))
                setups.append(line(0, 3, comp, 0, 0, avail, corner_c, left_c, top_c, [0] * 16))
                for mode in allowed_chroma(has_left, has_top, has_topleft):
                    plane = predict_chroma(mode, top_c, left_c, corner_c, has_left, has_top)
                    if checker.model is not None:
                        theirs = checker.model.predict_chroma(mode, top_c, left_c, corner_c, has_left, has_top)
                        checker.compare(f'chroma mode {mode}', plane, theirs)
                    for blk in range(8):
                        requests.append(('chroma', 3, comp, mode, blk, block_of(plane, blk % 2, blk // 2)))
            requests.reverse()
            groups.append((setups, requests))

            # Intra_4x4 requests with refs and availability of their own
            i4_requests = []
            for _ in range(48):
                flags = [rng.randrange(2) for _ in range(4)]
                if rng.randrange(3) == 0:
                    flags = [1, 1, rng.randrange(2), 1]
                left4, top4, corner4 = split_refs(random_refs(rng, rng.choice(styles)))
                sub_top = substitute_top(top4, 4, flags[2])
                mode = rng.choice(allowed_nxn(flags[0], flags[1], flags[3]))
                plane = predict_nxn(mode, 4, sub_top, left4[:4], corner4, flags[0], flags[1])
                if checker.model is not None:
                    theirs = checker.model.predict_nxn(mode, 4, sub_top, left4[:4], corner4, flags[0], flags[1])
                    checker.compare(f'4x4 mode {mode}', plane, theirs)
                expected = block_of(plane, 0, 0)
                i4_requests.append(line(1, 0, 0, mode, rng.randrange(16), avail_bits(*flags),
                                        corner4, left4, top4, expected))

            # Setups in the order of the round. Intra_4x4 requests fill the three
            # cycles up to the earliest request of the last group.
            turn = round_index % len(groups)
            groups = groups[turn:] + groups[:turn]
            for setups, _ in groups:
                lines.extend(setups)
            lines.extend(i4_requests[:3])
            first = groups[-1][1][0]
            mixed = [r for group in groups for r in group[1] if r is not first]
            rng.shuffle(mixed)
            mixed.insert(0, first)
            pending = i4_requests[3:]
            for index, request in enumerate(mixed):
                if index > 0 and pending and rng.randrange(3) == 0:
                    lines.append(pending.pop())
                if index > 0 and rng.randrange(12) == 0:
                    left_n, top_n, corner_n = noise()
                    lines.append(line(2, 0, 0, 0, 0, 0, corner_n, left_n, top_n, [0] * 16))
                tag, kind, comp, mode, sub, expected = request
                counts[tag] += 1
                left_n, top_n, corner_n = noise()
                lines.append(line(1, kind, comp, mode, sub, rng.randrange(16), corner_n, left_n, top_n, expected))
            lines.extend(pending)
            counts['i4'] += len(i4_requests)

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'{len(lines)} cycles, requests: ' + ', '.join(f'{k} {v}' for k, v in counts.items()))
    if checker.model is not None:
        print(f'model cross-check: {checker.mismatches} differences')
    return 1 if checker.mismatches else 0


if __name__ == '__main__':
    sys.exit(main())
