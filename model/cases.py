"""Stimulus of the top-level testbench cases, and the host's choice of lambda."""

import numpy as np

import content
import source


def default_lambda(qp):
    """SATD-domain lambda for 10-bit samples, four times the usual 8-bit figure."""
    return min(1023, max(0, round(0.85 * 2 ** ((qp - 6) / 3))))


class Stimulus:
    """Source words of one case, built in order."""

    def __init__(self):
        self.words = []
        self.notes = []

    def packet(self, **fields):
        cfg = dict(source.DEFAULTS, **fields)
        if 'lambda' not in fields:
            cfg['lambda'] = default_lambda(cfg['qp'])
        self.words += source.config_words(cfg)
        return cfg

    def macroblocks(self, mbs, words=None):
        flat = [word for mb in mbs for word in mb]
        self.words += flat if words is None else flat[:words]

    def extra_samples(self, count, seed):
        rng = np.random.default_rng(seed)
        self.words += [source.sample_word(*rng.integers(0, 1024, 3)) for _ in range(count)]

    def end(self):
        self.words.append(source.TAG_END << 30)

    def picture(self, layout, seed, **fields):
        """Packet, every macroblock and the end-of-picture word."""
        cfg = self.packet(**fields)
        self.macroblocks(make_mbs(cfg['width_mbs'], cfg['height_mbs'], layout, seed))
        self.end()
        return cfg


def make_mbs(width, height, layout, seed):
    if callable(layout):
        kind_of = layout
    else:
        kind_of = lambda mb_x, mb_y: layout
    luma, cb, cr = content.compose(width, height, kind_of, seed)
    return content.planes_to_mbs(luma, cb, cr, width, height, source.mb_words)


def mixed(mb_x, mb_y):
    return ['gradient', 'texture', 'gradient', 'texture', 'texture'][(mb_x + 2 * mb_y) % 5]


def workload_layout(mb_x, mb_y):
    if (mb_x, mb_y) in ((9, 0), (98, 0), (113, 1)):
        return 'noise'
    if (mb_x, mb_y) == (47, 1):
        return 'dark_noise'
    if 36 <= mb_x < 64 or (96 <= mb_x < 104 and mb_y == 1):
        return 'texture'
    return 'gradient'


def bowl_mbs(width, height, seed):
    luma = content.bowl(16 * height, 16 * width, seed)
    cb = content.bowl(16 * height, 8 * width, seed + 1, step=2)
    cr = content.bowl(16 * height, 8 * width, seed + 2, step=2)
    return content.planes_to_mbs(luma, cb, cr, width, height, source.mb_words)


def interlaced_fields(width, field_height, seed):
    """Top and bottom field macroblocks of one frame with moving texture over a gradient."""
    frame_height = 2 * field_height
    luma, cb, cr = content.compose(width, frame_height, mixed, seed)
    fields = []
    for parity in range(2):
        fields.append(content.planes_to_mbs(luma[parity::2], cb[parity::2], cr[parity::2],
                                            width, field_height, source.mb_words))
    return fields


