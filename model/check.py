"""Decoder cross-check: the model's slices decoded by ffmpeg against the model's reconstruction."""

import os
import subprocess
from collections import Counter

import numpy as np

import bitstream
import cases
import encoder
import source
from encoder import KIND_NAMES, MB_BITS_LIMIT

FFMPEG = os.environ.get('FFMPEG', 'ffmpeg')


def decode(path, width_mbs, frame_height_mbs, skip_loop_filter):
    out = path + '.yuv'
    command = [FFMPEG, '-v', 'error', '-y', '-threads', '1', '-flags2', '+showall']
    if skip_loop_filter:
        command += ['-skip_loop_filter', 'all']
    command += ['-f', 'h264', '-i', path, '-f', 'rawvideo', '-pix_fmt', 'yuv422p10le', out]
    subprocess.run(command, check=True)
    data = np.fromfile(out, dtype='<u2').astype(np.int64)
    luma = 256 * width_mbs * frame_height_mbs
    if len(data) != 2 * luma:
        return None
    height = 16 * frame_height_mbs
    return (data[:luma].reshape(height, 16 * width_mbs),
            data[luma:luma + luma // 2].reshape(height, 8 * width_mbs),
            data[luma + luma // 2:].reshape(height, 8 * width_mbs))


class Checker:
    def __init__(self, work):
        self.work = work
        os.makedirs(work, exist_ok=True)
        self.failures = []
        self.units = 0
        self.macroblocks = 0
        self.kinds = Counter()
        self.chroma = Counter()
        self.largest = (0, '')
        self.largest_coded = (0, '')
        self.enc = encoder.Encoder()

    def companion(self, pic):
        """A flat field of the other parity; ffmpeg outputs nothing for a lone field."""
        bottom = 1 - pic.cfg['bottom_field']
        cfg = dict(pic.cfg, bottom_field=bottom, idr=1 - bottom, idr_pic_id=0, frame_num=0,
                   nal_ref_idc=pic.cfg['nal_ref_idc'] or 1)
        flat = [source.PAD_WORD] * source.MB_WORDS
        return self.enc.encode_picture(cfg, [flat] * (pic.width * pic.height))

    def unit(self, label, pictures):
        """Decodes one frame or one field pair and compares every sample."""
        decoded_pictures = list(pictures)
        if pictures[0].field and len(pictures) == 1:
            other = self.companion(pictures[0])
            decoded_pictures = [other, pictures[0]] if pictures[0].cfg['bottom_field'] else [pictures[0], other]
        first = decoded_pictures[0]
        frame_height = first.height * (2 if first.field else 1)
        cfg = first.cfg
        stream = bitstream.sps(cfg, frame_height) + bitstream.pps(cfg) + b''.join(p.nal for p in decoded_pictures)
        path = os.path.join(self.work, label + '.264')
        with open(path, 'wb') as handle:
            handle.write(stream)
        filtered = not (cfg['deblock_present'] and cfg['disable_deblock_idc'] == 1)
        decoded = decode(path, first.width, frame_height, filtered)
        self.units += 1
        if decoded is None:
            self.failures.append('%s: ffmpeg gave no picture of the expected size' % label)
            return
        for pic in decoded_pictures:
            rows = slice(pic.cfg['bottom_field'], None, 2) if pic.field else slice(None)
            for name, got, want in (('Y', decoded[0][rows], pic.y), ('Cb', decoded[1][rows], pic.c[0]),
                                    ('Cr', decoded[2][rows], pic.c[1])):
                bad = np.argwhere(got != want)
                if len(bad):
                    y, x = bad[0]
                    self.failures.append('%s %s: %d samples differ, first at x %d y %d (decoder %d, model %d)'
                                         % (label, name, len(bad), x, y, got[y, x], want[y, x]))
        for pic in pictures:
            self.tally(label, pic)

    def tally(self, label, pic):
        for mb in pic.macroblocks:
            self.macroblocks += 1
            self.kinds[KIND_NAMES[mb.kind]] += 1
            if mb.kind != encoder.PCM:
                self.chroma[mb.chroma_mode] += 1
            where = '%s mb (%d,%d)' % (label, mb.mb_x, mb.mb_y)
            if mb.bit_count > MB_BITS_LIMIT:
                self.failures.append('%s: %d layer bits, over %d' % (where, mb.bit_count, MB_BITS_LIMIT))
            if mb.bit_count > mb.bound:
                self.failures.append('%s: %d layer bits, over its bound %d' % (where, mb.bit_count, mb.bound))
            summary = (mb.bit_count, '%s, %s, bound %d' % (where, KIND_NAMES[mb.kind], mb.bound))
            if mb.bit_count > self.largest[0]:
                self.largest = summary
            if mb.kind != encoder.PCM and mb.bit_count > self.largest_coded[0]:
                self.largest_coded = summary


def check_streams():
    """Pictures made for the cross-check alone, as (label, [cfg, ...], [macroblocks, ...])."""
    out = []

    def frame(label, width, height, layout, seed, **fields):
        cfg = dict(source.DEFAULTS, width_mbs=width, height_mbs=height, **fields)
        if 'lambda' not in fields:
            cfg['lambda'] = cases.default_lambda(cfg['qp'])
        out.append((label, [cfg], [cases.make_mbs(width, height, layout, seed)]))

    frame('frame_qp28', 6, 3, cases.mixed, 1, qp=28)
    frame('frame_qp_min', 4, 2, lambda x, y: ['noise', 'extreme', 'texture', 'gradient'][x], 2, qp=-12,
          pic_init_qp=0)
    frame('frame_qp_max', 4, 2, cases.mixed, 3, qp=51, pic_init_qp=40)
    frame('frame_width3', 3, 2, cases.mixed, 4, qp=22)
    frame('frame_offsets', 4, 2, cases.mixed, 5, qp=33, chroma_qp_offset=-7, second_chroma_qp_offset=9)
    frame('frame_offsets_high', 4, 2, cases.mixed, 6, qp=47, chroma_qp_offset=12, second_chroma_qp_offset=-12)
    frame('frame_deblocked', 5, 2, cases.mixed, 7, qp=34, disable_deblock_idc=0, alpha_offset_div2=3,
          beta_offset_div2=-2)
    frame('frame_deblock_default', 5, 2, cases.mixed, 8, qp=30, deblock_present=0)
    frame('frame_flat_low', 4, 2, 'gradient', 9, qp=4)
    frame('frame_texture', 4, 3, 'texture', 10, qp=16)
    frame('frame_1680_slices', 120, 14, cases.mixed, 14, qp=30, slice_mbs=1000)
    base = dict(source.DEFAULTS, width_mbs=5, height_mbs=2, qp=26, field_pic=1, frame_mbs_only=0,
                log2_max_poc_lsb_minus4=3)
    base['lambda'] = cases.default_lambda(26)
    top, bottom = cases.interlaced_fields(5, 2, 12)
    out.append(('field_pair', [base, dict(base, bottom_field=1, idr=0, poc_lsb=1)], [top, bottom]))
    low = dict(base, qp=-12, pic_init_qp=-12, disable_deblock_idc=0)
    low['lambda'] = 0
    top, bottom = cases.interlaced_fields(5, 2, 13)
    out.append(('field_pair_qp_min', [low, dict(low, bottom_field=1, idr=0, poc_lsb=1)], [top, bottom]))
    return out


def framing_failures():
    """src_in framing on packets that must be rejected, aborted, restarted or cut short."""
    mb = [source.sample_word(1, 2, 3)] * source.MB_WORDS
    end = source.TAG_END << 30
    good = source.config_words(dict(width_mbs=3, height_mbs=1))
    words = []
    for bad in (dict(qp=52), dict(qp=-13), dict(height_mbs=0), dict(field_pic=1, frame_mbs_only=1),
                dict(bottom_field=1), dict(chroma_qp_offset=13), dict(second_chroma_qp_offset=-13),
                dict(log2_max_frame_num_minus4=13), dict(log2_max_poc_lsb_minus4=13), dict(pic_init_qp=52),
                dict(pic_init_qp=-13), dict(disable_deblock_idc=3), dict(alpha_offset_div2=7),
                dict(alpha_offset_div2=-7), dict(beta_offset_div2=7), dict(beta_offset_div2=-7)):
        words += source.config_words(dict(dict(width_mbs=3, height_mbs=1), **bad)) + mb + [end]
    words += good[:3] + [mb[0]] + good[3:] + mb * 3 + [end]
    words += good[:4] + good + mb * 3 + [end]
    words += good + mb[:10] + [source.TAG_CONTINUE << 30] + mb[10:] + mb * 2 + mb[:5] + [end]
    words += good + mb * 2 + good + mb * 3 + good + mb * 3 + mb[:20] + [end]
    expected = [(0, 0), (0, 6), (source.MB_WORDS, 0), (0, 0), (0, 20)]
    pictures = source.parse(words)
    got = [(p.padded_words, p.discarded) for p in pictures]
    if got != expected:
        return ['src_in framing: pictures (padded, discarded) %s, expected %s' % (got, expected)]
    return []


def run(case_results, work, corrupt=False):
    """Returns 0 when every check passes; prints a summary either way."""
    checker = Checker(work)
    checker.failures += framing_failures()
    streams = check_streams()
    for number, (label, cfgs, mbs) in enumerate(streams):
        if corrupt and number == 0:
            checker.enc.corrupt = (checker.enc.picture_count, 3)
        pictures = [checker.enc.encode_picture(cfg, mb) for cfg, mb in zip(cfgs, mbs)]
        checker.enc.corrupt = None
        checker.unit(label, pictures)
    for name, results in case_results.items():
        index = 0
        while index < len(results):
            pic = results[index][1]
            following = results[index + 1][1] if index + 1 < len(results) else None
            if (pic.field and following is not None and following.field and not pic.cfg['bottom_field']
                    and following.cfg['bottom_field'] and following.width == pic.width
                    and following.height == pic.height and not following.cfg['idr']):
                checker.unit('%s_pic%d_%d' % (name, index, index + 1), [pic, following])
                index += 2
            else:
                checker.unit('%s_pic%d' % (name, index), [pic])
                index += 1

    print('decoded units %d, macroblocks %d' % (checker.units, checker.macroblocks))
    print('kinds: ' + ', '.join('%s %d' % (kind, checker.kinds[kind]) for kind in KIND_NAMES))
    print('chroma modes: ' + ', '.join('%s %d' % (name, checker.chroma[mode])
                                       for mode, name in enumerate(('DC', 'H', 'V', 'Plane'))))
    print('largest macroblock layer: %d bits (%s)' % checker.largest)
    print('largest coded macroblock layer: %d bits (%s)' % checker.largest_coded)
    missing = [kind for kind in KIND_NAMES if not checker.kinds[kind]]
    missing += ['chroma mode %d' % mode for mode in range(4) if not checker.chroma[mode]]
    for item in missing:
        checker.failures.append('never chosen: %s' % item)
    for failure in checker.failures:
        print('FAIL ' + failure)
    print('model check %s' % ('FAILED' if checker.failures else 'passed'))
    return 1 if checker.failures else 0
