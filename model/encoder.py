"""Picture and macroblock encoder: mode decision, reconstruction, macroblock layer and slice."""

import numpy as np

import bitstream
import cavlc
import predict
import quant
import transform
from tables import (BLOCK_INDEX, BLOCK_X, BLOCK_Y, CHROMA422_DC_SCAN, CODENUM_OF_INTRA_CBP, FIELD4,
                    FIELD8, ZIGZAG4, ZIGZAG8)

I4, I8, I16, PCM = 0, 1, 2, 3
KIND_NAMES = ['I_4x4', 'I_8x8', 'I_16x16', 'I_PCM']
MB_BITS_LIMIT = 5248
CHROMA_MODE_BITS = [1, 3, 3, 5]


class Macroblock:
    """Everything stage E decides for one macroblock, and what stage C makes of it."""

    def __init__(self, mb_x, mb_y):
        self.mb_x = mb_x
        self.mb_y = mb_y
        self.kind = I4
        self.modes = []
        self.mode_codes = [0] * 16
        self.i16_mode = 0
        self.chroma_mode = 0
        self.costs = {}
        self.chroma_costs = {}
        self.cbp_luma = 0
        self.cbp_chroma = 0
        self.bound = 0
        self.luma_levels = None
        self.luma_dc = None
        self.chroma_levels = [None, None]
        self.chroma_dc = [None, None]
        self.tc_luma = np.zeros((4, 4), dtype=np.int64)
        self.tc_chroma = [np.zeros((4, 2), dtype=np.int64), np.zeros((4, 2), dtype=np.int64)]
        self.source_words = None
        self.avail = (False, False, False, False)
        self.slice_first = False
        self.slice_last = False
        self.bits = ''
        self.bit_offset = 0
        self.bit_count = 0
        self.above_record = None


class Picture:
    def __init__(self, cfg):
        self.cfg = cfg
        self.width = cfg['width_mbs']
        self.height = cfg['height_mbs']
        self.qp = quant.derived_qp(cfg)
        self.lam = cfg['lambda']
        self.field = bool(cfg['field_pic'])
        self.scan4 = FIELD4 if self.field else ZIGZAG4
        self.scan8 = FIELD8 if self.field else ZIGZAG8
        self.y = np.zeros((16 * self.height, 16 * self.width), dtype=np.int64)
        self.c = [np.zeros((16 * self.height, 8 * self.width), dtype=np.int64) for _ in range(2)]
        self.modes4 = np.full((4 * self.height, 4 * self.width), 2, dtype=np.int64)
        self.tc_luma = np.zeros((4 * self.height, 4 * self.width), dtype=np.int64)
        self.tc_chroma = [np.zeros((4 * self.height, 2 * self.width), dtype=np.int64) for _ in range(2)]
        self.kinds = np.zeros((self.height, self.width), dtype=np.int64)
        self.macroblocks = []
        self.index = 0
        self.pic_idx = 0
        self.slice_mbs = cfg['slice_mbs'] or self.width * self.height
        self.header_bits = 0
        self.nal = b''
        self.emulation_bytes = 0
        self.words = []


def mode_code(mode, predicted):
    if mode == predicted:
        return 8
    return mode if mode < predicted else mode - 1


def source_planes(words):
    samples = []
    for word in words:
        samples.extend([word & 1023, (word >> 10) & 1023, (word >> 20) & 1023])
    samples = np.array(samples[:512], dtype=np.int64)
    return samples[:256].reshape(16, 16), samples[256:384].reshape(16, 8), samples[384:512].reshape(16, 8)


