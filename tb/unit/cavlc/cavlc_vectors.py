#!/usr/bin/env python3
"""Random level buffer images, macroblock records and expected bitstream words for the cavlc unit bench.

The expected words come from a plain CAVLC writer that follows the syntax of ITU-T H.264 clauses 7.3.4,
7.3.5 and 9.2 element by element. The stream is also written with an SPS and PPS in front, so that an
independent decoder can check the writer.
"""
import argparse
import os
import random

import cavlc_tables as tables

KIND_I4, KIND_I8, KIND_I16, KIND_PCM = 0, 1, 2, 3
CHROMA_DC_BLOCK = [0, 2, 1, 4, 6, 3, 5, 7]


class Bits:
    def __init__(self):
        self.bits = []

    def u(self, n, value):
        for i in range(n - 1, -1, -1):
            self.bits.append((value >> i) & 1)

    def code(self, text):
        self.bits.extend(int(c) for c in text)

    def ue(self, value):
        x = value + 1
        n = x.bit_length()
        self.u(n - 1, 0)
        self.u(n, x)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def align(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def trailing(self):
        self.bits.append(1)
        self.align()

    def bytes(self):
        assert len(self.bits) % 8 == 0
        out = bytearray()
        for i in range(0, len(self.bits), 8):
            value = 0
            for b in self.bits[i:i + 8]:
                value = (value << 1) | b
            out.append(value)
        return bytes(out)


def emulation_prevention(rbsp):
    out = bytearray()
    zeros = 0
    for b in rbsp:
        if zeros == 2 and b <= 3:
            out.append(3)
            zeros = 0
        out.append(b)
        zeros = zeros + 1 if b == 0 else 0
    return bytes(out)


def nal(header, rbsp):
    return b'\x00\x00\x00\x01' + bytes([header]) + emulation_prevention(rbsp)


# residual_block_cavlc of clause 7.3.5.3.2, written as an encoder
def residual_block(out, coeffs, nc, max_coeff):
    nonzero = [i for i, c in enumerate(coeffs) if c != 0]
    total = len(nonzero)
    ones = 0
    for i in reversed(nonzero):
        if abs(coeffs[i]) == 1 and ones < 3:
            ones += 1
        else:
            break
    if nc == -2:
        out.code(tables.COEFF_TOKEN[4][(total, ones)])
    elif nc >= 8:
        out.u(6, 3 if total == 0 else ((total - 1) << 2) | ones)
    else:
        cls = 0 if nc < 2 else 1 if nc < 4 else 2
        out.code(tables.COEFF_TOKEN[cls][(total, ones)])
    if total == 0:
        return 0
    levels = [coeffs[i] for i in reversed(nonzero)]
    suffix_length = 1 if total > 10 and ones < 3 else 0
    for i, level in enumerate(levels):
        if i < ones:
            out.u(1, 1 if level < 0 else 0)
            continue
        level_code = 2 * level - 2 if level > 0 else -2 * level - 1
        if i == ones and ones < 3:
            level_code -= 2
        write_level(out, level_code, suffix_length)
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1
    if total < max_coeff:
        total_zeros = nonzero[-1] + 1 - total
        if nc == -2:
            out.code(tables.TOTAL_ZEROS_CHROMA_DC_422[total][total_zeros])
        else:
            out.code(tables.TOTAL_ZEROS_4X4[total][total_zeros])
        zeros_left = total_zeros
        positions = list(reversed(nonzero))
        for i in range(total - 1):
            if zeros_left == 0:
                break
            run = positions[i] - positions[i + 1] - 1
            out.code(tables.RUN_BEFORE[min(zeros_left, 7)][run])
            zeros_left -= run
    return total


# level_prefix and level_suffix, clause 9.2.2.1
def write_level(out, level_code, suffix_length):
    prefix = 0
    remainder = level_code
    while True:
        size = suffix_length
        if prefix == 14 and suffix_length == 0:
            size = 4
        if prefix >= 15:
            size = prefix - 3
        if remainder < (1 << size):
            break
        remainder -= 1 << size
        prefix += 1
    assert prefix <= 19
    out.u(prefix, 0)
    out.u(1, 1)
    out.u(size, remainder)


def pick_level(rng, profile):
    if profile == 'sparse':
        return rng.choice([1, -1, 1, -1, 2, -2, 3]) if rng.random() < 0.15 else 0
    if profile == 'medium':
        if rng.random() < 0.45:
            return rng.choice([1, -1]) if rng.random() < 0.5 else rng.randint(-24, 24)
        return 0
    if profile == 'dense':
        if rng.random() < 0.9:
            return rng.randint(-400, 400)
        return 0
    if profile == 'huge':
        r = rng.random()
        if r < 0.15:
            return rng.choice([32767, -32768, -32767, 32766])
        if r < 0.5:
            return rng.randint(-32768, 32767)
        if r < 0.75:
            return rng.choice([1, -1, 0, 7, -8, 15, -16, 29, 30, -30, 31, 4126, -4127, 4125, 12318, -12319])
        return 0
    if profile == 'full':
        return rng.choice([-1, 1]) * rng.randint(2, 3000)
    if profile == 'long':
        return rng.choice([-3, -2, 2, 3])
    return 0


class Picture:
    def __init__(self, rng, args, index):
        self.width = args.width
        self.height = args.height
        self.field_pic = 1 if args.field else 0
        self.bottom_field = (index % 2) if self.field_pic else 0
        self.frame_mbs_only = 0 if args.field else rng.randint(0, 1) if args.mixed_sps else 1
        # a second field stays a reference like its first, and a non-IDR frame is not a reference
        if self.field_pic:
            self.idr = 1 - self.bottom_field
            self.nal_ref_idc = 1
        else:
            self.idr = 0 if (args.non_idr and index % 2) else 1
            self.nal_ref_idc = rng.randint(1, 3) if self.idr else 0
        self.qp = args.qp if args.qp is not None else rng.randint(-12, 51)
        self.pic_init_qp = args.pic_init_qp
        self.log2_max_frame_num_minus4 = args.frame_num_bits - 4
        self.log2_max_poc_lsb_minus4 = args.poc_bits - 4
        self.frame_num = 0 if (self.idr or self.field_pic) else 1
        self.idr_pic_id = rng.choice([0, 1, 7, 255, 65535]) if self.idr else 0
        self.poc_lsb = (2 * index) % (1 << args.poc_bits)
        self.deblock_present = args.deblock
        self.disable_deblock_idc = rng.randint(0, 2)
        self.alpha = rng.randint(-6, 6)
        self.beta = rng.randint(-6, 6)
        self.chroma_qp_offset = args.chroma_offset
        self.second_chroma_qp_offset = args.chroma_offset
        self.pic_idx = index % 2

    def line(self):
        fields = [self.width, self.height, self.qp, self.field_pic, self.bottom_field, self.idr,
                  self.nal_ref_idc, self.frame_mbs_only, self.log2_max_frame_num_minus4,
                  self.log2_max_poc_lsb_minus4, self.pic_init_qp, self.deblock_present,
                  self.disable_deblock_idc, self.alpha, self.beta, self.frame_num, self.idr_pic_id,
                  self.poc_lsb]
        return ' '.join(str(f) for f in fields)


def slice_header(out, pic):
    out.ue(0)
    out.ue(7)
    out.ue(0)
    out.u(pic.log2_max_frame_num_minus4 + 4, pic.frame_num)
    if not pic.frame_mbs_only:
        out.u(1, pic.field_pic)
        if pic.field_pic:
            out.u(1, pic.bottom_field)
    if pic.idr:
        out.ue(pic.idr_pic_id)
    out.u(pic.log2_max_poc_lsb_minus4 + 4, pic.poc_lsb)
    if pic.nal_ref_idc:
        if pic.idr:
            out.u(1, 0)
            out.u(1, 0)
        else:
            out.u(1, 0)
    out.se(pic.qp - pic.pic_init_qp)
    if pic.deblock_present:
        out.ue(pic.disable_deblock_idc)
        if pic.disable_deblock_idc != 1:
            out.se(pic.alpha)
            out.se(pic.beta)


def sps_pps(pic, args):
    sps = Bits()
    sps.u(8, 122)
    sps.u(8, 0x10)
    sps.u(8, 40)
    sps.ue(0)
    sps.ue(2)
    sps.ue(2)
    sps.ue(2)
    sps.u(1, 0)
    sps.u(1, 0)
    sps.ue(pic.log2_max_frame_num_minus4)
    sps.ue(0)
    sps.ue(pic.log2_max_poc_lsb_minus4)
    sps.ue(args.ref_frames)
    sps.u(1, 0)
    sps.ue(pic.width - 1)
    # a frame of a sequence with field pictures counts its rows in macroblock pairs
    sps.ue(pic.height - 1 if (pic.frame_mbs_only or pic.field_pic) else pic.height // 2 - 1)
    sps.u(1, pic.frame_mbs_only)
    if not pic.frame_mbs_only:
        sps.u(1, 0)
    sps.u(1, 1)
    sps.u(1, 0)
    sps.u(1, 0)
    sps.trailing()
    pps = Bits()
    pps.ue(0)
    pps.ue(0)
    pps.u(1, 0)
    pps.u(1, 0)
    pps.ue(0)
    pps.ue(0)
    pps.ue(0)
    pps.u(1, 0)
    pps.u(2, 0)
    pps.se(pic.pic_init_qp - 26)
    pps.se(0)
    pps.se(pic.chroma_qp_offset)
    pps.u(1, pic.deblock_present)
    pps.u(1, 0)
    pps.u(1, 0)
    pps.u(1, 1)
    pps.u(1, 0)
    pps.se(pic.second_chroma_qp_offset)
    pps.trailing()
    return nal(0x67, sps.bytes()) + nal(0x68, pps.bytes())


class Coder:
    """Codes one picture and keeps its total_coeff maps for nC."""

    def __init__(self, pic):
        self.pic = pic
        self.luma_tc = [[0] * (4 * pic.width) for _ in range(4 * pic.height)]
        self.chroma_tc = [[[0] * (2 * pic.width) for _ in range(4 * pic.height)] for _ in range(2)]

    def nc(self, grid, x, y):
        available_a = x > 0
        available_b = y > 0
        a = grid[y][x - 1] if available_a else 0
        b = grid[y - 1][x] if available_b else 0
        if available_a and available_b:
            return (a + b + 1) >> 1
        if available_a:
            return a
        if available_b:
            return b
        return 0

    def above(self, mb):
        if mb['mb_y'] == 0:
            return [0] * 4, [0] * 2, [0] * 2
        y = 4 * mb['mb_y'] - 1
        luma = [self.luma_tc[y][4 * mb['mb_x'] + i] for i in range(4)]
        cb = [self.chroma_tc[0][y][2 * mb['mb_x'] + i] for i in range(2)]
        cr = [self.chroma_tc[1][y][2 * mb['mb_x'] + i] for i in range(2)]
        return luma, cb, cr

    def macroblock(self, out, mb, levels):
        pic = self.pic
        mx, my = mb['mb_x'], mb['mb_y']
        scan4 = tables.FIELD_4X4 if pic.field_pic else tables.ZIGZAG_4X4
        scan8 = tables.FIELD_8X8 if pic.field_pic else tables.ZIGZAG_8X8
        kind = mb['kind']

        def level(word_index, half):
            v = (levels[word_index] >> (16 * half)) & 0xffff
            return v - 0x10000 if v & 0x8000 else v

        def luma_xy(blk):
            return 4 * mx + ((blk >> 1) & 2) + (blk & 1), 4 * my + ((blk >> 2) & 2) + ((blk >> 1) & 1)

        if kind == KIND_PCM:
            out.ue(25)
            out.align()
            samples = []
            for w in range(171):
                for s in range(3):
                    samples.append((levels[w] >> (10 * s)) & 0x3ff)
            for s in samples[:512]:
                out.u(10, s)
            for y in range(4):
                for x in range(4):
                    self.luma_tc[4 * my + y][4 * mx + x] = 16
            for c in range(2):
                for y in range(4):
                    for x in range(2):
                        self.chroma_tc[c][4 * my + y][2 * mx + x] = 16
            return

        cbp_luma, cbp_chroma = mb['cbp_luma'], mb['cbp_chroma']
        if kind == KIND_I16:
            out.ue(1 + mb['i16_mode'] + 4 * cbp_chroma + (12 if cbp_luma else 0))
        else:
            out.ue(0)
            out.u(1, 1 if kind == KIND_I8 else 0)
            for code in mb['mode_code'][:16 if kind == KIND_I4 else 4]:
                if code & 8:
                    out.u(1, 1)
                else:
                    out.u(1, 0)
                    out.u(3, code & 7)
        out.ue(mb['chroma_mode'])
        if kind != KIND_I16:
            out.ue(tables.INTRA_CBP_OF_CODE.index(cbp_luma + 16 * cbp_chroma))
        if kind == KIND_I16 or cbp_luma or cbp_chroma:
            out.se(0)

        # luma
        for blk in range(16):
            x, y = luma_xy(blk)
            self.luma_tc[y][x] = 0
        if kind == KIND_I16:
            coeffs = []
            for n in range(16):
                p = scan4[n]
                row, col = p >> 2, p & 3
                blk = 8 * (row >> 1) + 4 * (col >> 1) + 2 * (row & 1) + (col & 1)
                coeffs.append(level(8 * blk, 0))
            x, y = luma_xy(0)
            residual_block(out, coeffs, self.nc(self.luma_tc, x, y), 16)
            if cbp_luma:
                for blk in range(16):
                    coeffs = [level(8 * blk + (scan4[n] >> 1), scan4[n] & 1) for n in range(1, 16)]
                    x, y = luma_xy(blk)
                    self.luma_tc[y][x] = residual_block(out, coeffs, self.nc(self.luma_tc, x, y), 15)
        elif kind == KIND_I4:
            for blk in range(16):
                if cbp_luma >> (blk >> 2) & 1:
                    coeffs = [level(8 * blk + (scan4[n] >> 1), scan4[n] & 1) for n in range(16)]
                    x, y = luma_xy(blk)
                    self.luma_tc[y][x] = residual_block(out, coeffs, self.nc(self.luma_tc, x, y), 16)
        else:
            for b8 in range(4):
                if cbp_luma >> b8 & 1:
                    for k in range(4):
                        coeffs = [level(32 * b8 + (scan8[4 * n + k] >> 1), scan8[4 * n + k] & 1) for n in range(16)]
                        x, y = luma_xy(4 * b8 + k)
                        self.luma_tc[y][x] = residual_block(out, coeffs, self.nc(self.luma_tc, x, y), 16)

        # chroma
        for c in range(2):
            for k in range(8):
                self.chroma_tc[c][4 * my + (k >> 1)][2 * mx + (k & 1)] = 0
        if cbp_chroma:
            for c in range(2):
                coeffs = [level(128 + 64 * c + 8 * CHROMA_DC_BLOCK[n], 0) for n in range(8)]
                residual_block(out, coeffs, -2, 8)
        if cbp_chroma == 2:
            for c in range(2):
                for k in range(8):
                    coeffs = [level(128 + 64 * c + 8 * k + (scan4[n] >> 1), scan4[n] & 1) for n in range(1, 16)]
                    x, y = 2 * mx + (k & 1), 4 * my + (k >> 1)
                    grid = self.chroma_tc[c]
                    grid[y][x] = residual_block(out, coeffs, self.nc(grid, x, y), 15)


def make_levels(rng, kind, profile):
    words = [0] * 256
    if kind == KIND_PCM:
        for w in range(171):
            samples = [rng.randint(0, 1023) for _ in range(3)]
            if w == 170:
                samples[2] = 0
            words[w] = samples[0] | (samples[1] << 10) | (samples[2] << 20)
        return words
    values = [0] * 512
    # each 4x4 (or 8x8) block gets its own profile, so coded block patterns vary
    block_size = 64 if kind == KIND_I8 else 16
    for start in range(0, 256, block_size):
        p = profile if rng.random() < 0.75 else rng.choice(['zero', 'sparse', 'medium'])
        for i in range(start, start + block_size):
            values[i] = pick_level(rng, p)
    for start in range(256, 512, 16):
        p = profile if rng.random() < 0.75 else rng.choice(['zero', 'sparse'])
        for i in range(start, start + 16):
            values[i] = pick_level(rng, p)
    # the longest lists: all but the lowest coefficient of a block nonzero, so every run_before is coded
    if profile in ('full', 'long'):
        for start in range(0, 512, 16):
            if rng.random() < 0.5:
                values[start + (1 if start >= 256 or kind == KIND_I16 else 0)] = 0
        return [(values[2 * w] & 0xffff) | ((values[2 * w + 1] & 0xffff) << 16) for w in range(256)]
    if kind == KIND_I16 and rng.random() < 0.3:
        for b in range(16):
            for i in range(1, 16):
                values[16 * b + i] = 0
    for w in range(256):
        words[w] = (values[2 * w] & 0xffff) | ((values[2 * w + 1] & 0xffff) << 16)
    return words


def derive_cbp(kind, words):
    def lv(i):
        v = (words[i >> 1] >> (16 * (i & 1))) & 0xffff
        return v
    cbp_luma = 0
    if kind == KIND_I16:
        if any(lv(16 * b + i) for b in range(16) for i in range(1, 16)):
            cbp_luma = 15
    else:
        for b8 in range(4):
            if any(lv(64 * b8 + i) for i in range(64)):
                cbp_luma |= 1 << b8
    chroma_ac = any(lv(256 + 16 * b + i) for b in range(16) for i in range(1, 16))
    chroma_dc = any(lv(256 + 16 * b) for b in range(16))
    return cbp_luma, 2 if chroma_ac else 1 if chroma_dc else 0


def mode_codes(rng, decodable):
    if decodable:
        return [8] * 16
    return [8 if rng.random() < 0.4 else rng.randint(0, 7) for _ in range(16)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--width', type=int, default=4)
    parser.add_argument('--height', type=int, default=3)
    parser.add_argument('--pictures', type=int, default=2)
    parser.add_argument('--field', action='store_true')
    parser.add_argument('--mixed-sps', action='store_true')
    parser.add_argument('--non-idr', action='store_true')
    parser.add_argument('--qp', type=int)
    parser.add_argument('--pic-init-qp', type=int, default=26)
    parser.add_argument('--chroma-offset', type=int, default=0)
    parser.add_argument('--deblock', type=int, default=1)
    parser.add_argument('--frame-num-bits', type=int, default=4)
    parser.add_argument('--poc-bits', type=int, default=8)
    parser.add_argument('--ref-frames', type=int, default=1)
    parser.add_argument('--kinds', default='0,1,2,3')
    parser.add_argument('--profiles', default='zero,sparse,medium,dense,huge')
    parser.add_argument('--flush-picture', type=int, default=-1,
                        help='bs_flush in the middle of this picture, which is then missing from the stream')
    parser.add_argument('--skip-head', type=int, default=0,
                        help='hand over picture 0 without its first macroblocks, so none of it is written')
    args = parser.parse_args()
    if args.mixed_sps and args.height % 2:
        parser.error('--mixed-sps needs an even height')

    rng = random.Random(args.seed)
    kinds = [int(k) for k in args.kinds.split(',')]
    profiles = args.profiles.split(',')
    os.makedirs(args.out, exist_ok=True)
    picture_lines, mb_lines, level_lines = [], [], []
    stream = bytearray()
    decoder_stream = bytearray()
    flush_mb = -1
    mb_count = 0
    last_words = set()
    for index in range(args.pictures):
        pic = Picture(rng, args, index)
        if index == 0 or args.mixed_sps:
            decoder_stream += sps_pps(pic, args)
        picture_lines.append(pic.line())
        coder = Coder(pic)
        rbsp = Bits()
        slice_header(rbsp, pic)
        total = pic.width * pic.height
        for n in range(total):
            mb = {'mb_x': n % pic.width, 'mb_y': n // pic.width}
            kind = rng.choice(kinds)
            words = make_levels(rng, kind, rng.choice(profiles))
            interior = mb['mb_x'] > 0 and mb['mb_y'] > 0
            mb['kind'] = kind
            mb['i16_mode'] = rng.randint(0, 3) if interior else 2
            mb['chroma_mode'] = rng.randint(0, 3) if interior else 0
            mb['cbp_luma'], mb['cbp_chroma'] = (0, 0) if kind == KIND_PCM else derive_cbp(kind, words)
            mb['mode_code'] = mode_codes(rng, not interior) if kind in (KIND_I4, KIND_I8) else [0] * 16
            above_luma, above_cb, above_cr = coder.above(mb)
            coder.macroblock(rbsp, mb, words)
            if index == 0 and n < args.skip_head:
                continue
            if index == args.flush_picture and n == total // 2:
                flush_mb = mb_count
            fields = [mb['kind'], mb['i16_mode'], mb['chroma_mode'], mb['cbp_luma'], mb['cbp_chroma']]
            fields += mb['mode_code'] + above_luma + above_cb + above_cr
            fields += [mb['mb_x'], mb['mb_y'], pic.pic_idx, int(n == 0), int(n == total - 1)]
            fields += [int(n == 0), int(n == total - 1), int(mb['mb_x'] > 0), int(mb['mb_y'] > 0)]
            mb_lines.append(' '.join(str(f) for f in fields))
            level_lines += ['%08x' % w for w in words]
            mb_count += 1
        rbsp.trailing()
        unit = nal((pic.nal_ref_idc << 5) | (5 if pic.idr else 1), rbsp.bytes())
        decoder_stream += unit
        if index == args.flush_picture or (index == 0 and args.skip_head):
            continue
        unit += b'\x00' * (-len(unit) % 4)
        stream += unit
        last_words.add(len(stream) // 4 - 1)

    with open(os.path.join(args.out, 'expected.txt'), 'w') as f:
        for i in range(0, len(stream), 4):
            f.write('%08x %d\n' % (int.from_bytes(stream[i:i + 4], 'big'), int(i // 4 in last_words)))
    with open(os.path.join(args.out, 'pictures.txt'), 'w') as f:
        f.write('\n'.join(picture_lines) + '\n')
    with open(os.path.join(args.out, 'mbs.txt'), 'w') as f:
        f.write('\n'.join(mb_lines) + '\n')
    with open(os.path.join(args.out, 'levels.hex'), 'w') as f:
        f.write('\n'.join(level_lines) + '\n')
    with open(os.path.join(args.out, 'control.txt'), 'w') as f:
        f.write('%d %d %d %d\n' % (mb_count, len(stream) // 4, flush_mb, len(picture_lines)))
    with open(os.path.join(args.out, 'decoder.264'), 'wb') as f:
        f.write(decoder_stream)


if __name__ == '__main__':
    main()