def build():
    cases = {}

    stim = Stimulus()
    stim.picture(workload_layout, 11, width_mbs=120, height_mbs=2, qp=18)
    stim.notes.append('Sustained workload: gradients (mostly Intra_16x16), textured columns 36 to 63 '
                      'and 96 to 103 of row 1, and noise at (9,0), (47,1), (98,0) and (113,1), which '
                      'must become I_PCM. The one at (47,1) has black top rows, so its samples need '
                      'emulation prevention. A few textured macroblocks cross the bound as well. '
                      'The textured (98,1) codes its Cb AC blocks below an I_PCM macroblock, so its '
                      'nC counts the total_coeff of 16 from above.')
    cases['workload'] = stim

    stim = Stimulus()
    stim.picture(mixed, 21, width_mbs=4, height_mbs=2, qp=28, idr_pic_id=0)
    stim.picture(mixed, 22, width_mbs=4, height_mbs=2, qp=28, idr_pic_id=1, poc_lsb=2)
    stim.notes.append('Run with random valid gaps on src and random bs_ready.')
    cases['stalls'] = stim

    for number, name in enumerate(('reset_core', 'reset_transport', 'reset_both')):
        stim = Stimulus()
        slice_mbs = 3 if name == 'reset_transport' else 0
        for k in range(3):
            stim.picture(mixed, 30 + 3 * number + k, width_mbs=4, height_mbs=2, qp=24 + 4 * k,
                         idr_pic_id=k, poc_lsb=2 * k, slice_mbs=slice_mbs)
        stim.notes.append('The reset falls inside picture 1. Only picture 2, sent again from its '
                          'packet after the reset, is compared exactly.')
        if slice_mbs:
            stim.notes.append('Slices of 3 macroblocks, so the reset can fall before a slice that is '
                              'not the first of its picture, whose words must not come out.')
        cases[name] = stim

    stim = Stimulus()
    top, bottom = interlaced_fields(5, 2, 40)
    stim.packet(width_mbs=5, height_mbs=2, qp=30, field_pic=1, bottom_field=0, frame_mbs_only=0,
                      log2_max_poc_lsb_minus4=2)
    stim.macroblocks(top)
    stim.end()
    stim.packet(width_mbs=5, height_mbs=2, qp=30, field_pic=1, bottom_field=1, frame_mbs_only=0, idr=0,
                log2_max_poc_lsb_minus4=2, poc_lsb=1)
    stim.macroblocks(bottom)
    stim.end()
    stim.notes.append('Top field (IDR) then bottom field (non-IDR) of one frame, field scans.')
    cases['field'] = stim

    stim = Stimulus()
    stim.picture(lambda x, y: ['noise', 'black', 'dark_noise', 'black', 'white', 'faint_noise'][3 * y + x],
                 50, width_mbs=3, height_mbs=2, qp=-12, pic_init_qp=-12)
    stim.picture(lambda x, y: ['black', 'ripple', 'ripple'][x], 56, width_mbs=3, height_mbs=1, qp=-12,
                 pic_init_qp=-12, idr_pic_id=1, poc_lsb=2)
    stim.notes.append('Lowest QP: noise macroblocks become I_PCM. The white macroblock at (1,1) below and '
                      'right of black ones gives chroma DC levels near 18,700, coded in 34 bits. The faint '
                      'noise at (2,1) stays just under the bound.')
    stim.notes.append('Picture 1: the ripple at (1,0) has a bound of 5,401 bits and becomes I_PCM. Its 4x4 '
                      'blocks each hold one level of 25 to 31, at raster position 9, among many ones and '
                      'twos, so the bound would fall under the limit if that level were taken for 24 or less.')
    cases['qp_low'] = stim

    stim = Stimulus()
    stim.picture(mixed, 60, width_mbs=4, height_mbs=2, qp=51, pic_init_qp=51)
    cases['qp_high'] = stim

    stim = Stimulus()
    stim.picture(mixed, 70, width_mbs=4, height_mbs=2, qp=20, frame_mbs_only=0, idr_pic_id=0,
                 log2_max_frame_num_minus4=1)
    stim.picture(mixed, 71, width_mbs=3, height_mbs=3, qp=35, field_pic=1, frame_mbs_only=0, idr_pic_id=1,
                 log2_max_frame_num_minus4=1, poc_lsb=4)
    stim.picture(mixed, 72, width_mbs=6, height_mbs=1, qp=10, field_pic=1, bottom_field=1,
                 frame_mbs_only=0, idr=0, nal_ref_idc=2, log2_max_frame_num_minus4=1, poc_lsb=5)
    stim.picture(mixed, 73, width_mbs=3, height_mbs=1, qp=45, idr=0, nal_ref_idc=0, frame_num=0xa5c3,
                 log2_max_frame_num_minus4=12, poc_lsb=6, chroma_qp_offset=-4, second_chroma_qp_offset=6)
    cfg = stim.packet(width_mbs=4, height_mbs=2, qp=6, idr_pic_id=2)
    stim.macroblocks(bowl_mbs(cfg['width_mbs'], cfg['height_mbs'], 125))
    stim.end()
    stim.notes.append('Back-to-back pictures that change QP, structure, size and chroma offsets. Picture 3 '
                      'writes a 16-bit frame_num. Picture 4 is a shallow bowl at QP 6, where Intra_8x8 wins '
                      'half the macroblocks. At this quantizer step an error of one in an 8x8 coefficient '
                      'changes a level in three of them.')
    cases['back_to_back'] = stim

    stim = Stimulus()
    stim.packet(width_mbs=2, height_mbs=2, qp=26)
    stim.extra_samples(200, 80)
    stim.end()
    stim.packet(width_mbs=121, height_mbs=1, qp=26)
    stim.extra_samples(200, 81)
    stim.end()
    stim.picture(mixed, 82, width_mbs=3, height_mbs=2, qp=26)
    stim.notes.append('Packets of width 2 and 121 are rejected and their words discarded; '
                      'the width-3 picture follows.')
    first = dict(qp=24, deblock_present=0, disable_deblock_idc=0)
    first['lambda'] = 20
    stim.picture(mixed, 83, log2_max_frame_num_minus4=13, **first)
    stim.picture(mixed, 83, **first)
    for bad in (dict(log2_max_poc_lsb_minus4=13), dict(pic_init_qp=52), dict(pic_init_qp=-13),
                dict(disable_deblock_idc=3), dict(alpha_offset_div2=7), dict(alpha_offset_div2=-7),
                dict(alpha_offset_div2=-8), dict(beta_offset_div2=7), dict(beta_offset_div2=-7),
                dict(beta_offset_div2=-8)):
        stim.picture(mixed, 84, **bad)
    stim.picture(mixed, 85, qp=30, log2_max_frame_num_minus4=12, log2_max_poc_lsb_minus4=12, pic_init_qp=51,
                 disable_deblock_idc=2, alpha_offset_div2=-6, beta_offset_div2=6, poc_lsb=0x8001)
    stim.picture(mixed, 86, qp=10, pic_init_qp=-12, disable_deblock_idc=0, alpha_offset_div2=6,
                 beta_offset_div2=-6, idr_pic_id=1)
    stim.notes.append('Then packets with one field just outside its range in word 1 or 2 are rejected with '
                      'their pictures, and two pictures take every such field at the ends of its range.')
    cases['width'] = stim

    stim = Stimulus()
    stim.packet(width_mbs=3, height_mbs=2, qp=26, idr_pic_id=0)
    stim.macroblocks(make_mbs(3, 2, mixed, 90), words=4 * source.MB_WORDS + 85)
    stim.end()
    stim.packet(width_mbs=3, height_mbs=2, qp=26, idr_pic_id=1, poc_lsb=2)
    stim.macroblocks(make_mbs(3, 2, mixed, 91))
    stim.extra_samples(40, 92)
    stim.end()
    stim.notes.append('Picture 0 ends 1.5 macroblocks early and is padded with 512. Picture 1 has 40 '
                      'extra sample words before its end, which are discarded.')
    cases['framing'] = stim

    stim = Stimulus()
    for k in range(3):
        stim.picture(mixed, 100 + k, width_mbs=3, height_mbs=1, qp=30, idr_pic_id=k, poc_lsb=2 * k)
    stim.notes.append('The bench resets the core after word k (1 to 5) of the packet of picture 1, '
                      'then restarts at the packet of picture 2, which must come out exactly.')
    cases['config_reset'] = stim

    stim = Stimulus()
    for k in range(20):
        stim.picture(mixed, 110 + k, width_mbs=3, height_mbs=1, qp=22 + 3 * (k % 5), idr_pic_id=k,
                     poc_lsb=(2 * k) % 16)
    stim.notes.append('Twenty pictures, each with its own idr_pic_id, so that no two slice headers are equal. '
                      'The bench feeds them back to back once and holds the transport reset for several '
                      'hundred microseconds. Only pictures that start coding after the release come out.')
    cases['reset_long'] = stim

    stim = Stimulus()
    stim.picture(mixed, 110, width_mbs=3, height_mbs=2, qp=28, slice_mbs=1)
    for k, size in enumerate((2, 4, 5, 6, 7)):
        stim.picture(mixed, 111 + k, width_mbs=5, height_mbs=3, qp=28, slice_mbs=size, idr_pic_id=1 + k,
                     poc_lsb=2 + 2 * k)
    stim.picture(mixed, 116, width_mbs=5, height_mbs=2, qp=28, field_pic=1, frame_mbs_only=0, slice_mbs=3,
                 idr_pic_id=6, poc_lsb=12)
    stim.notes.append('Pictures cut into slices of 1, 2, 4, 5, 6, 7 and 3 macroblocks. At width 5 a slice of '
                      '4 never sees its above neighbors, and slices of 5, 6 and 7 reach the above-right, '
                      'above and above-left neighbors in turn. The last picture is a top field.')
    cases['slices'] = stim
    return cases