class Neighbors:
    """Availability and the reconstructed samples around one macroblock."""

    def __init__(self, pic, mb_x, mb_y, first):
        # A neighbor in an earlier slice is not available (ITU-T H.264, clause 6.4)
        since = mb_y * pic.width + mb_x - first
        self.left = mb_x > 0 and since >= 1
        self.top = mb_y > 0 and since >= pic.width
        self.topright = mb_y > 0 and mb_x < pic.width - 1 and since >= pic.width - 1
        self.topleft = mb_x > 0 and mb_y > 0 and since >= pic.width + 1
        x0 = 16 * mb_x
        y0 = 16 * mb_y
        self.luma = np.zeros((17, 25), dtype=np.int64)
        if self.top:
            self.luma[0, 1:17] = pic.y[y0 - 1, x0:x0 + 16]
        if self.topright:
            self.luma[0, 17:25] = pic.y[y0 - 1, x0 + 16:x0 + 24]
        if self.topleft:
            self.luma[0, 0] = pic.y[y0 - 1, x0 - 1]
        if self.left:
            self.luma[1:17, 0] = pic.y[y0:y0 + 16, x0 - 1]
        self.chroma = []
        for plane in pic.c:
            canvas = np.zeros((17, 9), dtype=np.int64)
            if self.top:
                canvas[0, 1:9] = plane[y0 - 1, 8 * mb_x:8 * mb_x + 8]
            if self.topleft:
                canvas[0, 0] = plane[y0 - 1, 8 * mb_x - 1]
            if self.left:
                canvas[1:17, 0] = plane[y0:y0 + 16, 8 * mb_x - 1]
            self.chroma.append(canvas)


class Encoder:
    def __init__(self, corrupt=None):
        self.corrupt = corrupt
        self.picture_count = 0

    # intra 4x4 and 8x8 mode prediction

    def _neighbor_mode(self, pic, mb, own, bx, by):
        """Mode of the 4x4 block at (bx, by) relative to the macroblock, or None if unavailable."""
        if 0 <= bx < 4 and 0 <= by < 4:
            return own(bx, by)
        if (bx < 0 and not mb.avail[0]) or (by < 0 and not mb.avail[1]):
            return None
        return int(pic.modes4[4 * mb.mb_y + by, 4 * mb.mb_x + bx])

    def _predicted_mode(self, pic, mb, own, bx, by):
        mode_a = self._neighbor_mode(pic, mb, own, bx - 1, by)
        mode_b = self._neighbor_mode(pic, mb, own, bx, by - 1)
        if mode_a is None or mode_b is None:
            return 2
        return min(mode_a, mode_b)

    # luma candidates

    def _block_refs(self, canvas, nb, x0, y0, size, has_topright):
        has_left = x0 > 0 or nb.left
        has_top = y0 > 0 or nb.top
        if x0 > 0 and y0 > 0:
            has_topleft = True
        elif y0 > 0:
            has_topleft = nb.left
        elif x0 > 0:
            has_topleft = nb.top
        else:
            has_topleft = nb.topleft
        top = [int(v) for v in canvas[y0, 1 + x0:1 + x0 + 2 * size]]
        if not has_topright:
            top[size:] = [top[size - 1]] * size
        left = [int(v) for v in canvas[1 + y0:1 + y0 + size, x0]]
        topleft = int(canvas[y0, x0])
        return top, left, topleft, has_left, has_top, has_topleft

    def _candidate_4x4(self, pic, mb, nb, src):
        canvas = nb.luma.copy()
        modes = [0] * 16
        levels = np.zeros((16, 4, 4), dtype=np.int64)
        codes = [0] * 16
        total = 0
        qp = pic.qp['y']
        for blk in range(16):
            bx = BLOCK_X[blk]
            by = BLOCK_Y[blk]
            x0 = 4 * bx
            y0 = 4 * by
            if by == 0:
                has_topright = (bx < 3 and nb.top) or (bx == 3 and nb.topright)
            else:
                has_topright = bx < 3 and BLOCK_INDEX[by - 1][bx + 1] < blk
            top, left, topleft, has_left, has_top, has_topleft = self._block_refs(
                canvas, nb, x0, y0, 4, has_topright)
            predicted = self._predicted_mode(pic, mb, lambda x, y: modes[BLOCK_INDEX[y][x]], bx, by)
            block_src = src[y0:y0 + 4, x0:x0 + 4]
            best = None
            for mode in predict.allowed_nxn(has_left, has_top, has_topleft):
                pred = predict.predict_nxn(mode, 4, top, left, topleft, has_left, has_top)
                cost = transform.satd4(block_src - pred) + pic.lam * (1 if mode == predicted else 4)
                if best is None or cost < best[0]:
                    best = (cost, mode, pred)
            cost, mode, pred = best
            total += cost
            modes[blk] = mode
            codes[blk] = mode_code(mode, predicted)
            level = quant.quant4(transform.forward4(block_src - pred), qp)
            levels[blk] = level
            residual = transform.inverse4(quant.scale4(level, qp))
            canvas[1 + y0:1 + y0 + 4, 1 + x0:1 + x0 + 4] = np.clip(pred + residual, 0, 1023)
        return total, modes, codes, levels, canvas[1:17, 1:17].copy()

    def _candidate_8x8(self, pic, mb, nb, src):
        canvas = nb.luma.copy()
        modes = [0] * 4
        levels = np.zeros((4, 8, 8), dtype=np.int64)
        codes = [0] * 16
        total = 0
        qp = pic.qp['y']
        for b8 in range(4):
            b8x = b8 % 2
            b8y = b8 // 2
            x0 = 8 * b8x
            y0 = 8 * b8y
            if b8y == 0:
                has_topright = nb.top if b8x == 0 else nb.topright
            else:
                has_topright = b8x == 0
            top, left, topleft, has_left, has_top, has_topleft = self._block_refs(
                canvas, nb, x0, y0, 8, has_topright)
            ftop, fleft, ftopleft = predict.filter_8x8_refs(top, left, topleft, has_left, has_top, has_topleft)
            predicted = self._predicted_mode(pic, mb, lambda x, y: modes[(y // 2) * 2 + x // 2], 2 * b8x, 2 * b8y)
            block_src = src[y0:y0 + 8, x0:x0 + 8]
            best = None
            for mode in predict.allowed_nxn(has_left, has_top, has_topleft):
                pred = predict.predict_nxn(mode, 8, ftop, fleft, ftopleft, has_left, has_top)
                cost = transform.satd_blocks(block_src - pred) + pic.lam * (1 if mode == predicted else 4)
                if best is None or cost < best[0]:
                    best = (cost, mode, pred)
            cost, mode, pred = best
            total += cost
            modes[b8] = mode
            codes[b8] = mode_code(mode, predicted)
            level = quant.quant8(transform.forward8(block_src - pred), qp)
            levels[b8] = level
            residual = transform.inverse8(quant.scale8(level, qp))
            canvas[1 + y0:1 + y0 + 8, 1 + x0:1 + x0 + 8] = np.clip(pred + residual, 0, 1023)
        return total, modes, codes, levels, canvas[1:17, 1:17].copy()

    def _candidate_16x16(self, pic, nb, src):
        top = [int(v) for v in nb.luma[0, 1:17]]
        left = [int(v) for v in nb.luma[1:17, 0]]
        topleft = int(nb.luma[0, 0])
        best = None
        for mode in predict.allowed_16x16(nb.left, nb.top, nb.topleft):
            pred = predict.predict_16x16(mode, top, left, topleft, nb.left, nb.top)
            cost = transform.satd_blocks(src - pred) + pic.lam
            if best is None or cost < best[0]:
                best = (cost, mode, pred)
        return best

    @staticmethod
    def _dc_coded(src, pred, rows, columns, qp, qp_dc, dc_forward, dc_inverse):
        """Shared path of Intra_16x16 luma and 4:2:2 chroma: 4x4 blocks with a Hadamard DC."""
        coeffs = np.zeros((rows, columns, 4, 4), dtype=np.int64)
        for i in range(rows):
            for j in range(columns):
                coeffs[i, j] = transform.forward4(src[4 * i:4 * i + 4, 4 * j:4 * j + 4]
                                                  - pred[4 * i:4 * i + 4, 4 * j:4 * j + 4])
        dc_levels = quant.quant_dc(dc_forward(coeffs[:, :, 0, 0]), qp_dc)
        dc_values = quant.scale_dc(dc_inverse(dc_levels), qp_dc)
        levels = np.zeros_like(coeffs)
        recon = np.zeros_like(pred)
        for i in range(rows):
            for j in range(columns):
                level = quant.quant4(coeffs[i, j], qp)
                level[0, 0] = 0
                scaled = quant.scale4(level, qp)
                scaled[0, 0] = dc_values[i, j]
                residual = transform.inverse4(scaled)
                recon[4 * i:4 * i + 4, 4 * j:4 * j + 4] = np.clip(
                    pred[4 * i:4 * i + 4, 4 * j:4 * j + 4] + residual, 0, 1023)
                level[0, 0] = dc_levels[i, j]
                levels[i, j] = level
        return dc_levels, levels, recon

    # macroblock decision

    def encode_mb(self, pic, mb_x, mb_y, words, first):
        mb = Macroblock(mb_x, mb_y)
        mb.source_words = list(words)
        src_y, src_cb, src_cr = source_planes(words)
        nb = Neighbors(pic, mb_x, mb_y, first)
        mb.avail = (nb.left, nb.top, nb.topright, nb.topleft)
        qp = pic.qp

        # luma candidates
        j4, modes4, codes4, levels4, recon4 = self._candidate_4x4(pic, mb, nb, src_y)
        j8, modes8, codes8, levels8, recon8 = self._candidate_8x8(pic, mb, nb, src_y)
        j16, mode16, pred16 = self._candidate_16x16(pic, nb, src_y)
        mb.costs = {'J4': j4, 'J8': j8, 'J16': j16}

        # chroma mode
        best = None
        chroma_preds = {}
        for mode in predict.allowed_chroma(nb.left, nb.top, nb.topleft):
            cost = pic.lam * CHROMA_MODE_BITS[mode]
            preds = []
            for component, src in enumerate((src_cb, src_cr)):
                canvas = nb.chroma[component]
                pred = predict.predict_chroma(mode, [int(v) for v in canvas[0, 1:9]],
                                              [int(v) for v in canvas[1:17, 0]], int(canvas[0, 0]),
                                              nb.left, nb.top)
                preds.append(pred)
                cost += transform.satd_blocks(src - pred)
            chroma_preds[mode] = preds
            mb.chroma_costs[mode] = cost
            if best is None or cost < best[0]:
                best = (cost, mode)
        mb.chroma_mode = best[1]
        recon_c = []
        for component, (src, name) in enumerate(((src_cb, 'cb'), (src_cr, 'cr'))):
            dc_levels, levels, recon = self._dc_coded(
                src, chroma_preds[mb.chroma_mode][component], 4, 2, qp[name], qp[name + 'dc'],
                transform.chroma_dc_forward, transform.chroma_dc_inverse)
            mb.chroma_dc[component] = dc_levels
            mb.chroma_levels[component] = levels
            recon_c.append(recon)

        # luma type, ties in the order I4, I8, I16
        if j4 <= j8 and j4 <= j16:
            mb.kind = I4
            mb.modes = modes4
            mb.mode_codes = codes4
            mb.luma_levels = levels4
            recon_y = recon4
        elif j8 <= j16:
            mb.kind = I8
            mb.modes = modes8
            mb.mode_codes = codes8[:4] + [0] * 12
            mb.luma_levels = levels8
            recon_y = recon8
        else:
            mb.kind = I16
            mb.i16_mode = mode16
            dc_levels, levels, recon_y = self._dc_coded(
                src_y, pred16, 4, 4, qp['y'], qp['y'],
                transform.luma_dc_forward, transform.luma_dc_inverse)
            mb.luma_dc = dc_levels
            mb.luma_levels = np.array([levels[BLOCK_Y[b], BLOCK_X[b]] for b in range(16)])

        self._finish_decision(pic, mb)
        if mb.bound > MB_BITS_LIMIT:
            mb.kind = PCM
            recon_y = src_y
            recon_c = [src_cb, src_cr]
            mb.cbp_luma = 0
            mb.cbp_chroma = 0
            mb.mode_codes = [0] * 16
            mb.tc_luma[:, :] = 16
            mb.tc_chroma[0][:, :] = 16
            mb.tc_chroma[1][:, :] = 16

        # picture state for the next macroblocks
        x0 = 16 * mb_x
        y0 = 16 * mb_y
        pic.y[y0:y0 + 16, x0:x0 + 16] = recon_y
        for component in range(2):
            pic.c[component][y0:y0 + 16, 8 * mb_x:8 * mb_x + 8] = recon_c[component]
            pic.tc_chroma[component][4 * mb_y:4 * mb_y + 4, 2 * mb_x:2 * mb_x + 2] = mb.tc_chroma[component]
        if mb.kind == I4:
            for blk in range(16):
                pic.modes4[4 * mb_y + BLOCK_Y[blk], 4 * mb_x + BLOCK_X[blk]] = mb.modes[blk]
        elif mb.kind == I8:
            for b8 in range(4):
                pic.modes4[4 * mb_y + 2 * (b8 // 2):4 * mb_y + 2 * (b8 // 2) + 2,
                           4 * mb_x + 2 * (b8 % 2):4 * mb_x + 2 * (b8 % 2) + 2] = mb.modes[b8]
        else:
            pic.modes4[4 * mb_y:4 * mb_y + 4, 4 * mb_x:4 * mb_x + 4] = 2
        pic.tc_luma[4 * mb_y:4 * mb_y + 4, 4 * mb_x:4 * mb_x + 4] = mb.tc_luma
        pic.kinds[mb_y, mb_x] = mb.kind
        return mb

    def _finish_decision(self, pic, mb):
        """Coded block pattern, total_coeff of every 4x4 block and the bound B."""
        bound = 128
        if mb.kind == I4:
            for blk in range(16):
                bound += cavlc.list_bound(mb.luma_levels[blk].ravel(), 16)
                if np.any(mb.luma_levels[blk]):
                    mb.cbp_luma |= 1 << (blk // 4)
            for blk in range(16):
                if mb.cbp_luma >> (blk // 4) & 1:
                    mb.tc_luma[BLOCK_Y[blk], BLOCK_X[blk]] = np.count_nonzero(mb.luma_levels[blk])
        elif mb.kind == I8:
            for b8 in range(4):
                flat = mb.luma_levels[b8].ravel()
                bound += cavlc.group8_bound(flat)
                if np.any(flat):
                    mb.cbp_luma |= 1 << b8
                    for k in range(4):
                        blk = 4 * b8 + k
                        count = sum(1 for n in range(16) if flat[pic.scan8[4 * n + k]])
                        mb.tc_luma[BLOCK_Y[blk], BLOCK_X[blk]] = count
        else:
            bound += cavlc.list_bound(mb.luma_dc.ravel(), 16)
            any_ac = False
            for blk in range(16):
                ac = mb.luma_levels[blk].ravel()[1:]
                bound += cavlc.list_bound(ac, 15)
                any_ac = any_ac or bool(np.any(ac))
            mb.cbp_luma = 15 if any_ac else 0
            if any_ac:
                for blk in range(16):
                    mb.tc_luma[BLOCK_Y[blk], BLOCK_X[blk]] = np.count_nonzero(mb.luma_levels[blk].ravel()[1:])
        any_dc = False
        any_ac = False
        for component in range(2):
            bound += cavlc.list_bound(mb.chroma_dc[component].ravel(), 8)
            any_dc = any_dc or bool(np.any(mb.chroma_dc[component]))
            for i in range(4):
                for j in range(2):
                    ac = mb.chroma_levels[component][i, j].ravel()[1:]
                    bound += cavlc.list_bound(ac, 15)
                    any_ac = any_ac or bool(np.any(ac))
        mb.cbp_chroma = 2 if any_ac else (1 if any_dc else 0)
        if mb.cbp_chroma == 2:
            for component in range(2):
                for i in range(4):
                    for j in range(2):
                        mb.tc_chroma[component][i, j] = np.count_nonzero(mb.chroma_levels[component][i, j].ravel()[1:])
        mb.bound = bound

    # macroblock layer

    @staticmethod
    def _nc(counts_of, bx, by, avail_a, avail_b):
        na = counts_of(bx - 1, by) if avail_a else 0
        nb_ = counts_of(bx, by - 1) if avail_b else 0
        if avail_a and avail_b:
            return (na + nb_ + 1) >> 1
        if avail_a:
            return na
        if avail_b:
            return nb_
        return 0

    def _luma_nc(self, pic, mb, bx, by):
        def counts(x, y):
            if x >= 0 and y >= 0:
                return int(mb.tc_luma[y, x])
            return int(pic.tc_luma[4 * mb.mb_y + y, 4 * mb.mb_x + x])
        return self._nc(counts, bx, by, bx > 0 or mb.avail[0], by > 0 or mb.avail[1])

    def _chroma_nc(self, pic, mb, component, cx, cy):
        def counts(x, y):
            if x >= 0 and y >= 0:
                return int(mb.tc_chroma[component][y, x])
            return int(pic.tc_chroma[component][4 * mb.mb_y + y, 2 * mb.mb_x + x])
        return self._nc(counts, cx, cy, cx > 0 or mb.avail[0], cy > 0 or mb.avail[1])

    def write_mb(self, bw, pic, mb, corrupt=False):
        mb.bit_offset = bw.length
        state = {'corrupt': corrupt}

        def residual(coeffs, n_c):
            flag = state['corrupt'] and any(coeffs)
            if flag:
                state['corrupt'] = False
            cavlc.write_residual_block(bw, coeffs, n_c, flag)

        if mb.kind == PCM:
            bw.ue(25)
            while bw.length % 8:
                bw.u(1, 0)
            y, cb, cr = source_planes(mb.source_words)
            for plane in (y, cb, cr):
                bw.bits(''.join(format(int(v), '010b') for v in plane.ravel()))
            return
        if mb.kind == I16:
            bw.ue(1 + mb.i16_mode + 4 * mb.cbp_chroma + (12 if mb.cbp_luma == 15 else 0))
            bw.ue(mb.chroma_mode)
            bw.se(0)
        else:
            bw.ue(0)
            bw.u(1, 1 if mb.kind == I8 else 0)
            for code in mb.mode_codes[:16 if mb.kind == I4 else 4]:
                if code == 8:
                    bw.u(1, 1)
                else:
                    bw.u(1, 0)
                    bw.u(3, code)
            bw.ue(mb.chroma_mode)
            bw.ue(CODENUM_OF_INTRA_CBP[mb.cbp_luma | (mb.cbp_chroma << 4)])
            if mb.cbp_luma or mb.cbp_chroma:
                bw.se(0)

        # luma
        if mb.kind == I16:
            flat = mb.luma_dc.ravel()
            residual([int(flat[k]) for k in pic.scan4], self._luma_nc(pic, mb, 0, 0))
            if mb.cbp_luma:
                for blk in range(16):
                    flat = mb.luma_levels[blk].ravel()
                    residual([int(flat[k]) for k in pic.scan4[1:]], self._luma_nc(pic, mb, BLOCK_X[blk], BLOCK_Y[blk]))
        elif mb.kind == I4:
            for blk in range(16):
                if mb.cbp_luma >> (blk // 4) & 1:
                    flat = mb.luma_levels[blk].ravel()
                    residual([int(flat[k]) for k in pic.scan4], self._luma_nc(pic, mb, BLOCK_X[blk], BLOCK_Y[blk]))
        else:
            for b8 in range(4):
                if mb.cbp_luma >> b8 & 1:
                    flat = mb.luma_levels[b8].ravel()
                    for k in range(4):
                        blk = 4 * b8 + k
                        residual([int(flat[pic.scan8[4 * n + k]]) for n in range(16)],
                                 self._luma_nc(pic, mb, BLOCK_X[blk], BLOCK_Y[blk]))

        # chroma
        if mb.cbp_chroma:
            for component in range(2):
                flat = mb.chroma_dc[component].ravel()
                residual([int(flat[k]) for k in CHROMA422_DC_SCAN], -2)
        if mb.cbp_chroma == 2:
            for component in range(2):
                for k in range(8):
                    flat = mb.chroma_levels[component][k // 2, k % 2].ravel()
                    residual([int(flat[n]) for n in pic.scan4[1:]],
                             self._chroma_nc(pic, mb, component, k % 2, k // 2))

    # slice

    def slice_header(self, bw, cfg, first):
        bw.ue(first)
        bw.ue(7)
        bw.ue(0)
        bw.u(cfg['log2_max_frame_num_minus4'] + 4, cfg['frame_num'])
        if not cfg['frame_mbs_only']:
            bw.u(1, cfg['field_pic'])
            if cfg['field_pic']:
                bw.u(1, cfg['bottom_field'])
        if cfg['idr']:
            bw.ue(cfg['idr_pic_id'])
        bw.u(cfg['log2_max_poc_lsb_minus4'] + 4, cfg['poc_lsb'])
        if cfg['nal_ref_idc']:
            if cfg['idr']:
                bw.u(1, 0)
                bw.u(1, 0)
            else:
                bw.u(1, 0)
        bw.se(cfg['qp'] - cfg['pic_init_qp'])
        if cfg['deblock_present']:
            bw.ue(cfg['disable_deblock_idc'])
            if cfg['disable_deblock_idc'] != 1:
                bw.se(cfg['alpha_offset_div2'])
                bw.se(cfg['beta_offset_div2'])

    def encode_picture(self, cfg, macroblock_words):
        """Encodes one picture; returns the Picture with its macroblocks, NAL units and words."""
        pic = Picture(cfg)
        pic.index = self.picture_count
        self.picture_count += 1
        total = len(macroblock_words)
        nals = []
        for first in range(0, total, pic.slice_mbs):
            bw = bitstream.BitWriter()
            self.slice_header(bw, cfg, first)
            if first == 0:
                pic.header_bits = bw.length
            coded = []
            for address in range(first, min(first + pic.slice_mbs, total)):
                mb_x = address % pic.width
                mb_y = address // pic.width
                mb = self.encode_mb(pic, mb_x, mb_y, macroblock_words[address], first)
                mb.slice_first = address == first
                mb.slice_last = address == min(first + pic.slice_mbs, total) - 1
                if mb_y > 0:
                    mb.above_record = (pic.tc_luma[4 * mb_y - 1, 4 * mb_x:4 * mb_x + 4].tolist(),
                                       pic.tc_chroma[0][4 * mb_y - 1, 2 * mb_x:2 * mb_x + 2].tolist(),
                                       pic.tc_chroma[1][4 * mb_y - 1, 2 * mb_x:2 * mb_x + 2].tolist())
                corrupt = self.corrupt is not None and self.corrupt == (pic.index, address)
                self.write_mb(bw, pic, mb, corrupt)
                mb.bit_count = bw.length - mb.bit_offset
                coded.append(mb)
            bw.trailing_bits()
            text = bw.text()
            for mb in coded:
                mb.bits = text[mb.bit_offset:mb.bit_offset + mb.bit_count]
            rbsp = bw.to_bytes()
            nal = bitstream.nal_unit(cfg['nal_ref_idc'], 5 if cfg['idr'] else 1, rbsp)
            nals.append(nal)
            pic.emulation_bytes += len(nal) - 5 - len(rbsp)
            pic.words += bitstream.pack_words(nal)
            pic.macroblocks += coded
        pic.nal = b''.join(nals)
        return pic
